// Level banks and tile writeback of a slice
//
// Evaluation writes every level row into the intra and temporal banks (row r of a tile in
// SRAM r mod 2 at row 64 * lslot + r / 2). Once a tile's decision and context are both
// here, we stream its 128 rows: the level row comes from the bank its TU chose, the old
// buffer row of a temporal TU is read through the buffer port, and the new buffer row is
// rebuilt from the stored levels. Level beats and rebuilt rows leave through registered
// outputs, each with one skid entry, and the decision also goes to the run-length coder.
module slice_writeback (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         lv_valid,
  input  logic [6:0]   lv_row,
  input  logic [1:0]   lv_lslot,
  input  logic [127:0] lv_intra,
  input  logic [127:0] lv_temporal,

  input  logic         dec_valid,
  input  logic         dec_skip,
  input  logic [63:0]  dec_ts,

  input  logic         ctx_valid,
  output logic         ctx_pop,
  input  logic [19:0]  ctx_tile,
  input  logic [2:0]   ctx_bslot,
  input  logic [1:0]   ctx_lslot,
  input  logic [11:0]  ctx_qstep,
  input  logic         ctx_skip,
  input  logic         ctx_lop,

  output logic         wb_req,
  output logic [2:0]   wb_bslot,
  output logic [6:0]   wb_row,
  input  logic         wb_grant,
  input  logic [127:0] wb_old,
  output logic         wb_bdone,
  output logic [2:0]   wb_bdone_slot,
  output logic         lvb_release,
  output logic [1:0]   lvb_release_slot,

  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [111:0] lvl_data,
  output logic         lvl_last,

  output logic         fsl_wr_valid,
  input  logic         fsl_wr_ready,
  output logic [127:0] fsl_wr_data,
  output logic [19:0]  fsl_wr_tile,
  output logic         fsl_wr_last,

  output logic         tsr_valid,
  input  logic         tsr_ready,
  output logic [31:0]  tsr_data,
  output logic         tsr_last,

  input  logic [23:0]  run_in,
  output logic [23:0]  run_out
);

  localparam int QUEUE_DEPTH = 4;
  localparam int LEVEL_ENTRIES = 3;

  // d = min(32767, |q| * qstep) with the sign of q is q * qstep clamped to +-32767.
  // |q| <= 8192 and qstep <= 4095, so 26 bits hold the product.
  function automatic logic [25:0] level_product(input logic [13:0] level, input logic [11:0] qstep);
    logic signed [25:0] product;
    product = $signed(level) * $signed({1'b0, qstep});
    level_product = product;
  endfunction

  function automatic logic [15:0] clamp_product(input logic [25:0] product);
    if ($signed(product) > 26'sd32767) begin
      clamp_product = 16'sd32767;
    end else if ($signed(product) < -26'sd32767) begin
      clamp_product = -16'sd32767;
    end else begin
      clamp_product = product[15:0];
    end
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] old_value, input logic [15:0] delta);
    logic signed [16:0] sum;
    sum = $signed({old_value[15], old_value}) + $signed({delta[15], delta});
    if (sum > 17'sd32767) begin
      saturating_add = 16'h7fff;
    end else if (sum < -17'sd32768) begin
      saturating_add = 16'h8000;
    end else begin
      saturating_add = sum[15:0];
    end
  endfunction

  // Decisions waiting for their context
  // Only tiles that hold a level slot keep their TU bits here, so four entries are enough.
  logic [3:0]  decisions_pending;
  logic [63:0] ts_queue [QUEUE_DEPTH];
  logic [1:0]  ts_write_pointer;
  logic [1:0]  ts_read_pointer;
  logic        take_entry;
  logic        take_tile;
  logic        entry_ready;
  logic        level_free;
  logic        buffer_free;

  assign take_entry = ctx_valid && (decisions_pending != '0) && entry_ready && (ctx_skip || (level_free && buffer_free));
  assign take_tile = take_entry && !ctx_skip;
  assign ctx_pop = take_entry;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      decisions_pending <= '0;
      ts_write_pointer <= '0;
      ts_read_pointer <= '0;
    end else begin
      decisions_pending <= decisions_pending + 4'(dec_valid) - 4'(take_entry);
      if (dec_valid && !dec_skip) begin
        ts_write_pointer <= ts_write_pointer + 2'd1;
      end
      if (take_tile) begin
        ts_read_pointer <= ts_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (dec_valid && !dec_skip) begin
      ts_queue[ts_write_pointer] <= dec_ts;
    end
  end

  // Current tile
  // Rows of two tiles can be in flight at once, so tile number and step sit in a
  // two-entry table indexed by a tag that toggles with every tile.
  logic [63:0] current_ts;
  logic [2:0]  current_bslot;
  logic [1:0]  current_lslot;
  logic        current_tag;
  logic [19:0] tag_tile [2];
  logic [11:0] tag_qstep [2];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      current_tag <= 1'b0;
    end else if (take_tile) begin
      current_tag <= !current_tag;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_tile) begin
      current_ts <= ts_queue[ts_read_pointer];
      current_bslot <= ctx_bslot;
      current_lslot <= ctx_lslot;
      tag_tile[!current_tag] <= ctx_tile;
      tag_qstep[!current_tag] <= ctx_qstep;
    end
  end

  // Level row cursor
  logic       level_busy;
  logic [6:0] level_row;
  logic       level_temporal;
  logic       level_issue;
  logic [1:0] level_credit;

  assign level_temporal = current_ts[level_row[6:1]];
  assign level_issue = level_busy && !(lv_valid && (lv_row[0] == level_row[0])) && (level_credit < 2'(LEVEL_ENTRIES));
  assign level_free = !level_busy || (level_issue && (level_row == 7'd127));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      level_busy <= 1'b0;
      level_row <= '0;
    end else if (take_tile) begin
      level_busy <= 1'b1;
      level_row <= '0;
    end else if (level_issue) begin
      level_row <= level_row + 7'd1;
      if (level_row == 7'd127) begin
        level_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lvb_release <= 1'b0;
    end else begin
      lvb_release <= level_issue && (level_row == 7'd127);
    end
  end

  always_ff @(posedge clk_core) begin
    lvb_release_slot <= current_lslot;
  end

  // Level banks
  // A write from evaluation always wins, and the cursor holds its row while the parities match.
  logic [127:0] intra_rdata [2];
  logic [127:0] temporal_rdata [2];
  logic [7:0]   write_address;
  logic [7:0]   read_address;

  assign write_address = {lv_lslot, lv_row[6:1]};
  assign read_address = {current_lslot, level_row[6:1]};

  for (genvar parity = 0; parity < 2; parity++) begin : gen_parity
    logic write_here;
    logic intra_read;
    logic temporal_read;

    assign write_here = lv_valid && (lv_row[0] == 1'(parity));
    assign intra_read = level_issue && !level_temporal && (level_row[0] == 1'(parity));
    assign temporal_read = level_issue && level_temporal && (level_row[0] == 1'(parity));

    sram_256x128 u_intra (
      .clk   (clk_core),
      .ce    (write_here || intra_read),
      .we    (write_here),
      .addr  (write_here ? write_address : read_address),
      .wdata (lv_intra),
      .rdata (intra_rdata[parity])
    );

    sram_256x128 u_temporal (
      .clk   (clk_core),
      .ce    (write_here || temporal_read),
      .we    (write_here),
      .addr  (write_here ? write_address : read_address),
      .wdata (lv_temporal),
      .rdata (temporal_rdata[parity])
    );
  end

  // Bank read stage
  logic         read_valid;
  logic         read_temporal;
  logic         read_parity;
  logic         read_last;
  logic         read_tag;
  // The upper two bits of each 16-bit field only repeat the level's sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [111:0] read_levels;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= level_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    read_temporal <= level_temporal;
    read_parity <= level_row[0];
    read_last <= (level_row == 7'd127);
    read_tag <= current_tag;
  end

  assign read_row = read_temporal ? temporal_rdata[read_parity] : intra_rdata[read_parity];

  for (genvar lane = 0; lane < 8; lane++) begin : gen_read_levels
    assign read_levels[14*lane +: 14] = read_row[16*lane +: 14];
  end

  // Level queue
  // The multipliers read a head register, so no queue multiplexer sits in front of them.
  // Each lane has its own copy of the step, which keeps the fanout into the multipliers low.
  // Two spare entries behind the head cover the reads still in the bank stage.
  logic         head_valid;
  logic [111:0] head_levels;
  logic         head_temporal;
  logic         head_last;
  logic         head_tag;
  logic [11:0]  head_qstep [8];
  logic [111:0] spare_levels [2];
  logic         spare_temporal [2];
  logic         spare_last [2];
  logic         spare_tag [2];
  logic         spare_write_pointer;
  logic         spare_read_pointer;
  logic [1:0]   spare_count;
  logic         level_pop;
  logic         head_load;
  logic         head_from_spare;
  logic         spare_push;
  logic         spare_pop;

  assign head_load = !head_valid || level_pop;
  assign head_from_spare = (spare_count != '0);
  assign spare_pop = head_load && head_from_spare;
  assign spare_push = read_valid && !(head_load && !head_from_spare);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      spare_write_pointer <= 1'b0;
      spare_read_pointer <= 1'b0;
      spare_count <= '0;
      level_credit <= '0;
    end else begin
      if (head_load) begin
        head_valid <= head_from_spare || read_valid;
      end
      spare_count <= spare_count + 2'(spare_push) - 2'(spare_pop);
      level_credit <= level_credit + 2'(level_issue) - 2'(level_pop);
      if (spare_push) begin
        spare_write_pointer <= !spare_write_pointer;
      end
      if (spare_pop) begin
        spare_read_pointer <= !spare_read_pointer;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_load) begin
      if (head_from_spare) begin
        head_levels <= spare_levels[spare_read_pointer];
        head_temporal <= spare_temporal[spare_read_pointer];
        head_last <= spare_last[spare_read_pointer];
        head_tag <= spare_tag[spare_read_pointer];
        for (int lane = 0; lane < 8; lane++) begin
          head_qstep[lane] <= tag_qstep[spare_tag[spare_read_pointer]];
        end
      end else begin
        head_levels <= read_levels;
        head_temporal <= read_temporal;
        head_last <= read_last;
        head_tag <= read_tag;
        for (int lane = 0; lane < 8; lane++) begin
          head_qstep[lane] <= tag_qstep[read_tag];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (spare_push) begin
      spare_levels[spare_write_pointer] <= read_levels;
      spare_temporal[spare_write_pointer] <= read_temporal;
      spare_last[spare_write_pointer] <= read_last;
      spare_tag[spare_write_pointer] <= read_tag;
    end
  end

  // Old buffer row cursor
  // Intra rows need no read, so the cursor steps over them and runs ahead of the level rows.
  logic       buffer_busy;
  logic [6:0] buffer_row;
  logic       buffer_temporal;
  logic [6:0] buffer_row_next;
  logic       buffer_step;
  logic [2:0] old_credit;
  logic       old_pop;

  assign buffer_row_next = buffer_row + 7'd1;
  assign wb_req = buffer_busy && buffer_temporal && (old_credit < 3'(QUEUE_DEPTH));
  assign wb_bslot = current_bslot;
  assign wb_row = buffer_row;
  assign buffer_step = buffer_busy && (!buffer_temporal || (wb_req && wb_grant));
  assign buffer_free = !buffer_busy || (buffer_step && (buffer_row == 7'd127));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      buffer_busy <= 1'b0;
      buffer_row <= '0;
    end else if (take_tile) begin
      buffer_busy <= 1'b1;
      buffer_row <= '0;
    end else if (buffer_step) begin
      buffer_row <= buffer_row_next;
      if (buffer_row == 7'd127) begin
        buffer_busy <= 1'b0;
      end
    end
  end

  // TU bit of the cursor's row, kept in a register so that the request leaves a flop
  always_ff @(posedge clk_core) begin
    if (take_tile) begin
      buffer_temporal <= ts_queue[ts_read_pointer][0];
    end else if (buffer_step) begin
      buffer_temporal <= current_ts[buffer_row_next[6:1]];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wb_bdone <= 1'b0;
    end else begin
      wb_bdone <= buffer_step && (buffer_row == 7'd127);
    end
  end

  always_ff @(posedge clk_core) begin
    wb_bdone_slot <= current_bslot;
  end

  // Old row queue
  logic         old_arrive;
  logic [127:0] old_queue [QUEUE_DEPTH];
  logic [1:0]   old_write_pointer;
  logic [1:0]   old_read_pointer;
  logic [2:0]   old_count;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      old_arrive <= 1'b0;
      old_write_pointer <= '0;
      old_read_pointer <= '0;
      old_count <= '0;
      old_credit <= '0;
    end else begin
      old_arrive <= wb_req && wb_grant;
      old_count <= old_count + 3'(old_arrive) - 3'(old_pop);
      old_credit <= old_credit + 3'(wb_req && wb_grant) - 3'(old_pop);
      if (old_arrive) begin
        old_write_pointer <= old_write_pointer + 2'd1;
      end
      if (old_pop) begin
        old_read_pointer <= old_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (old_arrive) begin
      old_queue[old_write_pointer] <= wb_old;
    end
  end

  // Product stage
  logic         rebuild_valid;
  logic [111:0] rebuild_levels;
  logic [25:0]  rebuild_product [8];
  logic         rebuild_temporal;
  logic         rebuild_last;
  logic         rebuild_tag;
  logic         rebuild_move;

  assign level_pop = head_valid && (!rebuild_valid || rebuild_move);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rebuild_valid <= 1'b0;
    end else if (level_pop) begin
      rebuild_valid <= 1'b1;
    end else if (rebuild_move) begin
      rebuild_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (level_pop) begin
      rebuild_levels <= head_levels;
      rebuild_temporal <= head_temporal;
      rebuild_last <= head_last;
      rebuild_tag <= head_tag;
      for (int lane = 0; lane < 8; lane++) begin
        rebuild_product[lane] <= level_product(head_levels[14*lane +: 14], head_qstep[lane]);
      end
    end
  end

  // New buffer row
  logic         lvl_skid_valid;
  logic         fsl_skid_valid;
  logic [127:0] old_row;
  logic [127:0] new_row;
  logic [19:0]  new_tile;

  assign rebuild_move = rebuild_valid && !lvl_skid_valid && !fsl_skid_valid && (!rebuild_temporal || (old_count != '0));
  assign old_pop = rebuild_move && rebuild_temporal;
  assign old_row = old_queue[old_read_pointer];
  assign new_tile = tag_tile[rebuild_tag];

  for (genvar lane = 0; lane < 8; lane++) begin : gen_new_row
    logic [15:0] dq;

    assign dq = clamp_product(rebuild_product[lane]);
    assign new_row[16*lane +: 16] = rebuild_temporal ? saturating_add(old_row[16*lane +: 16], dq) : dq;
  end

  // Level beat output
  logic [111:0] lvl_skid_data;
  logic         lvl_skid_last;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lvl_valid <= 1'b0;
      lvl_skid_valid <= 1'b0;
    end else if (!lvl_valid || lvl_ready) begin
      lvl_valid <= lvl_skid_valid || rebuild_move;
      lvl_skid_valid <= 1'b0;
    end else if (rebuild_move) begin
      lvl_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!lvl_valid || lvl_ready) begin
      if (lvl_skid_valid) begin
        lvl_data <= lvl_skid_data;
      end else if (rebuild_move) begin
        lvl_data <= rebuild_levels;
      end
    end else if (rebuild_move) begin
      lvl_skid_data <= rebuild_levels;
    end
  end

  // The last flag is a control output, so it leaves reset known.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lvl_last <= 1'b0;
      lvl_skid_last <= 1'b0;
    end else if (!lvl_valid || lvl_ready) begin
      if (lvl_skid_valid) begin
        lvl_last <= lvl_skid_last;
      end else if (rebuild_move) begin
        lvl_last <= rebuild_last;
      end
    end else if (rebuild_move) begin
      lvl_skid_last <= rebuild_last;
    end
  end

  // Buffer row output
  logic [127:0] fsl_skid_data;
  logic [19:0]  fsl_skid_tile;
  logic         fsl_skid_last;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      fsl_wr_valid <= 1'b0;
      fsl_skid_valid <= 1'b0;
    end else if (!fsl_wr_valid || fsl_wr_ready) begin
      fsl_wr_valid <= fsl_skid_valid || rebuild_move;
      fsl_skid_valid <= 1'b0;
    end else if (rebuild_move) begin
      fsl_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!fsl_wr_valid || fsl_wr_ready) begin
      if (fsl_skid_valid) begin
        fsl_wr_data <= fsl_skid_data;
        fsl_wr_tile <= fsl_skid_tile;
      end else if (rebuild_move) begin
        fsl_wr_data <= new_row;
        fsl_wr_tile <= new_tile;
      end
    end else if (rebuild_move) begin
      fsl_skid_data <= new_row;
      fsl_skid_tile <= new_tile;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      fsl_wr_last <= 1'b0;
      fsl_skid_last <= 1'b0;
    end else if (!fsl_wr_valid || fsl_wr_ready) begin
      if (fsl_skid_valid) begin
        fsl_wr_last <= fsl_skid_last;
      end else if (rebuild_move) begin
        fsl_wr_last <= rebuild_last;
      end
    end else if (rebuild_move) begin
      fsl_skid_last <= rebuild_last;
    end
  end

  // Temporal-signal coder
  slice_tsr_rlc u_tsr_rlc (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .entry_valid (take_entry),
    .entry_ready (entry_ready),
    .entry_skip  (ctx_skip),
    .entry_lop   (ctx_lop),
    .entry_ts    (ts_queue[ts_read_pointer]),
    .run_in      (run_in),
    .run_out     (run_out),
    .tsr_valid   (tsr_valid),
    .tsr_ready   (tsr_ready),
    .tsr_data    (tsr_data),
    .tsr_last    (tsr_last)
  );

endmodule
