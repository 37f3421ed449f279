// Queue status of one crosspoint, placed beside its output scheduler.
// It keeps the occupancy and header flags of every slot, the words written to
// the cell in progress, and the abort marks of frames that lost a cell. Events
// from the ingress unit land in plain registers at the end of their long wire
// and are applied one edge later, so every output also looks through the event
// register to show the state as of the event's own edge.

module jxbar_xpoint_status #(
    parameter QUEUES = 8
) (
    input  wire                clk,
    input  wire                core_rst_n,
    input  wire                scan_en,

    input  wire                write_valid,
    input  wire                abort_valid,
    input  wire [7:0]          write_address,
    input  wire                cell_first,
    input  wire                cell_last,
    input  wire                cell_express,
    input  wire                cell_odd,
    input  wire                cell_long,
    input  wire [5:0]          cell_k,

    input  wire                grant_valid,
    input  wire                abort_done,
    input  wire [2:0]          grant_queue,
    input  wire                read_valid,
    input  wire [7:0]          read_address,

    output wire [QUEUES-1:0]   head_valid,
    output wire [QUEUES-1:0]   head_first,
    output wire [QUEUES-1:0]   head_last,
    output wire [QUEUES-1:0]   head_express,
    output wire [QUEUES-1:0]   head_long,
    output wire [QUEUES-1:0]   head_slot,
    output wire [6*QUEUES-1:0] head_k,
    output wire [QUEUES-1:0]   abort_pending,
    output wire                fill_busy,
    output wire [2:0]          fill_queue,
    output wire                fill_slot,
    output wire [3:0]          fill_word,

    output reg                 return_valid,
    output reg  [2:0]          return_class
);

    localparam PAIRS = 8 - QUEUES;
    localparam SLOTS = 2 * QUEUES;

    // Event register at the end of the ingress wire
    reg       event_write;
    reg       event_abort;
    reg [2:0] event_queue;
    reg       event_slot;
    reg [3:0] event_word;
    reg       event_first;
    reg       event_last;
    reg       event_express;
    reg       event_odd;
    reg       event_long;
    reg [5:0] event_k;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            event_write <= 1'b0;
            event_abort <= 1'b0;
        end else begin
            event_write <= write_valid;
            event_abort <= abort_valid;
        end
    end

    // Fields are qualified by the two valid bits above, so they need no reset
    always @(posedge clk) begin
        event_queue <= write_address[7:5];
        event_slot <= write_address[4];
        event_word <= write_address[3:0];
        event_first <= cell_first;
        event_last <= cell_last;
        event_express <= cell_express;
        event_odd <= cell_odd;
        event_long <= cell_long;
        event_k <= cell_k;
    end

    wire event_start = event_write && (event_word == 4'd0);

    // Slot freed when word 15 is read
    wire       free_valid = read_valid && (read_address[3:0] == 4'd15);
    wire [2:0] free_queue = read_address[7:5];
    wire       free_slot = read_address[4];

    // Slot state
    reg [SLOTS-1:0]   occupied;
    reg [SLOTS-1:0]   slot_granted;
    reg [SLOTS-1:0]   slot_abort;
    wire [SLOTS-1:0]   slot_first;
    wire [SLOTS-1:0]   slot_last;
    wire [SLOTS-1:0]   slot_express;
    wire [SLOTS-1:0]   slot_odd;
    wire [SLOTS-1:0]   slot_long;
    wire [6*SLOTS-1:0] slot_k;
    reg [QUEUES-1:0]  grant_slot;
    reg [QUEUES-1:0]  abort_now;

    genvar q;
    genvar s;
    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : g_queue
            for (s = 0; s < 2; s = s + 1) begin : g_slot
                wire start_here = event_start && (event_queue == q) && (event_slot == s);
                wire free_here = free_valid && (free_queue == q) && (free_slot == s);
                wire abort_here = event_abort && (event_queue == q) && (event_slot == s);
                wire grant_here = grant_valid && (grant_queue == q) && (grant_slot[q] == s);

                always @(posedge clk or negedge core_rst_n) begin
                    if (!core_rst_n) begin
                        occupied[2*q+s] <= 1'b0;
                        slot_granted[2*q+s] <= 1'b0;
                        slot_abort[2*q+s] <= 1'b0;
                    end else begin
                        if (start_here) begin
                            occupied[2*q+s] <= 1'b1;
                        end else if (free_here) begin
                            occupied[2*q+s] <= 1'b0;
                        end
                        if (free_here) begin
                            slot_granted[2*q+s] <= 1'b0;
                        end else if (grant_here) begin
                            slot_granted[2*q+s] <= 1'b1;
                        end
                        if (free_here) begin
                            slot_abort[2*q+s] <= 1'b0;
                        end else if (abort_here && occupied[2*q+s]) begin
                            slot_abort[2*q+s] <= 1'b1;
                        end
                    end
                end

                wire       header_clk;
                reg        header_first;
                reg        header_last;
                reg        header_express;
                reg        header_long;
                reg  [5:0] header_k;

                jxbar_clock_gate u_header_gate (
                    .clk       (clk),
                    .enable    (start_here),
                    .scan_en   (scan_en),
                    .gated_clk (header_clk)
                );

                // Header flags are read only while the slot is occupied
                always @(posedge header_clk) begin
                    header_first <= event_first;
                    header_last <= event_last;
                    header_express <= event_express;
                    header_long <= event_long;
                    header_k <= event_k;
                end

                assign slot_first[2*q+s] = header_first;
                assign slot_last[2*q+s] = header_last;
                assign slot_express[2*q+s] = header_express;
                assign slot_long[2*q+s] = header_long;
                assign slot_k[12*q+6*s +: 6] = header_k;

                // Only a queue shared by two classes needs the class of its cells
                if (q < PAIRS) begin : g_pair
                    reg header_odd;

                    always @(posedge header_clk) begin
                        header_odd <= event_odd;
                    end

                    assign slot_odd[2*q+s] = header_odd;
                end else begin : g_single
                    assign slot_odd[2*q+s] = 1'b0;
                end
            end

            // The frame's last queued cell has left, or is leaving now, so
            // the abort word is due as soon as the scheduler can send it.
            wire abort_slot = event_slot;
            wire abort_direct = event_abort && (event_queue == q) &&
                                (!occupied[2*q+abort_slot] ||
                                 (free_valid && (free_queue == q) && (free_slot == abort_slot)));
            wire abort_released = free_valid && (free_queue == q) && slot_abort[2*q+free_slot];

            always @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    grant_slot[q] <= 1'b0;
                    abort_now[q] <= 1'b0;
                end else begin
                    if (grant_valid && (grant_queue == q)) begin
                        grant_slot[q] <= ~grant_slot[q];
                    end
                    if (abort_direct || abort_released) begin
                        abort_now[q] <= 1'b1;
                    end else if (abort_done && (grant_queue == q)) begin
                        abort_now[q] <= 1'b0;
                    end
                end
            end

            // Head cell, looking through the event register
            wire head = grant_slot[q];
            wire stored = occupied[2*q+head];
            wire arriving = event_start && (event_queue == q) && (event_slot == head);

            assign head_valid[q] = stored || arriving;
            assign head_first[q] = stored ? slot_first[2*q+head] : event_first;
            assign head_last[q] = stored ? slot_last[2*q+head] : event_last;
            assign head_express[q] = stored ? slot_express[2*q+head] : event_express;
            assign head_long[q] = stored ? slot_long[2*q+head] : event_long;

            // A cell that must be followed by the next one without a pause asks for
            // two spare cells of T until that cell is queued, so that a slow sender
            // rarely leaves the frame waiting past its gate close. The margin applies
            // only near a close, so the latency of a cell well inside its window is kept.
            wire [5:0] cell_need = stored ? slot_k[12*q+6*head +: 6] : event_k;
            wire       follower_due = !head_last[q] && (cell_need > 6'd1);
            // The other slot holds the next cell only once the cell granted from it is freed
            wire       other = !head;
            wire       follower_known = (occupied[2*q+other] && !slot_granted[2*q+other]) || abort_now[q];
            wire [5:0] need_pending = cell_need + 6'd2;

            assign head_k[6*q +: 6] = (follower_due && !follower_known) ? need_pending : cell_need;
            assign head_slot[q] = head;
            assign abort_pending[q] = abort_now[q];
        end
    endgenerate

    // Cell in progress
    reg       fill_busy_q;
    reg [2:0] fill_queue_q;
    reg       fill_slot_q;
    reg [3:0] fill_word_q;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fill_busy_q <= 1'b0;
        end else if (event_write) begin
            fill_busy_q <= (event_word != 4'd15);
        end
    end

    // Position of the cell in progress, read only while fill_busy_q is set
    always @(posedge clk) begin
        if (event_write) begin
            fill_queue_q <= event_queue;
            fill_slot_q <= event_slot;
            fill_word_q <= event_word;
        end
    end

    assign fill_busy = event_write || fill_busy_q;
    assign fill_queue = event_write ? event_queue : fill_queue_q;
    assign fill_slot = event_write ? event_slot : fill_slot_q;
    assign fill_word = event_write ? event_word : fill_word_q;

    // Credit register at the start of the wire back west
    wire [2:0] free_class;

    generate
        if (PAIRS == 0) begin : g_single
            assign free_class = free_queue;
        end else begin : g_paired
            localparam [7:0] PAIRED_QUEUES = 8'hFF >> (8 - PAIRS);
            wire free_odd = slot_odd[{free_queue[1:0], free_slot}];
            assign free_class = PAIRED_QUEUES[free_queue] ? {free_queue[1:0], free_odd} : free_queue + PAIRS[2:0];
        end
    endgenerate

    // The class is reset as well, because it passes to the credit pins
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            return_valid <= 1'b0;
            return_class <= 3'd0;
        end else begin
            return_valid <= free_valid;
            if (free_valid) begin
                return_class <= free_class;
            end
        end
    end

endmodule
