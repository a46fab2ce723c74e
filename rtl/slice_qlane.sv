// One coefficient position of the evaluation datapath. The lane forms the
// temporal residual, quantizes and dequantizes both candidates, and hands on
// their levels and the differences of their rate and distortion. It never
// stalls, so each stage register loads when the stage below holds a beat
// (stage numbers as in the map in slice_cost).
module slice_qlane (
  input  logic               clk_core,
  input  logic [7:1]         stage_load,
  input  logic [15:0]        coef,
  input  logic [15:0]        old,
  input  logic [15:0]        qrecip_intra,
  input  logic [15:0]        qrecip_temporal,
  input  logic [7:0]         rounding,
  input  logic [11:0]        qstep_intra,
  input  logic [11:0]        qstep_temporal,
  output logic [13:0]        level_intra,
  output logic [13:0]        level_temporal,
  output logic signed [5:0]  rate_diff,
  output logic signed [31:0] dist_diff
);

  localparam int INTRA = 0;
  localparam int TEMPORAL = 1;

  // floor(log2(magnitude)) + 1, or 0 for 0, so the rate is twice this value
  function automatic logic [3:0] bit_length(input logic [12:0] magnitude);
    logic [12:0] above;
    logic [12:0] leading;
    above[12] = 1'b0;
    for (int bit_index = 11; bit_index >= 0; bit_index--) begin
      above[bit_index] = above[bit_index + 1] | magnitude[bit_index + 1];
    end
    leading = magnitude & ~above;
    bit_length = 4'd0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      bit_length = bit_length | (leading[bit_index] ? 4'(bit_index + 1) : 4'd0);
    end
  endfunction

  // Stage 1: residual magnitudes
  // c - b and b - c are separate adders, so the temporal magnitude is one
  // select behind them. Where c < b, b - c fits 16 bits and saturates to
  // 32768 exactly when its bit 15 is set.
  logic [16:0] diff_up;
  logic [15:0] diff_down;
  logic [15:0] coef_negated;
  logic [15:0] magnitude_in [2];

  assign diff_up = {coef[15], coef} - {old[15], old};
  assign diff_down = old - coef;
  assign coef_negated = 16'd0 - coef;

  always_comb begin
    magnitude_in[INTRA] = coef[15] ? coef_negated : coef;
    if (diff_up[16]) begin
      magnitude_in[TEMPORAL] = diff_down[15] ? 16'd32768 : diff_down;
    end else begin
      magnitude_in[TEMPORAL] = diff_up[15] ? 16'd32767 : diff_up[15:0];
    end
  end

  // Each magnitude bit meets every reciprocal bit, so the high-byte product
  // reads a copy of the register and each copy drives half the load.
  logic [15:0] magnitude_1 [2];
  logic [15:0] magnitude_copy_1 [2];
  logic [1:0]  negative_1;

  always_ff @(posedge clk_core) begin
    if (stage_load[1]) begin
      magnitude_1[INTRA] <= magnitude_in[INTRA];
      magnitude_1[TEMPORAL] <= magnitude_in[TEMPORAL];
      magnitude_copy_1[INTRA] <= magnitude_in[INTRA];
      magnitude_copy_1[TEMPORAL] <= magnitude_in[TEMPORAL];
      negative_1[INTRA] <= coef[15];
      negative_1[TEMPORAL] <= diff_up[16];
    end
  end

  // Stage 2: magnitude times reciprocal, by bytes of the reciprocal
  // Bits 7:0 of the low product never reach the quotient and are dropped.
  logic [15:0] qrecip [2];
  logic [23:0] recip_high [2];
  logic [23:0] recip_low [2];

  assign qrecip[INTRA] = qrecip_intra;
  assign qrecip[TEMPORAL] = qrecip_temporal;

  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      recip_high[candidate] = magnitude_copy_1[candidate] * qrecip[candidate][15:8];
      recip_low[candidate] = magnitude_1[candidate] * qrecip[candidate][7:0];
    end
  end

  logic [23:0] recip_high_2 [2];
  logic [15:0] recip_low_2 [2];
  logic [15:0] magnitude_2 [2];
  logic [1:0]  negative_2;

  always_ff @(posedge clk_core) begin
    if (stage_load[2]) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        recip_high_2[candidate] <= recip_high[candidate];
        recip_low_2[candidate] <= recip_low[candidate][23:8];
        magnitude_2[candidate] <= magnitude_1[candidate];
      end
      negative_2 <= negative_1;
    end
  end

  // Stage 3: rounding, shift and clamp to the level range
  logic [15:0] quotient [2];

  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      quotient[candidate] = 16'((recip_high_2[candidate] + 24'(recip_low_2[candidate]) + 24'(rounding)) >> 8);
    end
  end

  // The high dequantizer product and the rate read a copy of the level.
  logic [12:0] level_magnitude_3 [2];
  logic [12:0] level_copy_3 [2];
  logic [15:0] magnitude_3 [2];
  logic [1:0]  negative_3;

  always_ff @(posedge clk_core) begin
    if (stage_load[3]) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        level_magnitude_3[candidate] <= (quotient[candidate][15:13] != 3'd0) ? 13'd8191 : quotient[candidate][12:0];
        level_copy_3[candidate] <= (quotient[candidate][15:13] != 3'd0) ? 13'd8191 : quotient[candidate][12:0];
        magnitude_3[candidate] <= magnitude_2[candidate];
      end
      negative_3 <= negative_2;
    end
  end

  // Stage 4: signed levels, rates, dequantizer partial products
  logic [11:0] qstep [2];
  logic [4:0]  length_diff_4;
  logic [18:0] dequant_low_4 [2];
  logic [18:0] dequant_high_4 [2];
  logic [15:0] magnitude_4 [2];

  assign qstep[INTRA] = qstep_intra;
  assign qstep[TEMPORAL] = qstep_temporal;
  assign rate_diff = $signed({length_diff_4, 1'b0});

  always_ff @(posedge clk_core) begin
    if (stage_load[4]) begin
      level_intra <= negative_3[INTRA] ? 14'd0 - {1'b0, level_magnitude_3[INTRA]} : {1'b0, level_magnitude_3[INTRA]};
      level_temporal <= negative_3[TEMPORAL] ? 14'd0 - {1'b0, level_magnitude_3[TEMPORAL]} : {1'b0, level_magnitude_3[TEMPORAL]};
      length_diff_4 <= {1'b0, bit_length(level_copy_3[INTRA])} - {1'b0, bit_length(level_copy_3[TEMPORAL])};
      for (int candidate = 0; candidate < 2; candidate++) begin
        dequant_low_4[candidate] <= 19'(level_magnitude_3[candidate] * qstep[candidate][5:0]);
        dequant_high_4[candidate] <= 19'(level_copy_3[candidate] * qstep[candidate][11:6]);
        magnitude_4[candidate] <= magnitude_3[candidate];
      end
    end
  end

  // Stage 5: error magnitude against the clamped dequantized value
  // The dequantized value, a - dq and dq - a are three separate adders so that
  // the clamp and the sign select come last.
  logic [24:0] dequant [2];
  logic [16:0] error_up [2];
  logic [15:0] error_down [2];
  logic [15:0] error_in [2];

  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      dequant[candidate] = {6'd0, dequant_low_4[candidate]} + {dequant_high_4[candidate], 6'd0};
      error_up[candidate] = {1'b0, magnitude_4[candidate]} - {dequant_high_4[candidate][10:0], 6'd0} - dequant_low_4[candidate][16:0];
      error_down[candidate] = {dequant_high_4[candidate][9:0], 6'd0} + dequant_low_4[candidate][15:0] - magnitude_4[candidate];
      if (dequant[candidate] > 25'd32767) begin
        error_in[candidate] = magnitude_4[candidate][15] ? 16'd1 : {1'b0, ~magnitude_4[candidate][14:0]};
      end else if (error_up[candidate][16]) begin
        error_in[candidate] = error_down[candidate];
      end else begin
        error_in[candidate] = error_up[candidate][15:0];
      end
    end
  end

  // The cross product of the square reads a copy of the error.
  logic [15:0] error_5 [2];
  logic [15:0] error_copy_5 [2];

  always_ff @(posedge clk_core) begin
    if (stage_load[5]) begin
      error_5[INTRA] <= error_in[INTRA];
      error_5[TEMPORAL] <= error_in[TEMPORAL];
      error_copy_5[INTRA] <= error_in[INTRA];
      error_copy_5[TEMPORAL] <= error_in[TEMPORAL];
    end
  end

  // Stage 6: square by parts, error = high * 512 + low
  // The error is at most 32768, so its high part is at most 64.
  logic [12:0] square_high_6 [2];
  logic [14:0] square_cross_6 [2];
  logic [17:0] square_low_6 [2];

  always_ff @(posedge clk_core) begin
    if (stage_load[6]) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        square_high_6[candidate] <= 13'(error_5[candidate][15:9] * error_5[candidate][15:9]);
        square_cross_6[candidate] <= 15'(error_copy_5[candidate][15:9] * error_copy_5[candidate][8:0]);
        square_low_6[candidate] <= error_5[candidate][8:0] * error_5[candidate][8:0];
      end
    end
  end

  // Stage 7: distortion difference
  logic [31:0] energy [2];

  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      energy[candidate] = {1'b0, square_high_6[candidate], 18'd0} + {7'd0, square_cross_6[candidate], 10'd0} + {14'd0, square_low_6[candidate]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (stage_load[7]) begin
      dist_diff <= $signed(energy[INTRA] - energy[TEMPORAL]);
    end
  end

endmodule
