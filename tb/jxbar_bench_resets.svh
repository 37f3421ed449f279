  // Core resets in the middle of express traffic and of a running list

  // Wait until output o hands the MAC, or holds for it, word 4 to 12 of a cell on the given side
  task automatic wait_mid_cell(int o, bit express, int limit);
    for (int n = 0; n < limit; n++) begin
      @(tick);
      if (eg_valid[o] === 1'b1 && eg_express[o] === express && model.in_cell[o] && model.word_index[o] >= 4 &&
          model.word_index[o] <= 12)
        return;
    end
    fail($sformatf("output %0d: no %s cell in flight for the core reset", o, express ? "express" : "preemptable"));
  endtask

  // Single-cell frames of one class from every other port, word 0 on the same edge, to idle output o.
  // After a core reset the turn starts at ingress (o + 1) mod 4, so they leave in ascending port order
  // from there.
  task automatic first_turn_case(string label, int o, int cls);
    jxbar_cell cells[3];
    int order[3];
    int at[3];
    int k;
    k = 0;
    for (int p = 1; p < 4; p++) begin
      cells[k] = make_cell((o + p) % 4, o, cls, express_for(o, cls), 1, 1, 1 + random_below(60));
      order[k] = (o + p) % 4;
      k++;
    end
    start_record();
    foreach (cells[j])
      push_cell(cells[j]);
    wait_drained(400);
    record_on = 0;
    foreach (cells[j]) begin
      at[j] = header_at(o, cells[j]);
      if (at[j] < 0)
        fail($sformatf("%s: output %0d: %s did not leave", label, o, cells[j].describe()));
      else if (cells[j].in_edge != cells[0].in_edge)
        fail($sformatf("%s: bench: word 0 of %s entered at edge %0d, the first cell's at %0d", label,
                       cells[j].describe(), cells[j].in_edge, cells[0].in_edge));
      else if (transfers[o][at[j]].express !== express_for(o, cls))
        fail($sformatf("%s: output %0d: %s left with express %b, PREEMPT gives %b", label, o, cells[j].describe(),
                       transfers[o][at[j]].express, express_for(o, cls)));
    end
    if (at[0] >= 0 && at[1] >= 0 && at[2] >= 0 && !(at[0] < at[1] && at[1] < at[2])) begin
      string left;
      left = "";
      for (int k = 0; k < transfers[o].size(); k++)
        foreach (cells[j])
          if (k == at[j])
            left = {left, $sformatf(" %0d", order[j])};
      fail($sformatf("%s: output %0d: class %0d frames from ports %0d, %0d and %0d, entering on one edge after a core reset, left from ports%s; the turn starts at port %0d",
                     label, o, cls, order[0], order[1], order[2], left, order[0]));
    end else
      $display("%s: output %0d: class %0d frames left from ports %0d, %0d, %0d in turn", label, o, cls, order[0],
               order[1], order[2]);
  endtask

  // Output 2, classes 0 to 3 preemptable. A 10-cell class 1 frame from port 0 is interrupted by a
  // 5-cell class 6 express frame from port 3, and the core is reset in the middle of an express cell,
  // with the MAC taking every word (round 0) or holding ready low (round 1). Until COMMIT the core's
  // PREEMPT is zero, so every frame is express. Then preemptable and express frames each leave with
  // their own express flag and within the latency bound, and both turns start again at port 3.
  task automatic express_reset_case(int round);
    string label;
    jxbar_cell cells[$];
    label = $sformatf("express reset %0d", round);
    set_port(2, preempt_of(8'h0F), 16'd201);
    commit();
    queue_frame(0, 2, 1, 600);
    wait_cycles(60);
    queue_frame(3, 2, 6, 300);
    wait_mid_cell(2, 1, 600);
    if (round == 1) begin
      ready_mode[2] = 3;
      model.ready_steady[2] = 0;
      wait_cycles(3);
    end
    if (model.side_open[2][0] !== 1 || model.side_src[2][0] != 0 || model.side_open[2][1] !== 1 ||
        model.side_src[2][1] != 3)
      fail($sformatf("%s: bench: the class 1 frame of port 0 and the express frame of port 3 are not both open on output 2",
                     label));
    $display("%s: core reset with an express cell on output 2 at word %0d, ready %b", label, model.word_index[2],
             eg_ready[2]);
    core_reset(4 + round);
    ready_mode[2] = 0;
    wait_init_done(400);
    model.ready_steady[2] = 1;
    wait_cycles(2);

    // PREEMPT's core copy is zero until COMMIT
    start_record();
    cells.push_back(make_cell(1, 2, 1, 1, 1, 1, 40));
    push_cell(cells[$]);
    wait_drained(400);
    if (header_at(2, cells[$]) < 0 || transfers[2][header_at(2, cells[$])].express !== 1'b1)
      fail($sformatf("%s: output 2: a class 1 cell before COMMIT did not leave as express", label));
    read_expect(port_reg(2, PREEMPT), 32'h0F, 32'hFF, OKAY);
    commit();

    // a preemptable frame, an express frame, then both at once
    queue_frame(1, 2, 1, 100);
    wait_drained(400);
    queue_frame(0, 2, 6, 120);
    wait_drained(400);
    queue_frame(0, 2, 2, 480);
    wait_cycles(40);
    queue_frame(3, 2, 7, 180);
    wait_drained(800);
    record_on = 0;
    foreach (transfers[2][j])
      if (transfers[2][j].abort === 1'b1)
        fail($sformatf("%s: output 2: an abort word after the reset, at edge %0d", label, transfers[2][j].at_edge));

    // both turns start at port 3 again; the first case runs before any frame after a second reset
    core_reset(3);
    wait_init_done(400);
    commit();
    first_turn_case(label, 2, 6);
    first_turn_case(label, 2, 1);
  endtask

  // Output 0 (T 291 ns) runs the list of lookahead case d: class 6 closed in entry 3 only, 2 us, with
  // a cycle of 8.5 us that cuts entry 7. A 20-cell frame queued in the closed entry must start at the
  // opening on the engine's deep fit. The core is reset while a second such frame runs in the next
  // window. Afterwards no list runs and class 6 leaves at once, the list's status and lengths read
  // their reset values, and the same list put in service again gives the same fits: the frame waits
  // for the opening, starts there, and one that no longer fits its window waits for the next one.
  task automatic reach_reset_case();
    logic [31:0] list[];
    longint change;
    longint start;
    jxbar_cell c;
    set_port(0, preempt_of(8'h0F), 16'd291);
    commit();
    list = new[8];
    for (int e = 0; e < 8; e++)
      list[e] = {(e == 3) ? gates_of(8'hBF) : gates_of(8'hFF ^ 8'(1 << (e % 4))), 24'((e == 3) ? 2000 : 1000)};
    run_list(0, list, 8500, change);
    start = cycle_ahead(change, 8500, 3500, 200);
    while (ptp_now < start + 3500)
      @(tick);
    deep_fit_case("reach reset a", 0, 2, 6, 1200, start + 5000, start + 11500, start + 13500, 0, list, 8500, change);

    // the reset comes during the fourth cell of a frame that started on the deep fit
    start = cycle_ahead(change, 8500, 5000, 100);
    while (ptp_now < start + 5000)
      @(tick);
    start_record();
    queue_frame(1, 0, 6, 1200);
    c = sendq[1][stream_of(0, 6)][0];
    while (header_at(0, c) < 0 && ptp_now < start + 6000)
      @(tick);
    if (header_at(0, c) < 0)
      fail("reach reset b: output 0: a 20-cell frame of class 6 queued at its opening, 6.5 us before its close, did not start within 1 us");
    wait_cycles(56);
    $display("reach reset b: core reset %0d ns into the class 6 window, %0d ns before its close", ptp_now - start,
             start + 11500 - ptp_now);
    core_reset(6);
    wait_init_done(400);
    record_on = 0;
    read_expect(port_reg(0, LIST_STATUS), 32'h0, 32'h7, OKAY);
    read_expect(port_reg(0, OPER_LENGTH), 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(port_reg(0, CELL_TIME), 32'd291, 32'hFFFF, OKAY);
    commit();

    // all gates open with no list, so the model checks latency on it
    queue_frame(2, 0, 6, 1200);
    wait_drained(800);

    // the list again
    run_list(0, list, 8500, change);
    start = cycle_ahead(change, 8500, 3500, 200);
    while (ptp_now < start + 3500)
      @(tick);
    deep_fit_case("reach reset c", 0, 2, 6, 1200, start + 5000, start + 11500, start + 13500, 0, list, 8500, change);
    start = cycle_ahead(change, 8500, 6800, 100);
    while (ptp_now < start + 6800)
      @(tick);
    deep_fit_case("reach reset d", 0, 3, 6, 1200, start + 5000, start + 11500, start + 13500, 0, list, 8500, change);
    open_all(0);
  endtask

  task automatic test_resets();
    for (int round = 0; round < 2; round++)
      express_reset_case(round);
    reach_reset_case();
    check_counters();
  endtask
