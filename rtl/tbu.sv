// Temporal buffer and tile-refresh unit: four slices around the spine
//
// The spine synchronizes both resets into clk_core and sends the core reset to
// every unit through two more flops, so the slices and the spine leave reset
// in the same cycle. Buses that run the length of the spine (frame-store rows
// and the run-state links that cross it) get a pipeline stage on the way; every
// slice port is registered inside the slice as well.
module tbu (
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           hclk,
  input  logic           hresetn,

  input  logic [3:0]     ing_valid,
  output logic [3:0]     ing_ready,
  input  logic [639:0]   ing_data,

  output logic [3:0]     ec_lvl_valid,
  input  logic [3:0]     ec_lvl_ready,
  output logic [3:0]     ec_lvl_last,
  output logic [447:0]   ec_lvl_data,
  output logic           ec_tsr_valid,
  input  logic           ec_tsr_ready,
  output logic [31:0]    ec_tsr_data,
  output logic           ec_rfr_valid,
  input  logic           ec_rfr_ready,
  output logic [31:0]    ec_rfr_data,

  output logic           fs_rdreq_valid,
  input  logic           fs_rdreq_ready,
  output logic [24:0]    fs_rdreq_addr,
  output logic [5:0]     fs_rdreq_tag,
  input  logic           fs_rd_valid,
  output logic           fs_rd_ready,
  input  logic [5:0]     fs_rd_tag,
  input  logic [511:0]   fs_rd_data,
  output logic           fs_wr_valid,
  input  logic           fs_wr_ready,
  output logic [24:0]    fs_wr_addr,
  output logic           fs_wr_last,
  output logic [511:0]   fs_wr_data,

  input  logic           ahb_hsel,
  input  logic [15:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp,

  input  logic           scan_en,
  input  logic           test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]    scan_out
);

  // Reset synchronizers
  logic core_reset_sync_n;
  logic hreset_core_n;

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_sync_n)
  );

  reset_sync u_hreset_sync (
    .clk         (clk_core),
    .reset_in_n  (hresetn),
    .reset_out_n (hreset_core_n)
  );

  // Core reset pipeline, one copy for the spine and one per slice
  logic       spine_reset_early_n;
  logic       spine_reset_n;
  logic [3:0] slice_reset_early_n;
  logic [3:0] slice_reset_n;

  always_ff @(posedge clk_core) begin
    spine_reset_early_n <= core_reset_sync_n;
    spine_reset_n       <= spine_reset_early_n;
    slice_reset_early_n <= {4{core_reset_sync_n}};
    slice_reset_n       <= slice_reset_early_n;
  end

  // Slice-facing signals
  logic [3:0]   slice_ing_valid;
  logic [3:0]   slice_ing_ready;
  logic [639:0] slice_ing_data;
  logic [275:0] slice_ing_param;

  logic [3:0]   slice_fetch_valid;
  logic [3:0]   slice_fetch_ready;
  logic [79:0]  slice_fetch_tile;
  logic [3:0]   slice_row_valid;
  logic [511:0] slice_row_data;
  logic [3:0]   slice_write_valid;
  logic [3:0]   slice_write_ready;
  logic [511:0] slice_write_data;
  logic [79:0]  slice_write_tile;
  logic [3:0]   slice_write_last;
  logic [3:0]   slice_landed;

  logic [3:0]   slice_lvl_valid;
  logic [3:0]   slice_lvl_ready;
  logic [3:0]   slice_lvl_last;
  logic [447:0] slice_lvl_data;
  logic [3:0]   slice_tsr_valid;
  logic [3:0]   slice_tsr_ready;
  logic [3:0]   slice_tsr_last;
  logic [127:0] slice_tsr_data;
  logic [3:0]   slice_rfr_valid;
  logic [3:0]   slice_rfr_ready;
  logic [15:0]  slice_rfr_data;
  logic [23:0]  run_in  [4];
  logic [23:0]  run_out [4];
  logic [3:0]   slice_err_frame;

  // Exchange-facing signals
  logic [3:0]   exchange_fetch_valid;
  logic [3:0]   exchange_fetch_ready;
  logic [79:0]  exchange_fetch_tile;
  logic [3:0]   exchange_row_valid;
  logic [511:0] exchange_row_data;
  logic [3:0]   exchange_write_valid;
  logic [3:0]   exchange_write_ready;
  logic [511:0] exchange_write_data;
  logic [79:0]  exchange_write_tile;
  logic [3:0]   exchange_write_last;
  logic [3:0]   exchange_landed;

  // Register block signals
  logic         ctrl_enable;
  logic         table_read_valid;
  logic [6:0]   table_read_index;
  logic         table_busy;
  logic [95:0]  table_read_data;
  logic         aligned;
  logic         force_any;
  logic [47:0]  set_free;
  logic [47:0]  current_parity;
  logic [95:0]  set_open;
  logic         header_valid;
  logic [5:0]   header_channel;
  logic         header_parity;
  logic [3:0]   tile_delivered;
  logic [3:0]   refresh_delivered;
  logic [3:0]   frame_error;
  logic         access_valid;
  logic         access_write;
  logic [15:2]  access_address;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic         access_error;
  logic [31:0]  access_rdata;

  // Port handshakes stop on the synchronized reset, which comes two flops
  // ahead of the units' own reset. Every port flop clears one edge later, so
  // no port takes or offers a transfer from the third edge after rst_core_n
  // is sampled low until the units are out of reset.
  logic port_enable;

  assign port_enable = core_reset_sync_n;

  // Unit reset: both resets sampled low at one core edge
  logic unit_reset_n;

  assign unit_reset_n = hreset_core_n | core_reset_sync_n;

  // Ingress distribution
  tbu_ingress u_ingress (
    .clk              (clk_core),
    .reset_n          (spine_reset_n),
    .unit_reset_n     (unit_reset_n),
    .ctrl_enable      (ctrl_enable),
    .port_enable      (port_enable),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_data         (ing_data),
    .slice_valid      (slice_ing_valid),
    .slice_ready      (slice_ing_ready),
    .slice_data       (slice_ing_data),
    .slice_param      (slice_ing_param),
    .table_read_valid (table_read_valid),
    .table_read_index (table_read_index),
    .table_busy       (table_busy),
    .table_read_data  (table_read_data),
    .aligned          (aligned),
    .force_any        (force_any),
    .set_free         (set_free),
    .current_parity   (current_parity),
    .set_open         (set_open),
    .header_valid     (header_valid),
    .header_channel   (header_channel),
    .header_parity    (header_parity)
  );

  // Frame-store exchange. Its slice side and the bus stages to each slice
  // take the slice's own reset, and its read epoch is cleared only when both
  // resets are asserted together.

  tbu_fs_exchange u_fs_exchange (
    .clk            (clk_core),
    .reset_n        (spine_reset_n),
    .slice_reset_n  (slice_reset_n),
    .unit_reset_n   (unit_reset_n),
    .port_enable    (port_enable),
    .fetch_valid    (exchange_fetch_valid),
    .fetch_ready    (exchange_fetch_ready),
    .fetch_tile     (exchange_fetch_tile),
    .row_valid      (exchange_row_valid),
    .row_data       (exchange_row_data),
    .write_valid    (exchange_write_valid),
    .write_ready    (exchange_write_ready),
    .write_data     (exchange_write_data),
    .write_tile     (exchange_write_tile),
    .write_last     (exchange_write_last),
    .landed         (exchange_landed),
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
    .fs_wr_data     (fs_wr_data)
  );

  // Frame-store bus stages between the exchange and each slice
  for (genvar s = 0; s < 4; s++) begin : gen_bus
    logic         row_valid_q;
    logic [127:0] row_data_q;
    logic         landed_q;

    tbu_skid #(.WIDTH(20)) u_fetch_stage (
      .clk        (clk_core),
      .reset_n    (slice_reset_n[s]),
      .in_enable  (1'b1),
      .out_enable (1'b1),
      .in_valid   (slice_fetch_valid[s]),
      .in_ready   (slice_fetch_ready[s]),
      .in_data    (slice_fetch_tile[20*s +: 20]),
      .out_valid  (exchange_fetch_valid[s]),
      .out_ready  (exchange_fetch_ready[s]),
      .out_data   (exchange_fetch_tile[20*s +: 20])
    );

    tbu_skid #(.WIDTH(149)) u_write_stage (
      .clk        (clk_core),
      .reset_n    (slice_reset_n[s]),
      .in_enable  (1'b1),
      .out_enable (1'b1),
      .in_valid   (slice_write_valid[s]),
      .in_ready   (slice_write_ready[s]),
      .in_data    ({slice_write_last[s], slice_write_tile[20*s +: 20], slice_write_data[128*s +: 128]}),
      .out_valid  (exchange_write_valid[s]),
      .out_ready  (exchange_write_ready[s]),
      .out_data   ({exchange_write_last[s], exchange_write_tile[20*s +: 20], exchange_write_data[128*s +: 128]})
    );

    always_ff @(posedge clk_core) begin
      if (!slice_reset_n[s]) begin
        row_valid_q <= 1'b0;
        landed_q    <= 1'b0;
      end else begin
        row_valid_q <= exchange_row_valid[s];
        landed_q    <= exchange_landed[s];
      end
    end

    always_ff @(posedge clk_core) begin
      row_data_q <= exchange_row_data[128*s +: 128];
    end

    assign slice_row_valid[s]           = row_valid_q;
    assign slice_row_data[128*s +: 128] = row_data_q;
    assign slice_landed[s]              = landed_q;
  end

  // Refresh-flag coder
  tbu_rfr_rlc u_rfr_rlc (
    .clk               (clk_core),
    .reset_n           (spine_reset_n),
    .port_enable       (port_enable),
    .rfr_valid         (slice_rfr_valid),
    .rfr_ready         (slice_rfr_ready),
    .rfr_data          (slice_rfr_data),
    .ec_rfr_valid      (ec_rfr_valid),
    .ec_rfr_ready      (ec_rfr_ready),
    .ec_rfr_data       (ec_rfr_data),
    .tile_delivered    (tile_delivered),
    .refresh_delivered (refresh_delivered)
  );

  // Output merge
  tbu_out_merge u_out_merge (
    .clk          (clk_core),
    .reset_n      (spine_reset_n),
    .port_enable  (port_enable),
    .lvl_valid    (slice_lvl_valid),
    .lvl_ready    (slice_lvl_ready),
    .lvl_last     (slice_lvl_last),
    .lvl_data     (slice_lvl_data),
    .ec_lvl_valid (ec_lvl_valid),
    .ec_lvl_ready (ec_lvl_ready),
    .ec_lvl_last  (ec_lvl_last),
    .ec_lvl_data  (ec_lvl_data),
    .tsr_valid    (slice_tsr_valid),
    .tsr_ready    (slice_tsr_ready),
    .tsr_last     (slice_tsr_last),
    .tsr_data     (slice_tsr_data),
    .ec_tsr_valid (ec_tsr_valid),
    .ec_tsr_ready (ec_tsr_ready),
    .ec_tsr_data  (ec_tsr_data)
  );

  // Frame errors, staged on their way to the counters
  logic [3:0] frame_error_q;

  always_ff @(posedge clk_core) begin
    if (!spine_reset_n) begin
      frame_error_q <= 4'd0;
    end else begin
      frame_error_q <= slice_err_frame;
    end
  end

  assign frame_error = frame_error_q;

  // Registers
  tbu_regs u_regs (
    .clk               (clk_core),
    .hreset_n          (hreset_core_n),
    .reset_n           (spine_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .table_read_valid  (table_read_valid),
    .table_read_index  (table_read_index),
    .table_busy        (table_busy),
    .table_read_data   (table_read_data),
    .aligned           (aligned),
    .force_any         (force_any),
    .set_free          (set_free),
    .current_parity    (current_parity),
    .set_open          (set_open),
    .header_valid      (header_valid),
    .header_channel    (header_channel),
    .header_parity     (header_parity),
    .tile_delivered    (tile_delivered),
    .refresh_delivered (refresh_delivered),
    .frame_error       (frame_error),
    .ctrl_enable       (ctrl_enable)
  );

  // An access is refused from the first synchronized cycle of a core reset
  // until its release has left the pipeline
  logic core_running;

  assign core_running = core_reset_sync_n & spine_reset_n;

  tbu_ahb_bridge u_ahb_bridge (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .clk_core       (clk_core),
    .hreset_core_n  (hreset_core_n),
    .core_reset_n   (core_running),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // Run-state ring: 0 -> 1 and 2 -> 3 stay on one side of the spine, while
  // 1 -> 2 and 3 -> 0 cross it and get a flop. The first token after a core
  // reset enters on the 3 -> 0 link.
  logic        token_sent;
  logic [23:0] link_1_2;
  logic [23:0] link_3_0;

  always_ff @(posedge clk_core) begin
    if (!spine_reset_n) begin
      token_sent <= 1'b0;
      link_1_2   <= '0;
      link_3_0   <= '0;
    end else begin
      token_sent <= 1'b1;
      link_1_2   <= run_out[1];
      link_3_0   <= token_sent ? run_out[3] : {1'b1, 2'd0, 1'b0, 20'd0};
    end
  end

  assign run_in[0] = link_3_0;
  assign run_in[1] = run_out[0];
  assign run_in[2] = link_1_2;
  assign run_in[3] = run_out[2];

  // Slices
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    tbu_slice u_slice (
      .clk_core        (clk_core),
      .rst_core_n      (slice_reset_n[s]),
      .ing_valid       (slice_ing_valid[s]),
      .ing_ready       (slice_ing_ready[s]),
      .ing_data        (slice_ing_data[160*s +: 160]),
      .ing_param       (slice_ing_param[69*s +: 69]),
      .fsl_fetch_valid (slice_fetch_valid[s]),
      .fsl_fetch_ready (slice_fetch_ready[s]),
      .fsl_fetch_tile  (slice_fetch_tile[20*s +: 20]),
      .fsl_rd_valid    (slice_row_valid[s]),
      .fsl_rd_data     (slice_row_data[128*s +: 128]),
      .fsl_wr_valid    (slice_write_valid[s]),
      .fsl_wr_ready    (slice_write_ready[s]),
      .fsl_wr_data     (slice_write_data[128*s +: 128]),
      .fsl_wr_tile     (slice_write_tile[20*s +: 20]),
      .fsl_wr_last     (slice_write_last[s]),
      .fsl_landed      (slice_landed[s]),
      .lvl_valid       (slice_lvl_valid[s]),
      .lvl_ready       (slice_lvl_ready[s]),
      .lvl_last        (slice_lvl_last[s]),
      .lvl_data        (slice_lvl_data[112*s +: 112]),
      .tsr_valid       (slice_tsr_valid[s]),
      .tsr_ready       (slice_tsr_ready[s]),
      .tsr_last        (slice_tsr_last[s]),
      .tsr_data        (slice_tsr_data[32*s +: 32]),
      .rfr_valid       (slice_rfr_valid[s]),
      .rfr_ready       (slice_rfr_ready[s]),
      .rfr_data        (slice_rfr_data[4*s +: 4]),
      .run_in          (run_in[s]),
      .run_out         (run_out[s]),
      .err_frame       (slice_err_frame[s]),
      .scan_in         (scan_in[8*s +: 8]),
      .scan_out        (scan_out[8*s +: 8]),
      .scan_en         (scan_en),
      .test_mode       (test_mode)
    );
  end

  // Spine chains are stitched after the floorplan
  assign scan_out[36:32] = 5'd0;

endmodule
