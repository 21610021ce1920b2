// ----------------------------------------------------------------------
// chk_emit.sv   Emission ring, in-order read, cut marks, descriptors
// ----------------------------------------------------------------------

module chk_emit #(
  parameter int OFFSET_BITS = 40,
  parameter int OBJECTS     = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Ring write from the dispatch
  input  logic         rng_wvalid,
  input  logic [511:0] rng_wdata,
  input  logic         rng_wfirst,
  input  logic         rng_wlast,
  input  logic [5:0]   rng_wbytes,
  input  logic [31:0]  rng_wobj,
  output logic [10:0]  rng_space,

  // True cuts from the commit unit
  input  logic         cut_valid,
  output logic         cut_ready,
  input  logic [13:0]  cut_offset,
  input  logic         cut_end,

  // Beats to the egress
  output logic         emt_valid,
  input  logic         emt_ready,
  output logic [511:0] emt_data,
  output logic         emt_cut_valid,
  output logic [5:0]   emt_cut_pos,
  output logic         emt_last,
  output logic [5:0]   emt_end_pos,
  output logic [31:0]  emt_obj,

  // Descriptors to the egress
  output logic         edc_valid,
  input  logic         edc_ready,
  output logic [31:0]  edc_obj,
  output logic [OFFSET_BITS-1:0] edc_offset,
  output logic [14:0]  edc_length,
  output logic         edc_abort
);

  localparam int BEAT_BITS = OFFSET_BITS - 6;
  localparam int OBJ_BITS  = $clog2(OBJECTS);

  // ------------------------------------------------------------------
  // Write pointer and write buffers
  // ------------------------------------------------------------------

  // Every beat is first held in the buffer of its macro pair and goes
  // into the pair in the next cycle in which the pair is not read.
  // Consecutive beats rotate over the pairs on both sides, so a buffer
  // is always empty again before the next write to its pair.
  logic [9:0]   write_ptr;
  logic [511:0] wbuf_data [4];
  logic [7:0]   wbuf_row  [4];
  logic [3:0]   wbuf_valid;
  logic [3:0]   read_sel;
  logic [3:0]   flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= 10'd0;
      wbuf_valid <= '0;
    end else begin
      if (rng_wvalid) write_ptr <= write_ptr + 10'd1;
      for (int p = 0; p < 4; p++) begin
        if (rng_wvalid && write_ptr[1:0] == 2'(p)) wbuf_valid[p] <= 1'b1;
        else if (flush[p])                         wbuf_valid[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rng_wvalid && write_ptr[1:0] == 2'(p)) begin
        wbuf_data[p] <= rng_wdata;
        wbuf_row[p]  <= write_ptr[9:2];
      end
    end
  end

  // Ordering rules of the buffers
  for (genvar p = 0; p < 4; p++) begin : g_buffer_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (rng_wvalid && write_ptr[1:0] == 2'(p)) |-> (!wbuf_valid[p] || flush[p]))
      else $error("write buffer %0d overrun", p);
    assert property (@(posedge clk) disable iff (!rst_n)
      read_sel[p] |-> !(wbuf_valid[p] && wbuf_row[p] == read_ptr[9:2]))
      else $error("read of a beat still in write buffer %0d", p);
  end

  // ------------------------------------------------------------------
  // Object table
  // ------------------------------------------------------------------

  logic [31:0]         table_obj       [OBJECTS];
  logic [9:0]          table_end_addr  [OBJECTS];
  logic [5:0]          table_end_bytes [OBJECTS];
  logic [OBJECTS-1:0]  table_end_valid;
  logic [OBJ_BITS-1:0] table_tail;
  logic [OBJ_BITS-1:0] table_current;
  logic [OBJ_BITS-1:0] head;
  logic [OBJ_BITS:0]   objects_used;
  logic                release_beat;
  logic                obj_last;

  logic                allocate;
  logic                close_object;
  logic                free_object;
  logic [OBJ_BITS-1:0] end_index;

  assign allocate     = rng_wvalid && rng_wfirst;
  assign close_object = rng_wvalid && rng_wlast;
  assign free_object  = release_beat && obj_last;
  assign end_index    = rng_wfirst ? table_tail : table_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_tail      <= '0;
      table_current   <= '0;
      table_end_valid <= '0;
    end else begin
      if (free_object) table_end_valid[head] <= 1'b0;
      if (allocate) begin
        table_tail    <= table_tail + 1'b1;
        table_current <= table_tail;
        table_end_valid[table_tail] <= rng_wlast;
      end else if (close_object) begin
        table_end_valid[table_current] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) table_obj[table_tail] <= rng_wobj;
    if (close_object) begin
      table_end_addr[end_index]  <= write_ptr;
      table_end_bytes[end_index] <= rng_wbytes;
    end
  end

  // ------------------------------------------------------------------
  // Ring space
  // ------------------------------------------------------------------

  // The dispatch may send three beats that this count has not seen, so
  // the space reads zero while fewer than three object entries are free.
  logic [10:0]       beats_free;
  logic [10:0]       beats_free_next;
  logic [OBJ_BITS:0] objects_used_next;

  assign beats_free_next   = beats_free + {10'd0, release_beat} - {10'd0, rng_wvalid};
  assign objects_used_next = objects_used + (OBJ_BITS+1)'(allocate) - (OBJ_BITS+1)'(free_object);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_free   <= 11'd1024;
      objects_used <= '0;
      rng_space    <= 11'd0;
    end else begin
      beats_free   <= beats_free_next;
      objects_used <= objects_used_next;
      rng_space    <= (objects_used_next > (OBJ_BITS+1)'(OBJECTS - 3)) ? 11'd0 : beats_free_next;
    end
  end

  // ------------------------------------------------------------------
  // Cut window
  // ------------------------------------------------------------------

  logic        cut0_valid;
  logic        cut0_end;
  logic [13:0] cut0_offset;
  logic        cut1_valid;
  logic        cut1_end;
  logic [13:0] cut1_offset;
  logic        cut_take;
  logic        cut_arrive;
  logic        cut0_valid_next;
  logic        cut1_valid_next;

  assign cut_arrive = cut_valid && cut_ready;

  always_comb begin
    cut0_valid_next = cut0_valid;
    cut1_valid_next = cut1_valid;
    if (cut_take) begin
      cut0_valid_next = cut1_valid || cut_arrive;
      cut1_valid_next = cut1_valid && cut_arrive;
    end else if (cut_arrive) begin
      cut0_valid_next = 1'b1;
      cut1_valid_next = cut0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut0_valid <= 1'b0;
      cut1_valid <= 1'b0;
      cut_ready  <= 1'b0;
    end else begin
      cut0_valid <= cut0_valid_next;
      cut1_valid <= cut1_valid_next;
      cut_ready  <= !(cut0_valid_next && cut1_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (cut_take) begin
      if (cut1_valid) begin
        cut0_end    <= cut1_end;
        cut0_offset <= cut1_offset;
      end else begin
        cut0_end    <= cut_end;
        cut0_offset <= cut_offset;
      end
    end else if (!cut0_valid) begin
      cut0_end    <= cut_end;
      cut0_offset <= cut_offset;
    end
    if (cut_arrive && (cut_take ? cut1_valid : cut0_valid)) begin
      cut1_end    <= cut_end;
      cut1_offset <= cut_offset;
    end
  end

  // ------------------------------------------------------------------
  // Read planner
  // ------------------------------------------------------------------

  logic [9:0]           read_ptr;
  logic [BEAT_BITS-1:0] obj_beat;
  logic [5:0]           end_bytes;
  logic [31:0]          obj_id;
  logic                 mid_held;
  logic [5:0]           mid_held_pos;
  logic                 abort_pending;
  logic                 dropping;
  logic                 room;

  logic [7:0] beat;
  logic       seg_last;
  logic       cut_in_beat;
  logic       cut_later;
  logic       end_entry;
  logic       redundant;
  logic       hold_mid;
  logic       mark_mid;
  logic       beat_known;
  logic       read_go;
  logic       abort_go;
  logic       beat_overflow;

  assign beat        = obj_beat[7:0];
  assign seg_last    = (beat == 8'hFF) || obj_last;
  assign cut_in_beat = cut0_valid && !cut0_end && (cut0_offset[13:6] == beat);
  assign cut_later   = cut0_valid && !cut0_end && (cut0_offset[13:6] != beat);
  assign end_entry   = cut0_valid && cut0_end;

  // A cut on the object's last byte is already carried by the end mark.
  // A mid cut in a segment's last beat is held until the end entry
  // confirms that no other cut follows in that beat.
  assign redundant   = cut_in_beat && obj_last && (cut0_offset[5:0] == end_bytes);
  assign hold_mid    = cut_in_beat && !redundant && seg_last;
  assign mark_mid    = cut_in_beat && !redundant && !seg_last;
  assign beat_known  = cut_later || mark_mid || end_entry;

  assign release_beat  = beat_known && !abort_pending && (dropping || room);
  assign read_go       = release_beat && !dropping;
  assign abort_go      = abort_pending && room;
  assign beat_overflow = (&obj_beat) && !obj_last;
  assign cut_take      = !abort_pending && (redundant || hold_mid ||
                         (release_beat && (mark_mid || (end_entry && seg_last))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr      <= 10'd0;
      obj_beat      <= '0;
      head          <= '0;
      mid_held      <= 1'b0;
      abort_pending <= 1'b0;
      dropping      <= 1'b0;
    end else begin
      if (release_beat) begin
        read_ptr <= read_ptr + 10'd1;
        obj_beat <= obj_last ? '0 : obj_beat + 1'b1;
        mid_held <= 1'b0;
      end else if (hold_mid && !abort_pending) begin
        mid_held <= 1'b1;
      end

      if (free_object) head <= head + 1'b1;

      if (abort_go)                                          abort_pending <= 1'b0;
      else if (release_beat && !dropping && beat_overflow)   abort_pending <= 1'b1;

      if (abort_go)                       dropping <= 1'b1;
      else if (release_beat && obj_last)  dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_mid) mid_held_pos <= cut0_offset[5:0];
  end

  // Last-beat flag of the next cycle, from the three places the read can
  // be in. A table entry written in this cycle is seen one cycle later,
  // long before any cut of its beats can arrive.
  logic [OBJ_BITS-1:0] head_next_obj;
  logic [9:0]          read_ptr_plus;
  logic                last_if_stay;
  logic                last_if_step;
  logic                last_if_new;

  assign head_next_obj = head + 1'b1;
  assign read_ptr_plus = read_ptr + 10'd1;
  assign last_if_stay  = table_end_valid[head] && (table_end_addr[head] == read_ptr);
  assign last_if_step  = table_end_valid[head] && (table_end_addr[head] == read_ptr_plus);
  assign last_if_new   = table_end_valid[head_next_obj] && (table_end_addr[head_next_obj] == read_ptr_plus);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obj_last <= 1'b0;
    end else if (!release_beat) begin
      obj_last <= last_if_stay;
    end else begin
      obj_last <= obj_last ? last_if_new : last_if_step;
    end
  end

  always_ff @(posedge clk) begin
    if (free_object) begin
      end_bytes <= table_end_bytes[head_next_obj];
      obj_id    <= table_obj[head_next_obj];
    end else begin
      end_bytes <= table_end_bytes[head];
      obj_id    <= table_obj[head];
    end
  end

  // ------------------------------------------------------------------
  // Ring macros
  // ------------------------------------------------------------------

  logic [511:0] ram_rdata [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_sel[p] = read_go && (read_ptr[1:0] == 2'(p));
      flush[p]    = wbuf_valid[p] && !read_sel[p];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic       pair_ce;
    logic [7:0] pair_addr;

    // Test mode holds the chip enables low through scan shift.
    assign pair_ce   = !test_mode && (read_sel[p] || flush[p]);
    assign pair_addr = read_sel[p] ? read_ptr[9:2] : wbuf_row[p];

    for (genvar h = 0; h < 2; h++) begin : g_half
      chk_emit_ram u_ram (
        .clk   (clk),
        .ce    (pair_ce),
        .we    (flush[p]),
        .addr  (pair_addr),
        .wdata (wbuf_data[p][256*h +: 256]),
        .rdata (ram_rdata[p][256*h +: 256])
      );
    end
  end

  // ------------------------------------------------------------------
  // Read record
  // ------------------------------------------------------------------

  logic       rec_valid;
  logic       rec_abort;
  logic [3:0] rec_select;
  logic       rec_mid;
  logic [5:0] rec_mid_pos;
  logic       rec_last;
  logic [5:0] rec_end_pos;
  logic [31:0] rec_obj;

  always_ff @(posedge clk) begin
    if (!rst_n) rec_valid <= 1'b0;
    else        rec_valid <= read_go || abort_go;
  end

  always_ff @(posedge clk) begin
    if (read_go || abort_go) begin
      rec_abort   <= abort_go;
      rec_select  <= 4'b0001 << read_ptr[1:0];
      rec_mid     <= mark_mid || mid_held;
      rec_mid_pos <= mark_mid ? cut0_offset[5:0] : mid_held_pos;
      rec_last    <= obj_last;
      rec_end_pos <= end_bytes;
      rec_obj     <= obj_id;
    end
  end

  // ------------------------------------------------------------------
  // Pair read registers
  // ------------------------------------------------------------------

  // Each pair's read data is registered beside the pair, because the
  // four pairs stand across the die and the read data must reach every
  // byte lane of the egress. A beat's data stays in its pair register
  // until the next read of that pair, at least four reads later, so the
  // skid entries below hold only the beat record and its pair.
  logic [511:0] pair_data [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rec_valid && !rec_abort && rec_select[p]) pair_data[p] <= ram_rdata[p];
    end
  end

  // ------------------------------------------------------------------
  // Output register and skid entries
  // ------------------------------------------------------------------

  typedef struct packed {
    logic         aborted;
    logic         mid;
    logic [5:0]   mid_pos;
    logic         last;
    logic [5:0]   end_pos;
    logic [31:0]  obj;
  } beat_t;

  beat_t        arrive_beat;
  logic [3:0]   arrive_select;
  logic         arrive_valid;
  beat_t        out_beat;
  beat_t        skid_beat   [3];
  logic [3:0]   skid_select [3];
  logic [511:0] out_data;
  logic         out_valid;
  logic [1:0]   skid_count;
  logic         pop;

  // Arrival stage, with the data in the pair registers
  always_ff @(posedge clk) begin
    if (!rst_n) arrive_valid <= 1'b0;
    else        arrive_valid <= rec_valid;
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      arrive_beat   <= '{aborted: rec_abort, mid: rec_mid, mid_pos: rec_mid_pos, last: rec_last,
                         end_pos: rec_end_pos, obj: rec_obj};
      arrive_select <= rec_select;
    end
  end

  logic       load_out;
  logic       skid_any;
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;

  assign load_out = pop || !out_valid;
  assign skid_any = skid_count != 2'd0;

  // A read is started only if the output register and the three skid
  // entries can take it with no pop, so the ring needs no read replay.
  // Four beats in all also keep a pair register from being written
  // before its beat has reached the output register. The room flag
  // leaves out this cycle's pop and is registered, because the readies
  // come from the egress and the macro pins must not wait for them.
  assign occupancy      = {2'd0, out_valid} + {1'b0, skid_count} + {2'd0, rec_valid} + {2'd0, arrive_valid};
  assign occupancy_next = occupancy - {2'd0, pop} + {2'd0, read_go || abort_go};

  always_ff @(posedge clk) begin
    if (!rst_n) room <= 1'b1;
    else        room <= occupancy_next <= 3'd3;
  end

  assert property (@(posedge clk) disable iff (!rst_n) room == (occupancy <= 3'd3))
    else $error("room flag differs from the occupancy");

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_count <= 2'd0;
    end else if (load_out) begin
      out_valid  <= skid_any || arrive_valid;
      skid_count <= skid_any ? skid_count - 2'd1 + {1'b0, arrive_valid} : 2'd0;
    end else if (arrive_valid) begin
      skid_count <= skid_count + 2'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (arrive_valid && !load_out) |-> (skid_count != 2'd3))
    else $error("read beat with no free skid entry");

  // Skid entry 0 is the oldest. An arriving beat goes behind the others.
  always_ff @(posedge clk) begin
    if (load_out) begin
      if (skid_any)          out_beat <= skid_beat[0];
      else if (arrive_valid) out_beat <= arrive_beat;
    end

    for (int i = 0; i < 3; i++) begin
      if (load_out && skid_any) begin
        if (arrive_valid && skid_count == 2'(i + 1)) begin
          skid_beat[i]   <= arrive_beat;
          skid_select[i] <= arrive_select;
        end else if (i < 2) begin
          skid_beat[i]   <= skid_beat[i + 1];
          skid_select[i] <= skid_select[i + 1];
        end
      end else if (arrive_valid && !load_out && skid_count == 2'(i)) begin
        skid_beat[i]   <= arrive_beat;
        skid_select[i] <= arrive_select;
      end
    end
  end

  // Beat data as a flat AND-OR of one-hot pair selects
  logic       out_from_skid;
  logic       out_from_arrive;
  logic       out_keep;
  logic [3:0] data_select;

  assign out_from_skid   = load_out && skid_any;
  assign out_from_arrive = load_out && !skid_any && arrive_valid;
  assign out_keep        = !out_from_skid && !out_from_arrive;
  assign data_select     = ({4{out_from_skid}} & skid_select[0]) | ({4{out_from_arrive}} & arrive_select);

  always_ff @(posedge clk) begin
    out_data <= ({512{out_keep}}       & out_data)
              | ({512{data_select[0]}} & pair_data[0])
              | ({512{data_select[1]}} & pair_data[1])
              | ({512{data_select[2]}} & pair_data[2])
              | ({512{data_select[3]}} & pair_data[3]);
  end

  // ------------------------------------------------------------------
  // Beat and descriptor handshake
  // ------------------------------------------------------------------

  // A beat that ends chunks goes out together with its descriptor, so
  // both valids are raised only while both readies are high. A beat with
  // a mid cut and the object end first sends the mid cut's descriptor.
  logic                   phase;
  logic [BEAT_BITS-1:0]   out_obj_beat;
  logic [OFFSET_BITS-1:0] chunk_start;
  logic                   need_dsc;
  logic                   dsc_first;
  logic                   use_mid;
  logic [OFFSET_BITS-1:0] cut_byte;
  logic                   beat_fire;
  logic                   dsc_fire;

  assign need_dsc  = out_beat.mid || out_beat.last;
  assign dsc_first = out_beat.mid && out_beat.last && !phase;
  assign use_mid   = out_beat.mid && !phase;
  assign cut_byte  = {out_obj_beat, use_mid ? out_beat.mid_pos : out_beat.end_pos};

  always_comb begin
    emt_valid = 1'b0;
    edc_valid = 1'b0;
    if (out_valid) begin
      if (out_beat.aborted) begin
        edc_valid = 1'b1;
      end else if (dsc_first) begin
        edc_valid = 1'b1;
      end else begin
        emt_valid = !need_dsc || edc_ready;
        edc_valid = need_dsc && emt_ready;
      end
    end
  end

  assign beat_fire = emt_valid && emt_ready;
  assign dsc_fire  = edc_valid && edc_ready;
  assign pop       = beat_fire || (out_beat.aborted && dsc_fire);

  assign emt_data      = out_data;
  assign emt_cut_valid = out_beat.mid;
  assign emt_cut_pos   = out_beat.mid_pos;
  assign emt_last      = out_beat.last;
  assign emt_end_pos   = out_beat.end_pos;
  assign emt_obj       = out_beat.obj;

  assign edc_obj    = out_beat.obj;
  assign edc_offset = chunk_start;
  assign edc_abort  = out_beat.aborted;

  // The chunk start is also kept negated, so that a length takes one
  // adder. An aborted object delivered bytes up to the offset limit, so
  // the open chunk's length is the limit minus its start.
  logic [14:0] start_negated;

  always_comb begin
    if (out_beat.aborted) edc_length = start_negated;
    else                  edc_length = cut_byte[14:0] + start_negated + 15'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= 1'b0;
      out_obj_beat  <= '0;
      chunk_start   <= '0;
      start_negated <= '0;
    end else begin
      if (pop)                        phase <= 1'b0;
      else if (dsc_first && dsc_fire) phase <= 1'b1;

      if (pop && (out_beat.last || out_beat.aborted)) begin
        out_obj_beat  <= '0;
        chunk_start   <= '0;
        start_negated <= '0;
      end else begin
        if (beat_fire) out_obj_beat <= out_obj_beat + 1'b1;
        if (dsc_fire) begin
          chunk_start   <= cut_byte + 1'b1;
          start_negated <= ~cut_byte[14:0];
        end
      end
    end
  end

endmodule
