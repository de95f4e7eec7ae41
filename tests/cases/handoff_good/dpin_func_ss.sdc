# ---------------------------------------------------------------------------
# dpin_func_ss.sdc    Functional mode constraints of the stand-in block (ps)
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports {core_clk}]
create_generated_clock -name axil_clk -source [get_ports {core_clk}] -divide_by 2 [get_pins {u_axil_buffer/Y}]
create_clock -name rx_clk0 -period 1600 [get_ports {rx_clk0}]
create_clock -name rx_clk1 -period 1600 [get_ports {rx_clk1}]
create_clock -name rx_clk2 -period 1600 [get_ports {rx_clk2}]
create_clock -name rx_clk3 -period 1600 [get_ports {rx_clk3}]

# Budgets on core_clk count from its mean arrival at the registers.
create_clock -name core_clk_io -period 1000 -waveform {0 500}
set_clock_latency -min 270.466 [get_clocks {core_clk_io}]
set_clock_latency -max 317.025 [get_clocks {core_clk_io}]

# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

set_input_delay 720 -clock [get_clocks {rx_clk0}] [get_ports {rx_valid0}]
set_input_delay 720 -clock [get_clocks {rx_clk1}] [get_ports {rx_valid1}]
set_input_delay 720 -clock [get_clocks {rx_clk2}] [get_ports {rx_valid2}]
set_input_delay 720 -clock [get_clocks {rx_clk3}] [get_ports {rx_valid3}]
set_input_delay 450 -clock [get_clocks {core_clk_io}] [get_ports {ts_ready}]
set_output_delay 450 -clock [get_clocks {core_clk_io}] [get_ports {ts_valid}]
