// Event builder testbench
`timescale 1ns/1ps

module evb_tb;
  import evb_tb_pkg::*;

  // Ports of the event builder
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         bcr = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;
  logic [7:0]   cg_valid = 8'd0;
  logic [255:0] cg_data = 256'd0;
  wire  [7:0]   cg_ready;
  wire  [63:0]  frame_data;
  wire          frame_valid;
  logic         frame_ready = 1'b0;
  logic [11:0]  paddr = 12'd0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = 32'd0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;

  evb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bcr         (bcr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cg_valid    (cg_valid),
    .cg_data     (cg_data),
    .cg_ready    (cg_ready),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_ready (frame_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr)
  );

  // Register map
  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_GROUP_ENABLE    = 12'h004;
  localparam bit [11:0] REG_TRUNC_LIMIT     = 12'h008;
  localparam bit [11:0] REG_STATUS          = 12'h00C;
  localparam bit [11:0] REG_HITS_STORED     = 12'h010;
  localparam bit [11:0] REG_HITS_TRUNCATED  = 12'h014;
  localparam bit [11:0] REG_HITS_OVERFLOW   = 12'h018;
  localparam bit [11:0] REG_WORDS_DISCARDED = 12'h01C;
  localparam bit [11:0] REG_MISSING_EOB     = 12'h020;
  localparam bit [11:0] REG_FRAMES_SENT     = 12'h024;
  localparam bit [11:0] REG_CHECK_ERRORS    = 12'h028;
  localparam bit [31:0] ID_VALUE            = 32'h4556_4201;

  localparam int FIFO_WORDS = 4;
  localparam int SLOTS = 32;
  localparam int READ_AHEAD = 8;
  bit side_done;
  localparam int MAX_CYCLES = 400000;

  // Run settings
  string  test_name = "workload";
  string  inject = "";
  real    period_ns = 12.5;
  real    pclk_period_ns = 50.0;
  real    pclk_offset_ns = 17.3205;
  longint cycle_limit = 100000;

  // Failure and progress
  function automatic void fail(string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $fatal(1, "evb_tb: %s", reason);
  endfunction

  // A failure that lets the run go on, so that its other checks still run
  string late_failures[$];

  function automatic void fail_later(string reason);
    $display("evb_tb: %s: failure noted: %s", test_name, reason);
    late_failures.push_back(reason);
  endfunction

  function automatic void note(string text);
    $display("evb_tb: %s: %s", test_name, text);
  endfunction

  // Cycle counts of both clocks
  longint cycle = 0;
  longint pclk_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  // ---------------------------------------------------------------------------
  // Column-group drivers

  typedef struct {
    int        gap;
    bit [31:0] word;
  } item_t;

  item_t    group_queue[8][$];
  bit [7:0] presenting = 8'd0;
  bit [7:0] gap_loaded = 8'd0;
  int       gap_left[8];
  bit [7:0] transferred = 8'd0;
  bit [7:0] follow = 8'd0;
  longint   words_sent[8];
  longint   last_word_edge[8];

  function automatic void send(int group, int gap, bit [31:0] word);
    item_t item;
    item.gap = gap;
    item.word = word;
    group_queue[group].push_back(item);
  endfunction

  function automatic bit groups_idle(bit [7:0] mask);
    for (int g = 0; g < 8; g++)
      if (mask[g] && (group_queue[g].size() != 0 || presenting[g]))
        return 0;
    return 1;
  endfunction

  // Present the next words after the previous edge
  function automatic void drive_groups();
    for (int g = 0; g < 8; g++) begin
      if (transferred[g]) begin
        void'(group_queue[g].pop_front());
        presenting[g] = 0;
        gap_loaded[g] = 0;
      end
      if (!presenting[g] && group_queue[g].size() != 0) begin
        if (!gap_loaded[g]) begin
          gap_left[g] = group_queue[g][0].gap;
          gap_loaded[g] = 1;
        end
        if (gap_left[g] > 0)
          gap_left[g]--;
        else if (!follow[g] || find_record(int'(group_queue[g][0].word[30:19])) < recs.size())
          presenting[g] = 1;
      end
      cg_valid[g] = presenting[g];
      cg_data[32 * g +: 32] = presenting[g] ? group_queue[g][0].word : 32'd0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Expected bunches

  BunchRecord recs[$];
  int         rec_head = 0;
  int         epoch_start = 0;
  int         pointer[8];
  bit [7:0]   model_enable = 8'hFF;
  bit [7:0]   enable_uncertain = 8'd0;
  bit [7:0]   disabling = 8'd0;
  int         model_limit_low = 4096;
  int         model_limit_high = 4096;
  bit         model_limit_moving = 0;
  bit         overflow_possible = 0;

  // Timeout of a group that stands at an opened slot without a word. The edges count
  // from the later of the group's last transfer and the transfer that opened the slot.
  localparam int QUIET_OPEN = 2049;
  localparam int QUIET_CLOSED = 3073;
  localparam int QUIET_FIRST_CLOSE = 2051;
  localparam int QUIET_SLACK = 64;
  longint     quiet_low[8];
  longint     quiet_high[8];

  // Whether the next word that a group lands is its first since a core reset or since
  // its enable: 0 no, 1 yes, 2 perhaps
  int         join_state[8];
  bit         reset_opening = 0;
  bit [7:0]   enter_exact = 8'd0;
  bit [7:0]   window_words = 8'd0;
  int         window_size[8];

  // Configuration as written over APB
  bit [7:0]   shadow_enable = 8'hFF;
  bit [12:0]  shadow_limit = 13'h1000;

  // Tallies since the last core reset
  longint ep_frames;
  longint ep_hits;
  longint ep_missing;
  longint ep_trunc_exact;
  longint ep_overflow_exact;
  longint ep_drop_both;
  longint ep_drop_loose;
  longint ep_discard_min;
  longint ep_discard_max;

  // Run statistics
  longint hits_in = 0;
  longint first_hit_edge = -1;
  longint last_hit_edge = -1;
  longint frames_seen = 0;
  longint frames_exact = 0;

  function automatic int effective_limit(bit [12:0] value);
    return value > 4096 ? 4096 : int'(value);
  endfunction

  function automatic void clear_tallies();
    ep_frames = 0;
    ep_hits = 0;
    ep_missing = 0;
    ep_trunc_exact = 0;
    ep_overflow_exact = 0;
    ep_drop_both = 0;
    ep_drop_loose = 0;
    ep_discard_min = 0;
    ep_discard_max = 0;
  endfunction

  function automatic void model_follow_shadow();
    model_enable = shadow_enable;
    model_limit_low = effective_limit(shadow_limit);
    model_limit_high = model_limit_low;
    model_limit_moving = 0;
  endfunction

  function automatic BunchRecord open_record(int bunch, longint at_edge);
    BunchRecord record;
    record = new(bunch, recs.size(), at_edge);
    record.limit_low = model_limit_low;
    record.limit_high = model_limit_high;
    record.limit_moved = model_limit_moving;
    record.loose_hits = enable_uncertain;
    record.missing_ok = enable_uncertain & ~disabling;
    record.prefix_only = enable_uncertain & disabling;
    for (int g = 0; g < 8; g++)
      record.loose_edge[g] = at_edge;
    recs.push_back(record);
    return record;
  endfunction

  function automatic bit record_complete(BunchRecord record);
    return (record.closed | ~(model_enable & ~enable_uncertain)) == 8'hFF;
  endfunction

  function automatic void record_hit(BunchRecord record, hit_key_t key, longint at_edge);
    record.add_hit(key, at_edge);
    if (model_limit_moving || model_limit_low != model_limit_high)
      record.kept_known = 0;
    else if (record.kept < model_limit_low)
      record.kept++;
    if (model_limit_low < record.limit_low)
      record.limit_low = model_limit_low;
    if (model_limit_high > record.limit_high)
      record.limit_high = model_limit_high;
    if (model_limit_moving)
      record.limit_moved = 1;
  endfunction

  function automatic void record_close(BunchRecord record, int group, longint at_edge);
    record.closed[group] = 1;
    if (!record.loose_hits[group] && at_edge > record.close_edge)
      record.close_edge = at_edge;
  endfunction

  // In a phase that may fill the store, the block drops a hit for want of a page only
  // while the oldest slot not yet freed is incomplete and the bunches not yet sent need
  // more than the whole store. The block may have freed up to READ_AHEAD bunches ahead
  // of their frames, and it sees a bunch complete some cycles after its last EOB marker
  // at the ports. A bunch of n stored hits takes at most ceil((n + 2) / 32) pages.
  localparam int STORE_PAGES = 128;
  localparam int COMPLETE_LAG = 40;

  function automatic bit shortage_possible();
    int pages = 0;
    int stored;
    bit incomplete = 0;
    if (!overflow_possible)
      return 0;
    for (int i = rec_head; i < recs.size(); i++) begin
      stored = recs[i].sent.size() < recs[i].limit_high ? recs[i].sent.size() : recs[i].limit_high;
      pages += (stored + 2 + 31) / 32;
      if (i <= rec_head + READ_AHEAD + 1
          && (!record_complete(recs[i]) || cycle - recs[i].close_edge < COMPLETE_LAG))
        incomplete = 1;
    end
    return incomplete && pages > STORE_PAGES;
  endfunction

  // Latest record of this bunch in the epoch, or the end of the list
  function automatic int find_record(int bunch);
    for (int i = recs.size() - 1; i >= epoch_start; i--)
      if (recs[i].id == bunch)
        return i;
    return recs.size();
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Expected partial flag: 1 or 0, or -1 where both are allowed
  function automatic int expect_partial(BunchRecord record);
    if (record.first_sure != 0)
      return 1;
    if (record.first_maybe != 0 || record.loose_all)
      return -1;
    return 0;
  endfunction

  // A word of the group is stored in the record or closes it
  function automatic void land(BunchRecord record, int group);
    if (reset_opening) begin
      record.first_sure[group] = 1;
      join_state[group] = 0;
      reset_opening = 0;
    end else if (join_state[group] == 1 && !record.loose_all) begin
      record.first_sure[group] = 1;
      join_state[group] = 0;
    end else if (join_state[group] != 0) begin
      record.first_maybe[group] = 1;
      join_state[group] = record.loose_all ? 2 : 0;
    end
    enter_exact[group] = 0;
  endfunction

  // Another enabled group that may have landed a word since its enable
  function automatic bit settled_other(int group);
    for (int g = 0; g < 8; g++)
      if (g != group && (model_enable[g] || enable_uncertain[g]) && join_state[g] != 1)
        return 1;
    return 0;
  endfunction

  // Whether the timeout of the group runs at the record at its pointer
  function automatic bit quiet_at_slot(int group);
    if (!model_enable[group] || enable_uncertain[group] || pointer[group] < 0 || pointer[group] >= recs.size())
      return 0;
    return !recs[pointer[group]].loose_all;
  endfunction

  function automatic void timeout_close(int group, longint at_edge);
    BunchRecord record;
    longint     start;
    record = recs[pointer[group]];
    start = later(quiet_low[group], record.first_edge);
    note($sformatf("group %0d closes bunch %0d as missing after %0d cycles without a word", group, record.id,
                   at_edge - start));
    record.missing[group] = 1;
    record_close(record, group, start + QUIET_FIRST_CLOSE);

    // The group's last word stays its edge, so the next slot counts from the later
    // of that word and the next slot's own opening, not from this close.
    pointer[group]++;
  endfunction

  // Close the slots whose groups have surely timed out by this edge
  function automatic void model_timeouts(longint at_edge);
    for (int g = 0; g < 8; g++) begin
      if (!quiet_at_slot(g))
        continue;
      if (at_edge - later(quiet_high[g], recs[pointer[g]].first_edge) >= QUIET_CLOSED + QUIET_SLACK)
        timeout_close(g, at_edge);
    end
  endfunction

  // One word taken at a column-group port
  // The slots are followed as the block keeps them, in the order of the port transfers.
  function automatic void model_word(int group, bit [31:0] word, longint at_edge);
    bit          eob;
    int          bunch;
    int          age;
    hit_key_t    key;
    BunchRecord  record;

    eob = word[31];
    bunch = int'(word[30:19]);
    key = key_of(group, word);
    words_sent[group]++;
    last_word_edge[group] = at_edge;
    if (!eob) begin
      hits_in++;
      if (first_hit_edge < 0)
        first_hit_edge = at_edge;
      last_hit_edge = at_edge;
    end

    if (enable_uncertain[group]) begin
      ep_discard_max++;
      if (!disabling[group] && !window_words[group])
        loosen_open(group, 0);
      window_words[group] = 1;
      pointer[group] = find_record(bunch);
      if (pointer[group] == recs.size())
        void'(open_record(bunch, at_edge));
      record = recs[pointer[group]];
      record.loose_hits[group] = 1;
      if (!disabling[group])
        record.missing_ok[group] = 1;
      if (join_state[group] != 0) begin
        record.first_maybe[group] = 1;
        join_state[group] = 2;
      end
      if (eob)
        record.closed[group] = 1;
      else
        record_hit(record, key, at_edge);
      return;
    end

    if (!model_enable[group]) begin
      ep_discard_min++;
      ep_discard_max++;
      return;
    end

    // a word inside the window of the timeout may find the slot open or closed
    if (quiet_at_slot(group))
      if (at_edge - later(quiet_low[group], recs[pointer[group]].first_edge) > QUIET_OPEN)
        fail($sformatf("traffic gives group %0d a word %0d cycles after it was left alone at bunch %0d, inside the window of its timeout",
                       group, at_edge - later(quiet_low[group], recs[pointer[group]].first_edge),
                       recs[pointer[group]].id));
    quiet_low[group] = at_edge;
    quiet_high[group] = at_edge;

    if (pointer[group] < 0)
      pointer[group] = find_record(bunch);

    forever begin
      if (pointer[group] >= recs.size()) begin
        // A group that has just been enabled opens no slot while a settled group is
        // enabled, and a word of a bunch already opened is discarded.
        if (enter_exact[group] && join_state[group] == 1) begin
          if (recs.size() > epoch_start && bunch_age(bunch, recs[recs.size() - 1].id) != 1) begin
            ep_discard_min++;
            ep_discard_max++;
            return;
          end
          if (settled_other(group))
            fail($sformatf("group %0d, just enabled, waits with bunch %0d at a slot that only another group may open; hold its words with follow",
                           group, bunch));
        end
        void'(open_record(bunch, at_edge));
      end
      record = recs[pointer[group]];
      age = bunch_age(bunch, record.id);
      if (age == 2)
        fail($sformatf("traffic puts bunch %0d 2048 IDs from bunch %0d", bunch, record.id));
      if (age == 0) begin
        land(record, group);
        if (eob) begin
          record_close(record, group, at_edge);
          pointer[group]++;
        end else begin
          record_hit(record, key, at_edge);
        end
        return;
      end
      if (age < 0) begin
        ep_discard_min++;
        ep_discard_max++;
        return;
      end
      record.missing[group] = 1;
      record_close(record, group, at_edge);
      pointer[group]++;
    end
  endfunction

  // Let the group's hits and missing bit go in every bunch that it has not closed
  function automatic void loosen_open(int group, bit leaving);
    for (int i = rec_head; i < recs.size(); i++) begin
      if (recs[i].closed[group])
        continue;
      recs[i].loose_hits[group] = 1;
      recs[i].loose_edge[group] = cycle;
      if (leaving)
        recs[i].prefix_only[group] = 1;
      else
        recs[i].missing_ok[group] = 1;
    end
  endfunction

  // Start of a window in which the core may or may not act on a new enable. An enabled
  // group starts at the next slot not yet opened, so open bunches become uncertain only
  // once it sends a word in the window.
  function automatic void enable_window_start(bit [7:0] groups, bit leaving);
    for (int g = 0; g < 8; g++) begin
      if (!groups[g])
        continue;
      enable_uncertain[g] = 1;
      disabling[g] = leaving;
      window_words[g] = 0;
      window_size[g] = recs.size();
      if (leaving) begin
        loosen_open(g, 1);
        ep_discard_max += FIFO_WORDS + 1;
      end else begin
        join_state[g] = 1;
      end
    end
  endfunction

  function automatic void enable_window_end(bit [7:0] groups, bit [7:0] enable);
    for (int g = 0; g < 8; g++) begin
      if (!groups[g])
        continue;
      enable_uncertain[g] = 0;
      disabling[g] = 0;
      model_enable[g] = enable[g];
      pointer[g] = -1;
      quiet_low[g] = cycle;
      quiet_high[g] = cycle;
      if (!enable[g]) begin
        join_state[g] = 1;
      end else if (!window_words[g] && recs.size() == window_size[g]) begin
        pointer[g] = recs.size();
        enter_exact[g] = 1;
      end else if (!window_words[g]) begin
        for (int i = window_size[g]; i < recs.size(); i++)
          recs[i].missing_ok[g] = 1;
      end
    end
  endfunction

  // A group enabled while the block is idle stands at the next slot
  function automatic void enable_idle(bit [7:0] enable);
    for (int g = 0; g < 8; g++) begin
      if (enable[g] == model_enable[g])
        continue;
      join_state[g] = 1;
      if (enable[g]) begin
        pointer[g] = recs.size();
        enter_exact[g] = 1;
        quiet_low[g] = cycle;
        quiet_high[g] = cycle;
      end
    end
  endfunction

  // Hits taken before the window may still wait in the FIFOs, so every bunch
  // not yet sent may meet the new limit too.
  function automatic void limit_window_start(int limit);
    if (limit < model_limit_low)
      model_limit_low = limit;
    if (limit > model_limit_high)
      model_limit_high = limit;
    model_limit_moving = 1;
    for (int i = rec_head; i < recs.size(); i++) begin
      if (limit < recs[i].limit_low)
        recs[i].limit_low = limit;
      if (limit > recs[i].limit_high)
        recs[i].limit_high = limit;
      recs[i].limit_moved = 1;
    end
  endfunction

  function automatic void limit_window_end(int limit);
    model_limit_low = limit;
    model_limit_high = limit;
    model_limit_moving = 0;
  endfunction

  // Core reset: bunches not yet sent may come back in part or not at all
  function automatic void model_core_reset();
    int         affected[$];
    bit         known;
    BunchRecord record;

    for (int i = rec_head; i < recs.size(); i++) begin
      known = 0;
      foreach (affected[j])
        if (affected[j] == recs[i].id)
          known = 1;
      if (!known)
        affected.push_back(recs[i].id);
    end
    while (recs.size() > rec_head)
      void'(recs.pop_back());
    epoch_start = recs.size();
    foreach (affected[i]) begin
      record = open_record(affected[i], cycle);
      record.may_be_absent = 1;
      record.loose_all = 1;
      record.missing_any = 1;
      record.bx_unknown = 1;
    end
    // With no bunch in flight, a group stands at the first slot of the new epoch and
    // times out there once another group opens it. Otherwise its first word finds it.
    for (int g = 0; g < 8; g++) begin
      pointer[g] = affected.size() == 0 ? recs.size() : -1;
      join_state[g] = 1;
    end
    reset_opening = affected.size() != 0;
    enter_exact = 8'd0;
    window_words = 8'd0;
    enable_uncertain = 8'd0;
    disabling = 8'd0;
    clear_tallies();
  endfunction

  // ---------------------------------------------------------------------------
  // Bunch counter as the ports define it

  bit [11:0] counter_value = 12'd0;
  bit        counter_phase = 0;
  bit        counter_known = 0;
  bit [11:0] counter_history[];
  bit        counter_history_known[];

  function automatic void step_counter(longint at_edge, bit in_reset);
    if (in_reset) begin
      counter_value = 12'd0;
      counter_known = 0;
    end else if (bcr) begin
      counter_value = 12'd0;
      counter_phase = 0;
      counter_known = 1;
    end else begin
      counter_phase = ~counter_phase;
      if (!counter_phase)
        counter_value = counter_value + 12'd1;
    end
    if (at_edge < MAX_CYCLES) begin
      counter_history[at_edge] = counter_value;
      counter_history_known[at_edge] = counter_known;
    end
  endfunction

  // bx holds the count in the cycle in which the bunch completed
  int bx_checked = 0;

  function automatic void check_bx(BunchRecord record, int bx);
    longint low;
    longint high;
    if (record.loose_all || record.bx_unknown || record.close_edge == 0)
      return;
    low = record.close_edge;
    high = record.header_edge;
    if (high < low)
      fail($sformatf("header of bunch %0d at edge %0d, before its last EOB marker at edge %0d",
                     record.id, high, low));
    if (high >= MAX_CYCLES)
      return;
    for (longint e = low; e <= high; e++)
      if (!counter_history_known[e])
        return;
    bx_checked++;
    if (inject == "bx" && bx_checked == 3) begin
      note("moving the bx of the third checked frame by 2048");
      bx = (bx + 2048) % 4096;
    end
    for (longint e = low; e <= high; e++)
      if (counter_history[e] == bx)
        return;
    fail($sformatf("bunch %0d has bx %0d, but the counter runs from %0d to %0d between edges %0d and %0d",
                   record.id, bx, counter_history[low], counter_history[high], low, high));
  endfunction

  // ---------------------------------------------------------------------------
  // Frame scoreboard

  FrameDecoder  decoder;
  BlindReceiver blind;
  longint       frames_cut = 0;
  int           blind_headers = 0;
  longint      header_edge = 0;
  bit          header_noted = 0;
  bit          file_expected = 0;

  typedef struct {
    int       bunch;
    int       count;
    bit [7:0] missing;
    bit       truncated;
    bit       overflow;
    bit       partial;
    int       first_key;
  } file_frame_t;

  file_frame_t file_frames[$];
  hit_key_t    file_keys[$];
  longint      file_counters[7];

  // words-per-cycle window
  bit     gap_window = 0;
  int     gap_window_last = 0;
  longint gap_window_first_edge = -1;
  longint gap_window_last_edge = -1;
  longint gap_window_words = 0;
  longint gap_samples = 0;
  real    words_per_cycle = 0.0;

  longint near_codes = 0;
  longint far_codes = 0;

  int     kept_checked = 0;
  int     latency_max = -1;
  int     latency_record = -1;

  function automatic bit prefix_matches(BunchRecord record, int group, int unsigned got[hit_key_t], int count);
    int unsigned first[hit_key_t];
    int taken = 0;
    foreach (record.sent[i]) begin
      if (taken == count)
        break;
      if (record.sent[i][21:19] != group)
        continue;
      if (first.exists(record.sent[i]))
        first[record.sent[i]]++;
      else
        first[record.sent[i]] = 1;
      taken++;
    end
    foreach (first[key])
      if (!got.exists(key) || got[key] != first[key])
        return 0;
    return 1;
  endfunction

  function automatic int required_hits(BunchRecord record, int group);
    int count = 0;
    foreach (record.sent[i])
      if (record.sent[i][21:19] == group && record.sent_edge[i] < record.loose_edge[group] - 10)
        count++;
    return count;
  endfunction

  function automatic void check_against_file(int bunch, int count, bit [7:0] missing, bit truncated, bit overflow,
                                             output bit partial);
    file_frame_t         expected;
    int unsigned         want[hit_key_t];
    int unsigned         got[hit_key_t];
    if (file_frames.size() == 0)
      fail($sformatf("frame of bunch %0d beyond the reference model's frames", bunch));
    expected = file_frames.pop_front();
    partial = expected.partial;
    if (expected.bunch != bunch || expected.count != count || expected.missing != missing
        || expected.truncated != truncated || expected.overflow != overflow)
      fail($sformatf("frame of bunch %0d with %0d hits, missing %02h, flags %0d%0d; reference model has bunch %0d, %0d hits, missing %02h, flags %0d%0d",
                     bunch, count, missing, truncated, overflow, expected.bunch, expected.count,
                     expected.missing, expected.truncated, expected.overflow));
    for (int i = 0; i < expected.count; i++) begin
      hit_key_t key = file_keys[expected.first_key + i];
      want[key] = want.exists(key) ? want[key] + 1 : 1;
    end
    foreach (decoder.codes[i])
      got[decoder.codes[i]] = got.exists(decoder.codes[i]) ? got[decoder.codes[i]] + 1 : 1;
    foreach (want[key])
      if (!got.exists(key) || got[key] != want[key])
        fail($sformatf("frame of bunch %0d lacks %s of the reference model", bunch, key_text(key)));
  endfunction

  // A whole frame has arrived
  function automatic void finish_frame(longint end_edge);
    string        why;
    bit [63:0]    header;
    int           bunch;
    int           bx;
    int           count;
    bit [7:0]     missing;
    bit           truncated;
    bit           overflow;
    bit           partial;
    bit           file_partial;
    int           partial_wanted;
    BunchRecord   record;
    int unsigned  seen[hit_key_t];
    int unsigned  per_group[8][hit_key_t];
    int           group_count[8];
    int           sent;
    int           expected_count;
    bit           accountable;
    bit           fully_known;
    bit           limits_known;

    frames_seen++;
    if (inject == "crc" && frames_seen == 3) begin
      note("flipping bit 0 of the CRC of frame 3");
      decoder.words[decoder.words.size() - 1][0] ^= 1'b1;
    end
    why = decoder.check_whole();
    if (why != "")
      fail($sformatf("frame %0d: %s", frames_seen, why));
    check_blind();
    if (inject == "hit" && frames_seen == 3 && decoder.codes.size() != 0) begin
      note("changing the time over threshold of the first hit of frame 3");
      decoder.codes[0][0] ^= 1'b1;
    end

    header = decoder.words[0];
    bunch = int'(header[61:50]);
    bx = int'(header[49:38]);
    count = int'(header[37:25]);
    missing = header[24:17];
    truncated = header[16];
    overflow = header[15];
    partial = header[14];

    if (file_expected)
      check_against_file(bunch, count, missing, truncated, overflow, file_partial);

    // find the bunch in arrival order
    while (rec_head < recs.size() && recs[rec_head].id != bunch && recs[rec_head].may_be_absent)
      rec_head++;
    if (rec_head >= recs.size())
      fail($sformatf("frame of bunch %0d arrived, but no bunch is waiting", bunch));
    record = recs[rec_head];
    if (record.id != bunch) begin
      for (int i = rec_head; i < recs.size() && i < rec_head + 6; i++)
        note($sformatf("waiting: bunch %0d, arrival %0d, closed by %02h, %0d hits, first word at edge %0d",
                       recs[i].id, recs[i].index, recs[i].closed, recs[i].sent.size(), recs[i].first_edge));
      fail($sformatf("frame of bunch %0d arrived, bunch %0d is next in arrival order", bunch, record.id));
    end
    // a group still at the bunch must have been alone there long enough to time out
    for (int g = 0; g < 8; g++) begin
      if (!quiet_at_slot(g) || pointer[g] != rec_head)
        continue;
      if (end_edge - later(quiet_low[g], record.first_edge) < QUIET_FIRST_CLOSE)
        fail($sformatf("frame of bunch %0d arrived while group %0d has not closed it", bunch, g));
      timeout_close(g, end_edge);
    end
    rec_head++;
    record.received = 1;
    record.count_seen = count;
    record.partial_seen = partial;
    record.missing_seen = missing;
    foreach (decoder.near[i])
      if (decoder.near[i])
        near_codes++;
      else
        far_codes++;

    partial_wanted = expect_partial(record);
    if (partial_wanted >= 0 && partial != partial_wanted)
      fail($sformatf("bunch %0d: partial flag %0d, expected %0d (first words of groups %02h)", bunch, partial,
                     partial_wanted, record.first_sure));
    if (file_expected && partial != file_partial)
      fail($sformatf("bunch %0d: partial flag %0d, reference model has %0d", bunch, partial, file_partial));

    // every hit was sent for this bunch, and no more often
    foreach (decoder.codes[i]) begin
      hit_key_t key = decoder.codes[i];
      int group = key[21:19];
      if (!record.sent_count.exists(key))
        fail($sformatf("bunch %0d: frame holds %s, which was not sent for this bunch", bunch, key_text(key)));
      seen[key] = seen.exists(key) ? seen[key] + 1 : 1;
      if (seen[key] > record.sent_count[key])
        fail($sformatf("bunch %0d: %s appears %0d times, sent %0d times", bunch, key_text(key), seen[key],
                       record.sent_count[key]));
      per_group[group][key] = per_group[group].exists(key) ? per_group[group][key] + 1 : 1;
      group_count[group]++;
    end

    sent = record.sent.size();
    accountable = !record.loose_all && record.loose_hits == 0;
    fully_known = accountable && !record.limit_moved && record.limit_low == record.limit_high
                  && !record.overflow_ok;

    // A bunch that saw limits written while the block was idle has an exact count, but its
    // hits kept need not be each group's first ones
    limits_known = accountable && !record.limit_moved && record.limit_low != record.limit_high
                   && !record.overflow_ok && record.kept_known;

    if (fully_known) begin
      frames_exact++;
      expected_count = sent < record.limit_low ? sent : record.limit_low;
      if (count != expected_count)
        fail($sformatf("bunch %0d: %0d hits in the frame, expected %0d (%0d sent, limit %0d)", bunch, count,
                       expected_count, sent, record.limit_low));
      if (truncated != (sent > record.limit_low))
        fail($sformatf("bunch %0d: truncated flag %0d with %0d hits sent and limit %0d", bunch, truncated, sent,
                       record.limit_low));
      if (overflow)
        fail($sformatf("bunch %0d: overflow flag set, but the page store cannot be full", bunch));
      for (int g = 0; g < 8; g++)
        if (!prefix_matches(record, g, per_group[g], group_count[g]))
          fail($sformatf("bunch %0d: the %0d stored hits of group %0d are not its first ones", bunch,
                         group_count[g], g));
    end else if (limits_known) begin
      frames_exact++;
      kept_checked++;
      if (inject == "kept" && kept_checked == 3) begin
        note("counting one hit less as kept in the third frame checked against changed limits");
        record.kept--;
      end
      if (count != record.kept)
        fail($sformatf("bunch %0d: %0d hits in the frame, expected %0d (%0d sent, limits %0d to %0d)", bunch,
                       count, record.kept, sent, record.limit_low, record.limit_high));
      if (truncated != (sent > record.kept))
        fail($sformatf("bunch %0d: truncated flag %0d with %0d hits sent and %0d kept", bunch, truncated, sent,
                       record.kept));
      if (overflow)
        fail($sformatf("bunch %0d: overflow flag set, but the page store cannot be full", bunch));
    end else begin
      if (overflow && !record.overflow_ok)
        fail($sformatf("bunch %0d: overflow flag set, but the page store cannot be full", bunch));
      if (truncated && sent <= record.limit_low && !record.loose_all)
        fail($sformatf("bunch %0d: truncated flag with %0d hits sent and limit %0d", bunch, sent,
                       record.limit_low));
      if (count > record.limit_high)
        fail($sformatf("bunch %0d: %0d hits, above the limit %0d", bunch, count, record.limit_high));
      if (accountable) begin
        if (count < sent && !truncated && !overflow)
          fail($sformatf("bunch %0d: %0d of %0d hits without a truncated or overflow flag", bunch, count, sent));
        if (!record.overflow_ok && count < (sent < record.limit_low ? sent : record.limit_low))
          fail($sformatf("bunch %0d: %0d hits, fewer than the limit %0d allows", bunch, count, record.limit_low));
        if (truncated && !overflow && !record.limit_moved && count != record.limit_low)
          fail($sformatf("bunch %0d: truncated at %0d hits, limit %0d", bunch, count, record.limit_low));
      end
      for (int g = 0; g < 8; g++) begin
        if (!record.prefix_only[g])
          continue;
        if (!prefix_matches(record, g, per_group[g], group_count[g]))
          fail($sformatf("bunch %0d: the %0d stored hits of disabled group %0d are not its first ones", bunch,
                         group_count[g], g));
        if (group_count[g] < required_hits(record, g))
          fail($sformatf("bunch %0d: %0d hits of group %0d, but %0d were taken before the disable", bunch,
                         group_count[g], g, required_hits(record, g)));
        note($sformatf("bunch %0d keeps the first %0d of %0d hits of disabled group %0d (%0d sent before the disable)",
                       bunch, group_count[g], record.group_sent(g), g, required_hits(record, g)));
      end
      if (!record.loose_all)
        for (int g = 0; g < 8; g++)
          if (!record.loose_hits[g] && group_count[g] != record.group_sent(g) && !truncated && !overflow)
            fail($sformatf("bunch %0d: %0d hits of group %0d, %0d sent", bunch, group_count[g], g,
                           record.group_sent(g)));
    end

    if (!record.missing_any && ((missing ^ record.missing) & ~record.missing_ok) != 0)
      fail($sformatf("bunch %0d: missing field %02h, expected %02h", bunch, missing, record.missing));

    check_bx(record, bx);

    // tallies for the counters
    ep_frames++;
    ep_hits += count;
    ep_missing += $countones(missing);
    if (accountable) begin
      if (truncated && !overflow)
        ep_trunc_exact += sent - count;
      else if (overflow && !truncated)
        ep_overflow_exact += sent - count;
      else if (overflow && truncated)
        ep_drop_both += sent - count;
    end else begin
      ep_drop_loose += sent - count;
    end

    if (record.index == latency_record) begin
      if (record.header_edge - record.close_edge > latency_max)
        latency_max = int'(record.header_edge - record.close_edge);
    end

    if (gap_window && record.index >= gap_window_last) begin
      gap_window = 0;
      gap_window_last_edge = end_edge;
      words_per_cycle = real'(gap_window_words) / real'(gap_window_last_edge - gap_window_first_edge + 1);
      note($sformatf("%0d frame words in cycles %0d to %0d", gap_window_words, gap_window_first_edge,
                     gap_window_last_edge));
    end

    decoder.clear();
  endfunction

  // Every port word also goes to the blind receiver
  function automatic void receive_blind(bit [63:0] word);
    if (word[63:62] == TYPE_HEADER) begin
      blind_headers++;
      if (inject == "type" && blind_headers == 3) begin
        note("clearing the type bits of the third header for the blind receiver");
        word[63:62] = 2'b00;
      end
    end
    void'(blind.push(word));
    if (blind.error != "")
      fail($sformatf("blind receiver after %0d frames: %s", blind.frames, blind.error));
  endfunction

  // The blind receiver must have found the frame that the decoder just finished
  function automatic void check_blind();
    if (blind.frames != frames_seen || blind.last_header != decoder.words[0])
      fail($sformatf("blind receiver has %0d frames, last header %016h; the decoder has %0d, header %016h",
                     blind.frames, blind.last_header, frames_seen, decoder.words[0]));
    if (blind.cut != frames_cut)
      fail($sformatf("blind receiver found %0d cut frames, %0d were cut by a core reset", blind.cut, frames_cut));
  endfunction

  // ---------------------------------------------------------------------------
  // Clock-edge monitor
  // Inputs change and outputs are sampled at the falling edge, so every
  // transfer is known before the rising edge that makes it.

  typedef enum int {READY_FIXED, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode = READY_FIXED;
  bit          ready_level = 0;
  int          ready_percent = 100;
  Random       ready_random;

  int          stop_after_words = 0;
  bit          previous_valid = 0;
  bit          previous_taken = 0;
  bit [63:0]   previous_data = 64'd0;
  bit          rst_previous = 1;
  longint      release_edge = -100;
  longint      bcr_edge = -1;
  bit          rst_pulse = 0;
  bit          rst_level = 1;
  bit          config_settled = 0;
  longint      last_frame_edge = 0;
  int          bcr_every = 0;
  Random       bcr_random;

  always @(negedge clk) begin : monitor
    longint upcoming;
    bit     in_reset;
    bit     valid_seen;

    upcoming = cycle + 1;

    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles", cycle));

    // scan outputs stay 0 in functional mode
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out is %b in functional mode", scan_out));

    // core reset and its release
    // A pulse on rst_n between two falling edges still resets the core, so it
    // counts as a reset seen at this edge.
    rst_level = rst_n && !rst_pulse;
    rst_pulse = 0;
    if (!rst_level && rst_previous) begin
      model_core_reset();
      if (decoder.started())
        frames_cut++;
      decoder.clear();
      header_noted = 0;
      config_settled = 0;
      gap_window = 0;
    end
    if (rst_level && !rst_previous) begin
      release_edge = upcoming;
      bcr_edge = upcoming + 5;
      model_follow_shadow();
    end
    rst_previous = rst_level;
    in_reset = !rst_level || upcoming < release_edge + 2;

    if (!rst_level || cycle < release_edge + 4) begin
      if (cg_ready !== 8'd0)
        fail($sformatf("cg_ready is %b during the core reset", cg_ready));
      if (!rst_level && frame_valid !== 1'b0)
        fail("frame_valid is not 0 during the core reset");
    end else begin
      if ($isunknown(cg_ready) || $isunknown(frame_valid))
        fail("cg_ready or frame_valid unknown outside reset");
    end

    // disabled groups are ready
    if (config_settled && rst_n)
      for (int g = 0; g < 8; g++)
        if (!model_enable[g] && !enable_uncertain[g] && cg_ready[g] !== 1'b1)
          fail($sformatf("cg_ready of disabled group %0d is 0", g));

    // held frame word
    if (rst_level && previous_valid && !previous_taken) begin
      if (frame_valid !== 1'b1)
        fail("frame_valid fell before its word was taken");
      if (frame_data !== previous_data)
        fail($sformatf("frame_data changed from %016h to %016h while stalled", previous_data, frame_data));
    end

    // drive the next cycle
    drive_groups();
    if (ready_mode == READY_FIXED)
      frame_ready = ready_level;
    else
      frame_ready = ready_random.chance(ready_percent);
    if (stop_after_words > 0 && decoder.words.size() >= stop_after_words)
      frame_ready = 1'b0;
    bcr = (upcoming == bcr_edge) || (bcr_every > 0 && rst_n && bcr_random.below(bcr_every) == 0);
    step_counter(upcoming, in_reset);

    // column-group transfers at the coming edge, after the timeouts that it surely brings
    if (!in_reset)
      model_timeouts(upcoming);
    for (int g = 0; g < 8; g++) begin
      transferred[g] = cg_valid[g] && (cg_ready[g] === 1'b1);
      if (transferred[g])
        model_word(g, cg_data[32 * g +: 32], upcoming);
    end

    // bunches not yet sent may lose hits to a page shortage
    if (shortage_possible())
      for (int i = rec_head; i < recs.size(); i++)
        recs[i].overflow_ok = 1;

    // frame words
    valid_seen = frame_valid === 1'b1;
    if (inject == "gap" && gap_window) begin
      gap_samples++;
      if (gap_samples == 50) begin
        note("hiding frame_valid for one cycle of the backlog");
        valid_seen = 0;
      end
    end
    if (gap_window && frame_ready && !valid_seen)
      fail($sformatf("gap word at edge %0d while complete bunches wait and frame_ready is 1", upcoming));
    if (valid_seen && !decoder.started() && !header_noted) begin
      header_noted = 1;
      header_edge = cycle;
    end
    if (valid_seen && frame_ready) begin
      receive_blind(frame_data);
      last_frame_edge = upcoming;
      if (gap_window) begin
        if (gap_window_first_edge < 0)
          gap_window_first_edge = upcoming;
        gap_window_words++;
      end
      if (!decoder.started()) begin
        header_noted = 0;
        while (rec_head < recs.size() && recs[rec_head].may_be_absent
               && recs[rec_head].id != int'(frame_data[61:50]))
          rec_head++;
        if (rec_head < recs.size())
          recs[rec_head].header_edge = header_edge;
      end
      if (decoder.push(frame_data))
        finish_frame(upcoming);
    end
    previous_valid = valid_seen;
    previous_taken = valid_seen && frame_ready;
    previous_data = frame_data;
  end

  always @(negedge rst_n)
    rst_pulse = 1;

  // APB-side monitor
  longint apb_release_cycle = -100;
  bit     apb_previous = 1;

  always @(negedge pclk) begin : apb_monitor
    if (presetn && !apb_previous)
      apb_release_cycle = pclk_cycle + 1;
    apb_previous = presetn;
    if (!presetn || pclk_cycle < apb_release_cycle + 1) begin
      if (pready !== 1'b0 || pslverr !== 1'b0)
        fail($sformatf("pready %b pslverr %b during the APB reset", pready, pslverr));
    end
  end

  // ---------------------------------------------------------------------------
  // APB master

  int apb_wait_limit = 40;

  // Services
  // The simulator copies a task with timing into every caller, so the long
  // sequences run in processes of their own and their callers post a request.
  int        apb_posted = 0;
  int        apb_served = 0;
  bit        apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit        apb_request_at_once;
  bit [31:0] apb_result_data;
  bit        apb_result_error;
  int        apb_result_cycles;

  task automatic apb_protocol();
    if (!apb_request_at_once)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_request_write;
    paddr = apb_request_address;
    pwdata = apb_request_data;
    @(negedge pclk);
    penable = 1'b1;
    apb_result_cycles = 1;
    while (pready !== 1'b1) begin
      if (apb_result_cycles > apb_wait_limit)
        fail($sformatf("APB access to %03h gets no pready in %0d cycles", apb_request_address,
                       apb_result_cycles));
      @(negedge pclk);
      apb_result_cycles++;
    end
    apb_result_data = prdata;
    apb_result_error = pslverr;
    if ($isunknown(prdata) && !apb_request_write)
      fail($sformatf("APB read of %03h returns unknown bits", apb_request_address));
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  initial begin : apb_server
    forever begin
      wait (apb_posted != apb_served);
      apb_protocol();
      apb_served = apb_posted;
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output int cycles,
                            input bit at_once = 0);
    if (apb_posted != apb_served)
      fail("two APB accesses at once");
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_at_once = at_once;
    apb_posted++;
    wait (apb_served == apb_posted);
    read_data = apb_result_data;
    error = apb_result_error;
    cycles = apb_result_cycles;
  endtask

  function automatic bit is_counter(bit [11:0] address);
    return address[11:2] >= 10'h004 && address[11:2] <= 10'h00A;
  endfunction

  function automatic bit is_register(bit [11:0] address);
    return address[11:2] <= 10'h00A;
  endfunction

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error = 0,
                           input bit at_once = 0);
    bit [31:0] unused;
    bit        error;
    int        cycles;
    apb_access(1, address, data, unused, error, cycles, at_once);
    if (error != expect_error)
      fail($sformatf("APB write of %08h to %03h ends with pslverr %0d, expected %0d", data, address, error,
                     expect_error));
    if (!expect_error && cycles != 1)
      fail($sformatf("APB write to %03h takes %0d access cycles, not 1", address, cycles));
    if (!error && address[11:2] == REG_GROUP_ENABLE[11:2])
      shadow_enable = data[7:0];
    if (!error && address[11:2] == REG_TRUNC_LIMIT[11:2])
      shadow_limit = data[12:0];
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value, input bit expect_error = 0,
                          input bit at_once = 0);
    bit error;
    int cycles;
    apb_access(0, address, 32'd0, value, error, cycles, at_once);
    if (error != expect_error)
      fail($sformatf("APB read of %03h ends with pslverr %0d, expected %0d", address, error, expect_error));
    if (error && value != 0)
      fail($sformatf("APB read of %03h with pslverr returns %08h, not 0", address, value));
    if (is_counter(address) && cycles > 12)
      fail($sformatf("counter read of %03h takes %0d pclk cycles", address, cycles));
    if (!is_counter(address) && is_register(address) && cycles != 1)
      fail($sformatf("APB read of %03h takes %0d access cycles, not 1", address, cycles));
  endtask

  // A read that may wait for the APB reset to end
  task automatic apb_read_waiting(input bit [11:0] address, input bit [31:0] expected, input bit at_once = 0);
    bit [31:0] value;
    bit        error;
    int        cycles;
    apb_access(0, address, 32'd0, value, error, cycles, at_once);
    if (error || value != expected)
      fail($sformatf("register %03h reads %08h with pslverr %0d after the APB reset, expected %08h", address,
                     value, error, expected));
    note($sformatf("read of %03h after the APB reset took %0d access cycles", address, cycles));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit expect_error = 0);
    bit [31:0] value;
    apb_read(address, value, expect_error);
    if (value != expected)
      fail($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
  endtask

  // Write the configuration and wait until the core holds it
  task automatic configure_body(input bit [7:0] enable, input int limit, input bit during_traffic);
    bit [31:0] status;
    realtime   written;
    bit [7:0]  changed;

    changed = enable ^ shadow_enable;
    if (during_traffic) begin
      enable_window_start(changed & ~enable, 1);
      enable_window_start(changed & enable, 0);
      limit_window_start(effective_limit(limit[12:0]));
    end

    apb_write(REG_GROUP_ENABLE, {24'd0, enable});
    apb_write(REG_TRUNC_LIMIT, limit);
    written = $realtime;
    apb_read(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail("STATUS bit 1 is 0 right after a configuration write");
    while (status[1]) begin
      if ($realtime - written > 8 * pclk_period_ns + 4 * period_ns + pclk_period_ns)
        fail("STATUS bit 1 stays 1 longer than 8 pclk and 4 clk cycles after a write");
      apb_read(REG_STATUS, status);
    end
    repeat (4) @(negedge clk);

    if (during_traffic) begin
      enable_window_end(changed, enable);
      limit_window_end(effective_limit(limit[12:0]));
    end else begin
      enable_idle(shadow_enable);
      model_follow_shadow();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    @(posedge clk);
    #2;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #2;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert();
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    shadow_enable = 8'hFF;
    shadow_limit = 13'h1000;
  endtask

  task automatic apb_reset_release();
    @(posedge pclk);
    #2;
    presetn = 1'b1;
  endtask

  // STATUS bit 1 may lag the arrival by the synchronizer back to pclk
  task automatic wait_status_idle();
    bit [31:0] status;
    realtime   start;
    start = $realtime;
    apb_read(REG_STATUS, status);
    while (status != 32'd0) begin
      if ($realtime - start > 8 * pclk_period_ns + 4 * period_ns + pclk_period_ns)
        fail($sformatf("STATUS reads %08h after the configuration has arrived", status));
      apb_read(REG_STATUS, status);
    end
  endtask

  task automatic wait_config_arrived();
    int waited = 0;
    while (cg_ready !== 8'hFF) begin
      @(negedge clk);
      waited++;
      if (waited > 400)
        fail($sformatf("cg_ready is %b %0d cycles after the core reset", cg_ready, waited));
    end
    config_settled = 1;
  endtask

  // Both resets, registers checked and written while the core is still in reset
  task automatic start_up_body(input bit [7:0] enable, input int limit, input bit full_register_check);
    bit [31:0] value;

    @(posedge clk);
    #2;
    rst_n = 1'b0;
    presetn = 1'b0;
    shadow_enable = 8'hFF;
    shadow_limit = 13'h1000;
    repeat (4) @(posedge pclk);
    apb_reset_release();
    repeat (3) @(posedge pclk);

    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'h0000_0001);
    if (full_register_check)
      check_register_map();
    apb_read(REG_HITS_STORED, value, 1);

    apb_write(REG_GROUP_ENABLE, {24'd0, enable});
    apb_write(REG_TRUNC_LIMIT, limit);
    apb_expect(REG_GROUP_ENABLE, {24'd0, enable});
    apb_expect(REG_TRUNC_LIMIT, {19'd0, limit[12:0]});

    core_reset_release();
    wait_config_arrived();
    wait_status_idle();
    note($sformatf("out of reset at cycle %0d, groups enabled %02h, limit %0d", cycle, enable, limit));
  endtask

  // ---------------------------------------------------------------------------
  // Registers

  task automatic check_register_map();
    bit [31:0] value;
    bit [11:0] unused_addresses[5] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};

    // reset values while the core is in reset
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_ID | 12'h003, ID_VALUE);
    apb_expect(REG_GROUP_ENABLE, 32'h0000_00FF);
    apb_expect(REG_TRUNC_LIMIT, 32'h0000_1000);
    apb_expect(REG_STATUS, 32'h0000_0001);
    for (bit [11:0] address = REG_HITS_STORED; address <= REG_CHECK_ERRORS; address += 4)
      apb_read(address, value, 1);

    // other addresses and read-only registers
    foreach (unused_addresses[i]) begin
      apb_read(unused_addresses[i], value, 1);
      apb_write(unused_addresses[i], 32'hFFFF_FFFF, 1);
    end
    apb_write(REG_ID, 32'h0, 1);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    apb_write(REG_HITS_STORED, 32'h1234_5678, 1);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'h0000_0001);

    // unlisted bits and byte offsets
    apb_write(REG_GROUP_ENABLE, 32'hFFFF_FF5A);
    apb_expect(REG_GROUP_ENABLE, 32'h0000_005A);
    apb_write(REG_GROUP_ENABLE | 12'h002, 32'h0000_00C3);
    apb_expect(REG_GROUP_ENABLE, 32'h0000_00C3);
    apb_write(REG_TRUNC_LIMIT, 32'hFFFF_FFFF);
    apb_expect(REG_TRUNC_LIMIT, 32'h0000_1FFF);
    apb_write(REG_TRUNC_LIMIT | 12'h001, 32'h0000_2345);
    apb_expect(REG_TRUNC_LIMIT, 32'h0000_0345);
    apb_write(REG_GROUP_ENABLE, 32'h0000_00FF);
    apb_write(REG_TRUNC_LIMIT, 32'h0000_1000);
    note("register map checked during the core reset");
  endtask

  // Counters against the frames since the last core reset
  task automatic check_counters_body();
    bit [31:0] stored;
    bit [31:0] truncated;
    bit [31:0] overflow;
    bit [31:0] discarded;
    bit [31:0] missing;
    bit [31:0] frames;
    bit [31:0] check_errors;

    apb_read(REG_HITS_STORED, stored);
    apb_read(REG_HITS_TRUNCATED, truncated);
    apb_read(REG_HITS_OVERFLOW, overflow);
    apb_read(REG_WORDS_DISCARDED, discarded);
    apb_read(REG_MISSING_EOB, missing);
    apb_read(REG_FRAMES_SENT, frames);
    apb_read(REG_CHECK_ERRORS, check_errors);
    note($sformatf("counters: stored %0d truncated %0d overflow %0d discarded %0d missing %0d frames %0d check errors %0d",
                   stored, truncated, overflow, discarded, missing, frames, check_errors));

    if (stored != ep_hits)
      fail($sformatf("HITS_STORED is %0d, the frames hold %0d hits", stored, ep_hits));
    if (frames != ep_frames)
      fail($sformatf("FRAMES_SENT is %0d, %0d frames arrived", frames, ep_frames));
    if (missing != ep_missing)
      fail($sformatf("MISSING_EOB is %0d, the frames flag %0d", missing, ep_missing));
    if (check_errors != 0)
      fail($sformatf("CHECK_ERRORS is %0d", check_errors));
    if (truncated < ep_trunc_exact || truncated > ep_trunc_exact + ep_drop_both + ep_drop_loose)
      fail($sformatf("HITS_TRUNCATED is %0d, expected %0d to %0d", truncated, ep_trunc_exact,
                     ep_trunc_exact + ep_drop_both + ep_drop_loose));
    if (overflow < ep_overflow_exact || overflow > ep_overflow_exact + ep_drop_both + ep_drop_loose)
      fail($sformatf("HITS_OVERFLOW is %0d, expected %0d to %0d", overflow, ep_overflow_exact,
                     ep_overflow_exact + ep_drop_both + ep_drop_loose));
    if (truncated + overflow < ep_trunc_exact + ep_overflow_exact + ep_drop_both)
      fail($sformatf("HITS_TRUNCATED and HITS_OVERFLOW add to %0d, the frames lack %0d", truncated + overflow,
                     ep_trunc_exact + ep_overflow_exact + ep_drop_both));
    if (discarded < ep_discard_min || discarded > ep_discard_max)
      fail($sformatf("WORDS_DISCARDED is %0d, expected %0d to %0d", discarded, ep_discard_min, ep_discard_max));
    if (file_expected) begin
      bit [31:0] read_values[7] = '{stored, truncated, overflow, discarded, missing, frames, check_errors};
      for (int i = 0; i < 7; i++)
        if (read_values[i] != file_counters[i])
          fail($sformatf("counter %03h is %0d, the reference model has %0d", REG_HITS_STORED + 4 * i,
                         read_values[i], file_counters[i]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_groups(input bit [7:0] mask, input int limit = 20000);
    int waited = 0;
    while (!groups_idle(mask)) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("groups %02h still hold words after %0d cycles (cg_ready %b)", mask, waited, cg_ready));
    end
  endtask

  function automatic int next_pending();
    for (int i = rec_head; i < recs.size(); i++)
      if (!recs[i].may_be_absent)
        return i;
    return -1;
  endfunction

  // Wait until every expected frame has arrived
  task automatic wait_frames(input int quiet = 300);
    int     pending;
    longint progress_edge;
    longint last_seen;

    progress_edge = cycle;
    last_seen = last_frame_edge;
    forever begin
      @(negedge clk);
      if (last_frame_edge != last_seen || (frame_valid === 1'b1 && !frame_ready)) begin
        last_seen = last_frame_edge;
        progress_edge = cycle;
      end
      pending = next_pending();
      if (pending < 0 && !decoder.started() && cycle - progress_edge > quiet)
        break;
      if (cycle - progress_edge > 5000) begin
        if (decoder.started())
          fail($sformatf("frame stops after %0d words", decoder.words.size()));
        if (pending >= 0) begin
          BunchRecord record = recs[pending];
          fail($sformatf("bunch %0d (arrival %0d) never sent: closed by groups %02h, enabled %02h, %0d hits",
                         record.id, record.index, record.closed, model_enable, record.sent.size()));
        end
      end
    end
    rec_head = recs.size();
  endtask

  task automatic set_ready(input bit level);
    ready_mode = READY_FIXED;
    ready_level = level;
  endtask

  task automatic set_ready_random(input int percent, input bit [63:0] seed);
    ready_random = new(seed);
    ready_percent = percent;
    ready_mode = READY_RANDOM;
  endtask

  // Drain, check the counters and end the run
  task automatic finish_test_body();
    bit [31:0] status;
    wait_groups(8'hFF);
    set_ready(1);
    wait_frames();
    check_counters_body();
    apb_expect(REG_STATUS, 32'd0);
    for (int g = 0; g < 8; g++)
      if (!model_enable[g] && cg_ready[g] !== 1'b1)
        fail($sformatf("cg_ready of disabled group %0d is 0 when idle", g));
    if (blind.open || blind.frames != frames_seen || blind.cut != frames_cut)
      fail($sformatf("blind receiver ends with %0d frames and %0d cut, %s; the decoder has %0d and %0d",
                     blind.frames, blind.cut, blind.open ? "one open" : "none open", frames_seen, frames_cut));
    note($sformatf("blind receiver found all %0d frames and %0d cut by a core reset", blind.frames, blind.cut));
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d frames checked, %0d of them exactly and %0d against the bunch counter, %0d hits sent",
                   frames_seen, frames_exact, bx_checked, hits_in));
    if (late_failures.size() != 0)
      fail(late_failures[0]);
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic

  int next_bunch_id = 0;

  function automatic int take_bunch(int step);
    int bunch = next_bunch_id;
    next_bunch_id = (next_bunch_id + step) & 12'hFFF;
    return bunch;
  endfunction

  // Eight hits of a group inside an 8 by 8 box
  function automatic void box_hits(Random rng, int group, int bunch, int count);
    int top = rng.below(512 - 7);
    int left = rng.below(64 - 7);
    bit [63:0] used = 64'd0;
    int place;
    for (int i = 0; i < count; i++) begin
      do
        place = rng.below(64);
      while (used[place] && count <= 64);
      used[place] = 1'b1;
      send(group, 0, hit_word(bunch, top + place / 8, left + place % 8, rng.below(16)));
    end
  endfunction

  // Hits in one of three styles: clustered, anywhere, or from a small shared set
  int shared_rows[4] = '{100, 0, 511, 257};
  int shared_columns[4] = '{10, 0, 63, 31};

  function automatic void mixed_hits(Random rng, int group, int bunch, int count, int gap_percent);
    int style = rng.below(3);
    int row = rng.below(512);
    int column = rng.below(64);
    int pick;
    for (int i = 0; i < count; i++) begin
      int gap = rng.chance(gap_percent) ? rng.range(1, 3) : 0;
      if (style == 0) begin
        row = row + rng.range(-6, 6);
        column = column + rng.range(-6, 6);
        row = row < 0 ? 0 : (row > 511 ? 511 : row);
        column = column < 0 ? 0 : (column > 63 ? 63 : column);
        send(group, gap, hit_word(bunch, row, column, rng.below(16)));
      end else if (style == 1) begin
        send(group, gap, hit_word(bunch, rng.below(512), rng.below(64), rng.below(16)));
      end else begin
        pick = rng.below(4);
        send(group, gap, hit_word(bunch, shared_rows[pick], shared_columns[pick], pick * 5));
      end
    end
  endfunction

  // A long run of distinct hits that code mostly near
  function automatic void raster_hits(int group, int bunch, int first, int count, int gap = 0);
    for (int i = first; i < first + count; i++)
      send(group, gap, hit_word(bunch, (i / 64) % 512, i % 64, i % 16));
  endfunction

  function automatic void eob_all(bit [7:0] mask, int bunch, int gap = 0);
    for (int g = 0; g < 8; g++)
      if (mask[g])
        send(g, gap, eob_word(bunch));
  endfunction

  // Fill the page store with one bunch of 4,080 hits from one group.
  // 4,080 hits need all 128 pages even with the two halves two words apart, so a
  // page lost earlier shows as overflow.
  task automatic check_store_empty(input int group, input bit [7:0] senders);
    int bunch;
    wait_groups(8'hFF);
    wait_frames();
    bunch = take_bunch(3);
    raster_hits(group, bunch, 0, 4080);
    eob_all(senders, bunch);
    wait_groups(8'hFF, 40000);
    wait_frames();
    note($sformatf("bunch %0d of 4080 hits stored whole, so all 128 pages were free", bunch));
  endtask

  // Wait until the frame of a bunch has arrived
  task automatic wait_received(input int bunch, input int limit = 20000);
    int index;
    int waited = 0;
    index = find_record(bunch);
    while (index >= recs.size() || !recs[index].received) begin
      @(negedge clk);
      waited++;
      index = find_record(bunch);
      if (waited > limit)
        fail($sformatf("frame of bunch %0d not sent after %0d cycles", bunch, waited));
    end
  endtask

  // Keep a group at its bunch while another group stores some 3,500 hits. A group left
  // without a word for 2,049 cycles at an opened slot closes it as missing, so it sends
  // an EOB marker of a passed bunch every 1,000 cycles, which is discarded.
  function automatic void keep_waiting(int group, int bunch);
    for (int i = 0; i < 3; i++)
      send(group, 1000, eob_word((bunch - 1) & 12'hFFF));
  endfunction

  // Put an older bunch A on pages 104 to 107 inside the pages of a newer bunch B.
  // A opens with an EOB marker and stores its hits after B has taken pages 0 to 103,
  // and B then takes 108 to 111. Once A is sent, B takes 104 and 105 from the lowest
  // end, a pair of free pages with none below them and none in 108 to 111.
  task automatic fragment_low();
    int older;
    int newer;
    older = take_bunch(2);
    newer = take_bunch(2);
    set_ready(1);
    send(1, 0, eob_word(older));
    raster_hits(1, newer, 0, 3328);
    keep_waiting(0, older);
    wait_groups(8'h03, 10000);
    raster_hits(0, older, 0, 128);
    wait_groups(8'h03);
    raster_hits(1, newer, 3328, 128);
    wait_groups(8'h03);
    send(0, 0, eob_word(older));
    wait_received(older);
    note($sformatf("bunch %0d sent, pages 104 to 107 free inside bunch %0d at cycle %0d", older, newer, cycle));
    raster_hits(1, newer, 3456, 160);
    eob_all(8'h03, newer);
    wait_groups(8'h03);
    wait_frames();
  endtask

  // Put an older bunch A on pages 0 to 9 and a newer bunch B on pages 10 to 127.
  // Once A is sent, three single hits put B's second half one word ahead, and hits in
  // pairs from two groups then make that half take its pages from the highest end
  // alone, page 9 and then page 8, with no page free above 63.
  task automatic fragment_high();
    int older;
    int newer;
    older = take_bunch(2);
    newer = take_bunch(2);
    set_ready(1);
    raster_hits(0, older, 0, 320);
    wait_groups(8'h03);
    send(1, 0, eob_word(older));
    raster_hits(1, newer, 0, 3776);
    keep_waiting(0, older);
    wait_groups(8'h03, 10000);
    send(0, 0, eob_word(older));
    wait_received(older);
    note($sformatf("bunch %0d sent, pages 0 to 9 free below bunch %0d at cycle %0d", older, newer, cycle));
    raster_hits(1, newer, 3776, 3, 3);
    wait_groups(8'h03);
    wait_cycles(10);
    raster_hits(0, newer, 8192, 80);
    raster_hits(1, newer, 3779, 80);
    eob_all(8'h03, newer);
    wait_groups(8'h03);
    wait_frames();
  endtask

  // Lane races
  // A bunch held at the truncation limit keeps its lag and margin, because its dropped
  // hits still win lanes. A newer bunch of group 1 loses to it until it lags by one hit
  // more, and is then held at the limit in turn. Group 1 sends every lone hit, so group 0
  // comes first in each pair and wins the ties.
  int ladder_hits = 0;

  function automatic void ladder_send(int group, int bunch, int count);
    for (int i = 0; i < count; i++) begin
      send(group, 0, hit_word(bunch, (ladder_hits / 64) % 512, ladder_hits % 64, ladder_hits % 16));
      ladder_hits++;
    end
  endfunction

  // Wait until the lanes have taken every word
  task automatic ladder_settle();
    wait_groups(8'h03);
    wait_cycles(12);
  endtask

  // Pairs from both groups in the same cycles
  task automatic ladder_pairs(int held, int rising, int count);
    ladder_send(0, held, count);
    ladder_send(1, rising, count);
    ladder_settle();
  endtask

  // Fill the bunch exactly to a limit of its count's parity. A pair that met the limit
  // with one hit left would put that hit on half 0 and move the margin.
  task automatic ladder_hold(int bunch, int count);
    int limit = 60 + count % 2;
    configure(8'h03, limit);
    ladder_pairs(bunch, bunch, (limit - count) / 2);
  endtask

  // Lone hits alternate the halves from half 0. The last bunch is left with its lagging
  // half on a page boundary, so its next hit moves that half to a page inside its chain.
  // The margin stops at 31, and a bunch raced against a margin of 31 loses every time.
  task automatic inner_page(bit lag, int top);
    int held;
    int rising;
    int count;
    int losses;
    int lead;

    set_ready(1);
    held = take_bunch(1);
    ladder_send(1, held, lag ? 1 : 3);
    ladder_settle();
    ladder_hold(held, lag ? 1 : 3);

    for (int margin = 1; margin <= top; margin++) begin
      // lone hits open the next bunch
      rising = take_bunch(1);
      send(1, 0, eob_word(held));
      count = lag ? 1 : 4;
      if (margin == 16 && top == 16)
        count = lag ? 33 : 32;
      losses = margin + 1 - count % 2;
      if (margin == 31)
        losses += 9;
      lead = count % 2 + losses;
      ladder_send(1, rising, count);
      ladder_settle();

      // race it against the held bunch
      ladder_pairs(held, rising, losses);
      count += losses;
      send(0, 0, eob_word(held));
      ladder_settle();
      if (margin < top)
        ladder_hold(rising, count);
      held = rising;
    end
    note($sformatf("bunch %0d: half %0d leads by %0d hits at cycle %0d", held, 1 - lag, lead, cycle));

    // move the lagging half on
    configure(8'h03, 4096);
    ladder_send(1, held, 60);
    eob_all(8'h03, held);
    wait_groups(8'h03);
    wait_frames();
  endtask

  // Let groups 0 to 2 take turns to fill a bunch with 100 to 160 hits while the other
  // two pass it with an EOB marker, so that three bunches of several pages store at
  // once. Gaps make the bunches meet on the lanes in changing pairs, so that a bunch now
  // and then loses its lagging lane and its second half takes a page alone.
  task automatic contest(Random rng, int bunches);
    int bunch;
    configure(8'h07, 4096);
    bunch = take_bunch(1);
    send(0, 0, eob_word(bunch));
    eob_all(8'h06, bunch, 4);
    wait_groups(8'h07);
    note($sformatf("%0d bunches of three groups in turn from cycle %0d", bunches, cycle));
    for (int b = 0; b < bunches; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 3; g++) begin
        if (b % 3 == g)
          for (int i = rng.range(100, 160); i > 0; i--)
            send(g, rng.chance(10) ? rng.range(1, 3) : 0,
                 hit_word(bunch, rng.below(512), rng.below(64), rng.below(16)));
        send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'h07);
    wait_frames();
  endtask

  // Hold the link while bunches of 256 hits arrive at two hits a cycle, half of each
  // bunch from groups 0 to 3 or 4 to 7 in turn. Sixteen complete bunches fill the store
  // after about 2,048 cycles, so the hits behind them must wait in the FIFOs.
  task automatic link_stall(Random rng, int stall);
    bit [31:0] stored_before;
    bit [31:0] stored;
    bit [31:0] overflow;
    bit [7:0]  senders;
    int        bunch;
    int        still;
    int        longest;

    set_ready(1);
    wait_frames();
    apb_read(REG_HITS_STORED, stored_before);
    set_ready(0);
    overflow_possible = 1;
    for (int b = 0; b < 20; b++) begin
      bunch = take_bunch(1);
      senders = b % 2 ? 8'h0F : 8'hF0;
      for (int g = 0; g < 8; g++)
        if (senders[g])
          for (int i = 0; i < 64; i++)
            send(g, 0, hit_word(bunch, rng.below(512), rng.below(64), rng.below(16)));
      eob_all(8'hFF, bunch);
    end
    note($sformatf("frame_ready held at 0 for %0d cycles from cycle %0d, 20 bunches of 256 hits queued", stall,
                   cycle));

    // watch for the groups to stop while the store is full
    still = 0;
    longest = 0;
    for (int c = 0; c < stall; c++) begin
      @(negedge clk);
      still = cg_ready == 8'h00 ? still + 1 : 0;
      if (still > longest)
        longest = still;
    end
    apb_read(REG_HITS_STORED, stored);
    apb_read(REG_HITS_OVERFLOW, overflow);
    note($sformatf("after the stall: %0d hits stored, HITS_OVERFLOW %0d, cg_ready 0 for up to %0d cycles",
                   stored - stored_before, overflow, longest));
    $display("FIGURE store_hits_at_wait %0d", stored - stored_before);
    if (overflow != 0)
      fail($sformatf("HITS_OVERFLOW is %0d after the link stall, but the oldest bunch was complete", overflow));
    if (longest < 100)
      fail($sformatf("cg_ready was 0 for at most %0d cycles in a row while the store was full", longest));
    set_ready(1);
    wait_groups(8'hFF, 20000);
    wait_frames();
    overflow_possible = 0;
  endtask

  // Traffic that outruns the output without a stall. Bunches of eight hits, one from each
  // group, code to 5 words, so the output drains 1.6 hits a cycle. Bunches of 192 hits
  // with frame_ready at 25% drain about 0.7 hits a cycle and fill the store.
  task automatic slow_output(Random rng);
    bit [31:0] overflow;
    int        bunch;

    set_ready(1);
    wait_frames();
    overflow_possible = 1;
    note($sformatf("600 bunches of eight hits at two hits a cycle from cycle %0d", cycle));
    for (int b = 0; b < 600; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 8; g++) begin
        send(g, 0, hit_word(bunch, rng.below(512), rng.below(64), rng.below(16)));
        send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'hFF, 20000);
    wait_frames();
    apb_read(REG_HITS_OVERFLOW, overflow);
    if (overflow != 0)
      fail($sformatf("HITS_OVERFLOW is %0d after bunches of eight hits", overflow));

    note($sformatf("40 bunches of 192 hits with frame_ready at 25%% from cycle %0d", cycle));
    set_ready_random(25, 64'd810);
    for (int b = 0; b < 40; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 8; g++) begin
        for (int i = 0; i < 24; i++)
          send(g, 0, hit_word(bunch, rng.below(512), rng.below(64), rng.below(16)));
        send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'hFF, 40000);
    apb_read(REG_HITS_OVERFLOW, overflow);
    if (overflow != 0)
      fail($sformatf("HITS_OVERFLOW is %0d with the output at 25%%, but the oldest bunch was complete", overflow));
    set_ready(1);
    wait_frames();
    overflow_possible = 0;
  endtask

  // Bunch alignment after events
  // Triggers come 2,200 crossings (4,400 cycles) apart, so that the IDs of consecutive
  // bunches lie more than half the ID range apart.
  localparam int TRIGGER_CYCLES = 4400;
  localparam int TRIGGER_STEP = 2200;

  // Two hits and an EOB marker from each sender, without the EOB markers held back
  function automatic void sparse_bunch(int bunch, bit [7:0] senders, bit [7:0] held);
    for (int g = 0; g < 8; g++) begin
      if (!senders[g])
        continue;
      send(g, 0, hit_word(bunch, 60 * g, bunch % 64, 1));
      send(g, 0, hit_word(bunch, 60 * g + 1, bunch % 64, 2));
      if (!held[g])
        send(g, 0, eob_word(bunch));
    end
  endfunction

  // Bunches from first on, one trigger every TRIGGER_CYCLES from start
  task automatic sparse_triggers(input int first, input int count, input bit [7:0] senders, input longint start);
    int bunch = first;
    for (int t = 0; t < count; t++) begin
      while (cycle < start + longint'(t) * TRIGGER_CYCLES)
        @(negedge clk);
      sparse_bunch(bunch, senders, 8'd0);
      bunch = (bunch + TRIGGER_STEP) & 12'hFFF;
    end
  endtask

  // Every bunch from arrival index first on must have been sent whole
  task automatic expect_whole_from(input int first, input string after);
    if (first >= recs.size())
      fail($sformatf("no bunch arrived after %s", after));
    for (int i = first; i < recs.size(); i++) begin
      if (!recs[i].received)
        fail($sformatf("bunch %0d after %s was never sent", recs[i].id, after));
      if (recs[i].loose_all || recs[i].loose_hits != 0 || recs[i].missing != 0)
        fail($sformatf("bunch %0d after %s is not expected whole", recs[i].id, after));
      if (recs[i].count_seen != recs[i].sent.size())
        fail($sformatf("bunch %0d after %s holds %0d of %0d hits", recs[i].id, after, recs[i].count_seen,
                       recs[i].sent.size()));
    end
    note($sformatf("%0d bunches after %s sent whole", recs.size() - first, after));
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    repeat (8) @(posedge clk);
    core_reset_release();
    apb_access_after_core_reset();
    wait_config_arrived();
  endtask

  // Group 0 loses its EOB marker of bunch 100, so it is one slot behind the others when
  // their next bunch, 2,200 IDs on, arrives
  task automatic lost_eob_far_apart();
    longint start;
    longint alone;
    int     first;
    set_ready(1);
    first = recs.size();
    start = cycle + 10;
    note($sformatf("group 0 loses its EOB marker of bunch 100 at cycle %0d, triggers every %0d cycles", cycle,
                   TRIGGER_CYCLES));
    sparse_bunch(100, 8'hFF, 8'h01);
    sparse_triggers(2300, 4, 8'hFF, start + TRIGGER_CYCLES);
    wait_groups(8'hFF);
    wait_frames();
    if (recs[first].id != 100 || recs[first].missing != 8'h01 || !recs[first].received)
      fail("bunch 100 is not sent with group 0 missing");

    // the header comes within the timeout window and the latency budget
    foreach (recs[first].sent[i])
      if (recs[first].sent[i][21:19] == 0)
        alone = recs[first].header_edge - recs[first].sent_edge[i];
    note($sformatf("header of bunch 100 on frame_data %0d cycles after the last word of group 0", alone));
    if (alone < QUIET_FIRST_CLOSE || alone > QUIET_CLOSED + 1 + 11)
      fail($sformatf("header of bunch 100 comes %0d cycles after the last word of group 0, outside %0d to %0d",
                     alone, QUIET_FIRST_CLOSE, QUIET_CLOSED + 1 + 11));
    expect_whole_from(first + 1, "the lost EOB marker");
  endtask

  // Group 0 sends bunch 100 whole before a core reset and the other groups only its
  // hits, so that after the reset they open slot 0 with bunch 100 without group 0
  task automatic reset_between_eobs();
    longint start;
    int     first;
    set_ready(1);
    start = cycle + 10;
    sparse_bunch(100, 8'h7F, 8'h7E);
    wait_groups(8'hFF);
    wait_cycles(20);
    note($sformatf("core reset at cycle %0d, after group 0 alone has closed bunch 100", cycle));
    core_reset_pulse();
    first = recs.size();
    for (int g = 1; g < 7; g++) begin
      send(g, 0, hit_word(100, 60 * g + 2, 5, 3));
      send(g, 0, eob_word(100));
    end
    sparse_triggers(2300, 4, 8'h7F, start + TRIGGER_CYCLES);
    wait_groups(8'hFF);
    wait_frames();
    expect_whole_from(first, "the core reset between the EOB markers");
  endtask

  // Group 0 sends 20 of its 30 hits of a bunch before a core reset and the last 10 after
  // it, so that they open slot 0. The frame must flag the bunch as possibly incomplete.
  task automatic reset_inside_bunch();
    int bunch;
    int index;
    configure(8'hFF, 4096);
    set_ready(1);
    bunch = take_bunch(7);
    raster_hits(0, bunch, 0, 20);
    wait_groups(8'hFF);
    wait_cycles(20);
    note($sformatf("core reset at cycle %0d, after 20 of 30 hits of group 0 in bunch %0d", cycle, bunch));
    core_reset_pulse();
    raster_hits(0, bunch, 20, 10);
    wait_groups(8'h01);
    eob_all(8'hFF, bunch);
    wait_groups(8'hFF);
    wait_frames();
    index = find_record(bunch);
    if (index >= recs.size() || !recs[index].received)
      fail($sformatf("bunch %0d was not sent after the core reset", bunch));
    if (!recs[index].partial_seen)
      fail($sformatf("bunch %0d, opened by the last hits of group 0 after the core reset, is not flagged partial",
                     bunch));
    note($sformatf("bunch %0d sent with %0d hits and flagged partial", bunch, recs[index].count_seen));
  endtask

  // Group 7, masked, sends the first hits of bunch A, which groups 0 to 6 complete. It is
  // enabled while A is read with frame_ready at 0, or after A was sent, and then sends
  // the rest of A and the next bunch B with the others. A must be sent once without
  // group 7, and B whole with all eight groups.
  task automatic enable_after_close(input bit slot_freed);
    int passed;
    int next;
    int index;
    configure(8'h7F, 4096);
    set_ready(0);
    passed = take_bunch(2);
    next = take_bunch(10);
    raster_hits(7, passed, 0, 10);
    for (int g = 0; g < 7; g++) begin
      raster_hits(g, passed, 64 * g, 30);
      send(g, 0, eob_word(passed));
    end
    wait_groups(8'hFF);
    wait_cycles(30);
    if (slot_freed) begin
      set_ready(1);
      wait_received(passed);
      wait_cycles(30);
    end
    note($sformatf("enabling group 7 at cycle %0d, %s", cycle,
                   slot_freed ? $sformatf("bunch %0d sent", passed)
                              : $sformatf("bunch %0d being read with frame_ready at 0", passed)));
    configure(8'hFF, 4096, 1);
    follow = 8'h80;
    raster_hits(7, passed, 10, 5);
    send(7, 0, eob_word(passed));
    if (slot_freed) begin
      // No bunch is in flight and groups 0 to 6 have had their first words, so group 7's words
      // of the sent bunch open no slot: they wait in its FIFO with cg_ready[7] at 0 until
      // another group opens one (Interface, Bunch alignment and When cg_ready[g] is 0)
      longint frames_before = frames_seen;
      wait_cycles(200);
      if (groups_idle(8'h80) || cg_ready[7] !== 1'b0 || frames_seen != frames_before)
        fail($sformatf("group 7 before its first word: after 200 cycles with no bunch in flight %s",
                       groups_idle(8'h80) ? "its words of the sent bunch were all taken"
                       : (frames_seen != frames_before) ? "a frame left"
                       : "cg_ready[7] is not 0"));
      note($sformatf("group 7's words of bunch %0d wait with cg_ready[7] at 0 and no bunch in flight", passed));
    end
    for (int g = 0; g < 8; g++) begin
      raster_hits(g, next, 64 * g + 32, 4);
      send(g, 0, eob_word(next));
    end
    wait_groups(8'hFF);
    set_ready(1);
    wait_frames();
    follow = 8'h00;
    index = find_record(passed);
    if (index >= recs.size() || !recs[index].received || recs[index].count_seen != 210)
      fail($sformatf("bunch %0d is not sent with the 210 hits of groups 0 to 6", passed));
    index = find_record(next);
    if (index >= recs.size() || !recs[index].received || recs[index].count_seen != 32
        || recs[index].group_sent(7) != 4)
      fail($sformatf("bunch %0d is not sent whole with group 7", next));
    note($sformatf("bunch %0d sent once without group 7, bunch %0d whole", passed, next));
  endtask

  // Group 7, masked, sends 20 of its 30 hits of a bunch and, once enabled, the last 10.
  // The frame holds those 10 and must flag the bunch as possibly incomplete.
  task automatic enable_inside_bunch();
    int bunch;
    int index;
    configure(8'h7F, 4096);
    set_ready(1);
    bunch = take_bunch(3);
    raster_hits(7, bunch, 0, 20);
    wait_groups(8'hFF);
    note($sformatf("enabling group 7 at cycle %0d, after 20 of its 30 hits of bunch %0d", cycle, bunch));
    configure(8'hFF, 4096, 1);
    follow = 8'h80;
    raster_hits(7, bunch, 20, 10);
    send(7, 0, eob_word(bunch));
    for (int g = 0; g < 7; g++) begin
      raster_hits(g, bunch, 64 * g, 3);
      send(g, 0, eob_word(bunch));
    end
    wait_groups(8'hFF);
    wait_frames();
    follow = 8'h00;
    index = find_record(bunch);
    if (index >= recs.size() || !recs[index].received || recs[index].count_seen != 31)
      fail($sformatf("bunch %0d is not sent with the last 10 hits of group 7", bunch));
    if (!recs[index].partial_seen)
      fail($sformatf("bunch %0d, joined by group 7 midway, is not flagged partial", bunch));
    note($sformatf("bunch %0d sent with the last 10 hits of group 7 and flagged partial", bunch));
  endtask

  // Sequences in one process
  typedef enum int {SEQUENCE_START_UP, SEQUENCE_CONFIGURE, SEQUENCE_COUNTERS, SEQUENCE_FINISH} sequence_t;

  int        sequence_posted = 0;
  int        sequence_served = 0;
  sequence_t sequence_request;
  bit [7:0]  sequence_enable;
  int        sequence_limit;
  bit        sequence_flag;

  initial begin : sequence_server
    forever begin
      wait (sequence_posted != sequence_served);
      case (sequence_request)
        SEQUENCE_START_UP:  start_up_body(sequence_enable, sequence_limit, sequence_flag);
        SEQUENCE_CONFIGURE: configure_body(sequence_enable, sequence_limit, sequence_flag);
        SEQUENCE_COUNTERS:  check_counters_body();
        SEQUENCE_FINISH:    finish_test_body();
      endcase
      sequence_served = sequence_posted;
    end
  end

  task automatic run_sequence(input sequence_t request, input bit [7:0] enable = 8'hFF, input int limit = 4096,
                              input bit flag = 0);
    sequence_request = request;
    sequence_enable = enable;
    sequence_limit = limit;
    sequence_flag = flag;
    sequence_posted++;
    wait (sequence_served == sequence_posted);
  endtask

  task automatic start_up(input bit [7:0] enable, input int limit, input bit full_register_check = 0);
    run_sequence(SEQUENCE_START_UP, enable, limit, full_register_check);
  endtask

  task automatic configure(input bit [7:0] enable, input int limit, input bit during_traffic = 0);
    run_sequence(SEQUENCE_CONFIGURE, enable, limit, during_traffic);
  endtask

  task automatic check_counters();
    run_sequence(SEQUENCE_COUNTERS);
  endtask

  task automatic finish_test();
    run_sequence(SEQUENCE_FINISH);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    Random rng = new(64'd101);
    int    bunches = 136;
    int    bunch;
    real   hits_per_cycle;

    start_up(8'hFF, 4096);
    set_ready(0);
    next_bunch_id = rng.below(4096);
    for (int b = 0; b < bunches; b++) begin
      bunch = take_bunch(rng.range(1, 4));
      for (int g = 0; g < 8; g++) begin
        box_hits(rng, g, bunch, 8);
        send(g, 0, eob_word(bunch));
      end
    end

    // hold the output until 16 bunches are complete
    while (recs.size() < 16 || !record_complete(recs[15]))
      @(negedge clk);
    wait_cycles(20);
    note($sformatf("16 bunches complete, frame_ready raised at cycle %0d", cycle));
    gap_window_last = 15;
    gap_window = 1;
    set_ready(1);

    wait_groups(8'hFF);
    wait_frames();
    hits_per_cycle = real'(hits_in) / real'(last_hit_edge - first_hit_edge + 1);
    note($sformatf("%0d hits in cycles %0d to %0d", hits_in, first_hit_edge, last_hit_edge));
    $display("FIGURE hits_per_cycle %0.3f", hits_per_cycle);
    $display("FIGURE words_per_cycle %0.3f", words_per_cycle);
    finish_test();
  endtask

  task automatic run_latency();
    Random rng = new(64'd202);
    int    sizes[5] = '{0, 1, 8, 3, 40};
    int    last_group;
    int    bunch;

    start_up(8'hFF, 4096, 1);
    set_ready(1);
    next_bunch_id = 4000;
    for (int trial = 0; trial < 5; trial++) begin
      bunch = take_bunch(rng.range(1, 200));
      last_group = rng.below(8);
      for (int g = 0; g < 8; g++) begin
        if (trial == 4)
          mixed_hits(rng, g, bunch, g == 2 ? 40 : 0, 0);
        else
          box_hits(rng, g, bunch, sizes[trial]);
        if (g != last_group)
          send(g, 0, eob_word(bunch));
      end
      wait_groups(8'hFF);
      wait_cycles(40);
      latency_record = recs.size() - 1;
      send(last_group, 0, eob_word(bunch));
      wait_groups(8'hFF);
      wait_frames(60);
      note($sformatf("lone bunch %0d with %0d hits: header %0d cycles after its last EOB marker", bunch,
                     recs[latency_record].sent.size(),
                     recs[latency_record].header_edge - recs[latency_record].close_edge));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    finish_test();
  endtask

  task automatic run_random();
    bit [63:0] seeds[3] = '{64'd11, 64'd22, 64'd33};
    int        percents[3] = '{25, 60, 100};
    int        limits[6] = '{4096, 4096, 4096, 12, 3, 0};

    cycle_limit = 150000;
    foreach (seeds[phase]) begin
      Random     rng = new(seeds[phase]);
      bit [7:0]  enable = 8'hFF;
      int        limit;
      int        counts[8];
      int        total;
      int        big_at;
      int        bunch;

      for (int i = 0; i < 4; i++) begin
        shared_rows[i] = rng.below(512);
        shared_columns[i] = rng.below(64);
      end
      enable[rng.below(8)] = 1'b0;
      if (rng.chance(50))
        enable[rng.below(8)] = 1'b0;
      limit = limits[rng.below(6)];
      start_up(enable, limit);
      note($sformatf("seed %0d: frame_ready %0d%% of cycles", seeds[phase], percents[phase]));
      set_ready_random(percents[phase], seeds[phase] + 7);
      bcr_random = new(seeds[phase] + 9);
      bcr_every = 700;

      next_bunch_id = phase == 1 ? 4090 : rng.below(4096);
      big_at = rng.range(5, 120);
      for (int b = 0; b < 140; b++) begin
        bunch = take_bunch(b == big_at ? rng.range(500, 1500) : rng.range(1, 8));
        total = 0;
        for (int g = 0; g < 8; g++) begin
          int pick = rng.below(100);
          counts[g] = pick < 30 ? 0 : (pick < 90 ? rng.range(1, 6) : rng.range(7, 20));
          if (enable[g])
            total += counts[g];
        end
        // keep a bunch within two pages so that 32 of them never fill the store
        for (int g = 0; g < 8 && total > 60; g++) begin
          if (enable[g])
            total -= counts[g];
          counts[g] = 0;
        end
        for (int g = 0; g < 8; g++) begin
          mixed_hits(rng, g, bunch, counts[g], 20);
          send(g, rng.chance(20) ? rng.range(1, 6) : 0, eob_word(bunch));
        end
      end

      wait_groups(8'hFF, 60000);
      set_ready(1);
      wait_frames();
      check_counters();
      bcr_every = 0;
      note($sformatf("seed %0d: %0d frames checked", seeds[phase], frames_seen));
    end
    finish_test();
  endtask

  // Traffic for the reset runs: group 0 starts every bunch late and falls behind
  function automatic void lagging_traffic(Random rng, int bunches, bit [7:0] senders, int per_group);
    int bunch;
    for (int b = 0; b < bunches; b++) begin
      bunch = take_bunch(rng.range(1, 3));
      for (int g = 0; g < 8; g++) begin
        if (!senders[g])
          continue;
        for (int i = 0; i < per_group; i++)
          send(g, (g == 0 && i == 0) ? 30 : 0, hit_word(bunch, rng.below(512), rng.below(64), rng.below(16)));
        send(g, 0, eob_word(bunch));
      end
    end
  endfunction

  task automatic run_core_reset();
    Random     rng = new(64'd404);
    bit [31:0] value;
    bit        error;
    int        cycles;

    cycle_limit = 120000;
    start_up(8'hFF, 4096);
    set_ready(1);
    next_bunch_id = rng.below(4096);

    // mask dead group 7 and write the limit before the reset
    configure(8'h7F, 100);
    lagging_traffic(rng, 40, 8'h7F, 5);
    while (recs.size() < 15)
      @(negedge clk);
    note($sformatf("core reset in mid-traffic at cycle %0d, %0d bunches opened", cycle, recs.size()));

    // The reset comes while a counter read waits for its snapshot, and the
    // limit is written during the reset, so the core must receive it afterwards.
    // A fork that joins trips the bench build of signoff's Verilator options, so the
    // reset runs as a detached process with a done flag.
    side_done = 1'b0;
    fork
      begin
        @(negedge pclk);
        @(negedge pclk);
        core_reset_assert();
        side_done = 1'b1;
      end
    join_none
    begin
      begin
        apb_access(0, REG_HITS_STORED, 32'd0, value, error, cycles);
        note($sformatf("counter read across the reset: pslverr %0d, %0d cycles", error, cycles));
        if (cycles > 12)
          fail($sformatf("counter read across the core reset takes %0d pclk cycles", cycles));
        if (error && value != 0)
          fail("counter read across the core reset ends with pslverr and data that is not 0");
        wait (rst_n == 1'b0);
        repeat (4) @(posedge pclk);
        apb_expect(REG_STATUS, 32'h0000_0001);
        apb_read(REG_HITS_STORED, value, 1);
        apb_write(REG_TRUNC_LIMIT, 20);
        apb_expect(REG_TRUNC_LIMIT, 20);
      end
    end
    wait (side_done);
    repeat (10) @(posedge clk);
    core_reset_release();
    apb_access_after_core_reset();
    wait_config_arrived();
    note($sformatf("configuration arrived at cycle %0d", cycle));

    // second reset while a frame is on the way out
    lagging_traffic(rng, 20, 8'h7F, 5);
    set_ready_random(50, 64'd405);
    while (decoder.words.size() < 2)
      @(negedge clk);
    note($sformatf("core reset in the middle of a frame at cycle %0d", cycle));
    core_reset_assert();
    repeat (8) @(posedge clk);
    core_reset_release();
    apb_access_after_core_reset();
    wait_config_arrived();

    wait_groups(8'hFF, 40000);
    set_ready(1);
    wait_frames();
    check_counters();

    // all pages free after the resets
    configure(8'h7F, 4096);
    cut_frame_after_three_words(rng);
    check_store_empty(1, 8'h7F);

    reset_between_eobs();
    reset_inside_bunch();
    finish_test();
  endtask

  // Queue bunches of several words each behind a held link
  task automatic queue_bunches(Random rng, int bunches);
    int first;
    set_ready(0);
    first = recs.size();
    lagging_traffic(rng, bunches, 8'h7F, 6);
    wait_groups(8'hFF, 10000);
    while (recs.size() < first + bunches || !record_complete(recs[recs.size() - 1]))
      @(negedge clk);
    wait_cycles(20);
  endtask

  // A core reset cuts a frame after its third word while more frames wait behind
  // it. Frames follow without a gap after the reset too, so a receiver that sees
  // only the port words must find the next header from the type bits.
  task automatic cut_frame_after_three_words(Random rng);
    longint found;
    longint cut;

    queue_bunches(rng, 6);
    stop_after_words = 3;
    set_ready(1);
    while (decoder.words.size() < 3 || frame_ready)
      @(negedge clk);
    if (decoder.words.size() != 3)
      fail($sformatf("link held after word %0d of a frame, not after word 3", decoder.words.size()));
    found = blind.frames;
    cut = blind.cut;
    note($sformatf("core reset after word 3 of a frame of %0d hits with %0d bunches queued behind it, cycle %0d",
                   decoder.hits, recs.size() - rec_head - 1, cycle));
    core_reset_assert();
    repeat (8) @(posedge clk);
    core_reset_release();
    stop_after_words = 0;
    apb_access_after_core_reset();
    wait_config_arrived();

    queue_bunches(rng, 6);
    set_ready(1);
    wait_frames();
    if (blind.cut != cut + 1 || blind.frames != found + 6)
      fail($sformatf("after the cut frame the blind receiver found %0d cut and %0d whole frames, expected 1 and 6",
                     blind.cut - cut, blind.frames - found));
    note($sformatf("blind receiver found the header after the cut frame and the %0d frames behind it",
                   blind.frames - found));
    check_counters();
  endtask

  // An APB read in the first pclk cycle after the core reset ends
  task automatic apb_access_after_core_reset();
    bit [31:0] value;
    bit        error;
    int        cycles;
    apb_access(0, REG_HITS_STORED, 32'd0, value, error, cycles, 1);
    if (value != 0)
      fail($sformatf("HITS_STORED reads %0d right after the core reset", value));
  endtask

  task automatic run_apb_reset();
    Random     rng = new(64'd505);
    bit [31:0] value;
    int        bunch;
    real       pending_reset;

    pclk_period_ns = 50.05;
    start_up(8'hFF, 4096, 1);
    set_ready(1);
    next_bunch_id = rng.below(4096);
    configure(8'hFF, 40);
    for (int b = 0; b < 60; b++) begin
      bunch = take_bunch(rng.range(1, 5));
      for (int g = 0; g < 8; g++) begin
        mixed_hits(rng, g, bunch, 6, 10);
        send(g, 0, eob_word(bunch));
      end
    end

    // APB reset with an access that starts during it
    while (recs.size() < 10)
      @(negedge clk);
    note($sformatf("APB reset in mid-traffic at cycle %0d, access started during it", cycle));
    limit_window_start(4096);
    side_done = 1'b0;
    fork
      begin
        apb_reset_assert();
        repeat (5) @(posedge pclk);
        apb_reset_release();
        side_done = 1'b1;
      end
    join_none
    wait (presetn == 1'b0);
    @(negedge pclk);
    apb_read_waiting(REG_GROUP_ENABLE, 32'h0000_00FF);
    wait (side_done);
    apb_expect(REG_TRUNC_LIMIT, 32'h0000_1000);
    repeat (12) @(posedge pclk);
    repeat (6) @(posedge clk);
    limit_window_end(4096);

    // the limit again, while traffic runs
    while (recs.size() < 25)
      @(negedge clk);
    configure(8'hFF, 40, 1);

    // APB reset with an access in the first pclk cycle after it
    while (recs.size() < 40)
      @(negedge clk);
    note($sformatf("APB reset in mid-traffic at cycle %0d, access right after it", cycle));
    limit_window_start(4096);
    apb_reset_assert();
    repeat (4) @(posedge pclk);
    apb_reset_release();
    apb_read_waiting(REG_TRUNC_LIMIT, 32'h0000_1000, 1);
    repeat (12) @(posedge pclk);
    repeat (6) @(posedge clk);
    limit_window_end(4096);

    wait_groups(8'hFF);
    wait_frames(40);
    short_core_resets(rng);
    finish_test();
  endtask

  // Short core resets
  // The pulses sweep one pclk period. A third of them come while a counter
  // read waits, a third right after a limit write, and a third are followed by
  // an access in the first pclk cycle after rst_n rises. Every fourth pulse is
  // repeated after a gap that moves across the reset's acknowledge. Each is
  // followed by one bunch that shows the mask of group 7 and the limit, and by
  // the counters.
  localparam int SHORT_RESETS = 24;
  localparam int RECOVERY_PCLK = 8;
  localparam int RECOVERY_CLK = 8;

  realtime pulse_end;

  task automatic core_pulse(input real offset, input real width, input real gap);
    @(posedge pclk);
    #(offset);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    if (gap > 0.0) begin
      #(gap);
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
    end
    pulse_end = $realtime;
  endtask

  // A counter read across a reset returns pslverr, or a value the counter had.
  // Misses are noted and the sweep goes on, so that the log lists every phase that fails.
  function automatic void check_read_across(string what, bit [11:0] address, bit [31:0] value, bit error,
                                            int cycles, bit [31:0] earlier, bit earlier_allowed);
    if (cycles > 12)
      fail_later($sformatf("%s: counter read of %03h takes %0d pclk cycles", what, address, cycles));
    if (error && value != 0)
      fail_later($sformatf("%s: counter read of %03h ends with pslverr and data %08h", what, address, value));
    if (!error && value != 0 && !(earlier_allowed && value == earlier))
      fail_later($sformatf("%s: counter read of %03h returns %0d, but the counter held %0s0 during the access",
                           what, address, value, earlier_allowed ? $sformatf("%0d or ", earlier) : ""));
  endfunction

  task automatic short_core_resets(Random rng);
    bit [31:0] value;
    bit [31:0] earlier;
    bit        error;
    int        cycles;
    int        kind;
    int        limit;
    real       offset;
    real       width;
    real       gap;
    realtime   waited;
    realtime   worst;
    realtime   bound;
    string     what;

    bound = RECOVERY_PCLK * pclk_period_ns + RECOVERY_CLK * period_ns;
    limit = 11;
    configure(8'h7F, limit);
    short_reset_bunch(rng);
    check_counters();
    worst = 0;

    for (int k = 0; k < SHORT_RESETS; k++) begin
      offset = (real'(k) + 0.5) * pclk_period_ns / SHORT_RESETS;
      width = (k % 4 == 1) ? 5.0 : ((k % 4 == 3) ? 9.0 : period_ns);
      gap = (k % 4 == 0) ? 60.0 + 12.5 * k : 0.0;
      kind = k % 3;
      what = $sformatf("short reset %0d (%0.1f ns, %0.2f ns after pclk%s)", k, width, offset,
                       gap > 0.0 ? $sformatf(", again after %0.1f ns", gap) : "");
      note(what);

      if (kind == 0) begin
        // read another counter once or twice, then this one across the pulse
        repeat (1 + k % 2)
          apb_read(REG_WORDS_DISCARDED, value);
        earlier = 32'(ep_hits);
        side_done = 1'b0;
        fork
          begin
            wait (psel === 1'b1);
            core_pulse(offset, width, gap);
            side_done = 1'b1;
          end
        join_none
        apb_access(0, REG_HITS_STORED, 32'd0, value, error, cycles);
        wait (side_done);
        note($sformatf("read across it: %0d, pslverr %0d, %0d cycles", value, error, cycles));
        check_read_across(what, REG_HITS_STORED, value, error, cycles, earlier, 1);
      end else if (kind == 1) begin
        // write the limit just before the pulse
        limit = (limit == 11) ? 14 : 11;
        apb_write(REG_TRUNC_LIMIT, limit);
        core_pulse(offset, width, gap);
      end else begin
        // access the block in the first pclk cycle after the pulse
        core_pulse(offset, width, gap);
        if (k % 2 == 0) begin
          apb_access(0, REG_HITS_STORED, 32'd0, value, error, cycles, 1);
          note($sformatf("read right after it: %0d, pslverr %0d, %0d cycles", value, error, cycles));
          check_read_across(what, REG_HITS_STORED, value, error, cycles, 0, 0);
        end else begin
          // The access may start in either half of the pclk cycle, so its first
          // access cycle may be the second cycle of psel.
          limit = (limit == 11) ? 14 : 11;
          apb_access(1, REG_TRUNC_LIMIT, limit, value, error, cycles, 1);
          if (error || cycles > 2)
            fail($sformatf("%s: limit write right after it ends with pslverr %0d after %0d cycles", what, error,
                           cycles));
          shadow_limit = limit;
          apb_expect(REG_TRUNC_LIMIT, limit);
        end
      end

      // wait for the configuration within the bound
      while (cg_ready !== 8'hFF) begin
        @(negedge clk);
        if ($realtime - pulse_end > 4 * bound)
          fail($sformatf("%s: cg_ready is %b %0.1f ns after rst_n rose", what, cg_ready, $realtime - pulse_end));
      end
      waited = $realtime - pulse_end;
      if (waited > bound + period_ns)
        fail_later($sformatf("%s: cg_ready back %0.1f ns after rst_n rose, the bound is %0d pclk and %0d clk cycles",
                             what, waited, RECOVERY_PCLK, RECOVERY_CLK));
      if (waited > worst)
        worst = waited;
      note($sformatf("cg_ready back %0.1f ns after rst_n rose", waited));
      config_settled = 1;
      wait_status_idle();
      model_follow_shadow();
      short_reset_bunch(rng);
      check_counters();
    end
    note($sformatf("%0d short core resets, cg_ready back at most %0.1f ns after rst_n rose (bound %0.1f ns)",
                   SHORT_RESETS, worst, bound));
  endtask

  // Seven groups send more hits than the limit, and masked group 7 sends hits but no EOB marker
  task automatic short_reset_bunch(Random rng);
    int bunch;
    bunch = take_bunch(rng.range(1, 5));
    for (int g = 0; g < 7; g++) begin
      mixed_hits(rng, g, bunch, 3, 0);
      send(g, 0, eob_word(bunch));
    end
    mixed_hits(rng, 7, bunch, 3, 0);
    wait_groups(8'hFF);
    wait_frames(40);
  endtask

  task automatic run_enable();
    Random rng = new(64'd606);
    int    bunch;

    cycle_limit = 120000;
    start_up(8'hFF, 4096);
    set_ready(1);
    next_bunch_id = rng.below(4096);
    for (int b = 0; b < 8; b++) begin
      bunch = take_bunch(rng.range(1, 4));
      for (int g = 0; g < 8; g++) begin
        mixed_hits(rng, g, bunch, rng.range(0, 5), 0);
        send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'hFF);

    // group 3 alone in its bunch, disabled while it streams a hit every cycle
    bunch = take_bunch(2);
    for (int g = 0; g < 8; g++) begin
      if (g == 3)
        continue;
      mixed_hits(rng, g, bunch, 3, 0);
      send(g, 0, eob_word(bunch));
    end
    wait_groups(8'hFF);
    raster_hits(3, bunch, 0, 150);
    wait_cycles(20);
    note($sformatf("disabling group 3 at cycle %0d while it sends a hit every cycle", cycle));
    configure(8'hF7, 4096, 1);
    wait_groups(8'hFF);
    send(3, 0, eob_word(bunch));
    for (int b = 0; b < 4; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 8; g++) begin
        mixed_hits(rng, g, bunch, rng.range(0, 4), 0);
        send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'hFF);

    // group 6 disabled while it sends a hit every third cycle and the others go on
    bunch = take_bunch(1);
    raster_hits(6, bunch, 0, 60, 2);
    for (int g = 0; g < 8; g++)
      if (g != 6 && g != 3) begin
        mixed_hits(rng, g, bunch, 2, 0);
        send(g, 0, eob_word(bunch));
      end
    for (int b = 0; b < 6; b++) begin
      int later = take_bunch(1);
      for (int g = 0; g < 8; g++)
        if (g != 6) begin
          mixed_hits(rng, g, later, rng.range(0, 3), 30);
          send(g, 0, eob_word(later));
        end
    end
    wait_cycles(30);
    note($sformatf("disabling group 6 at cycle %0d while it sends a hit every third cycle", cycle));
    configure(8'hB7, 4096, 1);
    wait_groups(8'hFF);
    wait_frames();

    // groups 3 and 6 enabled again in mid-traffic; both keep sending throughout.
    // While disabled they would run ahead of the others, so each of their words
    // waits until another group has opened its bunch.
    follow = 8'h48;
    for (int b = 0; b < 30; b++) begin
      bunch = take_bunch(rng.range(1, 3));
      for (int g = 0; g < 8; g++) begin
        mixed_hits(rng, g, bunch, rng.range(0, 5), 20);
        send(g, 0, eob_word(bunch));
      end
    end
    while (recs.size() < rec_head + 8)
      @(negedge clk);
    note($sformatf("enabling groups 3 and 6 at cycle %0d in mid-traffic", cycle));
    configure(8'hFF, 4096, 1);
    follow = 8'h00;
    wait_groups(8'hFF);
    wait_frames();
    check_counters();

    // group 7 enabled behind a complete bunch, and in the middle of one
    enable_after_close(0);
    enable_after_close(1);
    enable_inside_bunch();

    // all pages free after the disables
    check_store_empty(5, 8'hFF);
    finish_test();
  endtask

  // Streams, expected frames and counters from the reference model
  logic [63:0] case_memory[0:16383];

  task automatic run_lost_eob();
    int bunch;
    int at = 0;
    int count;
    int frames;
    file_frame_t frame;

    for (int i = 0; i < 16384; i++)
      case_memory[i] = 64'd0;
    $readmemh("tests/cases/lost_eob.hex", case_memory);
    start_up(case_memory[0][7:0], int'(case_memory[1][12:0]));
    set_ready(1);
    at = 2;
    for (int g = 0; g < 8; g++) begin
      count = int'(case_memory[at]);
      at++;
      for (int i = 0; i < count; i++) begin
        send(g, int'(case_memory[at][63:32]), case_memory[at][31:0]);
        at++;
      end
    end
    frames = int'(case_memory[at]);
    at++;
    for (int f = 0; f < frames; f++) begin
      frame.bunch = int'(case_memory[at][59:48]);
      frame.count = int'(case_memory[at][44:32]);
      frame.missing = case_memory[at][15:8];
      frame.partial = case_memory[at][2];
      frame.truncated = case_memory[at][1];
      frame.overflow = case_memory[at][0];
      frame.first_key = file_keys.size();
      at++;
      for (int i = 0; i < frame.count; i++) begin
        file_keys.push_back(case_memory[at][21:0]);
        at++;
      end
      file_frames.push_back(frame);
    end
    for (int i = 0; i < 7; i++) begin
      file_counters[i] = longint'(case_memory[at]);
      at++;
    end
    file_expected = 1;
    note($sformatf("%0d frames expected from the reference model", frames));
    wait_groups(8'hFF);
    wait_frames();
    if (file_frames.size() != 0)
      fail($sformatf("%0d frames of the reference model never arrived", file_frames.size()));
    check_counters();
    file_expected = 0;

    // lose one EOB marker in every slot, then fill every slot whole again
    next_bunch_id = (recs[recs.size() - 1].id + 3) & 12'hFFF;
    for (int b = 0; b < 72; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 8; g++) begin
        send(g, 0, hit_word(bunch, 40 * g + b % 7, b % 64, g));
        if (b >= 36 || g != b % 8)
          send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'hFF);
    wait_frames();
    note("36 bunches with a lost EOB marker, then 36 whole ones");
    lost_eob_far_apart();
    finish_test();
  endtask

  task automatic run_one_page();
    int        a_count;
    int        b_count;
    bit [31:0] stored;
    bit [31:0] overflow;
    int        first;
    int        second;

    cycle_limit = 60000;
    start_up(8'h03, 4096);
    set_ready(0);
    overflow_possible = 1;

    // bunch A fills 127 pages from group 0 while group 1 moves to bunch B
    first = 1000;
    second = 1003;
    send(1, 0, eob_word(first));
    raster_hits(0, first, 0, 4064);
    wait_groups(8'h03, 10000);
    wait_cycles(30);
    apb_read(REG_HITS_STORED, stored);
    apb_read(REG_HITS_OVERFLOW, overflow);
    if (stored != 4064 || overflow != 0)
      fail($sformatf("after 4064 hits of one bunch: HITS_STORED %0d, HITS_OVERFLOW %0d", stored, overflow));

    // one page left, and both bunches need it in the same cycle. Bunch A stays
    // below the truncation limit, so every hit it loses is an overflow.
    note($sformatf("one free page, hits of two bunches ask for it at cycle %0d", cycle));
    raster_hits(0, first, 4064, 24);
    raster_hits(1, second, 2000, 40);
    wait_groups(8'h03);
    wait_cycles(30);
    apb_read(REG_HITS_STORED, stored);
    apb_read(REG_HITS_OVERFLOW, overflow);
    note($sformatf("HITS_STORED %0d, HITS_OVERFLOW %0d", stored, overflow));
    send(0, 0, eob_word(first));
    eob_all(8'h03, second);
    wait_groups(8'h03);
    set_ready(1);
    wait_frames();
    if (recs.size() < 2 || recs[recs.size() - 2].id != first || recs[recs.size() - 1].id != second)
      fail("the two bunches are not the last ones");
    a_count = recs[recs.size() - 2].count_seen;
    b_count = recs[recs.size() - 1].count_seen;
    note($sformatf("bunch A keeps %0d hits, bunch B %0d", a_count, b_count));
    if (!((a_count == 4064 + 24 && b_count == 0) || (a_count == 4064 && b_count == 32)))
      fail($sformatf("with one page free, bunch A keeps %0d hits and bunch B %0d; one of them must take the page",
                     a_count, b_count));
    check_counters();
    overflow_possible = 0;
    next_bunch_id = second + 5;
    check_store_empty(0, 8'h03);

    // free pages inside the chain of an open bunch
    fragment_low();
    fragment_high();

    // a half that moves on to a page other than the last of its chain
    inner_page(1, 31);
    inner_page(0, 16);
    finish_test();
  endtask

  task automatic run_capacity();
    Random     rng = new(64'd5);
    bit [31:0] stored;
    bit [31:0] overflow;
    int        first;
    int        second;
    int        sent_first;
    int        sent_second;

    cycle_limit = 60000;
    start_up(8'h03, 4096);
    set_ready(0);
    overflow_possible = 1;
    first = 3000;
    second = 3001;
    send(1, 0, eob_word(first));
    wait_groups(8'h03);

    // two groups in two bunches, two hits a cycle
    raster_hits(0, first, 0, 2000);
    raster_hits(1, second, 2000, 2000);
    wait_groups(8'h03, 10000);
    note($sformatf("4000 hits of two bunches taken in %0d cycles", last_hit_edge - first_hit_edge + 1));
    $display("FIGURE fill_hits_per_cycle %0.3f", 4000.0 / real'(last_hit_edge - first_hit_edge + 1));
    wait_cycles(30);
    apb_read(REG_HITS_STORED, stored);
    apb_read(REG_HITS_OVERFLOW, overflow);
    if (stored != 4000 || overflow != 0)
      fail($sformatf("after 4000 hits of two bunches: HITS_STORED %0d, HITS_OVERFLOW %0d", stored, overflow));

    // one hit at a time until the first overflow
    sent_first = 2000;
    sent_second = 2000;
    while (overflow == 0) begin
      if (sent_first <= sent_second)
        raster_hits(0, first, sent_first++, 1);
      else
        raster_hits(1, second, 2000 + sent_second++, 1);
      wait_groups(8'h03);
      wait_cycles(12);
      apb_read(REG_HITS_OVERFLOW, overflow);
      if (sent_first + sent_second > 4200)
        fail("no overflow after 4200 hits");
    end
    apb_read(REG_HITS_STORED, stored);
    $display("FIGURE store_hits_at_overflow %0d", stored);
    if (stored < 4032)
      fail($sformatf("first overflow with %0d hits stored, below 128 x 32 - 2 x 32 = 4032", stored));
    note($sformatf("first overflow with %0d hits stored", stored));

    send(0, 0, eob_word(first));
    eob_all(8'h03, second);
    wait_groups(8'h03);
    set_ready(1);
    wait_frames();
    check_counters();
    overflow_possible = 0;

    // let three bunches from their own groups contend for the lanes
    next_bunch_id = second + 9;
    contest(rng, 64);
    finish_test();
  endtask

  task automatic run_backlog();
    Random rng = new(64'd808);
    int    bunch;
    int    idle;

    cycle_limit = 100000;
    start_up(8'hFF, 4096);
    set_ready(0);
    next_bunch_id = rng.below(4096);
    for (int b = 0; b < 40; b++) begin
      bunch = take_bunch(rng.range(1, 6));
      for (int g = 0; g < 8; g++) begin
        send(g, 0, hit_word(bunch, rng.below(512), rng.below(64), rng.below(16)));
        send(g, 0, eob_word(bunch));
      end
    end

    // the groups stop with 32 bunches in flight and full FIFOs
    idle = 0;
    while (idle < 100) begin
      @(negedge clk);
      idle = (cg_ready == 8'h00 || groups_idle(8'hFF)) ? idle + 1 : 0;
    end
    for (int g = 0; g < 8; g++)
      if (words_sent[g] < 2 * SLOTS + FIFO_WORDS || words_sent[g] > 2 * (SLOTS + READ_AHEAD) + FIFO_WORDS)
        fail_later($sformatf("group %0d took %0d words while no frame was sent, expected %0d to %0d (32 to 40 bunches of 2 words and %0d in its FIFO)",
                       g, words_sent[g], 2 * SLOTS + FIFO_WORDS, 2 * (SLOTS + READ_AHEAD) + FIFO_WORDS, FIFO_WORDS));
    note($sformatf("32 bunches in flight and full FIFOs at cycle %0d", cycle));

    // drain with back-pressure while the groups push at the window edge
    for (int b = 0; b < 80; b++) begin
      bunch = take_bunch(rng.range(1, 6));
      for (int g = 0; g < 8; g++) begin
        for (int i = rng.below(4); i > 0; i--)
          send(g, 0, hit_word(bunch, rng.below(512), rng.below(64), rng.below(16)));
        send(g, 0, eob_word(bunch));
      end
    end
    set_ready_random(40, 64'd809);
    wait_groups(8'hFF, 40000);

    // hits wait instead of being dropped while complete bunches fill the store
    link_stall(rng, 2200);
    slow_output(rng);
    finish_test();
  endtask

  task automatic run_equal_address();
    Random rng = new(64'd909);
    int    bunch;
    int    rows[6] = '{100, 0, 511, 100, 7, 300};
    int    columns[6] = '{10, 0, 63, 10, 56, 31};
    int    tots[6] = '{6, 0, 15, 6, 9, 3};

    start_up(8'hFF, 4096);
    set_ready(1);
    next_bunch_id = rng.below(4096);
    for (int b = 0; b < 30; b++) begin
      bunch = take_bunch(rng.range(1, 9));
      for (int g = 0; g < 8; g++) begin
        // the same places in every group, one of them twice
        int count = rng.range(1, 6);
        for (int i = 0; i < count; i++)
          send(g, rng.chance(20) ? 1 : 0, hit_word(bunch, rows[i], columns[i], tots[i]));
        // steps at the edges of the near code: -8, +7 and +8
        if (rng.chance(50)) begin
          send(g, 0, hit_word(bunch, 200, 30, 1));
          send(g, 0, hit_word(bunch, 192, 37, 2));
          send(g, 0, hit_word(bunch, 199, 29, 3));
          send(g, 0, hit_word(bunch, 207, 29, 4));
        end
        send(g, 0, eob_word(bunch));
      end
    end

    // empty bunches back to back, each one header-only frame, sent once
    for (int b = 0; b < 6; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 8; g++)
        send(g, 0, eob_word(bunch));
    end
    finish_test();
  endtask

  task automatic run_truncation();
    Random rng = new(64'd1010);
    int    bunch;
    bit [31:0] value;

    start_up(8'hFF, 25);
    set_ready(1);
    next_bunch_id = rng.below(4096);

    // two lanes on one bunch at the limit
    for (int b = 0; b < 12; b++) begin
      bunch = take_bunch(rng.range(1, 3));
      for (int g = 0; g < 8; g++) begin
        int count = 0;
        if (g < 2)
          count = b % 3 == 0 ? 20 : rng.range(5, 30);
        else if (b % 4 == 3)
          count = rng.range(0, 8);
        mixed_hits(rng, g, bunch, count, 0);
        send(g, 0, eob_word(bunch));
      end
    end
    bunch = take_bunch(1);
    raster_hits(0, bunch, 0, 13);
    raster_hits(1, bunch, 500, 12);
    eob_all(8'hFF, bunch);
    wait_groups(8'hFF);
    wait_frames();

    // writes in quick succession, with 0 to 3 idle pclk cycles between them: the core takes the last
    for (int idle = 0; idle < 4; idle++) begin
      apb_write(REG_TRUNC_LIMIT, 1 + idle);
      repeat (idle) @(posedge pclk);
      apb_write(REG_TRUNC_LIMIT, 2 + idle);
      repeat (2 * idle) @(posedge pclk);
    end
    configure(8'hFF, 7);
    for (int b = 0; b < 6; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 8; g++) begin
        mixed_hits(rng, g, bunch, g < 4 ? 4 : 0, 0);
        send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'hFF);
    wait_frames();

    // no hit at all, then values above 4096
    configure(8'hFF, 0);
    for (int b = 0; b < 4; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 8; g++) begin
        mixed_hits(rng, g, bunch, b, 0);
        send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'hFF);
    wait_frames();
    configure(8'hFF, 13'h1FFF);
    apb_expect(REG_TRUNC_LIMIT, 32'h0000_1FFF);
    for (int b = 0; b < 4; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 8; g++) begin
        mixed_hits(rng, g, bunch, 12, 0);
        send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'hFF);
    wait_frames();

    // 8191 acts as 4096: hit 4097 is truncated, not dropped for want of a page
    bunch = take_bunch(1);
    raster_hits(2, bunch, 0, 4100);
    eob_all(8'hFF, bunch);
    wait_groups(8'hFF, 10000);
    wait_frames();
    note($sformatf("bunch %0d of 4100 hits truncated at 4096 with the limit at 8191", bunch));

    // truncate every slot, then reuse it with a bunch within the limit
    configure(8'hFF, 10);
    for (int b = 0; b < 64; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 8; g++) begin
        if (g < 2)
          mixed_hits(rng, g, bunch, b < 32 ? 6 : 5, 0);
        send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'hFF);
    wait_frames();
    note("64 bunches with limit 10: 32 of 12 hits, then 32 of 10");
    finish_test();
  endtask

  // APB accesses right after an APB reset
  // The APB side leaves reset two pclk edges after presetn rises. The accesses below
  // start their setup phase in the pclk cycle that follows that edge.
  localparam int BOTH_RESETS_PCLK = 10;

  // Hold presetn low for three pclk cycles and return at the edge that releases the APB side
  task automatic apb_reset_short();
    apb_reset_assert();
    repeat (2) @(posedge pclk);
    apb_reset_release();
    repeat (2) @(posedge pclk);
  endtask

  // STATUS reads 1 in every read while the core is in reset, the first one included
  task automatic status_after_apb_reset(input string when);
    bit [31:0] value;
    bit        error;
    int        cycles;

    apb_reset_short();
    for (int i = 0; i < 6; i++) begin
      apb_access(0, REG_STATUS, 32'd0, value, error, cycles);
      if (error || value != 32'h0000_0001 || cycles != 1)
        fail($sformatf("%s: STATUS read %0d after the APB reset%s returns %08h with pslverr %0d after %0d access cycles, but rst_n is 0, so it must read 00000001",
                       when, i + 1, i == 0 ? ", setup phase in the first pclk cycle after the release," : "", value,
                       error, cycles));
    end
    note($sformatf("%s: STATUS reads 00000001 from the first pclk cycle after the APB reset", when));
  endtask

  // Release the core and wait for cg_ready within the bound of overlapping resets
  task automatic core_release_after_both(input string when);
    realtime released;
    realtime bound;
    realtime waited;

    bound = BOTH_RESETS_PCLK * pclk_period_ns + RECOVERY_CLK * period_ns;
    core_reset_release();
    released = $realtime;
    while (cg_ready !== 8'hFF) begin
      @(negedge clk);
      if ($realtime - released > bound + period_ns)
        fail($sformatf("%s: cg_ready is %b %0.1f ns after rst_n rose, the bound is %0d pclk and %0d clk cycles",
                       when, cg_ready, $realtime - released, BOTH_RESETS_PCLK, RECOVERY_CLK));
    end
    waited = $realtime - released;
    config_settled = 1;
    note($sformatf("%s: cg_ready back %0.1f ns after rst_n rose", when, waited));
    wait_status_idle();
  endtask

  function automatic void mixed_bunches(Random rng, int bunches, int low, int high);
    int bunch;
    for (int b = 0; b < bunches; b++) begin
      bunch = take_bunch(rng.range(1, 4));
      for (int g = 0; g < 8; g++) begin
        mixed_hits(rng, g, bunch, rng.range(low, high), 0);
        send(g, 0, eob_word(bunch));
      end
    end
  endfunction

  // A counter read in the first pclk cycle after an APB reset returns its own counter
  task automatic counter_after_apb_reset(input bit [11:0] address, input longint expected, input string earlier);
    bit [31:0] value;
    bit        error;
    int        cycles;

    apb_reset_short();
    apb_access(0, address, 32'd0, value, error, cycles);
    note($sformatf("counter %03h read in the first pclk cycle after the APB reset: %0d, pslverr %0d, %0d access cycles",
                   address, value, error, cycles));
    if (error || value != 32'(expected) || cycles > 12)
      fail($sformatf("counter %03h, read in the first pclk cycle after the APB reset, returns %0d with pslverr %0d after %0d access cycles; it holds %0d (%s)",
                     address, value, error, cycles, expected, earlier));
  endtask

  task automatic run_apb_reset_first();
    Random     rng = new(64'd1111);
    bit [31:0] value;
    bit [31:0] status;
    bit        error;
    int        cycles;
    int        bunch;
    realtime   written;

    // both resets at power-up, the APB side released while the core stays in reset
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    status_after_apb_reset("power-up");
    apb_write(REG_GROUP_ENABLE, 32'h0000_00FF);
    apb_write(REG_TRUNC_LIMIT, 6);
    apb_expect(REG_TRUNC_LIMIT, 32'h0000_0006);
    apb_expect(REG_STATUS, 32'h0000_0003);
    core_release_after_both("power-up");

    // the limit written during the core reset holds
    set_ready(1);
    next_bunch_id = rng.below(4096);
    mixed_bunches(rng, 6, 0, 4);
    wait_groups(8'hFF);
    wait_frames();
    check_counters();

    // APB reset inside a core reset in mid-run
    core_reset_assert();
    repeat (4) @(posedge pclk);
    status_after_apb_reset("core reset in mid-run");
    apb_expect(REG_GROUP_ENABLE, 32'h0000_00FF);
    apb_expect(REG_TRUNC_LIMIT, 32'h0000_1000);
    core_release_after_both("core reset in mid-run");

    // one counter read after traffic, then another counter in the first cycle after an APB reset
    mixed_bunches(rng, 6, 1, 5);
    wait_groups(8'hFF);
    wait_frames();
    apb_read(REG_HITS_STORED, value);
    if (value != 32'(ep_hits))
      fail($sformatf("HITS_STORED is %0d, the frames hold %0d hits", value, ep_hits));
    if (ep_frames == ep_hits)
      fail("traffic gives as many frames as hits, so the counters cannot be told apart");
    counter_after_apb_reset(REG_FRAMES_SENT, ep_frames, $sformatf("HITS_STORED, read before the reset, returned %0d", value));

    // a write in the first cycle after an APB reset reaches the core
    apb_reset_short();
    written = $realtime;
    apb_write(REG_GROUP_ENABLE, 32'h0000_007F);
    apb_read(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS reads %08h right after a write in the first pclk cycle after the APB reset", status));
    while (status[1]) begin
      if ($realtime - written > 8 * pclk_period_ns + 4 * period_ns + pclk_period_ns)
        fail("STATUS bit 1 stays 1 longer than 8 pclk and 4 clk cycles after a write in the first pclk cycle after the APB reset");
      apb_read(REG_STATUS, status);
    end
    repeat (4) @(negedge clk);
    enable_idle(shadow_enable);
    model_follow_shadow();
    note($sformatf("GROUP_ENABLE 7F written in the first pclk cycle after the APB reset, STATUS bit 1 fell %0.1f ns later",
                   $realtime - written));

    // group 7 alone sends a bunch, which the core must discard
    bunch = take_bunch(1);
    for (int i = 0; i < 3; i++)
      send(7, 0, hit_word(bunch, 20 * i, 7, i));
    send(7, 0, eob_word(bunch));
    wait_groups(8'h80);
    wait_cycles(20);
    apb_read(REG_WORDS_DISCARDED, value);
    if (ep_discard_min != ep_discard_max || value != 32'(ep_discard_min))
      fail($sformatf("WORDS_DISCARDED is %0d after four words of group 7, expected %0d: GROUP_ENABLE 7F, written in the first pclk cycle after the APB reset, has not reached the core",
                     value, ep_discard_min));
    for (int g = 0; g < 7; g++) begin
      mixed_hits(rng, g, bunch, rng.range(1, 4), 0);
      send(g, 0, eob_word(bunch));
    end
    wait_groups(8'hFF);
    wait_frames();

    // the APB reset gives the core GROUP_ENABLE FF again
    if (ep_hits == longint'(value))
      fail("traffic gives as many hits as discarded words, so the counters cannot be told apart");
    counter_after_apb_reset(REG_HITS_STORED, ep_hits, $sformatf("WORDS_DISCARDED, read before the reset, returned %0d", value));
    repeat (12) @(posedge pclk);
    repeat (6) @(posedge clk);
    enable_idle(shadow_enable);
    model_follow_shadow();
    mixed_bunches(rng, 4, 0, 3);
    finish_test();
  endtask

  // A silent group
  // Group 7 is enabled and sends nothing while the others send ten bunches within
  // some 100 cycles. Each slot closes at most 3,072 cycles after its opening word,
  // and the small frames queued ahead of it and the latency take the rest of the margin.
  localparam int SILENT_MARGIN = 100;

  task automatic run_silent_group();
    Random     rng = new(64'd1212);
    int        first;
    int        bunch;
    int        older;
    int        newer;
    int        at;
    longint    deadline;
    longint    last;
    longint    taken;
    bit [31:0] missing;

    start_up(8'hFF, 4096);
    set_ready(1);
    next_bunch_id = 700;

    // ten bunches from groups 0 to 6
    first = recs.size();
    for (int b = 0; b < 10; b++) begin
      bunch = take_bunch(1);
      for (int g = 0; g < 7; g++) begin
        for (int i = rng.below(4); i > 0; i--)
          send(g, 0, hit_word(bunch, rng.below(512), rng.below(64), rng.below(16)));
        send(g, 0, eob_word(bunch));
      end
    end
    wait_groups(8'h7F);
    if (recs.size() != first + 10)
      fail($sformatf("%0d bunches opened, not 10", recs.size() - first));
    note($sformatf("ten bunches opened at edges %0d to %0d, their last words taken by edge %0d, group 7 silent",
                   recs[first].first_edge, recs[first + 9].first_edge, cycle));

    // every header leaves within the margin after its slot's opening word
    for (int i = first; i < first + 10; i++) begin
      deadline = recs[i].first_edge + QUIET_CLOSED - 1 + SILENT_MARGIN;
      while (recs[i].header_edge == 0 && cycle <= deadline + 1)
        @(negedge clk);
      if (recs[i].header_edge == 0 || recs[i].header_edge + 1 > deadline)
        fail($sformatf("header of bunch %0d has not left by edge %0d, %0d cycles after its opening word at edge %0d; silent group 7 must close the slot at most 3,072 cycles after that word",
                       recs[i].id, deadline, deadline - recs[i].first_edge, recs[i].first_edge));
      note($sformatf("header of bunch %0d leaves at edge %0d, %0d cycles after its opening word", recs[i].id,
                     recs[i].header_edge + 1, recs[i].header_edge + 1 - recs[i].first_edge));
    end
    wait_frames();
    for (int i = first; i < first + 10; i++)
      if (!recs[i].received || recs[i].missing_seen != 8'h80)
        fail($sformatf("bunch %0d: missing field %02h, expected 80", recs[i].id, recs[i].missing_seen));

    // group 7 sends a bunch late, and its next bunch within 2,049 cycles of that
    older = take_bunch(1);
    newer = take_bunch(1);
    for (int g = 0; g < 7; g++) begin
      for (int i = rng.below(4); i > 0; i--)
        send(g, 0, hit_word(older, rng.below(512), rng.below(64), rng.below(16)));
      send(g, 0, eob_word(older));
      for (int i = rng.below(4); i > 0; i--)
        send(g, 0, hit_word(newer, rng.below(512), rng.below(64), rng.below(16)));
      send(g, 0, eob_word(newer));
    end
    wait_groups(8'h7F);
    at = find_record(newer);
    if (at >= recs.size())
      fail($sformatf("bunch %0d did not open", newer));
    while (cycle < recs[at].first_edge + 1500)
      @(negedge clk);
    send(7, 0, hit_word(older, 400, 40, 3));
    send(7, 0, hit_word(older, 403, 42, 4));
    send(7, 0, eob_word(older));
    wait_groups(8'h80);
    last = last_word_edge[7];
    note($sformatf("group 7 takes bunch %0d up to edge %0d, %0d cycles after bunch %0d opened", older, last,
                   last - recs[at].first_edge, newer));
    while (cycle < last + 1900)
      @(negedge clk);
    send(7, 0, hit_word(newer, 100, 50, 5));
    send(7, 0, eob_word(newer));
    wait_groups(8'h80);
    taken = -1;
    foreach (recs[at].sent[i])
      if (recs[at].sent[i][21:19] == 7)
        taken = recs[at].sent_edge[i];
    if (taken < 0 || taken - last > QUIET_OPEN)
      fail($sformatf("the hit of group 7 in bunch %0d is taken %0d cycles after its last word, not within %0d",
                     newer, taken - last, QUIET_OPEN));
    note($sformatf("group 7 sends its hit of bunch %0d %0d cycles after its last word of bunch %0d", newer,
                   taken - last, older));
    wait_groups(8'hFF);
    wait_frames();
    for (int k = 0; k < 2; k++) begin
      int index = find_record(k == 0 ? older : newer);
      if (index >= recs.size() || !recs[index].received)
        fail($sformatf("bunch %0d was not sent", k == 0 ? older : newer));
      if (recs[index].missing_seen != 8'h00 || recs[index].count_seen != recs[index].sent.size())
        fail($sformatf("bunch %0d: missing field %02h and %0d of %0d hits; group 7 sent each word within 2,049 cycles of the later of its last word and the opening word",
                       recs[index].id, recs[index].missing_seen, recs[index].count_seen, recs[index].sent.size()));
    end

    // one missing slot for each of the ten bunches
    apb_read(REG_MISSING_EOB, missing);
    note($sformatf("MISSING_EOB %0d", missing));
    if (missing != 10)
      fail($sformatf("MISSING_EOB is %0d, group 7 closed 10 slots as missing", missing));
    check_counters();
    finish_test();
  endtask

  // Small frames back to back
  // Complete bunches wait while frame_ready is 0, then the link takes one word in
  // every cycle from the first header to the last word of the last frame.
  task automatic drain_backlog(input int first, input string figure);
    longint span;
    for (int i = first; i < recs.size(); i++)
      if (!record_complete(recs[i]))
        fail($sformatf("bunch %0d is not complete before frame_ready rises", recs[i].id));
    gap_window_last = recs.size() - 1;
    gap_window_first_edge = -1;
    gap_window_words = 0;
    gap_window = 1;
    set_ready(1);
    wait_frames();
    if (gap_window)
      fail("the last frame of the backlog did not arrive");
    span = gap_window_last_edge - gap_window_first_edge + 1;
    note($sformatf("%0d frames of %0d words in cycles %0d to %0d", recs.size() - first, gap_window_words,
                   gap_window_first_edge, gap_window_last_edge));
    $display("FIGURE %s %0d words in %0d cycles", figure, gap_window_words, span);
    if (gap_window_words != span)
      fail($sformatf("%0d frame words take %0d cycles", gap_window_words, span));
  endtask

  task automatic run_small_frames();
    Random  rng = new(64'd1313);
    int     first;
    int     bunch;
    int     group;
    int     count;
    bit     placed[8];
    int     row[8];
    int     column[8];
    longint near_before;
    longint far_before;

    start_up(8'hFF, 4096);
    set_ready(0);
    next_bunch_id = 2000;

    // sixteen frames of two words, two far codes each
    first = recs.size();
    for (int b = 0; b < 16; b++) begin
      bunch = take_bunch(1);
      send(0, 0, hit_word(bunch, 10, 5, b % 16));
      send(0, 0, hit_word(bunch, 50, 5, (b + 5) % 16));
      eob_all(8'hFF, bunch);
    end
    wait_groups(8'hFF);
    wait_cycles(300);
    drain_backlog(first, "two_word_frames");
    if (gap_window_words != 32)
      fail($sformatf("sixteen bunches of two far codes give %0d words, not 32", gap_window_words));

    // random frames of 0 to 12 hits with near and far codes
    set_ready(0);
    first = recs.size();
    near_before = near_codes;
    far_before = far_codes;
    for (int b = 0; b < 32; b++) begin
      bunch = take_bunch(rng.range(1, 3));
      count = rng.range(0, 12);
      foreach (placed[g])
        placed[g] = 0;
      for (int i = 0; i < count; i++) begin
        group = rng.below(8);
        if (placed[group] && rng.chance(50)) begin
          row[group] = row[group] + rng.range(-5, 5);
          column[group] = column[group] + rng.range(-5, 5);
          row[group] = row[group] < 0 ? 0 : (row[group] > 511 ? 511 : row[group]);
          column[group] = column[group] < 0 ? 0 : (column[group] > 63 ? 63 : column[group]);
        end else begin
          row[group] = rng.below(512);
          column[group] = rng.below(64);
        end
        placed[group] = 1;
        send(group, 0, hit_word(bunch, row[group], column[group], rng.below(16)));
      end
      eob_all(8'hFF, bunch);
    end
    wait_groups(8'hFF);
    wait_cycles(300);
    drain_backlog(first, "random_frames");
    note($sformatf("the random frames hold %0d near and %0d far codes", near_codes - near_before,
                   far_codes - far_before));
    if (near_codes == near_before || far_codes == far_before)
      fail("the random frames lack near or far codes");
    finish_test();
  endtask

  // Decoder self-test on frames that the reference model encoded
  task automatic run_decoder();
    int at;
    int frames;
    int words;
    int hits;
    int first_key;

    for (int i = 0; i < 16384; i++)
      case_memory[i] = 64'd0;
    $readmemh("tests/cases/model_frames.hex", case_memory);
    frames = int'(case_memory[0]);
    at = 1;
    for (int f = 0; f < frames; f++) begin
      words = int'(case_memory[at]);
      hits = int'(case_memory[at + 1]);
      first_key = at + 2;
      at += 2 + hits;
      if (inject == "type" && f == 2)
        case_memory[at + words - 1][63:62] = TYPE_PAYLOAD;
      for (int w = 0; w < words; w++) begin
        bit done = decoder.push(case_memory[at]);
        at++;
        if (done != (w == words - 1))
          fail($sformatf("model frame %0d: decoder sees the end after word %0d of %0d", f, w, words));
      end
      frames_seen++;
      if (inject == "crc" && f == 2)
        decoder.words[words - 1][0] ^= 1'b1;
      if (decoder.check_whole() != "")
        fail($sformatf("model frame %0d: %s", f, decoder.check_whole()));
      if (inject == "hit" && f == 2)
        decoder.codes[0][0] ^= 1'b1;
      if (decoder.codes.size() != hits)
        fail($sformatf("model frame %0d: %0d hits decoded, %0d encoded", f, decoder.codes.size(), hits));
      for (int i = 0; i < hits; i++)
        if (decoder.codes[i] != case_memory[first_key + i][21:0])
          fail($sformatf("model frame %0d: hit %0d decodes as %s, encoded %s", f, i, key_text(decoder.codes[i]),
                         key_text(case_memory[first_key + i][21:0])));
      decoder.clear();
    end
    note($sformatf("%0d frames of the reference model decoded", frames));
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  int    selected_run = -1;
  string test_names[16] = '{"workload", "latency", "random", "core_reset", "apb_reset", "enable", "lost_eob",
                            "one_page", "capacity", "backlog", "equal_address", "truncation", "decoder",
                            "apb_reset_first", "silent_group", "small_frames"};

  initial begin : main
    int  test_index = -1;
    real phase;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("period_ns=%f", period_ns));
    foreach (test_names[i])
      if (test_names[i] == test_name)
        test_index = i;
    if (test_index < 0)
      fail($sformatf("unknown test %s", test_name));

    // pclk starts at a different fraction of the clk period in every run
    phase = 0.6180339887 * real'(test_index + 1);
    phase = phase - $floor(phase);
    pclk_offset_ns = 3.0 + 44.0 * phase;
    if (test_name == "random" || test_name == "apb_reset")
      pclk_period_ns = 50.05;

    decoder = new();
    blind = new();
    counter_history = new[MAX_CYCLES];
    counter_history_known = new[MAX_CYCLES];
    for (int g = 0; g < 8; g++) begin
      pointer[g] = -1;
      words_sent[g] = 0;
      last_word_edge[g] = 0;
      quiet_low[g] = 0;
      quiet_high[g] = 0;
      join_state[g] = 1;
    end
    clear_tallies();
    ready_random = new(64'd1);
    bcr_random = new(64'd2);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_offset_ns);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join_none

    note($sformatf("clk %0.2f ns, pclk %0.2f ns from %0.2f ns%s", period_ns, pclk_period_ns, pclk_offset_ns,
                   inject != "" ? {", injecting a bad ", inject} : ""));
    selected_run = test_index;
  end

  // Each run in its own process
  initial begin wait (selected_run == 0);  run_workload();      end
  initial begin wait (selected_run == 1);  run_latency();       end
  initial begin wait (selected_run == 2);  run_random();        end
  initial begin wait (selected_run == 3);  run_core_reset();    end
  initial begin wait (selected_run == 4);  run_apb_reset();     end
  initial begin wait (selected_run == 5);  run_enable();        end
  initial begin wait (selected_run == 6);  run_lost_eob();      end
  initial begin wait (selected_run == 7);  run_one_page();      end
  initial begin wait (selected_run == 8);  run_capacity();      end
  initial begin wait (selected_run == 9);  run_backlog();       end
  initial begin wait (selected_run == 10); run_equal_address(); end
  initial begin wait (selected_run == 11); run_truncation();    end
  initial begin wait (selected_run == 12); run_decoder();       end
  initial begin wait (selected_run == 13); run_apb_reset_first(); end
  initial begin wait (selected_run == 14); run_silent_group();  end
  initial begin wait (selected_run == 15); run_small_frames();  end

endmodule
