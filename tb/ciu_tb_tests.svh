// ============================================================================
// ciu_tb_tests.svh: directed and random runs of the testbench
// ============================================================================

  // ==========================================================================
  // Shared measurement helpers
  // ==========================================================================

  // Beat of an issued slot, then the cycles until its first chunk is on egress
  task automatic measure_latency(input int tag, output int latency);
    int     index;
    longint deadline;
    index    = tag_issue[tag];
    deadline = cycle + 400;
    while (issues[index].first_chunk_cycle < 0) begin
      @(cycle_done);
      if (cycle > deadline) fail($sformatf("first chunk of tag %0h never left", tag));
    end
    latency = int'(issues[index].first_chunk_cycle - issues[index].beat_cycle);
  endtask

  function automatic void shuffle(ref int values[$]);
    int j;
    int swap;
    for (int i = values.size() - 1; i > 0; i--) begin
      j         = random_below(i + 1);
      swap      = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
  endfunction

  function automatic longint tenant_chunks(int slice, int tenant);
    return stream_chunks[stream_key(slice, tenant, 0)] + stream_chunks[stream_key(slice, tenant, 1)];
  endfunction

  // ==========================================================================
  // smoke
  // ==========================================================================

  task automatic test_smoke();
    int tags[$];
    ring_expect(0, 'h080, (SLICES << 8) | TENANTS, "top identification");
    ring_expect(1, 'h080, TENANTS, "slice 0 identification");
    weight_expect(0, 0, WEIGHT_RESET);
    for (int k = 0; k < SLICES; k++) begin
      tags.push_back(issue_new(k, (k * 5) % TENANTS, 0, 15));
      tags.push_back(issue_new(k, (k * 5) % TENANTS, 0, 40));
      tags.push_back(issue_new(k, (k * 5 + 1) % TENANTS, 1, 63));
      tags.push_back(issue_new(k, (k * 5 + 2) % TENANTS, 1, 0));
    end
    wait_sent();
    for (int i = tags.size() - 1; i >= 0; i--) push_beat(tags[i]);
    drain();
    compare_counters(8'h81);
  endtask

  // ==========================================================================
  // workload: full-tenancy drain, uniform traffic, latency
  // ==========================================================================

  localparam int DRAIN_SLOTS      = 250;
  localparam int DRAIN_BEAT_DELAY = 30;

  task automatic test_workload();
    longint records_offered_phase;
    longint records_accepted_phase;
    longint beats_offered_phase;
    longint beats_accepted_phase;
    longint chunks_before[SLICES];
    longint chunks_seen[SLICES];
    longint first_chunk[SLICES];
    longint last_chunk[SLICES];
    longint deadline;
    longint beat_cycle;
    int     beat_tag[longint];
    int     next_issue;
    int     beats_pushed;
    int     start;
    bit     busy;
    real    cpl_percent;
    real    iss_percent;
    real    egr_percent;
    real    slice_percent;
    int     latency;
    int     worst;
    int     tag;

    // Full-tenancy drain: 64-byte slots of every tenant, in both streams,
    // held in every slice. Taking the tenants in turn puts the last chunks of
    // all streams of a slice into the same deficit round-robin pass, which
    // is the largest release backlog of such slots.
    set_egress(EGRESS_LOW);
    next_issue = issue_count;
    for (int n = 0; n < DRAIN_SLOTS; n++) begin
      for (int k = 0; k < SLICES; k++) void'(issue_new(k, n % TENANTS, (n / TENANTS) % 2, 63));
    end

    // Each beat gets a cycle of its own 1 to 30 cycles after its record, so
    // none queues past its window behind another. Records are accepted at
    // most one per cycle, so at most 29 earlier beats hold cycles of a window.
    beats_pushed = 0;
    deadline     = cycle + 4000;
    while (beats_pushed < SLICES * DRAIN_SLOTS) begin
      @(cycle_done);
      for (; next_issue < issue_count; next_issue++) begin
        start = random_below(DRAIN_BEAT_DELAY);
        for (int i = 0; i < DRAIN_BEAT_DELAY; i++) begin
          beat_cycle = issues[next_issue].accept_cycle + 1 + (start + i) % DRAIN_BEAT_DELAY;
          if (!beat_tag.exists(beat_cycle)) break;
        end
        if (beat_tag.exists(beat_cycle)) fail("testbench: no free cycle for a drain beat");
        beat_tag[beat_cycle] = issues[next_issue].tag;
      end
      if (beat_tag.exists(cycle + 1)) begin
        push_beat(beat_tag[cycle + 1]);
        beats_pushed++;
      end
      if (cycle > deadline) fail("workload: drain backlog not accepted in time");
    end
    wait_sent();
    wait_cycles(50);

    // Release every slice at once
    for (int k = 0; k < SLICES; k++) begin
      chunks_before[k] = chunks_sent[k];
      chunks_seen[k]   = chunks_sent[k];
      first_chunk[k]   = -1;
      last_chunk[k]    = -1;
    end
    release_delay_max = 0;
    set_egress(EGRESS_HIGH);
    trace_egress = verbose;
    deadline     = cycle + 2000;
    busy         = 1'b1;
    while (busy) begin
      @(cycle_done);
      busy = 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        if (chunks_sent[k] != chunks_seen[k]) begin
          if (first_chunk[k] < 0) first_chunk[k] = cycle;
          last_chunk[k]  = cycle;
          chunks_seen[k] = chunks_sent[k];
        end
        if (pending_chunks[k] != 0) busy = 1'b1;
      end
      if (cycle > deadline) fail("workload: drain did not empty every slice");
    end
    trace_egress = 1'b0;

    // Worst slice, each over its own first to last chunk
    egr_percent = 100.0;
    for (int k = 0; k < SLICES; k++) begin
      if (first_chunk[k] < 0) fail($sformatf("workload: slice %0d sent no chunk in the drain", k));
      slice_percent = 100.0 * real'(chunks_sent[k] - chunks_before[k]) /
                      real'(last_chunk[k] - first_chunk[k] + 1);
      note($sformatf("drain slice %0d: %0d chunks in cycles %0d to %0d, %0.2f%%", k,
                     chunks_sent[k] - chunks_before[k], first_chunk[k], last_chunk[k], slice_percent));
      if (slice_percent < egr_percent) egr_percent = slice_percent;
    end
    drain();
    note($sformatf("drain release delay: at most %0d cycles after the last chunk", release_delay_max));

    // Uniform traffic at one beat and one record per cycle
    traffic_window   = 16;
    traffic_pool_min = 24;
    traffic(200);
    records_offered  = 0;
    records_accepted = 0;
    beats_offered    = 0;
    beats_accepted   = 0;
    traffic(2500);
    records_offered_phase  = records_offered;
    records_accepted_phase = records_accepted;
    beats_offered_phase    = beats_offered;
    beats_accepted_phase   = beats_accepted;
    traffic_flush();
    drain();

    // Latency: one beat to a waiting head, its tenant alone eligible
    worst = 0;
    for (int k = 0; k < SLICES; k++) begin
      tag = issue_new(k, 10 + k, 1, 63);
      wait_tag_accepted(tag);
      wait_cycles(24);
      push_beat(tag);
      measure_latency(tag, latency);
      note($sformatf("latency slice %0d: %0d cycles", k, latency));
      if (latency > worst) worst = latency;
      drain();
    end

    cpl_percent = 100.0 * real'(beats_accepted_phase) / real'(beats_offered_phase);
    iss_percent = 100.0 * real'(records_accepted_phase) / real'(records_offered_phase);
    note($sformatf("uniform phase: %0d of %0d beats, %0d of %0d records", beats_accepted_phase,
                   beats_offered_phase, records_accepted_phase, records_offered_phase));
    $display("FIGURE cpl_accept_pct %0.2f", cpl_percent);
    $display("FIGURE iss_accept_pct %0.2f", iss_percent);
    $display("FIGURE egr_chunk_pct %0.2f", egr_percent);
    $display("FIGURE latency_cycles %0d", worst);
    if (egr_percent < 95.0) fail($sformatf("egr_chunk_pct %0.2f is below the goal of 95", egr_percent));
    if (worst > 12) fail($sformatf("latency %0d cycles exceeds the bound of 12", worst));
    compare_counters(8'h18);
  endtask

  // ==========================================================================
  // core_reset: reset of the core alone in mid-traffic
  // ==========================================================================

  task automatic ring_retry_read(input int hop, input int address, output int data);
    int status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(hop, 1'b0, address, 0, status, data);
      if (status == RING_OK) return;
      if (status == RING_LOST) fail("ring access lost with no ring reset");
    end
    fail($sformatf("ring read hop %0d address %03h keeps failing after core reset", hop, address));
  endtask

  // Late beat for a slot that the coming reset will remove
  function automatic void push_late_beat_now();
    beat_t beat;
    for (int i = issue_count - 1; i >= 0; i--) begin
      if (issues[i].live && !issues[i].beat_sent && !issues[i].beat_queued) begin
        issues[i].beat_queued = 1'b1;
        beat.tag      = issues[i].tag;
        beat.issue    = i;
        beat.kind     = BEAT_LATE;
        beat.reserved = 13'(random_word());
        beat_queue.push_back(beat);
        return;
      end
    end
    fail("core_reset: no slot without its beat");
  endfunction

  // Old completion of a tag that a core reset left outstanding, and a new
  // record for the same tag, taken at one edge or with the beat lead cycles
  // ahead. Both must be the only traffic waiting at the ports.
  task automatic reissue_with_old_beat(int tag, int tenant, int stream, int length, int lead);
    beat_t beat;
    if (!queues_empty()) fail("testbench: reissue pair behind other traffic");
    beat.tag      = tag;
    beat.issue    = tag_issue[tag];
    beat.kind     = BEAT_LATE;
    beat.reserved = 13'(random_word());
    if (beat.issue < 0 || issues[beat.issue].beat_queued || issues[beat.issue].beat_sent) begin
      fail($sformatf("testbench: tag %0h has no outstanding completion", tag));
    end
    issues[beat.issue].beat_queued = 1'b1;
    for (int i = 0; i < late_tags.size(); i++) begin
      if (late_tags[i] == tag) begin
        late_tags.delete(i);
        break;
      end
    end
    tag_late[tag] = 1'b0;
    beat_queue.push_back(beat);
    if (lead > 0) wait_cycles(lead);
    push_record(tag, tenant, stream, length);
  endtask

  function automatic void check_reissue_pair(int tag, int lead);
    int index = tag_issue[tag];
    if (index < 0 || tag_beat_cycle[tag] != issues[index].accept_cycle - lead) begin
      fail($sformatf("testbench: old beat and new record of tag %0h not taken %0d cycles apart", tag, lead));
    end
  endfunction

  // Reissue race after a core reset. Each old completion is accepted in the
  // cycle of its tag's new record or one cycle before it, so it must be
  // dropped and counted, and the new record must wait for its own beat.
  // The first pair is offered during the reset and taken at the first edge
  // that cpl_ready and iss_ready allow.
  task automatic reissue_race();
    int old_tags[$];
    int behind[$];
    int slices[2]  = '{2, 6};
    int leads[6]   = '{0, 0, 0, 0, 1, 1};
    int lengths[6] = '{40, 0, 63, 17, 33, 5};
    int tenant;

    // Missing heads with arrived slots behind them, in a south and a west slice
    set_egress(EGRESS_HIGH);
    for (int n = 0; n < 6; n++) begin
      old_tags.push_back(issue_new(slices[n % 2], 14 + n, n % 2, 63));
      behind.push_back(issue_new(slices[n % 2], 14 + n, n % 2, 31));
    end
    wait_sent();
    foreach (behind[i]) push_beat(behind[i]);
    wait_sent();
    wait_cycles(30);

    core_rst_n = 1'b0;
    wait_cycles(10);
    core_rst_n = 1'b1;
    reissue_with_old_beat(old_tags[0], 14, 0, lengths[0], 0);
    wait_core_ready();
    wait_sent();

    // Stream 0 of the tag's old tenant for even pairs, of another tenant for odd ones
    for (int n = 1; n < 6; n++) begin
      wait_cycles(3 + n);
      tenant = n % 2 == 0 ? 14 + n : 30 + n;
      reissue_with_old_beat(old_tags[n], tenant, 0, lengths[n], leads[n]);
      wait_sent();
    end
    foreach (old_tags[n]) check_reissue_pair(old_tags[n], leads[n]);

    // Nothing may leave for the new records until their own beats arrive
    wait_cycles(40);
    foreach (old_tags[n]) begin
      if (issues[tag_issue[old_tags[n]]].chunks_out != 0 || issues[tag_issue[old_tags[n]]].released) begin
        fail($sformatf("reissue race: tag %0h sent before its new beat", old_tags[n]));
      end
    end
    foreach (old_tags[n]) push_beat(old_tags[n]);
    drain();
    note($sformatf("reissue race: %0d old beats met their new records", old_tags.size()));
    compare_counters(8'h44);
  endtask

  task automatic test_core_reset();
    int  status;
    int  data;
    int  tag;
    int  busy_slice[$];
    int  busy_tenant[$];
    int  busy_stream[$];
    int  reissue[$];
    int  tags[$];
    int  lengths[2] = '{300, 10};
    int  offsets[10] = '{0, 2, 5, 9, 14, 20, 27, 35, 44, 60};
    int  during_count;
    int  during_errors;
    longint reset_start;
    longint reset_end;
    bit [7:0] late_slices;

    // Reset in mid-traffic, long and short
    foreach (lengths[r]) begin
      weight_write(0, 1, 9);
      weight_write(5, 7, 20);
      weight_expect(0, 1, 9);

      // Completions held back, so slots are waiting at the reset
      traffic_beat_rate = 70;
      traffic_pool_min  = 24;
      egress_percent    = 70;
      set_egress(EGRESS_RANDOM);
      traffic(700);
      busy_slice.delete();
      busy_tenant.delete();
      busy_stream.delete();
      for (int i = 0; i < issue_count; i++) begin
        if (issues[i].live && busy_slice.size() < 24) begin
          busy_slice.push_back(tag_slice(issues[i].tag));
          busy_tenant.push_back(issues[i].tenant);
          busy_stream.push_back(issues[i].stream);
        end
      end
      if (busy_slice.size() < 8) fail("core_reset: too little traffic at the reset");

      core_rst_n    = 1'b0;
      reset_start   = cycle;
      reset_end     = cycle + lengths[r];
      during_count  = 0;
      during_errors = 0;
      fork
        begin
          // Ring accesses while the core is in reset must all be answered
          while (cycle + 160 < reset_end) begin
            longint issued_at = cycle;
            int     hop       = during_count % 9;
            ring_access(hop, 1'b0, hop == 0 ? (1 << 4) : 1, 0, status, data);
            if (status == RING_LOST) fail("ring access lost in a core reset");
            if (status == RING_ERROR) during_errors++;
            if (issued_at > reset_start + 20 && cycle < reset_end && status != RING_ERROR) begin
              fail("ring access to a core register answered without error during core reset");
            end
            during_count++;
          end
        end
        begin
          // Record, beat and ring access in the first cycle after the reset
          wait_cycles(lengths[r]);
          core_rst_n = 1'b1;
          traffic_forget();
          push_late_beat_now();
          tags.push_back(issue_new(busy_slice[1], busy_tenant[1], busy_stream[1], 33));
        end
        begin
          wait (core_rst_n == 1'b1);
          ring_retry_read(6, 7, data);
          if (data != WEIGHT_RESET) fail("weight not at its reset value after core reset");
        end
      join
      note($sformatf("core reset of %0d cycles: %0d ring accesses during it, %0d errors", lengths[r],
                     during_count, during_errors));
      wait_core_ready();
      set_egress(EGRESS_HIGH);
      weight_expect(0, 1, WEIGHT_RESET);
      weight_expect(5, 7, WEIGHT_RESET);

      // Late completions are dropped, then the same tags carry new data
      reissue.delete();
      for (int i = 0; i < 8 && i < late_tags.size(); i++) reissue.push_back(late_tags[i]);
      send_late_beats(8);
      wait_sent();
      wait_cycles(24);
      foreach (reissue[i]) begin
        issue_tag(reissue[i], (40 + i) % TENANTS, i % 2, 63 - i);
        tags.push_back(reissue[i]);
      end

      // Streams that were busy before the reset take new slots
      foreach (busy_slice[i]) begin
        tags.push_back(issue_new(busy_slice[i], busy_tenant[i], busy_stream[i], random_below(64)));
      end
      wait_sent();
      foreach (tags[i]) push_beat(tags[i]);
      tags.delete();
      drain();
      late_slices = '0;
      for (int i = 0; i < 2 && i < reissue.size(); i++) late_slices[tag_slice(reissue[i])] = 1'b1;
      compare_counters(late_slices | (8'h01 << busy_slice[1]));
    end

    // Last chunk of every slice on stream 1, so every egress flag is 1 at
    // the first short reset
    for (int k = 0; k < SLICES; k++) tags.push_back(issue_new(k, 5 + k, 1, 20));
    wait_sent();
    foreach (tags[i]) push_beat(tags[i]);
    tags.delete();
    drain();
    if (egr_stream != 8'hff) fail($sformatf("core_reset: egr_stream %02h before the short resets", egr_stream));

    // Short resets at several points of a ring access
    weight_write(2, 4, 21);
    foreach (offsets[i]) begin
      int kind = i % 3;
      int reset_status;
      fork
        begin
          if (kind == 0) ring_access(3, 1'b0, 4, 0, reset_status, data);
          else if (kind == 1) ring_access(3, 1'b1, 4, 21, reset_status, data);
          else ring_access(0, 1'b0, (2 << 4) | (COUNT_BEATS << 1), 0, reset_status, data);
        end
        begin
          wait_cycles(offsets[i]);
          core_rst_n = 1'b0;
          wait_cycles(3);
          core_rst_n = 1'b1;
          tag = issue_new(i % SLICES, 20 + i, 0, 17);
          push_beat(tag);
        end
      join
      if (reset_status == RING_LOST) fail("ring access lost in a short core reset");
      if (kind == 0 && reset_status == RING_OK && data != 21 && data != WEIGHT_RESET) begin
        fail($sformatf("weight read across a core reset returned %0d", data));
      end
      wait_core_ready();
      wait_cycles(8);
      ring_retry_read(3, 4, data);
      if (kind != 1 || reset_status == RING_ERROR) begin
        if (data != WEIGHT_RESET) fail($sformatf("weight reads %0d after a short core reset", data));
      end else if (data != WEIGHT_RESET && data != 21) begin
        fail($sformatf("weight reads %0d after a write across a short core reset", data));
      end
      weight_write(2, 4, 21);
      drain();
    end
    compare_counters(8'h41);
    if (flags_at_reset != 8'hff) begin
      fail($sformatf("core_reset: egr_stream was 1 at a reset only in slices %02h", flags_at_reset));
    end

    reissue_race();
  endtask

  // ==========================================================================
  // ring_reset: reset of the ring alone in mid-traffic
  // ==========================================================================

  task automatic ring_reset_pulse(int delay, int length);
    repeat (delay) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic test_ring_reset();
    int offsets[8] = '{0, 3, 7, 12, 18, 24, 29, 34};
    int status;
    int data;
    int resets_before;
    int lost;

    weight_write(2, 3, 12);
    weight_write(6, 40, 0);
    weight_write(7, TENANTS - 1, 63);
    egress_percent = 80;
    set_egress(EGRESS_RANDOM);
    fork
      traffic(60000);
    join_none
    wait_cycles(200);

    foreach (offsets[i]) begin
      resets_before = ring_resets;
      fork
        ring_reset_pulse(offsets[i], 10);
      join_none
      ring_access(1 + (i % 8), 1'b0, 'h080, 0, status, data);
      note($sformatf("ring reset %0d ring cycles into an access: status %0d", offsets[i], status));
      if (status == RING_OK && data != TENANTS) fail("ring read before a ring reset returned wrong data");
      if (status == RING_ERROR) fail("ring read before a ring reset answered with an error");
      wait (ring_resets > resets_before);
      if (i % 2 == 0) begin
        // Offered during the reset and held until taken
        wait (ring_cycle >= ring_fall_cycle + 4);
        if (ring_rst_n) fail("testbench: ring reset ended before the held access");
        ring_access(3, 1'b0, 3, 0, status, data);
      end else begin
        // Offered in the first ring cycle after the reset ends
        wait (ring_rst_n == 1'b1);
        ring_access(3, 1'b0, 3, 0, status, data);
      end
      if (status != RING_OK || data != 12) begin
        fail($sformatf("first access after ring reset: status %0d data %0d", status, data));
      end
      weight_expect(6, 40, 0);
      weight_expect(7, TENANTS - 1, 63);
    end

    // Reset at every ring cycle of an access to the last slice, so that it
    // meets the flit in each ring register on its way out and back
    lost = 0;
    for (int offset = 0; offset < 48; offset++) begin
      resets_before = ring_resets;
      fork
        ring_reset_pulse(offset, 3 + offset % 4);
      join_none
      ring_access(SLICES, 1'b0, TENANTS - 1, 0, status, data);
      if (status == RING_ERROR) fail($sformatf("ring reset %0d cycles into an access gave an error", offset));
      if (status == RING_OK && data != 63) fail("ring read before a ring reset returned wrong data");
      if (status == RING_LOST) lost++;
      wait (ring_resets > resets_before);
      wait (ring_rst_n == 1'b1);
      ring_access(SLICES, 1'b0, TENANTS - 1, 0, status, data);
      if (status != RING_OK || data != 63) begin
        fail($sformatf("first access after a ring reset at offset %0d: status %0d data %0d", offset, status, data));
      end
    end
    note($sformatf("ring reset sweep: %0d of 48 accesses lost", lost));
    ring_expect(0, 'h080, (SLICES << 8) | TENANTS, "top identification after ring resets");
    traffic_stop = 1'b1;
    wait_cycles(2);
    traffic_flush();
    drain();
    compare_counters(8'h24);
  endtask

  // ==========================================================================
  // errors: beats and records that break the rules
  // ==========================================================================

  task automatic test_errors();
    int tag;
    int head;
    int tags[$];
    int dropped[$];
    int tenants[4] = '{TENANTS, TENANTS + 1, 100, 127};

    // Beats for tags that are not issued
    for (int i = 0; i < 16; i++) begin
      tag = allocate_tag(i % SLICES);
      release_tag(tag, 0);
      push_unknown_beat(tag);
    end
    wait_sent();
    wait_cycles(20);

    // Duplicate record: the first issue keeps its tenant, stream and length
    tag = issue_new(2, 3, 0, 37);
    wait_tag_accepted(tag);
    push_record(tag, 9, 1, 5);
    push_record(tag, 3, 0, 37);
    wait_sent();
    wait_cycles(8);
    push_beat(tag);

    // Tenants beyond the slice size
    foreach (tenants[i]) begin
      tag = allocate_tag(4);
      push_record(tag, tenants[i], i % 2, 20);
      dropped.push_back(tag);
    end
    wait_sent();
    wait_cycles(10);
    foreach (dropped[i]) push_unknown_beat(dropped[i]);
    wait_sent();
    wait_cycles(20);
    foreach (dropped[i]) begin
      issue_tag(dropped[i], 5, i % 2, 20);
      push_beat(dropped[i]);
    end

    // Credits survive a run of dropped records
    for (int i = 0; i < 40; i++) begin
      tag = allocate_tag(5);
      push_record(tag, 100, 0, 0);
    end
    for (int i = 0; i < 16; i++) tags.push_back(issue_new(5, 30 + (i % 4), i % 2, 15));
    wait_sent();
    foreach (tags[i]) push_beat(tags[i]);
    drain();

    // Duplicate beats behind a head that has not arrived
    tags.delete();
    head = issue_new(6, 11, 0, 63);
    for (int i = 0; i < 4; i++) tags.push_back(issue_new(6, 11, 0, 16 * i + 3));
    wait_sent();
    push_beat(tags[0]);
    wait_sent();
    wait_cycles(10);
    push_duplicate_beat(tags[0]);
    push_beat(tags[1]);
    push_duplicate_beat(tags[1]);
    push_beat(tags[2]);
    wait_sent();
    push_duplicate_beat(tags[2]);
    wait_sent();
    wait_cycles(10);

    // Duplicate of a waiting head while another stream of the slice drains
    tags.delete();
    for (int i = 0; i < 24; i++) tags.push_back(issue_new(6, 12, 1, 63));
    wait_sent();
    foreach (tags[i]) push_beat(tags[i]);
    wait_sent();
    push_beat(head);
    push_duplicate_beat(head);
    wait_sent();
    drain();

    // Duplicate of an arrived head whose egress is stalled
    egress_mode[1] = EGRESS_LOW;
    tags.delete();
    for (int i = 0; i < 3; i++) tags.push_back(issue_new(1, 13, 0, 63));
    wait_sent();
    foreach (tags[i]) push_beat(tags[i]);
    wait_sent();
    wait_cycles(30);
    push_duplicate_beat(tags[2]);
    wait_sent();
    wait_cycles(10);
    drain();
    compare_counters(8'h76);
  endtask

  // ==========================================================================
  // backpressure: egr_ready held low, toggled and held high, release queues full
  // ==========================================================================

  localparam int FILL_TENANTS = 40;
  localparam int FILL_SHORT   = 3 * 2 * FILL_TENANTS;

  // Slots past egress and not yet released, enough that the slice's queue
  // holds all but a few of its entries. The top's FIFO and the release
  // registers hold the rest.
  localparam int FILL_BACKLOG = RELEASE_QUEUE + RELEASE_CREDITS - 4;

  // Eight slices sending one-chunk slots release tags faster than the two
  // lanes carry them, so every slice's release queue fills and stays full
  // until the short slots run out. Four-chunk slots whose beats arrive only
  // then must still send all but their last chunks.
  task automatic release_queues_full();
    int     short_tags[$];
    int     long_tags[$];
    longint not_last_seen[SLICES];
    longint full_cycles  [SLICES];
    longint full_chunks  [SLICES];
    longint deadline;
    bit     filled;
    int     slot;

    // Three short slots in each stream of 40 tenants behind a held egress,
    // then a long slot without its beat in stream 0 of every other tenant
    set_egress(EGRESS_LOW);
    for (int n = 0; n < (FILL_SHORT + TENANTS - FILL_TENANTS) * SLICES; n++) begin
      slot = n / SLICES;
      if (slot < FILL_SHORT) begin
        short_tags.push_back(issue_new(n % SLICES, (slot / 2) % FILL_TENANTS, slot % 2, random_below(16)));
      end else begin
        long_tags.push_back(issue_new(n % SLICES, FILL_TENANTS + slot - FILL_SHORT, 0,
                                      48 + random_below(16)));
      end
    end
    wait_sent();
    shuffle(short_tags);
    foreach (short_tags[i]) push_beat(short_tags[i]);
    wait_sent();
    wait_cycles(20);

    // Every slice at once
    release_delay_max = 0;
    set_egress(EGRESS_HIGH);
    deadline = cycle + 1000;
    filled   = 1'b0;
    while (!filled) begin
      @(cycle_done);
      filled = 1'b1;
      for (int k = 0; k < SLICES; k++) begin
        if (release_waiting[k].size() < FILL_BACKLOG) filled = 1'b0;
      end
      if (cycle > deadline) fail("testbench: release queues did not fill");
    end
    note("release queues full in every slice");

    // Long slots while the queues stay full
    foreach (long_tags[i]) push_beat(long_tags[i]);
    for (int k = 0; k < SLICES; k++) begin
      not_last_seen[k] = chunks_not_last[k];
      full_cycles[k]   = 0;
      full_chunks[k]   = 0;
    end
    deadline = cycle + 4000;
    while (!queues_empty() || outstanding != 0) begin
      @(cycle_done);
      for (int k = 0; k < SLICES; k++) begin
        if (release_waiting[k].size() >= FILL_BACKLOG) begin
          full_cycles[k]++;
          full_chunks[k] += chunks_not_last[k] - not_last_seen[k];
        end
        not_last_seen[k] = chunks_not_last[k];
      end
      if (cycle > deadline) begin
        report_outstanding();
        fail("release queues did not drain");
      end
    end

    // Every chunk but the last of each long slot left while the queue was full
    for (int k = 0; k < SLICES; k++) begin
      note($sformatf("slice %0d: %0d cycles with %0d or more slots awaiting release, %0d chunks not last in them",
                     k, full_cycles[k], FILL_BACKLOG, full_chunks[k]));
      if (full_chunks[k] != 3 * (TENANTS - FILL_TENANTS)) begin
        fail($sformatf("slice %0d sent %0d of %0d chunks not last while its release queue was full", k,
                       full_chunks[k], 3 * (TENANTS - FILL_TENANTS)));
      end
    end
    note($sformatf("full release queues: release delay at most %0d cycles after the last chunk",
                   release_delay_max));
    drain();
  endtask

  task automatic test_backpressure();
    int     tags[$];
    int     full_slices[4] = '{0, 2, 5, 7};
    longint ready_before [SLICES];
    longint chunks_before[SLICES];
    longint transfers;
    longint readies;

    // Short slots on every slice behind a long stall
    set_egress(EGRESS_LOW);
    for (int n = 0; n < 40; n++) begin
      for (int k = 0; k < SLICES; k++) begin
        tags.push_back(issue_new(k, (k * 3 + random_below(12)) % TENANTS, random_below(2), random_below(32)));
      end
    end
    wait_sent();
    shuffle(tags);
    foreach (tags[i]) push_beat(tags[i]);
    wait_sent();
    wait_cycles(150);
    drain();

    // Backlog of full slots in four slices
    set_egress(EGRESS_LOW);
    tags.delete();
    foreach (full_slices[i]) begin
      for (int n = 0; n < 48; n++) tags.push_back(issue_new(full_slices[i], 20 + (n % 3) + i * 3, n % 2, 63));
    end
    wait_sent();
    foreach (tags[i]) push_beat(tags[i]);
    wait_sent();
    wait_cycles(20);

    // egr_ready toggling: a chunk on every cycle that ready is high
    foreach (full_slices[i]) egress_mode[full_slices[i]] = EGRESS_TOGGLE;
    wait_cycles(4);
    foreach (full_slices[i]) begin
      ready_before[full_slices[i]]  = ready_cycles[full_slices[i]];
      chunks_before[full_slices[i]] = chunks_sent[full_slices[i]];
    end
    wait_cycles(160);
    foreach (full_slices[i]) begin
      int k = full_slices[i];
      transfers = chunks_sent[k] - chunks_before[k];
      readies   = ready_cycles[k] - ready_before[k];
      note($sformatf("toggle slice %0d: %0d chunks on %0d ready cycles", k, transfers, readies));
      if (transfers != readies) fail($sformatf("slice %0d missed ready cycles while toggling", k));
      if (pending_chunks[k] < 80) fail("testbench: toggle backlog too small");
    end

    // egr_ready held high: one chunk per cycle per slice
    foreach (full_slices[i]) egress_mode[full_slices[i]] = EGRESS_HIGH;
    wait_cycles(2);
    foreach (full_slices[i]) chunks_before[full_slices[i]] = chunks_sent[full_slices[i]];
    wait_cycles(64);
    foreach (full_slices[i]) begin
      int k = full_slices[i];
      transfers = chunks_sent[k] - chunks_before[k];
      note($sformatf("full rate slice %0d: %0d chunks in 64 cycles", k, transfers));
      if (transfers != 64) fail($sformatf("slice %0d below full rate with backlog", k));
    end
    drain();
    release_queues_full();

    // Random ready under traffic
    egress_percent = 35;
    set_egress(EGRESS_RANDOM);
    traffic(1500);
    traffic_flush();
    drain();
    compare_counters(8'h21);
  endtask

  // ==========================================================================
  // registers: ring register map
  // ==========================================================================

  task automatic ring_expect_answer(input int hop, input bit write, input int address, input int data,
                                    input bit error, input int expected);
    int status;
    int answer;
    ring_access(hop, write, address, data, status, answer);
    if (status != (error ? RING_ERROR : RING_OK) || answer != expected) begin
      fail($sformatf("ring %s hop %0d address %03h data %04h: status %0d data %04h, expected status %0d data %04h",
                     write ? "write" : "read", hop, address, data, status, answer,
                     error ? RING_ERROR : RING_OK, expected));
    end
  endtask

  // Every answer class of each slice's weight table, alternating error and
  // success, so that an error bit left over from the previous access shows.
  // Read requests carry data, which only an error answer may return.
  task automatic weight_table_answers();
    int hop;
    int tenant;
    int field;
    int pattern;

    for (int k = 0; k < SLICES; k++) begin
      hop     = k + 1;
      tenant  = (k * 11 + 5) % TENANTS;
      field   = (k * 9 + 17) % 64;
      pattern = 'h5a00 | (k << 4) | k;

      // Weight in range, then the identification register
      ring_expect_answer(hop, 1'b1, tenant, 'hc0c0 | field, 1'b0, 'hc0c0 | field);
      ring_expect_answer(hop, 1'b0, tenant, pattern, 1'b0, field);
      ring_expect_answer(hop, 1'b1, 'h080, pattern, 1'b1, pattern);
      ring_expect_answer(hop, 1'b0, 'h080, pattern, 1'b0, TENANTS);

      // Beyond the table, including addresses whose low bits name the tenant
      ring_expect_answer(hop, 1'b0, TENANTS, pattern, 1'b1, pattern);
      ring_expect_answer(hop, 1'b1, 64 + tenant, pattern ^ 'h003f, 1'b1, pattern ^ 'h003f);
      ring_expect_answer(hop, 1'b1, 'h1000 | tenant, pattern ^ 'h0015, 1'b1, pattern ^ 'h0015);
      ring_expect_answer(hop, 1'b1, TENANTS + k, pattern ^ 'h002a, 1'b1, pattern ^ 'h002a);
      ring_expect_answer(hop, 1'b0, 'h1fff - k, pattern, 1'b1, pattern);

      // Refused writes had no effect
      ring_expect_answer(hop, 1'b0, tenant, 0, 1'b0, field);
      ring_expect_answer(hop, 1'b0, 0, pattern, 1'b0, WEIGHT_RESET);
      ring_expect_answer(hop, 1'b1, tenant, WEIGHT_RESET, 1'b0, WEIGHT_RESET);
    end
  endtask

  task automatic test_registers();
    int status;
    int data;
    int fields[SLICES];
    int tags[$];
    bit [31:0] value;

    weight_table_answers();

    // Identification
    ring_expect(0, 'h080, (SLICES << 8) | TENANTS, "top identification");
    for (int k = 0; k < SLICES; k++) ring_expect(k + 1, 'h080, TENANTS, "slice identification");

    // Hops that no node serves
    for (int hop = SLICES + 1; hop < 16; hop++) ring_expect_error(hop, hop % 2, 'h080, 0);

    // Read-only registers and addresses outside the map
    ring_expect_error(0, 1'b1, 'h080, 'h1234);
    ring_expect(0, 'h080, (SLICES << 8) | TENANTS, "top identification after a write");
    ring_expect_error(4, 1'b1, 'h080, 'h0011);
    ring_expect(4, 'h080, TENANTS, "slice identification after a write");
    ring_expect_error(0, 1'b1, 'h000, 5);
    ring_expect_error(0, 1'b1, (3 << 4) | (COUNT_CHUNKS << 1) | 1, 5);
    ring_expect_error(0, 1'b0, (1 << 4) | (6 << 1), 0);
    ring_expect_error(0, 1'b0, (7 << 4) | (7 << 1) | 1, 0);
    ring_expect_error(0, 1'b0, 'h081, 0);
    ring_expect_error(0, 1'b0, 'h100, 0);
    ring_expect_error(0, 1'b0, 'h1fff, 0);
    ring_expect_error(2, 1'b0, TENANTS, 0);
    ring_expect_error(2, 1'b1, TENANTS, 1);
    ring_expect_error(2, 1'b0, 127, 0);
    ring_expect_error(2, 1'b0, 'h081, 0);
    ring_expect_error(8, 1'b1, 'h1000, 3);
    for (int hop = 0; hop <= SLICES; hop++) ring_expect_error(hop, 1'b0, 'h081, 'h5a00 | (hop << 4) | hop);

    // Weights: reset value, both ends of the tenant range, masking
    for (int k = 0; k < SLICES; k++) begin
      weight_expect(k, 0, WEIGHT_RESET);
      weight_expect(k, TENANTS - 1, WEIGHT_RESET);
      fields[k] = random_below(64);
      weight_write(k, (k * 7 + 1) % TENANTS, fields[k]);
    end
    for (int k = 0; k < SLICES; k++) begin
      weight_expect(k, (k * 7 + 1) % TENANTS, fields[k]);
      weight_expect(k, (k * 7 + 2) % TENANTS, WEIGHT_RESET);
    end
    weight_write(3, 9, 'hffc5);
    weight_expect(3, 9, 'h05);
    weight_write(3, 9, 'h3f);
    weight_expect(3, 9, 'h3f);
    weight_write(5, TENANTS - 1, 'h2a);
    weight_expect(5, TENANTS - 1, 'h2a);

    // Response held by ring_out_ready
    ring_access(1, 1'b0, 'h080, 0, status, data, 25);
    if (status != RING_OK || data != TENANTS) fail("held ring response lost or changed");

    // Weight field 0 written while the tenant's stream is ready
    egress_mode[1] = EGRESS_LOW;
    for (int n = 0; n < 8; n++) tags.push_back(issue_new(1, 5, n % 2, 63));
    for (int n = 0; n < 8; n++) tags.push_back(issue_new(1, 6, 0, 63));
    wait_sent();
    foreach (tags[i]) push_beat(tags[i]);
    wait_sent();
    wait_cycles(20);
    weight_write(1, 5, 0);
    weight_write(1, 6, 5);
    egress_mode[1] = EGRESS_HIGH;
    drain();
    weight_expect(1, 5, 0);

    // Counters after traffic, both halves, and the holding register
    traffic(600);
    traffic_flush();
    drain();
    compare_counters(8'h90, 1'b1);
    counter_read(4, COUNT_BEATS, value);
    ring_read(0, (2 << 4) | (COUNT_CHUNKS << 1), data);
    ring_read(0, (6 << 4) | (COUNT_RECORDS << 1), data);
    if (data != expected_count[6][COUNT_RECORDS][15:0]) fail("counter low half after another read");
    ring_read(0, (6 << 4) | (COUNT_RECORDS << 1) | 1, data);
    if (data != expected_count[6][COUNT_RECORDS][31:16]) fail("holding register holds another counter");

    // Every weight of slice 0: reset value, then a distinct value each
    for (int t = 0; t < TENANTS; t++) weight_expect(0, t, t == 1 ? fields[0] : WEIGHT_RESET);
    for (int t = 0; t < TENANTS; t++) weight_write(0, t, t ^ 'h3c);
    for (int t = 0; t < TENANTS; t++) weight_expect(0, t, t ^ 'h3c);
  endtask

  // ==========================================================================
  // ordering: same-cycle issue and egress cases
  // ==========================================================================

  // A record linked behind a stream head around the cycle its last chunk is
  // granted; the offset sweeps the link across the grant. With three slots
  // queued it also sweeps the link across the refill read of the advance.
  task automatic link_at_grant(int variant, int offset, int tenant);
    int slice;
    int first;
    int second;
    int third;
    int late;
    slice = (tenant + variant) % SLICES;
    first = issue_new(slice, tenant, 0, variant == 1 ? 31 : 7);
    if (variant >= 2) second = issue_new(slice, tenant, 0, 5);
    if (variant == 3) third = issue_new(slice, tenant, 0, 12);
    wait_sent();
    wait_cycles(16);
    if (variant >= 2) begin
      push_beat(second);
      if (variant == 3) push_beat(third);
      wait_sent();
      wait_cycles(12);
    end
    if (offset < 0) begin
      late = issue_new(slice, tenant, 0, 9);
      wait_cycles(-offset);
      push_beat(first);
    end else begin
      push_beat(first);
      wait_cycles(offset);
      late = issue_new(slice, tenant, 0, 9);
    end
    wait_sent();
    wait_cycles(20);
    push_beat(late);
    wait_idle(400);
  endtask

  // Every stream of every slice takes three slots, and every slot is a
  // head once. The beat of the second slot comes only once the first has
  // left, so the second waits as head behind a head advance, and the third
  // is found by a refill read.
  task automatic stream_sweep();
    int     first[$];
    int     second[$];
    int     third[$];
    int     tenant;
    int     slot;
    longint deadline;
    bit     waiting;

    for (int half = 0; half < 2; half++) begin
      first.delete();
      second.delete();
      third.delete();
      for (int j = 0; j < TENANTS; j++) begin
        tenant = half * (TENANTS / 2) + j / 2;
        slot   = half * 3 * TENANTS + 3 * j;
        for (int k = 0; k < SLICES; k++) begin
          issue_tag(make_tag(k, slot % SLOTS), tenant, j % 2, random_below(16));
          issue_tag(make_tag(k, (slot + 1) % SLOTS), tenant, j % 2, random_below(16));
          issue_tag(make_tag(k, (slot + 2) % SLOTS), tenant, j % 2, random_below(64));
          first.push_back(make_tag(k, slot % SLOTS));
          second.push_back(make_tag(k, (slot + 1) % SLOTS));
          third.push_back(make_tag(k, (slot + 2) % SLOTS));
        end
      end
      wait_sent();
      foreach (first[i]) begin
        push_beat(first[i]);
        push_beat(third[i]);
      end
      wait_sent();

      // Second beats once every first slot is released
      deadline = cycle + 2000;
      waiting  = 1'b1;
      while (waiting) begin
        @(cycle_done);
        waiting = 1'b0;
        foreach (first[i]) begin
          if (!issues[tag_issue[first[i]]].released) waiting = 1'b1;
        end
        if (cycle > deadline) fail("stream sweep: first slots not released");
      end
      foreach (second[i]) push_beat(second[i]);
      wait_idle(4000);
    end
  endtask

  // By the end of the sweep every stream has had its head captured in the
  // bypass register. Each slice must still meet the latency bound for a
  // waiting head that arrives among back-to-back beats, so every capture
  // has left the register free.
  task automatic bypass_after_sweep();
    int tags[$];
    int order[$];
    int head;
    int other;
    int latency;

    for (int k = 0; k < SLICES; k++) begin
      tags.delete();
      order.delete();
      head = issue_new(k, 2, 0, 63);
      for (int n = 0; n < 32; n++) tags.push_back(issue_new(k, 2, 0, 63));
      for (int n = 0; n < 8; n++) tags.push_back(issue_new(k, 4, n % 2, 63));
      other = issue_new(k, 3, 1, 63);
      wait_sent();
      for (int n = 32; n < 36; n++) push_beat(tags[n]);
      wait_sent();
      wait_cycles(4);
      for (int n = 0; n < 32; n++) order.push_back(n);
      for (int n = 36; n < 40; n++) order.push_back(n);
      shuffle(order);
      foreach (order[n]) begin
        if (n == 16) push_beat(other);
        push_beat(tags[order[n]]);
      end
      measure_latency(other, latency);
      if (latency > 12) fail($sformatf("slice %0d: latency %0d for a head among back-to-back beats", k, latency));
      wait_sent();
      push_beat(head);
      wait_idle(2000);
    end
  endtask

  task automatic test_ordering();
    int tags[$];
    int tag;
    int slot_five;
    int slot_nine;
    int slot_three;
    int tenant;

    // Two and three records to an empty stream back to back
    for (int n = 2; n <= 3; n++) begin
      tags.delete();
      for (int i = 0; i < n; i++) tags.push_back(issue_new(3, 17 + n, 1, 16 * i + 2));
      wait_sent();
      for (int i = n - 1; i >= 0; i--) push_beat(tags[i]);
      wait_idle(400);
      tags.delete();
      for (int i = 0; i < n; i++) tags.push_back(issue_new(4, 17 + n, 0, 0));
      wait_sent();
      foreach (tags[i]) push_beat(tags[i]);
      wait_idle(400);
    end

    // Beat at the earliest legal cycle and a few later, so its bank write
    // meets the link of its slot into an empty stream or behind a head
    for (int delay = 0; delay < 6; delay++) begin
      for (int behind = 0; behind < 2; behind++) begin
        int slice = (delay + behind) % SLICES;
        if (behind == 1) begin
          tag = issue_new(slice, 24 + delay, 1, 20);
          wait_sent();
          wait_cycles(12);
        end
        tags.delete();
        tags.push_back(issue_new(slice, 24 + delay, 1, 47));
        wait_cycles(delay);
        push_beat(tags[0]);
        if (behind == 1) begin
          wait_sent();
          wait_cycles(20);
          push_beat(tag);
        end
        wait_idle(400);
      end
    end

    // Link behind a head at the grant of its last chunk
    tenant = 0;
    for (int variant = 0; variant < 4; variant++) begin
      for (int offset = -6; offset <= 8; offset++) begin
        link_at_grant(variant, offset, tenant);
        tenant = (tenant + 1) % TENANTS;
      end
    end

    // One-chunk slots back to back in a lone stream, then in both streams
    tags.delete();
    for (int i = 0; i < 24; i++) tags.push_back(issue_new(3, 20, 0, i % 16));
    wait_sent();
    foreach (tags[i]) push_beat(tags[i]);
    wait_idle(800);
    tags.delete();
    for (int i = 0; i < 24; i++) tags.push_back(issue_new(3, 20, 0, 15));
    wait_sent();
    wait_cycles(10);
    foreach (tags[i]) push_beat(tags[i]);
    wait_idle(800);
    tags.delete();
    for (int i = 0; i < 32; i++) tags.push_back(issue_new(5, 21, i % 2, 0));
    wait_sent();
    foreach (tags[i]) push_beat(tags[i]);
    wait_idle(800);

    // Stale link entry: slots 5 and 9 were consecutive in one stream
    for (int variant = 0; variant < 3; variant++) begin
      slot_five  = make_tag(4, 5);
      slot_nine  = make_tag(4, 9);
      slot_three = make_tag(4, 3);
      issue_tag(slot_five, 30, 0, 63);
      issue_tag(slot_nine, 30, 0, 63);
      wait_sent();
      push_beat(slot_five);
      push_beat(slot_nine);
      wait_idle(400);
      wait_cycles(4);
      issue_tag(slot_nine, 2, 0, 47);
      issue_tag(slot_three, 1, 0, 63);
      issue_tag(slot_five, 1, 0, 31);
      wait_sent();
      wait_cycles(10);
      if (variant == 0) begin
        push_beat(slot_nine);
        push_beat(slot_five);
        wait_sent();
        wait_cycles(10);
        push_beat(slot_three);
      end else if (variant == 1) begin
        push_beat(slot_nine);
        wait_sent();
        wait_cycles(10);
        push_beat(slot_three);
        wait_sent();
        wait_cycles(30);
        push_beat(slot_five);
      end else begin
        push_beat(slot_three);
        wait_sent();
        wait_cycles(30);
        push_beat(slot_five);
        wait_sent();
        wait_cycles(30);
        push_beat(slot_nine);
      end
      wait_idle(600);

      // The stream takes a further slot after its stale-linked one
      tag = issue_new(4, 1, 0, 63);
      wait_sent();
      push_beat(tag);
      wait_idle(400);
    end

    stream_sweep();
    bypass_after_sweep();
    drain();
    compare_counters(8'h18);
  endtask

  // ==========================================================================
  // fairness: lone tenant at full rate, weight ratios
  // ==========================================================================

  task automatic fairness_check(int slice, int tenant, int weight, int weight_sum,
                                longint start_count, longint window);
    longint got;
    real    expected;
    got      = tenant_chunks(slice, tenant) - start_count;
    expected = real'(window) * real'(weight) / real'(weight_sum);
    note($sformatf("fairness slice %0d tenant %0d weight %0d: %0d chunks, %0.1f expected",
                   slice, tenant, weight, got, expected));
    if (real'(got) < expected - real'(weight) - 2.0 || real'(got) > expected + real'(weight) + 2.0) begin
      fail($sformatf("slice %0d tenant %0d share off its weight", slice, tenant));
    end
  endtask

  // Exact DWRR rounds on one slice, from its grant order. The first tenant
  // of the group has weight 1 and the last tenant alone has the highest
  // weight, so once the rounds repeat each chunk of the first tenant opens
  // a round in which every other tenant gets exactly its weight. The first
  // rounds are not held to this, because the deficits left from before
  // egress opens are not known. At most five chunks are granted while
  // egress is held, so no span between two chunks of the first tenant
  // holds more than two rounds and those five.
  function automatic void check_rounds(int slice, int tenant_list[$], int weight_list[$],
                                       int total_even[$], int total_odd[$]);
    int size = tenant_list.size();
    int weight_sum = 0;
    int first_exact;
    int member;
    int stream;
    int opened = -1;
    int exact  = 0;
    bit backlog;
    int count[$];
    int sent[$][2];
    int total[$][2];
    int previous_stream[$];

    for (int m = 0; m < size; m++) begin
      weight_sum += weight_list[m];
      count.push_back(0);
      sent.push_back('{0, 0});
      total.push_back('{total_even[m], total_odd[m]});
      previous_stream.push_back(-1);
    end
    first_exact = 2 * weight_sum + 8;

    for (int i = 0; i < round_tenants[slice].size(); i++) begin
      member = -1;
      for (int m = 0; m < size; m++) begin
        if (round_tenants[slice][i] == tenant_list[m]) member = m;
      end
      if (member < 0) begin
        fail($sformatf("round check: chunk %0d of slice %0d for tenant %0d outside the group", i, slice,
                       round_tenants[slice][i]));
      end
      stream = round_streams[slice][i];

      // Streams of a tenant alternate while both have backlog
      if (i >= first_exact && previous_stream[member] == stream && sent[member][0] < total[member][0] &&
          sent[member][1] < total[member][1]) begin
        fail($sformatf("round check: chunk %0d of slice %0d gives tenant %0d stream %0d twice running", i,
                       slice, tenant_list[member], stream));
      end
      previous_stream[member] = stream;
      sent[member][stream]++;
      if (member != 0) begin
        count[member]++;
        continue;
      end

      // A chunk of the first tenant closes a round
      if (opened >= 0) begin
        backlog = 1'b1;
        for (int m = 1; m < size; m++) begin
          if (sent[m][0] + sent[m][1] >= total[m][0] + total[m][1]) backlog = 1'b0;
        end
        for (int m = 1; m < size; m++) begin
          if (count[m] > 2 * weight_list[m] + 5) begin
            fail($sformatf("round check: slice %0d tenant %0d of weight %0d got %0d chunks in chunks %0d to %0d",
                           slice, tenant_list[m], weight_list[m], count[m], opened, i));
          end
          if (opened >= first_exact && backlog && count[m] != weight_list[m]) begin
            fail($sformatf("round check: slice %0d tenant %0d of weight %0d got %0d chunks in the round of chunks %0d to %0d",
                           slice, tenant_list[m], weight_list[m], count[m], opened, i));
          end
        end
        if (opened >= first_exact && backlog) exact++;
      end
      opened = i;
      for (int m = 0; m < size; m++) count[m] = 0;
    end
    note($sformatf("round check slice %0d: %0d chunks, %0d exact rounds", slice, round_tenants[slice].size(),
                   exact));
    if (exact < 4) fail($sformatf("round check: slice %0d has only %0d rounds with every tenant backlogged", slice,
                                  exact));
    round_record[slice] = 1'b0;
    round_tenants[slice].delete();
    round_streams[slice].delete();
  endfunction

  // Tenant 0 at weight 1 and the last tenant at weight 2, both streams
  // backlogged, four slices at a time so the releases stay within the two
  // lanes. The grant wraps from the last tenant to tenant 0 in every round,
  // and the streams of each tenant take turns.
  task automatic edge_tenant_rounds();
    int tags[$];
    int group_tenants[$] = '{0, TENANTS - 1};
    int group_weights[$] = '{1, 2};
    int group_even[$]    = '{16, 32};
    int group_odd[$]     = '{16, 32};

    for (int half = 0; half < 2; half++) begin
      tags.delete();
      for (int k = 4 * half; k < 4 * half + 4; k++) begin
        weight_write(k, 0, 0);
        weight_write(k, TENANTS - 1, 1);
        egress_mode[k]  = EGRESS_LOW;
        round_record[k] = 1'b1;
        for (int n = 0; n < 8; n++) tags.push_back(issue_new(k, 0, n % 2, 63));
        for (int n = 0; n < 16; n++) tags.push_back(issue_new(k, TENANTS - 1, n % 2, 63));
      end
      wait_sent();
      foreach (tags[i]) push_beat(tags[i]);
      wait_sent();
      wait_cycles(20);
      set_egress(EGRESS_HIGH);
      wait_idle(2000);
      for (int k = 4 * half; k < 4 * half + 4; k++) begin
        check_rounds(k, group_tenants, group_weights, group_even, group_odd);
      end
    end
  endtask

  task automatic test_fairness();
    int     tags[$];
    longint start_count;
    longint got;
    int     ratio_slices[3] = '{2, 3, 6};
    int     ratio_tenants[3][5] = '{'{5, 6, 14, 47, 7}, '{10, 11, -1, -1, -1}, '{30, 31, 32, 33, -1}};
    int     ratio_fields[3][5]  = '{'{0, 2, 1, 2, 7}, '{63, 1, 0, 0, 0}, '{3, 3, 3, 11, 0}};
    int     ratio_slots[3][5]   = '{'{10, 28, 20, 30, 72}, '{104, 8, 0, 0, 0}, '{20, 20, 20, 56, 0}};
    longint start_chunks[3][5];
    longint slice_before[3];
    int     weight_sum;
    int     window = 320;
    int     round_slices[2]      = '{0, 1};
    int     round_group[2][5]    = '{'{12, 29, 3, 9, 45}, '{36, 37, 39, 38, -1}};
    int     round_fields[2][5]   = '{'{0, 1, 2, 3, 4}, '{0, 1, 2, 3, 0}};
    int     round_slots[2][5]    = '{'{4, 8, 12, 16, 20}, '{4, 8, 12, 16, 0}};
    int     group_tenants[$];
    int     group_weights[$];
    int     group_even[$];
    int     group_odd[$];

    // Lone tenant at weight 1, one stream and then both
    for (int both = 0; both < 2; both++) begin
      weight_write(4, 20, 0);
      egress_mode[4] = EGRESS_LOW;
      tags.delete();
      for (int n = 0; n < 64; n++) tags.push_back(issue_new(4, 20, both ? n % 2 : 0, 63));
      wait_sent();
      foreach (tags[i]) push_beat(tags[i]);
      wait_sent();
      wait_cycles(20);
      egress_mode[4] = EGRESS_HIGH;
      wait_cycles(2);
      start_count = chunks_sent[4];
      wait_cycles(200);
      got = chunks_sent[4] - start_count;
      note($sformatf("lone tenant at weight 1 (%0d streams): %0d chunks in 200 cycles", both + 1, got));
      if (got < 196) fail("lone tenant at weight 1 below full rate");
      drain();
    end

    // Weight ratios, several slices at once
    set_egress(EGRESS_LOW);
    foreach (ratio_slices[s]) begin
      for (int t = 0; t < 5; t++) begin
        if (ratio_tenants[s][t] >= 0) weight_write(ratio_slices[s], ratio_tenants[s][t], ratio_fields[s][t]);
      end
    end
    tags.delete();

    // Slices 0 and 1 alongside, for exact rounds only
    foreach (round_slices[g]) begin
      round_record[round_slices[g]] = 1'b1;
      for (int t = 0; t < 5; t++) begin
        if (round_slots[g][t] == 0) continue;
        weight_write(round_slices[g], round_group[g][t], round_fields[g][t]);
        for (int n = 0; n < round_slots[g][t]; n++) begin
          tags.push_back(issue_new(round_slices[g], round_group[g][t], n % 2, 63));
        end
      end
    end
    round_record[ratio_slices[0]] = 1'b1;

    for (int n = 0; n < 104; n++) begin
      foreach (ratio_slices[s]) begin
        for (int t = 0; t < 5; t++) begin
          if (ratio_tenants[s][t] >= 0 && n < ratio_slots[s][t]) begin
            tags.push_back(issue_new(ratio_slices[s], ratio_tenants[s][t], n % 2, 63));
          end
        end
      end
    end
    wait_sent();
    foreach (tags[i]) push_beat(tags[i]);
    wait_sent();
    wait_cycles(20);
    set_egress(EGRESS_HIGH);
    wait_cycles(4);
    foreach (ratio_slices[s]) begin
      slice_before[s] = chunks_sent[ratio_slices[s]];
      for (int t = 0; t < 5; t++) begin
        if (ratio_tenants[s][t] >= 0) start_chunks[s][t] = tenant_chunks(ratio_slices[s], ratio_tenants[s][t]);
      end
    end
    wait_cycles(window);

    // Exact rounds, every slot holding four chunks
    foreach (round_slices[g]) begin
      group_tenants.delete();
      group_weights.delete();
      group_even.delete();
      group_odd.delete();
      for (int t = 0; t < 5; t++) begin
        if (round_slots[g][t] == 0) continue;
        group_tenants.push_back(round_group[g][t]);
        group_weights.push_back(round_fields[g][t] + 1);
        group_even.push_back(4 * ((round_slots[g][t] + 1) / 2));
        group_odd.push_back(4 * (round_slots[g][t] / 2));
      end
      check_rounds(round_slices[g], group_tenants, group_weights, group_even, group_odd);
    end
    group_tenants.delete();
    group_weights.delete();
    group_even.delete();
    group_odd.delete();
    for (int t = 0; t < 5; t++) begin
      group_tenants.push_back(ratio_tenants[0][t]);
      group_weights.push_back(ratio_fields[0][t] + 1);
      group_even.push_back(4 * ((ratio_slots[0][t] + 1) / 2));
      group_odd.push_back(4 * (ratio_slots[0][t] / 2));
    end
    check_rounds(ratio_slices[0], group_tenants, group_weights, group_even, group_odd);

    foreach (ratio_slices[s]) begin
      weight_sum = 0;
      for (int t = 0; t < 5; t++) begin
        if (ratio_tenants[s][t] >= 0) weight_sum += ratio_fields[s][t] + 1;
      end
      got = chunks_sent[ratio_slices[s]] - slice_before[s];
      if (got != window) fail($sformatf("slice %0d sent %0d chunks in %0d cycles with backlog",
                                        ratio_slices[s], got, window));
      for (int t = 0; t < 5; t++) begin
        if (ratio_tenants[s][t] >= 0) begin
          fairness_check(ratio_slices[s], ratio_tenants[s][t], ratio_fields[s][t] + 1, weight_sum,
                         start_chunks[s][t], window);
        end
      end
    end
    drain();
    edge_tenant_rounds();
    compare_counters(8'h4c);
  endtask

  // ==========================================================================
  // stream_turns: both streams of every tenant backlogged, in every slice
  // ==========================================================================

  // A tenant's turn flips on each of its grants, whichever stream takes it,
  // so while both of its streams are eligible the grant goes to the stream
  // named by the parity of the tenant's grants since reset. The record must
  // therefore hold every chunk of the slice since reset. Its first
  // EGRESS_DEPTH chunks were granted while beats still arrived, so they are
  // counted but not judged, and must all be lead slots on stream 0.
  function automatic void check_turns(int slice, int lead_tenant, int judged_min);
    int total  [TENANTS][2];
    int sent   [TENANTS][2];
    int grants [TENANTS];
    int judged [TENANTS];
    int tenant;
    int stream;
    int judged_sum = 0;

    for (int t = 0; t < TENANTS; t++) begin
      grants[t] = 0;
      judged[t] = 0;
      total[t]  = '{0, 0};
      sent[t]   = '{0, 0};
    end
    for (int i = 0; i < round_tenants[slice].size(); i++) begin
      total[round_tenants[slice][i]][round_streams[slice][i]]++;
    end

    for (int i = 0; i < round_tenants[slice].size(); i++) begin
      tenant = round_tenants[slice][i];
      stream = round_streams[slice][i];

      // Lead slots, granted while egress was held
      if (i < EGRESS_DEPTH) begin
        if (tenant != lead_tenant || stream != 0) begin
          fail($sformatf("testbench: chunk %0d of slice %0d is tenant %0d stream %0d, not a lead slot", i, slice,
                         tenant, stream));
        end
      end else if (sent[tenant][0] < total[tenant][0] && sent[tenant][1] < total[tenant][1]) begin
        if (stream != grants[tenant] % 2) begin
          fail($sformatf("stream turn: grant %0d of slice %0d tenant %0d went to stream %0d with both streams backlogged, expected stream %0d",
                         grants[tenant], slice, tenant, stream, grants[tenant] % 2));
        end
        judged[tenant]++;
      end
      grants[tenant]++;
      sent[tenant][stream]++;
    end

    for (int t = 0; t < TENANTS; t++) begin
      if (judged[t] < judged_min) begin
        fail($sformatf("stream turn: slice %0d tenant %0d had only %0d grants with both streams backlogged", slice,
                       t, judged[t]));
      end
      judged_sum += judged[t];
    end
    note($sformatf("turn check slice %0d: %0d chunks, %0d grants judged", slice, round_tenants[slice].size(),
                   judged_sum));
    round_record[slice] = 1'b0;
    round_tenants[slice].delete();
    round_streams[slice].delete();
  endfunction

  // Both streams of a tenant hold one slot of four chunks, so they reach
  // their last chunks together, and a missing release credit then holds the
  // whole tenant rather than one stream. Before their beats, five chunks of
  // one stream fill the held egress path, so every later grant finds all
  // heads arrived and no beat competing for a bank.
  task automatic test_stream_turns();
    int tags[$];
    int lead_tenant[SLICES];
    int lead_first [SLICES];
    int lead_second[SLICES];

    set_egress(EGRESS_LOW);
    for (int k = 0; k < SLICES; k++) round_record[k] = 1'b1;

    // Lead slots of four chunks and one chunk
    for (int k = 0; k < SLICES; k++) begin
      lead_tenant[k] = (5 * k + 11) % TENANTS;
      lead_first[k]  = issue_new(k, lead_tenant[k], 0, 63);
      lead_second[k] = issue_new(k, lead_tenant[k], 0, 15);
    end

    // One slot on each stream of every tenant
    for (int t = 0; t < TENANTS; t++) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < SLICES; k++) tags.push_back(issue_new(k, t, s, 63));
      end
    end
    wait_sent();

    // Lead beats, then the rest behind the held egress path
    for (int k = 0; k < SLICES; k++) push_beat(lead_first[k]);
    for (int k = 0; k < SLICES; k++) push_beat(lead_second[k]);
    wait_sent();
    wait_cycles(20);
    shuffle(tags);
    foreach (tags[i]) push_beat(tags[i]);
    wait_sent();
    wait_cycles(20);

    set_egress(EGRESS_HIGH);
    wait_idle(4000);

    // Seven grants of each tenant are judged, since the eighth finds one stream empty
    for (int k = 0; k < SLICES; k++) check_turns(k, lead_tenant[k], 7);
    compare_counters(8'h40);
  endtask

  // ==========================================================================
  // bursts: beats back to back into one slice, records into one slice
  // ==========================================================================

  task automatic test_bursts();
    int     tags[$];
    int     head;
    int     other;
    int     latency;
    longint start_count;
    longint offered;
    longint accepted;
    longint start;
    longint got;

    // Waiting head followed by five beats, then by sixty-three
    for (int run = 0; run < 2; run++) begin
      int slice = run == 0 ? 7 : 5;
      int count = run == 0 ? 5 : 63;
      tags.delete();
      head = issue_new(slice, 40 + run, 0, 63);
      for (int n = 0; n < count; n++) tags.push_back(issue_new(slice, 40 + run, n % 4 == 3, 63));
      wait_sent();
      wait_cycles(20);
      push_beat(head);
      foreach (tags[i]) push_beat(tags[i]);
      start_count = chunks_sent[slice];
      start  = cycle;
      measure_latency(head, latency);
      note($sformatf("head followed by %0d beats: latency %0d", count, latency));
      if (latency > 12) fail($sformatf("latency %0d with a burst behind the head", latency));
      wait_sent();
      got = chunks_sent[slice] - start_count;
      note($sformatf("slice %0d sent %0d chunks during the %0d-cycle burst", slice, got, cycle - start));
      wait_cycles(6);
      start_count = chunks_sent[slice];
      wait_cycles(32);
      got = chunks_sent[slice] - start_count;
      note($sformatf("slice %0d sent %0d chunks in 32 cycles after the burst", slice, got));
      if (run == 1 && got < 28) fail("egress slow to resume after a beat burst");
      wait_idle(2000);
    end

    // A beat every cycle, mostly for a stream whose head is missing, with
    // another tenant's head arriving in the middle
    tags.delete();
    head = issue_new(3, 42, 0, 63);
    for (int n = 0; n < 80; n++) tags.push_back(issue_new(3, 42, 0, random_below(64)));
    for (int n = 0; n < 20; n++) tags.push_back(issue_new(3, 44, n % 2, 63));
    other = issue_new(3, 43, 1, 63);
    wait_sent();
    for (int n = 80; n < 90; n++) push_beat(tags[n]);
    wait_sent();
    wait_cycles(4);
    begin
      int order[$];
      for (int n = 0; n < 80; n++) order.push_back(n);
      for (int n = 90; n < 100; n++) order.push_back(n);
      shuffle(order);
      for (int n = 0; n < order.size(); n++) begin
        if (n == 45) push_beat(other);
        push_beat(tags[order[n]]);
      end
    end
    measure_latency(other, latency);
    note($sformatf("head among back-to-back beats: latency %0d", latency));
    if (latency > 12) fail($sformatf("latency %0d for a head among back-to-back beats", latency));
    wait_sent();
    push_beat(head);
    wait_idle(3000);

    // Heads of eight tenants arriving back to back: each capture replaces
    // the one before, and the replaced heads read their own banks
    tags.delete();
    for (int t = 0; t < 8; t++) tags.push_back(issue_new(1, 10 + t, t % 2, 16 * (t % 4) + 9));
    for (int t = 0; t < 8; t++) tags.push_back(issue_new(1, 10 + t, t % 2, 63));
    wait_sent();
    wait_cycles(20);
    foreach (tags[i]) push_beat(tags[i]);
    wait_idle(1000);

    // Alternating tenants into one slice at one record per cycle
    tags.delete();
    offered  = records_offered;
    accepted = records_accepted;
    for (int n = 0; n < 160; n++) tags.push_back(issue_new(6, 45 + (n % 2), (n / 2) % 2, random_below(64)));
    wait_sent();
    offered  = records_offered - offered;
    accepted = records_accepted - accepted;
    note($sformatf("alternating tenants in one slice: %0d records on %0d offered cycles", accepted, offered));
    if (real'(accepted) < 0.45 * real'(offered)) fail("one slice links fewer than one record per two cycles");
    foreach (tags[i]) push_beat(tags[i]);
    wait_idle(3000);

    // Issue FIFO held by refill reads while records arrive every cycle
    egress_mode[2] = EGRESS_LOW;
    tags.delete();
    for (int n = 0; n < 12; n++) begin
      for (int t = 0; t < 8; t++) tags.push_back(issue_new(2, 20 + t, n % 2, random_below(16)));
    end
    wait_sent();
    foreach (tags[i]) push_beat(tags[i]);
    wait_sent();
    wait_cycles(20);
    tags.delete();
    offered  = records_offered;
    accepted = records_accepted;
    egress_mode[2] = EGRESS_HIGH;
    for (int n = 0; n < 60; n++) tags.push_back(issue_new(2, 30 + (n % 2), 0, 63));
    wait_sent();
    note($sformatf("records into a stalled slice: %0d on %0d offered cycles", records_accepted - accepted,
                   records_offered - offered));
    foreach (tags[i]) push_beat(tags[i]);
    drain();
    compare_counters(8'h44);
  endtask

  // ==========================================================================
  // random: mixed traffic, errors, modes and register writes
  // ==========================================================================

  task automatic random_modes();
    for (int k = 0; k < SLICES; k++) egress_mode[k] = random_below(4);
    egress_percent = 20 + random_below(80);
  endtask

  task automatic test_random();
    int status;
    int data;
    bit done = 1'b0;

    traffic_error_rate = 3;
    traffic_window     = 4 + random_below(40);
    traffic_pool_min   = 4 + random_below(24);
    fork
      begin
        for (int phase = 0; phase < 8; phase++) begin
          random_modes();
          traffic_tenant_base = random_below(TENANTS / 2);
          traffic_tenants     = 1 + random_below(TENANTS - traffic_tenant_base);
          traffic_max_length  = random_below(64);
          traffic_record_rate = 40 + random_below(61);
          traffic_beat_rate   = 40 + random_below(61);
          traffic_slices      = 8'(random_word()) | 8'(1 << random_below(8));
          traffic(500);
          if (seed % 2 == 0 && phase == 4) begin
            core_rst_n = 1'b0;
            wait_cycles(4 + random_below(12));
            core_rst_n = 1'b1;
            traffic_forget();
            wait_core_ready();
          end
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          int slice  = random_below(SLICES);
          int tenant = random_below(TENANTS);
          ring_access(slice + 1, 1'b1, tenant, random_below(64), status, data);
          if (status == RING_LOST) fail("ring access lost with no ring reset");
          repeat (20 + random_below(100)) @(negedge ring_clk);
          if (seed % 2 == 1 && ring_accesses == 10) begin
            ring_rst_n = 1'b0;
            repeat (8) @(negedge ring_clk);
            ring_rst_n = 1'b1;
          end
        end
      end
    join
    traffic_flush();
    drain();
    compare_counters(seed % 2 ? 8'h03 : 8'hc0);
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // Watchdog per run, about twice its length at the nominal core period
  function automatic longint test_cycle_limit(string name);
    case (name)
      "smoke":        return 6000;
      "workload":     return 16000;
      "core_reset":   return 30000;
      "ring_reset":   return 40000;
      "errors":       return 12000;
      "backpressure": return 20000;
      "registers":    return 80000;
      "ordering":     return 24000;
      "fairness":     return 24000;
      "bursts":       return 10000;
      "stream_turns": return 7000;
      "random":       return 16000;
      default:        return 20000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "smoke":        test_smoke();
      "workload":     test_workload();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "ordering":     test_ordering();
      "fairness":     test_fairness();
      "bursts":       test_bursts();
      "stream_turns": test_stream_turns();
      "random":       test_random();
      default:        fail({"unknown test ", name});
    endcase
  endtask
