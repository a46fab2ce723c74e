// Evaluation pipeline from the ev_ stream to the results of each tile. The
// lanes quantize both candidates of every beat, and here the differences
// J_I - J_T are summed per TU. Its sign is the TU choice, and its positive
// values add up to the tile's gain J_ref - J_keep, which is tracked against
// bias << 8. Skip markers travel the control pipeline with the beats, so
// results leave in entry order.
//
// Forming only J_I - J_T gives the same decision as the two tile sums, with
// shorter adders. A stage that uses a tile parameter keeps its own copy,
// because the next tile enters while the last one drains.
//
// Stage map (ev_ registered at edge 2 after the ingress handshake at edge 0)
//
//   stage  edge  work
//   1      3     temporal residual, magnitudes (lanes)
//   2      4     magnitude x reciprocal, two byte products (lanes)
//   3      5     rounding, shift, clamp to 8191 (lanes)
//   4      6     signed levels, rate, dequantizer products (lanes); lv_ rows
//   5      7     error magnitude (lanes); TU rate difference
//   6      8     error square by parts (lanes); lambda x rate, two parts
//   7      9     distortion difference (lanes); rate cost difference
//   8      10    lane sums and TU rate cost in carry-save form
//   9      11    TU sum of both beats in carry-save form
//   10     12    J_I - J_T of the TU and its sign
//   11     13    TU choice and gain against bias << 8, into the decision
//                entry dec_ (slice_decide)
//   rfr    14    refresh-flag output register (slice_decide)
module slice_cost #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         ev_valid,
  input  logic         ev_first,
  input  logic         ev_last,
  input  logic         ev_skip,
  input  logic [6:0]   ev_row,
  input  logic [127:0] ev_coef,
  input  logic [127:0] ev_old,
  input  logic [68:0]  ev_param,
  input  logic         ev_force,
  input  logic         ev_fop,
  input  logic         ev_lop,
  input  logic [1:0]   ev_lslot,

  output logic         lv_valid,
  output logic [6:0]   lv_row,
  output logic [1:0]   lv_lslot,
  output logic [127:0] lv_intra,
  output logic [127:0] lv_temporal,

  output logic         cost_valid,
  output logic         cost_skip,
  output logic         cost_force,
  output logic         cost_fop,
  output logic         cost_lop,
  output logic         cost_gain_above,
  output logic [63:0]  cost_ts
);

  // The beat carries eight coefficients, one a lane, and the TU sums below
  // pair two beats, so no other lane count is built.
  if (LANES != 8) begin : g_lanes_check
    $fatal(1, "slice_cost supports LANES = 8 only");
  end

  localparam int SUM_WIDTH = 37;

  // Control pipeline
  logic [10:1] beat;
  logic [10:1] marker;
  logic [6:0]  row [1:10];
  logic [4:1]  first;
  logic [10:1] last;
  logic [10:1] entry_force;
  logic [10:1] entry_fop;
  logic [10:1] entry_lop;

  logic        ev_beat;
  logic        ev_tile_start;

  assign ev_beat = ev_valid & ~ev_skip;
  assign ev_tile_start = ev_beat & ev_first;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat <= '0;
      marker <= '0;
    end else begin
      beat <= {beat[9:1], ev_beat};
      marker <= {marker[9:1], ev_valid & ev_skip};
    end
  end

  // Tile parameters
  // The stage 1 copy belongs to the newest tile. A stage that uses a
  // parameter for every beat keeps its own copy, loaded from stage 1 when the
  // tile's first beat gets there. No newer tile can reach stage 1 meanwhile,
  // because a tile is 128 beats long.
  logic [7:0]  rounding_1;
  logic [11:0] qstep_1;
  logic [15:0] lambda_1;
  logic [15:0] lambda_5;
  logic [15:0] bias_1;
  logic        force_1;
  logic [1:0]  lslot_1;
  logic [1:0]  lslot_4;

  // ev_force, ev_fop and ev_lop are taken with the tile's last beat (or the
  // skip marker), by which time beat 1's header has been decoded. The force
  // bit of ev_param, valid with beat 0 only, is kept and added here too.
  always_ff @(posedge clk_core) begin
    if (ev_valid) begin
      row[1] <= ev_row;
      first[1] <= ev_first & ~ev_skip;
      last[1] <= ev_last & ~ev_skip;
      entry_force[1] <= ev_force | (force_1 & ~ev_skip);
      entry_fop[1] <= ev_fop;
      entry_lop[1] <= ev_lop;
    end
    for (int stage = 2; stage <= 10; stage++) begin
      if (beat[stage-1] | marker[stage-1]) begin
        if (stage <= 4) begin
          first[stage] <= first[stage-1];
        end
        row[stage] <= row[stage-1];
        last[stage] <= last[stage-1];
        entry_force[stage] <= entry_force[stage-1];
        entry_fop[stage] <= entry_fop[stage-1];
        entry_lop[stage] <= entry_lop[stage-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (ev_tile_start) begin
      rounding_1 <= ev_param[35:28];
      qstep_1 <= ev_param[11:0];
      lambda_1 <= ev_param[51:36];
      bias_1 <= ev_param[67:52];
      force_1 <= ev_param[68];
      lslot_1 <= ev_lslot;
    end
    if (beat[3] & first[3]) begin
      lslot_4 <= lslot_1;
    end
    if (beat[4] & first[4]) begin
      lambda_5 <= lambda_1;
    end
  end

  // Lanes
  logic [7:1]         lane_load;
  logic [13:0]        level_intra [LANES];
  logic [13:0]        level_temporal [LANES];
  logic signed [5:0]  rate_diff [LANES];
  logic signed [31:0] dist_diff [LANES];

  assign lane_load = {beat[6:1], ev_beat};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Each lane keeps its own copies of the multiplier parameters, with one
    // reciprocal and one step for each candidate, to keep their fanout short.
    logic [15:0] qrecip_1 [2];
    logic [7:0]  rounding_2;
    logic [11:0] qstep_3 [2];

    always_ff @(posedge clk_core) begin
      if (ev_tile_start) begin
        qrecip_1[0] <= ev_param[27:12];
        qrecip_1[1] <= ev_param[27:12];
      end
      if (beat[1] & first[1]) begin
        rounding_2 <= rounding_1;
      end
      if (beat[2] & first[2]) begin
        qstep_3[0] <= qstep_1;
        qstep_3[1] <= qstep_1;
      end
    end

    slice_qlane u_qlane (
      .clk_core       (clk_core),
      .stage_load     (lane_load),
      .coef           (ev_coef[16*lane +: 16]),
      .old            (ev_old[16*lane +: 16]),
      .qrecip_intra   (qrecip_1[0]),
      .qrecip_temporal (qrecip_1[1]),
      .rounding       (rounding_2),
      .qstep_intra    (qstep_3[0]),
      .qstep_temporal (qstep_3[1]),
      .level_intra    (level_intra[lane]),
      .level_temporal (level_temporal[lane]),
      .rate_diff      (rate_diff[lane]),
      .dist_diff      (dist_diff[lane])
    );

    assign lv_intra[16*lane +: 16] = {{2{level_intra[lane][13]}}, level_intra[lane]};
    assign lv_temporal[16*lane +: 16] = {{2{level_temporal[lane][13]}}, level_temporal[lane]};
  end

  // Level rows
  assign lv_valid = beat[4];
  assign lv_row = row[4];
  assign lv_lslot = lslot_4;

  // Stage 5: rate difference of the TU
  // The register still holds the even beat when the odd beat arrives.
  logic signed [9:0] rate_beat;
  logic signed [9:0] rate_tu_5;

  always_comb begin
    rate_beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rate_beat = rate_beat + 10'(rate_diff[lane]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat[4]) begin
      if (row[4][0]) begin
        rate_tu_5 <= rate_tu_5 + rate_beat;
      end else begin
        rate_tu_5 <= rate_beat;
      end
    end
  end

  // Stage 6: lambda times the rate difference, by five-bit parts
  logic [20:0]        rate_low_6;
  logic signed [20:0] rate_high_6;

  always_ff @(posedge clk_core) begin
    if (beat[5]) begin
      rate_low_6 <= lambda_5 * rate_tu_5[4:0];
      rate_high_6 <= $signed({1'b0, lambda_5}) * $signed(rate_tu_5[9:5]);
    end
  end

  // Stage 7: rate cost difference
  logic signed [26:0] rate_cost_7;

  always_ff @(posedge clk_core) begin
    if (beat[6]) begin
      rate_cost_7 <= $signed({rate_high_6, 5'd0}) + $signed({6'd0, rate_low_6});
    end
  end

  // Stage 8: lane sums in carry-save form
  // The rate cost joins the lane terms on the odd beat.
  // One row of full adders: {carry, sum} of three operands
  function automatic logic [2*SUM_WIDTH-1:0] compress(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    logic [SUM_WIDTH-2:0] majority;
    majority = (a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]);
    compress = {majority, 1'b0, a ^ b ^ c};
  endfunction

  logic [SUM_WIDTH-1:0] partial_sum_8;
  logic [SUM_WIDTH-1:0] partial_carry_8;
  logic [SUM_WIDTH-1:0] lane_term [LANES];
  logic [SUM_WIDTH-1:0] rate_term;
  logic [SUM_WIDTH-1:0] level1 [6];
  logic [SUM_WIDTH-1:0] level2 [4];
  logic [SUM_WIDTH-1:0] level3 [2];
  logic [SUM_WIDTH-1:0] level4 [2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_term[lane] = SUM_WIDTH'(dist_diff[lane]);
    end
    rate_term = row[7][0] ? SUM_WIDTH'(rate_cost_7) : '0;

    {level1[1], level1[0]} = compress(lane_term[0], lane_term[1], lane_term[2]);
    {level1[3], level1[2]} = compress(lane_term[3], lane_term[4], lane_term[5]);
    {level1[5], level1[4]} = compress(lane_term[6], lane_term[7], rate_term);

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);

    {level4[1], level4[0]} = compress(level3[0], level3[1], level2[3]);
  end

  always_ff @(posedge clk_core) begin
    if (beat[7]) begin
      partial_sum_8 <= level4[0];
      partial_carry_8 <= level4[1];
    end
  end

  // Stage 9: TU sum of both beats in carry-save form
  // The even beat's pair waits in the held registers while the odd beat
  // passes stage 8.
  logic [SUM_WIDTH-1:0] held_sum_9;
  logic [SUM_WIDTH-1:0] held_carry_9;
  logic [SUM_WIDTH-1:0] tu_sum_9;
  logic [SUM_WIDTH-1:0] tu_carry_9;
  logic [SUM_WIDTH-1:0] join1 [2];
  logic [SUM_WIDTH-1:0] join2 [2];

  always_comb begin
    {join1[1], join1[0]} = compress(partial_sum_8, partial_carry_8, held_sum_9);
    {join2[1], join2[0]} = compress(join1[0], join1[1], held_carry_9);
  end

  always_ff @(posedge clk_core) begin
    if (beat[8]) begin
      if (row[8][0]) begin
        tu_sum_9 <= join2[0];
        tu_carry_9 <= join2[1];
      end else begin
        held_sum_9 <= partial_sum_8;
        held_carry_9 <= partial_carry_8;
      end
    end
  end

  // Stage 10: J_I - J_T of the TU and its sign
  logic signed [SUM_WIDTH-1:0] cost_diff;
  logic signed [SUM_WIDTH-1:0] cost_diff_10;
  logic                        temporal_better_10;
  logic                        first_tu_10;

  assign cost_diff = $signed(tu_sum_9 + tu_carry_9);

  always_ff @(posedge clk_core) begin
    if (beat[9] & row[9][0]) begin
      cost_diff_10 <= cost_diff;
      temporal_better_10 <= cost_diff > 0;
      first_tu_10 <= row[9][6:1] == 6'd0;
    end
  end

  // Stage 11: TU choice and gain against the bias
  // The headroom starts at bias << 8 and loses every positive J_I - J_T.
  // Once a TU exceeds it, the gain is above the bias for the rest of the
  // tile, so the headroom itself stays within 24 bits. The tile's last TU
  // goes straight into the decision entry, so the results below are the
  // next values of these registers, not their outputs.
  logic        tu_update;
  logic [5:0]  tu_index;
  logic [23:0] headroom_in;
  logic        gain_above_in;
  logic        exceeds;
  logic        gain_above_next;
  logic [63:0] ts_next;
  logic [23:0] headroom;
  logic        gain_above;
  logic [63:0] ts;

  assign tu_update = beat[10] & row[10][0];
  assign tu_index = row[10][6:1];
  assign headroom_in = first_tu_10 ? {bias_1, 8'd0} : headroom;
  assign gain_above_in = first_tu_10 ? 1'b0 : gain_above;
  assign exceeds = cost_diff_10 > $signed({13'd0, headroom_in});
  assign gain_above_next = gain_above_in | exceeds;

  always_comb begin
    ts_next = ts;
    ts_next[tu_index] = temporal_better_10;
  end

  always_ff @(posedge clk_core) begin
    if (tu_update) begin
      gain_above <= gain_above_next;
      headroom <= temporal_better_10 ? headroom_in - cost_diff_10[23:0] : headroom_in;
      ts <= ts_next;
    end
  end

  // Tile results
  assign cost_valid = (beat[10] & last[10]) | marker[10];
  assign cost_skip = marker[10];
  assign cost_force = entry_force[10];
  assign cost_fop = entry_fop[10];
  assign cost_lop = entry_lop[10];
  assign cost_gain_above = gain_above_next;
  assign cost_ts = ts_next;

endmodule
