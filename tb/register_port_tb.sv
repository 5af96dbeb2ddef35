`timescale 1ns/1ps

module register_port_tb;

  localparam int RUNS = 300;
  localparam int PIN_LIMIT = 10;
  localparam int SHOWN_MINIMUM = 20;
  localparam int PRINT_LIMIT = 20;

  localparam int FAIL_NONE = 0;
  localparam int FAIL_EARLY = 1;
  localparam int FAIL_LAST = 2;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        reg_reset_n = 1'b0;
  logic        bist_running = 1'b0;
  logic        bist_done = 1'b0;
  logic [19:0] bist_fail_vector = '0;

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bist_done_pin;
  logic        bist_fail_pin;
  logic        bist_start_pulse;

  register_port dut (
    .reg_clock       (reg_clk),
    .reg_reset_n     (reg_reset_n),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (16'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .bist_start_pin  (1'b0),
    .bist_done_pin   (bist_done_pin),
    .bist_fail_pin   (bist_fail_pin),
    .bist_start_pulse(bist_start_pulse),
    .core_ready      (1'b0),
    .bist_mode       (1'b1),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail_vector(bist_fail_vector),
    .free_chunk_count(8'd0),
    .error_set       (9'd0),
    .table_init_done (1'b1)
  );

  localparam realtime CLOCK_PERIOD = 0.888;
  localparam realtime REGISTER_PERIOD = 10.0;

  // 444 + 888k ps and 5000 + 10000k ps never meet, so no edge of one clock falls on the other
  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;

  function automatic realtime to_register_edge(realtime from);
    realtime phase;
    phase = from - REGISTER_PERIOD / 2;
    return REGISTER_PERIOD - (phase - REGISTER_PERIOD * $floor(phase / REGISTER_PERIOD));
  endfunction

  int      seed = 1;
  int      errors = 0;
  logic [19:0] fail_bits = '0;
  logic    final_fail = 1'b0;
  bit      result_valid = 0;
  realtime done_moved = 0;

  task automatic error(string cause);
    errors++;
    if (errors <= PRINT_LIMIT) $display("error: %0t ps: %s", $time, cause);
  endtask

  // core side, edge for edge as the BIST controller drives it

  task automatic set_done(logic level);
    if (bist_done !== level) done_moved = $realtime;
    bist_done <= level;
  endtask

  task automatic set_fail_bits(logic [19:0] next);
    bist_fail_vector <= next;
    fail_bits = next;
  endtask

  // the start clears the table flags at once and the partition flags two cycles later
  task automatic start_march();
    @(posedge clk);
    set_done(1'b0);
    bist_running <= 1'b1;
    set_fail_bits({fail_bits[19:4], 4'd0});
    @(posedge clk);
    @(posedge clk);
    set_fail_bits('0);
  endtask

  // A partition raises done and its last fail flag at one edge, and the controller's
  // done and bist_fail_any follow at the next. An aligned finish puts that edge less
  // than a clk period before a reg_clk edge, where the synchronizer model may take
  // either level.
  task automatic finish_march(int length, int fail_kind, bit aligned);
    int fail_cycle;
    fail_cycle = $urandom_range(0, length - 1);
    for (int cycle = 0; cycle < length; cycle++) begin
      @(posedge clk);
      if (fail_kind == FAIL_EARLY && cycle == fail_cycle) begin
        set_fail_bits(fail_bits | 20'(1) << $urandom_range(0, 19));
      end
    end
    @(posedge clk);
    while (aligned && to_register_edge($realtime + CLOCK_PERIOD) >= CLOCK_PERIOD) @(posedge clk);
    if (fail_kind == FAIL_LAST) set_fail_bits(fail_bits | 20'(1) << $urandom_range(4, 19));
    @(posedge clk);
    set_done(1'b1);
    bist_running <= 1'b0;
    final_fail = |fail_bits;
    result_valid = 1;
  endtask

  // rst_n clears bist_fail_any and the controller's done at one edge
  task automatic reset_core();
    @(posedge clk);
    core_reset_n <= 1'b0;
    @(posedge clk);
    set_done(1'b0);
    bist_running <= 1'b0;
    bist_fail_vector <= '0;
    fail_bits = '0;
    repeat ($urandom_range(2, 10)) @(posedge clk);
    core_reset_n <= 1'b1;
  endtask

  // register side resets, at random against the marches
  initial begin : register_resets
    repeat (3) @(posedge reg_clk);
    reg_reset_n <= 1'b1;
    forever begin
      repeat ($urandom_range(20, 400)) @(posedge reg_clk);
      reg_reset_n <= 1'b0;
      repeat ($urandom_range(1, 5)) @(posedge reg_clk);
      reg_reset_n <= 1'b1;
    end
  end

  // pin checks at every reg_clk edge, on the levels that edge samples
  bit      checking = 0;
  bit      reset_before = 0;
  bit      done_pin_before = 0;
  int      reset_age = 0;
  int      done_age = 0;
  realtime edge_before = 0;
  int      shown_fail = 0;
  int      shown_pass = 0;

  always @(posedge reg_clk) begin
    done_age = done_moved > edge_before ? 1 : done_age + 1;
    edge_before = $realtime;

    if (checking) begin
      if (^{bist_done_pin, bist_fail_pin} === 1'bx) begin
        error($sformatf("bist_done %b bist_fail %b", bist_done_pin, bist_fail_pin));
      end else begin
        if (!reset_before && (bist_done_pin || bist_fail_pin)) begin
          error($sformatf("bist_done %b bist_fail %b after an edge in reg_rst_n", bist_done_pin, bist_fail_pin));
        end
        if (bist_done_pin && (!result_valid || bist_fail_pin !== final_fail)) begin
          error($sformatf("bist_done 1 with bist_fail %b, final result %b", bist_fail_pin, final_fail));
        end
        if (bist_done && !bist_done_pin && done_age >= PIN_LIMIT && reset_age >= PIN_LIMIT) begin
          error($sformatf("bist_done 0 %0d reg_clk edges after the core's done rose", done_age));
        end
        if (!bist_done && bist_done_pin && done_age >= PIN_LIMIT) begin
          error($sformatf("bist_done 1 %0d reg_clk edges after the core's done fell", done_age));
        end
        if (bist_done_pin && !done_pin_before) begin
          if (bist_fail_pin) shown_fail++;
          else shown_pass++;
        end
      end
    end
    done_pin_before = bist_done_pin === 1'b1;

    reset_before = reg_reset_n;
    if (!reg_reset_n) begin
      checking = 1;
      reset_age = 0;
    end else begin
      reset_age++;
    end
  end

  // marches with results that pass, fail early or fail on the last read, each followed by
  // a result held long enough to read, a start right behind the done, or rst_n
  initial begin : marches
    int fail_kind;
    int ending;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (12) @(posedge clk);
    core_reset_n <= 1'b1;
    repeat (20) @(posedge clk);

    // runs are far shorter than March C- but keep the done low for over eight reg_clk cycles
    for (int run = 0; run < RUNS; run++) begin
      fail_kind = $urandom_range(0, 2);
      start_march();
      if ($urandom_range(0, 19) == 0) begin
        repeat ($urandom_range(10, 200)) @(posedge clk);
        reset_core();
        continue;
      end
      finish_march($urandom_range(100, 300), fail_kind, $urandom_range(0, 1));
      ending = $urandom_range(0, 9);
      if (ending < 6) begin
        repeat ($urandom_range(150, 400)) @(posedge clk);
      end else if (ending < 9) begin
        repeat ($urandom_range(0, 30)) @(posedge clk);
      end else begin
        repeat ($urandom_range(0, 300)) @(posedge clk);
        reset_core();
      end
    end
    repeat (20) @(posedge reg_clk);

    $display("register_port_tb: %0d marches, results shown at the pins %0d failing and %0d passing, %0d errors",
             RUNS, shown_fail, shown_pass, errors);
    if (shown_fail < SHOWN_MINIMUM || shown_pass < SHOWN_MINIMUM) error("too few results shown at the pins");
    if (errors == 0) $display("register_port_tb: PASS");
    else $display("register_port_tb: FAIL");
    $finish;
  end

  initial begin : watchdog
    #1ms;
    $display("register_port_tb: FAIL, watchdog");
    $finish;
  end

endmodule

// Stands in for the two-flop synchronizer of the RTL. A level that moved less than a
// clk period before the edge, which is the crossings' maximum delay, is taken by the
// first stage at random on time or one edge late, the way a metastable flop may
// resolve. An unknown level resolves to 0 or 1.
module bit_synchronizer #(
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  localparam realtime WINDOW = 0.888;

  logic [STAGES-1:0] sync_stage;
  logic              first_stage;
  realtime           moved = 0;
  int                near = 0;
  int                late = 0;

  always @(data_in) moved = $realtime;

  always @(posedge clock) begin
    first_stage = data_in;
    if ($isunknown(data_in)) begin
      first_stage = 1'($urandom_range(0, 1));
    end else if ($realtime - moved < WINDOW && sync_stage[0] !== data_in) begin
      near++;
      if ($urandom_range(0, 1) == 1) begin
        first_stage = sync_stage[0];
        late++;
      end
    end

    if (!reset_n) begin
      sync_stage <= {STAGES{RESET_VALUE}};
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], first_stage};
    end
  end

  assign data_out = sync_stage[STAGES-1];

  final begin
    if (near != 0) $display("%m: %0d of %0d moves near an edge taken one edge late", late, near);
  end

endmodule
