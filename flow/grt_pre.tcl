# -----------------------------------------------------------------------------
# grt_pre.tcl    Flow-only constraints and settings for the global routing stage
# -----------------------------------------------------------------------------
# The stage repairs hold with both corners loaded, where the timer gives
# axil_clk the slow corner's latency up to its source pin at the fast corner
# too. In run 11 it put 130 hold buffers on paths between axil_clk and
# core_clk that no sign-off view needed (130 of its 132). Those paths have
# had their hold repaired after the trees, one corner a session, as sign-off
# times them, and the routed slack of every mode and corner is reported by
# the ECO stage with the sign-off constraints. This file is the flow's only:
# sign-off reads constraints/func.sdc and constraints/shift.sdc.
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axil_clk]

# Setup is repaired here to a 15 ps margin on global routing parasitics.
# Release 1.1 asks for +10 ps of func setup at SS. With no margin the stage
# left +4.6 ps on its estimate in run 16 (u_stream.u_packer.queue_data_q
# [227]), and sign-off read +7.2 ps on the same endpoint once routed.
set ::env(SETUP_SLACK_MARGIN) 15
