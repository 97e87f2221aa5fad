`timescale 1ps / 1ps

module control_tb;
    import sambar_pkg::*;

    logic clk = 1'b0, rst, card_rst = 1'b1, dec_pulse = 1'b0;

    // the card reset takes the dec domain with it, and a dec reset alone leaves it low
    assign rst = card_rst || dec_pulse;

    always #5556 clk = !clk;

    // knobs
    int capacity = 16, cycles = 1000000, limit = 0, lose_pct = 0;
    int cycle = 0, errors = 0;
    string plan_path = "";
    logic planned = 1'b0;

    // VC 0 partition. Kinds: 0 scan command, 1 register write, 2 register read, 3 unknown opcode,
    // 4 gap marker, 5 empty frame, 6 scan command too short to be one. An arrival of kind 7 is a
    // scan command lost on the link. Scan commands are numbered from 0 and register messages
    // from 1, each in their own sequence, and a marker holds the number of frames lost before it.
    logic [2:0]  kind   [16];
    logic [5:0]  words  [16];
    logic [15:0] number [16];
    logic [4:0]  lost   [16];
    logic [3:0]  head = '0;
    logic [4:0]  count = '0;
    logic [15:0] scans_in = '0, regs_in = '0;

    logic             arrive, grant_allowed, free_allowed, scan_ready, reg_ready;
    logic [2:0]       arrive_kind;
    logic [1:0]       arrive_extra;
    logic [15:0]      arrive_number;
    logic [4:0]       arrive_lost;
    logic [4:0]       slots;
    logic             head_gap, read_request, read_grant, land, free_request, free_grant;
    logic [5:0]       head_words;
    logic [4:0]       head_lost;
    logic [3:0]       skip, read_row;
    logic [127:0]     land_data;
    logic             scan_valid, scan_lost, reg_valid, reg_first, reg_last;
    scan_t            scan;
    predicate_t [3:0] scan_predicate;
    logic [63:0]      reg_data;

    sched_control dut (.*);

    // read port of sched_core: a held request is granted, and the row lands two cycles later
    logic       held = 1'b0, issued = 1'b0, landing = 1'b0;
    logic [3:0] read_slot, issued_slot, landing_slot, issued_row, landing_row;

    assign read_slot  = head + skip;
    assign read_grant = held && grant_allowed;
    assign land       = landing;

    always_ff @(posedge clk) begin
        held         <= !rst && read_request && !read_grant;
        issued       <= !rst && read_grant;
        landing      <= !rst && issued;
        issued_slot  <= read_slot;
        issued_row   <= read_row;
        landing_slot <= issued_slot;
        landing_row  <= issued_row;
    end

    // Every field of a scan command follows from its id, and its row count is never 1.
    function automatic logic [127:0] scan_row(logic [15:0] id, logic [3:0] row);
        logic [127:0] data;
        data = '0;
        if (row == 4'd0) begin
            data[7:0]   = OP_SCAN;
            data[11:8]  = id[3:0];
            data[15:12] = id[7:4];
            data[31:16] = id;
            data[63:32] = {16'h0100, id};
            data[64]    = id[0];
            data[66:65] = id[2:1];
            data[95:80] = id ^ 16'h3C3C;
        end else begin
            for (int k = 0; k < 4; k++) data[32 * k +: 32] = {id ^ {row, 12'(k)}, 12'h5A5 ^ 12'(id), row};
        end
        return data;
    endfunction

    always_comb begin
        land_data = '0;
        if (kind[landing_slot] == 3'd0) begin
            land_data = scan_row(number[landing_slot], landing_row);
        end else if (landing_row == 4'd0) begin
            case (kind[landing_slot])
                3'd6:    land_data[7:0] = OP_SCAN;
                3'd1:    land_data[7:0] = OP_REG_WRITE;
                3'd2:    land_data[7:0] = OP_REG_READ;
                default: land_data[7:0] = 8'd9;
            endcase
            land_data[31:16] = number[landing_slot];
        end
    end

    // release port: held a cycle, granted, and applied a cycle after the grant
    logic free_held = 1'b0, releasing = 1'b0;

    assign free_grant = free_held && free_allowed;
    assign slots      = count != 5'd0 && !releasing ? count : 5'd0;
    assign head_gap   = kind[read_slot] == 3'd4;
    assign head_lost  = lost[read_slot];
    assign head_words = words[read_slot];

    always_ff @(posedge clk) begin
        free_held <= !rst && free_request && !free_grant;
        releasing <= !rst && free_grant;
    end

    // Arrivals. Scan commands lost in a row take their ids, and the next frame to arrive brings
    // one marker that counts them in its place.
    logic       arriving, storing;
    logic [3:0] tail, lost_run = '0;
    logic [2:0] stored_kind;
    bit         was_lost [65536];

    assign arriving    = !rst && arrive && count < 5'(capacity);
    assign storing     = arriving && arrive_kind != 3'd7;
    assign tail        = head + count[3:0];
    assign stored_kind = lost_run != 4'd0 ? 3'd4 : arrive_kind;

    always_ff @(posedge clk) begin
        if (storing) begin
            kind[tail] <= stored_kind;
            lost[tail] <= lost_run != 4'd0 ? lost_run : arrive_lost;
            case (stored_kind)
                3'd0:       words[tail] <= 6'd29;
                3'd1, 3'd2: words[tail] <= 6'd1 + 6'(arrive_extra);
                3'd5:       words[tail] <= 6'd0;
                3'd6:       words[tail] <= 6'd28;
                default:    words[tail] <= 6'd1;
            endcase
            number[tail] <= stored_kind == 3'd0 ? (planned ? arrive_number : scans_in)
                            : stored_kind == 3'd1 || stored_kind == 3'd2 ? regs_in + 16'd1 : 16'd0;
            if (stored_kind == 3'd0) scans_in <= scans_in + 16'd1;
            if (stored_kind == 3'd1 || stored_kind == 3'd2) regs_in <= regs_in + 16'd1;
            lost_run <= '0;
        end
        if (arriving && arrive_kind == 3'd7) begin
            was_lost[scans_in] = 1'b1;
            scans_in <= scans_in + 16'd1;
            lost_run <= lost_run + 4'd1;
        end
        if (!rst) begin
            count <= count + 5'(storing) - 5'(releasing);
            if (releasing) head <= head + 4'd1;
        end
    end

    // stimulus. The chance of each event changes every 2,000 cycles, a quarter of the periods
    // grant every read, release and register beat, and about a third never take a scan.
    int arrive_pct, grant_pct, free_pct, scan_pct, reg_pct;

    always @(negedge clk) if (!planned) begin
        if (cycle % 2000 == 0) begin
            arrive_pct = $urandom_range(100, 2);
            grant_pct  = $urandom_range(100, 30);
            free_pct   = $urandom_range(100, 30);
            reg_pct    = $urandom_range(100, 20);
            scan_pct   = $urandom_range(99) < 30 ? 0 : $urandom_range(100, 1);
            if ($urandom_range(99) < 25) begin
                grant_pct = 100;
                free_pct  = 100;
                reg_pct   = 100;
            end
        end
        arrive        = $urandom_range(99) < arrive_pct;
        arrive_kind   = 3'($urandom_range(6));
        arrive_lost   = 5'($urandom_range(16, 1));
        if (arrive_kind == 3'd0 && lost_run != 4'd15 && $urandom_range(99) < lose_pct) arrive_kind = 3'd7;
        arrive_extra  = 2'($urandom_range(3));
        grant_allowed = $urandom_range(99) < grant_pct;
        free_allowed  = $urandom_range(99) < free_pct;
        scan_ready    = $urandom_range(99) < scan_pct;
        reg_ready     = $urandom_range(99) < reg_pct;
    end

    // a after b, modulo 2^16
    function automatic logic after(logic [15:0] a, logic [15:0] b);
        logic [15:0] d;
        d = a - b;
        return d != 16'd0 && !d[15];
    endfunction

    // progress: a register message in the partition is passed on, and a scan command in the
    // partition is loaded, within limit cycles in which every port moves, whether or not a scan
    // command is taken. A register message can wait for every scan command in front of it to
    // load, about 37 cycles each, so the limit is 40 cycles a slot and 100 more.
    logic [15:0] regs_passed = '0, scans_taken = '1, scans_loaded = '1, held_group;
    logic        offered = 1'b0;
    int          reg_wait = 0, scan_wait = 0, reg_longest = 0, scan_longest = 0, reg_total = 0, scan_total = 0;
    logic        reg_pending, scan_pending;

    always_comb begin
        reg_pending  = 1'b0;
        scan_pending = 1'b0;
        for (int i = 0; i < 16; i++) begin
            if (5'(i) < count && (kind[head + 4'(i)] == 3'd1 || kind[head + 4'(i)] == 3'd2)
                && after(number[head + 4'(i)], regs_passed))
                reg_pending = 1'b1;
            if (5'(i) < count && kind[head + 4'(i)] == 3'd0 && after(number[head + 4'(i)], scans_loaded))
                scan_pending = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            cycle <= cycle + 1;

            // reads and releases
            if (read_grant && (5'(skip) >= count || releasing && skip == 4'd0)) begin
                $display("ERROR cycle %0d: read %0d slots after the head of %0d", cycle, skip, count);
                errors++;
            end
            if (read_grant && (kind[read_slot] == 3'd4 || words[read_slot] == 6'd0)) begin
                $display("ERROR cycle %0d: read of a gap marker or empty frame", cycle);
                errors++;
            end
            if (releasing && count == 5'd0) begin
                $display("ERROR cycle %0d: release of an empty partition", cycle);
                errors++;
            end
            if (releasing && (kind[head] == 3'd1 || kind[head] == 3'd2) && after(number[head], regs_passed)
                && !(reg_valid && reg_first && reg_data[31:16] == number[head])) begin
                $display("ERROR cycle %0d: register message %0d released before it ran", cycle, number[head]);
                errors++;
            end
            if (releasing && kind[head] == 3'd0 && after(number[head], scans_loaded)
                && !(scan_valid && (scan.row_group == number[head] || scan_lost))) begin
                $display("ERROR cycle %0d: scan command %0d released before it was loaded", cycle, number[head]);
                errors++;
            end

            // order
            if (reg_valid && reg_ready && reg_first) begin
                if (reg_data[31:16] != regs_passed + 16'd1) begin
                    $display("ERROR cycle %0d: register message %0d after %0d", cycle, reg_data[31:16], regs_passed);
                    errors++;
                end
                regs_passed <= reg_data[31:16];
                reg_total   <= reg_total + 1;
            end
            if (scan_valid && scan_ready) begin
                if (!planned && (scan.row_group != scans_taken + 16'd1 || scan_lost != was_lost[scan.row_group])) begin
                    $display("ERROR cycle %0d: scan %0d, lost %0d, after %0d", cycle, scan.row_group, scan_lost, scans_taken);
                    errors++;
                end
                if (planned) $display("TAKE %0d %0d", scan.row_group, scan_lost);
                scans_taken <= scan.row_group;
                scan_total  <= scan_total + 1;
            end
            if (offered && (!scan_valid || scan.row_group != held_group)) begin
                $display("ERROR cycle %0d: scan offer withdrawn or changed", cycle);
                errors++;
            end
            if (scan_valid && !scan_lost) scans_loaded <= scan.row_group;
            offered    <= scan_valid && !scan_ready;
            held_group <= scan.row_group;

            // progress
            if (!reg_pending || !grant_allowed || !free_allowed || !reg_ready || reg_valid && reg_first)
                reg_wait <= 0;
            else
                reg_wait <= reg_wait + 1;
            if (!scan_pending || !grant_allowed || !free_allowed || !reg_ready || !scan_ready || scan_valid)
                scan_wait <= 0;
            else
                scan_wait <= scan_wait + 1;
            if (reg_wait > reg_longest) reg_longest <= reg_wait;
            if (scan_wait > scan_longest) scan_longest <= scan_wait;
            if (reg_wait == limit || scan_wait == limit) begin
                $display("ERROR cycle %0d: no progress for %0d cycles", cycle, limit);
                errors++;
            end
        end
    end

    // The scan of a lost row group has one row on every column, values mode, no output column and
    // an empty truth table, and the other fields of the scan command read after it.
    typedef struct packed {
        predicate_t [3:0] predicate;
        logic [3:0][18:0] dict_base;
        logic [18:0]      staging_base;
        logic [18:0]      staging_size;
    } carried_t;

    carried_t carried, lost_carried [$];
    logic [127:0] row_zero;

    assign carried  = '{predicate: scan_predicate, dict_base: scan.dict_base, staging_base: scan.staging_base,
                        staging_size: scan.staging_size};
    assign row_zero = scan_row(scan.row_group, 4'd0);

    always_ff @(posedge clk) begin
        if (!rst && scan_valid && scan_ready) begin
            if (scan_lost) begin
                if (scan.row_count != 32'd1 || scan.active_mask != 4'hF || scan.output_mask != 4'd0
                    || !scan.values_mode || scan.value_width != 2'd0 || scan.truth_table != 16'd0) begin
                    $display("ERROR cycle %0d: fields of lost row group %0d", cycle, scan.row_group);
                    errors++;
                end
                lost_carried.push_back(carried);
            end else begin
                if (scan.active_mask != row_zero[11:8] || scan.output_mask != row_zero[15:12]
                    || scan.row_count != row_zero[63:32] || scan.values_mode != row_zero[64]
                    || scan.value_width != row_zero[66:65] || scan.truth_table != row_zero[95:80]) begin
                    $display("ERROR cycle %0d: fields of scan %0d", cycle, scan.row_group);
                    errors++;
                end
                foreach (lost_carried[k]) begin
                    if (lost_carried[k] != carried) begin
                        $display("ERROR cycle %0d: a lost row group's scan before %0d has other fields", cycle, scan.row_group);
                        errors++;
                    end
                end
                lost_carried.delete();
            end
        end
    end

    // Directed plan, one event a line: S id, a scan command; G count, a gap marker; W, a register
    // write; Q, a wait until the partition is empty and nothing is offered; D and C, a dec reset
    // alone and a card reset, after such a wait; R, a card reset whose dec reset lasts 8 cycles
    // longer, as the top level's can. Every port is ready.
    task automatic quiet();
        int still;
        still = 0;
        while (still < 30) begin
            @(negedge clk);
            arrive = 1'b0;
            still = count == 5'd0 && !scan_valid && !reg_valid ? still + 1 : 0;
        end
    endtask

    task automatic run_plan();
        int fd, id;
        string event_name;
        grant_allowed = 1'b1;
        free_allowed  = 1'b1;
        scan_ready    = 1'b1;
        reg_ready     = 1'b1;
        arrive        = 1'b0;
        arrive_extra  = '0;
        fd = $fopen(plan_path, "r");
        if (fd == 0) $fatal(1, "no plan %s", plan_path);
        while ($fscanf(fd, "%s", event_name) == 1) begin
            id = 0;
            if (event_name == "S" || event_name == "G") void'($fscanf(fd, "%d", id));
            case (event_name)
                "S", "G", "W": begin
                    do @(negedge clk); while (count >= 5'(capacity) - 5'd1);
                    arrive        = 1'b1;
                    arrive_kind   = event_name == "S" ? 3'd0 : event_name == "G" ? 3'd4 : 3'd1;
                    arrive_number = 16'(id);
                    arrive_lost   = 5'(id);
                    @(negedge clk);
                    arrive = 1'b0;
                end
                "Q": quiet();
                "D", "C", "R": begin
                    quiet();
                    dec_pulse = event_name != "C";
                    card_rst  = event_name != "D";
                    repeat (4) @(negedge clk);
                    card_rst = 1'b0;
                    if (event_name == "R") repeat (8) @(negedge clk);
                    dec_pulse = 1'b0;
                end
                default: $fatal(1, "plan event %s", event_name);
            endcase
        end
        quiet();
    endtask

    initial begin
        void'($value$plusargs("capacity=%d", capacity));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("lose=%d", lose_pct));
        planned = $value$plusargs("plan=%s", plan_path);
        if (!$value$plusargs("limit=%d", limit)) limit = 40 * capacity + 100;
        repeat (4) @(posedge clk);
        card_rst = 1'b0;
        if (planned) run_plan();
        else while (cycle < cycles && errors < 10) @(posedge clk);
        $display("END %0d %0d %0d %0d %0d %0d", errors, cycle, reg_total, scan_total, reg_longest, scan_longest);
        $finish;
    end

endmodule
