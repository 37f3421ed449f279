// Jablonec-XBAR fabric top
module jxbar #(
    parameter QUEUES = 4
) (
    input  wire         clk,
    input  wire         axi_aclk,
    input  wire         rst_n,
    input  wire         axi_aresetn,
    input  wire         scan_en,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out,

    input  wire         ig0_valid,
    input  wire         ig0_first,
    input  wire [31:0]  ig0_data,
    output wire [2:0]   ig0_credit_valid,
    output wire [8:0]   ig0_credit_class,
    output wire         ig0_credit_init,

    input  wire         ig1_valid,
    input  wire         ig1_first,
    input  wire [31:0]  ig1_data,
    output wire [2:0]   ig1_credit_valid,
    output wire [8:0]   ig1_credit_class,
    output wire         ig1_credit_init,

    input  wire         ig2_valid,
    input  wire         ig2_first,
    input  wire [31:0]  ig2_data,
    output wire [2:0]   ig2_credit_valid,
    output wire [8:0]   ig2_credit_class,
    output wire         ig2_credit_init,

    input  wire         ig3_valid,
    input  wire         ig3_first,
    input  wire [31:0]  ig3_data,
    output wire [2:0]   ig3_credit_valid,
    output wire [8:0]   ig3_credit_class,
    output wire         ig3_credit_init,

    output wire         eg0_valid,
    output wire         eg0_first,
    output wire         eg0_last,
    output wire         eg0_abort,
    output wire         eg0_express,
    output wire [31:0]  eg0_data,
    input  wire         eg0_ready,

    output wire         eg1_valid,
    output wire         eg1_first,
    output wire         eg1_last,
    output wire         eg1_abort,
    output wire         eg1_express,
    output wire [31:0]  eg1_data,
    input  wire         eg1_ready,

    output wire         eg2_valid,
    output wire         eg2_first,
    output wire         eg2_last,
    output wire         eg2_abort,
    output wire         eg2_express,
    output wire [31:0]  eg2_data,
    input  wire         eg2_ready,

    output wire         eg3_valid,
    output wire         eg3_first,
    output wire         eg3_last,
    output wire         eg3_abort,
    output wire         eg3_express,
    output wire [31:0]  eg3_data,
    input  wire         eg3_ready,

    input  wire [63:0]  ptp_time,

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
    input  wire         s_axi_rready
);

    // Scan chains are stitched after synthesis
    assign scan_out = 17'd0;

    // Resets and PTP time
    wire core_rst_n;
    wire axi_rst_n;
    wire [63:0] ptp_sample;
    wire [63:0] ptp_previous;
    wire [6:0]  ptp_advance;
    wire        ptp_advance_valid;

    jxbar_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .sync_rst_n (core_rst_n)
    );

    jxbar_reset_sync u_axi_reset_sync (
        .clk        (axi_aclk),
        .rst_n      (axi_aresetn),
        .scan_en    (scan_en),
        .sync_rst_n (axi_rst_n)
    );

    jxbar_ptp_register u_ptp_register (
        .clk               (clk),
        .ptp_time          (ptp_time),
        .ptp_sample        (ptp_sample),
        .ptp_previous      (ptp_previous),
        .ptp_advance       (ptp_advance),
        .ptp_advance_valid (ptp_advance_valid)
    );

    // Ingress side, per ingress port i and credit lane k at [3i+k]
    wire [11:0]  write_valid;
    wire [11:0]  abort_valid;
    wire [31:0]  write_address;
    wire [127:0] write_data;
    wire [3:0]   cell_first;
    wire [3:0]   cell_last;
    wire [3:0]   cell_express;
    wire [3:0]   cell_odd;
    wire [3:0]   cell_long;
    wire [23:0]  cell_k;
    wire [11:0]  return_valid;
    wire [35:0]  return_class;
    wire [191:0] drop_counts;

    // Output side, per output port o and source x at [3o+x]
    wire [12*QUEUES-1:0] head_valid;
    wire [12*QUEUES-1:0] head_first;
    wire [12*QUEUES-1:0] head_last;
    wire [12*QUEUES-1:0] head_express;
    wire [12*QUEUES-1:0] head_long;
    wire [12*QUEUES-1:0] head_slot;
    wire [72*QUEUES-1:0] head_k;
    wire [12*QUEUES-1:0] abort_pending;
    wire [11:0]  fill_busy;
    wire [35:0]  fill_queue;
    wire [11:0]  fill_slot;
    wire [47:0]  fill_word;
    wire [11:0]  grant_valid;
    wire [11:0]  abort_done;
    wire [11:0]  grant_queue;
    wire [11:0]  read_valid;
    wire [31:0]  read_address;
    wire [383:0] read_data;
    wire [127:0] egress_counts;

    // Gate engines and register unit
    wire [63:0]  cell_time;
    wire [31:0]  preempt;
    wire [3:0]   cfg_valid;
    wire         cfg_write;
    wire [11:2]  cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_done;
    wire [127:0] cfg_rdata;
    wire [3:0]   cfg_error;
    wire [31:0]  gate_open;
    wire [191:0] gate_fit;
    wire [31:0]  gate_firm;
    wire         core_alive;

    jxbar_ingress #(
        .PORT   (0),
        .QUEUES (QUEUES)
    ) u_ingress_0 (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .in_valid        (ig0_valid),
        .in_first        (ig0_first),
        .in_data         (ig0_data),
        .credit_valid    (ig0_credit_valid),
        .credit_class    (ig0_credit_class),
        .credit_init     (ig0_credit_init),
        .write_valid     (write_valid[2:0]),
        .abort_valid     (abort_valid[2:0]),
        .write_address   (write_address[7:0]),
        .write_data      (write_data[31:0]),
        .cell_first      (cell_first[0]),
        .cell_last       (cell_last[0]),
        .cell_express    (cell_express[0]),
        .cell_odd        (cell_odd[0]),
        .cell_long       (cell_long[0]),
        .cell_k          (cell_k[5:0]),
        .return_valid    (return_valid[2:0]),
        .return_class    (return_class[8:0]),
        .drop_own_port   (drop_counts[15:0]),
        .drop_queue_full (drop_counts[31:16]),
        .drop_frame      (drop_counts[47:32])
    );

    jxbar_ingress #(
        .PORT   (1),
        .QUEUES (QUEUES)
    ) u_ingress_1 (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .in_valid        (ig1_valid),
        .in_first        (ig1_first),
        .in_data         (ig1_data),
        .credit_valid    (ig1_credit_valid),
        .credit_class    (ig1_credit_class),
        .credit_init     (ig1_credit_init),
        .write_valid     (write_valid[5:3]),
        .abort_valid     (abort_valid[5:3]),
        .write_address   (write_address[15:8]),
        .write_data      (write_data[63:32]),
        .cell_first      (cell_first[1]),
        .cell_last       (cell_last[1]),
        .cell_express    (cell_express[1]),
        .cell_odd        (cell_odd[1]),
        .cell_long       (cell_long[1]),
        .cell_k          (cell_k[11:6]),
        .return_valid    (return_valid[5:3]),
        .return_class    (return_class[17:9]),
        .drop_own_port   (drop_counts[63:48]),
        .drop_queue_full (drop_counts[79:64]),
        .drop_frame      (drop_counts[95:80])
    );

    jxbar_ingress #(
        .PORT   (2),
        .QUEUES (QUEUES)
    ) u_ingress_2 (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .in_valid        (ig2_valid),
        .in_first        (ig2_first),
        .in_data         (ig2_data),
        .credit_valid    (ig2_credit_valid),
        .credit_class    (ig2_credit_class),
        .credit_init     (ig2_credit_init),
        .write_valid     (write_valid[8:6]),
        .abort_valid     (abort_valid[8:6]),
        .write_address   (write_address[23:16]),
        .write_data      (write_data[95:64]),
        .cell_first      (cell_first[2]),
        .cell_last       (cell_last[2]),
        .cell_express    (cell_express[2]),
        .cell_odd        (cell_odd[2]),
        .cell_long       (cell_long[2]),
        .cell_k          (cell_k[17:12]),
        .return_valid    (return_valid[8:6]),
        .return_class    (return_class[26:18]),
        .drop_own_port   (drop_counts[111:96]),
        .drop_queue_full (drop_counts[127:112]),
        .drop_frame      (drop_counts[143:128])
    );

    jxbar_ingress #(
        .PORT   (3),
        .QUEUES (QUEUES)
    ) u_ingress_3 (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .in_valid        (ig3_valid),
        .in_first        (ig3_first),
        .in_data         (ig3_data),
        .credit_valid    (ig3_credit_valid),
        .credit_class    (ig3_credit_class),
        .credit_init     (ig3_credit_init),
        .write_valid     (write_valid[11:9]),
        .abort_valid     (abort_valid[11:9]),
        .write_address   (write_address[31:24]),
        .write_data      (write_data[127:96]),
        .cell_first      (cell_first[3]),
        .cell_last       (cell_last[3]),
        .cell_express    (cell_express[3]),
        .cell_odd        (cell_odd[3]),
        .cell_long       (cell_long[3]),
        .cell_k          (cell_k[23:18]),
        .return_valid    (return_valid[11:9]),
        .return_class    (return_class[35:27]),
        .drop_own_port   (drop_counts[159:144]),
        .drop_queue_full (drop_counts[175:160]),
        .drop_frame      (drop_counts[191:176])
    );

    // Ingress 0 lane 0 to output 1 source 2
    jxbar_xpoint u_xpoint_0_1 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[0]),
        .write_address (write_address[7:0]),
        .write_data    (write_data[31:0]),
        .read_valid    (read_valid[5]),
        .read_address  (read_address[15:8]),
        .read_data     (read_data[191:160])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_0_1 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[0]),
        .abort_valid   (abort_valid[0]),
        .write_address (write_address[7:0]),
        .cell_first    (cell_first[0]),
        .cell_last     (cell_last[0]),
        .cell_express  (cell_express[0]),
        .cell_odd      (cell_odd[0]),
        .cell_long     (cell_long[0]),
        .cell_k        (cell_k[5:0]),
        .grant_valid   (grant_valid[5]),
        .abort_done    (abort_done[5]),
        .grant_queue   (grant_queue[5:3]),
        .read_valid    (read_valid[5]),
        .read_address  (read_address[15:8]),
        .head_valid    (head_valid[QUEUES*5+:QUEUES]),
        .head_first    (head_first[QUEUES*5+:QUEUES]),
        .head_last     (head_last[QUEUES*5+:QUEUES]),
        .head_express  (head_express[QUEUES*5+:QUEUES]),
        .head_long     (head_long[QUEUES*5+:QUEUES]),
        .head_slot     (head_slot[QUEUES*5+:QUEUES]),
        .head_k        (head_k[6*QUEUES*5+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*5+:QUEUES]),
        .fill_busy     (fill_busy[5]),
        .fill_queue    (fill_queue[17:15]),
        .fill_slot     (fill_slot[5]),
        .fill_word     (fill_word[23:20]),
        .return_valid  (return_valid[0]),
        .return_class  (return_class[2:0])
    );

    // Ingress 0 lane 1 to output 2 source 1
    jxbar_xpoint u_xpoint_0_2 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[1]),
        .write_address (write_address[7:0]),
        .write_data    (write_data[31:0]),
        .read_valid    (read_valid[7]),
        .read_address  (read_address[23:16]),
        .read_data     (read_data[255:224])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_0_2 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[1]),
        .abort_valid   (abort_valid[1]),
        .write_address (write_address[7:0]),
        .cell_first    (cell_first[0]),
        .cell_last     (cell_last[0]),
        .cell_express  (cell_express[0]),
        .cell_odd      (cell_odd[0]),
        .cell_long     (cell_long[0]),
        .cell_k        (cell_k[5:0]),
        .grant_valid   (grant_valid[7]),
        .abort_done    (abort_done[7]),
        .grant_queue   (grant_queue[8:6]),
        .read_valid    (read_valid[7]),
        .read_address  (read_address[23:16]),
        .head_valid    (head_valid[QUEUES*7+:QUEUES]),
        .head_first    (head_first[QUEUES*7+:QUEUES]),
        .head_last     (head_last[QUEUES*7+:QUEUES]),
        .head_express  (head_express[QUEUES*7+:QUEUES]),
        .head_long     (head_long[QUEUES*7+:QUEUES]),
        .head_slot     (head_slot[QUEUES*7+:QUEUES]),
        .head_k        (head_k[6*QUEUES*7+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*7+:QUEUES]),
        .fill_busy     (fill_busy[7]),
        .fill_queue    (fill_queue[23:21]),
        .fill_slot     (fill_slot[7]),
        .fill_word     (fill_word[31:28]),
        .return_valid  (return_valid[1]),
        .return_class  (return_class[5:3])
    );

    // Ingress 0 lane 2 to output 3 source 0
    jxbar_xpoint u_xpoint_0_3 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[2]),
        .write_address (write_address[7:0]),
        .write_data    (write_data[31:0]),
        .read_valid    (read_valid[9]),
        .read_address  (read_address[31:24]),
        .read_data     (read_data[319:288])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_0_3 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[2]),
        .abort_valid   (abort_valid[2]),
        .write_address (write_address[7:0]),
        .cell_first    (cell_first[0]),
        .cell_last     (cell_last[0]),
        .cell_express  (cell_express[0]),
        .cell_odd      (cell_odd[0]),
        .cell_long     (cell_long[0]),
        .cell_k        (cell_k[5:0]),
        .grant_valid   (grant_valid[9]),
        .abort_done    (abort_done[9]),
        .grant_queue   (grant_queue[11:9]),
        .read_valid    (read_valid[9]),
        .read_address  (read_address[31:24]),
        .head_valid    (head_valid[QUEUES*9+:QUEUES]),
        .head_first    (head_first[QUEUES*9+:QUEUES]),
        .head_last     (head_last[QUEUES*9+:QUEUES]),
        .head_express  (head_express[QUEUES*9+:QUEUES]),
        .head_long     (head_long[QUEUES*9+:QUEUES]),
        .head_slot     (head_slot[QUEUES*9+:QUEUES]),
        .head_k        (head_k[6*QUEUES*9+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*9+:QUEUES]),
        .fill_busy     (fill_busy[9]),
        .fill_queue    (fill_queue[29:27]),
        .fill_slot     (fill_slot[9]),
        .fill_word     (fill_word[39:36]),
        .return_valid  (return_valid[2]),
        .return_class  (return_class[8:6])
    );

    // Ingress 1 lane 2 to output 0 source 0
    jxbar_xpoint u_xpoint_1_0 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[5]),
        .write_address (write_address[15:8]),
        .write_data    (write_data[63:32]),
        .read_valid    (read_valid[0]),
        .read_address  (read_address[7:0]),
        .read_data     (read_data[31:0])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_1_0 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[5]),
        .abort_valid   (abort_valid[5]),
        .write_address (write_address[15:8]),
        .cell_first    (cell_first[1]),
        .cell_last     (cell_last[1]),
        .cell_express  (cell_express[1]),
        .cell_odd      (cell_odd[1]),
        .cell_long     (cell_long[1]),
        .cell_k        (cell_k[11:6]),
        .grant_valid   (grant_valid[0]),
        .abort_done    (abort_done[0]),
        .grant_queue   (grant_queue[2:0]),
        .read_valid    (read_valid[0]),
        .read_address  (read_address[7:0]),
        .head_valid    (head_valid[QUEUES*0+:QUEUES]),
        .head_first    (head_first[QUEUES*0+:QUEUES]),
        .head_last     (head_last[QUEUES*0+:QUEUES]),
        .head_express  (head_express[QUEUES*0+:QUEUES]),
        .head_long     (head_long[QUEUES*0+:QUEUES]),
        .head_slot     (head_slot[QUEUES*0+:QUEUES]),
        .head_k        (head_k[6*QUEUES*0+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*0+:QUEUES]),
        .fill_busy     (fill_busy[0]),
        .fill_queue    (fill_queue[2:0]),
        .fill_slot     (fill_slot[0]),
        .fill_word     (fill_word[3:0]),
        .return_valid  (return_valid[5]),
        .return_class  (return_class[17:15])
    );

    // Ingress 1 lane 0 to output 2 source 2
    jxbar_xpoint u_xpoint_1_2 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[3]),
        .write_address (write_address[15:8]),
        .write_data    (write_data[63:32]),
        .read_valid    (read_valid[8]),
        .read_address  (read_address[23:16]),
        .read_data     (read_data[287:256])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_1_2 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[3]),
        .abort_valid   (abort_valid[3]),
        .write_address (write_address[15:8]),
        .cell_first    (cell_first[1]),
        .cell_last     (cell_last[1]),
        .cell_express  (cell_express[1]),
        .cell_odd      (cell_odd[1]),
        .cell_long     (cell_long[1]),
        .cell_k        (cell_k[11:6]),
        .grant_valid   (grant_valid[8]),
        .abort_done    (abort_done[8]),
        .grant_queue   (grant_queue[8:6]),
        .read_valid    (read_valid[8]),
        .read_address  (read_address[23:16]),
        .head_valid    (head_valid[QUEUES*8+:QUEUES]),
        .head_first    (head_first[QUEUES*8+:QUEUES]),
        .head_last     (head_last[QUEUES*8+:QUEUES]),
        .head_express  (head_express[QUEUES*8+:QUEUES]),
        .head_long     (head_long[QUEUES*8+:QUEUES]),
        .head_slot     (head_slot[QUEUES*8+:QUEUES]),
        .head_k        (head_k[6*QUEUES*8+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*8+:QUEUES]),
        .fill_busy     (fill_busy[8]),
        .fill_queue    (fill_queue[26:24]),
        .fill_slot     (fill_slot[8]),
        .fill_word     (fill_word[35:32]),
        .return_valid  (return_valid[3]),
        .return_class  (return_class[11:9])
    );

    // Ingress 1 lane 1 to output 3 source 1
    jxbar_xpoint u_xpoint_1_3 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[4]),
        .write_address (write_address[15:8]),
        .write_data    (write_data[63:32]),
        .read_valid    (read_valid[10]),
        .read_address  (read_address[31:24]),
        .read_data     (read_data[351:320])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_1_3 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[4]),
        .abort_valid   (abort_valid[4]),
        .write_address (write_address[15:8]),
        .cell_first    (cell_first[1]),
        .cell_last     (cell_last[1]),
        .cell_express  (cell_express[1]),
        .cell_odd      (cell_odd[1]),
        .cell_long     (cell_long[1]),
        .cell_k        (cell_k[11:6]),
        .grant_valid   (grant_valid[10]),
        .abort_done    (abort_done[10]),
        .grant_queue   (grant_queue[11:9]),
        .read_valid    (read_valid[10]),
        .read_address  (read_address[31:24]),
        .head_valid    (head_valid[QUEUES*10+:QUEUES]),
        .head_first    (head_first[QUEUES*10+:QUEUES]),
        .head_last     (head_last[QUEUES*10+:QUEUES]),
        .head_express  (head_express[QUEUES*10+:QUEUES]),
        .head_long     (head_long[QUEUES*10+:QUEUES]),
        .head_slot     (head_slot[QUEUES*10+:QUEUES]),
        .head_k        (head_k[6*QUEUES*10+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*10+:QUEUES]),
        .fill_busy     (fill_busy[10]),
        .fill_queue    (fill_queue[32:30]),
        .fill_slot     (fill_slot[10]),
        .fill_word     (fill_word[43:40]),
        .return_valid  (return_valid[4]),
        .return_class  (return_class[14:12])
    );

    // Ingress 2 lane 1 to output 0 source 1
    jxbar_xpoint u_xpoint_2_0 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[7]),
        .write_address (write_address[23:16]),
        .write_data    (write_data[95:64]),
        .read_valid    (read_valid[1]),
        .read_address  (read_address[7:0]),
        .read_data     (read_data[63:32])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_2_0 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[7]),
        .abort_valid   (abort_valid[7]),
        .write_address (write_address[23:16]),
        .cell_first    (cell_first[2]),
        .cell_last     (cell_last[2]),
        .cell_express  (cell_express[2]),
        .cell_odd      (cell_odd[2]),
        .cell_long     (cell_long[2]),
        .cell_k        (cell_k[17:12]),
        .grant_valid   (grant_valid[1]),
        .abort_done    (abort_done[1]),
        .grant_queue   (grant_queue[2:0]),
        .read_valid    (read_valid[1]),
        .read_address  (read_address[7:0]),
        .head_valid    (head_valid[QUEUES*1+:QUEUES]),
        .head_first    (head_first[QUEUES*1+:QUEUES]),
        .head_last     (head_last[QUEUES*1+:QUEUES]),
        .head_express  (head_express[QUEUES*1+:QUEUES]),
        .head_long     (head_long[QUEUES*1+:QUEUES]),
        .head_slot     (head_slot[QUEUES*1+:QUEUES]),
        .head_k        (head_k[6*QUEUES*1+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*1+:QUEUES]),
        .fill_busy     (fill_busy[1]),
        .fill_queue    (fill_queue[5:3]),
        .fill_slot     (fill_slot[1]),
        .fill_word     (fill_word[7:4]),
        .return_valid  (return_valid[7]),
        .return_class  (return_class[23:21])
    );

    // Ingress 2 lane 2 to output 1 source 0
    jxbar_xpoint u_xpoint_2_1 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[8]),
        .write_address (write_address[23:16]),
        .write_data    (write_data[95:64]),
        .read_valid    (read_valid[3]),
        .read_address  (read_address[15:8]),
        .read_data     (read_data[127:96])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_2_1 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[8]),
        .abort_valid   (abort_valid[8]),
        .write_address (write_address[23:16]),
        .cell_first    (cell_first[2]),
        .cell_last     (cell_last[2]),
        .cell_express  (cell_express[2]),
        .cell_odd      (cell_odd[2]),
        .cell_long     (cell_long[2]),
        .cell_k        (cell_k[17:12]),
        .grant_valid   (grant_valid[3]),
        .abort_done    (abort_done[3]),
        .grant_queue   (grant_queue[5:3]),
        .read_valid    (read_valid[3]),
        .read_address  (read_address[15:8]),
        .head_valid    (head_valid[QUEUES*3+:QUEUES]),
        .head_first    (head_first[QUEUES*3+:QUEUES]),
        .head_last     (head_last[QUEUES*3+:QUEUES]),
        .head_express  (head_express[QUEUES*3+:QUEUES]),
        .head_long     (head_long[QUEUES*3+:QUEUES]),
        .head_slot     (head_slot[QUEUES*3+:QUEUES]),
        .head_k        (head_k[6*QUEUES*3+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*3+:QUEUES]),
        .fill_busy     (fill_busy[3]),
        .fill_queue    (fill_queue[11:9]),
        .fill_slot     (fill_slot[3]),
        .fill_word     (fill_word[15:12]),
        .return_valid  (return_valid[8]),
        .return_class  (return_class[26:24])
    );

    // Ingress 2 lane 0 to output 3 source 2
    jxbar_xpoint u_xpoint_2_3 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[6]),
        .write_address (write_address[23:16]),
        .write_data    (write_data[95:64]),
        .read_valid    (read_valid[11]),
        .read_address  (read_address[31:24]),
        .read_data     (read_data[383:352])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_2_3 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[6]),
        .abort_valid   (abort_valid[6]),
        .write_address (write_address[23:16]),
        .cell_first    (cell_first[2]),
        .cell_last     (cell_last[2]),
        .cell_express  (cell_express[2]),
        .cell_odd      (cell_odd[2]),
        .cell_long     (cell_long[2]),
        .cell_k        (cell_k[17:12]),
        .grant_valid   (grant_valid[11]),
        .abort_done    (abort_done[11]),
        .grant_queue   (grant_queue[11:9]),
        .read_valid    (read_valid[11]),
        .read_address  (read_address[31:24]),
        .head_valid    (head_valid[QUEUES*11+:QUEUES]),
        .head_first    (head_first[QUEUES*11+:QUEUES]),
        .head_last     (head_last[QUEUES*11+:QUEUES]),
        .head_express  (head_express[QUEUES*11+:QUEUES]),
        .head_long     (head_long[QUEUES*11+:QUEUES]),
        .head_slot     (head_slot[QUEUES*11+:QUEUES]),
        .head_k        (head_k[6*QUEUES*11+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*11+:QUEUES]),
        .fill_busy     (fill_busy[11]),
        .fill_queue    (fill_queue[35:33]),
        .fill_slot     (fill_slot[11]),
        .fill_word     (fill_word[47:44]),
        .return_valid  (return_valid[6]),
        .return_class  (return_class[20:18])
    );

    // Ingress 3 lane 0 to output 0 source 2
    jxbar_xpoint u_xpoint_3_0 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[9]),
        .write_address (write_address[31:24]),
        .write_data    (write_data[127:96]),
        .read_valid    (read_valid[2]),
        .read_address  (read_address[7:0]),
        .read_data     (read_data[95:64])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_3_0 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[9]),
        .abort_valid   (abort_valid[9]),
        .write_address (write_address[31:24]),
        .cell_first    (cell_first[3]),
        .cell_last     (cell_last[3]),
        .cell_express  (cell_express[3]),
        .cell_odd      (cell_odd[3]),
        .cell_long     (cell_long[3]),
        .cell_k        (cell_k[23:18]),
        .grant_valid   (grant_valid[2]),
        .abort_done    (abort_done[2]),
        .grant_queue   (grant_queue[2:0]),
        .read_valid    (read_valid[2]),
        .read_address  (read_address[7:0]),
        .head_valid    (head_valid[QUEUES*2+:QUEUES]),
        .head_first    (head_first[QUEUES*2+:QUEUES]),
        .head_last     (head_last[QUEUES*2+:QUEUES]),
        .head_express  (head_express[QUEUES*2+:QUEUES]),
        .head_long     (head_long[QUEUES*2+:QUEUES]),
        .head_slot     (head_slot[QUEUES*2+:QUEUES]),
        .head_k        (head_k[6*QUEUES*2+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*2+:QUEUES]),
        .fill_busy     (fill_busy[2]),
        .fill_queue    (fill_queue[8:6]),
        .fill_slot     (fill_slot[2]),
        .fill_word     (fill_word[11:8]),
        .return_valid  (return_valid[9]),
        .return_class  (return_class[29:27])
    );

    // Ingress 3 lane 1 to output 1 source 1
    jxbar_xpoint u_xpoint_3_1 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[10]),
        .write_address (write_address[31:24]),
        .write_data    (write_data[127:96]),
        .read_valid    (read_valid[4]),
        .read_address  (read_address[15:8]),
        .read_data     (read_data[159:128])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_3_1 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[10]),
        .abort_valid   (abort_valid[10]),
        .write_address (write_address[31:24]),
        .cell_first    (cell_first[3]),
        .cell_last     (cell_last[3]),
        .cell_express  (cell_express[3]),
        .cell_odd      (cell_odd[3]),
        .cell_long     (cell_long[3]),
        .cell_k        (cell_k[23:18]),
        .grant_valid   (grant_valid[4]),
        .abort_done    (abort_done[4]),
        .grant_queue   (grant_queue[5:3]),
        .read_valid    (read_valid[4]),
        .read_address  (read_address[15:8]),
        .head_valid    (head_valid[QUEUES*4+:QUEUES]),
        .head_first    (head_first[QUEUES*4+:QUEUES]),
        .head_last     (head_last[QUEUES*4+:QUEUES]),
        .head_express  (head_express[QUEUES*4+:QUEUES]),
        .head_long     (head_long[QUEUES*4+:QUEUES]),
        .head_slot     (head_slot[QUEUES*4+:QUEUES]),
        .head_k        (head_k[6*QUEUES*4+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*4+:QUEUES]),
        .fill_busy     (fill_busy[4]),
        .fill_queue    (fill_queue[14:12]),
        .fill_slot     (fill_slot[4]),
        .fill_word     (fill_word[19:16]),
        .return_valid  (return_valid[10]),
        .return_class  (return_class[32:30])
    );

    // Ingress 3 lane 2 to output 2 source 0
    jxbar_xpoint u_xpoint_3_2 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[11]),
        .write_address (write_address[31:24]),
        .write_data    (write_data[127:96]),
        .read_valid    (read_valid[6]),
        .read_address  (read_address[23:16]),
        .read_data     (read_data[223:192])
    );

    jxbar_xpoint_status #(
        .QUEUES (QUEUES)
    ) u_status_3_2 (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (write_valid[11]),
        .abort_valid   (abort_valid[11]),
        .write_address (write_address[31:24]),
        .cell_first    (cell_first[3]),
        .cell_last     (cell_last[3]),
        .cell_express  (cell_express[3]),
        .cell_odd      (cell_odd[3]),
        .cell_long     (cell_long[3]),
        .cell_k        (cell_k[23:18]),
        .grant_valid   (grant_valid[6]),
        .abort_done    (abort_done[6]),
        .grant_queue   (grant_queue[8:6]),
        .read_valid    (read_valid[6]),
        .read_address  (read_address[23:16]),
        .head_valid    (head_valid[QUEUES*6+:QUEUES]),
        .head_first    (head_first[QUEUES*6+:QUEUES]),
        .head_last     (head_last[QUEUES*6+:QUEUES]),
        .head_express  (head_express[QUEUES*6+:QUEUES]),
        .head_long     (head_long[QUEUES*6+:QUEUES]),
        .head_slot     (head_slot[QUEUES*6+:QUEUES]),
        .head_k        (head_k[6*QUEUES*6+:6*QUEUES]),
        .abort_pending (abort_pending[QUEUES*6+:QUEUES]),
        .fill_busy     (fill_busy[6]),
        .fill_queue    (fill_queue[20:18]),
        .fill_slot     (fill_slot[6]),
        .fill_word     (fill_word[27:24]),
        .return_valid  (return_valid[11]),
        .return_class  (return_class[35:33])
    );

    jxbar_egress #(
        .QUEUES (QUEUES)
    ) u_egress_0 (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .gate_open        (gate_open[7:0]),
        .gate_fit         (gate_fit[47:0]),
        .gate_firm        (gate_firm[7:0]),
        .preempt          (preempt[7:0]),
        .head_valid       (head_valid[3*QUEUES*0+:3*QUEUES]),
        .head_first       (head_first[3*QUEUES*0+:3*QUEUES]),
        .head_last        (head_last[3*QUEUES*0+:3*QUEUES]),
        .head_express     (head_express[3*QUEUES*0+:3*QUEUES]),
        .head_long        (head_long[3*QUEUES*0+:3*QUEUES]),
        .head_slot        (head_slot[3*QUEUES*0+:3*QUEUES]),
        .head_k           (head_k[18*QUEUES*0+:18*QUEUES]),
        .abort_pending    (abort_pending[3*QUEUES*0+:3*QUEUES]),
        .fill_busy        (fill_busy[2:0]),
        .fill_queue       (fill_queue[8:0]),
        .fill_slot        (fill_slot[2:0]),
        .fill_word        (fill_word[11:0]),
        .grant_valid      (grant_valid[2:0]),
        .abort_done       (abort_done[2:0]),
        .grant_queue      (grant_queue[2:0]),
        .read_valid       (read_valid[2:0]),
        .read_address     (read_address[7:0]),
        .read_data        (read_data[95:0]),
        .out_valid        (eg0_valid),
        .out_first        (eg0_first),
        .out_last         (eg0_last),
        .out_abort        (eg0_abort),
        .out_express      (eg0_express),
        .out_data         (eg0_data),
        .out_ready        (eg0_ready),
        .express_mismatch (egress_counts[15:0]),
        .gate_overrun     (egress_counts[31:16])
    );

    jxbar_egress #(
        .QUEUES (QUEUES)
    ) u_egress_1 (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .gate_open        (gate_open[15:8]),
        .gate_fit         (gate_fit[95:48]),
        .gate_firm        (gate_firm[15:8]),
        .preempt          (preempt[15:8]),
        .head_valid       (head_valid[3*QUEUES*1+:3*QUEUES]),
        .head_first       (head_first[3*QUEUES*1+:3*QUEUES]),
        .head_last        (head_last[3*QUEUES*1+:3*QUEUES]),
        .head_express     (head_express[3*QUEUES*1+:3*QUEUES]),
        .head_long        (head_long[3*QUEUES*1+:3*QUEUES]),
        .head_slot        (head_slot[3*QUEUES*1+:3*QUEUES]),
        .head_k           (head_k[18*QUEUES*1+:18*QUEUES]),
        .abort_pending    (abort_pending[3*QUEUES*1+:3*QUEUES]),
        .fill_busy        (fill_busy[5:3]),
        .fill_queue       (fill_queue[17:9]),
        .fill_slot        (fill_slot[5:3]),
        .fill_word        (fill_word[23:12]),
        .grant_valid      (grant_valid[5:3]),
        .abort_done       (abort_done[5:3]),
        .grant_queue      (grant_queue[5:3]),
        .read_valid       (read_valid[5:3]),
        .read_address     (read_address[15:8]),
        .read_data        (read_data[191:96]),
        .out_valid        (eg1_valid),
        .out_first        (eg1_first),
        .out_last         (eg1_last),
        .out_abort        (eg1_abort),
        .out_express      (eg1_express),
        .out_data         (eg1_data),
        .out_ready        (eg1_ready),
        .express_mismatch (egress_counts[47:32]),
        .gate_overrun     (egress_counts[63:48])
    );

    jxbar_egress #(
        .QUEUES (QUEUES)
    ) u_egress_2 (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .gate_open        (gate_open[23:16]),
        .gate_fit         (gate_fit[143:96]),
        .gate_firm        (gate_firm[23:16]),
        .preempt          (preempt[23:16]),
        .head_valid       (head_valid[3*QUEUES*2+:3*QUEUES]),
        .head_first       (head_first[3*QUEUES*2+:3*QUEUES]),
        .head_last        (head_last[3*QUEUES*2+:3*QUEUES]),
        .head_express     (head_express[3*QUEUES*2+:3*QUEUES]),
        .head_long        (head_long[3*QUEUES*2+:3*QUEUES]),
        .head_slot        (head_slot[3*QUEUES*2+:3*QUEUES]),
        .head_k           (head_k[18*QUEUES*2+:18*QUEUES]),
        .abort_pending    (abort_pending[3*QUEUES*2+:3*QUEUES]),
        .fill_busy        (fill_busy[8:6]),
        .fill_queue       (fill_queue[26:18]),
        .fill_slot        (fill_slot[8:6]),
        .fill_word        (fill_word[35:24]),
        .grant_valid      (grant_valid[8:6]),
        .abort_done       (abort_done[8:6]),
        .grant_queue      (grant_queue[8:6]),
        .read_valid       (read_valid[8:6]),
        .read_address     (read_address[23:16]),
        .read_data        (read_data[287:192]),
        .out_valid        (eg2_valid),
        .out_first        (eg2_first),
        .out_last         (eg2_last),
        .out_abort        (eg2_abort),
        .out_express      (eg2_express),
        .out_data         (eg2_data),
        .out_ready        (eg2_ready),
        .express_mismatch (egress_counts[79:64]),
        .gate_overrun     (egress_counts[95:80])
    );

    jxbar_egress #(
        .QUEUES (QUEUES)
    ) u_egress_3 (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .gate_open        (gate_open[31:24]),
        .gate_fit         (gate_fit[191:144]),
        .gate_firm        (gate_firm[31:24]),
        .preempt          (preempt[31:24]),
        .head_valid       (head_valid[3*QUEUES*3+:3*QUEUES]),
        .head_first       (head_first[3*QUEUES*3+:3*QUEUES]),
        .head_last        (head_last[3*QUEUES*3+:3*QUEUES]),
        .head_express     (head_express[3*QUEUES*3+:3*QUEUES]),
        .head_long        (head_long[3*QUEUES*3+:3*QUEUES]),
        .head_slot        (head_slot[3*QUEUES*3+:3*QUEUES]),
        .head_k           (head_k[18*QUEUES*3+:18*QUEUES]),
        .abort_pending    (abort_pending[3*QUEUES*3+:3*QUEUES]),
        .fill_busy        (fill_busy[11:9]),
        .fill_queue       (fill_queue[35:27]),
        .fill_slot        (fill_slot[11:9]),
        .fill_word        (fill_word[47:36]),
        .grant_valid      (grant_valid[11:9]),
        .abort_done       (abort_done[11:9]),
        .grant_queue      (grant_queue[11:9]),
        .read_valid       (read_valid[11:9]),
        .read_address     (read_address[31:24]),
        .read_data        (read_data[383:288]),
        .out_valid        (eg3_valid),
        .out_first        (eg3_first),
        .out_last         (eg3_last),
        .out_abort        (eg3_abort),
        .out_express      (eg3_express),
        .out_data         (eg3_data),
        .out_ready        (eg3_ready),
        .express_mismatch (egress_counts[111:96]),
        .gate_overrun     (egress_counts[127:112])
    );

    jxbar_gate #(
        .QUEUES (QUEUES)
    ) u_gate_0 (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .ptp_previous      (ptp_previous),
        .ptp_advance       (ptp_advance),
        .ptp_advance_valid (ptp_advance_valid),
        .cell_time         (cell_time[15:0]),
        .cfg_valid         (cfg_valid[0]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_done          (cfg_done[0]),
        .cfg_rdata         (cfg_rdata[31:0]),
        .cfg_error         (cfg_error[0]),
        .gate_open         (gate_open[7:0]),
        .gate_fit          (gate_fit[47:0]),
        .gate_firm         (gate_firm[7:0])
    );

    jxbar_gate #(
        .QUEUES (QUEUES)
    ) u_gate_1 (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .ptp_previous      (ptp_previous),
        .ptp_advance       (ptp_advance),
        .ptp_advance_valid (ptp_advance_valid),
        .cell_time         (cell_time[31:16]),
        .cfg_valid         (cfg_valid[1]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_done          (cfg_done[1]),
        .cfg_rdata         (cfg_rdata[63:32]),
        .cfg_error         (cfg_error[1]),
        .gate_open         (gate_open[15:8]),
        .gate_fit          (gate_fit[95:48]),
        .gate_firm         (gate_firm[15:8])
    );

    jxbar_gate #(
        .QUEUES (QUEUES)
    ) u_gate_2 (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .ptp_previous      (ptp_previous),
        .ptp_advance       (ptp_advance),
        .ptp_advance_valid (ptp_advance_valid),
        .cell_time         (cell_time[47:32]),
        .cfg_valid         (cfg_valid[2]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_done          (cfg_done[2]),
        .cfg_rdata         (cfg_rdata[95:64]),
        .cfg_error         (cfg_error[2]),
        .gate_open         (gate_open[23:16]),
        .gate_fit          (gate_fit[143:96]),
        .gate_firm         (gate_firm[23:16])
    );

    jxbar_gate #(
        .QUEUES (QUEUES)
    ) u_gate_3 (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .ptp_previous      (ptp_previous),
        .ptp_advance       (ptp_advance),
        .ptp_advance_valid (ptp_advance_valid),
        .cell_time         (cell_time[63:48]),
        .cfg_valid         (cfg_valid[3]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_done          (cfg_done[3]),
        .cfg_rdata         (cfg_rdata[127:96]),
        .cfg_error         (cfg_error[3]),
        .gate_open         (gate_open[31:24]),
        .gate_fit          (gate_fit[191:144]),
        .gate_firm         (gate_firm[31:24])
    );

    jxbar_regs #(
        .QUEUES (QUEUES)
    ) u_regs (
        .axi_aclk      (axi_aclk),
        .axi_rst_n     (axi_rst_n),
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .cell_time     (cell_time),
        .preempt       (preempt),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_done      (cfg_done),
        .cfg_rdata     (cfg_rdata),
        .cfg_error     (cfg_error),
        .drop_counts   (drop_counts),
        .egress_counts (egress_counts),
        .core_alive    (core_alive)
    );

endmodule
