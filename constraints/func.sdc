set clk_period 1111
set hclk_period 4000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 100 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held only in sign-off. The flow leaves it free (scan_en_free) so that shift paths through the clock gates get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # functional mode, scan shift off
    set_case_analysis 0 [get_ports scan_en]
} else {
    # With scan_en free, its setup paths would be timed at the core period and take repair. They exist only in
    # shift, where sign-off times them at the tester period (shift mode), and in the functional mode sign-off holds
    # scan_en at 0, so here only their hold is kept.
    set_false_path -setup -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [get_ports {st_* pq_* pr_* ahb_* scan_*}]
set_load 10 [get_ports {ln_* mq_*}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they get twice the cell derate
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# west ports, transaction layer
set outside [at_mean_arrival clk]
set west_inputs [get_ports {st_valid st_addr* st_be* st_data* pq_valid pq_addr* pq_tag*}]
set west_outputs [get_ports {st_ready pq_ready pr_*}]
set_input_delay {*}$outside -max 445 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 445 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east ports, back end
set east_inputs [get_ports {ln_ready mq_ready}]
set east_outputs [get_ports {ln_valid ln_kind* ln_addr* ln_mask* ln_data* mq_valid mq_addr* mq_tag*}]
set_input_delay {*}$outside -max 555 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 555 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# scan ports of the core clock
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# AHB-Lite and scan chain 16, fabric clock
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_input_delay {*}$fabric -max 1800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_input_delay {*}$fabric -max [expr {0.4 * $hclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max [expr {0.4 * $hclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# crossings
# The clocks are asynchronous. Every crossing goes through a synchronizer or a held-data handshake, so its delay is bounded to one core period and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# resets
# The resets are asynchronous at the pins and meet a two-flop synchronizer. Both are given the core clock's scan budget, so that the crossing bound below leaves time for the wire.
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports {rst_n hresetn}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n hresetn}]
# asynchronous reset inputs, bounded as a crossing
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# no hold on the asynchronous reset inputs
set_false_path -hold -from [get_ports {rst_n hresetn}]
