`timescale 1ns/1ps
// Self-checking testbench of sgu_slice against the interface specification
module sgu_slice_tb;

  localparam int LINKS = 1;
  `include "sgu_bench.svh"
  `include "sgu_cases.svh"
  `include "sgu_snapshot_checks.svh"

  localparam int INDEX_CREDITS = 128;
  localparam int ACT_CREDITS = 8;
  localparam longint LATENCY_LIMIT = 12;

  // Shortest resets at the slice's pins, in cycles of their own clocks
  localparam int CORE_RESET_MIN = 2;
  localparam int RING_RESET_MIN = 1;

  // List kinds
  localparam int DENSE = 0;
  localparam int RANDOM = 1;
  localparam int MIXED = 2;
  localparam int CONFLICT = 3;

  typedef struct packed {
    logic [63:0] data;
    logic        format;
    logic        last;
    int          generation;
  } word_t;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   mask;
    logic [9:0]   address;
    int           generation;
    bit           tile_end;
  } fill_beat_t;

  typedef struct packed {
    logic [47:0] message;
    longint      entry_edge;
    longint      entry_ps;
    int          snapshot_address;
  } ring_expect_t;

  // Pins
  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         idx_valid = 0;
  logic [63:0]  idx_data = '0;
  logic         idx_format = 0;
  logic         idx_last = 0;
  logic         idx_credit;
  logic         act_valid;
  logic [72:0]  act_data;
  logic         act_credit = 0;
  logic         fill_in_valid = 0;
  logic [3:0]   fill_in_mask = '0;
  logic [9:0]   fill_in_addr = '0;
  logic [127:0] fill_in_data = '0;
  logic         fill_out_valid;
  logic [3:0]   fill_out_mask;
  logic [9:0]   fill_out_addr;
  logic [127:0] fill_out_data;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  sgu_slice dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .idx_valid     (idx_valid),
    .idx_data      (idx_data),
    .idx_format    (idx_format),
    .idx_last      (idx_last),
    .idx_credit    (idx_credit),
    .act_valid     (act_valid),
    .act_data      (act_data),
    .act_credit    (act_credit),
    .fill_in_valid (fill_in_valid),
    .fill_in_mask  (fill_in_mask),
    .fill_in_addr  (fill_in_addr),
    .fill_in_data  (fill_in_data),
    .fill_out_valid(fill_out_valid),
    .fill_out_mask (fill_out_mask),
    .fill_out_addr (fill_out_addr),
    .fill_out_data (fill_out_data),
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

  word_t       index_queue [$];
  int          index_idle_percent = 0;
  int          index_credits = INDEX_CREDITS;
  longint      index_words_sent = 0;
  longint      index_words_since_reset = 0;
  int          list_generation = 0;
  bit          list_open = 0;
  longint      index_allowed_from = 0;
  bit          index_pending_sample = 0;

  fill_beat_t  fill_queue [$];
  int          fill_gap_percent = 0;
  int          tile_generation = 0;
  int          tiles_started = 0;
  int          tiles_done = 0;
  longint      fill_beats_sent = 0;
  bit          fill_previous_valid = 0;
  logic [3:0]  fill_previous_mask = '0;
  logic [9:0]  fill_previous_addr = '0;
  logic [127:0] fill_previous_data = '0;

  int          act_credits = ACT_CREDITS;
  longint      credit_returns [$];
  int          credit_delay_min = 1;
  int          credit_delay_max = 1;
  bit          credit_hold = 0;
  bit          credit_junk = 0;
  longint      rate_activations = 0;
  bit          rate_counting = 0;
  longint      words_received = 0;
  bit          burst_watch = 0;
  int          burst_words = 0;
  longint      burst_first = 0;
  longint      burst_last = 0;

  int          core_reset_left = 0;
  bit          reset_driven = 0;
  bit          rst_previous = 0;
  longint      core_reset_count = 0;
  longint      reset_start_cycle = 0;
  int          minimum_core_resets = 0;
  longint      words_at_reset = 0;

  // What the bench offers in the first cycle after the next reset, put in place when it begins
  bit          release_ready = 0;
  word_t       release_words [$];
  fill_beat_t  release_beats [$];
  bit          release_credit = 0;
  bit          credit_at_release = 0;
  longint      credits_at_release = 0;
  logic [47:0] ring_release_messages [$];
  bit          ring_release_ready = 0;

  logic [31:0] scratch = '0;
  logic [47:0] ring_queue [$];
  int          ring_gap_percent = 0;
  ring_expect_t ring_expected [$];
  int          ring_reset_left = 0;
  bit          ring_rst_previous = 0;
  bit          ring_rst_driven = 0;
  longint      ring_take_from = 0;
  longint      ring_reset_count = 0;
  longint      ring_reset_start_cycle = 0;
  int          minimum_ring_resets = 0;
  bit          ring_junk = 0;
  longint      ring_messages_checked = 0;

  // Clocks

  initial begin
    read_plusargs();
    model_clear(0);
    for (int p = 0; p < POSITIONS; p++) begin
      tile[0][p] = '0;
      tile_known[0][p] = 0;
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
      $display("state: %0d words queued, %0d index credits, %0d activation credits, %0d words expected, %0d fill beats queued, %0d ring messages queued, %0d expected",
               index_queue.size(), index_credits, act_credits, expected[0].size(), fill_queue.size(),
               ring_queue.size(), ring_expected.size());
      $display("BENCH FAIL");
      $finish;
    end
    if (checks_on) begin
      sample_link();
      copy_age_sample(act_valid, act_data, 1'b1);
      sample_fill();
      sample_index();
      check_idle();
      sample_core_reset();
    end else if (!rst_n && checks_armed) begin
      checks_on = 1;
      rst_previous = 0;
    end
    drive_core_reset();
    if (random_inputs)
      drive_random_inputs();
    else begin
      drive_index();
      drive_fill();
      drive_credits();
    end
    scan_in <= 8'($urandom);
  end

  // Junk on every input, to leave the slice in a random state before a reset
  task automatic drive_random_inputs();
    idx_valid <= chance(50);
    idx_data <= {$urandom, $urandom};
    idx_format <= chance(50);
    idx_last <= chance(50);
    act_credit <= chance(50);
    fill_in_valid <= chance(50);
    fill_in_mask <= 4'($urandom);
    fill_in_addr <= 10'($urandom);
    fill_in_data <= {4{$urandom}};
  endtask

  // Link monitor and credit return

  task automatic sample_link();
    longint latency;
    // A credit is taken in every cycle in which rst_n is sampled high, the release cycle included
    if (rst_n && act_credit && !credit_junk)
      act_credits++;
    if (!rst_previous) begin
      if (act_valid !== 1'b0)
        fail("act_valid high while rst_n is low");
      return;
    end
    if (act_valid === 1'b1) begin
      if (act_credits <= 0)
        fail("a word was sent without an activation credit");
      act_credits--;
      words_received++;
      latency = model_check_word(0, act_data, cycle);
      if (case_mode)
        case_check_word(act_data);
      if (measure_latency) begin
        $display("latency: %0d cycles", latency);
        if (latency > worst_latency)
          worst_latency = latency;
      end
      if (case_timed)
        check_timed_word(latency);
      if (rate_counting)
        for (int lane = 0; lane < 8; lane++)
          rate_activations += act_data[64 + lane] ? 1 : 0;
      if (burst_watch) begin
        if (burst_words == 0)
          burst_first = cycle;
        burst_last = cycle;
        burst_words++;
      end
      credit_returns.push_back(cycle + random_range(credit_delay_min, credit_delay_max));
    end else if (act_valid !== 1'b0)
      fail("act_valid unknown");
  endtask

  task automatic drive_credits();
    if (reset_driven) begin
      // Credits offered during reset must not count
      credit_junk = 1;
      credit_returns.delete();
      act_credit <= chance(50);
      return;
    end
    credit_junk = 0;
    if (credit_at_release) begin
      credit_at_release = 0;
      credits_at_release++;
      act_credit <= 1'b1;
    end else if (!credit_hold && credit_returns.size() > 0 && credit_returns[0] <= cycle + 1) begin
      credit_returns.delete(0);
      act_credit <= 1'b1;
    end else
      act_credit <= 1'b0;
  endtask

  // Fill driver and monitor

  task automatic sample_fill();
    logic [3:0] shifted = {1'b0, fill_previous_mask[3:1]};
    bit expect_valid = fill_previous_valid && shifted != 0;
    if (!rst_previous) begin
      if (fill_out_valid !== 1'b0)
        fail("fill_out_valid high while rst_n is low");
    end else if (fill_out_valid !== expect_valid)
      fail($sformatf("fill_out_valid %0d, expected %0d", fill_out_valid, expect_valid));
    else if (expect_valid && (fill_out_mask !== shifted || fill_out_addr !== fill_previous_addr ||
                              fill_out_data !== fill_previous_data))
      fail($sformatf("fill beat forwarded as mask %h addr %0d, expected mask %h addr %0d%s", fill_out_mask,
                     fill_out_addr, shifted, fill_previous_addr,
                     fill_out_data !== fill_previous_data ? " and data differs" : ""));

    // A beat is taken only where rst_n is sampled high
    fill_previous_valid = fill_in_valid && rst_n;
    fill_previous_mask = fill_in_mask;
    fill_previous_addr = fill_in_addr;
    fill_previous_data = fill_in_data;
    if (fill_in_valid && rst_n && fill_in_mask[0] && !random_inputs)
      tile_write_beat(0, 16 * int'(fill_in_addr), fill_in_data, cycle);
  endtask

  // The slice has no fence of its own, so the bench keeps tiles and lists apart as the top does.
  function automatic bit fill_may_start(fill_beat_t beat);
    if (index_queue.size() > 0 && index_queue[0].generation < beat.generation)
      return 0;
    return !list_open && expected[0].size() == 0;
  endfunction

  task automatic drive_fill();
    if (reset_driven) begin
      // Beats offered during reset must be neither written nor forwarded
      fill_in_valid <= 1'b1;
      fill_in_mask <= 4'($urandom) | 4'b0001;
      fill_in_addr <= 10'(random_range(0, 3));
      fill_in_data <= {4{$urandom}};
      return;
    end
    if (fill_queue.size() > 0 && !chance(fill_gap_percent) &&
        (fill_queue[0].generation <= tiles_started || fill_may_start(fill_queue[0]))) begin
      fill_in_valid <= 1'b1;
      fill_in_mask <= fill_queue[0].mask;
      fill_in_addr <= fill_queue[0].address;
      fill_in_data <= fill_queue[0].data;
      tiles_started = fill_queue[0].generation;
      if (fill_queue[0].tile_end) begin
        tiles_done = fill_queue[0].generation;
        // The write is complete three cycles after the beat is on fill_in
        index_allowed_from = cycle + 4;
      end
      fill_beats_sent++;
      fill_queue.delete(0);
    end else begin
      fill_in_valid <= 1'b0;
      fill_in_mask <= 4'($urandom);
      fill_in_addr <= 10'($urandom);
      fill_in_data <= {4{$urandom}};
    end
  endtask

  // Index driver and monitor

  task automatic sample_index();
    index_pending_sample = 0;
    if (!rst_previous && idx_credit !== 1'b0)
      fail("idx_credit high while rst_n is low");
    if (!rst_n)
      return;
    if (idx_credit === 1'b1) begin
      index_credits += 64;
      if (index_credits > INDEX_CREDITS)
        fail($sformatf("idx_credit returns more than the %0d words of the index buffer", INDEX_CREDITS));
    end
    if (idx_valid && !random_inputs) begin
      index_words_sent++;
      index_words_since_reset++;
      model_index_word(0, idx_data, idx_format, idx_last, cycle);
      list_open = !idx_last;
    end
  endtask

  task automatic drive_index();
    word_t word;
    if (reset_driven) begin
      // Words offered during reset must be dropped
      idx_valid <= 1'b1;
      idx_data <= {$urandom, $urandom};
      idx_format <= chance(50);
      idx_last <= chance(50);
      return;
    end
    if (index_queue.size() > 0 && index_credits > 0 && !chance(index_idle_percent) &&
        (index_queue[0].generation < tiles_done ||
         (index_queue[0].generation == tiles_done && cycle + 1 >= index_allowed_from))) begin
      word = index_queue[0];
      index_queue.delete(0);
      index_credits--;
      index_pending_sample = 1;
      idx_valid <= 1'b1;
      idx_data <= word.data;
      idx_format <= word.format;
      idx_last <= word.last;
    end else begin
      idx_valid <= 1'b0;
      idx_data <= {$urandom, $urandom};
      idx_format <= chance(50);
      idx_last <= chance(50);
    end
  endtask

  task automatic check_idle();
    if (!idle_checking)
      return;
    if (act_valid !== 1'b0 || idx_credit !== 1'b0 || fill_out_valid !== 1'b0)
      fail("activity on an idle slice");
  endtask

  // Core reset

  task automatic sample_core_reset();
    if (!rst_n && rst_previous) begin
      // Everything in flight in the slice is dropped from this edge on
      core_reset_count++;
      core_reset_start_ps = now_ps();
      snapshot_core_reset(0, 1);
      model_clear(0);
      list_open = 0;
      index_credits = INDEX_CREDITS;
      index_words_since_reset = 0;
      act_credits = ACT_CREDITS;
      words_at_reset = words_received;
      // The host gives up a tile that the reset cut short
      tiles_done = tiles_started;
      // A beat on fill_in in cycle t-2 or t-1 completes its write no sooner than the end of cycle
      // t+1, where the logic is cleared, so it may or may not have been written
      tile_uncertain_since(0, cycle - 2);
      if (release_ready) begin
        release_ready = 0;
        index_queue = release_words;
        fill_queue = release_beats;
        credit_at_release = release_credit;
      end
    end
    if (!rst_n && rst_previous)
      reset_start_cycle = cycle;
    if (rst_n && !rst_previous) begin
      core_reset_end_ps = now_ps();
      if (cycle == reset_start_cycle + CORE_RESET_MIN)
        minimum_core_resets++;
    end
    rst_previous = rst_n;
  endtask

  task automatic drive_core_reset();
    reset_driven = core_reset_left > 0;
    if (core_reset_left > 0) begin
      rst_n <= 1'b0;
      core_reset_left--;
    end else
      rst_n <= 1'b1;
  endtask

  // Ring node: every message leaves two ring cycles after it entered

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_checks_on) begin
      sample_ring_out();
      sample_ring_in();
      sample_ring_reset();
    end else if (!ring_rst_n && checks_armed) begin
      ring_checks_on = 1;
      ring_rst_previous = 0;
    end
    drive_ring_reset();
    drive_ring_in();
  end

  task automatic sample_ring_out();
    ring_expect_t entry;
    bit due = ring_expected.size() > 0 && ring_expected[0].entry_edge + 2 == ring_cycle;
    if (!ring_rst_previous) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high while ring_rst_n is low");
      return;
    end
    if (ring_out_valid !== due) begin
      fail($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid, due));
      if (due)
        ring_expected.delete(0);
      return;
    end
    if (!due)
      return;
    entry = ring_expected[0];
    ring_expected.delete(0);
    ring_messages_checked++;
    if (entry.snapshot_address < 0) begin
      if (ring_out_data !== entry.message)
        fail($sformatf("ring message %012h, expected %012h", ring_out_data, entry.message));
    end else begin
      if (ring_out_data[47:32] !== entry.message[47:32])
        fail($sformatf("ring message %012h, expected %04h_xxxxxxxx", ring_out_data, entry.message[47:32]));
      check_snapshot(0, entry.snapshot_address, ring_out_data[31:0], entry.entry_ps,
                     entry.snapshot_address == 2 && !replays_exact ? 32'hffff_ffff :
                     counter_field(released[0], entry.snapshot_address),
                     $sformatf("register %0d", entry.snapshot_address));
      copy_age_check(0, entry.snapshot_address, ring_out_data[31:0]);
    end
  endtask

  task automatic ring_enter(logic [47:0] message);
    ring_expect_t entry;
    logic [47:0] result = message;
    int address = int'(message[39:32]);
    entry.entry_edge = ring_cycle;
    entry.entry_ps = now_ps();
    entry.snapshot_address = -1;
    if (!message[42]) begin
      if (message[47:44] != 0)
        result[47:44] = message[47:44] - 4'd1;
      else
        case (address)
          0, 1, 2: begin
            result = ring_performed(result, 1, 0);
            entry.snapshot_address = address;
          end
          3: begin
            result = ring_performed(result, 1, scratch);
            if (message[43])
              scratch = message[31:0];
          end
          default: result = ring_performed(result, 0, 0);
        endcase
    end
    entry.message = result;
    ring_expected.push_back(entry);
  endtask

  task automatic sample_ring_in();
    if (!(ring_in_valid && ring_rst_n))
      return;
    if (ring_junk)
      fail("bench: a junk ring message where one is taken");
    ring_enter(ring_in_data);
    ring_queue.delete(0);
  endtask

  task automatic sample_ring_reset();
    if (!ring_rst_n && ring_rst_previous) begin
      ring_reset_count++;
      ring_reset_start_cycle = ring_cycle;
      ring_expected.delete();
      scratch = '0;
      if (ring_release_ready) begin
        ring_release_ready = 0;
        ring_queue = ring_release_messages;
      end
    end
    if (ring_rst_n && !ring_rst_previous) begin
      ring_take_from = ring_cycle;
      if (ring_cycle == ring_reset_start_cycle + RING_RESET_MIN)
        minimum_ring_resets++;
      ring_reset_end_ps = now_ps();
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

  task automatic drive_ring_in();
    // Messages offered while the node is in reset must be ignored
    ring_junk = !ring_rst_driven || random_inputs;
    if (ring_junk) begin
      ring_in_valid <= random_inputs ? chance(50) : 1'b1;
      ring_in_data <= ring_message(0, 1, 3, $urandom);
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

  // Case replay

  bit           case_mode = 0;
  logic [72:0]  case_words [$];
  logic [63:0]  case_tile_lines [2048];
  logic [271:0] case_beats [CASE_BEATS_MAX];
  logic [72:0]  case_link_words [CASE_WORDS_MAX];
  logic [31:0]  case_counts [9];

  // The first link word that an index word closes comes within the limit, and every further
  // one that the same word closes comes in the next cycle. The model tags each link word with
  // the cycle of the word that closed it.
  bit          case_timed = 0;
  longint      timed_tag = -1;
  longint      timed_cycle = -1;

  function automatic void check_timed_word(longint latency);
    longint tag = cycle - latency;
    $display("timed word: %0d cycles after the word that closed it", latency);
    if (tag == timed_tag && cycle != timed_cycle + 1)
      fail($sformatf("link word %0d cycles after the one before it, both closed by the word of cycle %0d",
                     cycle - timed_cycle, tag));
    else if (tag != timed_tag && latency > LATENCY_LIMIT)
      fail($sformatf("link word %0d cycles after the word that closed it, more than %0d", latency, LATENCY_LIMIT));
    timed_tag = tag;
    timed_cycle = cycle;
  endfunction

  function automatic void case_check_word(logic [72:0] word);
    logic [72:0] wanted;
    if (case_words.size() == 0) begin
      fail($sformatf("word %019h beyond the case's expected words", word));
      return;
    end
    wanted = case_words[0];
    case_words.delete(0);
    if (word !== wanted)
      fail($sformatf("word %019h, case expects %019h", word, wanted));
  endfunction

  // Orchestration helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_drained(int extra = 4);
    while (index_queue.size() > 0 || index_pending_sample || fill_queue.size() > 0 || expected[0].size() > 0)
      @(posedge clk);
    wait_cycles(extra);
  endtask

  task automatic wait_ring_drained();
    while (ring_queue.size() > 0 || ring_expected.size() > 0)
      @(posedge ring_clk);
    wait_ring_cycles(1);
  endtask

  // Counted from the reset's first edge, because a short reset is over before a wait on the
  // pin could see it
  task automatic core_reset_begin(int length);
    longint resets = core_reset_count;
    @(posedge clk);
    core_reset_left = length;
    while (core_reset_count == resets)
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
    longint resets = ring_reset_count;
    @(posedge ring_clk);
    ring_reset_left = length;
    while (ring_reset_count == resets)
      @(posedge ring_clk);
  endtask

  task automatic ring_reset_wait();
    while (ring_reset_left > 0 || !ring_rst_previous)
      @(posedge ring_clk);
  endtask

  task automatic ring_reset(int length);
    ring_reset_begin(length);
    ring_reset_wait();
  endtask

  task automatic both_resets(int core_length = 16, int ring_length = 8);
    longint core_resets = core_reset_count;
    longint ring_resets = ring_reset_count;
    @(posedge ring_clk);
    ring_reset_left = ring_length;
    @(posedge clk);
    core_reset_left = core_length;
    while (core_reset_count == core_resets || ring_reset_count == ring_resets || core_reset_left > 0 ||
           !rst_previous || ring_reset_left > 0 || !ring_rst_previous)
      @(posedge clk);
  endtask

  // Index lists

  function automatic word_t random_word(int kind, int choice);
    word_t word;
    word.format = 0;
    word.last = 0;
    word.generation = 0;
    case (kind)
      DENSE: word.data = random_bitmap_exact(16);
      RANDOM: word.data = random_bitmap(25);
      CONFLICT: begin
        word.format = chance(50);
        word.data = word.format ? random_run_length(14, 20) : random_bitmap(random_range(2, 14));
      end
      default: begin
        word.format = choice >= 6;
        case (choice)
          0: word.data = '0;
          1: word.data = '1;
          2, 3: word.data = random_bitmap(random_range(0, 100));
          4, 5: word.data = random_bitmap(random_range(1, 8));
          6: word.data = '1;
          7: word.data = random_run_length(random_range(0, 14), 0);
          default: word.data = random_run_length(14, random_range(0, 100));
        endcase
      end
    endcase
    return word;
  endfunction

  task automatic queue_words(word_t words[$]);
    words[words.size() - 1].last = 1;
    foreach (words[i]) begin
      words[i].generation = list_generation;
      index_queue.push_back(words[i]);
    end
  endtask

  task automatic queue_list(int kind, int word_count);
    word_t words[$];
    int choice = random_range(0, 9);
    for (int w = 0; w < word_count; w++) begin
      if (w % 4 == 0 && chance(30))
        choice = random_range(0, 9);
      words.push_back(random_word(kind, choice));
    end
    queue_words(words);
  endtask

  task automatic queue_bitmap_list(logic [63:0] data[$]);
    word_t words[$];
    word_t word;
    word.format = 0;
    word.last = 0;
    word.generation = 0;
    foreach (data[i]) begin
      word.data = data[i];
      words.push_back(word);
    end
    queue_words(words);
  endtask

  // One position, in word word_index of a list of word_count words
  task automatic queue_single(int word_count, int word_index, int offset, bit format);
    word_t words[$];
    word_t word;
    word.format = format;
    word.last = 0;
    word.generation = 0;
    for (int w = 0; w < word_count; w++) begin
      word.data = format ? '1 : '0;
      if (w == word_index) begin
        if (format)
          word.data[3:0] = 4'(offset % 15);
        else
          word.data[offset % 64] = 1'b1;
      end
      words.push_back(word);
    end
    queue_words(words);
  endtask

  // Tiles: beats of mask 1 from address 0, with new bytes that differ wherever old ones are known
  task automatic queue_tile(int beat_count, int first_address = 0);
    fill_beat_t beat;
    int position;
    tile_generation++;
    for (int n = 0; n < beat_count; n++) begin
      beat.mask = 4'b0001 | (4'($urandom) & 4'b1110);
      beat.address = 10'(first_address + n);
      beat.generation = tile_generation;
      beat.tile_end = n == beat_count - 1;
      for (int i = 0; i < 16; i++) begin
        position = 16 * int'(beat.address) + i;
        beat.data[8*i +: 8] = tile[0][position] ^ 8'(random_range(1, 255));
      end
      fill_queue.push_back(beat);
    end
    list_generation = tile_generation;
  endtask

  task automatic fill_tile(int beat_count);
    queue_tile(beat_count);
    while (tiles_done < tile_generation)
      @(posedge clk);
    wait_cycles(5);
  endtask

  // Ring helpers

  task automatic ring_send(int hop, bit write, int address, logic [31:0] data);
    ring_queue.push_back(ring_message(hop, write, address, data));
  endtask

  task automatic ring_read_counters();
    for (int address = 0; address < 3; address++)
      ring_send(0, 0, address, $urandom);
  endtask

  // Background traffic

  bit traffic_on = 0;
  int traffic_kind = MIXED;
  int traffic_words_min = 1;
  int traffic_words_max = 12;

  task automatic traffic();
    forever begin
      @(posedge clk);
      if (traffic_on && index_queue.size() < 16 && core_reset_left == 0)
        queue_list(traffic_kind, random_range(traffic_words_min, traffic_words_max));
    end
  endtask

  task automatic start_slice(bit with_tile, int core_length = 0, int ring_length = 8);
    core_reset_left = core_length > 0 ? core_length : 16 + random_range(0, 4);
    ring_reset_left = ring_length;
    random_inputs = 0;
    checks_armed = 1;
    while (!checks_on || !ring_checks_on)
      @(posedge clk);
    while (core_reset_left > 0 || !rst_previous || ring_reset_left > 0 || !ring_rst_previous)
      @(posedge clk);
    previous_known = 0;
    if (with_tile)
      fill_tile(1024);
  endtask

  task automatic finish_run();
    int open_words;
    wait_drained(30);
    wait_ring_drained();
    if (expected[0].size() > 0)
      fail($sformatf("%0d words never came", expected[0].size()));
    // Every word read leaves its half, so only the words of the half in use stay out
    open_words = int'(index_words_since_reset % 64);
    if (index_credits != INDEX_CREDITS - open_words)
      fail($sformatf("%0d index credits at the end, expected %0d", index_credits, INDEX_CREDITS - open_words));
    $display("checked %0d index words, %0d words out, %0d fill beats, %0d ring messages, %0d core and %0d ring resets",
             index_words_sent, words_received, fill_beats_sent, ring_messages_checked, core_reset_count,
             ring_reset_count);
    if (core_reset_count > 0)
      $display("core resets: %0d of %0d cycles, %0d credits in a release cycle, %0d bytes read that a reset may have left unwritten (%0d old)",
               minimum_core_resets, CORE_RESET_MIN, credits_at_release, uncertain_bytes_read, uncertain_bytes_old);
    if (ring_reset_count > 0)
      $display("ring resets: %0d of %0d cycle", minimum_ring_resets, RING_RESET_MIN);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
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
      "fill": run_fill();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "snapshot_ring_reset": run_snapshot_ring_reset();
      "both_resets": run_both_resets();
      "short_resets": run_short_resets();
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
    cycle_limit = 30000;
    replays_exact = 1;
    start_slice(1);

    // Isolated lists on an idle slice, timed from the word that ends the list
    for (int w = 0; w < 4; w++)
      for (int format = 0; format < 2; format++) begin
        wait_drained(24);
        measure_latency = 1;
        queue_single(4, w, random_range(0, 63), 1'(format));
        wait_drained(1);
        wait_drained(24);
        queue_single(1, 0, random_range(0, 63), 1'(format));
        wait_drained(1);
        measure_latency = 0;
      end
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("latency of %0d cycles, more than %0d", worst_latency, LATENCY_LIMIT));

    // Sustained conflict-free traffic, credits returned in the next cycle
    traffic_kind = DENSE;
    traffic_words_max = 16;
    traffic_on = 1;
    measure_rate(300, 3000, "activations_per_cycle");
    traffic_on = 0;
    read_counters_settled();
  endtask

  task automatic run_idle();
    longint start_ps;
    cycle_limit = 6000;
    start_slice(0);
    wait_cycles(100);
    start_ps = now_ps();
    idle_checking = 1;
    wait_cycles(3000);
    idle_checking = 0;
    $display("FIGURE window_start_ns %0.1f", real'(start_ps) / 1000.0);
    $display("FIGURE window_end_ns %0.1f", $realtime);
  endtask

  task automatic run_cases();
    string folder;
    int    file;
    word_t word;
    fill_beat_t beat;
    cycle_limit = 150000;
    start_slice(0);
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
      if (case_counts[0] > CASE_BEATS_MAX || case_counts[1] > CASE_WORDS_MAX) begin
        fail($sformatf("case %s: %0d beats and %0d words, more than the bench holds", case_names[c],
                       case_counts[0], case_counts[1]));
        continue;
      end
      $readmemh({folder, "beats.hex"}, case_beats, 0, case_counts[0] - 1);
      case_words.delete();
      if (case_counts[1] > 0) begin
        $readmemh({folder, "link0.hex"}, case_link_words, 0, case_counts[1] - 1);
        for (int i = 0; i < case_counts[1]; i++)
          case_words.push_back(case_link_words[i]);
      end
      $display("case %s: %0d beats in all, %0d words on link 0", case_names[c], case_counts[0], case_counts[1]);

      tile_generation++;
      for (int n = 0; n < 1024; n++) begin
        beat.mask = 4'b0001;
        beat.address = 10'(n);
        beat.generation = tile_generation;
        beat.tile_end = n == 1023;
        beat.data = {case_tile_lines[2*n + 1], case_tile_lines[2*n]};
        fill_queue.push_back(beat);
      end
      list_generation = tile_generation;

      case_timed = case_is_timed(case_names[c]);
      credit_delay_min = 1;
      credit_delay_max = case_timed ? 1 : 8;
      case_mode = 1;
      for (int i = 0; i < case_counts[0]; i++)
        if (case_beats[i][270:268] == 3'd0)
          for (int w = 0; w < 4; w++) begin
            word.data = case_beats[i][64*w +: 64];
            word.format = case_beats[i][264];
            word.last = case_beats[i][260] && w == 3;
            word.generation = list_generation;
            if (case_timed && word.last)
              send_timed_list(word);
            else
              index_queue.push_back(word);
          end
      wait_drained(4);
      case_mode = 0;
      case_timed = 0;
      if (case_words.size() > 0)
        fail($sformatf("case %s: %0d words short", case_names[c], case_words.size()));
    end
  endtask

  // The words ahead of the last go first, and the last follows 16 cycles after them, so a
  // link word that waits for it is timed from the word with last.
  task automatic send_timed_list(word_t last_word);
    word_t words[$];
    words = index_queue;
    index_queue.delete();
    wait_drained(24);
    foreach (words[i])
      index_queue.push_back(words[i]);
    while (index_queue.size() > 0 || index_pending_sample)
      @(posedge clk);
    wait_cycles(16);
    index_queue.push_back(last_word);
    wait_drained(1);
  endtask

  task automatic run_random_bitmaps();
    cycle_limit = 12000;
    start_slice(1);
    traffic_kind = RANDOM;
    traffic_words_max = 24;
    traffic_on = 1;
    measure_rate(300, 3000, "random_rate");
    traffic_on = 0;

    // Long lists, whose positions reach the upper half of the tile and wrap
    traffic_words_min = 32;
    traffic_words_max = 96;
    traffic_on = 1;
    wait_cycles(1500);
    traffic_on = 0;
    traffic_words_min = 1;
    wait_drained(8);

    check_dense_burst();
    read_counters_settled();
  endtask

  // A dense list sends one full link word a cycle, also where a word reaches the decoder while
  // the word ahead of it still fills the compactor and the stages between them are empty. The
  // fourth word is followed by the rest of the list five cycles later, while it takes seven
  // cycles to compact.
  task automatic check_dense_burst();
    word_t words[$];
    word_t word;
    word.format = 0;
    word.last = 0;
    word.generation = list_generation;
    credit_delay_min = 1;
    credit_delay_max = 1;
    for (int w = 0; w < 4; w++) begin
      word.data = w == 3 ? {64{1'b1}} : 64'd0;
      index_queue.push_back(word);
    end
    burst_words = 0;
    burst_watch = 1;
    while (index_queue.size() > 0)
      @(posedge clk);
    wait_cycles(4);
    word.data = '1;
    for (int w = 0; w < 4; w++)
      words.push_back(word);
    queue_words(words);
    wait_drained(4);
    burst_watch = 0;
    if (burst_words != 40 || burst_last - burst_first != 39)
      fail($sformatf("a dense list of 40 words took %0d cycles for %0d words", burst_last - burst_first + 1,
                     burst_words));
  endtask

  task automatic queue_conflict_lists();
    word_t words[$];
    word_t word;

    // 5, 69 and 84: two words in bank 0, one in bank 2
    queue_bitmap_list('{64'h20, 64'h0010_0020});
    // 0, 64, ... 448: eight words in bank 0
    queue_bitmap_list('{64'h1, 64'h1, 64'h1, 64'h1, 64'h1, 64'h1, 64'h1, 64'h1});
    // 0, 1, 8, 64, 65, 72, 136, 200: merges in bank 0, four words in bank 1
    queue_bitmap_list('{64'h103, 64'h103, 64'h100, 64'h100});
    // every group of a full word merges into one bank word
    queue_bitmap_list('{64'hffff_ffff_ffff_ffff, 64'h0, 64'h8000_0000_0000_0001});

    // Run-length codes to 7, 71 and 135 in bank 0
    word.format = 1;
    word.last = 0;
    word.generation = 0;
    word.data = 64'hffff_f3ff_ff3f_fff7;
    words.push_back(word);
    queue_words(words);

    // 16382, 16383, 0, 1, 7, 8 and 64 in one group, across the cursor wrap
    words.delete();
    for (int w = 0; w < 69; w++) begin
      word.data = w == 68 ? 64'hffaf_ff05_0002_ffff : '1;
      words.push_back(word);
    end
    queue_words(words);

    for (int i = 0; i < 6; i++)
      queue_list(CONFLICT, random_range(1, 12));
  endtask

  task automatic run_conflicts();
    cycle_limit = 20000;
    replays_exact = 1;
    start_slice(1);
    for (int round = 0; round < 3; round++) begin
      queue_conflict_lists();
      wait_drained(4);
    end
    traffic_kind = CONFLICT;
    traffic_words_max = 12;
    traffic_on = 1;
    wait_cycles(2000);
    traffic_on = 0;
    read_counters_settled();
  endtask

  task automatic run_stalls();
    cycle_limit = 30000;
    start_slice(1);
    traffic_kind = MIXED;
    traffic_words_max = 12;

    // Credits back late and in bursts
    traffic_on = 1;
    for (int phase = 0; phase < 8; phase++) begin
      credit_delay_min = random_range(1, 10);
      credit_delay_max = credit_delay_min + random_range(0, 30);
      index_idle_percent = random_range(0, 50);
      wait_cycles(250);
    end
    traffic_on = 0;
    index_idle_percent = 0;
    credit_delay_min = 1;
    credit_delay_max = 3;
    wait_drained(30);

    // Credits held back across several list ends until the slice is idle
    credit_hold = 1;
    for (int i = 0; i < 4; i++)
      queue_single(random_range(1, 4), 0, random_range(0, 63), chance(50));
    wait_cycles(300);
    ring_read_counters();
    wait_ring_drained();
    credit_hold = 0;
    wait_drained(10);

    // Credits must survive the idle slice
    traffic_on = 1;
    wait_cycles(600);

    // Held back under full traffic, so that credits and the index buffer run out
    credit_hold = 1;
    wait_cycles(400);
    credit_hold = 0;
    for (int phase = 0; phase < 4; phase++) begin
      credit_delay_min = random_range(1, 20);
      credit_delay_max = credit_delay_min + random_range(0, 60);
      wait_cycles(300);
    end
    traffic_on = 0;
    credit_delay_min = 1;
    credit_delay_max = 1;
    wait_drained(8);

    // Full index buffer
    full_buffer_jam = -1;
    for (int jam_word = 48; jam_word < 64 && full_buffer_jam < 0; jam_word++)
      fill_index_buffer(jam_word);
    if (full_buffer_jam < 0)
      fail("no jam let an index credit back while the credits were held, so the buffer was never full");
    else
      $display("index buffer full with the jam at word %0d", full_buffer_jam);
    read_counters_settled();
  endtask

  // The index buffer is full when the decoder stalls with its read side right at a half, so that
  // the credit lets in 128 more words. An empty list first brings both sides of the drained buffer
  // to the start of a half. With the activation credits held, the first 64 words of a list are
  // then sent, bitmaps that turn dense from word jam_word on, and left to jam the decoder. The
  // other 128 words follow, empty and alternating in format every four words, so the oldest unread
  // word and the newest differ in format while the buffer stays full. The jam holds a fixed number
  // of words, so the rounds move jam_word up one at a time, and the first round that gets the
  // credit back while held is the one whose reads stopped right at the half.
  int full_buffer_jam = -1;

  task automatic fill_index_buffer(int jam_word);
    word_t  words[$];
    word_t  word;
    longint start;
    int     padding = int'((64 - index_words_since_reset % 64) % 64);
    word.last = 0;
    word.generation = 0;
    word.format = 0;
    word.data = '0;
    for (int w = 0; w < padding; w++)
      words.push_back(word);
    if (padding > 0) begin
      queue_words(words);
      wait_drained(4);
    end

    // First half, left to settle into the jam
    credit_hold = 1;
    word.generation = list_generation;
    for (int w = 0; w < 64; w++) begin
      word.data = w >= jam_word ? {64{1'b1}} : 64'd0;
      index_queue.push_back(word);
    end
    while (index_queue.size() > 0)
      @(posedge clk);
    wait_cycles(64);

    // Empty words to the end of the list
    words.delete();
    for (int w = 64; w < 192; w++) begin
      word.format = w % 8 < 4;
      word.data = word.format ? {64{1'b1}} : 64'd0;
      words.push_back(word);
    end
    queue_words(words);
    start = cycle;
    while (index_queue.size() > 0 && cycle < start + 400)
      @(posedge clk);
    wait_cycles(20);
    if (index_queue.size() == 0)
      full_buffer_jam = jam_word;
    credit_hold = 0;
    wait_drained(4);
  endtask

  task automatic run_fill();
    fill_beat_t beat;
    word_t words[$];
    word_t word;
    cycle_limit = 40000;
    start_slice(1);

    // Random masks, addresses and gaps; only beats with mask bit 0 are written here
    tile_generation++;
    for (int n = 0; n < 600; n++) begin
      beat.mask = 4'($urandom);
      beat.address = 10'($urandom);
      beat.generation = tile_generation;
      beat.tile_end = n == 599;
      beat.data = {4{$urandom}};
      fill_queue.push_back(beat);
    end
    list_generation = tile_generation;
    fill_gap_percent = 30;
    while (tiles_done < tile_generation)
      @(posedge clk);
    fill_gap_percent = 0;

    // Lists right behind partial tiles
    for (int round = 0; round < 6; round++) begin
      queue_tile(random_range(1, 64), random_range(0, 200));
      queue_list(MIXED, random_range(1, 8));
      queue_list(MIXED, random_range(1, 8));
    end
    wait_drained(4);

    // Read the whole tile back, every position in order
    words.delete();
    word.format = 0;
    word.last = 0;
    word.generation = list_generation;
    word.data = '1;
    for (int w = 0; w < 256; w++)
      words.push_back(word);
    queue_words(words);
    wait_drained(4);
  endtask

  task automatic run_ring();
    cycle_limit = 40000;
    start_slice(1);

    // Registers, back to back
    ring_send(0, 0, 3, $urandom);
    ring_send(0, 1, 3, $urandom);
    ring_send(0, 0, 3, $urandom);
    ring_send(0, 1, 3, 32'hffff_ffff);
    ring_send(0, 0, 3, 0);
    ring_read_counters();
    wait_ring_drained();

    // Unknown addresses, messages for other nodes, messages already done
    for (int i = 0; i < 6; i++) begin
      ring_send(0, 0, random_range(4, 255), $urandom);
      ring_send(0, 1, random_range(4, 255), $urandom);
    end
    for (int hop = 1; hop <= 15; hop++)
      ring_send(hop, chance(50), random_range(0, 255), $urandom);
    for (int i = 0; i < 10; i++)
      ring_queue.push_back(48'({$urandom, $urandom}) | 48'h0400_0000_0000);
    wait_ring_drained();

    // Counters under traffic, then settled
    traffic_kind = MIXED;
    credit_delay_min = 1;
    credit_delay_max = 6;
    traffic_on = 1;
    ring_gap_percent = 30;
    for (int i = 0; i < 12; i++) begin
      ring_read_counters();
      ring_send(0, 1, 3, $urandom);
      ring_send(random_range(1, 15), 0, 3, $urandom);
      ring_send(0, 0, 3, 0);
      wait_ring_drained();
    end
    ring_gap_percent = 0;
    traffic_on = 0;
    copy_age_reads(0, 0, 60);
    read_counters_settled();
  endtask

  // The first cycle after the next core reset brings a word that reads back the positions at which
  // the junk fill beats of the reset aimed, or a fill beat and a credit, followed by that read-back.
  // A list over the beats of a tile that the reset cut short may follow, then a dense list, so that
  // the slice always has more words than credits.
  task automatic prepare_release(bit with_fill, int readback_address, int readback_beats);
    word_t       saved_words[$] = index_queue;
    fill_beat_t  saved_beats[$] = fill_queue;
    logic [63:0] probe[$];
    int          address = random_range(4, 63);
    index_queue.delete();
    fill_queue.delete();
    probe.push_back('1);
    if (with_fill) begin
      queue_tile(1, address);
      while (probe.size() <= address / 4)
        probe.push_back('0);
      probe[address / 4][16 * (address % 4) +: 16] = '1;
    end
    queue_bitmap_list(probe);
    if (readback_beats > 0) begin
      probe.delete();
      for (int p = 0; p < 16 * (readback_address + readback_beats); p++) begin
        if (p % 64 == 0)
          probe.push_back('0);
        if (p >= 16 * readback_address)
          probe[p / 64][p % 64] = 1'b1;
      end
      queue_bitmap_list(probe);
    end
    queue_list(DENSE, 16);
    release_words = index_queue;
    release_beats = fill_queue;
    index_queue = saved_words;
    fill_queue = saved_beats;
    release_credit = with_fill;
    release_ready = 1;
  endtask

  task automatic run_core_reset();
    cycle_limit = 40000;
    start_slice(1);
    core_reset_rounds(0);
    read_counters_settled();
  endtask

  task automatic core_reset_rounds(bit shortest);
    int length;
    bit with_fill;
    int readback_address;
    int readback_beats;
    traffic_kind = MIXED;
    for (int round = 0; round < 8; round++) begin
      credit_delay_min = 1;
      credit_delay_max = random_range(1, 10);
      traffic_on = 1;
      ring_gap_percent = 20;
      for (int i = 0; i < 3; i++) begin
        ring_send(0, 1, 3, $urandom);
        ring_read_counters();
        ring_send(0, 0, 3, 0);
      end
      wait_cycles(random_range(50, 400));
      traffic_on = 0;

      length = shortest ? CORE_RESET_MIN : round == 6 ? random_range(17, 60) : 16;
      with_fill = round % 4 >= 2;
      // In rounds 1 and 5 the reset cuts a tile short
      readback_address = random_range(4, 40);
      readback_beats = 0;
      if (round % 4 == 1) begin
        wait_drained(4);
        readback_beats = random_range(8, 40);
        queue_tile(readback_beats, readback_address);
        while (tiles_started < tile_generation)
          @(posedge clk);
        wait_cycles(random_range(2, 6));
      end
      prepare_release(with_fill, readback_address, readback_beats);
      // From round 4 on the credits are held after the reset. The slice must then send exactly the
      // eight words that a reset gives it, and one more for the credit in the release cycle.
      if (round >= 4)
        credit_hold = 1;
      core_reset(length);
      if (round >= 4) begin
        wait_cycles(200);
        if (words_received - words_at_reset != ACT_CREDITS + (with_fill ? 1 : 0))
          fail($sformatf("%0d words after a reset of %0d cycles with the credits held, expected %0d",
                         words_received - words_at_reset, length, ACT_CREDITS + (with_fill ? 1 : 0)));
        credit_hold = 0;
      end
      wait_cycles(random_range(100, 300));
      wait_ring_drained();
    end
    traffic_on = 0;
  endtask

  task automatic run_ring_reset();
    cycle_limit = 40000;
    start_slice(1);
    ring_reset_rounds(0);
    read_counters_settled();
  endtask

  task automatic ring_reset_rounds(bit shortest);
    logic [47:0] saved[$];
    traffic_kind = MIXED;
    credit_delay_min = 1;
    credit_delay_max = 6;
    traffic_on = 1;
    for (int round = 0; round < 8; round++) begin
      ring_send(0, 1, 3, $urandom);
      for (int i = 0; i < 30; i++)
        ring_queue.push_back(random_access(random_range(0, 2), 3, 4));
      wait_ring_cycles(random_range(2, 30));

      // A message in the first cycle after the reset, then the register it cleared
      saved = ring_queue;
      ring_queue.delete();
      ring_send(0, 0, 3, $urandom);
      ring_read_counters();
      ring_release_messages = ring_queue;
      ring_queue = saved;
      ring_release_ready = 1;
      ring_reset(shortest ? RING_RESET_MIN : round == 6 ? random_range(9, 20) : 8);
      wait_ring_drained();
    end
    traffic_on = 0;
  endtask

  // Counter reads in every ring cycle from the release cycle of a ring reset, in turn
  localparam int SNAPSHOT_READS = 21;
  localparam int SNAPSHOT_ATTEMPTS = 72;

  task automatic queue_snapshot_reads();
    for (int i = 0; i < SNAPSHOT_READS; i++)
      ring_send(0, 0, i % 3, $urandom);
  endtask

  // The run starts from all ones (+verilator+rand+reset+1). The snapshot's acknowledge, request
  // synchronizer and holding register then start at 1, and no reset clears them.
  task automatic run_snapshot_ring_reset();
    cycle_limit = 60000;

    // Power-up, with the counters cleared before the ring reset ends
    // The pin is low from time zero, so the first ring edge is already a cycle of the reset
    core_reset_left = 16;
    ring_reset_left = RING_RESET_MIN - 1;
    checks_armed = 1;
    queue_snapshot_reads();
    while (!checks_on || !ring_checks_on)
      @(posedge clk);
    while (core_reset_left > 0 || !rst_previous || ring_reset_left > 0 || !ring_rst_previous)
      @(posedge clk);
    previous_known = 0;
    wait_ring_drained();
    fill_tile(1024);
    ring_reset_rounds(0);

    // Resets shortly after the core side takes a copy, at the slice's minimum and at the unit's
    // The offset moves the reset through every phase of the handshake.
    traffic_kind = MIXED;
    credit_delay_min = 1;
    credit_delay_max = 2;
    traffic_on = 1;
    for (int attempt = 0; attempt < SNAPSHOT_ATTEMPTS; attempt++) begin
      wait_ring_cycles(1);
      wait_cycles(attempt % 36 * 2);
      queue_snapshot_reads();
      ring_release_messages = ring_queue;
      ring_release_ready = 1;
      ring_queue.delete();
      ring_reset(attempt % 2 == 0 ? RING_RESET_MIN : 8);
      wait_ring_drained();
    end
    traffic_on = 0;
    read_counters_settled();
    $display("snapshot: %0d reads within 16 ring cycles after a ring reset, %0d of them 0", reads_after_ring_reset,
             zeros_after_ring_reset);
  endtask

  task automatic run_both_resets();
    cycle_limit = 60000;

    // Random state from junk on every input before the first reset
    rst_n = 1;
    ring_rst_n = 1;
    random_inputs = 1;
    wait_cycles(random_range(20, 200));
    start_slice(1);
    reset_sweep(0);
    read_counters_settled();
  endtask

  // Each reset at its minimum from a random state, in mid-traffic with an access in the first cycle
  // after it, and against the snapshot handshake
  task automatic run_short_resets();
    cycle_limit = 60000;
    rst_n = 1;
    ring_rst_n = 1;
    random_inputs = 1;
    wait_cycles(random_range(20, 200));
    start_slice(1, CORE_RESET_MIN, RING_RESET_MIN);
    core_reset_rounds(1);
    ring_reset_rounds(1);
    reset_sweep(1);
    read_counters_settled();
  endtask

  // Resets against the snapshot handshake, one clk cycle further each time
  task automatic reset_sweep(bit shortest);
    traffic_kind = MIXED;
    credit_delay_min = 1;
    credit_delay_max = 4;
    for (int offset = 0; offset < 36; offset++) begin
      traffic_on = 1;
      wait_ring_cycles(1);
      wait_cycles(offset);
      traffic_on = 0;
      case (offset % 3)
        0: core_reset(shortest ? CORE_RESET_MIN : 16);
        1: both_resets(shortest ? CORE_RESET_MIN : 16, shortest ? RING_RESET_MIN : 8);
        default: ring_reset(shortest ? RING_RESET_MIN : 8);
      endcase
      if (offset % 3 != 2 && offset % 6 == 1)
        fill_tile(1024);
      traffic_on = 1;
      wait_ring_cycles(18);
      ring_read_counters();
      ring_send(0, 0, 3, 0);
      wait_ring_drained();
    end
    traffic_on = 0;
  endtask

endmodule
