// ----------------------------------------------------------------------
// chk_dispatch.sv   Segment dispatch to engines and emission ring
// ----------------------------------------------------------------------

module chk_dispatch #(
  parameter int REFLECT_CYCLES = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  // Ingress stream
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [511:0] ing_data,
  // Object framing is tracked here, so the first flag is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ing_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ing_last,
  input  logic [5:0]   ing_bytes,
  input  logic [31:0]  ing_obj,

  // Core shadow of the mask pair
  input  logic [31:0]  cfg_strict,
  input  logic [31:0]  cfg_loose,
  input  logic         cfg_valid,

  // Engine bus, one flag bit per engine
  output logic [3:0]   seg_valid,
  output logic [3:0]   seg_warm,
  output logic [3:0]   seg_first,
  output logic [3:0]   seg_last,
  output logic [3:0]   seg_obj_first,
  output logic [3:0]   seg_obj_last,
  output logic [511:0] seg_data,
  output logic [5:0]   seg_bytes,
  output logic [31:0]  seg_strict,
  output logic [31:0]  seg_loose,
  input  logic [3:0]   seg_release,
  input  logic [43:0]  seg_left,

  // Segment table
  output logic         tab_push,
  output logic [1:0]   tab_engine,
  output logic         tab_obj_first,
  input  logic         tab_full,

  // Emission ring write
  output logic         rng_wvalid,
  output logic [511:0] rng_wdata,
  output logic         rng_wfirst,
  output logic         rng_wlast,
  output logic [5:0]   rng_wbytes,
  output logic [31:0]  rng_wobj,
  input  logic [10:0]  rng_space
);

  localparam int PENDING_BITS = $clog2(REFLECT_CYCLES + 1);

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  logic                    obj_open;
  logic [7:0]              beat_index;
  logic [1:0]              seg_engine;
  logic                    warm_sent;
  logic                    ring_ok;
  logic                    start_last;
  logic [1:0]              slot_count [4];
  logic [11:0]             work       [4];
  logic [PENDING_BITS-1:0] pending    [4];
  logic [1:0]              rotation;
  logic [1:0]              choice;
  logic                    choice_ok;

  // ------------------------------------------------------------------
  // Accept rules
  // ------------------------------------------------------------------

  // The registered choice is one cycle old, so it is used only when no
  // slot was taken in the previous cycle. The table full flag lags a
  // push by one cycle, so pushes are never in consecutive cycles.
  logic next_obj_first;
  logic next_seg_first;
  logic can_start_obj;
  logic can_continue;
  logic accept;

  assign next_obj_first = !obj_open;
  assign next_seg_first = obj_open && (beat_index == 8'd0);
  assign can_start_obj  = cfg_valid && choice_ok && !start_last && !tab_full && !tab_push;
  assign can_continue   = warm_sent && !tab_full && !tab_push;

  always_comb begin
    if (next_obj_first)      ing_ready = ring_ok && can_start_obj;
    else if (next_seg_first) ing_ready = ring_ok && can_continue;
    else                     ing_ready = ring_ok;
  end

  assign accept = ing_valid && ing_ready;

  // ------------------------------------------------------------------
  // Warm-up beat
  // ------------------------------------------------------------------

  // The warm-up beat is the last beat of the previous segment. It goes
  // out beside that beat when another engine is free, else alone from
  // the held output data in a later cycle.
  logic cross_segment;
  logic warm_overlap;
  logic warm_alone;
  logic warm;
  logic [1:0] engine_now;

  assign cross_segment = accept && obj_open && (beat_index == 8'hFF) && !ing_last;
  assign warm_overlap  = cross_segment && choice_ok && !start_last && (choice != seg_engine);
  assign warm_alone    = next_seg_first && !warm_sent && choice_ok && !start_last;
  assign warm          = warm_overlap || warm_alone;
  assign engine_now    = next_obj_first ? choice : seg_engine;

  logic [3:0] start_engine;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      start_engine[e] = ((accept && next_obj_first) || warm) && (choice == 2'(e));
    end
  end

  // ------------------------------------------------------------------
  // Segment tracking
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obj_open   <= 1'b0;
      beat_index <= 8'd0;
      seg_engine <= 2'd0;
      warm_sent  <= 1'b0;
      start_last <= 1'b0;
      rotation   <= 2'd0;
    end else begin
      start_last <= |start_engine;

      if (|start_engine) rotation <= choice + 2'd1;

      if (accept) begin
        obj_open   <= !ing_last;
        beat_index <= ing_last ? 8'd0 : beat_index + 8'd1;
      end

      if (accept && next_obj_first) seg_engine <= choice;
      else if (warm)                seg_engine <= choice;

      if (warm)                               warm_sent <= 1'b1;
      else if (accept && next_seg_first)      warm_sent <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Engine bus and ring write
  // ------------------------------------------------------------------

  logic seg_first_now;
  logic seg_last_now;

  assign seg_first_now = (beat_index == 8'd0);
  assign seg_last_now  = ing_last || (beat_index == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid     <= '0;
      seg_warm      <= '0;
      seg_first     <= '0;
      seg_last      <= '0;
      seg_obj_first <= '0;
      seg_obj_last  <= '0;
      rng_wvalid    <= 1'b0;
      tab_push      <= 1'b0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        logic data_here;
        logic warm_here;
        data_here = accept && (engine_now == 2'(e));
        warm_here = warm && (choice == 2'(e));
        seg_valid[e]     <= data_here || warm_here;
        seg_warm[e]      <= warm_here;
        seg_first[e]     <= data_here && seg_first_now;
        seg_last[e]      <= data_here && seg_last_now;
        seg_obj_first[e] <= data_here && next_obj_first;
        seg_obj_last[e]  <= data_here && ing_last;
      end
      rng_wvalid <= accept;
      tab_push   <= accept && seg_first_now;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      seg_data   <= ing_data;
      seg_bytes  <= ing_last ? ing_bytes : 6'h3F;
      rng_wfirst <= next_obj_first;
      rng_wlast  <= ing_last;
      tab_engine <= engine_now;
      tab_obj_first <= next_obj_first;
    end
    if (accept && next_obj_first) begin
      rng_wobj   <= ing_obj;
      seg_strict <= cfg_strict;
      seg_loose  <= cfg_loose;
    end
  end

  assign rng_wdata  = seg_data;
  assign rng_wbytes = seg_bytes;

  // ------------------------------------------------------------------
  // Ring space
  // ------------------------------------------------------------------

  // Up to three accepted beats are not yet counted in the registered
  // space seen here.
  always_ff @(posedge clk) begin
    if (!rst_n) ring_ok <= 1'b0;
    else        ring_ok <= (rng_space >= 11'd3);
  end

  // ------------------------------------------------------------------
  // Engine slots and work left
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) slot_count[e] <= 2'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        slot_count[e] <= slot_count[e] + {1'b0, start_engine[e]} - {1'b0, seg_release[e]};
      end
    end
  end

  // Beats on the engine bus are counted until seg_left can show them.
  // Each counts as four words, because the exact size of a last beat
  // changes the estimate by three words at most and only for a few cycles.
  logic [3:0] sent;
  logic [3:0] delay_sent [REFLECT_CYCLES];

  assign sent = seg_valid & ~seg_warm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < REFLECT_CYCLES; i++) delay_sent[i] <= '0;
    end else begin
      delay_sent[0] <= sent;
      for (int i = 1; i < REFLECT_CYCLES; i++) delay_sent[i] <= delay_sent[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        pending[e] <= '0;
        work[e]    <= '0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        logic [PENDING_BITS-1:0] pending_next;
        pending_next = pending[e] + PENDING_BITS'(sent[e]) - PENDING_BITS'(delay_sent[REFLECT_CYCLES-1][e]);
        pending[e] <= pending_next;
        work[e]    <= {1'b0, seg_left[11*e +: 11]} + {10'(pending_next), 2'b00};
      end
    end
  end

  // ------------------------------------------------------------------
  // Engine choice
  // ------------------------------------------------------------------

  // Least work among engines with a free slot, ties to the engine that
  // comes first from the rotation pointer.
  logic [3:0] free;
  logic [3:0] wins;
  logic [1:0] rank [4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      free[e] = (slot_count[e] != 2'd2);
      rank[e] = 2'(e) - rotation;
    end
    for (int e = 0; e < 4; e++) begin
      wins[e] = free[e];
      for (int f = 0; f < 4; f++) begin
        if (f != e) begin
          if (free[f] && !((work[e] < work[f]) || ((work[e] == work[f]) && (rank[e] < rank[f]))))
            wins[e] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice    <= 2'd0;
      choice_ok <= 1'b0;
    end else begin
      choice_ok <= |free;
      for (int e = 0; e < 4; e++) begin
        if (wins[e]) choice <= 2'(e);
      end
    end
  end

endmodule
