// ===========================================================================
// mutant_24.svh : helper invariants, window_index never reset
// ===========================================================================

  // window_index differs only outside a pass, and the stage 1 code bits
  // taken from it only where no sample is in the window.
  always_comb begin
    if (gold.active)
      assert (gold.window_index == mutant.window_index);
    if (gold.s1_use_base || gold.s1_use_following) begin
      assert (gold.s1_value_base == mutant.s1_value_base);
      assert (gold.s1_value_following == mutant.s1_value_following);
    end
  end
