// ----------------------------------------------------------------------
// chk_pipe_reg.sv   Register stage for long top-level buses
// ----------------------------------------------------------------------

module chk_pipe_reg #(
  parameter int WIDTH = 8,
  parameter bit HOLD  = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= in_valid;
  end

  // With HOLD the data bits load only with a valid beat, so idle
  // stages of the other engines do not toggle.
  always_ff @(posedge clk) begin
    if (!HOLD || in_valid) out_data <= in_data;
  end

endmodule
