// Reference model of the fabric: cells, ingress checks, queues, credits, gate lists
package jxbar_model_pkg;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONFIG = 16'h0004;
  localparam logic [15:0] COMMIT = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam int CELL_TIME = 'h000;
  localparam int PREEMPT = 'h004;
  localparam int CONFIG_CHANGE = 'h008;
  localparam int LIST_STATUS = 'h00C;
  localparam int ADMIN_LENGTH = 'h010;
  localparam int ADMIN_BASE_LO = 'h014;
  localparam int ADMIN_BASE_HI = 'h018;
  localparam int ADMIN_CYCLE = 'h01C;
  localparam int ADMIN_CYCLE_EXT = 'h020;
  localparam int OPER_LENGTH = 'h024;
  localparam int OPER_BASE_LO = 'h028;
  localparam int OPER_BASE_HI = 'h02C;
  localparam int OPER_CYCLE = 'h030;
  localparam int OPER_CYCLE_EXT = 'h034;
  localparam int CHANGE_TIME_LO = 'h038;
  localparam int CHANGE_TIME_HI = 'h03C;
  localparam int DROP_OWN_PORT = 'h040;
  localparam int DROP_QUEUE_FULL = 'h044;
  localparam int DROP_FRAME = 'h048;
  localparam int EXPRESS_MISMATCH = 'h04C;
  localparam int GATE_OVERRUN = 'h050;
  localparam int ADMIN_LIST = 'h800;
  localparam int OPER_LIST = 'hA00;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NORESP = 2'b11;

  // Header fields
  function automatic logic [31:0] header_word(int dest, int cls, bit express, bit first, bit last,
                                              int length, int src, int serial);
    logic [31:0] header;
    header = 32'b0;
    header[1:0] = dest[1:0];
    header[4:2] = cls[2:0];
    header[5] = express;
    header[6] = first;
    header[7] = last;
    header[18:8] = length[10:0];
    header[20:19] = src[1:0];
    header[31:21] = serial[10:0];
    return header;
  endfunction

  // Data words carry a hash of source, serial and word slot, so every bit toggles
  function automatic logic [31:0] data_word(int src, int serial, int slot, int salt);
    logic [31:0] x;
    x = 32'(src * 32'h01000193) ^ 32'(serial * 32'h9E3779B9) ^ 32'(slot * 32'h85EBCA6B) ^ 32'(salt);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // Core cycles that a preemptable frame may wait at its boundary for a gate that gives it no room
  localparam int HELD_LIMIT = 262144;

  function automatic int cells_of(int length);
    return (length + 59) / 60;
  endfunction

  // Cells that must complete before the gate may close
  function automatic int cells_needed(bit first, int length);
    if (!first && length >= 124)
      return 1;
    return cells_of(length);
  endfunction

  // xorshift generator, so that a run repeats exactly for its seed
  class jxbar_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h2545_F491 ^ 32'(seed * 32'h9E37_79B9);
      if (state == 0)
        state = 32'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction
  endclass

  // One register access queued for the AXI master
  class jxbar_access;
    int kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int order;
    logic [1:0] resp;
    logic [31:0] rdata;
    int cycles;
    bit done;

    function new(int access_kind, logic [15:0] address, logic [31:0] value, logic [3:0] strobes, int address_order);
      kind = access_kind;
      addr = address;
      data = value;
      strb = strobes;
      order = address_order;
      resp = 2'b11;
      rdata = 32'h0;
      cycles = 0;
      done = 0;
    endfunction
  endclass

  // One cell, or the abort word that closes a frame which lost a cell
  class jxbar_cell;
    logic [31:0] words[16];
    int src;
    int dest;
    int cls;
    int queue;
    bit express;
    bit first;
    bit last;
    int length;
    int serial;
    bit abort_word;
    bit needs_credit;
    int gap_after;
    int gap_cycles;
    longint in_edge;
    longint in_ptp;
    bit latency_check;
    int frame;

    function new();
      abort_word = 0;
      needs_credit = 1;
      gap_after = -1;
      gap_cycles = 0;
      latency_check = 0;
      in_edge = 0;
      in_ptp = 0;
      frame = 0;
    endfunction

    function void fill(int src_port, int dest_port, int class_code, bit express_flag, bit first_flag,
                       bit last_flag, int remaining, int serial_number, int salt);
      src = src_port;
      dest = dest_port;
      cls = class_code;
      express = express_flag;
      first = first_flag;
      last = last_flag;
      length = remaining;
      serial = serial_number;
      words[0] = header_word(dest, cls, express, first, last, length, src, serial);
      for (int w = 1; w < 16; w++)
        words[w] = data_word(src, serial, w, salt);
    endfunction

    function string describe();
      if (abort_word)
        return $sformatf("abort word of queue %0d->%0d q%0d", src, dest, queue);
      return $sformatf("cell %0d->%0d class %0d serial %0d len %0d first %0d last %0d",
                       src, dest, cls, serial, length, first, last);
    endfunction
  endclass

  // Gate list in force over a stretch of PTP time
  class jxbar_epoch;
    longint start;
    bit running;
    logic [31:0] list[128];
    int length;
    longint base;
    longint cycle;
    longint ext;
  endclass

  // 802.1Qbv gate lists of one output as the bench programs them
  class jxbar_gate_model;
    jxbar_epoch epochs[$];
    // admin side
    logic [31:0] admin_list[128];
    bit admin_known[128];
    int admin_length;
    longint admin_base;
    longint admin_cycle;
    longint admin_ext;
    // operational parameters as read back
    int oper_length;
    longint oper_base;
    longint oper_cycle;
    longint oper_ext;
    logic [31:0] oper_list[128];
    bit pending;
    bit cancelled;
    longint change_time;
    longint last_change;

    function new();
      for (int e = 0; e < 128; e++)
        admin_known[e] = 0;
      core_reset(0);
    endfunction

    // Core reset stops the list and returns the parameters to reset values
    function void core_reset(longint now);
      jxbar_epoch idle;
      admin_length = 1;
      admin_base = 0;
      admin_cycle = 62500;
      admin_ext = 0;
      oper_length = 0;
      oper_base = 0;
      oper_cycle = 0;
      oper_ext = 0;
      pending = 0;
      cancelled = 0;
      change_time = 0;
      idle = new();
      idle.start = now;
      idle.running = 0;
      while (epochs.size() > 0 && epochs[epochs.size() - 1].start >= now)
        void'(epochs.pop_back());
      epochs.push_back(idle);
      while (epochs.size() > 64)
        void'(epochs.pop_front());
    endfunction

    // Change time as the specification computes it
    function longint swap_time(longint now);
      longint t;
      if (admin_base > now + 1000)
        return admin_base;
      t = admin_base + ((now + 1000 - admin_base) / admin_cycle) * admin_cycle;
      while (t <= now + 1000)
        t = t + admin_cycle;
      return t;
    endfunction

    function jxbar_epoch admin_epoch(longint at);
      jxbar_epoch next;
      next = new();
      next.start = at;
      next.running = 1;
      next.length = admin_length;
      next.base = admin_base;
      next.cycle = admin_cycle;
      next.ext = admin_ext;
      for (int e = 0; e < 128; e++)
        next.list[e] = admin_list[e];
      return next;
    endfunction

    // A swap was accepted at change time `at`: the admin values become operational there
    function void schedule(longint at);
      epochs.push_back(admin_epoch(at));
      pending = 1;
      change_time = at;
    endfunction

    function void cancel();
      if (pending) begin
        void'(epochs.pop_back());
        pending = 0;
        cancelled = 1;
      end
    endfunction

    // Called as PTP time passes: a due swap becomes operational
    function void advance(longint now);
      if (pending && now >= change_time) begin
        jxbar_epoch e;
        e = epochs[epochs.size() - 1];
        pending = 0;
        last_change = change_time;
        oper_length = e.length;
        oper_base = e.base;
        oper_cycle = e.cycle;
        oper_ext = e.ext;
        for (int i = 0; i < 128; i++)
          oper_list[i] = e.list[i];
      end
    endfunction

    // Start of the cycle that holds t, also before the base time
    function longint cycle_start_of(jxbar_epoch e, longint t);
      longint cycles;
      cycles = (t - e.base) / e.cycle;
      if (e.base + cycles * e.cycle > t)
        cycles--;
      return e.base + cycles * e.cycle;
    endfunction

    // Gates of a running list at t, ignoring swaps, and the end of the segment that holds them
    function void list_state(jxbar_epoch e, longint t, output logic [7:0] gates, output longint stretch_end);
      longint cycle_start;
      longint offset;
      longint acc;
      cycle_start = cycle_start_of(e, t);
      offset = t - cycle_start;
      acc = 0;
      gates = e.list[e.length - 1][31:24];
      stretch_end = cycle_start + e.cycle;
      for (int i = 0; i < e.length; i++) begin
        longint span;
        span = longint'(e.list[i][23:0]);
        if (offset < acc + span) begin
          gates = e.list[i][31:24];
          stretch_end = cycle_start + acc + span;
          break;
        end
        acc = acc + span;
      end
      if (stretch_end > cycle_start + e.cycle)
        stretch_end = cycle_start + e.cycle;
    endfunction

    // Gate bits at time t and the end of the stretch over which they hold
    function void state_at(longint t, output logic [7:0] gates, output longint stretch_end);
      int slot;
      jxbar_epoch e;
      longint epoch_end;
      longint skipped;
      slot = -1;
      for (int i = 0; i < epochs.size(); i++)
        if (epochs[i].start <= t)
          slot = i;
      if (slot < 0) begin
        gates = 8'hFF;
        stretch_end = (epochs.size() > 0) ? epochs[0].start : t + 64'd1000000000;
        return;
      end
      e = epochs[slot];
      epoch_end = (slot + 1 < epochs.size()) ? epochs[slot + 1].start : 64'h3FFF_FFFF_FFFF_FFFF;
      if (!e.running) begin
        gates = 8'hFF;
        stretch_end = epoch_end;
        return;
      end

      // an old cycle that would start less than the extension before the change time is not started,
      // and the segment running before it holds until the change time
      skipped = -1;
      if (slot + 1 < epochs.size() && e.ext > 0) begin
        skipped = cycle_start_of(e, epoch_end);
        if (skipped == epoch_end || epoch_end - skipped >= e.ext)
          skipped = -1;
      end
      if (skipped >= 0 && t >= skipped) begin
        list_state(e, skipped - 1, gates, stretch_end);
        stretch_end = epoch_end;
      end else begin
        list_state(e, t, gates, stretch_end);
        if (skipped >= 0 && stretch_end == skipped)
          stretch_end = epoch_end;
      end
      if (stretch_end > epoch_end)
        stretch_end = epoch_end;
      if (stretch_end <= t)
        stretch_end = t + 1;
    endfunction

    // A PTP step back keeps the list in force at the time before the step, also for times before its
    // change time and its base time
    function void step_back(longint old_time, longint new_time);
      int slot;
      slot = -1;
      for (int i = 0; i < epochs.size(); i++)
        if (epochs[i].start <= old_time)
          slot = i;
      if (slot < 0 || epochs[slot].start <= new_time)
        return;
      for (int i = 0; i < slot; i++)
        void'(epochs.pop_front());
      epochs[0].start = -(64'sd1 <<< 62);
    endfunction

    function bit open_at(int cls, longint t);
      logic [7:0] gates;
      longint stretch_end;
      state_at(t, gates, stretch_end);
      return gates[cls];
    endfunction

    // Class closed at any instant of [t1, t2]
    function bit closed_within(int cls, longint t1, longint t2);
      longint t;
      logic [7:0] gates;
      longint stretch_end;
      t = t1;
      while (t <= t2) begin
        state_at(t, gates, stretch_end);
        if (!gates[cls])
          return 1;
        t = stretch_end;
      end
      return 0;
    endfunction

    // First time after t at which the class is closed, or -1 within the horizon
    function longint next_close(int cls, longint t, longint horizon);
      longint now;
      logic [7:0] gates;
      longint stretch_end;
      now = t;
      while (now <= t + horizon) begin
        state_at(now, gates, stretch_end);
        if (!gates[cls])
          return now;
        now = stretch_end;
      end
      return -1;
    endfunction

    // Some instant of [t1, t2] at which the class is open with at least `need` ns before its next close
    function bit room_within(int cls, longint t1, longint t2, longint need);
      longint t;
      logic [7:0] gates;
      longint stretch_end;
      longint close;
      t = t1;
      while (t <= t2) begin
        state_at(t, gates, stretch_end);
        if (gates[cls]) begin
          close = next_close(cls, t, need);
          if (close < 0 || close - t >= need)
            return 1;
          t = close;
        end else begin
          t = stretch_end;
        end
      end
      return 0;
    endfunction

    // No list running, or the class open in every entry of the running list, and no swap ahead
    function bit never_closes(int cls, longint t);
      int slot;
      jxbar_epoch e;
      slot = -1;
      for (int i = 0; i < epochs.size(); i++)
        if (epochs[i].start <= t)
          slot = i;
      if (slot + 1 < epochs.size())
        return 0;
      if (slot < 0)
        return 1;
      e = epochs[slot];
      if (!e.running)
        return 1;
      for (int i = 0; i < e.length; i++)
        if (!e.list[i][24 + cls])
          return 0;
      return 1;
    endfunction

    // Close of a class as far as the engine reads ahead at t: the current and the next segment, then a
    // walk that stops 63 cells of T past its start, across the cycle's end, an extension and a pending
    // swap. A close found that way is firm. The end of the walk, or a class open in every entry of the
    // running list with no swap pending, gives none. The model reads one cell further than the engine,
    // so that it never calls a legal cut wrong.
    function longint firm_close(int cls, longint t, longint cell_time);
      logic [7:0] gates;
      longint now;
      longint stretch_end;
      state_at(t, gates, stretch_end);
      if (!gates[cls])
        return t;
      if (never_closes(cls, t))
        return 64'h3FFF_FFFF_FFFF_FFFF;
      now = stretch_end;
      while (now < t + 64 * cell_time) begin
        state_at(now, gates, stretch_end);
        if (!gates[cls])
          return now;
        now = stretch_end;
      end
      return 64'h3FFF_FFFF_FFFF_FFFF;
    endfunction

    // End of the n-th segment from t: 2 is the window's end, 3 the generator's place
    function longint segment_end(longint t, int n);
      logic [7:0] gates;
      longint now;
      longint stretch_end;
      now = t;
      for (int i = 0; i < n; i++) begin
        state_at(now, gates, stretch_end);
        now = stretch_end;
      end
      return now;
    endfunction

    function longint window_end(longint t);
      return segment_end(t, 2);
    endfunction

    // Bound of a walk that starts at t for class cls: 5 N + C + 16 cycles for N segments and C whole
    // cells of T, from the divider's segment to the class's close or the horizon of 63 cells
    function longint walk_cycles(int cls, longint t, longint cell_time);
      logic [7:0] gates;
      longint now;
      longint stretch_end;
      longint cells;
      int segments;
      now = window_end(t);
      segments = 0;
      while (now < t + 63 * cell_time) begin
        state_at(now, gates, stretch_end);
        segments++;
        if (!gates[cls])
          break;
        now = stretch_end;
      end
      cells = (now - t) / cell_time;
      if (cells > 63)
        cells = 63;
      return 5 * segments + cells + 16;
    endfunction

    // The same while a ConfigChange is on its way, its swap taken as pending from the write on
    function longint firm_close_changing(int cls, longint t, longint cell_time, longint issued);
      longint close;
      if (pending)
        return firm_close(cls, t, cell_time);
      epochs.push_back(admin_epoch(swap_time(issued)));
      close = firm_close(cls, t, cell_time);
      void'(epochs.pop_back());
      return close;
    endfunction

    function bit list_running(longint t);
      int slot;
      slot = -1;
      for (int i = 0; i < epochs.size(); i++)
        if (epochs[i].start <= t)
          slot = i;
      if (slot < 0)
        return 0;
      return epochs[slot].running;
    endfunction
  endclass

  // Queues, locks and checks of the whole fabric, fed from the pins
  class jxbar_fabric_model;
    int queues;
    int errors;
    int max_errors;
    jxbar_gate_model gate[4];

    // ingress state per source, destination and queue
    bit open[4][4][8];
    bit dropping[4][4][8];
    int drop_kind[4][4][8];
    int occupancy[4][4][8];
    jxbar_cell expected[4][4][8][$];
    jxbar_cell uncredited[4][4][8][$];

    // dropped cells that found room and so return their credit
    jxbar_cell given_back[4][4][8][$];

    // counters as the registers should show them
    int drop_own[4];
    int drop_full[4];
    int drop_frame[4];
    int mismatch[4];
    int overrun_events[4];
    int stretched[4];
    int cuts[4];

    // an express frame closed at its gate close, or a preemptable frame held too long at its boundary:
    // its later cells are read and dropped
    bit cut_discard[4][4][8];
    bit cut_preempt[4][4][8];
    bit held_reported[4];
    longint held_next_check[4];
    int held_cuts[4];

    // ConfigChange writes not yet answered, with the PTP time they started at
    bit change_writing[4];
    longint change_issued[4];

    // PTP time of each recent edge, and the stretch whose gates an engine holds while it resyncs
    longint edge_ptp[8192];
    longint hold_from[4];
    longint hold_to[4];

    // core copy of CELL_TIME, and the clock period for the pipeline share of T
    logic [15:0] cell_time[4];
    real period_ns;

    // register unit copies as software wrote them
    logic [15:0] cell_time_axi[4];
    logic [7:0] preempt_axi[4];

    // express status from the core copy of PREEMPT
    logic [7:0] preempt[4];
    logic [7:0] preempt_other[4];
    longint preempt_window_end[4];

    // egress state per output
    bit in_cell[4];
    jxbar_cell current[4];
    int word_index[4];
    longint cell_t0[4];
    bit cell_express[4];
    bit side_open[4][2];
    int side_src[4][2];
    int side_queue[4][2];
    int side_cls[4][2];
    int side_prev_len[4][2];
    longint side_prev_end[4][2];
    longint side_first_t0[4][2];
    bit side_stretched[4][2];
    bit side_late[4][2];
    longint side_tail_t0[4][2];
    int last_src[4][2];

    // checks switched by the test
    bit priority_check[4];
    bit ready_steady[4];

    // latency also for a class that closes later, while its gate is open with k * T and the
    // ingress-to-sample lag to spare; off unless a test asks for it, since most lists give no such margin
    bit latency_open[4];
    int express_wait_bound[4];
    longint ready_high_since[4];

    // edges that word 0 may wait for ready when the MAC takes words at its line rate, else -1, and
    // the edge of the word before the last one taken
    int ready_lag[4];
    longint last_word_edge[4];
    longint word_before_edge[4];

    // last edge at which the MAC held ready low beyond its line rate; a cell or frame in progress
    // then completes as ready allows, also after its gate has closed
    longint pause_edge[4];

    // guard bands closed after a PTP step or a new T: no latency bound, no gate check across the step
    longint guard_closed_until[4];
    longint step_edge;
    longint cell_edge0[4];
    longint side_first_edge[4][2];
    longint side_prev_edge[4][2];
    longint side_tail_edge[4][2];
    int latency_bound;
    int max_latency;
    int latency_checked;
    jxbar_cell tie_cell[4];
    longint tie_edge[4];

    // statistics
    int cells_out[4];
    int frames_out[4];
    int aborts_out[4];
    int preemptions[4];
    int frames_of_class[4][8];
    int credits_given_back;

    function new(int queue_count);
      queues = queue_count;
      errors = 0;
      max_errors = 20;
      latency_bound = 8;
      max_latency = 0;
      latency_checked = 0;
      credits_given_back = 0;
      step_edge = -1;
      period_ns = 7.142;
      for (int o = 0; o < 4; o++) begin
        gate[o] = new();
        priority_check[o] = 0;
        ready_steady[o] = 1;
        latency_open[o] = 0;
        express_wait_bound[o] = 0;
        ready_high_since[o] = 0;
        ready_lag[o] = -1;
        last_word_edge[o] = -1;
        word_before_edge[o] = -1;
        pause_edge[o] = -1;
        guard_closed_until[o] = -1;
        for (int c = 0; c < 8; c++)
          frames_of_class[o][c] = 0;
        preempt[o] = 8'h00;
        preempt_other[o] = 8'h00;
        preempt_window_end[o] = -1;
        cell_time_axi[o] = 16'h200;
        cell_time[o] = 16'h200;
        change_writing[o] = 0;
        hold_from[o] = 0;
        hold_to[o] = -1;
        preempt_axi[o] = 8'h00;
        cells_out[o] = 0;
        frames_out[o] = 0;
        aborts_out[o] = 0;
        preemptions[o] = 0;
      end
      reset_state();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL at %0t: %s", $time, text);
    endfunction

    function int queue_of(int cls);
      int pairs;
      pairs = 8 - queues;
      if (cls < 2 * pairs)
        return cls / 2;
      return cls - pairs;
    endfunction

    function int lowest_class(int queue);
      int pairs;
      pairs = 8 - queues;
      if (queue < pairs)
        return 2 * queue;
      return queue + pairs;
    endfunction

    function void reset_state();
      for (int i = 0; i < 4; i++) begin
        for (int d = 0; d < 4; d++)
          for (int q = 0; q < 8; q++) begin
            open[i][d][q] = 0;
            dropping[i][d][q] = 0;
            drop_kind[i][d][q] = 0;
            occupancy[i][d][q] = 0;
            cut_discard[i][d][q] = 0;
            cut_preempt[i][d][q] = 0;
            expected[i][d][q].delete();
            uncredited[i][d][q].delete();
            given_back[i][d][q].delete();
          end
        drop_own[i] = 0;
        drop_full[i] = 0;
        drop_frame[i] = 0;
        mismatch[i] = 0;
        overrun_events[i] = 0;
        stretched[i] = 0;
        cuts[i] = 0;
        held_cuts[i] = 0;
        held_reported[i] = 0;
        held_next_check[i] = 0;
        in_cell[i] = 0;
        word_index[i] = 0;
        tie_cell[i] = null;
        tie_edge[i] = -1;
        for (int s = 0; s < 2; s++) begin
          side_open[i][s] = 0;
          last_src[i][s] = -1;
        end
      end
    endfunction

    // Core reset: queues emptied, counters and core copies cleared, lists stopped
    function void core_reset(longint now);
      reset_state();
      for (int o = 0; o < 4; o++) begin
        preempt[o] = 8'h00;
        preempt_window_end[o] = -1;
        cell_time[o] = 16'h200;
        gate[o].core_reset(now);
      end
    endfunction

    // A COMMIT is on its way: frames that start before `stretch_end` may have either status
    function void commit_preempt(int o, logic [7:0] value, longint stretch_end);
      preempt_other[o] = preempt[o];
      preempt[o] = value;
      preempt_window_end[o] = stretch_end;
    endfunction

    function bit outstanding(int o);
      if (in_cell[o] || side_open[o][0] || side_open[o][1])
        return 1;
      for (int i = 0; i < 4; i++)
        for (int q = 0; q < 8; q++)
          if (expected[i][o][q].size() > 0)
            return 1;
      return 0;
    endfunction

    function bit drained();
      for (int o = 0; o < 4; o++)
        if (outstanding(o))
          return 0;
      return 1;
    endfunction

    function void count(ref int counter);
      if (counter < 65535)
        counter++;
    endfunction

    // Rules that drop a cell whatever the queue holds; a cell that one of them drops needs no credit
    function bit would_accept(jxbar_cell c);
      int q;
      if (c.dest == c.src)
        return 0;
      q = queue_of(c.cls);
      if (dropping[c.src][c.dest][q] && !c.first)
        return 0;
      if (c.first == open[c.src][c.dest][q])
        return 0;
      return 1;
    endfunction

    // Ingress checks on word 0, in the order of the specification; returns 1 if the cell is written
    function bit ingress_cell(jxbar_cell c, longint at_edge, longint ptp, longint cell_time);
      int i;
      int d;
      int q;
      i = c.src;
      d = c.dest;
      c.in_edge = at_edge;
      c.in_ptp = ptp;
      if (d == i) begin
        count(drop_own[i]);
        return 0;
      end
      q = queue_of(c.cls);
      c.queue = q;
      if (dropping[i][d][q] && !c.first) begin
        if (drop_kind[i][d][q] == 1)
          count(drop_full[i]);
        else
          count(drop_frame[i]);
        if (c.last)
          dropping[i][d][q] = 0;
        give_back(c);
        return 0;
      end
      if (c.first && open[i][d][q]) begin
        // the sender left the open frame: it is closed by an abort, and the new frame is dropped
        count(drop_frame[i]);
        lose_open(c);
        dropping[i][d][q] = !c.last;
        drop_kind[i][d][q] = 2;
        give_back(c);
        return 0;
      end
      if (!c.first && !open[i][d][q]) begin
        count(drop_frame[i]);
        dropping[i][d][q] = !c.last;
        drop_kind[i][d][q] = 2;
        give_back(c);
        return 0;
      end
      if (occupancy[i][d][q] >= 2) begin
        count(drop_full[i]);
        if (open[i][d][q])
          lose_open(c);
        dropping[i][d][q] = !c.last;
        drop_kind[i][d][q] = 1;
        return 0;
      end
      if (c.first) begin
        open[i][d][q] = 1;
        dropping[i][d][q] = 0;
      end
      if (c.last)
        open[i][d][q] = 0;

      // a later cell of a cut frame takes its slot and its credit, but never leaves
      if (cut_discard[i][d][q]) begin
        if (c.last)
          cut_discard[i][d][q] = 0;
        occupancy[i][d][q]++;
        uncredited[i][d][q].push_back(c);
        return 1;
      end

      // latency applies to a new frame towards an idle output whose gate will not close
      c.latency_check = 0;
      if (c.first && ready_steady[d] && !outstanding(d) && at_edge > guard_closed_until[d] &&
          (gate[d].never_closes(c.cls, ptp) || (latency_open[d] && open_with_room(d, c, ptp)))) begin
        c.latency_check = 1;
        tie_cell[d] = c;
        tie_edge[d] = at_edge;
      end else if (tie_edge[d] == at_edge && tie_cell[d] != null) begin
        tie_cell[d].latency_check = 0;
      end

      occupancy[i][d][q]++;
      expected[i][d][q].push_back(c);
      uncredited[i][d][q].push_back(c);
      return 1;
    endfunction

    // Gate open at ptp with k * T plus 16 cycles before its next close
    function bit open_with_room(int d, jxbar_cell c, longint ptp);
      longint need;
      longint close;
      if (!gate[d].open_at(c.cls, ptp))
        return 0;
      need = longint'(cells_needed(c.first, c.length)) * longint'(cell_time[d]) + longint'(16.0 * period_ns);
      close = gate[d].next_close(c.cls, ptp, need);
      return close < 0 || close - ptp >= need;
    endfunction

    // The open frame of the dropped cell's queue ends with an abort word after its queued cells. The
    // ingress abort ends the discard of a cut frame without a word.
    function void lose_open(jxbar_cell c);
      jxbar_cell marker;
      int i;
      int d;
      int q;
      i = c.src;
      d = c.dest;
      q = c.queue;
      open[i][d][q] = 0;
      if (cut_discard[i][d][q]) begin
        cut_discard[i][d][q] = 0;
        return;
      end
      marker = new();
      marker.abort_word = 1;
      marker.src = i;
      marker.dest = d;
      marker.queue = q;
      marker.cls = c.cls;
      expected[i][d][q].push_back(marker);
    endfunction

    // A dropped cell returns its credit when the ingress unit counts fewer than two cells in its queue
    function void give_back(jxbar_cell c);
      if (occupancy[c.src][c.dest][c.queue] < 2)
        given_back[c.src][c.dest][c.queue].push_back(c);
    endfunction

    // A credit from the pins, after the initial ones, seen after edge at_edge; returns 1 if the
    // sender spent it, so that a credit given back for a cell sent without one is not counted
    function bit credit(int i, int d, int cls, longint at_edge);
      int q;
      jxbar_cell c;
      q = queue_of(cls);
      if (given_back[i][d][q].size() > 0 && given_back[i][d][q][0].cls == cls) begin
        c = given_back[i][d][q].pop_front();
        credits_given_back++;
        return c.needs_credit;
      end
      if (uncredited[i][d][q].size() == 0) begin
        error($sformatf("credit on port %0d for destination %0d class %0d with no cell in that queue", i, d, cls));
        return 1;
      end
      c = uncredited[i][d][q].pop_front();
      occupancy[i][d][q]--;
      if (c.cls != cls)
        error($sformatf("credit on port %0d for destination %0d carries class %0d, freed cell has class %0d",
                        i, d, cls, c.cls));
      return 1;
    endfunction

    // A dropped cell's credit is on the pins within 4 cycles of the edge that samples its word 0
    function void check_given_back(longint at_edge);
      for (int i = 0; i < 4; i++)
        for (int d = 0; d < 4; d++)
          for (int q = 0; q < 8; q++)
            if (given_back[i][d][q].size() > 0 && at_edge > given_back[i][d][q][0].in_edge + 4) begin
              error($sformatf("port %0d: no credit returned within 4 cycles for the dropped %s", i,
                              given_back[i][d][q][0].describe()));
              void'(given_back[i][d][q].pop_front());
            end
    endfunction

    // Register effects of a write answered OKAY
    function void note_write(logic [15:0] addr, logic [31:0] data, longint issued_ptp, longint now_cycle);
      int o;
      int offset;
      if (addr == COMMIT) begin
        if (data[0])
          for (int p = 0; p < 4; p++) begin
            preempt_other[p] = preempt[p];
            preempt[p] = preempt_axi[p];
            preempt_window_end[p] = now_cycle + 48;
            cell_time[p] = cell_time_axi[p];
          end
        return;
      end
      if (addr < 16'h1000 || addr >= 16'h5000)
        return;
      o = int'(addr[15:12]) - 1;
      offset = int'(addr[11:0]) & 'hFFC;
      if (offset == CELL_TIME)
        cell_time_axi[o] = data[15:0];
      else if (offset == PREEMPT)
        preempt_axi[o] = data[7:0];
      else if (offset == LIST_STATUS) begin
        if (data[1])
          gate[o].cancelled = 0;
      end else if (offset == CONFIG_CHANGE || offset == ADMIN_LENGTH || offset == ADMIN_BASE_LO ||
                   offset == ADMIN_BASE_HI || offset == ADMIN_CYCLE || offset == ADMIN_CYCLE_EXT ||
                   (offset >= ADMIN_LIST && offset < ADMIN_LIST + 512)) begin
        jxbar_gate_model g;
        bit was_pending;
        g = gate[o];
        was_pending = g.pending;
        if (was_pending)
          g.cancel();
        case (offset)
          ADMIN_LENGTH: g.admin_length = int'(data);
          ADMIN_BASE_LO: g.admin_base = {g.admin_base[63:32], data};
          ADMIN_BASE_HI: g.admin_base = {data, g.admin_base[31:0]};
          ADMIN_CYCLE: g.admin_cycle = longint'(data);
          ADMIN_CYCLE_EXT: g.admin_ext = longint'(data);
          CONFIG_CHANGE: if (data[0] && !was_pending) g.schedule(g.swap_time(issued_ptp));
          default: begin
            g.admin_list[(offset - ADMIN_LIST) / 4] = data;
            g.admin_known[(offset - ADMIN_LIST) / 4] = 1;
          end
        endcase
      end
    endfunction

    // Round-robin rank of source y after the last frame started from `last`
    function int rank(int o, int last, int y);
      int r;
      int p;
      if (last < 0)
        return 0;
      r = 0;
      p = last;
      for (int step = 0; step < 4; step++) begin
        p = (p + 1) % 4;
        if (p == o)
          continue;
        if (p == y)
          return r;
        r++;
      end
      return r;
    endfunction

    function int side_of_head(int o, jxbar_cell h, longint at_edge);
      bit express;
      if (!h.first) begin
        for (int s = 0; s < 2; s++)
          if (side_open[o][s] && side_src[o][s] == h.src && side_queue[o][s] == h.queue)
            return s;
        return -1;
      end
      express = !preempt[o][h.cls];
      if (at_edge <= preempt_window_end[o] && preempt[o][h.cls] != preempt_other[o][h.cls])
        return -1;
      return express;
    endfunction

    // Cells that had waited long must not lose to a cell the rules put behind them
    function void check_priority(int o, jxbar_cell x, int side, longint at_edge);
      for (int y = 0; y < 4; y++) begin
        if (y == o)
          continue;
        for (int q = 0; q < 8; q++) begin
          jxbar_cell h;
          int hs;
          if (expected[y][o][q].size() == 0)
            continue;
          h = expected[y][o][q][0];
          // only a cell that was surely visible to the arbiter while the MAC took every word
          if (h == x || h.abort_word || h.in_edge > at_edge - 40 || ready_high_since[o] > h.in_edge - 24)
            continue;
          hs = side_of_head(o, h, at_edge);
          if (hs < 0)
            continue;
          if (h.first && side_open[o][hs])
            continue;
          if (!h.first && !side_open[o][hs])
            continue;
          if (side == 0 && hs == 1 && (!side_open[o][0] || side_prev_len[o][0] >= 124))
            error($sformatf("output %0d: preemptable %s went ahead of express %s waiting since at_edge %0d",
                            o, x.describe(), h.describe(), h.in_edge));
          if (x.first && h.first && hs == side) begin
            if (h.queue > x.queue)
              error($sformatf("output %0d: %s started ahead of higher-priority %s waiting since at_edge %0d",
                              o, x.describe(), h.describe(), h.in_edge));
            else if (h.queue == x.queue && rank(o, last_src[o][side], h.src) < rank(o, last_src[o][side], x.src))
              error($sformatf("output %0d: %s started out of turn, %s waiting since at_edge %0d (last source %0d)",
                              o, x.describe(), h.describe(), h.in_edge, last_src[o][side]));
          end
        end
      end
    endfunction

    function jxbar_cell find_head(int o, logic [31:0] header);
      for (int y = 0; y < 4; y++)
        for (int q = 0; q < 8; q++)
          if (expected[y][o][q].size() > 0)
            if (!expected[y][o][q][0].abort_word && expected[y][o][q][0].words[0] === header)
              return expected[y][o][q][0];
      return null;
    endfunction

    function string locate(int o, logic [31:0] header);
      for (int y = 0; y < 4; y++)
        for (int d = 0; d < 4; d++)
          for (int q = 0; q < 8; q++)
            foreach (expected[y][d][q][k])
              if (!expected[y][d][q][k].abort_word && expected[y][d][q][k].words[0] === header)
                return $sformatf("it is entry %0d of queue %0d->%0d q%0d", k, y, d, q);
      return "no queued cell has this header";
    endfunction

    // One word accepted by the MAC of output o
    function void egress_word(int o, logic first, logic last, logic abort, logic express,
                              logic [31:0] data, longint at_edge, longint ptp);
      word_before_edge[o] = last_word_edge[o];
      last_word_edge[o] = at_edge;
      if (abort === 1'b1 && last !== 1'b1)
        error($sformatf("output %0d: abort without last", o));
      if (in_cell[o]) begin
        jxbar_cell c;
        c = current[o];
        if (first !== 1'b0 || abort !== 1'b0)
          error($sformatf("output %0d: word %0d of %s has first %b abort %b", o, word_index[o], c.describe(), first, abort));
        if (express !== cell_express[o])
          error($sformatf("output %0d: express changed inside %s", o, c.describe()));
        if (data !== c.words[word_index[o]])
          error($sformatf("output %0d: word %0d of %s is %h, expected %h", o, word_index[o], c.describe(),
                          data, c.words[word_index[o]]));
        if (last !== ((word_index[o] == 15) && c.last))
          error($sformatf("output %0d: last is %b on word %0d of %s", o, last, word_index[o], c.describe()));
        word_index[o]++;
        if (word_index[o] == 16)
          end_cell(o, ptp, at_edge);
        return;
      end

      if (first !== 1'b1) begin
        int s;
        s = (express === 1'b1);
        if (abort === 1'b1 && last === 1'b1 && first === 1'b0) begin
          jxbar_cell h;
          if (data !== 32'b0)
            error($sformatf("output %0d: abort word carries data %h", o, data));
          if (!side_open[o][s]) begin
            error($sformatf("output %0d: abort word with express %0d and no frame open on that side", o, s));
            return;
          end
          if (s == 1 && side_open[o][0] && side_prev_len[o][0] < 124)
            error($sformatf("output %0d: express abort word between two cells of the preemptable frame from port %0d queue %0d, whose last cell had length %0d, so under 64 bytes of it remain",
                            o, side_src[o][0], side_queue[o][0], side_prev_len[o][0]));
          if (s == 0) begin
            bit marked;
            marked = 0;
            if (expected[side_src[o][0]][o][side_queue[o][0]].size() > 0) begin
              h = expected[side_src[o][0]][o][side_queue[o][0]][0];
              marked = h.abort_word;
            end
            if (!marked) begin
              held_cut(o, at_edge, ptp);
              return;
            end
          end
          if (s == 1 && expected[side_src[o][1]][o][side_queue[o][1]].size() > 0) begin
            h = expected[side_src[o][1]][o][side_queue[o][1]][0];
            if (!h.abort_word) begin
              gate_cut(o, at_edge, ptp);
              return;
            end
          end
          if (expected[side_src[o][s]][o][side_queue[o][s]].size() == 0 ||
              !expected[side_src[o][s]][o][side_queue[o][s]][0].abort_word) begin
            error($sformatf("output %0d: abort word for frame from port %0d queue %0d, which lost no cell",
                            o, side_src[o][s], side_queue[o][s]));
            return;
          end
          void'(expected[side_src[o][s]][o][side_queue[o][s]].pop_front());
          side_open[o][s] = 0;
          aborts_out[o]++;
          return;
        end
        error($sformatf("output %0d: word %h outside a cell without first (first %b last %b abort %b)",
                        o, data, first, last, abort));
        return;
      end

      // word 0 of a cell
      begin
        jxbar_cell c;
        int s;
        c = find_head(o, data);
        if (last !== 1'b0 || abort !== 1'b0)
          error($sformatf("output %0d: word 0 with last %b abort %b", o, last, abort));
        if (c == null) begin
          if (data[1:0] != o[1:0])
            error($sformatf("output %0d: header %h names destination %0d", o, data, data[1:0]));
          if (data[20:19] == o[1:0])
            error($sformatf("output %0d: header %h is a frame from this port's own ingress", o, data));
          error($sformatf("output %0d: unexpected header %h (%s)", o, data, locate(o, data)));
          return;
        end
        s = (express === 1'b1);
        if (c.first) begin
          bit want;
          want = !preempt[o][c.cls];
          if (express !== want && !(at_edge <= preempt_window_end[o] && preempt_other[o][c.cls] != preempt[o][c.cls]))
            error($sformatf("output %0d: %s starts with express %b, PREEMPT says %b", o, c.describe(), express, want));
          if (side_open[o][s])
            error($sformatf("output %0d: %s starts a frame on side %0d while the frame from port %0d queue %0d is open",
                            o, c.describe(), s, side_src[o][s], side_queue[o][s]));
          if (s == 0)
            for (int y = 0; y < 4; y++)
              for (int q = 0; q < 8; q++)
                if (cut_discard[y][o][q] && cut_preempt[y][o][q])
                  error($sformatf("output %0d: %s starts a preemptable frame while the rest of the cut frame from port %0d queue %0d is still to be discarded",
                                  o, c.describe(), y, q));
          if (c.express != express)
            count(mismatch[o]);
        end else begin
          if (!side_open[o][s] || side_src[o][s] != c.src || side_queue[o][s] != c.queue)
            error($sformatf("output %0d: %s continues a frame that is not open on side %0d", o, c.describe(), s));
        end
        if (s == 0)
          held_reported[o] = 0;
        if (priority_check[o])
          check_priority(o, c, s, at_edge);
        if (s == 1 && side_open[o][0]) begin
          preemptions[o]++;
          if (side_prev_len[o][0] < 124)
            error($sformatf("output %0d: express %s interrupts a preemptable frame whose last cell had length %0d",
                            o, c.describe(), side_prev_len[o][0]));
          side_stretched[o][0] = 1;
        end
        if (s == 0 && side_open[o][0] && !c.first && side_stretched[o][0] && side_prev_edge[o][0] > step_edge)
          if (gate[o].closed_within(c.cls, side_prev_end[o][0], ptp))
            count(overrun_events[o]);
        check_fit(o, c, at_edge, ptp, s);
        if (c.latency_check) begin
          longint latency;
          latency = at_edge - c.in_edge;
          latency_checked++;
          if (latency > max_latency)
            max_latency = int'(latency);
          if (latency > latency_bound)
            error($sformatf("output %0d: %s took %0d cycles from ingress at_edge %0d to the MAC, bound %0d",
                            o, c.describe(), latency, c.in_edge, latency_bound));
        end
        void'(expected[c.src][o][c.queue].pop_front());
        if (c.first) begin
          side_open[o][s] = 1;
          side_src[o][s] = c.src;
          side_queue[o][s] = c.queue;
          side_cls[o][s] = c.cls;
          side_first_t0[o][s] = ptp;
          side_first_edge[o][s] = at_edge;
          side_stretched[o][s] = 0;
          side_late[o][s] = 0;
          side_tail_t0[o][s] = -1;
          last_src[o][s] = c.src;
          frames_out[o]++;
          frames_of_class[o][c.cls]++;
          if (s == 1 && express_wait_bound[o] > 0 && at_edge - c.in_edge > express_wait_bound[o])
            error($sformatf("output %0d: express %s waited %0d cycles, more than %0d", o, c.describe(),
                            at_edge - c.in_edge, express_wait_bound[o]));
        end else begin
          if (at_edge - c.in_edge <= 9)
            side_late[o][s] = 1;
          if (s == 0 && c.length < 124 && side_tail_t0[o][s] < 0) begin
            side_tail_t0[o][s] = ptp;
            side_tail_edge[o][s] = at_edge;
          end
        end
        current[o] = c;
        in_cell[o] = 1;
        word_index[o] = 1;
        cell_t0[o] = ptp;
        cell_edge0[o] = at_edge;
        cell_express[o] = s;
      end
    endfunction

    // PTP time sampled at an edge
    function void note_edge(longint at_edge, longint ptp);
      edge_ptp[at_edge % 8192] = ptp;
    endfunction

    // Guard bands closed by a PTP step or a new T, where the engine holds its gates and fits
    function bit guard_closed(int o, longint at_edge);
      return at_edge <= guard_closed_until[o] + 20 || (step_edge >= 0 && at_edge <= step_edge + 20);
    endfunction

    // A cell starts only with k * T ahead of its gate's close. T counts 12 cycles of pipeline and the
    // 16 word times of the cell up to the MAC taking its last word, which comes 15 words after word 0.
    // So while ready stays high word 0 may reach the MAC 13 cycles after the PTP sample. A MAC that
    // takes words at its line rate adds its wait for ready, but only on an idle output, since a cell
    // may be granted while words ahead of it still wait for the MAC. A cell with k of 2 or more that
    // is not the last of its frame needs (k + 2) * T while its next cell is not queued, which is
    // certain when that cell came in at most 4 edges before word 0 left, since the grant comes 4
    // edges ahead of the MAC. Later express cells have no such margin.
    function void check_fit(int o, jxbar_cell c, longint at_edge, longint ptp, bit express);
      int k;
      int need;
      int lead;
      longint fit_end;
      jxbar_cell next;
      lead = 13;
      if (ready_high_since[o] > at_edge - 32) begin
        if (ready_lag[o] < 0 || word_before_edge[o] > at_edge - 32)
          return;
        lead = 13 + ready_lag[o];
      end
      if (guard_closed(o, at_edge))
        return;
      k = cells_needed(c.first, c.length);
      need = k;
      if (k >= 2 && !c.last && (c.first || !express)) begin
        next = (expected[c.src][o][c.queue].size() > 1) ? expected[c.src][o][c.queue][1] : null;
        if (next == null || next.in_edge >= at_edge - 4)
          need = k + 2;
      end
      fit_end = ptp - longint'(real'(lead) * period_ns) + longint'(need) * longint'(cell_time[o]);
      if (gate[o].closed_within(c.cls, ptp, fit_end))
        error($sformatf("output %0d: %s (k %0d, T %0d%s) started at PTP %0d with its gate closing at %0d", o,
                        c.describe(), k, cell_time[o], (need > k) ? ", next cell not queued" : "", ptp,
                        gate[o].next_close(c.cls, ptp, 100000)));
    endfunction

    // Express abort word with the frame's next cell queued: the output cut the frame at its gate close
    function void gate_cut(int o, longint at_edge, longint ptp);
      jxbar_cell h;
      int i;
      int q;
      int k;
      longint first_edge;
      string reason;
      i = side_src[o][1];
      q = side_queue[o][1];
      h = expected[i][o][q][0];
      k = cells_needed(h.first, h.length);

      count(cuts[o]);
      side_open[o][1] = 0;
      if (h.first) begin
        error($sformatf("output %0d: express abort word while the queue's head is the first cell of a new frame", o));
        return;
      end

      // Legal only if, at some edge between the cell's arrival and the abort, its gate was closed or
      // its k * T missed a close that the engine has read, in the window or deeper. A deep close is
      // known to one cell, so a miss by less than one T counts too. The end of what the engine has
      // read, or fits read zero for a resync, make the cell wait instead. While an engine resyncs it
      // holds the gates from before.
      reason = "";
      first_edge = h.in_edge - 4;
      if (first_edge < at_edge - 8191)
        first_edge = at_edge - 8191;
      // with the MAC taking every word, the abort word reaches it a few cycles after the decision
      if (ready_high_since[o] <= at_edge - 40 && first_edge < at_edge - 24)
        first_edge = at_edge - 24;
      if (first_edge < 0)
        first_edge = 0;
      for (longint e = at_edge; e >= first_edge && reason == ""; e--) begin
        longint t;
        longint close;
        t = edge_ptp[e % 8192];
        if (change_writing[o])
          close = gate[o].firm_close_changing(h.cls, t, longint'(cell_time[o]), change_issued[o]);
        else
          close = gate[o].firm_close(h.cls, t, longint'(cell_time[o]));
        if (close <= t)
          reason = $sformatf("its gate closed %0d cycles before", at_edge - e);
        else if (close < t + longint'(k + 1) * longint'(cell_time[o]))
          reason = $sformatf("a close %0d ns ahead, within (k + 1) * T, %0d cycles before", close - t, at_edge - e);
      end
      if (reason == "" && guard_closed(o, at_edge) && gate[o].closed_within(h.cls, hold_from[o], hold_to[o]))
        reason = "its gate held closed during a resync";
      if (reason == "")
        error($sformatf("output %0d: express frame cut at PTP %0d before %s (k %0d, T %0d), its next close at %0d is not within (k + 1) * T of any PTP sample since the cell came",
                        o, ptp, h.describe(), k, cell_time[o], gate[o].next_close(h.cls, ptp, 100000)));
      else
        $display("output %0d: express frame cut at PTP %0d before %s (k %0d, T %0d): %s", o, ptp, h.describe(), k,
                 cell_time[o], reason);

      // cells of the frame already queued are dropped, the rest as they arrive
      cut_discard[i][o][q] = 1;
      cut_preempt[i][o][q] = 0;
      while (expected[i][o][q].size() > 0 && cut_discard[i][o][q]) begin
        h = expected[i][o][q].pop_front();
        if (h.abort_word || h.last)
          cut_discard[i][o][q] = 0;
      end
    endfunction

    // Next cell of the preemptable frame open on output o, and its need in ns
    function longint held_need(int o, int extra);
      int length;
      length = side_prev_len[o][0] - 60;
      if (length < 1)
        length = 1;
      return longint'(cells_needed(0, length) + extra) * longint'(cell_time[o]);
    endfunction

    // Preemptable abort word for a frame that lost no cell: the output cut a frame held at its boundary.
    // Legal only after HELD_LIMIT cycles in which its gate gave no room to its next cell. The count starts
    // when the last granted cell is read, a few words before the MAC takes its last word.
    function void held_cut(int o, longint at_edge, longint ptp);
      jxbar_cell h;
      int i;
      int q;
      longint held;
      longint t1;
      i = side_src[o][0];
      q = side_queue[o][0];
      held = at_edge - side_prev_edge[o][0];
      side_open[o][0] = 0;
      if (held >= HELD_LIMIT - 64) begin
        count(cuts[o]);
        held_cuts[o]++;
      end
      if (held < HELD_LIMIT - 64) begin
        error($sformatf("output %0d: preemptable abort word for the frame from port %0d queue %0d, which lost no cell and waited %0d cycles at its boundary, under the limit of %0d",
                        o, i, q, held, HELD_LIMIT));
      end else begin
        t1 = ptp - longint'(real'(HELD_LIMIT - 64) * period_ns);
        if (gate[o].room_within(side_cls[o][0], t1, ptp - longint'(24.0 * period_ns), held_need(o, 1)))
          error($sformatf("output %0d: preemptable frame from port %0d queue %0d cut after %0d cycles at its boundary, but its gate gave class %0d room for a cell within the last %0d cycles",
                          o, i, q, held, side_cls[o][0], HELD_LIMIT));
        else
          $display("output %0d: preemptable frame from port %0d queue %0d cut at PTP %0d after %0d cycles at its boundary",
                   o, i, q, ptp, held);
      end

      // cells of the frame already queued are dropped, the rest as they arrive
      cut_discard[i][o][q] = 1;
      cut_preempt[i][o][q] = 1;
      while (expected[i][o][q].size() > 0 && cut_discard[i][o][q]) begin
        h = expected[i][o][q].pop_front();
        if (h.abort_word || h.last)
          cut_discard[i][o][q] = 0;
      end
    endfunction

    // A preemptable frame that its gate gave no room for HELD_LIMIT cycles must have been cut by now
    function void check_held(longint at_edge, longint ptp);
      for (int o = 0; o < 4; o++) begin
        longint held;
        if (!side_open[o][0] || held_reported[o] || (in_cell[o] && !cell_express[o]))
          continue;
        held = at_edge - side_prev_edge[o][0];
        if (held <= HELD_LIMIT + 4096 || at_edge <= step_edge + HELD_LIMIT + 4096 || at_edge < held_next_check[o])
          continue;

        // the limit counts from the last instant at which the gate gave the next cell room
        held_next_check[o] = at_edge + 1024;
        if (!gate[o].room_within(side_cls[o][0], ptp - longint'(real'(HELD_LIMIT + 2048) * period_ns), ptp,
                                 held_need(o, 0))) begin
          held_reported[o] = 1;
          error($sformatf("output %0d: preemptable frame from port %0d queue %0d held %0d cycles at its boundary by a gate that gave class %0d no room, past the limit of %0d, and not cut",
                          o, side_src[o][0], side_queue[o][0], held, side_cls[o][0], HELD_LIMIT));
        end
      end
    endfunction

    // Last word of a cell accepted: gate checks on the cell and, at the frame end, on the frame
    function void end_cell(int o, longint ptp, longint at_edge);
      jxbar_cell c;
      int s;
      c = current[o];
      s = cell_express[o];
      in_cell[o] = 0;
      cells_out[o]++;
      if (c.gap_cycles == 0 && cell_edge0[o] > step_edge && side_first_edge[o][s] > step_edge &&
          pause_edge[o] < cell_edge0[o] && gate[o].closed_within(c.cls, cell_t0[o], ptp))
        error($sformatf("output %0d: %s ran from PTP %0d to %0d across a close of its gate", o, c.describe(),
                        cell_t0[o], ptp));
      side_prev_len[o][s] = c.length;
      side_prev_end[o][s] = ptp;
      side_prev_edge[o][s] = at_edge;
      if (c.last) begin
        if (!side_stretched[o][s] && !side_late[o][s] && side_first_edge[o][s] > step_edge &&
            pause_edge[o] < side_first_edge[o][s] && gate[o].closed_within(c.cls, side_first_t0[o][s], ptp))
          error($sformatf("output %0d: frame ending with %s ran from PTP %0d to %0d across a close at %0d",
                          o, c.describe(), side_first_t0[o][s], ptp, gate[o].next_close(c.cls, side_first_t0[o][s], 100000)));
        if (side_tail_t0[o][s] >= 0 && !side_late[o][s] && side_tail_edge[o][s] > step_edge &&
            pause_edge[o] < side_tail_edge[o][s] && gate[o].closed_within(c.cls, side_tail_t0[o][s], ptp))
          error($sformatf("output %0d: last cells of the frame ending with %s crossed a gate close", o, c.describe()));
        if (side_stretched[o][s])
          stretched[o]++;
        side_open[o][s] = 0;
      end
    endfunction
  endclass

endpackage
