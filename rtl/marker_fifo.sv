// ===========================================================================
// marker_fifo.sv : marker queue of one replay lane
// ===========================================================================

module marker_fifo #(
  parameter int CURRENT_DEPTH = 16,
  parameter int NEXT_DEPTH    = 10,
  parameter int LOW_MARK      = 10
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       pass_start,

  input  logic       push_valid,
  input  logic       push_next,
  input  logic [9:0] push_chip,
  input  logic       push_value,

  input  logic [1:0] pop,
  output logic [1:0] marker_valid,
  output logic [9:0] marker_chip0,
  output logic [9:0] marker_chip1,
  output logic [1:0] marker_value,

  output logic       current_low,
  output logic       current_full,
  output logic       next_full
);

  localparam int POINTER_WIDTH = $clog2(CURRENT_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(CURRENT_DEPTH + 1);
  localparam int NEXT_WIDTH    = $clog2(NEXT_DEPTH + 1);

  // ------------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------------

  // The current pass is a ring read from head. The next pass fills a plain
  // array from entry 0 and is copied to the ring's entry 0 at pass start, so
  // current-pass markers can still be pushed while the next pass fills.
  logic [10:0]              current_entry [CURRENT_DEPTH];
  logic [10:0]              next_entry    [NEXT_DEPTH];
  logic [POINTER_WIDTH-1:0] head;
  logic [COUNT_WIDTH-1:0]   current_count;
  logic [NEXT_WIDTH-1:0]    next_count;

  logic [10:0]              push_entry;
  logic                     push_current;
  logic                     push_behind;
  logic [POINTER_WIDTH-1:0] tail;
  logic [POINTER_WIDTH-1:0] second;
  logic [POINTER_WIDTH-1:0] third;
  logic [COUNT_WIDTH-1:0]   count_kept;
  logic [COUNT_WIDTH-1:0]   count_less_one;
  logic [COUNT_WIDTH-1:0]   count_less_two;

  assign push_entry   = {push_value, push_chip};
  assign push_current = push_valid && !push_next;
  assign push_behind  = push_valid && push_next;
  assign tail         = head + POINTER_WIDTH'(current_count);
  assign second       = head + 1'b1;
  assign third        = head + POINTER_WIDTH'(2);

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  // Entries hold no reset: an entry is read only below the count.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      for (int i = 0; i < NEXT_DEPTH; i++) begin
        if (push_behind && NEXT_WIDTH'(i) == next_count) begin
          current_entry[i] <= push_entry;
        end else begin
          current_entry[i] <= next_entry[i];
        end
      end
    end else if (push_current) begin
      current_entry[tail] <= push_entry;
    end

    if (push_behind && !pass_start) begin
      next_entry[next_count] <= push_entry;
    end
  end

  // ------------------------------------------------------------------------
  // Pointers and counts
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head          <= '0;
      current_count <= '0;
      next_count    <= '0;
    end else if (clear) begin
      head          <= '0;
      current_count <= '0;
      next_count    <= '0;
    end else if (pass_start) begin
      head          <= '0;
      current_count <= COUNT_WIDTH'(next_count) + COUNT_WIDTH'(push_behind);
      next_count    <= '0;
    end else begin
      next_count <= next_count + NEXT_WIDTH'(push_behind);
      if (pop[1]) begin
        head          <= third;
        current_count <= count_less_two;
      end else if (pop[0]) begin
        head          <= second;
        current_count <= count_less_one;
      end else begin
        current_count <= count_kept;
      end
    end
  end

  // The lane decides its pops late in the cycle, so they only select among
  // counts formed ahead of them. The lane pops only entries it sees valid.
  assign count_kept     = current_count + COUNT_WIDTH'(push_current);
  assign count_less_one = push_current ? current_count : current_count - 1'b1;
  assign count_less_two = push_current ? current_count - 1'b1 : current_count - COUNT_WIDTH'(2);

  // ------------------------------------------------------------------------
  // Lane and generator side
  // ------------------------------------------------------------------------

  assign marker_valid[0] = current_count != '0;
  assign marker_valid[1] = current_count > COUNT_WIDTH'(1);
  assign marker_chip0    = current_entry[head][9:0];
  assign marker_chip1    = current_entry[second][9:0];
  assign marker_value    = {current_entry[second][10], current_entry[head][10]};

  assign current_low  = current_count <= COUNT_WIDTH'(LOW_MARK);
  assign current_full = current_count == COUNT_WIDTH'(CURRENT_DEPTH);
  assign next_full    = next_count == NEXT_WIDTH'(NEXT_DEPTH);

endmodule
