// ----------------------------------------------------------------------
// chk_commit_step.sv   One walk step over a list
// ----------------------------------------------------------------------

module chk_commit_step #(
  parameter int HITS   = 64,
  parameter int CUTS   = 17,
  parameter int GROUPS = 8,
  parameter int COPIES = GROUPS + 3
) (
  input  logic                         read_out,

  // last true cut, one copy per group of hits, one for the maximum
  // length and the end, and one for each half of the cuts
  input  logic signed [14:0]           last_cut [COPIES],

  input  logic [$clog2(HITS+1)-1:0]    hit_count,
  input  logic [HITS-1:0][13:0]        hit_offset,
  input  logic [HITS-1:0]              hit_strict,
  input  logic [HITS-1:0]              hit_cut,
  input  logic [$clog2(CUTS+1)-1:0]    cut_count,
  input  logic [CUTS-1:0][13:0]        cut_offset,
  input  logic [13:0]                  seg_last,
  input  logic                         obj_last,
  input  logic [13:0]                  last_hit,

  output logic                         found,
  output logic [13:0]                  next_cut,
  output logic                         listed,
  output logic                         known
);

  localparam int HW   = $clog2(HITS + 1);
  localparam int CW   = $clog2(CUTS + 1);
  localparam int SPAN = (HITS + GROUPS - 1) / GROUPS;

  localparam int HALF = (CUTS + 1) / 2;

  logic signed [15:0] last_wide [COPIES];
  logic signed [15:0] last;

  always_comb begin
    for (int g = 0; g < COPIES; g++) begin
      last_wide[g] = $signed({last_cut[g][14], last_cut[g]});
    end
  end

  assign last = last_wide[GROUPS];

  // ------------------------------------------------------------------
  // Hit windows
  // ------------------------------------------------------------------

  // The size limits are taken off each hit's offset, which does not
  // change during the walk, so no adder lies between the last cut and
  // the compares. Hits are in byte order, so over the used hits each
  // reach vector is a run of zeros followed by a run of ones.
  logic [HITS-1:0] hit_used;
  logic [HITS-1:0] reach_strict;
  logic [HITS-1:0] reach_loose;
  logic [HITS-1:0] reach_max;
  logic [HITS-1:0] strict_candidate;
  logic [HITS-1:0] loose_first;

  always_comb begin
    for (int i = 0; i < HITS; i++) begin
      hit_used[i]     = HW'(i) < hit_count;
      reach_strict[i] = $signed({2'b00, hit_offset[i]}) - 16'sd1024 >= last_wide[i / SPAN];
      reach_loose[i]  = $signed({2'b00, hit_offset[i]}) - 16'sd4096 >= last_wide[i / SPAN];
      reach_max[i]    = $signed({2'b00, hit_offset[i]}) - 16'sd16384 >= last_wide[i / SPAN];
    end
  end

  // Every strict candidate lies before every loose one, so a strict
  // candidate wins when there is one. The first loose candidate is the
  // rising edge of reach_loose and needs no priority search.
  assign strict_candidate = hit_used & hit_strict & reach_strict & ~reach_loose;
  assign loose_first      = hit_used & reach_loose & ~reach_max & ~(reach_loose << 1);

  // ------------------------------------------------------------------
  // First candidate
  // ------------------------------------------------------------------

  // The strict search runs in groups of SPAN hits. Each group picks its
  // own first candidate while the first group with a candidate is found.
  function automatic logic [SPAN-1:0] earlier(input logic [SPAN-1:0] vector);
    logic [SPAN-1:0] span;
    span = vector << 1;
    for (int width = 1; width < SPAN; width = width * 2) begin
      span = span | (span << width);
    end
    return span;
  endfunction

  function automatic logic [GROUPS-1:0] earlier_group(input logic [GROUPS-1:0] vector);
    logic [GROUPS-1:0] span;
    span = vector << 1;
    for (int width = 1; width < GROUPS; width = width * 2) begin
      span = span | (span << width);
    end
    return span;
  endfunction

  logic [GROUPS-1:0][SPAN-1:0] group_candidate;
  logic [GROUPS-1:0][SPAN-1:0] group_hit_first;
  logic [GROUPS-1:0][14:0]     group_pick;
  logic [GROUPS-1:0]           group_any;
  logic [GROUPS-1:0]           group_first;
  logic [14:0]                 strict_pick;
  logic                        strict_any;
  logic [14:0]                 loose_pick;
  logic                        loose_any;
  logic [14:0]                 hit_pick;
  logic                        hit_any;

  always_comb begin
    group_candidate = '0;
    for (int i = 0; i < HITS; i++) begin
      group_candidate[i / SPAN][i % SPAN] = strict_candidate[i];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_hit_first[g] = group_candidate[g] & ~earlier(group_candidate[g]);
      group_any[g]       = |group_candidate[g];
      group_pick[g]      = '0;
      for (int k = 0; k < SPAN; k++) begin
        if (g * SPAN + k < HITS) begin
          group_pick[g] = group_pick[g] | ({15{group_hit_first[g][k]}} & {hit_cut[g * SPAN + k], hit_offset[g * SPAN + k]});
        end
      end
    end
  end

  assign group_first = group_any & ~earlier_group(group_any);
  assign strict_any  = |group_any;

  always_comb begin
    strict_pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      strict_pick = strict_pick | ({15{group_first[g]}} & group_pick[g]);
    end
  end

  always_comb begin
    loose_pick = '0;
    for (int i = 0; i < HITS; i++) begin
      loose_pick = loose_pick | ({15{loose_first[i]}} & {hit_cut[i], hit_offset[i]});
    end
  end

  assign loose_any = |loose_first;
  assign hit_any   = strict_any || loose_any;
  assign hit_pick  = strict_any ? strict_pick : loose_pick;

  // ------------------------------------------------------------------
  // Listed cuts
  // ------------------------------------------------------------------

  // The cuts past the last cut form one run, so its first entry is found
  // without a priority chain.
  logic [CUTS-1:0] cut_after;
  logic [CUTS-1:0] cut_first;
  logic [CUTS-1:0] cut_at_max;
  logic            cut_any;
  logic [13:0]     cut_pick;
  logic [13:0]     max_offset;

  // A maximum-length cut lies inside the segment only when the last cut
  // is negative, and its offset is then the low bits of the last cut.
  assign max_offset = last[13:0];

  always_comb begin
    for (int i = 0; i < CUTS; i++) begin
      cut_after[i]  = CW'(i) < cut_count && $signed({2'b00, cut_offset[i]}) > last_wide[GROUPS + 1 + i / HALF];
      cut_at_max[i] = CW'(i) < cut_count && cut_offset[i] == last_cut[GROUPS + 1 + i / HALF][13:0];
    end
  end

  assign cut_first = cut_after & ~(cut_after << 1);
  assign cut_any   = |cut_after;

  always_comb begin
    cut_pick = '0;
    for (int i = 0; i < CUTS; i++) begin
      cut_pick = cut_pick | ({14{cut_first[i]}} & cut_offset[i]);
    end
  end

  // ------------------------------------------------------------------
  // Maximum length and object end
  // ------------------------------------------------------------------

  logic max_inside;
  logic max_known;
  logic max_listed;
  logic end_open;

  assign max_inside = last + 16'sd16384 <= $signed({2'b00, seg_last});
  assign max_known  = last + 16'sd16384 <= $signed({2'b00, last_hit});
  assign max_listed = |cut_at_max;
  assign end_open   = last < $signed({2'b00, seg_last});

  // ------------------------------------------------------------------
  // Next true cut
  // ------------------------------------------------------------------

  // known is false where hits past the last listed one could change the
  // cut, which only matters for an overflowed list.
  always_comb begin
    if (read_out) begin
      found    = cut_any;
      next_cut = cut_pick;
      listed   = 1'b1;
      known    = 1'b1;
    end else if (hit_any) begin
      found    = 1'b1;
      next_cut = hit_pick[13:0];
      listed   = hit_pick[14];
      known    = 1'b1;
    end else if (max_inside) begin
      found    = 1'b1;
      next_cut = max_offset;
      listed   = max_listed;
      known    = max_known;
    end else if (obj_last && end_open) begin
      found    = 1'b1;
      next_cut = seg_last;
      listed   = 1'b1;
      known    = last_hit == seg_last;
    end else begin
      found    = 1'b0;
      next_cut = seg_last;
      listed   = 1'b0;
      known    = !end_open;
    end
  end

endmodule
