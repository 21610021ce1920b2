// ----------------------------------------------------------------------
// chk_commit_fifo.sv   Cut FIFO to the emit unit
// ----------------------------------------------------------------------

module chk_commit_fifo #(
  parameter int WIDTH = 15,
  parameter int DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  output logic [$clog2(DEPTH):0]   used,

  output logic                     pop_valid,
  input  logic                     pop_ready,
  output logic [WIDTH-1:0]         pop_data
);

  localparam int AW = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] data;
  logic [AW-1:0]               write_ptr;
  logic [AW-1:0]               read_ptr;
  logic                        pop;

  assign pop       = pop_valid && pop_ready;
  assign pop_valid = used != '0;
  assign pop_data  = data[read_ptr];

  always_ff @(posedge clk) begin
    if (push) begin
      data[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      used <= used + (AW+1)'(push) - (AW+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (used != (AW+1)'(DEPTH))
        else $error("cut FIFO overrun");
    end
  end

endmodule
