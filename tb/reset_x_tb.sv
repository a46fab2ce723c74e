// Four-state reset check of either level
`timescale 1ps/100fs

module reset_x_tb;

  // scripts/reset_x.py writes the port declarations and the per-output checks from the level's RTL.
  `include "reset_x_ports.svh"

  localparam realtime CORE_HALF = 338.95;
  localparam realtime FABRIC_HALF = 1000.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HRESET_CORE_CYCLES = 8;
  localparam int HRESET_FABRIC_CYCLES = 2;
  localparam int TILE_BEATS = 128;

  // Run settings
  int unsigned rng = 32'h2545f491;
  int cycles = 2400;
  int mid_reset_at;

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    rng = rng ^ (seed * 32'h9e3779b9);
    if (rng == 0)
      rng = 1;
    mid_reset_at = cycles * 2 / 5;
  end

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_row();
    logic [127:0] row;
    for (int j = 0; j < 8; j++)
      row[16*j +: 16] = 16'(pick(-300, 300));
    return row;
  endfunction

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

`ifdef RESET_X_TOP
  initial begin
    hclk = 1'b0;
    #(FABRIC_HALF / 3);
    forever #(FABRIC_HALF) hclk = ~hclk;
  end
`endif

  // Checks
  bit checking_core;
  bit checking_fabric;
  int core_cycle;
  int fabric_cycle;
  int checked [CONTROL_COUNT];
  int unknown_cycles [CONTROL_COUNT];
  int first_unknown [CONTROL_COUNT];

  always @(negedge clk_core) begin
    logic [CONTROL_COUNT-1:0] unknown;
    if (checking_core) begin
      unknown = control_unknown();
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        if (!CONTROL_FABRIC[i]) begin
          checked[i]++;
          if (unknown[i]) begin
            if (unknown_cycles[i] == 0)
              first_unknown[i] = core_cycle;
            unknown_cycles[i]++;
          end
        end
      end
      core_cycle++;
    end
  end

`ifdef RESET_X_TOP
  always @(negedge hclk) begin
    logic [CONTROL_COUNT-1:0] unknown;
    if (checking_fabric) begin
      unknown = control_unknown();
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        if (CONTROL_FABRIC[i]) begin
          checked[i]++;
          if (unknown[i]) begin
            if (unknown_cycles[i] == 0)
              first_unknown[i] = fabric_cycle;
            unknown_cycles[i]++;
          end
        end
      end
      fabric_cycle++;
    end
  end
`endif

  // Ingress streams
  // One queue of beats a port, emptied by a core reset
`ifdef RESET_X_TOP
  localparam int PORTS = 4;
`else
  localparam int PORTS = 1;
`endif

  logic [159:0] port_queue [PORTS][$];
  logic [68:0]  param_queue [$];
  int picture;
  int beats_taken;
  int levels_sent;
  int resets;
  bit stalled;

  function automatic logic [31:0] header_sideband(int beat, int tile, int step, bit first_of_picture,
                                                  bit last_of_picture, int next1, int next2);
    logic [31:0] sb;
    sb = '0;
    case (beat)
      0: begin
        sb[31] = 1'b1;
        sb[28] = picture[0];
        sb[19:0] = 20'(tile);
      end
      1: begin
        sb[29] = next1 >= 0;
        sb[28] = first_of_picture;
        sb[27] = last_of_picture;
        sb[25:20] = 6'(step);
        sb[19:0] = 20'(next1 < 0 ? 0 : next1);
      end
      2: begin
        sb[29] = next2 >= 0;
        sb[19:0] = 20'(next2 < 0 ? 0 : next2);
      end
      TILE_BEATS - 1:
        sb[30] = 1'b1;
      default: ;
    endcase
    return sb;
  endfunction

  function automatic logic [68:0] random_param();
    logic [68:0] param;
    int step;
    step = pick(1, 600);
    param = {next_random(), next_random(), next_random()};
    param[11:0] = 12'(step);
    param[27:12] = 16'(65536 / step > 65535 ? 65535 : 65536 / step);
    return param;
  endfunction

  // One picture of a few steps on every port, with skip markers at some steps. A stray beat
  // between the first two entries of port 0 raises a framing error.
  function automatic void queue_picture(int steps);
    int tiles [PORTS][$];
    bit skip [PORTS][$];
    for (int port = 0; port < PORTS; port++) begin
      for (int step = 0; step < steps; step++) begin
        skip[port].push_back(chance(15));
        tiles[port].push_back(picture * 256 + step * 4 + port);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int step = 0; step < steps; step++) begin
        int next [2];
        int found;
        bit first_of_picture;
        bit last_of_picture;
        logic [159:0] beat;
        first_of_picture = step == 0;
        last_of_picture = step == steps - 1;
        found = 0;
        next = '{-1, -1};
        for (int later = step + 1; later < steps && found < 2; later++) begin
          if (!skip[port][later]) begin
            next[found] = tiles[port][later];
            found++;
          end
        end
        if (skip[port][step]) begin
          beat = '0;
          beat[159:157] = 3'b111;
          beat[156] = picture[0];
          beat[147] = first_of_picture;
          beat[146] = last_of_picture;
          beat[133:128] = 6'(step);
          port_queue[port].push_back(beat);
          if (port == 0)
            param_queue.push_back(random_param());
        end else begin
          logic [68:0] param;
          param = random_param();
          for (int r = 0; r < TILE_BEATS; r++) begin
            beat = {header_sideband(r, tiles[port][step], step, first_of_picture, last_of_picture,
                                    next[0], next[1]), random_row()};
            port_queue[port].push_back(beat);
            if (port == 0)
              param_queue.push_back(param);
          end
        end
        if (port == 0 && step == 0) begin
          port_queue[port].push_back({32'h0000_0000, random_row()});
          param_queue.push_back(random_param());
        end
      end
    end
    picture++;
  endfunction

  function automatic void clear_streams();
    for (int port = 0; port < PORTS; port++)
      port_queue[port].delete();
    param_queue.delete();
  endfunction

  always @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (ing_valid[port] === 1'b1 && ing_ready[port] === 1'b1) begin
        beats_taken++;
        void'(port_queue[port].pop_front());
        if (port == 0 && param_queue.size() > 0)
          void'(param_queue.pop_front());
      end
      if (ing_valid[port] === 1'b1 && ing_ready[port] !== 1'b1 && port_queue[port].size() > 0) begin
        ing_valid[port] <= 1'b1;
      end else if (port_queue[port].size() > 0 && chance(85)) begin
        ing_valid[port] <= 1'b1;
        ing_data[160*port +: 160] <= port_queue[port][0];
`ifdef RESET_X_SLICE
        ing_param <= param_queue.size() > 0 ? param_queue[0] : '0;
`endif
      end else begin
        ing_valid[port] <= 1'b0;
      end
    end
  end

`ifdef RESET_X_SLICE
  tbu_slice dut (.*);

  always @(posedge clk_core)
    if (lvl_valid === 1'b1 && lvl_ready === 1'b1)
      levels_sent++;

  // Spine side of a slice: fetched rows, landed reports, the run-state ring
  longint row_due [$];
  longint landed_due [$];
  longint token_due [$];
  logic [23:0] token_value [$];
  longint last_row_due;
  bit token_start;

  always @(posedge clk_core) begin
    longint now;
    now = longint'(core_cycle);
    fsl_fetch_ready <= chance(75);
    fsl_wr_ready <= chance(80);
    lvl_ready <= chance(75);
    tsr_ready <= chance(75);
    rfr_ready <= chance(75);

    if (fsl_fetch_valid === 1'b1 && fsl_fetch_ready === 1'b1) begin
      longint due;
      due = now + longint'(pick(8, 40));
      if (due <= last_row_due)
        due = last_row_due + 1;
      for (int r = 0; r < TILE_BEATS; r++)
        row_due.push_back(due + longint'(r));
      last_row_due = due + TILE_BEATS - 1;
    end
    if (row_due.size() > 0 && row_due[0] <= now) begin
      void'(row_due.pop_front());
      fsl_rd_valid <= 1'b1;
      fsl_rd_data <= random_row();
    end else begin
      fsl_rd_valid <= 1'b0;
    end

    if (fsl_wr_valid === 1'b1 && fsl_wr_ready === 1'b1 && fsl_wr_last === 1'b1)
      landed_due.push_back(now + longint'(pick(3, 12)));
    if (landed_due.size() > 0 && landed_due[0] <= now) begin
      void'(landed_due.pop_front());
      fsl_landed <= 1'b1;
    end else begin
      fsl_landed <= 1'b0;
    end

    // The other three slices pass the token back to position 0 a few cycles later
    if (run_out[23] === 1'b1) begin
      token_due.push_back(now + longint'(pick(3, 6)));
      token_value.push_back({1'b1, 2'd0, run_out[20:0]});
    end
    if (token_start) begin
      token_start <= 1'b0;
      run_in <= {1'b1, 2'd0, 1'b0, 20'd0};
    end else if (token_due.size() > 0 && token_due[0] <= now) begin
      void'(token_due.pop_front());
      run_in <= token_value.pop_front();
    end else begin
      run_in <= '0;
    end
  end

  function automatic void clear_spine();
    row_due.delete();
    landed_due.delete();
    token_due.delete();
    token_value.delete();
    last_row_due = 0;
  endfunction

  initial begin
    ing_valid = '0;
    ing_data = '0;
    ing_param = '0;
    fsl_fetch_ready = 1'b0;
    fsl_rd_valid = 1'b0;
    fsl_rd_data = '0;
    fsl_wr_ready = 1'b0;
    fsl_landed = 1'b0;
    lvl_ready = 1'b0;
    tsr_ready = 1'b0;
    rfr_ready = 1'b0;
    run_in = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  // Reset sequence
  task automatic core_reset();
    rst_core_n <= 1'b0;
    clear_streams();
    clear_spine();
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    token_start <= 1'b1;
    resets++;
  endtask

  initial begin
    rst_core_n = 1'b0;
    core_reset();
    checking_core = 1'b1;

    repeat (40) @(posedge clk_core);
    queue_picture(3);
    wait (core_cycle >= mid_reset_at);
    @(posedge clk_core);
    core_reset();
    repeat (20) @(posedge clk_core);
    queue_picture(3);
    wait (core_cycle >= cycles);
    report();
  end
`endif

`ifdef RESET_X_TOP
  tbu dut (.*);

  assign ahb_hready = ahb_hreadyout;

  always @(posedge clk_core)
    for (int s = 0; s < 4; s++)
      if (ec_lvl_valid[s] === 1'b1 && ec_lvl_ready[s] === 1'b1)
        levels_sent++;

  // Frame store and entropy coder
  longint read_due [$];
  logic [5:0] read_tag [$];
  longint last_read_due;

  always @(posedge clk_core) begin
    longint now;
    now = longint'(core_cycle);
    fs_rdreq_ready <= chance(80);
    fs_wr_ready <= chance(80);
    for (int s = 0; s < 4; s++)
      ec_lvl_ready[s] <= chance(75);
    ec_tsr_ready <= chance(75);
    ec_rfr_ready <= chance(75);

    if (fs_rdreq_valid === 1'b1 && fs_rdreq_ready === 1'b1) begin
      longint due;
      due = now + longint'(pick(8, 64));
      if (due <= last_read_due)
        due = last_read_due + 1;
      last_read_due = due;
      read_due.push_back(due);
      read_tag.push_back(fs_rdreq_tag);
    end
    if (fs_rd_valid === 1'b1 && fs_rd_ready !== 1'b1) begin
      fs_rd_valid <= 1'b1;
    end else if (read_due.size() > 0 && read_due[0] <= now) begin
      void'(read_due.pop_front());
      fs_rd_valid <= 1'b1;
      fs_rd_tag <= read_tag.pop_front();
      fs_rd_data <= {random_row(), random_row(), random_row(), random_row()};
    end else begin
      fs_rd_valid <= 1'b0;
    end
  end

  initial begin
    ing_valid = '0;
    ing_data = '0;
    ec_lvl_ready = '0;
    ec_tsr_ready = 1'b0;
    ec_rfr_ready = 1'b0;
    fs_rdreq_ready = 1'b0;
    fs_rd_valid = 1'b0;
    fs_rd_tag = '0;
    fs_rd_data = '0;
    fs_wr_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  // AHB-Lite master, one transfer at a time
  bit enabled;

  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] wdata);
    int waited;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'h0;

    // The data phase ends at the first later edge that samples HREADYOUT high
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > 400) begin
        stalled = 1'b1;
        break;
      end
    end while (ahb_hreadyout !== 1'b1);
  endtask

  task automatic configure();
    logic [15:0] values [7];
    values = '{16'd24, 16'd2730, 16'd32, 16'd2048, 16'd85, 16'd40, 16'd3};
    for (int set = 0; set < 2; set++)
      for (int field = 0; field < 7; field++)
        ahb_access(1'b1, 16'h1000 + 16'(set * 'h20 + field * 4), 32'(values[field]));
    ahb_access(1'b0, 16'h0000, '0);
    ahb_access(1'b1, 16'h0004, 32'h1);
    enabled = 1'b1;
  endtask

  // hresetn is held for 2 hclk cycles and 8 core cycles, whichever ends later
  task automatic fabric_reset();
    int core_start;
    hresetn <= 1'b0;
    enabled = 1'b0;
    core_start = core_cycle;
    repeat (HRESET_FABRIC_CYCLES) @(posedge hclk);
    while (core_cycle - core_start < HRESET_CORE_CYCLES)
      @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // Core cycles since rst_core_n went low, for the first release of hresetn
  int core_in_reset;

  always @(posedge clk_core)
    core_in_reset <= rst_core_n === 1'b0 ? core_in_reset + 1 : 0;

  initial begin : fabric_side
    hresetn = 1'b0;
    repeat (HRESET_FABRIC_CYCLES) @(posedge hclk);
    while (core_in_reset < HRESET_CORE_CYCLES)
      @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge hclk);
    checking_fabric = 1'b1;
    configure();

    // Status reads and a misaligned access while traffic runs
    ahb_access(1'b0, 16'h0002, '0);
    wait (core_cycle >= mid_reset_at + 2);
    ahb_access(1'b0, 16'h0008, '0);
    wait (core_cycle >= cycles * 7 / 10);
    fabric_reset();
    configure();
    ahb_access(1'b0, 16'h0040, '0);
    forever begin
      repeat (pick(5, 30)) @(posedge hclk);
      ahb_access(1'b0, 16'(8 + 4 * pick(0, 17)), '0);
    end
  end

  // Core side: both resets start together, and the core reset alone comes again in mid-traffic
  task automatic core_reset();
    rst_core_n <= 1'b0;
    clear_streams();
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    resets++;
  endtask

  initial begin
    rst_core_n = 1'b0;
    core_reset();
    checking_core = 1'b1;

    wait (enabled);
    queue_picture(3);
    wait (core_cycle >= mid_reset_at);
    @(posedge clk_core);
    core_reset();
    repeat (10) @(posedge clk_core);
    queue_picture(3);
    wait (core_cycle >= cycles);
    report();
  end
`endif

  // Results, one line per control output
  task automatic report();
    for (int i = 0; i < CONTROL_COUNT; i++)
      $display("RESETX %s checked=%0d unknown=%0d first=%0d", control_name(i), checked[i], unknown_cycles[i],
               unknown_cycles[i] != 0 ? first_unknown[i] : -1);
    $display("RESETX_END resets=%0d core_cycles=%0d beats=%0d levels=%0d stalled=%0d", resets, core_cycle,
             beats_taken, levels_sent, stalled);
    $finish;
  endtask

endmodule
