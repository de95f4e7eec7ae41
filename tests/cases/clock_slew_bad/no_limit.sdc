# -----------------------------------------------------------------------------
# no_limit.sdc    Constraints without a clock-path slew limit (ps)
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_max_transition 320 [current_design]
