// Control outputs known from reset on, in a four-state simulation
`timescale 1ns/1ps

module jxbar_reset_x_tb;

    localparam real CLK_HALF = 3.571;
    localparam int  RESET_CYCLES = 12;
    localparam int  RUN_CYCLES = 400;

    // Ports
    logic         clk = 1'b0;
    logic         axi_aclk = 1'b1;
    logic         rst_n = 1'b0;
    logic         axi_aresetn = 1'b0;
    logic         scan_en = 1'b0;
    logic [16:0]  scan_in = '0;
    wire  [16:0]  scan_out;
    logic         ig0_valid = 1'b0, ig1_valid = 1'b0, ig2_valid = 1'b0, ig3_valid = 1'b0;
    logic         ig0_first = 1'b0, ig1_first = 1'b0, ig2_first = 1'b0, ig3_first = 1'b0;
    logic [31:0]  ig0_data = '0, ig1_data = '0, ig2_data = '0, ig3_data = '0;
    wire  [2:0]   ig0_credit_valid, ig1_credit_valid, ig2_credit_valid, ig3_credit_valid;
    wire  [8:0]   ig0_credit_class, ig1_credit_class, ig2_credit_class, ig3_credit_class;
    wire          ig0_credit_init, ig1_credit_init, ig2_credit_init, ig3_credit_init;
    wire          eg0_valid, eg1_valid, eg2_valid, eg3_valid;
    wire          eg0_first, eg1_first, eg2_first, eg3_first;
    wire          eg0_last, eg1_last, eg2_last, eg3_last;
    wire          eg0_abort, eg1_abort, eg2_abort, eg3_abort;
    wire          eg0_express, eg1_express, eg2_express, eg3_express;
    wire  [31:0]  eg0_data, eg1_data, eg2_data, eg3_data;
    logic         eg0_ready = 1'b0, eg1_ready = 1'b0, eg2_ready = 1'b0, eg3_ready = 1'b0;
    logic [63:0]  ptp_time = '0;
    logic [15:0]  s_axi_awaddr = '0;
    logic         s_axi_awvalid = 1'b0;
    wire          s_axi_awready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = 1'b0;
    wire          s_axi_wready;
    wire  [1:0]   s_axi_bresp;
    wire          s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    logic [15:0]  s_axi_araddr = '0;
    logic         s_axi_arvalid = 1'b0;
    wire          s_axi_arready;
    wire  [31:0]  s_axi_rdata;
    wire  [1:0]   s_axi_rresp;
    wire          s_axi_rvalid;
    logic         s_axi_rready = 1'b0;

    jxbar dut (.*);

    // Clocks: axi_aclk rises with every other clk edge
    always begin
        #(CLK_HALF);
        clk = 1'b1;
        axi_aclk = ~axi_aclk;
        #(CLK_HALF);
        clk = 1'b0;
    end

    always @(posedge clk) ptp_time <= ptp_time + 64'd7;

    // Control outputs, with their names for the report
    wire [40:0] control = {
        eg0_valid, eg0_first, eg0_last, eg0_abort, eg0_express,
        eg1_valid, eg1_first, eg1_last, eg1_abort, eg1_express,
        eg2_valid, eg2_first, eg2_last, eg2_abort, eg2_express,
        eg3_valid, eg3_first, eg3_last, eg3_abort, eg3_express,
        ig0_credit_valid, ig0_credit_init, ig1_credit_valid, ig1_credit_init,
        ig2_credit_valid, ig2_credit_init, ig3_credit_valid, ig3_credit_init,
        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};

    function automatic string control_name(int bit_index);
        string names [41] = '{
            "eg0_valid", "eg0_first", "eg0_last", "eg0_abort", "eg0_express",
            "eg1_valid", "eg1_first", "eg1_last", "eg1_abort", "eg1_express",
            "eg2_valid", "eg2_first", "eg2_last", "eg2_abort", "eg2_express",
            "eg3_valid", "eg3_first", "eg3_last", "eg3_abort", "eg3_express",
            "ig0_credit_valid[2]", "ig0_credit_valid[1]", "ig0_credit_valid[0]", "ig0_credit_init",
            "ig1_credit_valid[2]", "ig1_credit_valid[1]", "ig1_credit_valid[0]", "ig1_credit_init",
            "ig2_credit_valid[2]", "ig2_credit_valid[1]", "ig2_credit_valid[0]", "ig2_credit_init",
            "ig3_credit_valid[2]", "ig3_credit_valid[1]", "ig3_credit_valid[0]", "ig3_credit_init",
            "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
        return names[40 - bit_index];
    endfunction

    // Checked on every falling clk edge once checking has started
    logic checking = 1'b0;
    int   samples = 0;
    int   unknown = 0;
    logic [40:0] seen_unknown = '0;

    always @(negedge clk) begin
        if (checking) begin
            samples++;
            for (int bit_index = 0; bit_index < 41; bit_index++) begin
                if ($isunknown(control[bit_index])) begin
                    if (!seen_unknown[bit_index])
                        $display("unknown %s = %b at %0t", control_name(bit_index), control[bit_index], $time);
                    seen_unknown[bit_index] = 1'b1;
                    unknown++;
                end
            end
        end
    end

    // One AXI read, so that the read handshake outputs move too
    task automatic axi_read(input logic [15:0] address);
        @(negedge axi_aclk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        for (int wait_cycles = 0; wait_cycles < 200 && !(s_axi_arready === 1'b1); wait_cycles++) @(negedge axi_aclk);
        @(negedge axi_aclk);
        s_axi_arvalid = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 200 && !(s_axi_rvalid === 1'b1); wait_cycles++) @(negedge axi_aclk);
        @(negedge axi_aclk);
        s_axi_rready = 1'b0;
    endtask

    string label;

    initial begin
        if (!$value$plusargs("label=%s", label)) label = "jxbar";

        // Both resets with clocks running, then checks from a few cycles in. Pin registers
        // reset on their clock's edge, so the cycles are counted on the slower clock.
        repeat (3) @(negedge axi_aclk);
        checking = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        @(negedge axi_aclk);
        axi_aresetn = 1'b1;

        // Egress held back first, so that a held word would keep an unknown
        repeat (RUN_CYCLES / 2) @(negedge clk);
        {eg0_ready, eg1_ready, eg2_ready, eg3_ready} = 4'hF;
        axi_read(16'h0000);
        repeat (RUN_CYCLES / 2) @(negedge clk);

        if (unknown == 0)
            $display("PASS %s: 41 control outputs known over %0d samples from reset", label, samples);
        else begin
            $display("FAIL %s: %0d of 41 control outputs unknown, %0d unknown samples of %0d",
                     label, $countones(seen_unknown), unknown, samples);
            $error("control outputs unknown after reset");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(2.0 * CLK_HALF * (RESET_CYCLES + 2 * RUN_CYCLES + 2000));
        $display("FAIL %s: watchdog", label);
        $error("watchdog");
        $finish;
    end

endmodule
