// ===========================================================================
// pass_timing_tb.sv : verify run times and marker margins
// ===========================================================================

`timescale 1ns/1ps

package pass_timing_pkg;

  int    min_margin  = 1 << 30;
  int    margin_seen = 0;
  int    underruns   = 0;
  int    code_lates  = 0;
  int    rate_faults = 0;
  string run_label   = "setup";

endpackage

// ---------------------------------------------------------------------------
// Lane probe, bound into every replay_lane
// ---------------------------------------------------------------------------

module lane_margin_probe (
  input logic        clk,
  input logic        lane_word,
  input logic        past_window,
  input logic [10:0] checked_chip,
  input logic [10:0] marker_covered,
  input logic        underrun,
  input logic        code_late,
  input logic        rate_fault
);

  import pass_timing_pkg::*;

  int margin;

  // The margin is taken only while the markers stop short of the window
  // end, because a lane whose markers reach chip 1,024 cannot run out.
  always @(posedge clk) begin
    if (lane_word) begin
      margin = int'(marker_covered) - int'(checked_chip);
      if (!past_window && marker_covered < 11'd1024) begin
        margin_seen++;
        if (margin < min_margin)
          min_margin = margin;
      end
      if (underrun) begin
        underruns++;
        if (underruns <= 4)
          $display("TIMING FAIL %s %m: underrun at chip %0d, markers known below chip %0d",
                   run_label, checked_chip, marker_covered);
      end
      if (code_late) begin
        code_lates++;
        if (code_lates <= 4)
          $display("TIMING FAIL %s %m: code word late at chip %0d", run_label, checked_chip);
      end
      if (rate_fault) begin
        rate_faults++;
        if (rate_faults <= 4)
          $display("TIMING FAIL %s %m: rate fault", run_label);
      end
    end
  end

endmodule

bind replay_lane lane_margin_probe u_margin_probe (
  .clk            (clk),
  .lane_word      (lane_word),
  .past_window    (past_window),
  .checked_chip   (checked_chip),
  .marker_covered (marker_covered),
  .underrun       (underrun),
  .code_late      (code_late),
  .rate_fault     (rate_fault)
);

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------

module pass_timing_tb #(
  parameter int LANES = 4
);

  import pass_timing_pkg::*;

  localparam real CORE_PERIOD = 13.333;
  localparam real FE_PERIOD   = 15.273;
  localparam real FE_PHASE    = 2.917;

  // 128 chips known at pass start less the worst wait of 102 chips at seven
  // lanes (specification section 4)
  localparam int  MARGIN_FLOOR = 26;
  localparam int  RUN_LIMIT    = 20000;
  localparam int  SWEEP_RUNS   = 72;
  localparam int  WORST_RUNS   = 72;
  localparam int  LOCK_ROUNDS  = 24;
  localparam int  RATE_LIMIT   = 4200;

  localparam logic [9:0] CTRL         = 10'h201;
  localparam logic [9:0] CMD          = 10'h202;
  localparam logic [9:0] STATUS       = 10'h203;
  localparam logic [9:0] IRQ_STATUS   = 10'h204;
  localparam logic [9:0] IRQ_ENABLE   = 10'h205;
  localparam logic [9:0] CHANNEL_MASK = 10'h206;
  localparam logic [9:0] THRESHOLD    = 10'h207;
  localparam logic [9:0] EPOCH_DATA   = 10'h208;
  localparam logic [9:0] PASSES       = 10'h209;
  localparam logic [9:0] FAULT        = 10'h20b;
  localparam logic [9:0] SNAPSHOT_TAG = 10'h20c;
  localparam logic [9:0] KEY0         = 10'h210;

  // ------------------------------------------------------------------------
  // Ports and design
  // ------------------------------------------------------------------------

  logic        fe_clk     = 1'b0;
  logic        core_clk   = 1'b0;
  logic [3:0]  fe_data    = '0;
  logic        fe_rst_n   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [9:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        epoch      = 1'b0;
  logic        irq;
  logic        status_busy;
  logic        status_ready;
  logic        status_alarm;
  logic        status_overrun;
  logic [7:0]  scan_out;

  finial_cmv #(.LANES(LANES)) dut (
    .fe_clk         (fe_clk),
    .fe_data        (fe_data),
    .fe_rst_n       (fe_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .epoch          (epoch),
    .irq            (irq),
    .status_busy    (status_busy),
    .status_ready   (status_ready),
    .status_alarm   (status_alarm),
    .status_overrun (status_overrun),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks and front-end samples
  // ------------------------------------------------------------------------

  // Edges are placed on absolute grids so that rounding to the time
  // precision does not drift the two clocks against each other.
  initial begin : core_clock
    longint half = 0;
    forever begin
      half++;
      #(half * CORE_PERIOD / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : fe_clock
    longint half = 0;
    #(FE_PHASE);
    forever begin
      half++;
      #(FE_PHASE + half * FE_PERIOD / 2.0 - $realtime);
      fe_clk = ~fe_clk;
    end
  end

  logic [31:0] random_state = 32'h1234_5679;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The samples share the generator with the host, so the channel records
  // depend on both. Leave the order of the draws alone, or the runs change.
  always @(posedge fe_clk) begin
    #(FE_PERIOD / 4.0);
    fe_data = next_random()[3:0];
  end

  always @(negedge fe_clk) begin
    #(FE_PERIOD / 4.0);
    fe_data = next_random()[7:4];
  end

  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------------

  task automatic skew();
    #(0.3 + 0.1 * (next_random() % 120));
  endtask

  task automatic access(input logic write, input logic [9:0] address,
                        input logic [31:0] data, output logic [31:0] value);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    skew();
    reg_req = 1'b1;
    wait (reg_ack);
    value = reg_rdata;
    skew();
    reg_req = 1'b0;
    wait (!reg_ack);
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  // ------------------------------------------------------------------------
  // Run events
  // ------------------------------------------------------------------------

  longint accept_cycle;
  longint first_pass_cycle;
  longint finish_cycle;
  int     passes_seen;

  always @(posedge core_clk) begin
    if (dut.u_sequencer.run_accept) begin
      accept_cycle = cycle;
      passes_seen  = 0;
    end
    if (dut.u_sequencer.pass_start) begin
      if (passes_seen == 0)
        first_pass_cycle = cycle;
      passes_seen++;
    end
    if (dut.u_sequencer.run_finish)
      finish_cycle = cycle;
  end

  // ------------------------------------------------------------------------
  // Snapshot
  // ------------------------------------------------------------------------

  task automatic capture_snapshot();
    logic [31:0] value;
    #(20 * FE_PERIOD);
    core_rst_n = 1'b1;
    @(negedge fe_clk);
    #(FE_PERIOD / 4.0 - 0.5);
    fe_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    for (int word = 0; word < 4; word++)
      write_register(KEY0 + 10'(word), next_random());
    write_register(EPOCH_DATA, next_random());
    write_register(THRESHOLD, 32'h8000_0000);
    for (int word = 0; word < 384; word++)
      write_register(10'(word), next_random());

    write_register(CTRL, 32'h1);
    do
      read_register(STATUS, value);
    while (!value[4]);
    write_register(IRQ_STATUS, 32'hf);
    write_register(IRQ_ENABLE, 32'h1);
    write_register(CMD, 32'h1);
    @(posedge core_clk);
    #6.0;
    epoch = 1'b1;
    repeat (2) @(posedge core_clk);
    #6.0;
    epoch = 1'b0;
    wait (irq);
    read_register(SNAPSHOT_TAG, value);
    $display("snapshot tag 0x%08x", value);
    write_register(IRQ_STATUS, 32'hf);
    write_register(IRQ_ENABLE, 32'h2);
  endtask

  // ------------------------------------------------------------------------
  // Channel records
  // ------------------------------------------------------------------------

  int          shared_prn    = 1;
  logic [31:0] shared_period = '0;

  task automatic write_record(input int channel, input int first_chip, input int rate,
                              input bit shared = 1'b0);
    int          base;
    int          prn;
    logic [31:0] period;
    period = next_random();
    prn    = 1 + int'(next_random() % 63);
    if (shared) begin
      period = shared_period;
      prn    = shared_prn;
    end
    base = 384 + 10 * channel;
    write_register(10'(base + 0), {8'd0, 8'(prn), 2'd0, 14'(first_chip)});
    write_register(10'(base + 1), period);
    write_register(10'(base + 2), {shared ? 16'd0 : next_random()[15:0], 16'(rate)});
    write_register(10'(base + 3), next_random());
    write_register(10'(base + 4), 32'($signed(next_random()[15:0])));
    write_register(10'(base + 5), next_random());
  endtask

  // First window chip at a segment position (0 to 15) of a keystream block
  // and a chip offset in that segment. Segment 639 of block 39 holds only
  // six chips, and a start past chip 10,229 is not a legal record, so it is
  // held at 10,229.
  function automatic int chip_at(input int block, input int position, input int offset);
    int chip;
    chip = 16 * (16 * block + position) + offset;
    return chip > 10229 ? 10229 : chip;
  endfunction

  // ------------------------------------------------------------------------
  // Runs and checks
  // ------------------------------------------------------------------------

  int     errors       = 0;
  int     bound_cut    = 0;
  int     runs_done    = 0;
  int     fault_runs   = 0;
  bit     waiting      = 1'b0;
  longint start_cycle  = 0;
  longint max_first    = 0;
  longint max_one      = 0;
  longint max_twelve   = 0;
  longint min_slack    = 1 << 30;
  longint max_first_by_count [13];
  longint max_run_by_count   [13];

  initial
    for (int count = 0; count <= 12; count++) begin
      max_first_by_count[count] = 0;
      max_run_by_count[count]   = 0;
    end

  function automatic int passes_for(input int channels);
    return (channels + LANES - 1) / LANES;
  endfunction

  function automatic longint bound_for(input int channels);
    return 27 * LANES + 2047 * passes_for(channels) + 40;
  endfunction

  function automatic void run_error(input string message);
    errors++;
    if (errors <= 20)
      $display("TIMING FAIL %s: %s", run_label, message);
  endfunction

  task automatic run_once(input logic [11:0] mask, input string label);
    logic [31:0] value;
    int          channels;
    longint      first_wait;
    longint      run_cycles;
    channels  = $countones(mask);
    run_label = label;
    write_register(CHANNEL_MASK, {20'd0, mask});
    write_register(IRQ_STATUS, 32'hf);
    waiting = 1'b1;
    start_cycle = cycle;
    write_register(CMD, 32'h2);
    wait (irq);
    waiting = 1'b0;
    first_wait = first_pass_cycle - accept_cycle;
    run_cycles = finish_cycle - accept_cycle;
    runs_done++;

    read_register(PASSES, value);
    if (int'(value[3:0]) != passes_for(channels) || passes_seen != passes_for(channels))
      run_error($sformatf("PASSES %0d and %0d pass starts, expected %0d",
                          value[3:0], passes_seen, passes_for(channels)));
    read_register(FAULT, value);
    if (value[11:0] != 12'd0) begin
      fault_runs++;
      run_error($sformatf("FAULT 0x%03x", value[11:0]));
    end
    if (run_cycles > bound_for(channels) - bound_cut)
      run_error($sformatf("run of %0d cycles, bound %0d", run_cycles, bound_for(channels) - bound_cut));

    if (first_wait > max_first) max_first = first_wait;
    if (channels == 1 && run_cycles > max_one) max_one = run_cycles;
    if (channels == 12 && run_cycles > max_twelve) max_twelve = run_cycles;
    if (bound_for(channels) - run_cycles < min_slack) min_slack = bound_for(channels) - run_cycles;
    if (first_wait > max_first_by_count[channels]) max_first_by_count[channels] = first_wait;
    if (run_cycles > max_run_by_count[channels]) max_run_by_count[channels] = run_cycles;
    $display("RUN %s mask %03x first pass %0d run %0d bound %0d fault %03x",
             label, mask, first_wait, run_cycles, bound_for(channels), value[11:0]);
    if (bound_cut != 0 && errors != 0)
      $finish;
  endtask

  // A run that never ends stops the bench, and the summary then fails.
  always @(posedge core_clk)
    if (waiting && cycle - start_cycle > RUN_LIMIT) begin
      run_error($sformatf("no verify_done within %0d cycles", RUN_LIMIT));
      $finish;
    end

  // ------------------------------------------------------------------------
  // Sweep set
  // ------------------------------------------------------------------------

  // Eight window placements, twice with R = 4,200 and once with rates from
  // 4,000 to 4,200: the last chip of a block, the last chip of its segment
  // 8, chip 10,229, segment 639, anywhere, anywhere in segment 7 or 15, and
  // the first chip of segment 9. Each placement runs twelve channels, one
  // channel and a shorter mask.
  task automatic run_sweep();
    for (int placement = 0; placement < 24; placement++) begin
      string label;
      int    first_chip;
      int    rate;
      for (int channel = 0; channel < 12; channel++) begin
        int block;
        block = int'(next_random() % 40);
        case (placement % 8)
          0:       first_chip = chip_at(block, 15, 15);
          1:       first_chip = chip_at(block, 8, 15);
          2:       first_chip = 10229;
          3:       first_chip = chip_at(39, 15, int'(next_random() % 6));
          4:       first_chip = int'(next_random() % 10230);
          5:       first_chip = chip_at(block, 7, int'(next_random() % 16));
          6:       first_chip = chip_at(block, 15, int'(next_random() % 16));
          default: first_chip = chip_at(block, 9, 0);
        endcase
        rate = (placement < 16) ? RATE_LIMIT : 4000 + int'(next_random() % 201);
        write_record(channel, first_chip, rate);
      end
      label = $sformatf("sweep%0d", placement);
      run_once(12'hfff, {label, "/12"});
      run_once(12'h001 << (placement % 12), {label, "/1"});
      run_once(12'hfff >> (placement % 12), {label, "/n"});
    end
  endtask

  // ------------------------------------------------------------------------
  // Worst set
  // ------------------------------------------------------------------------

  // Every window at the last or second-last segment of a block, or at chip
  // 10,229, run with 1 to 12 channels.
  task automatic run_worst();
    for (int round = 0; round < 6; round++) begin
      for (int channel = 0; channel < 12; channel++) begin
        int block;
        int first_chip;
        block = int'(next_random() % 40);
        first_chip = (round % 3 == 2) ? 10229 : chip_at(block, 15 - (round % 3), 15);
        write_record(channel, first_chip, RATE_LIMIT);
      end
      for (int count = 1; count <= 12; count++)
        run_once(12'hfff >> (12 - count), $sformatf("worst%0d/%0d", round, count));
    end
  endtask

  // ------------------------------------------------------------------------
  // Lockstep set
  // ------------------------------------------------------------------------

  // Every channel has one PRN, code period and window start, R = 4,200 and
  // no chip fraction, so the lanes of a pass reach their refill mark in the
  // same cycles and ask for the same keystream blocks. Window chip 88 is the
  // first chip of a block, as in the lockstep case, and each round draws a
  // new key, which moves the markers.
  task automatic run_lockstep();
    for (int round = 0; round < LOCK_ROUNDS; round++) begin
      int first_chip;
      for (int word = 0; word < 4; word++)
        write_register(KEY0 + 10'(word), next_random());
      shared_prn    = 1 + int'(next_random() % 63);
      shared_period = next_random();
      first_chip    = 256 * (1 + int'(next_random() % 39)) - 88;
      for (int channel = 0; channel < 12; channel++)
        write_record(channel, first_chip, RATE_LIMIT, 1'b1);
      run_once(12'hfff, $sformatf("lockstep%0d/12", round));
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence and verdict
  // ------------------------------------------------------------------------

  // +seed_error cuts 64 cycles off the bound, more than any slack seen, and
  // stops at the first failure. It shows that the bound check can fail.
  initial begin
    if ($test$plusargs("seed_error"))
      bound_cut = 64;
    capture_snapshot();
    run_sweep();
    run_worst();
    run_lockstep();
    $finish;
  end

  initial begin
    #(200ms);
    run_error("watchdog at 200 ms");
    $finish;
  end

  final begin
    bit passed;
    run_label = "summary";
    if (runs_done != SWEEP_RUNS + WORST_RUNS + LOCK_ROUNDS)
      run_error($sformatf("%0d of %0d runs done", runs_done, SWEEP_RUNS + WORST_RUNS + LOCK_ROUNDS));
    if (margin_seen == 0)
      run_error("no marker margin was sampled");
    else if (min_margin < MARGIN_FLOOR)
      run_error($sformatf("marker margin %0d chips, floor %0d", min_margin, MARGIN_FLOOR));
    passed = errors == 0 && underruns == 0 && code_lates == 0 && rate_faults == 0;

    for (int count = 1; count <= 12; count++)
      $display("FIGURE lanes %0d channels %2d passes %0d first pass %4d run %5d bound %5d",
               LANES, count, passes_for(count), max_first_by_count[count],
               max_run_by_count[count], bound_for(count));
    $display("TIMING lanes %0d: max first-pass wait %0d, max one-channel run %0d, max twelve-channel run %0d, min margin %0d chips, underrun %0d, code_late %0d, rate_fault %0d, fault runs %0d, min bound slack %0d, %s",
             LANES, max_first, max_one, max_twelve, min_margin, underruns, code_lates,
             rate_faults, fault_runs, min_slack, passed ? "PASS" : "FAIL");
  end

endmodule
