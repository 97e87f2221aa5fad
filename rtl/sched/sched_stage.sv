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
    input  logic [3:0]              lane_half,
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

    typedef enum logic [1:0] {
        RING_OFF, RING_WRITE, RING_DRAIN
    } ring_state_t;

    // Ring geometry: the staging area is cut into one ring per engine, size / ENGINES words each,
    // divided bit by bit after the scan handshake. A ring still in use by a page of the previous
    // scan keeps its geometry until every ring is idle.
    logic [18:0] ring_words, dividend;
    logic [4:0]  divide_step;
    logic [2:0]  remainder_bits;
    logic [18:0] ring_base [ENGINES];
    logic [18:0] ring_end [ENGINES];
    logic [EBITS-1:0] base_index;
    logic        base_busy, ring_ready, geometry_pending;
    logic [18:0] area_base, area_size;

    always_ff @(posedge clk) begin
        logic [3:0] partial;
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
                ring_words     <= {ring_words[17:0], 1'b1};
            end else begin
                remainder_bits <= partial[2:0];
                ring_words     <= {ring_words[17:0], 1'b0};
            end
            if (divide_step == 5'd1) base_busy <= 1'b1;
        end else if (base_busy) begin
            ring_end[base_index] <= ring_base[base_index] + ring_words;
            if (base_index == EBITS'(ENGINES - 1)) begin
                base_busy  <= 1'b0;
                ring_ready <= STAGING && ring_words >= 19'd4;
            end else begin
                ring_base[base_index + 1'b1] <= ring_base[base_index] + ring_words;
                base_index <= base_index + 1'b1;
            end
        end
    end

    // per engine ring pointers, absolute word addresses: written, read and answered
    ring_state_t      state [ENGINES];
    logic [18:0]      write_at [ENGINES];
    logic [18:0]      read_at [ENGINES];
    logic [18:0]      answer_at [ENGINES];
    logic [ENGINES-1:0] ring_full, generation, unread, caught_up;

    // packers: up to three bytes wait for the rest of their word
    logic [23:0]      pack_bytes [ENGINES];
    logic [1:0]       pack_count [ENGINES];
    logic [ENGINES-1:0] pack_last, pack_flush, word_full, word_last, tail_pending;
    logic [31:0]      word [ENGINES];
    logic [2:0]       word_size [ENGINES];
    logic [2:0]       tail_size [ENGINES];
    logic [ENGINES-1:0] tail_last;
    logic [3:0]       page_status [ENGINES];

    // shared ports
    logic [EBITS-1:0] write_engine, read_engine;
    logic             write_pick, read_pick, write_free, read_free, write_moves, read_moves;
    logic [ENGINES-1:0] write_candidate, read_candidate;
    logic [18:0]      write_next, write_after, read_next;
    logic             write_wrap, write_wrap_after, read_wrap;

    // answer owners, in request order
    logic [EBITS-1:0] owner_engine [16];
    logic [15:0]      owner_generation;
    logic [2:0]       owner_size [16];
    logic [15:0]      owner_last;
    logic [3:0]       owner_head, owner_tail;
    logic [3:0][3:0]  column_reads;
    logic [EBITS-1:0] answer_engine;
    logic             answer_valid_here, answer_keep;
    logic [ENGINES-1:0] in_flight_write;

    always_comb begin
        for (int e = 0; e < ENGINES; e++) begin
            unread[e]    = read_at[e] != write_at[e];
            caught_up[e] = !unread[e] && answer_at[e] == read_at[e] && !word_full[e] && !in_flight_write[e];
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

    // write port: lowest engine with a word, whose ring has room
    always_comb begin
        write_pick   = 1'b0;
        write_engine = '0;
        for (int e = ENGINES - 1; e >= 0; e--) begin
            write_candidate[e] = word_full[e] && !ring_full[e] && !in_flight_write[e] && !drop[e];
            if (write_candidate[e]) begin
                write_pick   = 1'b1;
                write_engine = EBITS'(e);
            end
        end
        write_free       = !stage_wr_valid || stage_wr_ready;
        write_moves      = write_pick && write_free;
        write_wrap       = write_at[write_engine] + 19'd1 == ring_end[write_engine];
        write_next       = write_wrap ? ring_base[write_engine] : write_at[write_engine] + 19'd1;
        write_wrap_after = write_next + 19'd1 == ring_end[write_engine];
        write_after      = write_wrap_after ? ring_base[write_engine] : write_next + 19'd1;
    end

    // read port: lowest draining engine with an unread word, while its lane has room for every
    // answer in flight (fewer than 8 beats held and fewer than 8 answers due)
    always_comb begin
        read_pick   = 1'b0;
        read_engine = '0;
        for (int e = ENGINES - 1; e >= 0; e--) begin
            read_candidate[e] = state[e] == RING_DRAIN && unread[e] && !in_flight_write[e] && open[e]
                                && !lane_half[column[e]] && !column_reads[column[e]][3] && !drop[e];
            if (read_candidate[e]) begin
                read_pick   = 1'b1;
                read_engine = EBITS'(e);
            end
        end
        read_free  = !stage_rd_valid || stage_rd_ready;
        read_moves = read_pick && read_free && owner_tail + 4'd1 != owner_head;
        read_wrap  = read_at[read_engine] + 19'd1 == ring_end[read_engine];
        read_next  = read_wrap ? ring_base[read_engine] : read_at[read_engine] + 19'd1;
    end

    // answers
    assign answer_engine     = owner_engine[owner_head];
    assign stage_ans_ready   = 1'b1;
    assign answer_valid_here = stage_ans_valid && owner_head != owner_tail;
    assign answer_keep       = answer_valid_here && owner_generation[owner_head] == generation[answer_engine]
                               && !drop[answer_engine];

    always_comb begin
        answer_push   = '0;
        answer_done   = '0;
        answer_data   = stage_ans_data;
        answer_bytes  = owner_size[owner_head];
        answer_last   = owner_last[owner_head];
        answer_status = page_status[answer_engine];
        fail          = '0;
        for (int c = 0; c < 4; c++) fail_code[c] = ST_RESET;
        if (answer_keep && !stage_ans_error) begin
            answer_push[column[answer_engine]] = 1'b1;
            answer_done[answer_engine]        = owner_last[owner_head];
        end
        if (answer_keep && stage_ans_error) begin
            fail[column[answer_engine]]      = 1'b1;
            fail_code[column[answer_engine]] = ST_PARITY;
        end
        if (stage_abort) begin
            for (int e = 0; e < ENGINES; e++) if (staging[e]) fail[column[e]] = 1'b1;
        end
    end

    // ports
    always_ff @(posedge clk) begin
        if (rst || stage_abort) begin
            stage_wr_valid  <= 1'b0;
            stage_rd_valid  <= 1'b0;
            in_flight_write <= '0;
        end else begin
            if (stage_wr_valid && stage_wr_ready) begin
                stage_wr_valid  <= 1'b0;
                in_flight_write <= '0;
            end
            if (write_moves) begin
                stage_wr_valid                <= 1'b1;
                in_flight_write               <= '0;
                in_flight_write[write_engine] <= 1'b1;
            end
            if (stage_rd_valid && stage_rd_ready) stage_rd_valid <= 1'b0;
            if (read_moves) stage_rd_valid <= 1'b1;
        end
        if (write_moves) begin
            stage_wr_addr <= write_at[write_engine];
            stage_wr_data <= word[write_engine];
        end
        if (read_moves) stage_rd_addr <= read_at[read_engine];
    end

    // owner queue and answers outstanding per lane
    always_ff @(posedge clk) begin
        if (read_moves) begin
            owner_engine[owner_tail]     <= read_engine;
            owner_generation[owner_tail] <= generation[read_engine];
            owner_size[owner_tail]       <= tail_pending[read_engine] && read_next == write_at[read_engine]
                                            ? tail_size[read_engine] : 3'd4;
            owner_last[owner_tail]       <= tail_pending[read_engine] && read_next == write_at[read_engine]
                                            && tail_last[read_engine];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || stage_abort) begin
            owner_head   <= '0;
            owner_tail   <= '0;
            column_reads <= '0;
        end else begin
            if (read_moves) owner_tail <= owner_tail + 4'd1;
            if (answer_valid_here) owner_head <= owner_head + 4'd1;
            for (int c = 0; c < 4; c++) begin
                logic up, down;
                up   = read_moves && column[read_engine] == 2'(c);
                down = answer_valid_here && column[answer_engine] == 2'(c);
                if (up && !down) column_reads[c] <= column_reads[c] + 4'd1;
                if (down && !up) column_reads[c] <= column_reads[c] - 4'd1;
            end
        end
    end

    // rings and packers
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENGINES; e++) begin
            logic [55:0] merged;
            logic [31:0] data_mask;
            logic [23:0] keep_mask;
            logic [3:0]  total;
            logic [2:0]  count;
            logic        last, reset_ring;

            reset_ring = rst || stage_abort || drop[e];
            count  = result_data[e][34:32];
            last   = result_data[e][35];
            // bytes above each count are not defined, so both sides are masked before the merge
            data_mask = ~(32'hFFFF_FFFF << (8 * count));
            keep_mask = ~(24'hFF_FFFF << (8 * pack_count[e]));
            merged    = 56'(result_data[e][31:0] & data_mask) << (8 * pack_count[e]) | 56'(pack_bytes[e] & keep_mask);
            total  = 4'(pack_count[e]) + 4'(count);

            if (reset_ring) begin
                state[e]        <= RING_OFF;
                write_at[e]     <= ring_base[e];
                read_at[e]      <= ring_base[e];
                answer_at[e]    <= ring_base[e];
                ring_full[e]    <= 1'b0;
                pack_count[e]   <= '0;
                pack_last[e]    <= 1'b0;
                pack_flush[e]   <= 1'b0;
                word_full[e]    <= 1'b0;
                tail_pending[e] <= 1'b0;
                if (rst || stage_abort || drop[e]) generation[e] <= rst ? 1'b0 : !generation[e];
            end else begin
                // an idle ring is empty and follows the bases of the current scan
                if (state[e] == RING_OFF) begin
                    write_at[e]  <= ring_base[e];
                    read_at[e]   <= ring_base[e];
                    answer_at[e] <= ring_base[e];
                    ring_full[e] <= 1'b0;
                end

                case (state[e])
                    RING_OFF: if (permit[e] && !head[e] && result_valid[e] && ring_ready) state[e] <= RING_WRITE;
                    RING_WRITE: if (head[e]) state[e] <= RING_DRAIN;
                    // once the reads have caught up, what the packer holds goes out as a short
                    // word, and after its answer the engine drains directly
                    RING_DRAIN: if (caught_up[e] && !tail_pending[e]) begin
                        if (pack_count[e] != 2'd0 && !pack_flush[e]) begin
                            pack_flush[e] <= 1'b1;
                        end else if (pack_count[e] == 2'd0 && !pack_last[e] && !take[e]) begin
                            state[e]      <= RING_OFF;
                            pack_flush[e] <= 1'b0;
                        end
                    end
                    default: state[e] <= RING_OFF;
                endcase

                // a beat into the packer
                if (take[e]) begin
                    if (last) begin
                        pack_last[e]   <= 1'b1;
                        page_status[e] <= result_data[e][39:36];
                    end
                    if (total >= 4'd4) begin
                        word_full[e]  <= 1'b1;
                        word[e]       <= merged[31:0];
                        word_size[e]  <= 3'd4;
                        word_last[e]  <= last && total == 4'd4;
                        pack_bytes[e] <= merged[55:32];
                        pack_count[e] <= 2'(total - 4'd4);
                    end else begin
                        pack_bytes[e] <= merged[23:0];
                        pack_count[e] <= 2'(total);
                        if (last) begin
                            word_full[e] <= 1'b1;
                            word[e]      <= {8'd0, merged[23:0]};
                            word_size[e] <= 3'(total);
                            word_last[e] <= 1'b1;
                            pack_count[e] <= '0;
                        end
                    end
                end else if (!word_full[e] && pack_count[e] != 2'd0 && (pack_last[e] || pack_flush[e])) begin
                    // the rest after a last beat, or a flush
                    word_full[e]  <= 1'b1;
                    word[e]       <= {8'd0, pack_bytes[e]};
                    word_size[e]  <= {1'b0, pack_count[e]};
                    word_last[e]  <= pack_last[e];
                    pack_count[e] <= '0;
                end

                // the word goes to the write port
                if (write_moves && write_engine == EBITS'(e)) begin
                    word_full[e] <= 1'b0;
                    write_at[e]  <= write_next;
                    ring_full[e] <= write_after == answer_at[e];
                    if (word_size[e] != 3'd4 || word_last[e]) begin
                        tail_pending[e] <= 1'b1;
                        tail_size[e]    <= word_size[e];
                        tail_last[e]    <= word_last[e];
                    end
                end

                if (read_moves && read_engine == EBITS'(e)) begin
                    read_at[e] <= read_next;
                    if (tail_pending[e] && read_next == write_at[e]) tail_pending[e] <= 1'b0;
                end

                if (answer_valid_here && answer_engine == EBITS'(e) && owner_generation[owner_head] == generation[e]) begin
                    answer_at[e]  <= answer_at[e] + 19'd1 == ring_end[e] ? ring_base[e] : answer_at[e] + 19'd1;
                    ring_full[e]  <= 1'b0;
                    if (owner_last[owner_head]) begin
                        state[e]     <= RING_OFF;
                        pack_last[e] <= 1'b0;
                    end else if (owner_size[owner_head] != 3'd4) begin
                        pack_flush[e] <= 1'b0;
                        state[e]      <= RING_OFF;
                    end
                end
            end
        end
    end

endmodule
