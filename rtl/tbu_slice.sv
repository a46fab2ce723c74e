// One slice of the temporal buffer and tile-refresh unit
module tbu_slice #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // coefficient ingress
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [159:0] ing_data,
  input  logic [68:0]  ing_param,

  // frame-store exchange
  output logic         fsl_fetch_valid,
  input  logic         fsl_fetch_ready,
  output logic [19:0]  fsl_fetch_tile,
  input  logic         fsl_rd_valid,
  input  logic [127:0] fsl_rd_data,
  output logic         fsl_wr_valid,
  input  logic         fsl_wr_ready,
  output logic [127:0] fsl_wr_data,
  output logic [19:0]  fsl_wr_tile,
  output logic         fsl_wr_last,
  input  logic         fsl_landed,

  // levels
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic         lvl_last,
  output logic [111:0] lvl_data,

  // temporal-signal words
  output logic         tsr_valid,
  input  logic         tsr_ready,
  output logic         tsr_last,
  output logic [31:0]  tsr_data,

  // refresh flags
  output logic         rfr_valid,
  input  logic         rfr_ready,
  output logic [3:0]   rfr_data,

  // run-state ring
  input  logic [23:0]  run_in,
  output logic [23:0]  run_out,

  output logic         err_frame,

  // scan
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Chains are stitched after the floorplan.
  assign scan_out = 8'd0;

  logic rst_n;

  // Ingress to buffer control
  logic        start_req;
  logic [19:0] start_tile;
  logic        start_take;
  logic        start_ready;
  logic [2:0]  start_slot;
  logic        hint1_load;
  logic        hint1_valid;
  logic [19:0] hint1_tile;
  logic        hint2_load;
  logic        hint2_valid;
  logic [19:0] hint2_tile;
  logic        eval_req;
  logic [6:0]  eval_row;
  logic        eval_grant;
  logic [1:0]  eval_pair;

  // Ingress to buffer read
  logic         issue_valid;
  logic         issue_skip;
  logic [6:0]   issue_row;
  logic [127:0] issue_coef;
  logic [68:0]  tile_param;
  logic         tile_force;
  logic         tile_fop;
  logic         tile_lop;
  logic [1:0]   tile_lslot;
  logic [2:0][127:0] pair_rdata;

  // Evaluation entries
  logic         ev_valid;
  logic         ev_first;
  logic         ev_last;
  logic         ev_skip;
  logic [6:0]   ev_row;
  logic [127:0] ev_coef;
  logic [127:0] ev_old;
  logic [68:0]  ev_param;
  logic         ev_force;
  logic         ev_fop;
  logic         ev_lop;
  logic [1:0]   ev_lslot;

  // Level rows and costs
  logic         lv_valid;
  logic [6:0]   lv_row;
  logic [1:0]   lv_lslot;
  logic [127:0] lv_intra;
  logic [127:0] lv_temporal;
  logic         cost_valid;
  logic         cost_skip;
  logic         cost_force;
  logic         cost_fop;
  logic         cost_lop;
  logic         cost_gain_above;
  logic [63:0]  cost_ts;

  // Decisions
  logic         dec_valid;
  logic         dec_skip;
  logic         dec_refresh;
  logic [63:0]  dec_ts;
  logic         rfr_room;

  // Context and writeback
  logic         ctx_valid;
  logic [19:0]  ctx_tile;
  logic [2:0]   ctx_bslot;
  logic [1:0]   ctx_lslot;
  logic [11:0]  ctx_qstep;
  logic         ctx_skip;
  logic         ctx_lop;
  logic         ctx_pop;
  logic         wb_req;
  logic [2:0]   wb_bslot;
  logic [6:0]   wb_row;
  logic         wb_grant;
  logic [127:0] wb_old;
  logic         wb_bdone;
  logic [2:0]   wb_bdone_slot;
  logic         lvb_release;
  logic [1:0]   lvb_release_slot;

  slice_ingress u_ingress (
    .clk              (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_n            (rst_n),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_data         (ing_data),
    .ing_param        (ing_param),
    .err_frame        (err_frame),
    .start_req        (start_req),
    .start_tile       (start_tile),
    .start_take       (start_take),
    .start_ready      (start_ready),
    .start_slot       (start_slot),
    .hint1_load       (hint1_load),
    .hint1_valid      (hint1_valid),
    .hint1_tile       (hint1_tile),
    .hint2_load       (hint2_load),
    .hint2_valid      (hint2_valid),
    .hint2_tile       (hint2_tile),
    .eval_req         (eval_req),
    .eval_row         (eval_row),
    .eval_grant       (eval_grant),
    .issue_valid      (issue_valid),
    .issue_skip       (issue_skip),
    .issue_row        (issue_row),
    .issue_coef       (issue_coef),
    .tile_param       (tile_param),
    .tile_force       (tile_force),
    .tile_fop         (tile_fop),
    .tile_lop         (tile_lop),
    .tile_lslot       (tile_lslot),
    .lvb_release      (lvb_release),
    .lvb_release_slot (lvb_release_slot),
    .rfr_room         (rfr_room),
    .ctx_valid        (ctx_valid),
    .ctx_tile         (ctx_tile),
    .ctx_bslot        (ctx_bslot),
    .ctx_lslot        (ctx_lslot),
    .ctx_qstep        (ctx_qstep),
    .ctx_skip         (ctx_skip),
    .ctx_lop          (ctx_lop),
    .ctx_pop          (ctx_pop)
  );

  slice_bufctl u_bufctl (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .start_req       (start_req),
    .start_tile      (start_tile),
    .start_take      (start_take),
    .start_ready     (start_ready),
    .start_slot      (start_slot),
    .hint1_load      (hint1_load),
    .hint1_valid     (hint1_valid),
    .hint1_tile      (hint1_tile),
    .hint2_load      (hint2_load),
    .hint2_valid     (hint2_valid),
    .hint2_tile      (hint2_tile),
    .eval_req        (eval_req),
    .eval_row        (eval_row),
    .eval_grant      (eval_grant),
    .eval_pair       (eval_pair),
    .wb_req          (wb_req),
    .wb_bslot        (wb_bslot),
    .wb_row          (wb_row),
    .wb_grant        (wb_grant),
    .wb_old          (wb_old),
    .wb_bdone        (wb_bdone),
    .wb_bdone_slot   (wb_bdone_slot),
    .pair_rdata      (pair_rdata),
    .fsl_fetch_valid (fsl_fetch_valid),
    .fsl_fetch_ready (fsl_fetch_ready),
    .fsl_fetch_tile  (fsl_fetch_tile),
    .fsl_rd_valid    (fsl_rd_valid),
    .fsl_rd_data     (fsl_rd_data),
    .fsl_landed      (fsl_landed)
  );

  slice_bufsub u_bufsub (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .issue_valid (issue_valid),
    .issue_skip  (issue_skip),
    .issue_row   (issue_row),
    .issue_coef  (issue_coef),
    .eval_pair   (eval_pair),
    .tile_param  (tile_param),
    .tile_force  (tile_force),
    .tile_fop    (tile_fop),
    .tile_lop    (tile_lop),
    .tile_lslot  (tile_lslot),
    .pair_rdata  (pair_rdata),
    .ev_valid    (ev_valid),
    .ev_first    (ev_first),
    .ev_last     (ev_last),
    .ev_skip     (ev_skip),
    .ev_row      (ev_row),
    .ev_coef     (ev_coef),
    .ev_old      (ev_old),
    .ev_param    (ev_param),
    .ev_force    (ev_force),
    .ev_fop      (ev_fop),
    .ev_lop      (ev_lop),
    .ev_lslot    (ev_lslot)
  );

  slice_cost #(
    .LANES (LANES)
  ) u_cost (
    .clk_core        (clk_core),
    .rst_core_n      (rst_n),
    .ev_valid        (ev_valid),
    .ev_first        (ev_first),
    .ev_last         (ev_last),
    .ev_skip         (ev_skip),
    .ev_row          (ev_row),
    .ev_coef         (ev_coef),
    .ev_old          (ev_old),
    .ev_param        (ev_param),
    .ev_force        (ev_force),
    .ev_fop          (ev_fop),
    .ev_lop          (ev_lop),
    .ev_lslot        (ev_lslot),
    .lv_valid        (lv_valid),
    .lv_row          (lv_row),
    .lv_lslot        (lv_lslot),
    .lv_intra        (lv_intra),
    .lv_temporal     (lv_temporal),
    .cost_valid      (cost_valid),
    .cost_skip       (cost_skip),
    .cost_force      (cost_force),
    .cost_fop        (cost_fop),
    .cost_lop        (cost_lop),
    .cost_gain_above (cost_gain_above),
    .cost_ts         (cost_ts)
  );

  slice_decide u_decide (
    .clk_core        (clk_core),
    .rst_core_n      (rst_n),
    .ev_valid        (ev_valid),
    .ev_first        (ev_first),
    .ev_skip         (ev_skip),
    .cost_valid      (cost_valid),
    .cost_skip       (cost_skip),
    .cost_force      (cost_force),
    .cost_fop        (cost_fop),
    .cost_lop        (cost_lop),
    .cost_gain_above (cost_gain_above),
    .cost_ts         (cost_ts),
    .dec_valid       (dec_valid),
    .dec_skip        (dec_skip),
    .dec_refresh     (dec_refresh),
    .dec_ts          (dec_ts),
    .rfr_valid       (rfr_valid),
    .rfr_ready       (rfr_ready),
    .rfr_data        (rfr_data),
    .rfr_room        (rfr_room)
  );

  slice_writeback u_writeback (
    .clk_core         (clk_core),
    .rst_core_n       (rst_n),
    .lv_valid         (lv_valid),
    .lv_row           (lv_row),
    .lv_lslot         (lv_lslot),
    .lv_intra         (lv_intra),
    .lv_temporal      (lv_temporal),
    .dec_valid        (dec_valid),
    .dec_skip         (dec_skip),
    .dec_ts           (dec_ts),
    .ctx_valid        (ctx_valid),
    .ctx_pop          (ctx_pop),
    .ctx_tile         (ctx_tile),
    .ctx_bslot        (ctx_bslot),
    .ctx_lslot        (ctx_lslot),
    .ctx_qstep        (ctx_qstep),
    .ctx_skip         (ctx_skip),
    .ctx_lop          (ctx_lop),
    .wb_req           (wb_req),
    .wb_bslot         (wb_bslot),
    .wb_row           (wb_row),
    .wb_grant         (wb_grant),
    .wb_old           (wb_old),
    .wb_bdone         (wb_bdone),
    .wb_bdone_slot    (wb_bdone_slot),
    .lvb_release      (lvb_release),
    .lvb_release_slot (lvb_release_slot),
    .lvl_valid        (lvl_valid),
    .lvl_ready        (lvl_ready),
    .lvl_data         (lvl_data),
    .lvl_last         (lvl_last),
    .fsl_wr_valid     (fsl_wr_valid),
    .fsl_wr_ready     (fsl_wr_ready),
    .fsl_wr_data      (fsl_wr_data),
    .fsl_wr_tile      (fsl_wr_tile),
    .fsl_wr_last      (fsl_wr_last),
    .tsr_valid        (tsr_valid),
    .tsr_ready        (tsr_ready),
    .tsr_data         (tsr_data),
    .tsr_last         (tsr_last),
    .run_in           (run_in),
    .run_out          (run_out)
  );

endmodule
