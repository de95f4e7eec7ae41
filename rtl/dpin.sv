// ---------------------------------------------------------------------------
// dpin.sv    DP IN adapter with 128b/132b FEC termination
// ---------------------------------------------------------------------------
module dpin #(
    parameter int SYMBOLS_PER_CYCLE = 4
) (
    input  logic         core_clk,
    input  logic         clk_div_align,
    input  logic         core_rst_n,
    input  logic         axil_rst_n,

    input  logic         rx_clk0,
    input  logic [31:0]  rx_data0,
    input  logic         rx_valid0,
    input  logic         rx_rst_n0,
    input  logic         rx_clk1,
    input  logic [31:0]  rx_data1,
    input  logic         rx_valid1,
    input  logic         rx_rst_n1,
    input  logic         rx_clk2,
    input  logic [31:0]  rx_data2,
    input  logic         rx_valid2,
    input  logic         rx_rst_n2,
    input  logic         rx_clk3,
    input  logic [31:0]  rx_data3,
    input  logic         rx_valid3,
    input  logic         rx_rst_n3,

    output logic [127:0] ts_data,
    output logic         ts_valid,
    input  logic         ts_ready,
    output logic         ts_first,
    output logic         ts_last,
    output logic [4:0]   ts_bytes,
    output logic         ts_error,

    input  logic [11:0]  axil_awaddr,
    input  logic         axil_awvalid,
    output logic         axil_awready,
    input  logic [31:0]  axil_wdata,
    input  logic [3:0]   axil_wstrb,
    input  logic         axil_wvalid,
    output logic         axil_wready,
    output logic [1:0]   axil_bresp,
    output logic         axil_bvalid,
    input  logic         axil_bready,
    input  logic [11:0]  axil_araddr,
    input  logic         axil_arvalid,
    output logic         axil_arready,
    output logic [31:0]  axil_rdata,
    output logic [1:0]   axil_rresp,
    output logic         axil_rvalid,
    input  logic         axil_rready,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int P = SYMBOLS_PER_CYCLE;

    // Clocks and resets
    logic       axil_clk;
    logic [3:0] rx_clk;
    logic       core_rst_n_s;
    logic       axil_rst_n_s;
    logic [3:0] lane_rx_rst_n;
    logic [3:0] lane_core_rst_n;

    dpin_clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .clk_div_align   (clk_div_align),
        .rx_clk_in       ({rx_clk3, rx_clk2, rx_clk1, rx_clk0}),
        .core_rst_n      (core_rst_n),
        .axil_rst_n      (axil_rst_n),
        .rx_rst_n        ({rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0}),
        .test_mode       (test_mode),
        .axil_clk        (axil_clk),
        .rx_clk          (rx_clk),
        .core_rst_n_s    (core_rst_n_s),
        .axil_rst_n_s    (axil_rst_n_s),
        .lane_rx_rst_n   (lane_rx_rst_n),
        .lane_core_rst_n (lane_core_rst_n)
    );

    // Lane front ends
    logic [3:0]           sym_valid;
    logic [3:0][P*10-1:0] sym_data;
    logic [3:0]           sym_first;
    logic [3:0]           sym_last;
    logic                 align_run;
    logic                 lane_abort;
    logic [3:0]           lane_locked;
    logic [3:0]           lock_lost;
    logic [3:0]           eb_overflow;

    dpin_front #(
        .P (P)
    ) u_front (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n_s),
        .rx_clk          (rx_clk),
        .lane_rx_rst_n   (lane_rx_rst_n),
        .lane_core_rst_n (lane_core_rst_n),
        .scan_en         (scan_en),
        .rx_data         ({rx_data3, rx_data2, rx_data1, rx_data0}),
        .rx_valid        ({rx_valid3, rx_valid2, rx_valid1, rx_valid0}),
        .sym_valid       (sym_valid),
        .sym_data        (sym_data),
        .sym_first       (sym_first),
        .sym_last        (sym_last),
        .align_run       (align_run),
        .lane_abort      (lane_abort),
        .lane_locked     (lane_locked),
        .lock_lost       (lock_lost),
        .eb_overflow     (eb_overflow)
    );

    // FEC decoders, shared solver and correction pass
    logic         pay_valid;
    logic [127:0] pay_data;
    logic         pay_first;
    logic         pay_last;
    logic         pass_done;
    logic         pass_error;
    logic         pass_abort;
    logic [9:0]   stream_room;
    logic [4:0]   fec_corrected_inc;
    logic [3:0]   fec_uncorrectable_inc;
    logic         pair_dropped;
    logic [1:0]   pair_abandoned;
    logic         pair_decoded;

    dpin_fec #(
        .P (P)
    ) u_fec (
        .clk                   (core_clk),
        .rst_n                 (core_rst_n_s),
        .scan_en               (scan_en),
        .sym_valid             (sym_valid),
        .sym_data              (sym_data),
        .sym_first             (sym_first),
        .sym_last              (sym_last),
        .align_run             (align_run),
        .lane_abort            (lane_abort),
        .stream_room           (stream_room),
        .pay_valid             (pay_valid),
        .pay_data              (pay_data),
        .pay_first             (pay_first),
        .pay_last              (pay_last),
        .pass_done             (pass_done),
        .pass_error            (pass_error),
        .pass_abort            (pass_abort),
        .fec_corrected_inc     (fec_corrected_inc),
        .fec_uncorrectable_inc (fec_uncorrectable_inc),
        .pair_dropped          (pair_dropped),
        .pair_abandoned        (pair_abandoned),
        .pair_decoded          (pair_decoded)
    );

    // Slot demultiplexer, packer and east stream
    logic [63:0] active_table;
    logic [63:0] next_table;
    logic        commit_request;
    logic        commit_done;

    dpin_stream u_stream (
        .clk            (core_clk),
        .rst_n          (core_rst_n_s),
        .scan_en        (scan_en),
        .pay_valid      (pay_valid),
        .pay_data       (pay_data),
        .pay_first      (pay_first),
        .pay_last       (pay_last),
        .pass_done      (pass_done),
        .pass_error     (pass_error),
        .pass_abort     (pass_abort),
        .stream_room    (stream_room),
        .next_table     (next_table),
        .commit_request (commit_request),
        .commit_done    (commit_done),
        .active_table   (active_table),
        .ts_data        (ts_data),
        .ts_valid       (ts_valid),
        .ts_ready       (ts_ready),
        .ts_first       (ts_first),
        .ts_last        (ts_last),
        .ts_bytes       (ts_bytes),
        .ts_error       (ts_error)
    );

    // AXI4-Lite slave, registers and counters
    dpin_axil_regs u_regs (
        .axil_clk              (axil_clk),
        .axil_rst_n            (axil_rst_n_s),
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_n_s),
        .axil_awaddr           (axil_awaddr),
        .axil_awvalid          (axil_awvalid),
        .axil_awready          (axil_awready),
        .axil_wdata            (axil_wdata),
        .axil_wstrb            (axil_wstrb),
        .axil_wvalid           (axil_wvalid),
        .axil_wready           (axil_wready),
        .axil_bresp            (axil_bresp),
        .axil_bvalid           (axil_bvalid),
        .axil_bready           (axil_bready),
        .axil_araddr           (axil_araddr),
        .axil_arvalid          (axil_arvalid),
        .axil_arready          (axil_arready),
        .axil_rdata            (axil_rdata),
        .axil_rresp            (axil_rresp),
        .axil_rvalid           (axil_rvalid),
        .axil_rready           (axil_rready),
        .lane_locked           (lane_locked),
        .align_run             (align_run),
        .lock_lost             (lock_lost),
        .eb_overflow           (eb_overflow),
        .fec_corrected_inc     (fec_corrected_inc),
        .fec_uncorrectable_inc (fec_uncorrectable_inc),
        .pair_dropped          (pair_dropped),
        .pair_abandoned        (pair_abandoned),
        .pair_decoded          (pair_decoded),
        .active_table          (active_table),
        .commit_done           (commit_done),
        .next_table            (next_table),
        .commit_request        (commit_request)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
