// ----------------------------------------------------------------------
// chk_pll.sv   PLL black box, ports only
// ----------------------------------------------------------------------

(* blackbox *)
module chk_pll (
  input  logic       REF,
  output logic       CLKOUT,
  output logic       LOCK,
  input  logic       BYPASS,
  input  logic [7:0] DIV
);

endmodule
