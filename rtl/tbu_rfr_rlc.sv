// Refresh-flag run-length coder
//
// Takes one refresh entry a cycle from slices 0, 1, 2 and 3 in turn, which is
// the surface order, and extends or closes the open run with each tile's flag.
// Skip entries carry no flag. After slice 3's entry of a picture's last step
// the open run is closed; when that entry also changed the flag, the closing
// word goes out one cycle after the word that the change closed.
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

  // Coder state
  logic [1:0]  turn;
  logic        symbol;
  logic [19:0] length;
  logic        close_pending;
  logic        stage_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        consume;
  logic        flag;
  logic        skip;
  logic        picture_end;
  logic        change;
  logic        symbol_next;
  logic [19:0] length_next;
  logic        word_valid;
  logic [31:0] word;

  assign head        = entry_data[turn];
  assign flag        = head[0];
  assign skip        = head[1];
  assign picture_end = head[2] & (turn == 2'd3);
  assign consume     = stage_ready & ~close_pending & entry_valid[turn];
  assign change      = ~skip & (length != 20'd0) & ((flag != symbol) | (length == LENGTH_MAX));

  always_comb begin
    symbol_next = symbol;
    length_next = length;
    if (!skip) begin
      symbol_next = flag;
      length_next = change ? 20'd1 : length + 20'd1;
    end
  end

  // One word a cycle: a changed flag first, the picture-end close after it
  always_comb begin
    word_valid = 1'b0;
    word       = '0;
    if (close_pending) begin
      word_valid = stage_ready;
      word       = {2'b00, symbol, 9'd0, length};
    end else if (consume && change) begin
      word_valid = 1'b1;
      word       = {2'b00, symbol, 9'd0, length};
    end else if (consume && picture_end && length_next != 20'd0) begin
      word_valid = 1'b1;
      word       = {2'b00, symbol_next, 9'd0, length_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn          <= 2'd0;
      symbol        <= 1'b0;
      length        <= 20'd0;
      close_pending <= 1'b0;
    end else if (close_pending) begin
      if (stage_ready) begin
        length        <= 20'd0;
        close_pending <= 1'b0;
      end
    end else if (consume) begin
      turn   <= turn + 2'd1;
      symbol <= symbol_next;
      if (picture_end && change) begin
        length        <= length_next;
        close_pending <= 1'b1;
      end else if (picture_end) begin
        length <= 20'd0;
      end else begin
        length <= length_next;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      entry_ready[s] = consume & (turn == 2'(s));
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
