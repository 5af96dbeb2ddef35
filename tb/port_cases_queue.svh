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
    register_check(STATUS_ADDRESS, status_value(1, model.num_chunks), 32'h00FF_001F,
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

  task automatic run_ports_queue();
    clear_errors();
    check_release_beside_new_primitive();
    check_fetch_beside_new_primitive();
    check_quiet_state("after the primitive, fetch and release ordering cases");
  endtask
