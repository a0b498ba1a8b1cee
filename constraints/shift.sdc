set clk_period 10000
set hclk_period 10000

# clocks, both pulsed by the tester
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 100 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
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

# ports of the core clock
# scan_en is left free, so that its paths to the scan flops and clock gates are timed at the shift period, and so
# that every other path is timed both in shift and in capture, as the tester switches between them.
set outside [at_mean_arrival clk]
set core_inputs [get_ports {st_valid st_addr* st_be* st_data* pq_valid pq_addr* pq_tag* ln_ready mq_ready scan_en}]
set core_outputs [get_ports {st_ready pq_ready pr_* ln_valid ln_kind* ln_addr* ln_mask* ln_data* mq_valid mq_addr* mq_tag*}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ports of the fabric clock
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready scan_in[16]}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata* scan_out[16]}]
set_input_delay {*}$fabric -max [expr {0.4 * $hclk_period}] $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max [expr {0.4 * $hclk_period}] $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# crossings
# Each chain stays within one clock, so the crossings run through D pins, each through a synchronizer or a
# held-data handshake as in the functional mode. They are bounded to one functional core period and hold is not
# checked. The tester pulses both clocks in step, so scan_en, an input on clk, is timed into the fabric clock's
# scan flops and clock gate as an ordinary path, and the core clock's side of the crossings names its registers.
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold on the crossings
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# resets
# both resets stay released while the chains shift and capture
set_case_analysis 1 [get_ports {rst_n hresetn}]
