// Refresh-flag run-length coder
//
// Takes one refresh entry a cycle from slices 0, 1, 2 and 3 in turn, which is
// the surface order, through an entry register, and extends or closes the
// open run with each tile's flag. Skip entries carry no flag. After slice 3's
// entry of a picture's last step the open run is closed by a word that goes
// out in the next cycle, from the registered run, so no incremented length
// reaches the output stage.
module tbu_rfr_rlc (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          port_enable,

  input  logic [3:0]    rfr_valid,
  output logic [3:0]    rfr_ready,
  input  logic [15:0]   rfr_data,

  output logic          ec_rfr_valid,
  input  logic          ec_rfr_ready,
  output logic [31:0]   ec_rfr_data,

  output logic [3:0]    tile_delivered,
  output logic [3:0]    refresh_delivered
);

  localparam logic [19:0] LENGTH_MAX = 20'hFFFFF;

  logic [3:0] entry_valid;
  logic [3:0] entry_ready;
  logic [3:0] entry_data [4];

  // Pipeline stage from each slice
  for (genvar s = 0; s < 4; s++) begin : gen_input
    tbu_skid #(.WIDTH(4)) u_stage (
      .clk        (clk),
      .reset_n    (reset_n),
      .in_enable  (1'b1),
      .out_enable (1'b1),
      .in_valid   (rfr_valid[s]),
      .in_ready   (rfr_ready[s]),
      .in_data    (rfr_data[4*s +: 4]),
      .out_valid  (entry_valid[s]),
      .out_ready  (entry_ready[s]),
      .out_data   (entry_data[s])
    );
  end

  // Delivered tiles, counted at the slice handshake
  logic [3:0] tile_q;
  logic [3:0] refresh_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_q    <= 4'd0;
      refresh_q <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        tile_q[s]    <= rfr_valid[s] & rfr_ready[s] & ~rfr_data[4*s + 1];
        refresh_q[s] <= rfr_valid[s] & rfr_ready[s] & ~rfr_data[4*s + 1] & rfr_data[4*s];
      end
    end
  end

  // Entry stage: the entry of the slice whose turn it is, registered so that
  // the coder starts from flops
  logic [1:0]  turn;
  logic        current_valid;
  logic        current_flag;
  logic        current_skip;
  logic        current_end;
  logic        load;
  logic        consume;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  head;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head = entry_data[turn];
  assign load = entry_valid[turn] & (~current_valid | consume);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      entry_ready[s] = load & (turn == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn          <= 2'd0;
      current_valid <= 1'b0;
    end else if (load) begin
      turn          <= turn + 2'd1;
      current_valid <= 1'b1;
    end else if (consume) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_flag <= head[0];
      current_skip <= head[1];
      current_end  <= head[2] & (turn == 2'd3);
    end
  end

  // Coder state
  logic        symbol;
  logic [19:0] length;
  logic        close_pending;
  logic        stage_ready;
  logic        change;
  logic        symbol_next;
  logic [19:0] length_next;
  logic        word_valid;
  logic [31:0] word;

  assign consume = stage_ready & ~close_pending & current_valid;
  assign change  = ~current_skip & (length != 20'd0) & ((current_flag != symbol) | (length == LENGTH_MAX));

  always_comb begin
    symbol_next = symbol;
    length_next = length;
    if (!current_skip) begin
      symbol_next = current_flag;
      length_next = change ? 20'd1 : length + 20'd1;
    end
  end

  // One word a cycle: a changed flag first, the picture-end close after it
  always_comb begin
    word_valid = 1'b0;
    word       = {2'b00, symbol, 9'd0, length};
    if (close_pending) begin
      word_valid = stage_ready;
    end else if (consume && change) begin
      word_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      symbol        <= 1'b0;
      length        <= 20'd0;
      close_pending <= 1'b0;
    end else if (close_pending) begin
      if (stage_ready) begin
        length        <= 20'd0;
        close_pending <= 1'b0;
      end
    end else if (consume) begin
      symbol        <= symbol_next;
      length        <= length_next;
      close_pending <= current_end & (~current_skip | (length != 20'd0));
    end
  end

  tbu_skid #(.WIDTH(32)) u_output_stage (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_enable  (1'b1),
    .out_enable (port_enable),
    .in_valid   (word_valid),
    .in_ready   (stage_ready),
    .in_data    (word),
    .out_valid  (ec_rfr_valid),
    .out_ready  (ec_rfr_ready),
    .out_data   (ec_rfr_data)
  );

  assign tile_delivered    = tile_q;
  assign refresh_delivered = refresh_q;

endmodule
