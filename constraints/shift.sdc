# -----------------------------------------------------------------------------
# shift.sdc    Scan shift constraints of dpin (ps, fF)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# Test mode puts scan_clk on the four lane roots and the axil root through the
# test clock muxes, bypasses the divider and holds every synchronized reset
# inactive.
set_case_analysis 1 [get_ports test_mode]

# Shift selects the scan input of every scan flop and forces the clock gates
# on through their test enable.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drive, load and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]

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
# Ports
# -----------------------------------------------------------------------------

set scan_arrival [at_mean_arrival scan_clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$scan_arrival -max 4000 $inputs
set_input_delay  {*}$scan_arrival -min 0    $inputs
set_output_delay {*}$scan_arrival -max 4000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0    [all_outputs]
