module fetch_crossbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          response_done,
  input  logic [2:0]    response_lane_load,
  input  logic [5:0]    response_lane_bank,
  input  logic [511:0]  bank_read_data,

  output logic          fetch_rsp_valid,
  output logic [383:0]  fetch_rsp_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rsp_valid <= 1'b0;
    end else begin
      fetch_rsp_valid <= response_done;
    end
  end

  // response lanes
  // Each lane is clocked only when it loads, so lanes of earlier collision
  // rounds hold until the last round loads.
  for (genvar n = 0; n < 3; n++) begin : g_lane
    logic         lane_clock;
    logic [127:0] lane_data;
    logic [127:0] lane_register;

    always_comb begin
      lane_data = '0;
      for (int b = 0; b < 4; b++) begin
        lane_data = lane_data | ({128{response_lane_bank[2*n +: 2] == 2'(b)}} & bank_read_data[128*b +: 128]);
      end
    end

    clock_gate u_lane_clock_gate (
      .clock      (clk),
      .enable     (response_lane_load[n]),
      .test_enable(scan_en),
      .gated_clock(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_register <= lane_data;
    end

    assign fetch_rsp_data[128*n +: 128] = lane_register;
  end

endmodule
