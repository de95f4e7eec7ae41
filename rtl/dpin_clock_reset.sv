// ---------------------------------------------------------------------------
// dpin_clock_reset.sv    Clock divider, test clock muxes, reset synchronizers
// ---------------------------------------------------------------------------
module dpin_clock_reset (
    input  logic       core_clk,
    input  logic       clk_div_align,
    input  logic [3:0] rx_clk_in,
    input  logic       core_rst_n,
    input  logic       axil_rst_n,
    input  logic [3:0] rx_rst_n,
    input  logic       test_mode,
    output logic       axil_clk,
    output logic [3:0] rx_clk,
    output logic       core_rst_n_s,
    output logic       axil_rst_n_s,
    output logic [3:0] lane_rx_rst_n,
    output logic [3:0] lane_core_rst_n
);

    // axil clock divider
    // No reset, so that axil_clk runs through every reset. The load is
    // blocking, so that axil_clk rises in core_clk's simulation step and the
    // axil registers take core values from before the shared edge.
    logic divider_q;
    logic divided_clk;

    always_ff @(posedge core_clk) begin
        divider_q = clk_div_align;
    end

    dpin_clock_buffer u_axil_buffer (
        .clk_in  (divider_q),
        .clk_out (divided_clk)
    );

    dpin_clock_mux u_axil_mux (
        .func_clk  (divided_clk),
        .test_clk  (core_clk),
        .test_mode (test_mode),
        .clk_out   (axil_clk)
    );

    // Core and axil resets
    dpin_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_s)
    );

    dpin_reset_sync u_axil_reset_sync (
        .clk       (axil_clk),
        .rst_n_in  (axil_rst_n),
        .test_mode (test_mode),
        .rst_n_out (axil_rst_n_s)
    );

    // Lane clocks and resets
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic rx_reset_rx_n;
        logic core_reset_rx_n;
        logic rx_reset_core_n;

        dpin_clock_mux u_rx_mux (
            .func_clk  (rx_clk_in[lane]),
            .test_clk  (core_clk),
            .test_mode (test_mode),
            .clk_out   (rx_clk[lane])
        );

        dpin_reset_sync u_rx_reset_rx (
            .clk       (rx_clk[lane]),
            .rst_n_in  (rx_rst_n[lane]),
            .test_mode (test_mode),
            .rst_n_out (rx_reset_rx_n)
        );

        dpin_reset_sync u_core_reset_rx (
            .clk       (rx_clk[lane]),
            .rst_n_in  (core_rst_n),
            .test_mode (test_mode),
            .rst_n_out (core_reset_rx_n)
        );

        dpin_reset_sync u_rx_reset_core (
            .clk       (core_clk),
            .rst_n_in  (rx_rst_n[lane]),
            .test_mode (test_mode),
            .rst_n_out (rx_reset_core_n)
        );

        assign lane_rx_rst_n[lane]   = rx_reset_rx_n & core_reset_rx_n;
        assign lane_core_rst_n[lane] = rx_reset_core_n & core_rst_n_s;
    end

endmodule
