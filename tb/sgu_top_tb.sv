`timescale 1ns/1ps
// Self-checking testbench of sgu_top against the interface specification
module sgu_top_tb;

  localparam int LINKS = 8;
  `include "sgu_bench.svh"
  `include "sgu_cases.svh"
  `include "sgu_snapshot_checks.svh"

  localparam longint READY_DEADLINE = 9;
  localparam longint LATENCY_LIMIT = 17;

  // List kinds
  localparam int DENSE = 0;
  localparam int RANDOM = 1;
  localparam int MIXED = 2;
  localparam int CONFLICT = 3;

  typedef struct packed {
    logic [255:0] data;
    logic         format;
    logic         last;
    int           generation;
  } beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [7:0]   mask;
    logic         last;
    logic         first;
    int           generation;
  } fill_beat_t;

  // Pins of the clk side, for the scan isolation check
  typedef struct packed {
    logic         rst_n;
    logic         idx_tvalid;
    logic [255:0] idx_tdata;
    logic [2:0]   idx_tdest;
    logic         idx_tlast;
    logic         idx_tuser;
    logic         fill_tvalid;
    logic [127:0] fill_tdata;
    logic [7:0]   fill_tdest;
    logic         fill_tlast;
    logic [7:0]   act_ready;
  } core_inputs_t;

  typedef struct packed {
    logic         idx_tready;
    logic         fill_tready;
    logic [7:0]   act_valid;
    logic [583:0] act_data;
    logic [75:0]  scan_out;
  } core_outputs_t;

  // Scan bits 8k+7 and 75 shift on ring_clk
  localparam logic [75:0] CLK_CHAINS = ~76'h800_8080_8080_8080_8080;

  typedef struct packed {
    logic [47:0] message;
    longint      entry_edge;
    longint      entry_ps;
    int          snapshot_link;
    int          snapshot_address;
    bit          control_write;
  } ring_expect_t;

  // Pins
  logic         clk = 0;
  logic         rst_n = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic         idx_tvalid = 0;
  logic         idx_tready;
  logic [255:0] idx_tdata = '0;
  logic [2:0]   idx_tdest = '0;
  logic         idx_tlast = 0;
  logic         idx_tuser = 0;
  logic         fill_tvalid = 0;
  logic         fill_tready;
  logic [127:0] fill_tdata = '0;
  logic [7:0]   fill_tdest = '0;
  logic         fill_tlast = 0;
  logic [7:0]   act_valid;
  logic [583:0] act_data;
  logic [7:0]   act_ready = '1;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [75:0]  scan_in = '0;
  logic [75:0]  scan_out;

  sgu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .idx_tvalid    (idx_tvalid),
    .idx_tready    (idx_tready),
    .idx_tdata     (idx_tdata),
    .idx_tdest     (idx_tdest),
    .idx_tlast     (idx_tlast),
    .idx_tuser     (idx_tuser),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (fill_tready),
    .fill_tdata    (fill_tdata),
    .fill_tdest    (fill_tdest),
    .fill_tlast    (fill_tlast),
    .act_valid     (act_valid),
    .act_data      (act_data),
    .act_ready     (act_ready),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state

  longint      cycle_limit = 200000;
  bit          checks_armed = 0;
  bit          checks_on = 0;
  bit          ring_checks_on = 0;
  bit          random_inputs = 0;
  bit          replays_exact = 0;
  bit          idle_checking = 0;
  int          liveness_limit = 0;
  int          index_low_run = 0;
  bit          fill_in_tile_before = 0;
  longint      first_offer_before = -1;
  longint      enabled_offer_before = -1;
  bit          flush_index_on_reset = 0;
  bit          ring_rst_driven = 0;

  beat_t       index_queue [LINKS][$];
  int          stream_order [$];
  bit          ordered_stream = 0;
  int          index_idle_percent = 0;
  longint      last_accept [LINKS];
  int          index_offer = -1;
  int          round_robin = 0;
  int          list_generation [LINKS];
  bit          list_open [LINKS];
  longint      words_since_reset [LINKS];
  int          open_list_words [LINKS];
  int          list_words [LINKS][$];
  longint      index_beats_accepted = 0;
  longint      last_index_accept_edge = 0;

  fill_beat_t  fill_queue [$];
  int          fill_offer = -1;
  int          fill_count = 0;
  bit          fill_in_tile = 0;
  logic [7:0]  fill_tile_mask = '0;
  longint      first_offer_edge = -1;
  longint      enabled_offer_edge = -1;
  bit          first_offer_index_low = 0;
  longint      first_take_delay = -1;
  bit          first_take_index_low = 0;
  longint      fence_clear_edge = -1;
  bit          first_take_late = 0;
  int          first_takes_bounded = 0;
  int          first_takes_at_bound = 0;
  int          index_rises_checked = 0;
  int          index_rises_skipped [string];
  longint      last_beat_edge = -1;
  int          last_beat_column = 0;
  int          tiles_started = 0;
  int          tiles_done = 0;
  int          tile_generation = 0;
  longint      fill_beats_accepted = 0;

  int          ready_percent [LINKS];
  bit          ready_hold_low = 0;
  logic [72:0] held_word [LINKS];
  bit          held [LINKS];
  longint      rate_activations = 0;
  bit          rate_counting = 0;

  int          core_reset_left = 0;
  bit          rst_previous = 0;
  bit          rst_driven_low = 0;
  longint      reset_drive_start = -1;
  longint      core_reset_count = 0;
  longint      reset_start_edge = -1;
  longint      reset_end_edge = -1;
  longint      ports_known_from = 0;
  longint      flush_edge = -1;
  longint      core_flushes = 0;
  longint      index_beats_dropped = 0;
  longint      reset_fill_position = -1;
  bit          reset_ready_seen_index = 0;
  bit          reset_ready_seen_fill = 0;
  bit          reset_index_accepted = 0;
  longint      reset_offer_edge = -1;

  bit          enable_settled = 0;
  longint      stop_from = -1;
  bit          settle_request = 0;
  bit          settle_after_ring_reset = 0;
  bit          late_ready_reported = 0;
  longint      settle_at = -1;

  // Enable as a first beat's offer counts it: 2 enabled, 1 stopping or not known, 0 stopped
  localparam int ENABLE_STOP_CYCLES = 6;
  longint      enable_write_ps [$];
  bit          enable_write_values [$];
  int          enable_state = 1;
  bit          enable_change_pending = 0;
  bit          enable_change_value = 0;
  longint      enable_write_edge = -1;
  real         enable_write_lead_ns = 0.0;
  longint      disable_write_edge = -1;
  longint      disable_landed_edge = -1;
  bit          enable_holds = 1;
  bit          enable_lands_at_reset_end = 1;
  longint      enable_release_from = -1;
  longint      first_take_edge = -1;
  longint      first_take_bound = -1;
  bit          fill_through_reset = 0;

  logic [31:0] control_register = 1;
  logic [31:0] controller_scratch = 0;
  logic [31:0] slice_scratch [LINKS];
  logic [47:0] ring_queue [$];
  int          ring_gap_percent = 0;
  ring_expect_t ring_expected [$];
  longint      ring_latency = -1;
  int          ring_reset_left = 0;
  bit          ring_rst_previous = 0;
  longint      ring_take_from = 0;
  longint      ring_reset_count = 0;
  bit          ring_junk = 0;
  longint      ring_messages_checked = 0;

  int          busy_class [LINKS];
  longint      busy_since [LINKS];
  int          busy_reads_after_ring_reset = 0;
  int          busy_zeros_after_ring_reset = 0;

  bit            burst_watch = 0;
  int            burst_words [LINKS];
  longint        burst_first [LINKS];
  longint        burst_last [LINKS];

  bit            busy_watch = 0;
  longint        busy_previous [LINKS];
  int            busy_words = 0;
  int            busy_bound_words = 0;

  bit            recording = 0;
  int            rerun_pass = 0;
  int            rerun_index = 0;
  int            rerun_mismatches = 0;
  core_inputs_t  recorded_inputs [$];
  core_outputs_t reference_outputs [$];

  // Clocks

  initial begin
    read_plusargs();
    for (int k = 0; k < LINKS; k++) begin
      last_accept[k] = -100;
      words_since_reset[k] = 0;
      open_list_words[k] = 0;
      list_generation[k] = 0;
      list_open[k] = 0;
      ready_percent[k] = 100;
      held[k] = 0;
      held_word[k] = '0;
      slice_scratch[k] = '0;
      busy_class[k] = 2;
      busy_since[k] = 0;
      model_clear(k);
      for (int p = 0; p < POSITIONS; p++) begin
        tile[k][p] = '0;
        tile_known[k][p] = 0;
      end
    end
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(real'(random_range(0, 9999)) / 1000.0);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    run_test();
  end

  // Core side, one clocked block so that every edge is handled in a fixed order

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      show_state();
      $display("BENCH FAIL");
      $finish;
    end
    if (rerun_pass != 0)
      rerun_step();
    if (rerun_pass == 0) begin
      note_core_reset();
      fill_in_tile_before = fill_in_tile;
      sample_enable();
      sample_fill_offer();
      first_offer_before = first_offer_edge;
      enabled_offer_before = enabled_offer_edge;
      sample_links();
      copy_age_sample(act_valid, act_data, act_ready);
      sample_fill();
      sample_index();
      sample_fence();
      check_streams();
      flush_core_reset();
      if (recording)
        recorded_inputs.push_back(sampled_inputs());
      drive_core_reset();
      if (random_inputs)
        drive_random_inputs();
      else begin
        drive_index();
        drive_fill();
        drive_links();
      end
      scan_in <= 76'({$urandom, $urandom, $urandom});
    end
  end

  // Junk on every input, to leave the unit in a random state before a reset
  task automatic drive_random_inputs();
    idx_tvalid <= chance(50);
    idx_tdata <= {8{$urandom}};
    idx_tdest <= 3'($urandom);
    idx_tlast <= chance(50);
    idx_tuser <= chance(50);
    fill_tvalid <= chance(50);
    fill_tdata <= {4{$urandom}};
    fill_tdest <= 8'($urandom);
    fill_tlast <= chance(10);
    act_ready <= 8'($urandom);
  endtask

  task automatic show_state();
    $display("state: idx_tready %0d fill_tready %0d act_valid %b, fill queue %0d (offered %0d, in tile %0d), tiles started %0d done %0d of %0d",
             idx_tready, fill_tready, act_valid, fill_queue.size(), fill_offer, fill_in_tile, tiles_started, tiles_done,
             tile_generation);
    for (int k = 0; k < LINKS; k++)
      $display("state: slice %0d: %0d beats queued (generation %0d), %0d words expected, list open %0d", k,
               index_queue[k].size(), index_queue[k].size() > 0 ? index_queue[k][0].generation : -1,
               expected[k].size(), list_open[k]);
    $display("state: ring queue %0d, ring expected %0d", ring_queue.size(), ring_expected.size());
  endtask

  // Link monitors

  // Up to cycle t+3 of a core reset a link works as usual, so a word taken then is checked in order
  // like any other, and a held word must stay.
  task automatic sample_links();
    longint latency;
    logic [72:0] word;
    for (int k = 0; k < LINKS; k++) begin
      word = act_data[73*k +: 73];
      if (!checks_on || cycle < ports_known_from)
        continue;
      if (core_ports_closed()) begin
        if (act_valid[k] !== 1'b0)
          fail($sformatf("link %0d: act_valid high in cycle %s of a core reset", k, reset_cycle_name()));
        held[k] = 0;
        continue;
      end

      if (held[k] && (act_valid[k] !== 1'b1 || word !== held_word[k]))
        fail($sformatf("link %0d: word %019h not held while act_ready was low", k, held_word[k]));
      held[k] = act_valid[k] && !act_ready[k];
      held_word[k] = word;
      if (act_valid[k] === 1'b1 && act_ready[k]) begin
        if (case_mode)
          case_check_word(k, word);
        latency = model_check_word(k, word, cycle);
        if (word[72] && list_words[k].size() > 0)
          list_words[k].delete(0);
        if (measure_latency) begin
          $display("latency link %0d: %0d cycles", k, latency);
          if (latency > worst_latency)
            worst_latency = latency;
        end
        if (case_timed)
          check_timed_word(k, latency);
        if (rate_counting)
          for (int lane = 0; lane < 8; lane++)
            rate_activations += word[64 + lane] ? 1 : 0;
        if (burst_watch) begin
          if (burst_words[k] == 0)
            burst_first[k] = cycle;
          burst_last[k] = cycle;
          burst_words[k]++;
        end
        if (busy_watch)
          check_busy_word(k, latency);
      end
    end
  endtask

  task automatic drive_links();
    logic [7:0] ready;
    for (int k = 0; k < LINKS; k++)
      ready[k] = !ready_hold_low && chance(ready_percent[k]);
    act_ready <= ready;
  endtask

  // Fill driver and monitor

  // CONTROL lands one ring cycle after its message is taken, and the cycle after the clk cycle in
  // which it lands is the first with the new value. A write of 0 stops the streams within
  // ENABLE_STOP_CYCLES, and until then an offer may count or not.
  task automatic sample_enable();
    if (enable_change_pending) begin
      enable_change_pending = 0;
      if (enable_change_value) begin
        // A beat that waited through the stop counts as first offered from here
        if (enable_state == 0) begin
          first_offer_edge = -1;
          enabled_offer_edge = -1;
          fence_clear_edge = -1;
          first_take_late = 0;
        end
        enable_state = 2;
        stop_from = -1;
        if (enable_holds && enable_release_from < 0) begin
          enable_release_from = cycle;
          if (disable_landed_edge >= 0 && disable_landed_edge + ENABLE_STOP_CYCLES + 1 > cycle)
            enable_release_from = disable_landed_edge + ENABLE_STOP_CYCLES + 1;
        end
      end else begin
        enable_state = 1;
        disable_write_edge = cycle - 1;
        disable_landed_edge = cycle - 1;
        stop_from = disable_write_edge + ENABLE_STOP_CYCLES;
        enable_holds = 1;
        enable_release_from = -1;
      end
    end
    if (enable_state == 1 && disable_write_edge >= 0 && cycle > disable_write_edge + ENABLE_STOP_CYCLES)
      enable_state = 0;
    if (enable_write_ps.size() > 0 && now_ps() >= enable_write_ps[0]) begin
      enable_change_pending = 1;
      enable_change_value = enable_write_values[0];
      if (enable_change_value) begin
        enable_write_edge = cycle;
        enable_write_lead_ns = real'(now_ps() - enable_write_ps[0]) / 1000.0;
      end
      enable_write_ps.delete(0);
      enable_write_values.delete(0);
    end
  endtask

  // Offers count only outside the cycles in which a core reset holds the ports closed
  task automatic sample_fill_offer();
    // idx_tready in the cycle after the first offer
    if (first_offer_edge >= 0 && cycle == first_offer_edge + 1)
      first_offer_index_low = idx_tready === 1'b0;

    // The latest cycle holds only while the unit stays enabled
    if (enable_state != 2 && enabled_offer_edge >= 0) begin
      enabled_offer_edge = -1;
      fence_clear_edge = -1;
      first_take_late = 0;
    end

    if (!(checks_on && fill_tvalid && fill_offer >= 0))
      return;
    if (rst_n && reset_offer_edge < 0)
      reset_offer_edge = cycle;
    if (cycle < ports_known_from || core_ports_closed() || !fill_queue[0].first || enable_state == 0)
      return;

    // While the enable is stopping or not known, first_offer_edge is the earliest cycle in which
    // the unit may count the offer, and enabled_offer_edge the first in which it must.
    if (first_offer_edge < 0) begin
      first_offer_edge = cycle;
      first_offer_index_low = 0;
    end
    if (enabled_offer_edge < 0 && enable_state == 2)
      enabled_offer_edge = cycle;
  endtask

  task automatic sample_fill();
    fill_beat_t beat;
    if (!(fill_tvalid && fill_tready && checks_on) || cycle < ports_known_from)
      return;
    if (core_ports_closed()) begin
      fail($sformatf("fill beat accepted in cycle %s of a core reset", reset_cycle_name()));
      fill_offer = -1;
      return;
    end
    // Junk is offered only while the ports are closed
    if (fill_offer < 0)
      return;
    // The earliest offer bounds the take, since the unit may count it from there
    if (fill_offer >= 0 && fill_queue[0].first) begin
      if (first_offer_edge < 0 || cycle < first_offer_edge + (first_offer_index_low ? 2 : 3))
        fail($sformatf("first fill beat of a tile taken %0d cycles after it was first offered, before the %s",
                       first_offer_edge < 0 ? 0 : cycle - first_offer_edge,
                       first_offer_index_low ? "second, with idx_tready low in the cycle after the offer" : "third"));
      first_take_delay = first_offer_edge < 0 ? -1 : cycle - first_offer_edge;
      first_take_edge = cycle;
      first_take_index_low = first_offer_index_low;
      first_take_bound = -1;
      if (enabled_offer_edge >= 0) begin
        first_take_bound = first_take_deadline();
        first_takes_bounded++;
        if (fence_clear_edge >= 0 && cycle == first_take_deadline())
          first_takes_at_bound++;
      end
      first_offer_edge = -1;
      enabled_offer_edge = -1;
      fence_clear_edge = -1;
      first_take_late = 0;
    end
    beat = fill_queue[0];
    fill_queue.delete(0);
    fill_offer = -1;
    fill_beats_accepted++;
    if (!fill_in_tile) begin
      fill_in_tile = 1;
      fill_tile_mask = beat.mask;
      tiles_started = beat.generation;
    end else if (beat.mask != fill_tile_mask)
      fail("bench: tile beats with different masks");
    for (int k = 0; k < LINKS; k++)
      if (beat.mask[k])
        tile_write_beat(k, 16 * fill_count, beat.data, cycle);
    fill_count = (fill_count + 1) % 1024;
    if (beat.last) begin
      fill_count = 0;
      fill_in_tile = 0;
      tiles_done = beat.generation;
      last_beat_edge = cycle;
      last_beat_column = 0;
      for (int k = 0; k < LINKS; k++)
        if (beat.mask[k] && k % 4 > last_beat_column)
          last_beat_column = k % 4;
    end
  endtask

  // A slice owes a last word for every list it took until that word leaves on its link
  function automatic bit slice_owes_last(int slice);
    if (list_open[slice])
      return 1;
    foreach (expected[slice][i])
      if (expected[slice][i].word[72])
        return 1;
    return 0;
  endfunction

  // First cycle, from the one after the offer on, in which no named slice owes a last word. An
  // index beat can still be taken in the cycle after the offer, and none after it.
  task automatic sample_fence();
    if (enabled_offer_edge < 0 || fence_clear_edge >= 0 || cycle < enabled_offer_edge + 1 || fill_queue.size() == 0)
      return;
    for (int k = 0; k < LINKS; k++)
      if (fill_queue[0].mask[k] && slice_owes_last(k))
        return;
    fence_clear_edge = cycle;
  endtask

  // Latest cycle to take a waiting first beat
  function automatic longint first_take_deadline();
    longint deadline = enabled_offer_edge + 3;
    if (fence_clear_edge + 2 > deadline)
      deadline = fence_clear_edge + 2;
    if (reset_end_edge + READY_DEADLINE > deadline)
      deadline = reset_end_edge + READY_DEADLINE;
    return deadline;
  endfunction

  // Room in every index buffer is certain while at most 120 words are held beyond the last half
  // that the slice has surely read. Words of a list count as read once its last word has left.
  function automatic bit index_room_certain();
    longint unread;
    longint read;
    for (int k = 0; k < LINKS; k++) begin
      unread = open_list_words[k];
      foreach (list_words[k][i])
        unread += list_words[k][i];
      read = words_since_reset[k] - unread;
      if (words_since_reset[k] - 64 * (read / 64) > 120)
        return 0;
    end
    return 1;
  endfunction

  // The first beat of a tile waits until the named slices have no beat left of an older list.
  function automatic bit fill_may_start(fill_beat_t beat);
    for (int k = 0; k < LINKS; k++)
      if (beat.mask[k] && index_queue[k].size() > 0 && index_queue[k][0].generation < beat.generation)
        return 0;
    for (int k = 0; k < LINKS; k++)
      if (beat.mask[k] && list_open[k])
        return 0;
    return 1;
  endfunction

  task automatic drive_fill();
    logic [127:0] junk;
    // Junk while a core reset holds the ports closed, unless a tile is offered through the reset
    if (junk_in_reset() && !(fill_through_reset && fill_queue.size() > 0)) begin
      junk = {$urandom, $urandom, $urandom, $urandom};
      fill_offer = -1;
      fill_tvalid <= 1'b1;
      fill_tdata <= junk;
      fill_tdest <= 8'($urandom);
      fill_tlast <= chance(50);
      return;
    end
    if (fill_offer < 0 && fill_queue.size() > 0)
      if (!fill_queue[0].first || fill_may_start(fill_queue[0]))
        fill_offer = 0;
    if (fill_offer < 0) begin
      fill_tvalid <= 1'b0;
      return;
    end
    fill_tvalid <= 1'b1;
    fill_tdata <= fill_queue[0].data;
    fill_tdest <= fill_queue[0].mask;
    fill_tlast <= fill_queue[0].last;
  endtask

  // Index driver and monitor

  task automatic sample_index();
    beat_t beat;
    int slice;
    if (!(idx_tvalid && idx_tready && checks_on) || cycle < ports_known_from)
      return;
    if (core_ports_closed()) begin
      fail($sformatf("index beat accepted in cycle %s of a core reset", reset_cycle_name()));
      index_offer = -1;
      return;
    end
    if (index_offer < 0)
      return;
    slice = index_offer;
    index_offer = -1;
    if (cycle < last_accept[slice] + 4)
      fail($sformatf("bench: beats to slice %0d less than four cycles apart", slice));
    last_accept[slice] = cycle;
    last_index_accept_edge = cycle;
    beat = index_queue[slice][0];
    index_queue[slice].delete(0);
    if (ordered_stream)
      stream_order.delete(0);
    // Accepted in cycles t to t+3 of a core reset, so it is dropped with everything in flight
    if (reset_start_edge >= 0 && cycle <= reset_start_edge + 3) begin
      index_beats_dropped++;
      return;
    end
    words_since_reset[slice] += 4;
    open_list_words[slice] += 4;
    if (beat.last) begin
      list_words[slice].push_back(open_list_words[slice]);
      open_list_words[slice] = 0;
    end
    index_beats_accepted++;
    if (reset_end_edge >= 0 && cycle <= reset_end_edge + READY_DEADLINE)
      reset_index_accepted = 1;
    for (int w = 0; w < 4; w++)
      model_index_word(slice, beat.data[64*w +: 64], beat.format, beat.last && w == 3, cycle);
    list_open[slice] = !beat.last;
  endtask

  function automatic bit index_may_offer(int slice);
    if (index_queue[slice].size() == 0)
      return 0;
    if (cycle + 1 < last_accept[slice] + 4)
      return 0;
    // A list for a new tile waits until the tile's first beat is accepted
    if (index_queue[slice][0].generation > tiles_started)
      return 0;
    return 1;
  endfunction

  task automatic drive_index();
    int slice;
    if (junk_in_reset()) begin
      index_offer = -1;
      idx_tvalid <= 1'b1;
      idx_tdata <= {8{$urandom}};
      idx_tdest <= 3'($urandom);
      idx_tlast <= chance(50);
      idx_tuser <= chance(50);
      return;
    end
    if (index_offer < 0 && !chance(index_idle_percent)) begin
      if (ordered_stream) begin
        if (stream_order.size() > 0 && index_may_offer(stream_order[0]))
          index_offer = stream_order[0];
      end else
        for (int i = 0; i < LINKS; i++) begin
          slice = (round_robin + i) % LINKS;
          if (index_may_offer(slice)) begin
            index_offer = slice;
            round_robin = (slice + 1) % LINKS;
            break;
          end
        end
    end
    if (index_offer < 0) begin
      idx_tvalid <= 1'b0;
      return;
    end
    idx_tvalid <= 1'b1;
    idx_tdata <= index_queue[index_offer][0].data;
    idx_tdest <= 3'(index_offer);
    idx_tlast <= index_queue[index_offer][0].last;
    idx_tuser <= index_queue[index_offer][0].format;
  endtask

  // Stream checks: reset, stream enable, fence and the fill rate within a tile

  task automatic check_streams();
    if (!checks_on)
      return;
    if (settle_request) begin
      settle_request = 0;
      settle_at = cycle + 10;
    end
    if (settle_at >= 0 && cycle >= settle_at) begin
      settle_at = -1;
      enable_settled = 1;
      if (enable_state == 1 && disable_write_edge < 0)
        enable_state = 2;
    end
    if (cycle < ports_known_from)
      return;
    if (core_ports_closed()) begin
      if (idx_tready !== 1'b0)
        fail($sformatf("idx_tready high in cycle %s of a core reset", reset_cycle_name()));
      if (fill_tready !== 1'b0)
        fail($sformatf("fill_tready high in cycle %s of a core reset", reset_cycle_name()));
      return;
    end
    if (stop_from >= 0 && cycle >= stop_from && (idx_tready !== 1'b0 || fill_tready !== 1'b0))
      fail($sformatf("idx_tready %b and fill_tready %b in cycle w+%0d, CONTROL.enable written to 0 in cycle w",
                     idx_tready, fill_tready, cycle - disable_write_edge));
    if (fill_in_tile_before && idx_tready !== 1'b0)
      fail("idx_tready high while a tile is being filled");
    // The last beat reaches the slice in column c no sooner than c + 1 cycles after it is taken, and
    // its write there is complete three cycles later.
    if (last_beat_edge >= 0 && cycle > last_beat_edge && cycle <= last_beat_edge + 3 + last_beat_column &&
        idx_tready !== 1'b0)
      fail($sformatf("idx_tready high %0d cycles after a tile's last fill beat was taken, before its write in column %0d",
                     cycle - last_beat_edge, last_beat_column));
    // Only the other idx_tready rules may hold the stream once that write is complete
    if (last_beat_edge >= 0 && cycle == last_beat_edge + 4 + last_beat_column)
      check_index_rise();
    // An index beat may still be taken in the cycle after the first offer
    if (enabled_offer_before >= 0 && cycle >= enabled_offer_before + 2 && idx_tready !== 1'b0)
      fail("idx_tready high while a tile's first fill beat waits");
    if (enabled_offer_edge >= 0 && fence_clear_edge >= 0 && enable_state == 2 && !first_take_late &&
        cycle >= first_take_deadline()) begin
      first_take_late = 1;
      fail($sformatf("first fill beat of a tile not taken %0d cycles after its offer, %0d after the named slices' last list ended",
                     cycle - enabled_offer_edge, cycle - fence_clear_edge));
    end
    if (!fill_in_tile_before && first_offer_before < 0 && fill_tready !== 1'b0)
      fail("fill_tready high between tiles with no first beat offered");
    if (fill_in_tile_before && fill_tvalid && fill_offer >= 0 && fill_tready !== 1'b1 && enable_settled && stop_from < 0)
      fail("fill stream stalled within a tile");
    if (liveness_limit > 0 && idx_tvalid && index_offer >= 0 && !fill_in_tile_before && first_offer_before < 0 &&
        enable_settled && stop_from < 0) begin
      index_low_run = idx_tready === 1'b1 ? 0 : index_low_run + 1;
      if (index_low_run == liveness_limit)
        fail($sformatf("idx_tready low for %0d cycles with beats waiting, while only the ring is in reset", liveness_limit));
    end else
      index_low_run = 0;
    if (idle_checking) begin
      if (act_valid !== '0)
        fail("a link is valid on an idle unit");
      if (idx_tready !== 1'b1)
        fail("idx_tready low on an idle, enabled unit");
    end
    if (reset_end_edge >= 0 && cycle > reset_end_edge + READY_DEADLINE && !late_ready_reported &&
        !reset_ready_seen_index && idx_tready === 1'b1 && stop_from < 0) begin
      late_ready_reported = 1;
      $display("note: idx_tready first high %0d cycles after rst_n rose%s", cycle - reset_end_edge,
               ring_rst_previous ? "" : ", the ring still in reset");
    end
    if (reset_end_edge >= 0 && cycle > reset_end_edge && cycle <= reset_end_edge + READY_DEADLINE) begin
      reset_ready_seen_index |= idx_tready === 1'b1;
      reset_ready_seen_fill |= fill_tready === 1'b1;
      // A fill beat offered before the deadline may hold idx_tready low. A first beat offered three cycles
      // before it must have seen fill_tready, unless a list may still hold the fence.
      if (cycle == reset_end_edge + READY_DEADLINE && enable_settled && stop_from < 0) begin
        if (!reset_ready_seen_index && !(reset_offer_edge >= 0 && reset_offer_edge < cycle))
          fail($sformatf("idx_tready still low %0d cycles after rst_n rose", READY_DEADLINE - 1));
        if (!reset_ready_seen_fill && !reset_index_accepted && first_offer_before >= 0 && first_offer_before + 3 <= cycle)
          fail($sformatf("fill_tready still low %0d cycles after rst_n rose, with a first beat offered %0d cycles before",
                         READY_DEADLINE - 1, cycle - first_offer_before));
      end
    end
    // After a write of 1 the enable may hold the streams for a time that is not specified. Both
    // streams follow it alike, so the hold is over once either is seen high.
    if (enable_holds && enable_release_from >= 0 && cycle >= enable_release_from &&
        (idx_tready === 1'b1 || fill_tready === 1'b1))
      enable_holds = 0;
    update_busy_classes();
  endtask

  // Skipped only where another idx_tready rule may hold the stream low
  task automatic check_index_rise();
    string held_by = "";
    if (fill_in_tile_before)
      held_by = "next tile";
    else if (first_offer_before >= 0 && first_offer_before < cycle - 1)
      held_by = "next first beat";
    else if (enable_holds)
      held_by = "enable";
    else if (cycle < reset_end_edge + READY_DEADLINE)
      held_by = "core reset";
    else if (!index_room_certain())
      held_by = "index room";
    if (held_by != "") begin
      if (index_rises_skipped.exists(held_by))
        index_rises_skipped[held_by]++;
      else
        index_rises_skipped[held_by] = 1;
      return;
    end
    index_rises_checked++;
    if (idx_tready !== 1'b1)
      fail($sformatf("idx_tready still low %0d cycles after a tile's last fill beat was taken, after its write in column %0d",
                     cycle - last_beat_edge, last_beat_column));
  endtask

  // Core reset

  // A core reset first sampled low in cycle t and high again in cycle r closes the readies and
  // the links from cycle t+4 through cycle r+3. Until then the ports work as usual.
  function automatic bit core_ports_closed();
    if (reset_start_edge < 0 || cycle < reset_start_edge + 4)
      return 0;
    return reset_end_edge < reset_start_edge || cycle <= reset_end_edge + 3;
  endfunction

  function automatic string reset_cycle_name();
    if (reset_end_edge > reset_start_edge)
      return $sformatf("r+%0d", cycle - reset_end_edge);
    return $sformatf("t+%0d", cycle - reset_start_edge);
  endfunction

  // The host keeps offering what it has up to cycle t+3, then junk while the ports are closed
  function automatic bit junk_in_reset();
    return rst_driven_low && cycle + 1 >= reset_drive_start + 4;
  endfunction

  task automatic note_core_reset();
    // At power-up the ports are unknown up to cycle t+3
    if (!rst_n && checks_armed && !checks_on) begin
      checks_on = 1;
      reset_start_edge = cycle;
      ports_known_from = cycle + 4;
      flush_edge = cycle + 3;
      rst_previous = 0;
      return;
    end
    if (!rst_n && rst_previous && checks_on) begin
      core_reset_count++;
      core_reset_start_ps = now_ps();
      reset_start_edge = cycle;
      flush_edge = cycle + 3;
    end
    if (rst_n && !rst_previous) begin
      core_reset_end_ps = now_ps();
      reset_end_edge = cycle;
      late_ready_reported = 0;
      reset_ready_seen_index = 0;
      reset_ready_seen_fill = 0;
      reset_index_accepted = 0;
    end
  endtask

  // Everything in flight in the core is dropped after cycle t+3. A fill beat accepted in cycles t
  // to t+3 may or may not have been written, and so may one still in flight, which in column c is
  // one accepted from cycle t-c on (its write would complete in cycle t+4 or later). Each byte of
  // such a beat is taken to hold either its new value or the one it replaced, until a later tile
  // writes it again.
  task automatic flush_core_reset();
    if (cycle == flush_edge) begin
      flush_edge = -1;
      core_flushes++;
      for (int k = 0; k < LINKS; k++) begin
        snapshot_core_reset(k, 1);
        model_clear(k);
        tile_uncertain_since(k, reset_start_edge - k % 4);
        list_open[k] = 0;
        words_since_reset[k] = 0;
        open_list_words[k] = 0;
        list_words[k].delete();
        held[k] = 0;
      end
      reset_fill_position = fill_in_tile ? 16 * fill_count : -1;
      fill_count = 0;
      fill_in_tile = 0;
      first_offer_edge = -1;
      enabled_offer_edge = -1;
      fence_clear_edge = -1;
      first_take_late = 0;
      reset_offer_edge = -1;
      last_beat_edge = -1;
      if (flush_index_on_reset) begin
        flush_index_on_reset = 0;
        for (int k = 0; k < LINKS; k++)
          index_queue[k].delete();
        stream_order.delete();
        index_offer = -1;
      end
      // The host starts its tile again after a reset
      fill_queue.delete();
      fill_offer = -1;
      tiles_done = tiles_started;
    end
    rst_previous = rst_n;
  endtask

  task automatic drive_core_reset();
    if (core_reset_left > 0) begin
      if (!rst_driven_low)
        reset_drive_start = cycle + 1;
      rst_driven_low = 1;
      rst_n <= 1'b0;
      core_reset_left--;
    end else begin
      rst_driven_low = 0;
      rst_n <= 1'b1;
    end
  endtask

  // Ring driver and monitor

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_checks_on) begin
      sample_ring_out();
      sample_ring_in();
      sample_ring_reset();
    end else if (!ring_rst_n && checks_armed) begin
      // CONTROL is defined once the ring's first reset is over
      ring_checks_on = 1;
      ring_rst_previous = 0;
      settle_after_ring_reset = 1;
    end
    if (settle_after_ring_reset && ring_rst_previous && ring_cycle >= ring_take_from) begin
      settle_after_ring_reset = 0;
      settle_request = 1;
    end
    drive_ring_reset();
    drive_ring_in();
  end

  task automatic sample_ring_out();
    ring_expect_t entry;
    if (!ring_checks_on)
      return;
    if (!ring_rst_previous) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high while ring_rst_n is low");
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid unknown");
      if (ring_expected.size() > 0 && ring_latency >= 0 && ring_expected[0].entry_edge + ring_latency <= ring_cycle) begin
        fail($sformatf("ring message %012h did not leave %0d ring cycles after it entered",
                       ring_expected[0].message, ring_latency));
        ring_expected.delete(0);
      end
      return;
    end
    if (ring_expected.size() == 0) begin
      fail($sformatf("unexpected ring message %012h", ring_out_data));
      return;
    end
    entry = ring_expected[0];
    ring_expected.delete(0);
    if (ring_latency < 0) begin
      ring_latency = ring_cycle - entry.entry_edge;
      $display("ring latency %0d ring cycles", ring_latency);
      if (ring_latency < 3 || ring_latency > 64)
        fail($sformatf("ring latency of %0d cycles", ring_latency));
    end else if (ring_cycle - entry.entry_edge != ring_latency)
      fail($sformatf("ring message left after %0d ring cycles, earlier ones after %0d",
                     ring_cycle - entry.entry_edge, ring_latency));
    ring_messages_checked++;
    if (entry.snapshot_link < 0) begin
      if (ring_out_data !== entry.message)
        fail($sformatf("ring message %012h, expected %012h", ring_out_data, entry.message));
    end else begin
      if (ring_out_data[47:32] !== entry.message[47:32])
        fail($sformatf("ring message %012h, expected %04h_xxxxxxxx", ring_out_data, entry.message[47:32]));
      copy_age_check(entry.snapshot_link, entry.snapshot_address, ring_out_data[31:0]);
      if (entry.snapshot_link < LINKS)
        check_snapshot(entry.snapshot_link, entry.snapshot_address, ring_out_data[31:0], entry.entry_ps,
                       entry.snapshot_address == 2 && !replays_exact ? 32'hffff_ffff :
                       counter_field(released[entry.snapshot_link], entry.snapshot_address),
                       $sformatf("slice %0d register %0d", entry.snapshot_link, entry.snapshot_address));
      else
        check_busy(ring_out_data[31:0], entry.entry_ps);
    end
    if (entry.control_write && entry.message[0])
      settle_request = 1;
  endtask

  // Builds the message that leaves the ring, as the nodes in ring order would change it.
  task automatic ring_enter(logic [47:0] message);
    ring_expect_t entry;
    logic [47:0] result = message;
    int hop = int'(message[47:44]);
    int address = int'(message[39:32]);
    int link;
    entry.entry_edge = ring_cycle;
    entry.entry_ps = now_ps();
    entry.snapshot_link = -1;
    entry.snapshot_address = address;
    entry.control_write = 0;
    if (!message[42]) begin
      if (hop >= 9)
        result[47:44] = 4'(hop - 9);
      else begin
        result[47:44] = 4'd0;
        if (hop == 0) begin
          case (address)
            0: begin
              result = ring_performed(result, 1, control_register);
              if (message[43]) begin
                control_register = {31'd0, message[0]};
                entry.control_write = 1;
                enable_write_ps.push_back(now_ps() + longint'(RING_PERIOD_NS * 1000.0));
                enable_write_values.push_back(message[0]);
                enable_settled = 0;
                settle_at = -1;
              end
            end
            1: begin
              result = ring_performed(result, 1, controller_scratch);
              if (message[43])
                controller_scratch = message[31:0];
            end
            2: begin
              result = ring_performed(result, 1, 0);
              entry.snapshot_link = LINKS;
            end
            default: result = ring_performed(result, 0, 0);
          endcase
        end else begin
          link = hop - 1;
          case (address)
            0, 1, 2: begin
              result = ring_performed(result, 1, 0);
              entry.snapshot_link = link;
            end
            3: begin
              result = ring_performed(result, 1, slice_scratch[link]);
              if (message[43])
                slice_scratch[link] = message[31:0];
            end
            default: result = ring_performed(result, 0, 0);
          endcase
        end
      end
    end
    entry.message = result;
    ring_expected.push_back(entry);
  endtask

  task automatic sample_ring_in();
    if (!(ring_in_valid && ring_checks_on))
      return;
    if (!ring_rst_n || !ring_rst_previous || ring_cycle < ring_take_from || ring_junk)
      return;
    ring_enter(ring_in_data);
    ring_queue.delete(0);
  endtask

  task automatic sample_ring_reset();
    if (!ring_rst_n && ring_rst_previous) begin
      ring_reset_count++;
      ring_expected.delete();
      controller_scratch = '0;
      for (int k = 0; k < LINKS; k++)
        slice_scratch[k] = '0;
      stop_from = -1;
      // A reset that finds CONTROL.enable at 1, with every write landed, must not stop the streams
      // at all. Otherwise it brings the register back to 1, and the bench lands that at its end.
      if (!enable_settled) begin
        settle_at = -1;
        settle_after_ring_reset = 1;
      end
      enable_lands_at_reset_end = !(control_register[0] && enable_write_ps.size() == 0 && !enable_change_pending);
      if (enable_lands_at_reset_end) begin
        enable_settled = 0;
        settle_at = -1;
        settle_after_ring_reset = 1;
        enable_write_ps.delete();
        enable_write_values.delete();
        enable_change_pending = 0;
        enable_state = 1;
        disable_write_edge = -1;
        enable_holds = 1;
        enable_release_from = -1;
      end
      control_register = 1;
    end
    if (ring_rst_n && !ring_rst_previous) begin
      ring_take_from = ring_cycle + 3;
      ring_reset_end_ps = now_ps();
      // CONTROL has held its reset value 1 since the reset began, so the end of the reset is the
      // latest edge at which it can have changed. It lands there like a write of 1.
      if (enable_lands_at_reset_end) begin
        enable_write_ps.push_back(now_ps());
        enable_write_values.push_back(1'b1);
      end
    end
    ring_rst_previous = ring_rst_n;
  endtask

  task automatic drive_ring_reset();
    ring_rst_driven = ring_reset_left == 0;
    if (ring_reset_left > 0) begin
      ring_rst_n <= 1'b0;
      ring_reset_left--;
    end else
      ring_rst_n <= 1'b1;
  endtask

  // A write that would show wherever it was wrongly taken
  function automatic logic [47:0] ring_junk_message();
    int hop = random_range(0, 8);
    return ring_message(hop, 1, hop == 0 ? 1 : 3, $urandom);
  endfunction

  task automatic drive_ring_in();
    // While the ring is in reset and in the three cycles after it, messages must be ignored
    if (!ring_rst_driven || !ring_rst_previous)
      ring_junk = 1;
    else
      ring_junk = ring_cycle + 1 < ring_take_from;
    if (ring_junk || random_inputs) begin
      ring_in_valid <= random_inputs ? chance(50) : 1'b1;
      ring_in_data <= ring_junk_message();
      return;
    end
    if (ring_queue.size() > 0 && !chance(ring_gap_percent)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_queue[0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 48'({$urandom, $urandom});
    end
  endtask

  // BUSY: 0 where a slice has had nothing outstanding, 1 where a list's last is queued deeper
  // than the collector could hold, over the whole window that a snapshot may come from.
  task automatic update_busy_classes();
    int class_now;
    bit deep;
    for (int k = 0; k < LINKS; k++) begin
      deep = 0;
      for (int i = 8; i < expected[k].size(); i++)
        deep |= expected[k][i].word[72];
      if (expected[k].size() == 0 && !list_open[k] && index_queue[k].size() == 0)
        class_now = 0;
      else if (deep)
        class_now = 1;
      else
        class_now = 2;
      if (class_now != busy_class[k]) begin
        busy_class[k] = class_now;
        busy_since[k] = now_ps();
      end
    end
  endtask

  // Within 16 ring cycles after a ring reset ends BUSY reads 0 or a value held after that end, so
  // there a bit is judged by its class from shortly before the end. The bench sees a list return
  // a cycle or two after the unit counts it, and eight cycles cover that.
  function automatic void check_busy(logic [31:0] value, longint entry_ps);
    longint window_ps = entry_ps - longint'(17.0 * RING_PERIOD_NS * 1000.0);
    longint release_ps = ring_reset_end_ps - longint'(8.0 * clk_period_ns * 1000.0);
    bit after_ring_reset = entry_ps <= ring_reset_end_ps + longint'(16.0 * RING_PERIOD_NS * 1000.0);
    logic [7:0] judged;
    logic [7:0] wanted;
    if (value[31:8] !== '0)
      fail($sformatf("BUSY read %08h, upper bits set", value));
    if (after_ring_reset) begin
      busy_reads_after_ring_reset++;
      if (value == 0) begin
        busy_zeros_after_ring_reset++;
        return;
      end
      if (window_ps < release_ps)
        window_ps = release_ps;
    end
    if (window_ps < core_reset_end_ps)
      return;
    judged = '0;
    wanted = '0;
    for (int k = 0; k < LINKS; k++)
      if (busy_class[k] != 2 && busy_since[k] <= window_ps) begin
        judged[k] = 1'b1;
        wanted[k] = busy_class[k][0];
      end
    if (after_ring_reset && (value[7:0] & judged) !== wanted)
      fail($sformatf("BUSY read %02h, message entered %0.1f ns after a ring reset ended at %0.1f ns, where bits %02h must read %02h",
                     value[7:0], real'(entry_ps - ring_reset_end_ps) / 1000.0, real'(ring_reset_end_ps) / 1000.0,
                     judged, wanted));
    else if (!after_ring_reset)
      for (int k = 0; k < LINKS; k++)
        if (judged[k] && value[k] !== wanted[k])
          fail($sformatf("BUSY bit %0d read %0d, expected %0d", k, value[k], busy_class[k]));
  endfunction

  // Case replay

  bit          case_mode = 0;
  logic [72:0] case_words [LINKS][$];
  logic [63:0]  case_tile_lines [2048];
  logic [271:0] case_beats [CASE_BEATS_MAX];
  logic [72:0]  case_link_words [CASE_WORDS_MAX];
  logic [31:0]  case_counts [9];

  // The first link word that a beat closes comes within the limit, and every further one that
  // the same word of the beat closes comes in the next cycle. The model tags each link word with
  // the cycle in which the beat that closed it was accepted.
  bit          case_timed = 0;
  longint      timed_tag [LINKS];
  longint      timed_cycle [LINKS];

  function automatic void check_timed_word(int link, longint latency);
    longint tag = cycle - latency;
    $display("timed word link %0d: %0d cycles after the beat that closed it", link, latency);
    if (tag == timed_tag[link] && cycle != timed_cycle[link] + 1)
      fail($sformatf("link %0d: link word %0d cycles after the one before it, both closed by the beat of cycle %0d",
                     link, cycle - timed_cycle[link], tag));
    else if (tag != timed_tag[link] && latency > LATENCY_LIMIT)
      fail($sformatf("link %0d: link word %0d cycles after the beat that closed it, more than %0d", link, latency,
                     LATENCY_LIMIT));
    timed_tag[link] = tag;
    timed_cycle[link] = cycle;
  endfunction

  function automatic void case_check_word(int link, logic [72:0] word);
    logic [72:0] wanted;
    if (case_words[link].size() == 0) begin
      fail($sformatf("link %0d: word %019h beyond the case's expected words", link, word));
      return;
    end
    wanted = case_words[link][0];
    case_words[link].delete(0);
    if (word !== wanted)
      fail($sformatf("link %0d: word %019h, case expects %019h", link, word, wanted));
    if (expected[link].size() > 0 && expected[link][0].word !== wanted)
      fail($sformatf("link %0d: bench model gives %019h, case file %019h", link, expected[link][0].word, wanted));
  endfunction

  // Orchestration helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic bit index_idle();
    for (int k = 0; k < LINKS; k++)
      if (index_queue[k].size() > 0)
        return 0;
    return index_offer < 0;
  endfunction

  function automatic bit links_idle();
    for (int k = 0; k < LINKS; k++)
      if (expected[k].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(int extra = 4);
    while (!(index_idle() && fill_queue.size() == 0 && fill_offer < 0 && links_idle()))
      @(posedge clk);
    wait_cycles(extra);
  endtask

  task automatic wait_ring_drained();
    while (ring_queue.size() > 0 || ring_expected.size() > 0)
      @(posedge ring_clk);
    wait_ring_cycles(1);
  endtask

  // A reset is started, then once the bench has dropped what was in flight, it may queue what it
  // sends in the first cycle after the reset
  task automatic core_reset_begin(int length);
    longint flushes = core_flushes;
    @(posedge clk);
    core_reset_left = length;
    while (core_flushes == flushes)
      @(posedge clk);
  endtask

  task automatic core_reset_wait();
    while (core_reset_left > 0 || !rst_previous)
      @(posedge clk);
  endtask

  task automatic core_reset(int length);
    core_reset_begin(length);
    core_reset_wait();
  endtask

  task automatic ring_reset_begin(int length);
    @(posedge ring_clk);
    ring_reset_left = length;
    while (ring_rst_previous)
      @(posedge ring_clk);
  endtask

  task automatic ring_reset_wait();
    while (ring_reset_left > 0 || !ring_rst_previous || ring_cycle < ring_take_from)
      @(posedge ring_clk);
  endtask

  task automatic ring_reset(int length);
    ring_reset_begin(length);
    ring_reset_wait();
  endtask

  // Both resets at their minimum lengths, asserted in the same ring cycle
  task automatic both_resets();
    @(posedge ring_clk);
    ring_reset_left = 8;
    @(posedge clk);
    core_reset_left = 16;
    while (core_reset_left > 0 || !rst_previous || ring_reset_left > 0 || !ring_rst_previous ||
           ring_cycle < ring_take_from)
      @(posedge clk);
  endtask

  // Index lists

  function automatic beat_t random_beat(int kind);
    beat_t beat;
    int choice;
    beat.data = '0;
    beat.format = 0;
    beat.last = 0;
    beat.generation = 0;
    case (kind)
      DENSE:
        for (int w = 0; w < 4; w++)
          beat.data[64*w +: 64] = random_bitmap_exact(16);
      RANDOM:
        for (int w = 0; w < 4; w++)
          beat.data[64*w +: 64] = random_bitmap(25);
      CONFLICT: begin
        beat.format = chance(50);
        for (int w = 0; w < 4; w++)
          beat.data[64*w +: 64] = beat.format ? random_run_length(14, 20) : random_bitmap(random_range(2, 14));
      end
      default: begin
        choice = random_range(0, 9);
        beat.format = choice >= 6;
        for (int w = 0; w < 4; w++)
          case (choice)
            0: beat.data[64*w +: 64] = '0;
            1: beat.data[64*w +: 64] = '1;
            2, 3: beat.data[64*w +: 64] = random_bitmap(random_range(0, 100));
            4, 5: beat.data[64*w +: 64] = random_bitmap(random_range(1, 8));
            6: beat.data[64*w +: 64] = '1;
            7: beat.data[64*w +: 64] = random_run_length(random_range(0, 14), 0);
            default: beat.data[64*w +: 64] = random_run_length(14, random_range(0, 100));
          endcase
      end
    endcase
    return beat;
  endfunction

  task automatic queue_beats(int slice, beat_t beats[$]);
    beats[beats.size() - 1].last = 1;
    foreach (beats[i]) begin
      beats[i].generation = list_generation[slice];
      index_queue[slice].push_back(beats[i]);
      if (ordered_stream)
        stream_order.push_back(slice);
    end
  endtask

  task automatic queue_list(int slice, int kind, int beat_count);
    beat_t beats[$];
    for (int b = 0; b < beat_count; b++)
      beats.push_back(random_beat(kind));
    queue_beats(slice, beats);
  endtask

  // One position, in word word_index of a one-beat list
  task automatic queue_single(int slice, int word_index, int offset, bit format);
    beat_t beats[$];
    beat_t beat;
    beat.data = '0;
    beat.format = format;
    beat.last = 1;
    beat.generation = 0;
    for (int w = 0; w < 4; w++)
      if (format) begin
        beat.data[64*w +: 64] = '1;
        if (w == word_index)
          beat.data[64*w +: 4] = 4'(offset % 15);
      end else if (w == word_index)
        beat.data[64*w + (offset % 64)] = 1'b1;
    beats.push_back(beat);
    queue_beats(slice, beats);
  endtask

  // Tiles

  // Queues a tile for the slices in mask. A new tile's bytes differ from the old ones
  // wherever they are known, so a list that reads the wrong tile cannot pass.
  task automatic queue_tile(logic [7:0] mask, int beat_count);
    fill_beat_t beat;
    int reference_link = 0;
    int position;
    for (int k = LINKS - 1; k >= 0; k--)
      if (mask[k])
        reference_link = k;
    tile_generation++;
    for (int n = 0; n < beat_count; n++) begin
      beat.mask = mask;
      beat.first = n == 0;
      beat.last = n == beat_count - 1;
      beat.generation = tile_generation;
      for (int i = 0; i < 16; i++) begin
        position = 16 * (n % 1024) + i;
        beat.data[8*i +: 8] = tile[reference_link][position] ^ 8'(random_range(1, 255));
      end
      fill_queue.push_back(beat);
    end
    for (int k = 0; k < LINKS; k++)
      if (mask[k])
        list_generation[k] = tile_generation;
  endtask

  task automatic fill_tile(logic [7:0] mask, int beat_count);
    queue_tile(mask, beat_count);
    while (tiles_done < tile_generation)
      @(posedge clk);
    wait_cycles(30);
  endtask

  task automatic queue_case_tile();
    fill_beat_t beat;
    tile_generation++;
    for (int n = 0; n < 1024; n++) begin
      beat.mask = 8'hff;
      beat.first = n == 0;
      beat.last = n == 1023;
      beat.generation = tile_generation;
      beat.data = {case_tile_lines[2*n + 1], case_tile_lines[2*n]};
      fill_queue.push_back(beat);
    end
    for (int k = 0; k < LINKS; k++)
      list_generation[k] = tile_generation;
  endtask

  // Ring helpers

  task automatic ring_send(int hop, bit write, int address, logic [31:0] data);
    ring_queue.push_back(ring_message(hop, write, address, data));
  endtask

  task automatic ring_read_counters();
    for (int hop = 1; hop <= 8; hop++)
      for (int address = 0; address < 3; address++)
        ring_send(hop, 0, address, $urandom);
    ring_send(0, 0, 2, $urandom);
  endtask

  // Background traffic

  bit traffic_on = 0;
  int traffic_kind = MIXED;
  int traffic_beats_min = 1;
  int traffic_beats_max = 4;
  logic [7:0] traffic_mask = 8'hff;

  task automatic traffic();
    forever begin
      @(posedge clk);
      if (traffic_on)
        for (int k = 0; k < LINKS; k++)
          if (traffic_mask[k] && index_queue[k].size() < 4 && core_reset_left == 0)
            queue_list(k, traffic_kind, random_range(traffic_beats_min, traffic_beats_max));
    end
  endtask

  task automatic randomize_ready(int low, int high);
    for (int k = 0; k < LINKS; k++)
      ready_percent[k] = random_range(low, high);
  endtask

  // Start: both resets from power-up, then a full tile in every slice

  task automatic start_unit(bit with_tile);
    core_reset_left = 16 + random_range(0, 4);
    ring_reset_left = 8;
    random_inputs = 0;
    checks_armed = 1;
    while (!checks_on || !ring_checks_on)
      @(posedge clk);
    while (core_reset_left > 0 || !rst_previous || ring_reset_left > 0 || !ring_rst_previous ||
           ring_cycle < ring_take_from)
      @(posedge clk);
    previous_known = 0;
    if (with_tile)
      fill_tile(8'hff, 1024);
  endtask

  task automatic finish_run();
    wait_drained(20);
    wait_ring_drained();
    for (int k = 0; k < LINKS; k++)
      if (expected[k].size() > 0)
        fail($sformatf("link %0d: %0d words never came", k, expected[k].size()));
    $display("checked %0d index beats, %0d fill beats, %0d ring messages, %0d core and %0d ring resets",
             index_beats_accepted, fill_beats_accepted, ring_messages_checked, core_reset_count, ring_reset_count);
    if (core_reset_count > 0)
      $display("core resets: %0d index beats dropped in cycles t to t+3, %0d bytes read that a reset may have left unwritten",
               index_beats_dropped, uncertain_bytes_read);
    $display("fence: %0d first beats taken by their latest cycle, %0d of them in it; idx_tready high %0d times after a tile's write",
             first_takes_bounded, first_takes_at_bound, index_rises_checked);
    foreach (index_rises_skipped[held_by])
      $display("fence: rise after a tile's write not checked %0d times, held by %s", index_rises_skipped[held_by], held_by);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Scan ports in func
  // The top's constraints give the clk chains' scan ports five cycles in func, because scan_in is
  // ignored while scan_en is low. We record the pins of a reset, a tile and some lists, play the
  // inputs back twice, the second time with random scan_in, and require the same clk side outputs
  // in every cycle of both, scan_out of the clk chains included.

  function automatic core_inputs_t sampled_inputs();
    core_inputs_t pins;
    pins.rst_n = rst_n;
    pins.idx_tvalid = idx_tvalid;
    pins.idx_tdata = idx_tdata;
    pins.idx_tdest = idx_tdest;
    pins.idx_tlast = idx_tlast;
    pins.idx_tuser = idx_tuser;
    pins.fill_tvalid = fill_tvalid;
    pins.fill_tdata = fill_tdata;
    pins.fill_tdest = fill_tdest;
    pins.fill_tlast = fill_tlast;
    pins.act_ready = act_ready;
    return pins;
  endfunction

  function automatic core_outputs_t sampled_outputs();
    core_outputs_t pins;
    pins.idx_tready = idx_tready;
    pins.fill_tready = fill_tready;
    pins.act_valid = act_valid;
    pins.act_data = act_data;
    pins.scan_out = scan_out & CLK_CHAINS;
    return pins;
  endfunction

  function automatic void compare_rerun(core_outputs_t seen, core_outputs_t wanted, int index);
    string fields = "";
    if (seen === wanted)
      return;
    rerun_mismatches++;
    if (seen.idx_tready !== wanted.idx_tready)
      fields = {fields, " idx_tready"};
    if (seen.fill_tready !== wanted.fill_tready)
      fields = {fields, " fill_tready"};
    if (seen.act_valid !== wanted.act_valid)
      fields = {fields, $sformatf(" act_valid %b/%b", seen.act_valid, wanted.act_valid)};
    if (seen.act_data !== wanted.act_data)
      fields = {fields, " act_data"};
    if (seen.scan_out !== wanted.scan_out)
      fields = {fields, $sformatf(" scan_out bits %h", seen.scan_out ^ wanted.scan_out)};
    if (rerun_mismatches <= 3)
      fail($sformatf("scan_in changed the outputs in func, cycle %0d of the pass:%s", index, fields));
  endfunction

  // Plays back one recorded cycle: checks the outputs of the cycle driven at the last edge, then
  // drives the next.
  task automatic rerun_step();
    core_inputs_t pins;
    if (rerun_index > 0) begin
      if (rerun_pass == 1)
        reference_outputs.push_back(sampled_outputs());
      else
        compare_rerun(sampled_outputs(), reference_outputs[rerun_index - 1], rerun_index - 1);
    end
    if (rerun_index == recorded_inputs.size()) begin
      rerun_pass = 0;
      return;
    end
    pins = recorded_inputs[rerun_index];
    rst_n <= pins.rst_n;
    idx_tvalid <= pins.idx_tvalid;
    idx_tdata <= pins.idx_tdata;
    idx_tdest <= pins.idx_tdest;
    idx_tlast <= pins.idx_tlast;
    idx_tuser <= pins.idx_tuser;
    fill_tvalid <= pins.fill_tvalid;
    fill_tdata <= pins.fill_tdata;
    fill_tdest <= pins.fill_tdest;
    fill_tlast <= pins.fill_tlast;
    act_ready <= pins.act_ready;
    scan_in <= rerun_pass == 1 ? '0 : 76'({$urandom, $urandom, $urandom});
    rerun_index++;
  endtask

  task automatic check_scan_isolation();
    // The ring stays in reset, so that no snapshot handshake makes the clk side depend on ring_clk.
    // The count only has to outlast the three passes.
    ring_reset_begin(1000000);
    wait_ring_cycles(8);
    wait_drained(8);
    recorded_inputs.delete();
    reference_outputs.delete();
    rerun_mismatches = 0;

    // Recorded pass, checked against the model
    recording = 1;
    wait_cycles(4);
    core_reset(16);
    fill_tile(8'hff, 64);
    randomize_ready(40, 100);
    for (int k = 0; k < LINKS; k++) begin
      queue_list(k, MIXED, random_range(1, 3));
      queue_list(k, CONFLICT, 2);
    end
    wait_drained(8);
    recording = 0;
    randomize_ready(100, 100);

    // The first playback starts from the state the recorded pass left, as the second does
    for (int pass = 1; pass <= 2; pass++) begin
      rerun_index = 0;
      rerun_pass = pass;
      while (rerun_pass != 0)
        @(posedge clk);
    end
    $display("scan isolation: %0d cycles played back twice, %0d cycles differ", recorded_inputs.size(),
             rerun_mismatches);
    if (rerun_mismatches > 0)
      fail($sformatf("scan_in changed the outputs in %0d cycles with scan_en low", rerun_mismatches));

    ring_reset_left = 0;
    ring_reset_wait();
  endtask

  // Runs

  task automatic run_test();
    fork
      traffic();
    join_none
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "cases": run_cases();
      "random_bitmaps": run_random_bitmaps();
      "conflicts": run_conflicts();
      "stalls": run_stalls();
      "contiguous": run_contiguous();
      "fence": run_fence();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "snapshot_ring_reset": run_snapshot_ring_reset();
      "both_resets": run_both_resets();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  endtask

  task automatic measure_rate(int warm_up, int window, string figure);
    longint start_ps;
    wait_cycles(warm_up);
    @(posedge clk);
    rate_activations = 0;
    rate_counting = 1;
    start_ps = now_ps();
    wait_cycles(window);
    rate_counting = 0;
    $display("FIGURE window_start_ns %0.1f", real'(start_ps) / 1000.0);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE %s %0.2f", figure, real'(rate_activations) / real'(window));
  endtask

  task automatic read_counters_settled();
    wait_drained(8);
    wait_ring_cycles(20);
    ring_read_counters();
    wait_ring_drained();
  endtask

  task automatic run_workload();
    cycle_limit = 40000;
    replays_exact = 1;
    start_unit(1);

    // Isolated lists on an idle unit
    for (int k = 0; k < LINKS; k++)
      for (int w = 0; w < 4; w++) begin
        wait_drained(24);
        measure_latency = 1;
        queue_single(k, w, random_range(0, 63), 1'((k + w) % 2));
        wait_drained(1);
        measure_latency = 0;
      end
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("latency of %0d cycles, more than %0d", worst_latency, LATENCY_LIMIT));

    // Sustained conflict-free traffic
    traffic_kind = DENSE;
    traffic_beats_max = 4;
    traffic_on = 1;
    measure_rate(300, 3000, "activations_per_cycle");
    traffic_on = 0;
    read_counters_settled();
  endtask

  task automatic run_idle();
    longint start_ps;
    cycle_limit = 6000;
    start_unit(0);
    wait_cycles(100);
    start_ps = now_ps();
    idle_checking = 1;
    wait_cycles(3000);
    idle_checking = 0;
    $display("FIGURE window_start_ns %0.1f", real'(start_ps) / 1000.0);
    $display("FIGURE window_end_ns %0.1f", $realtime);
  endtask

  task automatic run_cases();
    string        folder;
    int           file;
    beat_t        beat;
    int           slice;
    cycle_limit = 150000;
    start_unit(0);
    if (case_names.size() == 0)
      fail("no case is listed in tb/sgu_cases.svh");
    foreach (case_names[c]) begin
      folder = {"tests/cases/", case_names[c], "/"};
      file = $fopen({folder, "counts.hex"}, "r");
      if (file == 0) begin
        fail($sformatf("case %s: %scounts.hex is missing", case_names[c], folder));
        continue;
      end
      $fclose(file);
      $readmemh({folder, "counts.hex"}, case_counts);
      $readmemh({folder, "tile.hex"}, case_tile_lines);
      if (case_counts[0] > CASE_BEATS_MAX) begin
        fail($sformatf("case %s: %0d beats, the bench holds %0d", case_names[c], case_counts[0], CASE_BEATS_MAX));
        continue;
      end
      $readmemh({folder, "beats.hex"}, case_beats, 0, case_counts[0] - 1);
      for (int k = 0; k < LINKS; k++) begin
        case_words[k].delete();
        if (case_counts[k + 1] > CASE_WORDS_MAX)
          fail($sformatf("case %s: %0d words on link %0d", case_names[c], case_counts[k + 1], k));
        else if (case_counts[k + 1] > 0) begin
          $readmemh($sformatf("%slink%0d.hex", folder, k), case_link_words, 0, case_counts[k + 1] - 1);
          for (int i = 0; i < case_counts[k + 1]; i++)
            case_words[k].push_back(case_link_words[i]);
        end
      end
      $display("case %s: %0d beats", case_names[c], case_counts[0]);
      queue_case_tile();
      while (tiles_started < tile_generation)
        @(posedge clk);
      case_timed = case_is_timed(case_names[c]);
      randomize_ready(case_timed ? 100 : 70, 100);
      ordered_stream = 1;
      case_mode = 1;
      for (int k = 0; k < LINKS; k++) begin
        timed_beats[k].delete();
        timed_tag[k] = -1;
      end
      for (int i = 0; i < case_counts[0]; i++) begin
        slice = int'(case_beats[i][270:268]);
        beat.data = case_beats[i][255:0];
        beat.format = case_beats[i][264];
        beat.last = case_beats[i][260];
        beat.generation = list_generation[slice];
        if (case_timed && beat.last)
          send_timed_list(slice, beat);
        else if (case_timed)
          timed_beats[slice].push_back(beat);
        else begin
          index_queue[slice].push_back(beat);
          stream_order.push_back(slice);
        end
      end
      wait_drained(4);
      case_mode = 0;
      case_timed = 0;
      ordered_stream = 0;
      for (int k = 0; k < LINKS; k++)
        if (case_words[k].size() > 0)
          fail($sformatf("case %s: link %0d ended %0d words short", case_names[c], k, case_words[k].size()));
    end
  endtask

  // The beats ahead of the last go first, and the last follows 16 cycles after them, so a link
  // word that waits for it is timed from the beat with last.
  beat_t timed_beats [LINKS][$];

  task automatic send_timed_list(int slice, beat_t last_beat);
    wait_drained(24);
    foreach (timed_beats[slice][i]) begin
      index_queue[slice].push_back(timed_beats[slice][i]);
      stream_order.push_back(slice);
    end
    timed_beats[slice].delete();
    while (!index_idle())
      @(posedge clk);
    wait_cycles(16);
    index_queue[slice].push_back(last_beat);
    stream_order.push_back(slice);
    wait_drained(1);
  endtask

  task automatic run_random_bitmaps();
    cycle_limit = 16000;
    start_unit(1);
    traffic_kind = RANDOM;
    traffic_beats_max = 6;
    traffic_on = 1;
    measure_rate(300, 3000, "random_rate");
    traffic_on = 0;

    // Long lists, whose positions reach the upper half of the tile and wrap
    traffic_beats_min = 8;
    traffic_beats_max = 24;
    traffic_on = 1;
    wait_cycles(1500);
    traffic_on = 0;
    traffic_beats_min = 1;
    wait_drained(8);

    check_dense_bursts();
    check_busy_links();
    read_counters_settled();
  endtask

  // A dense list sends one full link word a cycle, also where a word reaches the decoder while
  // the word ahead of it still fills the compactor and the stages between them are empty. Word 3
  // of the first beat is followed by the next beat eight cycles later, while it takes seven cycles
  // to compact.
  task automatic check_dense_bursts();
    beat_t beats[$];
    beat_t beat;
    beat.format = 0;
    beat.last = 0;
    beat.generation = 0;
    randomize_ready(100, 100);
    for (int k = 0; k < LINKS; k++) begin
      beats.delete();
      beat.data = {64'hffff_ffff_ffff_ffff, 192'd0};
      beats.push_back(beat);
      beat.data = '1;
      beats.push_back(beat);
      queue_beats(k, beats);
      burst_words[k] = 0;
    end
    burst_watch = 1;
    wait_drained(4);
    burst_watch = 0;
    for (int k = 0; k < LINKS; k++)
      if (burst_words[k] != 40 || burst_last[k] - burst_first[k] != 39)
        fail($sformatf("link %0d: a dense list of 40 words took %0d cycles for %0d words", k,
                       burst_last[k] - burst_first[k] + 1, burst_words[k]));
  endtask

  // Two one-beat lists per link, the second accepted a growing number of cycles after the first.
  // Every word selects 16 to 64 positions in whole groups of eight, so no group conflicts.
  task automatic check_busy_links();
    logic [255:0] first_lists [3];
    beat_t beats[$];
    beat_t beat;
    first_lists[0] = {64'hffff, {3{64'hffff_ffff_ffff_ffff}}};
    first_lists[1] = {64'hffff, 64'hffff_ffff, 64'hffff, 64'hffff_ffff};
    first_lists[2] = {64'hffff, 64'hffff_ffff_ffff, 64'hffff, 64'hffff_ffff_ffff};
    beat.format = 0;
    beat.last = 1;
    beat.generation = 0;
    randomize_ready(100, 100);
    busy_words = 0;
    busy_bound_words = 0;
    for (int k = 0; k < LINKS; k++)
      busy_previous[k] = -LATENCY_LIMIT;
    busy_watch = 1;
    foreach (first_lists[f])
      for (int gap = 0; gap <= 24; gap++) begin
        beat.data = first_lists[f];
        for (int k = 0; k < LINKS; k++) begin
          beats.delete();
          beats.push_back(beat);
          queue_beats(k, beats);
        end
        while (!index_idle())
          @(posedge clk);
        wait_cycles(gap);
        beat.data = {64'hffff_ffff_ffff, 64'hffff_ffff, 64'hffff_ffff, 64'hffff};
        for (int k = 0; k < LINKS; k++) begin
          beats.delete();
          beats.push_back(beat);
          queue_beats(k, beats);
        end
        wait_drained(4);
      end
    busy_watch = 0;
    $display("busy links: %0d link words, %0d of them due in the cycle after the word before", busy_words,
             busy_bound_words);
    if (busy_bound_words == 0)
      fail("busy links: no link word was due behind the word before");
  endtask

  // The throughput rule on a busy link. Once its beat has been accepted for the latency limit, a
  // link word is ready, so it leaves then or in the cycle after the link word before it.
  function automatic void check_busy_word(int link, longint latency);
    longint bound = cycle - latency + LATENCY_LIMIT;
    busy_words++;
    if (busy_previous[link] + 1 >= bound) begin
      bound = busy_previous[link] + 1;
      busy_bound_words++;
    end
    if (cycle > bound)
      fail($sformatf("link %0d: link word %0d cycles after its beat and %0d after the link word before it",
                     link, latency, cycle - busy_previous[link]));
    busy_previous[link] = cycle;
  endfunction

  // Lists of bitmap words, one beat for every four words
  task automatic queue_bitmap_list(int slice, logic [63:0] words[$]);
    beat_t beats[$];
    beat_t beat;
    beat.format = 0;
    beat.last = 0;
    beat.generation = 0;
    beat.data = '0;
    foreach (words[i]) begin
      beat.data[64*(i % 4) +: 64] = words[i];
      if (i % 4 == 3 || i == words.size() - 1) begin
        beats.push_back(beat);
        beat.data = '0;
      end
    end
    queue_beats(slice, beats);
  endtask

  // Groups that conflict or merge
  task automatic queue_conflict_lists(int slice);
    beat_t beats[$];
    beat_t beat;

    // 5, 69 and 84: two words in bank 0, one in bank 2
    queue_bitmap_list(slice, '{64'h20, 64'h0010_0020});
    // 0, 64, ... 448: eight words in bank 0
    queue_bitmap_list(slice, '{64'h1, 64'h1, 64'h1, 64'h1, 64'h1, 64'h1, 64'h1, 64'h1});
    // 0, 1, 8, 64, 65, 72, 136, 200: merges in bank 0, four words in bank 1
    queue_bitmap_list(slice, '{64'h103, 64'h103, 64'h100, 64'h100});
    // every group of a full word merges into one bank word
    queue_bitmap_list(slice, '{64'hffff_ffff_ffff_ffff, 64'h0, 64'h8000_0000_0000_0001});

    // Run-length codes to 7, 71 and 135 in bank 0
    beat.format = 1;
    beat.last = 0;
    beat.generation = 0;
    beat.data = '1;
    beat.data[63:0] = 64'hffff_f3ff_ff3f_fff7;
    beats.push_back(beat);
    queue_beats(slice, beats);

    // 16382, 16383, 0, 1, 7, 8 and 64 in one group, across the cursor wrap
    beats.delete();
    for (int b = 0; b < 18; b++) begin
      beat.data = '1;
      if (b == 17)
        beat.data[63:0] = 64'hffaf_ff05_0002_ffff;
      beats.push_back(beat);
    end
    queue_beats(slice, beats);

    for (int i = 0; i < 6; i++)
      queue_list(slice, CONFLICT, random_range(1, 3));
  endtask

  task automatic run_conflicts();
    cycle_limit = 20000;
    replays_exact = 1;
    start_unit(1);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < LINKS; k++)
        queue_conflict_lists(k);
      wait_drained(4);
    end
    traffic_kind = CONFLICT;
    traffic_beats_max = 3;
    traffic_on = 1;
    wait_cycles(1500);
    traffic_on = 0;
    read_counters_settled();
  endtask

  task automatic run_stalls();
    bit full;
    cycle_limit = 30000;
    start_unit(1);
    traffic_kind = MIXED;
    traffic_beats_max = 3;

    // Random back-pressure and gaps in the index stream
    traffic_on = 1;
    for (int phase = 0; phase < 8; phase++) begin
      randomize_ready(5, 95);
      index_idle_percent = random_range(0, 40);
      wait_cycles(250);
    end
    index_idle_percent = 0;
    traffic_on = 0;
    randomize_ready(100, 100);
    wait_drained(30);

    // Held low across several list ends until the slices go idle
    ready_hold_low = 1;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 3; i++)
        queue_single(k, random_range(0, 3), random_range(0, 63), chance(50));
    for (int i = 0; i < 8; i++)
      queue_list(0, DENSE, 1);
    while (!index_idle())
      @(posedge clk);
    wait_cycles(200);
    wait_cycles(100);
    ring_send(0, 0, 2, 0);
    ring_read_counters();
    wait_ring_drained();
    ready_hold_low = 0;
    wait_drained(10);

    // Credits must survive the idle slices
    traffic_on = 1;
    wait_cycles(600);

    // Held low under full traffic, so that credits and index buffers run out
    ready_hold_low = 1;
    wait_cycles(400);
    ready_hold_low = 0;
    for (int phase = 0; phase < 4; phase++) begin
      randomize_ready(0, 100);
      wait_cycles(200);
    end
    traffic_on = 0;
    randomize_ready(100, 100);
    wait_drained(8);

    // Full index buffers, the jam found on s0 and then used on every other slice
    full_buffer_jam = -1;
    for (int jam_word = 48; jam_word < 64 && full_buffer_jam < 0; jam_word++) begin
      fill_index_buffer(0, jam_word, full);
      if (full)
        full_buffer_jam = jam_word;
    end
    if (full_buffer_jam < 0)
      fail("no jam let an index credit back while the links were held, so no buffer was full");
    else begin
      $display("index buffer full with the jam at word %0d", full_buffer_jam);
      for (int k = 1; k < LINKS; k++) begin
        fill_index_buffer(k, full_buffer_jam, full);
        if (!full)
          fail($sformatf("slice %0d: index buffer not full with the jam at word %0d", k, full_buffer_jam));
      end
    end
    read_counters_settled();
  endtask

  // An index buffer is full when the decoder stalls with its read side right at a half, so that
  // the distributor's credit lets in 124 more words and the stream stops with four words free. An
  // empty list first brings both sides of the drained buffer to the start of a half. With the links
  // held, the slice then gets the first 16 beats of a list, bitmaps that turn dense from word
  // jam_word on, which are left to jam the decoder. The other 32 beats follow, empty and changing
  // format every two beats, so the oldest unread word and the newest differ in format while the
  // buffer stays full. The last beat waits for the links. The jam holds a fixed number of words, so
  // the rounds move jam_word up one at a time, and the first round that gets the credit back while
  // held is the one whose reads stopped right at the half. One slice is filled at a time, because
  // the first full slice stops the stream for all.
  int full_buffer_jam = -1;

  task automatic fill_index_buffer(int slice, int jam_word, output bit full);
    beat_t  beats[$];
    beat_t  beat;
    longint start;
    beat.last = 0;
    beat.generation = 0;
    beat.format = 0;
    beat.data = '0;
    for (int w = 0; w < (64 - words_since_reset[slice] % 64) % 64; w += 4)
      beats.push_back(beat);
    if (beats.size() > 0) begin
      queue_beats(slice, beats);
      wait_drained(4);
    end

    // First half, left to settle into the jam
    ready_hold_low = 1;
    beat.generation = list_generation[slice];
    for (int b = 0; b < 16; b++) begin
      for (int w = 0; w < 4; w++)
        beat.data[64*w +: 64] = 4 * b + w >= jam_word ? {64{1'b1}} : 64'd0;
      index_queue[slice].push_back(beat);
    end
    while (!index_idle())
      @(posedge clk);
    wait_cycles(64);

    // Empty beats to the end of the list, until they stop
    beats.delete();
    for (int b = 16; b < 48; b++) begin
      beat.format = b % 4 < 2;
      beat.data = beat.format ? {256{1'b1}} : 256'd0;
      beats.push_back(beat);
    end
    queue_beats(slice, beats);
    start = cycle;
    while (!index_idle() && (cycle < start + 40 || cycle < last_index_accept_edge + 40))
      @(posedge clk);
    // Four free words stop the stream, so 17 beats wait without the credit and one with it
    full = index_queue[slice].size() == 1;
    if (index_queue[slice].size() != 1 && index_queue[slice].size() != 17)
      fail($sformatf("slice %0d: the index stream stopped with %0d beats of the list left, expected 1 or 17", slice,
                     index_queue[slice].size()));
    wait_cycles(20);
    ready_hold_low = 0;
    wait_drained(4);
  endtask

  task automatic run_contiguous();
    cycle_limit = 20000;
    start_unit(1);
    ordered_stream = 1;
    for (int i = 0; i < 48; i++)
      queue_list(random_range(0, 7), DENSE, random_range(1, 8));
    rate_activations = 0;
    rate_counting = 1;
    begin
      longint start_cycle = cycle;
      wait_drained(0);
      rate_counting = 0;
      $display("FIGURE contiguous_rate %0.2f", real'(rate_activations) / real'(cycle - start_cycle));
    end
    ordered_stream = 0;
  endtask

  task automatic run_fence();
    logic [7:0] mask;
    int beat_count;
    cycle_limit = 60000;
    start_unit(1);
    randomize_ready(60, 100);
    for (int round = 0; round < 10; round++) begin
      // Lists that the old tile must answer, then the tile right after their last beat
      for (int k = 0; k < LINKS; k++)
        queue_list(k, MIXED, random_range(1, 4));
      mask = round % 3 == 0 ? 8'hff : 8'(random_range(1, 255));
      case (round % 5)
        0: beat_count = 1;
        1: beat_count = random_range(2, 40);
        2: beat_count = 1030;
        default: beat_count = random_range(100, 300);
      endcase
      queue_tile(mask, beat_count);
      // Lists right behind the tile's first beat read the new tile
      for (int k = 0; k < LINKS; k++)
        queue_list(k, MIXED, random_range(1, 3));
      while (tiles_done < tile_generation)
        @(posedge clk);
      if (round % 2 == 1)
        wait_drained(2);
    end
    wait_drained(4);

    // Back to back tiles and lists under background traffic on the other slices
    traffic_kind = MIXED;
    traffic_beats_max = 2;
    traffic_mask = 8'h0f;
    traffic_on = 1;
    for (int round = 0; round < 4; round++) begin
      queue_tile(8'hf0, random_range(1, 64));
      for (int k = 4; k < LINKS; k++)
        queue_list(k, MIXED, 1);
      wait_cycles(random_range(20, 200));
    end
    traffic_on = 0;
    traffic_mask = 8'hff;

    tile_pairs();
  endtask

  // One bitmap list that selects the given positions
  task automatic queue_positions(int slice, int positions[$]);
    logic [63:0] words[$];
    foreach (positions[i]) begin
      while (words.size() <= positions[i] / 64)
        words.push_back(64'd0);
      words[positions[i] / 64][positions[i] % 64] = 1'b1;
    end
    queue_bitmap_list(slice, words);
  endtask

  // Pairs of tiles with no list between them. The second tile's first beat is offered in the cycle
  // after the first tile's last beat is taken, when idx_tready is still low for that beat's write,
  // so the unit may take it in the second cycle after the offer.
  task automatic tile_pairs();
    logic [7:0] first_masks [5] = '{8'hff, 8'h01, 8'h88, 8'h0f, 8'h00};
    logic [7:0] second_masks [5] = '{8'hff, 8'h88, 8'h11, 8'h3c, 8'h00};
    int first_counts [5] = '{1, 4, 2, 64, 0};
    int second_counts [5] = '{3, 1, 2, 5, 0};
    int second_cycle_pairs = 0;
    int positions[$];
    string index_state;
    first_masks[4] = 8'(random_range(1, 255));
    second_masks[4] = 8'(random_range(1, 255));
    first_counts[4] = random_range(1, 40);
    second_counts[4] = random_range(1, 40);

    for (int pair = 0; pair < 5; pair++) begin
      wait_drained(4);
      queue_tile(first_masks[pair], first_counts[pair]);
      queue_tile(second_masks[pair], second_counts[pair]);
      while (tiles_started < tile_generation)
        @(posedge clk);
      if (first_take_index_low)
        index_state = "low";
      else
        index_state = "high";
      $display("tiles %02h then %02h: first beat of the second taken %0d cycles after its offer, idx_tready %s in the cycle after it",
               first_masks[pair], second_masks[pair], first_take_delay, index_state);
      if (first_take_delay == 2)
        second_cycle_pairs++;
      while (tiles_done < tile_generation)
        @(posedge clk);

      // First and last beats of both tiles and the beat past the longer one, then any list
      positions.delete();
      for (int i = 0; i < 16; i++) begin
        positions.push_back(i);
        positions.push_back(16 * (first_counts[pair] - 1) + i);
        positions.push_back(16 * (second_counts[pair] - 1) + i);
        positions.push_back(16 * (first_counts[pair] > second_counts[pair] ? first_counts[pair] : second_counts[pair]) + i);
      end
      for (int k = 0; k < LINKS; k++) begin
        queue_positions(k, positions);
        queue_list(k, MIXED, random_range(1, 3));
      end
    end
    wait_drained(4);
    if (second_cycle_pairs == 0)
      fail("no tile pair had the second tile's first beat taken in the second cycle after its offer");
  endtask

  task automatic run_ring();
    int hop;
    int address;
    cycle_limit = 60000;
    start_unit(1);

    // Every node's registers, back to back
    for (int h = 0; h <= 8; h++) begin
      address = h == 0 ? 1 : 3;
      ring_send(h, 0, address, $urandom);
      ring_send(h, 1, address, $urandom);
      ring_send(h, 0, address, $urandom);
      ring_send(h, 1, address, 32'hffff_ffff);
      ring_send(h, 0, address, 0);
    end
    ring_send(0, 0, 0, $urandom);
    ring_send(0, 1, 0, 32'hffff_ffff);
    ring_send(0, 0, 0, 0);
    ring_read_counters();
    wait_ring_drained();

    // Unknown addresses, hops of 9 or more, and messages already done
    for (int h = 0; h <= 8; h++) begin
      ring_send(h, 0, random_range(h == 0 ? 3 : 4, 255), $urandom);
      ring_send(h, 1, random_range(h == 0 ? 3 : 4, 255), $urandom);
    end
    for (int h = 9; h <= 15; h++)
      ring_send(h, chance(50), random_range(0, 255), $urandom);
    for (int i = 0; i < 10; i++)
      ring_queue.push_back(48'({$urandom, $urandom}) | 48'h0400_0000_0000);
    wait_ring_drained();

    // Counters under traffic, then settled
    traffic_kind = MIXED;
    traffic_beats_max = 3;
    randomize_ready(50, 100);
    traffic_on = 1;
    ring_gap_percent = 30;
    for (int i = 0; i < 6; i++) begin
      ring_read_counters();
      for (int h = 1; h <= 8; h++)
        ring_send(h, 1, 3, $urandom);
      wait_ring_drained();
    end
    ring_gap_percent = 0;

    // CONTROL.enable stops both streams, also within a tile
    for (int round = 0; round < 3; round++) begin
      if (round == 1) begin
        queue_tile(8'(random_range(1, 255)), 300);
        while (tiles_started < tile_generation)
          @(posedge clk);
      end
      ring_send(0, 1, 0, 32'h0000_fffe);
      ring_send(0, 0, 0, 0);
      wait_ring_drained();
      wait_cycles(300);
      ring_send(0, 1, 0, 32'h8000_0001);
      ring_send(0, 0, 0, 0);
      wait_ring_drained();
      wait_cycles(100);
    end
    traffic_on = 0;
    randomize_ready(100, 100);
    copy_age_reads(1, 8, 30);
    enable_first_beats();
    read_counters_settled();
    ring_send(0, 0, 2, 0);
    wait_ring_drained();
  endtask

  // Tiles whose first beat is offered while CONTROL.enable is 0, with a list waiting for a slice
  // that the tile does not name. In odd rounds a named slice still owes a long dense list, whose
  // link is held until the enable is written, so that the fence decides the take. The list ends
  // in empty beats, so its last word finds the link FIFO empty and the take meets its bound.
  // The list is 48 words. With its link held, a 96-word list stopped being accepted once the slice
  // stalled, and the bench waited for it forever (the ring test of the coverage run).
  task automatic enable_first_beats();
    logic [7:0] mask;
    int owing;
    longint accepted;
    string owed;
    beat_t beats[$];
    beat_t empty;
    empty.data = '0;
    empty.format = 0;
    empty.last = 0;
    empty.generation = 0;
    for (int round = 0; round < 6; round++) begin
      wait_drained(8);
      mask = 8'(random_range(1, 254));
      owing = -1;
      if (round % 2 == 1) begin
        owing = random_range(0, 7);
        mask[owing] = 1'b1;
        ready_percent[owing] = 0;
        beats.delete();
        for (int b = 0; b < 9; b++)
          beats.push_back(random_beat(DENSE));
        for (int b = 0; b < 3; b++)
          beats.push_back(empty);
        queue_beats(owing, beats);
        while (index_queue[owing].size() > 0 || list_open[owing])
          @(posedge clk);
      end
      // The write leaves the ring before the next one enters, for the bench's stop check
      ring_send(0, 1, 0, 0);
      wait_ring_drained();

      accepted = index_beats_accepted;
      queue_tile(mask, random_range(1, 8));
      for (int k = 0; k < LINKS; k++)
        queue_list(k, MIXED, 1);
      wait_cycles(random_range(2, 20));
      if (owing >= 0)
        ready_percent[owing] = 100;
      ring_send(0, 1, 0, 1);
      while (tiles_started < tile_generation)
        @(posedge clk);
      if (owing >= 0)
        owed = $sformatf("slice %0d owing a list", owing);
      else
        owed = "no list owed";
      $display("enable: first beat of tile %02h taken in cycle w+%0d, latest w+%0d, CONTROL.enable written to 1 in cycle w (%0.3f ns before its end), %s",
               mask, first_take_edge - enable_write_edge, first_take_bound - enable_write_edge, enable_write_lead_ns, owed);
      if (index_beats_accepted != accepted)
        fail($sformatf("%0d index beats accepted while a first fill beat waited for the enable",
                       index_beats_accepted - accepted));
      while (tiles_done < tile_generation)
        @(posedge clk);
    end
    wait_drained(8);
  endtask

  task automatic run_core_reset();
    int length;
    cycle_limit = 40000;
    start_unit(1);
    traffic_kind = MIXED;
    traffic_beats_max = 3;
    for (int round = 0; round < 6; round++) begin
      randomize_ready(50, 100);
      traffic_on = 1;
      ring_gap_percent = 20;
      for (int i = 0; i < 3; i++) begin
        ring_send(random_range(1, 8), 1, 3, $urandom);
        ring_read_counters();
      end
      if (round == 3) begin
        // In the middle of a tile
        queue_tile(8'hff, 1024);
        while (tiles_started < tile_generation)
          @(posedge clk);
        wait_cycles(random_range(5, 600));
      end else
        wait_cycles(random_range(50, 400));
      traffic_on = 0;
      length = round == 5 ? random_range(17, 60) : 16;
      if (round == 3) begin
        // The tile is sent again from its first beat, in the first cycle after the reset
        flush_index_on_reset = 1;
        core_reset_begin(length);
        queue_tile(8'hff, 1024);
        core_reset_wait();
        while (tiles_done < tile_generation)
          @(posedge clk);
      end else begin
        // Beats already queued are offered up to cycle t+3, where they are dropped, and from the
        // first cycle after the reset
        core_reset_begin(length);
        queue_list(random_range(0, 7), MIXED, 2);
        core_reset_wait();
      end
      wait_cycles(random_range(100, 300));
      wait_ring_drained();
    end
    traffic_on = 0;
    randomize_ready(100, 100);
    reset_in_tile();
    read_counters_settled();
    reset_first_beats();
    check_scan_isolation();
  endtask

  // A reset in the middle of a tile that is not sent again. The lists queued behind the tile and
  // one list per slice over the beats around the reset read bytes that were written, bytes that
  // may or may not have been, and bytes that the tile never reached.
  task automatic reset_in_tile();
    int positions[$];
    queue_tile(8'hff, 1024);
    for (int k = 0; k < LINKS; k++)
      queue_list(k, MIXED, random_range(1, 3));
    while (tiles_started < tile_generation)
      @(posedge clk);
    wait_cycles(random_range(40, 200));
    core_reset_begin(16);
    core_reset_wait();
    if (reset_fill_position < 0)
      fail("bench: the reset came after the tile's last beat");
    for (int p = reset_fill_position - 512; p < reset_fill_position + 256; p++)
      if (p >= 0)
        positions.push_back(p);
    for (int k = 0; k < LINKS; k++)
      queue_positions(k, positions);
    wait_drained(8);
    $display("reset in a tile at position %0d: %0d bytes read that a reset may have left unwritten, %0d old",
             reset_fill_position, uncertain_bytes_read, uncertain_bytes_old);
  endtask

  // Tiles whose first beat is offered while a core reset holds the ports closed and held past its
  // end, with a list waiting for a slice that the tile does not name. In the last round
  // CONTROL.enable is 0 across the reset and written to 1 after it.
  task automatic reset_first_beats();
    logic [7:0] mask;
    longint accepted;
    bit disabled;
    for (int round = 0; round < 4; round++) begin
      wait_drained(8);
      disabled = round == 3;
      mask = 8'(random_range(1, 254));
      if (disabled) begin
        ring_send(0, 1, 0, 0);
        wait_ring_drained();
      end

      fill_through_reset = 1;
      core_reset_begin(16);
      queue_tile(mask, random_range(1, 8));
      for (int k = 0; k < LINKS; k++)
        queue_list(k, MIXED, 1);
      core_reset_wait();
      accepted = index_beats_accepted;
      if (disabled) begin
        wait_cycles(random_range(4, 20));
        ring_send(0, 1, 0, 1);
      end
      while (tiles_started < tile_generation)
        @(posedge clk);
      fill_through_reset = 0;
      if (disabled)
        $display("core reset: first beat of tile %02h taken in cycle w+%0d, CONTROL.enable written to 1 in cycle w (%0.3f ns before its end), %0d cycles after rst_n rose",
                 mask, first_take_edge - enable_write_edge, enable_write_lead_ns, first_take_edge - reset_end_edge);
      else
        $display("core reset: first beat of tile %02h, offered through the reset, taken %0d cycles after rst_n rose",
                 mask, first_take_edge - reset_end_edge);
      if (index_beats_accepted != accepted)
        fail($sformatf("%0d index beats accepted after a core reset while a first fill beat waited",
                       index_beats_accepted - accepted));
      while (tiles_done < tile_generation)
        @(posedge clk);
    end
    wait_drained(8);
  endtask

  task automatic run_ring_reset();
    cycle_limit = 40000;
    start_unit(1);
    ring_reset_rounds();
    read_counters_settled();
  endtask

  task automatic ring_reset_rounds();
    traffic_kind = MIXED;
    traffic_beats_max = 3;
    randomize_ready(60, 100);
    traffic_on = 1;
    for (int round = 0; round < 6; round++) begin
      // The first rounds run conflict-free at full rate, where the index stream never waits long
      if (round < 3) begin
        traffic_kind = DENSE;
        randomize_ready(100, 100);
      end else begin
        traffic_kind = MIXED;
        randomize_ready(60, 100);
      end
      for (int h = 0; h <= 8; h++)
        ring_send(h, 1, h == 0 ? 1 : 3, $urandom);
      if (round % 2 == 1)
        ring_send(0, 1, 0, 0);
      for (int i = 0; i < 40; i++)
        ring_send(random_range(0, 8), 0, random_range(0, 4), $urandom);
      wait_ring_cycles(random_range(2, 30));
      liveness_limit = round < 3 ? 24 : 0;
      ring_reset_begin(round == 5 ? random_range(9, 20) : 8);
      // First message after the reset, then the registers it cleared
      ring_queue.delete();
      for (int h = 0; h <= 8; h++)
        ring_send(h, 0, h == 0 ? 1 : 3, $urandom);
      ring_send(0, 0, 0, $urandom);
      ring_reset_wait();
      liveness_limit = 0;
      ring_read_counters();
      wait_ring_drained();
    end
    traffic_on = 0;
    randomize_ready(100, 100);
  endtask

  // BUSY from the first message that the ring takes after a ring reset, one read a ring cycle
  localparam int SNAPSHOT_READS = 20;
  localparam int SNAPSHOT_ATTEMPTS = 48;

  task automatic queue_busy_reads();
    ring_queue.delete();
    repeat (SNAPSHOT_READS)
      ring_send(0, 0, 2, $urandom);
  endtask

  // The run starts from all ones (+verilator+rand+reset+1). The BUSY snapshot's acknowledge, request
  // synchronizer and holding register then start at 1, and no reset clears them.
  task automatic run_snapshot_ring_reset();
    logic [7:0] mask;
    cycle_limit = 90000;

    // Power-up, with the core reset over long before the ring reset ends
    core_reset_left = 16;
    ring_reset_left = 8;
    checks_armed = 1;
    queue_busy_reads();
    while (!checks_on || !ring_checks_on)
      @(posedge clk);
    while (core_reset_left > 0 || !rst_previous || ring_reset_left > 0 || !ring_rst_previous ||
           ring_cycle < ring_take_from)
      @(posedge clk);
    previous_known = 0;
    wait_ring_drained();
    fill_tile(8'hff, 1024);
    ring_reset_rounds();

    // Resets shortly after the core side takes a copy
    // The reset reaches the snapshot through registers, so the last copies before it can be taken
    // in its first ring cycles. Lists of three or four dense beats keep BUSY up over those copies
    // and are returned long before the reset ends. The offset moves the reset through every phase
    // of the handshake.
    for (int attempt = 0; attempt < SNAPSHOT_ATTEMPTS; attempt++) begin
      mask = 8'(random_range(1, 255));
      wait_ring_cycles(1);
      wait_cycles(3 * (attempt % 24));
      for (int k = 0; k < LINKS; k++)
        if (mask[k])
          queue_list(k, DENSE, random_range(3, 4));
      ring_reset_begin(8);
      queue_busy_reads();
      ring_reset_wait();
      wait_ring_drained();
      ring_read_counters();
      wait_ring_drained();
    end
    read_counters_settled();
    $display("snapshot: %0d BUSY reads and %0d slice register reads within 16 ring cycles after a ring reset, %0d and %0d of them 0",
             busy_reads_after_ring_reset, reads_after_ring_reset, busy_zeros_after_ring_reset, zeros_after_ring_reset);
  endtask

  task automatic run_both_resets();
    cycle_limit = 80000;

    // Random state from junk on every input before the first reset
    rst_n = 1;
    ring_rst_n = 1;
    random_inputs = 1;
    wait_cycles(random_range(20, 200));
    start_unit(1);
    previous_known = 0;
    traffic_kind = MIXED;
    traffic_beats_max = 2;
    randomize_ready(70, 100);

    // Resets against the enable crossing: the write lands somewhere in the sweep
    for (int offset = 0; offset < 36; offset += 3) begin
      traffic_on = 1;
      ring_send(0, 1, 0, 0);
      wait_ring_cycles(1);
      wait_cycles(offset);
      case (offset % 9)
        0: core_reset(16);
        3: ring_reset(8);
        default: both_resets();
      endcase
      ring_send(0, 0, 0, 0);
      wait_ring_drained();
      wait_cycles(40);
      ring_send(0, 1, 0, 1);
      ring_read_counters();
      wait_ring_drained();
      wait_cycles(60);
    end

    // Resets against the snapshot handshake, one clk cycle further each time
    for (int offset = 0; offset < 24; offset++) begin
      traffic_on = 1;
      wait_ring_cycles(1);
      wait_cycles(offset);
      traffic_on = 0;
      if (offset % 4 == 3)
        ring_reset(8);
      else if (offset % 4 == 1)
        both_resets();
      else
        core_reset(16);
      traffic_on = 1;
      wait_ring_cycles(18);
      ring_read_counters();
      wait_ring_drained();
    end
    traffic_on = 0;
    randomize_ready(100, 100);
    read_counters_settled();
  endtask

endmodule
