// ----------------------------------------------------------------------
// chk_clkrst.sv   PLL, divider sequence and reset synchronizers
// ----------------------------------------------------------------------

module chk_clkrst (
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic       core_rst_n,
  input  logic       fab_clk,
  input  logic       fab_rst_n,
  input  logic       test_mode,
  input  logic [7:0] pll_div,
  input  logic       pll_bypass,
  output logic       core_clk,
  output logic       pll_locked,
  output logic       ref_rst_sync_n,
  output logic       core_rst_sync_n,
  output logic       core_path_rst_n,
  output logic       fab_rst_sync_n,
  output logic       fab_path_rst_n
);

  localparam logic [7:0] DIV_DEFAULT    = 8'd141;
  localparam int         SETTLE_CYCLES  = 64;

  typedef enum logic [1:0] {
    HOLD,
    SETTLE,
    WAIT_LOCK,
    RUN
  } state_t;

  state_t     state;
  logic [5:0] settle_count;
  logic [7:0] div_applied;
  logic       bypass_applied;
  logic       bypass_pin;
  logic       lock_pin;
  logic       lock_sync;
  logic       core_hold;
  logic       core_arst_n;

  // ====================================================================
  // PLL
  // ====================================================================

  assign bypass_pin = bypass_applied | test_mode;

  chk_pll u_pll (
    .REF    (ref_clk),
    .CLKOUT (core_clk),
    .LOCK   (lock_pin),
    .BYPASS (bypass_pin),
    .DIV    (div_applied)
  );

  chk_sync #(.WIDTH(1)) u_lock_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_sync_n),
    .d     (lock_pin),
    .q     (lock_sync)
  );

  assign pll_locked = lock_sync;

  // ====================================================================
  // Divider and bypass sequence
  // ====================================================================

  // Core reset is held one reference cycle before a new divider or bypass
  // value reaches the PLL, then through 64 cycles of settling and until
  // lock. A loss of lock restarts the settling count.
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_sync_n) begin
      state        <= HOLD;
      settle_count <= '0;
    end else begin
      case (state)
        HOLD: begin
          state        <= SETTLE;
          settle_count <= '0;
        end
        SETTLE: begin
          settle_count <= settle_count + 6'd1;
          if (settle_count == 6'(SETTLE_CYCLES - 1)) begin
            state <= WAIT_LOCK;
          end
        end
        WAIT_LOCK: begin
          if (bypass_pin || lock_sync) begin
            state <= RUN;
          end
        end
        default: begin
          if (pll_div != div_applied || pll_bypass != bypass_applied) begin
            state <= HOLD;
          end else if (!bypass_pin && !lock_sync) begin
            state        <= SETTLE;
            settle_count <= '0;
          end
        end
      endcase
    end
  end

  // Applied bypass, in the scan chains
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_sync_n) begin
      bypass_applied <= 1'b0;
    end else if (state == HOLD) begin
      bypass_applied <= pll_bypass;
    end
  end

  // Applied divider
  // Kept out of the scan chains, and holds in test mode so that shift
  // never disturbs the divider.
  always_ff @(posedge ref_clk) begin
    if (!test_mode) begin
      if (!ref_rst_sync_n) begin
        div_applied <= DIV_DEFAULT;
      end else if (state == HOLD) begin
        div_applied <= pll_div;
      end
    end
  end

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_sync_n) begin
      core_hold <= 1'b1;
    end else begin
      core_hold <= (state != RUN) || (pll_div != div_applied) || (pll_bypass != bypass_applied)
                   || (!bypass_pin && !lock_sync);
    end
  end

  // ====================================================================
  // Reset synchronizers
  // ====================================================================

  assign core_arst_n = core_rst_n & ref_rst_sync_n & ~core_hold;

  chk_sync_rst u_ref_rst (
    .clk    (ref_clk),
    .arst_n (ref_rst_n),
    .rst_n  (ref_rst_sync_n)
  );

  // Core logic outside the data path (configuration shadow)
  chk_sync_rst u_core_rst (
    .clk    (core_clk),
    .arst_n (core_arst_n),
    .rst_n  (core_rst_sync_n)
  );

  // Core data path, also cleared by a fabric reset
  chk_sync_rst u_core_path_rst (
    .clk    (core_clk),
    .arst_n (core_arst_n & fab_rst_n),
    .rst_n  (core_path_rst_n)
  );

  // Fabric port logic
  chk_sync_rst u_fab_rst (
    .clk    (fab_clk),
    .arst_n (fab_rst_n),
    .rst_n  (fab_rst_sync_n)
  );

  // Fabric side of both FIFOs, also cleared by a core reset
  chk_sync_rst u_fab_path_rst (
    .clk    (fab_clk),
    .arst_n (fab_rst_n & core_arst_n),
    .rst_n  (fab_path_rst_n)
  );

endmodule
