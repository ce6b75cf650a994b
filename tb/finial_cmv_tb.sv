// ===========================================================================
// finial_cmv_tb.sv : self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module finial_cmv_tb #(
  // Replay lanes of the design under test (4 to 7); the bench reads ID.lanes
  parameter int LANES = 4
);

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [9:0] ADDR_ID           = 10'h200;
  localparam logic [9:0] ADDR_CTRL         = 10'h201;
  localparam logic [9:0] ADDR_CMD          = 10'h202;
  localparam logic [9:0] ADDR_STATUS       = 10'h203;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h204;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h205;
  localparam logic [9:0] ADDR_CHANNEL_MASK = 10'h206;
  localparam logic [9:0] ADDR_THRESHOLD    = 10'h207;
  localparam logic [9:0] ADDR_EPOCH_DATA   = 10'h208;
  localparam logic [9:0] ADDR_PASSES       = 10'h209;
  localparam logic [9:0] ADDR_ALARM        = 10'h20A;
  localparam logic [9:0] ADDR_FAULT        = 10'h20B;
  localparam logic [9:0] ADDR_SNAPSHOT_TAG = 10'h20C;
  localparam logic [9:0] ADDR_KEY0         = 10'h210;

  localparam logic [31:0] CTRL_CAPTURE     = 32'h1;
  localparam logic [31:0] CTRL_AUTO_START  = 32'h2;
  localparam logic [31:0] CTRL_RESIDUE     = 32'h4;
  localparam logic [31:0] CMD_ARM          = 32'h1;
  localparam logic [31:0] CMD_START        = 32'h2;

  localparam int STATUS_BUSY      = 0;
  localparam int STATUS_READY     = 1;
  localparam int STATUS_ALARM     = 2;
  localparam int STATUS_OVERRUN   = 3;
  localparam int STATUS_FE_READY  = 4;
  localparam int STATUS_ARMED     = 5;
  localparam int STATUS_CAPTURING = 6;
  localparam int STATUS_FAULT     = 7;

  localparam logic [31:0] IRQ_SNAPSHOT_DONE = 32'h1;
  localparam logic [31:0] IRQ_VERIFY_DONE   = 32'h2;
  localparam logic [31:0] IRQ_OVERRUN       = 32'h4;
  localparam logic [31:0] IRQ_LOST          = 32'h8;
  localparam logic [31:0] IRQ_ALL           = 32'hF;

  // =========================================================================
  // Design figures
  // =========================================================================

  localparam int  CHANNELS         = 12;
  localparam int  RECORD_BASE      = 384;
  localparam int  RECORD_WORDS     = 10;
  localparam int  RESULT_WORD      = 6;
  localparam int  TABLE_WORDS      = 512;
  localparam int  RECORD_END       = 504;
  localparam int  CAPTURE_SAMPLES  = 65472;
  localparam int  SNAPSHOT_WORDS   = 2046;
  localparam int  MAX_PASS_CYCLES  = 2150;
  localparam int  STIMULUS_DEPTH   = 1 << 19;
  localparam int  EXPECTED_DEPTH   = 4 * 16 * 64;
  localparam real FE_PERIOD_NS     = 15.273;
  localparam real FE_PHASE_NS      = 2.917;
  localparam real SCAN_PERIOD_NS   = 40.0;
  localparam int  HOST_TIMEOUT     = 600;

  // =========================================================================
  // Ports
  // =========================================================================

  logic        fe_clk;
  logic [3:0]  fe_data;
  logic        fe_rst_n;
  logic        core_clk;
  logic        core_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        epoch;
  logic        irq;
  logic        status_busy;
  logic        status_ready;
  logic        status_alarm;
  logic        status_overrun;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Another lane count than the design's is built with BENCH_LANES defined
