module lane_lookup
    import sambar_pkg::*;
    import lane_pkg::*;
(
    input  logic             clk,
    input  logic             rst,

    input  logic             page_take,
    input  page_info_t       page,
    input  logic [18:0]      dict_base,
    input  logic [1:0]       table_state,
    input  logic [3:0]       table_status,
    input  logic [17:0]      table_entries,

    input  logic             in_valid,
    input  beat_t            in_beat,
    input  logic [3:0][31:0] in_value,
    input  logic [3:0]       in_overflow,
    input  logic [3:0]       in_status,

    output logic             out_valid,
    output beat_t            out_beat,
    output logic [3:0][31:0] out_value,
    output logic [3:0]       out_overflow,
    output logic [3:0]       out_status,

    output logic             hold,
    output logic             idle,

    output logic             lookup_valid,
    input  logic             lookup_ready,
    output logic [1:0][18:0] lookup_addr,
    output logic [1:0]       lookup_mask,
    input  logic             answer_valid,
    output logic             answer_ready,
    input  logic [1:0][31:0] answer_data,
    input  logic [1:0]       answer_error,
    input  logic             answer_abort
);

    localparam logic [1:0] TABLE_NONE    = 2'd0;
    localparam logic [1:0] TABLE_LOADING = 2'd1;
    localparam logic [1:0] TABLE_READY   = 2'd2;

    // a queued beat: its row fields, whether it waits for answers, and a failure of its own
    typedef struct packed {
        logic [3:0] fail;
        logic [3:0] fail_status;
        logic       needs;
        logic [3:0] wanted;
        op_t        op;
        logic [3:0] slots;
        logic       page_start;
        logic       complete;
        logic       last;
        logic [2:0] count;
        logic [3:0] status;
    } entry_t;

    // the page that the issuer works on, taken once the previous page's beats have left the
    // extractor
    logic lookup_page, page_lookups;

    assign page_lookups = page.kind == 4'd0 && page.encoding == ENC_DICT_IDX && page.dict_sram;

    always_ff @(posedge clk) begin
        if (rst) lookup_page <= 1'b0;
        else if (page_take) lookup_page <= page_lookups;
    end

    // Arriving beats. Slots past the page's bytes and slots from an index out of range on are
    // failed, and only the slots before them are looked up.
    logic       offchip, bad_index, issue, rejected;
    logic [3:0] in_range, present, beyond, wanted;
    entry_t     entry;

    always_comb begin
        logic seen;
        offchip = in_valid && lookup_page && in_beat.op == OP_DATA && in_beat.lookup;
        present = in_beat.slots & ~in_overflow;
        seen    = 1'b0;
        for (int j = 0; j < 4; j++) begin
            logic [31:0] index;
            index       = in_value[j];
            in_range[j] = index[31:17] == '0 && {1'b0, index[16:0]} < table_entries;
            seen        = seen || (present[j] && !in_range[j]);
            beyond[j]   = seen;
        end
        bad_index = seen;
        wanted    = present & ~beyond;
        issue     = offchip && !answer_abort && (table_state == TABLE_LOADING || table_state == TABLE_READY) &&
                    wanted != '0;
        rejected  = offchip && !issue && present != '0 &&
                    (answer_abort || (table_state != TABLE_LOADING && table_state != TABLE_READY));

        entry.fail        = rejected ? 4'hF : in_overflow | (offchip ? beyond & in_beat.slots : 4'd0);
        entry.fail_status = rejected && answer_abort ? ST_RESET : offchip && bad_index ? ST_BAD_BODY :
                            !rejected ? in_status : table_state == TABLE_NONE ? ST_MISSING : table_status;
        entry.needs       = issue;
        entry.wanted      = wanted;
        entry.op          = in_beat.op;
        entry.slots       = in_beat.slots;
        entry.page_start  = in_beat.page_start;
        entry.complete    = in_beat.complete;
        entry.last        = in_beat.last;
        entry.count       = in_beat.count;
        entry.status      = in_beat.status;
    end

    // Beats in order, from the first off-chip beat until the queue empties again. The queue is a
    // block RAM, deep enough for every beat that the issuer can have in flight.
    entry_t     head;
    logic       queue_push, queue_valid, queue_pop, queued;
    logic [9:0] queue_level, entries;

    assign queued     = entries != '0;
    assign queue_push = in_valid && (queued || offchip);

    lane_ram_fifo #(.WIDTH($bits(entry_t)), .DEPTH_LOG2(9)) queue (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (queue_push),
        .in_data   (entry),
        .out_valid (queue_valid),
        .out_ready (queue_pop),
        .out_data  (head),
        .level     (queue_level)
    );

    always_ff @(posedge clk) begin
        if (rst) entries <= '0;
        else entries <= entries + 10'(queue_push) - 10'(queue_pop);
    end

    // indices waiting to be sent, two a request
    logic [3:0][16:0] index_head;
    logic [3:0]       index_slots;
    logic             index_valid, index_pop, index_room;
    logic [4:0]       index_level;

    lane_fifo #(.WIDTH(72), .DEPTH_LOG2(4)) indices (
        .clk       (clk),
        .rst       (rst || answer_abort),
        .in_valid  (issue),
        .in_ready  (index_room),
        .in_data   ({wanted, in_value[3][16:0], in_value[2][16:0], in_value[1][16:0], in_value[0][16:0]}),
        .out_valid (index_valid),
        .out_ready (index_pop),
        .out_data  ({index_slots, index_head}),
        .level     (index_level)
    );

    // The issuer stops while either queue is deep, with room left for the beats already in its
    // pipeline. A page without lookups is held from the cycle after the issuer takes it until
    // every queued beat has left, so that none of its value beats is queued. lookup_page changes
    // only once the previous page's flush has passed, too late for the page's first beats.
    always_ff @(posedge clk) begin
        hold <= !rst && (entries >= 10'd8 || index_level >= 5'd6 || (!page_lookups && queued));
    end

    // requests, the first pair of a beat and then its second
    logic second, take_second;

    assign take_second = second || index_slots[1:0] == '0;
    assign index_pop   = index_valid && table_state == TABLE_READY && (!lookup_valid || lookup_ready) &&
                         (take_second || index_slots[3:2] == '0);

    always_ff @(posedge clk) begin
        if (rst || answer_abort) begin
            lookup_valid <= 1'b0;
            second       <= 1'b0;
        end else if (!lookup_valid || lookup_ready) begin
            lookup_valid <= index_valid && table_state == TABLE_READY;
            if (index_valid && table_state == TABLE_READY) second <= !index_pop;
        end
    end

    always_ff @(posedge clk) begin
        if (!lookup_valid || lookup_ready) begin
            lookup_mask    <= take_second ? index_slots[3:2] : index_slots[1:0];
            lookup_addr[0] <= dict_base + {2'd0, take_second ? index_head[2] : index_head[0]};
            lookup_addr[1] <= dict_base + {2'd0, take_second ? index_head[3] : index_head[1]};
        end
    end

    // answers
    logic [1:0][31:0] pair_data;
    logic [1:0]       pair_error;
    logic             pair_valid, pair_pop;

    lane_fifo #(.WIDTH(66), .DEPTH_LOG2(4)) answers (
        .clk       (clk),
        .rst       (rst || answer_abort),
        .in_valid  (answer_valid),
        .in_ready  (answer_ready),
        .in_data   ({answer_error, answer_data}),
        .out_valid (pair_valid),
        .out_ready (pair_pop),
        .out_data  ({pair_error, pair_data}),
        .level     ()
    );

    // Every beat queued before an abort that still waits for answers fails with the reset status.
    logic [9:0] abort_left;
    logic       got_first, first_error;
    logic [1:0][31:0] first_pair;
    logic       want_first, want_second, aborted, ready_head, head_error;

    always_comb begin
        want_first  = head.wanted[1:0] != '0;
        want_second = head.wanted[3:2] != '0;
        aborted     = abort_left != '0;
        ready_head  = !head.needs || aborted ||
                      ((got_first || !want_first) && (!want_second || pair_valid));
        head_error  = (got_first && first_error) || (want_second && (pair_error & head.wanted[3:2]) != '0);
        queue_pop   = queue_valid && ready_head && !answer_abort;
        pair_pop    = queue_valid && head.needs && !aborted && !answer_abort && pair_valid &&
                      ((want_first && !got_first) || want_second);
    end

    always_ff @(posedge clk) begin
        if (rst || answer_abort) begin
            got_first <= 1'b0;
        end else if (queue_valid && head.needs && !aborted) begin
            if (want_first && !got_first && pair_valid) got_first <= 1'b1;
            else if (queue_pop) got_first <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (want_first && !got_first && pair_valid) begin
            first_pair  <= pair_data;
            first_error <= (pair_error & head.wanted[1:0]) != '0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) abort_left <= '0;
        else if (answer_abort) abort_left <= entries + 10'(queue_push);
        else if (queue_pop && aborted) abort_left <= abort_left - 10'd1;
    end

    // out, either straight through or from the head of the queue, into registers so that the
    // on-chip dictionary's address does not wait for the queue
    logic             next_valid, answer_failed;
    beat_t            next_beat;
    logic [3:0][31:0] next_value;
    logic [3:0]       next_overflow, next_status;

    always_comb begin
        next_valid    = queued ? queue_pop : in_valid && !offchip;
        next_beat     = in_beat;
        next_value    = in_value;
        next_overflow = in_overflow;
        next_status   = in_status;
        answer_failed = 1'b0;
        if (queued) begin
            next_beat            = '0;
            next_beat.op         = head.op;
            next_beat.slots      = head.slots;
            next_beat.page_start = head.page_start;
            next_beat.complete   = head.complete;
            next_beat.last       = head.last;
            next_beat.count      = head.count;
            next_beat.status     = head.status;
            next_value           = {pair_data, first_pair};
            answer_failed        = head.needs && (aborted || head_error);
            next_overflow        = answer_failed ? 4'hF : head.fail;
            next_status          = !answer_failed ? head.fail_status : aborted ? ST_RESET : ST_PARITY;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) out_valid <= 1'b0;
        else     out_valid <= next_valid;
        if (next_valid) begin
            out_beat     <= next_beat;
            out_value    <= next_value;
            out_overflow <= next_overflow;
            out_status   <= next_status;
        end
    end

    assign idle = !queued && !index_valid && !lookup_valid && !out_valid;

    // the hold keeps room in the index queue, so its ready output goes unused
    logic unused_room;
    assign unused_room = &{1'b0, index_room, queue_level, page};

endmodule
