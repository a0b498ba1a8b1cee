# Constraints of one mode as sign-off reads them, written out with the port budgets resolved to their reference
# register, so that the copy needs none of the helpers that the source file calls.
source $::env(FLOW_DIR)/view_corner.tcl
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
