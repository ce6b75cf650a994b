// ===========================================================================
// initial_assume.v : assumption held in the first solver step
// ===========================================================================

// Read with read_verilog -formal, because read_slang has no $initstate.
module initial_assume (
  input holds
);

  always @* if ($initstate) assume (holds);

endmodule
