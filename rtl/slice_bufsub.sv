// Buffer read stage: pairs each issued beat with its old buffer row
module slice_bufsub (
  input  logic                 clk,
  input  logic                 rst_n,

  // issued entries
  input  logic                 issue_valid,
  input  logic                 issue_skip,
  input  logic [6:0]           issue_row,
  input  logic [127:0]         issue_coef,
  input  logic [1:0]           eval_pair,
  input  logic [68:0]          tile_param,
  input  logic                 tile_force,
  input  logic                 tile_fop,
  input  logic                 tile_lop,
  input  logic [1:0]           tile_lslot,

  // read data of the three pairs
  input  logic [2:0][127:0]    pair_rdata,

  // entries to the lanes
  output logic                 ev_valid,
  output logic                 ev_first,
  output logic                 ev_last,
  output logic                 ev_skip,
  output logic [6:0]           ev_row,
  output logic [127:0]         ev_coef,
  output logic [127:0]         ev_old,
  output logic [68:0]          ev_param,
  output logic                 ev_force,
  output logic                 ev_fop,
  output logic                 ev_lop,
  output logic [1:0]           ev_lslot
);

  // SRAM cycle
  logic         read_valid;
  logic         read_skip;
  logic [6:0]   read_row;
  logic [127:0] read_coef;
  logic [1:0]   read_pair;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_skip <= issue_skip;
      read_row  <= issue_skip ? 7'd0 : issue_row;
      read_coef <= issue_coef;
      read_pair <= eval_pair;
    end
  end

  // Entry register
  logic read_header;

  // The tile fields of ingress change at the next tile's start or beat 1,
  // which is never earlier than the cycle after this entry leaves the read
  // stage, so they are sampled here rather than carried along.
  assign read_header = read_skip || read_row == 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_first <= 1'b0;
      ev_last  <= 1'b0;
      ev_skip  <= 1'b0;
      ev_row   <= 7'd0;
      ev_param <= '0;
      ev_force <= 1'b0;
      ev_fop   <= 1'b0;
      ev_lop   <= 1'b0;
      ev_lslot <= 2'd0;
    end else begin
      ev_valid <= read_valid;
      if (read_valid) begin
        ev_first <= !read_skip && read_row == 7'd0;
        ev_last  <= !read_skip && read_row == 7'd127;
        ev_skip  <= read_skip;
        ev_row   <= read_row;
      end

      if (read_valid && (read_skip || read_row == 7'd0)) begin
        ev_param <= tile_param;
        ev_lslot <= tile_lslot;
      end

      if (read_valid && read_header) begin
        ev_force <= tile_force;
        ev_fop   <= tile_fop;
        ev_lop   <= tile_lop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !read_skip) begin
      ev_coef <= read_coef;
      ev_old  <= pair_rdata[read_pair];
    end
  end

endmodule
