// ----------------------------------------------------------------------
// chk_commit_list.sv   List buffer of one engine
// ----------------------------------------------------------------------

module chk_commit_list #(
  parameter int DEPTH = 80
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   entry_valid,
  input  logic [13:0]            entry_offset,
  input  logic                   entry_cut,
  input  logic                   entry_hit,
  input  logic                   entry_strict,
  input  logic                   entry_end,
  input  logic                   entry_overflow,
  input  logic                   clear,
  input  logic                   clear_flags,

  output logic                   done,
  output logic                   overflow,
  output logic                   obj_last,
  output logic [13:0]            seg_last,
  output logic [13:0]            last_hit,

  output logic [DEPTH-1:0][13:0] offset,
  output logic [DEPTH-1:0]       cut,
  output logic [DEPTH-1:0]       hit,
  output logic [DEPTH-1:0]       strict,

  // first strict hit, hit and cut at or after each entry
  output logic [DEPTH-1:0][14:0] next_strict,
  output logic [DEPTH-1:0][14:0] next_hit,
  output logic [DEPTH-1:0][13:0] next_cut
);

  localparam int PW = $clog2(DEPTH + 1);

  logic [PW-1:0]    write_ptr;
  logic             write;
  logic [DEPTH-1:0] upto;
  logic [DEPTH-1:0] strict_set;
  logic [DEPTH-1:0] hit_set;
  logic [DEPTH-1:0] cut_set;

  assign write = entry_valid && !entry_end;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      upto[i] = PW'(i) <= write_ptr;
    end
  end

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  // Offsets and forward data carry no reset. An entry counts only while
  // its flags are set, and forward data only while its set bit is, and
  // both are cleared with the buffer.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_ptr == PW'(i)) begin
        offset[i] <= entry_offset;
      end
      if (write && upto[i] && !strict_set[i]) begin
        next_strict[i] <= {entry_cut, entry_offset};
      end
      if (write && upto[i] && !hit_set[i]) begin
        next_hit[i] <= {entry_cut, entry_offset};
      end
      if (write && upto[i] && !cut_set[i]) begin
        next_cut[i] <= entry_offset;
      end
    end
  end

  // The flags are cleared one cycle after the buffer is given back, which
  // keeps their wide clear out of the walk's last cycle. Nothing reads
  // them in between because done falls with clear, and the engine's next
  // list reaches the buffer three cycles after cmt_free at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_flags) begin
      cut        <= '0;
      hit        <= '0;
      strict     <= '0;
      strict_set <= '0;
      hit_set    <= '0;
      cut_set    <= '0;
    end else if (write) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_ptr == PW'(i)) begin
          cut[i]    <= entry_cut;
          hit[i]    <= entry_hit;
          strict[i] <= entry_strict && entry_hit;
        end
        if (upto[i] && entry_strict && entry_hit) begin
          strict_set[i] <= 1'b1;
        end
        if (upto[i] && entry_hit) begin
          hit_set[i] <= 1'b1;
        end
        if (upto[i] && entry_cut) begin
          cut_set[i] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Pointer and end entry
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr <= '0;
      done      <= 1'b0;
      overflow  <= 1'b0;
      obj_last  <= 1'b0;
      seg_last  <= '0;
      last_hit  <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
        if (entry_hit) begin
          last_hit <= entry_offset;
        end
      end
      // A short segment always ends its object. A full one is marked by
      // the cut flag of its end entry.
      if (entry_valid && entry_end) begin
        done     <= 1'b1;
        overflow <= entry_overflow;
        seg_last <= entry_offset;
        obj_last <= entry_cut || entry_offset != 14'h3FFF;
      end
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && !clear && entry_valid) begin
      assert (!done)
        else $error("list entry into a complete list buffer");
      assert (entry_end || write_ptr < PW'(DEPTH))
        else $error("list longer than %0d entries", DEPTH);
    end
  end

endmodule
