# Windhoek-PCD functional mode

# Ideal clocks until the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock, 130 MHz
create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, 50 MHz
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.23 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Propagate once the tree exists
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls off
# Functional use has test_mode low, so reset bypass and clock-gate test enables are static here. The layout
# flow frees test_mode as it frees scan_en, since held constant its net to the reset stages across the die
# was left unbuffered (1.507 ns of slew at sign-off on run route_l1_r43).
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_max_delay 20.0 -from [get_ports test_mode]
}
# The layout flow sets scan_enable_free to 1 so that scan_en gets a buffer tree and the shift paths get hold repair.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Functional use has scan_en low, so every scan flop captures its D input.
    set_case_analysis 0 [get_ports scan_en]
}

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
set_input_delay {*}$core_clock -max 3.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
# scan_en settles well before a capture edge, so its budget is its own tree alone
set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
# In the layout flow alone scan_en is free, so that its tree gets buffered. It changes only between shift
# and capture, which the tester spaces by shift cycles of 40 ns, so the flow bounds its tree to half of that.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_max_delay 20.0 -from [get_ports scan_en]
}
set_output_delay {*}$core_clock -max 3.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

# APB clock: north bus
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 11.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 11.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# APB clock: scan chain 15
set_input_delay {*}$apb_clock -max 3.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -max 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$apb_clock -max 3.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[15]}]

# Between clk and pclk
# The clocks are asynchronous and every crossing goes through a synchronizer or a held handshake register,
# so a crossing is bounded to one core period from its launch and has no hold check.
set crossing_bound 7.692
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds from the APB side into the core.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# The held request fields are launched with the request, which passes two synchronizer flops before the core
# takes the fields in the cycle after, so they have two core periods. The bound keeps half a period of that
# for the difference of the two trees' latencies.
set held_bound [expr {1.5 * 7.692}]
set held_fields [get_cells {u_apb.addr* u_apb.wdata* u_apb.write*}]
set_max_delay -ignore_clock_latency $held_bound -from $held_fields -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n is asynchronous and reaches only its reset synchronizer and the clears of the units' reset stages, so its
# way there is bounded with no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only the APB reset synchronizer, bounded alike.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
