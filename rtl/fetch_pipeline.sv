module fetch_pipeline #(
  parameter  int NUM_CHUNKS = 64,
  localparam int CHUNK_BITS = $clog2(NUM_CHUNKS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          core_ready,

  input  logic                          fetch_valid,
  output logic                          fetch_ready,
  input  logic [9:0]                    fetch_prim,
  input  logic [2:0]                    fetch_attr,

  output logic                          fetch_lookup_valid,
  output logic                          reread_lookup_valid,
  output logic [9:0]                    reread_lookup_prim,
  input  logic [27:0]                   fetch_lookup_entry,
  output logic                          fetch_reread_pending,

  input  logic [15:0]                   queue_entry_valid,
  input  logic [159:0]                  queue_entry_prim,
  input  logic [15:0]                   queue_dequeue,
  input  logic                          fetch_live_valid,
  input  logic [9:0]                    fetch_live_prim,
  input  logic [3:0]                    release_entry_valid,
  input  logic [3:0]                    release_entry_reused,
  input  logic [39:0]                   release_entry_prim,

  output logic [3:0]                    bank_read_valid,
  output logic [27:0]                   bank_read_row,
  output logic [11:0]                   bank_read_attr,

  output logic                          response_done,
  output logic [2:0]                    response_lane_load,
  output logic [5:0]                    response_lane_bank,

  output logic [NUM_CHUNKS-1:0]         inflight_chunks,
  output logic                          fetch_not_live
);

  // F0 lookup register
  logic                  reread_issue;
  logic                  reread_select;
  logic                  lookup_valid;
  logic                  lookup_reread;
  logic [9:0]            lookup_prim;
  logic [2:0]            lookup_attr;

  // F1 decode
  logic [8:0]            lookup_slot [3];
  logic [15:0]           lookup_queued;
  logic [15:0]           lookup_wait;
  logic                  lookup_hold;
  logic                  release_match;
  logic                  lookup_released;
  logic                  lookup_live;
  logic                  same_slot_02;
  logic                  collide_01;
  logic                  collide_02;
  logic                  collide_12;
  logic                  collide_all;
  logic                  collide_any;
  logic [1:0]            lookup_round [3];
  logic [1:0]            lookup_last;

  // request entries, entry 0 is the oldest
  logic [1:0]            entry_valid;
  logic [1:0]            entry_waiting;
  logic [1:0]            entry_rereading;
  logic [1:0]            entry_live;
  logic [1:0]            entry_released;
  logic [15:0]           entry_wait [2];
  logic [9:0]            entry_prim [2];
  logic [2:0]            entry_attr [2];
  logic [8:0]            entry_slot [2][3];
  logic [1:0]            entry_round [2][3];
  logic [1:0]            entry_last [2];

  logic [1:0]            valid_next;
  logic [1:0]            waiting_next;
  logic [1:0]            rereading_next;
  logic [1:0]            live_next;
  logic [1:0]            released_next;
  logic [15:0]           wait_next [2];
  logic [9:0]            prim_next [2];
  logic [2:0]            attr_next [2];
  logic [8:0]            slot_next [2][3];
  logic [1:0]            round_next [2][3];
  logic [1:0]            last_next [2];
  logic                  capture_index;
  logic [1:0]            take_new;
  logic [1:0]            take_reread;

  // issue
  logic [1:0]            issue_round;
  logic                  head_issue;
  logic                  head_done;
  logic [2:0]            lane_hit;
  logic [1:0]            reread_eligible;
  logic [1:0]            head_remaining;
  logic [1:0]            second_rounds;
  logic [3:0]            backlog;
  logic                  backlog_fits;
  logic [2:0]            debt;
  logic [2:0]            debt_next;

  // F2 to F4 control
  logic                  f2_done;
  logic [2:0]            f2_load;
  logic [5:0]            f2_bank;
  logic [CHUNK_BITS-1:0] f2_chunk [3];
  logic                  f3_done;
  logic [2:0]            f3_load;
  logic [5:0]            f3_bank;
  logic [CHUNK_BITS-1:0] f3_chunk [3];
  logic                  f4_done;
  logic [2:0]            f4_load;
  logic [5:0]            f4_bank;

  // F0 table read
  assign reread_eligible[0] = entry_valid[0] && entry_waiting[0] && entry_wait[0] == 16'd0;
  assign reread_eligible[1] = entry_valid[1] && entry_waiting[1] && entry_wait[1] == 16'd0;
  assign reread_select      = !reread_eligible[0];
  assign reread_issue       = !fetch_ready && entry_rereading == 2'b00 && reread_eligible != 2'b00;

  // The port request goes to the table pins without the re-read term, to
  // keep the south input path short.
  assign fetch_lookup_valid   = fetch_valid && fetch_ready;
  assign reread_lookup_valid  = reread_issue;
  assign reread_lookup_prim   = entry_prim[reread_select];
  assign fetch_reread_pending = reread_eligible != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      lookup_reread <= 1'b0;
    end else begin
      lookup_valid  <= fetch_lookup_valid || reread_issue;
      lookup_reread <= reread_issue;
    end
  end

  // The lookup register is loaded whenever the port is ready, because F1 reads
  // it only with lookup_valid. This keeps fetch_valid off its enables.
  always_ff @(posedge clk) begin
    if (fetch_ready || reread_issue) begin
      lookup_prim <= fetch_ready ? fetch_prim : reread_lookup_prim;
      lookup_attr <= fetch_attr;
    end
  end

  // F1 hold and live check
  // An insert written at the lookup edge is not in the read word, so the last
  // insert counts as queued. A re-read never holds again: a later primitive
  // with the same ID must not capture a fetch accepted before it.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      lookup_queued[s] = queue_entry_valid[s] && queue_entry_prim[10*s +: 10] == lookup_prim;
    end
    lookup_wait = lookup_queued & ~queue_dequeue;
    lookup_hold = !lookup_reread &&
                  (lookup_queued != 16'd0 || (fetch_live_valid && fetch_live_prim == lookup_prim));
  end

  // A release accepted before the fetch makes it not live, unless a primitive
  // of the ID has been accepted since. A re-read keeps the flag of the first
  // lookup.
  always_comb begin
    release_match = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if (release_entry_valid[r] && !release_entry_reused[r] &&
          release_entry_prim[10*r +: 10] == lookup_prim) begin
        release_match = 1'b1;
      end
    end
    lookup_released = lookup_reread ? (entry_rereading & entry_released) != 2'b00 : release_match;
    lookup_live = fetch_lookup_entry[27] && !lookup_released;
  end

  // F1 bank decode and collision rounds
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      lookup_slot[n] = fetch_lookup_entry[9*n +: 9];
    end
    same_slot_02 = lookup_slot[0] == lookup_slot[2];
    collide_01   = lookup_slot[0][1:0] == lookup_slot[1][1:0] && lookup_slot[0][8:2] != lookup_slot[1][8:2];
    collide_02   = lookup_slot[0][1:0] == lookup_slot[2][1:0] && lookup_slot[0][8:2] != lookup_slot[2][8:2];
    collide_12   = lookup_slot[1][1:0] == lookup_slot[2][1:0] && lookup_slot[1][8:2] != lookup_slot[2][8:2];

    collide_all  = collide_01 && collide_02 && collide_12;
    collide_any  = collide_01 || collide_02 || collide_12;

    // a vertex reads in the round after each distinct earlier slot of its bank
    lookup_round[0] = 2'd0;
    lookup_round[1] = {1'b0, collide_01};
    lookup_round[2] = {collide_all, !collide_all && !same_slot_02 && (collide_02 || collide_12)};
    lookup_last     = lookup_live ? {collide_all, collide_any && !collide_all} : 2'd0;
  end

  // issue of the oldest entry, one round a cycle
  assign head_issue = entry_valid[0] && !entry_waiting[0];
  assign head_done  = head_issue && issue_round == entry_last[0];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      lane_hit[n] = entry_live[0] && entry_round[0][n] == issue_round;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_valid[b]         = 1'b0;
      bank_read_row[7*b +: 7]    = entry_slot[0][0][8:2];
      bank_read_attr[3*b +: 3]   = entry_attr[0];
      for (int n = 2; n >= 0; n--) begin
        if (entry_round[0][n] == issue_round && entry_slot[0][n][1:0] == 2'(b)) begin
          bank_read_valid[b]      = head_issue && entry_live[0];
          bank_read_row[7*b +: 7] = entry_slot[0][n][8:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_round <= 2'd0;
    end else if (head_done) begin
      issue_round <= 2'd0;
    end else if (head_issue) begin
      issue_round <= issue_round + 2'd1;
    end
  end

  // entry update
  // The shift and hold choices are made first, so that the table data passes
  // through one multiplexer on its way into an entry.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      valid_next[i]     = entry_valid[i];
      waiting_next[i]   = entry_waiting[i];
      rereading_next[i] = entry_rereading[i] || (reread_issue && reread_select == 1'(i));
      live_next[i]      = entry_live[i];
      released_next[i]  = entry_released[i];
      wait_next[i]      = entry_wait[i] & ~queue_dequeue;
      prim_next[i]      = entry_prim[i];
      attr_next[i]      = entry_attr[i];
      last_next[i]      = entry_last[i];
      slot_next[i]      = entry_slot[i];
      round_next[i]     = entry_round[i];
      take_reread[i]    = lookup_valid && lookup_reread && entry_rereading[i];
    end

    if (head_done) begin
      valid_next[0]     = valid_next[1];
      waiting_next[0]   = waiting_next[1];
      rereading_next[0] = rereading_next[1];
      live_next[0]      = live_next[1];
      released_next[0]  = released_next[1];
      wait_next[0]      = wait_next[1];
      prim_next[0]      = prim_next[1];
      attr_next[0]      = attr_next[1];
      last_next[0]      = last_next[1];
      slot_next[0]      = slot_next[1];
      round_next[0]     = round_next[1];
      take_reread[0]    = take_reread[1];
      valid_next[1]     = 1'b0;
      waiting_next[1]   = 1'b0;
      rereading_next[1] = 1'b0;
      take_reread[1]    = 1'b0;
    end

    capture_index = valid_next[0];
    for (int i = 0; i < 2; i++) begin
      take_new[i] = lookup_valid && !lookup_reread && capture_index == 1'(i);
      if (take_new[i]) begin
        valid_next[i]    = 1'b1;
        released_next[i] = release_match;
        prim_next[i]     = lookup_prim;
        attr_next[i]     = lookup_attr;
      end
      if (take_new[i] || take_reread[i]) begin
        waiting_next[i]   = lookup_hold;
        rereading_next[i] = 1'b0;
        live_next[i]      = lookup_live;
        wait_next[i]      = lookup_wait;
        last_next[i]      = lookup_last;
        slot_next[i]      = lookup_slot;
        round_next[i]     = lookup_round;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= 2'b00;
      entry_waiting   <= 2'b00;
      entry_rereading <= 2'b00;
      entry_live      <= 2'b00;
      entry_released  <= 2'b00;
      entry_wait[0]   <= 16'd0;
      entry_wait[1]   <= 16'd0;
      entry_last[0]   <= 2'd0;
      entry_last[1]   <= 2'd0;
    end else begin
      entry_valid     <= valid_next;
      entry_waiting   <= waiting_next;
      entry_rereading <= rereading_next;
      entry_live      <= live_next;
      entry_released  <= released_next;
      entry_wait[0]   <= wait_next[0];
      entry_wait[1]   <= wait_next[1];
      entry_last[0]   <= last_next[0];
      entry_last[1]   <= last_next[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      entry_prim[i] <= prim_next[i];
      entry_attr[i] <= attr_next[i];
      for (int n = 0; n < 3; n++) begin
        entry_slot[i][n]  <= slot_next[i][n];
        entry_round[i][n] <= round_next[i][n];
      end
    end
  end

  // ready keeps a new request from finding both entries taken
  always_ff @(posedge clk) begin
    if (rst_n && lookup_valid && !lookup_reread) begin
      assert (!entry_valid[1] || head_done);
    end
  end

  // fetch_ready
  assign head_remaining = head_issue ? entry_last[0] - issue_round : 2'd0;
  assign second_rounds  = (entry_valid[1] && !entry_waiting[1]) ? entry_last[1] + 2'd1 : 2'd0;
  assign backlog        = {2'd0, head_remaining} + {2'd0, second_rounds} + {3'd0, fetch_ready};

  // Ready stays high while the rounds still to issue, those of the request in
  // F1 and one for a request at the next edge fit in two cycles, so a request
  // after a collision waits at most two cycles. The live bit is left out to
  // shorten the path from the table, so a dead request may lower ready.
  always_comb begin
    if (!lookup_valid || lookup_hold) begin
      backlog_fits = backlog <= 4'd2;
    end else if (backlog == 4'd0) begin
      backlog_fits = !collide_all;
    end else if (backlog == 4'd1) begin
      backlog_fits = !collide_any;
    end else begin
      backlog_fits = 1'b0;
    end
  end

  // Each extra round of a collision also lowers ready for one cycle, even with
  // no request behind it, so that the low cycles match the extra rounds.
  always_comb begin
    debt_next = debt - {2'd0, debt != 3'd0};
    if (lookup_valid && !lookup_hold) begin
      debt_next = debt_next + {1'b0, collide_all, collide_any && !collide_all};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debt        <= 3'd0;
      fetch_ready <= 1'b0;
    end else begin
      debt        <= debt_next;
      fetch_ready <= core_ready && (valid_next & waiting_next) == 2'b00 && backlog_fits && debt_next == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_not_live <= 1'b0;
    end else begin
      fetch_not_live <= lookup_valid && !lookup_hold && !lookup_live;
    end
  end

  // F2 to F4 response control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_done <= 1'b0;
      f2_load <= 3'b000;
      f3_done <= 1'b0;
      f3_load <= 3'b000;
      f4_done <= 1'b0;
      f4_load <= 3'b000;
    end else begin
      f2_done <= head_done;
      f2_load <= head_issue ? lane_hit : 3'b000;
      f3_done <= f2_done;
      f3_load <= f2_load;
      f4_done <= f3_done;
      f4_load <= f3_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      f2_bank[2*n +: 2] <= entry_slot[0][n][1:0];
      f2_chunk[n]       <= entry_slot[0][n][8 -: CHUNK_BITS];
      f3_chunk[n]       <= f2_chunk[n];
    end
    f3_bank <= f2_bank;
    f4_bank <= f3_bank;
  end

  assign response_done      = f4_done;
  assign response_lane_load = f4_load;
  assign response_lane_bank = f4_bank;

  // chunks in flight
  always_comb begin
    inflight_chunks = '0;
    for (int i = 0; i < 2; i++) begin
      for (int n = 0; n < 3; n++) begin
        if (entry_valid[i] && !entry_waiting[i] && entry_live[i]) begin
          inflight_chunks[entry_slot[i][n][8 -: CHUNK_BITS]] = 1'b1;
        end
      end
    end
    for (int n = 0; n < 3; n++) begin
      if (f2_load[n]) begin
        inflight_chunks[f2_chunk[n]] = 1'b1;
      end
      if (f3_load[n]) begin
        inflight_chunks[f3_chunk[n]] = 1'b1;
      end
    end
  end

endmodule
