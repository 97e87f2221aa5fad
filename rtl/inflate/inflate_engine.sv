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

    typedef enum logic [1:0] {RUN, TAIL, LAST} finish_t;

    finish_t finish;
    logic    page_clear;
    logic    engine_rst;

    assign engine_rst = rst || page_clear;

    logic        cmd_valid, cmd_match, cmd_hold;
    logic [8:0]  cmd_length;
    logic [31:0] cmd_data;
    logic        decode_done, decode_failed;
    logic        distance_fail;

    inflate_decoder decoder (
        .clk(clk), .rst(engine_rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .in_bytes(in_bytes), .in_last(in_last),
        .cmd_valid(cmd_valid), .cmd_match(cmd_match), .cmd_length(cmd_length),
        .cmd_data(cmd_data), .cmd_hold(cmd_hold), .distance_fail(distance_fail),
        .done(decode_done), .failed(decode_failed)
    );

    logic        word_valid;
    logic [31:0] word;
    logic        copy_idle;
    logic [23:0] tail_data;
    logic [1:0]  tail_count;
    logic [31:0] byte_count;

    inflate_copy copy (
        .clk(clk), .rst(engine_rst),
        .cmd_valid(cmd_valid), .cmd_match(cmd_match), .cmd_length(cmd_length),
        .cmd_data(cmd_data), .cmd_hold(cmd_hold), .distance_fail(distance_fail),
        .out_ready(out_ready), .word_valid(word_valid), .word(word),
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
        if (engine_rst) begin
            crc_pending   <= 1'b0;
            crc_byte_step <= 1'b0;
            crc_word      <= '0;
            crc_inverted  <= '0;
            crc_index     <= '0;
            finish        <= RUN;
            page_clear    <= 1'b0;
        end else begin
            crc_pending   <= word_valid && out_ready;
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

                LAST: if (last_valid && out_ready) page_clear <= 1'b1;

                default: ;
            endcase
        end
    end

    // output beats: the packed words, then the last partial word with its status
    assign last_valid = finish == LAST && !crc_pending && !page_clear;
    assign out_valid  = !rst && (word_valid || last_valid);
    assign out_last   = finish == LAST;
    assign out_bytes  = out_last ? {1'b0, tail_count} : 3'd4;
    assign out_data   = out_last ? {8'd0, tail_data} : word;

    // the results hold until the page is cleared, which waits for the last beat to be taken
    assign out_status = decode_failed ? ST_BAD_DEFLATE : ST_GOOD;
    assign out_crc    = crc_inverted;
    assign out_size   = byte_count;

endmodule
