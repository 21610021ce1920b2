// ----------------------------------------------------------------------
// eng_hash.sv   Gear lookup and window sums
// ----------------------------------------------------------------------

module eng_hash #(
  parameter int POSITIONS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,

  input  logic                         in_valid,
  input  eng_pkg::chunk_tag_t          in_tag,
  input  logic [8*POSITIONS-1:0]       in_bytes,

  output logic                         out_valid,
  output eng_pkg::chunk_tag_t          out_tag,
  output logic [POSITIONS-1:0][31:0]   out_prefix,
  output logic [31:0]                  out_carry
);

  localparam int HISTORY = 32 / POSITIONS;

  logic                         table_valid;
  eng_pkg::chunk_tag_t          table_tag;
  logic [POSITIONS-1:0][31:0]   table_low;
  logic [POSITIONS-1:0][31:0]   table_high;
  logic [POSITIONS-1:0]         table_top;

  logic [POSITIONS-1:0][31:0]   gear;
  logic [POSITIONS-1:0][31:0]   pair_sum;
  logic                         pair_valid;
  eng_pkg::chunk_tag_t          pair_tag;
  logic [POSITIONS-1:0][31:0]   pair_q;

  logic [POSITIONS-1:0][31:0]   group_sum;
  logic                         group_valid;
  eng_pkg::chunk_tag_t          group_tag;
  logic [POSITIONS-1:0][31:0]   group_q;

  logic [POSITIONS-1:0][31:0]   prefix_sum;
  logic [31:0]                  carry_sum;
  logic [HISTORY-1:0][31:0]     history;

  // ------------------------------------------------------------------
  // Valid bits
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      table_valid <= 1'b0;
      pair_valid  <= 1'b0;
      group_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      table_valid <= in_valid;
      pair_valid  <= table_valid;
      group_valid <= pair_valid;
      out_valid   <= group_valid;
    end
  end

  // ------------------------------------------------------------------
  // Gear lookup
  // ------------------------------------------------------------------

  // The table is read as two halves by the low seven bits, and the top
  // bit picks one a cycle later, because the whole table does not fit
  // in one cycle.
  always_ff @(posedge clk) begin
    table_tag <= in_tag;
    for (int j = 0; j < POSITIONS; j++) begin
      table_low[j]  <= eng_gear_pkg::gear({1'b0, in_bytes[8*j +: 7]});
      table_high[j] <= eng_gear_pkg::gear({1'b1, in_bytes[8*j +: 7]});
      table_top[j]  <= in_bytes[8*j+7];
    end
  end

  // ------------------------------------------------------------------
  // Sums of byte pairs
  // ------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      gear[j] = table_top[j] ? table_high[j] : table_low[j];
    end
    for (int j = 0; j < POSITIONS; j++) begin
      if (j % 2 == 1) begin
        pair_sum[j] = gear[j] + (gear[j-1] << 1);
      end else begin
        pair_sum[j] = gear[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_tag <= table_tag;
    pair_q   <= pair_sum;
  end

  // ------------------------------------------------------------------
  // Sums within groups of four bytes
  // ------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      if (j % 4 >= 2) begin
        group_sum[j] = pair_q[j] + (pair_q[(j / 4) * 4 + 1] << (j % 4 - 1));
      end else begin
        group_sum[j] = pair_q[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    group_tag <= pair_tag;
    group_q   <= group_sum;
  end

  // ------------------------------------------------------------------
  // Sums across groups and the carry of earlier chunks
  // ------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      prefix_sum[j] = group_q[j];
      for (int g = 0; g < j / 4; g++) begin
        prefix_sum[j] = prefix_sum[j] + (group_q[4*g+3] << (j - 4*g - 3));
      end
    end
  end

  // The carry is the hash at the byte before the chunk
  always_comb begin
    carry_sum = '0;
    for (int k = 0; k < HISTORY; k++) begin
      carry_sum = carry_sum + (history[k] << (k * POSITIONS));
    end
  end

  always_ff @(posedge clk) begin
    out_tag    <= group_tag;
    out_prefix <= prefix_sum;
    out_carry  <= group_tag.fresh ? 32'd0 : carry_sum;
  end

  // Chunk totals, newest first
  always_ff @(posedge clk) begin
    if (group_valid) begin
      history[0] <= prefix_sum[POSITIONS-1];
      for (int k = 1; k < HISTORY; k++) begin
        history[k] <= group_tag.fresh ? 32'd0 : history[k-1];
      end
    end
  end

endmodule
