module march_engine (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              start,
  input  logic [3:0][127:0] macro_read_data,
  output logic              bist_enable,
  output logic              bist_write,
  output logic [7:0]        bist_address,
  output logic              bist_data,
  output logic              bist_done,
  output logic [3:0]        bist_fail
);

  logic       running;
  logic [2:0] element;
  logic       second_operation;

  logic       paired_element;
  logic       descending;
  logic       word_done;
  logic       last_word;
  logic       last_element;

  logic       compare_valid;
  logic       compare_expect;
  logic       compare_last;
  logic [3:0] mismatch;

  // elements: 0 w0, 1 r0 w1, 2 r1 w0, 3 r0 w1 down, 4 r1 w0 down, 5 r0 down
  assign paired_element = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4 || element == 3'd5;
  assign word_done = !paired_element || second_operation;
  assign last_word = descending ? bist_address == 8'd0 : bist_address == 8'd255;
  assign last_element = element == 3'd5;

  assign bist_enable = running;
  assign bist_write = running && (element == 3'd0 || second_operation);
  assign bist_data = element[0];

  // sequence
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running && word_done && last_word && last_element) begin
      running <= 1'b0;
    end
  end

  // set by the start pulse and unused while idle, hence no reset
  always_ff @(posedge clock) begin
    if (start) begin
      element <= '0;
      second_operation <= 1'b0;
      bist_address <= '0;
    end else if (running) begin
      second_operation <= paired_element && !second_operation;
      if (word_done) begin
        // element 2 ends on word 255, where the descending element 3 starts
        if (!(last_word && element == 3'd2)) begin
          bist_address <= descending ? bist_address - 8'd1 : bist_address + 8'd1;
        end
        if (last_word) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // comparators
  always_ff @(posedge clock) begin
    compare_expect <= !element[0];
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mismatch[m] = compare_expect ? !(&macro_read_data[m]) : |macro_read_data[m];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      compare_valid <= running && !bist_write;
      compare_last <= running && word_done && last_word && last_element;
      if (start) begin
        bist_done <= 1'b0;
        bist_fail <= '0;
      end else begin
        if (compare_last) begin
          bist_done <= 1'b1;
        end
        if (compare_valid) begin
          bist_fail <= bist_fail | mismatch;
        end
      end
    end
  end

endmodule
