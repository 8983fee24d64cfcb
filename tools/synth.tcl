# Windhoek-PCD synthesis
# gatesyn tools/synth.tcl BUILD LANES THREADS

lassign $argv build lanes threads
set top windhoek_pcd
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $build/reports
puts "synth: $top at LANES=$lanes on $threads threads into $build"

set_thread_count $threads

# Wires of the process, then cells; SRAMs last, since the first library sets the units
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Cells that the netlist must not hold
# Scan flops come from the layout's swap, delay cells only from hold repair, clock gates only from the RTL wrapper.
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written: no merging, no complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Optimize across units, but name every cell after its unit, so that layout can size strips by unit
set_keep_hierarchy -all -across
set_flatten_separator .

# Read the RTL by its file list
set sources {}
set includes {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes {*}[split [string trimright $folder +] +]
    } elseif {![string match {[-+]*} $line]} {
        lappend sources $line
    }
}
close $list
set options [list -top $top -parameter LANES=$lanes]
foreach folder $includes {
    lappend options -include $folder
}
read_rtl {*}$options {*}$sources
puts "synth: [llength $sources] sources"

read_sdc -read_dir /opt/signoff constraints/windhoek_pcd_func.sdc

synthesize -stages $build/stages
report_results
write_netlist -flat -paths $build/1_synth.v
report_cell_usage -flat > $build/reports/1_synth_cells.rpt
report_checks -path_count 5 > $build/reports/1_synth_paths.rpt
puts "synth: netlist in $build/1_synth.v"
