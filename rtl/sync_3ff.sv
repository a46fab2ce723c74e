// Three-flop synchronizer
module sync_3ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] settle;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    meta   <= d;
    settle <= meta;
    stable <= settle;
  end

  assign q = stable;

endmodule
