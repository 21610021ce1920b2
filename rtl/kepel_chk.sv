// ----------------------------------------------------------------------
// kepel_chk.sv   Kepel-CHK chunker top level
// ----------------------------------------------------------------------

module kepel_chk (
  // South edge
  input  logic [511:0] in_data,
  output logic [511:0] out_data,
  output logic [63:0]  out_cut,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [5:0]   in_bytes,
  input  logic [31:0]  in_obj,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [31:0]  dsc_obj,
  output logic [39:0]  dsc_offset,
  output logic [14:0]  dsc_length,
  output logic         dsc_abort,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // North edge
  input  logic         ref_clk,
  input  logic         ref_rst_n,
  input  logic         core_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  // The top's own chains (32 to 50) are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [50:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [50:0]  scan_out
);

  // Hardened engines take their size from the package, never by override
  localparam int POSITIONS = eng_pkg::POSITIONS;

  localparam int STAGE_WIDTH = 5 + 6 + 32 + 32 + 512;

  // ====================================================================
  // Clocks, resets and registers
  // ====================================================================

  logic        core_clk;
  logic        ref_rst_sync_n;
  logic        core_rst_sync_n;
  logic        core_path_rst_n;
  logic        fab_rst_sync_n;
  logic        fab_path_rst_n;
  logic [7:0]  pll_div;
  logic        pll_bypass;
  logic        pll_locked;
  logic [15:0] drop_count_gray;
  logic [15:0] abort_count_gray;
  logic [31:0] shadow_strict;
  logic [31:0] shadow_loose;
  logic        shadow_loaded;

  chk_clkrst u_clkrst (
    .ref_clk         (ref_clk),
    .ref_rst_n       (ref_rst_n),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .test_mode       (test_mode),
    .pll_div         (pll_div),
    .pll_bypass      (pll_bypass),
    .core_clk        (core_clk),
    .pll_locked      (pll_locked),
    .ref_rst_sync_n  (ref_rst_sync_n),
    .core_rst_sync_n (core_rst_sync_n),
    .core_path_rst_n (core_path_rst_n),
    .fab_rst_sync_n  (fab_rst_sync_n),
    .fab_path_rst_n  (fab_path_rst_n)
  );

  chk_regs #(
    .POSITIONS (POSITIONS)
  ) u_regs (
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_sync_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .pll_div          (pll_div),
    .pll_bypass       (pll_bypass),
    .pll_locked       (pll_locked),
    .drop_count_gray  (drop_count_gray),
    .abort_count_gray (abort_count_gray),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .shadow_strict    (shadow_strict),
    .shadow_loose     (shadow_loose),
    .shadow_loaded    (shadow_loaded)
  );

  // ====================================================================
  // Ingress and dispatch
  // ====================================================================

  logic         ing_valid;
  logic         ing_ready;
  logic [511:0] ing_data;
  logic         ing_first;
  logic         ing_last;
  logic [5:0]   ing_bytes;
  logic [31:0]  ing_obj;

  chk_ingress u_ingress (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_sync_n),
    .fab_path_rst_n  (fab_path_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_bytes        (in_bytes),
    .in_obj          (in_obj),
    .in_data         (in_data),
    .drop_count_gray (drop_count_gray),
    .core_clk        (core_clk),
    .core_path_rst_n (core_path_rst_n),
    .shadow_loaded   (shadow_loaded),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .ing_first       (ing_first),
    .ing_last        (ing_last),
    .ing_bytes       (ing_bytes),
    .ing_obj         (ing_obj)
  );

  logic [3:0]   seg_valid;
  logic [3:0]   seg_warm;
  logic [3:0]   seg_first;
  logic [3:0]   seg_last;
  logic [3:0]   seg_obj_first;
  logic [3:0]   seg_obj_last;
  logic [511:0] seg_data;
  logic [5:0]   seg_bytes;
  logic [31:0]  seg_strict;
  logic [31:0]  seg_loose;
  logic [3:0]   seg_release;
  logic [43:0]  seg_left;
  logic         tab_push;
  logic [1:0]   tab_engine;
  logic         tab_obj_first;
  logic         tab_full;
  logic         rng_wvalid;
  logic [511:0] rng_wdata;
  logic         rng_wfirst;
  logic         rng_wlast;
  logic [5:0]   rng_wbytes;
  logic [31:0]  rng_wobj;
  logic [10:0]  rng_space;

  chk_dispatch u_dispatch (
    .clk           (core_clk),
    .rst_n         (core_path_rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_first     (ing_first),
    .ing_last      (ing_last),
    .ing_bytes     (ing_bytes),
    .ing_obj       (ing_obj),
    .cfg_strict    (shadow_strict),
    .cfg_loose     (shadow_loose),
    .cfg_valid     (shadow_loaded),
    .seg_valid     (seg_valid),
    .seg_warm      (seg_warm),
    .seg_first     (seg_first),
    .seg_last      (seg_last),
    .seg_obj_first (seg_obj_first),
    .seg_obj_last  (seg_obj_last),
    .seg_data      (seg_data),
    .seg_bytes     (seg_bytes),
    .seg_strict    (seg_strict),
    .seg_loose     (seg_loose),
    .seg_release   (seg_release),
    .seg_left      (seg_left),
    .tab_push      (tab_push),
    .tab_engine    (tab_engine),
    .tab_obj_first (tab_obj_first),
    .tab_full      (tab_full),
    .rng_wvalid    (rng_wvalid),
    .rng_wdata     (rng_wdata),
    .rng_wfirst    (rng_wfirst),
    .rng_wlast     (rng_wlast),
    .rng_wbytes    (rng_wbytes),
    .rng_wobj      (rng_wobj),
    .rng_space     (rng_space)
  );

  // ====================================================================
  // Engine bus stages
  // ====================================================================

  // Two stages toward each engine, one back, so that no stage carries
  // the beat across more than about a third of the die.

  // Engine 0
  logic                   seg_a_valid0;
  logic [STAGE_WIDTH-1:0] seg_a_data0;
  logic                   seg_b_valid0;
  logic [STAGE_WIDTH-1:0] seg_b_data0;
  logic                   eng_release0;
  logic [10:0]            eng_left0;

  chk_pipe_reg #(
    .WIDTH (STAGE_WIDTH)
  ) u_seg_stage_a0 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (seg_valid[0]),
    .in_data   ({seg_warm[0], seg_first[0], seg_last[0], seg_obj_first[0], seg_obj_last[0],
                 seg_bytes, seg_strict, seg_loose, seg_data}),
    .out_valid (seg_a_valid0),
    .out_data  (seg_a_data0)
  );

  chk_pipe_reg #(
    .WIDTH (STAGE_WIDTH)
  ) u_seg_stage_b0 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (seg_a_valid0),
    .in_data   (seg_a_data0),
    .out_valid (seg_b_valid0),
    .out_data  (seg_b_data0)
  );

  chk_pipe_reg #(
    .WIDTH (11),
    .HOLD  (1'b0)
  ) u_seg_return0 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (eng_release0),
    .in_data   (eng_left0),
    .out_valid (seg_release[0]),
    .out_data  (seg_left[10:0])
  );

  // Engine 1
  logic                   seg_a_valid1;
  logic [STAGE_WIDTH-1:0] seg_a_data1;
  logic                   seg_b_valid1;
  logic [STAGE_WIDTH-1:0] seg_b_data1;
  logic                   eng_release1;
  logic [10:0]            eng_left1;

  chk_pipe_reg #(
    .WIDTH (STAGE_WIDTH)
  ) u_seg_stage_a1 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (seg_valid[1]),
    .in_data   ({seg_warm[1], seg_first[1], seg_last[1], seg_obj_first[1], seg_obj_last[1],
                 seg_bytes, seg_strict, seg_loose, seg_data}),
    .out_valid (seg_a_valid1),
    .out_data  (seg_a_data1)
  );

  chk_pipe_reg #(
    .WIDTH (STAGE_WIDTH)
  ) u_seg_stage_b1 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (seg_a_valid1),
    .in_data   (seg_a_data1),
    .out_valid (seg_b_valid1),
    .out_data  (seg_b_data1)
  );

  chk_pipe_reg #(
    .WIDTH (11),
    .HOLD  (1'b0)
  ) u_seg_return1 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (eng_release1),
    .in_data   (eng_left1),
    .out_valid (seg_release[1]),
    .out_data  (seg_left[21:11])
  );

  // Engine 2
  logic                   seg_a_valid2;
  logic [STAGE_WIDTH-1:0] seg_a_data2;
  logic                   seg_b_valid2;
  logic [STAGE_WIDTH-1:0] seg_b_data2;
  logic                   eng_release2;
  logic [10:0]            eng_left2;

  chk_pipe_reg #(
    .WIDTH (STAGE_WIDTH)
  ) u_seg_stage_a2 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (seg_valid[2]),
    .in_data   ({seg_warm[2], seg_first[2], seg_last[2], seg_obj_first[2], seg_obj_last[2],
                 seg_bytes, seg_strict, seg_loose, seg_data}),
    .out_valid (seg_a_valid2),
    .out_data  (seg_a_data2)
  );

  chk_pipe_reg #(
    .WIDTH (STAGE_WIDTH)
  ) u_seg_stage_b2 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (seg_a_valid2),
    .in_data   (seg_a_data2),
    .out_valid (seg_b_valid2),
    .out_data  (seg_b_data2)
  );

  chk_pipe_reg #(
    .WIDTH (11),
    .HOLD  (1'b0)
  ) u_seg_return2 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (eng_release2),
    .in_data   (eng_left2),
    .out_valid (seg_release[2]),
    .out_data  (seg_left[32:22])
  );

  // Engine 3
  logic                   seg_a_valid3;
  logic [STAGE_WIDTH-1:0] seg_a_data3;
  logic                   seg_b_valid3;
  logic [STAGE_WIDTH-1:0] seg_b_data3;
  logic                   eng_release3;
  logic [10:0]            eng_left3;

  chk_pipe_reg #(
    .WIDTH (STAGE_WIDTH)
  ) u_seg_stage_a3 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (seg_valid[3]),
    .in_data   ({seg_warm[3], seg_first[3], seg_last[3], seg_obj_first[3], seg_obj_last[3],
                 seg_bytes, seg_strict, seg_loose, seg_data}),
    .out_valid (seg_a_valid3),
    .out_data  (seg_a_data3)
  );

  chk_pipe_reg #(
    .WIDTH (STAGE_WIDTH)
  ) u_seg_stage_b3 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (seg_a_valid3),
    .in_data   (seg_a_data3),
    .out_valid (seg_b_valid3),
    .out_data  (seg_b_data3)
  );

  chk_pipe_reg #(
    .WIDTH (11),
    .HOLD  (1'b0)
  ) u_seg_return3 (
    .clk       (core_clk),
    .rst_n     (core_path_rst_n),
    .in_valid  (eng_release3),
    .in_data   (eng_left3),
    .out_valid (seg_release[3]),
    .out_data  (seg_left[43:33])
  );

  // ====================================================================
  // Engines
  // ====================================================================

  logic [3:0]  lst_valid;
  logic [55:0] lst_offset;
  logic [3:0]  lst_cut;
  logic [3:0]  lst_hit;
  logic [3:0]  lst_strict;
  logic [3:0]  lst_end;
  logic [3:0]  lst_overflow;
  logic [3:0]  cmt_accept;
  logic [3:0]  cmt_rerun;
  logic [55:0] cmt_start;
  logic [59:0] cmt_length;
  logic [3:0]  cmt_free;

  chk_engine u_engine0 (
    .clk           (core_clk),
    .rst_n         (core_path_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .seg_valid     (seg_b_valid0),
    .seg_data      (seg_b_data0[511:0]),
    .seg_warm      (seg_b_data0[STAGE_WIDTH-1]),
    .seg_first     (seg_b_data0[STAGE_WIDTH-2]),
    .seg_last      (seg_b_data0[STAGE_WIDTH-3]),
    .seg_bytes     (seg_b_data0[581:576]),
    .seg_obj_first (seg_b_data0[STAGE_WIDTH-4]),
    .seg_obj_last  (seg_b_data0[STAGE_WIDTH-5]),
    .seg_strict    (seg_b_data0[575:544]),
    .seg_loose     (seg_b_data0[543:512]),
    .seg_release   (eng_release0),
    .seg_left      (eng_left0),
    .lst_valid     (lst_valid[0]),
    .lst_offset    (lst_offset[13:0]),
    .lst_cut       (lst_cut[0]),
    .lst_hit       (lst_hit[0]),
    .lst_strict    (lst_strict[0]),
    .lst_end       (lst_end[0]),
    .lst_overflow  (lst_overflow[0]),
    .cmt_accept    (cmt_accept[0]),
    .cmt_rerun     (cmt_rerun[0]),
    .cmt_start     (cmt_start[13:0]),
    .cmt_length    (cmt_length[14:0]),
    .cmt_free      (cmt_free[0])
  );

  chk_engine u_engine1 (
    .clk           (core_clk),
    .rst_n         (core_path_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .seg_valid     (seg_b_valid1),
    .seg_data      (seg_b_data1[511:0]),
    .seg_warm      (seg_b_data1[STAGE_WIDTH-1]),
    .seg_first     (seg_b_data1[STAGE_WIDTH-2]),
    .seg_last      (seg_b_data1[STAGE_WIDTH-3]),
    .seg_bytes     (seg_b_data1[581:576]),
    .seg_obj_first (seg_b_data1[STAGE_WIDTH-4]),
    .seg_obj_last  (seg_b_data1[STAGE_WIDTH-5]),
    .seg_strict    (seg_b_data1[575:544]),
    .seg_loose     (seg_b_data1[543:512]),
    .seg_release   (eng_release1),
    .seg_left      (eng_left1),
    .lst_valid     (lst_valid[1]),
    .lst_offset    (lst_offset[27:14]),
    .lst_cut       (lst_cut[1]),
    .lst_hit       (lst_hit[1]),
    .lst_strict    (lst_strict[1]),
    .lst_end       (lst_end[1]),
    .lst_overflow  (lst_overflow[1]),
    .cmt_accept    (cmt_accept[1]),
    .cmt_rerun     (cmt_rerun[1]),
    .cmt_start     (cmt_start[27:14]),
    .cmt_length    (cmt_length[29:15]),
    .cmt_free      (cmt_free[1])
  );

  chk_engine u_engine2 (
    .clk           (core_clk),
    .rst_n         (core_path_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .seg_valid     (seg_b_valid2),
    .seg_data      (seg_b_data2[511:0]),
    .seg_warm      (seg_b_data2[STAGE_WIDTH-1]),
    .seg_first     (seg_b_data2[STAGE_WIDTH-2]),
    .seg_last      (seg_b_data2[STAGE_WIDTH-3]),
    .seg_bytes     (seg_b_data2[581:576]),
    .seg_obj_first (seg_b_data2[STAGE_WIDTH-4]),
    .seg_obj_last  (seg_b_data2[STAGE_WIDTH-5]),
    .seg_strict    (seg_b_data2[575:544]),
    .seg_loose     (seg_b_data2[543:512]),
    .seg_release   (eng_release2),
    .seg_left      (eng_left2),
    .lst_valid     (lst_valid[2]),
    .lst_offset    (lst_offset[41:28]),
    .lst_cut       (lst_cut[2]),
    .lst_hit       (lst_hit[2]),
    .lst_strict    (lst_strict[2]),
    .lst_end       (lst_end[2]),
    .lst_overflow  (lst_overflow[2]),
    .cmt_accept    (cmt_accept[2]),
    .cmt_rerun     (cmt_rerun[2]),
    .cmt_start     (cmt_start[41:28]),
    .cmt_length    (cmt_length[44:30]),
    .cmt_free      (cmt_free[2])
  );

  chk_engine u_engine3 (
    .clk           (core_clk),
    .rst_n         (core_path_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .seg_valid     (seg_b_valid3),
    .seg_data      (seg_b_data3[511:0]),
    .seg_warm      (seg_b_data3[STAGE_WIDTH-1]),
    .seg_first     (seg_b_data3[STAGE_WIDTH-2]),
    .seg_last      (seg_b_data3[STAGE_WIDTH-3]),
    .seg_bytes     (seg_b_data3[581:576]),
    .seg_obj_first (seg_b_data3[STAGE_WIDTH-4]),
    .seg_obj_last  (seg_b_data3[STAGE_WIDTH-5]),
    .seg_strict    (seg_b_data3[575:544]),
    .seg_loose     (seg_b_data3[543:512]),
    .seg_release   (eng_release3),
    .seg_left      (eng_left3),
    .lst_valid     (lst_valid[3]),
    .lst_offset    (lst_offset[55:42]),
    .lst_cut       (lst_cut[3]),
    .lst_hit       (lst_hit[3]),
    .lst_strict    (lst_strict[3]),
    .lst_end       (lst_end[3]),
    .lst_overflow  (lst_overflow[3]),
    .cmt_accept    (cmt_accept[3]),
    .cmt_rerun     (cmt_rerun[3]),
    .cmt_start     (cmt_start[55:42]),
    .cmt_length    (cmt_length[59:45]),
    .cmt_free      (cmt_free[3])
  );

  // ====================================================================
  // Commit, emission and egress
  // ====================================================================

  logic        cut_valid;
  logic        cut_ready;
  logic [13:0] cut_offset;
  logic        cut_end;

  chk_commit u_commit (
    .clk           (core_clk),
    .rst_n         (core_path_rst_n),
    .tab_push      (tab_push),
    .tab_engine    (tab_engine),
    .tab_obj_first (tab_obj_first),
    .tab_full      (tab_full),
    .lst_valid     (lst_valid),
    .lst_offset    (lst_offset),
    .lst_cut       (lst_cut),
    .lst_hit       (lst_hit),
    .lst_strict    (lst_strict),
    .lst_end       (lst_end),
    .lst_overflow  (lst_overflow),
    .cmt_accept    (cmt_accept),
    .cmt_rerun     (cmt_rerun),
    .cmt_start     (cmt_start),
    .cmt_length    (cmt_length),
    .cmt_free      (cmt_free),
    .cut_valid     (cut_valid),
    .cut_ready     (cut_ready),
    .cut_offset    (cut_offset),
    .cut_end       (cut_end)
  );

  logic         emt_valid;
  logic         emt_ready;
  logic [511:0] emt_data;
  logic         emt_cut_valid;
  logic [5:0]   emt_cut_pos;
  logic         emt_last;
  logic [5:0]   emt_end_pos;
  logic [31:0]  emt_obj;
  logic         edc_valid;
  logic         edc_ready;
  logic [31:0]  edc_obj;
  logic [39:0]  edc_offset;
  logic [14:0]  edc_length;
  logic         edc_abort;

  chk_emit u_emit (
    .clk           (core_clk),
    .rst_n         (core_path_rst_n),
    .test_mode     (test_mode),
    .rng_wvalid    (rng_wvalid),
    .rng_wdata     (rng_wdata),
    .rng_wfirst    (rng_wfirst),
    .rng_wlast     (rng_wlast),
    .rng_wbytes    (rng_wbytes),
    .rng_wobj      (rng_wobj),
    .rng_space     (rng_space),
    .cut_valid     (cut_valid),
    .cut_ready     (cut_ready),
    .cut_offset    (cut_offset),
    .cut_end       (cut_end),
    .emt_valid     (emt_valid),
    .emt_ready     (emt_ready),
    .emt_data      (emt_data),
    .emt_cut_valid (emt_cut_valid),
    .emt_cut_pos   (emt_cut_pos),
    .emt_last      (emt_last),
    .emt_end_pos   (emt_end_pos),
    .emt_obj       (emt_obj),
    .edc_valid     (edc_valid),
    .edc_ready     (edc_ready),
    .edc_obj       (edc_obj),
    .edc_offset    (edc_offset),
    .edc_length    (edc_length),
    .edc_abort     (edc_abort)
  );

  chk_egress u_egress (
    .core_clk         (core_clk),
    .core_path_rst_n  (core_path_rst_n),
    .emt_valid        (emt_valid),
    .emt_ready        (emt_ready),
    .emt_data         (emt_data),
    .emt_cut_valid    (emt_cut_valid),
    .emt_cut_pos      (emt_cut_pos),
    .emt_last         (emt_last),
    .emt_end_pos      (emt_end_pos),
    .emt_obj          (emt_obj),
    .edc_valid        (edc_valid),
    .edc_ready        (edc_ready),
    .edc_obj          (edc_obj),
    .edc_offset       (edc_offset),
    .edc_length       (edc_length),
    .edc_abort        (edc_abort),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_sync_n),
    .fab_path_rst_n   (fab_path_rst_n),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_cut          (out_cut),
    .out_last         (out_last),
    .dsc_valid        (dsc_valid),
    .dsc_ready        (dsc_ready),
    .dsc_obj          (dsc_obj),
    .dsc_offset       (dsc_offset),
    .dsc_length       (dsc_length),
    .dsc_abort        (dsc_abort),
    .abort_count_gray (abort_count_gray)
  );

  // ====================================================================
  // Scan
  // ====================================================================

  assign scan_out[50:32] = '0;

endmodule
