// directed cases: primitive, fetch and release ordering at the primitive queue, the release queue and the fetch pipeline; included by phonolite_mac_tb
  function automatic gate_t at_edge(longint when);
    gate_t gate = no_gate();
    gate.not_before = when;
    return gate;
  endfunction

  // the gate keeps a transfer from going early, so only a late one is caught here
  task automatic expect_taken_by(int port, longint target, longint when, string what);
    while (cycle < when) @(posedge clk);
    if (accepted_count(port) < target) fail($sformatf("%s not accepted at edge %0d", what, when));
  endtask

  // a release and a new primitive with the same ID at one edge
  task automatic check_release_beside_new_primitive();
    longint start;
    int     tag;

    setup_meshlet(13, 32);
    setup_meshlet(0, 32);
    id_busy[910] = 1;
    id_busy[911] = 1;
    push_prim(910, 13, 1, 17, 27, no_gate());
    wait_idle();

    start = cycle + 4;
    push_release(910, at_edge(start));
    push_prim(910, 0, 12, 12, 18, at_edge(start));
    expect_taken_by(RELEASE_PORT, release_pushed, start, "release of primitive 910");
    expect_taken_by(PRIM_PORT, prim_pushed, start, "new primitive 910");
    tag = push_fetch(910, 4, after_live(910));
    push_release(910, no_gate());
    wait_idle();
    if (latency_of(tag) < 0) fail("fetch of the new primitive 910 not answered");
    expect_errors(9'h000, "after a release and a new primitive 910 at one edge");

    // with no earlier primitive of the ID, the release finds nothing live
    start = cycle + 4;
    push_release(911, at_edge(start));
    push_prim(911, 0, 3, 17, 30, at_edge(start));
    expect_taken_by(RELEASE_PORT, release_pushed, start, "release of primitive 911");
    expect_taken_by(PRIM_PORT, prim_pushed, start, "primitive 911");
    void'(push_fetch(911, 6, after_live(911)));
    wait_idle();
    expect_errors(9'h080, "after a release and its first primitive 911 at one edge");
    clear_errors();
    push_release(911, no_gate());
    wait_idle();
    expect_errors(9'h000, "after the release of primitive 911");

    push_close(13, no_gate());
    push_close(0, no_gate());
    wait_idle();
    register_check(STATUS_ADDRESS, status_value(1, model.free_chunks()), 32'h00FF_001F,
                   "STATUS at rest after primitive 910 was released and replaced at one edge");
  endtask

  // a fetch at the edge of its own primitive, then a fetch of a live primitive
  task automatic check_fetch_beside_new_primitive();
    longint start;
    int     early;
    int     late;

    setup_meshlet(5, 32);
    id_busy[1] = 1;
    id_busy[2] = 1;
    push_prim(1, 5, 0, 1, 2, no_gate());
    wait_idle();

    start = cycle + 4;
    push_prim(2, 5, 4, 9, 14, at_edge(start));
    early = push_fetch(2, 3, at_edge(start));
    late = push_fetch(1, 3, at_edge(start + 1));
    wait_idle();
    if (fetch_accept_at[early] != start || fetch_accept_at[late] != start + 1) begin
      fail($sformatf("fetches of primitives 2 and 1 accepted at edges %0d and %0d, %0d and %0d planned",
                     fetch_accept_at[early], fetch_accept_at[late], start, start + 1));
    end
    if (fetch_response_at[early] >= fetch_response_at[late]) fail("fetch of primitive 1 answered before the fetch of 2");
    if (latency_of(late) > 8) fail($sformatf("fetch of live primitive 1 took %0d cycles, limit 8", latency_of(late)));
    expect_errors(9'h100, "after a fetch at the edge of its own primitive");
    clear_errors();

    void'(push_fetch(2, 3, no_gate()));
    push_release(1, no_gate());
    push_release(2, no_gate());
    push_close(5, no_gate());
    wait_idle();
    expect_errors(9'h000, "after the fetch of primitive 2 once live");
  endtask

  // a release waits for a queued primitive, and a fetch of it comes at the edge that writes its entry; the
  // fetches behind it keep the release off the table macro until the re-read
  task automatic check_fetch_at_written_entry();
    int     others[3];
    int     tag;
    longint start;
    longint offset;

    others = '{41, 48, 56};
    setup_meshlet(6, 32);
    setup_meshlet(7, 32);
    id_busy[40] = 1;
    foreach (others[number]) begin
      id_busy[others[number]] = 1;
      push_prim(others[number], 7, 4 * number + 1, 4 * number + 2, 4 * number + 3, no_gate());
    end
    wait_idle();

    // the first pass finds the writing edge, the second fetches there
    offset = 0;
    for (int pass = 0; pass < 2; pass++) begin
      start = cycle + 4;
      for (int comp = 0; comp < 4; comp++) push_beat(7, 5, comp, ALL_ONES, at_edge(start + comp));
      push_prim(40, 6, 0, 5, 10, at_edge(start + 1));
      push_release(40, at_edge(start + 2));
      expect_taken_by(PRIM_PORT, prim_pushed, start + 1, "primitive 40");
      expect_taken_by(RELEASE_PORT, release_pushed, start + 2, "release of primitive 40");
      if (pass == 1) begin
        tag = push_fetch(40, 2, at_edge(start + offset));
        for (int number = 0; number < 4; number++) begin
          void'(push_fetch(others[number % 3], 3, at_edge(start + offset + 1 + number)));
        end
      end
      wait_idle();
      if (pass == 0) offset = live_cycle[40] - 1 - start;
    end
    if (fetch_accept_at[tag] != live_cycle[40] - 1) begin
      fail($sformatf("fetch of primitive 40 accepted at edge %0d, its entry written at %0d", fetch_accept_at[tag],
                     live_cycle[40] - 1));
    end
    expect_errors(9'h100, "after a fetch at the edge that writes the entry of a released primitive");
    clear_errors();

    foreach (others[number]) push_release(others[number], no_gate());
    wait_idle();
    expect_errors(9'h000, "after the primitives of meshlet 7 were released");
  endtask

  // a release waits for the first of two queued primitives with its ID, and a fetch held for both must read
  // the second
  task automatic check_fetch_behind_reused_id();
    longint start;
    int     tag;

    id_busy[42] = 1;
    start = cycle + 4;
    for (int comp = 0; comp < 3; comp++) push_beat(7, 5, comp, ALL_ONES, at_edge(start + comp));
    push_beat(7, 5, 3, ALL_ONES, at_edge(start + 24));
    push_prim(42, 6, 1, 2, 3, at_edge(start + 1));
    push_release(42, at_edge(start + 2));
    push_prim(42, 6, 20, 25, 30, at_edge(start + 3));
    expect_taken_by(RELEASE_PORT, release_pushed, start + 2, "release of primitive 42");
    tag = push_fetch(42, 2, at_edge(start + 4));
    wait_idle();
    if (fetch_accept_at[tag] != start + 4 || live_cycle[42] <= start + 4) fail("fetch of primitive 42 not held");
    expect_errors(9'h000, "after a fetch held for two primitives with the ID of a release between them");

    push_release(42, no_gate());
    push_close(6, no_gate());
    push_close(7, no_gate());
    wait_idle();
    expect_errors(9'h000, "after the second primitive 42 was released");
  endtask

  // after the re-read of a held fetch, fetch_ready is low only for its extra rounds, also when two held fetches
  // have primitives that leave the queue in consecutive cycles
  task automatic check_held_fetch_ready();
    int     triangle[3][3];
    int     extras[3];
    int     lows[3];
    longint start;
    longint rise;
    int     tag;
    int     first;
    int     second;

    triangle = '{'{0, 1, 2}, '{0, 4, 1}, '{0, 4, 8}};
    extras = '{0, 1, 2};
    setup_meshlet(9, 32);

    // one held fetch each, behind a group whose last beat comes late
    foreach (triangle[number]) begin
      if (model.collision_cycles(triangle[number][0], triangle[number][1], triangle[number][2]) != extras[number]) begin
        fail($sformatf("collision count of primitive %0d disagrees with the plan", 60 + number));
      end
      id_busy[60 + number] = 1;
      start = cycle + 4;
      for (int comp = 0; comp < 3; comp++) push_beat(9, 6, comp, ALL_ONES, at_edge(start + comp));
      push_beat(9, 6, 3, ALL_ONES, at_edge(start + 24));
      push_prim(60 + number, 9, triangle[number][0], triangle[number][1], triangle[number][2], at_edge(start + 1));
      tag = push_fetch(60 + number, 2, at_edge(start + 4));
      wait_idle();
      if (fetch_accept_at[tag] != start + 4 || live_cycle[60 + number] <= start + 4) begin
        fail($sformatf("fetch of primitive %0d not held", 60 + number));
      end
      lows[number] = 0;
      for (longint later = live_cycle[60 + number]; later < fetch_response_at[tag]; later++) begin
        if (fetch_ready_trace[later]) break;
        lows[number]++;
      end
    end
    foreach (extras[number]) begin
      if (lows[number] != lows[0] + extras[number]) begin
        fail($sformatf("fetch_ready low for %0d cycles from the live report of held primitive %0d, %0d expected",
                       lows[number], 60 + number, lows[0] + extras[number]));
      end
    end

    // two held fetches, the younger one's primitive leaves the queue first
    id_busy[70] = 1;
    id_busy[71] = 1;
    start = cycle + 4;
    for (int comp = 0; comp < 3; comp++) push_beat(9, 6, comp, ALL_ONES, at_edge(start + comp));
    push_beat(9, 6, 3, ALL_ONES, at_edge(start + 24));
    push_prim(71, 9, 3, 5, 6, at_edge(start + 1));
    push_prim(70, 9, 7, 9, 10, at_edge(start + 2));
    first = push_fetch(70, 2, at_edge(start + 4));
    second = push_fetch(71, 3, at_edge(start + 5));
    wait_idle();
    if (fetch_accept_at[first] != start + 4 || fetch_accept_at[second] != start + 5 ||
        live_cycle[71] <= start + 5 || live_cycle[70] != live_cycle[71] + 1) begin
      fail($sformatf("fetches of primitives 70 and 71 accepted at %0d and %0d, live at %0d and %0d, not as planned",
                     fetch_accept_at[first], fetch_accept_at[second], live_cycle[70], live_cycle[71]));
    end
    rise = fetch_accept_at[second] + 1;
    while (rise < fetch_response_at[second] && !fetch_ready_trace[rise]) rise++;
    for (longint later = rise; later <= fetch_response_at[second]; later++) begin
      if (!fetch_ready_trace[later]) begin
        fail($sformatf("fetch_ready low at edge %0d after it rose at %0d behind the held fetches of 70 and 71", later,
                       rise));
        break;
      end
    end

    for (int number = 0; number < 3; number++) push_release(60 + number, no_gate());
    push_release(70, no_gate());
    push_release(71, no_gate());
    push_close(9, no_gate());
    expect_errors(9'h000, "after held fetches of colliding primitives and two held fetches re-read in turn");
  endtask

  task automatic run_ports_queue();
    clear_errors();
    check_release_beside_new_primitive();
    check_fetch_beside_new_primitive();
    check_fetch_at_written_entry();
    check_fetch_behind_reused_id();
    check_held_fetch_ready();
    check_quiet_state("after the primitive, fetch and release ordering cases");
  endtask
