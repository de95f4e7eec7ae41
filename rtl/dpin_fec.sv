// ---------------------------------------------------------------------------
// dpin_fec.sv    RS(198,194) decoders of the four lanes
// ---------------------------------------------------------------------------
module dpin_fec
    import dpin_pkg::*;
#(
    parameter int P = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [3:0]           sym_valid,
    input  logic [3:0][P*10-1:0] sym_data,
    input  logic [3:0]           sym_first,
    input  logic [3:0]           sym_last,
    input  logic                 align_run,
    input  logic                 lane_abort,
    input  logic [9:0]           stream_room,

    output logic                 pay_valid,
    output logic [127:0]         pay_data,
    output logic                 pay_first,
    output logic                 pay_last,
    output logic                 pass_done,
    output logic                 pass_error,
    output logic                 pass_abort,
    output logic [4:0]           fec_corrected_inc,
    output logic [3:0]           fec_uncorrectable_inc,
    output logic                 pair_dropped,
    output logic [1:0]           pair_abandoned,
    output logic                 pair_decoded
);

    // Lane to shared units
    logic [3:0]                group_start;
    logic [3:0]                group_end;
    logic [3:0]                syndrome_valid;
    logic [3:0][1:0][3:0][9:0] syndromes;
    logic [3:0][1:0]           results_ready;
    logic [3:0][2:0]           lane_corrected;
    logic [3:0][1:0]           lane_uncorrectable;

    // Solver results
    logic                      result_valid;
    logic [1:0]                result_lane;
    logic                      result_codeword;
    logic                      result_slot;
    logic [2:0][9:0]           result_lambda;
    logic [1:0][9:0]           result_omega;
    logic [2:0]                result_length;
    logic                      inverse_valid;
    logic [1:0]                inverse_lane;
    logic                      inverse_codeword;
    logic                      inverse_slot;
    logic [9:0]                inverse_value;

    // Pass control
    logic [3:0]                lane_accept;
    logic [3:0]                lane_slot;
    logic [1:0]                slot_occupied;
    logic [1:0]                solver_drop;
    logic                      pass_slot;
    logic                      pass_start;
    logic                      chien_step;
    logic                      read_enable;
    logic [6:0]                read_address;
    logic                      extract_valid;
    logic [5:0]                extract_offset;

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------
    for (genvar n = 0; n < 4; n++) begin : g_lane
        logic            group_valid;
        logic [P*10-1:0] group_data;
        logic            group_first;
        logic            group_last;
        logic [59:0]     read_word;
        logic            read_word_valid;

        dpin_syndrome #(
            .P (P)
        ) u_syndrome (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .sym_valid      (sym_valid[n]),
            .sym_data       (sym_data[n]),
            .sym_first      (sym_first[n]),
            .sym_last       (sym_last[n]),
            .group_valid    (group_valid),
            .group_data     (group_data),
            .group_first    (group_first),
            .group_last     (group_last),
            .syndrome_valid (syndrome_valid[n]),
            .syndromes      (syndromes[n])
        );

        assign group_start[n] = group_first;
        assign group_end[n]   = group_last;

        dpin_store #(
            .P (P)
        ) u_store (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .group_valid     (group_valid),
            .group_data      (group_data),
            .group_first     (group_first),
            .write_accept    (lane_accept[n]),
            .write_slot      (lane_slot[n]),
            .read_enable     (read_enable),
            .read_address    (read_address),
            .read_word       (read_word),
            .read_word_valid (read_word_valid)
        );

        dpin_chien_forney #(
            .P    (P),
            .LANE (n)
        ) u_chien (
            .clk                     (clk),
            .rst_n                   (rst_n),
            .scan_en                 (scan_en),
            .result_valid            (result_valid),
            .result_lane             (result_lane),
            .result_codeword         (result_codeword),
            .result_slot             (result_slot),
            .result_lambda           (result_lambda),
            .result_omega            (result_omega),
            .result_length           (result_length),
            .inverse_valid           (inverse_valid),
            .inverse_lane            (inverse_lane),
            .inverse_codeword        (inverse_codeword),
            .inverse_slot            (inverse_slot),
            .inverse_value           (inverse_value),
            .slot_occupied           (slot_occupied),
            .pass_slot               (pass_slot),
            .pass_start              (pass_start),
            .chien_step              (chien_step),
            .extract_valid           (extract_valid),
            .extract_offset          (extract_offset),
            .read_word               (read_word),
            .read_word_valid         (read_word_valid),
            .results_ready           (results_ready[n]),
            .pay_word                (pay_data[32 * n +: 32]),
            .corrected_symbols       (lane_corrected[n]),
            .uncorrectable_codewords (lane_uncorrectable[n])
        );
    end

    // -----------------------------------------------------------------------
    // Shared key-equation solver
    // -----------------------------------------------------------------------
    dpin_solver u_solver (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .push             (syndrome_valid & lane_accept),
        .push_slot        (lane_slot),
        .push_syndromes   (syndromes),
        .flush            (lane_abort),
        .drop_slot        (solver_drop),
        .result_valid     (result_valid),
        .result_lane      (result_lane),
        .result_codeword  (result_codeword),
        .result_slot      (result_slot),
        .result_lambda    (result_lambda),
        .result_omega     (result_omega),
        .result_length    (result_length),
        .inverse_valid    (inverse_valid),
        .inverse_lane     (inverse_lane),
        .inverse_codeword (inverse_codeword),
        .inverse_slot     (inverse_slot),
        .inverse_value    (inverse_value)
    );

    // -----------------------------------------------------------------------
    // Acceptance and pass control
    // -----------------------------------------------------------------------
    dpin_pass_ctrl #(
        .P (P)
    ) u_pass (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .group_start           (group_start),
        .group_end             (group_end),
        .align_run             (align_run),
        .lane_abort            (lane_abort),
        .stream_room           (stream_room),
        .results_ready         (results_ready),
        .lane_corrected        (lane_corrected),
        .lane_uncorrectable    (lane_uncorrectable),
        .lane_accept           (lane_accept),
        .lane_slot             (lane_slot),
        .slot_occupied         (slot_occupied),
        .solver_drop           (solver_drop),
        .pass_slot             (pass_slot),
        .pass_start            (pass_start),
        .chien_step            (chien_step),
        .read_enable           (read_enable),
        .read_address          (read_address),
        .extract_valid         (extract_valid),
        .extract_offset        (extract_offset),
        .pay_valid             (pay_valid),
        .pay_first             (pay_first),
        .pay_last              (pay_last),
        .pass_done             (pass_done),
        .pass_error            (pass_error),
        .pass_abort            (pass_abort),
        .fec_corrected_inc     (fec_corrected_inc),
        .fec_uncorrectable_inc (fec_uncorrectable_inc),
        .pair_dropped          (pair_dropped),
        .pair_decoded          (pair_decoded)
    );

    assign pair_abandoned = solver_drop;

endmodule
