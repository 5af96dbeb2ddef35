module release_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_ready,

  input  logic          release_valid,
  output logic          release_ready,
  input  logic [9:0]    release_prim,

  input  logic [15:0]   queue_entry_valid,
  input  logic [159:0]  queue_entry_prim,
  input  logic [15:0]   queue_dequeue,
  input  logic          queue_port_valid,
  input  logic [9:0]    queue_port_prim,

  output logic          release_lookup_request,
  output logic [9:0]    release_lookup_prim,
  input  logic          release_lookup_grant,
  input  logic [27:0]   release_lookup_entry,

  output logic [3:0]    release_pending_valid,
  output logic [39:0]   release_pending_prim_next,
  output logic [3:0]    release_entry_valid,
  output logic [3:0]    release_entry_reused,
  output logic [39:0]   release_entry_prim,

  output logic          release_slots_valid,
  output logic [26:0]   release_slots,
  output logic          release_not_live
);

  logic              arrival_valid;
  logic [9:0]        arrival_prim;
  logic [15:0]       arrival_wait;
  logic              arrival_reused;

  logic [3:0]        entry_valid;
  logic [3:0]        entry_ready;
  logic [9:0]        entry_prim [4];
  logic [15:0]       entry_wait [4];
  logic [3:0]        entry_reused;
  logic [15:0]       wait_next [4];
  logic [3:0]        valid_next;
  logic [1:0]        head;
  logic [1:0]        tail;

  logic              accept;
  logic              pop;
  logic [2:0]        count;
  logic              lookup_pending;

  assign accept = release_valid && release_ready;
  assign pop    = release_lookup_grant;

  // arrival register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      arrival_prim <= release_prim;
    end
  end

  // queued primitives accepted before this release
  // The queue view holds only entries, which a primitive enters at the edge
  // after its acceptance. Matched in the cycle after this release is accepted,
  // it finds every primitive of the ID accepted at an earlier edge. A
  // primitive accepted at the same edge is not in the wait set and waits at
  // the queue head for this release instead.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      arrival_wait[s] = queue_entry_valid[s] && !queue_dequeue[s] &&
                        queue_entry_prim[10*s +: 10] == arrival_prim;
    end
  end

  // ID reused by a later primitive
  // The flag is set by a primitive of the ID accepted at the release's own
  // edge or later, so in F1 of a fetch it covers those accepted before the
  // fetch. Such a primitive is ordered after the release, and a fetch after
  // it reads that primitive's entry.
  assign arrival_reused = queue_port_valid && queue_port_prim == arrival_prim;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n)
        entry_reused[e] <= 1'b0;
      else if (arrival_valid && tail == 2'(e))
        entry_reused[e] <= arrival_reused;
      else if (queue_port_valid && queue_port_prim == entry_prim[e])
        entry_reused[e] <= 1'b1;
    end
  end

  // ring of four entries
  // The entries stay in place and only the pointers move, so the grant, which
  // depends on the south fetch inputs, drives few loads. Ready leaves the
  // grant out for the same reason and may fall one cycle early.
  always_comb begin
    count = 3'd0;
    for (int e = 0; e < 4; e++) begin
      count = count + {2'd0, entry_valid[e]};
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (arrival_valid && tail == 2'(e)) begin
        valid_next[e] = 1'b1;
        wait_next[e]  = arrival_wait;
      end else begin
        valid_next[e] = entry_valid[e] && !(pop && head == 2'(e));
        wait_next[e]  = entry_wait[e] & ~queue_dequeue;
      end
    end
  end

  // The ready flag of an entry marks an empty wait set. It is kept in a flop
  // because the table read request and the insert decision hang on it, and
  // it leaves out the table read at the edge, which depends on the south
  // fetch inputs. The valid bit is applied where the flag is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= 2'd0;
      tail          <= 2'd0;
      entry_valid   <= 4'd0;
      entry_ready   <= 4'd0;
      release_ready <= 1'b0;
      for (int e = 0; e < 4; e++) begin
        entry_wait[e] <= 16'd0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        entry_valid[e] <= valid_next[e];
        if (arrival_valid && tail == 2'(e))
          entry_ready[e] <= arrival_wait == 16'd0;
        else
          entry_ready[e] <= entry_valid[e] && wait_next[e] == 16'd0;
        entry_wait[e]  <= wait_next[e];
      end
      head          <= head + 2'(pop);
      tail          <= tail + 2'(arrival_valid);
      release_ready <= core_ready && count + {2'd0, arrival_valid} + {2'd0, accept} < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (arrival_valid && tail == 2'(e)) begin
        entry_prim[e] <= arrival_prim;
      end
    end
  end

  assign release_lookup_request = entry_valid[head] && entry_ready[head];
  assign release_lookup_prim    = entry_prim[head];

  // A release still waiting for its own queued primitive is left out, because
  // that primitive would otherwise wait for this release before its insert.
  // The IDs are shown as they will be after the edge, so the primitive queue
  // can compare them ahead.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      release_pending_valid[e] = entry_valid[e] && entry_ready[e];
      if (arrival_valid && tail == 2'(e))
        release_pending_prim_next[10*e +: 10] = arrival_prim;
      else
        release_pending_prim_next[10*e +: 10] = entry_prim[e];
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      release_entry_valid[e]         = entry_valid[e];
      release_entry_reused[e]        = entry_reused[e];
      release_entry_prim[10*e +: 10] = entry_prim[e];
    end
  end

  // live check on the entry read at the last edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending      <= 1'b0;
      release_slots_valid <= 1'b0;
      release_not_live    <= 1'b0;
    end else begin
      lookup_pending      <= pop;
      release_slots_valid <= lookup_pending && release_lookup_entry[27];
      release_not_live    <= lookup_pending && !release_lookup_entry[27];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_pending) begin
      release_slots <= release_lookup_entry[26:0];
    end
  end

endmodule
