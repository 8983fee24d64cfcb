# ECO setup repair by sizing

# Size cells only, estimating changed nets from the block's extraction rules
# The sequence keeps cells in place, and the last-gasp and placing-again steps are left out, because they
# would change the clock tree or move cells of the frozen layout. The price of area is raised for this
# repair alone, since the new cells' area is small beside the block's, and restored to its default after.
set_extraction_rules_file $::extraction_rules
set_opt_config -area_per_period 30
repair_timing -setup -setup_margin $::eco_setup_margin -sequence size -skip_last_gasp -skip_placing_again
set_opt_config -area_per_period 1.2
