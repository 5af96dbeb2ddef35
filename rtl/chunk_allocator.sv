module chunk_allocator #(
  parameter  int NUM_CHUNKS     = 64,
  localparam int CHUNK_BITS     = $clog2(NUM_CHUNKS),
  localparam int MESHLET_CHUNKS = NUM_CHUNKS / 16,
  localparam int LIST_BITS      = MESHLET_CHUNKS * CHUNK_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,

  input  logic                  alloc_valid,
  output logic                  alloc_ready,
  input  logic [4:0]            alloc_meshlet,
  input  logic [5:0]            alloc_vertices,

  output logic                  alloc_pending,
  output logic [4:0]            alloc_pending_meshlet,
  output logic                  alloc_pending_new,
  output logic                  alloc_pending_open,
  output logic                  alloc_pending_closed,
  output logic                  alloc_granted,
  input  logic                  close_pending,
  input  logic                  index_queued,
  input  logic                  close_accepted,
  input  logic [4:0]            close_accepted_meshlet,

  input  logic                  write_lookup_load,
  input  logic [4:0]            write_lookup_meshlet,
  output logic                  write_lookup_open,
  output logic [7:0]            write_lookup_full_quads,
  output logic [2:0]            write_lookup_tail_lanes,
  output logic [LIST_BITS-1:0]  write_lookup_chunks,

  input  logic [4:0]            prim_lookup_meshlet,
  output logic                  prim_lookup_open,
  output logic [5:0]            prim_lookup_vertices,
  output logic [LIST_BITS-1:0]  prim_lookup_chunks,

  input  logic                  close_valid,
  input  logic [4:0]            close_meshlet,

  output logic [NUM_CHUNKS-1:0] chunk_allocated,
  input  logic [NUM_CHUNKS-1:0] chunk_free,
  output logic [7:0]            free_chunk_count,

  output logic [8:0]            error_set
);

  localparam int SIZE_BITS  = 9 - CHUNK_BITS;
  localparam int CLASS_BITS = CHUNK_BITS - 5;
  localparam int INDEX_BITS = CHUNK_BITS - 4;

  logic [NUM_CHUNKS-1:0] free_map;

  logic [31:0]          meshlet_open;
  logic [31:0]          meshlet_writable;
  logic [5:0]           meshlet_vertices [32];
  logic [LIST_BITS-1:0] meshlet_chunks [32];
  logic [7:0]           meshlet_full_quads [32];
  logic [2:0]           meshlet_tail_lanes [32];
  logic [31:0]          range_select;
  logic [31:0]          chunk_select_n;

  logic                  pending_valid;
  logic                  pending_new;
  logic                  pending_closed;
  logic [4:0]            pending_meshlet;
  logic [5:0]            pending_vertices;
  logic [INDEX_BITS-1:0] grant_index;
  logic [LIST_BITS-1:0]  granted_chunks;
  logic [LIST_BITS-1:0]  granted_chunks_next;

  logic                  vertices_bad;
  logic                  index_busy;
  logic                  index_waits;
  logic                  pending_close_accepted;
  logic                  grant_step;
  logic                  grant_last;
  logic [INDEX_BITS-1:0] last_index;
  logic [NUM_CHUNKS-1:0] class_free;
  logic                  class_found;
  logic [CHUNK_BITS-1:0] class_chunk;
  logic                  any_found;
  logic [CHUNK_BITS-1:0] any_chunk;
  logic [CHUNK_BITS-1:0] grant_chunk;
  logic                  accept;
  logic [5:0]            quarter_total [4];
  logic [5:0]            quarter_count [4];
  logic [1:0]            granted;

  function automatic logic [CHUNK_BITS:0] lowest_set(input logic [NUM_CHUNKS-1:0] bits);
    logic                  found [CHUNK_BITS+1][NUM_CHUNKS];
    logic [CHUNK_BITS-1:0] index [CHUNK_BITS+1][NUM_CHUNKS];
    for (int i = 0; i < NUM_CHUNKS; i++) begin
      found[0][i] = bits[i];
      index[0][i] = '0;
    end
    for (int level = 1; level <= CHUNK_BITS; level++) begin
      for (int i = 0; i < (NUM_CHUNKS >> level); i++) begin
        found[level][i] = found[level-1][2*i] || found[level-1][2*i+1];
        index[level][i] = found[level-1][2*i] ? index[level-1][2*i] : index[level-1][2*i+1];
        index[level][i][level-1] = !found[level-1][2*i];
      end
      for (int i = (NUM_CHUNKS >> level); i < NUM_CHUNKS; i++) begin
        found[level][i] = 1'b0;
        index[level][i] = '0;
      end
    end
    return {found[CHUNK_BITS][0], index[CHUNK_BITS][0]};
  endfunction

  // write lookup
  // The ingress loads the select with the first beat of each group. The
  // write side takes the vertex count as quads of lanes wholly inside it and
  // the lanes inside the partial quad, so the ingress needs one gate per lane
  // for its range check.
  logic lookup_clock;

  clock_gate u_lookup_clock_gate (
    .clock       (clk),
    .enable      (write_lookup_load),
    .test_enable (scan_en),
    .gated_clock (lookup_clock)
  );

  // The select is held twice, for the range and for the chunk list, to halve
  // the load on each flop. The chunk copy is held inverted, which keeps
  // synthesis from merging the two.
  always_ff @(posedge lookup_clock) begin
    range_select   <= 32'd1 << write_lookup_meshlet;
    chunk_select_n <= ~(32'd1 << write_lookup_meshlet);
  end

  always_comb begin
    write_lookup_open       = 1'b0;
    write_lookup_full_quads = '0;
    write_lookup_tail_lanes = '0;
    write_lookup_chunks     = '0;
    for (int m = 0; m < 32; m++) begin
      write_lookup_open       = write_lookup_open | (range_select[m] & meshlet_writable[m]);
      write_lookup_full_quads = write_lookup_full_quads | ({8{range_select[m]}} & meshlet_full_quads[m]);
      write_lookup_tail_lanes = write_lookup_tail_lanes | ({3{range_select[m]}} & meshlet_tail_lanes[m]);
      write_lookup_chunks     = write_lookup_chunks | ({LIST_BITS{!chunk_select_n[m]}} & meshlet_chunks[m]);
    end
  end

  assign prim_lookup_open      = meshlet_open[prim_lookup_meshlet];
  assign prim_lookup_vertices  = meshlet_vertices[prim_lookup_meshlet];
  assign prim_lookup_chunks    = meshlet_chunks[prim_lookup_meshlet];

  assign alloc_pending         = pending_valid;
  assign alloc_pending_meshlet = pending_meshlet;
  assign alloc_pending_new     = pending_new;
  assign alloc_pending_open    = index_busy;
  assign alloc_pending_closed  = pending_closed;
  assign alloc_granted         = granted[0] && !pending_valid;
  assign chunk_allocated       = ~free_map;

  // allocation register
  // The queue's entries of the index accepted before the allocation belong to
  // the old use, so the grant waits until they have left. That lookup is
  // registered, which keeps it off the grant path and holds the grant for the
  // cycle after acceptance.
  assign accept       = alloc_valid && alloc_ready;
  assign vertices_bad = pending_vertices == 6'd0 || pending_vertices > 6'd32;
  assign index_busy   = meshlet_open[pending_meshlet];
  assign index_waits  = index_busy && close_pending;
  assign last_index   = INDEX_BITS'((pending_vertices - 6'd1) >> SIZE_BITS);
  assign grant_step   = pending_valid && !pending_new && !vertices_bad && !index_busy && !index_queued && any_found;
  assign grant_last   = grant_step && grant_index == last_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      grant_index   <= '0;
    end else if (accept) begin
      pending_valid <= 1'b1;
      grant_index   <= '0;
    end else if (pending_valid) begin
      if (vertices_bad || (index_busy && !index_waits) || grant_last)
        pending_valid <= 1'b0;
      if (grant_step)
        grant_index <= grant_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_meshlet  <= alloc_meshlet;
      pending_vertices <= alloc_vertices;
    end
  end

  // close of the waiting use
  // The queue shows a close one edge after its acceptance. A close shown in
  // the cycle after the allocation was accepted at the same edge and belongs
  // to the old use.
  assign pending_close_accepted = pending_valid && !pending_new && close_accepted &&
                                  close_accepted_meshlet == pending_meshlet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_new    <= 1'b0;
      pending_closed <= 1'b0;
    end else begin
      pending_new <= accept;
      if (accept)
        pending_closed <= 1'b0;
      else if (pending_close_accepted)
        pending_closed <= 1'b1;
    end
  end

  // chunk choice
  // Chunk j comes from the class whose low index bits equal those of j, and
  // from any free chunk once that class is empty, so a full class never
  // stalls a grant.
  always_comb begin
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      if (CLASS_BITS == 0)
        class_free[c] = free_map[c];
      else
        class_free[c] = free_map[c] &&
                        CHUNK_BITS'(c) % (1 << CLASS_BITS) == CHUNK_BITS'(grant_index) % (1 << CLASS_BITS);
    end
  end

  assign {class_found, class_chunk} = lowest_set(class_free);
  assign {any_found, any_chunk}     = lowest_set(free_map);
  assign grant_chunk                = class_found ? class_chunk : any_chunk;

  // free map
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      if (!rst_n)
        free_map[c] <= 1'b1;
      else if (grant_step && grant_chunk == CHUNK_BITS'(c))
        free_map[c] <= 1'b0;
      else if (chunk_free[c])
        free_map[c] <= 1'b1;
    end
  end

  // meshlet table
  always_ff @(posedge clk) begin
    for (int m = 0; m < 32; m++) begin
      if (!rst_n)
        meshlet_open[m] <= 1'b0;
      else if (grant_last && pending_meshlet == 5'(m))
        meshlet_open[m] <= 1'b1;
      else if (close_valid && close_meshlet == 5'(m))
        meshlet_open[m] <= 1'b0;
    end
  end

  // write side open bits
  // A use stops taking write groups one edge after its close is accepted, so
  // a group that starts at the close's own edge is still written. A use whose
  // close came before its grant never takes one.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 32; m++) begin
      if (!rst_n)
        meshlet_writable[m] <= 1'b0;
      else if (close_accepted && close_accepted_meshlet == 5'(m))
        meshlet_writable[m] <= 1'b0;
      else if (grant_last && pending_meshlet == 5'(m))
        meshlet_writable[m] <= !pending_closed;
    end
  end

  // The chunk list is collected during the grant and written to the entry
  // in one cycle with the vertex count.
  always_comb begin
    granted_chunks_next = granted_chunks;
    for (int j = 0; j < MESHLET_CHUNKS; j++) begin
      if (grant_index == INDEX_BITS'(j))
        granted_chunks_next[CHUNK_BITS*j +: CHUNK_BITS] = grant_chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_step)
      granted_chunks <= granted_chunks_next;
  end

  for (genvar m = 0; m < 32; m++) begin : g_meshlet
    logic entry_clock;

    clock_gate u_entry_clock_gate (
      .clock       (clk),
      .enable      (grant_last && pending_meshlet == 5'(m)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [5:0]           vertices_q;
    logic [LIST_BITS-1:0] chunks_q;

    always_ff @(posedge entry_clock) begin
      vertices_q <= pending_vertices;
      chunks_q   <= granted_chunks_next;
    end

    assign meshlet_vertices[m] = vertices_q;
    assign meshlet_chunks[m]   = chunks_q;

    // The range decode of each entry is kept as its own net, ahead of the
    // write select, because synthesis would otherwise share one decoder
    // behind the select and lengthen the path to the lane masks.
    (* keep *) logic [7:0] full_quads;
    (* keep *) logic [2:0] tail_lanes;

    always_comb begin
      for (int k = 0; k < 8; k++)
        full_quads[k] = vertices_q[5:2] > 4'(k);
      for (int b = 0; b < 3; b++)
        tail_lanes[b] = vertices_q[1:0] > 2'(b);
    end

    assign meshlet_full_quads[m] = full_quads;
    assign meshlet_tail_lanes[m] = tail_lanes;
  end

  // ready and free count
  // The count is summed over two cycles and lags the map by two, so ready
  // waits until two cycles after the last grant before it trusts the count.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_total[q] = '0;
      for (int c = q * NUM_CHUNKS / 4; c < (q + 1) * NUM_CHUNKS / 4; c++)
        quarter_total[q] = quarter_total[q] + 6'(free_map[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++)
        quarter_count[q] <= 6'(NUM_CHUNKS / 4);
      free_chunk_count <= 8'(NUM_CHUNKS);
      granted          <= 2'b00;
      alloc_ready      <= 1'b0;
    end else begin
      quarter_count    <= quarter_total;
      free_chunk_count <= 8'(quarter_count[0]) + 8'(quarter_count[1]) + 8'(quarter_count[2]) + 8'(quarter_count[3]);
      granted          <= {granted[0], grant_step};
      alloc_ready      <= core_ready && !pending_valid && !accept && granted == 2'b00 &&
                          free_chunk_count >= 8'(MESHLET_CHUNKS);
    end
  end

  // errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_set <= '0;
    end else begin
      error_set    <= '0;
      error_set[3] <= pending_valid && vertices_bad;
      error_set[4] <= pending_valid && !vertices_bad && index_busy && !index_waits;
    end
  end

endmodule
