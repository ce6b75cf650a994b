// ===========================================================================
// marker_gen.sv : keystream marker generation for every replay lane
// ===========================================================================

module marker_gen #(
  parameter int LANES     = 4,
  parameter int LANE_BITS = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [127:0]           key,
  input  logic [31:0]            epoch_data,
  input  logic                   clear,
  input  logic                   pass_start,

  input  logic                   load_valid,
  input  logic [LANE_BITS-1:0]   load_lane,
  input  logic                   load_word,
  input  logic [31:0]            load_data,

  input  logic [LANES-1:0]       current_low,
  input  logic [LANES-1:0]       current_full,
  input  logic [LANES-1:0]       next_full,
  output logic [LANES-1:0]       push_valid,
  output logic                   push_next,
  output logic [9:0]             push_chip,
  output logic                   push_value,

  output logic [LANES-1:0][10:0] marker_covered,
  output logic [LANES-1:0]       next_ready,
  output logic                   block_busy
);

  localparam logic [9:0]         LAST_SEGMENT = 10'd639;
  localparam logic signed [11:0] WINDOW_END   = 12'sd1024;
  localparam logic signed [11:0] READY_CHIPS  = 12'sd128;

  // ------------------------------------------------------------------------
  // Channel slots
  // ------------------------------------------------------------------------

  // Each lane has two slots, one for the current pass and one for the next.
  // current_slot selects the current one in every lane and flips at pass
  // start. base is the window chip at which the next unread segment begins.
  logic               current_slot;
  logic               slot_active  [LANES][2];
  logic [7:0]         slot_prn     [LANES][2];
  logic [31:0]        slot_period  [LANES][2];
  logic               slot_wrapped [LANES][2];
  logic [9:0]         slot_segment [LANES][2];
  logic signed [11:0] slot_base    [LANES][2];

  // ------------------------------------------------------------------------
  // Block stages
  // ------------------------------------------------------------------------

  // A block moves from the stage register to the AES core and then to the
  // walk, which reads one segment a cycle. Each stage keeps its own copy of
  // the slot position, so no slot multiplexer sits in front of an adder.
  logic                 stage_valid;
  logic [LANE_BITS-1:0] stage_lane;
  logic                 stage_slot;
  logic [7:0]           stage_prn;
  logic [31:0]          stage_period;
  logic                 stage_wrapped;
  logic [9:0]           stage_segment;
  logic signed [11:0]   stage_base;

  logic                 block_pending;
  logic                 block_discard;
  logic [LANE_BITS-1:0] block_lane;
  logic                 block_slot;
  logic                 block_wrapped;
  logic [9:0]           block_segment;
  logic signed [11:0]   block_base;

  logic                 walk_busy;
  logic [LANE_BITS-1:0] walk_lane;
  logic                 walk_slot;
  logic                 walk_wrapped;
  logic [9:0]           walk_segment;
  logic                 walk_last;
  logic signed [11:0]   walk_base;
  logic [4:0]           walk_bits;

  logic         aes_start;
  logic         aes_ready;
  logic         aes_done;
  logic [127:0] aes_block_in;
  logic [127:0] aes_block_out;

  assign block_busy = block_pending;

  // ------------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------------

  logic [LANES-1:0] slot_locked   [2];
  logic [LANES-1:0] slot_complete [2];
  logic [LANES-1:0] request_current;
  logic [LANES-1:0] request_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_locked[slot][lane] =
            (stage_valid && stage_lane == LANE_BITS'(lane) && stage_slot == slot[0])
         || (block_pending && block_lane == LANE_BITS'(lane) && block_slot == slot[0])
         || (walk_busy && walk_lane == LANE_BITS'(lane) && walk_slot == slot[0]);
        slot_complete[slot][lane] = !slot_active[lane][slot]
                                 || slot_base[lane][slot] >= WINDOW_END;
      end
    end
  end

  // The current pass refills a lane once its queue holds 10 markers or
  // fewer. The next pass fills its queue as soon as the slot is loaded.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_current[lane] = !slot_complete[current_slot][lane]
                           && !slot_locked[current_slot][lane]
                           && current_low[lane];
      request_next[lane]    = !slot_complete[!current_slot][lane]
                           && !slot_locked[!current_slot][lane]
                           && !next_full[lane];
    end
  end

  // ------------------------------------------------------------------------
  // Round-robin grant, current pass first
  // ------------------------------------------------------------------------

  logic [LANE_BITS-1:0] turn;
  logic                 grant_valid;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 grant_slot;
  logic                 stage_load;

  always_comb begin
    logic [3:0] lane;
    grant_valid = 1'b0;
    grant_lane  = '0;
    grant_slot  = current_slot;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      lane = 4'(turn) + 4'(offset);
      if (lane >= 4'(LANES)) begin
        lane = lane - 4'(LANES);
      end
      if (request_next[lane[LANE_BITS-1:0]]) begin
        grant_valid = 1'b1;
        grant_lane  = lane[LANE_BITS-1:0];
        grant_slot  = !current_slot;
      end
    end
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      lane = 4'(turn) + 4'(offset);
      if (lane >= 4'(LANES)) begin
        lane = lane - 4'(LANES);
      end
      if (request_current[lane[LANE_BITS-1:0]]) begin
        grant_valid = 1'b1;
        grant_lane  = lane[LANE_BITS-1:0];
        grant_slot  = current_slot;
      end
    end
  end

  // No block is staged or started in the pass-start cycle, when the slot
  // roles change.
  assign aes_start  = stage_valid && aes_ready && !clear && !pass_start;
  assign stage_load = grant_valid && (!stage_valid || aes_start) && !clear && !pass_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn        <= '0;
      stage_valid <= 1'b0;
    end else if (clear) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      turn        <= (grant_lane == LANE_BITS'(LANES - 1)) ? '0 : grant_lane + 1'b1;
      stage_valid <= 1'b1;
    end else if (aes_start || (pass_start && stage_slot == current_slot)) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_lane    <= grant_lane;
      stage_slot    <= grant_slot;
      stage_prn     <= slot_prn[grant_lane][grant_slot];
      stage_period  <= slot_period[grant_lane][grant_slot];
      stage_wrapped <= slot_wrapped[grant_lane][grant_slot];
      stage_segment <= slot_segment[grant_lane][grant_slot];
      stage_base    <= slot_base[grant_lane][grant_slot];
    end
  end

  // ------------------------------------------------------------------------
  // Counter block and AES core
  // ------------------------------------------------------------------------

  logic [31:0] block_period;

  assign block_period = stage_period + 32'(stage_wrapped);
  assign aes_block_in = {stage_prn, block_period, 10'd0, stage_segment[9:4], epoch_data, 40'd0};

  aes_core u_aes (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (aes_start),
    .key       (key),
    .block_in  (aes_block_in),
    .ready     (aes_ready),
    .done      (aes_done),
    .block_out (aes_block_out)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_pending <= 1'b0;
      block_discard <= 1'b0;
    end else if (clear) begin
      block_pending <= 1'b0;
      block_discard <= 1'b0;
    end else if (aes_start) begin
      block_pending <= 1'b1;
      block_discard <= 1'b0;
    end else if (aes_done) begin
      block_pending <= 1'b0;
    end else if (pass_start && block_slot == current_slot) begin
      // The block belongs to the pass that is ending, and its slot may be
      // reloaded before the block arrives.
      block_discard <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aes_start) begin
      block_lane    <= stage_lane;
      block_slot    <= stage_slot;
      block_wrapped <= stage_wrapped;
      block_segment <= stage_segment;
      block_base    <= stage_base;
    end
  end

  // ------------------------------------------------------------------------
  // Segment walk
  // ------------------------------------------------------------------------

  // The walk reads one segment a cycle from the cycle after the block
  // arrives, until the block or the window ends or the queue is full. A new
  // block replaces the keystream under a walk still in progress, which then
  // stops and is taken up again by a later block.
  logic               block_arrived;
  logic [3:0]         position;
  logic               has_marker;
  logic               nibble_carry;
  logic               in_window;
  logic               walk_next;
  logic               room;
  logic               walk_step;
  logic [9:0]         step_segment;
  logic signed [11:0] step_base;
  logic               step_wrapped;
  logic               window_end;
  logic               walk_go_on;
  logic [3:0]         arrival_byte;
  logic [3:0]         following_byte;

  assign block_arrived = aes_done && block_pending && !block_discard;
  assign position      = walk_bits[3:0];
  assign walk_next     = walk_slot != current_slot;

  // The keystream bits of a segment are picked a cycle ahead, and the window
  // test looks only at the low nibble of base, so that neither the byte
  // multiplexer nor the chip adder sits on the push decision. base lies
  // between -15 and 1,023 while the walk runs: a marker falls before the
  // window when base is negative and the nibble sum does not carry, and
  // past it when base is 1,008 or more and the sum carries.
  assign has_marker   = !(walk_last && position >= 4'd6);
  assign nibble_carry = 5'(position) + 5'(walk_base[3:0]) > 5'd15;
  assign in_window    = has_marker
                     && (walk_base[11] ? nibble_carry
                                       : (walk_base[11:4] != 8'd63 || !nibble_carry));
  assign room         = walk_next ? !next_full[walk_lane] : !current_full[walk_lane];
  assign walk_step    = walk_busy && !aes_done && !clear && !(in_window && !room)
                     && slot_active[walk_lane][walk_slot];

  assign step_segment = walk_last ? 10'd0 : walk_segment + 10'd1;
  assign step_base    = walk_base + (walk_last ? 12'sd6 : 12'sd16);
  assign step_wrapped = walk_wrapped || walk_last;
  assign window_end   = step_base >= WINDOW_END;
  assign walk_go_on   = walk_step && step_segment[3:0] != 4'd0 && !window_end
                     && !(pass_start && walk_slot == current_slot);

  // The walk stops at the end of a block, so the following byte never wraps.
  assign arrival_byte   = 4'd15 - block_segment[3:0];
  assign following_byte = 4'd14 - walk_segment[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
    end else begin
      walk_busy <= block_arrived || walk_go_on;
    end
  end

  always_ff @(posedge clk) begin
    if (block_arrived) begin
      walk_lane    <= block_lane;
      walk_slot    <= block_slot;
      walk_wrapped <= block_wrapped;
      walk_segment <= block_segment;
      walk_last    <= block_segment == LAST_SEGMENT;
      walk_base    <= block_base;
      walk_bits    <= aes_block_out[8 * arrival_byte +: 5];
    end else if (walk_step) begin
      walk_wrapped <= step_wrapped;
      walk_segment <= step_segment;
      walk_last    <= step_segment == LAST_SEGMENT;
      walk_base    <= step_base;
      walk_bits    <= aes_block_out[8 * following_byte +: 5];
    end
  end

  always_comb begin
    push_valid = '0;
    push_valid[walk_lane] = walk_step && in_window;
  end

  assign push_next  = walk_next;
  assign push_chip  = walk_base[9:0] + 10'(position);
  assign push_value = walk_bits[4];

  // ------------------------------------------------------------------------
  // Slot updates
  // ------------------------------------------------------------------------

  logic load_slot;
  assign load_slot = !current_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slot <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 2; slot++) begin
          slot_active[lane][slot] <= 1'b0;
        end
      end
    end else if (clear) begin
      current_slot <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 2; slot++) begin
          slot_active[lane][slot] <= 1'b0;
        end
      end
    end else begin
      if (load_valid) begin
        slot_active[load_lane][load_slot] <= load_word;
      end
      if (pass_start) begin
        current_slot <= !current_slot;
        for (int lane = 0; lane < LANES; lane++) begin
          slot_active[lane][current_slot] <= 1'b0;
        end
      end
    end
  end

  // Slot contents carry no reset: a slot is read only while it is active.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (load_valid && load_lane == LANE_BITS'(lane) && load_slot == slot[0]) begin
          if (!load_word) begin
            slot_prn[lane][slot]     <= load_data[23:16];
            slot_segment[lane][slot] <= load_data[13:4];
            slot_base[lane][slot]    <= -$signed({8'd0, load_data[3:0]});
            slot_wrapped[lane][slot] <= 1'b0;
          end else begin
            slot_period[lane][slot]  <= load_data;
          end
        end else if (walk_step && walk_lane == LANE_BITS'(lane) && walk_slot == slot[0]) begin
          slot_segment[lane][slot] <= step_segment;
          slot_base[lane][slot]    <= step_base;
          slot_wrapped[lane][slot] <= step_wrapped;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Coverage and readiness
  // ------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [11:0] base;
      base = slot_base[lane][current_slot];
      if (!slot_active[lane][current_slot] || base >= WINDOW_END) begin
        marker_covered[lane] = 11'd1024;
      end else if (base < 12'sd0) begin
        marker_covered[lane] = 11'd0;
      end else begin
        marker_covered[lane] = base[10:0];
      end
      next_ready[lane] = !slot_active[lane][!current_slot]
                      || slot_base[lane][!current_slot] >= READY_CHIPS;
    end
  end

endmodule
