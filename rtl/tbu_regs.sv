// Register file: control, status, counters and the channel parameter table
//
// An access from the handshake's core end is carried out in the cycle it is
// offered and acknowledged one cycle later, except a parameter table read,
// which takes the shared read port from ingress. The AHB read marks the port
// busy one cycle ahead, so ingress grants no header in that cycle and the AHB
// index has the table to itself in the next one. A table read takes three
// cycles: index, entry select, data. A table write is checked against the
// sets that ingress holds open, written a cycle later, and answered with the
// error bit where the set was not open.
module tbu_regs (
  input  logic          clk,
  input  logic          hreset_n,
  input  logic          reset_n,

  input  logic          access_valid,
  input  logic          access_write,
  input  logic [15:2]   access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          access_done,
  output logic          access_error,
  output logic [31:0]   access_rdata,

  input  logic          table_read_valid,
  input  logic [6:0]    table_read_index,
  output logic          table_busy,
  output logic [95:0]   table_read_data,

  input  logic          aligned,
  input  logic          force_any,
  input  logic [47:0]   set_free,
  input  logic [47:0]   current_parity,
  input  logic [95:0]   set_open,
  input  logic          header_valid,
  input  logic [5:0]    header_channel,
  input  logic          header_parity,
  input  logic [3:0]    tile_delivered,
  input  logic [3:0]    refresh_delivered,
  input  logic [3:0]    frame_error,

  output logic          ctrl_enable
);

  localparam int ENTRIES = 96;

  localparam logic [31:0] ID_VALUE = 32'h5442_5501;

  // Address decode
  logic        table_space;
  logic [5:0]  table_channel;
  logic [2:0]  table_field;
  logic        table_mapped;
  logic [6:0]  access_index;
  logic [13:0] word;

  assign word          = access_address;
  assign table_space   = access_address[15:12] == 4'h1;
  assign table_channel = access_address[11:6];
  assign table_field   = access_address[4:2];
  assign table_mapped  = table_space & (table_channel < 6'd48) & (table_field != 3'd7);
  assign access_index  = {table_channel, access_address[5]};

  // Control register
  logic ctrl_enable_q;

  always_ff @(posedge clk) begin
    if (!hreset_n) begin
      ctrl_enable_q <= 1'b0;
    end else if (access_valid && access_write && word == 14'h0001) begin
      ctrl_enable_q <= access_wdata[0];
    end
  end

  // Write check. The header granted in the cycle before, now in the commit
  // stage, is not yet in set_open but reads the table before the write lands.
  logic        table_write;
  logic        write_open;
  logic        header_match;
  logic [127:0] open_entry;

  // Channels 48 to 63 have no sets and read as closed
  assign open_entry   = {32'd0, set_open};
  assign table_write  = access_valid & access_write & table_mapped;
  assign header_match = header_valid & (header_channel == table_channel) & (header_parity == access_address[5]);
  assign write_open   = open_entry[access_index] & ~header_match;

  logic        write_valid_q;
  logic        write_error_q;
  logic [6:0]  write_index_q;
  logic [2:0]  write_field_q;
  logic [15:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!hreset_n) begin
      write_valid_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      write_valid_q <= table_write & write_open;
      write_error_q <= table_write & ~write_open;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      write_index_q <= access_index;
      write_field_q <= table_field;
      write_data_q  <= access_wdata[15:0];
    end
  end

  // Parameter table, not reset
  logic [95:0] table_q [ENTRIES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_valid_q && write_index_q == 7'(e)) begin
        case (write_field_q)
          3'd0: table_q[e][11:0]  <= write_data_q[11:0];
          3'd1: table_q[e][27:12] <= write_data_q[15:0];
          3'd2: table_q[e][39:28] <= write_data_q[11:0];
          3'd3: table_q[e][55:40] <= write_data_q[15:0];
          3'd4: table_q[e][63:56] <= write_data_q[7:0];
          3'd5: table_q[e][79:64] <= write_data_q[15:0];
          default: table_q[e][95:80] <= write_data_q[15:0];
        endcase
      end
    end
  end

  // Shared read port
  logic                ahb_request_q;
  logic                ahb_select_q;
  logic                ahb_entry_q;
  logic                ahb_done_q;
  logic [6:0]          ahb_index_q;
  logic [2:0]          ahb_field_q;
  logic                read_select_q;
  logic [6:0]          read_index_q;
  logic                entry_valid_q;
  logic [ENTRIES-1:0]  entry_select_q;
  logic [95:0]         entry_value;
  logic [95:0]         read_data_q;

  always_ff @(posedge clk) begin
    if (!hreset_n) begin
      ahb_request_q <= 1'b0;
      ahb_select_q  <= 1'b0;
      ahb_entry_q   <= 1'b0;
      ahb_done_q    <= 1'b0;
    end else begin
      ahb_request_q <= access_valid & ~access_write & table_mapped;
      ahb_select_q  <= ahb_request_q;
      ahb_entry_q   <= ahb_select_q;
      ahb_done_q    <= ahb_entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      ahb_index_q <= access_index;
      ahb_field_q <= table_field;
    end
  end

  // Index stage
  always_ff @(posedge clk) begin
    read_select_q <= ahb_request_q | table_read_valid;
    read_index_q  <= ahb_request_q ? ahb_index_q : table_read_index;
  end

  // Entry select stage. The index is decoded into one flop per entry, so the
  // wide select of the 96-entry table starts from flops. Indices 96 to 127
  // select nothing and read 0.
  always_ff @(posedge clk) begin
    entry_valid_q <= read_select_q;
  end

  always_ff @(posedge clk) begin
    if (read_select_q) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_select_q[e] <= read_index_q == 7'(e);
      end
    end
  end

  // Data stage
  always_comb begin
    entry_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_value = entry_value | (table_q[e] & {96{entry_select_q[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid_q) begin
      read_data_q <= entry_value;
    end
  end

  // Counters, tiles 0 to 3, refreshes 4 to 7 and frame errors 8 to 11, each
  // in two 16-bit halves. The upper half steps with the wrap of the lower
  // half, which a registered all-ones flag gives a cycle ahead, so no carry
  // runs through all 32 bits.
  localparam int COUNTERS = 12;

  logic [COUNTERS-1:0] count_step;
  logic [COUNTERS-1:0] count_full;
  logic [15:0]         count_low  [COUNTERS];
  logic [15:0]         count_high [COUNTERS];

  assign count_step = {frame_error, refresh_delivered, tile_delivered};

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (!reset_n) begin
        count_low[k]  <= '0;
        count_high[k] <= '0;
        count_full[k] <= 1'b0;
      end else begin
        if (count_step[k]) begin
          count_low[k] <= count_low[k] + 16'd1;
          if (count_full[k]) begin
            count_high[k] <= count_high[k] + 16'd1;
          end
        end
        count_full[k] <= count_step[k] ? count_low[k] == 16'hFFFE : count_low[k] == 16'hFFFF;
      end
    end
  end

  // Register read
  logic [31:0] register_value;
  logic [31:0] register_q;
  logic        register_done_q;

  always_comb begin
    register_value = '0;
    if (!table_space) begin
      case (word)
        14'h0000: register_value = ID_VALUE;
        14'h0001: register_value = {31'd0, ctrl_enable_q};
        14'h0002: register_value = {30'd0, force_any, aligned};
        14'h0004: register_value = set_free[31:0];
        14'h0005: register_value = {16'd0, set_free[47:32]};
        14'h0006: register_value = current_parity[31:0];
        14'h0007: register_value = {16'd0, current_parity[47:32]};
        14'h0008: register_value = {count_high[0], count_low[0]};
        14'h0009: register_value = {count_high[1], count_low[1]};
        14'h000A: register_value = {count_high[2], count_low[2]};
        14'h000B: register_value = {count_high[3], count_low[3]};
        14'h000C: register_value = {count_high[4], count_low[4]};
        14'h000D: register_value = {count_high[5], count_low[5]};
        14'h000E: register_value = {count_high[6], count_low[6]};
        14'h000F: register_value = {count_high[7], count_low[7]};
        14'h0010: register_value = {count_high[8], count_low[8]};
        14'h0011: register_value = {count_high[9], count_low[9]};
        14'h0012: register_value = {count_high[10], count_low[10]};
        14'h0013: register_value = {count_high[11], count_low[11]};
        default:  register_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!hreset_n) begin
      register_done_q <= 1'b0;
    end else begin
      register_done_q <= access_valid & ~(~access_write & table_mapped);
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      register_q <= register_value;
    end
  end

  // Field of a table read
  logic [31:0] field_value;

  always_comb begin
    case (ahb_field_q)
      3'd0:    field_value = {20'd0, read_data_q[11:0]};
      3'd1:    field_value = {16'd0, read_data_q[27:12]};
      3'd2:    field_value = {20'd0, read_data_q[39:28]};
      3'd3:    field_value = {16'd0, read_data_q[55:40]};
      3'd4:    field_value = {24'd0, read_data_q[63:56]};
      3'd5:    field_value = {16'd0, read_data_q[79:64]};
      default: field_value = {16'd0, read_data_q[95:80]};
    endcase
  end

  assign access_done     = register_done_q | ahb_done_q;
  assign access_error    = write_error_q;
  assign access_rdata    = ahb_done_q ? field_value : register_q;
  assign table_busy      = ahb_request_q;
  assign table_read_data = read_data_q;
  assign ctrl_enable     = ctrl_enable_q;

endmodule
