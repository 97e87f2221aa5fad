module rx_framer (
    input  logic        clk,
    input  logic        rst,

    input  logic        word_valid,
    input  logic [63:0] word,
    output logic [7:0]  word_seq_back,

    output logic        header_valid,
    output logic        header_ok,
    output logic        header_idle,
    output logic [3:0]  header_vc,
    output logic [7:0]  header_seq,
    output logic [5:0]  header_length,
    output logic        header_first,
    output logic        header_last,
    output logic [15:0] header_tag,

    output logic        payload_valid,
    output logic [4:0]  payload_index,
    output logic [63:0] payload_data,

    output logic        end_valid,
    output logic        end_data,
    output logic        end_idle,
    output logic        busy,

    output logic        credit_valid,
    output logic [3:0]  credit_vc,
    output logic [11:0] credit,

    output logic        crc_error,
    output logic        header_error
);

    import sambar_pkg::*;

    // the byte-serial CRC unrolled over eight bytes is a deep mux chain, so each
    // next-state bit is written as an XOR of the state and data bits it depends on
    function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] data);
        logic [31:0] c;
        c = crc;
        for (int b = 0; b < 8; b++) c = crc32_byte(c, data[8*b +: 8]);
        return c;
    endfunction

    // mask of state and data bits for each crc bit, 96 bits apiece. The table is a flat
    // vector because Icarus rejects packed array parameters.
    function automatic logic [3071:0] crc_masks();
        logic [3071:0] masks;
        logic [31:0] column;
        for (int j = 0; j < 96; j++) begin
            column = j < 32 ? crc32_word(32'(1) << j, '0) : crc32_word('0, 64'(1) << (j - 32));
            for (int i = 0; i < 32; i++) masks[96 * i + j] = column[i];
        end
        return masks;
    endfunction

    localparam logic [3071:0] CRC_MASK = crc_masks();

    // the step is linear, so its data half is formed ahead from the word on its
    // way in, in two stages of 16-bit groups, and only the state half is left
    // in the CRC loop
    function automatic logic [31:0][3:0] crc_data_groups(logic [63:0] data);
        logic [31:0][3:0] groups;
        for (int i = 0; i < 32; i++) begin
            logic [3:0] group;
            for (int g = 0; g < 4; g++) group[g] = ^(data[16*g +: 16] & CRC_MASK[96 * i + 32 + 16 * g +: 16]);
            groups[i] = group;
        end
        return groups;
    endfunction

    function automatic logic [31:0] crc_state_part(logic [31:0] crc);
        logic [31:0] part;
        for (int i = 0; i < 32; i++) part[i] = ^(crc & CRC_MASK[96 * i +: 32]);
        return part;
    endfunction

    typedef enum logic [1:0] {
        S_HUNT,
        S_BODY,
        S_TRAILER
    } state_t;

    state_t      state;
    logic [4:0]  count, count_last;
    logic [31:0] crc;
    logic        junk;
    logic [11:0] header_credit;
    logic [3:0]  header_credit_vc;

    // each word is classified a cycle before the frame state machine takes it
    logic        present, is_header, is_filler, word_ok, upper_zero, trailer_ok;
    logic        length_zero, length_one, type_idle, last_word;

    logic [7:0]  seq_back;
    logic [3:0]  checked_vc;
    logic [63:0] current;

    // the word passes one more register on the way in, which gives the data
    // half of the CRC step below two cycles
    logic        arriving;
    logic [63:0] incoming;

    always_ff @(posedge clk) begin
        arriving <= word_valid;
        incoming <= word;
    end

    always_ff @(posedge clk) begin
        present    <= arriving;
        current    <= incoming;
        seq_back   <= incoming[23:16] - 1'b1;
        // the bridge keeps sending the training pattern until it sees the link-up
        // frame, so its two words count as filler rather than as junk headers
        is_filler  <= incoming == RX_FILLER || incoming == RX_TRAIN_LOW || incoming == RX_TRAIN_HIGH;
        upper_zero <= incoming[63:32] == '0;
        is_header  <= incoming[7:0] == SOF && incoming[29:24] <= 6'(RX_MAX_WORDS);
        length_zero <= incoming[29:24] == 6'd0;
        length_one  <= incoming[29:24] == 6'd1;
        type_idle   <= incoming[11:8] == RX_TYPE_IDLE;
        word_ok    <= (incoming[11:8] == RX_TYPE_DATA && incoming[15:12] <= 4'(NUM_RX_VCS - 1)) ||
                      (incoming[11:8] == RX_TYPE_IDLE && incoming[15:12] == 4'd0 && incoming[29:24] == 6'd2);
        checked_vc <= incoming[11:8] == RX_TYPE_DATA && incoming[15:12] <= 4'(NUM_RX_VCS - 1) ? incoming[15:12] : 4'd0;
    end

    // the trailer is checked against the CRC as it is updated on the word
    // before, one bit at a time, to keep most of the 32-bit compare out of the
    // trailer cycle; every flag is set when the word that follows carries the CRC.
    // The data half and the inverted next word are folded into one term ahead, so
    // that only the state half meets it in the compare.
    logic [31:0][3:0] data_groups;
    logic [31:0]      data_part, trailer_expect, crc_state, crc_next;
    logic [31:0]      trailer_match;

    always_ff @(posedge clk) begin
        data_groups <= crc_data_groups(word);
        for (int i = 0; i < 32; i++) begin
            data_part[i]      <= ^data_groups[i];
            trailer_expect[i] <= ^data_groups[i] ^ !word[i];
        end
    end

    assign crc_state = crc_state_part(crc);
    assign crc_next  = crc_state ^ data_part;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 32; i++) trailer_match[i] <= crc_state[i] == trailer_expect[i];
    end

    assign word_seq_back = seq_back;
    assign trailer_ok = upper_zero && trailer_match == '1;
    assign busy       = state != S_HUNT;

    // a trailer and the header flags that qualify its results are known a cycle
    // ahead, so that the wide compare meets only a register in the trailer cycle
    logic trailer_next, ok_next, idle_next;
    logic expect_ok, expect_data, expect_idle;

    assign trailer_next = !rst && present &&
                          (state == S_HUNT ? !is_filler && is_header && length_zero :
                           state == S_BODY && last_word);
    assign ok_next      = state == S_HUNT ? word_ok : header_ok;
    assign idle_next    = state == S_HUNT ? type_idle : header_idle;

    // the body's last word is known a word ahead
    always_ff @(posedge clk) begin
        if (present && state == S_HUNT) last_word <= length_one;
        else if (present && state == S_BODY) last_word <= 5'(count + 1'b1) == count_last;
    end

    always_ff @(posedge clk) begin
        expect_ok   <= arriving && trailer_next && ok_next;
        expect_data <= arriving && trailer_next && ok_next && !idle_next;
        expect_idle <= arriving && trailer_next && ok_next && idle_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state         <= S_HUNT;
            count         <= '0;
            crc           <= '1;
            junk          <= 1'b0;
            header_valid  <= 1'b0;
            header_ok     <= 1'b0;
            payload_valid <= 1'b0;
            end_valid     <= 1'b0;
            end_data      <= 1'b0;
            end_idle      <= 1'b0;
            credit_valid  <= 1'b0;
            crc_error     <= 1'b0;
            header_error  <= 1'b0;
        end else begin
            header_valid  <= 1'b0;
            payload_valid <= 1'b0;
            end_valid     <= 1'b0;
            end_data      <= expect_data && trailer_ok;
            end_idle      <= expect_idle && trailer_ok;
            credit_valid  <= expect_ok && trailer_ok;
            crc_error     <= expect_ok && !trailer_ok;
            header_error  <= 1'b0;

            if (present) begin
                case (state)
                    S_HUNT: begin
                        if (is_filler) begin
                            junk <= 1'b0;
                        end else if (is_header) begin
                            junk             <= 1'b0;
                            header_valid     <= 1'b1;
                            header_ok        <= word_ok;
                            header_idle      <= type_idle;
                            header_vc        <= checked_vc;
                            header_seq       <= current[23:16];
                            header_length    <= current[29:24];
                            header_first     <= current[30];
                            header_last      <= current[31];
                            header_tag       <= current[47:32];
                            header_credit_vc <= current[51:48];
                            header_credit    <= current[63:52];
                            count            <= '0;
                            count_last       <= 5'(current[29:24] - 1'b1);
                            crc              <= crc_next;
                            if (length_zero) state <= S_TRAILER;
                            else             state <= S_BODY;
                        end else begin
                            // one count per run of words that are neither filler nor a usable header
                            junk         <= 1'b1;
                            header_error <= !junk;
                        end
                    end

                    S_BODY: begin
                        crc           <= crc_next;
                        payload_valid <= 1'b1;
                        payload_index <= count;
                        payload_data  <= current;
                        count         <= count + 1'b1;
                        if (count == count_last) state <= S_TRAILER;
                    end

                    S_TRAILER: begin
                        end_valid    <= 1'b1;
                        credit_vc    <= header_credit_vc;
                        credit       <= header_credit;
                        header_error <= !header_ok;
                        crc          <= '1;
                        state        <= S_HUNT;
                    end

                    default: state <= S_HUNT;
                endcase
            end else begin
                state <= S_HUNT;
                crc   <= '1;
                junk  <= 1'b0;
            end
        end
    end

endmodule
