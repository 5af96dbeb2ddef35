module register_port #(
  parameter int NUM_CHUNKS = 64
) (
  input  logic        reg_clock,
  input  logic        reg_reset_n,
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        reg_req,
  input  logic        reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        bist_start_pin,
  output logic        bist_done_pin,
  output logic        bist_fail_pin,
  output logic        bist_start_pulse,

  input  logic        core_ready,
  input  logic        bist_mode,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [19:0] bist_fail_vector,
  input  logic [7:0]  free_chunk_count,
  input  logic [8:0]  error_set,
  input  logic        table_init_done
);

  localparam int          CHUNK_SIZE       = 512 / NUM_CHUNKS;
  localparam logic [31:0] ID_VALUE         = 32'h504D_4143;
  localparam logic [2:0]  SELECT_ID        = 3'd0;
  localparam logic [2:0]  SELECT_CONFIG    = 3'd1;
  localparam logic [2:0]  SELECT_STATUS    = 3'd2;
  localparam logic [2:0]  SELECT_ERROR     = 3'd3;
  localparam logic [2:0]  SELECT_BIST_FAIL = 3'd4;
  localparam logic [2:0]  SELECT_UNMAPPED  = 3'd7;

  // register domain
  logic        request_toggle;
  logic        request_waiting;
  logic        answer_ready;
  logic        request_write;
  logic [2:0]  request_select;
  logic [8:0]  request_clear;

  logic        acknowledge_synced;
  logic        core_blocked_synced;
  logic        bist_done_synced;

  logic [2:0]  address_select;
  logic        toggles_agree;
  logic        answer_arrived;
  logic        finish_answer;
  logic        finish_blocked;
  logic        take_answer;
  logic        start_access;

  // core domain
  logic        request_synced;
  logic        register_domain_active;
  logic        bist_start_synced;

  logic        core_blocked;
  logic        acknowledge_toggle;
  logic        serve_pending;
  logic        serve_start;
  logic [2:0]  serve_select;
  logic [8:0]  serve_clear;
  logic [8:0]  error_clear;
  logic [8:0]  error_flags;
  logic [31:0] read_value;
  logic [31:0] answer_data;
  logic        bist_fail_any;
  logic        bist_done_previous;
  logic        bist_fail_result;
  logic        bist_start_previous;

  // crossings into the core domain
  bit_synchronizer u_request_sync (
    .clock   (clk),
    .reset_n (core_reset_n),
    .data_in (request_toggle),
    .data_out(request_synced)
  );

  bit_synchronizer u_register_reset_sync (
    .clock   (clk),
    .reset_n (core_reset_n),
    .data_in (reg_reset_n),
    .data_out(register_domain_active)
  );

  // The start pin synchronizer keeps sampling through rst_n, so a level
  // held high across a core reset is not taken for a new rising edge.
  bit_synchronizer u_bist_start_sync (
    .clock   (clk),
    .reset_n (1'b1),
    .data_in (bist_start_pin),
    .data_out(bist_start_synced)
  );

  // crossings into the register domain
  bit_synchronizer u_acknowledge_sync (
    .clock   (reg_clock),
    .reset_n (reg_reset_n),
    .data_in (acknowledge_toggle),
    .data_out(acknowledge_synced)
  );

  bit_synchronizer u_core_blocked_sync (
    .clock   (reg_clock),
    .reset_n (reg_reset_n),
    .data_in (core_blocked),
    .data_out(core_blocked_synced)
  );

  bit_synchronizer u_bist_done_sync (
    .clock   (reg_clock),
    .reset_n (reg_reset_n),
    .data_in (bist_done),
    .data_out(bist_done_synced)
  );

  // bist result pins
  // bist_fail_result crosses without a synchronizer and is taken once, at the
  // edge that raises bist_done_pin. It settles one clk cycle after the core's
  // done rises, long before the done synchronizer can pass the rise.
  always_ff @(posedge reg_clock) begin
    if (!reg_reset_n) begin
      bist_done_pin <= 1'b0;
      bist_fail_pin <= 1'b0;
    end else begin
      bist_done_pin <= bist_done_synced;
      if (!bist_done_synced) begin
        bist_fail_pin <= 1'b0;
      end else if (!bist_done_pin) begin
        bist_fail_pin <= bist_fail_result;
      end
    end
  end

  // address decode
  assign address_select = reg_addr[15:5] == 11'd0 ? reg_addr[4:2] : SELECT_UNMAPPED;

  // request handshake
  // An answer is held for one cycle before reg_ack, and core_blocked_synced
  // is checked again then. A core reset moves the acknowledge toggle and
  // core_blocked at the same edge, and their synchronizers may resolve a
  // cycle apart, so an answer made by the reset itself returns 0xFFFFFFFF.
  assign toggles_agree  = request_toggle == acknowledge_synced;
  assign answer_arrived = request_waiting && toggles_agree;

  always_comb begin
    finish_answer  = 1'b0;
    finish_blocked = 1'b0;
    take_answer    = 1'b0;
    start_access   = 1'b0;
    if (answer_ready) begin
      finish_answer = 1'b1;
    end else if (core_blocked_synced) begin
      finish_blocked = !reg_ack && (request_waiting || reg_req);
    end else if (answer_arrived) begin
      take_answer = 1'b1;
    end else begin
      start_access = !reg_ack && reg_req && !request_waiting && toggles_agree;
    end
  end

  always_ff @(posedge reg_clock) begin
    if (!reg_reset_n) begin
      request_toggle  <= 1'b0;
      request_waiting <= 1'b0;
      answer_ready    <= 1'b0;
      reg_ack         <= 1'b0;
    end else begin
      reg_ack <= finish_answer || finish_blocked;

      if (start_access) begin
        request_waiting <= 1'b1;
      end else if (take_answer || finish_blocked) begin
        request_waiting <= 1'b0;
      end

      if (take_answer) begin
        answer_ready <= 1'b1;
      end else if (finish_answer) begin
        answer_ready <= 1'b0;
      end

      // the core clears its acknowledge toggle in reset
      if (core_blocked_synced) begin
        request_toggle <= 1'b0;
      end else if (start_access) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  always_ff @(posedge reg_clock) begin
    if (start_access) begin
      request_write  <= reg_write;
      request_select <= address_select;
      request_clear  <= reg_write && address_select == SELECT_ERROR ? reg_wdata[8:0] : 9'd0;
    end
  end

  always_ff @(posedge reg_clock) begin
    if (!reg_reset_n) begin
      reg_rdata <= 32'd0;
    end else if (finish_blocked || (finish_answer && core_blocked_synced)) begin
      reg_rdata <= 32'hFFFF_FFFF;
    end else if (take_answer) begin
      reg_rdata <= request_write ? 32'd0 : answer_data;
    end
  end

  // core reset seen from the register domain
  // Table clearing holds this high for 128 clk cycles after every core reset.
  // That is longer than the four reg_clk cycles the register domain needs to
  // see it and return its request toggle to 0, so no request toggled before
  // the reset can reach the core after it.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_blocked <= 1'b1;
    end else begin
      core_blocked <= !table_init_done;
    end
  end

  // access service
  assign serve_start = !core_blocked && register_domain_active && !serve_pending &&
                       request_synced != acknowledge_toggle;

  always_ff @(posedge clk) begin
    if (!core_reset_n || !register_domain_active) begin
      serve_pending      <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (serve_pending) begin
      serve_pending      <= 1'b0;
      acknowledge_toggle <= !acknowledge_toggle;
    end else if (serve_start) begin
      serve_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_start) begin
      serve_select <= request_select;
      serve_clear  <= request_clear;
    end
  end

  always_comb begin
    case (serve_select)
      SELECT_ID:        read_value = ID_VALUE;
      SELECT_CONFIG:    read_value = {16'd0, 8'(CHUNK_SIZE), 8'(NUM_CHUNKS)};
      SELECT_STATUS:    read_value = {8'd0, free_chunk_count, 11'd0, bist_fail_any, bist_done, bist_running, bist_mode, core_ready};
      SELECT_ERROR:     read_value = {23'd0, error_flags};
      SELECT_BIST_FAIL: read_value = {12'd0, bist_fail_vector};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve_pending) begin
      answer_data <= read_value;
    end
  end

  // status registers
  assign error_clear = serve_pending ? serve_clear : 9'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error_flags   <= 9'd0;
      bist_fail_any <= 1'b0;
    end else begin
      error_flags   <= (error_flags & ~error_clear) | error_set;
      bist_fail_any <= |bist_fail_vector;
    end
  end

  // result for the pins
  // Written only at the rise of the core's done, and with no reset, so that neither
  // a start nor rst_n can move it while the register domain may still take it.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bist_done_previous <= 1'b0;
    end else begin
      bist_done_previous <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_done && !bist_done_previous) begin
      bist_fail_result <= bist_fail_any;
    end
  end

  // bist start edge
  always_ff @(posedge clk) begin
    bist_start_previous <= bist_start_synced;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bist_start_pulse <= 1'b0;
    end else begin
      bist_start_pulse <= bist_start_synced && !bist_start_previous;
    end
  end

endmodule
