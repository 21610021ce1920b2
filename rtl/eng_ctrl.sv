// ----------------------------------------------------------------------
// eng_ctrl.sv   Slots, hash runs, re-run and release
// ----------------------------------------------------------------------

module eng_ctrl #(
  parameter int POSITIONS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     seg_valid,
  input  logic                     seg_warm,
  input  logic                     seg_first,
  input  logic                     seg_last,
  input  logic [5:0]               seg_bytes,
  input  logic                     seg_obj_first,
  input  logic                     seg_obj_last,
  input  logic [31:0]              seg_strict,
  input  logic [31:0]              seg_loose,

  input  logic                     cmt_accept,
  input  logic                     cmt_rerun,
  input  logic [13:0]              cmt_start,
  input  logic [14:0]              cmt_length,

  input  logic                     room,

  output logic                     wr_valid,
  output logic                     wr_slot,
  output logic [7:0]               wr_row,
  output logic                     warm_valid,
  output logic                     warm_slot,

  output logic                     rd_issue,
  output logic                     rd_slot,
  output logic                     rd_warm,
  output logic [9:0]               rd_word,
  output logic [1:0]               rd_piece,
  output eng_pkg::chunk_tag_t      rd_tag,

  output logic [1:0][31:0]         strict_mask,
  output logic [1:0][31:0]         loose_mask,
  output logic [15:0]              rerun_base,
  output logic [3:0]               rerun_low,
  output logic                     flush,

  output logic                     seg_release,
  output logic [10:0]              seg_left
);

  localparam int HISTORY    = 32 / POSITIONS;
  localparam int PIECES     = 16 / POSITIONS;
  localparam int LOW_BITS   = $clog2(POSITIONS);
  localparam int BEAT_SHIFT = $clog2(64 / POSITIONS);
  localparam int WORD_SHIFT = $clog2(PIECES);

  // Slot state
  logic                     old_slot;
  logic [1:0]               occupied;
  logic                     write_slot;
  logic [7:0]               write_row;
  logic [1:0][8:0]          beats;
  logic [1:0]               complete;
  logic [1:0][13:0]         last_byte;
  logic [1:0]               obj_first;
  logic [1:0]               obj_last;
  logic [1:0]               hashed;

  // Hash run state
  logic                     run_active;
  logic                     run_slot;
  logic                     run_rerun;
  logic                     run_fresh;
  logic [11:0]              run_ptr;
  logic [11:0]              run_from;

  logic                     data_beat;
  logic                     fill_slot;
  logic                     beat_slot;
  logic [7:0]               beat_row;
  logic                     young_slot;
  logic                     start_old;
  logic                     start_young;
  logic                     start_slot;
  logic                     in_warm;
  logic [11:0]              data_chunk;
  logic [11:0]              data_beat_index;
  logic                     available;
  logic                     blocked;
  logic                     run_last;
  logic [11:0]              rerun_chunk;
  logic [1:0]               slot_occupied;
  logic [1:0][10:0]         slot_total;
  logic [1:0][10:0]         slot_left;
  logic [1:0][10:0]         slot_left_q;
  logic [10:0]              run_words;
  logic [11:0]              left_sum;

  // ------------------------------------------------------------------
  // Beat writes
  // ------------------------------------------------------------------

  // The slot after the oldest occupied one is filled next
  assign fill_slot  = old_slot ^ occupied[0];
  assign data_beat  = seg_valid && !seg_warm;
  assign beat_slot  = seg_first ? fill_slot : write_slot;
  assign beat_row   = seg_first ? 8'd0 : write_row;

  assign wr_valid   = data_beat;
  assign wr_slot    = beat_slot;
  assign wr_row     = beat_row;
  assign warm_valid = seg_valid && seg_warm;
  assign warm_slot  = fill_slot;

  always_ff @(posedge clk) begin
    if (data_beat) begin
      write_slot <= beat_slot;
      write_row <= beat_row + 8'd1;
      beats[beat_slot] <= {1'b0, beat_row} + 9'd1;
    end
    if (data_beat && seg_first) begin
      obj_first[beat_slot] <= seg_obj_first;
      strict_mask[beat_slot] <= seg_strict;
      loose_mask[beat_slot] <= seg_loose;
    end
    if (data_beat && seg_last) begin
      last_byte[beat_slot] <= {beat_row, seg_bytes};
      obj_last[beat_slot] <= seg_obj_last;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      if (seg_last) begin
        complete[beat_slot] <= 1'b1;
      end else if (seg_first) begin
        complete[beat_slot] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Slot order and release
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_slot <= 1'b0;
      occupied <= 2'd0;
      seg_release <= 1'b0;
    end else begin
      old_slot <= old_slot ^ cmt_accept;
      occupied <= occupied + 2'(data_beat && seg_first) - 2'(cmt_accept);
      seg_release <= cmt_accept;
    end
  end

  // ------------------------------------------------------------------
  // Hash runs
  // ------------------------------------------------------------------

  assign young_slot  = !old_slot;
  assign start_old   = !run_active && !cmt_accept && (occupied != 2'd0) && !hashed[old_slot];
  assign start_young = !run_active && !cmt_accept && (occupied == 2'd2) && hashed[old_slot] && !hashed[young_slot];
  assign start_slot  = start_old ? old_slot : young_slot;

  assign in_warm         = run_ptr < 12'(HISTORY);
  assign data_chunk      = run_ptr - 12'(HISTORY);
  assign data_beat_index = data_chunk >> BEAT_SHIFT;
  assign available       = in_warm || (data_beat_index < 12'(beats[run_slot]));
  assign blocked         = data_beat && (beat_slot == run_slot);
  assign run_last        = !in_warm && complete[run_slot] && (data_chunk == 12'(last_byte[run_slot] >> LOW_BITS));

  assign rd_issue = run_active && available && !blocked && room && !cmt_rerun;
  assign rd_slot  = run_slot;
  assign rd_warm  = in_warm;
  assign rd_word  = 10'(data_chunk >> WORD_SHIFT);
  assign rd_piece = in_warm ? run_ptr[1:0] : 2'(data_chunk & 12'(PIECES - 1));

  assign rd_tag.slot     = run_slot;
  assign rd_tag.fresh    = run_fresh;
  assign rd_tag.listable = run_ptr >= run_from;
  assign rd_tag.first    = run_ptr == run_from;
  assign rd_tag.rerun    = run_rerun;
  assign rd_tag.last     = run_last;
  assign rd_tag.obj_last = obj_last[run_slot];
  assign rd_tag.hi       = 4'(last_byte[run_slot][LOW_BITS-1:0]);
  assign rd_tag.chunk    = data_chunk[10:0];

  // A re-run starts 32 bytes before its start byte, or at the object's start
  assign rerun_chunk = 12'(cmt_start >> LOW_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      hashed <= 2'b00;
    end else if (cmt_rerun) begin
      run_active <= 1'b1;
      hashed <= 2'b00;
    end else begin
      if (start_old || start_young) begin
        run_active <= 1'b1;
      end else if (rd_issue && run_last) begin
        run_active <= 1'b0;
      end
      if (rd_issue && run_last) begin
        hashed[run_slot] <= 1'b1;
      end
      if (data_beat && seg_first) begin
        hashed[beat_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmt_rerun) begin
      run_slot  <= old_slot;
      run_rerun <= 1'b1;
      run_fresh <= 1'b1;
      run_from  <= rerun_chunk + 12'(HISTORY);
      if (obj_first[old_slot] && (rerun_chunk < 12'(HISTORY))) begin
        run_ptr <= 12'(HISTORY);
      end else begin
        run_ptr <= rerun_chunk;
      end
      rerun_base <= {1'b0, cmt_length} - 16'(cmt_start[LOW_BITS-1:0]);
      rerun_low  <= 4'(cmt_start[LOW_BITS-1:0]);
    end else if (start_old || start_young) begin
      run_slot  <= start_slot;
      run_rerun <= 1'b0;
      run_fresh <= 1'b1;
      run_from  <= 12'(HISTORY);
      run_ptr   <= obj_first[start_slot] ? 12'(HISTORY) : 12'd0;
    end else if (rd_issue) begin
      run_fresh <= 1'b0;
      run_ptr   <= run_ptr + 12'd1;
    end
  end

  assign flush = cmt_rerun;

  // ------------------------------------------------------------------
  // Words left to hash
  // ------------------------------------------------------------------

  // An incomplete segment counts as full, so the figure never falls short
  assign run_words = in_warm ? 11'd0 : 11'((data_chunk * POSITIONS) >> 4);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_occupied[s] = (s[0] == old_slot) ? (occupied != 2'd0) : (occupied == 2'd2);
      slot_total[s] = complete[s] ? 11'(last_byte[s] >> 4) + 11'd1 : 11'd1024;
      if (!slot_occupied[s] || hashed[s]) begin
        slot_left[s] = 11'd0;
      end else if (run_active && (run_slot == s[0])) begin
        slot_left[s] = slot_total[s] - run_words;
      end else begin
        slot_left[s] = slot_total[s];
      end
    end
  end

  // Summed a cycle later to keep the figure off the run pointer's paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_left_q <= '0;
      seg_left <= 11'd0;
    end else begin
      slot_left_q <= slot_left;
      seg_left <= left_sum[11] ? 11'h7FF : left_sum[10:0];
    end
  end

  assign left_sum = {1'b0, slot_left_q[0]} + {1'b0, slot_left_q[1]};

endmodule
