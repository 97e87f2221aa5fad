module inflate_engine
    import sambar_pkg::*;
(
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [31:0] in_data,
    input  logic [2:0]  in_bytes,
    input  logic        in_last,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,
    output logic [2:0]  out_bytes,
    output logic        out_last,
    output logic [3:0]  out_status,
    output logic [31:0] out_crc,
    output logic [31:0] out_size
);

    typedef enum logic [1:0] {RUN, TAIL, LAST, SENT} finish_t;

    finish_t finish;
    logic    page_clear;
    logic    engine_rst;

    assign engine_rst = rst || page_clear;

    // input skid buffer
    // in_ready is a register, so a beat may arrive after the buffer has started to fill, and
    // the spare entry holds it. The buffer closes after a page's last beat until the page's
    // last output beat has moved.
    logic        accept;
    logic        feed_valid, feed_ready, feed_take;
    logic [35:0] feed_word, spare_word;
    logic        spare_valid;
    logic        input_closed;
    logic        feed_valid_next, spare_valid_next, closed_next;

    assign accept    = in_valid && in_ready;
    assign feed_take = feed_valid && feed_ready;

    always_comb begin
        feed_valid_next  = feed_valid;
        spare_valid_next = spare_valid;
        if (feed_take) begin
            feed_valid_next  = spare_valid || accept;
            spare_valid_next = spare_valid && accept;
        end else if (accept) begin
            feed_valid_next  = 1'b1;
            spare_valid_next = feed_valid;
        end
        closed_next = (input_closed || accept && in_last) && !page_clear;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            feed_valid   <= 1'b0;
            spare_valid  <= 1'b0;
            input_closed <= 1'b0;
            in_ready     <= 1'b0;
        end else begin
            feed_valid   <= feed_valid_next;
            spare_valid  <= spare_valid_next;
            input_closed <= closed_next;
            in_ready     <= !spare_valid_next && !closed_next;
        end
    end

    always_ff @(posedge clk) begin
        if (feed_take) feed_word <= spare_valid ? spare_word : {in_last, in_bytes, in_data};
        else if (accept && !feed_valid) feed_word <= {in_last, in_bytes, in_data};
        if (accept && (feed_valid && !feed_take || spare_valid)) spare_word <= {in_last, in_bytes, in_data};
    end

    logic        cmd_valid, cmd_match, cmd_hold;
    logic [8:0]  cmd_length;
    logic [31:0] cmd_data;
    logic        decode_done, decode_failed;
    logic        distance_fail;

    inflate_decoder decoder (
        .clk(clk), .rst(engine_rst),
        .in_valid(feed_valid), .in_ready(feed_ready), .in_data(feed_word[31:0]),
        .in_bytes(feed_word[34:32]), .in_last(feed_word[35]),
        .cmd_valid(cmd_valid), .cmd_match(cmd_match), .cmd_length(cmd_length),
        .cmd_data(cmd_data), .cmd_hold(cmd_hold), .distance_fail(distance_fail),
        .done(decode_done), .failed(decode_failed)
    );

    logic        word_valid;
    logic [31:0] word;
    logic        room;
    logic        out_take;
    logic        copy_idle;
    logic [23:0] tail_data;
    logic [1:0]  tail_count;
    logic [31:0] byte_count;

    inflate_copy copy (
        .clk(clk), .rst(engine_rst),
        .cmd_valid(cmd_valid), .cmd_match(cmd_match), .cmd_length(cmd_length),
        .cmd_data(cmd_data), .cmd_hold(cmd_hold), .distance_fail(distance_fail),
        .out_ready(room), .word_valid(word_valid), .word(word),
        .idle(copy_idle), .tail_data(tail_data), .tail_count(tail_count),
        .byte_count(byte_count)
    );

    // running crc, one cycle behind the packer
    // The state is kept inverted, so the inversions fold into the update and the result needs
    // none. A tail byte goes through the word update as the last of four bytes, with the low
    // state byte beside it and the rest of the state shifted past it.
    logic        crc_pending;
    logic        crc_byte_step;
    logic [31:0] crc_word;
    logic [31:0] crc_inverted;
    logic [31:0] crc_state;
    logic [31:0] crc_feed;
    logic [31:0] crc_carry;
    logic [1:0]  crc_index;
    logic        last_valid;

    function automatic logic [31:0] crc32_word(logic [31:0] data);
        logic [31:0] c;
        c = '0;
        for (int i = 0; i < 4; i++) c = crc32_byte(c, data[8*i +: 8]);
        return c;
    endfunction

    always_comb begin
        crc_state = ~crc_inverted;
        crc_feed  = crc_word;
        crc_carry = '0;
        if (crc_byte_step) begin
            crc_feed[31:24] = crc_word[31:24] ^ crc_state[7:0];
            crc_carry       = crc_state >> 8;
        end else begin
            crc_feed = crc_word ^ crc_state;
        end
    end

    always_ff @(posedge clk) begin
        crc_pending   <= word_valid && room;
        crc_byte_step <= 1'b0;
        crc_word      <= word;
        if (crc_pending) crc_inverted <= ~(crc32_word(crc_feed) ^ crc_carry);

        case (finish)
            RUN: if (decode_done && copy_idle && !cmd_valid && !crc_pending && !word_valid) begin
                finish    <= TAIL;
                crc_index <= '0;
            end

            // the last partial word goes through the crc a byte a cycle
            TAIL: begin
                if (crc_index == tail_count) begin
                    finish <= LAST;
                end else begin
                    crc_pending   <= 1'b1;
                    crc_byte_step <= 1'b1;
                    crc_word      <= {tail_data[8*crc_index +: 8], 24'd0};
                    crc_index     <= crc_index + 2'd1;
                end
            end

            LAST: if (last_valid && room) finish <= SENT;

            SENT: if (out_take && out_last) page_clear <= 1'b1;

            default: ;
        endcase

        if (engine_rst) begin
            crc_pending   <= 1'b0;
            crc_inverted  <= '0;
            finish        <= RUN;
            page_clear    <= 1'b0;
        end
    end

    // output skid buffer
    // The copy unit advances on room, a register, rather than on out_ready, which would reach
    // every stage enable and window read enable of the copy unit.
    logic        push_beat;
    logic [35:0] push_word;
    logic        out_spare_valid;
    logic [35:0] out_word, out_spare_word;
    logic        out_valid_next, out_spare_next;

    assign last_valid = finish == LAST && !crc_pending;
    assign push_beat  = (word_valid || last_valid) && room;
    assign push_word  = last_valid ? {1'b1, 1'b0, tail_count, 8'd0, tail_data} : {1'b0, 3'd4, word};
    assign out_take   = out_valid && out_ready;

    always_comb begin
        out_valid_next = out_valid;
        out_spare_next = out_spare_valid;
        if (out_take) begin
            out_valid_next = out_spare_valid || push_beat;
            out_spare_next = out_spare_valid && push_beat;
        end else if (push_beat) begin
            out_valid_next = 1'b1;
            out_spare_next = out_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid       <= 1'b0;
            out_spare_valid <= 1'b0;
            room            <= 1'b0;
        end else begin
            out_valid       <= out_valid_next;
            out_spare_valid <= out_spare_next;
            room            <= !out_spare_next;
        end
    end

    // the last flag and byte count are cleared by the reset, so no qualifier is unknown
    always_ff @(posedge clk) begin
        if (out_take) out_word <= out_spare_valid ? out_spare_word : push_word;
        else if (push_beat && !out_valid) out_word <= push_word;
        if (push_beat && (out_valid && !out_take || out_spare_valid)) out_spare_word <= push_word;
        if (rst) out_word[35:32] <= '0;
    end

    assign out_last  = out_word[35];
    assign out_bytes = out_word[34:32];
    assign out_data  = out_word[31:0];

    // the results hold until the page is cleared, which waits for the last beat to be taken
    assign out_status = decode_failed ? ST_BAD_DEFLATE : ST_GOOD;
    assign out_crc    = crc_inverted;
    assign out_size   = byte_count;

endmodule
