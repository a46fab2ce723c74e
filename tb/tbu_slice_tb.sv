// Self-checking testbench of tbu_slice, playing the spine and the other three slices
`timescale 1ns / 1ps

module tbu_slice_tb;

  // Sizes
  localparam int TILE_ROWS = 128;
  localparam int TILE_TUS = 64;
  localparam int MAX_CASE_BEATS = 32768;
  localparam int MAX_CASE_ENTRIES = 2048;
  localparam int MAX_CASE_LINES = 16384;
  localparam int MAX_CASE_WORDS = 16384;
  localparam int LATENCY_BOUND = 16;

  // Clock and reset
  real period_ns;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  // the period comes from a plusarg, so lint cannot see that the delay is never zero
  /* verilator lint_off ZERODLY */
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6779;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end
  /* verilator lint_on ZERODLY */

  // Slice ports
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [159:0] ing_data = '0;
  logic [68:0]  ing_param = '0;
  logic         fsl_fetch_valid;
  logic         fsl_fetch_ready = 1'b0;
  logic [19:0]  fsl_fetch_tile;
  logic         fsl_rd_valid = 1'b0;
  logic [127:0] fsl_rd_data = '0;
  logic         fsl_wr_valid;
  logic         fsl_wr_ready = 1'b0;
  logic [127:0] fsl_wr_data;
  logic [19:0]  fsl_wr_tile;
  logic         fsl_wr_last;
  logic         fsl_landed = 1'b0;
  logic         lvl_valid;
  logic         lvl_ready = 1'b0;
  logic         lvl_last;
  logic [111:0] lvl_data;
  logic         tsr_valid;
  logic         tsr_ready = 1'b0;
  logic         tsr_last;
  logic [31:0]  tsr_data;
  logic         rfr_valid;
  logic         rfr_ready = 1'b0;
  logic [3:0]   rfr_data;
  logic [23:0]  run_in = '0;
  logic [23:0]  run_out;
  logic         err_frame;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  tbu_slice dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .ing_param       (ing_param),
    .fsl_fetch_valid (fsl_fetch_valid),
    .fsl_fetch_ready (fsl_fetch_ready),
    .fsl_fetch_tile  (fsl_fetch_tile),
    .fsl_rd_valid    (fsl_rd_valid),
    .fsl_rd_data     (fsl_rd_data),
    .fsl_wr_valid    (fsl_wr_valid),
    .fsl_wr_ready    (fsl_wr_ready),
    .fsl_wr_data     (fsl_wr_data),
    .fsl_wr_tile     (fsl_wr_tile),
    .fsl_wr_last     (fsl_wr_last),
    .fsl_landed      (fsl_landed),
    .lvl_valid       (lvl_valid),
    .lvl_ready       (lvl_ready),
    .lvl_last        (lvl_last),
    .lvl_data        (lvl_data),
    .tsr_valid       (tsr_valid),
    .tsr_ready       (tsr_ready),
    .tsr_last        (tsr_last),
    .tsr_data        (tsr_data),
    .rfr_valid       (rfr_valid),
    .rfr_ready       (rfr_ready),
    .rfr_data        (rfr_data),
    .run_in          (run_in),
    .run_out         (run_out),
    .err_frame       (err_frame),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // Run settings
  string test_name;
  string case_name;
  string latency_mode;
  int    seed;
  int    band;
  int    position;
  int    fixed_latency;
  int    entries_per_phase;
  int    phases;
  int    reset_length;
  bit    case_mode;
  bit    verbose;
  bit    hints_enabled;
  int    wrong_hint_pct;
  bit    malformed;
  bit    sideband_noise;
  int    ing_gap_pct;
  int    fetch_stall_pct;
  int    rd_gap_pct;
  int    sink_stall_pct;
  int    token_delay_max;
  int    landed_delay_max;
  int    virtual_skip_pct;
  int    rfr_hold_cycles;
  longint max_cycles;

  // Random numbers from the bench's own generator
  longint unsigned rng_state;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // Errors
  longint cycle = 0;
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Arithmetic of the tile evaluation

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int floor_log2(longint value);
    int result = 0;
    for (int i = 0; i < 16; i++)
      if (value >= (longint'(1) << i))
        result = i;
    return result;
  endfunction

  function automatic void quantize(input longint residual, input longint qstep, input longint qrecip,
                                   input longint rounding, output longint level, output longint dequant,
                                   output longint distortion, output longint rate);
    longint magnitude;
    longint product;
    longint m;
    longint d;
    longint e;
    magnitude = residual < 0 ? -residual : residual;
    product = magnitude * qrecip;
    m = (product + (rounding << 8)) >> 16;
    if (m > 8191)
      m = 8191;
    level = residual < 0 ? -m : m;
    d = m * qstep;
    if (d > 32767)
      d = 32767;
    dequant = residual < 0 ? -d : d;
    e = magnitude - d;
    distortion = e * e;
    rate = (m == 0) ? 0 : 2 * floor_log2(m) + 2;
  endfunction

  function automatic longint coef_at(logic [127:0] row, int j);
    logic signed [15:0] value;
    value = row[16 * j +: 16];
    return longint'(value);
  endfunction

  // Scratch tile shared by the shaping step and the scoreboard
  logic [127:0] tile_coef [TILE_ROWS];
  logic [127:0] tile_old [TILE_ROWS];
  logic [111:0] tile_levels [TILE_ROWS];
  logic [127:0] tile_new [TILE_ROWS];
  logic [63:0]  tile_ts;
  bit           tile_refresh;
  longint       tile_diff;

  function automatic void evaluate_tile(logic [68:0] param, bit header_force, bit bias_given, logic [15:0] bias);
    longint qstep;
    longint qrecip;
    longint rounding;
    longint lambda;
    longint j_intra [TILE_TUS];
    longint j_temporal [TILE_TUS];
    longint d_intra [TILE_TUS];
    longint d_temporal [TILE_TUS];
    longint r_intra [TILE_TUS];
    longint r_temporal [TILE_TUS];
    longint q_intra [TILE_ROWS][8];
    longint q_temporal [TILE_ROWS][8];
    longint dq_intra [TILE_ROWS][8];
    longint dq_temporal [TILE_ROWS][8];
    longint j_ref;
    longint j_keep;
    longint level;
    longint dequant;
    longint distortion;
    longint rate;
    bit force_any;
    bit take_temporal;
    logic [13:0] level_bits;
    logic [15:0] value_bits;

    qstep = longint'(param[11:0]);
    qrecip = longint'(param[27:12]);
    rounding = longint'(param[35:28]);
    lambda = longint'(param[51:36]);
    if (!bias_given)
      bias = param[67:52];
    force_any = header_force | param[68];

    for (int t = 0; t < TILE_TUS; t++) begin
      d_intra[t] = 0;
      d_temporal[t] = 0;
      r_intra[t] = 0;
      r_temporal[t] = 0;
    end

    // both candidates per coefficient
    for (int r = 0; r < TILE_ROWS; r++) begin
      for (int j = 0; j < 8; j++) begin
        longint c;
        longint b;
        c = coef_at(tile_coef[r], j);
        b = coef_at(tile_old[r], j);
        quantize(c, qstep, qrecip, rounding, level, dequant, distortion, rate);
        q_intra[r][j] = level;
        dq_intra[r][j] = dequant;
        d_intra[r / 2] += distortion;
        r_intra[r / 2] += rate;
        quantize(sat16(c - b), qstep, qrecip, rounding, level, dequant, distortion, rate);
        q_temporal[r][j] = level;
        dq_temporal[r][j] = dequant;
        d_temporal[r / 2] += distortion;
        r_temporal[r / 2] += rate;
      end
    end

    // TU costs and tile decision
    j_ref = 0;
    j_keep = 0;
    for (int t = 0; t < TILE_TUS; t++) begin
      j_intra[t] = d_intra[t] + lambda * r_intra[t];
      j_temporal[t] = d_temporal[t] + lambda * r_temporal[t];
      j_ref += j_intra[t];
      j_keep += (j_temporal[t] < j_intra[t]) ? j_temporal[t] : j_intra[t];
    end
    tile_diff = j_ref - j_keep;
    tile_refresh = force_any || (tile_diff <= (longint'(bias) << 8));
    for (int t = 0; t < TILE_TUS; t++)
      tile_ts[t] = !tile_refresh && (j_temporal[t] < j_intra[t]);

    // chosen levels and rebuilt buffer
    for (int r = 0; r < TILE_ROWS; r++) begin
      take_temporal = tile_ts[r / 2];
      for (int j = 0; j < 8; j++) begin
        level_bits = take_temporal ? 14'(q_temporal[r][j]) : 14'(q_intra[r][j]);
        value_bits = take_temporal ? 16'(sat16(coef_at(tile_old[r], j) + dq_temporal[r][j])) : 16'(dq_intra[r][j]);
        tile_levels[r][14 * j +: 14] = level_bits;
        tile_new[r][16 * j +: 16] = value_bits;
      end
    end
  endfunction

  // Run-length words and tokens

  localparam logic [31:0] EMPTY_WORD = 32'h8000_0000;

  function automatic logic [31:0] run_word(bit symbol, int length);
    return {2'b00, symbol, 9'd0, 20'(length)};
  endfunction

  function automatic logic [31:0] lit_word(logic [63:0] bits, int start, int count);
    logic [23:0] field;
    field = '0;
    for (int i = 0; i < count; i++)
      field[i] = bits[start + i];
    return {2'b01, 1'b0, 5'(count), field};
  endfunction

  function automatic logic [23:0] make_token(int pos, bit symbol, int length);
    return {1'b1, 2'(pos), (length == 0) ? 1'b0 : symbol, 20'(length)};
  endfunction

  // Segment words of one entry, with the open run carried in and out
  logic [31:0] seg_words [$];

  function automatic void segment(logic [63:0] ts, bit skip, bit close_picture, inout bit symbol, inout int length);
    int first;
    int last_start;
    seg_words.delete();
    if (!skip) begin
      if (length == 0)
        symbol = ts[0];
      first = TILE_TUS;
      for (int i = TILE_TUS - 1; i >= 0; i--)
        if (ts[i] != symbol)
          first = i;
      if (first == TILE_TUS) begin
        length = length + TILE_TUS;
      end else begin
        seg_words.push_back(run_word(symbol, length + first));
        last_start = first;
        for (int i = first + 1; i < TILE_TUS; i++)
          if (ts[i] != ts[i - 1])
            last_start = i;
        for (int start = first; start < last_start; start += 24)
          seg_words.push_back(lit_word(ts, start, (last_start - start > 24) ? 24 : last_start - start));
        symbol = ts[last_start];
        length = TILE_TUS - last_start;
      end
    end
    if (close_picture) begin
      if (length > 0)
        seg_words.push_back(run_word(symbol, length));
      length = 0;
    end
    if (length == 0)
      symbol = 1'b0;
    if (seg_words.size() == 0)
      seg_words.push_back(EMPTY_WORD);
  endfunction

  // The three other slices, as TU bits of a virtual tile per step
  bit ring_symbol;
  int ring_length;

  function automatic void virtual_slice(int pos, bit last_of_picture);
    logic [63:0] bits;
    bit skip;
    int kind;
    skip = chance(virtual_skip_pct);
    kind = pick(0, 4);
    if (test_name == "all_temporal")
      kind = 1;
    case (kind)
      0: bits = '0;
      1: bits = '1;
      2: bits = {rnd(), rnd()};
      default: begin
        bits[0] = rnd() % 2 == 1;
        for (int i = 1; i < TILE_TUS; i++)
          bits[i] = chance(8) ? !bits[i - 1] : bits[i - 1];
      end
    endcase
    if (test_name == "all_temporal")
      skip = 0;
    segment(bits, skip, pos == 3 && last_of_picture, ring_symbol, ring_length);
  endfunction

  // Frame store: committed rows, and the scoreboard's own view of them

  logic [127:0] fs_mem [int];
  logic [127:0] ref_mem [int];
  bit           fs_known_tile [int];
  int           init_profile;

  function automatic logic [15:0] random_coef(int profile);
    case (profile)
      0: return 16'(pick(-2000, 2000));
      1: begin
        case (pick(0, 5))
          0: return 16'h7fff;
          1: return 16'h8000;
          2: return 16'h8001;
          3: return 16'(pick(-3, 3));
          default: return 16'(rnd());
        endcase
      end
      2: return 16'(pick(-200, 200));
      default: return 16'(pick(1, 3000) * (chance(50) ? 1 : -1));
    endcase
  endfunction

  // First touch of a tile fills both views alike
  function automatic void touch_tile(int tile);
    int profile;
    logic [127:0] row;
    if (fs_known_tile.exists(tile))
      return;
    fs_known_tile[tile] = 1;
    if (case_mode) begin
      for (int r = 0; r < TILE_ROWS; r++)
        if (!fs_mem.exists(tile * TILE_ROWS + r))
          fail($sformatf("tile %0d is not in the case's frame store", tile));
      return;
    end
    profile = (init_profile >= 0) ? init_profile : pick(0, 3);
    for (int r = 0; r < TILE_ROWS; r++) begin
      for (int j = 0; j < 8; j++)
        row[16 * j +: 16] = random_coef(profile);
      fs_mem[tile * TILE_ROWS + r] = row;
      ref_mem[tile * TILE_ROWS + r] = row;
    end
  endfunction

  // Expected outputs, in order

  typedef struct packed {
    logic [111:0] data;
    logic         last;
  } level_beat_t;

  typedef struct packed {
    logic [19:0]  tile;
    logic [127:0] data;
    logic         last;
  } write_row_t;

  typedef struct packed {
    logic [31:0] word;
    logic        last;
  } tsr_word_t;

  typedef struct packed {
    logic [3:0] data;
    logic       is_tile;
    int         entry;
  } rfr_entry_t;

  level_beat_t exp_lvl [$];
  write_row_t  exp_wr [$];
  tsr_word_t   exp_tsr [$];
  rfr_entry_t  exp_rfr [$];
  logic [23:0] tok_in [$];
  logic [23:0] tok_out [$];
  int          tiles_expected;
  int          skips_expected;
  int          refreshes_expected;
  int          temporal_tus_expected;

  // Beat framing, as the slice must see it

  typedef struct packed {
    logic [159:0] data;
    logic [68:0]  param;
    logic         err;
    logic         tile_end;
    int           entry;
    logic [2:0]   name_valid;
    logic [19:0]  name0;
    logic [19:0]  name1;
    logic [19:0]  name2;
  } wire_beat_t;

  wire_beat_t   wire_q [$];
  bit           frame_busy;
  int           frame_count;
  logic [159:0] frame_beats [TILE_ROWS];
  logic [68:0]  frame_param;
  int           entry_count;
  bit           entry_pos_from_case;

  // Params per entry in case mode
  logic [68:0]  case_param [MAX_CASE_ENTRIES];
  logic [23:0]  case_run_in [MAX_CASE_ENTRIES];

  // Expectations of one finished entry
  function automatic void score_entry(bit skip, logic [159:0] header0, logic [159:0] header1, logic [68:0] param);
    int   pos;
    bit   fop;
    bit   lop;
    bit   symbol;
    int   length;
    int   tile;
    logic [23:0] token;
    rfr_entry_t rfr_item;

    if (skip) begin
      fop = header0[128 + 19];
      lop = header0[128 + 18];
    end else begin
      fop = header1[128 + 28];
      lop = header1[128 + 27];
      tile = int'(header0[147:128]);
      touch_tile(tile);
      for (int r = 0; r < TILE_ROWS; r++) begin
        tile_coef[r] = frame_beats[r][127:0];
        tile_old[r] = ref_mem[tile * TILE_ROWS + r];
      end
      evaluate_tile(param, header1[128 + 26], 1'b0, 16'd0);
      for (int r = 0; r < TILE_ROWS; r++) begin
        exp_lvl.push_back('{data: tile_levels[r], last: r == TILE_ROWS - 1});
        exp_wr.push_back('{tile: 20'(tile), data: tile_new[r], last: r == TILE_ROWS - 1});
        ref_mem[tile * TILE_ROWS + r] = tile_new[r];
      end
      tiles_expected++;
      refreshes_expected += tile_refresh;
      temporal_tus_expected += $countones(tile_ts);
    end
    if (skip)
      skips_expected++;

    // ring: token in, own segment, token out
    if (entry_pos_from_case) begin
      token = case_run_in[entry_count];
      pos = int'(token[22:21]);
      symbol = token[20];
      length = int'(token[19:0]);
    end else begin
      pos = position;
      for (int p = 0; p < pos; p++)
        virtual_slice(p, lop);
      token = make_token(pos, ring_symbol, ring_length);
      symbol = ring_symbol;
      length = ring_length;
    end
    tok_in.push_back(token);
    segment(tile_ts & {64{!skip}}, skip, pos == 3 && lop, symbol, length);
    for (int i = 0; i < seg_words.size(); i++)
      exp_tsr.push_back('{word: seg_words[i], last: i == seg_words.size() - 1});
    tok_out.push_back(make_token((pos + 1) % 4, symbol, length));
    if (!entry_pos_from_case) begin
      ring_symbol = symbol;
      ring_length = length;
      for (int p = pos + 1; p < 4; p++)
        virtual_slice(p, lop);
    end

    rfr_item.data = {fop, lop, skip, skip ? 1'b0 : tile_refresh};
    rfr_item.is_tile = !skip;
    rfr_item.entry = entry_count;
    exp_rfr.push_back(rfr_item);
    entry_count++;
  endfunction

  function automatic logic [68:0] entry_param(logic [68:0] beat_param);
    if (case_mode)
      return case_param[entry_count];
    return beat_param;
  endfunction

  // One beat through the framing rules
  function automatic wire_beat_t frame_beat(logic [159:0] data, logic [68:0] param);
    wire_beat_t item;
    logic [31:0] sb;
    sb = data[159:128];
    item = '0;
    item.data = data;
    item.param = param;
    item.entry = -1;
    if (!frame_busy) begin
      if (!sb[31]) begin
        item.err = 1'b1;
      end else if (sb[30] && sb[29]) begin
        item.entry = entry_count;
        item.param = entry_param(param);
        score_entry(1'b1, data, data, item.param);
      end else begin
        frame_busy = 1'b1;
        frame_beats[0] = data;
        frame_param = entry_param(param);
        item.param = frame_param;
        frame_count = 1;
        item.err = sb[30];
        item.name_valid[0] = 1'b1;
        item.name0 = sb[19:0];
      end
    end else begin
      item.err = sb[31] || ((frame_count == TILE_ROWS - 1) ? !sb[30] : sb[30]);
      frame_beats[frame_count] = data;
      if (frame_count == 1 && sb[29]) begin
        item.name_valid[1] = 1'b1;
        item.name1 = sb[19:0];
      end
      if (frame_count == 2 && sb[29]) begin
        item.name_valid[2] = 1'b1;
        item.name2 = sb[19:0];
      end
      frame_count++;
      if (frame_count == TILE_ROWS) begin
        frame_busy = 1'b0;
        item.tile_end = 1'b1;
        item.entry = entry_count;
        score_entry(1'b0, frame_beats[0], frame_beats[1], frame_param);
      end
    end
    return item;
  endfunction

  function automatic void push_beat(logic [159:0] data, logic [68:0] param);
    wire_q.push_back(frame_beat(data, param));
  endfunction

  // Stream generation

  typedef struct packed {
    logic        skip;
    logic [19:0] tile;
    logic [5:0]  channel;
    logic [1:0]  plane;
    logic        parity;
    logic        fop;
    logic        lop;
    logic [68:0] param;
  } plan_t;

  plan_t plan [$];
  int    channel_count;
  int    channel_id [4];
  int    channel_plane [4];
  int    channel_base [4];
  int    channel_tiles [4];
  int    channel_steps [4];
  bit    channel_parity [4];
  int    step_counter;

  function automatic logic [68:0] random_param_set();
    logic [68:0] param;
    int qstep;
    int qrecip;
    case (pick(0, 5))
      0: qstep = 1;
      1: qstep = pick(2, 8);
      2: qstep = pick(9, 64);
      3: qstep = pick(65, 4095);
      4: qstep = 4095;
      default: qstep = pick(16, 512);
    endcase
    qrecip = (65536 + qstep / 2) / qstep;
    if (qrecip > 65535)
      qrecip = 65535;
    if (chance(15))
      qrecip = int'(rnd() % 65536);
    param = '0;
    param[11:0] = 12'(qstep);
    param[27:12] = 16'(qrecip);
    param[35:28] = 8'(chance(20) ? (chance(50) ? 0 : 255) : pick(0, 255));
    case (pick(0, 3))
      0: param[51:36] = 16'd0;
      1: param[51:36] = 16'(pick(1, 64));
      2: param[51:36] = 16'(pick(65, 4000));
      default: param[51:36] = 16'(rnd());
    endcase
    param[67:52] = 16'(pick(0, 3) == 0 ? 0 : rnd() % 4096);
    if (test_name == "all_temporal") begin
      param[11:0] = 12'(pick(1, 64));
      param[27:12] = 16'((65536 + 32) / int'(param[11:0]));
      if (param[27:12] == 16'd0)
        param[27:12] = 16'hffff;
      param[51:36] = 16'(pick(1, 200));
      param[67:52] = 16'(pick(0, 3));
    end
    return param;
  endfunction

  // Planned entries of one phase: pictures of the run's channels in turn
  function automatic void plan_phase();
    int picture;
    int c;
    plan_t item;
    logic [68:0] set_param [2];
    plan.delete();
    picture = 0;
    while (plan.size() < entries_per_phase) begin
      c = picture % channel_count;
      set_param[0] = random_param_set();
      set_param[1] = random_param_set();
      for (int s = 0; s < channel_steps[c]; s++) begin
        item = '0;
        item.skip = (s >= channel_tiles[c]);
        item.tile = 20'(channel_base[c] + s);
        item.channel = 6'(channel_id[c]);
        item.plane = 2'(channel_plane[c]);
        item.parity = channel_parity[c];
        item.fop = (s == 0);
        item.lop = (s == channel_steps[c] - 1);
        item.param = set_param[channel_parity[c]];
        plan.push_back(item);
      end
      channel_parity[c] = !channel_parity[c];
      picture++;
    end
  endfunction

  // Coefficients of one planned tile, shaped against the buffer it will meet
  function automatic void shape_tile(int tile, int kind);
    int tu_kind;
    longint b;
    longint c;
    touch_tile(tile);
    for (int r = 0; r < TILE_ROWS; r++) begin
      tile_old[r] = ref_mem[tile * TILE_ROWS + r];
      if (r % 2 == 0)
        tu_kind = (kind == 3) ? pick(0, 5) : kind;
      for (int j = 0; j < 8; j++) begin
        b = coef_at(tile_old[r], j);
        case (tu_kind)
          0: c = b;
          1: c = sat16(b + longint'(pick(-40, 40)));
          2: c = longint'(pick(-300, 300));
          4: c = coef_at({8{random_coef(1)}}, 0);
          5: c = 0;
          default: c = longint'($signed(16'(rnd())));
        endcase
        tile_coef[r][16 * j +: 16] = 16'(c);
      end
    end
  endfunction

  function automatic logic [159:0] tile_beat(plan_t item, int r, logic [19:0] next1, bit next1_valid,
                                             logic [19:0] next2, bit next2_valid, int step, bit header_force);
    logic [31:0] sb;
    sb = '0;
    if (r == 0) begin
      sb[31] = 1'b1;
      sb[28] = item.parity;
      sb[27:26] = item.plane;
      sb[25:20] = item.channel;
      sb[19:0] = item.tile;
    end else if (r == 1) begin
      sb[29] = next1_valid;
      sb[28] = item.fop;
      sb[27] = item.lop;
      sb[26] = header_force;
      sb[25:20] = 6'(step);
      sb[19:0] = next1_valid ? next1 : 20'd0;
    end else if (r == 2) begin
      sb[29] = next2_valid;
      sb[19:0] = next2_valid ? next2 : 20'd0;
    end else if (r == TILE_ROWS - 1) begin
      sb[30] = 1'b1;
    end else if (sideband_noise) begin
      sb[29:0] = 30'(rnd());
    end
    return {sb, tile_coef[r]};
  endfunction

  function automatic logic [68:0] noise_param();
    return {5'(rnd()), rnd(), rnd()};
  endfunction

  // A tile that no channel of the run ever sends
  function automatic logic [19:0] phantom_tile();
    return 20'(channel_base[pick(0, channel_count - 1)] + pick(40, 55));
  endfunction

  // Wrong hints are allowed by the interface. They may cost time but must not change a result.
  function automatic void mislead_hints(int e, inout logic [19:0] next_tile [2], inout bit next_valid [2]);
    logic [19:0] swap_tile;
    bit swap_valid;
    int later;
    hints_misled++;
    case (pick(0, 6))
      0: next_valid[0] = 0;
      1: begin
        next_valid[0] = 0;
        next_valid[1] = 0;
      end
      2: begin
        next_tile[0] = phantom_tile();
        next_valid[0] = 1;
      end
      3: begin
        next_tile[1] = phantom_tile();
        next_valid[1] = 1;
      end
      4: begin
        swap_tile = next_tile[0];
        swap_valid = next_valid[0];
        next_tile[0] = next_tile[1];
        next_valid[0] = next_valid[1];
        next_tile[1] = swap_tile;
        next_valid[1] = swap_valid;
      end
      // the tile itself, whose own fetch must wait for its write-back to land
      5: begin
        later = pick(0, 1);
        next_tile[later] = plan[e].tile;
        next_valid[later] = 1;
      end
      default: begin
        later = pick(e + 3, e + 8);
        next_tile[1] = (later < plan.size() && !plan[later].skip) ? plan[later].tile : phantom_tile();
        next_valid[1] = 1;
      end
    endcase
  endfunction

  // Beats of one phase, with their expectations
  function automatic void generate_phase();
    plan_t item;
    int kind;
    int defect;
    int defect_beat;
    int short_length;
    int clean_left;
    bit header_force;
    logic [19:0] next_tile [2];
    bit next_valid [2];
    logic [68:0] param;
    logic [159:0] data;
    logic [31:0] sb;

    plan_phase();
    clean_left = 0;
    for (int e = 0; e < plan.size(); e++) begin
      item = plan[e];

      // hints: the next two tiles of the port
      next_valid[0] = 0;
      next_valid[1] = 0;
      next_tile[0] = '0;
      next_tile[1] = '0;
      if (hints_enabled) begin
        int found;
        found = 0;
        for (int k = e + 1; k < plan.size() && found < 2; k++)
          if (!plan[k].skip) begin
            next_tile[found] = plan[k].tile;
            next_valid[found] = 1;
            found++;
          end
        if (chance(wrong_hint_pct))
          mislead_hints(e, next_tile, next_valid);
      end

      // forced refresh from the spine or the header, now and then
      param = item.param;
      param[68] = chance(4);
      header_force = chance(4);
      if (test_name == "all_temporal") begin
        param[68] = 1'b0;
        header_force = 1'b0;
      end

      // idle garbage that the slice must discard
      if (malformed && chance(20)) begin
        int count;
        count = pick(1, 4);
        for (int k = 0; k < count; k++) begin
          data = {1'b0, 31'(rnd()), rnd(), rnd(), rnd(), rnd()};
          push_beat(data, noise_param());
        end
      end

      if (item.skip) begin
        sb = '0;
        sb[31:29] = 3'b111;
        sb[28] = item.parity;
        sb[27:26] = item.plane;
        sb[25:20] = item.channel;
        sb[19] = item.fop;
        sb[18] = item.lop;
        sb[5:0] = 6'(step_counter);
        push_beat({sb, rnd(), rnd(), rnd(), rnd()}, param);
        step_counter++;
        clean_left = (clean_left > 0) ? clean_left - 1 : 0;
        continue;
      end

      // coefficients and a bias at the refresh boundary for some tiles
      kind = pick(0, 6);
      if (test_name == "all_temporal")
        kind = 0;
      shape_tile(int'(item.tile), kind);
      if (chance(30) && test_name != "all_temporal") begin
        longint boundary;
        evaluate_tile(param, 1'b0, 1'b1, 16'd0);
        boundary = (tile_diff + 255) / 256;
        if (chance(50))
          boundary = boundary - 1;
        if (boundary >= 0 && boundary <= 65535)
          param[67:52] = 16'(boundary);
      end

      // framing defects
      defect = 0;
      if (malformed && clean_left == 0 && e < plan.size() - 3 && chance(45))
        defect = pick(1, 5);
      // a skip marker inside a tile stays off beats 1 and 2, where its valid bit would read as a hint
      defect_beat = pick((defect == 5) ? 3 : 1, TILE_ROWS - 2);
      short_length = pick(3, TILE_ROWS - 8);
      if (defect != 0)
        clean_left = 2;
      else if (clean_left > 0)
        clean_left--;

      for (int r = 0; r < TILE_ROWS; r++) begin
        data = tile_beat(item, r, next_tile[0], next_valid[0], next_tile[1], next_valid[1], step_counter, header_force);
        case (defect)
          2: if (r == defect_beat) data[159] = 1'b1;
          3: if (r == defect_beat) data[158] = 1'b1;
          4: if (r == TILE_ROWS - 1) data[158] = 1'b0;
          5: if (r == defect_beat) data[159:157] = 3'b111;
          default: ;
        endcase
        push_beat(data, (r == 0) ? param : noise_param());
        if (defect == 1 && r == short_length - 1)
          break;
      end
      step_counter++;
    end
  endfunction

  // Run profiles
  function automatic void setup_channels();
    int base;
    base = pick(0, 4000) * 256;
    case (test_name)
      "one_tile": channel_count = 1;
      "all_temporal": channel_count = 2;
      default: channel_count = pick(2, 3);
    endcase
    for (int c = 0; c < channel_count; c++) begin
      channel_id[c] = (c * 17 + pick(0, 15)) % 48;
      channel_plane[c] = pick(0, 2);
      channel_base[c] = base + c * 64 + pick(0, 8);
      channel_tiles[c] = pick(1, 4);
      channel_steps[c] = channel_tiles[c] + (chance(15) ? 1 : 0);
      channel_parity[c] = rnd() % 2 == 1;
      if (test_name == "one_tile") begin
        channel_tiles[c] = 1;
        channel_steps[c] = 1;
      end
      if (test_name == "all_temporal")
        channel_steps[c] = channel_tiles[c];
      if (test_name == "unequal_bands") begin
        channel_tiles[c] = (c == 0) ? pick(2, 4) : pick(0, 2);
        channel_steps[c] = channel_tiles[c] + pick(1, 2);
      end
    end
  endfunction

  // Case files

  logic [31:0]  case_meta [16];
  logic [159:0] case_ing [MAX_CASE_BEATS];
  logic [543:0] case_fs [MAX_CASE_LINES];
  logic [159:0] case_wr [MAX_CASE_BEATS];
  logic [111:0] case_lvl [MAX_CASE_BEATS];
  logic [32:0]  case_tsr [MAX_CASE_WORDS];
  logic [3:0]   case_rfr [MAX_CASE_ENTRIES];
  logic [23:0]  case_run_out [MAX_CASE_ENTRIES];

  function automatic void load_case();
    string folder;
    int beats;
    int entries;
    int rows;
    int words;
    int lines;
    int tile;
    int line;
    folder = $sformatf("tests/cases/slice_%s_%0d", case_name, band);
    for (int i = 0; i < 16; i++)
      case_meta[i] = 32'hffff_ffff;
    $readmemh({folder, "/meta.hex"}, case_meta);
    beats = int'(case_meta[1]);
    entries = int'(case_meta[2]);
    rows = int'(case_meta[4]);
    words = int'(case_meta[5]);
    lines = int'(case_meta[6]);
    if (case_meta[0] === 32'hffff_ffff || beats > MAX_CASE_BEATS || entries > MAX_CASE_ENTRIES
        || rows > MAX_CASE_BEATS || words > MAX_CASE_WORDS || lines > MAX_CASE_LINES || beats <= 0) begin
      fail($sformatf("case %s cannot be read or is too large", folder));
      return;
    end
    $readmemh({folder, "/ing.hex"}, case_ing, 0, beats - 1);
    $readmemh({folder, "/param.hex"}, case_param, 0, entries - 1);
    $readmemh({folder, "/run_in.hex"}, case_run_in, 0, entries - 1);
    $readmemh({folder, "/run_out.hex"}, case_run_out, 0, entries - 1);
    $readmemh({folder, "/rfr.hex"}, case_rfr, 0, entries - 1);
    $readmemh({folder, "/fs_init.hex"}, case_fs, 0, lines - 1);
    if (rows > 0) begin
      $readmemh({folder, "/wr.hex"}, case_wr, 0, rows - 1);
      $readmemh({folder, "/lvl.hex"}, case_lvl, 0, rows - 1);
    end
    $readmemh({folder, "/tsr.hex"}, case_tsr, 0, words - 1);

    // frame store from the case's lines
    for (int i = 0; i < lines; i++) begin
      tile = int'(case_fs[i][543:512]) / 32;
      line = int'(case_fs[i][543:512]) % 32;
      for (int k = 0; k < 4; k++) begin
        fs_mem[tile * TILE_ROWS + line * 4 + k] = case_fs[i][128 * k +: 128];
        ref_mem[tile * TILE_ROWS + line * 4 + k] = case_fs[i][128 * k +: 128];
      end
    end

    // the bench's own expectations, then agreement with the case's
    for (int i = 0; i < beats; i++)
      push_beat(case_ing[i], noise_param());
    if (entry_count != entries || exp_lvl.size() != rows || exp_tsr.size() != words || frame_busy)
      fail($sformatf("case %s: scoreboard framed %0d entries, %0d rows, %0d words; case has %0d, %0d, %0d",
                     folder, entry_count, exp_lvl.size(), exp_tsr.size(), entries, rows, words));
    for (int i = 0; i < entries && i < entry_count; i++) begin
      if (exp_rfr[i].data !== case_rfr[i])
        fail($sformatf("case entry %0d: scoreboard rfr %h, case %h", i, exp_rfr[i].data, case_rfr[i]));
      if (tok_out[i] !== case_run_out[i])
        fail($sformatf("case entry %0d: scoreboard run_out %h, case %h", i, tok_out[i], case_run_out[i]));
    end
    for (int i = 0; i < rows && i < exp_lvl.size(); i++) begin
      if (exp_lvl[i].data !== case_lvl[i])
        fail($sformatf("case level beat %0d: scoreboard %h, case %h", i, exp_lvl[i].data, case_lvl[i]));
      if ({12'd0, exp_wr[i].tile, exp_wr[i].data} !== case_wr[i])
        fail($sformatf("case written row %0d: scoreboard %h, case %h", i, {exp_wr[i].tile, exp_wr[i].data}, case_wr[i]));
    end
    for (int i = 0; i < words && i < exp_tsr.size(); i++)
      if ({exp_tsr[i].last, exp_tsr[i].word} !== case_tsr[i])
        fail($sformatf("case tsr word %0d: scoreboard %h, case %h", i, {exp_tsr[i].last, exp_tsr[i].word}, case_tsr[i]));
    $display("NOTE case %s: %0d beats, %0d entries, %0d tiles, scoreboard agrees: %s",
             folder, beats, entries, tiles_expected, (error_count == 0) ? "yes" : "no");
  endfunction

  // Spine state during a run

  typedef struct packed {
    logic [127:0] data;
    longint       due;
  } fetch_row_t;

  typedef struct packed {
    logic [19:0] tile;
    int          stage;
    longint      due;
  } landing_t;

  bit         in_reset;
  int         reset_cycles;
  int         phase;
  int         beats_taken;
  fetch_row_t fetch_rows [$];
  longint     next_line_slot;
  longint     last_line_due;
  int         line_latency;
  landing_t   landings [$];
  logic [127:0] stage_mem [int];
  int         stage_count;
  int         stage_rows;
  int         hold_count [int];
  bit         known_tile [int];
  int         unclaimed_fetches [int];
  int         writes_open [int];
  int         hints_misled;
  int         fetches_unused;
  longint     last_landed;
  int         err_expected;
  int         err_seen;
  int         tok_index;
  bit         token_at_slice;
  longint     token_due;
  longint     tail_accept [int];
  bit         tail_clear [int];
  bit         rfr_head_seen;
  longint     rfr_stall_since;
  int         rfr_taken;
  int         max_latency;
  int         latency_counted;
  int         latency_skipped;
  longint     last_progress;
  int         resets_done;
  int         resets_with_rows;
  bit         sink_burst;
  int         fetches;

  // Previous-cycle outputs for the handshake rules
  logic         prev_fetch_hold;
  logic [19:0]  prev_fetch_tile;
  logic         prev_wr_hold;
  logic [148:0] prev_wr;
  logic         prev_lvl_hold;
  logic [112:0] prev_lvl;
  logic         prev_tsr_hold;
  logic [32:0]  prev_tsr;
  logic         prev_rfr_hold;
  logic [3:0]   prev_rfr;

  function automatic void clear_expectations();
    wire_q.delete();
    exp_lvl.delete();
    exp_wr.delete();
    exp_tsr.delete();
    exp_rfr.delete();
    tok_in.delete();
    tok_out.delete();
    frame_busy = 0;
    frame_count = 0;
    entry_count = 0;
    ring_symbol = 0;
    ring_length = 0;
    beats_taken = 0;
    err_expected = 0;
    err_seen = 0;
    tok_index = 0;
    token_at_slice = 0;
    token_due = 0;
    tail_accept.delete();
    tail_clear.delete();
    rfr_head_seen = 0;
    rfr_taken = 0;
    prev_fetch_hold = 0;
    prev_wr_hold = 0;
    prev_lvl_hold = 0;
    prev_tsr_hold = 0;
    prev_rfr_hold = 0;
  endfunction

  // The spine's part of a core reset: old rows and pending writes are dropped
  function automatic void spine_reset();
    fetch_rows.delete();
    landings.delete();
    stage_mem.delete();
    stage_rows = 0;
    foreach (unclaimed_fetches[tile])
      fetches_unused += unclaimed_fetches[tile];
    unclaimed_fetches.delete();
    hold_count.delete();
    known_tile.delete();
    writes_open.delete();
    ref_mem = fs_mem;
  endfunction

  function automatic void start_phase();
    clear_expectations();
    if (case_mode)
      load_case();
    else
      generate_phase();
    // the reset run sends the first token with the first beat, in the first cycle after release
    if (test_name == "reset_min")
      token_due = cycle;
    else
      token_due = cycle + longint'(pick(1, token_delay_max));
    $display("NOTE phase %0d: %0d beats, %0d entries, %0d tiles in all phases so far, position %0d", phase,
             wire_q.size(), entry_count, tiles_expected, int'(tok_in.size() > 0 ? int'(tok_in[0][22:21]) : position));
  endfunction

  // Checks at each clock edge

  function automatic void check_quiet();
    if (ing_ready !== 1'b0 || fsl_fetch_valid !== 1'b0 || fsl_wr_valid !== 1'b0 || lvl_valid !== 1'b0
        || tsr_valid !== 1'b0 || rfr_valid !== 1'b0 || run_out[23] !== 1'b0 || err_frame !== 1'b0)
      fail("a port is active while the slice is in reset");
  endfunction

  function automatic void sample_ingress();
    wire_beat_t item;
    if (!(ing_valid && ing_ready))
      return;
    if (beats_taken >= wire_q.size()) begin
      fail("beat accepted with none offered");
      return;
    end
    item = wire_q[beats_taken];
    beats_taken++;
    last_progress = cycle;
    if (item.err)
      err_expected++;
    if (item.name_valid[0])
      known_tile[int'(item.name0)] = 1;
    if (item.name_valid[1])
      known_tile[int'(item.name1)] = 1;
    if (item.name_valid[2])
      known_tile[int'(item.name2)] = 1;
    if (verbose && (item.entry >= 0 || item.name_valid[0]))
      $display("TRACE %0d beat %0d taken: entry %0d ends %b, names %b %0d %0d %0d, err %b", cycle, beats_taken - 1,
               item.entry, item.tile_end, item.name_valid, item.name0, item.name1, item.name2, item.err);
    if (item.tile_end) begin
      tail_accept[item.entry] = cycle;
      tail_clear[item.entry] = (rfr_taken == item.entry);
    end
  endfunction

  function automatic void sample_fetch();
    int tile;
    int latency;
    longint line_request;
    longint line_due;
    if (prev_fetch_hold && (fsl_fetch_valid !== 1'b1 || fsl_fetch_tile !== prev_fetch_tile))
      fail("fsl_fetch request changed before it was accepted");
    prev_fetch_hold = fsl_fetch_valid && !fsl_fetch_ready;
    prev_fetch_tile = fsl_fetch_tile;
    if (!(fsl_fetch_valid && fsl_fetch_ready))
      return;
    tile = int'(fsl_fetch_tile);
    fetches++;
    last_progress = cycle;
    if (!known_tile.exists(tile))
      fail($sformatf("fetch of tile %0d, which no header or hint has named", tile));
    if (wrong_hint_pct == 0) begin
      if (hold_count.exists(tile) && hold_count[tile] != 0)
        fail($sformatf("fetch of tile %0d while a slot still holds it (no landed report yet)", tile));
      hold_count[tile] = hold_count.exists(tile) ? hold_count[tile] + 1 : 1;
    end else begin
      if (writes_open.exists(tile) && writes_open[tile] != 0)
        fail($sformatf("fetch of tile %0d while its written rows have not landed", tile));
      unclaimed_fetches[tile] = unclaimed_fetches.exists(tile) ? unclaimed_fetches[tile] + 1 : 1;
    end
    if (verbose)
      $display("TRACE %0d fetch tile %0d", cycle, tile);
    touch_tile(tile);

    // rows in request order: one line each 4 cycles, latency per line
    line_request = (next_line_slot > cycle) ? next_line_slot : cycle;
    for (int line = 0; line < 32; line++) begin
      if (latency_mode == "jump") begin
        if (chance(12))
          line_latency = (line_latency == 8) ? 64 : 8;
        latency = line_latency;
      end else if (latency_mode == "random") begin
        latency = pick(8, 64);
      end else begin
        latency = fixed_latency;
      end
      line_due = line_request + longint'(latency);
      if (line_due <= last_line_due)
        line_due = last_line_due + 1;
      last_line_due = line_due;
      for (int k = 0; k < 4; k++)
        fetch_rows.push_back('{data: fs_mem[tile * TILE_ROWS + line * 4 + k], due: line_due});
      line_request += 4;
    end
    next_line_slot = line_request;
  endfunction

  // With wrong hints a tile may be fetched and never used. The write-back of a
  // tile uses its latest fetch, because no fetch of a tile may leave while a slot
  // that will write it back holds it, and any earlier fetch since the last
  // write-back went unused.
  function automatic void claim_fetch(int tile);
    if (!unclaimed_fetches.exists(tile)) begin
      fail($sformatf("write-back of tile %0d with no fetch of it since its last write-back", tile));
      return;
    end
    fetches_unused += unclaimed_fetches[tile] - 1;
    unclaimed_fetches.delete(tile);
    writes_open[tile] = writes_open.exists(tile) ? writes_open[tile] + 1 : 1;
  endfunction

  function automatic void sample_write();
    write_row_t expected;
    if (prev_wr_hold && (fsl_wr_valid !== 1'b1 || {fsl_wr_tile, fsl_wr_data, fsl_wr_last} !== prev_wr))
      fail("fsl_wr row changed before it was accepted");
    prev_wr_hold = fsl_wr_valid && !fsl_wr_ready;
    prev_wr = {fsl_wr_tile, fsl_wr_data, fsl_wr_last};
    if (!(fsl_wr_valid && fsl_wr_ready))
      return;
    last_progress = cycle;
    if (exp_wr.size() == 0) begin
      fail($sformatf("unexpected fsl_wr row, tile %0d", fsl_wr_tile));
      return;
    end
    expected = exp_wr.pop_front();
    if (fsl_wr_tile !== expected.tile || fsl_wr_data !== expected.data || fsl_wr_last !== expected.last)
      fail($sformatf("fsl_wr row %0d of tile %0d: got tile %0d last %b data %h, expected tile %0d last %b data %h",
                     stage_rows, expected.tile, fsl_wr_tile, fsl_wr_last, fsl_wr_data, expected.tile,
                     expected.last, expected.data));
    if (stage_rows == 0 && wrong_hint_pct != 0)
      claim_fetch(int'(fsl_wr_tile));
    stage_mem[stage_count * TILE_ROWS + stage_rows] = fsl_wr_data;
    stage_rows++;
    if (verbose && stage_rows == 1)
      $display("TRACE %0d first written row of tile %0d", cycle, fsl_wr_tile);
    if (fsl_wr_last || stage_rows == TILE_ROWS) begin
      landings.push_back('{tile: fsl_wr_tile, stage: stage_count, due: cycle + longint'(pick(3, landed_delay_max))});
      stage_count++;
      stage_rows = 0;
    end
  endfunction

  function automatic void sample_levels();
    level_beat_t expected;
    if (prev_lvl_hold && (lvl_valid !== 1'b1 || {lvl_data, lvl_last} !== prev_lvl))
      fail("lvl beat changed before it was accepted");
    prev_lvl_hold = lvl_valid && !lvl_ready;
    prev_lvl = {lvl_data, lvl_last};
    if (!(lvl_valid && lvl_ready))
      return;
    last_progress = cycle;
    if (exp_lvl.size() == 0) begin
      fail("unexpected lvl beat");
      return;
    end
    expected = exp_lvl.pop_front();
    if (lvl_data !== expected.data || lvl_last !== expected.last)
      fail($sformatf("lvl beat: got last %b data %h, expected last %b data %h (%0d beats left)", lvl_last, lvl_data,
                     expected.last, expected.data, exp_lvl.size()));
  endfunction

  function automatic void sample_tsr();
    tsr_word_t expected;
    if (prev_tsr_hold && (tsr_valid !== 1'b1 || {tsr_data, tsr_last} !== prev_tsr))
      fail("tsr word changed before it was accepted");
    prev_tsr_hold = tsr_valid && !tsr_ready;
    prev_tsr = {tsr_data, tsr_last};
    if (!(tsr_valid && tsr_ready))
      return;
    last_progress = cycle;
    if (exp_tsr.size() == 0) begin
      fail($sformatf("unexpected tsr word %h", tsr_data));
      return;
    end
    expected = exp_tsr.pop_front();
    if (verbose)
      $display("TRACE %0d tsr %h last %b", cycle, tsr_data, tsr_last);
    if (tsr_data !== expected.word || tsr_last !== expected.last)
      fail($sformatf("tsr word: got %h last %b, expected %h last %b", tsr_data, tsr_last, expected.word, expected.last));
  endfunction

  function automatic void sample_rfr();
    rfr_entry_t expected;
    int latency;
    if (prev_rfr_hold && (rfr_valid !== 1'b1 || rfr_data !== prev_rfr))
      fail("rfr entry changed before it was accepted");
    prev_rfr_hold = rfr_valid && !rfr_ready;
    prev_rfr = rfr_data;
    if (!rfr_valid)
      return;
    if (exp_rfr.size() == 0) begin
      if (rfr_ready)
        fail($sformatf("unexpected rfr entry %h", rfr_data));
      return;
    end
    expected = exp_rfr[0];

    // latency: the entry rose at the previous edge
    if (!rfr_head_seen && expected.is_tile) begin
      if (!tail_accept.exists(expected.entry)) begin
        fail($sformatf("rfr entry of tile entry %0d before its last beat was accepted", expected.entry));
      end else begin
        latency = int'(cycle - 1 - tail_accept[expected.entry]);
        if (rfr_stall_since < tail_accept[expected.entry] && tail_clear[expected.entry]) begin
          latency_counted++;
          if (latency > max_latency)
            max_latency = latency;
          if (latency > LATENCY_BOUND)
            fail($sformatf("refresh latency of entry %0d is %0d cycles, bound %0d", expected.entry, latency,
                           LATENCY_BOUND));
        end else begin
          latency_skipped++;
        end
      end
    end
    rfr_head_seen = 1;
    if (!rfr_ready)
      return;
    last_progress = cycle;
    void'(exp_rfr.pop_front());
    if (verbose)
      $display("TRACE %0d rfr %h entry %0d", cycle, rfr_data, expected.entry);
    rfr_taken++;
    rfr_head_seen = 0;
    if (rfr_data !== expected.data)
      fail($sformatf("rfr entry %0d: got %h, expected %h", expected.entry, rfr_data, expected.data));
  endfunction

  function automatic void sample_ring();
    if (!run_out[23])
      return;
    last_progress = cycle;
    if (verbose)
      $display("TRACE %0d run_out %h", cycle, run_out);
    if (!token_at_slice) begin
      fail($sformatf("run_out token %h with no token held by the slice", run_out));
      return;
    end
    if (run_out !== tok_out[tok_index])
      fail($sformatf("run_out token of entry %0d: got %h, expected %h", tok_index, run_out, tok_out[tok_index]));
    token_at_slice = 0;
    tok_index++;
    token_due = cycle + longint'(pick(1, token_delay_max));
  endfunction

  function automatic void sample_errors();
    if (err_frame !== 1'b1)
      return;
    err_seen++;
    if (err_seen > err_expected)
      fail($sformatf("err_frame pulse %0d with only %0d malformed beats accepted", err_seen, err_expected));
  endfunction

  // Inputs for the next cycle

  function automatic void drive_idle();
    ing_valid <= 1'b0;
    ing_data <= {rnd(), rnd(), rnd(), rnd(), rnd()};
    ing_param <= noise_param();
    fsl_fetch_ready <= 1'b0;
    fsl_rd_valid <= 1'b0;
    fsl_rd_data <= {rnd(), rnd(), rnd(), rnd()};
    fsl_wr_ready <= 1'b0;
    fsl_landed <= 1'b0;
    lvl_ready <= 1'b0;
    tsr_ready <= 1'b0;
    rfr_ready <= 1'b0;
    run_in <= '0;
  endfunction

  function automatic bit sink_ready();
    if (sink_burst)
      return 1'b1;
    return !chance(sink_stall_pct);
  endfunction

  function automatic void drive_inputs(bit first_after_reset);
    bit rfr_now;
    landing_t landing;

    // ingress: hold a beat until taken
    if (!(ing_valid && !ing_ready)) begin
      if (beats_taken < wire_q.size() && (first_after_reset || !chance(ing_gap_pct))) begin
        ing_valid <= 1'b1;
        ing_data <= wire_q[beats_taken].data;
        ing_param <= wire_q[beats_taken].param;
      end else begin
        ing_valid <= 1'b0;
        ing_data <= {rnd(), rnd(), rnd(), rnd(), rnd()};
        ing_param <= noise_param();
      end
    end else if (ing_valid && ing_ready) begin
      ing_valid <= 1'b0;
    end

    // frame-store side
    fsl_fetch_ready <= !chance(fetch_stall_pct);
    if (fetch_rows.size() > 0 && fetch_rows[0].due <= cycle && !chance(rd_gap_pct)) begin
      fsl_rd_valid <= 1'b1;
      fsl_rd_data <= fetch_rows[0].data;
      void'(fetch_rows.pop_front());
    end else begin
      fsl_rd_valid <= 1'b0;
      fsl_rd_data <= {rnd(), rnd(), rnd(), rnd()};
    end
    // written rows reach the frame store only at the landed report, so an early refetch reads the old tile
    if (landings.size() > 0 && landings[0].due <= cycle && cycle > last_landed + 1) begin
      landing = landings.pop_front();
      for (int r = 0; r < TILE_ROWS; r++) begin
        int key;
        key = landing.stage * TILE_ROWS + r;
        if (stage_mem.exists(key)) begin
          fs_mem[int'(landing.tile) * TILE_ROWS + r] = stage_mem[key];
          stage_mem.delete(key);
        end
      end
      if (wrong_hint_pct != 0 && writes_open.exists(int'(landing.tile)) && writes_open[int'(landing.tile)] > 0)
        writes_open[int'(landing.tile)]--;
      else if (wrong_hint_pct == 0 && hold_count.exists(int'(landing.tile)) && hold_count[int'(landing.tile)] > 0)
        hold_count[int'(landing.tile)]--;
      else
        fail($sformatf("tile %0d written back without a fetch", landing.tile));
      fsl_landed <= 1'b1;
      if (verbose)
        $display("TRACE %0d landed tile %0d", cycle, landing.tile);
      last_landed = cycle;
    end else begin
      fsl_landed <= 1'b0;
    end

    // sinks: bursts of free flow between stretches of random stalls
    if (cycle % 256 == 0)
      sink_burst = chance(40);
    fsl_wr_ready <= sink_ready();
    lvl_ready <= sink_ready();
    tsr_ready <= sink_ready();
    rfr_now = sink_ready();
    // long holds of the flag output, so that the flag queue fills
    if (rfr_hold_cycles > 0 && cycle % 4096 >= 4096 - rfr_hold_cycles)
      rfr_now = 1'b0;
    rfr_ready <= rfr_now;
    if (!rfr_now)
      rfr_stall_since = cycle + 1;

    // ring: the next token once the last one came back
    if (!token_at_slice && tok_index < tok_in.size() && cycle >= token_due) begin
      run_in <= tok_in[tok_index];
      token_at_slice = 1;
      if (verbose)
        $display("TRACE %0d token %0d sent %h", cycle, tok_index, tok_in[tok_index]);
    end else begin
      run_in <= '0;
    end
  endfunction

  // Main loop

  function automatic bit phase_done();
    return beats_taken == wire_q.size() && exp_lvl.size() == 0 && exp_wr.size() == 0 && exp_tsr.size() == 0
           && exp_rfr.size() == 0 && tok_index == tok_in.size() && fetch_rows.size() == 0 && landings.size() == 0;
  endfunction

  int drain_cycles;
  bit finished;

  function automatic void finish_run();
    int held;
    held = 0;
    foreach (hold_count[tile])
      held += hold_count[tile];
    if (held != 0)
      fail($sformatf("%0d fetched tiles were never written back and landed", held));
    foreach (writes_open[tile])
      if (writes_open[tile] != 0)
        fail($sformatf("tile %0d was written back but never landed", tile));
    foreach (unclaimed_fetches[tile])
      fetches_unused += unclaimed_fetches[tile];
    if (wrong_hint_pct != 0 && (hints_misled == 0 || fetches_unused == 0))
      fail($sformatf("wrong hints not exercised: %0d tiles misled, %0d fetches unused", hints_misled, fetches_unused));
    if (err_seen != err_expected)
      fail($sformatf("err_frame pulsed %0d times, expected %0d", err_seen, err_expected));
    if (latency_counted == 0)
      fail("no tile had its refresh latency measured");
    if (phases > 1 && resets_with_rows == 0)
      fail("no core reset came with frame-store rows outstanding");
    $display("NOTE %0d tiles, %0d skip markers, %0d refreshed, %0d temporal TUs, %0d malformed beats, %0d fetches",
             tiles_expected, skips_expected, refreshes_expected, temporal_tus_expected, err_expected, fetches);
    if (wrong_hint_pct != 0)
      $display("NOTE wrong hints on %0d tiles, %0d fetches unused", hints_misled, fetches_unused);
    $display("NOTE latency measured on %0d tiles, %0d not counted (rfr_ready low or an older entry waiting), %0d resets, %0d cycles",
             latency_counted, latency_skipped, resets_done, cycle);
    $display("FIGURE refresh_latency_cycles %0d", max_latency);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1;
    $finish;
  endfunction

  function automatic void assert_reset();
    in_reset = 1;
    reset_cycles = 0;
    resets_done++;
    if (test_name == "reset_mid")
      reset_length = pick(16, 40);
    if (fetch_rows.size() > 0)
      resets_with_rows++;
    $display("NOTE core reset at cycle %0d for %0d cycles: %0d of %0d beats taken, %0d rows outstanding", cycle,
             reset_length, beats_taken, wire_q.size(), fetch_rows.size());
    spine_reset();
    rst_core_n <= 1'b0;
    drive_idle();
  endfunction

  longint reset_trigger;

  always @(posedge clk_core) begin
    if (!finished) begin
      cycle++;
      if (cycle > max_cycles || cycle - last_progress > 20000) begin
        fail($sformatf("watchdog: %0d beats of %0d taken, %0d lvl, %0d wr, %0d tsr, %0d rfr, %0d tokens left", beats_taken,
                       wire_q.size(), exp_lvl.size(), exp_wr.size(), exp_tsr.size(), exp_rfr.size(),
                       tok_in.size() - tok_index));
        finish_run();
      end else if (in_reset) begin
        reset_cycles++;
        if (reset_cycles >= 3)
          check_quiet();
        if (reset_cycles == reset_length) begin
          in_reset = 0;
          rst_core_n <= 1'b1;
          phase++;
          start_phase();
          last_progress = cycle;
          reset_trigger = cycle + longint'(pick(300, 1500));
          drive_idle();
          drive_inputs(1'b1);
        end else begin
          drive_idle();
        end
      end else begin
        sample_ingress();
        sample_fetch();
        sample_write();
        sample_levels();
        sample_tsr();
        sample_rfr();
        sample_ring();
        sample_errors();
        if (error_count > 20) begin
          finish_run();
        end else if (phase < phases && (cycle >= reset_trigger && fetch_rows.size() > 0 || phase_done())) begin
          assert_reset();
        end else if (phase == phases && phase_done()) begin
          drain_cycles++;
          drive_inputs(1'b0);
          if (drain_cycles > 300)
            finish_run();
        end else begin
          drive_inputs(1'b0);
        end
      end
    end
  end

  // Run set-up

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("band=%d", band))
      band = 0;
    if (!$value$plusargs("latency=%s", latency_mode))
      latency_mode = "random";
    case_mode = $value$plusargs("case=%s", case_name);
    verbose = $test$plusargs("verbose");
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'hbf58_476d_1ce4_e5b9);
    void'(rnd());

    fixed_latency = 8;
    if (latency_mode != "random" && latency_mode != "jump")
      fixed_latency = latency_mode.atoi();
    if (fixed_latency < 8 || fixed_latency > 64)
      fixed_latency = 8;
    line_latency = 8;

    // profile defaults
    position = pick(0, 3);
    entries_per_phase = 64;
    phases = 1;
    reset_length = 16;
    hints_enabled = 1;
    wrong_hint_pct = 0;
    malformed = 0;
    sideband_noise = 1;
    ing_gap_pct = 10;
    fetch_stall_pct = 10;
    rd_gap_pct = 5;
    sink_stall_pct = 0;
    token_delay_max = 24;
    landed_delay_max = 24;
    virtual_skip_pct = 5;
    rfr_hold_cycles = 0;
    init_profile = -1;
    max_cycles = 400000;
    case (test_name)
      "all_temporal": begin
        init_profile = 3;
        virtual_skip_pct = 0;
      end
      "unequal_bands": begin
        position = 3;
        virtual_skip_pct = 25;
      end
      "random": begin
        sink_stall_pct = 10;
        wrong_hint_pct = 15;
      end
      "one_tile": begin
        entries_per_phase = 32;
        landed_delay_max = 40;
      end
      "backpressure": begin
        ing_gap_pct = 20;
        fetch_stall_pct = 40;
        rd_gap_pct = 20;
        sink_stall_pct = 45;
        token_delay_max = 60;
        rfr_hold_cycles = 1200;
      end
      "malformed": begin
        hints_enabled = 0;
        malformed = 1;
      end
      "reset_mid": begin
        phases = 3;
        entries_per_phase = 24;
        sink_stall_pct = 20;
        rfr_hold_cycles = 1200;
      end
      "reset_min": begin
        phases = 2;
        entries_per_phase = 24;
      end
      default: ;
    endcase
    if ($value$plusargs("position=%d", position))
      position = position % 4;
    if (case_mode) begin
      phases = 1;
      wrong_hint_pct = 0;
      sideband_noise = 0;
      entry_pos_from_case = 1;
    end

    // state
    phase = 0;
    in_reset = 1;
    reset_cycles = 0;
    finished = 0;
    drain_cycles = 0;
    error_count = 0;
    tiles_expected = 0;
    skips_expected = 0;
    refreshes_expected = 0;
    temporal_tus_expected = 0;
    step_counter = 0;
    next_line_slot = 0;
    last_line_due = 0;
    stage_count = 0;
    stage_rows = 0;
    last_landed = 0;
    rfr_stall_since = 0;
    max_latency = 0;
    latency_counted = 0;
    latency_skipped = 0;
    last_progress = 0;
    resets_done = 0;
    resets_with_rows = 0;
    sink_burst = 0;
    fetches = 0;
    hints_misled = 0;
    fetches_unused = 0;
    reset_trigger = 0;
    setup_channels();
    clear_expectations();
    $display("NOTE test %s seed %0d latency %s%s", test_name, seed, latency_mode, case_mode ? {" case ", case_name} : "");
  end

endmodule
