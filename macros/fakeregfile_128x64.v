// behavioural model of the kit's fakeregfile_128x64 with the pins of its LEF
// and Liberty views: one read port, one write port with a bit mask.
module fakeregfile_128x64 (
  input               rclk,
  input               ren_in,
  input       [6:0]   raddr_in,
  output reg  [63:0]  rdata_out,
  input               wclk,
  input               wen_in,
  input       [6:0]   waddr_in,
  input       [63:0]  wmask_in,
  input       [63:0]  wdata_in
);

  reg [63:0] mem [0:127];
  reg        stuck = 1'b0;
  integer    seen_generation = -1;

  always @(posedge rclk) begin
    if (seen_generation != macro_fault_pkg::generation) begin
      seen_generation = macro_fault_pkg::generation;
      stuck = macro_fault_pkg::is_stuck($sformatf("%m"));
    end
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | (stuck ? (64'd1 << macro_fault_pkg::stuck_bit) : 64'd0);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
