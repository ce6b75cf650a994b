// ===========================================================================
// front_end_miter.sv : fe_clk front end against its mutated copy
// ===========================================================================

// clk stands for fe_root, the output of the fe_clk mux, which is fe_clk in
// functional mode and scan_clk in scan mode.
module front_end_miter #(
  parameter bit SCAN = 1'b0
) (
  input  logic       clk,
  input  logic       fe_rst_n,
  input  logic       scan_mode,
  input  logic [3:0] fe_data,
  input  logic       epoch_pulse,
  input  logic       link_hold
);

  typedef struct packed {
    logic        filled;
    logic        push;
    logic [31:0] push_data;
  } front_end_outputs_t;

  front_end_outputs_t gold_outputs;
  front_end_outputs_t mutant_outputs;

  always_comb assume (scan_mode == SCAN);

  // ==========================================================================
  // Gold copy
  // ==========================================================================

  logic        gold_rst_n;
  logic        gold_sample_valid;
  logic        gold_sample_mark;
  logic [3:0]  gold_sample_i;
  logic [3:0]  gold_sample_q;
  logic [1:0]  gold_sample_phase;
  logic [29:0] gold_sample_block;
  logic        gold_filtered_valid;
  logic [29:0] gold_filtered_index;
  logic [9:0]  gold_filtered_i;
  logic [9:0]  gold_filtered_q;

  reset_sync gold_sync (
    .clk       (clk),
    .rst_n_in  (fe_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (gold_rst_n)
  );

  fe_capture gold_capture (
    .clk          (clk),
    .rst_n        (gold_rst_n),
    .fe_data      (fe_data),
    .epoch_pulse  (epoch_pulse),
    .sample_valid (gold_sample_valid),
    .sample_mark  (gold_sample_mark),
    .sample_i     (gold_sample_i),
    .sample_q     (gold_sample_q)
  );

  fe_decimator gold_decimator (
    .clk            (clk),
    .rst_n          (gold_rst_n),
    .sample_valid   (gold_sample_valid),
    .sample_i       (gold_sample_i),
    .sample_q       (gold_sample_q),
    .sample_phase   (gold_sample_phase),
    .sample_block   (gold_sample_block),
    .filled         (gold_outputs.filled),
    .filtered_valid (gold_filtered_valid),
    .filtered_index (gold_filtered_index),
    .filtered_i     (gold_filtered_i),
    .filtered_q     (gold_filtered_q)
  );

  fe_packer gold_packer (
    .clk            (clk),
    .rst_n          (gold_rst_n),
    .link_hold      (link_hold),
    .epoch_mark     (gold_sample_valid & gold_sample_mark),
    .sample_phase   (gold_sample_phase),
    .sample_block   (gold_sample_block),
    .filtered_valid (gold_filtered_valid),
    .filtered_index (gold_filtered_index),
    .filtered_i     (gold_filtered_i),
    .filtered_q     (gold_filtered_q),
    .push           (gold_outputs.push),
    .push_data      (gold_outputs.push_data)
  );

  // ==========================================================================
  // Mutated copy
  // ==========================================================================

  logic        mutant_rst_n;
  logic        mutant_sample_valid;
  logic        mutant_sample_mark;
  logic [3:0]  mutant_sample_i;
  logic [3:0]  mutant_sample_q;
  logic [1:0]  mutant_sample_phase;
  logic [29:0] mutant_sample_block;
  logic        mutant_filtered_valid;
  logic [29:0] mutant_filtered_index;
  logic [9:0]  mutant_filtered_i;
  logic [9:0]  mutant_filtered_q;

  reset_sync mutant_sync (
    .clk       (clk),
    .rst_n_in  (fe_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (mutant_rst_n)
  );

  fe_capture_mutant mutant_capture (
    .clk          (clk),
    .rst_n        (mutant_rst_n),
    .fe_data      (fe_data),
    .epoch_pulse  (epoch_pulse),
    .sample_valid (mutant_sample_valid),
    .sample_mark  (mutant_sample_mark),
    .sample_i     (mutant_sample_i),
    .sample_q     (mutant_sample_q)
  );

  fe_decimator mutant_decimator (
    .clk            (clk),
    .rst_n          (mutant_rst_n),
    .sample_valid   (mutant_sample_valid),
    .sample_i       (mutant_sample_i),
    .sample_q       (mutant_sample_q),
    .sample_phase   (mutant_sample_phase),
    .sample_block   (mutant_sample_block),
    .filled         (mutant_outputs.filled),
    .filtered_valid (mutant_filtered_valid),
    .filtered_index (mutant_filtered_index),
    .filtered_i     (mutant_filtered_i),
    .filtered_q     (mutant_filtered_q)
  );

  fe_packer mutant_packer (
    .clk            (clk),
    .rst_n          (mutant_rst_n),
    .link_hold      (link_hold),
    .epoch_mark     (mutant_sample_valid & mutant_sample_mark),
    .sample_phase   (mutant_sample_phase),
    .sample_block   (mutant_sample_block),
    .filtered_valid (mutant_filtered_valid),
    .filtered_index (mutant_filtered_index),
    .filtered_i     (mutant_filtered_i),
    .filtered_q     (mutant_filtered_q),
    .push           (mutant_outputs.push),
    .push_data      (mutant_outputs.push_data)
  );

  // ==========================================================================
  // Start state, outputs and helpers
  // ==========================================================================

  `include "start_state.svh"

  always_comb assert (gold_outputs == mutant_outputs);

  `include "state_match.svh"
  `include "helpers.svh"

endmodule
