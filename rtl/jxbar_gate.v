// Gate engine of one output port
//
// A generator reads the running list ahead of time and cuts it into segments of
// constant gate states, and a divider turns each segment end into whole cells of
// T and a remainder. A stub of under 64 ns at a cycle's end is cut in one pass
// with the next cycle's first segment and goes to the window through a register
// of its own. A window of three segment ends (the running entry and the next two)
// counts down by the PTP advance of each cycle and gives the gates and, per
// class, the cells that fit before the class closes. Beyond the
// window, a walk follows the list on spare cycles of the list port and keeps,
// per class, the whole cells of T up to its real next close. A sequencer
// computes the change time of a swap and relocates the schedule after a PTP
// step, a new T or a swap that the generator has already passed.

module jxbar_gate #(
    parameter QUEUES = 8
) (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire [63:0] ptp_previous,
    input  wire [6:0]  ptp_advance,
    input  wire        ptp_advance_valid,
    input  wire [15:0] cell_time,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [11:2] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_done,
    output wire [31:0] cfg_rdata,
    output wire        cfg_error,
    output wire [7:0]  gate_open,
    output wire [47:0] gate_fit,
    output wire [7:0]  gate_firm
);

    // Setup time of a swap and lead of a relocation, in ns
    localparam [63:0] SWAP_SETUP = 64'd1000;
    localparam [63:0] RELOCATE_LEAD = 64'd2048;
    localparam [23:0] LONGEST_SEGMENT = 24'hFF_FFFF;
    localparam [15:0] SHORTEST_CELL = 16'd65;
    localparam [6:0] STEP_HOLD = 7'd64;
    localparam [5:0] CONFIG_PATIENCE = 6'd32;
    localparam SLOTS = 3;

    localparam [1:0] MODE_NONE = 2'd0;
    localparam [1:0] MODE_IDLE = 2'd1;
    localparam [1:0] MODE_LIST = 2'd2;

    localparam [2:0] GEN_START = 3'd0;
    localparam [2:0] GEN_FETCH = 3'd1;
    localparam [2:0] GEN_WAIT = 3'd2;
    localparam [2:0] GEN_FIRST = 3'd3;
    localparam [2:0] GEN_SECOND = 3'd4;
    localparam [2:0] GEN_EMIT = 3'd5;

    localparam [1:0] DIVIDER_EMPTY = 2'd0;
    localparam [1:0] DIVIDER_BUSY = 2'd1;
    localparam [1:0] DIVIDER_DONE = 2'd2;

    localparam [4:0] SEQ_IDLE = 5'd0;
    localparam [4:0] SEQ_CHANGE_SETUP = 5'd1;
    localparam [4:0] SEQ_CHANGE_BASE = 5'd2;
    localparam [4:0] SEQ_CHANGE_MOD = 5'd3;
    localparam [4:0] SEQ_CHANGE_RESTORE = 5'd4;
    localparam [4:0] SEQ_CHANGE_FINISH = 5'd5;
    localparam [4:0] SEQ_CHANGE_CHECK = 5'd6;
    localparam [4:0] SEQ_CHANGE_DECIDE = 5'd7;
    localparam [4:0] SEQ_LOCATE_START = 5'd11;
    localparam [4:0] SEQ_LOCATE_CASE = 5'd12;
    localparam [4:0] SEQ_LOCATE_BASE = 5'd13;
    localparam [4:0] SEQ_LOCATE_NEGATE = 5'd14;
    localparam [4:0] SEQ_LOCATE_MOD = 5'd15;
    localparam [4:0] SEQ_LOCATE_POSITION = 5'd16;
    localparam [4:0] SEQ_LOCATE_WALK = 5'd17;
    localparam [4:0] SEQ_LOCATE_DONE = 5'd18;

    localparam [1:0] CONFIG_IDLE = 2'd0;
    localparam [1:0] CONFIG_ASK = 2'd1;
    localparam [1:0] CONFIG_READ = 2'd2;

    integer i;
    integer s;
    genvar c;

    // PTP advance
    reg [6:0]  delta;
    reg        ptp_step;
    reg [15:0] cell_unit;

    // Window of boundaries and the divider that feeds it
    reg        slot_valid [0:SLOTS-1];
    reg [7:0]  slot_gates [0:SLOTS-1];
    reg        slot_mark [0:SLOTS-1];
    reg        slot_synthetic [0:SLOTS-1];
    reg        slot_short [0:SLOTS-1];
    reg [5:0]  slot_quotient [0:SLOTS-1];
    reg [26:0] slot_remainder [0:SLOTS-1];

    reg [1:0]  divider_state;
    reg [2:0]  divider_step;
    reg        divider_hold;
    reg [7:0]  divider_gates;
    reg        divider_mark;
    reg        divider_synthetic;
    reg        divider_short;
    reg [5:0]  divider_quotient;
    reg [26:0] divider_remainder;

    reg        piece_valid;
    reg        piece_fresh;
    reg [7:0]  piece_gates;
    reg        piece_mark;
    reg [5:0]  piece_quotient;
    reg [26:0] piece_remainder;

    // Parameters and status
    reg [6:0]  admin_last;
    reg [63:0] admin_base;
    reg [31:0] admin_cycle;
    reg [31:0] admin_extension;
    reg [6:0]  oper_last;
    reg [63:0] oper_base;
    reg [31:0] oper_cycle;
    reg [31:0] oper_extension;
    reg [63:0] change_time;
    reg        change_valid;
    reg        pending;
    reg        cancelled;
    reg        running;
    reg [7:0]  all_open;
    reg        all_open_valid;
    reg [7:0]  all_open_gather;

    reg        copying;
    reg [6:0]  copy_index;
    reg [1:0]  copy_phase;

    // The operational list sits in the lower half of the list SRAM, except from a
    // swap to the end of its copy, when it is read from the upper half. No half
    // flag then has to outlive a core reset, which keeps both lists in place.
    wire       oper_half = copying;

    reg [6:0]  hold_count;
    reg        relocating;
    reg        relocate_request;

    reg [7:0]  gate_open_register;
    reg [47:0] gate_fit_register;
    reg [7:0]  gate_firm_register;

    // Generator
    reg [1:0]  gen_mode;
    reg        gen_run;
    reg [2:0]  gen_state;
    reg        gen_new;
    reg [6:0]  gen_index;
    reg        gen_hold;
    reg        gen_extend;
    reg        gen_mark;
    reg        gen_first_valid;
    reg [31:0] gen_cycle_left;
    reg [63:0] gen_time;
    reg [7:0]  gen_gates;
    reg        gen_fetched;
    reg        gen_stub;
    reg        gen_stub_read;
    reg [7:0]  stub_gates;
    reg [1:0]  stub_pipe;
    reg [6:0]  stub_index;
    reg        stub_known;
    reg        gen_cached;
    reg        first_known;
    reg        first_stale;
    reg [31:0] first_word;
    reg        gen_swap_active;
    reg        gen_swap_far;
    reg [31:0] gen_swap_left;
    reg [23:0] gen_candidate;
    reg        gen_hit_cycle;
    reg        gen_hit_swap;
    reg        gen_hit_extend;

    // Sequencer
    reg [4:0]  seq_state;
    reg [63:0] seq_scratch;
    reg [31:0] seq_remainder;
    reg [31:0] mod_divisor;
    reg [6:0]  seq_count;
    reg        seq_negative;
    reg        seq_new;
    reg        overtaken_list;
    reg [2:0]  overtaken_halves;
    reg        locate_known;
    reg        locate_running;
    reg [2:0]  locate_target_halves;
    reg [2:0]  locate_start_halves;
    wire       locate_swap_soon;
    wire       locate_new;
    wire       locate_list;
    reg [7:0]  walk_issue;
    reg [6:0]  walk_return;
    reg [1:0]  walk_pipe;
    reg        walk_found;

    // Register access
    reg [1:0]  config_state;
    reg [5:0]  config_age;
    reg        config_done;
    reg        config_error;

    reg [31:0] ram_data;

    // Deep look-ahead
    reg [2:0]  deep_state;
    reg        deep_first;
    reg [5:0]  deep_cells;
    reg [16:0] deep_rest;
    reg [7:0]  deep_search;
    reg [7:0]  deep_follow;
    reg [1:0]  deep_mode;
    reg        deep_new;
    reg [6:0]  deep_index;
    reg        deep_hold;
    reg        deep_extend;
    reg        deep_fetched;
    reg [23:0] deep_cycle_left;
    reg        deep_cycle_far;
    reg        deep_swap_active;
    reg        deep_swap_far;
    reg [23:0] deep_swap_left;
    reg [7:0]  deep_gates;
    reg [23:0] deep_length;
    reg        deep_hit_cycle;
    reg        deep_hit_swap;
    reg        deep_hit_extend;

    wire       grant_deep;
    wire       deep_half;

    // PTP advance and step detection

    // Window distances count from ptp_previous, so delta is its advance over the cycle before
    always @(posedge clk) begin
        if (!core_rst_n) begin
            delta <= 7'd0;
            ptp_step <= 1'b0;
        end else begin
            delta <= ptp_advance_valid ? ptp_advance : 7'd0;
            ptp_step <= !ptp_advance_valid;
        end
    end

    // Cell time, never below one cycle's largest advance so that a borrow always fits
    wire [15:0] cell_floor = (cell_time < SHORTEST_CELL) ? SHORTEST_CELL : cell_time;
    wire        cell_change = (cell_floor != cell_unit);

    always @(posedge clk) begin
        if (!core_rst_n) begin
            cell_unit <= 16'd512;
        end else begin
            cell_unit <= cell_floor;
        end
    end

    // Boundary tracking

    // A boundary lies quotient * T + remainder ns ahead. Quotient 63 may carry
    // any remainder, so the sum stays exact for far boundaries. A borrow can
    // only come from a remainder below 64, so the wrap needs a 16-bit sum.
    function [32:0] track;
        input [5:0]  quotient;
        input [26:0] remainder;
        input [6:0]  step;
        input [15:0] unit;
        reg   [27:0] less;
        reg   [15:0] wrapped;
        begin
            less = {1'b0, remainder} - {21'd0, step};
            wrapped = unit + less[15:0];
            if (!less[27]) begin
                track = {quotient, less[26:0]};
            end else if (quotient == 6'd0) begin
                track = 33'd0;
            end else begin
                track = {quotient - 6'd1, 11'd0, wrapped};
            end
        end
    endfunction

    wire [32:0] slot_tracked [0:SLOTS-1];
    generate
        for (c = 0; c < SLOTS; c = c + 1) begin : g_track
            assign slot_tracked[c] = track(slot_quotient[c], slot_remainder[c], delta, cell_unit);
        end
    endgenerate
    wire [32:0] divider_tracked = track(divider_quotient, divider_remainder, delta, cell_unit);

    // Divider step: take T * 2^k when it fits and the quotient stays below 64
    wire [5:0]  divide_weight = 6'd1 << divider_step;
    wire [27:0] divide_trial = {1'b0, divider_tracked[26:0]} - ({12'd0, cell_unit} << divider_step);
    wire [6:0]  divide_sum = {1'b0, divider_tracked[32:27]} + {1'b0, divide_weight};
    wire        divide_take = !divide_trial[27] && !divide_sum[6];

    // The stub register takes a stub's end unreduced and brings its remainder below T
    // in the next cycle, before the stub may enter the window
    wire [32:0] piece_tracked = track(piece_quotient, piece_remainder, delta, cell_unit);
    wire [27:0] piece_reduced = {1'b0, piece_tracked[26:0]} - {12'd0, cell_unit};
    wire        piece_carry = (piece_tracked[32:27] != 6'd63) && !piece_reduced[27];

    wire       slot_passed = slot_valid[0] && (slot_quotient[0] == 6'd0) && (slot_remainder[0] <= {20'd0, delta});
    wire [2:0] slot_count = {2'd0, slot_valid[0]} + {2'd0, slot_valid[1]} + {2'd0, slot_valid[2]};
    // A stub in slot 1 that ends within the same advance passes with slot 0, so that its
    // gates are not shown for a cycle after it ended. A marked or synthetic slot 1 never
    // passes this way.
    wire       slot_skip = slot_passed && slot_valid[1] && slot_short[1] && !slot_mark[1] && !slot_synthetic[1] &&
                           (slot_quotient[1] == 6'd0) && (slot_remainder[1] <= {20'd0, delta});
    wire [2:0] slot_count_after = slot_count - {2'd0, slot_passed} - {2'd0, slot_skip};

    // Last boundary, the base of the next segment
    wire [32:0] last_tracked = (slot_count == 3'd0) ? 33'd0 : slot_tracked[slot_count[1:0] - 2'd1];

    // Register access decode

    wire [9:0] word = cfg_addr[11:2];
    wire       admin_list_decode = (word[9:7] == 3'b100);
    wire       list_decode = (word[9:8] == 2'b10);

    wire [3:0] pair_shared;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_pair
            assign pair_shared[c] = (c < 8 - QUEUES);
        end
    endgenerate

    wire [7:0] write_gates = cfg_wdata[31:24];
    wire [3:0] pair_differ = {write_gates[6] ^ write_gates[7],
                              write_gates[4] ^ write_gates[5],
                              write_gates[2] ^ write_gates[3],
                              write_gates[0] ^ write_gates[1]};
    wire       entry_refused = (cfg_wdata[23:0] < 24'd64) || |(pair_differ & pair_shared);
    wire       length_refused = (cfg_wdata == 32'd0) || (cfg_wdata > 32'd128);
    wire       cycle_refused = (cfg_wdata < 32'd64);

    wire admin_register = (word >= 10'd4) && (word <= 10'd8);
    wire write_refused_decode = (word == 10'd4 && length_refused) ||
                                (word == 10'd7 && cycle_refused) ||
                                (admin_list_decode && entry_refused) ||
                                !(word == 10'd2 || word == 10'd3 || admin_register || admin_list_decode);
    wire read_refused_decode = !((word >= 10'd3 && word <= 10'd15) || list_decode);

    // Decode of an access, registered when it arrives; the request holds still until done
    reg config_refused;
    reg word_list;
    reg word_admin_list;
    reg config_admin_write;
    reg config_change_word;
    reg config_status_word;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            config_refused <= 1'b0;
            word_list <= 1'b0;
            word_admin_list <= 1'b0;
            config_admin_write <= 1'b0;
            config_change_word <= 1'b0;
            config_status_word <= 1'b0;
        end else if (cfg_valid) begin
            config_refused <= cfg_write ? write_refused_decode : read_refused_decode;
            word_list <= list_decode;
            word_admin_list <= admin_list_decode;
            config_admin_write <= cfg_write && (admin_register || admin_list_decode || word == 10'd2);
            config_change_word <= cfg_write && (word == 10'd2);
            config_status_word <= cfg_write && (word == 10'd3);
        end
    end

    reg [31:0] register_data;
    always @(*) begin
        case (word)
            10'd3: register_data = {29'd0, running, cancelled, pending};
            10'd4: register_data = {24'd0, {1'b0, admin_last} + 8'd1};
            10'd5: register_data = admin_base[31:0];
            10'd6: register_data = admin_base[63:32];
            10'd7: register_data = admin_cycle;
            10'd8: register_data = admin_extension;
            10'd9: register_data = running ? {24'd0, {1'b0, oper_last} + 8'd1} : 32'd0;
            10'd10: register_data = oper_base[31:0];
            10'd11: register_data = oper_base[63:32];
            10'd12: register_data = oper_cycle;
            10'd13: register_data = oper_extension;
            10'd14: register_data = change_time[31:0];
            10'd15: register_data = change_time[63:32];
            default: register_data = 32'd0;
        endcase
    end

    // Window inserts, the stub ahead of the divider's segment, both in one cycle where
    // there is room. Segments under 64 ns take a slot but do not count towards the two
    // that the window holds ahead of the divider's, so the generator reads no further
    // ahead than it would without them.
    wire [1:0] long_count = {1'b0, slot_valid[0] && !slot_short[0]} + {1'b0, slot_valid[1] && !slot_short[1]} +
                            {1'b0, slot_valid[2] && !slot_short[2]};
    wire [1:0] long_count_after = long_count - {1'b0, slot_passed && !slot_short[0]};
    wire piece_insert = piece_valid && !piece_fresh && (slot_count_after < SLOTS);
    wire divider_insert = (divider_state == DIVIDER_DONE) && !divider_hold && (!piece_valid || piece_insert) &&
                          ((slot_count_after + {2'd0, piece_insert}) < SLOTS) &&
                          (divider_short || (long_count_after < 2'd2));

    // The swap is taken when its first segment reaches slot 0, from slot 1 or, when slot 1
    // is empty, straight from the stub register or the divider. A cancel in the cycle before
    // leaves the segment marked, so PENDING must still be set; the relocation that the
    // cancel asks for starts in the same cycle.
    wire enter_valid = slot_skip ? slot_valid[2] : slot_valid[1];
    wire enter_mark = slot_skip ? slot_mark[2] : slot_mark[1];
    wire swap_from_piece = !enter_valid && piece_insert && piece_mark;
    wire swap_from_divider = !enter_valid && !piece_insert && divider_insert && divider_mark;
    wire swap_now = slot_passed && ((enter_valid && enter_mark) || swap_from_piece || swap_from_divider) && pending;
    wire sequencer_free = (seq_state == SEQ_IDLE) && !relocate_request && !relocating;

    // The generator holds while a new change time is checked against it
    wire change_checking = (seq_state == SEQ_CHANGE_CHECK) || (seq_state == SEQ_CHANGE_DECIDE);

    // An access waits for a copy, a swap or a change check; CONFIG_CHANGE also waits for the
    // sequencer. A read of CHANGE_TIME waits until the change time of a new swap is computed.
    wire change_read = !cfg_write && (word[9:1] == 9'd7);
    wire change_busy = (seq_state != SEQ_IDLE) && (seq_state <= SEQ_CHANGE_DECIDE);
    wire config_serve = (config_state == CONFIG_ASK) && !copying && !swap_now && !change_checking &&
                        !(config_change_word && !pending && !sequencer_free) &&
                        !(change_read && change_busy);
    wire config_request = config_serve && word_list && !config_refused;
    wire config_urgent = config_request && (config_age >= CONFIG_PATIENCE);

    // List memory and its arbitration

    // The engine reads first, then the copy, then register access, except that
    // an access waiting for CONFIG_PATIENCE cycles goes ahead of the engine
    wire copy_lock = copying && (copy_phase != 2'd0);
    wire [6:0] seq_last = seq_new ? admin_last : oper_last;
    wire engine_walk = (seq_state == SEQ_LOCATE_WALK) && !walk_found && (walk_issue <= {1'b0, seq_last});
    wire engine_request = (gen_state == GEN_FETCH) || engine_walk;

    // A copy's group of four cycles starts only where it cannot hold up the generator's next
    // read by more than a cycle, or where the window and the divider hold two segments of
    // 64 ns or more ahead.
    // Short segments would otherwise empty the window during the copy.
    wire copy_room;
    wire grant_copy = copy_lock || (copying && !engine_request && copy_room);
    wire grant_config = !copy_lock && config_request && (config_urgent || !engine_request);
    wire grant_engine = !copy_lock && engine_request && !config_urgent;

    wire gen_half = gen_new ? !oper_half : oper_half;
    wire seq_half = seq_new ? !oper_half : oper_half;

    reg        ram_enable;
    reg        ram_write;
    reg [7:0]  ram_address;
    reg [31:0] ram_write_data;

    always @(*) begin
        ram_enable = 1'b0;
        ram_write = 1'b0;
        ram_address = 8'd0;
        ram_write_data = ram_data;
        if (grant_copy) begin
            ram_enable = 1'b1;
            ram_write = copy_phase[1];
            ram_address = {oper_half ^ copy_phase[1], copy_index[6:1], copy_phase[0]};
        end else if (grant_config) begin
            ram_enable = 1'b1;
            ram_write = cfg_write;
            ram_write_data = cfg_wdata;
            ram_address = {oper_half ^ word_admin_list, word[6:0]};
        end else if (grant_engine) begin
            ram_enable = 1'b1;
            if (engine_walk) begin
                ram_address = {seq_half, walk_issue[6:0]};
            end else begin
                ram_address = {gen_half, gen_stub_read ? 7'd0 : gen_index};
            end
        end else if (grant_deep) begin
            ram_enable = 1'b1;
            ram_address = {deep_half, deep_index};
        end
    end

    wire [31:0] ram_read_data;

    jxbar_sram_1p u_list_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    // Macro output is late in the cycle, so it is registered before any use
    always @(posedge clk) begin
        ram_data <= ram_read_data;
    end

    // Register access events

    wire config_write_now = config_serve && cfg_write && !config_refused &&
                            (!word_admin_list || grant_config);
    wire config_cancel = config_write_now && config_admin_write && pending;
    wire config_start = config_write_now && config_change_word && !pending && cfg_wdata[0];

    // A cancel drops a swap that the generator has passed, or that a relocation
    // has already decided on before it sets gen_new
    wire locate_deciding = (seq_state == SEQ_LOCATE_START) || (seq_state == SEQ_LOCATE_CASE);
    wire cancel_relocate = config_cancel && running && (gen_new || locate_deciding);
    wire cancel_clear = config_cancel && !running;

    // Shared 64-bit adder

    // The sequencer and the start of a swap or relocation go first; the
    // generator waits for a free cycle
    wire relocate_start = (seq_state == SEQ_IDLE) && relocate_request;
    wire seq_changing = (seq_state != SEQ_IDLE) && (seq_state <= SEQ_CHANGE_FINISH);
    wire change_setup = (seq_state == SEQ_CHANGE_SETUP);
    wire seq_adding = change_setup || relocate_start ||
                      (seq_state == SEQ_CHANGE_BASE) || (seq_state == SEQ_CHANGE_RESTORE) ||
                      (seq_state == SEQ_CHANGE_FINISH) || (seq_state == SEQ_CHANGE_CHECK) ||
                      (seq_state == SEQ_LOCATE_START) ||
                      (seq_state == SEQ_LOCATE_BASE) || (seq_state == SEQ_LOCATE_NEGATE);

    wire [63:0] seq_base = seq_new ? admin_base : oper_base;
    wire [31:0] seq_cycle = seq_new ? admin_cycle : oper_cycle;

    reg  [63:0] wide_a;
    reg  [63:0] wide_b;
    reg         wide_subtract;
    always @(*) begin
        wide_a = seq_scratch;
        wide_b = admin_base;
        wide_subtract = 1'b0;
        if (change_setup) begin
            wide_a = ptp_previous;
            wide_b = SWAP_SETUP;
        end else if (relocate_start) begin
            wide_a = ptp_previous;
            wide_b = RELOCATE_LEAD;
        end else if (seq_state == SEQ_CHANGE_BASE) begin
            wide_subtract = 1'b1;
        end else if (seq_state == SEQ_CHANGE_FINISH) begin
            wide_b = {32'd0, mod_divisor};
        end else if (seq_state == SEQ_CHANGE_CHECK) begin
            wide_a = change_time;
            wide_b = gen_time;
            wide_subtract = 1'b1;
        end else if (!seq_adding && gen_state == GEN_START) begin
            wide_a = change_time;
            wide_b = gen_time;
            wide_subtract = 1'b1;
        end else if (!seq_adding) begin
            wide_a = gen_time;
            wide_b = {40'd0, gen_candidate};
        end else if (seq_state == SEQ_LOCATE_START) begin
            wide_a = change_time;
            wide_b = seq_scratch;
            wide_subtract = 1'b1;
        end else if (seq_state == SEQ_LOCATE_BASE) begin
            wide_b = seq_base;
            wide_subtract = 1'b1;
        end else if (seq_state == SEQ_LOCATE_NEGATE) begin
            wide_a = 64'd0;
            wide_b = seq_scratch;
            wide_subtract = 1'b1;
        end
    end

    // Carry out set on a difference means no borrow
    wire [64:0] wide_sum = {1'b0, wide_a} + {1'b0, wide_subtract ? ~wide_b : wide_b} + {64'd0, wide_subtract};
    wire [63:0] wide_value = wide_sum[63:0];
    wire        wide_borrow = wide_subtract && !wide_sum[64];
    wire        wide_zero = (wide_value == 64'd0);

    // Generator emission and window update

    // Length of a stub at the cycle's end, under 64 ns
    wire [5:0] stub_length = gen_cycle_left[5:0];

    wire gen_stalled = change_checking || config_cancel || seq_adding;
    wire gen_restart = !gen_run || (gen_mode == MODE_NONE) || relocate_start || cancel_clear || change_checking || config_cancel;
    wire gen_emit = (gen_state == GEN_EMIT) && (divider_state == DIVIDER_EMPTY) && !piece_valid && gen_run &&
                    !gen_stalled;
    wire [26:0] emit_remainder = last_tracked[26:0] + {3'd0, gen_candidate};

    wire [7:0] hold_gates = slot_valid[0] ? slot_gates[0] : gate_open_register;
    wire window_clear = relocate_start || (change_setup && !running);
    wire window_underflow = slot_passed && !enter_valid && !piece_insert && !divider_insert && (gen_mode != MODE_NONE);

    reg        next_valid [0:SLOTS-1];
    reg [7:0]  next_gates [0:SLOTS-1];
    reg        next_mark [0:SLOTS-1];
    reg        next_synthetic [0:SLOTS-1];
    reg        next_short [0:SLOTS-1];
    reg [32:0] next_tracked [0:SLOTS-1];

    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            if (slot_skip && (i < SLOTS - 2)) begin
                next_valid[i] = slot_valid[i + 2];
                next_gates[i] = slot_gates[i + 2];
                next_mark[i] = slot_mark[i + 2];
                next_synthetic[i] = slot_synthetic[i + 2];
                next_short[i] = slot_short[i + 2];
                next_tracked[i] = slot_tracked[i + 2];
            end else if (slot_passed && !slot_skip && (i < SLOTS - 1)) begin
                next_valid[i] = slot_valid[i + 1];
                next_gates[i] = slot_gates[i + 1];
                next_mark[i] = slot_mark[i + 1];
                next_synthetic[i] = slot_synthetic[i + 1];
                next_short[i] = slot_short[i + 1];
                next_tracked[i] = slot_tracked[i + 1];
            end else if (slot_passed) begin
                next_valid[i] = 1'b0;
                next_gates[i] = slot_gates[i];
                next_mark[i] = 1'b0;
                next_synthetic[i] = 1'b0;
                next_short[i] = 1'b0;
                next_tracked[i] = slot_tracked[i];
            end else begin
                next_valid[i] = slot_valid[i];
                next_gates[i] = slot_gates[i];
                next_mark[i] = slot_mark[i];
                next_synthetic[i] = slot_synthetic[i];
                next_short[i] = slot_short[i];
                next_tracked[i] = slot_tracked[i];
            end
            if (piece_insert && (slot_count_after == i[2:0])) begin
                next_valid[i] = 1'b1;
                next_gates[i] = piece_gates;
                next_mark[i] = piece_mark;
                next_synthetic[i] = 1'b0;
                next_short[i] = 1'b1;
                next_tracked[i] = piece_tracked;
            end
            if (divider_insert && ((slot_count_after + {2'd0, piece_insert}) == i[2:0])) begin
                next_valid[i] = 1'b1;
                next_gates[i] = divider_gates;
                next_mark[i] = divider_mark;
                next_synthetic[i] = divider_synthetic;
                next_short[i] = divider_short;
                next_tracked[i] = divider_tracked;
            end
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                slot_valid[s] <= 1'b0;
                slot_gates[s] <= 8'hFF;
                slot_mark[s] <= 1'b0;
                slot_synthetic[s] <= 1'b0;
                slot_short[s] <= 1'b0;
                slot_quotient[s] <= 6'd0;
                slot_remainder[s] <= 27'd0;
            end
        end else begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                slot_valid[s] <= next_valid[s] && !window_clear && !cancel_clear;
                slot_gates[s] <= next_gates[s];
                slot_mark[s] <= next_mark[s];
                slot_synthetic[s] <= next_synthetic[s];
                slot_short[s] <= next_short[s];
                slot_quotient[s] <= next_tracked[s][32:27];
                slot_remainder[s] <= next_tracked[s][26:0];
            end
        end
    end

    // Divider
    wire divider_adjust = (seq_state == SEQ_LOCATE_CASE) && locate_swap_soon;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            divider_state <= DIVIDER_EMPTY;
            divider_step <= 3'd0;
            divider_hold <= 1'b0;
            divider_gates <= 8'hFF;
            divider_mark <= 1'b0;
            divider_synthetic <= 1'b0;
            divider_short <= 1'b0;
            divider_quotient <= 6'd0;
            divider_remainder <= 27'd0;
        end else if (relocate_start) begin
            divider_state <= DIVIDER_DONE;
            divider_hold <= 1'b1;
            divider_gates <= hold_gates;
            divider_mark <= 1'b0;
            divider_synthetic <= 1'b1;
            divider_short <= 1'b0;
            divider_quotient <= 6'd0;
            divider_remainder <= RELOCATE_LEAD[26:0];
        end else if (change_setup && !running) begin
            divider_state <= DIVIDER_BUSY;
            divider_step <= 3'd5;
            divider_hold <= 1'b0;
            divider_gates <= 8'hFF;
            divider_mark <= 1'b0;
            divider_synthetic <= 1'b0;
            divider_short <= 1'b0;
            divider_quotient <= 6'd0;
            divider_remainder <= SWAP_SETUP[26:0];
        end else if (cancel_clear) begin
            divider_state <= DIVIDER_EMPTY;
            divider_hold <= 1'b0;
        end else if (gen_emit) begin
            divider_state <= DIVIDER_BUSY;
            divider_step <= 3'd5;
            divider_gates <= gen_gates;
            divider_mark <= gen_mark && !gen_stub;
            divider_synthetic <= 1'b0;
            divider_short <= ({1'b0, gen_candidate} < 25'd64 + {19'd0, gen_stub ? stub_length : 6'd0});
            divider_quotient <= last_tracked[32:27];
            divider_remainder <= emit_remainder;
        end else if (divider_state == DIVIDER_BUSY) begin
            if (divide_take) begin
                divider_quotient <= divide_sum[5:0];
                divider_remainder <= divide_trial[26:0];
            end else begin
                divider_quotient <= divider_tracked[32:27];
                divider_remainder <= divider_tracked[26:0];
            end
            if (divider_step == 3'd0) begin
                divider_state <= DIVIDER_DONE;
            end else begin
                divider_step <= divider_step - 3'd1;
            end
        end else if (divider_state == DIVIDER_DONE) begin
            if (divider_insert) begin
                divider_state <= DIVIDER_EMPTY;
            end
            if (divider_adjust) begin
                divider_quotient <= 6'd0;
                if ({5'd0, divider_tracked[26:0]} > seq_remainder) begin
                    divider_remainder <= divider_tracked[26:0] - seq_remainder[26:0];
                end else begin
                    divider_remainder <= 27'd0;
                end
            end else begin
                divider_quotient <= divider_tracked[32:27];
                divider_remainder <= divider_tracked[26:0];
            end
            if (seq_state == SEQ_LOCATE_DONE) begin
                divider_hold <= 1'b0;
            end
        end
    end

    // Deep look-ahead

    // The cell tick: a phase below T that advances with the PTP time. Reaches
    // and the walk's position count whole cells of T from the last tick.
    localparam [5:0]  HORIZON = 6'd63;
    localparam [5:0]  REFRESH = 6'd48;
    localparam [16:0] REST_LIMIT = 17'h1_FFFF;

    localparam [2:0] DEEP_IDLE = 3'd0;
    localparam [2:0] DEEP_READ = 3'd1;
    localparam [2:0] DEEP_WAIT = 3'd2;
    localparam [2:0] DEEP_CUT = 3'd3;
    localparam [2:0] DEEP_FIND = 3'd4;
    localparam [2:0] DEEP_DRAIN = 3'd5;
    localparam [2:0] DEEP_COPY = 3'd6;

    reg [15:0] tick_phase;

    wire list_active = running || pending;
    wire fit_closed = (hold_count != 7'd0) || relocating;

    // A class that closes as the window moves on loses its reach and its search
    wire [7:0] drop_search = slot_passed ? (slot_gates[0] & (~next_gates[0] | (slot_skip ? ~slot_gates[1] : 8'd0))) : 8'd0;

    wire [16:0] phase_sum = {1'b0, tick_phase} + {10'd0, delta};
    wire        tick = (phase_sum >= {1'b0, cell_unit});
    wire [16:0] phase_wrapped = phase_sum - {1'b0, cell_unit};

    always @(posedge clk) begin
        if (!core_rst_n || relocate_start || cell_change) begin
            tick_phase <= 16'd0;
        end else begin
            tick_phase <= tick ? phase_wrapped[15:0] : phase_sum[15:0];
        end
    end

    // Classes with registers of their own; an odd class of a shared pair copies the even one
    wire [7:0] queue_mask;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_queue
            assign queue_mask[c] = !((c % 2 == 1) && pair_shared[c / 2]);
        end
    endgenerate

    wire [5:0] reach [0:7];
    wire [7:0] reach_valid;
    wire [7:0] reach_firm;

    // Classes that never close, that need no walk and that a walk searches
    wire [7:0] class_never = (all_open_valid && running && !pending) ? all_open : 8'd0;
    wire [7:0] class_settled;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_settled
            assign class_settled[c] = reach_valid[c] && (reach_firm[c] || (reach[c] >= REFRESH));
        end
    endgenerate

    wire       end_two = slot_valid[2];
    wire [7:0] end_gates = end_two ? slot_gates[2] : slot_gates[1];
    wire [5:0] end_quotient = end_two ? slot_quotient[2] : slot_quotient[1];
    wire [15:0] end_remainder = end_two ? slot_remainder[2][15:0] : slot_remainder[1][15:0];
    wire [7:0] start_search = end_gates & ~class_never & ~(reach_valid & reach_firm) & queue_mask;
    wire [7:0] start_follow = ~slot_gates[0] & ~slot_gates[1] & ~(end_two ? slot_gates[2] : 8'd0) & ~class_never &
                              ~(reach_valid & reach_firm) & queue_mask;
    wire       deep_wanted = |(end_gates & ~class_never & ~class_settled & queue_mask);

    // Every reach is dropped where the window or the list changes under it
    wire change_done = (seq_state == SEQ_CHANGE_DECIDE);
    wire reach_clear = relocate_start || relocate_request || cell_change || config_start ||
                       config_cancel || change_done || !list_active;

    // A walk starts at the window's end with the generator's place, when the
    // window holds two segments or more, the divider waits with the next one
    // and the generator has cut the one after
    wire deep_begin = (deep_state == DEEP_IDLE) && deep_wanted && !reach_clear && !copying && !swap_now &&
                      !slot_passed && !fit_closed && (seq_state == SEQ_IDLE) &&
                      slot_valid[0] && slot_valid[1] && (end_quotient != HORIZON) &&
                      !piece_valid && (divider_state == DIVIDER_DONE) && !divider_hold && !divider_insert &&
                      (gen_state == GEN_EMIT) && !gen_stub && gen_run && !gen_stalled && (gen_mode != MODE_NONE);

    // The window's end closes some classes exactly
    wire [16:0] window_end_rest = {1'b0, end_remainder} + {1'b0, tick_phase};
    wire [6:0]  window_end_cells = {1'b0, end_quotient} +
                                   {6'd0, (window_end_rest >= {1'b0, cell_unit})};

    // Entries that the copy reads after a swap
    wire [6:0]  copy_entry = {copy_index[6:1], copy_phase[0]};
    wire        copy_take = (deep_state == DEEP_COPY) && grant_copy && copy_phase[1] &&
                            (copy_entry <= oper_last);
    wire        copy_cut = !deep_cycle_far && (ram_data[23:0] >= deep_cycle_left);
    wire        copy_end = copy_take && (copy_cut || (copy_entry == oper_last));

    // List port, after the generator, the copy and register access
    assign grant_deep = (deep_state == DEEP_READ) && !copying && !config_request && !engine_request;
    assign deep_half = deep_new ? !oper_half : oper_half;

    // Cut of a segment by the generator's rules
    wire [6:0]  deep_last = deep_new ? admin_last : oper_last;
    wire [31:0] deep_cycle = deep_new ? admin_cycle : oper_cycle;
    wire [23:0] deep_interval = deep_fetched ? ram_data[23:0] : LONGEST_SEGMENT;
    wire [7:0]  deep_entry_gates = deep_fetched ? ram_data[31:24] :
                                   (deep_mode == MODE_IDLE) ? 8'hFF : deep_gates;
    wire        deep_cycle_counts = (deep_mode == MODE_LIST) && !deep_extend && !deep_cycle_far;
    wire        deep_cycle_first = deep_cycle_counts && (deep_interval >= deep_cycle_left);
    wire        deep_swap_near = deep_swap_active && !deep_swap_far;
    wire [23:0] deep_entry_cut = deep_cycle_first ? deep_cycle_left : deep_interval;
    wire        deep_swap_first = deep_swap_near && (deep_swap_left <= deep_entry_cut);
    wire [24:0] deep_swap_after = {1'b0, deep_swap_left} - {1'b0, deep_cycle_left};
    wire        deep_extend_first = deep_swap_near && ({8'd0, deep_swap_after} < {1'b0, oper_extension});

    // Position: load, add a segment, carry one T into the cells, follow the tick
    wire        load_slot = swap_now && enter_valid;
    wire        load_piece = swap_now && swap_from_piece;
    wire [15:0] load_remainder = load_slot ? (slot_skip ? slot_remainder[2][15:0] : slot_remainder[1][15:0]) :
                                 load_piece ? piece_remainder[15:0] : divider_remainder[15:0];
    wire [16:0] load_sum = {1'b0, load_remainder} + {1'b0, tick_phase};
    reg         position_load;
    reg  [5:0]  load_cells;
    reg  [16:0] load_rest;
    reg         position_add;
    reg  [23:0] add_length;

    wire [5:0]  base_cells = position_load ? load_cells : deep_cells;
    wire [16:0] base_rest = position_load ? load_rest : deep_rest;
    wire        carry = (base_rest >= {1'b0, cell_unit});
    wire [24:0] rest_sum = {8'd0, base_rest} + {1'b0, position_add ? add_length : 24'd0};
    wire        rest_held = (rest_sum > {8'd0, REST_LIMIT});
    wire [16:0] rest_capped = rest_held ? REST_LIMIT : rest_sum[16:0];
    wire [16:0] rest_next = carry ? rest_capped - {1'b0, cell_unit} : rest_capped;
    wire [6:0]  cells_sum = {1'b0, base_cells} + {6'd0, carry};
    wire        deep_behind = tick && (cells_sum == 7'd0);
    wire [6:0]  cells_ticked = cells_sum - {6'd0, tick};
    wire [5:0]  cells_next = (cells_ticked >= {1'b0, HORIZON}) ? HORIZON : cells_ticked[5:0];
    wire        at_horizon = (cells_ticked >= {1'b0, HORIZON});

    // Second stage of a segment: its start is exact unless the copy feeds the walk
    wire        find_ready = (deep_state == DEEP_FIND) && !carry;
    wire        stage_two = find_ready || (copy_take && !deep_first);
    wire [7:0]  stage_gates = (deep_state == DEEP_COPY) ? ram_data[31:24] : deep_gates;
    wire [7:0]  stage_close = deep_search & ~stage_gates;
    wire [7:0]  stage_search = (deep_search | deep_follow) & stage_gates;
    wire [7:0]  stage_follow = deep_follow & ~stage_gates;
    wire [23:0] copy_length = (copy_cut || (copy_entry == oper_last && !deep_cycle_far)) ? deep_cycle_left :
                              (copy_entry == oper_last) ? LONGEST_SEGMENT : ram_data[23:0];

    // Place of the walk after a segment, by the generator's rules
    wire [23:0] cycle_left_less = deep_cycle_left - ((deep_state != DEEP_COPY) ? deep_length :
                                                     deep_first ? ram_data[23:0] : copy_length);
    reg  [1:0]  place_mode;
    reg         place_new;
    reg  [6:0]  place_index;
    reg         place_hold;
    reg         place_extend;
    reg  [23:0] place_cycle_left;
    reg         place_cycle_far;
    reg         place_swap_active;
    reg  [23:0] place_swap_left;

    always @(*) begin
        place_mode = deep_mode;
        place_new = deep_new;
        place_index = deep_index;
        place_hold = deep_hold;
        place_extend = deep_extend;
        place_cycle_left = cycle_left_less;
        place_cycle_far = deep_cycle_far;
        place_swap_active = deep_swap_active;
        place_swap_left = deep_swap_left - deep_length;
        if (deep_hit_swap) begin
            place_mode = MODE_LIST;
            place_new = 1'b1;
            place_index = 7'd0;
            place_hold = 1'b0;
            place_extend = 1'b0;
            place_cycle_left = admin_cycle[23:0];
            place_cycle_far = |admin_cycle[31:24];
            place_swap_active = 1'b0;
        end else if (deep_hit_cycle) begin
            if (deep_hit_extend) begin
                place_extend = 1'b1;
            end else begin
                place_index = 7'd0;
                place_hold = 1'b0;
                place_cycle_left = deep_cycle[23:0];
                place_cycle_far = |deep_cycle[31:24];
            end
        end else if (deep_mode == MODE_LIST && !deep_hold && !deep_extend) begin
            if (deep_index == deep_last) begin
                place_hold = 1'b1;
            end else begin
                place_index = deep_index + 7'd1;
            end
        end
    end

    wire place_fetch = (place_mode == MODE_LIST) && !place_hold && !place_extend;

    // Walk control and the reaches that it writes
    reg  [2:0] deep_state_next;
    reg  [7:0] search_next;
    reg  [7:0] follow_next;
    reg  [7:0] write_close;
    reg  [7:0] write_bound;
    reg  [5:0] write_value;
    reg        write_exact;

    always @(*) begin
        deep_state_next = deep_state;
        search_next = deep_search;
        follow_next = deep_follow;
        write_close = 8'd0;
        write_bound = 8'd0;
        write_value = cells_next;
        write_exact = !carry;
        position_load = 1'b0;
        load_cells = load_slot ? (slot_skip ? slot_quotient[2] : slot_quotient[1]) :
                     load_piece ? piece_quotient : divider_quotient;
        load_rest = load_sum;
        position_add = 1'b0;
        add_length = deep_length;

        case (deep_state)
            DEEP_IDLE: begin
                if (deep_begin) begin
                    // The divider's segment starts at the window's end
                    write_close = start_search & ~divider_gates;
                    write_value = (window_end_cells[5:0] == 6'd0) ? 6'd0 :
                                  window_end_cells[5:0] - {5'd0, tick};
                    write_exact = 1'b1;
                    search_next = (start_search | start_follow) & divider_gates;
                    follow_next = start_follow & ~divider_gates;
                    position_load = 1'b1;
                    deep_state_next = DEEP_FIND;
                end
            end
            DEEP_READ: begin
                if (grant_deep) begin
                    deep_state_next = DEEP_WAIT;
                end
            end
            DEEP_WAIT: begin
                deep_state_next = DEEP_CUT;
            end
            DEEP_CUT: begin
                deep_state_next = DEEP_FIND;
            end
            DEEP_FIND: begin
                if (find_ready) begin
                    write_close = stage_close;
                    search_next = stage_search;
                    follow_next = stage_follow;
                    position_add = 1'b1;
                    if (rest_held) begin
                        deep_state_next = DEEP_DRAIN;
                    end else begin
                        deep_state_next = place_fetch ? DEEP_READ : DEEP_CUT;
                    end
                end
            end
            DEEP_DRAIN: begin
                if (!carry) begin
                    deep_state_next = DEEP_IDLE;
                end
            end
            default: begin
                if (copy_take && deep_first) begin
                    // Entry 0 sets the classes; the position already stands at its end
                    search_next = ram_data[31:24] & ~(reach_valid & reach_firm) & queue_mask;
                    follow_next = ~ram_data[31:24] & queue_mask;
                    if (copy_end) begin
                        deep_state_next = DEEP_IDLE;
                    end
                end else if (copy_take) begin
                    write_close = stage_close;
                    search_next = stage_search;
                    follow_next = stage_follow;
                    position_add = 1'b1;
                    add_length = copy_length;
                    if (copy_end || rest_held) begin
                        deep_state_next = DEEP_IDLE;
                    end
                end
                if (!copying) begin
                    deep_state_next = DEEP_IDLE;
                end
            end
        endcase

        if ((deep_state != DEEP_IDLE) && at_horizon && !(deep_state == DEEP_COPY && deep_first && !copy_take)) begin
            deep_state_next = DEEP_IDLE;
        end
        if ((deep_state != DEEP_IDLE) && (search_next == 8'd0) && (follow_next == 8'd0) &&
            !(deep_state == DEEP_COPY && deep_first && !copy_take)) begin
            deep_state_next = DEEP_IDLE;
        end

        // Classes still searched at the end get the position as a bound
        if ((deep_state != DEEP_IDLE) && (deep_state_next == DEEP_IDLE)) begin
            write_bound = search_next;
        end

        // A swap starts the copy's walk at the end of the new list's first segment,
        // without the segment that a stopped walk adds in the same cycle
        if (swap_now) begin
            search_next = 8'd0;
            follow_next = 8'd0;
            write_close = 8'd0;
            write_bound = 8'd0;
            position_load = 1'b1;
            position_add = 1'b0;
            deep_state_next = DEEP_COPY;
        end

        if (reach_clear || deep_behind) begin
            deep_state_next = DEEP_IDLE;
            write_close = 8'd0;
            write_bound = 8'd0;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            deep_state <= DEEP_IDLE;
            deep_first <= 1'b0;
            deep_cells <= 6'd0;
            deep_rest <= 17'd0;
            deep_search <= 8'd0;
            deep_follow <= 8'd0;
        end else begin
            deep_state <= deep_state_next;
            deep_cells <= cells_next;
            deep_rest <= rest_next;
            if (deep_state_next == DEEP_IDLE) begin
                deep_search <= 8'd0;
                deep_follow <= 8'd0;
            end else begin
                deep_search <= search_next & ~drop_search;
                deep_follow <= follow_next;
            end
            if (swap_now) begin
                deep_first <= 1'b1;
            end else if (copy_take) begin
                deep_first <= 1'b0;
            end
        end
    end

    // The walk's place in the list
    always @(posedge clk) begin
        if (!core_rst_n) begin
            deep_mode <= MODE_NONE;
            deep_new <= 1'b0;
            deep_index <= 7'd0;
            deep_hold <= 1'b0;
            deep_extend <= 1'b0;
            deep_fetched <= 1'b0;
            deep_cycle_left <= 24'd0;
            deep_cycle_far <= 1'b0;
            deep_swap_active <= 1'b0;
            deep_swap_far <= 1'b1;
            deep_swap_left <= 24'd0;
            deep_gates <= 8'hFF;
            deep_length <= 24'd0;
            deep_hit_cycle <= 1'b0;
            deep_hit_swap <= 1'b0;
            deep_hit_extend <= 1'b0;
        end else if (swap_now) begin
            deep_cycle_left <= admin_cycle[23:0];
            deep_cycle_far <= |admin_cycle[31:24];
        end else if (deep_state == DEEP_COPY) begin
            if (copy_take && deep_first) begin
                deep_cycle_left <= cycle_left_less;
            end else if (copy_take) begin
                deep_cycle_left <= cycle_left_less;
            end
        end else if (deep_begin) begin
            deep_mode <= gen_mode;
            deep_new <= gen_new;
            deep_index <= gen_index;
            deep_hold <= gen_hold;
            deep_extend <= gen_extend;
            deep_cycle_left <= gen_cycle_left[23:0];
            deep_cycle_far <= |gen_cycle_left[31:24];
            deep_swap_active <= gen_swap_active;
            deep_swap_far <= gen_swap_far || |gen_swap_left[31:24];
            deep_swap_left <= gen_swap_left[23:0];
            deep_gates <= gen_gates;
            deep_length <= gen_candidate;
            deep_hit_cycle <= gen_hit_cycle;
            deep_hit_swap <= gen_hit_swap;
            deep_hit_extend <= gen_hit_extend;
        end else if (find_ready) begin
            deep_mode <= place_mode;
            deep_new <= place_new;
            deep_index <= place_index;
            deep_hold <= place_hold;
            deep_extend <= place_extend;
            deep_cycle_left <= place_cycle_left;
            deep_cycle_far <= place_cycle_far;
            deep_swap_active <= place_swap_active;
            deep_swap_left <= place_swap_left;
            deep_fetched <= 1'b0;
        end else if (deep_state == DEEP_READ && grant_deep) begin
            deep_fetched <= 1'b1;
        end else if (deep_state == DEEP_CUT) begin
            deep_gates <= deep_entry_gates;
            deep_length <= deep_swap_first ? deep_swap_left : deep_entry_cut;
            deep_hit_cycle <= deep_cycle_first;
            deep_hit_swap <= deep_swap_first;
            deep_hit_extend <= deep_extend_first;
        end
    end

    // Reaches, per class, lowered by one at every tick

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_reach
            if (c % 2 == 1 && c / 2 < 8 - QUEUES) begin : g_copy
                assign reach[c] = reach[c - 1];
                assign reach_valid[c] = reach_valid[c - 1];
                assign reach_firm[c] = reach_firm[c - 1];
            end else begin : g_own
                reg [5:0] cells;
                reg       valid;
                reg       firm;
                wire      raise = write_bound[c] && (!valid || (!firm && write_value > cells));

                always @(posedge clk) begin
                    if (!core_rst_n || reach_clear || drop_search[c]) begin
                        valid <= 1'b0;
                        firm <= 1'b0;
                        cells <= 6'd0;
                    end else if (write_close[c]) begin
                        valid <= 1'b1;
                        firm <= write_exact;
                        cells <= (write_exact || !valid || write_value > cells) ? write_value :
                                 (cells == 6'd0) ? 6'd0 : cells - {5'd0, tick};
                    end else if (raise) begin
                        valid <= 1'b1;
                        firm <= 1'b0;
                        cells <= write_value;
                    end else if (tick && cells != 6'd0) begin
                        cells <= cells - 6'd1;
                    end
                end

                assign reach[c] = cells;
                assign reach_valid[c] = valid;
                assign reach_firm[c] = firm;
            end
        end
    endgenerate

    // Gate and fit outputs

    wire [47:0] fit_value;
    wire [7:0]  firm_value;

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_fit
            if (c % 2 == 1 && c / 2 < 8 - QUEUES) begin : g_copy
                // The pair's gate bits are equal, since the list refuses entries that split them
                assign fit_value[6 * c +: 6] = fit_value[6 * (c - 1) +: 6];
                assign firm_value[c] = firm_value[c - 1];
            end else begin : g_own
                wire       open_now = slot_valid[0] && slot_gates[0][c];
                wire       open_one = slot_valid[1] && slot_gates[1][c];
                wire       open_two = slot_valid[2] && slot_gates[2][c];
                wire       open_to_end = !slot_valid[1] || (open_one && (!slot_valid[2] || open_two));
                wire       never_closes = class_never[c];
                wire [5:0] closing = !open_one ? slot_quotient[0] : !open_two ? slot_quotient[1] : slot_quotient[2];
                wire [5:0] window_fit = (closing == 6'd63) ? 6'd62 : closing;

                // A searched class is open at least up to the walk's position
                wire       searched = (deep_state != DEEP_IDLE) && deep_search[c];
                wire [5:0] known = reach_valid[c] ? reach[c] : 6'd0;
                wire [5:0] deep = (searched && deep_cells > known) ? deep_cells : known;
                wire [5:0] deep_fit = (deep == 6'd0) ? 6'd0 : deep - 6'd1;
                wire [5:0] best = (open_to_end && deep_fit > window_fit) ? deep_fit : window_fit;

                assign fit_value[6 * c +: 6] = !list_active ? 6'd63 :
                                               (fit_closed || !open_now) ? 6'd0 :
                                               never_closes ? 6'd63 : best;

                // The close is firm when a segment in the window closes the class, or the
                // stub register's or the divider's segment right after a window of two, or
                // a firm reach gives it. A fit that only ends at the window's end or at a
                // bound, or reads zero for a resync, lets an express frame wait.
                wire       after_closes = piece_valid ? !piece_gates[c] :
                                          (divider_state != DIVIDER_EMPTY) && !divider_hold && !divider_gates[c];
                assign firm_value[c] = list_active && !fit_closed && open_now && !never_closes &&
                                       ((slot_valid[1] && !slot_gates[1][c]) ||
                                        (open_one && slot_valid[2] && !slot_gates[2][c]) ||
                                        (open_one && !slot_valid[2] && after_closes) ||
                                        (open_one && reach_valid[c] && reach_firm[c]));
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!core_rst_n) begin
            gate_fit_register <= {8{6'd63}};
            gate_firm_register <= 8'd0;
        end else begin
            gate_fit_register <= fit_value;
            gate_firm_register <= firm_value;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            gate_open_register <= 8'hFF;
        end else if (!list_active) begin
            gate_open_register <= 8'hFF;
        end else if (slot_valid[0]) begin
            gate_open_register <= slot_gates[0];
        end
    end

    assign gate_open = gate_open_register;
    assign gate_fit = gate_fit_register;
    assign gate_firm = gate_firm_register;

    // Generator

    wire [6:0]  gen_last = gen_new ? admin_last : oper_last;
    wire [31:0] gen_cycle = gen_new ? admin_cycle : oper_cycle;
    wire [31:0] gen_extension = gen_new ? admin_extension : oper_extension;

    wire [31:0] fetched_word = gen_cached ? first_word : ram_data;
    wire [23:0] fetched_interval = gen_fetched ? fetched_word[23:0] :
                                   gen_first_valid ? gen_candidate : LONGEST_SEGMENT;
    wire [7:0]  fetched_gates = gen_fetched ? fetched_word[31:24] :
                                (gen_mode == MODE_IDLE) ? 8'hFF : gen_gates;
    wire        cycle_counts = (gen_mode == MODE_LIST) && !gen_extend;

    // A piece of under 64 ns up to the cycle's end (a stub of an entry, of the hold or of the
    // entry that a relocation enters) is cut in one pass with the next cycle's first segment,
    // since two passes could not keep up with a short cycle. The pass reads the stub's entry
    // and then entry 0, and emits both segments at once: the stub to the stub register, the
    // segment after it to the divider. A stub that meets a swap, or any stub while a swap is
    // due with a cycle time extension, goes out alone. The pass moves the generator's place
    // only when it emits, so a restart takes the stub again.
    wire        stub_ahead = cycle_counts && (gen_cycle_left[31:6] == 26'd0) &&
                             (!gen_first_valid || (gen_candidate[23:6] != 18'd0) ||
                              (gen_candidate[5:0] >= stub_length)) &&
                             (gen_cycle[31:24] == 8'd0) && (gen_cycle[23:6] != 18'h3_FFFF);
    wire        stub_cached = stub_known && (stub_index == gen_index);
    wire        stub_free = !gen_needs_fetch || stub_cached;

    // Entry 0 is kept from its last read like the stub, so that a pass that starts a cycle
    // needs no read where the stub needs none either. A cycle of 72 ns would otherwise read
    // once in ten cycles and hold up the copy after a swap beyond its 300 cycles.
    wire        first_cached = first_known && (stub_ahead ? stub_free : (gen_needs_fetch && (gen_index == 7'd0)));
    wire        stub_swap = gen_swap_active && !gen_swap_far && ((gen_extension != 32'd0) ||
                            ((gen_swap_left[31:6] == 26'd0) && (gen_swap_left[5:0] <= stub_length)));
    wire [31:0] cycle_bound = gen_stub ? gen_cycle : gen_cycle_left;

    wire        cycle_first = cycle_counts && ({8'd0, fetched_interval} >= cycle_bound);
    wire [23:0] first_piece = cycle_first ? cycle_bound[23:0] : fetched_interval;
    wire [23:0] first_length = first_piece + {18'd0, gen_stub ? stub_length : 6'd0};
    wire        swap_first = gen_swap_active && !gen_swap_far && (gen_swap_left <= {8'd0, gen_candidate});
    wire [31:0] swap_after = gen_swap_left - {8'd0, gen_candidate};
    wire        stub_alone = gen_stub && stub_swap;
    wire        gen_needs_fetch = (gen_mode == MODE_LIST) && !gen_hold && !gen_extend && !gen_first_valid;
    wire        gen_waits = (gen_mode == MODE_IDLE) && !change_valid;

    wire [1:0] long_ahead = {1'b0, slot_valid[1] && !slot_short[1]} + {1'b0, slot_valid[2] && !slot_short[2]} +
                            {1'b0, (divider_state != DIVIDER_EMPTY) && !divider_short};
    assign copy_room = !gen_run || gen_waits || (long_ahead >= 2'd2) ||
                       !((gen_state == GEN_START) || (gen_state == GEN_FETCH) ||
                         ((gen_state == GEN_EMIT) && (divider_state == DIVIDER_EMPTY)));

    always @(posedge clk) begin
        if (!core_rst_n) begin
            gen_state <= GEN_START;
            gen_fetched <= 1'b0;
            gen_cached <= 1'b0;
            gen_stub <= 1'b0;
            gen_stub_read <= 1'b0;
            gen_swap_active <= 1'b0;
            gen_swap_far <= 1'b1;
            gen_swap_left <= 32'd0;
            gen_hit_cycle <= 1'b0;
            gen_hit_swap <= 1'b0;
            gen_hit_extend <= 1'b0;
        end else if (gen_restart) begin
            gen_state <= GEN_START;
            gen_stub <= 1'b0;
            gen_stub_read <= 1'b0;
        end else begin
            case (gen_state)
                GEN_START: begin
                    if (!seq_adding && !gen_waits) begin
                        gen_swap_active <= pending && change_valid && !gen_new;
                        gen_swap_far <= !wide_sum[64] || (wide_value[63:32] != 32'd0);
                        gen_swap_left <= wide_value[31:0];
                        gen_fetched <= gen_needs_fetch || stub_ahead;
                        gen_cached <= first_cached;
                        gen_stub <= stub_ahead;
                        gen_stub_read <= stub_ahead && stub_free;
                        gen_state <= ((gen_needs_fetch || stub_ahead) && !first_cached) ? GEN_FETCH : GEN_FIRST;
                    end
                end
                GEN_FETCH: begin
                    if (grant_engine && !engine_walk) begin
                        if (gen_stub && !gen_stub_read) begin
                            gen_stub_read <= 1'b1;
                        end else begin
                            gen_state <= GEN_WAIT;
                        end
                    end
                end
                GEN_WAIT: begin
                    gen_state <= GEN_FIRST;
                end
                GEN_FIRST: begin
                    gen_hit_cycle <= cycle_first;
                    gen_state <= GEN_SECOND;
                end
                GEN_SECOND: begin
                    // A stub that is not folded goes out alone, through this step once more
                    if (stub_alone) begin
                        gen_hit_cycle <= 1'b1;
                        gen_stub <= 1'b0;
                        gen_stub_read <= 1'b0;
                    end else begin
                        gen_hit_swap <= swap_first;
                        gen_hit_extend <= gen_swap_active && !gen_swap_far && (swap_after < gen_extension);
                        gen_state <= GEN_EMIT;
                    end
                end
                default: begin
                    if (gen_emit) begin
                        gen_state <= GEN_START;
                        gen_stub <= 1'b0;
                        gen_stub_read <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Gates of the stub. Its entry's read comes back two cycles after its grant and is kept,
    // so that a stub of the same entry in the next cycle needs no read of its own.
    wire stub_read = (gen_state == GEN_FETCH) && gen_stub && !gen_stub_read && grant_engine && !engine_walk;
    wire stub_forget = gen_restart || (gen_emit && gen_hit_swap) || (config_write_now && word_admin_list);
    wire stub_start = (gen_state == GEN_START) && !seq_adding && !gen_waits && stub_ahead;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            stub_pipe <= 2'd0;
            stub_gates <= 8'hFF;
            stub_index <= 7'd0;
            stub_known <= 1'b0;
        end else begin
            stub_pipe <= gen_restart ? 2'd0 : {stub_pipe[0], stub_read};
            if (stub_forget) begin
                stub_known <= 1'b0;
            end else if (stub_start && !gen_needs_fetch) begin
                stub_gates <= gen_gates;
                stub_known <= 1'b0;
            end else if (stub_pipe[1]) begin
                stub_gates <= ram_data[31:24];
                stub_index <= gen_index;
                stub_known <= 1'b1;
            end
        end
    end

    wire first_fill = !gen_restart && (gen_state == GEN_FIRST) && gen_fetched && !gen_cached && !first_stale &&
                      (gen_stub || (gen_index == 7'd0));

    always @(posedge clk) begin
        if (!core_rst_n) begin
            first_known <= 1'b0;
            first_stale <= 1'b0;
            first_word <= 32'd0;
        end else begin
            if (stub_forget) begin
                first_known <= 1'b0;
            end else if (first_fill) begin
                first_known <= 1'b1;
                first_word <= ram_data;
            end
            if (stub_forget) begin
                first_stale <= 1'b1;
            end else if (gen_state == GEN_START) begin
                first_stale <= 1'b0;
            end
        end
    end

    // Stub register
    wire [26:0] piece_end = last_tracked[26:0] + {21'd0, stub_length};

    always @(posedge clk) begin
        if (!core_rst_n) begin
            piece_valid <= 1'b0;
            piece_fresh <= 1'b0;
            piece_gates <= 8'hFF;
            piece_mark <= 1'b0;
            piece_quotient <= 6'd0;
            piece_remainder <= 27'd0;
        end else if (relocate_start || (change_setup && !running) || cancel_clear) begin
            piece_valid <= 1'b0;
            piece_fresh <= 1'b0;
        end else if (gen_emit && gen_stub) begin
            piece_valid <= 1'b1;
            piece_fresh <= 1'b1;
            piece_gates <= stub_gates;
            piece_mark <= gen_mark;
            piece_quotient <= last_tracked[32:27];
            piece_remainder <= piece_end;
        end else begin
            if (piece_insert) begin
                piece_valid <= 1'b0;
            end
            piece_fresh <= 1'b0;
            if (piece_carry) begin
                piece_quotient <= piece_tracked[32:27] + 6'd1;
                piece_remainder <= piece_reduced[26:0];
            end else begin
                piece_quotient <= piece_tracked[32:27];
                piece_remainder <= piece_tracked[26:0];
            end
        end
    end

    // Segment length, gates and position of the generator in the list. A folded pass
    // ends in the next cycle at its entry 0.
    wire [31:0] emit_cycle_left = gen_stub ? gen_cycle + {26'd0, stub_length} : gen_cycle_left;
    wire [6:0]  emit_index = gen_stub ? 7'd0 : gen_index;
    wire walk_take = (seq_state == SEQ_LOCATE_WALK) && walk_pipe[1] && !walk_found;
    wire walk_entry_found;
    wire [23:0] walk_entry_left;
    wire [31:0] locate_position;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            gen_gates <= 8'hFF;
            gen_candidate <= 24'd0;
        end else if (walk_take) begin
            gen_gates <= ram_data[31:24];
            gen_candidate <= walk_entry_left;
        end else if (!gen_restart && gen_state == GEN_FIRST) begin
            gen_gates <= fetched_gates;
            gen_candidate <= first_length;
        end else if (!gen_restart && gen_state == GEN_SECOND && stub_alone) begin
            gen_gates <= stub_gates;
            gen_candidate <= gen_cycle_left[23:0];
        end else if (!gen_restart && gen_state == GEN_SECOND && swap_first) begin
            gen_candidate <= gen_swap_left[23:0];
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            gen_mode <= MODE_NONE;
            gen_run <= 1'b0;
            gen_index <= 7'd0;
            gen_hold <= 1'b0;
            gen_extend <= 1'b0;
            gen_mark <= 1'b0;
            gen_first_valid <= 1'b0;
            gen_cycle_left <= 32'd0;
            gen_time <= 64'd0;
        end else if (cancel_clear) begin
            gen_mode <= MODE_NONE;
            gen_run <= 1'b0;
        end else if (relocate_start) begin
            gen_run <= 1'b0;
            gen_time <= wide_value;
        end else if (change_setup && !running) begin
            gen_mode <= MODE_IDLE;
            gen_run <= 1'b1;
            gen_mark <= 1'b0;
            gen_time <= wide_value;
        end else if (seq_state == SEQ_LOCATE_CASE) begin
            gen_first_valid <= 1'b0;
            gen_hold <= 1'b0;
            gen_extend <= 1'b0;
            if (locate_swap_soon) begin
                gen_mode <= MODE_LIST;
                gen_index <= 7'd0;
                gen_mark <= 1'b1;
                gen_cycle_left <= admin_cycle;
                gen_time <= change_time;
            end else if (!locate_list) begin
                gen_mode <= pending ? MODE_IDLE : MODE_NONE;
                gen_mark <= 1'b0;
            end else begin
                gen_mode <= MODE_LIST;
                gen_mark <= locate_new;
            end
        end else if (seq_state == SEQ_LOCATE_POSITION) begin
            gen_cycle_left <= seq_cycle - locate_position;
        end else if (walk_take) begin
            gen_index <= walk_return;
            if (walk_entry_found) begin
                gen_first_valid <= 1'b1;
            end else if (walk_return == seq_last) begin
                gen_hold <= 1'b1;
            end
        end else if (seq_state == SEQ_LOCATE_DONE) begin
            gen_run <= 1'b1;
        end else if (gen_emit) begin
            gen_time <= wide_value;
            gen_cycle_left <= emit_cycle_left - {8'd0, gen_candidate};
            gen_mark <= 1'b0;
            gen_first_valid <= 1'b0;
            if (gen_hit_swap) begin
                gen_mode <= MODE_LIST;
                gen_index <= 7'd0;
                gen_hold <= 1'b0;
                gen_extend <= 1'b0;
                gen_mark <= 1'b1;
                gen_cycle_left <= admin_cycle;
            end else if (gen_hit_cycle) begin
                if (gen_hit_extend) begin
                    gen_extend <= 1'b1;
                end else begin
                    gen_index <= 7'd0;
                    gen_hold <= 1'b0;
                    gen_cycle_left <= gen_cycle;
                end
            end else if (gen_mode == MODE_LIST && (gen_stub || !gen_hold) && !gen_extend) begin
                if (emit_index == gen_last) begin
                    gen_hold <= 1'b1;
                end else begin
                    gen_index <= emit_index + 7'd1;
                    gen_hold <= 1'b0;
                end
            end
        end
    end

    // The generator reads the admin half from the swap it passes until the swap takes place
    always @(posedge clk) begin
        if (!core_rst_n) begin
            gen_new <= 1'b0;
        end else if (cancel_clear) begin
            gen_new <= 1'b0;
        end else if (seq_state == SEQ_LOCATE_CASE) begin
            gen_new <= locate_swap_soon || (locate_list && locate_new);
        end else if (gen_emit && gen_hit_swap) begin
            gen_new <= 1'b1;
        end else if (swap_now) begin
            gen_new <= 1'b0;
        end
    end

    // Sequencer: change time and relocation

    // Restoring remainder, one dividend bit per cycle; the dividend rotates back to itself.
    // The divisor is taken into a register of its own on the way in, which keeps the state
    // decode and the cycle select off the subtractor. After the remainder steps the same
    // register holds the cycle time less the remainder, so the change time's last addition
    // has no subtraction in front of it.
    wire [32:0] mod_shifted = {seq_remainder, seq_scratch[63]};
    wire [32:0] mod_trial = mod_shifted - {1'b0, mod_divisor};

    // 64-bit a <= b in two halves, registered where taken and joined where used, since the
    // operands come from far apart in the engine: upper a < b, upper equal, lower a <= b
    function [2:0] halves_at_most;
        input [63:0] a;
        input [63:0] b;
        begin
            halves_at_most = {a[63:32] < b[63:32], a[63:32] == b[63:32], a[31:0] <= b[31:0]};
        end
    endfunction

    function joined_at_most;
        input [2:0] halves;
        begin
            joined_at_most = halves[2] || (halves[1] && halves[0]);
        end
    endfunction

    wire change_overtaken = overtaken_list && joined_at_most(overtaken_halves);

    // Change time against the relocation target, and against the time the relocation starts
    // from (the target less RELOCATE_LEAD), which is taken in relocate_start's cycle
    wire swap_known = pending && change_valid;
    wire locate_behind_start = joined_at_most(locate_start_halves);
    wire change_behind_target = joined_at_most(locate_target_halves);
    assign locate_swap_soon = locate_known && change_behind_target && !locate_behind_start;
    assign locate_new = locate_known && locate_behind_start;
    assign locate_list = locate_running || locate_new;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            locate_start_halves <= 3'd0;
        end else if (relocate_start) begin
            locate_start_halves <= halves_at_most(change_time, ptp_previous);
        end
    end

    assign locate_position = !seq_negative ? seq_remainder :
                             (seq_remainder == 32'd0) ? 32'd0 : seq_cycle - seq_remainder;

    // Walk of the list until the entry that holds the position
    wire [23:0] walk_interval = ram_data[23:0];
    assign walk_entry_found = (seq_remainder < {8'd0, walk_interval});
    assign walk_entry_left = walk_interval - seq_remainder[23:0];

    always @(posedge clk) begin
        if (!core_rst_n) begin
            locate_known <= 1'b0;
            locate_running <= 1'b0;
            locate_target_halves <= 3'd0;
        end else if (seq_state == SEQ_LOCATE_START) begin
            locate_known <= swap_known;
            locate_running <= running;
            locate_target_halves <= halves_at_most(change_time, seq_scratch);
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            seq_state <= SEQ_IDLE;
            seq_scratch <= 64'd0;
            seq_remainder <= 32'd0;
            mod_divisor <= 32'd0;
            seq_count <= 7'd0;
            seq_negative <= 1'b0;
            seq_new <= 1'b0;
            overtaken_list <= 1'b0;
            overtaken_halves <= 3'd0;
            walk_issue <= 8'd0;
            walk_return <= 7'd0;
            walk_pipe <= 2'd0;
            walk_found <= 1'b0;
        end else if (relocate_start) begin
            seq_state <= SEQ_LOCATE_START;
            seq_scratch <= wide_value;
            seq_new <= 1'b0;
        end else if (config_start) begin
            seq_state <= SEQ_CHANGE_SETUP;
        end else if (config_cancel && seq_changing) begin
            seq_state <= SEQ_IDLE;
        end else if (cancel_relocate || cancel_clear) begin
            seq_state <= SEQ_IDLE;
        end else begin
            walk_pipe <= {walk_pipe[0], grant_engine && engine_walk};
            case (seq_state)
                SEQ_CHANGE_SETUP: begin
                    seq_scratch <= wide_value;
                    seq_state <= SEQ_CHANGE_BASE;
                end
                SEQ_CHANGE_BASE: begin
                    seq_count <= 7'd0;
                    seq_remainder <= 32'd0;
                    mod_divisor <= admin_cycle;
                    if (wide_borrow) begin
                        seq_state <= SEQ_CHANGE_CHECK;
                    end else begin
                        seq_scratch <= wide_value;
                        seq_state <= SEQ_CHANGE_MOD;
                    end
                end
                SEQ_CHANGE_MOD: begin
                    seq_scratch <= {seq_scratch[62:0], seq_scratch[63]};
                    seq_remainder <= mod_trial[32] ? mod_shifted[31:0] : mod_trial[31:0];
                    seq_count <= seq_count + 7'd1;
                    if (seq_count == 7'd63) begin
                        seq_state <= SEQ_CHANGE_RESTORE;
                    end
                end
                SEQ_CHANGE_RESTORE: begin
                    seq_scratch <= wide_value;
                    mod_divisor <= admin_cycle - seq_remainder;
                    seq_state <= SEQ_CHANGE_FINISH;
                end
                SEQ_CHANGE_FINISH: begin
                    seq_state <= SEQ_CHANGE_CHECK;
                end
                SEQ_CHANGE_CHECK: begin
                    overtaken_list <= (gen_mode == MODE_LIST);
                    overtaken_halves <= halves_at_most(change_time, gen_time);
                    seq_state <= SEQ_CHANGE_DECIDE;
                end
                SEQ_CHANGE_DECIDE: begin
                    seq_state <= SEQ_IDLE;
                end
                SEQ_LOCATE_START: begin
                    // the target less the change time, by a subtracter of its own
                    seq_remainder <= seq_scratch[31:0] - change_time[31:0];
                    seq_state <= SEQ_LOCATE_CASE;
                end
                SEQ_LOCATE_CASE: begin
                    seq_new <= locate_new;
                    seq_negative <= 1'b0;
                    if (locate_swap_soon || !locate_list) begin
                        seq_state <= SEQ_LOCATE_DONE;
                    end else begin
                        seq_state <= SEQ_LOCATE_BASE;
                    end
                end
                SEQ_LOCATE_BASE: begin
                    seq_count <= 7'd0;
                    seq_remainder <= 32'd0;
                    mod_divisor <= seq_cycle;
                    seq_scratch <= wide_value;
                    seq_negative <= wide_borrow;
                    if (wide_borrow) begin
                        seq_state <= SEQ_LOCATE_NEGATE;
                    end else begin
                        seq_state <= SEQ_LOCATE_MOD;
                    end
                end
                SEQ_LOCATE_NEGATE: begin
                    seq_scratch <= wide_value;
                    seq_state <= SEQ_LOCATE_MOD;
                end
                SEQ_LOCATE_MOD: begin
                    seq_scratch <= {seq_scratch[62:0], seq_scratch[63]};
                    seq_remainder <= mod_trial[32] ? mod_shifted[31:0] : mod_trial[31:0];
                    seq_count <= seq_count + 7'd1;
                    if (seq_count == 7'd63) begin
                        seq_state <= SEQ_LOCATE_POSITION;
                    end
                end
                SEQ_LOCATE_POSITION: begin
                    seq_remainder <= locate_position;
                    walk_issue <= 8'd0;
                    walk_return <= 7'd0;
                    walk_found <= 1'b0;
                    seq_state <= SEQ_LOCATE_WALK;
                end
                SEQ_LOCATE_WALK: begin
                    if (grant_engine && engine_walk) begin
                        walk_issue <= walk_issue + 8'd1;
                    end
                    if (walk_pipe[1] && !walk_found) begin
                        walk_return <= walk_return + 7'd1;
                        if (walk_entry_found || walk_return == seq_last) begin
                            walk_found <= 1'b1;
                        end else begin
                            seq_remainder <= seq_remainder - {8'd0, walk_interval};
                        end
                    end
                    if (walk_found && walk_pipe == 2'd0) begin
                        seq_state <= SEQ_LOCATE_DONE;
                    end
                end
                default: begin
                    seq_state <= SEQ_IDLE;
                end
            endcase
        end
    end

    // Change time, relocation requests and the step hold

    wire seq_change_done = (seq_state == SEQ_CHANGE_DECIDE);

    always @(posedge clk) begin
        if (!core_rst_n) begin
            change_valid <= 1'b0;
            relocate_request <= 1'b0;
            relocating <= 1'b0;
            hold_count <= 7'd0;
        end else begin
            // The change time belongs to the swap still to come, so it ends at the
            // swap, while PENDING holds until the copy is done
            if (config_start || config_cancel || swap_now) begin
                change_valid <= 1'b0;
            end else if (seq_change_done) begin
                change_valid <= 1'b1;
            end

            if (relocate_start) begin
                relocate_request <= 1'b0;
            end else if (list_active && (ptp_step || cell_change || window_underflow || cancel_relocate ||
                                         ((seq_state == SEQ_CHANGE_DECIDE) && change_overtaken))) begin
                relocate_request <= 1'b1;
            end else if (cancel_clear) begin
                relocate_request <= 1'b0;
            end

            if (relocate_start) begin
                relocating <= 1'b1;
            end else if ((slot_passed && slot_synthetic[0]) || cancel_clear) begin
                relocating <= 1'b0;
            end

            if (ptp_step) begin
                hold_count <= STEP_HOLD;
            end else if (hold_count != 7'd0) begin
                hold_count <= hold_count - 7'd1;
            end
        end
    end

    // Change time
    wire change_from_base = (seq_state == SEQ_CHANGE_BASE) && wide_borrow;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            change_time <= 64'd0;
        end else if (change_from_base) begin
            change_time <= admin_base;
        end else if (seq_state == SEQ_CHANGE_FINISH) begin
            change_time <= wide_value;
        end
    end

    // Status, swap and copy

    wire copy_last = copying && (copy_phase == 2'd3) && (copy_index == 7'd126) && grant_copy;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            pending <= 1'b0;
            cancelled <= 1'b0;
            running <= 1'b0;
            copying <= 1'b0;
            copy_index <= 7'd0;
            copy_phase <= 2'd0;
            all_open <= 8'd0;
            all_open_valid <= 1'b0;
            all_open_gather <= 8'hFF;
        end else begin
            if (config_start) begin
                pending <= 1'b1;
            end else if (config_cancel || copy_last) begin
                pending <= 1'b0;
            end
            if (config_cancel) begin
                cancelled <= 1'b1;
            end else if (config_write_now && config_status_word && cfg_wdata[1]) begin
                cancelled <= 1'b0;
            end

            if (swap_now) begin
                running <= 1'b1;
                copying <= 1'b1;
                copy_index <= 7'd0;
                copy_phase <= 2'd0;
                all_open_valid <= 1'b0;
                all_open_gather <= 8'hFF;
            end else if (copying && grant_copy) begin
                copy_phase <= copy_phase + 2'd1;
                if (copy_phase[1] && ({copy_index[6:1], copy_phase[0]} <= oper_last)) begin
                    all_open_gather <= all_open_gather & ram_data[31:24];
                end
                if (copy_phase == 2'd3) begin
                    copy_index <= copy_index + 7'd2;
                end
                if (copy_last) begin
                    copying <= 1'b0;
                    all_open_valid <= 1'b1;
                    if (7'd127 <= oper_last) begin
                        all_open <= all_open_gather & ram_data[31:24];
                    end else begin
                        all_open <= all_open_gather;
                    end
                end
            end
        end
    end

    // Operational parameters, loaded at the swap. These and the admin words below
    // are plain enabled flops on clk, so their reset never waits for a gated edge.
    always @(posedge clk) begin
        if (!core_rst_n) begin
            oper_last <= 7'd0;
            oper_base <= 64'd0;
            oper_cycle <= 32'd0;
            oper_extension <= 32'd0;
        end else if (swap_now) begin
            oper_last <= admin_last;
            oper_base <= admin_base;
            oper_cycle <= admin_cycle;
            oper_extension <= admin_extension;
        end
    end

    // Admin parameters
    always @(posedge clk) begin
        if (!core_rst_n) begin
            admin_last <= 7'd0;
            admin_base <= 64'd0;
            admin_cycle <= 32'd62500;
            admin_extension <= 32'd0;
        end else if (config_write_now) begin
            case (word)
                10'd4: admin_last <= cfg_wdata[6:0] - 7'd1;
                10'd5: admin_base[31:0] <= cfg_wdata;
                10'd6: admin_base[63:32] <= cfg_wdata;
                10'd7: admin_cycle <= cfg_wdata;
                10'd8: admin_extension <= cfg_wdata;
            endcase
        end
    end

    // Register access

    always @(posedge clk) begin
        if (!core_rst_n) begin
            config_state <= CONFIG_IDLE;
            config_age <= 6'd0;
            config_done <= 1'b0;
            config_error <= 1'b0;
        end else begin
            config_done <= 1'b0;
            if (config_state != CONFIG_ASK) begin
                config_age <= 6'd0;
            end else if (!config_urgent) begin
                config_age <= config_age + 6'd1;
            end
            case (config_state)
                CONFIG_IDLE: begin
                    if (cfg_valid) begin
                        config_state <= CONFIG_ASK;
                    end
                end
                CONFIG_ASK: begin
                    if (config_serve) begin
                        if (cfg_write) begin
                            if (config_refused) begin
                                config_done <= 1'b1;
                                config_error <= 1'b1;
                                config_state <= CONFIG_IDLE;
                            end else if (!word_admin_list || grant_config) begin
                                config_done <= 1'b1;
                                config_error <= 1'b0;
                                config_state <= CONFIG_IDLE;
                            end
                        end else if (config_refused) begin
                            config_done <= 1'b1;
                            config_error <= 1'b1;
                            config_state <= CONFIG_IDLE;
                        end else if (!word_list) begin
                            config_done <= 1'b1;
                            config_error <= 1'b0;
                            config_state <= CONFIG_IDLE;
                        end else if (grant_config) begin
                            config_state <= CONFIG_READ;
                        end
                    end
                end
                default: begin
                    config_done <= 1'b1;
                    config_error <= 1'b0;
                    config_state <= CONFIG_IDLE;
                end
            endcase
        end
    end

    assign cfg_done = config_done;
    assign cfg_error = config_error;
    // Register reads are taken when served, so that the address decode and the
    // read mux never form one path with the wires to and from the register unit
    reg [31:0] register_read;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            register_read <= 32'd0;
        end else if ((config_state == CONFIG_ASK) && config_serve && !cfg_write) begin
            register_read <= register_data;
        end
    end

    // Read data is valid in the cycle of cfg_done
    assign cfg_rdata = word_list ? ram_data : register_read;

endmodule
