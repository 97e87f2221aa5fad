module tb_reg_bus;

    import sambar_pkg::*;

    logic ctl_clk = 0, dec_clk = 0;
    always #10000 ctl_clk = !ctl_clk;
    always #5556 dec_clk = !dec_clk;

    logic ctl_rst = 1'b1, dec_hold = 1'b1;
    logic root_dec, dec_rst;

    reset_sync dec_reset (.clk(dec_clk), .rst_async(dec_hold), .rst(root_dec));
    reset_copy dec_copy (.clk(dec_clk), .rst_in(root_dec), .rst(dec_rst));

    logic        reg_valid = 0, reg_ready, reg_first = 0, reg_last = 0;
    logic [63:0] reg_data = 0;
    logic        request_dec, request_inf, request_sram, request_retrain;
    logic        busy_dec = 0, busy_inf = 0, busy_sram = 0;
    logic        group_open = 0;
    logic        snapshot, counter_request, counter_answer = 0;
    logic [6:0]  counter_index;
    logic [31:0] counter_value = 0;
    logic        abort_valid = 0, abort_ready;
    logic [15:0] abort_group = 0;
    logic [31:0] abort_rows = 0;
    logic        ctl_frame_valid, ctl_frame_ready = 0, ctl_frame_half, ctl_frame_first, ctl_frame_last;
    logic [63:0] ctl_frame_data;
    logic [3:0]  ctl_frame_type;

    reg_bus dut (
        .dec_clk, .dec_rst, .reg_valid, .reg_ready, .reg_data, .reg_first, .reg_last,
        .ctl_clk, .ctl_rst, .dec_in_reset(dec_hold),
        .request_dec, .request_inf, .request_sram, .request_retrain,
        .busy_dec, .busy_inf, .busy_sram, .reset_timed_out(1'b0),
        .core_locked(1'b1), .tx_locked(1'b1), .link_up(1'b1), .train_failed(1'b0), .group_open,
        .crc_errors(32'hC0DE_0001), .recoveries(32'd7), .last_status(32'h0300_0012),
        .snapshot, .counter_request, .counter_index, .counter_answer, .counter_value,
        .abort_valid, .abort_ready, .abort_group, .abort_rows,
        .ctl_frame_valid, .ctl_frame_ready, .ctl_frame_data, .ctl_frame_half, .ctl_frame_first,
        .ctl_frame_last, .ctl_frame_type
    );

    task automatic check(string name, logic ok);
        $display("%s %s", ok ? "pass" : "FAIL", name);
    endtask

    // scheduler model: each message is a frame of one to four words
    logic [63:0] words [$];
    logic [1:0]  marks [$];
    int          valid_percent = 60;

    always @(posedge dec_clk) begin
        if (dec_rst) begin
            reg_valid <= 1'b0;
        end else if (!reg_valid || reg_ready) begin
            if (reg_valid && reg_ready) begin
                void'(words.pop_front());
                void'(marks.pop_front());
            end
            if (words.size() > (reg_valid && reg_ready ? 0 : 0) && int'($urandom_range(99)) < valid_percent) begin
                reg_valid <= 1'b1;
                reg_data  <= words[0];
                {reg_first, reg_last} <= marks[0];
            end else begin
                reg_valid <= 1'b0;
            end
        end
    end

    task automatic send(logic [7:0] opcode, logic [15:0] address, logic [31:0] data);
        int n = 1 + int'($urandom_range(3));
        for (int i = 0; i < n; i++) begin
            words.push_back(i == 0 ? {data, 8'd0, address, opcode} : {$urandom, $urandom});
            marks.push_back({i == 0, i == n - 1});
        end
    endtask

    // expected replies
    logic [47:0] expected [$];
    int          reply_errors = 0, replies = 0, frame_errors = 0;

    task automatic read(logic [15:0] address, logic [31:0] value);
        send(OP_REG_READ, address, 32'hDEAD_BEEF);
        expected.push_back({address, value});
    endtask

    // frame port with random back-pressure
    int  ready_percent = 70;
    logic blocked = 0;
    logic in_status = 0;
    logic [63:0] status_beats [$];

    always @(posedge ctl_clk) begin
        if (ctl_frame_valid && ctl_frame_ready) begin
            if (ctl_frame_half) frame_errors++;
            if (ctl_frame_first && ctl_frame_type == TX_TYPE_REGREPLY) begin
                replies++;
                if (!ctl_frame_last || expected.size() == 0 ||
                    {ctl_frame_data[15:0], ctl_frame_data[63:32]} != expected[0] || ctl_frame_data[31:16] != 0) begin
                    reply_errors++;
                    $display("reply %h, expected %h", {ctl_frame_data[15:0], ctl_frame_data[63:32]},
                             expected.size() ? expected[0] : 48'h0);
                end
                if (expected.size()) void'(expected.pop_front());
            end else if (ctl_frame_first && ctl_frame_type == TX_TYPE_STATUS) begin
                if (ctl_frame_last) frame_errors++;
                in_status = 1;
                status_beats.push_back(ctl_frame_data);
            end else if (in_status) begin
                status_beats.push_back(ctl_frame_data);
                if (ctl_frame_last) in_status = 0;
            end else begin
                frame_errors++;
            end
        end
        ctl_frame_ready <= !blocked && int'($urandom_range(99)) < ready_percent;
    end

    // counter model answers after one to five cycles
    always @(posedge ctl_clk) begin
        counter_answer <= 1'b0;
        if (counter_request) begin
            repeat (int'($urandom_range(4))) @(posedge ctl_clk);
            counter_answer <= 1'b1;
            counter_value  <= 32'hA000_0000 | 32'(counter_index);
        end
    end

    // pulse counts, and the busy flag of a requested reset
    int dec_requests = 0, inf_requests = 0, sram_requests = 0, retrain_requests = 0, snapshots = 0;
    int aborts_taken = 0;

    always @(posedge ctl_clk) begin
        dec_requests     += int'(request_dec);
        inf_requests     += int'(request_inf);
        sram_requests    += int'(request_sram);
        retrain_requests += int'(request_retrain);
        snapshots        += int'(snapshot);
        if (request_dec) busy_dec <= 1'b1;
        if (abort_valid && abort_ready) begin
            aborts_taken++;
            abort_valid <= 1'b0;
        end
    end

    // ready is low from the second cycle of a reset through the first cycle
    // after it; in the first cycle of a reset the edge that ends it is a reset
    // edge for both sides
    int  ready_errors = 0;
    logic dec_rst_last = 1;

    always @(posedge dec_clk) begin
        if (reg_ready && dec_rst && dec_rst_last) ready_errors++;
        if (reg_ready && !dec_rst && dec_rst_last) ready_errors++;
        dec_rst_last <= dec_rst;
    end

    task automatic drain(int limit);
        int n = 0;
        while ((expected.size() != 0 || words.size() != 0) && n < limit) begin
            @(posedge ctl_clk);
            n++;
        end
        repeat (20) @(posedge ctl_clk);
    endtask

    int replies_before;

    initial begin
        repeat (4) @(posedge ctl_clk);
        ctl_rst = 1'b0;
        dec_hold = 1'b0;
        repeat (10) @(posedge ctl_clk);

        // plain registers
        read(16'h0000, 32'h5346_4345);
        read(16'h0003, 32'h0000_0007);
        read(16'h0004, 32'hC0DE_0001);
        read(16'h0005, 32'd7);
        read(16'h0006, 32'h0300_0012);
        read(16'h0001, 32'd0);
        read(16'h0007, 32'd0);
        read(16'h2000, 32'd0);
        drain(2000);
        check("plain register reads", replies == 8 && reply_errors == 0 && expected.size() == 0);

        // writes: read-only registers keep their values, CONTROL pulses, SNAPSHOT
        send(OP_REG_WRITE, 16'h0000, 32'h1111_1111);
        read(16'h0000, 32'h5346_4345);
        send(OP_REG_WRITE, 16'h0002, 32'h0000_0001);
        read(16'h0002, 32'h0000_0001);
        send(OP_REG_WRITE, 16'h0002, 32'h0000_000E);
        send(OP_REG_WRITE, 16'h0007, 32'h0);
        drain(2000);
        check("write to a read-only register is ignored", reply_errors == 0);
        check("CONTROL write requests the dec reset once", dec_requests == 1);
        check("CONTROL reads back the reset in progress", reply_errors == 0 && replies == 10);
        check("CONTROL bits 1 to 3", inf_requests == 1 && sram_requests == 1 && retrain_requests == 1 && dec_requests == 1);
        check("SNAPSHOT write", snapshots == 1);
        busy_dec = 0;

        // stream counters in message order, after a snapshot
        send(OP_REG_WRITE, 16'h0007, 32'h0);
        for (int i = 0; i < 108; i += 7) read(16'h0100 + 16'(i), 32'hA000_0000 | 32'(i));
        read(16'h016B, 32'hA000_006B);
        read(16'h016C, 32'h0);
        read(16'h01FF, 32'h0);
        drain(5000);
        check("counter reads", reply_errors == 0 && expected.size() == 0 && snapshots == 2);

        // the status frame of a closed row group goes out between messages
        for (int i = 0; i < 6; i++) read(16'h0000, 32'h5346_4345);
        repeat (30) @(posedge ctl_clk);
        abort_group <= 16'h0456;
        abort_rows  <= 32'd77777;
        abort_valid <= 1'b1;
        drain(5000);
        check("status frame taken once", aborts_taken == 1 && !abort_valid);
        check("status frame beats", status_beats.size() == 2 &&
              status_beats[0] == {32'd77777, 32'h0F09_0456} && status_beats[1] == 64'd0);
        check("replies around the status frame", reply_errors == 0 && frame_errors == 0);

        // a dec reset with messages waiting: those in the FIFO are lost, later ones run
        blocked = 1;
        for (int i = 0; i < 10; i++) read(16'h0005, 32'd7);
        repeat (60) @(posedge ctl_clk);
        replies_before = replies;
        dec_hold = 1'b1;
        repeat (16) @(posedge ctl_clk);
        words.delete();
        marks.delete();
        dec_hold = 1'b0;
        repeat (10) @(posedge ctl_clk);
        blocked = 0;
        repeat (50) @(posedge ctl_clk);
        check("messages behind a dec reset are dropped", replies - replies_before <= 1);
        expected.delete();
        replies_before = replies;
        for (int i = 0; i < 20; i++) read(16'h0004, 32'hC0DE_0001);
        drain(5000);
        check("messages after a dec reset run in order", replies - replies_before == 20 && reply_errors == 0);
        check("no ready in dec reset or the cycle after", ready_errors == 0);
        check("every beat of the frame port is whole", frame_errors == 0);

        // full rate: back-to-back messages with the port always ready
        valid_percent = 100;
        ready_percent = 100;
        replies_before = replies;
        for (int i = 0; i < 40; i++) read(16'h0000, 32'h5346_4345);
        drain(5000);
        check("back-to-back reads", replies - replies_before == 40 && reply_errors == 0);

        $display("done");
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL tb_reg_bus_timeout");
        $finish;
    end

endmodule
