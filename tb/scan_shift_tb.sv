// ----------------------------------------------------------------------
// scan_shift_tb.sv   Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table of the netlist under test
  `include "scan_table.svh"

  localparam int MARGIN = 128;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_LENGTH[chain] > longest) begin
        longest = SCAN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + MARGIN;

  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;
  bit                     stream [SCAN_CHAINS][CYCLES];
  int                     checked [SCAN_CHAINS];
  int                     mismatches [SCAN_CHAINS];
  int                     failures;

  // ====================================================================
  // Design under test
  // ====================================================================

`ifdef SCAN_TOP
  logic ref_clk;
  logic fab_clk;

  // Functional inputs idle and every reset asserted, as after test mode
  // entry. Shift needs none of them.
  kepel_chk dut (
    .ref_clk    (ref_clk),
    .ref_rst_n  (1'b0),
    .core_rst_n (1'b0),
    .fab_clk    (fab_clk),
    .fab_rst_n  (1'b0),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .in_bytes   (6'd0),
    .in_obj     (32'd0),
    .in_data    (512'd0),
    .out_valid  (),
    .out_ready  (1'b0),
    .out_last   (),
    .out_data   (),
    .out_cut    (),
    .dsc_valid  (),
    .dsc_ready  (1'b0),
    .dsc_obj    (),
    .dsc_offset (),
    .dsc_length (),
    .dsc_abort  (),
    .reg_req    (1'b0),
    .reg_ack    (),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic clk;

  chk_engine dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .seg_valid     (1'b0),
    .seg_data      (512'd0),
    .seg_warm      (1'b0),
    .seg_first     (1'b0),
    .seg_last      (1'b0),
    .seg_bytes     (6'd0),
    .seg_obj_first (1'b0),
    .seg_obj_last  (1'b0),
    .seg_strict    (32'd0),
    .seg_loose     (32'd0),
    .seg_release   (),
    .seg_left      (),
    .lst_valid     (),
    .lst_offset    (),
    .lst_cut       (),
    .lst_hit       (),
    .lst_strict    (),
    .lst_end       (),
    .lst_overflow  (),
    .cmt_accept    (1'b0),
    .cmt_rerun     (1'b0),
    .cmt_start     (14'd0),
    .cmt_length    (15'd0),
    .cmt_free      (1'b0)
  );
`endif

  // ====================================================================
  // Patterns
  // ====================================================================

  // Each chain gets a walking one at its own position in a 32-bit word,
  // a flush of ones and of zeros and its own pseudo-random word, then
  // zeros. The quiet tail keeps the design's logic from toggling on
  // every edge, which would make the top's simulation many times slower.
  function automatic void build_streams();
    logic [31:0] state;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
      for (int position = 0; position < CYCLES; position++) begin
        if (position < 32) begin
          stream[chain][position] = (position == chain % 32);
        end else if (position < 48) begin
          stream[chain][position] = 1'b1;
        end else if (position < 64) begin
          stream[chain][position] = 1'b0;
        end else if (position < 96) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          stream[chain][position] = state[0];
        end else begin
          stream[chain][position] = 1'b0;
        end
      end
    end
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  // At the top, the reference and fabric edges alternate in order from
  // one cycle to the next. A chain that crosses between them then loses
  // or repeats a bit, so the crossing shows in the data.
  task automatic pulse(input int cycle);
`ifdef SCAN_TOP
    #2;
    if (cycle % 2 == 0) begin
      ref_clk = 1'b1;
      #2 fab_clk = 1'b1;
    end else begin
      fab_clk = 1'b1;
      #2 ref_clk = 1'b1;
    end
    #3;
    ref_clk = 1'b0;
    fab_clk = 1'b0;
    #3;
`else
    #2 clk = 1'b1;
    #5 clk = 1'b0;
    #3;
`endif
  endtask

  // ====================================================================
  // PLL in shift
  // ====================================================================

`ifdef SCAN_TOP
  // The PLL must stay bypassed and its divider must hold through shift,
  // or the core chains would run on the oscillator.
  logic [7:0] divider_at_entry;
  bit         shifting;
  int         divider_changes;

  always @(dut.\u_clkrst.u_pll .BYPASS) begin
    if (shifting && dut.\u_clkrst.u_pll .BYPASS !== 1'b1) begin
      $display("FAIL: PLL BYPASS is %b in shift at %0t", dut.\u_clkrst.u_pll .BYPASS, $time);
      failures++;
    end
  end

  always @(dut.\u_clkrst.u_pll .DIV) begin
    if (shifting && dut.\u_clkrst.u_pll .DIV !== divider_at_entry) begin
      if (divider_changes == 0) begin
        $display("FAIL: PLL DIV changed from %b to %b in shift at %0t", divider_at_entry,
                 dut.\u_clkrst.u_pll .DIV, $time);
      end
      divider_changes++;
    end
  end
`endif

  // ====================================================================
  // Shift
  // ====================================================================

  initial begin
    int expected;

    build_streams();
    failures = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
    end

    // Test mode entry
`ifdef SCAN_TOP
    ref_clk = 1'b0;
    fab_clk = 1'b0;
`else
    clk = 1'b0;
`endif
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    #20;

    // Two reference cycles settle the PLL into bypass before counting
`ifdef SCAN_TOP
    repeat (2) begin
      #2 ref_clk = 1'b1;
      #5 ref_clk = 1'b0;
      #3;
    end
    divider_at_entry = dut.\u_clkrst.u_pll .DIV;
    shifting = 1'b1;
    if (dut.\u_clkrst.u_pll .BYPASS !== 1'b1) begin
      $display("FAIL: PLL BYPASS is %b at test mode entry", dut.\u_clkrst.u_pll .BYPASS);
      failures++;
    end
`endif

    // After edge number cycle, scan_out shows the bit shifted in
    // length - 1 edges before, inverted once per flop and inverter.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      pulse(cycle);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle + 1 >= SCAN_LENGTH[chain]) begin
          expected = stream[chain][cycle + 1 - SCAN_LENGTH[chain]] ^ SCAN_INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== 1'(expected)) begin
            if (mismatches[chain] == 0) begin
              $display("FAIL: chain %0d edge %0d scan_out %b, expected %0d", chain, cycle + 1,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // Results
`ifdef SCAN_TOP
    if (divider_changes != 0) begin
      $display("FAIL: PLL DIV changed %0d times in shift", divider_changes);
      failures++;
    end
`endif
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %3d  length %5d  inverted %0d  checked %4d  mismatches %4d  %s", chain,
               SCAN_LENGTH[chain], SCAN_INVERT[chain], checked[chain], mismatches[chain],
               (mismatches[chain] == 0 && checked[chain] >= MARGIN) ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || checked[chain] < MARGIN) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", SCAN_CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL: %0d failures", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
