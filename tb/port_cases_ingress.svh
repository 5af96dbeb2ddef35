// directed cases: allocation, close and write-group ordering at the write ingress and the allocator; included by phonolite_mac_tb
  localparam int INGRESS_HANG_LIMIT = 400;

  function automatic gate_t ingress_gate(longint target);
    gate_t gate = no_gate();
    gate.not_before = target;
    return gate;
  endfunction

  // returns once the bench has taken the inputs and readies of edge target
  task automatic wait_ingress_edge(longint target);
    if (cycle > target) fail($sformatf("edge %0d already passed", target));
    while (cycle < target) begin
      @(negedge clk);
      #0.002;
    end
  endtask

  task automatic wait_ingress_live(int id, string what);
    longint start;
    start = cycle;
    while (!reported_live[id] && cycle - start < INGRESS_HANG_LIMIT) @(posedge clk);
    if (!reported_live[id]) fail($sformatf("primitive %0d not live %0d cycles on, %s", id, INGRESS_HANG_LIMIT, what));
  endtask

  task automatic push_ingress_group(int meshlet, int attr, longint first_edge, bit [31:0] mask = ALL_ONES);
    for (int comp = 0; comp < 4; comp++) push_beat(meshlet, attr, comp, mask, ingress_gate(first_edge + comp));
  endtask

  typedef bit [1023:0] ingress_group_t[4];

  function automatic ingress_group_t last_pushed_group();
    ingress_group_t beat;
    for (int comp = 0; comp < 4; comp++) beat[comp] = write_queue[write_queue.size() - 4 + comp].data;
    return beat;
  endfunction

  // the model takes either the old or the new value for a primitive accepted ahead of a group, so the
  // response is compared here with the group's data
  task automatic check_response_from_group(int id, int attr, int vertex[3], ingress_group_t beat, string what);
    int tag;
    tag = push_fetch(id, attr, no_gate());
    wait_idle(8);
    if (!fetch_response_at.exists(tag)) begin
      fail($sformatf("no response to the fetch of primitive %0d, %s", id, what));
      return;
    end
    for (int corner = 0; corner < 3; corner++) begin
      for (int comp = 0; comp < 4; comp++) begin
        if (fetch_rsp_data[128 * corner + 32 * comp +: 32] != beat[comp][32 * vertex[corner] +: 32]) begin
          fail($sformatf("fetch of primitive %0d returned %08h for vertex %0d comp %0d, the group wrote %08h, %s", id,
                         fetch_rsp_data[128 * corner + 32 * comp +: 32], corner, comp,
                         beat[comp][32 * vertex[corner] +: 32], what));
        end
      end
    end
  endtask

  // an allocation and the first beat of its meshlet at one edge: the beat is held for the grant and the
  // group is written, also when the close of the index's previous use is accepted at that edge
  task automatic check_allocation_with_first_beat();
    longint start;

    wait_idle(8);
    start = cycle + 4;
    push_alloc(30, 32, ingress_gate(start));
    push_ingress_group(30, 0, start);
    wait_ingress_edge(start);
    if (!alloc_fired || !write_fired) fail("allocation of meshlet 30 and its first beat not accepted at one edge");
    wait_ingress_edge(start + 1);
    if (write_ready) fail("write_ready high after a first beat accepted with its meshlet's allocation");
    id_busy[900] = 1;
    push_prim(900, 30, 0, 1, 2, after_writes());
    void'(push_fetch(900, 0, after_live(900)));
    wait_ingress_live(900, "after an allocation and a first beat at one edge");
    expect_errors(9'h000, "after an allocation and the first beat of its meshlet at one edge");
    clear_errors();
    check_quiet_state("after an allocation and the first beat of its meshlet at one edge");

    // the close of the old use, the allocation and the first beat at one edge
    start = cycle + 4;
    push_close(30, ingress_gate(start));
    push_alloc(30, 32, ingress_gate(start));
    push_ingress_group(30, 1, start);
    wait_ingress_edge(start);
    if (!prim_fired || !alloc_fired || !write_fired) fail("close, allocation and first beat of meshlet 30 not accepted at one edge");
    id_busy[901] = 1;
    push_prim(901, 30, 3, 4, 5, after_writes());
    void'(push_fetch(901, 1, after_live(901)));
    void'(push_fetch(900, 0, after_live(901)));
    wait_ingress_live(901, "after a close, an allocation and a first beat at one edge");
    expect_errors(9'h000, "after a close, an allocation and the first beat of one meshlet at one edge");
    clear_errors();
    push_release(900, no_gate());
    push_release(901, no_gate());
    push_close(30, no_gate());
    wait_idle();
    check_quiet_state("after meshlet 30 is released");
  endtask

  // a group that starts after the close of its meshlet writes nothing, one that starts at the close's edge
  // is written
  task automatic check_group_after_close();
    longint         start;
    ingress_group_t group;

    setup_meshlet(24, 32);
    setup_meshlet(25, 32);
    setup_meshlet(26, 32);
    id_busy[1] = 1;
    id_busy[2] = 1;
    id_busy[3] = 1;
    push_prim(1, 24, 0, 5, 10, after_writes());
    push_prim(2, 25, 1, 6, 11, after_writes());
    push_prim(3, 26, 2, 7, 12, after_writes());
    wait_idle(8);

    // group at the edge after the close
    start = cycle + 4;
    push_close(24, ingress_gate(start));
    push_ingress_group(24, 3, start + 1);
    void'(push_fetch(1, 3, ingress_gate(start + 40)));
    expect_errors(9'h002, "after a group that starts at the edge after its meshlet's close");
    clear_errors();

    // group while the close waits for an unfinished group of another meshlet
    start = cycle + 4;
    push_beat(25, 2, 0, ALL_ONES, ingress_gate(start));
    push_close(26, ingress_gate(start + 1));
    for (int comp = 1; comp < 4; comp++) push_beat(25, 2, comp, ALL_ONES, ingress_gate(start + 40 + comp));
    push_ingress_group(26, 4, start + 44);
    void'(push_fetch(3, 4, ingress_gate(start + 80)));
    expect_errors(9'h002, "after a group sent while its meshlet's close waits");
    clear_errors();

    // group at the close's edge
    start = cycle + 4;
    push_close(25, ingress_gate(start));
    push_ingress_group(25, 3, start);
    group = last_pushed_group();
    wait_ingress_edge(start);
    if (!prim_fired || !write_fired) fail("close of meshlet 25 and a first beat not accepted at one edge");
    wait_idle(8);
    check_response_from_group(2, 3, '{1, 6, 11}, group, "after a group that starts at its meshlet's close edge");
    expect_errors(9'h000, "after a group that starts at its meshlet's close edge");

    // the old use's close of meshlet 27 waits behind an unfinished group of meshlet 28, and its allocation
    // waits for that close: a group that starts while the allocation waits is held, and is written although
    // the new use's close arrives during the hold, and a group after that close writes nothing
    setup_meshlet(27, 32);
    setup_meshlet(28, 32);
    setup_meshlet(29, 32);
    id_busy[4] = 1;
    id_busy[5] = 1;
    id_busy[6] = 1;
    push_prim(4, 27, 3, 8, 13, after_writes());
    push_prim(6, 29, 4, 9, 14, after_writes());
    wait_idle(8);
    start = cycle + 4;
    push_beat(28, 5, 0, ALL_ONES, ingress_gate(start));
    push_close(27, ingress_gate(start + 1));
    push_alloc(27, 32, ingress_gate(start + 2));
    for (int comp = 1; comp < 4; comp++) push_beat(28, 5, comp, ALL_ONES, ingress_gate(start + 29 + comp));
    push_ingress_group(27, 6, start + 33);
    group = last_pushed_group();
    push_prim(5, 27, 15, 16, 17, ingress_gate(start + 34));
    push_close(27, ingress_gate(start + 35));
    push_ingress_group(27, 7, start + 37);
    wait_ingress_edge(start + 36);
    if (write_ready) fail("write_ready high while a group of meshlet 27 waits for its grant");
    wait_idle(8);
    check_response_from_group(5, 6, '{15, 16, 17}, group, "after a group held for its grant while its close arrived");
    expect_errors(9'h002, "after a group held for its grant and a group after its close");
    clear_errors();

    // the close of a waiting allocation of meshlet 29, then a group of it
    start = cycle + 4;
    push_beat(28, 6, 0, ALL_ONES, ingress_gate(start));
    push_close(29, ingress_gate(start + 1));
    push_alloc(29, 32, ingress_gate(start + 2));
    push_close(29, ingress_gate(start + 3));
    for (int comp = 1; comp < 4; comp++) push_beat(28, 6, comp, ALL_ONES, ingress_gate(start + 29 + comp));
    push_ingress_group(29, 0, start + 33);
    void'(push_fetch(6, 0, ingress_gate(start + 80)));
    expect_errors(9'h002, "after a group that follows the close of a waiting allocation");
    clear_errors();

    for (int id = 1; id <= 6; id++) push_release(id, no_gate());
    push_close(28, no_gate());
    wait_idle();
    check_quiet_state("after the groups around closes");
  endtask

  // a stray close still queued when its index is allocated is dropped and leaves the new use open
  task automatic check_close_queued_before_allocation();
    longint start;

    setup_meshlet(1, 32);
    push_alloc(18, 32, no_gate());
    push_close(18, after_allocs());
    wait_idle(8);

    // close of meshlet 17, which was never allocated
    start = cycle + 4;
    push_beat(1, 5, 0, ALL_ONES, ingress_gate(start));
    id_busy[600] = 1;
    push_prim(600, 1, 0, 1, 2, ingress_gate(start + 1));
    push_close(17, ingress_gate(start + 2));
    push_alloc(17, 32, ingress_gate(start + 3));
    for (int comp = 1; comp < 4; comp++) push_beat(1, 5, comp, ALL_ONES, ingress_gate(start + 3 + comp));
    push_ingress_group(17, 2, start + 12);
    id_busy[601] = 1;
    push_prim(601, 17, 0, 1, 2, ingress_gate(start + 18));
    void'(push_fetch(601, 2, after_live(601)));
    void'(push_fetch(600, 5, after_live(600)));
    wait_ingress_live(601, "after a stray close queued ahead of its index's allocation");
    expect_errors(9'h020, "after a stray close queued ahead of its index's allocation");
    clear_errors();
    check_quiet_state("with meshlet 17 open after a stray close");

    // second close of meshlet 18, whose close has taken effect
    start = cycle + 4;
    push_beat(1, 6, 0, ALL_ONES, ingress_gate(start));
    id_busy[602] = 1;
    push_prim(602, 1, 3, 4, 5, ingress_gate(start + 1));
    push_close(18, ingress_gate(start + 2));
    push_alloc(18, 20, ingress_gate(start + 3));
    for (int comp = 1; comp < 4; comp++) push_beat(1, 6, comp, ALL_ONES, ingress_gate(start + 3 + comp));
    push_ingress_group(18, 7, start + 12, lanes_below(20));
    id_busy[603] = 1;
    push_prim(603, 18, 17, 18, 19, ingress_gate(start + 18));
    void'(push_fetch(603, 7, after_live(603)));
    wait_ingress_live(603, "after a second close queued ahead of its index's allocation");
    expect_errors(9'h020, "after a second close queued ahead of its index's allocation");
    clear_errors();

    for (int id = 600; id <= 603; id++) push_release(id, no_gate());
    push_close(1, no_gate());
    push_close(17, no_gate());
    push_close(18, no_gate());
    wait_idle();
    check_quiet_state("after the stray closes");
  endtask

  // a first beat of a closed meshlet at the edge of an allocation of it with a bad vertex count: the beat
  // is held until the allocation is dropped, then writes nothing, and the old chunks, now another meshlet's,
  // keep their data
  task automatic check_group_at_dropped_allocation();
    longint start;
    int     vertices[2] = '{0, 33};

    setup_meshlet(20, 32);
    push_close(20, no_gate());
    wait_idle();
    setup_meshlet(21, 32);
    id_busy[700] = 1;
    push_prim(700, 21, 0, 17, 31, after_writes());
    wait_idle(8);

    foreach (vertices[number]) begin
      start = cycle + 4;
      push_alloc(20, vertices[number], ingress_gate(start));
      push_ingress_group(20, 2 + number, start);
      wait_ingress_edge(start);
      if (!alloc_fired || !write_fired) begin
        fail($sformatf("allocation of meshlet 20 with %0d vertices and its first beat not accepted at one edge",
                       vertices[number]));
      end
      wait_ingress_edge(start + 1);
      if (write_ready) fail("write_ready high after a first beat accepted with its meshlet's allocation");
      expect_errors(9'h00A, $sformatf("after a group of closed meshlet 20 at its allocation of %0d vertices",
                                      vertices[number]));
      clear_errors();
    end

    fetch_all_attributes(700);
    expect_errors(9'h000, "after fetches of meshlet 21, which holds the old chunks of meshlet 20");
    push_release(700, no_gate());
    push_close(21, no_gate());
    wait_idle();
    check_quiet_state("after the groups at dropped allocations");
  endtask

  task automatic run_ports_ingress();
    check_allocation_with_first_beat();
    check_group_after_close();
    check_close_queued_before_allocation();
    check_group_at_dropped_allocation();
  endtask
