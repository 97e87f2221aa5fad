module tb_ctrl_path;

    import sambar_pkg::*;

    // the ctl units wired as the top level wires them, with models of the
    // scheduler, packer, receive writer and flush around them
    logic ctl_clk = 0, dec_clk = 0, inf_clk = 0, sram_clk = 0, rx_clk = 0, tx_clk = 0;
    always #10000 ctl_clk = !ctl_clk;
    always #5556 dec_clk = !dec_clk;
    always #6667 inf_clk = !inf_clk;
    always #3333 sram_clk = !sram_clk;
    always #3300 tx_clk = !tx_clk;
    always #3347 rx_clk = !rx_clk;

    logic card_reset = 1'b1, rst_ctl;
    reset_sync ctl_reset (.clk(ctl_clk), .rst_async(card_reset), .rst(rst_ctl));

    logic request_dec, request_inf, request_sram, request_retrain;
    logic busy_dec, busy_inf, busy_sram, busy_rx, timed_out;
    logic sram_hold, dec_hold, inf_hold, tx_hold, rx_hold, dec_in_reset;
    logic writer_stop, writer_stopped, rxb_flush, rxb_flush_done;
    logic group_open, group_close, abort_valid, abort_ready;
    logic [15:0] group_id, abort_group;
    logic [31:0] group_rows, abort_rows, last_status;

    // roots, state roots and copies
    logic root_dec, root_inf, root_sram, root_rx, root_tx;
    logic state_dec, state_inf, state_rx, state_tx;
    logic rst_resets, rst_reg_bus, rst_reg_bus_dec, rst_tracker, rst_tracker_ctl, rst_counters;
    logic rst_counters_rx, rst_counters_inf, rst_counters_dec, rst_counters_tx;
    logic rst_dec, rst_inf, rst_sram, rst_rx;

    reset_sync dec_reset  (.clk(dec_clk),  .rst_async(dec_hold),  .rst(root_dec));
    reset_sync inf_reset  (.clk(inf_clk),  .rst_async(inf_hold),  .rst(root_inf));
    reset_sync sram_reset (.clk(sram_clk), .rst_async(sram_hold), .rst(root_sram));
    reset_sync rx_reset   (.clk(rx_clk),   .rst_async(rx_hold),   .rst(root_rx));
    reset_sync tx_reset   (.clk(tx_clk),   .rst_async(tx_hold),   .rst(root_tx));
    reset_sync dec_state  (.clk(dec_clk),  .rst_async(card_reset), .rst(state_dec));
    reset_sync inf_state  (.clk(inf_clk),  .rst_async(card_reset), .rst(state_inf));
    reset_sync rx_state   (.clk(rx_clk),   .rst_async(card_reset), .rst(state_rx));
    reset_sync tx_state   (.clk(tx_clk),   .rst_async(card_reset), .rst(state_tx));

    reset_copy copy_resets      (.clk(ctl_clk),  .rst_in(rst_ctl),   .rst(rst_resets));
    reset_copy copy_reg_bus     (.clk(ctl_clk),  .rst_in(rst_ctl),   .rst(rst_reg_bus));
    reset_copy copy_reg_bus_dec (.clk(dec_clk),  .rst_in(root_dec),  .rst(rst_reg_bus_dec));
    reset_copy copy_tracker     (.clk(dec_clk),  .rst_in(state_dec), .rst(rst_tracker));
    reset_copy copy_tracker_ctl (.clk(ctl_clk),  .rst_in(rst_ctl),   .rst(rst_tracker_ctl));
    reset_copy copy_counters    (.clk(ctl_clk),  .rst_in(rst_ctl),   .rst(rst_counters));
    reset_copy copy_counters_rx (.clk(rx_clk),   .rst_in(state_rx),  .rst(rst_counters_rx));
    reset_copy copy_counters_inf(.clk(inf_clk),  .rst_in(state_inf), .rst(rst_counters_inf));
    reset_copy copy_counters_dec(.clk(dec_clk),  .rst_in(state_dec), .rst(rst_counters_dec));
    reset_copy copy_counters_tx (.clk(tx_clk),   .rst_in(state_tx),  .rst(rst_counters_tx));
    reset_copy copy_dec_unit    (.clk(dec_clk),  .rst_in(root_dec),  .rst(rst_dec));
    reset_copy copy_inf_unit    (.clk(inf_clk),  .rst_in(root_inf),  .rst(rst_inf));
    reset_copy copy_sram_unit   (.clk(sram_clk), .rst_in(root_sram), .rst(rst_sram));
    reset_copy copy_rx_unit     (.clk(rx_clk),   .rst_in(root_rx),   .rst(rst_rx));

    reset_ctrl resets (
        .ctl_clk, .ctl_rst(rst_resets), .tx_locked(1'b1),
        .request_sram, .request_dec, .request_inf, .request_rx(1'b0),
        .busy_sram, .busy_dec, .busy_inf, .busy_rx, .timed_out,
        .sram_hold, .dec_hold, .inf_hold, .tx_hold, .rx_hold, .dec_in_reset,
        .link_stop(1'b0), .writer_stop, .writer_stopped, .rxb_flush, .rxb_flush_done,
        .group_open, .group_id, .group_rows, .group_close,
        .abort_valid, .abort_ready, .abort_group, .abort_rows
    );

    // receive writer and flush models behind their synchronizers
    logic stop_rx, flush_dec;
    cdc_sync writer_stop_crossing (.clk(rx_clk), .rst(1'b0), .d(writer_stop), .q(stop_rx));
    cdc_sync flush_crossing (.clk(dec_clk), .rst(1'b0), .d(rxb_flush), .q(flush_dec));
    always_ff @(posedge rx_clk) writer_stopped <= stop_rx;
    always_ff @(posedge dec_clk) rxb_flush_done <= flush_dec;

    // scheduler's register port and the packer's beats
    logic        reg_valid = 0, reg_ready, reg_first = 0, reg_last = 0;
    logic [63:0] reg_data = 0;
    logic        scan_start = 0, txq_valid = 0, txq_first = 0, txq_last = 0;
    logic [15:0] scan_group = 0;
    logic [31:0] scan_rows = 0, txq_word = 0;
    logic [3:0]  txq_type = 0;

    scan_track tracker (
        .dec_clk, .dec_rst(rst_tracker), .scan_start, .scan_group, .scan_rows,
        .txq_valid, .txq_ready(1'b1), .txq_first, .txq_last, .txq_type, .txq_word,
        .ctl_clk, .ctl_rst(rst_tracker_ctl), .close(group_close), .open(group_open),
        .captured_group(group_id), .captured_rows(group_rows), .captured_status(last_status)
    );

    logic        snapshot, counter_request, counter_answer;
    logic [6:0]  counter_index;
    logic [31:0] counter_value, crc_errors;
    logic        ctl_frame_valid, ctl_frame_ready = 1'b1, ctl_frame_half, ctl_frame_first, ctl_frame_last;
    logic [63:0] ctl_frame_data;
    logic [3:0]  ctl_frame_type;

    reg_bus registers (
        .dec_clk, .dec_rst(rst_reg_bus_dec), .reg_valid, .reg_ready, .reg_data, .reg_first, .reg_last,
        .ctl_clk, .ctl_rst(rst_reg_bus), .dec_in_reset,
        .request_dec, .request_inf, .request_sram, .request_retrain,
        .busy_dec, .busy_inf, .busy_sram, .reset_timed_out(timed_out),
        .core_locked(1'b1), .tx_locked(1'b1), .link_up(1'b1), .train_failed(1'b0), .group_open,
        .crc_errors, .recoveries(32'd0), .last_status,
        .snapshot, .counter_request, .counter_index, .counter_answer, .counter_value,
        .abort_valid, .abort_ready, .abort_group, .abort_rows,
        .ctl_frame_valid, .ctl_frame_ready, .ctl_frame_data, .ctl_frame_half, .ctl_frame_first,
        .ctl_frame_last, .ctl_frame_type
    );

    // one counted stream per domain, the rest idle
    logic [26:0] stream_valid = '0, stream_ready = '0, stream_last = '0;

    stream_counters counters (
        .rx_clk, .rx_rst(rst_counters_rx), .rx_valid(stream_valid[0]), .rx_ready(stream_ready[0]),
        .rx_last(stream_last[0]), .rx_dropped(1'b0),
        .inf_clk, .inf_rst(rst_counters_inf), .inf_valid(stream_valid[12:1]), .inf_ready(stream_ready[12:1]),
        .inf_last(stream_last[12:1]),
        .dec_clk, .dec_rst(rst_counters_dec), .dec_valid(stream_valid[25:13]), .dec_ready(stream_ready[25:13]),
        .dec_last(stream_last[25:13]),
        .tx_clk, .tx_rst(rst_counters_tx), .tx_valid(stream_valid[26]), .tx_ready(stream_ready[26]),
        .tx_last(stream_last[26]),
        .ctl_clk, .ctl_rst(rst_counters), .snapshot, .counter_request, .counter_index, .counter_answer,
        .counter_value, .crc_errors
    );

    task automatic check(string name, logic ok);
        $display("%s %s", ok ? "pass" : "FAIL", name);
    endtask

    // host side: one-word messages, replies and status frames collected
    task automatic message(logic [7:0] opcode, logic [15:0] address, logic [31:0] data);
        @(posedge dec_clk);
        reg_valid <= 1'b1;
        reg_first <= 1'b1;
        reg_last  <= 1'b1;
        reg_data  <= {data, 8'd0, address, opcode};
        @(posedge dec_clk);
        while (!reg_ready) @(posedge dec_clk);
        reg_valid <= 1'b0;
    endtask

    logic [47:0] replies [$];
    logic [63:0] status_beats [$];

    always @(posedge ctl_clk) begin
        if (ctl_frame_valid && ctl_frame_ready) begin
            if (ctl_frame_type == TX_TYPE_REGREPLY) replies.push_back({ctl_frame_data[15:0], ctl_frame_data[63:32]});
            else status_beats.push_back(ctl_frame_data);
        end
    end

    task automatic read(logic [15:0] address, output logic [31:0] value);
        int n = replies.size();
        logic [47:0] reply;
        message(OP_REG_READ, address, 32'd0);
        while (replies.size() == n) @(posedge ctl_clk);
        reply = replies[n];
        value = reply[31:0];
    endtask

    int dec_copies = 0, inf_copies = 0, sram_copies = 0, rx_copies = 0;
    always @(posedge dec_clk)  dec_copies  += int'(rst_dec);
    always @(posedge inf_clk)  inf_copies  += int'(rst_inf);
    always @(posedge sram_clk) sram_copies += int'(rst_sram);
    always @(posedge rx_clk)   rx_copies   += int'(rst_rx);

    // four-state run: no control output is unknown once the card reset has ended
    int unknown = 0;

    always @(posedge ctl_clk) begin
        if (!card_reset && !rst_ctl) begin
            if ($isunknown({sram_hold, dec_hold, inf_hold, tx_hold, rx_hold, dec_in_reset, writer_stop, rxb_flush,
                            busy_dec, busy_inf, busy_sram, timed_out, group_open, abort_valid, request_dec,
                            request_inf, request_sram, request_retrain, ctl_frame_valid, snapshot,
                            counter_request, counter_answer}))
                unknown++;
        end
    end

    always @(posedge dec_clk) if (!rst_reg_bus_dec && $isunknown(reg_ready)) unknown++;

    logic [31:0] value;
    int          d0, i0, s0, r0;

    initial begin
        repeat (3) @(posedge ctl_clk);
        card_reset = 1'b0;
        wait (!rx_hold);
        repeat (20) @(posedge ctl_clk);

        read(16'h0000, value);
        check("ID through the path", value == 32'h5346_4345);

        // a scan starts and its row group shows in STATUS
        @(posedge dec_clk);
        scan_start <= 1'b1;
        scan_group <= 16'h0777;
        scan_rows  <= 32'd4242;
        @(posedge dec_clk);
        scan_start <= 1'b0;
        repeat (10) @(posedge ctl_clk);
        read(16'h0003, value);
        check("STATUS shows the row group", value[4] && value[2:0] == 3'b111);

        // CONTROL resets inf alone
        d0 = dec_copies; i0 = inf_copies; s0 = sram_copies; r0 = rx_copies;
        message(OP_REG_WRITE, 16'h0002, 32'h2);
        repeat (100) @(posedge ctl_clk);
        check("CONTROL resets inf alone", inf_copies > i0 && dec_copies == d0 && sram_copies == s0 && rx_copies == r0);
        read(16'h0002, value);
        check("CONTROL reads 0 after the reset", value == 0);
        check("no status frame for an inf reset", status_beats.size() == 0);

        // CONTROL resets sram alone
        d0 = dec_copies; i0 = inf_copies; s0 = sram_copies;
        message(OP_REG_WRITE, 16'h0002, 32'h4);
        repeat (100) @(posedge ctl_clk);
        check("CONTROL resets sram alone", sram_copies > s0 && dec_copies == d0 && inf_copies == i0);

        // CONTROL resets dec in the middle of the row group
        d0 = dec_copies; i0 = inf_copies;
        message(OP_REG_WRITE, 16'h0002, 32'h1);
        repeat (300) @(posedge ctl_clk);
        check("CONTROL resets dec and inf", dec_copies > d0 && inf_copies > i0);
        check("status frame for the row group", status_beats.size() == 2 &&
              status_beats[0] == {32'd4242, 32'h0F09_0777} && status_beats[1] == 64'd0);
        read(16'h0006, value);
        check("LAST_STATUS after the dec reset", value == 32'h0F09_0777);
        read(16'h0003, value);
        check("no row group after the dec reset", !value[4] && !value[5]);

        // counters read through the register bus after a snapshot
        @(posedge dec_clk);
        stream_valid[13] <= 1'b1;
        stream_ready[13] <= 1'b1;
        repeat (50) @(posedge dec_clk);
        stream_valid[13] <= 1'b0;
        stream_ready[13] <= 1'b0;
        repeat (20) @(posedge ctl_clk);
        message(OP_REG_WRITE, 16'h0007, 32'd0);
        read(16'h0100 + 16'(4 * 13), value);
        check("VALID(13) after SNAPSHOT", value == 50);
        read(16'h0100 + 16'(4 * 13 + 2), value);
        check("HANDSHAKE(13) after SNAPSHOT", value == 50);
        read(16'h0100 + 16'(4 * 14), value);
        check("idle stream reads 0", value == 0);
        check("no unknown control output after reset", unknown == 0);

        $display("done");
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL tb_ctrl_path_timeout");
        $finish;
    end

endmodule
