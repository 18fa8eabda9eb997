`timescale 1ps/1ps

package tlc_ref_pkg;

  // Functions with many call sites carry no_inline_task, which keeps the bench build to
  // about a minute because each is compiled once instead of merged into every caller.

  // FORMATS AND SIZES

  localparam logic [2:0] FMT_FULL   = 3'd0;
  localparam logic [2:0] FMT_ZERO   = 3'd1;
  localparam logic [2:0] FMT_REPEAT = 3'd2;
  localparam logic [2:0] FMT_DELTA  = 3'd3;
  localparam logic [2:0] FMT_POISON = 3'd4;

  localparam int HIT_LATENCY_BOUND     = 6;   // read hit beat 0 by T+6
  localparam int CHANNEL_LATENCY_BOUND = 7;   // channel line beat 0 by R+7
  localparam int DELTA_LIMIT           = 1 << 23;

  typedef logic [511:0] line_t;
  typedef logic [287:0] channel_beat_t;
  typedef logic [136:0] codeword_t;

  typedef struct {
    channel_beat_t beat0;
    channel_beat_t beat1;
    bit            chop;
  } channel_line_t;

  typedef struct {
    logic [127:0] data;
    bit           corrected;
    bit           uncorrectable;
  } word_result_t;

  typedef struct {
    logic [2:0] format;
    logic [3:0] tags;
    bit         corrected;
    bit         uncorrectable;
  } header_result_t;

  typedef struct {
    line_t      data;
    logic [3:0] tags;
    logic [2:0] format;
    bit         poison;
    bit         data_known;
    bit         corrected;
    bit         uncorrectable;
  } decoded_line_t;

  // What a read of one line must return, and how it may be stored.
  typedef struct {
    line_t      data;
    logic [3:0] tags;
    bit         poison;
    bit         data_known;
    bit         tag_updated;   // tags changed after the fabric write, so either encoding is legal
  } line_state_t;

  function automatic string format_name(logic [2:0] format);
    /* verilator no_inline_task */
    case (format)
      FMT_FULL:   return "FULL";
      FMT_ZERO:   return "ZERO";
      FMT_REPEAT: return "REPEAT";
      FMT_DELTA:  return "DELTA";
      FMT_POISON: return "POISON";
      default:    return $sformatf("RESERVED%0d", format);
    endcase
  endfunction

  // LINE FIELDS

  function automatic logic [63:0] word64(line_t data, int index);
    return data[64*index +: 64];
  endfunction

  function automatic logic [255:0] fabric_beat_data(line_t data, int beat);
    return data[256*beat +: 256];
  endfunction

  function automatic logic [1:0] fabric_beat_tags(logic [3:0] tags, int beat);
    return tags[2*beat +: 2];
  endfunction

  // WORD SEC-DED (137,128)

  // Hamming position of data bit i: the (i+1)-th integer from 3 up that is not a power of two.
  function automatic int unsigned word_position(int index);
    /* verilator no_inline_task */
    int unsigned position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0)
        count++;
    end
    return position;
  endfunction

  // The position is stepped inside the loop. A helper function called there instead gave a
  // zero syndrome in Verilator 5.046.
  function automatic logic [7:0] word_syndrome_bits(logic [127:0] data);
    /* verilator no_inline_task */
    logic [7:0] syndrome;
    int unsigned position;
    syndrome = '0;
    position = 3;
    for (int i = 0; i < 128; i++) begin
      if (data[i])
        syndrome = syndrome ^ position[7:0];
      position++;
      if ((position & (position - 1)) == 0)
        position++;
    end
    return syndrome;
  endfunction

  function automatic logic [8:0] word_check(logic [127:0] data);
    /* verilator no_inline_task */
    logic [7:0] hamming;
    hamming = word_syndrome_bits(data);
    return {^data ^ ^hamming, hamming};
  endfunction

  function automatic codeword_t word_encode(logic [127:0] data);
    /* verilator no_inline_task */
    return {word_check(data), data};
  endfunction

  function automatic word_result_t word_decode(codeword_t word);
    /* verilator no_inline_task */
    word_result_t result;
    logic [7:0] syndrome;
    int unsigned position;
    bit parity;
    result.data = word[127:0];
    result.corrected = 0;
    result.uncorrectable = 0;
    syndrome = word_syndrome_bits(word[127:0]) ^ word[135:128];
    parity = ^word;
    if (parity && syndrome == 0) begin
      result.corrected = 1;
    end else if (parity) begin
      if ((syndrome & (syndrome - 8'd1)) == 0) begin
        result.corrected = 1;
      end else begin
        result.uncorrectable = 1;
        position = 3;
        for (int i = 0; i < 128; i++) begin
          if (position == syndrome) begin
            result.data[i] = !result.data[i];
            result.corrected = 1;
            result.uncorrectable = 0;
          end
          position++;
          if ((position & (position - 1)) == 0)
            position++;
        end
      end
    end else if (syndrome != 0) begin
      result.uncorrectable = 1;
    end
    return result;
  endfunction

  // HEADER SEC-DED (12,7)

  function automatic logic [3:0] header_syndrome_bits(logic [6:0] data);
    /* verilator no_inline_task */
    int unsigned positions [7] = '{3, 5, 6, 7, 9, 10, 11};
    logic [3:0] syndrome;
    syndrome = '0;
    for (int i = 0; i < 7; i++)
      if (data[i])
        syndrome ^= 4'(positions[i]);
    return syndrome;
  endfunction

  function automatic logic [4:0] header_check(logic [6:0] data);
    /* verilator no_inline_task */
    logic [3:0] hamming;
    hamming = header_syndrome_bits(data);
    return {^data ^ ^hamming, hamming};
  endfunction

  function automatic logic [11:0] header_encode(logic [2:0] format, logic [3:0] tags);
    /* verilator no_inline_task */
    return {header_check({format, tags}), format, tags};
  endfunction

  function automatic header_result_t header_decode(logic [11:0] header);
    /* verilator no_inline_task */
    int unsigned positions [7] = '{3, 5, 6, 7, 9, 10, 11};
    header_result_t result;
    logic [6:0] data;
    logic [3:0] syndrome;
    bit parity;
    data = header[6:0];
    result.corrected = 0;
    result.uncorrectable = 0;
    syndrome = header_syndrome_bits(data) ^ header[10:7];
    parity = ^header;
    if (parity && syndrome == 0) begin
      result.corrected = 1;
    end else if (parity) begin
      if ((syndrome & (syndrome - 4'd1)) == 0) begin
        result.corrected = 1;
      end else begin
        result.uncorrectable = 1;
        for (int i = 0; i < 7; i++)
          if (positions[i] == syndrome) begin
            data[i] = !data[i];
            result.corrected = 1;
            result.uncorrectable = 0;
          end
      end
    end else if (syndrome != 0) begin
      result.uncorrectable = 1;
    end
    result.tags = data[3:0];
    result.format = data[6:4];
    if (!result.uncorrectable && result.format > FMT_POISON) begin
      result.uncorrectable = 1;
      result.corrected = 0;
    end
    return result;
  endfunction

  // COMPRESSION

  function automatic logic [2:0] classify_line(line_t data);
    /* verilator no_inline_task */
    logic [63:0] base;
    logic [63:0] difference;
    bit repeat_ok;
    bit delta_ok;
    if (data == '0)
      return FMT_ZERO;
    base = word64(data, 0);
    repeat_ok = 1;
    delta_ok = 1;
    for (int i = 1; i < 8; i++) begin
      difference = word64(data, i) - base;
      if (difference != 0)
        repeat_ok = 0;
      if ($signed(difference) < -64'(DELTA_LIMIT) || $signed(difference) > 64'(DELTA_LIMIT - 1))
        delta_ok = 0;
    end
    if (repeat_ok)
      return FMT_REPEAT;
    if (delta_ok)
      return FMT_DELTA;
    return FMT_FULL;
  endfunction

  function automatic logic [255:0] compress_payload(line_t data, logic [2:0] format);
    /* verilator no_inline_task */
    logic [255:0] payload;
    logic [63:0] difference;
    payload = '0;
    if (format == FMT_REPEAT) begin
      payload[63:0] = word64(data, 0);
    end else if (format == FMT_DELTA) begin
      payload[63:0] = word64(data, 0);
      for (int i = 1; i < 8; i++) begin
        difference = word64(data, i) - word64(data, 0);
        payload[64 + 24*(i-1) +: 24] = difference[23:0];
      end
    end
    return payload;
  endfunction

  function automatic line_t expand_payload(logic [255:0] payload, logic [2:0] format);
    /* verilator no_inline_task */
    line_t data;
    logic [63:0] difference;
    data = '0;
    if (format == FMT_REPEAT) begin
      for (int i = 0; i < 8; i++)
        data[64*i +: 64] = payload[63:0];
    end else if (format == FMT_DELTA) begin
      data[63:0] = payload[63:0];
      for (int i = 1; i < 8; i++) begin
        difference = {{40{payload[64 + 24*(i-1) + 23]}}, payload[64 + 24*(i-1) +: 24]};
        data[64*i +: 64] = payload[63:0] + difference;
      end
    end
    return data;
  endfunction

  // Format the drain must use for a line written by the fabric and not touched since.
  function automatic logic [2:0] expected_format(line_t data, logic [3:0] tags, bit poison, bit compress_en);
    /* verilator no_inline_task */
    if (poison)
      return FMT_POISON;
    if (tags != 0 || !compress_en)
      return FMT_FULL;
    return classify_line(data);
  endfunction

  // CHANNEL LINES

  // Header format and tags are taken as given, so reserved codes can be built too.
  function automatic channel_line_t encode_line(line_t data, logic [3:0] tags, logic [2:0] format);
    /* verilator no_inline_task */
    channel_line_t line;
    logic [255:0] payload;
    line.beat0 = '0;
    line.beat1 = '0;
    if (format == FMT_ZERO || format == FMT_REPEAT || format == FMT_DELTA) begin
      payload = compress_payload(data, format);
      line.chop = 1;
      line.beat0[11:0] = header_encode(format, 4'b0000);
      line.beat0[148:12] = word_encode(payload[127:0]);
      line.beat0[285:149] = word_encode(payload[255:128]);
    end else begin
      line.chop = 0;
      line.beat0[11:0] = header_encode(format, format == FMT_POISON ? 4'b0000 : tags);
      line.beat0[148:12] = word_encode(data[127:0]);
      line.beat0[285:149] = word_encode(data[255:128]);
      line.beat1[136:0] = word_encode(data[383:256]);
      line.beat1[273:137] = word_encode(data[511:384]);
    end
    return line;
  endfunction

  function automatic decoded_line_t decode_line(channel_beat_t beat0, channel_beat_t beat1);
    /* verilator no_inline_task */
    decoded_line_t line;
    header_result_t header;
    word_result_t words [4];
    header = header_decode(beat0[11:0]);
    line.format = header.format;
    line.corrected = header.corrected;
    line.uncorrectable = header.uncorrectable;
    line.tags = header.tags;
    line.data = '0;
    line.poison = 0;
    line.data_known = 1;
    if (header.uncorrectable) begin
      line.tags = '0;
      line.poison = 1;
      line.data_known = 0;
      return line;
    end

    words[0] = word_decode(beat0[148:12]);
    words[1] = word_decode(beat0[285:149]);
    if (header.format == FMT_FULL || header.format == FMT_POISON) begin
      words[2] = word_decode(beat1[136:0]);
      words[3] = word_decode(beat1[273:137]);
      line.data = {words[3].data, words[2].data, words[1].data, words[0].data};
      for (int i = 0; i < 4; i++) begin
        line.corrected |= words[i].corrected;
        line.uncorrectable |= words[i].uncorrectable;
      end
    end else begin
      line.data = expand_payload({words[1].data, words[0].data}, header.format);
      for (int i = 0; i < 2; i++) begin
        line.corrected |= words[i].corrected;
        line.uncorrectable |= words[i].uncorrectable;
      end
    end

    if (header.format == FMT_POISON) begin
      line.poison = 1;
      line.tags = '0;
    end
    if (line.uncorrectable) begin
      line.poison = 1;
      line.data_known = 0;
    end
    return line;
  endfunction

  function automatic line_state_t state_from_decode(decoded_line_t line);
    /* verilator no_inline_task */
    line_state_t state;
    state.data = line.data;
    state.tags = line.tags;
    state.poison = line.poison;
    state.data_known = line.data_known;
    state.tag_updated = 1;
    return state;
  endfunction

  function automatic line_state_t state_from_write(line_t data, logic [3:0] tags, bit poison);
    /* verilator no_inline_task */
    line_state_t state;
    state.data = data;
    state.tags = poison ? 4'b0000 : tags;
    state.poison = poison;
    state.data_known = 1;
    state.tag_updated = 0;
    return state;
  endfunction

  // A tag update never clears poison, and poisoned lines keep zero tags.
  function automatic line_state_t state_after_tag_update(line_state_t state, logic [3:0] tags);
    /* verilator no_inline_task */
    line_state_t next;
    next = state;
    next.tags = state.poison ? 4'b0000 : tags;
    next.tag_updated = 1;
    return next;
  endfunction

  function automatic bit same_content(line_state_t a, line_state_t b);
    /* verilator no_inline_task */
    if (a.poison != b.poison || a.tags != b.tags || a.data_known != b.data_known)
      return 0;
    return !a.data_known || a.data == b.data;
  endfunction

  // Every codeword of a channel line is valid and its header matches the state.
  function automatic bit channel_line_fits(line_state_t state, channel_line_t line, bit compress_en,
                                           output string reason);
    /* verilator no_inline_task */
    channel_line_t expected;
    logic [2:0] content_format;
    logic [2:0] written_format;
    header_result_t header;
    written_format = line.beat0[6:4];
    header = header_decode(line.beat0[11:0]);
    reason = "";

    if (state.poison) begin
      if (state.data_known) begin
        expected = encode_line(state.data, 4'b0000, FMT_POISON);
        if (line.chop == 0 && line.beat0 == expected.beat0 && line.beat1 == expected.beat1)
          return 1;
        reason = "POISON line differs from its encoding";
        return 0;
      end
      if (line.chop != 0 || line.beat0[11:0] != header_encode(FMT_POISON, 4'b0000)) begin
        reason = "poisoned line not written as POISON with zero tags";
        return 0;
      end
      if (line.beat0[148:12] != word_encode(line.beat0[139:12]) ||
          line.beat0[285:149] != word_encode(line.beat0[276:149]) ||
          line.beat1[136:0] != word_encode(line.beat1[127:0]) ||
          line.beat1[273:137] != word_encode(line.beat1[264:137]) ||
          line.beat0[287:286] != 0 || line.beat1[287:274] != 0) begin
        reason = "POISON line with a bad codeword or nonzero spare bits";
        return 0;
      end
      return 1;
    end

    if (state.tags != 0 || !compress_en)
      content_format = FMT_FULL;
    else
      content_format = classify_line(state.data);
    expected = encode_line(state.data, state.tags, content_format);
    if (line.chop == expected.chop && line.beat0 == expected.beat0 &&
        (line.chop || line.beat1 == expected.beat1))
      return 1;

    if (state.tag_updated && content_format != FMT_FULL) begin
      expected = encode_line(state.data, state.tags, FMT_FULL);
      if (line.chop == 0 && line.beat0 == expected.beat0 && line.beat1 == expected.beat1)
        return 1;
    end
    expected = encode_line(state.data, state.tags, content_format);
    reason = $sformatf("expected %s tags %b, written %s%s chop %0d header %03h%s",
                       format_name(content_format), state.tags, format_name(written_format),
                       header.uncorrectable ? " (bad header)" : "", line.chop, line.beat0[11:0],
                       codeword_differences(expected, line));
    return 0;
  endfunction

  function automatic string codeword_differences(channel_line_t expected, channel_line_t written);
    /* verilator no_inline_task */
    string text;
    codeword_t want [4];
    codeword_t seen [4];
    text = "";
    want[0] = expected.beat0[148:12];
    want[1] = expected.beat0[285:149];
    want[2] = expected.beat1[136:0];
    want[3] = expected.beat1[273:137];
    seen[0] = written.beat0[148:12];
    seen[1] = written.beat0[285:149];
    seen[2] = written.beat1[136:0];
    seen[3] = written.beat1[273:137];
    for (int k = 0; k < (expected.chop ? 2 : 4); k++) begin
      if (want[k][127:0] != seen[k][127:0])
        text = {text, $sformatf(", word %0d data differs", k)};
      else if (want[k] != seen[k])
        text = {text, $sformatf(", word %0d check %03h expected %03h", k, seen[k][136:128], want[k][136:128])};
    end
    if (expected.beat0[287:286] != written.beat0[287:286] || (!expected.chop && expected.beat1[287:274] != written.beat1[287:274]))
      text = {text, ", spare bits set"};
    return text;
  endfunction

  // LINE HISTORY SCOREBOARD

  // Every write and tag update of an address makes a new version. The channel must write
  // versions of one address in order, and may skip only versions that a later tag update
  // of the same entry replaced before it drained. Equal contents can make a channel write
  // fit several versions, so the set of versions it may stand for is kept.
  class line_history;
    typedef struct {
      line_state_t state;
      bit          from_write;
    } version_t;

    version_t    versions  [bit [33:0]][$];
    int unsigned positions [bit [33:0]][$];   // versions the last channel write may stand for
    bit          waiting   [bit [33:0]];      // addresses whose newest version is not yet written
    int unsigned undrained;

    function line_state_t initial_state();
      line_state_t state;
      state.data = '0;
      state.tags = '0;
      state.poison = 0;
      state.data_known = 1;
      state.tag_updated = 0;
      return state;
    endfunction

    function void ensure(bit [33:0] address);
      version_t first;
      if (versions.exists(address))
        return;
      first.state = initial_state();
      first.from_write = 1;
      versions[address].push_back(first);
      positions[address].push_back(0);
    endfunction

    function line_state_t current(bit [33:0] address);
      if (!versions.exists(address))
        return initial_state();
      return versions[address][$].state;
    endfunction

    function bit drained(bit [33:0] address);
      if (!versions.exists(address))
        return 1;
      return positions[address][$] == versions[address].size() - 1;
    endfunction

    function void recount(bit [33:0] address);
      if (drained(address))
        waiting.delete(address);
      else
        waiting[address] = 1;
      undrained = waiting.size();
    endfunction

    function void push(bit [33:0] address, line_state_t state, bit from_write);
      version_t next;
      ensure(address);
      next.state = state;
      next.from_write = from_write;
      versions[address].push_back(next);
      recount(address);
    endfunction

    function void write(bit [33:0] address, line_t data, logic [3:0] tags, bit poison);
      push(address, state_from_write(data, tags, poison), 1);
    endfunction

    function void tag_update(bit [33:0] address, logic [3:0] tags);
      push(address, state_after_tag_update(current(address), tags), 0);
    endfunction

    function bit skippable(bit [33:0] address, int unsigned from, int unsigned skipped, int unsigned taken);
      if (same_content(versions[address][skipped].state, versions[address][from].state))
        return 1;
      for (int unsigned j = skipped + 1; j <= taken; j++)
        if (versions[address][j].from_write)
          return 0;
      return 1;
    endfunction

    function bit reachable(bit [33:0] address, int unsigned from, int unsigned taken);
      for (int unsigned j = from + 1; j < taken; j++)
        if (!skippable(address, from, j, taken))
          return 0;
      return 1;
    endfunction

    // Channel write of one line; returns "" when it fits the history.
    function string channel_write(bit [33:0] address, channel_line_t line, bit compress_en);
      string reason;
      string first_reason;
      int unsigned last;
      int unsigned next [$];
      int unsigned from [$];
      bit fits;
      bit was_drained;
      ensure(address);
      was_drained = drained(address);
      last = versions[address].size() - 1;
      first_reason = "";
      from = positions[address];
      for (int unsigned k = from[0] + 1; k <= last; k++) begin
        fits = channel_line_fits(versions[address][k].state, line, compress_en, reason);
        if (first_reason == "")
          first_reason = reason;
        if (!fits)
          continue;
        foreach (from[m])
          if (from[m] < k && reachable(address, from[m], k)) begin
            next.push_back(k);
            break;
          end
      end
      if (next.size() == 0) begin
        if (was_drained)
          return "channel write with no pending write or tag update";
        return $sformatf("fits no pending version in order (version %0d of %0d: %s)",
                         positions[address][0] + 1, last, first_reason);
      end
      foreach (next[m])
        learn(address, next[m], line);
      positions[address] = next;
      recount(address);
      return "";
    endfunction

    // A poisoned line whose data the model cannot know takes the data the drain wrote.
    function void learn(bit [33:0] address, int unsigned index, channel_line_t line);
      line_t data;
      if (versions[address][index].state.data_known)
        return;
      data = {line.beat1[264:137], line.beat1[127:0], line.beat0[276:149], line.beat0[139:12]};
      for (int unsigned j = index; j < versions[address].size(); j++) begin
        if (j > index && versions[address][j].from_write)
          break;
        if (versions[address][j].state.data_known)
          break;
        versions[address][j].state.data = data;
        versions[address][j].state.data_known = 1;
      end
    endfunction

    // After a core reset the buffer is lost and each line is what the channel holds.
    function void restart(bit [33:0] address, line_state_t state);
      version_t first;
      versions[address].delete();
      positions[address].delete();
      first.state = state;
      first.from_write = 1;
      versions[address].push_back(first);
      positions[address].push_back(0);
      recount(address);
    endfunction

    // Keeps the newest version only, once everything has drained.
    function void settle();
      version_t last;
      foreach (versions[address]) begin
        last = versions[address][$];
        versions[address].delete();
        versions[address].push_back(last);
        positions[address].delete();
        positions[address].push_back(0);
      end
      waiting.delete();
      undrained = 0;
    endfunction

    function string first_undrained();
      foreach (versions[address])
        if (!drained(address))
          return $sformatf("%09h (written up to version %0d of %0d)", address, positions[address][$],
                           versions[address].size() - 1);
      return "none";
    endfunction
  endclass

  // RANDOM LINES AND PLANTED ERRORS

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic line_t random_full_line();
    /* verilator no_inline_task */
    line_t data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom();
    return data;
  endfunction

  function automatic logic [63:0] random_delta();
    int pick;
    pick = $urandom_range(0, 9);
    case (pick)
      0: return 64'(DELTA_LIMIT - 1);
      1: return -64'(DELTA_LIMIT);
      2: return 64'd0;
      default: return 64'(signed'($urandom_range(0, 2*DELTA_LIMIT - 1)) - DELTA_LIMIT);
    endcase
  endfunction

  // Kinds: 0 zero, 1 repeat, 2 delta, 3 full, 4 just outside delta.
  function automatic line_t random_line(int kind);
    /* verilator no_inline_task */
    line_t data;
    logic [63:0] base;
    base = random64();
    data = '0;
    case (kind)
      0: data = '0;
      1: for (int i = 0; i < 8; i++) data[64*i +: 64] = base;
      2: begin
        data[63:0] = base;
        for (int i = 1; i < 8; i++)
          data[64*i +: 64] = base + random_delta();
      end
      4: begin
        data[63:0] = base;
        for (int i = 1; i < 8; i++)
          data[64*i +: 64] = base + random_delta();
        data[64*$urandom_range(1, 7) +: 64] = base + (($urandom() & 1) ? 64'(DELTA_LIMIT) : -64'(DELTA_LIMIT + 1));
      end
      default: data = random_full_line();
    endcase
    return data;
  endfunction

  function automatic line_t random_kind_line();
    /* verilator no_inline_task */
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 1) return random_line(0);
    if (pick < 3) return random_line(1);
    if (pick < 5) return random_line(2);
    if (pick < 6) return random_line(4);
    return random_line(3);
  endfunction

  function automatic channel_beat_t random_beat();
    /* verilator no_inline_task */
    channel_beat_t beat;
    for (int i = 0; i < 9; i++)
      beat[32*i +: 32] = $urandom();
    return beat;
  endfunction

  function automatic channel_beat_t flip(channel_beat_t beat, int position);
    /* verilator no_inline_task */
    beat[position] = !beat[position];
    return beat;
  endfunction

  // Codeword k of a line: 0 header, 1..4 words 0..3 (payload P0 and P1 are words 0 and 1).
  function automatic channel_line_t flip_bit(channel_line_t line, int codeword, int position);
    /* verilator no_inline_task */
    case (codeword)
      0: line.beat0 = flip(line.beat0, position);
      1: line.beat0 = flip(line.beat0, 12 + position);
      2: line.beat0 = flip(line.beat0, 149 + position);
      3: line.beat1 = flip(line.beat1, position);
      default: line.beat1 = flip(line.beat1, 137 + position);
    endcase
    return line;
  endfunction

  function automatic string state_text(line_state_t state);
    /* verilator no_inline_task */
    return $sformatf("poison %0d tags %b data %s", state.poison, state.tags,
                     state.data_known ? $sformatf("%0h", state.data) : "unknown");
  endfunction

  // BIST

  function automatic logic [255:0] bist_pattern(logic [1:0] background, bit invert);
    /* verilator no_inline_task */
    logic [255:0] pattern;
    for (int i = 0; i < 256; i++)
      case (background)
        2'd0: pattern[i] = 1'b0;
        2'd1: pattern[i] = i[0];
        2'd2: pattern[i] = i[1];
        default: pattern[i] = i[2];
      endcase
    return invert ? ~pattern : pattern;
  endfunction

  // Tag macros hold 32 words and ignore commands with address bit 5 set.
  function automatic bit bist_compared(int unsigned macro_index, logic [5:0] address);
    return macro_index % 2 == 0 || !address[5];
  endfunction

endpackage
