// ===========================================================================
// mutant_99.svh : helper invariants, accumulated_fault without s2_valid
// ===========================================================================

  // The copies differ only in accumulated_fault, and only while the next
  // valid word to reach stage 2 is the first of a pass, which loads the
  // fault afresh in both, and no result is being taken.
  logic fault_differs;
  logic first_ahead;

  assign fault_differs = gold.accumulated_fault != mutant.accumulated_fault;
  assign first_ahead   = gold.s2_valid ? gold.s2_first
                       : gold.s1_valid ? gold.s1_first
                       : (!started || gold.first_pending);

  always_comb begin
    assert (!gold.first_pending || !gold.s1_valid);
    assert (!gold.s1_first || !gold.s2_valid);
    assert (!gold.s1_fault || gold.s1_valid || !started);
    assert (started || (!gold.s1_valid && !gold.s2_valid && gold.check_step == 2'b00));
    if (gold.s1_first && !gold.s1_valid)
      assert (!started || gold.first_pending);
    if (!gold.s2_valid && (gold.s2_first || gold.s2_fault))
      assert (!gold.check_step[0]
              && (gold.s1_valid ? gold.s1_first : (!started || gold.first_pending)));
    if (fault_differs)
      assert (gold.check_step == 2'b00 && first_ahead);
  end
