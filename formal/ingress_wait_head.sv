// Spine ingress: a port in WAIT holds a first beat at its head
module ingress_wait_head (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         ctrl_enable,
  input  logic         port_enable,
  input  logic [3:0]   ing_valid,
  input  logic [639:0] ing_data,
  input  logic [3:0]   slice_ready,
  input  logic         table_busy,
  input  logic [95:0]  table_read_data
);

  tbu_ingress u_ingress (
    .clk              (clk),
    .reset_n          (reset_n),
    .ctrl_enable      (ctrl_enable),
    .port_enable      (port_enable),
    .ing_valid        (ing_valid),
    .ing_ready        (),
    .ing_data         (ing_data),
    .slice_valid      (),
    .slice_ready      (slice_ready),
    .slice_data       (),
    .slice_param      (),
    .table_read_valid (),
    .table_read_index (),
    .table_busy       (table_busy),
    .table_read_data  (table_read_data),
    .aligned          (),
    .force_any        (),
    .set_free         (),
    .current_parity   ()
  );

  // Start in reset
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (!reset_n);

  // WAIT holds a first beat at the head
  always_comb
    for (int s = 0; s < 4; s++)
      if (reset_n && u_ingress.mode[s] == 2'd1)
        assert (u_ingress.head_valid[s] && u_ingress.head_data[s][159]);

endmodule
