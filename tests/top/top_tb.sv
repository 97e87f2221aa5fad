`timescale 1ps / 1ps

module top_tb;
    import sambar_pkg::*;

    localparam int WORDS_MAX    = 1 << 20;
    localparam int ITEMS_MAX    = 1 << 16;
    localparam int EXPECT_MAX   = 1 << 20;
    localparam int RECORDS_MAX  = 1 << 14;
    localparam int ERRORS_SHOWN = 40;

    localparam real RX_HALF_PS  = 1.0e6 / 600.0;
    localparam int  TX_SAMPLE_PS = 417;

    localparam logic [63:0] TRAIN_WORD_A = 64'h0000_FFFF_FFFF_FFFF;
    localparam logic [63:0] TRAIN_WORD_B = 64'h0000_0000_0000_FFFF;

    // pins
    logic        osc_clk = 1'b0;
    logic        rx_clk = 1'b0;
    logic [15:0] rx_data = '0;
    logic        tx_clk;
    logic [7:0]  tx_data;
    logic        bridge_rst_n = 1'b0;
    logic [3:0]  status;
    logic        sram_clk;
    logic [18:0] sram_addr;
    wire  [35:0] sram_dq;
    logic        sram_ce_n, sram_adsc_n, sram_adv_n, sram_oe_n, sram_bwe_n, sram_zz;
    logic [3:0]  sram_bw_n;

    sambar_top dut (.*);

    // the SRAM part stops the run only at the end, so that the case's other errors are printed too
`ifdef SAMBAR_SRAM_BOARD
    // board traces and the FPGA's own pad delays between the pins and the part, with the assumed
    // figures of the SRAM unit's budget; the top level says where it drives sram_dq
    logic        part_clk, part_ce_n, part_adsc_n, part_adv_n, part_oe_n, part_bwe_n, part_zz;
    logic [18:0] part_addr;
    logic [3:0]  part_bw_n;
    wire  [35:0] part_dq;

    sram_board board (
        .fpga_clk(sram_clk), .fpga_addr(sram_addr), .fpga_ce_n(sram_ce_n), .fpga_adsc_n(sram_adsc_n),
        .fpga_adv_n(sram_adv_n), .fpga_oe_n(sram_oe_n), .fpga_bwe_n(sram_bwe_n), .fpga_bw_n(sram_bw_n),
        .fpga_zz(sram_zz), .fpga_dq(sram_dq), .fpga_drive(dut.sram_dq_drive), .fpga_value(sram_dq),
        .sram_clk(part_clk), .sram_addr(part_addr), .sram_ce_n(part_ce_n), .sram_adsc_n(part_adsc_n),
        .sram_adv_n(part_adv_n), .sram_oe_n(part_oe_n), .sram_bwe_n(part_bwe_n), .sram_bw_n(part_bw_n),
        .sram_zz(part_zz), .sram_dq(part_dq), .part_drive(sram.driving), .part_value(sram.drive_value)
    );

    sram_part #(.ERROR_LIMIT(1000)) sram (
        .sram_clk(part_clk), .sram_addr(part_addr), .sram_dq(part_dq), .sram_ce_n(part_ce_n),
        .sram_adsc_n(part_adsc_n), .sram_adv_n(part_adv_n), .sram_oe_n(part_oe_n),
        .sram_bwe_n(part_bwe_n), .sram_bw_n(part_bw_n), .sram_zz(part_zz)
    );

    // the part's answer reaching the pads while the FPGA still drives them
    always @(dut.sram_dq_drive or board.in_drive)
        if (board.in_drive && dut.sram_dq_drive != '0)
            fail($sformatf("SRAM bus contention at the FPGA pads: drive %09h while the part's data arrives", dut.sram_dq_drive));
`else
    sram_part #(.ERROR_LIMIT(1000)) sram (.*);
`endif

`ifdef SAMBAR_STREAMS
    localparam bit STREAMS = 1'b1;
`else
    localparam bit STREAMS = 1'b0;
`endif

    // options
    string case_dir, record_path;
    int    credit_delay_ns, timeout_us, stall_us, linkup_us, drain_us;
    int    skew_ps, skew_step, offset_ppm, wander_ppm, wander_us, idle_gap, rx_phase_ps;
    int    record_file;
    bit    control_first;
    int    recovery_limit_us;
    real   min_rate_mbps;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR given");
        if (!$value$plusargs("record=%s", record_path)) record_path = "";
        if (!$value$plusargs("tx_credit_delay_ns=%d", credit_delay_ns)) credit_delay_ns = 0;
        if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 2000;
        if (!$value$plusargs("stall_us=%d", stall_us)) stall_us = 150;
        if (!$value$plusargs("linkup_us=%d", linkup_us)) linkup_us = 400;
        if (!$value$plusargs("drain_us=%d", drain_us)) drain_us = 5;
        if (!$value$plusargs("skew_ps=%d", skew_ps)) skew_ps = 1000;
        if (!$value$plusargs("skew_step=%d", skew_step)) skew_step = 11;
        if (skew_step % 2 == 0) $fatal(1, "+skew_step must be odd, so that every pair gets its own skew");
        if (!$value$plusargs("offset_ppm=%d", offset_ppm)) offset_ppm = 0;
        if (!$value$plusargs("wander_ppm=%d", wander_ppm)) wander_ppm = 200;
        if (!$value$plusargs("wander_us=%d", wander_us)) wander_us = 40;
        if (!$value$plusargs("idle_gap=%d", idle_gap)) idle_gap = 64;
        if (!$value$plusargs("rx_phase_ps=%d", rx_phase_ps)) rx_phase_ps = 1234;
        rx_phase_ps = 2000 + rx_phase_ps % 40000;
        if (!$value$plusargs("recovery_limit_us=%d", recovery_limit_us)) recovery_limit_us = 1000;
        if (!$value$plusargs("min_rate_mbps=%f", min_rate_mbps)) min_rate_mbps = 0.0;
        control_first = 1'b0;
`ifdef DIAGNOSE
        control_first = $test$plusargs("control_first");
        if (control_first) $display("note: diagnostic +control_first, VC 0 frames carry the first flag");
`else
        if ($test$plusargs("control_first") || $test$plusargs("link_up_pulse") || $test$plusargs("monitor_us"))
            $fatal(1, "diagnostic plusargs need the build with DIAGNOSE defined");
`endif
        record_file = 0;
        if (record_path != "") record_file = $fopen(record_path, "w");
    end

    // errors and the verdict
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= ERRORS_SHOWN) $display("ERROR %0t ps: %s", $time, message);
        else if (errors == ERRORS_SHOWN + 1) $display("ERROR further errors not shown");
    endfunction

    function automatic logic [31:0] crc_word64(logic [31:0] crc, logic [63:0] word);
        for (int b = 0; b < 8; b++) crc = crc32_byte(crc, word[8 * b +: 8]);
        return crc;
    endfunction

    function automatic logic [31:0] crc_word32(logic [31:0] crc, logic [31:0] word);
        for (int b = 0; b < 4; b++) crc = crc32_byte(crc, word[8 * b +: 8]);
        return crc;
    endfunction

    // case files
    logic [63:0] rx_words [WORDS_MAX];
    logic [31:0] rx_frames [3 * ITEMS_MAX + 1];
    logic [31:0] expected [EXPECT_MAX];

    // bridge items in file order, with the dropped frames put back as phantoms
    int item_total = 0;
    int item_start [ITEMS_MAX];
    int item_words [ITEMS_MAX];
    int item_filler [ITEMS_MAX];
    int item_class [ITEMS_MAX];
    int item_seq [ITEMS_MAX];
    bit item_phantom [ITEMS_MAX];
    int item_next [ITEMS_MAX];
    int item_gate [ITEMS_MAX];
    bit item_abandon [ITEMS_MAX];
    bit item_withdrawn [ITEMS_MAX];
    bit item_sent [ITEMS_MAX];
    realtime item_sent_time [ITEMS_MAX];
    int frame_item [ITEMS_MAX];
    int class_head [10];
    int class_tail [10];

    function automatic void add_item(int start, int words, int filler, int class_id, int seq, bit phantom);
        if (item_total == ITEMS_MAX) $fatal(1, "more than %0d frames", ITEMS_MAX);
        item_start[item_total]   = start;
        item_words[item_total]   = words;
        item_filler[item_total]  = filler;
        item_class[item_total]   = class_id;
        item_seq[item_total]     = seq;
        item_phantom[item_total] = phantom;
        item_next[item_total]    = -1;
        item_gate[item_total]    = -1;
        item_sent[item_total]    = 1'b0;
        item_abandon[item_total] = 1'b0;
        item_withdrawn[item_total] = 1'b0;
        if (class_head[class_id] < 0) class_head[class_id] = item_total;
        else item_next[class_tail[class_id]] = item_total;
        class_tail[class_id] = item_total;
        item_total++;
    endfunction

    // A VC 0 frame rebuilt from a gap has no content, so the bridge could not tell whether it
    // was a scan command and every later last scan id would be a guess.
    function automatic void vc0_phantom(int frame);
        $fatal(1, "frame %0d shows a VC 0 frame lost as a sequence gap in the case file, whose last scan id the bridge cannot know", frame);
    endfunction

    // expected transmit records
    int record_total = 0;
    int status_total = 0;
    int status_record [RECORDS_MAX];
    int status_group [RECORDS_MAX];
    bit status_skip [RECORDS_MAX];
    int status_bytes [RECORDS_MAX];
    int status_frames [RECORDS_MAX];
    int reply_total = 0;
    int reply_record [RECORDS_MAX];
    bit discard_group [65536];
    // row groups that the bridge fails at the transmit gap of a tx reset: expected, and done
    bit gap_expected [RECORDS_MAX];
    bit gap_failed_group [65536];
    // status frames expected and arrived by row group id
    int status_expected [65536];
    int status_arrived [65536];
    // row groups that may pass or fail, with the codes and columns allowed if they fail and the
    // result faults held until their status frame
    bit either_group [RECORDS_MAX];
    int either_codes [RECORDS_MAX];
    int either_columns [RECORDS_MAX];
    int either_faults [RECORDS_MAX];
    string either_first [RECORDS_MAX];
    logic [7:0] expected_bytes [longint];
    bit         received_bytes [longint];

    function automatic longint byte_key(int ordinal, int buffer, int offset);
        return (longint'(ordinal) << 40) | (longint'(buffer) << 32) | longint'(unsigned'(offset));
    endfunction

    int rx_word_total, file_frames;

    // testbench script: action, condition, argument, value
    localparam int SCRIPT_MAX = 256;
    localparam int ACT_HOLD_FRAME = 1, ACT_STOP_CLOCK = 2, ACT_BAD_CRCS = 3, ACT_HOLD_CREDIT = 4,
                   ACT_CARD_RESET = 5, ACT_ABANDON = 6, ACT_NO_RECOVERY = 7, ACT_DROP = 9,
                   ACT_BAD_CRCS_QUIET = 10;
    logic [31:0] script [4 * SCRIPT_MAX + 1];
    int          script_total = 0;
    bit          script_done [SCRIPT_MAX];
    realtime     script_time [SCRIPT_MAX];

    initial begin
        int position, ordinal, last_seen [9], start, words, info, next_start, filler;
        int kind, vc, count;
        logic [63:0] w0, w1;

        for (int c = 0; c < 10; c++) class_head[c] = -1;
        for (int v = 0; v < 9; v++) last_seen[v] = 255;
        wait (case_dir != "");

        $readmemh({case_dir, "/rx_words.hex"}, rx_words);
        $readmemh({case_dir, "/rx_frames.hex"}, rx_frames);
        $readmemh({case_dir, "/tx_expected.hex"}, expected);
        rx_word_total = int'(rx_words[0]);
        file_frames = int'(rx_frames[0]);
        if (rx_word_total <= 0 || rx_word_total >= WORDS_MAX) $fatal(1, "bad rx_words.hex");
        if (file_frames <= 0 || file_frames >= ITEMS_MAX) $fatal(1, "bad rx_frames.hex");

        // receive frames, per-VC sequence gaps become phantoms ahead of the frame that shows them
        for (int f = 0; f < file_frames; f++) begin
            start = int'(rx_frames[1 + 3 * f]);
            words = int'(rx_frames[2 + 3 * f]);
            info  = int'(rx_frames[3 + 3 * f]);
            next_start = f + 1 < file_frames ? int'(rx_frames[1 + 3 * (f + 1)]) : rx_word_total;
            filler = next_start - start - words;
            vc = info & 15;
            kind = info >> 4 & 15;
            if (start + words > rx_word_total || filler < 0) $fatal(1, "frame %0d lies outside rx_words.hex", f);
            frame_item[f] = -1;
            if (kind == 1) begin
                w0 = rx_words[1 + start + 1];
                w1 = rx_words[1 + start + 2];
                for (int v = 0; v < 9; v++) begin
                    int last;
                    last = v < 8 ? int'(w0[8 * v +: 8]) : int'(w1[7:0]);
                    while (last_seen[v] != last) begin
                        last_seen[v] = (last_seen[v] + 1) % 256;
                        if (v == 0) vc0_phantom(f);
                        add_item(0, 0, 0, v, last_seen[v], 1'b1);
                    end
                end
                frame_item[f] = item_total;
                add_item(start, words, filler, 9, 0, 1'b0);
            end else begin
                while ((last_seen[vc] + 1) % 256 != (info >> 8 & 255)) begin
                    last_seen[vc] = (last_seen[vc] + 1) % 256;
                    if (vc == 0) vc0_phantom(f);
                    add_item(0, 0, 0, vc, last_seen[vc], 1'b1);
                end
                last_seen[vc] = info >> 8 & 255;
                frame_item[f] = item_total;
                add_item(start, words, filler, vc, last_seen[vc], 1'b0);
                item_abandon[item_total - 1] = info[19];
            end
        end

        // script
        begin
            int fd;
            fd = $fopen({case_dir, "/tb_script.hex"}, "r");
            if (fd != 0) begin
                $fclose(fd);
                $readmemh({case_dir, "/tb_script.hex"}, script);
                script_total = int'(script[0]);
                if (script_total < 0 || script_total > SCRIPT_MAX) $fatal(1, "bad tb_script.hex");
            end
            for (int a = 0; a < script_total; a++) begin
                script_done[a] = 1'b0;
                if (int'(script[1 + 4 * a]) == ACT_HOLD_FRAME) begin
                    int held;
                    held = int'(script[4 + 4 * a]);
                    if (held >= file_frames || frame_item[held] < 0) $fatal(1, "script holds frame %0d, not in the case", held);
                    item_gate[frame_item[held]] = a;
                end
            end
        end

        // expected records: result bytes by row group ordinal, one status per row group, replies apart
        record_total = int'(expected[0]);
        position = 1;
        ordinal = 0;
        for (int r = 0; r < record_total; r++) begin
            kind  = int'(expected[position]);
            vc    = int'(expected[position + 1]);
            count = int'(expected[position + 2]);
            if (ordinal >= RECORDS_MAX) $fatal(1, "too many expected records");
            case (kind)
                'h00: begin
                    int buffer, offset;
                    buffer = int'(expected[position + 3][19:16]);
                    offset = int'(expected[position + 4]);
                    for (int i = 0; i < 4 * (count - 2); i++)
                        expected_bytes[byte_key(ordinal, buffer, offset + i)] =
                            expected[position + 5 + i / 4][8 * (i % 4) +: 8];
                    status_bytes[ordinal] += 4 * (count - 2);
                    status_frames[ordinal]++;
                end
                'h1e: begin
                    discard_group[int'(expected[position + 3][15:0])] = 1'b1;
                    status_skip[ordinal] = 1'b1;
                end
                'h2e: discard_group[int'(expected[position + 3][15:0])] = 1'b1;
                'h5e: begin
                    either_group[ordinal] = 1'b1;
                    either_codes[ordinal] = int'(expected[position + 4]);
                    either_columns[ordinal] = int'(expected[position + 5]);
                end
                'h4e: begin
                    discard_group[int'(expected[position + 3][15:0])] = 1'b1;
                    status_record[ordinal] = position;
                    status_group[ordinal] = int'(expected[position + 3][15:0]);
                    status_skip[ordinal] = 1'b1;
                    gap_expected[ordinal] = 1'b1;
                    status_expected[status_group[ordinal]]++;
                    ordinal++;
                end
                'h02, 'h12, 'h32: begin
                    status_record[ordinal] = position;
                    status_group[ordinal] = int'(expected[position + 3][15:0]);
                    status_expected[status_group[ordinal]]++;
                    ordinal++;
                end
                'h03, 'h13, 'h23: begin
                    if (reply_total >= RECORDS_MAX) $fatal(1, "too many expected replies");
                    reply_record[reply_total++] = position;
                end
                default: $fatal(1, "unknown expected record type %0h", kind);
            endcase
            position += 3 + count + (kind == 'h12 || kind == 'h13 ? count + 1 : kind == 'h32 ? count + 2 : 0);
            if (position >= EXPECT_MAX) $fatal(1, "tx_expected.hex too long");
        end
        status_total = ordinal;
        $display("case %s: %0d receive words, %0d frames, %0d bridge items, %0d expected records, %0d row groups, %0d replies, %0d script actions",
                 case_dir, rx_word_total, file_frames, item_total, record_total, status_total, reply_total, script_total);
    end

    // clocks and reset
    always #20000 osc_clk = !osc_clk;

    initial begin
        #200000;
        bridge_rst_n = 1'b1;
    end

    // bridge state
    bit        linked = 1'b0;
    bit        sending = 1'b0;
    int        rx_sent [9];
    int        rx_freed [9];
    int        rx_slots [9] = '{16, 6, 6, 6, 6, 6, 6, 6, 6};
    int        last_sent_seq [9] = '{255, 255, 255, 255, 255, 255, 255, 255, 255};
    // id of the last scan command sent, bad CRCs included
    logic [15:0] last_scan_id = 16'hFFFF;
    int        credit_rotation = 0;
    logic [63:0] frame_buffer [40];
    int        frame_length = 0, frame_position = 0, filler_left = 0, since_frame = 0;
    bit        train_phase = 1'b0;
    int        items_sent = 0, phantoms_sent = 0, bridge_idles = 0, credit_blocked_words = 0;
    realtime   last_progress = 0;
    int        next_seq [9] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
    int        corrupt_left = 0, corrupt_run = 0, corrupted_total = 0;
    // after a run of bad CRCs, nothing but filler until the engine asks for training
    bit        quiet_after_corrupt = 1'b0, bridge_quiet = 1'b0;
    bit        credit_held [2] = '{1'b0, 1'b0};
    int        card_resets = 0, dropped_at_reset = 0;
    // from a CONTROL write of the tx reset until the transmit gaps it leaves
    bit        tx_reset_open = 1'b0, tx_gap_seen = 1'b0;
    int        tx_filler_run = 0;

    // progress seen on the transmit side, which the script conditions test
    int        status_next = 0, reply_next = 0, results_received = 0, link_ups = 0, training_requests = 0;

    // register messages sent: reads in order, each with the SNAPSHOT write before it
    int        reads_sent = 0, snapshots_sent = 0;

    // page frame payload sent, and each scan command's time and payload count when it left
    longint    page_bytes_sent = 0, page_raw_bytes_sent = 0;
    realtime   scan_sent_time [$];
    longint    scan_sent_bytes [$], scan_sent_raw [$];
    int        read_snapshot [RECORDS_MAX];
    int        read_address [RECORDS_MAX];

    // faults and recoveries
    realtime   fault_start = -1, fault_clear = -1, recovery_link_up = -1;
    bit        recovery_open = 1'b0, passing_scan_open = 1'b0, card_reset_open = 1'b0;
    int        training_requests_at_fault = 0;
    int        recoveries_seen = 0;
    bit        no_recovery = 1'b0;
    bit        rx_paused = 1'b0;
    real       rx_offset_ps = 0.0;

    // stream counts: valid, ready, handshake and last per stream
    // valid, ready, handshake and last, then the cycles in which the stream's domain was in reset
    int unsigned stream_count [27][5];
    localparam int SNAPSHOTS_MAX = 64;
    int unsigned snapshot_low [SNAPSHOTS_MAX][27][5];
    int unsigned snapshot_high [SNAPSHOTS_MAX][27][5];
    bit          snapshot_closed [SNAPSHOTS_MAX];

    // falls of the link-up pin after the first link-up frame, each a link-down that the engine has detected
    int link_pin_falls = 0;
    always @(negedge status[1]) if (link_ups > 0) link_pin_falls++;

    function automatic bit condition_met(int condition, int argument);
        case (condition)
            0: return 1'b1;
            1: return status_next >= argument;
            2: return $realtime >= real'(argument) * 1000.0;
            3: begin
                if (!STREAMS) begin
                    fail("the case waits for a stream count, and the design has no stream_valid to count");
                    return 1'b1;
                end
                return stream_count[argument % 256][2] >= argument / 256;
            end
            4: return sram.reads >= argument;
            5: return reply_next >= argument;
            6: return results_received >= argument;
            7: return link_ups >= argument;
            8: return item_sent[frame_item[argument]];
            9: begin
                int item;
                item = frame_item[argument % 65536];
                return item_sent[item] && $realtime >= item_sent_time[item] + real'(argument / 65536) * 1.0e6;
            end
            10: return script_done[argument % 65536] && $realtime >= script_time[argument % 65536] + real'(argument / 65536) * 1.0e6;
            11: return link_pin_falls >= argument;
            default: $fatal(1, "script condition %0d is not known", condition);
        endcase
        return 1'b0;
    endfunction

    function automatic bit gate_open(int item);
        int a;
        a = item_gate[item];
        if (a < 0) return 1'b1;
        if (!condition_met(int'(script[2 + 4 * a]), int'(script[3 + 4 * a]))) return 1'b0;
        item_gate[item] = -1;
        script_done[a] = 1'b1;
        script_time[a] = $realtime;
        return 1'b1;
    endfunction

    // transmit frames freed by the bridge, each credit_delay_ns after it arrived
    realtime   tx_arrival [2][$];
    int        tx_returned [2] = '{0, 0};
    int        tx_arrived [2] = '{0, 0};
    realtime   tx_limited_since [2], tx_limited_time [2];

    function automatic void return_tx_credits();
        for (int v = 0; v < 2; v++)
            while (!credit_held[v] && tx_arrival[v].size() > 0 && tx_arrival[v][0] + credit_delay_ns * 1000.0 <= $realtime) begin
                void'(tx_arrival[v].pop_front());
                if (tx_arrived[v] - tx_returned[v] >= 8) tx_limited_time[v] += $realtime - tx_limited_since[v];
                tx_returned[v]++;
            end
    endfunction

    function automatic int credit_distance(int later, int earlier);
        return ((later - earlier) % 4096 + 4096) % 4096;
    endfunction

    function automatic bit may_send(int vc);
        if (!gate_open(class_head[vc])) return 1'b0;
        return vc == 9 || credit_distance(rx_sent[vc], rx_freed[vc]) < rx_slots[vc];
    endfunction

    // header credit field and CRC, keeping a bad CRC bad
    function automatic void finish_frame(logic [31:0] crc_spoil);
        logic [31:0] crc;
        return_tx_credits();
        if (corrupt_left > 0) begin
            if (corrupt_left == corrupt_run) open_fault();
            if (crc_spoil == 0) crc_spoil = 32'h0000_0100;
            corrupt_left--;
            corrupted_total++;
            if (corrupt_left == 0 && quiet_after_corrupt) begin
                quiet_after_corrupt = 1'b0;
                bridge_quiet = 1'b1;
            end
        end
        frame_buffer[0][51:48] = 4'(credit_rotation);
        frame_buffer[0][63:52] = 12'(tx_returned[credit_rotation]);
        credit_rotation = 1 - credit_rotation;
        crc = '1;
        for (int j = 0; j < frame_length - 1; j++) crc = crc_word64(crc, frame_buffer[j]);
        frame_buffer[frame_length - 1] = {32'd0, ~crc ^ crc_spoil};
        frame_position = 0;
        since_frame = 0;
    endfunction

    function automatic void build_idle(logic [31:0] crc_spoil);
        frame_length = 4;
        frame_buffer[0] = {32'd0, 2'b00, 6'd2, 8'd0, 4'd0, 4'(RX_TYPE_IDLE), SOF};
        frame_buffer[1] = '0;
        for (int v = 0; v < 8; v++) frame_buffer[1][8 * v +: 8] = 8'(last_sent_seq[v]);
        frame_buffer[2] = {32'd0, last_scan_id, 8'd0, 8'(last_sent_seq[8])};
        finish_frame(crc_spoil);
    endfunction

    // pick the earliest item in file order whose VC has credit, so one blocked VC never blocks the rest
    function automatic bit start_item();
        int best;
        logic [31:0] crc;
        forever begin
            best = -1;
            for (int c = 0; c < 10; c++)
                if (class_head[c] >= 0 && may_send(c) && (best < 0 || class_head[c] < best)) best = class_head[c];
            if (best < 0) return 1'b0;
            class_head[item_class[best]] = item_next[best];
            items_sent++;
            item_sent[best] = 1'b1;
            if (item_withdrawn[best]) continue;
            item_sent_time[best] = $realtime;
            if (item_class[best] < 9) begin
                rx_sent[item_class[best]]++;
                last_sent_seq[item_class[best]] = next_seq[item_class[best]];
                next_seq[item_class[best]] = (next_seq[item_class[best]] + 1) % 256;
            end
            if (item_phantom[best]) begin
                phantoms_sent++;
                continue;
            end

            frame_length = item_words[best];
            for (int j = 0; j < frame_length; j++) frame_buffer[j] = rx_words[1 + item_start[best] + j];
            crc = '1;
            for (int j = 0; j < frame_length - 1; j++) crc = crc_word64(crc, frame_buffer[j]);
            crc = frame_buffer[frame_length - 1][31:0] ^ ~crc;
            if (control_first && item_class[best] == 0) frame_buffer[0][30] = 1'b1;
            if (item_class[best] < 9) frame_buffer[0][23:16] = 8'(last_sent_seq[item_class[best]]);
            if (item_class[best] == 0) begin
                if (frame_length > 2 && frame_buffer[1][7:0] == 8'd3) last_scan_id = frame_buffer[1][31:16];
                frame_buffer[0][47:32] = last_scan_id;
                control_sent(frame_buffer[1]);
            end
            if (item_class[best] >= 1 && item_class[best] <= 8) begin
                page_bytes_sent += 8 * (frame_length - 2);
                if (frame_buffer[0][30] && frame_length >= 6) page_raw_bytes_sent += longint'(frame_buffer[3][63:32]);
            end
            if (item_class[best] == 9) build_idle(crc);
            else finish_frame(crc);
            filler_left = item_filler[best];
            last_progress = $realtime;
            return 1'b1;
        end
    endfunction

    function automatic void open_fault();
        fault_start = $realtime;
        fault_clear = $realtime;
        recovery_open = 1'b1;
        training_requests_at_fault = training_requests;
    endfunction

    // register messages as they leave, for the snapshot bounds of the counters
    function automatic void control_sent(logic [63:0] message);
        if (message[7:0] == 8'd1 && message[23:8] == 16'h0007) begin
            if (snapshots_sent >= SNAPSHOTS_MAX) $fatal(1, "too many SNAPSHOT writes");
            snapshot_low[snapshots_sent] = stream_count;
            snapshot_closed[snapshots_sent] = 1'b0;
            snapshots_sent++;
        end else if (message[7:0] == 8'd1 && message[23:8] == 16'h0002 && message[36:32] != 0) begin
            $display("note %0t ps: CONTROL write %0h leaves the bridge", $time, message[36:32]);
            if (message[35]) open_fault();
            if (message[36]) tx_reset_open = 1'b1;
        end else if (message[7:0] == 8'd3) begin
            scan_sent_time.push_back($realtime);
            scan_sent_bytes.push_back(page_bytes_sent);
            scan_sent_raw.push_back(page_raw_bytes_sent);
        end else if (message[7:0] == 8'd2) begin
            if (reads_sent >= RECORDS_MAX) $fatal(1, "too many register reads");
            read_snapshot[reads_sent] = snapshots_sent - 1;
            read_address[reads_sent] = int'(message[23:8]);
            reads_sent++;
        end
    endfunction

    function automatic bit items_pending();
        for (int c = 0; c < 10; c++) if (class_head[c] >= 0) return 1'b1;
        return 1'b0;
    endfunction

    function automatic logic [63:0] next_word();
        if (!sending) begin
            train_phase = !train_phase;
            if (linked && !train_phase) sending = 1'b1;
            return train_phase ? TRAIN_WORD_A : TRAIN_WORD_B;
        end
        if (frame_position < frame_length) return frame_buffer[frame_position++];
        if (filler_left > 0) begin
            filler_left--;
            return RX_FILLER;
        end
        since_frame++;
        if (bridge_quiet) return RX_FILLER;
        if (start_item()) return frame_buffer[frame_position++];
        if (items_pending()) credit_blocked_words++;
        if (since_frame >= idle_gap) begin
            bridge_idles++;
            build_idle('0);
            filler_left = 1;
            return frame_buffer[frame_position++];
        end
        return RX_FILLER;
    endfunction

    // forwarded clock, wandering slowly against the oscillator
    logic [63:0] line [16];

    function automatic real half_period(longint bit_time);
        real phase, wave;
        longint span;
        span = longint'(wander_us) * 1200;
        phase = real'(bit_time % span) / real'(span);
        wave = phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase;
        return RX_HALF_PS * (1.0 + (offset_ppm + wander_ppm * wave) * 1.0e-6);
    endfunction

    initial begin
        real edge_time;
        longint bit_time;
        wait (case_dir != "");
        for (int n = 0; n < 2; n++) line[n] = next_word();
        edge_time = rx_phase_ps;
        bit_time = 0;
        forever begin
            real offset;
            if (bit_time % 4 == 0) line[(bit_time / 4 + 2) % 16] = next_word();
            do begin
                offset = rx_offset_ps;
                #(edge_time + offset - $realtime);
            end while (offset != rx_offset_ps);
            rx_clk = !rx_clk;
            edge_time += half_period(bit_time);
            bit_time++;
        end
    end

    // data pins, each pair with its own fixed skew, changing half a bit before its clock edge
    for (genvar p = 0; p < 16; p++) begin : pair
        initial begin
            real change_time;
            longint bit_time;
            wait (case_dir != "");
            change_time = rx_phase_ps - half_period(0) / 2.0 + ((p * skew_step) % 16) * skew_ps / 15.0;
            bit_time = 0;
            forever begin
                real offset;
                do begin
                    offset = rx_offset_ps;
                    #(change_time + offset - $realtime);
                end while (offset != rx_offset_ps);
                rx_data[p] = line[(bit_time / 4) % 16][16 * (bit_time % 4) + p];
                change_time += half_period(bit_time) / 2.0 + half_period(bit_time > 0 ? bit_time - 1 : 0) / 2.0;
                bit_time++;
            end
        end
    end

    // transmit deserializer: a quarter bit after each edge of the edge-aligned clock
    logic [63:0] tx_history = '0;
    longint      tx_bits = 0;
    bit          tx_locked = 1'b0;
    int          tx_phase = 0, tx_candidate = -1, tx_candidate_hits = 0, tx_relocks = 0;

    initial begin
        forever begin
            @(tx_clk);
            #(TX_SAMPLE_PS);
            tx_history = {tx_history[55:0], tx_data};
            if (tx_history == 64'hFFFF_FF00_FF00_0000) begin
                int phase;
                phase = int'((tx_bits + 1) % 4);
                if (phase == tx_candidate) tx_candidate_hits++;
                else begin
                    tx_candidate = phase;
                    tx_candidate_hits = 1;
                end
                // a card reset restarts the transmit gearing, and a pattern seen after it is taken at once
                if ((tx_candidate_hits >= 3 || card_reset_open) && (!tx_locked || tx_phase != phase)) begin
                    if (tx_locked) tx_relocks++;
                    tx_locked = 1'b1;
                    tx_phase = phase;
                end
            end
            if (tx_locked && (tx_bits + 1 - tx_phase) % 4 == 0)
                tx_word({tx_history[7:0], tx_history[15:8], tx_history[23:16], tx_history[31:24]});
            tx_bits++;
        end
    end

    // transmit frames
    logic [31:0] tx_frame [70];
    int          tx_count = 0, tx_expect_words = 0, tx_junk = 0;
    // the first idle frame gives the last sequence number sent before any frame
    int          tx_next_seq [2] = '{0, 0};
    bit          tx_seq_known [2] = '{1'b0, 1'b0};
    int          frames_seen [16];
    int          status_received_bytes [RECORDS_MAX];
    int          status_received_frames [RECORDS_MAX];
    int          buffer_next [RECORDS_MAX][5];
    bit          link_up_seen = 1'b0;
    int          link_up_repeats = 0;
    // words since alignment, the end of the last good frame and its type, for the idle spacing
    longint      tx_words_seen = 0, tx_frame_end = -1;
    int          tx_last_kind = -1, idle_pairs = 0;
    // from a training request on a link that was up until the next link-up frame
    bit          link_down_open = 1'b0, link_pin_failed = 1'b0;
    realtime     link_pin_high = -1;
    realtime     link_up_time = 0, done_time = 0;

    // a card reset restarts the bridge's link state and drops what it has not sent ahead of a held frame
    function automatic void bridge_restart();
        for (int c = 0; c < 10; c++)
            while (class_head[c] >= 0 && item_gate[class_head[c]] < 0) begin
                item_sent[class_head[c]] = 1'b1;
                class_head[c] = item_next[class_head[c]];
                dropped_at_reset++;
            end
        for (int v = 0; v < 9; v++) begin
            rx_sent[v] = 0;
            rx_freed[v] = 0;
            next_seq[v] = 0;
            last_sent_seq[v] = 255;
        end
        last_scan_id = 16'hFFFF;
        for (int v = 0; v < 2; v++) begin
            tx_arrival[v].delete();
            tx_returned[v] = 0;
            tx_arrived[v] = 0;
            tx_seq_known[v] = 1'b0;
        end
        credit_rotation = 0;
        linked = 1'b0;
        sending = 1'b0;
        frame_length = 0;
        frame_position = 0;
        filler_left = 0;
        tx_count = 0;
        for (int i = 0; i < 27; i++) stream_count[i] = '{0, 0, 0, 0, 0};
    endfunction

    function automatic void take_rx_freed(int vc, int count);
        if (vc > 8) begin
            fail($sformatf("credit field names receive VC %0d", vc));
            return;
        end
        if (credit_distance(count, rx_freed[vc]) > credit_distance(rx_sent[vc], rx_freed[vc]))
            fail($sformatf("freed count %0d of VC %0d is behind %0d or beyond %0d frames sent",
                           count, vc, rx_freed[vc], rx_sent[vc]));
        else rx_freed[vc] = count;
    endfunction

    function automatic void tx_word(logic [31:0] word);
        tx_words_seen++;
        // the pin may rise as the link-up frame leaves, before it has arrived here
        if (!link_down_open || !status[1]) link_pin_high = -1;
        else if (link_pin_high < 0) link_pin_high = $realtime;
        else if ($realtime - link_pin_high > 1.0e6 && !link_pin_failed) begin
            fail("status pin 1 (link up) high for 1 us after a training request and before the link-up frame");
            link_pin_failed = 1'b1;
        end
        if (tx_count == 0) begin
            if (word[7:0] == SOF) begin
                // an idle frame waits for 64 tx cycles with nothing sent
                if (word[11:8] == 4'd1 && tx_last_kind == 1 && tx_words_seen - tx_frame_end - 1 < 64) begin
                    if (idle_pairs == 0)
                        fail($sformatf("idle frame %0d words after the previous idle frame's trailer",
                                       tx_words_seen - tx_frame_end - 1));
                    idle_pairs++;
                end
                tx_frame[0] = word;
                tx_count = 1;
                tx_filler_run = 0;
                tx_expect_words = 3 + int'(word[30:24]);
                if (word[30:24] > 7'(TX_MAX_WORDS) || word[31]) begin
                    fail($sformatf("transmit header %08h has a bad length or bit 31", word));
                    tx_count = 0;
                end
            end else if (word != TX_FILLER && word != 32'h00FF_FFFF && word != 32'h0000_00FF) begin
                tx_junk++;
                if (linked) fail($sformatf("transmit word %08h outside a frame", word));
            end
            return;
        end
        // a tx reset cuts the frame on the pins and sends filler while it lasts
        tx_filler_run = word == TX_FILLER ? tx_filler_run + 1 : 0;
        if (tx_reset_open && tx_filler_run >= 4) begin
            $display("note %0t ps: transmit frame cut by the tx reset after %0d words", $time, tx_count);
            tx_count = 0;
            tx_filler_run = 0;
            return;
        end
        tx_frame[tx_count++] = word;
        if (tx_count == tx_expect_words) begin
            tx_frame_done();
            tx_count = 0;
        end
    endfunction

    function automatic void tx_frame_done();
        int kind, vc, seq, length;
        logic [31:0] crc;
        kind   = int'(tx_frame[0][11:8]);
        vc     = int'(tx_frame[0][15:12]);
        seq    = int'(tx_frame[0][23:16]);
        length = int'(tx_frame[0][30:24]);
        crc = '1;
        for (int j = 0; j < length + 2; j++) crc = crc_word32(crc, tx_frame[j]);
        if (tx_frame[length + 2] != ~crc) begin
            // a card reset may cut the frame being sent
            if (card_reset_open) $display("note %0t ps: transmit frame cut by the card reset", $time);
            else if (tx_reset_open) $display("note %0t ps: transmit frame cut by the tx reset", $time);
            else fail($sformatf("transmit frame type %0d vc %0d seq %0d: CRC %08h, expected %08h",
                                kind, vc, seq, tx_frame[length + 2], ~crc));
            return;
        end
        frames_seen[kind]++;
        tx_last_kind = kind;
        tx_frame_end = tx_words_seen;
        if (tx_frame[1][31:16] != 0) fail($sformatf("transmit header word 1 %08h has bits 31:16 set", tx_frame[1]));
        take_rx_freed(int'(tx_frame[1][3:0]), int'(tx_frame[1][15:4]));

        if (record_file != 0) begin
            $fwrite(record_file, "%0t %0d %0d %0d %0d", $time, kind, vc, seq, length);
            for (int j = 0; j < length; j++) $fwrite(record_file, " %08h", tx_frame[2 + j]);
            $fwrite(record_file, "\n");
        end

        case (kind)
            1: begin
                logic [127:0] payload;
                if (vc != 0 || length != 4 || seq != 0) fail($sformatf("idle frame vc %0d length %0d seq %0d", vc, length, seq));
                payload = {tx_frame[5], tx_frame[4], tx_frame[3], tx_frame[2]};
                for (int v = 0; v < 9; v++) take_rx_freed(v, int'(payload[12 * v +: 12]));
                tx_gap_seen = 1'b0;
                for (int v = 0; v < 2; v++)
                    if (!tx_seq_known[v]) begin
                        tx_next_seq[v] = (int'(payload[108 + 8 * v +: 8]) + 1) % 256;
                        tx_seq_known[v] = 1'b1;
                    end else if (int'(payload[108 + 8 * v +: 8]) != (tx_next_seq[v] + 255) % 256) begin
                        if (!tx_reset_open)
                            fail($sformatf("idle frame reports last seq %0d on transmit VC %0d, %0d received",
                                           payload[108 + 8 * v +: 8], v, (tx_next_seq[v] + 255) % 256));
                        else begin
                            transmit_gap(v, (int'(payload[108 + 8 * v +: 8]) + 1 - tx_next_seq[v] + 256) % 256);
                            tx_next_seq[v] = (int'(payload[108 + 8 * v +: 8]) + 1) % 256;
                        end
                    end
                if (tx_reset_open && tx_gap_seen) tx_reset_open = 1'b0;
            end
            4: begin
                $display("note %0t ps: training request from the engine", $time);
                training_requests++;
                bridge_quiet = 1'b0;
                if (link_up_seen) link_down_open = 1'b1;
                if (link_up_seen && !recovery_open)
                    fail(no_recovery ? "training request on a healthy link"
                                     : "training request with no fault, retrain or reset to cause it");
                linked = 1'b0;
                sending = 1'b0;
                frame_length = 0;
                frame_position = 0;
            end
            5: begin
                if (linked) begin
                    link_up_repeats++;
                    if (link_up_repeats == 1) fail("link-up frame repeated without a training request");
                end else begin
                    if (!link_up_seen) link_up_time = $realtime;
                    link_up_seen = 1'b1;
                    last_progress = $realtime;
                    link_ups++;
                    $display("note %0t ps: link up", $time);
                    if (recovery_open && (training_requests > training_requests_at_fault || card_reset_open)) begin
                        realtime taken;
                        taken = $realtime - fault_clear;
                        recoveries_seen++;
                        recovery_open = 1'b0;
                        card_reset_open = 1'b0;
                        passing_scan_open = 1'b1;
                        recovery_link_up = $realtime;
                        $display("recovery %0d: fault at %0.1f us, cleared at %0.1f us, link up %0.1f us later",
                                 recoveries_seen, fault_start / 1.0e6, fault_clear / 1.0e6, taken / 1.0e6);
                        if (taken > recovery_limit_us * 1.0e6)
                            fail($sformatf("recovery took %0.1f us, the limit is %0d us", taken / 1.0e6, recovery_limit_us));
                    end
                end
                if (status[1:0] != 2'b11) fail($sformatf("link-up frame while status pins are %04b", status));
                if (rx_paused) fail("link-up frame while the forwarded clock is stopped");
                // the payload is that of an idle frame, with the freed counts of every receive VC
                if (length == 4)
                    for (int v = 0; v < 9; v++)
                        take_rx_freed(v, int'({tx_frame[5], tx_frame[4], tx_frame[3], tx_frame[2]} >> (12 * v)) & 12'hFFF);
                link_down_open = 1'b0;
                link_pin_failed = 1'b0;
                linked = 1'b1;
            end
            0, 2, 3: tx_data_frame(kind, vc, seq, length);
            default: fail($sformatf("transmit frame of reserved type %0d", kind));
        endcase
    endfunction

    // the bridge's side of a transmit gap: the missing frames are freed like received ones, and
    // every row group whose scan has left and whose status frame has not arrived is failed
    function automatic void close_open_group();
        status_next++;
        if (scan_sent_time.size() > 0) begin
            void'(scan_sent_time.pop_front());
            void'(scan_sent_bytes.pop_front());
            void'(scan_sent_raw.pop_front());
        end
    endfunction

    function automatic void transmit_gap(int vc, int missing);
        int open;
        tx_gap_seen = 1'b1;
        $display("note %0t ps: %0d frames missing on transmit VC %0d", $time, missing, vc);
        for (int k = 0; k < missing; k++) begin
            tx_arrived[vc]++;
            tx_arrival[vc].push_back($realtime);
        end
        open = scan_sent_time.size();
        for (int k = 0; k < open && status_next < status_total; k++) begin
            if (!gap_expected[status_next])
                fail($sformatf("row group %0d failed by the bridge at a transmit gap", status_group[status_next]));
            else
                $display("row group %0d: failed by the bridge at the transmit gap", status_group[status_next]);
            gap_failed_group[status_group[status_next]] = 1'b1;
            close_open_group();
        end
    endfunction

    function automatic void result_fault(string text);
        if (!either_group[status_next]) fail(text);
        else if (either_faults[status_next]++ == 0) either_first[status_next] = text;
    endfunction

    function automatic void tx_data_frame(int kind, int vc, int seq, int length);
        last_progress = $realtime;
        if (vc != (kind == 0 ? 1 : 0)) begin
            fail($sformatf("frame type %0d on transmit VC %0d", kind, vc));
            return;
        end
        if (tx_seq_known[vc] && seq != tx_next_seq[vc]) begin
            if (!tx_reset_open) fail($sformatf("transmit VC %0d seq %0d, expected %0d", vc, seq, tx_next_seq[vc]));
            else begin
                transmit_gap(vc, (seq - tx_next_seq[vc] + 256) % 256);
                tx_reset_open = 1'b0;
            end
        end
        tx_seq_known[vc] = 1'b1;
        tx_next_seq[vc] = (seq + 1) % 256;
        if (tx_arrived[vc] - tx_returned[vc] == 7) tx_limited_since[vc] = $realtime;
        tx_arrived[vc]++;
        tx_arrival[vc].push_back($realtime);

        if (kind == 3) begin
            tx_reply(length);
            return;
        end

        if (kind == 0) results_received++;
        if (kind == 0 && length >= 2 && discard_group[int'(tx_frame[2][15:0])]) return;

        if (kind == 2 && length >= 1) begin
            int group;
            group = int'(tx_frame[2][15:0]);
            if (++status_arrived[group] > status_expected[group]) begin
                fail($sformatf("status frame %0d of row group %0d (%08h %08h), %0d expected", status_arrived[group], group,
                               tx_frame[2], tx_frame[3], status_expected[group]));
                return;
            end
        end

        if (kind == 2 && length >= 1 && gap_failed_group[int'(tx_frame[2][15:0])]) begin
            $display("row group %0d: status %08h after the transmit gap, discarded", tx_frame[2][15:0], tx_frame[2]);
            return;
        end

        if (status_next >= status_total) begin
            fail($sformatf("transmit frame type %0d after the last expected status frame", kind));
            return;
        end

        if (kind == 0) begin
            int group, buffer, offset;
            if (length < 2) begin
                fail($sformatf("result frame of %0d words", length));
                return;
            end
            group  = int'(tx_frame[2][15:0]);
            buffer = int'(tx_frame[2][19:16]);
            offset = int'(tx_frame[3]);
            if (group != status_group[status_next]) begin
                fail($sformatf("result frame of row group %0d while row group %0d is open",
                               group, status_group[status_next]));
                return;
            end
            if (status_skip[status_next]) return;
            if (tx_frame[2][31:20] != 0 || buffer > 4) begin
                result_fault($sformatf("result word 0 %08h", tx_frame[2]));
                return;
            end
            if (offset != buffer_next[status_next][buffer])
                result_fault($sformatf("row group %0d buffer %0d frame starts at byte %0d, the previous one ended at %0d",
                                       group, buffer, offset, buffer_next[status_next][buffer]));
            buffer_next[status_next][buffer] = offset + 4 * (length - 2);
            status_received_frames[status_next]++;
            for (int i = 0; i < 4 * (length - 2); i++) begin
                longint key;
                logic [7:0] value;
                key = byte_key(status_next, buffer, offset + i);
                value = tx_frame[4 + i / 4][8 * (i % 4) +: 8];
                if (!expected_bytes.exists(key))
                    result_fault($sformatf("row group %0d buffer %0d byte %0d is beyond the expected buffer",
                                           group, buffer, offset + i));
                else if (received_bytes.exists(key))
                    result_fault($sformatf("row group %0d buffer %0d byte %0d sent twice", group, buffer, offset + i));
                else if (expected_bytes[key] != value)
                    result_fault($sformatf("row group %0d buffer %0d byte %0d is %02h, expected %02h",
                                           group, buffer, offset + i, value, expected_bytes[key]));
                if (expected_bytes.exists(key) && !received_bytes.exists(key)) begin
                    received_bytes[key] = 1'b1;
                    status_received_bytes[status_next]++;
                end
            end
            return;
        end

        // status frames and register replies in VC 0 order
        if (gap_expected[status_next]) begin
            fail($sformatf("status frame of row group %0d before the transmit gap that should fail it",
                           status_group[status_next]));
            close_open_group();
            return;
        end
        begin
            int position, expect_kind, count;
            position = status_record[status_next];
            expect_kind = int'(expected[position]);
            count = int'(expected[position + 2]);
            if (either_group[status_next] && kind == 2 && length >= 2 && tx_frame[2][23:16] != 0) begin
                either_failed(position);
                return;
            end
            if (either_group[status_next] && either_faults[status_next] > 0)
                fail($sformatf("%s, and the row group passed (%0d result faults)", either_first[status_next],
                               either_faults[status_next]));
            if (kind != (expect_kind & 15)) begin
                fail($sformatf("frame type %0d where type %0d is expected", kind, expect_kind & 15));
                return;
            end
            if (length != count) fail($sformatf("type %0d frame of %0d words, expected %0d", kind, length, count));
            for (int j = 0; j < count && j < length; j++) begin
                logic [31:0] mask;
                mask = expect_kind == 'h12 || expect_kind == 'h32 ? expected[position + 3 + count + j] : '1;
                if (((tx_frame[2 + j] ^ expected[position + 3 + j]) & mask) != 0)
                    fail($sformatf("row group %0d status word %0d is %08h, expected %08h mask %08h",
                                   status_group[status_next], j, tx_frame[2 + j], expected[position + 3 + j], mask));
            end
            if ((expect_kind == 'h12 || expect_kind == 'h32) && length >= 1
                && (tx_frame[2][23:16] > 31 || !expected[position + 3 + 2 * count][tx_frame[2][20:16]]))
                fail($sformatf("row group %0d status %0d is not among the allowed codes %08h",
                               status_group[status_next], tx_frame[2][23:16], expected[position + 3 + 2 * count]));
            if (expect_kind == 'h32 && length >= 1) begin
                logic [3:0] allowed;
                allowed = expected[position + 4 + 2 * count][3:0];
                if (tx_frame[2][27:24] == 0 || (tx_frame[2][27:24] & ~allowed) != 0)
                    fail($sformatf("row group %0d failed column mask %0h, a non-empty part of %0h expected",
                                   status_group[status_next], tx_frame[2][27:24], allowed));
            end
            // rates from the scan command to the status frame, on the link and of page bodies after inflation
            if (scan_sent_time.size() > 0) begin
                realtime span;
                longint bytes, raw;
                span = $realtime - scan_sent_time.pop_front();
                bytes = page_bytes_sent - scan_sent_bytes.pop_front();
                raw = page_raw_bytes_sent - scan_sent_raw.pop_front();
                $display("row group %0d: %0.1f us from its scan command, %0d bytes of page frames (%0.1f MB/s), %0d body bytes (%0.1f MB/s)",
                         status_group[status_next], span / 1.0e6, bytes, real'(bytes) / span * 1.0e6,
                         raw, real'(raw) / span * 1.0e6);
                if (min_rate_mbps > 0 && real'(raw) / span * 1.0e6 < min_rate_mbps)
                    fail($sformatf("row group %0d ran at %0.1f MB/s of page bodies, below %0.1f", status_group[status_next],
                                   real'(raw) / span * 1.0e6, min_rate_mbps));
            end
            if (expect_kind == 'h02 && passing_scan_open) begin
                passing_scan_open = 1'b0;
                $display("recovery %0d: row group %0d passed %0.1f us after the fault",
                         recoveries_seen, status_group[status_next], ($realtime - fault_start) / 1.0e6);
            end
            if (!status_skip[status_next] && status_received_bytes[status_next] != status_bytes[status_next])
                fail($sformatf("row group %0d: %0d of %0d buffer bytes received before its status frame",
                               status_group[status_next], status_received_bytes[status_next], status_bytes[status_next]));
            if (status_skip[status_next])
                $display("row group %0d: status %08h %08h %08h %08h, failed row group, result frames not compared",
                         status_group[status_next], tx_frame[2], tx_frame[3], tx_frame[4], tx_frame[5]);
            else
                $display("row group %0d: status %08h %08h %08h %08h, %0d result frames, %0d bytes (%0d frames, %0d bytes expected)",
                         status_group[status_next], tx_frame[2], tx_frame[3], tx_frame[4], tx_frame[5],
                         status_received_frames[status_next], status_received_bytes[status_next],
                         status_frames[status_next], status_bytes[status_next]);
            status_next++;
        end
    endfunction

    // a row group that may pass or fail has failed: its id, row count, status and columns are checked
    function automatic void either_failed(int position);
        int group;
        group = status_group[status_next];
        if (tx_frame[2][15:0] != 16'(group) || tx_frame[3] != expected[position + 4])
            fail($sformatf("row group %0d status words %08h %08h, expected row group %0d of %0d rows",
                           group, tx_frame[2], tx_frame[3], group, expected[position + 4]));
        if (tx_frame[2][23:16] > 31 || !either_codes[status_next][tx_frame[2][20:16]])
            fail($sformatf("row group %0d status %0d is not among the allowed codes %08h",
                           group, tx_frame[2][23:16], either_codes[status_next]));
        if (tx_frame[2][27:24] == 0 || (tx_frame[2][27:24] & ~either_columns[status_next][3:0]) != 0)
            fail($sformatf("row group %0d failed column mask %0h, a non-empty part of %0h expected",
                           group, tx_frame[2][27:24], either_columns[status_next]));
        if (scan_sent_time.size() > 0) begin
            void'(scan_sent_time.pop_front());
            void'(scan_sent_bytes.pop_front());
            void'(scan_sent_raw.pop_front());
        end
        $display("row group %0d: status %08h %08h %08h %08h, failed where it may pass or fail, result frames not compared",
                 group, tx_frame[2], tx_frame[3], tx_frame[4], tx_frame[5]);
        status_next++;
    endfunction

    // script actions other than held frames
    task automatic run_action(int a);
        int action, value;
        action = int'(script[1 + 4 * a]);
        value = int'(script[4 + 4 * a]);
        script_done[a] = 1'b1;
        script_time[a] = $realtime;
        case (action)
            ACT_STOP_CLOCK: begin
                $display("note %0t ps: forwarded clock stopped for %0d ns", $time, value);
                open_fault();
                rx_paused = 1'b1;
                rx_offset_ps += value * 1000.0;
                fork
                    begin
                        #(value * 1000.0);
                        rx_paused = 1'b0;
                        fault_clear = $realtime;
                        last_progress = $realtime;
                    end
                join_none
            end
            ACT_BAD_CRCS, ACT_BAD_CRCS_QUIET: begin
                $display("note %0t ps: the next %0d frames get bad CRCs%s", $time, value,
                         action == ACT_BAD_CRCS_QUIET ? ", then filler until a training request" : "");
                corrupt_left = value;
                corrupt_run = value;
                quiet_after_corrupt = action == ACT_BAD_CRCS_QUIET;
            end
            ACT_HOLD_CREDIT: begin
                $display("note %0t ps: transmit VC %0d credits returned again", $time, value % 2);
                credit_held[value % 2] = 1'b0;
            end
            ACT_CARD_RESET: begin
                $display("note %0t ps: bridge reset for %0d ns", $time, value);
                open_fault();
                card_reset_open = 1'b1;
                card_resets++;
                bridge_rst_n = 1'b0;
                bridge_restart();
                fork
                    begin
                        #(value * 1000.0);
                        bridge_rst_n = 1'b1;
                        fault_clear = $realtime;
                    end
                join_none
            end
            ACT_ABANDON: begin
                int abandoned;
                abandoned = 0;
                for (int i = 0; i < item_total; i++)
                    if (item_abandon[i] && !item_sent[i] && !item_phantom[i]) begin
                        item_withdrawn[i] = 1'b1;
                        abandoned++;
                    end
                $display("note %0t ps: %0d unsent frames of an abandoned row group are withdrawn", $time, abandoned);
            end
            ACT_DROP: begin
                int dropped;
                dropped = 0;
                for (int i = 0; i < item_total; i++)
                    if (item_abandon[i] && !item_sent[i] && !item_phantom[i]) begin
                        if (item_class[i] == 0) $fatal(1, "the script drops a VC 0 frame, whose last scan id the bridge cannot know");
                        item_phantom[i] = 1'b1;
                        dropped++;
                    end
                $display("note %0t ps: %0d unsent frames of an abandoned row group become sequence gaps", $time, dropped);
            end
            default: $fatal(1, "script action %0d is not known", action);
        endcase
    endtask

    initial begin
        wait (case_dir != "");
        #1;
        for (int a = 0; a < script_total; a++) begin
            if (int'(script[1 + 4 * a]) == ACT_HOLD_CREDIT) credit_held[int'(script[4 + 4 * a]) % 2] = 1'b1;
            if (int'(script[1 + 4 * a]) == ACT_NO_RECOVERY) begin
                no_recovery = 1'b1;
                script_done[a] = 1'b1;
            end
            // a clock stopped at once never gives the engine an edge
            if (int'(script[1 + 4 * a]) == ACT_STOP_CLOCK && int'(script[2 + 4 * a]) == 0) run_action(a);
        end
        forever begin
            #20000;
            for (int a = 0; a < script_total; a++) begin
                if (script_done[a] || int'(script[1 + 4 * a]) == ACT_HOLD_FRAME) continue;
                if (condition_met(int'(script[2 + 4 * a]), int'(script[3 + 4 * a]))) run_action(a);
            end
        end
    end

    // stream counts, in each stream's own clock
`ifdef SAMBAR_STREAMS
    function automatic void count_streams(int first, int last, bit in_reset);
        for (int i = first; i <= last; i++) begin
            if (in_reset) stream_count[i][4]++;
            if (dut.stream_valid[i]) stream_count[i][0]++;
            if (dut.stream_ready[i]) stream_count[i][1]++;
            if (dut.stream_valid[i] && dut.stream_ready[i]) stream_count[i][2]++;
            if (dut.stream_valid[i] && dut.stream_ready[i] && dut.stream_last[i]) stream_count[i][3]++;
        end
    endfunction

`ifdef SAMBAR_ROOTS
    always @(posedge dut.clk_rx) count_streams(0, 0, dut.root_rx);
    always @(posedge dut.clk_inf) count_streams(1, 12, dut.root_inf);
    always @(posedge dut.clk_dec) count_streams(13, 25, dut.root_dec);
    always @(posedge dut.clk_tx) count_streams(26, 26, dut.root_tx);
`else
    always @(posedge dut.clk_rx) count_streams(0, 0, 1'b0);
    always @(posedge dut.clk_inf) count_streams(1, 12, 1'b0);
    always @(posedge dut.clk_dec) count_streams(13, 25, 1'b0);
    always @(posedge dut.clk_tx) count_streams(26, 26, 1'b0);
`endif
`endif

    // streams around each domain reset: a unit's ready is low from the second cycle of its reset
    // copy, one cycle behind the root, through the first cycle after the copy falls, so no beat
    // may move in a cycle whose root was high two cycles before
`ifdef SAMBAR_ROOTS
`ifdef SAMBAR_STREAMS
    function automatic int reset_window(string domain, int first, int last, bit root, bit [1:0] history, int since);
        for (int i = first; i <= last; i++)
            if (history[1] && dut.stream_valid[i] && dut.stream_ready[i])
                fail($sformatf("stream %0d moved a beat while %s was in reset or in its first cycle after it", i, domain));
        if (history[0] && !root) return 0;
        if (since < 0) return since;
        for (int i = first; i <= last; i++)
            if (dut.stream_valid[i] && dut.stream_ready[i]) begin
                $display("note %0t ps: first beat after %s leaves reset on stream %0d, %0d cycles after the root fell",
                         $time, domain, i, since);
                return -1;
            end
        return since < 100000 ? since + 1 : -1;
    endfunction

    bit [1:0] rx_root_history = '0, inf_root_history = '0, dec_root_history = '0, tx_root_history = '0;
    int       rx_since = -1, inf_since = -1, dec_since = -1, tx_since = -1;

    always @(posedge dut.clk_rx) begin
        rx_since = reset_window("rx", 0, 0, dut.root_rx, rx_root_history, rx_since);
        rx_root_history = {rx_root_history[0], dut.root_rx};
    end
    always @(posedge dut.clk_inf) begin
        inf_since = reset_window("inf", 1, 12, dut.root_inf, inf_root_history, inf_since);
        inf_root_history = {inf_root_history[0], dut.root_inf};
    end
    always @(posedge dut.clk_dec) begin
        dec_since = reset_window("dec", 13, 25, dut.root_dec, dec_root_history, dec_since);
        dec_root_history = {dec_root_history[0], dut.root_dec};
    end
    always @(posedge dut.clk_tx) begin
        tx_since = reset_window("tx", 26, 26, dut.root_tx, tx_root_history, tx_since);
        tx_root_history = {tx_root_history[0], dut.root_tx};
    end
`ifdef SAMBAR_TX_PEER
    // the packer's port into the transmit queue follows tx's hold synchronized into dec
    bit [1:0] tx_peer_history = '0;
    int       tx_peer_since = -1;

    always @(posedge dut.clk_dec) begin
        tx_peer_since = reset_window("tx (packer port)", 25, 25, dut.tx_in_dec, tx_peer_history, tx_peer_since);
        tx_peer_history = {tx_peer_history[0], dut.tx_in_dec};
    end
`endif
`endif
`endif

    // register replies in the order of their reads
    function automatic void tx_reply(int length);
        int position, expect_kind, count, snapshot;
        if (reply_next >= reply_total) begin
            fail($sformatf("register reply %08h %08h with no read waiting", tx_frame[2], tx_frame[3]));
            return;
        end
        position = reply_record[reply_next];
        expect_kind = int'(expected[position]);
        count = int'(expected[position + 2]);
        snapshot = reply_next < reads_sent ? read_snapshot[reply_next] : -1;
        // only a counter read waits for the new shadows, so the first counter reply closes the bounds
        if (snapshot >= 0 && !snapshot_closed[snapshot] && expect_kind == 'h23) begin
            snapshot_high[snapshot] = stream_count;
            snapshot_closed[snapshot] = 1'b1;
        end
        if (length != count) fail($sformatf("register reply of %0d words, expected %0d", length, count));
        if (length >= 1 && tx_frame[2] != {16'd0, expected[position + 3][15:0]})
            fail($sformatf("register reply word 0 is %08h, the read was of %04h", tx_frame[2], expected[position + 3][15:0]));
        else if (expect_kind == 'h23 && !STREAMS) fail("counter read, and the design has no stream_valid to count");
        else if (expect_kind == 'h23 && length >= 2) begin
            int stream, which;
            int unsigned low, high, value;
            stream = (int'(expected[position + 3][15:0]) - 'h100) / 4;
            which = int'(expected[position + 3][1:0]);
            value = tx_frame[3];
            if (snapshot < 0 || stream < 0 || stream > 26) fail($sformatf("counter read of %04h without a SNAPSHOT before it", expected[position + 3][15:0]));
            else begin
                low = snapshot_low[snapshot][stream][which];
                high = snapshot_high[snapshot][stream][which];
                // a valid or ready held high while the domain is in reset may or may not be counted
                if (which < 2) low -= snapshot_low[snapshot][stream][4];
                if (value - low > high - low)
                    fail($sformatf("counter %04h (stream %0d) reads %0d, the testbench counted %0d to %0d around the SNAPSHOT",
                                   expected[position + 3][15:0], stream, value, low, high));
            end
        end else begin
            for (int j = 1; j < count && j < length; j++) begin
                logic [31:0] mask;
                mask = expect_kind == 'h13 ? expected[position + 3 + count + j] : '1;
                if (((tx_frame[2 + j] ^ expected[position + 3 + j]) & mask) != 0)
                    fail($sformatf("register %04h reads %08h, expected %08h mask %08h",
                                   expected[position + 3][15:0], tx_frame[2 + j], expected[position + 3 + j], mask));
            end
        end
        reply_next++;
    endfunction

    // diagnostic build only, it reaches into the design
`ifdef DIAGNOSE

    // the top level drives a level where link_tx takes a one-cycle link-up request
    logic link_up_level, link_up_pulse;

    initial begin
        if ($test$plusargs("link_up_pulse")) begin
            $display("note: diagnostic +link_up_pulse, the link-up request is forced to a pulse");
            link_up_level = 1'b0;
            link_up_pulse = 1'b0;
            force dut.transmit.link_up = link_up_pulse;
            forever begin
                @(posedge dut.clk_tx);
                link_up_pulse = dut.train_done_tx && !link_up_level;
                link_up_level = dut.train_done_tx;
            end
        end
    end

    // periodic view of the top-level streams, for debugging
    int scans_issued = 0;

    always @(posedge dut.clk_dec) if (dut.scan_valid && dut.scan_ready) scans_issued++;

    initial begin
        int monitor_us;
        if ($value$plusargs("monitor_us=%d", monitor_us)) begin
            forever begin
                #(monitor_us * 1.0e6);
                $display("monitor %0t ps: slots %h scans %0d scan %b/%b pg %b/%b rows %b/%b match %b/%b txq %b/%b sent %p freed %p",
                         $time, dut.rxb_slots, scans_issued, dut.scan_valid, dut.scan_ready, dut.pg_valid, dut.pg_ready,
                         dut.lane_row_valid, dut.lane_row_ready, dut.match_valid, dut.match_ready,
                         dut.txq_valid, dut.txq_ready, rx_sent, rx_freed);
            end
        end
    end

`endif

    // watchdogs and the end of the case
    initial begin
        wait (case_dir != "");
        forever begin
            #1000000;
            return_tx_credits();
            if ($realtime > timeout_us * 1.0e6) begin
                fail($sformatf("time-out after %0d us", timeout_us));
                finish_case();
            end
            if (!link_up_seen && $realtime > linkup_us * 1.0e6) begin
                fail($sformatf("no link-up frame within %0d us (transmit aligned %0d, status %04b)",
                               linkup_us, tx_locked, status));
                finish_case();
            end
            if (rx_paused) last_progress = $realtime;
            if (link_up_seen && $realtime - last_progress > stall_us * 1.0e6) begin
                fail($sformatf("no progress for %0d us: %0d of %0d status frames, %0d of %0d bridge items sent",
                               stall_us, status_next, status_total, items_sent, item_total));
                finish_case();
            end
            if (status_next == status_total && reply_next == reply_total && !items_pending() && done_time == 0)
                done_time = $realtime;
            if (done_time != 0 && $realtime - done_time > drain_us * 1.0e6) finish_case();
        end
    end

    task automatic finish_case();
        for (int v = 0; v < 9; v++)
            if (class_head[v] >= 0)
                fail($sformatf("receive VC %0d still holds unsent frames, %0d sent and %0d freed",
                               v, rx_sent[v], rx_freed[v]));
        if (status_next != status_total)
            fail($sformatf("%0d of %0d status frames received", status_next, status_total));
        if (reply_next != reply_total)
            fail($sformatf("%0d of %0d register replies received", reply_next, reply_total));
        for (int a = 0; a < script_total; a++)
            if (!script_done[a]) fail($sformatf("script action %0d (%0d) never ran", a, script[1 + 4 * a]));
        if (recovery_open) fail("a fault was not followed by a recovery");
        if (sram.errors != 0) fail($sformatf("%0d errors at the SRAM pins", sram.errors));
        $display("link up at %0.1f us, %0d bridge items sent (%0d phantom), %0d bridge idle frames, %0d words held for receive credit",
                 link_up_time / 1.0e6, items_sent, phantoms_sent, bridge_idles, credit_blocked_words);
        $display("transmit frames: %0d result, %0d status, %0d idle, %0d link-up (%0d repeated), %0d training request, %0d realignments",
                 frames_seen[0], frames_seen[2], frames_seen[1], frames_seen[5], link_up_repeats, frames_seen[4], tx_relocks);
        if (idle_pairs > 1) $display("%0d idle frames followed an idle frame within 64 words", idle_pairs);
        $display("transmit credit: returned after %0d ns, engine at its limit for %0.1f us on VC 0 and %0.1f us on VC 1",
                 credit_delay_ns, tx_limited_time[0] / 1.0e6, tx_limited_time[1] / 1.0e6);
        if (STREAMS)
            for (int i = 0; i < 27; i++)
                $display("stream %0d: %0d valid, %0d ready, %0d beats, %0d last", i,
                         stream_count[i][0], stream_count[i][1], stream_count[i][2], stream_count[i][3]);
        $display("simulated %0.1f us", $realtime / 1.0e6);
        if (record_file != 0) $fclose(record_file);
        if (errors == 0) $display("RESULT PASS %s", case_dir);
        else $display("RESULT FAIL %s: %0d errors", case_dir, errors);
        $finish;
    endtask

endmodule
