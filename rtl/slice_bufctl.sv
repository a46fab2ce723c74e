// Buffer control of one slice, with six tile slots over three SRAM pairs.
// Hinted and started tiles take slots in tile order, and each slot is fetched
// in that order once no other slot holds its tile, then evaluated, read again
// by writeback and freed by its landed report. Row r of slot s sits at address
// a = 128 s + r, which is pair a mod 3 at SRAM row a div 3. Each pair serves
// the fetch write first, the evaluation read second and the writeback read last.
module slice_bufctl (
  input  logic         clk,
  input  logic         rst_n,

  // tile start and hints from ingress
  input  logic         start_req,
  input  logic [19:0]  start_tile,
  input  logic         start_take,
  output logic         start_ready,
  output logic [2:0]   start_slot,
  input  logic         hint1_load,
  input  logic         hint1_valid,
  input  logic [19:0]  hint1_tile,
  input  logic         hint2_load,
  input  logic         hint2_valid,
  input  logic [19:0]  hint2_tile,

  // evaluation read
  input  logic         eval_req,
  input  logic [6:0]   eval_row,
  output logic         eval_grant,
  output logic [1:0]   eval_pair,

  // writeback read
  input  logic         wb_req,
  input  logic [2:0]   wb_bslot,
  input  logic [6:0]   wb_row,
  output logic         wb_grant,
  output logic [127:0] wb_old,
  input  logic         wb_bdone,
  input  logic [2:0]   wb_bdone_slot,

  // read data of the three pairs
  output logic [2:0][127:0] pair_rdata,

  // frame-store exchange
  output logic         fsl_fetch_valid,
  input  logic         fsl_fetch_ready,
  output logic [19:0]  fsl_fetch_tile,
  input  logic         fsl_rd_valid,
  input  logic [127:0] fsl_rd_data,
  input  logic         fsl_landed
);

  localparam int SLOTS = 6;

  // Slot base addresses are elaboration constants.
  function automatic logic [1:0] base_pair(input int slot);
    return 2'((128 * slot) % 3);
  endfunction

  function automatic logic [7:0] base_row(input int slot);
    return 8'((128 * slot) / 3);
  endfunction

  // Row r of a tile as {r div 3, r mod 3}
  typedef logic [127:0][7:0] row_table_t;

  function automatic row_table_t make_row_table();
    row_table_t table_out;
    for (int r = 0; r < 128; r++)
      table_out[r] = {6'(r / 3), 2'(r % 3)};
    return table_out;
  endfunction

  localparam logic [1:0] BASE_PAIR [SLOTS] = '{base_pair(0), base_pair(1), base_pair(2),
                                                base_pair(3), base_pair(4), base_pair(5)};
  localparam logic [7:0] BASE_ROW [SLOTS] = '{base_row(0), base_row(1), base_row(2),
                                               base_row(3), base_row(4), base_row(5)};

  localparam row_table_t ROW_TABLE = make_row_table();

  // Port registers
  logic         fetch_taken;
  logic         rd_valid_q;
  logic [127:0] rd_data_q;
  logic         landed_q;

  always_ff @(posedge clk) begin
    rd_valid_q    <= fsl_rd_valid;
    rd_data_q     <= fsl_rd_data;
    landed_q      <= fsl_landed;
  end

  // Slot state
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_issued;
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_orphan;
  logic [SLOTS-1:0] slot_bdone;
  logic [SLOTS-1:0] slot_landed;
  logic [19:0]      slot_tile [SLOTS];

  // Hint queue: the next two tile instances expected at ingress
  logic [1:0]  hint_valid;
  logic [1:0]  hint_alloc;
  logic [19:0] hint_tile [2];
  logic [2:0]  hint_slot [2];

  // Slot queues: waiting for fetch, receiving rows, waiting for landed
  logic [2:0] fetch_queue [8];
  logic [2:0] fetch_head;
  logic [2:0] fetch_tail;
  logic [3:0] fetch_count;
  logic [2:0] read_queue [8];
  logic [2:0] read_head;
  logic [2:0] read_tail;
  logic [3:0] read_count;
  logic [2:0] land_queue [8];
  logic [2:0] land_head;
  logic [2:0] land_tail;
  logic [3:0] land_count;

  // Stream counters
  logic [6:0] fetch_row;
  logic [2:0] eval_slot;
  logic [7:0] eval_srow;
  logic [1:0] wb_pair_q;

  // Tile start lookup
  logic start_match;

  assign start_match = hint_valid[0] && hint_tile[0] == start_tile;
  assign start_ready = start_match && hint_alloc[0];
  assign start_slot  = hint_slot[0];

  // Hint queue operations
  logic       flush_all;
  logic       push_first;
  logic       push_second;
  logic       pop_first;
  logic       queue_change;
  logic [19:0] push_tile;

  always_comb begin
    flush_all   = 1'b0;
    push_first  = 1'b0;
    push_second = 1'b0;
    pop_first   = 1'b0;
    push_tile   = hint1_tile;

    if (start_take) begin
      pop_first = 1'b1;
    end else if (start_req && !start_match) begin
      flush_all  = 1'b1;
      push_first = 1'b1;
      push_tile  = start_tile;
    end else if (hint1_load) begin
      if (!hint1_valid) begin
        flush_all = 1'b1;
      end else if (!(hint_valid[0] && hint_tile[0] == hint1_tile)) begin
        flush_all  = 1'b1;
        push_first = 1'b1;
      end
    end else if (hint2_load) begin
      if (hint2_valid && hint_valid[0] && !(hint_valid[1] && hint_tile[1] == hint2_tile)) begin
        push_second = 1'b1;
      end
    end

    queue_change = flush_all || push_first || push_second || pop_first;
  end

  // Beat 2 finds the second entry empty
  // The tile start clears it and beat 1 leaves it empty, so beat 2 pushes with
  // no flush. A push over an allocated entry would keep its slot busy for good.
  always_ff @(posedge clk)
    if (rst_n && hint2_load)
      assert (!hint_valid[1])
        else $error("hint 2 loaded over the second hint entry, tile %0d", hint_tile[1]);

  // Free slot choice, preferring the pair that this tile's turn calls for
  logic [1:0]       alloc_turn;
  logic [SLOTS-1:0] free_mask;
  logic [SLOTS-1:0] preferred_mask;
  logic             any_free;
  logic [2:0]       free_slot;
  logic             alloc_first;
  logic             alloc_second;
  logic             alloc_now;

  always_comb begin
    free_mask = ~slot_busy;
    for (int s = 0; s < SLOTS; s++)
      preferred_mask[s] = free_mask[s] && BASE_PAIR[s] == alloc_turn;
    any_free  = |free_mask;
    free_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (free_mask[s])
        free_slot = 3'(s);
    for (int s = SLOTS - 1; s >= 0; s--)
      if (preferred_mask[s])
        free_slot = 3'(s);
  end

  assign alloc_first  = hint_valid[0] && !hint_alloc[0];
  assign alloc_second = hint_valid[1] && !hint_alloc[1] && hint_alloc[0];
  assign alloc_now    = !queue_change && any_free && (alloc_first || alloc_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_valid <= '0;
      hint_alloc <= '0;
      alloc_turn <= 2'd0;
    end else begin
      if (alloc_now) begin
        if (alloc_first) begin
          hint_alloc[0] <= 1'b1;
          hint_slot[0]  <= free_slot;
        end else begin
          hint_alloc[1] <= 1'b1;
          hint_slot[1]  <= free_slot;
        end
        alloc_turn <= (alloc_turn == 2'd2) ? 2'd0 : alloc_turn + 2'd1;
      end

      if (pop_first) begin
        hint_valid[0] <= hint_valid[1];
        hint_alloc[0] <= hint_alloc[1];
        hint_tile[0]  <= hint_tile[1];
        hint_slot[0]  <= hint_slot[1];
        hint_valid[1] <= 1'b0;
        hint_alloc[1] <= 1'b0;
      end

      if (flush_all) begin
        hint_valid <= '0;
        hint_alloc <= '0;
      end

      if (push_first) begin
        hint_valid[0] <= 1'b1;
        hint_alloc[0] <= 1'b0;
        hint_tile[0]  <= push_tile;
      end

      if (push_second) begin
        hint_valid[1] <= 1'b1;
        hint_alloc[1] <= 1'b0;
        hint_tile[1]  <= hint2_tile;
      end
    end
  end

  // Fetch requests, oldest allocated slot first
  // The stale-tile compare is registered and used only while the head slot is
  // the one it was computed for. A slot becomes a holder only when its own
  // request is accepted, and that also moves the head.
  logic [2:0]       fetch_slot;
  logic [SLOTS-1:0] holder_mask;
  logic             held_q;
  logic             held_valid_q;
  logic [2:0]       held_slot_q;
  logic             fetch_idle;
  logic             fetch_drop;
  logic             fetch_launch;
  logic             fetch_accept;

  assign fetch_slot = fetch_queue[fetch_head];

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      holder_mask[s] = slot_busy[s] && slot_issued[s] && slot_tile[s] == slot_tile[fetch_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= fetch_count != 4'd0;
    end
    held_q      <= |holder_mask;
    held_slot_q <= fetch_slot;
  end

  assign fetch_idle   = !fsl_fetch_valid && !fetch_taken && fetch_count != 4'd0;
  assign fetch_drop   = fetch_idle && slot_orphan[fetch_slot];
  assign fetch_launch = fetch_idle && !slot_orphan[fetch_slot]
                     && held_valid_q && held_slot_q == fetch_slot && !held_q;
  assign fetch_accept = fetch_taken;

  // The request is held until ready. The handshake is registered and the
  // queues move a cycle later, so no new request starts in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fsl_fetch_valid <= 1'b0;
      fsl_fetch_tile  <= 20'd0;
      fetch_taken     <= 1'b0;
    end else begin
      fetch_taken <= fsl_fetch_valid && fsl_fetch_ready;
      if (fsl_fetch_valid) begin
        fsl_fetch_valid <= !fsl_fetch_ready;
      end else if (fetch_launch) begin
        fsl_fetch_valid <= 1'b1;
        fsl_fetch_tile  <= slot_tile[fetch_slot];
      end
    end
  end

  // Fetched rows land in the oldest issued slot
  // The pair and SRAM row of the next fetched row are kept ready in
  // registers, loaded with the base of the slot that comes next in the queue.
  logic [2:0] read_slot;
  logic [2:0] read_next_slot;
  logic       fetch_write;
  logic [1:0] fetch_pair;
  logic [7:0] fetch_srow;
  logic       fetch_slot_done;

  assign read_slot       = read_queue[read_head];
  assign read_next_slot  = read_queue[read_head + 3'd1];
  assign fetch_write     = rd_valid_q && read_count != 4'd0;
  assign fetch_slot_done = fetch_write && fetch_row == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_row <= 7'd0;
    end else if (fetch_write) begin
      fetch_row <= fetch_row + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_accept && (read_count == 4'd0 || (read_count == 4'd1 && fetch_slot_done))) begin
      fetch_pair <= BASE_PAIR[fetch_slot];
      fetch_srow <= BASE_ROW[fetch_slot];
    end else if (fetch_slot_done) begin
      fetch_pair <= BASE_PAIR[read_next_slot];
      fetch_srow <= BASE_ROW[read_next_slot];
    end else if (fetch_write) begin
      fetch_pair <= (fetch_pair == 2'd2) ? 2'd0 : fetch_pair + 2'd1;
      fetch_srow <= (fetch_pair == 2'd2) ? fetch_srow + 8'd1 : fetch_srow;
    end
  end

  // Evaluation read
  logic eval_present;

  assign eval_present = slot_full[eval_slot]
                     || (read_count != 4'd0 && read_slot == eval_slot && fetch_row > eval_row);
  assign eval_grant   = eval_req && eval_present && !(fetch_write && fetch_pair == eval_pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_slot <= 3'd0;
      eval_pair <= 2'd0;
      eval_srow <= 8'd0;
    end else if (start_take) begin
      eval_slot <= hint_slot[0];
      eval_pair <= BASE_PAIR[hint_slot[0]];
      eval_srow <= BASE_ROW[hint_slot[0]];
    end else if (eval_grant) begin
      eval_pair <= (eval_pair == 2'd2) ? 2'd0 : eval_pair + 2'd1;
      eval_srow <= (eval_pair == 2'd2) ? eval_srow + 8'd1 : eval_srow;
    end
  end

  // Writeback read. Its rows are not sequential, so the address is looked
  // up: row r = 3 q + m gives pair (base + m) mod 3 and SRAM row base + q.
  logic [7:0] wb_split;
  logic [2:0] wb_offset;
  logic [1:0] wb_pair;
  logic [7:0] wb_srow;

  assign wb_split  = ROW_TABLE[wb_row];
  assign wb_offset = {1'b0, BASE_PAIR[wb_bslot]} + {1'b0, wb_split[1:0]};
  assign wb_pair   = (wb_offset >= 3'd3) ? 2'(wb_offset - 3'd3) : wb_offset[1:0];
  assign wb_srow   = BASE_ROW[wb_bslot] + {2'b00, wb_split[7:2]} + {7'd0, wb_offset >= 3'd3};
  assign wb_grant  = wb_req
                  && !(fetch_write && fetch_pair == wb_pair)
                  && !(eval_grant && eval_pair == wb_pair);

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_pair_q <= 2'd0;
    else if (wb_grant)
      wb_pair_q <= wb_pair;
  end

  assign wb_old = pair_rdata[wb_pair_q];

  // Pair access
  logic [2:0] pair_ce;
  logic [2:0] pair_we;
  logic [7:0] pair_addr [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      pair_we[p] = fetch_write && fetch_pair == 2'(p);
      pair_ce[p] = pair_we[p]
                || (eval_grant && eval_pair == 2'(p))
                || (wb_grant && wb_pair == 2'(p));
      if (pair_we[p])
        pair_addr[p] = fetch_srow;
      else if (eval_grant && eval_pair == 2'(p))
        pair_addr[p] = eval_srow;
      else
        pair_addr[p] = wb_srow;
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (pair_ce[p]),
        .we    (pair_we[p]),
        .addr  (pair_addr[p]),
        .wdata (rd_data_q[64*h +: 64]),
        .rdata (pair_rdata[p][64*h +: 64])
      );
    end
  end

  // Slot allocation, queues and release
  logic [SLOTS-1:0] orphan_set;
  logic [SLOTS-1:0] release_mask;
  logic [2:0]       land_slot;

  assign land_slot = land_queue[land_head];

  always_comb begin
    orphan_set = '0;
    for (int e = 0; e < 2; e++)
      if (hint_valid[e] && hint_alloc[e] && flush_all)
        orphan_set[hint_slot[e]] = 1'b1;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      release_mask[s] = slot_busy[s]
                     && ((slot_bdone[s] && slot_landed[s])
                      || (slot_orphan[s] && slot_full[s])
                      || (fetch_drop && fetch_slot == 3'(s)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy   <= '0;
      fetch_head  <= 3'd0;
      fetch_tail  <= 3'd0;
      fetch_count <= 4'd0;
      read_head   <= 3'd0;
      read_tail   <= 3'd0;
      read_count  <= 4'd0;
      land_head   <= 3'd0;
      land_tail   <= 3'd0;
      land_count  <= 4'd0;
    end else begin
      slot_busy   <= slot_busy & ~release_mask;
      slot_orphan <= slot_orphan | orphan_set;

      if (alloc_now) begin
        slot_busy[free_slot]   <= 1'b1;
        slot_tile[free_slot]   <= alloc_first ? hint_tile[0] : hint_tile[1];
        slot_issued[free_slot] <= 1'b0;
        slot_full[free_slot]   <= 1'b0;
        slot_orphan[free_slot] <= 1'b0;
        slot_bdone[free_slot]  <= 1'b0;
        slot_landed[free_slot] <= 1'b0;
        fetch_queue[fetch_tail] <= free_slot;
        fetch_tail              <= fetch_tail + 3'd1;
      end
      fetch_count <= fetch_count + {3'd0, alloc_now} - {3'd0, fetch_drop || fetch_accept};

      if (fetch_drop || fetch_accept)
        fetch_head <= fetch_head + 3'd1;

      if (fetch_accept) begin
        slot_issued[fetch_slot] <= 1'b1;
        read_queue[read_tail]   <= fetch_slot;
        read_tail               <= read_tail + 3'd1;
      end
      read_count <= read_count + {3'd0, fetch_accept} - {3'd0, fetch_slot_done};

      if (fetch_slot_done) begin
        slot_full[read_slot] <= 1'b1;
        read_head            <= read_head + 3'd1;
      end

      if (start_take) begin
        land_queue[land_tail] <= hint_slot[0];
        land_tail             <= land_tail + 3'd1;
      end
      if (landed_q && land_count != 4'd0) begin
        slot_landed[land_slot] <= 1'b1;
        land_head              <= land_head + 3'd1;
      end
      land_count <= land_count + {3'd0, start_take} - {3'd0, landed_q && land_count != 4'd0};

      if (wb_bdone)
        slot_bdone[wb_bdone_slot] <= 1'b1;
    end
  end

endmodule
