module inflate_copy (
    input  logic        clk,
    input  logic        rst,

    input  logic        cmd_valid,
    input  logic        cmd_match,
    input  logic [8:0]  cmd_length,
    input  logic [31:0] cmd_data,
    output logic        cmd_hold,

    input  logic        out_ready,
    output logic        word_valid,
    output logic [31:0] word,

    output logic        distance_fail,

    output logic        idle,
    output logic [23:0] tail_data,
    output logic [1:0]  tail_count,
    output logic [31:0] byte_count
);

    // command queue
    logic [41:0] queue [8];
    logic [3:0]  write_ptr, read_ptr, level;

    assign level = write_ptr - read_ptr;

    always_ff @(posedge clk) begin
        if (cmd_valid) queue[write_ptr[2:0]] <= {cmd_match, cmd_length, cmd_data};
    end

    logic        head_valid;
    logic        head_match;
    logic [8:0]  head_length;
    logic [31:0] head_data;

    // match in progress
    logic        copy_active;
    logic [8:0]  copy_remaining;
    logic [14:0] copy_source;
    logic        copy_short;
    logic        copy_wait_all;
    logic        copy_wait_stage;
    logic [3:0][1:0] copy_select;

    logic        fetch_valid, stage_valid;
    logic        advance;
    logic        blocked;
    logic        issue;
    logic        head_take;

    // A window read issued on the edge that writes the same address returns old data, and a
    // group is written two cycles after its read. A match at a distance of 1 to 4 takes every
    // group from the last byte written to each bank, so it never reads the window. A read
    // at a distance of 5 to 7 waits until no group is in flight, and one at 8 to 11 until
    // the group ahead of the last one is written.
    logic head_short, head_close, head_near;

    // Tests against constants are spelled on bits, because yosys would build each of them as a
    // carry chain.
    logic head_within;

    function automatic logic above_four(logic [8:0] count);
        return count[8:3] != 6'd0 || count[2] && count[1:0] != 2'd0;
    endfunction

    assign head_within = head_data[15:4] == 12'd0;
    assign head_short  = head_match && head_within && (head_data[3:2] == 2'd0 || head_data[3:0] == 4'd4);
    assign head_close  = head_match && head_within && head_data[3:2] == 2'd1 && head_data[1:0] != 2'd0;
    assign head_near   = head_match && head_within && head_data[3:2] == 2'd2;
    assign advance     = !word_valid || out_ready;
    assign blocked    = copy_active ? copy_wait_all && (fetch_valid || stage_valid) || copy_wait_stage && stage_valid
                                    : head_close && (fetch_valid || stage_valid) || head_near && stage_valid;
    assign issue      = advance && (copy_active || head_valid) && !blocked;
    assign head_take  = issue && !copy_active;

    logic head_load;

    assign head_load = (!head_valid || head_take) && level != 4'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_ptr   <= '0;
            write_ptr  <= '0;
            head_valid <= 1'b0;
            cmd_hold   <= 1'b0;
        end else begin
            cmd_hold <= level + 4'(cmd_valid) - 4'(head_load) >= 4'd6;
            if (cmd_valid) write_ptr <= write_ptr + 4'd1;
            if (head_load) begin
                head_valid <= 1'b1;
                {head_match, head_length, head_data} <= queue[read_ptr[2:0]];
                read_ptr <= read_ptr + 4'd1;
            end else if (head_take) begin
                head_valid <= 1'b0;
            end
        end
    end

    // read stage
    // Every byte datapath below is in bank order: byte b of a word belongs to bank b, which
    // holds the window bytes whose position is b modulo 4. An output word starts at a
    // multiple of 4, so its byte b is bank b too.
    logic [14:0] position;
    logic [15:0] position_next;
    logic        wrapped;
    logic [15:0] head_source;
    logic [14:0] source;
    logic [2:0]  group_bytes;
    logic [1:0]  group_kind;
    logic [3:0][1:0] group_select;
    logic [3:0][1:0] head_select;
    logic [8:0]  group_remaining;

    localparam logic [1:0] KIND_READ    = 2'd0;
    localparam logic [1:0] KIND_LITERAL = 2'd1;
    localparam logic [1:0] KIND_RECENT  = 2'd2;

    // bank b of a group takes output byte i = b - position. A literal takes data byte i, a
    // window read the byte that bank b - distance returned, and a match at a distance d up to
    // 4 the last byte written to bank position - d + (i mod d).
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [1:0] lane;
            lane = 2'(b) - position[1:0];
            if (!head_match) begin
                head_select[b] = lane;
            end else if (head_short) begin
                case (head_data[2:0])
                    3'd1:    head_select[b] = position[1:0] - 2'd1;
                    3'd2:    head_select[b] = position[1:0] - 2'd2 + 2'(lane[0]);
                    3'd3:    head_select[b] = position[1:0] - 2'd3 + ((lane == 2'd3) ? 2'd0 : lane);
                    default: head_select[b] = 2'(b);
                endcase
            end else begin
                head_select[b] = 2'(b) - head_data[1:0];
            end
        end
    end

    // a match reaching back past the first byte gives a negative source, until the window has
    // wrapped once
    assign head_source   = {1'b0, position} - head_data[15:0];
    assign position_next = {1'b0, position} + 16'(group_bytes);

    always_comb begin
        if (copy_active) begin
            source          = copy_source;
            group_remaining = copy_remaining;
            group_kind      = copy_short ? KIND_RECENT : KIND_READ;
            group_select    = copy_select;
        end else begin
            source          = head_source[14:0];
            group_remaining = head_match ? head_length : 9'(head_length[2:0]);
            group_kind      = !head_match ? KIND_LITERAL : head_short ? KIND_RECENT : KIND_READ;
            group_select    = head_select;
        end
        group_bytes = above_four(group_remaining) ? 3'd4 : group_remaining[2:0];
    end

    // each bank reads the row that holds its byte of the group, the next row for banks below
    // the source lane
    logic [14:0] source_next;
    logic [8:0]  remaining_next;
    logic [3:0][12:0] read_addr;

    // the row after the source is also the source of the next group
    assign source_next    = source + 15'd4;
    assign remaining_next = group_remaining - 9'(group_bytes);

    always_comb begin
        for (int b = 0; b < 4; b++) read_addr[b] = (2'(b) < source[1:0]) ? source_next[14:2] : source[14:2];
    end

    always_ff @(posedge clk) begin
        distance_fail <= issue && !copy_active && head_match && head_source[15] && !wrapped;
        if (issue) begin
            position <= position_next[14:0];
            if (position_next[15]) wrapped <= 1'b1;
            if (!copy_active && head_match && above_four(head_length)) begin
                copy_active     <= 1'b1;
                copy_remaining  <= remaining_next;
                copy_source     <= source_next;
                copy_short      <= head_short;
                copy_wait_all   <= head_close;
                copy_wait_stage <= head_near;
                copy_select     <= head_select;
            end else if (copy_active) begin
                copy_remaining <= remaining_next;
                copy_source    <= source_next;
                if (!above_four(copy_remaining)) copy_active <= 1'b0;
            end
        end

        if (rst) begin
            copy_active     <= 1'b0;
            position        <= '0;
            wrapped         <= 1'b0;
            distance_fail   <= 1'b0;
        end
    end

    // fetch stage, waiting on the window read
    logic [2:0]  fetch_bytes;
    logic [1:0]  fetch_kind;
    logic [31:0] fetch_data;
    logic [14:0] fetch_position;
    logic [12:0] fetch_end_row;
    logic [3:0][1:0] fetch_select;

    always_ff @(posedge clk) begin
        if (advance) begin
            fetch_valid    <= issue;
            fetch_bytes    <= group_bytes;
            fetch_kind     <= group_kind;
            fetch_data     <= head_data;
            fetch_position <= position;
            fetch_end_row  <= position_next[14:2];
            fetch_select   <= group_select;
        end
        if (rst) fetch_valid <= 1'b0;
    end

    // write stage, two cycles after the read was issued
    logic [2:0]  stage_bytes;
    logic [1:0]  stage_kind;
    logic [31:0] stage_data;
    logic [14:0] stage_position;
    logic [12:0] stage_end_row;
    logic [3:0][1:0] stage_select;
    logic [3:0][7:0] stage_read;
    logic [3:0][7:0] read_data;

    always_ff @(posedge clk) begin
        if (advance) begin
            stage_valid    <= fetch_valid;
            stage_bytes    <= fetch_bytes;
            stage_kind     <= fetch_kind;
            stage_data     <= fetch_data;
            stage_position <= fetch_position;
            stage_end_row  <= fetch_end_row;
            stage_select   <= fetch_select;
            stage_read     <= read_data;
        end
        if (rst) stage_valid <= 1'b0;
    end

    // the word being filled, which also holds the last byte written to each bank
    logic [3:0][7:0] partial;
    logic [3:0][7:0] source_word;
    logic [3:0][7:0] bank_data;
    logic [3:0]      bank_write;
    logic [1:0]      stage_lane;
    logic [3:0][12:0] write_addr;

    // A bank below the lane of a group is written only when the group runs into the next row,
    // so it takes the row in which the group ends.
    assign stage_lane = stage_position[1:0];

    always_comb begin
        case (stage_kind)
            KIND_LITERAL: source_word = stage_data;
            KIND_RECENT:  source_word = partial;
            default:      source_word = stage_read;
        endcase
        for (int b = 0; b < 4; b++) begin
            bank_data[b]  = source_word[stage_select[b]];
            bank_write[b] = advance && stage_valid && {1'b0, 2'(2'(b) - stage_lane)} < stage_bytes;
            write_addr[b] = (2'(b) < stage_lane) ? stage_end_row : stage_position[14:2];
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        inflate_window_bank bank (
            .clk(clk),
            .write_enable(bank_write[b]),
            .write_addr(write_addr[b]),
            .write_data(bank_data[b]),
            .read_enable(advance),
            .read_addr(read_addr[b]),
            .read_data(read_data[b])
        );
    end

    // word packing
    always_comb begin
        word_valid = stage_valid && 4'(stage_lane) + 4'(stage_bytes) >= 4'd4;
        for (int b = 0; b < 4; b++) word[8*b +: 8] = (2'(b) >= stage_lane) ? bank_data[b] : partial[b];
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) if (bank_write[b]) partial[b] <= bank_data[b];
    end

    always_ff @(posedge clk) begin
        if (rst) byte_count <= '0;
        else if (advance && stage_valid) byte_count <= byte_count + 32'(stage_bytes);
    end

    assign tail_data  = partial[2:0];
    assign tail_count = byte_count[1:0];

    assign idle = level == 4'd0 && !head_valid && !copy_active && !fetch_valid && !stage_valid;

endmodule
