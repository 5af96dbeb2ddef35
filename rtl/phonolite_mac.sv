module phonolite_mac #(
  parameter  int NUM_CHUNKS      = 32,
  parameter  int RELEASE_PENDING = 4,
  localparam int CHUNK_BITS      = $clog2(NUM_CHUNKS),
  localparam int MESHLET_CHUNKS  = NUM_CHUNKS / 16,
  localparam int LIST_BITS       = MESHLET_CHUNKS * CHUNK_BITS
) (
  input  logic          write_valid,
  output logic          write_ready,
  input  logic [4:0]    write_meshlet,
  input  logic [2:0]    write_attr,
  input  logic [1:0]    write_comp,
  input  logic [31:0]   write_lane_mask,
  input  logic [1023:0] write_data,

  input  logic          alloc_valid,
  output logic          alloc_ready,
  input  logic [4:0]    alloc_meshlet,
  input  logic [5:0]    alloc_vertices,

  input  logic          prim_valid,
  output logic          prim_ready,
  input  logic          prim_close,
  input  logic [9:0]    prim_id,
  input  logic [4:0]    prim_meshlet,
  input  logic [4:0]    prim_vertex_0,
  input  logic [4:0]    prim_vertex_1,
  input  logic [4:0]    prim_vertex_2,

  input  logic          fetch_valid,
  output logic          fetch_ready,
  input  logic [9:0]    fetch_prim,
  input  logic [2:0]    fetch_attr,
  output logic          fetch_rsp_valid,
  output logic [383:0]  fetch_rsp_data,
  output logic          fetch_live_valid,
  output logic [9:0]    fetch_live_prim,

  input  logic          release_valid,
  output logic          release_ready,
  input  logic [9:0]    release_prim,

  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  input  logic          bist_mode,
  input  logic          bist_start,
  output logic          bist_done,
  output logic          bist_fail,

  input  logic          scan_mode,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [37:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [37:0]   scan_out
);

  // clocks and resets
  logic                         core_reset_n;
  logic                         reg_domain_clock;
  logic                         reg_reset_n;
  logic                         core_ready;
  logic                         table_init_done;

  // partitions
  logic                         bank_write_valid;
  logic [1:0]                   bank_write_comp;
  logic [2:0]                   bank_write_attr;
  logic [31:0]                  bank_write_mask;
  logic [223:0]                 bank_write_row;
  logic [1023:0]                bank_write_data;
  logic [3:0]                   bank_write_credit;
  logic [3:0]                   bank_read_valid;
  logic [27:0]                  bank_read_row;
  logic [11:0]                  bank_read_attr;
  logic [511:0]                 bank_read_data;
  logic                         bank_bist_start;
  logic [3:0]                   bank_bist_done;
  logic [15:0]                  bank_bist_fail;

  // lifecycle
  logic                         write_lookup_load;
  logic [4:0]                   write_lookup_meshlet;
  logic                         write_lookup_open;
  logic [7:0]                   write_lookup_full_quads;
  logic [2:0]                   write_lookup_tail_lanes;
  logic [LIST_BITS-1:0]         write_lookup_chunks;
  logic                         alloc_pending;
  logic [4:0]                   alloc_pending_meshlet;
  logic                         alloc_pending_new;
  logic                         alloc_pending_open;
  logic                         alloc_pending_closed;
  logic                         alloc_granted;
  logic [2:0]                   write_groups_outstanding;
  logic                         write_groups_idle;
  logic                         write_group_drained;
  logic                         write_start_allocated;
  logic [4:0]                   prim_lookup_meshlet;
  logic                         prim_lookup_open;
  logic [5:0]                   prim_lookup_vertices;
  logic [LIST_BITS-1:0]         prim_lookup_chunks;
  logic                         close_pending;
  logic                         index_queued;
  logic                         close_accepted;
  logic [4:0]                   close_accepted_meshlet;
  logic                         close_valid;
  logic [4:0]                   close_meshlet;
  logic [LIST_BITS-1:0]         close_chunks;
  logic [5:0]                   close_vertices;
  logic                         insert_valid;
  logic [9:0]                   insert_prim;
  logic [26:0]                  insert_slots;
  logic                         insert_ready;
  logic                         increment_valid;
  logic [15:0]                  queue_entry_valid;
  logic [159:0]                 queue_entry_prim;
  logic [15:0]                  queue_dequeue;
  logic                         queue_port_valid;
  logic [9:0]                   queue_port_prim;
  logic [NUM_CHUNKS-1:0]        chunk_allocated;
  logic [NUM_CHUNKS-1:0]        chunk_free;
  logic [7:0]                   free_chunk_count;

  // fetch and release
  logic                         fetch_lookup_valid;
  logic                         reread_lookup_valid;
  logic [9:0]                   reread_lookup_prim;
  logic [27:0]                  fetch_lookup_entry;
  logic                         fetch_reread_pending;
  logic                         release_lookup_request;
  logic [9:0]                   release_lookup_prim;
  logic                         release_lookup_grant;
  logic [27:0]                  release_lookup_entry;
  logic [RELEASE_PENDING-1:0]   release_pending_valid;
  logic [10*RELEASE_PENDING-1:0] release_pending_prim_next;
  logic [3:0]                   release_entry_valid;
  logic [3:0]                   release_entry_reused;
  logic [39:0]                  release_entry_prim;
  logic                         release_slots_valid;
  logic [26:0]                  release_slots;
  logic [NUM_CHUNKS-1:0]        inflight_chunks;
  logic                         response_done;
  logic [2:0]                   response_lane_load;
  logic [5:0]                   response_lane_bank;
  logic                         release_not_live;
  logic                         fetch_not_live;

  // errors and BIST
  logic [8:0]                   ingress_error;
  logic [8:0]                   allocator_error;
  logic [8:0]                   queue_error;
  logic [8:0]                   error_set;
  logic                         bist_start_pulse;
  logic                         bist_running;
  logic                         bist_complete;
  logic [19:0]                  bist_fail_vector;
  logic                         table_bist_read_enable;
  logic [6:0]                   table_bist_read_address;
  logic                         table_bist_write_enable;
  logic [6:0]                   table_bist_write_address;
  logic [63:0]                  table_bist_write_data;
  logic [255:0]                 table_bist_read_data;

  reset_synchronizer u_core_reset (
    .clock      (clk),
    .raw_reset_n(rst_n),
    .reset_n    (core_reset_n)
  );

  clock_mux u_reg_clock_mux (
    .clock_0  (reg_clk),
    .clock_1  (clk),
    .select   (scan_mode),
    .clock_out(reg_domain_clock)
  );

  reset_synchronizer u_reg_reset (
    .clock      (reg_domain_clock),
    .raw_reset_n(reg_rst_n),
    .reset_n    (reg_reset_n)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= table_init_done && !bist_mode;
    end
  end

  // write and lifecycle units
  write_ingress #(
    .NUM_CHUNKS(NUM_CHUNKS)
  ) u_write_ingress (
    .clk                     (clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .core_ready              (core_ready),
    .write_valid             (write_valid),
    .write_ready             (write_ready),
    .write_meshlet           (write_meshlet),
    .write_attr              (write_attr),
    .write_comp              (write_comp),
    .write_lane_mask         (write_lane_mask),
    .write_data              (write_data),
    .bank_write_valid        (bank_write_valid),
    .bank_write_comp         (bank_write_comp),
    .bank_write_attr         (bank_write_attr),
    .bank_write_mask         (bank_write_mask),
    .bank_write_row          (bank_write_row),
    .bank_write_data         (bank_write_data),
    .bank_write_credit       (bank_write_credit),
    .write_lookup_load       (write_lookup_load),
    .write_lookup_meshlet    (write_lookup_meshlet),
    .write_lookup_open       (write_lookup_open),
    .write_lookup_full_quads (write_lookup_full_quads),
    .write_lookup_tail_lanes (write_lookup_tail_lanes),
    .write_lookup_chunks     (write_lookup_chunks),
    .alloc_valid             (alloc_valid),
    .alloc_ready             (alloc_ready),
    .alloc_meshlet           (alloc_meshlet),
    .alloc_pending           (alloc_pending),
    .alloc_pending_meshlet   (alloc_pending_meshlet),
    .alloc_pending_closed    (alloc_pending_closed),
    .alloc_granted           (alloc_granted),
    .write_groups_outstanding(write_groups_outstanding),
    .write_groups_idle       (write_groups_idle),
    .write_group_drained     (write_group_drained),
    .write_start_allocated   (write_start_allocated),
    .error_set               (ingress_error)
  );

  chunk_allocator #(
    .NUM_CHUNKS(NUM_CHUNKS)
  ) u_chunk_allocator (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .core_ready             (core_ready),
    .alloc_valid            (alloc_valid),
    .alloc_ready            (alloc_ready),
    .alloc_meshlet          (alloc_meshlet),
    .alloc_vertices         (alloc_vertices),
    .alloc_pending          (alloc_pending),
    .alloc_pending_meshlet  (alloc_pending_meshlet),
    .alloc_pending_new      (alloc_pending_new),
    .alloc_pending_open     (alloc_pending_open),
    .alloc_pending_closed   (alloc_pending_closed),
    .alloc_granted          (alloc_granted),
    .close_pending          (close_pending),
    .index_queued           (index_queued),
    .close_accepted         (close_accepted),
    .close_accepted_meshlet (close_accepted_meshlet),
    .write_lookup_load      (write_lookup_load),
    .write_lookup_meshlet   (write_lookup_meshlet),
    .write_lookup_open      (write_lookup_open),
    .write_lookup_full_quads(write_lookup_full_quads),
    .write_lookup_tail_lanes(write_lookup_tail_lanes),
    .write_lookup_chunks    (write_lookup_chunks),
    .prim_lookup_meshlet    (prim_lookup_meshlet),
    .prim_lookup_open       (prim_lookup_open),
    .prim_lookup_vertices   (prim_lookup_vertices),
    .prim_lookup_chunks     (prim_lookup_chunks),
    .close_valid            (close_valid),
    .close_meshlet          (close_meshlet),
    .chunk_allocated        (chunk_allocated),
    .chunk_free             (chunk_free),
    .free_chunk_count       (free_chunk_count),
    .error_set              (allocator_error)
  );

  primitive_queue #(
    .NUM_CHUNKS     (NUM_CHUNKS),
    .RELEASE_PENDING(RELEASE_PENDING)
  ) u_primitive_queue (
    .clk                      (clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .core_ready               (core_ready),
    .prim_valid               (prim_valid),
    .prim_ready               (prim_ready),
    .prim_close               (prim_close),
    .prim_id                  (prim_id),
    .prim_meshlet             (prim_meshlet),
    .prim_vertex_0            (prim_vertex_0),
    .prim_vertex_1            (prim_vertex_1),
    .prim_vertex_2            (prim_vertex_2),
    .write_groups_outstanding (write_groups_outstanding),
    .write_groups_idle        (write_groups_idle),
    .write_group_drained      (write_group_drained),
    .write_start_allocated    (write_start_allocated),
    .prim_lookup_meshlet      (prim_lookup_meshlet),
    .prim_lookup_open         (prim_lookup_open),
    .prim_lookup_vertices     (prim_lookup_vertices),
    .prim_lookup_chunks       (prim_lookup_chunks),
    .alloc_pending            (alloc_pending),
    .alloc_pending_meshlet    (alloc_pending_meshlet),
    .alloc_pending_new        (alloc_pending_new),
    .alloc_pending_open       (alloc_pending_open),
    .close_pending            (close_pending),
    .index_queued             (index_queued),
    .close_accepted           (close_accepted),
    .close_accepted_meshlet   (close_accepted_meshlet),
    .close_valid              (close_valid),
    .close_meshlet            (close_meshlet),
    .close_chunks             (close_chunks),
    .close_vertices           (close_vertices),
    .insert_valid             (insert_valid),
    .insert_prim              (insert_prim),
    .insert_slots             (insert_slots),
    .insert_ready             (insert_ready),
    .increment_valid          (increment_valid),
    .queue_entry_valid        (queue_entry_valid),
    .queue_entry_prim         (queue_entry_prim),
    .queue_dequeue            (queue_dequeue),
    .queue_port_valid         (queue_port_valid),
    .queue_port_prim          (queue_port_prim),
    .release_pending_valid    (release_pending_valid),
    .release_pending_prim_next(release_pending_prim_next),
    .error_set                (queue_error)
  );

  reference_counter #(
    .NUM_CHUNKS(NUM_CHUNKS)
  ) u_reference_counter (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .increment_valid    (increment_valid),
    .increment_slots    (insert_slots),
    .release_slots_valid(release_slots_valid),
    .release_slots      (release_slots),
    .close_valid        (close_valid),
    .close_chunks       (close_chunks),
    .close_vertices     (close_vertices),
    .chunk_allocated    (chunk_allocated),
    .inflight_chunks    (inflight_chunks),
    .chunk_free         (chunk_free)
  );

  // primitive table, release and fetch
  primitive_table u_primitive_table (
    .clk                     (clk),
    .rst_n                   (core_reset_n),
    .core_ready              (core_ready),
    .bist_mode               (bist_mode),
    .table_init_done         (table_init_done),
    .insert_valid            (insert_valid),
    .insert_prim             (insert_prim),
    .insert_slots            (insert_slots),
    .insert_ready            (insert_ready),
    .fetch_live_valid        (fetch_live_valid),
    .fetch_live_prim         (fetch_live_prim),
    .fetch_lookup_valid      (fetch_lookup_valid),
    .fetch_lookup_prim       (fetch_prim),
    .reread_lookup_valid     (reread_lookup_valid),
    .reread_lookup_prim      (reread_lookup_prim),
    .fetch_lookup_entry      (fetch_lookup_entry),
    .fetch_reread_pending    (fetch_reread_pending),
    .release_lookup_request  (release_lookup_request),
    .release_lookup_prim     (release_lookup_prim),
    .release_lookup_grant    (release_lookup_grant),
    .release_lookup_entry    (release_lookup_entry),
    .table_bist_read_enable  (table_bist_read_enable),
    .table_bist_read_address (table_bist_read_address),
    .table_bist_write_enable (table_bist_write_enable),
    .table_bist_write_address(table_bist_write_address),
    .table_bist_write_data   (table_bist_write_data),
    .table_bist_read_data    (table_bist_read_data)
  );

  release_queue u_release_queue (
    .clk                      (clk),
    .rst_n                    (core_reset_n),
    .core_ready               (core_ready),
    .release_valid            (release_valid),
    .release_ready            (release_ready),
    .release_prim             (release_prim),
    .queue_entry_valid        (queue_entry_valid),
    .queue_entry_prim         (queue_entry_prim),
    .queue_dequeue            (queue_dequeue),
    .queue_port_valid         (queue_port_valid),
    .queue_port_prim          (queue_port_prim),
    .release_lookup_request   (release_lookup_request),
    .release_lookup_prim      (release_lookup_prim),
    .release_lookup_grant     (release_lookup_grant),
    .release_lookup_entry     (release_lookup_entry),
    .release_pending_valid    (release_pending_valid),
    .release_pending_prim_next(release_pending_prim_next),
    .release_entry_valid      (release_entry_valid),
    .release_entry_reused     (release_entry_reused),
    .release_entry_prim       (release_entry_prim),
    .release_slots_valid      (release_slots_valid),
    .release_slots            (release_slots),
    .release_not_live         (release_not_live)
  );

  fetch_pipeline #(
    .NUM_CHUNKS(NUM_CHUNKS)
  ) u_fetch_pipeline (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .core_ready           (core_ready),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_prim           (fetch_prim),
    .fetch_attr           (fetch_attr),
    .fetch_lookup_valid   (fetch_lookup_valid),
    .reread_lookup_valid  (reread_lookup_valid),
    .reread_lookup_prim   (reread_lookup_prim),
    .fetch_lookup_entry   (fetch_lookup_entry),
    .fetch_reread_pending (fetch_reread_pending),
    .queue_entry_valid    (queue_entry_valid),
    .queue_entry_prim     (queue_entry_prim),
    .queue_dequeue        (queue_dequeue),
    .fetch_live_valid     (fetch_live_valid),
    .fetch_live_prim      (fetch_live_prim),
    .release_entry_valid  (release_entry_valid),
    .release_entry_reused (release_entry_reused),
    .release_entry_prim   (release_entry_prim),
    .bank_read_valid      (bank_read_valid),
    .bank_read_row        (bank_read_row),
    .bank_read_attr       (bank_read_attr),
    .response_done        (response_done),
    .response_lane_load   (response_lane_load),
    .response_lane_bank   (response_lane_bank),
    .inflight_chunks      (inflight_chunks),
    .fetch_not_live       (fetch_not_live)
  );

  fetch_crossbar u_fetch_crossbar (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .response_done     (response_done),
    .response_lane_load(response_lane_load),
    .response_lane_bank(response_lane_bank),
    .bank_read_data    (bank_read_data),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_data    (fetch_rsp_data)
  );

  // attribute partitions
  attribute_bank bank_0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .write_valid (bank_write_valid),
    .write_comp  (bank_write_comp),
    .write_attr  (bank_write_attr),
    .write_mask  (bank_write_mask[7:0]),
    .write_row   (bank_write_row[55:0]),
    .write_data  (bank_write_data[255:0]),
    .write_credit(bank_write_credit[0]),
    .read_valid  (bank_read_valid[0]),
    .read_row    (bank_read_row[6:0]),
    .read_attr   (bank_read_attr[2:0]),
    .read_data   (bank_read_data[127:0]),
    .bist_mode   (bist_mode),
    .bist_start  (bank_bist_start),
    .bist_done   (bank_bist_done[0]),
    .bist_fail   (bank_bist_fail[3:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:6]),
    .scan_out    (scan_out[13:6])
  );

  attribute_bank bank_1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .write_valid (bank_write_valid),
    .write_comp  (bank_write_comp),
    .write_attr  (bank_write_attr),
    .write_mask  (bank_write_mask[15:8]),
    .write_row   (bank_write_row[111:56]),
    .write_data  (bank_write_data[511:256]),
    .write_credit(bank_write_credit[1]),
    .read_valid  (bank_read_valid[1]),
    .read_row    (bank_read_row[13:7]),
    .read_attr   (bank_read_attr[5:3]),
    .read_data   (bank_read_data[255:128]),
    .bist_mode   (bist_mode),
    .bist_start  (bank_bist_start),
    .bist_done   (bank_bist_done[1]),
    .bist_fail   (bank_bist_fail[7:4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[21:14]),
    .scan_out    (scan_out[21:14])
  );

  attribute_bank bank_2 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .write_valid (bank_write_valid),
    .write_comp  (bank_write_comp),
    .write_attr  (bank_write_attr),
    .write_mask  (bank_write_mask[23:16]),
    .write_row   (bank_write_row[167:112]),
    .write_data  (bank_write_data[767:512]),
    .write_credit(bank_write_credit[2]),
    .read_valid  (bank_read_valid[2]),
    .read_row    (bank_read_row[20:14]),
    .read_attr   (bank_read_attr[8:6]),
    .read_data   (bank_read_data[383:256]),
    .bist_mode   (bist_mode),
    .bist_start  (bank_bist_start),
    .bist_done   (bank_bist_done[2]),
    .bist_fail   (bank_bist_fail[11:8]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[29:22]),
    .scan_out    (scan_out[29:22])
  );

  attribute_bank bank_3 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .write_valid (bank_write_valid),
    .write_comp  (bank_write_comp),
    .write_attr  (bank_write_attr),
    .write_mask  (bank_write_mask[31:24]),
    .write_row   (bank_write_row[223:168]),
    .write_data  (bank_write_data[1023:768]),
    .write_credit(bank_write_credit[3]),
    .read_valid  (bank_read_valid[3]),
    .read_row    (bank_read_row[27:21]),
    .read_attr   (bank_read_attr[11:9]),
    .read_data   (bank_read_data[511:384]),
    .bist_mode   (bist_mode),
    .bist_start  (bank_bist_start),
    .bist_done   (bank_bist_done[3]),
    .bist_fail   (bank_bist_fail[15:12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[37:30]),
    .scan_out    (scan_out[37:30])
  );

  // the flow stitches the top chains and gates their outputs with scan_en
  assign scan_out[5:0] = 6'd0;

  // register port and memory test
  assign error_set = ingress_error | allocator_error | queue_error |
                     {fetch_not_live, release_not_live, 7'd0};

  register_port #(
    .NUM_CHUNKS(NUM_CHUNKS)
  ) u_register_port (
    .reg_clock       (reg_domain_clock),
    .reg_reset_n     (reg_reset_n),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .bist_start_pin  (bist_start),
    .bist_done_pin   (bist_done),
    .bist_fail_pin   (bist_fail),
    .bist_start_pulse(bist_start_pulse),
    .core_ready      (core_ready),
    .bist_mode       (bist_mode),
    .bist_running    (bist_running),
    .bist_done       (bist_complete),
    .bist_fail_vector(bist_fail_vector),
    .free_chunk_count(free_chunk_count),
    .error_set       (error_set),
    .table_init_done (table_init_done)
  );

  bist_controller u_bist_controller (
    .clk                     (clk),
    .rst_n                   (core_reset_n),
    .bist_mode               (bist_mode),
    .bist_start_pulse        (bist_start_pulse),
    .bist_running            (bist_running),
    .bist_done               (bist_complete),
    .bist_fail_vector        (bist_fail_vector),
    .table_bist_read_enable  (table_bist_read_enable),
    .table_bist_read_address (table_bist_read_address),
    .table_bist_write_enable (table_bist_write_enable),
    .table_bist_write_address(table_bist_write_address),
    .table_bist_write_data   (table_bist_write_data),
    .table_bist_read_data    (table_bist_read_data),
    .bank_bist_start         (bank_bist_start),
    .bank_bist_done          (bank_bist_done),
    .bank_bist_fail          (bank_bist_fail)
  );

endmodule
