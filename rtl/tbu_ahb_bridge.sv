// AHB-Lite slave and the toggle handshake into the core clock domain
//
// The slave holds each accepted access in hclk flops, flips the request
// toggle and keeps HREADYOUT low until the acknowledge toggle comes back. The
// core end copies the held access once the request toggle has passed three
// synchronizer flops, so the synchronized hresetn (two flops) always reaches
// it first. While the core is in reset the core end acknowledges at once with
// the error bit set, and the slave ends the access with ERROR.
module tbu_ahb_bridge (
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  input  logic          clk_core,
  input  logic          hreset_core_n,
  input  logic          core_reset_n,
  output logic          access_valid,
  output logic          access_write,
  output logic [15:2]   access_address,
  output logic [31:0]   access_wdata,
  input  logic          access_done,
  input  logic          access_error,
  input  logic [31:0]   access_rdata
);

  // Slave states
  localparam logic [1:0] SLAVE_IDLE        = 2'd0;
  localparam logic [1:0] SLAVE_WRITE_DATA  = 2'd1;
  localparam logic [1:0] SLAVE_WAIT        = 2'd2;
  localparam logic [1:0] SLAVE_ERROR_FIRST = 2'd3;

  logic [1:0]  slave_state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        request_toggle;
  logic [15:2] held_address;
  logic        held_write;
  logic [31:0] held_wdata;

  logic        acknowledge_toggle;
  logic        acknowledge_seen;
  logic [31:0] response_data;
  logic        response_error;

  logic        transfer;
  logic        transfer_legal;

  assign transfer       = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign transfer_legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  // AHB-Lite slave, reset by hresetn directly
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      slave_state    <= SLAVE_IDLE;
      hreadyout_q    <= 1'b1;
      hresp_q        <= 1'b0;
      hrdata_q       <= '0;
      request_toggle <= 1'b0;
    end else begin
      case (slave_state)
        SLAVE_IDLE: begin
          hresp_q <= 1'b0;
          if (transfer && !transfer_legal) begin
            hreadyout_q <= 1'b0;
            hresp_q     <= 1'b1;
            slave_state <= SLAVE_ERROR_FIRST;
          end else if (transfer && ahb_hwrite) begin
            hreadyout_q <= 1'b0;
            slave_state <= SLAVE_WRITE_DATA;
          end else if (transfer) begin
            hreadyout_q    <= 1'b0;
            request_toggle <= ~request_toggle;
            slave_state    <= SLAVE_WAIT;
          end else begin
            hreadyout_q <= 1'b1;
          end
        end
        SLAVE_WRITE_DATA: begin
          request_toggle <= ~request_toggle;
          slave_state    <= SLAVE_WAIT;
        end
        SLAVE_WAIT: begin
          if (acknowledge_seen == request_toggle) begin
            hrdata_q <= response_data;
            if (response_error) begin
              hresp_q     <= 1'b1;
              slave_state <= SLAVE_ERROR_FIRST;
            end else begin
              hreadyout_q <= 1'b1;
              slave_state <= SLAVE_IDLE;
            end
          end
        end
        default: begin
          hreadyout_q <= 1'b1;
          slave_state <= SLAVE_IDLE;
        end
      endcase
    end
  end

  // Held access, not reset
  always_ff @(posedge hclk) begin
    if (slave_state == SLAVE_IDLE && transfer) begin
      held_address <= ahb_haddr[15:2];
      held_write   <= ahb_hwrite;
    end
    if (slave_state == SLAVE_WRITE_DATA) begin
      held_wdata <= ahb_hwdata;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // Core end, reset by the synchronized hresetn only
  logic        request_seen;
  logic        busy;
  logic        issue;
  logic [15:2] core_address;
  logic        core_write;
  logic [31:0] core_wdata;
  logic        new_request;

  sync_3ff #(.WIDTH(1)) u_request_sync (
    .clk (clk_core),
    .d   (request_toggle),
    .q   (request_seen)
  );

  assign new_request = (request_seen != acknowledge_toggle) & ~busy;

  always_ff @(posedge clk_core) begin
    if (!hreset_core_n) begin
      acknowledge_toggle <= 1'b0;
      busy               <= 1'b0;
      issue              <= 1'b0;
    end else begin
      issue <= new_request & core_reset_n;
      if (new_request && !core_reset_n) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end else if (new_request) begin
        busy <= 1'b1;
      end else if (access_done) begin
        acknowledge_toggle <= ~acknowledge_toggle;
        busy               <= 1'b0;
      end
    end
  end

  // Copy of the held access, taken when the request arrives
  always_ff @(posedge clk_core) begin
    if (new_request) begin
      core_address <= held_address;
      core_write   <= held_write;
      core_wdata   <= held_wdata;
    end
  end

  // Response, stable before the acknowledge toggle flips
  always_ff @(posedge clk_core) begin
    if (new_request && !core_reset_n) begin
      response_data  <= '0;
      response_error <= 1'b1;
    end else if (busy && access_done) begin
      response_data  <= access_rdata;
      response_error <= access_error;
    end
  end

  assign access_valid   = issue;
  assign access_write   = core_write;
  assign access_address = core_address;
  assign access_wdata   = core_wdata;

endmodule
