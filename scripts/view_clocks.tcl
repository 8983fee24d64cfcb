# Clock insertion and port arcs of the hand-off views

# Read the inputs from the environment
# VIEW_DIR (the views folder), VIEW_CORNER (slow, typ or fast), VIEW_PART (flat: the netlist with its SPEF;
# model: the block's own Liberty view in a wrapper), FLOW_BLOCK (the block's flow folder).
# One corner per session, since with several corners loaded a model's fast arcs can take slow delays.
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set part $::env(VIEW_PART)
source $::env(FLOW_BLOCK)/setup.tcl
set work_dir $view_dir/../view_clocks
file mkdir $work_dir

proc note {text} {
    puts "view clocks: $::corner $::part: $text"
    flush stdout
}

proc fail {text} {
    note "FAIL: $text"
    exit 1
}

set clk_period 7.692
set pclk_period 20.0

# Print one path's figure: setup or hold constraint as the chip sees it at the pin
# With the input delay at 0, a setup arc is the period less the slack, and a hold arc is the negated slack.
proc constraint_figure {check edge} {
    set delay_type [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -${edge}_from [get_ports in_valid] -path_delay $delay_type -group_path_count 1]
    if {[llength $paths] != 1} {
        fail "no $check path from in_valid ($edge)"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set figure [expr {$check eq "setup" ? $::clk_period - $slack : -$slack}]
    set endpoint [get_full_name [get_property $path endpoint]]
    return [list $figure $endpoint]
}

# Flat: the written netlist with its SPEF and the cells' and SRAMs' Liberty
if {$part eq "flat"} {
    set libs [dict get [dict create slow $slow_libs typ $typ_libs fast $fast_libs] $corner]
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $view_dir/$top_module.v
    link_design $top_module
    read_spef $view_dir/${top_module}_$corner.spef

    # Functional constraints less the port drivers and the uncertainty, with an ideal edge at each pin
    set sdc_in [open $view_dir/${top_module}_func.sdc r]
    set sdc_out [open $work_dir/func_$corner.sdc w]
    foreach line [split [read $sdc_in] "\n"] {
        if {![string match "set_driving_cell *" $line]} {
            puts $sdc_out $line
        }
    }
    close $sdc_in
    close $sdc_out
    read_sdc $work_dir/func_$corner.sdc
    set_clock_uncertainty 0 [all_clocks]
    set_input_transition 0 [get_ports {clk pclk in_valid}]
    set_input_delay 0 -clock clk [get_ports in_valid]
    set_output_delay 0 -clock clk [get_ports in_ready]
    set_load 0 [get_ports in_ready]

    # Check the in_valid arcs against the flat paths, with the constraints' 5% derates and without them
    proc input_checks {label} {
        foreach {check edge} {setup rise hold fall} {
            lassign [constraint_figure $check $edge] figure endpoint
            set delay_type [expr {$check eq "setup" ? "min" : "max"}]
            set clock_pin ""
            foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]]] {
                if {[get_property $pin is_register_clock]} {
                    set clock_pin $pin
                }
            }
            if {$clock_pin eq ""} {
                fail "no clock pin beside $endpoint"
            }
            set capture [get_property $clock_pin arrival_${delay_type}_rise]
            note [format "in_valid %s, %s data: capture clock arrival %.3f ns at %s, flat path %.3f ns, %s" \
                $check $edge $capture [get_full_name $clock_pin] $figure $label]
        }
    }
    input_checks derated

    # Clock to in_ready, with the late derate and without it
    proc clock_to_output {} {
        set points [get_property [lindex [find_timing_paths -to [get_ports in_ready] -path_delay max] 0] points]
        set register [get_cells -of_objects [get_property [lindex $points 0] pin]]
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin is_register_clock]} {
                set launch $pin
            }
        }
        format "in_ready clock to output %.3f ns, launch clock arrival %.3f ns at %s, no load" \
            [get_property [lindex $points end] arrival] [get_property $launch arrival_max_rise] [get_full_name $launch]
    }
    note "[clock_to_output], derated"
    unset_timing_derate
    input_checks "not derated"
    note "[clock_to_output], not derated"

    # Insertion without derates: least, mean and greatest, SRAM clock pins apart
    foreach clock_name {clk pclk} {
        set registers {}
        set srams {}
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            set value [get_property $pin arrival_max_rise]
            if {$value eq ""} {
                fail "$clock_name sink [get_full_name $pin] has no arrival"
            }
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match "RM_IHPSG13_*" $master]} {
                lappend srams $value
            } else {
                lappend registers $value
            }
        }
        set registers [lsort -real $registers]
        set sum 0.0
        foreach value $registers {
            set sum [expr {$sum + $value}]
        }
        note [format "%s insertion: %d registers, least %.3f, mean %.3f, greatest %.3f ns" $clock_name \
            [llength $registers] [lindex $registers 0] [expr {$sum / [llength $registers]}] [lindex $registers end]]
        if {[llength $srams] > 0} {
            set srams [lsort -real $srams]
            note [format "%s insertion: %d SRAM clock pins, least %.3f, greatest %.3f ns" $clock_name \
                [llength $srams] [lindex $srams 0] [lindex $srams end]]
        }
    }

    # Share of a buf_4 driver at each clock pin, and the pin's load
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk pclk}]
    foreach clock_name {clk pclk} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            if {![string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
                set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
                incr count
            }
        }
        note [format "%s insertion with a buf_4 driver: mean %.3f ns" $clock_name [expr {$sum / $count}]]
        report_net -digits 4 $clock_name
    }
    exit 0
}

# Model: the block's Liberty view in a wrapper that drives its pins from ideal ports
if {$part eq "model"} {
    set wrapper $work_dir/wrapper.v
    set out [open $wrapper w]
    puts $out "// Generated by scripts/view_clocks.tcl: wrapper of the block's Liberty view"
    puts $out "module view_top (clk, pclk, in_valid, in_ready);"
    puts $out "  input clk, pclk, in_valid;"
    puts $out "  output in_ready;"
    puts $out "  $top_module u_block (.clk(clk), .pclk(pclk), .in_valid(in_valid), .in_ready(in_ready));"
    puts $out "endmodule"
    close $out
    read_liberty $view_dir/${top_module}_$corner.lib
    read_verilog $wrapper
    link_design view_top
    create_clock -name clk -period $clk_period [get_ports clk]
    create_clock -name pclk -period $pclk_period [get_ports pclk]
    set_propagated_clock [all_clocks]
    set_input_transition 0 [get_ports {clk pclk in_valid}]
    set_input_delay 0 -clock clk [get_ports in_valid]
    set_output_delay 0 -clock clk [get_ports in_ready]
    set_load 0 [get_ports in_ready]

    foreach {check edge} {setup rise hold fall} {
        lassign [constraint_figure $check $edge] figure endpoint
        note [format "in_valid %s, %s data: view %.3f ns" $check $edge $figure]
    }
    set points [get_property [lindex [find_timing_paths -to [get_ports in_ready] -path_delay max] 0] points]
    note [format "in_ready clock to output %.3f ns, no load" [get_property [lindex $points end] arrival]]
    exit 0
}

fail "VIEW_PART must be flat or model, not $part"
