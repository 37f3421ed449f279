  // Short pieces at a cycle's end, swaps behind them and the copy after a swap

  int      pieces_failed[string];

  // Failures are counted by case, so that a run shows which of them failed
  function automatic void piece_fail(string item, string label, string text);
    if (!pieces_failed.exists(item))
      pieces_failed[item] = 0;
    pieces_failed[item]++;
    fail($sformatf("%s: %s", label, text));
  endfunction

  // Core cycles that a LIST_STATUS read takes with no copy under way, the most of a few
  task automatic status_read_cycles(int o, output int most);
    logic [31:0] status;
    longint start;
    most = 0;
    repeat (4) begin
      start = cycle;
      read_value(port_reg(o, LIST_STATUS), status);
      if (cycle - start > most)
        most = int'(cycle - start);
    end
  endtask

  // Polls LIST_STATUS from edge `from` until PENDING reads clear; returns the cycles to the answer
  task automatic pending_cycles(int o, longint from, output int taken, output bit done);
    logic [31:0] status;
    status = 32'h1;
    while (status[0] && cycle < from + 2500)
      read_value(port_reg(o, LIST_STATUS), status);
    done = !status[0];
    taken = int'(cycle - from);
  endtask

  // Single-cell frames of class 5 from port 1 to idle output 3, word 0 entering in the first a - 40 ns
  // of entry 0. Entry 2 closes classes 4 and 5 and the cycle cuts it to s ns, so entry 0 is open
  // with over 2 us to spare and every word 0 must reach the MAC by edge n + 8.
  task automatic piece_latency_case(longint a, longint s, int cells, inout int checked, inout int late,
                                    inout int worst);
    logic [31:0] list[];
    longint change;
    longint cycle_time;
    longint start;
    longint offset;
    int at;
    int latency;
    int case_late;
    int case_worst;
    jxbar_cell c;
    string label;
    label = $sformatf("case 1a (a %0d ns, s %0d ns)", a, s);
    list = new[3];
    list[0] = {8'hFF, 24'(a)};
    list[1] = {8'hFF, 24'd2000};
    list[2] = {gates_of(8'hCF), 24'd1000};
    cycle_time = a + 2000 + s;
    run_list(3, list, cycle_time, change);
    wait_cycles(400);
    case_late = 0;
    case_worst = 0;
    start_record();
    for (int n = 0; n < cells; n++) begin
      start = cycle_ahead(change, cycle_time, 0, 100);
      offset = random_below(int'(a - 40) - 8);
      while (ptp_now + longint'(period_ns) < start + offset)
        @(tick);
      queue_frame(1, 3, 5, 1 + random_below(60));
      c = sendq[1][stream_of(3, 5)][$];
      wait_drained(1500);
      at = header_at(3, c);
      if (c.in_ptp < start || c.in_ptp > start + a - 40) begin
        piece_fail("case 1a", label, $sformatf("bench: word 0 of %s entered %0d ns into the cycle, outside entry 0's first %0d ns",
                                    c.describe(), c.in_ptp - start, a - 40));
      end else if (!c.latency_check) begin
        piece_fail("case 1a", label, $sformatf("bench: %s was not checked for latency", c.describe()));
      end else if (at < 0) begin
        piece_fail("case 1a", label, $sformatf("output 3: %s did not reach the MAC", c.describe()));
      end else begin
        checked++;
        latency = int'(transfers[3][at].at_edge - c.in_edge);
        if (latency > case_worst)
          case_worst = latency;
        if (latency > model.latency_bound)
          case_late++;
      end
      wait_cycles(random_below(20));
    end
    record_on = 0;
    late += case_late;
    if (case_worst > worst)
      worst = case_worst;
    if (case_late > 0)
      piece_fail("case 1a", label, $sformatf("output 3: %0d of %0d single-cell frames of class 5 entering entry 0, which opens the class for over 2 us, reached the MAC late, up to edge n + %0d (Latency bound n + %0d)",
                                  case_late, cells, case_worst, model.latency_bound));
    else
      $display("%s: %0d single-cell frames, word 0 by edge n + %0d", label, cells, case_worst);
  endtask

  // Two entries, 0xFF for a ns and classes 4 and 5 closed for 1 us, cut by a cycle of a + s ns.
  // Entry 0 gives more than T of 291 ns every cycle, so a single-cell frame of class 5 must leave in
  // the first cycle that opens it after it came. The bench allows two list cycles and 12 edges.
  task automatic piece_wait_case(longint a, longint s, inout int sent, inout int stuck, inout longint longest);
    logic [31:0] list[];
    longint change;
    longint cycle_time;
    longint limit;
    longint waited;
    int at;
    jxbar_cell c;
    string label;
    label = $sformatf("case 1b (a %0d ns, s %0d ns)", a, s);
    list = new[2];
    list[0] = {8'hFF, 24'(a)};
    list[1] = {gates_of(8'hCF), 24'd1000};
    cycle_time = a + s;
    run_list(3, list, cycle_time, change);
    wait_cycles(400 + random_below(40));
    start_record();
    queue_frame(1, 3, 5, 1 + random_below(60));
    c = sendq[1][stream_of(3, 5)][$];
    wait_sent(1, 200);
    limit = c.in_ptp + 2 * cycle_time + longint'(12.0 * period_ns);
    while (header_at(3, c) < 0 && ptp_now < limit)
      @(tick);
    at = header_at(3, c);
    if (at >= 0) begin
      waited = transfers[3][at].ptp - c.in_ptp;
      if (waited > longest)
        longest = waited;
      sent++;
      $display("%s: the class-5 cell reached the MAC %0d ns after it came, cycle %0d ns", label, waited, cycle_time);
      wait_drained(400);
    end else begin
      stuck++;
      while (header_at(3, c) < 0 && cycle < c.in_edge + 3000)
        @(tick);
      at = header_at(3, c);
      piece_fail("case 1b", label, $sformatf("output 3: a single-cell frame of class 5 was still queued %0d ns after it came (%s), the list opens the class for %0d ns of every %0d ns cycle and T is 291 ns",
                                  limit - c.in_ptp, (at < 0) ? "still queued 3000 cycles later" :
                                  $sformatf("it left %0d cycles later", transfers[3][at].at_edge - c.in_edge),
                                  a, cycle_time));
      open_all(3);
    end
    record_on = 0;
  endtask

  // Running list of 0xB1 for 3,000 ns and 0x45 cut to 8 ns, put in service by a swap with the
  // given extension. Then one all-open entry whose base lies d ns after a cycle start of it,
  // CONFIG_CHANGE `lead` ns ahead. PENDING must read clear within 300 cycles of the change time.
  // The read's own cycles count in that.
  task automatic swap_behind_piece_case(longint extension, longint d, longint lead, int read_cycles,
                                        inout int longest, inout int late);
    logic [31:0] running[];
    logic [31:0] list[];
    logic [31:0] base_low;
    longint change;
    longint start;
    longint change_edge;
    int taken;
    bit done;
    string label;
    label = $sformatf("case 2 (extension %0d ns, d %0d ns)", extension, d);
    running = new[2];
    running[0] = {gates_of(8'hB1), 24'd3000};
    running[1] = {gates_of(8'h45), 24'd1397};
    program_list(2, running, -3000, 3008, change, extension);
    while (ptp_now < change + 100)
      @(tick);
    wait_cycles(400);

    list = new[1];
    list[0] = {8'hFF, 24'd5000};
    start = cycle_ahead(change, 3008, d, lead + 2000);
    write_admin(2, list, start + d, 5000);
    while (ptp_now < start + d - lead)
      @(tick);
    write_expect(port_reg(2, CONFIG_CHANGE), 32'h1, OKAY);
    change = model.gate[2].change_time;
    if (change != start + d)
      piece_fail("case 2", label, $sformatf("bench: change time %0d, expected the base %0d", change, start + d));
    edge_reaching(change, change_edge);
    pending_cycles(2, change_edge, taken, done);
    if (!done) begin
      late++;
      piece_fail("case 2", label, $sformatf("output 2: PENDING still set %0d cycles after the change time, CONFIG_CHANGE %0d ns ahead (bound 300 core cycles)",
                                  taken, change - model.change_issued[2]));
      clean_reset();
      return;
    end
    if (taken > longest)
      longest = taken;
    if (taken > 300) begin
      late++;
      piece_fail("case 2", label, $sformatf("output 2: PENDING read clear %0d cycles after the change time, CONFIG_CHANGE %0d ns ahead; the bound is 300 core cycles, of which an idle read takes %0d",
                                  taken, change - model.change_issued[2], read_cycles));
    end else begin
      $display("%s: PENDING read clear %0d cycles after the change time, CONFIG_CHANGE %0d ns ahead", label, taken,
               change - model.change_issued[2]);
    end
    read_value(port_reg(2, OPER_BASE_LO), base_low);
    if (base_low != model.gate[2].oper_base[31:0])
      piece_fail("case 2", label, $sformatf("output 2: OPER_BASE_LO %h after the swap, the new list's base is %h", base_low,
                                  model.gate[2].oper_base[31:0]));
  endtask

  // One all-open entry of 5,000 ns, then 128 entries of 64 ns under a 72 ns cycle, base 6 us ahead.
  // PENDING must read clear within 300 core cycles of the change time.
  task automatic copy_under_short_cycle_case(int trial, int read_cycles, inout int longest);
    logic [31:0] running[];
    logic [31:0] list[];
    longint change;
    longint base;
    longint change_edge;
    int taken;
    bit done;
    string label;
    label = $sformatf("case 3 (trial %0d)", trial);
    running = new[1];
    running[0] = {8'hFF, 24'd5000};
    run_list(1, running, 5000, change);
    wait_cycles(400);

    list = new[128];
    foreach (list[e])
      list[e] = {gates_of(8'(random32())), 24'd64};
    foreach (list[e])
      write_expect(port_reg(1, ADMIN_LIST + 4 * e), list[e], OKAY);
    write_expect(port_reg(1, ADMIN_LENGTH), 32'd128, OKAY);
    write_expect(port_reg(1, ADMIN_CYCLE), 32'd72, OKAY);
    write_expect(port_reg(1, ADMIN_CYCLE_EXT), 32'd0, OKAY);
    base = ptp_now + 6600 + random_below(500);
    write_expect(port_reg(1, ADMIN_BASE_LO), base[31:0], OKAY);
    write_expect(port_reg(1, ADMIN_BASE_HI), base[63:32], OKAY);
    write_expect(port_reg(1, CONFIG_CHANGE), 32'h1, OKAY);
    change = model.gate[1].change_time;
    if (change != base)
      piece_fail("case 3", label, $sformatf("bench: change time %0d, expected the base %0d", change, base));
    $display("%s: CONFIG_CHANGE %0d ns ahead of the change time", label, change - model.change_issued[1]);
    edge_reaching(change, change_edge);
    pending_cycles(1, change_edge, taken, done);
    if (!done) begin
      piece_fail("case 3", label, $sformatf("output 1: PENDING still set %0d cycles after the change time (a copy takes at most 300 core cycles)",
                                  taken));
      clean_reset();
      return;
    end
    if (taken > longest)
      longest = taken;
    if (taken > 300)
      piece_fail("case 3", label, $sformatf("output 1: PENDING read clear %0d cycles after the change time of a 128-entry list of 64 ns entries under a 72 ns cycle; the bound is 300 core cycles, of which an idle read takes %0d",
                                  taken, read_cycles));
    else
      $display("%s: PENDING read clear %0d cycles after the change time", label, taken);
  endtask

  task automatic test_pieces();
    longint starts[3];
    longint stubs[3];
    int checked;
    int late;
    int worst;
    int sent;
    int stuck;
    longint longest_wait;
    int read_cycles;
    int longest;
    int swaps_late;
    int swaps;
    if (watchdog_cycles != 0 && watchdog_cycles < 200000)
      watchdog_cycles = 200000;
    model.max_errors = 300;
    set_port(1, 8'h00, 16'h200);
    set_port(2, 8'h00, 16'd291);
    set_port(3, 8'h00, 16'd291);
    commit();

    // 1a: three entries, the third cut to s ns
    model.latency_open[3] = 1;
    starts = '{100, 200, 280};
    stubs = '{1, 20, 44};
    checked = 0;
    late = 0;
    worst = 0;
    foreach (starts[i])
      foreach (stubs[j])
        piece_latency_case(starts[i], stubs[j], 10, checked, late, worst);
    model.latency_open[3] = 0;
    $display("case 1a: %0d cells checked, %0d late, latest word 0 at edge n + %0d", checked, late, worst);
    $display("FIGURE piece_latency_max %0d", worst);
    if (checked != 90)
      piece_fail("case 1a", "case 1a", $sformatf("bench: %0d of 90 cells checked for latency", checked));

    // 1b: entry 0 and the cut piece are the whole cycle
    starts = '{310, 330, 345};
    stubs = '{1, 8, 20};
    sent = 0;
    stuck = 0;
    longest_wait = 0;
    foreach (starts[i])
      foreach (stubs[j])
        piece_wait_case(starts[i], stubs[j], sent, stuck, longest_wait);
    $display("case 1b: %0d of %0d cells left in time, %0d stayed queued, longest wait %0d ns", sent, sent + stuck,
             stuck, longest_wait);
    $display("FIGURE piece_wait_max_ns %0d", longest_wait);

    // 2: swaps d ns after a cycle start, with and without a cycle time extension
    status_read_cycles(2, read_cycles);
    $display("case 2: a LIST_STATUS read takes up to %0d core cycles", read_cycles);
    for (int extension = 100; extension >= 0; extension -= 100) begin
      longest = 0;
      swaps_late = 0;
      swaps = 0;
      for (int trial = 0; trial < 10; trial++) begin
        swap_behind_piece_case(extension, 3 + (29 * trial) / 9, 5000 + 700 * trial + random_below(700), read_cycles,
                               longest, swaps_late);
        swaps++;
      end
      $display("case 2 (extension %0d ns): %0d swaps checked, %0d late, longest PENDING %0d cycles", extension, swaps,
               swaps_late, longest);
      $display("FIGURE swap_pending_max_ext%0d %0d", extension, longest);
    end

    // 3: the copy of 128 entries under a 72 ns cycle
    status_read_cycles(1, read_cycles);
    $display("case 3: a LIST_STATUS read takes up to %0d core cycles", read_cycles);
    longest = 0;
    for (int trial = 0; trial < 2; trial++)
      copy_under_short_cycle_case(trial, read_cycles, longest);
    $display("FIGURE copy_pending_cycles %0d", longest);

    foreach (pieces_failed[label])
      $display("%s: %0d failures", label, pieces_failed[label]);
    check_counters();
  endtask
