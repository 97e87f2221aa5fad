`timescale 1ps / 1ps

module sched_tb;
    import sambar_pkg::*;

    localparam int ENGINES    = 6;
    localparam int MAX_FRAMES = 4096;

    logic clk = 1'b0, inf_clk = 1'b0;
    logic rst, card_rst = 1'b1, dec_pulse = 1'b0, tail_pulse = 1'b0, inf_rst, inf_start = 1'b1, inf_pulse = 1'b0;

    // the card reset takes the dec domain with it, and a dec reset alone leaves it low
    assign rst = card_rst || dec_pulse || tail_pulse;

    assign inf_rst = inf_start || inf_pulse;

    // the inf hold reaches the dec side through two flops, as at the top level
    logic inf_meta = 1'b1, inf_peer_rst = 1'b1, link_down = 1'b0;

    always @(posedge clk) begin
        inf_meta     <= inf_rst;
        inf_peer_rst <= inf_meta;
    end

    always #5556 clk = !clk;
    always #6667 inf_clk = !inf_clk;

    logic [NUM_RX_VCS-1:0][4:0]  rxb_slots;
    logic [NUM_RX_VCS-1:0][24:0] rxb_head;
    logic         rxb_rd_valid, rxb_free_valid;
    logic [3:0]   rxb_rd_vc, rxb_rd_row, rxb_skip, rxb_free_vc;
    logic [127:0] rxb_rd_data;

    logic             scan_valid, scan_ready;
    scan_t            scan;
    predicate_t [3:0] scan_predicate;
    logic             reg_valid, reg_ready, reg_first, reg_last;
    logic [63:0]      reg_data;

    logic [3:0]        pg_valid, pg_ready, pg_first, pg_last;
    descriptor_t [3:0] pg_desc;
    logic [3:0][127:0] pg_data;
    logic [3:0][4:0]   pg_bytes;
    logic [3:0][3:0]   pg_status;

    logic [ENGINES-1:0]       in_valid, in_ready, in_last, out_valid, out_ready, out_last;
    logic [ENGINES-1:0][31:0] in_data, out_data, out_crc, out_size;
    logic [ENGINES-1:0][2:0]  in_bytes, out_bytes;
    logic [ENGINES-1:0][3:0]  out_status;

    logic        stage_wr_valid, stage_wr_ready, stage_rd_valid, stage_rd_ready;
    logic        stage_ans_valid, stage_ans_ready, stage_ans_error, stage_abort;
    logic [18:0] stage_wr_addr, stage_rd_addr;
    logic [31:0] stage_wr_data, stage_ans_data;

    page_scheduler #(.ENGINES(ENGINES)) dut (.*);

    // knobs
    int    inf_reset_at = -1, inf_reset_cycles = 0, link_down_at = -1, outage = 40, lose = 0;
    int    stage_pct = 100, stage_abort_at = -1, parity_at = -1, literal = 0, expand = 1, grand = 0;
    int    ready_pct = 100, arrive_pct = 100, engine_pct = 100, couple = 0, timeout = 200000;
    int    hold_mask = 0, hold_from = 0, hold_until = 0, hold2_mask = 0, hold2_from = 0, hold2_until = 0;
    int    control_pct = -1, dec_reset_at = -1, reset_tail = 0;
    int    total [4];
    int    fd, cycle = 0, errors = 0;
    string frames_path, log_path;

    // receive buffer model. With +lose=1 the frames that arrive while the link is down are lost,
    // and a gap marker takes the first slot of each vc that lost any once the link is back, as the
    // first idle or data frame after the recovery brings it. The last 17 frames of frame_mem are
    // markers that count 0 to 16 lost frames, and the count matters on vc 0 only.
    localparam int MARKER = MAX_FRAMES - 17;

    logic [127:0] frame_mem [MAX_FRAMES * 17];
    int vc_list [NUM_RX_VCS][MAX_FRAMES];
    int vc_arrived [NUM_RX_VCS][MAX_FRAMES];
    int vc_total [NUM_RX_VCS];
    int vc_next [NUM_RX_VCS];
    int vc_count [NUM_RX_VCS];
    int vc_visible [NUM_RX_VCS];
    int vc_head [NUM_RX_VCS];
    int vc_lost [NUM_RX_VCS];
    int frame_count = 0, frames_lost = 0;
    logic [127:0] read_stage;
    logic [NUM_RX_VCS-1:0][24:0] head_word;

    function automatic int capacity(int vc);
        return vc == 0 ? 16 : 6;
    endfunction

    // frames that a vc 0 frame stands for, more than one for a marker
    function automatic int frames_in(int frame);
        return frame_mem[frame * 17][4] ? int'(frame_mem[frame * 17][33:29]) : 1;
    endfunction

    // A marker's word holds its count in bits 22:18 and, when an idle frame wrote it, the flag in
    // bit 23 and that frame's last scan id in bits 15:0.
    function automatic logic [24:0] header_of(int frame);
        logic [127:0] h;
        h = frame_mem[frame * 17];
        return h[4] ? {1'b1, h[34], h[33:29], 2'b00, h[28:13]} : {1'b0, h[10:5], h[11], h[12], h[28:13]};
    endfunction

    always @(posedge clk) begin
        if (!rst) begin
            cycle <= cycle + 1;
            if (rxb_rd_valid) begin
                int f, offset;
                offset = rxb_rd_vc == 0 ? int'(rxb_skip) : 0;
                if (vc_visible[rxb_rd_vc] <= offset) begin
                    $display("ERROR read of empty vc %0d", rxb_rd_vc);
                    errors++;
                end else begin
                    f = vc_arrived[rxb_rd_vc][vc_head[rxb_rd_vc] + offset];
                    if (frame_mem[f * 17][4]) begin
                        $display("ERROR read of a gap marker on vc %0d", rxb_rd_vc);
                        errors++;
                    end
                    read_stage <= frame_mem[f * 17 + 1 + int'(rxb_rd_row)];
                end
            end
            rxb_rd_data <= read_stage;
            for (int v = 0; v < NUM_RX_VCS; v++) begin
                int visible, head;
                visible = vc_visible[v];
                head    = vc_head[v];
                if (rxb_free_valid && int'(rxb_free_vc) == v) begin
                    if (visible == 0) begin
                        $display("ERROR release of empty vc %0d", v);
                        errors++;
                    end else begin
                        head++;
                        visible--;
                    end
                end
                // Frames of the vcs in hold_mask from their frame hold_from on arrive from cycle
                // hold_until on, and a second hold works the same way. The bridge sends no more
                // vc 0 frames into an outage than its credits allow, so the marker counts 16 at most.
                if (lose != 0 && !link_down && vc_lost[v] != 0 && visible < capacity(v)) begin
                    vc_arrived[v][vc_count[v]] = MARKER + (v == 0 ? vc_lost[v] : 0);
                    vc_count[v]++;
                    vc_lost[v] = 0;
                    visible++;
                end else if (vc_next[v] < vc_total[v] && visible < capacity(v)
                             && !(hold_mask >> v & 1 && vc_next[v] >= hold_from && cycle < hold_until)
                             && !(hold2_mask >> v & 1 && vc_next[v] >= hold2_from && cycle < hold2_until)
                             && !(v == 0 && lose != 0 && link_down
                                  && visible + vc_lost[v] + frames_in(vc_list[v][vc_next[v]]) > capacity(v))
                             && $urandom_range(99) < (v == 0 && control_pct >= 0 ? control_pct : arrive_pct)) begin
                    if (lose != 0 && link_down) begin
                        vc_lost[v] += v == 0 ? frames_in(vc_list[v][vc_next[v]]) : 1;
                        frames_lost++;
                    end else begin
                        vc_arrived[v][vc_count[v]] = vc_list[v][vc_next[v]];
                        vc_count[v]++;
                        visible++;
                    end
                    vc_next[v] <= vc_next[v] + 1;
                end
                vc_visible[v] <= visible;
                vc_head[v]    <= head;
                rxb_slots[v]  <= 5'(visible);
                head_word[v]  <= visible > 0 ? header_of(vc_arrived[v][head]) : '0;
            end
        end else begin
            rxb_slots <= '0;
            head_word <= '0;
        end
    end

    // VC 0 is shown rxb_skip slots after its head
    always_comb begin
        rxb_head    = head_word;
        rxb_head[0] = vc_visible[0] > int'(rxb_skip) ? header_of(vc_arrived[0][vc_head[0] + int'(rxb_skip)]) : '0;
    end

`ifdef REAL_ENGINE
    for (genvar e = 0; e < ENGINES; e++) begin : engine_model
        inflate_engine engine (
            .clk(inf_clk), .rst(inf_rst),
            .in_valid(in_valid[e]), .in_ready(in_ready[e]), .in_data(in_data[e]),
            .in_bytes(in_bytes[e]), .in_last(in_last[e]),
            .out_valid(out_valid[e]), .out_ready(out_ready[e]), .out_data(out_data[e]),
            .out_bytes(out_bytes[e]), .out_last(out_last[e]), .out_status(out_status[e]),
            .out_crc(out_crc[e]), .out_size(out_size[e])
        );
    end
