module tb_reset_ctrl;

    import sambar_pkg::*;

    // clocks; the rx clock can be stopped like a missing forwarded clock
    logic ctl_clk = 0, dec_clk = 0, inf_clk = 0, sram_clk = 0, rx_clk = 0, tx_clk = 0;
    logic rx_running = 1'b1;
    always #10000 ctl_clk = !ctl_clk;
    always #5556 dec_clk = !dec_clk;
    always #6667 inf_clk = !inf_clk;
    always #3333 sram_clk = !sram_clk;
    always #3300 tx_clk = !tx_clk;
    always #3347 if (rx_running) rx_clk = !rx_clk;

    logic ctl_rst = 1'b1, tx_locked = 1'b0;
    logic request_sram = 0, request_dec = 0, request_inf = 0, request_rx = 0, link_stop = 0;
    logic busy_sram, busy_dec, busy_inf, busy_rx, timed_out;
    logic sram_hold, dec_hold, inf_hold, tx_hold, rx_hold;
    logic writer_stop, writer_stopped, rxb_flush, rxb_flush_done;
    logic group_open, group_close, abort_valid, abort_ready = 1'b0;
    logic [15:0] group_id, abort_group;
    logic [31:0] group_rows, abort_rows, last_status;

    reset_ctrl dut (
        .ctl_clk, .ctl_rst, .tx_locked,
        .request_sram, .request_dec, .request_inf, .request_rx,
        .busy_sram, .busy_dec, .busy_inf, .busy_rx, .timed_out,
        .sram_hold, .dec_hold, .inf_hold, .tx_hold, .rx_hold, .dec_in_reset(),
        .link_stop, .writer_stop, .writer_stopped, .rxb_flush, .rxb_flush_done,
        .group_open, .group_id, .group_rows, .group_close,
        .abort_valid, .abort_ready, .abort_group, .abort_rows
    );

    // domain roots and one copy each
    logic root_sram, root_dec, root_inf, root_rx, root_tx, state_dec;
    logic rst_sram, rst_dec, rst_inf, rst_rx, rst_tx, rst_tracker;

    reset_sync sram_reset (.clk(sram_clk), .rst_async(sram_hold), .rst(root_sram));
    reset_sync dec_reset  (.clk(dec_clk),  .rst_async(dec_hold),  .rst(root_dec));
    reset_sync inf_reset  (.clk(inf_clk),  .rst_async(inf_hold),  .rst(root_inf));
    reset_sync rx_reset   (.clk(rx_clk),   .rst_async(rx_hold),   .rst(root_rx));
    reset_sync tx_reset   (.clk(tx_clk),   .rst_async(tx_hold),   .rst(root_tx));
    reset_sync dec_state  (.clk(dec_clk),  .rst_async(ctl_rst),   .rst(state_dec));

    reset_copy sram_copy    (.clk(sram_clk), .rst_in(root_sram), .rst(rst_sram));
    reset_copy dec_copy     (.clk(dec_clk),  .rst_in(root_dec),  .rst(rst_dec));
    reset_copy inf_copy     (.clk(inf_clk),  .rst_in(root_inf),  .rst(rst_inf));
    reset_copy rx_copy      (.clk(rx_clk),   .rst_in(root_rx),   .rst(rst_rx));
    reset_copy tx_copy      (.clk(tx_clk),   .rst_in(root_tx),   .rst(rst_tx));
    reset_copy tracker_copy (.clk(dec_clk),  .rst_in(state_dec), .rst(rst_tracker));

    // receive writer and partition flush models
    logic       stop_rx, flush_dec;
    logic [3:0] stop_delay;
    logic [5:0] slots;
    logic       read_while_flushing;

    cdc_sync stop_crossing (.clk(rx_clk), .rst(1'b0), .d(writer_stop), .q(stop_rx));
    cdc_sync flush_crossing (.clk(dec_clk), .rst(1'b0), .d(rxb_flush), .q(flush_dec));

    always_ff @(posedge rx_clk) begin
        if (!stop_rx) begin
            stop_delay     <= 4'd9;
            writer_stopped <= 1'b0;
        end else if (stop_delay != 0) begin
            stop_delay <= stop_delay - 1'b1;
        end else begin
            writer_stopped <= 1'b1;
        end
    end

    initial begin
        writer_stopped = 1'b0;
        rxb_flush_done = 1'b0;
        slots = 6'd40;
    end

    always_ff @(posedge dec_clk) begin
        if (flush_dec && slots != 0) slots <= slots - 1'b1;
        rxb_flush_done <= flush_dec && slots == 0;
    end

    // scan tracker with a small packer model
    logic        scan_start = 0, txq_valid = 0, txq_first = 0, txq_last = 0;
    logic [15:0] scan_group = 0;
    logic [31:0] scan_rows = 0, txq_word = 0;
    logic [3:0]  txq_type = 0;

    scan_track tracker (
        .dec_clk, .dec_rst(rst_tracker), .scan_start, .scan_group, .scan_rows,
        .txq_valid, .txq_ready(1'b1), .txq_first, .txq_last, .txq_type, .txq_word,
        .ctl_clk, .ctl_rst, .close(group_close), .open(group_open),
        .captured_group(group_id), .captured_rows(group_rows), .captured_status(last_status)
    );

    // observers
    int  errors_overlap = 0, errors_order = 0, aborts = 0;
    logic [15:0] seen_group;
    logic [31:0] seen_rows;
    logic        dec_copy_seen, inf_copy_seen, sram_copy_seen, rx_copy_seen, tx_copy_seen;

    always @(posedge ctl_clk) begin
        if (!ctl_rst && dut.phase == dut.RUNNING) begin
            if ((dec_hold + sram_hold + rx_hold) > 1) errors_overlap++;
            if (inf_hold && sram_hold || inf_hold && rx_hold) errors_overlap++;
            // a dec hold never starts before the writer stops, and the flush runs inside it
            if (rxb_flush && !dec_hold) errors_order++;
        end
        if (abort_valid && abort_ready) begin
            aborts++;
            seen_group = abort_group;
            seen_rows  = abort_rows;
        end
    end

    always @(posedge dec_clk)  if (rst_dec)  dec_copy_seen  = 1'b1;
    always @(posedge inf_clk)  if (rst_inf)  inf_copy_seen  = 1'b1;
    always @(posedge sram_clk) if (rst_sram) sram_copy_seen = 1'b1;
    always @(posedge rx_clk)   if (rst_rx)   rx_copy_seen   = 1'b1;
    always @(posedge tx_clk)   if (rst_tx)   tx_copy_seen   = 1'b1;

    task automatic clear_seen();
        dec_copy_seen = 0;
        inf_copy_seen = 0;
        sram_copy_seen = 0;
        rx_copy_seen = 0;
        tx_copy_seen = 0;
    endtask

    task automatic check(string name, logic ok);
        $display("%s %s", ok ? "pass" : "FAIL", name);
    endtask

    // 0 sram, 1 dec, 2 inf, 3 rx
    task automatic pulse(int which);
        @(posedge ctl_clk);
        case (which)
            0: request_sram <= 1'b1;
            1: request_dec  <= 1'b1;
            2: request_inf  <= 1'b1;
            default: request_rx <= 1'b1;
        endcase
        @(posedge ctl_clk);
        request_sram <= 1'b0;
        request_dec  <= 1'b0;
        request_inf  <= 1'b0;
        request_rx   <= 1'b0;
    endtask

    task automatic wait_idle(int limit);
        int n = 0;
        @(posedge ctl_clk);
        @(posedge ctl_clk);
        while ((busy_dec || busy_inf || busy_sram || busy_rx) && n < limit) begin
            @(posedge ctl_clk);
            n++;
        end
        repeat (4) @(posedge ctl_clk);
    endtask

    task automatic start_scan(int group, int rows);
        @(posedge dec_clk);
        scan_start <= 1'b1;
        scan_group <= 16'(group);
        scan_rows  <= 32'(rows);
        @(posedge dec_clk);
        scan_start <= 1'b0;
    endtask

    task automatic status_beat(logic first, logic last, logic [3:0] kind, logic [31:0] word);
        @(posedge dec_clk);
        txq_valid <= 1'b1;
        txq_first <= first;
        txq_last  <= last;
        txq_type  <= kind;
        txq_word  <= word;
        @(posedge dec_clk);
        txq_valid <= 1'b0;
    endtask

    time t_hold, t_release, t_stop, t_flush;
    int  hold_cycles;

    initial begin
        // power-on order
        repeat (3) @(posedge ctl_clk);
        ctl_rst = 1'b0;
        wait (!dec_hold);
        check("dec, inf and sram released together", !sram_hold && !inf_hold && tx_hold && rx_hold);
        repeat (100) @(posedge ctl_clk);
        check("tx waits for the transmit PLL", tx_hold && rx_hold);
        tx_locked = 1'b1;
        wait (!tx_hold);
        check("rx held after tx is released", rx_hold);
        wait (!rx_hold);
        repeat (10) @(posedge ctl_clk);
        check("every copy released after power-on", !rst_dec && !rst_inf && !rst_sram && !rst_rx && !rst_tx);

        // row group tracking: open at the scan, closed by its status frame
        start_scan(16'h0012, 1000);
        repeat (10) @(posedge ctl_clk);
        check("scan opens a row group", group_open && group_id == 16'h0012 && group_rows == 1000);
        status_beat(1, 0, TX_TYPE_STATUS, 32'h0300_0012);
        repeat (10) @(posedge ctl_clk);
        check("first beat of a status frame leaves it open", group_open);
        status_beat(0, 1, TX_TYPE_STATUS, 32'd5);
        repeat (10) @(posedge ctl_clk);
        check("committed status frame closes it", !group_open && last_status == 32'h0300_0012);
        status_beat(1, 1, TX_TYPE_RESULT, 32'h1234);
        repeat (10) @(posedge ctl_clk);
        check("result frames leave the status word", last_status == 32'h0300_0012);

        // each domain alone
        clear_seen();
        pulse(0);
        wait_idle(500);
        check("sram reset alone", sram_copy_seen && !dec_copy_seen && !inf_copy_seen && !rx_copy_seen && !tx_copy_seen);

        clear_seen();
        pulse(2);
        wait_idle(500);
        check("inf reset alone", inf_copy_seen && !dec_copy_seen && !sram_copy_seen && !rx_copy_seen && !tx_copy_seen);

        clear_seen();
        pulse(3);
        wait_idle(500);
        check("rx reset alone", rx_copy_seen && !dec_copy_seen && !sram_copy_seen && !inf_copy_seen && !tx_copy_seen);

        // dec reset with no row group open: no status frame
        clear_seen();
        slots = 6'd20;
        pulse(1);
        wait (writer_stop);
        t_stop = $time;
        wait (dec_hold);
        t_hold = $time;
        check("dec held only after the writer stopped", writer_stopped && t_hold > t_stop);
        wait (rxb_flush);
        t_flush = $time;
        hold_cycles = int'((t_flush - t_hold) / 20000);
        check("hold lasts before the flush", hold_cycles >= 15);
        wait (!dec_hold);
        check("flush finished inside the hold", slots == 0);
        check("writer still stopped at the release", writer_stop);
        wait_idle(1000);
        check("dec reset also resets inf", dec_copy_seen && inf_copy_seen && !sram_copy_seen && !rx_copy_seen && !tx_copy_seen);
        check("no status frame without a row group", aborts == 0 && !abort_valid);
        check("writer restarted after the dec reset", !writer_stop && !writer_stopped);

        // dec reset in the middle of a row group
        start_scan(16'h0456, 77777);
        repeat (10) @(posedge ctl_clk);
        status_beat(1, 0, TX_TYPE_STATUS, 32'h0000_0456);
        slots = 6'd33;
        pulse(1);
        wait (abort_valid);
        check("status frame waits for the port", abort_valid && abort_group == 16'h0456 && abort_rows == 77777);
        repeat (3) @(posedge ctl_clk);
        abort_ready <= 1'b1;
        wait_idle(1000);
        check("one status frame for the row group", aborts == 1 && seen_group == 16'h0456 && seen_rows == 77777);
        check("row group closed by the reset", !group_open);
        check("last status is the reset's", last_status == 32'h0F09_0456);

        // a second dec reset finds nothing open
        pulse(1);
        wait_idle(1000);
        check("second dec reset sends nothing", aborts == 1);

        // requests that meet: rx during dec, inf waiting behind dec, sram behind both
        clear_seen();
        pulse(1);
        repeat (3) @(posedge ctl_clk);
        request_rx <= 1'b1;
        request_inf <= 1'b1;
        request_sram <= 1'b1;
        @(posedge ctl_clk);
        request_rx <= 1'b0;
        request_inf <= 1'b0;
        request_sram <= 1'b0;
        wait (dec_hold);
        wait (!dec_hold);
        wait (rx_hold);
        check("rx runs after the dec reset", !dec_hold && !sram_hold && !writer_stop);
        wait (sram_hold);
        check("sram runs after rx", !rx_hold);
        wait_idle(2000);
        check("inf request served by the dec reset", !busy_inf && dut.pending_inf == 0);
        check("holds never overlap", errors_overlap == 0);
        check("flush only while dec is held", errors_order == 0);

        check("no time-out while the writer runs", !timed_out);

        // a dec reset with the rx clock stopped does not wait for the writer for ever
        rx_running = 1'b0;
        pulse(1);
        wait_idle(3000);
        check("dec reset completes with the rx clock stopped", !busy_dec && timed_out);

        // an rx reset with its clock stopped reaches the copies when the clock returns
        clear_seen();
        pulse(3);
        wait_idle(1000);
        check("rx reset with a stopped clock finishes", !busy_rx && !rx_copy_seen);
        rx_running = 1'b1;
        repeat (20) @(posedge ctl_clk);
        check("rx copies see the reset when the clock returns", rx_copy_seen && !rst_rx);

        // the supervisor's own stop keeps the writer stopped through a dec reset
        link_stop <= 1'b1;
        repeat (20) @(posedge ctl_clk);
        pulse(1);
        wait_idle(2000);
        check("link stop outlasts the dec reset", writer_stop && !busy_dec);
        link_stop <= 1'b0;
        repeat (20) @(posedge ctl_clk);
        check("writer restarts when the link stop drops", !writer_stop);

        $display("done");
        $finish;
    end

    initial begin
        #3ms;
        $display("FAIL tb_reset_ctrl_timeout");
        $finish;
    end

endmodule
