// behavioural model of the kit's fakeram_256x128: plain writes (the kit's own
// model ORs new data into the old word), read before write, output held while
// ce_in is low.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] mem [0:255];
  reg         stuck = 1'b0;
  integer     seen_generation = -1;

  always @(posedge clk) begin
    if (seen_generation != macro_fault_pkg::generation) begin
      seen_generation = macro_fault_pkg::generation;
      stuck = macro_fault_pkg::is_stuck($sformatf("%m"));
    end
    if (ce_in) begin
      rd_out <= mem[addr_in] | (stuck ? (128'd1 << macro_fault_pkg::stuck_bit) : 128'd0);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
