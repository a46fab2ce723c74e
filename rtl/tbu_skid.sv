// Two-entry pipeline stage with registered valid, data and ready
//
// The top FLAGS bits of the data are control flags (a last bit, say). They
// are 0 whenever out_valid is 0, from reset on.
module tbu_skid #(
  parameter int WIDTH = 32,
  parameter int FLAGS = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_enable,
  input  logic             out_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             take;
  logic             main_free;
  logic             spare_valid_next;

  assign take      = in_valid & ready_q;
  assign main_free = ~main_valid | out_ready;

  // Main register feeds the output. A low out_enable empties it ahead of the
  // reset, which lets a port stop before the reset reaches this unit.
  always_ff @(posedge clk) begin
    if (!reset_n || !out_enable) begin
      main_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= spare_valid | take;
    end
  end

  localparam int DATA = WIDTH - FLAGS;

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data[DATA-1:0] <= spare_valid ? spare_data[DATA-1:0] : in_data[DATA-1:0];
    end
  end

  // Flags follow main_valid, so they read 0 whenever the output is idle
  if (FLAGS > 0) begin : gen_flags
    always_ff @(posedge clk) begin
      if (!reset_n || !out_enable) begin
        main_data[WIDTH-1:DATA] <= '0;
      end else if (main_free) begin
        if (spare_valid) begin
          main_data[WIDTH-1:DATA] <= spare_data[WIDTH-1:DATA];
        end else if (take) begin
          main_data[WIDTH-1:DATA] <= in_data[WIDTH-1:DATA];
        end else begin
          main_data[WIDTH-1:DATA] <= '0;
        end
      end
    end
  end

  // Spare register takes a beat while the main register is held
  assign spare_valid_next = main_free ? 1'b0 : (spare_valid | take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  // An empty spare loads every cycle, which keeps out_ready off its enable
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // Ready for the next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= in_enable & ~spare_valid_next;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
