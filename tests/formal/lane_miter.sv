// ===========================================================================
// lane_miter.sv : replay lane against its mutated copy
// ===========================================================================

// PASS_ORDER 1 assumes A1 and A2 after a power-on reset. PASS_ORDER 2 keeps
// only A1 and ties the side inputs, to show that A1 alone is not enough.
module lane_miter #(
  parameter int PASS_ORDER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_valid,
  input  logic [2:0]  load_word,
  input  logic [31:0] load_data,
  input  logic        pass_start,
  input  logic        pass_active,
  input  logic [1:0]  tag_phase,
  input  logic        residue_inject,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic [1:0]  marker_valid,
  input  logic [9:0]  marker_chip0,
  input  logic [9:0]  marker_chip1,
  input  logic [1:0]  marker_value,
  input  logic [10:0] marker_covered,
  input  logic        code_valid,
  input  logic [31:0] code_data
);

  typedef struct packed {
    logic [1:0]  marker_pop;
    logic        code_request;
    logic [4:0]  code_index;
    logic        result_valid;
    logic [19:0] result_mi;
    logic [19:0] result_mq;
    logic [19:0] result_ni;
    logic [19:0] result_nq;
    logic        result_fault;
    logic [15:0] result_prompt_i;
    logic [15:0] result_prompt_q;
  } lane_outputs_t;

  lane_outputs_t gold_outputs;
  lane_outputs_t mutant_outputs;

  // ==========================================================================
  // Copies
  // ==========================================================================

  replay_lane gold (
    .clk, .rst_n, .load_valid, .load_word, .load_data, .pass_start, .pass_active,
    .tag_phase, .residue_inject, .word_valid, .word_data, .word_last, .marker_valid,
    .marker_chip0, .marker_chip1, .marker_value, .marker_covered, .code_valid, .code_data,
    .marker_pop      (gold_outputs.marker_pop),
    .code_request    (gold_outputs.code_request),
    .code_index      (gold_outputs.code_index),
    .result_valid    (gold_outputs.result_valid),
    .result_mi       (gold_outputs.result_mi),
    .result_mq       (gold_outputs.result_mq),
    .result_ni       (gold_outputs.result_ni),
    .result_nq       (gold_outputs.result_nq),
    .result_fault    (gold_outputs.result_fault),
    .result_prompt_i (gold_outputs.result_prompt_i),
    .result_prompt_q (gold_outputs.result_prompt_q)
  );

  replay_lane_mutant mutant (
    .clk, .rst_n, .load_valid, .load_word, .load_data, .pass_start, .pass_active,
    .tag_phase, .residue_inject, .word_valid, .word_data, .word_last, .marker_valid,
    .marker_chip0, .marker_chip1, .marker_value, .marker_covered, .code_valid, .code_data,
    .marker_pop      (mutant_outputs.marker_pop),
    .code_request    (mutant_outputs.code_request),
    .code_index      (mutant_outputs.code_index),
    .result_valid    (mutant_outputs.result_valid),
    .result_mi       (mutant_outputs.result_mi),
    .result_mq       (mutant_outputs.result_mq),
    .result_ni       (mutant_outputs.result_ni),
    .result_nq       (mutant_outputs.result_nq),
    .result_fault    (mutant_outputs.result_fault),
    .result_prompt_i (mutant_outputs.result_prompt_i),
    .result_prompt_q (mutant_outputs.result_prompt_q)
  );

  // ==========================================================================
  // Pass order
  // ==========================================================================

  // started: a pass_start was taken since the last reset
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) started <= 1'b0;
    else if (pass_start) started <= 1'b1;
  end

  // pass_order_check proves both at every core clock edge, and pass_start
  // only under busy, which opens the lane clock gates. They hold between
  // edges too, as both ports are flop outputs.
  if (PASS_ORDER != 0) begin : g_pass_order
    initial_assume u_power_on (.holds (!rst_n));

    always_comb begin
      assume (!(pass_start && word_valid));
      if (PASS_ORDER == 1)
        assume (!word_valid || started);
    end
  end

  if (PASS_ORDER == 2) begin : g_side_inputs
    always_comb begin
      assume (!load_valid && !code_valid && marker_valid == 2'b00);
      assume (marker_covered == 11'd0 && pass_active && !residue_inject);
      assume (tag_phase == 2'd0 && word_data == 32'd0);
    end
  end

  // ==========================================================================
  // Start state, outputs and helpers
  // ==========================================================================

  `include "start_state.svh"

  always_comb assert (gold_outputs == mutant_outputs);

  `include "state_match.svh"
  `include "helpers.svh"

endmodule
