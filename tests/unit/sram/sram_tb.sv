`timescale 1ps / 1ps

module sram_tb;
    import sambar_pkg::*;

    localparam int LANES = 4;
    localparam int SRAM_PERIOD = 6667;
    localparam int DEC_PERIOD  = 11111;

    // clocks
    logic sram_clk = 1'b0, dec_clk = 1'b0;

    initial begin
        #1234;
        forever #(SRAM_PERIOD / 2) sram_clk = !sram_clk;
    end

    initial begin
        #3210;
        forever #(DEC_PERIOD / 2) dec_clk = !dec_clk;
    end

    // Resets as the top level gives them: each side of the unit is reset when either domain is.
    logic sram_hold = 1'b1, dec_hold = 1'b1;
    logic [2:0] sram_sync = '1, dec_sync = '1, sram_in_dec = '1, dec_in_sram = '1;
    logic sram_rst, dec_rst;

    always_ff @(posedge sram_clk or posedge sram_hold) sram_sync <= sram_hold ? '1 : {sram_sync[1:0], 1'b0};
    always_ff @(posedge dec_clk or posedge dec_hold)   dec_sync  <= dec_hold ? '1 : {dec_sync[1:0], 1'b0};
    always_ff @(posedge dec_clk or posedge sram_hold)  sram_in_dec <= sram_hold ? '1 : {sram_in_dec[1:0], 1'b0};
    always_ff @(posedge sram_clk or posedge dec_hold)  dec_in_sram <= dec_hold ? '1 : {dec_in_sram[1:0], 1'b0};
    always_ff @(posedge sram_clk) sram_rst <= sram_sync[2] || dec_in_sram[2];
    always_ff @(posedge dec_clk)  dec_rst  <= dec_sync[2] || sram_in_dec[2];

    // unit
    logic                        scan_valid = 1'b0;
    scan_t                       scan = '0;
    logic [LANES-1:0]            lanes_idle = '1;

    logic [LANES-1:0]            lookup_valid = '0, lookup_ready;
    logic [LANES-1:0][1:0][18:0] lookup_addr = '0;
    logic [LANES-1:0][1:0]       lookup_mask = '0;
    logic [LANES-1:0]            answer_valid, answer_ready = '0, answer_abort;
    logic [LANES-1:0][1:0][31:0] answer_data;
    logic [LANES-1:0][1:0]       answer_error;

    logic [LANES-1:0]            dict_valid = '0, dict_ready, dict_last = '0, dict_written;
    logic [LANES-1:0][18:0]      dict_addr = '0;
    logic [LANES-1:0][31:0]      dict_data = '0;

    logic        stage_wr_valid = 1'b0, stage_wr_ready, stage_rd_valid = 1'b0, stage_rd_ready;
    logic [18:0] stage_wr_addr = '0, stage_rd_addr = '0;
    logic [31:0] stage_wr_data = '0, stage_ans_data;
    logic        stage_ans_valid, stage_ans_ready = 1'b0, stage_ans_error, stage_abort;

    logic        pin_clk, pin_ce_n, pin_adsc_n, pin_adv_n, pin_oe_n, pin_bwe_n, pin_zz;
    logic [18:0] pin_addr;
    logic [3:0]  pin_bw_n;
    wire  [35:0] pin_dq;

    sram_path #(.LANES(LANES)) dut (
        .sram_clk, .sram_rst, .dec_clk, .dec_rst,
        .scan_valid, .scan, .lanes_idle,
        .lookup_valid, .lookup_ready, .lookup_addr, .lookup_mask,
        .answer_valid, .answer_ready, .answer_data, .answer_error, .answer_abort,
        .dict_valid, .dict_ready, .dict_addr, .dict_data, .dict_last, .dict_written,
        .stage_wr_valid, .stage_wr_ready, .stage_wr_addr, .stage_wr_data,
        .stage_rd_valid, .stage_rd_ready, .stage_rd_addr,
        .stage_ans_valid, .stage_ans_ready, .stage_ans_data, .stage_ans_error, .stage_abort,
        .sram_clk_pin(pin_clk), .sram_addr(pin_addr), .sram_dq(pin_dq), .sram_ce_n(pin_ce_n),
        .sram_adsc_n(pin_adsc_n), .sram_adv_n(pin_adv_n), .sram_oe_n(pin_oe_n), .sram_bwe_n(pin_bwe_n),
        .sram_bw_n(pin_bw_n), .sram_zz(pin_zz), .dq_drive()
    );

    // board and part
    logic        sram_clk_b, sram_ce_n, sram_adsc_n, sram_adv_n, sram_oe_n, sram_bwe_n, sram_zz;
    logic [18:0] sram_addr;
    logic [3:0]  sram_bw_n;
    wire  [35:0] sram_dq;
    logic [35:0] fpga_drive, fpga_value;

    for (genvar i = 0; i < 36; i++) begin : pins
        assign fpga_drive[i] = !dut.pins.data[i].release_pin;
        assign fpga_value[i] = dut.pins.data[i].drive_data;
    end

    sram_board board (
        .fpga_clk(pin_clk), .fpga_addr(pin_addr), .fpga_ce_n(pin_ce_n), .fpga_adsc_n(pin_adsc_n),
        .fpga_adv_n(pin_adv_n), .fpga_oe_n(pin_oe_n), .fpga_bwe_n(pin_bwe_n), .fpga_bw_n(pin_bw_n),
        .fpga_zz(pin_zz), .fpga_dq(pin_dq), .fpga_drive, .fpga_value,
        .sram_clk(sram_clk_b), .sram_addr, .sram_ce_n, .sram_adsc_n, .sram_adv_n, .sram_oe_n,
        .sram_bwe_n, .sram_bw_n, .sram_zz, .sram_dq,
        .part_drive(part.driving), .part_value(part.drive_value)
    );

    sram_part #(.ERROR_LIMIT(1000)) part (
        .sram_clk(sram_clk_b), .sram_addr, .sram_dq, .sram_ce_n, .sram_adsc_n, .sram_adv_n,
        .sram_oe_n, .sram_bwe_n, .sram_bw_n, .sram_zz
    );

    // test state
    string test_case;
    int    errors = 0;
    int    seed = 1;
    int    stall = 30;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("ERROR %0t ps: %s", $time, message);
    endfunction

    // shadow of every word written, with the parity flips the test made
    logic [31:0] shadow [int];
    bit          flipped [int];

    typedef struct {
        logic [1:0]       mask;
        logic [1:0][18:0] addr;
    } request_t;

    request_t expected [LANES][$];
    int       answers_seen [LANES];
    int       values_seen [LANES];
    int       aborts_seen [LANES];
    int       written_seen [LANES];
    int       lookups_on = 0;
    int       lookup_lanes = 4'hF;
    int       lookup_limit = 0;
    int       issued [LANES];
    int       pair_chance = 100;
    int       region_words = 256;
    logic [18:0] region_base [LANES];
    int          force_lane = -1;
    logic [1:0][18:0] force_addr;

    // lookup issue, from registers as a lane does
    always_ff @(posedge dec_clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (lookup_valid[l] && lookup_ready[l]) begin
                request_t r;
                r.mask = lookup_mask[l];
                r.addr = lookup_addr[l];
                expected[l].push_back(r);
                issued[l]++;
            end
            if (answer_abort[l]) begin
                expected[l].delete();
                aborts_seen[l]++;
                lookup_valid[l] <= 1'b0;
            end else if (force_lane == l && (!lookup_valid[l] || lookup_ready[l])) begin
                lookup_valid[l] <= 1'b1;
                lookup_mask[l]  <= 2'b11;
                lookup_addr[l]  <= force_addr;
                force_lane = -1;
            end else if (!lookup_valid[l] || lookup_ready[l]) begin
                logic go;
                go = lookups_on != 0 && lookup_lanes[l] && (lookup_limit == 0 || issued[l] + 1 < lookup_limit)
                     && $urandom_range(99) >= stall;
                lookup_valid[l] <= go;
                if (go) begin
                    logic [1:0] mask;
                    mask = $urandom_range(99) < pair_chance ? 2'b11 : 2'($urandom_range(1, 2));
                    lookup_mask[l] <= mask;
                    for (int k = 0; k < 2; k++)
                        lookup_addr[l][k] <= region_base[l] + 19'($urandom_range(region_words - 1));
                end
            end
            answer_ready[l] <= $urandom_range(99) >= stall;
        end
    end

    // answers in request order
    always_ff @(posedge dec_clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (answer_valid[l] && answer_ready[l]) begin
                if (expected[l].size() == 0) begin
                    fail($sformatf("lane %0d answer without a request", l));
                end else begin
                    request_t r;
                    r = expected[l].pop_front();
                    for (int k = 0; k < 2; k++) begin
                        if (r.mask[k]) begin
                            int a;
                            logic want_error;
                            a = int'(r.addr[k]);
                            want_error = flipped.exists(a);
                            if (!shadow.exists(a)) fail($sformatf("lane %0d looked up %05h, never written", l, a));
                            else if (answer_error[l][k] !== want_error)
                                fail($sformatf("lane %0d slot %0d at %05h: error %b, expected %b", l, k, a,
                                               answer_error[l][k], want_error));
                            else if (!want_error && answer_data[l][k] !== shadow[a])
                                fail($sformatf("lane %0d slot %0d at %05h: %08h, expected %08h", l, k, a,
                                               answer_data[l][k], shadow[a]));
                            values_seen[l]++;
                        end
                    end
                    answers_seen[l]++;
                end
            end
            if (dict_written[l]) written_seen[l]++;
        end
    end

    // dictionary writes of one lane, last word marked, driven from registers
    int          load_words [LANES];
    int          load_next [LANES];
    logic [18:0] load_base [LANES];

    always_ff @(posedge dec_clk) begin
        for (int l = 0; l < LANES; l++) begin
            int next;
            next = load_next[l] + int'(dict_valid[l] && dict_ready[l]);
            load_next[l] <= next;
            if (!dict_valid[l] || dict_ready[l]) begin
                logic go;
                go = next < load_words[l] && $urandom_range(99) >= stall / 2;
                dict_valid[l] <= go;
                dict_addr[l]  <= load_base[l] + 19'(next);
                dict_data[l]  <= $urandom();
                dict_last[l]  <= next == load_words[l] - 1;
            end
        end
    end

    task automatic load_dictionary(int l, logic [18:0] base, int words);
        @(posedge dec_clk);
        load_base[l]  = base;
        load_words[l] = words;
        load_next[l]  = 0;
        @(posedge dec_clk);
        while (load_next[l] < words) @(posedge dec_clk);
        load_words[l] = 0;
    endtask

    // the shadow follows the words as they are accepted
    always_ff @(posedge dec_clk) begin
        for (int l = 0; l < LANES; l++)
            if (dict_valid[l] && dict_ready[l]) shadow[int'(dict_addr[l])] = dict_data[l];
        if (stage_wr_valid && stage_wr_ready) shadow[int'(stage_wr_addr)] = stage_wr_data;
    end

    // staging: a writer and a reader on one ring, the reader behind the writer
    int          stage_on = 0, stage_ring = 64, stage_written = 0, stage_read = 0, stage_answered = 0;
    logic [18:0] stage_base = 19'h70000;
    logic [18:0] stage_expect [$];

    always_ff @(posedge dec_clk) begin
        if (stage_wr_valid && stage_wr_ready) stage_written++;
        if (stage_rd_valid && stage_rd_ready) begin
            stage_expect.push_back(stage_rd_addr);
            stage_read++;
        end
        // writes taken before an abort may be lost, so the ring starts again elsewhere
        if (stage_abort) begin
            stage_expect.delete();
            stage_rd_valid <= 1'b0;
            stage_wr_valid <= 1'b0;
            stage_written = 0;
            stage_read = 0;
            stage_answered = 0;
            stage_base = stage_base + 19'(stage_ring);
        end else begin
            if (!stage_wr_valid || stage_wr_ready) begin
                logic go;
                go = stage_on != 0 && stage_written < stage_answered + stage_ring && $urandom_range(99) >= stall;
                stage_wr_valid <= go;
                stage_wr_addr  <= stage_base + 19'(stage_written % stage_ring);
                stage_wr_data  <= $urandom();
            end
            if (!stage_rd_valid || stage_rd_ready) begin
                logic go;
                int   next;
                next = stage_read;
                go = stage_on != 0 && next < stage_written && $urandom_range(99) >= stall;
                stage_rd_valid <= go;
                stage_rd_addr  <= stage_base + 19'(next % stage_ring);
            end
        end
        stage_ans_ready <= $urandom_range(99) >= stall;
        if (stage_ans_valid && stage_ans_ready) begin
            if (stage_expect.size() == 0) begin
                fail("staged answer without a read");
            end else begin
                int a;
                a = int'(stage_expect.pop_front());
                if (stage_ans_error || stage_ans_data !== shadow[a])
                    fail($sformatf("staged read at %05h: %08h error %b, expected %08h", a, stage_ans_data,
                                   stage_ans_error, shadow[a]));
            end
            stage_answered++;
        end
    end

    // waits
    task automatic dec_cycles(int n);
        repeat (n) @(posedge dec_clk);
    endtask

    task automatic drain(int limit);
        int waited;
        waited = 0;
        while (waited < limit) begin
            bit empty;
            empty = stage_expect.size() == 0 && !stage_rd_valid;
            for (int l = 0; l < LANES; l++) empty = empty && expected[l].size() == 0 && !lookup_valid[l];
            if (empty) break;
            @(posedge dec_clk);
            waited++;
        end
        if (waited == limit) fail("lookups or staged reads left unanswered");
    endtask

    task automatic reset_sram(int cycles);
        @(posedge sram_clk);
        sram_hold <= 1'b1;
        repeat (cycles) @(posedge sram_clk);
        sram_hold <= 1'b0;
    endtask

    task automatic load_all(int words);
        fork
            load_dictionary(0, region_base[0], words);
            load_dictionary(1, region_base[1], words);
            load_dictionary(2, region_base[2], words);
            load_dictionary(3, region_base[3], words);
        join
    endtask

    task automatic wait_written(int l, int count);
        int waited;
        waited = 0;
        while (written_seen[l] < count && waited < 2000) begin
            @(posedge dec_clk);
            waited++;
        end
        if (written_seen[l] != count) fail($sformatf("lane %0d: %0d dictionaries written, expected %0d", l,
                                                     written_seen[l], count));
    endtask

    // watch that no write moves while a scan's writes are held
    bit hold_watch = 1'b0;

    always_ff @(posedge dec_clk) begin
        if (hold_watch && ((|(dict_valid & dict_ready)) || (stage_wr_valid && stage_wr_ready)))
            fail("write taken before every lane was idle");
    end

    // pin trace for debugging
    int trace = 0;

    always @(posedge sram_clk) begin
        if (trace > 0) begin
            trace--;
            $display("TRACE %0t ce_n %b addr %05h bwe_n %b oe_n %b dq %09h | part clk %b adsc %b adv %b zz %b ce_n %b bwe_n %b armed %b reads %0d",
                     $time, pin_ce_n, pin_addr, pin_bwe_n, pin_oe_n, pin_dq, sram_clk_b, sram_adsc_n, sram_adv_n, sram_zz, sram_ce_n, sram_bwe_n, part.armed,
                     part.reads);
        end
    end

    initial begin
        int cycles;
        if (!$value$plusargs("case=%s", test_case)) test_case = "basic";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("stall=%d", stall));
        void'($value$plusargs("trace=%d", trace));
        void'($urandom(seed));
        for (int l = 0; l < LANES; l++) begin
            region_base[l] = 19'(l * 19'h10000 + $urandom_range(16'hF000));
            answers_seen[l] = 0;
            values_seen[l] = 0;
            aborts_seen[l] = 0;
            written_seen[l] = 0;
            issued[l] = 0;
            load_words[l] = 0;
            load_next[l] = 0;
            load_base[l] = '0;
        end

        #100000;
        sram_hold = 1'b0;
        dec_hold = 1'b0;
        wait (!dec_rst && !sram_rst);
        dec_cycles(4);

        case (test_case)
            "basic": begin
                // four dictionaries, then lookups and staging side by side
                load_all(region_words);
                for (int l = 0; l < LANES; l++) wait_written(l, 1);
                lookups_on = 1;
                pair_chance = 70;
                stage_on = 1;
                dec_cycles(3000);
                lookups_on = 0;
                stage_on = 0;
                drain(2000);
            end

            "order": begin
                // a lookup of the last word issued in the cycle that brings dict_written
                region_words = 40;
                for (int round = 0; round < 6; round++) begin
                    int l;
                    l = round % LANES;
                    stage_on = 1;
                    load_dictionary(l, region_base[l], region_words);
                    force_addr = {region_base[l] + 19'(region_words - 1), region_base[l] + 19'(region_words - 2)};
                    while (!dict_written[l]) @(posedge dec_clk);
                    force_lane = l;
                    dec_cycles(4);
                    stage_on = 0;
                    drain(500);
                    written_seen[l] = 0;
                end
            end

            "parity": begin
                load_all(region_words);
                for (int l = 0; l < LANES; l++) wait_written(l, 1);
                for (int l = 0; l < LANES; l++) begin
                    for (int k = 0; k < 3; k++) begin
                        int a;
                        a = int'(region_base[l]) + $urandom_range(region_words - 1);
                        if (!flipped.exists(a)) begin
                            part.flip_parity(a, $urandom_range(3));
                            flipped[a] = 1'b1;
                        end
                    end
                end
                region_words = 16;
                lookups_on = 1;
                dec_cycles(1500);
                lookups_on = 0;
                drain(2000);
            end

            "sram_reset": begin
                // an sram reset alone in mid-traffic, then a lookup in the first cycle after it
                load_all(region_words);
                for (int l = 0; l < LANES; l++) wait_written(l, 1);
                lookups_on = 1;
                stage_on = 1;
                dec_cycles(700);
                reset_sram(12);
                wait (dec_rst);
                lookups_on = 0;
                stage_on = 0;
                for (int l = 0; l < LANES; l++)
                    if (aborts_seen[l] == 0) fail($sformatf("lane %0d saw no abort", l));
                wait (!dec_rst);
                lookups_on = 1;
                lookup_limit = 0;
                dec_cycles(600);
                lookups_on = 0;
                drain(2000);
                stage_on = 1;
                dec_cycles(300);
                stage_on = 0;
                drain(2000);
            end

            "dec_reset": begin
                load_all(region_words);
                for (int l = 0; l < LANES; l++) wait_written(l, 1);
                lookups_on = 1;
                stage_on = 1;
                dec_cycles(500);
                @(posedge dec_clk);
                dec_hold <= 1'b1;
                dec_cycles(10);
                dec_hold <= 1'b0;
                wait (dec_rst);
                wait (!dec_rst);
                dec_cycles(500);
                lookups_on = 0;
                stage_on = 0;
                drain(2000);
            end

            "scan_hold": begin
                // a new scan while lanes 1 and 3 are still busy: no write moves until both were idle
                load_all(region_words);
                for (int l = 0; l < LANES; l++) wait_written(l, 1);
                lanes_idle <= 4'b0101;
                @(posedge dec_clk);
                scan_valid <= 1'b1;
                @(posedge dec_clk);
                scan_valid <= 1'b0;
                hold_watch = 1'b1;
                stage_on = 1;
                fork
                    load_dictionary(0, region_base[0], 32);
                    begin
                        dec_cycles(200);
                        lanes_idle[1] <= 1'b1;
                        dec_cycles(100);
                        lanes_idle[1] <= 1'b0;
                        dec_cycles(100);
                        @(posedge dec_clk);
                        hold_watch = 1'b0;
                        lanes_idle[3] <= 1'b1;
                    end
                join
                stage_on = 0;
                drain(1000);
                wait_written(0, 2);
            end

            "rate_one", "rate_four", "rate_staged": begin
                // lookups as fast as the lanes may issue them, no stalls
                stall = 0;
                load_all(region_words);
                for (int l = 0; l < LANES; l++) wait_written(l, 1);
                lookup_lanes = test_case == "rate_one" ? 4'b0001 : 4'b1111;
                stage_on = test_case == "rate_staged";
                lookups_on = 1;
                dec_cycles(200);
                for (int l = 0; l < LANES; l++) values_seen[l] = 0;
                cycles = 3000;
                dec_cycles(cycles);
                begin
                    int total;
                    total = 0;
                    for (int l = 0; l < LANES; l++) total += values_seen[l];
                    $display("RATE %s %0d values in %0d dec cycles, %0.3f a cycle, %0.1f M values/s, staged %0d",
                             test_case, total, cycles, real'(total) / cycles,
                             real'(total) / cycles * 90.0, stage_answered);
                    if (test_case == "rate_one" && real'(total) / cycles < 100.0 / 90.0)
                        fail("one lane below 100 M values/s");
                    if (test_case == "rate_four" && real'(total) / cycles < 130.0 / 90.0)
                        fail("four lanes below 130 M values/s together");
                end
                lookups_on = 0;
                stage_on = 0;
                drain(2000);
            end

            default: fail($sformatf("unknown case %s", test_case));
        endcase

        dec_cycles(50);
        if (part.errors != 0) fail($sformatf("%0d errors at the SRAM pins", part.errors));
        $display("SUMMARY lookups %0d %0d %0d %0d staged %0d reads %0d writes %0d", answers_seen[0],
                 answers_seen[1], answers_seen[2], answers_seen[3], stage_answered, part.reads, part.writes);
        $display("RESULT %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

    initial begin
        #400000000;
        fail("time-out");
        $display("RESULT FAIL");
        $finish;
    end

endmodule
