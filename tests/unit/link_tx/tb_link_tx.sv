`timescale 1ps / 1ps

module tb_link_tx;

    // 300 MHz edge clocks, the clock pair's a quarter period later
    logic eclk_data = 1'b0, eclk_clock = 1'b0, dec_clk = 1'b0, rx_clk = 1'b0, ctl_clk = 1'b0;
    always #1667 eclk_data = !eclk_data;
    initial begin
        #833;
        forever #1667 eclk_clock = !eclk_clock;
    end
    always #5556 dec_clk = !dec_clk;
    always #3347 rx_clk = !rx_clk;
    always #10000 ctl_clk = !ctl_clk;

    logic tx_hold = 1'b1, tx_reset_request = 1'b1, rx_rst = 1'b1, ctl_rst = 1'b1;
    logic dec_rst = 1'b1, dec_peer_rst = 1'b1;
    logic tx_clk, tx_rst;

    reset_sync tx_reset (.clk(tx_clk), .rst_async(tx_reset_request), .rst(tx_rst));

    logic        txq_valid = 1'b0, txq_ready, txq_half, txq_first, txq_last, txq_vc;
    logic [63:0] txq_data;
    logic [3:0]  txq_type;
    logic        ctl_frame_valid = 1'b0, ctl_frame_ready, ctl_frame_half, ctl_frame_first, ctl_frame_last;
    logic [63:0] ctl_frame_data;
    logic [3:0]  ctl_frame_type;
    logic        train_request = 1'b0, rx_trained = 1'b0, bridge_waiting = 1'b0;
    logic        credit_valid = 1'b0;
    logic [3:0]  credit_vc = '0;
    logic [11:0] credit = '0;
    logic [8:0][11:0] rx_freed = '0;
    logic [7:0]  pad_data;
    logic        pad_clock;

    link_tx #(.INITIAL_CREDIT(8), .IDLE_INTERVAL(64)) dut (
        .dec_clk, .dec_rst, .dec_peer_rst,
        .txq_valid, .txq_ready, .txq_data, .txq_half, .txq_first, .txq_last, .txq_type, .txq_vc,
        .ctl_clk, .ctl_rst, .tx_hold,
        .ctl_frame_valid, .ctl_frame_ready, .ctl_frame_data, .ctl_frame_half, .ctl_frame_first,
        .ctl_frame_last, .ctl_frame_type, .train_request,
        .rx_clk, .rx_rst, .credit_valid, .credit_vc, .credit, .rx_trained, .bridge_waiting,
        .eclk_data, .eclk_clock, .tx_clk, .tx_rst,
        .rx_freed,
        .pad_data, .pad_clock
    );

    // receiver: one byte on each edge of the forwarded clock
    int sample_count = 0;
    int sample_file, event_file;

    always @(pad_clock) begin
        if (!tx_hold) begin
            $fwrite(sample_file, "%02x", pad_data);
            sample_count = sample_count + 1;
            if (sample_count % 64 == 0) $fwrite(sample_file, "\n");
        end
    end

    task automatic log_event(string kind, logic [63:0] x, logic [63:0] y);
        $fwrite(event_file, "event %0d %s %0d %0d\n", sample_count, kind, x, y);
    endtask

    // the gearing leaves reset only while its edge clocks are stopped
    always @(negedge dut.phy.gearing_reset) log_event(dut.phy.gearing_stop ? "gearing" : "gearing_running", 0, 0);

    // packer port writer; a dec reset armed by the stimulus lands after a frame's
    // first beat and drops the rest of that frame
    logic [71:0] beat_queue [$];
    int          valid_percent = 70;
    int          stall_cycles = 0;
    int          packer_frames = 0, reset_cycles = 0;
    bit          reset_armed = 0, in_frame = 0;

    always @(posedge dec_clk) begin
        if (txq_valid && !txq_ready) stall_cycles <= stall_cycles + 1;
        if (reset_cycles != 0) begin
            reset_cycles = reset_cycles - 1;
            dec_rst <= reset_cycles != 0;
            txq_valid <= 1'b0;
        end else if (!txq_valid || txq_ready) begin
            if (txq_valid && txq_ready) begin
                void'(beat_queue.pop_front());
                in_frame = !txq_last;
                if (txq_last) begin
                    log_event("committed", 64'(packer_frames), 0);
                    packer_frames = packer_frames + 1;
                end
            end
            if (reset_armed && in_frame) begin
                reset_armed = 0;
                reset_cycles = 4;
                dec_rst <= 1'b1;
                txq_valid <= 1'b0;
                log_event("decreset", 64'(packer_frames), 0);
                while (beat_queue.size() != 0 && !beat_queue[0][71]) void'(beat_queue.pop_front());
                packer_frames = packer_frames + 1;
                in_frame = 0;
            end else if (beat_queue.size() != 0 && int'($urandom_range(99)) < valid_percent) begin
                txq_valid <= 1'b1;
                {txq_first, txq_last, txq_half, txq_vc, txq_type, txq_data} <= beat_queue[0];
            end else begin
                txq_valid <= 1'b0;
            end
        end
    end

    // ctl frame port writer
    logic [70:0] control_queue [$];
    int          control_frames = 0;

    always @(posedge ctl_clk) begin
        if (!ctl_frame_valid || ctl_frame_ready) begin
            if (ctl_frame_valid && ctl_frame_ready) begin
                void'(control_queue.pop_front());
                if (ctl_frame_last) begin
                    log_event("control", 64'(control_frames), 64'(packer_frames));
                    control_frames = control_frames + 1;
                end
            end
            if (control_queue.size() != 0 && int'($urandom_range(99)) < 60) begin
                ctl_frame_valid <= 1'b1;
                {ctl_frame_first, ctl_frame_last, ctl_frame_half, ctl_frame_type, ctl_frame_data} <= control_queue[0];
            end else begin
                ctl_frame_valid <= 1'b0;
            end
        end
    end

    // a port in reset takes nothing
    always @(posedge ctl_clk) begin
        if (ctl_rst && ctl_frame_ready) log_event("ready_in_reset", 0, 0);
    end

    logic dec_rst_seen = 1'b1;

    always @(posedge dec_clk) begin
        dec_rst_seen <= dec_rst;
        if (dec_rst && dec_rst_seen && txq_ready) log_event("ready_in_reset", 1, 0);
    end

    string word, sample_path, event_path, stim_path;
    int    stim, fields;
    logic [63:0] a0, a1;

    initial begin
        if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "no +stim");
        if (!$value$plusargs("samples=%s", sample_path)) $fatal(1, "no +samples");
        if (!$value$plusargs("events=%s", event_path)) $fatal(1, "no +events");
        stim        = $fopen(stim_path, "r");
        sample_file = $fopen(sample_path, "w");
        event_file  = $fopen(event_path, "w");
        if (stim == 0 || sample_file == 0 || event_file == 0) $fatal(1, "cannot open files");

        #20000;
        @(posedge ctl_clk) tx_hold <= 1'b0;
        ctl_rst <= 1'b0;
        tx_reset_request = 1'b0;
        @(posedge dec_clk);
        dec_rst <= 1'b0;
        dec_peer_rst <= 1'b0;
        @(posedge rx_clk) rx_rst <= 1'b0;

        while ($fscanf(stim, "%s", word) == 1) begin
            if (word == "put") begin
                logic [63:0] first, last, half, vc, kind, data;
                fields = $fscanf(stim, "%d %d %d %d %d %h", first, last, half, vc, kind, data);
                beat_queue.push_back({first[0], last[0], half[0], vc[0], kind[3:0], data});
            end else if (word == "cput") begin
                logic [63:0] first, last, half, kind, data;
                fields = $fscanf(stim, "%d %d %d %d %h", first, last, half, kind, data);
                control_queue.push_back({first[0], last[0], half[0], kind[3:0], data});
            end else if (word == "wait") begin
                fields = $fscanf(stim, "%d", a0);
                repeat (int'(a0)) @(posedge dec_clk);
            end else if (word == "drain") begin
                for (int i = 0; i < 100000 && (beat_queue.size() != 0 || control_queue.size() != 0); i++)
                    @(posedge dec_clk);
                if (beat_queue.size() != 0 || control_queue.size() != 0) begin
                    log_event("timeout", 64'(beat_queue.size()), 64'(control_queue.size()));
                    break;
                end
                log_event("queued", 0, 0);
            end else if (word == "rate") begin
                fields = $fscanf(stim, "%d", a0);
                valid_percent = int'(a0);
            end else if (word == "decreset") begin
                reset_armed = 1;
            end else if (word == "credit") begin
                fields = $fscanf(stim, "%d %d", a0, a1);
                @(posedge rx_clk);
                credit_valid <= 1'b1;
                credit_vc    <= a0[3:0];
                credit       <= a1[11:0];
                @(posedge rx_clk);
                credit_valid <= 1'b0;
                log_event("credit", a0, a1);
            end else if (word == "freed") begin
                fields = $fscanf(stim, "%d %d", a0, a1);
                @(posedge tx_clk);
                rx_freed[a0] <= a1[11:0];
                log_event("freed", a0, a1);
            end else if (word == "trained") begin
                fields = $fscanf(stim, "%d", a0);
                @(posedge rx_clk);
                rx_trained <= a0[0];
                log_event("trained", a0, 0);
            end else if (word == "waiting") begin
                fields = $fscanf(stim, "%d", a0);
                @(posedge rx_clk);
                bridge_waiting <= a0[0];
                log_event("waiting", a0, 0);
            end else if (word == "trainreq") begin
                @(posedge ctl_clk);
                train_request <= 1'b1;
                @(posedge ctl_clk);
                train_request <= 1'b0;
                log_event(word, 0, 0);
            end
        end
        log_event("stalls", 64'(stall_cycles), 0);
        log_event("end", 0, 0);
        $fclose(sample_file);
        $fclose(event_file);
        $finish;
    end

endmodule
