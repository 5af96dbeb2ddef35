module write_ingress #(
  parameter  int NUM_CHUNKS     = 64,
  localparam int CHUNK_BITS     = $clog2(NUM_CHUNKS),
  localparam int MESHLET_CHUNKS = NUM_CHUNKS / 16,
  localparam int LIST_BITS      = MESHLET_CHUNKS * CHUNK_BITS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 core_ready,

  input  logic                 write_valid,
  output logic                 write_ready,
  input  logic [4:0]           write_meshlet,
  input  logic [2:0]           write_attr,
  input  logic [1:0]           write_comp,
  input  logic [31:0]          write_lane_mask,
  input  logic [1023:0]        write_data,

  output logic                 bank_write_valid,
  output logic [1:0]           bank_write_comp,
  output logic [2:0]           bank_write_attr,
  output logic [31:0]          bank_write_mask,
  output logic [223:0]         bank_write_row,
  output logic [1023:0]        bank_write_data,
  input  logic [3:0]           bank_write_credit,

  output logic                 write_lookup_load,
  output logic [4:0]           write_lookup_meshlet,
  input  logic                 write_lookup_open,
  input  logic [7:0]           write_lookup_full_quads,
  input  logic [2:0]           write_lookup_tail_lanes,
  input  logic [LIST_BITS-1:0] write_lookup_chunks,
  input  logic                 alloc_valid,
  input  logic                 alloc_ready,
  input  logic [4:0]           alloc_meshlet,
  input  logic                 alloc_pending,
  input  logic [4:0]           alloc_pending_meshlet,
  input  logic                 alloc_pending_closed,
  input  logic                 alloc_granted,

  output logic [2:0]           write_groups_outstanding,
  output logic                 write_groups_idle,
  output logic                 write_group_drained,
  output logic                 write_start_allocated,

  output logic [8:0]           error_set
);

  localparam int SIZE_BITS = 9 - CHUNK_BITS;

  // beat register
  logic          beat_valid;
  logic [1:0]    beat_position;
  logic          beat_waited;
  logic [4:0]    beat_meshlet;
  logic [2:0]    beat_attr;
  logic [1:0]    beat_comp;
  logic [31:0]   beat_mask;
  logic [1023:0] beat_data;

  // group state
  logic [1:0]    next_position;
  logic [4:0]    group_meshlet;
  logic [2:0]    group_attr;
  logic          group_blocked;
  logic          group_started;
  logic [2:0]    outstanding [4];

  // lane check register
  logic          lane_check;
  logic [4:0]    lane_top;
  logic [7:0]    lane_full_quads;
  logic [2:0]    lane_tail_lanes;

  logic          accept;
  logic          group_start;
  logic          group_first;
  logic          lookup_pending;
  logic          beat_held;
  logic          beat_sent;
  logic          beat_blocked;
  logic          beat_in_order;
  logic [7:0]    previous_quad_full;
  logic [3:0]    tail_lane;
  logic [31:0]   lane_in_range;
  logic [31:0]   lane_enable;
  logic [4:0]    mask_top;
  logic [7:0]    lane_previous_full;
  logic [3:0]    lane_tail;
  logic          top_in_range;
  logic [8:0]    lane_slot [32];

  logic [2:0]    outstanding_after_credit [4];
  logic [2:0]    outstanding_max;
  logic [2:0]    outstanding_after_max;
  logic          credit_each_bank;
  logic [1:0]    position_after_accept;

  // The ready terms are kept as nets of their own, so that synthesis leaves
  // the late north inputs at the end of the ready logic.
  (* keep *) logic awaited_meshlet;
  (* keep *) logic allocated_meshlet;
  (* keep *) logic ready_after_idle;
  (* keep *) logic ready_after_beat;

  assign accept            = write_valid && write_ready;
  assign group_start       = accept && next_position == 2'd0;
  assign allocated_meshlet = alloc_valid && alloc_ready && alloc_meshlet == write_meshlet;
  assign awaited_meshlet   = (alloc_pending && alloc_pending_meshlet == write_meshlet) || allocated_meshlet;

  // beat capture
  // Only the valid bit depends on write_valid, and the payload flops take the
  // north inputs directly. The payload is loaded in every cycle in which the
  // register is not holding a beat.
  logic beat_clock;

  clock_gate u_beat_clock_gate (
    .clock       (clk),
    .enable      (!beat_held),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (!beat_held)
      beat_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_waited <= 1'b0;
    else
      beat_waited <= beat_held;
  end

  always_ff @(posedge beat_clock) begin
    beat_position <= next_position;
    beat_meshlet  <= write_meshlet;
    beat_attr     <= write_attr;
    beat_comp     <= write_comp;
    beat_mask     <= write_lane_mask;
    beat_data     <= write_data;
  end

  // group register
  // The meshlet and attribute of a group are taken with its first beat, and
  // the meshlet table takes its own one-hot select at the same edge. Later
  // beats of the group keep them.
  logic group_clock;

  assign write_lookup_load    = !beat_held && next_position == 2'd0;
  assign write_lookup_meshlet = write_meshlet;

  clock_gate u_group_clock_gate (
    .clock       (clk),
    .enable      (write_lookup_load),
    .test_enable (scan_en),
    .gated_clock (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_meshlet <= write_meshlet;
    group_attr    <= write_attr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_position <= 2'd0;
    else if (accept)
      next_position <= next_position + 2'd1;
  end

  // group framing
  // A first beat is held while an allocation of its meshlet that was accepted
  // at or before the beat's edge waits, unless a close of that allocation came
  // before the beat. A beat released by the grant belongs to the new use and
  // is written even if a close arrived while it was held.
  assign group_first    = beat_position == 2'd0;
  assign lookup_pending = alloc_pending && alloc_pending_meshlet == group_meshlet;
  assign beat_held      = beat_valid && group_first && lookup_pending && (beat_waited || !alloc_pending_closed);
  assign beat_sent      = beat_valid && !beat_held;
  assign beat_blocked   = group_first ? !(write_lookup_open || (beat_waited && alloc_granted)) : group_blocked;
  assign beat_in_order  = beat_comp == beat_position &&
                          (group_first || (beat_meshlet == group_meshlet && beat_attr == group_attr));

  always_ff @(posedge clk) begin
    if (beat_sent && group_first) begin
      group_blocked <= beat_blocked;
    end
  end

  // lane mapping
  // Lane 4k+b is below the vertex count when quad k is full, or when quad k-1
  // is full and b is below the count's low two bits.
  assign previous_quad_full = {write_lookup_full_quads[6:0], 1'b1};
  assign tail_lane          = {1'b0, write_lookup_tail_lanes};

  always_comb begin
    for (int v = 0; v < 32; v++) begin
      lane_in_range[v] = write_lookup_full_quads[v / 4] || (previous_quad_full[v / 4] && tail_lane[v % 4]);
      lane_slot[v]     = {write_lookup_chunks[CHUNK_BITS*(v >> SIZE_BITS) +: CHUNK_BITS],
                          SIZE_BITS'(v)};
      lane_enable[v]   = beat_mask[v] && lane_in_range[v] && beat_in_order && !beat_blocked;
    end
  end

  assign bank_write_valid = beat_sent;
  assign bank_write_comp  = beat_position;
  assign bank_write_attr  = group_attr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 8; k++) begin
        bank_write_mask[8*b + k]                = lane_enable[4*k + b];
        bank_write_row[56*b + 7*k +: 7]         = lane_slot[4*k + b][8:2];
        bank_write_data[256*b + 32*k +: 32]     = beat_data[32*(4*k + b) +: 32];
      end
    end
  end

  // credits
  // A bank has a group outstanding from the first beat's acceptance until its
  // credit returns. Four are allowed, one for each group buffer. The counts
  // take a new group one edge after its first beat, to keep write_valid out
  // of them, and write_groups_outstanding adds it back in that cycle. Ready
  // needs no such term, because it checks the credits only for a first beat.
  always_comb begin
    outstanding_max       = '0;
    outstanding_after_max = '0;
    for (int b = 0; b < 4; b++) begin
      outstanding_after_credit[b] = outstanding[b] - 3'(bank_write_credit[b]);
      if (outstanding[b] > outstanding_max)
        outstanding_max = outstanding[b];
      if (outstanding_after_credit[b] > outstanding_after_max)
        outstanding_after_max = outstanding_after_credit[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_started         <= 1'b0;
      write_start_allocated <= 1'b0;
    end else begin
      group_started         <= group_start;
      write_start_allocated <= group_start && allocated_meshlet;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n)
        outstanding[b] <= '0;
      else
        outstanding[b] <= outstanding_after_credit[b] + 3'(group_started);
    end
  end

  // The drain pulse is registered and reaches the queue one edge after its
  // credit, when the count already leaves that group out. An entry written at
  // that edge takes the count and is not stepped down by the pulse.
  assign write_groups_outstanding = outstanding_max + 3'(group_started);
  assign write_groups_idle        = outstanding[0] == 3'd0 && outstanding[1] == 3'd0 &&
                                    outstanding[2] == 3'd0 && outstanding[3] == 3'd0 && !group_started;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_group_drained <= 1'b0;
    else
      write_group_drained <= outstanding_max != outstanding_after_max;
  end

  // ready
  // Ready drops for one cycle after the first beat of a group whose meshlet
  // has an allocation pending or accepted at the same edge, so a beat that
  // must wait for its grant is found before another beat can arrive behind
  // it. The second case is a path from the west allocation pins.
  always_comb begin
    credit_each_bank = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (outstanding_after_credit[b] == 3'd4)
        credit_each_bank = 1'b0;
    end
  end

  assign position_after_accept = next_position + 2'd1;
  assign ready_after_idle      = core_ready && !beat_held && (next_position != 2'd0 || credit_each_bank);
  assign ready_after_beat      = core_ready && !beat_held && (position_after_accept != 2'd0 || credit_each_bank);

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_ready <= 1'b0;
    else if (accept)
      write_ready <= ready_after_beat && !(next_position == 2'd0 && awaited_meshlet);
    else
      write_ready <= ready_after_idle;
  end

  // errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_set <= '0;
    end else begin
      error_set    <= '0;
      error_set[0] <= beat_sent && !beat_in_order;
      error_set[1] <= beat_sent && group_first && beat_blocked;
      error_set[2] <= lane_check && !top_in_range;
    end
  end

  // lane check
  // A beat has a lane beyond the vertex count exactly when its highest
  // enabled lane is beyond it. That lane and the range are registered and
  // checked in the next cycle, so that the lane masks carry no error logic.
  // WRITE_LANE is therefore set one cycle after the other write errors.
  always_comb begin
    mask_top = '0;
    for (int v = 0; v < 32; v++) begin
      if (beat_mask[v])
        mask_top = 5'(v);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_check <= 1'b0;
    else
      lane_check <= beat_sent && beat_in_order && !beat_blocked && beat_mask != 32'd0;
  end

  always_ff @(posedge clk) begin
    lane_top        <= mask_top;
    lane_full_quads <= write_lookup_full_quads;
    lane_tail_lanes <= write_lookup_tail_lanes;
  end

  assign lane_previous_full = {lane_full_quads[6:0], 1'b1};
  assign lane_tail          = {1'b0, lane_tail_lanes};
  assign top_in_range       = lane_full_quads[lane_top[4:2]] ||
                              (lane_previous_full[lane_top[4:2]] && lane_tail[lane_top[1:0]]);

endmodule
