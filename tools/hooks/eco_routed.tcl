# Timing and limits repaired on extracted wires, with routing and extraction after each round and bad rounds undone
# Two rounds only: with more, and with -all_gains, a later round of few cells ended in an internal error
# (LPN-0009, index out of bounds in buf/sites.rs).
technology_cuts
repair_routed_timing -rounds 2 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -design_args [list -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)] \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
estimate_cuts
