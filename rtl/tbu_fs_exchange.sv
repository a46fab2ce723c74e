// Frame-store exchange: line reads for tile fetches, row unpacking, write packing
//
// A slice's fetch becomes 32 line requests, one every four cycles at most,
// and the four slices share the request port round robin. Each frame-store
// port passes through a register slice with a skid entry, so that every
// output leaves a flop and every input lands in one. Returned lines wait in
// the read slice until the two-line buffer of the slice named by the tag has
// room, and that buffer sends the slice one row a cycle. Rebuilt rows are
// packed four to a line and the slices share the write port round robin. The
// per-slice parts are reset with the slices, and the read epoch advances when
// that reset is released, so both ends of each link restart together.
module tbu_fs_exchange (
  input  logic           clk,
  input  logic           reset_n,
  input  logic [3:0]     slice_reset_n,
  input  logic           unit_reset_n,
  input  logic           port_enable,

  input  logic [3:0]     fetch_valid,
  output logic [3:0]     fetch_ready,
  input  logic [79:0]    fetch_tile,

  output logic [3:0]     row_valid,
  output logic [511:0]   row_data,

  input  logic [3:0]     write_valid,
  output logic [3:0]     write_ready,
  input  logic [511:0]   write_data,
  input  logic [79:0]    write_tile,
  input  logic [3:0]     write_last,
  output logic [3:0]     landed,

  output logic           fs_rdreq_valid,
  input  logic           fs_rdreq_ready,
  output logic [24:0]    fs_rdreq_addr,
  output logic [5:0]     fs_rdreq_tag,

  input  logic           fs_rd_valid,
  output logic           fs_rd_ready,
  input  logic [5:0]     fs_rd_tag,
  input  logic [511:0]   fs_rd_data,

  output logic           fs_wr_valid,
  input  logic           fs_wr_ready,
  output logic [24:0]    fs_wr_addr,
  output logic           fs_wr_last,
  output logic [511:0]   fs_wr_data
);

  localparam int SLICES = 4;

  // Read epoch, cleared by a unit reset and advanced when the slices leave reset
  logic [3:0] epoch;
  logic       slices_running;
  logic       slices_running_q;

  assign slices_running = &slice_reset_n;

  always_ff @(posedge clk) begin
    slices_running_q <= slices_running;
  end

  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      epoch <= 4'd0;
    end else if (slices_running && !slices_running_q) begin
      epoch <= epoch + 4'd1;
    end
  end

  // Fetch engines
  logic        fetch_active [SLICES];
  logic [19:0] fetch_number [SLICES];
  logic [4:0]  fetch_line   [SLICES];
  logic [1:0]  fetch_pace   [SLICES];
  logic [3:0]  line_request;
  logic [3:0]  line_grant;
  logic [1:0]  read_next;
  logic        request_ready;
  logic [1:0]  line_slice;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      line_request[s] = fetch_active[s] & (fetch_pace[s] == 2'd0);
      fetch_ready[s]  = ~fetch_active[s];
    end
  end

  always_comb begin
    logic found;
    logic [1:0] index;
    line_grant = 4'd0;
    line_slice = 2'd0;
    found = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      index = read_next + 2'(i);
      if (!found && line_request[index] && request_ready) begin
        line_grant[index] = 1'b1;
        line_slice = index;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_reset_n[s]) begin
        fetch_active[s] <= 1'b0;
        fetch_pace[s]   <= 2'd0;
      end else begin
        if (line_grant[s]) begin
          fetch_pace[s] <= 2'd3;
        end else if (fetch_pace[s] != 2'd0) begin
          fetch_pace[s] <= fetch_pace[s] - 2'd1;
        end
        if (fetch_valid[s] && !fetch_active[s]) begin
          fetch_active[s] <= 1'b1;
        end else if (line_grant[s] && fetch_line[s] == 5'd31) begin
          fetch_active[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (fetch_valid[s] && !fetch_active[s]) begin
        fetch_number[s] <= fetch_tile[20*s +: 20];
        fetch_line[s]   <= 5'd0;
      end else if (line_grant[s]) begin
        fetch_line[s] <= fetch_line[s] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_next <= 2'd0;
    end else if (|line_grant) begin
      read_next <= line_slice + 2'd1;
    end
  end

  // Request port
  tbu_skid #(.WIDTH(31)) u_request_stage (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_enable  (1'b1),
    .out_enable (port_enable),
    .in_valid   (|line_grant),
    .in_ready   (request_ready),
    .in_data    ({epoch, line_slice, fetch_number[line_slice], fetch_line[line_slice]}),
    .out_valid  (fs_rdreq_valid),
    .out_ready  (fs_rdreq_ready),
    .out_data   ({fs_rdreq_tag, fs_rdreq_addr})
  );

  // Read port
  logic         line_valid;
  logic [5:0]   line_tag;
  logic [511:0] line_data;
  logic         line_stale;
  logic         line_leave;
  logic         line_move;
  logic [1:0]   line_owner;

  tbu_skid #(.WIDTH(518)) u_read_stage (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_enable  (port_enable),
    .out_enable (1'b1),
    .in_valid   (fs_rd_valid),
    .in_ready   (fs_rd_ready),
    .in_data    ({fs_rd_tag, fs_rd_data}),
    .out_valid  (line_valid),
    .out_ready  (line_leave),
    .out_data   ({line_tag, line_data})
  );

  // Two-line buffer per slice
  logic [511:0] buffer_data  [SLICES][2];
  logic [1:0]   buffer_count [SLICES];
  logic         buffer_write [SLICES];
  logic         buffer_read  [SLICES];
  logic [1:0]   row_index    [SLICES];
  logic         line_done    [SLICES];
  logic         room         [SLICES];
  logic [1:0]   count_next   [SLICES];
  logic [1:0]   index_next   [SLICES];

  // Reads outstanding at the far agent, counted at the port handshakes and
  // kept through a core reset. The frame store answers in order, so the
  // first lines returned after a core reset are exactly the reads that were
  // still outstanding when it ended, and those are dropped. The epoch alone
  // would let an old line through after sixteen short resets in a row.
  logic       request_handshake;
  logic       line_handshake;
  logic [7:0] outstanding;
  logic [7:0] outstanding_next;
  logic [7:0] drop_count;

  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      request_handshake <= 1'b0;
      line_handshake    <= 1'b0;
    end else begin
      request_handshake <= fs_rdreq_valid & fs_rdreq_ready;
      line_handshake    <= fs_rd_valid & fs_rd_ready;
    end
  end

  assign outstanding_next = outstanding + 8'(request_handshake) - 8'(line_handshake);

  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      drop_count <= 8'd0;
    end else if (slices_running && !slices_running_q) begin
      drop_count <= outstanding_next;
    end else if (line_valid && drop_count != 8'd0) begin
      drop_count <= drop_count - 8'd1;
    end
  end

  assign line_stale = (line_tag[5:2] != epoch) | (drop_count != 8'd0);
  assign line_owner = line_tag[1:0];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      line_done[s] = (buffer_count[s] != 2'd0) & (row_index[s] == 2'd3);
      room[s]      = (buffer_count[s] != 2'd2) | line_done[s];
    end
  end

  // A stale line leaves at once and is dropped.
  assign line_leave = line_stale | room[line_owner];
  assign line_move  = line_valid & line_leave;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      buffer_write[s] = line_move & ~line_stale & (line_owner == 2'(s));
      buffer_read[s]  = line_done[s];
      count_next[s]   = buffer_count[s] + 2'(buffer_write[s]) - 2'(buffer_read[s]);
      index_next[s]   = (buffer_count[s] != 2'd0) ? row_index[s] + 2'd1 : row_index[s];
    end
  end

  // Line buffers and row unpacking
  logic         write_pointer [SLICES];
  logic         read_pointer  [SLICES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_reset_n[s]) begin
        buffer_count[s]  <= 2'd0;
        row_index[s]     <= 2'd0;
        write_pointer[s] <= 1'b0;
        read_pointer[s]  <= 1'b0;
      end else begin
        buffer_count[s] <= count_next[s];
        row_index[s]    <= index_next[s];
        if (buffer_write[s]) begin
          write_pointer[s] <= ~write_pointer[s];
        end
        if (buffer_read[s]) begin
          read_pointer[s] <= ~read_pointer[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (buffer_write[s]) begin
        buffer_data[s][write_pointer[s]] <= line_data;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      row_valid[s]           = buffer_count[s] != 2'd0;
      row_data[128*s +: 128] = buffer_data[s][read_pointer[s]][128*row_index[s] +: 128];
    end
  end

  // Write packing: three rows held, the fourth completes the line
  logic [383:0] pack_rows  [SLICES];
  logic [6:0]   pack_count [SLICES];
  logic [3:0]   write_request;
  logic [3:0]   write_grant;
  logic [1:0]   write_next;
  logic [1:0]   write_slice;
  logic         write_stage_ready;
  logic [539:0] write_line [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      write_request[s] = write_valid[s] & (pack_count[s][1:0] == 2'd3);
      write_line[s]    = {2'(s), write_last[s], write_tile[20*s +: 20], pack_count[s][6:2],
                          write_data[128*s +: 128], pack_rows[s]};
    end
  end

  always_comb begin
    logic found;
    logic [1:0] index;
    write_grant = 4'd0;
    write_slice = 2'd0;
    found = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      index = write_next + 2'(i);
      if (!found && write_request[index] && write_stage_ready) begin
        write_grant[index] = 1'b1;
        write_slice = index;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      write_ready[s] = (pack_count[s][1:0] != 2'd3) | write_grant[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_next <= 2'd0;
    end else if (|write_grant) begin
      write_next <= write_slice + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_reset_n[s]) begin
        pack_count[s] <= 7'd0;
      end else if (write_valid[s] && write_ready[s]) begin
        pack_count[s] <= write_last[s] ? 7'd0 : pack_count[s] + 7'd1;
      end
    end
  end

  // Each held row has its own enable. With a variable-base part-select on
  // the array element, one synthesis front end lost rows 1 and 2.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < 3; r++) begin
        if (write_valid[s] && pack_count[s][1:0] == 2'(r)) begin
          pack_rows[s][128*r +: 128] <= write_data[128*s +: 128];
        end
      end
    end
  end

  logic [1:0] written_slice;
  logic       written_last;

  // Write port
  tbu_skid #(.WIDTH(540), .FLAGS(3)) u_write_stage (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_enable  (1'b1),
    .out_enable (port_enable),
    .in_valid   (|write_grant),
    .in_ready   (write_stage_ready),
    .in_data    (write_line[write_slice]),
    .out_valid  (fs_wr_valid),
    .out_ready  (fs_wr_ready),
    .out_data   ({written_slice, written_last, fs_wr_addr, fs_wr_data})
  );

  assign fs_wr_last = written_last;

  // Landed reports on the handshake of a tile's last line
  logic [3:0] landed_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_reset_n[s]) begin
        landed_q[s] <= 1'b0;
      end else begin
        landed_q[s] <= fs_wr_valid & fs_wr_ready & written_last & (written_slice == 2'(s));
      end
    end
  end

  assign landed = landed_q;

endmodule
