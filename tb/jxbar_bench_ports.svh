  // Preemption rules, credit restart and held frames

  // Wait until word 0 of a cell has reached output o, or fail after `limit` cycles
  task automatic wait_header(int o, jxbar_cell c, int limit);
    for (int n = 0; n < limit; n++) begin
      if (header_at(o, c) >= 0)
        return;
      @(tick);
    end
    fail($sformatf("output %0d: %s did not leave within %0d cycles", o, c.describe(), limit));
  endtask

  // Abort words of one side in the record of output o, from index `from`
  function automatic int abort_words_of(int o, bit express, int from);
    int n;
    n = 0;
    for (int k = from; k < transfers[o].size(); k++)
      if (abort_at(o, k) && transfers[o][k].express === express)
        n++;
    return n;
  endfunction

  function automatic int first_abort_of(int o, bit express, int from);
    for (int k = from; k < transfers[o].size(); k++)
      if (abort_at(o, k) && transfers[o][k].express === express)
        return k;
    return -1;
  endfunction

  // Output 0, class 2 preemptable and class 6 express. Port 2 sends the first cell of a class 6 frame
  // of 200 bytes, which leaves. Port 1 sends a class 2 frame in cells of 150, 90 and 30 bytes, the last
  // one 300 cycles late. While the output waits for that last cell, port 2 starts a new frame in the
  // express queue, so the express frame is closed by an abort word. Under 64 bytes of the preemptable
  // frame remain after its 90-byte cell, so the abort word must wait for the 30-byte cell.
  task automatic express_abort_boundary_case();
    jxbar_cell express_first;
    jxbar_cell express_new;
    jxbar_cell cells[3];
    int at;
    int abort_index;
    set_port(0, preempt_of(8'h04), 16'd201);
    commit();
    start_record();
    express_first = make_cell(2, 0, 6, 1, 1, 0, 200);
    push_cell(express_first);
    wait_header(0, express_first, 200);
    cells[0] = make_cell(1, 0, 2, 0, 1, 0, 150);
    cells[1] = make_cell(1, 0, 2, 0, 0, 0, 90);
    cells[2] = make_cell(1, 0, 2, 0, 0, 1, 30);
    push_cell(cells[0]);
    push_cell(cells[1]);
    wait_header(0, cells[1], 300);
    wait_cycles(24);
    express_new = make_cell(2, 0, 6, 1, 1, 1, 60);
    push_cell(express_new);
    wait_cycles(300);
    push_cell(cells[2]);
    wait_drained(1000);
    record_on = 0;

    at = header_at(0, cells[2]);
    abort_index = first_abort_of(0, 1, 0);
    if (abort_index < 0)
      fail("output 0: the express frame that lost a cell was not closed by an abort word");
    else if (at >= 0 && abort_index < at)
      fail($sformatf("output 0: express abort word at PTP %0d between the 90-byte and the 30-byte cell of a preemptable frame, where under 64 bytes of it remain",
                     transfers[0][abort_index].ptp));
    else
      $display("express abort word %0d words after the 30-byte cell's header", abort_index - at);
  endtask

  // Output 0 at T 598 ns, its MAC taking a word every 32 ns. Class 6 (express) and class 2
  // (preemptable) are closed for 3 us, then class 6 opens for `width` ns, class 2 from 400 ns after
  // it for the rest of the cycle. A 13-cell class 2 frame and a two-cell class 6 frame (120 bytes, fed
  // back to back) wait before the opening. The express frame's second cell fits exactly or with room,
  // so it must follow the first one before any preemptable cell, and the frame must leave whole.
  task automatic exact_fit_case(int width);
    logic [31:0] list[];
    longint change;
    longint cycle_time;
    longint start;
    jxbar_cell express_cells[$];
    jxbar_cell preempt_cells[$];
    int second;
    int preempt_first;
    list = new[4];
    list[0] = {gates_of(8'h33), 24'd3000};
    list[1] = {gates_of(8'hF3), 24'd400};
    list[2] = {8'hFF, 24'(width - 400)};
    list[3] = {gates_of(8'h3F), 24'd10000};
    cycle_time = 13000 + width;
    run_list(0, list, cycle_time, change);
    start = cycle_ahead(change, cycle_time, 0, 800);
    while (ptp_now < start + 500)
      @(tick);
    start_record();
    queue_frame(1, 0, 2, 780);
    preempt_cells = sendq[1][stream_of(0, 2)];
    queue_frame(2, 0, 6, 120);
    express_cells = sendq[2][stream_of(0, 6)];
    wait_drained(6000);
    record_on = 0;

    second = header_at(0, express_cells[1]);
    preempt_first = header_at(0, preempt_cells[0]);
    if (header_at(0, express_cells[0]) < 0 || second < 0 || abort_words_of(0, 1, 0) > 0)
      fail($sformatf("output 0: express frame fed back to back cut behind a preemptable cell (class 6 open for %0d ns, T 598 ns); a frame whose cells follow closely is cut only when a swap or a resynchronisation moves its close",
                     width));
    else if (preempt_first >= 0 && preempt_first < second)
      fail($sformatf("output 0: a preemptable cell went before the second cell of an express frame fed back to back (class 6 open for %0d ns)",
                     width));
    else
      $display("class 6 open for %0d ns: express frame whole, its second cell at PTP %0d, %0d ns before the close",
               width, transfers[0][second].ptp, start + 3000 + width - transfers[0][second].ptp);
  endtask

  // Output 0 at T 291 ns, its MAC taking a word every 12.8 ns. Class 6 (express) closes at C. A
  // class 6 frame from port 2 starts at C - 1.6 us and its later cells come just after C, so it is cut.
  // A class 2 frame A of `a_length` bytes from port 1 starts at C - 1.2 us and sends two cells.
  // `offset` cycles from the cut frame's next cell, port 1 starts a new frame in A's queue, so A is
  // closed by an abort word, and then sends a single-cell frame B and a frame D of `length` bytes. D
  // must leave whole. With A of 180 bytes under 64 bytes of it remain after its second cell, so the
  // express abort word of the cut must wait for A's abort word, which comes 40 cycles later.
  task automatic stale_abort_case(int offset, int length, int a_length, longint cycle_time, longint change);
    longint close;
    jxbar_cell express_cells[$];
    jxbar_cell frame_a[$];
    jxbar_cell frame_d[$];
    jxbar_cell trigger;
    jxbar_cell single;
    int missing;
    int d_first;
    close = change + 6000;
    while (close - 1700 < ptp_now + 100)
      close += cycle_time;
    while (ptp_now < close - 1600)
      @(tick);
    start_record();
    for (int j = 0; j < 3; j++)
      express_cells.push_back(make_cell(2, 0, 6, 1, j == 0, j == 2, 180 - 60 * j));
    for (int j = 0; j < 2; j++)
      frame_a.push_back(make_cell(1, 0, 2, 0, j == 0, 0, a_length - 60 * j));
    push_cell(express_cells[0]);
    while (ptp_now < close - 1200)
      @(tick);
    push_cell(frame_a[0]);
    push_cell(frame_a[1]);
    trigger = make_cell(1, 0, 2, 0, 1, 1, 60);
    single = make_cell(1, 0, 2, 0, 1, 1, 60);
    for (int j = 0; j < (length + 59) / 60; j++)
      frame_d.push_back(make_cell(1, 0, 2, 0, j == 0, j == (length + 59) / 60 - 1, length - 60 * j));
    while (ptp_now < close + 30)
      @(tick);
    if (offset < 0) begin
      push_cell(trigger);
      push_cell(single);
      foreach (frame_d[j])
        push_cell(frame_d[j]);
      wait_cycles(-offset);
    end
    push_cell(express_cells[1]);
    push_cell(express_cells[2]);
    if (offset >= 0) begin
      wait_cycles(offset);
      push_cell(trigger);
      push_cell(single);
      foreach (frame_d[j])
        push_cell(frame_d[j]);
    end
    wait_drained(3000);
    record_on = 0;

    missing = 0;
    foreach (frame_d[j])
      if (header_at(0, frame_d[j]) < 0)
        missing++;
    d_first = header_at(0, frame_d[0]);
    if (header_at(0, single) < 0 || missing > 0 || (d_first >= 0 && abort_words_of(0, 0, d_first) > 0))
      fail($sformatf("output 0: frame of %0d cells lost %0d cells after a preemptable abort word, with a new frame in the aborted queue %0d cycles from the cut express frame's next cell; a frame that lost no cell leaves whole",
                     frame_d.size(), missing, offset));
    if (abort_words_of(0, 1, 0) != 1)
      fail($sformatf("output 0: %0d express abort words for one cut express frame (offset %0d)",
                     abort_words_of(0, 1, 0), offset));
  endtask

  task automatic test_preempt_rules();
    logic [31:0] list[];
    longint change;
    int widths[4] = '{1300, 1450, 1600, 1750};
    express_abort_boundary_case();

    set_port(0, preempt_of(8'h04), 16'd598);
    commit();
    mac_rate(0, 32000);
    foreach (widths[k])
      exact_fit_case(widths[k]);
    mac_rate(0, 0);

    set_port(0, preempt_of(8'h04), 16'd291);
    commit();
    mac_rate(0, 12800);
    list = new[2];
    list[0] = {8'hFF, 24'd6000};
    list[1] = {gates_of(8'h3F), 24'd4000};
    run_list(0, list, 10000, change);
    stale_abort_case(40, 180, 180, 10000, change);
    for (int offset = -8; offset <= 8; offset += 2)
      stale_abort_case(offset, 180 + 60 * ((offset + 8) % 5), 240, 10000, change);
    mac_rate(0, 0);
    check_counters();
  endtask

  // A second core reset after `granted` cycles of initial credits, while credit_init is still high. The
  // sender clears its counters at every rise of credit_init, and must end with two credits per queue.
  // With the outputs stalled every queue then fills to two cells without a full-queue drop.
  task automatic restart_case(int granted);
    int filled;
    core_reset(4);
    for (int n = 0; n < 200 && !(init_seen[0] && init_cycles[0] >= granted); n++)
      @(tick);
    if (credit_init[0] !== 1'b1 || init_cycles[0] != granted)
      fail($sformatf("port 0: %0d cycles of initial credits with credit_init %b, expected %0d while high",
                     init_cycles[0], credit_init[0], granted));
    core_reset(3);
    wait_init_done(200);
    wait_cycles(4);
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < 4; d++)
        for (int q = 0; q < QUEUES; q++)
          if (d != i && credits[i][d][q] != 2)
            fail($sformatf("port %0d holds %0d credits for output %0d queue %0d after a core reset during %0d cycles of initial credits, expected two",
                           i, credits[i][d][q], d, q, granted));

    for (int o = 0; o < 4; o++) begin
      ready_mode[o] = 3;
      model.ready_steady[o] = 0;
    end
    for (int i = 0; i < 4; i++)
      for (int k = 1; k < 4; k++)
        for (int q = 0; q < QUEUES; q++)
          queue_frame(i, (i + k) % 4, model.lowest_class(q), 180);
    for (int n = 0; n < 1000; n++) begin
      filled = 0;
      for (int i = 0; i < 4; i++)
        for (int d = 0; d < 4; d++)
          for (int q = 0; q < QUEUES; q++)
            if (d != i && model.occupancy[i][d][q] >= 2)
              filled++;
      if (filled == 12 * QUEUES)
        break;
      @(tick);
    end
    wait_cycles(40);
    for (int o = 0; o < 4; o++)
      ready_mode[o] = 0;
    wait_drained(3000);
    for (int o = 0; o < 4; o++)
      model.ready_steady[o] = 1;
    for (int p = 0; p < 4; p++) begin
      if (model.drop_full[p] != 0)
        fail($sformatf("port %0d: %0d cells dropped as queue full after a core reset during %0d cycles of initial credits",
                       p, model.drop_full[p], granted));
      read_expect(port_reg(p, DROP_QUEUE_FULL), 32'd0, 32'hFFFF, OKAY);
    end
  endtask

  task automatic test_credit_restart();
    int granted[3] = '{2, 4, 6};
    foreach (granted[k])
      restart_case(granted[k]);
    check_counters();
  endtask

  // Output 0 at T 291 ns runs no list, with classes 2 and 4 preemptable. A swap 25 us ahead puts in
  // service a list of one entry that closes class 4 and opens class 2. A 20-cell class 4 frame from
  // port 1, fed one cell every 300 cycles, stops at the change time. After HELD_LIMIT cycles in which
  // its gate gives it no room it must be cut by a preemptable abort word, count in GATE_OVERRUN and
  // have its later cells discarded. A two-cell class 2 frame from port 2 then leaves.
  task automatic test_held_frame();
    logic [31:0] list[];
    logic [31:0] value;
    longint change;
    longint change_edge;
    longint last_push;
    longint abort_edge;
    jxbar_cell held[$];
    jxbar_cell other[$];
    int pushed;
    int sent;
    int abort_index;
    bit done;
    watchdog_cycles = cycle + HELD_LIMIT + 30000;
    set_port(0, preempt_of(8'h14), 16'd291);
    commit();
    list = new[1];
    list[0] = {gates_of(8'hEF), 24'd10000};
    program_list(0, list, -25000, 10000, change);
    start_record();
    for (int j = 0; j < 20; j++)
      held.push_back(make_cell(1, 0, 4, 0, j == 0, j == 19, 1200 - 60 * j));
    for (int j = 0; j < 2; j++)
      other.push_back(make_cell(2, 0, 2, 0, j == 0, j == 1, 120 - 60 * j));

    // one cell every 300 cycles, the next once the one before has gone
    pushed = 0;
    last_push = 0;
    change_edge = -1;
    done = 0;
    for (longint n = 0; n < HELD_LIMIT + 12000 && !done; n++) begin
      @(tick);
      if (pushed < held.size() && sendq[1][stream_of(0, 4)].size() == 0 && active[1] == null &&
          cycle >= last_push + 300) begin
        push_cell(held[pushed]);
        pushed++;
        last_push = cycle;
      end
      if (change_edge < 0 && ptp_now >= change) begin
        change_edge = cycle + 1;
        if (header_at(0, held[held.size() - 1]) >= 0)
          fail("output 0: the held frame ended before the change time");
      end
      if (change_edge >= 0 && cycle == change_edge + 100) begin
        push_cell(other[0]);
        push_cell(other[1]);
      end
      if (change_edge >= 0 && cycle > change_edge + 100 && header_at(0, other[1]) >= 0)
        done = 1;
      if (change_edge >= 0 && cycle > change_edge + HELD_LIMIT + 4200)
        break;
    end

    sent = 0;
    while (sent < held.size() && header_at(0, held[sent]) >= 0)
      sent++;
    abort_index = first_abort_of(0, 0, 0);
    $display("held frame: %0d of %0d cells left before the change time", sent, held.size());
    if (sent == 0 || sent == held.size())
      fail($sformatf("output 0: %0d of %0d cells of the class 4 frame left, expected it to stop at the change time",
                     sent, held.size()));
    if (abort_index < 0) begin
      fail($sformatf("output 0: a preemptable frame held %0d cycles by a gate that gives it no room was not cut, the limit is %0d, and class 2 %s",
                     cycle - change_edge, HELD_LIMIT, done ? "passed it" : "still waits"));
    end else begin
      abort_edge = transfers[0][abort_index].at_edge;
      $display("held frame cut %0d cycles after the change time", abort_edge - change_edge);
      if (abort_edge < change_edge + HELD_LIMIT - 150 || abort_edge > change_edge + HELD_LIMIT + 150)
        fail($sformatf("output 0: the held frame was cut %0d cycles after its gate closed, expected %0d to within 150",
                       abort_edge - change_edge, HELD_LIMIT));
      if (sent > 0 && abort_index < header_at(0, held[sent - 1]) + 16)
        fail("output 0: the abort word of the held frame came before its last cell had left");
      if (!done || header_at(0, other[0]) < abort_index)
        fail("output 0: the class 2 frame did not follow the cut of the held frame");
    end

    // the rest of the frame at once, and a frame that was never cut is let out
    for (int j = pushed; j < held.size(); j++)
      push_cell(held[j]);
    if (!done)
      open_all(0);
    wait_drained(12000);
    record_on = 0;
    for (int j = sent; j < held.size(); j++)
      if (abort_index >= 0 && header_at(0, held[j]) >= 0)
        fail($sformatf("output 0: cell %0d of the cut held frame left", j));
    read_value(port_reg(0, GATE_OVERRUN), value);
    if (abort_index >= 0 && value[15:0] != 16'd1)
      fail($sformatf("output 0: GATE_OVERRUN %0d after one held frame was cut, expected 1", value[15:0]));
    check_counters();
  endtask
