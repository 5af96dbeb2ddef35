module primitive_table (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_ready,
  input  logic          bist_mode,
  output logic          table_init_done,

  input  logic          insert_valid,
  input  logic [9:0]    insert_prim,
  input  logic [26:0]   insert_slots,
  output logic          insert_ready,
  output logic          fetch_live_valid,
  output logic [9:0]    fetch_live_prim,

  input  logic          fetch_lookup_valid,
  input  logic [9:0]    fetch_lookup_prim,
  input  logic          reread_lookup_valid,
  input  logic [9:0]    reread_lookup_prim,
  output logic [27:0]   fetch_lookup_entry,
  input  logic          fetch_reread_pending,

  input  logic          release_lookup_request,
  input  logic [9:0]    release_lookup_prim,
  output logic          release_lookup_grant,
  output logic [27:0]   release_lookup_entry,

  input  logic          table_bist_read_enable,
  input  logic [6:0]    table_bist_read_address,
  input  logic          table_bist_write_enable,
  input  logic [6:0]    table_bist_write_address,
  input  logic [63:0]   table_bist_write_data,
  output logic [255:0]  table_bist_read_data
);

  logic [6:0]       init_row;
  logic             insert_fire;
  logic [63:0]      insert_word;
  logic [63:0]      insert_mask;

  logic [3:0]       fetch_read;
  logic [3:0]       reread_read;
  logic [3:0]       insert_write;
  logic [1:0]       release_macro_next;
  logic             release_candidate;
  logic [3:0]       release_read;

  logic [3:0]       queued_enable;
  logic [3:0][6:0]  queued_address;
  logic [3:0]       read_enable;
  logic [3:0][6:0]  read_address;
  logic [3:0][63:0] read_data;
  logic [3:0]       write_enable;
  logic [3:0][6:0]  write_address;
  logic [3:0][63:0] write_mask;
  logic [3:0][63:0] write_data;

  logic [7:0]       fetch_select;
  logic [1:0]       release_macro;
  logic             release_half;

  // live bit clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row        <= 7'd0;
      table_init_done <= 1'b0;
    end else if (!table_init_done) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        table_init_done <= 1'b1;
      end
    end
  end

  // inserts always win the write port and wait only for core_ready
  assign insert_ready = core_ready;
  assign insert_fire  = insert_valid && insert_ready;
  assign insert_word  = {2{1'b1, 4'b0000, insert_slots}};
  assign insert_mask  = insert_prim[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // live report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_live_valid <= 1'b0;
      fetch_live_prim  <= 10'd0;
    end else begin
      fetch_live_valid <= insert_fire;
      if (insert_fire) begin
        fetch_live_prim <= insert_prim;
      end
    end
  end

  // port arbitration
  // A release reads its entry and clears the live bit at the same edge, so it
  // needs both ports of its macro. It also waits while a fetch re-read is due,
  // so that the fetch's chunks are marked in flight before any decrement.
  // Only the grant depends on the port fetch: a losing release still enables
  // the read, which the fetch then owns.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      fetch_read[m]   = fetch_lookup_valid && fetch_lookup_prim[2:1] == 2'(m);
      reread_read[m]  = reread_lookup_valid && reread_lookup_prim[2:1] == 2'(m);
      insert_write[m] = insert_fire && insert_prim[2:1] == 2'(m);
    end
  end

  assign release_macro_next   = release_lookup_prim[2:1];
  assign release_candidate    = release_lookup_request && !bist_mode && !fetch_reread_pending &&
                                !insert_write[release_macro_next];
  assign release_lookup_grant = release_candidate && !fetch_read[release_macro_next];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      release_read[m] = release_candidate && release_macro_next == 2'(m);
    end
  end

  // read pins
  // The port fetch is applied after the memory test multiplexer, because it
  // comes straight from the south inputs. It never reads in test mode, where
  // fetch_ready stays low.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (bist_mode) begin
        queued_enable[m]  = table_bist_read_enable;
        queued_address[m] = table_bist_read_address;
      end else begin
        queued_enable[m]  = reread_read[m] || release_read[m];
        queued_address[m] = reread_read[m] ? reread_lookup_prim[9:3] : release_lookup_prim[9:3];
      end
      read_enable[m]  = fetch_read[m] || queued_enable[m];
      read_address[m] = fetch_read[m] ? fetch_lookup_prim[9:3] : queued_address[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && bist_mode) begin
      assert (!fetch_lookup_valid);
    end
  end

  // write pins
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (bist_mode) begin
        write_enable[m]  = table_bist_write_enable;
        write_address[m] = table_bist_write_address;
        write_mask[m]    = {64{1'b1}};
        write_data[m]    = table_bist_write_data;
      end else begin
        if (!table_init_done) begin
          write_enable[m]  = 1'b1;
          write_address[m] = init_row;
          write_mask[m]    = {64{1'b1}};
          write_data[m]    = 64'd0;
        end else if (insert_write[m]) begin
          write_enable[m]  = 1'b1;
          write_address[m] = insert_prim[9:3];
          write_mask[m]    = insert_mask;
          write_data[m]    = insert_word;
        end else begin
          write_enable[m]  = release_read[m] && !fetch_read[m];
          write_address[m] = release_lookup_prim[9:3];
          write_mask[m]    = release_lookup_prim[0] ? 64'h8000_0000_0000_0000 : 64'h0000_0000_8000_0000;
          write_data[m]    = 64'd0;
        end
      end
    end
  end

  regfile_128x64 u_table_ram_0 (
    .clock        (clk),
    .read_enable  (read_enable[0]),
    .read_address (read_address[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_address(write_address[0]),
    .write_mask   (write_mask[0]),
    .write_data   (write_data[0])
  );

  regfile_128x64 u_table_ram_1 (
    .clock        (clk),
    .read_enable  (read_enable[1]),
    .read_address (read_address[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_address(write_address[1]),
    .write_mask   (write_mask[1]),
    .write_data   (write_data[1])
  );

  regfile_128x64 u_table_ram_2 (
    .clock        (clk),
    .read_enable  (read_enable[2]),
    .read_address (read_address[2]),
    .read_data    (read_data[2]),
    .write_enable (write_enable[2]),
    .write_address(write_address[2]),
    .write_mask   (write_mask[2]),
    .write_data   (write_data[2])
  );

  regfile_128x64 u_table_ram_3 (
    .clock        (clk),
    .read_enable  (read_enable[3]),
    .read_address (read_address[3]),
    .read_data    (read_data[3]),
    .write_enable (write_enable[3]),
    .write_address(write_address[3]),
    .write_mask   (write_mask[3]),
    .write_data   (write_data[3])
  );

  assign table_bist_read_data = read_data;

  // entry select, one cycle after the read
  // It is loaded in every cycle, which keeps fetch_valid off its enables. The
  // fetch side reads the entry only in the cycle after a lookup.
  always_ff @(posedge clk) begin
    if (reread_lookup_valid) begin
      fetch_select <= 8'd1 << reread_lookup_prim[2:0];
    end else begin
      fetch_select <= 8'd1 << fetch_lookup_prim[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (release_lookup_grant) begin
      release_macro <= release_lookup_prim[2:1];
      release_half  <= release_lookup_prim[0];
    end
  end

  always_comb begin
    fetch_lookup_entry = 28'd0;
    for (int k = 0; k < 8; k++) begin
      if (fetch_select[k]) begin
        fetch_lookup_entry = fetch_lookup_entry |
                             {read_data[k/2][32*(k%2) + 31], read_data[k/2][32*(k%2) +: 27]};
      end
    end
    if (release_half) begin
      release_lookup_entry = {read_data[release_macro][63], read_data[release_macro][58:32]};
    end else begin
      release_lookup_entry = {read_data[release_macro][31], read_data[release_macro][26:0]};
    end
  end

endmodule
