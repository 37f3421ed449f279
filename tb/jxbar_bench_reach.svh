  // Closes and openings far ahead, a swap held by a long cycle time extension, the copy under a short cycle

  // Word 0 of cell c must reach the MAC within 8 edges of the first PTP sample past `opening`, and not
  // before it. The wait ends `slack` ns past the opening.
  task automatic opening_check(string label, jxbar_cell c, longint opening, longint slack);
    longint sample_edge;
    longint word_edge;
    int at;
    while (header_at(c.dest, c) < 0 && ptp_now < opening + slack)
      @(tick);
    at = header_at(c.dest, c);
    if (at >= 0 && transfers[c.dest][at].ptp < opening) begin
      fail($sformatf("%s: output %0d: %s reached the MAC at PTP %0d, %0d ns before its class opens at %0d", label,
                     c.dest, c.describe(), transfers[c.dest][at].ptp, opening - transfers[c.dest][at].ptp, opening));
      return;
    end
    if (at < 0) begin
      fail($sformatf("%s: output %0d: %s still queued %0d ns after its class opened at PTP %0d", label, c.dest,
                     c.describe(), slack, opening));
      return;
    end
    edge_reaching(opening, sample_edge);
    word_edge = transfers[c.dest][at].at_edge;
    if (word_edge > sample_edge + 8)
      fail($sformatf("%s: output %0d: word 0 of %s reached the MAC %0d edges after the first PTP sample past the opening at %0d, bound 8",
                     label, c.dest, c.describe(), word_edge - sample_edge, opening));
    else
      $display("%s: output %0d: word 0 %0d edges after the first PTP sample past the opening", label, c.dest,
               word_edge - sample_edge);
  endtask

  // a: on output 2 (T 291 ns) class 6 opens at entry 5 for 6 us, stays open through the piece of
  // 20 ns that the cycle's end cuts from entry 6, and through entries 0 to 3 of the next cycle. A
  // 25-cell frame fits in that stretch of 10,020 ns, though not before the end of entry 0, so it
  // needs the close beyond the current entry, the piece and the entry after it.
  task automatic reach_deep_cases();
    logic [31:0] list[];
    longint change;
    longint start;
    mac_rate(2, 12800);
    list = new[7];
    list[0] = {gates_of(8'hFC), 24'd1000};
    list[1] = {gates_of(8'hF3), 24'd1000};
    list[2] = {gates_of(8'hCF), 24'd1000};
    list[3] = {gates_of(8'hFC), 24'd1000};
    list[4] = {gates_of(8'hBF), 24'd2000};
    list[5] = {gates_of(8'hF3), 24'd6000};
    list[6] = {gates_of(8'hCF), 24'd1000};
    run_list(2, list, 12020, change);

    // queued while the class is closed: it goes at the opening
    start = cycle_ahead(change, 12020, 4200, 200);
    while (ptp_now < start + 4200)
      @(tick);
    deep_fit_case("reach a1", 2, 0, 6, 1500, start + 6000, start + 16020, start + 18020, 0, list, 12020, change);

    // 9 us and 8.2 us before the close
    start = cycle_ahead(change, 12020, 7000, 100);
    while (ptp_now < start + 7000)
      @(tick);
    deep_fit_case("reach a2", 2, 1, 6, 1500, start, start + 16020, start + 18020, 0, list, 12020, change);
    start = cycle_ahead(change, 12020, 7800, 100);
    while (ptp_now < start + 7800)
      @(tick);
    deep_fit_case("reach a3", 2, 3, 6, 1440, start, start + 16020, start + 18020, 0, list, 12020, change);
    mac_rate(2, 0);
  endtask

  // b: output 2 (T 291 ns) closes class 4 for 40 us twice a cycle, once after an entry of 1 us and
  // once after a piece of 20 ns that the cycle's end cuts. Each close ends over 34 us ahead of the
  // boundary before it, past 63 cells of T. A cell of class 4 queued 30 us before each opening must
  // wait for it and then leave within 8 edges.
  task automatic reach_far_case();
    logic [31:0] list[];
    longint change;
    longint start;
    longint openings[2];
    jxbar_cell c;
    list = new[6];
    list[0] = {gates_of(8'hEF), 24'd40000};
    list[1] = {8'hFF, 24'd10000};
    list[2] = {gates_of(8'hEE), 24'd1000};
    list[3] = {gates_of(8'hEF), 24'd40000};
    list[4] = {8'hFF, 24'd10000};
    list[5] = {gates_of(8'hEE), 24'd1000};
    run_list(2, list, 101020, change);

    // the second cycle, whose first close follows the piece of the one before
    start = change + 101020;
    openings = '{start + 40000, start + 91000};
    foreach (openings[n]) begin
      while (ptp_now < openings[n] - 30000)
        @(tick);
      start_record();
      queue_frame(0, 2, 4, 1 + random_below(60));
      c = sendq[0][stream_of(2, 4)][$];
      opening_check($sformatf("reach b%0d", n + 1), c, openings[n], 2000);
      wait_drained(400);
    end
  endtask

  // c: output 3 (T 291 ns) runs 0xB1 for 3,000 ns and 0x45 cut to 8 ns by a cycle of 3,008 ns, with a
  // cycle time extension of 2^25 ns. A swap to a list that opens every class comes d ns after a
  // cycle start, with CONFIG_CHANGE `ahead` ns before it, so that cycle is not started and the
  // piece holds until the change time. A cell of class 4, which only 0xB1 opens, waits from 150 ns
  // before the piece and must leave from the change time on, within 8 edges. PENDING must clear
  // within 300 cycles of the change time.
  task automatic reach_extension_case(longint d, longint ahead);
    logic [31:0] running[];
    logic [31:0] list[];
    longint change;
    longint start;
    longint change_edge;
    int taken;
    bit done;
    jxbar_cell c;
    string label;
    label = $sformatf("reach c (d %0d ns)", d);
    running = new[2];
    running[0] = {gates_of(8'hB1), 24'd3000};
    running[1] = {gates_of(8'h45), 24'd1397};
    program_list(3, running, -3000, 3008, change, 64'd33554432);
    while (ptp_now < change + 100)
      @(tick);
    wait_cycles(400);

    list = new[1];
    list[0] = {8'hFF, 24'd5000};
    start = cycle_ahead(change, 3008, d, ahead + 2000);
    write_admin(3, list, start + d, 5000);
    while (ptp_now < start + d - ahead)
      @(tick);
    write_expect(port_reg(3, CONFIG_CHANGE), 32'h1, OKAY);
    change = model.gate[3].change_time;
    if (change != start + d)
      fail($sformatf("%s: bench: change time %0d, expected the base %0d", label, change, start + d));
    while (ptp_now < start - 158)
      @(tick);
    start_record();
    queue_frame(1, 3, 4, 1 + random_below(60));
    c = sendq[1][stream_of(3, 4)][$];
    opening_check(label, c, change, 2000);
    edge_reaching(change, change_edge);
    pending_cycles(3, change_edge, taken, done);
    if (!done || taken > 300)
      fail($sformatf("%s: output 3: PENDING %s %0d cycles after the change time, bound 300 core cycles", label,
                     done ? "read clear" : "still set", taken));
    else
      $display("%s: PENDING read clear %0d cycles after the change time", label, taken);
    wait_drained(400);
  endtask

  // d: the copy of 128 entries of 64 ns under a 72 ns cycle on output 2, with T at its reset value.
  // PENDING must read clear within 300 core cycles of the change time.
  task automatic reach_copy_case();
    logic [31:0] running[];
    logic [31:0] list[];
    longint change;
    longint base;
    longint change_edge;
    int taken;
    bit done;
    running = new[1];
    running[0] = {8'hFF, 24'd5000};
    run_list(2, running, 5000, change);
    wait_cycles(400);
    list = new[128];
    foreach (list[e])
      list[e] = {gates_of(8'(random32())), 24'd64};
    foreach (list[e])
      write_expect(port_reg(2, ADMIN_LIST + 4 * e), list[e], OKAY);
    write_expect(port_reg(2, ADMIN_LENGTH), 32'd128, OKAY);
    write_expect(port_reg(2, ADMIN_CYCLE), 32'd72, OKAY);
    write_expect(port_reg(2, ADMIN_CYCLE_EXT), 32'd0, OKAY);
    base = ptp_now + 6600 + random_below(500);
    write_expect(port_reg(2, ADMIN_BASE_LO), base[31:0], OKAY);
    write_expect(port_reg(2, ADMIN_BASE_HI), base[63:32], OKAY);
    write_expect(port_reg(2, CONFIG_CHANGE), 32'h1, OKAY);
    change = model.gate[2].change_time;
    if (change != base)
      fail($sformatf("reach d: bench: change time %0d, expected the base %0d", change, base));
    edge_reaching(change, change_edge);
    pending_cycles(2, change_edge, taken, done);
    if (!done || taken > 300)
      fail($sformatf("reach d: output 2: PENDING %s %0d cycles after the change time of a 128-entry list of 64 ns entries under a 72 ns cycle, bound 300 core cycles",
                     done ? "read clear" : "still set", taken));
    else
      $display("reach d: PENDING read clear %0d cycles after the change time", taken);
  endtask

  task automatic test_reach();
    longint spans[5];
    if (watchdog_cycles != 0 && watchdog_cycles < 150000)
      watchdog_cycles = 150000;
    set_port(2, 8'h00, 16'd291);
    set_port(3, 8'h00, 16'd291);
    commit();
    reach_deep_cases();
    reach_far_case();
    spans = '{3, 32, 600, 1500, 2900};
    foreach (spans[n])
      reach_extension_case(spans[n], 5000 + 1500 * n + random_below(700));
    set_port(2, 8'h00, 16'h200);
    commit();
    reach_copy_case();
    check_counters();
  endtask
