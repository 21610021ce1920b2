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

  function automatic int unsigned splitmix(inout longint unsigned state);
    longint unsigned z;
    state = state + 64'h9E3779B97F4A7C15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  function automatic int unsigned random_word();
    return splitmix(random_state);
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
  // Hit blocks
  // ------------------------------------------------------------------

  // A planned hit is the last byte of a block of 32 bytes, so its hash
  // is that of the block alone. Hits closer than 33 bytes share one
  // block, which then also holds every byte between them. Blocks come
  // from a search of their own, seeded by their kind, so every run and
  // every start state builds the same ones.

  localparam int          HIT_LOOSE      = 0;
  localparam int          HIT_STRICT     = 1;
  localparam int          HIT_EDGE_LOW   = 2;
  localparam int          HIT_EDGE_HIGH  = 3;
  localparam bit [31:0]   EDGE_WIDTH     = 32'h2000;
  localparam int          WINDOW         = 32;
  localparam int          BLOCK_VARIANTS = 8;
  localparam int          BLOCK_DRAWS    = 20000;
  localparam longint unsigned BLOCK_SEED = 64'h4B43484B424C4B53;

  typedef bit [7:0] byte_queue_t [$];

  byte_queue_t block_cache [string];
  bit [31:0]   block_strict = 0;
  bit [31:0]   block_loose = 0;
  bit          block_masks_set = 1'b0;
  int          steer_bound = 0;
  longint unsigned block_state = 0;

  function automatic int unsigned block_word();
    return splitmix(block_state);
  endfunction

  function automatic void block_seed(input string key);
    block_state = BLOCK_SEED;
    for (int i = 0; i < key.len(); i++) block_state = block_state * 131 + longint'(key[i]);
  endfunction

  // Hash range of a hit kind. The masks must be runs of top bits, so a
  // hit is a hash below 2^(32 - bits).
  function automatic void hit_range(input int kind, input bit [31:0] strict, input bit [31:0] loose,
                                    output bit [31:0] low, output bit [31:0] width, output int gear_bit,
                                    output bit gear_value);
    bit [31:0] strict_top;
    strict_top = ~strict + 32'd1;
    gear_bit = -1;
    gear_value = 1'b0;
    case (kind)
      HIT_LOOSE: begin
        low = strict_top;
        width = (~loose + 32'd1) - strict_top;
      end
      HIT_STRICT: begin
        low = 32'd0;
        width = strict_top;
      end
      // Within EDGE_WIDTH of an edge of the strict range, on the side
      // that bit 13 of the last byte's own gear word points to. An error
      // of that bit in the hash of the byte moves the hash out of the
      // strict range, so such hits reach the low bits of every hash term.
      HIT_EDGE_LOW: begin
        low = 32'd0;
        width = EDGE_WIDTH;
        gear_bit = 13;
        gear_value = 1'b1;
      end
      default: begin
        low = strict_top - EDGE_WIDTH;
        width = EDGE_WIDTH;
        gear_bit = 13;
        gear_value = 1'b0;
      end
    endcase
  endfunction

  function automatic bit in_range(input bit [31:0] hash, input bit [7:0] last, input int kind, input bit [31:0] strict,
                                  input bit [31:0] loose);
    bit [31:0] low;
    bit [31:0] width;
    int        gear_bit;
    bit        gear_value;
    hit_range(kind, strict, loose, low, width, gear_bit, gear_value);
    if (gear_bit >= 0 && gear_word[last][gear_bit] != gear_value) return 1'b0;
    return hash - low < width;
  endfunction

  // Two bytes after `state` whose hash falls in the kind's range, the
  // first one clear of the loose mask if `clear_first` is set
  function automatic bit pair_search(input bit [31:0] state, input int kind, input bit [31:0] strict,
                                     input bit [31:0] loose, input bit clear_first, output bit [7:0] upper,
                                     output bit [7:0] last);
    bit [31:0] low;
    bit [31:0] width;
    int        gear_bit;
    bit        gear_value;
    bit [31:0] partial;
    bit [31:0] need;
    int        first;
    hit_range(kind, strict, loose, low, width, gear_bit, gear_value);
    first = int'(block_word() % 256);
    for (int step = 0; step < 256; step++) begin
      upper = 8'(first + step);
      partial = (state << 1) + gear_word[upper];
      if (clear_first && (partial & loose) == 0) continue;
      need = 32'd0 - (partial << 1);
      for (int side = 0; side < 2; side++) begin
        bit [7:0] top;
        top = side == 0 ? 8'((need + low) >> 24) : 8'((need + low + width - 32'd1) >> 24);
        foreach (gear_bucket[top][k]) begin
          last = gear_bucket[top][k];
          if (in_range((partial << 1) + gear_word[last], last, kind, strict, loose)) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Hashes at the first 31 bytes of a block depend on the bytes before
  // it. Shifted by more than the width of the loose range, the history
  // adds a multiple of 2^(t + 1) to the hash at byte t, so the block
  // keeps that hash clear for every history when its own partial hash,
  // modulo 2^(t + 1), is not below the loose range's top.
  function automatic bit block_clear(input byte_queue_t bytes, input bit [31:0] loose);
    bit [31:0] top;
    bit [31:0] hash;
    bit [31:0] low_bits;
    top = ~loose + 32'd1;
    hash = 0;
    for (int t = 0; t < WINDOW - 1; t++) begin
      hash = (hash << 1) + gear_word[bytes[t]];
      low_bits = (32'd1 << (t + 1)) - 32'd1;
      if (low_bits >= top && (hash & low_bits) < top) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Whether a block after a byte whose hash is `state` keeps its first
  // 31 hashes clear of the loose mask
  function automatic bit block_entry(input bit [31:0] state, input byte_queue_t bytes, input bit [31:0] loose);
    bit [31:0] hash;
    hash = state;
    for (int t = 0; t < WINDOW - 1; t++) begin
      hash = (hash << 1) + gear_word[bytes[t]];
      if ((hash & loose) == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Most gear words that, shifted left by `shift`, fall in one window as
  // wide as the loose range
  function automatic int window_count(input int shift, input bit [31:0] loose);
    bit [31:0] values [256];
    bit [31:0] top;
    int        most;
    int        count;
    top = ~loose + 32'd1;
    foreach (values[b]) values[b] = gear_word[b] << shift;
    values.sort();
    most = 0;
    for (int i = 0; i < 256; i++) begin
      count = 0;
      while (count < 256 && values[(i + count) % 256] - values[i] < top) count++;
      if (count > most) most = count;
    end
    return most;
  endfunction

  // Bytes of the block for hits at `offsets` from its first hit, each of
  // its kind. The first hit is byte 31 of the block.
  function automatic bit block_build(input int offsets [$], input int kinds [$], input bit [31:0] strict,
                                     input bit [31:0] loose, output byte_queue_t bytes);
    int        kind_at [];
    int        size;
    bit [31:0] hash;
    bit [7:0]  upper;
    bit [7:0]  last;
    bit        good;
    size = WINDOW + offsets[offsets.size() - 1];
    kind_at = new[size];
    foreach (kind_at[q]) kind_at[q] = -1;
    foreach (offsets[i]) kind_at[WINDOW - 1 + offsets[i]] = kinds[i];
    for (int draw = 0; draw < BLOCK_DRAWS; draw++) begin
      bytes.delete();
      hash = 0;
      for (int q = 0; q < WINDOW - 2; q++) begin
        bytes.push_back(8'(block_word()));
        hash = (hash << 1) + gear_word[bytes[q]];
      end
      if (!pair_search(hash, kinds[0], strict, loose, 1'b0, upper, last)) continue;
      bytes.push_back(upper);
      bytes.push_back(last);
      if (!block_clear(bytes, loose)) continue;

      // Bytes after the first hit, whose windows lie inside the block
      hash = 0;
      foreach (bytes[q]) hash = (hash << 1) + gear_word[bytes[q]];
      good = 1'b1;
      while (good && bytes.size() < size) begin
        int q;
        q = bytes.size();
        if (kind_at[q] >= 0) begin
          good = 1'b0;
          for (int value = 0; value < 256 && !good; value++) begin
            if (in_range((hash << 1) + gear_word[value], 8'(value), kind_at[q], strict, loose)) begin
              bytes.push_back(8'(value));
              good = 1'b1;
            end
          end
        end else if (kind_at[q + 1] >= 0) begin
          good = pair_search(hash, kind_at[q + 1], strict, loose, 1'b1, upper, last);
          if (good) begin
            bytes.push_back(upper);
            bytes.push_back(last);
          end
        end else begin
          int       first;
          bit [7:0] value;
          first = int'(block_word() % 256);
          good = 1'b0;
          for (int step = 0; step < 256 && !good; step++) begin
            value = 8'(first + step);
            if ((((hash << 1) + gear_word[value]) & loose) != 0) begin
              bytes.push_back(value);
              good = 1'b1;
            end
          end
        end
        if (good) begin
          for (int k = q; k < bytes.size(); k++) hash = (hash << 1) + gear_word[bytes[k]];
        end
      end
      if (good) return 1'b1;
    end
    return 1'b0;
  endfunction

  // One cached block for a pattern of hits
  function automatic bit block_get(input int offsets [$], input int kinds [$], input int variant, input bit [31:0] strict,
                                   input bit [31:0] loose, output byte_queue_t bytes);
    string key;
    key = $sformatf("%0d", variant);
    foreach (offsets[i]) key = {key, $sformatf(" %0d:%0d", offsets[i], kinds[i])};
    if (block_cache.exists(key)) begin
      bytes = block_cache[key];
      return 1'b1;
    end
    block_seed(key);
    if (!block_build(offsets, kinds, strict, loose, bytes)) return 1'b0;
    block_cache[key] = bytes;
    return 1'b1;
  endfunction

  // The byte before a block must keep its own hash and the block's first
  // 31 hashes clear. For any history, the bytes that fail number at most
  // window_count(0) for its own hash and window_count(t + 1) for the
  // block's byte t while t + 1 is within the loose range's width. Wider
  // shifts are kept clear by block_clear. A sum below 256 leaves a byte
  // that passes, so the content is built without a search that could
  // give up. The same bound holds for a free byte that only keeps its
  // own hash clear.
  function automatic bit blocks_for(input bit [31:0] strict, input bit [31:0] loose);
    bit [31:0] top;
    int        width_bits;
    if (block_masks_set && strict == block_strict && loose == block_loose) return steer_bound < 256;
    block_cache.delete();
    block_strict = strict;
    block_loose = loose;
    block_masks_set = 1'b1;
    top = ~loose + 32'd1;
    width_bits = $clog2(top);
    steer_bound = 0;
    for (int shift = 0; shift <= width_bits; shift++) steer_bound += window_count(shift, loose);
    if (steer_bound >= 256) return 1'b0;

    // Every single-hit block is built here, so a run that builds any
    // planned content has built all of them
    for (int kind = HIT_LOOSE; kind <= HIT_EDGE_HIGH; kind++) begin
      for (int variant = 0; variant < BLOCK_VARIANTS; variant++) begin
        byte_queue_t bytes;
        if (!block_get('{0}, '{kind}, variant, strict, loose, bytes)) begin
          steer_bound = 256;
          return 1'b0;
        end
      end
    end
    return 1'b1;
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

    // Random content with loose hits exactly where planned. Each planned
    // hit ends a block (blocks_for), and every other byte is drawn from a
    // random start and stepped until its hash is clear, the byte before a
    // block until the block's first hashes are clear as well.
    function bit fill_planned(input int at [$], input bit strict_hit [$], input bit [31:0] strict, input bit [31:0] loose,
                              input bit edge_hits = 1'b0);
      int          kind_at [];
      int          starts [$];
      byte_queue_t blocks [$];
      int          block;
      int          index;
      bit [31:0]   hash;
      bit [31:0]   next;
      bit          good;
      if (!blocks_for(strict, loose)) return 1'b0;
      kind_at = new[length];
      foreach (kind_at[i]) kind_at[i] = -1;
      foreach (at[i]) begin
        if (at[i] < WINDOW - 1 || at[i] >= length) return 1'b0;
        if (edge_hits && strict_hit[i]) kind_at[at[i]] = random_percent(50) ? HIT_EDGE_LOW : HIT_EDGE_HIGH;
        else kind_at[at[i]] = strict_hit[i] ? HIT_STRICT : HIT_LOOSE;
      end

      // Blocks, one for each group of hits less than 33 bytes apart
      index = 0;
      while (index < length) begin
        int          offsets [$];
        int          kinds [$];
        byte_queue_t bytes;
        int          group_first;
        int          group_last;
        if (kind_at[index] < 0) begin
          index++;
          continue;
        end
        group_first = index;
        group_last = index;
        for (int k = index; k < length && k <= group_last + WINDOW; k++) begin
          if (kind_at[k] >= 0) begin
            offsets.push_back(k - group_first);
            kinds.push_back(kind_at[k]);
            group_last = k;
          end
        end
        if (!block_get(offsets, kinds, offsets.size() == 1 ? random_range(0, BLOCK_VARIANTS - 1) : 0, strict, loose,
                       bytes)) return 1'b0;
        starts.push_back(group_first - (WINDOW - 1));
        blocks.push_back(bytes);
        index = group_last + 1;
      end

      // Content
      hash = 0;
      block = 0;
      index = 0;
      while (index < length) begin
        int       first;
        bit       steer;
        bit [7:0] value;
        if (block < starts.size() && index == starts[block]) begin
          if (index == 0 && !block_entry(32'd0, blocks[block], loose)) return 1'b0;
          for (int k = 0; k < blocks[block].size(); k++) begin
            data[index] = blocks[block][k];
            hash = (hash << 1) + gear_word[data[index]];
            index++;
          end
          block++;
          continue;
        end
        steer = block < starts.size() && index + 1 == starts[block];
        first = random_range(0, 255);
        good = 1'b0;
        for (int step = 0; step < 256 && !good; step++) begin
          value = 8'(first + step);
          next = (hash << 1) + gear_word[value];
          if ((next & loose) == 0) continue;
          if (steer && !block_entry(next, blocks[block], loose)) continue;
          data[index] = value;
          good = 1'b1;
        end
        if (!good) return 1'b0;
        hash = next;
        index++;
      end

      // Every hash against the plan
      hash = 0;
      for (int i = 0; i < length; i++) begin
        hash = (hash << 1) + gear_word[data[i]];
        if (kind_at[i] >= 0) begin
          if (!in_range(hash, data[i], kind_at[i], strict, loose)) return 1'b0;
        end else if ((hash & loose) == 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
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

    function int own_first(input int start);
      int own [$];
      own_cuts(start, 0, own);
      return own.size() != 0 ? own[0] : -1;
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

    function int loose_hits(input int index);
      bit [31:0] hash;
      int        hits;
      hash = 0;
      hits = 0;
      for (int i = 0; i < length; i++) begin
        hash = (hash << 1) + gear_word[data[i]];
        if ((hash & loose_mask[index]) == 0) hits++;
      end
      return hits;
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
