module lane_extract
    import sambar_pkg::*;
    import lane_pkg::*;
(
    input  logic              clk,
    input  logic              rst,

    input  logic              beat_valid,
    input  beat_t             beat,
    input  logic [3:0][6:0]   beat_offset,
    input  logic [7:0]        beat_advance,
    input  logic [3:0][7:0]   beat_end,

    input  logic              pay_valid,
    output logic              pay_ready,
    input  logic [127:0]      pay_data,
    input  logic [4:0]        pay_bytes,
    input  logic              pay_last,
    input  logic [3:0]        pay_status,
    input  logic [4:0]        pay_level,
    input  logic              pay_last_queued,

    output logic [11:0]       win_ahead,
    output logic              win_whole,
    output logic              flush_ack,

    output logic              out_valid,
    output beat_t             out_beat,
    output logic [3:0][31:0]  out_value,
    output logic [3:0]        out_overflow,
    output logic [3:0]        out_overflow_status
);

    // bit pointer
    logic [6:0]       pointer;
    logic             ptr_valid, ptr_shift;
    beat_t            ptr_beat;
    logic [2:0]       ptr_word;
    logic [3:0][6:0]  ptr_at;
    logic [3:0][7:0]  ptr_end;

    logic             moves;
    logic [7:0]       sum, base;

    assign moves = beat.op == OP_DATA || beat.op == OP_DICT;
    assign sum   = {1'b0, pointer} + beat_advance;
    // an MSB-first field is read as the 32 bits that end with it, then reversed
    assign base  = {1'b0, pointer} + (beat.msb ? {2'd0, beat.width} : 8'd32);

    always_ff @(posedge clk) begin
        if (rst) begin
            pointer   <= '0;
            ptr_valid <= 1'b0;
        end else begin
            ptr_valid <= beat_valid;
            if (beat_valid) begin
                ptr_beat  <= beat;
                ptr_shift <= moves && sum[7];
                ptr_word  <= base[7:5];
                for (int j = 0; j < 4; j++) begin
                    ptr_at[j]  <= {2'd0, base[4:0]} + beat_offset[j];
                    ptr_end[j] <= {1'b0, pointer} + beat_end[j];
                end
                if (beat.op == OP_FLUSH) pointer <= '0;
                else if (moves) pointer <= sum[6:0];
            end
        end
    end

    // window, with 32 bits of history below the low word
    logic [127:0] low, high;
    logic [31:0]  history;
    logic [4:0]   low_bytes, high_bytes;
    logic         low_valid, high_valid, tail, dropping;
    logic [4:0]   drops;
    logic [3:0]   tail_status;

    logic [287:0] window;
    logic [8:0]   have_bits;
    logic         flush;

    assign window    = {high, low, history};
    assign have_bits = ((low_valid ? {4'd0, low_bytes} : 9'd0) + (high_valid ? {4'd0, high_bytes} : 9'd0)) << 3;
    // bits of the page beyond every beat that has reached the extractor
    logic [5:0]  words;
    logic [12:0] ahead;

    // A flush that arrives before its page's last payload word drops every word up to that one.
    // Flushes of later pages can overtake the same word, so the page ends still to be dropped are
    // counted and each ends only its own drop.
    assign dropping = drops != '0;

    assign words     = {5'd0, low_valid} + {5'd0, high_valid} + {1'b0, pay_level} - {5'd0, ptr_valid && ptr_shift};
    assign ahead     = {words, 7'd0} - {6'd0, pointer} - {5'd0, beat_valid && moves ? beat_advance : 8'd0};
    always_ff @(posedge clk) begin
        win_ahead <= dropping || ahead[12] ? '0 : ahead[11:0];
        win_whole <= !rst && (tail || (pay_last_queued && !dropping));
    end
    assign flush     = ptr_valid && ptr_beat.op == OP_FLUSH;

    // A page's flush carries the status of its last beat when that beat is in and the page moved
    // the pointer, so that a status 10 of the page's own beats can give way to it. Discarded pages
    // move nothing and keep their flush as the issuer sent it.
    logic page_moved;

    always_ff @(posedge clk) begin
        if (rst) page_moved <= 1'b0;
        else if (ptr_valid) page_moved <= !flush && (page_moved || ptr_beat.op == OP_DATA || ptr_beat.op == OP_DICT);
    end

    logic         next_low_valid, next_high_valid;

    always_comb begin
        next_low_valid  = low_valid;
        next_high_valid = high_valid;
        if (ptr_valid && ptr_shift) begin
            next_low_valid  = high_valid;
            next_high_valid = 1'b0;
        end
        pay_ready = !flush && !tail && (dropping || !next_low_valid || !next_high_valid);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            low_valid  <= 1'b0;
            high_valid <= 1'b0;
            tail       <= 1'b0;
            drops      <= '0;
            flush_ack  <= 1'b0;
        end else begin
            flush_ack <= flush;
            if (flush) begin
                low_valid  <= 1'b0;
                high_valid <= 1'b0;
                tail       <= 1'b0;
                drops      <= drops + 5'(!tail);
            end else begin
                if (ptr_valid && ptr_shift) begin
                    history    <= low[127:96];
                    low        <= high;
                    low_bytes  <= high_bytes;
                    low_valid  <= high_valid;
                    high_valid <= 1'b0;
                end
                if (pay_valid && pay_ready) begin
                    if (dropping) begin
                        if (pay_last) drops <= drops - 5'd1;
                    end else begin
                        if (!next_low_valid) begin
                            low       <= pay_data;
                            low_bytes <= pay_bytes;
                            low_valid <= 1'b1;
                        end else begin
                            high       <= pay_data;
                            high_bytes <= pay_bytes;
                            high_valid <= 1'b1;
                        end
                        if (pay_last) begin
                            tail        <= 1'b1;
                            tail_status <= pay_status;
                        end
                    end
                end
            end
        end
    end

    // the window moves in whole words, and each field then takes the remaining bit distance in two
    // steps, whole words here and single bits in the last stage, to keep each stage shallow
    function automatic logic [159:0] word_shift(logic [287:0] bits, logic [2:0] amount);
        logic [287:0] staged;
        staged = bits;
        for (int k = 2; k >= 0; k--) if (amount[k]) staged = staged >> (32 << k);
        return staged[159:0];
    endfunction

    // field j starts at most 32j + 31 bits into the selected words
    function automatic logic [62:0] slot_shift(logic [159:0] bits, logic [1:0] amount, int slot);
        logic [159:0] staged;
        staged = bits;
        for (int k = 1; k >= 0; k--) if (amount[k] && (32 << k) <= 32 * slot + 31) staged = staged >> (32 << k);
        return staged[62:0];
    endfunction

    function automatic logic [31:0] bit_shift(logic [62:0] bits, logic [4:0] amount);
        logic [62:0] staged;
        staged = bits;
        for (int k = 4; k >= 0; k--) if (amount[k]) staged = staged >> (1 << k);
        return staged[31:0];
    endfunction

    // word select
    logic             coarse_valid;
    logic [3:0]       coarse_overflow;
    beat_t            coarse_beat;
    logic [159:0]     selected;
    logic [3:0][62:0] coarse;
    logic [3:0][4:0]  fine;
    logic [3:0]       coarse_status;

    assign selected = word_shift(window, ptr_word);

    always_ff @(posedge clk) begin
        if (rst) begin
            coarse_valid <= 1'b0;
        end else begin
            coarse_valid <= ptr_valid;
            if (ptr_valid) begin
                coarse_beat     <= ptr_beat;
                if (flush && tail && page_moved && ptr_beat.status == ST_GOOD) coarse_beat.status <= tail_status;
                for (int j = 0; j < 4; j++)
                    coarse_overflow[j] <= (ptr_beat.op == OP_DATA || ptr_beat.op == OP_DICT) && ptr_beat.slots[j] &&
                                          {1'b0, ptr_end[j]} > have_bits;
                coarse_status   <= tail_status != ST_GOOD ? tail_status : ST_BAD_BODY;
                for (int j = 0; j < 4; j++) begin
                    coarse[j] <= slot_shift(selected, ptr_at[j][6:5], j);
                    fine[j]   <= ptr_at[j][4:0];
                end
            end
        end
    end

    // bit select, mask and bit order
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= coarse_valid;
            if (coarse_valid) begin
                logic [31:0] mask;
                mask = coarse_beat.width >= 6'd32 ? 32'hFFFF_FFFF : (32'd1 << coarse_beat.width) - 32'd1;
                out_beat            <= coarse_beat;
                out_overflow        <= coarse_overflow;
                out_overflow_status <= coarse_status;
                for (int j = 0; j < 4; j++) begin
                    logic [31:0] field;
                    field = bit_shift(coarse[j], fine[j]);
                    for (int k = 0; k < 32; k++)
                        out_value[j][k] <= mask[k] && (coarse_beat.msb ? field[31 - k] : field[k]);
                end
            end
        end
    end

endmodule
