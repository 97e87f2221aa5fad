module engine_port #(
    parameter bit RESULT_BLOCK = 1'b0
) (
    input  logic        dec_clk,
    input  logic        dec_rst,
    input  logic        inf_clk,
    input  logic        inf_rst,

    input  logic        feed_valid,
    output logic        feed_ready,
    input  logic [35:0] feed_data,
    output logic [9:0]  feed_level,
    output logic        result_valid,
    input  logic        result_ready,
    output logic [39:0] result_data,

    output logic        in_valid,
    input  logic        in_ready,
    output logic [31:0] in_data,
    output logic [2:0]  in_bytes,
    output logic        in_last,
    input  logic        out_valid,
    output logic        out_ready,
    input  logic [31:0] out_data,
    input  logic [2:0]  out_bytes,
    input  logic        out_last,
    input  logic [3:0]  out_status,
    input  logic [31:0] out_crc,
    input  logic [31:0] out_size
);

    import sambar_pkg::*;

    // input fifo, one block ram of 512 words
    logic [9:0]  feed_pointer, feed_gray, input_fetch, input_gray, feed_gray_inf;
    logic [5:0]  input_block_gray, input_block, feed_blocks;
    logic        input_valid, input_ready, input_pending, input_take;
    logic [35:0] input_word, input_data;

    // Both fifos return the fetch pointer to the writer rather than the pointer of the word
    // taken, because a fetched word has left the ram. The writer sees only the upper six bits
    // of the read pointer, which are the gray code of the pointer in blocks of 16 words, so
    // its level is in blocks and reads at most one block high.
    assign input_block = 6'(count_of(12'(input_block_gray)));
    assign feed_blocks = feed_pointer[9:4] - input_block;
    assign feed_level  = {feed_blocks, 4'd0};

    // The ready is a cycle old. The scheduler's room check keeps the fifo at least two blocks
    // short of full, so a write on the old ready still finds room.
    always_ff @(posedge dec_clk) begin
        if (dec_rst) begin
            feed_pointer <= '0;
            feed_gray    <= '0;
            feed_ready   <= 1'b0;
        end else begin
            if (feed_valid && feed_ready) begin
                feed_pointer <= feed_pointer + 10'd1;
                feed_gray    <= 10'(gray_of(12'(10'(feed_pointer + 10'd1))));
            end
            feed_ready <= !feed_blocks[5];
        end
    end

    cdc_sync #(.WIDTH(6)) input_fetch_crossing (
        .clk(dec_clk), .rst(dec_rst), .d(input_gray[9:4]), .q(input_block_gray)
    );
    cdc_sync #(.WIDTH(10)) feed_pointer_crossing (
        .clk(inf_clk), .rst(inf_rst), .d(feed_gray), .q(feed_gray_inf)
    );

    assign input_take = input_gray != feed_gray_inf && (!input_pending || !input_valid || input_ready);

    // the storage of both fifos is named mem, which the crossing check takes for fifo storage
    if (1) begin : input_fifo
        logic [35:0] mem [512];

        always_ff @(posedge dec_clk) begin
            if (feed_valid && feed_ready) mem[feed_pointer[8:0]] <= feed_data;
        end

        always_ff @(posedge inf_clk) begin
            if (input_take) input_word <= mem[input_fetch[8:0]];
        end
    end

    always_ff @(posedge inf_clk) begin
        if (inf_rst) begin
            input_fetch   <= '0;
            input_gray    <= '0;
            input_pending <= 1'b0;
            input_valid   <= 1'b0;
        end else begin
            if (!input_valid || input_ready) begin
                input_valid <= input_pending;
                if (input_pending) input_data <= input_word;
            end
            if (input_take) begin
                input_fetch   <= input_fetch + 10'd1;
                input_gray    <= 10'(gray_of(12'(10'(input_fetch + 10'd1))));
                input_pending <= 1'b1;
            end else if (!input_valid || input_ready) begin
                input_pending <= 1'b0;
            end
        end
    end

    // each page starts with two header words, the expected size and crc. The engine's valid is
    // its own register, set from the next states of the input stage and the header count.
    logic [3:0]  status;
    logic [1:0]  header_left, header_next;
    logic [31:0] expect_size, expect_crc;

    assign in_data     = input_data[31:0];
    assign in_bytes    = input_data[34:32];
    assign in_last     = input_data[35];
    assign input_ready = header_left != 2'd0 || in_ready;

    always_comb begin
        header_next = header_left;
        if (input_valid && input_ready) begin
            if (header_left != 2'd0) header_next = header_left - 2'd1;
            else if (in_last) header_next = 2'd2;
        end
    end

    always_ff @(posedge inf_clk) begin
        if (input_valid && input_ready) begin
            if (header_left == 2'd2) expect_size <= input_data[31:0];
            if (header_left == 2'd1) expect_crc  <= input_data[31:0];
        end
    end

    always_ff @(posedge inf_clk) begin
        if (inf_rst) begin
            header_left <= 2'd2;
            in_valid    <= 1'b0;
        end else begin
            header_left <= header_next;
            in_valid    <= header_next == 2'd0 && (!input_valid || input_ready ? input_pending : input_valid);
        end
    end

    logic crc_bad, size_bad;

    assign crc_bad  = |(out_crc ^ expect_crc);
    assign size_bad = |(out_size ^ expect_size);

    // crc is checked ahead of size, as gzip readers do
    always_comb begin
        status = ST_GOOD;
        if (out_last) begin
            if (out_status != ST_GOOD) status = out_status;
            else if (crc_bad) status = ST_CRC;
            else if (size_bad) status = ST_ISIZE;
        end
    end

    // result fifo, 16 words of distributed ram, or of one block ram with the status beside it
    // in distributed ram
    logic [4:0]  result_pointer, result_gray, drain_fetch, drain_gray;
    logic [4:0]  drain_gray_inf, result_gray_dec;
    logic        drain_pending, drain_take;
    logic [39:0] drain_word;

    if (RESULT_BLOCK) begin : result_fifo
        (* ram_style = "block" *) logic [35:0] mem [16];

        always_ff @(posedge inf_clk) begin
            if (out_valid && out_ready) mem[result_pointer[3:0]] <= {out_last, out_bytes, out_data};
        end

        always_ff @(posedge dec_clk) begin
            if (drain_take) drain_word[35:0] <= mem[drain_fetch[3:0]];
        end
    end else begin : result_fifo
        logic [39:0] mem [16];

        always_ff @(posedge inf_clk) begin
            if (out_valid && out_ready) mem[result_pointer[3:0]] <= {status, out_last, out_bytes, out_data};
        end

        always_ff @(posedge dec_clk) begin
            if (drain_take) drain_word <= mem[drain_fetch[3:0]];
        end
    end

    if (RESULT_BLOCK) begin : status_fifo
        logic [3:0] mem [16];

        always_ff @(posedge inf_clk) begin
            if (out_valid && out_ready) mem[result_pointer[3:0]] <= status;
        end

        always_ff @(posedge dec_clk) begin
            if (drain_take) drain_word[39:36] <= mem[drain_fetch[3:0]];
        end
    end

    // Full when the writer is a whole ring ahead, compared in gray code. The ready is registered
    // from the pointer after this cycle's write, against a drain pointer that can only have
    // moved on since, so it never admits a write into a full ring.
    logic [4:0] result_gray_next;

    assign result_gray_next = out_valid && out_ready ? 5'(gray_of(12'(5'(result_pointer + 5'd1)))) : result_gray;

    always_ff @(posedge inf_clk) begin
        if (inf_rst) begin
            result_pointer <= '0;
            result_gray    <= '0;
            out_ready      <= 1'b0;
        end else begin
            if (out_valid && out_ready) begin
                result_pointer <= result_pointer + 5'd1;
                result_gray    <= result_gray_next;
            end
            out_ready <= result_gray_next != {~drain_gray_inf[4:3], drain_gray_inf[2:0]};
        end
    end

    cdc_sync #(.WIDTH(5)) drain_fetch_crossing (
        .clk(inf_clk), .rst(inf_rst), .d(drain_gray), .q(drain_gray_inf)
    );
    cdc_sync #(.WIDTH(5)) result_pointer_crossing (
        .clk(dec_clk), .rst(dec_rst), .d(result_gray), .q(result_gray_dec)
    );

    assign drain_take = drain_gray != result_gray_dec && (!drain_pending || !result_valid || result_ready);

    always_ff @(posedge dec_clk) begin
        if (dec_rst) begin
            drain_fetch   <= '0;
            drain_gray    <= '0;
            drain_pending <= 1'b0;
            result_valid  <= 1'b0;
        end else begin
            if (!result_valid || result_ready) begin
                result_valid <= drain_pending;
                if (drain_pending) result_data <= drain_word;
            end
            if (drain_take) begin
                drain_fetch   <= drain_fetch + 5'd1;
                drain_gray    <= 5'(gray_of(12'(5'(drain_fetch + 5'd1))));
                drain_pending <= 1'b1;
            end else if (!result_valid || result_ready) begin
                drain_pending <= 1'b0;
            end
        end
    end

endmodule
