module decode_lane
    import sambar_pkg::*;
    import lane_pkg::*;
(
    input  logic             clk,
    input  logic             rst,

    input  logic             scan_valid,
    output logic             scan_ready,
    input  logic [31:0]      scan_rows,
    input  logic [15:0]      scan_group,
    input  logic [18:0]      scan_dict_base,

    input  logic             pg_valid,
    output logic             pg_ready,
    input  logic [255:0]     pg_desc,
    input  logic [127:0]     pg_data,
    input  logic [4:0]       pg_bytes,
    input  logic             pg_first,
    input  logic             pg_last,
    input  logic [3:0]       pg_status,

    output logic             row_valid,
    input  logic             row_ready,
    output logic [3:0][31:0] row_value,
    output logic [2:0]       row_count,
    output logic [3:0]       row_failed,
    output logic             row_end,

    output logic [3:0]       lane_status,

    output logic             lookup_valid,
    input  logic             lookup_ready,
    output logic [1:0][18:0] lookup_addr,
    output logic [1:0]       lookup_mask,
    input  logic             answer_valid,
    output logic             answer_ready,
    input  logic [1:0][31:0] answer_data,
    input  logic [1:0]       answer_error,
    input  logic             answer_abort,

    output logic             dict_valid,
    input  logic             dict_ready,
    output logic [18:0]      dict_addr,
    output logic [31:0]      dict_data,
    output logic             dict_last,
    input  logic             dict_written,

    output logic             lane_idle
);

    descriptor_t desc;
    assign desc = descriptor_t'(pg_desc);

    // page descriptors, in page order
    page_info_t info_in, info_out;
    logic       info_valid, info_ready;
    logic       parser_ready;
    logic       info_room;

    assign info_in.row_group   = desc.row_group;
    assign info_in.first_row   = desc.first_row;
    assign info_in.value_count = desc.value_count;
    assign info_in.page_index  = desc.page_index;
    assign info_in.width       = desc.width;
    assign info_in.last_page   = desc.last_page;
    assign info_in.dict_sram   = desc.dict_sram;
    assign info_in.msb         = desc.msb_first;
    assign info_in.encoding    = desc.encoding;
    assign info_in.kind        = desc.kind;

    assign pg_ready = parser_ready;

    logic [4:0] row_level;
    logic [9:0] run_level;
    logic       row_in_ready;

    // Two descriptors keep the front end a page ahead of the issuer. They move through a pair of
    // registers in order, which avoids a read multiplexer, and a new descriptor reaches the issuer
    // a cycle later than its write. The pair's room for the next cycle goes into the registered
    // page readiness.
    page_info_t info_entry;
    logic       entry_valid, info_push, info_move, entry_next, info_next;

    assign info_push  = pg_valid && pg_ready && pg_first;
    assign info_move  = entry_valid && (!info_valid || info_ready);
    assign entry_next = info_push || (entry_valid && !info_move);
    assign info_next  = info_move || (info_valid && !info_ready);
    assign info_room  = !(entry_next && info_next);

    always_ff @(posedge clk) begin
        if (info_push) info_entry <= info_in;
        if (info_move) info_out <= info_entry;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= 1'b0;
            info_valid  <= 1'b0;
        end else begin
            entry_valid <= entry_next;
            info_valid  <= info_next;
        end
    end

    // parser settings for the page entering the front end
    logic [1:0] cfg_mode;

    always_comb begin
        if (desc.kind != 4'd0 || desc.width == '0 || desc.width > 6'd32) cfg_mode = 2'd0;
        else if (desc.encoding == ENC_HYBRID)                            cfg_mode = 2'd1;
        else if (desc.encoding == ENC_DICT_IDX)                          cfg_mode = 2'd2;
        else                                                             cfg_mode = 2'd0;
    end

    // front end
    logic         run_push, run_valid, run_ready;
    logic [33:0]  run_stored, run_read;
    logic [37:0]  run_out;
    logic         run_space;
    logic         seg_valid, seg_room, seg_close;
    logic [127:0] seg_data;
    logic [3:0]   seg_start, seg_status;
    logic [4:0]   seg_length;

    lane_parser parser (
        .clk        (clk),
        .rst        (rst),
        .in_hold    (!info_room),
        .in_valid   (pg_valid),
        .in_ready   (parser_ready),
        .in_data    (pg_data),
        .in_bytes   (pg_bytes),
        .in_first   (pg_first),
        .in_last    (pg_last),
        .in_status  (pg_status),
        .in_mode    (cfg_mode),
        .in_msb     (desc.msb_first),
        .in_width   (desc.width),
        .in_count   (desc.value_count),
        .run_valid  (run_push),
        .run_space  (run_space),
        .run_data   (run_stored),
        .seg_valid  (seg_valid),
        .seg_room   (seg_room),
        .seg_data   (seg_data),
        .seg_start  (seg_start),
        .seg_length (seg_length),
        .seg_close  (seg_close),
        .seg_status (seg_status)
    );

    // registered, so it allows for entries in flight
    always_ff @(posedge clk) run_space <= run_level < 10'd500;

    // an end marker carries no count, so its status rides in the count field
    assign run_out = {run_read[33], run_read[33] ? run_read[3:0] : 4'd0, run_read[32],
                      run_read[33] ? 32'd0 : run_read[31:0]};

    lane_ram_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) run_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (run_push),
        .in_data   (run_stored),
        .out_valid (run_valid),
        .out_ready (run_ready),
        .out_data  (run_read),
        .level     (run_level)
    );

    logic         pay_valid, pay_ready, pay_last;
    logic [127:0] pay_data;
    logic [4:0]   pay_bytes, pay_level;
    logic [3:0]   pay_status;
    logic [4:0]   lasts_queued;

    lane_payload payload (
        .clk          (clk),
        .rst          (rst),
        .seg_valid    (seg_valid),
        .seg_room     (seg_room),
        .seg_data     (seg_data),
        .seg_start    (seg_start),
        .seg_length   (seg_length),
        .seg_close    (seg_close),
        .seg_status   (seg_status),
        .pay_valid    (pay_valid),
        .pay_ready    (pay_ready),
        .pay_data     (pay_data),
        .pay_bytes    (pay_bytes),
        .pay_last     (pay_last),
        .pay_status   (pay_status),
        .pay_level    (pay_level),
        .lasts_queued (lasts_queued)
    );

    // issue and extraction
    logic             page_apply;
    page_info_t       taken_page;
    logic             win_whole, flush_ack, status_clear, out_pop;
    logic [11:0]      win_ahead;
    logic             issue_valid;
    beat_t            issue_beat;
    logic [3:0][6:0]  issue_offset;
    logic [7:0]       issue_advance;
    logic [3:0][7:0]  issue_end;

    // the SRAM path holds the issuer through its window inputs
    logic        sram_hold, lookup_hold, loader_hold;
    logic [11:0] issue_ahead;
    logic        issue_whole;

    assign sram_hold   = lookup_hold || loader_hold;
    assign issue_ahead = sram_hold ? 12'd0 : win_ahead;
    assign issue_whole = win_whole && !sram_hold;

    lane_issue issuer (
        .clk             (clk),
        .rst             (rst),
        .scan_valid      (scan_valid),
        .scan_ready      (scan_ready),
        .scan_rows       (scan_rows),
        .scan_group      (scan_group),
        .info_valid      (info_valid),
        .info_ready      (info_ready),
        .info            (info_out),
        .run_valid       (run_valid),
        .run_ready       (run_ready),
        .run_data        (run_out),
        .win_ahead       (issue_ahead),
        .win_whole       (issue_whole),
        .run_space       (run_space),
        .flush_ack       (flush_ack),
        .out_pop         (out_pop),
        .status_clear    (status_clear),
        .page_apply      (page_apply),
        .taken_page      (taken_page),
        .beat_valid      (issue_valid),
        .beat            (issue_beat),
        .beat_offset     (issue_offset),
        .beat_advance    (issue_advance),
        .beat_end        (issue_end)
    );

    logic             extract_valid;
    beat_t            extract_beat;
    logic [3:0][31:0] extract_value;
    logic [3:0]       extract_overflow;
    logic [3:0]       extract_overflow_status;

    lane_extract extractor (
        .clk                 (clk),
        .rst                 (rst),
        .beat_valid          (issue_valid),
        .beat                (issue_beat),
        .beat_offset         (issue_offset),
        .beat_advance        (issue_advance),
        .beat_end            (issue_end),
        .pay_valid           (pay_valid),
        .pay_ready           (pay_ready),
        .pay_data            (pay_data),
        .pay_bytes           (pay_bytes),
        .pay_last            (pay_last),
        .pay_status          (pay_status),
        .pay_level           (pay_level),
        .pay_last_queued     (lasts_queued != '0),
        .win_ahead           (win_ahead),
        .win_whole           (win_whole),
        .flush_ack           (flush_ack),
        .out_valid           (extract_valid),
        .out_beat            (extract_beat),
        .out_value           (extract_value),
        .out_overflow        (extract_overflow),
        .out_overflow_status (extract_overflow_status)
    );

    // SRAM dictionaries: the loader writes them, and the lookup stage puts the answers in the
    // place of the indices
    logic [18:0] dict_base;
    logic [1:0]  table_state;
    logic [3:0]  table_status;
    logic [17:0] table_entries;
    logic        lookup_idle;


    always_ff @(posedge clk) begin
        if (scan_valid && scan_ready) dict_base <= scan_dict_base;
    end

    lane_loader loader (
        .clk           (clk),
        .rst           (rst),
        .scan_start    (status_clear),
        .page_take     (page_apply),
        .page          (taken_page),
        .dict_base     (dict_base),
        .in_valid      (extract_valid),
        .in_beat       (extract_beat),
        .in_value      (extract_value[1:0]),
        .in_overflow   (extract_overflow != '0),
        .dict_valid    (dict_valid),
        .dict_ready    (dict_ready),
        .dict_addr     (dict_addr),
        .dict_data     (dict_data),
        .dict_last     (dict_last),
        .dict_written  (dict_written),
        .answer_abort  (answer_abort),
        .hold          (loader_hold),
        .table_state   (table_state),
        .table_status  (table_status),
        .table_entries (table_entries)
    );

    logic             answered_valid;
    beat_t            answered_beat;
    logic [3:0][31:0] answered_value;
    logic [3:0]       answered_overflow, answered_status;

    lane_lookup lookup (
        .clk           (clk),
        .rst           (rst),
        .page_take     (page_apply),
        .page          (taken_page),
        .dict_base     (dict_base),
        .table_state   (table_state),
        .table_status  (table_status),
        .table_entries (table_entries),
        .in_valid      (extract_valid),
        .in_beat       (extract_beat),
        .in_value      (extract_value),
        .in_overflow   (extract_overflow),
        .in_status     (extract_overflow_status),
        .out_valid     (answered_valid),
        .out_beat      (answered_beat),
        .out_value     (answered_value),
        .out_overflow  (answered_overflow),
        .out_status    (answered_status),
        .hold          (lookup_hold),
        .idle          (lookup_idle),
        .lookup_valid  (lookup_valid),
        .lookup_ready  (lookup_ready),
        .lookup_addr   (lookup_addr),
        .lookup_mask   (lookup_mask),
        .answer_valid  (answer_valid),
        .answer_ready  (answer_ready),
        .answer_data   (answer_data),
        .answer_error  (answer_error),
        .answer_abort  (answer_abort)
    );

    assign lane_idle = scan_ready && lookup_idle;

    // The lookup stage's beats are registered before the on-chip dictionary, because its queue
    // is a block RAM read without an output register, 4.1 ns before any logic.
    logic             field_valid;
    beat_t            field_beat;
    logic [3:0][31:0] field_value;
    logic [3:0]       field_overflow, field_overflow_status;

    always_ff @(posedge clk) begin
        if (rst) field_valid <= 1'b0;
        else     field_valid <= answered_valid;
        field_beat            <= answered_beat;
        field_value           <= answered_value;
        field_overflow        <= answered_overflow;
        field_overflow_status <= answered_status;
    end

    // dictionary
    logic [3:0][10:0] table_address;
    logic [1:0]       table_write;
    logic [3:0][31:0] table_data;
    logic [11:0]      table_count;
    logic             field_write;
    logic [10:0]      write_base;

    assign field_write = field_valid && field_beat.op == OP_DICT;
    assign write_base  = field_beat.base[10:0];

    always_comb begin
        for (int j = 0; j < 4; j++) table_address[j] = field_value[j][10:0];
        if (field_write) begin
            table_address[0] = write_base;
            table_address[1] = write_base + 11'd1;
            table_address[2] = write_base;
            table_address[3] = write_base + 11'd1;
        end
        table_write = field_write ? field_beat.slots[1:0] : 2'b00;
    end

    lane_dict dictionary (
        .clk        (clk),
        .address    (table_address),
        .write      (table_write),
        .write_data ({field_value[1], field_value[0]}),
        .read_data  (table_data)
    );

    always_ff @(posedge clk) begin
        if (rst) table_count <= '0;
        else if (field_valid && field_beat.op == OP_DICT_SET) table_count <= field_beat.base;
    end

    logic             look_valid;
    beat_t            look_beat;
    logic [3:0][31:0] look_value;
    logic [3:0]       look_overflow, look_in_range, look_overflow_status;

    always_ff @(posedge clk) begin
        if (rst) begin
            look_valid <= 1'b0;
        end else begin
            look_valid <= field_valid;
            if (field_valid) begin
                look_beat            <= field_beat;
                look_value           <= field_value;
                look_overflow        <= field_overflow;
                look_overflow_status <= field_overflow_status;
                for (int j = 0; j < 4; j++)
                    look_in_range[j] <= field_value[j][31:12] == '0 && field_value[j][11:0] < table_count;
            end
        end
    end

    // row assembly
    logic [3:0][31:0] beat_value;
    logic [3:0]       hold_failed;
    logic             page_failed;
    logic [3:0]       merged_failed, bad_index;
    logic             data_beat, value_beat;
    logic [3:0]       event_status;
    logic             body_fault, body_pending, page_done, overflow;

    assign data_beat  = look_beat.op == OP_DATA;
    assign value_beat = look_valid && (data_beat || look_beat.op == OP_PAD);

    always_comb begin
        logic seen;
        logic sticky;
        sticky   = page_failed && !look_beat.page_start;
        seen     = 1'b0;
        overflow = look_overflow != '0;
        for (int j = 0; j < 4; j++) begin
            bad_index[j] = data_beat && look_beat.lookup && look_beat.slots[j] && !look_overflow[j] &&
                           !look_in_range[j];
            seen = seen || bad_index[j];
            merged_failed[j] = hold_failed[j];
            if (look_beat.slots[j])
                merged_failed[j] = look_beat.op == OP_PAD || (data_beat && (sticky || look_overflow[j] || seen));
        end
        // A malformed body (status 10) is recorded once the page's own status is known, at its
        // flush or at the row group's last beat, and only if that status is good. Bytes that a
        // failing page delivered before its last beat can hold anything.
        body_fault = (overflow && look_overflow_status == ST_BAD_BODY) || bad_index != '0;
        page_done  = look_beat.op == OP_FLUSH || look_beat.last;
        if (look_beat.status != ST_GOOD)                    event_status = look_beat.status;
        else if (overflow && !body_fault)                   event_status = look_overflow_status;
        else if (page_done && (body_fault || body_pending)) event_status = ST_BAD_BODY;
        else                                                event_status = ST_GOOD;
    end

    // each slot's value register loads only on the beats that cover the slot, so it also holds
    // the slots of a row beat that is built from more than one issued beat
    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++)
            if (value_beat && look_beat.slots[j])
                beat_value[j] <= merged_failed[j] ? 32'd0 : look_beat.lookup ? table_data[j] : look_value[j];
    end

    // a complete row beat is written one cycle later, once its values are in the registers
    logic       out_push, out_last;
    logic [2:0] out_count;
    logic [3:0] out_failed;

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_failed  <= '0;
            page_failed  <= 1'b0;
            lane_status  <= ST_GOOD;
            body_pending <= 1'b0;
            out_push     <= 1'b0;
        end else begin
            if (status_clear) lane_status <= ST_GOOD;
            else if (look_valid && lane_status == ST_GOOD) lane_status <= event_status;
            if (status_clear) body_pending <= 1'b0;
            else if (look_valid) body_pending <= !page_done && (body_pending || body_fault);
            out_push <= look_valid && look_beat.complete;
            if (look_valid) begin
                if (data_beat)
                    page_failed <= (page_failed && !look_beat.page_start) || overflow || bad_index != '0;
                hold_failed <= look_beat.complete ? 4'd0 : merged_failed;
            end
        end
    end

    always_ff @(posedge clk) begin
        out_last   <= look_beat.last;
        out_count  <= look_beat.last ? look_beat.count : 3'd4;
        out_failed <= merged_failed;
    end

    logic [135:0] out_data;
    logic         row_queued, row_take;

    lane_fifo #(.WIDTH(136), .DEPTH_LOG2(4)) row_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (out_push),
        .in_ready  (row_in_ready),
        .in_data   ({out_last, out_count, out_failed, beat_value}),
        .out_valid (row_queued),
        .out_ready (row_take),
        .out_data  (out_data),
        .level     (row_level)
    );

    // output register, so that row_valid and the row fields leave the lane from flip-flops
    assign row_take = row_queued && (!row_valid || row_ready);
    assign out_pop  = row_valid && row_ready;

    always_ff @(posedge clk) begin
        if (rst) row_valid <= 1'b0;
        else if (!row_valid || row_ready) row_valid <= row_queued;
        if (row_take) {row_end, row_count, row_failed, row_value} <= out_data;
    end

    // room in the run and row FIFOs is reserved ahead, so their ready outputs go unused
    logic unused_lane;
    assign unused_lane = &{1'b0, row_level, row_in_ready,
                           desc.zero3, desc.crc, desc.raw_bytes, desc.link_bytes, desc.tag,
                           desc.zero0, desc.deflate, look_beat.base, look_beat.width, look_beat.msb};

endmodule
