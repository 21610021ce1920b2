// ----------------------------------------------------------------------
// chk_pll_model.sv   Behavioral model of the PLL black box
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module chk_pll (
  input  logic       REF,
  output logic       CLKOUT,
  output logic       LOCK,
  input  logic       BYPASS,
  input  logic [7:0] DIV
);

  localparam int  RELOCK_CYCLES = 200;
  localparam real REF_PERIOD_PS = 10000.0;

  logic [7:0] divider;
  logic       bypass;
  int         settled;
  logic       oscillator;
  real        next_edge;

  initial begin
    divider = 8'd0;
    bypass  = 1'b0;
    settled = 0;
  end

  // Controls sampled on REF rising
  always @(posedge REF) begin
    bypass <= BYPASS;
    if (DIV !== divider) begin
      divider <= DIV;
      settled <= 0;
    end else if (settled < RELOCK_CYCLES) begin
      settled <= settled + 1;
    end
  end

  // Oscillator at REF * DIV / 10
  // Edges are placed from a real-valued schedule, so the period averages
  // exactly 100 ns / DIV while each edge lands on the nearest picosecond.
  initial begin
    oscillator = 1'b0;
    next_edge  = 0.0;
    forever begin
      if ($isunknown(divider) || divider == 8'd0) begin
        oscillator = 1'b0;
        @(divider);
        next_edge = $realtime;
      end else begin
        next_edge = next_edge + REF_PERIOD_PS * 5.0 / real'(divider);
        #(next_edge - $realtime);
        oscillator = ~oscillator;
      end
    end
  end

  // Outputs
  assign CLKOUT = bypass ? REF : oscillator;
  assign LOCK   = bypass || (settled >= RELOCK_CYCLES && divider != 8'd0);

endmodule
