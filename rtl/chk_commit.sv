// ----------------------------------------------------------------------
// chk_commit.sv   Commit unit: segment table, walk and decisions
// ----------------------------------------------------------------------

module chk_commit #(
  parameter int ENGINES   = 4,
  parameter int LIST      = 80,
  parameter int TABLE     = 8,
  parameter int CUT_DEPTH = 32,
  parameter int GROUPS    = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // engine lists
  input  logic [ENGINES-1:0]         lst_valid,
  input  logic [ENGINES-1:0][13:0]   lst_offset,
  input  logic [ENGINES-1:0]         lst_cut,
  input  logic [ENGINES-1:0]         lst_hit,
  input  logic [ENGINES-1:0]         lst_strict,
  input  logic [ENGINES-1:0]         lst_end,
  input  logic [ENGINES-1:0]         lst_overflow,

  // engine decisions
  output logic [ENGINES-1:0]         cmt_accept,
  output logic [ENGINES-1:0]         cmt_rerun,
  output logic [ENGINES-1:0][13:0]   cmt_start,
  output logic [ENGINES-1:0][14:0]   cmt_length,
  output logic [ENGINES-1:0]         cmt_free,

  // segment table push from the dispatch
  input  logic                       tab_push,
  input  logic [$clog2(ENGINES)-1:0] tab_engine,
  input  logic                       tab_obj_first,
  output logic                       tab_full,

  // cut FIFO to the emit unit
  output logic                       cut_valid,
  input  logic                       cut_ready,
  output logic [13:0]                cut_offset,
  output logic                       cut_end
);

  localparam int EW         = $clog2(ENGINES);
  localparam int TW         = $clog2(TABLE);
  localparam int CW         = $clog2(CUT_DEPTH);
  localparam int STEPS      = 4;
  localparam int ROUND_TRIP = 7;

  // ------------------------------------------------------------------
  // List input registers
  // ------------------------------------------------------------------

  logic [ENGINES-1:0]       in_valid;
  logic [ENGINES-1:0][13:0] in_offset;
  logic [ENGINES-1:0]       in_cut;
  logic [ENGINES-1:0]       in_hit;
  logic [ENGINES-1:0]       in_strict;
  logic [ENGINES-1:0]       in_end;
  logic [ENGINES-1:0]       in_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= lst_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_offset   <= lst_offset;
    in_cut      <= lst_cut;
    in_hit      <= lst_hit;
    in_strict   <= lst_strict;
    in_end      <= lst_end;
    in_overflow <= lst_overflow;
  end

  // ------------------------------------------------------------------
  // List buffers
  // ------------------------------------------------------------------

  logic [ENGINES-1:0]                 list_clear;
  logic [ENGINES-1:0]                 list_clear_flags;
  logic [ENGINES-1:0]                 list_done;
  logic [ENGINES-1:0]                 list_overflow;
  logic [ENGINES-1:0]                 list_obj_last;
  logic [ENGINES-1:0][13:0]           list_seg_last;
  logic [ENGINES-1:0][13:0]           list_last_hit;
  logic [ENGINES-1:0][LIST-1:0][13:0] list_offset;
  logic [ENGINES-1:0][LIST-1:0]       list_cut;
  logic [ENGINES-1:0][LIST-1:0]       list_hit;
  logic [ENGINES-1:0][LIST-1:0]       list_strict;
  logic [ENGINES-1:0][LIST-1:0][14:0] list_next_strict;
  logic [ENGINES-1:0][LIST-1:0][14:0] list_next_hit;
  logic [ENGINES-1:0][LIST-1:0][13:0] list_next_cut;

  for (genvar e = 0; e < ENGINES; e++) begin : g_list
    chk_commit_list #(
      .DEPTH          (LIST)
    ) u_list (
      .clk            (clk),
      .rst_n          (rst_n),
      .entry_valid    (in_valid[e]),
      .entry_offset   (in_offset[e]),
      .entry_cut      (in_cut[e]),
      .entry_hit      (in_hit[e]),
      .entry_strict   (in_strict[e]),
      .entry_end      (in_end[e]),
      .entry_overflow (in_overflow[e]),
      .clear          (list_clear[e]),
      .clear_flags    (list_clear_flags[e]),
      .done           (list_done[e]),
      .overflow       (list_overflow[e]),
      .obj_last       (list_obj_last[e]),
      .seg_last       (list_seg_last[e]),
      .last_hit       (list_last_hit[e]),
      .offset         (list_offset[e]),
      .cut            (list_cut[e]),
      .hit            (list_hit[e]),
      .strict         (list_strict[e]),
      .next_strict    (list_next_strict[e]),
      .next_hit       (list_next_hit[e]),
      .next_cut       (list_next_cut[e])
    );
  end

  // ------------------------------------------------------------------
  // Segment table
  // ------------------------------------------------------------------

  logic [TABLE-1:0][EW-1:0] table_engine;
  logic [TABLE-1:0]         table_first;
  logic [TABLE-1:0]         table_refused;
  logic [TW-1:0]            table_head;
  logic [TW-1:0]            table_tail;
  logic [TW:0]              table_count;
  logic [TW:0]              table_count_next;
  logic                     table_pop;
  logic                     table_refuse;
  logic [EW-1:0]            head_engine;
  logic                     head_first;
  logic                     head_refused;

  assign head_engine  = table_engine[table_head];
  assign head_first   = table_first[table_head];
  assign head_refused = table_refused[table_head];

  assign table_count_next = table_count + (TW+1)'(tab_push) - (TW+1)'(table_pop);

  always_ff @(posedge clk) begin
    if (tab_push) begin
      table_engine[table_tail] <= tab_engine;
      table_first[table_tail]  <= tab_obj_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_refused <= '0;
    end else begin
      if (tab_push) begin
        table_refused[table_tail] <= 1'b0;
      end
      if (table_refuse) begin
        table_refused[table_head] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_head  <= '0;
      table_tail  <= '0;
      table_count <= '0;
      tab_full    <= 1'b0;
    end else begin
      if (tab_push) begin
        table_tail <= table_tail + 1'b1;
      end
      if (table_pop) begin
        table_head <= table_head + 1'b1;
      end
      table_count <= table_count_next;
      tab_full    <= table_count_next == (TW+1)'(TABLE);
    end
  end

  // ------------------------------------------------------------------
  // Cut FIFO
  // ------------------------------------------------------------------

  // Cuts enter the FIFO through one register stage, which keeps the FIFO
  // write out of the walk step. Space counts the entry in that stage.
  logic          cut_push;
  logic          cut_push_end;
  logic [13:0]   cut_push_offset;
  logic          stage_valid;
  logic          stage_end;
  logic [13:0]   stage_offset;
  logic [CW:0]   cut_used;
  logic [CW:0]   cut_held;
  logic          cut_space;
  logic          turn_space;

  assign cut_held   = cut_used + (CW+1)'(stage_valid);
  assign cut_space  = cut_held < (CW+1)'(CUT_DEPTH);
  assign turn_space = cut_held <= (CW+1)'(CUT_DEPTH - STEPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= cut_push;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_push) begin
      stage_end    <= cut_push_end;
      stage_offset <= cut_push_offset;
    end
  end

  chk_commit_fifo #(
    .WIDTH     (15),
    .DEPTH     (CUT_DEPTH)
  ) u_cut_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (stage_valid),
    .push_data ({stage_end, stage_offset}),
    .used      (cut_used),
    .pop_valid (cut_valid),
    .pop_ready (cut_ready),
    .pop_data  ({cut_end, cut_offset})
  );

  // ------------------------------------------------------------------
  // Walk registers
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    STEP,
    WALK,
    READ,
    FINISH,
    REFUSE
  } walk_state_t;

  walk_state_t           state;
  logic [EW-1:0]         select;
  logic [1:0]            steps;
  logic signed [16:0]    last_cut;
  logic                  accept_pending;
  logic                  turn;

  assign turn = state == IDLE && table_count != '0 && list_done[head_engine] && turn_space;

  // The walk reads the selected engine's buffer in place, which holds
  // still until cmt_free. The turn edge loads the select and the limits,
  // so the first step runs in the next cycle. A separate start cycle
  // would put the last decision at the eighth cycle.
  //
  // The select is kept in one copy for each entry and the chunk limits
  // in one copy for each group of entries, which bounds their
  // fan-out in the walk step. Synthesis must keep these equal registers
  // apart.
  logic [LIST-1:0][ENGINES-1:0]   select_copy;
  logic signed [16:0]             last_copy   [GROUPS];
  logic signed [16:0]             strict_copy [GROUPS];
  logic signed [16:0]             loose_copy  [GROUPS];
  logic signed [16:0]             max_copy    [GROUPS];

  logic [LIST-1:0][13:0] walk_offset;
  logic [LIST-1:0]       walk_cut;
  logic [LIST-1:0]       walk_hit;
  logic [LIST-1:0]       walk_strict;
  logic [LIST-1:0][14:0] walk_next_strict;
  logic [LIST-1:0][14:0] walk_next_hit;
  logic [LIST-1:0][13:0] walk_next_cut;
  logic [13:0]           walk_seg_last;
  logic                  walk_obj_last;
  logic [13:0]           walk_last_hit;

  always_comb begin
    walk_offset      = '0;
    walk_cut         = '0;
    walk_hit         = '0;
    walk_strict      = '0;
    walk_next_strict = '0;
    walk_next_hit    = '0;
    walk_next_cut    = '0;
    for (int i = 0; i < LIST; i++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (select_copy[i][e]) begin
          walk_offset[i]      = walk_offset[i]      | list_offset[e][i];
          walk_cut[i]         = walk_cut[i]         | list_cut[e][i];
          walk_hit[i]         = walk_hit[i]         | list_hit[e][i];
          walk_strict[i]      = walk_strict[i]      | list_strict[e][i];
          walk_next_strict[i] = walk_next_strict[i] | list_next_strict[e][i];
          walk_next_hit[i]    = walk_next_hit[i]    | list_next_hit[e][i];
          walk_next_cut[i]    = walk_next_cut[i]    | list_next_cut[e][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (turn) begin
      walk_seg_last <= list_seg_last[head_engine];
      walk_obj_last <= list_obj_last[head_engine];
      walk_last_hit <= list_last_hit[head_engine];
    end
  end

  // ------------------------------------------------------------------
  // Walk step
  // ------------------------------------------------------------------

  logic               step_found;
  logic [13:0]        step_cut;
  logic signed [16:0] step_strict_from;
  logic signed [16:0] step_loose_from;
  logic signed [16:0] step_max_at;
  logic               step_listed;
  logic               step_known;

  chk_commit_step #(
    .DEPTH       (LIST),
    .GROUPS      (GROUPS)
  ) u_step (
    .read_out    (state == READ),
    .last_cut    (last_copy),
    .strict_from (strict_copy),
    .loose_from  (loose_copy),
    .max_at      (max_copy),
    .offset      (walk_offset),
    .cut         (walk_cut),
    .hit         (walk_hit),
    .strict      (walk_strict),
    .next_strict (walk_next_strict),
    .next_hit    (walk_next_hit),
    .next_cut    (walk_next_cut),
    .seg_last    (walk_seg_last),
    .obj_last    (walk_obj_last),
    .last_hit    (walk_last_hit),
    .found       (step_found),
    .cut_offset  (step_cut),
    .strict_next (step_strict_from),
    .loose_next  (step_loose_from),
    .max_next    (step_max_at),
    .listed      (step_listed),
    .known       (step_known)
  );

  // ------------------------------------------------------------------
  // Walk control
  // ------------------------------------------------------------------

  logic advance;
  logic finish;

  assign advance = (state == STEP && step_found && step_known)
                || ((state == WALK || state == READ) && step_found && cut_space);
  assign finish  = state == FINISH && cut_space;

  assign cut_push        = advance || finish;
  assign cut_push_end    = finish;
  assign cut_push_offset = finish ? walk_seg_last : step_cut;

  assign table_pop    = finish;
  assign table_refuse = state == REFUSE;

  always_comb begin
    list_clear = '0;
    if (finish || state == REFUSE) begin
      list_clear[select] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_clear_flags <= '0;
    end else begin
      list_clear_flags <= list_clear;
    end
  end

  // next chunk limits after a cut at c: 1024, 4096 and 16384 bytes on
  logic signed [16:0] step_at;
  logic signed [16:0] turn_at;
  logic signed [16:0] carry_cut;

  assign step_at   = $signed({3'b000, step_cut});
  assign carry_cut = walk_obj_last ? -17'sd1 : last_cut - $signed({3'b000, walk_seg_last}) - 17'sd1;
  assign turn_at   = head_first ? -17'sd1 : last_cut;

  logic               load_cut;
  logic signed [16:0] load_at;

  assign load_cut = advance || finish || turn;
  assign load_at  = advance ? step_at : finish ? carry_cut : turn_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_cut <= -17'sd1;
    end else if (load_cut) begin
      last_cut <= load_at;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST; i++) begin
      if (!rst_n) begin
        select_copy[i] <= '0;
      end else if (turn) begin
        select_copy[i] <= ENGINES'(1) << head_engine;
      end
    end
  end

  // The copies take every step result while the walk runs, because a
  // result that is not used ends the walk and the next turn loads them
  // again. Their enable then comes from registers alone, and only
  // last_cut waits for a cut that is kept.
  logic copy_load;

  assign copy_load = state == STEP || ((state == WALK || state == READ) && cut_space);

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        last_copy[g]   <= -17'sd1;
        strict_copy[g] <= 17'sd1023;
        loose_copy[g]  <= 17'sd4095;
        max_copy[g]    <= 17'sd16383;
      end else if (copy_load) begin
        last_copy[g]   <= step_at;
        strict_copy[g] <= step_strict_from;
        loose_copy[g]  <= step_loose_from;
        max_copy[g]    <= step_max_at;
      end else if (turn) begin
        last_copy[g]   <= turn_at;
        strict_copy[g] <= turn_at + 17'sd1024;
        loose_copy[g]  <= turn_at + 17'sd4096;
        max_copy[g]    <= turn_at + 17'sd16384;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      select         <= '0;
      steps          <= '0;
      accept_pending <= 1'b0;
    end else begin
      accept_pending <= 1'b0;

      case (state)
        IDLE: begin
          if (turn) begin
            select <= head_engine;
            steps  <= '0;
            if (head_first || head_refused) begin
              accept_pending <= 1'b1;
              state          <= READ;
            end else if (!list_overflow[head_engine]) begin
              accept_pending <= 1'b1;
              state          <= WALK;
            end else begin
              state          <= STEP;
            end
          end
        end

        // overflowed list, decision pending
        STEP: begin
          if (!step_known) begin
            state <= REFUSE;
          end else if (!step_found) begin
            accept_pending <= 1'b1;
            state          <= FINISH;
          end else if (step_listed) begin
            accept_pending <= 1'b1;
            state          <= READ;
          end else if (steps == 2'(STEPS - 1)) begin
            state <= REFUSE;
          end else begin
            steps <= steps + 1'b1;
          end
        end

        WALK: begin
          if (!step_found) begin
            state <= FINISH;
          end else if (cut_space && step_listed) begin
            state <= READ;
          end
        end

        READ: begin
          if (!step_found) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (cut_space) begin
            state <= IDLE;
          end
        end

        REFUSE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Decision and credit flops
  // ------------------------------------------------------------------

  logic [13:0] rerun_start;
  logic [14:0] rerun_length;

  // The re-run starts after the last established cut, or at byte 0 with
  // the carried chunk when the walk established none.
  assign rerun_start  = last_cut >= -17'sd1 ? 14'(last_cut + 17'sd1) : 14'd0;
  assign rerun_length = last_cut >= -17'sd1 ? 15'd0 : 15'(-(last_cut + 17'sd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_accept <= '0;
      cmt_rerun  <= '0;
      cmt_free   <= '0;
      cmt_start  <= '0;
      cmt_length <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        cmt_accept[e] <= accept_pending && select == EW'(e);
        cmt_rerun[e]  <= state == REFUSE && select == EW'(e);
        cmt_free[e]   <= (finish || state == REFUSE) && select == EW'(e);
        if (state == REFUSE && select == EW'(e)) begin
          cmt_start[e]  <= rerun_start;
          cmt_length[e] <= rerun_length;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Cycles from the turn to the decision in the engine's input flop,
  // which lies one cycle beyond the cmt_ flops.
  logic [2:0] decision_age;
  logic       decision_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_age  <= '0;
      decision_wait <= 1'b0;
    end else if (turn) begin
      decision_age  <= 3'd1;
      decision_wait <= 1'b1;
    end else if (decision_wait) begin
      if (accept_pending || state == REFUSE) begin
        decision_wait <= 1'b0;
      end else begin
        decision_age <= decision_age + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (decision_wait) begin
        assert (decision_age < 3'(ROUND_TRIP - 1))
          else $error("decision later than %0d cycles after the turn", ROUND_TRIP);
      end
      if (tab_push) begin
        assert (table_count != (TW+1)'(TABLE) || table_pop)
          else $error("segment table push while full");
      end
      if (state == STEP) begin
        assert (cut_space)
          else $error("cut FIFO full during a decision walk");
      end
    end
  end

endmodule
