// ----------------------------------------------------------------------
// kepel_chk_tb.sv   Self-checking top-level testbench of Kepel-CHK
// ----------------------------------------------------------------------

module kepel_chk_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import kepel_chk_tb_pkg::*;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam real CORE_PERIOD_NS      = 0.7092;
  localparam real TARGET_PER_POSITION = 2250.0;
  localparam int  ERROR_LIMIT         = 20;
  localparam int  REG_TIMEOUT         = 400;

  // Run sizes
  localparam longint WORKLOAD_BYTES     = 1200000;
  localparam longint WORKLOAD_WARM      = 200000;
  localparam int     SMALL_COUNT        = 3000;
  localparam longint SMALL_WARM         = 32000;
  localparam int     FIXED_COUNT        = 28;
  localparam int     FIXED_WARM         = 6;
  localparam int     PERIODIC_COUNT     = 8;
  localparam int     PERIODIC_LENGTH    = 40000;
  localparam int     FILL_LENGTH        = 20000;
  localparam longint PERIODIC_WARM      = 40000;
  localparam longint REFUSAL_BEFORE     = 200000;
  localparam longint REFUSAL_AFTER      = 900000;
  localparam longint REFUSAL_WARM       = 150000;
  localparam int     REFUSAL_LENGTH     = 49152;
  localparam longint BACKPRESSURE_BYTES = 400000;
  localparam int     DEADLOCK_COUNT     = 8;
  localparam int     F1_COUNT           = 2;
  localparam int     F1_LENGTH          = 40000;
  localparam int     LATE_OBJECTS       = 4;
  localparam int     MEET_OFFSET        = 3000;
  localparam int     MEET_MARGIN        = 200;
  localparam int     SWEEP_REPEAT       = 4;
  localparam int     SWEEP_BEFORE       = 45;
  localparam int     SWEEP_AFTER        = 66;
  localparam int     SWEEP_INDEX [8]    = '{0, 7, 8, 31, 32, 55, 56, 62};
  localparam int     F2_LENGTH          = 52152;
  localparam int     F2_SPACING         = 1100;
  localparam int     FILLER_LENGTH      = 6000;
  localparam int     F3_COUNT           = 6;
  localparam int     F3_TAIL_LOW        = 4000;
  localparam int     F3_TAIL_HIGH       = 8000;
  localparam int     F3_AFTER           = 10;
  localparam int     F3_PINNED_LENGTH   = 39056;
  localparam int     F3_PINNED_START    = 40;
  localparam int     F3_PINNED_HITS     = 650;
  localparam int     F4_COUNT           = 2;
  localparam int     F4_SMALL           = 6;
  localparam int     FULL_CHUNKS_LOW    = 14;
  localparam int     FULL_CHUNKS_HIGH   = 16;
  localparam int     FULL_TAIL          = 500;
  localparam int     HOLD_CYCLES        = 3000;
  localparam int     CUT_LENGTH         = 204800;
  localparam int     CUT_BEAT           = 2000;
  localparam int     HELD_LENGTH        = 20000;
  localparam int     HELD_SPACING       = 1100;
  localparam int     HELD_BEATS         = 40;
  localparam real    DEADLOCK_LIMIT_NS  = 60000.0;
  localparam real    DRAIN_LIMIT_NS     = 40000.0;
  localparam real    WATCHDOG_NS        = 150000.0;
  localparam int     SWEEP_FAB          = 8;
  localparam int     SWEEP_REF          = 6;
  localparam int     SWEEP_OUT          = 4;
  localparam int     EDGE_LENGTH        = 131072;
  localparam int     EDGE_SPACING       = 1040;
  localparam int     STORE_SEGMENTS     = 4;
  localparam int     STORE_TAIL         = 3000;
  localparam real    BYPASS_MIN_NS      = 8000.0;
  localparam real    SETTLE_NS          = 640.0;
  localparam real    SECOND_WRITE_NS    = 450.0;
  localparam real    TEST_MODE_GAP_NS   = 20.0;
  localparam real    TEST_HOLD_NS       = 1500.0;
  localparam int     STORE_CUTS [2]     = '{21, 22};

  // Masks of the refusal and deadlock runs
  localparam bit [31:0] REFUSAL_STRICT  = 32'hFFC00000;
  localparam bit [31:0] REFUSAL_LOOSE   = 32'hF8000000;
  localparam bit [31:0] DEADLOCK_STRICT = 32'hFFC00000;
  localparam bit [31:0] DEADLOCK_LOOSE  = 32'hF0000000;

  // Vector files: magic, object count, then for each object its id,
  // length, strict and loose masks, chunk count, the offset of each
  // chunk's last byte and the bytes four to a word, low byte first,
  // and an end marker
  localparam int        VECTOR_WORDS = 1 << 20;
  localparam bit [31:0] VECTOR_MAGIC = 32'h4B435643;
  localparam bit [31:0] VECTOR_END   = 32'h4B43454E;

  // Register map
  localparam bit [7:0] REG_ID            = 8'h00;
  localparam bit [7:0] REG_POSITIONS     = 8'h04;
  localparam bit [7:0] REG_STRICT_MASK   = 8'h08;
  localparam bit [7:0] REG_LOOSE_MASK    = 8'h0C;
  localparam bit [7:0] REG_APPLY         = 8'h10;
  localparam bit [7:0] REG_PLL_CTRL      = 8'h14;
  localparam bit [7:0] REG_STATUS        = 8'h18;
  localparam bit [7:0] REG_DROP_COUNT    = 8'h1C;
  localparam bit [7:0] REG_ABORT_COUNT   = 8'h20;
  localparam bit [7:0] REG_ACTIVE_STRICT = 8'h24;
  localparam bit [7:0] REG_ACTIVE_LOOSE  = 8'h28;

  localparam bit [31:0] ID_VALUE       = 32'h4B43484B;
  localparam bit [31:0] PLL_CTRL_RESET = 32'd141;

  // Reset causes
  localparam int CAUSE_CORE   = 1;
  localparam int CAUSE_FABRIC = 2;
  localparam int CAUSE_BOTH   = 3;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  logic ref_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #5ns ref_clk = ~ref_clk;
  always #500ps fab_clk = ~fab_clk;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic         ref_rst_n;
  logic         fab_rst_n;
  logic         core_rst_n;

  logic         in_valid;
  logic         in_ready;
  logic         in_first;
  logic         in_last;
  logic [5:0]   in_bytes;
  logic [31:0]  in_obj;
  logic [511:0] in_data;

  logic         out_valid;
  logic         out_ready;
  logic         out_last;
  logic [511:0] out_data;
  logic [63:0]  out_cut;

  logic         dsc_valid;
  logic         dsc_ready;
  logic [31:0]  dsc_obj;
  logic [39:0]  dsc_offset;
  logic [14:0]  dsc_length;
  logic         dsc_abort;

  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  logic         test_mode;
  logic         scan_en;
  logic [50:0]  scan_in;
  logic [50:0]  scan_out;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  kepel_chk dut (
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_obj     (in_obj),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_cut    (out_cut),
    .dsc_valid  (dsc_valid),
    .dsc_ready  (dsc_ready),
    .dsc_obj    (dsc_obj),
    .dsc_offset (dsc_offset),
    .dsc_length (dsc_length),
    .dsc_abort  (dsc_abort),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Errors and end of run
  // ------------------------------------------------------------------

  string test_name;
  int    errors = 0;
  bit    started = 1'b0;

  function automatic real now_ns();
    return $realtime / 1000.0;
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", longint'(now_ns() / CORE_PERIOD_NS));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.3f ns [%s] %s", now_ns(), test_name, text);
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR %0.3f ns [%s] error limit reached", now_ns(), test_name);
      finish_run();
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE %0.3f ns [%s] %s", now_ns(), test_name, text);
  endfunction

  // Watchdog
  real watchdog_ns = 0.0;

  always @(negedge ref_clk) begin
    if (started && now_ns() > watchdog_ns) begin
      fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // Register port driver
  // ------------------------------------------------------------------

  // One process owns the port; tasks post a request and wait for it
  bit        access_go = 1'b0;
  bit        access_write = 1'b0;
  bit [7:0]  access_address = 0;
  bit [31:0] access_value = 0;
  bit [31:0] access_result = 0;

  always begin : register_driver
    int cycles;
    wait (access_go);
    @(negedge ref_clk);
    reg_write = access_write;
    reg_addr = access_address;
    reg_wdata = access_value;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge ref_clk);
      cycles++;
      if (cycles > REG_TIMEOUT) begin
        fail($sformatf("register 0x%02h: no reg_ack after %0d ref cycles", access_address, REG_TIMEOUT));
        break;
      end
    end while (reg_ack !== 1'b1);
    access_result = reg_rdata;
    if (access_write && reg_rdata !== 32'd0) begin
      fail($sformatf("register 0x%02h: reg_rdata 0x%08h on a write, expected 0", access_address, reg_rdata));
    end
    if (!access_write && $isunknown(reg_rdata)) fail($sformatf("register 0x%02h: reg_rdata unknown", access_address));
    repeat (random_range(0, 2)) begin
      @(negedge ref_clk);
      if (reg_ack !== 1'b1) fail($sformatf("register 0x%02h: reg_ack fell while reg_req was high", access_address));
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_wdata = 32'd0;
    cycles = 0;
    do begin
      @(negedge ref_clk);
      cycles++;
      if (cycles > 3) begin
        fail($sformatf("register 0x%02h: reg_ack still high %0d cycles after reg_req fell", access_address, cycles));
        break;
      end
    end while (reg_ack !== 1'b0);
    access_go = 1'b0;
  end

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] value,
                            output bit [31:0] result);
    access_write = write;
    access_address = address;
    access_value = value;
    access_go = 1'b1;
    wait (!access_go);
    result = access_result;
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] result);
    reg_access(1'b0, address, 32'd0, result);
  endtask

  task automatic reg_write_word(input bit [7:0] address, input bit [31:0] value);
    bit [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // ------------------------------------------------------------------
  // Objects in flight
  // ------------------------------------------------------------------

  kepel_chk_tb_object send_queue [$];
  kepel_chk_tb_object expect_queue [$];
  int unsigned        next_id = 0;

  // Mask pair of the next object, and the pair it may still take while
  // an apply or a reset reload is in flight
  bit [31:0] active_strict = DEFAULT_STRICT;
  bit [31:0] active_loose  = DEFAULT_LOOSE;
  bit [31:0] older_strict = 0;
  bit [31:0] older_loose = 0;
  bit        mask_window = 1'b0;

  function automatic kepel_chk_tb_object new_object(input int length);
    kepel_chk_tb_object item;
    item = new(next_id, length);
    next_id++;
    item.fill_random();
    return item;
  endfunction

  function automatic void send(input kepel_chk_tb_object item);
    send_queue.push_back(item);
  endfunction

  function automatic void assign_masks(input kepel_chk_tb_object item);
    if (mask_window) begin
      item.set_masks(older_strict, older_loose);
      item.add_masks(active_strict, active_loose);
    end else begin
      item.set_masks(active_strict, active_loose);
    end
  endfunction

  // A new pair may reach every object that has not started at the output
  function automatic void open_mask_window(input bit [31:0] strict, input bit [31:0] loose);
    older_strict = active_strict;
    older_loose = active_loose;
    active_strict = strict;
    active_loose = loose;
    mask_window = 1'b1;
    foreach (expect_queue[i]) begin
      if (expect_queue[i].out_beats == 0 && !expect_queue[i].out_done) expect_queue[i].add_masks(strict, loose);
    end
  endfunction

  // ------------------------------------------------------------------
  // Ingress driver
  // ------------------------------------------------------------------

  kepel_chk_tb_object in_current = null;
  int                 in_beat = 0;
  int                 in_gap_percent = 0;
  bit                 in_pause = 1'b0;
  bit                 in_accept = 1'b0;
  real                in_last_ns = 0.0;
  longint             in_bytes_total = 0;
  int                 core_reset_recent = 0;

  function automatic void input_first(input kepel_chk_tb_object item);
    item.first_sent = 1'b1;
    if (item.no_first) return;
    assign_masks(item);
    if (core_reset_recent > 0 || core_rst_n !== 1'b1) begin
      item.may_vanish = 1'b1;
      item.cause = CAUSE_CORE;
    end
    expect_queue.push_back(item);
  endfunction

  function automatic void drive_beat();
    bit [511:0] word;
    int         beats;
    beats = in_current.beats();
    word = in_current.beat_data(in_beat);
    // Bytes past the end carry garbage, which must not reach the output
    if (in_beat == beats - 1) begin
      for (int j = 0; j < 64; j++) begin
        if (64 * in_beat + j >= in_current.length) word[8 * j +: 8] = 8'(random_word());
      end
    end
    in_valid = 1'b1;
    in_data = word;
    in_first = (in_beat == 0 && !in_current.no_first) || in_beat == in_current.first_repeat;
    in_last = in_beat == beats - 1;
    // in_bytes counts only on the last beat and in_obj only on the first
    in_bytes = in_beat == beats - 1 ? 6'(in_current.length - 64 * in_beat - 1) : 6'(random_word());
    in_obj = in_beat == 0 ? in_current.id : random_word();
  endfunction

  // Everything but in_valid is garbage between beats
  function automatic void drive_idle();
    in_valid = 1'b0;
    in_first = random_word() % 2 == 0;
    in_last = random_word() % 2 == 0;
    in_bytes = 6'(random_word());
    in_obj = random_word();
    for (int i = 0; i < 16; i++) in_data[32 * i +: 32] = random_word();
  endfunction

  always @(negedge fab_clk) begin : ingress
    bit holding;
    if (core_reset_recent > 0) core_reset_recent--;
    if (in_accept) begin
      if (in_beat == 0) input_first(in_current);
      if (core_reset_recent > 0 && in_current.first_sent && !in_current.no_first) begin
        in_current.may_vanish = 1'b1;
        in_current.cause = CAUSE_CORE;
      end
      in_bytes_total += (in_beat == in_current.beats() - 1) ? in_current.length - 64 * in_beat : 64;
      in_beat++;
      in_last_ns = now_ns() + 0.5;
      if (in_beat == in_current.beats()) begin
        in_current.last_sent = 1'b1;
        in_current = null;
      end
    end
    holding = in_valid === 1'b1 && !in_accept;
    if (fab_rst_n !== 1'b1) begin
      // The bridge is reset with the fabric domain and abandons its object
      in_current = null;
      drive_idle();
    end else if (!holding) begin
      // Kept as nested tests: written as one condition, Verilator 5.046
      // took this branch with an object still open
      if (in_current == null) begin
        if (!in_pause && send_queue.size() != 0) begin
          in_current = send_queue.pop_front();
          in_beat = 0;
        end
      end
      if (in_current == null) drive_idle();
      else if (random_percent(in_gap_percent)) drive_idle();
      else drive_beat();
    end
    #10ps;
    in_accept = in_valid === 1'b1 && in_ready === 1'b1 && fab_rst_n === 1'b1;
  end

  // ------------------------------------------------------------------
  // Egress and descriptor monitor
  // ------------------------------------------------------------------

  kepel_chk_tb_object out_current = null;
  bit                 out_interrupted = 1'b0;
  int                 out_ready_percent = 100;
  int                 dsc_ready_percent = 100;
  bit                 out_hold_low = 1'b0;
  bit                 dsc_hold_low = 1'b0;
  longint             out_bytes_total = 0;
  int                 aborts_seen = 0;
  int                 aborts_since_fabric = 0;
  real                out_last_beat_ns = 0.0;

  function automatic bit finished(input kepel_chk_tb_object item);
    return (item.out_done || item.out_closed) && item.dsc_done;
  endfunction

  function automatic void retire();
    while (expect_queue.size() != 0 && finished(expect_queue[0])) void'(expect_queue.pop_front());
  endfunction

  // Later objects can no longer take the older pair of a window
  function automatic void resolve_masks(input kepel_chk_tb_object item);
    bit found;
    if (item.candidates != 2 || item.alive[0] || !item.alive[1]) return;
    found = 1'b0;
    foreach (expect_queue[i]) begin
      if (found && expect_queue[i].candidates == 2 && expect_queue[i].strict_mask[0] == item.strict_mask[0] &&
          expect_queue[i].loose_mask[0] == item.loose_mask[0]) expect_queue[i].alive[0] = 1'b0;
      if (expect_queue[i] == item) found = 1'b1;
    end
  endfunction

  function automatic void output_start(input bit [511:0] data);
    out_current = null;
    out_interrupted = 1'b0;
    foreach (expect_queue[i]) begin
      kepel_chk_tb_object item;
      item = expect_queue[i];
      if (item.out_done || item.out_closed || item.out_beats != 0) continue;
      if (data === item.beat_data(0)) begin
        out_current = item;
        return;
      end
      if (item.may_vanish) begin
        item.out_closed = 1'b1;
        continue;
      end
      fail($sformatf("output beat 0 does not match object 0x%08h (%0d bytes), the next one owed", item.id, item.length));
      out_current = item;
      return;
    end
    fail("output beat with no object owed");
  endfunction

  function automatic void output_beat(input bit [511:0] data, input bit [63:0] cuts, input bit last);
    kepel_chk_tb_object item;
    bit [511:0]         expected;
    bit [63:0]          marks [2];
    int                 beat;
    int                 choice;
    if (out_current != null) begin
      if (out_interrupted && data !== out_current.beat_data(out_current.out_beats)) begin
        out_current.out_closed = 1'b1;
        out_current = null;
      end
    end
    if (out_current == null) output_start(data);
    if (out_current == null) return;
    item = out_current;
    marks = '{64'd0, 64'd0};
    beat = item.out_beats;
    if (beat == 0) item.first_out_ns = now_ns();

    // Data, zero past the end
    expected = item.beat_data(beat);
    if (data !== expected) begin
      for (int j = 0; j < 64; j++) begin
        if (data[8 * j +: 8] !== expected[8 * j +: 8]) begin
              string where;
          where = 64 * beat + j >= item.length ? " (past the end)" : "";
          fail($sformatf("object 0x%08h beat %0d byte %0d: out_data 0x%02h, expected 0x%02h%s", item.id, beat, j,
                         data[8 * j +: 8], expected[8 * j +: 8], where));
          break;
        end
      end
    end

    // Cut marks against each mask pair still possible
    for (int c = 0; c < item.candidates; c++) begin
      if (item.alive[c]) begin
        marks[c] = item.beat_cuts(c, beat);
        if (marks[c] != cuts) item.alive[c] = 1'b0;
      end
    end
    choice = item.chosen();
    if (choice < 0) begin
      string later;
      later = item.candidates == 2 ? " or the later pair" : "";
      fail($sformatf("object 0x%08h beat %0d: out_cut 0x%016h, expected 0x%016h (masks 0x%08h 0x%08h%s)", item.id, beat,
                     cuts, marks[0], item.strict_mask[0], item.loose_mask[0], later));
      item.alive[0] = 1'b1;
    end

    // End of object
    if (last !== (beat == item.beats() - 1)) begin
      fail($sformatf("object 0x%08h beat %0d of %0d: out_last %0b", item.id, beat, item.beats(), last));
    end
    item.out_beats++;
    out_bytes_total += (beat == item.beats() - 1) ? item.length - 64 * beat : 64;
    item.out_bytes = (64 * item.out_beats < item.length) ? 64 * item.out_beats : item.length;
    out_last_beat_ns = now_ns();
    if (item.out_beats == item.beats()) begin
      item.out_done = 1'b1;
      out_current = null;
      resolve_masks(item);
    end
  endfunction

  function automatic void output_descriptor(input bit [31:0] obj, input bit [39:0] offset, input bit [14:0] length,
                                            input bit abort);
    kepel_chk_tb_object item;
    int                 choice;
    int                 start;
    int                 size;
    int                 delivered;
    int                 chunk;
    item = null;
    foreach (expect_queue[i]) begin
      if (expect_queue[i].dsc_done) continue;
      if (expect_queue[i].id == obj) begin
        item = expect_queue[i];
        break;
      end
      if (expect_queue[i].may_vanish) begin
        expect_queue[i].dsc_done = 1'b1;
        continue;
      end
      fail($sformatf("descriptor for object 0x%08h (offset %0d, length %0d, abort %0b) while object 0x%08h still owes descriptors",
                     obj, offset, length, abort, expect_queue[i].id));
      return;
    end
    if (item == null) begin
      fail($sformatf("descriptor for object 0x%08h (offset %0d, length %0d, abort %0b) that is not owed", obj, offset, length, abort));
      return;
    end
    choice = item.chosen();
    if (choice < 0) choice = 0;

    if (!abort) begin
      if (item.dsc_count >= item.cuts[choice].size()) begin
        fail($sformatf("object 0x%08h: descriptor %0d beyond its %0d chunks", obj, item.dsc_count, item.cuts[choice].size()));
        return;
      end
      start = item.chunk_start(choice, item.dsc_count);
      size = item.cuts[choice][item.dsc_count] - start + 1;
      if (offset != 40'(start) || length != 15'(size)) begin
        fail($sformatf("object 0x%08h chunk %0d: descriptor offset %0d length %0d, expected offset %0d length %0d", obj,
                       item.dsc_count, offset, length, start, size));
      end
      if (item.out_bytes < item.cuts[choice][item.dsc_count] + 1) begin
        fail($sformatf("object 0x%08h chunk %0d: descriptor sent with %0d of its %0d bytes delivered", obj, item.dsc_count,
                       item.out_bytes - start, size));
      end
      item.dsc_count++;
      if (item.dsc_count == item.cuts[choice].size()) item.dsc_done = 1'b1;
    end else begin
      aborts_seen++;
      aborts_since_fabric++;
      if (!item.may_vanish) begin
        fail($sformatf("object 0x%08h: abort descriptor for an object no reset interrupted", obj));
      end else if (item.cause == CAUSE_FABRIC) begin
        fail($sformatf("object 0x%08h: abort descriptor after a fabric reset alone", obj));
      end
      delivered = item.out_bytes;
      chunk = 0;
      while (chunk < item.cuts[choice].size() - 1 && item.cuts[choice][chunk] < delivered) chunk++;
      start = item.chunk_start(choice, chunk);
      if (offset != 40'(start) || length != 15'(delivered - start)) begin
        fail($sformatf("object 0x%08h: abort offset %0d length %0d, expected offset %0d length %0d (%0d bytes delivered)", obj,
                       offset, length, start, delivered - start, delivered));
      end
      if (item.dsc_count != chunk) begin
        fail($sformatf("object 0x%08h: abort after %0d descriptors, expected %0d", obj, item.dsc_count, chunk));
      end
      item.abort_seen = 1'b1;
      item.dsc_done = 1'b1;
      if (out_current == item) begin
        item.out_closed = 1'b1;
        out_current = null;
      end
    end
  endfunction

  always @(negedge fab_clk) begin : egress
    out_ready = !out_hold_low && random_percent(out_ready_percent);
    dsc_ready = !dsc_hold_low && random_percent(dsc_ready_percent);
    #10ps;
    if (fab_rst_n === 1'b1 && started) begin
      if (out_valid === 1'b1 && out_ready) begin
        if ($isunknown({out_data, out_cut, out_last})) fail("out_data, out_cut or out_last unknown while out_valid");
        output_beat(out_data, out_cut, out_last);
      end
      if (dsc_valid === 1'b1 && dsc_ready) begin
        if ($isunknown({dsc_obj, dsc_offset, dsc_length, dsc_abort})) fail("descriptor unknown while dsc_valid");
        output_descriptor(dsc_obj, dsc_offset, dsc_length, dsc_abort);
      end
      retire();
    end
  end

  // Fabric cycles the ingress has held a beat without in_ready
  int in_stall_cycles = 0;

  always @(negedge fab_clk) begin : ingress_stall
    in_stall_cycles = in_valid === 1'b1 && in_ready !== 1'b1 ? in_stall_cycles + 1 : 0;
  end

  // ------------------------------------------------------------------
  // Reset control and port checks in reset
  // ------------------------------------------------------------------

  bit fab_low_before = 1'b0;
  bit ref_low_before = 1'b0;
  int core_low_edges = 0;
  bit in_ready_low_expected = 1'b0;
  int reg_req_low_count = 0;

  // Objects not yet delivered in full may vanish, and the one open at
  // the output is closed
  function automatic void reset_event(input int cause);
    foreach (expect_queue[i]) begin
      if (!finished(expect_queue[i])) begin
        expect_queue[i].may_vanish = 1'b1;
        expect_queue[i].cause = (expect_queue[i].cause != 0 && expect_queue[i].cause != cause) ? CAUSE_BOTH : cause;
      end
    end
    if (out_current != null) out_interrupted = 1'b1;
    if (cause != CAUSE_FABRIC) core_reset_recent = 4;
  endfunction

  // Resets change 300 ps after a fabric clock edge, so the bench's own
  // samples in the middle of the cycle see the state at the next edge.
  task automatic align_fab();
    @(posedge fab_clk);
    #300ps;
  endtask

  // test_mode may change only inside all three resets, so a toggle waits
  // until they are low and keeps them low for length_ns after it
  task automatic pulse_resets(input bit core, input bit fabric, input bit register, input int length_ns,
                              input bit toggle_test = 1'b0);
    align_fab();
    if (register) begin
      older_strict = active_strict;
      older_loose = active_loose;
      active_strict = DEFAULT_STRICT;
      active_loose = DEFAULT_LOOSE;
      mask_window = 1'b1;
    end
    reset_event(fabric && (core || register) ? CAUSE_BOTH : fabric ? CAUSE_FABRIC : CAUSE_CORE);
    if (core) core_rst_n = 1'b0;
    if (fabric) begin
      fab_rst_n = 1'b0;
      aborts_since_fabric = 0;
    end
    if (register) ref_rst_n = 1'b0;
    if (toggle_test) begin
      #(TEST_MODE_GAP_NS * 1ns);
      test_mode = !test_mode;
    end
    #(length_ns * 1ns);
    if (core) core_rst_n = 1'b1;
    if (fabric) fab_rst_n = 1'b1;
    if (register) ref_rst_n = 1'b1;
  endtask

  always @(negedge fab_clk) begin : fabric_checks
    #20ps;
    if (started) begin
      if (fab_rst_n === 1'b0 && fab_low_before) begin
        if (in_ready !== 1'b0) fail("in_ready not low in fabric reset");
        if (out_valid !== 1'b0) fail("out_valid not low in fabric reset");
        if (dsc_valid !== 1'b0) fail("dsc_valid not low in fabric reset");
      end
      if (fab_rst_n === 1'b1 && $isunknown({in_ready, out_valid, dsc_valid})) fail("in_ready, out_valid or dsc_valid unknown");
      core_low_edges = core_rst_n === 1'b0 ? core_low_edges + 1 : 0;
      if (core_low_edges > 3 && in_ready !== 1'b0) fail("in_ready not low in core reset");
      if (in_ready_low_expected && in_ready !== 1'b0) fail("in_ready not low while the core is held in reset");
    end
    fab_low_before = fab_rst_n === 1'b0;
  end

  always @(negedge ref_clk) begin : register_checks
    #20ps;
    if (started) begin
      if (ref_rst_n === 1'b0 && ref_low_before && reg_ack !== 1'b0) fail("reg_ack not low in register reset");
      if (ref_rst_n === 1'b1 && $isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_req_low_count > 3 && reg_ack === 1'b1) fail("reg_ack high with no request");
    end
    ref_low_before = ref_rst_n === 1'b0;
    reg_req_low_count = reg_req === 1'b1 ? 0 : reg_req_low_count + 1;
  end

  // ------------------------------------------------------------------
  // Run helpers
  // ------------------------------------------------------------------

  int unsigned positions = 0;

  // Poll until the PLL is locked, the shadow loaded and the core running
  bit saw_unlocked = 1'b0;

  task automatic wait_core_ready(input string what);
    bit [31:0] status;
    saw_unlocked = 1'b0;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[0]) saw_unlocked = 1'b1;
      if (status[0] && status[3] && !status[4]) return;
    end
    fail($sformatf("%s: STATUS 0x%08h, core not running", what, status));
  endtask

  // The model takes the pair read back from the active registers
  task automatic sync_masks(input string what);
    bit [31:0] strict;
    bit [31:0] loose;
    reg_read(REG_ACTIVE_STRICT, strict);
    reg_read(REG_ACTIVE_LOOSE, loose);
    if (strict != active_strict || loose != active_loose) begin
      fail($sformatf("%s: active masks 0x%08h 0x%08h, expected 0x%08h 0x%08h", what, strict, loose, active_strict, active_loose));
    end
    active_strict = strict;
    active_loose = loose;
    mask_window = 1'b0;
  endtask

  task automatic apply_masks(input bit [31:0] strict, input bit [31:0] loose);
    bit [31:0] busy;
    reg_write_word(REG_STRICT_MASK, strict);
    reg_write_word(REG_LOOSE_MASK, loose);
    open_mask_window(strict, loose);
    reg_write_word(REG_APPLY, 32'd1);
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_APPLY, busy);
      if (!busy[0]) break;
    end
    if (busy[0]) fail("APPLY still busy after 100 reads");
    mask_window = 1'b0;
  endtask

  function automatic bit drained();
    if (send_queue.size() != 0 || in_current != null) return 1'b0;
    foreach (expect_queue[i]) if (!expect_queue[i].may_vanish && !finished(expect_queue[i])) return 1'b0;
    return 1'b1;
  endfunction

  // The drain monitor reports on the objects still owed at its time-out
  bit    drain_go = 1'b0;
  real   drain_limit_ns = 0.0;
  string drain_what;

  always @(negedge fab_clk) begin : drain_monitor
    real start;
    if (drain_go) begin
      start = now_ns();
      while (!drained()) begin
        @(negedge fab_clk);
        if (now_ns() - start > drain_limit_ns) begin
          fail($sformatf("%s: not drained after %0.0f ns", drain_what, drain_limit_ns));
          foreach (expect_queue[i]) begin
            if (!finished(expect_queue[i])) begin
              note($sformatf("object 0x%08h (%0d bytes): %0d of %0d beats out, %0d descriptors", expect_queue[i].id,
                             expect_queue[i].length, expect_queue[i].out_beats, expect_queue[i].beats(),
                             expect_queue[i].dsc_count));
            end
          end
          break;
        end
      end
      drain_go = 1'b0;
    end
  end

  task automatic wait_drain(input real limit_ns, input string what);
    drain_limit_ns = limit_ns;
    drain_what = what;
    drain_go = 1'b1;
    wait (!drain_go);
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0 || in_current != null) @(negedge fab_clk);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  task automatic wait_output_bytes(input longint bytes);
    while (out_bytes_total < bytes) @(negedge fab_clk);
  endtask

  // Objects that a reset left behind must be closed properly
  task automatic check_leftovers(input string what);
    foreach (expect_queue[i]) begin
      kepel_chk_tb_object item;
      item = expect_queue[i];
      if (finished(item)) continue;
      if (!item.may_vanish) begin
        fail($sformatf("%s: object 0x%08h lost (%0d of %0d beats out)", what, item.id, item.out_beats, item.beats()));
      end else if (item.out_beats != 0 && !item.out_done && item.cause == CAUSE_CORE && !item.abort_seen) begin
        fail($sformatf("%s: object 0x%08h interrupted at the output after %0d beats, no abort descriptor", what, item.id,
                       item.out_beats));
      end
    end
  endtask

  // Throughput
  real    rate_start_ns = 0.0;
  longint rate_start_bytes = 0;

  task automatic rate_start();
    rate_start_ns = now_ns();
    rate_start_bytes = out_bytes_total;
  endtask

  function automatic int rate_value();
    real cycles;
    cycles = (now_ns() - rate_start_ns) / CORE_PERIOD_NS;
    if (cycles <= 0.0) return 0;
    return int'(real'(out_bytes_total - rate_start_bytes) * 1000.0 / cycles);
  endfunction

  function automatic void rate_report(input int value, input bit limit, input string cause);
    real target;
    target = TARGET_PER_POSITION * positions;
    $display("FIGURE bytes_per_kcycle %0d", value);
    if (value < target) begin
      if (limit) fail($sformatf("bytes_per_kcycle %0d below the specification's target of %0.0f", value, target));
      else note($sformatf("bytes_per_kcycle %0d below %0.0f, a known limit (%s)", value, target, cause));
    end
  endfunction

  // Measure from a warm-up amount of output until the input runs dry
  task automatic measure_sustained(input longint warm_bytes, input bit limit, input string cause);
    int value;
    wait_output_bytes(warm_bytes);
    rate_start();
    wait_sent();
    value = rate_value();
    note($sformatf("measured %0d bytes over %0.0f core cycles", out_bytes_total - rate_start_bytes,
                   (now_ns() - rate_start_ns) / CORE_PERIOD_NS));
    rate_report(value, limit, cause);
  endtask

  task automatic check_counters(input string what);
    bit [31:0] value;
    // The count lives in the fabric domain, so a fabric reset clears it
    reg_read(REG_ABORT_COUNT, value);
    if (value != 32'(aborts_since_fabric > 65535 ? 65535 : aborts_since_fabric)) begin
      fail($sformatf("%s: ABORT_COUNT %0d, %0d abort descriptors seen since the last fabric reset", what, value,
                     aborts_since_fabric));
    end
  endtask

  // Random objects with lengths spread evenly on a log scale
  task automatic queue_workload(input longint total, input int low, input int high);
    longint queued;
    queued = 0;
    while (queued < total) begin
      kepel_chk_tb_object item;
      item = new_object(random_log(low, high));
      send(item);
      queued += item.length;
    end
  endtask

  // ------------------------------------------------------------------
  // Objects with placed hits
  // ------------------------------------------------------------------

  // A loose hit every spacing bytes from one byte to another, every
  // ratio-th of them strict (ratio 0: none)
  function automatic void plan_hits(ref int at [$], ref bit strict_hit [$], input int from, input int to,
                                    input int spacing, input int ratio);
    int count;
    count = 0;
    for (int position = from; position <= to; position += spacing) begin
      at.push_back(position);
      strict_hit.push_back(ratio != 0 && count % ratio == 0);
      count++;
    end
  endfunction

  bit steer_noted = 1'b0;

  function automatic kepel_chk_tb_object planned_object(input int length, input int at [$], input bit strict_hit [$],
                                                        input bit edge_hits = 1'b0);
    kepel_chk_tb_object item;
    item = new_object(length);
    if (!item.fill_planned(at, strict_hit, DEFAULT_STRICT, DEFAULT_LOOSE, edge_hits)) begin
      fail($sformatf("planned content of a %0d-byte object with %0d hits not built (%0d of 256 bytes may fail before a block)",
                     length, at.size(), steer_bound));
    end
    if (!steer_noted) begin
      note($sformatf("planned content: at most %0d of 256 bytes fail before a hit block", steer_bound));
      steer_noted = 1'b1;
    end
    item.set_masks(DEFAULT_STRICT, DEFAULT_LOOSE);
    return item;
  endfunction

  // Loose hits every `spacing` bytes from a byte on, every ratio-th of
  // them strict, after optional strict hits every `lead` bytes up to
  // `lead_to`. The start of the pattern is moved until the segment at
  // `segment` shares no cut with the object's true sequence, so its
  // overflowed list is refused and re-run.
  function automatic kepel_chk_tb_object offset_object(input int length, input int segment, input int lead,
                                                       input int lead_to, input int spacing, input int ratio,
                                                       input int start = -1);
    kepel_chk_tb_object item;
    int                 at [$];
    bit                 strict_hit [$];
    int                 first;
    int                 period;
    period = ratio == 0 ? spacing : spacing * ratio;
    first = start >= 0 ? start : random_range(0, period - 1);
    for (int shift = 0; shift < period; shift += 5) begin
      at.delete();
      strict_hit.delete();
      if (lead != 0) plan_hits(at, strict_hit, lead - 1, lead_to, lead, 1);
      plan_hits(at, strict_hit, lead_to + 40 + (first + shift) % period, length - 1, spacing, ratio);
      item = planned_object(length, at, strict_hit);
      if (item.shared_cuts(segment, 0) == 0 && item.overflows(0) != 0) return item;
    end
    fail($sformatf("no hit pattern found whose segment at byte %0d misses the true cuts", segment));
    return item;
  endfunction

  // Every segment after the first opens with five loose hits in its
  // first 16 bytes, which are not cuts, and a loose hit at cut_at (21 or
  // 22) that the true sequence cuts, because the chunk left open by the
  // segment before reaches 4,096 bytes at byte 21. The engine's own
  // sequence meets the true one at the strict hit at byte 2,000.
  function automatic kepel_chk_tb_object store_object(input int cut_at);
    kepel_chk_tb_object item;
    int                 at [$];
    bit                 strict_hit [$];
    int                 open_bytes;
    int                 base;
    int                 found;
    open_bytes = CHUNK_STRICT - 22;
    for (int segment = 0; segment < STORE_SEGMENTS; segment++) begin
      base = segment * CHUNK_MAX;
      if (segment == 0) begin
        at = '{3000, 6000, 9000};
        strict_hit = '{1'b1, 1'b1, 1'b1};
      end else begin
        for (int k = 1; k < 16; k += 3) begin
          at.push_back(base + k);
          strict_hit.push_back(1'b0);
        end
        at.push_back(base + cut_at);
        strict_hit.push_back(1'b0);
        for (int k = 2000; k < 12000; k += 3000) begin
          at.push_back(base + k);
          strict_hit.push_back(1'b1);
        end
      end
      at.push_back(base + CHUNK_MAX - 1 - open_bytes);
      strict_hit.push_back(1'b1);
    end
    item = planned_object(STORE_SEGMENTS * CHUNK_MAX + STORE_TAIL, at, strict_hit);

    // Shape check: a true cut at cut_at in every later segment
    found = 0;
    foreach (item.cuts[0][i]) begin
      if (item.cuts[0][i] >= CHUNK_MAX && item.cuts[0][i] % CHUNK_MAX == cut_at) found++;
    end
    if (found != STORE_SEGMENTS - 1) fail($sformatf("queued records: %0d true cuts at byte %0d of a segment, expected %0d", found, cut_at, STORE_SEGMENTS - 1));
    return item;
  endfunction

  // ------------------------------------------------------------------
  // Start-up
  // ------------------------------------------------------------------

  task automatic start_up();
    bit [31:0] value;
    // The design's own assertions wait until the resets have acted,
    // because a random start state means nothing before them.
    $assertoff;
    ref_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    drive_idle();
    out_ready = 1'b0;
    dsc_ready = 1'b0;
    out_ready_percent = 100;
    dsc_ready_percent = 100;
    #200ns;
    $asserton;
    align_fab();
    ref_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    started = 1'b1;
    wait_core_ready("start-up");
    reg_read(REG_POSITIONS, value);
    positions = value;
    if (positions < 8 || positions > 16) begin
      fail($sformatf("POSITIONS reads %0d, outside 8 to 16", positions));
      positions = 16;
    end
    $display("FIGURE positions %0d", positions);
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // Sustained workload
  task automatic run_workload();
    in_gap_percent = 0;
    queue_workload(WORKLOAD_BYTES, 256, 262144);
    measure_sustained(WORKLOAD_WARM, 1'b1, "");
    wait_drain(DRAIN_LIMIT_NS, "workload");
  endtask

  // One segment per object, eight slots in flight
  task automatic run_small_objects();
    for (int i = 0; i < SMALL_COUNT; i++) send(new_object(64));
    measure_sustained(SMALL_WARM, 1'b0, "64-byte objects hold an engine slot each");
    wait_drain(DRAIN_LIMIT_NS, "small_objects");
  endtask

  // A full segment and a short tail per object
  task automatic run_fixed(input int length);
    for (int i = 0; i < FIXED_COUNT; i++) send(new_object(length));
    measure_sustained(longint'(FIXED_WARM) * length, 1'b1, "");
    wait_drain(DRAIN_LIMIT_NS, $sformatf("fixed_%0d", length));
  endtask

  // Periodic records and constant fills
  task automatic run_periodic();
    kepel_chk_tb_object item;
    bit [7:0]           fills [4];
    for (int value = 0; value < 256; value++) begin
      if (((-gear_word[value]) & DEFAULT_LOOSE) == 0) fail($sformatf("a fill of byte 0x%02h hits the default loose mask", value));
    end
    for (int i = 0; i < PERIODIC_COUNT; i++) begin
      item = new_object(PERIODIC_LENGTH);
      item.fill_periodic(random_range(64, 512));
      send(item);
    end
    fills = '{8'h00, 8'hFF, 8'(random_word()), 8'(random_word())};
    foreach (fills[i]) begin
      item = new_object(FILL_LENGTH);
      item.fill_constant(fills[i]);
      send(item);
    end
    measure_sustained(PERIODIC_WARM, 1'b0, "records periodic at a hit overflow the list");
    wait_drain(DRAIN_LIMIT_NS, "periodic");

    // Strict hits at the edges of the strict range, one in each byte
    // lane per segment, over eight segments so that every engine gets some
    begin
      int at [$];
      bit strict_hit [$];
      for (int k = 0; (k + 1) * EDGE_SPACING + 16 < EDGE_LENGTH; k++) begin
        at.push_back((k + 1) * EDGE_SPACING + k % 16);
        strict_hit.push_back(1'b1);
      end
      item = planned_object(EDGE_LENGTH, at, strict_hit, 1'b1);
      if (item.cuts[0].size() != at.size() + 1) fail($sformatf("edge hits: %0d true cuts, expected %0d", item.cuts[0].size(), at.size() + 1));
      foreach (at[i]) begin
        bit [31:0] hash;
        hash = item.hash_at(at[i]);
        if (hash >= 32'h2000 && hash < (~DEFAULT_STRICT + 32'd1) - 32'h2000) fail($sformatf("edge hits: hash 0x%08h at byte %0d", hash, at[i]));
      end
      send(item);
      wait_drain(DRAIN_LIMIT_NS, "periodic, hits at the edges of the strict range");
    end
  endtask

  // A forced refusal and a long output stall, then the sustained rate
  task automatic run_refusal();
    kepel_chk_tb_object record;
    kepel_chk_tb_object shifted [F1_COUNT];
    in_gap_percent = 0;
    queue_workload(REFUSAL_BEFORE, 256, 65536);
    queue_workload(REFUSAL_AFTER, 256, 262144);
    wait_output_bytes(REFUSAL_BEFORE / 2);

    // Overflowing masks for one record-periodic object only
    in_pause = 1'b1;
    while (in_current != null) @(negedge fab_clk);
    apply_masks(REFUSAL_STRICT, REFUSAL_LOOSE);
    record = new_object(REFUSAL_LENGTH);
    record.fill_periodic(200);
    send_queue.push_front(record);
    in_pause = 1'b0;
    while (record.out_beats == 0) @(negedge fab_clk);
    apply_masks(DEFAULT_STRICT, DEFAULT_LOOSE);
    while (!record.out_done) @(negedge fab_clk);
    note($sformatf("record-periodic object 0x%08h delivered in %0d chunks, %0d of %0d segment lists overflow", record.id,
                   record.cuts[0].size(), record.overflows(0), (record.length + CHUNK_MAX - 1) / CHUNK_MAX));

    // Case F1: the second segment's true cuts sit one strict hit from the
    // engine's own, so the walk of its overflowed list meets none in four
    // steps and the decision comes at the last cycle the round trip allows.
    // A design that accepted the list would emit the engine's own cuts.
    in_pause = 1'b1;
    while (in_current != null) @(negedge fab_clk);
    for (int i = 0; i < F1_COUNT; i++) begin
      shifted[i] = offset_object(F1_LENGTH, CHUNK_MAX, 0, 0, 150, 4);
      send_queue.push_front(shifted[i]);
    end
    in_pause = 1'b0;
    foreach (shifted[i]) begin
      while (!shifted[i].out_done) @(negedge fab_clk);
      note($sformatf("F1 object 0x%08h delivered in %0d chunks, none shared with the engine's own in its second segment",
                     shifted[i].id, shifted[i].cuts[0].size()));
    end

    // Output stall that fills the ring
    out_hold_low = 1'b1;
    wait_fab(3000);
    out_hold_low = 1'b0;
    note("out_ready released after 3,000 cycles");
    measure_sustained(out_bytes_total + REFUSAL_WARM, 1'b1, "");
    wait_drain(DRAIN_LIMIT_NS, "refusal");

    // Lists whose walk reads a given listed hit. Each round sends one
    // segment more than a multiple of four, so that the second segments
    // reach every engine in turn.
    for (int i = 0; i < LATE_OBJECTS; i++) begin
      accepted_overflow(i);
      for (int k = 0; k < 3; k++) send(new_object(2048));
    end
    for (int i = 0; i < LATE_OBJECTS; i++) begin
      wait_drain(DRAIN_LIMIT_NS, "refusal, listed hits");
      send(walked_hit_object());
      for (int k = 0; k < 2; k++) send(new_object(2048));
    end
    send(max_cut_object());
    wait_drain(DRAIN_LIMIT_NS, "refusal, listed hits");
    listed_sweep();
  endtask

  // Descriptor stall and random output back-pressure
  task automatic run_backpressure();
    kepel_chk_tb_object item;
    kepel_chk_tb_object filler;
    int                 none [$];
    bit                 no_hits [$];
    in_gap_percent = 20;
    out_ready_percent = 70;
    dsc_ready_percent = 80;
    queue_workload(BACKPRESSURE_BYTES, 256, 65536);
    wait_output_bytes(BACKPRESSURE_BYTES / 4);
    dsc_hold_low = 1'b1;
    wait_fab(2000);
    dsc_hold_low = 1'b0;
    note("dsc_ready released after 2,000 cycles");
    wait_drain(DRAIN_LIMIT_NS, "backpressure");
    filler = planned_object(FILLER_LENGTH, none, no_hits);
    in_gap_percent = 0;
    out_ready_percent = 100;
    dsc_ready_percent = 100;

    // Case F2: with out_ready low, two segments of 1,100-byte chunks fill
    // the commit unit's cut FIFO, and the third segment's overflowed list
    // must wait at its turn for four free entries. An object without hits
    // goes first and fills the egress, so the emission takes none of
    // those cuts. A walk that started anyway would lose cuts or break
    // their order.
    out_hold_low = 1'b1;
    send(filler);
    item = offset_object(F2_LENGTH, 2 * CHUNK_MAX, F2_SPACING, 2 * CHUNK_MAX - 1, 150, 4);
    send(item);
    wait_sent();
    wait_fab(HOLD_CYCLES);
    out_hold_low = 1'b0;
    wait_drain(DRAIN_LIMIT_NS, "backpressure, case F2");
    note($sformatf("F2 object 0x%08h delivered in %0d chunks", item.id, item.cuts[0].size()));

    // Case F4: segments of sixteen 1 KiB chunks behind an object without
    // hits, with out_ready low, and small objects that fill the younger
    // slots. The list of an accepted segment is read out while the cut
    // FIFO is full and the same engine's younger list is waiting for its
    // credit. A credit returned with the accept would let that list
    // overwrite the one being read.
    out_hold_low = 1'b1;
    send(planned_object(FILLER_LENGTH, none, no_hits));
    for (int i = 0; i < F4_COUNT; i++) begin
      int at [$];
      bit strict_hit [$];
      plan_hits(at, strict_hit, CHUNK_MIN - 1, CHUNK_MAX - 1, CHUNK_MIN, 1);
      item = planned_object(CHUNK_MAX, at, strict_hit);
      if (item.cuts[0].size() != CHUNK_MAX / CHUNK_MIN) fail($sformatf("F4 object has %0d chunks", item.cuts[0].size()));
      send(item);
    end
    for (int i = 0; i < F4_SMALL; i++) send(new_object(2048));
    wait_sent();
    wait_fab(HOLD_CYCLES);
    out_hold_low = 1'b0;
    wait_drain(DRAIN_LIMIT_NS, "backpressure, case F4");

    // With out_ready low, an object without hits, a segment of sixteen
    // 1 KiB chunks and a shorter object of 1 KiB chunks. At 15 chunks the
    // shorter object's last cut takes the cut FIFO's last free entry, so
    // its end entry must wait for room. The chunk counts around it are
    // run too, as the FIFO's fill point moves with the emission's reads.
    for (int count = FULL_CHUNKS_LOW; count <= FULL_CHUNKS_HIGH; count++) begin
      int at [$];
      bit strict_hit [$];
      out_hold_low = 1'b1;
      send(planned_object(FILLER_LENGTH, none, no_hits));
      plan_hits(at, strict_hit, CHUNK_MIN - 1, CHUNK_MAX - 1, CHUNK_MIN, 1);
      send(planned_object(CHUNK_MAX, at, strict_hit));
      at.delete();
      strict_hit.delete();
      plan_hits(at, strict_hit, CHUNK_MIN - 1, (count - 1) * CHUNK_MIN - 1, CHUNK_MIN, 1);
      item = planned_object((count - 1) * CHUNK_MIN + FULL_TAIL, at, strict_hit);
      if (item.cuts[0].size() != count) fail($sformatf("full cut FIFO: object has %0d chunks, expected %0d", item.cuts[0].size(), count));
      send(item);
      wait_sent();
      wait_fab(HOLD_CYCLES);
      out_hold_low = 1'b0;
      wait_drain(DRAIN_LIMIT_NS, $sformatf("backpressure, full cut FIFO, %0d chunks", count));
    end
  endtask

  // First segment of the listed-hit objects: strict hits every 3,000
  // bytes, then one that leaves `open_bytes` open at the segment's end
  function automatic void carry_hits(ref int at [$], ref bit strict_hit [$], input int open_bytes);
    plan_hits(at, strict_hit, 2999, 11999, 3000, 1);
    at.push_back(CHUNK_MAX - 1 - open_bytes);
    strict_hit.push_back(1'b1);
  endfunction

  // A list whose walk meets the engine's cut at the strict hit listed
  // 60th, in its first step. With 1,000 bytes carried, the 59 loose hits
  // before it end no chunk of either sequence. With `overflow` set, 21
  // loose hits after it overflow the list, which must still be accepted.
  function automatic kepel_chk_tb_object meeting_object(input bit overflow);
    kepel_chk_tb_object item;
    int                 at [$];
    bit                 strict_hit [$];
    carry_hits(at, strict_hit, 1000);
    plan_hits(at, strict_hit, CHUNK_MAX + 40, CHUNK_MAX + 2940, 50, 0);
    at.push_back(CHUNK_MAX + MEET_OFFSET);
    strict_hit.push_back(1'b1);
    if (overflow) plan_hits(at, strict_hit, CHUNK_MAX + 3050, CHUNK_MAX + 4050, 50, 0);
    item = planned_object(2 * CHUNK_MAX + STORE_TAIL, at, strict_hit);
    if (item.cuts[0].size() != 7 || item.cuts[0][5] != CHUNK_MAX + MEET_OFFSET || item.own_first(CHUNK_MAX) != CHUNK_MAX + MEET_OFFSET) begin
      fail($sformatf("meeting object: %0d true cuts, the sixth at %0d, the engine's first at %0d", item.cuts[0].size(),
                     item.cuts[0][5], item.own_first(CHUNK_MAX)));
    end
    return item;
  endfunction

  // Core cycles from the first beat of an object's second segment at the
  // input to the output of a beat that starts more than 1,024 bytes past
  // the meeting cut. A chunk is at least that long, so the emission
  // releases the beats before it as soon as the meeting cut is known;
  // this beat waits for the decision, and for the re-run of a refusal.
  task automatic meeting_time(input kepel_chk_tb_object item, output int cycles);
    real start_ns;
    send(item);
    while (!(item.first_sent && in_current == item && in_beat > CHUNK_MAX / 64)) @(negedge fab_clk);
    start_ns = now_ns();
    while (item.out_beats <= (CHUNK_MAX + MEET_OFFSET + CHUNK_MIN + 64) / 64) @(negedge fab_clk);
    cycles = int'((now_ns() - start_ns) / CORE_PERIOD_NS);
  endtask

  // The overflowed list is accepted at its turn, so its segment leaves
  // as early as the same segment with a list that did not overflow. A
  // refusal would re-run the 13,383 bytes after the meeting cut, over
  // 800 hash cycles at 16 positions.
  task automatic accepted_overflow(input int index);
    int exact;
    int overflowed;
    wait_drain(DRAIN_LIMIT_NS, "refusal, reference for the accepted overflow");
    meeting_time(meeting_object(1'b0), exact);
    wait_drain(DRAIN_LIMIT_NS, "refusal, accepted overflow");
    meeting_time(meeting_object(1'b1), overflowed);
    if (overflowed > exact + MEET_MARGIN) begin
      fail($sformatf("accepted overflow %0d: segment past its meeting cut %0d core cycles after its first beat, %0d without the overflow",
                     index, overflowed, exact));
    end else if (index == 0) begin
      note($sformatf("accepted overflow: segment past its meeting cut %0d core cycles after its first beat, %0d without the overflow",
                     overflowed, exact));
    end
  endtask

  // Segments that each carry 1,000 bytes in, list a given number of
  // loose hits before the strict hit at MEET_OFFSET, where both sequences
  // cut, and end at a strict hit that leaves 1,000 bytes open. Each number
  // in SWEEP_INDEX serves SWEEP_REPEAT segments in a row, so that it
  // reaches every engine. With `overflow` set, loose hits after the
  // meeting hit overflow every list, which must still be accepted there.
  function automatic kepel_chk_tb_object sweep_object(input bit overflow);
    kepel_chk_tb_object item;
    int                 at [$];
    bit                 strict_hit [$];
    int                 expected [$];
    int                 segments;
    int                 leading;
    int                 base;
    segments = $size(SWEEP_INDEX) * SWEEP_REPEAT;
    carry_hits(at, strict_hit, 1000);
    expected = at;
    for (int segment = 1; segment <= segments; segment++) begin
      base = segment * CHUNK_MAX;
      leading = SWEEP_INDEX[(segment - 1) / SWEEP_REPEAT];
      if (leading != 0) plan_hits(at, strict_hit, base + 40, base + 40 + (leading - 1) * SWEEP_BEFORE, SWEEP_BEFORE, 0);
      at.push_back(base + MEET_OFFSET);
      strict_hit.push_back(1'b1);
      expected.push_back(base + MEET_OFFSET);
      if (overflow) plan_hits(at, strict_hit, base + MEET_OFFSET + 50, base + MEET_OFFSET + 50 * (SWEEP_AFTER - leading), 50, 0);
      at.push_back(base + CHUNK_MAX - 1001);
      strict_hit.push_back(1'b1);
      expected.push_back(base + CHUNK_MAX - 1001);
    end
    item = planned_object((segments + 1) * CHUNK_MAX + STORE_TAIL, at, strict_hit);
    expected.push_back(item.length - 1);

    // Shape check: the planned cuts, the hits listed before the meeting
    // hit, and the engine's first cut there
    if (item.cuts[0] != expected) fail($sformatf("listed-hit sweep: %0d true cuts, expected %0d", item.cuts[0].size(), expected.size()));
    for (int segment = 1; segment <= segments; segment++) begin
      int listed;
      base = segment * CHUNK_MAX;
      leading = SWEEP_INDEX[(segment - 1) / SWEEP_REPEAT];
      listed = 0;
      for (int i = base; i < base + MEET_OFFSET; i++) if ((item.hash_at(i) & DEFAULT_LOOSE) == 0) listed++;
      if (listed != leading) fail($sformatf("listed-hit sweep: segment %0d lists %0d hits before its meeting hit, expected %0d", segment, listed, leading));
      if (item.own_first(base) != base + MEET_OFFSET) begin
        fail($sformatf("listed-hit sweep: segment %0d has the engine's first cut at %0d", segment, item.own_first(base)));
      end
    end
    if (item.overflows(0) != (overflow ? segments : 0)) fail($sformatf("listed-hit sweep: %0d overflowed lists", item.overflows(0)));
    return item;
  endfunction

  // Core cycles from an object's first beat at the input to its last at the output
  task automatic object_time(input kepel_chk_tb_object item, output int cycles);
    real start_ns;
    send(item);
    while (!item.first_sent) @(negedge fab_clk);
    start_ns = now_ns();
    while (!item.out_done) @(negedge fab_clk);
    cycles = int'((now_ns() - start_ns) / CORE_PERIOD_NS);
  endtask

  // The walk of every overflowed list meets the engine in its first step,
  // so none is refused and the object leaves as early as without the
  // overflow. One refusal re-runs 13,383 bytes, over 800 hash cycles.
  task automatic listed_sweep();
    int exact;
    int overflowed;
    wait_drain(DRAIN_LIMIT_NS, "refusal, reference for the listed-hit sweep");
    object_time(sweep_object(1'b0), exact);
    wait_drain(DRAIN_LIMIT_NS, "refusal, listed-hit sweep");
    object_time(sweep_object(1'b1), overflowed);
    wait_drain(DRAIN_LIMIT_NS, "refusal, listed-hit sweep");
    if (overflowed > exact + MEET_MARGIN) begin
      fail($sformatf("listed-hit sweep: object left %0d core cycles after its first beat, %0d without the overflow",
                     overflowed, exact));
    end else begin
      note($sformatf("listed-hit sweep: object left %0d core cycles after its first beat, %0d without the overflow",
                     overflowed, exact));
    end
  endtask

  // A list of 54 hits whose walk places a true cut at the loose hit
  // listed 53rd, which the engine's own sequence does not cut, and then
  // meets the engine at the strict hit after it
  function automatic kepel_chk_tb_object walked_hit_object();
    kepel_chk_tb_object item;
    int                 at [$];
    bit                 strict_hit [$];
    carry_hits(at, strict_hit, 2000);
    plan_hits(at, strict_hit, CHUNK_MAX + 40, CHUNK_MAX + 2120, 40, 0);
    at.push_back(CHUNK_MAX + 3500);
    strict_hit.push_back(1'b1);
    item = planned_object(2 * CHUNK_MAX + STORE_TAIL, at, strict_hit);
    if (item.cuts[0].size() != 8 || item.cuts[0][5] != CHUNK_MAX + 2120 || item.cuts[0][6] != CHUNK_MAX + 3500) begin
      fail($sformatf("walked hit: %0d true cuts, the sixth at %0d", item.cuts[0].size(), item.cuts[0][5]));
    end
    return item;
  endfunction

  // A second segment with one loose hit, which ends the chunk carried
  // into it, and no other hit, so the engine's own sequence cuts only at
  // the maximum length on the segment's last byte. That cut is listed
  // without the hit flag, and the true chunk there is 15,383 bytes long,
  // so a walk that took it for a loose hit would cut there.
  function automatic kepel_chk_tb_object max_cut_object();
    kepel_chk_tb_object item;
    int                 at [$];
    bit                 strict_hit [$];
    plan_hits(at, strict_hit, 2999, 8999, 3000, 1);
    at.push_back(CHUNK_MAX - 1 - 3500);
    strict_hit.push_back(1'b1);
    at.push_back(CHUNK_MAX + 1000);
    strict_hit.push_back(1'b0);
    item = planned_object(2 * CHUNK_MAX + STORE_TAIL, at, strict_hit);
    if (item.cuts[0].size() != 7 || item.cuts[0][4] != CHUNK_MAX + 1000 || item.own_first(CHUNK_MAX) != 2 * CHUNK_MAX - 1) begin
      fail($sformatf("maximum-length cut: %0d true cuts, the fifth at %0d, the engine's first at %0d", item.cuts[0].size(),
                     item.cuts[0][4], item.own_first(CHUNK_MAX)));
    end
    return item;
  endfunction

  // An object whose first chunk ends at a strict hit with the given length
  function automatic kepel_chk_tb_object first_chunk_object(input int chunk, input int length);
    kepel_chk_tb_object item;
    int                 at [$];
    bit                 strict_hit [$];
    at.push_back(chunk - 1);
    strict_hit.push_back(1'b1);
    item = new_object(length);
    if (!item.fill_planned(at, strict_hit, active_strict, active_loose)) begin
      fail($sformatf("planned content of a %0d-byte object with its first cut at byte %0d not built", length, chunk - 1));
    end
    item.set_masks(active_strict, active_loose);
    if (item.cuts[0][0] != chunk - 1) fail($sformatf("first chunk object: first cut at %0d, expected %0d", item.cuts[0][0], chunk - 1));
    return item;
  endfunction

  task automatic run_framing();
    kepel_chk_tb_object item;
    kepel_chk_tb_object tail;
    int                 lengths [4];

    // Segments of every kind back to back
    lengths = '{40960, 30000, 16484, 20000};
    foreach (lengths[i]) send(new_object(lengths[i]));

    // Object end seen only through out_last
    send(new_object(1060));
    send(first_chunk_object(1060, 3000));
    wait_drain(DRAIN_LIMIT_NS, "framing, segment lengths");

    // A stray in_first inside an open object continues it
    in_gap_percent = 10;
    item = new_object(8192);
    item.first_repeat = 5;
    send(item);
    wait_drain(DRAIN_LIMIT_NS, "framing, stray in_first");

    // After a fabric reset the rest of the old object is dropped up to in_first
    item = new_object(100 * 64);
    send(item);
    while (!(in_current == item && in_beat >= 40)) @(negedge fab_clk);
    tail = new(next_id, 60 * 64);
    next_id++;
    for (int i = 0; i < tail.length; i++) tail.data[i] = item.data[40 * 64 + i];
    tail.no_first = 1'b1;
    send_queue.push_front(tail);
    send(new_object(5000));
    pulse_resets(1'b0, 1'b1, 1'b0, 100);
    wait_core_ready("framing, fabric reset");
    wait_drain(DRAIN_LIMIT_NS, "framing, fabric reset");
    if (item.out_done) fail($sformatf("object 0x%08h completed although a fabric reset cut it", item.id));
  endtask

  // Refusals on every segment: a 4-bit loose mask overflows every list
  task automatic run_deadlock();
    kepel_chk_tb_object item;
    apply_masks(DEADLOCK_STRICT, DEADLOCK_LOOSE);
    for (int i = 0; i < DEADLOCK_COUNT; i++) send(new_object(45056));
    wait_drain(DEADLOCK_LIMIT_NS, "deadlock");
    apply_masks(DEFAULT_STRICT, DEFAULT_LOOSE);

    // Case F3: objects of a full segment and a short one, with loose hits
    // every 60 bytes, so that every short segment overflows its list and
    // is refused. out_ready and dsc_ready stay low until the emission ring
    // and the ingress are full, so an engine hashes a younger slot that
    // cannot be completed while its older segment is refused. Only
    // pre-empting the younger slot lets the re-run through, and everything
    // must drain within the limit once the ports are released.
    for (int i = 0; i < F3_COUNT; i++) begin
      item = offset_object(CHUNK_MAX + random_range(F3_TAIL_LOW, F3_TAIL_HIGH), CHUNK_MAX, 0, 0, 60, 0);
      send(item);
    end
    out_hold_low = 1'b1;
    dsc_hold_low = 1'b1;
    while (in_stall_cycles < 500) @(negedge fab_clk);
    wait_fab(2000);
    out_hold_low = 1'b0;
    dsc_hold_low = 1'b0;
    note("out_ready and dsc_ready released 2,000 cycles after the ingress stalled");

    // Then the same content streams on, so that re-runs hold the ring
    // full of undecided segments behind the one being refused. The first
    // is pinned to 39,056 bytes and 650 planned hits, so that every seed
    // and start state builds the run's densest planned content.
    item = offset_object(F3_PINNED_LENGTH, CHUNK_MAX, 0, 0, 60, 0, F3_PINNED_START);
    if (item.loose_hits(0) != F3_PINNED_HITS) fail($sformatf("F3 object has %0d loose hits, expected %0d", item.loose_hits(0), F3_PINNED_HITS));
    send(item);
    for (int i = 1; i < F3_AFTER; i++) begin
      item = offset_object(random_range(CHUNK_MAX + F3_TAIL_LOW, 3 * CHUNK_MAX), CHUNK_MAX, 0, 0, 60, 0);
      send(item);
    end
    wait_drain(DEADLOCK_LIMIT_NS, "deadlock, case F3");
  endtask

  // Cuts from the reference model's generator
  bit [31:0] vector_words [VECTOR_WORDS];

  task automatic run_vectors();
    int    handle;
    int    files;
    int    position;
    int    count;
    string name;
    files = 0;
    for (int file = 0; file < 1000; file++) begin
      name = $sformatf("tests/cases/case_%03d.hex", file);
      handle = $fopen(name, "r");
      if (handle == 0) break;
      $fclose(handle);
      for (int i = 0; i < VECTOR_WORDS; i++) vector_words[i] = 32'd0;
      $readmemh(name, vector_words);
      files++;
      if (vector_words[0] != VECTOR_MAGIC) begin
        fail($sformatf("%s: first word 0x%08h is not the vector magic 0x%08h", name, vector_words[0], VECTOR_MAGIC));
        continue;
      end
      count = vector_words[1];
      position = 2;
      for (int n = 0; n < count; n++) begin
        kepel_chk_tb_object item;
        bit [31:0]          strict;
        bit [31:0]          loose;
        int                 chunks;
        if (position + 5 >= VECTOR_WORDS) break;
        item = new(vector_words[position], vector_words[position + 1]);
        strict = vector_words[position + 2];
        loose = vector_words[position + 3];
        chunks = vector_words[position + 4];
        position += 5;
        for (int i = 0; i < item.length; i++) item.data[i] = vector_words[position + chunks + i / 4][8 * (i % 4) +: 8];
        item.set_masks(strict, loose);
        if (item.cuts[0].size() != chunks) begin
          fail($sformatf("%s object %0d: the reference model lists %0d chunks, the bench model %0d", name, n, chunks,
                         item.cuts[0].size()));
        end else begin
          for (int c = 0; c < chunks; c++) begin
            if (item.cuts[0][c] != vector_words[position + c]) begin
              fail($sformatf("%s object %0d chunk %0d: the reference model ends it at %0d, the bench model at %0d", name, n,
                             c, vector_words[position + c], item.cuts[0][c]));
              break;
            end
          end
        end
        position += chunks + (item.length + 3) / 4;
        if (strict != active_strict || loose != active_loose) begin
          wait_drain(DRAIN_LIMIT_NS, name);
          apply_masks(strict, loose);
        end
        send(item);
      end
      if (vector_words[position] != VECTOR_END) begin
        fail($sformatf("%s: word %0d is 0x%08h, not the end marker 0x%08h", name, position, vector_words[position], VECTOR_END));
      end
      wait_drain(DRAIN_LIMIT_NS, name);
    end
    if (files == 0) fail("tests/cases/case_000.hex is missing: the vectors come from the reference model's generator, tests/gen_vectors.py");
    else note($sformatf("%0d vector files run", files));
  endtask

  // Configuration registers, handshake, apply and PLL sequence
  task automatic run_registers();
    real                start_ns;
    bit [31:0]          value;
    bit [31:0]          status;
    kepel_chk_tb_object item;
    bit [7:0]           unmapped [3];

    // Reset values
    reg_expect(REG_ID, ID_VALUE, "reset value");
    reg_expect(REG_POSITIONS, positions, "reset value");
    reg_expect(REG_STRICT_MASK, DEFAULT_STRICT, "reset value");
    reg_expect(REG_LOOSE_MASK, DEFAULT_LOOSE, "reset value");
    reg_expect(REG_APPLY, 32'd0, "reset value");
    reg_expect(REG_PLL_CTRL, PLL_CTRL_RESET, "reset value");
    reg_expect(REG_STATUS, 32'h9, "reset value");
    reg_expect(REG_DROP_COUNT, 32'd0, "reset value");
    reg_expect(REG_ABORT_COUNT, 32'd0, "reset value");
    reg_expect(REG_ACTIVE_STRICT, DEFAULT_STRICT, "reset value");
    reg_expect(REG_ACTIVE_LOOSE, DEFAULT_LOOSE, "reset value");

    // Byte address bits ignored, unmapped reads zero, read-only writes ignored
    reg_expect(8'h01, ID_VALUE, "address bits 1:0");
    reg_expect(8'h0B, DEFAULT_STRICT, "address bits 1:0");
    reg_expect(8'h27, DEFAULT_STRICT, "address bits 1:0");
    unmapped = '{8'h2C, 8'h80, 8'hFC};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 32'd0, "unmapped address");
    end
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_POSITIONS, 32'h0);
    reg_write_word(REG_ACTIVE_STRICT, 32'h0);
    reg_write_word(REG_DROP_COUNT, 32'hFFFF);
    reg_write_word(REG_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_ID, ID_VALUE, "read-only");
    reg_expect(REG_POSITIONS, positions, "read-only");
    reg_expect(REG_ACTIVE_STRICT, DEFAULT_STRICT, "read-only");
    reg_expect(REG_DROP_COUNT, 32'd0, "read-only");
    reg_expect(REG_STATUS, 32'h9, "write one to clear with nothing set");

    // Pending masks do nothing until applied
    reg_write_word(REG_STRICT_MASK, 32'hFFFF0000);
    reg_write_word(REG_LOOSE_MASK, 32'hFFF00000);
    reg_expect(REG_STRICT_MASK, 32'hFFFF0000, "pending mask");
    reg_expect(REG_LOOSE_MASK, 32'hFFF00000, "pending mask");
    reg_expect(REG_ACTIVE_STRICT, DEFAULT_STRICT, "pending mask");
    reg_expect(REG_ACTIVE_LOOSE, DEFAULT_LOOSE, "pending mask");
    reg_write_word(REG_APPLY, 32'hFFFFFFFE);
    reg_expect(REG_APPLY, 32'd0, "APPLY written with bit 0 clear");
    reg_expect(REG_ACTIVE_STRICT, DEFAULT_STRICT, "APPLY written with bit 0 clear");
    reg_expect(REG_ACTIVE_LOOSE, DEFAULT_LOOSE, "APPLY written with bit 0 clear");
    send(new_object(20000));
    wait_drain(DRAIN_LIMIT_NS, "registers, pending masks");

    // Apply when idle
    apply_masks(32'hFFFF0000, 32'hFFF00000);
    reg_expect(REG_ACTIVE_STRICT, 32'hFFFF0000, "apply");
    reg_expect(REG_ACTIVE_LOOSE, 32'hFFF00000, "apply");
    send(new_object(20000));
    wait_drain(DRAIN_LIMIT_NS, "registers, applied masks");

    // Apply while an object is under way takes effect at the next one
    item = new_object(65536);
    send(item);
    queue_workload(40000, 256, 8192);
    while (item.out_beats == 0) @(negedge fab_clk);
    apply_masks(32'hFFF80000, 32'hFF000000);
    queue_workload(40000, 256, 8192);
    wait_drain(DRAIN_LIMIT_NS, "registers, apply under way");
    if (item.candidates != 1) fail("object under way was offered the new masks");

    // A write of the same PLL value leaves the core running
    send(new_object(30000));
    reg_write_word(REG_PLL_CTRL, PLL_CTRL_RESET);
    reg_read(REG_STATUS, status);
    if (status[4]) fail("PLL_CTRL written with its own value put the core in reset");
    wait_drain(DRAIN_LIMIT_NS, "registers, PLL_CTRL unchanged");

    // New divider: the core is held in reset until the PLL locks again
    pll_change(32'd120, "DIV 120");
    send(new_object(20000));
    wait_drain(DRAIN_LIMIT_NS, "registers, DIV 120");

    // Bypass: the core runs on the reference clock, so one segment
    // takes at least 1,024 reference cycles to hash
    pll_change(32'h100 | 32'd141, "bypass");
    drain_timed(CHUNK_MAX, 1'b1, "registers, bypass");

    // A write during the settling starts the sequence again, so the core
    // stays in reset for the settling time after the second write
    reset_event(CAUSE_CORE);
    reg_write_word(REG_PLL_CTRL, PLL_CTRL_RESET);
    #(SECOND_WRITE_NS * 1ns);
    reg_write_word(REG_PLL_CTRL, 32'h100 | 32'd141);
    start_ns = now_ns();
    wait_core_ready("bypass written twice");
    if (now_ns() - start_ns < SETTLE_NS) begin
      fail($sformatf("bypass written again during the settling: core running %0.0f ns after the write, expected %0.0f ns at least",
                     now_ns() - start_ns, SETTLE_NS));
    end
    note($sformatf("bypass written twice: core running %0.0f ns after the second write", now_ns() - start_ns));
    reg_expect(REG_PLL_CTRL, 32'h100 | 32'd141, "bypass written twice");
    sync_masks("bypass written twice");
    drain_timed(CHUNK_MAX, 1'b1, "registers, bypass written twice");

    pll_change(PLL_CTRL_RESET, "DIV 141");
    drain_timed(CHUNK_MAX, 1'b0, "registers, DIV 141");

    // Test mode: the register port and the PLL sequence run, and the
    // applied divider holds, so a new DIV keeps the core in reset
    pulse_resets(1'b1, 1'b1, 1'b1, 100, 1'b1);
    reg_expect(REG_ID, ID_VALUE, "first access in test mode");
    reg_expect(REG_PLL_CTRL, PLL_CTRL_RESET, "test mode");
    wait_core_ready("test mode");
    reg_write_word(REG_PLL_CTRL, 32'd120);
    #(TEST_HOLD_NS * 1ns);
    reg_read(REG_STATUS, status);
    if (!status[4]) fail($sformatf("test mode: STATUS 0x%08h, core running although DIV 120 cannot be applied", status));
    if (!status[0]) fail($sformatf("test mode: STATUS 0x%08h, PLL not locked although bypassed", status));
    reg_write_word(REG_PLL_CTRL, PLL_CTRL_RESET);
    wait_core_ready("test mode, DIV 141 written back");

    // Back to functional operation at the PLL's rate
    pulse_resets(1'b1, 1'b1, 1'b1, 100, 1'b1);
    if (test_mode !== 1'b0) fail("test_mode still high");
    wait_core_ready("after test mode");
    sync_masks("after test mode");
    drain_timed(CHUNK_MAX, 1'b0, "registers, after test mode");
  endtask

  // One segment's object, timed from its send to its last descriptor
  task automatic drain_timed(input int length, input bit bypass, input string what);
    real start_ns;
    real taken_ns;
    start_ns = now_ns();
    send(new_object(length));
    wait_drain(DRAIN_LIMIT_NS, what);
    taken_ns = now_ns() - start_ns;
    if (bypass && taken_ns < BYPASS_MIN_NS) fail($sformatf("%s: %0.0f ns, too fast for the reference clock", what, taken_ns));
    if (!bypass && taken_ns >= BYPASS_MIN_NS) fail($sformatf("%s: %0.0f ns, too slow for the PLL clock", what, taken_ns));
    note($sformatf("%s: %0d bytes in %0.0f ns", what, length, taken_ns));
  endtask

  task automatic pll_change(input bit [31:0] setting, input string what);
    bit [31:0] status;
    bit [31:0] previous;
    reg_read(REG_PLL_CTRL, previous);
    reset_event(CAUSE_CORE);
    reg_write_word(REG_PLL_CTRL, setting);
    fork
      begin
        #100ns;
        in_ready_low_expected = 1'b1;
        #(setting[8] || setting[7:0] == previous[7:0] ? 500ns : 1800ns);
        in_ready_low_expected = 1'b0;
      end
    join_none
    reg_read(REG_STATUS, status);
    if (!status[4]) fail($sformatf("%s: STATUS 0x%08h, core not held in reset after the PLL_CTRL write", what, status));
    wait_core_ready(what);
    if (setting[8] == 1'b0 && setting[7:0] != previous[7:0] && !saw_unlocked) begin
      fail($sformatf("%s: STATUS never showed the PLL unlocked after a divider change", what));
    end
    reg_expect(REG_PLL_CTRL, setting, what);
    sync_masks(what);
  endtask

  // The object of the review's reset case, sent with some objects after
  // it and returned once its beat CUT_BEAT has been accepted
  task automatic cut_object(output kepel_chk_tb_object item);
    item = new_object(CUT_LENGTH);
    send(item);
    queue_workload(20000, 256, 8192);
    while (!(in_current == item && in_beat >= CUT_BEAT)) @(negedge fab_clk);
  endtask

  // The rest of the object is dropped at the ingress and counted once
  task automatic check_cut(input kepel_chk_tb_object item, input bit [31:0] drops_before, input string what);
    bit [31:0] drops_after;
    if (item.out_done) fail($sformatf("%s: object 0x%08h completed although its input was cut", what, item.id));
    reg_read(REG_DROP_COUNT, drops_after);
    if (drops_after != drops_before + 1) fail($sformatf("%s in an input object: DROP_COUNT %0d, expected %0d", what, drops_after, drops_before + 1));
  endtask

  // Each reset alone, together, and swept over transfers between clocks
  task automatic run_resets();
    bit [31:0]          drops_before;
    bit [31:0]          status;
    kepel_chk_tb_object item;
    in_gap_percent = 10;

    // Core reset alone at beat 2,000 of a 200 KiB object; the bridge goes on
    reg_read(REG_DROP_COUNT, drops_before);
    queue_workload(40000, 256, 16384);
    cut_object(item);
    pulse_resets(1'b1, 1'b0, 1'b0, 100);
    reg_read(REG_STATUS, status);
    wait_core_ready("core reset");
    sync_masks("core reset");
    wait_drain(DRAIN_LIMIT_NS, "core reset");
    check_cut(item, drops_before, "core reset");
    reg_read(REG_STATUS, status);
    if (!status[1]) fail($sformatf("core reset in an input object: STATUS 0x%08h without the drop bit", status));
    reg_write_word(REG_STATUS, 32'h2);
    reg_read(REG_STATUS, status);
    if (status[1]) fail($sformatf("STATUS 0x%08h: drop bit not cleared by a write of one", status));
    check_counters("core reset");
    note($sformatf("core reset: %0d abort descriptors", aborts_seen));

    // Core reset between objects, the next object presented in the first cycle after it
    in_pause = 1'b1;
    send(new_object(3000));
    pulse_resets(1'b1, 1'b0, 1'b0, 100);
    in_pause = 1'b0;
    wait_drain(DRAIN_LIMIT_NS, "core reset, first cycle after");

    // Core reset with chunks held behind out_ready: their descriptors are
    // queued but must never be delivered, and the object is closed by an
    // abort that counts only the bytes delivered
    begin
      int at [$];
      bit strict_hit [$];
      plan_hits(at, strict_hit, HELD_SPACING - 1, HELD_LENGTH - 1, HELD_SPACING, 1);
      item = planned_object(HELD_LENGTH, at, strict_hit);
    end
    send(item);
    send(new_object(3000));
    while (item.out_beats < HELD_BEATS) @(negedge fab_clk);
    out_hold_low = 1'b1;
    wait_fab(500);
    pulse_resets(1'b1, 1'b0, 1'b0, 100);
    out_hold_low = 1'b0;
    wait_core_ready("core reset, descriptors held");
    send(new_object(3000));
    wait_drain(DRAIN_LIMIT_NS, "core reset, descriptors held");
    if (!item.abort_seen) fail($sformatf("object 0x%08h: no abort descriptor after a core reset cut its output", item.id));

    // A second abort, so that ABORT_COUNT has counted more than one
    item = new_object(4096);
    send(item);
    while (item.out_beats == 0) @(negedge fab_clk);
    out_hold_low = 1'b1;
    wait_fab(20);
    pulse_resets(1'b1, 1'b0, 1'b0, 100);
    out_hold_low = 1'b0;
    wait_core_ready("core reset, second abort");
    wait_drain(DRAIN_LIMIT_NS, "core reset, second abort");
    if (!item.abort_seen) fail($sformatf("object 0x%08h: no abort descriptor after a core reset cut its output", item.id));
    check_counters("core reset, second abort");

    // First records after a core reset, each continuing segment opening
    // with a record of five hits and a cut one record later, in byte lane
    // 5 and then in lane 6
    foreach (STORE_CUTS[i]) begin
      pulse_resets(1'b1, 1'b0, 1'b0, 100);
      wait_core_ready("core reset, queued records");
      sync_masks("core reset, queued records");
      send(store_object(STORE_CUTS[i]));
      wait_drain(DRAIN_LIMIT_NS, $sformatf("core reset, queued records, cut at byte %0d", STORE_CUTS[i]));
    end

    // Fabric reset alone in the middle of an object; the bridge starts a
    // new object in the first cycle after it
    item = new_object(65536);
    send(item);
    while (!(in_current == item && in_beat >= 300)) @(negedge fab_clk);
    send_queue.push_front(new_object(3000));
    queue_workload(30000, 256, 8192);
    pulse_resets(1'b0, 1'b1, 1'b0, 100);
    wait_core_ready("fabric reset");
    wait_drain(DRAIN_LIMIT_NS, "fabric reset");

    // Divider change at beat 2,000 of a 200 KiB object: lock lost for 2 us
    reg_read(REG_DROP_COUNT, drops_before);
    queue_workload(20000, 256, 8192);
    cut_object(item);
    pll_change(32'd120, "DIV 120 in traffic");
    wait_drain(DRAIN_LIMIT_NS, "DIV 120 in traffic");
    check_cut(item, drops_before, "DIV 120 in traffic");
    apply_masks(32'hFFFF0000, 32'hFFF00000);

    // Register reset alone at beat 2,000 of a 200 KiB object, with the
    // divider at 120: defaults return, the PLL relocks at 141
    reg_read(REG_DROP_COUNT, drops_before);
    queue_workload(20000, 256, 8192);
    cut_object(item);
    pulse_resets(1'b0, 1'b0, 1'b1, 100);
    reg_expect(REG_ID, ID_VALUE, "first access after register reset");
    reg_expect(REG_PLL_CTRL, PLL_CTRL_RESET, "register reset");
    reg_expect(REG_STRICT_MASK, DEFAULT_STRICT, "register reset");
    reg_expect(REG_LOOSE_MASK, DEFAULT_LOOSE, "register reset");
    wait_core_ready("register reset");
    sync_masks("register reset");
    queue_workload(30000, 256, 8192);
    wait_drain(DRAIN_LIMIT_NS, "register reset");
    check_cut(item, drops_before, "register reset");

    // All three together at the minimum length
    queue_workload(60000, 256, 32768);
    wait_output_bytes(out_bytes_total + 20000);
    pulse_resets(1'b1, 1'b1, 1'b1, 100);
    reg_expect(REG_ID, ID_VALUE, "first access after all resets");
    wait_core_ready("all resets");
    sync_masks("all resets");
    queue_workload(20000, 256, 8192);
    wait_drain(DRAIN_LIMIT_NS, "all resets");

    // Sweeps over the ingress crossing, the shadow handshake and the egress crossing
    for (int offset = 0; offset < SWEEP_FAB; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        item = new_object(128);
        send(item);
        while (!item.first_sent) @(negedge fab_clk);
        wait_fab(offset);
        pulse_resets(kind == 0, kind == 1, 1'b0, 100);
        wait_core_ready("ingress sweep");
        send(new_object(1500));
        wait_drain(DRAIN_LIMIT_NS, $sformatf("ingress sweep, %s reset at %0d", kind == 0 ? "core" : "fabric", offset));
      end
    end
    for (int offset = 0; offset < SWEEP_REF; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit [31:0] strict;
        bit [31:0] loose;
        strict = active_strict == DEFAULT_STRICT ? 32'hFFFF0000 : DEFAULT_STRICT;
        loose = active_loose == DEFAULT_LOOSE ? 32'hFFF00000 : DEFAULT_LOOSE;
        reg_write_word(REG_STRICT_MASK, strict);
        reg_write_word(REG_LOOSE_MASK, loose);
        open_mask_window(strict, loose);
        reg_write_word(REG_APPLY, 32'd1);
        repeat (offset) @(negedge ref_clk);
        pulse_resets(kind == 0, 1'b0, kind == 1, 100);
        wait_core_ready("shadow sweep");
        for (int i = 0; i < 100; i++) begin
          reg_read(REG_APPLY, status);
          if (!status[0]) break;
        end
        if (status[0]) fail("shadow sweep: APPLY still busy after the reset");
        sync_masks("shadow sweep");
        send(new_object(3000));
        wait_drain(DRAIN_LIMIT_NS, $sformatf("shadow sweep, %s reset at %0d", kind == 0 ? "core" : "register", offset));
      end
    end
    for (int offset = 0; offset < SWEEP_OUT; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        item = new_object(4096);
        send(item);
        while (item.out_beats == 0) @(negedge fab_clk);
        wait_fab(offset);
        pulse_resets(kind == 0, kind == 1, 1'b0, 100);
        wait_core_ready("egress sweep");
        send(new_object(1500));
        wait_drain(DRAIN_LIMIT_NS, $sformatf("egress sweep, %s reset at %0d", kind == 0 ? "core" : "fabric", offset));
      end
    end
    wait_fab(200);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    longint unsigned seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    gear_load();
    next_id = random_word();
    watchdog_ns = WATCHDOG_NS;
    $display("NOTE run %s, seed %0d", test_name, seed);
    start_up();
    case (test_name)
      "workload":       run_workload();
      "small_objects":  run_small_objects();
      "fixed_16448":    run_fixed(16448);
      "fixed_18000":    run_fixed(18000);
      "periodic":       run_periodic();
      "refusal":        run_refusal();
      "resets":         run_resets();
      "registers":      run_registers();
      "backpressure":   run_backpressure();
      "framing":        run_framing();
      "deadlock":       run_deadlock();
      "vectors":        run_vectors();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    check_leftovers("end of run");
    check_counters("end of run");
    finish_run();
  end

endmodule
