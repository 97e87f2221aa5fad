`timescale 1ps / 1ps

module control_tb;
    import sambar_pkg::*;

    logic clk = 1'b0, rst, card_rst = 1'b1, dec_pulse = 1'b0;

    // the card reset takes the dec domain with it, and a dec reset alone leaves it low
    assign rst = card_rst || dec_pulse;

    always #5556 clk = !clk;

    // knobs
    int capacity = 16, cycles = 1000000, limit = 0, lose_pct = 0, idle_pct = 0, reset_gap = 0;
    int cycle = 0, errors = 0;
    string plan_path = "";
    logic planned = 1'b0;

    // VC 0 partition. Scan commands, short ones too, are numbered from 0 and register messages
    // from 1, each in their own sequence. A marker holds the number of frames lost before it, and
    // one that an idle frame wrote also the bridge's last scan id. Every other slot is tagged with
    // the bridge's last scan id, which for a scan command is its own.
    localparam logic [3:0] SCAN = 4'd0, WRITE = 4'd1, READ = 4'd2, UNKNOWN = 4'd3, MARKER = 4'd4,
                           EMPTY = 4'd5, SHORT = 4'd6, IDLE_MARKER = 4'd7;

    // arrivals that store no slot of their own
    localparam logic [3:0] LOST_SCAN = 4'd8, LOST_FRAME = 4'd9, IDLE = 4'd10, BRIDGE_ID = 4'd11;

    logic [3:0]  kind   [16];
    logic [5:0]  words  [16];
    logic [15:0] number [16];
    logic [15:0] tag    [16];
    logic [4:0]  lost   [16];
    logic [3:0]  head = '0;
    logic [4:0]  count = '0;
    logic [15:0] scans_in = '0, regs_in = '0, sent_id = '1;

    logic             arrive, grant_allowed, free_allowed, scan_ready, reg_ready;
    logic [3:0]       arrive_kind;
    logic [1:0]       arrive_extra;
    logic [15:0]      arrive_number;
    logic [4:0]       arrive_lost;
    logic [4:0]       slots;
    logic             head_gap, head_named, read_request, read_grant, land, free_request, free_grant;
    logic [5:0]       head_words;
    logic [4:0]       head_lost;
    logic [15:0]      head_id;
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
        if (kind[landing_slot] == SCAN) begin
            land_data = scan_row(number[landing_slot], landing_row);
        end else if (landing_row == 4'd0) begin
            case (kind[landing_slot])
                SHORT:   land_data[7:0] = OP_SCAN;
                WRITE:   land_data[7:0] = OP_REG_WRITE;
                READ:    land_data[7:0] = OP_REG_READ;
                default: land_data[7:0] = 8'd9;
            endcase
            land_data[31:16] = number[landing_slot];
        end
    end

    // release port: held a cycle, granted, and applied a cycle after the grant
    logic free_held = 1'b0, releasing = 1'b0;

    assign free_grant = free_held && free_allowed;
    assign slots      = count != 5'd0 && !releasing ? count : 5'd0;

    // the head's meta word as the receive buffer shows it, and the control channel's ports as
    // sched_core takes them from it
    logic [24:0] head_meta;

    assign head_meta  = kind[read_slot] == MARKER || kind[read_slot] == IDLE_MARKER
                        ? {1'b1, kind[read_slot] == IDLE_MARKER, lost[read_slot], 2'b00, tag[read_slot]}
                        : {1'b0, words[read_slot], 2'b11, tag[read_slot]};
    assign head_gap   = head_meta[24];
    assign head_named = head_meta[23];
    assign head_lost  = head_meta[22:18];
    assign head_words = head_meta[23:18];
    assign head_id    = head_meta[15:0];

    always_ff @(posedge clk) begin
        free_held <= !rst && free_request && !free_grant;
        releasing <= !rst && free_grant;
    end

    // Arrivals. Frames lost in a row count in one marker, which the next data frame to arrive
    // stores ahead of itself, or which an idle frame writes with the bridge's last scan id. A lost
    // scan command takes its id. The dec reset flushes the partition.
    logic        arriving, storing, data_frame, replaced = 1'b0;
    logic [3:0]  tail, stored_kind;
    logic [4:0]  lost_run = '0;
    logic [15:0] arrive_id;
    bit          was_lost [65536];

    assign arriving    = !rst && arrive && count < 5'(capacity);
    assign data_frame  = arrive_kind <= SHORT && arrive_kind != MARKER;
    assign storing     = arriving && (arrive_kind <= IDLE_MARKER || arrive_kind == IDLE && lost_run != 5'd0);
    assign tail        = head + count[3:0];
    assign stored_kind = lost_run != 5'd0 && data_frame ? MARKER : arrive_kind == IDLE ? IDLE_MARKER : arrive_kind;
    assign arrive_id   = planned ? arrive_number : scans_in;

    always_ff @(posedge clk) begin
        if (storing) begin
            kind[tail] <= stored_kind;
            lost[tail] <= lost_run != 5'd0 ? lost_run : arrive_lost;
            case (stored_kind)
                SCAN:        words[tail] <= 6'd29;
                WRITE, READ: words[tail] <= 6'd1 + 6'(arrive_extra);
                EMPTY:       words[tail] <= 6'd0;
                SHORT:       words[tail] <= 6'd28;
                default:     words[tail] <= 6'd1;
            endcase
            number[tail] <= stored_kind == SCAN || stored_kind == SHORT ? arrive_id
                            : stored_kind == WRITE || stored_kind == READ ? regs_in + 16'd1 : 16'd0;
            tag[tail]    <= stored_kind == SCAN || stored_kind == SHORT ? arrive_id : stored_kind == MARKER ? 16'd0
                            : arrive_kind == IDLE_MARKER ? arrive_number : sent_id;
            if (stored_kind == SCAN || stored_kind == SHORT) begin
                was_lost[arrive_id] = stored_kind == SHORT;
                scans_in <= scans_in + 16'd1;
                sent_id  <= arrive_id;
            end
            if (stored_kind == WRITE || stored_kind == READ) regs_in <= regs_in + 16'd1;
            lost_run <= '0;
        end
        if (rst) replaced <= 1'b0;
        else if (storing) replaced <= stored_kind == MARKER && data_frame;
        if (arriving && arrive_kind == LOST_SCAN) begin
            was_lost[arrive_id] = 1'b1;
            scans_in <= scans_in + 16'd1;
            sent_id  <= arrive_id;
        end
        if (arriving && (arrive_kind == LOST_SCAN || arrive_kind == LOST_FRAME)) lost_run <= lost_run + 5'd1;
        if (arriving && arrive_kind == BRIDGE_ID) sent_id <= arrive_number;
        if (card_rst) begin
            scans_in <= '0;
            sent_id  <= '1;
            lost_run <= '0;
        end
        if (rst) begin
            count <= '0;
        end else begin
            count <= count + 5'(storing) - 5'(releasing);
            if (releasing) head <= head + 4'd1;
        end
    end

    // Stimulus. The chance of each event changes every 2,000 cycles, a quarter of the periods
    // grant every read, release and register beat, and about a third never take a scan. Scan
    // commands and register messages are lost at lose_pct, at most 15 in a row. With a reset_gap
    // a dec reset is asked for about once in that many cycles by a CONTROL write, which is never
    // lost. The bridge sends nothing after that write until the reset has ended, and the reset
    // of 2 to 8 cycles starts up to 20 cycles after the write has reached the register bus.
    typedef enum logic [1:0] {RUNNING, ASKING, WAITING, RESETTING} reset_phase_t;

    int           arrive_pct, grant_pct, free_pct, scan_pct, reg_pct, reset_left = 0;
    bit           draining = 1'b0;
    reset_phase_t reset_phase = RUNNING;
    logic [15:0]  control_number, control_tag;

    always @(negedge clk) if (!planned && !draining) begin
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
        if (!replaced || rst) begin
            arrive       = $urandom_range(99) < arrive_pct;
            arrive_kind  = $urandom_range(99) < idle_pct ? IDLE : 4'($urandom_range(6));
            arrive_lost  = 5'($urandom_range(16, 1));
            arrive_extra = 2'($urandom_range(3));
            if (lost_run < 5'd15 && $urandom_range(99) < lose_pct) begin
                if (arrive_kind == SCAN || arrive_kind == SHORT) arrive_kind = LOST_SCAN;
                if (arrive_kind == WRITE || arrive_kind == READ) arrive_kind = LOST_FRAME;
            end
        end
        grant_allowed = $urandom_range(99) < grant_pct;
        free_allowed  = $urandom_range(99) < free_pct;
        scan_ready    = $urandom_range(99) < scan_pct;
        reg_ready     = $urandom_range(99) < reg_pct;
        if (reset_gap > 0) begin
            case (reset_phase)
                RUNNING: if (!replaced && $urandom_range(reset_gap - 1) == 0) begin
                    control_number = regs_in + 16'd1;
                    reset_phase    = ASKING;
                end
                ASKING: if (regs_in == control_number) begin
                    control_tag = sent_id;
                    reset_left  = $urandom_range(20);
                    reset_phase = WAITING;
                end
                WAITING: if (regs_passed == control_number) begin
                    if (reset_left > 0) begin
                        reset_left--;
                    end else begin
                        reset_left  = $urandom_range(8, 2);
                        reset_phase = RESETTING;
                    end
                end
                default: begin
                    reset_left--;
                    if (reset_left == 0) reset_phase = RUNNING;
                end
            endcase
            dec_pulse = reset_phase == RESETTING;

            // the CONTROL write, and nothing behind it until the reset has ended
            if (reset_phase == ASKING) begin
                arrive      = 1'b1;
                arrive_kind = WRITE;
            end else if (reset_phase != RUNNING) begin
                arrive = 1'b0;
            end
        end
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
            if (5'(i) < count && (kind[head + 4'(i)] == WRITE || kind[head + 4'(i)] == READ)
                && after(number[head + 4'(i)], regs_passed))
                reg_pending = 1'b1;
            if (5'(i) < count && kind[head + 4'(i)] == SCAN && after(number[head + 4'(i)], scans_loaded))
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
            if (read_grant && (head_gap || words[read_slot] == 6'd0)) begin
                $display("ERROR cycle %0d: read of a gap marker or empty frame", cycle);
                errors++;
            end
            if (releasing && count == 5'd0) begin
                $display("ERROR cycle %0d: release of an empty partition", cycle);
                errors++;
            end
            if (releasing && (kind[head] == WRITE || kind[head] == READ) && after(number[head], regs_passed)
                && !(reg_valid && reg_first && reg_data[31:16] == number[head])) begin
                $display("ERROR cycle %0d: register message %0d released before it ran", cycle, number[head]);
                errors++;
            end
            if (releasing && kind[head] == SCAN && after(number[head], scans_loaded)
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
                if (!planned && (!after(scan.row_group, scans_taken) || !excused_between(scans_taken, scan.row_group)
                                 || scan_lost != was_lost[scan.row_group] || excused[scan.row_group])) begin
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
        end else begin
            regs_passed <= regs_in;
            offered     <= 1'b0;
        end
    end

    // Scan commands up to the CONTROL write's tag that a dec reset flushed or left lost are never
    // offered, and every id sent after the write is taken once, in order. Lost scan commands sent
    // after a reset ahead of any slot with an id are counted apart, because only the last id that
    // the reset sets can find them.
    bit excused [65536], early [65536];
    bit reset_seen = 1'b0, resetting = 1'b0;
    int excused_total = 0, resets = 0, lost_total = 0, named_finds = 0, early_total = 0;

    function automatic void excuse_until(logic [15:0] last);
        for (logic [15:0] id = scans_taken + 16'd1; id != last + 16'd1; id++) begin
            if (!excused[id]) excused_total++;
            excused[id] = 1'b1;
        end
    endfunction

    function automatic logic excused_between(logic [15:0] first, logic [15:0] last);
        for (logic [15:0] id = first + 16'd1; id != last; id++) if (!excused[id]) return 1'b0;
        return 1'b1;
    endfunction

    always @(posedge clk) begin
        if (rst && !card_rst && !planned) begin
            excuse_until(control_tag);
            reset_seen = 1'b1;
        end
        if (rst && !resetting) resets++;
        resetting = rst;
        if (arriving && (arrive_kind == SCAN || arrive_kind == SHORT || arrive_kind == LOST_SCAN)) begin
            excused[arrive_id] = 1'b0;
            early[arrive_id]   = reset_seen && arrive_kind == LOST_SCAN;
        end
        if (storing && stored_kind != MARKER) reset_seen = 1'b0;
        if (!rst && scan_valid && scan_ready && scan_lost && early[scan.row_group]) early_total++;
    end

    // The scan of a lost row group has one row on every column, values mode, no output column and
    // an empty truth table, and the other fields of the last scan command read, whose last row
    // has landed. That command may still wait behind the lost scans that it found. A dec reset
    // can cut a command's rows short, so the fields are not checked again until one has landed.
    // After a card reset the bases are 0 until a command's rows of bases have landed.
    typedef struct packed {
        predicate_t [3:0] predicate;
        logic [3:0][18:0] dict_base;
        logic [18:0]      staging_base;
        logic [18:0]      staging_size;
    } carried_t;

    carried_t     carried, read_carried, lost_carried [$];
    logic [15:0]  last_read, read_id, lost_source [$];
    logic         read_any = 1'b0, read_known = 1'b0, bases_landed = 1'b0;
    logic [127:0] row_zero;
    int           zero_total = 0;

    assign carried  = '{predicate: scan_predicate, dict_base: scan.dict_base, staging_base: scan.staging_base,
                        staging_size: scan.staging_size};
    assign row_zero = scan_row(scan.row_group, 4'd0);

    always_ff @(posedge clk) begin
        if (card_rst) bases_landed <= 1'b0;
        else if (land && kind[landing_slot] == SCAN && landing_row >= 4'd13) bases_landed <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_any <= 1'b0;
            lost_carried.delete();
            lost_source.delete();
        end else begin
            if (land && kind[landing_slot] == SCAN && landing_row == 4'd14) begin
                last_read <= number[landing_slot];
                read_any  <= 1'b1;
            end

            // a command's fields, once it is offered
            if (scan_valid && !scan_lost) begin
                read_carried <= carried;
                read_id      <= scan.row_group;
                read_known   <= 1'b1;
                foreach (lost_carried[k]) begin
                    if (lost_source[k] == scan.row_group && lost_carried[k] != carried) begin
                        $display("ERROR cycle %0d: a lost row group's scan has fields other than scan %0d's", cycle,
                                 scan.row_group);
                        errors++;
                    end
                end
                lost_carried.delete();
                lost_source.delete();
            end

            if (scan_valid && scan_ready && scan_lost) begin
                if (scan.row_count != 32'd1 || scan.active_mask != 4'hF || scan.output_mask != 4'd0
                    || !scan.values_mode || scan.value_width != 2'd0 || scan.truth_table != 16'd0) begin
                    $display("ERROR cycle %0d: fields of lost row group %0d", cycle, scan.row_group);
                    errors++;
                end
                lost_total++;
                if (!bases_landed) begin
                    zero_total++;
                    if (scan.dict_base != '0 || scan.staging_base != '0 || scan.staging_size != '0) begin
                        $display("ERROR cycle %0d: lost row group %0d has bases other than 0 after the card reset",
                                 cycle, scan.row_group);
                        errors++;
                    end
                end
                if (read_known && read_id == last_read) named_finds++;
                if (read_any && read_known && read_id == last_read && read_carried != carried) begin
                    $display("ERROR cycle %0d: lost row group %0d has fields other than scan %0d's", cycle,
                             scan.row_group, last_read);
                    errors++;
                end
                if (read_any && !(read_known && read_id == last_read)) begin
                    lost_carried.push_back(carried);
                    lost_source.push_back(last_read);
                end
            end

            if (scan_valid && scan_ready && !scan_lost
                && (scan.active_mask != row_zero[11:8] || scan.output_mask != row_zero[15:12]
                    || scan.row_count != row_zero[63:32] || scan.values_mode != row_zero[64]
                    || scan.value_width != row_zero[66:65] || scan.truth_table != row_zero[95:80])) begin
                $display("ERROR cycle %0d: fields of scan %0d", cycle, scan.row_group);
                errors++;
            end
        end
    end

    // Directed plan, one event a line:
    //   S id     a scan command
    //   X id     a scan command lost on the link
    //   H id     a scan command too short to be read
    //   W V U E  a register write, a register read, an unknown opcode and an empty frame
    //   M        another frame lost on the link
    //   I        an idle frame, which writes a marker if frames were lost since the last slot
    //   G n      a marker of n frames written by a data frame
    //   N id n   a marker of n frames written by an idle frame with last scan id id
    //   T id     the bridge's last scan id becomes id without a frame
    //   B F      scans wait untaken from here, and are taken again
    //   P n      a pause of n cycles
    //   Q        a wait until the partition is empty and nothing is offered
    //   D C      a dec reset alone and a card reset, after such a wait
    //   K        a dec reset alone at once
    //   R        a card reset whose dec reset lasts 8 cycles longer, as the top level's can
    // Frames lost come back as one marker ahead of the next data frame. Every other port is ready.
    task automatic quiet();
        int still, waited;
        still  = 0;
        waited = 0;
        while (still < 30) begin
            @(negedge clk);
            arrive = 1'b0;
            still = count == 5'd0 && !scan_valid && !reg_valid ? still + 1 : 0;
            waited++;
            if (waited == 200000) begin
                $display("ERROR cycle %0d: the partition never went quiet", cycle);
                errors++;
                break;
            end
        end
    endtask

    task automatic send(logic [3:0] which, int id, int frames);
        logic replaced;
        int waited;
        do begin
            waited = 0;
            do begin
                @(negedge clk);
                waited++;
                if (waited == 200000) $fatal(1, "cycle %0d: the partition stays full", cycle);
            end while (count >= 5'(capacity) - 5'd1);
            replaced      = lost_run != 5'd0 && which <= SHORT && which != MARKER;
            arrive        = 1'b1;
            arrive_kind   = which;
            arrive_number = 16'(id);
            arrive_lost   = 5'(frames);
            @(negedge clk);
            arrive = 1'b0;
        end while (replaced);
    endtask

    task automatic run_plan();
        int fd, id, frames;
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
            id     = 0;
            frames = 0;
            if (event_name inside {"S", "X", "H", "N", "T", "P"} && $fscanf(fd, "%d", id) != 1)
                $fatal(1, "plan event %s without an id", event_name);
            if (event_name == "G" && $fscanf(fd, "%d", frames) != 1) $fatal(1, "plan event G without a count");
            if (event_name == "N" && $fscanf(fd, "%d", frames) != 1) $fatal(1, "plan event N without a count");
            case (event_name)
                "S": send(SCAN, id, 0);
                "X": send(LOST_SCAN, id, 0);
                "W": send(WRITE, 0, 0);
                "V": send(READ, 0, 0);
                "U": send(UNKNOWN, 0, 0);
                "E": send(EMPTY, 0, 0);
                "H": send(SHORT, id, 0);
                "M": send(LOST_FRAME, 0, 0);
                "I": send(IDLE, 0, 0);
                "G": send(MARKER, 0, frames);
                "N": send(IDLE_MARKER, id, frames);
                "T": send(BRIDGE_ID, id, 0);
                "B": scan_ready = 1'b0;
                "F": scan_ready = 1'b1;
                "P": repeat (id) @(negedge clk);
                "Q": quiet();
                "K": begin
                    dec_pulse = 1'b1;
                    repeat (4) @(negedge clk);
                    dec_pulse = 1'b0;
                end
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
        scan_ready = 1'b1;
        quiet();
    endtask

    // After the random run an idle frame and a register write find the frames lost last, every
    // port is ready, and every id sent must have been taken unless it was excused.
    task automatic drain();
        draining      = 1'b1;
        dec_pulse     = 1'b0;
        arrive        = 1'b0;
        grant_allowed = 1'b1;
        free_allowed  = 1'b1;
        scan_ready    = 1'b1;
        reg_ready     = 1'b1;
        send(IDLE, 0, 0);
        send(WRITE, 0, 0);
        quiet();
        if (!excused_between(scans_taken, sent_id + 16'd1) || regs_passed != regs_in) begin
            $display("ERROR cycle %0d: scans taken up to %0d of %0d sent, register messages up to %0d of %0d",
                     cycle, scans_taken, sent_id, regs_passed, regs_in);
            errors++;
        end
    endtask

    initial begin
        void'($value$plusargs("capacity=%d", capacity));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("lose=%d", lose_pct));
        void'($value$plusargs("idle=%d", idle_pct));
        void'($value$plusargs("resets=%d", reset_gap));
        planned = $value$plusargs("plan=%s", plan_path);
        if (!$value$plusargs("limit=%d", limit)) limit = 40 * capacity + 100;
        repeat (4) @(posedge clk);
        card_rst = 1'b0;
        if (planned) begin
            run_plan();
        end else begin
            while (cycle < cycles && errors < 10) @(posedge clk);
            drain();
        end
        $display("LOSS %0d %0d %0d %0d %0d", lost_total, named_finds, excused_total, resets - 1, early_total);
        $display("ZERO %0d", zero_total);
        $display("END %0d %0d %0d %0d %0d %0d", errors, cycle, reg_total, scan_total, reg_longest, scan_longest);
        $finish;
    end

endmodule
