module reference_counter #(
  parameter  int NUM_CHUNKS     = 64,
  localparam int CHUNK_BITS     = $clog2(NUM_CHUNKS),
  localparam int MESHLET_CHUNKS = NUM_CHUNKS / 16,
  localparam int LIST_BITS      = MESHLET_CHUNKS * CHUNK_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  increment_valid,
  input  logic [26:0]           increment_slots,
  input  logic                  release_slots_valid,
  input  logic [26:0]           release_slots,

  input  logic                  close_valid,
  input  logic [LIST_BITS-1:0]  close_chunks,
  input  logic [5:0]            close_vertices,

  input  logic [NUM_CHUNKS-1:0] chunk_allocated,
  input  logic [NUM_CHUNKS-1:0] inflight_chunks,
  output logic [NUM_CHUNKS-1:0] chunk_free
);

  localparam int CHUNK_SIZE = 512 / NUM_CHUNKS;
  localparam int HIGH_BITS  = CHUNK_BITS - 3;

  logic [NUM_CHUNKS-1:0] increment_hit [3];
  logic [NUM_CHUNKS-1:0] release_hit [3];
  logic [1:0]  increment_count [NUM_CHUNKS];
  logic [1:0]  release_count [NUM_CHUNKS];
  logic [2:0]  delta [NUM_CHUNKS];

  logic [2:0]  delta_q [NUM_CHUNKS];
  logic [11:0] count [NUM_CHUNKS];
  logic [NUM_CHUNKS-1:0] closed;

  logic                  close_q_valid;
  logic [LIST_BITS-1:0]  close_q_chunks;
  logic [5:0]            close_q_vertices;
  logic [NUM_CHUNKS-1:0] close_set;

  // port decode
  // The chunk index is split into two one-hot halves, so each chunk sees a
  // two-input AND for each slot instead of a full comparator. The valids are
  // applied after the counts because they arrive late in the cycle.
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      logic [7:0]                increment_low;
      logic [(1<<HIGH_BITS)-1:0] increment_high;
      logic [7:0]                release_low;
      logic [(1<<HIGH_BITS)-1:0] release_high;
      increment_low  = 8'(1) << increment_slots[9*n+8-HIGH_BITS -: 3];
      increment_high = (1<<HIGH_BITS)'(1) << increment_slots[9*n+8 -: HIGH_BITS];
      release_low    = 8'(1) << release_slots[9*n+8-HIGH_BITS -: 3];
      release_high   = (1<<HIGH_BITS)'(1) << release_slots[9*n+8 -: HIGH_BITS];
      for (int c = 0; c < NUM_CHUNKS; c++) begin
        increment_hit[n][c] = increment_high[c >> 3] && increment_low[c % 8];
        release_hit[n][c]   = release_high[c >> 3] && release_low[c % 8];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      increment_count[c] = {(increment_hit[0][c] && increment_hit[1][c]) ||
                            (increment_hit[0][c] && increment_hit[2][c]) ||
                            (increment_hit[1][c] && increment_hit[2][c]),
                            increment_hit[0][c] ^ increment_hit[1][c] ^ increment_hit[2][c]};
      release_count[c]   = {(release_hit[0][c] && release_hit[1][c]) ||
                            (release_hit[0][c] && release_hit[2][c]) ||
                            (release_hit[1][c] && release_hit[2][c]),
                            release_hit[0][c] ^ release_hit[1][c] ^ release_hit[2][c]};
      if (!increment_valid)
        increment_count[c] = 2'd0;
      if (!release_slots_valid)
        release_count[c] = 2'd0;
      delta[c] = {1'b0, increment_count[c]} - {1'b0, release_count[c]};
    end
  end

  // delta register
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHUNKS; c++)
      delta_q[c] <= delta[c];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      close_q_valid <= 1'b0;
    else
      close_q_valid <= close_valid;
  end

  always_ff @(posedge clk) begin
    close_q_chunks   <= close_chunks;
    close_q_vertices <= close_vertices;
  end

  // close decode
  always_comb begin
    close_set = '0;
    for (int j = 0; j < MESHLET_CHUNKS; j++) begin
      if (close_q_valid && 6'(j * CHUNK_SIZE) < close_q_vertices)
        close_set[close_q_chunks[j*CHUNK_BITS +: CHUNK_BITS]] = 1'b1;
    end
  end

  // count update
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      if (!rst_n)
        count[c] <= 12'd0;
      else
        count[c] <= count[c] + {{9{delta_q[c][2]}}, delta_q[c]};
    end
  end

  // free decision
  // The delta register term holds a chunk whose close arrives one cycle
  // ahead of its last increment. The port decode is kept out of this term to
  // keep the path short, because the primitive queue never sends a close
  // before the increments ahead of it.
  always_comb begin
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      chunk_free[c] = chunk_allocated[c] && closed[c] && count[c] == 12'd0 &&
                      delta_q[c] == 3'd0 && !inflight_chunks[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      closed <= '0;
    else
      closed <= (closed | close_set) & chunk_allocated & ~chunk_free;
  end

endmodule
