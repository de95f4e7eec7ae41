// ---------------------------------------------------------------------------
// dpin_stand_in.v    Stand-in netlist whose AXI slave never answers
// ---------------------------------------------------------------------------
module dpin (core_clk, clk_div_align, core_rst_n, axil_rst_n,
             rx_clk0, rx_data0, rx_valid0, rx_rst_n0, rx_clk1, rx_data1, rx_valid1, rx_rst_n1,
             rx_clk2, rx_data2, rx_valid2, rx_rst_n2, rx_clk3, rx_data3, rx_valid3, rx_rst_n3,
             ts_data, ts_valid, ts_ready, ts_first, ts_last, ts_bytes, ts_error,
             axil_awaddr, axil_awvalid, axil_awready, axil_wdata, axil_wstrb, axil_wvalid, axil_wready,
             axil_bresp, axil_bvalid, axil_bready, axil_araddr, axil_arvalid, axil_arready,
             axil_rdata, axil_rresp, axil_rvalid, axil_rready,
             test_mode, scan_en, scan_in, scan_out);
    input          core_clk, clk_div_align, core_rst_n, axil_rst_n;
    input          rx_clk0, rx_valid0, rx_rst_n0, rx_clk1, rx_valid1, rx_rst_n1;
    input          rx_clk2, rx_valid2, rx_rst_n2, rx_clk3, rx_valid3, rx_rst_n3;
    input  [31:0]  rx_data0, rx_data1, rx_data2, rx_data3;
    output [127:0] ts_data;
    output         ts_valid, ts_first, ts_last, ts_error;
    input          ts_ready;
    output [4:0]   ts_bytes;
    input  [11:0]  axil_awaddr, axil_araddr;
    input          axil_awvalid, axil_wvalid, axil_bready, axil_arvalid, axil_rready;
    input  [31:0]  axil_wdata;
    input  [3:0]   axil_wstrb;
    output         axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid;
    output [1:0]   axil_bresp, axil_rresp;
    output [31:0]  axil_rdata;
    input          test_mode, scan_en;
    input  [7:0]   scan_in;
    output [7:0]   scan_out;

    // Divider as synthesis names it
    wire divider_n;
    DFFHQNx1_ASAP7_75t_L \u_clock_reset.divider_q$_DFF_P_  (
        .CLK(core_clk),
        .D(clk_div_align),
        .QN(divider_n)
    );

    assign ts_valid     = 1'b0;
    assign ts_data      = 128'b0;
    assign ts_first     = 1'b0;
    assign ts_last      = 1'b0;
    assign ts_bytes     = 5'b0;
    assign ts_error     = 1'b0;
    assign axil_awready = 1'b0;
    assign axil_wready  = 1'b0;
    assign axil_bresp   = 2'b0;
    assign axil_bvalid  = 1'b0;
    assign axil_arready = 1'b0;
    assign axil_rdata   = 32'b0;
    assign axil_rresp   = 2'b0;
    assign axil_rvalid  = 1'b0;
    assign scan_out     = 8'b0;
endmodule
