// ----------------------------------------------------------------------
// chk_out_stage.sv   Output port stage with registered ready
// ----------------------------------------------------------------------

module chk_out_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             up_valid,
  input  logic [WIDTH-1:0] up_data,
  output logic             up_take,
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic             port_ready,
  output logic             done_valid,
  output logic [WIDTH-1:0] done_data
);

  logic             ready_q;
  logic             held_valid;
  logic [WIDTH-1:0] held_data;
  logic             advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      ready_q    <= port_ready;
      held_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      held_data <= up_data;
    end
  end

  // The port ready is only seen one cycle late, so the port shows either
  // the word it showed last cycle (not taken) or the next word (taken, or
  // nothing was shown). The port is a 2:1 mux of two registers selected by
  // the registered ready.
  assign advance    = !held_valid || ready_q;
  assign port_valid = advance ? up_valid : held_valid;
  assign port_data  = advance ? up_data : held_data;
  assign up_take    = advance && up_valid;

  // Word accepted at the port in the previous cycle
  assign done_valid = held_valid && ready_q;
  assign done_data  = held_data;

endmodule
