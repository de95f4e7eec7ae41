# -----------------------------------------------------------------------------
# resize_pre.tcl    test_mode left free for design repair
# -----------------------------------------------------------------------------

# repair_design skips a net that case analysis holds constant, which left the
# test_mode inverter with 28 loads and 0.83 ns of slew. The net is repaired
# with test_mode free and held again after the repair.
unset_case_analysis [get_ports test_mode]
