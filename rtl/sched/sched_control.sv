module sched_control
    import sambar_pkg::*;
(
    input  logic             clk,
    input  logic             rst,
    input  logic             card_rst,

    input  logic [4:0]       slots,
    input  logic             head_gap,
    input  logic [5:0]       head_words,
    input  logic [4:0]       head_lost,
    input  logic             head_named,
    input  logic [15:0]      head_id,
    output logic [3:0]       skip,
    output logic             read_request,
    output logic [3:0]       read_row,
    input  logic             read_grant,
    input  logic             land,
    input  logic [127:0]     land_data,
    output logic             free_request,
    input  logic             free_grant,

    output logic             scan_valid,
    input  logic             scan_ready,
    output logic             scan_lost,
    output scan_t            scan,
    output predicate_t [3:0] scan_predicate,

    output logic             reg_valid,
    input  logic             reg_ready,
    output logic [63:0]      reg_data,
    output logic             reg_first,
    output logic             reg_last
);

    typedef enum logic [2:0] {
        CTL_IDLE, CTL_OPCODE, CTL_SCAN, CTL_REG_READ, CTL_REG_OUT, CTL_FREE
    } ctl_state_t;

    // a scan command is words 0 to 28, so rows 0 to 14
    localparam logic [4:0] SCAN_ROWS  = 5'd15;
    localparam logic [5:0] SCAN_WORDS = 6'd29;

    ctl_state_t  state;
    logic [4:0]  issue_row, land_row;
    logic [5:0]  words, word_index;
    logic        row_issued;
    logic [63:0] reg_high;

    // VC 0 is read in order up to a frontier, seen slots after the head. A scan command that
    // finds the scan registers held stays in its slot and is passed over. Slots are released
    // only at the head, so the oldest waiting command is the head, and once it is loaded the
    // head is read again up to the next one to release the messages that already ran.
    logic [4:0]  seen;
    logic        behind, head_waits, scan_held;
    scan_t       command;
    logic        scan_loaded, skip_lost, reg_pass;
    logic [15:0] last_id, reg_tag, lost_id, skipped;
    logic [7:0]  lost_frames, lost_left, lost_now;
    logic [8:0]  lost_total;
    logic        want_behind, at_head, present, load_scan, scan_busy;

    // lost scans found at a slot release, waiting for the scan registers
    logic        freeing_scan, freeing_short, slot_named, slot_lost, slot_lost_short, slot_full, slot_wait;
    logic        named_free, named_lost;
    logic        owed, owed_start, lost_only;
    logic [15:0] owed_id, slot_distance;
    logic [7:0]  slot_ahead, owed_left;

    assign scan_busy   = scan_held || owed;
    assign want_behind = seen != 5'd0 && (!head_waits || !scan_busy);
    assign at_head     = behind || seen == 5'd0;
    assign present     = slots > (behind ? 5'd0 : seen);
    assign load_scan   = at_head && !scan_busy;
    assign skip        = behind ? 4'd0 : seen[3:0];

    assign scan_valid   = scan_held;
    assign scan_loaded  = state == CTL_SCAN && land && land_row == SCAN_ROWS - 5'd1;
    assign reg_valid    = state == CTL_REG_OUT;
    assign reg_first    = word_index == 6'd0;
    assign reg_last     = word_index == words - 6'd1;
    assign free_request = state == CTL_FREE && !slot_wait;
    assign read_row     = state == CTL_IDLE ? 4'd0 : issue_row[3:0];

    // a slot is requested only while the read position stands still, so the grant a cycle
    // later reads the slot that was requested
    always_comb begin
        case (state)
            CTL_IDLE:     read_request = present && behind == want_behind && !head_gap && head_words != 6'd0;
            CTL_SCAN:     read_request = issue_row < SCAN_ROWS;
            CTL_REG_READ: read_request = !row_issued;
            default:      read_request = 1'b0;
        endcase
    end

    // state
    always_ff @(posedge clk) begin
        if (rst) begin
            state      <= CTL_IDLE;
            issue_row  <= '0;
            land_row   <= '0;
            words      <= '0;
            word_index <= '0;
            row_issued <= 1'b0;
            seen       <= '0;
            behind     <= 1'b0;
            head_waits <= 1'b0;
            scan_held  <= 1'b0;
            freeing_scan  <= 1'b0;
            freeing_short <= 1'b0;
        end else begin
            if (read_request && read_grant) begin
                issue_row  <= issue_row + 5'd1;
                row_issued <= 1'b1;
            end
            if (land) land_row <= land_row + 5'd1;
            if (scan_valid && scan_ready && (!scan_lost || (lost_only && lost_left == 8'd1))) scan_held <= 1'b0;
            if (owed_start) scan_held <= 1'b1;

            case (state)
                CTL_IDLE: begin
                    issue_row <= 5'd0;
                    land_row  <= 5'd0;
                    words     <= head_words;
                    if (read_grant) begin
                        issue_row <= 5'd1;
                        state     <= CTL_OPCODE;
                    end else if (behind != want_behind) begin
                        behind <= want_behind;
                    end else if (present && (head_gap || head_words == 6'd0)) begin
                        if (at_head) state <= CTL_FREE;
                        else         seen  <= seen + 5'd1;
                    end
                end

                CTL_OPCODE: if (land) begin
                    word_index <= '0;
                    if (land_data[7:0] == OP_SCAN && words >= SCAN_WORDS) begin
                        if (load_scan) begin
                            state <= CTL_SCAN;
                        end else begin
                            if (at_head) head_waits <= 1'b1;
                            if (!behind) seen <= seen + 5'd1;
                            state <= CTL_IDLE;
                        end
                    end else if ((land_data[7:0] == OP_REG_WRITE || land_data[7:0] == OP_REG_READ) && !behind) begin
                        state <= CTL_REG_OUT;
                    end else if (at_head) begin
                        freeing_short <= land_data[7:0] == OP_SCAN;
                        state         <= CTL_FREE;
                    end else begin
                        seen  <= seen + 5'd1;
                        state <= CTL_IDLE;
                    end
                end

                CTL_SCAN: if (scan_loaded) begin
                    scan_held    <= 1'b1;
                    head_waits   <= 1'b0;
                    freeing_scan <= 1'b1;
                    state        <= CTL_FREE;
                end

                CTL_REG_READ: if (land) begin
                    row_issued <= 1'b0;
                    state      <= CTL_REG_OUT;
                end

                CTL_REG_OUT: if (reg_ready) begin
                    word_index <= word_index + 6'd1;
                    if (reg_last) begin
                        if (at_head) begin
                            state <= CTL_FREE;
                        end else begin
                            seen  <= seen + 5'd1;
                            state <= CTL_IDLE;
                        end
                    end else if (word_index[0]) begin
                        issue_row  <= word_index[5:1] + 5'd1;
                        row_issued <= 1'b0;
                        state      <= CTL_REG_READ;
                    end
                end

                CTL_FREE: if (free_grant) begin
                    if (seen != 5'd0) seen <= seen - 5'd1;
                    freeing_scan  <= 1'b0;
                    freeing_short <= 1'b0;
                    state         <= CTL_IDLE;
                end

                default: state <= CTL_IDLE;
            endcase
        end
    end

    // Lost scan commands. The bridge numbers scan commands consecutively and tags every other
    // vc 0 frame and every idle frame with the last id it has sent, so the ids between the last
    // one known and the next are lost when at least as many vc 0 frames were lost in between.
    // Each gets a scan of one row on every column, which every column aborts. A scan command
    // read brings those before its own id, ahead of itself. Any other released slot with an id
    // brings those up to its id, which wait for the scan registers and go ahead of any later
    // scan command. A scan command too short to be read counts as a lost frame of its own.
    // The card reset sets the last id, because the bridge starts from 0 then. A dec reset sets
    // it to the tag of the last register message passed on, the CONTROL write that asked for
    // it, because the bridge sends nothing after that write until the reset has ended, and
    // every scan command up to that tag is then flushed or failed by the bridge.
    assign slot_named = head_gap ? head_named : !freeing_scan;
    assign named_free = state == CTL_FREE && free_grant && slot_named;
    assign named_lost = freeing_short ? slot_lost_short : slot_lost;
    assign reg_pass   = state == CTL_OPCODE && land && !behind
                        && (land_data[7:0] == OP_REG_WRITE || land_data[7:0] == OP_REG_READ);

    always_ff @(posedge clk) begin
        if (card_rst) begin
            last_id <= 16'hFFFF;
            reg_tag <= 16'hFFFF;
        end else if (rst) begin
            last_id <= reg_tag;
        end else begin
            if (scan_loaded) last_id <= command.row_group;
            if (named_free)  last_id <= head_id;
            if (reg_pass)    reg_tag <= head_id;
        end
    end

    // Only the head slot is released, so the head is the slot being freed and a marker's count
    // is read from it. Its compares are registered while the slot is at the head, a cycle or more
    // before its release, when neither the last id nor the count changes.
    assign lost_total = {1'b0, lost_frames} + (head_gap ? {4'd0, head_lost} : 9'd0);
    assign lost_now   = lost_total[8] ? 8'hFF : lost_total[7:0];
    assign skip_lost  = skipped != 16'd0 && skipped <= {8'd0, lost_frames};
    assign slot_wait  = owed && slot_named && named_lost && slot_full;

    // a release that adds to the lost scans owed holds their start for a cycle
    assign owed_start = owed && !scan_held && !(named_free && named_lost);

    assign slot_distance = head_id - last_id;

    always_ff @(posedge clk) begin
        slot_ahead      <= slot_distance[7:0];
        slot_lost       <= slot_distance != 16'd0 && slot_distance <= {8'd0, lost_now};
        slot_lost_short <= slot_distance != 16'd0 && slot_distance <= {7'd0, lost_now} + 16'd1;
        slot_full       <= 9'(owed_left) + 9'(slot_distance[7:0]) > 9'd255;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lost_frames <= '0;
            lost_left   <= '0;
            scan_lost   <= 1'b0;
            lost_only   <= 1'b0;
            owed        <= 1'b0;
            owed_left   <= '0;
        end else begin
            if (state == CTL_FREE && free_grant && head_gap)
                lost_frames <= lost_now;
            if (named_free) begin
                lost_frames <= '0;
                if (named_lost) begin
                    owed      <= 1'b1;
                    owed_left <= owed ? owed_left + slot_ahead : slot_ahead;
                    if (!owed) owed_id <= last_id + 16'd1;
                end
            end
            if (owed_start) begin
                owed      <= 1'b0;
                lost_left <= owed_left;
                scan_lost <= 1'b1;
                lost_only <= 1'b1;
                lost_id   <= owed_id;
            end
            if (scan_loaded) begin
                lost_frames <= '0;
                lost_left   <= skip_lost ? skipped[7:0] : 8'd0;
                scan_lost   <= skip_lost;
                lost_id     <= last_id + 16'd1;
            end
            if (scan_valid && scan_ready && scan_lost) begin
                lost_left <= lost_left - 8'd1;
                scan_lost <= lost_left != 8'd1;
                lost_id   <= lost_id + 16'd1;
                if (lost_left == 8'd1) lost_only <= 1'b0;
            end
        end
    end

    // the difference is taken a row after the id lands, well before the last row
    always_ff @(posedge clk) skipped <= command.row_group - last_id - 16'd1;

    always_comb begin
        scan = command;
        if (scan_lost) begin
            scan.row_group   = lost_id;
            scan.row_count   = 32'd1;
            scan.active_mask = 4'hF;
            scan.output_mask = 4'd0;
            scan.values_mode = 1'b1;
            scan.value_width = 2'd0;
            scan.truth_table = 16'd0;
        end
    end

    // register message words
    always_ff @(posedge clk) begin
        if (land && (state == CTL_OPCODE || state == CTL_REG_READ)) begin
            reg_data <= land_data[63:0];
            reg_high <= land_data[127:64];
        end else if (reg_valid && reg_ready && !word_index[0]) begin
            reg_data <= reg_high;
        end
    end

    // scan fields, loaded row by row, and never while the scan registers are offered
    always_ff @(posedge clk) begin
        if (card_rst) begin
            command <= '0;
        end else if (land && ((state == CTL_OPCODE && load_scan) || state == CTL_SCAN)) begin
            if (land_row == 5'd0) begin
                command.active_mask <= land_data[11:8];
                command.output_mask <= land_data[15:12];
                command.row_group   <= land_data[31:16];
                command.row_count   <= land_data[63:32];
                command.values_mode <= land_data[64];
                command.value_width <= land_data[66:65];
                command.truth_table <= land_data[95:80];
            end
            if (land_row == 5'd13) begin
                command.dict_base[0] <= land_data[18:0];
                command.dict_base[1] <= land_data[50:32];
                command.dict_base[2] <= land_data[82:64];
                command.dict_base[3] <= land_data[114:96];
            end
            if (land_row == 5'd14) begin
                command.staging_base <= land_data[18:0];
                command.staging_size <= land_data[50:32];
            end
        end
    end

    // predicate fields, three rows a column
    // one process per column keeps the column index constant, because Icarus
    // rejects a struct member selected through a variable array index
    for (genvar c = 0; c < 4; c++) begin : predicate_rows
        always_ff @(posedge clk) begin
            if (land && (state == CTL_OPCODE || state == CTL_SCAN)) begin
                if (land_row == 5'(1 + 3 * c)) begin
                    scan_predicate[c].lower          <= land_data[31:0];
                    scan_predicate[c].upper          <= land_data[63:32];
                    scan_predicate[c].signed_compare <= land_data[64];
                    scan_predicate[c].lower_enable   <= land_data[65];
                    scan_predicate[c].upper_enable   <= land_data[66];
                    scan_predicate[c].set_enable     <= land_data[67];
                    scan_predicate[c].set_size       <= land_data[71:68];
                end
                if (land_row == 5'(2 + 3 * c)) begin
                    scan_predicate[c].set0 <= land_data[31:0];
                    scan_predicate[c].set1 <= land_data[63:32];
                    scan_predicate[c].set2 <= land_data[95:64];
                    scan_predicate[c].set3 <= land_data[127:96];
                end
                if (land_row == 5'(3 + 3 * c)) begin
                    scan_predicate[c].set4 <= land_data[31:0];
                    scan_predicate[c].set5 <= land_data[63:32];
                    scan_predicate[c].set6 <= land_data[95:64];
                    scan_predicate[c].set7 <= land_data[127:96];
                end
            end
        end
    end

endmodule
