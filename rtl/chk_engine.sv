// ----------------------------------------------------------------------
// chk_engine.sv   Hardened chunking engine partition
// ----------------------------------------------------------------------

module chk_engine #(
  parameter int POSITIONS = eng_pkg::POSITIONS
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  // Scan ports are joined to the chains in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,

  input  logic          seg_valid,
  input  logic [511:0]  seg_data,
  input  logic          seg_warm,
  input  logic          seg_first,
  input  logic          seg_last,
  input  logic [5:0]    seg_bytes,
  input  logic          seg_obj_first,
  input  logic          seg_obj_last,
  input  logic [31:0]   seg_strict,
  input  logic [31:0]   seg_loose,
  output logic          seg_release,
  output logic [10:0]   seg_left,

  output logic          lst_valid,
  output logic [13:0]   lst_offset,
  output logic          lst_cut,
  output logic          lst_hit,
  output logic          lst_strict,
  output logic          lst_end,
  output logic          lst_overflow,

  input  logic          cmt_accept,
  input  logic          cmt_rerun,
  input  logic [13:0]   cmt_start,
  input  logic [14:0]   cmt_length,
  input  logic          cmt_free
);

  // Input registers
  logic                 seg_valid_q;
  logic [511:0]         seg_data_q;
  logic                 seg_warm_q;
  logic                 seg_first_q;
  logic                 seg_last_q;
  logic [5:0]           seg_bytes_q;
  logic                 seg_obj_first_q;
  logic                 seg_obj_last_q;
  logic [31:0]          seg_strict_q;
  logic [31:0]          seg_loose_q;
  logic                 cmt_accept_q;
  logic                 cmt_rerun_q;
  logic [13:0]          cmt_start_q;
  logic [14:0]          cmt_length_q;
  logic                 cmt_free_q;

  // Buffer control
  logic                 wr_valid;
  logic                 wr_slot;
  logic [7:0]           wr_row;
  logic                 warm_valid;
  logic                 warm_slot;
  logic                 rd_issue;
  logic                 rd_slot;
  logic                 rd_warm;
  logic [9:0]           rd_word;
  logic [1:0]           rd_piece;
  eng_pkg::chunk_tag_t  rd_tag;
  logic                 flush;
  logic                 room;

  // Pipeline
  logic                        read_valid;
  eng_pkg::chunk_tag_t         read_tag;
  logic [8*POSITIONS-1:0]      read_bytes;
  logic                        sum_valid;
  eng_pkg::chunk_tag_t         sum_tag;
  logic [POSITIONS-1:0][31:0]  sum_prefix;
  logic [31:0]                 sum_carry;
  logic                        hit_valid;
  eng_pkg::chunk_tag_t         hit_tag;
  logic [POSITIONS-1:0]        hit_strict;
  logic [POSITIONS-1:0]        hit_loose;
  logic [1:0][31:0]            strict_mask;
  logic [1:0][31:0]            loose_mask;
  logic [15:0]                 rerun_base;
  logic [3:0]                  rerun_low;

  // Chunk records
  logic                        retire;
  logic                        push;
  logic [POSITIONS-1:0]        push_loose;
  logic [POSITIONS-1:0]        push_strict;
  logic [POSITIONS-1:0]        push_cut;
  logic [10:0]                 push_chunk;
  logic                        push_end;
  logic [3:0]                  push_high;

  // ------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------

  assign scan_out = 8'd0;

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid_q  <= 1'b0;
      cmt_accept_q <= 1'b0;
      cmt_rerun_q  <= 1'b0;
      cmt_free_q   <= 1'b0;
    end else begin
      seg_valid_q  <= seg_valid;
      cmt_accept_q <= cmt_accept;
      cmt_rerun_q  <= cmt_rerun;
      cmt_free_q   <= cmt_free;
    end
  end

  always_ff @(posedge clk) begin
    seg_data_q      <= seg_data;
    seg_warm_q      <= seg_warm;
    seg_first_q     <= seg_first;
    seg_last_q      <= seg_last;
    seg_bytes_q     <= seg_bytes;
    seg_obj_first_q <= seg_obj_first;
    seg_obj_last_q  <= seg_obj_last;
    seg_strict_q    <= seg_strict;
    seg_loose_q     <= seg_loose;
    cmt_start_q     <= cmt_start;
    cmt_length_q    <= cmt_length;
  end

  // ------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------

  eng_ctrl #(
    .POSITIONS (POSITIONS)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .seg_valid     (seg_valid_q),
    .seg_warm      (seg_warm_q),
    .seg_first     (seg_first_q),
    .seg_last      (seg_last_q),
    .seg_bytes     (seg_bytes_q),
    .seg_obj_first (seg_obj_first_q),
    .seg_obj_last  (seg_obj_last_q),
    .seg_strict    (seg_strict_q),
    .seg_loose     (seg_loose_q),
    .cmt_accept    (cmt_accept_q),
    .cmt_rerun     (cmt_rerun_q),
    .cmt_start     (cmt_start_q),
    .cmt_length    (cmt_length_q),
    .room          (room),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_row        (wr_row),
    .warm_valid    (warm_valid),
    .warm_slot     (warm_slot),
    .rd_issue      (rd_issue),
    .rd_slot       (rd_slot),
    .rd_warm       (rd_warm),
    .rd_word       (rd_word),
    .rd_piece      (rd_piece),
    .rd_tag        (rd_tag),
    .strict_mask   (strict_mask),
    .loose_mask    (loose_mask),
    .rerun_base    (rerun_base),
    .rerun_low     (rerun_low),
    .flush         (flush),
    .seg_release   (seg_release),
    .seg_left      (seg_left)
  );

  eng_buffer #(
    .POSITIONS (POSITIONS)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .test_mode  (test_mode),
    .wr_valid   (wr_valid),
    .wr_slot    (wr_slot),
    .wr_row     (wr_row),
    .wr_data    (seg_data_q),
    .warm_valid (warm_valid),
    .warm_slot  (warm_slot),
    .rd_issue   (rd_issue),
    .rd_slot    (rd_slot),
    .rd_warm    (rd_warm),
    .rd_word    (rd_word),
    .rd_piece   (rd_piece),
    .rd_tag     (rd_tag),
    .out_valid  (read_valid),
    .out_tag    (read_tag),
    .out_bytes  (read_bytes)
  );

  eng_hash #(
    .POSITIONS (POSITIONS)
  ) u_hash (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .in_valid   (read_valid),
    .in_tag     (read_tag),
    .in_bytes   (read_bytes),
    .out_valid  (sum_valid),
    .out_tag    (sum_tag),
    .out_prefix (sum_prefix),
    .out_carry  (sum_carry)
  );

  eng_match #(
    .POSITIONS (POSITIONS)
  ) u_match (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .strict_mask (strict_mask),
    .loose_mask  (loose_mask),
    .in_valid    (sum_valid),
    .in_tag      (sum_tag),
    .in_prefix   (sum_prefix),
    .in_carry    (sum_carry),
    .out_valid   (hit_valid),
    .out_tag     (hit_tag),
    .out_strict  (hit_strict),
    .out_loose   (hit_loose)
  );

  eng_cut #(
    .POSITIONS (POSITIONS)
  ) u_cut (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .rerun_base  (rerun_base),
    .rerun_low   (rerun_low),
    .in_valid    (hit_valid),
    .in_tag      (hit_tag),
    .in_strict   (hit_strict),
    .in_loose    (hit_loose),
    .retire      (retire),
    .push        (push),
    .push_loose  (push_loose),
    .push_strict (push_strict),
    .push_cut    (push_cut),
    .push_chunk  (push_chunk),
    .push_end    (push_end),
    .push_high   (push_high)
  );

  eng_list #(
    .POSITIONS (POSITIONS)
  ) u_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .issue         (rd_issue),
    .room          (room),
    .retire        (retire),
    .push          (push),
    .push_loose    (push_loose),
    .push_strict   (push_strict),
    .push_cut      (push_cut),
    .push_chunk    (push_chunk),
    .push_end      (push_end),
    .push_high     (push_high),
    .decision      (cmt_accept_q || cmt_rerun_q),
    .credit_return (cmt_free_q),
    .lst_valid     (lst_valid),
    .lst_offset    (lst_offset),
    .lst_cut       (lst_cut),
    .lst_hit       (lst_hit),
    .lst_strict    (lst_strict),
    .lst_end       (lst_end),
    .lst_overflow  (lst_overflow)
  );

endmodule
