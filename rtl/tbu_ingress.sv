// Ingress distribution: four ports to the slices, with channel parameters
//
// Each port has a two-beat input buffer, so a tile's beat 0 can wait at the
// head while beat 1 behind it is read for the step and the picture marks.
// After a core reset each port drops beats up to a first beat, then holds
// until all four ports show the same step, dropping whole tiles on the ports
// that are behind. A header (beat 0 or skip marker) wins one cycle of the
// shared parameter read port by round robin, and its parameter set arrives
// three cycles after the grant. A tile's beat 0 leaves with the set once beat 1
// is in the buffer, because the forced-refresh count needs beat 1's
// first_of_picture.
module tbu_ingress (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           unit_reset_n,
  input  logic           ctrl_enable,
  input  logic           port_enable,

  input  logic [3:0]     ing_valid,
  output logic [3:0]     ing_ready,
  input  logic [639:0]   ing_data,

  output logic [3:0]     slice_valid,
  input  logic [3:0]     slice_ready,
  output logic [639:0]   slice_data,
  output logic [275:0]   slice_param,

  output logic           table_read_valid,
  output logic [6:0]     table_read_index,
  input  logic           table_busy,
  input  logic [95:0]    table_read_data,

  output logic           aligned,
  output logic           force_any,
  output logic [47:0]    set_free,
  output logic [47:0]    current_parity,
  output logic [95:0]    set_open,
  output logic           header_valid,
  output logic [5:0]     header_channel,
  output logic           header_parity
);

  localparam int PORTS    = 4;
  localparam int CHANNELS = 48;

  // Port modes after a core reset
  localparam logic [1:0] MODE_SEEK = 2'd0;
  localparam logic [1:0] MODE_WAIT = 2'd1;
  localparam logic [1:0] MODE_RUN  = 2'd2;

  // First-of-picture entries after which a channel runs unforced
  localparam logic [1:0] FORCE_PICTURES = 2'd2;

  // Sideband bit positions within a beat
  localparam int SB_FIRST  = 159;
  localparam int SB_LAST   = 158;
  localparam int SB_SKIP   = 157;
  localparam int SB_PARITY = 156;
  localparam int SB_FOP    = 156;
  localparam int SB_MARKER_FOP = 147;

  // Per-port state
  logic [1:0]   mode        [PORTS];
  logic         head_valid  [PORTS];
  logic [159:0] head_data   [PORTS];
  logic         second_valid[PORTS];
  logic [159:0] second_data [PORTS];
  logic         input_ready [PORTS];
  logic [6:0]   remaining   [PORTS];
  logic         committed   [PORTS];
  logic         landed      [PORTS];
  logic [67:0]  param_q     [PORTS];
  logic         out_ready   [PORTS];

  logic         head_marker [PORTS];
  logic         head_header [PORTS];
  logic         step_known  [PORTS];
  logic [5:0]   step        [PORTS];
  logic         behind      [PORTS];
  logic         pop         [PORTS];
  logic         move        [PORTS];
  logic         landing     [PORTS];
  logic         forced      [PORTS];
  logic         last_force  [PORTS];
  logic [3:0]   request;
  logic [3:0]   grant;

  logic         aligned_q;
  logic         all_known;
  logic         all_equal;
  logic         align_now;

  // Header decode
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      head_marker[s] = head_data[s][SB_FIRST] & head_data[s][SB_LAST] & head_data[s][SB_SKIP];
      head_header[s] = head_valid[s] & (remaining[s] == 7'd0) & head_data[s][SB_FIRST];
      step_known[s]  = (mode[s] == MODE_WAIT) & head_valid[s] & (head_marker[s] | second_valid[s]);
      step[s]        = head_marker[s] ? head_data[s][133:128] : second_data[s][153:148];
    end
  end

  // Step alignment across the four ports, from registered steps. A port that
  // knows its step in WAIT keeps its head and step until it aligns or falls
  // behind, and both clear the register, so a set known_q always matches the
  // port's present step.
  logic       known_q [PORTS];
  logic [5:0] step_q  [PORTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      if (!reset_n) begin
        known_q[s] <= 1'b0;
      end else begin
        known_q[s] <= step_known[s] & ~align_now & ~behind[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      step_q[s] <= step[s];
    end
  end

  always_comb begin
    all_known = 1'b1;
    all_equal = 1'b1;
    for (int s = 0; s < PORTS; s++) begin
      all_known = all_known & known_q[s];
      all_equal = all_equal & (step_q[s] == step_q[0]);
    end
  end

  assign align_now = all_known & all_equal;

  // A port is behind when another port is 1 to 32 steps ahead of it
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      behind[s] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        logic [5:0] ahead;
        ahead = step_q[p] - step_q[s];
        if (p != s && ahead != 6'd0 && (ahead[5] == 1'b0 || ahead == 6'd32)) begin
          behind[s] = 1'b1;
        end
      end
      behind[s] = behind[s] & all_known & ~all_equal;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned_q <= 1'b0;
    end else if (align_now) begin
      aligned_q <= 1'b1;
    end
  end

  // Parameter read pipeline: grant, table index, entry select, table data
  logic       read_valid_1;
  logic [1:0] read_port_1;
  logic       read_valid_2;
  logic [1:0] read_port_2;
  logic       read_valid_3;
  logic [1:0] read_port_3;
  logic [1:0] rr_next;

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      request[s] = (mode[s] == MODE_RUN) & head_header[s] & ~committed[s];
    end
  end

  always_comb begin
    logic found;
    logic [1:0] index;
    grant = 4'd0;
    found = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      index = rr_next + 2'(i);
      if (!found && request[index] && !table_busy) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rr_next <= 2'd0;
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        if (grant[s]) begin
          rr_next <= 2'(s + 1);
        end
      end
    end
  end

  // Header of the granted port
  logic [1:0]  grant_port;
  logic        grant_any;
  logic [5:0]  grant_channel;
  logic        grant_parity;

  always_comb begin
    grant_port = 2'd0;
    for (int s = 0; s < PORTS; s++) begin
      if (grant[s]) begin
        grant_port = 2'(s);
      end
    end
  end

  assign grant_any        = |grant;
  assign grant_channel    = head_data[grant_port][153:148];
  assign grant_parity     = head_data[grant_port][SB_PARITY];

  // Header commit, one cycle after the grant
  logic        commit_valid;
  logic [1:0]  commit_port;
  logic [5:0]  commit_channel;
  logic        commit_parity;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    commit_port    <= grant_port;
    commit_channel <= grant_channel;
    commit_parity  <= grant_parity;
  end

  // Channel parity and picture count of each port's most recent header.
  // Consecutive pictures of a channel alternate in parity, so a header whose
  // parity differs from the port's previous one starts its next picture. A set
  // is free only while all four ports count the same picture. Parity alone
  // would take ports two pictures apart for ports on one picture, and six bits
  // keep apart ports up to 63 pictures apart, beyond the 31-step skew.
  logic [CHANNELS-1:0] parity_q;
  logic [5:0]          picture [PORTS][CHANNELS];
  logic [CHANNELS-1:0] free_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!reset_n) begin
        parity_q[c] <= 1'b0;
      end else if (commit_valid && commit_channel == 6'(c)) begin
        parity_q[c] <= commit_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!reset_n) begin
          picture[s][c] <= 6'd0;
        end else if (commit_valid && commit_port == 2'(s) && commit_channel == 6'(c)
                     && commit_parity != picture[s][c][0]) begin
          picture[s][c] <= picture[s][c] + 6'd1;
        end
      end
    end
  end

  logic [CHANNELS-1:0] same;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      same[c] = (picture[1][c] == picture[0][c]) & (picture[2][c] == picture[0][c])
              & (picture[3][c] == picture[0][c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_q <= '1;
    end else begin
      free_q <= same;
    end
  end

  // Sets open to a parameter write. A set is open while the ports are on one
  // picture whose parity is the other one, and no header of the set is
  // between grant and read. The vector is a cycle late, so it leaves out the
  // set of the header in the commit stage itself, and the register block
  // checks the header granted a cycle after it. Every header granted later
  // reads the table after the write.
  //
  // A channel that has read no header since a unit reset has both sets open.
  // After a core reset alone both stay closed until the channel's first
  // header is read, because the interrupted picture's parity is unknown
  // until then. A beat that breaks the tile framing can hide a header from
  // the picture counts, so it closes every set until the next core reset.
  logic [CHANNELS-1:0]   started_q;
  logic [CHANNELS-1:0]   fresh_q;
  logic                  framing_lost_q;
  logic [2*CHANNELS-1:0] open_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!reset_n) begin
        started_q[c] <= 1'b0;
      end else if (commit_valid && commit_channel == 6'(c)) begin
        started_q[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!unit_reset_n) begin
        fresh_q[c] <= 1'b1;
      end else if (commit_valid && commit_channel == 6'(c)) begin
        fresh_q[c] <= 1'b0;
      end
    end
  end

  // Framing breaks: a beat with first = 1 inside a tile, or one without
  // first between tiles
  logic framing_break;

  always_comb begin
    framing_break = 1'b0;
    for (int s = 0; s < PORTS; s++) begin
      if (move[s] && (head_data[s][SB_FIRST] != (remaining[s] == 7'd0))) begin
        framing_break = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      framing_lost_q <= 1'b0;
    end else if (framing_break) begin
      framing_lost_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < 2; p++) begin
        if (!reset_n) begin
          open_q[2*c+p] <= 1'b0;
        end else begin
          open_q[2*c+p] <= same[c] & ~framing_lost_q
                         & (started_q[c] ? parity_q[c] != 1'(p) : fresh_q[c])
                         & ~(commit_valid & commit_channel == 6'(c) & commit_parity == 1'(p));
        end
      end
    end
  end

  // Read pipeline, valid with the table index, the entry select and the data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= grant_any;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_port_1 <= grant_port;
    read_port_2 <= read_port_1;
    read_port_3 <= read_port_2;
  end

  // Per-port buffers and output registers
  for (genvar s = 0; s < PORTS; s++) begin : gen_port
    logic         take;
    logic         head_free;
    logic         second_next;
    logic [159:0] port_data;
    logic [67:0]  param;
    logic [5:0]   channel;
    logic         fop;
    logic [1:0]   count       [CHANNELS];
    logic [1:0]   count_now;
    logic [1:0]   count_next;
    logic         header_move;

    assign port_data = ing_data[160*s +: 160];
    assign take      = ing_valid[s] & input_ready[s];
    assign landing[s] = read_valid_3 & (read_port_3 == 2'(s));

    // Pop: forwarded in RUN, dropped while seeking or when behind
    always_comb begin
      move[s] = 1'b0;
      pop[s]  = 1'b0;
      case (mode[s])
        MODE_SEEK: pop[s] = head_valid[s] & ~head_data[s][SB_FIRST];
        MODE_WAIT: pop[s] = behind[s];
        default: begin
          move[s] = head_valid[s] & out_ready[s]
                  & (~head_header[s] | (landed[s] | landing[s]) & (head_marker[s] | second_valid[s]));
          pop[s]  = move[s];
        end
      endcase
    end

    assign head_free   = ~head_valid[s] | pop[s];
    assign second_next = head_free ? 1'b0 : (second_valid[s] | take);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid[s]   <= 1'b0;
        second_valid[s] <= 1'b0;
        input_ready[s]  <= 1'b0;
      end else begin
        if (head_free) begin
          head_valid[s] <= second_valid[s] | take;
        end
        second_valid[s] <= second_next;
        input_ready[s]  <= ctrl_enable & port_enable & ~second_next;
      end
    end

    always_ff @(posedge clk) begin
      if (head_free) begin
        head_data[s] <= second_valid[s] ? second_data[s] : port_data;
      end
      if (!head_free && !second_valid[s]) begin
        second_data[s] <= port_data;
      end
    end

    // Mode after a core reset
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        mode[s] <= MODE_SEEK;
      end else begin
        case (mode[s])
          MODE_SEEK: begin
            if (head_valid[s] && head_data[s][SB_FIRST]) begin
              mode[s] <= MODE_WAIT;
            end
          end
          MODE_WAIT: begin
            if (align_now) begin
              mode[s] <= MODE_RUN;
            end else if (behind[s]) begin
              mode[s] <= MODE_SEEK;
            end
          end
          default: mode[s] <= MODE_RUN;
        endcase
      end
    end

    // Tile framing, as the slice counts it
    always_ff @(posedge clk) begin
      if (!reset_n || mode[s] != MODE_RUN) begin
        remaining[s] <= 7'd0;
      end else if (move[s]) begin
        if (head_header[s] && !head_marker[s]) begin
          remaining[s] <= 7'd127;
        end else if (remaining[s] != 7'd0) begin
          remaining[s] <= remaining[s] - 7'd1;
        end
      end
    end

    // Header progress through the read port
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        committed[s] <= 1'b0;
        landed[s]    <= 1'b0;
      end else if (move[s] && head_header[s]) begin
        committed[s] <= 1'b0;
        landed[s]    <= 1'b0;
      end else begin
        if (grant[s]) begin
          committed[s] <= 1'b1;
        end
        if (landing[s]) begin
          landed[s] <= 1'b1;
        end
      end
    end

    // Parameter set of the header's plane
    always_comb begin
      param = '0;
      if (head_data[s][155:154] == 2'd0) begin
        param[11:0]  = table_read_data[11:0];
        param[27:12] = table_read_data[27:12];
      end else begin
        param[11:0]  = table_read_data[39:28];
        param[27:12] = table_read_data[55:40];
      end
      param[35:28] = table_read_data[63:56];
      param[51:36] = table_read_data[79:64];
      param[67:52] = table_read_data[95:80];
    end

    always_ff @(posedge clk) begin
      if (landing[s]) begin
        param_q[s] <= param;
      end
    end

    // Forced-refresh count of this port and the header's channel. Only
    // entries sent to the slice count, so the tiles dropped while the ports
    // align leave the four ports' counts alike. Channels 48 to 63 have no
    // count and are never forced.
    assign channel     = head_data[s][153:148];
    assign fop         = head_marker[s] ? head_data[s][SB_MARKER_FOP] : second_data[s][SB_FOP];
    assign header_move = move[s] & head_header[s];

    always_comb begin
      count_now = 2'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel == 6'(c)) begin
          count_now = count[c];
        end
      end
      count_next = (fop && count_now != FORCE_PICTURES) ? count_now + 2'd1 : count_now;
      forced[s]  = (channel < 6'(CHANNELS)) & (count_next != FORCE_PICTURES);
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!reset_n) begin
          count[c] <= 2'd0;
        end else if (header_move && fop && channel == 6'(c) && count[c] != FORCE_PICTURES) begin
          count[c] <= count[c] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_force[s] <= 1'b0;
      end else if (header_move) begin
        last_force[s] <= forced[s];
      end
    end

    // Output stage to the slice; its ready is a flop, so the slice's ready
    // reaches no further than this stage across the spine
    tbu_skid #(.WIDTH(229)) u_output_stage (
      .clk        (clk),
      .reset_n    (reset_n),
      .in_enable  (1'b1),
      .out_enable (1'b1),
      .in_valid   (move[s]),
      .in_ready   (out_ready[s]),
      .in_data    ({forced[s], landing[s] ? param : param_q[s], head_data[s]}),
      .out_valid  (slice_valid[s]),
      .out_ready  (slice_ready[s]),
      .out_data   ({slice_param[69*s +: 69], slice_data[160*s +: 160]})
    );

    assign ing_ready[s] = input_ready[s];
  end

  assign table_read_valid = grant_any;
  assign table_read_index = {grant_channel, grant_parity};
  assign aligned          = aligned_q;
  assign force_any        = last_force[0] | last_force[1] | last_force[2] | last_force[3];
  assign set_free         = free_q;
  assign current_parity   = parity_q;
  assign set_open         = open_q;
  assign header_valid     = commit_valid;
  assign header_channel   = commit_channel;
  assign header_parity    = commit_parity;

endmodule
