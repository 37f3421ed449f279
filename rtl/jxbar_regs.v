// Register unit: AXI4-Lite slave and its core half
//
// The AXI half on axi_aclk serves one access at a time. It answers the global
// registers, CELL_TIME and PREEMPT itself and passes every other access to the
// core half on clk over a four-phase level handshake (request up, acknowledge
// up, request down, acknowledge down). The core half routes the access to a
// gate engine or reads the counters, and loads its copies of CELL_TIME and
// PREEMPT only on COMMIT.

module jxbar_regs #(
    parameter QUEUES = 8
) (
    input  wire         axi_aclk,
    input  wire         axi_rst_n,
    input  wire         clk,
    input  wire         core_rst_n,

    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [15:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    output wire [63:0]  cell_time,
    output wire [31:0]  preempt,
    output wire [3:0]   cfg_valid,
    output wire         cfg_write,
    output wire [11:2]  cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_done,
    input  wire [127:0] cfg_rdata,
    input  wire [3:0]   cfg_error,
    input  wire [191:0] drop_counts,
    input  wire [127:0] egress_counts,
    output wire         core_alive
);

    localparam [31:0] BLOCK_ID = 32'h4A58_4252;
    localparam [15:0] CELL_TIME_RESET = 16'h0200;
    localparam [1:0] RESPONSE_OKAY = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    localparam [1:0] AXI_IDLE = 2'd0;
    localparam [1:0] AXI_DECODE = 2'd1;
    localparam [1:0] AXI_CORE = 2'd2;
    localparam [1:0] AXI_RESPOND = 2'd3;

    localparam [1:0] CORE_IDLE = 2'd0;
    localparam [1:0] CORE_WAIT = 2'd1;
    localparam [1:0] CORE_HOLD = 2'd2;

    // Classes that share a queue below QUEUES = 8
    wire [3:0] pair_shared;
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_pair
            assign pair_shared[q] = (q < 8 - QUEUES);
        end
    endgenerate

    // AXI half

    reg        write_address_full;
    reg [15:2] write_address;
    reg        write_data_full;
    reg [31:0] write_data;
    reg        write_strobe_full;
    reg        read_address_full;
    reg [15:2] read_address;
    reg        awready;
    reg        wready;
    reg        arready;

    reg [1:0]  axi_state;
    reg        access_write;
    reg [15:2] access_address;
    reg [31:0] access_data;
    reg        access_strobe_full;
    reg        request;

    reg        bvalid;
    reg        rvalid;
    reg [1:0]  response;
    reg [31:0] read_data;

    reg [15:0] cell_time_register [0:3];
    reg [7:0]  preempt_register [0:3];

    // Core half state seen by the AXI half
    reg        acknowledge;
    reg        core_free;
    reg        core_alive_flag;
    reg [31:0] core_read_data;
    reg        core_error;

    wire write_address_take = awready && s_axi_awvalid;
    wire write_data_take = wready && s_axi_wvalid;
    wire read_address_take = arready && s_axi_arvalid;
    wire write_ready = write_address_full && write_data_full;
    wire read_ready = read_address_full && !write_address_full && !write_data_full;
    wire start_write = (axi_state == AXI_IDLE) && write_ready;
    wire start_read = (axi_state == AXI_IDLE) && !write_ready && read_ready;

    // Address decode
    wire [3:0] block = access_address[15:12];
    wire [9:0] word = access_address[11:2];
    wire       global_block = (block == 4'd0) && (word[9:2] == 8'd0);
    wire       port_block = (block >= 4'd1) && (block <= 4'd4);
    wire [1:0] port = block[1:0] - 2'd1;
    wire       list_admin = (word[9:7] == 3'b100);
    wire       list_oper = (word[9:7] == 3'b101);

    reg decode_local;
    reg decode_core;
    always @(*) begin
        decode_local = 1'b0;
        decode_core = 1'b0;
        if (global_block) begin
            case (word[1:0])
                2'd2: decode_core = access_write;
                default: decode_local = !access_write;
            endcase
        end else if (port_block) begin
            if (word == 10'd0 || word == 10'd1) begin
                decode_local = 1'b1;
            end else if (word == 10'd2) begin
                decode_core = access_write;
            end else if (word >= 10'd3 && word <= 10'd8) begin
                decode_core = 1'b1;
            end else if (word >= 10'd9 && word <= 10'd20) begin
                decode_core = !access_write;
            end else if (list_admin) begin
                decode_core = 1'b1;
            end else if (list_oper) begin
                decode_core = !access_write;
            end
        end
    end

    wire [7:0] preempt_pairs = access_data[7:0];
    wire [3:0] pair_differ = {preempt_pairs[6] ^ preempt_pairs[7],
                              preempt_pairs[4] ^ preempt_pairs[5],
                              preempt_pairs[2] ^ preempt_pairs[3],
                              preempt_pairs[0] ^ preempt_pairs[1]};
    wire       preempt_refused = access_write && (word == 10'd1) && |(pair_differ & pair_shared);
    wire       strobe_refused = access_write && !access_strobe_full;
    wire       access_refused = !(decode_local || decode_core) || strobe_refused || preempt_refused;

    // Response due next edge
    wire next_respond = ((axi_state == AXI_DECODE) &&
                         (access_refused || decode_local || !core_alive_flag)) ||
                        ((axi_state == AXI_CORE) && (!core_alive_flag || acknowledge));

    // Local read data
    reg [31:0] local_data;
    always @(*) begin
        local_data = 32'd0;
        if (global_block) begin
            case (word[1:0])
                2'd0: local_data = BLOCK_ID;
                2'd1: local_data = QUEUES;
                2'd3: local_data = {31'd0, core_alive_flag};
                default: local_data = 32'd0;
            endcase
        end else if (word[0]) begin
            local_data = {24'd0, preempt_register[port]};
        end else begin
            local_data = {16'd0, cell_time_register[port]};
        end
    end

    // The AXI half resets on the clock edge, so that what the core samples and the
    // AXI pins change only with axi_aclk, also when axi_aresetn is asserted alone.

    // Address and data capture
    always @(posedge axi_aclk) begin
        if (!axi_rst_n) begin
            write_address_full <= 1'b0;
            write_data_full <= 1'b0;
            write_strobe_full <= 1'b0;
            read_address_full <= 1'b0;
            awready <= 1'b0;
            wready <= 1'b0;
            arready <= 1'b0;
        end else begin
            if (write_address_take) begin
                write_address_full <= 1'b1;
            end else if (start_write) begin
                write_address_full <= 1'b0;
            end
            if (write_data_take) begin
                write_data_full <= 1'b1;
                write_strobe_full <= (s_axi_wstrb == 4'hF);
            end else if (start_write) begin
                write_data_full <= 1'b0;
            end
            if (read_address_take) begin
                read_address_full <= 1'b1;
            end else if (start_read) begin
                read_address_full <= 1'b0;
            end
            awready <= !(write_address_full || write_address_take) || start_write;
            wready <= !(write_data_full || write_data_take) || start_write;
            arready <= !(read_address_full || read_address_take) || start_read;
        end
    end

    always @(posedge axi_aclk) begin
        if (write_address_take) begin
            write_address <= s_axi_awaddr[15:2];
        end
        if (write_data_take) begin
            write_data <= s_axi_wdata;
        end
        if (read_address_take) begin
            read_address <= s_axi_araddr[15:2];
        end
    end

    // Access sequence
    always @(posedge axi_aclk) begin
        if (!axi_rst_n) begin
            axi_state <= AXI_IDLE;
            access_write <= 1'b0;
            access_address <= 14'd0;
            access_data <= 32'd0;
            access_strobe_full <= 1'b0;
            request <= 1'b0;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
            response <= RESPONSE_OKAY;
            read_data <= 32'd0;
        end else begin
            case (axi_state)
                AXI_IDLE: begin
                    if (start_write) begin
                        access_write <= 1'b1;
                        access_address <= write_address;
                        access_data <= write_data;
                        access_strobe_full <= write_strobe_full;
                        axi_state <= AXI_DECODE;
                    end else if (start_read) begin
                        access_write <= 1'b0;
                        access_address <= read_address;
                        access_strobe_full <= 1'b1;
                        axi_state <= AXI_DECODE;
                    end
                end
                AXI_DECODE: begin
                    if (access_refused) begin
                        response <= RESPONSE_SLVERR;
                        read_data <= 32'd0;
                        axi_state <= AXI_RESPOND;
                    end else if (decode_local) begin
                        response <= RESPONSE_OKAY;
                        read_data <= access_write ? 32'd0 : local_data;
                        axi_state <= AXI_RESPOND;
                    end else if (!core_alive_flag) begin
                        response <= RESPONSE_SLVERR;
                        read_data <= 32'd0;
                        axi_state <= AXI_RESPOND;
                    end else if (core_free) begin
                        request <= 1'b1;
                        axi_state <= AXI_CORE;
                    end
                end
                AXI_CORE: begin
                    if (!core_alive_flag) begin
                        request <= 1'b0;
                        response <= RESPONSE_SLVERR;
                        read_data <= 32'd0;
                        axi_state <= AXI_RESPOND;
                    end else if (acknowledge) begin
                        request <= 1'b0;
                        response <= core_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
                        read_data <= (access_write || core_error) ? 32'd0 : core_read_data;
                        axi_state <= AXI_RESPOND;
                    end
                end
                default: begin
                    if ((bvalid && s_axi_bready) || (rvalid && s_axi_rready)) begin
                        axi_state <= AXI_IDLE;
                    end
                end
            endcase

            if (axi_state == AXI_RESPOND) begin
                if (s_axi_bready) begin
                    bvalid <= 1'b0;
                end
                if (s_axi_rready) begin
                    rvalid <= 1'b0;
                end
            end else if (next_respond) begin
                bvalid <= access_write;
                rvalid <= !access_write;
            end
        end
    end

    // Local registers
    wire local_write = (axi_state == AXI_DECODE) && access_write && decode_local && !access_refused;
    integer n;
    always @(posedge axi_aclk) begin
        if (!axi_rst_n) begin
            for (n = 0; n < 4; n = n + 1) begin
                cell_time_register[n] <= CELL_TIME_RESET;
                preempt_register[n] <= 8'd0;
            end
        end else if (local_write) begin
            if (word[0]) begin
                preempt_register[port] <= access_data[7:0];
            end else begin
                cell_time_register[port] <= access_data[15:0];
            end
        end
    end

    assign s_axi_awready = awready;
    assign s_axi_wready = wready;
    assign s_axi_arready = arready;
    assign s_axi_bvalid = bvalid;
    assign s_axi_bresp = response;
    assign s_axi_rvalid = rvalid;
    assign s_axi_rresp = response;
    assign s_axi_rdata = read_data;

    // Core half

    reg [1:0]  core_state;
    reg [1:0]  core_port;
    reg [3:0]  cfg_valid_register;
    reg        cfg_write_register;
    reg [11:2] cfg_address_register;
    reg [31:0] cfg_data_register;
    reg [15:0] cell_time_core [0:3];
    reg [7:0]  preempt_core [0:3];

    wire       core_global = (access_address[15:12] == 4'd0);
    wire [1:0] core_request_port = access_address[13:12] - 2'd1;
    wire [9:0] core_word = access_address[11:2];
    wire       core_counter = (core_word >= 10'd16) && (core_word <= 10'd20);
    wire       core_start = core_alive_flag && request && (core_state == CORE_IDLE) && !acknowledge;
    wire       commit = core_start && core_global && access_data[0];

    // Counter read
    reg [15:0] counter_value;
    always @(*) begin
        case (core_word[2:0])
            3'd0: counter_value = drop_counts[48 * core_request_port +: 16];
            3'd1: counter_value = drop_counts[48 * core_request_port + 16 +: 16];
            3'd2: counter_value = drop_counts[48 * core_request_port + 32 +: 16];
            3'd3: counter_value = egress_counts[32 * core_request_port +: 16];
            default: counter_value = egress_counts[32 * core_request_port + 16 +: 16];
        endcase
    end

    wire [3:0] port_select = 4'd1 << core_port;
    wire       gate_done = |(cfg_done & port_select);

    // Reset on the clock edge, so that the AXI half never samples a half-cleared answer
    always @(posedge clk) begin
        if (!core_rst_n) begin
            core_state <= CORE_IDLE;
            core_alive_flag <= 1'b0;
            core_free <= 1'b0;
            acknowledge <= 1'b0;
            core_port <= 2'd0;
            core_read_data <= 32'd0;
            core_error <= 1'b0;
            cfg_valid_register <= 4'd0;
        end else begin
            cfg_valid_register <= 4'd0;
            if (!request) begin
                core_alive_flag <= 1'b1;
            end
            case (core_state)
                CORE_IDLE: begin
                    core_free <= core_alive_flag && !acknowledge && !core_start;
                    if (core_start) begin
                        core_port <= core_request_port;
                        core_error <= 1'b0;
                        if (core_global) begin
                            core_read_data <= 32'd0;
                            acknowledge <= 1'b1;
                            core_state <= CORE_HOLD;
                        end else if (core_counter) begin
                            core_read_data <= {16'd0, counter_value};
                            acknowledge <= 1'b1;
                            core_state <= CORE_HOLD;
                        end else begin
                            cfg_valid_register <= 4'd1 << core_request_port;
                            core_state <= CORE_WAIT;
                        end
                    end
                end
                CORE_WAIT: begin
                    if (gate_done) begin
                        core_read_data <= cfg_rdata[32 * core_port +: 32];
                        core_error <= cfg_error[core_port];
                        acknowledge <= 1'b1;
                        core_state <= CORE_HOLD;
                    end
                end
                default: begin
                    if (!request) begin
                        acknowledge <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (core_start) begin
            cfg_write_register <= access_write;
            cfg_address_register <= core_word;
            cfg_data_register <= access_data;
        end
    end

    // Core copies, loaded only on COMMIT
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (n = 0; n < 4; n = n + 1) begin
                cell_time_core[n] <= CELL_TIME_RESET;
                preempt_core[n] <= 8'd0;
            end
        end else if (commit) begin
            for (n = 0; n < 4; n = n + 1) begin
                cell_time_core[n] <= cell_time_register[n];
                preempt_core[n] <= preempt_register[n];
            end
        end
    end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_copy
            assign cell_time[16 * p +: 16] = cell_time_core[p];
            assign preempt[8 * p +: 8] = preempt_core[p];
        end
    endgenerate

    assign cfg_valid = cfg_valid_register;
    assign cfg_write = cfg_write_register;
    assign cfg_addr = cfg_address_register;
    assign cfg_wdata = cfg_data_register;
    assign core_alive = core_alive_flag;

endmodule
