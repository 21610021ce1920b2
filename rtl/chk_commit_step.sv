// ----------------------------------------------------------------------
// chk_commit_step.sv   One walk step over a list
// ----------------------------------------------------------------------

module chk_commit_step #(
  parameter int DEPTH  = 80,
  parameter int GROUPS = 8
) (
  input  logic                   read_out,
  input  logic signed [16:0]     last_cut    [GROUPS],
  input  logic signed [16:0]     strict_from [GROUPS],
  input  logic signed [16:0]     loose_from  [GROUPS],
  input  logic signed [16:0]     max_at      [GROUPS],

  input  logic [DEPTH-1:0][13:0] offset,
  input  logic [DEPTH-1:0]       cut,
  input  logic [DEPTH-1:0]       hit,
  input  logic [DEPTH-1:0]       strict,
  input  logic [DEPTH-1:0][14:0] next_strict,
  input  logic [DEPTH-1:0][14:0] next_hit,
  input  logic [DEPTH-1:0][13:0] next_cut,
  input  logic [13:0]            seg_last,
  input  logic                   obj_last,
  input  logic [13:0]            last_hit,

  output logic                   found,
  output logic [13:0]            cut_offset,
  output logic signed [16:0]     strict_next,
  output logic signed [16:0]     loose_next,
  output logic signed [16:0]     max_next,
  output logic                   listed,
  output logic                   known
);

  localparam int LEVELS = $clog2(DEPTH);
  localparam int WIDTH  = 1 << LEVELS;
  localparam int SPAN   = (DEPTH + GROUPS - 1) / GROUPS;

  // ------------------------------------------------------------------
  // Compare every entry with the window limits
  // ------------------------------------------------------------------

  // Entries are in byte order, so each compare vector is a run of zeros
  // then ones. Unused entries read as ones to keep that shape. Each group
  // of SPAN entries has its own copy of the limits to keep their fan-out
  // low.
  logic [DEPTH-1:0] used;
  logic [DEPTH-1:0] after_cut;
  logic [DEPTH-1:0] in_strict;
  logic [DEPTH-1:0] in_loose;
  logic [DEPTH-1:0] past_loose;
  logic [DEPTH-1:0] at_max;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      used[i]       = cut[i] || hit[i];
      after_cut[i]  = !used[i] || $signed({3'b000, offset[i]}) > last_cut[i / SPAN];
      in_strict[i]  = !used[i] || $signed({3'b000, offset[i]}) >= strict_from[i / SPAN];
      in_loose[i]   = !used[i] || $signed({3'b000, offset[i]}) >= loose_from[i / SPAN];
      past_loose[i] = !used[i] || $signed({3'b000, offset[i]}) >= max_at[i / SPAN];
      at_max[i]     = cut[i] && offset[i] == max_at[i / SPAN][13:0];
    end
  end

  // ------------------------------------------------------------------
  // First entry of each range
  // ------------------------------------------------------------------

  // The first entry at or past a limit is the single rising edge of its
  // vector. Its forward data names the first strict hit, hit or cut from
  // there, so no priority chain runs across the list.
  function automatic logic [DEPTH-1:0] rising(input logic [DEPTH-1:0] vector);
    return vector & ~(vector << 1);
  endfunction

  function automatic logic [14:0] pick(input logic [DEPTH-1:0] one_hot,
                                       input logic [DEPTH-1:0][14:0] data);
    logic [WIDTH-1:0][14:0] tree;
    for (int i = 0; i < WIDTH; i++) begin
      tree[i] = (i < DEPTH && one_hot[i % DEPTH]) ? data[i % DEPTH] : 15'd0;
    end
    for (int span = WIDTH / 2; span >= 1; span = span / 2) begin
      for (int i = 0; i < span; i++) begin
        tree[i] = tree[2*i] | tree[2*i+1];
      end
    end
    return tree[0];
  endfunction

  logic [DEPTH-1:0][14:0] next_cut_wide;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_cut_wide[i] = {1'b1, next_cut[i]};
    end
  end

  logic [14:0] strict_pick;
  logic [14:0] loose_pick;
  logic [14:0] read_pick;
  logic        any_strict;
  logic        any_loose;
  logic        any_read;

  assign strict_pick = pick(rising(in_strict), next_strict);
  assign loose_pick  = pick(rising(in_loose), next_hit);
  assign read_pick   = pick(rising(after_cut), next_cut_wide);
  assign any_strict  = |(strict & in_strict & ~in_loose);
  assign any_loose   = |(hit & in_loose & ~past_loose);
  assign any_read    = |(cut & after_cut);

  // ------------------------------------------------------------------
  // Maximum length and object end
  // ------------------------------------------------------------------

  logic max_inside;
  logic max_known;
  logic max_listed;
  logic end_open;

  assign max_inside = max_at[0] <= $signed({3'b000, seg_last});
  assign max_known  = max_at[0] <= $signed({3'b000, last_hit});
  assign max_listed = |at_max;
  assign end_open   = last_cut[0] < $signed({3'b000, seg_last});

  // ------------------------------------------------------------------
  // Next true cut
  // ------------------------------------------------------------------

  // The next limits are added to each candidate before the choice, which
  // keeps the adders beside the window tests rather than after them.
  function automatic logic [50:0] limits(input logic [13:0] at);
    logic signed [16:0] base;
    base = $signed({3'b000, at});
    return {base + 17'sd1024, base + 17'sd4096, base + 17'sd16384};
  endfunction

  logic [50:0] strict_limits;
  logic [50:0] loose_limits;
  logic [50:0] read_limits;
  logic [50:0] max_limits;
  logic [50:0] end_limits;
  logic [50:0] chosen_limits;

  assign strict_limits = limits(strict_pick[13:0]);
  assign loose_limits  = limits(loose_pick[13:0]);
  assign read_limits   = limits(read_pick[13:0]);
  assign max_limits    = limits(max_at[0][13:0]);
  assign end_limits    = limits(seg_last);

  assign strict_next = $signed(chosen_limits[50:34]);
  assign loose_next  = $signed(chosen_limits[33:17]);
  assign max_next    = $signed(chosen_limits[16:0]);

  // known is false where hits past the last listed one could change the
  // cut, which only matters for an overflowed list.
  always_comb begin
    if (read_out) begin
      found         = any_read;
      cut_offset    = read_pick[13:0];
      chosen_limits = read_limits;
      listed        = read_pick[14];
      known         = 1'b1;
    end else if (any_strict) begin
      found         = 1'b1;
      cut_offset    = strict_pick[13:0];
      chosen_limits = strict_limits;
      listed        = strict_pick[14];
      known         = 1'b1;
    end else if (any_loose) begin
      found         = 1'b1;
      cut_offset    = loose_pick[13:0];
      chosen_limits = loose_limits;
      listed        = loose_pick[14];
      known         = 1'b1;
    end else if (max_inside) begin
      found         = 1'b1;
      cut_offset    = max_at[0][13:0];
      chosen_limits = max_limits;
      listed        = max_listed;
      known         = max_known;
    end else if (obj_last && end_open) begin
      found         = 1'b1;
      cut_offset    = seg_last;
      chosen_limits = end_limits;
      listed        = 1'b1;
      known         = last_hit == seg_last;
    end else begin
      found         = 1'b0;
      cut_offset    = seg_last;
      chosen_limits = end_limits;
      listed        = 1'b0;
      known         = !end_open;
    end
  end

endmodule
