// ===========================================================================
// scan_reset_tb.sv : a front-end reset in scan mode needs no clock edge
// ===========================================================================

// With scan_mode high, every reset synchronizer passes its port straight
// through (specification section 5.2), so that the tester sets every
// register of a domain from its reset port, with scan_clk stopped. This
// bench checks that for the fe_clk front end (reset synchronizer, capture,
// decimation filter, packer) in scan mode with scan_en low:
//
//   copy A  is reset with its clock running: two edges fall inside the pulse
//   copy B  is reset with its clock stopped: no edge inside the pulse
//
// Both copies see the same fe_data, epoch pulses and link hold, and the same
// clock edges outside the pulses. After each reset their outputs must agree
// in every cycle: the words pushed toward the sample FIFO (push, push_data),
// the filter's filled flag and the sample count behind the snapshot tag
// (sample_block, sample_phase). A register that only a clock edge clears
// would make copy B differ. Each of 32 resets comes after a random number
// of cycles of random data, and each is followed by an epoch pulse, so that
// a tag word and data words are pushed after every reset.

`timescale 1ns/1ps

module scan_reset_tb;

  localparam real HALF_PERIOD = 20.0;     // scan_clk, 40 ns
  localparam int  RESETS      = 32;

  logic       clk_a      = 1'b0;
  logic       clk_b      = 1'b0;
  logic       rst_a_n    = 1'b0;
  logic       rst_b_n    = 1'b0;
  logic       scan_mode  = 1'b1;
  logic [3:0] fe_data    = 4'd0;
  logic       epoch      = 1'b0;
  logic       epoch_b;
  logic       epoch_late = 1'b0;
  logic       link_hold  = 1'b0;
  bit         comparing  = 1'b0;
  bit         just_reset = 1'b0;
  bit         error_seeded;

  int errors = 0;
  int cycles_compared = 0;
  int pushes = 0;
  int tag_words = 0;
  int resets_judged = 0;
  int random_state = 32'h1d872b41;

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >>> 17;
    random_state ^= random_state << 5;
    return random_state & 32'h7fffffff;
  endfunction

  // ==========================================================================
  // Two copies of the front end
  // ==========================================================================

  typedef struct packed {
    logic        push;
    logic [31:0] push_data;
    logic        filled;
    logic [29:0] sample_block;
    logic [1:0]  sample_phase;
  } observed_t;

  observed_t seen_a;
  observed_t seen_b;
  logic [65:0] observed_a;
  logic [65:0] observed_b;

  // With +seed_error, copy B sees the epoch pulse after the fifth reset one
  // cycle late: the run must then fail, which shows that the comparison
  // reads the pushed words.
  assign epoch_b = error_seeded && resets_judged == 5 ? epoch_late : epoch;
  always @(posedge clk_b) epoch_late <= epoch;

  assign seen_a = observed_a;
  assign seen_b = observed_b;

  front_end_copy u_a (
    .clk (clk_a), .fe_rst_n (rst_a_n), .scan_mode (scan_mode), .fe_data (fe_data),
    .epoch_pulse (epoch), .link_hold (link_hold), .observed (observed_a)
  );

  front_end_copy u_b (
    .clk (clk_b), .fe_rst_n (rst_b_n), .scan_mode (scan_mode), .fe_data (fe_data),
    .epoch_pulse (epoch_b), .link_hold (link_hold), .observed (observed_b)
  );

  // ==========================================================================
  // Comparison, after every rising edge of both clocks
  // ==========================================================================

  always @(posedge clk_a) begin
    #1;
    if (comparing) begin
      cycles_compared++;
      if (seen_a.push) begin
        pushes++;
        if (u_a.u_packer.state == 2'd1) tag_words++;
      end
      // The first edge after a reset finds copy A in its reset state.
      if (just_reset && (seen_a.push || seen_a.filled || seen_a.sample_block != 0
                         || seen_a.sample_phase != 0)) begin
        errors++;
        $display("SCAN RESET FAIL at %0.1f ns, reset %0d: the clock-edge reset left sample count %0d.%0d, filled %0b",
                 $realtime, resets_judged, seen_a.sample_block, seen_a.sample_phase, seen_a.filled);
      end
      just_reset = 1'b0;
      if (seen_a != seen_b) begin
        errors++;
        if (errors <= 8)
          $display("SCAN RESET FAIL at %0.1f ns, reset %0d: clock-edge reset gives push %0b data %h filled %0b sample %0d.%0d, clockless reset gives push %0b data %h filled %0b sample %0d.%0d",
                   $realtime, resets_judged, seen_a.push, seen_a.push_data, seen_a.filled,
                   seen_a.sample_block, seen_a.sample_phase, seen_b.push, seen_b.push_data,
                   seen_b.filled, seen_b.sample_block, seen_b.sample_phase);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One scan_clk cycle on both copies, with new data after the rising edge.
  task automatic cycle_both();
    #(HALF_PERIOD);
    clk_a = 1'b1;
    clk_b = 1'b1;
    #(HALF_PERIOD / 2);
    fe_data = 4'(next_random());
    #(HALF_PERIOD / 2);
    clk_a = 1'b0;
    clk_b = 1'b0;
  endtask

  task automatic run_cycles(input int count, input int epoch_at);
    for (int index = 0; index < count; index++) begin
      epoch = (index == epoch_at);
      cycle_both();
    end
    epoch = 1'b0;
  endtask

  // Both resets start and end in the low phase; copy A's clock rises twice
  // inside its pulse, copy B's clock stays low.
  task automatic reset_both();
    #(HALF_PERIOD / 2);
    rst_a_n = 1'b0;
    rst_b_n = 1'b0;
    for (int edge_count = 0; edge_count < 2; edge_count++) begin
      #(HALF_PERIOD / 2);
      clk_a = 1'b1;
      #(HALF_PERIOD);
      clk_a = 1'b0;
      #(HALF_PERIOD / 2);
    end
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    just_reset = 1'b1;
    #(HALF_PERIOD / 2);
  endtask

  initial begin
    error_seeded = $test$plusargs("seed_error");
    // Power-up: both copies reset with their clocks running, so that they
    // start alike.
    for (int index = 0; index < 4; index++) begin
      #(HALF_PERIOD);
      clk_a = 1'b1;
      clk_b = 1'b1;
      #(HALF_PERIOD);
      clk_a = 1'b0;
      clk_b = 1'b0;
    end
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    run_cycles(40, 12);
    comparing = 1'b1;
    for (int trial = 0; trial < RESETS; trial++) begin
      // Random traffic, with a capture started, then the two resets.
      run_cycles(20 + next_random() % 180, 5 + next_random() % 10);
      link_hold = (next_random() % 4 == 0);
      run_cycles(1 + next_random() % 3, -1);
      link_hold = 1'b0;
      reset_both();
      resets_judged++;
      run_cycles(120, 20 + next_random() % 40);
    end
    comparing = 1'b0;
    $display("scan reset: %0d resets, %0d cycles compared, %0d words pushed (%0d tag words)",
             resets_judged, cycles_compared, pushes, tag_words);
    if (tag_words < RESETS)
      $display("SCAN RESET FAIL: only %0d tag words for %0d resets", tag_words, RESETS);
    else if (errors == 0)
      $display("SCAN RESET PASS");
    else
      $display("SCAN RESET FAIL: %0d cycles differ", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("SCAN RESET FAIL: watchdog");
    $finish;
  end

endmodule

// ==========================================================================
// One copy: the fe_clk front end as wired in finial_cmv and snapshot_capture
// ==========================================================================

module front_end_copy (
  input  logic        clk,
  input  logic        fe_rst_n,
  input  logic        scan_mode,
  input  logic [3:0]  fe_data,
  input  logic        epoch_pulse,
  input  logic        link_hold,
  output logic [65:0] observed
);

  logic        rst_n;
  logic        sample_valid;
  logic        sample_mark;
  logic [3:0]  sample_i;
  logic [3:0]  sample_q;
  logic [1:0]  sample_phase;
  logic [29:0] sample_block;
  logic        filled;
  logic        filtered_valid;
  logic [29:0] filtered_index;
  logic [9:0]  filtered_i;
  logic [9:0]  filtered_q;
  logic        push;
  logic [31:0] push_data;

  reset_sync u_sync (
    .clk (clk), .rst_n_in (fe_rst_n), .scan_mode (scan_mode), .rst_n_out (rst_n)
  );

  fe_capture u_capture (
    .clk (clk), .rst_n (rst_n), .fe_data (fe_data), .epoch_pulse (epoch_pulse),
    .sample_valid (sample_valid), .sample_mark (sample_mark),
    .sample_i (sample_i), .sample_q (sample_q)
  );

  fe_decimator u_decimator (
    .clk (clk), .rst_n (rst_n), .sample_valid (sample_valid),
    .sample_i (sample_i), .sample_q (sample_q),
    .sample_phase (sample_phase), .sample_block (sample_block), .filled (filled),
    .filtered_valid (filtered_valid), .filtered_index (filtered_index),
    .filtered_i (filtered_i), .filtered_q (filtered_q)
  );

  fe_packer u_packer (
    .clk (clk), .rst_n (rst_n), .link_hold (link_hold),
    .epoch_mark (sample_valid & sample_mark),
    .sample_phase (sample_phase), .sample_block (sample_block),
    .filtered_valid (filtered_valid), .filtered_index (filtered_index),
    .filtered_i (filtered_i), .filtered_q (filtered_q),
    .push (push), .push_data (push_data)
  );

  assign observed = {push, push_data, filled, sample_block, sample_phase};

endmodule
