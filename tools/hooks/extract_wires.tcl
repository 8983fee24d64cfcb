# Wire extraction for timing

# Extract the routed wires in the tool's timing mode, which takes the router's patches that the plain mode
# refuses, with the rules that ::extraction_rules names
extract_parasitics -for_timing -ext_model_file $::extraction_rules
