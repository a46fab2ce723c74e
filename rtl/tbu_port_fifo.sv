// Two-entry output stage whose registers load from the input side only
//
// Entries are written in turn and read in turn through a mux on the read
// pointer, so the port's ready reaches only the valid bits and the pointers,
// never the enables of the data registers. The input ready is registered. The
// top FLAGS bits of the data are reset so that the port shows them known from
// reset on.
module tbu_port_fifo #(
  parameter int WIDTH = 32,
  parameter int FLAGS = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             out_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DATA = WIDTH - FLAGS;

  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic [WIDTH-1:0] entry_data [2];
  logic             write_pointer;
  logic             read_pointer;
  logic             ready_q;
  logic             take;
  logic             give;

  assign take = in_valid & ready_q;
  assign give = out_valid & out_ready;

  // Entry data
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (take && write_pointer == 1'(e)) begin
        entry_data[e][DATA-1:0] <= in_data[DATA-1:0];
      end
    end
  end

  if (FLAGS > 0) begin : gen_flags
    always_ff @(posedge clk) begin
      for (int e = 0; e < 2; e++) begin
        if (!reset_n) begin
          entry_data[e][WIDTH-1:DATA] <= '0;
        end else if (take && write_pointer == 1'(e)) begin
          entry_data[e][WIDTH-1:DATA] <= in_data[WIDTH-1:DATA];
        end
      end
    end
  end

  // Valid bits and pointers
  // A low out_enable empties the stage ahead of the reset, so the port stops
  // before the reset reaches this unit. Beats taken meanwhile are dropped.
  always_comb begin
    entry_valid_next = entry_valid;
    for (int e = 0; e < 2; e++) begin
      if (give && read_pointer == 1'(e)) begin
        entry_valid_next[e] = 1'b0;
      end
      if (take && write_pointer == 1'(e)) begin
        entry_valid_next[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !out_enable) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (take) begin
        write_pointer <= ~write_pointer;
      end
      if (give) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Ready for the next cycle while an entry will be free
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~out_enable | ~&entry_valid_next;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = entry_valid[read_pointer];
  assign out_data  = entry_data[read_pointer];

endmodule
