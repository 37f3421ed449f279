// Ports and clock crossings change only on their own clock edge, also when one reset is asserted alone
`timescale 1ns/1ps

module jxbar_reset_edge_tb;

  `include "jxbar_ports.svh"

  jxbar dut (.*);

  localparam real CLK_HALF = 3.571;
  localparam real RESET_OFFSET = 2.3;
  localparam int  WAIT_LIMIT = 400;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] COMMIT_ADDRESS = 16'h0008;
  localparam logic [31:0] BLOCK_ID = 32'h4A58_4252;
  localparam logic [15:0] CELL_TIME_RESET = 16'h0200;
  localparam logic [1:0]  OKAY = 2'b00;

  string label;
  int    errors = 0;

  function automatic void error(string text);
    errors++;
    $display("ERROR %s at %t", text, $realtime);
  endfunction

  // Clocks. The generator records each rising edge before it makes it, so the record
  // is never behind a register that the edge clocks, in RTL or in a netlist.
  realtime clk_edge = -1.0;
  realtime axi_edge = -1.0;

  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk_edge = $realtime;
      if (!axi_aclk) axi_edge = $realtime;
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  initial ptp_time = '0;
  always @(posedge clk) ptp_time <= ptp_time + 64'd7;

  // Edge watch. A change in the time step of its clock's last rising edge passes, and
  // a change at any other time is a fault. The 1 ps precision keeps the edges exact.
  logic watching = 1'b0;
  int   faults = 0;

  task automatic fault(string name);
    faults++;
    if (faults <= 100) $display("FAIL %s changed at %t between edges", name, $realtime);
  endtask

  `define WATCH(SIGNAL, EDGE) always @(SIGNAL) if (watching && ($realtime != EDGE)) fault(`"SIGNAL`");

  `WATCH(eg0_valid, clk_edge)
  `WATCH(eg0_first, clk_edge)
  `WATCH(eg0_last, clk_edge)
  `WATCH(eg0_abort, clk_edge)
  `WATCH(eg0_express, clk_edge)
  `WATCH(eg0_data, clk_edge)
  `WATCH(eg1_valid, clk_edge)
  `WATCH(eg1_first, clk_edge)
  `WATCH(eg1_last, clk_edge)
  `WATCH(eg1_abort, clk_edge)
  `WATCH(eg1_express, clk_edge)
  `WATCH(eg1_data, clk_edge)
  `WATCH(eg2_valid, clk_edge)
  `WATCH(eg2_first, clk_edge)
  `WATCH(eg2_last, clk_edge)
  `WATCH(eg2_abort, clk_edge)
  `WATCH(eg2_express, clk_edge)
  `WATCH(eg2_data, clk_edge)
  `WATCH(eg3_valid, clk_edge)
  `WATCH(eg3_first, clk_edge)
  `WATCH(eg3_last, clk_edge)
  `WATCH(eg3_abort, clk_edge)
  `WATCH(eg3_express, clk_edge)
  `WATCH(eg3_data, clk_edge)
  `WATCH(ig0_credit_valid, clk_edge)
  `WATCH(ig0_credit_class, clk_edge)
  `WATCH(ig0_credit_init, clk_edge)
  `WATCH(ig1_credit_valid, clk_edge)
  `WATCH(ig1_credit_class, clk_edge)
  `WATCH(ig1_credit_init, clk_edge)
  `WATCH(ig2_credit_valid, clk_edge)
  `WATCH(ig2_credit_class, clk_edge)
  `WATCH(ig2_credit_init, clk_edge)
  `WATCH(ig3_credit_valid, clk_edge)
  `WATCH(ig3_credit_class, clk_edge)
  `WATCH(ig3_credit_init, clk_edge)
  `WATCH(scan_out[15:0], clk_edge)

  `WATCH(s_axi_awready, axi_edge)
  `WATCH(s_axi_wready, axi_edge)
  `WATCH(s_axi_bresp, axi_edge)
  `WATCH(s_axi_bvalid, axi_edge)
  `WATCH(s_axi_arready, axi_edge)
  `WATCH(s_axi_rdata, axi_edge)
  `WATCH(s_axi_rresp, axi_edge)
  `WATCH(s_axi_rvalid, axi_edge)
  `WATCH(scan_out[16], axi_edge)

