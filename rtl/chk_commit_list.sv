// ----------------------------------------------------------------------
// chk_commit_list.sv   List buffer of one engine
// ----------------------------------------------------------------------

module chk_commit_list #(
  parameter int HITS = 64,
  parameter int CUTS = 17
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         entry_valid,
  input  logic [13:0]                  entry_offset,
  input  logic                         entry_cut,
  input  logic                         entry_hit,
  input  logic                         entry_strict,
  input  logic                         entry_end,
  input  logic                         entry_overflow,
  input  logic                         clear,

  output logic                         done,
  output logic                         overflow,
  output logic                         obj_last,
  output logic [13:0]                  seg_last,
  output logic [13:0]                  last_hit,

  // hits in byte order, each with its strict and cut flags
  output logic [$clog2(HITS+1)-1:0]    hit_count,
  output logic [HITS-1:0][13:0]        hit_offset,
  output logic [HITS-1:0]              hit_strict,
  output logic [HITS-1:0]              hit_cut,

  // the engine's own cuts in byte order
  output logic [$clog2(CUTS+1)-1:0]    cut_count,
  output logic [CUTS-1:0][13:0]        cut_offset
);

  localparam int HW = $clog2(HITS + 1);
  localparam int CW = $clog2(CUTS + 1);

  logic write_hit;
  logic write_cut;

  assign write_hit = entry_valid && !entry_end && entry_hit;
  assign write_cut = entry_valid && !entry_end && entry_cut;

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  // Entries carry no reset. Only those below the counts are read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < HITS; i++) begin
      if (write_hit && hit_count == HW'(i)) begin
        hit_offset[i] <= entry_offset;
        hit_strict[i] <= entry_strict;
        hit_cut[i]    <= entry_cut;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CUTS; i++) begin
      if (write_cut && cut_count == CW'(i)) begin
        cut_offset[i] <= entry_offset;
      end
    end
  end

  // ------------------------------------------------------------------
  // Counts and end entry
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hit_count <= '0;
      cut_count <= '0;
      done      <= 1'b0;
      overflow  <= 1'b0;
      obj_last  <= 1'b0;
      seg_last  <= '0;
      last_hit  <= '0;
    end else begin
      if (write_hit) begin
        hit_count <= hit_count + 1'b1;
        last_hit  <= entry_offset;
      end
      if (write_cut) begin
        cut_count <= cut_count + 1'b1;
      end
      // A short segment always ends its object. A full one is marked by
      // the cut flag of its end entry.
      if (entry_valid && entry_end) begin
        done     <= 1'b1;
        overflow <= entry_overflow;
        seg_last <= entry_offset;
        obj_last <= entry_cut || entry_offset != 14'h3FFF;
      end
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && !clear && entry_valid) begin
      assert (!done)
        else $error("list entry into a complete list buffer");
      assert (!write_hit || hit_count < HW'(HITS))
        else $error("list with more than %0d hits", HITS);
      assert (!write_cut || cut_count < CW'(CUTS))
        else $error("list with more than %0d cuts", CUTS);
    end
  end

endmodule
