// Buffer read against its copy that loads ev_lslot on every cycle but a tile's first row
module bufsub_lslot_miter (
  input  logic             clk,
  input  logic             rst_core_n,

  input  logic             ing_valid,
  input  logic [159:0]     ing_data,
  input  logic [68:0]      ing_param,
  input  logic             lvb_release,
  input  logic [1:0]       lvb_release_slot,
  input  logic             rfr_room,
  input  logic             ctx_pop,

  // buffer control, left free
  input  logic             start_ready,
  input  logic [2:0]       start_slot,
  input  logic             eval_grant,
  input  logic [1:0]       eval_pair,
  input  logic [2:0][127:0] pair_rdata
);

  logic         rst_n;
  logic         issue_valid;
  logic         issue_skip;
  logic [6:0]   issue_row;
  logic [127:0] issue_coef;
  logic [68:0]  tile_param;
  logic         tile_force;
  logic         tile_fop;
  logic         tile_lop;
  logic [1:0]   tile_lslot;

  slice_ingress u_ingress (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .rst_n            (rst_n),
    .ing_valid        (ing_valid),
    .ing_ready        (),
    .ing_data         (ing_data),
    .ing_param        (ing_param),
    .err_frame        (),
    .start_req        (),
    .start_tile       (),
    .start_take       (),
    .start_ready      (start_ready),
    .start_slot       (start_slot),
    .hint1_load       (),
    .hint1_valid      (),
    .hint1_tile       (),
    .hint2_load       (),
    .hint2_valid      (),
    .hint2_tile       (),
    .eval_req         (),
    .eval_row         (),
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
    .ctx_valid        (),
    .ctx_tile         (),
    .ctx_bslot        (),
    .ctx_lslot        (),
    .ctx_qstep        (),
    .ctx_skip         (),
    .ctx_lop          (),
    .ctx_pop          (ctx_pop)
  );

  // Original and mutant
  logic       ev_valid;
  logic       ev_first;
  logic [1:0] ev_lslot;
  logic [1:0] ev_lslot_mutant;

  slice_bufsub u_original (
    .clk         (clk),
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
    .ev_last     (),
    .ev_skip     (),
    .ev_row      (),
    .ev_coef     (),
    .ev_old      (),
    .ev_param    (),
    .ev_force    (),
    .ev_fop      (),
    .ev_lop      (),
    .ev_lslot    (ev_lslot)
  );

  slice_bufsub_mutant u_mutant (
    .clk         (clk),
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
    .ev_valid    (),
    .ev_first    (),
    .ev_last     (),
    .ev_skip     (),
    .ev_row      (),
    .ev_coef     (),
    .ev_old      (),
    .ev_param    (),
    .ev_force    (),
    .ev_fop      (),
    .ev_lop      (),
    .ev_lslot    (ev_lslot_mutant)
  );

  // Start in reset
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (!rst_n);

  // The cost stage reads ev_lslot with a tile's first row only
  always_comb
    if (rst_n && ev_valid && ev_first)
      assert (ev_lslot_mutant == ev_lslot);

endmodule
