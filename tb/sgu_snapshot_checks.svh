// Age of the counter copies read over the ring (include after sgu_bench.svh)

typedef struct {
  real         reach_ns;
  bit          known;
  int unsigned lists;
  int unsigned activations;
} copy_count_t;

copy_count_t copy_counts [MODEL_LINKS][$];
int unsigned copy_lists [MODEL_LINKS];
int unsigned copy_activations [MODEL_LINKS];
bit          copy_straight [MODEL_LINKS];
bit          copy_trimmed [MODEL_LINKS];
real         copy_reset_end_ns = -1.0;
int          copy_reads_checked = 0;
real         copy_least_margin_ns = 1.0e9;

// Counts at the link pins
// A count can be in the slice's counter from the first cycle of the word on the slice's act_* pins.
// At the top that cycle is only known while the collector passes words straight through: its FIFO
// was empty since the last cycle without a word, and every word since then was popped at once.
task automatic copy_age_sample(logic [LINKS-1:0] valid, logic [73*LINKS-1:0] data, logic [LINKS-1:0] ready);
  copy_count_t entry;
  logic [72:0] word;
  if (rst_n !== 1'b1) begin
    for (int k = 0; k < LINKS; k++) begin
      copy_counts[k].delete();
      copy_lists[k] = 0;
      copy_activations[k] = 0;
      copy_straight[k] = 0;
      copy_trimmed[k] = 0;
    end
    copy_reset_end_ns = -1.0;
    return;
  end
  if (copy_reset_end_ns < 0.0)
    copy_reset_end_ns = $realtime;
  for (int k = 0; k < LINKS; k++) begin
    word = data[73*k +: 73];
    if (valid[k] === 1'b1 && ready[k] === 1'b1) begin
      copy_lists[k] += word[72] ? 1 : 0;
      for (int lane = 0; lane < 8; lane++)
        copy_activations[k] += word[64 + lane] ? 1 : 0;
      entry.reach_ns = $realtime - (LINKS > 1 ? 2.0 : 1.0) * clk_period_ns;
      entry.known = LINKS == 1 || copy_straight[k];
      entry.lists = copy_lists[k];
      entry.activations = copy_activations[k];
      copy_counts[k].push_back(entry);
      if (copy_counts[k].size() > 4096) begin
        copy_counts[k].delete(0);
        copy_trimmed[k] = 1;
      end
    end
    copy_straight[k] = valid[k] !== 1'b1 || (copy_straight[k] && ready[k] === 1'b1);
  end
endtask

// Registers between a slice's ring_out and the unit's ring_out. The south row is followed by the
// controller's second visit, whose depth is not specified, so it counts as none.
function automatic int copy_registers_after(int link);
  if (LINKS == 1)
    return 0;
  return 2 * (3 - link % 4) + 1 + (link < 4 ? 8 : 0);
endfunction

// Newest copy
// The specification bounds a copy's age from above only, so the lower bound here is ours. A copy
// crosses by a request and acknowledge handshake. Its acknowledge passes a two-flop synchronizer
// into ring_clk, and the ring side may load the copy only on the synchronized acknowledge, so it
// loads it at least two ring periods after it was taken. A node reads the copy as it stood after
// the edge that took the message, one ring cycle before its ring_out register. The count must
// therefore have been reached four ring periods before the message leaves, and one more for each
// register after the node. REPLAYS is left out, because a replay is counted before its word
// reaches the link.
function automatic void copy_age_check(int link, int address, int unsigned value);
  real bound_ns;
  int found = -1;
  if (link >= LINKS || address > 1 || value == 0)
    return;
  if (copy_reset_end_ns < 0.0 || $realtime < copy_reset_end_ns + 20.0 * RING_PERIOD_NS)
    return;
  for (int i = copy_counts[link].size() - 1; i >= 0; i--) begin
    if ((address == 0 ? copy_counts[link][i].lists : copy_counts[link][i].activations) < value)
      break;
    found = i;
  end
  if (found < 0 || (found == 0 && copy_trimmed[link]) || !copy_counts[link][found].known)
    return;
  bound_ns = $realtime - RING_PERIOD_NS * real'(4 + copy_registers_after(link));
  copy_reads_checked++;
  if (bound_ns - copy_counts[link][found].reach_ns < copy_least_margin_ns)
    copy_least_margin_ns = bound_ns - copy_counts[link][found].reach_ns;
  if (copy_counts[link][found].reach_ns > bound_ns)
    fail($sformatf("slice %0d register %0d read %0d, a count first reached at %0.3f ns, after %0.3f ns, the newest that the handshake can copy",
                   link, address, value, copy_counts[link][found].reach_ns, bound_ns));
endfunction

// Reads of ACTIVATIONS while dense lists keep the counters moving
// The gaps are random so that the reads of each slice fall in every phase of its handshake. With
// reads of four slices in a fixed order, a slice could meet its fresh copies never.
task automatic copy_age_reads(int first_hop, int last_hop, int rounds);
  traffic_kind = DENSE;
  traffic_on = 1;
  ring_gap_percent = 30;
  wait_cycles(200);
  for (int round = 0; round < rounds; round++)
    for (int hop = first_hop; hop <= last_hop; hop++)
      ring_send(hop, 0, 1, $urandom);
  wait_ring_drained();
  ring_gap_percent = 0;
  traffic_on = 0;
  wait_drained(8);
  $display("copy age: %0d reads checked, the newest count %0.3f ns before its bound", copy_reads_checked,
           copy_least_margin_ns);
endtask
