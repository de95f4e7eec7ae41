// ---------------------------------------------------------------------------
// ports.sv    Ports of the stand-in block of the hand-off cases
// ---------------------------------------------------------------------------
module dpin (
    input  logic         core_clk,
    input  logic         rx_clk0,
    input  logic         rx_valid0,
    input  logic         rx_clk1,
    input  logic         rx_valid1,
    input  logic         rx_clk2,
    input  logic         rx_valid2,
    input  logic         rx_clk3,
    input  logic         rx_valid3,
    output logic         ts_valid,
    input  logic         ts_ready,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);
endmodule
