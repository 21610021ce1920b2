// ----------------------------------------------------------------------
// chk_regs.sv   Register port, status and configuration shadow
// ----------------------------------------------------------------------

module chk_regs #(
  parameter int POSITIONS = 16
) (
  // Reference domain
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [7:0]  pll_div,
  output logic        pll_bypass,
  input  logic        pll_locked,

  // Fabric-domain counters, Gray coded
  input  logic [15:0] drop_count_gray,
  input  logic [15:0] abort_count_gray,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] shadow_strict,
  output logic [31:0] shadow_loose,
  output logic        shadow_loaded
);

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_POSITIONS     = 6'h01;
  localparam logic [5:0] ADDR_STRICT_MASK   = 6'h02;
  localparam logic [5:0] ADDR_LOOSE_MASK    = 6'h03;
  localparam logic [5:0] ADDR_APPLY         = 6'h04;
  localparam logic [5:0] ADDR_PLL_CTRL      = 6'h05;
  localparam logic [5:0] ADDR_STATUS        = 6'h06;
  localparam logic [5:0] ADDR_DROP_COUNT    = 6'h07;
  localparam logic [5:0] ADDR_ABORT_COUNT   = 6'h08;
  localparam logic [5:0] ADDR_ACTIVE_STRICT = 6'h09;
  localparam logic [5:0] ADDR_ACTIVE_LOOSE  = 6'h0A;

  localparam logic [31:0] ID_VALUE       = 32'h4B43484B;
  localparam logic [31:0] STRICT_DEFAULT = 32'hFFFE0000;
  localparam logic [31:0] LOOSE_DEFAULT  = 32'hFFE00000;
  localparam logic [7:0]  DIV_DEFAULT    = 8'd141;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ====================================================================
  // Port registers
  // ====================================================================

  logic        req_q;
  logic        write_q;
  logic [5:0]  word_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        access;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge ref_clk) begin
    write_q <= reg_write;
    word_q  <= reg_addr[7:2];
    wdata_q <= reg_wdata;
  end

  assign access = req_q && !ack_q;

  // ====================================================================
  // Configuration and status registers
  // ====================================================================

  logic [31:0] strict_pending;
  logic [31:0] loose_pending;
  logic [31:0] strict_active;
  logic [31:0] loose_active;
  logic        apply_pending;
  logic        reload;
  logic        drop_sticky;
  logic        abort_sticky;
  logic [15:0] drop_gray_sync;
  logic [15:0] abort_gray_sync;
  logic [15:0] drop_gray_last;
  logic [15:0] abort_gray_last;
  logic        loaded_sync;
  logic        core_rst_sync;
  logic        shadow_req;
  logic        shadow_ack_sync;
  logic        shadow_busy;
  logic        write_strobe;

  assign write_strobe = access && write_q;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      strict_pending <= STRICT_DEFAULT;
      loose_pending  <= LOOSE_DEFAULT;
      strict_active  <= STRICT_DEFAULT;
      loose_active   <= LOOSE_DEFAULT;
      pll_div        <= DIV_DEFAULT;
      pll_bypass     <= 1'b0;
    end else if (write_strobe) begin
      case (word_q)
        ADDR_STRICT_MASK: strict_pending <= wdata_q;
        ADDR_LOOSE_MASK:  loose_pending  <= wdata_q;
        ADDR_APPLY: begin
          if (wdata_q[0]) begin
            strict_active <= strict_pending;
            loose_active  <= loose_pending;
          end
        end
        ADDR_PLL_CTRL: begin
          pll_div    <= wdata_q[7:0];
          pll_bypass <= wdata_q[8];
        end
        default: ;
      endcase
    end
  end

  // Counters from the fabric domain
  chk_sync #(.WIDTH(16)) u_drop_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (drop_count_gray),
    .q     (drop_gray_sync)
  );

  chk_sync #(.WIDTH(16)) u_abort_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (abort_count_gray),
    .q     (abort_gray_sync)
  );

  // Status levels from the core domain
  chk_sync #(.WIDTH(1)) u_loaded_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (shadow_loaded),
    .q     (loaded_sync)
  );

  chk_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_rst_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (~core_rst_n),
    .q     (core_rst_sync)
  );

  // Sticky flags
  // A counter that moves to a nonzero value sets its flag. The return to
  // zero after a fabric reset does not.
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      drop_gray_last  <= '0;
      abort_gray_last <= '0;
      drop_sticky     <= 1'b0;
      abort_sticky    <= 1'b0;
    end else begin
      drop_gray_last  <= drop_gray_sync;
      abort_gray_last <= abort_gray_sync;
      if (drop_gray_sync != drop_gray_last && drop_gray_sync != '0) begin
        drop_sticky <= 1'b1;
      end else if (write_strobe && word_q == ADDR_STATUS && wdata_q[1]) begin
        drop_sticky <= 1'b0;
      end
      if (abort_gray_sync != abort_gray_last && abort_gray_sync != '0) begin
        abort_sticky <= 1'b1;
      end else if (write_strobe && word_q == ADDR_STATUS && wdata_q[2]) begin
        abort_sticky <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Shadow transfer, reference side
  // ====================================================================

  logic [31:0] send_strict;
  logic [31:0] send_loose;
  logic        shadow_start;

  // A transfer starts after an apply, after a reference reset, and
  // whenever the core reports an unloaded shadow, which covers a core
  // reset at any point of a transfer.
  assign shadow_busy  = shadow_req || shadow_ack_sync;
  assign shadow_start = !shadow_busy && (apply_pending || reload || !loaded_sync);

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      shadow_req    <= 1'b0;
      apply_pending <= 1'b0;
      reload        <= 1'b1;
    end else begin
      if (shadow_start) begin
        shadow_req    <= 1'b1;
        apply_pending <= 1'b0;
        reload        <= 1'b0;
      end else if (shadow_req && shadow_ack_sync) begin
        shadow_req <= 1'b0;
      end
      if (write_strobe && word_q == ADDR_APPLY && wdata_q[0]) begin
        apply_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      send_strict <= STRICT_DEFAULT;
      send_loose  <= LOOSE_DEFAULT;
    end else if (shadow_start) begin
      send_strict <= strict_active;
      send_loose  <= loose_active;
    end
  end

  // ====================================================================
  // Shadow transfer, core side
  // ====================================================================

  logic shadow_req_sync;
  logic shadow_ack;

  chk_sync #(.WIDTH(1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (shadow_req),
    .q     (shadow_req_sync)
  );

  chk_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (shadow_ack),
    .q     (shadow_ack_sync)
  );

  // send_strict and send_loose are stable from the request until the
  // acknowledge returns, so they are sampled here without synchronizers.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shadow_ack    <= 1'b0;
      shadow_loaded <= 1'b0;
      shadow_strict <= STRICT_DEFAULT;
      shadow_loose  <= LOOSE_DEFAULT;
    end else if (shadow_req_sync && !shadow_ack) begin
      shadow_ack    <= 1'b1;
      shadow_loaded <= 1'b1;
      shadow_strict <= send_strict;
      shadow_loose  <= send_loose;
    end else if (!shadow_req_sync && shadow_ack) begin
      shadow_ack <= 1'b0;
    end
  end

  // ====================================================================
  // Read data and acknowledge
  // ====================================================================

  logic [31:0] read_value;

  always_comb begin
    case (word_q)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_POSITIONS:     read_value = 32'(POSITIONS);
      ADDR_STRICT_MASK:   read_value = strict_pending;
      ADDR_LOOSE_MASK:    read_value = loose_pending;
      ADDR_APPLY:         read_value = {31'd0, apply_pending || shadow_busy};
      ADDR_PLL_CTRL:      read_value = {23'd0, pll_bypass, pll_div};
      ADDR_STATUS:        read_value = {27'd0, core_rst_sync, loaded_sync, abort_sticky, drop_sticky, pll_locked};
      ADDR_DROP_COUNT:    read_value = {16'd0, gray_to_binary(drop_gray_sync)};
      ADDR_ABORT_COUNT:   read_value = {16'd0, gray_to_binary(abort_gray_sync)};
      ADDR_ACTIVE_STRICT: read_value = strict_active;
      ADDR_ACTIVE_LOOSE:  read_value = loose_active;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else if (access) begin
      ack_q   <= 1'b1;
      rdata_q <= write_q ? '0 : read_value;
    end else if (!req_q && ack_q) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end
  end

  // The acknowledge falls at once when the reference reset is asserted.
  assign reg_ack   = ack_q & ref_rst_n;
  assign reg_rdata = rdata_q;

endmodule