`else
    // engine models: the identity transform with its own crc and size
    for (genvar e = 0; e < ENGINES; e++) begin : engine_model
        byte unsigned held [$];
        int           ends [$];
        int           taken, given, page_size;
        logic [31:0]  crc;

        always @(negedge inf_clk) in_ready[e] <= !inf_rst && $urandom_range(99) < engine_pct;

        always @(posedge inf_clk) begin
            if (inf_rst) begin
                held.delete();
                ends.delete();
                taken        = 0;
                given        = 0;
                page_size    = 0;
                crc          = 32'hFFFF_FFFF;
                out_valid[e] <= 1'b0;
            end else begin
                if (in_valid[e] && in_ready[e]) begin
                    for (int b = 0; b < int'(in_bytes[e]); b++)
                        repeat (expand) held.push_back(in_data[e][8 * b +: 8]);
                    taken += int'(in_bytes[e]) * expand;
                    if (in_last[e]) ends.push_back(taken);
                end
                if (out_valid[e] && out_ready[e]) out_valid[e] <= 1'b0;
                if ((!out_valid[e] || out_ready[e]) && $urandom_range(99) < engine_pct) begin
                    int count;
                    logic last;
                    logic [31:0] word;
                    count = ends.size() > 0 ? ends[0] - given : held.size();
                    if (count > held.size()) count = held.size();
                    if (count > 4) count = int'($urandom_range(4, 1));
                    if (literal != 0 && count > 1) count = 1;
                    last = ends.size() > 0 && ends[0] == given + count;
                    if (count > 0 || last) begin
                        word = '0;
                        for (int b = 0; b < count; b++) begin
                            word[8 * b +: 8] = held.pop_front();
                            crc = crc32_byte(crc, word[8 * b +: 8]);
                        end
                        given     += count;
                        page_size += count;
                        out_valid[e]  <= 1'b1;
                        out_data[e]   <= word;
                        out_bytes[e]  <= 3'(count);
                        out_last[e]   <= last;
                        out_status[e] <= ST_GOOD;
                        out_crc[e]    <= ~crc;
                        out_size[e]   <= 32'(page_size);
                        if (last) begin
                            void'(ends.pop_front());
                            crc       = 32'hFFFF_FFFF;
                            page_size = 0;
                        end
                    end
                end
            end
        end
    end

    // inf domain reset alone, in mid-traffic
    always @(posedge inf_clk) begin
        if (inf_reset_at >= 0 && cycle >= inf_reset_at && inf_reset_cycles < 8) begin
            inf_pulse <= 1'b1;
            inf_reset_cycles <= inf_reset_cycles + 1;
        end else begin
            inf_pulse <= 1'b0;
        end
    end

`endif

    // dec reset alone for 8 cycles, between row groups
    int dec_reset_cycles = 0;

    always @(posedge clk) begin
        dec_pulse <= dec_reset_at >= 0 && cycle >= dec_reset_at && dec_reset_cycles < 8;
        if (dec_pulse) dec_reset_cycles <= dec_reset_cycles + 1;
    end

    // the dec reset of the card reset, held reset_tail cycles longer
    int tail_left = 0, tail_cycles = 0;

    always @(posedge clk) begin
        tail_left  <= card_rst ? reset_tail : tail_left > 0 ? tail_left - 1 : 0;
        tail_pulse <= reset_tail > 0 && (card_rst || tail_left > 1);
        if (rst && !card_rst && !dec_pulse) tail_cycles <= tail_cycles + 1;
    end

    // link down for a while, in mid-traffic
    always @(posedge clk) link_down <= link_down_at >= 0 && cycle >= link_down_at && cycle < link_down_at + outage;

    // staging ports of the SRAM unit: writes take effect when accepted, reads are answered in
    // order after 3 to 12 cycles with the data of every write accepted before them
    logic [31:0] staged_word [1 << 19];
    bit          staged_known [1 << 19];
    logic [31:0] answer_queue [$];
    int          answer_due [$];
    int          answers = 0, stage_writes = 0, stage_reads = 0;
    logic [18:0] area_base = '0, area_size = '0, last_base = '0, last_size = '0;

    always @(negedge clk) begin
        stage_wr_ready  <= !rst && $urandom_range(99) < stage_pct;
        stage_rd_ready  <= !rst && $urandom_range(99) < stage_pct;
    end

    // the staging abort comes a set number of cycles after the first staged write
    int first_write = -1;

    always @(posedge clk) begin
        logic abort_now;
        abort_now = stage_abort_at >= 0 && first_write >= 0 && cycle == first_write + stage_abort_at;
        stage_abort <= abort_now;
        if (!rst && scan_valid && scan_ready) begin
            area_base <= scan.staging_base;
            area_size <= scan.staging_size;
            last_base <= area_base;
            last_size <= area_size;
        end
        if (rst) begin
            stage_ans_valid <= 1'b0;
        end else begin
            if (stage_wr_valid && stage_wr_ready) begin
                if (first_write < 0) first_write = cycle;
                // pages of the previous scan may still use its area
                if (19'(stage_wr_addr - area_base) >= area_size && 19'(stage_wr_addr - last_base) >= last_size) begin
                    $display("ERROR staging write at %05x outside the area %05x + %05x", stage_wr_addr, area_base, area_size);
                    errors++;
                end
                staged_word[stage_wr_addr]  = stage_wr_data;
                staged_known[stage_wr_addr] = 1'b1;
                stage_writes++;
            end
            if (stage_ans_valid && stage_ans_ready) begin
                void'(answer_queue.pop_front());
                void'(answer_due.pop_front());
                answers++;
            end
            if (stage_rd_valid && stage_rd_ready) begin
                int due;
                if (!staged_known[stage_rd_addr]) begin
                    $display("ERROR staging read at %05x before any write", stage_rd_addr);
                    errors++;
                end
                due = cycle + int'($urandom_range(12, 3));
                if (answer_due.size() > 0 && answer_due[answer_due.size() - 1] > due) due = answer_due[answer_due.size() - 1];
                answer_queue.push_back(staged_word[stage_rd_addr]);
                answer_due.push_back(due);
                stage_reads++;
            end
            if (abort_now) begin
                answer_queue.delete();
                answer_due.delete();
            end
            stage_ans_valid <= 1'b0;
            stage_ans_error <= 1'b0;
            if (answer_queue.size() > 0 && answer_due[0] <= cycle) begin
                stage_ans_valid <= 1'b1;
                stage_ans_data  <= answer_queue[0];
                stage_ans_error <= answers == parity_at;
            end
        end
    end

    // lane sinks
    int          lane_bytes [4];
    int          page_len [4];
    logic [31:0] page_crc [4];
    logic        in_page [4];
    descriptor_t page_desc [4];
    int          first_cycle [4], last_cycle [4];

    function automatic logic lane_may_take(int c);
        if (couple == 0) return 1'b1;
        for (int k = 0; k < 4; k++) begin
            if (k != c && lane_bytes[k] < total[k] && lane_bytes[c] >= lane_bytes[k] + couple) return 1'b0;
        end
        return 1'b1;
    endfunction

    always @(negedge clk) begin
        for (int c = 0; c < 4; c++) pg_ready[c] <= !rst && $urandom_range(99) < ready_pct && lane_may_take(c);
    end

    always @(posedge clk) begin
        if (rst) begin
            for (int c = 0; c < 4; c++) begin
                in_page[c]     <= 1'b0;
                lane_bytes[c]  <= 0;
                first_cycle[c] <= -1;
            end
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (pg_valid[c] && pg_ready[c]) begin
                    logic [31:0] crc;
                    int len;
                    crc = in_page[c] ? page_crc[c] : 32'hFFFF_FFFF;
                    len = in_page[c] ? page_len[c] : 0;
                    if (pg_first[c] == in_page[c]) begin
                        $display("ERROR lane %0d first flag %0d inside page %0d", c, pg_first[c], in_page[c]);
                        errors++;
                    end
                    if (in_page[c] && pg_desc[c] != page_desc[c]) begin
                        $display("ERROR lane %0d descriptor changed inside a page", c);
                        errors++;
                    end
                    if (pg_bytes[c] > 5'd16) begin
                        $display("ERROR lane %0d bytes %0d", c, pg_bytes[c]);
                        errors++;
                    end
                    for (int b = 0; b < int'(pg_bytes[c]); b++) crc = crc32_byte(crc, pg_data[c][8 * b +: 8]);
                    len += int'(pg_bytes[c]);
                    if (first_cycle[c] < 0 && pg_bytes[c] != 0) first_cycle[c] <= cycle;
                    if (pg_bytes[c] != 0) last_cycle[c] <= cycle;
                    lane_bytes[c] <= lane_bytes[c] + int'(pg_bytes[c]);
                    page_desc[c] <= pg_desc[c];
                    if (pg_last[c]) begin
                        $fdisplay(fd, "PAGE %0d %0d %0d %0d %0d %0d %0d %08x", c, pg_desc[c].kind, pg_desc[c].page_index,
                                  pg_desc[c].row_group, pg_status[c], pg_desc[c].last_page, len, ~crc);
                        in_page[c] <= 1'b0;
                    end else begin
                        in_page[c]  <= 1'b1;
                        page_len[c] <= len;
                        page_crc[c] <= crc;
                    end
                end
            end
        end
    end

    // scan and register requests. As with the lanes, a scan is taken only after every active
    // column has ended the previous row group with its last page or a chunk abort.
    // The sinks take pages of any row group, so a group may end before its scan is taken.
    bit         group_ended [4][int];
    logic [3:0] open_active = '0;
    int         open_group = -1;

    always @(posedge clk) begin
        if (!rst && scan_valid && scan_ready) begin
            open_active <= scan.active_mask;
            open_group  <= int'(scan.row_group);
        end
        if (!rst)
            for (int c = 0; c < 4; c++)
                if (pg_valid[c] && pg_ready[c] && pg_last[c] && (pg_desc[c].last_page || pg_desc[c].kind == 4'd15))
                    group_ended[c][int'(pg_desc[c].row_group)] = 1'b1;
    end

    function automatic logic previous_ended();
        if (open_group < 0) return 1'b1;
        for (int c = 0; c < 4; c++)
            if (open_active[c] && !group_ended[c].exists(open_group)) return 1'b0;
        return 1'b1;
    endfunction

    always @(negedge clk) begin
        scan_ready <= !rst && previous_ended() && $urandom_range(99) < 50;
        reg_ready  <= !rst && $urandom_range(99) < 50;
    end

    always @(posedge clk) begin
        if (!rst && scan_valid && scan_ready) begin
            $fdisplay(fd, "SCAN %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", scan.row_group, scan.row_count,
                      scan.active_mask, scan.output_mask, scan.values_mode, scan.value_width, scan.truth_table,
                      scan.dict_base[3], scan.staging_base, scan.staging_size);
            for (int c = 0; c < 4; c++)
                $fdisplay(fd, "PRED %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", c, scan_predicate[c].lower,
                          scan_predicate[c].upper, scan_predicate[c].signed_compare,
                          scan_predicate[c].lower_enable, scan_predicate[c].upper_enable,
                          scan_predicate[c].set_enable, scan_predicate[c].set_size,
                          scan_predicate[c].set0, scan_predicate[c].set7);
        end
        if (!rst && reg_valid && reg_ready)
            $fdisplay(fd, "REG %0d %0d %016x", reg_first, reg_last, reg_data);
    end

    // look-ahead pages never hold more engines than the active columns leave over
    always @(posedge clk) begin
        if (!rst) begin
            int look_ahead, columns;
            look_ahead = 0;
            columns    = 0;
            for (int i = 0; i < 8; i++) begin
                if (dut.core.page_has_engine[i]
                    && !(dut.core.head_valid[i / 2] && dut.core.head_parity[i / 2] == 1'(i % 2)))
                    look_ahead++;
            end
            for (int c = 0; c < 4; c++) columns += int'(dut.core.active[c]);
            if (look_ahead > ENGINES - columns) begin
                $display("ERROR %0d look-ahead engines with %0d active columns", look_ahead, columns);
                errors++;
            end
        end
    end

    // feed beats never meet a full input fifo
    always @(posedge clk) begin
        if (!rst) begin
            for (int e = 0; e < ENGINES; e++) begin
                if (dut.feed_valid[e] && !dut.feed_ready[e] && !dut.dec_side_rst) begin
                    $display("ERROR feed %0d stalled", e);
                    errors++;
                end
            end
        end
    end

    // the read stop of a lane fifo leaves room for every row in flight
    always @(posedge clk) begin
        if (!rst) begin
            for (int i = 0; i < 8; i++) begin
                if (dut.core.lane_row[i] && dut.core.page_full[i / 2]) begin
                    $display("ERROR lane %0d row met a full fifo", i / 2);
                    errors++;
                end
                if (i < 4 && dut.core.answer_push[i] && dut.core.page_full[i]) begin
                    $display("ERROR lane %0d staged word met a full fifo", i);
                    errors++;
                end
            end
        end
    end

    // A chunk abort that starts in the cycle in which a vc of its column, in VC_BODY, raises a
    // release, which then waits a cycle in free_held. The cases that need this alignment check
    // its count.
    localparam logic [3:0] VC_BODY = 4'd7;

    logic [7:0] release_raised = '0;
    int         aligned = 0;

    always @(posedge clk) begin
        if (!rst) begin
            for (int i = 0; i < 8; i++) begin
                if (release_raised[i] && dut.core.free_held[i + 1]) aligned++;
                release_raised[i] <= dut.core.abort_start[i / 2] && dut.core.vc_state[i] == VC_BODY
                                     && dut.core.free_request[i + 1] && !dut.core.free_held[i + 1];
            end
        end
    end

    // aggregate rate between a fifth and four fifths of every lane byte
    int window_start = -1, window_end = -1, window_low = 0, window_high = 0;

    always @(posedge clk) begin
        if (!rst && grand > 0) begin
            int sum;
            sum = lane_bytes[0] + lane_bytes[1] + lane_bytes[2] + lane_bytes[3];
            if (window_start < 0 && sum >= grand / 5) begin
                window_start = cycle;
                window_low   = sum;
            end
            if (window_end < 0 && sum >= grand * 4 / 5) begin
                window_end  = cycle;
                window_high = sum;
            end
        end
    end

    // longest stop of every lane, between a fifth and four fifths of the bytes
    int quiet = 0, quiet_longest = 0;

    always @(posedge clk) begin
        if (!rst) begin
            logic moved;
            moved = 1'b0;
            for (int c = 0; c < 4; c++) if (pg_valid[c] && pg_ready[c] && pg_bytes[c] != 0) moved = 1'b1;
            if (moved) begin
                if (quiet > quiet_longest) quiet_longest = quiet;
                quiet = 0;
            end else if (window_start >= 0 && window_end < 0) begin
                quiet++;
            end
        end
    end

    // A head page's finished word is passed over by at most 8 staged writes of other rings while
    // its ring has room: the word written before it, the one already picked, three other head
    // pages and one look-ahead word, with a margin for the cycle in which the page becomes the head.
    int head_passed [ENGINES];

    always @(posedge clk) begin
        if (!rst) begin
            for (int e = 0; e < ENGINES; e++) begin
                if (dut.core.stage.staging[e] && dut.core.stage.head[e] && dut.core.stage.word_full[e]
                    && !dut.core.stage.ring_full[e] && !dut.core.stage.drop[e]) begin
                    if (stage_wr_valid && stage_wr_ready) head_passed[e]++;
                    if (head_passed[e] == 9) begin
                        $display("ERROR head page of engine %0d waits behind 9 staged writes", e);
                        errors++;
                    end
                end else begin
                    head_passed[e] = 0;
                end
            end
        end
    end

    // longest wait of a later frame from its check request to its check
    int check_since [8], check_wait = 0;

    always @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 8; i++) check_since[i] = -1;
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (dut.core.check_take[i] && check_since[i] >= 0) begin
                    if (cycle - check_since[i] > check_wait) check_wait = cycle - check_since[i];
                    check_since[i] = -1;
                end else if (dut.core.check_request[i] && check_since[i] < 0) begin
                    check_since[i] = cycle;
                end
                if (!dut.core.check_request[i] && !dut.core.check_take[i]) check_since[i] = -1;
            end
        end
    end

    // the lane fifo's block ram is built without a read-write bypass
    for (genvar c = 0; c < 4; c++) begin : fifo_check
        always @(posedge clk) begin
            if (!rst && dut.core.lane_fifo[c].fifo.stage_valid && dut.core.lane_fifo[c].fifo.take
                && dut.core.lane_fifo[c].fifo.write_pointer == dut.core.lane_fifo[c].fifo.read_pointer) begin
                $display("ERROR lane %0d fifo reads the entry it writes", c);
                errors++;
            end
        end
    end

    function automatic logic all_released();
        for (int v = 0; v < NUM_RX_VCS; v++) begin
            if (vc_next[v] != vc_total[v] || vc_head[v] != vc_count[v] || vc_lost[v] != 0) return 1'b0;
        end
        return 1'b1;
    endfunction

    initial begin
        int done;
        if (!$value$plusargs("frames=%s", frames_path)) $fatal(1, "no +frames");
        if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log");
        void'($value$plusargs("ready=%d", ready_pct));
        void'($value$plusargs("arrive=%d", arrive_pct));
        void'($value$plusargs("control=%d", control_pct));
        void'($value$plusargs("engine=%d", engine_pct));
        void'($value$plusargs("couple=%d", couple));
        void'($value$plusargs("hold_mask=%d", hold_mask));
        void'($value$plusargs("hold_until=%d", hold_until));
        void'($value$plusargs("hold_from=%d", hold_from));
        void'($value$plusargs("hold2_mask=%d", hold2_mask));
        void'($value$plusargs("hold2_until=%d", hold2_until));
        void'($value$plusargs("hold2_from=%d", hold2_from));
        void'($value$plusargs("timeout=%d", timeout));
        void'($value$plusargs("inf_reset_at=%d", inf_reset_at));
        void'($value$plusargs("link_down_at=%d", link_down_at));
        void'($value$plusargs("outage=%d", outage));
        void'($value$plusargs("lose=%d", lose));
        void'($value$plusargs("dec_reset_at=%d", dec_reset_at));
        void'($value$plusargs("reset_tail=%d", reset_tail));
        void'($value$plusargs("stage=%d", stage_pct));
        void'($value$plusargs("stage_abort_at=%d", stage_abort_at));
        void'($value$plusargs("parity_at=%d", parity_at));
        void'($value$plusargs("literal=%d", literal));
        void'($value$plusargs("expand=%d", expand));
        void'($value$plusargs("grand=%d", grand));
        for (int c = 0; c < 4; c++) begin
            total[c] = 0;
            void'($value$plusargs($sformatf("total%0d=%%d", c), total[c]));
        end
        fd = $fopen(log_path, "w");
        for (int v = 0; v < NUM_RX_VCS; v++) vc_total[v] = 0;
        $readmemh(frames_path, frame_mem);
        for (int k = 0; k < 17; k++) frame_mem[(MARKER + k) * 17] = 128'h10 | 128'(k) << 29;
        for (int f = 0; f < MARKER; f++) begin
            if (frame_mem[f * 17][3:0] == 4'hF) break;
            vc_list[frame_mem[f * 17][3:0]][vc_total[frame_mem[f * 17][3:0]]] = f;
            vc_total[frame_mem[f * 17][3:0]]++;
            frame_count++;
        end
        for (int v = 0; v < NUM_RX_VCS; v++) begin
            vc_next[v]    = 0;
            vc_count[v]   = 0;
            vc_visible[v] = 0;
            vc_head[v]    = 0;
            vc_lost[v]    = 0;
        end

        repeat (5) @(posedge inf_clk);
        inf_start = 1'b0;
        repeat (3) @(posedge clk);
        card_rst = 1'b0;

        done = 0;
        while (cycle < timeout && done < 50) begin
            @(posedge clk);
            if (all_released() && pg_valid == '0 && !scan_valid && !reg_valid && dut.core.eng_busy == '0
                && dut.core.loss_wait == '0
                && in_page[0] == 1'b0 && in_page[1] == 1'b0 && in_page[2] == 1'b0 && in_page[3] == 1'b0)
                done++;
            else done = 0;
        end
        if (done < 50) begin
            $display("ERROR time-out at cycle %0d", cycle);
            for (int v = 0; v < NUM_RX_VCS; v++)
                $display("  vc %0d released %0d of %0d arrived, %0d of %0d sent, visible %0d", v, vc_head[v], vc_count[v],
                         vc_next[v], vc_total[v], vc_visible[v]);
            errors++;
        end
        for (int c = 0; c < 4; c++)
            $fdisplay(fd, "RATE %0d %0d %0d", c, lane_bytes[c], last_cycle[c] - first_cycle[c] + 1);
        if (grand > 0) $fdisplay(fd, "WINDOW %0d %0d", window_high - window_low, window_end - window_start);
        if (grand > 0) $fdisplay(fd, "QUIET %0d", quiet_longest);
        $fdisplay(fd, "STAGE %0d %0d", stage_writes, stage_reads);
        $fdisplay(fd, "WAIT %0d", check_wait);
        $fdisplay(fd, "LOST %0d", frames_lost);
        $fdisplay(fd, "ALIGN %0d", aligned);
        $fdisplay(fd, "TAIL %0d", tail_cycles);
        $fdisplay(fd, "END %0d %0d", errors, cycle);
        $fclose(fd);
        $finish;
    end

endmodule
