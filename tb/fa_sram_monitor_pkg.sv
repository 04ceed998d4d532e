// SRAM access monitor

package fa_sram_monitor_pkg;

  // Filled by the SRAM model, one entry per macro instance
  string  sram_names [$];
  longint sram_edges [$];
  longint sram_writes [$];
  longint sram_reads [$];
  longint sram_last_write [$];
  longint sram_last_read [$];
  longint sram_repeats [$];

  function automatic int sram_register(string name);
    sram_names.push_back(name);
    sram_edges.push_back(0);
    sram_writes.push_back(0);
    sram_reads.push_back(0);
    sram_last_write.push_back(-2);
    sram_last_read.push_back(-2);
    sram_repeats.push_back(0);
    return sram_names.size() - 1;
  endfunction

  // Count one clock edge of an instance, and the access that it makes
  function automatic void sram_clock(int id, logic enable, logic write);
    longint edge_count;
    edge_count = sram_edges[id] + 1;
    sram_edges[id] = edge_count;
    if (enable !== 1'b1)
      return;
    if (write === 1'b1) begin
      if (sram_last_write[id] == edge_count - 1)
        sram_repeats[id] = sram_repeats[id] + 1;
      sram_last_write[id] = edge_count;
      sram_writes[id] = sram_writes[id] + 1;
    end else if (write === 1'b0) begin
      if (sram_last_read[id] == edge_count - 1)
        sram_repeats[id] = sram_repeats[id] + 1;
      sram_last_read[id] = edge_count;
      sram_reads[id] = sram_reads[id] + 1;
    end
  endfunction

  // Forget the accesses so far, for example those made before a reset took effect
  function automatic void sram_clear();
    for (int id = 0; id < sram_names.size(); id++) begin
      sram_writes[id] = 0;
      sram_reads[id] = 0;
      sram_last_write[id] = -2;
      sram_last_read[id] = -2;
      sram_repeats[id] = 0;
    end
  endfunction

endpackage
