// ===========================================================================
// pass_order_check.sv : pass_start and replay words as the lanes see them
// ===========================================================================

// Sequencer and snapshot reader wired as in finial_cmv. Every other input,
// including the macro read data and the lane results, is left free.
module pass_order_check (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_request,
  input  logic [127:0]      staged_key,
  input  logic [31:0]       staged_epoch_data,
  input  logic [31:0]       staged_threshold,
  input  logic [11:0]       staged_channel_mask,
  input  logic              residue_test,
  input  logic [1:0]        bank_valid,
  input  logic              newest_bank,
  input  logic [1:0]        tag_phase_a,
  input  logic [1:0]        tag_phase_b,
  input  logic              host_request,
  input  logic              host_write,
  input  logic [8:0]        host_address,
  input  logic [31:0]       host_write_data,
  input  logic [31:0]       table_read_data,
  input  logic [3:0]        next_ready,
  input  logic [3:0]        code_request,
  input  logic [3:0][4:0]   code_index,
  input  logic [3:0]        result_valid,
  input  logic [3:0][19:0]  result_mi,
  input  logic [3:0][19:0]  result_mq,
  input  logic [3:0][19:0]  result_ni,
  input  logic [3:0][19:0]  result_nq,
  input  logic [3:0]        result_fault,
  input  logic [3:0][15:0]  result_prompt_i,
  input  logic [3:0][15:0]  result_prompt_q,
  input  logic              stat_ready,
  input  logic              stat_done,
  input  logic [32:0]       stat_projection,
  input  logic              stat_alarm,
  input  logic              write_valid,
  input  logic              write_bank,
  input  logic [10:0]       write_address,
  input  logic [31:0]       write_data,
  input  logic [3:0][31:0]  bank_a_read_data,
  input  logic [3:0][31:0]  bank_b_read_data
);

  // ==========================================================================
  // Sequencer and reader
  // ==========================================================================

  logic stream_start;
  logic stream_bank;
  logic stream_idle;
  logic busy;
  logic pass_start;
  logic word_valid;

  sequencer #(.LANES(4)) u_sequencer (
    .clk, .rst_n, .start_request, .staged_key, .staged_epoch_data, .staged_threshold,
    .staged_channel_mask, .residue_test, .residue_test_clear (),
    .bank_valid, .newest_bank, .tag_phase_a, .tag_phase_b, .bank_replaying (),
    .busy, .verify_done (), .passes (), .alarm (), .fault (),
    .host_request, .host_write, .host_address, .host_write_data, .host_grant (),
    .host_read_valid (), .table_select (), .table_write (), .table_address (),
    .table_write_data (), .table_read_data, .table_data (),
    .stream_start, .stream_bank, .stream_idle,
    .run_key (), .run_epoch_data (), .run_clear (), .marker_load_valid (),
    .marker_load_lane (), .marker_load_word (), .next_ready,
    .load_valid (), .load_word (), .pass_start, .pass_active (), .tag_phase (),
    .residue_inject (), .code_request, .code_index, .code_valid (),
    .result_valid, .result_mi, .result_mq, .result_ni, .result_nq, .result_fault,
    .result_prompt_i, .result_prompt_q,
    .stat_start (), .stat_marker_i (), .stat_marker_q (), .stat_prompt_i (),
    .stat_prompt_q (), .stat_threshold (), .stat_ready, .stat_done, .stat_projection,
    .stat_alarm
  );

  snapshot_reader u_reader (
    .clk, .rst_n, .write_valid, .write_bank, .write_address, .write_data,
    .stream_start, .stream_bank, .stream_idle,
    .bank_a_select (), .bank_a_write (), .bank_a_address (), .bank_a_write_data (),
    .bank_a_read_data,
    .bank_b_select (), .bank_b_write (), .bank_b_address (), .bank_b_write_data (),
    .bank_b_read_data,
    .word_valid, .word_data (), .word_last ()
  );

  // ==========================================================================
  // Properties
  // ==========================================================================

  // started: a pass_start was given since the last reset
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) started <= 1'b0;
    else if (pass_start) started <= 1'b1;
  end

  initial_assume u_power_on (.holds (!rst_n));

  // busy opens the lane clock gates, so a pass_start under busy is seen by
  // every lane.
  always_comb begin
    assert (!(pass_start && word_valid));
    assert (!word_valid || started);
    assert (!pass_start || busy);
  end

endmodule
