  // RULE
  // Response reads are issued and their data taken only once the builder has been READY since reset.
  always @* begin
    if (resp_read_enable)
      assert (ready_seen);
    if (response_reads[2])
      assert (ready_seen);
  end
