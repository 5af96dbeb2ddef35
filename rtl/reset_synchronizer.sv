// the raw reset is sampled like data: flops behind the output use synchronous
// reset because no ASAP7 scan flop has an asynchronous one.
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic raw_reset_n,
  output logic reset_n
);

  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clock) begin
    sync_stage <= {sync_stage[STAGES-2:0], raw_reset_n};
  end

  assign reset_n = sync_stage[STAGES-1];

endmodule
