module lane_issue
    import sambar_pkg::*;
    import lane_pkg::*;
(
    input  logic              clk,
    input  logic              rst,

    input  logic              scan_valid,
    output logic              scan_ready,
    input  logic [31:0]       scan_rows,
    input  logic [15:0]       scan_group,

    input  logic              info_valid,
    output logic              info_ready,
    input  page_info_t        info,

    input  logic              run_valid,
    output logic              run_ready,
    input  logic [37:0]       run_data,

    input  logic [11:0]       win_ahead,
    input  logic              win_whole,
    input  logic              run_space,
    input  logic              flush_ack,
    input  logic              out_pop,

    output logic              status_clear,
    output logic              page_apply,
    output page_info_t        taken_page,
    output logic              beat_valid,
    output beat_t             beat,
    output logic [3:0][6:0]   beat_offset,
    output logic [7:0]        beat_advance,
    output logic [3:0][7:0]   beat_end
);

    typedef enum logic [4:0] {
        S_IDLE, S_PAGE, S_CHECK, S_START, S_DATA, S_DICT_SET, S_DICT,
        S_PAD_PAGE_SET, S_PAD_SET, S_PAD, S_FLUSH, S_CLOSE_SET, S_FINISH, S_DRAIN
    } state_t;

    typedef enum logic [1:0] {SP_WAIT, SP_RUN, SP_DROP} split_t;

    localparam logic [1:0] AFTER_NEXT  = 2'd0;
    localparam logic [1:0] AFTER_CLOSE = 2'd1;
    localparam logic [1:0] AFTER_ABORT = 2'd2;

    localparam logic [1:0] DICT_NONE   = 2'd0;
    localparam logic [1:0] DICT_CHIP   = 2'd1;
    localparam logic [1:0] DICT_SRAM   = 2'd2;

    state_t      state, pad_return;
    page_info_t  page;
    logic [31:0] rows_total, next_row, pad_end, page_end;
    logic [29:0] last_beat, pad_beat, row_beat_next;

    assign row_beat_next = next_row[31:2] + 30'd1;
    logic [2:0]  pad_finish;
    logic [15:0] group, expect_index;
    logic [1:0]  dict_state, after;
    logic [11:0] dict_fill;
    logic [3:0]  note, close_status;
    logic        flush_pending, flush_lag, flush_sent, dict_page, silent, closed_valid, group_ends, ended;
    logic [15:0] closed_group;
    logic [4:0]  reserved;

    // page constants for offsets
    logic [9:0]  max_advance;
    logic [5:0]  rle_bits;

    // scan_ready is a register that follows S_IDLE a cycle late and falls on the handshake
    assign status_clear = scan_valid && scan_ready;

    always_ff @(posedge clk) begin
        if (rst) scan_ready <= 1'b0;
        else     scan_ready <= state == S_IDLE && !status_clear;
    end

    // splitter: clips each run of the page and lays it out on row beats
    split_t      split;
    logic        split_go, split_decode, split_pairs;
    logic [1:0]  split_slot;
    logic [31:0] split_left;
    run_t        fresh, fresh_out, piece;
    logic        fresh_take, fresh_valid, fresh_room;

    logic        run_marker, run_flag, run_last;
    logic [3:0]  run_status;
    logic [31:0] run_count;

    // cut: a run leaves in pieces of at most eight beats, so that queued pieces need short counters
    logic        cut_valid, cut_marker, cut_flag, cut_final, cut_move, cut_tail, cut_long;
    logic [3:0]  cut_status;
    logic [1:0]  cut_start;
    logic [1:0]  cut_end;
    logic [2:0]  cut_low;
    logic [26:0] cut_high;
    logic [2:0]  frame;

    logic        mid_valid, mid_marker, mid_flag, mid_final, mid_free, mid_load;
    logic [3:0]  mid_status;
    logic [31:0] mid_count, span;
    logic [1:0]  mid_slot;
    logic [2:0]  mid_step;

    logic [32:0] left_after;

    assign {run_marker, run_status, run_flag, run_count} = run_data;

    // the rows left are kept less one, so that a single borrow gives the clip decision and no zero
    // test follows the subtraction
    assign left_after = {1'b0, split_left} - {1'b0, run_count};
    assign run_last   = left_after[32];
    assign mid_load   = mid_valid && (!cut_valid || (cut_move && cut_tail));
    assign mid_free   = !mid_valid || mid_load;
    assign run_ready  = run_valid && mid_free && (split == SP_DROP || split == SP_RUN);
    assign span       = mid_count + {{29{mid_step[2]}}, mid_step};

    assign frame    = dict_page ? 3'd2 : 3'd4;
    assign cut_long = cut_high != '0;
    assign cut_tail = cut_marker || !cut_long;
    assign cut_move = cut_valid && fresh_room;

    always_ff @(posedge clk) begin
        if (rst) begin
            split     <= SP_WAIT;
            mid_valid <= 1'b0;
            cut_valid <= 1'b0;
        end else begin
            if (split_go) begin
                split      <= split_decode ? SP_RUN : SP_DROP;
                split_left <= page_end + ~next_row;
                split_slot <= dict_page ? 2'd0 : next_row[1:0];
            end else if (run_ready) begin
                if (run_marker) split <= SP_WAIT;
                else if (split == SP_RUN && run_last) split <= SP_DROP;
                if (split == SP_RUN && !run_marker) begin
                    split_left <= left_after[31:0];
                    split_slot <= split_pairs ? {1'b0, split_slot[0] ^ run_count[0]} : split_slot + run_count[1:0];
                end
            end

            if (run_ready && (run_marker || split == SP_RUN)) begin
                mid_valid  <= 1'b1;
                mid_marker <= run_marker;
                mid_status <= run_status;
                mid_flag   <= run_flag;
                mid_final  <= run_last;
                mid_count  <= run_last ? split_left : run_count;
                mid_slot   <= split_slot;
                mid_step   <= {1'b0, split_slot} - {2'd0, !run_last};
            end else if (mid_load) begin
                mid_valid <= 1'b0;
            end

            // a beat spans two rows on a dictionary page and four otherwise
            if (mid_load) begin
                cut_valid  <= 1'b1;
                cut_marker <= mid_marker;
                cut_status <= mid_status;
                cut_flag   <= mid_flag;
                cut_final  <= mid_final;
                cut_start  <= mid_slot;
                if (split_pairs) begin
                    cut_end  <= {1'b0, span[0]};
                    cut_low  <= span[3:1];
                    cut_high <= {1'b0, span[29:4]};
                end else begin
                    cut_end  <= span[1:0];
                    cut_low  <= span[4:2];
                    cut_high <= span[31:5];
                end
            end else if (cut_move) begin
                if (cut_tail) begin
                    cut_valid <= 1'b0;
                end else begin
                    cut_start <= 2'd0;
                    cut_high  <= cut_high - 27'd1;
                end
            end
        end
    end

    // next piece
    always_comb begin
        logic [2:0] chunks, finish;
        chunks          = cut_long ? 3'd7 : cut_low;
        finish          = cut_long ? frame : {1'b0, cut_end} + 3'd1;
        piece.valid     = 1'b1;
        piece.marker    = cut_marker;
        piece.status    = cut_status;
        piece.flag      = cut_flag;
        piece.tail      = cut_tail;
        piece.final_run = cut_final && cut_tail;
        piece.begun     = 1'b0;
        piece.start     = cut_start;
        piece.finish    = finish;
        piece.chunks    = chunks;
        piece.zero      = chunks == 3'd0;
        piece.one       = chunks == 3'd1;
        piece.stop      = chunks == 3'd0 ? finish : frame;
        piece.joins     = chunks == 3'd0 && finish < frame;
    end

    // two pieces wait ahead of the queue, so that the cut moves on a registered ready and the
    // queue's refill does not reach back to the run FIFO in the same cycle
    lane_skid #(.WIDTH($bits(run_t))) fresh_buffer (
        .clk       (clk),
        .rst       (rst),
        .hold      (1'b0),
        .in_valid  (cut_move),
        .in_ready  (fresh_room),
        .in_data   (piece),
        .out_valid (fresh_valid),
        .out_ready (fresh_take),
        .out_data  (fresh_out)
    );

    always_comb begin
        fresh       = fresh_out;
        fresh.valid = fresh_valid;
    end

    // run queue, head first
    run_t        queue [3];
    logic [1:0]  head_start;
    logic [2:0]  stop0, stop1, stop2;
    logic        usable0, usable1, usable2, join1, join2, end0, end1, end2;
    logic [3:0]  slot_in, slot_packed, slot_rle_end;
    logic        window_ok, primed, reserve_ok, final_beat;
    logic        page_done;

    assign reserve_ok = !reserved[4];
    assign final_beat = next_row[31:2] == last_beat;

    always_comb begin
        usable0    = queue[0].valid && !queue[0].marker;
        usable1    = queue[1].valid && !queue[1].marker;
        usable2    = queue[2].valid && !queue[2].marker;
        head_start = queue[0].begun ? 2'd0 : queue[0].start;
        stop0      = queue[0].stop;
        join1      = usable0 && queue[0].joins && usable1;
        stop1      = join1 ? queue[1].stop : stop0;
        join2      = join1 && queue[1].joins && usable2;
        stop2      = join2 ? queue[2].stop : stop1;
        end0       = queue[0].zero;
        end1       = join1 && queue[1].zero;
        end2       = join2 && queue[2].zero;
        page_done  = (end0 && queue[0].final_run) || (end1 && queue[1].final_run) ||
                     (end2 && queue[2].final_run);
        for (int j = 0; j < 4; j++) begin
            slot_in[j]      = 3'(j) >= {1'b0, head_start} && 3'(j) < stop2;
            slot_packed[j]  = 1'b0;
            slot_rle_end[j] = 1'b0;
            if (slot_in[j]) begin
                if (3'(j) < stop0) begin
                    slot_packed[j]  = !queue[0].flag;
                    slot_rle_end[j] = queue[0].flag && queue[0].tail && end0 && 3'(j) == stop0 - 3'd1;
                end else if (3'(j) < stop1) begin
                    slot_packed[j]  = !queue[1].flag;
                    slot_rle_end[j] = queue[1].flag && queue[1].tail && end1 && 3'(j) == stop1 - 3'd1;
                end else begin
                    slot_packed[j]  = !queue[2].flag;
                    slot_rle_end[j] = queue[2].flag && queue[2].tail && end2 && 3'(j) == stop2 - 3'd1;
                end
            end
        end
    end

    // issue decision
    logic        issue, decode_go, pad_go, take_page;
    logic [1:0]  consumed;
    logic        flush_done;
    beat_t       next_beat;
    logic [3:0]  next_packed, next_rle_end;
    logic        pad_last, closing, marker_good;
    logic [2:0]  last_count;

    assign last_count = rows_total == '0 ? 3'd0 : {1'b0, rows_total[1:0] - 2'd1} + 3'd1;

    // The row group ends with the final beat of its last page when a good end marker already
    // follows the page's last run, which saves the flush and finish steps. Nothing but that
    // marker can follow the last run, so it may still be in the cut stages behind the queue.
    logic behind_good;

    always_comb begin
        if (fresh.valid)    behind_good = fresh.marker && fresh.status == '0;
        else if (cut_valid) behind_good = cut_marker && cut_status == '0;
        else                behind_good = mid_valid && mid_marker && mid_status == '0;
    end

    always_comb begin
        marker_good = 1'b0;
        if (end0 && queue[0].final_run)
            marker_good = queue[1].valid ? queue[1].marker && queue[1].status == '0 : behind_good;
        else if (end1 && queue[1].final_run)
            marker_good = queue[2].valid ? queue[2].marker && queue[2].status == '0 : behind_good;
    end

    assign closing = state == S_DATA && group_ends && page_done && marker_good;

    assign pad_last = next_row[31:2] == pad_beat;

    always_comb begin
        next_beat            = '0;
        next_beat.width      = page.width;
        next_beat.msb        = page.msb;
        next_beat.lookup     = page.encoding == ENC_DICT_IDX;
        next_packed          = '0;
        next_rle_end         = '0;
        issue                = 1'b0;
        decode_go            = 1'b0;
        pad_go               = 1'b0;
        consumed             = 2'd0;
        flush_done           = 1'b0;

        case (state)
            S_DATA, S_DICT: begin
                decode_go = usable0 && window_ok && primed && reserve_ok;
                if (decode_go) begin
                    issue              = 1'b1;
                    next_beat.op       = state == S_DICT ? OP_DICT : OP_DATA;
                    next_beat.slots    = slot_in;
                    next_beat.base     = dict_fill;
                    next_beat.complete = state == S_DATA && ((stop2 == 3'd4 && !final_beat) || closing);
                    next_beat.last     = closing;
                    next_beat.count    = last_count;
                    next_packed        = slot_packed;
                    next_rle_end       = slot_rle_end;
                    consumed           = 2'({1'b0, end0} + {1'b0, end1} + {1'b0, end2});
                end
            end
            S_PAD: begin
                pad_go = reserve_ok;
                if (pad_go) begin
                    issue              = 1'b1;
                    next_beat.op       = OP_PAD;
                    next_beat.lookup   = 1'b0;
                    for (int j = 0; j < 4; j++)
                        next_beat.slots[j] = 2'(j) >= next_row[1:0] && (!pad_last || 3'(j) < pad_finish);
                    next_beat.complete = (!pad_last || pad_finish == 3'd4) && !final_beat;
                end
            end
            S_DICT_SET: begin
                issue          = !flush_pending && !flush_lag;
                next_beat.op   = OP_DICT_SET;
                next_beat.base = page.value_count[11:0];
            end
            S_FLUSH: begin
                if (!flush_sent && !flush_pending) begin
                    issue        = 1'b1;
                    next_beat.op = OP_FLUSH;
                end
                // the marker waits at the head until this page's flush has been issued
                if (queue[0].valid && (!queue[0].marker || flush_sent || issue)) begin
                    consumed   = 2'd1;
                    flush_done = queue[0].marker;
                end
            end
            S_FINISH: begin
                issue              = 1'b1;
                next_beat.op       = OP_FINISH;
                next_beat.complete = 1'b1;
                next_beat.last     = 1'b1;
                next_beat.count    = last_count;
            end
            default: ;
        endcase

        if (!issue && note != '0) begin
            issue        = 1'b1;
            next_beat.op = OP_NOTE;
        end
        next_beat.status = note;
    end

    // queue shift and refill; the one entry left partly used moves on by a beat
    run_t shifted [3];
    run_t moved [3];
    logic [1:0] held;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            moved[i]        = queue[i];
            moved[i].begun  = 1'b1;
            moved[i].chunks = queue[i].chunks - 3'd1;
            moved[i].zero   = queue[i].one;
            moved[i].one    = queue[i].chunks == 3'd2;
            moved[i].stop   = queue[i].one ? queue[i].finish : frame;
            moved[i].joins  = queue[i].one && queue[i].finish < frame;
        end
        held = 2'({1'b0, queue[0].valid} + {1'b0, queue[1].valid} + {1'b0, queue[2].valid});

        case (consumed)
            2'd0: begin
                shifted[0] = decode_go ? moved[0] : queue[0];
                shifted[1] = queue[1];
                shifted[2] = queue[2];
            end
            2'd1: begin
                shifted[0] = decode_go && join1 ? moved[1] : queue[1];
                shifted[1] = queue[2];
                shifted[2] = '0;
            end
            2'd2: begin
                shifted[0] = join2 ? moved[2] : queue[2];
                shifted[1] = '0;
                shifted[2] = '0;
            end
            default: begin
                shifted[0] = '0;
                shifted[1] = '0;
                shifted[2] = '0;
            end
        endcase

        fresh_take = fresh.valid && (held != 2'd3 || consumed != 2'd0);
        if (fresh.valid) begin
            case (held - consumed)
                2'd0:    shifted[0] = fresh;
                2'd1:    shifted[1] = fresh;
                2'd2:    shifted[2] = fresh;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            queue[i] <= shifted[i];
            if (rst) queue[i].valid <= 1'b0;
        end
    end

    // control
    logic [31:0] gap_end, page_rows;
    logic [4:0]  value_bytes;
    logic        row_below, row_above, row_beyond, dict_large, sram_large;
    logic        other_group, closed_match, index_match, bad_fields;

    assign value_bytes = 5'(({1'b0, page.width} + 7'd7) >> 3);

    // page placement against the lane's next row and the row count
    logic [32:0] row_offset, rows_after;
    logic [31:0] page_end_now;

    assign page_end_now = row_beyond ? rows_total : page.value_count < page_rows ? page.first_row + page.value_count :
                          rows_total;

    assign row_offset = {1'b0, info.first_row} - {1'b0, next_row};
    assign rows_after = {1'b0, rows_total} - {1'b0, info.first_row};

    always_ff @(posedge clk) begin
        split_go      <= 1'b0;
        if (rst) begin
            state         <= S_IDLE;
            note          <= '0;
            flush_pending <= 1'b0;
            flush_sent    <= 1'b0;
            reserved      <= '0;
            closed_valid  <= 1'b0;
        end else begin
            if (issue) note <= '0;
            if (issue && next_beat.op == OP_FLUSH) flush_pending <= 1'b1;
            else if (flush_ack) flush_pending <= 1'b0;
            reserved <= reserved + {4'd0, issue && next_beat.complete} - {4'd0, out_pop};

            if (decode_go && state == S_DATA) begin
                if (stop2 == 3'd4) next_row <= {row_beat_next, 2'd0};
                else               next_row[1:0] <= stop2[1:0];
            end
            if (decode_go && state == S_DICT) dict_fill <= dict_fill + {9'd0, stop2 - {1'b0, head_start}};
            if (pad_go) begin
                if (pad_last) next_row <= pad_end;
                else          next_row <= {row_beat_next, 2'd0};
            end

            case (state)
                S_IDLE: begin
                    if (status_clear) begin
                        rows_total   <= scan_rows;
                        last_beat    <= 30'((scan_rows - 32'd1) >> 2);
                        group        <= scan_group;
                        next_row     <= '0;
                        expect_index <= '0;
                        dict_state   <= DICT_NONE;
                        state        <= scan_rows == '0 ? S_FINISH : S_PAGE;
                    end
                end

                S_PAGE: if (take_page) state <= S_CHECK;

                S_CHECK: begin
                    flush_sent  <= 1'b0;
                    silent      <= 1'b0;
                    ended       <= 1'b0;
                    max_advance <= {value_bytes, 5'd0};
                    dict_page   <= page.kind == 4'd1;
                    rle_bits    <= {value_bytes[2:0], 3'd0};
                    split_decode <= 1'b0;
                    // a row group of no rows ends without taking its pages, and an abort may follow a
                    // chunk that has already ended, so these are dropped without a status
                    if (other_group && (page.kind == 4'd15 || closed_match)) begin
                        silent   <= 1'b1;
                        after    <= AFTER_NEXT;
                        split_go <= 1'b1;
                        state    <= S_FLUSH;
                    end else if (page.kind == 4'd15) begin
                        after    <= AFTER_ABORT;
                        split_go <= 1'b1;
                        state    <= S_FLUSH;
                    end else if (bad_fields || other_group ||
                                 (page.kind == 4'd1 && (page.dict_sram ? sram_large : dict_large)) ||
                                 (page.kind == 4'd0 && row_below)) begin
                        if (note == '0) note <= ST_DESCRIPTOR;
                        after    <= page.last_page && !other_group ? AFTER_CLOSE : AFTER_NEXT;
                        split_go <= 1'b1;
                        state    <= S_FLUSH;
                    end else begin
                        // a data page's end does not depend on the gap rows padded before it
                        page_end     <= page_end_now;
                        expect_index <= page.page_index + 16'd1;
                        if (!index_match && note == '0) note <= ST_MISSING;
                        after <= page.last_page ? AFTER_CLOSE : AFTER_NEXT;
                        if (page.kind == 4'd1) begin
                            // an SRAM dictionary is decoded as an on-chip one, and the loader
                            // takes its entries from the extractor
                            dict_state   <= page.dict_sram ? DICT_SRAM : DICT_CHIP;
                            dict_fill    <= '0;
                            page_end     <= next_row + page.value_count;
                            split_decode <= page.value_count != '0;
                            split_go     <= 1'b1;
                            state        <= S_DICT_SET;
                        end else if (row_above) begin
                            if (note == '0 && index_match) note <= ST_MISSING;
                            pad_end    <= gap_end;
                            pad_return <= S_START;
                            state      <= S_PAD_SET;
                        end else if (page.encoding == ENC_DICT_IDX &&
                                     dict_state != (page.dict_sram ? DICT_SRAM : DICT_CHIP)) begin
                            if (note == '0 && index_match) note <= dict_state == DICT_NONE ? ST_MISSING : ST_DESCRIPTOR;
                            state <= S_PAD_PAGE_SET;
                        end else begin
                            // without a gap the page starts here, as S_START would start it
                            group_ends   <= page.last_page && page_end_now == rows_total;
                            split_decode <= page_end_now != next_row;
                            split_go     <= 1'b1;
                            state        <= page_end_now != next_row ? S_DATA : S_FLUSH;
                        end
                    end
                end

                S_START: begin
                    if (page.encoding == ENC_DICT_IDX && dict_state != (page.dict_sram ? DICT_SRAM : DICT_CHIP)) begin
                        if (note == '0) note <= dict_state == DICT_NONE ? ST_MISSING : ST_DESCRIPTOR;
                        state <= S_PAD_PAGE_SET;
                    end else begin
                        group_ends   <= page.last_page && page_end == rows_total;
                        split_decode <= page_end != next_row;
                        split_go     <= 1'b1;
                        state        <= page_end != next_row ? S_DATA : S_FLUSH;
                    end
                end

                S_PAD_PAGE_SET: begin
                    split_go   <= 1'b1;
                    pad_end    <= page_end;
                    pad_return <= S_FLUSH;
                    state      <= S_PAD_SET;
                end

                S_DICT_SET: if (!flush_pending && !flush_lag) state <= page.value_count != '0 ? S_DICT : S_FLUSH;

                S_DATA, S_DICT: begin
                    if (decode_go && page_done) begin
                        ended <= closing;
                        state <= S_FLUSH;
                    end else if (queue[0].valid && queue[0].marker) begin
                        if (note == '0) note <= queue[0].status != '0 ? queue[0].status : ST_BAD_BODY;
                        pad_end    <= page_end;
                        pad_return <= S_FLUSH;
                        state      <= state == S_DATA ? S_PAD_SET : S_FLUSH;
                    end
                end

                S_PAD_SET: begin
                    pad_beat   <= 30'((pad_end - 32'd1) >> 2);
                    pad_finish <= {1'b0, pad_end[1:0] - 2'd1} + 3'd1;
                    state      <= pad_end != next_row ? S_PAD : pad_return;
                end

                S_PAD: begin
                    if (pad_go && pad_last) state <= pad_return;
                end

                S_FLUSH: begin
                    if (issue && next_beat.op == OP_FLUSH) flush_sent <= 1'b1;
                    if (flush_done) begin
                        if (after == AFTER_ABORT) begin
                            close_status <= queue[0].status != '0 ? queue[0].status : ST_MISSING;
                            state        <= S_CLOSE_SET;
                        end else begin
                            if (note == '0 && queue[0].status != '0 && !silent) note <= queue[0].status;
                            close_status <= ST_MISSING;
                            if (ended)                    state <= S_DRAIN;
                            else if (after == AFTER_CLOSE) state <= S_CLOSE_SET;
                            else                          state <= take_page ? S_CHECK : S_PAGE;
                        end
                    end
                end

                S_CLOSE_SET: begin
                    if ((rows_total != next_row || after == AFTER_ABORT) && note == '0) note <= close_status;
                    pad_end    <= rows_total;
                    pad_return <= S_FINISH;
                    state      <= S_PAD_SET;
                end

                S_FINISH: state <= S_DRAIN;

                S_DRAIN: begin
                    closed_valid <= rows_total == '0;
                    closed_group <= group;
                    if (reserved == '0 && !flush_pending) state <= S_IDLE;
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // the page's placement is worked out from the descriptor as it is taken
    always_ff @(posedge clk) begin
        if (take_page) begin
            page         <= info;
            row_below    <= row_offset[32];
            row_above    <= !row_offset[32] && row_offset[31:0] != '0;
            row_beyond   <= rows_after[32] || rows_after[31:0] == '0;
            dict_large   <= info.value_count[31:12] != '0 || (info.value_count[11] && info.value_count[10:0] != '0);
            sram_large   <= info.value_count > 32'd131072;
            gap_end      <= rows_after[32] ? rows_total : info.first_row;
            page_rows    <= rows_after[31:0];
            other_group  <= info.row_group != group;
            closed_match <= closed_valid && info.row_group == closed_group;
            index_match  <= info.page_index == expect_index;
            bad_fields   <= info.kind > 4'd1 || info.encoding > 4'd2 || info.width == '0 ||
                            info.width > 6'd32 || (info.msb && info.encoding != ENC_BITPACKED) ||
                            (info.kind == 4'd1 && (info.encoding != ENC_BITPACKED || info.msb));
        end
    end

    // a page is taken in S_PAGE, or in the last cycle of the previous page's flush
    assign info_ready = state == S_PAGE || (state == S_FLUSH && flush_done && after == AFTER_NEXT && !ended);
    assign take_page  = info_ready && info_valid;

    // The next page is set up while the previous page's flush is on its way. The lookup stage and
    // the loader switch to it once the flush has reached the extractor, and no beat of the page
    // that needs the extractor leaves before that.
    logic apply_due;

    always_ff @(posedge clk) begin
        if (rst) apply_due <= 1'b0;
        else if (take_page) apply_due <= 1'b1;
        else if (page_apply) apply_due <= 1'b0;
    end

    assign page_apply = apply_due && !flush_pending && !flush_lag;
    assign taken_page = page;
    assign split_pairs = dict_page;

    // offsets of each slot
    beat_t       issued;
    logic        issued_valid, page_first_beat;
    logic [3:0]  issued_packed, issued_rle_end;
    logic [3:0][6:0] offset;
    logic [7:0]  advance;

    always_ff @(posedge clk) begin
        if (rst) page_first_beat <= 1'b0;
        else if (state == S_CHECK || state == S_START) page_first_beat <= 1'b1;
        else if (decode_go) page_first_beat <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            issued_valid <= 1'b0;
        end else begin
            issued_valid <= issue;
            if (issue) begin
                issued            <= next_beat;
                issued.page_start <= (state == S_DICT_SET && next_beat.op == OP_DICT_SET) ||
                                     (state == S_DATA && page_first_beat);
                issued_packed     <= next_packed;
                issued_rle_end    <= next_rle_end;
            end
        end
    end

    // a packed slot takes the page's width, the last slot of an RLE run takes its value bytes
    logic [3:0][5:0] size;
    logic [3:0][7:0] value_end;

    // A slot's value ends at its offset plus the width, or plus the value bytes in an RLE run. Only
    // a run's last slot advances, so every slot of the run finds the value at its own offset, also
    // where the run goes on into the next beat.
    always_comb begin
        for (int j = 0; j < 4; j++)
            size[j] = (issued_packed[j] ? page.width : 6'd0) | (issued_rle_end[j] ? rle_bits : 6'd0);
        offset[0] = '0;
        offset[1] = {1'b0, size[0]};
        offset[2] = {1'b0, size[0]} + {1'b0, size[1]};
        offset[3] = offset[2] + {1'b0, size[2]};
        advance   = {1'b0, offset[2]} + {2'd0, size[2]} + {2'd0, size[3]};
        for (int j = 0; j < 4; j++)
            value_end[j] = {1'b0, offset[j]} + {2'd0, issued_packed[j] ? page.width : rle_bits};
    end

    // the payload count is two cycles old, so it must cover the three beats issued since and this
    // one, each taken at the page's largest advance
    always_ff @(posedge clk)
        window_ok <= win_whole || win_ahead >= {max_advance, 2'b00};

    // A page starts with six words in hand, so that a run of header-heavy words later on does
    // not starve the extractor. A parser out of run space starts it at once. The next page is set
    // up while the previous page's flush is on its way, and the window figures of the extractor
    // count for the new page two cycles after the flush is acknowledged.
    always_ff @(posedge clk) flush_lag <= flush_pending;

    always_ff @(posedge clk) begin
        if (state == S_CHECK || state == S_START || state == S_DICT_SET || flush_pending || flush_lag) primed <= 1'b0;
        else if (win_whole || win_ahead >= 12'd768 || !run_space) primed <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid   <= issued_valid;
            beat         <= issued;
            beat_offset  <= offset;
            beat_advance <= advance;
            beat_end     <= value_end;
        end
    end

    // the row group is checked on the descriptor as it is taken
    logic unused_issue;
    assign unused_issue = &{1'b0, page.row_group};

endmodule
