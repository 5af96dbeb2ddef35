module write_transpose (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              beat_valid,
  input  logic [1:0]        beat_comp,
  input  logic [2:0]        beat_attr,
  input  logic [7:0]        beat_mask,
  input  logic [55:0]       beat_row,
  input  logic [255:0]      beat_data,
  input  logic [3:0]        port_taken,
  input  logic [3:0]        port_holding,
  output logic [3:0]        drain_valid,
  output logic [3:0][7:0]   drain_address,
  output logic [3:0][3:0]   drain_mask,
  output logic [3:0][127:0] drain_data,
  output logic              write_credit
);

  logic [3:0][7:0][127:0] row_data;
  logic [3:0][7:0][3:0]   row_mask;
  logic [3:0][7:0][1:0]   row_macro;
  logic [3:0][7:0][4:0]   row_upper;
  logic [3:0][2:0]        group_attr;

  logic [3:0]      buffer_busy;
  logic [3:0]      buffer_complete;
  logic [3:0][7:0] row_waiting;
  logic [5:0]      age_order;
  logic [3:0]      current_buffer;
  logic [2:0]      credit_owed;

  logic            group_start;
  logic            group_end;
  logic [3:0]      free_buffer;
  logic [3:0]      target_buffer;
  logic [3:0][3:0] capture_enable;
  logic [3:0][3:0] capture_clock;

  logic [3:0][3:0]      older_matrix;
  logic [3:0][3:0][7:0] candidate;
  logic [3:0][3:0]      group_has;
  logic [3:0][3:0]      group_pick;
  logic [3:0][3:0][7:0] lane_pick;
  logic [3:0][7:0]      next_lane;
  logic [3:0][3:0]      next_mask;
  logic [3:0]           select_load;
  logic [3:0]           spare_load;
  logic [3:0][7:0]      row_picked;

  logic [3:0][3:0]      select_group;
  logic [3:0][7:0]      select_lane;
  logic [3:0]           spare_valid;
  logic [3:0][3:0]      spare_group;
  logic [3:0][7:0]      spare_lane;
  logic [3:0][3:0]      spare_mask;
  logic [3:0][3:0]      word_group;

  logic [3:0]           group_in_port;
  logic [3:0]           group_done;
  logic [2:0]           finished_count;
  logic [2:0]           credit_total;

  function automatic int pair_index(int first, int second);
    return first * (7 - first) / 2 + second - first - 1;
  endfunction

  // buffer allocation
  always_comb begin
    free_buffer = '0;
    for (int g = 3; g >= 0; g--) begin
      if (!buffer_busy[g]) begin
        free_buffer = '0;
        free_buffer[g] = 1'b1;
      end
    end
  end

  assign group_start = beat_valid && beat_comp == 2'd0;
  assign group_end = beat_valid && beat_comp == 2'd3;
  assign target_buffer = group_start ? free_buffer : current_buffer;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int c = 0; c < 4; c++) begin
        capture_enable[g][c] = beat_valid && beat_comp == 2'(c) && target_buffer[g];
      end
    end
  end

  // group buffers
  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic [2:0]      attr_stored;
    logic [7:0][1:0] macro_stored;
    logic [7:0][4:0] upper_stored;

    for (genvar c = 0; c < 4; c++) begin : gen_component
      logic [255:0] lane_data;
      logic [7:0]   lane_mask;

      clock_gate u_capture_gate (
        .clock      (clock),
        .enable     (capture_enable[g][c]),
        .test_enable(scan_en),
        .gated_clock(capture_clock[g][c])
      );

      always_ff @(posedge capture_clock[g][c]) begin
        lane_data <= beat_data;
        lane_mask <= beat_mask;
      end

      for (genvar k = 0; k < 8; k++) begin : gen_lane
        assign row_data[g][k][32*c+:32] = lane_data[32*k+:32];
        assign row_mask[g][k][c] = lane_mask[k];
      end
    end

    // row addresses with the first beat
    always_ff @(posedge capture_clock[g][0]) begin
      attr_stored <= beat_attr;
      for (int k = 0; k < 8; k++) begin
        macro_stored[k] <= beat_row[7*k+:2] ^ beat_attr[1:0];
        upper_stored[k] <= beat_row[7*k+2+:5];
      end
    end

    assign group_attr[g] = attr_stored;
    assign row_macro[g] = macro_stored;
    assign row_upper[g] = upper_stored;
  end

  // group age
  always_comb begin
    older_matrix = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        older_matrix[i][j] = age_order[pair_index(i, j)];
        older_matrix[j][i] = !age_order[pair_index(i, j)];
      end
    end
  end

  // oldest waiting row per macro
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 8; k++) begin
          candidate[m][g][k] = row_waiting[g][k] && row_macro[g][k] == 2'(m);
        end
        group_has[m][g] = |candidate[m][g];
        lane_pick[m][g] = candidate[m][g] & ~(candidate[m][g] - 8'd1);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int g = 0; g < 4; g++) begin
        group_pick[m][g] = group_has[m][g];
        for (int j = 0; j < 4; j++) begin
          if (group_has[m][j] && older_matrix[j][g]) begin
            group_pick[m][g] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      next_lane[m] = '0;
      next_mask[m] = '0;
      for (int g = 0; g < 4; g++) begin
        next_lane[m] = next_lane[m] | ({8{group_pick[m][g]}} & lane_pick[m][g]);
        for (int k = 0; k < 8; k++) begin
          next_mask[m] = next_mask[m] | ({4{group_pick[m][g] && lane_pick[m][g][k]}} & row_mask[g][k]);
        end
      end
    end
  end

  // selected row per macro
  // the next row is picked into a spare entry while the selection waits for its port, because
  // port_taken arrives late behind the read decode and must not reach the pick or row_waiting
  always_comb begin
    row_picked = '0;
    for (int m = 0; m < 4; m++) begin
      select_load[m] = !drain_valid[m] || port_taken[m];
      spare_load[m] = !spare_valid[m];
      for (int g = 0; g < 4; g++) begin
        row_picked[g] = row_picked[g] | ({8{spare_load[m] && group_pick[m][g]}} & lane_pick[m][g]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drain_valid <= '0;
      spare_valid <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (select_load[m]) begin
          drain_valid[m] <= spare_valid[m] || |group_has[m];
          spare_valid[m] <= 1'b0;
        end else if (spare_load[m]) begin
          spare_valid[m] <= |group_has[m];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int m = 0; m < 4; m++) begin
      if (spare_load[m]) begin
        spare_group[m] <= group_pick[m];
        spare_lane[m] <= next_lane[m];
        spare_mask[m] <= next_mask[m];
      end
    end
  end

  // select_group is all zeros while drain_valid is low, so the multiplexers and group_in_port need no valid term
  always_ff @(posedge clock) begin
    for (int m = 0; m < 4; m++) begin
      if (select_load[m]) begin
        if (spare_valid[m]) begin
          select_group[m] <= spare_group[m];
          select_lane[m] <= spare_lane[m];
          drain_mask[m] <= spare_mask[m];
        end else begin
          select_group[m] <= group_pick[m];
          select_lane[m] <= next_lane[m];
          drain_mask[m] <= next_mask[m];
        end
      end
      if (port_taken[m]) begin
        word_group[m] <= select_group[m];
      end
    end
  end

  // row multiplexers
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      drain_data[m] = '0;
      drain_address[m] = '0;
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 8; k++) begin
          if (select_group[m][g] && select_lane[m][k]) begin
            drain_data[m] = drain_data[m] | row_data[g][k];
            drain_address[m] = drain_address[m] | {row_upper[g][k], group_attr[g]};
          end
        end
      end
    end
  end

  // group completion and credits
  always_comb begin
    group_in_port = '0;
    for (int m = 0; m < 4; m++) begin
      group_in_port = group_in_port | select_group[m] | ({4{spare_valid[m]}} & spare_group[m])
                    | ({4{port_holding[m]}} & word_group[m]);
    end
  end

  always_comb begin
    finished_count = '0;
    for (int g = 0; g < 4; g++) begin
      group_done[g] = buffer_complete[g] && !(|row_waiting[g]) && !group_in_port[g];
      finished_count = finished_count + 3'(group_done[g]);
    end
  end

  assign credit_total = credit_owed + finished_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      buffer_busy <= '0;
      buffer_complete <= '0;
      row_waiting <= '0;
      current_buffer <= '0;
      credit_owed <= '0;
      write_credit <= 1'b0;
    end else begin
      if (group_start) begin
        current_buffer <= free_buffer;
      end

      for (int g = 0; g < 4; g++) begin
        if (group_start && free_buffer[g]) begin
          buffer_busy[g] <= 1'b1;
        end else if (group_done[g]) begin
          buffer_busy[g] <= 1'b0;
        end

        if (group_end && target_buffer[g]) begin
          buffer_complete[g] <= 1'b1;
        end else if (group_done[g]) begin
          buffer_complete[g] <= 1'b0;
        end

        for (int k = 0; k < 8; k++) begin
          if (group_end && target_buffer[g]) begin
            row_waiting[g][k] <= |{row_mask[g][k][2:0], beat_mask[k]};
          end else if (row_picked[g][k]) begin
            row_waiting[g][k] <= 1'b0;
          end
        end
      end

      // one credit a cycle, later ones wait in the count
      write_credit <= credit_total != 3'd0;
      credit_owed <= credit_total - 3'(credit_total != 3'd0);
    end
  end

  // the order among free buffers is never read, so it has no reset
  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (group_start && free_buffer[j]) begin
          age_order[pair_index(i, j)] <= 1'b1;
        end else if (group_start && free_buffer[i]) begin
          age_order[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

endmodule
