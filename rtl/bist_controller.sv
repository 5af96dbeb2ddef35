module bist_controller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         bist_start_pulse,
  output logic         bist_running,
  output logic         bist_done,
  output logic [19:0]  bist_fail_vector,

  output logic         table_bist_read_enable,
  output logic [6:0]   table_bist_read_address,
  output logic         table_bist_write_enable,
  output logic [6:0]   table_bist_write_address,
  output logic [63:0]  table_bist_write_data,
  input  logic [255:0] table_bist_read_data,

  output logic         bank_bist_start,
  input  logic [3:0]   bank_bist_done,
  input  logic [15:0]  bank_bist_fail
);

  localparam logic [2:0] ELEMENT_FILL       = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1   = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_CHECK      = 3'd5;

  logic       march_active;
  logic       background;
  logic [2:0] element;
  logic [6:0] address;
  logic       write_phase;

  logic       start;
  logic       finish;
  logic       paired_element;
  logic       descending;
  logic       word_done;
  logic       last_word;
  logic       element_done;
  logic       read_expect;
  logic       write_value;

  logic       compare_valid;
  logic       compare_expect;
  logic [3:0] mismatch;
  logic [3:0] table_fail;

  assign start  = bist_start_pulse && bist_mode && !bist_running;
  assign finish = bist_running && !march_active && !compare_valid && &bank_bist_done;

  // element decode
  assign paired_element = element != ELEMENT_FILL && element != ELEMENT_CHECK;
  assign descending     = element == ELEMENT_DOWN_R0_W1 || element == ELEMENT_DOWN_R1_W0 || element == ELEMENT_CHECK;
  assign word_done      = !paired_element || write_phase;
  assign last_word      = descending ? address == 7'd0 : address == 7'd127;
  assign element_done   = word_done && last_word;
  assign read_expect    = background ^ (element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R1_W0);
  assign write_value    = background ^ (element == ELEMENT_UP_R0_W1 || element == ELEMENT_DOWN_R0_W1);

  // sequence
  // The final read element runs downwards so that every change of direction
  // falls on an element boundary where the address is simply held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      march_active <= 1'b0;
      background   <= 1'b0;
      element      <= ELEMENT_FILL;
      address      <= 7'd0;
      write_phase  <= 1'b0;
    end else if (start) begin
      march_active <= 1'b1;
      background   <= 1'b0;
      element      <= ELEMENT_FILL;
      address      <= 7'd0;
      write_phase  <= 1'b0;
    end else if (march_active) begin
      write_phase <= paired_element && !write_phase;

      if (word_done && !(element_done && (element == ELEMENT_UP_R1_W0 || element == ELEMENT_CHECK))) begin
        address <= descending ? address - 7'd1 : address + 7'd1;
      end

      if (element_done) begin
        if (element != ELEMENT_CHECK) begin
          element <= element + 3'd1;
        end else if (!background) begin
          element    <= ELEMENT_FILL;
          background <= 1'b1;
        end else begin
          march_active <= 1'b0;
        end
      end
    end
  end

  // table macro access
  assign table_bist_read_enable   = march_active && element != ELEMENT_FILL && !write_phase;
  assign table_bist_write_enable  = march_active && (element == ELEMENT_FILL || write_phase);
  assign table_bist_read_address  = address;
  assign table_bist_write_address = address;
  assign table_bist_write_data    = {64{write_value}};

  // comparators
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      mismatch[t] = |(table_bist_read_data[64*t +: 64] ^ {64{compare_expect}});
    end
  end

  always_ff @(posedge clk) begin
    compare_expect <= read_expect;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      table_fail    <= 4'd0;
    end else begin
      compare_valid <= table_bist_read_enable;
      if (start) begin
        table_fail <= 4'd0;
      end else if (compare_valid) begin
        table_fail <= table_fail | mismatch;
      end
    end
  end

  // run control
  // The banks' done flags are only looked at once the table march is over,
  // 2,560 cycles after the start, by which time a done left over from an
  // earlier run has long been cleared by bank_bist_start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running    <= 1'b0;
      bist_done       <= 1'b0;
      bank_bist_start <= 1'b0;
    end else begin
      bank_bist_start <= start;
      if (start) begin
        bist_running <= 1'b1;
        bist_done    <= 1'b0;
      end else if (finish) begin
        bist_running <= 1'b0;
        bist_done    <= 1'b1;
      end
    end
  end

  assign bist_fail_vector = {bank_bist_fail, table_fail};

endmodule
