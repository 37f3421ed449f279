// Stimulus, MAC models and checks around one jxbar instance
`timescale 1ns / 1ps

module jxbar_bench #(
    parameter int QUEUES = 4
) (
    output logic        clk,
    output logic        axi_aclk,
    output logic        rst_n,
    output logic        axi_aresetn,
    output logic        scan_en,
    output logic [16:0] scan_in,
    input  logic [16:0] scan_out,
    output logic        ig0_valid,
    output logic        ig0_first,
    output logic [31:0] ig0_data,
    input  logic [2:0]  ig0_credit_valid,
    input  logic [8:0]  ig0_credit_class,
    input  logic        ig0_credit_init,
    output logic        ig1_valid,
    output logic        ig1_first,
    output logic [31:0] ig1_data,
    input  logic [2:0]  ig1_credit_valid,
    input  logic [8:0]  ig1_credit_class,
    input  logic        ig1_credit_init,
    output logic        ig2_valid,
    output logic        ig2_first,
    output logic [31:0] ig2_data,
    input  logic [2:0]  ig2_credit_valid,
    input  logic [8:0]  ig2_credit_class,
    input  logic        ig2_credit_init,
    output logic        ig3_valid,
    output logic        ig3_first,
    output logic [31:0] ig3_data,
    input  logic [2:0]  ig3_credit_valid,
    input  logic [8:0]  ig3_credit_class,
    input  logic        ig3_credit_init,
    input  logic        eg0_valid,
    input  logic        eg0_first,
    input  logic        eg0_last,
    input  logic        eg0_abort,
    input  logic        eg0_express,
    input  logic [31:0] eg0_data,
    output logic        eg0_ready,
    input  logic        eg1_valid,
    input  logic        eg1_first,
    input  logic        eg1_last,
    input  logic        eg1_abort,
    input  logic        eg1_express,
    input  logic [31:0] eg1_data,
    output logic        eg1_ready,
    input  logic        eg2_valid,
    input  logic        eg2_first,
    input  logic        eg2_last,
    input  logic        eg2_abort,
    input  logic        eg2_express,
    input  logic [31:0] eg2_data,
    output logic        eg2_ready,
    input  logic        eg3_valid,
    input  logic        eg3_first,
    input  logic        eg3_last,
    input  logic        eg3_abort,
    input  logic        eg3_express,
    input  logic [31:0] eg3_data,
    output logic        eg3_ready,
    output logic [63:0] ptp_time,
    output logic [15:0] s_axi_awaddr,
    output logic        s_axi_awvalid,
    input  logic        s_axi_awready,
    output logic [31:0] s_axi_wdata,
    output logic [3:0]  s_axi_wstrb,
    output logic        s_axi_wvalid,
    input  logic        s_axi_wready,
    input  logic [1:0]  s_axi_bresp,
    input  logic        s_axi_bvalid,
    output logic        s_axi_bready,
    output logic [15:0] s_axi_araddr,
    output logic        s_axi_arvalid,
    input  logic        s_axi_arready,
    input  logic [31:0] s_axi_rdata,
    input  logic [1:0]  s_axi_rresp,
    input  logic        s_axi_rvalid,
    output logic        s_axi_rready
);

  import jxbar_model_pkg::*;

  // Port arrays
  logic        ig_valid[4];
  logic        ig_first[4];
  logic [31:0] ig_data[4];
  logic [2:0]  credit_valid[4];
  logic [8:0]  credit_class[4];
  logic        credit_init[4];
  logic        eg_valid[4];
  logic        eg_first[4];
  logic        eg_last[4];
  logic        eg_abort[4];
  logic        eg_express[4];
  logic [31:0] eg_data[4];
  logic        eg_ready[4];

  assign ig0_valid = ig_valid[0];
  assign ig0_first = ig_first[0];
  assign ig0_data = ig_data[0];
  assign credit_valid[0] = ig0_credit_valid;
  assign credit_class[0] = ig0_credit_class;
  assign credit_init[0] = ig0_credit_init;
  assign eg_valid[0] = eg0_valid;
  assign eg_first[0] = eg0_first;
  assign eg_last[0] = eg0_last;
  assign eg_abort[0] = eg0_abort;
  assign eg_express[0] = eg0_express;
  assign eg_data[0] = eg0_data;
  assign eg0_ready = eg_ready[0];
  assign ig1_valid = ig_valid[1];
  assign ig1_first = ig_first[1];
  assign ig1_data = ig_data[1];
  assign credit_valid[1] = ig1_credit_valid;
  assign credit_class[1] = ig1_credit_class;
  assign credit_init[1] = ig1_credit_init;
  assign eg_valid[1] = eg1_valid;
  assign eg_first[1] = eg1_first;
  assign eg_last[1] = eg1_last;
  assign eg_abort[1] = eg1_abort;
  assign eg_express[1] = eg1_express;
  assign eg_data[1] = eg1_data;
  assign eg1_ready = eg_ready[1];
  assign ig2_valid = ig_valid[2];
  assign ig2_first = ig_first[2];
  assign ig2_data = ig_data[2];
  assign credit_valid[2] = ig2_credit_valid;
  assign credit_class[2] = ig2_credit_class;
  assign credit_init[2] = ig2_credit_init;
  assign eg_valid[2] = eg2_valid;
  assign eg_first[2] = eg2_first;
  assign eg_last[2] = eg2_last;
  assign eg_abort[2] = eg2_abort;
  assign eg_express[2] = eg2_express;
  assign eg_data[2] = eg2_data;
  assign eg2_ready = eg_ready[2];
  assign ig3_valid = ig_valid[3];
  assign ig3_first = ig_first[3];
  assign ig3_data = ig_data[3];
  assign credit_valid[3] = ig3_credit_valid;
  assign credit_class[3] = ig3_credit_class;
  assign credit_init[3] = ig3_credit_init;
  assign eg_valid[3] = eg3_valid;
  assign eg_first[3] = eg3_first;
  assign eg_last[3] = eg3_last;
  assign eg_abort[3] = eg3_abort;
  assign eg_express[3] = eg3_express;
  assign eg_data[3] = eg3_data;
  assign eg3_ready = eg_ready[3];

  // Run settings
  real     period_ns;
  string   test_name;
  int      seed;
  longint  watchdog_cycles;
  longint  ptp_offset;
  longint  ptp_offset_driven;
  longint  ptp_step_edge;

  int      trace;

  // Time keeping
  longint  cycle;
  longint  ptp_now;
  event    tick;
  bit      checks_on;

  jxbar_fabric_model model;

  // Sender state per ingress port
  jxbar_cell sendq[4][32][$];
  int      stream_turn[4];
  jxbar_cell active[4];
  int      active_word[4];
  int      gap_left[4];
  int      credits[4][4][8];
  bit      init_seen[4];
  logic    init_before[4];
  longint  reset_first_edge;
  bit      init_started[4];
  int      init_cycles[4];
  longint  init_last_credit[4];
  longint  init_fell_edge[4];
  longint  init_rise[4];
  int      init_high[4];
  bit      generate_on[4];
  int      generate_slot[4];
  int      serial_next[4];
  longint  credit_quiet[4];
  longint  cells_sent[4];

  // Sender faults that single cases ask for
  bit      hold_credits[4][4];
  int      held_credits[4][4][8];
  int      credit_limit[4];
  bit      keep_frames[4];
  bit      interleave[4];
  jxbar_cell ignored_cells[4][$];
  jxbar_cell ignored_active[4];
  int      ignored_word[4];

  // Egress words as the MAC took them
  typedef struct {
    longint      at_edge;
    longint      ptp;
    logic        first;
    logic        last;
    logic        abort;
    logic        express;
    logic [31:0] data;
  } egress_record;
  bit           record_on;
  egress_record transfers[4][$];

  // MAC side per output
  int      ready_mode[4];
  int      ready_percent[4];
  longint  ready_accumulator[4];
  longint  ready_word_ps[4];
  logic    held_valid[4];
  logic    held_ready[4];
  logic [36:0] held_word[4];
  bit      core_reset_seen;

  // Throughput window
  bit      window_on;
  longint  window_words;
  longint  window_start;
  longint  window_cycles;

  // AXI master state
  bit      axi_write_busy;
  bit      axi_read_busy;
  bit      core_reset_on_accept;
  bit      axi_backpressure;
  bit      side_accesses_done;
  bit      axi_reset_on_accept;
  int      longest_list_wait;
  int      longest_change_wait;

  // Deterministic pseudo-random numbers
  jxbar_random rng;

  function automatic logic [31:0] random32();
    return rng.next();
  endfunction

  function automatic int random_below(int limit);
    return rng.below(limit);
  endfunction

  function automatic logic [31:0] mix(int a, int b);
    logic [31:0] x;
    x = 32'(a * 32'h9E3779B9) ^ 32'(b * 32'h85EBCA6B) ^ 32'(seed);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic void fail(string text);
    model.error(text);
  endfunction

  // Clocks: axi_aclk toggles on every rising edge of clk, from the same process
  initial begin
    period_ns = 7.142;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  initial begin
    @(posedge clk);
    while (cycle < watchdog_cycles || watchdog_cycles == 0)
      @(posedge clk);
    $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic int lane_of(int port, int dest);
    return (dest - port + 3) % 4;
  endfunction

  function automatic int dest_of(int port, int lane);
    return (port + lane + 1) % 4;
  endfunction

  // Sender: a cell only against a credit of its queue, words on consecutive cycles unless a gap is asked for
  function automatic void drive_senders();
    for (int i = 0; i < 4; i++) begin
      if (ignored_active[i] != null || (ignored_cells[i].size() > 0 && (!rst_n || init_seen[i]))) begin
        drive_ignored(i);
        continue;
      end
      if (!rst_n || init_seen[i]) begin
        ig_valid[i] = 1'b0;
        ig_first[i] = 1'b0;
        ig_data[i] = random32();
        active[i] = null;
        if (!keep_frames[i])
          for (int s = 0; s < 32; s++)
            sendq[i][s].delete();
        continue;
      end
      if (active[i] == null && generate_on[i] && sender_empty(i))
        generate_frame(i);
      if (active[i] != null) begin
        if (gap_left[i] > 0) begin
          gap_left[i]--;
          ig_valid[i] = 1'b0;
          ig_first[i] = random32() % 2;
          ig_data[i] = random32();
        end else begin
          ig_valid[i] = 1'b1;
          ig_first[i] = 1'b0;
          ig_data[i] = active[i].words[active_word[i]];
          if (active[i].gap_after == active_word[i])
            gap_left[i] = active[i].gap_cycles;
          active_word[i]++;
          if (active_word[i] == 16)
            active[i] = null;
        end
        continue;
      end
      ig_valid[i] = 1'b0;
      ig_first[i] = random32() % 2;
      ig_data[i] = random32();

      // one stream per destination queue; streams take turns and each keeps its own order, but a
      // frame under way goes first, so that its next cell follows within 16 cycles given a credit
      for (int k = 0; k < 64; k++) begin
        jxbar_cell c;
        int s;
        int q;
        s = (stream_turn[i] + k) % 32;
        if (sendq[i][s].size() == 0)
          continue;
        c = sendq[i][s][0];
        if (k < 32 && !interleave[i] && (c.first || c.abort_word))
          continue;
        if (c.abort_word) begin
          // a lone word without first, outside any cell
          void'(sendq[i][s].pop_front());
          ig_valid[i] = 1'b1;
          ig_first[i] = 1'b0;
          ig_data[i] = c.words[0];
          stream_turn[i] = (s + 1) % 32;
          break;
        end
        // a cell to its own port has no queue and so no credit
        q = model.queue_of(c.cls);
        if (c.needs_credit && c.dest != i) begin
          if (credits[i][c.dest][q] == 0)
            continue;
          credits[i][c.dest][q]--;
        end
        void'(sendq[i][s].pop_front());
        stream_turn[i] = (s + 1) % 32;
        ig_valid[i] = 1'b1;
        ig_first[i] = 1'b1;
        ig_data[i] = c.words[0];
        active[i] = c;
        active_word[i] = 1;
        gap_left[i] = 0;
        if (c.gap_after == 0)
          gap_left[i] = c.gap_cycles;
        cells_sent[i]++;
        if (first_cell_edge[i] < 0)
          first_cell_edge[i] = cycle + 1;
        if (trace[4 + c.dest % 4])
          $display("%0d port %0d sends %s", cycle + 1, i, c.describe());
        void'(model.ingress_cell(c, cycle + 1, ptp_now, 0));
        break;
      end
    end
  endfunction

  // Cells sent on stale credits across a core reset; the fabric must ignore them, so the model never sees them
  function automatic void drive_ignored(int i);
    if (ignored_active[i] == null) begin
      ignored_active[i] = ignored_cells[i].pop_front();
      ignored_word[i] = 0;
      if (trace[4 + ignored_active[i].dest % 4])
        $display("%0d port %0d sends on a stale credit %s", cycle + 1, i, ignored_active[i].describe());
    end
    ig_valid[i] = 1'b1;
    ig_first[i] = (ignored_word[i] == 0);
    ig_data[i] = ignored_active[i].words[ignored_word[i]];
    ignored_word[i]++;
    if (ignored_word[i] == 16)
      ignored_active[i] = null;
  endfunction

  function automatic bit sender_empty(int i);
    for (int s = 0; s < 32; s++)
      if (sendq[i][s].size() > 0)
        return 0;
    return 1;
  endfunction

  // Credits and credit_init as the sender sees them
  function automatic void take_credits();
    for (int i = 0; i < 4; i++) begin
      logic init;
      bit restart;
      init = credit_init[i];

      // a core reset that finds credit_init high takes it low for its first edge, so the sender sees a rise
      restart = (cycle == reset_first_edge && init_before[i] === 1'b1);
      if (restart && init !== 1'b0)
        fail($sformatf("port %0d: credit_init is %b at the first edge of a core reset that found it high, so the sender sees no new rise",
                       i, init));
      if (!rst_n) begin
        if (init !== 1'b1 && !restart)
          fail($sformatf("port %0d: credit_init is %b during core reset", i, init));
        if (credit_valid[i] !== 3'b000)
          fail($sformatf("port %0d: credit_valid %b during core reset", i, credit_valid[i]));
      end
      if (restart && init === 1'b0) begin
        init_seen[i] = 0;
        continue;
      end
      if (init === 1'b1) begin
        if (!init_seen[i]) begin
          init_seen[i] = 1;
          init_rise[i] = cycle;
          init_high[i] = 0;
          first_cell_edge[i] = -1;
          init_started[i] = 0;
          init_cycles[i] = 0;
          for (int d = 0; d < 4; d++)
            for (int q = 0; q < 8; q++) begin
              credits[i][d][q] = 0;
              held_credits[i][d][q] = 0;
            end
        end
        init_high[i]++;
        if (credit_valid[i] !== 3'b000) begin
          int q;
          q = init_cycles[i] / 2;
          if (init_started[i] && init_last_credit[i] != cycle - 1)
            fail($sformatf("port %0d: initial credits not on consecutive cycles", i));
          init_started[i] = 1;
          init_last_credit[i] = cycle;
          if (credit_valid[i] !== 3'b111)
            fail($sformatf("port %0d: initial credit on lanes %b, expected all three", i, credit_valid[i]));
          for (int k = 0; k < 3; k++) begin
            int cls;
            cls = int'(credit_class[i][3 * k +: 3]);
            if (q < QUEUES && cls != model.lowest_class(q))
              fail($sformatf("port %0d lane %0d: initial credit %0d has class %0d, expected %0d", i, k,
                             init_cycles[i], cls, model.lowest_class(q)));
            // counted by the class on the credit, as a sender does
            if (credit_valid[i][k] === 1'b1)
              credits[i][dest_of(i, k)][model.queue_of(cls)]++;
          end
          init_cycles[i]++;
        end
        continue;
      end
      if (init !== 1'b0) begin
        if (checks_on)
          fail($sformatf("port %0d: credit_init is %b", i, init));
        continue;
      end
      if (init_seen[i]) begin
        init_seen[i] = 0;
        init_fell_edge[i] = cycle;
        if (init_cycles[i] != 2 * QUEUES)
          fail($sformatf("port %0d: %0d cycles of initial credits, expected %0d", i, init_cycles[i], 2 * QUEUES));
        else if (init_last_credit[i] != cycle - 1)
          fail($sformatf("port %0d: credit_init fell %0d cycles after the last initial credit", i,
                         cycle - init_last_credit[i]));
      end
      for (int k = 0; k < 3; k++) begin
        if (credit_valid[i][k] === 1'b1) begin
          int d;
          int cls;
          int q;
          d = dest_of(i, k);
          cls = int'(credit_class[i][3 * k +: 3]);
          q = model.queue_of(cls);
          credit_quiet[i] = cycle;
          if (model.credit(i, d, cls, cycle)) begin
            if (hold_credits[i][d])
              held_credits[i][d][q]++;
            else
              credits[i][d][q]++;
          end
          if (credits[i][d][q] + held_credits[i][d][q] > credit_limit[i])
            fail($sformatf("port %0d: %0d credits for destination %0d queue %0d", i, credits[i][d][q], d, q));
        end else if (credit_valid[i][k] !== 1'b0) begin
          fail($sformatf("port %0d: credit_valid %b", i, credit_valid[i]));
        end
      end
    end
  endfunction

  // MAC: ready pattern, transfer, and the hold rule
  function automatic void run_macs();
    for (int o = 0; o < 4; o++) begin
      logic [36:0] word;
      logic ready;
      word = {eg_first[o], eg_last[o], eg_abort[o], eg_express[o], eg_data[o]};
      if (!rst_n && eg_valid[o] !== 1'b0)
        fail($sformatf("output %0d: valid %b during core reset", o, eg_valid[o]));
      if (eg_valid[o] !== 1'b0 && eg_valid[o] !== 1'b1)
        fail($sformatf("output %0d: valid is %b", o, eg_valid[o]));
      if (held_valid[o] && !held_ready[o] && !core_reset_seen) begin
        if (eg_valid[o] !== 1'b1)
          fail($sformatf("output %0d: valid fell without a transfer", o));
        else if (word !== held_word[o])
          fail($sformatf("output %0d: word changed while ready was low (%h to %h)", o, held_word[o], word));
      end
      case (ready_mode[o])
        0: ready = 1'b1;
        1: ready = (random_below(100) < ready_percent[o]);
        2: begin
          ready_accumulator[o] += longint'(period_ns * 1000.0);
          if (ready_accumulator[o] >= ready_word_ps[o]) begin
            ready_accumulator[o] -= ready_word_ps[o];
            ready = 1'b1;
          end else begin
            ready = 1'b0;
          end
        end
        default: begin
          ready = 1'b0;
          model.pause_edge[o] = cycle + 1;
        end
      endcase
      eg_ready[o] = ready;
      if (!ready)
        model.ready_high_since[o] = cycle + 2;
      held_valid[o] = (eg_valid[o] === 1'b1);
      held_ready[o] = ready;
      held_word[o] = word;
      if (eg_valid[o] === 1'b1 && ready && trace[o] && (eg_first[o] || eg_last[o]))
        $display("%0d output %0d: first %b last %b abort %b express %b data %h", cycle + 1, o, eg_first[o],
                 eg_last[o], eg_abort[o], eg_express[o], eg_data[o]);
      if (eg_valid[o] === 1'b1 && ready && record_on)
        transfers[o].push_back('{cycle + 1, ptp_now, eg_first[o], eg_last[o], eg_abort[o], eg_express[o], eg_data[o]});
      if (eg_valid[o] === 1'b1 && ready) begin
        if (window_on)
          window_words++;
        model.egress_word(o, eg_first[o], eg_last[o], eg_abort[o], eg_express[o], eg_data[o], cycle + 1, ptp_now);
      end
    end
    core_reset_seen = 0;
  endfunction

  // AXI slave outputs while its reset is asserted
  function automatic void check_axi_idle();
    if (!axi_aresetn) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("AXI slave not idle during its reset (aw %b w %b ar %b b %b r %b)", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end else if (axi_aclk === 1'b0) begin
      if (s_axi_bvalid === 1'b1 && !axi_write_busy)
        fail("write response with no write outstanding");
      if (s_axi_rvalid === 1'b1 && !axi_read_busy)
        fail("read response with no read outstanding");
    end
  endfunction

  // Everything happens half a cycle before the edge that samples it
  always @(negedge clk) begin
    ptp_now = ptp_offset + longint'($realtime);
    ptp_time = 64'(ptp_now);
    model.note_edge(cycle + 1, ptp_now);
    if (ptp_offset != ptp_offset_driven) begin
      // a step for the engines: the checks on either side of it hold off from this edge on, and
      // the engines hold the gates from before it
      if (ptp_offset < ptp_offset_driven || real'(ptp_offset - ptp_offset_driven) + period_ns > 64.0) begin
        model.step_edge = cycle + 1 + 16;
        for (int o = 0; o < 4; o++) begin
          model.hold_from[o] = ptp_offset_driven + longint'($realtime) - 200;
          model.hold_to[o] = ptp_offset_driven + longint'($realtime);
          model.gate[o].step_back(model.hold_to[o], ptp_now);
        end
      end
      ptp_offset_driven = ptp_offset;
      ptp_step_edge = cycle + 1;
    end
    for (int o = 0; o < 4; o++)
      model.gate[o].advance(ptp_now);
    if (checks_on) begin
      take_credits();
      model.check_given_back(cycle);
      run_macs();
      model.check_held(cycle + 1, ptp_now);
      check_axi_idle();
    end else begin
      for (int o = 0; o < 4; o++)
        eg_ready[o] = 1'b1;
    end
    drive_senders();
    -> tick;
  end

  function automatic logic [15:0] port_reg(int o, int offset);
    return 16'(32'h1000 * (o + 1) + offset);
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(tick);
  endtask

  // Returns at a falling edge of clk that precedes a rising edge of axi_aclk
  task automatic axi_tick();
    @(tick);
    while (axi_aclk !== 1'b0)
      @(tick);
  endtask

  // Order 0: address and data together, 1: address first, 2: data first
  task automatic serve_write(jxbar_access request);
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int order;
    logic [1:0] resp;
    int cycles;
    bit aw_done;
    bit w_done;
    bit b_waiting;
    int n;
    b_waiting = 0;
    addr = request.addr;
    data = request.data;
    strb = request.strb;
    order = request.order;
    aw_done = 0;
    w_done = 0;
    resp = NORESP;
    cycles = 0;
    n = 0;
    axi_write_busy = 1;
    if (order != 2) begin
      s_axi_awaddr = addr;
      s_axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_wvalid = 1'b1;
    end
    forever begin
      bit aw_hs;
      bit w_hs;
      bit b_hs;
      #(period_ns / 4.0);
      aw_hs = s_axi_awvalid && s_axi_awready === 1'b1;
      w_hs = s_axi_wvalid && s_axi_wready === 1'b1;
      b_hs = s_axi_bvalid === 1'b1 && s_axi_bready;
      if (b_waiting && s_axi_bvalid !== 1'b1)
        fail($sformatf("write response for %h withdrawn before it was taken", addr));
      b_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
      if (b_hs && !(aw_done && w_done))
        fail($sformatf("write response for %h before its address and data were taken", addr));
      if (b_hs)
        resp = s_axi_bresp;
      axi_tick();
      n++;
      cycles = n;
      if (!axi_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_write_busy = 0;
        resp = NORESP;
        break;
      end
      if (aw_hs) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 16'(random32());
        if (order == 1) begin
          s_axi_wdata = data;
          s_axi_wstrb = strb;
          s_axi_wvalid = 1'b1;
        end
      end
      if (w_hs) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random32();
        if (order == 2) begin
          s_axi_awaddr = addr;
          s_axi_awvalid = 1'b1;
        end
      end
      if (aw_done && w_done && (aw_hs || w_hs)) begin
        if (core_reset_on_accept) begin
          core_reset_on_accept = 0;
          assert_core_reset();
        end
        if (axi_reset_on_accept) begin
          axi_reset_on_accept = 0;
          axi_aresetn = 1'b0;
        end
      end
      s_axi_bready = !axi_backpressure || random_below(3) == 0;
      if (b_hs) begin
        s_axi_bready = 1'b1;
        axi_write_busy = 0;
        axi_transfers++;
        if (resp !== OKAY && resp !== SLVERR)
          fail($sformatf("write to %h answered %b", addr, resp));
        break;
      end
      if (n > 3000) begin
        fail($sformatf("write to %h got no response", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_write_busy = 0;
        break;
      end
    end
    request.resp = resp;
    request.cycles = cycles;
  endtask

  task automatic serve_read(jxbar_access request);
    logic [15:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    int cycles;
    bit ar_done;
    bit r_waiting;
    logic [31:0] r_held;
    logic [1:0] r_held_resp;
    int n;
    r_waiting = 0;
    addr = request.addr;
    ar_done = 0;
    resp = NORESP;
    data = 32'hx;
    cycles = 0;
    n = 0;
    axi_read_busy = 1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    forever begin
      bit ar_hs;
      bit r_hs;
      #(period_ns / 4.0);
      ar_hs = s_axi_arvalid && s_axi_arready === 1'b1;
      r_hs = s_axi_rvalid === 1'b1 && s_axi_rready;
      if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== r_held || s_axi_rresp !== r_held_resp))
        fail($sformatf("read data for %h changed before it was taken", addr));
      r_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
      r_held = s_axi_rdata;
      r_held_resp = s_axi_rresp;
      if (r_hs && !ar_done)
        fail($sformatf("read data for %h before its address was taken", addr));
      if (r_hs) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
      end
      axi_tick();
      n++;
      cycles = n;
      if (!axi_aresetn) begin
        s_axi_arvalid = 1'b0;
        axi_read_busy = 0;
        resp = NORESP;
        break;
      end
      if (ar_hs) begin
        ar_done = 1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 16'(random32());
        if (core_reset_on_accept) begin
          core_reset_on_accept = 0;
          assert_core_reset();
        end
      end
      s_axi_rready = !axi_backpressure || random_below(3) == 0;
      if (r_hs) begin
        s_axi_rready = 1'b1;
        axi_read_busy = 0;
        axi_transfers++;
        if (resp !== OKAY && resp !== SLVERR)
          fail($sformatf("read of %h answered %b", addr, resp));
        break;
      end
      if (n > 3000) begin
        fail($sformatf("read of %h got no response", addr));
        s_axi_arvalid = 1'b0;
        axi_read_busy = 0;
        break;
      end
    end
    request.resp = resp;
    request.rdata = data;
    request.cycles = cycles;
  endtask

  task automatic serve_both(jxbar_access request);
    logic [15:0] addr;
    logic [31:0] data;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    logic [31:0] read_data;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    addr = request.addr;
    data = request.data;
    axi_write_busy = 1;
    axi_read_busy = 1;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    for (int n = 0; n < 3000 && !(b_done && r_done); n++) begin
      bit aw_hs;
      bit w_hs;
      bit ar_hs;
      bit b_hs;
      bit r_hs;
      #(period_ns / 4.0);
      aw_hs = s_axi_awvalid && s_axi_awready === 1'b1;
      w_hs = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_hs = s_axi_arvalid && s_axi_arready === 1'b1;
      b_hs = s_axi_bvalid === 1'b1;
      r_hs = s_axi_rvalid === 1'b1;
      if (b_hs && s_axi_bresp !== OKAY)
        fail($sformatf("write of %h answered %b", addr, s_axi_bresp));
      if (r_hs) begin
        read_data = s_axi_rdata;
        if (s_axi_rresp !== OKAY)
          fail($sformatf("read of %h answered %b", addr, s_axi_rresp));
        else if (read_data !== data)
          fail($sformatf("read waiting with a write to %h gave %h, the write of %h is served first", addr,
                         read_data, data));
      end
      axi_tick();
      if (aw_hs) s_axi_awvalid = 1'b0;
      if (w_hs) s_axi_wvalid = 1'b0;
      if (ar_hs) s_axi_arvalid = 1'b0;
      if (b_hs) begin
        b_done = 1;
        axi_write_busy = 0;
      end
      if (r_hs) begin
        r_done = 1;
        axi_read_busy = 0;
      end
    end
    if (!(b_done && r_done))
      fail($sformatf("read and write of %h together did not both complete", addr));
    axi_write_busy = 0;
    axi_read_busy = 0;
  endtask

  // One process drives the AXI pins; tests queue their accesses to it
  jxbar_access axi_queue[$];
  event axi_done;

  initial begin
    forever begin
      // look after every test process has run at this edge, so a request queued there starts now
      @(tick);
      #(period_ns / 16.0);
      if (axi_queue.size() > 0 && axi_aclk === 1'b0) begin
        jxbar_access request;
        request = axi_queue.pop_front();
        case (request.kind)
          0: serve_write(request);
          1: serve_read(request);
          default: serve_both(request);
        endcase
        request.done = 1;
        -> axi_done;
      end
    end
  end

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order,
                           output logic [1:0] resp, output int cycles);
    jxbar_access request;
    request = new(0, addr, data, strb, order);
    axi_queue.push_back(request);
    while (!request.done)
      @(axi_done);
    resp = request.resp;
    cycles = request.cycles;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output int cycles);
    jxbar_access request;
    request = new(1, addr, 32'h0, 4'hF, 0);
    axi_queue.push_back(request);
    while (!request.done)
      @(axi_done);
    data = request.rdata;
    resp = request.resp;
    cycles = request.cycles;
  endtask

  // Bench copy of what a write changes, applied when it is answered OKAY
  task automatic note_write(logic [15:0] addr, logic [31:0] data, longint issued);
    model.note_write(addr, data, ptp_at(issued), cycle);
  endtask

  function automatic longint ptp_at(longint at_cycle);
    return ptp_now - longint'(real'(cycle - at_cycle) * period_ns);
  endfunction

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp);
    int cycles;
    int o;
    longint issued;
    issued = cycle;

    // the core may take a ConfigChange before its answer comes back
    o = int'(addr[15:12]) - 1;
    if (o >= 0 && o < 4 && (int'(addr[11:0]) & 'hFFC) == CONFIG_CHANGE) begin
      model.change_writing[o] = 1;
      model.change_issued[o] = ptp_now;
    end
    axi_write(addr, data, 4'hF, random_below(3), resp, cycles);
    if (resp == OKAY)
      note_write(addr, data, issued);
    if (o >= 0 && o < 4)
      model.change_writing[o] = 0;
  endtask

  task automatic write_expect(logic [15:0] addr, logic [31:0] data, logic [1:0] want);
    logic [1:0] resp;
    reg_write(addr, data, resp);
    if (resp !== want)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, addr, resp, want));
  endtask

  task automatic read_expect(logic [15:0] addr, logic [31:0] want, logic [31:0] mask, logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0] resp;
    int cycles;
    axi_read(addr, data, resp, cycles);
    if (resp !== want_resp)
      fail($sformatf("read of %h answered %b, expected %b", addr, resp, want_resp));
    else if (want_resp == OKAY && (data & mask) !== (want & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, want, mask));
  endtask

  task automatic read_value(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int cycles;
    axi_read(addr, data, resp, cycles);
    if (resp !== OKAY)
      fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  // PREEMPT and CELL_TIME of one port, then COMMIT
  task automatic set_port(int o, logic [7:0] preempt_value, logic [15:0] cell_time);
    write_expect(port_reg(o, PREEMPT), {24'b0, preempt_value}, OKAY);
    write_expect(port_reg(o, CELL_TIME), {16'b0, cell_time}, OKAY);
  endtask

  task automatic commit(logic [1:0] want = OKAY);
    logic [1:0] resp;
    bit new_time[4];
    for (int p = 0; p < 4; p++) begin
      new_time[p] = model.cell_time_axi[p] != model.cell_time[p] &&
                    (model.gate[p].list_running(ptp_now) || model.gate[p].pending);
      if (new_time[p] && model.guard_closed_until[p] < cycle + 400 + resync_cycles() + 16)
        model.guard_closed_until[p] = cycle + 400 + resync_cycles() + 16;
      if (new_time[p]) begin
        model.hold_from[p] = ptp_now;
        model.hold_to[p] = ptp_now + longint'(800.0 * period_ns);
      end
      model.preempt_other[p] = model.preempt[p];
      model.preempt[p] = model.preempt_axi[p];
      model.preempt_window_end[p] = 64'h3FFF_FFFF_FFFF_FFFF;
    end
    reg_write(COMMIT, 32'h1, resp);
    if (resp !== want)
      fail($sformatf("COMMIT answered %b, expected %b", resp, want));
    if (resp !== OKAY)
      for (int p = 0; p < 4; p++) begin
        model.preempt[p] = model.preempt_other[p];
        model.preempt_window_end[p] = -1;
      end
    else
      for (int p = 0; p < 4; p++)
        if (new_time[p]) begin
          model.guard_closed_until[p] = cycle + resync_cycles() + 16;
          model.hold_to[p] = ptp_now;
        end
  endtask

  // Admin list, parameters and ConfigChange; returns the change time read back
  task automatic program_list(int o, logic [31:0] entries[], longint base, longint cycle_time, output longint change,
                              input longint extension = 0);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] resp;
    int wait_low;
    int wait_high;
    foreach (entries[e])
      write_expect(port_reg(o, ADMIN_LIST + 4 * e), entries[e], OKAY);
    write_expect(port_reg(o, ADMIN_LENGTH), entries.size(), OKAY);

    // a negative base asks for a base time that far ahead of now
    if (base < 0)
      base = next_base(-base, 1000);
    write_expect(port_reg(o, ADMIN_BASE_LO), base[31:0], OKAY);
    write_expect(port_reg(o, ADMIN_BASE_HI), base[63:32], OKAY);
    write_expect(port_reg(o, ADMIN_CYCLE), cycle_time[31:0], OKAY);
    write_expect(port_reg(o, ADMIN_CYCLE_EXT), extension[31:0], OKAY);
    write_expect(port_reg(o, CONFIG_CHANGE), 32'h1, OKAY);

    // the first read waits for the change time, the second one is served at once
    axi_read(port_reg(o, CHANGE_TIME_LO), low, resp, wait_low);
    axi_read(port_reg(o, CHANGE_TIME_HI), high, resp, wait_high);
    if (2 * (wait_low - wait_high) > longest_change_wait)
      longest_change_wait = 2 * (wait_low - wait_high);
    if (2 * (wait_low - wait_high) > 82)
      fail($sformatf("output %0d: CHANGE_TIME read waited %0d core cycles, the specification's bound is 80", o,
                     2 * (wait_low - wait_high)));
    read_expect(port_reg(o, ADMIN_BASE_LO), base[31:0], 32'hFFFF_FFFF, OKAY);
    change = longint'({high, low});
    if (!model.gate[o].pending) begin
      fail($sformatf("output %0d: bench expected a pending swap", o));
    end else if (change != model.gate[o].change_time) begin
      fail($sformatf("output %0d: change time %0d, expected %0d (base %0d, cycle %0d, PTP %0d)", o, change,
                     model.gate[o].change_time, base, cycle_time, ptp_now));
    end
    read_expect(port_reg(o, LIST_STATUS), 32'h1, 32'h1, OKAY);
  endtask

  function automatic bit express_for(int dest, int cls);
    return !model.preempt[dest][cls];
  endfunction

  // Below eight queues a class closes with its pair and is preemptable with it, so tests stay legal
  function automatic logic [7:0] gates_of(logic [7:0] bits);
    logic [7:0] paired;
    paired = bits;
    for (int q = 0; q < 8 - QUEUES; q++)
      if (!(bits[2 * q] && bits[2 * q + 1]))
        paired[2 * q +: 2] = 2'b00;
    return paired;
  endfunction

  function automatic logic [7:0] preempt_of(logic [7:0] bits);
    logic [7:0] paired;
    paired = bits;
    for (int q = 0; q < 8 - QUEUES; q++)
      if (bits[2 * q] || bits[2 * q + 1])
        paired[2 * q +: 2] = 2'b11;
    return paired;
  endfunction

  function automatic int stream_of(int dest, int cls);
    return 8 * dest + model.queue_of(cls);
  endfunction

  function automatic void push_cell(jxbar_cell c);
    sendq[c.src][stream_of(c.dest, c.cls)].push_back(c);
  endfunction

  function automatic jxbar_cell make_cell(int src, int dest, int cls, bit express, bit first, bit last, int length);
    jxbar_cell c;
    c = new();
    c.fill(src, dest, cls, express, first, last, length, serial_next[src], seed);
    serial_next[src] = (serial_next[src] + 1) % 2048;
    return c;
  endfunction

  // Frame of `length` bytes; express -1 follows PREEMPT
  function automatic void queue_frame(int src, int dest, int cls, int length, int express = -1, bit credit = 1,
                                      int gap_after = -1, int gap_cycles = 0);
    int n;
    bit flag;
    n = cells_of(length);
    flag = (express < 0) ? express_for(dest, cls) : express[0];
    for (int j = 0; j < n; j++) begin
      jxbar_cell c;
      c = make_cell(src, dest, cls, flag, j == 0, j == n - 1, length - 60 * j);
      c.needs_credit = credit;
      c.gap_after = gap_after;
      c.gap_cycles = gap_cycles;
      push_cell(c);
    end
  endfunction

  // Workload frames: all ports follow one sequence of shifts, classes and lengths, so destinations stay a permutation
  function automatic void generate_frame(int i);
    logic [31:0] r;
    int dest;
    int n;
    int length;
    r = mix(generate_slot[i], 77);
    dest = (i + 1 + generate_slot[i] % 3) % 4;
    n = 1 + int'(r[10:8]) % 6;
    length = n * 60 - int'(r[21:16]) % 60;
    generate_slot[i]++;
    queue_frame(i, dest, int'(r[2:0]), length);
  endfunction

  function automatic bit senders_idle();
    for (int i = 0; i < 4; i++)
      if (!sender_empty(i) || active[i] != null)
        return 0;
    return 1;
  endfunction

  function automatic bit credits_home();
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < 4; d++)
        for (int q = 0; q < QUEUES; q++)
          if (d != i && credits[i][d][q] != 2)
            return 0;
    return 1;
  endfunction

  // Drop the frames not yet started; a frame already under way is sent to its end
  function automatic void stop_senders();
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < 32; s++) begin
        int keep;
        keep = 0;
        while (keep < sendq[i][s].size() && !sendq[i][s][keep].first) begin
          keep++;
          if (sendq[i][s][keep - 1].last)
            break;
        end
        while (sendq[i][s].size() > keep)
          void'(sendq[i][s].pop_back());
      end
  endfunction

  task automatic wait_drained(int limit);
    for (int n = 0; n < limit; n++) begin
      @(tick);
      if (senders_idle() && model.drained() && credits_home())
        return;
    end
    fail($sformatf("traffic did not drain within %0d cycles", limit));
    for (int o = 0; o < 4; o++)
      for (int s = 0; s < 2; s++)
        if (model.side_open[o][s])
          $display("  output %0d has a frame open on side %0d from port %0d queue %0d", o, s, model.side_src[o][s],
                   model.side_queue[o][s]);
    for (int i = 0; i < 4; i++) begin
      if (!sender_empty(i) || active[i] != null)
        $display("  port %0d still has cells to send", i);
      for (int d = 0; d < 4; d++)
        for (int q = 0; q < QUEUES; q++) begin
          if (d != i && credits[i][d][q] != 2)
            $display("  port %0d holds %0d credits for %0d q%0d", i, credits[i][d][q], d, q);
          if (model.expected[i][d][q].size() > 0)
            $display("  queue %0d->%0d q%0d still expects %s", i, d, q, model.expected[i][d][q][0].describe());
        end
    end
  endtask

  task automatic check_counters();
    for (int p = 0; p < 4; p++) begin
      logic [31:0] value;
      $display("port %0d expects drops own %0d full %0d frame %0d, mismatches %0d", p, model.drop_own[p],
               model.drop_full[p], model.drop_frame[p], model.mismatch[p]);
      read_expect(port_reg(p, DROP_OWN_PORT), model.drop_own[p], 32'hFFFF, OKAY);
      read_expect(port_reg(p, DROP_QUEUE_FULL), model.drop_full[p], 32'hFFFF, OKAY);
      read_expect(port_reg(p, DROP_FRAME), model.drop_frame[p], 32'hFFFF, OKAY);
      read_expect(port_reg(p, EXPRESS_MISMATCH), model.mismatch[p], 32'hFFFF, OKAY);
      read_value(port_reg(p, GATE_OVERRUN), value);
      if (model.stretched[p] == 0 && value[15:0] != model.cuts[p])
        fail($sformatf("output %0d: GATE_OVERRUN %0d, expected %0d for the frames cut", p, value, model.cuts[p]));
      if (value[15:0] < model.cuts[p])
        fail($sformatf("output %0d: GATE_OVERRUN %0d, %0d frames were cut", p, value, model.cuts[p]));
      if (model.overrun_events[p] > 0 && value[15:0] <= model.cuts[p])
        fail($sformatf("output %0d: GATE_OVERRUN %0d for %0d waits across a gate close and %0d express frames cut",
                       p, value, model.overrun_events[p], model.cuts[p]));
    end
  endtask

  // Core reset: the bench forgets queues, credits and copies at once
  function automatic void assert_core_reset();
    reset_first_edge = cycle + 1;
    for (int i = 0; i < 4; i++)
      init_before[i] = credit_init[i];
    rst_n = 1'b0;
    core_reset_seen = 1;
    model.core_reset(ptp_now);
  endfunction

  task automatic core_reset(int cycles);
    assert_core_reset();
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_init_done(int limit);
    for (int n = 0; n < limit; n++) begin
      @(tick);
      if (credit_init[0] === 1'b0 && credit_init[1] === 1'b0 && credit_init[2] === 1'b0 && credit_init[3] === 1'b0 &&
          !init_seen[0] && !init_seen[1] && !init_seen[2] && !init_seen[3])
        return;
    end
    fail("credit_init did not fall");
  endtask

  int      first_cell_edge[4];
  int      axi_transfers;

  // Sustained workload: permutation traffic on all four outputs, throughput over a steady window
  task automatic test_workload();
    int window;
    real gbps;
    window = 3000;
    void'($value$plusargs("window=%d", window));
    for (int p = 0; p < 4; p++)
      set_port(p, 8'h0F, 16'd201);
    commit();
    for (int o = 0; o < 4; o++)
      model.priority_check[o] = 1;
    wait_cycles(60);
    for (int i = 0; i < 4; i++)
      generate_on[i] = 1;
    wait_cycles(300);
    window_words = 0;
    window_on = 1;
    wait_cycles(window);
    window_on = 0;
    gbps = real'(window_words) * 32.0 / (real'(window) * period_ns);
    $display("egress words %0d in %0d cycles", window_words, window);
    $display("FIGURE egress_gbps %0.3f", gbps);
    if (gbps < 17.9)
      fail($sformatf("egress throughput %0.3f Gb/s, the specification's figure is 17.9", gbps));
    for (int i = 0; i < 4; i++)
      generate_on[i] = 0;
    wait_drained(3000);
    check_counters();
  endtask

  // Register map, refusals, latency on every crosspoint and class, random ready
  task automatic test_basic();
    logic [31:0] value;
    logic [1:0] resp;
    int cycles;
    read_expect(ID, 32'h4A58_4252, 32'hFFFF_FFFF, OKAY);
    read_expect(CONFIG, QUEUES, 32'hF, OKAY);
    read_expect(STATUS, 32'h1, 32'h1, OKAY);
    for (int p = 0; p < 4; p++) begin
      read_expect(port_reg(p, CELL_TIME), 32'h200, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(p, PREEMPT), 32'h0, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(p, LIST_STATUS), 32'h0, 32'h7, OKAY);
      read_expect(port_reg(p, ADMIN_LENGTH), 32'h1, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(p, ADMIN_CYCLE), 32'hF424, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(p, OPER_LENGTH), 32'h0, 32'hFFFF_FFFF, OKAY);
    end
    for (int offset = ADMIN_BASE_LO; offset <= CHANGE_TIME_HI; offset += 4)
      if (offset != ADMIN_CYCLE && offset != OPER_LENGTH)
        read_expect(port_reg(1, offset), 32'h0, 32'hFFFF_FFFF, OKAY);

    // refused accesses leave no trace
    axi_write(port_reg(0, CELL_TIME), 32'h0000_0155, 4'h3, 0, resp, cycles);
    if (resp !== SLVERR)
      fail($sformatf("partial-strobe write answered %b", resp));
    read_expect(port_reg(0, CELL_TIME), 32'h200, 32'hFFFF_FFFF, OKAY);
    write_expect(ID, 32'h0, SLVERR);
    write_expect(CONFIG, 32'h0, SLVERR);
    write_expect(STATUS, 32'h0, SLVERR);
    write_expect(port_reg(2, OPER_LENGTH), 32'h3, SLVERR);
    write_expect(port_reg(3, DROP_FRAME), 32'h3, SLVERR);
    write_expect(port_reg(0, OPER_LIST + 8), 32'hFF00_1000, SLVERR);
    write_expect(16'h0010, 32'h1, SLVERR);
    write_expect(port_reg(1, 'h700), 32'h1, SLVERR);
    read_expect(COMMIT, 32'h0, 32'h0, SLVERR);
    read_expect(port_reg(1, CONFIG_CHANGE), 32'h0, 32'h0, SLVERR);
    read_expect(16'h0010, 32'h0, 32'h0, SLVERR);
    read_expect(port_reg(0, 'h054), 32'h0, 32'h0, SLVERR);
    read_expect(port_reg(2, 'hC00), 32'h0, 32'h0, SLVERR);
    read_expect(16'h5000, 32'h0, 32'h0, SLVERR);
    write_expect(port_reg(0, ADMIN_LIST + 12), 32'hFF00_003F, SLVERR);
    write_expect(port_reg(0, ADMIN_LENGTH), 32'd0, SLVERR);
    write_expect(port_reg(0, ADMIN_LENGTH), 32'd129, SLVERR);
    write_expect(port_reg(0, ADMIN_CYCLE), 32'd63, SLVERR);
    read_expect(port_reg(0, ADMIN_LENGTH), 32'h1, 32'hFFFF_FFFF, OKAY);
    read_expect(port_reg(0, ADMIN_CYCLE), 32'hF424, 32'hFFFF_FFFF, OKAY);

    // plain read-back, byte offsets ignored, read and write together
    write_expect(port_reg(0, ADMIN_LIST + 12), 32'h3300_0040, OKAY);
    read_expect(port_reg(0, ADMIN_LIST + 12), 32'h3300_0040, 32'hFFFF_FFFF, OKAY);
    write_expect(port_reg(0, ADMIN_LENGTH), 32'd128, OKAY);
    read_expect(port_reg(0, ADMIN_LENGTH), 32'd128, 32'hFFFF_FFFF, OKAY);
    write_expect(port_reg(3, ADMIN_CYCLE_EXT), 32'd500, OKAY);
    read_expect(port_reg(3, ADMIN_CYCLE_EXT), 32'd500, 32'hFFFF_FFFF, OKAY);
    write_expect(port_reg(2, CELL_TIME), 32'h0000_0123, OKAY);
    read_expect(port_reg(2, CELL_TIME) + 2, 32'h0000_0123, 32'hFFFF_FFFF, OKAY);
    write_expect(port_reg(1, PREEMPT), 32'h0000_00F0, OKAY);
    read_expect(port_reg(1, PREEMPT), 32'h0000_00F0, 32'hFFFF_FFFF, OKAY);
    read_write_together(port_reg(3, ADMIN_BASE_LO), 32'hCAFE_0042);
    read_write_together(port_reg(2, PREEMPT), 32'h0000_0033);

    // latency on every crosspoint and class, towards idle outputs
    for (int p = 0; p < 4; p++)
      set_port(p, 8'h0F, 16'd201);
    commit();
    for (int o = 0; o < 4; o++)
      model.priority_check[o] = 1;
    for (int shift = 1; shift < 4; shift++)
      for (int cls = 0; cls < 8; cls++) begin
        for (int i = 0; i < 4; i++) begin
          int dest;
          int length;
          dest = (i + shift) % 4;
          length = 1 + random_below(200);
          if ((cls + i) % 5 == 0)
            queue_frame(i, dest, cls, length, !express_for(dest, cls));
          else
            queue_frame(i, dest, cls, length);
        end
        wait_drained(400);
      end
    if (model.latency_checked < 90)
      fail($sformatf("latency checked on only %0d cells", model.latency_checked));

    // own-port cells and a stray word are dropped or ignored
    queue_frame(1, 1, 3, 100, -1, 0);
    queue_frame(2, 2, 7, 30, -1, 0);
    begin
      jxbar_cell stray;
      stray = make_cell(3, 0, 0, 1, 1, 1, 40);
      stray.abort_word = 1;
      sendq[3][0].push_back(stray);
    end
    wait_drained(200);

    // every crosspoint and class on both MAC sides, with the header's express flag clear
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++)
        set_port(p, (round == 0) ? 8'hF0 : 8'h0F, 16'd201);
      commit();
      wait_cycles(20);
      for (int k = 1; k < 4; k++) begin
        for (int cls = 0; cls < 8; cls++)
          for (int i = 0; i < 4; i++)
            queue_frame(i, (i + k) % 4, cls, 30 + 20 * cls, 0);
        wait_drained(1500);
      end
    end

    // every queue of every crosspoint towards an idle output, so that the header is taken as it
    // arrives, with the header's express flag changing from one cell in a slot to the next
    for (int k = 1; k < 4; k++)
      for (int q = 0; q < QUEUES; q++)
        for (int n = 0; n < 4; n++) begin
          for (int i = 0; i < 4; i++)
            queue_frame(i, (i + k) % 4, sweep_class(n, q), 40, n / 2);
          wait_drained(200);
        end

    // random traffic with random ready: words are held while ready is low
    for (int o = 0; o < 4; o++) begin
      model.priority_check[o] = 0;
      model.ready_steady[o] = 0;
      ready_mode[o] = 1;
      ready_percent[o] = 40 + 15 * o;
    end
    axi_backpressure = 1;
    side_accesses_done = 0;
    fork
      begin
      for (int n = 0; n < 12; n++) begin
        read_expect(port_reg(n % 4, ADMIN_CYCLE), 32'hF424, 32'hFFFF_FFFF, OKAY);
        write_expect(port_reg(n % 4, ADMIN_BASE_LO), 32'h0100_0000 * n, OKAY);
        read_expect(port_reg(n % 4, ADMIN_BASE_LO), 32'h0100_0000 * n, 32'hFFFF_FFFF, OKAY);
        read_expect(port_reg(n % 4, CELL_TIME), 32'd201, 32'hFFFF_FFFF, OKAY);
      end
      side_accesses_done = 1;
      end
    join_none
    for (int n = 0; n < 1500; n++) begin
      @(tick);
      for (int i = 0; i < 4; i++)
        if (sender_empty(i)) begin
          int dest;
          int cls;
          dest = (i + 1 + random_below(3)) % 4;
          cls = random_below(8);
          queue_frame(i, dest, cls, 1 + random_below(300), (random_below(10) == 0) ? !express_for(dest, cls) : -1);
        end
    end
    wait_drained(4000);
    while (!side_accesses_done)
      @(tick);
    axi_backpressure = 0;
    for (int o = 0; o < 4; o++) begin
      ready_mode[o] = 0;
      model.ready_steady[o] = 1;
    end
    check_counters();
  endtask

  task automatic read_write_together(logic [15:0] addr, logic [31:0] data);
    jxbar_access request;
    request = new(2, addr, data, 4'hF, 0);
    axi_queue.push_back(request);
    while (!request.done)
      @(axi_done);
    note_write(addr, data, cycle);
  endtask


  // Competing express frames, preemption boundaries, PREEMPT changed under a paused frame
  task automatic test_express();
    int preemptions_before;
    int overruns;
    logic [31:0] list[];
    longint change;
    for (int p = 0; p < 4; p++)
      set_port(p, 8'h00, 16'd201);
    commit();
    for (int o = 0; o < 4; o++)
      model.priority_check[o] = 1;

    // three frames of one class, then of three classes, all held until they compete
    for (int round = 0; round < 4; round++) begin
      ready_mode[0] = 3;
      model.ready_steady[0] = 0;
      for (int src = 1; src < 4; src++)
        queue_frame(src, 0, (round % 2 == 0) ? 7 : 4 + src, 180 - 20 * src);
      if (round >= 2)
        queue_frame(1, 0, 7, 120);
      wait_cycles(60);
      ready_mode[0] = 0;
      wait_drained(600);
      model.ready_steady[0] = 1;
    end

    // two frames of equal class taking turns
    for (int round = 0; round < 3; round++) begin
      queue_frame(2, 0, 6, 240);
      queue_frame(3, 0, 6, 240);
    end
    wait_drained(800);

    // express cells wait for boundaries with at least 64 bytes left
    set_port(0, 8'h0F, 16'd201);
    commit();
    foreach (preempt_lengths[k]) begin
      preemptions_before = model.preemptions[0];
      ready_mode[0] = 3;
      model.ready_steady[0] = 0;
      queue_frame(1, 0, 2, preempt_lengths[k]);
      wait_cycles(6);
      queue_frame(2, 0, 6, 50);
      queue_frame(3, 0, 7, 110);
      wait_cycles(60);
      ready_mode[0] = 0;
      wait_drained(600);
      model.ready_steady[0] = 1;
      if (preempt_lengths[k] >= 124 && model.preemptions[0] == preemptions_before)
        fail($sformatf("no express cell went inside the %0d-byte preemptable frame", preempt_lengths[k]));
    end

    // A two-cell preemptable frame whose first cell has under 124 bytes, and an express frame that
    // arrives between its cells. The second cell comes 12 cycles late, within the sender's 16, so the
    // output idles, and the express frame still waits for the grant of that last cell.
    begin
      jxbar_cell first_cell;
      jxbar_cell last_cell;
      jxbar_cell express_cell;
      longint sent;
      int k;
      first_cell = make_cell(1, 0, 2, 0, 1, 0, 100);
      last_cell = make_cell(1, 0, 2, 0, 0, 1, 40);
      express_cell = make_cell(2, 0, 6, 1, 1, 1, 50);
      start_record();
      sent = cells_sent[1];
      push_cell(first_cell);
      while (cells_sent[1] == sent)
        @(tick);
      wait_cycles(17);
      push_cell(express_cell);
      wait_cycles(11);
      push_cell(last_cell);
      wait_drained(400);
      record_on = 0;
      k = header_at(0, last_cell);
      if (header_at(0, first_cell) != 0 || k != 16 || header_at(0, express_cell) != 32)
        fail("the express frame did not follow the last cell of the short preemptable frame");
      else if (express_cell.in_edge > last_cell.in_edge || express_cell.in_edge < first_cell.in_edge + 16)
        fail("the express frame did not arrive between the cells of the preemptable frame");
      else if (transfers[0][32].at_edge != transfers[0][31].at_edge + 1)
        fail($sformatf("the express frame started %0d cycles after the preemptable frame ended",
                       transfers[0][32].at_edge - transfers[0][31].at_edge));
      else if (transfers[0][16].at_edge - transfers[0][15].at_edge < 2)
        fail("the output did not wait for the late cell of the preemptable frame");
    end

    // PREEMPT changed while a preemptable frame is paused by express traffic
    ready_mode[0] = 3;
    model.ready_steady[0] = 0;
    queue_frame(1, 0, 3, 900);
    wait_cycles(6);
    for (int n = 0; n < 6; n++) begin
      queue_frame(2, 0, 6, 120);
      queue_frame(3, 0, 5, 120);
    end
    wait_cycles(40);
    ready_mode[0] = 0;
    wait_cycles(60);
    if (!model.side_open[0][0])
      fail("the preemptable frame is not open when PREEMPT changes");
    write_expect(port_reg(0, PREEMPT), 32'h0000_0003, OKAY);
    commit();
    if (!model.side_open[0][0])
      fail("the preemptable frame closed before the commit completed");
    queue_frame(1, 0, 3, 130);
    wait_drained(1500);
    model.ready_steady[0] = 1;

    // express traffic holds a long preemptable frame until its gate closes: it waits at a boundary,
    // resumes when the gate opens again, and counts in GATE_OVERRUN
    model.priority_check[0] = 0;
    set_port(0, 8'h03, 16'd201);
    commit();
    list = new[2];
    list[0] = {8'hFF, 24'd2000};
    list[1] = {8'hFC, 24'd2000};
    program_list(0, list, -3000, 4000, change);
    while (ptp_now < change + 4100)
      @(tick);
    overruns = model.overrun_events[0];
    queue_frame(1, 0, 1, 360);
    wait_cycles(20);
    for (int n = 0; n < 6; n++) begin
      queue_frame(2, 0, 6, 240);
      queue_frame(3, 0, 7, 240);
    end
    wait_drained(3000);
    if (model.overrun_events[0] == overruns)
      fail("express traffic did not hold the preemptable frame across its gate close");
    express_cut_case();
    for (int o = 0; o < 4; o++)
      overrun_cut_case(o);
    check_counters();
  endtask

  // Express frames of 25 cells towards output 2 (T 291 ns) and a class 6 gate that closes for 3 us
  // every 15 us. Port 0 interleaves the first frame's cells with cells for outputs 1 and 3, so they
  // come one per 48 cycles, slower than T, and the frame meets the close: it must end with one abort
  // word, count in GATE_OVERRUN and free its remaining cells unseen. A frame fed back to back that
  // fits is never cut.
  task automatic express_cut_case();
    logic [31:0] list[];
    logic [31:0] overrun_before;
    logic [31:0] value;
    longint change;
    longint close;
    int q;
    int sent;
    int k;
    int at;
    int abort_words;
    jxbar_cell frame[$];
    jxbar_cell later[$];
    q = model.queue_of(6);
    set_port(2, 8'h00, 16'd291);
    commit();
    list = new[2];
    list[0] = {8'hFF, 24'd12000};
    list[1] = {gates_of(8'hBF), 24'd3000};
    program_list(2, list, -3000, 15000, change);
    read_value(port_reg(2, GATE_OVERRUN), overrun_before);

    // first cell 7.7 us ahead of the close
    close = change + 12000;
    while (close - 7700 < ptp_now + 100)
      close += 15000;
    while (ptp_now < close - 7700 - 30)
      @(tick);
    start_record();
    interleave[0] = 1;
    queue_frame(0, 2, 6, 1500);
    frame = sendq[0][stream_of(2, 6)];
    queue_frame(0, 1, 5, 1500);
    queue_frame(0, 3, 4, 1500);
    stream_turn[0] = stream_of(2, 6);
    wait_sent(0, 2000);
    interleave[0] = 0;
    wait_drained(1000);

    // the cells that left, then the abort word right behind the last of them
    sent = 0;
    while (sent < frame.size() && header_at(2, frame[sent]) >= 0)
      sent++;
    for (int j = sent; j < frame.size(); j++)
      if (header_at(2, frame[j]) >= 0)
        fail($sformatf("output 2: cell %0d of the cut express frame left after cell %0d was missing", j, sent));
    abort_words = 0;
    foreach (transfers[2][n])
      if (transfers[2][n].abort === 1'b1)
        abort_words++;
    if (sent == 0 || sent == frame.size()) begin
      fail($sformatf("output 2: %0d of %0d cells of the slowly fed express frame left, expected a cut before its close",
                     sent, frame.size()));
    end else begin
      at = header_at(2, frame[sent - 1]) + 16;
      if (at >= transfers[2].size() || transfers[2][at].first !== 1'b0 || transfers[2][at].last !== 1'b1 ||
          transfers[2][at].abort !== 1'b1 || transfers[2][at].express !== 1'b1 || transfers[2][at].data !== 32'b0)
        fail("output 2: the cut express frame does not end with an abort word right after its last cell");
      else
        $display("express frame cut after %0d of %0d cells: abort word at PTP %0d, %0d ns before its gate closes",
                 sent, frame.size(), transfers[2][at].ptp, close - transfers[2][at].ptp);
    end
    if (abort_words != 1)
      fail($sformatf("output 2: %0d abort words for one cut express frame", abort_words));

    // every cell that left had k * T before the close, from 12 cycles ahead of its word 0
    for (int j = 0; j < sent; j++) begin
      at = header_at(2, frame[j]);
      k = cells_needed(frame[j].first, frame[j].length);
      if (transfers[2][at].ptp - longint'(12.0 * period_ns) + longint'(k) * 291 > close)
        fail($sformatf("output 2: cell %0d of the express frame (k %0d) started at PTP %0d, its gate closes at %0d", j,
                       k, transfers[2][at].ptp, close));
    end
    read_value(port_reg(2, GATE_OVERRUN), value);
    if (value[15:0] != overrun_before[15:0] + 1)
      fail($sformatf("output 2: GATE_OVERRUN went from %0d to %0d for one cut express frame", overrun_before[15:0],
                     value[15:0]));
    if (credits[0][2][q] != 2)
      fail($sformatf("port 0 holds %0d credits for output 2 queue %0d after the cut frame, expected 2",
                     credits[0][2][q], q));

    // the next frame of the queue waits for the gate to open again
    if (ptp_now > close + 2000)
      fail("the cut frame took too long to leave the sender for the closed window to be tested");
    queue_frame(0, 2, 6, 240);
    later = sendq[0][stream_of(2, 6)];
    wait_drained(1500);
    at = header_at(2, later[0]);
    if (at < 0 || header_at(2, later[3]) < 0)
      fail("output 2: the express frame after the cut did not pass");
    else if (transfers[2][at].ptp < close + 3000)
      fail($sformatf("output 2: the express frame after the cut started at PTP %0d, its gate opens at %0d",
                     transfers[2][at].ptp, close + 3000));

    // a frame fed back to back towards a 2.5 Gb/s MAC, with 25 cells of T just fitting, is not cut
    ready_mode[2] = 2;
    ready_word_ps[2] = 12800;
    model.ready_steady[2] = 0;
    close += 15000;
    while (ptp_now < close - 7450)
      @(tick);
    start_record();
    queue_frame(0, 2, 6, 1500);
    frame = sendq[0][stream_of(2, 6)];
    wait_drained(3000);
    ready_mode[2] = 0;
    model.ready_steady[2] = 1;
    sent = 0;
    foreach (frame[j])
      if (header_at(2, frame[j]) >= 0)
        sent++;
    abort_words = 0;
    foreach (transfers[2][n])
      if (transfers[2][n].abort === 1'b1)
        abort_words++;
    if (sent != frame.size() || abort_words != 0)
      fail($sformatf("output 2: the express frame fed back to back lost %0d cells and got %0d abort words",
                     frame.size() - sent, abort_words));
    else
      $display("express frame fed back to back: %0d cells, last word %0d ns before its gate closes", sent,
               close - transfers[2][transfers[2].size() - 1].ptp);
    read_value(port_reg(2, GATE_OVERRUN), value);
    if (value[15:0] != overrun_before[15:0] + 1)
      fail($sformatf("output 2: GATE_OVERRUN is %0d after the frame fed back to back, expected %0d", value[15:0],
                     overrun_before[15:0] + 1));
  endtask

  // Output o (T 201 ns) closes class 2, which is preemptable, and class 6, which is express, at one
  // instant. Port o + 1 feeds a 25-cell class 2 frame one cell per 40 cycles, and the first cell of a
  // two-cell class 6 frame from port o + 2 passes it. The MAC pauses after word 0 of a class 2 cell that
  // reaches it within 700 ns of the close, until 200 ns after the close, and the express frame's last
  // cell is sent during the pause. At the first free scheduling cycle after the paused cell, the
  // preemptable frame starts to wait and the express frame is cut, so GATE_OVERRUN counts two
  // events in one cycle.
  task automatic overrun_cut_case(int o);
    logic [31:0] list[];
    logic [31:0] overrun_before;
    logic [31:0] value;
    longint change;
    longint close;
    longint reopen;
    int waits_before;
    int cuts_before;
    int pushed;
    int seen;
    int held;
    int at;
    int passed_at;
    int resumed_at;
    int abort_words;
    bit last_sent;
    string missed;
    jxbar_cell frame[$];
    jxbar_cell express_first;
    jxbar_cell express_last;
    int slow_src;
    int express_src;
    slow_src = (o + 1) % 4;
    express_src = (o + 2) % 4;

    set_port(o, preempt_of(8'h04), 16'd201);
    commit();
    list = new[2];
    list[0] = {8'hFF, 24'd9000};
    list[1] = {gates_of(8'hBB), 24'd1500};
    program_list(o, list, -3000, 10500, change);
    close = change + 9000;
    while (close - 6000 < ptp_now + 200)
      close += 10500;
    reopen = close + 1500;
    read_value(port_reg(o, GATE_OVERRUN), overrun_before);
    waits_before = model.overrun_events[o];
    cuts_before = model.cuts[o];

    for (int j = 0; j < 25; j++)
      frame.push_back(make_cell(slow_src, o, 2, 0, j == 0, j == 24, 1500 - 60 * j));
    express_first = make_cell(express_src, o, 6, 1, 1, 0, 120);
    express_last = make_cell(express_src, o, 6, 1, 0, 1, 60);

    // the whole frame fits 6 us ahead of the close; its later cells come slower than the line rate
    while (ptp_now < close - 6000)
      @(tick);
    start_record();
    model.ready_steady[o] = 0;
    pushed = 0;
    seen = 0;
    held = -1;
    last_sent = 0;
    for (int n = 0; n < 4000 && !(pushed == frame.size() && held >= 0 && ready_mode[o] == 0); n++) begin
      if (n % 40 == 0 && pushed < frame.size()) begin
        push_cell(frame[pushed]);
        pushed++;
      end
      if (n == 420)
        push_cell(express_first);

      // pause behind word 0 of a preemptable cell just ahead of the close
      while (seen < transfers[o].size()) begin
        if (held < 0 && transfers[o][seen].first === 1'b1 && transfers[o][seen].express === 1'b0 &&
            transfers[o][seen].ptp >= close - 700)
          for (int j = 1; j < frame.size(); j++)
            if (transfers[o][seen].data === frame[j].words[0])
              held = j;
        if (held >= 0 && !last_sent) begin
          ready_mode[o] = 3;
          push_cell(express_last);
          last_sent = 1;
        end
        seen++;
      end
      if (last_sent && ready_mode[o] == 3 && ptp_now >= close + 200)
        ready_mode[o] = 0;
      @(tick);
    end
    if (!last_sent)
      push_cell(express_last);
    ready_mode[o] = 0;
    wait_drained(3000);
    record_on = 0;
    model.ready_steady[o] = 1;

    // the paused cell, the abort word on the next edge, and the wait until the gate opens again
    abort_words = 0;
    foreach (transfers[o][n])
      if (transfers[o][n].abort === 1'b1)
        abort_words++;
    missed = "";
    at = -1;
    if (held < 0) begin
      missed = "no preemptable cell reached the MAC in the 700 ns before the close";
    end else begin
      at = header_at(o, frame[held]);
      passed_at = header_at(o, express_first);
      if (frame[held].length < 124)
        missed = $sformatf("the paused cell has length %0d, no legal boundary behind it", frame[held].length);
      else if (passed_at < 0 || passed_at < header_at(o, frame[0]) || passed_at > at)
        missed = "the express frame's first cell did not pass the preemptable frame before the close";
      else if (at + 16 >= transfers[o].size() || transfers[o][at].ptp >= close || transfers[o][at + 1].ptp <= close)
        missed = "the MAC did not pause across the close between words 0 and 1 of the cell";
      else if (express_last.in_edge == 0 || express_last.in_edge > transfers[o][at + 1].at_edge - 8)
        missed = "the express frame's last cell was not queued when the paused cell went on";
      else if (transfers[o][at + 16].at_edge != transfers[o][at + 15].at_edge + 1 || !abort_at(o, at + 16) ||
               transfers[o][at + 16].express !== 1'b1 || transfers[o][at + 16].last !== 1'b1 ||
               transfers[o][at + 16].data !== 32'b0)
        missed = "the abort word does not follow the paused cell's last word on the next edge";
    end
    if (missed != "")
      fail($sformatf("output %0d: the preemptable wait and the express cut did not meet in one cycle: %s", o, missed));
    else
      $display("output %0d: %s %0d ran from PTP %0d to %0d across the close at %0d, abort word on the next edge", o,
               "preemptable wait and express cut in one cycle: class 2 cell", held, transfers[o][at].ptp,
               transfers[o][at + 15].ptp, close);
    if (abort_words != 1)
      fail($sformatf("output %0d: %0d abort words, expected one for the cut express frame", o, abort_words));
    if (header_at(o, express_last) >= 0)
      fail($sformatf("output %0d: the last cell of the cut express frame left", o));
    for (int j = 0; j < frame.size(); j++)
      if (header_at(o, frame[j]) < 0)
        fail($sformatf("output %0d: cell %0d of the preemptable frame did not leave", o, j));
    if (held >= 0 && held + 1 < frame.size()) begin
      resumed_at = header_at(o, frame[held + 1]);
      if (resumed_at != at + 17)
        fail($sformatf("output %0d: the preemptable frame went on at word %0d of the record, expected %0d", o,
                       resumed_at, at + 17));
      else if (transfers[o][resumed_at].ptp < reopen || transfers[o][resumed_at].ptp > reopen + 300)
        fail($sformatf("output %0d: the preemptable frame went on at PTP %0d, its gate opens at %0d", o,
                       transfers[o][resumed_at].ptp, reopen));
    end

    // both events counted, by the model and by the register
    if (model.overrun_events[o] != waits_before + 1 || model.cuts[o] != cuts_before + 1)
      fail($sformatf("output %0d: the model counts %0d waits and %0d cuts, expected one of each", o,
                     model.overrun_events[o] - waits_before, model.cuts[o] - cuts_before));
    read_value(port_reg(o, GATE_OVERRUN), value);
    if (value[15:0] != overrun_before[15:0] + 16'd2)
      fail($sformatf("output %0d: GATE_OVERRUN went from %0d to %0d for a wait and a cut in one cycle", o,
                     overrun_before[15:0], value[15:0]));
    else
      $display("output %0d: GATE_OVERRUN went from %0d to %0d", o, overrun_before[15:0], value[15:0]);
  endtask

  int preempt_lengths[5] = '{100, 123, 124, 183, 600};

  // Keep a port's sender backlogged with frames of one class
  function automatic void keep_busy(int src, int dest, int cls, int min_length, int max_length);
    if (sendq[src][stream_of(dest, cls)].size() < 2)
      queue_frame(src, dest, cls, min_length + random_below(max_length - min_length + 1));
  endfunction

  function automatic longint next_base(longint margin, longint align);
    return ((ptp_now + margin) / align + 1) * align;
  endfunction

  // Gate closes at 2.5 and 1 Gb/s, alternating preemptable windows, a short frame at a close
  task automatic test_gates();
    logic [31:0] list[];
    longint change;
    longint started;
    int sent_before[4];
    int gate_cycles;
    set_port(0, preempt_of(8'h02), 16'd201);
    set_port(1, 8'h00, 16'd291);
    set_port(2, 8'h00, 16'd598);
    set_port(3, 8'h3C, 16'd201);
    commit();

    // MAC rates: 12.8 ns a word on output 1, 32 ns on output 2
    ready_mode[1] = 2;
    ready_word_ps[1] = 12800;
    ready_mode[2] = 2;
    ready_word_ps[2] = 32000;
    for (int o = 0; o < 4; o++)
      model.ready_steady[o] = 0;

    list = new[2];
    list[0] = {8'hFF, 24'd1500};
    list[1] = {gates_of(8'hFD), 24'd1500};
    program_list(0, list, -3000, 3000, change);
    list[0] = {8'hFF, 24'd2000};
    list[1] = {gates_of(8'hF7), 24'd700};
    program_list(1, list, -3000, 2700, change);
    list[0] = {8'hFF, 24'd3000};
    list[1] = {gates_of(8'hEF), 24'd1000};
    program_list(2, list, -3000, 4000, change);
    list[0] = {8'hCC, 24'd4000};
    list[1] = {8'hF0, 24'd4000};
    program_list(3, list, -3000, 8000, change);
    while (ptp_now < change + 100)
      @(tick);
    model.express_wait_bound[0] = 56;
    for (int i = 0; i < 4; i++)
      sent_before[i] = int'(cells_sent[i]);
    gate_cycles = 8000;
    void'($value$plusargs("gate_cycles=%d", gate_cycles));
    started = cycle;
    while (cycle < started + gate_cycles) begin
      @(tick);
      keep_busy(2, 0, 1, 61, 110);
      if ((cycle - started) % 70 == 0 && sendq[3][stream_of(0, 6)].size() == 0)
        queue_frame(3, 0, 6, 40);
      keep_busy(0, 3, 2, 900, 900);
      keep_busy(1, 3, 4, 900, 900);
      keep_busy(0, 1, 3, 1, 180);
      keep_busy(2, 1, 1, 1, 180);
      keep_busy(3, 2, 4, 1, 120);
      keep_busy(1, 2, 0, 1, 120);
      keep_busy(1, 2, 4, 61, 120);
    end
    stop_senders();
    wait_drained(4000);
    model.express_wait_bound[0] = 0;
    if (model.frames_of_class[3][2] < 2 || model.frames_of_class[3][4] < 2)
      fail($sformatf("alternating windows gave %0d class-2 and %0d class-4 frames", model.frames_of_class[3][2],
                     model.frames_of_class[3][4]));
    if (model.frames_of_class[0][1] < 10)
      fail($sformatf("only %0d short preemptable frames passed output 0", model.frames_of_class[0][1]));
    check_counters();
  endtask

  // List rewrite during a pending swap, edit-and-swap twice, base times, AXI wait with short entries
  task automatic test_lists();
    logic [31:0] list[];
    logic [31:0] value;
    longint change;
    int baseline;
    int cycles;
    logic [1:0] resp;
    logic [31:0] data;
    for (int p = 0; p < 4; p++)
      set_port(p, 8'h00, 16'd201);
    commit();
    for (int o = 0; o < 4; o++)
      model.ready_steady[o] = 0;

    // AXI list access time with no list running
    baseline = 1000;
    for (int n = 0; n < 6; n++) begin
      axi_read(port_reg(2, ADMIN_LIST + 4 * n), data, resp, cycles);
      if (2 * cycles < baseline)
        baseline = 2 * cycles;
      axi_write(port_reg(2, ADMIN_LIST + 4 * n), {8'hFF, 24'd64}, 4'hF, 0, resp, cycles);
      if (resp == OKAY)
        note_write(port_reg(2, ADMIN_LIST + 4 * n), {8'hFF, 24'd64}, cycle);
    end

    // rewrite during a pending swap cancels it
    list = new[4];
    list[0] = {8'hFF, 24'd2000};
    list[1] = {gates_of(8'h7F), 24'd1000};
    list[2] = {gates_of(8'hBF), 24'd1000};
    list[3] = {8'hFF, 24'd1000};
    program_list(0, list, next_base(50000, 1000), 5000, change);
    write_expect(port_reg(0, ADMIN_LIST + 8), {8'hCF, 24'd1500}, OKAY);
    list[2] = {8'hCF, 24'd1500};
    read_expect(port_reg(0, LIST_STATUS), 32'h2, 32'h7, OKAY);
    read_expect(port_reg(0, OPER_LENGTH), 32'h0, 32'hFFFF_FFFF, OKAY);
    foreach (list[e])
      read_expect(port_reg(0, ADMIN_LIST + 4 * e), list[e], 32'hFFFF_FFFF, OKAY);
    write_expect(port_reg(0, LIST_STATUS), 32'h2, OKAY);
    read_expect(port_reg(0, LIST_STATUS), 32'h0, 32'h7, OKAY);

    // on every output a rewrite cancels a pending swap, and a write of ones to LIST_STATUS starts none
    for (int o = 1; o < 4; o++) begin
      program_list(o, list, next_base(50000, 1000), 5000, change);
      write_expect(port_reg(o, ADMIN_LENGTH), 32'd4, OKAY);
      read_expect(port_reg(o, LIST_STATUS), 32'h2, 32'h7, OKAY);
    end
    for (int o = 0; o < 4; o++) begin
      write_expect(port_reg(o, LIST_STATUS), 32'h7, OKAY);
      read_expect(port_reg(o, LIST_STATUS), 32'h0, 32'h7, OKAY);
    end

    // an admin write right behind ConfigChange cancels the swap while its change time is computed
    write_expect(port_reg(3, CONFIG_CHANGE), 32'h1, OKAY);
    write_expect(port_reg(3, ADMIN_CYCLE_EXT), 32'h0, OKAY);
    read_expect(port_reg(3, LIST_STATUS), 32'h2, 32'h7, OKAY);
    write_expect(port_reg(3, LIST_STATUS), 32'h2, OKAY);

    // ConfigChange while pending cancels and starts nothing
    write_expect(port_reg(0, CONFIG_CHANGE), 32'h1, OKAY);
    read_expect(port_reg(0, LIST_STATUS), 32'h1, 32'h7, OKAY);
    write_expect(port_reg(0, CONFIG_CHANGE), 32'h1, OKAY);
    read_expect(port_reg(0, LIST_STATUS), 32'h2, 32'h7, OKAY);
    write_expect(port_reg(0, LIST_STATUS), 32'h2, OKAY);

    // edit and swap twice, reading both lists back
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        list[1] = {gates_of(8'h5F), 24'd1200};
        write_expect(port_reg(0, ADMIN_LIST + 4), list[1], OKAY);
        write_expect(port_reg(0, CONFIG_CHANGE), 32'h1, OKAY);
        change = model.gate[0].change_time;
      end else begin
        program_list(0, list, -3000, 5000, change);
      end
      while (ptp_now < change + 3000)
        @(tick);
      read_expect(port_reg(0, LIST_STATUS), 32'h4, 32'h7, OKAY);
      read_expect(port_reg(0, OPER_LENGTH), 32'h4, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(0, OPER_CYCLE), 32'd5000, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(0, OPER_BASE_LO), model.gate[0].oper_base[31:0], 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(0, OPER_BASE_HI), model.gate[0].oper_base[63:32], 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(0, CHANGE_TIME_LO), change[31:0], 32'hFFFF_FFFF, OKAY);
      foreach (list[e]) begin
        read_expect(port_reg(0, OPER_LIST + 4 * e), list[e], 32'hFFFF_FFFF, OKAY);
        read_expect(port_reg(0, ADMIN_LIST + 4 * e), list[e], 32'hFFFF_FFFF, OKAY);
      end
    end

    // base in the past and in the future, with a class closed by the new list's first entry
    list = new[2];
    list[0] = {8'hFF, 24'd3000};
    list[1] = {gates_of(8'hDF), 24'd1000};
    program_list(1, list, -3000, 4000, change);
    list[0] = {gates_of(8'hDF), 24'd1500};
    list[1] = {8'hFF, 24'd2500};
    for (int step = 0; step < 2; step++) begin
      longint base;
      base = (step == 0) ? ptp_now - 37123 : -6000;
      while (model.gate[1].pending)
        @(tick);
      program_list(1, list, base, 4000, change);
      if (step == 0 && change < ptp_now + 1000 - 8000)
        fail("swap time with a past base time is not in the future");
      while (ptp_now < change + 2500) begin
        @(tick);
        keep_busy(0, 1, 5, 1, 180);
        keep_busy(2, 1, 5, 1, 180);
        keep_busy(3, 1, 1, 1, 120);
      end
    end
    stop_senders();
    wait_drained(2000);

    // 128 entries of 64 ns: AXI waits for the list SRAM within the specification's bound
    list = new[128];
    foreach (list[e])
      list[e] = {(e == 5) ? 8'hFC : 8'hFF, 24'd64};
    program_list(2, list, -3000, 128 * 64, change);
    while (ptp_now < change + 3000)
      @(tick);
    longest_list_wait = 0;
    for (int n = 0; n < 40; n++) begin
      int e;
      e = random_below(128);
      keep_busy(3, 2, 3, 1, 200);
      case (n % 3)
        0: axi_read(port_reg(2, ADMIN_LIST + 4 * e), data, resp, cycles);
        1: axi_read(port_reg(2, OPER_LIST + 4 * e), data, resp, cycles);
        default: begin
          axi_write(port_reg(2, ADMIN_LIST + 4 * e), list[e], 4'hF, 0, resp, cycles);
          data = list[e];
        end
      endcase
      if (resp !== OKAY || data !== list[e])
        fail($sformatf("list access %0d to entry %0d answered %b with %h", n, e, resp, data));
      if (2 * cycles - baseline > longest_list_wait)
        longest_list_wait = 2 * cycles - baseline;
    end
    $display("FIGURE list_wait_max %0d", longest_list_wait);
    if (longest_list_wait > 42)
      fail($sformatf("a list access waited %0d core cycles, the specification's bound is 40", longest_list_wait));

    // an access during the copy after a swap waits at most the copy, and sees the new list
    list[5] = {8'hF3, 24'd64};
    write_expect(port_reg(2, ADMIN_LIST + 20), list[5], OKAY);
    write_expect(port_reg(2, CONFIG_CHANGE), 32'h1, OKAY);
    change = model.gate[2].change_time;
    while (ptp_now < change + 30)
      @(tick);
    axi_read(port_reg(2, OPER_LIST + 20), data, resp, cycles);
    if (resp !== OKAY || data !== list[5])
      fail($sformatf("operational entry 5 read during the copy gave %h (%b), expected %h", data, resp, list[5]));
    if (2 * cycles - baseline > 342)
      fail($sformatf("a list access during the copy waited %0d core cycles", 2 * cycles - baseline));
    stop_senders();
    wait_drained(2000);
    lookahead_case();
    lookahead_swap_case("lists", 100, 2600);
    copy_case(baseline);
    check_counters();
  endtask

  // A 25-cell frame towards output 3 (T 291 ns, 2.5 Gb/s MAC) needs 25 T before its class closes.
  // Under a running list of 1 us entries that keeps class 4 open in every entry, it starts at once.
  // With a swap 1 us ahead whose new list keeps class 4 open for 500 ns and then closes it for 1 us,
  // it must wait for the class to open again, although the old list alone never closes it.
  task automatic lookahead_case();
    logic [31:0] list[];
    longint change;
    int at;
    jxbar_cell frame[$];
    set_port(3, 8'h00, 16'd291);
    commit();
    ready_mode[3] = 2;
    ready_word_ps[3] = 12800;
    model.ready_steady[3] = 0;

    // class 4 open in every entry, no swap pending
    list = new[4];
    list[0] = {8'hFF, 24'd1000};
    list[1] = {gates_of(8'h7F), 24'd1000};
    list[2] = {gates_of(8'hFE), 24'd1000};
    list[3] = {gates_of(8'hF7), 24'd1000};
    program_list(3, list, -3000, 4000, change);
    while (ptp_now < change + 3000)
      @(tick);
    start_record();
    queue_frame(1, 3, 4, 1500);
    frame = sendq[1][stream_of(3, 4)];
    wait_drained(3000);
    at = header_at(3, frame[0]);
    if (at < 0 || transfers[3][at].at_edge - frame[0].in_edge > 20)
      fail($sformatf("output 3: a 25-cell frame of a class open in every entry did not start at once (%0d cycles)",
                     (at < 0) ? -1 : transfers[3][at].at_edge - frame[0].in_edge));
    else
      $display("25-cell frame under a list that never closes its class: word 0 out %0d cycles after it came in",
               transfers[3][at].at_edge - frame[0].in_edge);

    // swap 1 us ahead, class 4 closed from 500 ns to 1500 ns after it
    list = new[3];
    list[0] = {8'hFF, 24'd500};
    list[1] = {gates_of(8'hEF), 24'd1000};
    list[2] = {8'hFF, 24'd9000};
    program_list(3, list, -3000, 10500, change);
    if (ptp_now > change - 1100)
      fail("the swap came too soon to send the frame 1 us ahead of it");
    while (ptp_now < change - 1020)
      @(tick);
    start_record();
    queue_frame(1, 3, 4, 1500);
    frame = sendq[1][stream_of(3, 4)];
    wait_drained(4000);
    at = header_at(3, frame[0]);
    if (at < 0)
      fail("output 3: the 25-cell frame sent 1 us ahead of the swap did not leave");
    else if (transfers[3][at].ptp < change + 1500)
      fail($sformatf("output 3: the frame sent 1 us ahead of the swap started at PTP %0d, its class is closed from %0d to %0d",
                     transfers[3][at].ptp, change + 500, change + 1500));
    else
      $display("25-cell frame sent 1 us ahead of the swap: word 0 out %0d ns after the class opens again",
               transfers[3][at].ptp - change - 1500);
    ready_mode[3] = 0;
    model.ready_steady[3] = 1;
  endtask

  // Output 3 runs a list of eight entries of `entry` ns, all of which open class 4, so a 25-cell express
  // frame of class 4 starts at once. CONFIG_CHANGE in the middle of the frame schedules a swap `lead` ns
  // ahead to a list that opens class 4 for 20 us. Both lists keep the class open, so no later cell is
  // cut, and the longest wait between two cells stays within the interface's bound. The write drops
  // the deep fits and the change time is computed at most 80 cycles later. If the engine's place (the
  // end of the third segment) may then lie past it, the engine relocates (about 2.1 us), else it reads
  // ahead again within 5 N + C + 16 cycles.
  task automatic lookahead_swap_case(string label, longint entry, longint lead);
    logic [31:0] list[];
    longint change;
    longint base;
    longint gap;
    longint computed;
    longint bound;
    longint issued;
    longint walk;
    bit relocates;
    string cause;
    int aborts;
    int cuts;
    jxbar_cell frame[$];
    list = new[8];
    foreach (list[e])
      list[e] = {gates_of((e % 2 == 0) ? 8'hFE : 8'h7F), 24'(entry)};
    program_list(3, list, -3000, 8 * entry, change);
    while (ptp_now < change + 3000)
      @(tick);
    write_expect(port_reg(3, ADMIN_LIST), {8'hFF, 24'd20000}, OKAY);
    write_expect(port_reg(3, ADMIN_LIST + 4), {gates_of(8'hEF), 24'd1000}, OKAY);
    write_expect(port_reg(3, ADMIN_LENGTH), 32'd2, OKAY);
    write_expect(port_reg(3, ADMIN_CYCLE), 32'd21000, OKAY);
    cuts = model.cuts[3];
    start_record();
    queue_frame(1, 3, 4, 1500);
    frame = sendq[1][stream_of(3, 4)];
    while (header_at(3, frame[4]) < 0)
      @(tick);

    // the two writes of the base time take about as long as the one before them
    issued = ptp_now;
    write_expect(port_reg(3, ADMIN_CYCLE_EXT), 32'h0, OKAY);
    base = ptp_now + lead + 2 * (ptp_now - issued);
    write_expect(port_reg(3, ADMIN_BASE_LO), base[31:0], OKAY);
    write_expect(port_reg(3, ADMIN_BASE_HI), base[63:32], OKAY);
    issued = ptp_now;
    write_expect(port_reg(3, CONFIG_CHANGE), 32'h1, OKAY);
    change = model.gate[3].change_time;
    if (change != base)
      fail($sformatf("bench: the swap meant for %0d ns ahead of CONFIG_CHANGE came %0d ns ahead", lead, change - issued));
    computed = issued + longint'(80.0 * period_ns);
    relocates = (change <= model.gate[3].segment_end(computed, 3));
    walk = model.gate[3].walk_cycles(4, computed, longint'(model.cell_time[3]));
    wait_drained(1500);
    aborts = 0;
    foreach (transfers[3][n])
      if (transfers[3][n].abort === 1'b1)
        aborts++;
    foreach (frame[j])
      if (header_at(3, frame[j]) < 0)
        aborts++;
    gap = 0;
    for (int j = 1; j < frame.size(); j++)
      if (header_at(3, frame[j]) > 0 && header_at(3, frame[j - 1]) >= 0)
        if (transfers[3][header_at(3, frame[j])].at_edge - transfers[3][header_at(3, frame[j - 1])].at_edge > gap)
          gap = transfers[3][header_at(3, frame[j])].at_edge - transfers[3][header_at(3, frame[j - 1])].at_edge;

    // the wait, plus 16 cycles of the cell before and 24 of pipeline
    bound = 16 + 80 + (relocates ? resync_cycles() : walk) + 24;
    cause = relocates ? "a relocation" : "a walk";
    if (aborts > 0 || model.cuts[3] != cuts)
      fail($sformatf("%s: output 3: the express frame under a swap %0d ns ahead, entries of %0d ns, lost cells or got an abort word",
                     label, change - issued, entry));
    else if (gap > bound)
      fail($sformatf("%s: output 3: an express frame's next cell waited %0d cycles under CONFIG_CHANGE %0d ns ahead of its change time (entries of %0d ns, %s), the interface's bound gives %0d",
                     label, gap - 16, change - issued, entry, cause, bound - 16));
    else
      $display("%s: express frame under a swap %0d ns ahead, entries of %0d ns: whole, its next cell waited %0d cycles (bound %0d, %s)",
               label, change - issued, entry, gap - 16, bound - 16, cause);
    record_on = 0;
  endtask

  // Accesses right after a swap wait for the copy of the new list into the admin half. ADMIN_LIST[100]
  // written then is not overwritten by the copy, CONFIG_CHANGE written then schedules a swap and
  // cancels none, and the swaps put exactly the admin list as written into service.
  task automatic copy_case(int baseline);
    logic [31:0] list[];
    logic [31:0] entry;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] resp;
    longint change;
    longint base;
    longint issued;
    int cycles;
    int polls;
    int stale;
    list = new[110];
    foreach (list[e])
      list[e] = {gates_of(8'hFF ^ 8'(1 << (e % 8))), 24'(150 + 3 * e)};
    program_list(0, list, -3000, 6000, change);
    while (ptp_now < change + 20)
      @(tick);

    // ADMIN_LIST[100] right after the swap
    entry = {gates_of(8'h3C), 24'd777};
    axi_write(port_reg(0, ADMIN_LIST + 400), entry, 4'hF, 0, resp, cycles);
    if (resp == OKAY)
      note_write(port_reg(0, ADMIN_LIST + 400), entry, cycle);
    list[100] = entry;
    $display("ADMIN_LIST[100] written right after a swap: answered after %0d core cycles, %0d over a plain access",
             2 * cycles, 2 * cycles - baseline);
    if (resp !== OKAY || 2 * cycles - baseline > 342)
      fail($sformatf("output 0: ADMIN_LIST[100] written during the copy answered %b after %0d core cycles", resp,
                     2 * cycles - baseline));
    read_value(port_reg(0, LIST_STATUS), data);
    if (data[2:0] != 3'b100)
      fail($sformatf("output 0: LIST_STATUS %h after ADMIN_LIST[100] was written during the copy, expected 4", data));
    read_value(port_reg(0, ADMIN_LIST + 400), data);
    if (data != entry)
      fail($sformatf("output 0: ADMIN_LIST[100] reads %h after the copy, %h was written during it", data, entry));

    // a new base time, then CONFIG_CHANGE
    base = next_base(6000, 1000);
    write_expect(port_reg(0, ADMIN_BASE_LO), base[31:0], OKAY);
    write_expect(port_reg(0, ADMIN_BASE_HI), base[63:32], OKAY);
    write_expect(port_reg(0, CONFIG_CHANGE), 32'h1, OKAY);
    read_value(port_reg(0, CHANGE_TIME_LO), low);
    read_value(port_reg(0, CHANGE_TIME_HI), high);
    change = longint'({high, low});
    if (change != base || change != model.gate[0].change_time)
      fail($sformatf("output 0: change time %0d after the copy, expected the base time %0d", change, base));
    read_expect(port_reg(0, LIST_STATUS), 32'h5, 32'h7, OKAY);

    // OPER_BASE keeps the old base until the change time
    polls = 0;
    while (ptp_now < change - 700)
      @(tick);
    while (ptp_now < change - 150) begin
      issued = ptp_now;
      read_value(port_reg(0, OPER_BASE_LO), data);
      polls++;
      if (data == base[31:0])
        fail($sformatf("output 0: the swap due at %0d was seen at %0d", change, issued));
    end
    if (polls < 2)
      fail("output 0: OPER_BASE was not read before the change time");

    // CONFIG_CHANGE right after the second swap, which a late swap would take as a cancel
    while (ptp_now < change + 20)
      @(tick);
    issued = cycle;
    axi_write(port_reg(0, CONFIG_CHANGE), 32'h1, 4'hF, 0, resp, cycles);
    if (resp == OKAY)
      note_write(port_reg(0, CONFIG_CHANGE), 32'h1, issued);
    $display("CONFIG_CHANGE written right after a swap: answered after %0d core cycles, %0d over a plain access",
             2 * cycles, 2 * cycles - baseline);
    if (resp !== OKAY || 2 * cycles - baseline > 342)
      fail($sformatf("output 0: CONFIG_CHANGE written during the copy answered %b after %0d core cycles", resp,
                     2 * cycles - baseline));
    read_value(port_reg(0, LIST_STATUS), data);
    if (data[2:0] != 3'b101)
      fail($sformatf("output 0: LIST_STATUS %h after CONFIG_CHANGE was written during the copy, expected 5", data));
    read_value(port_reg(0, OPER_BASE_LO), data);
    if (data != base[31:0])
      fail($sformatf("output 0: OPER_BASE_LO %h after the change time %0d, expected the new base %h", data, base,
                     base[31:0]));
    read_value(port_reg(0, CHANGE_TIME_LO), low);
    read_value(port_reg(0, CHANGE_TIME_HI), high);
    change = longint'({high, low});
    if (change != model.gate[0].change_time)
      fail($sformatf("output 0: change time %0d after CONFIG_CHANGE during the copy, expected %0d", change,
                     model.gate[0].change_time));

    // both halves hold the list as written, also after the third swap
    stale = 0;
    foreach (list[e]) begin
      read_value(port_reg(0, OPER_LIST + 4 * e), data);
      if (data != list[e])
        stale++;
      read_value(port_reg(0, ADMIN_LIST + 4 * e), data);
      if (data != list[e])
        stale++;
    end
    while (ptp_now < change + 3000)
      @(tick);
    read_expect(port_reg(0, LIST_STATUS), 32'h4, 32'h7, OKAY);
    read_expect(port_reg(0, OPER_LENGTH), 32'd110, 32'hFFFF_FFFF, OKAY);
    read_value(port_reg(0, OPER_LIST + 400), data);
    if (data != entry)
      stale++;
    if (stale > 0)
      fail($sformatf("output 0: %0d entries of the lists after the swaps differ from the list as written", stale));
  endtask

  // Hold an output until its queue is full and no credit has come for a while
  task automatic wait_stuck(int src, int dest, int cls);
    int q;
    q = model.queue_of(cls);
    for (int n = 0; n < 2000; n++) begin
      @(tick);
      if (sendq[src][stream_of(dest, cls)].size() > 0 && credits[src][dest][q] == 0 && active[src] == null &&
          cycle - credit_quiet[src] > 40)
        return;
    end
    fail($sformatf("queue %0d->%0d class %0d never filled", src, dest, cls));
  endtask

  // Egress record of one case
  function automatic void start_record();
    for (int o = 0; o < 4; o++)
      transfers[o].delete();
    record_on = 1;
  endfunction

  function automatic int header_at(int o, jxbar_cell c);
    foreach (transfers[o][k])
      if (transfers[o][k].first === 1'b1 && transfers[o][k].data === c.words[0])
        return k;
    return -1;
  endfunction

  function automatic bit abort_at(int o, int k);
    if (k < 0 || k >= transfers[o].size())
      return 0;
    return transfers[o][k].abort === 1'b1 && transfers[o][k].first === 1'b0;
  endfunction

  // Wait until the port has sent every cell queued for it
  task automatic wait_sent(int i, int limit);
    for (int n = 0; n < limit; n++) begin
      @(tick);
      if (sender_empty(i) && active[i] == null && ignored_active[i] == null)
        return;
    end
    fail($sformatf("port %0d did not send its cells within %0d cycles", i, limit));
  endtask

  // Overflow and own-port cells inside frames, frame errors, gaps inside cells
  task automatic test_drops();
    for (int p = 0; p < 4; p++)
      set_port(p, 8'h0F, 16'd201);
    commit();

    // a full queue in the middle of a frame: the queued cells leave, then an abort word
    ready_mode[0] = 3;
    model.ready_steady[0] = 0;
    queue_frame(1, 0, 2, 300);
    wait_stuck(1, 0, 2);
    foreach (sendq[1][stream_of(0, 2)][k])
      sendq[1][stream_of(0, 2)][k].needs_credit = 0;
    wait_cycles(120);
    ready_mode[0] = 0;
    wait_drained(600);
    if (model.aborts_out[0] != 1)
      fail("the frame that lost a cell was not closed by an abort word");

    // a full queue on a first cell: no abort word
    ready_mode[0] = 3;
    queue_frame(3, 0, 1, 40);
    queue_frame(3, 0, 1, 50);
    queue_frame(3, 0, 1, 60);
    wait_stuck(3, 0, 1);
    sendq[3][stream_of(0, 1)][0].needs_credit = 0;
    wait_cycles(30);
    ready_mode[0] = 0;
    wait_drained(600);
    model.ready_steady[0] = 1;

    // the same at 1 Gb/s with an express frame waiting
    ready_mode[2] = 3;
    model.ready_steady[2] = 0;
    queue_frame(0, 2, 6, 600);
    wait_stuck(0, 2, 6);
    sendq[0][stream_of(2, 6)][0].needs_credit = 0;
    wait_cycles(20);
    ready_mode[2] = 2;
    ready_word_ps[2] = 32000;
    wait_drained(3000);
    ready_mode[2] = 0;
    model.ready_steady[2] = 1;

    // own-port cells between the cells of a frame leave the frame alone
    begin
      jxbar_cell c;
      queue_frame(2, 3, 5, 170);
      c = make_cell(2, 2, 5, 0, 1, 1, 20);
      sendq[2][stream_of(3, 5)].insert(1, c);
      c = make_cell(2, 2, 4, 0, 0, 0, 150);
      sendq[2][stream_of(3, 5)].insert(3, c);
      wait_drained(400);
    end

    // frame errors: a cell without first and no open frame, a first cell into an open frame
    begin
      jxbar_cell c;
      c = make_cell(3, 1, 4, express_for(1, 4), 0, 0, 170);
      push_cell(c);
      c = make_cell(3, 1, 4, express_for(1, 4), 0, 0, 110);
      push_cell(c);
      c = make_cell(3, 1, 4, express_for(1, 4), 0, 1, 50);
      push_cell(c);
      queue_frame(3, 1, 4, 100);
      queue_frame(0, 2, 5, 170);
      c = make_cell(0, 2, 5, express_for(2, 5), 1, 1, 33);
      sendq[0][stream_of(2, 5)].insert(1, c);
      wait_drained(600);
    end

    // gaps of one and several cycles inside cells
    for (int k = 0; k < 16; k++) begin
      int gap_at;
      gap_at = (k * 5) % 15;
      queue_frame(k % 4, (k % 4 + 1 + k % 3) % 4, k % 8, 1 + random_below(240), -1, 1, gap_at,
                  (k % 2 == 0) ? 1 : 2 + random_below(12));
      if (k % 4 == 3)
        wait_drained(600);
    end
    for (int k = 0; k < 8; k++)
      queue_frame(k % 4, (k % 4 + 2) % 4, 7 - k, 150, -1, 1, 14 - k, 1 + k);
    wait_drained(1000);

    // every crosspoint: gaps early and late in its cells while the output reads behind the writes
    for (int k = 1; k < 4; k++)
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 4; i++)
          queue_frame(i, (i + k) % 4, (round == 0) ? 7 : 1, 170, -1, 1, (round == 0) ? 2 + i : 9 + i, 6);
        wait_drained(600);
      end

    // every queue of every crosspoint loses a cell inside a frame while all outputs stall, after
    // one or two cells of that queue have freed either slot
    for (int q = 0; q < QUEUES; q++)
      for (int parity = 0; parity < 2; parity++) begin
        for (int i = 0; i < 4; i++)
          for (int k = 1; k < 4; k++)
            for (int n = 0; n <= parity; n++)
              queue_frame(i, (i + k) % 4, sweep_class(i + k, q), 50);
        wait_drained(1000);
        for (int o = 0; o < 4; o++) begin
          ready_mode[o] = 3;
          model.ready_steady[o] = 0;
        end
        for (int i = 0; i < 4; i++)
          for (int k = 1; k < 4; k++) begin
            int cls;
            cls = sweep_class(i + k + parity, q);
            queue_frame(i, (i + k) % 4, cls, 240);
            foreach (sendq[i][stream_of((i + k) % 4, cls)][n])
              if (sendq[i][stream_of((i + k) % 4, cls)][n].length <= 120)
                sendq[i][stream_of((i + k) % 4, cls)][n].needs_credit = 0;
          end
        for (int n = 0; n < 2000 && !senders_idle(); n++)
          @(tick);
        wait_cycles(20);
        for (int o = 0; o < 4; o++)
          ready_mode[o] = 0;
        wait_drained(3000);
        for (int o = 0; o < 4; o++)
          model.ready_steady[o] = 1;
      end
    for (int o = 0; o < 4; o++)
      if (model.aborts_out[o] < 6 * QUEUES)
        fail($sformatf("output %0d closed %0d frames with an abort word, expected at least %0d", o,
                       model.aborts_out[o], 6 * QUEUES));

    // every queue of every crosspoint: a cell with no open frame and its rest, a first cell inside a frame
    for (int i = 0; i < 4; i++)
      for (int k = 1; k < 4; k++)
        for (int q = 0; q < QUEUES; q++) begin
          int d;
          int cls;
          jxbar_cell c;
          d = (i + k) % 4;
          cls = sweep_class(i + k + 1, q);
          push_cell(make_cell(i, d, cls, express_for(d, cls), 0, 0, 150));
          push_cell(make_cell(i, d, cls, express_for(d, cls), 0, 1, 90));
          queue_frame(i, d, cls, 110);
          c = make_cell(i, d, cls, express_for(d, cls), 1, 1, 20 + q);
          sendq[i][stream_of(d, cls)].insert(sendq[i][stream_of(d, cls)].size() - 1, c);
        end
    wait_drained(8000);
    check_counters();
    drop_cases();
    frame_inside_frame_case();
    abort_beside_read_case();
    check_counters();
  endtask

  // Every crosspoint loses the last cell of a frame to a full queue while its output is stalled in
  // the middle of a cell from another crosspoint's queue of the same number. The frame's two queued
  // cells must leave, then its abort word. A round moves the reading queue on by one cell and the
  // aborting queues by two, so two rounds put the cell being read once in the slot that each abort
  // names and once in the other.
  task automatic abort_beside_read_case();
    int aborts_start;
    int aborts_end;
    for (int q = 0; q < QUEUES; q++)
      for (int turn = 0; turn < 3; turn++)
        for (int round = 0; round < 2; round++) begin
          for (int o = 0; o < 4; o++) begin
            ready_mode[o] = 3;
            model.ready_steady[o] = 0;
          end

          // one cell that each output starts and stalls in
          for (int o = 0; o < 4; o++)
            queue_frame((o + 1 + turn) % 4, o, sweep_class(o + turn, q), 50);
          for (int n = 0; n < 200 && !senders_idle(); n++)
            @(tick);
          wait_cycles(10);

          // two frames from the other crosspoints, whose last cells go without a credit
          aborts_start = 0;
          for (int o = 0; o < 4; o++) begin
            aborts_start += model.aborts_out[o];
            for (int k = 1; k < 3; k++) begin
              int i;
              int cls;
              i = (o + 1 + (turn + k) % 3) % 4;
              cls = sweep_class(o + turn + k, q);
              queue_frame(i, o, cls, 170);
              sendq[i][stream_of(o, cls)][2].needs_credit = 0;
            end
          end
          for (int n = 0; n < 2000 && !senders_idle(); n++)
            @(tick);
          wait_cycles(20);
          for (int o = 0; o < 4; o++)
            for (int k = 1; k < 3; k++) begin
              int i;
              i = (o + 1 + (turn + k) % 3) % 4;
              if (model.expected[i][o][q].size() != 3 || !model.expected[i][o][q][2].abort_word)
                fail($sformatf("queue %0d->%0d q%0d does not hold two cells and an abort word behind a stalled read",
                               i, o, q));
            end

          for (int o = 0; o < 4; o++)
            ready_mode[o] = 0;
          wait_drained(1500);
          aborts_end = 0;
          for (int o = 0; o < 4; o++) begin
            model.ready_steady[o] = 1;
            aborts_end += model.aborts_out[o];
          end
          if (aborts_end - aborts_start != 8)
            fail($sformatf("queue %0d, turn %0d, round %0d: %0d abort words, expected 8", q, turn, round,
                           aborts_end - aborts_start));
        end
  endtask

  // Port 0 opens frame B in its class-3 queue to output 1 while frame A is open there, with A's first
  // cell queued and the output stalled. A's queued cell must leave, then A's abort word, and every
  // later cell of A and B is dropped into DROP_FRAME with its credit returned. Frame C then passes
  // and the sender holds two credits again. The sender abandons A (0), finishes A after B (1), or
  // goes back to A in the middle of B and finishes B last (2).
  task automatic frame_inside_frame_case();
    int q;
    int frames;
    int given;
    int at;
    int drops;
    bit express;
    jxbar_cell a[$];
    jxbar_cell b[$];
    jxbar_cell c[$];
    q = model.queue_of(3);
    express = express_for(1, 3);
    for (int variant = 0; variant < 3; variant++) begin
      if (credits[0][1][q] != 2 || model.occupancy[0][1][q] != 0)
        fail("port 0's class-3 queue to output 1 is not empty with two credits at the start");
      frames = model.drop_frame[0];
      given = model.credits_given_back;
      ready_mode[1] = 3;
      model.ready_steady[1] = 0;
      start_record();
      a.delete();
      b.delete();
      for (int j = 0; j < 3; j++)
        a.push_back(make_cell(0, 1, 3, express, j == 0, j == 2, 170 - 60 * j));
      if (variant < 2) begin
        b.push_back(make_cell(0, 1, 3, express, 1, 0, 100));
        b.push_back(make_cell(0, 1, 3, express, 0, 1, 40));
      end else begin
        for (int j = 0; j < 3; j++)
          b.push_back(make_cell(0, 1, 3, express, j == 0, j == 2, 150 - 60 * j));
      end
      push_cell(a[0]);
      push_cell(b[0]);
      push_cell(b[1]);
      if (variant > 0) begin
        push_cell(a[1]);
        push_cell(a[2]);
      end
      if (variant == 2)
        push_cell(b[2]);
      drops = b.size() + ((variant > 0) ? 2 : 0);
      wait_sent(0, 400);
      wait_cycles(10);
      if (model.drop_frame[0] != frames + drops || model.credits_given_back != given + drops || credits[0][1][q] != 1)
        fail($sformatf("frame B inside frame A, case %0d: DROP_FRAME %0d, credits given back %0d, held %0d, expected %0d, %0d and 1",
                       variant, model.drop_frame[0] - frames, model.credits_given_back - given, credits[0][1][q],
                       drops, drops));
      read_expect(port_reg(0, DROP_FRAME), frames + drops, 32'hFFFF, OKAY);

      // frame C, then the output runs again
      queue_frame(0, 1, 3, 100);
      c = sendq[0][stream_of(1, 3)];
      wait_cycles(40);
      ready_mode[1] = 0;
      wait_drained(600);
      model.ready_steady[1] = 1;
      at = header_at(1, a[0]);
      if (at < 0 || !abort_at(1, at + 16) || transfers[1][at + 16].last !== 1'b1 ||
          transfers[1][at + 16].express !== express || transfers[1][at + 16].data !== 32'b0)
        fail($sformatf("output 1, case %0d: frame A did not end with its queued cell and an abort word", variant));
      else if (header_at(1, c[0]) != at + 17 || header_at(1, c[1]) != at + 33 || transfers[1].size() != at + 49)
        fail($sformatf("output 1, case %0d: frame C did not follow the abort word of frame A alone", variant));
      foreach (b[j])
        if (header_at(1, b[j]) >= 0)
          fail($sformatf("output 1, case %0d: cell %0d of frame B left", variant, j));
      for (int j = 1; j < 3; j++)
        if (header_at(1, a[j]) >= 0)
          fail($sformatf("output 1, case %0d: cell %0d of frame A left after its abort", variant, j));
      if (credits[0][1][q] != 2)
        fail($sformatf("port 0 holds %0d credits for its class-3 queue to output 1 after case %0d", credits[0][1][q],
                       variant));
    end
    record_on = 0;
  endtask

  // Cases of the credit and pipeline models on output 0, queue of class 2 from port 1
  task automatic drop_cases();
    int q;
    int aborts;
    int full_before;
    int outs;
    int k;
    jxbar_cell c;
    jxbar_cell cells[$];
    q = model.queue_of(2);

    // One cell sent without a credit while a credit is on its way to the sender, which breaks the
    // credit rule on purpose. The sender then holds three credits for two slots, and two frames back
    // to back run the queue full in the middle of the second one.
    hold_credits[1][0] = 1;
    queue_frame(1, 0, 2, 120);
    for (int n = 0; n < 400 && !(senders_idle() && model.drained() && held_credits[1][0][q] == 2); n++)
      @(tick);
    if (held_credits[1][0][q] != 2 || credits[1][0][q] != 0)
      fail($sformatf("port 1 holds %0d credits and %0d on their way, expected 0 and 2", credits[1][0][q],
                     held_credits[1][0][q]));
    c = make_cell(1, 0, 2, 0, 1, 1, 40);
    c.needs_credit = 0;
    push_cell(c);
    credit_limit[1] = 3;
    wait_sent(1, 100);
    hold_credits[1][0] = 0;
    credits[1][0][q] += held_credits[1][0][q];
    held_credits[1][0][q] = 0;
    for (int n = 0; n < 400 && !(model.drained() && credits[1][0][q] == 3); n++)
      @(tick);
    if (credits[1][0][q] != 3)
      fail($sformatf("the cell sent without a credit was not written (port 1 holds %0d credits)", credits[1][0][q]));
    ready_mode[0] = 3;
    model.ready_steady[0] = 0;
    start_record();
    aborts = model.aborts_out[0];
    full_before = model.drop_full[1];
    queue_frame(1, 0, 2, 50);
    queue_frame(1, 0, 2, 170);
    cells = sendq[1][stream_of(0, 2)];
    wait_stuck(1, 0, 2);
    if (model.drop_full[1] != full_before + 1 || model.expected[1][0][q].size() != 3 ||
        !model.expected[1][0][q][2].abort_word)
      fail("the queue was not found full at the second cell of the second frame");
    ready_mode[0] = 0;
    wait_drained(600);
    model.ready_steady[0] = 1;
    credit_limit[1] = 2;
    k = header_at(0, cells[1]);
    if (model.aborts_out[0] != aborts + 1 || header_at(0, cells[0]) < 0 || k < 0 || !abort_at(0, k + 16))
      fail("the second frame did not leave as its queued cell and an abort word");
    if (model.drop_full[1] != full_before + 2)
      fail($sformatf("%0d cells of the second frame counted as full-queue drops, expected 2",
                     model.drop_full[1] - full_before));
    if (credits[1][0][q] != 2)
      fail($sformatf("port 1 holds %0d credits for the queue after the frames, expected 2", credits[1][0][q]));

    // A full queue in the middle of a frame whose earlier cells have already left. The abort word goes
    // right after the frame's last queued cell, before the next frame of the queue and before a
    // waiting frame of a higher class on the same side.
    start_record();
    aborts = model.aborts_out[0];
    outs = model.cells_out[0];
    queue_frame(1, 0, 2, 420);
    cells = sendq[1][stream_of(0, 2)];
    for (int n = 0; n < 400 && model.cells_out[0] < outs + 3; n++)
      @(tick);
    ready_mode[0] = 3;
    model.ready_steady[0] = 0;
    wait_stuck(1, 0, 2);

    // the sender breaks the credit rule for the rest of the frame
    foreach (sendq[1][stream_of(0, 2)][n])
      sendq[1][stream_of(0, 2)][n].needs_credit = 0;
    queue_frame(1, 0, 2, 60);
    queue_frame(3, 0, 3, 60);
    for (int n = 0; n < 400 && !(sendq[1][stream_of(0, 2)].size() == 1 && active[1] == null && sender_empty(3) &&
                                 active[3] == null); n++)
      @(tick);
    wait_cycles(20);
    ready_mode[0] = 0;
    wait_drained(800);
    model.ready_steady[0] = 1;
    k = -1;
    foreach (transfers[0][n])
      if (abort_at(0, n))
        k = n;
    if (model.aborts_out[0] != aborts + 1 || k < 16 * 4)
      fail("the frame that lost a cell after its first cells had left was not closed by an abort word");
    else if (transfers[0][k - 16].first !== 1'b1 || transfers[0][k - 16].data[6] === 1'b1 ||
             transfers[0][k - 16].data[20:19] != 2'd1 || header_at(0, cells[0]) != 0)
      fail("the abort word does not follow the last queued cell of its frame");
    else
      $display("abort word %0d cycles after the last word of its frame", transfers[0][k].at_edge - transfers[0][k - 1].at_edge);

    // A full queue in the middle of a frame while its last accepted cell is still queued and the next
    // frame's first cell takes the other slot. The sender breaks the credit rule for the last cell.
    ready_mode[0] = 3;
    model.ready_steady[0] = 0;
    start_record();
    aborts = model.aborts_out[0];
    queue_frame(1, 0, 2, 150);
    queue_frame(1, 0, 2, 50);
    cells = sendq[1][stream_of(0, 2)];
    sendq[1][stream_of(0, 2)][2].needs_credit = 0;
    for (int n = 0; n < 400 && sendq[1][stream_of(0, 2)].size() > 1; n++)
      @(tick);
    wait_cycles(20);
    if (model.expected[1][0][q].size() != 3 || !model.expected[1][0][q][2].abort_word)
      fail("the last cell of the frame did not find its queue full");
    outs = model.cells_out[0];
    ready_mode[0] = 0;
    while (model.cells_out[0] == outs)
      @(tick);
    ready_mode[0] = 3;
    wait_sent(1, 200);
    wait_cycles(10);
    // the last accepted cell may have started on the egress already
    k = (model.in_cell[0] && model.current[0] == cells[1]) ? 1 : 0;
    if (model.expected[1][0][q].size() != 3 - k || (k == 0 && model.expected[1][0][q][0] != cells[1]) ||
        !model.expected[1][0][q][1 - k].abort_word || model.expected[1][0][q][2 - k] != cells[3])
      fail("the queue does not hold the frame's last accepted cell and the next frame's first cell");
    ready_mode[0] = 0;
    wait_drained(600);
    model.ready_steady[0] = 1;
    k = header_at(0, cells[1]);
    if (model.aborts_out[0] != aborts + 1 || k < 0 || !abort_at(0, k + 16) || header_at(0, cells[3]) != k + 17)
      fail("the queued cell, the abort word and the next frame did not leave in that order");

    // a one-cycle gap after word 0 towards an idle output, on every crosspoint
    for (int shift = 1; shift < 4; shift++) begin
      for (int i = 0; i < 4; i++)
        queue_frame(i, (i + shift) % 4, 7 - 2 * i, 100, -1, 1, 0, 1);
      wait_drained(400);
    end

    // two frames back to back in one queue and a third from another crosspoint, ready always high:
    // the egress port sends a word on every cycle from the first to the last
    for (int round = 0; round < 2; round++) begin
      int cls;
      cls = (round == 0) ? 2 : 6;
      start_record();
      queue_frame(1, 0, cls, 120);
      queue_frame(1, 0, cls, 120);
      queue_frame(2, 0, cls, 120);
      wait_drained(600);
      if (transfers[0].size() != 6 * 16)
        fail($sformatf("%0d words of the three frames left output 0, expected %0d", transfers[0].size(), 6 * 16));
      else if (transfers[0][6 * 16 - 1].at_edge - transfers[0][0].at_edge != 6 * 16 - 1)
        fail($sformatf("class %0d frames took %0d cycles on output 0 for %0d words", cls,
                       transfers[0][6 * 16 - 1].at_edge - transfers[0][0].at_edge + 1, 6 * 16));
    end
    record_on = 0;
  endtask

  // A class of queue q, taking both classes of a shared queue in turn
  function automatic int sweep_class(int turn, int q);
    if (q < 8 - QUEUES)
      return 2 * q + turn % 2;
    return model.lowest_class(q);
  endfunction

  // Start a core reset in the middle of a cell on output 0
  task automatic reset_mid_cell();
    for (int n = 0; n < 2000; n++) begin
      @(tick);
      if (model.in_cell[0] && model.word_index[0] >= 4 && model.word_index[0] <= 12 && active[1] != null &&
          active_word[1] > 2)
        break;
    end
    if (!(model.in_cell[0] && active[1] != null))
      fail("no cell in flight for the mid-cell reset");
    assert_core_reset();
  endtask

  task automatic count_core_accesses(int parity);
    logic [31:0] data;
    while (axi_transfers % 2 != parity)
      read_value(port_reg(0, ADMIN_CYCLE), data);
  endtask

  // Core reset alone in mid-traffic, with credits outstanding and a list running
  task automatic test_core_reset();
    logic [31:0] list[];
    longint change;
    logic [1:0] resp;
    logic [31:0] data;
    int cycles;
    for (int p = 0; p < 4; p++)
      set_port(p, 8'h0F, 16'd201);
    commit();
    list = new[2];
    list[0] = {8'hFF, 24'd5000};
    list[1] = {gates_of(8'hFE), 24'd1000};
    program_list(1, list, -3000, 6000, change);
    while (ptp_now < change + 100)
      @(tick);
    for (int i = 0; i < 4; i++)
      generate_on[i] = 1;
    wait_cycles(200);

    for (int round = 0; round < 2; round++) begin
      // odd, then even, number of transfers before the reset
      write_expect(port_reg(2, ADMIN_BASE_LO), 32'h1111_0000 + round, OKAY);
      count_core_accesses(1 - round);
      reset_mid_cell();

      // while the core is in reset only the register unit answers
      read_expect(STATUS, 32'h0, 32'h1, OKAY);
      read_expect(ID, 32'h4A58_4252, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(0, CELL_TIME), 32'd201, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(3, PREEMPT), 32'h0F, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(2, ADMIN_LENGTH), 32'h0, 32'h0, SLVERR);
      read_expect(port_reg(1, DROP_FRAME), 32'h0, 32'h0, SLVERR);
      read_expect(port_reg(1, OPER_LIST), 32'h0, 32'h0, SLVERR);
      write_expect(port_reg(2, ADMIN_BASE_LO), 32'h2222_0000, SLVERR);
      write_expect(port_reg(0, ADMIN_LIST), {8'hFF, 24'd100}, SLVERR);
      write_expect(port_reg(0, CONFIG_CHANGE), 32'h1, SLVERR);
      commit(SLVERR);

      // release away from an axi_aclk edge; the access below meets the first edge after it
      while (axi_aclk !== 1'b1)
        @(tick);
      rst_n = 1'b1;
      if (round == 0) begin
        reg_write(port_reg(2, ADMIN_BASE_LO), 32'h3333_0000, resp);
        wait_init_done(400);
        read_expect(port_reg(2, ADMIN_BASE_LO), (resp == OKAY) ? 32'h3333_0000 : 32'h0, 32'hFFFF_FFFF, OKAY);
      end else begin
        axi_read(port_reg(3, ADMIN_LENGTH), data, resp, cycles);
        if (!(resp == SLVERR || (resp == OKAY && data == 32'h1)))
          fail($sformatf("first read after the core reset answered %b with %h", resp, data));
        wait_init_done(400);
      end
      for (int i = 0; i < 4; i++)
        if (first_cell_edge[i] != init_fell_edge[i] + 1)
          fail($sformatf("port %0d: first cell after the reset at edge %0d, credit_init fell before edge %0d", i,
                         first_cell_edge[i], init_fell_edge[i] + 1));
      read_expect(STATUS, 32'h1, 32'h1, OKAY);
      read_expect(port_reg(1, LIST_STATUS), 32'h0, 32'h7, OKAY);
      read_expect(port_reg(1, OPER_LENGTH), 32'h0, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(1, ADMIN_LENGTH), 32'h1, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(1, ADMIN_CYCLE), 32'hF424, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(0, CELL_TIME), 32'd201, 32'hFFFF_FFFF, OKAY);
      write_expect(port_reg(2, ADMIN_BASE_LO), 32'h4444_0000 + round, OKAY);
      read_expect(port_reg(2, ADMIN_BASE_LO), 32'h4444_0000 + round, 32'hFFFF_FFFF, OKAY);
      wait_cycles(200);
      commit();
      wait_cycles(200);
    end

    // a transfer caught by the reset is answered SLVERR
    core_reset_on_accept = 1;
    reg_write(port_reg(3, ADMIN_BASE_LO), 32'h5555_0000, resp);
    if (resp !== SLVERR)
      fail($sformatf("write caught by a core reset answered %b", resp));
    rst_n = 1'b1;
    wait_init_done(400);
    read_expect(port_reg(3, ADMIN_BASE_LO), 32'h0, 32'hFFFF_FFFF, OKAY);
    core_reset_on_accept = 1;
    axi_read(port_reg(3, ADMIN_CYCLE), data, resp, cycles);
    if (resp !== SLVERR)
      fail($sformatf("read caught by a core reset answered %b", resp));
    rst_n = 1'b1;
    wait_init_done(400);
    commit();
    wait_cycles(300);
    for (int i = 0; i < 4; i++)
      generate_on[i] = 0;
    wait_drained(3000);

    // A frame open at the sender across a core reset. Its later cells find no open frame, are
    // dropped and counted in DROP_FRAME, and each returns its credit, so the queue keeps two.
    begin
      int q;
      q = model.queue_of(5);
      keep_frames[2] = 1;
      ready_mode[3] = 3;
      model.ready_steady[3] = 0;
      queue_frame(2, 3, 5, 290);
      wait_stuck(2, 3, 5);
      core_reset(6);
      ready_mode[3] = 0;
      wait_init_done(400);
      wait_sent(2, 400);
      wait_drained(400);
      keep_frames[2] = 0;
      model.ready_steady[3] = 1;
      if (model.drop_frame[2] != 3 || credits[2][3][q] != 2)
        fail($sformatf("the rest of a frame open across the reset: %0d DROP_FRAME, %0d credits, expected 3 and 2",
                       model.drop_frame[2], credits[2][3][q]));
      read_expect(port_reg(2, DROP_FRAME), 32'd3, 32'hFFFF, OKAY);
      read_expect(port_reg(2, DROP_QUEUE_FULL), 32'd0, 32'hFFFF, OKAY);
    end

    // A core reset with two credits outstanding. The sender goes on sending on them until it sees
    // credit_init, which breaks its obligation: one cell during the reset and one whose word 0 comes
    // after the release while credit_init is still high. Both are ignored and not counted, and the
    // queue fills from empty with the new credits without ever being found full.
    begin
      jxbar_cell stale;
      if (credits[0][1][model.queue_of(4)] != 2)
        fail("port 0 does not hold two credits before the reset");
      assert_core_reset();
      ignored_cells[0].push_back(make_cell(0, 1, 4, 0, 1, 1, 50));
      wait_cycles(17);
      rst_n = 1'b1;
      stale = make_cell(0, 1, 4, 0, 1, 1, 60);
      ignored_cells[0].push_back(stale);
      wait_cycles(2);
      if (credit_init[0] !== 1'b1 || ignored_active[0] != stale || ignored_word[0] > 2)
        fail("the second cell on a stale credit did not start while credit_init was high");
      wait_init_done(400);
      if (ignored_active[0] == null)
        fail("the second cell on a stale credit ended before credit_init fell");
      wait_sent(0, 100);
      ready_mode[1] = 3;
      model.ready_steady[1] = 0;
      queue_frame(0, 1, 4, 240);
      queue_frame(0, 1, 4, 60);
      wait_stuck(0, 1, 4);
      ready_mode[1] = 0;
      wait_drained(800);
      model.ready_steady[1] = 1;
      for (int p = 0; p < 4; p++) begin
        read_expect(port_reg(p, DROP_OWN_PORT), 32'd0, 32'hFFFF, OKAY);
        read_expect(port_reg(p, DROP_QUEUE_FULL), 32'd0, 32'hFFFF, OKAY);
        read_expect(port_reg(p, DROP_FRAME), 32'd0, 32'hFFFF, OKAY);
      end
      commit();
    end
    short_reset_case();

    // a list runs again after the resets, with traffic near its closes
    list[0] = {8'hFF, 24'd2000};
    list[1] = {gates_of(8'hFE), 24'd1000};
    program_list(1, list, -3000, 3000, change);
    while (ptp_now < change + 9000) begin
      @(tick);
      keep_busy(0, 1, 0, 61, 180);
      keep_busy(2, 1, 7, 1, 60);
    end
    stop_senders();
    wait_drained(2000);
    if (model.frames_of_class[1][0] < 4)
      fail($sformatf("only %0d class-0 frames passed output 1 after the resets", model.frames_of_class[1][0]));
    check_counters();
  endtask

  // Core resets of a quarter cycle between two edges and of exactly one cycle, in mid-traffic. Port 0
  // sends a cell on a stale credit with word 0 nine cycles after the edge at which credit_init rose,
  // the latest it may. The cell is ignored as a whole, every queue gets exactly two credits, and the
  // queues then fill to two cells without a full-queue drop.
  task automatic short_reset_case();
    jxbar_cell stale;
    int filled;
    for (int kind = 0; kind < 2; kind++) begin
      for (int i = 0; i < 4; i++)
        generate_on[i] = 1;
      wait_cycles(150);
      for (int i = 0; i < 4; i++)
        generate_on[i] = 0;
      if (!model.outstanding(0) && !model.outstanding(1) && !model.outstanding(2) && !model.outstanding(3))
        fail("no traffic in flight at the short core reset");
      assert_core_reset();
      if (kind == 0)
        #(period_ns / 4.0);
      else
        wait_cycles(1);
      rst_n = 1'b1;
      while (!init_seen[0])
        @(tick);
      while (cycle < init_rise[0] + 7)
        @(tick);
      stale = make_cell(0, 1, 4, 0, 1, 1, 60);
      ignored_cells[0].push_back(stale);
      @(tick);
      if (ignored_active[0] != stale || ignored_word[0] != 1 || cycle != init_rise[0] + 8)
        fail("the cell on a stale credit did not start 9 cycles after credit_init rose");
      wait_init_done(100);
      wait_sent(0, 100);
      for (int i = 0; i < 4; i++) begin
        $display("core reset of %s: credit_init high for %0d cycles on port %0d",
                 (kind == 0) ? "a quarter cycle" : "one cycle", init_high[i], i);
        if (init_high[i] < 2 * QUEUES + 2)
          fail($sformatf("port %0d: credit_init high for %0d cycles after a core reset of %s, at least %0d expected", i,
                         init_high[i], (kind == 0) ? "a quarter cycle" : "one cycle", 2 * QUEUES + 2));
      end
      wait_cycles(20);
      for (int i = 0; i < 4; i++)
        for (int d = 0; d < 4; d++)
          for (int q = 0; q < QUEUES; q++)
            if (d != i && credits[i][d][q] != 2)
              fail($sformatf("port %0d holds %0d credits for output %0d queue %0d after the short core reset", i,
                             credits[i][d][q], d, q));
      for (int p = 0; p < 4; p++) begin
        read_expect(port_reg(p, DROP_OWN_PORT), 32'd0, 32'hFFFF, OKAY);
        read_expect(port_reg(p, DROP_QUEUE_FULL), 32'd0, 32'hFFFF, OKAY);
        read_expect(port_reg(p, DROP_FRAME), 32'd0, 32'hFFFF, OKAY);
      end

      // every queue of every crosspoint fills to two cells while the outputs stall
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
              if (d != i && model.occupancy[i][d][q] == 2)
                filled++;
        if (filled == 12 * QUEUES)
          break;
        @(tick);
      end
      wait_cycles(40);
      if (filled != 12 * QUEUES)
        fail($sformatf("%0d of %0d queues filled to two cells after the short core reset", filled, 12 * QUEUES));
      for (int o = 0; o < 4; o++)
        ready_mode[o] = 0;
      wait_drained(3000);
      for (int o = 0; o < 4; o++)
        model.ready_steady[o] = 1;
      for (int p = 0; p < 4; p++)
        read_expect(port_reg(p, DROP_QUEUE_FULL), 32'd0, 32'hFFFF, OKAY);
      check_counters();
      commit();
    end
  endtask

  task automatic axi_reset(int cycles);
    axi_aresetn = 1'b0;
    wait_cycles(cycles);
    for (int p = 0; p < 4; p++) begin
      model.cell_time_axi[p] = 16'h200;
      model.preempt_axi[p] = 8'h00;
    end
    while (axi_aclk !== 1'b1)
      @(tick);
    axi_aresetn = 1'b1;
  endtask

  // AXI reset alone in mid-traffic: the register unit restarts, the core keeps its copies and lists
  task automatic test_axi_reset();
    logic [31:0] list[];
    longint change;
    logic [1:0] resp;
    logic [31:0] data;
    int cycles;
    for (int p = 0; p < 4; p++)
      set_port(p, 8'h0F, (p == 0) ? 16'd300 : 16'd201);
    commit();
    for (int i = 0; i < 4; i++)
      generate_on[i] = 1;
    list = new[3];
    list[0] = {8'hFF, 24'd1000};
    list[1] = {gates_of(8'h7F), 24'd500};
    list[2] = {8'hFF, 24'd500};

    for (int round = 0; round < 2; round++) begin
      // the last access before the reset is a ConfigChange; a repeat would cancel it
      program_list(2, list, next_base(400000, 1000), 2000, change);
      if (axi_transfers % 2 == round)
        read_value(ID, data);
      write_expect(port_reg(2, ADMIN_CYCLE_EXT), 32'd0, OKAY);
      write_expect(port_reg(2, CONFIG_CHANGE), 32'h1, OKAY);
      write_expect(port_reg(2, CONFIG_CHANGE), 32'h1, OKAY);
      read_expect(port_reg(2, LIST_STATUS), 32'h2, 32'h7, OKAY);
      write_expect(port_reg(2, LIST_STATUS), 32'h2, OKAY);
      write_expect(port_reg(2, CONFIG_CHANGE), 32'h1, OKAY);
      if (round == 1) begin
        // reset caught in a core write: no response, the write may or may not stand
        axi_reset_on_accept = 1;
        axi_write(port_reg(3, ADMIN_BASE_LO), 32'h6666_0000, 4'hF, 0, resp, cycles);
        if (resp !== NORESP)
          fail($sformatf("write caught by an AXI reset answered %b", resp));
        wait_cycles(6);
        for (int p = 0; p < 4; p++) begin
          model.cell_time_axi[p] = 16'h200;
          model.preempt_axi[p] = 8'h00;
        end
        while (axi_aclk !== 1'b1)
          @(tick);
        axi_aresetn = 1'b1;
      end else begin
        axi_reset(6);
      end
      read_expect(port_reg(2, LIST_STATUS), 32'h1, 32'h7, OKAY);
      read_expect(port_reg(0, CELL_TIME), 32'h200, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(1, PREEMPT), 32'h0, 32'hFFFF_FFFF, OKAY);
      read_expect(STATUS, 32'h1, 32'h1, OKAY);
      read_expect(port_reg(2, ADMIN_LENGTH), 32'd3, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(2, ADMIN_CYCLE), 32'd2000, 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(2, ADMIN_LIST + 4), list[1], 32'hFFFF_FFFF, OKAY);
      read_expect(port_reg(2, CHANGE_TIME_LO), change[31:0], 32'hFFFF_FFFF, OKAY);
      if (round == 1) begin
        read_value(port_reg(3, ADMIN_BASE_LO), data);
        if (data != 32'h6666_0000 && data != 32'h0)
          fail($sformatf("ADMIN_BASE_LO after a write caught by the AXI reset is %h", data));
        model.gate[3].admin_base[31:0] = data;
      end
      write_expect(port_reg(3, ADMIN_BASE_HI), 32'h5, OKAY);
      read_expect(port_reg(3, ADMIN_BASE_HI), 32'h5, 32'hFFFF_FFFF, OKAY);
      wait_cycles(300);
    end

    // the core copies change only at the next COMMIT
    commit();
    wait_cycles(300);
    for (int i = 0; i < 4; i++)
      generate_on[i] = 0;
    wait_drained(3000);
    config_change_case();
    check_counters();
  endtask

  // Output 3 runs no list and has T of 1200 ns, so the engine's 1 us setup ahead of a swap gives
  // no cell at all. An express frame of 25 cells fed back to back gets CONFIG_CHANGE in its middle,
  // with a swap 400 us ahead whose list keeps class 7 open. Its later cells may wait while the engine
  // takes the change, but the frame is never cut.
  task automatic config_change_case();
    logic [31:0] overrun;
    logic [31:0] value;
    longint base;
    longint issued;
    longint answered;
    int aborts;
    int first_out;
    int last_out;
    jxbar_cell frame[$];
    set_port(3, 8'h0F, 16'd1200);
    commit();
    write_expect(port_reg(3, ADMIN_LIST), {8'hFF, 24'd1000}, OKAY);
    write_expect(port_reg(3, ADMIN_LENGTH), 32'd1, OKAY);
    write_expect(port_reg(3, ADMIN_CYCLE), 32'd1000, OKAY);
    write_expect(port_reg(3, ADMIN_CYCLE_EXT), 32'd0, OKAY);
    read_value(port_reg(3, GATE_OVERRUN), overrun);
    for (int round = 0; round < 3; round++) begin
      read_expect(port_reg(3, LIST_STATUS), 32'h0, 32'h5, OKAY);
      base = next_base(400000, 1000);
      write_expect(port_reg(3, ADMIN_BASE_LO), base[31:0], OKAY);
      write_expect(port_reg(3, ADMIN_BASE_HI), base[63:32], OKAY);
      start_record();
      queue_frame(1, 3, 7, 1500);
      frame = sendq[1][stream_of(3, 7)];
      while (header_at(3, frame[3 + 4 * round]) < 0)
        @(tick);
      issued = cycle;
      write_expect(port_reg(3, CONFIG_CHANGE), 32'h1, OKAY);
      answered = cycle;
      wait_drained(1500);
      aborts = 0;
      foreach (transfers[3][n])
        if (transfers[3][n].abort === 1'b1)
          aborts++;
      first_out = header_at(3, frame[0]);
      last_out = header_at(3, frame[frame.size() - 1]);
      foreach (frame[j])
        if (header_at(3, frame[j]) < 0)
          aborts++;
      if (aborts > 0 || first_out < 0 || last_out < 0)
        fail($sformatf("output 3: the express frame under CONFIG_CHANGE with no list running lost cells or got an abort word (round %0d)",
                       round));
      else if (transfers[3][first_out].at_edge > issued || transfers[3][last_out].at_edge < answered)
        fail($sformatf("output 3: CONFIG_CHANGE did not fall inside the express frame (round %0d)", round));
      else
        $display("express frame with CONFIG_CHANGE inside: %0d cells, %0d cycles from first to last word", frame.size(),
                 transfers[3][transfers[3].size() - 1].at_edge - transfers[3][first_out].at_edge);
      read_expect(port_reg(3, LIST_STATUS), 32'h1, 32'h5, OKAY);

      // a second CONFIG_CHANGE cancels the swap, so that the next round starts one again
      write_expect(port_reg(3, CONFIG_CHANGE), 32'h1, OKAY);
      write_expect(port_reg(3, LIST_STATUS), 32'h2, OKAY);
    end
    read_value(port_reg(3, GATE_OVERRUN), value);
    if (value[15:0] != overrun[15:0])
      fail($sformatf("output 3: GATE_OVERRUN went from %0d to %0d with no express frame cut", overrun[15:0],
                     value[15:0]));
    record_on = 0;
  endtask

  // Classes sharing a queue below eight queues, and senders interleaving frames
  task automatic test_pairs();
    logic [31:0] value;
    read_expect(CONFIG, QUEUES, 32'hF, OKAY);
    write_expect(port_reg(1, PREEMPT), 32'h0000_0001, (QUEUES < 8) ? SLVERR : OKAY);
    write_expect(port_reg(1, ADMIN_LIST), {8'hFE, 24'd1000}, (QUEUES < 8) ? SLVERR : OKAY);
    write_expect(port_reg(1, ADMIN_LIST + 4), {8'h3C, 24'd1000}, OKAY);
    read_expect(port_reg(1, PREEMPT), (QUEUES < 8) ? 32'h0 : 32'h1, 32'hFFFF_FFFF, OKAY);
    if (QUEUES <= 4) begin
      write_expect(port_reg(2, PREEMPT), 32'h0000_0040, SLVERR);
      write_expect(port_reg(2, ADMIN_LIST), {8'hBF, 24'd1000}, SLVERR);
    end
    for (int p = 0; p < 4; p++)
      set_port(p, 8'h0C, 16'd201);
    commit();
    for (int o = 0; o < 4; o++)
      model.priority_check[o] = 1;

    // paired classes from one sender into one queue, back to back
    for (int k = 0; k < 8; k++) begin
      queue_frame(1, 0, 2 + k % 2, 61 + 37 * k);
      queue_frame(2, 0, 6 + k % 2, 30 + 29 * k);
      queue_frame(3, 0, 3 - k % 2, 200);
      queue_frame(0, 3, 4 + k % 2, 90);
    end
    wait_drained(3000);

    // a sender interleaving frames in one queue, and frames to several outputs
    for (int round = 0; round < 2; round++) begin
      jxbar_cell x[$];
      jxbar_cell c;
      for (int j = 0; j < 3; j++)
        x.push_back(make_cell(3, 1, 2, express_for(1, 2), j == 0, j == 2, 180 - 60 * j));
      push_cell(x[0]);
      push_cell(make_cell(3, 1, 3, express_for(1, 3), 1, 1, 50));
      push_cell(x[1]);
      push_cell(make_cell(3, 1, 3, express_for(1, 3), 1, 0, 100));
      push_cell(make_cell(3, 1, 3, express_for(1, 3), 0, 1, 40));
      push_cell(x[2]);
      for (int j = 0; j < 4; j++) begin
        queue_frame(0, 1 + j % 2, 2, 240);
      end
      wait_drained(2000);
    end
    check_counters();
  endtask


  // Class 0, closed in every third entry, kept backlogged towards every output, and every 48 cycles
  // a frame of class 7, which is open in every entry and would otherwise take the whole output
  function automatic void keep_outputs_busy();
    for (int o = 0; o < 4; o++) begin
      if (cycle % 48 == 12 * o)
        queue_frame((o + 1) % 4, o, 7, 1 + random_below(60));
      keep_busy((o + 2) % 4, o, 0, 1, 120);
    end
  endfunction

  // Time of the clock n falling edges ahead, rounded to whole ns as the PTP input is driven. The
  // time is copied first, because one simulator took $realtime as a whole number inside a product.
  function automatic longint clock_ns_ahead(int n);
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns + real'(n) * period_ns);
  endfunction

  function automatic bit clock_near_half(int n);
    real now_ns;
    now_ns = $realtime;
    now_ns = now_ns + real'(n) * period_ns;
    return longint'(now_ns + 0.01) != longint'(now_ns - 0.01);
  endfunction

  // Step the PTP time and watch every output: nothing starts while the engines relocate, then traffic resumes.
  // With at_carry the step lands on the edge at which the low word of the time carries anyway.
  task automatic ptp_step(longint delta, bit at_carry = 0);
    longint step;
    longint ptp_before;
    longint resumed[4];
    int frames[4];
    int class0[4];
    keep_outputs_busy();
    wait_cycles(40);
    while (at_carry && (ptp_offset + clock_ns_ahead(1)) >> 32 == ptp_now >> 32) begin
      @(tick);
      keep_outputs_busy();
    end
    ptp_before = ptp_now;
    ptp_offset += delta;
    @(tick);
    step = ptp_step_edge;
    if (at_carry && !(ptp_now >> 32 == (ptp_before >> 32) + (delta >> 32) + 1 && ptp_now - ptp_before - delta < 64))
      fail($sformatf("PTP step of %0d ns went from %h to %h, not across a carry of the low word", delta, ptp_before,
                     ptp_now));
    for (int o = 0; o < 4; o++)
      class0[o] = model.frames_of_class[o][0];
    model.step_edge = step + 16;
    for (int o = 0; o < 4; o++) begin
      model.guard_closed_until[o] = step + resync_cycles() + 16;
      frames[o] = model.frames_out[o];
      resumed[o] = -1;
    end
    while (cycle < step + 3 * resync_cycles()) begin
      @(tick);
      keep_outputs_busy();
      for (int o = 0; o < 4; o++)
        if (model.frames_out[o] != frames[o]) begin
          frames[o] = model.frames_out[o];
          if (cycle + 1 >= step + 12 && cycle + 1 <= step + 64)
            fail($sformatf("output %0d: a frame started at edge %0d, %0d cycles after a PTP step of %0d ns", o,
                           cycle + 1, cycle + 1 - step, delta));
          if (cycle + 1 > step + 64 && resumed[o] < 0)
            resumed[o] = cycle + 1;
        end
    end
    for (int o = 0; o < 4; o++) begin
      if (resumed[o] < 0 || resumed[o] > step + resync_cycles() + 16)
        fail($sformatf("output %0d: no frame started within %0d cycles of a PTP step of %0d ns (first after %0d)", o,
                       resync_cycles() + 16, delta, resumed[o] - step));
      else if (resumed[o] - step > longest_resync)
        longest_resync = int'(resumed[o] - step);
    end
    $display("PTP step of %0d ns at edge %0d: outputs resume after %0d, %0d, %0d and %0d cycles", delta, step,
             resumed[0] - step, resumed[1] - step, resumed[2] - step, resumed[3] - step);

    // class 0 is open for more than half of the list, so it flows again as well
    for (int o = 0; o < 4; o++)
      if (model.frames_of_class[o][0] - class0[o] < 1)
        fail($sformatf("output %0d: %0d class-0 frames in %0d cycles after a PTP step of %0d ns", o,
                       model.frames_of_class[o][0] - class0[o], 3 * resync_cycles(), delta));
  endtask

  // The specification gives about 2.1 us for a relocation; we allow 10% more, in cycles
  function automatic int resync_cycles();
    return int'(2310.0 / period_ns);
  endfunction

  int longest_resync;

  // PTP steps back and forward, a jump too small to be a step, and a new T with lists running
  task automatic test_ptp();
    logic [31:0] list[];
    longint change;
    longint committed;
    int checked;
    longest_resync = 0;
    for (int p = 0; p < 4; p++)
      set_port(p, 8'h00, 16'd201);
    commit();
    // twelve entries, so that the engines relocate into every part of a long list
    list = new[12];
    foreach (list[e])
      list[e] = {(e % 3 == 2) ? gates_of(8'hFE) : 8'hFF, 24'(300 + 37 * e)};
    for (int o = 0; o < 4; o++)
      program_list(o, list, -3000, 7500, change);
    while (ptp_now < change + 8000) begin
      @(tick);
      keep_outputs_busy();
    end

    ptp_step(-5000);
    ptp_step(4321);
    ptp_step(-20);

    // steps that move the upper word of the time alone, then one to 9 us before a carry of the low
    // word, and one on the edge of that carry, where the upper word moves by two
    ptp_step(64'sd1 <<< 32);
    ptp_step(-(64'sd1 <<< 32));
    ptp_step((64'h1_0000_0000 - 9300 - (ptp_now & 64'hFFFF_FFFF)) & 64'hFFFF_FFFF);
    ptp_step(64'sd1 <<< 32, 1);

    // a step forward over the change time of a pending swap starts the new list in its place
    list = new[3];
    list[0] = {gates_of(8'hFE), 24'd900};
    list[1] = {8'hFF, 24'd1300};
    list[2] = {gates_of(8'hFE), 24'd400};
    program_list(1, list, -6000, 3000, change);
    ptp_step(change - ptp_now + 1700);
    read_expect(port_reg(1, LIST_STATUS), 32'h4, 32'h7, OKAY);
    read_expect(port_reg(1, OPER_LENGTH), 32'd3, 32'hFFFF_FFFF, OKAY);
    $display("FIGURE ptp_resync_max %0d", longest_resync);

    // a jump of 50 ns more than a cycle is no step: an idle output takes a cell at once
    stop_senders();
    wait_drained(1000);
    checked = model.latency_checked;
    ptp_offset += 50;
    wait_cycles(2);
    for (int o = 0; o < 4; o++)
      queue_frame((o + 3) % 4, o, 7, 50);
    wait_drained(400);
    if (model.latency_checked < checked + 4)
      fail($sformatf("latency checked on %0d cells after a small PTP jump, expected 4", model.latency_checked - checked));

    // a new T closes the guard bands for a while; afterwards an idle output takes a cell at once
    for (int p = 0; p < 4; p++)
      write_expect(port_reg(p, CELL_TIME), 32'd260, OKAY);
    for (int o = 0; o < 4; o++)
      model.guard_closed_until[o] = cycle + 400 + resync_cycles() + 16;
    commit();
    committed = cycle;
    for (int o = 0; o < 4; o++)
      model.guard_closed_until[o] = committed + resync_cycles() + 16;
    while (cycle < committed + resync_cycles() + 20) begin
      @(tick);
      keep_outputs_busy();
    end
    stop_senders();
    wait_drained(1000);
    checked = model.latency_checked;
    for (int o = 0; o < 4; o++)
      queue_frame((o + 1) % 4, o, 7, 100);
    wait_drained(400);
    if (model.latency_checked < checked + 4)
      fail($sformatf("latency checked on %0d cells after a new T, expected 4", model.latency_checked - checked));
    express_step_case(4321);
    express_step_case(-5000);
    for (int o = 0; o < 4; o++)
      relocate_opening_case(o);
    check_counters();
  endtask

  // Edges of the first PTP sample at or past an opening and of word 0 of the cell at its output. near
  // is set when a sample fell 1 ns before the opening.
  task automatic wait_opening(jxbar_cell c, longint opening, output longint sample_edge, output longint word_edge,
                              output bit near);
    sample_edge = -1;
    word_edge = -1;
    near = 0;
    if (ptp_now >= opening)
      fail($sformatf("bench: PTP %0d is already past the opening at %0d", ptp_now, opening));
    for (int n = 0; n < 2000 && word_edge < 0; n++) begin
      @(tick);
      if (ptp_now == opening - 1)
        near = 1;
      if (sample_edge < 0 && ptp_now >= opening)
        sample_edge = cycle + 1;
      if (header_at(c.dest, c) >= 0)
        word_edge = transfers[c.dest][header_at(c.dest, c)].at_edge;
    end
    if (word_edge < 0)
      fail($sformatf("output %0d: %s did not leave within 2000 cycles", c.dest, c.describe()));
  endtask

  // Class 4 opens at entry 1 of a new list on output o, with one cell from port o + 2 waiting for
  // it. The delay from the first PTP sample past the opening to word 0 is taken at a plain swap, at an
  // opening that is entry 0 of the next list, and again after a PTP step that leaves the engine 1.1 us
  // before the change time, so that it places the new list by the change time itself. A sample 1 ns
  // before the opening shows a list placed 1 ns early. The interface bounds the delay to 8 edges.
  task automatic relocate_opening_case(int o);
    logic [31:0] list[];
    logic [31:0] next_list[];
    longint change;
    longint opening;
    longint sample_edge;
    longint word_edge;
    longint plain;
    longint step;
    longint base;
    bit near;
    int n;
    jxbar_cell c;
    int src;
    src = (o + 2) % 4;
    list = new[3];
    list[0] = {gates_of(8'hEF), 24'd300};
    list[1] = {8'hFF, 24'd1000};
    list[2] = {gates_of(8'hEF), 24'd700};

    // plain swap
    program_list(o, list, -4000, 2000, change);
    opening = change + 300;
    while (ptp_now < change + 60)
      @(tick);
    start_record();
    queue_frame(src, o, 4, 50);
    c = sendq[src][stream_of(o, 4)][0];
    wait_opening(c, opening, sample_edge, word_edge, near);
    plain = word_edge - sample_edge;
    if (plain < 1 || plain > 8)
      fail($sformatf("output %0d: class 4 opened at PTP %0d, word 0 at the MAC %0d edges after the first %s, bound 8", o,
                     opening, plain, "sample past it"));
    else
      $display("output %0d: class 4 opened by a swap: word 0 %0d cycles after the first PTP sample past the opening", o,
               plain);
    wait_drained(400);

    // entry 0 of the next list opens class 4 inside the old list's closed entry 2
    next_list = new[2];
    next_list[0] = {8'hFF, 24'd1000};
    next_list[1] = {gates_of(8'hEF), 24'd1000};
    base = change + ((ptp_now + 4000 - change) / 2000 + 1) * 2000 + 1600;
    program_list(o, next_list, base, 2000, change);
    opening = change;
    while (ptp_now < opening - 250)
      @(tick);
    start_record();
    queue_frame(src, o, 4, 50);
    c = sendq[src][stream_of(o, 4)][0];
    wait_opening(c, opening, sample_edge, word_edge, near);
    if (word_edge - sample_edge < 1 || word_edge - sample_edge > 8)
      fail($sformatf("output %0d: class 4 opened by entry 0 of a new list at PTP %0d, word 0 at the MAC %0d edges after the first sample past it, bound 8",
                     o, opening, word_edge - sample_edge));
    else
      $display("output %0d: class 4 opened by entry 0 of a new list: word 0 %0d cycles after the first PTP sample past the opening",
               o, word_edge - sample_edge);
    wait_drained(400);

    // the same list reached by a relocation, with a sample 1 ns before the opening about 196 cycles on
    program_list(o, list, -20000, 2000, change);
    opening = change + 300;
    n = 197;
    while (clock_near_half(n))
      n++;
    ptp_offset = opening - 1 - clock_ns_ahead(n);
    @(tick);
    step = ptp_step_edge;
    model.step_edge = step + 16;
    for (int o = 0; o < 4; o++)
      model.guard_closed_until[o] = step + resync_cycles() + 16;
    if (step != cycle + 1 || change - ptp_now < 600 || change - ptp_now > 1900)
      fail($sformatf("bench: PTP step to %0d, %0d ns before the change time", ptp_now, change - ptp_now));
    wait_cycles(10);
    start_record();
    queue_frame(src, o, 4, 50);
    c = sendq[src][stream_of(o, 4)][0];
    wait_opening(c, opening, sample_edge, word_edge, near);
    if (!near)
      fail($sformatf("bench: no PTP sample fell 1 ns before the opening at %0d", opening));
    else if (word_edge - sample_edge != plain)
      fail($sformatf("output %0d: after a PTP step into a pending swap, class 4 opened at PTP %0d with word 0 %0d cycles after the first sample past it, %0d after a plain swap",
                     o, opening, word_edge - sample_edge, plain));
    else
      $display("output %0d: class 4 opened %0d cycles after a PTP step into a pending swap: word 0 %0d cycles after the first PTP sample past the opening",
               o, sample_edge - step, word_edge - sample_edge);
    record_on = 0;
    wait_drained(400);
  endtask

  // An express frame of class 7, which every entry of output 0's list opens, runs towards output 0
  // when PTP steps. Its next cell must wait while the engine resyncs, and the frame leaves whole.
  task automatic express_step_case(longint delta);
    logic [31:0] overrun;
    logic [31:0] value;
    longint step;
    longint gap;
    int cuts;
    int aborts;
    jxbar_cell frame[$];
    read_value(port_reg(0, GATE_OVERRUN), overrun);
    cuts = model.cuts[0];
    start_record();
    queue_frame(1, 0, 7, 1500);
    frame = sendq[1][stream_of(0, 7)];
    while (header_at(0, frame[4]) < 0)
      @(tick);
    ptp_offset += delta;
    @(tick);
    step = ptp_step_edge;
    model.step_edge = step + 16;
    for (int o = 0; o < 4; o++)
      model.guard_closed_until[o] = step + resync_cycles() + 16;
    wait_drained(resync_cycles() + 1000);
    aborts = 0;
    foreach (transfers[0][n])
      if (transfers[0][n].abort === 1'b1)
        aborts++;
    foreach (frame[j])
      if (header_at(0, frame[j]) < 0)
        aborts++;
    gap = 0;
    for (int j = 1; j < frame.size(); j++)
      if (header_at(0, frame[j]) > 0 && header_at(0, frame[j - 1]) >= 0)
        if (transfers[0][header_at(0, frame[j])].at_edge - transfers[0][header_at(0, frame[j - 1])].at_edge > gap)
          gap = transfers[0][header_at(0, frame[j])].at_edge - transfers[0][header_at(0, frame[j - 1])].at_edge;
    if (aborts > 0 || model.cuts[0] != cuts)
      fail($sformatf("output 0: the express frame across a PTP step of %0d ns lost cells or got an abort word", delta));
    else if (gap < 16 + 64)
      fail($sformatf("output 0: no cell of the express frame waited across the PTP step of %0d ns (longest gap %0d cycles)",
                     delta, gap));
    else
      $display("express frame across a PTP step of %0d ns: whole, its next cell waited %0d cycles", delta, gap - 16);
    read_value(port_reg(0, GATE_OVERRUN), value);
    if (value[15:0] != overrun[15:0])
      fail($sformatf("output 0: GATE_OVERRUN went from %0d to %0d across the PTP step", overrun[15:0], value[15:0]));
    record_on = 0;
  endtask

  // First edge whose PTP sample is at or past t, from the recent edges, or -1 if none is yet
  function automatic longint edge_at_or_past(longint t);
    longint e;
    e = cycle + 1;
    if (model.edge_ptp[e % 8192] < t)
      return -1;
    while (e > cycle - 8000 && e > 1 && model.edge_ptp[(e - 1) % 8192] >= t)
      e--;
    return e;
  endfunction

  // Whole cells of T before `close` as seen from PTP time t, less the one cell that a deep fit may
  // be short
  function automatic longint deep_fit_floor(longint close, longint t, longint cell_time);
    if (close <= t)
      return -1;
    return (close - t) / cell_time - 1;
  endfunction

  // Edges that word 0 of a cell for an idle output may wait for ready at the MAC's line rate
  function automatic int ready_wait(int o);
    if (ready_mode[o] != 2)
      return 0;
    return $rtoi((real'(ready_word_ps[o]) / 1000.0 + period_ns - 0.001) / period_ns) - 1;
  endfunction

  // Throttle an output to its MAC's line rate, or let it take a word every cycle
  function automatic void mac_rate(int o, int word_ps);
    ready_mode[o] = (word_ps > 0) ? 2 : 0;
    ready_word_ps[o] = word_ps;
    ready_accumulator[o] = 0;
    model.ready_steady[o] = (word_ps == 0);
    model.ready_lag[o] = (word_ps > 0) ? ready_wait(o) : -1;
  endfunction

  // A list on output o that takes effect about 3 us from now; returns the change time
  task automatic run_list(int o, logic [31:0] entries[], longint cycle_time, output longint change);
    program_list(o, entries, -3000, cycle_time, change);
    while (ptp_now < change + 100)
      @(tick);
  endtask

  // Start of the first cycle of a running list whose offset `offset` still lies `margin` ns ahead
  function automatic longint cycle_ahead(longint change, longint cycle_time, longint offset, longint margin);
    longint start;
    start = change;
    while (start + offset < ptp_now + margin)
      start += cycle_time;
    return start;
  endfunction

  // A frame that never started is let out under a list that opens every class
  task automatic open_all(int o);
    logic [31:0] list[];
    longint change;
    list = new[1];
    list[0] = {8'hFF, 24'd1000};
    run_list(o, list, 1000, change);
    wait_drained(6000);
  endtask

  // A frame of `length` bytes of class cls from port src towards output o. Its class is open from
  // `opening` (or already when the frame comes) to `close`, and again from `reopen` for long enough.
  // The cells go back to back, or the second one `delay` cycles after the first has gone. The frame
  // must start by the first PTP time at which a fit one cell short of exact holds it ((k + 2) * T
  // while its second cell is not queued, k * T after), within the interface's 8 edges and the wait
  // for ready, and otherwise within as many edges of `reopen`. It never starts with less than
  // (k + 2) * T while its second cell is not queued. The model checks every cell against the real
  // close. A frame that never starts is let out under a list that opens every class, and the case's
  // list is put back.
  task automatic deep_fit_case(string label, int o, int src, int cls, int length, longint opening, longint close,
                               longint reopen, int delay, logic [31:0] entries[], longint cycle_time,
                               inout longint change);
    jxbar_cell frame[$];
    longint cell_time;
    longint cycle_ns;
    longint lead_ns;
    longint t_head;
    longint t_second;
    longint t_start;
    longint must;
    longint must_edge;
    longint word_edge;
    longint word_ptp;
    int n;
    int k;
    int need;
    int at;
    int bound;
    int aborts;
    string why;
    n = cells_of(length);
    k = n;
    cell_time = longint'(model.cell_time[o]);
    cycle_ns = longint'(period_ns + 0.999);
    bound = 8 + ready_wait(o);
    lead_ns = longint'(real'(13 + ready_wait(o)) * period_ns) + 1;
    for (int j = 0; j < n; j++)
      frame.push_back(make_cell(src, o, cls, express_for(o, cls), j == 0, j == n - 1, length - 60 * j));
    start_record();
    push_cell(frame[0]);
    if (delay > 0) begin
      while (frame[0].in_edge == 0)
        @(tick);
      wait_cycles(delay);
    end
    for (int j = 1; j < n; j++)
      push_cell(frame[j]);
    while (header_at(o, frame[0]) < 0 && ptp_now < reopen + 3000)
      @(tick);

    // the first time the frame must go: at its head with the gate open, then once its second cell
    // is queued, else at the reopening
    t_head = frame[0].in_ptp + 3 * cycle_ns;
    t_second = (n > 1 && frame[1].in_edge > 0) ? frame[1].in_ptp + 3 * cycle_ns : 64'h3FFF_FFFF_FFFF_FFFF;
    if (n == 1)
      t_second = t_head;
    t_start = (t_head > opening) ? t_head : opening;
    need = (t_start < t_second && k >= 2) ? k + 2 : k;
    must = -1;
    if (deep_fit_floor(close, t_start, cell_time) >= need)
      must = t_start;
    else if (t_second > t_start && deep_fit_floor(close, t_second, cell_time) >= k)
      must = t_second;
    why = (must < 0) ? "its class reopens" : (must == t_second) ? "its second cell is queued" : "it is at its queue's head";
    if (must < 0)
      must = reopen;
    must_edge = edge_at_or_past(must);

    at = header_at(o, frame[0]);
    if (at < 0) begin
      fail($sformatf("%s: output %0d: a %0d-cell frame of class %0d did not start by PTP %0d, %0d ns after its class reopened (close at %0d, T %0d)",
                     label, o, n, cls, ptp_now, ptp_now - reopen, close, cell_time));
      open_all(o);
      if (entries.size() > 0)
        run_list(o, entries, cycle_time, change);
      return;
    end
    word_edge = transfers[o][at].at_edge;
    word_ptp = transfers[o][at].ptp;
    if (word_ptp < opening)
      fail($sformatf("%s: output %0d: a %0d-cell frame of class %0d started at PTP %0d, before its class opens at %0d",
                     label, o, n, cls, word_ptp, opening));
    if (k >= 2 && n > 1 && (frame[1].in_edge == 0 || frame[1].in_edge >= word_edge - 4) &&
        close - (word_ptp - lead_ns) < longint'(k + 2) * cell_time && word_ptp < close)
      fail($sformatf("%s: output %0d: a %0d-cell frame started at PTP %0d with its second cell not queued and %0d ns to its close, (k + 2) * T is %0d",
                     label, o, n, word_ptp, close - word_ptp, longint'(k + 2) * cell_time));
    if (must_edge >= 0 && word_edge > must_edge + bound)
      fail($sformatf("%s: output %0d: a %0d-cell frame of class %0d (k %0d, T %0d) fits from PTP %0d, when %s, with %0d ns to its close at %0d, but its word 0 reached the MAC %0d edges later, at PTP %0d (bound %0d edges)",
                     label, o, n, cls, k, cell_time, must, why, close - must, close, word_edge - must_edge, word_ptp,
                     bound));
    else if (must_edge < 0)
      $display("%s: output %0d: %0d-cell frame of class %0d due from PTP %0d when %s, word 0 at the MAC before that, at PTP %0d",
               label, o, n, cls, must, why, word_ptp);
    else
      $display("%s: output %0d: %0d-cell frame of class %0d due from PTP %0d when %s, word 0 at the MAC %0d edges after that",
               label, o, n, cls, must, why, word_edge - must_edge);
    wait_drained(n * 80 + 400);
    aborts = 0;
    foreach (transfers[o][j])
      if (transfers[o][j].abort === 1'b1)
        aborts++;
    foreach (frame[j])
      if (header_at(o, frame[j]) < 0)
        aborts++;
    if (aborts > 0)
      fail($sformatf("%s: output %0d: the %0d-cell frame lost cells or got an abort word", label, o, n));
  endtask

  // a, b: frames that fit only beyond the next entry, at 2.5 Gb/s on output 1 and at 1 Gb/s on output 2
  task automatic deep_entries_cases();
    logic [31:0] list[];
    longint change;
    longint start;

    // ten entries of 1 us open class 4, and a closed entry of 2 us; T is 291 ns
    mac_rate(1, 12800);
    list = new[11];
    for (int e = 0; e < 10; e++)
      list[e] = {gates_of(8'hFF ^ 8'(1 << (e % 4))), 24'd1000};
    list[10] = {gates_of(8'hEF), 24'd2000};
    run_list(1, list, 12000, change);

    // queued while the class is closed: it goes at the opening
    start = cycle_ahead(change, 12000, 10200, 200);
    while (ptp_now < start + 10200)
      @(tick);
    deep_fit_case("lookahead a1", 1, 2, 4, 1500, start + 12000, start + 22000, start + 24000, 0, list, 12000, change);

    // 8.3 us before the close, which is 28.5 cells of T
    start = cycle_ahead(change, 12000, 1700, 100);
    while (ptp_now < start + 1700)
      @(tick);
    deep_fit_case("lookahead a2", 1, 2, 4, 1500, start, start + 10000, start + 12000, 0, list, 12000, change);

    // 7.7 us before the close with the second cell 300 cycles late: (k + 2) * T misses, and then
    // k * T does, so it waits for the next opening
    start = cycle_ahead(change, 12000, 2300, 100);
    while (ptp_now < start + 2300)
      @(tick);
    deep_fit_case("lookahead a3", 1, 2, 4, 1500, start, start + 10000, start + 12000, 300, list, 12000, change);

    // 7.6 us before the close: k * T fits once the second cell is queued, but a deep fit may be a cell
    // short, so either this window or the next is right
    start = cycle_ahead(change, 12000, 2400, 100);
    while (ptp_now < start + 2400)
      @(tick);
    deep_fit_case("lookahead a4", 1, 2, 4, 1500, start, start + 10000, start + 12000, 0, list, 12000, change);

    // at 1 Gb/s (T 598 ns) the 25-cell frame needs 17 entries of 1 us, and a 14-cell frame ten
    mac_rate(2, 32000);
    list = new[18];
    for (int e = 0; e < 17; e++)
      list[e] = {gates_of(8'hFF ^ 8'(1 << (e % 4))), 24'd1000};
    list[17] = {gates_of(8'hEF), 24'd3000};
    run_list(2, list, 20000, change);
    start = cycle_ahead(change, 20000, 17500, 200);
    while (ptp_now < start + 17500)
      @(tick);
    deep_fit_case("lookahead b1", 2, 3, 4, 1500, start + 20000, start + 37000, start + 40000, 0, list, 20000, change);

    list = new[11];
    for (int e = 0; e < 10; e++)
      list[e] = {gates_of(8'hFF ^ 8'(1 << (e % 4))), 24'd1000};
    list[10] = {gates_of(8'hEF), 24'd3000};
    run_list(2, list, 13000, change);
    start = cycle_ahead(change, 13000, 10500, 200);
    while (ptp_now < start + 10500)
      @(tick);
    deep_fit_case("lookahead b2", 2, 3, 4, 840, start + 13000, start + 23000, start + 26000, 0, list, 13000, change);
    mac_rate(1, 0);
    mac_rate(2, 0);
  endtask

  // c: on output 3 (T 291 ns, class 4 preemptable) class 4 is open for 17 entries of 1 us after a
  // closed entry of 2 us. The walk that starts as the closed entry begins stops at 63 cells of T,
  // inside entry 16, so the close lies one entry past its horizon. A 35-cell frame starts at the
  // opening on the walk's bound, another 11.5 us before the close once a later walk has found it, and
  // a 20-cell frame 3 us before the close waits for the next opening.
  task automatic horizon_case();
    logic [31:0] list[];
    longint change;
    longint start;
    mac_rate(3, 12800);
    list = new[18];
    for (int e = 0; e < 17; e++)
      list[e] = {gates_of(8'hFF ^ 8'(1 << (e % 4))), 24'd1000};
    list[17] = {gates_of(8'hEF), 24'd2000};
    run_list(3, list, 19000, change);
    start = cycle_ahead(change, 19000, 17500, 200);
    while (ptp_now < start + 17500)
      @(tick);
    start += 19000;
    deep_fit_case("lookahead c1", 3, 1, 4, 2047, start, start + 17000, start + 19000, 0, list, 19000, change);
    start = cycle_ahead(change, 19000, 5500, 100);
    while (ptp_now < start + 5500)
      @(tick);
    deep_fit_case("lookahead c2", 3, 1, 4, 2047, start, start + 17000, start + 19000, 0, list, 19000, change);
    start = cycle_ahead(change, 19000, 14000, 100);
    while (ptp_now < start + 14000)
      @(tick);
    deep_fit_case("lookahead c3", 3, 1, 4, 1200, start, start + 17000, start + 19000, 0, list, 19000, change);
    mac_rate(3, 0);
  endtask

  // d: class 6 on output 0 (T 291 ns) is open in the last entries of the cycle and the first three of
  // the next. The cycle's end first cuts the last entry, then the last entry holds until it.
  task automatic cycle_end_case();
    logic [31:0] list[];
    longint change;
    longint start;
    mac_rate(0, 12800);
    list = new[8];
    for (int e = 0; e < 8; e++)
      list[e] = {(e == 3) ? gates_of(8'hBF) : gates_of(8'hFF ^ 8'(1 << (e % 4))), 24'((e == 3) ? 2000 : 1000)};
    run_list(0, list, 8500, change);
    start = cycle_ahead(change, 8500, 3500, 200);
    while (ptp_now < start + 3500)
      @(tick);
    deep_fit_case("lookahead d1", 0, 2, 6, 1200, start + 5000, start + 11500, start + 13500, 0, list, 8500, change);

    list = new[6];
    for (int e = 0; e < 6; e++)
      list[e] = {(e == 3) ? gates_of(8'hBF) : gates_of(8'hFF ^ 8'(1 << (e % 4))),
                 24'((e == 3) ? 1000 : (e == 5) ? 500 : 1000)};
    run_list(0, list, 9000, change);
    start = cycle_ahead(change, 9000, 3500, 200);
    while (ptp_now < start + 3500)
      @(tick);
    deep_fit_case("lookahead d2", 0, 2, 6, 1500, start + 4000, start + 12000, start + 13000, 0, list, 9000, change);
    mac_rate(0, 0);
  endtask

  // e: output 1 (T 291 ns) runs a list that opens class 4 in every entry, and a swap about 13 us ahead
  // puts a list in service whose entry 0 closes it for 2 us. A 25-cell frame 9.5 us before the
  // change time starts at once, one 3 us before it waits for the new list's entry 1. Then the same
  // across a cycle time extension.
  task automatic swap_close_case();
    logic [31:0] list[];
    logic [31:0] none[];
    longint change;
    longint start;
    mac_rate(1, 12800);
    list = new[4];
    for (int e = 0; e < 4; e++)
      list[e] = {gates_of(8'hFF ^ 8'(1 << e)), 24'd1000};
    run_list(1, list, 4000, change);
    while (ptp_now < change + 3000)
      @(tick);
    list = new[2];
    list[0] = {gates_of(8'hEF), 24'd2000};
    list[1] = {8'hFF, 24'd10000};
    program_list(1, list, next_base(13000, 1000), 12000, change);
    while (ptp_now < change - 9500)
      @(tick);
    deep_fit_case("lookahead e1", 1, 3, 4, 1500, ptp_now, change, change + 2000, 0, none, 12000, change);
    if (ptp_now >= change - 3000) begin
      fail($sformatf("lookahead e2: output 1: not run, the frame of e1 kept the output until PTP %0d, and the case starts 3 us before the change time at %0d",
                     ptp_now, change));
    end else begin
      while (ptp_now < change - 3000)
        @(tick);
      deep_fit_case("lookahead e2", 1, 3, 4, 1500, ptp_now, change, change + 2000, 0, none, 12000, change);
    end

    // e3: a list with an extension of 1.5 us, whose entry 0 closes class 4 for 1 us, and a swap 700 ns
    // into one of its cycles. That cycle is not started, entry 1 holds until the change time, and the
    // new list keeps class 4 open for 6 us more, 9.7 us in all.
    list = new[2];
    list[0] = {gates_of(8'hEF), 24'd1000};
    list[1] = {8'hFF, 24'd3000};
    program_list(1, list, -3000, 4000, change, 1500);
    while (ptp_now < change + 100)
      @(tick);
    start = cycle_ahead(change, 4000, 0, 9000);
    list = new[2];
    list[0] = {8'hFF, 24'd6000};
    list[1] = {gates_of(8'hEF), 24'd2000};
    program_list(1, list, start + 700, 8000, change);
    if (change != start + 700)
      fail($sformatf("bench: change time %0d, expected %0d", change, start + 700));
    while (ptp_now < start - 3500)
      @(tick);
    deep_fit_case("lookahead e3", 1, 3, 4, 1500, start - 3000, start + 6700, start + 8700, 0, none, 8000, change);
    mac_rate(1, 0);
  endtask

  // g: output 0 (T 291 ns) runs 128 entries of 64 ns, class 4 closed only in the last, class 2 in the
  // last and the first, class 6 open in all. Two entries never hold a cell, so every class 4 or class 2
  // frame needs the deep fit, which is known within 685 cycles of the entry that opens the class
  // becoming the next entry. Class 2 opens one entry after class 4, so the walk for class 4 follows it.
  // After a PTP step into entry 2 the class 6 frame shows the fits back within the relocation bound,
  // and the class 4 frame starts within 685 cycles more. Each bound adds the 8 edges of latency and
  // the 32 cycles of the other 2-cell frame ahead of it.
  task automatic step_deep_case();
    logic [31:0] list[];
    longint change;
    longint start;
    longint step;
    longint next_edge[2];
    longint word_edge[2];
    longint deep_edge;
    longint fits_edge;
    int at;
    int classes[2];
    jxbar_cell deep[2];
    jxbar_cell open;
    list = new[128];
    foreach (list[e])
      list[e] = {(e == 127) ? gates_of(8'hEB) : (e == 0) ? gates_of(8'hFB) : 8'hFF, 24'd64};
    run_list(0, list, 8192, change);

    // steady state
    classes = '{4, 2};
    start = cycle_ahead(change, 8192, 100, 300);
    while (ptp_now < start + 100)
      @(tick);
    start_record();
    for (int f = 0; f < 2; f++) begin
      deep[f] = make_cell(2 + f, 0, classes[f], express_for(0, classes[f]), 1, 0, 120);
      push_cell(deep[f]);
      push_cell(make_cell(2 + f, 0, classes[f], express_for(0, classes[f]), 0, 1, 60));
      next_edge[f] = edge_at_or_past(start - 64 + 64 * f);
    end
    while ((header_at(0, deep[0]) < 0 || header_at(0, deep[1]) < 0) && cycle < next_edge[1] + 685 + 2000)
      @(tick);
    for (int f = 0; f < 2; f++) begin
      at = header_at(0, deep[f]);
      word_edge[f] = (at < 0) ? -1 : transfers[0][at].at_edge;
      if (at < 0 || word_edge[f] > next_edge[f] + 685 + 8 + 32)
        fail($sformatf("lookahead g0: output 0: a 2-cell frame of class %0d, open for %0d entries of 64 ns from PTP %0d, %s, bound 685, 8 for the latency and 32 for the other frame",
                       classes[f], 127 - f, start + 64 * f, (at < 0) ? "did not start" :
                       $sformatf("reached the MAC %0d edges after the entry that opens it became the next entry",
                                 word_edge[f] - next_edge[f])));
      else
        $display("lookahead g0: output 0: 2-cell frame of class %0d under 64 ns entries at the MAC %0d edges after the entry that opens it became the next entry",
                 classes[f], word_edge[f] - next_edge[f]);
    end
    if (word_edge[0] < 0 || word_edge[1] < 0)
      open_all(0);
    wait_drained(1000);
    if (word_edge[0] < 0 || word_edge[1] < 0)
      run_list(0, list, 8192, change);

    // a step back into entry 2 of an earlier cycle, with both frames sent at the step
    start = cycle_ahead(change, 8192, 0, 300) - 2 * 8192;
    ptp_offset = start + 130 - clock_ns_ahead(1);
    @(tick);
    step = ptp_step_edge;
    model.step_edge = step + 16;
    for (int p = 0; p < 4; p++)
      model.guard_closed_until[p] = step + resync_cycles() + 16;
    if (step != cycle + 1 || ptp_now < start + 120 || ptp_now > start + 140)
      fail($sformatf("bench: PTP step to %0d, expected %0d", ptp_now, start + 130));
    start_record();
    open = make_cell(3, 0, 6, express_for(0, 6), 1, 1, 50);
    deep[0] = make_cell(2, 0, 4, express_for(0, 4), 1, 0, 120);
    push_cell(open);
    push_cell(deep[0]);
    push_cell(make_cell(2, 0, 4, express_for(0, 4), 0, 1, 60));
    while (header_at(0, deep[0]) < 0 && cycle < step + resync_cycles() + 685 + 2000)
      @(tick);
    fits_edge = (header_at(0, open) < 0) ? -1 : transfers[0][header_at(0, open)].at_edge;
    deep_edge = (header_at(0, deep[0]) < 0) ? -1 : transfers[0][header_at(0, deep[0])].at_edge;
    if (fits_edge < 0 || fits_edge > step + resync_cycles() + 16)
      fail($sformatf("lookahead g1: output 0: after a PTP step a frame of class 6, open in every entry, %s, the relocation bound is %0d",
                     (fits_edge < 0) ? "did not start" : $sformatf("started %0d edges after the step", fits_edge - step),
                     resync_cycles() + 16));
    if (deep_edge < 0 || deep_edge > step + resync_cycles() + 685 + 8 + 16)
      fail($sformatf("lookahead g1: output 0: after a PTP step into entry 2 of 128 entries of 64 ns, a 2-cell frame of class 4 %s, bound %0d (relocation %0d, walk 685, latency 8, the class 6 cell 16)",
                     (deep_edge < 0) ? "did not start" : $sformatf("started %0d edges after the step", deep_edge - step),
                     resync_cycles() + 685 + 8 + 16, resync_cycles()));
    else
      $display("lookahead g1: output 0: after a PTP step the class 6 frame started after %0d edges, the class 4 frame that needs the deep fit after %0d",
               fits_edge - step, deep_edge - step);
    if (deep_edge < 0)
      open_all(0);
    wait_drained(1000);
  endtask

  // h: output 3 runs a list of 10 us from base time B, with class 4 closed for its first 3 us. A step
  // back to 100 ns into the cycle that starts at B - 50 us must place the list there: a waiting cell
  // of class 4 leaves at the opening, B - 47 us, and one that comes just before the next close waits
  // for the opening after it.
  task automatic before_base_case();
    logic [31:0] list[];
    longint change;
    longint start;
    longint step;
    longint sample_edge;
    longint word_edge;
    bit near;
    jxbar_cell c;
    list = new[2];
    list[0] = {gates_of(8'hEF), 24'd3000};
    list[1] = {8'hFF, 24'd7000};
    program_list(3, list, next_base(4000, 1000), 10000, change);
    while (ptp_now < change + 500)
      @(tick);
    start = model.gate[3].oper_base - 50000;
    ptp_offset = start + 100 - clock_ns_ahead(1);
    @(tick);
    step = ptp_step_edge;
    model.step_edge = step + 16;
    for (int p = 0; p < 4; p++)
      model.guard_closed_until[p] = step + resync_cycles() + 16;
    if (ptp_now >= model.gate[3].oper_base)
      fail($sformatf("bench: PTP step to %0d is not before the base time %0d", ptp_now, model.gate[3].oper_base));
    start_record();
    queue_frame(1, 3, 4, 50);
    c = sendq[1][stream_of(3, 4)][0];
    wait_opening(c, start + 3000, sample_edge, word_edge, near);
    if (sample_edge < 0 || word_edge < sample_edge || word_edge > sample_edge + 8)
      fail($sformatf("lookahead h: output 3: after a PTP step to %0d ns before the base time, class 4 opens at PTP %0d, but word 0 of a waiting cell reached the MAC %s",
                     model.gate[3].oper_base - start - 100, start + 3000,
                     (sample_edge < 0 || word_edge < sample_edge) ? "before it" :
                     $sformatf("%0d edges after the first sample past it, bound 8", word_edge - sample_edge)));
    else
      $display("lookahead h: output 3: before the base time class 4 opened on time, word 0 %0d edges after the first PTP sample past it",
               word_edge - sample_edge);
    wait_drained(400);

    while (ptp_now < start + 9800)
      @(tick);
    start_record();
    queue_frame(1, 3, 4, 50);
    c = sendq[1][stream_of(3, 4)][0];
    wait_opening(c, start + 13000, sample_edge, word_edge, near);
    if (sample_edge < 0 || word_edge < sample_edge || word_edge > sample_edge + 8)
      fail($sformatf("lookahead h: output 3: before the base time class 4 closes at PTP %0d and opens at %0d, but a cell that came at %0d reached the MAC %s",
                     start + 10000, start + 13000, c.in_ptp,
                     (sample_edge < 0 || word_edge < sample_edge) ? "before the opening" :
                     $sformatf("%0d edges after the first sample past the opening, bound 8", word_edge - sample_edge)));
    else
      $display("lookahead h: output 3: before the base time class 4 closed and opened again on time");
    wait_drained(400);
  endtask

  // Deep look-ahead: fits beyond the next entry, the horizon, the cycle's end, swaps, steps, openings
  task automatic test_lookahead();
    if (watchdog_cycles != 0 && watchdog_cycles < 150000)
      watchdog_cycles = 150000;
    set_port(0, 8'h00, 16'd291);
    set_port(1, 8'h00, 16'd291);
    set_port(2, 8'h00, 16'd598);
    set_port(3, preempt_of(8'h10), 16'd291);
    commit();
    deep_entries_cases();
    horizon_case();
    cycle_end_case();
    swap_close_case();

    // f: CONFIG_CHANGE under a running express frame, class 4 kept open by both lists
    set_port(3, 8'h00, 16'd291);
    commit();
    lookahead_swap_case("lookahead f1", 100, 1300);
    lookahead_swap_case("lookahead f2", 3000, 1300);
    lookahead_swap_case("lookahead f3", 100, 4000);

    step_deep_case();
    before_base_case();

    // i: the delay from a gate opening to word 0
    relocate_opening_case(0);
    check_counters();
  endtask

  // Cycle time past the 24 bits of an entry's interval (2^24 ns is 16.8 ms)
  localparam longint FAR_CYCLE = 64'd16777216;

  // a: class 6 opens on output o for 800 ns, less than three cells of T, and later for 1,050 ns. A
  // waiting cell has 2 whole cells before the close at the first opening and a waiting 2-cell frame 3
  // at the second. Both fit in the current entry, so word 0 reaches the MAC within 8 edges of the
  // first PTP sample past the opening.
  task automatic window_fit_case(int o);
    logic [31:0] list[];
    longint change;
    longint start;
    longint opening[2];
    longint sample_edge;
    longint word_edge;
    bit near;
    int src;
    jxbar_cell c;
    src = (o + 2) % 4;
    list = new[4];
    list[0] = {gates_of(8'hBF), 24'd1500};
    list[1] = {8'hFF, 24'd800};
    list[2] = {gates_of(8'hBF), 24'd1500};
    list[3] = {8'hFF, 24'd1050};
    run_list(o, list, 4850, change);
    start = cycle_ahead(change, 4850, 200, 300);
    opening = '{start + 1500, start + 3800};
    for (int n = 0; n < 2; n++) begin
      while (ptp_now < opening[n] - 1200)
        @(tick);
      start_record();
      queue_frame(src, o, 6, (n == 0) ? 50 : 110);
      c = sendq[src][stream_of(o, 6)][0];
      wait_opening(c, opening[n], sample_edge, word_edge, near);
      if (word_edge < 0) begin
        open_all(o);
        run_list(o, list, 4850, change);
        return;
      end
      if (word_edge < sample_edge || word_edge > sample_edge + 8)
        fail($sformatf("fits a: output %0d: class 6 opened at PTP %0d for %0d ns (T %0d), but word 0 of a waiting %0d-cell frame reached the MAC %0d edges after the first sample past it, bound 8",
                       o, opening[n], (n == 0) ? 800 : 1050, model.cell_time[o], n + 1, word_edge - sample_edge));
      else
        $display("fits a: output %0d: %0d-cell frame at an opening of %0d ns: word 0 %0d edges after the first PTP sample past it",
                 o, n + 1, (n == 0) ? 800 : 1050, word_edge - sample_edge);
      wait_drained(400);
    end
  endtask

  // b: output o runs a list that opens every class, and a swap about 12 us ahead puts a list in
  // service whose cycle time exceeds 2^24 ns by 5,900 ns. Its entries 0 and 1 keep class 4 open for
  // 6 us, entry 2 closes it for 3 us. A 35-cell frame 4 us before the change time misses that close
  // by about 3 us and waits for entry 3.
  task automatic far_cycle_walk_case(int o);
    logic [31:0] list[];
    logic [31:0] none[];
    longint change;
    list = new[1];
    list[0] = {8'hFF, 24'd1000};
    run_list(o, list, 1000, change);
    list = new[4];
    list[0] = {8'hFF, 24'd3000};
    list[1] = {8'hFF, 24'd3000};
    list[2] = {gates_of(8'hEF), 24'd3000};
    list[3] = {8'hFF, 24'd20000};
    program_list(o, list, next_base(12000, 1000), FAR_CYCLE + 5900, change);
    while (ptp_now < change - 4000)
      @(tick);
    deep_fit_case("fits b", o, (o + 2) % 4, 4, 2047, ptp_now, change + 6000, change + 9000, 0, none,
                  FAR_CYCLE + 5900, change);
  endtask

  // c: output o runs a list that closes every class in entries of 64 ns, with a 10-cell frame of class
  // 4 waiting. A swap puts in service a list whose cycle time exceeds 2^24 ns and whose 11 entries of
  // 500 ns open class 4 before entry 11 closes it. No look-ahead can start before the swap, so the
  // frame needs the close that the copy of the new list finds. Entry 0 becomes the next entry at the
  // latest at the change time, and the read over 12 entries and C cells of T ends 5 N + C + 16 cycles
  // later. Word 0 reaches the MAC at most 8 edges after that.
  task automatic far_cycle_copy_case(int o);
    logic [31:0] list[];
    longint change;
    longint change_edge;
    longint word_edge;
    int bound;
    int at;
    jxbar_cell c;
    list = new[2];
    list[0] = {8'h00, 24'd64};
    list[1] = {8'h00, 24'd64};
    run_list(o, list, 128, change);
    list = new[13];
    for (int e = 0; e < 11; e++)
      list[e] = {8'hFF, 24'd500};
    list[11] = {gates_of(8'hEF), 24'd2000};
    list[12] = {8'hFF, 24'd10000};
    program_list(o, list, -4000, FAR_CYCLE + 600, change);
    start_record();
    queue_frame((o + 2) % 4, o, 4, 600);
    c = sendq[(o + 2) % 4][stream_of(o, 4)][0];
    bound = 5 * 12 + int'(5500 / longint'(model.cell_time[o])) + 16 + 8;
    while (ptp_now < change + 4000 && header_at(o, c) < 0)
      @(tick);
    change_edge = edge_at_or_past(change);
    at = header_at(o, c);
    word_edge = (at < 0) ? -1 : transfers[o][at].at_edge;
    if (at < 0 || transfers[o][at].ptp < change || word_edge > change_edge + bound)
      fail($sformatf("fits c: output %0d: a 10-cell frame of class 4 (T %0d), open for 5,500 ns from a swap at PTP %0d into a list of cycle time %0d, %s, bound %0d edges after the change time",
                     o, model.cell_time[o], change, FAR_CYCLE + 600,
                     (at < 0) ? "did not start" : $sformatf("reached the MAC at PTP %0d, %0d edges after the change time",
                                                            transfers[o][at].ptp, word_edge - change_edge), bound));
    else
      $display("fits c: output %0d: 10-cell frame after a swap into a list of cycle time %0d: word 0 %0d edges after the change time (bound %0d)",
               o, FAR_CYCLE + 600, word_edge - change_edge, bound);
    if (at < 0)
      open_all(o);
    wait_drained(1000);
  endtask

  // d: output o runs a list of 25.2 us whose entries 1 to 6 open class 4 for 4.2 us, less than a
  // 20-cell frame needs, and whose entry 0 alone closes class 2. A frame waits while CONFIG_CHANGE
  // is written in entry 1 for a swap 10 us ahead to a list that opens every class. The frame must not
  // start before the change time, which falls in the closed entry 7, and must start within 8 edges of
  // it.
  task automatic swap_pending_walk_case(int o);
    logic [31:0] list[];
    longint change;
    longint start;
    longint change_edge;
    longint word_edge;
    int at;
    jxbar_cell c;
    list = new[8];
    list[0] = {gates_of(8'hEB), 24'd1000};
    for (int e = 1; e < 7; e++)
      list[e] = {8'hFF, 24'd700};
    list[7] = {gates_of(8'hEF), 24'd20000};
    run_list(o, list, 25200, change);
    start = cycle_ahead(change, 25200, 0, 200);
    while (ptp_now < start + 100)
      @(tick);
    start_record();
    queue_frame((o + 2) % 4, o, 4, 1200);
    c = sendq[(o + 2) % 4][stream_of(o, 4)][0];
    while (ptp_now < start + 1200)
      @(tick);
    list = new[1];
    list[0] = {8'hFF, 24'd10000};
    program_list(o, list, start + 11200, 10000, change);
    while (ptp_now < change + 3000 && header_at(o, c) < 0)
      @(tick);
    change_edge = edge_at_or_past(change);
    at = header_at(o, c);
    word_edge = (at < 0) ? -1 : transfers[o][at].at_edge;
    if (at < 0 || transfers[o][at].ptp < change || word_edge > change_edge + 8)
      fail($sformatf("fits d: output %0d: a 20-cell frame of class 4 (T %0d), open for 4.2 us a cycle until a swap at PTP %0d to a list that opens it, %s",
                     o, model.cell_time[o], change,
                     (at < 0) ? "did not start" : (transfers[o][at].ptp < change) ?
                     $sformatf("started at PTP %0d", transfers[o][at].ptp) :
                     $sformatf("reached the MAC %0d edges after the first sample past the change time, bound 8",
                               word_edge - change_edge)));
    else
      $display("fits d: output %0d: 20-cell frame that waited for a swap: word 0 %0d edges after the first PTP sample past the change time",
               o, word_edge - change_edge);
    if (at < 0)
      open_all(o);
    wait_drained(2000);
  endtask

  // Fits at exact window quotients, cycle times past 2^24 ns across and after a swap, a pending swap
  task automatic test_fits();
    if (watchdog_cycles != 0 && watchdog_cycles < 150000)
      watchdog_cycles = 150000;
    for (int p = 0; p < 4; p++)
      set_port(p, 8'h00, 16'd291);
    commit();
    for (int o = 0; o < 4; o++) begin
      window_fit_case(o);
      far_cycle_walk_case(o);
      far_cycle_copy_case(o);
      swap_pending_walk_case(o);
    end
    check_counters();
  endtask

  `include "jxbar_bench_swaps.svh"
  `include "jxbar_bench_ports.svh"
  `include "jxbar_bench_pieces.svh"
  `include "jxbar_bench_reach.svh"
  `include "jxbar_bench_resets.svh"
  `include "jxbar_bench_stubs.svh"

  // One process per test keeps each coroutine of a manageable size
  event test_start;
  event test_done;

  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "basic") begin
      test_basic();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "express") begin
      test_express();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "gates") begin
      test_gates();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "lists") begin
      test_lists();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "drops") begin
      test_drops();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "axi_reset") begin
      test_axi_reset();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "pairs") begin
      test_pairs();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "ptp") begin
      test_ptp();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "lookahead") begin
      test_lookahead();
      -> test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "fits") begin
      test_fits();
      -> test_done;
    end
  end

  // Tests that also run after another in the same run (+then=NAME), since sign-off takes
  // twelve runs at most. The second test starts after a core reset.
  task automatic run_added_test(string name);
    case (name)
      "swaps": test_swaps();
      "window": test_window();
      "preempt_rules": test_preempt_rules();
      "credit_restart": test_credit_restart();
      "held_frame": test_held_frame();
      "pieces": test_pieces();
      "reach": test_reach();
      "resets": test_resets();
      "stubs": test_stubs();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    @(test_start);
    if (test_name inside {"swaps", "window", "preempt_rules", "credit_restart", "held_frame", "pieces", "reach",
                         "resets", "stubs"}) begin
      run_added_test(test_name);
      -> test_done;
    end
  end

  event then_start;
  string then_name;

  initial begin
    @(then_start);
    $display("then test %s, after a core reset", then_name);
    core_reset(8);
    wait_init_done(200);
    wait_cycles(4);
    if (watchdog_cycles != 0)
      watchdog_cycles = cycle + 200000;
    run_added_test(then_name);
    -> test_done;
  end

  initial begin
    @(test_start);
    if (!(test_name inside {"workload", "basic", "express", "gates", "lists", "drops", "core_reset", "axi_reset", "pairs",
                            "ptp", "lookahead", "fits", "swaps", "window", "preempt_rules", "credit_restart",
                            "held_frame", "pieces", "reach", "resets", "stubs"})) begin
      fail($sformatf("unknown test %s", test_name));
      -> test_done;
    end
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (longest_change_wait > 0)
      $display("FIGURE change_time_wait_max %0d", longest_change_wait);
    if (model.latency_checked > 0) begin
      $display("latency checked on %0d cells, longest %0d cycles", model.latency_checked, model.max_latency);
      $display("FIGURE latency_max %0d", model.max_latency);
    end
    $display("credits given back for dropped cells: %0d", model.credits_given_back);
    for (int o = 0; o < 4; o++)
      $display("output %0d: %0d cells, %0d frames, %0d abort words, %0d preemptions, %0d express and %0d held frames cut",
               o, model.cells_out[o], model.frames_out[o], model.aborts_out[o], model.preemptions[o],
               model.cuts[o] - model.held_cuts[o], model.held_cuts[o]);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    end
    $finish;
  endtask

  initial begin
    model = new(QUEUES);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    then_name = "";
    void'($value$plusargs("then=%s", then_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    trace = 0;
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("max_errors=%d", model.max_errors));
    watchdog_cycles = 60000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    ptp_offset = 64'h0000_0003_FFFF_6000;
    cycle = 0;
    reset_first_edge = -1;
    ptp_now = ptp_offset;
    ptp_time = 64'(ptp_offset);
    ptp_offset_driven = ptp_offset;
    ptp_step_edge = -1;
    checks_on = 0;
    core_reset_seen = 0;
    window_on = 0;
    window_words = 0;
    axi_write_busy = 0;
    axi_read_busy = 0;
    axi_transfers = 0;
    core_reset_on_accept = 0;
    axi_reset_on_accept = 0;
    axi_backpressure = 0;
    longest_list_wait = 0;
    longest_change_wait = 0;
    for (int i = 0; i < 4; i++) begin
      ig_valid[i] = 1'b0;
      ig_first[i] = 1'b0;
      ig_data[i] = 32'b0;
      eg_ready[i] = 1'b1;
      active[i] = null;
      active_word[i] = 0;
      gap_left[i] = 0;
      init_seen[i] = 0;
      init_started[i] = 0;
      init_cycles[i] = 0;
      init_last_credit[i] = 0;
      init_fell_edge[i] = 0;
      first_cell_edge[i] = -1;
      generate_on[i] = 0;
      generate_slot[i] = 0;
      serial_next[i] = 0;
      credit_quiet[i] = 0;
      cells_sent[i] = 0;
      credit_limit[i] = 2;
      keep_frames[i] = 0;
      interleave[i] = 0;
      init_rise[i] = -1;
      init_high[i] = 0;
      ignored_active[i] = null;
      ignored_word[i] = 0;
      stream_turn[i] = 0;
      ready_mode[i] = 0;
      ready_percent[i] = 100;
      ready_accumulator[i] = 0;
      ready_word_ps[i] = 7142;
      held_valid[i] = 0;
      held_ready[i] = 1;
      held_word[i] = '0;
      for (int d = 0; d < 4; d++) begin
        hold_credits[i][d] = 0;
        for (int q = 0; q < 8; q++) begin
          credits[i][d][q] = 0;
          held_credits[i][d][q] = 0;
        end
      end
    end
    record_on = 0;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    scan_en = 1'b0;
    scan_in = 17'b0;
    s_axi_awaddr = 16'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'b0;
    s_axi_wstrb = 4'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 16'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    // Both resets start high and fall after the synchronizers have filled with ones. A flop whose
    // asynchronous reset only starts low from a random state never sees an edge in simulation.
    repeat (6) @(tick);
    model.period_ns = period_ns;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;

    // reset acts before any output is judged
    repeat (3) @(tick);
    checks_on = 1;
    repeat (8) @(tick);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_init_done(200);
    wait_cycles(4);
    $display("test %s, QUEUES %0d, seed %0d", test_name, QUEUES, seed);

    -> test_start;
    @(test_done);
    if (then_name != "") begin
      -> then_start;
      @(test_done);
    end
    finish_run();
  end

endmodule
