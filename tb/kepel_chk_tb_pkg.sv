// ----------------------------------------------------------------------
// kepel_chk_tb_pkg.sv   Testbench random source and chunking model
// ----------------------------------------------------------------------

package kepel_chk_tb_pkg;

  import eng_gear_pkg::*;

  // ------------------------------------------------------------------
  // Chunking rule constants
  // ------------------------------------------------------------------

  localparam int CHUNK_MIN    = 1024;
  localparam int CHUNK_STRICT = 4096;
  localparam int CHUNK_MAX    = 16384;

  localparam bit [31:0] DEFAULT_STRICT = 32'hFFFE0000;
  localparam bit [31:0] DEFAULT_LOOSE  = 32'hFFE00000;

  // ------------------------------------------------------------------
  // Random source
  // ------------------------------------------------------------------

  // The bench keeps its own generator so that both simulators see the
  // same stimulus for one seed, whatever they do with $urandom.
  longint unsigned random_state = 64'h4B43484B5442454E;

  function automatic void random_seed(input longint unsigned seed);
    random_state = seed ^ 64'h6A09E667F3BCC908;
  endfunction

  function automatic int unsigned random_word();
    longint unsigned z;
    random_state = random_state + 64'h9E3779B97F4A7C15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  // Uniform in [low, high]
  function automatic int random_range(input int low, input int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(longint'(random_word()) % span);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Log-uniform in [low, high]
  function automatic int random_log(input int low, input int high);
    real fraction;
    real value;
    fraction = real'(random_word()) / 4294967296.0;
    value = $exp($ln(real'(low)) + fraction * ($ln(real'(high)) - $ln(real'(low))));
    if (value < low) return low;
    if (value > high) return high;
    return int'(value);
  endfunction

  // ------------------------------------------------------------------
  // Gear table
  // ------------------------------------------------------------------

  bit [31:0] gear_word [256];
  bit [7:0]  gear_bucket [256][$];

  // Bytes grouped by the top byte of their gear word, to find a byte
  // whose word falls in a given range
  function automatic void gear_load();
    for (int value = 0; value < 256; value++) begin
      gear_word[value] = gear(8'(value));
      gear_bucket[gear_word[value][31:24]].push_back(8'(value));
    end
  endfunction

  // ------------------------------------------------------------------
  // Object under test
  // ------------------------------------------------------------------

  class kepel_chk_tb_object;

    int unsigned id;
    int          length;
    bit [7:0]    data [];

    // Stimulus options
    bit no_first;            // sent without in_first, expected to be dropped
    int first_repeat;        // beat index that carries a stray in_first, -1 none

    // Mask pairs the object may have been chunked with
    int        candidates;
    bit [31:0] strict_mask [2];
    bit [31:0] loose_mask [2];
    int        cuts [2][$];
    bit        alive [2];
    int        cut_next [2];

    // Progress at the ports
    bit  first_sent;
    bit  last_sent;
    int  out_beats;
    int  out_bytes;
    bit  out_done;
    bit  out_closed;         // cut off at the output by a reset
    int  dsc_count;
    bit  dsc_done;
    bit  abort_seen;
    bit  may_vanish;
    int  cause;              // 0 none, 1 core side, 2 fabric
    real first_out_ns;

    function new(input int unsigned id, input int length);
      this.id = id;
      this.length = length;
      data = new[length];
      no_first = 1'b0;
      first_repeat = -1;
      candidates = 0;
      alive = '{1'b0, 1'b0};
      cut_next = '{0, 0};
      first_sent = 1'b0;
      last_sent = 1'b0;
      out_beats = 0;
      out_bytes = 0;
      out_done = 1'b0;
      out_closed = 1'b0;
      dsc_count = 0;
      dsc_done = 1'b0;
      abort_seen = 1'b0;
      may_vanish = 1'b0;
      cause = 0;
      first_out_ns = 0.0;
    endfunction

    function int beats();
      return (length + 63) / 64;
    endfunction

    // Content
    function void fill_random();
      int unsigned word;
      for (int i = 0; i < length; i++) begin
        if (i % 4 == 0) word = random_word();
        data[i] = word[8 * (i % 4) +: 8];
      end
    endfunction

    function void fill_periodic(input int period);
      int unsigned word;
      for (int i = 0; i < length; i++) begin
        if (i < period) begin
          if (i % 4 == 0) word = random_word();
          data[i] = word[8 * (i % 4) +: 8];
        end else begin
          data[i] = data[i - period];
        end
      end
    endfunction

    function void fill_constant(input bit [7:0] value);
      for (int i = 0; i < length; i++) data[i] = value;
    endfunction

    // Hash of the 32 bytes that end at a byte
    function bit [31:0] hash_at(input int index);
      bit [31:0] hash;
      hash = 0;
      for (int i = (index > 31 ? index - 31 : 0); i <= index; i++) hash = (hash << 1) + gear_word[data[i]];
      return hash;
    endfunction

    // Choose the two bytes that end at a byte so that its hash falls in
    // [low, low + width). A gear_bit of 0 to 31 also asks that bit of the
    // last byte's own gear word to equal gear_value. The byte before
    // stays clear of the loose mask.
    function bit place_range(input int index, input bit [31:0] low, input bit [31:0] width, input bit [31:0] loose,
                             input int gear_bit, input bit gear_value, input int attempts);
      bit [31:0] prior;
      bit [31:0] partial;
      bit [31:0] need;
      int        first;
      for (int attempt = 0; attempt < attempts; attempt++) begin
        prior = index >= 2 ? hash_at(index - 2) : 32'd0;
        if ((prior & loose) == 0) begin
          data[index - 2] = 8'(random_word());
          continue;
        end
        first = random_range(0, 255);
        for (int step = 0; step < 256; step++) begin
          bit [7:0] upper;
          upper = 8'(first + step);
          partial = (prior << 1) + gear_word[upper];
          need = 32'd0 - (partial << 1);
          if ((partial & loose) == 0) continue;
          for (int side = 0; side < 2; side++) begin
            bit [7:0] top;
            top = side == 0 ? 8'((need + low) >> 24) : 8'((need + low + width - 32'd1) >> 24);
            foreach (gear_bucket[top][k]) begin
              bit [7:0] last;
              last = gear_bucket[top][k];
              if (gear_bit >= 0 && gear_word[last][gear_bit] != gear_value) continue;
              if (gear_word[last] - need - low < width) begin
                data[index - 1] = upper;
                data[index] = last;
                return 1'b1;
              end
            end
          end
        end
        if (index >= 2) data[index - 2] = 8'(random_word());
      end
      return 1'b0;
    endfunction

    // A strict hit, or a loose hit that is not strict. The masks must be
    // runs of top bits, so a hit is a hash below 2^(32 - bits).
    function bit place_hit(input int index, input bit strict_hit, input bit [31:0] strict, input bit [31:0] loose);
      bit [31:0] low;
      bit [31:0] width;
      low = strict_hit ? 32'd0 : ~strict + 32'd1;
      width = (strict_hit ? ~strict + 32'd1 : ~loose + 32'd1) - low;
      return place_range(index, low, width, loose, -1, 1'b0, 16);
    endfunction

    // A strict hit within 2^13 of an edge of the strict range, on the
    // side that bit 13 of the byte's own gear word points to. An error
    // of that bit in the hash of the byte then moves the hash out of the
    // strict range, so such hits reach the low bits of every hash term.
    function bit place_edge_hit(input int index, input bit [31:0] strict, input bit [31:0] loose);
      bit [31:0] edge_value;
      edge_value = ~strict + 32'd1;
      for (int round = 0; round < 64; round++) begin
        if (place_range(index, 32'd0, 32'h2000, loose, 13, 1'b1, 4)) return 1'b1;
        if (place_range(index, edge_value - 32'h2000, 32'h2000, loose, 13, 1'b0, 4)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Random content with hits only where planned. Stray hits are
    // cleared before the hits are placed, and those that placing makes
    // after a placed hit are cleared again by changing their own byte,
    // which leaves the placed hits alone.
    function bit clear_hits(input bit planned [], input bit [31:0] loose);
      bit [31:0] hash;
      hash = 0;
      for (int i = 0; i < length; i++) begin
        hash = (hash << 1) + gear_word[data[i]];
        if (planned[i]) continue;
        for (int tries = 0; tries < 64 && (hash & loose) == 0; tries++) begin
          for (int k = i; k < i + 32 && k < length; k++) if (planned[k]) return 1'b0;
          data[i] = 8'(random_word());
          hash = hash_at(i);
        end
        if ((hash & loose) == 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit fill_planned(input int at [$], input bit strict_hit [$], input bit [31:0] strict, input bit [31:0] loose,
                              input bit edge_hits = 1'b0);
      bit        none [];
      bit        planned [];
      bit        want_strict [];
      bit [31:0] hash;
      bit        good;
      none = new[length];
      planned = new[length];
      want_strict = new[length];
      foreach (at[i]) begin
        planned[at[i]] = 1'b1;
        want_strict[at[i]] = strict_hit[i];
      end
      for (int attempt = 0; attempt < 64; attempt++) begin
        fill_random();
        good = clear_hits(none, loose);
        foreach (at[i]) begin
          if (edge_hits && strict_hit[i]) good &= place_edge_hit(at[i], strict, loose);
          else good &= place_hit(at[i], strict_hit[i], strict, loose);
        end
        good &= clear_hits(planned, loose);
        hash = 0;
        for (int i = 0; i < length && good; i++) begin
          hash = (hash << 1) + gear_word[data[i]];
          if (planned[i]) good = (hash & loose) == 0 && ((hash & strict) == 0) == want_strict[i];
          else good = (hash & loose) != 0;
        end
        if (good) return 1'b1;
      end
      return 1'b0;
    endfunction

    // The engine's own cuts in the segment that starts at a byte: its
    // chunk starts there, and only the object's last byte is forced
    function void own_cuts(input int start, input int index, output int result [$]);
      bit [31:0] hash;
      int        count;
      int        stop;
      result.delete();
      stop = start + CHUNK_MAX < length ? start + CHUNK_MAX : length;
      count = 0;
      for (int i = start; i < stop; i++) begin
        hash = hash_at(i);
        count++;
        if ((count >= CHUNK_MIN && count < CHUNK_STRICT && (hash & strict_mask[index]) == 0) ||
            (count >= CHUNK_STRICT && count < CHUNK_MAX && (hash & loose_mask[index]) == 0) ||
            count == CHUNK_MAX || i == length - 1) begin
          result.push_back(i);
          count = 0;
        end
      end
    endfunction

    // True cuts of a segment that the engine's own sequence also has
    function int shared_cuts(input int start, input int index);
      int own [$];
      int count;
      own_cuts(start, index, own);
      count = 0;
      foreach (own[i]) begin
        if (own[i] == length - 1) continue;
        foreach (cuts[index][k]) if (cuts[index][k] == own[i]) count++;
      end
      return count;
    endfunction

    // Chunking rule: byte i ends a chunk of n bytes when it is a strict
    // hit with 1,024 <= n < 4,096, a loose hit with 4,096 <= n < 16,384,
    // n is 16,384, or it is the object's last byte.
    function void chunk(input int index, input bit [31:0] strict, input bit [31:0] loose);
      bit [31:0] hash;
      int        count;
      hash = 0;
      count = 0;
      strict_mask[index] = strict;
      loose_mask[index] = loose;
      cuts[index].delete();
      for (int i = 0; i < length; i++) begin
        hash = (hash << 1) + gear_word[data[i]];
        count++;
        if ((count >= CHUNK_MIN && count < CHUNK_STRICT && (hash & strict) == 0) ||
            (count >= CHUNK_STRICT && count < CHUNK_MAX && (hash & loose) == 0) ||
            count == CHUNK_MAX || i == length - 1) begin
          cuts[index].push_back(i);
          count = 0;
        end
      end
      alive[index] = 1;
      cut_next[index] = 0;
    endfunction

    // Segments whose hits overflow an engine's list of 64
    function int overflows(input int index);
      bit [31:0] hash;
      int        hits;
      int        count;
      hash = 0;
      hits = 0;
      count = 0;
      for (int i = 0; i < length; i++) begin
        hash = (hash << 1) + gear_word[data[i]];
        if ((hash & loose_mask[index]) == 0) hits++;
        if (i % CHUNK_MAX == CHUNK_MAX - 1 || i == length - 1) begin
          if (hits > 64) count++;
          hits = 0;
        end
      end
      return count;
    endfunction

    function void set_masks(input bit [31:0] strict, input bit [31:0] loose);
      candidates = 1;
      chunk(0, strict, loose);
      alive[1] = 0;
    endfunction

    function void add_masks(input bit [31:0] strict, input bit [31:0] loose);
      if (candidates == 2) return;
      if (strict == strict_mask[0] && loose == loose_mask[0]) return;
      candidates = 2;
      chunk(1, strict, loose);
    endfunction

    // First candidate still consistent with the output, -1 if none
    function int chosen();
      for (int c = 0; c < candidates; c++) if (alive[c]) return c;
      return -1;
    endfunction

    // Cut marks of one beat for one candidate, advancing its pointer
    function bit [63:0] beat_cuts(input int index, input int beat);
      bit [63:0] marks;
      marks = 0;
      while (cut_next[index] < cuts[index].size() && cuts[index][cut_next[index]] < 64 * (beat + 1)) begin
        marks[cuts[index][cut_next[index]] - 64 * beat] = 1'b1;
        cut_next[index]++;
      end
      return marks;
    endfunction

    function bit [511:0] beat_data(input int beat);
      bit [511:0] word;
      word = 0;
      for (int j = 0; j < 64; j++) if (64 * beat + j < length) word[8 * j +: 8] = data[64 * beat + j];
      return word;
    endfunction

    function int chunk_start(input int index, input int chunk_index);
      return chunk_index == 0 ? 0 : cuts[index][chunk_index - 1] + 1;
    endfunction

  endclass

endpackage
