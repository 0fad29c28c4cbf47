# laypnr repairs timing on extracted parasitics and routes the changed nets again. The placement estimate missed
# long detours of the detailed routes, which left weak gates on long wires (the first routed trial ended at
# -1.52 ns on the fill master to line aligner paths). Each routing round rewrites the violation report, so it
# tells the state of the final routes. The rounds take any gain, because with the setup margin they stopped at
# +0.106 ns for too little gain a round, which sign-off read as -0.082 ns.
repair_routed_timing -extract_args [list -ext_model_file $slow_extraction_rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -fill_share $fill_share -more_rounds -all_gains \
    -design_args [list -cap_margin $routed_cap_margin] -route_args [list -output_drc $build/5_route_drc.rpt]
