# ECO setup repair with buffers

# Size, swap pins and buffer where sizing alone left the new cones short
# The trial is taken back unless setup gains, because a repair that gains nothing still strips the wires of
# the nets that it tried.
set_extraction_rules_file $::extraction_rules
set ::eco_sized_slack [worst_slack -max -scene slow]
begin_trial
repair_timing -setup -setup_margin $::eco_setup_margin -sequence {size swap buffer} -skip_last_gasp \
    -skip_placing_again
if {[worst_slack -max -scene slow] > $::eco_sized_slack} {
    end_trial -keep
} else {
    end_trial -undo
}
