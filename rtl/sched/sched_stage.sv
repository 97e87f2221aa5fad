module sched_stage
    import sambar_pkg::*;
#(
    parameter int ENGINES = 6,
    parameter bit STAGING = 1'b1
) (
    input  logic clk,
    input  logic rst,

    input  logic        scan_take,
    input  logic [18:0] staging_base,
    input  logic [18:0] staging_size,

    input  logic [ENGINES-1:0]       permit,
    input  logic [ENGINES-1:0]       head,
    input  logic [ENGINES-1:0]       open,
    input  logic [ENGINES-1:0][1:0]  column,
    input  logic [ENGINES-1:0]       drop,
    input  logic [ENGINES-1:0]       drop_held,
    input  logic [3:0][4:0]         lane_held,
    input  logic [3:0]              lane_full,
    input  logic [ENGINES-1:0]       result_valid,
    input  logic [ENGINES-1:0][39:0] result_data,
    output logic [ENGINES-1:0]       staging,
    output logic [ENGINES-1:0]       take,

    output logic [3:0]  answer_push,
    output logic [31:0] answer_data,
    output logic [2:0]  answer_bytes,
    output logic        answer_last,
    output logic [3:0]  answer_status,
    output logic [ENGINES-1:0] answer_done,
    output logic [3:0]  fail,
    output logic [3:0]  fail_code [4],

    output logic        stage_wr_valid,
    input  logic        stage_wr_ready,
    output logic [18:0] stage_wr_addr,
    output logic [31:0] stage_wr_data,
    output logic        stage_rd_valid,
    input  logic        stage_rd_ready,
    output logic [18:0] stage_rd_addr,
    input  logic        stage_ans_valid,
    output logic        stage_ans_ready,
    input  logic [31:0] stage_ans_data,
    input  logic        stage_ans_error,
    input  logic        stage_abort
);

    localparam int EBITS = $clog2(ENGINES);

    // a ring is at most a sixth of 2^19 words
    localparam int RBITS = 17;

    localparam int AHEAD_PASSES = 7;

    typedef enum logic [1:0] {
        RING_OFF, RING_WRITE, RING_DRAIN
    } ring_state_t;

    // Ring geometry: the staging area is cut into one ring per engine, size / ENGINES words each,
    // divided bit by bit after the scan handshake. A ring still in use by a page of the previous
    // scan keeps its geometry until every ring is idle.
    logic [18:0]      dividend, area_base, area_size;
    logic [RBITS-1:0] ring_words;
    logic [4:0]       divide_step;
    logic [2:0]       remainder_bits;
    logic [18:0]      ring_base [ENGINES];
    logic [EBITS-1:0] base_index;
    logic             base_busy, ring_ready, geometry_pending, geometry_new;

    always_ff @(posedge clk) begin
        logic [3:0] partial;
        geometry_new <= 1'b0;
        if (rst) begin
            divide_step      <= '0;
            base_busy        <= 1'b0;
            ring_ready       <= 1'b0;
            geometry_pending <= 1'b0;
        end else if (scan_take) begin
            area_base        <= staging_base;
            area_size        <= staging_size;
            geometry_pending <= 1'b1;
            divide_step      <= '0;
            base_busy        <= 1'b0;
            ring_ready       <= 1'b0;
        end else if (geometry_pending && staging == '0) begin
            dividend         <= area_size;
            ring_words       <= '0;
            remainder_bits   <= '0;
            divide_step      <= 5'd19;
            base_index       <= '0;
            ring_base[0]     <= area_base;
            geometry_pending <= 1'b0;
        end else if (divide_step != 5'd0) begin
            partial = {remainder_bits, dividend[18]};
            dividend    <= dividend << 1;
            divide_step <= divide_step - 5'd1;
            if (partial >= 4'(ENGINES)) begin
                remainder_bits <= 3'(partial - 4'(ENGINES));
                ring_words     <= {ring_words[RBITS-2:0], 1'b1};
            end else begin
                remainder_bits <= partial[2:0];
                ring_words     <= {ring_words[RBITS-2:0], 1'b0};
            end
            if (divide_step == 5'd1) base_busy <= 1'b1;
        end else if (base_busy) begin
            if (base_index == EBITS'(ENGINES - 1)) begin
                base_busy    <= 1'b0;
                geometry_new <= 1'b1;
                ring_ready   <= STAGING && ring_words >= RBITS'(4);
            end else begin
                ring_base[base_index + 1'b1] <= ring_base[base_index] + 19'(ring_words);
                base_index <= base_index + 1'b1;
            end
        end
    end

    function automatic logic [RBITS-1:0] step(logic [RBITS-1:0] offset);
        return offset + 1'b1 == ring_words ? '0 : offset + 1'b1;
    endfunction

    // round robin: the first requester above the last one picked, else the lowest
    function automatic logic [EBITS-1:0] after(logic [ENGINES-1:0] request, logic [EBITS-1:0] last);
        logic [EBITS-1:0] lowest, above;
        logic             found;
        lowest = '0;
        above  = '0;
        found  = 1'b0;
        for (int e = ENGINES - 1; e >= 0; e--) begin
            if (request[e]) lowest = EBITS'(e);
            if (request[e] && e > int'(last)) begin
                above = EBITS'(e);
                found = 1'b1;
            end
        end
        return found ? above : lowest;
    endfunction

    // Per engine ring offsets: the next write and the one after it, the next read and the next
    // answer. Only their differences matter, so a ring empties wherever they stand.
    ring_state_t      state [ENGINES];
    logic [RBITS-1:0] write_at [ENGINES];
    logic [RBITS-1:0] write_after [ENGINES];
    logic [RBITS-1:0] read_at [ENGINES];
    logic [RBITS-1:0] answer_at [ENGINES];
    logic [ENGINES-1:0] generation, unread, caught_up, ring_full, written;

    // packers: up to three bytes wait for the rest of their word
    logic [23:0]      pack_bytes [ENGINES];
    logic [1:0]       pack_count [ENGINES];
    logic [ENGINES-1:0] pack_last, pack_flush, word_full, word_last, tail_pending, tail_last, tail_next;
    logic [RBITS-1:0] read_after [ENGINES];
    logic [RBITS-1:0] tail_at [ENGINES];
    logic [31:0]      word [ENGINES];
    logic [2:0]       word_size [ENGINES];
    logic [2:0]       tail_size [ENGINES];
    logic [3:0]       page_status [ENGINES];

    // shared ports
    logic [EBITS-1:0] write_engine, read_engine;
    logic             write_picked, read_picked, write_issue, read_issue;
    logic [ENGINES-1:0] readable;
    logic [ENGINES-1:0] write_candidate, read_candidate;
    logic [ENGINES-1:0] write_draining, write_ahead, write_class;
    logic [2:0]       ahead_passed;
    logic             ahead_due, ahead_turn;
    logic [RBITS-1:0] write_next;
    logic [RBITS-1:0] read_step [ENGINES];
    logic [RBITS-1:0] answer_step [ENGINES];
    logic             read_waiting, read_moves;
    logic [EBITS-1:0] waiting_engine;
    logic [RBITS-1:0] waiting_offset;
    logic [3:0][4:0]  column_reads;
    logic [3:0]       read_room;

    // answer owners, in request order
    logic [EBITS-1:0] owner_engine [32];
    logic [31:0]      owner_generation, owner_last;
    logic [2:0]       owner_size [32];
    logic [4:0]       owner_head, owner_tail, answer_slot;
    logic             owner_waiting, owner_room, waiting_next;
    logic [ENGINES-1:0] answer_match, answer_failing, answer_bad, generation_next;
    logic [EBITS-1:0] answer_engine;
    logic             answer_tail_last;
    logic [2:0]       answer_size;
    logic [ENGINES-1:0] tail_ready;
    logic             answer_here, answer_keep, tail_go;
    logic [EBITS-1:0] tail_engine;
    logic [ENGINES-1:0] settled, held_settled, tail_sent;
    logic             answer_valid, answer_error, aborted, last_now;
    logic [3:0]       push_now, status_now;
    logic [ENGINES-1:0] done_now;
    logic [31:0]      data_now;
    logic [2:0]       bytes_now;
    logic [31:0]      answer_word;

    always_comb begin
        for (int e = 0; e < ENGINES; e++) begin
            caught_up[e] = !unread[e] && !word_full[e] && !written[e];
            settled[e]   = caught_up[e] && answer_at[e] == read_at[e];
            staging[e]   = state[e] != RING_OFF;
        end
    end

    // A beat is packed unless a flush or a last beat holds the packer. While a word waits for the
    // write port, only a beat that leaves the word unfinished is taken, so one-byte beats keep
    // coming while the word is written.
    always_comb begin
        for (int e = 0; e < ENGINES; e++) begin
            logic fits;
            fits    = 3'(pack_count[e]) + result_data[e][34:32] < 3'd4 && !result_data[e][35];
            take[e] = staging[e] && result_valid[e] && (!word_full[e] || fits) && !pack_last[e] && !pack_flush[e]
                      && !drop[e];
        end
    end

    // Write port: an engine with a word whose ring has room. An engine whose last word still waits
    // in the port may be picked, because its next word issues only as the port takes it.
    always_comb begin
        for (int e = 0; e < ENGINES; e++) begin
            write_candidate[e] = word_full[e] && !ring_full[e] && !drop[e]
                                 && !(write_picked && write_engine == EBITS'(e));
            write_draining[e]  = write_candidate[e] && state[e] == RING_DRAIN;
        end
        write_ahead = write_candidate & ~write_draining;

        // Rings that drain to a lane go first, so that a head page's word never waits behind
        // look-ahead pages. A look-ahead word is taken after AHEAD_PASSES draining words.
        ahead_turn  = write_draining == '0 || (ahead_due && write_ahead != '0);
        write_class = ahead_turn ? write_ahead : write_draining;
        write_issue = write_picked && (!stage_wr_valid || stage_wr_ready) && word_full[write_engine]
                      && !drop[write_engine] && !aborted;
        write_next  = step(write_after[write_engine]);
    end

    // Read port: draining engines in turn, each with an unread, written word and a lane with room
    // for every answer in flight. Every head page feeds the combiner, so a fixed order would hold
    // back the lane of a higher engine. The beats held, the answers due and the answer on its way
    // into the lane FIFO are summed into a register, the read is picked from it a cycle later and
    // issued a cycle or more after that. A read may issue in the cycle of the sum and in the cycle
    // of the pick, so the sum leaves room for three reads to keep within the 16 beats of the lane
    // FIFO.
    // the picked engine may have been picked again as its previous read left, so its word is
    // checked once more
    always_comb begin
        for (int e = 0; e < ENGINES; e++) begin
            read_candidate[e] = state[e] == RING_DRAIN && readable[e] && open[e] && !drop[e]
                                && read_room[column[e]];
        end
        read_moves = read_waiting && (!stage_rd_valid || stage_rd_ready);
        read_issue = read_picked && (!read_waiting || read_moves) && owner_room
                     && readable[read_engine] && !drop[read_engine] && !aborted;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_picked <= 1'b0;
            read_engine <= '0;
        end else if (!read_picked || read_issue || !readable[read_engine] || drop[read_engine]) begin
            read_picked <= read_candidate != '0;
            if (read_candidate != '0) read_engine <= after(read_candidate, read_engine);
        end
    end

    // each engine steps its own offsets, so that a read or an answer only enables the load
    always_comb begin
        for (int e = 0; e < ENGINES; e++) begin
            read_step[e]   = step(read_after[e]);
            answer_step[e] = step(answer_at[e]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_picked <= 1'b0;
            write_engine <= '0;
            ahead_passed <= '0;
        end else if (!write_picked || write_issue || drop[write_engine]) begin
            write_picked <= write_candidate != '0;
            if (write_candidate != '0) write_engine <= after(write_class, write_engine);
            if (ahead_turn || write_ahead == '0) ahead_passed <= '0;
            else if (!ahead_due) ahead_passed <= ahead_passed + 1'b1;
        end
    end
    assign ahead_due = ahead_passed == 3'(AHEAD_PASSES);

    // answers
    assign answer_here = answer_valid && owner_waiting;
    assign answer_slot = owner_head + 5'(answer_here);

    always_comb begin
        for (int e = 0; e < ENGINES; e++)
            generation_next[e] = !rst && (generation[e] ^ (aborted || drop[e]));
        waiting_next = !rst && !aborted
                       && (read_issue || (answer_here ? owner_tail != owner_head + 5'd1 : owner_waiting));
    end

    // Answers are taken in every cycle out of reset and acted on a cycle later, as is the SRAM
    // unit's abort, so that neither input drives logic before a register. The owner of an answer
    // is read as the answer arrives. Its engine is registered one-hot with the generation
    // compare, and an error answer's owner also with the queue state, so that the failure flag
    // sees no engine mux.
    always_ff @(posedge clk) begin
        stage_ans_ready <= !rst;
        answer_valid    <= !rst && stage_ans_valid && stage_ans_ready;
        answer_engine     <= owner_engine[answer_slot];
        answer_size       <= owner_size[answer_slot];
        answer_tail_last  <= owner_last[answer_slot];
        for (int e = 0; e < ENGINES; e++) begin
            answer_match[e] <= owner_engine[answer_slot] == EBITS'(e) && owner_generation[answer_slot] == generation_next[e];
            answer_bad[e]   <= !rst && stage_ans_valid && stage_ans_ready && stage_ans_error && waiting_next
                               && owner_engine[answer_slot] == EBITS'(e) && owner_generation[answer_slot] == generation_next[e];
        end
        aborted         <= !rst && stage_abort;
        answer_word     <= stage_ans_data;
        answer_error    <= stage_ans_error;
    end
    assign answer_keep = answer_here && (answer_match & ~drop) != '0;

    // An error answer of an engine whose abort starts in this cycle still fails its column,
    // which ignores it while its abort starts. This keeps the abort out of the failure's path.
    assign answer_failing = answer_bad & ~drop_held;

    always_comb begin
        push_now   = '0;
        done_now   = '0;
        data_now      = answer_word;
        bytes_now  = answer_size;
        last_now   = answer_tail_last;
        status_now = page_status[answer_engine];
        fail          = '0;
        for (int c = 0; c < 4; c++) fail_code[c] = ST_RESET;
        if (answer_keep && !answer_error) begin
            push_now[column[answer_engine]] = 1'b1;
            done_now[answer_engine]        = answer_tail_last;
        end
        for (int e = 0; e < ENGINES; e++) begin
            if (answer_failing[e]) begin
                fail[column[e]]      = 1'b1;
                fail_code[column[e]] = ST_PARITY;
            end
        end
        if (aborted) begin
            for (int e = 0; e < ENGINES; e++) if (staging[e]) fail[column[e]] = 1'b1;
        end

        // the bytes a held packer keeps go to the lane directly, in a cycle without an answer
        tail_go     = 1'b0;
        tail_engine = '0;
        for (int e = ENGINES - 1; e >= 0; e--) begin
            if (tail_ready[e] && !tail_sent[e] && !drop[e] && !answer_here) begin
                tail_go     = 1'b1;
                tail_engine = EBITS'(e);
            end
        end
        if (tail_go) begin
            push_now[column[tail_engine]] = 1'b1;
            data_now  = {8'd0, pack_bytes[tail_engine]};
            bytes_now = {1'b0, pack_count[tail_engine]};
            last_now  = 1'b0;
        end
    end

    // the beat for the lane leaves from registers
    always_ff @(posedge clk) begin
        if (rst) begin
            answer_push <= '0;
            answer_done <= '0;
        end else begin
            answer_push <= push_now;
            answer_done <= done_now;
        end
        answer_data   <= data_now;
        answer_bytes  <= bytes_now;
        answer_last   <= last_now;
        answer_status <= status_now;
    end

    // ports
    always_ff @(posedge clk) begin
        if (rst || aborted) begin
            stage_wr_valid <= 1'b0;
            stage_rd_valid <= 1'b0;
            written        <= '0;
        end else begin
            if (stage_wr_valid && stage_wr_ready) begin
                stage_wr_valid <= 1'b0;
                written        <= '0;
            end
            if (write_issue) begin
                stage_wr_valid <= 1'b1;
                written        <= '0;
                written[write_engine] <= 1'b1;
            end
            if (stage_rd_valid && stage_rd_ready) stage_rd_valid <= 1'b0;
            if (read_moves) stage_rd_valid <= 1'b1;
        end
        if (write_issue) begin
            stage_wr_addr <= ring_base[write_engine] + 19'(write_at[write_engine]);
            stage_wr_data <= word[write_engine];
        end
        if (read_moves) stage_rd_addr <= ring_base[waiting_engine] + 19'(waiting_offset);
    end

    // an issued read waits a cycle for its address sum
    always_ff @(posedge clk) begin
        if (rst || aborted) begin
            read_waiting <= 1'b0;
        end else begin
            if (read_moves) read_waiting <= 1'b0;
            if (read_issue) read_waiting <= 1'b1;
        end
        if (read_issue) begin
            waiting_engine <= read_engine;
            waiting_offset <= read_at[read_engine];
        end
    end

    // owner queue and answers outstanding per lane
    always_ff @(posedge clk) begin
        if (read_issue) begin
            owner_engine[owner_tail]     <= read_engine;
            owner_generation[owner_tail] <= generation[read_engine];
            owner_size[owner_tail]       <= tail_next[read_engine] ? tail_size[read_engine] : 3'd4;
            owner_last[owner_tail]       <= tail_next[read_engine] && tail_last[read_engine];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || aborted) begin
            owner_head    <= '0;
            owner_tail    <= '0;
            owner_waiting <= 1'b0;
            owner_room    <= 1'b1;
            column_reads  <= '0;
        end else begin
            if (read_issue) owner_tail <= owner_tail + 5'd1;
            if (answer_here) owner_head <= owner_head + 5'd1;
            owner_waiting <= waiting_next;
            owner_room    <= read_issue && !answer_here ? owner_tail + 5'd2 != owner_head : answer_here || owner_room;
            for (int c = 0; c < 4; c++) begin
                logic up, down;
                up   = read_issue && column[read_engine] == 2'(c);
                down = answer_here && column[answer_engine] == 2'(c);
                if (up && !down) column_reads[c] <= column_reads[c] + 5'd1;
                if (down && !up) column_reads[c] <= column_reads[c] - 5'd1;
            end
        end
    end

    always_ff @(posedge clk)
        for (int c = 0; c < 4; c++)
            read_room[c] <= !rst && 6'(column_reads[c]) + 6'(lane_held[c]) + 6'(answer_push[c]) <= 6'd13;

    // A held packer whose answers are all in stays so until its bytes leave, because it takes no
    // beat and has nothing to read, so its flag is registered.
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENGINES; e++)
            held_settled[e] <= !rst && !aborted && !drop[e] && state[e] == RING_DRAIN && pack_flush[e] && !pack_last[e]
                               && settled[e] && !(held_settled[e] && (pack_count[e] == 2'd0 || tail_sent[e]));
        for (int e = 0; e < ENGINES; e++)
            tail_sent[e] <= !rst && tail_go && tail_engine == EBITS'(e);

        // A settled packer's column has nothing else on its way into its lane FIFO, so a room flag
        // a cycle old still holds when the bytes are pushed.
        for (int e = 0; e < ENGINES; e++)
            tail_ready[e] <= held_settled[e] && pack_count[e] != 2'd0 && !tail_sent[e] && open[e]
                             && !lane_full[column[e]];
    end

    // ring offsets
    for (genvar e = 0; e < ENGINES; e++) begin : ring
        always_ff @(posedge clk) begin
            if (rst || aborted || drop[e] || geometry_new) begin
                write_at[e]    <= '0;
                write_after[e] <= RBITS'(1);
                read_at[e]     <= '0;
                read_after[e]  <= RBITS'(1);
                answer_at[e]   <= '0;
            end else begin
                if (write_issue && write_engine == EBITS'(e)) begin
                    write_at[e]    <= write_after[e];
                    write_after[e] <= write_next;
                end
                if (read_issue && read_engine == EBITS'(e)) begin
                    read_at[e]    <= read_after[e];
                    read_after[e] <= read_step[e];
                end
                if (answer_here && answer_match[e])
                    answer_at[e] <= answer_step[e];
            end
        end
    end

    // Words written and not yet read, and words left before the ring is full, per ring. A word is
    // readable once its write has left the port. The flags are registered from the counts and this
    // cycle's write, read and answer, so that no offset compare lies in front of a pick.
    logic [RBITS-1:0] unread_words [ENGINES];
    logic [RBITS-1:0] free_words [ENGINES];

    for (genvar e = 0; e < ENGINES; e++) begin : backlog
        logic write_now, read_now, answer_now, write_held, one, two;
        assign write_now  = write_issue && write_engine == EBITS'(e);
        assign read_now   = read_issue && read_engine == EBITS'(e);
        assign answer_now = answer_here && answer_match[e];
        assign write_held = written[e] && !write_issue && !(stage_wr_valid && stage_wr_ready);
        assign one        = unread_words[e] == RBITS'(1);
        assign two        = unread_words[e] == RBITS'(2);

        always_ff @(posedge clk) begin
            if (rst || aborted || drop[e] || geometry_new) begin
                unread_words[e] <= '0;
                unread[e]       <= 1'b0;
                readable[e]     <= 1'b0;
                free_words[e]   <= ring_words - 1'b1;
                ring_full[e]    <= 1'b0;
            end else begin
                free_words[e] <= free_words[e] + {{(RBITS - 1){write_now && !answer_now}}, write_now != answer_now};
                if (write_now && !answer_now) ring_full[e] <= free_words[e] == RBITS'(1);
                if (answer_now && !write_now) ring_full[e] <= 1'b0;
                unread_words[e] <= unread_words[e] + {{(RBITS - 1){read_now && !write_now}}, read_now != write_now};
                unread[e] <= write_now || (read_now ? !one : unread[e]);
                case ({read_now, write_now})
                    2'b00: readable[e] <= unread[e] && !(write_held && one);
                    2'b01: readable[e] <= unread[e];
                    2'b10: readable[e] <= unread[e] && !one && (!two || !write_held);
                    2'b11: readable[e] <= unread[e] && !one;
                endcase
            end
        end
    end

    // ring states and packers
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENGINES; e++) begin
            logic [31:0] rotated, lanes;
            logic        tail_write;
            logic [3:0]  total;
            logic        last, rest;

            // The beat is rotated by the bytes already held, so that byte k of the word is either
            // a held byte (k below the count) or byte k of the rotated beat, and the bytes past the
            // word are the low bytes of the rotated beat. The rest after a last beat is packed as a
            // beat of no bytes.
            rest    = !take[e] && !word_full[e] && pack_count[e] != 2'd0 && pack_last[e];
            for (int k = 0; k < 4; k++) rotated[8 * k +: 8] = result_data[e][8 * ((k - int'(pack_count[e])) & 3) +: 8];
            lanes   = rotated;
            for (int k = 0; k < 3; k++)
                if (k < int'(pack_count[e])) lanes[8 * k +: 8] = pack_bytes[e][8 * k +: 8];
            total = 4'(pack_count[e]) + (take[e] ? 4'(result_data[e][34:32]) : 4'd0);
            tail_write = write_issue && write_engine == EBITS'(e) && (word_size[e] != 3'd4 || word_last[e]);
            last  = result_data[e][35];

            if (rst || aborted || drop[e]) begin
                state[e]        <= RING_OFF;
                pack_count[e]   <= '0;
                pack_last[e]    <= 1'b0;
                pack_flush[e]   <= 1'b0;
                word_full[e]    <= 1'b0;
                tail_pending[e] <= 1'b0;
                tail_next[e]    <= 1'b0;
                if (rst) generation[e] <= 1'b0;
                else     generation[e] <= !generation[e];
            end else begin
                case (state[e])
                    RING_OFF: if (permit[e] && !head[e] && result_valid[e] && ring_ready) state[e] <= RING_WRITE;
                    RING_WRITE: if (head[e]) state[e] <= RING_DRAIN;
                    // Once every written word has been read, the packer takes no more beats, a
                    // word it has finished is still written and read, and the engine's output
                    // waits in its FIFO. When the last answer is in, the held bytes go to the lane
                    // and the engine drains directly. A last beat taken in that cycle ends the
                    // page through the ring instead.
                    RING_DRAIN: if (!pack_last[e]) begin
                        if (!unread[e] && !written[e] && !(take[e] && last)) pack_flush[e] <= 1'b1;
                        if (held_settled[e] && (pack_count[e] == 2'd0 || tail_sent[e])) begin
                            state[e]      <= RING_OFF;
                            pack_flush[e] <= 1'b0;
                            pack_count[e] <= '0;
                        end
                    end
                    default: state[e] <= RING_OFF;
                endcase

                // a beat into the packer
                if (take[e] && last) begin
                    pack_last[e]   <= 1'b1;
                    page_status[e] <= result_data[e][39:36];
                end
                if (take[e]) begin
                    pack_bytes[e] <= total >= 4'd4 ? rotated[23:0] : lanes[23:0];
                    pack_count[e] <= total >= 4'd4 ? 2'(total - 4'd4) : last ? 2'd0 : 2'(total);
                end
                if ((take[e] && (total >= 4'd4 || last)) || rest) begin
                    word_full[e] <= 1'b1;
                    word[e]      <= lanes;
                    word_size[e] <= total >= 4'd4 ? 3'd4 : 3'(total);
                    word_last[e] <= rest || (last && total <= 4'd4);
                end
                if (rest) pack_count[e] <= '0;

                // the word leaves for the write port
                if (write_issue && write_engine == EBITS'(e)) begin
                    word_full[e] <= 1'b0;
                    if (word_size[e] != 3'd4 || word_last[e]) begin
                        tail_pending[e] <= 1'b1;
                        tail_next[e]    <= !unread[e];
                        tail_at[e]      <= write_at[e];
                        tail_size[e]    <= word_size[e];
                        tail_last[e]    <= word_last[e];
                    end
                end

                // the tail is the last word written, so it is next once the reads reach its offset,
                // which may be written in this same cycle
                if (read_issue && read_engine == EBITS'(e)) begin
                    if (tail_write) tail_next[e] <= read_after[e] == write_at[e];
                    else            tail_next[e] <= tail_pending[e] && !tail_next[e] && read_after[e] == tail_at[e];
                    if (tail_next[e]) tail_pending[e] <= 1'b0;
                end

                if (answer_here && answer_match[e]) begin
                    if (answer_tail_last) begin
                        state[e]     <= RING_OFF;
                        pack_last[e] <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
