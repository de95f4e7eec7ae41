# ---------------------------------------------------------------------------
# dpin_shift.sdc    Scan shift constraints of the stand-in block (ps)
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports core_clk]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_input_delay  -clock scan_clk 4000 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk 4000 [get_ports {scan_out[*]}]
