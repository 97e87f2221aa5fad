`timescale 1ps / 1ps

module tb_link_rx;

    import sambar_pkg::*;

    localparam int UI_PS = 1666;
    localparam int DEC_HALF_PS = 5555;
    localparam int TX_HALF_PS = 3335;
    localparam int JITTER_PS = 120;
    localparam int VCS = NUM_RX_VCS;

    // pads and clocks
    logic        rx_clk_pad = 1'b0;
    logic [15:0] rx_data_pad = '0;
    logic        rx_clk;
    logic        dec_clk = 1'b0;
    logic        tx_clk = 1'b0;

    always #DEC_HALF_PS dec_clk = !dec_clk;
    always #TX_HALF_PS tx_clk = !tx_clk;

    // resets and controls
    logic rx_rst = 1'b1, rx_state_rst = 1'b1, dec_rst = 1'b1, tx_rst = 1'b1;
    logic train_request = 1'b0, writer_stop = 1'b0, rxb_flush = 1'b0;

    logic              train_done, train_failed;
    logic [15:0][6:0]  train_tap;
    logic              credit_valid;
    logic [3:0]        credit_vc;
    logic [11:0]       credit;
    logic              frame_good, frame_bad, bridge_waiting;
    logic [15:0]       crc_errors, header_errors, overflows, protocol_errors, gaps;
    logic              writer_stopped, rxb_flush_done;
    logic [8:0][4:0]   rxb_slots;
    logic [8:0][24:0]  rxb_head;
    logic              rxb_rd_valid = 1'b0;
    logic [3:0]        rxb_rd_vc = '0;
    logic [3:0]        rxb_rd_row = '0;
    logic [3:0]        rxb_skip = '0;
    logic [127:0]      rxb_rd_data;
    logic              rxb_free_valid = 1'b0;
    logic [3:0]        rxb_free_vc = '0;
    logic [8:0][11:0]  freed_count;

    link_rx dut (.*);

    // results
    int passed = 0, failed = 0;

    task automatic check(string name, bit ok, string detail);
        if (ok) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    // bit-level transmitter: each word takes four bit times, pair p carries bit 16k + p;
    // slices are produced eight bit times ahead and every pair drives its own edges
    int skew_ps [16];
    logic [63:0] word_queue [$];
    bit training_pattern = 1'b1;
    logic [15:0] slices [64];
    longint word_count = 0;

    function automatic logic [63:0] next_word();
        logic [63:0] word;
        if (training_pattern) word = word_count[0] ? 64'h0000_0000_0000_FFFF : 64'h0000_FFFF_FFFF_FFFF;
        else if (word_queue.size() != 0) word = word_queue.pop_front();
        else word = RX_FILLER;
        word_count++;
        return word;
    endfunction

    initial begin
        automatic longint bit_time = 0;
        for (int k = 0; k < 8; k++) slices[k] = 16'hFFFF;
        forever begin
            if (bit_time % 4 == 0) begin
                automatic logic [63:0] word = next_word();
                for (int k = 0; k < 4; k++) slices[(bit_time + 8 + k) % 64] = word[16 * k +: 16];
            end
            // forwarded clock edges sit in the middle of each undelayed bit
            #(UI_PS / 2);
            rx_clk_pad = !rx_clk_pad;
            #(UI_PS - UI_PS / 2);
            bit_time++;
        end
    end

    for (genvar p = 0; p < 16; p++) begin : g_lane
        initial begin
            automatic longint bit_time = 8;
            #(8 * UI_PS);
            forever begin
                longint edge_ps;
                edge_ps = bit_time * UI_PS + skew_ps[p] + JITTER_PS +
                          int'($urandom_range(2 * JITTER_PS)) - JITTER_PS;
                #(edge_ps - $time);
                rx_data_pad[p] = slices[bit_time % 64][p];
                bit_time++;
            end
        end
    end

    // frame builder
    function automatic logic [31:0] crc_of(logic [63:0] words [$]);
        logic [31:0] c = '1;
        foreach (words[i]) for (int b = 0; b < 8; b++) c = crc32_byte(c, words[i][8*b +: 8]);
        return ~c;
    endfunction

    typedef struct {
        int          vc;
        bit          gap;
        int          length;
        bit          first;
        bit          last;
        logic [15:0] tag;
        int          lost;
        bit          named;
        logic [63:0] payload [32];
    } slot_t;

    // one queue for all VCs, because queues in an array of queues do not grow in this simulator
    slot_t  expected_slots [$];
    int     expected_counts [VCS];

    function automatic int capacity(int vc);
        return vc == 0 ? 16 : 6;
    endfunction

    function automatic int expected_count(int vc);
        return expected_counts[vc];
    endfunction

    function automatic void push_expected(slot_t entry);
        expected_slots.push_back(entry);
        expected_counts[entry.vc]++;
    endfunction

    function automatic slot_t take_expected(int vc);
        slot_t entry;
        foreach (expected_slots[i]) begin
            if (expected_slots[i].vc == vc) begin
                entry = expected_slots[i];
                expected_slots.delete(i);
                expected_counts[vc]--;
                return entry;
            end
        end
        return entry;
    endfunction
    logic [7:0] next_seq [VCS];
    logic [7:0] received_last [VCS];
    int     frames_sent [VCS];
    int     freed_reference [VCS];
    int     bad_crc_sent = 0, bad_header_sent = 0;
    logic [15:0] scan_id_sent = 16'hFFFF;
    int     credits_sent = 0, credits_seen = 0, credit_mismatch = 0;
    logic [15:0] credit_expect [$];

    always @(posedge rx_clk) begin
        if (credit_valid) begin
            credits_seen++;
            if (credit_expect.size() == 0 || credit_expect.pop_front() != {credit, credit_vc}) credit_mismatch++;
        end
    end

    typedef enum {GOOD, BAD_CRC, BAD_HEADER, STOPPED} fate_t;

    task automatic send_frame(int vc, int length, bit first, bit last, logic [15:0] tag, fate_t fate);
        logic [63:0] words [$];
        logic [63:0] header;
        logic [31:0] crc;
        slot_t entry;
        logic [7:0] seq = next_seq[vc];
        logic [3:0] credit_vc_sent = 4'($urandom_range(1));
        logic [11:0] credit_sent = 12'($urandom);

        header = {credit_sent, credit_vc_sent, tag, last, first, 6'(length), seq, 4'(vc),
                  fate == BAD_HEADER ? 4'd7 : RX_TYPE_DATA, SOF};
        words.push_back(header);
        for (int i = 0; i < length; i++) words.push_back({$urandom, $urandom});
        crc = crc_of(words);
        if (fate == BAD_CRC) crc ^= 32'h0000_0100;
        foreach (words[i]) word_queue.push_back(words[i]);
        word_queue.push_back({32'd0, crc});

        if (fate == BAD_HEADER) begin
            bad_header_sent++;
            return;
        end
        next_seq[vc]++;
        frames_sent[vc]++;
        if (fate == BAD_CRC) begin
            bad_crc_sent++;
            return;
        end
        credits_sent++;
        credit_expect.push_back({credit_sent, credit_vc_sent});

        // a frame refused while the writer is stopped comes back later as a gap
        if (fate == STOPPED) return;

        // the reference rule: a gap of N puts a marker ahead and frees N - 1 at once
        if (seq != 8'(received_last[vc] + 1)) begin
            slot_t marker;
            marker.gap = 1'b1;
            marker.length = 0;
            marker.first = 1'b0;
            marker.last = 1'b0;
            marker.tag = '0;
            marker.named = 1'b0;
            marker.vc = vc;
            marker.lost = int'(8'(seq - received_last[vc] - 1));
            push_expected(marker);
            freed_reference[vc] += 8'(seq - received_last[vc] - 1) - 1;
        end
        received_last[vc] = seq;
        entry.gap = 1'b0;
        entry.length = length;
        entry.first = first;
        entry.last = last;
        entry.tag = tag;
        entry.named = 1'b0;
        entry.vc = vc;
        for (int i = 1; i <= length; i++) entry.payload[i - 1] = words[i];
        push_expected(entry);
    endtask

    task automatic send_idle(bit bad_crc, int full_vc = -1);
        logic [63:0] words [$];
        logic [63:0] seqs;
        logic [31:0] crc;
        logic [3:0] credit_vc_sent = 4'($urandom_range(1));
        logic [11:0] credit_sent = 12'($urandom);

        for (int v = 0; v < 8; v++) seqs[8*v +: 8] = next_seq[v] - 1'b1;
        words.push_back({credit_sent, credit_vc_sent, 16'd0, 2'b00, 6'd2, 8'd0, 4'd0, RX_TYPE_IDLE, SOF});
        words.push_back(seqs);
        words.push_back({32'd0, scan_id_sent, 8'd0, 8'(next_seq[8] - 1'b1)});
        crc = crc_of(words);
        if (bad_crc) crc = ~crc;
        foreach (words[i]) word_queue.push_back(words[i]);
        word_queue.push_back({32'd0, crc});
        if (bad_crc) begin
            bad_crc_sent++;
            return;
        end
        credits_sent++;
        credit_expect.push_back({credit_sent, credit_vc_sent});

        for (int v = 0; v < VCS; v++) begin
            logic [7:0] last_sent = next_seq[v] - 1'b1;
            if (last_sent != received_last[v] && v != full_vc) begin
                slot_t marker;
                marker.gap = 1'b1;
                marker.length = 0;
                marker.first = 1'b0;
                marker.last = 1'b0;
                marker.tag = scan_id_sent;
                marker.named = 1'b1;
                marker.vc = v;
                marker.lost = int'(8'(last_sent - received_last[v]));
                push_expected(marker);
                freed_reference[v] += 8'(last_sent - received_last[v]) - 1;
                received_last[v] = last_sent;
            end
        end
    endtask

    task automatic send_filler(int count);
        repeat (count) word_queue.push_back(RX_FILLER);
    endtask

    task automatic drain_link();
        wait (word_queue.size() == 0);
        repeat (40) @(posedge rx_clk);
    endtask

    // decode-side reader; a VC with a release budget frees only that many slots
    bit reader_enable [VCS];
    int release_budget [VCS];
    bit holding [VCS];
    int read_mismatch = 0, read_count = 0, unexpected_slot = 0;
    int vc0_markers = 0, count_mismatch = 0, meta_mismatch = 0, vc0_markers_step = 0, count_mismatch_step = 0;
    logic [24:0] vc0_last_marker = '0;
    string first_mismatch = "", first_count_mismatch = "", last_count_mismatch = "", first_meta_mismatch = "";

    task automatic note_mismatch(string what);
        read_mismatch++;
        if (first_mismatch == "") first_mismatch = what;
    endtask

    initial begin
        foreach (reader_enable[v]) begin
            reader_enable[v] = 1'b1;
            release_budget[v] = -1;
        end
        wait (!dec_rst);
        forever begin
            @(posedge dec_clk);
            #100;
            for (int v = 0; v < VCS; v++) begin
                if (reader_enable[v] && release_budget[v] != 0 && rxb_slots[v] != 0) begin
                    automatic slot_t entry;
                    automatic logic [24:0] head = rxb_head[v];
                    if (expected_count(v) == 0) begin
                        unexpected_slot++;
                    end else begin
                        entry = take_expected(v);
                        holding[v] = 1'b1;
                        if (head[24] != entry.gap) note_mismatch($sformatf("vc %0d gap flag %0b", v, head[24]));

                        // Every marker shows whether an idle frame wrote it (bit 23) and then
                        // that frame's last scan id (bits 15:0), else zero. The count in bits
                        // 22:18 is kept on VC 0 only, so it is not checked elsewhere.
                        if (entry.gap && (head[23] != entry.named || head[17:16] != 2'b00 || head[15:0] != entry.tag)) begin
                            if (meta_mismatch == 0)
                                first_meta_mismatch = $sformatf("vc %0d marker meta %h, expected flag %0b id %h, at %0t",
                                                                v, head, entry.named, entry.tag, $time);
                            meta_mismatch++;
                        end
                        if (entry.gap && v == 0) begin
                            vc0_markers++;
                            vc0_last_marker = head;
                            if (int'(head[22:18]) != entry.lost) begin
                                last_count_mismatch = $sformatf("count %0d for %0d lost at %0t", head[22:18], entry.lost, $time);
                                if (count_mismatch == 0) first_count_mismatch = last_count_mismatch;
                                count_mismatch++;
                            end
                        end
                        if (!entry.gap) begin
                            if (head[23:18] != 6'(entry.length) || head[17] != entry.first ||
                                head[16] != entry.last || head[15:0] != entry.tag)
                                note_mismatch($sformatf("vc %0d head %h, expected length %0d first %0b last %0b tag %h",
                                                        v, head, entry.length, entry.first, entry.last, entry.tag));
                            for (int row = 0; row < (entry.length + 1) / 2; row++) begin
                                rxb_rd_valid = 1'b1;
                                rxb_rd_vc = 4'(v);
                                rxb_rd_row = 4'(row);
                                @(posedge dec_clk);
                                #100;
                                rxb_rd_valid = 1'b0;
                                @(posedge dec_clk);
                                #100;
                                if (rxb_rd_data[63:0] != entry.payload[2 * row] ||
                                    (2 * row + 1 < entry.length && rxb_rd_data[127:64] != entry.payload[2 * row + 1]))
                                    note_mismatch($sformatf("vc %0d row %0d", v, row));
                            end
                        end
                        read_count++;
                    end
                    rxb_free_valid = 1'b1;
                    rxb_free_vc = 4'(v);
                    @(posedge dec_clk);
                    #100;
                    rxb_free_valid = 1'b0;
                    holding[v] = 1'b0;
                    freed_reference[v]++;
                    if (release_budget[v] > 0) release_budget[v]--;
                end
            end
        end
    end

    // running checks: a VC never shows more slots than it has or than the reader
    // still expects, and a freed count never runs backwards or past the frames sent
    int slot_violations = 0, freed_violations = 0;
    string first_slot_violation = "", first_freed_violation = "";
    logic [11:0] freed_last [VCS];

    always @(posedge dec_clk) begin
        if (!dec_rst) begin
            for (int v = 0; v < VCS; v++) begin
                if (int'(rxb_slots[v]) > capacity(v) || int'(rxb_slots[v]) > expected_count(v) + int'(holding[v])) begin
                    if (slot_violations == 0)
                        first_slot_violation = $sformatf("vc %0d shows %0d slots, %0d expected, at %0t",
                                                         v, rxb_slots[v], expected_count(v) + int'(holding[v]), $time);
                    slot_violations++;
                end
            end
        end
    end

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            foreach (freed_last[v]) freed_last[v] = '0;
        end else begin
            for (int v = 0; v < VCS; v++) begin
                if (12'(freed_count[v] - freed_last[v]) >= 12'd2048 || 12'(12'(frames_sent[v]) - freed_count[v]) >= 12'd2048) begin
                    if (freed_violations == 0)
                        first_freed_violation = $sformatf("vc %0d freed %0d after %0d, %0d frames sent, at %0t",
                                                          v, freed_count[v], freed_last[v], frames_sent[v], $time);
                    freed_violations++;
                end
                freed_last[v] = freed_count[v];
            end
        end
    end

    // VC 0 frames lost, then the data frame or the idle frame that finds them, and the marker it
    // writes. An idle frame's marker also counts the frames lost before the step (earlier).
    task automatic data_marker_step(string name, int lost, int length);
        repeat (lost) send_frame(0, 4, 1'b1, 1'b1, scan_id_sent, BAD_CRC);
        send_frame(0, length, 1'b1, 1'b1, scan_id_sent, GOOD);
        check_vc0_marker(name, lost, 1'b0, 16'h0);
    endtask

    task automatic idle_marker_step(string name, int lost, logic [15:0] id, int earlier = 0);
        repeat (lost) send_frame(0, 3, 1'b1, 1'b1, id, BAD_CRC);
        scan_id_sent = id;
        send_idle(1'b0);
        check_vc0_marker(name, lost + earlier, 1'b1, id);
    endtask

    // Exactly one VC 0 marker since the last step, whose word is the one given: the count of
    // the frames lost and, from an idle frame, the flag and that frame's last scan id.
    task automatic check_vc0_marker(string name, int lost, bit named, logic [15:0] id);
        logic [24:0] want;
        want = {1'b1, named, 5'(lost), 2'b00, named ? id : 16'd0};
        drain_link();
        wait_reader();
        check(name, vc0_markers == vc0_markers_step + 1 && count_mismatch == count_mismatch_step
              && vc0_last_marker == want,
              $sformatf("%0d markers, %0d wrong counts, last word %h for %h: %s", vc0_markers - vc0_markers_step,
                        count_mismatch - count_mismatch_step, vc0_last_marker, want, last_count_mismatch));
        vc0_markers_step    = vc0_markers;
        count_mismatch_step = count_mismatch;
    endtask

    task automatic wait_reader();
        int idle = 0;
        while (idle < 40) begin
            @(posedge dec_clk);
            idle = (rxb_slots == '0) ? idle + 1 : 0;
        end
        // freed counts cross twice before they settle
        repeat (20) @(posedge tx_clk);
    endtask

    function automatic string freed_difference();
        string text = "";
        for (int v = 0; v < VCS; v++)
            if (freed_count[v] != 12'(freed_reference[v]))
                text = {text, $sformatf(" vc%0d %0d/%0d", v, freed_count[v], freed_reference[v])};
        return text;
    endfunction

    // scenario
    initial begin
        for (int p = 0; p < 16; p++) skew_ps[p] = int'($urandom_range(1400));
        skew_ps[5] = 1550;
        skew_ps[11] = 0;
        for (int v = 0; v < VCS; v++) begin
            next_seq[v] = 8'd0;
            received_last[v] = 8'hFF;
            frames_sent[v] = 0;
            freed_reference[v] = 0;
        end

        repeat (20) @(posedge dec_clk);
        dec_rst = 1'b0;
        @(posedge tx_clk);
        tx_rst = 1'b0;
        repeat (10) @(posedge rx_clk);
        rx_state_rst = 1'b0;
        rx_rst = 1'b0;

        // training
        fork
            wait (train_done || train_failed);
            #200us;
        join_any
        check("training_done", train_done && !train_failed,
              $sformatf("done %0b failed %0b", train_done, train_failed));
        repeat (4) @(posedge rx_clk);
        check("waiting_for_bridge_after_training", bridge_waiting, "no wait for the first good frame");
        begin
            automatic string detail = "";
            for (int p = 0; p < 16; p++) begin
                int phase = (skew_ps[p] + JITTER_PS + 25 * int'(train_tap[p])) % UI_PS;
                int offset = phase > UI_PS / 2 ? UI_PS - phase : phase;
                if (offset > 250) detail = {detail, $sformatf(" pair %0d tap %0d off %0d ps", p, train_tap[p], offset)};
            end
            check("eye_centre", train_done && detail == "", detail);
            $display("INFO pair 0 skew %0d ps tap %0d, pair 5 skew %0d ps tap %0d, trained at %0t",
                     skew_ps[0], train_tap[0], skew_ps[5], train_tap[5], $time);
        end
        training_pattern = 1'b0;
        send_filler(8);

        // good frames on every VC, back to back and with filler
        for (int n = 0; n < 3; n++) begin
            for (int v = 0; v < VCS; v++) begin
                send_frame(v, int'($urandom_range(32)), n == 0, n == 2, 16'(100 + v), GOOD);
                if (v % 3 == 0) send_filler(int'($urandom_range(3)));
            end
        end
        send_frame(2, 0, 1'b1, 1'b1, 16'h0202, GOOD);
        send_frame(2, 32, 1'b1, 1'b0, 16'h0203, GOOD);
        send_frame(2, 1, 1'b0, 1'b1, 16'h0203, GOOD);
        drain_link();
        wait_reader();
        check("good_frames", read_mismatch == 0 && unexpected_slot == 0 && read_count == 3 * VCS + 3,
              $sformatf("mismatches %0d unexpected %0d read %0d %s", read_mismatch, unexpected_slot, read_count, first_mismatch));
        check("freed_after_reads", freed_difference() == "", freed_difference());

        // a stalled reader lets a partition fill
        reader_enable[4] = 1'b0;
        for (int n = 0; n < 6; n++) send_frame(4, 4, 1'b0, 1'b0, 16'h0404, GOOD);
        drain_link();
        repeat (10) @(posedge dec_clk);
        check("partition_fills", rxb_slots[4] == 5'd6, $sformatf("slots %0d", rxb_slots[4]));

        // a frame that names a full VC and fails its CRC must not touch the slots being read
        send_frame(4, 32, 1'b0, 1'b0, 16'h0404, BAD_CRC);
        drain_link();
        reader_enable[4] = 1'b1;
        wait_reader();
        check("full_partition_bad_frame", read_mismatch == 0 && unexpected_slot == 0,
              $sformatf("mismatches %0d unexpected %0d %s", read_mismatch, unexpected_slot, first_mismatch));

        // CRC errors and a bad header
        begin
            automatic int crc_before = int'(crc_errors);
            automatic int header_before = int'(header_errors);
            send_frame(1, 8, 1'b1, 1'b0, 16'h0101, BAD_CRC);
            send_frame(1, 8, 1'b0, 1'b1, 16'h0101, GOOD);
            send_frame(3, 2, 1'b1, 1'b0, 16'h0303, BAD_CRC);
            send_frame(3, 2, 1'b0, 1'b0, 16'h0303, BAD_CRC);
            send_frame(3, 2, 1'b0, 1'b1, 16'h0303, GOOD);
            send_frame(6, 5, 1'b1, 1'b1, 16'h0606, BAD_HEADER);
            send_frame(0, 3, 1'b0, 1'b0, 16'h0000, GOOD);
            drain_link();
            check("crc_errors_counted", int'(crc_errors) - crc_before == 3,
                  $sformatf("counted %0d", int'(crc_errors) - crc_before));
            check("header_errors_counted", int'(header_errors) - header_before == 1,
                  $sformatf("counted %0d", int'(header_errors) - header_before));
        end
        wait_reader();
        check("gap_markers_data", read_mismatch == 0 && unexpected_slot == 0,
              $sformatf("mismatches %0d unexpected %0d %s", read_mismatch, unexpected_slot, first_mismatch));
        check("freed_after_gaps", freed_difference() == "", freed_difference());

        // a lost final frame is found by the idle frame
        scan_id_sent = 16'h5A5A;
        reader_enable[5] = 1'b0;
        send_frame(5, 6, 1'b1, 1'b0, 16'h0505, GOOD);
        send_frame(5, 6, 1'b0, 1'b1, 16'h0505, BAD_CRC);
        send_idle(1'b0);
        drain_link();
        repeat (10) @(posedge dec_clk);
        check("idle_marker_slots", rxb_slots[5] == 5'd2, $sformatf("slots %0d", rxb_slots[5]));
        reader_enable[5] = 1'b1;
        wait_reader();
        check("gap_markers_idle", read_mismatch == 0 && unexpected_slot == 0,
              $sformatf("mismatches %0d unexpected %0d %s", read_mismatch, unexpected_slot, first_mismatch));

        // idle frames that find nothing missing, and one with a bad CRC
        send_idle(1'b0);
        send_idle(1'b1);
        send_idle(1'b0);
        drain_link();
        wait_reader();
        check("idle_no_gap", read_mismatch == 0 && unexpected_slot == 0 && gaps == 16'd3,
              $sformatf("mismatches %0d unexpected %0d gaps %0d", read_mismatch, unexpected_slot, gaps));

        // VC 0 markers count the frames lost, found by a data frame, by an idle frame, by an
        // empty data frame, and by an idle frame after every credit of VC 0 was lost
        vc0_markers_step    = vc0_markers;
        count_mismatch_step = count_mismatch;
        scan_id_sent = 16'h0C35;
        send_frame(0, 2, 1'b1, 1'b1, 16'h0010, GOOD);
        data_marker_step("vc0_marker_count_data", 3, 5);
        idle_marker_step("vc0_marker_count_idle", 2, 16'h0C35);
        data_marker_step("vc0_marker_count_empty_frame", 1, 0);
        idle_marker_step("vc0_marker_count_sixteen", 16, 16'hA5C3);

        // the last scan id of an idle frame's marker at both ends of its range, the id of the
        // idle frame that found the gap rather than of one before it, and data frames' markers
        // without an id after idle frames that carried one
        idle_marker_step("vc0_marker_idle_id_ffff", 1, 16'hFFFF);
        idle_marker_step("vc0_marker_idle_id_zero", 5, 16'h0000);
        scan_id_sent = 16'h0101;
        send_idle(1'b0);
        repeat (4) send_frame(0, 2, 1'b1, 1'b1, 16'h0101, BAD_CRC);
        scan_id_sent = 16'h0102;
        send_idle(1'b1);
        idle_marker_step("vc0_marker_idle_own_id", 0, 16'h0103, 4);
        scan_id_sent = 16'h7E7E;
        send_idle(1'b0);
        data_marker_step("vc0_marker_data_after_idle", 1, 2);
        data_marker_step("vc0_marker_data_fifteen", 15, 1);
        check("vc0_gap_frames", read_mismatch == 0 && unexpected_slot == 0 && freed_difference() == "",
              $sformatf("mismatches %0d unexpected %0d%s %s", read_mismatch, unexpected_slot,
                        freed_difference(), first_mismatch));

        // frames refused while the writer is stopped come back as gaps
        @(posedge rx_clk);
        #100;
        writer_stop = 1'b1;
        repeat (8) @(posedge rx_clk);
        check("writer_stopped", writer_stopped, "no acknowledge of the stop");
        send_frame(7, 3, 1'b1, 1'b0, 16'h0707, STOPPED);
        send_frame(8, 3, 1'b1, 1'b0, 16'h0808, STOPPED);
        drain_link();
        @(posedge rx_clk);
        #100;
        writer_stop = 1'b0;
        send_frame(7, 3, 1'b0, 1'b1, 16'h0707, GOOD);
        send_idle(1'b0);
        drain_link();
        wait_reader();
        check("writer_stop", read_mismatch == 0 && unexpected_slot == 0 && freed_difference() == "",
              $sformatf("mismatches %0d unexpected %0d%s", read_mismatch, unexpected_slot, freed_difference()));

        // a refused frame followed back to back by an accepted one on the same VC:
        // the second must show the first as a gap
        @(posedge rx_clk);
        #100;
        writer_stop = 1'b1;
        repeat (8) @(posedge rx_clk);
        send_frame(3, 1, 1'b0, 1'b0, 16'h0313, STOPPED);
        send_frame(3, 2, 1'b0, 1'b1, 16'h0313, GOOD);
        @(posedge dut.core.framer.header_valid);
        @(posedge rx_clk);
        #100;
        writer_stop = 1'b0;
        drain_link();
        wait_reader();
        check("refused_then_accepted", read_mismatch == 0 && unexpected_slot == 0 && freed_difference() == "",
              $sformatf("mismatches %0d unexpected %0d%s %s", read_mismatch, unexpected_slot, freed_difference(), first_mismatch));

        // an idle frame whose gap finds the VC full leaves it for a later idle frame
        reader_enable[2] = 1'b0;
        for (int n = 0; n < 6; n++) send_frame(2, 2, 1'b0, 1'b0, 16'h0222, GOOD);
        send_frame(2, 2, 1'b0, 1'b0, 16'h0222, BAD_CRC);
        send_idle(1'b0, 2);
        drain_link();
        repeat (10) @(posedge dec_clk);
        check("idle_gap_waits_for_room", rxb_slots[2] == 5'd6, $sformatf("slots %0d", rxb_slots[2]));
        reader_enable[2] = 1'b1;
        wait_reader();
        send_idle(1'b0);
        drain_link();
        wait_reader();
        check("idle_gap_later", read_mismatch == 0 && unexpected_slot == 0 && freed_difference() == "",
              $sformatf("mismatches %0d unexpected %0d%s", read_mismatch, unexpected_slot, freed_difference()));

        // a flush releases committed slots and returns their credits
        reader_enable[3] = 1'b0;
        send_frame(3, 4, 1'b1, 1'b0, 16'h0333, GOOD);
        send_frame(3, 4, 1'b0, 1'b1, 16'h0333, GOOD);
        drain_link();
        repeat (10) @(posedge dec_clk);
        @(posedge dec_clk);
        #100;
        rxb_flush = 1'b1;
        repeat (40) begin
            @(posedge dec_clk);
            #100;
            if (rxb_flush_done) break;
        end
        check("flush_done", rxb_flush_done, "no flush done");
        rxb_flush = 1'b0;
        freed_reference[3] += 2;
        void'(take_expected(3));
        void'(take_expected(3));
        reader_enable[3] = 1'b1;
        wait_reader();
        check("flush", rxb_slots[3] == 0 && freed_difference() == "", {$sformatf("slots %0d", rxb_slots[3]), freed_difference()});

        // long runs on VC 0 and on a column VC. Each round fills both VCs to their
        // credits (all 16 slots of VC 0), then frees an uneven batch, so that the
        // slot rings and the 5-bit commit and release counts wrap several times.
        begin
            automatic int wrap_vc [2] = '{0, 8};
            automatic int first_sent [2];
            automatic int rounds = 0, lost = 0;
            automatic string full_detail = "", batch_detail = "", freed_detail = "";
            foreach (wrap_vc[i]) begin
                first_sent[i] = frames_sent[wrap_vc[i]];
                release_budget[wrap_vc[i]] = 0;
            end
            while (rounds < 60 && (frames_sent[0] - first_sent[0] < 100 || frames_sent[8] - first_sent[1] < 100)) begin
                automatic int batch [2];

                // fill to the credit limit; now and then a frame is lost first, so its
                // marker and the frame behind it land across the end of the ring
                foreach (wrap_vc[i]) begin
                    automatic int v = wrap_vc[i];
                    automatic int room = capacity(v) - (frames_sent[v] - freed_reference[v]);
                    for (int n = 0; n < room; n++) begin
                        automatic int length = $urandom_range(7) == 0 ? 32 : int'($urandom_range(12));
                        if (n == 0 && room >= 2 && rounds % 3 == 1) begin
                            send_frame(v, length, 1'b0, 1'b0, 16'(16'h0A00 + v), BAD_CRC);
                            lost++;
                        end else begin
                            send_frame(v, length, n == 0, n == room - 1, 16'(16'h0A00 + v), GOOD);
                        end
                        if ($urandom_range(3) == 0) send_filler(int'($urandom_range(2)));
                    end
                end
                drain_link();
                repeat (10) @(posedge dec_clk);
                foreach (wrap_vc[i]) begin
                    automatic int v = wrap_vc[i];
                    if (int'(rxb_slots[v]) != capacity(v) || expected_count(v) != capacity(v))
                        full_detail = {full_detail, $sformatf(" round %0d vc %0d slots %0d expected %0d;",
                                                              rounds, v, rxb_slots[v], expected_count(v))};
                end
                repeat (20) @(posedge tx_clk);
                if (freed_difference() != "") freed_detail = {freed_detail, $sformatf(" full %0d:", rounds), freed_difference()};

                // free a batch of 1 to all slots on each VC
                foreach (wrap_vc[i]) begin
                    batch[i] = 1 + int'($urandom_range(capacity(wrap_vc[i]) - 1));
                    release_budget[wrap_vc[i]] = batch[i];
                end
                fork
                    wait (release_budget[0] == 0 && release_budget[8] == 0);
                    #20us;
                join_any
                disable fork;
                if (release_budget[0] != 0 || release_budget[8] != 0) begin
                    batch_detail = {batch_detail, $sformatf(" round %0d: reader found %0d and %0d fewer slots than committed",
                                                            rounds, release_budget[0], release_budget[8])};
                    break;
                end
                repeat (10) @(posedge dec_clk);
                foreach (wrap_vc[i]) begin
                    automatic int v = wrap_vc[i];
                    if (int'(rxb_slots[v]) != capacity(v) - batch[i])
                        batch_detail = {batch_detail, $sformatf(" round %0d vc %0d slots %0d after freeing %0d;",
                                                                rounds, v, rxb_slots[v], batch[i])};
                end
                repeat (20) @(posedge tx_clk);
                if (freed_difference() != "") freed_detail = {freed_detail, $sformatf(" batch %0d:", rounds), freed_difference()};
                rounds++;
            end
            $display("INFO wrap runs: %0d rounds, %0d frames on vc 0, %0d on vc 8, %0d lost",
                     rounds, frames_sent[0] - first_sent[0], frames_sent[8] - first_sent[1], lost);
            check("wrap_partitions_fill", full_detail == "" && rounds > 0, full_detail);
            check("wrap_slots_after_release", batch_detail == "", batch_detail);
            check("wrap_freed_counts", freed_detail == "", freed_detail);
            foreach (wrap_vc[i]) release_budget[wrap_vc[i]] = -1;
            wait_reader();
            check("wrap_frames_intact", read_mismatch == 0 && unexpected_slot == 0 && freed_difference() == "" &&
                  frames_sent[0] - first_sent[0] >= 100 && frames_sent[8] - first_sent[1] >= 100,
                  $sformatf("mismatches %0d unexpected %0d%s %s", read_mismatch, unexpected_slot,
                            freed_difference(), first_mismatch));
        end

        // every frame sent is freed exactly once
        begin
            automatic string detail = "";
            for (int v = 0; v < VCS; v++)
                if (freed_count[v] != 12'(frames_sent[v]))
                    detail = {detail, $sformatf(" vc%0d %0d/%0d", v, freed_count[v], frames_sent[v])};
            check("freed_equals_sent", detail == "", detail);
        end
        check("credits_passed", credits_seen == credits_sent && credit_mismatch == 0,
              $sformatf("seen %0d sent %0d mismatched %0d", credits_seen, credits_sent, credit_mismatch));
        check("no_overflow", overflows == 0, $sformatf("overflows %0d", overflows));
        check("all_delivered", expected_slots.size() == 0 && unexpected_slot == 0,
              $sformatf("%0d slots never seen, %0d unexpected", expected_slots.size(), unexpected_slot));

        // a gap of six frames on a VC of six slots is a protocol error and is dropped
        begin
            automatic int errors_before = int'(protocol_errors);
            automatic logic [11:0] freed_before = freed_count[6];
            for (int n = 0; n < 6; n++) send_frame(6, 1, 1'b0, 1'b0, 16'h0666, BAD_CRC);
            word_queue.push_back(RX_FILLER);
            begin
                logic [63:0] words [$];
                words.push_back({12'd0, 4'd0, 16'h0666, 2'b00, 6'd0, next_seq[6], 4'd6, RX_TYPE_DATA, SOF});
                foreach (words[i]) word_queue.push_back(words[i]);
                word_queue.push_back({32'd0, crc_of(words)});
            end
            drain_link();
            repeat (40) @(posedge dec_clk);
            check("protocol_error", int'(protocol_errors) - errors_before == 1 && rxb_slots[6] == 0 &&
                  freed_count[6] == freed_before,
                  $sformatf("errors %0d slots %0d freed %0d/%0d", int'(protocol_errors) - errors_before,
                            rxb_slots[6], freed_count[6], freed_before));
        end

        // the bridge's pattern while up: the link waits for a good frame again
        begin
            automatic bit waiting_before = bridge_waiting;
            drain_link();
            training_pattern = 1'b1;
            repeat (40) @(posedge rx_clk);
            training_pattern = 1'b0;
            repeat (8) @(posedge rx_clk);
            check("pattern_while_up", !waiting_before && bridge_waiting && train_done,
                  $sformatf("before %0b after %0b trained %0b", waiting_before, bridge_waiting, train_done));
            send_idle(1'b0);
            drain_link();
            repeat (8) @(posedge rx_clk);
            check("good_frame_ends_wait", !bridge_waiting, "still waiting");
        end

        check("marker_meta_throughout", meta_mismatch == 0,
              $sformatf("%0d markers with a wrong flag, id or bits 17:16, first: %s", meta_mismatch, first_meta_mismatch));
        check("vc0_marker_counts_throughout", count_mismatch == 0 && vc0_markers > 3,
              $sformatf("%0d markers, %0d wrong counts, first: %s", vc0_markers, count_mismatch, first_count_mismatch));
        check("slot_counts_throughout", slot_violations == 0,
              $sformatf("%0d violations, first: %s", slot_violations, first_slot_violation));
        check("freed_counts_throughout", freed_violations == 0,
              $sformatf("%0d violations, first: %s", freed_violations, first_freed_violation));

        $display("DONE %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL timeout: simulation did not finish");
        $finish;
    end

endmodule
