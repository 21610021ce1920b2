// ----------------------------------------------------------------------
// reset_x_tb.sv   Control outputs known after reset, four-state
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real REF_HALF_NS  = 5.0;
  localparam real FAB_HALF_NS  = 0.5;
  localparam real RESET_NS     = 100.0;
  localparam real WATCH_NS     = 5000.0;

  logic         ref_clk;
  logic         fab_clk;
  logic         ref_rst_n;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic [511:0] out_data;
  logic [63:0]  out_cut;
  logic         dsc_valid;
  logic [31:0]  dsc_obj;
  logic [39:0]  dsc_offset;
  logic [14:0]  dsc_length;
  logic         dsc_abort;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [50:0]  scan_out;
  string        omitted;
  int           checks;
  int           unknown;
  bit           released;

  // ====================================================================
  // Design under test
  // ====================================================================

  // Inputs idle and known, in functional mode
  kepel_chk dut (
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .in_bytes   (6'd0),
    .in_obj     (32'd0),
    .in_data    (512'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_cut    (out_cut),
    .dsc_valid  (dsc_valid),
    .dsc_ready  (1'b1),
    .dsc_obj    (dsc_obj),
    .dsc_offset (dsc_offset),
    .dsc_length (dsc_length),
    .dsc_abort  (dsc_abort),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (51'd0),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    ref_clk = 1'b0;
    forever #(REF_HALF_NS) ref_clk = ~ref_clk;
  end

  initial begin
    fab_clk = 1'b0;
    forever #(FAB_HALF_NS) fab_clk = ~fab_clk;
  end

  // ====================================================================
  // Control outputs
  // ====================================================================

  // Valid, ready and acknowledge are checked in every cycle, and so are
  // the read data (0 outside an acknowledge) and the scan outputs (tied
  // low in functional mode). The last and abort flags and the cut marks
  // belong to a beat or descriptor, so they are checked whenever their
  // valid is not 0, as a stream protocol checker does. The data and
  // descriptor fields are left out.
  function automatic void check_outputs(input string clock);
    checks++;
    check_bits("in_ready", in_ready, clock);
    check_bits("out_valid", out_valid, clock);
    check_bits("dsc_valid", dsc_valid, clock);
    check_bits("reg_ack", reg_ack, clock);
    check_bits("reg_rdata", reg_rdata, clock);
    check_bits("scan_out", scan_out, clock);
    if (out_valid !== 1'b0) begin
      check_bits("out_last", out_last, clock);
      check_bits("out_cut", out_cut, clock);
    end
    if (dsc_valid !== 1'b0) begin
      check_bits("dsc_abort", dsc_abort, clock);
    end
  endfunction

  function automatic void check_bits(input string name, input logic [63:0] value, input string clock);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("FAIL: %s is %h at %0t (%s)", name, value, $time, clock);
      end
    end
  endfunction

  always @(negedge fab_clk) begin
    if (released) begin
      check_outputs("fab_clk");
    end
  end

  always @(negedge ref_clk) begin
    if (released) begin
      check_outputs("ref_clk");
    end
  end

  // ====================================================================
  // Reset
  // ====================================================================

  // All three resets asserted together at their minimum length. The
  // plusarg +omit_reset=NAME leaves one port high, to see the check fail.
  initial begin
    if (!$value$plusargs("omit_reset=%s", omitted)) begin
      omitted = "";
    end
    checks   = 0;
    unknown  = 0;
    released = 1'b0;

    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    if (omitted == "ref_rst_n") ref_rst_n = 1'b1;
    if (omitted == "core_rst_n") core_rst_n = 1'b1;
    if (omitted == "fab_rst_n") fab_rst_n = 1'b1;
    if (omitted != "") begin
      $display("reset %s left out", omitted);
    end

    #(RESET_NS);
    ref_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    released   = 1'b1;

    // Watch through the PLL sequence and the shadow load
    #(WATCH_NS);
    if (in_ready !== 1'b1) begin
      $display("FAIL: in_ready is %b %0.0f ns after reset", in_ready, WATCH_NS);
      unknown++;
    end
    if (unknown == 0) begin
      $display("RESET PASS: %0d checks over %0.0f ns, in_ready high", checks, WATCH_NS);
    end else begin
      $error("RESET FAIL: %0d unknown values in %0d checks", unknown, checks);
    end
    $finish;
  end

endmodule
