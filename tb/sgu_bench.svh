// Interface model shared by the Harris-SGU benches (include inside a module that sets LINKS)

localparam int POSITIONS = 16384;

// Queues in an unpacked array of one element are mishandled by our Verilator, so the model keeps two.
localparam int MODEL_LINKS = LINKS < 2 ? 2 : LINKS;
localparam real RING_PERIOD_NS = 10.0;

typedef struct packed {
  logic [72:0] word;
  logic [63:0] other;
  logic [7:0]  either;
  logic [7:0]  unknown;
  longint      released;
  int          replays;
} expected_word_t;

typedef struct packed {
  logic [63:0] data;
  logic        format;
  logic        last;
} index_word_t;

typedef struct packed {
  longint       taken;
  int           position;
  logic [127:0] old_bytes;
  bit           old_exact;
} fill_record_t;

typedef struct packed {
  longint      time_ps;
  int unsigned lists;
  int unsigned activations;
  int unsigned replays;
} counters_t;

// Run state
string       test_name = "workload";
int unsigned seed = 1;
real         clk_period_ns = 0.88889;
int          errors = 0;
longint      cycle = 0;
longint      ring_cycle = 0;

// Tile and list model, one per link
// A byte that a reset may have left unwritten is either its new value (tile) or the one it
// replaced (tile_other), or not known at all.
logic [7:0]     tile [MODEL_LINKS][POSITIONS];
bit             tile_known [MODEL_LINKS][POSITIONS];
logic [7:0]     tile_other [MODEL_LINKS][POSITIONS];
bit             tile_either [MODEL_LINKS][POSITIONS];
bit             tile_unknown [MODEL_LINKS][POSITIONS];
fill_record_t   recent_fills [MODEL_LINKS][$];
logic [13:0]    cursor [MODEL_LINKS];
int             pending_positions [MODEL_LINKS][$];
logic [7:0]     pending_bytes [MODEL_LINKS][$];
logic [7:0]     pending_other [MODEL_LINKS][$];
bit             pending_either [MODEL_LINKS][$];
bit             pending_unknown [MODEL_LINKS][$];
bit             list_has_word [MODEL_LINKS];
expected_word_t expected [MODEL_LINKS][$];
counters_t      released [MODEL_LINKS];
counters_t      delivered [MODEL_LINKS];
counters_t      history [MODEL_LINKS][$];
counters_t      previous_history [MODEL_LINKS][$];
counters_t      previous_final [MODEL_LINKS];
bit             previous_known = 0;
longint         core_reset_start_ps = 0;
longint         core_reset_end_ps = 0;
longint         ring_reset_end_ps = -1000000000;
int             reads_after_ring_reset = 0;
int             zeros_after_ring_reset = 0;
longint         worst_latency = 0;
bit             measure_latency = 0;
longint         uncertain_bytes_read = 0;
longint         uncertain_bytes_old = 0;

// Reporting
// Read through a variable, because our Verilator truncates $realtime to whole time units when it
// is multiplied
function automatic longint now_ps();
  realtime now_ns = $realtime;
  return longint'(now_ns * 1000.0);
endfunction

function automatic void fail(string message);
  errors++;
  $display("ERROR at %0.3f ns (clk cycle %0d, ring cycle %0d): %s", $realtime, cycle, ring_cycle, message);
  if (errors >= 20) begin
    $display("BENCH FAIL (%0d errors, stopped)", errors);
    $finish;
  end
endfunction

function automatic void read_plusargs();
  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  if (!$value$plusargs("period_ns=%f", clk_period_ns))
    clk_period_ns = 0.88889;
  void'($urandom(seed));
  $display("run %s, seed %0d, clk period %0.5f ns", test_name, seed, clk_period_ns);
endfunction

function automatic int random_range(int low, int high);
  return low + int'($urandom % unsigned'(high - low + 1));
endfunction

function automatic bit chance(int percent);
  return int'($urandom % 100) < percent;
endfunction

// Index words

