# ---------------------------------------------------------------------------
# dpin.toml    sign-off configuration of the dpin block
# ---------------------------------------------------------------------------
include  = ["signoff/dpin.limits.toml", "signoff/eco_frozen.toml"]
design   = "design.json"
patience = 4

# Release 1.2 is the ECO variant; CI's early check names the plain flow's
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/dpin/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/dpin/$variant/6_final.odb"
gds   = "build/flow/results/asap7/dpin/$variant/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
[[timing.offset]]
name   = ["u_clock_reset.divider_q*"]
reason = "the axil_clk divider flop is clocked from the core_clk port ahead of the tree, so that the axil tree starts where the core tree does; it samples clk_div_align within the half cycle that the 500 ps input budget leaves, less the tree insertion"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------
[[mutants.keep]]
module = "dpin_clock_reset"
reason = "the axil divider flop is loaded with a blocking assignment, so that axil_clk rises in core_clk's simulation step as the balanced trees make it rise in the layout; Yosys's reading writes the load nonblocking, which moves axil_clk one step late, so the module is simulated as written"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added to the placed netlist by flow/scan.tcl"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold the shifted bit where a scan chain passes from one clock tree to another"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp", "axil_rresp", "ts_bytes[0]", "ts_bytes[1]"]
reason = "every AXI access is answered OKAY, and a beat holds whole 4-byte slot words, so ts_bytes is a multiple of 4"

[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits below the word are ignored"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_front.g_lane[*].u_align.read_pointer_gray", "u_front.g_lane[*].u_capture.write_pointer_gray", "u_front.g_lane[*].u_capture.overflow_toggle"]
reason = "elastic-buffer Gray pointers and the overflow toggle, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_front.g_lane[*].u_align.core_ready", "u_front.g_lane[*].u_capture.rx_ready"]
reason = "each side of an elastic buffer holds its pointers at zero until the other side's ready bit, synchronized, shows it out of reset"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_reset.g_lane[*].u_core_reset_rx.u_sync.meta_q", "u_clock_reset.u_core_reset_sync.u_sync.meta_q"]
reason = "asynchronous reset input, synchronized in core_clk and in each lane clock"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n*"]
to     = ["u_clock_reset.g_lane[*].u_rx_reset_core.u_sync.meta_q", "u_clock_reset.g_lane[*].u_rx_reset_rx.u_sync.meta_q"]
reason = "asynchronous lane reset input, synchronized in its lane clock and in core_clk"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
to     = ["u_clock_reset.u_axil_reset_sync.u_sync.meta_q"]
reason = "asynchronous reset input, synchronized in axil_clk"
