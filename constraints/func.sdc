# -----------------------------------------------------------------------------
# func.sdc    Functional mode constraints of dpin (ps, fF)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]

# The divider flop output is buffered before the test mux, and axil_clk is
# defined on that buffer because the tree builder fails on a clock defined on
# the flop's own output.
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins {u_clock_reset.u_axil_buffer.u_cell/Y}]

foreach lane $lanes {
    create_clock -name rx_clk$lane -period 1600 [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks axil_clk]
set_clock_uncertainty -setup 45 [get_clocks rx_clk*]
set_clock_uncertainty -hold  8  [all_clocks]

# Functional mode selects the lane clocks and the divided clock at the test
# clock muxes and releases the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds scan_en low, so the scan enable tree to every SE pin
# never switches at speed. The SI paths stay timed through the scan flops'
# unconditional SI checks, which keeps their hold repair in the flow.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drive, load and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load 20 [get_ports axil_* -filter "direction == output"]

# Sign-off holds clock pins to 60 ps at the typical corner. The same limit on
# every clock-path pin at every corner makes the slow corner bind.
set_max_transition -clock_path 60 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays carry twice the
# derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 \
    [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late  -cell_delay 1.10 \
    [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]

# -----------------------------------------------------------------------------
# West edge, PHY lanes
# -----------------------------------------------------------------------------

# The PHY launches data and valid with the lane clock that enters beside them,
# so the budget counts from that clock at the pin.
foreach lane $lanes {
    set lane_inputs [get_ports [list rx_data${lane}\[*\] rx_valid$lane]]
    set_input_delay -clock rx_clk$lane -max 720 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 100 $lane_inputs
}

# -----------------------------------------------------------------------------
# East edge, transport stream
# -----------------------------------------------------------------------------

set core_arrival [at_mean_arrival core_clk]

set_input_delay  {*}$core_arrival -max 450 [get_ports ts_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports ts_ready]

set stream_outputs [get_ports {ts_data[*] ts_valid ts_first ts_last ts_bytes[*] ts_error}]
set_output_delay {*}$core_arrival -max 450 $stream_outputs
set_output_delay {*}$core_arrival -min 0   $stream_outputs

# -----------------------------------------------------------------------------
# North edge, AXI4-Lite
# -----------------------------------------------------------------------------

set axil_arrival [at_mean_arrival axil_clk]

set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
                             axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
                             axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay  {*}$axil_arrival -max 1000 $axil_inputs
set_input_delay  {*}$axil_arrival -min 0    $axil_inputs
set_output_delay {*}$axil_arrival -max 1000 $axil_outputs
set_output_delay {*}$axil_arrival -min 0    $axil_outputs

# -----------------------------------------------------------------------------
# North edge, divider phase
# -----------------------------------------------------------------------------

set_input_delay {*}$core_arrival -max 500 [get_ports clk_div_align]
set_input_delay {*}$core_arrival -min 0   [get_ports clk_div_align]

# -----------------------------------------------------------------------------
# South edge, test access held static
# -----------------------------------------------------------------------------

set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$core_arrival -max 500 $test_inputs
set_input_delay  {*}$core_arrival -min 0   $test_inputs
set_output_delay {*}$core_arrival -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core_arrival -min 0   [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# Reset inputs
# -----------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n axil_rst_n rx_rst_n*}]

# Every reset input is asynchronous and enters each domain through its own
# two-flop synchronizer, so its path to the first stage is bounded by the
# crossing limit rather than a port budget.
set_max_delay 800 -ignore_clock_latency -from $reset_inputs

# The reset inputs have no phase relation to any clock, so a hold check on
# them has no meaning.
set_false_path -hold -from $reset_inputs

# -----------------------------------------------------------------------------
# Lane clock crossings
# -----------------------------------------------------------------------------

foreach lane $lanes {
    # Gray write pointer, overflow toggle and ready handshake into core_clk,
    # all two-flop synchronized, bounded by the crossing limit.
    set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

    # Gray read pointer and ready handshake into the lane clock, bounded by
    # the crossing limit.
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]

    # The lane clock has no fixed phase to core_clk, so hold is cut into
    # core_clk.
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

    # The same holds for the crossings into the lane clock.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
