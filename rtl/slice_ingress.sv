// Ingress of one slice. Each beat is taken into a plain input register,
// waits in a two-entry skid buffer if it cannot leave at once, and is counted
// into a 128-beat tile with its markers checked. A tile starts when buffer
// control has its slot and the level slot, the refresh-flag queue and the
// context FIFO have room, and its beats then leave one a cycle as buffer
// control grants the read of each old row. Header fields go to the context
// FIFO for writeback, and the prefetch hints go to buffer control.
module slice_ingress (
  input  logic         clk,
  input  logic         rst_core_n,
  output logic         rst_n,

  // beat port
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [159:0] ing_data,
  input  logic [68:0]  ing_param,
  output logic         err_frame,

  // buffer control
  output logic         start_req,
  output logic [19:0]  start_tile,
  output logic         start_take,
  input  logic         start_ready,
  input  logic [2:0]   start_slot,
  output logic         hint1_load,
  output logic         hint1_valid,
  output logic [19:0]  hint1_tile,
  output logic         hint2_load,
  output logic         hint2_valid,
  output logic [19:0]  hint2_tile,
  output logic         eval_req,
  output logic [6:0]   eval_row,
  input  logic         eval_grant,

  // entries to buffer read
  output logic         issue_valid,
  output logic         issue_skip,
  output logic [6:0]   issue_row,
  output logic [127:0] issue_coef,
  output logic [68:0]  tile_param,
  output logic         tile_force,
  output logic         tile_fop,
  output logic         tile_lop,
  output logic [1:0]   tile_lslot,

  // level slots and refresh-flag room
  input  logic         lvb_release,
  input  logic [1:0]   lvb_release_slot,
  input  logic         rfr_room,

  // context FIFO to writeback
  output logic         ctx_valid,
  output logic [19:0]  ctx_tile,
  output logic [2:0]   ctx_bslot,
  output logic [1:0]   ctx_lslot,
  output logic [11:0]  ctx_qstep,
  output logic         ctx_skip,
  output logic         ctx_lop,
  input  logic         ctx_pop
);

  // Core reset register
  always_ff @(posedge clk)
    rst_n <= rst_core_n;

  // Input register
  // Ports load plain flops. A beat sampled here was taken if ing_ready was
  // high in the same cycle, which ready_prev remembers.
  logic         in_valid_q;
  logic [228:0] in_beat;
  logic         ready_prev;
  logic         in_taken;

  always_ff @(posedge clk) begin
    in_valid_q <= ing_valid;
    in_beat    <= {ing_param, ing_data};
  end

  assign in_taken = in_valid_q && ready_prev;

  // Skid buffer
  // A beat that cannot leave in the cycle after it was taken waits here.
  // Ready is set for the next cycle assuming that the beat of this cycle
  // arrives and that nothing leaves, so two entries keep the full rate.
  logic [228:0] skid_entry [2];
  logic         skid_wptr;
  logic         skid_rptr;
  logic [1:0]   skid_count;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;
  logic         in_pop;

  assign skid_pop        = in_pop && skid_count != 2'd0;
  assign skid_push       = in_taken && !(in_pop && skid_count == 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (skid_push)
      skid_entry[skid_wptr] <= in_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_wptr  <= 1'b0;
      skid_rptr  <= 1'b0;
      skid_count <= 2'd0;
      ing_ready  <= 1'b0;
      ready_prev <= 1'b0;
    end else begin
      skid_wptr  <= skid_wptr ^ skid_push;
      skid_rptr  <= skid_rptr ^ skid_pop;
      skid_count <= skid_count_next;
      ing_ready  <= {1'b0, skid_count_next} + {2'd0, ing_ready} <= 3'd1;
      ready_prev <= ing_ready;
    end
  end

  // Head beat fields
  logic         head_valid;
  logic [228:0] head;
  logic [31:0]  head_sb;
  logic [68:0]  head_param;
  logic         head_first;
  logic         head_last;
  logic         head_skip;

  assign head_valid = skid_count != 2'd0 || in_taken;
  assign head       = (skid_count != 2'd0) ? skid_entry[skid_rptr] : in_beat;
  assign head_sb    = head[159:128];
  assign head_param = head[228:160];
  assign head_first = head_sb[31];
  assign head_last  = head_sb[30];
  assign head_skip  = head_sb[29];

  // Tile framing
  logic       in_tile;
  logic [6:0] row;
  logic [1:0] tile_count;
  logic [3:0] lslot_busy;
  logic [2:0] tile_bslot;
  logic [19:0] tile_number;

  logic       ctx_space;
  logic       start_ok;
  logic       discard;
  logic       skip_issue;
  logic       beat_issue;
  logic       beat_error;

  assign start_req   = !in_tile && head_valid && head_first && !head_skip;
  assign start_tile  = head_sb[19:0];
  assign start_ok    = !lslot_busy[tile_count] && rfr_room && ctx_space;
  assign start_take  = start_req && start_ready && start_ok;

  assign discard     = !in_tile && head_valid && !head_first;
  assign skip_issue  = !in_tile && head_valid && head_first && head_skip && rfr_room && ctx_space;

  assign eval_req    = in_tile && head_valid;
  assign eval_row    = row;
  assign beat_issue  = eval_req && eval_grant;

  assign beat_error  = (head_first && row != 7'd0)
                    || (head_last != (row == 7'd127));

  assign in_pop      = discard || skip_issue || beat_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tile    <= 1'b0;
      row        <= 7'd0;
      tile_count <= 2'd0;
      lslot_busy <= 4'd0;
      err_frame  <= 1'b0;
    end else begin
      if (start_take) begin
        in_tile                <= 1'b1;
        row                    <= 7'd0;
        tile_count             <= tile_count + 2'd1;
        lslot_busy[tile_count] <= 1'b1;
      end else if (beat_issue) begin
        row <= row + 7'd1;
        if (row == 7'd127)
          in_tile <= 1'b0;
      end

      if (lvb_release)
        lslot_busy[lvb_release_slot] <= 1'b0;

      err_frame <= discard
                || (skip_issue && !head_last)
                || (beat_issue && beat_error);
    end
  end

  // Tile fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_param  <= '0;
      tile_force  <= 1'b0;
      tile_fop    <= 1'b0;
      tile_lop    <= 1'b0;
      tile_lslot  <= 2'd0;
      tile_bslot  <= 3'd0;
      tile_number <= 20'd0;
    end else begin
      if (start_take) begin
        tile_param  <= head_param;
        tile_lslot  <= tile_count;
        tile_bslot  <= start_slot;
        tile_number <= head_sb[19:0];
      end

      if (skip_issue) begin
        tile_param <= head_param;
        tile_force <= head_param[68];
        tile_fop   <= head_sb[19];
        tile_lop   <= head_sb[18];
      end

      if (beat_issue && row == 7'd1) begin
        tile_force <= head_sb[26] || tile_param[68];
        tile_fop   <= head_sb[28];
        tile_lop   <= head_sb[27];
      end
    end
  end

  // Hints from beats 1 and 2
  assign hint1_load  = beat_issue && row == 7'd1;
  assign hint1_valid = head_sb[29];
  assign hint1_tile  = head_sb[19:0];
  assign hint2_load  = beat_issue && row == 7'd2;
  assign hint2_valid = head_sb[29];
  assign hint2_tile  = head_sb[19:0];

  // Entries to buffer read
  assign issue_valid = skip_issue || beat_issue;
  assign issue_skip  = skip_issue;
  assign issue_row   = row;
  assign issue_coef  = head[127:0];

  // Context FIFO, pushed at a tile's beat 1 or at a skip marker
  localparam int CTX_DEPTH = 8;

  logic [38:0] ctx_entry [CTX_DEPTH];
  logic [2:0]  ctx_wptr;
  logic [2:0]  ctx_rptr;
  logic [3:0]  ctx_count;
  logic        ctx_push;
  logic [38:0] ctx_data;
  logic        ctx_take;

  assign ctx_space = ctx_count != 4'(CTX_DEPTH);
  assign ctx_push  = skip_issue || (beat_issue && row == 7'd1);
  assign ctx_take  = ctx_pop && ctx_valid;

  always_comb begin
    if (skip_issue)
      ctx_data = {20'd0, 3'd0, 2'd0, head_param[11:0], 1'b1, head_sb[18]};
    else
      ctx_data = {tile_number, tile_bslot, tile_lslot, tile_param[11:0], 1'b0, head_sb[27]};
  end

  always_ff @(posedge clk) begin
    if (ctx_push)
      ctx_entry[ctx_wptr] <= ctx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_wptr  <= 3'd0;
      ctx_rptr  <= 3'd0;
      ctx_count <= 4'd0;
    end else begin
      ctx_wptr  <= ctx_wptr + {2'd0, ctx_push};
      ctx_rptr  <= ctx_rptr + {2'd0, ctx_take};
      ctx_count <= ctx_count + {3'd0, ctx_push} - {3'd0, ctx_take};
    end
  end

  assign ctx_valid = ctx_count != 4'd0;
  assign {ctx_tile, ctx_bslot, ctx_lslot, ctx_qstep, ctx_skip, ctx_lop} = ctx_entry[ctx_rptr];

endmodule
