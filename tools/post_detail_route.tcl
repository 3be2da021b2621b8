# Repair after detailed route

# Repair slews and loads on the extracted wires
# Hold buffers from the repair at global route and the antenna diodes load
# some long nets, which break the slew and capacitance limits once the routes
# are extracted. The repair aims 20% below the slew limit.
repair_routed_timing -rounds 3 -hold_margin 0.05 -design_args {-slew_margin 20} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