// Appends the positions that one index word selects, in list order, and moves the cursor.
function automatic void decode_word(input logic [63:0] data, input logic format,
                                    inout logic [13:0] position_cursor, ref int positions[$]);
  logic [13:0] position;
  logic [3:0]  code;
  if (!format) begin
    for (int i = 0; i < 64; i++)
      if (data[i]) begin
        position = position_cursor + 14'(i);
        positions.push_back(int'(position));
      end
    position_cursor = position_cursor + 14'd64;
  end else begin
    for (int j = 0; j < 16; j++) begin
      code = data[4*j +: 4];
      if (code != 4'd15) begin
        position = position_cursor + 14'(code);
        positions.push_back(int'(position));
        position_cursor = position_cursor + 14'(code) + 14'd1;
      end else
        position_cursor = position_cursor + 14'd15;
    end
  end
endfunction

function automatic logic [63:0] random_bitmap(int percent);
  logic [63:0] data = '0;
  for (int i = 0; i < 64; i++)
    data[i] = chance(percent);
  return data;
endfunction

// Exactly count bits set, so a group of eight never leaves its 64-position window
function automatic logic [63:0] random_bitmap_exact(int count);
  logic [63:0] data = '0;
  int placed = 0;
  int bit_index;
  while (placed < count) begin
    bit_index = int'($urandom % 64);
    if (!data[bit_index]) begin
      data[bit_index] = 1'b1;
      placed++;
    end
  end
  return data;
endfunction

// Run-length codes with gaps up to max_code, and padding codes at the given rate
function automatic logic [63:0] random_run_length(int max_code, int padding_percent);
  logic [63:0] data;
  for (int j = 0; j < 16; j++)
    data[4*j +: 4] = chance(padding_percent) ? 4'd15 : 4'(random_range(0, max_code));
  return data;
endfunction

// Bank conflicts of one group

// A group takes one cycle per distinct word in its busiest bank, so it replays one less.
function automatic int group_replays(int positions[$]);
  int words [8][$];
  int busiest = 0;
  int bank;
  int word;
  bit seen;
  foreach (positions[i]) begin
    bank = (positions[i] >> 3) & 7;
    word = positions[i] >> 6;
    seen = 0;
    foreach (words[bank][j])
      if (words[bank][j] == word)
        seen = 1;
    if (!seen)
      words[bank].push_back(word);
  end
  for (int b = 0; b < 8; b++)
    if (words[b].size() > busiest)
      busiest = words[b].size();
  return busiest > 0 ? busiest - 1 : 0;
endfunction

// List model

function automatic void model_clear(int link);
  cursor[link] = '0;
  pending_positions[link].delete();
  pending_bytes[link].delete();
  pending_other[link].delete();
  pending_either[link].delete();
  pending_unknown[link].delete();
  list_has_word[link] = 0;
  expected[link].delete();
  released[link] = '0;
  delivered[link] = '0;
  history[link].delete();
endfunction

// Moves the first count pending activations into one expected link word.
function automatic void model_release(int link, int count, bit last, longint tag);
  expected_word_t entry;
  logic [72:0] word = '0;
  int group[$];
  entry.other = '0;
  entry.either = '0;
  entry.unknown = '0;
  word[72] = last;
  for (int lane = 0; lane < count; lane++) begin
    word[64 + lane] = 1'b1;
    word[8*lane +: 8] = pending_bytes[link][lane];
    entry.other[8*lane +: 8] = pending_other[link][lane];
    entry.either[lane] = pending_either[link][lane];
    entry.unknown[lane] = pending_unknown[link][lane];
    group.push_back(pending_positions[link][lane]);
  end
  for (int lane = 0; lane < count; lane++) begin
    pending_bytes[link].delete(0);
    pending_other[link].delete(0);
    pending_either[link].delete(0);
    pending_unknown[link].delete(0);
    pending_positions[link].delete(0);
  end
  entry.word = word;
  entry.released = tag;
  entry.replays = group_replays(group);
  expected[link].push_back(entry);
  released[link].lists += last ? 1 : 0;
  released[link].activations += count;
  released[link].replays += entry.replays;
  list_has_word[link] = last ? 0 : 1;
endfunction

// Takes one index word of a list, reading the link's model tile as it stands now.
function automatic void model_index_word(int link, logic [63:0] data, logic format, logic last, longint tag);
  int positions[$];
  logic [13:0] list_cursor = cursor[link];
  // Through a local, because a split Verilator build loses an inout array element
  decode_word(data, format, list_cursor, positions);
  cursor[link] = list_cursor;
  foreach (positions[i]) begin
    if (!tile_known[link][positions[i]])
      fail($sformatf("bench: link %0d reads position %0d of a tile it never wrote", link, positions[i]));
    pending_positions[link].push_back(positions[i]);
    pending_bytes[link].push_back(tile[link][positions[i]]);
    pending_other[link].push_back(tile_other[link][positions[i]]);
    pending_either[link].push_back(tile_either[link][positions[i]]);
    pending_unknown[link].push_back(tile_unknown[link][positions[i]]);
    if (pending_positions[link].size() > 8)
      model_release(link, 8, 0, tag);
  end
  if (last) begin
    if (pending_positions[link].size() > 0 || !list_has_word[link])
      model_release(link, pending_positions[link].size(), 1, tag);
    cursor[link] = '0;
    list_has_word[link] = 0;
  end
endfunction

// A lane whose byte a reset may have left unwritten matches either value, or any if neither is known.
function automatic bit word_matches(expected_word_t entry, logic [72:0] seen);
  logic [72:0] wanted = entry.word;
  for (int lane = 0; lane < 8; lane++)
    if (entry.unknown[lane] || (entry.either[lane] && seen[8*lane +: 8] === entry.other[8*lane +: 8]))
      wanted[8*lane +: 8] = seen[8*lane +: 8];
  return seen === wanted;
endfunction

// Compares one link word that left the unit; returns its latency in cycles.
function automatic longint model_check_word(int link, logic [72:0] seen, longint when);
  expected_word_t entry;
  if (expected[link].size() == 0) begin
    fail($sformatf("link %0d: unexpected word %019h", link, seen));
    return 0;
  end
  entry = expected[link][0];
  expected[link].delete(0);
  for (int lane = 0; lane < 8; lane++)
    if (entry.either[lane]) begin
      uncertain_bytes_read++;
      uncertain_bytes_old += seen[8*lane +: 8] === entry.other[8*lane +: 8] ? 1 : 0;
    end
  if (!word_matches(entry, seen))
    fail($sformatf("link %0d: word %019h, expected %019h (last %0d, lanes %02h%s)",
                   link, seen, entry.word, entry.word[72], entry.word[71:64],
                   entry.either != 0 || entry.unknown != 0 ?
                   $sformatf(", lanes %02h may also hold %016h, lanes %02h any byte", entry.either, entry.other,
                             entry.unknown) : ""));
  delivered[link].time_ps = now_ps();
  delivered[link].lists += entry.word[72] ? 1 : 0;
  for (int lane = 0; lane < 8; lane++)
    delivered[link].activations += entry.word[64 + lane] ? 1 : 0;
  delivered[link].replays += entry.replays;
  history[link].push_back(delivered[link]);
  if (history[link].size() > 4096)
    history[link].delete(0);
  return when - entry.released;
endfunction

function automatic void tile_write(int link, int position, logic [7:0] value);
  tile[link][position] = value;
  tile_known[link][position] = 1;
  tile_either[link][position] = 0;
  tile_unknown[link][position] = 0;
endfunction

// Writes the 16 bytes of one fill beat and keeps what they replaced, in case a reset cuts the write
function automatic void tile_write_beat(int link, int position, logic [127:0] data, longint taken);
  fill_record_t record;
  record.taken = taken;
  record.position = position;
  record.old_exact = 1;
  for (int i = 0; i < 16; i++) begin
    record.old_bytes[8*i +: 8] = tile[link][position + i];
    record.old_exact &= tile_known[link][position + i] && !tile_either[link][position + i] &&
                        !tile_unknown[link][position + i];
    tile_write(link, position + i, data[8*i +: 8]);
  end
  recent_fills[link].push_back(record);
  if (recent_fills[link].size() > 64)
    recent_fills[link].delete(0);
endfunction

// Beats written from cycle from_cycle on may or may not have been written. A byte keeps both values
// where it had one exact value before, and any value where it had more.
function automatic void tile_uncertain_since(int link, longint from_cycle);
  int position;
  foreach (recent_fills[link][r])
    if (recent_fills[link][r].taken >= from_cycle)
      for (int i = 0; i < 16; i++) begin
        position = recent_fills[link][r].position + i;
        if (recent_fills[link][r].old_exact && !tile_either[link][position] && !tile_unknown[link][position]) begin
          tile_other[link][position] = recent_fills[link][r].old_bytes[8*i +: 8];
          tile_either[link][position] = tile_other[link][position] !== tile[link][position];
        end else
          tile_unknown[link][position] = 1;
      end
  recent_fills[link].delete();
endfunction

// Snapshot registers

function automatic int unsigned counter_field(counters_t value, int address);
  case (address)
    0: return value.lists;
    1: return value.activations;
    default: return value.replays;
  endcase
endfunction

function automatic counters_t counters_at(int link, bit before_reset, longint time_ps);
  counters_t value = '0;
  if (before_reset) begin
    foreach (previous_history[link][i])
      if (previous_history[link][i].time_ps <= time_ps)
        value = previous_history[link][i];
  end else
    foreach (history[link][i])
      if (history[link][i].time_ps <= time_ps)
        value = history[link][i];
  return value;
endfunction

// Saves the counters that a core reset clears; reads soon after it may still return them.
function automatic void snapshot_core_reset(int link, bit start_known);
  previous_history[link] = history[link];
  // Words in flight when the reset came were counted by the slice, but never seen at the link
  previous_final[link] = released[link];
  previous_known = start_known;
endfunction

// A read returns a value the counter held at most 16 ring cycles before it, or just after a core
// reset the value from before it. Within 16 ring cycles after a ring reset ends it returns 0 or a
// value held after that end, so there the window starts at the end and a value from before the
// core reset counts only if the core reset began at about that end or later. Only words seen at
// the link bound the count from below, and upper bounds the count from above.
function automatic void check_snapshot(int link, int address, int unsigned value,
                                       longint entry_ps, int unsigned upper, string what);
  longint age_ps = longint'(16.0 * RING_PERIOD_NS * 1000.0);
  longint margin_ps = longint'(2.0 * clk_period_ns * 1000.0);
  longint window_ps = entry_ps - age_ps - margin_ps;
  longint settle_ps = core_reset_end_ps + age_ps + margin_ps;
  bit after_ring_reset = entry_ps <= ring_reset_end_ps + age_ps;
  bit previous_allowed = !after_ring_reset || core_reset_start_ps + 4 * margin_ps > ring_reset_end_ps;
  int unsigned lower = 0;
  int unsigned previous_lower;
  bit ok = 0;
  if (after_ring_reset) begin
    reads_after_ring_reset++;
    zeros_after_ring_reset += value == 0 ? 1 : 0;
    if (window_ps < ring_reset_end_ps - margin_ps)
      window_ps = ring_reset_end_ps - margin_ps;
  end
  if (window_ps >= core_reset_start_ps)
    lower = counter_field(counters_at(link, 0, window_ps), address);
  if (lower <= value && value <= upper)
    ok = 1;
  // The window reaches back before the last core reset, or the reset has not settled yet
  if (!ok && previous_allowed &&
      (window_ps < core_reset_start_ps || core_reset_end_ps < core_reset_start_ps || entry_ps <= settle_ps)) begin
    if (!previous_known)
      ok = 1;
    previous_lower = counter_field(counters_at(link, 1, window_ps), address);
    if (previous_lower <= value && value <= counter_field(previous_final[link], address))
      ok = 1;
  end
  if (!ok && value == 0 && after_ring_reset) begin
    $display("note: %s read 0 within 16 ring cycles of a ring reset", what);
    ok = 1;
  end
  if (!ok && after_ring_reset)
    fail($sformatf("%s read %0d, expected 0 or %0d to %0d (message entered %0.1f ns after a ring reset ended at %0.1f ns, last core reset %0.1f to %0.1f ns)",
                   what, value, lower, upper, real'(entry_ps - ring_reset_end_ps) / 1000.0,
                   real'(ring_reset_end_ps) / 1000.0, real'(core_reset_start_ps) / 1000.0,
                   real'(core_reset_end_ps) / 1000.0));
  else if (!ok)
    fail($sformatf("%s read %0d, expected %0d to %0d (message entered at %0.1f ns, last core reset %0.1f to %0.1f ns)",
                   what, value, lower, upper, real'(entry_ps) / 1000.0, real'(core_reset_start_ps) / 1000.0,
                   real'(core_reset_end_ps) / 1000.0));
endfunction

// Ring messages

function automatic logic [47:0] ring_message(int hop, bit write, int address, logic [31:0] data);
  logic [47:0] message = '0;
  message[47:44] = 4'(hop);
  message[43] = write;
  message[40] = chance(50);
  message[39:32] = 8'(address);
  message[31:0] = data;
  return message;
endfunction

// A read of any register or just past them, or a write where the node allows one (scratch,
// or an unknown address). Writes to read-only registers are left out because their outcome is
// not specified.
function automatic logic [47:0] random_access(int hop, int scratch_address, int register_count);
  if (chance(30))
    return ring_message(hop, 1, chance(80) ? scratch_address : random_range(register_count, 255), $urandom);
  return ring_message(hop, 0, random_range(0, register_count), $urandom);
endfunction

// Result of a node that performs a message, for a register it knows or not
function automatic logic [47:0] ring_performed(logic [47:0] message, bit known, logic [31:0] read_value);
  logic [47:0] result = message;
  result[42] = 1'b1;
  if (!known) begin
    result[41] = 1'b1;
    if (!message[43])
      result[31:0] = '0;
  end else if (!message[43])
    result[31:0] = read_value;
  return result;
endfunction
