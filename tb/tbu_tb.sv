// Self-checking testbench of the TBU top level
`timescale 1ns / 1ps

module tbu_tb;

  // Sizes
  localparam int TILE_ROWS = 128;
  localparam int TILE_LINES = 32;
  localparam int TILE_TUS = 64;
  localparam int MAX_PORT_BEATS = 4096;
  localparam int MAX_WORDS = 2048;
  localparam int MAX_LINES = 2048;
  localparam int MAX_PARAMS = 256;
  localparam logic [31:0] ID_VALUE = 32'h54425501;
  localparam int CORE_RESET_CYCLES = 16;

  // Tile budget of a slice in cycles (128 beats and 23% for stalls)
  localparam int TILE_BUDGET = 167;

  // Required throughput in G coefficients/s
  localparam real REQUIRED_GPS = 36.10;

  // Longest run of fs_rd_ready low that we accept as "a few cycles": a full
  // buffer frees a line after its four rows
  localparam int RD_LOW_LIMIT = 8;

  // Edges after the release of rst_core_n through which fs_rd_ready may stay
  // low: two synchronizer edges, the two pipeline flops that bring the
  // release to the units, and the ready register itself
  localparam int RD_RELEASE_CYCLES = 5;

  // Edges after the release of rst_core_n through which fs_rd_ready must
  // stay 0: the two synchronizer edges and the two pipeline flops, after the
  // second of which the slices leave reset
  localparam int RD_QUIET_EDGES = 4;

  // Edges after rst_core_n falls at which a port may still complete a
  // transfer: the edge that samples it low and the two after it, while the
  // reset passes its synchronizer. From the third edge after the sampling
  // edge every port must be quiet.
  localparam int RESET_ASSERT_CYCLES = 3;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_SET_FREE0 = 16'h0010;
  localparam logic [15:0] ADDR_SET_FREE1 = 16'h0014;
  localparam logic [15:0] ADDR_CUR_PARITY0 = 16'h0018;
  localparam logic [15:0] ADDR_CUR_PARITY1 = 16'h001C;
  localparam logic [15:0] ADDR_TILES = 16'h0020;
  localparam logic [15:0] ADDR_REFRESHES = 16'h0030;
  localparam logic [15:0] ADDR_FRAME_ERRORS = 16'h0040;

  // AHB access outcome
  localparam int AHB_PENDING = 0;
  localparam int AHB_OKAY = 1;
  localparam int AHB_ERROR = 2;
  localparam int AHB_DROPPED = 3;

  // Clocks
  real period_ns;
  real hclk_period_ns = 2.0;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6779;
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk_core = ~clk_core;
    /* verilator lint_on ZERODLY */
  end

  // The fabric clock starts at an odd offset so that its edges walk across
  // the core clock's.
  initial begin
    #0.137;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // DUT ports
  logic           rst_core_n = 1'b0;
  logic           hresetn = 1'b0;
  logic [3:0]     ing_valid = '0;
  logic [3:0]     ing_ready;
  logic [639:0]   ing_data = '0;
  logic [3:0]     ec_lvl_valid;
  logic [3:0]     ec_lvl_ready = '0;
  logic [3:0]     ec_lvl_last;
  logic [447:0]   ec_lvl_data;
  logic           ec_tsr_valid;
  logic           ec_tsr_ready = 1'b0;
  logic [31:0]    ec_tsr_data;
  logic           ec_rfr_valid;
  logic           ec_rfr_ready = 1'b0;
  logic [31:0]    ec_rfr_data;
  logic           fs_rdreq_valid;
  logic           fs_rdreq_ready = 1'b0;
  logic [24:0]    fs_rdreq_addr;
  logic [5:0]     fs_rdreq_tag;
  logic           fs_rd_valid = 1'b0;
  logic           fs_rd_ready;
  logic [5:0]     fs_rd_tag = '0;
  logic [511:0]   fs_rd_data = '0;
  logic           fs_wr_valid;
  logic           fs_wr_ready = 1'b0;
  logic [24:0]    fs_wr_addr;
  logic           fs_wr_last;
  logic [511:0]   fs_wr_data;
  logic           ahb_hsel = 1'b0;
  logic [15:0]    ahb_haddr = '0;
  logic [1:0]     ahb_htrans = '0;
  logic           ahb_hwrite = 1'b0;
  logic [2:0]     ahb_hsize = 3'd2;
  logic [2:0]     ahb_hburst = '0;
  logic [3:0]     ahb_hprot = 4'b0011;
  logic [31:0]    ahb_hwdata = '0;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hresp;
  logic           scan_en = 1'b0;
  logic           test_mode = 1'b0;
  logic [36:0]    scan_in = '0;
  logic [36:0]    scan_out;

  tbu dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ec_lvl_valid   (ec_lvl_valid),
    .ec_lvl_ready   (ec_lvl_ready),
    .ec_lvl_last    (ec_lvl_last),
    .ec_lvl_data    (ec_lvl_data),
    .ec_tsr_valid   (ec_tsr_valid),
    .ec_tsr_ready   (ec_tsr_ready),
    .ec_tsr_data    (ec_tsr_data),
    .ec_rfr_valid   (ec_rfr_valid),
    .ec_rfr_ready   (ec_rfr_ready),
    .ec_rfr_data    (ec_rfr_data),
    .fs_rdreq_valid (fs_rdreq_valid),
    .fs_rdreq_ready (fs_rdreq_ready),
    .fs_rdreq_addr  (fs_rdreq_addr),
    .fs_rdreq_tag   (fs_rdreq_tag),
    .fs_rd_valid    (fs_rd_valid),
    .fs_rd_ready    (fs_rd_ready),
    .fs_rd_tag      (fs_rd_tag),
    .fs_rd_data     (fs_rd_data),
    .fs_wr_valid    (fs_wr_valid),
    .fs_wr_ready    (fs_wr_ready),
    .fs_wr_addr     (fs_wr_addr),
    .fs_wr_last     (fs_wr_last),
    .fs_wr_data     (fs_wr_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  string latency_mode;
  int    seed;
  int    stall_pct;
  int    ing_gap_pct;
  int    ahb_filler_pct;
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
  int error_display = 30;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_display)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // fs_wr_last outside a write line, watched from the first core reset on,
  // and last lines after which the port fell idle
  bit  wr_last_watch = 0;
  int  wr_last_idle = 0;
  bit  wr_last_taken = 0;
  int  wr_idle_after_last = 0;

  function automatic void finish_run();
    if (wr_last_idle > 0)
      $display("fs_wr_last was 1 with fs_wr_valid 0 in %0d cycles", wr_last_idle);
    $display("FIGURE cycles %0d", cycle);
    $display("table writes: %0d checked against the rule, %0d undecided", rule_checked, rule_undecided);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Small helpers
  function automatic int signed sext16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int msb_index(longint value);
    int index = 0;
    for (int i = 0; i < 14; i++)
      if (value >> i != 0)
        index = i;
    return index;
  endfunction

  function automatic bit step_behind(logic [5:0] step, logic [5:0] target);
    logic [5:0] difference = step - target;
    return difference[5];
  endfunction

  // Parameter table shadow, updated when a write ends OKAY
  logic [15:0] param_shadow [48][2][7];
  bit          ctrl_shadow;

  function automatic int field_width(int field);
    case (field)
      0, 2: return 12;
      4: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic bit param_mapped(logic [15:0] addr, output int channel, output int set, output int field);
    int offset;
    channel = 0;
    set = 0;
    field = 0;
    if (addr < 16'h1000 || addr >= 16'h2000 || addr[1:0] != 0)
      return 0;
    offset = int'(addr) - 'h1000;
    channel = offset / 'h40;
    set = (offset / 'h20) % 2;
    field = (offset / 4) % 8;
    return channel < 48 && field < 7;
  endfunction

  function automatic logic [15:0] param_address(int channel, int set, int field);
    return 16'(32'h1000 + 32'h40 * channel + 32'h20 * set + 4 * field);
  endfunction

  // Tile parameters {qstep, qrecip, rounding, lambda, bias}
  function automatic logic [67:0] tile_param(int channel, int parity, int plane);
    logic [15:0] qstep;
    logic [15:0] qrecip;
    if (channel >= 48)
      return '0;
    qstep = plane == 0 ? param_shadow[channel][parity][0] : param_shadow[channel][parity][2];
    qrecip = plane == 0 ? param_shadow[channel][parity][1] : param_shadow[channel][parity][3];
    return {qstep[11:0], qrecip, param_shadow[channel][parity][4][7:0],
            param_shadow[channel][parity][5], param_shadow[channel][parity][6]};
  endfunction

  // Frame store: the real memory and the scoreboard's expected contents
  logic [511:0] store [int];
  logic [511:0] expected_store [int];
  bit           tile_known [int];
  int           tile_band [int];

  // Expected outputs
  logic [112:0] expect_lvl [4][$];
  logic [537:0] expect_wr [4][$];
  logic [31:0]  expect_tsr [$];
  logic [31:0]  expect_rfr [$];

  typedef struct packed {
    logic [63:0] ts;
    logic        refresh;
    logic        skip;
    logic        fop;
    logic        lop;
  } step_record_t;

  step_record_t step_queue [4][$];
  int ring_band;
  int ring_symbol;
  int ring_length;
  int rfr_symbol;
  int rfr_length;

  // Model counters since the last core reset
  int model_tiles [4];
  int model_refreshes [4];
  int model_frame_errors [4];
  int force_count [4][48];
  bit last_force [4];
  bit model_aligned;
  int port_parity [4][48];
  bit port_seen [4][48];
  int current_parity [48];

  // Parameter-table write rule. channel_used is kept from the last unit
  // reset, the rest from the last core reset.
  bit channel_used [48];
  bit framing_broken;
  int port_picture [4][48];
  int headers_noted [48];
  bit header_skip [4][48];
  longint header_cycle [4][48];
  longint header_beat1 [4][48];
  longint header_levels [4][48];
  longint levels_out [4];
  longint level_cycle [4];
  longint aligned_cycle;
  int rule_checked;
  int rule_undecided;
  int entries_done [4];
  int forced_tiles;
  int kept_tiles;
  int normal_tiles [4];

  // First-of-picture entries that the alignment discarded, per port and
  // channel. They must not count towards the forced refresh, and a tile
  // whose force depends on that is counted in discard_sensitive.
  int discarded_fop [4][48];
  int discard_sensitive;

  // Case files
  bit           file_mode;
  logic [31:0]  meta [32];
  logic [159:0] ing_file [4 * MAX_PORT_BEATS];
  logic [111:0] lvl_file [4 * MAX_PORT_BEATS];
  logic [31:0]  tsr_file [MAX_WORDS];
  logic [31:0]  rfr_file [MAX_WORDS];
  logic [47:0]  params_file [MAX_PARAMS];
  logic [543:0] fs_file [MAX_LINES];
  int file_lvl_index [4];
  int file_tsr_index;
  int file_rfr_index;

  // Run-length words
  function automatic logic [31:0] run_word(int symbol, int length);
    return {2'b00, 1'(symbol), 9'd0, 20'(length)};
  endfunction

  function automatic int sat16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // Per-port entry being framed by the slice
  logic [127:0] entry_rows [4][TILE_ROWS];
  logic [31:0]  entry_sb0 [4];
  logic [31:0]  entry_sb1 [4];
  logic [67:0]  entry_param [4];
  int           frame_count [4];

  // Spine alignment after a core reset
  typedef enum int { SEEK, HEAD, DROP, PASS } spine_mode_t;
  spine_mode_t  spine_mode [4];
  logic [159:0] spine_held [4];
  int           drop_left [4];
  logic [159:0] align_buffer [4][$];
  bit           first_known [4];
  logic [5:0]   first_step [4];
  bit           first_head [4];
  logic [5:0]   common_step;

  // Traffic sources
  logic [159:0] source [4][$];
  int           source_next [4];
  int           source_limit [4];
  longint       beat_cycle [4][$];

  // Frame-store responses
  typedef struct packed {
    longint       due;
    logic [31:0]  generation;
    logic [5:0]   tag;
    logic [511:0] data;
  } response_t;

  response_t responses [$];
  longint    last_due;
  int        latency_phase;
  int        reset_generation;
  int        stale_delivered;
  bit        epoch_valid;
  logic [3:0] epoch_expected;
  logic [3:0] epoch_seen = '0;
  bit        rdreq_pause = 0;

  // Tiles that each slice has been told of (header or hint) since the last
  // core reset. A read request for any other tile would bring rows to a
  // slice that has no fetch for them.
  bit        announced [4][int];

  // Read-data port model: lines taken and still waiting at the port (their
  // slice, or -1 for a stale line), and the lines and current row of each
  // slice's two-line buffer
  int        rd_waiting [$];
  int        rd_buffer_lines [4];
  int        rd_buffer_row [4];
  bit        rd_low_allowed = 0;
  bit        rd_head_held = 0;
  int        rd_low_run = 0;
  int        rd_low_max = 0;
  int        rd_low_cycles = 0;
  int        core_high_cycles = 0;

  // Far-agent controls: ready held low on a request or write port, returned
  // lines held back, and on/off patterns of the three port signals
  localparam int PORT_RDREQ = 0;
  localparam int PORT_RD = 1;
  localparam int PORT_WR = 2;
  bit        wr_blocked = 0;
  bit        rd_blocked = 0;
  int        pattern_on [3] = '{0, 0, 0};
  int        pattern_off [3] = '{0, 0, 0};
  longint    pattern_base = 0;

  // Transfers on the three frame-store ports, with those that follow one in
  // the cycle before
  longint    fs_transfers [3] = '{0, 0, 0};
  longint    fs_back_to_back [3] = '{0, 0, 0};
  bit        fs_took [3] = '{0, 0, 0};

  // Port state at the last core reset: transfers waiting at the edge that
  // first sampled rst_core_n low, and the read port's lines inside the unit
  // when the reset took effect
  bit        reset_rdreq_waiting;
  bit        reset_rd_waiting;
  bit        reset_wr_waiting;
  bit        reset_wr_last_waiting;
  int        reset_lines_inside;
  bit        reset_line_held;
  int        reset_outstanding;

  // Read port after the release: whether a line was offered in the first
  // cycle that fs_rd_ready was 1 again, and current lines taken straight
  // after a stale one
  bit        rd_release_watch = 0;
  bit        release_rd_offered = 0;
  longint    last_stale_cycle = -2;
  int        stale_to_current = 0;

  // Reset storm. The far agent inverts every line requested before the last
  // core reset, so that one kept by mistake changes the levels and the
  // written lines. The monitor counts the resets and gaps as sampled, and
  // follows fs_rd_ready from each release until the next reset takes effect.
  bit        storm_watch = 0;
  bit        poison_stale = 0;
  bit        rd_offer_stale = 0;
  int        storm_resets = 0;
  int        storm_odd_resets = 0;
  int        storm_gaps [8];
  int        release_edges = 0;
  int        release_first_ready = 0;
  int        storm_first_ready [8];

  function automatic bit pattern_allows(int port, longint at);
    if (pattern_on[port] == 0)
      return 1;
    return (at - pattern_base) % longint'(pattern_on[port] + pattern_off[port]) < longint'(pattern_on[port]);
  endfunction

  // Slice 0 line requests, for timing a core reset against its fetches
  int        mark_line = -1;
  int        mark_count = 0;
  int        read_requests = 0;

  function automatic int next_latency();
    if (latency_mode == "fixed64")
      return 64;
    if (latency_mode == "fixed8")
      return 8;
    latency_phase--;
    if (latency_phase <= 0)
      latency_phase = pick(8, 80);
    if (chance(15))
      return pick(8, 64);
    return (latency_phase % 2) == 0 ? 8 : 64;
  endfunction

  // Reset control and monitors
  int  core_reset_count = 0;
  int  reset_low_cycles = 0;
  bit  judging = 0;
  int  hreset_count = 0;
  bit  core_reset_active = 0;
  bit  released_from_reset = 0;
  bit  strict_reset_check = 0;
  int  unknown_tiles = 0;
  bit  activity;
  longint idle_cycles = 0;
  longint stall_cycles = 0;
  int  outstanding_reads = 0;

  // After hresetn, CTRL.enable is 0 and the ports take nothing until
  // software sets it again. We allow the reset 6 core cycles to get there.
  localparam int HRESET_STOP_CYCLES = 6;
  int  hreset_low_edges = 0;
  bit  ingress_stopped = 0;

  // Ingress ports that are offered beats in runs of one to three cycles
  // between gaps of up to 50 cycles
  bit  ing_runs [4] = '{0, 0, 0, 0};
  int  run_left [4] = '{0, 0, 0, 0};
  int  gap_left [4] = '{0, 0, 0, 0};

  function automatic bit port_offers(int s);
    if (!ing_runs[s])
      return !chance(ing_gap_pct);
    if (run_left[s] > 0) begin
      run_left[s]--;
      return 1;
    end
    if (gap_left[s] > 0) begin
      gap_left[s]--;
      return 0;
    end
    run_left[s] = pick(1, 3) - 1;
    gap_left[s] = pick(1, 50);
    return 1;
  endfunction

  // Percentage of cycles with fs_wr_ready low, or stall_pct if negative
  int  wr_stall_pct = -1;

  // QRECIP_Y of every tile of the probed channel by step and band, and the
  // values that each of its sets has held
  bit          probe_active = 0;
  int          probe_channel = 0;
  logic [15:0] probe_qrecip [64][4];
  bit          probe_seen [64][4];
  logic [15:0] probe_history [2][$];

  // Pictures of the probed channel that each port has started, counted at
  // the header handshake, and the last cycle at which two ports were less
  // than two pictures apart. The unit counts a header when it reads the
  // set, which is later, but with 128-beat tiles a port holds at most one
  // header that has not been read, so ports two pictures apart here are
  // apart in the unit too.
  int          probe_count [4];
  bit          probe_parity [4];
  longint      probe_close_cycle = 0;

  // Parameter updates of one channel under traffic. Each tile of the
  // channel is kept with its coefficients, the buffer it was coded against
  // and the levels and lines that the unit sent for it, so that afterwards
  // we can tell which values of its set it was coded with. The writes are
  // logged with their responses.
  typedef struct packed {
    longint      evaluated;
    int          previous;
    int          picture;
    int          step;
    logic [1:0]  band;
    logic [1:0]  plane;
    logic        parity;
    logic        forced;
    logic [19:0] tile;
  } update_tile_t;

  typedef struct packed {
    longint      issued;
    longint      answered;
    int          status;
    logic        set;
    logic [2:0]  field;
    logic [15:0] value;
  } update_write_t;

  // Writes to a set that a tile may have seen, counted back from the last
  // one issued before the tile was taken
  localparam int UPDATE_DEPTH = 14;

  bit            update_armed = 0;
  int            update_channel = 0;
  logic [111:0]  update_base [2];
  update_tile_t  update_tiles [$];
  update_write_t update_writes [$];
  logic [127:0]  update_rows [$];
  logic [127:0]  update_old [$];
  logic [111:0]  update_levels [$];
  logic [511:0]  update_lines [$];
  int            update_line_count [$];
  int            update_order [4][$];
  int            update_beat [4];
  int            update_last [int];
  int            update_picture [4];
  int            update_step [4];

  // States of its set that each tile's outputs match
  logic [111:0]  update_match [$];
  int            update_match_first [$];
  int            update_match_count [$];

  // Ports 1 to 3 kept this many beats behind port 0 (0 for no lead)
  int            lead_beats = 0;

  function automatic string field_name(int field);
    case (field)
      0: return "QSTEP_Y";
      1: return "QRECIP_Y";
      2: return "QSTEP_C";
      3: return "QRECIP_C";
      4: return "ROUNDING";
      5: return "LAMBDA";
      default: return "BIAS";
    endcase
  endfunction

  // Fields that tiles of a plane are coded with
  function automatic bit field_used(int field, int plane);
    if (field < 2)
      return plane == 0;
    if (field < 4)
      return plane != 0;
    return 1;
  endfunction

  // A set's seven fields, field f at [16f+15:16f], as a tile of the plane reads them
  function automatic logic [67:0] state_param(logic [111:0] state, int plane);
    logic [15:0] qstep = plane == 0 ? state[15:0] : state[47:32];
    logic [15:0] qrecip = plane == 0 ? state[31:16] : state[63:48];
    return {qstep[11:0], qrecip, state[71:64], state[95:80], state[111:96]};
  endfunction

  function automatic logic [111:0] state_mask(int plane);
    logic [111:0] mask = '0;
    for (int field = 0; field < 7; field++)
      if (field_used(field, plane))
        mask[16 * field +: 16] = 16'hffff;
    return mask;
  endfunction

  function automatic string status_name(int status);
    case (status)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_DROPPED: return "dropped";
      default: return "pending";
    endcase
  endfunction

  // A state's fields as the tile's plane reads them, each with the write
  // that gave it
  function automatic string describe_state(logic [111:0] state, int set, int plane);
    string text = "";
    string source;
    logic [15:0] value;
    for (int field = 0; field < 7; field++) begin
      if (!field_used(field, plane))
        continue;
      value = state[16 * field +: 16];
      source = "before";
      foreach (update_writes[i])
        if (int'(update_writes[i].set) == set && int'(update_writes[i].field) == field && update_writes[i].value == value)
          source = $sformatf("write %0d", i + 1);
      text = {text, $sformatf(" %s %0d (%s)", field_name(field), value, source)};
    end
    return text;
  endfunction

  // Output handshake bookkeeping
  bit           lvl_hold [4];
  logic [112:0] lvl_prev [4];
  bit           tsr_hold;
  logic [31:0]  tsr_prev;
  bit           rfr_hold;
  logic [31:0]  rfr_prev;
  bit           wr_hold;
  logic [537:0] wr_prev;
  bit           rdreq_hold;
  logic [30:0]  rdreq_prev;

  // Level beats of each tile, with output ready held high
  bit     lvl_span_check = 0;
  longint lvl_tile_start [4];
  longint lvl_previous [4];
  int     lvl_span_max = 0;
  int     lvl_gap_max = 0;
  int     lvl_spans = 0;

  // Refresh-flag output held off
  bit     rfr_blocked = 0;

  // Throughput window
  longint window_start;
  longint window_end;
  longint window_beats;
  bit     measuring;

  // AHB master and fabric
  typedef struct packed {
    logic        tbu;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_status [int];
  logic [31:0]  ahb_rdata [int];
  int           ahb_next_id = 1;
  ahb_request_t addr_request;
  ahb_request_t data_request;
  bit           addr_busy;
  bit           data_busy;
  int           data_cycles;
  bit           error_first;
  logic [1:0]   data_owner = 2'd0;
  logic         other_ready = 1'b1;

  function automatic void drive_address(ahb_request_t request);
    ahb_hsel <= request.tbu;
    ahb_haddr <= request.addr;
    ahb_htrans <= request.trans;
    ahb_hwrite <= request.write;
    ahb_hsize <= request.size;
    ahb_hburst <= 3'(pick(0, 1));
    ahb_hprot <= 4'(rnd());
  endfunction

  function automatic void drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 16'(rnd());
    ahb_hwrite <= 1'(rnd());
  endfunction

  function automatic ahb_request_t filler_request();
    ahb_request_t request;
    request.tbu = chance(50);
    request.trans = request.tbu ? 2'b00 : 2'b10;
    request.write = 1'(rnd());
    request.size = 3'd2;
    request.addr = 16'(rnd()) & 16'hfffc;
    request.wdata = rnd();
    request.id = 0;
    return request;
  endfunction

  function automatic void complete_data(ahb_request_t request);
    int channel;
    int set;
    int field;
    int status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
    if (request.tbu) begin
      if (request.trans[1] == 1'b0 && (data_cycles != 0 || ahb_hresp))
        fail($sformatf("IDLE transfer to the TBU took %0d wait cycles, response %0d", data_cycles, ahb_hresp));
      if (ahb_hresp && !error_first)
        fail($sformatf("ERROR response to %04x was not two cycles long", request.addr));
    end
    if (request.id != 0) begin
      ahb_status[int'(request.id)] = status;
      ahb_rdata[int'(request.id)] = ahb_hrdata;
      if (status == AHB_OKAY && request.write && request.tbu) begin
        if (request.addr == ADDR_CTRL)
          ctrl_shadow = request.wdata[0];
        if (param_mapped(request.addr, channel, set, field))
          param_shadow[channel][set][field] = request.wdata[15:0] & 16'((1 << field_width(field)) - 1);
      end
    end
  endfunction


  // Resets at their minimum lengths
  function automatic int hreset_min_cycles();
    int by_core = int'($ceil(8.0 * period_ns / hclk_period_ns));
    return by_core > 2 ? by_core : 2;
  endfunction

  // Parameter sets of generated traffic
  function automatic logic [15:0] recip(int qstep);
    int value = 65536 / qstep;
    return value > 65535 ? 16'hffff : 16'(value);
  endfunction

  // Generated traffic
  typedef struct packed {
    logic        skip;
    logic [5:0]  channel;
    logic [1:0]  plane;
    logic        parity;
    logic        fop;
    logic        lop;
    logic        forced;
    logic [19:0] tile;
    logic [5:0]  step;
    logic [7:0]  still;
    logic [1:0]  malform;
  } gen_entry_t;

  gen_entry_t gen_list [4][$];
  int         gen_step = 0;
  logic [15:0] previous_coef [int];
  int         picture_start [4][$];

  // Beats of the entry being generated
  logic [159:0] built [$];
  int           repeated_entry [4];

  // Waiting for traffic to drain
  function automatic bit expectations_empty();
    for (int s = 0; s < 4; s++)
      if (expect_lvl[s].size() > 0 || expect_wr[s].size() > 0 || step_queue[s].size() > 0)
        return 0;
    return expect_tsr.size() == 0 && expect_rfr.size() == 0;
  endfunction

  function automatic bit sources_done();
    for (int s = 0; s < 4; s++)
      if (source_next[s] < source[s].size())
        return 0;
    return 1;
  endfunction

  // Ports 1 to 3 take a beat only lead_beats behind port 0, once they have
  // shown the step that the ports align at and until port 0 has finished
  function automatic bit follows_lead(int s);
    return lead_beats == 0 || s == 0 || source_next[s] < 2 || source_next[s] + lead_beats <= source_next[0]
           || source_next[0] >= source[0].size();
  endfunction

  // Outcomes of the reset sweep by reset and status
  int sweep_outcomes [3][4];

  // Scoreboard, traffic and tests
  class Bench;

    function void push_tsr(logic [31:0] word);
      expect_tsr.push_back(word);
    endfunction

    // One slice's segment, given the open run from the band before it
    function void ring_entry(step_record_t record, int band);
      int first;
      int last_start;
      logic [23:0] bits;
      int count;
      if (!record.skip) begin
        if (ring_length == 0)
          ring_symbol = int'(record.ts[0]);
        first = -1;
        for (int i = 0; i < TILE_TUS; i++) begin
          if (int'(record.ts[i]) != ring_symbol) begin
            first = i;
            break;
          end
        end
        if (first < 0) begin
          ring_length += TILE_TUS;
        end else begin
          push_tsr(run_word(ring_symbol, ring_length + first));
          last_start = first;
          for (int i = TILE_TUS - 1; i > first; i--) begin
            if (record.ts[i] != record.ts[i - 1]) begin
              last_start = i;
              break;
            end
          end
          for (int start = first; start < last_start; start += 24) begin
            count = last_start - start < 24 ? last_start - start : 24;
            bits = '0;
            for (int i = 0; i < count; i++)
              bits[i] = record.ts[start + i];
            push_tsr({2'b01, 1'b0, 5'(count), bits});
          end
          ring_symbol = int'(record.ts[last_start]);
          ring_length = TILE_TUS - last_start;
        end
      end
      if (band == 3 && record.lop) begin
        if (ring_length > 0)
          push_tsr(run_word(ring_symbol, ring_length));
        ring_length = 0;
        ring_symbol = 0;
      end
    endfunction

    function void rfr_flag(int flag);
      if (rfr_length > 0 && flag != rfr_symbol) begin
        expect_rfr.push_back(run_word(rfr_symbol, rfr_length));
        rfr_length = 0;
      end
      rfr_symbol = flag;
      rfr_length++;
    endfunction

    // Entries leave the slices in ring order, band 0 to 3 of each step
    function void advance_ring();
      step_record_t record;
      while (step_queue[ring_band].size() > 0) begin
        record = step_queue[ring_band].pop_front();
        ring_entry(record, ring_band);
        if (!record.skip)
          rfr_flag(int'(record.refresh));
        if (ring_band == 3 && record.lop && rfr_length > 0) begin
          expect_rfr.push_back(run_word(rfr_symbol, rfr_length));
          rfr_length = 0;
        end
        ring_band = (ring_band + 1) % 4;
      end
    endfunction

    // Quantizer of one residual
    function void quantize(input int residual, input logic [67:0] param,
                                     output int level, output int dequantized,
                                     output longint distortion, output int rate);
      longint magnitude;
      longint m;
      longint d;
      longint error;
      int qstep = int'(param[67:56]);
      int qrecip = int'(param[55:40]);
      int rounding = int'(param[39:32]);
      magnitude = residual < 0 ? -longint'(residual) : longint'(residual);
      m = (magnitude * qrecip + (longint'(rounding) << 8)) >> 16;
      if (m > 8191)
        m = 8191;
      d = m * qstep;
      if (d > 32767)
        d = 32767;
      level = residual < 0 ? -int'(m) : int'(m);
      dequantized = residual < 0 ? -int'(d) : int'(d);
      error = magnitude - d;
      distortion = error * error;
      rate = m == 0 ? 0 : 2 * msb_index(m) + 2;
    endfunction

    // Levels of one TU of port s's tile for both candidates
    function void tu_levels(input int s, input int tu, input logic [67:0] param, input logic [127:0] old_rows [TILE_ROWS],
                            output logic [255:0] intra, output logic [255:0] temporal);
      int q;
      int dq;
      longint dd;
      int rr;
      for (int k = 0; k < 16; k++) begin
        int r = 2 * tu + k / 8;
        int j = k % 8;
        int c = sext16(entry_rows[s][r][16 * j +: 16]);
        int b = sext16(old_rows[r][16 * j +: 16]);
        quantize(c, param, q, dq, dd, rr);
        intra[16 * k +: 16] = 16'(q);
        quantize(sat16(c - b), param, q, dq, dd, rr);
        temporal[16 * k +: 16] = 16'(q);
      end
    endfunction

    // Note the QRECIP_Y of a tile of the probed channel. Every other value
    // that its set has held must change the levels of some TU whichever
    // candidate each value picks there, so that the level check tells which
    // value the unit used.
    function void probe_tile(int s, int step, logic [67:0] param, logic [127:0] old_rows [TILE_ROWS]);
      int set = int'(entry_sb0[s][28]);
      logic [67:0] other;
      logic [255:0] intra;
      logic [255:0] temporal;
      logic [255:0] other_intra;
      logic [255:0] other_temporal;
      bit apart;
      probe_qrecip[step][s] = param[55:40];
      probe_seen[step][s] = 1;
      for (int i = 0; i < probe_history[set].size(); i++) begin
        if (probe_history[set][i] == param[55:40])
          continue;
        other = param;
        other[55:40] = probe_history[set][i];
        apart = 0;
        for (int tu = 0; tu < TILE_TUS && !apart; tu++) begin
          tu_levels(s, tu, param, old_rows, intra, temporal);
          tu_levels(s, tu, other, old_rows, other_intra, other_temporal);
          apart = intra != other_intra && intra != other_temporal && temporal != other_intra && temporal != other_temporal;
        end
        if (!apart)
          fail($sformatf("step %0d band %0d: QRECIP_Y %0d and %0d give the same levels", step, s, param[55:40], probe_history[set][i]));
      end
    endfunction

    // Levels, written lines and TU decisions of one tile coded with the
    // given parameters. by_cost is the refresh that the costs ask for, and
    // the TU decisions are those after any refresh.
    function void code_tile(input logic [127:0] rows [TILE_ROWS], input logic [127:0] old_rows [TILE_ROWS],
                            input logic [67:0] param, input bit forced,
                            output logic [111:0] levels [TILE_ROWS], output logic [511:0] lines [TILE_LINES],
                            output logic [63:0] ts, output bit by_cost);
      int lambda = int'(param[31:16]);
      longint bias = longint'(param[15:0]);
      logic [127:0] level_i [TILE_ROWS];
      logic [127:0] level_t [TILE_ROWS];
      logic [127:0] new_i [TILE_ROWS];
      logic [127:0] new_t [TILE_ROWS];
      longint j_intra [TILE_TUS];
      longint j_temporal [TILE_TUS];
      longint j_ref = 0;
      longint j_keep = 0;

      ts = '0;
      for (int tu = 0; tu < TILE_TUS; tu++) begin
        longint dist_i = 0;
        longint dist_t = 0;
        int rate_i = 0;
        int rate_t = 0;
        for (int k = 0; k < 16; k++) begin
          int r = 2 * tu + k / 8;
          int j = k % 8;
          int c = sext16(rows[r][16 * j +: 16]);
          int b = sext16(old_rows[r][16 * j +: 16]);
          int q;
          int dq;
          longint dd;
          int rr;
          quantize(c, param, q, dq, dd, rr);
          level_i[r][16 * j +: 16] = 16'(q);
          new_i[r][16 * j +: 16] = 16'(dq);
          dist_i += dd;
          rate_i += rr;
          quantize(sat16(c - b), param, q, dq, dd, rr);
          level_t[r][16 * j +: 16] = 16'(q);
          new_t[r][16 * j +: 16] = 16'(sat16(b + dq));
          dist_t += dd;
          rate_t += rr;
        end
        j_intra[tu] = dist_i + longint'(lambda) * rate_i;
        j_temporal[tu] = dist_t + longint'(lambda) * rate_t;
        ts[tu] = j_temporal[tu] < j_intra[tu];
        j_ref += j_intra[tu];
        j_keep += j_intra[tu] < j_temporal[tu] ? j_intra[tu] : j_temporal[tu];
      end
      by_cost = j_ref - j_keep <= (bias << 8);
      if (forced || by_cost)
        ts = '0;

      for (int r = 0; r < TILE_ROWS; r++) begin
        for (int j = 0; j < 8; j++)
          levels[r][14 * j +: 14] = ts[r / 2] ? level_t[r][16 * j +: 14] : level_i[r][16 * j +: 14];
        lines[r / 4][128 * (r % 4) +: 128] = ts[r / 2] ? new_t[r] : new_i[r];
      end
    endfunction

    // Evaluate one complete tile of port s and queue everything it must produce
    function void evaluate_tile(int s, bit force_spine, bit force_with_discards);
      int channel = int'(entry_sb0[s][25:20]);
      int tile = int'(entry_sb0[s][19:0]);
      bit header_forced = entry_sb1[s][26];
      logic [67:0] param = entry_param[s];
      logic [127:0] rows [TILE_ROWS];
      logic [127:0] old_rows [TILE_ROWS];
      logic [111:0] levels [TILE_ROWS];
      logic [511:0] lines [TILE_LINES];
      logic [63:0] ts;
      bit refresh;
      bit by_cost;
      bit known;
      step_record_t record;

      known = tile_known.exists(tile) && tile_known[tile];
      for (int r = 0; r < TILE_ROWS; r++) begin
        rows[r] = entry_rows[s][r];
        if (known)
          old_rows[r] = expected_store[tile * TILE_LINES + r / 4][128 * (r % 4) +: 128];
        else
          old_rows[r] = '0;
      end
      code_tile(rows, old_rows, param, header_forced || force_spine, levels, lines, ts, by_cost);

      if (probe_active && channel == probe_channel)
        probe_tile(s, int'(entry_sb1[s][25:20]), param, old_rows);
      if (update_armed)
        note_update_tile(s, channel, old_rows, header_forced || force_spine);

      refresh = header_forced || force_spine || by_cost;
      if (force_spine && !force_with_discards && !header_forced && !by_cost)
        discard_sensitive++;
      if (!force_spine && !header_forced)
        normal_tiles[s]++;
      if (refresh)
        forced_tiles++;
      else
        kept_tiles++;

      // An unrefreshed tile needs the old buffer, which a core reset may have cut
      if (!known && !refresh)
        fail($sformatf("port %0d tile %05x is coded against a buffer that is not known (not refreshed after a core reset)", s, tile));
      if (!known && !(header_forced || force_spine))
        fail($sformatf("port %0d tile %05x with an unknown buffer was not forced to refresh", s, tile));

      for (int r = 0; r < TILE_ROWS; r++)
        expect_lvl[s].push_back({r == TILE_ROWS - 1, levels[r]});
      for (int l = 0; l < TILE_LINES; l++) begin
        expect_wr[s].push_back({l == TILE_LINES - 1, 25'(tile * TILE_LINES + l), lines[l]});
        expected_store[tile * TILE_LINES + l] = lines[l];
      end
      tile_known[tile] = 1;
      tile_band[tile] = s;

      model_tiles[s]++;
      if (refresh)
        model_refreshes[s]++;
      record.ts = ts;
      record.refresh = refresh;
      record.skip = 0;
      record.fop = entry_sb1[s][28];
      record.lop = entry_sb1[s][27];
      step_queue[s].push_back(record);
      advance_ring();
      entries_done[s]++;
      if (channel >= 48)
        fail($sformatf("port %0d tile with channel %0d", s, channel));
    endfunction

    // Force counter per port and channel after a core reset
    function bit spine_force(int s, int channel, bit first_of_picture);
      if (first_of_picture && force_count[s][channel] < 2)
        force_count[s][channel]++;
      last_force[s] = force_count[s][channel] < 2;
      return last_force[s];
    endfunction

    // The same force if discarded first-of-picture entries had counted
    function bit force_with_discards(int s, int channel);
      return force_count[s][channel] + discarded_fop[s][channel] < 2;
    endfunction

    function void note_discard(int s, int channel, bit first_of_picture);
      if (first_of_picture && channel < 48)
        discarded_fop[s][channel]++;
    endfunction

    function void note_header(int s, int channel, int parity, bit skip);
      if (channel >= 48)
        return;
      if (parity != port_parity[s][channel])
        port_picture[s][channel]++;
      channel_used[channel] = 1;
      headers_noted[channel]++;
      header_skip[s][channel] = skip;
      header_cycle[s][channel] = cycle;
      header_beat1[s][channel] = -1;
      header_levels[s][channel] = levels_out[s] + expect_lvl[s].size();
      port_parity[s][channel] = parity;
      port_seen[s][channel] = 1;
      current_parity[channel] = parity;
    endfunction

    // Slice framing of one beat that the spine passed on
    function void slice_beat(int s, logic [159:0] beat);
      logic [31:0] sb = beat[159:128];
      step_record_t record;
      bit force_spine;
      if (frame_count[s] == 0) begin
        if (!sb[31]) begin
          model_frame_errors[s]++;
          framing_broken = 1;
          return;
        end
        if (sb[29]) begin
          note_header(s, int'(sb[25:20]), int'(sb[28]), 1);
          if (update_armed && int'(sb[25:20]) == update_channel)
            note_update_entry(s, sb[19]);
          force_spine = spine_force(s, int'(sb[25:20]), sb[19]);
          record.ts = '0;
          record.refresh = 0;
          record.skip = 1;
          record.fop = sb[19];
          record.lop = sb[18];
          step_queue[s].push_back(record);
          advance_ring();
          entries_done[s]++;
          return;
        end
        note_header(s, int'(sb[25:20]), int'(sb[28]), 0);
        announced[s][int'(sb[19:0])] = 1;
        entry_sb0[s] = sb;
        entry_rows[s][0] = beat[127:0];
        frame_count[s] = 1;
        return;
      end

      if (sb[31] || (frame_count[s] != TILE_ROWS - 1 && sb[30]) || (frame_count[s] == TILE_ROWS - 1 && !sb[30]))
        model_frame_errors[s]++;
      if (sb[31])
        framing_broken = 1;
      entry_rows[s][frame_count[s]] = beat[127:0];
      if (frame_count[s] == 1) begin
        entry_sb1[s] = sb;
        if (int'(entry_sb0[s][25:20]) < 48)
          header_beat1[s][int'(entry_sb0[s][25:20])] = cycle;
      end
      if (frame_count[s] <= 2 && sb[29])
        announced[s][int'(sb[19:0])] = 1;
      frame_count[s]++;
      if (frame_count[s] == TILE_ROWS) begin
        frame_count[s] = 0;

        // The set is taken at the last beat, not at beat 0. The tile reads
        // it by the sixth edge after beat 1, and a write that the unit
        // carries out just before that read may be answered on the bus only
        // after it. A write that the unit accepts later waits for the port's
        // next header, which comes after this beat.
        entry_param[s] = tile_param(int'(entry_sb0[s][25:20]), int'(entry_sb0[s][28]), int'(entry_sb0[s][27:26]));
        force_spine = spine_force(s, int'(entry_sb0[s][25:20]), entry_sb1[s][28]);
        evaluate_tile(s, force_spine, force_with_discards(s, int'(entry_sb0[s][25:20])));
      end
    endfunction

    function void spine_beat(int s, logic [159:0] beat);
      logic [31:0] sb = beat[159:128];
      case (spine_mode[s])
        SEEK: begin
          if (!sb[31])
            return;
          if (sb[29]) begin
            if (!step_behind(sb[5:0], common_step)) begin
              spine_mode[s] = PASS;
              slice_beat(s, beat);
            end else begin
              note_discard(s, int'(sb[25:20]), sb[19]);
            end
            return;
          end
          spine_held[s] = beat;
          spine_mode[s] = HEAD;
        end
        HEAD: begin
          if (step_behind(sb[25:20], common_step)) begin
            note_discard(s, int'(spine_held[s][153:148]), sb[28]);
            drop_left[s] = TILE_ROWS - 2;
            spine_mode[s] = DROP;
          end else begin
            spine_mode[s] = PASS;
            slice_beat(s, spine_held[s]);
            slice_beat(s, beat);
          end
        end
        DROP: begin
          drop_left[s]--;
          if (drop_left[s] == 0)
            spine_mode[s] = SEEK;
        end
        default: slice_beat(s, beat);
      endcase
    endfunction

    // Every beat taken at a port goes here
    function void take_beat(int s, logic [159:0] beat);
      logic [31:0] sb = beat[159:128];
      if (model_aligned) begin
        spine_beat(s, beat);
        return;
      end

      align_buffer[s].push_back(beat);
      if (!first_known[s]) begin
        if (!first_head[s] && sb[31] && sb[29]) begin
          first_step[s] = sb[5:0];
          first_known[s] = 1;
        end else if (first_head[s]) begin
          first_step[s] = sb[25:20];
          first_known[s] = 1;
        end else if (sb[31]) begin
          first_head[s] = 1;
        end
      end
      if (first_known[0] && first_known[1] && first_known[2] && first_known[3]) begin
        common_step = first_step[0];
        for (int p = 1; p < 4; p++)
          if (step_behind(common_step, first_step[p]))
            common_step = first_step[p];
        model_aligned = 1;
        aligned_cycle = cycle;
        for (int p = 0; p < 4; p++) begin
          while (align_buffer[p].size() > 0)
            spine_beat(p, align_buffer[p].pop_front());
        end
      end
    endfunction

    function void model_core_reset();
      for (int s = 0; s < 4; s++) begin
        foreach (expect_wr[s][i]) begin
          if (tile_known[int'(expect_wr[s][i][536:512]) / TILE_LINES])
            unknown_tiles++;
          tile_known[int'(expect_wr[s][i][536:512]) / TILE_LINES] = 0;
        end
        expect_lvl[s].delete();
        expect_wr[s].delete();
        step_queue[s].delete();
        align_buffer[s].delete();
        model_tiles[s] = 0;
        model_refreshes[s] = 0;
        model_frame_errors[s] = 0;
        last_force[s] = 0;
        frame_count[s] = 0;
        spine_mode[s] = SEEK;
        first_known[s] = 0;
        first_head[s] = 0;
        for (int ch = 0; ch < 48; ch++) begin
          force_count[s][ch] = 0;
          discarded_fop[s][ch] = 0;
          port_parity[s][ch] = 0;
          port_seen[s][ch] = 0;
          port_picture[s][ch] = 0;
        end
        announced[s].delete();
        normal_tiles[s] = 0;
        lvl_tile_start[s] = -1;
      end
      for (int ch = 0; ch < 48; ch++)
        current_parity[ch] = 0;
      expect_tsr.delete();
      expect_rfr.delete();
      ring_band = 0;
      ring_symbol = 0;
      ring_length = 0;
      rfr_symbol = 0;
      rfr_length = 0;
      model_aligned = 0;
      framing_broken = 0;
      file_mode = 0;
      reset_generation++;
    endfunction

    // Register access tasks (called at the falling hclk edge)
    task ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output int status, output logic [31:0] rdata);
      ahb_request_t request;
      int id = ahb_next_id;
      ahb_next_id++;
      request.tbu = 1'b1;
      request.trans = 2'b10;
      request.write = write;
      request.size = size;
      request.addr = addr;
      request.wdata = wdata;
      request.id = id;
      ahb_status[id] = AHB_PENDING;
      if (write && addr == ADDR_CTRL)
        ingress_stopped = 0;
      ahb_queue.push_back(request);
      while (ahb_status[id] == AHB_PENDING)
        @(negedge hclk);
      status = ahb_status[id];
      rdata = ahb_rdata[id];
      ahb_status.delete(id);
      ahb_rdata.delete(id);
    endtask

    task reg_write(input logic [15:0] addr, input logic [31:0] data);
      int status;
      logic [31:0] unused;
      int channel;
      int set;
      int field;
      int checked = rule_checked;
      if (param_mapped(addr, channel, set, field)) begin
        param_write(addr, data, status);

        // Where the rule is not decided, the caller has placed the write in
        // a window in which the set is free
        if (rule_checked == checked && status != AHB_OKAY)
          fail($sformatf("write of %08x to %04x ended with status %0d, outside the rule's reach", data, addr, status));
        return;
      end
      ahb_access(1, addr, data, 3'd2, status, unused);
      if (status != AHB_OKAY)
        fail($sformatf("write of %08x to %04x ended with status %0d", data, addr, status));
    endtask

    // A header has read its set once it cannot still be waiting in its
    // port's input buffer. A skip marker waits behind the tile before it, so
    // it counts as read only once that tile's levels have left the slice.
    function bit header_settled(int s, int channel);
      if (header_skip[s][channel])
        return levels_out[s] >= header_levels[s][channel] && cycle >= header_cycle[s][channel] + 8
               && cycle >= level_cycle[s] + 8;
      return header_beat1[s][channel] >= 0 && cycle >= header_beat1[s][channel] + 8 && cycle >= aligned_cycle + 8;
    endfunction

    // Response that the rule gives a write of a set now, or AHB_PENDING
    // while a header of the channel may be between its grant and its read
    function int table_rule(int channel, int set);
      bit seen = 0;
      bit unseen = 0;
      if (!rst_core_n || core_reset_count > 0 || core_high_cycles <= 4 || !hresetn || hreset_count > 0)
        return AHB_PENDING;
      if (framing_broken)
        return AHB_ERROR;
      if (!model_aligned)
        for (int s = 0; s < 4; s++)
          if (align_buffer[s].size() > 0)
            return AHB_PENDING;
      for (int s = 0; s < 4; s++) begin
        if (spine_mode[s] == HEAD && int'(spine_held[s][153:148]) == channel)
          return AHB_PENDING;
        if (port_seen[s][channel]) begin
          seen = 1;
          if (!header_settled(s, channel))
            return AHB_PENDING;
        end else begin
          unseen = 1;
        end
      end

      // Closed after a core reset until the first header, open after a unit reset
      if (!seen)
        return channel_used[channel] ? AHB_ERROR : AHB_OKAY;

      // Some ports have read no header since the core reset. Whether they
      // are on the picture of the others is not defined, so it is not judged.
      if (unseen)
        return AHB_PENDING;
      for (int s = 1; s < 4; s++)
        if (port_picture[s][channel] != port_picture[0][channel] || port_parity[s][channel] != port_parity[0][channel])
          return AHB_ERROR;
      return port_parity[0][channel] == set ? AHB_ERROR : AHB_OKAY;
    endfunction

    // A table write, checked against the rule when the bench can decide it
    task param_write(input logic [15:0] addr, input logic [31:0] data, output int status);
      logic [31:0] unused;
      int channel;
      int set;
      int field;
      int expected;
      int headers;
      int generation = reset_generation;
      void'(param_mapped(addr, channel, set, field));
      headers = headers_noted[channel];
      expected = table_rule(channel, set);
      ahb_access(1, addr, data, 3'd2, status, unused);
      if (expected == AHB_PENDING || table_rule(channel, set) != expected || headers != headers_noted[channel]
          || generation != reset_generation) begin
        rule_undecided++;
        return;
      end
      rule_checked++;
      if (status != expected)
        fail($sformatf("write of %08x to %04x (channel %0d set %0d field %0d) ended with status %0d, the rule gives %0d",
                       data, addr, channel, set, field, status, expected));
    endtask

    task reg_read(input logic [15:0] addr, output logic [31:0] data);
      int status;
      ahb_access(0, addr, 32'd0, 3'd2, status, data);
      if (status != AHB_OKAY)
        fail($sformatf("read of %04x ended with status %0d", addr, status));
    endtask

    task reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("%s (%04x): expected %08x, got %08x", what, addr, expected, data));
    endtask

    task core_cycles(int count);
      repeat (count) @(negedge clk_core);
    endtask

    task hclk_cycles(int count);
      repeat (count) @(negedge hclk);
    endtask

    task assert_core_reset(int length);
      @(negedge clk_core);
      core_reset_count = length;
    endtask

    task assert_hreset(int length);
      @(negedge hclk);
      hreset_count = length;
      ctrl_shadow = 0;
    endtask

    task wait_core_reset_done();
      while (core_reset_count > 0 || !rst_core_n)
        @(negedge clk_core);
    endtask

    task wait_hreset_done();
      while (hreset_count > 0 || !hresetn)
        @(negedge hclk);
    endtask

    task power_up(int core_length, int hreset_length);
      fork
        begin
          @(negedge hclk);
          hreset_count = hreset_length;
        end
        begin
          @(negedge clk_core);
          core_reset_count = core_length;
        end
      join
      wait_hreset_done();
      wait_core_reset_done();
      core_cycles(8);
      strict_reset_check = 1;
      judging = 1;
    endtask

    task write_param_set(int channel, int set, int qstep_y, int qstep_c, int rounding, int lambda, int bias);
      write_param_fields(channel, set, qstep_y, int'(recip(qstep_y)), qstep_c, int'(recip(qstep_c)), rounding, lambda, bias);
    endtask

    task write_param_fields(int channel, int set, int qstep_y, int qrecip_y, int qstep_c, int qrecip_c,
                            int rounding, int lambda, int bias);
      reg_write(param_address(channel, set, 0), qstep_y);
      reg_write(param_address(channel, set, 1), qrecip_y);
      reg_write(param_address(channel, set, 2), qstep_c);
      reg_write(param_address(channel, set, 3), qrecip_c);
      reg_write(param_address(channel, set, 4), rounding);
      reg_write(param_address(channel, set, 5), lambda);
      reg_write(param_address(channel, set, 6), bias);
    endtask

    task write_random_set(int channel, int set);
      write_param_set(channel, set, pick(10, 48), pick(12, 60), pick(40, 160), pick(12, 60), pick(150, 600));
    endtask

    function void gen_picture(int channel, int parity, int plane, int base_tile,
                                        int steps, int skips_band3, int still, int forced_step);
      gen_entry_t entry;
      for (int s = 0; s < 4; s++)
        picture_start[s].push_back(gen_list[s].size());
      for (int k = 0; k < steps; k++) begin
        for (int s = 0; s < 4; s++) begin
          entry = '0;
          entry.channel = 6'(channel);
          entry.plane = 2'(plane);
          entry.parity = 1'(parity);
          entry.fop = k == 0;
          entry.lop = k == steps - 1;
          entry.step = 6'(gen_step);
          entry.still = 8'(still);
          entry.skip = s == 3 && k >= steps - skips_band3;
          entry.tile = 20'(base_tile + 256 * s + k);
          entry.forced = k == forced_step && s == 1;
          gen_list[s].push_back(entry);
        end
        gen_step++;
      end
    endfunction

    // Pictures whose band skipped_band has a tile at the first step only
    function void gen_band_skipped_picture(int channel, int parity, int base_tile, int steps, int skipped_band, int still);
      gen_entry_t entry;
      for (int s = 0; s < 4; s++)
        picture_start[s].push_back(gen_list[s].size());
      for (int k = 0; k < steps; k++) begin
        for (int s = 0; s < 4; s++) begin
          entry = '0;
          entry.channel = 6'(channel);
          entry.parity = 1'(parity);
          entry.fop = k == 0;
          entry.lop = k == steps - 1;
          entry.step = 6'(gen_step);
          entry.still = 8'(still);
          entry.skip = s == skipped_band && k > 0;
          entry.tile = 20'(base_tile + 256 * s + k);
          gen_list[s].push_back(entry);
        end
        gen_step++;
      end
    endfunction

    // Pictures with tiles in band 0 alone and skip markers in the others
    function void gen_band0_picture(int channel, int parity, int base_tile, int steps, int still);
      gen_entry_t entry;
      for (int s = 0; s < 4; s++)
        picture_start[s].push_back(gen_list[s].size());
      for (int k = 0; k < steps; k++) begin
        for (int s = 0; s < 4; s++) begin
          entry = '0;
          entry.channel = 6'(channel);
          entry.parity = 1'(parity);
          entry.fop = k == 0;
          entry.lop = k == steps - 1;
          entry.step = 6'(gen_step);
          entry.still = 8'(still);
          entry.skip = s != 0;
          entry.tile = 20'(base_tile + k);
          gen_list[s].push_back(entry);
        end
        gen_step++;
      end
    endfunction

    function void fresh_tu(output logic [15:0] values [16]);
      int scales [7] = '{3, 12, 40, 40, 120, 400, 1500};
      int scale = scales[pick(0, 6)];
      int value;
      if (chance(2)) begin
        int extremes [4] = '{32767, -32768, 9000, -9000};
        value = extremes[pick(0, 3)];
        for (int k = 0; k < 16; k++)
          values[k] = 16'(value);
        return;
      end
      for (int k = 0; k < 16; k++) begin
        value = (pick(-scale, scale) + pick(-scale, scale) + pick(-scale, scale)) / 2;
        values[k] = 16'(sat16(value));
      end
      value = pick(200, 2000);
      values[0] = 16'(chance(50) ? value : -value);
    endfunction

    function void tile_content(input int tile, input int still, output logic [127:0] rows [TILE_ROWS]);
      logic [15:0] values [16];
      int noise;
      for (int tu = 0; tu < TILE_TUS; tu++) begin
        if (previous_coef.exists(tile * 1024 + tu * 16) && chance(still)) begin
          noise = pick(0, 3);
          for (int k = 0; k < 16; k++)
            values[k] = 16'(sat16(sext16(previous_coef[tile * 1024 + tu * 16 + k]) + pick(-noise, noise)));
        end else begin
          fresh_tu(values);
        end
        for (int k = 0; k < 16; k++) begin
          previous_coef[tile * 1024 + tu * 16 + k] = values[k];
          rows[2 * tu + k / 8][16 * (k % 8) +: 16] = values[k];
        end
      end
    endfunction

    function void init_tile_buffer(int tile);
      logic [511:0] line;
      for (int l = 0; l < TILE_LINES; l++) begin
        for (int k = 0; k < 32; k++)
          line[16 * k +: 16] = chance(2) ? (chance(50) ? 16'h7fff : 16'h8000) : 16'(pick(-3000, 3000));
        store[tile * TILE_LINES + l] = line;
        expected_store[tile * TILE_LINES + l] = line;
      end
      tile_known[tile] = 1;
    endfunction

    function void build_entry(int s, int index);
      logic [127:0] rows [TILE_ROWS];
      logic [31:0] sb;
      int later [2];
      int found = 0;
      gen_entry_t entry = gen_list[s][index];
      built.delete();
      if (entry.skip) begin
        sb = {3'b111, entry.parity, entry.plane, entry.channel, entry.fop, entry.lop, 12'd0, entry.step};
        built.push_back({sb, 128'd0});
        return;
      end
      later[0] = -1;
      later[1] = -1;
      for (int j = index + 1; j < gen_list[s].size() && found < 2; j++) begin
        if (!gen_list[s][j].skip) begin
          later[found] = int'(gen_list[s][j].tile);
          found++;
        end
      end
      if (!store.exists(int'(entry.tile) * TILE_LINES))
        init_tile_buffer(int'(entry.tile));
      tile_content(int'(entry.tile), int'(entry.still), rows);
      for (int r = 0; r < TILE_ROWS; r++) begin
        case (r)
          0: sb = {3'b100, entry.parity, entry.plane, entry.channel, entry.tile};
          1: sb = {2'b00, later[0] >= 0, entry.fop, entry.lop, entry.forced, entry.step, later[0] >= 0 ? 20'(later[0]) : 20'd0};
          2: sb = {2'b00, later[1] >= 0, 9'd0, later[1] >= 0 ? 20'(later[1]) : 20'd0};
          TILE_ROWS - 1: sb = {2'b01, 30'(rows[r][29:0])};
          default: sb = {2'b00, 30'(rnd())};
        endcase
        if (entry.malform == 2'd2 && r == 50)
          sb[31] = 1'b1;
        if (entry.malform == 2'd2 && r == 70)
          sb[30] = 1'b1;
        built.push_back({sb, rows[r]});
      end
    endfunction

    // Malformed entries: 1 is followed by three beats without first, the
    // first of them a skip marker of an unused channel with its first bit
    // cleared, 2 has first on beat 50 and last on beat 70, and 3 stops after
    // 100 beats, after which the next tile is sent twice.
    function void emit_port(int s);
      gen_entry_t entry;
      repeated_entry[s] = -1;
      for (int i = 0; i < gen_list[s].size(); i++) begin
        if (i != repeated_entry[s])
          build_entry(s, i);
        for (int k = 0; k < built.size(); k++) begin
          if (gen_list[s][i].malform == 2'd3 && k == 100)
            break;
          source[s].push_back(built[k]);
        end
        if (gen_list[s][i].malform == 2'd1) begin
          entry = gen_list[s][i];
          source[s].push_back({3'b011, !entry.parity, entry.plane, entry.channel ^ 6'h20, 2'b10, 12'd0, entry.step, 128'd0});
          for (int k = 0; k < 2; k++)
            source[s].push_back({2'b00, 30'(rnd()), 32'(rnd()), 32'(rnd()), 32'(rnd()), 32'(rnd())});
        end
        if (gen_list[s][i].malform == 2'd3 && i + 1 < gen_list[s].size()) begin
          build_entry(s, i + 1);
          foreach (built[k])
            source[s].push_back(built[k]);
          repeated_entry[s] = i + 1;
        end
      end
    endfunction

    function void emit_all();
      for (int s = 0; s < 4; s++)
        emit_port(s);
    endfunction

    task wait_drain(int limit, string what);
      bit drained;
      drain(limit, what, drained);
      if (!drained)
        finish_run();
    endtask

    task drain(int limit, string what, output bit drained);
      int waited = 0;
      int quiet = 0;
      drained = 0;
      while (quiet < 300) begin
        @(negedge clk_core);
        waited++;
        if (sources_done() && expectations_empty() && responses.size() == 0 && idle_cycles > 0)
          quiet++;
        else
          quiet = 0;
        if (waited > limit) begin
          fail($sformatf("%s did not drain in %0d cycles: beats left %0d %0d %0d %0d, levels left %0d %0d %0d %0d, lines left %0d %0d %0d %0d, tsr %0d, rfr %0d",
                         what, limit,
                         source[0].size() - source_next[0], source[1].size() - source_next[1],
                         source[2].size() - source_next[2], source[3].size() - source_next[3],
                         expect_lvl[0].size(), expect_lvl[1].size(), expect_lvl[2].size(), expect_lvl[3].size(),
                         expect_wr[0].size(), expect_wr[1].size(), expect_wr[2].size(), expect_wr[3].size(),
                         expect_tsr.size(), expect_rfr.size()));
          return;
        end
      end
      drained = 1;
    endtask

    // Counters and status against the model, with the traffic at rest
    task check_counters(string what);
      logic [31:0] status;
      logic [31:0] free0;
      logic [31:0] free1;
      logic [31:0] parity0;
      logic [31:0] parity1;
      bit free;
      for (int s = 0; s < 4; s++) begin
        reg_expect(ADDR_TILES + 16'(4 * s), model_tiles[s], $sformatf("%s TILES%0d", what, s));
        reg_expect(ADDR_REFRESHES + 16'(4 * s), model_refreshes[s], $sformatf("%s REFRESHES%0d", what, s));
        reg_expect(ADDR_FRAME_ERRORS + 16'(4 * s), model_frame_errors[s], $sformatf("%s FRAME_ERRORS%0d", what, s));
      end
      reg_expect(ADDR_STATUS, {30'd0, last_force[0] | last_force[1] | last_force[2] | last_force[3], model_aligned},
                 $sformatf("%s STATUS", what));
      free0 = '0;
      free1 = '0;
      parity0 = '0;
      parity1 = '0;
      for (int ch = 0; ch < 48; ch++) begin
        free = 1;
        for (int s = 0; s < 4; s++)
          if (port_seen[s][ch] && port_parity[s][ch] != current_parity[ch])
            free = 0;
        if (ch < 32) begin
          free0[ch] = free;
          parity0[ch] = 1'(current_parity[ch]);
        end else begin
          free1[ch - 32] = free;
          parity1[ch - 32] = 1'(current_parity[ch]);
        end
      end
      reg_expect(ADDR_SET_FREE0, free0, $sformatf("%s SET_FREE0", what));
      reg_expect(ADDR_SET_FREE1, free1, $sformatf("%s SET_FREE1", what));
      reg_expect(ADDR_CUR_PARITY0, parity0, $sformatf("%s CUR_PARITY0", what));
      reg_expect(ADDR_CUR_PARITY1, parity1, $sformatf("%s CUR_PARITY1", what));
    endtask

    function void clear_sources();
      for (int s = 0; s < 4; s++) begin
        source[s].delete();
        source_next[s] = 0;
        source_limit[s] = 1 << 30;
        gen_list[s].delete();
        picture_start[s].delete();
        beat_cycle[s].delete();
      end
    endfunction

    // Directed case from tests/cases
    task load_case(string name);
      string folder = {"tests/cases/", name, "/"};
      for (int i = 0; i < 32; i++)
        meta[i] = '0;
      $readmemh({folder, "meta.hex"}, meta);
      for (int s = 0; s < 4; s++) begin
        $readmemh({folder, $sformatf("ing%0d.hex", s)}, ing_file, s * MAX_PORT_BEATS);
        $readmemh({folder, $sformatf("lvl%0d.hex", s)}, lvl_file, s * MAX_PORT_BEATS);
      end
      $readmemh({folder, "tsr.hex"}, tsr_file);
      $readmemh({folder, "rfr.hex"}, rfr_file);
      $readmemh({folder, "params.hex"}, params_file);
      $readmemh({folder, "fs_init.hex"}, fs_file);
      if (meta[0] == 0 || meta[10] == 0 || meta[11] == 0)
        fail($sformatf("case %s: meta.hex is missing or empty", name));
      for (int i = 0; i < int'(meta[11]); i++) begin
        store[int'(fs_file[i][536:512])] = fs_file[i][511:0];
        expected_store[int'(fs_file[i][536:512])] = fs_file[i][511:0];
        tile_known[int'(fs_file[i][536:512]) / TILE_LINES] = 1;
      end
    endtask

    task run_case(string name, int limit);
      logic [31:0] counts [8];
      load_case(name);
      for (int i = 0; i < int'(meta[10]); i++)
        reg_write(params_file[i][47:32], params_file[i][31:0]);
      reg_write(ADDR_CTRL, 32'd1);
      file_mode = 1;
      for (int s = 0; s < 4; s++) begin
        file_lvl_index[s] = 0;
        for (int i = 0; i < int'(meta[s]); i++)
          source[s].push_back(ing_file[s * MAX_PORT_BEATS + i]);
      end
      file_tsr_index = 0;
      file_rfr_index = 0;
      wait_drain(limit, name);

      // Everything in the case files was seen, and the frame store holds fs_final
      for (int s = 0; s < 4; s++)
        if (file_lvl_index[s] != int'(meta[4 + s]))
          fail($sformatf("case %s slice %0d: %0d level beats, the case file has %0d", name, s, file_lvl_index[s], meta[4 + s]));
      if (file_tsr_index != int'(meta[8]))
        fail($sformatf("case %s: %0d tsr words, the case file has %0d", name, file_tsr_index, meta[8]));
      if (file_rfr_index != int'(meta[9]))
        fail($sformatf("case %s: %0d rfr words, the case file has %0d", name, file_rfr_index, meta[9]));
      $readmemh({"tests/cases/", name, "/fs_final.hex"}, fs_file);
      for (int i = 0; i < int'(meta[12]); i++)
        if (!store.exists(int'(fs_file[i][536:512])) || store[int'(fs_file[i][536:512])] != fs_file[i][511:0])
          fail($sformatf("case %s: frame-store line %07x differs from fs_final", name, fs_file[i][536:512]));
      for (int s = 0; s < 4; s++) begin
        if (model_tiles[s] != int'(meta[13 + s]) || model_refreshes[s] != int'(meta[17 + s]))
          fail($sformatf("case %s slice %0d: model counts %0d tiles %0d refreshes, case file %0d and %0d",
                         name, s, model_tiles[s], model_refreshes[s], meta[13 + s], meta[17 + s]));
      end
      check_counters(name);
      file_mode = 0;
      $display("case %s: %0d tiles (%0d refreshed, %0d kept), %0d tsr and %0d rfr words checked",
               name, model_tiles[0] + model_tiles[1] + model_tiles[2] + model_tiles[3],
               forced_tiles, kept_tiles, file_tsr_index, file_rfr_index);
    endtask

    // Throughput of the sustained workload, against the required 36.10 G
    task measure_workload(string figure);
      longint start_cycle = 0;
      longint end_cycle = 0;
      real gps;
      while (!(beat_cycle[0].size() > 2 * TILE_ROWS && beat_cycle[1].size() > 2 * TILE_ROWS
               && beat_cycle[2].size() > 2 * TILE_ROWS && beat_cycle[3].size() > 2 * TILE_ROWS))
        @(negedge clk_core);
      start_cycle = cycle;
      window_start = start_cycle;
      window_end = 1 << 60;
      window_beats = 0;
      measuring = 1;
      while (sources_done() == 0 && source_next[0] < source[0].size() && source_next[1] < source[1].size()
             && source_next[2] < source[2].size() && source_next[3] < source[3].size())
        @(negedge clk_core);
      end_cycle = cycle;
      measuring = 0;
      gps = 8.0 * real'(window_beats) / (real'(end_cycle - start_cycle) * period_ns);
      $display("%s window: cycles %0d to %0d, %0d beats on four ports", figure, start_cycle, end_cycle, window_beats);
      $display("FIGURE %s %.2f", figure, gps);
      if (gps < REQUIRED_GPS)
        fail($sformatf("%s is %.2f G coefficients/s, below the required %.2f", figure, gps, REQUIRED_GPS));
    endtask

    task core_reset_between_cases();
      assert_core_reset(CORE_RESET_CYCLES);
      wait_core_reset_done();
      core_cycles(8);
      clear_sources();
    endtask

    // Parameter updates under traffic

    function void arm_update(int channel);
      update_channel = channel;
      for (int set = 0; set < 2; set++)
        for (int field = 0; field < 7; field++)
          update_base[set][16 * field +: 16] = param_shadow[channel][set][field];
      update_tiles.delete();
      update_writes.delete();
      update_rows.delete();
      update_old.delete();
      update_levels.delete();
      update_lines.delete();
      update_line_count.delete();
      update_last.delete();
      update_match.delete();
      update_match_first.delete();
      update_match_count.delete();
      for (int s = 0; s < 4; s++) begin
        update_order[s].delete();
        update_beat[s] = 0;
        update_picture[s] = -1;
        update_step[s] = 0;
      end
      update_armed = 1;
    endfunction

    function void note_update_entry(int s, bit first_of_picture);
      if (first_of_picture) begin
        update_picture[s]++;
        update_step[s] = 0;
      end else begin
        update_step[s]++;
      end
    endfunction

    // Keep a tile of the updated channel, or mark the place of another
    // channel's tile in the slice's output
    function void note_update_tile(int s, int channel, logic [127:0] old_rows [TILE_ROWS], bit forced);
      update_tile_t info;
      int tile = int'(entry_sb0[s][19:0]);
      if (channel != update_channel) begin
        update_order[s].push_back(-1);
        return;
      end
      note_update_entry(s, entry_sb1[s][28]);
      info.evaluated = cycle;
      info.previous = update_last.exists(tile) ? update_last[tile] : -1;
      info.picture = update_picture[s];
      info.step = update_step[s];
      info.band = 2'(s);
      info.plane = entry_sb0[s][27:26];
      info.parity = entry_sb0[s][28];
      info.forced = forced;
      info.tile = 20'(tile);
      update_last[tile] = update_tiles.size();
      update_order[s].push_back(update_tiles.size());
      update_tiles.push_back(info);
      for (int r = 0; r < TILE_ROWS; r++) begin
        update_rows.push_back(entry_rows[s][r]);
        update_old.push_back(old_rows[r]);
        update_levels.push_back('0);
      end
      for (int l = 0; l < TILE_LINES; l++)
        update_lines.push_back('0);
      update_line_count.push_back(0);
    endfunction

    function void update_level(int s, logic [111:0] data);
      int id;
      if (update_order[s].size() == 0) begin
        fail($sformatf("slice %0d sent a level beat of a tile taken before the update test began", s));
        return;
      end
      id = update_order[s][0];
      if (id >= 0)
        update_levels[TILE_ROWS * id + update_beat[s]] = data;
      update_beat[s]++;
      if (update_beat[s] == TILE_ROWS) begin
        update_beat[s] = 0;
        void'(update_order[s].pop_front());
      end
    endfunction

    // A written line belongs to the oldest use of its tile that is still
    // being written
    function void update_line(logic [24:0] addr, logic [511:0] data);
      int tile = int'(addr) / TILE_LINES;
      int line = int'(addr) % TILE_LINES;
      int id;
      if (!update_last.exists(tile))
        return;
      id = update_last[tile];
      while (update_tiles[id].previous >= 0 && update_line_count[update_tiles[id].previous] < TILE_LINES)
        id = update_tiles[id].previous;
      if (update_line_count[id] < TILE_LINES) begin
        update_lines[TILE_LINES * id + line] = data;
        update_line_count[id]++;
      end
    endfunction

    task update_write(int set, int field, logic [15:0] value, output int status);
      update_write_t entry;
      logic [31:0] unused;
      entry.issued = cycle;
      ahb_access(1, param_address(update_channel, set, field), {16'd0, value}, 3'd2, status, unused);
      entry.answered = cycle;
      entry.status = status;
      entry.set = 1'(set);
      entry.field = 3'(field);
      entry.value = value & 16'((1 << field_width(field)) - 1);
      update_writes.push_back(entry);
      if (status != AHB_OKAY && status != AHB_ERROR)
        fail($sformatf("write of %s of set %0d of channel %0d ended with status %0d", field_name(field), set, update_channel, status));
    endtask

    function bit value_used(int field, logic [15:0] value);
      for (int set = 0; set < 2; set++)
        if (update_base[set][16 * field +: 16] == value)
          return 1;
      foreach (update_writes[i])
        if (int'(update_writes[i].field) == field && update_writes[i].value == value)
          return 1;
      return 0;
    endfunction

    // The value last written to a field of a set, whatever its response
    function int last_written(int set, int field);
      int value = int'(update_base[set][16 * field +: 16]);
      foreach (update_writes[i])
        if (int'(update_writes[i].set) == set && int'(update_writes[i].field) == field)
          value = int'(update_writes[i].value);
      return value;
    endfunction

    // New values for the seven fields of a set, each unlike every value that
    // its field has had in the test and far enough from the present one to
    // change the levels or lines of a tile. LAMBDA swings between values at
    // which the distortion and the rate decide the TUs, because a step within
    // either range changes too few decisions to be seen. BIAS swings between
    // a small value and one that refreshes every tile, and goes up only when
    // neither the set nor the last write holds a large one, so that no two
    // large values can be told apart by LAMBDA alone.
    function logic [111:0] new_update_state(int set);
      logic [111:0] state;
      int value;
      int current;
      for (int plane = 0; plane < 2; plane++) begin
        do
          value = pick(10, 60);
        while (value_used(2 * plane, 16'(value)) || value_used(2 * plane + 1, recip(value)));
        state[32 * plane +: 16] = 16'(value);
        state[32 * plane + 16 +: 16] = recip(value);
      end
      current = int'(param_shadow[update_channel][set][4]);
      do
        value = pick(16, 240);
      while (value_used(4, 16'(value)) || (value > current ? value - current : current - value) < 48);
      state[79:64] = 16'(value);
      current = int'(param_shadow[update_channel][set][5]);
      do
        value = current > 16 ? pick(4, 16) : pick(150, 500);
      while (value_used(5, 16'(value)));
      state[95:80] = 16'(value);
      current = int'(param_shadow[update_channel][set][6]);
      do
        value = current < 1000 && last_written(set, 6) < 1000 ? pick(30000, 65000) : pick(0, 40);
      while (value_used(6, 16'(value)));
      state[111:96] = 16'(value);
      return state;
    endfunction

    // The set after the first k logged writes to it: all of them, or only
    // those that ended OKAY
    function logic [111:0] update_state(int set, int k, bit all);
      logic [111:0] state = update_base[set];
      int count = 0;
      foreach (update_writes[i]) begin
        if (count == k)
          break;
        if (int'(update_writes[i].set) != set)
          continue;
        count++;
        if (all || update_writes[i].status == AHB_OKAY)
          state[16 * update_writes[i].field +: 16] = update_writes[i].value;
      end
      return state;
    endfunction

    // States of the set that a tile may have been coded with: the set after
    // each of the last writes issued before the tile was taken, counting
    // every write or only the OKAY ones. Fields that the tile's plane does
    // not use are left out. The tile's outputs are matched against each.
    function void identify_update_tile(int id);
      update_tile_t info = update_tiles[id];
      int plane = int'(info.plane);
      int set = int'(info.parity);
      logic [111:0] mask = state_mask(plane);
      logic [111:0] family [$];
      logic [111:0] state;
      logic [127:0] rows [TILE_ROWS];
      logic [127:0] old_rows [TILE_ROWS];
      logic [111:0] levels [TILE_ROWS];
      logic [511:0] lines [TILE_LINES];
      logic [63:0] ts;
      bit by_cost;
      bit same;
      bit written_before;
      int writes = 0;

      foreach (update_writes[i])
        if (int'(update_writes[i].set) == set && update_writes[i].issued < info.evaluated)
          writes++;
      for (int k = writes > UPDATE_DEPTH ? writes - UPDATE_DEPTH : 0; k <= writes; k++) begin
        for (int all = 0; all < 2; all++) begin
          state = update_state(set, k, 1'(all)) & mask;
          same = 0;
          foreach (family[i])
            if (family[i] == state)
              same = 1;
          if (!same)
            family.push_back(state);
        end
      end

      // The unit fetched what it wrote for the tile's previous use
      written_before = info.previous >= 0 && update_line_count[info.previous] == TILE_LINES;
      for (int r = 0; r < TILE_ROWS; r++) begin
        rows[r] = update_rows[TILE_ROWS * id + r];
        old_rows[r] = written_before ? update_lines[TILE_LINES * info.previous + r / 4][128 * (r % 4) +: 128]
                                     : update_old[TILE_ROWS * id + r];
      end

      update_match_first.push_back(update_match.size());
      foreach (family[i]) begin
        code_tile(rows, old_rows, state_param(family[i], plane), info.forced, levels, lines, ts, by_cost);
        same = update_line_count[id] == TILE_LINES;
        for (int r = 0; r < TILE_ROWS && same; r++)
          same = levels[r] == update_levels[TILE_ROWS * id + r];
        for (int l = 0; l < TILE_LINES && same; l++)
          same = lines[l] == update_lines[TILE_LINES * id + l];
        if (same)
          update_match.push_back(family[i]);
      end
      update_match_count.push_back(update_match.size() - update_match_first[id]);
    endfunction

    // 1 if every state that a tile matches has the value, 0 if none has, 2 if some have
    function int tile_uses(int id, int field, logic [15:0] value);
      int holding = 0;
      for (int i = 0; i < update_match_count[id]; i++)
        if (update_match[update_match_first[id] + i][16 * field +: 16] == value)
          holding++;
      if (holding == 0)
        return 0;
      return holding == update_match_count[id] ? 1 : 2;
    endfunction

    // The response that the rule gives a write, where the channel's headers
    // leave it in no doubt: every port's most recently read header is known
    // from before the write was issued until its response, since each header
    // has read its set by the sixth edge after its beat 1 and none is taken
    // in between. AHB_PENDING where a header may have been read meanwhile.
    function int rule_response(update_write_t write);
      int picture [4];
      int parity [4];
      int count;
      int beat;
      for (int s = 0; s < 4; s++) begin
        picture[s] = -1;
        parity[s] = 0;
        count = -1;
        beat = 0;
        foreach (gen_list[s][i]) begin
          if (int'(gen_list[s][i].channel) == update_channel) begin
            if (gen_list[s][i].fop)
              count++;
            if (beat >= beat_cycle[s].size() || beat_cycle[s][beat] > write.answered)
              break;
            if (gen_list[s][i].skip || beat + 1 >= beat_cycle[s].size() || beat_cycle[s][beat + 1] + 6 >= write.issued)
              return AHB_PENDING;
            picture[s] = count;
            parity[s] = int'(gen_list[s][i].parity);
          end
          beat += gen_list[s][i].skip ? 1 : TILE_ROWS;
        end
      end
      if (picture[0] < 0 && picture[1] < 0 && picture[2] < 0 && picture[3] < 0)
        return AHB_OKAY;
      for (int s = 0; s < 4; s++)
        if (picture[s] < 0)
          return AHB_PENDING;
      for (int s = 1; s < 4; s++)
        if (picture[s] != picture[0])
          return AHB_ERROR;
      return parity[0] == int'(write.set) ? AHB_ERROR : AHB_OKAY;
    endfunction

    // Which values the tiles of the updated channel were coded with, against
    // the responses of the writes. Every tile of a picture must have used one
    // state of its set, a write that ended OKAY must be used by every tile of
    // the next picture of its set that reads its field, unless a later OKAY
    // write of the field came first, and a write that ended ERROR by no tile.
    function void update_verdict(string what);
      int pictures = 0;
      int picture_parity [];
      int picture_plane [];
      longint picture_first [];
      int common [$];
      bit found;
      string signature;
      int group_count [string];
      string group_place [string];
      update_write_t write;
      update_tile_t info;
      int target;
      bit replaced;
      int tally [3];
      int okay = 0;
      int refused = 0;
      int by_tiles = 0;
      int by_reads = 0;
      int superseded = 0;
      int fixed = 0;
      int expected;
      int unmatched = 0;
      int mixed = 0;
      int unclear = 0;
      int invisible = 0;
      int field_checked [7];
      int field_told [7];

      update_armed = 0;
      foreach (update_tiles[id]) begin
        identify_update_tile(id);
        info = update_tiles[id];
        if (info.picture + 1 > pictures)
          pictures = info.picture + 1;
        if (update_match_count[id] == 0) begin
          unmatched++;
          fail($sformatf("%s: picture %0d band %0d step %0d (tile %05x): levels and lines match no state of set %0d that the writes can leave",
                         what, info.picture + 1, info.band, info.step, info.tile, info.parity));
        end
      end
      picture_parity = new[pictures];
      picture_plane = new[pictures];
      picture_first = new[pictures];
      for (int p = 0; p < pictures; p++)
        picture_first[p] = -1;
      foreach (update_tiles[id]) begin
        info = update_tiles[id];
        picture_parity[info.picture] = int'(info.parity);
        picture_plane[info.picture] = int'(info.plane);
        if (picture_first[info.picture] < 0 || info.evaluated < picture_first[info.picture])
          picture_first[info.picture] = info.evaluated;
      end

      // One state for every tile of a picture
      for (int p = 0; p < pictures; p++) begin
        common.delete();
        found = 0;
        group_count.delete();
        group_place.delete();
        foreach (update_tiles[id]) begin
          if (update_tiles[id].picture != p)
            continue;
          if (!found) begin
            for (int i = 0; i < update_match_count[id]; i++)
              common.push_back(update_match_first[id] + i);
            found = 1;
          end else begin
            for (int c = common.size() - 1; c >= 0; c--) begin
              bit kept = 0;
              for (int i = 0; i < update_match_count[id]; i++)
                if (update_match[update_match_first[id] + i] == update_match[common[c]])
                  kept = 1;
              if (!kept)
                common.delete(c);
            end
          end
          if (update_match_count[id] == 1)
            signature = describe_state(update_match[update_match_first[id]], picture_parity[p], picture_plane[p]);
          else
            signature = $sformatf(" one of %0d states", update_match_count[id]);
          if (!group_count.exists(signature)) begin
            group_count[signature] = 0;
            group_place[signature] = $sformatf("band %0d step %0d", update_tiles[id].band, update_tiles[id].step);
          end
          group_count[signature]++;
        end
        if (found && common.size() == 0) begin
          mixed++;
          fail($sformatf("%s: picture %0d (parity %0d) was coded with more than one state of its set", what, p + 1, picture_parity[p]));
          foreach (group_count[text])
            $display("%s: picture %0d: %0d tiles (first %s) coded with%s", what, p + 1, group_count[text], group_place[text], text);
        end
      end

      // Each write against the tiles. A write whose value no tile of its
      // picture can tell from the other values that the set may hold had no
      // effect there, which happens where every tile is refreshed (LAMBDA)
      // or none is (BIAS). Each field must still be seen in some write.
      for (int field = 0; field < 7; field++) begin
        field_checked[field] = 0;
        field_told[field] = 0;
      end
      foreach (update_writes[w]) begin
        write = update_writes[w];
        tally = '{0, 0, 0};
        target = -1;
        if (write.status == AHB_OKAY) begin
          okay++;
          for (int p = 0; p < pictures && target < 0; p++)
            if (picture_parity[p] == int'(write.set) && field_used(int'(write.field), picture_plane[p]) && picture_first[p] > write.answered)
              target = p;
          replaced = 0;
          for (int later = w + 1; later < update_writes.size() && target >= 0; later++)
            if (update_writes[later].set == write.set && update_writes[later].field == write.field
                && update_writes[later].status == AHB_OKAY && update_writes[later].answered < picture_first[target])
              replaced = 1;
          if (replaced) begin
            superseded++;
            continue;
          end
          foreach (update_tiles[id])
            if (update_tiles[id].picture == target)
              tally[tile_uses(id, int'(write.field), write.value)]++;
          if (tally[0] > 0)
            fail($sformatf("%s: write %0d (%s %0d of set %0d) ended OKAY, but %0d of the %0d tiles of picture %0d were not coded with it",
                           what, w + 1, field_name(write.field), write.value, write.set, tally[0], tally[0] + tally[1] + tally[2], target + 1));
        end else begin
          refused++;
          foreach (update_tiles[id])
            if (update_tiles[id].parity == write.set && field_used(int'(write.field), int'(update_tiles[id].plane))
                && update_tiles[id].evaluated > write.issued)
              tally[tile_uses(id, int'(write.field), write.value)]++;
          if (tally[1] > 0)
            fail($sformatf("%s: write %0d (%s %0d of set %0d) ended %s, but %0d tiles were coded with it",
                           what, w + 1, field_name(write.field), write.value, write.set, status_name(write.status), tally[1]));
        end
        if (tally[0] + tally[1] + tally[2] == 0) begin
          by_reads++;
          continue;
        end
        field_checked[write.field]++;
        unclear += tally[2];
        if (tally[write.status == AHB_OKAY ? 1 : 0] > 0) begin
          field_told[write.field]++;
          by_tiles++;
        end else begin
          $display("%s: write %0d (%s %0d of set %0d, %s) cannot be told from the other values of the set in any of %0d tiles",
                   what, w + 1, field_name(write.field), write.value, write.set, status_name(write.status), tally[2]);
        end
      end
      for (int field = 0; field < 7; field++)
        invisible += field_checked[field] - field_told[field];
      for (int field = 0; field < 7; field++)
        if (field_checked[field] > 0 && field_told[field] == 0)
          fail($sformatf("%s: no tile told any of the %0d writes of %s apart from the other values of its set",
                         what, field_checked[field], field_name(field)));

      // Responses against the rule, where the headers leave no doubt
      foreach (update_writes[w]) begin
        write = update_writes[w];
        expected = rule_response(write);
        if (expected == AHB_PENDING)
          continue;
        fixed++;
        if (write.status != expected)
          fail($sformatf("%s: write %0d (%s of set %0d, cycles %0d to %0d) ended %s, but the ports' headers require %s",
                         what, w + 1, field_name(write.field), write.set, write.issued, write.answered,
                         status_name(write.status), status_name(expected)));
      end

      $display("%s: %0d writes, %0d OKAY and %0d ERROR; %0d pictures, %0d of them coded with more than one state; %0d tiles matched no state",
               what, update_writes.size(), okay, refused, pictures, mixed, unmatched);
      $display("%s: writes seen in the tiles %0d, without visible effect %0d, checked by reading the table only %0d, replaced before use %0d; tiles that could not tell a write %0d; responses that the headers fix %0d",
               what, by_tiles, invisible, by_reads, superseded, unclear, fixed);
    endfunction

    // Tests
    task test_workload();
      latency_mode = "fixed64";
      stall_pct = 0;
      ing_gap_pct = 0;
      power_up(20, 4);
      fork
        run_case("workload", 40000);
        measure_workload("coef_gps");
      join
    endtask

    task test_case(string name);
      power_up(20, 4);
      run_case(name, 60000);
    endtask

    // The workload at 8 cycles of read latency, then with the latency
    // jumping between 8 and 64
    task test_latency_jump();
      latency_mode = "fixed8";
      power_up(20, 4);
      fork
        run_case("workload", 40000);
        measure_workload("coef_gps_latency8");
      join
      core_reset_between_cases();
      latency_mode = "jump";
      fork
        run_case("workload", 40000);
        measure_workload("coef_gps_latency_jump");
      join
      $display("latency jump: fs_rd_ready low for at most %0d cycles in a row under the workload", rd_low_max);

      // Band 0 alone, so that a latency drop returns its lines back to back
      core_reset_between_cases();
      write_random_set(30, 0);
      write_random_set(30, 1);
      for (int p = 0; p < 6; p++)
        gen_band0_picture(30, p % 2, 'h30000, 6, 80);
      emit_all();
      wait_drain(60000, "band 0 alone");
      check_counters("band 0 alone");
      $display("latency jump: fs_rd_ready low for at most %0d cycles in a row with band 0 alone", rd_low_max);
    endtask

    // Every TU temporal with beats and rows valid every cycle and the
    // outputs always ready: writeback must keep pace with evaluation
    task test_all_temporal();
      latency_mode = "fixed8";
      lvl_span_check = 1;
      power_up(20, 4);
      run_case("all_temporal", 60000);
      if (lvl_spans != 32)
        fail($sformatf("all temporal: %0d tiles timed, expected 32", lvl_spans));
      $display("all temporal: longest tile %0d cycles of level beats, longest gap %0d cycles, budget %0d",
               lvl_span_max, lvl_gap_max, TILE_BUDGET);
    endtask

    // One-tile channel from the case, then one-tile channels on every port
    // with the refresh-flag output held off until the ports stop
    task test_one_tile();
      int taken [4];
      int stopped = 0;
      power_up(20, 4);
      run_case("one_tile_channel", 60000);
      clear_sources();
      write_random_set(44, 0);
      write_random_set(44, 1);
      for (int p = 0; p < 30; p++)
        gen_picture(44, p % 2, 0, 'h44000, 1, 0, 85, -1);
      emit_all();
      wait_beats(0, 3 * TILE_ROWS);
      rfr_blocked = 1;
      for (int k = 0; k < 6000; k++) begin
        @(negedge clk_core);
        if (k == 5000)
          for (int s = 0; s < 4; s++)
            taken[s] = source_next[s];
      end
      for (int s = 0; s < 4; s++)
        if (source_next[s] == taken[s] && source_next[s] < source[s].size())
          stopped++;
      if (stopped != 4)
        fail($sformatf("with ec_rfr_ready held low, only %0d ports stopped taking beats", stopped));
      $display("refresh flags held off for 6000 cycles: ports stopped after %0d %0d %0d %0d beats",
               source_next[0], source_next[1], source_next[2], source_next[3]);
      rfr_blocked = 0;
      wait_drain(60000, "one-tile channels");
      check_counters("one-tile channels");

      // Band 2 sends a tile at each picture's first step and one-beat skip
      // markers at the others, so slice 2 runs ahead of the coder's turn. With
      // the flag output held off, its flag queue must stop port 2 before it
      // overflows. The queue holds tile and skip entries, so an overwritten
      // entry shows in the flag words and in TILES2.
      clear_sources();
      write_random_set(45, 0);
      write_random_set(45, 1);
      for (int p = 0; p < 12; p++)
        gen_band_skipped_picture(45, p % 2, 'h45000, 3, 2, 50);
      emit_all();
      wait_beats(0, TILE_ROWS);
      rfr_blocked = 1;
      for (int k = 0; k < 4000; k++) begin
        @(negedge clk_core);
        if (k == 3000)
          taken[2] = source_next[2];
      end
      if (source_next[2] != taken[2] || source_next[2] == source[2].size())
        fail($sformatf("with ec_rfr_ready held low, port 2 took %0d of %0d beats and had not stopped",
                       source_next[2], source[2].size()));
      $display("refresh flags held off for 4000 cycles with band 2 skipped: ports stopped after %0d %0d %0d %0d beats",
               source_next[0], source_next[1], source_next[2], source_next[3]);
      rfr_blocked = 0;
      wait_drain(60000, "band 2 skipped");
      check_counters("band 2 skipped");
    endtask

    // Wait until port s has taken a number of beats
    task wait_beats(int s, int target);
      int waited = 0;
      while (source_next[s] < target) begin
        @(negedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("port %0d stopped at beat %0d before beat %0d", s, source_next[s], target));
          finish_run();
        end
      end
    endtask

    // Parameter switch: the case, then each picture's set written while the
    // previous picture runs
    task test_param_switch();
      int pictures = 6;
      int start_beat [4];
      int end_beat [4];
      logic [31:0] data;
      power_up(20, 4);
      run_case("param_switch", 60000);
      clear_sources();
      write_random_set(6, 0);
      write_random_set(33, 1);
      for (int p = 0; p < pictures; p++) begin
        gen_picture(6, p % 2, 0, 'h41000, 2, 0, 60, -1);
        gen_picture(33, (p + 1) % 2, 1, 'h42000, 1, 1, 60, -1);
      end
      emit_all();

      for (int s = 0; s < 4; s++)
        source_limit[s] = 0;
      for (int p = 0; p < pictures; p++) begin
        for (int s = 0; s < 4; s++) begin
          start_beat[s] = entry_beat(s, picture_start[s][2 * p]);
          end_beat[s] = p + 1 < pictures ? entry_beat(s, picture_start[s][2 * p + 2]) : source[s].size();
        end

        // Port 3 is held before the new picture while the others run into it,
        // so the previous set of channel 6 is still in use on one port.
        for (int s = 0; s < 3; s++)
          source_limit[s] = start_beat[s] + 200;
        if (p > 0) begin
          for (int s = 0; s < 3; s++)
            wait_beats(s, start_beat[s] + 200);
          core_cycles(40);
          reg_read(ADDR_SET_FREE0, data);
          if (data[6] != 1'b0)
            fail($sformatf("picture %0d: SET_FREE0 bit 6 is 1 while port 3 is still on the previous picture", p));
          reg_read(ADDR_CUR_PARITY0, data);
          if (data[6] != 1'(p % 2))
            fail($sformatf("picture %0d: CUR_PARITY0 bit 6 is %0d, expected %0d", p, data[6], p % 2));
        end
        source_limit[3] = start_beat[3] + 200;
        wait_beats(3, start_beat[3] + 200);
        core_cycles(40);
        reg_read(ADDR_SET_FREE0, data);
        if (data[6] != 1'b1)
          fail($sformatf("picture %0d: SET_FREE0 bit 6 is 0 after every port has started the picture", p));
        reg_read(ADDR_SET_FREE1, data);
        if (data[1] != 1'b1)
          fail($sformatf("picture %0d: SET_FREE1 bit 1 is 0 after every port has started the picture", p));
        reg_read(ADDR_STATUS, data);
        if (data != {30'd0, p == 0, 1'b1})
          fail($sformatf("picture %0d: STATUS is %08x, expected aligned and force_any %0d", p, data, p == 0));

        // The sets of the next pictures go into the free sets while this one runs
        for (int s = 0; s < 4; s++)
          source_limit[s] = end_beat[s];
        if (p + 1 < pictures) begin
          write_random_set(6, (p + 1) % 2);
          write_random_set(33, p % 2);
        end
        for (int s = 0; s < 4; s++)
          wait_beats(s, end_beat[s]);
      end
      wait_drain(40000, "parameter switch");
      check_counters("parameter switch");
      $display("parameter switch: %0d pictures, %0d refreshed and %0d kept tiles", pictures, forced_tiles, kept_tiles);
    endtask

    function int entry_beat(int s, int entry_index);
      int beats = 0;
      // Reads past the end of the list would give X in a four-state simulator
      for (int i = 0; i < entry_index && i < gen_list[s].size(); i++)
        beats += gen_list[s][i].skip ? 1 : TILE_ROWS;
      return beats;
    endfunction

    // Core reset in mid-traffic with the ports at different steps. Port 0
    // stops before step 6, the first of picture 2, and the others run into
    // it, so after the reset port 0 must discard that first-of-picture tile
    // while aligning, and it must not count towards the forced refresh.
    task test_core_reset();
      int step_six [4];
      int outstanding;
      int partial;
      bit fired = 0;
      latency_mode = "fixed64";
      power_up(20, 4);

      // A small refresh bias, so that tiles are kept unless they are forced
      write_param_set(5, 0, pick(16, 40), pick(16, 48), pick(60, 120), pick(20, 50), pick(10, 40));
      write_param_set(5, 1, pick(16, 40), pick(16, 48), pick(60, 120), pick(20, 50), pick(10, 40));
      reg_write(ADDR_CTRL, 32'd1);
      for (int p = 0; p < 6; p++)
        gen_picture(5, p % 2, 0, 'h05000, 3, 0, 70, -1);
      emit_all();
      for (int s = 0; s < 4; s++)
        step_six[s] = entry_beat(s, 6);

      source_limit[0] = step_six[0];
      while (!fired) begin
        @(negedge clk_core);
        partial = 0;
        for (int s = 0; s < 4; s++)
          if (expect_wr[s].size() % TILE_LINES != 0)
            partial = 1;
        outstanding = outstanding_reads;
        if (source_next[1] >= step_six[1] + 40 && partial != 0 && outstanding >= 48 && source_next[0] == step_six[0])
          fired = 1;
        else if (source_next[1] >= step_six[1] + 120) begin
          fail($sformatf("reset condition not reached: %0d lines outstanding, partial write %0d", outstanding, partial));
          fired = 1;
        end
      end
      $display("core reset at cycle %0d: port 0 at beat %0d, port 1 at beat %0d of step 6, %0d lines outstanding",
               cycle, source_next[0], source_next[1] - step_six[1], outstanding);
      assert_core_reset(CORE_RESET_CYCLES + 4);
      core_cycles(8);
      source_limit[0] = 1 << 30;

      // The first beat offered after the reset is taken in the first cycle that ing_ready is 1
      @(negedge clk_core);
      while (!ing_ready[0])
        @(negedge clk_core);
      if (!ing_valid[0])
        fail("port 0 had no beat waiting when ing_ready rose after the reset");
      wait_drain(40000, "core reset");
      if (stale_delivered == 0)
        fail("no line requested before the reset was returned after it");
      if (common_step != 6'd7)
        fail($sformatf("the ports aligned at step %0d, the case needs step 7", common_step));
      if (discarded_fop[0][5] != 1)
        fail($sformatf("port 0 discarded %0d first-of-picture tiles while aligning, the case needs 1", discarded_fop[0][5]));
      if (discard_sensitive == 0)
        fail("no tile would have been coded differently had the discarded tile counted towards the forced refresh");
      check_counters("after core reset");
      $display("core reset: %0d tiles cut before their writeback ended, %0d stale lines returned and dropped, aligned at step %0d",
               unknown_tiles, stale_delivered, common_step);
      $display("core reset: %0d tiles forced only because the discarded first-of-picture tile did not count, %0d refreshed and %0d kept tiles",
               discard_sensitive, forced_tiles, kept_tiles);
      skew_after_reset();
    endtask

    // Channel 7 in one-step Y pictures with port 0 at full rate and the
    // other ports in short runs, so that port 0 runs pictures ahead of them.
    // Software reads SET_FREE between two reads of CUR_PARITY and, once each
    // time the set frees with the parity unchanged, writes QRECIP_Y of the
    // set that the current picture does not use. The unit may refuse the
    // write with ERROR if port 0 has moved on meanwhile. Every tile of a
    // picture must then have been quantized with one value, and a refused
    // value must give other levels than the one that the set holds.
    task test_set_free_skew();
      int pictures = 24;
      int writes = 0;
      int mixed = 0;
      int polls = 0;
      int free_polls = 0;
      int apart_polls = 0;
      int used_writes = 0;
      int refused = 0;
      int status;
      logic [31:0] unused;
      bit used;
      longint issued;
      int lead;
      int lead_max = 0;
      int done;
      int step;
      int set;
      int value;
      bit armed = 0;
      bit same;
      logic [31:0] parity_before;
      logic [31:0] free;
      logic [31:0] parity_after;
      power_up(20, 4);
      write_random_set(7, 0);
      write_random_set(7, 1);
      reg_write(ADDR_CTRL, 32'd1);
      probe_channel = 7;
      probe_active = 1;
      for (int k = 0; k < 2; k++) begin
        probe_history[k].delete();
        probe_history[k].push_back(param_shadow[7][k][1]);
      end
      foreach (probe_seen[i, j])
        probe_seen[i][j] = 0;
      for (int s = 0; s < 4; s++) begin
        probe_count[s] = 0;
        probe_parity[s] = 0;
      end
      for (int p = 0; p < pictures; p++)
        gen_picture(7, (p + 1) % 2, 0, 'h07000, 1, 0, 60, -1);
      emit_all();
      for (int s = 1; s < 4; s++)
        ing_runs[s] = 1;

      // Software
      while (!sources_done()) begin
        reg_read(ADDR_CUR_PARITY0, parity_before);
        issued = cycle;
        reg_read(ADDR_SET_FREE0, free);
        reg_read(ADDR_CUR_PARITY0, parity_after);
        polls++;

        // Ports two pictures apart from before the read until its end
        if (probe_close_cycle < issued - 16) begin
          apart_polls++;
          if (free[7])
            fail($sformatf("SET_FREE0 bit 7 read 1 while the ports had started %0d %0d %0d %0d pictures of channel 7",
                           probe_count[0], probe_count[1], probe_count[2], probe_count[3]));
        end

        lead = entries_in(0, source_next[0]);
        for (int s = 1; s < 4; s++) begin
          done = entries_in(s, source_next[s]);
          if (lead - done > lead_max)
            lead_max = lead - done;
        end
        if (!free[7]) begin
          armed = 1;
        end else begin
          free_polls++;
          if (armed && parity_before[7] == parity_after[7]) begin
            set = parity_after[7] ? 0 : 1;
            value = new_qrecip(7);
            ahb_access(1, param_address(7, set, 1), value, 3'd2, status, unused);
            if (status == AHB_ERROR)
              refused++;
            else if (status != AHB_OKAY)
              fail($sformatf("set free skew: write of QRECIP_Y ended with status %0d", status));
            probe_history[set].push_back(16'(value));
            writes++;
            armed = 0;
          end
        end
      end
      wait_drain(60000, "set free skew");
      for (int s = 1; s < 4; s++)
        ing_runs[s] = 0;
      probe_active = 0;

      // One value for every tile of a picture
      for (int p = 0; p < pictures; p++) begin
        step = int'(gen_list[0][p].step);
        same = 1;
        for (int s = 0; s < 4; s++) begin
          if (!probe_seen[step][s])
            fail($sformatf("picture %0d: no tile on band %0d was evaluated", p + 1, s));
          else if (probe_qrecip[step][s] != probe_qrecip[step][0])
            same = 0;
        end
        if (!same) begin
          mixed++;
          fail($sformatf("picture %0d (parity %0d) was quantized with QRECIP_Y %0d %0d %0d %0d on bands 0 to 3",
                         p + 1, gen_list[0][p].parity, probe_qrecip[step][0], probe_qrecip[step][1],
                         probe_qrecip[step][2], probe_qrecip[step][3]));
        end
      end
      check_counters("set free skew");

      // Written values that some tile was quantized with
      for (int k = 0; k < 2; k++) begin
        for (int i = 1; i < probe_history[k].size(); i++) begin
          used = 0;
          for (int p = 0; p < pictures; p++)
            for (int s = 0; s < 4; s++)
              if (probe_qrecip[int'(gen_list[0][p].step)][s] == probe_history[k][i])
                used = 1;
          used_writes += used;
        end
      end
      $display("set free skew: %0d pictures, %0d writes of QRECIP_Y (%0d ended ERROR, %0d used by a tile), %0d pictures mixed, port 0 up to %0d pictures ahead",
               pictures, writes, refused, used_writes, mixed, lead_max);
      $display("set free skew: SET_FREE bit 7 read 1 in %0d of %0d polls, %0d polls with the ports two or more pictures apart",
               free_polls, polls, apart_polls);
      if (writes == 0)
        fail("set free skew: software never saw the set free, so no parameter was written");
      if (apart_polls == 0)
        fail("set free skew: the ports were never two pictures apart during a poll");
    endtask

    // Channel 5 in Y pictures of 40 steps, with an update of set 0 that
    // meets the start of picture 3, the next picture to use the set. Ports 1
    // and 2 are held before step 37 of picture 2 and port 3 inside it, while
    // port 0 runs on alone. About 90 beats before port 0 reaches picture 3,
    // software reads CUR_PARITY0 and SET_FREE0, lets the other ports go and
    // writes the seven fields of set 0, during which port 0 starts picture 3.
    task test_param_update_skew();
      int channel = 5;
      int steps = 40;
      int lead = 90;
      int stop_entry;
      int third_beat;
      int status;
      int okay = 0;
      int ahead = 0;
      longint started;
      logic [31:0] data;
      logic [111:0] values;
      bit drained;
      power_up(20, 4);

      // A small refresh bias, so that tiles are coded against the buffer
      write_param_set(channel, 0, pick(16, 40), pick(16, 48), pick(60, 120), pick(20, 50), pick(10, 40));
      write_param_set(channel, 1, pick(16, 40), pick(16, 48), pick(60, 120), pick(20, 50), pick(10, 40));
      reg_write(ADDR_CTRL, 32'd1);
      arm_update(channel);
      for (int p = 0; p < 3; p++)
        gen_picture(channel, p % 2, 0, 'h05000, steps, 0, 70, -1);
      emit_all();

      stop_entry = picture_start[0][1] + 37;
      source_limit[1] = entry_beat(1, stop_entry);
      source_limit[2] = entry_beat(2, stop_entry);
      source_limit[3] = entry_beat(3, stop_entry) + TILE_ROWS / 2;
      third_beat = entry_beat(0, picture_start[0][2]);
      wait_beats(0, third_beat - lead);

      reg_read(ADDR_CUR_PARITY0, data);
      if (data[channel] != 1'b1)
        fail($sformatf("parameter update skew: CUR_PARITY0 bit %0d is 0 in picture 2", channel));
      reg_read(ADDR_SET_FREE0, data);
      if (data[channel] != 1'b1)
        fail($sformatf("parameter update skew: SET_FREE0 bit %0d is 0 with every port in picture 2", channel));
      for (int s = 1; s < 4; s++)
        source_limit[s] = 1 << 30;
      values = new_update_state(0);
      for (int field = 0; field < 7; field++) begin
        update_write(0, field, values[16 * field +: 16], status);
        okay += status == AHB_OKAY;
        if (source_next[0] <= third_beat)
          ahead++;
      end

      drain(15000, "parameter update skew", drained);
      update_verdict("parameter update skew");

      // The update met the start of picture 3
      started = beat_cycle[0].size() > third_beat ? beat_cycle[0][third_beat] : -1;
      if (started <= update_writes[0].issued || started >= update_writes[6].answered)
        fail($sformatf("parameter update skew: port 0 took the first beat of picture 3 at cycle %0d, outside the writes (cycles %0d to %0d)",
                       started, update_writes[0].issued, update_writes[6].answered));
      for (int field = 0; field < 7; field++)
        reg_expect(param_address(channel, 0, field), {16'd0, param_shadow[channel][0][field]},
                   $sformatf("%s of set 0 after the update", field_name(field)));
      if (drained)
        check_counters("parameter update skew");
      $display("parameter update skew: %0d of 7 writes ended OKAY and %0d ERROR, port 0 took the first beat of picture 3 at cycle %0d, during write %0d",
               okay, 7 - okay, started, ahead + 1);
    endtask

    // Pictures of three steps with port 0 one step ahead of the others, and
    // software that updates the free set at random times. It reads
    // CUR_PARITY0 and SET_FREE0 and, if the set is free, writes the seven
    // fields of the set that CUR_PARITY does not name, reads them back, and
    // writes two addresses of the table that map no field. The pictures take
    // the planes in turn, so that each set serves Y and chroma tiles.
    task test_param_update_short();
      int channel = 11;
      int pictures = 16;
      int polls = 0;
      int updates = 0;
      int met = 0;
      int first;
      int set;
      int status;
      int okay = 0;
      int beat;
      bit crossed;
      logic [31:0] parity;
      logic [31:0] free;
      logic [111:0] values;
      bit drained;
      power_up(20, 4);
      write_param_set(channel, 0, pick(16, 40), pick(16, 48), pick(60, 120), pick(20, 50), pick(10, 40));
      write_param_set(channel, 1, pick(16, 40), pick(16, 48), pick(60, 120), pick(20, 50), pick(10, 40));
      reg_write(ADDR_CTRL, 32'd1);
      arm_update(channel);
      for (int p = 0; p < pictures; p++)
        gen_picture(channel, p % 2, p % 3, 'h11000, 3, 0, 70, -1);
      emit_all();
      lead_beats = TILE_ROWS;

      while (!sources_done()) begin
        core_cycles(pick(0, 400));
        reg_read(ADDR_CUR_PARITY0, parity);
        reg_read(ADDR_SET_FREE0, free);
        polls++;
        if (!free[channel])
          continue;
        set = parity[channel] ? 0 : 1;
        values = new_update_state(set);
        first = update_writes.size();
        for (int field = 0; field < 7; field++) begin
          update_write(set, field, values[16 * field +: 16], status);
          okay += status == AHB_OKAY;
        end
        for (int field = 0; field < 7; field++)
          reg_expect(param_address(channel, set, field), {16'd0, param_shadow[channel][set][field]},
                     $sformatf("%s of set %0d after update %0d", field_name(field), set, updates + 1));

        // Addresses that map no field end OKAY and change nothing, also in
        // the set that the current picture uses
        reg_write(param_address(channel, 1 - set, 7), rnd());
        reg_write(param_address(channel + 48, set, 0), rnd());
        reg_expect(param_address(channel, 1 - set, 7), 32'd0, "field 7 of the set in use");
        reg_expect(param_address(channel + 48, set, 0), 32'd0, $sformatf("channel %0d", channel + 48));

        // Updates during which a port started a picture of the written set
        crossed = 0;
        for (int s = 0; s < 4; s++) begin
          beat = 0;
          foreach (gen_list[s][i]) begin
            if (gen_list[s][i].fop && int'(gen_list[s][i].parity) == set && beat < beat_cycle[s].size()
                && beat_cycle[s][beat] > update_writes[first].issued && beat_cycle[s][beat] < update_writes[first + 6].answered)
              crossed = 1;
            beat += TILE_ROWS;
          end
        end
        met += crossed;
        updates++;
      end

      drain(15000, "parameter update short", drained);
      update_verdict("parameter update short");
      if (drained)
        check_counters("parameter update short");
      $display("parameter update short: %0d pictures, %0d polls, %0d updates (%0d of them met the start of a picture of their set), %0d writes OKAY and %0d ERROR",
               pictures, polls, updates, met, okay, update_writes.size() - okay);
      if (updates == 0)
        fail("parameter update short: software never saw a set free");
      if (met == 0)
        fail("parameter update short: no update met the start of a picture of its set");
    endtask

    // A QRECIP_Y at least an eighth away from both sets' values
    function int new_qrecip(int channel);
      int value;
      int current [2];
      bit crowded;
      for (int set = 0; set < 2; set++)
        current[set] = int'(param_shadow[channel][set][1]);
      do begin
        value = pick(1200, 7000);
        crowded = 0;
        for (int set = 0; set < 2; set++)
          if ((value > current[set] ? value - current[set] : current[set] - value) < current[set] / 8)
            crowded = 1;
      end while (crowded);
      return value;
    endfunction

    // Two small channels with fs_wr_ready low in half the cycles, one of
    // them on band 0 alone, so that the write port often falls idle straight
    // after a tile's last line. Each round ends in a core reset while a last
    // line waits on the port.
    task test_fs_wr_last();
      int idle_before;
      int waited;
      power_up(20, 4);
      for (int ch = 34; ch < 36; ch++) begin
        write_random_set(ch, 0);
        write_random_set(ch, 1);
      end
      reg_write(ADDR_CTRL, 32'd1);
      wr_stall_pct = 50;
      idle_before = wr_idle_after_last;
      for (int round = 0; round < 3; round++) begin
        if (round > 0)
          core_reset_between_cases();
        for (int p = 0; p < 8; p++) begin
          gen_picture(34, p % 2, 0, 'h34000, 2, 0, 80, -1);
          gen_band0_picture(35, p % 2, 'h35000, 2, 80);
        end
        emit_all();

        // Hold a last line that the port offers with ready low, and reset
        waited = 0;
        while (model_tiles[0] < 4 + round || !(fs_wr_valid && fs_wr_last && !fs_wr_ready)) begin
          @(negedge clk_core);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("fs_wr_last round %0d: no last line waited on the write port", round));
            finish_run();
          end
        end
        wr_blocked = 1;
        core_reset_count = CORE_RESET_CYCLES;
        while (reset_low_cycles <= RESET_ASSERT_CYCLES)
          @(negedge clk_core);
        wr_blocked = 0;
        if (reset_wr_last_waiting)
          $display("fs_wr_last round %0d: core reset at cycle %0d with a last line waiting on the write port", round, cycle);
        else
          fail($sformatf("fs_wr_last round %0d: no last line waited on the write port when rst_core_n fell", round));
        wait_core_reset_done();
        wait_drain(60000, $sformatf("fs_wr_last round %0d", round));
        check_counters($sformatf("fs_wr_last round %0d", round));
      end
      $display("fs_wr_last: %0d last lines followed by an idle write port, %0d cycles with fs_wr_last 1 and fs_wr_valid 0",
               wr_idle_after_last - idle_before, wr_last_idle);
      if (wr_idle_after_last == idle_before)
        fail("fs_wr_last: the write port never fell idle after a last line");
    endtask

    // Entries of port s that the given number of beats completes
    function int entries_in(int s, int beats);
      int count = 0;
      int used = 0;
      for (int i = 0; i < gen_list[s].size(); i++) begin
        used += gen_list[s][i].skip ? 1 : TILE_ROWS;
        if (used > beats)
          break;
        count++;
      end
      return count;
    endfunction

    // Core resets after which one port starts 16 steps ahead of the others,
    // which must discard those steps while aligning, each port leading in
    // turn. Two channels with different steps take turns on every slice
    // under stalled outputs, and in the last round port 0 is held while
    // port 2 runs up to 24 steps ahead of it.
    task skew_after_reset();
      int leaders [4] = '{0, 1, 3, 2};
      stall_pct = 40;

      // Steps whose low six bits are large, with reciprocals far above
      // 65536 / step, so that a level magnitude above 1040 takes the
      // dequantized product past 65535 before the clamp
      write_param_fields(25, 0, 63, 65535, 24, int'(recip(24)), 90, 30, 250);
      write_param_fields(25, 1, 61, 60000, 18, int'(recip(18)), 70, 24, 300);
      write_param_fields(26, 0, 20, int'(recip(20)), 62, 65000, 100, 40, 200);
      write_param_fields(26, 1, 28, int'(recip(28)), 9, int'(recip(9)), 80, 36, 350);
      foreach (leaders[k])
        skew_round(leaders[k], k == 3);
    endtask

    task skew_round(int leader, bit hold);
      int lead = 16;
      int pictures = hold ? 14 : 8;
      int resume;
      int quiet;
      int previous;
      int ahead = 0;
      core_reset_between_cases();
      for (int p = 0; p < pictures; p++) begin
        gen_picture(25, p % 2, 0, 'h25000, 2, 0, 75, -1);
        gen_picture(26, p % 2, 1, 'h26000, 1, 0, 75, -1);
      end
      emit_all();
      source_next[leader] = entry_beat(leader, lead);

      // Behind the last discarded entry, a beat without first that would
      // read as a skip marker of the common step
      if (!hold)
        for (int s = 0; s < 4; s++)
          if (s != leader)
            source[s].insert(entry_beat(s, lead), {3'b011, gen_list[s][lead].parity, gen_list[s][lead].plane,
                                                   gen_list[s][lead].channel, 14'd0, gen_list[s][lead].step, 128'd0});

      // Port 0 held while port 2 runs ahead
      if (hold) begin
        resume = lead + 4;
        source_limit[0] = entry_beat(0, resume);
        source_limit[2] = entry_beat(2, resume + 24);
        wait_beats(0, source_limit[0]);
        quiet = 0;
        previous = source_next[2];
        while (source_next[2] < source_limit[2] && quiet < 3000) begin
          @(negedge clk_core);
          quiet = source_next[2] == previous ? quiet + 1 : 0;
          previous = source_next[2];
        end
        ahead = entries_in(2, source_next[2]) - resume;
        if (ahead < 4)
          fail($sformatf("port 2 ran only %0d steps ahead of the held port 0", ahead));
        source_limit[0] = 1 << 30;
        source_limit[2] = 1 << 30;
      end
      wait_drain(60000, "port skew");

      if (common_step != gen_list[leader][lead].step)
        fail($sformatf("the ports aligned at step %0d, port %0d started at step %0d", common_step, leader, gen_list[leader][lead].step));
      check_counters("port skew");
      $display("port skew: aligned at step %0d with port %0d %0d steps ahead, port 2 then %0d steps ahead of port 0, %0d refreshed and %0d kept tiles",
               common_step, leader, lead, ahead, forced_tiles, kept_tiles);
    endtask

    // Core resets timed against slice 0's fetches, so that each reaches the
    // slice while its next fetch waits at the exchange or is being taken, at
    // 12 offsets and at 8 and 64 cycles of latency. After each reset the
    // ports are held until any line request of a fetch from before the reset
    // would have shown, and traffic then runs until every port has coded
    // tiles against the buffer again.
    task test_fetch_reset();
      int rounds = 24;
      int channels = 5;
      int offset;
      int waited;
      bit ready_all;
      int stale_at_start;
      latency_mode = "fixed8";
      power_up(20, 4);
      for (int ch = 0; ch < channels; ch++) begin
        write_random_set(16 + ch, 0);
        write_random_set(16 + ch, 1);
      end
      reg_write(ADDR_CTRL, 32'd1);
      for (int p = 0; p < channels * 2 * rounds + 20; p++)
        gen_picture(16 + p % channels, (p / channels) % 2, 0, 'h16000 + 'h1000 * (p % channels), 1, 0, 90, -1);
      emit_all();
      stale_at_start = stale_delivered;

      for (int round = 0; round < rounds; round++) begin
        latency_mode = round % 2 == 0 ? "fixed8" : "fixed64";
        offset = round / 2;

        // Tiles coded against the buffer on every port since the last reset
        waited = 0;
        ready_all = 0;
        while (!ready_all) begin
          @(negedge clk_core);
          ready_all = 1;
          for (int s = 0; s < 4; s++)
            if (normal_tiles[s] < 2)
              ready_all = 0;
          waited++;
          if (waited > 20000) begin
            fail($sformatf("round %0d: ports did not code tiles against the buffer after the reset: %0d %0d %0d %0d",
                           round, normal_tiles[0], normal_tiles[1], normal_tiles[2], normal_tiles[3]));
            finish_run();
          end
        end

        // Line 28 of a slice 0 fetch is requested about 12 cycles before its
        // last line, after which the exchange takes the next fetch
        mark_line = 28;
        mark_count = 0;
        while (mark_count == 0)
          @(negedge clk_core);
        mark_line = -1;
        core_cycles(offset);
        assert_core_reset(CORE_RESET_CYCLES);
        for (int s = 0; s < 4; s++)
          source_limit[s] = 0;
        wait_core_reset_done();
        core_cycles(160);
        for (int s = 0; s < 4; s++)
          source_limit[s] = 1 << 30;
      end

      wait_drain(60000, "fetch reset");
      if (stale_delivered == stale_at_start)
        fail("no line requested before a reset was returned after it");
      check_counters("after the fetch resets");
      $display("fetch reset: %0d core resets against slice 0 fetches, %0d stale lines dropped, %0d refreshed and %0d kept tiles",
               rounds, stale_delivered - stale_at_start, forced_tiles, kept_tiles);
    endtask

    // hresetn alone in mid-traffic with lines outstanding and a tile half
    // taken: the epoch stays, the tiles taken complete and the ports stay
    // stopped until CTRL.enable is written again. A NONSEQ write in the
    // first hclk cycle after the release must be taken.
    task test_hreset();
      int status;
      logic [31:0] data;
      ahb_request_t request;
      logic [3:0] epoch_before;
      int outstanding_at;
      int half_taken;
      int requests_before;
      int taken_at [4];
      int waited;
      logic [31:0] param_value;
      ahb_filler_pct = 20;
      latency_mode = "fixed64";
      power_up(20, 4);
      write_random_set(9, 0);
      write_random_set(9, 1);
      reg_write(ADDR_CTRL, 32'd1);
      for (int p = 0; p < 4; p++)
        gen_picture(9, p % 2, 0, 'h09000, 2, 0, 70, -1);
      emit_all();
      while (source_next[2] < entry_beat(2, 3) + 50)
        @(negedge clk_core);
      param_value = {20'd0, 12'(rnd())};

      // A read in flight when hresetn is asserted is dropped
      fork
        ahb_access(0, ADDR_TILES, 32'd0, 3'd2, status, data);
        begin
          hclk_cycles(3);
          @(negedge hclk);
          // the write is queued before the release, so its address phase
          // is on the bus in the first cycle that hresetn is high
          request.tbu = 1'b1;
          request.trans = 2'b10;
          request.write = 1'b1;
          request.size = 3'd2;
          request.addr = param_address(40, 1, 2);
          request.wdata = param_value;
          request.id = 32'(ahb_next_id);
          ahb_status[ahb_next_id] = AHB_PENDING;
          ahb_next_id++;
          hreset_count = hreset_min_cycles();
          ctrl_shadow = 0;
          epoch_before = epoch_expected;
          outstanding_at = outstanding_reads;
          half_taken = 0;
          for (int s = 0; s < 4; s++)
            if (frame_count[s] != 0)
              half_taken++;
          requests_before = read_requests;
          $display("hresetn asserted at cycle %0d with %0d lines outstanding and %0d ports inside a tile",
                   cycle, outstanding_at, half_taken);
          ahb_queue.push_back(request);
        end
      join
      if (status != AHB_DROPPED && status != AHB_OKAY)
        fail($sformatf("read in flight at hresetn ended with status %0d", status));
      while (ahb_status[int'(request.id)] == AHB_PENDING)
        @(negedge hclk);
      if (ahb_status[int'(request.id)] != AHB_OKAY)
        fail($sformatf("write in the first cycle after hresetn ended with status %0d", ahb_status[int'(request.id)]));
      reg_expect(param_address(40, 1, 2), param_value, "parameter written in the first cycle after hresetn");
      if (outstanding_at == 0 || half_taken == 0)
        fail($sformatf("hresetn case not reached: %0d lines outstanding, %0d ports inside a tile", outstanding_at, half_taken));

      // Tiles already taken complete while the ports stay stopped
      for (int s = 0; s < 4; s++)
        taken_at[s] = source_next[s];
      waited = 0;
      while (!expectations_empty() || responses.size() > 0) begin
        @(negedge clk_core);
        waited++;
        if (waited > 6000) begin
          fail($sformatf("tiles taken before hresetn did not complete: levels left %0d %0d %0d %0d, lines left %0d %0d %0d %0d, tsr %0d, rfr %0d",
                         expect_lvl[0].size(), expect_lvl[1].size(), expect_lvl[2].size(), expect_lvl[3].size(),
                         expect_wr[0].size(), expect_wr[1].size(), expect_wr[2].size(), expect_wr[3].size(),
                         expect_tsr.size(), expect_rfr.size()));
          break;
        end
      end
      core_cycles(300);
      for (int s = 0; s < 4; s++)
        if (source_next[s] != taken_at[s])
          fail($sformatf("port %0d took %0d beats while CTRL.enable was 0", s, source_next[s] - taken_at[s]));
      reg_expect(ADDR_CTRL, 32'd0, "CTRL after hresetn");
      check_counters("ports stopped after hresetn");

      // The ports resume where they stopped once enable is set
      reg_write(ADDR_CTRL, 32'd1);
      wait_drain(40000, "hresetn");
      check_counters("after hresetn");
      if (read_requests == requests_before)
        fail("no read request after hresetn, so its epoch was not seen");
      $display("hresetn: %0d read requests after it kept epoch %0d, %0d tiles in all, %0d refreshed and %0d kept",
               read_requests - requests_before, epoch_before, model_tiles[0] + model_tiles[1] + model_tiles[2] + model_tiles[3],
               forced_tiles, kept_tiles);
    endtask

    task sweep_access(int reset_kind, bit write, int offset);
      int status;
      logic [31:0] data;
      logic [15:0] addr = param_address(47, 1, 5);
      logic [31:0] old_value = {16'd0, param_shadow[47][1][5]};
      logic [31:0] new_value = {16'd0, 16'(rnd())};
      int hreset_length = hreset_min_cycles();
      fork
        begin
          if (offset < 0)
            core_cycles(-offset);
          @(negedge hclk);
          if (write)
            ahb_access(1, addr, new_value, 3'd2, status, data);
          else
            ahb_access(0, ADDR_ID, 32'd0, 3'd2, status, data);
        end
        begin
          if (offset > 0)
            core_cycles(offset);
          @(negedge clk_core);
          if (reset_kind != 1)
            core_reset_count = CORE_RESET_CYCLES;
          if (reset_kind != 0) begin
            @(negedge hclk);
            hreset_count = hreset_length;
            ctrl_shadow = 0;
          end
        end
      join
      wait_core_reset_done();
      wait_hreset_done();
      core_cycles(10);

      if (reset_kind == 0 && status == AHB_DROPPED)
        fail($sformatf("core reset alone dropped an access (offset %0d)", offset));
      if (!write && status == AHB_OKAY && data != ID_VALUE)
        fail($sformatf("read of ID across a reset returned %08x (offset %0d)", data, offset));

      // A write is performed exactly when it ended OKAY
      if (write) begin
        reg_read(addr, data);
        if (status == AHB_OKAY && data != new_value)
          fail($sformatf("write ended OKAY but was not performed (reset %0d offset %0d): read %08x", reset_kind, offset, data));
        if (status == AHB_ERROR && data != old_value)
          fail($sformatf("write ended ERROR but was performed (reset %0d offset %0d)", reset_kind, offset));
        if (status == AHB_DROPPED && data != old_value && data != new_value)
          fail($sformatf("dropped write left %08x (reset %0d offset %0d)", data, reset_kind, offset));
        if (status != AHB_ERROR)
          param_shadow[47][1][5] = data[15:0];
      end

      // No access is repeated later
      new_value = {16'd0, 16'(rnd())};
      reg_write(addr, new_value);
      reg_expect(addr, new_value, "value written after a reset");
      core_cycles(30);
      reg_expect(addr, new_value, "value written after a reset, read again");
      sweep_outcomes[reset_kind][status]++;
    endtask

    // Register accesses across each kind of reset, then a unit reset in
    // mid-traffic with the frame store holding no read
    task test_reset_crossing();
      latency_mode = "jump";
      power_up(CORE_RESET_CYCLES, hreset_min_cycles());
      reg_write(param_address(47, 1, 5), 32'h1234);

      // Core reset alone, then hresetn alone, then both, across a write and a read
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = -24; offset <= 30; offset += (kind == 0 ? 1 : 2)) begin
          sweep_access(kind, 1, offset);
          sweep_access(kind, 0, offset);
        end
      end
      $display("reset sweep outcomes (OKAY, ERROR, dropped): core %0d %0d %0d, hresetn %0d %0d %0d, both %0d %0d %0d",
               sweep_outcomes[0][1], sweep_outcomes[0][2], sweep_outcomes[0][3],
               sweep_outcomes[1][1], sweep_outcomes[1][2], sweep_outcomes[1][3],
               sweep_outcomes[2][1], sweep_outcomes[2][2], sweep_outcomes[2][3]);
      if (sweep_outcomes[0][2] == 0 || sweep_outcomes[0][1] == 0)
        fail("the core reset sweep never gave both OKAY and ERROR");

      // Both resets at their minimum lengths in mid-traffic. A unit reset is
      // allowed only with no read outstanding, so the frame store stops
      // taking requests and returns what it holds first.
      write_random_set(21, 0);
      write_random_set(21, 1);
      reg_write(ADDR_CTRL, 32'd1);
      for (int p = 0; p < 5; p++)
        gen_picture(21, p % 2, 2, 'h21000, 2, 1, 70, -1);
      emit_all();
      while (source_next[0] < entry_beat(0, 3) + 77)
        @(negedge clk_core);
      rdreq_pause = 1;
      while (responses.size() > 0)
        @(negedge clk_core);
      $display("unit reset at cycle %0d with port 0 at beat %0d", cycle, source_next[0]);
      fork
        begin
          @(negedge clk_core);
          core_reset_count = CORE_RESET_CYCLES;
        end
        assert_hreset(hreset_min_cycles());
      join
      wait_core_reset_done();
      rdreq_pause = 0;
      wait_hreset_done();
      reg_write(ADDR_CTRL, 32'd1);
      wait_drain(40000, "both resets");
      check_counters("after both resets");
    endtask

    // Malformed ingress and register traffic during tiles
    task test_malformed();
      int status;
      logic [31:0] data;
      logic [31:0] previous [12];
      logic [31:0] value;
      int rounds = 0;
      int taken_before_break = 0;
      int refused_after_break = 0;
      ahb_filler_pct = 25;
      power_up(20, 4);

      // The table is not reset, so the test starts from what it reads there
      for (int channel = 0; channel < 48; channel++)
        for (int set = 0; set < 2; set++)
          for (int field = 0; field < 7; field++) begin
            reg_read(param_address(channel, set, field), data);
            param_shadow[channel][set][field] = data[15:0];
          end
      write_random_set(14, 0);
      write_random_set(14, 1);
      reg_write(ADDR_CTRL, 32'd1);
      for (int p = 0; p < 3; p++)
        gen_picture(14, p % 2, 0, 'h14000, 3, 0, 60, p == 1 ? 1 : -1);
      gen_list[0][1].malform = 2'd1;
      gen_list[0][7].malform = 2'd2;
      gen_list[1][0].malform = 2'd1;
      gen_list[1][2].malform = 2'd1;
      gen_list[2][1].malform = 2'd1;
      gen_list[3][0].malform = 2'd1;
      gen_list[2][4].malform = 2'd2;
      gen_list[3][4].malform = 2'd3;
      emit_all();
      for (int i = 0; i < 12; i++)
        previous[i] = '0;
      reg_write(param_address(40, 0, 5), 32'h2c6b);

      // Register traffic while the tiles run
      while (!sources_done()) begin
        for (int i = 0; i < 12; i++) begin
          reg_read(ADDR_TILES + 16'(4 * i), data);
          if (data < previous[i])
            fail($sformatf("counter %04x went back from %0d to %0d", ADDR_TILES + 16'(4 * i), previous[i], data));
          if (data > model_counter(i))
            fail($sformatf("counter %04x reads %0d, ahead of the %0d taken so far", ADDR_TILES + 16'(4 * i), data, model_counter(i)));
          previous[i] = data;
        end
        value = rnd() & 32'hffff;
        reg_write(param_address(40, rounds % 2, rounds % 7), value);
        reg_expect(param_address(40, rounds % 2, rounds % 7), {16'd0, param_shadow[40][rounds % 2][rounds % 7]},
                   "parameter of an unused channel");
        if (framing_broken)
          refused_after_break++;
        else
          taken_before_break++;
        reg_expect(ADDR_ID, ID_VALUE, "ID");
        reg_expect(16'h0100, 32'd0, "unmapped word");
        reg_expect(param_address(40, 0, 7), 32'd0, "parameter field 7");
        reg_expect(16'h1000 + 16'h40 * 50, 32'd0, "channel 50");

        // Byte, halfword and misaligned accesses end with ERROR and change nothing
        ahb_access(1, param_address(40, 0, 5) + 16'(rounds % 4), 32'hffffffff, 3'(rounds % 2), status, data);
        if (status != AHB_ERROR)
          fail($sformatf("narrow write to %04x ended with status %0d", param_address(40, 0, 5) + 16'(rounds % 4), status));
        ahb_access(0, ADDR_ID + 16'd2, 32'd0, 3'd2, status, data);
        if (status != AHB_ERROR)
          fail($sformatf("misaligned read ended with status %0d", status));
        reg_expect(param_address(40, 0, 5), {16'd0, param_shadow[40][0][5]}, "parameter after a narrow write");
        rounds++;
      end

      wait_drain(40000, "malformed ingress");
      check_counters("malformed ingress");
      $display("malformed ingress: frame errors %0d %0d %0d %0d, %0d rounds of register traffic",
               model_frame_errors[0], model_frame_errors[1], model_frame_errors[2], model_frame_errors[3], rounds);

      if (!framing_broken)
        fail("malformed ingress broke no tile framing");
      $display("malformed ingress: channel 40 written %0d times before the framing broke and %0d times after",
               taken_before_break, refused_after_break);

      // The framing errors lock the whole table until the next core reset
      write_whole_table("after framing errors");

      // After the core reset channel 14 stays locked until its next header,
      // and once that picture has run only the set of that picture is refused
      core_reset_between_cases();
      for (int set = 0; set < 2; set++)
        write_table_at_rest(14, set, 5, rnd());
      gen_picture(14, 1, 0, 'h14000, 2, 0, 60, -1);
      emit_all();
      wait_drain(40000, "malformed ingress after the core reset");
      check_counters("malformed ingress after the core reset");
      write_whole_table("after the core reset");
    endtask

    // Every field of every parameter entry written and read back, in two
    // rounds. Each entry takes its fields in a random order in the first round
    // and in the reverse order in the second, so a write that also changes
    // another field of its entry is left visible in one of the two rounds.
    task write_whole_table(string what);
      int order [48][2][7];
      int entry_order [7];
      logic [31:0] values [7];
      for (int round = 0; round < 2; round++) begin
        for (int channel = 0; channel < 48; channel++)
          for (int set = 0; set < 2; set++) begin
            if (round == 0) begin
              shuffle_fields(entry_order);
              order[channel][set] = entry_order;
            end
            distinct_field_values(values);
            for (int k = 0; k < 7; k++) begin
              int field = round == 0 ? order[channel][set][k] : order[channel][set][6 - k];
              write_table_at_rest(channel, set, field, values[field]);
            end
          end
        for (int channel = 0; channel < 48; channel++)
          for (int set = 0; set < 2; set++)
            for (int field = 0; field < 7; field++)
              reg_expect(param_address(channel, set, field), {16'd0, param_shadow[channel][set][field]},
                         $sformatf("%s, round %0d: channel %0d set %0d field %0d", what, round, channel, set, field));
      end
    endtask

    function void shuffle_fields(output int order [7]);
      for (int field = 0; field < 7; field++)
        order[field] = field;
      for (int k = 6; k > 0; k--) begin
        int other = pick(0, k);
        int held = order[k];
        order[k] = order[other];
        order[other] = held;
      end
    endfunction

    // Random field values whose low bytes all differ, so a value written into
    // the wrong field reads back wrong even in the 8-bit ROUNDING field
    function void distinct_field_values(output logic [31:0] values [7]);
      for (int field = 0; field < 7; field++) begin
        bit clash;
        do begin
          values[field] = rnd();
          clash = 0;
          for (int other = 0; other < field; other++)
            if (values[other][7:0] == values[field][7:0])
              clash = 1;
        end while (clash);
      end
    endfunction

    // A table write with the traffic drained, where the rule must be decided
    task write_table_at_rest(int channel, int set, int field, logic [31:0] value);
      int status;
      int checked = rule_checked;
      param_write(param_address(channel, set, field), value, status);
      if (rule_checked == checked)
        fail($sformatf("write of channel %0d set %0d field %0d at rest was not decided by the rule", channel, set, field));
    endtask

    // Both sets of a channel at rest: the given responses, the table
    // unchanged where refused, and every field read back
    task expect_sets(int channel, int response0, int response1, string what);
      int response [2];
      logic [15:0] old_value;
      logic [15:0] value;
      int values [7];
      response[0] = response0;
      response[1] = response1;
      for (int set = 0; set < 2; set++) begin
        values[0] = pick(10, 48);
        values[1] = int'(recip(values[0]));
        values[2] = pick(12, 60);
        values[3] = int'(recip(values[2]));
        values[4] = pick(40, 160);
        values[5] = pick(12, 60);
        values[6] = pick(150, 600);
        if (table_rule(channel, set) != response[set])
          fail($sformatf("%s: the bench gives %0d for set %0d of channel %0d, the test expects %0d",
                         what, table_rule(channel, set), set, channel, response[set]));
        for (int field = 0; field < 7; field++) begin
          old_value = param_shadow[channel][set][field];
          value = 16'(values[field]);
          if (value == old_value)
            value = value + 16'd1;
          write_table_at_rest(channel, set, field, value);
          reg_expect(param_address(channel, set, field), {16'd0, response[set] == AHB_OKAY ? value : old_value},
                     $sformatf("%s: channel %0d set %0d field %0d", what, channel, set, field));
        end
      end
    endtask

    // Outputs drained while the ports may still hold beats back
    task wait_outputs(int limit, string what);
      int waited = 0;
      int quiet = 0;
      while (quiet < 300) begin
        @(negedge clk_core);
        waited++;
        if (expectations_empty() && responses.size() == 0 && idle_cycles > 0)
          quiet++;
        else
          quiet = 0;
        if (waited > limit) begin
          fail($sformatf("%s: outputs did not drain in %0d cycles", what, limit));
          finish_run();
        end
      end
    endtask

    function bit channel_bit(logic [31:0] low, logic [31:0] high, int channel);
      return channel < 32 ? low[channel] : high[channel - 32];
    endfunction

    task expect_channel_state(int channel, bit free, bit parity, string what);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(ADDR_SET_FREE0, low);
      reg_read(ADDR_SET_FREE1, high);
      if (channel_bit(low, high, channel) != free)
        fail($sformatf("%s: SET_FREE of channel %0d is %0d, expected %0d", what, channel, !free, free));
      reg_read(ADDR_CUR_PARITY0, low);
      reg_read(ADDR_CUR_PARITY1, high);
      if (channel_bit(low, high, channel) != parity)
        fail($sformatf("%s: CUR_PARITY of channel %0d is %0d, expected %0d", what, channel, !parity, parity));
    endtask

    // A framing break locks the table of every channel until a core reset.
    // After the reset a channel that has run stays locked until its next
    // header, while one that never ran is open again.
    task test_framing_lock();
      power_up(20, 4);
      write_random_set(11, 0);
      write_random_set(11, 1);
      reg_write(ADDR_CTRL, 32'd1);
      for (int p = 0; p < 2; p++)
        gen_picture(11, p % 2, 0, 'h1d000, 2, 0, 60, -1);
      emit_all();
      wait_drain(40000, "framing lock, clean pictures");
      check_counters("framing lock, clean pictures");
      expect_sets(11, AHB_OKAY, AHB_ERROR, "before the framing break");
      expect_sets(39, AHB_OKAY, AHB_OKAY, "unused channel before the framing break");

      // First on beat 50 of one tile of port 2
      clear_sources();
      gen_picture(11, 0, 0, 'h1d000, 3, 0, 60, -1);
      gen_list[2][1].malform = 2'd2;
      emit_all();
      wait_drain(40000, "framing lock, broken tile");
      check_counters("framing lock, broken tile");
      if (!framing_broken || model_frame_errors[2] == 0)
        fail("framing lock: the tile framing was not broken");
      expect_sets(11, AHB_ERROR, AHB_ERROR, "after the framing break");
      expect_sets(39, AHB_ERROR, AHB_ERROR, "unused channel after the framing break");
      $display("framing lock: %0d frame errors on port 2 locked the table", model_frame_errors[2]);

      core_reset_between_cases();
      expect_sets(11, AHB_ERROR, AHB_ERROR, "used channel after the core reset");
      expect_sets(39, AHB_OKAY, AHB_OKAY, "unused channel after the core reset");

      // The first picture after the reset opens the other set, which the
      // picture after it uses
      gen_picture(11, 1, 0, 'h1d000, 2, 0, 60, -1);
      emit_all();
      wait_drain(40000, "framing lock, picture after the core reset");
      check_counters("framing lock, picture after the core reset");
      expect_channel_state(11, 1, 1, "framing lock, picture after the core reset");
      expect_sets(11, AHB_OKAY, AHB_ERROR, "after the first picture after the core reset");
      clear_sources();
      gen_picture(11, 0, 0, 'h1d000, 2, 0, 60, -1);
      emit_all();
      wait_drain(40000, "framing lock, last picture");
      check_counters("framing lock, last picture");
      expect_sets(11, AHB_ERROR, AHB_OKAY, "after the last picture");
    endtask

    // A core reset in the middle of a picture of channel 19. The rest of
    // that picture must keep the set that its first tiles used, both sets
    // stay locked until its first header after the reset, and a unit reset
    // opens both.
    task test_param_update_reset();
      int channel = 19;
      power_up(20, 4);
      write_random_set(channel, 0);
      write_random_set(channel, 1);
      reg_write(ADDR_CTRL, 32'd1);
      gen_picture(channel, 0, 0, 'h19000, 3, 0, 60, -1);
      gen_picture(channel, 1, 0, 'h1b000, 4, 0, 60, -1);
      gen_picture(channel, 0, 0, 'h19000, 3, 0, 60, -1);
      gen_picture(channel, 1, 0, 'h1b000, 2, 0, 60, -1);
      emit_all();

      // Held after two of the four steps of the parity-1 picture
      for (int s = 0; s < 4; s++)
        source_limit[s] = 5 * TILE_ROWS;
      for (int s = 0; s < 4; s++)
        wait_beats(s, 5 * TILE_ROWS);
      wait_outputs(40000, "parameter reset, before the core reset");
      expect_channel_state(channel, 1, 1, "parameter reset, before the core reset");

      assert_core_reset(CORE_RESET_CYCLES);
      wait_core_reset_done();
      core_cycles(8);
      expect_channel_state(channel, 1, 0, "parameter reset, after the core reset");
      expect_sets(channel, AHB_ERROR, AHB_ERROR, "interrupted picture after the core reset");

      // The rest of the interrupted picture
      for (int s = 0; s < 4; s++)
        source_limit[s] = 7 * TILE_ROWS;
      for (int s = 0; s < 4; s++)
        wait_beats(s, 7 * TILE_ROWS);
      wait_outputs(40000, "parameter reset, interrupted picture");
      expect_channel_state(channel, 1, 1, "parameter reset, interrupted picture");
      expect_sets(channel, AHB_OKAY, AHB_ERROR, "end of the interrupted picture");

      // The next picture uses the new set 0
      for (int s = 0; s < 4; s++)
        source_limit[s] = 1 << 30;
      wait_drain(40000, "parameter reset, pictures after the reset");
      check_counters("parameter reset, pictures after the reset");
      expect_sets(channel, AHB_OKAY, AHB_ERROR, "after the pictures that followed the core reset");

      // A unit reset opens both sets until the next header
      clear_sources();
      power_up(CORE_RESET_CYCLES, hreset_min_cycles());
      expect_channel_state(channel, 1, 0, "parameter reset, after the unit reset");
      expect_sets(channel, AHB_OKAY, AHB_OKAY, "after the unit reset");
      reg_write(ADDR_CTRL, 32'd1);
      gen_picture(channel, 1, 0, 'h1b000, 2, 0, 60, -1);
      emit_all();
      wait_drain(40000, "parameter reset, picture after the unit reset");
      check_counters("parameter reset, picture after the unit reset");
      expect_sets(channel, AHB_OKAY, AHB_ERROR, "after the picture that followed the unit reset");
    endtask

    function int model_counter(int index);
      if (index < 4)
        return model_tiles[index];
      if (index < 8)
        return model_refreshes[index - 4];
      return model_frame_errors[index - 8];
    endfunction

    // Every on/off pattern of one to three cycles on the far agent's request
    // ready, returned-line valid and write ready, first a different pattern
    // on each port and then the same on all three, with four bands running.
    // Band 0 alone then has its returned lines held back and released in
    // bursts under each valid pattern, so that fs_rd_ready falls while the
    // valid toggles.
    task test_fs_toggle();
      int on_cycles [9] = '{1, 1, 1, 2, 2, 2, 3, 3, 3};
      int off_cycles [9] = '{1, 2, 3, 1, 2, 3, 1, 2, 3};
      longint transfers [3];
      longint pairs [3];
      int low_before;
      int index;
      latency_mode = "fixed8";
      power_up(20, 4);
      write_random_set(2, 0);
      write_random_set(2, 1);
      write_random_set(3, 0);
      write_random_set(3, 1);
      reg_write(ADDR_CTRL, 32'd1);
      for (int p = 0; p < 16; p++) begin
        gen_picture(2, p % 2, 0, 'h02000, 2, 0, 80, -1);
        gen_picture(3, p % 2, 1, 'h03000, 1, 0, 80, -1);
      end
      emit_all();
      wait_beats(0, 2 * TILE_ROWS);

      for (int phase = 0; phase < 18; phase++) begin
        for (int port = 0; port < 3; port++) begin
          index = phase < 9 ? (phase + 3 * port) % 9 : phase - 9;
          pattern_on[port] = on_cycles[index];
          pattern_off[port] = off_cycles[index];
          transfers[port] = fs_transfers[port];
          pairs[port] = fs_back_to_back[port];
        end
        pattern_base = cycle;
        core_cycles(300);
        for (int port = 0; port < 3; port++) begin
          transfers[port] = fs_transfers[port] - transfers[port];
          pairs[port] = fs_back_to_back[port] - pairs[port];
          if (transfers[port] == 0)
            fail($sformatf("pattern phase %0d: no transfer on port %0d", phase, port));
          if (pattern_on[port] > 1 && pairs[port] == 0)
            fail($sformatf("pattern phase %0d: no back-to-back transfers on port %0d under %0d on, %0d off",
                           phase, port, pattern_on[port], pattern_off[port]));
        end
        $display("pattern phase %0d: request %0d/%0d %0d taken (%0d back to back), return %0d/%0d %0d (%0d), write %0d/%0d %0d (%0d)",
                 phase, pattern_on[0], pattern_off[0], transfers[0], pairs[0], pattern_on[1], pattern_off[1], transfers[1], pairs[1],
                 pattern_on[2], pattern_off[2], transfers[2], pairs[2]);
      end
      for (int port = 0; port < 3; port++)
        pattern_on[port] = 0;
      wait_drain(60000, "port patterns");
      check_counters("port patterns");

      // Band 0 alone with its returned lines in bursts
      core_reset_between_cases();
      write_random_set(4, 0);
      write_random_set(4, 1);
      for (int p = 0; p < 8; p++)
        gen_band0_picture(4, p % 2, 'h04000, 4, 80);
      emit_all();
      wait_beats(0, TILE_ROWS);
      low_before = rd_low_cycles;
      for (int k = 0; k < 9; k++) begin
        pattern_on[PORT_RD] = on_cycles[k];
        pattern_off[PORT_RD] = off_cycles[k];
        pattern_base = cycle;
        repeat (4) begin
          rd_blocked = 1;
          core_cycles(24);
          rd_blocked = 0;
          core_cycles(40);
        end
      end
      pattern_on[PORT_RD] = 0;
      wait_drain(60000, "band 0 return bursts");
      check_counters("band 0 return bursts");
      if (rd_low_cycles == low_before)
        fail("fs_rd_ready never fell under the band 0 return bursts");
      $display("port patterns: %0d refreshed and %0d kept tiles, fs_rd_ready low %0d cycles from the first burst on, at most %0d in a row",
               forced_tiles, kept_tiles, rd_low_cycles - low_before, rd_low_max);
    endtask

    // fs_wr_ready held low from the first line of a tile's write until long
    // after every slice has stopped, first with one-tile channels, whose next
    // fetch must wait for the last written line, then with a tile's last line
    // offered and held on band 0 alone, and last with two-tile pictures, in
    // which a slice holds more than one tile's lines
    task test_fs_write_hold();
      latency_mode = "jump";
      power_up(20, 4);
      write_random_set(46, 0);
      write_random_set(46, 1);
      write_random_set(47, 0);
      write_random_set(47, 1);
      reg_write(ADDR_CTRL, 32'd1);
      for (int p = 0; p < 8; p++)
        gen_picture(46, p % 2, 0, 'h46000, 1, 0, 85, -1);
      emit_all();
      write_hold_round("one-tile channels", 3, 1200, 0);

      core_reset_between_cases();
      for (int p = 0; p < 8; p++)
        gen_band0_picture(46, p % 2, 'h46800, 1, 85);
      emit_all();
      last_line_hold(3, 600);

      core_reset_between_cases();
      for (int p = 0; p < 8; p++)
        gen_picture(47, p % 2, 0, 'h47000, 2, 0, 85, -1);
      emit_all();
      write_hold_round("two-tile pictures", 5, 2000, 1);
    endtask

    // Band 0 alone writes, so the line after line 30 of a tile is its last
    // line, which then waits on the port while the next picture wants the
    // same tile. The request port is held too and both are released
    // together, so that a fetch issued before the last line's handshake would
    // be taken in the same cycle.
    task last_line_hold(int tiles_before, int hold);
      int tile;
      int taken;
      longint written_at;
      longint fetched_at;
      int waited = 0;
      while (model_tiles[0] < tiles_before || !(fs_wr_valid && fs_wr_ready && fs_wr_addr[4:0] == 5'd30)) begin
        @(negedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail("last line hold: line 30 of a tile was never written");
          finish_run();
        end
      end
      tile = int'(fs_wr_addr[24:5]);
      wr_blocked = 1;
      rdreq_pause = 1;
      core_cycles(hold - 300);
      taken = source_next[0];
      core_cycles(300);
      if (!(fs_wr_valid && fs_wr_last && int'(fs_wr_addr[24:5]) == tile))
        fail($sformatf("last line hold: the port did not offer the last line of tile %05x", tile));
      if (source_next[0] != taken || source_next[0] == source[0].size())
        fail("last line hold: port 0 did not stop while the last line waited");
      wr_blocked = 0;
      rdreq_pause = 0;

      // The tile's next fetch follows the last line's handshake
      while (!(fs_wr_valid && fs_wr_ready))
        @(negedge clk_core);
      written_at = cycle + 1;
      waited = 0;
      while (!(fs_rdreq_valid && fs_rdreq_ready && int'(fs_rdreq_addr[24:5]) == tile)) begin
        @(negedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("last line hold: tile %05x was not fetched again", tile));
          finish_run();
        end
      end
      fetched_at = cycle + 1;
      wait_drain(60000, "last line hold");
      check_counters("last line hold");
      $display("last line hold: fs_wr_ready low for %0d cycles under the last line of tile %05x, fetched again %0d cycles after its handshake",
               hold, tile, fetched_at - written_at);
    endtask

    task write_hold_round(string what, int tiles_before, int hold, bit more_than_tile);
      int pending [4];
      int taken [4];
      int most = 0;
      int stopped = 0;
      int run = 0;
      int waited = 0;
      bit ready_all = 0;
      while (!ready_all) begin
        @(negedge clk_core);
        ready_all = 1;
        for (int s = 0; s < 4; s++)
          if (model_tiles[s] < tiles_before)
            ready_all = 0;
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: the slices did not code %0d tiles", what, tiles_before));
          finish_run();
        end
      end
      waited = 0;
      while (!(fs_wr_valid && fs_wr_addr[4:0] == 5'd0)) begin
        @(negedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: no tile's first line was offered", what));
          finish_run();
        end
      end
      wr_blocked = 1;
      core_cycles(hold - 300);
      for (int s = 0; s < 4; s++)
        taken[s] = source_next[s];
      core_cycles(300);

      // Every slice holds at least one whole tile's lines and its port has stopped
      for (int s = 0; s < 4; s++) begin
        pending[s] = expect_wr[s].size();
        if (pending[s] > most)
          most = pending[s];
        if (source_next[s] == taken[s] && source_next[s] < source[s].size())
          stopped++;
        if (pending[s] < TILE_LINES - 1)
          fail($sformatf("%s: slice %0d had %0d lines waiting at the end of the hold", what, s, pending[s]));
      end
      if (stopped != 4)
        fail($sformatf("%s: only %0d ports stopped while fs_wr_ready was low", what, stopped));
      if (more_than_tile && most <= TILE_LINES)
        fail($sformatf("%s: no slice held more than one tile's lines", what));

      // Back-to-back lines after the release
      wr_blocked = 0;
      while (!(fs_wr_valid && fs_wr_ready))
        @(negedge clk_core);
      while (fs_wr_valid && fs_wr_ready) begin
        run++;
        @(negedge clk_core);
      end
      // With the ports stopped and the fetches waiting for the landed report,
      // the four slices write back a row a cycle each, so the port gives a
      // line every cycle until the first slice runs out
      if (!more_than_tile && run < 4 * (TILE_LINES - 1))
        fail($sformatf("%s: only %0d lines back to back after fs_wr_ready rose", what, run));
      wait_drain(60000, what);
      check_counters(what);
      $display("%s: fs_wr_ready low for %0d cycles with %0d %0d %0d %0d lines waiting, then %0d lines back to back, %0d refreshed and %0d kept tiles",
               what, hold, pending[0], pending[1], pending[2], pending[3], run, forced_tiles, kept_tiles);
    endtask

    // A core reset with a transfer waiting on each frame-store port in turn:
    // a line request with fs_rdreq_ready low, a returned line with
    // fs_rd_ready low, and a write line with fs_wr_ready low. The far agent
    // then has its ready high and a line to offer from the first cycle that
    // the ports may move again.
    task test_fs_port_reset();
      latency_mode = "fixed64";
      power_up(20, 4);
      write_random_set(8, 0);
      write_random_set(8, 1);
      write_random_set(10, 0);
      write_random_set(10, 1);
      reg_write(ADDR_CTRL, 32'd1);
      for (int round = 0; round < 3; round++) begin
        if (round > 0)
          core_reset_between_cases();
        latency_mode = "fixed64";
        for (int p = 0; p < 8; p++) begin
          if (round == PORT_RD)
            gen_band0_picture(10, p % 2, 'h10000, 3, 80);
          else
            gen_picture(8, p % 2, 0, 'h08000, 2, 0, 80, -1);
        end
        emit_all();
        port_reset_round(round);
      end
    endtask

    task port_reset_round(int port);
      string names [3] = '{"request", "returned line", "write"};
      int stale_before;
      int head;
      int waited = 0;
      bit fired = 0;
      wait_beats(0, 3 * TILE_ROWS);
      stale_before = stale_delivered;

      // Wait for the transfer, then reset with it still waiting
      while (!fired) begin
        @(negedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s round: no waiting transfer to reset on", names[port]));
          finish_run();
        end
        case (port)
          PORT_RDREQ: begin
            if (waited == 200)
              rdreq_pause = 1;
            fired = rdreq_pause && fs_rdreq_valid && !fs_rdreq_ready;
          end
          PORT_RD: begin
            if (waited % 64 == 0)
              rd_blocked = 1;
            if (waited % 64 == 30)
              rd_blocked = 0;
            head = rd_waiting.size() > 0 ? rd_waiting[0] : -1;
            fired = fs_rd_valid && rd_waiting.size() >= 2 && head >= 0
                    && rd_buffer_lines[head] == 2 && rd_buffer_row[head] != 3;
          end
          default: begin
            if (fs_wr_valid && fs_wr_ready && waited > 200)
              wr_blocked = 1;
            fired = wr_blocked && fs_wr_valid && !fs_wr_ready;
          end
        endcase
      end
      core_cycles(port == PORT_RD ? 0 : 3);
      core_reset_count = CORE_RESET_CYCLES;
      rd_blocked = 0;

      // The far agent's side comes back once the ports are stopped. Its
      // oldest line is answered during the reset, which keeps it inside the
      // 8 to 64 cycles, so that it is offered from the first cycle that
      // fs_rd_ready may be 1.
      while (reset_low_cycles <= RESET_ASSERT_CYCLES)
        @(negedge clk_core);
      rdreq_pause = 0;
      wr_blocked = 0;
      if (responses.size() > 0 && responses[0].due > cycle + 4)
        responses[0].due = cycle + 4;
      $display("%s round: core reset at cycle %0d, waiting request %0d, returned line %0d, write %0d, %0d lines inside, %0d outstanding",
               names[port], cycle, reset_rdreq_waiting, reset_rd_waiting, reset_wr_waiting, reset_lines_inside, reset_outstanding);
      case (port)
        PORT_RDREQ: if (!reset_rdreq_waiting) fail("request round: no request waited when the reset came");
        PORT_RD: if (!reset_rd_waiting || !reset_line_held) fail("returned-line round: no line waited for a full buffer when the reset came");
        default: if (!reset_wr_waiting) fail("write round: no write line waited when the reset came");
      endcase
      wait_core_reset_done();
      while (core_high_cycles <= RD_RELEASE_CYCLES + 1)
        @(negedge clk_core);
      if (!release_rd_offered)
        fail($sformatf("%s round: no returned line was offered in the first cycle that fs_rd_ready was 1 again", names[port]));

      wait_drain(60000, $sformatf("%s round", names[port]));
      if (stale_delivered == stale_before)
        fail($sformatf("%s round: no line requested before the reset was returned after it", names[port]));
      check_counters($sformatf("%s round", names[port]));
      $display("%s round: %0d stale lines dropped, %0d tiles cut, %0d refreshed and %0d kept tiles",
               names[port], stale_delivered - stale_before, unknown_tiles, forced_tiles, kept_tiles);
    endtask

    // Returned lines across core resets. In the first, lines of all four
    // slices are outstanding and inside the unit, and the far agent holds its
    // lines back until the unit has asked for new ones, so that current lines
    // follow the stale ones back to back. Two resets then come close
    // together, with lines of both earlier epochs still outstanding.
    task test_fs_read_reset();
      int stale_before;
      int tags_before;
      int requests;
      int waited;
      latency_mode = "fixed64";
      power_up(20, 4);
      write_random_set(12, 0);
      write_random_set(12, 1);
      reg_write(ADDR_CTRL, 32'd1);
      for (int p = 0; p < 10; p++)
        gen_picture(12, p % 2, 0, 'h12000, 2, 0, 80, -1);
      emit_all();
      wait_beats(0, 5 * TILE_ROWS);
      stale_before = stale_delivered;
      tags_before = stale_to_current;

      wait_outstanding(48, 0);
      core_reset_count = CORE_RESET_CYCLES;
      while (reset_low_cycles <= RESET_ASSERT_CYCLES)
        @(negedge clk_core);
      rd_blocked = 1;
      latency_mode = "fixed8";
      $display("read reset: core reset at cycle %0d with %0d lines outstanding and %0d inside the unit",
               cycle, reset_outstanding, reset_lines_inside);
      if (reset_lines_inside == 0)
        fail("read reset: no line was inside the unit when the reset took effect");
      wait_core_reset_done();
      requests = read_requests;
      waited = 0;
      while (read_requests < requests + 4 && waited < 20000) begin
        @(negedge clk_core);
        waited++;
      end
      core_cycles(10);
      rd_blocked = 0;
      wait_beats(0, source_next[0] + 2 * TILE_ROWS);
      if (stale_to_current == tags_before)
        fail("read reset: no current line came straight after a stale one");

      // Two resets close together
      latency_mode = "fixed64";
      wait_outstanding(48, 0);
      core_reset_count = CORE_RESET_CYCLES;
      while (reset_low_cycles <= RESET_ASSERT_CYCLES)
        @(negedge clk_core);
      rd_blocked = 1;
      wait_core_reset_done();
      wait_outstanding(1, 4);
      $display("read reset: second reset at cycle %0d with %0d lines of the last epoch and %0d older outstanding",
               cycle, outstanding_of(1), outstanding_of(0));
      core_reset_count = CORE_RESET_CYCLES;
      while (reset_low_cycles <= RESET_ASSERT_CYCLES)
        @(negedge clk_core);
      rd_blocked = 0;
      latency_mode = "jump";
      wait_drain(60000, "read reset");
      check_counters("read reset");
      $display("read reset: %0d stale lines dropped, %0d current lines straight after a stale one, %0d refreshed and %0d kept tiles",
               stale_delivered - stale_before, stale_to_current - tags_before, forced_tiles, kept_tiles);
    endtask

    // Lines at the far agent that were requested before the last core
    // reset (0) or since it (1)
    function int outstanding_of(bit current);
      int count = 0;
      foreach (responses[i])
        if ((responses[i].generation == reset_generation) == current)
          count++;
      return count;
    endfunction

    // Wait for a number of lines outstanding, or with current above 0, for
    // that many older lines and that many current ones beside them
    task wait_outstanding(int lines, int current);
      int waited = 0;
      while (current == 0 ? outstanding_reads < lines
                          : outstanding_of(0) < lines || outstanding_of(1) < current) begin
        @(negedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("read reset: never %0d lines and %0d current ones outstanding", lines, current));
          finish_run();
        end
      end
    endtask

    // Minimum-length core resets in a row, one to six cycles apart, with 64
    // reads outstanding at 64 cycles of latency. The far agent holds its
    // lines while fs_rd_ready is 0, so after sixteen resets the oldest of
    // them carry the current epoch again, and only the count of reads
    // outstanding tells them from new ones. Two storms of 16 resets and one
    // of 32, each gap length at least once in every storm. After the first
    // storm the lines come back as soon as fs_rd_ready rises. An old line
    // taken for a new one does harm only once fetches are running again, so
    // in the other two the far agent keeps them back from one reset on until
    // the unit has asked for new lines: from the first in the second storm,
    // and from the sixteenth in the third. At most four lines can be taken
    // in a gap, so 15 gaps leave some of the 64 to carry the current epoch.
    task test_fs_reset_storm();
      int storm_lengths [3] = '{16, 16, 32};
      int storm_holds [3] = '{-1, 0, 15};
      latency_mode = "fixed64";
      poison_stale = 1;
      power_up(20, 4);
      for (int ch = 38; ch < 40; ch++) begin
        write_random_set(ch, 0);
        write_random_set(ch, 1);
      end
      reg_write(ADDR_CTRL, 32'd1);
      foreach (storm_lengths[round]) begin
        if (round > 0)
          core_reset_between_cases();
        for (int p = 0; p < 12; p++)
          gen_picture(38 + p % 2, (p / 2) % 2, p % 2, 'h38000 + 'h1000 * (p % 2), 2, 0, 80, -1);
        emit_all();
        storm_round(round, storm_lengths[round], storm_holds[round]);
      end
      poison_stale = 0;
    endtask

    // Lines held back from reset number hold on, or not at all if it is -1
    task storm_round(int round, int resets, int hold);
      int gaps [$];
      int requests;
      int swap;
      int other;
      int waited = 0;
      int outstanding_at_start;
      int outstanding_at_end;
      int stale_at_start;
      int stale_at_end;
      int aliased = 0;
      int gap_lengths = 0;
      int first_ready;
      string what = $sformatf("storm %0d", round);

      // One gap of each length, the rest drawn, in a random order
      for (int k = 0; k < resets - 1; k++)
        gaps.push_back(k < 6 ? k + 1 : pick(1, 6));
      for (int k = resets - 2; k > 0; k--) begin
        other = pick(0, k);
        swap = gaps[k];
        gaps[k] = gaps[other];
        gaps[other] = swap;
      end

      // Full rate on all four ports, 64 cycles of latency
      while (outstanding_reads < 64) begin
        @(negedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: never 64 reads outstanding, at most %0d", what, outstanding_reads));
          finish_run();
        end
      end
      outstanding_at_start = outstanding_reads;
      stale_at_start = stale_delivered;
      storm_resets = 0;
      storm_odd_resets = 0;
      foreach (storm_gaps[k])
        storm_gaps[k] = 0;
      foreach (storm_first_ready[k])
        storm_first_ready[k] = 0;
      storm_watch = 1;

      for (int k = 0; k < resets; k++) begin
        core_reset_count = CORE_RESET_CYCLES;
        if (k == hold)
          rd_blocked = 1;
        core_cycles(CORE_RESET_CYCLES + (k < resets - 1 ? gaps[k] : 0));
      end
      requests = read_requests;
      wait_core_reset_done();

      // Lines held at the far agent across the storm, and those of them
      // whose tag matches the epoch after it
      core_cycles(1);
      stale_at_end = stale_delivered;
      outstanding_at_end = outstanding_of(0);
      foreach (responses[i])
        if (responses[i].generation != reset_generation && responses[i].tag[5:2] == epoch_expected)
          aliased++;
      core_cycles(RD_RELEASE_CYCLES + 4);
      first_ready = release_first_ready;
      storm_watch = 0;

      // Old lines held until the slices have fetches running again
      if (hold >= 0) begin
        waited = 0;
        while (read_requests < requests + 8) begin
          @(negedge clk_core);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("%s: no new line requests after the storm", what));
            finish_run();
          end
        end
        rd_blocked = 0;
      end

      if (storm_resets != resets || storm_odd_resets != 0)
        fail($sformatf("%s: %0d resets sampled, %0d of them not %0d cycles long", what, storm_resets, storm_odd_resets, CORE_RESET_CYCLES));
      if (storm_gaps[7] != 0)
        fail($sformatf("%s: gaps outside 1 to 6 cycles", what));
      for (int g = 1; g < 7; g++)
        if (storm_gaps[g] > 0)
          gap_lengths++;
      if (gap_lengths != 6)
        fail($sformatf("%s: only %0d of the six gap lengths sampled", what, gap_lengths));
      if (resets % 16 == 0 && aliased == 0)
        fail($sformatf("%s: no line from before the storm carries the current epoch", what));
      if (first_ready == 0 || first_ready > RD_RELEASE_CYCLES + 1)
        fail($sformatf("%s: fs_rd_ready not 1 by edge %0d after the last release", what, RD_RELEASE_CYCLES + 1));
      $display("%s: %0d resets with gaps of 1 to 6 cycles %0d %0d %0d %0d %0d %0d times, %0d reads outstanding at the first",
               what, storm_resets, storm_gaps[1], storm_gaps[2], storm_gaps[3], storm_gaps[4], storm_gaps[5], storm_gaps[6],
               outstanding_at_start);
      $display("%s: %0d lines taken during the storm, %0d held across it, %0d of them with the current epoch %0d, %s",
               what, stale_at_end - stale_at_start, outstanding_at_end, aliased, epoch_expected,
               hold >= 0 ? $sformatf("returned after %0d new requests", read_requests - requests) : "returned at once");
      $display("%s: fs_rd_ready first 1 at edge %0d after the last release; in the gaps at edge 5 %0d times, 6 %0d times, never %0d times",
               what, first_ready, storm_first_ready[5], storm_first_ready[6], storm_first_ready[0]);

      wait_drain(60000, what);
      for (int s = 0; s < 4; s++)
        if (normal_tiles[s] < 2)
          fail($sformatf("%s: port %0d coded %0d tiles against the buffer after the storm", what, s, normal_tiles[s]));
      check_counters(what);
      $display("%s: %0d stale lines dropped, tiles coded against the buffer %0d %0d %0d %0d, %0d refreshed and %0d kept tiles",
               what, stale_delivered - stale_at_start, normal_tiles[0], normal_tiles[1], normal_tiles[2], normal_tiles[3],
               forced_tiles, kept_tiles);
    endtask

    // CTRL.enable toggled in mid-tile
    task test_enable_toggle();
      wait_beats(0, 200);
      for (int k = 0; k < 3; k++) begin
        core_cycles(pick(100, 300));
        reg_write(ADDR_CTRL, 32'd0);
        core_cycles(4);
        repeat (60) begin
          @(negedge clk_core);
          if (ing_ready != 0)
            fail("ing_ready is 1 while CTRL.enable is 0");
        end
        reg_write(ADDR_CTRL, 32'd1);
      end
    endtask

  endclass

  Bench bench = new;

  // Core clock side: ingress, entropy-coder sinks and the frame store
  always @(posedge clk_core) begin
    logic [159:0] beat;
    logic [111:0] level_data;
    logic [112:0] expected_level;
    logic [537:0] expected_write;
    int match;
    int written_slice;
    bit leave;
    bit held;
    int entering;
    bit done [4];
    longint span;
    response_t response;

    cycle = cycle + 1;
    activity = 0;
    written_slice = -1;

    if (max_cycles > 0 && cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end

    // Core reset
    if (core_reset_count > 0) begin
      rst_core_n <= 1'b0;
      core_reset_count--;
    end else begin
      rst_core_n <= 1'b1;
    end

    if (rst_core_n && reset_low_cycles > RESET_ASSERT_CYCLES)
      released_from_reset = 1;
    else if (!rst_core_n)
      released_from_reset = 0;

    // Storm resets and gaps as sampled
    if (storm_watch) begin
      if (rst_core_n && reset_low_cycles > 0) begin
        storm_resets++;
        if (reset_low_cycles != CORE_RESET_CYCLES)
          storm_odd_resets++;
      end
      if (!rst_core_n && core_high_cycles > 0 && storm_resets > 0)
        storm_gaps[core_high_cycles < 7 ? core_high_cycles : 7]++;
    end

    reset_low_cycles = rst_core_n ? 0 : reset_low_cycles + 1;
    core_high_cycles = rst_core_n ? core_high_cycles + 1 : 0;

    // Edges since the last release, until the next reset takes effect
    if (reset_low_cycles > RESET_ASSERT_CYCLES) begin
      if (storm_watch && storm_resets > 0 && release_edges > 0)
        storm_first_ready[release_first_ready < 7 ? release_first_ready : 7]++;
      release_edges = 0;
      release_first_ready = 0;
    end else if (rst_core_n || release_edges > 0) begin
      release_edges++;
    end

    // A unit reset clears the read epoch, and the end of the core reset
    // then advances it
    if (!rst_core_n && !hresetn) begin
      epoch_expected = '0;
      epoch_valid = 1;
      for (int ch = 0; ch < 48; ch++)
        channel_used[ch] = 0;
    end
    if (reset_low_cycles > RESET_ASSERT_CYCLES && !core_reset_active) begin
      core_reset_active = 1;
      bench.model_core_reset();
    end
    if (rst_core_n && core_reset_active) begin
      core_reset_active = 0;
      if (epoch_valid)
        epoch_expected = epoch_expected + 1;
    end

    // hresetn stops the ingress ports until CTRL.enable is written again
    hreset_low_edges = hresetn ? 0 : hreset_low_edges + 1;
    if (hreset_low_edges == HRESET_STOP_CYCLES && judging)
      ingress_stopped = 1;
    if (ingress_stopped && ing_ready != 0)
      fail($sformatf("ing_ready is %b after hresetn, before CTRL.enable was written again", ing_ready));

    // No port takes or offers a transfer from the third edge after
    // rst_core_n is sampled low until the release has passed the same two
    // synchronizer edges
    if (strict_reset_check && (reset_low_cycles > RESET_ASSERT_CYCLES
                               || released_from_reset && core_high_cycles <= RESET_ASSERT_CYCLES)) begin
      if (ing_ready != 0 || fs_rd_ready || fs_rdreq_valid || fs_wr_valid || ec_lvl_valid != 0 || ec_tsr_valid || ec_rfr_valid)
        fail($sformatf("transfer offered during core reset: ing_ready %b fs_rd_ready %b fs_rdreq_valid %b fs_wr_valid %b ec_lvl_valid %b ec_tsr_valid %b ec_rfr_valid %b",
                       ing_ready, fs_rd_ready, fs_rdreq_valid, fs_wr_valid, ec_lvl_valid, ec_tsr_valid, ec_rfr_valid));
    end

    // Ingress ports
    for (int s = 0; s < 4; s++) begin
      if (ing_valid[s] && ing_ready[s]) begin
        beat = ing_data[160 * s +: 160];
        bench.take_beat(s, beat);
        if (probe_active && beat[159] && int'(beat[153:148]) == probe_channel && beat[156] != probe_parity[s]) begin
          probe_count[s]++;
          probe_parity[s] = beat[156];
        end
        source_next[s]++;
        beat_cycle[s].push_back(cycle);
        activity = 1;
        if (measuring && cycle > window_start && cycle <= window_end)
          window_beats++;
      end
      if (ing_valid[s] && !ing_ready[s]) begin
        ing_valid[s] <= 1'b1;
      end else if (source_next[s] < source[s].size() && source_next[s] < source_limit[s] && port_offers(s) && follows_lead(s)) begin
        ing_valid[s] <= 1'b1;
        ing_data[160 * s +: 160] <= source[s][source_next[s]];
      end else begin
        ing_valid[s] <= 1'b0;
      end
    end

    if (probe_active) begin
      int low;
      int high;
      low = probe_count[0];
      high = probe_count[0];
      for (int s = 1; s < 4; s++) begin
        low = probe_count[s] < low ? probe_count[s] : low;
        high = probe_count[s] > high ? probe_count[s] : high;
      end
      if (high - low < 2)
        probe_close_cycle = cycle;
    end

    // Level streams
    for (int s = 0; s < 4; s++) begin
      level_data = ec_lvl_data[112 * s +: 112];
      if (rst_core_n && judging && lvl_hold[s] && (!ec_lvl_valid[s] || {ec_lvl_last[s], level_data} != lvl_prev[s]))
        fail($sformatf("slice %0d level beat changed or dropped before its handshake", s));
      lvl_hold[s] = ec_lvl_valid[s] && !ec_lvl_ready[s];
      lvl_prev[s] = {ec_lvl_last[s], level_data};
      if (ec_lvl_valid[s] && ec_lvl_ready[s] && judging) begin
        activity = 1;
        if (update_armed)
          bench.update_level(s, level_data);
        if (expect_lvl[s].size() == 0) begin
          fail($sformatf("slice %0d unexpected level beat %028x", s, level_data));
        end else begin
          expected_level = expect_lvl[s].pop_front();
          levels_out[s]++;
          level_cycle[s] = cycle;
          if (expected_level != {ec_lvl_last[s], level_data})
            fail($sformatf("slice %0d level beat: expected last %0d %028x, got last %0d %028x",
                           s, expected_level[112], expected_level[111:0], ec_lvl_last[s], level_data));
        end
        if (file_mode) begin
          if (file_lvl_index[s] >= int'(meta[4 + s]))
            fail($sformatf("slice %0d more level beats than the case file holds", s));
          else if (lvl_file[s * MAX_PORT_BEATS + file_lvl_index[s]] != level_data
                   || ec_lvl_last[s] != (file_lvl_index[s] % TILE_ROWS == TILE_ROWS - 1))
            fail($sformatf("slice %0d level beat %0d differs from the case file: expected %028x, got %028x",
                           s, file_lvl_index[s], lvl_file[s * MAX_PORT_BEATS + file_lvl_index[s]], level_data));
          file_lvl_index[s]++;
        end
      end
      ec_lvl_ready[s] <= !chance(stall_pct);
    end

    // Level beats of one tile come out within the slice's tile budget
    for (int s = 0; s < 4; s++) begin
      if (ec_lvl_valid[s] && ec_lvl_ready[s] && judging && lvl_span_check) begin
        if (lvl_tile_start[s] < 0) begin
          lvl_tile_start[s] = cycle;
        end else if (int'(cycle - lvl_previous[s]) > lvl_gap_max) begin
          lvl_gap_max = int'(cycle - lvl_previous[s]);
        end
        lvl_previous[s] = cycle;
        if (ec_lvl_last[s]) begin
          span = cycle - lvl_tile_start[s] + 1;
          if (int'(span) > lvl_span_max)
            lvl_span_max = int'(span);
          if (int'(span) > TILE_BUDGET)
            fail($sformatf("slice %0d: a tile's level beats took %0d cycles with ready held high, budget %0d",
                           s, span, TILE_BUDGET));
          lvl_spans++;
          lvl_tile_start[s] = -1;
        end
      end
    end

    // Temporal-signal words
    if (rst_core_n && judging && tsr_hold && (!ec_tsr_valid || ec_tsr_data != tsr_prev))
      fail("tsr word changed or dropped before its handshake");
    tsr_hold = ec_tsr_valid && !ec_tsr_ready;
    tsr_prev = ec_tsr_data;
    if (ec_tsr_valid && ec_tsr_ready && judging) begin
      activity = 1;
      if (expect_tsr.size() == 0)
        fail($sformatf("unexpected tsr word %08x", ec_tsr_data));
      else if (expect_tsr[0] != ec_tsr_data)
        fail($sformatf("tsr word: expected %08x, got %08x", expect_tsr[0], ec_tsr_data));
      if (expect_tsr.size() > 0)
        void'(expect_tsr.pop_front());
      if (file_mode) begin
        if (file_tsr_index >= int'(meta[8]) || tsr_file[file_tsr_index] != ec_tsr_data)
          fail($sformatf("tsr word %0d differs from the case file", file_tsr_index));
        file_tsr_index++;
      end
    end
    ec_tsr_ready <= !chance(stall_pct);

    // Refresh-flag words
    if (rst_core_n && judging && rfr_hold && (!ec_rfr_valid || ec_rfr_data != rfr_prev))
      fail("rfr word changed or dropped before its handshake");
    rfr_hold = ec_rfr_valid && !ec_rfr_ready;
    rfr_prev = ec_rfr_data;
    if (ec_rfr_valid && ec_rfr_ready && judging) begin
      activity = 1;
      if (expect_rfr.size() == 0)
        fail($sformatf("unexpected rfr word %08x", ec_rfr_data));
      else if (expect_rfr[0] != ec_rfr_data)
        fail($sformatf("rfr word: expected %08x, got %08x", expect_rfr[0], ec_rfr_data));
      if (expect_rfr.size() > 0)
        void'(expect_rfr.pop_front());
      if (file_mode) begin
        if (file_rfr_index >= int'(meta[9]) || rfr_file[file_rfr_index] != ec_rfr_data)
          fail($sformatf("rfr word %0d differs from the case file", file_rfr_index));
        file_rfr_index++;
      end
    end
    ec_rfr_ready <= rfr_blocked ? 1'b0 : !chance(stall_pct);

    // Frame-store writes
    if (rst_core_n && judging && wr_hold && (!fs_wr_valid || {fs_wr_last, fs_wr_addr, fs_wr_data} != wr_prev))
      fail("frame-store write changed or dropped before its handshake");
    wr_hold = fs_wr_valid && !fs_wr_ready;
    wr_prev = {fs_wr_last, fs_wr_addr, fs_wr_data};

    // fs_wr_last is 0 while fs_wr_valid is 0. The outputs are known from the
    // first core reset's effect on, so the check starts there and then runs
    // through every later reset.
    if (reset_low_cycles > RESET_ASSERT_CYCLES)
      wr_last_watch = 1;
    if (wr_last_watch && fs_wr_valid !== 1'b1 && fs_wr_last !== 1'b0) begin
      wr_last_idle++;
      fail($sformatf("fs_wr_last is %b while fs_wr_valid is %b (rst_core_n %b, %0d cycles low)",
                     fs_wr_last, fs_wr_valid, rst_core_n, reset_low_cycles));
    end
    if (wr_last_taken && !fs_wr_valid)
      wr_idle_after_last++;
    wr_last_taken = fs_wr_valid && fs_wr_ready && fs_wr_last;
    if (fs_wr_valid && fs_wr_ready && judging) begin
      activity = 1;
      store[int'(fs_wr_addr)] = fs_wr_data;
      if (update_armed)
        bench.update_line(fs_wr_addr, fs_wr_data);
      match = -1;
      for (int s = 0; s < 4; s++)
        if (match < 0 && expect_wr[s].size() > 0 && expect_wr[s][0][536:512] == fs_wr_addr)
          match = s;
      written_slice = match;
      if (match < 0) begin
        fail($sformatf("unexpected frame-store write to line %07x", fs_wr_addr));
      end else begin
        expected_write = expect_wr[match].pop_front();
        if (expected_write[511:0] != fs_wr_data)
          fail($sformatf("frame-store line %07x (slice %0d): data differs from the arithmetic", fs_wr_addr, match));
        if (expected_write[537] != fs_wr_last)
          fail($sformatf("frame-store line %07x: last %0d, expected %0d", fs_wr_addr, fs_wr_last, expected_write[537]));
      end
    end
    fs_wr_ready <= !wr_blocked && pattern_allows(PORT_WR, cycle + 1) && !chance(wr_stall_pct >= 0 ? wr_stall_pct : stall_pct);

    // Frame-store read requests, answered in order after 8 to 64 cycles
    if (rst_core_n && judging && rdreq_hold && (!fs_rdreq_valid || {fs_rdreq_tag, fs_rdreq_addr} != rdreq_prev))
      fail("frame-store read request changed or dropped before its handshake");
    rdreq_hold = fs_rdreq_valid && !fs_rdreq_ready;
    rdreq_prev = {fs_rdreq_tag, fs_rdreq_addr};
    if (fs_rdreq_valid && fs_rdreq_ready && judging) begin
      activity = 1;
      response.due = cycle + longint'(next_latency());
      if (response.due <= last_due)
        response.due = last_due + 1;
      last_due = response.due;
      response.generation = reset_generation;
      response.tag = fs_rdreq_tag;
      response.data = store.exists(int'(fs_rdreq_addr)) ? store[int'(fs_rdreq_addr)] : {16{7'd0, fs_rdreq_addr}};
      responses.push_back(response);
      outstanding_reads++;
      if (fs_rdreq_tag[5:2] != epoch_seen)
        $display("cycle %0d: read tag epoch %0d after %0d, %0d lines outstanding", cycle, fs_rdreq_tag[5:2], epoch_seen, outstanding_reads - 1);
      epoch_seen = fs_rdreq_tag[5:2];
      if (!epoch_valid)
        fail($sformatf("read tag epoch %0d before any unit reset", fs_rdreq_tag[5:2]));
      else if (fs_rdreq_tag[5:2] != epoch_expected)
        fail($sformatf("read tag epoch %0d, expected %0d", fs_rdreq_tag[5:2], epoch_expected));
      if (reset_low_cycles == 0 && !announced[fs_rdreq_tag[1:0]].exists(int'(fs_rdreq_addr) / TILE_LINES))
        fail($sformatf("read of line %07x for slice %0d, which has not been given tile %05x since the core reset",
                       fs_rdreq_addr, fs_rdreq_tag[1:0], int'(fs_rdreq_addr) / TILE_LINES));
      // A tile is never read while one of its lines waits to be written,
      // nor in the cycle that one of them is taken
      match = int'(fs_rdreq_tag[1:0]);
      if (written_slice == match && fs_wr_addr[24:5] == fs_rdreq_addr[24:5] && reset_low_cycles == 0)
        fail($sformatf("read of line %07x in the cycle that line %07x of the same tile is written",
                       fs_rdreq_addr, fs_wr_addr));
      for (int i = 0; i < expect_wr[match].size() && reset_low_cycles == 0; i++)
        if (expect_wr[match][i][536:517] == fs_rdreq_addr[24:5]) begin
          fail($sformatf("read of line %07x while line %07x of the same tile is still to be written",
                         fs_rdreq_addr, expect_wr[match][i][536:512]));
          break;
        end
      read_requests++;
      if (fs_rdreq_tag[1:0] == 2'd0 && int'(fs_rdreq_addr[4:0]) == mark_line)
        mark_count++;
      if (tile_band.exists(int'(fs_rdreq_addr) / TILE_LINES) && tile_band[int'(fs_rdreq_addr) / TILE_LINES] != int'(fs_rdreq_tag[1:0]))
        fail($sformatf("read of line %07x tagged slice %0d, but its tile is in band %0d",
                       fs_rdreq_addr, fs_rdreq_tag[1:0], tile_band[int'(fs_rdreq_addr) / TILE_LINES]));
    end
    fs_rdreq_ready <= !rdreq_pause && pattern_allows(PORT_RDREQ, cycle + 1) && !chance(stall_pct / 2);

    // fs_rd_ready may be low only in the cycle after two returned lines
    // waited at the port and the older one's slice had a full buffer. The
    // model moves the oldest waiting line into its slice's buffer at the
    // first edge with room, and a stale line leaves at once. A buffer sends
    // one row a cycle from the cycle after a line enters, and a line frees its
    // place in the cycle of its fourth row.
    if (!fs_rd_ready && judging && reset_low_cycles == 0 && core_high_cycles > RD_RELEASE_CYCLES) begin
      rd_low_run++;
      rd_low_cycles++;
      if (rd_low_run > rd_low_max)
        rd_low_max = rd_low_run;
      if (!rd_low_allowed)
        fail($sformatf("fs_rd_ready is low, but the port model had %0d lines waiting in the cycle before, %s",
                       rd_waiting.size(), rd_head_held ? "the older one held by a full buffer"
                       : "none of them held by a full buffer"));
      if (rd_low_run > RD_LOW_LIMIT)
        fail($sformatf("fs_rd_ready low for %0d cycles in a row", rd_low_run));
    end else begin
      rd_low_run = 0;
    end

    // Read port between the releases of a storm and the resets after them.
    // A reset takes effect only at the third edge after it is sampled, so in
    // a gap of three cycles or more fs_rd_ready must be 1 again before that.
    if (storm_watch && storm_resets > 0 && release_edges > 0) begin
      if (fs_rd_ready && release_first_ready == 0)
        release_first_ready = release_edges;
      if (fs_rd_ready && release_edges <= RD_QUIET_EDGES)
        fail($sformatf("fs_rd_ready is 1 at edge %0d after the release of a core reset, before the release has reached the slices",
                       release_edges));
      if (!fs_rd_ready && release_edges > RD_RELEASE_CYCLES && !rd_low_allowed)
        fail($sformatf("fs_rd_ready is 0 at edge %0d after the release of a core reset, with no returned line held inside the unit",
                       release_edges));
    end

    if (reset_low_cycles == 1) begin
      reset_rdreq_waiting = fs_rdreq_valid && !fs_rdreq_ready;
      reset_rd_waiting = fs_rd_valid && !fs_rd_ready;
      reset_wr_waiting = fs_wr_valid && !fs_wr_ready;
      reset_wr_last_waiting = fs_wr_valid && !fs_wr_ready && fs_wr_last;
    end
    if (reset_low_cycles == RESET_ASSERT_CYCLES + 1) begin
      reset_lines_inside = rd_waiting.size() + rd_buffer_lines[0] + rd_buffer_lines[1] + rd_buffer_lines[2] + rd_buffer_lines[3];
      reset_line_held = rd_head_held;
      reset_outstanding = outstanding_reads;
    end
    if (core_high_cycles == 1)
      rd_release_watch = 1;
    if (rd_release_watch && rst_core_n && fs_rd_ready) begin
      rd_release_watch = 0;
      release_rd_offered = fs_rd_valid;
    end

    // Read-port model step
    if (reset_low_cycles > RESET_ASSERT_CYCLES) begin
      rd_waiting.delete();
      for (int s = 0; s < 4; s++) begin
        rd_buffer_lines[s] = 0;
        rd_buffer_row[s] = 0;
      end
      rd_low_allowed = 0;
      rd_head_held = 0;
    end else begin
      for (int s = 0; s < 4; s++)
        done[s] = rd_buffer_lines[s] > 0 && rd_buffer_row[s] == 3;
      leave = rd_waiting.size() > 0
              && (rd_waiting[0] < 0 || rd_buffer_lines[rd_waiting[0]] < 2 || done[rd_waiting[0]]);
      held = rd_waiting.size() > 0 && !leave;
      entering = -1;
      if (leave)
        entering = rd_waiting.pop_front();
      for (int s = 0; s < 4; s++) begin
        if (rd_buffer_lines[s] > 0)
          rd_buffer_row[s] = (rd_buffer_row[s] + 1) % 4;
        rd_buffer_lines[s] += (entering == s ? 1 : 0) - (done[s] ? 1 : 0);
      end
      // A line is stale by when it was requested, not by its tag's epoch,
      // which wraps after sixteen resets
      if (fs_rd_valid && fs_rd_ready)
        rd_waiting.push_back(responses.size() > 0 && responses[0].generation == reset_generation ? int'(fs_rd_tag[1:0]) : -1);
      rd_head_held = held;
      rd_low_allowed = held && rd_waiting.size() >= 2;
    end

    if (fs_rd_valid && fs_rd_ready && responses.size() > 0) begin
      activity = 1;
      response = responses.pop_front();
      outstanding_reads--;
      if (response.generation != reset_generation) begin
        stale_delivered++;
        last_stale_cycle = cycle;
      end else if (last_stale_cycle == cycle - 1) begin
        stale_to_current++;
      end
    end

    // Port transfer counts
    foreach (fs_took[port]) begin
      bit took;
      case (port)
        PORT_RDREQ: took = fs_rdreq_valid && fs_rdreq_ready;
        PORT_RD: took = fs_rd_valid && fs_rd_ready;
        default: took = fs_wr_valid && fs_wr_ready;
      endcase
      if (took) begin
        fs_transfers[port]++;
        if (fs_took[port])
          fs_back_to_back[port]++;
      end
      fs_took[port] = took;
    end

    // Returned lines: an offer is held until it is taken, and a new one waits
    // for the agent's pattern
    if (responses.size() > 0 && responses[0].due <= cycle + 1
        && (fs_rd_valid && !fs_rd_ready || !rd_blocked && pattern_allows(PORT_RD, cycle + 1))) begin
      if (!(fs_rd_valid && !fs_rd_ready))
        rd_offer_stale = poison_stale && responses[0].generation != reset_generation;
      fs_rd_valid <= 1'b1;
      fs_rd_tag <= responses[0].tag;
      fs_rd_data <= rd_offer_stale ? ~responses[0].data : responses[0].data;
    end else begin
      fs_rd_valid <= 1'b0;
    end

    // Progress
    if (activity) begin
      idle_cycles = 0;
      stall_cycles = 0;
    end else begin
      idle_cycles++;
      if (!sources_done() || !expectations_empty() || responses.size() > 0)
        stall_cycles++;
    end
    if (stall_cycles > 20000) begin
      fail("no transfer on any port for 20000 cycles");
      finish_run();
    end
  end

  // The fabric gives HREADY from the slave of the current data phase, and
  // is high when no slave has one (as after a reset).
  assign ahb_hready = data_owner == 2'd1 ? ahb_hreadyout : data_owner == 2'd2 ? other_ready : 1'b1;

  // AHB master
  always @(posedge hclk) begin
    bit releasing;
    bit reset_coming;

    reset_coming = hreset_count > 0;
    if (hreset_count > 0) begin
      hresetn <= 1'b0;
      hreset_count--;
    end else begin
      hresetn <= 1'b1;
    end
    releasing = !reset_coming;

    if (!hresetn) begin
      if (addr_busy && addr_request.id != 0)
        ahb_status[int'(addr_request.id)] = AHB_DROPPED;
      if (data_busy && data_request.id != 0)
        ahb_status[int'(data_request.id)] = AHB_DROPPED;
      addr_busy = 0;
      data_busy = 0;
      error_first = 0;
      data_owner <= 2'd0;
      other_ready <= 1'b1;
      if (releasing && ahb_queue.size() > 0) begin
        addr_request = ahb_queue.pop_front();
        addr_busy = 1;
        drive_address(addr_request);
      end else begin
        drive_idle();
      end
    end else if (ahb_hready) begin
      if (data_busy)
        complete_data(data_request);
      if (addr_busy) begin
        data_request = addr_request;
        data_busy = 1;
        data_cycles = 0;
        error_first = 0;
        data_owner <= addr_request.tbu ? 2'd1 : 2'd2;
        ahb_hwdata <= addr_request.wdata;
      end else begin
        data_busy = 0;
        data_owner <= 2'd0;
      end
      if (reset_coming) begin
        addr_busy = 0;
        drive_idle();
      end else if (ahb_queue.size() > 0) begin
        addr_request = ahb_queue.pop_front();
        addr_busy = 1;
        drive_address(addr_request);
      end else if (chance(ahb_filler_pct)) begin
        addr_request = filler_request();
        addr_busy = 1;
        drive_address(addr_request);
      end else begin
        addr_busy = 0;
        drive_idle();
      end
      other_ready <= chance(60);
    end else begin
      if (data_busy) begin
        data_cycles++;
        if (data_owner == 2'd1) begin
          if (error_first)
            fail($sformatf("ERROR response to %04x held HREADYOUT low for a second cycle", data_request.addr));
          error_first = ahb_hresp;
        end
        if (data_cycles > 400) begin
          fail($sformatf("AHB access to %04x did not end within 400 cycles", data_request.addr));
          finish_run();
        end
      end
      other_ready <= chance(60);
    end
  end

  // Settings of each test unless the run gives them
  function automatic void test_settings(string name);
    if (!$value$plusargs("latency=%s", latency_mode))
      latency_mode = "jump";
    if (!$value$plusargs("stall_pct=%d", stall_pct))
      stall_pct = name == "backpressure" ? 30 : name == "unequal_bands" ? 10 : 0;
    ing_gap_pct = stall_pct > 0 ? 5 : 0;
    ahb_filler_pct = 0;
    lvl_span_check = 0;
    rfr_blocked = 0;
    rdreq_pause = 0;
    wr_blocked = 0;
    rd_blocked = 0;
    poison_stale = 0;
    storm_watch = 0;
    wr_stall_pct = -1;
    probe_active = 0;
    update_armed = 0;
    lead_beats = 0;
    for (int s = 0; s < 4; s++)
      ing_runs[s] = 0;
    for (int port = 0; port < 3; port++)
      pattern_on[port] = 0;
    forced_tiles = 0;
    kept_tiles = 0;
    discard_sensitive = 0;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": bench.test_workload();
      "backpressure": bench.test_case("basic");
      "latency_jump": bench.test_latency_jump();
      "all_temporal": bench.test_all_temporal();
      "unequal_bands": bench.test_case("unequal_bands");
      "one_tile": bench.test_one_tile();
      "param_switch": bench.test_param_switch();
      "core_reset": bench.test_core_reset();
      "fetch_reset": bench.test_fetch_reset();
      "reset_crossing": bench.test_reset_crossing();
      "hreset": bench.test_hreset();
      "malformed": begin
        fork
          bench.test_malformed();
          bench.test_enable_toggle();
        join
      end
      "fs_toggle": bench.test_fs_toggle();
      "fs_write_hold": bench.test_fs_write_hold();
      "fs_port_reset": bench.test_fs_port_reset();
      "fs_read_reset": bench.test_fs_read_reset();
      "fs_reset_storm": bench.test_fs_reset_storm();
      "set_free_skew": bench.test_set_free_skew();
      "fs_wr_last": bench.test_fs_wr_last();
      "param_update_skew": bench.test_param_update_skew();
      "param_update_short": bench.test_param_update_short();
      "framing_lock": bench.test_framing_lock();
      "param_update_reset": bench.test_param_update_reset();
      "case": bench.test_case(case_name);
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main
  initial begin
    string tests [$];
    int start;
    int default_seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "basic";

    // A run may name several tests separated by commas. They follow each
    // other in one simulation, each from a unit reset, with the first one's
    // seed.
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    // Each run has its own seed unless it is given
    case (tests[0])
      "backpressure": default_seed = 2;
      "latency_jump": default_seed = 3;
      "unequal_bands": default_seed = 5;
      "param_switch": default_seed = 7;
      "core_reset": default_seed = 8;
      "hreset": default_seed = 9;
      "reset_crossing": default_seed = 10;
      "malformed": default_seed = 11;
      "fetch_reset": default_seed = 12;
      "fs_toggle": default_seed = 13;
      "fs_write_hold": default_seed = 14;
      "fs_port_reset": default_seed = 15;
      "fs_read_reset": default_seed = 16;
      "fs_reset_storm": default_seed = 17;
      "set_free_skew": default_seed = 18;
      "fs_wr_last": default_seed = 19;
      "param_update_skew": default_seed = 20;
      "param_update_short": default_seed = 21;
      default: default_seed = 1;
    endcase
    if (!$value$plusargs("seed=%d", seed))
      seed = default_seed;
    if (!$value$plusargs("show=%d", error_display))
      error_display = 30;
    latency_phase = 0;
    window_beats = 0;
    measuring = 0;
    addr_busy = 0;
    data_busy = 0;
    error_first = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int outcome = 0; outcome < 4; outcome++)
        sweep_outcomes[kind][outcome] = 0;
    max_cycles = 200000;
    rng_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    for (int i = 0; i < 4; i++)
      void'(rnd());
    for (int ch = 0; ch < 48; ch++)
      for (int set = 0; set < 2; set++)
        for (int field = 0; field < 7; field++)
          param_shadow[ch][set][field] = '0;
    bench.clear_sources();
    bench.model_core_reset();
    reset_generation = 0;
    last_due = 0;
    epoch_valid = 0;

    foreach (tests[i]) begin
      if (tests.size() > 1)
        $display("test %s", tests[i]);
      bench.clear_sources();
      test_settings(tests[i]);
      run_test(tests[i]);
    end
    finish_run();
  end

endmodule