`ifdef BENCH_LANES
  finial_cmv #(
    .LANES (LANES)
  ) dut (
`else
  finial_cmv dut (
`endif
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
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Run state
  // =========================================================================

  string test_name   = "";
  int    failures    = 0;
  bit    monitors_on = 1'b0;
  real   core_period = 0.0;
  real   reset_hold  = 0.0;
  int    lanes       = 0;

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (failures >= 8) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, failures);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("run of %s ended at %0.1f us", test_name, $realtime / 1000.0);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d error(s)", test_name, failures);
    $finish;
  endtask

  function automatic int count_ones(input logic [31:0] value);
    int total = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      total += int'(value[bit_index]);
    return total;
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  // Edges are placed at absolute times, so the rounding of each half period
  // to the time precision does not accumulate. While core_clock_held is set
  // the clock stays low, and it resumes on the same grid.
  bit core_clock_held = 1'b0;

  initial begin : core_clock
    longint half_periods;
    core_clk = 1'b0;
    wait (core_period > 0.0);
    half_periods = 0;
    forever begin
      half_periods++;
      #(half_periods * core_period / 2.0 - $realtime);
      if (core_clk || !core_clock_held)
        core_clk = ~core_clk;
    end
  end

  initial begin : fe_clock
    longint half_periods;
    fe_clk = 1'b0;
    half_periods = 0;
    #(FE_PHASE_NS);
    forever begin
      half_periods++;
      #(FE_PHASE_NS + half_periods * FE_PERIOD_NS / 2.0 - $realtime);
      fe_clk = ~fe_clk;
    end
  end

  // =========================================================================
  // Test vectors
  // =========================================================================

  logic [8:0]  stimulus       [0:STIMULUS_DEPTH-1];
  logic [32:0] table_image    [0:TABLE_WORDS-1];
  logic [32:0] setup_words    [0:15];
  logic [32:0] expected_words [0:EXPECTED_DEPTH-1];

  int          stimulus_length = 0;
  int          captures        = 0;
  int          candidates      = 0;
  int          capture_epoch [0:3];
  logic [31:0] case_mask       = '0;
  logic [31:0] residue_mask    = '0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};

    for (int index = 0; index < STIMULUS_DEPTH; index++)
      stimulus[index] = 9'h100;
    for (int index = 0; index < TABLE_WORDS; index++)
      table_image[index] = 33'h1_0000_0000;
    for (int index = 0; index < 16; index++)
      setup_words[index] = 33'h1_0000_0000;
    for (int index = 0; index < EXPECTED_DEPTH; index++)
      expected_words[index] = 33'h1_0000_0000;

    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "table.hex"}, table_image);
    $readmemh({folder, "setup.hex"}, setup_words);
    $readmemh({folder, "expected.hex"}, expected_words);

    // End markers
    stimulus_length = 0;
    while (stimulus_length < STIMULUS_DEPTH && !stimulus[stimulus_length][8])
      stimulus_length++;
    for (int index = 0; index < TABLE_WORDS; index++)
      if (table_image[index][32]) begin
        fail($sformatf("%stable.hex has fewer than %0d words", folder, TABLE_WORDS));
        break;
      end
    for (int index = 0; index < 16; index++)
      if (setup_words[index][32]) begin
        fail($sformatf("%ssetup.hex has fewer than 16 words", folder));
        break;
      end

    // Setup fields
    case_mask    = setup_words[6][31:0];
    captures     = int'(setup_words[7][31:0]);
    candidates   = int'(setup_words[12][31:0]);
    residue_mask = setup_words[13][31:0];
    for (int capture = 0; capture < 4; capture++)
      capture_epoch[capture] = int'(setup_words[8 + capture][31:0]);

    if (captures < 1 || captures > 4 || candidates < 1 || candidates > 16)
      fail($sformatf("%ssetup.hex: %0d captures, %0d candidates", folder, captures, candidates));
    else begin
      if (expected_words[captures * candidates * 64 - 1][32])
        fail($sformatf("%sexpected.hex has fewer than %0d words", folder, captures * candidates * 64));
      if (stimulus_length < capture_epoch[captures - 1] + CAPTURE_SAMPLES)
        fail($sformatf("%sstimulus.hex has %0d samples, too few for the last capture", folder, stimulus_length));
    end
    if (failures != 0)
      finish_run();

    $display("case %s: %0d samples, %0d capture(s), mask %03h", name, stimulus_length, captures, case_mask[11:0]);
  endtask

  // =========================================================================
  // Front-end source
  // =========================================================================

  // The I half of x[n] is captured at the rising edge numbered n + 3 after
  // fe_rst_n rises. Each half changes a quarter period away from the edge
  // that captures it. Samples before x[0] are noise.
  int          fe_rising   = 0;
  int          i_index     = -3;
  logic [7:0]  fe_sample   = '0;

  function automatic logic [7:0] sample_at(input int index);
    if (index < 0)
      return next_random()[7:0];
    if (index < stimulus_length)
      return stimulus[index][7:0];
    return 8'h00;
  endfunction

  always @(posedge fe_clk or negedge fe_rst_n)
    if (!fe_rst_n)
      fe_rising <= 0;
    else
      fe_rising <= fe_rising + 1;

  always @(posedge fe_clk) begin
    #(FE_PERIOD_NS / 4.0);
    fe_data = fe_sample[3:0];
  end

  always @(negedge fe_clk) begin
    #(FE_PERIOD_NS / 4.0);
    i_index   = fe_rising - 2;
    fe_sample = sample_at(i_index);
    fe_data   = fe_sample[7:4];
  end

  // =========================================================================
  // Epoch source
  // =========================================================================

  int  epoch_index = 0;
  real epoch_time  = 0.0;
  int  epochs_sent = 0;

  // epoch follows the core_clk edge by its input delay.
  localparam real EPOCH_DELAY_NS = 6.0;

  // The I half of x[n_e] is captured at the third rising edge of fe_clk
  // after the core_clk edge that first samples epoch high. An fe_clk edge
  // within EDGE_GUARD_NS of that core edge may fall on either side of the
  // synchronizer, so n_e may then be one sample off.
  localparam real EDGE_GUARD_NS = 0.5;

  real fe_rose_at       = -1.0e9;
  int  predicted_sample = 0;
  bit  predicted_loose  = 1'b0;

  always @(posedge fe_clk)
    fe_rose_at = $realtime;

  task automatic predict_epoch_sample();
    real registered_at;
    int  counted;
    @(posedge core_clk);
    registered_at   = $realtime;
    predicted_loose = registered_at - fe_rose_at < EDGE_GUARD_NS;
    counted         = 0;
    while (counted < 3) begin
      @(posedge fe_clk);
      if ($realtime - registered_at < 0.001)
        predicted_loose = 1'b1;
      else begin
        if (counted == 0 && $realtime - registered_at < EDGE_GUARD_NS)
          predicted_loose = 1'b1;
        counted++;
      end
    end
    predicted_sample = i_index;
  endtask

  task automatic pulse_epoch();
    @(posedge core_clk);
    epoch_index = i_index;
    #(EPOCH_DELAY_NS);
    epoch      = 1'b1;
    epoch_time = $realtime;
    fork
      predict_epoch_sample();
      begin
        repeat (2) @(posedge core_clk);
        #(EPOCH_DELAY_NS);
        epoch = 1'b0;
      end
    join
    epochs_sent++;
  endtask

  function automatic void expect_epoch_sample(input logic [31:0] tag, input int predicted, input bit loose,
                                              input string what);
    int n_e;
    n_e = 4 * int'(tag[31:2]) - int'(tag[1:0]);
    if (loose ? (n_e < predicted - 1 || n_e > predicted + 1) : n_e != predicted)
      fail($sformatf("%s: SNAPSHOT_TAG %08h gives n_e %0d, the epoch timing gives %0d%s",
                     what, tag, n_e, predicted, loose_note(loose)));
  endfunction

  function automatic string loose_note(input bit loose);
    string note = "";
    if (loose)
      note = " +-1";
    return note;
  endfunction

  task automatic epoch_at(input int sample_index);
    if (i_index >= sample_index) begin
      fail($sformatf("the epoch at x[%0d] comes too late, x[%0d] is driven already", sample_index, i_index));
      epochs_sent++;
      return;
    end
    wait (i_index == sample_index);
    pulse_epoch();
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // fe_rst_n is released about a quarter period before a rising edge, so
  // the third rising edge after it captures x[0] without a race.
  task automatic release_fe_reset();
    @(negedge fe_clk);
    #(FE_PERIOD_NS / 4.0 - 0.5);
    fe_rst_n = 1'b1;
  endtask

  task automatic pulse_fe_reset();
    fe_rst_n = 1'b0;
    #(reset_hold);
    release_fe_reset();
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(reset_hold);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    core_rst_n = 1'b0;
    fe_rst_n   = 1'b0;
    #(reset_hold);
    core_rst_n = 1'b1;
    release_fe_reset();
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // =========================================================================
  // Register host
  // =========================================================================

  // The host runs on its own time base: every step waits a few nanoseconds
  // that are not a multiple of either clock period.
  task automatic host_skew();
    #(0.4 + 0.1 * (next_random() % 46));
  endtask

  task automatic host_raise(input logic write, input logic [9:0] address, input logic [31:0] data);
    if (reg_ack)
      fail("reg_ack is high before a new request");
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : next_random();
    host_skew();
    reg_req = 1'b1;
  endtask

  task automatic host_wait_ack(input string what);
    int cycles = 0;
    while (!reg_ack && cycles < HOST_TIMEOUT) begin
      @(posedge reg_ack or posedge core_clk);
      if (!reg_ack)
        cycles++;
    end
    if (!reg_ack)
      fail($sformatf("timeout: no reg_ack for %s", what));
  endtask

  task automatic host_drop();
    host_skew();
    reg_req = 1'b0;
    host_skew();
    reg_we    = next_random()[0];
    reg_addr  = next_random()[9:0];
    reg_wdata = next_random();
  endtask

  task automatic host_wait_release(input string what);
    int cycles = 0;
    while (reg_ack && cycles < HOST_TIMEOUT) begin
      @(negedge reg_ack or posedge core_clk);
      if (reg_ack)
        cycles++;
    end
    if (reg_ack)
      fail($sformatf("timeout: reg_ack stays high after %s", what));
  endtask

  task automatic host_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    string what;
    what = $sformatf("%s %03h", write ? "write" : "read", address);
    host_raise(write, address, data);
    host_wait_ack(what);
    value = reg_rdata;
    if (write && value !== 32'h0)
      fail($sformatf("reg_rdata %08h at the acknowledgement of %s, expected 0", value, what));
    host_drop();
    host_wait_release(what);
  endtask

  // One process runs the handshake of every access, so the code that asks
  // for an access stays small when Verilator inlines it.
  bit          host_request  = 1'b0;
  logic        host_write    = 1'b0;
  logic [9:0]  host_address  = '0;
  logic [31:0] host_data     = '0;
  logic [31:0] host_value    = '0;
  bit          host_check    = 1'b0;
  logic [31:0] host_expected = '0;
  logic [31:0] host_mask     = '0;
  string       host_what     = "";

  initial begin : register_host
    forever begin
      wait (host_request);
      host_access(host_write, host_address, host_data, host_value);
      if (host_check && (host_value & host_mask) !== (host_expected & host_mask))
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                       host_what, host_address, host_value, host_expected, host_mask));
      host_request = 1'b0;
    end
  end

  task automatic host_call(input logic write, input logic [9:0] address, input logic [31:0] data);
    host_write   = write;
    host_address = address;
    host_data    = data;
    host_request = 1'b1;
    wait (!host_request);
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    host_check = 1'b0;
    host_call(1'b1, address, data);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    host_check = 1'b0;
    host_call(1'b0, address, 32'h0);
    value = host_value;
  endtask

  task automatic expect_reg(input logic [9:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    host_check    = 1'b1;
    host_expected = value;
    host_mask     = mask;
    host_what     = what;
    host_call(1'b0, address, 32'h0);
  endtask

  task automatic expect_status_bit(input int position, input logic value, input string what);
    expect_reg(ADDR_STATUS, 32'(value) << position, 32'h1 << position, what);
  endtask

  // =========================================================================
  // Port monitors
  // =========================================================================

  real rdata_changed_at = -1.0e9;
  real ack_rose_at      = 0.0;
  real irq_rose_at      = 0.0;

  function automatic bit both_resets_low();
    return !core_rst_n && !fe_rst_n;
  endfunction

  always @(reg_rdata) begin
    if (monitors_on && !both_resets_low()) begin
      if (reg_ack)
        fail($sformatf("reg_rdata changed to %08h while reg_ack is high", reg_rdata));
      else if (!reg_req)
        fail($sformatf("reg_rdata changed to %08h between accesses", reg_rdata));
    end
    rdata_changed_at = $realtime;
  end

  always @(posedge reg_ack) begin
    ack_rose_at = $realtime;
    if (monitors_on) begin
      if (!reg_req)
        fail("reg_ack rose while reg_req is low");
      if (!core_rst_n)
        fail("reg_ack rose during a core reset");
      if ($realtime - rdata_changed_at < core_period - 0.01)
        fail("reg_ack rose less than one core cycle after reg_rdata changed");
    end
  end

  always @(negedge reg_ack)
    if (monitors_on && reg_req && !both_resets_low())
      fail("reg_ack fell while reg_req is high");

  always @(posedge irq)
    irq_rose_at = $realtime;

  real req_rose_at = 0.0;

  always @(posedge reg_req)
    req_rose_at = $realtime;

  bit irq_watch = 1'b0;
  bit irq_fell  = 1'b0;

  always @(negedge irq)
    if (irq_watch)
      irq_fell = 1'b1;

  // =========================================================================
  // Register checks
  // =========================================================================

  task automatic expect_id();
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    if (value[31:8] !== 24'hC3F00C || value[7:0] < 4 || value[7:0] > 7)
      fail($sformatf("ID reads %08h, expected C3F00C04 to C3F00C07", value));
    lanes = int'(value[7:0]);
  endtask

  // CTRL to SNAPSHOT_TAG are contiguous, then KEY0 to KEY3.
  task automatic expect_reset_values(input string when);
    logic [9:0] address;
    expect_id();
    for (int index = 0; index < 16; index++) begin
      address = index < 12 ? ADDR_CTRL + 10'(index) : ADDR_KEY0 + 10'(index - 12);
      expect_reg(address, address == ADDR_CHANNEL_MASK ? 32'hFFF : 32'h0, '1, {"reset value ", when});
    end
    if (irq || status_busy || status_ready || status_alarm || status_overrun)
      fail($sformatf("irq and status outputs %b%b%b%b%b %s, expected 0",
                     irq, status_busy, status_ready, status_alarm, status_overrun, when));
  endtask

  // Compares the registered outputs with the registers while nothing changes.
  task automatic expect_outputs(input string when);
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] irq_enable;
    logic [31:0] alarm;
    logic [31:0] fault;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_IRQ_STATUS, irq_status);
    reg_read(ADDR_IRQ_ENABLE, irq_enable);
    reg_read(ADDR_ALARM, alarm);
    reg_read(ADDR_FAULT, fault);
    settle(2);
    if (status_busy !== status[STATUS_BUSY] || status_ready !== status[STATUS_READY]
        || status_alarm !== status[STATUS_ALARM] || status_overrun !== irq_status[2])
      fail($sformatf("status outputs busy %b ready %b alarm %b overrun %b against STATUS %02h, IRQ_STATUS %h %s",
                     status_busy, status_ready, status_alarm, status_overrun, status[7:0], irq_status[3:0], when));
    if (status[STATUS_OVERRUN] !== irq_status[2])
      fail($sformatf("STATUS.overrun %b against IRQ_STATUS.overrun %b %s", status[STATUS_OVERRUN], irq_status[2], when));
    if (status[STATUS_ALARM] !== (alarm[11:0] != 0))
      fail($sformatf("STATUS.alarm %b with ALARM %03h %s", status[STATUS_ALARM], alarm[11:0], when));
    if (status[STATUS_FAULT] !== (fault[11:0] != 0))
      fail($sformatf("STATUS.fault %b with FAULT %03h %s", status[STATUS_FAULT], fault[11:0], when));
    if (irq !== ((irq_status[3:0] & irq_enable[3:0]) != 0))
      fail($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h %s", irq, irq_status[3:0], irq_enable[3:0], when));
  endtask

  task automatic wait_status_bit(input int position, input logic value, input int tries, input string what);
    logic [31:0] status;
    status = ~(32'(value) << position);
    for (int attempt = 0; attempt < tries && status[position] !== value; attempt++)
      reg_read(ADDR_STATUS, status);
    if (status[position] !== value)
      fail($sformatf("timeout: STATUS bit %0d stays %b, waiting for %s", position, status[position], what));
  endtask

  // =========================================================================
  // Case sequences
  // =========================================================================

  logic [31:0] ctrl_value = '0;

  task automatic set_ctrl(input logic [31:0] value);
    ctrl_value = value;
    reg_write(ADDR_CTRL, value);
  endtask

  task automatic write_setup();
    for (int word = 0; word < 4; word++)
      reg_write(ADDR_KEY0 + 10'(word), setup_words[word][31:0]);
    reg_write(ADDR_EPOCH_DATA, setup_words[4][31:0]);
    reg_write(ADDR_THRESHOLD, setup_words[5][31:0]);
    reg_write(ADDR_CHANNEL_MASK, case_mask);
  endtask

  task automatic load_table();
    for (int word = 0; word < TABLE_WORDS; word++)
      reg_write(10'(word), table_image[word][31:0]);
  endtask

  // Host words are every word but the result words 6 to 9 of each record.
  function automatic bit is_host_word(input int word);
    if (word < RECORD_BASE)
      return 1'b1;
    if (word >= RECORD_END)
      return 1'b0;
    return (word - RECORD_BASE) % RECORD_WORDS < RESULT_WORD;
  endfunction

  task automatic expect_table_word(input int word, input string when);
    expect_reg(10'(word), table_image[word][31:0], '1, $sformatf("table word %0d %s", word, when));
  endtask

  task automatic expect_table_host_words(input string when);
    logic [31:0] value;
    int          wrong = 0;
    for (int word = 0; word < RECORD_END; word++)
      if (is_host_word(word)) begin
        reg_read(10'(word), value);
        if (value !== table_image[word][31:0]) begin
          if (wrong == 0)
            fail($sformatf("table word %0d reads %08h, expected %08h %s", word, value, table_image[word][31:0], when));
          wrong++;
        end
      end
    if (wrong > 1)
      $display("error: %0d table words differ %s", wrong, when);
  endtask

  task automatic start_stream();
    core_rst_n = 1'b0;
    fe_rst_n   = 1'b0;
    settle(1);
    #(reset_hold);
    core_rst_n = 1'b1;
    release_fe_reset();
    settle(4);
    monitors_on = 1'b1;
    expect_id();
  endtask

  // Power-up starts. The registers start as the simulator sets them (zeros,
  // ones, or random under +verilator+rand+reset+2), and nothing is judged
  // before the resets have acted. Both clocks run from the first fe_clk edge.
  // Each reset is held for its minimum length, reset_hold, counted from then.

  // Both resets together, released at the minimum length
  task automatic start_at_minimum();
    wait (fe_rose_at > 0.0);
    #(reset_hold);
    core_rst_n = 1'b1;
    release_fe_reset();
    settle(4);
    expect_port_cleared("after the power-up resets");
    monitors_on = 1'b1;
    expect_id();
  endtask

  // Each reset alone, one after the other and never together, so that the
  // crossing registers and the register handshake are never reset directly
  // and must be emptied by the link-hold handshake. The run starts with only
  // the first reset low.
  task automatic start_separately(input bit core_first);
    wait (fe_rose_at > 0.0);
    #(reset_hold);
    if (core_first) begin
      core_rst_n = 1'b1;
      settle(8);
      pulse_fe_reset();
    end else begin
      release_fe_reset();
      settle(8);
      pulse_core_reset();
    end
    settle(4);
    monitors_on = 1'b1;
    expect_id();
  endtask

  task automatic enable_capture();
    set_ctrl(CTRL_CAPTURE);
    wait_status_bit(STATUS_FE_READY, 1'b1, 200, "fe_ready");
  endtask

  localparam int TABLE_KEEP  = 0;
  localparam int TABLE_LOAD  = 1;
  localparam int TABLE_CHECK = 2;

  // Arms, raises the epoch at x[sample_index] and waits for snapshot_done.
  // Table writes or reads go on meanwhile, since they take about 80 us.
  task automatic capture_at(input int sample_index, input int table_action, output logic [31:0] tag);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    reg_write(ADDR_CMD, CMD_ARM);
    expect_status_bit(STATUS_ARMED, 1'b1, "after CMD.arm");
    capture_armed_at(sample_index, table_action, tag);
  endtask

  task automatic capture_armed_at(input int sample_index, input int table_action, output logic [31:0] tag);
    logic [31:0] irq_status;
    real         deadline;
    int          sent;
    int          predicted;
    bit          loose;
    sent = epochs_sent;
    fork
      epoch_at(sample_index);
    join_none
    if (table_action == TABLE_LOAD)
      load_table();
    else if (table_action == TABLE_CHECK)
      expect_table_host_words("during a capture");
    wait (epochs_sent != sent);
    predicted = predicted_sample;
    loose     = predicted_loose;
    $display("epoch at x[%0d]: n_e %0d by the bench's timing%s", sample_index, predicted, loose_note(loose));

    wait_status_bit(STATUS_CAPTURING, 1'b1, 10, "the capture");
    expect_status_bit(STATUS_ARMED, 1'b0, "in a capture");

    deadline = epoch_time + 1.1 * CAPTURE_SAMPLES * FE_PERIOD_NS;
    while (!irq && $realtime < deadline)
      @(posedge core_clk);
    if (!irq) begin
      fail("timeout: no snapshot_done within 1.1 ms of the epoch");
      tag = '0;
      return;
    end
    if ($realtime - epoch_time < (CAPTURE_SAMPLES - 64) * FE_PERIOD_NS)
      fail($sformatf("snapshot_done %0.1f us after the epoch, shorter than a capture", ($realtime - epoch_time) / 1000.0));
    reg_read(ADDR_IRQ_STATUS, irq_status);
    if (irq_status[3:0] !== IRQ_SNAPSHOT_DONE[3:0])
      fail($sformatf("IRQ_STATUS %h after a capture, expected 1", irq_status[3:0]));
    reg_read(ADDR_SNAPSHOT_TAG, tag);
    expect_epoch_sample(tag, predicted, loose, $sformatf("capture with the epoch at x[%0d]", sample_index));
    expect_status_bit(STATUS_READY, 1'b1, "after snapshot_done");
  endtask

  // A run is timed in core cycles from the acknowledgement of the start
  // write to the rise of irq, with only verify_done enabled.
  real run_started_at = 0.0;

  task automatic run_start();
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_IRQ_ENABLE, IRQ_VERIFY_DONE);
    reg_write(ADDR_CMD, CMD_START);
    run_started_at = ack_rose_at;
    expect_status_bit(STATUS_BUSY, 1'b1, "after CMD.start");
    if (!status_busy)
      fail("status_busy low in a run");
  endtask

  task automatic run_wait(input logic [31:0] irq_expected, output int cycles);
    logic [31:0] irq_status;
    while (!irq && $realtime - run_started_at < 4.0 * MAX_PASS_CYCLES * core_period)
      @(posedge core_clk);
    if (!irq) begin
      fail("timeout: no verify_done");
      cycles = 0;
      return;
    end
    cycles = int'((irq_rose_at - run_started_at) / core_period + 0.5);
    settle(2);
    if (status_busy)
      fail("status_busy still high after verify_done");
    reg_read(ADDR_IRQ_STATUS, irq_status);
    if (irq_status[3:0] !== irq_expected[3:0])
      fail($sformatf("IRQ_STATUS %h after a verify run, expected %h", irq_status[3:0], irq_expected[3:0]));
  endtask

  task automatic verify_run(output int cycles);
    run_start();
    run_wait(IRQ_VERIFY_DONE, cycles);
  endtask

  function automatic int expected_base(input int capture, input logic [31:0] tag);
    int n_e;
    int candidate;
    n_e       = 4 * int'(tag[31:2]) - int'(tag[1:0]);
    candidate = n_e - capture_epoch[capture];
    if (candidate < 0 || candidate >= candidates) begin
      fail($sformatf("capture %0d: SNAPSHOT_TAG %08h gives n_e %0d, outside E + 0 to E + %0d (E = %0d)",
                     capture, tag, n_e, candidates - 1, capture_epoch[capture]));
      return -1;
    end
    return (capture * candidates + candidate) * 64;
  endfunction

  // Reads the record result words and the result registers of the last run
  // and compares them with the expected words of the candidate that the tag
  // selects. Channels outside mask are skipped.
  task automatic compare_results(input int capture, input logic [31:0] tag, input logic [31:0] mask);
    logic [31:0] value;
    int          base;
    int          wrong = 0;
    base = expected_base(capture, tag);
    if (base < 0)
      return;
    if (expected_words[base + 51][31:0] !== tag)
      fail($sformatf("capture %0d: expected word 51 is %08h, SNAPSHOT_TAG %08h", capture, expected_words[base + 51][31:0], tag));

    for (int channel = 0; channel < CHANNELS; channel++)
      if (mask[channel])
        for (int word = 0; word < 4; word++) begin
          reg_read(10'(RECORD_BASE + RECORD_WORDS * channel + RESULT_WORD + word), value);
          if (value !== expected_words[base + 4 * channel + word][31:0]) begin
            if (wrong == 0)
              fail($sformatf("capture %0d channel %0d record word %0d: read %08h, expected %08h",
                             capture, channel, RESULT_WORD + word, value, expected_words[base + 4 * channel + word][31:0]));
            wrong++;
          end
        end
    if (wrong > 1)
      $display("error: capture %0d: %0d result words differ", capture, wrong);

    expect_reg(ADDR_ALARM,  expected_words[base + 48][31:0], '1, $sformatf("ALARM of capture %0d", capture));
    expect_reg(ADDR_FAULT,  expected_words[base + 49][31:0], '1, $sformatf("FAULT of capture %0d", capture));
    expect_reg(ADDR_PASSES, expected_words[base + 50][31:0], '1, $sformatf("PASSES of capture %0d", capture));
    $display("capture %0d: tag %08h, candidate %0d, %0d result words compared", capture, tag,
             base / 64 - capture * candidates, 4 * count_ones(mask & 32'hFFF));
  endtask

  // -------------------------------------------------------------------------
  // Results derived from the expected words
  // -------------------------------------------------------------------------

  // Half a cycle added to a carrier phase adds 4 to every table index p and
  // negates cos and sin, so all four accumulators of the channel change sign.
  // The statistic is formed again from the marker values and the prompt
  // correlation, and that is first checked against the model's own word 6.
  function automatic logic signed [32:0] projection(input logic signed [31:0] marker_i,
                                                    input logic signed [31:0] marker_q,
                                                    input logic [31:0] prompt);
    logic signed [32:0] product_i;
    logic signed [32:0] product_q;
    product_i = 33'(marker_i) * 33'($signed(prompt[15:0]));
    product_q = 33'(marker_q) * 33'($signed(prompt[31:16]));
    return product_i + product_q;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [127:0] derive_result(input int base, input int channel, input bit negate, input bit inject);
    logic [31:0]        words [4];
    logic [31:0]        prompt;
    logic signed [32:0] threshold;
    logic signed [31:0] marker_i;
    logic signed [31:0] marker_q;
    logic signed [31:0] other_i;
    logic signed [31:0] other_q;
    logic signed [32:0] statistic;
    for (int word = 0; word < 4; word++)
      words[word] = expected_words[base + 4 * channel + word][31:0];
    prompt    = table_image[RECORD_BASE + RECORD_WORDS * channel + 5][31:0];
    threshold = 33'($signed(setup_words[5][31:0]));
    marker_i  = 32'($signed(words[1][15:0]));
    marker_q  = 32'($signed(words[1][31:16]));
    other_i   = $signed(words[2]);
    other_q   = $signed(words[3]);

    statistic = projection(marker_i, marker_q, prompt);
    if (words[0][31:16] !== statistic[32:17] || words[0][2] !== (statistic < threshold))
      fail($sformatf("channel %0d: expected word 6 %08h does not follow from MI %0d, MQ %0d and prompt %08h",
                     channel, words[0], marker_i, marker_q, prompt));

    if (negate) begin
      marker_i = -marker_i;
      marker_q = -marker_q;
      other_i  = -other_i;
      other_q  = -other_q;
    end
    if (inject)
      marker_i = marker_i + 1;
    statistic = projection(marker_i, marker_q, prompt);
    words[0]  = {statistic[32:17], words[0][15:3], statistic < threshold, words[0][1] | inject, words[0][0]};
    words[1]  = {saturate16(marker_q), saturate16(marker_i)};
    words[2]  = other_i;
    words[3]  = other_q;
    return {words[3], words[2], words[1], words[0]};
  endfunction

  function automatic int nth_channel(input logic [31:0] mask, input int position);
    int seen = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (mask[channel]) begin
        if (seen == position)
          return channel;
        seen++;
      end
    return -1;
  endfunction

  // Compares the last run with capture 0's expected words, adjusted. The mask
  // must lie within the case's own.
  task automatic compare_derived(input logic [31:0] tag, input logic [31:0] mask, input bit negate,
                                 input int inject_channel, input string what);
    logic [127:0] derived;
    logic [31:0]  value;
    logic [31:0]  alarm;
    logic [31:0]  fault;
    int           base;
    int           wrong = 0;
    base = expected_base(0, tag);
    if (base < 0)
      return;
    alarm = '0;
    fault = '0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (mask[channel]) begin
        derived = derive_result(base, channel, negate, channel == inject_channel);
        alarm[channel] = derived[2];
        fault[channel] = derived[1];
        for (int word = 0; word < 4; word++) begin
          reg_read(10'(RECORD_BASE + RECORD_WORDS * channel + RESULT_WORD + word), value);
          if (value !== derived[32 * word +: 32]) begin
            if (wrong == 0)
              fail($sformatf("%s: channel %0d record word %0d: read %08h, expected %08h",
                             what, channel, RESULT_WORD + word, value, derived[32 * word +: 32]));
            wrong++;
          end
        end
      end
    if (wrong > 1)
      $display("error: %s: %0d result words differ", what, wrong);
    expect_reg(ADDR_ALARM,  alarm, '1, {"ALARM, ", what});
    expect_reg(ADDR_FAULT,  fault, '1, {"FAULT, ", what});
    expect_reg(ADDR_PASSES, 32'((count_ones(mask) + lanes - 1) / lanes), '1, {"PASSES, ", what});
    $display("%s: %0d result words compared", what, 4 * count_ones(mask));
  endtask

  task automatic wait_run_cycles(input int cycles);
    while ($realtime - run_started_at < cycles * core_period)
      @(posedge core_clk);
  endtask

  function automatic int run_age_at(input real time_ns);
    return int'((time_ns - run_started_at) / core_period + 0.5);
  endfunction

  // Capture k of the loaded case, then its verify run and the comparison.
  task automatic capture_and_verify(input int capture, input int table_action, output int cycles);
    logic [31:0] tag;
    capture_at(capture_epoch[capture], table_action, tag);
    if (residue_mask[capture])
      set_ctrl(ctrl_value | CTRL_RESIDUE);
    verify_run(cycles);
    if (residue_mask[capture])
      expect_reg(ADDR_CTRL, ctrl_value & ~CTRL_RESIDUE, '1, "CTRL after a run with residue_test");
    ctrl_value &= ~CTRL_RESIDUE;
    compare_results(capture, tag, case_mask);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  // -------------------------------------------------------------------------
  // Case runs
  // -------------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] tag;
    logic [31:0] passes;
    logic [31:0] status;
    logic [31:0] shifted_mask;
    int          cycles;
    int          pass_count;
    int          written_at;
    load_case("workload");
    start_stream();
    write_setup();
    enable_capture();
    capture_at(capture_epoch[0], TABLE_LOAD, tag);
    verify_run(cycles);
    compare_results(0, tag, case_mask);
    reg_read(ADDR_PASSES, passes);
    expect_id();
    expect_outputs("after the workload run");
    $display("FIGURE verify_cycles %0d", cycles);
    $display("FIGURE verify_passes %0d", passes[3:0]);
    $display("FIGURE lanes %0d", lanes);
    pass_count = int'(passes[3:0]);

    // residue_test written in a run
    // Set in the first pass, it goes to lane 0 of the second. Set again in
    // the last pass, it waits for the next run. A pass lasts at least
    // SNAPSHOT_WORDS and at most MAX_PASS_CYCLES cycles.
    run_start();
    wait_run_cycles(SNAPSHOT_WORDS / 2);
    set_ctrl(ctrl_value | CTRL_RESIDUE);
    written_at = run_age_at(ack_rose_at);
    if (written_at >= SNAPSHOT_WORDS)
      fail($sformatf("residue_test written %0d cycles into the run, after the first pass may have ended", written_at));
    expect_reg(ADDR_CTRL, ctrl_value, '1, "CTRL with residue_test pending in the first pass");
    wait_run_cycles((pass_count - 1) * MAX_PASS_CYCLES + SNAPSHOT_WORDS / 4);
    set_ctrl(ctrl_value | CTRL_RESIDUE);
    written_at = run_age_at(ack_rose_at);
    reg_read(ADDR_STATUS, status);
    if (written_at >= pass_count * SNAPSHOT_WORDS || !status[STATUS_BUSY])
      fail($sformatf("residue_test written %0d cycles into the run, after the last pass may have ended", written_at));
    run_wait(IRQ_VERIFY_DONE, cycles);
    expect_reg(ADDR_CTRL, ctrl_value, '1, "CTRL after a run, with residue_test written in its last pass");
    compare_derived(tag, case_mask, 1'b0, nth_channel(case_mask, lanes), "residue_test written in the first pass");

    // Carriers turned by half a cycle
    for (int channel = 0; channel < CHANNELS; channel++)
      reg_write(10'(RECORD_BASE + RECORD_WORDS * channel + 3), table_image[RECORD_BASE + RECORD_WORDS * channel + 3][31:0] ^ 32'h8000_0000);
    verify_run(cycles);
    ctrl_value &= ~CTRL_RESIDUE;
    expect_reg(ADDR_CTRL, ctrl_value, '1, "CTRL after the run that took residue_test");
    compare_derived(tag, case_mask, 1'b1, nth_channel(case_mask, 0), "carriers turned by half a cycle");

    // Lowest channel left out, every other one lane down
    for (int channel = 0; channel < CHANNELS; channel++)
      reg_write(10'(RECORD_BASE + RECORD_WORDS * channel + 3), table_image[RECORD_BASE + RECORD_WORDS * channel + 3][31:0]);
    shifted_mask = case_mask & ~(32'h1 << nth_channel(case_mask, 0));
    reg_write(ADDR_CHANNEL_MASK, shifted_mask);
    verify_run(cycles);
    compare_derived(tag, shifted_mask, 1'b0, -1, "lowest channel left out");
    reg_write(ADDR_CHANNEL_MASK, case_mask);
  endtask

  // The markers case, then again with its lowest one, two and three channels
  // left out, so that the others are replayed in every lane.
  task automatic test_markers();
    logic [31:0] tag;
    logic [31:0] mask;
    int          cycles;
    load_case("markers");
    start_stream();
    write_setup();
    enable_capture();
    capture_at(capture_epoch[0], TABLE_LOAD, tag);
    verify_run(cycles);
    compare_results(0, tag, case_mask);
    mask = case_mask;
    for (int shift = 1; shift < lanes; shift++) begin
      mask &= ~(32'h1 << nth_channel(mask, 0));
      reg_write(ADDR_CHANNEL_MASK, mask);
      verify_run(cycles);
      compare_derived(tag, mask, 1'b0, -1, $sformatf("mask %03h", mask[11:0]));
    end
    expect_outputs("after the last run");
  endtask

  task automatic test_case_captures(input string name);
    int cycles;
    load_case(name);
    start_stream();
    write_setup();
    enable_capture();
    for (int capture = 0; capture < captures; capture++) begin
      capture_and_verify(capture, capture == 0 ? TABLE_LOAD : TABLE_KEEP, cycles);
      $display("capture %0d: verify run of %0d cycles", capture, cycles);
    end
    expect_outputs("after the last run");
  endtask

  // -------------------------------------------------------------------------
  // Replay runs
  // -------------------------------------------------------------------------

  // tests/cases/lockstep and tests/cases/pass_start_push hold verify runs on
  // the snapshot of the workload case, one after the other: a table image,
  // 16 setup words and the expected words of NC candidates per run. Words 52
  // to 55 of an expected block give PASSES with LANES = 4 to 7.
  localparam int REPLAY_RUNS      = 32;
  localparam int LANE_PASSES_WORD = 52;

  logic [32:0] replay_tables   [0:REPLAY_RUNS*TABLE_WORDS-1];
  logic [32:0] replay_setups   [0:REPLAY_RUNS*16-1];
  logic [32:0] replay_expected [0:REPLAY_RUNS*16*64-1];
  int          replay_runs = 0;
  int          replay_first [0:REPLAY_RUNS-1];
  string       replay_name = "";

  task automatic load_replay(input string name);
    string folder;
    int    words;
    int    count;
    replay_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < REPLAY_RUNS * TABLE_WORDS; index++)
      replay_tables[index] = 33'h1_0000_0000;
    for (int index = 0; index < REPLAY_RUNS * 16; index++)
      replay_setups[index] = 33'h1_0000_0000;
    for (int index = 0; index < REPLAY_RUNS * 16 * 64; index++)
      replay_expected[index] = 33'h1_0000_0000;
    $readmemh({folder, "table.hex"}, replay_tables);
    $readmemh({folder, "setup.hex"}, replay_setups);
    $readmemh({folder, "expected.hex"}, replay_expected);

    replay_runs = 0;
    while (replay_runs < REPLAY_RUNS && !replay_setups[16 * replay_runs + 15][32])
      replay_runs++;
    if (replay_runs == 0)
      fail($sformatf("%ssetup.hex holds no run", folder));
    words = 0;
    for (int run = 0; run < replay_runs; run++) begin
      replay_first[run] = words;
      count = int'(replay_setups[16 * run + 12][31:0]);
      if (count < 1 || count > 16) begin
        fail($sformatf("%ssetup.hex: run %0d has %0d candidates", folder, run, count));
        break;
      end
      words += 64 * count;
      if (replay_tables[TABLE_WORDS * run + TABLE_WORDS - 1][32])
        fail($sformatf("%stable.hex has no table for run %0d", folder, run));
      if (replay_expected[words - 1][32])
        fail($sformatf("%sexpected.hex has too few words for run %0d", folder, run));
    end
    if (failures != 0)
      finish_run();
    $display("%s: %0d runs", name, replay_runs);
  endtask

  // Makes a replay run the loaded case: table image, setup and expected words.
  task automatic select_replay_run(input int run);
    for (int word = 0; word < TABLE_WORDS; word++)
      table_image[word] = replay_tables[TABLE_WORDS * run + word];
    for (int word = 0; word < 16; word++)
      setup_words[word] = replay_setups[16 * run + word];
    case_mask        = setup_words[6][31:0];
    captures         = int'(setup_words[7][31:0]);
    capture_epoch[0] = int'(setup_words[8][31:0]);
    candidates       = int'(setup_words[12][31:0]);
    residue_mask     = setup_words[13][31:0];
    for (int word = 0; word < 64 * candidates; word++)
      expected_words[word] = replay_expected[replay_first[run] + word];
  endtask

  // Compares every channel of the run, and ALARM, FAULT and PASSES, with the
  // expected words of the candidate that the tag selects, PASSES with the
  // lane count of the design. Returns the number of wrong channels, or
  // CHANNELS + 1 for a wrong register alone.
  task automatic compare_replay(input int run, input logic [31:0] tag, output int wrong);
    logic [31:0] value [4];
    logic [31:0] alarm;
    logic [31:0] fault;
    logic [31:0] passes;
    logic [31:0] expected_passes;
    string       channels;
    bit          differs;
    int          base;
    wrong    = 0;
    channels = "";
    base     = expected_base(0, tag);
    if (base < 0)
      return;
    if (expected_words[base + 51][31:0] !== tag)
      fail($sformatf("%s run %0d: expected word 51 is %08h, SNAPSHOT_TAG %08h", replay_name, run, expected_words[base + 51][31:0], tag));

    for (int channel = 0; channel < CHANNELS; channel++)
      if (case_mask[channel]) begin
        differs = 1'b0;
        for (int word = 0; word < 4; word++) begin
          reg_read(10'(RECORD_BASE + RECORD_WORDS * channel + RESULT_WORD + word), value[word]);
          differs |= value[word] !== expected_words[base + 4 * channel + word][31:0];
        end
        if (differs) begin
          wrong++;
          channels = {channels, $sformatf(" %0d", channel)};
          $display("error: %s run %0d channel %0d: words 6 to 9 read %08h %08h %08h %08h, expected %08h %08h %08h %08h",
                   replay_name, run, channel, value[0], value[1], value[2], value[3],
                   expected_words[base + 4 * channel][31:0], expected_words[base + 4 * channel + 1][31:0],
                   expected_words[base + 4 * channel + 2][31:0], expected_words[base + 4 * channel + 3][31:0]);
        end
      end

    reg_read(ADDR_ALARM, alarm);
    reg_read(ADDR_FAULT, fault);
    reg_read(ADDR_PASSES, passes);
    expected_passes = expected_words[base + LANE_PASSES_WORD + lanes - 4][31:0];
    if (alarm !== expected_words[base + 48][31:0] || fault !== expected_words[base + 49][31:0]
        || passes !== expected_passes) begin
      $display("error: %s run %0d: ALARM %08h FAULT %08h PASSES %08h, expected %08h %08h %08h",
               replay_name, run, alarm, fault, passes, expected_words[base + 48][31:0], expected_words[base + 49][31:0],
               expected_passes);
      if (wrong == 0)
        wrong = CHANNELS + 1;
    end
    $display("%s run %0d: key %08h%08h%08h%08h, EPOCH_DATA %08h, candidate %0d, FAULT %03h, %0d channels, %0d wrong%s",
             replay_name, run, setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], setup_words[3][31:0],
             setup_words[4][31:0], base / 64, fault[11:0], count_ones(case_mask & 32'hFFF),
             wrong > CHANNELS ? 0 : wrong, channels);
  endtask

  // Every run replays one capture of the workload stimulus with its own
  // table, key and EPOCH_DATA. All runs are compared before the test fails.
  // Each pass_start_push run makes one lane take a next-pass marker in the
  // pass_start cycle, with four lanes only, and the bench cannot see that.
  task automatic test_replay(input string name);
    logic [31:0] tag;
    int          epoch;
    int          cycles;
    int          wrong;
    int          wrong_runs;
    int          wrong_channels;
    string       summary;
    load_case("workload");
    epoch = capture_epoch[0];
    load_replay(name);
    start_stream();
    if (lanes != LANES)
      fail($sformatf("ID reports %0d lanes, the bench is built for %0d", lanes, LANES));
    enable_capture();
    select_replay_run(0);
    capture_at(epoch, TABLE_LOAD, tag);
    wrong_runs     = 0;
    wrong_channels = 0;
    summary        = "";
    for (int run = 0; run < replay_runs; run++) begin
      select_replay_run(run);
      if (captures != 1 || capture_epoch[0] != epoch || residue_mask != 0) begin
        fail($sformatf("%s run %0d: setup for %0d capture(s) at x[%0d], residue mask %h; the capture is one at x[%0d]",
                       name, run, captures, capture_epoch[0], residue_mask, epoch));
        continue;
      end
      if (run > 0)
        load_table();
      write_setup();
      verify_run(cycles);
      $display("%s run %0d: verify run of %0d cycles", name, run, cycles);
      compare_replay(run, tag, wrong);
      if (wrong > 0) begin
        wrong_runs++;
        wrong_channels += wrong > CHANNELS ? 0 : wrong;
        summary = {summary, $sformatf(" %0d", run)};
      end
    end
    $display("%s: %0d of %0d runs wrong, %0d channels wrong, LANES %0d", name, wrong_runs, replay_runs,
             wrong_channels, lanes);
    if (wrong_runs > 0)
      fail($sformatf("%s: %0d of %0d runs wrong (runs%s), %0d channels wrong", name, wrong_runs, replay_runs,
                     summary, wrong_channels));
    expect_outputs("after the last run");
  endtask

  // -------------------------------------------------------------------------
  // Register behaviour
  // -------------------------------------------------------------------------

  function automatic logic [31:0] table_pattern(input int word, input bit inverted);
    logic [31:0] value;
    value = 32'(word) * 32'h9E37_79B9 ^ {7'(word), 16'h5A3C, 9'(word)};
    return inverted ? ~value : value;
  endfunction

  // The clear is requested at a fixed phase of core_clk, two cycles after the
  // edge that the epoch's delay counts from, so each step of delay moves the
  // new lost event by one cycle against the clear.
  task automatic clear_against_event(input int delay, output bit ended_set, output bit fell);
    logic [31:0] irq_status;
    reg_write(ADDR_CMD, CMD_ARM);
    if (reg_ack)
      fail("reg_ack is high before a new request");
    @(posedge core_clk);
    irq_fell  = 1'b0;
    irq_watch = 1'b1;
    fork
      begin
        repeat (delay) @(posedge core_clk);
        pulse_epoch();
      end
      begin
        repeat (2) @(posedge core_clk);
        #(1.5);
        reg_we    = 1'b1;
        reg_addr  = ADDR_IRQ_STATUS;
        reg_wdata = IRQ_LOST;
        #(0.5);
        reg_req = 1'b1;
        host_wait_ack("clear of lost");
        if (reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %08h at the acknowledgement of the clear of lost", reg_rdata));
        host_drop();
        host_wait_release("clear of lost");
      end
    join
    settle(4);
    irq_watch = 1'b0;
    fell      = irq_fell;
    reg_read(ADDR_IRQ_STATUS, irq_status);
    ended_set = irq_status[3];
    expect_status_bit(STATUS_ARMED, 1'b0, "after an armed epoch with capture disabled");
  endtask

  // The first delay that leaves lost set is the one whose event meets the
  // clear, provided irq falls one delay later. At that delay irq must never
  // fall, because the event wins.
  task automatic clear_against_event_sweep();
    localparam int DELAYS = 6;
    bit    ended_set [DELAYS];
    bit    fell      [DELAYS];
    int    meeting;
    string pattern;
    reg_write(ADDR_IRQ_ENABLE, IRQ_LOST);
    reg_write(ADDR_CMD, CMD_ARM);
    pulse_epoch();
    settle(4);
    expect_reg(ADDR_IRQ_STATUS, IRQ_LOST, '1, "IRQ_STATUS before the clear sweep");
    meeting = -1;
    pattern = "";
    for (int delay = 0; delay < DELAYS; delay++) begin
      clear_against_event(delay, ended_set[delay], fell[delay]);
      pattern = {pattern, $sformatf(" %0d", delay), ended_set[delay] ? "s" : "c"};
      if (fell[delay])
        pattern = {pattern, "/"};
      if (ended_set[delay] && meeting < 0)
        meeting = delay;
      if (!ended_set[delay]) begin
        reg_write(ADDR_CMD, CMD_ARM);
        pulse_epoch();
        settle(4);
      end
    end
    $display("clear of lost against a lost event, by delay (c cleared, s set, / irq fell):%s", pattern);
    if (meeting <= 0 || meeting >= DELAYS - 1)
      fail($sformatf("the clear sweep does not bracket the cycle of the clear:%s", pattern));
    else begin
      for (int delay = meeting; delay < DELAYS; delay++)
        if (!ended_set[delay])
          fail($sformatf("lost cleared by an earlier clear at delay %0d:%s", delay, pattern));
      if (fell[meeting])
        fail($sformatf("irq fell when the clear met a new lost event, the event must win:%s", pattern));
      if (!fell[meeting + 1])
        fail($sformatf("irq did not fall for a lost event one cycle after the clear:%s", pattern));
    end
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
  endtask

  task automatic test_registers();
    logic [9:0]  rw_address [0:4];
    logic [31:0] rw_mask    [0:4];
    logic [31:0] rw_value   [0:4];
    logic [9:0]  ro_address [0:5];
    logic [9:0]  unlisted   [0:23];
    logic [31:0] patterns   [0:3];

    rw_address = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_CHANNEL_MASK, ADDR_THRESHOLD, ADDR_EPOCH_DATA};
    rw_mask    = '{32'h7, 32'hF, 32'hFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    ro_address = '{ADDR_ID, ADDR_STATUS, ADDR_PASSES, ADDR_ALARM, ADDR_FAULT, ADDR_SNAPSHOT_TAG};
    unlisted   = '{10'h20D, 10'h20E, 10'h20F, 10'h214, 10'h217, 10'h21F, 10'h220, 10'h221,
                   10'h227, 10'h240, 10'h246, 10'h280, 10'h288, 10'h2FF, 10'h300, 10'h301,
                   10'h302, 10'h306, 10'h307, 10'h308, 10'h30C, 10'h310, 10'h311, 10'h3FF};
    patterns   = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};

    start_stream();
    expect_reset_values("after reset");
    expect_outputs("after reset");

    // Read-write registers
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int index = 0; index < 5; index++) begin
        rw_value[index] = patterns[pattern] ^ (32'h0101_0101 << index);
        reg_write(rw_address[index], rw_value[index]);
      end
      for (int index = 0; index < 5; index++)
        expect_reg(rw_address[index], rw_value[index], rw_mask[index], "read-write register");
    end
    rw_value[0] = 32'h0;
    set_ctrl(rw_value[0]);
    wait_status_bit(STATUS_FE_READY, 1'b0, 100, "fe_ready low with capture disabled");

    // Write-only and read-only registers
    for (int word = 0; word < 4; word++) begin
      reg_write(ADDR_KEY0 + 10'(word), 32'hC001_D00D ^ 32'(word));
      expect_reg(ADDR_KEY0 + 10'(word), 32'h0, '1, "KEY");
    end
    reg_write(ADDR_CMD, 32'h0);
    expect_reg(ADDR_CMD, 32'h0, '1, "CMD");
    for (int index = 0; index < 6; index++)
      reg_write(ro_address[index], 32'hFFFF_FFFF);
    expect_id();
    for (int index = 1; index < 6; index++)
      expect_reg(ro_address[index], 32'h0, '1, "read-only register after a write");

    // Unlisted addresses
    for (int index = 0; index < 24; index++) begin
      reg_write(unlisted[index], 32'hFFFF_FFFF);
      expect_reg(unlisted[index], 32'h0, '1, $sformatf("unlisted address %03h", unlisted[index]));
    end
    for (int index = 0; index < 5; index++)
      expect_reg(rw_address[index], rw_value[index], rw_mask[index], "register after writes to unlisted addresses");
    for (int index = 1; index < 6; index++)
      expect_reg(ro_address[index], 32'h0, '1, "register after writes to unlisted addresses");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after writes to unlisted addresses");

    // Channel table walk
    for (int word = 0; word < TABLE_WORDS; word++)
      reg_write(10'(word), table_pattern(word, 1'b0));
    for (int word = 0; word < TABLE_WORDS; word++)
      expect_reg(10'(word), table_pattern(word, 1'b0), '1, $sformatf("table word %0d", word));
    for (int word = 0; word < TABLE_WORDS; word += 17)
      reg_write(10'(word), table_pattern(word, 1'b1));
    for (int word = 0; word < TABLE_WORDS; word++)
      expect_reg(10'(word), table_pattern(word, word % 17 == 0), '1, $sformatf("table word %0d", word));

    // Epoch while not armed
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    enable_capture();
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_FE_READY, '1, "STATUS after an epoch while not armed");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after an epoch while not armed");

    // CMD.start with no snapshot
    reg_write(ADDR_CMD, CMD_START);
    settle(40);
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_FE_READY, '1, "STATUS after CMD.start with no snapshot");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after CMD.start with no snapshot");
    expect_reg(ADDR_PASSES, 32'h0, '1, "PASSES after CMD.start with no snapshot");

    // Arm with capture disabled: the epoch is lost
    set_ctrl(32'h0);
    wait_status_bit(STATUS_FE_READY, 1'b0, 100, "fe_ready low with capture disabled");
    reg_write(ADDR_CMD, CMD_ARM | CMD_START);
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_ARMED, '1, "STATUS after arm and start together");
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_IRQ_STATUS, IRQ_LOST, '1, "IRQ_STATUS after an armed epoch with capture disabled");
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after the lost epoch");
    if (irq)
      fail("irq high with IRQ_ENABLE 0");
    expect_outputs("after a lost epoch");

    // Interrupt enables
    reg_write(ADDR_IRQ_ENABLE, IRQ_LOST);
    settle(3);
    if (!irq)
      fail("irq low with IRQ_STATUS.lost enabled");
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL & ~IRQ_LOST);
    settle(3);
    if (irq)
      fail("irq high with IRQ_STATUS.lost not enabled");
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    settle(3);
    if (!irq)
      fail("irq low with all enables set");

    // Write one to clear
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL & ~IRQ_LOST);
    expect_reg(ADDR_IRQ_STATUS, IRQ_LOST, '1, "IRQ_STATUS after clearing other bits");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    expect_reg(ADDR_IRQ_STATUS, IRQ_LOST, '1, "IRQ_STATUS after writing 0");
    reg_write(ADDR_IRQ_STATUS, IRQ_LOST);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after clearing lost");
    settle(3);
    if (irq)
      fail("irq high after IRQ_STATUS is cleared");

    // An arm covers one epoch only
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a second epoch on one arm");

    // Two arms, one epoch
    reg_write(ADDR_CMD, CMD_ARM);
    reg_write(ADDR_CMD, CMD_ARM);
    expect_status_bit(STATUS_ARMED, 1'b1, "after two arms");
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_IRQ_STATUS, IRQ_LOST, '1, "IRQ_STATUS after an epoch on two arms");
    expect_status_bit(STATUS_ARMED, 1'b0, "after an epoch on two arms");
    reg_write(ADDR_IRQ_STATUS, IRQ_LOST);
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a second epoch on two arms");

    // Write one to clear against a new event
    clear_against_event_sweep();

    // Capture started, then disabled: lost
    enable_capture();
    reg_write(ADDR_CMD, CMD_ARM);
    pulse_epoch();
    wait_status_bit(STATUS_CAPTURING, 1'b1, 10, "a capture");
    expect_reg(ADDR_STATUS, (32'h1 << STATUS_CAPTURING) | (32'h1 << STATUS_FE_READY), '1, "STATUS in a capture");
    expect_outputs("in a capture");
    settle(400);
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after an epoch in a capture");
    set_ctrl(32'h0);
    wait_status_bit(STATUS_CAPTURING, 1'b0, 100, "the capture to stop");
    wait_status_bit(STATUS_FE_READY, 1'b0, 100, "fe_ready low with capture disabled");
    expect_reg(ADDR_IRQ_STATUS, IRQ_LOST, '1, "IRQ_STATUS after capture_enable is cleared in a capture");
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after an aborted capture");
    expect_reg(ADDR_SNAPSHOT_TAG, 32'h0, '1, "SNAPSHOT_TAG after an aborted capture");
    expect_outputs("after an aborted capture");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after an epoch once the arm is used");
    expect_outputs("after the register checks");

    // Scan shift, then both resets. The port checks are off while scan_clk
    // clocks every register, since the outputs then carry shifted data.
    monitors_on = 1'b0;
    scan_mode   = 1'b1;
    scan_en     = 1'b1;
    for (int shift = 0; shift < 24; shift++) begin
      scan_in = next_random()[7:0];
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
    scan_en = 1'b0;
    #(SCAN_PERIOD_NS);
    scan_mode = 1'b0;
    scan_in   = 8'h0;
    pulse_both_resets();
    settle(4);
    monitors_on = 1'b1;
    expect_reset_values("after scan shift and both resets");
    expect_outputs("after scan shift and both resets");
  endtask

  // -------------------------------------------------------------------------
  // Host writes during a run
  // -------------------------------------------------------------------------

  localparam logic [31:0] STAGED_MASK = 32'h092;

  task automatic write_staged(input bit restore);
    for (int word = 0; word < 4; word++)
      reg_write(ADDR_KEY0 + 10'(word), restore ? setup_words[word][31:0] : ~setup_words[word][31:0]);
    reg_write(ADDR_EPOCH_DATA, restore ? setup_words[4][31:0] : setup_words[4][31:0] ^ 32'h0F0F_1234);
    reg_write(ADDR_THRESHOLD, restore ? setup_words[5][31:0] : 32'h7FFF_FFFF);
    reg_write(ADDR_CHANNEL_MASK, restore ? case_mask : STAGED_MASK);
  endtask

  task automatic test_run_writes();
    logic [31:0] tag;
    logic [31:0] value;
    logic [31:0] status;
    int          cycles;
    int          base;
    int          changed;
    load_case("workload");
    start_stream();
    write_setup();
    enable_capture();
    capture_at(capture_epoch[0], TABLE_LOAD, tag);

    // Run on the case settings, with result words and staged settings written meanwhile
    run_start();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int word = 0; word < 4; word++)
        reg_write(10'(RECORD_BASE + RECORD_WORDS * channel + RESULT_WORD + word), 32'hDEAD_0000 | 32'(channel << 8) | 32'(word));
    write_staged(1'b0);

    // Host words read back in the run
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_table_word(32 * channel, "read in a run");
      expect_table_word(32 * channel + 31, "read in a run");
      for (int word = 0; word < RESULT_WORD; word++)
        expect_table_word(RECORD_BASE + RECORD_WORDS * channel + word, "read in a run");
    end
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY])
      fail("the run ended before the host accesses did; they did not overlap it");
    run_wait(IRQ_VERIFY_DONE, cycles);
    compare_results(0, tag, case_mask);
    expect_reg(ADDR_THRESHOLD, 32'h7FFF_FFFF, '1, "staged THRESHOLD");
    expect_reg(ADDR_CHANNEL_MASK, STAGED_MASK, '1, "staged CHANNEL_MASK");
    expect_reg(ADDR_EPOCH_DATA, setup_words[4][31:0] ^ 32'h0F0F_1234, '1, "staged EPOCH_DATA");

    // Run on the staged settings, with the case settings written back meanwhile
    run_start();
    write_staged(1'b1);
    run_wait(IRQ_VERIFY_DONE, cycles);
    base = expected_base(0, tag);
    if (base >= 0) begin
      expect_reg(ADDR_PASSES, 32'((count_ones(STAGED_MASK) + lanes - 1) / lanes), '1, "PASSES of the staged mask");
      expect_reg(ADDR_ALARM, STAGED_MASK, '1, "ALARM with the staged THRESHOLD");
      expect_reg(ADDR_FAULT, 32'h0, '1, "FAULT of the staged run");
      changed = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int word = 0; word < 4; word++) begin
          reg_read(10'(RECORD_BASE + RECORD_WORDS * channel + RESULT_WORD + word), value);
          if (!STAGED_MASK[channel]) begin
            if (value !== expected_words[base + 4 * channel + word][31:0])
              fail($sformatf("channel %0d record word %0d changed by a run without it: %08h", channel, RESULT_WORD + word, value));
          end else if (word == 0) begin
            if (value[2:0] !== 3'b101)
              fail($sformatf("channel %0d record word 6 is %08h, expected done and alarm", channel, value));
          end else if (value !== expected_words[base + 4 * channel + word][31:0])
            changed++;
        end
      if (changed == 0)
        fail("the staged KEY and EPOCH_DATA changed no result of the staged run");
    end

    // Run on the settings written back
    verify_run(cycles);
    compare_results(0, tag, case_mask);
  endtask

  // -------------------------------------------------------------------------
  // Banks, overrun and lost
  // -------------------------------------------------------------------------

  task automatic wait_irq_status(input logic [31:0] bits, input real limit_ns, input string what);
    logic [31:0] irq_status;
    real         deadline;
    deadline   = $realtime + limit_ns;
    irq_status = '0;
    while ((irq_status & bits) == 0 && $realtime < deadline)
      reg_read(ADDR_IRQ_STATUS, irq_status);
    if ((irq_status & bits) == 0)
      fail($sformatf("timeout: waiting for %s", what));
  endtask

  task automatic test_banks();
    logic [31:0] first_tag;
    logic [31:0] second_tag;
    logic [31:0] status;
    logic [31:0] irq_status;
    int          second_index;
    real         second_time;
    int          second_predicted;
    bit          second_loose;
    real         third_time;
    int          cycles;
    load_case("workload");
    start_stream();
    write_setup();
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);

    // Lost: armed with capture disabled
    expect_status_bit(STATUS_FE_READY, 1'b0, "with capture disabled");
    reg_write(ADDR_CMD, CMD_ARM);
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_IRQ_STATUS, IRQ_LOST, '1, "IRQ_STATUS after an armed epoch with capture disabled");
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after the lost epoch");

    // First snapshot
    enable_capture();
    capture_at(capture_epoch[0], TABLE_LOAD, first_tag);

    // Second capture, with a run of the first snapshot shortly before it completes
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_CMD, CMD_ARM);
    pulse_epoch();
    second_index     = epoch_index;
    second_time      = epoch_time;
    second_predicted = predicted_sample;
    second_loose     = predicted_loose;
    wait_status_bit(STATUS_CAPTURING, 1'b1, 10, "the second capture");
    expect_status_bit(STATUS_ARMED, 1'b0, "in the second capture");
    settle(500);

    // Arm pending through an epoch in a capture
    reg_write(ADDR_CMD, CMD_ARM);
    expect_reg(ADDR_STATUS, (32'h1 << STATUS_ARMED) | (32'h1 << STATUS_CAPTURING), (32'h1 << STATUS_ARMED) | (32'h1 << STATUS_CAPTURING),
               "STATUS after an arm in a capture");
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after an epoch in a capture");
    expect_reg(ADDR_STATUS, (32'h1 << STATUS_ARMED) | (32'h1 << STATUS_CAPTURING), (32'h1 << STATUS_ARMED) | (32'h1 << STATUS_CAPTURING),
               "STATUS after an epoch in a capture, with an arm pending");
    set_ctrl(CTRL_CAPTURE | CTRL_AUTO_START);
    while ($realtime < second_time + CAPTURE_SAMPLES * FE_PERIOD_NS - 25000.0)
      settle(100);
    expect_status_bit(STATUS_CAPTURING, 1'b1, "shortly before the second capture completes");
    run_start();
    reg_write(ADDR_CMD, CMD_START);
    wait_irq_status(IRQ_SNAPSHOT_DONE, 60000.0, "snapshot_done of the second capture");
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY])
      fail("the run ended before the second capture completed, so the overlap was not tested");
    reg_read(ADDR_SNAPSHOT_TAG, second_tag);
    expect_epoch_sample(second_tag, second_predicted, second_loose,
                        $sformatf("second capture, epoch at x[%0d]", second_index));
    expect_status_bit(STATUS_ARMED, 1'b1, "after the second capture, with an arm pending");

    // Overrun on the pending arm: the next capture would go to the bank being replayed
    pulse_epoch();
    settle(10);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_IRQ_STATUS, irq_status);
    if (!status[STATUS_BUSY])
      fail("the run ended before the overrun epoch");
    if (status[STATUS_ARMED] || status[STATUS_CAPTURING] || !status[STATUS_OVERRUN])
      fail($sformatf("STATUS %02h after an epoch into the bank being replayed", status[7:0]));
    if (irq_status[3:0] !== (IRQ_SNAPSHOT_DONE | IRQ_OVERRUN))
      fail($sformatf("IRQ_STATUS %h after an epoch into the bank being replayed, expected 5", irq_status[3:0]));
    if (!status_overrun)
      fail("status_overrun low after an overrun");
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_IRQ_STATUS, IRQ_SNAPSHOT_DONE | IRQ_OVERRUN, '1, "IRQ_STATUS after an epoch once the pending arm is used");
    expect_status_bit(STATUS_ARMED, 1'b0, "after an epoch once the pending arm is used");

    // Run ends on its own bank, auto_start and the second start ignored
    run_wait(IRQ_SNAPSHOT_DONE | IRQ_VERIFY_DONE | IRQ_OVERRUN, cycles);
    compare_results(0, first_tag, case_mask);
    expect_reg(ADDR_SNAPSHOT_TAG, second_tag, '1, "SNAPSHOT_TAG after the run");
    settle(20);
    expect_status_bit(STATUS_BUSY, 1'b0, "after the run, with auto_start at the second snapshot_done");
    expect_outputs("after the overrun");
    reg_write(ADDR_IRQ_STATUS, IRQ_OVERRUN);
    settle(3);
    if (status_overrun)
      fail("status_overrun high after IRQ_STATUS.overrun is cleared");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Lost: capture disabled in a capture
    set_ctrl(CTRL_CAPTURE);
    reg_write(ADDR_CMD, CMD_ARM);
    pulse_epoch();
    third_time = epoch_time;
    wait_status_bit(STATUS_CAPTURING, 1'b1, 10, "the third capture");
    settle(1500);
    set_ctrl(32'h0);
    wait_status_bit(STATUS_CAPTURING, 1'b0, 100, "the capture to stop");
    expect_reg(ADDR_IRQ_STATUS, IRQ_LOST, '1, "IRQ_STATUS after capture_enable is cleared in a capture");
    expect_status_bit(STATUS_READY, 1'b1, "after the aborted capture");
    expect_reg(ADDR_SNAPSHOT_TAG, second_tag, '1, "SNAPSHOT_TAG after the aborted capture");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Capture after an aborted one
    // The epoch waits until the aborted capture would have ended, since the
    // front end may still be delivering its words until then.
    enable_capture();
    while ($realtime < third_time + 1.1 * CAPTURE_SAMPLES * FE_PERIOD_NS)
      settle(100);
    reg_write(ADDR_CMD, CMD_ARM);
    pulse_epoch();
    wait_status_bit(STATUS_CAPTURING, 1'b1, 10, "a capture after an aborted one");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after an epoch following an aborted capture");
    expect_status_bit(STATUS_ARMED, 1'b0, "in the capture after an aborted one");

    // Lost: front end in reset, aborting the capture as well
    reg_write(ADDR_CMD, CMD_ARM);
    fe_rst_n = 1'b0;
    second_time = $realtime;
    wait_status_bit(STATUS_FE_READY, 1'b0, 20, "fe_ready low in a front-end reset");
    pulse_epoch();
    settle(10);
    expect_reg(ADDR_IRQ_STATUS, IRQ_LOST, '1, "IRQ_STATUS after an armed epoch in a front-end reset");
    expect_status_bit(STATUS_ARMED, 1'b0, "after the lost epoch");
    if ($realtime < second_time + reset_hold)
      #(second_time + reset_hold - $realtime);
    release_fe_reset();
    wait_status_bit(STATUS_FE_READY, 1'b1, 200, "fe_ready after the front-end reset");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Arm and start together: a run on the newest snapshot, then a capture
    reg_write(ADDR_IRQ_ENABLE, IRQ_VERIFY_DONE);
    reg_write(ADDR_CMD, CMD_ARM | CMD_START);
    run_started_at = ack_rose_at;
    expect_reg(ADDR_STATUS, (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_ARMED), (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_ARMED),
               "STATUS after arm and start together");
    run_wait(IRQ_VERIFY_DONE, cycles);
    expect_reg(ADDR_PASSES, expected_words[50][31:0], '1, "PASSES of a run on the second snapshot");
    expect_reg(ADDR_SNAPSHOT_TAG, second_tag, '1, "SNAPSHOT_TAG after the run");
    expect_status_bit(STATUS_ARMED, 1'b1, "after the run");
    pulse_epoch();
    wait_status_bit(STATUS_CAPTURING, 1'b1, 10, "the capture armed with the start");
    set_ctrl(32'h0);
    wait_status_bit(STATUS_CAPTURING, 1'b0, 100, "the capture to stop");
    expect_reg(ADDR_IRQ_STATUS, IRQ_VERIFY_DONE | IRQ_LOST, '1, "IRQ_STATUS after the aborted capture");
    expect_outputs("at the end");
  endtask

  // -------------------------------------------------------------------------
  // Sample FIFO depth
  // -------------------------------------------------------------------------

  // Word w of a snapshot holds the decimated samples m_e + 8w to m_e + 8w + 7,
  // so its last front-end sample is x[4 m_e + 32 w + 35].
  localparam int WORD_SAMPLES = 32;
  localparam int LAST_OFFSET  = 35;
  localparam int FIFO_WORDS   = 8;

  // The hold starts 24 samples after the word's last sample is driven. The
  // filter and packer take about 7 samples to write the word into the FIFO and
  // the core about 4 more to read it, which leaves about 12 samples of margin
  // at both ends of the hold, so that exactly eight words arrive during it.
  localparam int HOLD_DELAY = 24;

  int core_clock_holds = 0;

  // Holds the core clock low for eight word periods, starting just after
  // word `word` of the running capture has been read.
  task automatic hold_core_clock_after(input int word);
    int first_sample;
    first_sample = 4 * ((predicted_sample + 3) / 4);
    wait (i_index >= first_sample + WORD_SAMPLES * word + LAST_OFFSET + HOLD_DELAY);
    @(negedge core_clk);
    core_clock_held = 1'b1;
    #(FIFO_WORDS * WORD_SAMPLES * FE_PERIOD_NS);
    core_clock_held = 1'b0;
    core_clock_holds++;
  endtask

  task automatic hold_core_clock_in_capture(input int epochs_before);
    wait (epochs_sent != epochs_before);
    hold_core_clock_after(301);
    hold_core_clock_after(1200);
  endtask

  // The core clock stops twice in a capture, after an odd and after an even
  // count of words read, each time while exactly eight words arrive. The FIFO
  // holds eight words, so none may be lost: the capture completes and its
  // run matches the model.
  task automatic test_fifo_depth();
    logic [31:0] tag;
    int          cycles;
    load_case("workload");
    start_stream();
    write_setup();
    enable_capture();
    fork
      hold_core_clock_in_capture(epochs_sent);
    join_none
    capture_at(capture_epoch[0], TABLE_LOAD, tag);
    if (core_clock_holds != 2)
      fail($sformatf("%0d core clock hold(s) in the capture, expected 2", core_clock_holds));
    verify_run(cycles);
    compare_results(0, tag, case_mask);
    expect_outputs("after a capture with the core clock held");
  endtask

  // -------------------------------------------------------------------------
  // Reset helpers
  // -------------------------------------------------------------------------

  function automatic string access_name(input logic write);
    string name = "read";
    if (write)
      name = "write";
    return name;
  endfunction

  localparam int RESET_CORE = 0;
  localparam int RESET_FE   = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE: return "a core reset";
      RESET_FE:   return "a front-end reset";
      default:    return "both resets";
    endcase
  endfunction

  task automatic assert_reset(input int kind);
    if (kind != RESET_FE)
      core_rst_n = 1'b0;
    if (kind != RESET_CORE)
      fe_rst_n = 1'b0;
  endtask

  // Releases the resets that kind names; both are released together.
  task automatic release_reset(input int kind);
    if (kind != RESET_FE)
      core_rst_n = 1'b1;
    if (kind != RESET_CORE)
      release_fe_reset();
  endtask

  // A reset of minimum length from now. It returns when the last port rises.
  real reset_released_at = 0.0;

  task automatic pulse_reset(input int kind);
    assert_reset(kind);
    #(reset_hold);
    release_reset(kind);
    reset_released_at = $realtime;
  endtask

  // A front-end reset of minimum length beside other traffic
  bit fe_pulse_running = 1'b0;

  task automatic fork_fe_reset();
    fe_pulse_running = 1'b1;
    fork
      begin
        pulse_fe_reset();
        fe_pulse_running = 1'b0;
      end
    join_none
  endtask

  // The registers after a reset of the kind, while no capture or run goes on:
  // a core reset clears them, a front-end reset alone only sets lost for a
  // capture it cut short, and both resets also clear the port.
  task automatic expect_reset_outcome(input int kind, input bit capture_cut, input string when);
    if (kind == RESET_FE) begin
      if (capture_cut)
        expect_fe_reset_outcome(when);
      else
        wait_status_bit(STATUS_FE_READY, 1'b1, 200, {"fe_ready ", when});
      return;
    end
    if (kind == RESET_BOTH)
      expect_port_cleared(when);
    settle(40);
    expect_reg(ADDR_STATUS, 32'h0, '1, {"STATUS ", when});
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, {"IRQ_STATUS ", when});
    expect_reg(ADDR_CTRL, 32'h0, '1, {"CTRL ", when});
    expect_reg(ADDR_SNAPSHOT_TAG, 32'h0, '1, {"SNAPSHOT_TAG ", when});
    if (irq || status_busy || status_ready || status_alarm || status_overrun)
      fail($sformatf("irq and status outputs %b%b%b%b%b %s, expected 0",
                     irq, status_busy, status_ready, status_alarm, status_overrun, when));
  endtask

  // A register access in the first core cycle after the reset ends: a read
  // of EPOCH_DATA, then a write and its read-back. A core reset clears
  // EPOCH_DATA, a front-end reset alone keeps it.
  task automatic access_after_reset(input int kind);
    logic [31:0] value;
    string       when;
    when = $sformatf("in the first cycle after %s", reset_name(kind));
    reg_write(ADDR_EPOCH_DATA, 32'h0BAD_CAFE);
    pulse_reset(kind);
    reg_read(ADDR_EPOCH_DATA, value);
    if (req_rose_at - reset_released_at >= core_period)
      fail($sformatf("the read was raised %0.1f ns after %s ended, not in the first cycle",
                     req_rose_at - reset_released_at, reset_name(kind)));
    if (value !== (kind == RESET_FE ? 32'h0BAD_CAFE : 32'h0))
      fail($sformatf("EPOCH_DATA read %s gives %08h", when, value));
    pulse_reset(kind);
    reg_write(ADDR_EPOCH_DATA, 32'h600D_CAFE);
    if (req_rose_at - reset_released_at >= core_period)
      fail($sformatf("the write was raised %0.1f ns after %s ended, not in the first cycle",
                     req_rose_at - reset_released_at, reset_name(kind)));
    expect_reg(ADDR_EPOCH_DATA, 32'h600D_CAFE, '1, {"EPOCH_DATA written ", when});
  endtask

  // A reset of minimum length asserted at each half core cycle of a register
  // access to THRESHOLD, from the rise of reg_req through its synchronizer,
  // the access and the acknowledgement. The host holds reg_req until it sees
  // reg_ack.
  // - A core reset keeps an acknowledgement already given. A request not yet
  //   acknowledged is served in full after it: a write takes effect (again),
  //   a read returns the reset value.
  // - A front-end reset alone leaves the access unchanged.
  // - Both resets clear the handshake, and the request, still high, is served
  //   in full after them.
  localparam logic [31:0] ACCESS_OLD = 32'h1357_9BDF;
  localparam logic [31:0] ACCESS_NEW = 32'h2468_ACE0;

  task automatic reset_over_access(input int kind, input logic write);
    logic [31:0] value;
    logic [31:0] expected_value;
    logic [31:0] expected_after;
    bit          acked;
    string       what;
    for (int step = 0; step < 18; step++) begin
      what = $sformatf("%s of THRESHOLD with %s %0.1f cycles after reg_req rose",
                       access_name(write), reset_name(kind), step / 2.0);
      reg_write(ADDR_THRESHOLD, ACCESS_OLD);
      host_raise(write, ADDR_THRESHOLD, ACCESS_NEW);
      #(step * core_period / 2.0);
      acked = reg_ack;
      value = reg_rdata;
      if (kind == RESET_FE)
        fork_fe_reset();
      else
        pulse_reset(kind);
      if (!acked || kind == RESET_BOTH) begin
        host_wait_ack(what);
        value = reg_rdata;
      end else if (!reg_ack)
        fail($sformatf("reg_ack low after the reset, %s", what));
      case (kind)
        RESET_CORE: begin
          expected_value = write ? 32'h0 : (acked ? ACCESS_OLD : 32'h0);
          expected_after = (write && !acked) ? ACCESS_NEW : 32'h0;
        end
        RESET_FE: begin
          expected_value = write ? 32'h0 : ACCESS_OLD;
          expected_after = write ? ACCESS_NEW : ACCESS_OLD;
        end
        default: begin
          expected_value = 32'h0;
          expected_after = write ? ACCESS_NEW : 32'h0;
        end
      endcase
      if (acked)
        what = {what, ", acknowledged before the reset"};
      if (value !== expected_value)
        fail($sformatf("reg_rdata %08h at the acknowledgement, expected %08h, %s", value, expected_value, what));
      host_drop();
      host_wait_release(what);
      wait (!fe_pulse_running);
      expect_reg(ADDR_THRESHOLD, expected_after, '1, {"THRESHOLD after the ", what});
    end
  endtask

  // A request raised while the reset is low, and still high when it ends, is
  // served in full after it; a front-end reset alone does not hold it up.
  task automatic request_during_reset(input int kind);
    logic [31:0] value;
    logic [31:0] expected_value;
    string       what;
    for (int write = 0; write < 2; write++) begin
      what = $sformatf("%s of THRESHOLD raised during %s", access_name(write[0]), reset_name(kind));
      reg_write(ADDR_THRESHOLD, ACCESS_OLD);
      assert_reset(kind);
      #(reset_hold / 2.0);
      host_raise(write[0], ADDR_THRESHOLD, ACCESS_NEW);
      #(reset_hold / 2.0);
      release_reset(kind);
      host_wait_ack(what);
      value          = reg_rdata;
      expected_value = (write != 0 || kind != RESET_FE) ? 32'h0 : ACCESS_OLD;
      if (value !== expected_value)
        fail($sformatf("reg_rdata %08h at the acknowledgement, expected %08h, %s", value, expected_value, what));
      host_drop();
      host_wait_release(what);
      expect_reg(ADDR_THRESHOLD, write != 0 ? ACCESS_NEW : (kind == RESET_FE ? ACCESS_OLD : 32'h0), '1,
                 {"THRESHOLD after the ", what});
    end
  endtask

  // A capture started and cut by a reset of minimum length in each core
  // cycle of one sample word's passage through the FIFO and its pointer
  // synchronizers: a word arrives every 36.7 core cycles, and the reset comes
  // 300 to 339 cycles into the capture. The capture is aborted, lost is set
  // only by a front-end reset, and no stale word survives: each step starts a
  // new capture, and a full capture follows the sweep.
  task automatic reset_over_word(input int kind);
    for (int step = 0; step < 40; step++) begin
      start_capture_for_reset(300 + step);
      pulse_reset(kind);
      expect_reset_outcome(kind, 1'b1, $sformatf("after %s %0d cycles into a capture", reset_name(kind), 300 + step));
    end
  endtask

  // An armed epoch, and a reset of minimum length asserted 0.5 ns to 7.5
  // fe_clk periods after the core edge before the one that samples it, in
  // half-period steps: before the core accepts it, and in each cycle of the
  // epoch toggle's passage to the front end. No reset may produce a false
  // epoch: afterwards, with capture enabled and no arm, no capture starts.
  task automatic reset_over_epoch(input int kind);
    real   asserted;
    string when;
    for (int step = 0; step < 16; step++) begin
      when = $sformatf("after %s %0.1f ns after the epoch", reset_name(kind), 0.5 + step * FE_PERIOD_NS / 2.0);
      enable_capture();
      reg_write(ADDR_CMD, CMD_ARM);
      fork
        pulse_epoch();
        begin
          @(posedge core_clk);
          #(0.5 + step * FE_PERIOD_NS / 2.0);
          assert_reset(kind);
          asserted = $realtime;
        end
      join
      #(asserted + reset_hold - $realtime);
      release_reset(kind);
      if (kind == RESET_FE) begin
        expect_fe_reset_outcome(when);
        settle(300);
        expect_reg(ADDR_STATUS, 32'h1 << STATUS_FE_READY, '1, {"STATUS 300 cycles ", when});
      end else begin
        expect_reset_outcome(kind, 1'b1, when);
        enable_capture();
        settle(300);
        expect_reg(ADDR_STATUS, 32'h1 << STATUS_FE_READY, '1, {"STATUS with capture enabled ", when});
        expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, {"IRQ_STATUS with capture enabled ", when});
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Core reset
  // -------------------------------------------------------------------------

  localparam int PHASE_REQUESTED    = 0;
  localparam int PHASE_ACKNOWLEDGED = 1;
  localparam int PHASE_RELEASING    = 2;

  // A core reset of minimum length in one phase of a register access.
  // value is the data at the acknowledgement.
  task automatic core_reset_in_access(input int phase, input logic write, input logic [9:0] address,
                                      input logic [31:0] data, output logic [31:0] value);
    string what;
    what  = $sformatf("%s %03h with a core reset in phase %0d", write ? "write" : "read", address, phase);
    value = 'x;
    host_raise(write, address, data);
    if (phase != PHASE_REQUESTED) begin
      host_wait_ack(what);
      value = reg_rdata;
    end
    if (phase == PHASE_RELEASING) begin
      host_skew();
      reg_req = 1'b0;
    end
    #(core_period / 3.0);
    if (!reg_ack && phase != PHASE_REQUESTED)
      fail($sformatf("reg_ack fell before the core reset, %s", what));
    pulse_core_reset();
    if (phase == PHASE_REQUESTED) begin
      host_wait_ack(what);
      value = reg_rdata;
    end else if (phase == PHASE_ACKNOWLEDGED && !reg_ack)
      fail($sformatf("reg_ack low after the release, %s", what));
    if (write && value !== 32'h0)
      fail($sformatf("reg_rdata %08h at the acknowledgement of %s", value, what));
    host_drop();
    host_wait_release(what);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] tag;
    int          cycles;
    load_case("phases");
    start_separately(1'b1);
    expect_reset_values("after the power-up resets");

    // Reset in every phase of a register write and read
    for (int phase = 0; phase < 3; phase++) begin
      reg_write(ADDR_THRESHOLD, 32'h1357_9BDF);
      core_reset_in_access(phase, 1'b1, ADDR_THRESHOLD, 32'h2468_ACE0, value);
      expect_reg(ADDR_THRESHOLD, phase == PHASE_REQUESTED ? 32'h2468_ACE0 : 32'h0, '1,
                 $sformatf("THRESHOLD after a write with a core reset in phase %0d", phase));
      reg_write(ADDR_THRESHOLD, 32'h0);
      expect_reset_values($sformatf("after a core reset in phase %0d of a write", phase));

      reg_write(ADDR_THRESHOLD, 32'h1357_9BDF);
      core_reset_in_access(phase, 1'b0, ADDR_THRESHOLD, 32'h0, value);
      if (value !== (phase == PHASE_REQUESTED ? 32'h0 : 32'h1357_9BDF))
        fail($sformatf("THRESHOLD read with a core reset in phase %0d gives %08h", phase, value));
      expect_reset_values($sformatf("after a core reset in phase %0d of a read", phase));

      core_reset_in_access(phase, 1'b1, 10'd510, 32'hB0A0_0000 | 32'(phase), value);
      expect_reg(10'd510, 32'hB0A0_0000 | 32'(phase), '1,
                 $sformatf("table word 510 after a write with a core reset in phase %0d", phase));
    end

    // Reset in every half cycle of a register write and read, and a request
    // raised during a reset
    reset_over_access(RESET_CORE, 1'b1);
    reset_over_access(RESET_CORE, 1'b0);
    request_during_reset(RESET_CORE);

    // Access in the first cycle after the release
    reg_write(ADDR_EPOCH_DATA, 32'h0BAD_CAFE);
    core_rst_n = 1'b0;
    #(reset_hold);
    core_rst_n = 1'b1;
    reg_read(ADDR_EPOCH_DATA, value);
    if (value !== 32'h0)
      fail($sformatf("EPOCH_DATA read in the first cycle after a core reset gives %08h", value));
    core_rst_n = 1'b0;
    #(reset_hold);
    core_rst_n = 1'b1;
    reg_write(ADDR_EPOCH_DATA, 32'h600D_CAFE);
    expect_reg(ADDR_EPOCH_DATA, 32'h600D_CAFE, '1, "EPOCH_DATA written in the first cycle after a core reset");

    // Reset in a capture, early and late in the word stream, in each cycle
    // of one word transfer, and in each cycle of the epoch toggle transfer
    for (int attempt = 0; attempt < 2; attempt++) begin
      enable_capture();
      reg_write(ADDR_CMD, CMD_ARM);
      pulse_epoch();
      wait_status_bit(STATUS_CAPTURING, 1'b1, 10, "a capture");
      settle(attempt == 0 ? 31 : 2311);
      pulse_core_reset();
      expect_reset_values($sformatf("after a core reset in a capture (%0d)", attempt));
    end
    reset_over_word(RESET_CORE);
    reset_over_epoch(RESET_CORE);
    $display("core reset sweeps ended at x[%0d]", i_index);

    // First capture and a run, the case's second: the sweeps above take
    // longer than the samples before its first epoch
    write_setup();
    enable_capture();
    capture_and_verify(1, TABLE_LOAD, cycles);

    // Reset in a run, near the end of the first pass
    // It is asserted between two core_clk edges, and the status outputs must
    // fall before the next edge, because the reset acts asynchronously.
    run_start();
    settle(2200);
    if (!status_busy || !status_ready || !status_alarm)
      fail($sformatf("status outputs busy %b ready %b alarm %b in a run after an alarm, expected 1",
                     status_busy, status_ready, status_alarm));
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    #(core_period / 4.0);
    if (irq || status_busy || status_ready || status_alarm || status_overrun)
      fail($sformatf("irq and status outputs %b%b%b%b%b half a cycle into a core reset, expected 0",
                     irq, status_busy, status_ready, status_alarm, status_overrun));
    #(reset_hold);
    core_rst_n = 1'b1;
    expect_reset_values("after a core reset in a run");

    // Second capture and its run
    write_setup();
    enable_capture();
    capture_and_verify(2, TABLE_CHECK, cycles);
  endtask

  // -------------------------------------------------------------------------
  // Front-end reset
  // -------------------------------------------------------------------------

  // After a front-end reset in a capture only lost is set, and no capture
  // starts again without a new arm and epoch.
  task automatic expect_fe_reset_outcome(input string when);
    wait_status_bit(STATUS_FE_READY, 1'b1, 200, {"fe_ready ", when});
    settle(40);
    expect_reg(ADDR_IRQ_STATUS, IRQ_LOST, '1, {"IRQ_STATUS ", when});
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_FE_READY, '1, {"STATUS ", when});
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic test_fe_reset();
    logic [31:0] tag;
    int          cycles;
    load_case("workload");
    start_separately(1'b0);
    expect_reset_values("after the power-up resets");

    // Register accesses across a front-end reset: in every half cycle of an
    // access, raised during the reset, and in the first cycle after it
    reset_over_access(RESET_FE, 1'b1);
    reset_over_access(RESET_FE, 1'b0);
    request_during_reset(RESET_FE);
    access_after_reset(RESET_FE);

    write_setup();
    enable_capture();

    // Reset in the middle of a capture
    reg_write(ADDR_CMD, CMD_ARM);
    pulse_epoch();
    wait_status_bit(STATUS_CAPTURING, 1'b1, 10, "a capture");
    settle(3000);
    pulse_fe_reset();
    expect_fe_reset_outcome("after a front-end reset in a capture");
    expect_reg(ADDR_SNAPSHOT_TAG, 32'h0, '1, "SNAPSHOT_TAG after a front-end reset in a capture");

    // Reset swept over one word transfer, one core cycle a step, and over
    // the epoch toggle transfer, half an fe_clk period a step
    reset_over_word(RESET_FE);
    reset_over_epoch(RESET_FE);

    // Armed epoch in the first core cycle after a release: the front end is not ready
    reg_write(ADDR_CMD, CMD_ARM);
    fe_rst_n = 1'b0;
    #(reset_hold);
    release_fe_reset();
    pulse_epoch();
    expect_fe_reset_outcome("after an armed epoch just after a front-end reset");

    // Quiet period: no false epoch, no snapshot
    settle(3000);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after the sweeps");
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_FE_READY, '1, "STATUS after the sweeps");
    expect_reg(ADDR_SNAPSHOT_TAG, 32'h0, '1, "SNAPSHOT_TAG after the sweeps");

    // Reset while armed, before the epoch
    // The arm and the capture enable are kept in the core, and the capture
    // counts its samples from the new reset.
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    reg_write(ADDR_CMD, CMD_ARM);
    expect_status_bit(STATUS_ARMED, 1'b1, "before a front-end reset");
    pulse_fe_reset();
    wait_status_bit(STATUS_FE_READY, 1'b1, 200, "fe_ready after a front-end reset while armed");
    expect_reg(ADDR_CTRL, CTRL_CAPTURE, '1, "CTRL after a front-end reset while armed");
    expect_reg(ADDR_STATUS, (32'h1 << STATUS_ARMED) | (32'h1 << STATUS_FE_READY), '1,
               "STATUS after a front-end reset while armed");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a front-end reset while armed");
    capture_armed_at(capture_epoch[0], TABLE_LOAD, tag);
    verify_run(cycles);
    compare_results(0, tag, case_mask);

    // Reset in a verify run: the run continues and its results stand, and
    // the registers, run state and bank flags are kept
    run_start();
    settle(1500);
    pulse_fe_reset();
    expect_status_bit(STATUS_BUSY, 1'b1, "after a front-end reset in a run");
    run_wait(IRQ_VERIFY_DONE, cycles);
    compare_results(0, tag, case_mask);
    expect_reg(ADDR_SNAPSHOT_TAG, tag, '1, "SNAPSHOT_TAG after a front-end reset in a run");
    expect_reg(ADDR_CTRL, CTRL_CAPTURE, '1, "CTRL after a front-end reset in a run");
    expect_reg(ADDR_IRQ_ENABLE, IRQ_VERIFY_DONE, '1, "IRQ_ENABLE after a front-end reset in a run");
    expect_reg(ADDR_THRESHOLD, setup_words[5][31:0], '1, "THRESHOLD after a front-end reset in a run");
    expect_reg(ADDR_EPOCH_DATA, setup_words[4][31:0], '1, "EPOCH_DATA after a front-end reset in a run");
    expect_reg(ADDR_CHANNEL_MASK, case_mask, '1, "CHANNEL_MASK after a front-end reset in a run");
    expect_reg(ADDR_STATUS, (32'h1 << STATUS_READY) | (32'h1 << STATUS_FE_READY), 32'h7B,
               "STATUS after a front-end reset in a run");
  endtask

  // -------------------------------------------------------------------------
  // Both resets
  // -------------------------------------------------------------------------

  task automatic expect_port_cleared(input string when);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
      fail($sformatf("reg_ack %b, reg_rdata %08h %s, expected cleared", reg_ack, reg_rdata, when));
  endtask

  task automatic start_capture_for_reset(input int cycles);
    enable_capture();
    reg_write(ADDR_CMD, CMD_ARM);
    pulse_epoch();
    wait_status_bit(STATUS_CAPTURING, 1'b1, 10, "a capture");
    settle(cycles);
  endtask

  // Both resets at their minimum length, the core one asserted up to eight
  // half fe_clk periods before or after the front-end one, in half-period
  // steps, 400 to 416 cycles into a capture. Each cycle of the link-hold
  // handshake (at most 4 periods of each clock) then meets the other reset.
  task automatic offset_resets_sweep();
    real offset;
    for (int step = -8; step <= 8; step++) begin
      offset = step * FE_PERIOD_NS / 2.0;
      start_capture_for_reset(408 + step);
      fork
        begin
          if (offset > 0.0)
            #(offset);
          core_rst_n = 1'b0;
          #(reset_hold);
          core_rst_n = 1'b1;
        end
        begin
          if (offset < 0.0)
            #(-offset);
          fe_rst_n = 1'b0;
          #(reset_hold);
          release_fe_reset();
        end
      join
      expect_reset_outcome(RESET_BOTH, 1'b1, $sformatf("after both resets, the core one %0.1f ns after the front-end one", offset));
    end
  endtask

  // The bench's own random start states: random settings, commands, epochs
  // and waits (runs, captures, aborted captures, lost and overrun events),
  // then a reset of minimum length of a random kind at a random phase. A
  // front-end reset alone keeps the registers; the others give reset values.
  task automatic random_state_resets(input int rounds);
    logic [31:0] ctrl;
    logic [31:0] settings [0:3];
    int          kind;
    string       when;
    for (int round = 0; round < rounds; round++) begin
      ctrl        = next_random() & (CTRL_CAPTURE | CTRL_AUTO_START);
      settings[0] = next_random();
      settings[1] = next_random();
      settings[2] = next_random() & 32'hFFF;
      settings[3] = next_random() & 32'hF;
      set_ctrl(ctrl);
      reg_write(ADDR_THRESHOLD, settings[0]);
      reg_write(ADDR_EPOCH_DATA, settings[1]);
      reg_write(ADDR_CHANNEL_MASK, settings[2]);
      reg_write(ADDR_IRQ_ENABLE, settings[3]);
      for (int word = 0; word < 4; word++)
        reg_write(ADDR_KEY0 + 10'(word), next_random());
      for (int command = 0; command < 3; command++) begin
        reg_write(ADDR_CMD, next_random() & (CMD_ARM | CMD_START));
        if (next_random() % 2 == 0)
          pulse_epoch();
        settle(int'(next_random() % 1500));
      end
      #(0.1 * (next_random() % 134));
      kind = int'(next_random() % 3);
      when = $sformatf("after %s from random state %0d", reset_name(kind), round);
      pulse_reset(kind);
      if (kind == RESET_FE) begin
        expect_reg(ADDR_CTRL, ctrl, '1, {"CTRL ", when});
        expect_reg(ADDR_THRESHOLD, settings[0], '1, {"THRESHOLD ", when});
        expect_reg(ADDR_EPOCH_DATA, settings[1], '1, {"EPOCH_DATA ", when});
        expect_reg(ADDR_CHANNEL_MASK, settings[2], '1, {"CHANNEL_MASK ", when});
        expect_reg(ADDR_IRQ_ENABLE, settings[3], '1, {"IRQ_ENABLE ", when});
        if (ctrl[0])
          wait_status_bit(STATUS_FE_READY, 1'b1, 200, {"fe_ready ", when});
      end else begin
        if (kind == RESET_BOTH)
          expect_port_cleared(when);
        settle(2);
        expect_reset_values(when);
      end
      $display("random state %0d: %s", round, reset_name(kind));
    end
  endtask

  task automatic test_both_resets();
    int  cycles;
    real asserted;
    load_case("workload");
    start_at_minimum();
    expect_reset_values("after the power-up resets");

    // First capture and run, on the state that the power-up resets left
    write_setup();
    enable_capture();
    capture_and_verify(0, TABLE_LOAD, cycles);

    // Together, in a run
    run_start();
    settle(1500);
    pulse_both_resets();
    expect_port_cleared("after both resets in a run");
    expect_reset_values("after both resets in a run");

    // Together, in a capture
    start_capture_for_reset(900);
    pulse_both_resets();
    expect_port_cleared("after both resets in a capture");
    expect_reset_values("after both resets in a capture");

    // Overlapping, core reset first
    start_capture_for_reset(500);
    core_rst_n = 1'b0;
    asserted   = $realtime;
    #(reset_hold / 2.0);
    fe_rst_n = 1'b0;
    #(reset_hold / 2.0);
    core_rst_n = 1'b1;
    #(asserted + 1.5 * reset_hold - $realtime);
    release_fe_reset();
    expect_port_cleared("after overlapping resets, core first");
    expect_reset_values("after overlapping resets, core first");

    // Overlapping, front-end reset first
    start_capture_for_reset(700);
    fe_rst_n = 1'b0;
    asserted = $realtime;
    #(reset_hold / 2.0);
    core_rst_n = 1'b0;
    #(reset_hold / 2.0);
    release_fe_reset();
    #(asserted + 1.5 * reset_hold - $realtime);
    core_rst_n = 1'b1;
    expect_port_cleared("after overlapping resets, front end first");
    expect_reset_values("after overlapping resets, front end first");

    // Register accesses across both resets: in every half cycle of an
    // access, raised during the resets, and in the first cycle after them
    reset_over_access(RESET_BOTH, 1'b1);
    reset_over_access(RESET_BOTH, 1'b0);
    request_during_reset(RESET_BOTH);
    access_after_reset(RESET_BOTH);

    // Together in each cycle of a word transfer and of the epoch toggle
    // transfer, and apart by up to four fe_clk periods
    reset_over_word(RESET_BOTH);
    reset_over_epoch(RESET_BOTH);
    offset_resets_sweep();

    // From random states, then both resets at their minimum length
    random_state_resets(6);
    pulse_both_resets();
    expect_port_cleared("after both resets from a random state");
    expect_reset_values("after both resets from a random state");

    // Full capture and run; the table is kept through the resets
    write_setup();
    enable_capture();
    capture_and_verify(0, TABLE_CHECK, cycles);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin : main
    real watchdog_ns;

    epoch      = 1'b0;
    fe_data    = 4'h0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = 10'h0;
    reg_wdata  = 32'h0;
    scan_clk   = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 8'h0;
    for (int capture = 0; capture < 4; capture++)
      capture_epoch[capture] = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= given");
    end
    if (!$value$plusargs("period_ns=%f", core_period) || core_period < 1.0) begin
      fail("no +period_ns= given");
      core_period = 13.333;
    end
    reset_hold = 16.0 * (core_period > FE_PERIOD_NS ? core_period : FE_PERIOD_NS);

    // The core_reset run starts with the core reset alone, the fe_reset run
    // with the front-end reset alone, every other run with both.
    core_rst_n = test_name == "fe_reset";
    fe_rst_n   = test_name == "core_reset";

    case (test_name)
      "workload":        watchdog_ns = 2.5e6;
      "markers":         watchdog_ns = 2.0e6;
      "phases":          watchdog_ns = 6.0e6;
      "registers":       watchdog_ns = 1.0e6;
      "run_writes":      watchdog_ns = 2.5e6;
      "banks":           watchdog_ns = 4.5e6;
      "core_reset":      watchdog_ns = 5.0e6;
      "fe_reset":        watchdog_ns = 4.0e6;
      "both_resets":     watchdog_ns = 6.0e6;
      "fifo_depth":      watchdog_ns = 2.5e6;
      "lockstep":        watchdog_ns = 8.0e6;
      "pass_start_push": watchdog_ns = 3.0e6;
      default:           watchdog_ns = 1.0e3;
    endcase

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_ns / 1000.0));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":        test_workload();
      "markers":         test_markers();
      "phases":          test_case_captures("phases");
      "registers":       test_registers();
      "run_writes":      test_run_writes();
      "banks":           test_banks();
      "core_reset":      test_core_reset();
      "fe_reset":        test_fe_reset();
      "both_resets":     test_both_resets();
      "fifo_depth":      test_fifo_depth();
      "lockstep":        test_replay("lockstep");
      "pass_start_push": test_replay("pass_start_push");
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
