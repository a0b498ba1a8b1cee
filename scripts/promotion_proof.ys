# the promotion controller before and after its flags were rewritten, proven equal
read_slang wcb_pkg.sv promotion_frozen.sv promotion_present.sv --ignore-assertions --top promotion_frozen --top promotion_present
proc
memory -nomap
memory_map
opt_clean
async2sync
equiv_make promotion_frozen promotion_present equiv
hierarchy -top equiv
flatten
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
