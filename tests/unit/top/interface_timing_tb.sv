// ===========================================================================
// interface_timing_tb.sv : register port, status and front-end latencies
// ===========================================================================

`timescale 1ns/1ps

module interface_timing_tb #(
  parameter int LANES = 4
);

  localparam real CORE_PERIOD = 13.333;
  localparam real FE_PERIOD   = 15.273;
  localparam real FE_PHASE    = 2.917;

  localparam int  LATENCY_TRIALS = 16;
  localparam int  SWEEP_STEPS    = 80;
  localparam int  RESIDUE_STEPS  = 13;
  localparam int  STATUS_TRIALS  = 8;
  localparam int  CAPTURES       = 4;
  localparam int  RATE_LIMIT     = 4200;
  localparam int  RUN_LIMIT      = 20000;
  localparam int  SNAPSHOT_WORDS = 2046;

  localparam logic [9:0] ID           = 10'h200;
  localparam logic [9:0] CTRL         = 10'h201;
  localparam logic [9:0] CMD          = 10'h202;
  localparam logic [9:0] STATUS       = 10'h203;
  localparam logic [9:0] IRQ_STATUS   = 10'h204;
  localparam logic [9:0] IRQ_ENABLE   = 10'h205;
  localparam logic [9:0] CHANNEL_MASK = 10'h206;
  localparam logic [9:0] THRESHOLD    = 10'h207;
  localparam logic [9:0] EPOCH_DATA   = 10'h208;
  localparam logic [9:0] PASSES       = 10'h209;
  localparam logic [9:0] ALARM        = 10'h20a;
  localparam logic [9:0] FAULT        = 10'h20b;
  localparam logic [9:0] SNAPSHOT_TAG = 10'h20c;
  localparam logic [9:0] KEY0         = 10'h210;

  // Bits of the watched vector
  localparam int BUSY_BIT      = 0;
  localparam int FE_READY_BIT  = 4;
  localparam int ARMED_BIT     = 5;
  localparam int CAPTURING_BIT = 6;
  localparam int IRQ_BIT       = 8;
  localparam int BUSY_PIN_BIT  = 9;

  // ------------------------------------------------------------------------
  // Documented figures
  // ------------------------------------------------------------------------

  int  synchronizer     = 2;
  int  register_rise    = 2;
  int  table_write_rise = 3;
  int  table_read_rise  = 6;
  int  ack_fall         = 1;
  real host_limit       = 56.0;
  real status_limit     = 8.0;
  real done_limit       = 48 * FE_PERIOD + 48 * CORE_PERIOD;
  real ready_limit      = 10 * FE_PERIOD + 14 * CORE_PERIOD;
  int  withdraw_limit   = 0;
  int  mask_zero_limit  = 1;

  // A write of 0 to CTRL.residue_test counts as written before the pass
  // starts when its reg_ack rises no later than the cycle of pass_start.
  // verify_done at once is taken as verify_done in the cycle after the one
  // that takes CMD.start.

  // +seed_error moves every bound past the worst figure that the RTL gives,
  // so that each kind of check is seen to fail. The exact latencies, the
  // withdrawal edge, the mask 0 bound and the host wait move by one cycle,
  // the status bound by four. snapshot_done and fe_ready are far inside
  // their bounds, so those are cut to 6 + 6 and 4 + 8 periods.
  task automatic seed_error();
    register_rise    = 1;
    table_write_rise = 2;
    table_read_rise  = 5;
    ack_fall         = 0;
    host_limit       = 55.0;
    status_limit     = 4.0;
    done_limit       = 6 * FE_PERIOD + 6 * CORE_PERIOD;
    ready_limit      = 4 * FE_PERIOD + 8 * CORE_PERIOD;
    withdraw_limit   = 1;
    mask_zero_limit  = 0;
  endtask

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

  always @(posedge fe_clk) begin
    #(FE_PERIOD / 4.0);
    fe_data = next_random()[3:0];
  end

  always @(negedge fe_clk) begin
    #(FE_PERIOD / 4.0);
    fe_data = next_random()[7:4];
  end

  // ------------------------------------------------------------------------
  // Cycle count and monitors
  // ------------------------------------------------------------------------

  // A monitor reads the values before the edge, so every event below is
  // labelled with the count of the edge that samples it.
  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Handshake
  longint request_cycle;
  longint seen_rise_cycle;
  longint seen_fall_cycle;
  longint ack_rise_cycle;
  longint ack_fall_cycle;
  logic   request_last = 1'b0;
  logic   seen_last    = 1'b0;
  logic   ack_last     = 1'b0;

  always @(posedge core_clk) begin
    if (reg_req && !request_last)                         request_cycle   = cycle;
    if (dut.u_reg_port.request_seen && !seen_last)        seen_rise_cycle = cycle;
    if (!dut.u_reg_port.request_seen && seen_last)        seen_fall_cycle = cycle;
    if (reg_ack && !ack_last)                             ack_rise_cycle  = cycle;
    if (!reg_ack && ack_last)                             ack_fall_cycle  = cycle;
    request_last = reg_req;
    seen_last    = dut.u_reg_port.request_seen;
    ack_last     = reg_ack;
  end

  // Runs and passes
  longint accept_cycle = 0;
  real    accept_time  = 0.0;
  longint finish_cycle = 0;
  longint begin_cycles [$];
  real    begin_times  [$];
  longint start_cycles [$];
  longint end_cycles   [$];
  real    end_times    [$];
  int     pass_starts  = 0;

  always @(posedge core_clk) begin
    if (dut.u_sequencer.run_accept) begin
      accept_cycle = cycle;
      accept_time  = $realtime;
      begin_cycles.delete();
      begin_times.delete();
      start_cycles.delete();
      end_cycles.delete();
      end_times.delete();
    end
    if (dut.u_sequencer.pass_begin) begin
      begin_cycles.push_back(cycle);
      begin_times.push_back($realtime);
    end
    if (dut.u_sequencer.pass_start) begin
      start_cycles.push_back(cycle);
      pass_starts++;
    end
    if (dut.u_sequencer.pass_end) begin
      end_cycles.push_back(cycle);
      end_times.push_back($realtime);
    end
    if (dut.u_sequencer.run_finish)
      finish_cycle = cycle;
  end

  // Sample numbering, by the port rule and inside the front end
  real sample_zero_time = 0.0;
  real running_time     = 0.0;
  int  release_edges    = 0;

  always @(posedge fe_rst_n)
    release_edges = 0;

  always @(posedge fe_clk)
    if (fe_rst_n) begin
      release_edges++;
      if (release_edges == 3)
        sample_zero_time = $realtime;
    end

  always @(posedge dut.u_capture.u_fe_capture.running)
    running_time = $realtime;

  // STATUS as the register reads it, then irq and the status outputs
  logic [7:0]  status_word;
  logic [12:0] watched;

  assign status_word = {dut.u_reg_port.fault != '0, dut.u_reg_port.capturing,
                        dut.u_reg_port.armed, dut.u_reg_port.fe_ready,
                        dut.u_reg_port.irq_status[2], dut.u_reg_port.alarm != '0,
                        dut.u_reg_port.bank_valid != '0, dut.u_reg_port.busy};
  assign watched = {status_overrun, status_alarm, status_ready, status_busy, irq, status_word};

  // ------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------

  int    failures   [string];
  int    samples    [string];
  real   worst      [string];
  string worst_case [string];
  real   case_worst [string];
  real   case_limit [string];
  string case_unit  [string];
  int    exact_low  [string];
  int    exact_high [string];
  int    exact_want [string];

  function automatic void fail(input string kind, input string message);
    failures[kind]++;
    if (failures[kind] <= 4)
      $display("INTERFACE FAIL lanes %0d %s: %s", LANES, kind, message);
  endfunction

  function automatic void note(input string kind, input string what, input real value,
                               input real limit, input string unit);
    string key;
    key = {kind, ", ", what};
    samples[kind]++;
    if (!worst.exists(kind) || value > worst[kind]) begin
      worst[kind]      = value;
      worst_case[kind] = what;
    end
    if (!case_worst.exists(key) || value > case_worst[key])
      case_worst[key] = value;
    case_limit[key] = limit;
    case_unit[key]  = unit;
    if (value > limit)
      fail(kind, $sformatf("%s %0.2f %s, bound %0.2f", what, value, unit, limit));
  endfunction

  function automatic void exact(input string what, input int value, input int expected);
    samples["register"]++;
    if (!exact_low.exists(what)) begin
      exact_low[what]  = value;
      exact_high[what] = value;
    end else begin
      if (value < exact_low[what])  exact_low[what]  = value;
      if (value > exact_high[what]) exact_high[what] = value;
    end
    exact_want[what] = expected;
    if (value != expected)
      fail("register", $sformatf("%s %0d cycles, expected %0d", what, value, expected));
  endfunction

  function automatic void expect_value(input string kind, input string what,
                                       input logic [31:0] value, input logic [31:0] expected);
    samples[kind]++;
    if (value !== expected)
      fail(kind, $sformatf("%s 0x%0h, expected 0x%0h", what, value, expected));
  endfunction

  // ------------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------------

  real request_time     = 0.0;
  real acknowledge_time = 0.0;

  function automatic real skew();
    return 0.3 + 0.1 * (next_random() % 120);
  endfunction

  task automatic raise(input logic write, input logic [9:0] address, input logic [31:0] data,
                       input real delay);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    #(delay);
    reg_req      = 1'b1;
    request_time = $realtime;
  endtask

  task automatic complete(output logic [31:0] value);
    wait (reg_ack);
    acknowledge_time = $realtime;
    value = reg_rdata;
    #(skew());
    reg_req = 1'b0;
    wait (!reg_ack);
  endtask

  task automatic access(input logic write, input logic [9:0] address,
                        input logic [31:0] data, output logic [31:0] value);
    raise(write, address, data, skew());
    complete(value);
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  // reg_req rises just after the edge before cycle sample, which is then
  // the first edge to see it.
  task automatic raise_at(input string kind, input longint sample, input real fraction,
                          input logic write, input logic [9:0] address,
                          input logic [31:0] data, output bit placed);
    placed = cycle < sample;
    if (!placed) begin
      fail(kind, $sformatf("request for cycle %0d placed at cycle %0d", sample, cycle));
      return;
    end
    wait (cycle >= sample);
    raise(write, address, data, 0.3 + fraction * CORE_PERIOD);
  endtask

  // ------------------------------------------------------------------------
  // Waits and latencies
  // ------------------------------------------------------------------------

  // Every watched level is a core flop, so it is looked at after each core
  // edge, and the edge time is taken as the time of the change.
  task automatic await(input int index, input logic level, input real timeout,
                       output real changed, output bit seen);
    real started;
    started = $realtime;
    changed = $realtime;
    seen    = 1'b1;
    while (watched[index] !== level) begin
      if ($realtime - started > timeout) begin
        seen = 1'b0;
        return;
      end
      @(posedge core_clk);
      changed = $realtime;
      #0.5;
    end
  endtask

  task automatic watch(input string kind, input string what, input int index,
                       input logic level, input real cause, input real limit, input real unit);
    real changed;
    bit  seen;
    if (watched[index] === level) begin
      fail(kind, $sformatf("%s: already %b before its cause", what, level));
      return;
    end
    await(index, level, 4.0 * limit * unit, changed, seen);
    if (!seen)
      fail(kind, $sformatf("%s: no change within %0.1f ns", what, 4.0 * limit * unit));
    else
      note(kind, what, (changed - cause) / unit, limit, unit == 1.0 ? "ns" : "cycles");
  endtask

  task automatic watch_status(input string what, input int index, input logic level,
                              input real cause);
    watch("status", what, index, level, cause, status_limit, CORE_PERIOD);
  endtask

  task automatic watch_ready(input string what, input logic level, input real cause);
    watch("fe_ready", what, FE_READY_BIT, level, cause, ready_limit, 1.0);
  endtask

  task automatic pulse_epoch(output real rose);
    @(posedge core_clk);
    #6.0;
    epoch = 1'b1;
    rose  = $realtime;
    fork
      begin
        repeat (2) @(posedge core_clk);
        #6.0;
        epoch = 1'b0;
      end
    join_none
  endtask

  // ------------------------------------------------------------------------
  // Channel table
  // ------------------------------------------------------------------------

  // First window chip at a segment position of a keystream block and a chip
  // offset in that segment
  function automatic int chip_at(input int block, input int position, input int offset);
    int chip;
    chip = 16 * (16 * block + position) + offset;
    return chip > 10229 ? 10229 : chip;
  endfunction

  // Every window starts on the last chip of a block at the highest rate, so
  // passes wait for markers and start late (specification section 4).
  task automatic write_table();
    for (int word = 0; word < 384; word++)
      write_register(10'(word), next_random());
    for (int channel = 0; channel < 12; channel++) begin
      int base;
      base = 384 + 10 * channel;
      write_register(10'(base + 0), {8'd0, 8'(1 + next_random() % 63), 2'd0,
                                     14'(chip_at(int'(next_random() % 40), 15, 15))});
      write_register(10'(base + 1), next_random());
      write_register(10'(base + 2), {next_random()[15:0], 16'(RATE_LIMIT)});
      write_register(10'(base + 3), next_random());
      write_register(10'(base + 4), 32'($signed(next_random()[15:0])));
      write_register(10'(base + 5), next_random());
    end
  endtask

  // ------------------------------------------------------------------------
  // Snapshot
  // ------------------------------------------------------------------------

  real done_first_worst = 0.0;

  // snapshot_done is counted from the I half of x[4m + 7], the last
  // front-end sample of the last snapshot sample m, with x[0] taken by the
  // port rule of specification section 2.1.
  task automatic capture(input string what);
    logic [31:0] value;
    longint      last_sample;
    real         rose;
    real         done;
    real         last_time;
    bit          seen;
    write_register(IRQ_STATUS, 32'hf);
    write_register(IRQ_ENABLE, 32'h1);
    write_register(CMD, 32'h1);
    repeat (next_random() % 50) @(posedge core_clk);
    pulse_epoch(rose);
    await(IRQ_BIT, 1'b1, 1.5e6, done, seen);
    if (!seen) begin
      fail("snapshot_done", $sformatf("%s: no snapshot_done within 1.5 ms", what));
      return;
    end
    read_register(SNAPSHOT_TAG, value);
    if (running_time < sample_zero_time - 0.5 || running_time > sample_zero_time + 0.5)
      fail("snapshot_done", $sformatf("x[0] at %0.3f ns by the port rule, at %0.3f ns in the front end",
                                      sample_zero_time, running_time));
    last_sample = 4 * (longint'(value[31:2]) + SNAPSHOT_WORDS * 8 - 1) + 7;
    last_time   = sample_zero_time + last_sample * FE_PERIOD;
    note("snapshot_done", what, done - last_time, done_limit, "ns");
    if (done - last_time + 7 * FE_PERIOD > done_first_worst)
      done_first_worst = done - last_time + 7 * FE_PERIOD;
    write_register(IRQ_STATUS, 32'hf);
  endtask

  task automatic bring_up();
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
    write_table();

    raise(1'b1, CTRL, 32'h1, skew());
    watch_ready("CTRL.capture_enable 1 to STATUS.fe_ready", 1'b1, request_time);
    complete(value);
    capture("first capture");

    read_register(STATUS, value);
    expect_value("status", "STATUS read against its fields", value, {24'd0, status_word});
  endtask

  // ------------------------------------------------------------------------
  // Register latencies
  // ------------------------------------------------------------------------

  // No run is active, so the table port is free.
  task automatic register_latencies();
    logic [31:0] value;
    for (int trial = 0; trial < LATENCY_TRIALS; trial++)
      for (int kind = 0; kind < 4; kind++) begin
        logic       write;
        logic [9:0] address;
        string      name;
        int         rise;
        write   = kind[0];
        address = !kind[1] ? (write ? THRESHOLD : ID)
                : write    ? 10'(504 + next_random() % 8) : 10'(next_random() % 512);
        name    = {kind[1] ? "table " : "register ", write ? "write" : "read"};
        rise    = !kind[1] ? register_rise : write ? table_write_rise : table_read_rise;
        access(write, address, write ? 32'h8000_0000 : 32'd0, value);
        repeat (2) @(posedge core_clk);
        exact({name, " synchronizer"}, int'(seen_rise_cycle - request_cycle), synchronizer);
        exact({name, " rise"}, int'(ack_rise_cycle - seen_rise_cycle), rise);
        exact({name, " fall"}, int'(ack_fall_cycle - seen_fall_cycle), ack_fall);
      end
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

  task automatic start_run(input logic [11:0] mask);
    write_register(CHANNEL_MASK, {20'd0, mask});
    write_register(IRQ_STATUS, 32'hf);
    write_register(IRQ_ENABLE, 32'h2);
    write_register(CMD, 32'h2);
  endtask

  task automatic finish_run(input string kind);
    real changed;
    bit  seen;
    await(IRQ_BIT, 1'b1, RUN_LIMIT * CORE_PERIOD, changed, seen);
    if (!seen)
      fail(kind, $sformatf("no verify_done within %0d cycles", RUN_LIMIT));
    write_register(IRQ_STATUS, 32'hf);
  endtask

  // ------------------------------------------------------------------------
  // Host wait
  // ------------------------------------------------------------------------

  real   host_worst       = 0.0;
  string host_worst_place = "none";

  task automatic host_sample(input string bucket, input string anchor, input real offset,
                             input logic write, input real wait_cycles);
    string what;
    what = {bucket, write ? " write" : " read"};
    note("host wait", what, wait_cycles, host_limit, "cycles");
    if (wait_cycles > host_worst) begin
      host_worst       = wait_cycles;
      host_worst_place = $sformatf("%s, reg_req %0.2f cycles from %s", what, offset, anchor);
    end
  endtask

  // Reads anywhere, writes only to the unused words 504 to 511
  task automatic sweep_access(input longint sample, input real fraction, input logic write,
                              output real raised, output real wait_cycles, output bit placed);
    logic [31:0] value;
    raise_at("host wait", sample, fraction, write,
             write ? 10'(504 + next_random() % 8) : 10'(next_random() % 512), next_random(), placed);
    raised      = request_time;
    wait_cycles = 0.0;
    if (placed) begin
      complete(value);
      wait_cycles = (acknowledge_time - raised) / CORE_PERIOD;
    end
  endtask

  // The reference run fixes the cycles of the pass starts and of the last
  // pass end after the start. A host access takes the table port only when
  // nothing else asks, so the sweep runs repeat them exactly.
  task automatic host_wait_sweep();
    longint      reference_begin [$];
    longint      last_end;
    logic [31:0] value;

    start_run(12'hfff);
    finish_run("host wait");
    if (begin_cycles.size() == 0 || end_cycles.size() == 0) begin
      fail("host wait", "the reference run has no pass");
      return;
    end
    foreach (begin_cycles[pass])
      reference_begin.push_back(begin_cycles[pass] - accept_cycle);
    last_end = end_cycles[end_cycles.size() - 1] - accept_cycle;

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real    offset;
      real    fraction;
      longint whole;
      logic   write;
      real    raised [$];
      real    waits  [$];
      bit     placed [$];

      offset   = -12.0 + 0.25 * step;
      whole    = longint'($floor(offset));
      fraction = offset - whole;
      write    = step[0];

      write_register(IRQ_STATUS, 32'hf);
      write_register(CMD, 32'h2);

      // Run start, the access right after the one that takes CMD.start
      raise(write, write ? 10'(504 + next_random() % 8) : 10'(next_random() % 512),
            next_random(), 0.3 + 0.25 * (step % 20) * CORE_PERIOD);
      complete(value);
      host_sample("run start", "the edge that takes the start", (request_time - accept_time) / CORE_PERIOD,
                  write, (acknowledge_time - request_time) / CORE_PERIOD);

      // Pass starts, then the write-back of the last pass
      foreach (reference_begin[pass]) begin
        real at;
        real cycles;
        bit  done;
        sweep_access(accept_cycle + reference_begin[pass] + whole, fraction, write, at, cycles, done);
        raised.push_back(at);
        waits.push_back(cycles);
        placed.push_back(done);
      end
      begin
        real at;
        real cycles;
        bit  done;
        sweep_access(accept_cycle + last_end + whole, fraction, write, at, cycles, done);
        raised.push_back(at);
        waits.push_back(cycles);
        placed.push_back(done);
      end
      finish_run("host wait");

      if (begin_cycles.size() != reference_begin.size() || end_cycles.size() == 0) begin
        fail("host wait", $sformatf("%0d pass starts, reference %0d",
                                    begin_cycles.size(), reference_begin.size()));
        continue;
      end
      foreach (reference_begin[pass]) begin
        if (begin_cycles[pass] - accept_cycle != reference_begin[pass])
          fail("host wait", $sformatf("pass %0d began at %0d, reference %0d", pass + 1,
                                      begin_cycles[pass] - accept_cycle, reference_begin[pass]));
        if (placed[pass])
          host_sample("pass start", $sformatf("pass_begin %0d", pass + 1),
                      (raised[pass] - begin_times[pass]) / CORE_PERIOD, write, waits[pass]);
      end
      if (end_cycles[end_cycles.size() - 1] - accept_cycle != last_end)
        fail("host wait", $sformatf("last pass ended at %0d, reference %0d",
                                    end_cycles[end_cycles.size() - 1] - accept_cycle, last_end));
      if (placed[placed.size() - 1])
        host_sample("write-back", "the last pass_end",
                    (raised[raised.size() - 1] - end_times[end_times.size() - 1]) / CORE_PERIOD,
                    write, waits[waits.size() - 1]);
    end
  endtask

  // ------------------------------------------------------------------------
  // Residue test and CHANNEL_MASK 0
  // ------------------------------------------------------------------------

  int latest_withdrawn = -1000;
  int earliest_applied = 1000;
  int residue_runs     = 0;
  logic [11:0] control_fault;

  logic [3:0]  passes_before;
  logic [11:0] alarm_before;
  logic [11:0] fault_before;
  logic [3:0]  passes_after;
  logic [11:0] alarm_after;
  logic [11:0] fault_after;
  longint      mask_zero_cycles = -1;

  // The residue test is set in pass 1 and goes to lane 0 of pass 2, which
  // takes channel LANES.
  task automatic residue_test();
    logic [11:0] mask;
    logic [11:0] injected;
    logic [31:0] value;
    longint      reference_start [$];

    mask     = 12'((1 << (LANES + 1)) - 1);
    injected = 12'(1 << LANES);

    start_run(mask);
    finish_run("residue_test");
    foreach (start_cycles[pass])
      reference_start.push_back(start_cycles[pass] - accept_cycle);
    if (reference_start.size() != 2) begin
      fail("residue_test", $sformatf("%0d passes for %0d channels", reference_start.size(), LANES + 1));
      return;
    end

    // Control, not withdrawn, with every channel in alarm
    write_register(THRESHOLD, 32'h7fff_ffff);
    start_run(mask);
    wait (cycle >= accept_cycle + reference_start[0] + 100);
    write_register(CTRL, 32'h5);
    finish_run("residue_test");
    read_register(FAULT, value);
    control_fault = value[11:0];
    expect_value("residue_test", "FAULT with residue_test set in pass 1", value, {20'd0, injected});
    read_register(CTRL, value);
    expect_value("residue_test", "CTRL after the pass that took residue_test", value, 32'h1);

    mask_zero();
    write_register(THRESHOLD, 32'h8000_0000);

    // Withdrawal, early and then around the start of pass 2
    for (int step = 0; step < RESIDUE_STEPS; step++) begin
      int     offset;
      int     acknowledged;
      bit     placed;
      bit     withdrawn;
      longint request;
      longint acknowledged_cycle;

      offset = step == 0 ? -600 : step - 9;
      start_run(mask);
      wait (cycle >= accept_cycle + reference_start[0] + 100);
      write_register(CTRL, 32'h5);
      request = accept_cycle + reference_start[1] + offset;
      raise_at("residue_test", request, 0.0, 1'b1, CTRL, 32'h1, placed);
      if (placed) begin
        complete(value);
        acknowledged_cycle = ack_rise_cycle;
      end
      finish_run("residue_test");
      if (!placed || start_cycles.size() != 2) begin
        fail("residue_test", $sformatf("step %0d did not run as placed", step));
        continue;
      end

      acknowledged = int'(acknowledged_cycle - start_cycles[1]);
      read_register(FAULT, value);
      withdrawn = value[11:0] == 12'd0;
      residue_runs++;
      samples["residue_test"]++;
      if (!withdrawn && value[11:0] != injected)
        fail("residue_test", $sformatf("FAULT 0x%03h, expected 0 or 0x%03h", value[11:0], injected));
      if (acknowledged <= withdraw_limit && !withdrawn)
        fail("residue_test", $sformatf("a write of 0 acknowledged %0d cycles from pass_start left FAULT 0x%03h",
                                       acknowledged, value[11:0]));
      if (withdrawn && acknowledged > latest_withdrawn)
        latest_withdrawn = acknowledged;
      if (!withdrawn && acknowledged < earliest_applied)
        earliest_applied = acknowledged;
    end
    if (latest_withdrawn == -1000 || earliest_applied == 1000)
      fail("residue_test", "the sweep did not reach both sides of the pass start");
  endtask

  // The control run above leaves PASSES, ALARM and FAULT set.
  task automatic mask_zero();
    logic [31:0] value;
    int          starts;
    read_register(PASSES, value);
    passes_before = value[3:0];
    read_register(ALARM, value);
    alarm_before = value[11:0];
    read_register(FAULT, value);
    fault_before = value[11:0];
    if (passes_before == 0 || alarm_before == 0 || fault_before == 0)
      fail("mask 0", "the run before left PASSES, ALARM or FAULT at 0");

    write_register(CHANNEL_MASK, 32'd0);
    write_register(IRQ_STATUS, 32'hf);
    write_register(IRQ_ENABLE, 32'h2);
    starts = pass_starts;
    finish_cycle = -1;
    raise(1'b1, CMD, 32'h2, skew());
    watch_status("CMD.start with CHANNEL_MASK 0 to irq", IRQ_BIT, 1'b1, request_time);
    complete(value);
    repeat (2) @(posedge core_clk);

    if (finish_cycle < accept_cycle)
      fail("mask 0", "no verify_done after the start");
    else begin
      mask_zero_cycles = finish_cycle - accept_cycle;
      note("mask 0", "verify_done after the start is taken", real'(mask_zero_cycles),
           real'(mask_zero_limit), "cycles");
    end
    if (pass_starts != starts)
      fail("mask 0", $sformatf("%0d passes started", pass_starts - starts));
    read_register(PASSES, value);
    passes_after = value[3:0];
    expect_value("mask 0", "PASSES", value, 32'd0);
    read_register(ALARM, value);
    alarm_after = value[11:0];
    expect_value("mask 0", "ALARM", value, 32'd0);
    read_register(FAULT, value);
    fault_after = value[11:0];
    expect_value("mask 0", "FAULT", value, 32'd0);
    read_register(STATUS, value);
    expect_value("mask 0", "STATUS busy, alarm and fault", value & 32'h85, 32'd0);
    read_register(IRQ_STATUS, value);
    expect_value("mask 0", "IRQ_STATUS.verify_done", value & 32'h2, 32'h2);
    expect_value("mask 0", "status_alarm", {31'd0, status_alarm}, 32'd0);

    write_register(CHANNEL_MASK, 32'hfff);
    write_register(IRQ_STATUS, 32'hf);
  endtask

  // ------------------------------------------------------------------------
  // STATUS, irq, status outputs and fe_ready
  // ------------------------------------------------------------------------

  // Each trial arms, captures, aborts by CTRL, loses an epoch in the
  // discard, ends the discard by a front-end reset and runs one channel.
  task automatic status_trials();
    logic [31:0] value;
    real         cause;
    real         changed;
    bit          seen;
    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      write_register(IRQ_ENABLE, 32'hf);
      write_register(IRQ_STATUS, 32'hf);

      // Arm
      raise(1'b1, CMD, 32'h1, skew());
      watch_status("CMD.arm to STATUS.armed", ARMED_BIT, 1'b1, request_time);
      complete(value);

      // Epoch taken
      pulse_epoch(cause);
      fork
        watch_status("epoch to STATUS.capturing", CAPTURING_BIT, 1'b1, cause);
        watch_status("epoch to STATUS.armed low", ARMED_BIT, 1'b0, cause);
      join
      repeat (30 + 37 * trial) @(posedge core_clk);

      // Abort
      raise(1'b1, CTRL, 32'h0, skew());
      cause = request_time;
      fork
        watch_status("CTRL write to STATUS.capturing low", CAPTURING_BIT, 1'b0, cause);
        watch_status("CTRL write to irq (lost)", IRQ_BIT, 1'b1, cause);
        watch_ready("CTRL.capture_enable 0 to STATUS.fe_ready low", 1'b0, cause);
        complete(value);
      join

      raise(1'b1, IRQ_STATUS, 32'hf, skew());
      watch_status("IRQ_STATUS write to irq low", IRQ_BIT, 1'b0, request_time);
      complete(value);

      raise(1'b1, CTRL, 32'h1, skew());
      cause = request_time;
      fork
        watch_ready("CTRL.capture_enable 1 to STATUS.fe_ready", 1'b1, cause);
        complete(value);
      join

      // Epoch lost in the discard
      write_register(CMD, 32'h1);
      pulse_epoch(cause);
      fork
        watch_status("epoch in the discard to irq (lost)", IRQ_BIT, 1'b1, cause);
        watch_status("epoch in the discard to STATUS.armed low", ARMED_BIT, 1'b0, cause);
      join

      write_register(IRQ_ENABLE, 32'h0);
      raise(1'b1, IRQ_ENABLE, 32'h8, skew());
      watch_status("IRQ_ENABLE write to irq", IRQ_BIT, 1'b1, request_time);
      complete(value);
      write_register(IRQ_ENABLE, 32'hf);
      write_register(IRQ_STATUS, 32'hf);

      // Front-end reset, which ends the discard. Its edges keep clear of
      // the rising edges of fe_clk.
      @(posedge fe_clk);
      #(0.6 + 0.1 * (next_random() % 140));
      fe_rst_n = 1'b0;
      watch_ready("fe_rst_n low to STATUS.fe_ready low", 1'b0, $realtime);
      repeat (20) @(posedge fe_clk);
      #(0.6 + 0.1 * (next_random() % 140));
      fe_rst_n = 1'b1;
      watch_ready("fe_rst_n high to STATUS.fe_ready", 1'b1, $realtime);
      write_register(IRQ_STATUS, 32'hf);

      // One-channel run
      write_register(CHANNEL_MASK, 32'(1 << (trial % 12)));
      raise(1'b1, CMD, 32'h2, skew());
      cause = request_time;
      fork
        watch_status("CMD.start to STATUS.busy", BUSY_BIT, 1'b1, cause);
        watch_status("CMD.start to status_busy", BUSY_PIN_BIT, 1'b1, cause);
        complete(value);
      join
      await(IRQ_BIT, 1'b1, RUN_LIMIT * CORE_PERIOD, changed, seen);
      if (!seen)
        fail("status", "one-channel run without verify_done");
      write_register(IRQ_STATUS, 32'hf);
    end
    write_register(CHANNEL_MASK, 32'hfff);
  endtask

  // ------------------------------------------------------------------------
  // Sequence and verdict
  // ------------------------------------------------------------------------

  initial begin
    if ($test$plusargs("seed_error"))
      seed_error();
    bring_up();
    register_latencies();
    host_wait_sweep();
    residue_test();
    status_trials();
    for (int index = 1; index <= CAPTURES; index++)
      capture($sformatf("capture %0d", index));
    $finish;
  end

  initial begin
    #(60ms);
    fail("bench", "watchdog at 60 ms");
    $finish;
  end

  function automatic string span(input string what);
    if (!exact_low.exists(what))
      return "none";
    if (exact_low[what] == exact_high[what])
      return $sformatf("%0d", exact_low[what]);
    return $sformatf("%0d to %0d", exact_low[what], exact_high[what]);
  endfunction

  final begin
    string kinds [7] = '{"register", "host wait", "status", "snapshot_done", "fe_ready",
                         "residue_test", "mask 0"};
    string accesses [4] = '{"register read", "register write", "table read", "table write"};
    string overall [2]  = '{"status", "fe_ready"};
    string units [2]    = '{"cycles", "ns"};
    int    failed;

    foreach (kinds[index])
      if (!samples.exists(kinds[index]))
        fail(kinds[index], "not measured");

    foreach (accesses[index])
      $display("FIGURE lanes %0d %s: synchronizer %s, reg_ack rise %s, fall %s cycles (expected %0d, %0d, %0d)",
               LANES, accesses[index], span({accesses[index], " synchronizer"}),
               span({accesses[index], " rise"}), span({accesses[index], " fall"}),
               synchronizer, exact_want.exists({accesses[index], " rise"})
                             ? exact_want[{accesses[index], " rise"}] : -1, ack_fall);
    foreach (case_worst[key])
      $display("FIGURE lanes %0d %s: %0.2f %s, bound %0.2f", LANES, key, case_worst[key],
               case_unit[key], case_limit[key]);
    foreach (overall[index])
      if (worst.exists(overall[index]))
        $display("FIGURE lanes %0d %s: %0.2f %s (%s), bound %0.2f, %0d changes", LANES,
                 overall[index], worst[overall[index]], units[index],
                 worst_case[overall[index]], index == 0 ? status_limit : ready_limit,
                 samples[overall[index]]);
    $display("FIGURE lanes %0d host wait: %0.2f cycles (%s), bound %0.2f, %0d accesses",
             LANES, host_worst, host_worst_place, host_limit,
             samples.exists("host wait") ? samples["host wait"] : 0);
    $display("FIGURE lanes %0d snapshot_done: %0.1f ns after the I half of x[4m+7], %0.1f ns after x[4m], bound %0.1f ns, %0d captures",
             LANES, worst.exists("snapshot_done") ? worst["snapshot_done"] : -1.0,
             done_first_worst, done_limit,
             samples.exists("snapshot_done") ? samples["snapshot_done"] : 0);
    $display("FIGURE lanes %0d residue_test: withdrawn with reg_ack up to %0d cycles from pass_start, applied from %0d, bound %0d, %0d runs, control FAULT 0x%03h",
             LANES, latest_withdrawn, earliest_applied, withdraw_limit, residue_runs, control_fault);
    $display("FIGURE lanes %0d mask 0: verify_done in cycle %0d after the one that takes the start, bound %0d, PASSES %0d ALARM 0x%03h FAULT 0x%03h (before %0d, 0x%03h, 0x%03h)",
             LANES, mask_zero_cycles, mask_zero_limit, passes_after, alarm_after, fault_after,
             passes_before, alarm_before, fault_before);

    failed = 0;
    foreach (failures[kind])
      failed += failures[kind];
    $display("INTERFACE lanes %0d: register %s/%s/%s/%s, host wait %0.2f, status %0.2f cycles, snapshot_done %0.1f ns, fe_ready %0.1f ns, residue_test withdrawn to %0d, mask 0 in %0d, %s",
             LANES, span("register read rise"), span("table write rise"), span("table read rise"),
             span("register read fall"), host_worst,
             worst.exists("status") ? worst["status"] : -1.0,
             worst.exists("snapshot_done") ? worst["snapshot_done"] : -1.0,
             worst.exists("fe_ready") ? worst["fe_ready"] : -1.0,
             latest_withdrawn, mask_zero_cycles, failed == 0 ? "PASS" : "FAIL");
  end

endmodule
