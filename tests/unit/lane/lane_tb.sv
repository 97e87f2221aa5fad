`timescale 1ns/1ps

module lane_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    logic         scan_valid = 1'b0;
    logic         scan_ready;
    logic [31:0]  scan_rows = '0;
    logic [15:0]  scan_group = '0;
    logic         pg_valid = 1'b0;
    logic         pg_ready;
    logic [255:0] pg_desc = '0;
    logic [127:0] pg_data = '0;
    logic [4:0]   pg_bytes = '0;
    logic         pg_first = 1'b0;
    logic         pg_last = 1'b0;
    logic [3:0]   pg_status = '0;
    logic         row_valid;
    logic         row_ready = 1'b0;
    logic [127:0] row_value;
    logic [2:0]   row_count;
    logic [3:0]   row_failed;
    logic         row_end;
    logic [3:0]   lane_status;
    logic         lookup_valid;
    logic         lookup_ready = 1'b1;
    logic [37:0]  lookup_addr;
    logic [1:0]   lookup_mask;
    logic         answer_valid = 1'b0;
    logic         answer_ready;
    logic [63:0]  answer_data = '0;
    logic [1:0]   answer_error = '0;
    logic         dict_valid, lane_idle;

    decode_lane dut (
        .clk          (clk),
        .rst          (rst),
        .scan_valid   (scan_valid),
        .scan_ready   (scan_ready),
        .scan_rows    (scan_rows),
        .scan_group   (scan_group),
        .pg_valid     (pg_valid),
        .pg_ready     (pg_ready),
        .pg_desc      (pg_desc),
        .pg_data      (pg_data),
        .pg_bytes     (pg_bytes),
        .pg_first     (pg_first),
        .pg_last      (pg_last),
        .pg_status    (pg_status),
        .row_valid    (row_valid),
        .row_ready    (row_ready),
        .row_value    (row_value),
        .row_count    (row_count),
        .row_failed   (row_failed),
        .row_end      (row_end),
        .lane_status  (lane_status),
        .lookup_valid (lookup_valid),
        .lookup_ready (lookup_ready),
        .lookup_addr  (lookup_addr),
        .lookup_mask  (lookup_mask),
        .answer_valid (answer_valid),
        .answer_ready (answer_ready),
        .answer_data  (answer_data),
        .answer_error (answer_error),
        .answer_abort (1'b0),
        .dict_valid   (dict_valid),
        .dict_ready   (1'b0),
        .dict_addr    (),
        .dict_data    (),
        .dict_last    (),
        .dict_written (1'b0),
        .lane_idle    (lane_idle)
    );

    localparam int EXACT = 0;
    localparam int FAILED = 1;

    // row groups and pages of the case file
    string        group_label[$];
    int           group_rows[$];
    int           group_id[$];
    int           group_status[$];
    int           group_floor[$];
    int           group_first_page[$];
    int           group_pages[$];
    int           group_expect_start[$];
    byte unsigned expect_mode[$];
    int unsigned  expect_value[$];
    string        page_label[$];
    logic [255:0] page_desc[$];
    int           page_status[$];
    int           page_bytes[$];
    int           page_start[$];
    int           page_group[$];
    byte unsigned page_mem[$];
    int           num_groups = 0;
    int           num_pages = 0;

    // run options
    string  case_path;
    int     pg_gap = 0;
    int     row_gap = 0;
    int     short_beats = 0;
    int     engine_beats = 0;
    int     seed = 1;
    longint reset_at = -1;
    int     reset_len = 6;
    int     idle_limit = 20000;
    // the specification's bound on run FIFO entries
    int     run_limit = 308;
    int     run_most = 0;
    int     slot_limit = 14;
    longint cycle_limit = 5000000;

    int     errors = 0;
    longint cycle = 0;
    longint last_progress = 0;
    bit     loaded = 1'b0;

    task automatic fail(string message);
        errors++;
        if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    task automatic load_case();
        int           fd;
        int           code;
        string        line;
        string        token;
        string        label;
        int           rows;
        int           id;
        int           status;
        int           floor;
        int           pages;
        int           records;
        int           count;
        int           mode;
        logic [31:0]  value;
        logic [63:0]  word [4];
        int           bytes;
        logic [31:0]  data;

        fd = $fopen(case_path, "r");
        if (fd == 0) begin
            $display("ERROR cannot open %s", case_path);
            $finish;
        end
        code = $fgets(line, fd);
        forever begin
            code = $fscanf(fd, "%s", token);
            if (code != 1 || token == "end") break;
            if (token != "group") begin
                $display("ERROR unexpected token '%s' in %s", token, case_path);
                $finish;
            end
            code = $fscanf(fd, "%s %d %d %d %d %d", label, rows, id, status, floor, pages);
            if (code != 6) begin
                $display("ERROR bad group line in %s", case_path);
                $finish;
            end
            group_label.push_back(label);
            group_rows.push_back(rows);
            group_id.push_back(id);
            group_status.push_back(status);
            group_floor.push_back(floor);
            group_first_page.push_back(page_label.size());
            group_pages.push_back(pages);
            for (int p = 0; p < pages; p++) begin
                code = $fscanf(fd, "%s %s %h %h %h %h %d %d", token, label, word[0], word[1], word[2], word[3],
                               status, bytes);
                if (code != 8 || token != "page") begin
                    $display("ERROR bad page line in %s", case_path);
                    $finish;
                end
                page_label.push_back(label);
                page_desc.push_back({word[3], word[2], word[1], word[0]});
                page_status.push_back(status);
                page_bytes.push_back(bytes);
                page_start.push_back(page_mem.size());
                page_group.push_back(group_label.size() - 1);
                for (int i = 0; i < (bytes + 3) / 4; i++) begin
                    code = $fscanf(fd, "%h", data);
                    for (int b = 0; b < 4; b++)
                        if (4 * i + b < bytes) page_mem.push_back(data[8*b +: 8]);
                end
            end
            code = $fscanf(fd, "%s %d", token, records);
            if (code != 2 || token != "rows") begin
                $display("ERROR bad rows line in %s", case_path);
                $finish;
            end
            group_expect_start.push_back(expect_mode.size());
            for (int r = 0; r < records; r++) begin
                code = $fscanf(fd, "%d %d %h", count, mode, value);
                for (int i = 0; i < count; i++) begin
                    expect_mode.push_back(8'(mode));
                    expect_value.push_back(value);
                end
            end
            if (expect_mode.size() - group_expect_start[$] != rows) begin
                $display("ERROR group %s lists %0d rows, expected %0d", group_label[$],
                         expect_mode.size() - group_expect_start[$], rows);
                $finish;
            end
        end
        if (token != "end") begin
            $display("ERROR %s ends without 'end'", case_path);
            $finish;
        end
        $fclose(fd);
        num_groups = group_label.size();
        num_pages = page_label.size();
    endtask

    function automatic logic [31:0] next_random(ref logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // scan and page drivers
    logic [31:0] scan_random;
    logic [31:0] page_random;
    int          scan_next = 0;
    bit          scan_taken[$];
    int          drive_page = 0;
    int          drive_pos = 0;

    // row monitor
    logic [31:0] row_random;
    int          monitor_group = 0;
    int          monitor_row = 0;
    int          group_errors = 0;
    longint      first_row_cycle = -1;
    longint      last_row_cycle = -1;
    bit          holding = 1'b0;
    logic [127:0] held_value;
    logic [2:0]  held_count;
    logic [3:0]  held_failed;
    logic        held_end;

    bit          started = 1'b0;
    bit          in_reset_window = 1'b0;
    int          groups_ok = 0;
    int          groups_failed = 0;
    int          groups_dropped = 0;

    task automatic group_fail(string message);
        group_errors++;
        if (group_errors <= 5)
            $display("GROUP %0d %s FAIL: %s", monitor_group, group_label[monitor_group], message);
        fail($sformatf("group %0d %s: %s", monitor_group, group_label[monitor_group], message));
    endtask

    function automatic bit held_beat_changed();
        if (row_count != held_count || row_end != held_end) return 1'b1;
        for (int i = 0; i < 4; i++)
            if (i < held_count && (row_failed[i] != held_failed[i] ||
                                   (!held_failed[i] && row_value[32*i +: 32] != held_value[32*i +: 32])))
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic next_group();
        monitor_group++;
        monitor_row = 0;
        group_errors = 0;
        first_row_cycle = -1;
        last_row_cycle = -1;
    endtask

    task automatic monitor_beat();
        int rows;
        int expected_count;
        int index;
        int mode;

        if (monitor_group >= num_groups) begin
            fail("row beat after the last row group");
            return;
        end
        if (!scan_taken[monitor_group]) begin
            group_fail("row beat before the scan handshake");
        end
        rows = group_rows[monitor_group];
        expected_count = rows - monitor_row < 4 ? rows - monitor_row : 4;
        if (int'(row_count) != expected_count)
            group_fail($sformatf("row %0d: count %0d expected %0d", monitor_row, row_count, expected_count));
        if (row_end != (monitor_row + expected_count >= rows))
            group_fail($sformatf("row %0d: end %0d of %0d rows", monitor_row, row_end, rows));
        for (int i = 0; i < 4; i++) begin
            if (i < expected_count) begin
                index = group_expect_start[monitor_group] + monitor_row + i;
                mode = int'(expect_mode[index]);
                if (mode == FAILED && !row_failed[i])
                    group_fail($sformatf("row %0d: good (%08x), expected failed", monitor_row + i, row_value[32*i +: 32]));
                else if (mode == EXACT && row_failed[i])
                    group_fail($sformatf("row %0d: failed, expected %08x", monitor_row + i, expect_value[index]));
                else if (mode != FAILED && !row_failed[i] && row_value[32*i +: 32] != expect_value[index])
                    group_fail($sformatf("row %0d: %08x expected %08x", monitor_row + i, row_value[32*i +: 32],
                                         expect_value[index]));
            end
        end
        if (first_row_cycle < 0) first_row_cycle = cycle;
        last_row_cycle = cycle;
        monitor_row += expected_count;
        if (!row_end && monitor_row < rows) return;

        if (row_end && int'(lane_status) != group_status[monitor_group])
            group_fail($sformatf("lane_status %0d expected %0d", lane_status, group_status[monitor_group]));
        if (group_errors == 0) begin
            groups_ok++;
            $display("GROUP %0d %s ok rows %0d cycles %0d floor %0d", monitor_group, group_label[monitor_group],
                     rows, last_row_cycle - first_row_cycle + 1, group_floor[monitor_group]);
        end else begin
            groups_failed++;
        end
        next_group();
    endtask

    task automatic present_scan();
        if (scan_next >= num_groups) begin
            scan_valid <= 1'b0;
            return;
        end
        scan_rows <= 32'(group_rows[scan_next]);
        scan_group <= 16'(group_id[scan_next]);
        scan_valid <= 1'b1;
    endtask

    task automatic present_beat();
        int count;
        int remaining;
        bit apart;

        if (drive_page >= num_pages || !scan_taken[page_group[drive_page]] ||
            next_random(page_random) % 100 < 32'(pg_gap)) begin
            pg_valid <= 1'b0;
            return;
        end
        remaining = page_bytes[drive_page] - drive_pos;
        // an inflate engine's port sends whole words, then the last 0 to 3 bytes with the status
        count = engine_beats != 0 ? 4 : short_beats != 0 ? 1 + int'(next_random(page_random) % 16) : 16;
        if (count > remaining) count = remaining;
        apart = engine_beats != 0 && remaining == 4;
        for (int b = 0; b < 16; b++)
            pg_data[8*b +: 8] <= b < count ? page_mem[page_start[drive_page] + drive_pos + b] :
                                 engine_beats != 0 ? 8'(next_random(page_random)) : 8'h00;
        pg_desc <= page_desc[drive_page];
        pg_bytes <= 5'(count);
        pg_first <= drive_pos == 0;
        pg_last <= count == remaining && !apart;
        pg_status <= count == remaining && !apart ? 4'(page_status[drive_page]) : 4'd0;
        pg_valid <= 1'b1;
    endtask

    // a reset drops every row group whose scan was taken and that has not
    // ended, and the drivers go on with the next scan
    task automatic reset_drop();
        for (int g = monitor_group; g < scan_next; g++) begin
            $display("GROUP %0d %s dropped by reset", g, group_label[g]);
            groups_dropped++;
        end
        if (scan_next > monitor_group) begin
            monitor_group = scan_next - 1;
            next_group();
        end
        while (drive_page < num_pages && page_group[drive_page] < scan_next) drive_page++;
        drive_pos = 0;
        holding = 1'b0;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (!loaded) begin
            // nothing to drive before the case is read
        end else if (rst) begin
            // The reset acts on the first edge where rst is high, so a beat may still move on that
            // edge. It is lost with the reset, like every beat taken before it.
            if (in_reset_window && scan_valid && scan_ready) fail("scan accepted while rst is high");
            if (in_reset_window && pg_valid && pg_ready) fail("page beat accepted while rst is high");
            if (in_reset_window && (scan_ready || pg_ready || row_valid))
                fail("scan_ready, pg_ready or row_valid high after the first edge of the reset");
            if (!in_reset_window && scan_valid && scan_ready) begin
                started = 1'b1;
                scan_taken[scan_next] = 1'b1;
                scan_next++;
            end
            if (started && !in_reset_window) reset_drop();
            in_reset_window = 1'b1;

            // only the reset cases offer transfers while rst is high
            if (reset_at > 0) begin
                present_scan();
                present_beat();
            end else begin
                scan_valid <= 1'b0;
                pg_valid <= 1'b0;
            end
        end else begin
            in_reset_window = 1'b0;

            // row monitor
            if (holding) begin
                if (!row_valid) fail("row_valid dropped before its beat moved");
                else if (held_beat_changed()) fail("row beat changed while row_ready was low");
            end
            if (row_valid && row_ready) begin
                holding = 1'b0;
                last_progress = cycle;
                monitor_beat();
            end else if (row_valid) begin
                holding = 1'b1;
                held_value = row_value;
                held_count = row_count;
                held_failed = row_failed;
                held_end = row_end;
            end else begin
                holding = 1'b0;
            end

            if (lookup_valid || dict_valid) fail("SRAM lookup or write although every dictionary is on chip");

            // scan driver
            if (scan_valid && scan_ready) begin
                started = 1'b1;
                last_progress = cycle;
                if (monitor_group < scan_next)
                    fail($sformatf("scan of %s accepted before row group %s ended", group_label[scan_next],
                                   group_label[monitor_group]));
                scan_taken[scan_next] = 1'b1;
                scan_next++;
            end
            if (!(scan_valid && !scan_ready)) present_scan();

            // page driver
            if (pg_valid && pg_ready) begin
                last_progress = cycle;
                drive_pos += int'(pg_bytes);
                if (pg_last) begin
                    drive_page++;
                    drive_pos = 0;
                end
            end
            if (!(pg_valid && !pg_ready)) present_beat();
        end

        row_ready <= next_random(row_random) % 100 >= 32'(row_gap);

        // the writer fills the slot at its position and the one after, which must not be the
        // slot being read
        if (!rst && 5'(dut.payload.slot - dut.payload.read_slot) > 5'(slot_limit))
            fail($sformatf("payload buffer at %0d slots, above %0d", 5'(dut.payload.slot - dut.payload.read_slot), slot_limit));

        if (!rst && int'(dut.run_level) > run_most) begin
            run_most = int'(dut.run_level);
            if (run_most > run_limit) fail($sformatf("run FIFO holds %0d entries, above %0d", run_most, run_limit));
        end

        if (loaded && cycle - last_progress > idle_limit) begin
            fail($sformatf("no beat moved for %0d cycles, output at row %0d of row group %0d %s, input at byte %0d of page %0d %s",
                           idle_limit, monitor_row, monitor_group,
                           monitor_group < num_groups ? group_label[monitor_group] : "(none)", drive_pos, drive_page,
                           drive_page < num_pages ? page_label[drive_page] : "(none)"));
            finish_run();
        end
        if (cycle > cycle_limit) begin
            fail("cycle limit reached");
            finish_run();
        end
    end

    always @(posedge clk)
        rst <= cycle < 7 || (reset_at > 0 && cycle >= reset_at && cycle < reset_at + reset_len);

    task automatic finish_run();
        for (int g = monitor_group; g < num_groups; g++) begin
            $display("GROUP %0d %s FAIL: ended after %0d of %0d rows", g, group_label[g],
                     g == monitor_group ? monitor_row : 0, group_rows[g]);
            groups_failed++;
        end
        if (drive_page < num_pages)
            fail($sformatf("page %0d %s of %s not taken", drive_page, page_label[drive_page],
                           group_label[page_group[drive_page]]));
        $display("RUNS most %0d", run_most);
        $display("SUMMARY groups %0d ok %0d failed %0d dropped %0d errors %0d cycles %0d",
                 num_groups, groups_ok, groups_failed, groups_dropped, errors, cycle);
        if (errors == 0 && groups_failed == 0) $display("RESULT PASS");
        else $display("RESULT FAIL");
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $display("ERROR +case=<file> missing");
            $finish;
        end
        void'($value$plusargs("pg_gap=%d", pg_gap));
        void'($value$plusargs("row_gap=%d", row_gap));
        void'($value$plusargs("short=%d", short_beats));
        void'($value$plusargs("engine=%d", engine_beats));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("reset_at=%d", reset_at));
        void'($value$plusargs("reset_len=%d", reset_len));
        void'($value$plusargs("run_limit=%d", run_limit));
        void'($value$plusargs("slot_limit=%d", slot_limit));
        void'($value$plusargs("idle_limit=%d", idle_limit));
        load_case();
        scan_random = 32'h0BAD_5EED ^ 32'(seed);
        page_random = 32'h1234_5678 ^ (32'(seed) << 3);
        row_random = 32'h9E37_79B9 ^ (32'(seed) << 7);
        for (int g = 0; g < num_groups; g++) scan_taken.push_back(1'b0);
        $display("CASE %s groups %0d pages %0d pg_gap %0d row_gap %0d short %0d engine %0d seed %0d",
                 case_path, num_groups, num_pages, pg_gap, row_gap, short_beats, engine_beats, seed);
        loaded = 1'b1;
    end

    initial begin
        wait (loaded);
        wait (monitor_group >= num_groups && drive_page >= num_pages && scan_next >= num_groups);
        repeat (40) @(posedge clk);
        finish_run();
    end

endmodule
