// ===========================================================================
// scan_shift_tb.sv : shift patterns through every chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  PATTERN_BITS = 64;
  localparam int  ONE_POSITION = 8;
  localparam int  MAX_LENGTH   = 100000;
  localparam real PERIOD_NS    = 40.0;

  logic        scan_clk = 1'b0;
  logic [7:0]  scan_in  = 8'd0;
  logic [7:0]  scan_out;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq;
  logic        status_busy;
  logic        status_ready;
  logic        status_alarm;
  logic        status_overrun;

  // Shift mode holds both resets high, since the reset synchronizers pass
  // their ports straight through and a low port would clear the chains.
  finial_cmv dut (
    .fe_clk         (1'b0),
    .fe_data        (4'd0),
    .fe_rst_n       (1'b1),
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (10'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .epoch          (1'b0),
    .irq            (irq),
    .status_busy    (status_busy),
    .status_ready   (status_ready),
    .status_alarm   (status_alarm),
    .status_overrun (status_overrun),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Walking one, pairs, chain index, walking zero and alternating bits.
  // Every chain gets its own index in the pattern, so that two chains
  // swapped at their ports do not pass.
  function automatic logic pattern_bit(input int chain, input int position);
    logic [3:0] code;
    code = chain[3:0];
    if (position < 8)  return 1'b0;
    if (position == ONE_POSITION) return 1'b1;
    if (position < 16) return 1'b0;
    if (position < 24) return position[1] == 1'b0;
    if (position < 28) return code[27 - position];
    if (position < 32) return ~code[31 - position];
    if (position == 40) return 1'b0;
    if (position < 48) return 1'b1;
    if (position < 56) return position[0];
    return 1'b0;
  endfunction

  // ==========================================================================
  // Chain table
  // ==========================================================================
  int    lengths   [CHAINS];
  int    cycles_of [CHAINS];
  int    inverted  [CHAINS];
  int    observed  [CHAINS];
  int    errors    [CHAINS];
  int    compared  [CHAINS];
  string first_bad [CHAINS];

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    length;
    int    inversion;
    int    shift;
    int    fields;
    string line;
    string first;
    string last;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open chain table %s", path);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) lengths[c] = -1;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      fields = $sscanf(line, "%d %d %d %d %s %s", chain, length, inversion, shift, first, last);
      if (fields != 6 || chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH
          || shift < 1 || shift > length) begin
        $display("scan_shift: FAIL, unparsed chain table line: %s", line);
        $finish;
      end
      lengths[chain]   = length;
      cycles_of[chain] = shift;
      inverted[chain]  = inversion;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] < 0) begin
        $display("scan_shift: FAIL, chain %0d missing from %s", c, path);
        $finish;
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_in is driven and scan_out strobed a quarter period before each
  // rising edge. Falling-edge flops take the bit half a period after the
  // flop before them, and a bit appears at scan_out after as many cycles as
  // the chain has flops, less one for each step from a rising-edge to a
  // falling-edge flop, which passes the bit within one period (the traced
  // table's cycle count).
  initial begin
    string chain_file;
    int    cycles;
    int    longest;
    int    shortest;
    int    failed;
    logic  expected;
    logic  strobe;
    real   balance;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift: FAIL, no +chains= table given");
      $finish;
    end
    read_chains(chain_file);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] > longest) longest = lengths[c];
      observed[c]  = -1;
      errors[c]    = 0;
      compared[c]  = 0;
      first_bad[c] = "";
    end
    cycles = longest + PATTERN_BITS;

    #(PERIOD_NS / 2);
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        strobe = scan_out[c];
        if (observed[c] < 0 && k >= ONE_POSITION && strobe === (1'b1 ^ inverted[c][0]))
          observed[c] = k - ONE_POSITION;
        if (k >= cycles_of[c] && k - cycles_of[c] < PATTERN_BITS) begin
          expected = pattern_bit(c, k - cycles_of[c]) ^ inverted[c][0];
          compared[c]++;
          if (strobe !== expected) begin
            if (errors[c] == 0)
              first_bad[c] = $sformatf("bit %0d read %b, expected %b", k - cycles_of[c], strobe, expected);
            errors[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = k < PATTERN_BITS ? pattern_bit(c, k) : 1'b0;
      #(PERIOD_NS / 4) scan_clk = 1'b1;
      #(PERIOD_NS / 2) scan_clk = 1'b0;
      #(PERIOD_NS / 4);
    end

    // ========================================================================
    // Verdict
    // ========================================================================
    failed = 0;
    $display("chain  traced  cycles  shifted  bits  errors  first error");
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || compared[c] != PATTERN_BITS || observed[c] != cycles_of[c]) failed++;
      $display("%5d  %6d  %6d  %7d  %4d  %6d  %s", c, lengths[c], cycles_of[c], observed[c], compared[c], errors[c],
               first_bad[c]);
    end

    // Chains 1 to 7 hold the core_clk registers and are balanced among
    // themselves. Chain 0 holds the fe_clk domain alone.
    longest  = 0;
    shortest = MAX_LENGTH;
    for (int c = 1; c < CHAINS; c++) begin
      if (lengths[c] > longest)  longest  = lengths[c];
      if (lengths[c] < shortest) shortest = lengths[c];
    end
    balance = 100.0 * (longest - shortest) / shortest;
    $display("core chains 1 to %0d: %0d to %0d flops, spread %.2f%% of the shortest (limit 10%%)",
             CHAINS - 1, shortest, longest, balance);

    if (failed != 0)
      $display("scan_shift: FAIL, %0d of %0d chains do not shift their pattern", failed, CHAINS);
    else if (balance > 10.0)
      $display("scan_shift: FAIL, core chains spread %.2f%%, over 10%%", balance);
    else
      $display("scan_shift: PASS, %0d chains of %0d to %0d flops shift %0d bits each, core chains within %.2f%%",
               CHAINS, lengths[0] < shortest ? lengths[0] : shortest, longest, PATTERN_BITS, balance);
    $finish;
  end

endmodule
