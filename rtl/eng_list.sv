// ----------------------------------------------------------------------
// eng_list.sv   Chunk record FIFO and list stream
// ----------------------------------------------------------------------

module eng_list #(
  parameter int POSITIONS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,

  input  logic                     issue,
  output logic                     room,

  input  logic                     retire,
  input  logic                     push,
  input  logic [POSITIONS-1:0]     push_loose,
  input  logic [POSITIONS-1:0]     push_strict,
  input  logic [POSITIONS-1:0]     push_cut,
  input  logic [10:0]              push_chunk,
  input  logic                     push_end,
  input  logic [3:0]               push_high,

  input  logic                     decision,
  input  logic                     credit_return,

  output logic                     lst_valid,
  output logic [13:0]              lst_offset,
  output logic                     lst_cut,
  output logic                     lst_hit,
  output logic                     lst_strict,
  output logic                     lst_end,
  output logic                     lst_overflow
);

  localparam int DEPTH = 12;
  localparam int HIT_LIMIT = 64;
  localparam int INDEX_BITS = $clog2(POSITIONS);

  logic [DEPTH-2:0][POSITIONS-1:0]  loose_mem;
  logic [DEPTH-2:0][POSITIONS-1:0]  strict_mem;
  logic [DEPTH-2:0][POSITIONS-1:0]  cut_mem;
  logic [DEPTH-2:0][10:0]           chunk_mem;
  logic [DEPTH-2:0]                 end_mem;
  logic [DEPTH-2:0][3:0]            high_mem;

  logic [3:0]               write_ptr;
  logic [3:0]               read_ptr;
  logic [3:0]               stored;
  logic [3:0]               reserved;
  logic                     pop;
  logic                     head_free;
  logic                     load_head;
  logic                     bypass;
  logic                     store;

  logic [POSITIONS-1:0]     done_q;
  logic [6:0]               hits_q;
  logic                     overflow_q;
  logic                     credit_q;
  logic                     waiting_q;

  logic [POSITIONS-1:0]     next_loose;
  logic [POSITIONS-1:0]     next_strict;
  logic [POSITIONS-1:0]     next_cut;
  logic [10:0]              next_chunk;
  logic                     next_end;
  logic [3:0]               next_high;

  logic                     head_valid;
  logic [POSITIONS-1:0]     head_loose;
  logic [POSITIONS-1:0]     head_strict;
  logic [POSITIONS-1:0]     head_cut;
  logic [10:0]              head_chunk;
  logic                     head_end;
  logic [3:0]               head_high;

  logic                     send;
  logic                     capped;
  logic [POSITIONS-1:0]     left_loose;
  logic [POSITIONS-1:0]     left_cut;
  logic [POSITIONS-1:0]     select;
  logic [INDEX_BITS-1:0]    index;
  logic [POSITIONS-1:0]     taken;
  logic                     entry_hit;
  logic [6:0]               hits_after;
  logic                     capped_after;
  logic [POSITIONS-1:0]     after_loose;
  logic [POSITIONS-1:0]     after_cut;
  logic                     record_done;
  logic                     send_entry;
  logic                     send_end;
  logic                     dropped;

  // ------------------------------------------------------------------
  // Record FIFO
  // ------------------------------------------------------------------

  // The head record sits in its own register ahead of the store, so the
  // entry selection starts from registers.
  assign head_free = !head_valid || pop;
  assign load_head = head_free && (stored != 4'd0);
  assign bypass    = head_free && (stored == 4'd0) && push;
  assign store     = push && !bypass;

  always_ff @(posedge clk) begin
    if (store) begin
      loose_mem[write_ptr]  <= push_loose;
      strict_mem[write_ptr] <= push_strict;
      cut_mem[write_ptr]    <= push_cut;
      chunk_mem[write_ptr]  <= push_chunk;
      end_mem[write_ptr]    <= push_end;
      high_mem[write_ptr]   <= push_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr  <= 4'd0;
      read_ptr   <= 4'd0;
      stored     <= 4'd0;
      head_valid <= 1'b0;
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == 4'(DEPTH - 2)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (load_head) begin
        read_ptr <= (read_ptr == 4'(DEPTH - 2)) ? 4'd0 : read_ptr + 4'd1;
      end
      stored <= stored + 4'(store) - 4'(load_head);
      head_valid <= !head_free || load_head || bypass;
    end
  end

  // The store has no power-of-two depth, so it is read by compare
  always_comb begin
    next_loose  = loose_mem[0];
    next_strict = strict_mem[0];
    next_cut    = cut_mem[0];
    next_chunk  = chunk_mem[0];
    next_end    = end_mem[0];
    next_high   = high_mem[0];
    for (int k = 1; k < DEPTH - 1; k++) begin
      if (read_ptr == 4'(k)) begin
        next_loose  = loose_mem[k];
        next_strict = strict_mem[k];
        next_cut    = cut_mem[k];
        next_chunk  = chunk_mem[k];
        next_end    = end_mem[k];
        next_high   = high_mem[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_loose  <= next_loose;
      head_strict <= next_strict;
      head_cut    <= next_cut;
      head_chunk  <= next_chunk;
      head_end    <= next_end;
      head_high   <= next_high;
    end else if (bypass) begin
      head_loose  <= push_loose;
      head_strict <= push_strict;
      head_cut    <= push_cut;
      head_chunk  <= push_chunk;
      head_end    <= push_end;
      head_high   <= push_high;
    end
  end

  // A chunk holds a record place from its read issue until its record
  // leaves the head, so the hash never has to stall. Twelve places cover
  // the chunks in flight between read issue and record, so an unblocked
  // list keeps the hash at one chunk a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + 4'(issue) - 4'(retire && !push) - 4'(pop);
    end
  end

  assign room = reserved != 4'(DEPTH);

  // ------------------------------------------------------------------
  // Entry selection
  // ------------------------------------------------------------------

  // The head is sent only with a credit and while no list awaits its
  // decision, which keeps the younger slot's list in the engine.
  assign send = head_valid && credit_q && !waiting_q;

  assign capped     = hits_q == 7'(HIT_LIMIT);
  assign left_loose = head_loose & ~done_q;
  assign left_cut   = head_cut & ~done_q;
  assign select     = left_cut | (capped ? '0 : left_loose);

  always_comb begin
    index = '0;
    for (int j = POSITIONS - 1; j >= 0; j--) begin
      if (select[j]) begin
        index = j[INDEX_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      taken[j] = index == j[INDEX_BITS-1:0];
    end
  end

  assign entry_hit    = !capped && left_loose[index];
  assign hits_after   = hits_q + 7'(entry_hit);
  assign capped_after = hits_after == 7'(HIT_LIMIT);
  assign after_loose  = left_loose & ~taken;
  assign after_cut    = left_cut & ~taken;
  assign record_done  = (after_cut | (capped_after ? '0 : after_loose)) == '0;

  assign send_entry = send && (select != '0);
  assign send_end   = send && (select == '0) && head_end;
  assign dropped    = (capped && (left_loose != '0)) || (send_entry && record_done && capped_after && (after_loose != '0));
  assign pop        = send && (select == '0 || (record_done && !head_end));

  // ------------------------------------------------------------------
  // List state
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done_q <= '0;
    end else if (pop) begin
      done_q <= '0;
    end else if (send_entry) begin
      done_q <= done_q | taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || send_end) begin
      hits_q     <= 7'd0;
      overflow_q <= 1'b0;
    end else if (send) begin
      hits_q     <= hits_after;
      overflow_q <= overflow_q || dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q  <= 1'b1;
      waiting_q <= 1'b0;
    end else begin
      if (send_end) begin
        credit_q <= 1'b0;
      end else if (credit_return) begin
        credit_q <= 1'b1;
      end
      if (send_end) begin
        waiting_q <= 1'b1;
      end else if (decision) begin
        waiting_q <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lst_valid    <= 1'b0;
      lst_offset   <= 14'd0;
      lst_cut      <= 1'b0;
      lst_hit      <= 1'b0;
      lst_strict   <= 1'b0;
      lst_end      <= 1'b0;
      lst_overflow <= 1'b0;
    end else begin
      lst_valid    <= send_entry || send_end;
      lst_offset   <= 14'(head_chunk * POSITIONS) + (send_end ? 14'(head_high) : 14'(index));
      lst_cut      <= send_entry && left_cut[index];
      lst_hit      <= send_entry && entry_hit;
      lst_strict   <= !capped && head_strict[index] && send_entry;
      lst_end      <= send_end;
      lst_overflow <= send_end && (overflow_q || dropped);
    end
  end

endmodule
