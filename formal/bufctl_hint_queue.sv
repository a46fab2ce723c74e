// Hint queue of buffer control with the ingress that loads it
module bufctl_hint_queue (
  input  logic         clk,
  input  logic         rst_core_n,

  input  logic         ing_valid,
  input  logic [159:0] ing_data,
  input  logic [68:0]  ing_param,
  input  logic         lvb_release,
  input  logic [1:0]   lvb_release_slot,
  input  logic         rfr_room,
  input  logic         ctx_pop,

  input  logic         wb_req,
  input  logic [2:0]   wb_bslot,
  input  logic [6:0]   wb_row,
  input  logic         wb_bdone,
  input  logic [2:0]   wb_bdone_slot,
  input  logic         fsl_fetch_ready,
  input  logic         fsl_rd_valid,
  input  logic [127:0] fsl_rd_data,
  input  logic         fsl_landed
);

  logic        rst_n;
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

  slice_ingress u_ingress (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .rst_n            (rst_n),
    .ing_valid        (ing_valid),
    .ing_ready        (),
    .ing_data         (ing_data),
    .ing_param        (ing_param),
    .err_frame        (),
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
    .issue_valid      (),
    .issue_skip       (),
    .issue_row        (),
    .issue_coef       (),
    .tile_param       (),
    .tile_force       (),
    .tile_fop         (),
    .tile_lop         (),
    .tile_lslot       (),
    .lvb_release      (lvb_release),
    .lvb_release_slot (lvb_release_slot),
    .rfr_room         (rfr_room),
    .ctx_valid        (),
    .ctx_tile         (),
    .ctx_bslot        (),
    .ctx_lslot        (),
    .ctx_qstep        (),
    .ctx_skip         (),
    .ctx_lop          (),
    .ctx_pop          (ctx_pop)
  );

  slice_bufctl u_bufctl (
    .clk             (clk),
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
    .eval_pair       (),
    .wb_req          (wb_req),
    .wb_bslot        (wb_bslot),
    .wb_row          (wb_row),
    .wb_grant        (),
    .wb_old          (),
    .wb_bdone        (wb_bdone),
    .wb_bdone_slot   (wb_bdone_slot),
    .pair_rdata      (),
    .fsl_fetch_valid (),
    .fsl_fetch_ready (fsl_fetch_ready),
    .fsl_fetch_tile  (),
    .fsl_rd_valid    (fsl_rd_valid),
    .fsl_rd_data     (fsl_rd_data),
    .fsl_landed      (fsl_landed)
  );

  // Start in reset
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (!rst_n);

  // Second entry empty from a tile start until beat 2 has loaded
  always_comb
    if (rst_n && u_ingress.in_tile && u_ingress.row <= 7'd2)
      assert (!u_bufctl.hint_valid[1]);

endmodule
