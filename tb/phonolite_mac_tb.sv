`timescale 1ns/1ps

module phonolite_mac_tb;

  import phonolite_mac_reference::*;

  localparam int BASE_LATENCY = 6;
  localparam int CLEAR_CYCLES = 128;
  localparam int RESET_SETTLE_EDGES = 3;
  localparam int READY_RISE_LIMIT = 136;
  localparam int MARCH_LIMIT = 3000;
  localparam int REGISTER_ACCESS_LIMIT = 16;
  localparam int PIN_RETURN_LIMIT = 8;
  localparam int STATUS_CROSSING_CYCLES = 4;
  localparam int ALLOCATION_BOUND = 24;
  localparam int ALLOCATION_STALL_LIMIT = 1000;
  localparam int HELD_FETCH_LIMIT = 4000;
  localparam int FIRST_SPARE_ID = 1016;
  localparam int SPARE_MESHLET = 31;

  localparam bit [15:0] ID_ADDRESS = 16'h0000;
  localparam bit [15:0] CONFIG_ADDRESS = 16'h0004;
  localparam bit [15:0] STATUS_ADDRESS = 16'h0008;
  localparam bit [15:0] ERROR_ADDRESS = 16'h000C;
  localparam bit [15:0] BIST_FAIL_ADDRESS = 16'h0010;
  localparam bit [31:0] ID_VALUE = 32'h504D4143;
  localparam bit [31:0] BUILT_CONFIG = {16'h0000, 8'(512 / BUILT_CHUNKS), 8'(BUILT_CHUNKS)};
  localparam bit [31:0] ALL_ONES = 32'hFFFF_FFFF;

  localparam int ALLOC_PORT = 0;
  localparam int WRITE_PORT = 1;
  localparam int PRIM_PORT = 2;
  localparam int FETCH_PORT = 3;
  localparam int RELEASE_PORT = 4;

  logic           clk = 0;
  logic           rst_n = 0;
  logic           reg_clk = 0;
  logic           reg_rst_n = 0;

  logic           write_valid = 0;
  logic           write_ready;
  logic [4:0]     write_meshlet = '0;
  logic [2:0]     write_attr = '0;
  logic [1:0]     write_comp = '0;
  logic [31:0]    write_lane_mask = '0;
  logic [1023:0]  write_data = '0;

  logic           alloc_valid = 0;
  logic           alloc_ready;
  logic [4:0]     alloc_meshlet = '0;
  logic [5:0]     alloc_vertices = '0;

  logic           prim_valid = 0;
  logic           prim_ready;
  logic           prim_close = 0;
  logic [9:0]     prim_id = '0;
  logic [4:0]     prim_meshlet = '0;
  logic [4:0]     prim_vertex_0 = '0;
  logic [4:0]     prim_vertex_1 = '0;
  logic [4:0]     prim_vertex_2 = '0;

  logic           fetch_valid = 0;
  logic           fetch_ready;
  logic [9:0]     fetch_prim = '0;
  logic [2:0]     fetch_attr = '0;
  logic           fetch_rsp_valid;
  logic [383:0]   fetch_rsp_data;
  logic           fetch_live_valid;
  logic [9:0]     fetch_live_prim;

  logic           release_valid = 0;
  logic           release_ready;
  logic [9:0]     release_prim = '0;

  logic           reg_req = 0;
  logic           reg_ack;
  logic           reg_write = 0;
  logic [15:0]    reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  logic [31:0]    reg_rdata;

  logic           bist_mode = 0;
  logic           bist_start = 0;
  logic           bist_done;
  logic           bist_fail;

  logic           scan_mode = 0;
  logic           scan_en = 0;
  logic [37:0]    scan_in = '0;
  logic [37:0]    scan_out;

  phonolite_mac dut (.*);

  // run control
  real            clock_period_ns = 0.8888;
  string          test_name = "";
  int             seed = 1;
  bit             trace = 0;
  int             failures = 0;
  longint         cycle = 0;
  longint         register_cycle = 0;
  longint         cycle_limit = 40000;
  random_source   randomness = new(1);

  reference_model model = new();

  function automatic void fail(string cause);
    failures++;
    if (failures <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, cause);
  endfunction

  function automatic bit [31:0] random32();
    return randomness.next();
  endfunction

  function automatic int random_range(int low, int high);
    return randomness.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return randomness.range(0, 99) < percent;
  endfunction

  function automatic bit [1023:0] random_beat();
    return randomness.beat();
  endfunction

  // clocks
  // a stopped clock rests low, and reg_clk can also be parked high
  bit core_clock_on = 1;
  bit register_clock_on = 1;
  bit register_clock_rest = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever #(clock_period_ns / 2.0) if (core_clock_on || clk) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #5.0 if (register_clock_on || reg_clk != register_clock_rest) reg_clk = ~reg_clk;
  end

  // port queues
  typedef struct {
    longint not_before;
    longint writes;
    longint prims;
    longint allocs;
    int     live;
  } gate_t;

  typedef struct {
    gate_t gate;
    int    meshlet;
    int    vertices;
  } alloc_item_t;

  typedef struct {
    gate_t         gate;
    int            meshlet;
    int            attr;
    int            comp;
    bit [31:0]     mask;
    bit [1023:0]   data;
  } write_item_t;

  typedef struct {
    gate_t gate;
    bit    close;
    int    id;
    int    meshlet;
    int    vertex_0;
    int    vertex_1;
    int    vertex_2;
  } prim_item_t;

  typedef struct {
    gate_t gate;
    int    id;
    int    attr;
    int    tag;
    bit    measured;
  } fetch_item_t;

  typedef struct {
    gate_t gate;
    int    id;
  } release_item_t;

  alloc_item_t    alloc_queue[$];
  write_item_t    write_queue[$];
  prim_item_t     prim_queue[$];
  fetch_item_t    fetch_queue[$];
  release_item_t  release_queue[$];

  longint         alloc_pushed = 0;
  longint         write_pushed = 0;
  longint         prim_pushed = 0;
  longint         fetch_pushed = 0;
  int             fetch_tags = 0;
  longint         release_pushed = 0;
  longint         alloc_accepted = 0;
  longint         write_accepted = 0;
  longint         prim_accepted = 0;
  longint         fetch_accepted = 0;
  longint         release_accepted = 0;

  bit             alloc_fired = 0;
  bit             write_fired = 0;
  bit             prim_fired = 0;
  bit             fetch_fired = 0;
  bit             release_fired = 0;
  int             idle_percent = 0;
  bit             ports_enabled = 1;

  bit             reported_live[1024];
  longint         live_cycle[1024];
  int             pending_fetches[1024];
  bit             id_busy[1024];
  bit             index_busy[32];
  int             next_id = 0;
  int             epoch = 0;

  longint         fetch_accept_at[int];
  longint         fetch_response_at[int];
  longint         alloc_accept_at[int];
  longint         alloc_pool_open_at[int];

  function automatic gate_t no_gate();
    gate_t gate;
    gate.not_before = 0;
    gate.writes = 0;
    gate.prims = 0;
    gate.allocs = 0;
    gate.live = -1;
    return gate;
  endfunction

  function automatic gate_t after_writes();
    gate_t gate = no_gate();
    gate.writes = write_pushed;
    return gate;
  endfunction

  function automatic gate_t after_prims();
    gate_t gate = no_gate();
    gate.prims = prim_pushed;
    return gate;
  endfunction

  function automatic gate_t after_allocs();
    gate_t gate = no_gate();
    gate.allocs = alloc_pushed;
    return gate;
  endfunction

  function automatic gate_t after_live(int id);
    gate_t gate = no_gate();
    gate.live = id;
    return gate;
  endfunction

  function automatic bit gate_open(gate_t gate);
    return cycle >= gate.not_before && write_accepted >= gate.writes && prim_accepted >= gate.prims
           && alloc_accepted >= gate.allocs
           && (gate.live < 0 || reported_live[gate.live]);
  endfunction

  function automatic void push_alloc(int meshlet, int vertices, gate_t gate);
    alloc_item_t item;
    item.gate = gate;
    item.meshlet = meshlet;
    item.vertices = vertices;
    alloc_queue.push_back(item);
    alloc_pushed++;
  endfunction

  function automatic void push_beat(int meshlet, int attr, int comp, bit [31:0] mask, gate_t gate);
    write_item_t item;
    item.gate = gate;
    item.meshlet = meshlet;
    item.attr = attr;
    item.comp = comp;
    item.mask = mask;
    item.data = random_beat();
    write_queue.push_back(item);
    write_pushed++;
  endfunction

  function automatic void push_group(int meshlet, int attr, bit [31:0] mask, gate_t gate);
    for (int comp = 0; comp < 4; comp++) push_beat(meshlet, attr, comp, mask, gate);
  endfunction

  function automatic void push_prim(int id, int meshlet, int vertex_0, int vertex_1, int vertex_2, gate_t gate);
    prim_item_t item;
    item.gate = gate;
    item.close = 0;
    item.id = id;
    item.meshlet = meshlet;
    item.vertex_0 = vertex_0;
    item.vertex_1 = vertex_1;
    item.vertex_2 = vertex_2;
    prim_queue.push_back(item);
    prim_pushed++;
  endfunction

  function automatic void push_close(int meshlet, gate_t gate);
    prim_item_t item;
    item.gate = gate;
    item.close = 1;
    item.id = random_range(0, 1023);
    item.meshlet = meshlet;
    item.vertex_0 = random_range(0, 31);
    item.vertex_1 = random_range(0, 31);
    item.vertex_2 = random_range(0, 31);
    prim_queue.push_back(item);
    prim_pushed++;
  endfunction

  function automatic int push_fetch(int id, int attr, gate_t gate, bit measured = 0);
    fetch_item_t item;
    item.gate = gate;
    item.id = id;
    item.attr = attr;
    item.tag = fetch_tags++;
    item.measured = measured;
    fetch_queue.push_back(item);
    fetch_pushed++;
    pending_fetches[id]++;
    return item.tag;
  endfunction

  function automatic void push_release(int id, gate_t gate);
    release_item_t item;
    item.gate = gate;
    item.id = id;
    release_queue.push_back(item);
    release_pushed++;
  endfunction

  function automatic int take_id();
    for (int attempt = 0; attempt < FIRST_SPARE_ID; attempt++) begin
      next_id = (next_id + 1) % FIRST_SPARE_ID;
      if (!id_busy[next_id]) begin
        id_busy[next_id] = 1;
        return next_id;
      end
    end
    return -1;
  endfunction

  function automatic bit throttled();
    return idle_percent > 0 && chance(idle_percent);
  endfunction

  function automatic void flush_ports();
    alloc_queue.delete();
    write_queue.delete();
    prim_queue.delete();
    fetch_queue.delete();
    release_queue.delete();
    alloc_valid = 0;
    write_valid = 0;
    prim_valid = 0;
    fetch_valid = 0;
    release_valid = 0;
    alloc_fired = 0;
    write_fired = 0;
    prim_fired = 0;
    fetch_fired = 0;
    release_fired = 0;
    alloc_pushed = alloc_accepted;
    write_pushed = write_accepted;
    prim_pushed = prim_accepted;
    fetch_pushed = fetch_accepted;
    release_pushed = release_accepted;
    foreach (pending_fetches[id]) pending_fetches[id] = 0;
    foreach (reported_live[id]) reported_live[id] = 0;
    foreach (id_busy[id]) id_busy[id] = id >= FIRST_SPARE_ID;
    foreach (index_busy[index]) index_busy[index] = index == SPARE_MESHLET;
  endfunction

  // core drivers
  task automatic drive_core_ports();
    if (alloc_fired) begin
      void'(alloc_queue.pop_front());
      alloc_valid = 0;
      alloc_fired = 0;
    end
    if (write_fired) begin
      void'(write_queue.pop_front());
      write_valid = 0;
      write_fired = 0;
    end
    if (prim_fired) begin
      void'(prim_queue.pop_front());
      prim_valid = 0;
      prim_fired = 0;
    end
    if (fetch_fired) begin
      void'(fetch_queue.pop_front());
      fetch_valid = 0;
      fetch_fired = 0;
    end
    if (release_fired) begin
      void'(release_queue.pop_front());
      release_valid = 0;
      release_fired = 0;
    end
    if (!ports_enabled) return;

    if (!alloc_valid && alloc_queue.size() > 0 && gate_open(alloc_queue[0].gate) && !throttled()) begin
      alloc_valid = 1;
      alloc_meshlet = 5'(alloc_queue[0].meshlet);
      alloc_vertices = 6'(alloc_queue[0].vertices);
    end

    // a group goes out as four consecutive beats, so gaps are only placed ahead of component 0
    if (!write_valid && write_queue.size() > 0 && gate_open(write_queue[0].gate)
        && !(write_queue[0].comp == 0 && throttled())) begin
      write_valid = 1;
      write_meshlet = 5'(write_queue[0].meshlet);
      write_attr = 3'(write_queue[0].attr);
      write_comp = 2'(write_queue[0].comp);
      write_lane_mask = write_queue[0].mask;
      write_data = write_queue[0].data;
    end

    if (!prim_valid && prim_queue.size() > 0 && gate_open(prim_queue[0].gate) && !throttled()) begin
      prim_valid = 1;
      prim_close = prim_queue[0].close;
      prim_id = 10'(prim_queue[0].id);
      prim_meshlet = 5'(prim_queue[0].meshlet);
      prim_vertex_0 = 5'(prim_queue[0].vertex_0);
      prim_vertex_1 = 5'(prim_queue[0].vertex_1);
      prim_vertex_2 = 5'(prim_queue[0].vertex_2);
    end

    if (!fetch_valid && fetch_queue.size() > 0 && gate_open(fetch_queue[0].gate) && !throttled()) begin
      fetch_valid = 1;
      fetch_prim = 10'(fetch_queue[0].id);
      fetch_attr = 3'(fetch_queue[0].attr);
    end

    if (!release_valid && release_queue.size() > 0 && gate_open(release_queue[0].gate)
        && pending_fetches[release_queue[0].id] == 0 && !throttled()) begin
      release_valid = 1;
      release_prim = 10'(release_queue[0].id);
    end
  endtask

  // core monitor state
  bit             checks_on = 0;
  int             core_reset_edges = 0;
  longint         release_edge = -1;
  bit             core_clearing = 1;
  bit [4:0]       ready_seen = '0;
  longint         first_ready_edge[5];
  bit             core_busy = 1;
  bit [4:0]       readies_before = '0;
  longint         allocation_stall = 0;
  longint         last_release_edge = 0;
  bit             pool_open = 1;
  longint         pool_open_edge = 0;

  typedef struct {
    longint accept;
    int     extra;
    int     previous_extra;
    bit     held;
    bit     measured;
    int     tag;
    bit     late;
  } fetch_timing_t;

  fetch_expectation outstanding[$];
  fetch_timing_t    outstanding_timing[$];
  longint           last_response_edge = -100;
  longint           last_accept_edge = -100;
  int               last_accept_extra = 0;

  bit             measuring = 0;
  longint         fetch_offered = 0;
  longint         fetch_taken = 0;
  longint         write_offered = 0;
  longint         write_taken = 0;
  int             worst_latency = 0;
  longint         responses_seen = 0;
  longint         components_compared = 0;
  longint         live_reports_seen = 0;
  longint         writes_held_without_fetch = 0;
  longint         writes_held = 0;
  int             latency_count[int];
  bit             fetch_ready_trace[longint];

  function automatic bit [4:0] readies();
    return {release_ready, fetch_ready, prim_ready, write_ready, alloc_ready};
  endfunction

  function automatic void core_reset_seen();
    model.reset();
    flush_ports();
    outstanding.delete();
    outstanding_timing.delete();
    epoch++;
    last_response_edge = -100;
    last_accept_edge = -100;
    allocation_stall = 0;
  endfunction

  function automatic void check_response();
    fetch_expectation expectation;
    fetch_timing_t    timing;
    int               latency;
    int               extra;
    longint           earliest;
    longint           latest;
    string            detail;
    if (outstanding.size() == 0) begin
      fail("fetch_rsp_valid with no accepted request outstanding");
      return;
    end
    expectation = outstanding.pop_front();
    timing = outstanding_timing.pop_front();
    model.fetch_answered(expectation);
    latency = int'(cycle - timing.accept);
    extra = timing.extra < 0 ? 2 : timing.extra;
    earliest = timing.accept + BASE_LATENCY + (timing.extra < 0 ? 0 : timing.extra);
    latest = timing.accept + BASE_LATENCY + extra + timing.previous_extra;
    if (last_response_edge + 1 + extra > latest) latest = last_response_edge + 1 + extra;
    if (cycle < earliest) begin
      fail($sformatf("fetch of primitive %0d attr %0d answered after %0d cycles, at least %0d expected",
                     expectation.id, expectation.attr, latency, earliest - timing.accept));
    end else if (!timing.held && cycle > latest && !timing.late) begin
      fail($sformatf("fetch of primitive %0d attr %0d answered after %0d cycles, at most %0d allowed",
                     expectation.id, expectation.attr, latency, latest - timing.accept));
    end
    responses_seen++;
    components_compared += expectation.live ? expectation.defined_components() : 0;
    if (expectation.live && !expectation.agrees_with(fetch_rsp_data, detail)) begin
      fail($sformatf("fetch of primitive %0d attr %0d accepted at %0d returned wrong data: %s",
                     expectation.id, expectation.attr, timing.accept, detail));
    end
    if (timing.extra == 0 && expectation.live && !timing.held) begin
      if (timing.measured && latency > worst_latency) worst_latency = latency;
      if (latency_count.exists(latency)) latency_count[latency]++;
      else latency_count[latency] = 1;
    end
    fetch_response_at[timing.tag] = cycle;
    last_response_edge = cycle;
    if (trace) $display("trace %0d response prim %0d attr %0d latency %0d", cycle, expectation.id, expectation.attr, latency);
  endfunction

  function automatic void check_missing_response();
    fetch_timing_t timing;
    longint        latest;
    int            extra;
    if (outstanding.size() == 0) return;
    timing = outstanding_timing[0];
    if (timing.late) return;
    extra = timing.extra < 0 ? 2 : timing.extra;
    latest = timing.accept + BASE_LATENCY + extra + timing.previous_extra;
    if (last_response_edge + 1 + extra > latest) latest = last_response_edge + 1 + extra;
    if (timing.held) latest = timing.accept + HELD_FETCH_LIMIT;
    if (cycle > latest) begin
      fail($sformatf("no response for the fetch of primitive %0d accepted at %0d", outstanding[0].id, timing.accept));
      outstanding_timing[0].late = 1;
    end
  endfunction

  function automatic void accept_transfers();
    int expected;
    bit stalled;

    if (alloc_ready && model.free_chunks() < model.grant_chunks()) begin
      fail($sformatf("alloc_ready high with %0d free chunks, %0d needed for 32 vertices", model.free_chunks(),
                     model.grant_chunks()));
    end

    alloc_fired = alloc_valid && alloc_ready;
    write_fired = write_valid && write_ready;
    prim_fired = prim_valid && prim_ready;
    fetch_fired = fetch_valid && fetch_ready;
    release_fired = release_valid && release_ready;

    if (measuring) begin
      if (fetch_valid && fetch_queue.size() > 0 && fetch_queue[0].measured) begin
        fetch_offered++;
        if (fetch_fired) fetch_taken++;
      end
      if (write_valid) begin
        write_offered++;
        if (write_fired) write_taken++;
      end
    end
    if (write_valid && !write_fired && outstanding.size() == 0) writes_held_without_fetch++;
    if (write_valid && !write_fired) writes_held++;

    if (fetch_live_valid) begin
      if (!model.live_report(fetch_live_prim, expected)) begin
        if (expected < 0) fail($sformatf("fetch_live_valid for primitive %0d, none expected", fetch_live_prim));
        else fail($sformatf("fetch_live_valid for primitive %0d, primitive %0d expected next", fetch_live_prim, expected));
        foreach (model.live_expected[position]) begin
          if (model.live_expected[position] == fetch_live_prim) begin
            model.live_expected.delete(position);
            break;
          end
        end
      end
      reported_live[fetch_live_prim] = 1;
      live_cycle[fetch_live_prim] = cycle;
      live_reports_seen++;
      if (trace) $display("trace %0d live %0d", cycle, fetch_live_prim);
    end

    // a close counts as accepted before an allocation at the same edge
    if (prim_fired && prim_close) model.close(prim_meshlet, cycle);

    if (alloc_fired) begin
      model.allocate(alloc_meshlet, alloc_vertices);
      alloc_accept_at[int'(alloc_accepted)] = cycle;
      alloc_pool_open_at[int'(alloc_accepted)] = pool_open_edge;
      alloc_accepted++;
      if (trace) $display("trace %0d alloc meshlet %0d vertices %0d", cycle, alloc_meshlet, alloc_vertices);
    end

    if (prim_fired) begin
      if (!prim_close) begin
        model.record_primitive(prim_id, prim_meshlet, prim_vertex_0, prim_vertex_1, prim_vertex_2, cycle);
        reported_live[prim_id] = 0;
        if (!model.is_live(prim_id)) id_busy[prim_id] = 0;
      end
      prim_accepted++;
      if (trace) $display("trace %0d prim %0d close %0d meshlet %0d vertices %0d %0d %0d", cycle, prim_id,
                          prim_close, prim_meshlet, prim_vertex_0, prim_vertex_1, prim_vertex_2);
    end

    if (write_fired) begin
      model.write_beat(write_meshlet, write_attr, write_comp, write_lane_mask, write_data, cycle);
      write_accepted++;
      if (trace) $display("trace %0d write meshlet %0d attr %0d comp %0d mask %08h", cycle, write_meshlet,
                          write_attr, write_comp, write_lane_mask);
    end

    if (fetch_fired) begin
      fetch_expectation expectation;
      fetch_timing_t    timing;
      expectation = model.fetch(fetch_prim, fetch_attr, cycle);
      timing.accept = cycle;
      timing.extra = expectation.extra_cycles;
      timing.previous_extra = last_accept_edge == cycle - 1 ? last_accept_extra : 0;
      timing.held = expectation.live && !(reported_live[fetch_prim] && live_cycle[fetch_prim] < cycle);
      timing.measured = fetch_queue.size() > 0 && fetch_queue[0].measured;
      timing.tag = fetch_queue.size() > 0 ? fetch_queue[0].tag : -1;
      timing.late = 0;
      outstanding.push_back(expectation);
      outstanding_timing.push_back(timing);
      last_accept_edge = cycle;
      last_accept_extra = expectation.extra_cycles < 0 ? 2 : expectation.extra_cycles;
      if (pending_fetches[fetch_prim] > 0) pending_fetches[fetch_prim]--;
      fetch_accept_at[timing.tag] = cycle;
      fetch_accepted++;
      if (trace) $display("trace %0d fetch prim %0d attr %0d extra %0d held %0d", cycle, fetch_prim, fetch_attr,
                          timing.extra, timing.held);
    end

    if (release_fired) begin
      model.release_primitive(release_prim, cycle);
      last_release_edge = cycle;
      reported_live[release_prim] = 0;
      if (release_prim < FIRST_SPARE_ID) id_busy[release_prim] = 0;
      release_accepted++;
      if (trace) $display("trace %0d release %0d", cycle, release_prim);
    end

    if (fetch_rsp_valid) check_response();
    check_missing_response();

    if (model.free_chunks() >= model.grant_chunks() && !pool_open) pool_open_edge = cycle;
    pool_open = model.free_chunks() >= model.grant_chunks();

    stalled = alloc_valid && !alloc_ready && model.free_chunks() >= 2 * model.grant_chunks();
    allocation_stall = stalled ? allocation_stall + 1 : 0;
    if (allocation_stall == ALLOCATION_STALL_LIMIT) begin
      fail($sformatf("allocation of meshlet %0d held %0d cycles with %0d chunks free", alloc_meshlet,
                     ALLOCATION_STALL_LIMIT, model.free_chunks()));
    end
  endfunction

  task automatic evaluate_core_edge();
    bit [4:0] now;
    now = readies();

    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) core_reset_seen();
      if (core_reset_edges > RESET_SETTLE_EDGES) checks_on = 1;
      core_clearing = 1;
      core_busy = 1;
      release_edge = -1;
      if (checks_on && core_reset_edges > RESET_SETTLE_EDGES) begin
        if (now != 0) fail($sformatf("core readies %05b during rst_n", now));
        if (fetch_rsp_valid) fail("fetch_rsp_valid during rst_n");
        if (fetch_live_valid) fail("fetch_live_valid during rst_n");
      end
      alloc_fired = 0;
      write_fired = 0;
      prim_fired = 0;
      fetch_fired = 0;
      release_fired = 0;
      return;
    end

    if (core_reset_edges > 0) begin
      core_reset_edges = 0;
      release_edge = cycle;
      ready_seen = 0;
      foreach (first_ready_edge[port]) first_ready_edge[port] = -1;
    end
    if (!checks_on) return;

    if (core_clearing) begin
      longint since = cycle - release_edge + 1;
      if (since <= CLEAR_CYCLES && now != 0) begin
        fail($sformatf("core readies %05b %0d cycles after rst_n release, while the table clears", now, since));
      end
      for (int port = 0; port < 5; port++) begin
        if (now[port] && first_ready_edge[port] < 0) first_ready_edge[port] = cycle;
      end
      ready_seen |= now;
      if (bist_mode) begin
        if (since >= READY_RISE_LIMIT) core_clearing = 0;
      end else if (ready_seen == 5'b11111) begin
        core_clearing = 0;
      end else if (since >= READY_RISE_LIMIT) begin
        fail($sformatf("core readies %05b seen only, %0d cycles after rst_n release", ready_seen, since));
        core_clearing = 0;
      end
    end
    core_busy = core_clearing;

    if (bist_mode && now != 0) fail($sformatf("functional readies %05b while bist_mode is high", now));
    if (scan_out != 0) fail($sformatf("scan_out %h while scan_en is low", scan_out));
    if (now != readies_before) begin
      fail($sformatf("readies changed from %05b to %05b with the inputs of the same cycle", readies_before, now));
    end
    fetch_ready_trace[cycle] = fetch_ready;

    accept_transfers();
  endtask

  always begin
    @(negedge clk);
    cycle++;
    readies_before = readies();
    drive_core_ports();
    #0.001;
    evaluate_core_edge();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // register port
  typedef struct {
    int        tag;
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit        chained;
    bit        hold_in_reset;
  } register_item_t;

  register_item_t register_queue[$];
  register_item_t register_current;
  bit             register_active = 0;
  bit             register_completed = 0;
  bit             register_ack_before = 0;
  longint         register_start = 0;
  bit             register_busy_any = 0;
  bit             register_busy_all = 0;
  int             register_reset_edges = 0;
  int             core_quiet_edges = 0;
  int             register_quiet_edges = 0;
  bit             bist_result_shown = 0;
  bit             bist_fail_expected = 0;
  bit             register_checks_on = 0;
  int             register_tags = 0;
  int             register_longest = 0;
  bit [31:0]      register_result[int];
  bit             register_abandoned[int];
  bit             register_result_busy_any[int];
  bit             register_result_busy_all[int];
  longint         register_started_at[int];
  longint         register_acked_at[int];
  bit             bist_pins_free = 0;

  function automatic void load_register_item();
    register_current = register_queue.pop_front();
    register_active = 1;
    register_start = register_cycle;
    register_busy_any = 0;
    register_busy_all = 1;
    reg_req = 1;
    reg_write = register_current.write;
    reg_addr = register_current.address;
    reg_wdata = register_current.data;
    register_started_at[register_current.tag] = register_cycle;
  endfunction

  task automatic drive_register_port();
    if (register_completed) begin
      register_completed = 0;
      register_active = 0;
      if (register_queue.size() > 0 && register_queue[0].chained) load_register_item();
      else reg_req = 0;
    end
    if (!register_active && !reg_req && register_queue.size() > 0 && (reg_rst_n || register_queue[0].hold_in_reset)) begin
      load_register_item();
    end
  endtask

  function automatic void complete_register_access();
    int tag;
    int length;
    tag = register_current.tag;
    length = int'(register_cycle - register_start);
    if (length > register_longest) register_longest = length;
    if (length > REGISTER_ACCESS_LIMIT) begin
      fail($sformatf("register access to %04h took %0d reg_clk cycles", register_current.address, length));
    end
    register_result[tag] = reg_rdata;
    register_result_busy_any[tag] = register_busy_any;
    register_result_busy_all[tag] = register_busy_all;
    register_acked_at[tag] = register_cycle;
    register_completed = 1;
    if (register_current.write) begin
      bit [31:0] expected;
      expected = register_busy_all ? ALL_ONES : 32'h0;
      if (reg_rdata != expected && !(register_busy_any && reg_rdata == ALL_ONES)) begin
        fail($sformatf("write to %04h acknowledged with reg_rdata %08h, %08h expected", register_current.address,
                       reg_rdata, expected));
      end
      if (register_current.address[15:2] == ERROR_ADDRESS[15:2] && !register_busy_any) begin
        model.clear_errors(register_current.data);
      end
    end
    if (trace) $display("trace reg %0d %s %04h data %08h rdata %08h", register_cycle,
                        register_current.write ? "write" : "read", register_current.address,
                        register_current.data, reg_rdata);
  endfunction

  task automatic evaluate_register_edge();
    if (!reg_rst_n) begin
      register_quiet_edges = 0;
      register_reset_edges++;
      if (register_reset_edges > RESET_SETTLE_EDGES) register_checks_on = 1;
      if (register_reset_edges == 1 && register_active && !register_current.hold_in_reset) begin
        register_abandoned[register_current.tag] = 1;
        register_active = 0;
        register_completed = 0;
        reg_req = 0;
      end
      if (register_checks_on && register_reset_edges > RESET_SETTLE_EDGES) begin
        if (reg_ack) fail("reg_ack during reg_rst_n");
        if (bist_done) fail("bist_done during reg_rst_n");
        if (bist_fail) fail("bist_fail during reg_rst_n");
      end
      if (register_active) register_start = register_cycle + 1;
      register_ack_before = reg_ack;
      return;
    end
    register_reset_edges = 0;
    if (!register_checks_on) return;

    // the core state reaches the register domain through a synchronizer, so an access that starts just
    // after the core leaves reset may still see it busy
    core_quiet_edges = core_busy ? 0 : core_quiet_edges + 1;
    if (register_active) begin
      register_busy_any |= core_busy || core_quiet_edges <= STATUS_CROSSING_CYCLES;
      register_busy_all &= core_busy;
    end
    if (!bist_pins_free && (bist_done || bist_fail)) begin
      fail($sformatf("bist_done %0d bist_fail %0d with no memory test run", bist_done, bist_fail));
    end
    if (bist_result_shown && register_quiet_edges > PIN_RETURN_LIMIT && (!bist_done || bist_fail != bist_fail_expected)) begin
      fail($sformatf("bist_done %0d bist_fail %0d between marches, 1 and %0d expected", bist_done, bist_fail,
                     bist_fail_expected));
      bist_result_shown = 0;
    end
    register_quiet_edges++;
    if (reg_ack && register_ack_before) fail("reg_ack high for two cycles");
    if (reg_ack && !register_ack_before) begin
      if (!register_active || register_completed) fail("reg_ack with no access in progress");
      else complete_register_access();
    end
    if (register_active && !register_completed && register_cycle - register_start > 4 * REGISTER_ACCESS_LIMIT) begin
      fail($sformatf("no reg_ack for the access to %04h", register_current.address));
      register_abandoned[register_current.tag] = 1;
      register_active = 0;
      reg_req = 0;
    end
    register_ack_before = reg_ack;
  endtask

  always begin
    @(negedge reg_clk);
    register_cycle++;
    drive_register_port();
    #0.001;
    evaluate_register_edge();
  end

  function automatic int queue_register(bit write, bit [15:0] address, bit [31:0] data, bit chained = 0,
                                        bit hold_in_reset = 0);
    register_item_t item;
    item.tag = register_tags++;
    item.write = write;
    item.address = address;
    item.data = data;
    item.chained = chained;
    item.hold_in_reset = hold_in_reset;
    register_queue.push_back(item);
    return item.tag;
  endfunction

  function automatic bit register_finished(int tag);
    return register_result.exists(tag) || register_abandoned.exists(tag);
  endfunction

  task automatic wait_register(int tag);
    while (!register_finished(tag)) @(posedge reg_clk);
  endtask

  function automatic void judge_read(int tag, bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] seen;
    if (register_abandoned.exists(tag)) begin
      fail($sformatf("read of %s abandoned", name));
      return;
    end
    seen = register_result[tag];
    if (register_result_busy_all[tag]) begin
      if (seen != ALL_ONES) fail($sformatf("read of %s with the core in reset returned %08h, FFFFFFFF expected", name, seen));
    end else if (register_result_busy_any[tag]) begin
      if (seen != ALL_ONES && (seen & mask) != (expected & mask)) begin
        fail($sformatf("read of %s across a core reset returned %08h", name, seen));
      end
    end else if ((seen & mask) != (expected & mask)) begin
      fail($sformatf("read of %s at %04h returned %08h, expected %08h under mask %08h", name, address, seen,
                     expected, mask));
    end
  endfunction

  task automatic register_read(bit [15:0] address, output bit [31:0] data);
    int tag;
    tag = queue_register(0, address, 0);
    wait_register(tag);
    data = register_result.exists(tag) ? register_result[tag] : 32'h0;
  endtask

  task automatic register_check(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    int tag;
    tag = queue_register(0, address, 0);
    wait_register(tag);
    judge_read(tag, address, expected, mask, name);
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    int tag;
    tag = queue_register(1, address, data);
    wait_register(tag);
  endtask

  function automatic bit [31:0] status_value(bit core_ready, int free_chunks);
    return {8'h00, 8'(free_chunks), 11'h000, 1'b0, 1'b0, 1'b0, bist_mode, core_ready};
  endfunction

  // waits
  function automatic longint accepted_count(int port);
    case (port)
      ALLOC_PORT: return alloc_accepted;
      WRITE_PORT: return write_accepted;
      PRIM_PORT: return prim_accepted;
      FETCH_PORT: return fetch_accepted;
      default: return release_accepted;
    endcase
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit port_stalled(int port, longint target, longint start);
    if (cycle - start <= 20000) return 0;
    fail($sformatf("port %0d stalled at %0d of %0d transfers", port, accepted_count(port), target));
    return 1;
  endfunction

  task automatic wait_accepted(int port, longint target, int job_epoch, output bit ok);
    longint start;
    start = cycle;
    while (accepted_count(port) < target && epoch == job_epoch && !port_stalled(port, target, start)) @(posedge clk);
    ok = accepted_count(port) >= target && epoch == job_epoch;
  endtask

  function automatic bit traffic_idle();
    return alloc_queue.size() == 0 && write_queue.size() == 0 && prim_queue.size() == 0
           && fetch_queue.size() == 0 && release_queue.size() == 0 && outstanding.size() == 0
           && model.live_expected.size() == 0 && !alloc_valid && !write_valid && !prim_valid
           && !fetch_valid && !release_valid;
  endfunction

  function automatic bit traffic_stuck(longint start);
    if (cycle - start <= 20000) return 0;
    fail($sformatf("traffic did not drain: queues %0d %0d %0d %0d %0d, %0d responses and %0d live reports outstanding",
                   alloc_queue.size(), write_queue.size(), prim_queue.size(), fetch_queue.size(),
                   release_queue.size(), outstanding.size(), model.live_expected.size()));
    return 1;
  endfunction

  task automatic wait_idle(int settle = 64);
    longint start;
    start = cycle;
    while (!traffic_idle() && !traffic_stuck(start)) @(posedge clk);
    repeat (settle) @(posedge clk);
  endtask

  function automatic bit reset_stuck(longint start);
    if (cycle - start <= 2000) return 0;
    fail("core did not leave reset");
    return 1;
  endfunction

  task automatic wait_core_ready();
    longint start;
    start = cycle;
    while ((core_clearing || !rst_n) && !reset_stuck(start)) @(posedge clk);
  endtask

  task automatic set_core_reset(bit level);
    @(posedge clk);
    #(clock_period_ns / 4.0);
    rst_n = level;
  endtask

  task automatic set_register_reset(bit level);
    @(posedge reg_clk);
    #2.5;
    reg_rst_n = level;
  endtask

  // checks at rest
  task automatic check_quiet_state(string where);
    register_check(STATUS_ADDRESS, status_value(1, model.free_chunks()), 32'h00FF_001F, {"STATUS ", where});
    register_check(ERROR_ADDRESS, 32'(model.errors), 32'h0000_01FF, {"ERROR ", where});
  endtask

  task automatic clear_errors();
    register_write(ERROR_ADDRESS, 32'h0000_01FF);
    register_check(ERROR_ADDRESS, 32'h0, 32'h0000_01FF, "ERROR after clearing");
  endtask

  task automatic expect_errors(bit [8:0] bits, string where);
    wait_idle();
    if (model.errors != bits) fail($sformatf("reference model holds errors %03h, %03h expected (%s)", model.errors, bits, where));
    register_check(ERROR_ADDRESS, 32'(bits), 32'h0000_01FF, {"ERROR ", where});
  endtask

  // meshlet helpers
  function automatic int chunks_for(int vertices);
    return (vertices + model.chunk_size - 1) / model.chunk_size;
  endfunction

  function automatic bit [31:0] configured_config();
    return {16'h0000, 8'(model.chunk_size), 8'(model.num_chunks)};
  endfunction

  task automatic configure_model();
    bit [31:0] seen;
    int        chunks;
    register_read(CONFIG_ADDRESS, seen);
    chunks = seen[7:0];
    if ((chunks == 32 || chunks == 64 || chunks == 128) && seen[15:8] == 8'(512 / chunks)) begin
      model.configure(chunks);
      if (chunks != BUILT_CHUNKS) begin
        $display("note: CONFIG reports %0d chunks of %0d slots, the model follows it", chunks, seen[15:8]);
      end
    end else begin
      fail($sformatf("CONFIG reads %08h, which is no legal chunk count", seen));
    end
  endtask

  function automatic bit [31:0] lanes_below(int vertices);
    return vertices >= 32 ? ALL_ONES : (32'h1 << vertices) - 1;
  endfunction

  task automatic write_meshlet_attributes(int meshlet, int vertices, int first_attr, int last_attr);
    for (int attr = first_attr; attr <= last_attr; attr++) push_group(meshlet, attr, lanes_below(vertices), after_allocs());
  endtask

  task automatic setup_meshlet(int meshlet, int vertices);
    bit ok;
    push_alloc(meshlet, vertices, no_gate());
    write_meshlet_attributes(meshlet, vertices, 0, 7);
    wait_accepted(WRITE_PORT, write_pushed, epoch, ok);
  endtask

  task automatic fetch_all_attributes(int id, bit wait_live = 1);
    for (int attr = 0; attr < 8; attr++) void'(push_fetch(id, attr, wait_live ? after_live(id) : no_gate()));
  endtask

  // random meshlet traffic
  int  jobs_running = 0;
  int  error_percent = 0;
  int  rewrite_percent = 20;
  bit  launching = 0;
  int  job_limit = 6;

  task automatic meshlet_job(int job_epoch, int index, int vertices);
    bit         ok;
    int         ids[$];
    int         second_ids[$];
    bit [31:0]  valid_lanes;
    int         count;
    int         attr;

    jobs_running++;
    valid_lanes = lanes_below(vertices);
    push_alloc(index, vertices, no_gate());
    if (chance(error_percent)) push_alloc(index, random_range(1, 32), no_gate());
    wait_accepted(ALLOC_PORT, alloc_pushed, job_epoch, ok);
    if (!ok) begin
      jobs_running--;
      return;
    end

    count = random_range(1, 5);
    for (int group = 0; group < count; group++) begin
      bit [31:0] mask;
      attr = random_range(0, 7);
      if (chance(error_percent) && vertices < 32) begin
        mask = random32() | (32'h1 << random_range(vertices, 31));
        push_group(index, attr, mask, no_gate());
      end else if (chance(error_percent)) begin
        push_beat(index, attr, 0, valid_lanes, no_gate());
        push_beat(index, attr, random_range(2, 3), valid_lanes, no_gate());
        push_beat(index, attr, 2, valid_lanes, no_gate());
        push_beat(index, attr, 3, valid_lanes, no_gate());
      end else begin
        for (int comp = 0; comp < 4; comp++) begin
          mask = chance(60) ? valid_lanes : random32() & valid_lanes;
          push_beat(index, attr, comp, mask, no_gate());
        end
      end
    end
    wait_accepted(WRITE_PORT, write_pushed, job_epoch, ok);
    if (!ok) begin
      jobs_running--;
      return;
    end

    count = random_range(1, 16);
    for (int number = 0; number < count; number++) begin
      int id;
      int corner[3];
      id = take_id();
      if (id < 0) break;
      foreach (corner[position]) corner[position] = random_range(0, vertices - 1);
      if (chance(error_percent) && vertices < 32) begin
        corner[random_range(0, 2)] = random_range(vertices, 31);
      end else begin
        ids.push_back(id);
      end
      push_prim(id, index, corner[0], corner[1], corner[2], after_writes());
    end
    wait_accepted(PRIM_PORT, prim_pushed, job_epoch, ok);
    if (!ok) begin
      jobs_running--;
      return;
    end

    foreach (ids[position]) begin
      int fetches;
      fetches = random_range(0, 3);
      for (int number = 0; number < fetches; number++) begin
        void'(push_fetch(ids[position], random_range(0, 7), chance(80) ? after_live(ids[position]) : no_gate()));
      end
    end

    if (chance(rewrite_percent)) begin
      attr = random_range(0, 7);
      push_group(index, attr, chance(50) ? valid_lanes : random32() & valid_lanes, no_gate());
      count = random_range(1, 4);
      for (int number = 0; number < count; number++) begin
        int id;
        id = take_id();
        if (id < 0) break;
        second_ids.push_back(id);
        push_prim(id, index, random_range(0, vertices - 1), random_range(0, vertices - 1),
                  random_range(0, vertices - 1), after_writes());
        void'(push_fetch(id, attr, after_live(id)));
      end
    end
    push_close(index, after_allocs());
    wait_accepted(PRIM_PORT, prim_pushed, job_epoch, ok);
    if (!ok) begin
      jobs_running--;
      return;
    end

    foreach (ids[position]) begin
      gate_t gate;
      gate = no_gate();
      gate.not_before = cycle + random_range(0, 20);
      push_release(ids[position], gate);
    end
    foreach (second_ids[position]) push_release(second_ids[position], no_gate());
    wait_accepted(RELEASE_PORT, release_pushed, job_epoch, ok);
    if (ok) index_busy[index] = 0;
    jobs_running--;
  endtask

  task automatic launch_jobs(int job_epoch);
    while (launching && epoch == job_epoch) begin
      if (jobs_running < job_limit) begin
        int index;
        int vertices;
        index = -1;
        for (int attempt = 0; attempt < 8; attempt++) begin
          int pick;
          pick = random_range(0, SPARE_MESHLET - 1);
          if (!index_busy[pick]) begin
            index = pick;
            break;
          end
        end
        if (index >= 0) begin
          index_busy[index] = 1;
          vertices = chance(40) ? 32 : random_range(1, 32);
          fork
            meshlet_job(job_epoch, index, vertices);
          join_none
        end
      end
      wait_cycles(random_range(1, 24));
    end
  endtask

  function automatic bit jobs_stuck(longint start);
    if (cycle - start <= 20000) return 0;
    fail($sformatf("%0d meshlet jobs did not finish", jobs_running));
    return 1;
  endfunction

  task automatic stop_jobs();
    longint start;
    launching = 0;
    reading_registers = 0;
    start = cycle;
    while (jobs_running > 0 && !jobs_stuck(start)) @(posedge clk);
  endtask

  function automatic void start_jobs();
    launching = 1;
  endfunction

  initial begin
    forever begin
      wait (launching);
      launch_jobs(epoch);
      @(posedge clk);
    end
  end

  task automatic inject_error();
    int kind;
    kind = random_range(0, 5);
    case (kind)
      0: void'(push_fetch(random_range(FIRST_SPARE_ID, 1023), random_range(0, 7), no_gate()));
      1: push_release(random_range(FIRST_SPARE_ID, 1023), no_gate());
      2: push_alloc(SPARE_MESHLET, chance(50) ? 0 : random_range(33, 63), no_gate());
      3: push_group(SPARE_MESHLET, random_range(0, 7), random32(), no_gate());
      4: push_prim(random_range(FIRST_SPARE_ID, 1023), SPARE_MESHLET, 0, 1, 2, no_gate());
      default: push_close(SPARE_MESHLET, no_gate());
    endcase
  endtask

  bit reading_registers = 0;

  task automatic read_registers_at_random(int job_epoch);
    while (reading_registers && epoch == job_epoch) begin
      bit [31:0] seen;
      int        pick;
      pick = random_range(0, 5);
      case (pick)
        0: register_check(ID_ADDRESS, ID_VALUE, ALL_ONES, "ID");
        1: register_check(CONFIG_ADDRESS, configured_config(), 32'h0000_FFFF, "CONFIG");
        2: register_check(STATUS_ADDRESS, status_value(1, 0), 32'h0000_001F, "STATUS");
        3: register_check(BIST_FAIL_ADDRESS, 32'h0, 32'h000F_FFFF, "BIST_FAIL");
        4: register_check(16'(random_range(5, 16383) * 4), 32'h0, ALL_ONES, "an unmapped address");
        default: begin
          register_read(ERROR_ADDRESS, seen);
          if (epoch == job_epoch && !core_busy && (seen[8:0] & ~model.errors) != 0) begin
            fail($sformatf("ERROR reads %03h while only %03h can be set", seen[8:0], model.errors));
          end
        end
      endcase
      repeat (random_range(1, 10)) @(posedge reg_clk);
    end
  endtask

  initial begin
    forever begin
      wait (reading_registers);
      read_registers_at_random(epoch);
      @(posedge reg_clk);
    end
  end

  // workload
  function automatic void workload_triangles(int shape, ref int corner[$]);
    corner.delete();
    case (shape)
      0: begin
        for (int first = 0; first + 2 < 32; first++) begin
          corner.push_back(first);
          corner.push_back(first + 1);
          corner.push_back(first + 2);
        end
      end
      1: begin
        for (int hub = 0; hub < 2; hub++) begin
          for (int first = 0; first + 1 < 32; first++) begin
            if (first % 4 == hub || (first + 1) % 4 == hub) continue;
            corner.push_back(hub);
            corner.push_back(first);
            corner.push_back(first + 1);
          end
        end
      end
      default: begin
        for (int number = 0; number < 30; number++) begin
          int skip;
          skip = random_range(0, 3);
          for (int bank = 0; bank < 4; bank++) begin
            if (bank != skip) corner.push_back(4 * random_range(0, 7) + bank);
          end
        end
      end
    endcase
  endfunction

  task automatic run_workload();
    string      shape_names[3];
    longint     close_gate[32];
    int         meshlet_number;
    int         corner[$];
    int         phase_cycles;
    shape_names = '{"strip", "fan", "list"};
    foreach (close_gate[index]) close_gate[index] = 0;
    meshlet_number = 0;
    phase_cycles = 3600;
    measuring = 1;

    for (int phase = 0; phase < 6; phase++) begin
      int     shape;
      int     attributes;
      longint phase_end;
      longint fetch_start;
      longint taken_start;
      shape = phase / 2;
      attributes = phase % 2 == 0 ? 1 : 8;
      phase_end = cycle + phase_cycles;
      fetch_start = fetch_offered;
      taken_start = fetch_taken;
      while (cycle < phase_end) begin
        int     index;
        int     passes;
        int     ids[$];
        gate_t  gate;
        index = meshlet_number % 32;
        gate = no_gate();
        gate.prims = close_gate[index];
        push_alloc(index, 32, gate);
        passes = 0;
        do begin
          for (int attr = 0; attr < 8; attr++) push_group(index, attr, ALL_ONES, after_allocs());
          passes++;
          while (write_queue.size() > 12) @(posedge clk);
        end while (attributes == 8 && passes < 10 && fetch_queue.size() > 96);

        workload_triangles(shape, corner);
        ids.delete();
        for (int first = 0; first < corner.size(); first += 3) begin
          int id;
          id = take_id();
          while (id < 0) begin
            @(posedge clk);
            id = take_id();
          end
          ids.push_back(id);
          push_prim(id, index, corner[first], corner[first + 1], corner[first + 2], after_writes());
        end
        push_close(index, after_writes());
        close_gate[index] = prim_pushed;
        foreach (ids[position]) begin
          if (attributes == 1) void'(push_fetch(ids[position], (meshlet_number + position) % 8, after_live(ids[position]), 1));
          else for (int attr = 0; attr < 8; attr++) void'(push_fetch(ids[position], attr, after_live(ids[position]), 1));
          push_release(ids[position], no_gate());
        end
        meshlet_number++;
      end
      $display("workload phase %s with %0d attributes: %0d of %0d offered fetch cycles accepted", shape_names[shape],
               attributes, fetch_taken - taken_start, fetch_offered - fetch_start);
    end
    wait_idle();
    measuring = 0;
    check_quiet_state("after the workload");
    $display("FIGURE fetch_rate_pct %0d", fetch_offered == 0 ? 0 : (fetch_taken * 100) / fetch_offered);
    $display("FIGURE write_rate_pct %0d", write_offered == 0 ? 0 : (write_taken * 100) / write_offered);
    $display("FIGURE fetch_latency_cycles %0d", worst_latency);
    $display("workload: %0d meshlets, %0d fetches over %0d offered cycles, %0d beats over %0d offered cycles",
             meshlet_number, fetch_taken, fetch_offered, write_taken, write_offered);
    if (fetch_offered == 0 || write_offered == 0) fail("workload offered no measured traffic");
  endtask

  // collisions
  task automatic expect_ready_lows(int tag, int expected, string what);
    longint accept;
    int     lows;
    accept = fetch_accept_at[tag];
    lows = 0;
    for (longint later = accept + 1; later <= accept + 5; later++) begin
      if (fetch_ready_trace.exists(later) && !fetch_ready_trace[later]) lows++;
    end
    if (lows != expected) fail($sformatf("fetch_ready low for %0d cycles after %s, %0d expected", lows, what, expected));
  endtask

  function automatic int latency_of(int tag);
    if (!fetch_accept_at.exists(tag) || !fetch_response_at.exists(tag)) return -1;
    return int'(fetch_response_at[tag] - fetch_accept_at[tag]);
  endfunction

  task automatic run_collision();
    int triangle[10][3];
    int extras[10];
    int tags[$];
    int tag;
    int first;
    int second;
    int not_adjacent;

    not_adjacent = 0;
    triangle = '{'{0, 1, 2}, '{0, 4, 1}, '{0, 4, 8}, '{1, 2, 3}, '{5, 5, 6}, '{5, 5, 5}, '{1, 1, 5},
                 '{4, 8, 12}, '{2, 6, 3}, '{7, 11, 15}};
    extras = '{0, 1, 2, 0, 0, 0, 1, 2, 1, 2};
    setup_meshlet(0, 32);
    for (int number = 0; number < 10; number++) begin
      id_busy[number] = 1;
      push_prim(number, 0, triangle[number][0], triangle[number][1], triangle[number][2], after_writes());
      if (model.collision_cycles(triangle[number][0], triangle[number][1], triangle[number][2]) != extras[number]) begin
        fail($sformatf("collision count of triangle %0d disagrees with the plan", number));
      end
    end
    wait_idle(16);

    // isolated requests
    for (int number = 0; number < 10; number++) begin
      for (int attr = 0; attr < 8; attr += 3) begin
        tag = push_fetch(number, attr, no_gate());
        wait_idle(12);
        if (latency_of(tag) != BASE_LATENCY + extras[number]) begin
          fail($sformatf("isolated fetch of triangle %0d took %0d cycles, %0d expected", number, latency_of(tag),
                         BASE_LATENCY + extras[number]));
        end
        expect_ready_lows(tag, extras[number], $sformatf("a fetch with %0d colliding vertices", extras[number] + 1));
      end
    end

    // request behind a three-way collision
    foreach (extras[number]) begin
      if (extras[number] == 0) continue;
      for (int follower = 0; follower < 10; follower++) begin
        if (extras[follower] != 0) continue;
        first = push_fetch(number, 1, no_gate());
        second = push_fetch(follower, 2, no_gate());
        wait_idle(12);
        if (fetch_accept_at[second] != fetch_accept_at[first] + 1) begin
          not_adjacent++;
        end else if (latency_of(second) > 8) begin
          fail($sformatf("collision-free fetch accepted after a collision took %0d cycles, limit 8", latency_of(second)));
        end
      end
    end

    if (not_adjacent > 0) begin
      $display("note: %0d requests offered right after a collision were not accepted in the next cycle", not_adjacent);
    end

    // collision-free stream
    tags.delete();
    for (int number = 0; number < 64; number++) begin
      int pick;
      pick = number % 3 == 0 ? 0 : (number % 3 == 1 ? 3 : (number % 2 == 0 ? 4 : 5));
      tags.push_back(push_fetch(pick, number % 8, no_gate()));
    end
    wait_idle(12);
    for (int number = 1; number < tags.size(); number++) begin
      if (fetch_accept_at[tags[number]] != fetch_accept_at[tags[number - 1]] + 1) begin
        fail($sformatf("collision-free stream stalled before request %0d", number));
        break;
      end
    end

    // mixed stream, checked by the latency bounds
    for (int number = 0; number < 400; number++) begin
      void'(push_fetch(random_range(0, 9), random_range(0, 7), no_gate()));
    end
    wait_idle(12);
    for (int number = 0; number < 10; number++) push_release(number, no_gate());
    push_close(0, no_gate());
    wait_idle();
    check_quiet_state("after the collision run");
    foreach (latency_count[latency]) begin
      $display("collision run: %0d collision-free responses after %0d cycles", latency_count[latency], latency);
    end
  endtask

  // memory test
  longint march_cycles = 0;

  task automatic run_march(int expected_fail_bit, string what);
    longint start;
    bit     fell;
    bit [31:0] expected;
    expected = expected_fail_bit < 0 ? 32'h0 : 32'h1 << expected_fail_bit;
    bist_pins_free = 1;
    bist_result_shown = 0;
    @(negedge reg_clk);
    bist_start = 1;
    start = cycle;
    fell = !bist_done;
    fork
      begin
        repeat (3) @(negedge reg_clk);
        bist_start = 0;
      end
    join_none
    while (!(fell && bist_done)) begin
      @(posedge clk);
      if (!bist_done) fell = 1;
      if (cycle - start > MARCH_LIMIT) begin
        fail($sformatf("bist_done not high %0d clk cycles after bist_start (%s)", MARCH_LIMIT, what));
        break;
      end
    end
    march_cycles = cycle - start;
    $display("march %s: bist_done after %0d clk cycles, bist_fail %0d", what, march_cycles, bist_fail);
    repeat (3) @(posedge reg_clk);
    if (bist_fail != (expected != 0)) fail($sformatf("bist_fail %0d after the march with %s", bist_fail, what));
    bist_fail_expected = expected != 0;
    bist_result_shown = 1;
    register_check(BIST_FAIL_ADDRESS, expected, 32'h000F_FFFF, {"BIST_FAIL after ", what});
    register_check(STATUS_ADDRESS, {8'h00, 8'h00, 11'h000, expected != 0, 1'b1, 1'b0, 1'b1, 1'b0}, 32'h0000_001E,
                   {"STATUS after ", what});
  endtask

  task automatic plant_fault(string outer, string inner, int bit_number);
    macro_fault_pkg::stuck_scope_outer = outer;
    macro_fault_pkg::stuck_scope_inner = inner;
    macro_fault_pkg::stuck_bit = bit_number;
    macro_fault_pkg::generation++;
  endtask

  task automatic run_bist();
    longint first_march;
    int     waited;

    register_check(STATUS_ADDRESS, 32'h0000_0002, 32'h0000_001E, "STATUS before the march");
    bist_pins_free = 1;
    fork
      begin
        wait_cycles(400);
        register_check(STATUS_ADDRESS, 32'h0000_0006, 32'h0000_001E, "STATUS while the march runs");
      end
    join_none
    run_march(-1, "no fault");
    first_march = march_cycles;

    plant_fault("bank_2", "u_macro_port_1", 37);
    run_march(4 + 4 * 2 + 1, "a fault in bank_2 macro 1");
    plant_fault("u_table_ram_3", "u_macro", 5);
    run_march(3, "a fault in table macro 3");

    // the register reset hides the pins, and they show the core's result again after it
    set_register_reset(0);
    repeat (8) @(posedge reg_clk);
    set_register_reset(1);
    waited = 0;
    while (!(bist_done && bist_fail) && waited < 4 * PIN_RETURN_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    $display("bist pins back %0d reg_clk cycles after reg_rst_n", waited);
    if (waited > PIN_RETURN_LIMIT) begin
      fail($sformatf("bist_done %0d bist_fail %0d %0d reg_clk cycles after reg_rst_n, 1 and 1 expected", bist_done,
                     bist_fail, waited));
    end
    register_check(BIST_FAIL_ADDRESS, 32'h8, 32'h000F_FFFF, "BIST_FAIL after reg_rst_n");

    plant_fault("", "", 0);
    bist_result_shown = 0;
    set_core_reset(0);
    wait_cycles(8);
    bist_mode = 0;
    wait_cycles(8);
    set_core_reset(1);
    repeat (4) @(posedge reg_clk);
    bist_pins_free = 0;
    wait_core_ready();
    register_check(STATUS_ADDRESS, status_value(1, model.num_chunks), 32'h00FF_001F, "STATUS after the march and rst_n");
    register_check(BIST_FAIL_ADDRESS, 32'h0, 32'h000F_FFFF, "BIST_FAIL after rst_n");

    // functional use after the march
    setup_meshlet(2, 32);
    for (int number = 0; number < 8; number++) begin
      id_busy[number] = 1;
      push_prim(number, 2, 3 * number, 3 * number + 1, 3 * number + 2, after_writes());
      fetch_all_attributes(number);
      push_release(number, no_gate());
    end
    push_close(2, after_prims());
    wait_idle();
    check_quiet_state("after functional use following the march");
    $display("FIGURE march_cycles %0d", first_march);
  endtask

  // core reset
  int previously_live = -1;

  task automatic run_reset_core();
    int tag;
    int first_fetch;

    error_percent = 0;
    job_limit = 8;
    start_jobs();
    wait_cycles(1500);
    push_release(FIRST_SPARE_ID, no_gate());
    wait_cycles(200);
    previously_live = -1;
    foreach (model.entries[id]) begin
      if (model.entries[id] != null && reported_live[id]) previously_live = id;
    end
    if (previously_live < 0) fail("no live primitive before the core reset");

    // reset with traffic and a register read in flight
    tag = queue_register(0, ID_ADDRESS, 0);
    while (!register_started_at.exists(tag)) @(posedge reg_clk);
    #1.0;
    rst_n = 0;
    launching = 0;
    wait_register(tag);
    if (!register_result.exists(tag) || register_result[tag] != ALL_ONES) begin
      fail($sformatf("read of ID cut by rst_n returned %08h, FFFFFFFF expected",
                     register_result.exists(tag) ? register_result[tag] : 32'h0));
    end
    register_check(ID_ADDRESS, ALL_ONES, ALL_ONES, "ID during rst_n");
    register_write(ERROR_ADDRESS, ALL_ONES);
    wait_cycles(40);
    set_core_reset(1);
    wait_core_ready();
    while (jobs_running > 0) @(posedge clk);

    // outcomes after the reset
    check_quiet_state("after rst_n");
    if (model.errors != 0) fail("reference model kept errors through rst_n");
    void'(push_fetch(previously_live, 0, no_gate()));
    expect_errors(9'h100, "after fetching a primitive that was live before rst_n");
    clear_errors();
    push_group(3, 0, ALL_ONES, no_gate());
    push_prim(5, 3, 0, 1, 2, no_gate());
    expect_errors(9'h022, "after a write and a primitive for a meshlet allocated before rst_n");
    clear_errors();

    // traffic again, then a reset with transfers offered in its first cycle
    start_jobs();
    wait_cycles(1200);
    set_core_reset(0);
    launching = 0;
    wait_cycles(20);
    set_core_reset(1);
    push_alloc(0, 32, no_gate());
    push_group(5, 1, ALL_ONES, no_gate());
    push_close(6, no_gate());
    first_fetch = push_fetch(FIRST_SPARE_ID + 4, 3, no_gate());
    push_release(FIRST_SPARE_ID + 5, no_gate());
    wait_core_ready();
    while (jobs_running > 0) @(posedge clk);
    wait_idle();
    if (alloc_accept_at[int'(alloc_accepted) - 1] != first_ready_edge[ALLOC_PORT]) begin
      fail("allocation offered in the first cycle after rst_n was not accepted when alloc_ready rose");
    end
    if (fetch_accept_at[first_fetch] != first_ready_edge[FETCH_PORT]) begin
      fail("fetch offered in the first cycle after rst_n was not accepted when fetch_ready rose");
    end
    expect_errors(9'h1A2, "after the transfers offered in the first cycle after rst_n");
    clear_errors();
    register_check(STATUS_ADDRESS, status_value(1, model.num_chunks - model.grant_chunks()), 32'h00FF_001F,
                   "STATUS after the first allocation");
    push_close(0, no_gate());
    wait_idle();

    start_jobs();
    wait_cycles(1500);
    stop_jobs();
    wait_idle();
    check_quiet_state("after traffic following rst_n");
  endtask

  // register reset
  task automatic run_reset_reg();
    int     tag;
    int     held;
    longint transfers_before;
    bit [31:0] seen;

    error_percent = 0;
    job_limit = 8;
    start_jobs();
    wait_cycles(800);
    void'(push_fetch(FIRST_SPARE_ID, 0, no_gate()));
    wait_cycles(300);

    // read in flight
    tag = queue_register(0, ID_ADDRESS, 0);
    while (!register_started_at.exists(tag)) @(posedge reg_clk);
    repeat (2) @(posedge reg_clk);
    #2.5;
    reg_rst_n = 0;
    transfers_before = fetch_accepted + write_accepted + prim_accepted;
    repeat (3) @(posedge reg_clk);
    held = queue_register(0, ERROR_ADDRESS, 0, 0, 1);
    repeat (5) @(posedge reg_clk);
    if (fetch_accepted + write_accepted + prim_accepted == transfers_before) fail("core traffic stopped during reg_rst_n");
    set_register_reset(1);
    if (!register_abandoned.exists(tag)) fail("read in flight at reg_rst_n was not abandoned");
    wait_register(held);
    judge_read(held, ERROR_ADDRESS, 32'h100, 32'h100, "ERROR in the first cycle after reg_rst_n");

    // write in flight
    tag = queue_register(1, ERROR_ADDRESS, 32'h100);
    while (!register_started_at.exists(tag)) @(posedge reg_clk);
    repeat (2) @(posedge reg_clk);
    #2.5;
    reg_rst_n = 0;
    repeat (6) @(posedge reg_clk);
    set_register_reset(1);
    register_read(ERROR_ADDRESS, seen);
    if (!seen[8]) model.clear_errors(32'h100);
    repeat (2) @(posedge reg_clk);

    register_check(ID_ADDRESS, ID_VALUE, ALL_ONES, "ID after reg_rst_n");
    stop_jobs();
    wait_idle();
    check_quiet_state("after reg_rst_n");
  endtask

  // protocol errors
  task automatic run_errors();
    bit [31:0] full;
    full = ALL_ONES;

    // write order
    setup_meshlet(0, 32);
    for (int number = 0; number < 4; number++) begin
      id_busy[number] = 1;
      push_prim(number, 0, 4 * number, 4 * number + 1, 4 * number + 2, after_writes());
    end
    push_beat(0, 2, 0, full, no_gate());
    push_beat(0, 2, 2, full, no_gate());
    push_beat(0, 2, 2, full, no_gate());
    push_beat(0, 2, 3, full, no_gate());
    push_beat(0, 5, 0, full, no_gate());
    push_beat(0, 5, 1, full, no_gate());
    push_beat(0, 6, 2, full, no_gate());
    push_beat(0, 5, 3, full, no_gate());
    push_beat(0, 6, 0, full, no_gate());
    push_beat(0, 6, 1, full, no_gate());
    push_beat(1, 6, 2, full, no_gate());
    push_beat(0, 6, 3, full, no_gate());
    for (int number = 4; number < 8; number++) begin
      id_busy[number] = 1;
      push_prim(number, 0, 4 * (number - 4), 4 * (number - 4) + 1, 4 * (number - 4) + 2, after_writes());
      fetch_all_attributes(number);
    end
    expect_errors(9'h001, "after beats out of order");
    clear_errors();

    // write to a meshlet that was never allocated, and to one whose chunks went to another meshlet
    push_group(9, 0, full, no_gate());
    expect_errors(9'h002, "after a group for an unallocated meshlet");
    clear_errors();
    setup_meshlet(10, 32);
    push_close(10, no_gate());
    wait_idle();
    setup_meshlet(11, 32);
    id_busy[12] = 1;
    push_prim(12, 11, 0, 13, 30, no_gate());
    wait_idle();
    for (int attr = 0; attr < 8; attr++) push_group(10, attr, full, no_gate());
    fetch_all_attributes(12);
    expect_errors(9'h002, "after groups for a closed meshlet");
    clear_errors();

    // lane above the vertex count
    push_alloc(1, 10, no_gate());
    push_group(1, 0, full, after_allocs());
    push_group(1, 1, 32'h0000_1003, after_allocs());
    id_busy[8] = 1;
    push_prim(8, 1, 0, 1, 9, after_writes());
    void'(push_fetch(8, 0, after_live(8)));
    void'(push_fetch(8, 1, after_live(8)));
    expect_errors(9'h004, "after lanes at and above the vertex count");
    clear_errors();

    // allocation size and double allocation
    push_alloc(2, 0, no_gate());
    push_alloc(3, 33, no_gate());
    push_alloc(4, 63, no_gate());
    expect_errors(9'h008, "after allocations of 0, 33 and 63 vertices");
    clear_errors();
    check_quiet_state("after dropped allocations");
    push_group(2, 0, full, no_gate());
    expect_errors(9'h002, "after a write to a dropped allocation");
    clear_errors();
    push_alloc(1, 32, no_gate());
    expect_errors(9'h010, "after allocating an open meshlet");
    clear_errors();
    check_quiet_state("after a dropped second allocation");
    id_busy[9] = 1;
    push_prim(9, 1, 7, 8, 9, no_gate());
    expect_errors(9'h000, "after a primitive on the first allocation");
    void'(push_fetch(9, 0, after_live(9)));
    wait_idle();

    // primitive errors
    id_busy[10] = 1;
    push_prim(10, 12, 0, 1, 2, no_gate());
    push_close(13, no_gate());
    expect_errors(9'h020, "after a primitive and a close for unallocated meshlets");
    clear_errors();
    id_busy[11] = 1;
    push_prim(11, 1, 0, 1, 10, no_gate());
    push_prim(11, 1, 31, 1, 2, no_gate());
    expect_errors(9'h040, "after primitives with vertices beyond the count");
    clear_errors();
    check_quiet_state("after dropped primitives");

    // releases and fetches of primitives that are not live
    push_release(11, no_gate());
    push_release(FIRST_SPARE_ID, no_gate());
    push_release(10, no_gate());
    expect_errors(9'h080, "after releases of primitives that are not live");
    clear_errors();
    check_quiet_state("after releases of primitives that are not live");
    void'(push_fetch(11, 0, no_gate()));
    void'(push_fetch(FIRST_SPARE_ID + 1, 2, no_gate()));
    void'(push_fetch(0, 3, no_gate()));
    expect_errors(9'h100, "after fetches of primitives that are not live");
    clear_errors();
    push_release(9, no_gate());
    wait_idle(4);
    void'(push_fetch(9, 1, no_gate()));
    void'(push_fetch(1, 1, no_gate()));
    wait_idle(4);
    push_release(9, no_gate());
    expect_errors(9'h180, "after a fetch and a release of a released primitive");

    // clearing one bit at a time
    push_alloc(5, 0, no_gate());
    wait_idle();
    register_check(ERROR_ADDRESS, 32'h188, 32'h1FF, "ERROR with three bits set");
    register_write(ERROR_ADDRESS, 32'h080);
    register_check(ERROR_ADDRESS, 32'h108, 32'h1FF, "ERROR after clearing bit 7");
    register_write(ERROR_ADDRESS, 32'h000);
    register_check(ERROR_ADDRESS, 32'h108, 32'h1FF, "ERROR after writing 0");
    register_write(ERROR_ADDRESS, 32'hFFFF_FE08);
    register_check(ERROR_ADDRESS, 32'h100, 32'h1FF, "ERROR after clearing bit 3");
    clear_errors();

    for (int number = 0; number < 9; number++) begin
      if (model.is_live(number)) push_release(number, no_gate());
    end
    push_release(8, no_gate());
    push_release(12, no_gate());
    push_close(0, no_gate());
    push_close(1, no_gate());
    push_close(11, no_gate());
    wait_idle();
    check_quiet_state("at the end of the error run");
  endtask

  // full pool
  task automatic run_full_pool();
    int        id;
    longint    waited_from;
    longint    offered;
    int        held_index;
    int        owned_id[$];
    int        owner[$];
    int        vertices[32];
    int        filled;

    // at 64 chunks sixteen meshlets of 24 vertices take every even chunk and leave odd ones, so the
    // 32-vertex meshlets after them depend on the fallback to any free chunk
    filled = 0;
    while (model.free_chunks() >= model.grant_chunks() && filled < 28) begin
      vertices[filled] = filled < 16 ? 24 : 32;
      setup_meshlet(filled, vertices[filled]);
      filled++;
    end
    wait_idle();
    register_check(STATUS_ADDRESS, status_value(1, model.free_chunks()), 32'h00FF_001F, "STATUS with the pool full");
    for (int index = 0; index < filled; index++) begin
      for (int number = 0; number < 3; number++) begin
        int spread;
        spread = vertices[index] / 3;
        id = take_id();
        owned_id.push_back(id);
        owner.push_back(index);
        push_prim(id, index, spread * number + random_range(0, spread - 1), random_range(0, vertices[index] - 1),
                  spread * number + 2, no_gate());
        void'(push_fetch(id, random_range(0, 7), after_live(id)));
        void'(push_fetch(id, random_range(0, 7), after_live(id)));
      end
    end
    wait_idle();

    // held allocation
    held_index = filled;
    push_alloc(held_index, 32, no_gate());
    offered = alloc_pushed;
    wait_cycles(200);
    if (alloc_accepted >= offered) fail("allocation accepted with the pool full");
    if (!alloc_valid) fail("allocation not offered while the pool is full");
    push_close(0, no_gate());
    push_close(1, no_gate());
    wait_cycles(100);
    if (alloc_accepted >= offered) fail("allocation accepted while closed meshlets still have live primitives");
    foreach (owned_id[position]) begin
      if (owner[position] < 2) push_release(owned_id[position], no_gate());
    end
    waited_from = cycle;
    while (alloc_accepted < offered
           && (release_queue.size() > 0 || !pool_open || cycle - pool_open_edge < 4 * ALLOCATION_BOUND)) begin
      @(posedge clk);
      if (cycle - waited_from > 2000) break;
    end
    if (alloc_accepted < offered) begin
      fail($sformatf("held allocation not accepted %0d cycles after the release that freed its chunks", cycle - pool_open_edge));
    end else begin
      longint delay;
      delay = alloc_accept_at[int'(offered) - 1] - alloc_pool_open_at[int'(offered) - 1];
      $display("full pool: held allocation accepted %0d cycles after the release that freed its chunks", delay);
      if (delay > ALLOCATION_BOUND) begin
        fail($sformatf("held allocation accepted %0d cycles after the release that freed its chunks, bound %0d", delay,
                       ALLOCATION_BOUND));
      end
    end

    // the new meshlet gets chunks of the old ones and must read back its own data
    write_meshlet_attributes(held_index, 32, 0, 7);
    for (int number = 0; number < 6; number++) begin
      id = take_id();
      owned_id.push_back(id);
      owner.push_back(held_index);
      push_prim(id, held_index, 5 * number, 5 * number + 1, 5 * number + 2, after_writes());
      fetch_all_attributes(id);
    end
    foreach (owned_id[position]) begin
      if (owner[position] >= 2 && owner[position] < filled) void'(push_fetch(owned_id[position], random_range(0, 7), no_gate()));
    end
    wait_idle();
    check_quiet_state("with the pool refilled");

    for (int index = 2; index <= held_index; index++) push_close(index, no_gate());
    foreach (owned_id[position]) begin
      if (owner[position] >= 2) push_release(owned_id[position], no_gate());
    end
    wait_idle();
    check_quiet_state("with the pool drained");
  endtask

  // lifecycle
  task automatic run_lifecycle();
    int      id;
    int      old_id;
    int      ids[$];
    longint  offered;
    bit [31:0] masks[4];
    int      fillers;

    check_chunks_kept_in_flight();
    check_quiet_state("after the fetches kept in flight");
    check_allocation_behind_queued_close();
    check_quiet_state("after allocations behind queued closes");

    // last primitive and its close back to back, with one chunk short of a grant free
    fillers = model.num_chunks / model.grant_chunks() - 1;
    for (int index = 10; index < 10 + fillers; index++) push_alloc(index, 32, no_gate());
    setup_meshlet(7, model.chunk_size);
    wait_idle();
    register_check(STATUS_ADDRESS, status_value(1, model.grant_chunks() - 1), 32'h00FF_001F, "STATUS one chunk short of a grant");
    old_id = 100;
    id_busy[old_id] = 1;
    push_prim(old_id, 7, 0, 1, 2, no_gate());
    push_close(7, no_gate());
    push_alloc(7, model.chunk_size, after_prims());
    offered = alloc_pushed;
    wait_cycles(150);
    if (alloc_accepted >= offered) fail("meshlet 7 reallocated while its last primitive is live");
    fetch_all_attributes(old_id);
    push_release(old_id, no_gate());
    write_meshlet_attributes(7, model.chunk_size, 0, 7);
    ids.delete();
    for (int number = 0; number < 2; number++) begin
      id = 101 + number;
      id_busy[id] = 1;
      ids.push_back(id);
      push_prim(id, 7, number, number + 1, number + 5, after_writes());
      fetch_all_attributes(id);
    end
    wait_idle();
    push_close(7, no_gate());
    foreach (ids[position]) push_release(ids[position], no_gate());
    for (int index = 10; index < 10 + fillers; index++) push_close(index, no_gate());
    wait_idle();
    check_quiet_state("after reuse of meshlet 7");

    // reuse of an index with its close queued behind primitives that wait for writes
    setup_meshlet(3, 32);
    setup_meshlet(4, 32);
    ids.delete();
    for (int pass = 0; pass < 6; pass++) push_group(4, pass, ALL_ONES, no_gate());
    for (int number = 0; number < 14; number++) begin
      id = 200 + number;
      id_busy[id] = 1;
      ids.push_back(id);
      push_prim(id, 3, number, number + 1, number + 2, no_gate());
    end
    push_close(3, no_gate());
    push_alloc(3, 20, after_prims());
    write_meshlet_attributes(3, 20, 0, 7);
    for (int number = 0; number < 4; number++) begin
      id = 220 + number;
      id_busy[id] = 1;
      push_prim(id, 3, 3 * number, 3 * number + 1, 3 * number + 2, after_writes());
      fetch_all_attributes(id);
    end
    foreach (ids[position]) begin
      fetch_all_attributes(ids[position]);
      push_release(ids[position], no_gate());
    end
    wait_idle();
    fillers = (model.num_chunks - chunks_for(32) - chunks_for(20)) / model.grant_chunks();
    if (fillers > 14) fillers = 14;
    for (int index = 10; index < 10 + fillers; index++) setup_meshlet(index, 32);
    id_busy[224] = 1;
    push_prim(224, 3, 19, 18, 0, no_gate());
    fetch_all_attributes(224);
    for (int number = 0; number < 4; number++) fetch_all_attributes(220 + number, 0);
    wait_idle();
    expect_errors(9'h000, "after reuse of meshlet 3");
    push_close(3, no_gate());
    for (int number = 0; number < 5; number++) push_release(220 + number, no_gate());
    for (int index = 10; index < 10 + fillers; index++) push_close(index, no_gate());
    wait_idle();
    check_quiet_state("after reuse of meshlet 3");

    // delayed release, then a new primitive with the same ID
    for (int number = 0; number < 8; number++) begin
      id_busy[300 + number] = 1;
      push_prim(300 + number, 4, number, number + 9, number + 18, no_gate());
    end
    wait_idle();
    for (int round = 0; round < 40; round++) void'(push_fetch(301, round % 8, no_gate()));
    wait_cycles(2);
    push_release(300, no_gate());
    push_group(4, 7, ALL_ONES, no_gate());
    push_prim(300, 4, 20, 21, 22, after_writes());
    void'(push_fetch(300, 7, after_live(300)));
    void'(push_fetch(300, 2, after_live(300)));
    wait_idle();
    for (int number = 0; number < 8; number++) push_release(300 + number, no_gate());
    wait_idle();
    check_quiet_state("after a release and a new primitive with the same ID");

    // lane masks that differ between the components of a group
    masks = '{32'hFFFF_0000, 32'h0000_FFFF, 32'hAAAA_AAAA, 32'h0000_0000};
    for (int comp = 0; comp < 4; comp++) push_beat(4, 1, comp, masks[comp], no_gate());
    masks = '{32'h0F0F_0F0F, 32'hFFFF_FFFF, 32'h1234_5678, 32'h8000_0001};
    for (int comp = 0; comp < 4; comp++) push_beat(4, 1, comp, masks[comp], no_gate());
    for (int number = 0; number < 10; number++) begin
      id_busy[400 + number] = 1;
      push_prim(400 + number, 4, 3 * number, 3 * number + 1, 3 * number + 2, after_writes());
      void'(push_fetch(400 + number, 1, after_live(400 + number)));
      void'(push_fetch(400 + number, 0, after_live(400 + number)));
      push_release(400 + number, no_gate());
    end
    wait_idle();

    // a write to the row that each bank has just read, then a new primitive on the same vertices
    for (int round = 0; round < 6; round++) begin
      int first;
      first = 4 * round + 1;
      id_busy[500 + 2 * round] = 1;
      id_busy[501 + 2 * round] = 1;
      push_prim(500 + 2 * round, 4, first, first + 1, first + 2, no_gate());
      void'(push_fetch(500 + 2 * round, round, after_live(500 + 2 * round)));
      wait_idle(4);
      push_group(4, round, round % 2 == 0 ? ALL_ONES : 32'h0000_0F0F << (4 * round), no_gate());
      push_prim(501 + 2 * round, 4, first, first + 1, first + 2, after_writes());
      void'(push_fetch(501 + 2 * round, round, after_live(501 + 2 * round)));
      wait_idle(4);
      push_release(500 + 2 * round, no_gate());
      push_release(501 + 2 * round, no_gate());
    end
    push_close(4, after_prims());
    wait_idle();
    check_quiet_state("at the end of the lifecycle run");
  endtask

  // the close of meshlet 21 waits behind a primitive that an unfinished write group holds, and three
  // queue entries a round move it through all 16 slots while the next allocation of 21 waits for it
  task automatic check_allocation_behind_queued_close();
    bit ok;

    setup_meshlet(20, 32);
    push_alloc(21, 32, no_gate());
    wait_idle();
    for (int round = 0; round < 16; round++) begin
      for (int comp = 0; comp < 3; comp++) push_beat(20, 6, comp, ALL_ONES, no_gate());
      id_busy[700 + round] = 1;
      id_busy[720 + round] = 1;
      push_prim(700 + round, 20, 4, 5, 6, after_writes());
      push_close(21, no_gate());
      push_alloc(21, 32, after_prims());
      wait_accepted(ALLOC_PORT, alloc_pushed, epoch, ok);
      wait_cycles(20);

      push_beat(20, 6, 3, ALL_ONES, no_gate());
      push_group(21, round % 8, ALL_ONES, no_gate());
      push_prim(720 + round, 21, round, round + 1, round + 2, after_writes());
      void'(push_fetch(700 + round, 6, after_live(700 + round)));
      void'(push_fetch(720 + round, round % 8, after_live(720 + round)));
      push_release(700 + round, no_gate());
      push_release(720 + round, no_gate());
      wait_idle(8);
    end
    expect_errors(9'h000, "after allocations behind queued closes");
    push_close(20, no_gate());
    push_close(21, no_gate());
    wait_idle();
  endtask

  // a fetch waits behind the held fetch of a queued primitive while its own primitive is released and its
  // meshlet closed, with the pool one chunk short of a grant, so a chunk returned before the answer raises
  // alloc_ready against the model
  task automatic check_chunks_kept_in_flight();
    int        meshlets;
    int        gate;
    int        corner[2][3];
    bit [31:0] lanes;
    bit        ok;

    meshlets = (model.num_chunks - 1) / model.grant_chunks();
    gate = 10 + meshlets;
    corner = '{'{1, model.chunk_size + 2, 3}, '{model.chunk_size + 1, 2, model.chunk_size + 3}};
    lanes = lanes_below(model.chunk_size);
    for (int index = 10; index < gate; index++) setup_meshlet(index, 32);
    push_alloc(gate, model.chunk_size, no_gate());
    wait_idle();

    for (int pass = 0; pass < 2; pass++) begin
      for (int round = 0; round < meshlets; round++) begin
        id_busy[600 + 20 * pass + round] = 1;
        push_prim(600 + 20 * pass + round, 10 + round, corner[pass][0], corner[pass][1], corner[pass][2], no_gate());
      end
      wait_idle();
      if (model.free_chunks() != model.grant_chunks() - 1) begin
        fail($sformatf("%0d chunks free with the pool one chunk short of a grant", model.free_chunks()));
      end

      for (int round = 0; round < meshlets; round++) begin
        int parked;
        int held;

        parked = 600 + 20 * pass + round;
        held = 640 + 20 * pass + round;
        push_close(10 + round, no_gate());
        wait_accepted(PRIM_PORT, prim_pushed, epoch, ok);
        wait_cycles(20);

        for (int comp = 0; comp < 3; comp++) push_beat(gate, 5, comp, lanes, no_gate());
        id_busy[held] = 1;
        push_prim(held, gate, 0, 1, 2, after_writes());
        void'(push_fetch(held, 6, after_prims()));
        void'(push_fetch(parked, round % 8, no_gate()));
        wait_accepted(FETCH_PORT, fetch_pushed, epoch, ok);
        push_release(parked, no_gate());
        wait_accepted(RELEASE_PORT, release_pushed, epoch, ok);
        wait_cycles(2 * ALLOCATION_BOUND);

        register_check(STATUS_ADDRESS, status_value(1, model.free_chunks()), 32'h00FF_0001,
                       $sformatf("STATUS with a fetch of the last primitive of closed meshlet %0d in flight", 10 + round));
        if (outstanding.size() != 2) begin
          fail($sformatf("fetch of primitive %0d answered before the write group ahead of it was complete", parked));
        end

        push_beat(gate, 5, 3, lanes, no_gate());
        wait_idle(8);
        push_release(held, no_gate());
        setup_meshlet(10 + round, 32);
        wait_idle(8);
      end
    end

    for (int index = 10; index <= gate; index++) push_close(index, no_gate());
    wait_idle();
  endtask

  // primitive rate
  task automatic run_prim_rate();
    longint start;
    int     ids[$];
    int     id;
    int     tag;
    int     held_seen;
    int     queued_releases;

    for (int index = 0; index < 4; index++) setup_meshlet(index, 32);
    for (int index = 8; index < 12; index++) push_alloc(index, 32, no_gate());
    wait_idle();

    // a primitive every cycle while beats stream into other meshlets
    for (int pass = 0; pass < 12; pass++) begin
      for (int index = 8; index < 12; index++) push_group(index, pass % 8, ALL_ONES, no_gate());
    end
    start = cycle;
    writes_held_without_fetch = 0;
    for (int number = 0; number < 160; number++) begin
      id = take_id();
      ids.push_back(id);
      push_prim(id, number % 4, random_range(0, 31), random_range(0, 31), random_range(0, 31), no_gate());
    end
    while (prim_queue.size() > 0) @(posedge clk);
    $display("FIGURE prim_rate_pct %0d", (160 * 100) / int'(cycle - start));
    if (write_queue.size() == 0) $display("note: the write stream ended before the primitive stream");
    wait_idle(4);
    if (writes_held_without_fetch > 0) begin
      fail($sformatf("write_ready low in %0d cycles of a write stream with no fetch in progress", writes_held_without_fetch));
    end
    foreach (ids[position]) begin
      void'(push_fetch(ids[position], random_range(0, 7), after_live(ids[position])));
      push_release(ids[position], no_gate());
    end
    wait_idle();

    // fetch in the cycle after the live report, with the last beat just ahead of the primitive
    for (int number = 0; number < 12; number++) begin
      push_group(number % 4, number % 8, random32(), no_gate());
      id = take_id();
      push_prim(id, number % 4, number, number + 13, number + 6, after_writes());
      tag = push_fetch(id, number % 8, after_live(id));
      push_release(id, no_gate());
      wait_idle(4);
      if (fetch_accept_at[tag] != live_cycle[id] + 1) begin
        fail($sformatf("fetch of primitive %0d not accepted in the cycle after its live report", id));
      end
    end

    // fetch of a primitive that is still in the queue
    held_seen = 0;
    queued_releases = 0;
    for (int number = 0; number < 12; number++) begin
      for (int index = 8; index < 12; index++) push_group(index, number % 8, ALL_ONES, no_gate());
      push_group(number % 4, (number + 3) % 8, ALL_ONES, no_gate());
      id = take_id();
      push_prim(id, number % 4, 31 - number, number, number + 2, after_writes());
      tag = push_fetch(id, (number + 3) % 8, after_prims());
      push_release(id, no_gate());
      wait_idle(4);
      if (fetch_accept_at[tag] <= live_cycle[id]) held_seen++;
      if (last_release_edge <= live_cycle[id]) queued_releases++;
    end
    if (held_seen == 0) fail("no fetch reached a primitive that was still queued");
    $display("prim_rate: of 12 primitives, %0d were fetched and %0d released before their live report", held_seen,
             queued_releases);
    check_quiet_state("after releases of queued primitives");

    check_repeated_fetch_frees_macros();
    check_writes_beside_held_macro();
    check_primitive_behind_held_row();
    check_quiet_state("after the fetch streams that hold macros");

    for (int index = 0; index < 4; index++) push_close(index, no_gate());
    for (int index = 8; index < 12; index++) push_close(index, no_gate());
    wait_idle();
    check_quiet_state("at the end of the primitive rate run");
  endtask

  // the streams below aim at single macros, where the macro of a row is slot bits 3:2 xor attribute bits
  // 1:0 for chunks of 16 slots or more

  // a repeated fetch is served from each bank's last-row register, so it leaves the macros free for
  // groups whose partial rows read their old word first
  task automatic check_repeated_fetch_frees_macros();
    int        corner[2][3];
    int        id;
    bit [31:0] partial;
    longint    held_before;

    corner = '{'{1, 2, 3}, '{4, 9, 14}};
    for (int shape = 0; shape < 2; shape++) begin
      for (int attr = 0; attr < 4; attr++) begin
        id = take_id();
        push_prim(id, 0, corner[shape][0], corner[shape][1], corner[shape][2], no_gate());
        wait_idle(4);
        partial = ALL_ONES;
        foreach (corner[shape][n]) partial[corner[shape][n]] = 1'b0;
        held_before = writes_held;
        for (int number = 0; number < 200; number++) void'(push_fetch(id, attr, no_gate()));
        for (int group = 0; group < 40; group++) begin
          push_beat(8, attr, 0, ALL_ONES, no_gate());
          push_beat(8, attr, 1, ALL_ONES, no_gate());
          push_beat(8, attr, 2, partial, no_gate());
          push_beat(8, attr, 3, partial, no_gate());
        end
        while (write_queue.size() > 0) @(posedge clk);
        if (fetch_queue.size() == 0) fail("repeated fetch stream ended before the write stream");
        if (writes_held > held_before) begin
          fail($sformatf("write_ready low in %0d cycles of a write stream beside a fetch of primitive %0d attr %0d %s",
                         writes_held - held_before, id, attr, "repeated every cycle"));
        end
        wait_idle(4);
        push_release(id, no_gate());
        wait_idle(4);
      end
    end
  endtask

  // a fetch stream alternating between two rows of one macro holds back the second group's row there,
  // and the groups that avoid the macro must still go in at a beat a cycle
  task automatic check_writes_beside_held_macro();
    int        vertex;
    int        first;
    int        second;
    bit [31:0] avoid;
    longint    held_before;

    for (int bank = 0; bank < 4; bank++) begin
      for (int macro = 0; macro < 4; macro++) begin
        vertex = 4 * macro + bank;
        avoid = ALL_ONES & ~(32'h1 << vertex) & ~(32'h1 << (vertex + 16));
        first = take_id();
        second = take_id();
        push_prim(first, 1, vertex, vertex, vertex, no_gate());
        push_prim(second, 1, vertex + 16, vertex + 16, vertex + 16, no_gate());
        wait_idle(4);
        for (int number = 0; number < 200; number++) void'(push_fetch(number % 2 ? second : first, 0, no_gate()));
        wait_cycles(8);
        held_before = writes_held;
        push_group(9, 0, avoid, no_gate());
        push_group(9, 0, ALL_ONES, no_gate());
        for (int group = 0; group < 40; group++) push_group(9, 0, avoid, no_gate());
        while (write_queue.size() > 0) @(posedge clk);
        if (fetch_queue.size() == 0) fail("fetch stream on one macro ended before the write stream");
        if (writes_held > held_before) begin
          fail($sformatf("write_ready low in %0d cycles of groups that avoid macro %0d of bank %0d under a fetch stream",
                         writes_held - held_before, macro, bank));
        end
        wait_idle(4);
        push_release(first, no_gate());
        push_release(second, no_gate());
        wait_idle(4);
      end
    end
  endtask

  // a primitive behind a group whose only row a fetch stream holds back must not go live before the row
  // is written, or its fetch queued right behind the stream returns the old word
  task automatic check_primitive_behind_held_row();
    int vertex;
    int first;
    int second;
    int late;
    int quad;

    for (int bank = 0; bank < 4; bank++) begin
      for (int macro = 0; macro < 4; macro++) begin
        vertex = 4 * macro + bank;
        quad = 4 * macro;
        first = take_id();
        second = take_id();
        push_prim(first, 2, vertex, vertex, vertex, no_gate());
        push_prim(second, 2, vertex + 16, vertex + 16, vertex + 16, no_gate());
        wait_idle(4);
        for (int number = 0; number < 60; number++) void'(push_fetch(number % 2 ? second : first, 0, no_gate()));
        wait_cycles(8);
        push_group(3, 0, 32'h1 << vertex, no_gate());
        late = take_id();
        push_prim(late, 3, vertex, quad + (bank + 1) % 4, quad + (bank + 2) % 4, after_writes());
        void'(push_fetch(late, 0, after_live(late)));
        wait_idle(4);
        push_release(first, no_gate());
        push_release(second, no_gate());
        push_release(late, no_gate());
        wait_idle(4);
      end
    end
  endtask

  // register port
  task automatic stop_clocks();
    core_clock_on = 0;
    register_clock_on = 0;
    #20.0;
  endtask

  // the register domain runs on clk, so the access is driven and sampled on clk
  task automatic scan_mode_read(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    int waited;
    @(negedge clk);
    reg_req = 1;
    reg_write = 0;
    reg_addr = address;
    waited = 0;
    while (!reg_ack && waited < 4 * REGISTER_ACCESS_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack %0d clk cycles into a read of %s with scan_mode high", waited, name));
    end else if ((reg_rdata & mask) != (expected & mask)) begin
      fail($sformatf("read of %s with scan_mode high returned %08h, expected %08h under mask %08h", name, reg_rdata,
                     expected, mask));
    end
    reg_req = 0;
    @(negedge clk);
    if (reg_ack) fail($sformatf("reg_ack high for two clk cycles in a read of %s with scan_mode high", name));
  endtask

  task automatic run_register();
    int        tags[$];
    bit [15:0] addresses[8];

    register_check(ID_ADDRESS, ID_VALUE, ALL_ONES, "ID");
    register_check(CONFIG_ADDRESS, BUILT_CONFIG, 32'h0000_FFFF, "CONFIG against the built chunk count");
    register_check(STATUS_ADDRESS, status_value(1, model.num_chunks), 32'h00FF_001F, "STATUS");
    register_check(ERROR_ADDRESS, 32'h0, 32'h0000_01FF, "ERROR");
    register_check(BIST_FAIL_ADDRESS, 32'h0, 32'h000F_FFFF, "BIST_FAIL");

    // low address bits are ignored
    register_check(16'h0001, ID_VALUE, ALL_ONES, "ID at 0001");
    register_check(16'h0003, ID_VALUE, ALL_ONES, "ID at 0003");
    register_check(16'h0006, configured_config(), 32'h0000_FFFF, "CONFIG at 0006");

    // unmapped addresses
    addresses = '{16'h0014, 16'h0018, 16'h0020, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
    foreach (addresses[position]) register_check(addresses[position], 32'h0, ALL_ONES, $sformatf("unmapped %04h", addresses[position]));
    foreach (addresses[position]) register_write(addresses[position], ALL_ONES);

    // read-only registers ignore writes
    register_write(ID_ADDRESS, 32'h0);
    register_write(CONFIG_ADDRESS, 32'h0);
    register_write(STATUS_ADDRESS, 32'h0);
    register_write(BIST_FAIL_ADDRESS, ALL_ONES);
    register_check(ID_ADDRESS, ID_VALUE, ALL_ONES, "ID after a write");
    register_check(CONFIG_ADDRESS, configured_config(), 32'h0000_FFFF, "CONFIG after a write");
    register_check(STATUS_ADDRESS, status_value(1, model.num_chunks), 32'h00FF_001F, "STATUS after a write");
    register_check(BIST_FAIL_ADDRESS, 32'h0, 32'h000F_FFFF, "BIST_FAIL after a write");
    foreach (addresses[position]) register_check(addresses[position], 32'h0, ALL_ONES, $sformatf("unmapped %04h after a write", addresses[position]));

    // error bits and write 1 to clear
    push_alloc(4, 0, no_gate());
    push_release(FIRST_SPARE_ID, no_gate());
    void'(push_fetch(FIRST_SPARE_ID + 2, 0, no_gate()));
    expect_errors(9'h188, "after three protocol errors");
    register_write(ERROR_ADDRESS, 32'h100);
    register_check(ERROR_ADDRESS, 32'h088, 32'h1FF, "ERROR after clearing bit 8");
    register_write(16'h000F, 32'h008);
    register_check(ERROR_ADDRESS, 32'h080, 32'h1FF, "ERROR after clearing bit 3 at 000F");

    // back-to-back accesses with reg_req held high
    tags.delete();
    tags.push_back(queue_register(0, ID_ADDRESS, 0));
    tags.push_back(queue_register(0, ERROR_ADDRESS, 0, 1));
    tags.push_back(queue_register(1, ERROR_ADDRESS, 32'h080, 1));
    tags.push_back(queue_register(0, ERROR_ADDRESS, 0, 1));
    tags.push_back(queue_register(0, CONFIG_ADDRESS, 0, 1));
    tags.push_back(queue_register(1, 16'h0200, ALL_ONES, 1));
    tags.push_back(queue_register(0, 16'h0200, 0, 1));
    tags.push_back(queue_register(0, ID_ADDRESS, 0, 1));
    foreach (tags[position]) wait_register(tags[position]);
    judge_read(tags[0], ID_ADDRESS, ID_VALUE, ALL_ONES, "ID first of a chain");
    judge_read(tags[1], ERROR_ADDRESS, 32'h080, 32'h1FF, "ERROR in a chain");
    judge_read(tags[3], ERROR_ADDRESS, 32'h000, 32'h1FF, "ERROR cleared in a chain");
    judge_read(tags[4], CONFIG_ADDRESS, configured_config(), 32'h0000_FFFF, "CONFIG in a chain");
    judge_read(tags[6], 16'h0200, 32'h0, ALL_ONES, "unmapped 0200 in a chain");
    judge_read(tags[7], ID_ADDRESS, ID_VALUE, ALL_ONES, "ID last of a chain");
    for (int position = 1; position < tags.size(); position++) begin
      if (register_started_at[tags[position]] != register_acked_at[tags[position - 1]] + 1) begin
        fail($sformatf("chained access %0d did not start in the cycle after the previous reg_ack", position));
      end
    end

    // free chunk count
    push_alloc(0, 32, no_gate());
    push_alloc(1, 32, no_gate());
    push_alloc(2, 10, no_gate());
    push_alloc(3, 1, no_gate());
    wait_idle();
    register_check(STATUS_ADDRESS, status_value(1, model.num_chunks - 2 * chunks_for(32) - chunks_for(10) - chunks_for(1)), 32'h00FF_001F,
                   "STATUS after four allocations");
    for (int index = 0; index < 4; index++) push_close(index, no_gate());
    wait_idle();
    check_quiet_state("after closing the meshlets");

    // register domain on clk in scan mode, with reg_clk stopped low and then high
    stop_clocks();
    scan_mode = 1;
    core_clock_on = 1;
    scan_mode_read(ID_ADDRESS, ID_VALUE, ALL_ONES, "ID");
    scan_mode_read(CONFIG_ADDRESS, configured_config(), 32'h0000_FFFF, "CONFIG");
    register_clock_rest = 1;
    #20.0;
    scan_mode_read(ID_ADDRESS, ID_VALUE, ALL_ONES, "ID with reg_clk high");
    scan_mode_read(STATUS_ADDRESS, status_value(1, model.num_chunks), 32'h00FF_001F, "STATUS with reg_clk high");
    register_clock_rest = 0;
    #20.0;
    stop_clocks();
    scan_mode = 0;
    core_clock_on = 1;
    register_clock_on = 1;
    register_check(ID_ADDRESS, ID_VALUE, ALL_ONES, "ID after scan_mode falls");
    $display("FIGURE register_access_cycles %0d", register_longest);
  endtask

  // directed cases of the port ordering and rate rules, one file for each group of units
  `include "port_cases_ingress.svh"
  `include "port_cases_queue.svh"
  `include "port_cases_write_rate.svh"

  task automatic run_ports();
    run_ports_ingress();
    wait_idle();
    run_ports_queue();
    wait_idle();
    run_ports_write_rate();
  endtask

  // constrained random
  task automatic run_random();
    int rounds;
    rounds = 6;
    error_percent = 6;
    for (int round = 0; round < rounds; round++) begin
      longint round_end;
      job_limit = round % 2 == 0 ? 6 : 20;
      idle_percent = round % 2 == 0 ? 0 : 25;
      start_jobs();
      reading_registers = 1;
      round_end = cycle + 4000;
      while (cycle < round_end) begin
        wait_cycles(random_range(100, 600));
        inject_error();
      end
      stop_jobs();
      wait_idle();
      check_quiet_state($sformatf("after random round %0d", round));
      clear_errors();
      model.errors = 0;
    end
    idle_percent = 0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    randomness = new(seed);
    foreach (live_cycle[id]) live_cycle[id] = 0;
    foreach (first_ready_edge[port]) first_ready_edge[port] = -1;
    flush_ports();

    bist_mode = test_name == "bist";
    repeat (5) @(posedge reg_clk);
    set_register_reset(1);
    set_core_reset(1);
    wait_core_ready();
    repeat (2) @(posedge reg_clk);

    configure_model();
    run_ready = 1;
  end

  task automatic end_run();
    wait_cycles(4);
    if (model.live_expected.size() != 0) fail($sformatf("%0d live reports never came", model.live_expected.size()));
    if (outstanding.size() != 0) fail($sformatf("%0d fetch responses never came", outstanding.size()));
    $display("run %s ended at cycle %0d: %0d fetch responses, %0d components compared, %0d live reports", test_name,
             cycle, responses_seen, components_compared, live_reports_seen);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in run %s", failures, test_name);
    $finish;
  endtask

  // each run has a process of its own, because Verilator inlines every task into its caller and one
  // process holding all runs takes minutes to compile
  bit run_ready = 0;

  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      cycle_limit = 60000;
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "collision") begin
      run_collision();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "bist") begin
      run_bist();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_core") begin
      run_reset_core();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_reg") begin
      run_reset_reg();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "errors") begin
      run_errors();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "full_pool") begin
      run_full_pool();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "lifecycle") begin
      run_lifecycle();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "prim_rate") begin
      run_prim_rate();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "register") begin
      run_register();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "ports") begin
      run_ports();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "random") begin
      cycle_limit = 60000;
      run_random();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (!(test_name inside {"workload", "collision", "bist", "reset_core", "reset_reg", "errors", "full_pool",
                            "lifecycle", "prim_rate", "register", "ports", "random"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      end_run();
    end
  end

endmodule
