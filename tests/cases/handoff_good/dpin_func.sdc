# ---------------------------------------------------------------------------
# dpin_func.sdc    Functional mode constraints of the stand-in block (ps)
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_axil_buffer/Y]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1600 [get_ports rx_clk$lane]
    set_input_delay -clock rx_clk$lane 720 [get_ports rx_valid$lane]
}

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay  -clock core_clk 450 [get_ports ts_ready]
set_output_delay -clock core_clk 450 [get_ports ts_valid]
