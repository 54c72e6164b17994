// Ruian-SCB bench drivers and monitors

  // stimulus job: one copy on one channel
  typedef struct {
    int     serial;
    int     packet;
    int     length;
    int     mcs;
    bit     dcm;
    int     scale;
    longint at_edge;
    bit     chained;
    int     lead;
    int     idle_pct;
    int     llr_mode;
    int     llr_value;
    bit     force_send;
    bit     no_desc;
    bit     guarded;
    int     hash_mode;
    int     result;
    int     delay;
    int     extra_desc;
  } job_t;

  // copy as seen on egress
  typedef struct {
    int     serial;
    int     packet;
    int     channel;
    int     slot;
    int     tag;
    int     copies;
    bit     aborted;
    bit     complete;
    longint first_edge;
    longint last_edge;
  } seen_t;

  typedef struct {
    longint at_edge;
    int     kind;
    int     slot;
    int     tag;
    int     hash;
    bit     guarded;
    int     seen_index;
  } feedback_job_t;

  typedef struct {
    bit          write;
    int          address;
    int          size;
    logic [31:0] data;
    int          trans;
    bit          select;
    bit          ready;
  } ahb_t;

  string   test_name = "";
  int      seed = 1;
  int      job_serial = 0;
  bit      run_done = 0;
  bit      keep_going = 0;

  job_t          jobs[4][$];
  job_t          running[4];
  job_t          sent_jobs[4][$];
  bit            busy[4];
  int            beats_left[4];
  bit            upper_next[4];
  int            lead_left[4];
  longint        last_desc_edge = -100;
  feedback_job_t feedback_jobs[$];
  seen_t         seen[$];
  int            open_seen[4];
  int            ingress_beats_at[longint];
  int            egress_weight_at[longint];
  int            ahb_transfers = 0;
  int            open_beats[4];
  int            egress_lane0[longint];
  longint        egress_cycle[longint];
  int            running_result[4];

  initial begin
    for (int c = 0; c < 4; c++) begin
      busy[c] = 0;
      beats_left[c] = 0;
      upper_next[c] = 0;
      lead_left[c] = 0;
      open_seen[c] = -1;
      running_result[c] = 0;
    end
  end

  function automatic longint now_edge();
    return model.edge_count;
  endfunction

  function automatic void bench_error(string text);
    model.fail({"bench: ", text});
  endfunction

  function automatic int packet_hash(int packet);
    return ((packet * 40503) ^ 'h2c1b) & 'hffff;
  endfunction

  // ------------------------------------------------------------------
  // jobs

  function automatic job_t new_job(int packet, int length, int mcs, bit dcm, int scale);
    job_t j;
    j.serial = job_serial++;
    j.packet = packet;
    j.length = length;
    j.mcs = mcs;
    j.dcm = dcm;
    j.scale = scale;
    j.at_edge = 0;
    j.chained = 0;
    j.lead = 1;
    j.idle_pct = 0;
    j.llr_mode = 0;
    j.llr_value = 0;
    j.force_send = 0;
    j.no_desc = 0;
    j.guarded = 0;
    j.hash_mode = 1;
    j.result = 0;
    j.delay = 2;
    j.extra_desc = 0;
    return j;
  endfunction

  function automatic int push_job(int c, job_t j);
    jobs[c].push_back(j);
    return j.serial;
  endfunction

  function automatic int folded_beats(job_t j);
    return (j.length + 7) / 8;
  endfunction

  function automatic int job_cycles(job_t j);
    return folded_beats(j) * (j.dcm ? 2 : 1);
  endfunction

  function automatic logic [47:0] make_llr(int mode, int value = 0);
    logic [47:0] word;
    for (int k = 0; k < 8; k++) begin
      logic [5:0] lane;
      case (mode)
        1: lane = $urandom_range(1) ? 6'h1f : 6'h20;
        2: lane = 6'($signed($urandom_range(6)) - 3);
        3: lane = 6'(value);
        default: lane = 6'($urandom);
      endcase
      word[6*k +: 6] = lane;
    end
    return word;
  endfunction

  function automatic bit job_may_start(int c, job_t j, longint cycle);
    if (cycle < j.at_edge)
      return 0;
    if (!ing_ready && !j.force_send)
      return 0;
    if (j.guarded) begin
      if (last_desc_edge != cycle && cycle - last_desc_edge <= 6)
        return 0;
      if (model.near_boundary(cycle + 1, j.length, j.mcs, j.dcm, 6))
        return 0;
      if (model.writer_end_unsettled())
        return 0;
    end
    return 1;
  endfunction

  // drive the ingress ports for the coming cycle; unused fields carry noise
  function automatic void drive_ingress(longint cycle);
    bit finished[4];
    int sending = 0;
    for (int c = 0; c < 4; c++) begin
      finished[c] = 0;
      ing_valid[c] = 1'b0;
      ing_upper[c] = 1'($urandom);
      ing_llr[c] = {16'($urandom), 32'($urandom)};
      desc_valid[c] = 1'b0;
      desc_length[c] = 12'($urandom);
      desc_mcs[c] = 4'($urandom);
      desc_dcm[c] = 1'($urandom);
      desc_scale[c] = 6'($urandom);
      if (!rst_sample_n) begin
        busy[c] = 0;
        continue;
      end

      // beats of the running job
      if (busy[c]) begin
        if (lead_left[c] > 0) begin
          if (running[c].extra_desc != 0 && running[c].lead - 1 - lead_left[c] == running[c].extra_desc - 1) begin
            desc_valid[c] = 1'b1;
            desc_length[c] = 12'(running[c].length + 8);
            desc_mcs[c] = 4'(running[c].mcs + 1);
            desc_dcm[c] = running[c].dcm;
            desc_scale[c] = 6'(running[c].scale);
          end
          lead_left[c]--;
        end else if (!upper_next[c] && running[c].idle_pct > 0 &&
                     $urandom_range(99) < running[c].idle_pct) begin
        end else begin
          ing_valid[c] = 1'b1;
          ing_llr[c] = make_llr(running[c].llr_mode, running[c].llr_value);
          sending++;
          if (running[c].dcm) begin
            ing_upper[c] = upper_next[c];
            if (upper_next[c])
              beats_left[c]--;
            upper_next[c] = !upper_next[c];
          end else begin
            beats_left[c]--;
          end
          if (beats_left[c] == 0) begin
            busy[c] = 0;
            finished[c] = 1;
          end
        end
      end

      // next job, with its descriptor in this cycle
      if (!busy[c] && jobs[c].size() > 0) begin
        job_t j;
        j = jobs[c][0];
        if (job_may_start(c, j, cycle)) begin
          void'(jobs[c].pop_front());
          if (!j.no_desc) begin
            desc_valid[c] = 1'b1;
            desc_length[c] = 12'(j.length);
            desc_mcs[c] = 4'(j.mcs);
            desc_dcm[c] = j.dcm;
            desc_scale[c] = 6'(j.scale);
            last_desc_edge = cycle;
            if (ing_ready && j.length != 0)
              sent_jobs[c].push_back(j);
          end
          if (j.length != 0) begin
            busy[c] = 1;
            running[c] = j;
            beats_left[c] = folded_beats(j);
            upper_next[c] = 0;
            lead_left[c] = j.no_desc ? 0 : j.lead - 1;
          end
        end
      end
    end
    if (sending > 0)
      ingress_beats_at[cycle] = sending;
  endfunction

  // ------------------------------------------------------------------
  // decoder model: feedback after headers and last beats, reset with rst_sample_n

  function automatic void schedule_feedback(longint at_edge, int kind, int slot, int tag, int hash,
                                            bit guarded, int seen_index = -1);
    feedback_jobs.push_back('{at_edge, kind, slot, tag, hash, guarded, seen_index});
  endfunction

  function automatic void drive_feedback(longint cycle);
    dec_valid = 1'b0;
    dec_kind = 2'($urandom);
    dec_slot = 3'($urandom);
    dec_tag = 2'($urandom);
    dec_hash = 16'($urandom);
    if (!rst_sample_n) begin
      feedback_jobs.delete();
      return;
    end
    if (!ing_ready)
      return;
    for (int i = 0; i < feedback_jobs.size(); i++) begin
      if (feedback_jobs[i].at_edge <= cycle) begin
        feedback_job_t f;
        f = feedback_jobs[i];

        // The decoder returns nothing for a closed copy, and holds the hash of a
        // copy that can still be dropped until its last beat.
        if (f.seen_index >= 0) begin
          if (seen[f.seen_index].aborted) begin
            feedback_jobs.delete(i);
            i--;
            continue;
          end
          if (!seen[f.seen_index].complete && model.egress_copy_may_drop(seen[f.seen_index].channel))
            continue;
        end
        if (f.guarded && (model.feedback_near_timeout(cycle + 1, f.slot, 6) ||
                          (f.slot < 5 && !model.slot_header[f.slot] && model.header_pending(f.slot)))) begin
          feedback_jobs[i].at_edge = cycle + 8;
          return;
        end
        dec_valid = 1'b1;
        dec_kind = 2'(f.kind);
        dec_slot = 3'(f.slot);
        dec_tag = 2'(f.tag);
        dec_hash = 16'(f.hash);
        feedback_jobs.delete(i);
        return;
      end
    end
  endfunction

  always @(negedge clk_sample) begin
    longint cycle;
    cycle = model.edge_count + 1;
    drive_ingress(cycle);
    drive_feedback(cycle);
  end

  // ------------------------------------------------------------------
  // egress monitor

  always @(posedge sample_strobe) begin
    longint cycle;
    cycle = model.edge_count;
    if (!rst_sample_n) begin
      for (int c = 0; c < 4; c++) begin
        open_seen[c] = -1;
        sent_jobs[c].delete();
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (!egr_valid[c])
          continue;
        if (egr_first[c] || (egr_abort[c] && open_seen[c] < 0)) begin
          seen_t entry;
          job_t  j;
          // skip copies that overflowed on their first beat and sent nothing
          while (sent_jobs[c].size() > 1 &&
                 (sent_jobs[c][0].length != egr_length[c] || sent_jobs[c][0].mcs != egr_mcs[c] ||
                  sent_jobs[c][0].dcm != egr_dcm[c]))
            void'(sent_jobs[c].pop_front());
          if (sent_jobs[c].size() == 0) begin
            bench_error($sformatf("egr%0d copy with no descriptor sent", c));
            j = new_job(-1, 0, 0, 0, 0);
          end else begin
            j = sent_jobs[c].pop_front();
          end
          entry = '{j.serial, j.packet, c, int'(egr_slot[c]), int'(egr_tag[c]), int'(egr_copies[c]),
                    1'b0, 1'b0, cycle, -1};
          seen.push_back(entry);
          open_seen[c] = seen.size() - 1;
          open_beats[c] = 0;
          if (!egr_abort[c] && j.hash_mode != 0)
            schedule_feedback(cycle + 1 + j.delay, 0, egr_slot[c], egr_tag[c],
                              j.hash_mode == 1 ? packet_hash(j.packet) : packet_hash(j.packet) ^ 'h5a5a,
                              j.guarded, seen.size() - 1);
          if (!egr_abort[c])
            running_result[c] = j.result;
        end
        if (!egr_abort[c] && open_seen[c] >= 0) begin
          longint key;
          key = longint'(seen[open_seen[c]].serial) * 4096 + open_beats[c];
          egress_lane0[key] = int'($signed(egr_llr[c][7:0]));
          egress_cycle[key] = cycle;
          open_beats[c]++;
        end
        if (!egr_abort[c])
          egress_weight_at[cycle] = (egress_weight_at.exists(cycle) ? egress_weight_at[cycle] : 0) +
                                   (egr_dcm[c] ? 2 : 1);
        if (egr_last[c] && open_seen[c] >= 0) begin
          int i;
          i = open_seen[c];
          seen[i].aborted = egr_abort[c];
          seen[i].complete = !egr_abort[c];
          seen[i].last_edge = cycle;
          open_seen[c] = -1;
          if (!egr_abort[c] && running_result[c] != 0)
            schedule_feedback(cycle + 3 + (seen[i].serial % 5), running_result[c], seen[i].slot,
                              seen[i].tag, 0, 1);
        end
      end
    end

    // stop soon after the first error, so that a failing run stays short
    if (model.errors > 0 && !run_done && cycle > model.first_error_edge + 200 && !keep_going) begin
      $display("stopping after errors");
      finish_run();
    end
  end

  function automatic int find_seen(int serial);
    foreach (seen[i])
      if (seen[i].serial == serial)
        return i;
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // AHB-Lite master, pipelined

  task automatic ahb_run(input ahb_t list[$], ref logic [31:0] results[$], input bit release_reset = 0);
    int count;
    count = list.size();
    results.delete();
    for (int i = 0; i <= count; i++) begin
      @(negedge clk_fabric);
      if (i == 0 && release_reset)
        rst_fabric_n = 1'b1;
      if (i > 0 && list[i-1].write && list[i-1].select)
        hwdata = list[i-1].data;
      else
        hwdata = $urandom;
      if (i < count) begin
        hsel = list[i].select;
        haddr = 12'(list[i].address);
        htrans = 2'(list[i].trans);
        hwrite = list[i].write;
        hsize = 3'(list[i].size);
        hready = list[i].ready;
        ahb_transfers++;
      end else begin
        hsel = 1'b0;
        haddr = 12'($urandom);
        htrans = 2'($urandom);
        hwrite = 1'($urandom);
        hsize = 3'($urandom_range(2));
        hready = 1'b1;
      end
      if (i > 0) begin
        @(posedge fabric_strobe);
        results.push_back(hrdata);
      end
    end
  endtask

  function automatic ahb_t ahb_item(bit write, int address, logic [31:0] data, int size = 2);
    ahb_t t;
    t.write = write;
    t.address = address;
    t.size = size;
    t.data = data;
    t.trans = 2;
    t.select = 1;
    t.ready = 1;
    return t;
  endfunction

  task automatic reg_read(int address, output logic [31:0] value);
    ahb_t        list[$];
    logic [31:0] results[$];
    list.push_back(ahb_item(0, address, 0));
    ahb_run(list, results);
    value = results[0];
  endtask

  task automatic reg_write(int address, logic [31:0] value, int size = 2);
    ahb_t        list[$];
    logic [31:0] results[$];
    list.push_back(ahb_item(1, address, value, size));
    ahb_run(list, results);
  endtask

  // wait until STATUS reads ready and not busy
  task automatic wait_config_idle();
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      reg_read('h004, value);
      if (value == 32'h1)
        return;
    end
    bench_error("STATUS never reads ready and idle");
  endtask

  task automatic configure(int window_us, int timeout_us);
    reg_write('h008, window_us);
    reg_write('h00c, timeout_us);
    wait_config_idle();
  endtask

  // read every register, after the shadows have settled
  task automatic read_all_registers();
    logic [31:0] value;
    repeat (40) @(negedge clk_fabric);
    for (int a = 'h000; a <= 'h04c; a += 4)
      reg_read(a, value);
    reg_read('h050, value);
    reg_read('hffc, value);
  endtask

  // ------------------------------------------------------------------
  // sequencing tasks

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk_sample);
  endtask

  task automatic wait_until_edge(longint cycle);
    while (model.edge_count + 1 < cycle)
      @(negedge clk_sample);
  endtask

  function automatic bit stimulus_idle();
    for (int c = 0; c < 4; c++)
      if (busy[c] || jobs[c].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(int extra = 20);
    int guard = 0;
    while (!(stimulus_idle() && model.quiet() && feedback_jobs.size() == 0)) begin
      @(negedge clk_sample);
      guard++;
      if (guard > 200000) begin
        bench_error("traffic never drains");
        return;
      end
    end
    wait_edges(extra);
  endtask

  task automatic wait_jobs_started();
    while (!stimulus_idle())
      @(negedge clk_sample);
  endtask

  task automatic start_up(bit read_early = 0);
    logic [31:0] value;
    ahb_t        list[$];
    logic [31:0] results[$];
    repeat (3) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;

    // read SLOTS and the counters while the sample domain is still in reset
    if (read_early) begin
      list.push_back(ahb_item(0, 'h014, 0));
      for (int a = 'h020; a <= 'h048; a += 4)
        list.push_back(ahb_item(0, a, 0));
      ahb_run(list, results);
      $display("[%s] SLOTS and counters read in the sample reset: 0x%0h 0x%0h ... 0x%0h", test_name,
               results[0], results[1], results[$]);
    end
    repeat (4) @(negedge clk_sample);
    rst_sample_n = 1'b1;
    while (!ing_ready)
      @(negedge clk_sample);
    reg_read('h010, value);
    reg_read('h000, value);
    $display("[%s] out of reset at cycle %0d, FIFO_DEPTH %0d", test_name, now_edge(), model.fifo_depth);
  endtask

  task automatic sample_reset(real hold_ns, bit in_test_mode = 0, bit on_beats = 0);
    @(negedge clk_sample);

    // wait for a cycle with a beat on every egress channel
    for (int guard = 0; on_beats && egr_valid != 4'hf && guard < 400; guard++)
      @(negedge clk_sample);
    if (on_beats && egr_valid != 4'hf)
      bench_error("no cycle with a beat on every egress channel before the sample reset");
    rst_sample_n = 1'b0;
    for (int c = 0; c < 4; c++)
      jobs[c].delete();
    #(hold_ns);
    @(negedge clk_sample);
    test_mode = in_test_mode;
    #0.5;
    rst_sample_n = 1'b1;
  endtask

  // Pulse the reset in test mode between two clock edges. The demapper and the
  // decoder stop at the assertion, as they share the reset.
  task automatic sample_reset_pulse(real hold_ns);
    @(negedge clk_sample);
    #0.5;
    rst_sample_n = 1'b0;
    ing_valid = '0;
    desc_valid = '0;
    dec_valid = 1'b0;
    for (int c = 0; c < 4; c++) begin
      busy[c] = 0;
      jobs[c].delete();
      open_seen[c] = -1;
      sent_jobs[c].delete();
    end
    feedback_jobs.delete();
    #(hold_ns);
    rst_sample_n = 1'b1;
  endtask

  task automatic fabric_reset(int hold_cycles);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    repeat (hold_cycles) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  // Assert both resets between two tests of one run, as at time 0, once the
  // traffic has drained and the last reads have been checked
  task automatic restart_domains();
    wait_idle(20);
    repeat (40) @(negedge clk_fabric);
    @(negedge clk_sample);
    test_mode = 1'b0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    for (int c = 0; c < 4; c++)
      jobs[c].delete();
    $display("[%s] both resets asserted at cycle %0d for the next test", test_name, now_edge());
  endtask

  // Return at the clk_fabric falling edge that puts the address phase of the next
  // transfer on the first rising edge at least the given cycles after from_ns
  task automatic wait_fabric_cycles_after(realtime from_ns, int cycles);
    @(negedge clk_fabric);
    while ($realtime + 1.5 * fabric_period < from_ns + cycles * fabric_period)
      @(negedge clk_fabric);
  endtask

  function automatic void split_names(string text, ref string names[$]);
    int start = 0;
    names.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic void finish_run();
    if (run_done)
      return;
    run_done = 1;
    model.finish_checks();
    $display("[%s] edges %0d, beats in %0d, out %0d, closing beats %0d, AHB transfers %0d, max latency %0d",
             test_name, now_edge(), model.beats_in, model.beats_out, model.aborts_seen, ahb_transfers,
             model.max_latency);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction
