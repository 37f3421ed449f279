  // List swaps and the segment window

  // Slave's acceptance of one write, watched from the pins
  bit      watch_write;
  logic [15:0] watch_addr;
  longint  watch_aw_edge;
  longint  watch_w_edge;

  initial begin
    forever begin
      @(tick);
      #(period_ns * 0.4);
      if (watch_write && axi_aclk === 1'b0) begin
        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_awaddr == watch_addr)
          watch_aw_edge = cycle + 1;
        if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
          watch_w_edge = cycle + 1;
      end
    end
  end

  // First edge whose PTP sample reaches t, waiting for it if need be
  task automatic edge_reaching(longint t, output longint at_edge);
    at_edge = edge_at_or_past(t);
    while (at_edge < 0) begin
      @(tick);
      at_edge = edge_at_or_past(t);
    end
  endtask

  // Admin list and parameters without CONFIG_CHANGE
  task automatic write_admin(int o, logic [31:0] entries[], longint base, longint cycle_time, longint extension = 0);
    foreach (entries[e])
      write_expect(port_reg(o, ADMIN_LIST + 4 * e), entries[e], OKAY);
    write_expect(port_reg(o, ADMIN_LENGTH), entries.size(), OKAY);
    write_expect(port_reg(o, ADMIN_BASE_LO), base[31:0], OKAY);
    write_expect(port_reg(o, ADMIN_BASE_HI), base[63:32], OKAY);
    write_expect(port_reg(o, ADMIN_CYCLE), cycle_time[31:0], OKAY);
    write_expect(port_reg(o, ADMIN_CYCLE_EXT), extension[31:0], OKAY);
  endtask

  // PENDING must clear within the copy's 300 cycles of edge `from`, the swap's edge, or within
  // 430 cycles where one resynchronisation comes during the copy. A read that meets the copy
  // waits for its end, so the answer may come up to 40 cycles later.
  task automatic expect_swap_done(int o, longint from, string what, output bit done, input int bound = 300);
    logic [31:0] status;
    logic [31:0] base_low;
    status = 32'h1;
    while (status[0] && cycle < from + 2500)
      read_value(port_reg(o, LIST_STATUS), status);
    done = !status[0];
    if (!done) begin
      fail($sformatf("output %0d: %s: PENDING still set %0d cycles after the swap was due, the bound is %0d core cycles",
                     o, what, cycle - from, bound));
      return;
    end
    if (cycle - from > bound + 40)
      fail($sformatf("output %0d: %s: PENDING cleared %0d cycles after the swap was due, the bound is %0d core cycles",
                     o, what, cycle - from, bound));
    else
      $display("output %0d: %s: PENDING clear %0d cycles after the swap was due", o, what, cycle - from);
    read_value(port_reg(o, OPER_BASE_LO), base_low);
    if (base_low != model.gate[o].oper_base[31:0])
      fail($sformatf("output %0d: %s: OPER_BASE_LO %h after the swap, the new list's base is %h", o, what, base_low,
                     model.gate[o].oper_base[31:0]));
  endtask

  // A core reset puts an engine that lost a swap back in order; CELL_TIME and PREEMPT go to the core again
  task automatic clean_reset();
    core_reset(2);
    wait_init_done(400);
    commit();
  endtask

  // The list SRAM keeps its contents over a core reset, also after an odd number of swaps
  task automatic reset_after_swap_case();
    logic [31:0] list[];
    logic [31:0] data;
    logic [31:0] written;
    longint change;
    longint base;
    bit done;
    list = new[1];
    list[0] = 32'hFF0003E8;
    program_list(1, list, -3000, 1000, change);
    while (ptp_now < change)
      @(tick);
    expect_swap_done(1, cycle, "list A", done);

    written = {gates_of(8'h0F), 24'h0002BC};
    write_expect(port_reg(1, ADMIN_LIST), written, OKAY);
    core_reset(1);
    wait_init_done(400);
    read_expect(STATUS, 32'h1, 32'h1, OKAY);
    read_value(port_reg(1, ADMIN_LIST), data);
    if (data != written)
      fail($sformatf("output 1: ADMIN_LIST[0] reads %h after a core reset that followed one swap, %h was written before it and the list SRAM keeps its contents",
                     data, written));

    // parameters again, then the swap
    base = next_base(3000, 1000);
    write_expect(port_reg(1, ADMIN_LENGTH), 32'd1, OKAY);
    write_expect(port_reg(1, ADMIN_BASE_LO), base[31:0], OKAY);
    write_expect(port_reg(1, ADMIN_BASE_HI), base[63:32], OKAY);
    write_expect(port_reg(1, ADMIN_CYCLE), 32'd1000, OKAY);
    write_expect(port_reg(1, CONFIG_CHANGE), 32'h1, OKAY);
    change = model.gate[1].change_time;
    while (ptp_now < change + 3000)
      @(tick);
    read_value(port_reg(1, OPER_LIST), data);
    if (data != written)
      fail($sformatf("output 1: OPER_LIST[0] reads %h after CONFIG_CHANGE behind a core reset, the admin list held %h",
                     data, written));
    else
      $display("output 1: the admin list kept over a core reset went into service");
    read_expect(port_reg(1, LIST_STATUS), 32'h4, 32'h7, OKAY);
  endtask

  // An admin write that the slave takes a few cycles before the change time either cancels the
  // swap (the old list runs, CANCELLED) or comes after it (the list as taken at CONFIG_CHANGE runs,
  // no CANCELLED). The write's offset is swept in steps of one cycle.
  task automatic late_write_case();
    logic [31:0] list[];
    logic [31:0] status;
    logic [31:0] oper;
    logic [31:0] admin;
    logic [31:0] base_low;
    logic [31:0] old_entry;
    logic [31:0] old_base;
    logic [31:0] rewrite;
    logic [1:0] resp;
    longint change;
    longint change_edge;
    longint accepted;
    int cycles;
    int offset;
    bit seen[int];
    int cancels;
    int swaps;
    list = new[1];
    list[0] = {8'hFF, 24'd5000};
    run_list(2, list, 5000, change);
    rewrite = 32'hFF000BB8;
    cancels = 0;
    swaps = 0;
    for (int trial = 0; trial < 18; trial++) begin
      read_value(port_reg(2, OPER_LIST), old_entry);
      read_value(port_reg(2, OPER_BASE_LO), old_base);
      list[0] = {gates_of(8'h3C), 24'd3000};
      program_list(2, list, next_base(2500, 1000) + 7 * (trial % 2), 5000, change);

      // the slave takes the write about three cycles after it is issued
      while (ptp_now < change - 7 * (trial / 2) - 14)
        @(tick);
      watch_addr = port_reg(2, ADMIN_LIST);
      watch_aw_edge = -1;
      watch_w_edge = -1;
      watch_write = 1;
      axi_write(port_reg(2, ADMIN_LIST), rewrite, 4'hF, 0, resp, cycles);
      watch_write = 0;
      if (resp == OKAY)
        note_write(port_reg(2, ADMIN_LIST), rewrite, cycle);
      edge_reaching(change, change_edge);
      accepted = (watch_aw_edge > watch_w_edge) ? watch_aw_edge : watch_w_edge;
      offset = int'(change_edge - accepted);
      seen[offset] = 1;
      while (ptp_now < change + 3000)
        @(tick);

      read_value(port_reg(2, LIST_STATUS), status);
      read_value(port_reg(2, OPER_LIST), oper);
      read_value(port_reg(2, OPER_BASE_LO), base_low);
      read_value(port_reg(2, ADMIN_LIST), admin);
      $display("output 2: admin write taken %0d cycles before the change time: LIST_STATUS %h, OPER_LIST[0] %h",
               offset, status[2:0], oper);
      if (resp !== OKAY || accepted < 0)
        fail($sformatf("output 2: admin write %0d cycles before the change time answered %b", offset, resp));
      else if (status[0])
        fail($sformatf("output 2: admin write %0d cycles before the change time left PENDING set 3 us after it", offset));
      else if (status[1] && (oper != old_entry || base_low != old_base))
        fail($sformatf("output 2: admin write %0d cycles before the change time set CANCELLED, but OPER_LIST[0] reads %h and OPER_BASE_LO %h, the old list's are %h and %h (a cancelled swap leaves the old list running)",
                       offset, oper, base_low, old_entry, old_base));
      else if (!status[1] && (oper != list[0] || base_low != change[31:0]))
        fail($sformatf("output 2: admin write %0d cycles before the change time: no CANCELLED, but OPER_LIST[0] reads %h and OPER_BASE_LO %h, the list taken at CONFIG_CHANGE has %h and %h (a list is never put in service half rewritten)",
                       offset, oper, base_low, list[0], change[31:0]));
      if (admin != rewrite)
        fail($sformatf("output 2: ADMIN_LIST[0] reads %h after a write of %h %0d cycles before the change time", admin,
                       rewrite, offset));
      if (status[1])
        cancels++;
      else
        swaps++;
      write_expect(port_reg(2, LIST_STATUS), 32'h2, OKAY);
    end
    for (int k = 3; k <= 9; k++)
      if (!seen.exists(k))
        fail($sformatf("bench: no admin write was taken %0d cycles before a change time", k));
    $display("admin writes before the change time: %0d cancels, %0d swaps", cancels, swaps);
    open_all(2);
  endtask

  // A PTP step during the copy after a swap must not swap again: both lists read back as written,
  // PENDING clears within the copy's bound, and OPER_BASE is the new list's.
  task automatic step_in_copy_case();
    logic [31:0] lists[2][];
    logic [31:0] data;
    longint change;
    longint change_edge;
    longint total;
    int after[3];
    bit done;
    set_port(3, 8'h00, 16'd291);
    commit();
    after = '{0, 15, 38};
    for (int n = 0; n < 2; n++)
      lists[n] = new[128];
    foreach (lists[0][e]) begin
      lists[0][e] = {gates_of(8'(random32())), 24'(64 + random_below(1937))};
      do
        lists[1][e] = {gates_of(8'(random32())), 24'(64 + random_below(1937))};
      while (lists[1][e] == lists[0][e]);
    end
    total = 0;
    foreach (lists[0][e])
      total += longint'(lists[0][e][23:0]);
    program_list(3, lists[0], -3000, total, change);
    while (ptp_now < change + 3000)
      @(tick);

    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] list[];
      int admin_wrong;
      int oper_wrong;
      int first_wrong;
      logic [31:0] first_read;
      longint step;
      list = lists[(trial + 1) % 2];
      total = 0;
      foreach (list[e])
        total += longint'(list[e][23:0]);
      program_list(3, list, -3000, total, change);
      edge_reaching(change, change_edge);
      while (cycle + 1 < change_edge + after[trial])
        @(tick);
      ptp_offset += 60000 + 15000 * trial + random_below(1000);
      @(tick);
      step = ptp_step_edge;
      model.step_edge = step + 16;
      for (int o = 0; o < 4; o++)
        model.guard_closed_until[o] = step + resync_cycles() + 16;
      expect_swap_done(3, change_edge, $sformatf("PTP step %0d cycles after a swap", step - change_edge), done, 430);
      while (cycle < step + 400)
        @(tick);

      admin_wrong = 0;
      oper_wrong = 0;
      first_wrong = -1;
      foreach (list[e]) begin
        read_value(port_reg(3, ADMIN_LIST + 4 * e), data);
        if (data != list[e]) begin
          admin_wrong++;
          if (first_wrong < 0) begin
            first_wrong = e;
            first_read = data;
          end
        end
        read_value(port_reg(3, OPER_LIST + 4 * e), data);
        if (data != list[e]) begin
          oper_wrong++;
          if (first_wrong < 0) begin
            first_wrong = e;
            first_read = data;
          end
        end
      end
      if (admin_wrong > 0 || oper_wrong > 0)
        fail($sformatf("output 3: after a PTP step %0d cycles after a swap, %0d entries of ADMIN_LIST and %0d of OPER_LIST differ from the list as written (entry %0d reads %h, written %h); both read back as written",
                       step - change_edge, admin_wrong, oper_wrong, first_wrong, first_read, list[first_wrong]));
      else
        $display("output 3: PTP step %0d cycles after a swap: both lists read back as written", step - change_edge);
    end
  endtask

  // A PTP step of about 6 us lands a little ahead of a pending change time. The swap comes at its
  // time or at the end of the resynchronisation.
  task automatic step_before_change_case(longint offset, longint landing, longint extension);
    logic [31:0] running[];
    logic [31:0] list[];
    longint change;
    longint start;
    longint step;
    longint change_edge;
    longint landed;
    bit done;
    running = new[2];
    running[0] = {gates_of(8'h3C), 24'd3000};
    running[1] = {8'hFF, 24'd2000};
    program_list(0, running, -3000, 5000, change, extension);
    while (ptp_now < change + 100)
      @(tick);
    list = new[2];
    list[0] = {8'hFF, 24'd4000};
    list[1] = {gates_of(8'h0F), 24'd1000};
    start = cycle_ahead(change, 5000, offset, 9000);
    program_list(0, list, start + offset, 5000, change);
    while (ptp_now < change - landing - 6000 - 7)
      @(tick);
    ptp_offset += change - landing - (ptp_now + 7);
    @(tick);
    step = ptp_step_edge;
    model.step_edge = step + 16;
    for (int o = 0; o < 4; o++)
      model.guard_closed_until[o] = step + resync_cycles() + 16;
    landed = change - ptp_now;
    edge_reaching(change, change_edge);
    if (change_edge < step + resync_cycles())
      change_edge = step + resync_cycles();
    expect_swap_done(0, change_edge, $sformatf("swap %0d ns into a cycle, PTP step landing %0d ns before it, extension %0d",
                                               offset, landed, extension), done);
    if (!done)
      clean_reset();
  endtask

  // A change time a few ns after a cycle start of the running list. With late_change the admin
  // values go first and CONFIG_CHANGE follows `lead` ns before that cycle start.
  task automatic change_after_start_case(int o, logic [31:0] running[], longint cycle_time, longint offset,
                                         longint lead, bit late_change);
    logic [31:0] list[];
    longint change;
    longint start;
    longint change_edge;
    bit done;
    program_list(o, running, -3000, cycle_time, change);
    while (ptp_now < change + 100)
      @(tick);
    list = new[1];
    list[0] = {8'hFF, 24'd5000};
    if (late_change) begin
      start = cycle_ahead(change, cycle_time, offset, lead + 3000);
      write_admin(o, list, start + offset, 5000);
      while (ptp_now < start - lead)
        @(tick);
      write_expect(port_reg(o, CONFIG_CHANGE), 32'h1, OKAY);
      change = model.gate[o].change_time;
      if (change != start + offset)
        fail($sformatf("bench: change time %0d, expected the base %0d", change, start + offset));
    end else begin
      start = cycle_ahead(change, cycle_time, offset, lead + 3000);
      program_list(o, list, start + offset, 5000, change);
    end
    edge_reaching(change, change_edge);
    expect_swap_done(o, change_edge, $sformatf("change time %0d ns after a cycle start of a %0d ns cycle, CONFIG_CHANGE %0d ns ahead",
                                               offset, cycle_time, change - model.change_issued[o]), done);
    if (!done)
      clean_reset();
  endtask

  task automatic marked_segment_cases();
    logic [31:0] running[];
    set_port(0, 8'h00, 16'd291);
    commit();
    step_before_change_case(1000, 118, 0);
    step_before_change_case(2000, 116, 2500);

    // one all-open entry, CONFIG_CHANGE about 2.1 us before the cycle start
    running = new[1];
    running[0] = {8'hFF, 24'd5000};
    for (int lead = 2000; lead <= 2150; lead += 50)
      change_after_start_case(1, running, 5000, 2, lead, 1);

    // a 166 ns cycle that cuts the 1,397 ns entry to 44 ns
    running = new[2];
    running[0] = {gates_of(8'h33), 24'd122};
    running[1] = {gates_of(8'hCF), 24'd1397};
    for (int offset = 13; offset <= 49; offset += 12)
      change_after_start_case(2, running, 166, offset, 6000 + 1000 * (offset % 5), 0);
    change_after_start_case(2, running, 130, 13, 6000, 0);
  endtask

  // Eight queues: a swap that stops a running walk. The old list's last segment before the change
  // time closes classes 0 and 1, which the new list's entry 0 opens, so a walk runs when the swap
  // comes. The copy's walk must start at the end of the new list's first segment. A three-cell
  // frame of class 5 that comes 1 us after the change time has 688 ns left before entry 3 closes
  // the class, against k * T of 873 ns, so it waits for entry 4.
  task automatic swap_stops_walk_case();
    logic [31:0] list[];
    longint change;
    longint base;
    longint close;
    longint granted;
    int at;
    int early;
    jxbar_cell frame[$];
    set_port(0, 8'h00, 16'd291);
    commit();
    list = new[8];
    list[0] = {8'h57, 24'd295};
    list[1] = {8'h3B, 24'd1291};
    list[2] = {8'hFB, 24'd102};
    list[3] = {8'h47, 24'd1323};
    list[4] = {8'hFF, 24'd2000};
    list[5] = {8'hFD, 24'd699};
    list[6] = {8'hFF, 24'd699};
    list[7] = {8'hFC, 24'd2000};
    program_list(0, list, -3000, 8409, change);
    base = change;
    early = 0;
    for (int trial = 0; trial < 32; trial++) begin
      longint phase;
      phase = 6409 + 90 + 10 * trial;
      while (base + phase < ptp_now + 2500)
        base += 8409;
      base += phase;
      write_expect(port_reg(0, ADMIN_BASE_LO), base[31:0], OKAY);
      write_expect(port_reg(0, ADMIN_BASE_HI), base[63:32], OKAY);
      write_expect(port_reg(0, CONFIG_CHANGE), 32'h1, OKAY);
      change = model.gate[0].change_time;
      if (change != base)
        fail($sformatf("bench: change time %0d, expected the base %0d", change, base));
      while (ptp_now < change + 1000)
        @(tick);
      start_record();
      queue_frame(1, 0, 5, 133);
      frame = sendq[1][stream_of(0, 5)];
      wait_drained(1500);
      at = header_at(0, frame[0]);
      close = change + 1688;
      if (at < 0) begin
        fail($sformatf("output 0: the class-5 frame after the swap %0d ns into the old list's last entry did not leave",
                       phase - 6409));
      end else begin
        granted = transfers[0][at].ptp - longint'(13.0 * period_ns);
        if (granted < close && close - granted < 3 * 291) begin
          early++;
          fail($sformatf("output 0: a three-cell frame of class 5 started at PTP %0d, %0d ns after a swap that stopped a walk, with %0d ns left before its gate closes, k * T is 873 ns (no cell starts that cannot end before its gate closes)",
                         transfers[0][at].ptp, transfers[0][at].ptp - change, close - granted));
        end
      end
      record_on = 0;
      base = change;
    end
    $display("swaps that stopped a walk: %0d of 32 let a frame start that could not end before its gate closed", early);
    open_all(0);
  endtask

  task automatic test_swaps();
    if (watchdog_cycles != 0 && watchdog_cycles < 150000)
      watchdog_cycles = 150000;
    model.max_errors = 60;
    reset_after_swap_case();
    late_write_case();
    step_in_copy_case();
    marked_segment_cases();
    if (QUEUES == 8)
      swap_stops_walk_case();
    check_counters();
  endtask

  // Single-cell frames of classes 0 and 1, which every entry of the list opens, one at a time to
  // idle output 3: word 0 by edge n + 8. The model's own latency check is held off meanwhile, so
  // that each list reports once.
  task automatic short_segment_case(logic [31:0] entries[], longint cycle_time, int cells, string what);
    longint change;
    int worst;
    int late;
    int at;
    int bound;
    jxbar_cell c;
    jxbar_cell frame[$];
    run_list(3, entries, cycle_time, change);
    wait_cycles(400);
    bound = model.latency_bound;
    model.latency_bound = 1000;
    worst = 0;
    late = 0;
    start_record();
    for (int n = 0; n < cells; n++) begin
      queue_frame(1 + n % 2, 3, n % 2, 1 + random_below(60));
      c = sendq[1 + n % 2][stream_of(3, n % 2)][$];
      wait_drained(4000);
      at = header_at(3, c);
      if (at < 0 || !c.latency_check) begin
        fail($sformatf("bench: %s: %s was not checked for latency", what, c.describe()));
      end else begin
        if (transfers[3][at].at_edge - c.in_edge > worst)
          worst = int'(transfers[3][at].at_edge - c.in_edge);
        if (transfers[3][at].at_edge - c.in_edge > bound)
          late++;
      end
      wait_cycles(random_below(40));
    end
    if (late > 0)
      fail($sformatf("output 3: %s: %0d of %0d single-cell frames of a class open in every entry reached the MAC late, up to edge n + %0d (Latency bound n + %0d)",
                     what, late, cells, worst, bound));
    else
      $display("output 3: %s: %0d single-cell frames, word 0 by edge n + %0d", what, cells, worst);

    // a long frame of a class that never closes starts at once too
    queue_frame(2, 3, 0, 1500);
    frame = sendq[2][stream_of(3, 0)];
    wait_drained(25 * 400);
    at = header_at(3, frame[0]);
    if (at < 0 || transfers[3][at].at_edge - frame[0].in_edge > bound)
      fail($sformatf("output 3: %s: a 25-cell frame of class 0, open in every entry, reached the MAC at edge n + %0d; a class open in every entry never closes (Latency bound n + %0d)",
                     what, (at < 0) ? -1 : transfers[3][at].at_edge - frame[0].in_edge, bound));
    record_on = 0;
    model.latency_bound = bound;
  endtask

  task automatic test_window();
    logic [31:0] list[];
    logic [31:0] running[];
    longint points[7][2];
    if (watchdog_cycles != 0 && watchdog_cycles < 150000)
      watchdog_cycles = 150000;
    model.max_errors = 60;
    set_port(3, 8'h00, 16'd291);
    commit();

    // a 1,397 ns entry cut by the cycle to a stub of s ns
    points = '{'{64, 1}, '{64, 20}, '{64, 44}, '{122, 1}, '{122, 4}, '{200, 1}, '{200, 44}};
    list = new[2];
    foreach (points[p]) begin
      list[0] = {gates_of(8'h33), 24'(points[p][0])};
      list[1] = {gates_of(8'hCF), 24'd1397};
      short_segment_case(list, points[p][0] + points[p][1], 24,
                         $sformatf("entries of %0d and 1397 ns, cycle %0d ns", points[p][0], points[p][0] + points[p][1]));
    end

    // 64 entries of 64 ns and a 65th cut to s ns
    list = new[65];
    foreach (list[e])
      list[e] = {(e % 2 == 0) ? 8'hFF : gates_of(8'h33), 24'd64};
    for (int stub = 1; stub <= 20; stub += 19) begin
      short_segment_case(list, 64 * 64 + stub, 24, $sformatf("64 entries of 64 ns, a 65th cut to %0d ns", stub));
    end

    // swaps a few ns after a cycle start take effect at their change time
    running = new[2];
    running[0] = {gates_of(8'h33), 24'd122};
    running[1] = {gates_of(8'hCF), 24'd1397};
    change_after_start_case(2, running, 166, 1, 6000, 0);
    running = new[1];
    running[0] = {8'hFF, 24'd5000};
    change_after_start_case(1, running, 5000, 7, 2100, 1);
    check_counters();
  endtask
