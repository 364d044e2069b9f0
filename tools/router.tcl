# Router commands outside OpenROAD's set

# Extract the routed wires with the platform's rules, for timing
proc extract_routed {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repair hold on the routed wires, extracting again after each round
proc repair_routed {rules hold_margin} {
    set_extraction_rules_file $rules
    repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $rules]
}
