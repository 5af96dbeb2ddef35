module read_path (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              read_request,
  input  logic [6:0]        read_row,
  input  logic [2:0]        read_attr,
  input  logic [3:0]        port_written,
  input  logic [3:0][7:0]   word_address,
  input  logic [3:0][127:0] macro_read_data,
  output logic [3:0]        read_enable,
  output logic [7:0]        read_address,
  output logic [127:0]      read_data
);

  logic [1:0] read_macro;
  logic       repeat_hit;
  logic       macro_read;

  logic       last_valid;
  logic [6:0] last_row;
  logic [2:0] last_attr;
  logic [1:0] last_macro;
  logic [7:0] last_address;
  logic       last_written;

  logic [3:0]   read_issued;
  logic         data_load;
  logic         data_clock;
  logic [127:0] selected_data;

  // request decode
  assign read_macro = read_row[1:0] ^ read_attr[1:0];
  assign read_address = {read_row[6:2], read_attr};
  assign repeat_hit = last_valid && last_row == read_row && last_attr == read_attr;
  assign macro_read = read_request && !repeat_hit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_enable[m] = macro_read && read_macro == 2'(m);
    end
  end

  // repeated-row address
  assign last_macro = last_row[1:0] ^ last_attr[1:0];
  assign last_address = {last_row[6:2], last_attr};
  assign last_written = port_written[last_macro] && word_address[last_macro] == last_address;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
      read_issued <= '0;
    end else begin
      last_valid <= macro_read || (last_valid && !last_written);
      read_issued <= read_enable;
    end
  end

  always_ff @(posedge clock) begin
    if (macro_read) begin
      last_row <= read_row;
      last_attr <= read_attr;
    end
  end

  // output register, which also holds the data of the repeated row
  always_comb begin
    selected_data = '0;
    for (int m = 0; m < 4; m++) begin
      selected_data = selected_data | ({128{read_issued[m]}} & macro_read_data[m]);
    end
  end

  assign data_load = |read_issued;

  clock_gate u_data_gate (
    .clock      (clock),
    .enable     (data_load),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    read_data <= selected_data;
  end

endmodule
