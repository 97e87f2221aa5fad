module sched_core
    import sambar_pkg::*;
#(
    parameter int ENGINES   = 6,
    parameter int FEED_LOG2 = 9,
    parameter bit STAGING   = 1'b1
) (
    input  logic clk,
    input  logic rst,
    input  logic card_rst,
    input  logic inf_down,
    input  logic link_down,

    input  logic [NUM_RX_VCS-1:0][4:0]  rxb_slots,
    input  logic [NUM_RX_VCS-1:0][24:0] rxb_head,
    output logic         rxb_rd_valid,
    output logic [3:0]   rxb_rd_vc,
    output logic [3:0]   rxb_rd_row,
    output logic [3:0]   rxb_skip,
    input  logic [127:0] rxb_rd_data,
    output logic         rxb_free_valid,
    output logic [3:0]   rxb_free_vc,

    output logic             scan_valid,
    input  logic             scan_ready,
    output scan_t            scan,
    output predicate_t [3:0] scan_predicate,

    output logic        reg_valid,
    input  logic        reg_ready,
    output logic [63:0] reg_data,
    output logic        reg_first,
    output logic        reg_last,

    output logic [3:0]        pg_valid,
    input  logic [3:0]        pg_ready,
    output descriptor_t [3:0] pg_desc,
    output logic [3:0][127:0] pg_data,
    output logic [3:0][4:0]   pg_bytes,
    output logic [3:0]        pg_first,
    output logic [3:0]        pg_last,
    output logic [3:0][3:0]   pg_status,

    output logic [ENGINES-1:0]              feed_valid,
    // the feed room check keeps every input fifo from filling, so its ready is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [ENGINES-1:0]              feed_ready,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [ENGINES-1:0][35:0]        feed_data,
    input  logic [ENGINES-1:0][FEED_LOG2:0] feed_level,
    input  logic [ENGINES-1:0]              result_valid,
    output logic [ENGINES-1:0]              result_ready,
    input  logic [ENGINES-1:0][39:0]        result_data,

    output logic        stage_wr_valid,
    input  logic        stage_wr_ready,
    output logic [18:0] stage_wr_addr,
    output logic [31:0] stage_wr_data,
    output logic        stage_rd_valid,
    input  logic        stage_rd_ready,
    output logic [18:0] stage_rd_addr,
    input  logic        stage_ans_valid,
    output logic        stage_ans_ready,
    input  logic [31:0] stage_ans_data,
    input  logic        stage_ans_error,
    input  logic        stage_abort
);

    localparam int COLUMNS = 4;
    localparam int VCS     = 2 * COLUMNS;
    localparam int EBITS   = $clog2(ENGINES);
    localparam int GROUPS  = 2;

    // a feed row is issued only while the input fifo level is below FEED_ROOM words
    localparam int FEED_ROOM = (1 << FEED_LOG2) - 32;

    localparam logic [3:0] KIND_ABORT = 4'd15;

    // vc pairs u < v of the read order
    localparam int ORDER_BITS = NUM_RX_VCS * (NUM_RX_VCS - 1) / 2;

    typedef enum logic [3:0] {
        VC_IDLE, VC_PEEK, VC_DESC, VC_CHECK, VC_TAG, VC_WAIT, VC_HEADER, VC_BODY, VC_NEXT, VC_FREE
    } vc_state_t;

    typedef enum logic [2:0] {
        COL_RUN, COL_FINAL, COL_MARK, COL_ABORT
    } col_state_t;

    // read port
    logic [NUM_RX_VCS-1:0]      read_request;
    logic [NUM_RX_VCS-1:0][3:0] read_row;
    logic                       grant_valid;
    logic [3:0]                 grant_vc;
    logic [NUM_RX_VCS-1:0]      grant, chosen, request_held;
    logic [NUM_RX_VCS-1:0]      ahead [NUM_RX_VCS];
    logic [ORDER_BITS-1:0]      order;
    logic [NUM_RX_VCS-1:0]      issue_hot;
    logic [NUM_RX_VCS-1:0]      squash;
    logic [NUM_RX_VCS-1:0]      landing;

    // release port
    logic [NUM_RX_VCS-1:0] free_request, free_grant, free_held, early_free, late_grant;
    logic [NUM_RX_VCS-1:0] request_done, body_start;
    logic [3:0]            landing_vc, late_vc;
    logic                  grant_last, issue_last, landing_last, grant_desc, issue_desc, landing_desc;

    // control channel
    logic control_request, control_free;
    logic [3:0] control_row;

    // scan record
    logic        scan_seen;
    logic [15:0] scan_group;
    logic [3:0]  active;

    // scan offer
    logic        control_valid, control_ready, control_lost, offer_seen, scan_lost;
    scan_t       control_scan;
    logic [3:0]  lost_push, col_keep, raise_keep;
    logic [VCS-1:0] vc_abort;
    logic [ENGINES-1:0] eng_abort;
    logic [COLUMNS-1:0] look_removed;
    logic [15:0]        mark_group [COLUMNS];

    // vc contexts, index i is vc i + 1
    vc_state_t       vc_state [VCS];
    vc_state_t       vc_after [VCS];
    logic [VCS-1:0]  vc_discard, vc_pending, vc_failed, vc_empty, vc_sent;
    logic [4:0]      vc_issue [VCS];
    logic [VCS-1:0]  issue_ending;
    logic [4:0]      vc_row_end [VCS];
    logic [4:0]      vc_row_last [VCS];
    logic [15:0]     page_tag [VCS];
    logic            tag_write;
    logic [2:0]      tag_vc;
    logic [VCS-1:0]  page_deflate, page_has_engine;
    logic [EBITS-1:0] page_engine [VCS];
    logic [24:0]     vc_head [VCS];

    // frame check, shared by all vcs
    logic [31:0]     remaining [VCS];
    logic            check_valid, check_first, check_last, check_ok, check_data_end;
    logic            result_valid_q, result_first;
    logic [2:0]      check_vc, result_vc;
    logic [VCS-1:0]  check_pick;
    logic [4:0]      check_rows;
    logic [5:0]      check_words, check_body;
    logic [6:0]      check_body_less;
    logic [31:0]     check_remaining, check_next;
    logic [15:0]     check_tag, check_frame_tag;
    logic [8:0]      check_bytes;
    logic [3:0]      check_tail;
    logic [VCS-1:0]  check_request, check_held, check_take, abort_vcs;

    // landing row
    logic [VCS-1:0]  lane_row;
    logic [5:0]      frame_end [VCS];
    logic [2:0]      landing_context;
    logic [VCS-1:0]  check_failed;
    logic [VCS-1:0]  grant_feed;
    logic [ENGINES-1:0] feed_issued;
    logic [VCS-1:0]     feed_group [GROUPS];
    logic [VCS-1:0]     serializer_taken;
    logic [GROUPS-1:0]  group_granted;
    logic            land_last;
    logic [4:0]      land_bytes;
    logic [ENGINES-1:0] feed_issue;

    // columns
    col_state_t      col_state [COLUMNS];
    logic [COLUMNS-1:0] head_valid, head_ready, head_parity, head_started, head_done;
    logic [COLUMNS-1:0] look_valid, move_step, chunk_open, group_valid, follow, col_had, keep_look;
    logic [15:0]     next_index [COLUMNS];
    logic [COLUMNS-1:0] new_chunk;
    logic [15:0]     col_group [COLUMNS];
    logic [15:0]     abort_group [COLUMNS];
    logic [15:0]     prior_group [COLUMNS];
    logic [COLUMNS-1:0] prior_valid;
    logic [15:0]     known_group [COLUMNS];
    logic [COLUMNS-1:0] known_seen;
    logic [3:0]      abort_status [COLUMNS];
    logic [127:0]    look_low [COLUMNS];
    logic [127:0]    look_high [COLUMNS];
    logic [127:0]    desc_low [COLUMNS];
    logic [127:0]    desc_high [COLUMNS];

    // engines
    logic [ENGINES-1:0] eng_busy, eng_discard, eng_term, eng_written, eng_input_done, eng_output_done;
    logic [1:0]         eng_col [ENGINES];
    logic [1:0]         eng_column [ENGINES];
    logic [ENGINES-1:0] feed_inflight, feed_room, feed_level_ok;
    logic [FEED_LOG2-4:0] level_seen [ENGINES];
    logic [GROUPS-1:0]  group_skip, group_last_row, group_load, group_pending, group_drain, group_flight, group_idle;
    logic [GROUPS-1:0]  group_beat, group_close;
    logic [2:0]         group_words [GROUPS];
    logic [4:0]         group_bytes [GROUPS];
    logic [EBITS-1:0]   group_engine [GROUPS];
    logic [EBITS-1:0]   group_target [GROUPS];
    logic [EBITS-1:0]   drain_pick [GROUPS];
    logic [31:0]        group_word [GROUPS][4];

    // per cycle events
    logic [VCS-1:0]         abort_request, enqueue, lane_accept, lane_drop, lane_empty_beat;
    logic [3:0]             abort_code [VCS];
    logic [15:0]            abort_vc_group [VCS];
    logic [VCS-1:0]         turn_abort;
    logic [15:0]            head_group [COLUMNS];
    logic [15:0]            look_group [COLUMNS];
    logic [15:0]            needed_group [COLUMNS];
    logic [15:0]            raise_group [COLUMNS];
    logic [COLUMNS-1:0]     needed_known, group_known, group_late, left_over, owes_chunk, stale;
    logic [COLUMNS-1:0]     check_pass;
    logic [COLUMNS-1:0]     peek_match;
    logic [COLUMNS-1:0]     look_load, look_move, flags_fresh;
    logic [COLUMNS-1:0]     look_is_scan, look_before_scan, look_before_offer;
    logic [COLUMNS-1:0]     look_known_scan, look_known_offer;
    logic [COLUMNS-1:0]     look_is_column, look_before_column, look_index_ok;
    logic [COLUMNS-1:0]     other_go, other_claim, other_seen, other_release;
    logic [VCS-1:0]         peek_landed;
    logic [2:0]             held_vc;
    logic [COLUMNS-1:0]     abort_start, pop, engine_beat, head_deflate, head_engine_valid;
    logic [3:0]             col_abort_code [COLUMNS];
    logic [3:0]             raise_code [COLUMNS];
    logic [COLUMNS-1:0]     abort_raise;
    logic [EBITS-1:0]       head_engine [COLUMNS];
    logic [ENGINES-1:0]     drain_select [COLUMNS];
    logic [COLUMNS-1:0]     drain_open;
    logic [39:0]            head_result [COLUMNS];
    logic [ENGINES-1:0]     result_take, result_last, feed_load, header_load, feed_empty;
    logic                   header_empty;
    logic                   assign_valid, pick_valid, picked, picked_late;
    logic [COLUMNS-1:0]     want_head, want_look, head_wanted, look_wanted;
    logic [EBITS-1:0]       want_shared, shared_wanted;
    logic [2:0]             assign_vc, pick_vc, picked_vc;
    logic [EBITS-1:0]       assign_engine, pick_engine, picked_engine;

    // lane fifos
    logic [COLUMNS-1:0]     push, push_first, push_last, push_engine;
    logic [4:0]             push_bytes [COLUMNS];
    logic [3:0]             push_status [COLUMNS];
    logic [COLUMNS-1:0]     page_full, page_stop, page_idle;
    logic [COLUMNS-1:0][4:0] page_count;

    // staging of look-ahead pages
    logic [ENGINES-1:0]       stage_permit, stage_head, stage_open, stage_drop, stage_held, staging, stage_take, answer_done;
    logic [ENGINES-1:0][1:0]  stage_column;
    logic [3:0]               answer_push, stage_fail;
    logic [31:0]              answer_data;
    logic [2:0]               answer_bytes;
    logic                     answer_last;
    logic [3:0]               answer_status;
    logic [3:0]               stage_code [4];
    logic [COLUMNS-1:0]       push_answer;

    // link recovery
    logic                   link_was_down, link_lost;
    logic [COLUMNS-1:0]     in_flight;
    logic [9:0]             loss_tick;
    logic [COLUMNS-1:0]     loss_wait, loss_due, loss_empty;
    logic [4:0]             loss_count [COLUMNS];

    // slot release, registered toward the receive buffer
    logic [NUM_RX_VCS-1:0]  release_pending, slot_seen;

    // control channel
    sched_control control (
        .clk, .rst, .card_rst,
        .slots(slot_seen[0] ? rxb_slots[0] : 5'd0),
        .head_gap(rxb_head[0][24]), .head_words(rxb_head[0][23:18]),
        .head_lost(rxb_head[0][22:18]), .head_named(rxb_head[0][23]), .head_id(rxb_head[0][15:0]),
        .skip(rxb_skip),
        .read_request(control_request), .read_row(control_row),
        .read_grant(grant[0]),
        .land(landing[0]), .land_data(rxb_rd_data),
        .free_request(control_free), .free_grant(free_grant[0]),
        .scan_valid(control_valid), .scan_ready(control_ready), .scan_lost(control_lost),
        .scan(control_scan), .scan_predicate,
        .reg_valid, .reg_ready, .reg_data, .reg_first, .reg_last
    );

    // The control channel's scan is offered a cycle after it changes, so the compares of the
    // look-ahead row group with it are registered.
    assign scan_valid    = control_valid && offer_seen;
    assign control_ready = scan_ready && offer_seen;
    assign scan          = control_scan;

    always_ff @(posedge clk) begin
        if (rst) offer_seen <= 1'b0;
        else     offer_seen <= control_valid && !control_ready;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            scan_seen  <= 1'b0;
            scan_lost  <= 1'b0;
            scan_group <= '0;
            active     <= 4'hF;
        end else if (scan_valid && scan_ready) begin
            scan_seen  <= 1'b1;
            scan_lost  <= control_lost;
            scan_group <= scan.row_group;
            active     <= scan.active_mask;
        end
    end

    // read arbitration, round robin over vc 0 to 8. The arbiter grants the requests of the
    // previous cycle alone, so the request logic stays out of its path. A grant that ends a vc's
    // run of reads withdraws the request at once, and an abort withdraws its column's requests.
    always_ff @(posedge clk) begin
        if (rst) request_held <= '0;
        else     request_held <= (read_request | body_start) & ~request_done;
    end

    // the vcs above the last grant come first, lowest first, then the rest from vc 0. The
    // order is kept as a registered table of which vc goes before which, to keep the grant two
    // levels deep. Only the pairs below the diagonal are stored, since vc u goes before vc v
    // exactly when v does not go before u.
    always_comb begin
        for (int v = 0; v < NUM_RX_VCS; v++) begin
            for (int u = 0; u < NUM_RX_VCS; u++) begin
                if (u < v)      ahead[v][u] = order[v * (v - 1) / 2 + u];
                else if (u > v) ahead[v][u] = !order[u * (u - 1) / 2 + v];
                else            ahead[v][u] = 1'b0;
            end
        end
    end

    always_comb begin
        grant_vc   = '0;
        rxb_rd_row = '0;
        for (int v = 0; v < NUM_RX_VCS; v++) begin
            chosen[v] = request_held[v] && (request_held & ahead[v]) == '0;
            if (chosen[v]) begin
                grant_vc   = grant_vc | 4'(v);
                rxb_rd_row = rxb_rd_row | read_row[v];
            end
        end
        grant       = chosen;
        grant_valid = request_held != '0;
    end

    assign rxb_rd_valid = grant_valid;
    assign rxb_rd_vc    = grant_vc;

    always_ff @(posedge clk) begin
        if (rst) begin
            order <= '1;
        end else if (grant_valid) begin
            logic [NUM_RX_VCS-1:0] above;
            for (int u = 0; u < NUM_RX_VCS; u++) above[u] = (chosen & ((NUM_RX_VCS'(1) << u) - NUM_RX_VCS'(1))) != '0;
            for (int v = 1; v < NUM_RX_VCS; v++)
                for (int u = 0; u < v; u++)
                    order[v * (v - 1) / 2 + u] <= above[u] || !above[v];
        end
    end

    // the row arrives two cycles after its read, and what it is for is known a cycle ahead
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_hot    <= '0;
            landing      <= '0;
            issue_last   <= 1'b0;
            landing_last <= 1'b0;
            issue_desc   <= 1'b0;
            landing_desc <= 1'b0;
            lane_row     <= '0;
        end else begin
            issue_hot    <= grant & ~squash;
            landing      <= issue_hot & ~squash;
            issue_last   <= grant_last && (grant & squash) == '0;
            landing_last <= issue_last && (issue_hot & squash) == '0;
            issue_desc   <= grant_desc && (grant & squash) == '0;
            landing_desc <= issue_desc && (issue_hot & squash) == '0;
            for (int i = 0; i < VCS; i++)
                lane_row[i] <= issue_hot[i + 1] && !squash[i + 1] && vc_state[i] == VC_BODY && !page_deflate[i];
        end
    end

    // vc of the landing row
    always_ff @(posedge clk) begin
        logic [2:0] landed;
        landed = '0;
        for (int i = 0; i < VCS; i++) if (issue_hot[i + 1]) landed = landed | 3'(i);
        landing_context <= landed;
    end

    always_comb begin
        grant_last = 1'b0;
        grant_desc = 1'b0;
        for (int i = 0; i < VCS; i++) begin
            issue_ending[i] = vc_issue[i] == vc_row_last[i];
            if (grant[i + 1] && vc_state[i] == VC_BODY && issue_ending[i]) grant_last = 1'b1;
            if (grant[i + 1] && vc_state[i] == VC_DESC && vc_issue[i] == 5'd1) grant_desc = 1'b1;
        end
    end

    // slot release. The last row of a frame releases its slot as it lands. Other releases are
    // held a cycle and go lowest vc first, except in a cycle where a last row lands, so the two
    // never meet.
    always_ff @(posedge clk) begin
        if (rst) free_held <= '0;
        else     free_held <= free_request & ~late_grant;
    end

    always_comb begin
        logic [NUM_RX_VCS-1:0] lowest;
        for (int v = 0; v < NUM_RX_VCS; v++)
            lowest[v] = free_held[v] && (free_held & ((NUM_RX_VCS'(1) << v) - NUM_RX_VCS'(1))) == '0;
        late_grant  = landing_last ? '0 : lowest;
        free_grant  = early_free | late_grant;
        landing_vc  = '0;
        late_vc     = '0;
        for (int v = 0; v < NUM_RX_VCS; v++) begin
            if (landing[v]) landing_vc = landing_vc | 4'(v);
            if (lowest[v])  late_vc    = late_vc | 4'(v);
        end
    end

    // The release reaches the receive buffer a cycle after its grant, so the head of the vc it
    // releases is stale until then, and the vc is shown empty from the held request on. A vc that
    // an abort resets while its release waits would otherwise read the frame being released.
    always_ff @(posedge clk) begin
        if (rst) rxb_free_valid <= 1'b0;
        else     rxb_free_valid <= early_free != '0 || late_grant != '0;
        rxb_free_vc <= landing_last ? landing_vc : late_vc;
    end

    always_comb begin
        for (int v = 0; v < NUM_RX_VCS; v++) begin
            release_pending[v] = rxb_free_valid && rxb_free_vc == 4'(v);
            slot_seen[v]       = rxb_slots[v] != 5'd0 && !release_pending[v] && !free_held[v];
        end
    end

    // column view
    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            logic [2:0] h;
            h = 3'(2 * c) + {2'b00, head_parity[c]};
            head_deflate[c]      = page_deflate[h];
            head_engine_valid[c] = page_has_engine[h];
            head_engine[c]       = page_engine[h];
            pop[c]               = col_state[c] == COL_RUN && head_done[c] && page_idle[c];
        end
    end

    // Row groups of the column. The head page's descriptor is in the lane registers once the
    // head is ready and in the look-ahead registers before, which then hold no other page.
    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            look_group[c]  = look_high[c][111:96];
            head_group[c]  = head_ready[c] ? desc_high[c][111:96] : look_high[c][111:96];
        end
    end

    // The chunk a column needs next belongs to its open chunk's row group, or, between chunks, to
    // the scan taken last if the column has not had that scan's chunk yet.
    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            owes_chunk[c]   = scan_seen && active[c] && !col_had[c];
            needed_group[c] = !new_chunk[c] ? col_group[c] : scan_group;
            needed_known[c] = !new_chunk[c] || owes_chunk[c];
        end
    end

    // A descriptor that opens a chunk names a row group. It is known when its scan command has
    // been taken or is offered, and left over when its id precedes the id of one of those,
    // because ids of successive scan commands increase modulo 65,536.
    function automatic logic precedes(logic [15:0] early, logic [15:0] late);
        logic [15:0] distance;
        distance = late - early;
        return distance != 16'd0 && !distance[15];
    endfunction

    // The compares of the look-ahead row group are registered and describe the previous cycle.
    // A check acts on them only if none of their operands changed in that cycle, and otherwise
    // waits a cycle. The control channel's row group is never loaded while it is offered.
    always_ff @(posedge clk) begin
        for (int c = 0; c < COLUMNS; c++) begin
            look_is_scan[c]       <= look_group[c] == scan_group;
            look_before_scan[c]   <= precedes(look_group[c], scan_group);
            look_known_scan[c]    <= look_group[c] == scan_group && !scan_lost;
            look_known_offer[c]   <= look_group[c] == control_scan.row_group && !control_lost;
            look_before_offer[c]  <= precedes(look_group[c], control_scan.row_group);
            look_is_column[c]     <= look_group[c] == col_group[c];
            look_before_column[c] <= precedes(look_group[c], col_group[c]);
            look_index_ok[c]      <= look_low[c][63:48] == next_index[c];
            flags_fresh[c]        <= !rst && !look_load[c] && !look_move[c] && !(scan_valid && scan_ready)
                                     && !enqueue[2 * c] && !enqueue[2 * c + 1]
                                     && !abort_start[c] && col_state[c] == COL_RUN;
        end
    end

    // A scan of a lost row group is not a known one, so its row group's pages are drained. So is
    // a page of a row group before the scans, left over from an abort or a lost scan command.
    // An offer counts only from its second cycle, once its registered compares describe it,
    // because the first lost scan replaces the scan command read in the cycle it is offered,
    // and lost scans found at a later slot replace whatever row 0 the control channel read last.
    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            group_known[c] = (scan_seen && look_known_scan[c]) || (control_valid && offer_seen && look_known_offer[c]);
            group_late[c]  = (scan_seen && look_before_scan[c]) || (control_valid && offer_seen && look_before_offer[c]);
            stale[c]       = look_before_column[c];
            left_over[c]   = group_late[c] && !group_known[c];
        end
    end

    // The level is in blocks of 16 words and may read one block high. It is registered twice on
    // its way from the fifo, and is three cycles old when a row is granted on it. Up to ten words
    // of earlier rows and the new row are written after it, so a margin of two blocks keeps the
    // fifo below the block count at which it refuses a write.
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENGINES; e++) begin
            level_seen[e]    <= (FEED_LOG2 - 3)'(feed_level[e] >> 4);
            feed_level_ok[e] <= level_seen[e] < (FEED_LOG2 - 3)'(FEED_ROOM >> 4);
        end
    end

    // feed room for one more row
    always_comb begin
        for (int e = 0; e < ENGINES; e++)
            feed_room[e] = !group_flight[e % GROUPS] && !group_pending[e % GROUPS] && feed_level_ok[e];
    end

    // head of each vc context's partition
    always_comb begin
        for (int i = 0; i < VCS; i++) vc_head[i] = rxb_head[i + 1];
    end

    // row of each vc's next read
    always_comb begin
        read_row[0] = control_row;
        for (int i = 0; i < VCS; i++)
            read_row[i + 1] = vc_state[i] == VC_PEEK || vc_state[i] == VC_HEADER ? 4'd1
                              : vc_state[i] == VC_IDLE ? 4'd0 : vc_issue[i][3:0];
    end

    // The other vc of a column between chunks, the one of page 1, gets no turn, so a descriptor
    // at its head is read to drain a left-over page while the column owes no chunk and the check is
    // free. The vc of page 0 waits for its turn meanwhile, and a read it has started goes first.
    always_comb begin
        for (int c = 0; c < COLUMNS; c++)
            other_claim[c] = vc_state[2 * c + 1] == VC_DESC || vc_state[2 * c + 1] == VC_CHECK
                             || (vc_state[2 * c + 1] == VC_IDLE && !vc_discard[2 * c + 1]
                                 && (request_held[2 * c + 2] || issue_hot[2 * c + 2]));
    end

    // vc contexts
    always_comb begin
        read_request    = '0;
        free_request    = '0;
        early_free      = '0;
        request_done    = '0;
        body_start      = '0;
        abort_request   = '0;
        enqueue         = '0;
        check_request   = '0;
        lane_empty_beat = '0;
        read_request[0] = control_request;
        free_request[0] = control_free;
        request_done[0] = grant[0];

        check_pass      = '0;
        turn_abort      = '0;
        other_go        = '0;
        other_release   = '0;
        loss_empty      = '0;

        for (int i = 0; i < VCS; i++) begin
            logic [1:0] c;
            logic parity, have, gap, first, turn, to_lane, more, failed, own;
            logic [EBITS-1:0] e;

            c      = 2'(i / 2);
            parity = 1'(i % 2);
            have   = slot_seen[i + 1];
            gap    = vc_head[i][24];
            first  = vc_head[i][17];
            e      = page_engine[i];
            to_lane = !page_deflate[i];
            more    = vc_issue[i] < vc_row_end[i];
            failed  = check_failed[i] || vc_failed[i];
            own     = head_valid[c] && head_parity[c] == parity;
            abort_code[i]     = ST_DESCRIPTOR;
            abort_vc_group[i] = own ? head_group[c] : look_group[c];

            // a new chunk starting on the head page's own vc waits for that page to leave
            turn = col_state[c] == COL_RUN && next_index[c][0] == parity && !look_valid[c]
                   && !(head_valid[c] && (!head_ready[c] || head_parity[c] == parity))
                   && !(!parity && other_claim[c]);

            if (parity)
                other_go[c] = col_state[c] == COL_RUN && new_chunk[c] && !owes_chunk[c] && !look_valid[c]
                              && !head_valid[c] && !other_seen[c] && !vc_discard[i]
                              && vc_state[2 * c] == VC_IDLE && !read_request[2 * c + 1] && !request_held[2 * c + 1]
                              && !issue_hot[2 * c + 1];

            case (vc_state[i])
                // a gap or a stray frame is acted on at the vc's turn, when the lost page's row
                // group is known
                VC_IDLE: begin
                    if (have && vc_discard[i]) begin
                        if (gap || !first) free_request[i + 1] = 1'b1;
                    end else if (have && turn) begin
                        if (gap || !first) begin
                            turn_abort[i]    = needed_known[c];
                            abort_code[i]    = gap ? ST_SEQ_GAP : ST_DESCRIPTOR;
                        end else begin
                            read_request[i + 1] = 1'b1;
                        end
                    end else if (have && parity && other_go[c] && first && !gap) begin
                        read_request[i + 1] = 1'b1;
                    end

                    // The descriptor needed may have been lost while the vc drained, or may not
                    // have been sent yet, so a pending loss waits for its bound. The vc must stay
                    // empty, counting a slot still being released, because the frame behind a
                    // marker clears the pending loss once it reaches the head.
                    if (vc_pending[i] && turn && rxb_slots[i + 1] == 5'd0) begin
                        loss_empty[c] = needed_known[c];
                        if (loss_due[c]) begin
                            turn_abort[i]    = needed_known[c];
                            abort_code[i]    = ST_SEQ_GAP;
                        end
                    end
                    abort_vc_group[i] = needed_group[c];
                end

                VC_PEEK: read_request[i + 1] = !vc_sent[i];

                VC_DESC: read_request[i + 1] = vc_issue[i] < 5'd2;

                // a page of the open chunk, or one that opens a chunk of a known row group; a
                // row group not yet known waits for its scan command
                VC_CHECK: if (flags_fresh[c]) begin
                    abort_code[i] = ST_MISSING;
                    if (!new_chunk[c]) begin
                        abort_vc_group[i] = col_group[c];
                        check_pass[c]     = look_index_ok[c] && look_is_column[c];
                        abort_request[i]  = !check_pass[c] && !stale[c];
                    end else if (parity) begin
                        // the other vc between chunks only drains a left-over page, and gives the
                        // check back otherwise
                        other_release[c] = !left_over[c] && (owes_chunk[c] || group_known[c]);
                    end else if (owes_chunk[c] && !scan_lost && !look_is_scan[c] && !look_before_scan[c]) begin
                        // the chunk of the scan in progress is missing on this column
                        abort_request[i]  = 1'b1;
                        abort_vc_group[i] = scan_group;
                    end else if (group_known[c]) begin
                        check_pass[c]    = look_index_ok[c];
                        abort_request[i] = !look_index_ok[c];
                    end
                end

                // the check of the first frame, its tag and length
                VC_TAG: begin
                    if (failed) abort_request[i] = 1'b1;
                    else enqueue[i] = 1'b1;
                end

                VC_HEADER: read_request[i + 1] = !vc_sent[i] && feed_room[e];

                // a failed frame stops its vc until the abort, which waits while a page of an
                // earlier row group is at the head
                VC_BODY: begin
                    read_request[i + 1] = more && !failed && (to_lane ? !page_stop[c] : feed_room[e]);
                    if (vc_empty[i] && to_lane) lane_empty_beat[i] = !page_full[c];
                    if (!vc_empty[i] && !more && !failed && !issue_hot[i + 1] && !landing[i + 1])
                        free_request[i + 1] = 1'b1;
                    if (!vc_empty[i] && landing[i + 1] && landing_last && (lane_accept[i] || !to_lane) && !failed)
                        early_free[i + 1] = 1'b1;
                    if (failed) abort_request[i] = 1'b1;
                end

                VC_NEXT: if (have) begin
                    if (gap) begin
                        abort_request[i] = 1'b1;
                        abort_code[i]    = ST_SEQ_GAP;
                    end else if (first) begin
                        abort_request[i] = 1'b1;
                    end else begin
                        check_request[i] = 1'b1;
                    end
                end

                VC_FREE: free_request[i + 1] = 1'b1;

                default: ;
            endcase

            // a grant withdraws the request unless a lane page reads on at once, and the body of
            // a later frame requests as the frame check passes it. A vc leaves its idle state a
            // cycle after the grant of descriptor row 0, and the request it raises meanwhile is
            // granted for row 1.
            request_done[i + 1] = vc_abort[i] || (issue_hot[i + 1] && !to_lane && vc_state[i] == VC_BODY)
                                  || serializer_taken[i]
                                  || (grant[i + 1] && !(vc_state[i] == VC_BODY && to_lane
                                                        && more && !issue_ending[i]));
            body_start[i + 1]   = vc_state[i] == VC_NEXT && check_take[i] && to_lane
                                  && vc_head[i][23:18] != 6'd0 && !page_stop[c];
        end

        // An abort carries the row group of the page that raised it. One raised for a later row
        // group than the head page's waits until that page has left, so the head page ends
        // whole. Only a last page of its chunk can be followed by a later row group's page, and
        // only on the other vc. Aborts of the whole column go to its oldest page. A scan of a lost
        // row group is aborted by every column as soon as it is taken, ahead of any check.
        for (int c = 0; c < COLUMNS; c++) begin
            abort_raise[c] = 1'b0;
            raise_keep[c]  = 1'b0;
            raise_code[c]  = ST_DESCRIPTOR;
            raise_group[c] = head_valid[c] ? head_group[c] : col_group[c];
            if (col_state[c] == COL_RUN) begin
                for (int k = 1; k >= 0; k--) begin
                    if ((abort_request[2 * c + k] || turn_abort[2 * c + k])
                        && !(head_valid[c] && head_ready[c] && head_parity[c] != 1'(k) && desc_low[c][10])) begin
                        abort_raise[c] = 1'b1;
                        raise_code[c]  = abort_code[2 * c + k];
                        raise_group[c] = abort_vc_group[2 * c + k];
                        raise_keep[c]  = head_valid[c] && head_ready[c] && head_parity[c] == 1'(k) && desc_low[c][10]
                                         && look_valid[c];
                    end
                end
                if (lost_push[c]) begin
                    abort_raise[c] = 1'b1;
                    raise_keep[c]  = 1'b0;
                    raise_code[c]  = ST_SEQ_GAP;
                    raise_group[c] = scan_group;
                end
                if (stage_fail[c] || (link_lost && in_flight[c])
                    || (inf_down && (page_has_engine[2 * c] || page_has_engine[2 * c + 1]))) begin
                    abort_raise[c] = 1'b1;
                    raise_keep[c]  = 1'b0;
                    raise_group[c] = head_valid[c] ? head_group[c] : col_group[c];
                end
                if (stage_fail[c]) raise_code[c] = stage_code[c];
                if (link_lost && in_flight[c]) raise_code[c] = ST_LINK_DOWN;
                if (inf_down && (page_has_engine[2 * c] || page_has_engine[2 * c + 1])) raise_code[c] = ST_RESET;
            end
        end

        for (int i = 0; i < VCS; i++) begin
            if (vc_abort[i]) begin
                enqueue[i]         = 1'b0;
                lane_empty_beat[i] = 1'b0;
            end
        end
    end

    // engine c is granted only to column c
    always_comb begin
        for (int e = 0; e < ENGINES; e++) eng_column[e] = e < COLUMNS ? 2'(e) : eng_col[e];
    end

    // An abort raised by the head page's own vc on the last page of its chunk leaves the
    // look-ahead page of the next row group, its vc and its engine running. Any other abort
    // removes the look-ahead page.
    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            look_removed[c] = look_valid[c] && look_group[c] != abort_group[c] && !col_keep[c];
            mark_group[c]   = follow[c] ? prior_group[c] : abort_group[c];
        end
        for (int i = 0; i < VCS; i++)
            vc_abort[i] = abort_start[i / 2] && !(col_keep[i / 2] && head_parity[i / 2] != 1'(i % 2));
    end

    // The engines that an abort drops are registered as it is raised, which keeps the select of
    // their columns off the staging unit's ports. The engine's column and the look-ahead page's
    // engine are taken as they will be when the abort starts. Such an abort is raised while the
    // head page stays, so only an engine grant, a pop and an engine reset can change the latter.
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENGINES; e++) begin
            logic [1:0] column;
            column = e < COLUMNS ? 2'(e) : assign_valid && assign_engine == EBITS'(e) ? 2'(assign_vc / 2) : eng_col[e];
            eng_abort[e] <= 1'b0;
            for (int c = 0; c < COLUMNS; c++) begin
                logic [2:0] l;
                logic kept;
                l    = 3'(2 * c) + {2'b00, !head_parity[c]};
                kept = raise_keep[c] && !pop[c] && !inf_down
                       && ((page_has_engine[l] && page_engine[l] == EBITS'(e))
                           || (assign_valid && assign_vc == l && assign_engine == EBITS'(e)));
                if (!rst && column == 2'(c) && abort_raise[c] && !abort_start[c] && !kept) eng_abort[e] <= 1'b1;
            end
        end
    end

    // A column whose chunk is open or whose vcs are inside a page when the link goes down fails.
    // A descriptor that waits to open a chunk is not a page yet, and is checked again.
    always_ff @(posedge clk) begin
        if (rst) link_was_down <= 1'b0;
        else     link_was_down <= link_down;
    end

    assign link_lost = link_down && !link_was_down;

    always_comb begin
        for (int c = 0; c < COLUMNS; c++)
            in_flight[c] = chunk_open[c] || !(vc_state[2 * c] == VC_IDLE || (vc_state[2 * c] == VC_CHECK && new_chunk[c]))
                           || !(vc_state[2 * c + 1] == VC_IDLE || (vc_state[2 * c + 1] == VC_CHECK && new_chunk[c]));
    end

    // A pending loss fails the row group that needs the vc's next descriptor once the vc has been
    // empty at its turn for 15 to 16 steps of 1,024 cycles with the link up, so that frames sent
    // after the loss can arrive first.
    always_ff @(posedge clk) begin
        if (rst) loss_tick <= '0;
        else     loss_tick <= loss_tick + 10'd1;
        for (int c = 0; c < COLUMNS; c++) begin
            loss_wait[c] <= !rst && !link_down && loss_empty[c];
            if (!loss_wait[c])
                loss_count[c] <= '0;
            else if (loss_tick == '1 && !loss_due[c])
                loss_count[c] <= loss_count[c] + 5'd1;
        end
    end

    always_comb begin
        for (int c = 0; c < COLUMNS; c++) loss_due[c] = loss_count[c][4];
    end

    // a descriptor that the other vc gave back is read again only once its head or the scans move
    always_ff @(posedge clk) begin
        for (int c = 0; c < COLUMNS; c++) begin
            if (rst || abort_start[c] || (scan_valid && scan_ready) || free_grant[2 * c + 2])
                other_seen[c] <= 1'b0;
            else if (other_release[c])
                other_seen[c] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < COLUMNS; c++)
            peek_match[c] <= rxb_rd_data[111:96] == abort_group[c] || (prior_valid[c] && rxb_rd_data[111:96] == prior_group[c])
                             || (known_seen[c] && rxb_rd_data[111:96] == known_group[c]);
        for (int i = 0; i < VCS; i++) peek_landed[i] <= landing[i + 1] && vc_state[i] == VC_PEEK && vc_sent[i];
    end

    // an abort starts a cycle after it is raised, and the raising vc holds its state meanwhile
    always_ff @(posedge clk) begin
        if (rst) begin
            abort_start <= '0;
        end else begin
            for (int c = 0; c < COLUMNS; c++) begin
                abort_start[c]    <= abort_raise[c] && !abort_start[c];
                col_abort_code[c] <= raise_code[c];
                col_keep[c]       <= raise_keep[c];
            end
        end
        for (int c = 0; c < COLUMNS; c++) begin
            if (abort_start[c]) begin
                prior_group[c] <= look_removed[c] ? abort_group[c] : known_group[c];
                known_group[c] <= look_removed[c] ? look_group[c] : abort_group[c];
            end
            if (abort_raise[c] && !abort_start[c]) abort_group[c] <= raise_group[c];
            if (abort_start[c] && look_removed[c]) abort_group[c] <= look_group[c];
        end
    end

    // A drain releases the frames of the column's abort and of its last two aborted row groups,
    // which one vc can still hold when the other vc's loss aborts the next row group. The two are
    // written as the abort starts, from its registered row group, to keep the raise off their
    // enables. Nothing acts on them in that cycle, because the check waits a cycle after an abort
    // and every vc that could peek is reset by it.
    always_ff @(posedge clk) begin
        for (int c = 0; c < COLUMNS; c++) begin
            if (rst) begin
                known_seen[c]  <= 1'b0;
                prior_valid[c] <= 1'b0;
            end else begin
                if (abort_start[c]) begin
                    known_seen[c]  <= 1'b1;
                    prior_valid[c] <= known_seen[c] || look_removed[c];
                end
            end
        end
    end

    // frame check: the first frame of a page at its descriptor landing, later frames a cycle
    // after their header is found good, lowest vc first. The lowest held vc is picked a cycle
    // ahead, so the row count of its header is a short path from a register.
    always_ff @(posedge clk) begin
        logic [VCS-1:0] held;
        held = check_request & ~check_take & ~abort_vcs;
        for (int i = 0; i < VCS; i++)
            check_held[i] <= !rst && held[i] && (held & ((VCS'(1) << i) - VCS'(1))) == '0;
    end

    always_comb begin
        logic [5:0] words;
        check_first = landing_desc;
        check_pick  = check_first ? landing[VCS:1] : check_held;
        check_vc    = '0;
        held_vc     = '0;
        words       = '0;
        for (int i = 0; i < VCS; i++) begin
            abort_vcs[i] = vc_abort[i];
            if (check_pick[i]) begin
                check_vc = check_vc | 3'(i);
                words    = words | vc_head[i][23:18];
            end
            if (check_held[i]) held_vc = held_vc | 3'(i);
        end
        check_take  = check_first ? '0 : check_held;
        check_valid = check_first || check_held != '0;

        // rows of the frame, descriptor rows included for a first frame
        check_rows = check_first ? 5'd2 + 5'((words - 6'd3) >> 1) : 5'((words + 6'd1) >> 1);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid_q <= 1'b0;
        end else begin
            result_valid_q <= check_valid;
        end
        result_vc       <= check_vc;
        result_first    <= check_first;
        check_words     <= vc_head[check_vc][23:18];
        check_last      <= vc_head[check_vc][16];
        check_remaining <= check_first ? rxb_rd_data[31:0] : remaining[held_vc];
        check_tag       <= page_tag[check_vc];
        check_frame_tag <= vc_head[check_vc][15:0];
    end

    // the page tag comes from descriptor row 0 as it lands, and every frame header of the page
    // is checked against it with the frame length
    always_comb begin
        tag_write = 1'b0;
        tag_vc    = '0;
        for (int i = 0; i < VCS; i++) begin
            if (landing[i + 1] && vc_state[i] == VC_DESC && !vc_sent[i]) begin
                tag_write = 1'b1;
                tag_vc    = tag_vc | 3'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tag_write) page_tag[tag_vc] <= rxb_rd_data[47:32];
    end

    // the body words of the frame are compared with the bytes left, in whole words, so a last
    // frame must end within its final word and any other frame must be full.
    always_comb begin
        logic high_zero;
        high_zero       = check_remaining[31:9] == '0;
        check_body      = result_first ? check_words - 6'd4 : check_words;
        check_body_less = result_first ? 7'(check_words) - 7'd5 : 7'(check_words) - 7'd1;
        check_bytes     = {check_body, 3'b000};
        if (check_last)
            check_ok = high_zero && (check_remaining[8:3] == check_body && check_remaining[2:0] == 3'd0
                                     || {1'b0, check_remaining[8:3]} == check_body_less && check_remaining[2:0] != 3'd0);
        else
            check_ok = !high_zero || check_body <= check_remaining[8:3];
        if (result_first && check_words < 6'd4) check_ok = 1'b0;
        if (check_frame_tag != check_tag) check_ok = 1'b0;
        check_next     = check_remaining - 32'(check_bytes);
        check_data_end = check_last || (high_zero && check_remaining[8:3] == check_body && check_remaining[2:0] == 3'd0);
        check_tail     = check_last ? check_remaining[3:0] : check_bytes[3:0];
    end

    // a frame's row count is set as its check starts, because a later frame starts its body
    // reads at once
    always_ff @(posedge clk) begin
        for (int i = 0; i < VCS; i++) begin
            if (rst) begin
                vc_row_end[i]  <= '0;
                vc_row_last[i] <= '1;
            end else if (check_pick[i]) begin
                vc_row_end[i]  <= check_rows;
                vc_row_last[i] <= check_rows - 5'd1;
            end
        end
    end

    // a failed check aborts the chunk from the state its vc has reached two cycles after the
    // check, which is the tag state for a first frame and the body state for a later one
    always_ff @(posedge clk) begin
        if (result_valid_q) begin
            remaining[result_vc] <= check_next;
            frame_end[result_vc] <= {check_data_end, check_tail == 4'd0 ? 5'd16 : {1'b0, check_tail}};
        end
        for (int i = 0; i < VCS; i++)
            check_failed[i] <= !rst && result_valid_q && !check_ok && result_vc == 3'(i);
    end

    // a read for an engine feed marks the feed busy a cycle later, and the vc holds its request
    // back meanwhile. Only an abort squashes a feed read. The grant is one-hot, so the engine of
    // the granted vc is selected once and decoded.
    always_comb begin
        logic [EBITS-1:0] engine;
        logic             feed;
        engine = '0;
        feed   = 1'b0;
        for (int i = 0; i < VCS; i++) begin
            grant_feed[i] = page_has_engine[i] && (vc_state[i] == VC_HEADER || vc_state[i] == VC_BODY);
            if (grant[i + 1]) engine = engine | page_engine[i];
            if (grant[i + 1] && !vc_abort[i] && grant_feed[i]) feed = 1'b1;
        end
        for (int e = 0; e < ENGINES; e++) feed_issue[e] = feed && engine == EBITS'(e);
    end

    always_ff @(posedge clk) begin
        if (rst) feed_issued <= '0;
        else     feed_issued <= feed_issue;
    end

    // a feed read withdraws the requests of every vc that feeds the same serializer, since one
    // row at a time can be in flight to it
    always_ff @(posedge clk) begin
        for (int g = 0; g < GROUPS; g++)
            for (int i = 0; i < VCS; i++)
                feed_group[g][i] <= page_has_engine[i] && int'(page_engine[i]) % GROUPS == g;
    end

    always_comb begin
        for (int g = 0; g < GROUPS; g++) group_granted[g] = (grant[VCS:1] & feed_group[g]) != '0;
        serializer_taken = '0;
        for (int g = 0; g < GROUPS; g++) serializer_taken = serializer_taken | (group_granted[g] ? feed_group[g] : '0);
    end

    // feed rows are known a cycle ahead of their landing, which keeps the feed load enables short.
    // Only an abort squashes a feed row, and a row that lands in the cycle an abort starts still
    // loads, for the drain that follows to discard.
    always_ff @(posedge clk) begin
        logic [EBITS-1:0] engine;
        logic             body, header, empty;
        engine = '0;
        body   = 1'b0;
        header = 1'b0;
        empty  = 1'b0;
        for (int i = 0; i < VCS; i++) begin
            if (issue_hot[i + 1]) begin
                engine = engine | page_engine[i];
                empty  = empty | vc_empty[i];
            end
            if (issue_hot[i + 1] && !vc_abort[i] && page_has_engine[i]) begin
                if (vc_state[i] == VC_BODY)   body   = 1'b1;
                if (vc_state[i] == VC_HEADER) header = 1'b1;
            end
        end
        header_empty <= empty;
        for (int e = 0; e < ENGINES; e++) begin
            feed_load[e]   <= !rst && body && engine == EBITS'(e);
            header_load[e] <= !rst && header && engine == EBITS'(e);
        end
    end

    // the landing row, for the lane or the feed of its vc. A frame that passed its check has
    // every row full but its last.
    always_comb begin
        land_bytes  = landing_last ? frame_end[landing_context][4:0] : 5'd16;
        land_last   = landing_last && frame_end[landing_context][5];
        lane_accept = '0;
        lane_drop   = '0;
        for (int i = 0; i < VCS; i++) begin
            if (lane_row[i] && !vc_abort[i]) begin
                if (!page_full[i / 2] && !head_done[i / 2]) lane_accept[i] = 1'b1;
                else lane_drop[i] = 1'b1;
            end
        end

        squash = '0;
        for (int i = 0; i < VCS; i++) begin
            if (vc_abort[i] || lane_drop[i]) squash[i + 1] = 1'b1;
        end
    end

    // engine grant: a look-ahead page takes an engine only while free engines
    // outnumber the active columns whose head page holds none. Engine c is the home of column c
    // and the engines above the columns are shared. A page takes its home engine when it is free,
    // else a shared one. Column c uses no other engine, so a head page without an engine always
    // finds its home free and the output select is three wide.
    always_comb begin
        logic [2:0] free_count, need;
        logic [COLUMNS-1:0] head_wants, look_wants, column_free;
        logic [EBITS-1:0] shared_engine;
        logic shared_free;
        free_count  = '0;
        need        = '0;
        shared_free   = 1'b0;
        shared_engine = '0;
        for (int e = ENGINES - 1; e >= 0; e--) begin
            if (!eng_busy[e]) free_count = free_count + 3'd1;
            if (!eng_busy[e] && e >= COLUMNS) begin
                shared_free   = 1'b1;
                shared_engine = EBITS'(e);
            end
        end
        for (int c = 0; c < COLUMNS; c++) begin
            logic [2:0] h, l;
            h = 3'(2 * c) + {2'b00, head_parity[c]};
            l = 3'(2 * c) + {2'b00, !head_parity[c]};
            column_free[c] = !eng_busy[c] || shared_free;
            if (active[c] && !(head_valid[c] && head_deflate[c] && head_engine_valid[c] && !head_done[c]))
                need = need + 3'd1;
            head_wants[c] = col_state[c] == COL_RUN && head_valid[c] && vc_state[h] == VC_WAIT
                            && page_deflate[h] && !page_has_engine[h] && column_free[c];
            look_wants[c] = col_state[c] == COL_RUN && look_valid[c] && vc_state[l] == VC_WAIT
                            && page_deflate[l] && !page_has_engine[l] && column_free[c];
        end
        if (free_count <= need) look_wants = '0;
        want_head   = head_wants;
        want_look   = look_wants;
        want_shared = shared_engine;
    end

    // the pick works on the wants of the previous cycle, and a grant takes effect a cycle after
    // its pick, so picks are three cycles apart. A grant is dropped if its page has moved on or
    // any column starts an abort meanwhile.
    always_ff @(posedge clk) begin
        if (rst) begin
            head_wanted <= '0;
            look_wanted <= '0;
        end else begin
            head_wanted <= want_head;
            look_wanted <= want_look;
        end
        shared_wanted <= want_shared;
    end

    always_comb begin
        logic [1:0] column;
        column = '0;
        pick_vc = '0;
        for (int c = COLUMNS - 1; c >= 0; c--) begin
            if (look_wanted[c]) begin
                column  = 2'(c);
                pick_vc = 3'(2 * c) + {2'b00, !head_parity[c]};
            end
        end
        for (int c = COLUMNS - 1; c >= 0; c--) begin
            if (head_wanted[c]) begin
                column  = 2'(c);
                pick_vc = 3'(2 * c) + {2'b00, head_parity[c]};
            end
        end
        pick_engine = !eng_busy[EBITS'(column)] ? EBITS'(column) : shared_wanted;
        pick_valid  = !inf_down && (head_wanted != '0 || look_wanted != '0);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            picked      <= 1'b0;
            picked_late <= 1'b0;
        end else begin
            picked      <= pick_valid && !picked && !picked_late;
            picked_late <= picked;
        end
        picked_vc     <= pick_vc;
        picked_engine <= pick_engine;
    end

    always_comb begin
        assign_vc     = picked_vc;
        assign_engine = picked_engine;
        assign_valid  = picked && !inf_down && abort_start == '0 && vc_state[picked_vc] == VC_WAIT
                        && page_deflate[picked_vc] && !page_has_engine[picked_vc];
    end

    // engine output to its head column. The engine select is a cycle late, which is safe because
    // a new head page is not ready for at least two cycles after the pop.
    always_ff @(posedge clk) begin
        for (int c = 0; c < COLUMNS; c++) begin
            drain_select[c] <= '0;
            if (head_valid[c] && head_deflate[c] && head_engine_valid[c]) drain_select[c][head_engine[c]] <= 1'b1;
        end
    end

    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            drain_open[c]  = col_state[c] == COL_RUN && !abort_start[c] && head_valid[c] && head_ready[c] && !head_done[c]
                             && !page_full[c];
            head_result[c] = '0;
            engine_beat[c] = 1'b0;
            for (int e = 0; e < ENGINES; e++) begin
                if ((e == c || e >= COLUMNS) && drain_select[c][e]) begin
                    head_result[c] = head_result[c] | result_data[e];
                    if (result_valid[e] && !eng_discard[e] && !staging[e]) engine_beat[c] = drain_open[c] && !answer_push[c];
                end
            end
        end
        for (int e = 0; e < ENGINES; e++) begin
            logic wanted;
            wanted = eng_discard[e];
            for (int c = 0; c < COLUMNS; c++) begin
                // a staged beat still on its way to the lane goes first
                if ((e == c || e >= COLUMNS) && drain_select[c][e] && drain_open[c] && !staging[e] && !answer_push[c])
                    wanted = 1'b1;
            end
            result_take[e] = result_valid[e] && (wanted || stage_take[e]);
        end
    end

    assign result_ready = result_take;

    for (genvar e = 0; e < ENGINES; e++) begin : engine_last
        assign result_last[e] = result_data[e][35];
    end

    // look-ahead pages stage their output in the scan's staging area
    always_comb begin
        for (int e = 0; e < ENGINES; e++) begin
            stage_head[e] = 1'b0;
            for (int c = 0; c < COLUMNS; c++)
                if ((e == c || e >= COLUMNS) && drain_select[c][e]) stage_head[e] = 1'b1;
            stage_column[e] = eng_column[e];
            stage_open[e]   = stage_head[e] && drain_open[eng_column[e]];
            stage_held[e]   = !eng_busy[e] || eng_discard[e];
            stage_drop[e]   = stage_held[e] || eng_abort[e];
            stage_permit[e] = eng_busy[e] && !eng_discard[e] && scan_seen && col_group[eng_column[e]] == scan_group;
        end
    end

    sched_stage #(.ENGINES(ENGINES), .STAGING(STAGING)) stage (
        .clk, .rst,
        .scan_take(scan_valid && scan_ready),
        .staging_base(scan.staging_base), .staging_size(scan.staging_size),
        .permit(stage_permit), .head(stage_head), .open(stage_open), .column(stage_column),
        .drop(stage_drop), .drop_held(stage_held), .lane_held(page_count), .lane_full(page_full),
        .result_valid, .result_data,
        .staging, .take(stage_take),
        .answer_push, .answer_data, .answer_bytes, .answer_last, .answer_status, .answer_done,
        .fail(stage_fail), .fail_code(stage_code),
        .stage_wr_valid, .stage_wr_ready, .stage_wr_addr, .stage_wr_data,
        .stage_rd_valid, .stage_rd_ready, .stage_rd_addr,
        .stage_ans_valid, .stage_ans_ready, .stage_ans_data, .stage_ans_error, .stage_abort
    );

    // feed beats
    always_comb begin
        for (int e = 0; e < ENGINES; e++) begin
            logic [$clog2(GROUPS)-1:0] g;
            g = ($clog2(GROUPS))'(e % GROUPS);
            feed_valid[e] = group_words[g] != 3'd0 && !group_skip[g] && group_engine[g] == EBITS'(e);
            feed_data[e]  = {group_last_row[g] && group_bytes[g] <= 5'd4,
                             group_bytes[g] >= 5'd4 ? 3'd4 : group_bytes[g][2:0],
                             group_word[g][0]};
        end
    end

    // marks the one read of a peek or an engine header, and the landing of descriptor row 0.
    // Only the idle and wait states lead to those states, and neither reads the mark, so it
    // clears there.
    always_ff @(posedge clk) begin
        for (int i = 0; i < VCS; i++) begin
            if (rst || vc_state[i] == VC_IDLE || vc_state[i] == VC_WAIT)
                vc_sent[i] <= 1'b0;
            else if (((vc_state[i] == VC_PEEK || vc_state[i] == VC_HEADER) && grant[i + 1])
                     || (vc_state[i] == VC_DESC && landing[i + 1]))
                vc_sent[i] <= 1'b1;
        end
    end

    // vc context state
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < VCS; i++) begin
                vc_state[i]   <= VC_IDLE;
                vc_after[i]   <= VC_IDLE;
                vc_issue[i]   <= '0;
            end
            vc_discard      <= '0;
            vc_pending      <= '0;
            vc_failed       <= '0;
            vc_empty        <= '0;
            page_has_engine <= '0;
            page_deflate    <= '0;
        end else begin
            for (int i = 0; i < VCS; i++) begin
                logic [1:0] c;
                logic parity, granted, drop, marker_gone;
                c       = 2'(i / 2);
                parity  = 1'(i % 2);
                granted = grant[i + 1];
                marker_gone = (vc_state[i] == VC_IDLE || vc_state[i] == VC_FREE) && free_grant[i + 1] && vc_head[i][24];

                // a vc keeps no count of landed rows, which are the rows issued less those still
                // in the two read stages, so a dropped row rewinds past both
                drop = lane_drop[i] && vc_state[i] == VC_BODY;
                if (((vc_state[i] == VC_DESC || vc_state[i] == VC_BODY) && granted && !squash[i + 1]) || drop)
                    vc_issue[i] <= vc_issue[i] + {{4{drop}}, !(drop && issue_hot[i + 1])};

                // frame check results
                if (result_valid_q && result_vc == 3'(i)) begin
                    // the cast is for Icarus, which takes a conditional of enums as a plain vector
                    vc_after[i]        <= vc_state_t'(check_last ? VC_IDLE : VC_NEXT);
                    if (result_first) vc_empty[i] <= check_remaining == 32'd0;
                end

                if (check_failed[i]) vc_failed[i] <= 1'b1;

                // A gap marker released while draining records a pending loss. Any first frame
                // that follows clears it, since the lost frames came before that frame's page.
                if (marker_gone) vc_pending[i] <= 1'b1;

                case (vc_state[i])
                    VC_IDLE: if (slot_seen[i + 1]) begin
                        if (vc_discard[i]) begin
                            if (vc_head[i][17] && !vc_head[i][24]) begin
                                vc_pending[i] <= 1'b0;
                                vc_state[i]   <= VC_PEEK;
                            end
                        end else if (issue_hot[i + 1]) begin
                            vc_issue[i]  <= 5'd1;
                            vc_failed[i] <= 1'b0;
                            vc_state[i]  <= VC_DESC;
                        end
                    end

                    // the peeked row is compared as it lands and acted on a cycle later
                    VC_PEEK: begin
                        if (peek_landed[i]) begin
                            if (peek_match[c]) begin
                                vc_after[i] <= VC_IDLE;
                                vc_state[i] <= VC_FREE;
                            end else begin
                                vc_discard[i] <= 1'b0;
                                vc_pending[i] <= 1'b0;
                                vc_state[i]   <= VC_IDLE;
                            end
                        end
                    end

                    VC_DESC: if (landing[i + 1] && vc_sent[i]) vc_state[i] <= VC_CHECK;

                    // A page of an earlier row group inside a chunk is left over from a loss
                    // before it, and is drained without failing the chunk, as is a left-over
                    // page between chunks.
                    VC_CHECK: begin
                        if (check_pass[c]) begin
                            vc_state[i] <= VC_TAG;
                        end else if (flags_fresh[c] && (new_chunk[c] ? left_over[c] : stale[c])) begin
                            vc_discard[i] <= 1'b1;
                            vc_after[i]   <= VC_IDLE;
                            vc_state[i]   <= VC_FREE;
                        end else if (parity && other_release[c]) begin
                            vc_state[i] <= VC_IDLE;
                        end
                    end

                    VC_TAG: if (enqueue[i]) begin
                        page_deflate[i]    <= look_low[c][9];
                        page_has_engine[i] <= 1'b0;
                        vc_state[i]        <= VC_WAIT;
                    end

                    VC_WAIT: begin
                        if (page_deflate[i]) begin
                            if (page_has_engine[i]) vc_state[i] <= VC_HEADER;
                        end else if (col_state[c] == COL_RUN && head_valid[c] && head_ready[c]
                                     && head_parity[c] == parity) begin
                            vc_state[i] <= VC_BODY;
                        end
                    end

                    // an empty deflate page gets its one-byte last beat from the feed
                    VC_HEADER: begin
                        if (landing[i + 1] && vc_sent[i]) begin
                            vc_empty[i] <= 1'b0;
                            vc_state[i] <= VC_BODY;
                        end
                    end

                    VC_BODY: begin
                        if (lane_empty_beat[i]) vc_empty[i] <= 1'b0;
                        if (free_grant[i + 1]) vc_state[i] <= vc_after[i];
                    end

                    // body reads start while the frame check is still running, since a failed check
                    // aborts the chunk and squashes them
                    VC_NEXT: if (check_take[i]) begin
                        vc_issue[i]   <= 5'd0;
                        vc_state[i]   <= VC_BODY;
                    end

                    VC_FREE: if (free_grant[i + 1]) vc_state[i] <= vc_after[i];

                    default: vc_state[i] <= VC_IDLE;
                endcase

                // a grant assigns the page its engine
                if (assign_valid && 3'(i) == assign_vc) begin
                    page_has_engine[i] <= 1'b1;
                    page_engine[i]     <= assign_engine;
                end

                // a popped head page leaves the queue
                if (pop[c] && head_parity[c] == parity) page_has_engine[i] <= 1'b0;

                // A pending loss outlasts every abort, the one that it raises included, because
                // one loss can take the descriptors of two row groups on one vc.
                if (vc_abort[i]) begin
                    vc_state[i]        <= VC_IDLE;
                    vc_discard[i]      <= 1'b1;
                    vc_pending[i]      <= vc_pending[i] || marker_gone;
                    vc_failed[i]       <= 1'b0;
                    vc_empty[i]        <= 1'b0;
                    page_has_engine[i] <= 1'b0;
                end

                if (inf_down) page_has_engine[i] <= 1'b0;
            end
        end
    end

    // columns and lane registers
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int c = 0; c < COLUMNS; c++) begin
                col_state[c]    <= COL_RUN;
                next_index[c]   <= '0;
                new_chunk[c]    <= 1'b1;
            end
            head_valid   <= '0;
            head_ready   <= '0;
            head_parity  <= '0;
            head_started <= '0;
            head_done    <= '0;
            look_valid   <= '0;
            move_step    <= '0;
            chunk_open   <= '0;
            group_valid  <= '0;
            col_had      <= '0;
            follow       <= '0;
            keep_look    <= '0;
            lost_push    <= '0;
        end else begin
            for (int c = 0; c < COLUMNS; c++) begin
                logic [2:0] i;
                logic [15:0] current;

                // whether the column has had the chunk of the scan in progress
                current = scan_valid && scan_ready ? scan.row_group : scan_group;
                if (scan_valid && scan_ready) col_had[c] <= group_valid[c] && col_group[c] == scan.row_group;

                // head page leaves
                if (pop[c]) begin
                    head_done[c]    <= 1'b0;
                    head_started[c] <= 1'b0;
                    head_ready[c]   <= 1'b0;
                    if (desc_low[c][10] && !look_valid[c]) chunk_open[c] <= 1'b0;
                    if (look_valid[c]) begin
                        head_parity[c] <= !head_parity[c];
                        look_valid[c]  <= 1'b0;
                        move_step[c]   <= 1'b0;
                    end else begin
                        head_valid[c] <= 1'b0;
                    end
                end

                // descriptor moves from look-ahead to lane, one half a cycle
                if (head_valid[c] && !head_ready[c] && page_idle[c]) begin
                    move_step[c] <= !move_step[c];
                    if (move_step[c]) head_ready[c] <= 1'b1;
                end

                // new page
                for (int k = 0; k < 2; k++) begin
                    i = 3'(2 * c + k);
                    if (enqueue[i]) begin
                        chunk_open[c]  <= 1'b1;
                        group_valid[c] <= 1'b1;
                        col_group[c]   <= look_high[c][111:96];
                        if (look_high[c][111:96] == current) col_had[c] <= 1'b1;
                        next_index[c]  <= look_low[c][10] ? 16'd0 : next_index[c] + 16'd1;
                        new_chunk[c]   <= look_low[c][10] || next_index[c] == 16'hFFFF;
                        if (!head_valid[c] || pop[c]) begin
                            head_valid[c]  <= 1'b1;
                            head_ready[c]  <= 1'b0;
                            head_parity[c] <= 1'(k);
                            move_step[c]   <= 1'b0;
                        end else begin
                            look_valid[c] <= 1'b1;
                        end
                    end
                end

                // page beats
                for (int k = 0; k < 2; k++) begin
                    i = 3'(2 * c + k);
                    if (lane_accept[i]) begin
                        head_started[c] <= 1'b1;
                        if (land_last) head_done[c] <= 1'b1;
                    end
                    if (lane_empty_beat[i]) begin
                        head_started[c] <= 1'b1;
                        head_done[c]    <= 1'b1;
                    end
                end
                if (answer_push[c]) begin
                    head_started[c] <= 1'b1;
                    if (answer_last) head_done[c] <= 1'b1;
                end
                if (engine_beat[c]) begin
                    head_started[c] <= 1'b1;
                    if (head_result[c][35]) head_done[c] <= 1'b1;
                end

                // A chunk abort cuts the head page if it has started and sends a kind 15 page. A
                // look-ahead page of a later row group that it removes gets a kind 15 page of its
                // own after the first.
                case (col_state[c])
                    COL_RUN: if (abort_start[c]) begin
                        // a staged beat can still reach the lane fifo in this cycle
                        if ((head_started[c] || answer_push[c]) && !head_done[c] && !(answer_push[c] && answer_last))
                            col_state[c] <= COL_FINAL;
                        else
                            col_state[c] <= COL_MARK;
                        lost_push[c]    <= 1'b0;
                        abort_status[c] <= col_abort_code[c];
                        follow[c]       <= look_removed[c];
                        keep_look[c]    <= col_keep[c];
                        head_valid[c]   <= 1'b0;
                        head_ready[c]   <= 1'b0;
                        head_started[c] <= 1'b0;
                        head_done[c]    <= 1'b0;
                        move_step[c]    <= 1'b0;
                        if (!col_keep[c]) begin
                            look_valid[c] <= 1'b0;
                            next_index[c] <= '0;
                            new_chunk[c]  <= 1'b1;
                        end
                    end

                    COL_FINAL: if (!page_full[c]) begin
                        col_state[c] <= COL_MARK;
                    end

                    COL_MARK: if (page_idle[c]) begin
                        if (!keep_look[c]) chunk_open[c] <= 1'b0;
                        col_state[c] <= COL_ABORT;
                    end

                    // the aborted row group counts as the column's chunk of it, and a look-ahead
                    // page that the abort left becomes the head page
                    COL_ABORT: if (page_idle[c]) begin
                        if (!keep_look[c]) col_group[c] <= mark_group[c];
                        if (mark_group[c] == current) col_had[c] <= 1'b1;
                        group_valid[c] <= 1'b1;
                        if (keep_look[c]) begin
                            head_valid[c]  <= 1'b1;
                            head_parity[c] <= !head_parity[c];
                            look_valid[c]  <= 1'b0;
                        end
                        keep_look[c]   <= 1'b0;
                        follow[c]      <= 1'b0;
                        col_state[c]   <= col_state_t'(follow[c] ? COL_MARK : COL_RUN);
                    end

                    default: col_state[c] <= COL_RUN;
                endcase

                // every column aborts the scan of a lost row group
                if (scan_valid && scan_ready) lost_push[c] <= control_lost;
            end
        end
    end

    // page beats into the lane fifos
    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            push[c]        = 1'b0;
            push_engine[c] = 1'b0;
            push_bytes[c]  = land_bytes;
            push_first[c]  = !head_started[c];
            push_last[c]   = land_last;
            push_status[c] = ST_GOOD;
            if (lane_accept[2 * c] || lane_accept[2 * c + 1]) push[c] = 1'b1;
            if (lane_empty_beat[2 * c] || lane_empty_beat[2 * c + 1]) begin
                push[c]       = 1'b1;
                push_bytes[c] = 5'd0;
                push_first[c] = 1'b1;
                push_last[c]  = 1'b1;
            end
            push_answer[c] = answer_push[c];
            if (answer_push[c]) begin
                push[c]        = 1'b1;
                push_bytes[c]  = {2'b00, answer_bytes};
                push_last[c]   = answer_last;
                push_status[c] = answer_last ? answer_status : ST_GOOD;
            end
            if (engine_beat[c]) begin
                push[c]        = 1'b1;
                push_engine[c] = 1'b1;
                push_bytes[c]  = {2'b00, head_result[c][34:32]};
                push_last[c]   = head_result[c][35];
                push_status[c] = head_result[c][39:36];
            end
            if ((col_state[c] == COL_FINAL && !page_full[c]) || (col_state[c] == COL_ABORT && page_idle[c])) begin
                push[c]        = 1'b1;
                push_bytes[c]  = 5'd0;
                push_first[c]  = col_state[c] == COL_ABORT;
                push_last[c]   = 1'b1;
                push_status[c] = abort_status[c];
            end
        end
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : lane_fifo
        page_fifo #(.WIDTH(139)) fifo (
            .clk, .rst,
            .push(push[c]),
            .push_beat({push_status[c], push_last[c], push_first[c], push_bytes[c], rxb_rd_data[127:32],
                        push_engine[c] ? head_result[c][31:0] : push_answer[c] ? answer_data : rxb_rd_data[31:0]}),
            .full(page_full[c]), .stop(page_stop[c]), .count(page_count[c]), .idle(page_idle[c]),
            .out_valid(pg_valid[c]), .out_ready(pg_ready[c]),
            .out_beat({pg_status[c], pg_last[c], pg_first[c], pg_bytes[c], pg_data[c]})
        );
    end

    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            look_load[c] = (landing[2 * c + 1] && vc_state[2 * c] == VC_DESC)
                           || (landing[2 * c + 2] && vc_state[2 * c + 1] == VC_DESC);
            look_move[c] = head_valid[c] && !head_ready[c] && page_idle[c];
        end
    end

    // descriptors: rows land in look_high and shift through look_low, desc_high and desc_low,
    // so the lane descriptor has a single source
    always_ff @(posedge clk) begin
        for (int c = 0; c < COLUMNS; c++) begin
            if (look_load[c]) look_high[c] <= rxb_rd_data;
            if (look_load[c] || look_move[c]) look_low[c] <= look_high[c];
            if (look_move[c]) begin
                desc_high[c] <= look_low[c];
                desc_low[c]  <= desc_high[c];
            end
            if (col_state[c] == COL_MARK && page_idle[c]) begin
                desc_low[c][3:0]     <= KIND_ABORT;
                desc_high[c][111:96] <= mark_group[c];
            end
        end
    end

    always_comb begin
        for (int c = 0; c < COLUMNS; c++) pg_desc[c] = {desc_high[c], desc_low[c]};
    end

    // engines and their feeds. The even engines share one feed serializer and the odd ones the
    // other, so each holds two home engines and a shared one. A serializer writes one engine's
    // input fifo at a time.
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            logic [ENGINES-1:0] members;
            members         = '0;
            group_load[g]   = 1'b0;
            group_target[g] = '0;
            group_pending[g] = 1'b0;
            group_drain[g]   = 1'b0;
            group_close[g]   = 1'b0;
            drain_pick[g]   = '0;
            for (int e = ENGINES - 1; e >= 0; e--) begin
                if (e % GROUPS == g) begin
                    members[e] = 1'b1;
                    if (header_load[e] || feed_load[e]) begin
                        group_load[g]   = 1'b1;
                        group_target[g] = EBITS'(e);
                    end
                    if (feed_empty[e] || eng_term[e]) group_pending[g] = 1'b1;
                    if ((feed_empty[e] || eng_term[e]) && feed_level_ok[e]) begin
                        group_drain[g] = 1'b1;
                        group_close[g] = feed_empty[e] || (eng_written[e] && !eng_input_done[e]);
                        drain_pick[g]  = EBITS'(e);
                    end
                end
            end
            group_flight[g] = ((feed_inflight | feed_issued) & members) != '0;
            group_idle[g]   = group_words[g] == 3'd0 && !group_flight[g] && !group_load[g];
            group_beat[g]   = group_words[g] != 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || inf_down) begin
            eng_busy       <= '0;
            eng_discard    <= '0;
            eng_term       <= '0;
            eng_written    <= '0;
            eng_input_done <= '0;
            eng_output_done <= '0;
            feed_inflight  <= '0;
            feed_empty     <= '0;
            group_skip     <= '0;
            group_last_row <= '0;
            for (int g = 0; g < GROUPS; g++) begin
                group_words[g]  <= '0;
            end
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                // beat into the input fifo
                if (group_beat[g]) begin
                    group_words[g]   <= group_words[g] - 3'd1;
                    group_word[g][0] <= group_word[g][1];
                    group_word[g][1] <= group_word[g][2];
                    group_word[g][2] <= group_word[g][3];
                    group_skip[g]    <= 1'b0;
                    if (!group_skip[g]) begin
                        group_bytes[g] <= group_bytes[g] >= 5'd4 ? group_bytes[g] - 5'd4 : 5'd0;
                        eng_written[group_engine[g]] <= 1'b1;
                        if (group_last_row[g] && group_bytes[g] <= 5'd4) eng_input_done[group_engine[g]] <= 1'b1;
                    end
                end

                // header words 1 and 2 are the expected size and crc
                if (group_load[g]) begin
                    group_engine[g]  <= group_target[g];
                    group_word[g][0] <= rxb_rd_data[31:0];
                    group_word[g][1] <= rxb_rd_data[63:32];
                    group_word[g][2] <= rxb_rd_data[95:64];
                    group_word[g][3] <= rxb_rd_data[127:96];
                    if (header_load[group_target[g]]) begin
                        group_words[g]    <= 3'd3;
                        group_bytes[g]    <= 5'd8;
                        group_skip[g]     <= 1'b1;
                        group_last_row[g] <= 1'b0;
                    end else begin
                        group_bytes[g]    <= land_bytes;
                        group_words[g]    <= 3'((land_bytes + 5'd3) >> 2);
                        group_last_row[g] <= land_last;
                        group_skip[g]     <= 1'b0;
                    end
                end

                // an empty page, or an aborted one, closes its input with a one-byte last beat
                if (group_idle[g] && group_drain[g]) begin
                    group_engine[g] <= drain_pick[g];
                    if (group_close[g]) begin
                        group_words[g]    <= 3'd1;
                        group_bytes[g]    <= 5'd1;
                        group_last_row[g] <= 1'b1;
                        group_skip[g]     <= 1'b0;
                    end
                end
            end

            for (int e = 0; e < ENGINES; e++) begin
                logic drained;
                drained = group_idle[e % GROUPS] && group_drain[e % GROUPS] && drain_pick[e % GROUPS] == EBITS'(e);

                // rows from the vc feeding this engine
                if (assign_valid && assign_engine == EBITS'(e)) feed_inflight[e] <= 1'b0;
                if (feed_issued[e]) feed_inflight[e] <= 1'b1;
                if (header_load[e] || feed_load[e]) feed_inflight[e] <= 1'b0;
                if (header_load[e]) feed_empty[e] <= header_empty;

                // grant
                if (assign_valid && assign_engine == EBITS'(e)) begin
                    eng_busy[e]       <= 1'b1;
                    eng_col[e]        <= 2'(assign_vc / 2);
                    eng_discard[e]    <= 1'b0;
                    eng_term[e]       <= 1'b0;
                    eng_written[e]    <= 1'b0;
                    eng_input_done[e] <= 1'b0;
                    eng_output_done[e] <= 1'b0;
                end

                // Output finished. A page whose last beat went into its staging ring and that an
                // abort then dropped has no beat left to end it, so its engine is freed at once.
                if (result_take[e] && result_last[e]) eng_output_done[e] <= 1'b1;
                if ((result_take[e] && result_last[e] && !staging[e]) || answer_done[e]
                    || (eng_discard[e] && eng_output_done[e] && !staging[e])) begin
                    eng_busy[e]    <= 1'b0;
                    eng_discard[e] <= 1'b0;
                end

                if (drained && feed_empty[e]) feed_empty[e] <= 1'b0;
                if (drained && !feed_empty[e] && eng_term[e]) begin
                    eng_term[e] <= 1'b0;
                    if (!eng_written[e]) begin
                        eng_busy[e]    <= 1'b0;
                        eng_discard[e] <= 1'b0;
                    end
                end

                // an aborted page drains
                if (eng_busy[e] && eng_abort[e]) begin
                    feed_empty[e]    <= 1'b0;
                    eng_discard[e]   <= 1'b1;
                    eng_term[e]      <= 1'b1;
                    feed_inflight[e] <= 1'b0;
                end
            end
        end
    end

endmodule
