// ---------------------------------------------------------------------------
// dpin.v    Stand-in netlist of the hand-off cases, eight short chains
// ---------------------------------------------------------------------------
module dpin (core_clk, rx_clk0, rx_valid0, rx_clk1, rx_valid1, rx_clk2, rx_valid2,
             rx_clk3, rx_valid3, ts_valid, ts_ready, test_mode, scan_en, scan_in, scan_out);
    input        core_clk;
    input        rx_clk0;
    input        rx_valid0;
    input        rx_clk1;
    input        rx_valid1;
    input        rx_clk2;
    input        rx_valid2;
    input        rx_clk3;
    input        rx_valid3;
    output       ts_valid;
    input        ts_ready;
    input        test_mode;
    input        scan_en;
    input  [7:0] scan_in;
    output [7:0] scan_out;

    wire axil_clk;
    wire lane0_q;
    wire lane1_q;
    wire lane2_q;
    wire lane3_q;
    wire chain0_q0;
    wire chain0_lockup;
    wire chain0_q1;
    wire chain1_si;
    wire chain1_q0;
    wire chain2_q0;
    wire chain3_q0;
    wire chain4_q0;
    wire chain5_q0;
    wire chain6_q0;
    wire chain7_q0;

    BUFx2_ASAP7_75t_R u_axil_buffer (.A(core_clk), .Y(axil_clk));

    DFFHQNx1_ASAP7_75t_L u_lane0 (.CLK(rx_clk0), .D(rx_valid0), .QN(lane0_q));
    DFFHQNx1_ASAP7_75t_L u_lane1 (.CLK(rx_clk1), .D(rx_valid1), .QN(lane1_q));
    DFFHQNx1_ASAP7_75t_L u_lane2 (.CLK(rx_clk2), .D(rx_valid2), .QN(lane2_q));
    DFFHQNx1_ASAP7_75t_L u_lane3 (.CLK(rx_clk3), .D(rx_valid3), .QN(lane3_q));

    SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(axil_clk), .D(ts_ready), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
    DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(axil_clk), .D(chain0_q0), .Q(chain0_lockup));
    SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(core_clk), .D(lane0_q), .SE(scan_en), .SI(chain0_lockup), .QN(chain0_q1));
    AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(chain0_q1), .B(scan_en), .Y(scan_out[0]));

    BUFx2_ASAP7_75t_R hold_buffer_1 (.A(scan_in[1]), .Y(chain1_si));
    SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(core_clk), .D(lane1_q), .SE(scan_en), .SI(chain1_si), .QN(chain1_q0));
    AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(chain1_q0), .B(scan_en), .Y(scan_out[1]));

    SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(core_clk), .D(lane2_q), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
    AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(chain2_q0), .B(scan_en), .Y(scan_out[2]));
    assign ts_valid = chain2_q0;

    SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(core_clk), .D(lane3_q), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
    AND2x2_ASAP7_75t_R scan_out_gate_3 (.A(chain3_q0), .B(scan_en), .Y(scan_out[3]));

    SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(core_clk), .D(test_mode), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
    AND2x2_ASAP7_75t_R scan_out_gate_4 (.A(chain4_q0), .B(scan_en), .Y(scan_out[4]));

    SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(core_clk), .D(chain4_q0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
    AND2x2_ASAP7_75t_R scan_out_gate_5 (.A(chain5_q0), .B(scan_en), .Y(scan_out[5]));

    SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(core_clk), .D(chain5_q0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
    AND2x2_ASAP7_75t_R scan_out_gate_6 (.A(chain6_q0), .B(scan_en), .Y(scan_out[6]));

    SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(core_clk), .D(chain6_q0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
    AND2x2_ASAP7_75t_R scan_out_gate_7 (.A(chain7_q0), .B(scan_en), .Y(scan_out[7]));
endmodule
