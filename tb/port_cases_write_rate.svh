// directed cases: the write rate of partial rows with no fetch; included by phonolite_mac_tb
  // every beat carries its own random lane mask, so nearly every row a bank drains is partial and is read
  // from its macro before it is written
  task automatic run_ports_write_rate();
    int     lengths[2];
    int     meshlet;
    int     ids[$];
    longint held_before;
    longint start;

    lengths = '{200, 800};
    meshlet = 20;
    push_alloc(meshlet, 32, no_gate());
    wait_idle(8);

    // back-to-back groups, no fetch
    foreach (lengths[run]) begin
      held_before = writes_held;
      for (int group = 0; group < lengths[run] / 4; group++) begin
        int attr;
        attr = random_range(0, 7);
        for (int comp = 0; comp < 4; comp++) push_beat(meshlet, attr, comp, random32(), no_gate());
      end
      start = cycle;
      while (write_queue.size() > 0) @(posedge clk);
      if (writes_held > held_before) begin
        fail($sformatf("write_ready low in %0d cycles over %0d beats with a lane mask of their own and no fetch",
                       writes_held - held_before, lengths[run]));
      end
      $display("ports write rate: %0d beats with their own masks in %0d cycles", lengths[run], cycle - start);
      wait_idle(8);
    end

    // every vertex and attribute read back
    for (int first = 0; first < 32; first += 3) begin
      int id;
      id = take_id();
      ids.push_back(id);
      push_prim(id, meshlet, first, (first + 1) % 32, (first + 2) % 32, no_gate());
      fetch_all_attributes(id);
    end
    foreach (ids[position]) push_release(ids[position], no_gate());
    push_close(meshlet, after_prims());
    wait_idle();
    check_quiet_state("after the partial-row write streams");
  endtask
