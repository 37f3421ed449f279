  // Cell starts next to a stub that only closes a class for a few ns, and deep fits on output 2

  int stubs_failed;
  int stubs_frames;
  int stubs_held;

  function automatic void stub_fail(string label, string text);
    stubs_failed++;
    fail($sformatf("%s: %s", label, text));
  endfunction

  // List on output o whose cycle cuts its last entry, which closes classes 4 and 5, to s ns. With
  // b of zero it has two entries, else three. Frames of class 5 from port src come one at a time
  // with word 0 entering up to 3 T before the stub's start, during it or just after it. A frame must
  // not start unless it ends before the stub (the model checks every start against the real gate
  // schedule), and one that waits for the stub must reach the MAC within 8 edges of the first PTP
  // sample past the stub's end, since entry 0 then opens the class with room for it.
  task automatic stub_close_case(int o, int src, longint a, longint b, longint s, int frames, int most_cells,
                                 longint extension = 0);
    logic [31:0] list[];
    longint change;
    longint cycle_time;
    longint start;
    longint close;
    longint reopen;
    longint offset;
    longint reopen_edge;
    longint word_edge;
    longint cell_time;
    longint span;
    int at;
    int k;
    int held;
    int late;
    jxbar_cell c;
    string label;
    label = $sformatf("stub case (output %0d, entry 0 %0d ns, entry 1 %0d ns, stub %0d ns)", o, a, b, s);
    cell_time = longint'(model.cell_time[o]);
    if (b == 0) begin
      list = new[2];
      list[0] = {8'hFF, 24'(a)};
      list[1] = {gates_of(8'hCF), 24'd1000};
    end else begin
      list = new[3];
      list[0] = {8'hFF, 24'(a)};
      list[1] = {8'hFF, 24'(b)};
      list[2] = {gates_of(8'hCF), 24'd1000};
    end
    cycle_time = a + b + s;
    if (extension == 0) begin
      run_list(o, list, cycle_time, change);
    end else begin
      // the list runs with a cycle time extension, and a swap into the same list waits far ahead
      longint far_change;
      program_list(o, list, -3000, cycle_time, change, extension);
      while (ptp_now < change + 100)
        @(tick);
      program_list(o, list, -200000, cycle_time, far_change, extension);
      label = $sformatf("%s, extension %0d ns, swap pending", label, extension);
    end
    wait_cycles(200);
    held = 0;
    late = 0;
    for (int n = 0; n < frames; n++) begin
      // word 0 enters from up to 3 T before the stub to 20 ns past its end
      span = (a + b - 20 < 3 * cell_time) ? a + b - 20 : 3 * cell_time;
      offset = longint'(random_below(int'(span + s + 20)));
      start = cycle_ahead(change, cycle_time, cycle_time - s - span, 60);
      close = start + cycle_time - s;
      reopen = start + cycle_time;
      while (ptp_now + longint'(period_ns) < close - span + offset)
        @(tick);
      start_record();
      queue_frame(src, o, 5, 1 + random_below(60 * most_cells));
      c = sendq[src][stream_of(o, 5)][0];
      k = cells_needed(1, c.length);
      model.latency_open[o] = (k == 1);
      while (c.in_edge == 0)
        @(tick);
      while (header_at(o, c) < 0 && ptp_now < reopen + 2000)
        @(tick);
      at = header_at(o, c);
      stubs_frames++;
      if (at < 0) begin
        stub_fail(label, $sformatf("output %0d: %s (k %0d) did not reach the MAC by PTP %0d, the stub ended at %0d",
                                   o, c.describe(), k, ptp_now, reopen));
        late++;
        wait_drained(6000);
        continue;
      end
      word_edge = transfers[o][at].at_edge;
      if (transfers[o][at].ptp >= close && c.in_ptp < reopen) begin
        held++;
        reopen_edge = edge_at_or_past(reopen);
        if (reopen_edge < c.in_edge)
          reopen_edge = c.in_edge;
        if (word_edge > reopen_edge + 8) begin
          late++;
          stub_fail(label, $sformatf("output %0d: %s (k %0d) came %0d ns before the stub's end and reached the MAC %0d edges after the first sample past it, bound 8",
                                     o, c.describe(), k, reopen - c.in_ptp, word_edge - reopen_edge));
        end
      end
      wait_drained(400);
    end
    model.latency_open[o] = 0;
    stubs_held += held;
    $display("%s: %0d frames, %0d held for the stub, %0d late", label, frames, held, late);
  endtask

  // Ten entries of e ns on output o open class 5, and a closed entry of 800 ns ends the cycle.
  // Frames of k cells of class 5 come at times before the close that step over three cells of T from
  // (k - 1) * T on, so that the close lies beyond the current and the next two entries and only the
  // engine's walk sees it. deep_fit_case checks that each frame starts once a fit one cell short of
  // exact holds it and never runs past the close.
  task automatic stub_deep_case(int o, int trial, longint e, int k, int frames);
    logic [31:0] list[];
    longint change;
    longint cycle_time;
    longint open_time;
    longint start;
    longint close;
    longint ahead;
    longint cell_time;
    string label;
    cell_time = longint'(model.cell_time[o]);
    list = new[11];
    for (int n = 0; n < 10; n++)
      list[n] = {gates_of(8'hFF ^ 8'(1 << (n % 4))), 24'(e)};
    list[10] = {gates_of(8'hCF), 24'd800};
    open_time = 10 * e;
    cycle_time = open_time + 800;
    run_list(o, list, cycle_time, change);
    for (int n = 0; n < frames; n++) begin
      ahead = longint'(k - 1) * cell_time + 136 + (3 * cell_time * n) / frames + longint'(random_below(8));
      start = cycle_ahead(change, cycle_time, open_time - ahead, 100);
      close = start + open_time;
      while (ptp_now + longint'(period_ns) < close - ahead)
        @(tick);
      label = $sformatf("deep case %0d.%0d (entries of %0d ns, %0d-cell frame %0d ns before the close)", trial, n, e,
                        k, ahead);
      deep_fit_case(label, o, (o + 1 + n % 3) % 4, 5, 60 * (k - 1) + 1 + random_below(60), start, close,
                    start + cycle_time, 0, list, cycle_time, change);
      stubs_frames++;
    end
  endtask

  // Gate bits for the drain case: class 6 (c) and class 4 (d) with their pairs, and one of the
  // classes 0 to 3 closed in turn so that no two entries are alike
  function automatic logic [31:0] drain_entry(int e, bit c_open, bit d_open, int interval);
    logic [7:0] bits;
    bits = (c_open ? 8'hC0 : 8'h00) | (d_open ? 8'h30 : 8'h00) | (8'h0F ^ 8'(1 << (e % 4)));
    return {gates_of(bits), 24'(interval)};
  endfunction

  // T of 4,000 ns on output o. Class 6 opens after a closed entry and stays open through 7 entries
  // of 8 us and one of 140 us, so the walk that starts for it meets a segment too long to add and
  // stops with a bound. Class 4 opens for one entry, then again for five entries (40 us, 10 cells)
  // after a closed one. An 8-cell frame of class 4 waits at that second opening; the current and the
  // next two entries give 6 cells, so it needs the walk that starts for class 4 once the opening is
  // the next entry, and must start at the opening.
  task automatic stub_drain_case(int o, int src);
    logic [31:0] list[];
    longint change;
    longint cycle_time;
    longint start;
    int e;
    list = new[10];
    list[0] = drain_entry(0, 0, 0, 20000);
    list[1] = drain_entry(1, 1, 1, 8000);
    list[2] = drain_entry(2, 1, 0, 8000);
    for (e = 3; e < 8; e++)
      list[e] = drain_entry(e, 1, 1, 8000);
    list[8] = drain_entry(8, 1, 0, 8000);
    list[9] = drain_entry(9, 1, 0, 140000);
    cycle_time = 224000;
    run_list(o, list, cycle_time, change);
    start = cycle_ahead(change, cycle_time, 36000, 200);
    while (ptp_now < start + 30000)
      @(tick);
    deep_fit_case("drain case", o, src, 4, 421 + random_below(60), start + 36000, start + 76000,
                  start + cycle_time + 36000, 0, list, cycle_time, change);
    stubs_frames++;
  endtask

  task automatic test_stubs();
    longint stubs[5];
    if (watchdog_cycles != 0 && watchdog_cycles < 200000)
      watchdog_cycles = 200000;
    stubs_failed = 0;
    stubs_frames = 0;
    stubs_held = 0;
    set_port(0, 8'h00, 16'd291);
    set_port(2, 8'h00, 16'd291);
    commit();

    // two entries, so entry 0 and the stub are the whole cycle, then three with a short entry 0
    stubs = '{1, 5, 8, 30, 63};
    foreach (stubs[j])
      stub_close_case(0, 1 + j % 3, 700 + 50 * j, 0, stubs[j], 8, 1);
    foreach (stubs[j])
      stub_close_case(0, 1 + j % 3, 64 + 8 * j, 1500, stubs[j], 8, 3);

    // the same with a cycle time extension while a swap is pending
    foreach (stubs[j]) begin
      stub_close_case(0, 1 + j % 3, 700 + 50 * j, 0, stubs[j], 12, 1, 100);
      stub_close_case(0, 1 + j % 3, 64 + 8 * j, 1500, stubs[j], 12, 3, 100);
    end

    // deep closes on output 2
    for (int trial = 0; trial < 10; trial++)
      stub_deep_case(2, trial, 300 + 15 * trial + random_below(15), 3 + trial % 4, 8);

    // a walk stopped by a long segment on output 0
    set_port(0, 8'h00, 16'd4000);
    commit();
    stub_drain_case(0, 1);

    $display("stubs: %0d frames, %0d held for a stub, %0d failures", stubs_frames, stubs_held, stubs_failed);
    $display("FIGURE stub_frames %0d", stubs_frames);
    check_counters();
  endtask
