// Two-entry output stage for a port whose ready arrives late
//
// Entries are written in turn from the input side and read in turn through a
// mux. The port's ready goes only into a few flops that note a transfer, and
// the read side commits that transfer one cycle later, so in the cycle after a
// transfer the valid and the mux select are corrected by the noted transfer.
// The input ready is registered. The top FLAGS bits of the data are reset so
// that the port shows them known from reset on.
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
  localparam int GROUPS = (WIDTH + 63) / 64;

  logic [1:0]        entry_valid;
  logic [1:0]        entry_valid_next;
  logic [1:0]        valid_now;
  logic [1:0]        held_next;
  logic [WIDTH-1:0]  entry_data [2];
  logic              write_pointer;
  logic              read_pointer;
  logic              read_now;
  logic              taken;
  logic [GROUPS-1:0] read_select;
  logic [GROUPS-1:0] taken_copy;
  logic              ready_q;
  logic              take;
  logic              give;

  assign take = in_valid & ready_q;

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

  // Read side as seen this cycle: the committed state less the transfer noted
  // at the last edge
  assign read_now = read_pointer ^ taken;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      valid_now[e] = entry_valid[e] & ~(taken & read_pointer == 1'(e));
    end
  end

  assign out_valid = valid_now[read_now];
  assign give      = out_valid & out_ready;

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      out_data[b] = entry_data[read_select[b / 64] ^ taken_copy[b / 64]][b];
    end
  end

  // Valid bits and pointers
  // A low out_enable empties the stage ahead of the reset, so the port stops
  // before the reset reaches this unit. Beats taken meanwhile are dropped.
  always_comb begin
    entry_valid_next = valid_now;
    for (int e = 0; e < 2; e++) begin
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
      taken         <= 1'b0;
    end else begin
      entry_valid  <= entry_valid_next;
      read_pointer <= read_now;
      taken        <= give;
      if (take) begin
        write_pointer <= ~write_pointer;
      end
    end
  end

  // One copy of the select and of the noted transfer for every 64 output
  // bits, so that the output mux needs no select tree
  always_ff @(posedge clk) begin
    if (!reset_n || !out_enable) begin
      read_select <= '0;
      taken_copy  <= '0;
    end else begin
      read_select <= read_select ^ taken_copy;
      taken_copy  <= {GROUPS{give}};
    end
  end

  // Ready for the next cycle while an entry will be free then
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      held_next[e] = entry_valid_next[e] & ~(give & read_now == 1'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~out_enable | ~&held_next;
    end
  end

  assign in_ready = ready_q;

endmodule
