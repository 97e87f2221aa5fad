`timescale 1ns/1ps

module inflate_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    logic        in_valid = 1'b0;
    logic        in_ready;
    logic [31:0] in_data = '0;
    logic [2:0]  in_bytes = '0;
    logic        in_last = 1'b0;
    logic        out_valid;
    logic        out_ready = 1'b0;
    logic [31:0] out_data;
    logic [2:0]  out_bytes;
    logic        out_last;
    logic [3:0]  out_status;
    logic [31:0] out_crc;
    logic [31:0] out_size;

    inflate_engine dut (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .in_bytes   (in_bytes),
        .in_last    (in_last),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .out_bytes  (out_bytes),
        .out_last   (out_last),
        .out_status (out_status),
        .out_crc    (out_crc),
        .out_size   (out_size)
    );

    // pages of the case file
    byte unsigned in_mem[$];
    byte unsigned exp_mem[$];
    string        page_label[$];
    int           page_in_start[$];
    int           page_in_len[$];
    int           page_exp_start[$];
    int           page_out_len[$];
    int           page_status[$];
    int           page_check[$];
    logic [31:0]  page_crc[$];
    int           num_pages = 0;

    // run options
    string  case_path;
    int     in_gap = 0;
    int     out_gap = 0;
    int     short_beats = 0;
    int     seed = 1;
    longint reset_at = -1;
    int     reset_len = 6;
    int     idle_limit = 20000;
    longint cycle_limit = 20000000;

    int     errors = 0;
    longint cycle = 0;
    longint last_progress = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    task automatic load_case();
        int          fd;
        int          code;
        string       line;
        string       token;
        string       label;
        int          in_len;
        int          status;
        int          out_len;
        logic [31:0] crc;
        int          check;
        logic [31:0] word;

        fd = $fopen(case_path, "r");
        if (fd == 0) begin
            $display("ERROR cannot open %s", case_path);
            $finish;
        end
        code = $fgets(line, fd);
        forever begin
            code = $fscanf(fd, "%s", token);
            if (code != 1 || token == "end") break;
            if (token != "page") begin
                $display("ERROR unexpected token '%s' in %s", token, case_path);
                $finish;
            end
            code = $fscanf(fd, "%s %d %d %d %h %d", label, in_len, status, out_len, crc, check);
            if (code != 6) begin
                $display("ERROR bad page line in %s", case_path);
                $finish;
            end
            page_label.push_back(label);
            page_in_start.push_back(in_mem.size());
            page_in_len.push_back(in_len);
            page_exp_start.push_back(exp_mem.size());
            page_out_len.push_back(out_len);
            page_status.push_back(status);
            page_crc.push_back(crc);
            page_check.push_back(check);
            for (int i = 0; i < (in_len + 3) / 4; i++) begin
                code = $fscanf(fd, "%h", word);
                for (int b = 0; b < 4; b++)
                    if (4 * i + b < in_len) in_mem.push_back(word[8*b +: 8]);
            end
            if (check != 0) begin
                for (int i = 0; i < (out_len + 3) / 4; i++) begin
                    code = $fscanf(fd, "%h", word);
                    for (int b = 0; b < 4; b++)
                        if (4 * i + b < out_len) exp_mem.push_back(word[8*b +: 8]);
                end
            end
        end
        if (token != "end") begin
            $display("ERROR %s ends without 'end'", case_path);
            $finish;
        end
        $fclose(fd);
        num_pages = page_label.size();
    endtask

    // xorshift, one state per process so that stalls on one side do not shift the other
    function automatic logic [31:0] next_random(ref logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
        logic [31:0] c;
        c = crc ^ {24'd0, data};
        for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
        return c;
    endfunction

    // driver state
    logic [31:0] drive_random;
    int          drive_page = 0;
    int          drive_pos = 0;
    bit          drive_last_done[$];
    longint      first_in_cycle[$];

    // monitor state
    logic [31:0] monitor_random;
    int          monitor_page = 0;
    int          monitor_pos = 0;
    int          page_errors = 0;
    logic [31:0] monitor_crc = 32'hFFFF_FFFF;
    bit          holding = 1'b0;
    logic [2:0]  held_bytes;
    logic [31:0] held_data;
    logic        held_last;
    logic [3:0]  held_status;
    logic [31:0] held_crc;
    logic [31:0] held_size;

    bit          started = 1'b0;
    longint      symbol_waits = 0;
    bit          in_reset_window = 1'b0;
    int          pages_ok = 0;
    int          pages_failed = 0;
    int          pages_dropped = 0;

    function automatic bit held_beat_changed();
        if (out_bytes != held_bytes || out_last != held_last) return 1'b1;
        for (int b = 0; b < 4; b++)
            if (b < held_bytes && out_data[8*b +: 8] != held_data[8*b +: 8]) return 1'b1;
        if (held_last && (out_status != held_status || out_crc != held_crc || out_size != held_size))
            return 1'b1;
        return 1'b0;
    endfunction

    task automatic page_fail(string message);
        page_errors++;
        if (page_errors <= 5)
            $display("PAGE %0d %s FAIL: %s", monitor_page, page_label[monitor_page], message);
        fail($sformatf("page %0d %s: %s", monitor_page, page_label[monitor_page], message));
    endtask

    task automatic monitor_beat();
        bit in_done;
        int expected_status;

        if (monitor_page >= num_pages) begin
            fail("output beat after the last page");
            return;
        end
        if (out_bytes > 3'd4) page_fail($sformatf("out_bytes %0d", out_bytes));
        for (int b = 0; b < 4; b++) begin
            if (b < out_bytes) begin
                if (page_status[monitor_page] == 0) begin
                    if (monitor_pos >= page_out_len[monitor_page])
                        page_fail($sformatf("extra byte %02x at offset %0d", out_data[8*b +: 8], monitor_pos));
                    else if (page_check[monitor_page] != 0 &&
                             out_data[8*b +: 8] != exp_mem[page_exp_start[monitor_page] + monitor_pos])
                        page_fail($sformatf("byte %0d expected %02x got %02x", monitor_pos,
                                            exp_mem[page_exp_start[monitor_page] + monitor_pos], out_data[8*b +: 8]));
                end
                monitor_crc = crc_byte(monitor_crc, out_data[8*b +: 8]);
                monitor_pos++;
            end
        end
        if (!out_last) return;

        // the page's last input beat moves on this edge or moved before
        in_done = drive_last_done[monitor_page] ||
                  (in_valid && in_ready && in_last && drive_page == monitor_page);
        if (!in_done) page_fail("last output beat before the page's last input beat");
        expected_status = page_status[monitor_page];
        if (out_status != expected_status[3:0])
            page_fail($sformatf("status %0d expected %0d after %0d bytes", out_status, expected_status, monitor_pos));
        if (expected_status == 0) begin
            if (monitor_pos != page_out_len[monitor_page])
                page_fail($sformatf("%0d bytes expected %0d", monitor_pos, page_out_len[monitor_page]));
            if (~monitor_crc != page_crc[monitor_page])
                page_fail($sformatf("bytes have CRC %08x expected %08x", ~monitor_crc, page_crc[monitor_page]));
            if (out_crc != page_crc[monitor_page])
                page_fail($sformatf("out_crc %08x expected %08x", out_crc, page_crc[monitor_page]));
            if (out_size != page_out_len[monitor_page])
                page_fail($sformatf("out_size %0d expected %0d", out_size, page_out_len[monitor_page]));
        end
        if (page_errors == 0) begin
            pages_ok++;
            $display("PAGE %0d %s ok bytes %0d cycles %0d waits %0d", monitor_page, page_label[monitor_page],
                     monitor_pos, cycle - first_in_cycle[monitor_page] + 1, symbol_waits);
        end else begin
            pages_failed++;
        end
        monitor_page++;
        monitor_pos = 0;
        page_errors = 0;
        monitor_crc = 32'hFFFF_FFFF;
        symbol_waits = 0;
    endtask

    task automatic present_beat();
        int count;
        int remaining;

        if (drive_page >= num_pages || next_random(drive_random) % 100 < 32'(in_gap)) begin
            in_valid <= 1'b0;
            return;
        end
        remaining = page_in_len[drive_page] - drive_pos;
        count = short_beats != 0 ? 1 + int'(next_random(drive_random) % 4) : 4;
        if (count > remaining) count = remaining;
        for (int b = 0; b < 4; b++)
            in_data[8*b +: 8] <= b < count ? in_mem[page_in_start[drive_page] + drive_pos + b] : 8'h00;
        in_bytes <= 3'(count);
        in_last <= count == remaining;
        in_valid <= 1'b1;
    endtask

    // a reset drops the pages in flight, and both sides resume at the page
    // after the newest one that has started
    task automatic reset_drop();
        int resume;

        resume = drive_pos > 0 ? drive_page + 1 : drive_page;
        for (int p = monitor_page; p < resume; p++) begin
            $display("PAGE %0d %s dropped by reset", p, page_label[p]);
            pages_dropped++;
        end
        if (resume > monitor_page) begin
            monitor_page = resume;
            monitor_pos = 0;
            page_errors = 0;
            monitor_crc = 32'hFFFF_FFFF;
        end
        drive_page = resume;
        drive_pos = 0;
        holding = 1'b0;
    endtask

    bit rst_seen = 1'b0;

    always @(posedge clk) rst_seen <= rst;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (rst) begin
            // in_ready is a register that the reset clears, so it may still be high on the first
            // edge of a reset; the beat is dropped with its page, as the sender's is, since the
            // sender's reset copy rises in the same cycle
            if (cycle > 0 && rst_seen && in_valid && in_ready) fail("input beat accepted after the first cycle of rst");
            if (started && !in_reset_window) reset_drop();
            in_reset_window = 1'b1;

            // only the reset cases offer beats while rst is high
            if (reset_at > 0) present_beat();
            else in_valid <= 1'b0;
        end else begin
            in_reset_window = 1'b0;

            // monitor
            if (holding) begin
                if (!out_valid) fail("out_valid dropped before its beat moved");
                else if (held_beat_changed()) fail("output beat changed while out_ready was low");
            end
            if (out_valid && out_ready) begin
                holding = 1'b0;
                last_progress = cycle;
                monitor_beat();
            end else if (out_valid) begin
                holding = 1'b1;
                held_bytes = out_bytes;
                held_data = out_data;
                held_last = out_last;
                held_status = out_status;
                held_crc = out_crc;
                held_size = out_size;
            end else begin
                holding = 1'b0;
            end

            // driver
            if (in_valid && in_ready) begin
                started = 1'b1;
                last_progress = cycle;
                if (drive_pos == 0) first_in_cycle[drive_page] = cycle;
                drive_pos += int'(in_bytes);
                if (in_last) begin
                    drive_last_done[drive_page] = 1'b1;
                    drive_page++;
                    drive_pos = 0;
                end
            end
            if (!(in_valid && !in_ready)) present_beat();
        end

        out_ready <= next_random(monitor_random) % 100 >= 32'(out_gap);

        // symbol cycles lost to input bits, by hierarchical reference
        if (!rst && dut.decoder.symbol_wait) symbol_waits++;

        if (cycle - last_progress > idle_limit) begin
            fail($sformatf("no beat moved for %0d cycles, output at byte %0d of page %0d %s, input at byte %0d of page %0d",
                           idle_limit, monitor_pos, monitor_page,
                           monitor_page < num_pages ? page_label[monitor_page] : "(none)", drive_pos, drive_page));
            finish_run();
        end
        if (cycle > cycle_limit) begin
            fail("cycle limit reached");
            finish_run();
        end
    end

    task automatic finish_run();
        for (int p = monitor_page; p < num_pages; p++) begin
            $display("PAGE %0d %s FAIL: no last output beat", p, page_label[p]);
            pages_failed++;
        end
        $display("SUMMARY pages %0d ok %0d failed %0d dropped %0d errors %0d cycles %0d",
                 num_pages, pages_ok, pages_failed, pages_dropped, errors, cycle);
        if (errors == 0 && pages_failed == 0) $display("RESULT PASS");
        else $display("RESULT FAIL");
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $display("ERROR +case=<file> missing");
            $finish;
        end
        void'($value$plusargs("in_gap=%d", in_gap));
        void'($value$plusargs("out_gap=%d", out_gap));
        void'($value$plusargs("short=%d", short_beats));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("reset_at=%d", reset_at));
        void'($value$plusargs("reset_len=%d", reset_len));
        void'($value$plusargs("idle_limit=%d", idle_limit));
        load_case();
        drive_random = 32'h1234_5678 ^ 32'(seed);
        monitor_random = 32'h9E37_79B9 ^ (32'(seed) << 7);
        for (int p = 0; p < num_pages; p++) begin
            drive_last_done.push_back(1'b0);
            first_in_cycle.push_back(0);
        end
        $display("CASE %s pages %0d in_gap %0d out_gap %0d short %0d seed %0d",
                 case_path, num_pages, in_gap, out_gap, short_beats, seed);

    end

    always @(posedge clk)
        rst <= cycle < 7 || (reset_at > 0 && cycle >= reset_at && cycle < reset_at + reset_len);

    // finish once every page is out, after a short wait for stray beats
    initial begin
        wait (num_pages > 0 || cycle > 2);
        wait (monitor_page >= num_pages && drive_page >= num_pages);
        repeat (40) @(posedge clk);
        finish_run();
    end

endmodule
