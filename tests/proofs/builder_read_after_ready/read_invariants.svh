  // INVARIANTS
  always @* begin
    if (engine_start)
      assert (ready_seen);
    if (issue_active)
      assert (ready_seen);
    if (response_reads[0] || response_reads[1])
      assert (ready_seen);
  end
