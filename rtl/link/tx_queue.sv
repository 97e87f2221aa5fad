module tx_queue (
    input  logic        dec_clk,
    input  logic        dec_rst,
    input  logic        dec_peer_rst,

    input  logic        txq_valid,
    output logic        txq_ready,
    input  logic [63:0] txq_data,
    input  logic        txq_half,
    input  logic        txq_first,
    input  logic        txq_last,
    input  logic [3:0]  txq_type,
    input  logic        txq_vc,

    input  logic        tx_clk,
    input  logic        tx_rst,

    output logic        frame_valid,
    input  logic        frame_ready,
    output logic [3:0]  frame_type,
    output logic        frame_vc,
    output logic [6:0]  frame_length,

    output logic        word_valid,
    input  logic        word_ready,
    output logic [31:0] word_data,
    output logic [4:0]  word_count
);

    import sambar_pkg::*;

    localparam int ADDRESS_BITS = 10;
    localparam int WORDS = 1 << ADDRESS_BITS;

    function automatic logic [ADDRESS_BITS:0] to_gray(logic [ADDRESS_BITS:0] b);
        return 11'(gray_of(12'(b)));
    endfunction

    function automatic logic [ADDRESS_BITS:0] from_gray(logic [ADDRESS_BITS:0] g);
        return 11'(count_of(12'(g)));
    endfunction

    // write side
    logic [ADDRESS_BITS:0]   write_pointer, read_pointer_dec, read_gray_dec, read_gray;
    logic [ADDRESS_BITS:0]   used, frame_start;
    logic [4:0]              desc_level;
    logic [6:0]              frame_words;
    logic [3:0]              open_type;
    logic                    open_vc;
    logic                    desc_write, write_fire, dropping;
    logic [11:0]             desc_in;
    logic [ADDRESS_BITS-1:0] low_address;
    logic [6:0]              beat_words;

    cdc_sync #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_crossing (
        .clk(dec_clk), .rst(dec_peer_rst), .d(read_gray), .q(read_gray_dec)
    );

    assign read_pointer_dec = from_gray(read_gray_dec);
    assign used             = write_pointer - read_pointer_dec;
    assign write_fire       = txq_valid && txq_ready && !dec_rst && (txq_first || !dropping);
    assign desc_write       = write_fire && txq_last;
    assign beat_words       = txq_half ? 7'd1 : 7'd2;
    assign low_address      = write_pointer[ADDRESS_BITS-1:0];
    assign desc_in          = {txq_first ? txq_type : open_type, txq_first ? txq_vc : open_vc,
                               7'(short_sum(8'(frame_words), 8'(beat_words), 1'b0))};

    // one write port a bank, so each bank maps to a single block RAM
    logic                    even_write, odd_write;
    logic [ADDRESS_BITS-2:0] even_row, odd_row;
    logic [31:0]             even_data, odd_data;

    assign even_write = write_fire && (!low_address[0] || !txq_half);
    assign odd_write  = write_fire && (low_address[0] || !txq_half);
    assign even_row   = low_address[ADDRESS_BITS-1:1] + (ADDRESS_BITS - 1)'(low_address[0]);
    assign odd_row    = low_address[ADDRESS_BITS-1:1];
    assign even_data  = low_address[0] ? txq_data[63:32] : txq_data[31:0];
    assign odd_data   = low_address[0] ? txq_data[31:0] : txq_data[63:32];

    logic [ADDRESS_BITS-2:0] read_row;
    logic [1:0][31:0]        bank_out;

    tx_queue_bank even_bank (
        .write_clk(dec_clk), .write(even_write), .write_row(even_row), .write_data(even_data),
        .read_clk(tx_clk), .read_row(read_row), .read_data(bank_out[0])
    );

    tx_queue_bank odd_bank (
        .write_clk(dec_clk), .write(odd_write), .write_row(odd_row), .write_data(odd_data),
        .read_clk(tx_clk), .read_row(read_row), .read_data(bank_out[1])
    );

    // ready is registered with a beat of margin, because a beat can land while it
    // settles. A dec reset alone drops only the frame being written, and the
    // pointers restart only when the tx side restarts too.
    always_ff @(posedge dec_clk) begin
        if (dec_peer_rst) begin
            write_pointer <= '0;
            frame_start   <= '0;
            frame_words   <= '0;
            txq_ready     <= 1'b0;
        end else if (dec_rst) begin
            write_pointer <= frame_start;
            frame_words   <= '0;
            txq_ready     <= 1'b0;
        end else begin
            txq_ready <= used <= (ADDRESS_BITS + 1)'(WORDS - 4) && desc_level <= 5'd14;
            if (write_fire) begin
                write_pointer <= write_pointer + (ADDRESS_BITS + 1)'(beat_words);
                frame_words   <= txq_last ? 7'd0 : 7'(short_sum(8'(frame_words), 8'(beat_words), 1'b0));
                if (txq_last) frame_start <= write_pointer + (ADDRESS_BITS + 1)'(beat_words);
            end
        end
    end

    always_ff @(posedge dec_clk) begin
        if (write_fire && txq_first) begin
            open_type <= txq_type;
            open_vc   <= txq_vc;
        end
    end

    // a tx reset alone leaves the packer in mid-frame, so the rest of that frame is dropped
    always_ff @(posedge dec_clk) begin
        if (dec_peer_rst)              dropping <= 1'b1;
        else if (write_fire && txq_first) dropping <= 1'b0;
    end

    // frames cross once their last word is written
    logic        desc_valid, desc_pop;
    logic [11:0] desc_out;

    // the registered ready keeps two entries spare, so the fifo's own ready is not needed
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(12), .DEPTH_LOG2(4)) desc_crossing (
        .wr_clk(dec_clk), .wr_rst(dec_peer_rst), .wr_valid(desc_write), .wr_ready(),
        .wr_data(desc_in), .wr_level(desc_level),
        .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_valid(desc_valid), .rd_ready(desc_pop),
        .rd_data(desc_out)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // local frame list, and the end of the last frame that crossed
    logic [3:0][11:0]      list;
    logic [1:0]            list_head, list_tail;
    logic [2:0]            list_count;
    logic [ADDRESS_BITS:0] committed;
    logic                  fetch;

    assign desc_pop     = desc_valid && !list_count[2];
    assign frame_valid  = list_count != 3'd0;

    // the head entry is kept in its own registers to keep the framer's choice shallow
    always_ff @(posedge tx_clk) begin
        if (desc_pop) list[list_tail] <= desc_out;
        if (desc_pop && (list_count == 3'd0 || (list_count == 3'd1 && frame_ready)))
            {frame_type, frame_vc, frame_length} <= desc_out;
        else if (frame_valid && frame_ready)
            {frame_type, frame_vc, frame_length} <= list[2'(short_sum(8'(list_head), 8'd0, 1'b1))];
    end

    always_ff @(posedge tx_clk) begin
        if (tx_rst) begin
            list_head     <= '0;
            list_tail     <= '0;
            list_count    <= '0;
            committed     <= '0;
        end else begin
            if (desc_pop) list_tail <= 2'(short_sum(8'(list_tail), 8'd0, 1'b1));
            if (frame_valid && frame_ready) list_head <= 2'(short_sum(8'(list_head), 8'd0, 1'b1));
            list_count    <= 3'(short_difference(short_sum(8'(list_count), 8'd0, desc_pop), 8'(frame_valid && frame_ready)));
            if (desc_pop) committed <= committed + (ADDRESS_BITS + 1)'(desc_out[6:0]);
        end
    end

    // prefetch into a 16-word fifo, three cycles from fetch to fifo: the RAM
    // read, its output register, the fifo write
    logic [ADDRESS_BITS:0] read_pointer;
    logic                  odd_select, odd_word_select, fetch_stage, word_stage;
    logic [4:0]            reserved, word_count_next;

    assign word_count_next = 5'(short_difference(short_sum(8'(word_count), 8'd0, word_stage), 8'(word_valid && word_ready)));
    logic [31:0]           prefetch [16];
    logic [3:0]            prefetch_write, prefetch_read;

    // reserved counts the fifo words plus the reads on their way. The committed checks are
    // a cycle old, so a single last word is only fetched when the previous cycle fetched none.
    logic some_committed, more_committed;

    assign fetch = !reserved[4] && (more_committed || (some_committed && !fetch_stage));

    always_ff @(posedge tx_clk) begin
        if (tx_rst) begin
            some_committed <= 1'b0;
            more_committed <= 1'b0;
        end else begin
            some_committed <= committed != read_pointer;
            more_committed <= committed - read_pointer >= (ADDRESS_BITS + 1)'(2);
        end
    end

    assign read_row = read_pointer[ADDRESS_BITS-1:1];

    always_ff @(posedge tx_clk) odd_word_select <= odd_select;

    always_ff @(posedge tx_clk) begin
        if (tx_rst) begin
            read_pointer <= '0;
            read_gray    <= '0;
            fetch_stage  <= 1'b0;
            word_stage   <= 1'b0;
        end else begin
            if (fetch) begin
                read_pointer <= read_pointer + 1'b1;
                read_gray    <= to_gray(read_pointer + 1'b1);
                odd_select   <= read_pointer[0];
            end
            fetch_stage <= fetch;
            word_stage  <= fetch_stage;
        end
    end

    always_ff @(posedge tx_clk) begin
        if (word_stage) prefetch[prefetch_write] <= bank_out[odd_word_select];
    end

    always_ff @(posedge tx_clk) begin
        if (tx_rst) begin
            prefetch_write <= '0;
            prefetch_read  <= '0;
            word_count     <= '0;
            word_valid     <= 1'b0;
            reserved       <= '0;
        end else begin
            if (word_stage) prefetch_write <= 4'(short_sum(8'(prefetch_write), 8'd0, 1'b1));
            if (word_valid && word_ready) prefetch_read <= 4'(short_sum(8'(prefetch_read), 8'd0, 1'b1));
            word_count <= word_count_next;
            word_valid <= word_count_next != 5'd0;
            reserved   <= 5'(short_difference(short_sum(8'(reserved), 8'd0, fetch), 8'(word_valid && word_ready)));
        end
    end

    assign word_data  = prefetch[prefetch_read];

endmodule
