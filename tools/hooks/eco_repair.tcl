# routed timing of the ECO stage: repair, route and extract in rounds, a round that loses taken back
# Slew keeps 20% in hand, since sign-off read 12 pins over the limit on the route-8 layout where the stage saw none
# (run signoff-3). The setup margin is reached where rounds gain enough, and the rest is taken back.
repair_routed_timing -setup_margin 10 -hold_margin 1 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -design_args [list -slew_margin 20 -cap_margin 10]
