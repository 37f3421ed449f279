// Output scheduler of one port.
// Between cells it picks the next cell from the three crosspoints under the
// frame locks, gate masks, guard band and preemption rules, then reads the cell
// word by word, never ahead of the words written. Reads in flight are bounded by
// the free places of the egress register and its skid buffer, so a word read
// while ready was low is never lost. An express frame whose next cell misses its
// gate is closed by an abort word, and its remaining cells are read only at word
// 15, to free their slots, and never reach the port.

module jxbar_egress #(
    parameter QUEUES = 8
) (
    input  wire                  clk,
    input  wire                  core_rst_n,
    input  wire                  scan_en,

    input  wire [7:0]            gate_open,
    input  wire [47:0]           gate_fit,
    input  wire [7:0]            gate_firm,
    input  wire [7:0]            preempt,

    input  wire [3*QUEUES-1:0]   head_valid,
    input  wire [3*QUEUES-1:0]   head_first,
    input  wire [3*QUEUES-1:0]   head_last,
    input  wire [3*QUEUES-1:0]   head_express,
    input  wire [3*QUEUES-1:0]   head_long,
    input  wire [3*QUEUES-1:0]   head_slot,
    input  wire [18*QUEUES-1:0]  head_k,
    input  wire [3*QUEUES-1:0]   abort_pending,
    input  wire [2:0]            fill_busy,
    input  wire [8:0]            fill_queue,
    input  wire [2:0]            fill_slot,
    input  wire [11:0]           fill_word,

    output reg  [2:0]            grant_valid,
    output reg  [2:0]            abort_done,
    output reg  [2:0]            grant_queue,
    output reg  [2:0]            read_valid,
    output reg  [7:0]            read_address,
    input  wire [95:0]           read_data,

    output reg                   out_valid,
    output reg                   out_first,
    output reg                   out_last,
    output reg                   out_abort,
    output reg                   out_express,
    output reg  [31:0]           out_data,
    input  wire                  out_ready,

    output reg  [15:0]           express_mismatch,
    output reg  [15:0]           gate_overrun
);

    localparam PAIRS = 8 - QUEUES;
    localparam CANDIDATES = 3 * QUEUES;

    // Words between the read address register and the MAC: three in flight,
    // one in the egress register and four in the skid buffer.
    localparam [2:0] WORD_ROOM = 3'd5;

    // Cycles that a preemptable frame may wait at a gate that lets none of its cells go
    localparam HELD_LIMIT = 262144;
    localparam [17:0] HELD_LAST = HELD_LIMIT - 1;

    // Round robin among three sources, starting after the last one served
    function [2:0] next_in_turn;
        input [2:0] request;
        input [1:0] last;
        begin
            case (last)
                2'd0: next_in_turn = request[1] ? 3'b010 : request[2] ? 3'b100 : {2'b00, request[0]};
                2'd1: next_in_turn = request[2] ? 3'b100 : request[0] ? 3'b001 : {1'b0, request[1], 1'b0};
                default: next_in_turn = request[0] ? 3'b001 : request[1] ? 3'b010 : {request[2], 2'b00};
            endcase
        end
    endfunction

    function [1:0] source_index;
        input [2:1] onehot;
        begin
            source_index = {onehot[2], onehot[1]};
        end
    endfunction

    // Scheduler state
    reg        busy;
    reg [1:0]  cell_source;
    reg [2:0]  cell_queue;
    reg        cell_slot;
    reg [3:0]  cell_word;
    reg        cell_express;
    reg        cell_last;
    reg        cell_discard;

    reg        lock_express;
    reg        lock_express_discard;
    reg [1:0]  lock_express_source;
    reg [2:0]  lock_express_queue;
    reg        lock_preempt;
    reg [1:0]  lock_preempt_source;
    reg [2:0]  lock_preempt_queue;
    reg        lock_preempt_long;
    reg        lock_preempt_held;
    reg        lock_preempt_stretched;
    reg        lock_preempt_cut;
    reg        lock_preempt_discard;
    reg [17:0] held_count;
    reg [1:0]  turn_express;
    reg [1:0]  turn_preempt;

    // Read pipeline flags
    reg       issued_valid;
    reg [1:0] issued_source;
    reg       issued_first;
    reg       issued_last;
    reg       issued_abort;
    reg       issued_express;
    reg       read_valid_q;
    reg [1:0] read_source;
    reg       read_first;
    reg       read_last;
    reg       read_abort;
    reg       read_express;
    reg       captured_valid;
    reg [1:0] captured_source;
    reg       captured_first;
    reg       captured_last;
    reg       captured_abort;
    reg       captured_express;

    reg [2:0]  in_flight;
    wire       transfer = out_valid && out_ready;
    wire       drained = (in_flight == 3'd0) && !issued_valid;

    // Candidates, indexed by source x and queue q at [QUEUES*x+q]
    wire [CANDIDATES-1:0] gate_pass;
    wire [CANDIDATES-1:0] start_express;
    wire [CANDIDATES-1:0] start_preempt;
    wire [CANDIDATES-1:0] locked_express;
    wire [CANDIDATES-1:0] locked_preempt;

    genvar x;
    genvar q;
    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : g_queue
            // Lowest class of the queue; a paired class has the same gate and PREEMPT bits
            localparam CLASS = (q < PAIRS) ? 2 * q : q + PAIRS;
            for (x = 0; x < 3; x = x + 1) begin : g_source
                localparam C = QUEUES * x + q;
                wire not_locked = !locked_express[C] && !locked_preempt[C];
                wire may_start = head_valid[C] && head_first[C] && gate_pass[C] && not_locked;

                wire [5:0] fit = gate_fit[6*CLASS +: 6];
                wire [5:0] need = head_k[6*C +: 6];

                // A cell that needs exactly the cells left in the guard band waits until the
                // words ahead of it have left, because at a slow MAC they would eat into T.
                assign gate_pass[C] = gate_open[CLASS] && ((fit == 6'd63) || (fit > need) || ((fit == need) && drained));
                assign locked_express[C] = lock_express && (lock_express_source == x) && (lock_express_queue == q);
                assign locked_preempt[C] = lock_preempt && (lock_preempt_source == x) && (lock_preempt_queue == q);
                assign start_express[C] = may_start && !preempt[CLASS];
                assign start_preempt[C] = may_start && preempt[CLASS];
            end
        end
    endgenerate

    // Gate of each queue, for the held preemptable frame
    wire [QUEUES-1:0] queue_open;
    wire [QUEUES-1:0] queue_shut;

    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : g_queue_open
            localparam CLASS = (q < PAIRS) ? 2 * q : q + PAIRS;
            assign queue_open[q] = gate_open[CLASS];
            assign queue_shut[q] = !gate_open[CLASS] || (gate_fit[6*CLASS +: 6] == 6'd0);
        end
    endgenerate

    // Frame starts: highest queue first, then the sources of that queue in turn
    wire [QUEUES-1:0]     any_express;
    wire [QUEUES-1:0]     any_preempt;
    wire [CANDIDATES-1:0] pick_express;
    wire [CANDIDATES-1:0] pick_preempt;

    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : g_pick
            wire [2:0] start_e = {start_express[2*QUEUES+q], start_express[QUEUES+q], start_express[q]};
            wire [2:0] start_p = {start_preempt[2*QUEUES+q], start_preempt[QUEUES+q], start_preempt[q]};
            wire [2:0] turn_e = next_in_turn(start_e, turn_express);
            wire [2:0] turn_p = next_in_turn(start_p, turn_preempt);
            wire       above_e = |(any_express >> (q + 1));
            wire       above_p = |(any_preempt >> (q + 1));

            assign any_express[q] = |start_e;
            assign any_preempt[q] = |start_p;
            for (x = 0; x < 3; x = x + 1) begin : g_source
                assign pick_express[QUEUES*x+q] = turn_e[x] && !above_e;
                assign pick_preempt[QUEUES*x+q] = turn_p[x] && !above_p;
            end
        end
    endgenerate

    // Head cell of the express frame in progress
    reg [5:0] lock_need;
    reg       lock_long;
    reg [5:0] lock_fit;
    reg       lock_open;
    reg       lock_firm;
    integer   lock_c;

    always @(*) begin
        lock_need = 6'd0;
        lock_long = 1'b0;
        for (lock_c = 0; lock_c < CANDIDATES; lock_c = lock_c + 1) begin
            if (locked_express[lock_c]) begin
                lock_need = lock_need | head_k[6*lock_c +: 6];
                lock_long = lock_long | head_long[lock_c];
            end
        end
        lock_fit = 6'd0;
        lock_open = 1'b0;
        lock_firm = 1'b0;
        for (lock_c = 0; lock_c < QUEUES; lock_c = lock_c + 1) begin
            if (lock_express_queue == lock_c) begin
                lock_fit = gate_fit[6*((lock_c < PAIRS) ? 2 * lock_c : lock_c + PAIRS) +: 6];
                lock_open = gate_open[(lock_c < PAIRS) ? 2 * lock_c : lock_c + PAIRS];
                lock_firm = gate_firm[(lock_c < PAIRS) ? 2 * lock_c : lock_c + PAIRS];
            end
        end
    end

    // A later express cell is held to its own k, without the margin that the queue
    // status adds for a missing next cell, since a late next cell is cut anyway.
    // Plain k is 1 for a long rest and at most 3 otherwise, so 4 and 5 carry the margin.
    wire [5:0] lock_plain = lock_long ? 6'd1 : (lock_need >= 6'd4) ? lock_need - 6'd2 : lock_need;
    wire       lock_pass = lock_open && ((lock_fit == 6'd63) || (lock_fit > lock_plain) || ((lock_fit == lock_plain) && drained));

    // Frames in progress. A later express cell is cut only at a closed gate or a known
    // close; where the close is only the end of the look-ahead, or the fits are down for
    // a resync, the cell waits for the engine to see further.
    wire express_next = |(locked_express & head_valid & ~head_first);
    wire continue_express = !lock_express_discard && express_next && lock_pass;
    wire cut_express = lock_express && !lock_express_discard && express_next &&
                       (!lock_open || (lock_firm && (lock_fit < lock_plain)));
    wire preempt_next = |(locked_preempt & head_valid & ~head_first);
    wire continue_preempt = !lock_preempt_cut && !lock_preempt_discard &&
                            |(locked_preempt & head_valid & ~head_first & gate_pass);
    wire abort_express = |(locked_express & abort_pending);
    wire abort_preempt = |(locked_preempt & abort_pending);

    // A preemptable cell delays the express frame's next cell by about one T. It may not go
    // while that cell would then miss its close, unless a firm close already cuts it. A next
    // cell that is still due closely behind the one before counts as needing 3. The guard is
    // registered to keep it off the grant path, so it looks one cell further ahead.
    reg        express_guard;
    reg [4:0]  express_follow;
    wire       express_due = express_next || (express_follow != 5'd0);
    wire [5:0] guard_least = express_next ? lock_plain : 6'd1;
    wire [5:0] guard_most = express_next ? lock_plain : 6'd3;

    // An express cell may pass a preemptable frame only where 64 bytes of it remain
    wire express_allowed = !lock_preempt || lock_preempt_long || lock_preempt_discard;
    wire go_express = (lock_express ? continue_express : |any_express) && express_allowed;
    wire go_preempt = (lock_preempt ? continue_preempt : |any_preempt) && !(express_guard && express_allowed);

    wire [CANDIDATES-1:0] choice_express = lock_express ? locked_express : pick_express;
    wire [CANDIDATES-1:0] choice_preempt = lock_preempt ? locked_preempt : pick_preempt;

    // Chosen cell of each side, then of the output
    reg [2:0] side_source [0:1];
    reg [2:0] side_queue [0:1];
    reg [1:0] side_slot;
    reg [1:0] side_first;
    reg [1:0] side_last;
    reg [1:0] side_long;
    reg [1:0] side_flag;
    integer   side;
    integer   scan_x;
    integer   scan_c;

    always @(*) begin
        for (side = 0; side < 2; side = side + 1) begin
            side_source[side] = 3'd0;
            side_queue[side] = 3'd0;
            side_slot[side] = 1'b0;
            side_first[side] = 1'b0;
            side_last[side] = 1'b0;
            side_long[side] = 1'b0;
            side_flag[side] = 1'b0;
            for (scan_x = 0; scan_x < 3; scan_x = scan_x + 1) begin
                for (scan_c = 0; scan_c < QUEUES; scan_c = scan_c + 1) begin
                    if (side == 1 ? choice_express[QUEUES*scan_x+scan_c] : choice_preempt[QUEUES*scan_x+scan_c]) begin
                        side_source[side][scan_x] = 1'b1;
                        side_queue[side] = side_queue[side] | scan_c[2:0];
                        side_slot[side] = side_slot[side] | head_slot[QUEUES*scan_x+scan_c];
                        side_first[side] = side_first[side] | head_first[QUEUES*scan_x+scan_c];
                        side_last[side] = side_last[side] | head_last[QUEUES*scan_x+scan_c];
                        side_long[side] = side_long[side] | head_long[QUEUES*scan_x+scan_c];
                        side_flag[side] = side_flag[side] | head_express[QUEUES*scan_x+scan_c];
                    end
                end
            end
        end
    end

    wire       grant_express = go_express;
    wire [2:0] choice_source = grant_express ? side_source[1] : side_source[0];
    wire [2:0] choice_queue = grant_express ? side_queue[1] : side_queue[0];
    wire       choice_slot = side_slot[grant_express];
    wire       choice_first = side_first[grant_express];
    wire       choice_last = side_last[grant_express];
    wire       choice_long = side_long[grant_express];
    wire       choice_flag = side_flag[grant_express];

    // Words of the current cell already written
    wire [3:0]  fill_busy_all = {1'b0, fill_busy};
    wire [11:0] fill_queue_all = {3'd0, fill_queue};
    wire [3:0]  fill_slot_all = {1'b0, fill_slot};
    wire [15:0] fill_word_all = {4'd0, fill_word};
    wire        filling = fill_busy_all[cell_source] &&
                          (fill_queue_all[3*cell_source +: 3] == cell_queue) &&
                          (fill_slot_all[cell_source] == cell_slot);
    wire        word_ready = !filling || (cell_word <= fill_word_all[4*cell_source +: 4]);

    // Issue decision
    // The word issued at the last edge is counted from the next one on, which
    // keeps the issue decision out of the counter's input.
    wire room = (in_flight < WORD_ROOM - 3'd1) || ((in_flight == WORD_ROOM - 3'd1) && !issued_valid);
    wire between = !busy && room;

    // A discarded frame's abort from the ingress ends the discard without a second abort word.
    // The abort word of an express frame keeps to the 64-byte rule like an express cell, so
    // a preemptable frame at a short boundary goes on, or is closed, ahead of it.
    wire end_discard = between && lock_express_discard && abort_express;
    wire send_abort_express = between && !lock_express_discard && abort_express && express_allowed;
    wire send_cut = between && !abort_express && cut_express && express_allowed;
    wire express_close = end_discard || send_abort_express || send_cut;

    // The preemptable word closes a frame aborted at the ingress or held too long at its
    // gate. A held frame's rest is then discarded like that of a cut express frame.
    wire end_discard_preempt = between && !express_close && lock_preempt_discard && abort_preempt;
    wire send_abort_preempt = between && !express_close && !lock_preempt_discard &&
                              (abort_preempt || lock_preempt_cut);
    wire send_abort = send_abort_express || send_cut || send_abort_preempt;

    // The discard uses the queue event port, which an abort word needs for its own queue
    wire discard_express_due = between && lock_express_discard && !abort_express && express_next;
    wire grant_discard = discard_express_due && !send_abort && !end_discard_preempt;
    wire grant = between && !send_abort && !end_discard && !end_discard_preempt && !discard_express_due &&
                 (go_express || go_preempt);

    // An express grant goes first. The preemptable side grants nothing while it discards,
    // so the choice of that side already names the held frame's queue.
    wire discard_preempt_due = between && !express_close && lock_preempt_discard && !abort_preempt &&
                               preempt_next && !grant_discard;
    wire grant_discard_preempt = discard_preempt_due && !grant;
    wire next_word = busy && !cell_discard && room && word_ready;
    wire discard_read = busy && cell_discard && word_ready;
    wire issue = grant || next_word || send_abort;

    // A closely following cell's word 0 reaches the queue head within 20 cycles of the
    // read of word 15 of the cell before
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            express_follow <= 5'd0;
            express_guard <= 1'b0;
        end else begin
            if (next_word && cell_express && (cell_word == 4'd15) && !cell_last) begin
                express_follow <= 5'd20;
            end else if (express_follow != 5'd0) begin
                express_follow <= express_follow - 5'd1;
            end
            express_guard <= lock_express && !lock_express_discard && lock_open && express_due &&
                             (lock_fit <= guard_most + 6'd1) && !(lock_firm && (lock_fit < guard_least));
        end
    end
    wire frame_start = grant && choice_first;

    // Read address register and grant events to the queue status
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_valid <= 3'd0;
            grant_valid <= 3'd0;
            abort_done <= 3'd0;
        end else begin
            read_valid <= grant ? choice_source : ((next_word || discard_read) ? (3'b001 << cell_source) : 3'd0);
            grant_valid <= (grant || discard_preempt_due) ? choice_source : (grant_discard ? side_source[1] : 3'd0);
            abort_done <= (send_abort_express || end_discard) ? (3'b001 << lock_express_source) :
                          ((send_abort_preempt && abort_preempt) || end_discard_preempt) ?
                          (3'b001 << lock_preempt_source) : 3'd0;
        end
    end

    // Qualified by the valid bits above
    always @(posedge clk) begin
        if (grant) begin
            read_address <= {choice_queue, choice_slot, 4'd0};
        end else begin
            read_address <= {cell_queue, cell_slot, cell_word};
        end
        if (send_abort_express || end_discard || grant_discard) begin
            grant_queue <= lock_express_queue;
        end else if (send_abort_preempt || end_discard_preempt) begin
            grant_queue <= lock_preempt_queue;
        end else begin
            grant_queue <= choice_queue;
        end
    end

    // Cell in progress
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
            cell_source <= 2'd0;
            cell_queue <= 3'd0;
            cell_slot <= 1'b0;
            cell_word <= 4'd0;
            cell_express <= 1'b0;
            cell_last <= 1'b0;
            cell_discard <= 1'b0;
        end else if (grant) begin
            busy <= 1'b1;
            cell_source <= source_index(choice_source[2:1]);
            cell_queue <= choice_queue;
            cell_slot <= choice_slot;
            cell_word <= 4'd1;
            cell_express <= grant_express;
            cell_last <= choice_last;
            cell_discard <= 1'b0;
        end else if (grant_discard) begin
            busy <= 1'b1;
            cell_source <= lock_express_source;
            cell_queue <= lock_express_queue;
            cell_slot <= side_slot[1];
            cell_word <= 4'd15;
            cell_express <= 1'b1;
            cell_last <= side_last[1];
            cell_discard <= 1'b1;
        end else if (discard_preempt_due) begin
            busy <= 1'b1;
            cell_source <= lock_preempt_source;
            cell_queue <= lock_preempt_queue;
            cell_slot <= side_slot[0];
            cell_word <= 4'd15;
            cell_express <= 1'b0;
            cell_last <= side_last[0];
            cell_discard <= 1'b1;
        end else if (next_word) begin
            busy <= (cell_word != 4'd15);
            cell_word <= cell_word + 4'd1;
        end else if (discard_read) begin
            busy <= 1'b0;
        end
    end

    // Frame locks, released at the grant of the last cell
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lock_express <= 1'b0;
            lock_express_discard <= 1'b0;
            lock_express_source <= 2'd0;
            lock_express_queue <= 3'd0;
            turn_express <= 2'd2;
        end else if (send_abort_express || end_discard) begin
            lock_express <= 1'b0;
            lock_express_discard <= 1'b0;
        end else if (send_cut) begin
            lock_express_discard <= 1'b1;
        end else if (grant_discard) begin
            lock_express <= !side_last[1];
            lock_express_discard <= !side_last[1];
        end else if (grant && grant_express) begin
            lock_express <= !choice_last;
            lock_express_source <= source_index(choice_source[2:1]);
            lock_express_queue <= choice_queue;
            if (!lock_express) begin
                turn_express <= source_index(choice_source[2:1]);
            end
        end
    end

    // A frame that express cells have interrupted, waiting at a legal boundary
    // while its gate is closed, counts once per wait
    wire [7:0] queue_open_all = {{(8-QUEUES){1'b1}}, queue_open};
    wire preempt_cell_busy = busy && !cell_express;
    wire preempt_waits = lock_preempt && lock_preempt_stretched && lock_preempt_long &&
                         !lock_preempt_cut && !lock_preempt_discard &&
                         !queue_open_all[lock_preempt_queue] && !preempt_cell_busy;

    // A frame at a legal boundary whose gate lets none of its cells go is cut after
    // HELD_LIMIT cycles, so that the output's other preemptable classes go on
    wire [7:0] queue_shut_all = {{(8-QUEUES){1'b0}}, queue_shut};
    wire       held_waits = lock_preempt && !lock_preempt_cut && !lock_preempt_discard &&
                            queue_shut_all[lock_preempt_queue] && !preempt_cell_busy;
    wire       held_expired = held_waits && (held_count == HELD_LAST);

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            held_count <= 18'd0;
        end else if (held_waits) begin
            held_count <= held_count + 18'd1;
        end else begin
            held_count <= 18'd0;
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lock_preempt <= 1'b0;
            lock_preempt_source <= 2'd0;
            lock_preempt_queue <= 3'd0;
            lock_preempt_long <= 1'b0;
            lock_preempt_held <= 1'b0;
            lock_preempt_stretched <= 1'b0;
            lock_preempt_cut <= 1'b0;
            lock_preempt_discard <= 1'b0;
            turn_preempt <= 2'd2;
        end else if ((send_abort_preempt && abort_preempt) || end_discard_preempt) begin
            lock_preempt <= 1'b0;
            lock_preempt_held <= 1'b0;
            lock_preempt_stretched <= 1'b0;
            lock_preempt_cut <= 1'b0;
            lock_preempt_discard <= 1'b0;
        end else if (send_abort_preempt) begin
            lock_preempt_cut <= 1'b0;
            lock_preempt_discard <= 1'b1;
        end else if (grant_discard_preempt) begin
            lock_preempt <= !side_last[0];
            lock_preempt_discard <= !side_last[0];
        end else if (grant && !grant_express) begin
            lock_preempt <= !choice_last;
            lock_preempt_source <= source_index(choice_source[2:1]);
            lock_preempt_queue <= choice_queue;
            lock_preempt_long <= choice_long;
            lock_preempt_held <= 1'b0;
            if (!lock_preempt) begin
                turn_preempt <= source_index(choice_source[2:1]);
                lock_preempt_stretched <= 1'b0;
            end
        end else begin
            if (grant && lock_preempt) begin
                lock_preempt_stretched <= 1'b1;
            end
            if (preempt_waits) begin
                lock_preempt_held <= 1'b1;
            end
            if (held_expired) begin
                lock_preempt_cut <= 1'b1;
            end
        end
    end

    // Counters, one edge after their events to keep the adders off the grant path
    reg count_mismatch;
    reg count_overrun;
    reg count_cut;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count_mismatch <= 1'b0;
            count_overrun <= 1'b0;
            count_cut <= 1'b0;
            express_mismatch <= 16'd0;
            gate_overrun <= 16'd0;
        end else begin
            count_mismatch <= frame_start && (choice_flag != grant_express);
            count_overrun <= preempt_waits && !lock_preempt_held;
            count_cut <= send_cut || (send_abort_preempt && lock_preempt_cut);
            if (count_mismatch && (express_mismatch != 16'hFFFF)) begin
                express_mismatch <= express_mismatch + 16'd1;
            end
            if ((count_overrun && count_cut) && (gate_overrun < 16'hFFFE)) begin
                gate_overrun <= gate_overrun + 16'd2;
            end else if ((count_overrun || count_cut) && (gate_overrun != 16'hFFFF)) begin
                gate_overrun <= gate_overrun + 16'd1;
            end
        end
    end

    // Read pipeline: address register, SRAM output, capture register
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            issued_valid <= 1'b0;
            read_valid_q <= 1'b0;
            captured_valid <= 1'b0;
        end else begin
            issued_valid <= issue;
            read_valid_q <= issued_valid;
            captured_valid <= read_valid_q;
        end
    end

    // Flags are qualified by the valid bits above
    always @(posedge clk) begin
        issued_source <= send_abort ? 2'd0 : (grant ? source_index(choice_source[2:1]) : cell_source);
        issued_first <= grant;
        issued_last <= send_abort || (next_word && (cell_word == 4'd15) && cell_last);
        issued_abort <= send_abort;
        issued_express <= send_abort ? (send_abort_express || send_cut) : (grant ? grant_express : cell_express);
        read_source <= issued_source;
        read_first <= issued_first;
        read_last <= issued_last;
        read_abort <= issued_abort;
        read_express <= issued_express;
        captured_source <= read_source;
        captured_first <= read_first;
        captured_last <= read_last;
        captured_abort <= read_abort;
        captured_express <= read_express;
    end

    // Word arriving from the capture registers; an abort word carries zero data
    wire [127:0] read_data_all = {32'd0, read_data};
    wire [31:0]  arriving_data = captured_abort ? 32'd0 : read_data_all[32*captured_source +: 32];
    wire [35:0] arriving = {captured_first, captured_last, captured_abort, captured_express, arriving_data};

    // Words issued and not yet taken by the MAC
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            in_flight <= 3'd0;
        end else if (issued_valid && !transfer) begin
            in_flight <= in_flight + 3'd1;
        end else if (!issued_valid && transfer) begin
            in_flight <= in_flight - 3'd1;
        end
    end

    // Skid buffer
    wire [35:0] skid_entry [0:3];
    reg  [1:0]  skid_head;
    reg  [1:0]  skid_tail;
    reg  [2:0]  skid_count;
    wire        skid_empty = (skid_count == 3'd0);
    wire        out_load = !out_valid || transfer;
    wire        skid_pop = out_load && !skid_empty;
    wire        skid_push = captured_valid && !(out_load && skid_empty);
    wire [3:0]  skid_write;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            skid_head <= 2'd0;
            skid_tail <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            if (skid_pop) begin
                skid_head <= skid_head + 2'd1;
            end
            if (skid_push) begin
                skid_tail <= skid_tail + 2'd1;
            end
            if (skid_push && !skid_pop) begin
                skid_count <= skid_count + 3'd1;
            end else if (skid_pop && !skid_push) begin
                skid_count <= skid_count - 3'd1;
            end
        end
    end

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_skid
            wire        entry_clk;
            reg  [35:0] entry;

            assign skid_write[e] = skid_push && (skid_tail == e);

            jxbar_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (skid_write[e]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            // Read only between push and pop, so no reset is needed
            always @(posedge entry_clk) begin
                entry <= arriving;
            end

            assign skid_entry[e] = entry;
        end
    endgenerate

    // Egress register
    wire [35:0] next_out = skid_empty ? arriving : skid_entry[skid_head];
    wire        out_next_valid = !skid_empty || captured_valid;

    // Reset in full and on the clock edge, so that the pins are known from reset
    // on and change only with clk, also when rst_n is asserted
    always @(posedge clk) begin
        if (!core_rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_abort <= 1'b0;
            out_express <= 1'b0;
            out_data <= 32'd0;
        end else if (out_load) begin
            out_valid <= out_next_valid;
            if (out_next_valid) begin
                {out_first, out_last, out_abort, out_express, out_data} <= next_out;
            end
        end
    end

endmodule
