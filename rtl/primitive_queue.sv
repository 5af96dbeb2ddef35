module primitive_queue #(
  parameter  int NUM_CHUNKS      = 64,
  parameter  int RELEASE_PENDING = 8,
  localparam int CHUNK_BITS      = $clog2(NUM_CHUNKS),
  localparam int MESHLET_CHUNKS  = NUM_CHUNKS / 16,
  localparam int LIST_BITS       = MESHLET_CHUNKS * CHUNK_BITS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         core_ready,

  input  logic                         prim_valid,
  output logic                         prim_ready,
  input  logic                         prim_close,
  input  logic [9:0]                   prim_id,
  input  logic [4:0]                   prim_meshlet,
  input  logic [4:0]                   prim_vertex_0,
  input  logic [4:0]                   prim_vertex_1,
  input  logic [4:0]                   prim_vertex_2,

  input  logic [2:0]                   write_groups_outstanding,
  input  logic                         write_groups_idle,
  input  logic                         write_group_drained,
  input  logic                         write_start_allocated,

  output logic [4:0]                   prim_lookup_meshlet,
  input  logic                         prim_lookup_open,
  input  logic [5:0]                   prim_lookup_vertices,
  input  logic [LIST_BITS-1:0]         prim_lookup_chunks,

  input  logic                         alloc_pending,
  input  logic [4:0]                   alloc_pending_meshlet,
  input  logic                         alloc_pending_new,
  input  logic                         alloc_pending_open,
  output logic                         close_pending,
  output logic                         index_queued,
  output logic                         close_accepted,
  output logic [4:0]                   close_accepted_meshlet,

  output logic                         close_valid,
  output logic [4:0]                   close_meshlet,
  output logic [LIST_BITS-1:0]         close_chunks,
  output logic [5:0]                   close_vertices,

  output logic                         insert_valid,
  output logic [9:0]                   insert_prim,
  output logic [26:0]                  insert_slots,
  input  logic                         insert_ready,
  output logic                         increment_valid,

  output logic [15:0]                  queue_entry_valid,
  output logic [159:0]                 queue_entry_prim,
  output logic [15:0]                  queue_dequeue,
  output logic                         queue_port_valid,
  output logic [9:0]                   queue_port_prim,

  input  logic [RELEASE_PENDING-1:0]   release_pending_valid,
  input  logic [10*RELEASE_PENDING-1:0] release_pending_prim_next,

  output logic [8:0]                   error_set
);

  localparam int SIZE_BITS = 9 - CHUNK_BITS;

  // port register
  logic        port_valid;
  logic [15:0] port_slot;
  logic        port_close;
  logic [9:0]  port_id;
  logic [4:0]  port_meshlet;
  logic [14:0] port_vertices;

  // queue entries
  logic [15:0] entry_valid;
  logic [15:0] entry_close;
  logic [9:0]  entry_id [16];
  logic [4:0]  entry_meshlet [16];
  logic [14:0] entry_vertices [16];
  logic [2:0]  entry_wait [16];
  logic [15:0] entry_before;

  logic [3:0]  write_pointer;
  logic [3:0]  head_pointer;
  logic [4:0]  occupancy;

  // head register
  logic        head_valid;
  logic        head_before;
  logic        head_close;
  logic [9:0]  head_id;
  logic [4:0]  head_meshlet;
  logic [14:0] head_vertices;

  // insert register
  logic                 insert_entry_valid;
  logic [3:0]           insert_entry;
  logic                 insert_close;
  logic [4:0]           insert_meshlet;
  logic                 insert_open;
  logic                 insert_fit;
  logic [LIST_BITS-1:0] insert_chunks;
  logic [5:0]           insert_vertices;

  logic        accept;
  logic [3:0]  next_pointer;
  logic        written_at_head;
  logic        written_at_next;
  logic [4:0]  head_vertex [3];
  logic        head_awaited;
  logic        head_fit;
  logic [26:0] head_slots;
  logic        head_advance;
  logic        port_before;
  logic        port_match;
  logic [15:0] slot_before;
  logic [15:0] pending_match;
  logic [2:0]  port_wait;
  logic        insert_drained;
  logic        release_match;
  logic [15:0] wait_clear;
  logic        drained_at_head;
  logic        drained_at_insert;
  logic [RELEASE_PENDING-1:0] release_id_match;
  logic [RELEASE_PENDING-1:0] match_at_head;
  logic [RELEASE_PENDING-1:0] match_at_insert;
  logic        insert_done;
  logic        prim_missing;
  logic        prim_bad_vertex;
  logic        close_missing;
  logic        insert_leaves;
  logic        insert_free;
  logic [4:0]  occupancy_next;

  assign accept = prim_valid && prim_ready;

  // The port valid bit is also kept decoded with the slot that the port
  // register will take, because it fans out to every entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_slot  <= '0;
    end else begin
      port_valid <= accept;
      port_slot  <= accept ? 16'd1 << (write_pointer + 4'(port_valid)) : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    port_close    <= prim_close;
    port_id       <= prim_id;
    port_meshlet  <= prim_meshlet;
    port_vertices <= {prim_vertex_2, prim_vertex_1, prim_vertex_0};
  end

  // entry storage
  for (genvar s = 0; s < 16; s++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_clock_gate (
      .clock       (clk),
      .enable      (port_slot[s]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic        close_q;
    logic [9:0]  id_q;
    logic [4:0]  meshlet_q;
    logic [14:0] vertices_q;

    always_ff @(posedge entry_clock) begin
      close_q    <= port_close;
      id_q       <= port_id;
      meshlet_q  <= port_meshlet;
      vertices_q <= port_vertices;
    end

    assign entry_close[s]    = close_q;
    assign entry_id[s]       = id_q;
    assign entry_meshlet[s]  = meshlet_q;
    assign entry_vertices[s] = vertices_q;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n)
        entry_valid[s] <= 1'b0;
      else if (port_slot[s])
        entry_valid[s] <= 1'b1;
      else if (queue_dequeue[s])
        entry_valid[s] <= 1'b0;
    end
  end

  // entries of the old use
  // The waiting allocation owns the entries accepted after its edge. Every
  // entry queued when it arrives, and a close accepted at its edge, belongs
  // to the old use. A primitive accepted at its edge belongs to the new one.
  assign port_before = alloc_pending_new && port_valid && port_close;

  always_comb begin
    for (int s = 0; s < 16; s++)
      slot_before[s] = entry_before[s] || alloc_pending_new;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++)
      entry_before[s] <= port_slot[s] ? port_before : slot_before[s];
  end

  // write drain wait
  // Each entry counts the write groups started before it that some bank has
  // not yet drained, and steps down once per group drained in every bank. A
  // close of the old use leaves out a group of the new use that starts at its
  // own edge, because that group waits for the grant, which waits for the
  // close.
  assign port_wait = write_groups_outstanding -
                     3'(port_before && port_meshlet == alloc_pending_meshlet && write_start_allocated);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n)
        entry_wait[s] <= '0;
      else if (port_slot[s])
        entry_wait[s] <= port_wait;
      else if (write_group_drained && entry_wait[s] != 3'd0)
        entry_wait[s] <= entry_wait[s] - 3'd1;
    end
  end

  // head update
  // The head register mirrors the slot at the head pointer, so the meshlet
  // lookup starts from flops rather than from the 16:1 slot multiplexer.
  assign next_pointer    = head_pointer + 4'd1;
  assign written_at_head = port_valid && write_pointer == head_pointer;
  assign written_at_next = port_valid && write_pointer == next_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (head_advance)
      head_valid <= entry_valid[next_pointer] || written_at_next;
    else
      head_valid <= head_valid || written_at_head;
  end

  always_ff @(posedge clk) begin
    if (head_advance && written_at_next || !head_advance && written_at_head)
      head_before <= port_before;
    else if (head_advance)
      head_before <= slot_before[next_pointer];
    else
      head_before <= head_before || alloc_pending_new;
  end

  always_ff @(posedge clk) begin
    if (head_advance && written_at_next || !head_advance && written_at_head) begin
      head_close    <= port_close;
      head_id       <= port_id;
      head_meshlet  <= port_meshlet;
      head_vertices <= port_vertices;
    end else if (head_advance) begin
      head_close    <= entry_close[next_pointer];
      head_id       <= entry_id[next_pointer];
      head_meshlet  <= entry_meshlet[next_pointer];
      head_vertices <= entry_vertices[next_pointer];
    end
  end

  // head lookup and slot translation
  // Only a head of the waiting allocation's own use waits for its grant. A
  // head of the old use is judged against the table as it stands, and a close
  // of an index that is not open is dropped.
  assign prim_lookup_meshlet = head_meshlet;
  assign head_awaited        = alloc_pending && !alloc_pending_open && alloc_pending_meshlet == head_meshlet &&
                               !(head_before || alloc_pending_new);
  assign head_vertex[0]      = head_vertices[4:0];
  assign head_vertex[1]      = head_vertices[9:5];
  assign head_vertex[2]      = head_vertices[14:10];

  always_comb begin
    head_fit   = 1'b1;
    head_slots = '0;
    for (int n = 0; n < 3; n++) begin
      if ({1'b0, head_vertex[n]} >= prim_lookup_vertices)
        head_fit = 1'b0;
      head_slots[9*n +: 9] = {prim_lookup_chunks[CHUNK_BITS*int'(head_vertex[n][4:SIZE_BITS]) +: CHUNK_BITS],
                              head_vertex[n][SIZE_BITS-1:0]};
    end
  end

  // A head stays in the head register and is looked up again while its
  // meshlet waits for a grant or is being closed, so the insert register only
  // takes lookups that stay valid.
  assign head_advance = head_valid && !head_awaited && insert_free &&
                        !(close_valid && close_meshlet == head_meshlet);

  // insert load
  // The insert register takes the head whenever it is free, valid or not,
  // which keeps head_advance off its enables.
  always_ff @(posedge clk) begin
    if (!rst_n)
      insert_entry_valid <= 1'b0;
    else if (insert_free)
      insert_entry_valid <= head_advance;
  end

  always_ff @(posedge clk) begin
    if (insert_free) begin
      insert_entry    <= head_pointer;
      insert_close    <= head_close;
      insert_prim     <= head_id;
      insert_meshlet  <= head_meshlet;
      insert_open     <= prim_lookup_open;
      insert_fit      <= head_fit;
      insert_slots    <= head_slots;
      insert_chunks   <= prim_lookup_chunks;
      insert_vertices <= prim_lookup_vertices;
    end
  end

  // insert conditions
  // The drain check and the ID compare against pending releases are worked
  // out for the next content of the insert register and kept in flops, which
  // takes them off the path to the table ports.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      wait_clear[s] = write_group_drained ? entry_wait[s] <= 3'd1 : entry_wait[s] == 3'd0;
    end
    drained_at_head   = port_slot[head_pointer] ? write_groups_idle : wait_clear[head_pointer];
    drained_at_insert = port_slot[insert_entry] ? write_groups_idle : wait_clear[insert_entry];
    for (int r = 0; r < RELEASE_PENDING; r++) begin
      match_at_head[r]   = release_pending_prim_next[10*r +: 10] == head_id;
      match_at_insert[r] = release_pending_prim_next[10*r +: 10] == insert_prim;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      insert_drained <= 1'b1;
    else if (insert_free)
      insert_drained <= drained_at_head;
    else
      insert_drained <= drained_at_insert;
  end

  always_ff @(posedge clk) begin
    if (insert_free)
      release_id_match <= match_at_head;
    else
      release_id_match <= match_at_insert;
  end

  assign release_match = (release_pending_valid & release_id_match) != '0;

  // insert decision
  assign insert_valid    = insert_entry_valid && insert_drained && !insert_close && insert_open &&
                           insert_fit && !release_match;
  assign insert_done     = insert_valid && insert_ready;
  assign prim_missing    = insert_entry_valid && insert_drained && !insert_close && !insert_open;
  assign prim_bad_vertex = insert_entry_valid && insert_drained && !insert_close && insert_open && !insert_fit;
  assign close_valid     = insert_entry_valid && insert_drained && insert_close && insert_open;
  assign close_missing   = insert_entry_valid && insert_drained && insert_close && !insert_open;
  assign insert_leaves   = insert_done || prim_missing || prim_bad_vertex || close_valid || close_missing;
  assign insert_free     = !insert_entry_valid || insert_leaves;

  assign increment_valid = insert_done;
  assign close_meshlet   = insert_meshlet;
  assign close_chunks    = insert_chunks;
  assign close_vertices  = insert_vertices;

  // queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      if (port_valid)
        write_pointer <= write_pointer + 4'd1;
      if (head_advance)
        head_pointer <= next_pointer;
      occupancy <= occupancy_next;
    end
  end

  // ready
  assign occupancy_next = occupancy + 5'(port_valid) - 5'(insert_leaves);

  always_ff @(posedge clk) begin
    if (!rst_n)
      prim_ready <= 1'b0;
    else if (accept)
      prim_ready <= core_ready && occupancy_next <= 5'd14;
    else
      prim_ready <= core_ready && occupancy_next <= 5'd15;
  end

  // fetch side view
  // The entries leave the port register out. A fetch or release looks at them
  // in the cycle after its own acceptance, so it then sees every primitive
  // accepted at an earlier edge and not one accepted at the same edge. The
  // port register is shown on its own for the release queue's reuse flags.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      queue_entry_valid[s]         = entry_valid[s] && !entry_close[s];
      queue_entry_prim[10*s +: 10] = entry_id[s];
      queue_dequeue[s]             = insert_leaves && insert_entry == 4'(s);
    end
  end

  assign queue_port_valid = port_valid && !port_close;
  assign queue_port_prim  = port_id;

  // old use lookup for the allocator
  // The allocation is dropped if its index is open with no close of the old
  // use queued, and is granted once no entry of the old use is left.
  assign port_match = port_before && port_meshlet == alloc_pending_meshlet;

  always_comb begin
    for (int s = 0; s < 16; s++)
      pending_match[s] = entry_valid[s] && slot_before[s] && entry_meshlet[s] == alloc_pending_meshlet;
  end

  assign close_pending          = port_match || (pending_match & entry_close) != '0;
  assign close_accepted         = port_valid && port_close;
  assign close_accepted_meshlet = port_meshlet;

  always_ff @(posedge clk) begin
    if (!rst_n)
      index_queued <= 1'b0;
    else
      index_queued <= port_match || pending_match != '0;
  end

  // errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_set <= '0;
    end else begin
      error_set    <= '0;
      error_set[5] <= prim_missing || close_missing;
      error_set[6] <= prim_bad_vertex;
    end
  end

endmodule
