# Extracted parasitics at each corner, as sign-off makes them

# Extract the routed wires once and write one SPEF a corner
# The kit's rules hold one nominal model. Sign-off sets the technology LEF's cut resistances, which a wire RC
# script may have overwritten in the database, and scales the capacitance by a factor a corner, keeping the
# resistance. Returns a dict of corner and SPEF file.
proc extract_corner_spefs {prefix corners} {
    dict for {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    tool_step extract_wires
    set nominal ${prefix}_nominal.spef
    write_spef $nominal
    set files {}
    foreach corner $corners {
        set scale [dict get $::corner_capacitance $corner]
        set in [open $nominal r]
        set out [open ${prefix}_$corner.spef w]
        set scaled 0
        while {[gets $in line] >= 0} {
            if {!$scaled && $line eq "*C_UNIT 1 PF"} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$scaled} {
            error "parasitics: no *C_UNIT 1 PF line in $nominal"
        }
        dict set files $corner ${prefix}_$corner.spef
    }
    file delete $nominal
    return $files
}
