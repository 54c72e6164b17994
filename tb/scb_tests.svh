// Ruian-SCB bench scenarios

  // ------------------------------------------------------------------
  // scenario tasks

  function automatic seen_t seen_of(int serial);
    int i;
    seen_t none;
    i = find_seen(serial);
    if (i < 0) begin
      bench_error($sformatf("job %0d never reached egress", serial));
      none = '{serial, -1, -1, -1, -1, -1, 1'b0, 1'b0, -1, -1};
      return none;
    end
    return seen[i];
  endfunction

  function automatic void expect_copy(int serial, int slot, int copies, string what);
    seen_t s;
    s = seen_of(serial);
    if (s.slot < 0)
      return;
    if ((slot >= 0 && s.slot != slot) || (copies >= 0 && s.copies != copies))
      bench_error($sformatf("%s: slot %0d copies %0d, expected slot %0d copies %0d",
                            what, s.slot, s.copies, slot, copies));
  endfunction

  // free every slot that can take feedback, with its current tag
  task automatic free_all_slots();
    wait_idle(4);
    for (int s = 0; s < 5; s++)
      if ((model.slot_state[s] == 1 || model.slot_state[s] == 2) && model.slot_header[s])
        schedule_feedback(now_edge() + 2 + s, 1, s, model.slot_tag[s], 0, 1);
    wait_idle(8);
  endtask

  task automatic send_pass(int serial);
    seen_t s;
    s = seen_of(serial);
    schedule_feedback(now_edge() + 2, 1, s.slot, s.tag, 0, 0);
  endtask

  // ------------------------------------------------------------------
  // sustained four-channel workload

  task automatic test_workload();
    int          lengths[5];
    bit          dcm[5];
    longint      base;
    longint      window_first;
    longint      window_last;
    longint      carried;
    int          full_edges;
    real         rate;
    logic [31:0] value;

    lengths = '{3888, 1944, 3883, 1939, 3885};
    dcm = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    start_up();
    configure(100, 200);

    // copy k of packet p goes to position p + 5k, and position g to channel g mod 4,
    // so four different slots are written at any time and repeats of one packet
    // start a quarter packet after its previous copy ends
    base = now_edge() + 16;
    for (int c = 0; c < 4; c++)
      for (int g = c; g < 20; g += 4) begin
        job_t j;
        int   p;
        int   copy;
        p = g % 5;
        copy = g / 5 + 1;
        j = new_job(p, lengths[p], p + 2, dcm[p], $urandom_range(40, 10));
        j.at_edge = (g < 4) ? base + (g * 486) / 4 : 0;
        j.chained = (g >= 4);
        j.llr_mode = (copy == 2) ? 1 : 0;
        j.result = (copy < 4 || p == 4) ? 2 : 1;
        j.delay = 1 + p;
        void'(push_job(c, j));
      end
    $display("[workload] 20 copies of 5 packets queued from cycle %0d", base);

    // register reads while the traffic runs
    fork
      begin
        while (!stimulus_idle()) begin
          repeat (60) @(negedge clk_fabric);
          reg_read(4 * $urandom_range('h12), value);
        end
      end
    join_none

    for (int step = 1; step <= 4; step++) begin
      wait_until_edge(base + step * 700);
      $display("[workload] cycle %0d: %0d beats in, %0d out", now_edge(), model.beats_in, model.beats_out);
    end
    wait_idle(20);

    // saturated window: every channel sends in every cycle
    window_first = -1;
    window_last = -1;
    full_edges = 0;
    foreach (ingress_beats_at[e])
      if (ingress_beats_at[e] == 4) begin
        if (window_first < 0)
          window_first = e;
        window_last = e;
        full_edges++;
      end
    carried = 0;
    for (longint e = window_first + 7; e <= window_last + 7; e++)
      if (egress_weight_at.exists(e))
        carried += egress_weight_at[e];
    rate = real'(carried) / real'(window_last - window_first + 1);
    if (full_edges != window_last - window_first + 1)
      bench_error($sformatf("workload window has %0d idle edges", window_last - window_first + 1 - full_edges));
    $display("[workload] saturated window edges %0d to %0d, %0d beats carried", window_first,
             window_last, carried);
    $display("FIGURE beats_per_cycle %0.3f", rate);
    $display("FIGURE max_latency_cycles %0d", model.max_latency);
    if (rate < 4.0)
      bench_error($sformatf("sustained rate %0.3f below 4.0 beats per cycle", rate));
    if (model.max_latency > 7)
      bench_error($sformatf("latency %0d above 7 cycles", model.max_latency));

    for (int s = 0; s < 5; s++)
      if (model.slot_state[s] != 0)
        bench_error($sformatf("slot %0d not free after the workload", s));
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // FIFO overflow: two long later copies, then first copies behind three

  task automatic test_overflow();
    int   depth;
    int   first_a;
    int   copy_a[2];
    int   first_b;
    int   copy_b[3];
    int   first_c[3];
    int   follow[3];
    int   first_d;
    int   copy_d[2];
    int   aborted;
    int   silent;
    int   pair[2];
    job_t behind;
    longint at;

    start_up();
    configure(400, 800);
    depth = model.fifo_depth;

    // two later copies longer than twice the FIFO: one completes, one is closed
    first_a = push_job(0, new_job(10, 8 * (4 * depth + 8), 1, 0, 16));
    wait_idle();
    at = now_edge() + 6;
    for (int c = 0; c < 2; c++) begin
      job_t j;
      j = new_job(10, 8 * (4 * depth + 8), 1, 0, 20 + 4 * c);
      j.at_edge = at;
      j.llr_mode = 1;
      copy_a[c] = push_job(c, j);
    end
    wait_idle();
    aborted = seen_of(copy_a[0]).aborted + seen_of(copy_a[1]).aborted;
    $display("[overflow] two later copies on slot %0d: %0d closed, %0d complete",
             seen_of(copy_a[0]).slot, aborted, 2 - aborted);
    if (aborted != 1)
      bench_error($sformatf("%0d of two overlapping later copies dropped, expected 1", aborted));

    // Sweep the length and start skew of two competing copies so that channel 0's
    // FIFO is full of its own copy's beats when its next copy starts. That copy
    // overflows on its first beat and must send nothing on egress.
    silent = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int   beats;
      int   skew;
      job_t j;
      int   follower;
      beats = 2 * depth + trial % 4;
      skew = 1 + trial / 4;
      free_all_slots();
      void'(push_job(2, new_job(200 + beats, 8 * beats, 2, 0, 16)));
      wait_idle();
      at = now_edge() + 6;
      for (int c = 0; c < 2; c++) begin
        j = new_job(200 + beats, 8 * beats, 2, 0, 18 + c);
        j.at_edge = at + ((c == 1) ? skew : 0);
        pair[c] = push_job(c, j);
      end
      j = new_job(300 + beats, 32, 9, 0, 16);
      j.chained = 1;
      follower = push_job(0, j);
      wait_idle();
      if (find_seen(follower) < 0)
        silent++;
      $display("[overflow] skew %0d, %0d beats: closed %0d %0d, next copy %s", skew, beats,
               seen_of(pair[0]).aborted, seen_of(pair[1]).aborted,
               find_seen(follower) < 0 ? "sent nothing" : (seen[find_seen(follower)].aborted ? "closed" : "complete"));
    end
    $display("[overflow] %0d copies dropped on their first beat, sending nothing", silent);
    if (silent == 0)
      bench_error("no copy overflowed on its first beat in the length sweep");

    // a third later copy joins two that compete, and the closed copies must still
    // end within the wait bound, before the next copy of their channel
    free_all_slots();
    first_a = push_job(3, new_job(17, 8 * 108 - 3, 3, 0, 16));
    wait_idle();
    at = now_edge() + 6;
    for (int c = 0; c < 3; c++) begin
      job_t j;
      j = new_job(17, 8 * 108 - 3, 3, 0, 10 + c);
      j.at_edge = at + 90 * (c / 2);
      void'(push_job(c, j));
    end
    behind = new_job(18, 8 * 108 - 3, 4, 0, 16);
    behind.chained = 1;
    void'(push_job(0, behind));
    wait_idle();
    free_all_slots();

    // three later copies of one slot, each followed by a first copy on its channel
    first_b = push_job(2, new_job(11, 8 * depth, 2, 0, 16));
    wait_idle();
    at = now_edge() + 6;
    for (int c = 0; c < 3; c++) begin
      job_t j;
      j = new_job(11, 8 * depth, 2, 0, 12 + c);
      j.at_edge = at;
      copy_b[c] = push_job(c, j);
      j = new_job(12 + c, 8 * 4 * depth - c, 5 + c, 0, 16);
      j.chained = 1;
      first_c[c] = push_job(c, j);
    end
    wait_idle();
    aborted = 0;
    for (int c = 0; c < 3; c++) begin
      if (!seen_of(copy_b[c]).complete)
        bench_error($sformatf("later copy on channel %0d dropped, expected its first copy to overflow", c));
      aborted += seen_of(first_c[c]).aborted;
    end
    $display("[overflow] three later copies complete, %0d first copies behind them dropped", aborted);
    if (aborted == 0)
      bench_error("no first copy dropped behind three later copies");

    // a dropped first copy retired its slot, so its repeat starts afresh
    for (int c = 0; c < 3; c++) begin
      job_t j;
      j = new_job(12 + c, 8 * 4 * depth - c, 5 + c, 0, 16);
      follow[c] = push_job(3, j);
    end
    wait_idle();
    for (int c = 0; c < 3; c++)
      expect_copy(follow[c], -1, seen_of(first_c[c]).aborted ? 1 : 2, "repeat of a first copy");
    free_all_slots();

    // two DCM later copies fill the bank pair exactly and never overflow
    first_d = push_job(3, new_job(16, 8 * 6 * depth, 9, 1, 16));
    wait_idle();
    at = now_edge() + 6;
    for (int c = 0; c < 2; c++) begin
      job_t j;
      j = new_job(16, 8 * 6 * depth, 9, 1, 30);
      j.at_edge = at + c;
      copy_d[c] = push_job(c, j);
    end
    wait_idle();
    for (int c = 0; c < 2; c++)
      if (!seen_of(copy_d[c]).complete)
        bench_error("a DCM later copy overflowed against another DCM copy");
    free_all_slots();

    // Two later copies of one length end together with beats still queued, and
    // the next copy on one of their channels overflows behind those beats. Its
    // closing beat then waits in the ring and reaches the head register from there.
    for (int c = 0; c < 4; c++) begin
      int closed = 0;
      for (int beats = 2 * depth - 3; beats <= 2 * depth - 1; beats++) begin
        int   pair_copy[2];
        int   next_copy;
        int   packet;
        job_t j;
        packet = 400 + 8 * c + beats;
        void'(push_job((c + 2) % 4, new_job(packet, 8 * beats, 6, 0, 16)));
        wait_idle();
        at = now_edge() + 6;
        for (int k = 0; k < 2; k++) begin
          j = new_job(packet, 8 * beats, 6, 0, 20 + k);
          j.at_edge = at;
          pair_copy[k] = push_job((c + k) % 4, j);
        end
        j = new_job(packet + 500, 8 * 3 * depth, 7, 0, 16);
        j.chained = 1;
        next_copy = push_job(c, j);
        wait_idle();
        if (find_seen(next_copy) >= 0 && seen[find_seen(next_copy)].aborted)
          closed++;
        $display("[overflow] channel %0d, %0d beats: pair closed %0d %0d, next copy %s", c, beats,
                 seen_of(pair_copy[0]).aborted, seen_of(pair_copy[1]).aborted,
                 find_seen(next_copy) < 0 ? "sent nothing" :
                 (seen[find_seen(next_copy)].aborted ? "closed" : "complete"));
        free_all_slots();
      end
      if (closed == 0)
        bench_error($sformatf("no copy on channel %0d closed behind the queued beats of the copy before it", c));
    end
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // all five slots held, then copies pass uncombined on slot 7

  task automatic test_noslot();
    int     same[2];
    int     fill[3];
    int     pass_through[2];
    int     behind[2];
    int     queued_pass;
    int     protocol;
    int     taken;
    longint at;
    job_t   j;

    start_up();
    configure(400, 800);

    // two first copies of one packet in one cycle take two slots
    at = now_edge() + 6;
    for (int c = 0; c < 2; c++) begin
      j = new_job(20, 200, 3, 0, 16);
      j.at_edge = at;
      same[c] = push_job(c, j);
    end
    for (int c = 0; c < 3; c++) begin
      j = new_job(21 + c, 120 + 40 * c, 4, c == 1, 20);
      j.at_edge = at + 1;
      fill[c] = push_job(c + 1, j);
    end
    wait_idle();
    expect_copy(same[0], 0, 1, "first of two first copies");
    expect_copy(same[1], 1, 1, "second of two first copies");

    // every slot held: two copies in one cycle pass on slot 7, and the
    // decoder's feedback for slot 7 is ignored
    at = now_edge() + 6;
    for (int c = 0; c < 2; c++) begin
      j = new_job(30 + c, 96 + 8 * c + c, 5, c == 0, 24);
      j.at_edge = at;
      j.result = 1;
      pass_through[c] = push_job(2 * c, j);
    end
    wait_idle();
    for (int c = 0; c < 2; c++)
      expect_copy(pass_through[c], 7, 1, "copy with no free slot");
    schedule_feedback(now_edge() + 2, 2, 7, 0, 0, 0);
    schedule_feedback(now_edge() + 3, 0, 6, 1, 5, 0);
    schedule_feedback(now_edge() + 4, 1, 5, 2, 0, 0);
    wait_idle();
    $display("[noslot] five slots held, slot 7 copies passed at cycle %0d", now_edge());

    // a slot 7 copy behind a contended copy leaves after the queued beats
    at = now_edge() + 6;
    for (int c = 0; c < 2; c++) begin
      j = new_job(21, 120, 4, 0, 18 + c);
      j.at_edge = at;
      behind[c] = push_job(3 * c, j);
    end
    j = new_job(33, 77, 6, 0, 16);
    j.chained = 1;
    queued_pass = push_job(0, j);
    wait_idle();
    expect_copy(queued_pass, 7, 1, "slot 7 copy behind queued beats");

    // ingress protocol: a second pending descriptor, length 0, beats without a copy
    j = new_job(34, 64, 7, 0, 16);
    j.lead = 12;
    j.extra_desc = 4;
    j.at_edge = now_edge() + 4;
    protocol = push_job(1, j);
    j = new_job(-1, 24, 0, 0, 0);
    j.no_desc = 1;
    void'(push_job(1, j));
    j = new_job(-1, 0, 1, 0, 16);
    void'(push_job(2, j));
    j = new_job(-1, 16, 0, 1, 0);
    j.no_desc = 1;
    j.at_edge = now_edge() + 8;
    void'(push_job(3, j));
    wait_idle();
    expect_copy(protocol, 7, 1, "copy with a second descriptor ignored");

    // a pass frees one slot, and the next packet takes it
    send_pass(fill[2]);
    wait_idle();
    taken = push_job(2, new_job(35, 40, 8, 0, 16));
    wait_idle();
    expect_copy(taken, seen_of(fill[2]).slot, 1, "packet after a pass");
    free_all_slots();
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // decoder feedback, false match, stale tags and aging

  task automatic test_feedback();
    int     four[4];
    int     after_four;
    int     repeat_q;
    int     first_r;
    int     false_r;
    int     again_r;
    int     early;
    int     slot;
    int     tag;
    int     aged[2];
    int     window[3];
    int     filling[2];
    longint at;
    job_t   j;

    start_up();
    configure(3, 6);

    // four copies and a decode fail free the slot for the next packet
    at = now_edge() + 6;
    for (int k = 0; k < 4; k++) begin
      j = new_job(40, 160, 1, 0, 8 + 8 * k);
      j.at_edge = at + 60 * k;
      j.result = (k == 3) ? 2 : 0;
      four[k] = push_job(k, j);
    end
    wait_idle();
    for (int k = 0; k < 4; k++)
      expect_copy(four[k], 0, k + 1, "copy of a four-copy packet");
    j = new_job(41, 72, 2, 1, 20);
    j.result = 2;
    after_four = push_job(1, j);
    wait_idle();
    expect_copy(after_four, 0, 1, "packet after a fourth-copy fail");

    // a fail with fewer copies keeps the slot for the next copy
    j = new_job(41, 72, 2, 1, 28);
    repeat_q = push_job(2, j);
    wait_idle();
    expect_copy(repeat_q, 0, 2, "copy after a fail");

    // a differing hash frees the slot and counts a false match
    first_r = push_job(2, new_job(42, 80, 7, 0, 16));
    wait_idle();
    false_r = push_job(3, new_job(43, 80, 7, 0, 16));
    wait_idle();
    expect_copy(false_r, seen_of(first_r).slot, 2, "copy of another packet with equal length and MCS");
    again_r = push_job(0, new_job(42, 80, 7, 0, 16));
    wait_idle();
    expect_copy(again_r, -1, 1, "copy after a false match");

    // stale feedback: wrong tag, free slot, reserved kind, slots 5 to 7
    slot = seen_of(repeat_q).slot;
    tag = seen_of(repeat_q).tag;
    schedule_feedback(now_edge() + 2, 1, slot, tag ^ 1, 0, 0);
    schedule_feedback(now_edge() + 3, 1, 4, 0, 0, 0);
    schedule_feedback(now_edge() + 4, 3, slot, tag, 0, 0);
    schedule_feedback(now_edge() + 5, 1, 5, tag, 0, 0);
    schedule_feedback(now_edge() + 6, 2, 6, tag, 0, 0);
    schedule_feedback(now_edge() + 7, 0, 7, tag, 99, 0);
    wait_idle();
    if (model.slot_state[slot] != 2)
      bench_error("stale feedback changed a held slot");

    // feedback before the allocation's first header is ignored
    j = new_job(44, 48, 3, 0, 16);
    j.lead = 30;
    j.hash_mode = 1;
    at = now_edge() + 4;
    j.at_edge = at;
    early = push_job(1, j);
    wait_until_edge(at + 8);
    schedule_feedback(now_edge() + 2, 1, model.newest_slot(1), model.newest_tag(1), 0, 0);
    wait_idle();
    if (model.slot_state[seen_of(early).slot] != 2)
      bench_error("a pass before the first header freed the slot");

    // a pass frees the slot
    send_pass(repeat_q);
    send_pass(early);
    wait_idle();
    free_all_slots();

    // aging: the timeout frees a held slot, so the next copy starts afresh
    aged[0] = push_job(1, new_job(45, 40, 4, 0, 16));
    wait_idle();
    wait_edges(80 * 6 + 120);
    aged[1] = push_job(1, new_job(45, 40, 4, 0, 20));
    wait_idle();
    expect_copy(aged[1], -1, 1, "copy after the aging timeout");
    free_all_slots();

    // the window closes before the timeout: a late copy takes a new slot,
    // and a copy soon after it combines with that one
    window[0] = push_job(2, new_job(46, 56, 5, 1, 16));
    wait_idle();
    wait_edges(260);
    window[1] = push_job(2, new_job(46, 56, 5, 1, 18));
    wait_idle();
    wait_edges(100);
    window[2] = push_job(3, new_job(46, 56, 5, 1, 22));
    wait_idle();
    expect_copy(window[1], -1, 1, "copy after the window closed");
    expect_copy(window[2], seen_of(window[1]).slot, 2, "copy inside the window");
    free_all_slots();

    // a filling slot ages too, and retires when its copy ends
    filling[0] = push_job(0, new_job(47, 3888, 6, 0, 16));
    wait_idle();
    filling[1] = push_job(0, new_job(47, 3888, 6, 0, 16));
    wait_idle();
    expect_copy(filling[1], -1, 1, "copy after a timeout while filling");
    free_all_slots();
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // sample domain reset alone, in mid-traffic

  task automatic traffic_burst(int packet, int length, logic [3:0] dcm = 4'b0100, int spacing = 1);
    for (int c = 0; c < 4; c++) begin
      job_t j;
      j = new_job(packet + c, length + 8 * c, c + 1, dcm[c], 16 + c);
      j.at_edge = now_edge() + 4 + spacing * c;
      j.result = 2;
      void'(push_job(c, j));
    end
  endtask

  task automatic check_window_in_use(int window_us, int packet);
    int first;
    int late;
    int soon;
    free_all_slots();
    first = push_job(0, new_job(packet, 88, 11, 0, 16));
    wait_idle();
    wait_edges(80 * (window_us + 1) + 8);
    late = push_job(1, new_job(packet, 88, 11, 0, 16));
    wait_idle();
    wait_edges(80 * (window_us - 2));
    soon = push_job(2, new_job(packet, 88, 11, 0, 16));
    wait_idle();
    expect_copy(late, -1, 1, $sformatf("copy %0d us after the first, window %0d us", window_us + 1, window_us));
    expect_copy(soon, seen_of(late).slot, 2, "copy inside the window");
    free_all_slots();
  endtask

  task automatic test_sample_reset();
    logic [31:0] value;
    logic [31:0] shadow_before;
    int          counts[3];
    int          first;
    int          ignored;
    int          discarded;
    job_t        j;

    start_up();

    // even number of configuration writes before the first reset
    reg_write('h008, 5);
    reg_write('h00c, 12);
    wait_config_idle();
    traffic_burst(50, 1600);
    wait_edges(120);
    repeat (30) @(negedge clk_fabric);
    reg_read('h040, shadow_before);
    $display("[sample_reset] reset in mid-traffic at cycle %0d, FIRST_COPIES %0d", now_edge(), shadow_before);

    fork
      sample_reset(1600.0);
      begin
        #500.0;
        reg_read('h004, value);
        if (value != 32'h2)
          bench_error($sformatf("STATUS 0x%0h in the sample reset, expected 0x2", value));
        reg_read('h040, value);
        if (value != shadow_before)
          bench_error($sformatf("FIRST_COPIES shadow %0d in the sample reset, expected %0d", value, shadow_before));
        reg_write('h00c, 14);
      end
    join

    // a descriptor while ing_ready is low is not taken; one in the first ready cycle is
    j = new_job(60, 64, 1, 0, 16);
    first = push_job(0, j);
    j = new_job(61, 64, 2, 0, 16);
    j.force_send = 1;
    j.at_edge = now_edge() + 3;
    ignored = push_job(1, j);
    j = new_job(-1, 16, 0, 0, 0);
    j.no_desc = 1;
    discarded = push_job(2, j);
    while (!ing_ready)
      @(negedge clk_sample);
    $display("[sample_reset] ing_ready at cycle %0d", now_edge() + 1);

    // late feedback from before the reset reaches the new allocation before its header
    wait_edges(4);
    schedule_feedback(now_edge() + 1, 1, 0, 1, 0, 0);
    wait_idle();
    expect_copy(first, 0, 1, "first copy after the reset");
    if (find_seen(ignored) >= 0)
      bench_error("descriptor sent while ing_ready was low reached egress");
    if (model.slot_state[0] != 2)
      bench_error("late feedback freed the new allocation");
    read_feedback_counters(counts);
    if (counts[0] != 1 || counts[2] != 0)
      bench_error($sformatf("late feedback after the reset: STALE %0d PASSES %0d, expected 1 and 0", counts[0], counts[2]));
    wait_config_idle();
    check_window_in_use(5, 62);
    free_all_slots();

    // odd number of writes before the second reset
    reg_write('h008, 4);
    reg_write('h00c, 20);
    reg_write('h00c, 21);
    wait_config_idle();

    // DCM copies started an even number of cycles apart leave egress together
    traffic_burst(70, 800, 4'hf, 2);
    wait_edges(90);
    sample_reset(900.0, 0, 1);
    $display("[sample_reset] reset with a DCM beat on every egress channel at cycle %0d", now_edge());
    while (!ing_ready)
      @(negedge clk_sample);
    wait_config_idle();
    check_window_in_use(4, 75);
    free_all_slots();

    // test mode takes the reset port past its synchronizer
    sample_reset(300.0, 1);
    while (!ing_ready)
      @(negedge clk_sample);
    wait_edges(4);
    @(negedge clk_sample);
    test_mode = 1'b0;
    wait_config_idle();
    traffic_burst(80, 200);
    free_all_slots();

    // A pulse in test mode that covers no clock edge must still empty every
    // pipeline stage, so no beat from before it reaches egress.
    traffic_burst(85, 400, 4'h0);
    wait_edges(30);
    @(negedge clk_sample);
    test_mode = 1'b1;
    sample_reset_pulse(3.0);
    $display("[sample_reset] 3 ns reset pulse in test mode at cycle %0d", now_edge());
    while (!ing_ready)
      @(negedge clk_sample);
    wait_edges(4);
    @(negedge clk_sample);
    test_mode = 1'b0;
    wait_config_idle();
    traffic_burst(86, 200);
    wait_idle();
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // fabric domain reset alone, in mid-traffic

  task automatic test_fabric_reset();
    ahb_t        list[$];
    logic [31:0] results[$];
    int          first;
    int          repeat_copy;

    start_up();
    configure(5, 12);

    // even number of writes, reset while every channel sends
    traffic_burst(90, 2400);
    wait_edges(150);
    $display("[fabric_reset] reset in mid-traffic at cycle %0d", now_edge());
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    repeat (12) @(negedge clk_fabric);
    list.push_back(ahb_item(0, 'h004, 0));
    list.push_back(ahb_item(0, 'h000, 0));
    list.push_back(ahb_item(0, 'h008, 0));
    ahb_run(list, results, 1);
    if (results[0] != 32'h2 || results[1] != 32'h5343_4231 || results[2] != 32'h200)
      bench_error($sformatf("reads after the fabric reset: 0x%0h 0x%0h 0x%0h", results[0], results[1], results[2]));
    wait_idle();
    wait_config_idle();

    // the sample side now runs on the reset values
    first = push_job(0, new_job(91, 88, 12, 0, 16));
    wait_idle();
    wait_edges(80 * 7);
    repeat_copy = push_job(1, new_job(91, 88, 12, 0, 16));
    wait_idle();
    expect_copy(repeat_copy, seen_of(first).slot, 2, "copy 7 us later with the reset window");
    free_all_slots();

    // odd number of writes, then a write in the first cycle after the release
    reg_write('h008, 5);
    wait_config_idle();
    traffic_burst(95, 1200);
    wait_edges(60);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    repeat (7) @(negedge clk_fabric);
    list.delete();
    list.push_back(ahb_item(1, 'h008, 4));
    list.push_back(ahb_item(0, 'h008, 0));
    list.push_back(ahb_item(1, 'h00c, 20));
    ahb_run(list, results, 1);
    if (results[1] != 32'h4)
      bench_error($sformatf("WINDOW 0x%0h after a write in the first cycle after the fabric reset", results[1]));
    wait_idle();
    wait_config_idle();
    check_window_in_use(4, 98);
    free_all_slots();
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // register map, byte lanes and back-to-back configuration writes

  task automatic test_registers();
    ahb_t        list[$];
    logic [31:0] results[$];
    logic [31:0] value;
    ahb_t        t;
    int          first;
    int          copy;
    int          read_only[14];

    read_only = '{'h000, 'h004, 'h010, 'h014, 'h018, 'h01c, 'h020, 'h030, 'h040, 'h048, 'h04c, 'h050,
                  'h400, 'hffc};
    start_up(1);
    wait_config_idle();
    read_all_registers();

    // the reset values apply in the sample domain: a copy 7 us later combines
    first = push_job(0, new_job(99, 120, 2, 0, 16));
    wait_idle();
    wait_edges(80 * 7);
    copy = push_job(1, new_job(99, 120, 2, 0, 16));
    wait_idle();
    expect_copy(copy, seen_of(first).slot, 2, "copy 7 us later with the reset window");
    free_all_slots();

    // byte and halfword lanes of WINDOW and TIMEOUT
    list.push_back(ahb_item(1, 'h008, 32'h0000_0034, 0));
    list.push_back(ahb_item(1, 'h009, 32'h0000_1200, 0));
    list.push_back(ahb_item(1, 'h00a, 32'h0077_0000, 0));
    list.push_back(ahb_item(1, 'h00b, 32'h6600_0000, 0));
    list.push_back(ahb_item(0, 'h008, 0));
    list.push_back(ahb_item(1, 'h00e, 32'h5555_0000, 1));
    list.push_back(ahb_item(1, 'h00c, 32'h0000_0456, 1));
    list.push_back(ahb_item(0, 'h00d, 0, 0));
    list.push_back(ahb_item(0, 'h004, 0));
    ahb_run(list, results);
    if (results[4] != 32'h1234 || results[7] != 32'h456)
      bench_error($sformatf("byte lanes: WINDOW 0x%0h TIMEOUT 0x%0h", results[4], results[7]));
    list.delete();
    list.push_back(ahb_item(1, 'h008, 32'habcd_0020));
    list.push_back(ahb_item(1, 'h00c, 32'hffff_0040));
    list.push_back(ahb_item(0, 'h00a, 0, 1));
    list.push_back(ahb_item(0, 'h00f, 0, 0));
    ahb_run(list, results);
    if (results[2] != 32'h20 || results[3] != 32'h40)
      bench_error($sformatf("upper bits written: WINDOW 0x%0h TIMEOUT 0x%0h", results[2], results[3]));

    // read-only and unmapped writes are ignored
    list.delete();
    foreach (read_only[i]) begin
      list.push_back(ahb_item(1, read_only[i], 32'hffff_ffff));
      list.push_back(ahb_item(0, read_only[i], 0));
    end
    ahb_run(list, results);

    // transfers that must not be taken
    list.delete();
    t = ahb_item(1, 'h008, 32'h77);
    t.trans = 0;
    list.push_back(t);
    t.trans = 1;
    list.push_back(t);
    t.trans = 2;
    t.select = 0;
    list.push_back(t);
    t.select = 1;
    t.ready = 0;
    list.push_back(t);
    t = ahb_item(0, 'h008, 0);
    t.trans = 3;
    list.push_back(t);
    t = ahb_item(1, 'h008, 32'h0000_0030);
    t.trans = 3;
    list.push_back(t);
    list.push_back(ahb_item(0, 'h008, 0));
    ahb_run(list, results);
    if (results[4] != 32'h20 || results[6] != 32'h30)
      bench_error($sformatf("transfers not taken changed WINDOW: 0x%0h 0x%0h", results[4], results[6]));

    // a read right after a write sees the new value, and STATUS shows the crossing busy
    list.delete();
    list.push_back(ahb_item(1, 'h00c, 100));
    list.push_back(ahb_item(0, 'h00c, 0));
    list.push_back(ahb_item(1, 'h008, 2));
    list.push_back(ahb_item(0, 'h004, 0));
    list.push_back(ahb_item(1, 'h008, 40));
    list.push_back(ahb_item(0, 'h008, 0));
    ahb_run(list, results);
    if (results[1] != 100 || results[5] != 40)
      bench_error($sformatf("write then read: TIMEOUT %0d WINDOW %0d", results[1], results[5]));
    if (results[3] != 32'h3)
      bench_error($sformatf("STATUS 0x%0h right after a configuration write, expected 0x3", results[3]));
    wait_config_idle();

    // the last of back-to-back writes is used: a copy 10 us later matches
    first = push_job(0, new_job(100, 120, 3, 0, 16));
    wait_idle();
    wait_edges(800);
    copy = push_job(1, new_job(100, 120, 3, 0, 16));
    wait_idle();
    expect_copy(copy, seen_of(first).slot, 2, "copy 10 us later, window 40 us");
    free_all_slots();

    list.delete();
    list.push_back(ahb_item(1, 'h008, 40));
    list.push_back(ahb_item(1, 'h008, 2));
    ahb_run(list, results);
    wait_config_idle();
    first = push_job(2, new_job(101, 120, 3, 0, 16));
    wait_idle();
    wait_edges(240);
    copy = push_job(3, new_job(101, 120, 3, 0, 16));
    wait_idle();
    expect_copy(copy, -1, 1, "copy 3 us later, window 2 us");
    free_all_slots();

    // a window of 0 disables matching
    reg_write('h008, 0);
    wait_config_idle();
    first = push_job(0, new_job(102, 64, 4, 1, 16));
    wait_idle();
    copy = push_job(1, new_job(102, 64, 4, 1, 16));
    wait_idle();
    expect_copy(copy, -1, 1, "copy with a window of 0");
    free_all_slots();
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // a slot freed while copies still write it

  task automatic test_retire();
    int     depth;
    int     first;
    int     matched;
    int     other;
    int     later;
    int     copy_q[2];
    int     tail[2];
    int     newcomer;
    int     taker;
    int     held;
    longint at;
    longint last_beat;
    job_t   j;

    start_up();
    configure(50, 100);
    depth = model.fifo_depth;

    // a pass between a match and the copy's first beat retires the slot
    first = push_job(0, new_job(110, 64, 1, 0, 16));
    wait_idle();
    at = now_edge() + 4;
    j = new_job(110, 64, 1, 0, 16);
    j.at_edge = at;
    j.lead = 20;
    matched = push_job(1, j);
    schedule_feedback(at + 2, 1, 0, seen_of(first).tag, 0, 0);
    j = new_job(111, 40, 2, 0, 16);
    j.at_edge = at + 6;
    other = push_job(2, j);
    wait_idle();
    expect_copy(matched, 0, 2, "copy matched before the pass");
    expect_copy(other, 1, 1, "packet while the slot retires");
    later = push_job(3, new_job(112, 40, 3, 0, 16));
    wait_idle();
    expect_copy(later, 0, 1, "packet after the copy ends");
    free_all_slots();

    // a writer ending and a descriptor in one cycle: the descriptor sees the end
    at = now_edge() + 4;
    j = new_job(113, 80, 4, 0, 16);
    j.at_edge = at;
    first = push_job(0, j);
    last_beat = at + 10;
    j = new_job(113, 80, 4, 0, 16);
    j.at_edge = last_beat + 6;
    copy_q[0] = push_job(1, j);
    wait_idle();
    expect_copy(copy_q[0], -1, 1, "copy decided the cycle before the first copy's writer ends");
    free_all_slots();
    at = now_edge() + 4;
    j = new_job(114, 80, 5, 0, 16);
    j.at_edge = at;
    first = push_job(0, j);
    last_beat = at + 10;
    j = new_job(114, 80, 5, 0, 16);
    j.at_edge = last_beat + 7;
    copy_q[1] = push_job(1, j);
    wait_idle();
    expect_copy(copy_q[1], seen_of(first).slot, 2, "copy decided in the cycle the first copy's writer ends");
    free_all_slots();

    // a descriptor sampled with a pass misses it, and one a cycle later takes the freed slot
    held = push_job(0, new_job(115, 64, 6, 0, 16));
    wait_idle();
    at = now_edge() + 4;
    schedule_feedback(at, 1, seen_of(held).slot, seen_of(held).tag, 0, 0);
    j = new_job(116, 64, 7, 0, 16);
    j.at_edge = at;
    other = push_job(1, j);
    j = new_job(116, 64, 7, 0, 16);
    j.at_edge = at + 1;
    taker = push_job(2, j);
    wait_idle();
    expect_copy(other, seen_of(held).slot + 1, 1, "packet sampled with a pass");
    expect_copy(taker, seen_of(held).slot, 1, "packet sampled a cycle after a pass");
    free_all_slots();

    // The tail of two contended copies is still queued when their slot is freed.
    // Run it in every slot, with the slots below held by one-beat packets.
    for (int target = 0; target < 5; target++) begin
      for (int s = 0; s < target; s++)
        void'(push_job(3, new_job(150 + s, 1 + s, 11, 0, 16)));
      wait_idle();
      first = push_job(2, new_job(117, 8 * (depth + 2), 8, 0, 16));
      wait_idle();
      at = now_edge() + 4;
      for (int c = 0; c < 2; c++) begin
        j = new_job(117, 8 * (depth + 2), 8, 0, 20 + c);
        j.at_edge = at;
        tail[c] = push_job(c, j);
      end
      last_beat = at + depth + 2;
      schedule_feedback(last_beat + 1, 1, seen_of(first).slot, seen_of(first).tag, 0, 0);
      j = new_job(118, 40, 9, 0, 16);
      j.at_edge = last_beat + 3;
      newcomer = push_job(3, j);
      wait_idle();
      expect_copy(first, target, 1, "first copy of the contended packet");
      for (int c = 0; c < 2; c++)
        if (!seen_of(tail[c]).complete)
          bench_error($sformatf("contended copy on channel %0d dropped", c));
      if (seen_of(newcomer).slot == seen_of(first).slot)
        bench_error("a packet took a slot whose copies still wrote it");
      taker = push_job(3, new_job(119, 40, 10, 0, 16));
      wait_idle();
      expect_copy(taker, seen_of(first).slot, 1, "packet after the tail was written");
      $display("[retire] slot %0d retired behind two writers, newcomer on slot %0d", target,
               seen_of(newcomer).slot);
      free_all_slots();
    end
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // RMW forwarding: later copies of one slot that read an address in flight

  function automatic job_t flat_job(int packet, int length, int value, longint at_edge);
    job_t j;
    j = new_job(packet, length, 0, 0, 16);
    j.llr_mode = 3;
    j.llr_value = value;
    j.at_edge = at_edge;
    return j;
  endfunction

  // read STALE, TIMEOUTS and PASSES once the shadows have settled
  task automatic read_feedback_counters(output int values[3]);
    logic [31:0] value;
    repeat (24) @(negedge clk_fabric);
    reg_read('h038, value);
    values[0] = int'(value);
    reg_read('h03c, value);
    values[1] = int'(value);
    reg_read('h048, value);
    values[2] = int'(value);
  endtask

  // first copy on channel 0 at cycle 0, later copies from the offsets given
  task automatic forwarding_case(string name, int packet, int offsets[4], int values[4], int want,
                                 int fifth_offset = -1);
    int     serials[4];
    int     fifth;
    int     later;
    longint base;
    base = now_edge() + 8;
    for (int c = 0; c < 4; c++) begin
      serials[c] = -1;
      if (offsets[c] >= 0)
        serials[c] = push_job(c, flat_job(packet, 16, values[c], base + offsets[c]));
    end
    fifth = -1;
    if (fifth_offset >= 0)
      fifth = push_job(0, flat_job(packet, 16, 1, base + fifth_offset));
    wait_idle();
    if (fifth >= 0)
      expect_copy(fifth, seen_of(serials[0]).slot + 1, 1, {name, ": fifth copy"});
    later = 0;
    for (int c = 1; c < 4; c++)
      if (serials[c] >= 0) begin
        later++;
        expect_copy(serials[c], seen_of(serials[0]).slot, -1, {name, ": later copy"});
      end

    // the copy that leaves last at each address carries every add
    for (int beat = 0; beat < 2; beat++) begin
      longint last_cycle;
      int     last_value;
      last_cycle = -1;
      last_value = 0;
      for (int c = 1; c < 4; c++) begin
        longint key;
        key = longint'(serials[c]) * 4096 + beat;
        if (serials[c] >= 0 && egress_cycle.exists(key) && egress_cycle[key] > last_cycle) begin
          last_cycle = egress_cycle[key];
          last_value = egress_lane0[key];
        end
      end
      if (last_value != want)
        bench_error($sformatf("%s: address %0d leaves egress last with %0d, expected %0d", name, beat,
                              last_value, want));
    end
    $display("[forwarding] %s: %0d later copies combined to %0d", name, later, want);
    free_all_slots();
  endtask

  task automatic test_forwarding();
    int offsets[4];
    int values[4];

    start_up();

    // three later copies: E5 and E6 both hold the address that E4 reads
    offsets = '{0, 20, 20, 20};
    values = '{10, 20, 30, 31};
    forwarding_case("three later copies", 120, offsets, values, 91, 40);

    // later copies decided one and two cycles apart, each seeing the match before
    // it, in every slot with the slots below held by one-beat packets
    offsets = '{0, 20, 21, 22};
    forwarding_case("descriptors a cycle apart", 124, offsets, values, 91, 23);
    for (int target = 1; target < 5; target++) begin
      for (int slot = 0; slot < target; slot++)
        void'(push_job(3, new_job(150 + slot, 1 + slot, 11, 0, 16)));
      wait_idle();
      forwarding_case($sformatf("descriptors a cycle apart in slot %0d", target), 124, offsets, values, 91);
    end
    offsets = '{0, 20, 22, 24};
    forwarding_case("descriptors two cycles apart", 125, offsets, values, 91);

    // two later copies one grant apart, forwarded from E5
    offsets = '{0, 20, 20, -1};
    values = '{10, 20, 30, 0};
    forwarding_case("forward from E5", 121, offsets, values, 60);

    // channel 2 one cycle late, so the beats of one address launch two cycles apart
    offsets = '{0, 20, 21, -1};
    forwarding_case("forward from E6", 122, offsets, values, 60);

    // the same with saturation and negative values on every channel
    offsets = '{0, 20, 21, 21};
    values = '{-31, -31, -31, 25};
    forwarding_case("negative values", 123, offsets, values, -68);

    // four later copies in one cycle: the slot takes three and the fourth starts afresh
    begin
      int     serials[4];
      int     extra;
      longint base;
      base = now_edge() + 8;
      extra = push_job(0, flat_job(126, 16, 3, base));
      for (int c = 0; c < 4; c++)
        serials[c] = push_job(c, flat_job(126, 16, 4 + c, base + 20));
      wait_idle();
      for (int c = 0; c < 3; c++)
        expect_copy(serials[c], seen_of(extra).slot, c + 2, "one of four later copies in one cycle");
      expect_copy(serials[3], seen_of(extra).slot + 1, 1, "fourth later copy in one cycle");
      $display("[forwarding] four later copies in one cycle: three combined, one started afresh");
      free_all_slots();
    end
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // slot protocol cases: header before the writer end, tag wrap, late feedback

  task automatic test_protocol();
    int     counts_before[3];
    int     counts_after[3];
    int     stale;
    int     passes;
    longint base;
    int     first;
    int     second;
    int     newcomer;
    int     slot;
    int     tag;
    int     wrap[5];
    job_t   j;

    start_up();

    // A one-beat copy 2 ends as a writer at egress, after its header. Its slot
    // is retired by a pass, and channel 2 sweeps its descriptor over the cycles
    // around the writer end; the pass for the next tag is stale in every case.
    for (int offset = 25; offset <= 28; offset++) begin
      read_feedback_counters(counts_before);
      base = now_edge() + 8;
      first = push_job(0, flat_job(130, 8, 10, base));
      j = flat_job(130, 8, 10, base + 20);
      j.hash_mode = 0;
      second = push_job(1, j);
      j = flat_job(131 + offset, 16, 5, base + offset);
      j.lead = 40 - offset;
      j.hash_mode = 0;
      newcomer = push_job(2, j);
      wait_until_edge(base + 10);
      slot = seen_of(first).slot;
      tag = seen_of(first).tag;
      schedule_feedback(base + 24, 1, slot, tag, 0, 0);
      schedule_feedback(base + 30, 1, slot, (tag + 1) % 4, 0, 0);
      wait_idle();
      expect_copy(second, slot, 2, "one-beat later copy");
      expect_copy(newcomer, offset < 28 ? slot + 1 : slot, 1,
                  $sformatf("packet sampled %0d cycles after the later copy's descriptor", offset - 20));
      read_feedback_counters(counts_after);
      stale = (counts_after[0] - counts_before[0]) & 'hffff;
      passes = (counts_after[2] - counts_before[2]) & 'hffff;
      if (stale != 1 || passes != 1)
        bench_error($sformatf("descriptor at cycle %0d: STALE +%0d PASSES +%0d, expected +1 +1", offset,
                              stale, passes));
      $display("[protocol] descriptor at cycle %0d took slot %0d, pass for the next tag ignored", offset,
               seen_of(newcomer).slot);
      free_all_slots();
    end

    // The tag wraps after four allocations. A pass held back that long acts on
    // the fourth packet after it, and the same pass sent in time is stale.
    configure(1, 2);
    for (int late = 1; late >= 0; late--) begin
      read_feedback_counters(counts_before);
      base = now_edge() + 8;
      j = flat_job(140, 8, 7, base);
      j.hash_mode = 0;
      wrap[0] = push_job(0, j);
      for (int k = 1; k <= (late ? 4 : 1); k++) begin
        j = flat_job(140 + k, 8, 7, base + 200 + 100 * k);
        j.hash_mode = 0;
        wrap[k] = push_job(0, j);
      end
      wait_until_edge(base + 12);
      slot = seen_of(wrap[0]).slot;
      tag = seen_of(wrap[0]).tag;
      for (int k = 1; k <= (late ? 3 : 1); k++)
        schedule_feedback(base + 220 + 100 * k, 1, slot, (tag + k) % 4, 0, 0);
      schedule_feedback(late ? base + 620 : base + 312, 1, slot, tag, 0, 0);
      wait_idle();
      for (int k = 1; k <= (late ? 4 : 1); k++)
        expect_copy(wrap[k], slot, 1, "packet after the slot was freed");
      read_feedback_counters(counts_after);
      stale = (counts_after[0] - counts_before[0]) & 'hffff;
      passes = (counts_after[2] - counts_before[2]) & 'hffff;
      if (late) begin
        if (seen_of(wrap[4]).tag != tag)
          bench_error($sformatf("fifth allocation has tag %0d, expected the first's tag %0d",
                                seen_of(wrap[4]).tag, tag));
        if (passes != 4 || stale != 0)
          bench_error($sformatf("late pass after the tag wrapped: PASSES +%0d STALE +%0d, expected +4 +0",
                                passes, stale));
      end else if (stale != 1 || passes != 1) begin
        bench_error($sformatf("pass for an older tag: STALE +%0d PASSES +%0d, expected +1 +1", stale, passes));
      end
      if (((counts_after[1] - counts_before[1]) & 'hffff) != 1)
        bench_error($sformatf("TIMEOUTS +%0d, expected the first packet alone to time out",
                              (counts_after[1] - counts_before[1]) & 'hffff));
      $display("[protocol] %s pass for tag %0d: PASSES +%0d STALE +%0d", late ? string'("late") : string'("timely"), tag,
               passes, stale);
      wait_edges(400);
      free_all_slots();
    end
    configure(100, 200);
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // seeded random traffic at lower rates

  task automatic random_traffic(input longint stop_at, ref int live[$], ref int live_length[int],
                                ref int live_mcs[int], ref bit live_dcm[int], ref int packets,
                                input int lengths[6]);
    while (now_edge() < stop_at) begin
      int c;
      wait_edges($urandom_range(30, 1));
      c = $urandom_range(3);
      if (busy[c] || jobs[c].size() > 1)
        continue;
      if (live.size() > 0 && $urandom_range(99) < 45) begin
        int p;
        int count;
        p = live[$urandom_range(live.size() - 1)];
        count = ($urandom_range(99) < 20) ? $urandom_range(3, 2) : 1;
        for (int k = 0; k < count; k++) begin
          int   channel;
          job_t j;
          channel = (c + k) % 4;
          j = new_job(p, live_length[p], live_mcs[p], live_dcm[p], $urandom_range(63));
          j.guarded = 1;
          j.at_edge = now_edge() + 2;
          j.idle_pct = (count > 1) ? 0 : $urandom_range(3) * 10;
          j.llr_mode = $urandom_range(2);
          j.hash_mode = ($urandom_range(9) == 0) ? 2 : 1;
          j.result = $urandom_range(2);
          j.delay = $urandom_range(20, 1);
          if (!(busy[channel] || jobs[channel].size() > 1))
            void'(push_job(channel, j));
        end
      end else begin
        job_t j;
        int   p;
        p = 1000 + packets++;
        live.push_back(p);
        if (live.size() > 8)
          void'(live.pop_front());
        live_length[p] = ($urandom_range(9) == 0) ? 3888 : lengths[$urandom_range(5)];
        if (live_length[p] > 1200 && $urandom_range(2) != 0)
          live_length[p] = lengths[$urandom_range(1)];
        live_mcs[p] = $urandom_range(2);
        live_dcm[p] = ($urandom_range(9) < 3);
        j = new_job(p, live_length[p], live_mcs[p], live_dcm[p], $urandom_range(63));
        j.guarded = 1;
        j.chained = ($urandom_range(3) == 0);
        j.idle_pct = $urandom_range(4) * 10;
        j.llr_mode = $urandom_range(2);
        j.hash_mode = ($urandom_range(9) == 0) ? 2 : 1;
        j.result = $urandom_range(2);
        j.delay = $urandom_range(20, 1);
        void'(push_job(c, j));
      end
    end
  endtask

  task automatic test_random();
    int          lengths[6];
    int          window_us;
    int          packets = 0;
    int          live[$];
    int          live_length[int];
    int          live_mcs[int];
    bit          live_dcm[int];
    int          reset_phase;
    bit          reading = 1;
    logic [31:0] value;

    window_us = 3 + seed % 2;
    for (int i = 0; i < 6; i++)
      lengths[i] = $urandom_range(3888, 1);
    lengths[0] = $urandom_range(24, 1);
    lengths[1] = 8 * $urandom_range(40, 3);
    reset_phase = $urandom_range(2);
    start_up();
    configure(window_us, 2 * window_us + 1);

    // register reads and decoder noise run beside the traffic
    fork
      begin
        while (reading) begin
          repeat ($urandom_range(80, 20)) @(negedge clk_fabric);
          if (reading && rst_fabric_n)
            reg_read(4 * $urandom_range('h14), value);
        end
      end
      begin
        while (reading) begin
          wait_edges($urandom_range(400, 100));
          schedule_feedback(now_edge() + 2, $urandom_range(3), $urandom_range(7), $urandom_range(3),
                            $urandom, 1);
        end
      end
    join_none

    // phases of traffic; configuration and the fabric reset change between them,
    // because a new timeout would make aging slots undetermined
    for (int phase = 0; phase < 4; phase++) begin
      longint phase_end;
      phase_end = now_edge() + 3000;
      if (phase == reset_phase) begin
        fork
          random_traffic(phase_end, live, live_length, live_mcs, live_dcm, packets, lengths);
          begin
            wait_edges($urandom_range(2500, 500));
            $display("[random] sample reset at cycle %0d", now_edge());
            sample_reset($urandom_range(1200, 300));
            live.delete();
          end
        join
      end else begin
        random_traffic(phase_end, live, live_length, live_mcs, live_dcm, packets, lengths);
      end
      wait_idle();
      free_all_slots();
      $display("[random] cycle %0d: %0d beats in, %0d out, %0d closing beats", now_edge(),
               model.beats_in, model.beats_out, model.aborts_seen);
      if (phase == reset_phase + 1) begin
        $display("[random] fabric reset at cycle %0d", now_edge());
        reading = 0;
        repeat (200) @(negedge clk_fabric);
        fabric_reset($urandom_range(20, 3));
        reading = 1;
      end
      window_us = $urandom_range(5, 2);
      configure(window_us, 2 * window_us + 1);
    end
    reading = 0;
    wait_idle();
    free_all_slots();
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // snapshot alignment: SLOTS and the counters copied in one sample cycle

  function automatic string snapshot_register(int address);
    return (address == 'h014) ? "SLOTS" : model.register_name(address >> 2);
  endfunction

  // Give the stages of a round that one read allows: 0 before the first copy,
  // 1 after it, 2 after the later copy and 3 after the decoder freed the slot.
  // A free slot after stage 1 can only be the freed one.
  function automatic bit stage_range(int slot, int address, logic [31:0] value, int base[int], int reached,
                                     output int low, output int high);
    int state;
    int copies;
    int delta;
    low = 0;
    high = 3;
    if (address == 'h014) begin
      state = int'(value >> (2 * slot)) & 3;
      copies = int'(value >> (10 + 3 * slot)) & 7;
      if (state == 3 || (state == 0 && reached > 0))
        low = 3;
      else if (state == 0)
        low = 0;
      else if (copies == 1)
        low = 1;
      else if (copies == 2 && state == 2)
        low = 2;
      else
        return 0;
      high = low;
      return 1;
    end
    delta = (int'(value) - base[address]) & 'hffff;
    if (delta > 1)
      return 0;
    case (address)
      'h040: begin
        low = delta;
        high = delta ? 3 : 0;
      end
      'h044: begin
        low = delta ? 2 : 0;
        high = delta ? 3 : 1;
      end
      default: begin
        low = delta ? 3 : 0;
        high = delta ? 3 : 2;
      end
    endcase
    return 1;
  endfunction

  // Read SLOTS and one counter in turn, as back-to-back single transfers. A read
  // returns the latest snapshot, so it never shows an earlier stage than a read before it.
  task automatic alternate_reads(string step, int slot, int counter, int base[int], int pairs, int stage,
                                 ref int reached, ref string reached_by);
    ahb_t        list[$];
    logic [31:0] results[$];
    for (int i = 0; i < pairs; i++) begin
      list.push_back(ahb_item(0, 'h014, 0));
      list.push_back(ahb_item(0, counter, 0));
    end
    ahb_run(list, results);
    foreach (results[i]) begin
      int    low;
      int    high;
      string text;
      text = $sformatf("%s read 0x%0h", snapshot_register(list[i].address), results[i]);
      if (!stage_range(slot, list[i].address, results[i], base, reached, low, high)) begin
        bench_error($sformatf("%s: %s, which no stage of the round gives", step, text));
        continue;
      end
      if (high < reached)
        bench_error($sformatf("%s: %s after %s, so the snapshot copied them in different cycles",
                              step, text, reached_by));
      if (low > reached) begin
        reached = low;
        reached_by = text;
      end
    end
    if (reached < stage)
      bench_error($sformatf("%s: not shown by %0d reads, the newest stage shown by %s", step, results.size(),
                            reached_by));
  endtask

  task automatic test_snapshot_alignment();
    int          counters[4];
    int          base[int];
    logic [31:0] value;

    counters = '{'h040, 'h044, 'h048, 'h034};
    start_up();
    configure(100, 200);

    for (int round = 0; round < 24; round++) begin
      int     slot;
      int     packet;
      int     channel[2];
      int     first;
      int     later;
      bit     by_hash;
      int     reached;
      string  reached_by;
      longint at;
      job_t   j;

      // Hold the slots below this round's slot with one-beat packets
      free_all_slots();
      slot = round % 5;
      for (int s = 0; s < slot; s++)
        void'(push_job(3, new_job(150 + s, 1 + s, 11, 0, 16)));
      wait_idle($urandom_range(40, 4));

      // Take each counter once the shadows have settled
      repeat (24) @(negedge clk_fabric);
      foreach (counters[k]) begin
        reg_read(counters[k], value);
        base[counters[k]] = int'(value);
      end
      reached = 0;
      reached_by = "no read";
      packet = 500 + round;

      // Send a first copy: the slot becomes filling and FIRST_COPIES counts
      channel[0] = $urandom_range(3);
      at = now_edge() + 6 + $urandom_range(7);
      j = new_job(packet, 8, 3, 0, 16);
      j.at_edge = at;
      first = push_job(channel[0], j);
      wait_until_edge(at - $urandom_range(3));
      alternate_reads("first copy", slot, 'h040, base, 16, 1, reached, reached_by);
      expect_copy(first, slot, 1, "first copy of the round");

      // Send a later copy: the copies go to 2 and LATER_COPIES counts
      channel[1] = $urandom_range(3);
      at = now_edge() + 6 + $urandom_range(7);
      j = new_job(packet, 8, 3, 0, 16);
      j.at_edge = at;
      later = push_job(channel[1], j);
      wait_until_edge(at - $urandom_range(3));
      alternate_reads("later copy", slot, 'h044, base, 16, 2, reached, reached_by);
      expect_copy(later, slot, 2, "later copy of the round");

      // Free the slot with a pass, or in odd rounds with a differing hash
      by_hash = round % 2;
      at = now_edge() + 6 + $urandom_range(7);
      schedule_feedback(at, by_hash ? 0 : 1, slot, seen_of(first).tag,
                        by_hash ? packet_hash(packet) ^ 'h5a5a : 0, 0);
      wait_until_edge(at - $urandom_range(3));
      alternate_reads(by_hash ? "false match" : "decode pass", slot, by_hash ? 'h034 : 'h048, base, 16, 3,
                      reached, reached_by);
      $display("[snapshot_alignment] round %0d: slot %0d, copies on channels %0d and %0d, freed by %s at cycle %0d",
               round, slot, channel[0], channel[1], by_hash ? string'("a differing hash") : string'("a pass"), at);
    end
    free_all_slots();
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // configuration written during a sample reset, and the first snapshot after a reset

  task automatic test_reset_configuration();
    ahb_t        list[$];
    logic [31:0] results[$];
    logic [31:0] value;
    int          earlier[int];
    int          bound_reads[2];

    bound_reads = '{'h03c, 'h038};
    start_up();

    for (int round = 0; round < 6; round++) begin
      int      hold;
      int      aged;
      int      copies[4];
      int      held;
      longint  reset_edge;
      longint  ready_edge;
      realtime ready_ns;

      // Bring WINDOW 0 and TIMEOUT 0 into use
      reg_write('h008, 0);
      reg_write('h00c, 0);
      wait_config_idle();
      wait_edges(60);

      // Let one copy age out at once, so that TIMEOUTS and STALE are nonzero before the reset
      aged = push_job(0, new_job(600 + round, 16, 4, 0, 16));
      wait_idle();
      repeat (24) @(negedge clk_fabric);
      foreach (bound_reads[k]) begin
        reg_read(bound_reads[k], value);
        earlier[bound_reads[k]] = int'(value);
      end
      if (earlier['h03c] != 1 || earlier['h038] == 0)
        bench_error($sformatf("round %0d: TIMEOUTS %0d STALE %0d before the reset, expected 1 and nonzero",
                              round, earlier['h03c], earlier['h038]));

      // Hold the sample domain in reset and write TIMEOUT 32, then WINDOW 16
      hold = $urandom_range(60, 20);
      @(negedge clk_sample);
      rst_sample_n = 1'b0;
      reset_edge = now_edge();
      reg_write('h00c, 32);
      reg_write('h008, 16);

      // Queue a first copy on every channel for the first cycle with ing_ready high
      for (int c = 0; c < 4; c++)
        copies[c] = push_job(c, new_job(610 + 4 * round + c, $urandom_range(47, 8), 5, 0, 16));
      wait_until_edge(reset_edge + hold);
      rst_sample_n = 1'b1;
      @(posedge ing_ready);
      ready_ns = $realtime;
      ready_edge = now_edge();
      $display("[reset_configuration] round %0d: sample reset for %0d cycles, ing_ready at cycle %0d", round,
               hold, ready_edge);

      // Read TIMEOUTS and STALE from 20 clk_fabric cycles after ing_ready rises
      wait_fabric_cycles_after(ready_ns, 20);
      list.delete();
      for (int i = 0; i < 3; i++)
        foreach (bound_reads[k])
          list.push_back(ahb_item(0, bound_reads[k], 0));
      ahb_run(list, results);
      foreach (results[i])
        if (results[i] != 0)
          bench_error($sformatf("round %0d: %s read %0d at %0d clk_fabric cycles after ing_ready rose, %s",
                                round, snapshot_register(list[i].address), results[i], 20 + i,
                                $sformatf("expected 0 (%0d before the reset)", earlier[list[i].address])));

      // Check that every first copy is held with one copy and none timed out
      wait_idle();
      repeat (24) @(negedge clk_fabric);
      for (int c = 0; c < 4; c++)
        expect_copy(copies[c], c, 1, "first copy in the first ready cycle");
      list.delete();
      list.push_back(ahb_item(0, 'h014, 0));
      list.push_back(ahb_item(0, 'h03c, 0));
      list.push_back(ahb_item(0, 'h040, 0));
      ahb_run(list, results);
      held = 0;
      for (int s = 0; s < 4; s++)
        if (((results[0] >> (2 * s)) & 3) == 2 && ((results[0] >> (10 + 3 * s)) & 7) == 1)
          held++;
      if (held != 4 || ((results[0] >> 8) & 3) != 0)
        bench_error($sformatf("round %0d: SLOTS read 0x%0h, expected slots 0 to 3 held with one copy", round,
                              results[0]));
      if (results[1] != 0 || results[2] != 4)
        bench_error($sformatf("round %0d: TIMEOUTS %0d FIRST_COPIES %0d after the reset, expected 0 and 4", round,
                              results[1], results[2]));
      $display("[reset_configuration] round %0d: SLOTS 0x%0h, TIMEOUTS %0d, FIRST_COPIES %0d", round, results[0],
               results[1], results[2]);
      free_all_slots();
    end

    // Reset the fabric side while the counters are nonzero. From 20 cycles after
    // the release, reads return the counters again and not the cleared shadows.
    for (int round = 0; round < 2; round++) begin
      realtime release_ns;
      int      hold;
      repeat (24) @(negedge clk_fabric);
      reg_read('h040, value);
      earlier['h040] = int'(value);
      reg_read('h048, value);
      earlier['h048] = int'(value);
      hold = $urandom_range(20, 3);
      fabric_reset(hold);
      release_ns = $realtime;
      $display("[reset_configuration] fabric reset for %0d cycles, FIRST_COPIES %0d PASSES %0d before it", hold,
               earlier['h040], earlier['h048]);
      wait_fabric_cycles_after(release_ns, 20);
      list.delete();
      for (int i = 0; i < 3; i++) begin
        list.push_back(ahb_item(0, 'h040, 0));
        list.push_back(ahb_item(0, 'h048, 0));
      end
      ahb_run(list, results);
      foreach (results[i])
        if (results[i] != earlier[list[i].address])
          bench_error($sformatf("%s read %0d at %0d clk_fabric cycles after the fabric reset, expected %0d",
                                snapshot_register(list[i].address), results[i], 20 + i,
                                earlier[list[i].address]));
      wait_config_idle();
    end
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // run selection and watchdog

  initial begin
    real   limit_us;
    string names[$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    $display("[%s] seed %0d, clk_sample %0.2f ns, clk_fabric %0.2f ns", test_name, seed, sample_period,
             fabric_period);

    // run the tests of a comma-separated list in turn
    split_names(test_name, names);
    foreach (names[i]) begin
      if (i > 0)
        restart_domains();
      test_name = names[i];
      case (test_name)
        "workload":            test_workload();
        "overflow":            test_overflow();
        "noslot":              test_noslot();
        "feedback":            test_feedback();
        "sample_reset":        test_sample_reset();
        "fabric_reset":        test_fabric_reset();
        "registers":           test_registers();
        "retire":              test_retire();
        "forwarding":          test_forwarding();
        "protocol":            test_protocol();
        "random":              test_random();
        "snapshot_alignment":  test_snapshot_alignment();
        "reset_configuration": test_reset_configuration();
        default:               bench_error($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  end

  initial begin
    #(600_000.0);
    bench_error("watchdog: the run did not finish in 600 us");
    finish_run();
  end