`ifndef PORTS_ONLY
  // What the core samples from the AXI half
  `WATCH(dut.u_regs.request, axi_edge)
  `WATCH(dut.u_regs.access_write, axi_edge)
  `WATCH(dut.u_regs.access_address, axi_edge)
  `WATCH(dut.u_regs.access_data, axi_edge)
  `WATCH(dut.u_regs.cell_time_register[0], axi_edge)
  `WATCH(dut.u_regs.cell_time_register[1], axi_edge)
  `WATCH(dut.u_regs.cell_time_register[2], axi_edge)
  `WATCH(dut.u_regs.cell_time_register[3], axi_edge)
  `WATCH(dut.u_regs.preempt_register[0], axi_edge)
  `WATCH(dut.u_regs.preempt_register[1], axi_edge)
  `WATCH(dut.u_regs.preempt_register[2], axi_edge)
  `WATCH(dut.u_regs.preempt_register[3], axi_edge)

  // What the AXI half samples from the core half
  `WATCH(dut.u_regs.acknowledge, clk_edge)
  `WATCH(dut.u_regs.core_free, clk_edge)
  `WATCH(dut.u_regs.core_alive_flag, clk_edge)
  `WATCH(dut.u_regs.core_read_data, clk_edge)
  `WATCH(dut.u_regs.core_error, clk_edge)

  // List SRAM inputs, which must not move between edges while the list is kept over a core reset
  `WATCH(dut.u_gate_0.ram_enable, clk_edge)
  `WATCH(dut.u_gate_0.ram_write, clk_edge)
  `WATCH(dut.u_gate_0.ram_address, clk_edge)
  `WATCH(dut.u_gate_1.ram_enable, clk_edge)
  `WATCH(dut.u_gate_1.ram_write, clk_edge)
  `WATCH(dut.u_gate_1.ram_address, clk_edge)
  `WATCH(dut.u_gate_2.ram_enable, clk_edge)
  `WATCH(dut.u_gate_2.ram_write, clk_edge)
  `WATCH(dut.u_gate_2.ram_address, clk_edge)
  `WATCH(dut.u_gate_3.ram_enable, clk_edge)
  `WATCH(dut.u_gate_3.ram_write, clk_edge)
  `WATCH(dut.u_gate_3.ram_address, clk_edge)
