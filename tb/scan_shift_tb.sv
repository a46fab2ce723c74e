// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  logic shift_clock;

  // scripts/scan_shift.py writes the ports, clock assignments, chain lengths and inversions.
  `include "scan_shift_ports.svh"

  localparam realtime SHIFT_HALF = 5.0;
  localparam int MARGIN = 256;

  int unsigned rng = 32'h6c8e9cf5;
  int shifts;

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int i = 0; i < CHAINS; i++)
      bits[i] = next_random() % 2 == 1;
    return bits;
  endfunction

  `SCAN_SHIFT_DUT dut (.*);

  // Functional inputs rest at 0 and the resets stay inactive
  initial begin
    int unsigned seed;
    int longest;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ (seed * 32'h9e3779b9);
    if (rng == 0)
      rng = 1;
    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (CHAIN_LENGTH[i] > longest)
        longest = CHAIN_LENGTH[i];
    shifts = longest + MARGIN;
  end

  // History of the bits presented before each rising edge (edge 1 first)
  logic [CHAINS-1:0] presented [int];
  int edge_count;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    shift_clock = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    rest_inputs();
    scan_in = random_bits();
    presented[1] = scan_in;
    #(SHIFT_HALF);
    forever #(SHIFT_HALF) shift_clock = ~shift_clock;
  end

  always @(posedge shift_clock) begin
    logic [CHAINS-1:0] bits;
    edge_count++;
    bits = random_bits();
    scan_in <= bits;
    presented[edge_count + 1] = bits;
  end

  // After edge j, scan_out of a chain of length L shows the bit presented before edge j - L + 1
  always @(negedge shift_clock) begin
    if (edge_count > 0) begin
      for (int i = 0; i < CHAINS; i++) begin
        int source;
        source = edge_count - CHAIN_LENGTH[i] + 1;
        if (source >= 1) begin
          checked[i]++;
          if (scan_out[i] !== (presented[source][i] ^ CHAIN_INVERTS[i])) begin
            if (mismatches[i] == 0)
              first_mismatch[i] = edge_count;
            mismatches[i]++;
          end
        end
      end
      if (edge_count >= shifts) begin
        for (int i = 0; i < CHAINS; i++)
          $display("SCAN chain=%0d length=%0d checked=%0d mismatches=%0d first=%0d", i, CHAIN_LENGTH[i], checked[i],
                   mismatches[i], mismatches[i] != 0 ? first_mismatch[i] : -1);
        $finish;
      end
    end
  end

endmodule
