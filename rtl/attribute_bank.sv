module attribute_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [1:0]   write_comp,
  input  logic [2:0]   write_attr,
  input  logic [7:0]   write_mask,
  input  logic [55:0]  write_row,
  input  logic [255:0] write_data,
  output logic         write_credit,
  input  logic         read_valid,
  input  logic [6:0]   read_row,
  input  logic [2:0]   read_attr,
  output logic [127:0] read_data,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  logic         reset_n;
  logic         write_valid_q;
  logic [1:0]   write_comp_q;
  logic [2:0]   write_attr_q;
  logic [7:0]   write_mask_q;
  logic [55:0]  write_row_q;
  logic [255:0] write_data_q;
  logic         read_valid_q;
  logic [6:0]   read_row_q;
  logic [2:0]   read_attr_q;
  logic         bist_mode_q;
  logic         bist_start_q;

  logic         beat_valid;
  logic         read_request;
  logic         march_start;

  logic [3:0]        read_enable;
  logic [7:0]        read_address;
  logic [3:0]        drain_valid;
  logic [3:0][7:0]   drain_address;
  logic [3:0][3:0]   drain_mask;
  logic [3:0][127:0] drain_data;
  logic [3:0]        port_taken;
  logic [3:0]        port_holding;
  logic [3:0]        port_written;
  logic [3:0][7:0]   word_address;
  logic [3:0][127:0] macro_read_data;

  logic              bist_enable;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic              bist_data;

  // tied low until the flow stitches the chains
  assign scan_out = '0;

  // pin registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
      read_valid_q <= read_valid;
      bist_mode_q <= bist_mode;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    write_comp_q <= write_comp;
    write_attr_q <= write_attr;
    write_mask_q <= write_mask;
    write_row_q <= write_row;
    write_data_q <= write_data;
    read_row_q <= read_row;
    read_attr_q <= read_attr;
  end

  // functional ports are ignored in memory test mode
  assign beat_valid = write_valid_q && !bist_mode_q;
  assign read_request = read_valid_q && !bist_mode_q;
  assign march_start = bist_start_q && bist_mode_q;

  write_transpose u_write_transpose (
    .clock        (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_comp    (write_comp_q),
    .beat_attr    (write_attr_q),
    .beat_mask    (write_mask_q),
    .beat_row     (write_row_q),
    .beat_data    (write_data_q),
    .port_taken   (port_taken),
    .port_holding (port_holding),
    .drain_valid  (drain_valid),
    .drain_address(drain_address),
    .drain_mask   (drain_mask),
    .drain_data   (drain_data),
    .write_credit (write_credit)
  );

  read_path u_read_path (
    .clock          (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .read_request   (read_request),
    .read_row       (read_row_q),
    .read_attr      (read_attr_q),
    .port_written   (port_written),
    .word_address   (word_address),
    .macro_read_data(macro_read_data),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  // macro ports
  macro_port u_macro_port_0 (
    .clock          (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .bist_mode      (bist_mode_q),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .read_enable    (read_enable[0]),
    .read_address   (read_address),
    .drain_valid    (drain_valid[0]),
    .drain_address  (drain_address[0]),
    .drain_mask     (drain_mask[0]),
    .drain_data     (drain_data[0]),
    .port_taken     (port_taken[0]),
    .port_holding   (port_holding[0]),
    .port_written   (port_written[0]),
    .word_address   (word_address[0]),
    .macro_read_data(macro_read_data[0])
  );

  macro_port u_macro_port_1 (
    .clock          (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .bist_mode      (bist_mode_q),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .read_enable    (read_enable[1]),
    .read_address   (read_address),
    .drain_valid    (drain_valid[1]),
    .drain_address  (drain_address[1]),
    .drain_mask     (drain_mask[1]),
    .drain_data     (drain_data[1]),
    .port_taken     (port_taken[1]),
    .port_holding   (port_holding[1]),
    .port_written   (port_written[1]),
    .word_address   (word_address[1]),
    .macro_read_data(macro_read_data[1])
  );

  macro_port u_macro_port_2 (
    .clock          (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .bist_mode      (bist_mode_q),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .read_enable    (read_enable[2]),
    .read_address   (read_address),
    .drain_valid    (drain_valid[2]),
    .drain_address  (drain_address[2]),
    .drain_mask     (drain_mask[2]),
    .drain_data     (drain_data[2]),
    .port_taken     (port_taken[2]),
    .port_holding   (port_holding[2]),
    .port_written   (port_written[2]),
    .word_address   (word_address[2]),
    .macro_read_data(macro_read_data[2])
  );

  macro_port u_macro_port_3 (
    .clock          (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .bist_mode      (bist_mode_q),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .read_enable    (read_enable[3]),
    .read_address   (read_address),
    .drain_valid    (drain_valid[3]),
    .drain_address  (drain_address[3]),
    .drain_mask     (drain_mask[3]),
    .drain_data     (drain_data[3]),
    .port_taken     (port_taken[3]),
    .port_holding   (port_holding[3]),
    .port_written   (port_written[3]),
    .word_address   (word_address[3]),
    .macro_read_data(macro_read_data[3])
  );

  march_engine u_march_engine (
    .clock          (clk),
    .reset_n        (reset_n),
    .start          (march_start),
    .macro_read_data(macro_read_data),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

endmodule
