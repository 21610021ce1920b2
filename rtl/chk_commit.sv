// ----------------------------------------------------------------------
// chk_commit.sv   Commit unit: segment table, walk and decisions
// ----------------------------------------------------------------------

module chk_commit #(
  parameter int ENGINES   = 4,
  parameter int HITS      = 64,
  parameter int CUTS      = 17,
  parameter int TABLE     = 8,
  parameter int CUT_DEPTH = 32,
  parameter int GROUPS    = 16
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

  localparam int HW = $clog2(HITS + 1);
  localparam int KW = $clog2(CUTS + 1);

  logic [ENGINES-1:0]                 list_clear;
  logic [ENGINES-1:0]                 list_done;
  logic [ENGINES-1:0]                 list_overflow;
  logic [ENGINES-1:0]                 list_obj_last;
  logic [ENGINES-1:0][13:0]           list_seg_last;
  logic [ENGINES-1:0][13:0]           list_last_hit;
  logic [ENGINES-1:0][HW-1:0]         list_hit_count;
  logic [ENGINES-1:0][HITS-1:0][13:0] list_hit_offset;
  logic [ENGINES-1:0][HITS-1:0]       list_hit_strict;
  logic [ENGINES-1:0][HITS-1:0]       list_hit_cut;
  logic [ENGINES-1:0][KW-1:0]         list_cut_count;
  logic [ENGINES-1:0][CUTS-1:0][13:0] list_cut_offset;

  for (genvar e = 0; e < ENGINES; e++) begin : g_list
    chk_commit_list #(
      .HITS           (HITS),
      .CUTS           (CUTS)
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
      .done           (list_done[e]),
      .overflow       (list_overflow[e]),
      .obj_last       (list_obj_last[e]),
      .seg_last       (list_seg_last[e]),
      .last_hit       (list_last_hit[e]),
      .hit_count      (list_hit_count[e]),
      .hit_offset     (list_hit_offset[e]),
      .hit_strict     (list_hit_strict[e]),
      .hit_cut        (list_hit_cut[e]),
      .cut_count      (list_cut_count[e]),
      .cut_offset     (list_cut_offset[e])
    );
  end

  // ------------------------------------------------------------------
  // Segment table
  // ------------------------------------------------------------------

  logic [TABLE-1:0][EW-1:0] table_engine;
  logic [TABLE-1:0]         table_first;
  logic [TABLE-1:0]         table_refused;
  logic [TW-1:0]            table_head;
  logic [TW-1:0]            table_head_next;
  logic [TW-1:0]            table_tail;
  logic [TW:0]              table_count;
  logic [TW:0]              table_count_next;
  logic                     table_pop;
  logic                     table_refuse;
  logic [EW-1:0]            head_engine;
  logic [EW-1:0]            head_engine_next;
  logic                     head_first;
  logic                     head_refused;

  assign head_first   = table_first[table_head];
  assign head_refused = table_refused[table_head];

  assign table_count_next = table_count + (TW+1)'(tab_push) - (TW+1)'(table_pop);
  assign table_head_next  = table_pop ? table_head + 1'b1 : table_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_engine <= '0;
      table_first  <= '0;
    end else if (tab_push) begin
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
      table_head  <= table_head_next;
      table_count <= table_count_next;
      tab_full    <= table_count_next == (TW+1)'(TABLE);
    end
  end

  // The head's engine drives the list select, so it is kept in flops,
  // taken from the entry that becomes the head. A push into an empty
  // table writes that entry in the same cycle.
  assign head_engine_next = tab_push && table_tail == table_head_next ? tab_engine : table_engine[table_head_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_engine <= '0;
    end else begin
      head_engine <= head_engine_next;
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
  logic          cut_space;
  logic          turn_space;

  assign cut_space  = stage_valid ? cut_used < (CW+1)'(CUT_DEPTH - 1) : cut_used < (CW+1)'(CUT_DEPTH);
  assign turn_space = stage_valid ? cut_used < (CW+1)'(CUT_DEPTH - STEPS) : cut_used <= (CW+1)'(CUT_DEPTH - STEPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= cut_push;
    end
  end

  // The stage data load in every cycle and are read only with
  // stage_valid, which keeps the late push out of their enable.
  always_ff @(posedge clk) begin
    stage_end    <= cut_push_end;
    stage_offset <= cut_push_offset;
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

  // The select follows the table head in every cycle, and the selected
  // list is registered in every cycle into the walk copy, which keeps the
  // select out of the walk step. The turn edge therefore loads the walk
  // copy and the last cut together, and the first step runs in the next
  // cycle. A separate start cycle would put the last decision at the
  // eighth cycle. The buffer holds still from the turn until cmt_free.
  //
  // The select is kept in one copy for each group of hits and one for
  // the rest, and the last cut in one copy for each group of hits, one
  // for the rest and one for each half of the cuts. This bounds their
  // fan-out. Synthesis must keep these equal registers apart.
  localparam int COPIES = GROUPS + 3;

  logic [GROUPS:0][ENGINES-1:0] select_copy;
  logic signed [14:0]           last_copy [COPIES];

  always_ff @(posedge clk) begin
    for (int g = 0; g <= GROUPS; g++) begin
      if (!rst_n) begin
        select_copy[g] <= ENGINES'(1);
      end else begin
        select_copy[g] <= ENGINES'(1) << head_engine_next;
      end
    end
  end

  assign turn = state == IDLE && table_count != '0 && |(list_done & select_copy[GROUPS]) && turn_space;

  // list select
  localparam int SPAN = (HITS + GROUPS - 1) / GROUPS;

  logic [HW-1:0]         pick_hit_count;
  logic [HITS-1:0][13:0] pick_hit_offset;
  logic [HITS-1:0]       pick_hit_strict;
  logic [HITS-1:0]       pick_hit_cut;
  logic [KW-1:0]         pick_cut_count;
  logic [CUTS-1:0][13:0] pick_cut_offset;

  always_comb begin
    pick_hit_count  = '0;
    pick_hit_offset = '0;
    pick_hit_strict = '0;
    pick_hit_cut    = '0;
    pick_cut_count  = '0;
    pick_cut_offset = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < HITS; i++) begin
        if (select_copy[i / SPAN][e]) begin
          pick_hit_offset[i] = pick_hit_offset[i] | list_hit_offset[e][i];
          pick_hit_strict[i] = pick_hit_strict[i] | list_hit_strict[e][i];
          pick_hit_cut[i]    = pick_hit_cut[i]    | list_hit_cut[e][i];
        end
      end
      if (select_copy[GROUPS][e]) begin
        pick_hit_count  = pick_hit_count  | list_hit_count[e];
        pick_cut_count  = pick_cut_count  | list_cut_count[e];
        pick_cut_offset = pick_cut_offset | list_cut_offset[e];
      end
    end
  end

  logic [HW-1:0]         walk_hit_count;
  logic [HITS-1:0][13:0] walk_hit_offset;
  logic [HITS-1:0]       walk_hit_strict;
  logic [HITS-1:0]       walk_hit_cut;
  logic [KW-1:0]         walk_cut_count;
  logic [CUTS-1:0][13:0] walk_cut_offset;
  logic [13:0]           walk_seg_last;
  logic                  walk_obj_last;
  logic [13:0]           walk_last_hit;

  always_ff @(posedge clk) begin
    walk_hit_count  <= pick_hit_count;
    walk_hit_offset <= pick_hit_offset;
    walk_hit_strict <= pick_hit_strict;
    walk_hit_cut    <= pick_hit_cut;
    walk_cut_count  <= pick_cut_count;
    walk_cut_offset <= pick_cut_offset;
  end

  // The segment's end data is loaded in every idle cycle, so the turn
  // edge takes the head's values without the turn as an enable.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      walk_seg_last <= list_seg_last[head_engine];
      walk_obj_last <= list_obj_last[head_engine];
      walk_last_hit <= list_last_hit[head_engine];
    end
  end

  // ------------------------------------------------------------------
  // Walk step
  // ------------------------------------------------------------------

  logic        step_found;
  logic [13:0] step_cut;
  logic        step_listed;
  logic        step_known;

  chk_commit_step #(
    .HITS       (HITS),
    .CUTS       (CUTS),
    .GROUPS     (GROUPS),
    .COPIES     (COPIES)
  ) u_step (
    .read_out   (state == READ),
    .last_cut   (last_copy),
    .hit_count  (walk_hit_count),
    .hit_offset (walk_hit_offset),
    .hit_strict (walk_hit_strict),
    .hit_cut    (walk_hit_cut),
    .cut_count  (walk_cut_count),
    .cut_offset (walk_cut_offset),
    .seg_last   (walk_seg_last),
    .obj_last   (walk_obj_last),
    .last_hit   (walk_last_hit),
    .found      (step_found),
    .next_cut   (step_cut),
    .listed     (step_listed),
    .known      (step_known)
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

  // last cut, relative to the segment's first byte
  logic signed [16:0] step_at;
  logic signed [16:0] turn_at;
  logic signed [16:0] carry_cut;

  assign step_at = $signed({3'b000, step_cut});
  assign turn_at = head_first ? -17'sd1 : last_cut;

  // The carry is registered from last_cut in every cycle. No cut is kept
  // in the cycle that enters FINISH, so the value is current there.
  always_ff @(posedge clk) begin
    carry_cut <= walk_obj_last ? -17'sd1 : last_cut - $signed({3'b000, walk_seg_last}) - 17'sd1;
  end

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

  // The copies take every step result while the walk runs, because a
  // result that is not used ends the walk, and they follow the turn's
  // value while idle. Their enable then comes from registers alone, and
  // only last_cut waits for a cut that is kept.
  logic copy_hold;

  assign copy_hold = (state == WALK || state == READ) && !cut_space;

  always_ff @(posedge clk) begin
    for (int g = 0; g < COPIES; g++) begin
      if (state == IDLE) begin
        last_copy[g] <= 15'(turn_at);
      end else if (!copy_hold) begin
        last_copy[g] <= $signed({1'b0, step_cut});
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

      // The count is read only in STEP, so it runs there without waiting
      // for the step's result.
      steps <= state == STEP ? steps + 1'b1 : '0;

      case (state)
        IDLE: begin
          if (turn) begin
            select <= head_engine;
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
      if (turn) begin
        assert (turn_at >= -17'sd16384 && turn_at < 17'sd16384)
          else $error("last cut out of the walk's range at the turn");
      end
      if (state == FINISH) begin
        assert (carry_cut == (walk_obj_last ? -17'sd1 : last_cut - $signed({3'b000, walk_seg_last}) - 17'sd1))
          else $error("carry register behind last_cut at FINISH");
      end
      if (state == STEP) begin
        assert (cut_space)
          else $error("cut FIFO full during a decision walk");
      end
    end
  end

endmodule
