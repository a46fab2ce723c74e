// Output merge: level streams to the entropy coder and the temporal-signal merge
//
// Each level stream passes one registered stage on its way to the notch. The
// temporal-signal segments are taken whole from slices 0, 1, 2 and 3 in turn,
// which is the ring order, and EMPTY words are dropped on the way.
module tbu_out_merge (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           port_enable,

  input  logic [3:0]     lvl_valid,
  output logic [3:0]     lvl_ready,
  input  logic [3:0]     lvl_last,
  input  logic [447:0]   lvl_data,
  output logic [3:0]     ec_lvl_valid,
  input  logic [3:0]     ec_lvl_ready,
  output logic [3:0]     ec_lvl_last,
  output logic [447:0]   ec_lvl_data,

  input  logic [3:0]     tsr_valid,
  output logic [3:0]     tsr_ready,
  input  logic [3:0]     tsr_last,
  input  logic [127:0]   tsr_data,
  output logic           ec_tsr_valid,
  input  logic           ec_tsr_ready,
  output logic [31:0]    ec_tsr_data
);

  // Level streams
  for (genvar s = 0; s < 4; s++) begin : gen_level
    tbu_skid #(.WIDTH(113), .FLAGS(1)) u_stage (
      .clk        (clk),
      .reset_n    (reset_n),
      .in_enable  (1'b1),
      .out_enable (port_enable),
      .in_valid   (lvl_valid[s]),
      .in_ready   (lvl_ready[s]),
      .in_data    ({lvl_last[s], lvl_data[112*s +: 112]}),
      .out_valid  (ec_lvl_valid[s]),
      .out_ready  (ec_lvl_ready[s]),
      .out_data   ({ec_lvl_last[s], ec_lvl_data[112*s +: 112]})
    );
  end

  // Segment words from each slice
  logic [3:0]  word_valid;
  logic [3:0]  word_ready;
  logic [32:0] word_data [4];

  for (genvar s = 0; s < 4; s++) begin : gen_segment
    tbu_skid #(.WIDTH(33)) u_stage (
      .clk        (clk),
      .reset_n    (reset_n),
      .in_enable  (1'b1),
      .out_enable (1'b1),
      .in_valid   (tsr_valid[s]),
      .in_ready   (tsr_ready[s]),
      .in_data    ({tsr_last[s], tsr_data[32*s +: 32]}),
      .out_valid  (word_valid[s]),
      .out_ready  (word_ready[s]),
      .out_data   (word_data[s])
    );
  end

  // Merge in ring order
  logic [1:0]  turn;
  logic [32:0] head;
  logic        head_empty;
  logic        stage_ready;
  logic        forward;
  logic        take;

  assign head       = word_data[turn];
  assign head_empty = head[31:30] == 2'b10;
  assign forward    = word_valid[turn] & ~head_empty & stage_ready;
  assign take       = word_valid[turn] & (head_empty | stage_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= 2'd0;
    end else if (take && head[32]) begin
      turn <= turn + 2'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      word_ready[s] = take & (turn == 2'(s));
    end
  end

  tbu_skid #(.WIDTH(32)) u_output_stage (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_enable  (1'b1),
    .out_enable (port_enable),
    .in_valid   (forward),
    .in_ready   (stage_ready),
    .in_data    (head[31:0]),
    .out_valid  (ec_tsr_valid),
    .out_ready  (ec_tsr_ready),
    .out_data   (ec_tsr_data)
  );

endmodule
