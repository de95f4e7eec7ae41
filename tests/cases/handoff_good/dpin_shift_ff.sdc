# ---------------------------------------------------------------------------
# dpin_shift_ff.sdc    Scan shift constraints of the stand-in block (ps)
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports {core_clk}]

# Budgets on scan_clk count from its mean arrival at the registers.
create_clock -name scan_clk_io -period 10000 -waveform {0 5000}
set_clock_latency -min 163.9 [get_clocks {scan_clk_io}]
set_clock_latency -max 181.2 [get_clocks {scan_clk_io}]

# Shift holds the test controls high.
set_case_analysis 1 [get_ports {test_mode scan_en}]

set_input_delay 4000 -clock [get_clocks {scan_clk_io}] [get_ports {scan_in[*]}]
set_output_delay 4000 -clock [get_clocks {scan_clk_io}] [get_ports {scan_out[*]}]
