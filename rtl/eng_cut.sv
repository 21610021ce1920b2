// ----------------------------------------------------------------------
// eng_cut.sv   Cut selection over one chunk a cycle
// ----------------------------------------------------------------------

module eng_cut #(
  parameter int POSITIONS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,

  input  logic [15:0]              rerun_base,
  input  logic [3:0]               rerun_low,

  input  logic                     in_valid,
  // The slot and fresh fields are spent before this stage
  /* verilator lint_off UNUSEDSIGNAL */
  input  eng_pkg::chunk_tag_t      in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [POSITIONS-1:0]     in_strict,
  input  logic [POSITIONS-1:0]     in_loose,

  output logic                     retire,
  output logic                     push,
  output logic [POSITIONS-1:0]     push_loose,
  output logic [POSITIONS-1:0]     push_strict,
  output logic [POSITIONS-1:0]     push_cut,
  output logic [10:0]              push_chunk,
  output logic                     push_end,
  output logic [3:0]               push_high
);

  logic [15:0]              length_q;
  logic [15:0]              base;
  logic [15:0]              base_next;
  logic [3:0]               low;
  logic [3:0]               high;
  logic [POSITIONS-1:0]     in_range;

  // Rule windows of each position: strict, loose and the size limit
  logic [POSITIONS-1:0][2:0] window;
  logic [POSITIONS-1:0][2:0] window_q;
  logic [POSITIONS-1:0][2:0] window_next;
  logic [POSITIONS-1:0][2:0] rerun_window;
  logic [POSITIONS-1:0][2:0] rerun_window_q;
  logic [POSITIONS-1:0]     rule_cut;
  logic                     any_rule;
  logic [3:0]               rule_index;
  logic [POSITIONS-1:0]     first_cut;
  logic [POSITIONS-1:0]     end_cut;

  function automatic logic [2:0] rule_window(input logic [15:0] count);
    rule_window[0] = (count[15:12] == 4'd0) && (count[11:10] != 2'd0);
    rule_window[1] = (count[15:14] == 2'd0) && (count[13:12] != 2'd0);
    rule_window[2] = count == 16'd16384;
  endfunction

  // ------------------------------------------------------------------
  // Positions of the chunk that belong to the list
  // ------------------------------------------------------------------

  assign base = !in_tag.first ? length_q : (in_tag.rerun ? rerun_base : 16'd0);
  assign low  = (in_tag.first && in_tag.rerun) ? rerun_low : 4'd0;
  assign high = in_tag.last ? in_tag.hi : 4'(POSITIONS - 1);

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      in_range[j] = in_tag.listable && (j[3:0] >= low) && (j[3:0] <= high);
    end
  end

  // ------------------------------------------------------------------
  // Chunking rule
  // ------------------------------------------------------------------

  // The windows of a chunk are found a cycle ahead from the length at its
  // start, so the loop through the length register holds only the hit
  // select. A cut leaves fewer than 16 bytes open, which no window takes.
  // The count wraps below zero before a re-run's start byte, where no
  // position is in range.
  assign base_next = base + 16'(POSITIONS);

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      window_next[j] = rule_window(base_next + 16'(j + 1));
      rerun_window[j] = rule_window(rerun_base + 16'(j + 1));
    end
  end

  always_ff @(posedge clk) begin
    rerun_window_q <= rerun_window;
  end

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      if (!in_tag.first) begin
        window[j] = window_q[j];
      end else if (in_tag.rerun) begin
        window[j] = rerun_window_q[j];
      end else begin
        window[j] = 3'b000;
      end
      rule_cut[j] = in_range[j] && ((in_strict[j] && window[j][0]) || (in_loose[j] && window[j][1]) || window[j][2]);
    end
  end

  // Chunks are at least 1,024 bytes, so the first rule cut is the only one
  always_comb begin
    any_rule = 1'b0;
    rule_index = 4'd0;
    for (int j = POSITIONS - 1; j >= 0; j--) begin
      if (rule_cut[j]) begin
        any_rule = 1'b1;
        rule_index = j[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_tag.listable) begin
      length_q <= any_rule ? 16'(POSITIONS - 1 - int'(rule_index)) : base_next;
      window_q <= any_rule ? '0 : window_next;
    end
  end

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      first_cut[j] = any_rule && (rule_index == j[3:0]);
      end_cut[j] = in_tag.last && in_tag.obj_last && (in_tag.hi == j[3:0]);
    end
  end

  // ------------------------------------------------------------------
  // Record of the chunk
  // ------------------------------------------------------------------

  // The record is registered ahead of the FIFO, whose write enables
  // fan out to every entry.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      retire <= 1'b0;
      push   <= 1'b0;
    end else begin
      retire <= in_valid;
      push   <= in_valid && in_tag.listable && ((|(in_loose & in_range)) || any_rule || end_cut != '0 || in_tag.last);
    end
  end

  always_ff @(posedge clk) begin
    push_loose  <= in_loose & in_range;
    push_strict <= in_strict & in_range;
    push_cut    <= first_cut | end_cut;
    push_chunk  <= in_tag.chunk;
    push_end    <= in_tag.last;
    push_high   <= in_tag.hi;
  end

endmodule
