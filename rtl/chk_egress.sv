// ----------------------------------------------------------------------
// chk_egress.sv   Egress FIFOs and south output ports
// ----------------------------------------------------------------------

module chk_egress (
  // Core domain
  input  logic         core_clk,
  input  logic         core_path_rst_n,
  input  logic         emt_valid,
  output logic         emt_ready,
  input  logic [511:0] emt_data,
  input  logic         emt_cut_valid,
  input  logic [5:0]   emt_cut_pos,
  input  logic         emt_last,
  input  logic [5:0]   emt_end_pos,
  input  logic [31:0]  emt_obj,
  input  logic         edc_valid,
  output logic         edc_ready,
  input  logic [31:0]  edc_obj,
  input  logic [39:0]  edc_offset,
  input  logic [14:0]  edc_length,
  input  logic         edc_abort,

  // Fabric domain
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fab_path_rst_n,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [63:0]  out_cut,
  output logic         out_last,
  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [31:0]  dsc_obj,
  output logic [39:0]  dsc_offset,
  output logic [14:0]  dsc_length,
  output logic         dsc_abort,
  output logic [15:0]  abort_count_gray
);

  localparam int DEPTH         = 64;
  localparam int PTR_WIDTH     = 7;
  localparam int RAM_COUNT     = 9;
  localparam int TAG_WIDTH     = 6;
  localparam int WORD_WIDTH    = 564;
  localparam int BEAT_WIDTH    = 616;
  localparam int DESC_WIDTH    = 88;
  localparam int DESC_DEPTH    = 16;
  localparam int DESC_PTR      = 5;
  localparam int HOLD_DEPTH    = 4;

  function automatic logic [PTR_WIDTH-1:0] binary_to_gray(input logic [PTR_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] gray_to_binary(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] binary;
    binary[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ====================================================================
  // Data FIFO write side, core domain
  // ====================================================================

  // FIFO word: data, mid cut valid and position, last, end position,
  // object, and the descriptor count at the beat (tag).
  logic [PTR_WIDTH-1:0]  write_ptr;
  logic [PTR_WIDTH-1:0]  write_ptr_next;
  logic [PTR_WIDTH-1:0]  write_gray;
  logic [PTR_WIDTH-1:0]  read_gray_sync;
  logic                  emt_ready_q;
  logic                  write_enable;
  logic [WORD_WIDTH-1:0] write_word;
  logic [TAG_WIDTH-1:0]  desc_written;
  logic [TAG_WIDTH-1:0]  desc_written_next;
  logic                  desc_push;
  logic [PTR_WIDTH-1:0]  read_gray;
  logic [DESC_PTR-1:0]   desc_read_gray;

  chk_sync #(.WIDTH(PTR_WIDTH)) u_read_ptr_sync (
    .clk   (core_clk),
    .rst_n (core_path_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_enable   = emt_valid && emt_ready_q;
  assign write_ptr_next = write_ptr + PTR_WIDTH'(write_enable);

  // The tag counts the descriptors pushed up to and including this cycle.
  // The fabric side shows the beat only once that many descriptors are
  // held on its own side, so that a core reset cannot lose the descriptor
  // of a chunk whose data was delivered.
  assign write_word = {desc_written_next, emt_obj, emt_end_pos, emt_last, emt_cut_pos, emt_cut_valid, emt_data};

  always_ff @(posedge core_clk) begin
    if (!core_path_rst_n) begin
      write_ptr   <= '0;
      write_gray  <= '0;
      emt_ready_q <= 1'b0;
    end else begin
      write_ptr   <= write_ptr_next;
      write_gray  <= binary_to_gray(write_ptr_next);
      emt_ready_q <= 32'(PTR_WIDTH'(write_ptr_next - gray_to_binary(read_gray_sync))) < DEPTH;
    end
  end

  assign emt_ready = emt_ready_q;

  // ====================================================================
  // Descriptor FIFO write side, core domain
  // ====================================================================

  logic [DESC_WIDTH-1:0] desc_storage [DESC_DEPTH];
  logic [DESC_PTR-1:0]   desc_write_gray;
  logic [DESC_PTR-1:0]   desc_read_gray_sync;
  logic [DESC_PTR-1:0]   desc_read_sync_binary;
  logic                  edc_ready_q;

  chk_sync #(.WIDTH(DESC_PTR)) u_desc_read_sync (
    .clk   (core_clk),
    .rst_n (core_path_rst_n),
    .d     (desc_read_gray),
    .q     (desc_read_gray_sync)
  );

  always_comb begin
    desc_read_sync_binary[DESC_PTR-1] = desc_read_gray_sync[DESC_PTR-1];
    for (int i = DESC_PTR - 2; i >= 0; i--) begin
      desc_read_sync_binary[i] = desc_read_sync_binary[i+1] ^ desc_read_gray_sync[i];
    end
  end

  assign desc_push         = edc_valid && edc_ready_q;
  assign desc_written_next = desc_written + TAG_WIDTH'(desc_push);

  always_ff @(posedge core_clk) begin
    if (!core_path_rst_n) begin
      desc_written    <= '0;
      desc_write_gray <= '0;
      edc_ready_q     <= 1'b0;
    end else begin
      desc_written    <= desc_written_next;
      desc_write_gray <= desc_written_next[DESC_PTR-1:0] ^ (desc_written_next[DESC_PTR-1:0] >> 1);
      edc_ready_q     <= 32'(DESC_PTR'(desc_written_next[DESC_PTR-1:0] - desc_read_sync_binary)) < DESC_DEPTH;
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_push) begin
      desc_storage[desc_written[3:0]] <= {edc_abort, edc_length, edc_offset, edc_obj};
    end
  end

  assign edc_ready = edc_ready_q;

  // ====================================================================
  // Data FIFO memory
  // ====================================================================

  logic [PTR_WIDTH-1:0]    read_ptr;
  logic                    read_enable;
  logic [RAM_COUNT*64-1:0] ram_write;
  logic [RAM_COUNT*64-1:0] ram_read;

  assign ram_write = {{(RAM_COUNT * 64 - WORD_WIDTH){1'b0}}, write_word};

  for (genvar i = 0; i < RAM_COUNT; i++) begin : g_ram
    chk_fifo_ram u_ram (
      .wclk  (core_clk),
      .wen   (write_enable),
      .waddr (write_ptr[5:0]),
      .wdata (ram_write[64*i +: 64]),
      .rclk  (fab_clk),
      .ren   (read_enable),
      .raddr (read_ptr[5:0]),
      .rdata (ram_read[64*i +: 64])
    );
  end

  // ====================================================================
  // Data FIFO read side, fabric domain
  // ====================================================================

  logic [PTR_WIDTH-1:0]  write_gray_sync;
  logic                  empty;
  logic                  read_valid;
  logic                  skid_valid;
  logic [WORD_WIDTH-1:0] skid_word;
  logic [WORD_WIDTH-1:0] load_word;
  logic                  next_valid;
  logic [BEAT_WIDTH-1:0] next_beat;
  logic [TAG_WIDTH-1:0]  next_tag;
  logic [BEAT_WIDTH-1:0] load_beat;
  logic                  next_ready;
  logic                  next_take;
  logic                  next_free;
  logic [1:0]            held_next;
  logic                  flush;
  logic [TAG_WIDTH-1:0]  desc_taken;
  logic [TAG_WIDTH-1:0]  tag_lead;
  logic                  abort_taken;

  chk_sync #(.WIDTH(PTR_WIDTH)) u_write_ptr_sync (
    .clk   (fab_clk),
    .rst_n (fab_path_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign empty = (read_gray == write_gray_sync);

  // A beat waits until the descriptors up to its tag are held on this side.
  assign tag_lead   = desc_taken - next_tag;
  assign next_ready = next_valid && !tag_lead[TAG_WIDTH-1];
  assign next_free  = !next_valid || next_take;

  // Same skid scheme as the ingress read side: the macro output is taken
  // on the edge after the read.
  assign held_next   = 2'(next_valid) + 2'(skid_valid) + 2'(read_valid) - 2'(next_take);
  assign read_enable = fab_path_rst_n && !flush && !empty && (held_next <= 2'd1);

  always_ff @(posedge fab_clk) begin
    if (!fab_path_rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_ptr  <= read_ptr + 1'b1;
      read_gray <= binary_to_gray(read_ptr + 1'b1);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_path_rst_n) begin
      read_valid <= 1'b0;
      skid_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
      if (next_free) begin
        next_valid <= skid_valid || read_valid;
        skid_valid <= skid_valid && read_valid;
      end else begin
        skid_valid <= skid_valid || read_valid;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (read_valid && (skid_valid || !next_free)) begin
      skid_word <= ram_read[WORD_WIDTH-1:0];
    end
  end

  // Cut expansion and end-of-object byte clearing
  assign load_word = skid_valid ? skid_word : ram_read[WORD_WIDTH-1:0];

  always_comb begin
    logic [511:0] data;
    logic [63:0]  cut;
    logic         mid_valid;
    logic [5:0]   mid_pos;
    logic         last;
    logic [5:0]   end_pos;
    data      = load_word[511:0];
    mid_valid = load_word[512];
    mid_pos   = load_word[518:513];
    last      = load_word[519];
    end_pos   = load_word[525:520];
    cut       = '0;
    for (int j = 0; j < 64; j++) begin
      if (mid_valid && mid_pos == 6'(j)) begin
        cut[j] = 1'b1;
      end
      if (last && end_pos == 6'(j)) begin
        cut[j] = 1'b1;
      end
      if (last && 6'(j) > end_pos) begin
        data[8*j +: 8] = 8'd0;
      end
    end
    load_beat = {load_word[557:526], mid_pos, mid_valid, last, cut, data};
  end

  always_ff @(posedge fab_clk) begin
    if (next_free && (skid_valid || read_valid)) begin
      next_beat <= load_beat;
      next_tag  <= load_word[563:558];
    end
  end

  // ====================================================================
  // Data output port, fabric domain
  // ====================================================================

  logic                  beat_done;
  logic [BEAT_WIDTH-1:0] done_beat;
  logic [BEAT_WIDTH-1:0] port_beat;
  logic                  data_held;
  logic                  done_last;
  logic                  done_mid_valid;
  logic [5:0]            done_mid_pos;
  logic [31:0]           done_obj;

  chk_out_stage #(.WIDTH(BEAT_WIDTH)) u_data_stage (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .up_valid   (next_ready),
    .up_data    (next_beat),
    .up_take    (next_take),
    .port_valid (out_valid),
    .port_data  (port_beat),
    .port_ready (out_ready),
    .done_valid (beat_done),
    .done_data  (done_beat)
  );

  assign out_data       = port_beat[511:0];
  assign out_cut        = port_beat[575:512];
  assign out_last       = port_beat[576];
  assign done_last      = done_beat[576];
  assign done_mid_valid = done_beat[577];
  assign done_mid_pos   = done_beat[583:578];
  assign done_obj       = done_beat[615:584];
  assign data_held      = out_valid;

  // ====================================================================
  // Open output object, fabric domain
  // ====================================================================

  logic        open;
  logic [31:0] open_obj;
  logic [33:0] open_beats;
  logic [39:0] open_offset;
  logic [39:0] chunk_start;

  assign open_offset = {open_beats, 6'd0};

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      open        <= 1'b0;
      open_beats  <= '0;
      chunk_start <= '0;
    end else if (beat_done) begin
      if (done_last) begin
        open        <= 1'b0;
        open_beats  <= '0;
        chunk_start <= '0;
      end else begin
        open        <= 1'b1;
        open_beats  <= open_beats + 34'd1;
        if (done_mid_valid) begin
          chunk_start <= open_offset + 40'(done_mid_pos) + 40'd1;
        end
      end
    end else if (abort_taken) begin
      open        <= 1'b0;
      open_beats  <= '0;
      chunk_start <= '0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (beat_done && !done_last) begin
      open_obj <= done_obj;
    end
  end

  // ====================================================================
  // Descriptor FIFO read side and hold queue, fabric domain
  // ====================================================================

  logic [DESC_PTR-1:0]   desc_write_gray_sync;
  logic                  desc_empty;
  logic                  desc_pop;
  logic [DESC_WIDTH-1:0] hold [HOLD_DEPTH];
  logic [2:0]            hold_count;
  logic [3:0]            credit;
  logic                  head_ready;
  logic                  release_head;
  logic                  drained;
  logic                  dsc_take;
  logic                  dsc_up_valid;
  logic [DESC_WIDTH-1:0] dsc_up_data;
  logic [DESC_WIDTH-1:0] abort_desc;
  logic                  dsc_done;
  logic [DESC_WIDTH-1:0] dsc_done_data;
  logic [DESC_WIDTH-1:0] dsc_port;
  logic [1:0]            cuts_done;
  logic [15:0]           abort_count;

  chk_sync #(.WIDTH(DESC_PTR)) u_desc_write_sync (
    .clk   (fab_clk),
    .rst_n (fab_path_rst_n),
    .d     (desc_write_gray),
    .q     (desc_write_gray_sync)
  );

  assign desc_empty = (desc_read_gray == desc_write_gray_sync);
  assign desc_pop   = fab_path_rst_n && !flush && !desc_empty && (hold_count < 3'(HOLD_DEPTH));

  always_ff @(posedge fab_clk) begin
    if (!fab_path_rst_n) begin
      desc_taken     <= '0;
      desc_read_gray <= '0;
    end else if (desc_pop) begin
      desc_taken     <= desc_taken + 1'b1;
      desc_read_gray <= (desc_taken[DESC_PTR-1:0] + 1'b1) ^ ((desc_taken[DESC_PTR-1:0] + 1'b1) >> 1);
    end
  end

  // A descriptor with the abort flag from the core needs no delivered cut.
  // Any other waits for a cut delivered at the port (credit).
  assign head_ready   = (hold_count != '0) && (hold[0][DESC_WIDTH-1] || credit != '0);
  assign drained      = flush && fab_path_rst_n && !data_held && !beat_done && !head_ready;
  assign abort_desc   = {1'b1, 15'(open_offset - chunk_start), chunk_start, open_obj};
  assign dsc_up_valid = head_ready || (drained && open);
  assign dsc_up_data  = head_ready ? hold[0] : abort_desc;
  assign release_head = dsc_take && head_ready;
  assign abort_taken  = dsc_take && !head_ready;
  assign cuts_done    = beat_done ? 2'(done_mid_valid) + 2'(done_last) : 2'd0;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      hold_count <= '0;
      credit     <= '0;
    end else if (drained) begin
      hold_count <= '0;
      credit     <= '0;
    end else begin
      hold_count <= hold_count - 3'(release_head) + 3'(desc_pop);
      credit     <= credit + 4'(cuts_done) - 4'(release_head && !hold[0][DESC_WIDTH-1]);
    end
  end

  always_ff @(posedge fab_clk) begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      if (desc_pop && 3'(i) == hold_count - 3'(release_head)) begin
        hold[i] <= desc_storage[desc_taken[3:0]];
      end else if (release_head && i < HOLD_DEPTH - 1) begin
        hold[i] <= hold[i+1];
      end
    end
  end

  // Output object closing after a core reset
  // The beat already shown at the port is delivered first and the
  // descriptors that it and earlier beats completed are released. What is
  // left in the hold queue belongs to discarded data and is dropped, and an
  // object still open is closed by an abort descriptor.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      flush <= 1'b0;
    end else if (!fab_path_rst_n) begin
      flush <= 1'b1;
    end else if (drained && (!open || abort_taken)) begin
      flush <= 1'b0;
    end
  end

  chk_out_stage #(.WIDTH(DESC_WIDTH)) u_desc_stage (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .up_valid   (dsc_up_valid),
    .up_data    (dsc_up_data),
    .up_take    (dsc_take),
    .port_valid (dsc_valid),
    .port_data  (dsc_port),
    .port_ready (dsc_ready),
    .done_valid (dsc_done),
    .done_data  (dsc_done_data)
  );

  assign dsc_obj    = dsc_port[31:0];
  assign dsc_offset = dsc_port[71:32];
  assign dsc_length = dsc_port[86:72];
  assign dsc_abort  = dsc_port[87];

  // Abort descriptors sent, saturating
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      abort_count      <= '0;
      abort_count_gray <= '0;
    end else if (dsc_done && dsc_done_data[DESC_WIDTH-1] && abort_count != 16'hFFFF) begin
      abort_count      <= abort_count + 16'd1;
      abort_count_gray <= (abort_count + 16'd1) ^ ((abort_count + 16'd1) >> 1);
    end
  end

endmodule
