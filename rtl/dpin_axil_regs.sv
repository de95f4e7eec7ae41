// ---------------------------------------------------------------------------
// dpin_axil_regs.sv    AXI4-Lite slave, registers and event counters
// ---------------------------------------------------------------------------
module dpin_axil_regs (
    input  logic         axil_clk,
    input  logic         axil_rst_n,
    input  logic         core_clk,
    input  logic         core_rst_n,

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

    input  logic [3:0]   lane_locked,
    input  logic         align_run,
    input  logic [3:0]   lock_lost,
    input  logic [3:0]   eb_overflow,
    input  logic [4:0]   fec_corrected_inc,
    input  logic [3:0]   fec_uncorrectable_inc,
    input  logic         pair_dropped,
    input  logic [1:0]   pair_abandoned,
    input  logic         pair_decoded,

    input  logic [63:0]  active_table,
    input  logic         commit_done,
    output logic [63:0]  next_table,
    output logic         commit_request
);

    // Word offsets (byte address bits 11:2)
    localparam logic [9:0]  ADDR_ID             = 10'h000;
    localparam logic [9:0]  ADDR_CONTROL        = 10'h001;
    localparam logic [9:0]  ADDR_STATUS         = 10'h002;
    localparam logic [9:0]  ADDR_SLOT_NEXT_LO   = 10'h004;
    localparam logic [9:0]  ADDR_SLOT_NEXT_HI   = 10'h005;
    localparam logic [9:0]  ADDR_SLOT_ACTIVE_LO = 10'h006;
    localparam logic [9:0]  ADDR_SLOT_ACTIVE_HI = 10'h007;
    localparam logic [9:0]  ADDR_COUNTER_FIRST  = 10'h008;
    localparam logic [9:0]  ADDR_COUNTER_CLEAR  = 10'h010;

    localparam logic [31:0] BLOCK_ID            = 32'h4450_4E02;
    localparam int          COUNTERS            = 6;

    // -----------------------------------------------------------------------
    // Write channel (axil_clk)
    // -----------------------------------------------------------------------
    // Address and data are taken in either order and held until both are
    // present. The register write happens at the edge that accepts the
    // second of them, and the readies stay low until the response is taken.
    logic        awready_q;
    logic        wready_q;
    logic        aw_taken;
    logic        w_taken;
    logic        aw_held_q;
    logic        w_held_q;
    logic [9:0]  aw_addr_q;
    logic [31:0] w_data_q;
    logic [3:0]  w_strb_q;
    logic        write_now;
    logic        aw_held_next;
    logic        w_held_next;
    logic        bvalid_next;
    logic [9:0]  write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strb;

    // The readies are gated by the reset, so that no transfer is taken in
    // the first reset cycle, before the flops have cleared.
    assign axil_awready = awready_q & axil_rst_n;
    assign axil_wready  = wready_q & axil_rst_n;
    assign aw_taken     = axil_awvalid & axil_awready;
    assign w_taken      = axil_wvalid & axil_wready;
    assign write_now    = (aw_taken | aw_held_q) & (w_taken | w_held_q);
    assign aw_held_next = (aw_taken | aw_held_q) & ~write_now;
    assign w_held_next  = (w_taken | w_held_q) & ~write_now;
    assign bvalid_next  = write_now | (axil_bvalid & ~axil_bready);

    assign write_addr = aw_held_q ? aw_addr_q : axil_awaddr[11:2];
    assign write_data = w_held_q ? w_data_q : axil_wdata;
    assign write_strb = w_held_q ? w_strb_q : axil_wstrb;

    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            aw_held_q    <= 1'b0;
            w_held_q     <= 1'b0;
            awready_q    <= 1'b0;
            wready_q     <= 1'b0;
            axil_bvalid  <= 1'b0;
        end else begin
            aw_held_q    <= aw_held_next;
            w_held_q     <= w_held_next;
            awready_q    <= ~aw_held_next & ~bvalid_next;
            wready_q     <= ~w_held_next & ~bvalid_next;
            axil_bvalid  <= bvalid_next;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (aw_taken) begin
            aw_addr_q <= axil_awaddr[11:2];
        end
        if (w_taken) begin
            w_data_q <= axil_wdata;
            w_strb_q <= axil_wstrb;
        end
    end

    assign axil_bresp = 2'b00;

    // -----------------------------------------------------------------------
    // Registers (axil_clk)
    // -----------------------------------------------------------------------
    // WSTRB applies to the slot table only. A commit request written in the
    // cycle that commit_done is seen stays set.
    logic [COUNTERS-1:0] clear_request_q;

    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            next_table      <= '0;
            commit_request  <= 1'b0;
            clear_request_q <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (write_now && write_strb[b] && write_addr == ADDR_SLOT_NEXT_LO) begin
                    next_table[8*b +: 8] <= write_data[8*b +: 8];
                end
                if (write_now && write_strb[b] && write_addr == ADDR_SLOT_NEXT_HI) begin
                    next_table[32 + 8*b +: 8] <= write_data[8*b +: 8];
                end
            end

            if (write_now && write_addr == ADDR_CONTROL && write_data[0]) begin
                commit_request <= 1'b1;
            end else if (commit_done) begin
                commit_request <= 1'b0;
            end

            clear_request_q <= (write_now && write_addr == ADDR_COUNTER_CLEAR) ? write_data[COUNTERS-1:0]
                                                                               : '0;
        end
    end

    // -----------------------------------------------------------------------
    // Event counters (core_clk)
    // -----------------------------------------------------------------------
    // A clear request is high for one axil cycle, which is two core cycles,
    // so only its first core cycle clears. Events are registered first, and
    // an event in the clearing cycle is lost.
    logic [COUNTERS-1:0]        clear_seen_q;
    logic [COUNTERS-1:0]        clear_pulse;
    logic [4:0]                 corrected_q;
    logic [3:0]                 uncorrectable_q;
    logic                       dropped_q;
    logic [3:0]                 overflow_q;
    logic [3:0]                 lock_lost_q;
    logic                       decoded_q;
    logic [COUNTERS-1:0][4:0]   increment;
    logic [COUNTERS-1:0][31:0]  counter_q;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            clear_seen_q    <= '0;
            corrected_q     <= '0;
            uncorrectable_q <= '0;
            dropped_q       <= 1'b0;
            overflow_q      <= '0;
            lock_lost_q     <= '0;
            decoded_q       <= 1'b0;
        end else begin
            clear_seen_q    <= clear_request_q;
            corrected_q     <= fec_corrected_inc;
            uncorrectable_q <= fec_uncorrectable_inc;
            dropped_q       <= pair_dropped;
            overflow_q      <= eb_overflow;
            lock_lost_q     <= lock_lost;
            decoded_q       <= pair_decoded;
        end
    end

    assign clear_pulse = clear_request_q & ~clear_seen_q;

    assign increment[0] = corrected_q;
    assign increment[1] = {1'b0, uncorrectable_q};
    // Abandonments come straight from the pass control's registered abandon
    // decision, a cycle ahead of the rejections, so that revision 2 added no
    // register to the released layout.
    assign increment[2] = 5'(dropped_q) + 5'(pair_abandoned[0]) + 5'(pair_abandoned[1]);
    assign increment[3] = 5'(overflow_q[0]) + 5'(overflow_q[1]) + 5'(overflow_q[2]) + 5'(overflow_q[3]);
    assign increment[4] = 5'(lock_lost_q[0]) + 5'(lock_lost_q[1]) + 5'(lock_lost_q[2]) + 5'(lock_lost_q[3]);
    assign increment[5] = {4'd0, decoded_q};

    for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
        logic [32:0] sum;

        assign sum = {1'b0, counter_q[n]} + 33'(increment[n]);

        always_ff @(posedge core_clk) begin
            if (!core_rst_n || clear_pulse[n]) begin
                counter_q[n] <= '0;
            end else begin
                counter_q[n] <= sum[32] ? '1 : sum[31:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read channel (axil_clk)
    // -----------------------------------------------------------------------
    // Read data is taken at the accepting edge, so a write accepted at the
    // same edge is not yet visible. Core-domain values are sampled directly,
    // since the clocks are synchronous.
    logic        arready_q;
    logic [9:0]  read_addr;
    logic [31:0] read_value;
    logic        ar_taken;
    logic        rvalid_next;

    assign read_addr    = axil_araddr[11:2];
    assign axil_arready = arready_q & axil_rst_n;
    assign ar_taken     = axil_arvalid & axil_arready;
    assign rvalid_next  = ar_taken | (axil_rvalid & ~axil_rready);

    always_comb begin
        read_value = '0;
        case (read_addr)
            ADDR_ID:             read_value = BLOCK_ID;
            ADDR_CONTROL:        read_value = {31'd0, commit_request};
            ADDR_STATUS:         read_value = {26'd0, commit_request, align_run, lane_locked};
            ADDR_SLOT_NEXT_LO:   read_value = next_table[31:0];
            ADDR_SLOT_NEXT_HI:   read_value = next_table[63:32];
            ADDR_SLOT_ACTIVE_LO: read_value = active_table[31:0];
            ADDR_SLOT_ACTIVE_HI: read_value = active_table[63:32];
            default: begin
                for (int n = 0; n < COUNTERS; n++) begin
                    if (read_addr == ADDR_COUNTER_FIRST + 10'(n)) begin
                        read_value = counter_q[n];
                    end
                end
            end
        endcase
    end

    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            arready_q    <= 1'b0;
            axil_rvalid  <= 1'b0;
            axil_rdata   <= '0;
        end else begin
            arready_q    <= ~rvalid_next;
            axil_rvalid  <= rvalid_next;
            if (ar_taken) begin
                axil_rdata <= read_value;
            end
        end
    end

    assign axil_rresp = 2'b00;

endmodule
