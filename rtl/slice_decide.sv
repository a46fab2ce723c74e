// Refresh decision of each tile and the slice's refresh-flag port. A tile is
// refreshed when it is forced or when its gain J_ref - J_keep is at most
// bias << 8, and a refreshed tile codes every TU intra. Decisions leave in
// entry order, skip markers included, and queue behind the rfr_ output
// register while the spine is not ready.
module slice_decide (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        ev_valid,
  input  logic        ev_first,
  input  logic        ev_skip,

  input  logic        cost_valid,
  input  logic        cost_skip,
  input  logic        cost_force,
  input  logic        cost_fop,
  input  logic        cost_lop,
  input  logic        cost_gain_above,
  input  logic [63:0] cost_ts,

  output logic        dec_valid,
  output logic        dec_skip,
  output logic        dec_refresh,
  output logic [63:0] dec_ts,

  output logic        rfr_valid,
  input  logic        rfr_ready,
  output logic [3:0]  rfr_data,
  output logic        rfr_room
);

  localparam int QUEUE_DEPTH = 8;
  localparam int CAPACITY = QUEUE_DEPTH + 1;
  localparam int ROOM_MARGIN = 4;

  // Decision entry
  logic refresh;
  logic dec_fop;
  logic dec_lop;

  assign refresh = ~cost_skip & (cost_force | ~cost_gain_above);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= cost_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (cost_valid) begin
      dec_skip <= cost_skip;
      dec_refresh <= refresh;
      dec_ts <= (cost_skip | refresh) ? 64'd0 : cost_ts;
      dec_fop <= cost_fop;
      dec_lop <= cost_lop;
    end
  end

  // Output register and queue
  // The next state is formed for both values of rfr_ready, so the port only
  // drives the final selects of each register.
  logic [3:0] dec_entry;
  logic [3:0] queue [QUEUE_DEPTH];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic       queue_empty;
  logic       output_free;
  logic [3:0] count_if_free;
  logic [3:0] count_if_held;
  logic       push_if_free;
  logic       queue_push;

  assign dec_entry = {dec_fop, dec_lop, dec_skip, dec_refresh};
  assign queue_empty = queue_count == 4'd0;
  assign output_free = ~rfr_valid | rfr_ready;
  assign count_if_free = queue_empty ? 4'd0 : queue_count - 4'd1 + 4'(dec_valid);
  assign count_if_held = queue_count + 4'(dec_valid);
  assign push_if_free = dec_valid & ~queue_empty;
  assign queue_push = output_free ? push_if_free : dec_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rfr_valid <= 1'b0;
    end else if (output_free) begin
      rfr_valid <= dec_valid | ~queue_empty;
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_free) begin
      rfr_data <= queue_empty ? dec_entry : queue[queue_read];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (output_free & ~queue_empty) begin
        queue_read <= queue_read + 3'd1;
      end
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      queue_count <= output_free ? count_if_free : count_if_held;
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue[queue_write] <= dec_entry;
    end
  end

  // Room for new entries
  // An entry counts from its first beat (or skip marker) on ev_ until it
  // leaves the output register. rfr_room stays 1 while at least ROOM_MARGIN
  // entries are free, which covers the entries ingress has taken but not yet
  // passed on ev_ when it sees rfr_room fall.
  logic       entry_start;
  logic       entry_sent;
  logic [3:0] pending;
  logic [3:0] pending_if_sent;
  logic [3:0] pending_if_kept;

  assign entry_start = ev_valid & (ev_first | ev_skip);
  assign entry_sent = rfr_valid & rfr_ready;
  assign pending_if_kept = pending + 4'(entry_start);
  assign pending_if_sent = pending_if_kept - 4'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending <= 4'd0;
      rfr_room <= 1'b0;
    end else if (entry_sent) begin
      pending <= pending_if_sent;
      rfr_room <= pending_if_sent <= 4'(CAPACITY - ROOM_MARGIN);
    end else begin
      pending <= pending_if_kept;
      rfr_room <= pending_if_kept <= 4'(CAPACITY - ROOM_MARGIN);
    end
  end

endmodule
