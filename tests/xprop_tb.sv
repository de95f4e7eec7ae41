// ---------------------------------------------------------------------------
// xprop_tb.sv    Four-state check of dpin control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

    localparam real CORE_PERIOD  = 1.0;
    localparam real LANE_PERIOD  = 1.6;
    localparam real RESET_LENGTH = 64.0;
    localparam int  RUN_CYCLES   = 3000;
    localparam int  WAIT_LIMIT   = 200;

    localparam logic [31:0] ID_VALUE = 32'h4450_4E02;

    // Ports
    logic         core_clk;
    logic         clk_div_align;
    logic         core_rst_n;
    logic         axil_rst_n;
    logic [3:0]   rx_clk;
    logic [31:0]  rx_data [4];
    logic [3:0]   rx_valid;
    logic [3:0]   rx_rst_n;

    wire  [127:0] ts_data;
    wire          ts_valid;
    logic         ts_ready;
    wire          ts_first;
    wire          ts_last;
    wire  [4:0]   ts_bytes;
    wire          ts_error;

    logic [11:0]  axil_awaddr;
    logic         axil_awvalid;
    wire          axil_awready;
    logic [31:0]  axil_wdata;
    logic [3:0]   axil_wstrb;
    logic         axil_wvalid;
    wire          axil_wready;
    wire  [1:0]   axil_bresp;
    wire          axil_bvalid;
    logic         axil_bready;
    logic [11:0]  axil_araddr;
    logic         axil_arvalid;
    wire          axil_arready;
    wire  [31:0]  axil_rdata;
    wire  [1:0]   axil_rresp;
    wire          axil_rvalid;
    logic         axil_rready;

    logic         test_mode;
    logic         scan_en;
    logic [7:0]   scan_in;
    wire  [7:0]   scan_out;

    dpin u_dut (
        .core_clk      (core_clk),
        .clk_div_align (clk_div_align),
        .core_rst_n    (core_rst_n),
        .axil_rst_n    (axil_rst_n),
        .rx_clk0       (rx_clk[0]),
        .rx_data0      (rx_data[0]),
        .rx_valid0     (rx_valid[0]),
        .rx_rst_n0     (rx_rst_n[0]),
        .rx_clk1       (rx_clk[1]),
        .rx_data1      (rx_data[1]),
        .rx_valid1     (rx_valid[1]),
        .rx_rst_n1     (rx_rst_n[1]),
        .rx_clk2       (rx_clk[2]),
        .rx_data2      (rx_data[2]),
        .rx_valid2     (rx_valid[2]),
        .rx_rst_n2     (rx_rst_n[2]),
        .rx_clk3       (rx_clk[3]),
        .rx_data3      (rx_data[3]),
        .rx_valid3     (rx_valid[3]),
        .rx_rst_n3     (rx_rst_n[3]),
        .ts_data       (ts_data),
        .ts_valid      (ts_valid),
        .ts_ready      (ts_ready),
        .ts_first      (ts_first),
        .ts_last       (ts_last),
        .ts_bytes      (ts_bytes),
        .ts_error      (ts_error),
        .axil_awaddr   (axil_awaddr),
        .axil_awvalid  (axil_awvalid),
        .axil_awready  (axil_awready),
        .axil_wdata    (axil_wdata),
        .axil_wstrb    (axil_wstrb),
        .axil_wvalid   (axil_wvalid),
        .axil_wready   (axil_wready),
        .axil_bresp    (axil_bresp),
        .axil_bvalid   (axil_bvalid),
        .axil_bready   (axil_bready),
        .axil_araddr   (axil_araddr),
        .axil_arvalid  (axil_arvalid),
        .axil_arready  (axil_arready),
        .axil_rdata    (axil_rdata),
        .axil_rresp    (axil_rresp),
        .axil_rvalid   (axil_rvalid),
        .axil_rready   (axil_rready),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2) core_clk = !core_clk;
    end

    // The lane clocks start at different phases, as recovered clocks would.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        initial begin
            rx_clk[lane] = 1'b0;
            #(0.1 + 0.37 * lane);
            forever #(LANE_PERIOD / 2) rx_clk[lane] = !rx_clk[lane];
        end

        // Random words, valid three cycles in four
        initial begin
            rx_data[lane]  = '0;
            rx_valid[lane] = 1'b0;
            forever begin
                @(posedge rx_clk[lane]);
                #0.1;
                rx_data[lane]  = $urandom;
                rx_valid[lane] = ($urandom % 4) != 0;
            end
        end
    end

    // clk_div_align is high in the core cycle before each fabric clock
    // rising edge, so the divided clock rises on every second core edge.
    initial begin
        clk_div_align = 1'b1;
        forever begin
            @(posedge core_clk);
            #0.1;
            clk_div_align = !clk_div_align;
        end
    end

    // -----------------------------------------------------------------------
    // Resets and static inputs
    // -----------------------------------------------------------------------

    bit released;

    initial begin
        released    = 0;
        core_rst_n  = 1'b0;
        axil_rst_n  = 1'b0;
        rx_rst_n    = '0;
        ts_ready    = 1'b1;
        test_mode   = 1'b0;
        scan_en     = 1'b0;
        scan_in     = '0;
        #(RESET_LENGTH);
        core_rst_n  = 1'b1;
        axil_rst_n  = 1'b1;
        rx_rst_n    = '1;
        released    = 1;
    end

    // -----------------------------------------------------------------------
    // Control outputs
    // -----------------------------------------------------------------------

    // Every output but the two data buses, sampled in the middle of each
    // core cycle after the resets are released
    localparam int OUTPUTS = 13;

    string output_name [OUTPUTS];
    int    unknown_cycles [OUTPUTS];
    real   first_unknown [OUTPUTS];
    int    unknowns = 0;
    int    checks = 0;

    initial begin
        for (int index = 0; index < OUTPUTS; index++) unknown_cycles[index] = 0;
    end

    task automatic check_output(input int index, input string name, input logic [7:0] value);
        output_name[index] = name;
        if ($isunknown(value)) begin
            if (unknown_cycles[index] == 0) begin
                first_unknown[index] = $realtime;
                $display("XPROP %0.1f ns: %s is unknown (%b)", $realtime, name, value);
            end
            unknown_cycles[index]++;
            unknowns++;
        end
    endtask

    always @(negedge core_clk) begin
        if (released) begin
            check_output(0,  "ts_valid",     {7'b0, ts_valid});
            check_output(1,  "ts_first",     {7'b0, ts_first});
            check_output(2,  "ts_last",      {7'b0, ts_last});
            check_output(3,  "ts_bytes",     {3'b0, ts_bytes});
            check_output(4,  "ts_error",     {7'b0, ts_error});
            check_output(5,  "axil_awready", {7'b0, axil_awready});
            check_output(6,  "axil_wready",  {7'b0, axil_wready});
            check_output(7,  "axil_bresp",   {6'b0, axil_bresp});
            check_output(8,  "axil_bvalid",  {7'b0, axil_bvalid});
            check_output(9,  "axil_arready", {7'b0, axil_arready});
            check_output(10, "axil_rresp",   {6'b0, axil_rresp});
            check_output(11, "axil_rvalid",  {7'b0, axil_rvalid});
            check_output(12, "scan_out",     scan_out);
            checks++;
        end
    end

    // -----------------------------------------------------------------------
    // AXI4-Lite accesses
    // -----------------------------------------------------------------------

    // One step ends half a core cycle before a fabric clock rising edge.
    // Inputs set there are taken at that edge, and outputs read there are
    // those of the previous edge.
    task automatic fabric_step();
        do @(negedge core_clk); while (clk_div_align !== 1'b1);
    endtask

    int errors;

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
        bit address_done;
        bit data_done;
        int steps;
        axil_awaddr  = address;
        axil_awvalid = 1'b1;
        axil_wdata   = data;
        axil_wstrb   = 4'hF;
        axil_wvalid  = 1'b1;
        address_done = 0;
        data_done    = 0;
        steps        = 0;
        while (!(address_done && data_done) && steps < WAIT_LIMIT) begin
            if (axil_awvalid && axil_awready === 1'b1) address_done = 1;
            if (axil_wvalid && axil_wready === 1'b1) data_done = 1;
            fabric_step();
            if (address_done) axil_awvalid = 1'b0;
            if (data_done) axil_wvalid = 1'b0;
            steps++;
        end
        axil_bready = 1'b1;
        while (axil_bvalid !== 1'b1 && steps < WAIT_LIMIT) begin
            fabric_step();
            steps++;
        end
        fabric_step();
        axil_bready = 1'b0;
        if (steps >= WAIT_LIMIT) begin
            $display("XPROP write to 0x%03h timed out", address);
            errors++;
        end
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
        int steps;
        axil_araddr  = address;
        axil_arvalid = 1'b1;
        steps        = 0;
        while (axil_arready !== 1'b1 && steps < WAIT_LIMIT) begin
            fabric_step();
            steps++;
        end
        fabric_step();
        axil_arvalid = 1'b0;
        axil_rready  = 1'b1;
        while (axil_rvalid !== 1'b1 && steps < WAIT_LIMIT) begin
            fabric_step();
            steps++;
        end
        data = axil_rdata;
        fabric_step();
        axil_rready = 1'b0;
        if (steps >= WAIT_LIMIT) begin
            $display("XPROP read of 0x%03h timed out", address);
            errors++;
        end
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------

    logic [31:0] value;

    initial begin
        errors       = 0;
        axil_awaddr  = '0;
        axil_awvalid = 1'b0;
        axil_wdata   = '0;
        axil_wstrb   = '0;
        axil_wvalid  = 1'b0;
        axil_bready  = 1'b0;
        axil_araddr  = '0;
        axil_arvalid = 1'b0;
        axil_rready  = 1'b0;

        wait (released);
        repeat (40) fabric_step();

        axil_read(12'h000, value);
        if (value !== ID_VALUE) begin
            $display("XPROP ID reads 0x%08h, expected 0x%08h", value, ID_VALUE);
            errors++;
        end
        axil_write(12'h010, 32'hFFFF_FFFE);
        axil_write(12'h004, 32'h0000_0001);
        axil_read(12'h010, value);
        axil_read(12'h008, value);
        axil_write(12'h040, 32'h0000_003F);
        axil_read(12'h020, value);

        while (checks < RUN_CYCLES) @(negedge core_clk);

        $display("XPROP %-13s %13s %10s", "output", "unknown_cycles", "first_ns");
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_cycles[index] == 0) begin
                $display("XPROP %-13s %13d %10s", output_name[index], 0, "-");
            end else begin
                $display("XPROP %-13s %13d %10.1f", output_name[index], unknown_cycles[index],
                         first_unknown[index]);
            end
        end
        $display("XPROP %0d core cycles checked after reset, %0d unknown samples, %0d access errors",
                 checks, unknowns, errors);
        if (unknowns == 0 && errors == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL");
        end
        $finish;
    end

endmodule
