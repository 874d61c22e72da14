// Reference model of dls_top as seen at its ports
package dls_ref_model;

  import dls_pkg::*;

  typedef logic [39:0] addr_t;

  // Picture buffers in DRAM, one 64 MB region per layer, slot and plane
  localparam addr_t REGION_BASE = 40'hA4_0000_0000;
  localparam int REGION_SHIFT = 26;
  localparam int REGIONS = 64;
  localparam logic [7:0] MARKER = 8'hE7;

  // Cycles after a frame end before we take the fetch to have room
  localparam int SETTLE = 16;

  // Register values reach the core within this many core cycles
  localparam int CROSSING = 64;

  // Bounds of the two fixed latencies
  localparam int PRESENT_CYCLES = 7;
  localparam int FIRST_BEAT_CYCLES = 7;

  // Outcomes of a base release
  localparam int PAIRED = 0;
  localparam int REPEAT = 1;
  localparam int ZERO = 2;
  localparam int ALONE = 3;

  // Random numbers
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // Sequence order: a is older than b when (b - a) mod 16 is 1 to 7
  function automatic bit seq_older(int a, int b);
    int distance;
    distance = (b - a) & 15;
    return distance >= 1 && distance <= 7;
  endfunction

  // DRAM contents
  function automatic logic [7:0] content_byte(addr_t address, int region, int generation);
    logic [63:0] mixed;
    mixed = {8'(region), 16'(generation), address};
    mixed = mixed * 64'h9E37_79B9_7F4A_7C15;
    mixed ^= mixed >> 29;
    mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
    mixed ^= mixed >> 32;
    return mixed[7:0];
  endfunction

  function automatic int region_of(addr_t address);
    addr_t offset;
    offset = address - REGION_BASE;
    if ((offset >> REGION_SHIFT) >= REGIONS)
      return -1;
    return int'(offset >> REGION_SHIFT);
  endfunction

  function automatic addr_t region_start(int layer, int slot, int plane);
    return REGION_BASE + (addr_t'(layer * 32 + slot * 2 + plane) << REGION_SHIFT);
  endfunction

  class dls_picture;
    int id;
    bit layer;
    int slot;
    int seq;
    int sequence_id;
    int poc;
    bit eos;
    bit meta;
    addr_t base[2];
    int pitch[2];
    int generation;
    longint header_at = -1;
    longint done_at = -1;
    longint last_read_at = -1;
    bit lost;

    // base layer
    bit released;
    int release_index = -1;
    longint first_read = -1;
    longint s_min = -1;
    longint d_min = -1;
    int outcome = -1;
    dls_picture source;
    int width;
    int height;
    bit output_started;
    bit output_done;
    longint frame_end_at = -1;
    bit returned;
    longint returned_at = -1;
    logic [63:0] meta_words[32];
    bit replay_done;
    longint replay_done_at = -1;

    // enhancement layer
    bit paired;
    longint paired_at = -1;
    int held_index = -1;
    bit superseded;
    longint superseded_at = -1;
    bit must_drop;
    bit may_drop;
    longint drop_lower = -1;
    bit dropped;

    function string name();
      return $sformatf("%s#%0d(slot %0d seq %0d poc %0d)", layer ? "E" : "B", id, slot, seq, poc);
    endfunction

    // Bytes of one line of a plane
    function int line_bytes(int plane, int beats_per_line);
      return layer ? 2 * beats_per_line : 4 * beats_per_line;
    endfunction

    function int plane_lines(int plane, int base_lines);
      if (!layer)
        return plane ? base_lines / 2 : base_lines;
      return plane ? base_lines / 4 : base_lines / 2;
    endfunction

    function addr_t line_start(int plane, int line);
      return base[plane] + addr_t'(line) * addr_t'(pitch[plane]) * 256;
    endfunction
  endclass

  // A word seen on dec_free_
  class dls_return;
    dls_picture picture;
    bit drop;
    longint sent_at;
    longint last_read_at;
    longint lower;
  endclass

  class dls_model;
    // configuration in force at the core
    int depth;
    longint timeout = 65536;
    bit enh_enable = 1;
    int width = 1920;
    int height = 2160;
    longint enable_change_at[$];
    longint enable_window[$];
    bit enable_before[$];
    bit enable_after[$];
    bit enable_initial;

    // DRAM region state, kept through core resets
    int slot_generation[2][16];
    bit slot_owned[2][16];
    bit slot_marked[2][16];
    dls_picture slot_picture[2][16];

    // block state since the last core reset
    dls_picture base_pictures[$];
    dls_picture enh_pictures[$];
    dls_picture base_history[16][$];
    dls_picture held;
    int held_count;
    dls_picture last_base;
    bit sequence_ended;
    dls_picture release_order[$];
    longint last_d_min = -1;
    int sequence_count;
    int open_sequence[16];
    bit sequence_closed[16];
    logic [63:0] meta_words[16][32];
    longint meta_at[16];
    longint meta_event_at[16][$];
    bit meta_event_complete[16][$];
    longint read_seen[longint];
    dls_return returns[$];

    // counters since the core reset
    int pictures;
    int repeats;
    int zeros;
    int drops;

    // checks that wait for later observations
    dls_picture pending_drop[$];
    longint pending_drop_at[$];
    dls_picture pending_enh_return[$];
    longint pending_enh_return_at[$];
    int header_layer[$];
    int header_seq[$];
    longint header_at[$];

    // totals for the summary
    int errors;
    int printed;
    int total_pictures;
    int total_paired;
    int total_repeats;
    int total_zeros;
    int total_drops;
    int total_returns;
    int total_beats;
    int total_lines_timed;
    int total_releases_checked;
    int total_replays;
    int total_ordered_returns;
    int total_sequence_drops;
    int next_id;

    function void error(string text);
      errors++;
      if (printed < 40) begin
        printed++;
        $display("ERROR %s", text);
      end
    endfunction

    // Register crossing of CTRL.ENABLE: the new value reaches the core at
    // some cycle of [at, at + window)
    function void enable_write(bit value, longint at, longint window = CROSSING);
      bit previous;
      previous = enable_now(at);
      enable_change_at.push_back(at);
      enable_window.push_back(window);
      enable_before.push_back(previous);
      enable_after.push_back(value);
    endfunction

    function bit enable_now(longint at);
      bit value;
      value = enable_initial;
      foreach (enable_change_at[k])
        if (enable_change_at[k] <= at)
          value = enable_after[k];
      return value;
    endfunction

    function bit enable_possible(longint at);
      bit possible;
      possible = 0;
      for (int k = enable_change_at.size() - 1; k >= 0; k--) begin
        if (enable_change_at[k] <= at) begin
          if (at < enable_change_at[k] + enable_window[k])
            return enable_after[k] | enable_before[k];
          return enable_after[k];
        end
      end
      return enable_initial;
    endfunction

    function bit enable_certain(longint at);
      for (int k = enable_change_at.size() - 1; k >= 0; k--) begin
        if (enable_change_at[k] <= at) begin
          if (at < enable_change_at[k] + enable_window[k])
            return enable_after[k] & enable_before[k];
          return enable_after[k];
        end
      end
      return enable_initial;
    endfunction

    // The defaults reach the core once the fabric's internal reset has
    // asserted and crossed, so the window is longer than for a write. The
    // counters and STATUS keep the core's values.
    function void fabric_reset(longint at, longint window);
      enable_write(0, at, window);
    endfunction

    // Called once the core's internal reset has surely acted, so every
    // transfer before it has been judged against the old state. Everything
    // the core holds is gone, and the return-all words give the slots back.
    // DRAM keeps its contents until those words arrive.
    function void core_reset(longint at);
      foreach (base_pictures[k])
        base_pictures[k].lost = 1;
      foreach (enh_pictures[k])
        enh_pictures[k].lost = 1;
      base_pictures.delete();
      enh_pictures.delete();
      for (int s = 0; s < 16; s++) begin
        base_history[s].delete();
        meta_event_at[s].delete();
        meta_event_complete[s].delete();
        sequence_closed[s] = 0;
      end
      returns.delete();
      held = null;
      last_base = null;
      sequence_ended = 0;
      release_order.delete();
      last_d_min = at;
      read_seen.delete();
      pictures = 0;
      repeats = 0;
      zeros = 0;
      drops = 0;
      pending_drop.delete();
      pending_drop_at.delete();
      pending_enh_return.delete();
      pending_enh_return_at.delete();
      header_layer.delete();
      header_seq.delete();
      header_at.delete();
    endfunction

    // DRAM as the AXI port sees it
    function logic [7:0] dram_byte(addr_t address);
      int region;
      int layer;
      int slot;
      region = region_of(address);
      if (region < 0)
        return content_byte(address, 99, 0);
      layer = region / 32;
      slot = (region % 32) / 2;
      if (slot_marked[layer][slot])
        return MARKER;
      return content_byte(address, region, slot_generation[layer][slot]);
    endfunction

    function logic [255:0] dram_beat(addr_t address);
      logic [255:0] data;
      for (int k = 0; k < 32; k++)
        data[8*k +: 8] = dram_byte(address + addr_t'(k));
      return data;
    endfunction

    // What a picture holds, whatever DRAM holds now
    function logic [15:0] picture_sample(dls_picture picture, addr_t address);
      int region;
      logic [7:0] low;
      logic [7:0] high;
      region = region_of(address);
      low = content_byte(address, region < 0 ? 99 : region, region < 0 ? 0 : picture.generation);
      region = region_of(address + 1);
      high = content_byte(address + 1, region < 0 ? 99 : region, region < 0 ? 0 : picture.generation);
      return {high, low};
    endfunction

    function logic [47:0] residual_fields(dls_picture source, int line, int index);
      logic [15:0] y;
      logic [15:0] cb;
      logic [15:0] cr;
      addr_t address;
      if (source == null)
        return '0;
      y = picture_sample(source, source.line_start(0, line / 2) + addr_t'(2 * index));
      address = source.line_start(1, line / 4) + addr_t'(4 * (index / 2));
      cb = picture_sample(source, address);
      cr = picture_sample(source, address + 2);
      return {cr, cb, y};
    endfunction

    function logic [95:0] expected_beat(dls_picture picture, int line, int index);
      logic [95:0] beat;
      logic [15:0] sample;
      addr_t address;
      beat = '0;
      address = picture.line_start(0, line) + addr_t'(4 * index);
      sample = picture_sample(picture, address);
      beat[9:0] = sample[15:6];
      sample = picture_sample(picture, address + 2);
      beat[19:10] = sample[15:6];
      address = picture.line_start(1, line / 2) + addr_t'(4 * index);
      sample = picture_sample(picture, address);
      beat[29:20] = sample[15:6];
      sample = picture_sample(picture, address + 2);
      beat[39:30] = sample[15:6];
      beat[87:40] = residual_fields(picture.source, line, index);
      beat[PIX_FRAME_START] = line == 0 && index == 0;
      beat[PIX_LINE_START] = index == 0;
      beat[PIX_LINE_END] = index == picture.width - 1;
      beat[PIX_FRAME_END] = line == picture.height - 1 && index == picture.width - 1;
      beat[PIX_SLOT_LSB +: 4] = 4'(picture.slot);
      return beat;
    endfunction

    // Within a layer, sequence first and poc second
    function bit ordered_before(dls_picture a, dls_picture b);
      if (a.seq != b.seq)
        return seq_older(a.seq, b.seq);
      return a.poc < b.poc;
    endfunction

    function bit droppable(dls_picture enh, dls_picture base);
      if (base == null)
        return 0;
      if (enh.seq != base.seq)
        return seq_older(enh.seq, base.seq);
      return enh.poc <= base.poc;
    endfunction

    // Descriptors and metadata
    function dls_picture new_picture(bit layer, int slot, int seq, int poc, bit eos, bit meta);
      dls_picture picture;
      picture = new();
      picture.id = next_id++;
      picture.layer = layer;
      picture.slot = slot;
      picture.seq = seq & 15;
      picture.poc = poc;
      picture.eos = eos;
      picture.meta = meta && !layer;
      return picture;
    endfunction

    function void header_accepted(bit layer, int seq, longint at);
      header_layer.push_back(layer);
      header_seq.push_back(seq & 15);
      header_at.push_back(at);
    endfunction

    function void posted(dls_picture picture, longint at);
      int layer;
      int slot;
      layer = picture.layer;
      slot = picture.slot;
      picture.done_at = at;
      slot_generation[layer][slot]++;
      picture.generation = slot_generation[layer][slot];
      slot_owned[layer][slot] = 1;
      slot_marked[layer][slot] = 0;
      slot_picture[layer][slot] = picture;
      if (layer) begin
        enh_pictures.push_back(picture);
        if (droppable(picture, last_base)) begin
          picture.must_drop = 1;
          picture.drop_lower = at;
        end else if (sequence_ended && picture.seq == last_base.seq) begin
          // The end of its closed sequence drops only what was waiting then,
          // so a later picture may go at once or wait for the next sequence.
          picture.may_drop = 1;
          picture.drop_lower = at;
        end
      end else begin
        base_pictures.push_back(picture);
        base_history[slot].push_back(picture);

        // An end of sequence is the last descriptor of its sequence, so the
        // next picture with that number opens a new one.
        if (sequence_closed[picture.seq]) begin
          open_sequence[picture.seq] = ++sequence_count;
          sequence_closed[picture.seq] = 0;
        end
        picture.sequence_id = open_sequence[picture.seq];
        if (picture.eos)
          sequence_closed[picture.seq] = 1;
      end
    endfunction

    // Metadata complete bit of a base slot: set by the last beat of a good
    // packet, cleared by a header and by the slot's return
    function void meta_event(int slot, bit complete, longint at);
      meta_event_at[slot].push_back(at);
      meta_event_complete[slot].push_back(complete);
    endfunction

    function void meta_header(int slot, longint at);
      meta_event(slot, 0, at);
    endfunction

    function void meta_done(int slot, logic [63:0] words[32], longint at);
      for (int k = 0; k < 32; k++)
        meta_words[slot][k] = words[k];
      meta_at[slot] = at;
      meta_event(slot, 1, at);
    endfunction

    // State of the complete bit as seen by a decision in cycle at
    function bit meta_complete(int slot, longint at);
      bit complete;
      complete = 0;
      foreach (meta_event_at[slot][k])
        if (meta_event_at[slot][k] <= at - 1)
          complete = meta_event_complete[slot][k];
      return complete;
    endfunction

    // AXI reads
    function void read_issued(int id, addr_t address, int length, longint at);
      int region;
      int layer;
      int slot;
      int plane;
      dls_picture picture;
      region = region_of(address);
      if (region < 0) begin
        error($sformatf("cycle %0d: AR 0x%010h (ID %0d) is outside every picture buffer", at, address, id));
        return;
      end
      layer = region / 32;
      slot = (region % 32) / 2;
      plane = region % 2;
      if (layer != id / 2 || plane != id % 2)
        error($sformatf("cycle %0d: AR 0x%010h carries ID %0d but reads %s %s plane of slot %0d", at, address, id,
                        layer ? "residual" : "base", plane ? "chroma" : "luma", slot));
      if (!slot_owned[layer][slot]) begin
        error($sformatf("cycle %0d: AR 0x%010h (ID %0d) reads %s slot %0d, which the block does not hold", at, address,
                        id, layer ? "enhancement" : "base", slot));
        return;
      end
      picture = slot_picture[layer][slot];
      if (!layer && picture.first_read < 0) begin
        picture.first_read = at;
        picture.width = width;
        picture.height = height;
      end
      for (int beat = 0; beat <= length; beat++) begin
        addr_t first;
        addr_t offset;
        longint line;
        longint span;
        first = address + addr_t'(32 * beat);
        span = longint'(picture.pitch[plane]) * 256;
        offset = first + 31 - picture.base[plane];
        line = longint'(offset) / span;
        if (line >= picture.plane_lines(plane, height)
            || first >= picture.line_start(plane, int'(line)) + addr_t'(picture.line_bytes(plane, width))) begin
          error($sformatf("cycle %0d: AR 0x%010h (ID %0d) beat %0d is outside the lines of %s", at, address, id, beat,
                          picture.name()));
          break;
        end
      end
    endfunction

    function void read_accepted(int id, addr_t address, longint at);
      int region;
      int layer;
      int slot;
      region = region_of(address);
      if (region < 0)
        return;
      layer = region / 32;
      slot = (region % 32) / 2;
      if (!slot_owned[layer][slot])
        error($sformatf("cycle %0d: R beat 0x%010h (ID %0d) accepted after %s slot %0d was returned", at, address, id,
                        layer ? "enhancement" : "base", slot));
      else if (slot_picture[layer][slot] != null)
        slot_picture[layer][slot].last_read_at = at;
      read_seen[longint'(address >> 5)] = at;
    endfunction

    // The read beat that completes the first 32 bytes of a line, or the one
    // that carries its last byte. Lines are as long as the base picture that
    // uses them makes them.
    function longint key_seen(dls_picture picture, int plane, int line, int beats, bit last);
      addr_t address;
      int bytes;
      bytes = picture.line_bytes(plane, beats);
      address = picture.line_start(plane, line);
      if (last)
        address = address + addr_t'(bytes - 1);
      else
        address = address + addr_t'((bytes < 32 ? bytes : 32) - 1);
      if (!read_seen.exists(longint'(address >> 5)))
        return -1;
      return read_seen[longint'(address >> 5)];
    endfunction

    function longint last_seen(dls_picture picture, int stream, int line);
      case (stream)
        0: return key_seen(picture, 0, line, picture.width, 1);
        1: return key_seen(picture, 1, line / 2, picture.width, 1);
        2: return key_seen(picture.source, 0, line / 2, picture.width, 1);
        default: return key_seen(picture.source, 1, line / 4, picture.width, 1);
      endcase
    endfunction

    // Latest cycle by which the first data of base line n was present in every
    // stream the picture uses. The text names each stream's read cycle.
    function longint line_present(dls_picture picture, int line, output string missing, output string reads);
      longint present;
      longint seen[4];
      string names[4];
      names = '{"base luma", "base chroma", "residual luma", "residual chroma"};
      present = 0;
      missing = "";
      reads = "";
      seen[0] = key_seen(picture, 0, line, picture.width, 0);
      seen[1] = key_seen(picture, 1, line / 2, picture.width, 0);
      seen[2] = 0;
      seen[3] = 0;
      if (picture.source != null) begin
        seen[2] = key_seen(picture.source, 0, line / 2, picture.width, 0);
        seen[3] = key_seen(picture.source, 1, line / 4, picture.width, 0);
      end
      for (int k = 0; k < 4; k++) begin
        if (k >= 2 && picture.source == null)
          continue;
        if (seen[k] < 0)
          missing = names[k];
        if (seen[k] > present)
          present = seen[k];
        reads = {reads, $sformatf(" %s %0d (line end %0d)", names[k], seen[k], last_seen(picture, k, line))};
      end
      return present + PRESENT_CYCLES;
    endfunction

    // Base release, identified at the frame start on pix_
    function bit release_condition(dls_picture candidate, longint at, int index, output string why);
      int count;
      bit eos_seen;
      bit newer;
      why = "";
      if (at < candidate.done_at + 1) begin
        why = "its descriptor had not completed";
        return 0;
      end
      count = 0;
      eos_seen = 0;
      newer = 0;
      foreach (base_pictures[k]) begin
        dls_picture other;
        other = base_pictures[k];
        if (other.done_at < 0 || other.done_at > at - 1)
          continue;

        // an end of sequence closes it, released or not
        if (other.eos && other.seq == candidate.seq && other.sequence_id == candidate.sequence_id)
          eos_seen = 1;
        if (other.released && other.release_index < index)
          continue;
        count++;
        if (other != candidate && ordered_before(other, candidate)) begin
          why = $sformatf("%s was waiting and comes first", other.name());
          return 0;
        end
        if (seq_older(candidate.seq, other.seq))
          newer = 1;
      end
      if (!(count > depth || eos_seen || newer)) begin
        why = $sformatf("%0d waiting at depth %0d, sequence not closed and no newer sequence", count, depth);
        return 0;
      end
      if (candidate.meta && !meta_complete(candidate.slot, at)) begin
        why = "its metadata packet was not complete";
        return 0;
      end
      if (!enable_possible(at)) begin
        why = "CTRL.ENABLE was 0";
        return 0;
      end
      return 1;
    endfunction

    // Every picture released before the candidate has left the fetch
    function bit room_certain(dls_picture candidate, longint at);
      foreach (release_order[k])
        if (release_order[k] != candidate
            && (release_order[k].frame_end_at < 0 || release_order[k].frame_end_at > at - SETTLE))
          return 0;
      return enable_certain(at);
    endfunction

    function dls_picture partner_of(dls_picture base);
      foreach (enh_pictures[k]) begin
        dls_picture enh;
        enh = enh_pictures[k];
        if (enh.seq == base.seq && enh.poc == base.poc && !enh.dropped && !enh.paired && enh.done_at >= 0)
          return enh;
      end
      return null;
    endfunction

    // The partner that a base picture sent without it left behind. The drop
    // word that follows the timeout often comes before the frame start, so a
    // partner already dropped counts too, unless the drop rule owned it
    // before this release.
    function dls_picture missed_partner(dls_picture base);
      foreach (enh_pictures[k]) begin
        dls_picture enh;
        enh = enh_pictures[k];
        if (enh.seq == base.seq && enh.poc == base.poc && !enh.paired && !enh.must_drop && enh.done_at >= 0)
          return enh;
      end
      return null;
    endfunction

    // Earliest cycle in [low, high] at which the candidate may be released
    function longint earliest_release(dls_picture candidate, longint low, longint high, int index, output string why);
      longint points[$];
      points.push_back(low);
      foreach (base_pictures[k])
        if (base_pictures[k].done_at >= 0 && base_pictures[k].done_at + 1 > low && base_pictures[k].done_at + 1 <= high)
          points.push_back(base_pictures[k].done_at + 1);
      if (candidate.meta)
        foreach (meta_event_at[candidate.slot][k])
          if (meta_event_at[candidate.slot][k] + 1 > low && meta_event_at[candidate.slot][k] + 1 <= high)
            points.push_back(meta_event_at[candidate.slot][k] + 1);
      foreach (enable_change_at[k]) begin
        if (enable_change_at[k] > low && enable_change_at[k] <= high)
          points.push_back(enable_change_at[k]);
        if (enable_change_at[k] + enable_window[k] > low && enable_change_at[k] + enable_window[k] <= high)
          points.push_back(enable_change_at[k] + enable_window[k]);
      end
      points.sort();
      why = "";
      foreach (points[k]) begin
        string reason;
        if (points[k] > high)
          break;
        if (release_condition(candidate, points[k], index, reason))
          return points[k];
        if (k == 0)
          why = reason;
      end
      if (why == "")
        why = "no cycle of the window allows it";
      return -1;
    endfunction

    // The first beat of a picture is valid on pix_ in cycle at. We find the
    // picture from its slot and tell its residual source from the beat. The
    // release itself is not visible, and fetch room, the return queue and
    // register crossings may delay it, so we accept it when some cycle between
    // the previous release and the picture's first read satisfies every rule.
    function dls_picture frame_start(logic [95:0] beat, longint at);
      int slot;
      dls_picture picture;
      dls_picture partner;
      logic [47:0] fields;
      longint high;
      longint low;
      int index;
      string why;

      slot = int'(beat[PIX_SLOT_LSB +: 4]);
      picture = null;
      foreach (base_history[slot][k])
        if (!base_history[slot][k].output_started) begin
          picture = base_history[slot][k];
          break;
        end
      if (picture == null) begin
        error($sformatf("cycle %0d: frame start for base slot %0d, which holds no picture to show", at, slot));
        return null;
      end
      picture.output_started = 1;
      if (picture.first_read < 0) begin
        error($sformatf("cycle %0d: %s starts on pix_ without any base read", at, picture.name()));
        picture.width = width;
        picture.height = height;
      end
      index = release_order.size();
      picture.release_index = index;
      release_order.push_back(picture);
      picture.released = 1;
      total_releases_checked++;

      // residual source
      fields = beat[87:40];
      partner = partner_of(picture);
      if (!enh_enable) begin
        picture.outcome = ALONE;
      end else if (partner != null && fields == residual_fields(partner, 0, 0)) begin
        picture.outcome = PAIRED;
      end else if (held != null && fields == residual_fields(held, 0, 0)) begin
        picture.outcome = REPEAT;
      end else if (held == null && fields == '0) begin
        picture.outcome = ZERO;
      end else begin
        error($sformatf("cycle %0d: %s first beat residuals %h match neither its partner (%s), the held picture (%s) nor zero",
                        at, picture.name(), fields, partner == null ? "none waiting" : partner.name(),
                        held == null ? "none" : held.name()));
        picture.outcome = partner != null ? PAIRED : (held != null ? REPEAT : ZERO);
      end

      // release window
      high = picture.first_read >= 0 && picture.first_read < at ? picture.first_read - 1 : at - 1;
      low = last_d_min + 1;
      if (picture.done_at + 1 > low)
        low = picture.done_at + 1;
      picture.s_min = earliest_release(picture, low, high, index, why);
      if (picture.s_min < 0) begin
        error($sformatf("cycle %0d: %s released out of turn: no cycle from %0d to %0d allows it (%s)", at,
                        picture.name(), low, high, why));
        picture.s_min = low;
      end
      picture.d_min = picture.s_min;

      case (picture.outcome)
        PAIRED: begin
          if (partner.done_at + 1 > picture.d_min)
            picture.d_min = partner.done_at + 1;
          if (picture.d_min > high)
            error($sformatf("cycle %0d: %s paired with %s, which completed in cycle %0d, after the first read in %0d",
                            at, picture.name(), partner.name(), partner.done_at, picture.first_read));
          // With nothing in the way the timeout expires TIMEOUT + 4 cycles
          // after s_min, and a partner that completes in the three cycles
          // before the expiry or later comes too late.
          if (room_certain(picture, picture.s_min) && partner.done_at > picture.s_min + timeout)
            error($sformatf("cycle %0d: %s paired with %s completed in cycle %0d, at most three cycles before the timeout from cycle %0d expired",
                            at, picture.name(), partner.name(), partner.done_at, picture.s_min));
          if (partner.must_drop && partner.drop_lower < picture.s_min)
            error($sformatf("cycle %0d: %s paired with %s, which the drop rule returns from cycle %0d", at,
                            picture.name(), partner.name(), partner.drop_lower));
          partner.paired = 1;
          partner.paired_at = picture.d_min;
          if (held != null) begin
            held.superseded = 1;
            held.superseded_at = picture.d_min;
          end
          held = partner;
          partner.held_index = held_count++;
          picture.source = partner;
          total_paired++;
        end
        REPEAT, ZERO: begin
          dls_picture missed;
          picture.d_min = picture.s_min + timeout;
          missed = missed_partner(picture);
          if (missed != null && missed.done_at < picture.s_min + timeout)
            error($sformatf("cycle %0d: %s went out without its partner %s, which was waiting from cycle %0d, before the timeout (cycle %0d at the earliest)",
                            at, picture.name(), missed.name(), missed.done_at, picture.s_min + timeout));
          if (picture.d_min > high)
            error($sformatf("cycle %0d: %s went out with %s residuals before its timeout: may be released from cycle %0d, timeout %0d, first read in cycle %0d",
                            at, picture.name(), picture.outcome == REPEAT ? "repeated" : "zero", picture.s_min,
                            timeout, picture.first_read));
          if (picture.outcome == REPEAT) begin
            picture.source = held;
            repeats++;
            total_repeats++;
          end else begin
            zeros++;
            total_zeros++;
          end
        end
        default: ;
      endcase
      last_d_min = picture.d_min;
      last_base = picture;
      if (picture.meta)
        for (int k = 0; k < 32; k++)
          picture.meta_words[k] = meta_words[picture.slot][k];

      // standing drop rule
      foreach (enh_pictures[k]) begin
        dls_picture enh;
        enh = enh_pictures[k];
        if (enh.paired || enh.must_drop || enh.done_at < 0)
          continue;
        if (droppable(enh, picture)) begin
          enh.must_drop = 1;
          enh.drop_lower = enh.done_at > picture.d_min ? enh.done_at : picture.d_min;
        end
      end

      // The last release of a closed sequence drops every enhancement
      // picture of it that waits. One that completed inside the release
      // window may have come too late for it.
      sequence_ended = closes_sequence(picture);
      if (sequence_ended)
        foreach (enh_pictures[k]) begin
          dls_picture enh;
          enh = enh_pictures[k];
          if (enh.paired || enh.must_drop || enh.done_at < 0 || enh.seq != picture.seq)
            continue;
          if (enh.done_at < picture.d_min) begin
            enh.must_drop = 1;
            total_sequence_drops++;
          end else begin
            enh.may_drop = 1;
          end
          enh.drop_lower = enh.done_at > picture.d_min ? enh.done_at : picture.d_min;
        end
      settle_pending();
      return picture;
    endfunction

    // The picture is the last of its sequence to be released, and the
    // sequence has been closed by a picture with eos
    function bit closes_sequence(dls_picture picture);
      bit closed;
      closed = 0;
      foreach (base_pictures[k]) begin
        dls_picture other;
        other = base_pictures[k];
        if (other.seq != picture.seq || other.sequence_id != picture.sequence_id)
          continue;
        if (other.eos)
          closed = 1;
        if (other != picture && !other.released)
          return 0;
      end
      return closed;
    endfunction

    function void frame_done(dls_picture picture, longint at);
      picture.output_done = 1;
      picture.frame_end_at = at;
      pictures++;
      total_pictures++;
    endfunction

    // Slot returns, after the bench has checked ownership
    function void slot_returned(logic [31:0] word, longint at);
      int slot;
      bit layer;
      dls_picture picture;
      slot = int'(word[3:0]);
      layer = word[FREE_LAYER_BIT];
      total_returns++;
      if (word[FREE_ALL_BIT]) begin
        for (int s = 0; s < 16; s++) begin
          slot_owned[layer][s] = 0;
          slot_marked[layer][s] = 1;
          slot_picture[layer][s] = null;
        end
        return;
      end
      picture = slot_picture[layer][slot];
      slot_owned[layer][slot] = 0;
      slot_marked[layer][slot] = 1;
      slot_picture[layer][slot] = null;
      if (picture == null || picture.lost)
        return;
      picture.returned = 1;
      picture.returned_at = at;
      begin
        dls_return entry;
        entry = new();
        entry.picture = picture;
        entry.drop = word[FREE_DROP_BIT];
        entry.sent_at = at;
        entry.last_read_at = picture.last_read_at;
        returns.push_back(entry);
      end
      if (!layer) begin
        if (word[FREE_DROP_BIT])
          error($sformatf("cycle %0d: base slot %0d returned with the drop flag", at, slot));
        if (picture.first_read < 0)
          error($sformatf("cycle %0d: %s returned before any of it was read", at, picture.name()));
        else if (key_seen(picture, 0, picture.height - 1, picture.width, 1) < picture.first_read
                 || key_seen(picture, 1, picture.height / 2 - 1, picture.width, 1) < picture.first_read)
          error($sformatf("cycle %0d: %s returned before its last base line was read", at, picture.name()));
        if (picture.meta && !picture.replay_done)
          error($sformatf("cycle %0d: %s returned before its last metadata replay word was accepted", at,
                          picture.name()));
        meta_event(slot, 0, at);
      end else if (word[FREE_DROP_BIT]) begin
        if (picture.paired)
          error($sformatf("cycle %0d: %s returned as dropped after it was paired", at, picture.name()));
        picture.dropped = 1;
        drops++;
        total_drops++;
        pending_drop.push_back(picture);
        pending_drop_at.push_back(at);
      end else begin
        pending_enh_return.push_back(picture);
        pending_enh_return_at.push_back(at);
      end
      settle_pending();
    endfunction

    // Drops and enhancement returns that the releases seen so far explain
    function void settle_pending();
      for (int k = pending_drop.size() - 1; k >= 0; k--)
        if ((pending_drop[k].must_drop || pending_drop[k].may_drop) && pending_drop[k].drop_lower <= pending_drop_at[k]) begin
          pending_drop.delete(k);
          pending_drop_at.delete(k);
        end
      for (int k = pending_enh_return.size() - 1; k >= 0; k--)
        if (pending_enh_return[k].superseded && pending_enh_return[k].superseded_at <= pending_enh_return_at[k]) begin
          pending_enh_return.delete(k);
          pending_enh_return_at.delete(k);
        end
    endfunction

    // Earliest cycle in which a return can have been decided, from the port
    // events that allow it, or -1 where no release that explains it was seen
    function longint return_lower(dls_return entry);
      dls_picture picture;
      longint lower;
      picture = entry.picture;
      if (!picture.layer) begin
        lower = entry.last_read_at;
        if (picture.meta && picture.replay_done_at > lower)
          lower = picture.replay_done_at;
        return lower;
      end
      if (entry.drop)
        return picture.must_drop || picture.may_drop ? picture.drop_lower : -1;
      if (!picture.superseded)
        return -1;
      return picture.superseded_at > entry.last_read_at ? picture.superseded_at : entry.last_read_at;
    endfunction

    // True when a return that went out between two cycles matches the kind
    // given: a base return of a picture with metadata, or a drop
    function bit sent_between(longint first, longint last, bit want_drop);
      foreach (returns[k]) begin
        if (returns[k].sent_at < first || returns[k].sent_at > last)
          continue;
        if (want_drop ? returns[k].drop : !returns[k].picture.layer && returns[k].picture.meta)
          return 1;
      end
      return 0;
    endfunction

    // Returns go out in the order they are decided, but the interface gives
    // no time from the event that allows a return to its decision, so only
    // the order of decisions that the rules fix is judged. The fetch reports
    // the last base read beats in picture order, so base slots of pictures
    // without metadata are decided in release order. Enhancement slots are
    // decided in the order their pictures became the held one, because each
    // waits for the next pairing and for its users' residual reads, which
    // end in picture order. A decision that meets another in its cycle may
    // go out later, so a pair is not judged when a base return with metadata
    // (or, for enhancement slots, a drop) went out between the first cause
    // and the word that overtook it.
    function void check_return_order();
      foreach (returns[k])
        returns[k].lower = return_lower(returns[k]);
      for (int later = 1; later < returns.size(); later++)
        for (int earlier = 0; earlier < later; earlier++) begin
          dls_return first;
          dls_return second;
          bit overtaken;
          first = returns[earlier];
          second = returns[later];
          if (first.drop || second.drop || first.picture.layer != second.picture.layer || second.lower < 0)
            continue;
          if (!first.picture.layer) begin
            if (first.picture.meta || second.picture.meta || first.picture.release_index < 0
                || second.picture.release_index < 0)
              continue;
            overtaken = second.picture.release_index < first.picture.release_index;
            if (overtaken && sent_between(second.lower, first.sent_at, 0))
              continue;
          end else begin
            if (first.picture.held_index < 0 || second.picture.held_index < 0)
              continue;
            overtaken = second.picture.held_index < first.picture.held_index;
            if (overtaken && sent_between(second.lower, first.sent_at, 1))
              continue;
          end
          total_ordered_returns++;
          if (overtaken) begin
            error($sformatf("cycle %0d: return of %s went out after that of %s in cycle %0d, although it was released or held first and could be decided from cycle %0d",
                            second.sent_at, second.picture.name(), first.picture.name(), first.sent_at,
                            second.lower));
            break;
          end
        end
      returns.delete();
    endfunction

    // Latest cycle before which a picture was certainly still waiting
    function longint waiting_until(dls_picture picture);
      if (picture.layer) begin
        if (picture.paired)
          return picture.paired_at;
        if (picture.dropped)
          return picture.drop_lower >= 0 ? picture.drop_lower : picture.returned_at;
        return 64'sh7FFF_FFFF_FFFF_FFFF;
      end
      if (picture.released)
        return picture.d_min;
      return 64'sh7FFF_FFFF_FFFF_FFFF;
    endfunction

    // A layer never waits on three sequences
    function void check_headers();
      foreach (header_at[h]) begin
        int seqs[$];
        seqs.delete();
        seqs.push_back(header_seq[h]);
        if (header_layer[h]) begin
          foreach (enh_pictures[k])
            if (enh_pictures[k].done_at >= 0 && enh_pictures[k].done_at < header_at[h]
                && waiting_until(enh_pictures[k]) > header_at[h])
              if (!(enh_pictures[k].seq inside {seqs}))
                seqs.push_back(enh_pictures[k].seq);
        end else begin
          foreach (base_pictures[k])
            if (base_pictures[k].done_at >= 0 && base_pictures[k].done_at < header_at[h]
                && waiting_until(base_pictures[k]) > header_at[h])
              if (!(base_pictures[k].seq inside {seqs}))
                seqs.push_back(base_pictures[k].seq);
        end
        if (seqs.size() > 2)
          error($sformatf("cycle %0d: %s header of sequence %0d accepted while sequences %0d and %0d were waiting",
                          header_at[h], header_layer[h] ? "enhancement" : "base", header_seq[h], seqs[1], seqs[2]));
      end
      header_layer.delete();
      header_seq.delete();
      header_at.delete();
    endfunction

    // After the traffic has drained
    function void final_checks(bit all_shown);
      settle_pending();
      check_headers();
      check_return_order();
      foreach (pending_drop[k])
        error($sformatf("cycle %0d: %s dropped, but no released base picture explains it", pending_drop_at[k],
                        pending_drop[k].name()));
      foreach (pending_enh_return[k])
        error($sformatf("cycle %0d: %s returned before a newer enhancement picture was held",
                        pending_enh_return_at[k], pending_enh_return[k].name()));
      pending_drop.delete();
      pending_drop_at.delete();
      pending_enh_return.delete();
      pending_enh_return_at.delete();
      foreach (base_pictures[k]) begin
        dls_picture picture;
        picture = base_pictures[k];
        if (picture.output_started && !picture.output_done)
          error($sformatf("%s started on pix_ but never ended", picture.name()));
        if (picture.output_done && !picture.returned)
          error($sformatf("%s was shown but its slot never returned", picture.name()));
        if (all_shown && !picture.output_started)
          error($sformatf("%s (completed in cycle %0d) was never shown", picture.name(), picture.done_at));
      end
      foreach (enh_pictures[k]) begin
        dls_picture picture;
        picture = enh_pictures[k];
        if (picture.must_drop && !picture.returned)
          error($sformatf("%s should have been dropped after cycle %0d but is still held", picture.name(),
                          picture.drop_lower));
        if (picture.superseded && !picture.returned)
          error($sformatf("%s was replaced as the held picture but never returned", picture.name()));
      end
    endfunction
  endclass

endpackage
