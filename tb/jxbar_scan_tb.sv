// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module jxbar_scan_tb;

    localparam real HALF_PERIOD = 20.0;
    localparam int  CHAINS = 17;
    localparam int  DEPTH = 1024;

    // Ports
    logic         clk = 1'b0;
    logic         axi_aclk = 1'b0;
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

    // Both clocks at the shift rate, in phase
    always #(HALF_PERIOD) clk = ~clk;
    always #(HALF_PERIOD) axi_aclk = ~axi_aclk;

    // Chains as traced from the netlist
    int length [CHAINS];
    int raw_count [CHAINS];
    int raw_position [CHAINS][4];
    int clock_of [CHAINS];

    // Expected contents: bit j is the flop j places after scan_in
    logic [DEPTH-1:0] value [CHAINS];
    logic [DEPTH-1:0] known [CHAINS];
    int checked [CHAINS];
    int errors [CHAINS];
    int first_error [CHAINS];

    // Each chain starts with a run of 4 + k ones, which the repeated 0011 never holds,
    // so the run shows both the chain's length and which scan_in fed it
    function automatic logic stream_bit(int chain, int shift);
        if (shift < 4 + chain) return 1'b1;
        return ((shift - 4 - chain) % 4) >= 2;
    endfunction

    task automatic read_table();
        string path;
        int handle;
        int count;
        int fields;
        int index;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("SCAN FAIL no +chains=FILE");
            $finish;
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("SCAN FAIL cannot read %s", path);
            $finish;
        end
        fields = $fscanf(handle, "%d", count);
        if (fields != 1 || count != CHAINS) begin
            $display("SCAN FAIL %s lists %0d chains, %0d expected", path, count, CHAINS);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            int chain_length, clock, inverted, raws, position;
            fields = $fscanf(handle, "%d %d %d %d %d", index, chain_length, clock, inverted, raws);
            if (fields != 5 || index != chain || chain_length < 1 || chain_length > DEPTH || raws > 4) begin
                $display("SCAN FAIL chain %0d: unreadable line in %s", chain, path);
                $finish;
            end
            length[chain] = chain_length;
            clock_of[chain] = clock;
            raw_count[chain] = raws;
            for (int raw = 0; raw < raws; raw++) begin
                fields = $fscanf(handle, "%d", position);
                raw_position[chain][raw] = position;
            end
        end
        $fclose(handle);
    endtask

    // A raw reset clears the synchronizer flops, and only those
    task automatic apply_raw_reset();
        for (int chain = 0; chain < CHAINS; chain++)
            for (int raw = 0; raw < raw_count[chain]; raw++) begin
                value[chain][raw_position[chain][raw]] = 1'b0;
                known[chain][raw_position[chain][raw]] = 1'b1;
            end
    endtask

    task automatic compare(int shift);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int last = length[chain] - 1;
            if (!known[chain][last]) continue;
            checked[chain]++;
            if (scan_out[chain] !== value[chain][last]) begin
                if (errors[chain] == 0) first_error[chain] = shift;
                errors[chain]++;
            end
        end
    endtask

    int longest;
    int passed;
    string clock_name;
    int pulse_shift;
    int hold_shift;
    int total;

    initial begin
        read_table();
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] > longest) longest = length[chain];
            value[chain] = '0;
            known[chain] = '0;
            checked[chain] = 0;
            errors[chain] = 0;
        end
        pulse_shift = longest + 20;
        hold_shift = pulse_shift + 100;
        total = hold_shift + longest + 20;

        // Both resets with clocks running, then shift mode
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        repeat (4) @(negedge clk);
        scan_en = 1'b1;
        @(negedge clk);

        for (int shift = 0; shift < total; shift++) begin
            compare(shift);
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream_bit(chain, shift);

            // A short pulse of both raw resets between two edges
            if (shift == pulse_shift) begin
                rst_n = 1'b0;
                axi_aresetn = 1'b0;
                apply_raw_reset();
                #5;
                rst_n = 1'b1;
                axi_aresetn = 1'b1;
            end

            // Both raw resets held low across three edges
            if (shift == hold_shift) begin
                rst_n = 1'b0;
                axi_aresetn = 1'b0;
                apply_raw_reset();
            end
            if (shift == hold_shift + 3) begin
                rst_n = 1'b1;
                axi_aresetn = 1'b1;
            end

            @(posedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                value[chain] = {value[chain][DEPTH-2:0], scan_in[chain]};
                known[chain] = {known[chain][DEPTH-2:0], 1'b1};
            end
            if (!rst_n) apply_raw_reset();
            @(negedge clk);
        end
        compare(total);

        // Verdict by chain
        passed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            clock_name = clock_of[chain] == 0 ? "clk" : clock_of[chain] == 1 ? "axi_aclk" : "mixed";
            if (errors[chain] == 0 && checked[chain] == total + 1 - length[chain] && clock_of[chain] <= 1) begin
                passed++;
                $display("PASS chain %0d: %0d flops on %s, %0d bits out after exactly %0d shifts",
                         chain, length[chain], clock_name, checked[chain], length[chain]);
            end else begin
                $display("FAIL chain %0d: %0d flops on %s, %0d of %0d bits wrong, first after %0d shifts",
                         chain, length[chain], clock_name, errors[chain], checked[chain], first_error[chain]);
            end
        end
        $display("%0d shifts, raw reset pulsed after %0d and held over %0d to %0d", total, pulse_shift, hold_shift, hold_shift + 3);
        if (passed == CHAINS) $display("SCAN PASS");
        else $display("SCAN FAIL %0d of %0d chains wrong", CHAINS - passed, CHAINS);
        $finish;
    end

    // Watchdog
    initial begin
        #(2.0 * HALF_PERIOD * (4 * DEPTH + 100));
        $display("SCAN FAIL watchdog");
        $finish;
    end

endmodule