`endif

  // Port arrays
  logic [3:0]  send_valid = '0;
  logic [3:0]  send_first = '0;
  logic [31:0] send_data [4] = '{default: '0};
  logic [3:0]  mac_ready = '0;

  assign ig0_valid = send_valid[0];
  assign ig1_valid = send_valid[1];
  assign ig2_valid = send_valid[2];
  assign ig3_valid = send_valid[3];
  assign ig0_first = send_first[0];
  assign ig1_first = send_first[1];
  assign ig2_first = send_first[2];
  assign ig3_first = send_first[3];
  assign ig0_data = send_data[0];
  assign ig1_data = send_data[1];
  assign ig2_data = send_data[2];
  assign ig3_data = send_data[3];
  assign {eg3_ready, eg2_ready, eg1_ready, eg0_ready} = mac_ready;

  wire [2:0] credit_valid [4] = '{ig0_credit_valid, ig1_credit_valid, ig2_credit_valid, ig3_credit_valid};
  wire [8:0] credit_class [4] = '{ig0_credit_class, ig1_credit_class, ig2_credit_class, ig3_credit_class};
  wire [3:0] credit_init = {ig3_credit_init, ig2_credit_init, ig1_credit_init, ig0_credit_init};

  wire [3:0]  out_valid = {eg3_valid, eg2_valid, eg1_valid, eg0_valid};
  wire [3:0]  out_first = {eg3_first, eg2_first, eg1_first, eg0_first};
  wire [3:0]  out_last = {eg3_last, eg2_last, eg1_last, eg0_last};
  wire [31:0] out_data [4] = '{eg0_data, eg1_data, eg2_data, eg3_data};

  // Cell words: one-cell frames, tagged with sender and sequence number
  function automatic logic [31:0] cell_header(int source, int class_index, logic [12:0] sequence_number);
    return {sequence_number, 11'd60, 1'b1, 1'b1, 1'b1, 3'(class_index), 2'((source + 1) % 4)};
  endfunction

  function automatic logic [31:0] cell_word(logic [31:0] header, int word_index);
    return {header[31:19], 4'hA, header[1:0], 9'd0, 4'(word_index)};
  endfunction

  // Senders: ingress port p sends to egress port p + 1 on credit lane 0, on every class
  // that it holds a credit for. Counters clear when credit_init rises, and a cell in
  // progress is abandoned while it is high.
  logic sending = 1'b0;
  int   credits [4][8];

  for (genvar p = 0; p < 4; p++) begin : g_sender
    logic        previous_init = 1'b1;
    int          word_index = -1;
    int          next_class = 0;
    logic [12:0] sequence_number = '0;
    logic [31:0] header;

    initial begin
      for (int c = 0; c < 8; c++) credits[p][c] = 0;
    end

    always @(negedge clk) begin
      if (credit_init[p] === 1'b1 && previous_init !== 1'b1) begin
        for (int c = 0; c < 8; c++) credits[p][c] = 0;
      end
      previous_init = credit_init[p];
      if (credit_valid[p][0] === 1'b1) begin
        credits[p][credit_class[p][2:0]]++;
      end

      if (credit_init[p] !== 1'b0 || !sending) begin
        word_index = -1;
        send_valid[p] = 1'b0;
        send_first[p] = 1'b0;
      end else if (word_index >= 0 && word_index < 15) begin
        word_index++;
        send_valid[p] = 1'b1;
        send_first[p] = 1'b0;
        send_data[p] = cell_word(header, word_index);
      end else begin
        word_index = -1;
        send_valid[p] = 1'b0;
        send_first[p] = 1'b0;
        for (int step = 0; step < 8 && word_index < 0; step++) begin
          automatic int c = (next_class + step) % 8;
          if (credits[p][c] > 0) begin
            credits[p][c]--;
            next_class = (c + 1) % 8;
            sequence_number++;
            header = cell_header(p, c, sequence_number);
            word_index = 0;
            send_valid[p] = 1'b1;
            send_first[p] = 1'b1;
            send_data[p] = header;
          end
        end
      end
    end
  end

  // MAC monitors: whole cells with the words that their header promises
  int good_cells [4];

  for (genvar e = 0; e < 4; e++) begin : g_monitor
    int          word_index = -1;
    logic [31:0] header;

    initial good_cells[e] = 0;

    always @(negedge clk) begin
      if (rst_n !== 1'b1) begin
        word_index = -1;
      end else if (out_valid[e] === 1'b1 && mac_ready[e]) begin
        if (out_first[e] === 1'b1) begin
          if (word_index >= 0) error($sformatf("eg%0d: cell cut after word %0d", e, word_index));
          header = out_data[e];
          word_index = 0;
          if (header[1:0] != 2'(e)) error($sformatf("eg%0d: header %h for another port", e, header));
        end else if (word_index >= 0) begin
          word_index++;
          if (out_data[e] !== cell_word(header, word_index))
            error($sformatf("eg%0d: word %0d is %h, not %h", e, word_index, out_data[e], cell_word(header, word_index)));
          if (word_index == 15) begin
            if (out_last[e] !== 1'b1) error($sformatf("eg%0d: word 15 without last", e));
            else good_cells[e]++;
            word_index = -1;
          end
        end
      end
    end
  end

  // AXI master, driven and sampled on the falling axi_aclk edge
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    logic address_pending = 1'b1;
    logic data_pending = 1'b1;
    response = 2'bxx;
    @(negedge axi_aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int cycle = 0; cycle < WAIT_LIMIT && (address_pending || data_pending); cycle++) begin
      logic address_taken;
      logic data_taken;
      address_taken = address_pending && s_axi_awready === 1'b1;
      data_taken = data_pending && s_axi_wready === 1'b1;
      @(negedge axi_aclk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_pending = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_pending = 1'b0;
      end
    end
    for (int cycle = 0; cycle < WAIT_LIMIT && s_axi_bvalid !== 1'b1; cycle++) @(negedge axi_aclk);
    if (s_axi_bvalid === 1'b1) response = s_axi_bresp;
    @(negedge axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    response = 2'bxx;
    data = 'x;
    @(negedge axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycle = 0; cycle < WAIT_LIMIT && s_axi_arready !== 1'b1; cycle++) @(negedge axi_aclk);
    @(negedge axi_aclk);
    s_axi_arvalid = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT && s_axi_rvalid !== 1'b1; cycle++) @(negedge axi_aclk);
    if (s_axi_rvalid === 1'b1) begin
      response = s_axi_rresp;
      data = s_axi_rdata;
    end
    @(negedge axi_aclk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, string what);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) error($sformatf("%s: write of %h to %h answered %b", what, data, address, response));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== OKAY || data !== want)
      error($sformatf("%s: read of %h gave %h, %b, not %h, OKAY", what, address, data, response, want));
  endtask

  task automatic set_cell_times(logic [15:0] base);
    for (int port = 0; port < 4; port++)
      write_expect(16'h1000 * (port + 1), {16'd0, base + 16'(port)}, "CELL_TIME");
  endtask

  task automatic wait_credit_init_low();
    for (int cycle = 0; cycle < WAIT_LIMIT && credit_init !== 4'h0; cycle++) @(negedge clk);
    if (credit_init !== 4'h0) error($sformatf("credit_init still %b", credit_init));
  endtask

  // Every egress port must finish a whole cell after the count given
  task automatic wait_cells(int counted [4], string what);
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      if (good_cells[0] > counted[0] && good_cells[1] > counted[1] && good_cells[2] > counted[2] && good_cells[3] > counted[3])
        return;
      @(negedge clk);
    end
    error($sformatf("%s: no whole cell on every egress port (%0d %0d %0d %0d)", what,
                    good_cells[0] - counted[0], good_cells[1] - counted[1],
                    good_cells[2] - counted[2], good_cells[3] - counted[3]));
  endtask

  function automatic logic busy_ports();
    logic any_valid = |out_valid;
    logic any_credit = |{credit_valid[0], credit_valid[1], credit_valid[2], credit_valid[3]};
    return any_valid === 1'b1 && any_credit === 1'b1;
  endfunction

`ifndef PORTS_ONLY
  // The core copies of CELL_TIME hold one commit's values, never a mix of two
  function automatic void check_copies(logic [15:0] first_base, logic [15:0] second_base, output string which);
    logic [63:0] copies = dut.u_regs.cell_time;
    logic [63:0] first_set = {first_base + 16'd3, first_base + 16'd2, first_base + 16'd1, first_base};
    logic [63:0] second_set = {second_base + 16'd3, second_base + 16'd2, second_base + 16'd1, second_base};
    which = (copies === first_set) ? "old" : (copies === second_set) ? "new" : "mixed";
    if (which == "mixed") error($sformatf("core CELL_TIME copies %h are neither %h nor %h", copies, first_set, second_set));
  endfunction
`endif

`ifdef PORTS_ONLY
  string watched = "every port";
`else
  string watched = "every port, register unit crossing and list SRAM input";
`endif

  int      cells_before [4];
  realtime core_reset_at;
  realtime axi_reset_at;
  realtime list_reset_at;
  logic [63:0] list_base;
  string   commit_outcome = "unchecked";

  initial begin
    if (!$value$plusargs("label=%s", label)) label = "jxbar";
    $timeformat(-9, 3, " ns", 10);

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    // Both resets from the start, released off the edges
    repeat (4) @(negedge clk);
    watching = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge axi_aclk);
    axi_aresetn = 1'b1;
    mac_ready = 4'hF;
    wait_credit_init_low();

    // Traffic, then cell times committed while it runs
    sending = 1'b1;
    read_expect(ID_ADDRESS, BLOCK_ID, "start");
    set_cell_times(16'h0180);
    write_expect(COMMIT_ADDRESS, 32'd1, "first COMMIT");
    cells_before = good_cells;
    wait_cells(cells_before, "before the resets");

    // Core reset alone, 2.3 ns after a clk edge with words and credits on the pins
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      @(posedge clk);
      #(1.0);
      if (busy_ports()) break;
    end
    if (!busy_ports()) error("no egress word together with a credit before the core reset");
    #(RESET_OFFSET - 1.0);
    core_reset_at = $realtime;
    rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (out_valid !== 4'h0 || credit_init !== 4'hF ||
        {credit_valid[0], credit_valid[1], credit_valid[2], credit_valid[3]} !== 12'd0)
      error($sformatf("first edge of the core reset left valid %b, credit_init %b", out_valid, credit_init));
    repeat (3) @(posedge clk);
    #(RESET_OFFSET + 2.0);
    rst_n = 1'b1;

    // The core works again: credits, a cell on every port, a core register access
    cells_before = good_cells;
    wait_credit_init_low();
    wait_cells(cells_before, "after the core reset");
    read_expect(ID_ADDRESS, BLOCK_ID, "after the core reset");
    write_expect(COMMIT_ADDRESS, 32'd1, "COMMIT after the core reset");

    // Core reset alone while output 0's engine copies a new list after its swap, with
    // the list SRAM busy on every cycle
    write_expect(16'h1800, {8'hF0, 24'd1000}, "ADMIN_LIST[0]");
    write_expect(16'h1804, {8'h0F, 24'd1000}, "ADMIN_LIST[1]");
    write_expect(16'h1010, 32'd2, "ADMIN_LENGTH");
    list_base = ptp_time + 64'd3000;
    write_expect(16'h1014, list_base[31:0], "ADMIN_BASE low");
    write_expect(16'h1018, list_base[63:32], "ADMIN_BASE high");
    write_expect(16'h101C, 32'd2000, "ADMIN_CYCLE");
    write_expect(16'h1008, 32'd1, "CONFIG_CHANGE");
    for (int cycle = 0; cycle < 2000 && ptp_time < list_base + 64'd280; cycle++) @(posedge clk);
    #(RESET_OFFSET);
`ifndef PORTS_ONLY
    if (dut.u_gate_0.copying !== 1'b1) error("the core reset missed the list copy");
`endif
    list_reset_at = $realtime;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(RESET_OFFSET + 2.0);
    rst_n = 1'b1;
    cells_before = good_cells;
    wait_credit_init_low();
    wait_cells(cells_before, "after the core reset in the list copy");
    read_expect(16'h1800, {8'hF0, 24'd1000}, "ADMIN_LIST[0] after the core reset");
    read_expect(16'h1804, {8'h0F, 24'd1000}, "ADMIN_LIST[1] after the core reset");

    // AXI reset alone while a COMMIT of new cell times is in its handshake. Its
    // request rises at the third axi_aclk edge after the write is taken.
    set_cell_times(16'h0300);
    @(negedge axi_aclk);
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) error("slave busy before the COMMIT");
    s_axi_awaddr = COMMIT_ADDRESS;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'd1;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    @(negedge axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (2) @(posedge axi_aclk);
    #(RESET_OFFSET);
`ifndef PORTS_ONLY
    if (dut.u_regs.request !== 1'b1) error("the AXI reset missed the COMMIT handshake");
`endif
    axi_reset_at = $realtime;
    axi_aresetn = 1'b0;
    s_axi_bready = 1'b0;
    @(posedge axi_aclk);
    repeat (3) begin
      @(negedge axi_aclk);
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        error("AXI handshake outputs not low in the AXI reset");
    end
    #(RESET_OFFSET);
    axi_aresetn = 1'b1;
    repeat (2) @(posedge axi_aclk);

    // The slave works again, its own registers at reset values, the core handshake free
    cells_before = good_cells;
    read_expect(ID_ADDRESS, BLOCK_ID, "after the AXI reset");
    read_expect(16'h1000, {16'd0, CELL_TIME_RESET}, "CELL_TIME after the AXI reset");
`ifndef PORTS_ONLY
    check_copies(16'h0180, 16'h0300, commit_outcome);
`endif
    write_expect(COMMIT_ADDRESS, 32'd1, "COMMIT after the AXI reset");
    wait_cells(cells_before, "after the AXI reset");
    watching = 1'b0;

    $display("NOTE %s: core resets at %t and %t (list copy), AXI reset at %t, whole cells %0d %0d %0d %0d, core copies after the caught COMMIT %s",
             label, core_reset_at, list_reset_at, axi_reset_at, good_cells[0], good_cells[1], good_cells[2], good_cells[3], commit_outcome);
    if (faults == 0 && errors == 0)
      $display("PASS %s: %s changed only on a rising edge of its own clock, and the block works after each reset", label, watched);
    else begin
      $display("FAIL %s: %0d changes between edges, %0d functional errors", label, faults, errors);
      $error("reset edge check failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(40000.0);
    $display("FAIL %s: watchdog", label);
    $error("watchdog");
    $finish;
  end

endmodule
