# Windhoek-PCD scan shift mode

# Ideal clocks until the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock, shifted at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, shifted at 25 MHz
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.23 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Propagate once the tree exists
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls on
# Shift has test_mode high, so resets bypass their synchronizers and clock gates are open.
set_case_analysis 1 [get_ports test_mode]
# Shift has scan_en high, so every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# Outside drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Transition limit, well below the library's 2.5 ns at the slow corner
# Long nets across the SRAM columns ran at 1.1 to 1.6 ns, legal under the library's limit, so no repair
# buffered them and sign-off's heavier extraction took the read-back path below zero (run route_l1_r8).
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Core clock: west input stream
set stream_in [get_ports {in_valid in_first in_data[*] in_tag[*]}]
set_input_delay {*}$core_clock -max 3.1 $stream_in
set_input_delay {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max 3.1 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports in_ready]

# Core clock: east records
set_input_delay {*}$core_clock -max 3.85 [get_ports rec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rec_ready]
set records_out [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_clock -max 3.85 $records_out
set_output_delay {*}$core_clock -min 0.0 $records_out

# Core clock: scan chains 0 to 14 on the south edge
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 16.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 16.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

# APB clock: north bus
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 11.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 11.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# APB clock: scan chain 15
set_input_delay {*}$apb_clock -max 16.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 16.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[15]}]

# Between clk and pclk
# The clocks stay asynchronous in shift, and no chain crosses between them, so a functional crossing is
# bounded to one shift period from its launch and has no hold check.
set crossing_bound 40.0
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds from the APB side into the core.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n is asynchronous, and under test_mode it reaches the core registers past the synchronizer: bound it with no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches the APB registers alike.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
