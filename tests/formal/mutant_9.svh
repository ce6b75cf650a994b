// ===========================================================================
// mutant_9.svh : helper invariants, sample_valid never reset
// ===========================================================================

  // sample_valid differs only from the start of a reset to the next edge,
  // which loads running, held at 0, into it. The synchronizer output is still
  // low at that edge.
  always_comb begin
    if (gold_sample_valid != mutant_sample_valid)
      assert (!gold_sync.stage2 && !gold_capture.running && !mutant_capture.running);
  end

  // A window slot differs only until the count of samples since reset has
  // shifted fresh data past it. The window is read first at eight samples,
  // when no stale slot is left.
  for (genvar rail = 0; rail < 2; rail++) begin : g_window
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      always_comb begin
        if (gold_decimator.g_rail[rail].window[slot] != mutant_decimator.g_rail[rail].window[slot])
          assert (!gold_decimator.filled && !gold_decimator.window_ready
                  && gold_decimator.count <= 32'(slot));
      end
    end
  end
