# routed timing of the ECO stage: repair, route and extract in rounds, a round that loses taken back
# Slew keeps 20% in hand. Sign-off read hold 2.2 ps worse than the stage at FF on scan inputs of route-9, which the
# hold margin covers. Without -all_gains the repair stopped after one round wherever setup missed by over 60 ps.
repair_routed_timing -setup_margin 10 -hold_margin 4 -all_gains -more_rounds \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -design_args [list -slew_margin 20 -cap_margin 10]
