module macro_port (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         bist_mode,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         drain_valid,
  input  logic [7:0]   drain_address,
  input  logic [3:0]   drain_mask,
  input  logic [127:0] drain_data,
  output logic         port_taken,
  output logic         port_holding,
  output logic         port_written,
  output logic [7:0]   word_address,
  output logic [127:0] macro_read_data
);

  // bit 1 is the macro write, and any state but empty enables the macro
  typedef enum logic [1:0] {
    WORD_EMPTY,
    WORD_READ,
    WORD_MERGE,
    WORD_FULL
  } word_state_t;

  word_state_t  word_state;
  logic [3:0]   word_mask;
  logic [127:0] write_word;
  (* keep *) logic [127:0] merged_word;
  logic         word_read;
  logic         word_clock;

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;

  // write word handshake
  assign port_written = !read_enable && word_state[1];
  assign port_taken = drain_valid && (word_state == WORD_EMPTY || port_written);
  assign port_holding = word_state != WORD_EMPTY;
  assign word_read = !read_enable && word_state == WORD_READ;

  // a read that takes the macro in the merge cycle replaces the held old word, so the row is read again
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      word_state <= WORD_EMPTY;
    end else if (port_taken) begin
      word_state <= &drain_mask ? WORD_FULL : WORD_READ;
    end else if (port_written) begin
      word_state <= WORD_EMPTY;
    end else if (word_read) begin
      word_state <= WORD_MERGE;
    end else if (word_state == WORD_MERGE) begin
      word_state <= WORD_READ;
    end
  end

  always_ff @(posedge clock) begin
    if (port_taken) begin
      word_address <= drain_address;
      word_mask <= drain_mask;
    end
  end

  clock_gate u_word_gate (
    .clock      (clock),
    .enable     (port_taken),
    .test_enable(scan_en),
    .gated_clock(word_clock)
  );

  always_ff @(posedge word_clock) begin
    write_word <= drain_data;
  end

  // disabled components from the old word, which the macro holds since the read cycle
  // The merged word is a kept net, so that synthesis leaves the test
  // multiplexer, and the late bist_mode tree with it, last on the write data.
  for (genvar c = 0; c < 4; c++) begin : gen_component
    assign merged_word[32*c+:32] = word_mask[c] ? write_word[32*c+:32] : macro_read_data[32*c+:32];
  end

  // macro pins: read, then test, then write word
  always_comb begin
    macro_enable = word_state != WORD_EMPTY;
    macro_write = word_state[1];
    macro_address = word_address;
    macro_write_data = merged_word;
    if (bist_mode) begin
      macro_enable = bist_enable;
      macro_write = bist_write;
      macro_address = bist_address;
      macro_write_data = {128{bist_data}};
    end
    if (read_enable) begin
      macro_enable = 1'b1;
      macro_write = 1'b0;
      macro_address = read_address;
    end
  end

  sram_256x128 u_sram (
    .clock     (clock),
    .enable    (macro_enable),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(macro_write_data),
    .read_data (macro_read_data)
  );

endmodule
