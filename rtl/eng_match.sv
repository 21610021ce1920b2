// ----------------------------------------------------------------------
// eng_match.sv   Hash completion and mask compare
// ----------------------------------------------------------------------

module eng_match #(
  parameter int POSITIONS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,

  input  logic [1:0][31:0]             strict_mask,
  input  logic [1:0][31:0]             loose_mask,

  input  logic                         in_valid,
  input  eng_pkg::chunk_tag_t          in_tag,
  input  logic [POSITIONS-1:0][31:0]   in_prefix,
  input  logic [31:0]                  in_carry,

  output logic                         out_valid,
  output eng_pkg::chunk_tag_t          out_tag,
  output logic [POSITIONS-1:0]         out_strict,
  output logic [POSITIONS-1:0]         out_loose
);

  logic [POSITIONS-1:0][31:0]   hash;
  logic                         hash_valid;
  eng_pkg::chunk_tag_t          hash_tag;
  logic [POSITIONS-1:0][31:0]   hash_q;
  logic [31:0]                  strict_sel;
  logic [31:0]                  loose_sel;
  logic [POSITIONS-1:0]         strict_hit;
  logic [POSITIONS-1:0]         loose_hit;

  // ------------------------------------------------------------------
  // Hash
  // ------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      hash[j] = in_prefix[j] + (in_carry << (j + 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hash_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      hash_valid <= in_valid;
      out_valid  <= hash_valid;
    end
  end

  always_ff @(posedge clk) begin
    hash_tag <= in_tag;
    hash_q   <= hash;
  end

  // ------------------------------------------------------------------
  // Mask compare
  // ------------------------------------------------------------------

  assign strict_sel = strict_mask[hash_tag.slot];
  assign loose_sel  = loose_mask[hash_tag.slot];

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      strict_hit[j] = (hash_q[j] & strict_sel) == 32'd0;
      loose_hit[j] = (hash_q[j] & loose_sel) == 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    out_tag    <= hash_tag;
    out_strict <= strict_hit;
    out_loose  <= loose_hit;
  end

endmodule
