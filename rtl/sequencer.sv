// ===========================================================================
// sequencer.sv : verify runs, passes and channel table port
// ===========================================================================

module sequencer #(
  parameter int LANES     = 4,
  parameter int LANE_BITS = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start_request,
  input  logic [127:0]           staged_key,
  input  logic [31:0]            staged_epoch_data,
  input  logic [31:0]            staged_threshold,
  input  logic [11:0]            staged_channel_mask,
  input  logic                   residue_test,
  output logic                   residue_test_clear,

  input  logic [1:0]             bank_valid,
  input  logic                   newest_bank,
  input  logic [1:0]             tag_phase_a,
  input  logic [1:0]             tag_phase_b,
  output logic [1:0]             bank_replaying,

  output logic                   busy,
  output logic                   verify_done,
  output logic [3:0]             passes,
  output logic [11:0]            alarm,
  output logic [11:0]            fault,

  input  logic                   host_request,
  input  logic                   host_write,
  input  logic [8:0]             host_address,
  input  logic [31:0]            host_write_data,
  output logic                   host_grant,
  output logic                   host_read_valid,

  output logic                   table_select,
  output logic                   table_write,
  output logic [8:0]             table_address,
  output logic [31:0]            table_write_data,
  input  logic [31:0]            table_read_data,
  output logic [31:0]            table_data,

  output logic                   stream_start,
  output logic                   stream_bank,
  input  logic                   stream_idle,

  output logic [127:0]           run_key,
  output logic [31:0]            run_epoch_data,
  output logic                   run_clear,
  output logic                   marker_load_valid,
  output logic [LANE_BITS-1:0]   marker_load_lane,
  output logic                   marker_load_word,
  input  logic [LANES-1:0]       next_ready,

  output logic [LANES-1:0]       load_valid,
  output logic [2:0]             load_word,
  output logic                   pass_start,
  output logic [LANES-1:0]       pass_active,
  output logic [1:0]             tag_phase,
  output logic [LANES-1:0]       residue_inject,
  input  logic [LANES-1:0]       code_request,
  input  logic [LANES-1:0][4:0]  code_index,
  output logic [LANES-1:0]       code_valid,
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][19:0] result_mi,
  input  logic [LANES-1:0][19:0] result_mq,
  input  logic [LANES-1:0][19:0] result_ni,
  input  logic [LANES-1:0][19:0] result_nq,
  input  logic [LANES-1:0]       result_fault,
  input  logic [LANES-1:0][15:0] result_prompt_i,
  input  logic [LANES-1:0][15:0] result_prompt_q,

  output logic                   stat_start,
  output logic [15:0]            stat_marker_i,
  output logic [15:0]            stat_marker_q,
  output logic [15:0]            stat_prompt_i,
  output logic [15:0]            stat_prompt_q,
  output logic [31:0]            stat_threshold,
  input  logic                   stat_ready,
  input  logic                   stat_done,
  // Only P[32:17] goes to the record.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32:0]            stat_projection,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   stat_alarm
);

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_CODE = 2'd1;
  localparam logic [1:0] KIND_HOST = 2'd2;

  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // ------------------------------------------------------------------------
  // Functions
  // ------------------------------------------------------------------------

  function automatic logic [8:0] record_address(input logic [3:0] channel,
                                                 input logic [3:0] word);
    return 9'd384 + {2'd0, channel, 3'd0} + {4'd0, channel, 1'b0} + {5'd0, word};
  endfunction

  // Lowest lane at or above from whose bit is set, LANES when there is none
  function automatic logic [3:0] next_lane(input logic [LANES-1:0] mask,
                                           input logic [3:0] from);
    next_lane = 4'(LANES);
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (mask[lane] && 4'(lane) >= from) begin
        next_lane = 4'(lane);
      end
    end
  endfunction

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (!value[19] && value[18:15] != 4'b0000) begin
      return 16'h7fff;
    end else if (value[19] && value[18:15] != 4'b1111) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ------------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------------

  logic        run_bank;
  logic [11:0] remaining;
  logic [3:0]  pass_count;
  logic [11:0] alarm_work;
  logic [11:0] fault_work;
  logic        run_accept;
  logic        run_finish;

  logic                 load_active;
  logic [LANE_BITS-1:0] load_lane;
  logic [2:0]           load_step;
  logic [3:0]           load_channel;
  logic [11:0]          remaining_now;
  logic [LANE_BITS-1:0] load_lane_now;
  logic [2:0]           load_step_now;
  logic                 load_in_flight;
  logic                 load_done;

  logic [3:0]       next_channel [LANES];
  logic [LANES-1:0] next_active;
  logic [3:0]       current_channel [LANES];
  logic [3:0]       result_channel  [LANES];
  logic [LANES-1:0] result_active;
  logic [LANES-1:0] results_seen;
  logic [1:0]       passes_owed;
  logic [3:0]       owed_channel [LANES];
  logic [LANES-1:0] owed_active;
  logic [LANES-1:0] ending_active;
  logic             stream_begin;
  logic [1:0]       begin_delay;
  logic             pass_begin;
  logic             pass_end;

  logic                 writeback_active;
  logic [1:0]           writeback_phase;
  logic [LANE_BITS-1:0] writeback_lane;
  logic                 stat_active;
  logic [LANE_BITS-1:0] stat_lane;
  logic [LANE_BITS-1:0] stat_done_lane;
  logic [15:0]          stat_high [LANES];
  logic [LANES-1:0]     stat_flag;
  logic [LANES-1:0]     stat_valid;

  logic [LANES-1:0] code_pending;

  assign run_accept = start_request && !busy && bank_valid[newest_bank];
  assign load_done  = !load_active && !load_in_flight;
  assign pass_end   = passes_owed != 2'd0 && &(results_seen | result_valid);

  // The next pass is streamed once its loads have landed and every lane has
  // 128 chips of markers. Its word 0 may follow the last word of the previous
  // pass after one idle cycle, so the reader starts as soon as it is idle and
  // the lanes get pass_start three cycles later, between the two words.
  // Results of the previous pass then arrive during the new pass.
  assign stream_begin = busy && load_done && |next_active && &next_ready
                     && stream_idle && begin_delay == 2'b00 && passes_owed != 2'd2;
  assign pass_begin   = begin_delay[1];

  assign run_finish = busy && load_done && !(|next_active) && passes_owed == 2'd0
                   && begin_delay == 2'b00 && !writeback_active;

  // ------------------------------------------------------------------------
  // Channel table port
  // ------------------------------------------------------------------------

  logic                 code_grant_valid;
  logic [LANE_BITS-1:0] code_grant_lane;
  logic                 code_hold;
  logic                 load_request;
  logic                 load_grant;
  logic                 writeback_request;
  logic                 writeback_grant;
  logic [3:0]           first_channel;
  logic [3:0]           issue_channel;
  logic [3:0]           writeback_word;

  // Priority: lane code fetch, then pass load, then write-back, then host.
  // No code word is fetched between the stream start and pass_start, so that
  // every answer for the ending pass arrives before the lanes restart.
  assign code_hold = stream_begin || begin_delay != 2'b00;

  always_comb begin
    code_grant_valid = 1'b0;
    code_grant_lane  = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (code_request[lane] && !code_pending[lane] && !code_hold) begin
        code_grant_valid = 1'b1;
        code_grant_lane  = LANE_BITS'(lane);
      end
    end
  end

  assign remaining_now = run_accept ? staged_channel_mask : remaining;
  assign load_lane_now = run_accept ? '0 : load_lane;
  assign load_step_now = run_accept ? 3'd0 : load_step;

  always_comb begin
    first_channel = '0;
    for (int channel = 11; channel >= 0; channel--) begin
      if (remaining_now[channel]) begin
        first_channel = 4'(channel);
      end
    end
  end

  assign issue_channel = (load_step_now == 3'd0) ? first_channel : load_channel;

  assign load_request = (run_accept || load_active)
                     && !(load_step_now == 3'd0 && remaining_now == '0);
  assign load_grant   = load_request && !code_grant_valid;

  always_comb begin
    case (writeback_phase)
      2'd0:    writeback_word = 4'd7;
      2'd1:    writeback_word = 4'd8;
      2'd2:    writeback_word = 4'd9;
      default: writeback_word = 4'd6;
    endcase
  end

  assign writeback_request = writeback_active
                          && (writeback_phase != 2'd3 || stat_valid[writeback_lane]);
  assign writeback_grant   = writeback_request && !code_grant_valid && !load_request;
  assign host_grant        = host_request && !code_grant_valid && !load_request
                          && !writeback_request;

  // Result words of the lane being written back
  logic [19:0] writeback_mi;
  logic [19:0] writeback_mq;
  logic [19:0] writeback_ni;
  logic [19:0] writeback_nq;
  logic [31:0] writeback_data;

  assign writeback_mi = result_mi[writeback_lane];
  assign writeback_mq = result_mq[writeback_lane];
  assign writeback_ni = result_ni[writeback_lane];
  assign writeback_nq = result_nq[writeback_lane];

  always_comb begin
    case (writeback_phase)
      2'd0:    writeback_data = {saturate(writeback_mq), saturate(writeback_mi)};
      2'd1:    writeback_data = {{12{writeback_ni[19]}}, writeback_ni};
      2'd2:    writeback_data = {{12{writeback_nq[19]}}, writeback_nq};
      default: writeback_data = {stat_high[writeback_lane], 13'd0,
                                 stat_flag[writeback_lane],
                                 result_fault[writeback_lane], 1'b1};
    endcase
  end

  // No asynchronous reset on the macro inputs: they go idle at the first
  // edge in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_select <= 1'b0;
      table_write  <= 1'b0;
    end else begin
      table_select <= code_grant_valid || load_grant || writeback_grant || host_grant;
      table_write  <= writeback_grant || (host_grant && host_write);
      if (code_grant_valid) begin
        table_address <= {current_channel[code_grant_lane], code_index[code_grant_lane]};
      end else if (load_grant) begin
        if (load_step_now[2:1] == 2'b11) begin
          table_address <= {issue_channel, 4'd0, load_step_now[0]};
        end else begin
          table_address <= record_address(issue_channel, {1'b0, load_step_now});
        end
      end else if (writeback_grant) begin
        table_address    <= record_address(result_channel[writeback_lane], writeback_word);
        table_write_data <= writeback_data;
      end else if (host_grant) begin
        table_address    <= host_address;
        table_write_data <= host_write_data;
      end
    end
  end

  // Read tags through the macro pipeline
  logic                 issue_read;
  logic [1:0]           issue_kind;
  logic [LANE_BITS-1:0] issue_lane;
  logic [2:0]           issue_word;
  logic                 array_read;
  logic [1:0]           array_kind;
  logic [LANE_BITS-1:0] array_lane;
  logic [2:0]           array_word;
  logic                 data_read;
  logic [1:0]           data_kind;
  logic [LANE_BITS-1:0] data_lane;
  logic [2:0]           data_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read <= 1'b0;
      issue_kind <= '0;
      issue_lane <= '0;
      issue_word <= '0;
      array_read <= 1'b0;
      array_kind <= '0;
      array_lane <= '0;
      array_word <= '0;
      data_read  <= 1'b0;
      data_kind  <= '0;
      data_lane  <= '0;
      data_word  <= '0;
    end else begin
      issue_read <= code_grant_valid || load_grant || (host_grant && !host_write);
      if (code_grant_valid) begin
        issue_kind <= KIND_CODE;
        issue_lane <= code_grant_lane;
      end else if (load_grant) begin
        issue_kind <= KIND_LOAD;
        issue_lane <= load_lane_now;
        issue_word <= load_step_now;
      end else begin
        issue_kind <= KIND_HOST;
      end
      array_read <= issue_read;
      array_kind <= issue_kind;
      array_lane <= issue_lane;
      array_word <= issue_word;
      data_read  <= array_read;
      data_kind  <= array_kind;
      data_lane  <= array_lane;
      data_word  <= array_word;
    end
  end

  // Table capture register, beside the macro
  always_ff @(posedge clk) begin
    if (array_read) begin
      table_data <= table_read_data;
    end
  end

  assign load_in_flight = (issue_read && issue_kind == KIND_LOAD)
                       || (array_read && array_kind == KIND_LOAD)
                       || (data_read && data_kind == KIND_LOAD);

  // ------------------------------------------------------------------------
  // Read dispatch
  // ------------------------------------------------------------------------

  // Record words 0 and 1 go to the marker generator, the rest to the lane.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      load_valid[lane] = data_read && data_kind == KIND_LOAD && data_lane == LANE_BITS'(lane)
                      && data_word[2:1] != 2'b00;
      code_valid[lane] = data_read && data_kind == KIND_CODE && data_lane == LANE_BITS'(lane);
    end
  end

  assign load_word         = data_word;
  assign marker_load_valid = data_read && data_kind == KIND_LOAD && data_word[2:1] == 2'b00;
  assign marker_load_lane  = data_lane;
  assign marker_load_word  = data_word[0];
  assign host_read_valid   = data_read && data_kind == KIND_HOST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_pending <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (code_grant_valid && code_grant_lane == LANE_BITS'(lane)) begin
          code_pending[lane] <= 1'b1;
        end else if (code_valid[lane]) begin
          code_pending[lane] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pass load
  // ------------------------------------------------------------------------

  // Each lane of the next pass takes the lowest channel still remaining and
  // reads record words 0 to 5 and code words 0 and 1 (steps 0 to 7). The
  // first read of a run is issued in the cycle that accepts the run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active  <= 1'b0;
      load_lane    <= '0;
      load_step    <= '0;
      next_active  <= '0;
      remaining    <= '0;
    end else if (pass_begin) begin
      load_active <= remaining != '0;
      load_lane   <= '0;
      load_step   <= '0;
      next_active <= '0;
    end else if (run_accept || load_active) begin
      if (run_accept) begin
        load_active <= 1'b1;
        load_lane   <= '0;
        load_step   <= '0;
        next_active <= '0;
        remaining   <= staged_channel_mask;
      end
      if (load_step_now == 3'd0 && remaining_now == '0) begin
        load_active <= 1'b0;
      end else if (load_grant) begin
        if (load_step_now == 3'd0) begin
          next_active[load_lane_now]  <= 1'b1;
          remaining                   <= remaining_now & ~(12'd1 << first_channel);
        end
        load_step <= load_step_now + 3'd1;
        if (load_step_now == 3'd7) begin
          load_lane <= load_lane_now + 1'b1;
          if (load_lane_now == LAST_LANE) begin
            load_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_grant && load_step_now == 3'd0) begin
      load_channel                <= first_channel;
      next_channel[load_lane_now] <= first_channel;
    end
  end

  // ------------------------------------------------------------------------
  // Run and pass control
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy               <= 1'b0;
      run_bank           <= 1'b0;
      tag_phase          <= '0;
      run_clear          <= 1'b0;
      pass_count         <= '0;
      passes_owed        <= '0;
      begin_delay        <= '0;
      pass_start         <= 1'b0;
      pass_active        <= '0;
      owed_active        <= '0;
      residue_inject     <= '0;
      residue_test_clear <= 1'b0;
      results_seen       <= '0;
      result_active      <= '0;
      passes             <= '0;
      alarm              <= '0;
      fault              <= '0;
    end else begin
      run_clear          <= run_accept;
      begin_delay        <= {begin_delay[0], stream_begin};
      pass_start         <= pass_begin;
      residue_test_clear <= pass_begin && residue_test;

      if (run_accept) begin
        busy       <= 1'b1;
        run_bank   <= newest_bank;
        tag_phase  <= newest_bank ? tag_phase_b : tag_phase_a;
        pass_count <= '0;
      end else if (run_finish) begin
        busy   <= 1'b0;
        passes <= pass_count;
        alarm  <= alarm_work;
        fault  <= fault_work;
      end

      // The ending pass is the current one unless the next has begun.
      passes_owed <= passes_owed + 2'(pass_begin) - 2'(pass_end);
      if (pass_end) begin
        results_seen  <= '0;
        result_active <= ending_active;
      end else begin
        results_seen <= results_seen | result_valid;
      end

      // The residue self-test goes to lane 0 of the next pass that starts.
      if (pass_begin) begin
        pass_count        <= pass_count + 4'd1;
        pass_active       <= next_active;
        owed_active       <= pass_active;
        residue_inject    <= '0;
        residue_inject[0] <= residue_test;
      end
    end
  end

  // Run copies and channel numbers carry no reset: each is written before
  // the run or pass that reads it.
  always_ff @(posedge clk) begin
    if (run_accept) begin
      run_key        <= staged_key;
      run_epoch_data <= staged_epoch_data;
      stat_threshold <= staged_threshold;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (pass_begin) begin
        current_channel[lane] <= next_channel[lane];
        owed_channel[lane]    <= current_channel[lane];
      end
      if (pass_end) begin
        result_channel[lane] <= (passes_owed == 2'd2) ? owed_channel[lane]
                                                      : current_channel[lane];
      end
    end
  end

  assign bank_replaying = busy ? (run_bank ? 2'b10 : 2'b01) : 2'b00;
  assign stream_start   = stream_begin;
  assign verify_done    = run_finish;
  assign stream_bank    = run_bank;

  // ------------------------------------------------------------------------
  // Statistic
  // ------------------------------------------------------------------------

  // The lanes of a pass go through the statistic in lane order, so results
  // come back in that order.
  logic [LANE_BITS-1:0] first_result_lane;
  logic [3:0]           stat_next_lane;
  logic [LANE_BITS-1:0] stat_done_next_lane;

  assign first_result_lane   = LANE_BITS'(next_lane(ending_active, 4'd0));
  assign stat_next_lane      = next_lane(result_active, 4'(stat_lane) + 4'd1);
  assign stat_done_next_lane = LANE_BITS'(next_lane(result_active, 4'(stat_done_lane) + 4'd1));

  assign ending_active = (passes_owed == 2'd2) ? owed_active : pass_active;

  assign stat_start    = stat_active && stat_ready;
  assign stat_marker_i = saturate(result_mi[stat_lane]);
  assign stat_marker_q = saturate(result_mq[stat_lane]);
  assign stat_prompt_i = result_prompt_i[stat_lane];
  assign stat_prompt_q = result_prompt_q[stat_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_active    <= 1'b0;
      stat_lane      <= '0;
      stat_done_lane <= '0;
      stat_valid     <= '0;
    end else if (pass_end) begin
      stat_active    <= 1'b1;
      stat_lane      <= first_result_lane;
      stat_done_lane <= first_result_lane;
      stat_valid     <= '0;
    end else begin
      if (stat_start) begin
        stat_active <= stat_next_lane != 4'(LANES);
        stat_lane   <= stat_next_lane[LANE_BITS-1:0];
      end
      if (stat_done) begin
        stat_valid[stat_done_lane] <= 1'b1;
        stat_done_lane             <= stat_done_next_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stat_done) begin
      stat_high[stat_done_lane] <= stat_projection[32:17];
      stat_flag[stat_done_lane] <= stat_alarm;
    end
  end

  // ------------------------------------------------------------------------
  // Result write-back
  // ------------------------------------------------------------------------

  // Words 7, 8 and 9 of every lane first, then word 6, which waits for the
  // statistic.
  logic [3:0]           writeback_next_lane;
  logic [LANE_BITS-1:0] writeback_first_lane;

  assign writeback_next_lane  = next_lane(result_active, 4'(writeback_lane) + 4'd1);
  assign writeback_first_lane = LANE_BITS'(next_lane(result_active, 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_phase  <= '0;
      writeback_lane   <= '0;
      alarm_work       <= '0;
      fault_work       <= '0;
    end else begin
      if (run_accept) begin
        alarm_work <= '0;
        fault_work <= '0;
      end
      if (pass_end) begin
        writeback_active <= 1'b1;
        writeback_phase  <= '0;
        writeback_lane   <= first_result_lane;
      end else if (writeback_grant) begin
        if (writeback_next_lane == 4'(LANES)) begin
          writeback_lane  <= writeback_first_lane;
          writeback_phase <= writeback_phase + 2'd1;
          if (writeback_phase == 2'd3) begin
            writeback_active <= 1'b0;
          end
        end else begin
          writeback_lane <= writeback_next_lane[LANE_BITS-1:0];
        end
        if (writeback_phase == 2'd3) begin
          alarm_work[result_channel[writeback_lane]] <= stat_flag[writeback_lane];
          fault_work[result_channel[writeback_lane]] <= result_fault[writeback_lane];
        end
      end
    end
  end

endmodule
