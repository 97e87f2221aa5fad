module inflate_decoder (
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [31:0] in_data,
    input  logic [2:0]  in_bytes,
    input  logic        in_last,

    output logic        cmd_valid,
    output logic        cmd_match,
    output logic [8:0]  cmd_length,
    output logic [31:0] cmd_data,
    input  logic        cmd_hold,
    input  logic        distance_fail,

    output logic        done,
    output logic        failed
);

    typedef enum logic [3:0] {
        HEADER, STORED_ALIGN, STORED_LENGTH, STORED_COPY, DYNAMIC_HEADER,
        CODE_LENGTHS, LIMITS, SORT_CODES, LENGTHS, REPEAT, SORT, SYMBOLS,
        DRAIN, FINISHED
    } state_t;

    typedef enum logic [1:0] {PEND_NONE, PEND_LITERAL, PEND_LENGTH, PEND_DIST} pend_t;

    localparam logic [1:0] PHASE_CODES = 2'd0;
    localparam logic [1:0] PHASE_LIT   = 2'd1;
    localparam logic [1:0] PHASE_DIST  = 2'd2;

    localparam logic [1:0] TABLE_LIT  = 2'd0;
    localparam logic [1:0] TABLE_LEN  = 2'd1;
    localparam logic [1:0] TABLE_DIST = 2'd2;

    state_t state;
    state_t state_update;
    logic   draining, finished;
    logic   fail, fail_pending;
    logic   step;

    // byte buffer with a bit offset, and the aligned peek register
    // The bytes that a step consumes leave the held buffer one cycle later, from the registered
    // lag, so the decode loop ends at the peek and offset registers instead of reaching the
    // buffer's byte shifter.
    logic [79:0] held;
    logic [3:0]  held_bytes;
    logic [2:0]  lag;
    logic [2:0]  lag_next;
    logic [79:0] buffer;
    logic [3:0]  buffer_bytes;
    logic [2:0]  bit_offset;
    logic [15:0] peek;
    logic        input_done;
    logic        input_settled;
    logic        enough;
    logic        stale;
    logic        refill;
    logic [9:0]  in_place;
    logic [79:0] inserted;
    logic [79:0] merged;
    logic [38:0] aligned;


    always_comb begin
        case (lag)
            3'd1:    buffer = {8'd0, held[79:8]};
            3'd2:    buffer = {16'd0, held[79:16]};
            3'd4:    buffer = {32'd0, held[79:32]};
            default: buffer = held;
        endcase
        buffer_bytes = held_bytes - 4'(lag);
    end

    // A refill writes all four bytes of the beat above the buffered ones, whatever the beat's
    // byte count. Bytes past the count are never consumed, and the next refill overwrites them.
    // The buffer takes a beat while it holds 6 bytes or fewer, so a step that drops 2 bytes
    // still leaves the 3 that the next peek needs, and a pair of codes never waits on a refill.
    always_comb begin
        for (int j = 0; j < 10; j++) inserted[8*j +: 8] = in_data[8 * 2'(4'(j) - buffer_bytes) +: 8];
        for (int j = 0; j < 10; j++)
            in_place[j] = refill && 4'(j) >= buffer_bytes && 4'(j) < buffer_bytes + 4'd4;
        for (int j = 0; j < 10; j++)
            merged[8*j +: 8] = in_place[j] ? inserted[8*j +: 8] : buffer[8*j +: 8];
        aligned = 39'(buffer[45:0] >> bit_offset);
    end

    always_comb begin
        in_ready = 1'b0;
        if (!input_done) begin
            if (draining) in_ready = 1'b1;
            else if (!finished) in_ready = buffer_bytes <= 4'd6;
        end
    end

    assign refill = in_valid && in_ready;

    // code banks
    logic [15:1][15:0] lit_limit;
    logic [15:1][15:0] lit_split;
    logic [15:1][4:0]  len_offset;
    logic [15:1][15:0] dist_limit;
    logic [15:1][4:0]  dist_offset;

    logic        lit_valid, lit_is_literal, dist_valid;
    logic [15:1] lit_hit, dist_hit;
    logic [10:0] lit_addr;
    logic [4:0]  len_addr, dist_addr;
    logic        dist_unused_split;
    logic [4:0]  dist_unused_addr;
    logic [7:0]  bump_entry;

    // literal table regions
    // The literals of one code length sit in a region of their own in symbol order, so a
    // literal is placed as soon as its length is decoded and no sort pass waits for it. Two
    // lengths share an aligned region of 256, one filling upward and one downward, which fits
    // because there are 256 literals. The regions of lengths 8 and 9 fill upward, so a fixed
    // block takes its literal from the low address bits, adding 144 for a 9-bit code.
    function automatic logic [10:0] lit_base(int length);
        case (length)
            1:       return 11'h03C;
            2:       return 11'h038;
            3:       return 11'h030;
            4:       return 11'h020;
            6, 13:   return 11'h100;
            7, 10:   return 11'h200;
            8, 11:   return 11'h300;
            9, 12:   return 11'h400;
            14, 15:  return 11'h500;
            default: return 11'h000;
        endcase
    endfunction

    // region bases of lengths 1 to 15, 11 bits each. The table is a flat vector, as is
    // CODE_ORDER, because Icarus rejects packed array parameters.
    function automatic logic [164:0] lit_bases();
        logic [164:0] bases;
        for (int l = 1; l <= 15; l++) bases[11 * (l - 1) +: 11] = lit_base(l);
        return bases;
    endfunction

    localparam logic [164:0] LIT_BASES = lit_bases();

    // lengths 10 to 13 and 15 fill their regions downward
    localparam logic [15:1] LIT_DOWN = 15'b101_1110_0000_0000;

    inflate_code_match #(
        .ADDR_BITS(11), .RANK_BITS(8), .FROM_LIMIT(1'b1), .DOWN(LIT_DOWN), .SPLIT(1'b1), .SPLIT_BITS(5)
    ) lit_match (
        .peek(peek), .limit(lit_limit), .offset('0), .region(LIT_BASES),
        .split_limit(lit_split), .split_offset(len_offset),
        .valid(lit_valid), .hit(lit_hit), .addr(lit_addr),
        .below_split(lit_is_literal), .split_addr(len_addr)
    );

    // a canonical index of a code of length l is below 2 ** l, so narrow ranks suffice
    inflate_code_match #(.ADDR_BITS(5), .RANK_BITS(5), .SPLIT(1'b0)) dist_match (
        .peek(peek), .limit(dist_limit), .offset(dist_offset), .region('0),
        .split_limit('0), .split_offset('0),
        .valid(dist_valid), .hit(dist_hit), .addr(dist_addr),
        .below_split(dist_unused_split), .split_addr(dist_unused_addr)
    );

    // second literal of a cycle
    // A literal of pair_a bits followed by one of pair_a or pair_b bits is taken as a pair. The
    // tests are ranges against bounds that the limit passes align, and the pair's shift is one
    // of two block constants of at most 16 bits, so no second bank or wider window is needed.
    logic [7:0]  first_byte;
    logic [15:0] second_peek;
    logic [3:0]  pair_a, pair_b;
    logic [16:0] mass_a, mass_b;
    logic [16:0] a_low, a_high, b_low, b_high;
    logic [16:0] aa_low, aa_high;
    logic [15:0] second_mask;
    logic [10:0] a_base, b_base;
    logic        a_down, b_down;
    logic        ab_on;
    logic [16:0] shift_aa, shift_ab;
    logic [15:1] a_select;
    logic [3:0]  rank_aa, rank_ab;
    logic        first_a, second_a, second_b;
    logic        pair_aa, pair_ab, pair_take, take_pair;
    logic [10:0] pair_addr;

    always_comb for (int i = 0; i < 8; i++) first_byte[7 - i] = peek[i];

    assign first_a     = {1'b0, first_byte} >= a_low[16:8] && {1'b0, first_byte} < a_high[16:8];
    assign second_a    = {1'b0, second_peek} >= aa_low && {1'b0, second_peek} < aa_high;
    assign second_b    = {1'b0, second_peek} >= b_low && {1'b0, second_peek} < b_high && ab_on;

    // Literal table address of the second code: the code moved down to its last bit, less the
    // first code of its length, in its length's region. Ranks of 8 bits or fewer need only the
    // code's low 8 bits.
    logic [7:0] code_aa, code_ab;
    logic [7:0] mask_aa, mask_ab;
    logic [7:0] first_neg_a, first_neg_b;
    logic [7:0] slot_aa, slot_ab;

    assign code_aa = 8'(second_peek >> rank_aa) & mask_aa;
    assign code_ab = 8'(second_peek >> rank_ab) & mask_ab;
    assign slot_aa = code_aa + first_neg_a;
    assign slot_ab = code_ab + first_neg_b;

    // The two candidate addresses are formed side by side and picked with an AND-OR rather
    // than a multiplexer, so that synthesis does not share one adder behind the late pick.
    logic [10:0] address_aa, address_ab;

    assign address_aa = a_base | {3'd0, slot_aa ^ {8{a_down}}};
    assign address_ab = b_base | {3'd0, slot_ab ^ {8{b_down}}};
    assign pair_addr  = {11{second_a}} & address_aa | {11{!second_a}} & address_ab;

    // length, distance and code length tables, written by a sort pass
    (* ram_style = "distributed" *) logic [9:0]  len_table  [32];
    (* ram_style = "distributed" *) logic [9:0]  dist_table [32];
    (* ram_style = "distributed" *) logic [9:0]  entries    [64];

    // pending symbol: literals are told apart at decode time, so only a length or distance
    // entry takes part in choosing the next shift
    pend_t       pend;
    logic [7:0]  pend_lit_addr;
    logic        pend_lit_high;
    logic        fixed_mode;
    logic [4:0]  fill_index;
    logic [7:0]  lit_symbol;
    logic [9:0]  len_entry;
    logic [9:0]  dist_entry;
    logic [4:0]  len_symbol;
    logic [4:0]  dist_symbol;
    logic        len_stop, len_direct, dist_direct;
    logic [2:0]  length_extra;
    logic [3:0]  dist_extra;
    logic [5:0]  len_shift;
    logic [13:0] dist_shift;

    // Table entries carry the symbol with its extra-bit count, so the shift is chosen without
    // decoding the symbol first. Symbol properties are spelled as tables of the symbol, which
    // map to LUTs rather than carry chains.
    function automatic logic [2:0] extra_of_length(logic [4:0] symbol);
        logic [2:0] extra;
        extra = '0;
        for (int s = 9; s <= 28; s++) if (symbol == 5'(s)) extra = 3'((s - 1) / 4 - 1);
        return extra;
    endfunction

    function automatic logic [3:0] extra_of_distance(logic [4:0] symbol);
        logic [3:0] extra;
        extra = '0;
        for (int s = 4; s < 32; s++) if (symbol == 5'(s)) extra = 4'(s / 2 - 1);
        return extra;
    endfunction

    function automatic logic [9:0] length_entry(logic [4:0] symbol);
        logic [2:0] extra;
        extra = extra_of_length(symbol);
        return {extra, symbol == 5'd0, symbol != 5'd0 && extra == 3'd0, symbol};
    endfunction

    function automatic logic [9:0] distance_entry(logic [4:0] symbol);
        logic [3:0] extra;
        extra = extra_of_distance(symbol);
        return {extra, extra == 4'd0, symbol};
    endfunction

    function automatic logic [9:0] code_entry(logic [4:0] symbol);
        logic [3:0] extra;
        case (symbol)
            5'd16:   extra = 4'd2;
            5'd17:   extra = 4'd3;
            5'd18:   extra = 4'd7;
            default: extra = 4'd0;
        endcase
        return {extra, symbol < 5'd16, symbol};
    endfunction

    // literal table, one block RAM, never read while it is written
    // The second code's read shares the address of the write port, so both reads fit the two
    // ports of one block RAM.
    (* no_rw_check *) logic [7:0] lit_table [2048];
    logic [7:0]  lit_read, pair_read;
    logic        place_write;
    logic [10:0] place_addr;
    logic [10:0] pair_port;
    logic        take_lit, take_dist;
    logic        pend_pair;
    logic [7:0]  pend_pair_addr;
    logic [7:0]  pair_symbol;

    assign pair_port = place_write ? place_addr : pair_addr;

    always_ff @(posedge clk) begin
        if (place_write) lit_table[pair_port] <= bump_entry;
        if (take_pair) pair_read <= lit_table[pair_port];
    end

    always_ff @(posedge clk) begin
        if (take_lit) lit_read <= lit_table[lit_addr];
    end

    assign lit_symbol  = fixed_mode ? pend_lit_addr + (pend_lit_high ? 8'd144 : 8'd0) : lit_read;
    assign pair_symbol = fixed_mode ? pend_pair_addr : pair_read;

    // The length table is read in the cycle after the one that takes the code, from a
    // registered address, because the literal bank's split address comes too late for a read in
    // the same cycle. No table is written while an entry is pending.
    logic [4:0] len_read;

    always_ff @(posedge clk) begin
        if (take_lit) len_read <= len_addr;
        if (take_dist) dist_entry <= dist_table[dist_addr];
    end

    assign len_entry = len_table[len_read];

    assign length_extra = len_entry[9:7];
    assign len_stop     = len_entry[6];
    assign len_direct   = len_entry[5];
    assign len_symbol   = len_entry[4:0];
    assign dist_extra   = dist_entry[9:6];
    assign dist_direct  = dist_entry[5];
    assign dist_symbol  = dist_entry[4:0];
    assign len_shift    = 6'd1 << length_extra;
    assign dist_shift   = 14'd1 << dist_extra;

    // length base
    logic [8:0]  length_base;
    logic        length_invalid;

    always_comb begin
        length_invalid = len_symbol[4:1] == 4'b1111;
        length_base = '0;
        for (int s = 0; s < 32; s++) begin
            if (len_symbol == 5'(s))
                length_base = (s <= 8) ? 9'(s + 2) : (s == 29) ? 9'd258 : 9'(((4 + (s - 1) % 4) << ((s - 1) / 4 - 1)) + 3);
        end
    end

    // Distance less one. Symbol s of 2 and up has a leading one at bit s / 2 with the low
    // symbol bit below it, and its extra bits fill the bits below that, so the distance is
    // this pattern with the extra bits in place, plus one.
    logic [15:0] dist_high;

    always_comb begin
        for (int j = 0; j < 16; j++)
            dist_high[j] = dist_symbol[4:1] == 4'(j) && dist_symbol[4:1] != 4'd0 ||
                           dist_symbol[0] && (5'(dist_symbol[4:1]) == 5'(j + 1) || j == 0 && dist_symbol[4:1] == 4'd0);
    end

    function automatic logic [15:0] low_bits(logic [15:0] value, logic [3:0] count);
        return value & ~(16'hFFFF << count);
    endfunction

    // block and table state
    logic        final_block;
    logic [1:0]  limit_phase;
    logic [16:0] next_code;
    logic [4:0]  len_base;
    logic        total_none;
    logic        total_one;
    logic        first_one;
    logic [4:0]  code_index;
    logic [4:0]  code_last;
    logic [5:0]  len_total;
    logic [9:0]  all_room;
    logic [8:0]  length_index;
    logic [3:0]  previous_length;
    logic [7:0]  repeat_count;
    logic        has_end;
    logic        want_dist;
    logic [8:0]  match_length;
    logic [15:0] stored_remaining;

    // code length symbols in header order, 5 bits each
    localparam logic [94:0] CODE_ORDER = {
        5'd15, 5'd1, 5'd14, 5'd2, 5'd13, 5'd3, 5'd12, 5'd4, 5'd11, 5'd5,
        5'd10, 5'd6, 5'd9, 5'd7, 5'd8, 5'd0, 5'd18, 5'd17, 5'd16
    };

    // code length counts per table; a literal count is also the rank of the next literal of that
    // length, and length and distance counts become the next free slot of the sort pass
    (* ram_style = "distributed" *) logic [8:0] lit_count  [16];
    (* ram_style = "distributed" *) logic [4:0] len_count  [16];
    (* ram_style = "distributed" *) logic [4:0] dist_count [16];
    logic [15:1] lit_count_valid, len_count_valid, dist_count_valid;

    logic       bump_valid;
    logic       bump_place;
    logic [1:0] bump_table;
    logic [3:0] bump_index;

    // length and distance symbols with a code, as {symbol - 256, length}
    logic [5:0] entry_count;
    logic [5:0] entry_index;
    logic       entry_ready;
    logic [5:0] entry_symbol;
    logic [1:0] entry_table;

    // count addresses are registers, set with the step that makes them, so that the
    // read-modify-write of a count starts at a flip-flop
    logic [3:0] count_index;
    logic [3:0] count_write_index;
    logic [4:0] limit_following;
    logic [8:0] lit_count_value;
    logic [4:0] len_count_value;
    logic [4:0] dist_count_value;
    logic [2:0] code_sort_length;
    logic [4:0] code_sort_symbol;
    logic       code_sort_ready;
    // limit steps: 0 lets the last count increment land, 1 fetches length 1, then lengths 1 to 15
    logic [4:0] limit_count;
    logic [3:0] limit_length;

    assign limit_length = 4'(limit_count - 5'd1);

    always_comb begin
        entry_table = (entry_symbol < len_total) ? TABLE_LEN : TABLE_DIST;
        limit_following = (limit_count == 5'd16) ? 5'd2 : limit_count + 5'd1;
        lit_count_value  = lit_count_valid[count_index]  ? lit_count[count_index]  : 9'd0;
        len_count_value  = len_count_valid[count_index]  ? len_count[count_index]  : 5'd0;
        dist_count_value = dist_count_valid[count_index] ? dist_count[count_index] : 5'd0;
    end

    logic [8:0] fetch_lit;
    logic [4:0] fetch_len, fetch_dist;

    always_ff @(posedge clk) begin
        fetch_lit  <= lit_count_value;
        fetch_len  <= len_count_value;
        fetch_dist <= dist_count_value;
    end

    logic [8:0]  step_lit, step_len;
    logic [16:0] step_limit;
    logic [16:0] step_below;
    logic [15:0] step_split;
    logic        step_none, step_single;
    logic        step_total_none, step_total_one;

    always_comb begin
        step_lit = '0;
        step_len = '0;
        if (fixed_mode) begin
            if (limit_phase == PHASE_LIT) begin
                case (limit_length)
                    4'd7:    step_len = 9'd24;
                    4'd8:    begin step_lit = 9'd144; step_len = 9'd8; end
                    4'd9:    step_lit = 9'd112;
                    default: ;
                endcase
            end else if (limit_length == 4'd5) begin
                step_len = 9'd32;
            end
        end else if (limit_phase == PHASE_LIT) begin
            step_lit = fetch_lit;
            step_len = 9'(fetch_len);
        end else begin
            step_len = 9'(fetch_dist);
        end
        step_below = next_code + 17'(step_lit);
        step_limit = step_below + 17'(step_len);
        step_split = step_below[15:0];

        // only whether a table has no code or a single one matters
        step_none       = step_lit == 9'd0 && step_len == 9'd0;
        step_single     = step_lit == 9'd1 && step_len == 9'd0 || step_lit == 9'd0 && step_len == 9'd1;
        step_total_none = total_none && step_none;
        step_total_one  = total_none && step_single || total_one && step_none;
    end


    // code checks, one cycle after each limit step
    logic        check_valid;
    logic [16:0] check_limit;
    logic        check_last;
    logic        check_codes;
    logic        check_none;
    logic        check_one;
    logic        limit_fail;

    always_ff @(posedge clk) begin
        if (rst) check_valid <= 1'b0;
        else check_valid <= step && state == LIMITS && limit_count >= 5'd2;
        check_limit  <= step_limit;
        check_last   <= limit_count == 5'd16;
        check_codes  <= limit_phase == PHASE_CODES;
        check_none   <= step_total_none;
        check_one    <= step_total_one;
    end

    // An oversubscribed length leaves every later limit above its own code space, so the last
    // limit is above 0x8000 and only a carry out of 16 bits, which the next code drops, needs a
    // check at every step.
    assign limit_fail = check_valid &&
                        (check_limit[16] ||
                         (check_last && check_limit != 17'h8000 &&
                          (check_codes || !(check_none || check_one && first_one))));

    // step decision
    state_t      state_next;
    pend_t       pend_next;
    logic        byte_mode;
    logic [2:0]  byte_take;
    logic        push, push_match;
    logic [8:0]  push_length;
    logic [31:0] push_data;
    logic        record;
    logic [3:0]  record_length;
    logic        zero_run;
    logic [8:0]  run_length;
    logic [2:0]  stored_take;
    logic        lengths_done;
    logic        last_length;
    logic [4:0]  fixed_shift;

    // Repeat runs are checked against the lengths still to come before the symbol is known.
    // The count is kept less 3, so a run's extra bits compare with it directly.
    logic [9:0] lengths_room;
    logic [8:0] run_field;
    logic [8:0] run_select;
    logic       run_over, run_exact;

    logic [9:0] room_after;

    assign room_after = lengths_room - 10'(run_length);

    // run lengths of symbols 16, 17 and 18
    always_comb begin
        case (dist_symbol[1:0])
            2'd0:    run_field = 9'(peek[1:0]);
            2'd1:    run_field = 9'(peek[2:0]);
            default: run_field = 9'(peek[6:0]) + 9'd8;
        endcase
        run_select = run_field + 9'd3;
        run_over   = lengths_room[9] || run_field > lengths_room[8:0];
        run_exact  = !lengths_room[9] && run_field == lengths_room[8:0];
    end
    // a symbol cycle lost to input bits rather than to the copy unit, counted by the testbench
    /* verilator lint_off UNUSEDSIGNAL */
    logic symbol_wait;
    /* verilator lint_on UNUSEDSIGNAL */

    assign symbol_wait = state == SYMBOLS && !step && !cmd_hold && !fail_pending && !draining;

    // stored blocks count whole bytes in the buffer themselves
    assign step = ((enough || input_settled) && !stale || state == STORED_LENGTH || state == STORED_COPY) &&
                  !cmd_hold && !fail_pending && !distance_fail && !draining && !finished;

    // state after a block. Enum choices here and below are if statements rather than
    // conditional operators, which Icarus will not assign to an enum without a cast.
    state_t block_end;
    always_comb begin
        if (final_block) block_end = DRAIN;
        else             block_end = HEADER;
    end

    // a stored step takes 4, 2 or 1 bytes, so the buffer never drops 3
    logic stored_few;

    assign stored_few = stored_remaining[15:3] == 13'd0;

    always_comb begin
        stored_take = (buffer_bytes[3] || buffer_bytes[2] && buffer_bytes[1:0] != 2'd0) ? 3'd4 : buffer_bytes[2:0];
        if (stored_few && stored_remaining[2:0] < stored_take) stored_take = stored_remaining[2:0];
        if (stored_take == 3'd3) stored_take = 3'd2;
    end

    // shifts known from registers
    always_comb begin
        case (state)
            HEADER, CODE_LENGTHS: fixed_shift = 5'd3;
            DYNAMIC_HEADER:       fixed_shift = 5'd14;
            STORED_ALIGN:         fixed_shift = (bit_offset == 3'd0) ? 5'd0 : 5'(4'd8 - 4'(bit_offset));
            default:              fixed_shift = '0;
        endcase
    end

    // code takes chosen by the pending lookup
    logic        select_lit, select_dist, select_length, select_distance, select_code, select_fixed;

    // the selects leave out step, which only chooses between the shifted and the unshifted
    // result at the end, because it waits on the copy engine's hold
    assign select_lit      = state == SYMBOLS && (pend == PEND_LITERAL || pend == PEND_NONE && !want_dist);
    assign select_dist     = state == SYMBOLS && pend == PEND_NONE && want_dist || state == LENGTHS && pend == PEND_NONE;
    assign select_length   = state == SYMBOLS && pend == PEND_LENGTH;
    assign select_distance = state == SYMBOLS && pend == PEND_DIST;
    assign select_code     = state == LENGTHS && pend != PEND_NONE;
    assign select_fixed    = !(select_lit || select_dist || select_length || select_distance || select_code);

    assign pair_aa   = select_lit && first_a && second_a;
    assign pair_ab   = select_lit && first_a && second_b;
    assign pair_take = pair_aa || pair_ab;
    assign take_pair = step && pair_take;
    assign take_lit  = step && (select_lit || select_distance && dist_direct);
    assign take_dist = step && (select_dist || select_length && len_direct || select_code && dist_direct && !last_length);

    always_comb begin
        byte_mode     = 1'b0;
        byte_take     = '0;
        fail          = 1'b0;
        state_next    = state;
        pend_next     = pend;
        push          = 1'b0;
        push_match    = 1'b0;
        push_length   = '0;
        push_data     = '0;
        record        = 1'b0;
        record_length = '0;
        zero_run      = 1'b0;
        run_length    = '0;
        lengths_done  = 1'b0;

        case (state)
            HEADER: begin
                case (peek[2:1])
                    2'd0:    state_next = STORED_ALIGN;
                    2'd1:    state_next = LIMITS;
                    2'd2:    state_next = DYNAMIC_HEADER;
                    default: fail = 1'b1;
                endcase
            end

            STORED_ALIGN: state_next = STORED_LENGTH;

            STORED_LENGTH: begin
                byte_mode = 1'b1;
                if (buffer_bytes >= 4'd4) begin
                    byte_take = 3'd4;
                    if (peek != ~buffer[31:16]) fail = 1'b1;
                    if (peek == 16'd0) state_next = block_end;
                    else state_next = STORED_COPY;
                end else if (input_done) begin
                    fail = 1'b1;
                end
            end

            STORED_COPY: begin
                byte_mode = 1'b1;
                if (buffer_bytes != 4'd0) begin
                    byte_take   = stored_take;
                    push        = 1'b1;
                    push_length = 9'(stored_take);
                    push_data   = buffer[31:0];
                    if (stored_few && stored_remaining[2:0] == stored_take)
                        state_next = block_end;
                end else if (input_done) begin
                    fail = 1'b1;
                end
            end

            DYNAMIC_HEADER: begin
                if (peek[4:1] == 4'b1111 || peek[9:6] == 4'b1111) fail = 1'b1;
                state_next = CODE_LENGTHS;
            end

            CODE_LENGTHS: if (code_index == code_last) state_next = LIMITS;

            LIMITS: begin
                if (limit_count == 5'd16) begin
                    if (limit_phase == PHASE_CODES) state_next = SORT_CODES;
                    else if (limit_phase == PHASE_DIST && fixed_mode) state_next = SYMBOLS;
                    else if (limit_phase == PHASE_DIST) state_next = SORT;
                end
            end

            SORT_CODES: if (code_sort_ready && code_sort_symbol == 5'd18) state_next = LENGTHS;

            LENGTHS: begin
                if (pend != PEND_NONE) begin
                    pend_next = PEND_NONE;
                    case (dist_symbol)
                        5'd16: begin
                            run_length = run_select;
                            if (length_index == 9'd0 || run_over) fail = 1'b1;
                            if (previous_length == 4'd0) zero_run = 1'b1;
                            else state_next = REPEAT;
                            lengths_done = previous_length == 4'd0 && run_exact;
                        end
                        5'd17, 5'd18: begin
                            run_length   = run_select;
                            zero_run     = 1'b1;
                            fail         = run_over;
                            lengths_done = run_exact;
                        end
                        default: begin
                            record        = 1'b1;
                            record_length = dist_symbol[3:0];
                            run_length    = 9'd1;
                            if (last_length) lengths_done = 1'b1;
                        end
                    endcase
                end
            end

            REPEAT: begin
                record        = 1'b1;
                record_length = previous_length;
                run_length    = 9'd1;
                if (repeat_count == 8'd1) begin
                    if (last_length) lengths_done = 1'b1;
                    else state_next = LENGTHS;
                end
            end

            SORT: if (entry_ready && entry_index == entry_count) state_next = SYMBOLS;

            SYMBOLS: begin
                case (pend)
                    PEND_LITERAL: begin
                        push        = 1'b1;
                        push_length = pend_pair ? 9'd2 : 9'd1;
                        push_data   = {16'd0, pair_symbol, lit_symbol};
                    end
                    PEND_LENGTH: begin
                        pend_next = PEND_NONE;
                        if (len_stop) state_next = block_end;
                        if (length_invalid) fail = 1'b1;
                    end
                    PEND_DIST: begin
                        pend_next   = PEND_NONE;
                        push        = 1'b1;
                        push_match  = 1'b1;
                        push_length = match_length;
                        push_data   = {16'd0, (dist_high | low_bits(peek, dist_extra)) + 16'd1};
                        if (dist_symbol[4:1] == 4'b1111) fail = 1'b1;
                    end
                    default: ;
                endcase
            end

            default: ;
        endcase

        if (take_lit && (lit_is_literal || take_pair)) pend_next = PEND_LITERAL;
        if (take_lit && !lit_is_literal && !take_pair) pend_next = PEND_LENGTH;
        if (take_dist) pend_next = PEND_DIST;
        if (take_lit && !lit_valid) fail = 1'b1;
        if (take_dist && !dist_valid) fail = 1'b1;

        if (lengths_done) begin
            state_next = LIMITS;
            if (!has_end && !(record && record_length != 4'd0 && length_index == 9'd256)) fail = 1'b1;
        end

        if (!step) begin
            fail         = 1'b0;
            state_next   = state;
            pend_next    = pend;
            push         = 1'b0;
            record       = 1'b0;
            zero_run     = 1'b0;
            lengths_done = 1'b0;
            byte_take    = '0;
        end
    end

    // shift selection: the takes are one-hot, so the code lengths, extra-bit counts and fixed
    // shifts merge into one one-hot shift before a single selector. The cases are spelled out
    // so that a table entry chooses only at the last gate before the selector.
    logic [16:0] shift;

    // Peek, dropped bytes, offset and next enough flag after a one-hot shift. Drop,
    // offset and enough come from registers alone, spelled as tables of the bit offset so that
    // they map to LUTs rather than carry chains.
    function automatic logic [21:0] step_after(logic [16:0] onehot, logic [38:0] window,
                                               logic [2:0] from, logic [2:0] three, logic [2:0] two);
        logic [15:0] bits;
        logic [1:0]  drops;
        logic [2:0]  place;
        logic        full;
        bits  = '0;
        drops = '0;
        place = '0;
        full  = 1'b0;
        for (int k = 0; k <= 16; k++) begin
            logic [1:0] drop;
            logic [2:0] offset;
            drop   = '0;
            offset = '0;
            for (int o = 0; o < 8; o++) begin
                if (from == 3'(o)) begin
                    drop   = 2'((o + k) / 8);
                    offset = 3'((o + k) % 8);
                end
            end
            bits |= {16{onehot[k]}} & window[k +: 16];
            for (int d = 0; d <= 2; d++) begin
                if (d != 0) drops[d - 1] |= onehot[k] && drop == 2'(d);
                full |= onehot[k] && drop == 2'(d) && (three[d] || two[d] && offset == 3'd0);
            end
            place |= {3{onehot[k]}} & offset;
        end
        return {full, place, drops, bits};
    endfunction

    logic        enough_next;
    logic [2:0]  kept_three, kept_two;
    logic [15:0] bits_peek;
    logic [1:0]  bits_drop;
    logic [2:0]  bits_offset;
    logic        bits_enough;
    logic [15:0] peek_next;
    logic [2:0]  offset_next;
    logic [2:0]  drop_select;
    logic [79:0] buffer_next;
    logic [3:0]  bytes_next;

    // bytes left after dropping 0, 1 or 2 of them
    always_comb begin
        for (int d = 0; d <= 2; d++) begin
            kept_three[d] = buffer_bytes >= 4'(d + 3);
            kept_two[d]   = buffer_bytes == 4'(d + 2);
        end
    end

    always_comb begin
        shift = {17{select_fixed}} & (17'd1 << fixed_shift);
        if (select_length) shift |= len_direct ? {1'b0, dist_hit, 1'b0} : {11'd0, len_shift};
        if (select_distance) shift |= dist_direct ? {1'b0, lit_hit, 1'b0} : {3'd0, dist_shift};
        if (select_code) shift |= (dist_direct && !last_length) ? {1'b0, dist_hit, 1'b0} : {3'd0, dist_shift};
        // a pair moves the first code's shift, which has pair_a bits, to one of two constants
        for (int l = 1; l <= 15; l++)
            shift[l] |= (select_lit && lit_hit[l] && !(a_select[l] && pair_take)) || (select_dist && dist_hit[l]);
        shift |= {17{pair_aa}} & shift_aa | {17{pair_ab}} & shift_ab;
        {bits_enough, bits_offset, bits_drop, bits_peek} = step_after(shift, aligned, bit_offset, kept_three, kept_two);

        // a byte step leaves the peek stale, and the cycle after it refreshes the peek
        if (!step) begin
            drop_select = 3'd0;
            offset_next = bit_offset;
            enough_next = kept_three[0] || kept_two[0] && bit_offset == 3'd0;
        end else if (byte_mode) begin
            drop_select = byte_take;
            offset_next = 3'd0;
            enough_next = 1'b0;
        end else begin
            drop_select = {1'b0, bits_drop};
            offset_next = bits_offset;
            enough_next = bits_enough;
        end

        peek_next  = (step && !byte_mode) ? bits_peek : aligned[15:0];

        lag_next    = drop_select;
        buffer_next = merged;
        bytes_next  = buffer_bytes + (refill ? {1'b0, in_bytes} : 4'd0);
    end

    // A code or field that runs past the end of the input, checked a cycle late from the lag
    // and offset that its step registered.
    logic       overrun_check;
    logic [3:0] overrun_bytes;
    logic       overrun;

    always_ff @(posedge clk) begin
        if (rst) overrun_check <= 1'b0;
        else overrun_check <= step && !byte_mode;
        overrun_bytes <= buffer_bytes;
    end

    assign overrun = overrun_check && !overrun_bytes[3] && {1'b0, lag[1:0], bit_offset} > {overrun_bytes[2:0], 3'd0};

    always_ff @(posedge clk) begin
        stale <= step && byte_mode && byte_take != 3'd0;
        if (refill && in_last) input_done <= 1'b1;
        input_settled <= input_done;
        enough <= enough_next;
        // The second code's tests read a copy of the peek, reversed and with the first pair_a
        // bits cleared, so the mask costs no logic level on the loop. The copy loads also while
        // draining, so that synthesis keeps it apart from the peek.
        for (int i = 0; i < 16; i++) second_peek[15 - i] <= peek_next[i] && second_mask[15 - i];
        if (!draining) begin
            held         <= buffer_next;
            peek         <= peek_next;
            bit_offset   <= offset_next;
            held_bytes   <= bytes_next;
            lag          <= lag_next;
        end

        if (rst) begin
            held_bytes   <= '0;
            lag          <= '0;
            bit_offset   <= '0;
            input_done   <= 1'b0;
            input_settled <= 1'b0;
            enough       <= 1'b0;
            stale        <= 1'b0;
        end
    end

    // Pair lengths, one cycle behind each limit step, from registers, so that the choice and
    // its wide captures are off the limit pass's own path.
    logic        candidate_valid, candidate_start, candidate_dist;
    logic [3:0]  candidate_length;
    logic [8:0]  candidate_count;
    logic [15:0] candidate_first, candidate_split;

    always_ff @(posedge clk) begin
        candidate_valid  <= step && state == LIMITS && limit_count >= 5'd2 && limit_phase != PHASE_CODES;
        candidate_start  <= step && state == LIMITS && limit_count < 5'd2 && limit_phase == PHASE_LIT;
        candidate_dist   <= limit_phase == PHASE_DIST;
        candidate_length <= limit_length;
        candidate_count  <= step_lit;
        candidate_first  <= next_code[15:0];
        candidate_split  <= step_below[15:0];
        if (rst) begin
            candidate_valid <= 1'b0;
            candidate_start <= 1'b0;
        end
    end

    logic better_a, better_b;

    assign better_a = candidate_length <= 4'd8 && {8'd0, candidate_count} > mass_a;
    assign better_b = !better_a && {8'd0, candidate_count} > mass_b;

    always_ff @(posedge clk) begin
        if (candidate_start) begin
            pair_a <= '0;
            pair_b <= '0;
            mass_a <= '0;
            mass_b <= '0;
            a_low  <= '0;
            a_high <= '0;
            b_low  <= '0;
            b_high <= '0;
        end
        if (candidate_valid) begin
            // The pair lengths are the two literal lengths with the most code space,
            // found by doubling the best counts at every step instead of scaling each
            // count. Their first and split codes are doubled the same way, so they end
            // the pass aligned to 16 bits.
            if (!candidate_dist) begin
                mass_a <= {mass_a[15:0], 1'b0};
                mass_b <= {mass_b[15:0], 1'b0};
                a_low  <= {a_low[15:0], 1'b0};
                a_high <= {a_high[15:0], 1'b0};
                b_low  <= {b_low[15:0], 1'b0};
                b_high <= {b_high[15:0], 1'b0};
                if (better_a && pair_a != 4'd0) begin
                    pair_b <= pair_a;
                    mass_b <= {mass_a[15:0], 1'b0};
                    b_low  <= {a_low[15:0], 1'b0};
                    b_high <= {a_high[15:0], 1'b0};
                    b_base <= a_base;
                    b_down <= a_down;
                    first_neg_b <= first_neg_a;
                end
                if (better_a || better_b) begin
                    for (int l = 1; l <= 15; l++) begin
                        if (candidate_length == 4'(l)) begin
                            if (better_a) begin
                                a_base <= lit_base(l);
                                a_down <= LIT_DOWN[l];
                            end else begin
                                b_base <= lit_base(l);
                                b_down <= LIT_DOWN[l];
                            end
                        end
                    end
                end
                if (better_a) begin
                    pair_a <= candidate_length;
                    first_neg_a <= -candidate_first[7:0];
                    mass_a <= {7'd0, candidate_count, 1'b0};
                    a_low  <= {candidate_first, 1'b0};
                    a_high <= {candidate_split, 1'b0};
                end
                if (better_b) begin
                    pair_b <= candidate_length;
                    first_neg_b <= -candidate_first[7:0];
                    mass_b <= {7'd0, candidate_count, 1'b0};
                    b_low  <= {candidate_first, 1'b0};
                    b_high <= {candidate_split, 1'b0};
                end
            end

            // The distance pass moves the bounds of the second code down by pair_a, one
            // bit a step, those of pair_b in place, and sets the two pair shifts.
            if (candidate_dist) begin
                if (candidate_length == 4'd1) begin
                    aa_low      <= a_low >> 1;
                    aa_high     <= a_high >> 1;
                    b_low       <= b_low >> 1;
                    b_high      <= b_high >> 1;
                    second_mask <= 16'h7FFF;
                    ab_on       <= pair_b != 4'd0 && 5'(pair_a) + 5'(pair_b) <= 5'd16;
                    shift_aa    <= 17'd1 << (5'(pair_a) << 1);
                    a_select    <= 15'(16'd1 << pair_a >> 1);
                    shift_ab    <= 17'd1 << (5'(pair_a) + 5'(pair_b));
                    rank_aa     <= 4'(5'd16 - (5'(pair_a) << 1));
                    rank_ab     <= 4'(5'd16 - 5'(pair_a) - 5'(pair_b));
                    mask_aa     <= 8'(9'h1FF >> (4'd9 - (pair_a > 4'd8 ? 4'd8 : pair_a)));
                    mask_ab     <= 8'(9'h1FF >> (4'd9 - (pair_b > 4'd8 ? 4'd8 : pair_b)));
                end else if (candidate_length <= pair_a) begin
                    aa_low      <= aa_low >> 1;
                    aa_high     <= aa_high >> 1;
                    b_low       <= b_low >> 1;
                    b_high      <= b_high >> 1;
                    second_mask <= second_mask >> 1;
                end
            end
        end
    end

    // count memories, one read-modify-write port each
    logic [8:0] lit_count_next;
    logic [4:0] len_count_next, dist_count_next;
    logic       lit_count_write, len_count_write, dist_count_write;

    assign lit_count_next = lit_count_value + 9'd1;

    always_comb begin
        lit_count_write  = bump_valid && bump_table == TABLE_LIT;
        len_count_write  = bump_valid && bump_table == TABLE_LEN;
        dist_count_write = bump_valid && bump_table == TABLE_DIST;
        len_count_next   = len_count_value + 5'd1;
        dist_count_next  = dist_count_value + 5'd1;
        case (state)
            LIMITS: if (limit_count >= 5'd2 && step && !fixed_mode) begin
                len_count_write  = limit_phase == PHASE_LIT;
                dist_count_write = limit_phase != PHASE_LIT;
                len_count_next   = len_base;
                dist_count_next  = len_base;
            end
            SORT: begin
                len_count_write  = step && entry_ready && entry_table == TABLE_LEN;
                dist_count_write = step && entry_ready && entry_table == TABLE_DIST;
            end
            SORT_CODES: dist_count_write = step && code_sort_ready && code_sort_length != 3'd0;
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (lit_count_write) lit_count[count_write_index] <= lit_count_next;
        if (len_count_write) len_count[count_write_index] <= len_count_next;
        if (dist_count_write) dist_count[count_write_index] <= dist_count_next;
    end

    // a literal goes to its region at the rank that its count gives
    always_comb begin
        place_write = bump_place;
        place_addr  = '0;
        for (int l = 1; l <= 15; l++) begin
            if (bump_index == 4'(l))
                place_addr = lit_base(l) | {3'd0, LIT_DOWN[l] ? ~lit_count_value[7:0] : lit_count_value[7:0]};
        end
    end

    // Code length code lengths, in header order. The limit steps of the code length code then
    // clear the positions past the header's count, one a step, so no stale length is sorted.
    (* ram_style = "distributed" *) logic [2:0] code_lengths [32];
    logic code_write;

    assign code_write = step && (state == CODE_LENGTHS || state == LIMITS && limit_phase == PHASE_CODES && code_index != 5'd19);

    always_ff @(posedge clk) begin
        if (code_write) code_lengths[CODE_ORDER[5 * code_index +: 5]] <= (state == CODE_LENGTHS) ? peek[2:0] : 3'd0;
    end

    // tables
    logic       fill_write;
    logic [4:0] len_write_addr, dist_write_addr;
    logic [9:0] dist_write_data;

    // a fixed block fills both tables in symbol order during its limit steps
    always_comb begin
        fill_write      = state == LIMITS && fixed_mode && step;
        len_write_addr  = fill_write ? fill_index : len_count_value;
        dist_write_addr = fill_write ? fill_index : dist_count_value;
        if (state == SORT_CODES) dist_write_data = code_entry(code_sort_symbol);
        else dist_write_data = distance_entry(fill_write ? fill_index : 5'(entry_symbol - len_total));
    end

    always_ff @(posedge clk) begin
        if (fill_write || state == SORT && len_count_write)
            len_table[len_write_addr] <= length_entry(fill_write ? fill_index : entry_symbol[4:0]);
        if (fill_write || (state == SORT || state == SORT_CODES) && dist_count_write)
            dist_table[dist_write_addr] <= dist_write_data;
        if (record && record_length != 4'd0 && length_index[8])
            entries[entry_count] <= {6'(length_index), record_length};
    end

    always_comb begin
        if ((fail_pending || distance_fail) && !finished) state_update = DRAIN;
        else if (draining && input_done) state_update = FINISHED;
        else if (draining) state_update = DRAIN;
        else state_update = state_next;
    end

    always_ff @(posedge clk) begin
        fail_pending <= fail || limit_fail || overrun;
        if (fail_pending || distance_fail) failed <= 1'b1;
        state    <= state_update;
        draining <= state_update == DRAIN;
        finished <= state_update == FINISHED;

        pend <= pend_next;
        if (take_lit) begin
            pend_lit_addr <= lit_addr[7:0];
            pend_lit_high <= lit_hit[9];
        end
        if (step) pend_pair <= take_pair;
        if (take_pair) pend_pair_addr <= pair_addr[7:0];

        // delayed count increments
        bump_valid <= 1'b0;
        bump_place <= 1'b0;
        if (step && state == CODE_LENGTHS && peek[2:0] != 3'd0) begin
            bump_valid <= 1'b1;
            bump_table <= TABLE_DIST;
            bump_index <= 4'(peek[2:0]);
            count_index       <= 4'(peek[2:0]);
            count_write_index <= 4'(peek[2:0]);
        end
        if (record && record_length != 4'd0) begin
            bump_valid <= 1'b1;
            bump_place <= !length_index[8];
            bump_index <= record_length;
            count_index       <= record_length;
            count_write_index <= record_length;
            bump_entry <= length_index[7:0];
            bump_table <= !length_index[8] ? TABLE_LIT : (length_index[7:0] < 8'(len_total)) ? TABLE_LEN : TABLE_DIST;
        end
        for (int l = 1; l <= 15; l++) begin
            if (lit_count_write && count_write_index == 4'(l)) lit_count_valid[l] <= 1'b1;
            if (len_count_write && count_write_index == 4'(l)) len_count_valid[l] <= 1'b1;
            if (dist_count_write && count_write_index == 4'(l)) dist_count_valid[l] <= 1'b1;
        end

        if (step) begin
            case (state)
                HEADER: begin
                    final_block <= peek[0];
                    want_dist   <= 1'b0;
                    fixed_mode  <= peek[2:1] == 2'd1;
                    fill_index  <= '0;
                    limit_phase <= PHASE_LIT;
                    limit_count <= 5'd0;
                    next_code   <= '0;
                    len_base    <= '0;
                    total_none  <= 1'b1;
                    total_one   <= 1'b0;
                end

                STORED_LENGTH: stored_remaining <= peek;

                STORED_COPY: if (buffer_bytes != 4'd0) stored_remaining <= stored_remaining - 16'(stored_take);

                DYNAMIC_HEADER: begin
                    len_total        <= 6'(peek[4:0]) + 6'd1;
                    all_room         <= 10'(peek[4:0]) + 10'(peek[9:5]) + 10'd255;
                    code_last        <= 5'(peek[13:10]) + 5'd3;
                    code_index       <= '0;
                    dist_count_valid <= '0;
                end

                CODE_LENGTHS: begin
                    code_index <= code_index + 5'd1;
                    if (code_index == code_last) begin
                        limit_phase <= PHASE_CODES;
                        limit_count <= 5'd0;
                    end
                end

                LIMITS: begin
                    fill_index <= fill_index + 5'd1;
                    if (limit_phase == PHASE_CODES && code_index != 5'd19) code_index <= code_index + 5'd1;
                    if (limit_count >= 5'd2) begin
                        for (int l = 1; l <= 15; l++) begin
                            if (limit_length == 4'(l)) begin
                                if (limit_phase == PHASE_LIT) begin
                                    lit_limit[l]  <= step_limit[15:0];
                                    lit_split[l]  <= step_split;
                                    len_offset[l] <= len_base - step_split[4:0];
                                end else begin
                                    dist_limit[l]  <= step_limit[15:0];
                                    dist_offset[l] <= len_base - next_code[4:0];
                                end
                            end
                        end
                        if (limit_length == 4'd1) first_one <= step_single;

                        len_base    <= len_base + step_len[4:0];
                        next_code   <= {step_limit[15:0], 1'b0};
                        total_none  <= step_total_none;
                        total_one   <= step_total_one;
                    end else begin
                        next_code   <= '0;
                        len_base    <= '0;
                        total_none  <= 1'b1;
                        total_one   <= 1'b0;
                    end
                    limit_count       <= limit_count + 5'd1;
                    count_index       <= (limit_following == 5'd16) ? 4'd1 : limit_following[3:0];
                    count_write_index <= 4'(limit_following - 5'd1);
                    if (limit_count == 5'd16) begin
                        limit_count     <= 5'd2;
                        next_code       <= '0;
                        len_base        <= '0;
                        total_none      <= 1'b1;
                        total_one       <= 1'b0;
                        if (limit_phase == PHASE_LIT) limit_phase <= PHASE_DIST;
                        code_index      <= '0;
                        code_sort_ready <= 1'b0;
                        entry_index     <= '0;
                        entry_ready     <= 1'b0;
                    end
                end

                SORT_CODES: begin
                    code_sort_length  <= code_lengths[code_index];
                    count_index       <= 4'(code_lengths[code_index]);
                    count_write_index <= 4'(code_lengths[code_index]);
                    code_sort_symbol <= code_index;
                    code_sort_ready  <= 1'b1;
                    if (code_index != 5'd18) code_index <= code_index + 5'd1;
                    if (code_sort_ready && code_sort_symbol == 5'd18) begin
                        lit_count_valid  <= '0;
                        len_count_valid  <= '0;
                        dist_count_valid <= '0;
                        entry_count      <= '0;
                        length_index     <= '0;
                        lengths_room     <= all_room;
                        last_length      <= all_room == 10'h3FE;
                        previous_length  <= '0;
                        has_end          <= 1'b0;
                    end
                end

                LENGTHS: begin
                    if (pend != PEND_NONE && dist_symbol == 5'd16) repeat_count <= run_length[7:0];
                    if (zero_run) previous_length <= 4'd0;
                end

                REPEAT: repeat_count <= repeat_count - 8'd1;

                SORT: begin
                    entry_symbol      <= entries[entry_index][9:4];
                    count_index       <= entries[entry_index][3:0];
                    count_write_index <= entries[entry_index][3:0];
                    entry_ready <= 1'b1;
                    if (entry_index != entry_count) entry_index <= entry_index + 6'd1;
                end

                SYMBOLS: begin
                    if (pend == PEND_LENGTH) begin
                        match_length <= length_base + 9'(low_bits(peek, 4'(length_extra)));
                        if (length_extra != 3'd0) want_dist <= 1'b1;
                    end
                    if (pend == PEND_DIST && dist_extra != 4'd0) want_dist <= 1'b0;
                end

                default: ;
            endcase

            if (record && record_length != 4'd0 && length_index[8]) entry_count <= entry_count + 6'd1;
            if (record || zero_run) begin
                length_index      <= length_index + run_length;
                lengths_room      <= room_after;
                last_length       <= room_after == 10'h3FE;
            end
            if (record) begin
                previous_length   <= record_length;
                if (record_length != 4'd0 && length_index == 9'd256) has_end <= 1'b1;
            end

            if (lengths_done) begin
                limit_phase <= PHASE_LIT;
                limit_count <= 5'd0;
            end
        end


        if (rst) begin
            state            <= HEADER;
            draining         <= 1'b0;
            finished         <= 1'b0;
            fail_pending     <= 1'b0;
            failed           <= 1'b0;
            pend             <= PEND_NONE;
            pend_pair        <= 1'b0;
            lit_count_valid  <= '0;
            len_count_valid  <= '0;
            dist_count_valid <= '0;
            bump_valid       <= 1'b0;
            bump_place       <= 1'b0;
            entry_ready      <= 1'b0;
            limit_phase      <= PHASE_CODES;
            limit_count      <= '0;
            code_sort_ready  <= 1'b0;
        end
    end

    // command register
    always_ff @(posedge clk) begin
        cmd_valid  <= push;
        cmd_match  <= push_match;
        cmd_length <= push_length;
        cmd_data   <= push_data;

        if (rst) begin
            cmd_valid  <= 1'b0;
        end
    end

    assign done = finished;

endmodule
