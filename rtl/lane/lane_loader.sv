module lane_loader
    import sambar_pkg::*;
    import lane_pkg::*;
(
    input  logic             clk,
    input  logic             rst,

    input  logic             scan_start,
    input  logic             page_take,
    input  page_info_t       page,
    input  logic [18:0]      dict_base,

    input  logic             in_valid,
    input  beat_t            in_beat,
    input  logic [1:0][31:0] in_value,
    input  logic             in_overflow,

    output logic             dict_valid,
    input  logic             dict_ready,
    output logic [18:0]      dict_addr,
    output logic [31:0]      dict_data,
    output logic             dict_last,
    input  logic             dict_written,
    input  logic             answer_abort,

    output logic             hold,
    output logic [1:0]       table_state,
    output logic [3:0]       table_status,
    output logic [17:0]      table_entries
);

    localparam logic [1:0] TABLE_NONE    = 2'd0;
    localparam logic [1:0] TABLE_LOADING = 2'd1;
    localparam logic [1:0] TABLE_READY   = 2'd2;
    localparam logic [1:0] TABLE_BROKEN  = 2'd3;

    // the dictionary page taken by the issuer, applied at its first beat
    logic        next_sram, next_large;
    logic [17:0] next_entries;

    always_ff @(posedge clk) begin
        if (page_take && page.kind == 4'd1) begin
            next_sram    <= page.dict_sram;
            next_large   <= page.value_count > 32'd131072;
            next_entries <= page.value_count[17:0];
        end
    end

    // an SRAM dictionary page arrives as pairs of entries, entry 2k in slot 0 and 2k + 1 in slot 1
    logic        loading, sent_last;
    logic [17:0] received, sent;
    logic [1:0]  pending;
    logic        start, words_in, ends;

    assign start    = in_valid && in_beat.op == OP_DICT_SET;
    assign words_in = in_valid && loading && in_beat.op == OP_DICT && !in_overflow;
    assign ends     = in_valid && loading && in_beat.op == OP_FLUSH;

    logic [1:0][31:0] pair_head;
    logic [1:0]       pair_slots;
    logic             pair_valid, pair_pop, pair_room, half;
    logic [4:0]       pair_level;

    lane_fifo #(.WIDTH(66), .DEPTH_LOG2(4)) pairs (
        .clk       (clk),
        .rst       (rst || !loading),
        .in_valid  (words_in),
        .in_ready  (pair_room),
        .in_data   ({in_beat.slots[1:0], in_value}),
        .out_valid (pair_valid),
        .out_ready (pair_pop),
        .out_data  ({pair_slots, pair_head}),
        .level     (pair_level)
    );

    // the issuer stops with room left in the pair queue for its pipeline
    always_ff @(posedge clk) hold <= !rst && pair_level >= 5'd6;

    // one word a write, slot 0 of a pair and then slot 1
    logic take;

    assign take     = pair_valid && (!dict_valid || dict_ready);
    assign pair_pop = take && (half || !pair_slots[1]);

    always_ff @(posedge clk) begin
        if (rst || !loading) begin
            dict_valid <= 1'b0;
            half       <= 1'b0;
        end else if (!dict_valid || dict_ready) begin
            dict_valid <= pair_valid;
            if (pair_valid) half <= !pair_pop;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            dict_addr <= dict_base + {1'b0, sent};
            dict_data <= half ? pair_head[1] : pair_head[0];
            dict_last <= sent + 18'd1 == table_entries;
        end
    end

    // Each write marked last comes back as dict_written. The count of those still to come lets
    // a late pulse of an earlier dictionary pass without marking this one written.
    always_ff @(posedge clk) begin
        if (rst || answer_abort) begin
            pending <= '0;
        end else begin
            pending <= pending + 2'(dict_valid && dict_ready && dict_last) - 2'(dict_written && pending != '0);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            table_state <= TABLE_NONE;
            loading     <= 1'b0;
        end else begin
            if (scan_start) begin
                table_state <= TABLE_NONE;
                loading     <= 1'b0;
            end else if (start) begin
                table_entries <= next_entries;
                received      <= '0;
                sent          <= '0;
                sent_last     <= 1'b0;
                table_status  <= ST_DESCRIPTOR;
                loading       <= next_sram && !next_large && next_entries != '0;
                if (!next_sram)                    table_state <= TABLE_NONE;
                else if (next_large)               table_state <= TABLE_BROKEN;
                else if (next_entries == '0)       table_state <= TABLE_READY;
                else                               table_state <= TABLE_LOADING;
            end else begin
                if (words_in) received <= received + (in_beat.slots[1] ? 18'd2 : 18'd1);
                if (take) sent <= sent + 18'd1;
                if (dict_valid && dict_ready && dict_last) sent_last <= 1'b1;

                // a page that ends short, or a reset of the sram side while words are in flight,
                // leaves the dictionary incomplete
                if (ends && received != table_entries) begin
                    table_state  <= TABLE_BROKEN;
                    table_status <= ST_BAD_BODY;
                    loading      <= 1'b0;
                end else if (answer_abort && table_state == TABLE_LOADING) begin
                    table_state  <= TABLE_BROKEN;
                    table_status <= ST_RESET;
                    loading      <= 1'b0;
                end else if (table_state == TABLE_LOADING && sent_last && pending == 2'd1 && dict_written) begin
                    table_state <= TABLE_READY;
                    loading     <= 1'b0;
                end
            end
        end
    end

    logic unused_loader;
    assign unused_loader = &{1'b0, pair_room, pair_slots[0], page, in_beat};

endmodule
