// Reset level synchronizer
//
// Every functional flop downstream has a synchronous reset or none, so the
// scan chains control the reset through these two flops in test as well, and
// no test-mode path runs around them.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // Both edges go through the two flops, because every functional flop
  // downstream has a synchronous reset and needs a clean level.
  logic meta_n;
  logic stable_n;

  always_ff @(posedge clk) begin
    meta_n   <= reset_in_n;
    stable_n <= meta_n;
  end

  assign reset_out_n = stable_n;

endmodule
