// ============================================================================
// ciu_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module ciu_tb;

  import ciu_pkg::*;
  import ciu_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period = 1.176;
  real  ring_period = 5.0;
  logic core_clk    = 1'b0;
  logic ring_clk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic ring_rst_n  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring clock starts at an offset that is no simple multiple of the
  // core period, so the two domains sweep through every relative phase.
  initial begin
    #(1.37);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  cpl_valid      = 1'b0;
  logic [23:0]           cpl_header     = '0;
  logic [511:0]          cpl_data       = '0;
  logic                  cpl_ready;
  logic                  iss_valid      = 1'b0;
  logic [31:0]           iss_record     = '0;
  logic                  iss_ready;
  logic [1:0]            rel_valid;
  logic [21:0]           rel_tag;
  logic [7:0]            egr_valid;
  logic [1023:0]         egr_data;
  logic [55:0]           egr_tenant;
  logic [7:0]            egr_stream;
  logic [7:0]            egr_last;
  logic [31:0]           egr_bytes;
  logic [7:0]            egr_ready      = '0;
  logic                  ring_in_valid  = 1'b0;
  logic [35:0]           ring_in_data   = '0;
  logic                  ring_in_ready;
  logic                  ring_out_valid;
  logic [35:0]           ring_out_data;
  logic                  ring_out_ready = 1'b0;
  logic                  scan_en        = 1'b0;
  logic                  scan_mode      = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in        = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  ciu_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .cpl_valid      (cpl_valid),
    .cpl_header     (cpl_header),
    .cpl_data       (cpl_data),
    .cpl_ready      (cpl_ready),
    .iss_valid      (iss_valid),
    .iss_record     (iss_record),
    .iss_ready      (iss_ready),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_tenant     (egr_tenant),
    .egr_stream     (egr_stream),
    .egr_last       (egr_last),
    .egr_bytes      (egr_bytes),
    .egr_ready      (egr_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name     = "smoke";
  int          seed          = 1;
  longint      cycle         = 0;
  longint      cycle_limit   = 100000;
  bit          finished      = 1'b0;
  bit          verbose       = 1'b0;
  bit          trace_egress  = 1'b0;
  bit [31:0]   random_state  = 32'h2545f491;
  event        cycle_done;

  function automatic void fail(string message);
    if (!finished) begin
      $display("BENCH FAIL test=%s cycle=%0d time=%0.3f ns: %s", test_name, cycle, $realtime, message);
      finished = 1'b1;
    end
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Own generator, so a run repeats exactly whatever seeds the simulator uses
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  issue_t     issues [MAX_ISSUES];
  int         issue_count = 0;
  int         outstanding = 0;
  int         tag_issue      [TAGS];
  bit         tag_free       [TAGS];
  longint     tag_hold_until [TAGS];
  bit         tag_late       [TAGS];
  longint     tag_beat_cycle [TAGS];
  int         stream_queue   [STREAM_KEYS][$];
  int         stream_issued  [STREAM_KEYS];
  int         stream_released[STREAM_KEYS];
  int         late_tags[$];
  int         unreleased_chunks [SLICES];
  int         pending_chunks    [SLICES];
  bit [31:0]  expected_count    [SLICES][6];

  // Release order per slice, from the last chunks on egress
  int         released_ahead    [SLICES][$];
  int         release_waiting   [SLICES][$];
  longint     release_left      [SLICES][$];
  int         release_delay_max = 0;

  // Measurement
  longint     chunks_sent       [SLICES];
  longint     chunks_not_last   [SLICES];
  longint     ready_cycles      [SLICES];
  longint     stream_chunks     [STREAM_KEYS];
  longint     records_offered   = 0;
  longint     records_accepted  = 0;
  longint     beats_offered     = 0;
  longint     beats_accepted    = 0;

  // Grant order of some slices, for the DWRR round and stream turn checks
  bit         round_record      [SLICES];
  int         round_tenants     [SLICES][$];
  int         round_streams     [SLICES][$];

  // Drivers
  record_t    record_queue[$];
  beat_t      beat_queue[$];
  bit         record_presented = 1'b0;
  record_t    record_current;
  bit         beat_presented   = 1'b0;
  beat_t      beat_current;
  logic [511:0] beat_current_data;

  localparam int EGRESS_LOW    = 0;
  localparam int EGRESS_HIGH   = 1;
  localparam int EGRESS_TOGGLE = 2;
  localparam int EGRESS_RANDOM = 3;
  int         egress_mode [SLICES];
  int         egress_percent = 50;

  // Egress monitor
  bit           egress_held     [SLICES];
  logic [141:0] egress_held_word[SLICES];
  bit           egress_previous [SLICES];
  bit           egress_moved    [SLICES];
  longint       egress_appear   [SLICES];

  // Core reset tracking
  bit         core_rst_previous = 1'b1;
  bit         core_kill_pending = 1'b0;
  longint     core_fall_cycle   = 0;
  longint     core_rise_cycle   = 0;
  longint     core_ready_deadline = -1;
  int         core_resets       = 0;
  bit         core_started      = 1'b0;
  bit [7:0]   flags_at_reset    = '0;
  bit [7:0]   flags_cleared     = '0;

  initial begin
    for (int t = 0; t < TAGS; t++) begin
      tag_issue[t]      = -1;
      tag_free[t]       = 1'b1;
      tag_hold_until[t] = 0;
      tag_late[t]       = 1'b0;
      tag_beat_cycle[t] = -1;
    end
    for (int key = 0; key < STREAM_KEYS; key++) begin
      stream_issued[key]   = 0;
      stream_released[key] = 0;
      stream_chunks[key]   = 0;
    end
    for (int k = 0; k < SLICES; k++) begin
      egress_mode[k]      = EGRESS_HIGH;
      unreleased_chunks[k] = 0;
      pending_chunks[k]   = 0;
      chunks_sent[k]      = 0;
      chunks_not_last[k]  = 0;
      ready_cycles[k]     = 0;
      egress_held[k]      = 1'b0;
      egress_previous[k]  = 1'b0;
      egress_moved[k]     = 1'b0;
      egress_appear[k]    = 0;
      round_record[k]     = 1'b0;
      for (int c = 0; c < 6; c++) expected_count[k][c] = '0;
    end
  end

  // ==========================================================================
  // Tag allocation
  // ==========================================================================

  function automatic bit tag_available(int tag);
    return tag_free[tag] && tag_hold_until[tag] <= cycle;
  endfunction

  function automatic int allocate_tag(int slice);
    int start;
    int tag;
    for (int attempt = 0; attempt < 32; attempt++) begin
      tag = make_tag(slice, random_below(SLOTS));
      if (tag_available(tag)) begin
        tag_free[tag] = 1'b0;
        return tag;
      end
    end
    start = random_below(SLOTS);
    for (int s = 0; s < SLOTS; s++) begin
      tag = make_tag(slice, (start + s) % SLOTS);
      if (tag_available(tag)) begin
        tag_free[tag] = 1'b0;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void release_tag(int tag, int hold);
    tag_free[tag]       = 1'b1;
    tag_hold_until[tag] = cycle + hold;
  endfunction

  // ==========================================================================
  // Queue helpers for tests
  // ==========================================================================

  function automatic void push_record(int tag, int tenant, int stream, int length);
    record_t record;
    record.tag      = tag;
    record.tenant   = tenant;
    record.stream   = stream;
    record.length   = length;
    record.reserved = 7'(random_word());
    record_queue.push_back(record);
  endfunction

  // Takes an exact tag that must be free
  function automatic void issue_tag(int tag, int tenant, int stream, int length);
    if (!tag_free[tag]) fail($sformatf("testbench: tag %0h is not free", tag));
    tag_free[tag] = 1'b0;
    push_record(tag, tenant, stream, length);
  endfunction

  function automatic int issue_new(int slice, int tenant, int stream, int length);
    int tag;
    tag = allocate_tag(slice);
    if (tag < 0) fail($sformatf("testbench: no free tag in slice %0d", slice));
    push_record(tag, tenant, stream, length);
    return tag;
  endfunction

  function automatic bit record_waiting(int tag);
    if (record_presented && record_current.tag == tag) return 1'b1;
    foreach (record_queue[i]) begin
      if (record_queue[i].tag == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void push_beat(int tag);
    beat_t beat;
    int    index;
    beat.tag      = tag;
    beat.issue    = -1;
    beat.kind     = BEAT_NORMAL;
    beat.reserved = 13'(random_word());
    index = tag_issue[tag];
    if (!record_waiting(tag) && index >= 0 && issues[index].live && !issues[index].beat_queued &&
        !issues[index].beat_sent) begin
      beat.issue = index;
      issues[index].beat_queued = 1'b1;
    end
    beat_queue.push_back(beat);
  endfunction

  // A beat for a tag that is not issued; the tag is held until its drop is seen
  function automatic void push_unknown_beat(int tag);
    beat_t beat;
    if (!tag_available(tag)) fail($sformatf("testbench: unknown beat for busy tag %0h", tag));
    tag_free[tag] = 1'b0;
    beat.tag      = tag;
    beat.issue    = -1 - int'(random_word() & 32'hffff);
    beat.kind     = BEAT_UNKNOWN;
    beat.reserved = 13'(random_word());
    beat_queue.push_back(beat);
  endfunction

  // A second beat for an issue whose own beat has been sent and not yet drained
  function automatic void push_duplicate_beat(int tag);
    beat_t beat;
    beat.tag      = tag;
    beat.issue    = tag_issue[tag];
    beat.kind     = BEAT_DUPLICATE;
    beat.reserved = 13'(random_word());
    beat_queue.push_back(beat);
  endfunction

  function automatic void send_all_beats();
    for (int i = 0; i < issue_count; i++) begin
      if (issues[i].live && !issues[i].beat_queued && !issues[i].beat_sent) begin
        push_beat(issues[i].tag);
      end
    end
  endfunction

  function automatic void send_late_beats(int count);
    beat_t beat;
    int    tag;
    while (count > 0 && late_tags.size() > 0) begin
      tag           = late_tags.pop_front();
      beat.tag      = tag;
      beat.issue    = tag_issue[tag];
      beat.kind     = BEAT_LATE;
      beat.reserved = 13'(random_word());
      beat_queue.push_back(beat);
      count--;
    end
  endfunction

  // Late completions that will never return free their tags at once
  function automatic void abandon_late_tags();
    while (late_tags.size() > 0) begin
      int tag = late_tags.pop_front();
      tag_late[tag] = 1'b0;
      release_tag(tag, 0);
    end
  endfunction

  // ==========================================================================
  // Scoreboard events
  // ==========================================================================

  function automatic void accept_record(record_t record);
    int slice;
    int index;
    bit duplicate;
    slice = tag_slice(record.tag);
    expected_count[slice][COUNT_RECORDS]++;
    index = tag_issue[record.tag];
    duplicate = index >= 0 && issues[index].live;
    if (record.tenant >= TENANTS || duplicate) begin
      expected_count[slice][COUNT_RECORD_DROPS]++;
      if (duplicate && issues[index].beat_sent) begin
        fail($sformatf("testbench: duplicate record for tag %0h after its beat", record.tag));
      end
      if (!duplicate) release_tag(record.tag, 4);
      return;
    end
    if (issue_count >= MAX_ISSUES) fail("testbench: issue table full");
    index = issue_count++;
    issues[index].tag               = record.tag;
    issues[index].tenant            = record.tenant;
    issues[index].stream            = record.stream;
    issues[index].length            = record.length;
    issues[index].live              = 1'b1;
    issues[index].beat_queued       = 1'b0;
    issues[index].beat_sent         = 1'b0;
    issues[index].released          = 1'b0;
    issues[index].egressed          = 1'b0;
    issues[index].chunks_out        = 0;
    issues[index].order             = stream_issued[stream_key(slice, record.tenant, record.stream)]++;
    issues[index].accept_cycle      = cycle;
    issues[index].beat_cycle        = -1;
    issues[index].first_chunk_cycle = -1;
    tag_issue[record.tag] = index;
    tag_free[record.tag]  = 1'b0;
    if (verbose) note($sformatf("record tag %0h tenant %0d stream %0d length %0d issue %0d", record.tag,
                                record.tenant, record.stream, record.length, index));
    stream_queue[stream_key(slice, record.tenant, record.stream)].push_back(index);
    outstanding++;
    foreach (beat_queue[i]) begin
      if (beat_queue[i].tag == record.tag && beat_queue[i].kind == BEAT_NORMAL && beat_queue[i].issue < 0) begin
        beat_queue[i].issue = index;
        issues[index].beat_queued = 1'b1;
        break;
      end
    end
  endfunction

  function automatic void accept_beat(beat_t beat);
    int slice;
    int index;
    bit reissued;
    slice = tag_slice(beat.tag);
    expected_count[slice][COUNT_BEATS]++;
    index = tag_issue[beat.tag];
    tag_beat_cycle[beat.tag] = cycle;
    if (beat.kind == BEAT_NORMAL && beat.issue >= 0 && beat.issue == index && issues[index].live &&
        !issues[index].beat_sent) begin
      issues[index].beat_sent  = 1'b1;
      issues[index].beat_cycle = cycle;
      if (verbose) note($sformatf("beat tag %0h issue %0d", beat.tag, index));
      pending_chunks[slice] += chunk_count(issues[index].length);
      return;
    end
    if (beat.kind == BEAT_UNKNOWN && index >= 0 && issues[index].live && !issues[index].beat_sent) begin
      fail($sformatf("testbench: unknown beat hit issued tag %0h", beat.tag));
    end
    expected_count[slice][COUNT_BEAT_DROPS]++;
    if (verbose) note($sformatf("beat tag %0h dropped (kind %0d)", beat.tag, beat.kind));

    // Old completion of a tag already issued again after a core reset. It
    // counts as returned only up to the cycle of the new record.
    reissued = beat.kind == BEAT_LATE && index >= 0 && index != beat.issue && issues[index].live;
    if (reissued && issues[index].accept_cycle < cycle) begin
      fail($sformatf("testbench: old completion of tag %0h sent after its reissue", beat.tag));
    end
    if (reissued) begin
      tag_late[beat.tag] = 1'b0;
    end else if (beat.kind == BEAT_UNKNOWN || (beat.kind == BEAT_LATE && tag_late[beat.tag])) begin
      tag_late[beat.tag] = 1'b0;
      release_tag(beat.tag, 16);
    end else begin
      tag_hold_until[beat.tag] = cycle + 16;
    end
  endfunction

  // A slice releases its tags in the order in which it granted their last
  // chunks, and egress keeps that order. A release may come before or after
  // its last chunk leaves, so whichever side comes first is queued and the
  // other must match its oldest entry.
  function automatic void order_last_chunk(int slice, int tag);
    if (released_ahead[slice].size() > 0) begin
      if (released_ahead[slice][0] != tag) begin
        fail($sformatf("slice %0d released tag %0h ahead of tag %0h, whose last chunk left egress first",
                       slice, released_ahead[slice][0], tag));
      end
      void'(released_ahead[slice].pop_front());
      return;
    end
    release_waiting[slice].push_back(tag);
    release_left[slice].push_back(cycle);
  endfunction

  function automatic void order_release(int slice, int tag);
    int delay;
    if (release_waiting[slice].size() == 0) begin
      released_ahead[slice].push_back(tag);
      return;
    end
    if (release_waiting[slice][0] != tag) begin
      fail($sformatf("slice %0d released tag %0h before tag %0h, whose last chunk left egress first",
                     slice, tag, release_waiting[slice][0]));
    end
    delay = int'(cycle - release_left[slice][0]);
    if (delay > release_delay_max) release_delay_max = delay;
    void'(release_waiting[slice].pop_front());
    void'(release_left[slice].pop_front());
  endfunction

  // Checked while the core is out of reset, since a reset drops queued releases
  function automatic void check_release_delay();
    if (core_kill_pending) return;
    for (int k = 0; k < SLICES; k++) begin
      if (release_waiting[k].size() > 0 && cycle - release_left[k][0] > RELEASE_BOUND) begin
        fail($sformatf("tag %0h of slice %0d not released within %0d cycles of its last chunk leaving egress in cycle %0d",
                       release_waiting[k][0], k, RELEASE_BOUND, release_left[k][0]));
      end
    end
  endfunction

  function automatic string chunk_text(int slice, int tenant, int stream, logic [127:0] data,
                                       bit last, int bytes);
    return $sformatf("slice %0d tenant %0d stream %0d last %0d bytes %0d data %032h",
                     slice, tenant, stream, last, bytes, data);
  endfunction

  function automatic void accept_chunk(int slice, int tenant, int stream, logic [127:0] data,
                                       bit last, int bytes);
    int           key;
    int           index;
    int           chunk;
    int           total;
    logic [127:0] expected;
    bit           expected_last;
    int           expected_bytes;
    if (tenant >= TENANTS) fail({"chunk for a tenant out of range: ",
                                 chunk_text(slice, tenant, stream, data, last, bytes)});
    key = stream_key(slice, tenant, stream);
    if (stream_queue[key].size() == 0) begin
      fail({"chunk on a stream with nothing outstanding: ",
            chunk_text(slice, tenant, stream, data, last, bytes)});
      return;
    end
    index = stream_queue[key][0];
    if (!issues[index].beat_sent) begin
      fail($sformatf("chunk before the beat of tag %0h arrived: %s", issues[index].tag,
                     chunk_text(slice, tenant, stream, data, last, bytes)));
    end
    chunk          = issues[index].chunks_out;
    total          = chunk_count(issues[index].length);
    expected       = chunk_data(index, issues[index].tag, chunk);
    expected_last  = chunk == total - 1;
    expected_bytes = expected_last ? (issues[index].length & 15) : 15;
    if (data !== expected || last !== expected_last || bytes != expected_bytes) begin
      fail($sformatf("wrong chunk: got %s; expected tag %0h chunk %0d of %0d last %0d bytes %0d data %032h",
                     chunk_text(slice, tenant, stream, data, last, bytes), issues[index].tag, chunk,
                     total, expected_last, expected_bytes, expected));
    end
    if (verbose) note($sformatf("chunk tag %0h %0d of %0d: %s", issues[index].tag, chunk, total,
                                chunk_text(slice, tenant, stream, data, last, bytes)));
    if (chunk == 0) issues[index].first_chunk_cycle = egress_appear[slice];
    issues[index].chunks_out++;
    if (round_record[slice]) begin
      round_tenants[slice].push_back(tenant);
      round_streams[slice].push_back(stream);
    end
    chunks_sent[slice]++;
    if (!expected_last) chunks_not_last[slice]++;
    stream_chunks[key]++;
    pending_chunks[slice]--;
    expected_count[slice][COUNT_CHUNKS]++;
    if (issues[index].released) unreleased_chunks[slice]--;
    if (issues[index].chunks_out == total) begin
      order_last_chunk(slice, issues[index].tag);
      issues[index].egressed = 1'b1;
      void'(stream_queue[key].pop_front());
      if (issues[index].released) outstanding--;
    end
  endfunction

  function automatic void accept_release(int tag);
    int slice;
    int index;
    int key;
    slice = tag_slice(tag);
    index = tag_issue[tag];
    if (verbose) note($sformatf("release tag %0h", tag));
    if (index < 0 || !issues[index].live) begin
      fail($sformatf("release of tag %0h, which is not issued", tag));
      return;
    end
    if (!issues[index].beat_sent) fail($sformatf("release of tag %0h before its beat", tag));
    key = stream_key(slice, issues[index].tenant, issues[index].stream);
    if (issues[index].order != stream_released[key]) begin
      fail($sformatf("tag %0h released out of its stream's issue order", tag));
    end
    stream_released[key]++;
    order_release(slice, tag);
    issues[index].live     = 1'b0;
    issues[index].released = 1'b1;
    unreleased_chunks[slice] += chunk_count(issues[index].length) - issues[index].chunks_out;
    if (unreleased_chunks[slice] > EGRESS_DEPTH) begin
      fail($sformatf("tag %0h released with %0d chunks of released slots still short of egress",
                     tag, unreleased_chunks[slice]));
    end
    expected_count[slice][COUNT_RELEASED]++;
    release_tag(tag, 0);
    if (issues[index].egressed) outstanding--;
  endfunction

  // Everything the core held is gone after a core reset
  function automatic void kill_core_state();
    int tag;
    foreach (beat_queue[i]) begin
      if (beat_queue[i].kind == BEAT_NORMAL && !record_waiting(beat_queue[i].tag)) begin
        if (beat_queue[i].issue < 0) beat_queue[i].issue = tag_issue[beat_queue[i].tag];
        if (beat_queue[i].issue >= 0) issues[beat_queue[i].issue].beat_queued = 1'b1;
        beat_queue[i].kind = BEAT_LATE;
      end
    end
    if (beat_presented && beat_current.kind == BEAT_NORMAL) beat_current.kind = BEAT_LATE;
    for (int i = 0; i < issue_count; i++) begin
      if (issues[i].live) begin
        tag = issues[i].tag;
        if (issues[i].beat_sent) begin
          release_tag(tag, 0);
        end else begin
          tag_late[tag] = 1'b1;
          if (!issues[i].beat_queued) late_tags.push_back(tag);
        end
      end
      if (!(issues[i].released && issues[i].egressed)) outstanding--;
      issues[i].live     = 1'b0;
      issues[i].released = 1'b1;
      issues[i].egressed = 1'b1;
    end
    if (outstanding != 0) fail($sformatf("testbench: %0d outstanding after kill", outstanding));
    for (int key = 0; key < STREAM_KEYS; key++) begin
      stream_queue[key].delete();
      stream_issued[key]   = 0;
      stream_released[key] = 0;
    end
    for (int k = 0; k < SLICES; k++) begin
      released_ahead[k].delete();
      release_waiting[k].delete();
      release_left[k].delete();
      unreleased_chunks[k] = 0;
      pending_chunks[k]    = 0;
      egress_held[k]       = 1'b0;
      egress_previous[k]   = 1'b0;
      for (int c = 0; c < 6; c++) expected_count[k][c] = '0;
    end
  endfunction

  // ==========================================================================
  // Core-domain engine
  // ==========================================================================

  // Inputs are driven and registered outputs sampled at the falling edge, so
  // every transfer is known before the rising edge that makes it.

  function automatic void watch_core_reset();
    bit quiet_check;
    if (!core_rst_n) begin
      if (core_rst_previous) begin
        core_fall_cycle   = cycle;
        core_kill_pending = 1'b1;
        core_resets++;
        if (core_started) flags_at_reset |= egr_stream;
        for (int k = 0; k < SLICES; k++) egress_held[k] = 1'b0;
      end
    end else if (!core_rst_previous) begin
      core_rise_cycle = cycle;
    end
    core_rst_previous = core_rst_n;
    if (verbose && (core_kill_pending || core_ready_deadline >= 0)) begin
      note($sformatf("reset trace: core_rst_n %0d cpl_ready %0d iss_ready %0d egr_valid %02h rel_valid %0d",
                     core_rst_n, cpl_ready, iss_ready, egr_valid, rel_valid));
    end
    // Every port is quiet from two cycles after the synchronized reset takes
    // effect until the reset-done delay can first end, three cycles after the
    // input rises; the scoreboard is cleared at the end of that window.
    quiet_check = core_kill_pending && cycle >= core_fall_cycle + 5;
    if (quiet_check && (cpl_ready || iss_ready || egr_valid != '0 || rel_valid != '0)) begin
      fail($sformatf("port active in core reset: cpl_ready %0d iss_ready %0d egr_valid %02h rel_valid %0d",
                     cpl_ready, iss_ready, egr_valid, rel_valid));
    end

    // Egress flags at 0 from the reset until each slice's next chunk
    if (quiet_check) flags_cleared = '1;
    for (int k = 0; k < SLICES; k++) begin
      if (flags_cleared[k] && egr_valid[k]) begin
        flags_cleared[k] = 1'b0;
      end else if (flags_cleared[k] && (egr_stream[k] !== 1'b0 || egr_last[k] !== 1'b0)) begin
        fail($sformatf("slice %0d egress flags after core reset: egr_stream %b egr_last %b, expected 0 0",
                       k, egr_stream[k], egr_last[k]));
      end
    end

    if (core_kill_pending && core_rst_n && cycle >= core_fall_cycle + 5 &&
        cycle >= core_rise_cycle + 3) begin
      core_kill_pending   = 1'b0;
      core_ready_deadline = cycle + 16;
      core_started        = 1'b1;
      kill_core_state();
    end
    if (core_ready_deadline >= 0) begin
      if (cpl_ready && iss_ready) begin
        core_ready_deadline = -1;
      end else if (cycle > core_ready_deadline) begin
        fail("cpl_ready or iss_ready not back after core reset");
      end
    end
  endfunction

  function automatic void drive_egress_ready();
    for (int k = 0; k < SLICES; k++) begin
      case (egress_mode[k])
        EGRESS_LOW:    egr_ready[k] = 1'b0;
        EGRESS_HIGH:   egr_ready[k] = 1'b1;
        EGRESS_TOGGLE: egr_ready[k] = cycle[0];
        default:       egr_ready[k] = chance(egress_percent);
      endcase
      if (egr_ready[k]) ready_cycles[k]++;
    end
  endfunction

  function automatic void watch_egress();
    logic [141:0] word;
    bit           in_reset;
    in_reset = core_kill_pending;
    for (int k = 0; k < SLICES; k++) begin
      word = {egr_data[128 * k +: 128], egr_tenant[7 * k +: 7], egr_stream[k], egr_last[k],
              egr_bytes[4 * k +: 4], 1'b1};
      if (egress_held[k] && !in_reset && (!egr_valid[k] || word !== egress_held_word[k])) begin
        fail($sformatf("slice %0d egress output changed while egr_ready was low", k));
      end
      if (egr_valid[k] && (!egress_previous[k] || egress_moved[k])) egress_appear[k] = cycle;
      if (egr_valid[k] && egr_ready[k]) begin
        accept_chunk(k, int'(egr_tenant[7 * k +: 7]), int'(egr_stream[k]), egr_data[128 * k +: 128],
                     egr_last[k], int'(egr_bytes[4 * k +: 4]));
      end
      egress_held[k]      = egr_valid[k] && !egr_ready[k];
      egress_held_word[k] = word;
      egress_previous[k]  = egr_valid[k];
      egress_moved[k]     = egr_valid[k] && egr_ready[k];
    end
  endfunction

  function automatic void watch_release();
    if (trace_egress) begin
      string line = "";
      for (int k = 0; k < SLICES; k++) begin
        line = {line, $sformatf(" %0d%0d:%0d", egr_valid[k], egr_ready[k], pending_chunks[k])};
      end
      note($sformatf("egress trace rel %0d%0d |%s", rel_valid[1], rel_valid[0], line));
    end
    if (rel_valid == 2'b10) fail("release on lane 1 with lane 0 idle");
    for (int lane = 0; lane < 2; lane++) begin
      if (rel_valid[lane]) accept_release(int'(rel_tag[11 * lane +: 11]));
    end
  endfunction

  function automatic void drive_records();
    if (!record_presented && record_queue.size() > 0) begin
      record_current   = record_queue.pop_front();
      record_presented = 1'b1;
    end
    iss_valid  = record_presented;
    iss_record = record_presented ? record_word(record_current) : 32'(random_word());
    if (record_presented) begin
      records_offered++;
      if (iss_ready) begin
        records_accepted++;
        accept_record(record_current);
        record_presented = 1'b0;
      end
    end
  endfunction

  // A normal beat waits until its record was accepted at an earlier edge
  function automatic bit beat_sendable(ref beat_t beat);
    int index;
    if (beat.kind != BEAT_NORMAL) return 1'b1;
    if (beat.issue < 0) begin
      if (record_waiting(beat.tag)) return 1'b0;
      index = tag_issue[beat.tag];
      if (index < 0 || !issues[index].live || issues[index].beat_queued || issues[index].beat_sent) begin
        fail($sformatf("testbench: beat for tag %0h has no issue to answer", beat.tag));
      end
      beat.issue = index;
      issues[index].beat_queued = 1'b1;
    end
    if (!issues[beat.issue].live) begin
      beat.kind = BEAT_LATE;
      return 1'b1;
    end
    return issues[beat.issue].accept_cycle < cycle;
  endfunction

  function automatic void drive_beats();
    beat_t beat;
    if (!beat_presented && beat_queue.size() > 0) begin
      beat = beat_queue[0];
      if (beat_sendable(beat)) begin
        void'(beat_queue.pop_front());
        beat_current      = beat;
        beat_presented    = 1'b1;
        beat_current_data = beat_data(beat.issue, beat.tag);
      end else begin
        beat_queue[0] = beat;
      end
    end
    cpl_valid  = beat_presented;
    cpl_header = beat_presented ? {beat_current.reserved, beat_current.tag[10:0]} : 24'(random_word());
    cpl_data   = beat_presented ? beat_current_data : {16{random_word()}};
    if (beat_presented) begin
      beats_offered++;
      if (cpl_ready) begin
        beats_accepted++;
        accept_beat(beat_current);
        beat_presented = 1'b0;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));

    // Every run is in func mode, whose timing drops the scan ports' setup
    // checks on the condition that scan_en and scan_mode stay low
    if (scan_en !== 1'b0 || scan_mode !== 1'b0)
      fail($sformatf("scan_en %b, scan_mode %b in func mode", scan_en, scan_mode));
    watch_core_reset();
    drive_egress_ready();

    // Outputs are judged only once the first reset has acted
    if (core_started) begin
      watch_egress();
      watch_release();
      check_release_delay();
    end
    drive_records();
    drive_beats();
    -> cycle_done;
  end

  // ==========================================================================
  // Ring requester (ring_clk domain, driven at the falling edge)
  // ==========================================================================

  localparam int RING_IDLE    = 0;
  localparam int RING_PRESENT = 1;
  localparam int RING_WAIT    = 2;

  int          ring_state          = RING_IDLE;
  bit          ring_request_pending = 1'b0;
  logic [35:0] ring_request_flit;
  int          ring_request_hold;
  int          ring_result_status;
  int          ring_result_data;
  logic [35:0] ring_result_flit;
  event        ring_done;
  longint      ring_cycle          = 0;
  longint      ring_start_cycle    = 0;
  longint      ring_accept_cycle   = 0;
  bit          ring_out_held       = 1'b0;
  logic [35:0] ring_out_last;
  bit          ring_rst_previous   = 1'b1;
  longint      ring_fall_cycle     = 0;
  longint      ring_rise_cycle     = 0;
  bit          ring_in_reset       = 1'b0;
  int          ring_accesses       = 0;
  int          ring_resets         = 0;
  bit          ring_lock           = 1'b0;

  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    // Reset tracking
    if (!ring_rst_n && ring_rst_previous) begin
      ring_fall_cycle = ring_cycle;
      ring_in_reset   = 1'b1;
      ring_resets++;
    end
    if (ring_rst_n && !ring_rst_previous) ring_rise_cycle = ring_cycle;
    ring_rst_previous = ring_rst_n;
    if (ring_in_reset && ring_cycle >= ring_fall_cycle + 4 && (ring_in_ready || ring_out_valid)) begin
      fail($sformatf("ring port active in ring reset: ring_in_ready %0d ring_out_valid %0d",
                     ring_in_ready, ring_out_valid));
    end
    if (ring_rst_n && ring_in_reset && ring_cycle >= ring_rise_cycle + 1) ring_in_reset = 1'b0;

    // Requester
    if (ring_state == RING_IDLE) begin
      ring_in_valid  = 1'b0;
      ring_out_ready = 1'b1;
      if (ring_out_valid && !ring_in_reset) fail("ring response with no access outstanding");
      if (ring_request_pending) begin
        ring_request_pending = 1'b0;
        ring_state           = RING_PRESENT;
        ring_start_cycle     = ring_cycle;
        ring_accesses++;
      end
    end
    if (ring_state == RING_PRESENT) begin
      ring_in_valid = 1'b1;
      ring_in_data  = ring_request_flit;
      if (ring_out_valid && !ring_in_reset) fail("ring response before its request was taken");
      if (ring_in_reset) ring_start_cycle = ring_cycle;
      if (ring_in_ready) begin
        ring_state        = RING_WAIT;
        ring_accept_cycle = ring_cycle;
        ring_out_held     = 1'b0;
      end else if (ring_cycle > ring_start_cycle + 200) begin
        fail("ring request not taken within 200 ring cycles");
      end
    end else if (ring_state == RING_WAIT) begin
      ring_in_valid  = 1'b0;
      ring_in_data   = 36'(random_word());
      if (!ring_rst_n || ring_fall_cycle > ring_accept_cycle) begin
        ring_state         = RING_IDLE;
        ring_result_status = RING_LOST;
        ring_result_data   = 0;
        ring_out_ready     = 1'b1;
        -> ring_done;
      end else begin
        ring_out_ready = ring_cycle >= ring_accept_cycle + ring_request_hold;
        if (ring_out_held && (!ring_out_valid || ring_out_data !== ring_out_last)) begin
          fail("ring response changed while ring_out_ready was low");
        end
        if (ring_in_ready && !(ring_out_valid && ring_out_ready)) begin
          fail("ring_in_ready high while an access is outstanding");
        end
        if (ring_out_valid && ring_out_ready) begin
          ring_result_flit   = ring_out_data;
          ring_result_data   = int'(ring_out_data[15:0]);
          ring_result_status = ring_out_data[29] ? RING_ERROR : RING_OK;
          if (verbose) note($sformatf("ring access %09h answered %09h after %0d ring cycles", ring_request_flit,
                                      ring_out_data, ring_cycle - ring_accept_cycle));
          if (!ring_out_data[30]) fail($sformatf("ring answer is not a response: %09h", ring_out_data));
          if (ring_out_data[35:31] !== ring_request_flit[35:31] ||
              ring_out_data[28:16] !== ring_request_flit[28:16]) begin
            fail($sformatf("ring response %09h does not carry the hop, write and address of %09h",
                           ring_out_data, ring_request_flit));
          end
          if ((ring_out_data[29] || ring_out_data[31]) && ring_out_data[15:0] !== ring_request_flit[15:0]) begin
            fail($sformatf("ring response %09h does not carry the data of %09h", ring_out_data,
                           ring_request_flit));
          end
          ring_state = RING_IDLE;
          -> ring_done;
        end else if (ring_cycle > ring_accept_cycle + 400) begin
          fail($sformatf("no ring response within 400 ring cycles for %09h", ring_request_flit));
        end
        ring_out_held = ring_out_valid && !ring_out_ready;
        ring_out_last = ring_out_data;
      end
    end
  end

  task automatic ring_access(input int hop, input bit write, input int address, input int data,
                             output int status, output int read_data, input int hold = 0);
    while (ring_lock) @(negedge ring_clk);
    ring_lock            = 1'b1;
    ring_request_flit    = {4'(hop), write, 1'b0, 1'b0, 13'(address), 16'(data)};
    ring_request_hold    = hold;
    ring_request_pending = 1'b1;
    @(ring_done);
    status    = ring_result_status;
    read_data = ring_result_data;
    ring_lock = 1'b0;
  endtask

  task automatic ring_read(input int hop, input int address, output int data);
    int status;
    ring_access(hop, 1'b0, address, 0, status, data);
    if (status != RING_OK) fail($sformatf("ring read hop %0d address %03h: status %0d", hop, address, status));
  endtask

  task automatic ring_write(input int hop, input int address, input int data);
    int status;
    int unused;
    ring_access(hop, 1'b1, address, data, status, unused);
    if (status != RING_OK) fail($sformatf("ring write hop %0d address %03h: status %0d", hop, address, status));
  endtask

  task automatic ring_expect_error(input int hop, input bit write, input int address, input int data);
    int status;
    int unused;
    ring_access(hop, write, address, data, status, unused);
    if (status != RING_ERROR) begin
      fail($sformatf("ring %s hop %0d address %03h: expected an error, got status %0d",
                     write ? "write" : "read", hop, address, status));
    end
  endtask

  task automatic ring_expect(input int hop, input int address, input int expected, input string what);
    int data;
    ring_read(hop, address, data);
    if (data != expected) fail($sformatf("%s: read %04h, expected %04h", what, data, expected));
  endtask

  task automatic weight_write(input int slice, input int tenant, input int field);
    ring_write(slice + 1, tenant, field);
  endtask

  task automatic weight_expect(input int slice, input int tenant, input int field);
    ring_expect(slice + 1, tenant, field, $sformatf("weight of slice %0d tenant %0d", slice, tenant));
  endtask

  task automatic counter_read(input int slice, input int counter, output bit [31:0] value);
    int low;
    int high;
    ring_read(0, (slice << 4) | (counter << 1), low);
    ring_read(0, (slice << 4) | (counter << 1) | 1, high);
    value = {16'(high), 16'(low)};
  endtask

  // Counters are compared once the core is quiet. Every ring access costs
  // about 130 core cycles, so a run reads a few slices and, unless asked for
  // both halves, only the low half, whose read also loads the holding
  // register that is checked once per run.
  task automatic compare_counters(input bit [7:0] slices, input bit both_halves = 1'b0);
    bit [31:0] value;
    int        low;
    int        high;
    bit        held = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (!slices[k]) continue;
      for (int c = 0; c < 6; c++) begin
        ring_read(0, (k << 4) | (c << 1), low);
        if (both_halves || !held) begin
          ring_read(0, (k << 4) | (c << 1) | 1, high);
          held = 1'b1;
        end else begin
          high = int'(expected_count[k][c][31:16]);
        end
        value = {16'(high), 16'(low)};
        if (value != expected_count[k][c]) begin
          fail($sformatf("counter %0d of slice %0d reads %0d, expected %0d", c, k, value,
                         expected_count[k][c]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic set_egress(int mode);
    for (int k = 0; k < SLICES; k++) egress_mode[k] = mode;
  endtask

  function automatic bit queues_empty();
    return record_queue.size() == 0 && !record_presented && beat_queue.size() == 0 && !beat_presented;
  endfunction

  task automatic wait_sent(int limit = 20000);
    longint deadline = cycle + limit;
    while (!queues_empty()) begin
      @(cycle_done);
      if (cycle > deadline) fail("records or beats not taken in time");
    end
  endtask

  task automatic wait_tag_accepted(int tag);
    longint deadline = cycle + 5000;
    while (record_waiting(tag)) begin
      @(cycle_done);
      if (cycle > deadline) fail($sformatf("record for tag %0h not taken", tag));
    end
  endtask

  function automatic void report_outstanding();
    int shown = 0;
    for (int i = 0; i < issue_count && shown < 12; i++) begin
      if (!(issues[i].released && issues[i].egressed)) begin
        note($sformatf("outstanding: tag %0h tenant %0d stream %0d length %0d beat %0d chunks %0d released %0d",
                       issues[i].tag, issues[i].tenant, issues[i].stream, issues[i].length,
                       issues[i].beat_sent, issues[i].chunks_out, issues[i].released));
        shown++;
      end
    end
  endfunction

  // Sends every missing beat and waits until every slot has left and been released
  task automatic drain(int limit = 20000);
    longint deadline;
    set_egress(EGRESS_HIGH);
    abandon_late_tags();
    send_all_beats();
    deadline = cycle + limit;
    while (!queues_empty() || outstanding != 0) begin
      @(cycle_done);
      if (cycle > deadline) begin
        report_outstanding();
        fail($sformatf("drain incomplete: %0d slots outstanding", outstanding));
      end
    end
    wait_cycles(40);
    if (outstanding != 0) fail("slot outstanding after drain");
  endtask

  task automatic wait_idle(int limit = 20000);
    longint deadline = cycle + limit;
    while (!queues_empty() || outstanding != 0) begin
      @(cycle_done);
      if (cycle > deadline) begin
        report_outstanding();
        fail("traffic did not finish");
      end
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    @(cycle_done);
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    longint deadline = cycle + 100;
    while (core_kill_pending || !(cpl_ready && iss_ready)) begin
      @(cycle_done);
      if (cycle > deadline) fail("core not ready after reset");
    end
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  bit [7:0] traffic_slices      = 8'hff;
  int       traffic_tenant_base = 0;
  int       traffic_tenants     = TENANTS;
  int       traffic_max_length  = 63;
  int       traffic_record_rate = 100;
  int       traffic_beat_rate   = 100;
  int       traffic_window      = 16;
  int       traffic_pool_min    = 8;
  int       traffic_error_rate  = 0;
  bit       traffic_stop        = 1'b0;
  int       traffic_pool[$];

  function automatic int traffic_slice();
    int slice;
    for (int attempt = 0; attempt < 64; attempt++) begin
      slice = random_below(SLICES);
      if (traffic_slices[slice]) return slice;
    end
    return 0;
  endfunction

  function automatic void traffic_step();
    int tag;
    int slice;
    int index;
    if (record_queue.size() < 2 && chance(traffic_record_rate)) begin
      slice = traffic_slice();
      if (traffic_error_rate > 0 && chance(traffic_error_rate)) begin
        tag = allocate_tag(slice);
        if (tag >= 0) push_record(tag, TENANTS + random_below(128 - TENANTS), random_below(2),
                                  random_below(64));
      end else begin
        tag = allocate_tag(slice);
        if (tag >= 0) begin
          push_record(tag, traffic_tenant_base + random_below(traffic_tenants), random_below(2),
                      random_below(traffic_max_length + 1));
          traffic_pool.push_back(tag);
        end
      end
    end
    if (beat_queue.size() < 2 && traffic_pool.size() >= traffic_pool_min && chance(traffic_beat_rate)) begin
      if (traffic_error_rate > 0 && chance(traffic_error_rate)) begin
        tag = allocate_tag(traffic_slice());
        if (tag >= 0) begin
          release_tag(tag, 0);
          push_unknown_beat(tag);
        end
      end else begin
        index = random_below(traffic_pool.size() < traffic_window ? traffic_pool.size() : traffic_window);
        tag   = traffic_pool[index];
        traffic_pool.delete(index);
        push_beat(tag);
      end
    end
  endfunction

  task automatic traffic(longint cycles);
    longint stop_at = cycle + cycles;
    traffic_stop = 1'b0;
    while (cycle < stop_at && !traffic_stop) begin
      @(cycle_done);
      traffic_step();
    end
  endtask

  function automatic void traffic_flush();
    while (traffic_pool.size() > 0) push_beat(traffic_pool.pop_front());
  endfunction

  // Tags in the pool whose issues a core reset removed are late completions now
  function automatic void traffic_forget();
    traffic_pool.delete();
  endfunction

  `include "ciu_tb_tests.svh"

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b1);
    if (random_state == 0) random_state = 32'h1;
    cycle_limit = test_cycle_limit(test_name);
    note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));

    // Both resets at the start
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(24);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(cycle_done);
    core_rst_n = 1'b1;
    wait_core_ready();
    repeat (4) @(negedge ring_clk);

    run_test(test_name);

    if (outstanding != 0) fail("slots outstanding at the end of the run");
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  end

endmodule
