# -----------------------------------------------------------------------------
# resize_post.tcl    test_mode held again after design repair
# -----------------------------------------------------------------------------

set_case_analysis 0 [get_ports test_mode]
