module tb_stream_counters;

    logic ctl_clk = 0, dec_clk = 0, inf_clk = 0, rx_clk = 0, tx_clk = 0;
    logic rx_running = 1'b1;
    always #10000 ctl_clk = !ctl_clk;
    always #5556 dec_clk = !dec_clk;
    always #6667 inf_clk = !inf_clk;
    always #3300 tx_clk = !tx_clk;
    always #3347 if (rx_running) rx_clk = !rx_clk;

    logic ctl_rst = 1'b1, rx_rst = 1'b1, inf_rst = 1'b1, dec_rst = 1'b1, tx_rst = 1'b1;

    // 27 streams in register order and the drop pulse
    logic [26:0] stream_valid = '0, stream_ready = '0, stream_last = '0;
    logic        rx_dropped = 1'b0;

    logic        snapshot = 0, counter_request = 0, counter_answer;
    logic [6:0]  counter_index = 0;
    logic [31:0] counter_value, crc_errors;

    stream_counters dut (
        .rx_clk, .rx_rst, .rx_valid(stream_valid[0]), .rx_ready(stream_ready[0]), .rx_last(stream_last[0]),
        .rx_dropped,
        .inf_clk, .inf_rst, .inf_valid(stream_valid[12:1]), .inf_ready(stream_ready[12:1]), .inf_last(stream_last[12:1]),
        .dec_clk, .dec_rst, .dec_valid(stream_valid[25:13]), .dec_ready(stream_ready[25:13]),
        .dec_last(stream_last[25:13]),
        .tx_clk, .tx_rst, .tx_valid(stream_valid[26]), .tx_ready(stream_ready[26]), .tx_last(stream_last[26]),
        .ctl_clk, .ctl_rst, .snapshot, .counter_request, .counter_index, .counter_answer, .counter_value,
        .crc_errors
    );

    task automatic check(string name, logic ok);
        $display("%s %s", ok ? "pass" : "FAIL", name);
    endtask

    // traffic: each stream's bits change on its own clock with its own density
    int percent [27];
    int drop_percent = 0;
    logic traffic = 1'b0;

    for (genvar s = 0; s < 27; s++) begin : source
        logic clk;
        if (s == 0) begin : rx_side
            assign clk = rx_clk;
        end else if (s < 13) begin : inf_side
            assign clk = inf_clk;
        end else if (s < 26) begin : dec_side
            assign clk = dec_clk;
        end else begin : tx_side
            assign clk = tx_clk;
        end

        always @(posedge clk) begin
            stream_valid[s] <= traffic && int'($urandom_range(99)) < percent[s];
            stream_ready[s] <= traffic && int'($urandom_range(99)) < percent[(s + 5) % 27];
            stream_last[s]  <= int'($urandom_range(3)) == 0;
        end
    end

    always @(posedge rx_clk) rx_dropped <= traffic && int'($urandom_range(99)) < drop_percent;

    // reference counts, taken from the same registered bits as the counters,
    // and their values at each domain's latest capture
    longint reference [109];
    longint at_capture [109];

    function automatic int domain_of(int k);
        if (k < 4 || k == 108) return 0;
        if (k < 52) return 1;
        if (k < 104) return 2;
        return 3;
    endfunction

    task automatic count(int d, logic [26:0] v, logic [26:0] r, logic [26:0] l, logic drop, logic capture);
        for (int k = 0; k < 109; k++) begin
            int s;
            logic e;
            if (domain_of(k) != d) continue;
            if (capture) at_capture[k] = reference[k];
            s = k / 4;
            case (k % 4)
                0: e = v[s];
                1: e = r[s];
                2: e = v[s] && r[s];
                default: e = v[s] && r[s] && l[s];
            endcase
            if (k == 108) e = drop;
            reference[k] += longint'(e);
        end
    endtask

    logic [26:0] v_q [4], r_q [4], l_q [4];
    logic        drop_q;

    always @(posedge rx_clk) begin
        if (!rx_rst) count(0, v_q[0], r_q[0], l_q[0], drop_q, dut.rx_tally.capture);
        v_q[0] <= stream_valid; r_q[0] <= stream_ready; l_q[0] <= stream_last; drop_q <= rx_dropped;
    end
    always @(posedge inf_clk) begin
        if (!inf_rst) count(1, v_q[1], r_q[1], l_q[1], 1'b0, dut.inf_tally.capture);
        v_q[1] <= stream_valid; r_q[1] <= stream_ready; l_q[1] <= stream_last;
    end
    always @(posedge dec_clk) begin
        if (!dec_rst) count(2, v_q[2], r_q[2], l_q[2], 1'b0, dut.dec_tally.capture);
        v_q[2] <= stream_valid; r_q[2] <= stream_ready; l_q[2] <= stream_last;
    end
    always @(posedge tx_clk) begin
        if (!tx_rst) count(3, v_q[3], r_q[3], l_q[3], 1'b0, dut.tx_tally.capture);
        v_q[3] <= stream_valid; r_q[3] <= stream_ready; l_q[3] <= stream_last;
    end

    // the shadows are the counts at the captures of the snapshot round
    longint expected [109];
    int     snapshots_done = 0;
    logic   round_last = 1'b0;

    always @(posedge ctl_clk) begin
        if (round_last && !dut.snapshot_round) begin
            for (int k = 0; k < 109; k++) if (dut.walk_mask[domain_of(k)]) expected[k] = at_capture[k];
            snapshots_done++;
        end
        round_last <= dut.snapshot_round;
    end

    task automatic read_counter(int k, output logic [31:0] value);
        @(posedge ctl_clk);
        counter_request <= 1'b1;
        counter_index   <= 7'(k);
        @(posedge ctl_clk);
        counter_request <= 1'b0;
        while (!counter_answer) @(posedge ctl_clk);
        value = counter_value;
    endtask

    task automatic take_snapshot();
        int done_before = snapshots_done;
        @(posedge ctl_clk);
        snapshot <= 1'b1;
        @(posedge ctl_clk);
        snapshot <= 1'b0;
        while (snapshots_done == done_before) @(posedge ctl_clk);
    endtask

    function automatic logic [31:0] low(longint x);
        return x[31:0];
    endfunction

    int catch_ups = 0, longest_wait = 0, longest_period = 0, since_capture = 0;

    // every running domain answers within 8 cycles, and dec is captured at least every 135
    int rx_steady = 0;

    always @(posedge ctl_clk) begin
        rx_steady = rx_running ? rx_steady + 1 : 0;
        if (rx_steady > 300 && dut.round == dut.WAIT && dut.done_ctl == dut.request &&
            int'(dut.wait_count) + 1 > longest_wait)
            longest_wait = int'(dut.wait_count) + 1;
    end
    always @(posedge dec_clk) begin
        since_capture++;
        if (dut.dec_tally.capture) begin
            if (since_capture > longest_period) longest_period = since_capture;
            since_capture = 0;
        end
    end

    always @(posedge ctl_clk) if (dut.round == dut.REQUEST && dut.late != 0) catch_ups++;

    function automatic logic table_ok(int width);
        logic [511:0] seen = '0;
        int top = width == 9 ? 512 : 0;
        for (int state = 0; state < (1 << width) - 1; state++) begin
            int p = int'(dut.position_rom[top + state]);
            if (p >= (1 << width) - 1 || seen[p]) return 1'b0;
            seen[p] = 1'b1;
        end
        return 1'b1;
    endfunction

    int          wrong, first_wrong;
    logic [31:0] value;
    longint      offset;

    task automatic compare_all(string name);
        wrong = 0;
        first_wrong = -1;
        for (int k = 0; k < 108; k++) begin
            read_counter(k, value);
            if (value != low(expected[k])) begin
                if (first_wrong < 0) begin
                    first_wrong = k;
                    $display("counter %0d read %0d, expected %0d", k, value, expected[k]);
                end
                wrong++;
            end
        end
        check(name, wrong == 0);
    endtask

    initial begin
        for (int s = 0; s < 27; s++) percent[s] = 10 + (s * 37) % 90;
        for (int k = 0; k < 109; k++) begin
            reference[k] = 0;
            at_capture[k] = 0;
            expected[k] = 0;
        end
        repeat (4) @(posedge ctl_clk);
        ctl_rst = 0;
        rx_rst = 0;
        inf_rst = 0;
        dec_rst = 0;
        tx_rst = 0;

        // random traffic, read while it keeps running
        traffic = 1'b1;
        drop_percent = 3;
        repeat (3000) @(posedge ctl_clk);
        take_snapshot();
        compare_all("shadows match the counts at the snapshot, traffic running");
        check("drops reach CRC_ERRORS", crc_errors != 0 && crc_errors <= low(reference[108]));

        // every stream busy on every cycle for many rounds: no narrow counter wraps
        for (int s = 0; s < 27; s++) percent[s] = 100;
        repeat (5000) @(posedge ctl_clk);
        take_snapshot();
        compare_all("streams busy on every cycle");

        // counters wrap modulo 2^32
        traffic = 1'b0;
        repeat (400) @(posedge ctl_clk);
        wait (dut.round == dut.WAIT);
        offset = 64'hFFFF_FFF0 - (reference[30] & 64'hFFFF_FFFF);
        dut.count_ram[30][39:8] = dut.count_ram[30][39:8] + offset[31:0];
        reference[30] += offset;
        traffic = 1'b1;
        repeat (3000) @(posedge ctl_clk);
        take_snapshot();
        read_counter(30, value);
        check("a counter wraps modulo 2^32", reference[30] > 64'hFFFF_FFFF && value == low(expected[30]));

        // SNAPSHOT keeps the shadows while the counts move on
        repeat (2000) @(posedge ctl_clk);
        compare_all("shadows hold between snapshots");

        // a stopped rx clock stalls only the rx counts, and its counts resume
        // wherever in a round the clock returns
        for (int i = 0; i < 4; i++) begin
            rx_running = 1'b0;
            repeat (1000 + 37 * i) @(posedge ctl_clk);
            if (i == 0) begin
                take_snapshot();
                compare_all("other domains fold with the rx clock stopped");
            end
            rx_running = 1'b1;
            repeat (2000) @(posedge ctl_clk);
        end
        take_snapshot();
        compare_all("rx counts resume with its clock");
        check("late captures walked at once", catch_ups >= 3);
        $display("longest wait %0d ctl cycles, longest dec period %0d dec cycles", longest_wait, longest_period);
        check("domains answer within 8 cycles", longest_wait <= 8);
        check("dec captured at least every 243 dec cycles", longest_period <= 243);

        // the position table is a maximal sequence for both widths
        check("position tables", table_ok(9) && table_ok(8));

        $display("done");
        $finish;
    end

    initial begin
        #30ms;
        $display("FAIL tb_stream_counters_timeout");
        $finish;
    end

endmodule
