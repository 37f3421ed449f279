// Ingress unit of one port.
// It registers the pins, checks each cell once from its header, and writes the
// kept cells into the slot that the queue's write pointer names, one word per
// cycle towards the crosspoint and its queue status. It keeps its own count of
// the cells in each queue, lowered when the credit for a freed slot passes on to
// the pins, and grants the initial credits after a core reset. A dropped cell
// that finds room in its queue gives its credit back on its lane.

module jxbar_ingress #(
    parameter PORT = 0,
    parameter QUEUES = 8
) (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire        in_first,
    input  wire [31:0] in_data,
    output reg  [2:0]  credit_valid,
    output reg  [8:0]  credit_class,
    output reg         credit_init,

    output reg  [2:0]  write_valid,
    output reg  [2:0]  abort_valid,
    output reg  [7:0]  write_address,
    output reg  [31:0] write_data,
    output reg         cell_first,
    output reg         cell_last,
    output reg         cell_express,
    output reg         cell_odd,
    output reg         cell_long,
    output reg  [5:0]  cell_k,

    input  wire [2:0]  return_valid,
    input  wire [8:0]  return_class,

    output reg  [15:0] drop_own_port,
    output reg  [15:0] drop_queue_full,
    output reg  [15:0] drop_frame
);

    localparam PAIRS = 8 - QUEUES;
    localparam ENTRIES = 3 * QUEUES;
    localparam [4:0] INIT_CREDITS = {QUEUES[3:0], 1'b0};
    localparam [4:0] QUEUE_COUNT = QUEUES[4:0];

    // Queue of a class and lowest class of a queue
    localparam [7:0] PAIRED_CLASSES = 8'hFF >> (8 - 2 * PAIRS);
    localparam [7:0] PAIRED_QUEUES = 8'hFF >> (8 - PAIRS);

    function [2:0] queue_of;
        input [2:0] traffic_class;
        begin
            if (PAIRED_CLASSES[traffic_class]) begin
                queue_of = {1'b0, traffic_class[2:1]};
            end else begin
                queue_of = traffic_class - PAIRS[2:0];
            end
        end
    endfunction

    function [2:0] lowest_class;
        input [2:0] queue;
        begin
            if (PAIRED_QUEUES[queue]) begin
                lowest_class = {queue[1:0], 1'b0};
            end else begin
                lowest_class = queue + PAIRS[2:0];
            end
        end
    endfunction

    // Input register
    reg        word_valid;
    reg        word_first;
    reg [31:0] word_data;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= in_valid && !credit_init;
        end
    end

    // Qualified by word_valid
    always @(posedge clk) begin
        word_first <= in_first;
        word_data <= in_data;
    end

    // Cell framing
    reg       in_cell;
    reg [3:0] cell_word;
    reg       cell_kept;
    reg [1:0] cell_lane;
    reg [2:0] cell_queue;
    reg       cell_slot;

    wire header = word_valid && !in_cell && word_first;
    wire body = word_valid && in_cell;

    // Header fields
    wire [1:0]  dest = word_data[1:0];
    wire [2:0]  traffic_class = word_data[4:2];
    wire        express = word_data[5];
    wire        first = word_data[6];
    wire        last = word_data[7];
    wire [10:0] length = word_data[18:8];

    wire [1:0] lane_offset = dest - PORT[1:0] - 2'd1;
    wire       own_port = (dest == PORT[1:0]);
    wire [1:0] lane = own_port ? 2'd0 : lane_offset;
    wire [2:0] queue = queue_of(traffic_class);

    // Cells needed before the gate closes: ceil(length / 60), exact below 4681
    wire [11:0] length_up = {1'b0, length} + 12'd59;
    wire [23:0] length_scaled = {12'd0, length_up} * 24'd2185;
    wire [5:0]  cells = length_scaled[22:17];
    wire        long_rest = (length >= 11'd124);
    wire [5:0]  k = (!first && long_rest) ? 6'd1 : cells;

    // Queue state, per credit lane and queue at [QUEUES*lane+queue]
    reg [ENTRIES-1:0]   frame_open;
    reg [ENTRIES-1:0]   discard;
    reg [ENTRIES-1:0]   discard_full;
    reg [ENTRIES-1:0]   write_slot;
    reg [2*ENTRIES-1:0] queued;

    // Lookup of the header's entry; the padding covers lane codes that never occur
    wire [4:0]  entry = QUEUE_COUNT * {3'd0, lane} + {2'd0, queue};
    wire [31:0] open_all = {{(32-ENTRIES){1'b0}}, frame_open};
    wire [31:0] discard_all = {{(32-ENTRIES){1'b0}}, discard};
    wire [31:0] discard_full_all = {{(32-ENTRIES){1'b0}}, discard_full};
    wire [31:0] slot_all = {{(32-ENTRIES){1'b0}}, write_slot};
    wire [63:0] queued_all = {{(64-2*ENTRIES){1'b0}}, queued};
    wire        entry_open = open_all[entry];
    wire        entry_discard = discard_all[entry];
    wire        entry_discard_full = discard_full_all[entry];
    wire        entry_full = (queued_all[2*entry +: 2] == 2'd2);
    wire        entry_slot = slot_all[entry];

    // Checks in the order of precedence
    wire rule_own = own_port;
    wire rule_rest = !rule_own && entry_discard && !first;
    wire rule_second = !rule_own && !rule_rest && first && entry_open;
    wire rule_orphan = !rule_own && !rule_rest && !first && !entry_open;
    wire rule_full = !rule_own && !rule_rest && !rule_second && !rule_orphan && entry_full;
    wire accept = header && !rule_own && !rule_rest && !rule_second && !rule_orphan && !rule_full;
    // A second first cell means that the sender left the open frame, so that frame is
    // closed by an abort; otherwise the queue would take no new frame again.
    wire lose_open = (rule_full && !first) || rule_second;
    wire start_discard = rule_second || rule_orphan || rule_full;

    // A dropped cell with room in its queue was sent against a credit
    wire give_back = header && !rule_own && !accept && !entry_full;

    wire count_own = header && rule_own;
    wire count_full = header && (rule_full || (rule_rest && entry_discard_full));
    wire count_frame = header && (rule_second || rule_orphan || (rule_rest && !entry_discard_full));

    // Framing
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            in_cell <= 1'b0;
            cell_word <= 4'd0;
            cell_kept <= 1'b0;
            cell_lane <= 2'd0;
            cell_queue <= 3'd0;
            cell_slot <= 1'b0;
        end else if (header) begin
            in_cell <= 1'b1;
            cell_word <= 4'd1;
            cell_kept <= accept;
            cell_lane <= lane;
            cell_queue <= queue;
            cell_slot <= entry_slot;
        end else if (body) begin
            in_cell <= (cell_word != 4'd15);
            cell_word <= cell_word + 4'd1;
        end
    end

    // Credit west register, the far end of the wire from the queue status
    reg [2:0] returned;
    reg [8:0] returned_class;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            returned <= 3'd0;
            returned_class <= 9'd0;
        end else begin
            returned <= return_valid;
            returned_class <= return_class;
        end
    end

    // Queue state updates
    genvar l;
    genvar q;
    generate
        for (l = 0; l < 3; l = l + 1) begin : g_lane
            wire [2:0] returned_queue = queue_of(returned_class[3*l +: 3]);
            for (q = 0; q < QUEUES; q = q + 1) begin : g_queue
                localparam E = QUEUES * l + q;
                wire here = header && !own_port && (lane == l) && (queue == q);
                wire taken = here && accept;
                wire freed = returned[l] && (returned_queue == q);

                always @(posedge clk or negedge core_rst_n) begin
                    if (!core_rst_n) begin
                        frame_open[E] <= 1'b0;
                        discard[E] <= 1'b0;
                        discard_full[E] <= 1'b0;
                        write_slot[E] <= 1'b0;
                    end else if (here) begin
                        if (taken) begin
                            frame_open[E] <= !last;
                            discard[E] <= 1'b0;
                            write_slot[E] <= !write_slot[E];
                        end else if (rule_rest) begin
                            discard[E] <= !last;
                        end else if (start_discard) begin
                            discard[E] <= !last;
                            discard_full[E] <= rule_full;
                            if (lose_open) begin
                                frame_open[E] <= 1'b0;
                            end
                        end
                    end
                end

                always @(posedge clk or negedge core_rst_n) begin
                    if (!core_rst_n) begin
                        queued[2*E +: 2] <= 2'd0;
                    end else if (taken && !freed) begin
                        queued[2*E +: 2] <= queued[2*E +: 2] + 2'd1;
                    end else if (freed && !taken) begin
                        queued[2*E +: 2] <= queued[2*E +: 2] - 2'd1;
                    end
                end
            end
        end
    endgenerate

    // Write and event registers towards the crosspoints
    wire       write_now = accept || (body && cell_kept);
    wire [2:0] write_lane = header ? (3'b001 << lane) : (3'b001 << cell_lane);

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_valid <= 3'd0;
            abort_valid <= 3'd0;
        end else begin
            write_valid <= write_now ? write_lane : 3'd0;
            abort_valid <= (header && lose_open) ? write_lane : 3'd0;
        end
    end

    // Qualified by write_valid and abort_valid. An abort names the slot of
    // the frame's last accepted cell.
    always @(posedge clk) begin
        if (header) begin
            write_address <= {queue, entry_slot ^ lose_open, 4'd0};
            cell_first <= first;
            cell_last <= last;
            cell_express <= express;
            cell_odd <= traffic_class[0];
            cell_long <= long_rest;
            cell_k <= k;
        end else begin
            write_address <= {cell_queue, cell_slot, cell_word};
        end
    end

    wire data_clk;

    jxbar_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (write_now),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    // Qualified by write_valid
    always @(posedge data_clk) begin
        write_data <= word_data;
    end

    // Drop counters
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drop_own_port <= 16'd0;
            drop_queue_full <= 16'd0;
            drop_frame <= 16'd0;
        end else begin
            if (count_own && (drop_own_port != 16'hFFFF)) begin
                drop_own_port <= drop_own_port + 16'd1;
            end
            if (count_full && (drop_queue_full != 16'hFFFF)) begin
                drop_queue_full <= drop_queue_full + 16'd1;
            end
            if (count_frame && (drop_frame != 16'hFFFF)) begin
                drop_frame <= drop_frame + 16'd1;
            end
        end
    end

    // Credits: the initial two per queue after a core reset, then freed slots
    // and dropped cells
    reg  [4:0] init_step;
    wire       init_sending = (init_step < INIT_CREDITS);
    wire [2:0] init_class = lowest_class(init_step[3:1]);

    // Credit of a dropped cell. A freed slot's credit on the same lane goes
    // first, and this one waits a cycle. One entry is enough because headers
    // and freed slots each come at least 16 cycles apart.
    reg [2:0] dropped;
    reg [2:0] dropped_class;

    wire [2:0] dropped_sent = init_sending ? 3'd0 : (dropped & ~returned);
    wire [2:0] give_back_lane = give_back ? (3'b001 << lane) : 3'd0;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dropped <= 3'd0;
            dropped_class <= 3'd0;
        end else begin
            dropped <= give_back_lane | (dropped & ~dropped_sent);
            if (give_back) begin
                dropped_class <= traffic_class;
            end
        end
    end

    wire [8:0] dropped_classes = {dropped_class, dropped_class, dropped_class};
    wire [8:0] dropped_mask = {{3{dropped_sent[2]}}, {3{dropped_sent[1]}}, {3{dropped_sent[0]}}};

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            init_step <= 5'd0;
        end else if (init_sending) begin
            init_step <= init_step + 5'd1;
        end
    end

    // Credit pins reset on the clock edge, so that they change only with clk.
    // A reset that finds the initial credits running drops credit_init for its first
    // edge, so the sender sees a new rise and clears what it counted. Outside a reset
    // credit_init is high only with all three initial credit lanes, and a reset clears
    // the lanes, so the two together mark the first edge without a flop of their own.
    always @(posedge clk) begin
        if (!core_rst_n) begin
            credit_init <= !(credit_init && credit_valid[0]);
            credit_valid <= 3'd0;
            credit_class <= 9'd0;
        end else begin
            credit_init <= init_sending;
            if (init_sending) begin
                credit_valid <= 3'b111;
                credit_class <= {init_class, init_class, init_class};
            end else begin
                credit_valid <= returned | dropped;
                credit_class <= (returned_class & ~dropped_mask) | (dropped_classes & dropped_mask);
            end
        end
    end

endmodule
