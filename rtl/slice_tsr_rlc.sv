// Temporal-signal run-length coder of a slice
//
// Each decision entry (a tile's 64 TU temporal bits, or a skip marker) waits in a
// pending register, where the first one, first zero and last change of its bits are
// found in advance. When the ring token arrives we merge the open run it carries,
// forward the token to the next band and then send the segment's words one a cycle.
// The slice at position 3 closes the open run on the last entry of a picture.
module slice_tsr_rlc (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic        entry_skip,
  input  logic        entry_lop,
  input  logic [63:0] entry_ts,

  input  logic [23:0] run_in,
  output logic [23:0] run_out,

  output logic        tsr_valid,
  input  logic        tsr_ready,
  output logic [31:0] tsr_data,
  output logic        tsr_last
);

  // First set bit, as {found, index}
  // Both searches mark the one bit that no other set bit precedes and then OR
  // its index together, which keeps them shallow where a loop of priority
  // selects would chain 64 cells.
  function automatic logic [6:0] first_set(input logic [63:0] bits);
    logic [63:0] below;
    logic [63:0] lowest;
    below[0] = 1'b0;
    for (int i = 1; i < 64; i++) begin
      below[i] = below[i - 1] | bits[i - 1];
    end
    lowest = bits & ~below;
    first_set = {|bits, 6'd0};
    for (int i = 0; i < 64; i++) begin
      first_set[5:0] = first_set[5:0] | (lowest[i] ? 6'(i) : 6'd0);
    end
  endfunction

  // Last set bit index, 0 when none
  function automatic logic [5:0] last_set(input logic [63:0] bits);
    logic [63:0] above;
    logic [63:0] highest;
    above[63] = 1'b0;
    for (int i = 62; i >= 0; i--) begin
      above[i] = above[i + 1] | bits[i + 1];
    end
    highest = bits & ~above;
    last_set = 6'd0;
    for (int i = 0; i < 64; i++) begin
      last_set = last_set | (highest[i] ? 6'(i) : 6'd0);
    end
  endfunction

  // Pending entry
  logic        pending_valid;
  logic        pending_skip;
  logic        pending_lop;
  logic [63:0] pending_ts;
  logic        pending_has_one;
  logic [5:0]  pending_first_one;
  logic        pending_has_zero;
  logic [5:0]  pending_first_zero;
  logic [5:0]  pending_last_edge;
  logic        merge;

  logic [6:0]  entry_first_one;
  logic [6:0]  entry_first_zero;
  logic [63:0] entry_edges;

  assign entry_ready = !pending_valid;
  assign entry_first_one = first_set(entry_ts);
  assign entry_first_zero = first_set(~entry_ts);
  assign entry_edges = {entry_ts[63:1] ^ entry_ts[62:0], 1'b0};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending_valid <= 1'b0;
    end else if (entry_valid && entry_ready) begin
      pending_valid <= 1'b1;
    end else if (merge) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (entry_valid && entry_ready) begin
      pending_skip <= entry_skip;
      pending_lop <= entry_lop;
      pending_ts <= entry_ts;
      pending_has_one <= entry_first_one[6];
      pending_first_one <= entry_first_one[5:0];
      pending_has_zero <= entry_first_zero[6];
      pending_first_zero <= entry_first_zero[5:0];
      pending_last_edge <= last_set(entry_edges);
    end
  end

  // Token capture and hold
  logic [23:0] run_in_reg;
  logic        token_valid;
  logic [1:0]  token_position;
  logic        token_symbol;
  logic [19:0] token_length;
  logic        token_length_zero;

  // The port register has no reset, so a token sent in the first cycle after the port's
  // reset is released is still caught while the slice's own reset flop is low.
  always_ff @(posedge clk_core) begin
    run_in_reg <= run_in;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      token_valid <= 1'b0;
    end else if (run_in_reg[23]) begin
      token_valid <= 1'b1;
    end else if (merge) begin
      token_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (run_in_reg[23]) begin
      token_position <= run_in_reg[22:21];
      token_symbol <= run_in_reg[20];
      token_length <= run_in_reg[19:0];
      token_length_zero <= (run_in_reg[19:0] == '0);
    end
  end

  // Merge of the open run with the pending entry
  logic        segment_busy;
  logic        open_symbol;
  logic        has_change;
  logic [5:0]  change_index;
  logic [5:0]  last_start;
  logic [5:0]  literal_count;
  logic [19:0] closed_length;
  logic        next_symbol;
  logic [19:0] next_length;
  logic        closes_run;
  logic        picture_end;
  logic        closes_picture;
  logic [63:0] literal_mask;

  assign merge = pending_valid && token_valid && !segment_busy;

  assign open_symbol = token_length_zero ? pending_ts[0] : token_symbol;
  assign has_change = open_symbol ? pending_has_zero : pending_has_one;
  assign change_index = open_symbol ? pending_first_zero : pending_first_one;
  assign last_start = (pending_last_edge > change_index) ? pending_last_edge : change_index;
  assign literal_count = last_start - change_index;
  assign closed_length = token_length + 20'(change_index);
  assign closes_run = !pending_skip && has_change;
  assign picture_end = pending_lop && (token_position == 2'd3);
  assign literal_mask = ~({64{1'b1}} << literal_count);

  always_comb begin
    if (pending_skip) begin
      next_symbol = token_symbol;
      next_length = token_length;
    end else if (!has_change) begin
      next_symbol = open_symbol;
      next_length = token_length + 20'd64;
    end else begin
      next_symbol = pending_ts[63];
      next_length = 20'd64 - 20'(last_start);
    end
  end

  assign closes_picture = picture_end && (next_length != '0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      run_out <= '0;
    end else if (merge) begin
      run_out[23] <= 1'b1;
      run_out[22:21] <= token_position + 2'd1;
      run_out[20] <= picture_end ? 1'b0 : next_symbol;
      run_out[19:0] <= picture_end ? 20'd0 : next_length;
    end else begin
      run_out <= '0;
    end
  end

  // Segment words still to send
  logic        segment_run;
  logic        run_symbol;
  logic [19:0] run_length;
  logic [63:0] literal_bits;
  logic [5:0]  literal_left;
  logic        segment_close;
  logic        close_symbol;
  logic [19:0] close_length;
  logic        segment_empty;
  logic        output_free;
  logic        send;
  logic [4:0]  literal_size;

  assign segment_busy = segment_run || (literal_left != '0) || segment_close || segment_empty;
  assign output_free = !tsr_valid || tsr_ready;
  assign send = output_free && segment_busy;
  assign literal_size = (literal_left > 6'd24) ? 5'd24 : literal_left[4:0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      segment_run <= 1'b0;
      literal_left <= '0;
      segment_close <= 1'b0;
      segment_empty <= 1'b0;
    end else if (merge) begin
      segment_run <= closes_run;
      literal_left <= closes_run ? literal_count : 6'd0;
      segment_close <= closes_picture;
      segment_empty <= !closes_run && !closes_picture;
    end else if (send) begin
      if (segment_run) begin
        segment_run <= 1'b0;
      end else if (literal_left != '0) begin
        literal_left <= literal_left - 6'(literal_size);
      end else if (segment_close) begin
        segment_close <= 1'b0;
      end else begin
        segment_empty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (merge) begin
      run_symbol <= open_symbol;
      run_length <= closed_length;
      literal_bits <= (pending_ts >> change_index) & literal_mask;
      close_symbol <= next_symbol;
      close_length <= next_length;
    end else if (send && !segment_run && (literal_left != '0)) begin
      literal_bits <= literal_bits >> 24;
    end
  end

  // Word output
  logic [31:0] word;
  logic        word_last;

  always_comb begin
    if (segment_run) begin
      word = {2'b00, run_symbol, 9'd0, run_length};
      word_last = (literal_left == '0) && !segment_close;
    end else if (literal_left != '0) begin
      word = {2'b01, 1'b0, literal_size, literal_bits[23:0]};
      word_last = (literal_left <= 6'd24) && !segment_close;
    end else if (segment_close) begin
      word = {2'b00, close_symbol, 9'd0, close_length};
      word_last = 1'b1;
    end else begin
      word = {2'b10, 30'd0};
      word_last = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tsr_valid <= 1'b0;
    end else if (output_free) begin
      tsr_valid <= segment_busy;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      tsr_data <= word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tsr_last <= 1'b0;
    end else if (send) begin
      tsr_last <= word_last;
    end
  end

endmodule
