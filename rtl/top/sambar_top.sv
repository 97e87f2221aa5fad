module sambar_top
    import sambar_pkg::*;
(
    input  logic        osc_clk,

    input  logic        rx_clk,
    input  logic [15:0] rx_data,
    output logic        tx_clk,
    output logic [7:0]  tx_data,

    input  logic        bridge_rst_n,
    output logic [3:0]  status,

    output logic        sram_clk,
    output logic [18:0] sram_addr,
    inout  wire  [35:0] sram_dq,
    output logic        sram_ce_n,
    output logic        sram_adsc_n,
    output logic        sram_adv_n,
    output logic        sram_oe_n,
    output logic        sram_bwe_n,
    output logic [3:0]  sram_bw_n,
    output logic        sram_zz
);

    localparam int ENGINES = 6;
    localparam int LANES   = 4;

    // clocks
    logic clk_sram, clk_dec, clk_inf, clk_ctl, clk_rx, clk_tx, tx_eclk;
    logic core_locked, tx_locked;

    clock_gen clocks (
        .osc_clk,
        .sram_clk(clk_sram),
        .dec_clk(clk_dec),
        .inf_clk(clk_inf),
        .ctl_clk(clk_ctl),
        .core_locked,
        .tx_eclk,
        .tx_locked
    );

    // resets
    logic rst_ctl, rst_resets;
    logic sram_hold, dec_hold, inf_hold, tx_hold, rx_hold, gearing_hold;
    logic card_reset;
    logic link_request_rx, link_train_request, link_writer_stop, link_down_ctl, link_down_dec;
    logic link_retrain;
    logic [15:0] link_recoveries;

    assign card_reset = !core_locked || !bridge_rst_n;

    reset_sync ctl_reset (.clk(clk_ctl), .rst_async(card_reset), .rst(rst_ctl));
    reset_copy copy_resets (.clk(clk_ctl), .rst_in(rst_ctl), .rst(rst_resets));

    logic request_sram, request_dec, request_inf, busy_sram, busy_dec, busy_inf, reset_timed_out;
    logic request_tx, busy_tx;
    logic dec_in_reset_ctl;
    logic writer_stop_ctl, writer_stopped_rx;
    logic rxb_flush_ctl, rxb_flush_dec, rxb_flush_done_dec;
    logic group_open, group_close, abort_valid, abort_ready;
    logic [15:0] group_id, abort_group;
    logic [31:0] group_rows, abort_rows;

    reset_ctrl resets (
        .ctl_clk(clk_ctl),
        .ctl_rst(rst_resets),
        .tx_locked,
        .request_sram,
        .request_dec,
        .request_inf,
        .request_rx(link_request_rx),
        .request_tx,
        .busy_sram,
        .busy_dec,
        .busy_inf,
        .busy_rx(),
        .busy_tx,
        .timed_out(reset_timed_out),
        .sram_hold,
        .dec_hold,
        .inf_hold,
        .tx_hold,
        .rx_hold,
        .gearing_hold,
        .dec_in_reset(dec_in_reset_ctl),
        .link_stop(link_writer_stop),
        .writer_stop(writer_stop_ctl),
        .writer_stopped(writer_stopped_rx),
        .rxb_flush(rxb_flush_ctl),
        .rxb_flush_done(rxb_flush_done_dec),
        .group_open,
        .group_id,
        .group_rows,
        .group_close,
        .abort_valid,
        .abort_ready,
        .abort_group,
        .abort_rows
    );

    // domain roots
    logic root_sram, root_dec, root_inf, root_tx, root_rx;

    reset_sync sram_reset (.clk(clk_sram), .rst_async(sram_hold), .rst(root_sram));
    reset_sync dec_reset  (.clk(clk_dec),  .rst_async(dec_hold),  .rst(root_dec));
    reset_sync inf_reset  (.clk(clk_inf),  .rst_async(inf_hold),  .rst(root_inf));
    reset_sync tx_reset   (.clk(clk_tx),   .rst_async(tx_hold),   .rst(root_tx));
    reset_sync rx_reset   (.clk(clk_rx),   .rst_async(rx_hold),   .rst(root_rx));

    // credit counts and sequence numbers restart only with the whole engine
    logic state_rx, state_dec, state_inf, state_tx;

    reset_sync rx_state_reset  (.clk(clk_rx),  .rst_async(card_reset), .rst(state_rx));
    reset_sync dec_state_reset (.clk(clk_dec), .rst_async(card_reset), .rst(state_dec));
    reset_sync inf_state_reset (.clk(clk_inf), .rst_async(card_reset), .rst(state_inf));
    reset_sync tx_state_reset  (.clk(clk_tx),  .rst_async(card_reset), .rst(state_tx));

    // peers of the rx state root: a stopped forwarded clock delays rx's card reset,
    // so every side that reads rx state waits for it
    logic rx_state_in_dec, rx_state_in_tx, rx_state_in_ctl;

    reset_sync rx_state_peer_dec (.clk(clk_dec), .rst_async(state_rx), .rst(rx_state_in_dec));
    reset_sync rx_state_peer_tx  (.clk(clk_tx),  .rst_async(state_rx), .rst(rx_state_in_tx));
    reset_sync rx_state_peer_ctl (.clk(clk_ctl), .rst_async(state_rx), .rst(rx_state_in_ctl));

    // peer: the engines' side of the scheduler's crossing FIFOs also resets with dec
    logic dec_in_inf;

    reset_sync dec_peer_inf (.clk(clk_inf), .rst_async(dec_hold), .rst(dec_in_inf));

    // peers: both sides of the dec and sram crossing FIFOs reset together, and the
    // scheduler fails the pages on the engines when inf resets alone
    logic sram_in_dec, dec_in_sram, inf_in_dec;

    reset_sync sram_peer_dec (.clk(clk_dec),  .rst_async(sram_hold), .rst(sram_in_dec));
    reset_sync dec_peer_sram (.clk(clk_sram), .rst_async(dec_hold),  .rst(dec_in_sram));
    reset_sync inf_peer_dec  (.clk(clk_dec),  .rst_async(inf_hold),  .rst(inf_in_dec));

    // peer: the dec side of the transmit queue restarts with the tx side
    logic tx_in_dec;

    reset_sync tx_peer_dec (.clk(clk_dec), .rst_async(tx_hold), .rst(tx_in_dec));

    // one registered copy per unit instance
    logic rst_scheduler, rst_scheduler_inf, rst_pack, rst_rx_read, rst_rx_state, rst_rx;
    logic rst_tx_queue, rst_tx_peer, rst_tx_ctl, rst_tx, rst_tx_state, rst_freed;
    logic rst_sram_path, rst_sram_path_dec, rst_inf_peer;
    logic rst_reg_bus, rst_reg_bus_dec, rst_tracker, rst_tracker_ctl, rst_flush;
    logic rst_supervisor, rst_supervisor_rx, rst_link_down, rst_scan_ids;
    logic rst_counters, rst_counters_rx, rst_counters_inf, rst_counters_dec, rst_counters_tx, rst_status_ctl;
    logic [ENGINES-1:0] rst_engine;
    logic [LANES-1:0]   rst_lane, rst_predicate;

    reset_copy copy_scheduler     (.clk(clk_dec),  .rst_in(root_dec),               .rst(rst_scheduler));
    reset_copy copy_scheduler_inf (.clk(clk_inf),  .rst_in(root_inf || dec_in_inf), .rst(rst_scheduler_inf));
    reset_copy copy_pack          (.clk(clk_dec),  .rst_in(root_dec),               .rst(rst_pack));
    reset_copy copy_rx_read       (.clk(clk_dec),  .rst_in(state_dec || rx_state_in_dec), .rst(rst_rx_read));
    reset_copy copy_rx_state      (.clk(clk_rx),   .rst_in(state_rx),               .rst(rst_rx_state));
    reset_copy copy_rx            (.clk(clk_rx),   .rst_in(root_rx),                .rst(rst_rx));
    reset_copy copy_tx_queue      (.clk(clk_dec),  .rst_in(root_dec),               .rst(rst_tx_queue));
    reset_copy copy_tx            (.clk(clk_tx),   .rst_in(root_tx),                .rst(rst_tx));
    reset_copy copy_tx_state      (.clk(clk_tx),   .rst_in(state_tx || rx_state_in_tx), .rst(rst_tx_state));
    reset_copy copy_freed         (.clk(clk_tx),   .rst_in(state_tx || rx_state_in_tx), .rst(rst_freed));
    reset_copy copy_tx_peer       (.clk(clk_dec),  .rst_in(tx_in_dec),              .rst(rst_tx_peer));
    reset_copy copy_tx_ctl        (.clk(clk_ctl),  .rst_in(rst_ctl),                .rst(rst_tx_ctl));
    reset_copy copy_sram_path     (.clk(clk_sram), .rst_in(root_sram || dec_in_sram), .rst(rst_sram_path));
    reset_copy copy_sram_path_dec (.clk(clk_dec),  .rst_in(root_dec || sram_in_dec),  .rst(rst_sram_path_dec));
    reset_copy copy_reg_bus       (.clk(clk_ctl),  .rst_in(rst_ctl),                  .rst(rst_reg_bus));
    reset_copy copy_reg_bus_dec   (.clk(clk_dec),  .rst_in(root_dec),                 .rst(rst_reg_bus_dec));
    reset_copy copy_tracker       (.clk(clk_dec),  .rst_in(state_dec),                .rst(rst_tracker));
    reset_copy copy_tracker_ctl   (.clk(clk_ctl),  .rst_in(rst_ctl),                  .rst(rst_tracker_ctl));
    reset_copy copy_flush         (.clk(clk_dec),  .rst_in(state_dec),                .rst(rst_flush));
    reset_copy copy_counters      (.clk(clk_ctl),  .rst_in(rst_ctl || rx_state_in_ctl), .rst(rst_counters));
    reset_copy copy_counters_rx   (.clk(clk_rx),   .rst_in(state_rx),                 .rst(rst_counters_rx));
    reset_copy copy_counters_inf  (.clk(clk_inf),  .rst_in(state_inf),                .rst(rst_counters_inf));
    reset_copy copy_counters_dec  (.clk(clk_dec),  .rst_in(state_dec),                .rst(rst_counters_dec));
    reset_copy copy_counters_tx   (.clk(clk_tx),   .rst_in(state_tx),                 .rst(rst_counters_tx));
    reset_copy copy_status_ctl    (.clk(clk_ctl),  .rst_in(rst_ctl || rx_state_in_ctl), .rst(rst_status_ctl));
    reset_copy copy_supervisor    (.clk(clk_ctl),  .rst_in(rst_ctl || rx_state_in_ctl), .rst(rst_supervisor));
    reset_copy copy_supervisor_rx (.clk(clk_rx),   .rst_in(root_rx),                    .rst(rst_supervisor_rx));
    reset_copy copy_link_down     (.clk(clk_dec),  .rst_in(state_dec),                .rst(rst_link_down));
    reset_copy copy_scan_ids      (.clk(clk_dec),  .rst_in(state_dec),                .rst(rst_scan_ids));
    reset_copy copy_inf_peer      (.clk(clk_dec),  .rst_in(inf_in_dec),               .rst(rst_inf_peer));

    for (genvar k = 0; k < ENGINES; k++) begin : engine_reset
        reset_copy copy (.clk(clk_inf), .rst_in(root_inf), .rst(rst_engine[k]));
    end

    for (genvar c = 0; c < LANES; c++) begin : column_reset
        reset_copy lane_copy      (.clk(clk_dec), .rst_in(root_dec), .rst(rst_lane[c]));
        reset_copy predicate_copy (.clk(clk_dec), .rst_in(root_dec), .rst(rst_predicate[c]));
    end

    // link supervisor
    logic train_done, train_failed, frame_good, frame_bad, train_fresh;

    link_supervisor supervisor (
        .rx_clk(clk_rx),
        .rx_rst(rst_supervisor_rx),
        .frame_good,
        .frame_bad,
        .train_done,
        .train_failed,
        .writer_stopped(writer_stopped_rx),
        .ctl_clk(clk_ctl),
        .ctl_rst(rst_supervisor),
        .retrain(link_retrain),
        .sequence_busy(busy_dec || busy_inf || busy_sram),
        .writer_stop(link_writer_stop),
        .request_rx(link_request_rx),
        .train_request(link_train_request),
        .link_down(link_down_ctl),
        .recovering(),
        .train_fresh,
        .recoveries(link_recoveries)
    );

    cdc_sync #(.RESET_VALUE(1'b1)) link_down_crossing (
        .clk(clk_dec), .rst(rst_link_down), .d(link_down_ctl), .q(link_down_dec)
    );

    // link receive
    logic                 bridge_waiting;
    logic                 credit_valid;
    logic [3:0]           credit_vc;
    logic [11:0]          credit;
    logic [8:0][4:0]      rxb_slots;
    logic [8:0][24:0]     rxb_head;
    logic                 rxb_rd_valid, rxb_free_valid;
    logic [3:0]           rxb_rd_vc, rxb_rd_row, rxb_skip, rxb_free_vc;
    logic [127:0]         rxb_rd_data;
    logic [8:0][11:0]     freed_count;
    logic [15:0]          crc_errors;

    link_rx receive (
        .rx_clk_pad(rx_clk),
        .rx_data_pad(rx_data),
        .rx_clk(clk_rx),
        .rx_rst(rst_rx),
        .rx_state_rst(rst_rx_state),
        .train_request(1'b0),
        .train_done,
        .train_failed,
        .train_tap(),
        .writer_stop(writer_stop_ctl),
        .writer_stopped(writer_stopped_rx),
        .protocol_errors(),
        .credit_valid,
        .credit_vc,
        .credit,
        .bridge_waiting,
        .frame_good,
        .frame_bad,
        .crc_errors,
        .header_errors(),
        .overflows(),
        .gaps(),
        .dec_clk(clk_dec),
        .dec_rst(rst_rx_read),
        .rxb_flush(rxb_flush_dec),
        .rxb_flush_done(rxb_flush_done_dec),
        .rxb_slots,
        .rxb_head,
        .rxb_rd_valid,
        .rxb_rd_vc,
        .rxb_rd_row,
        .rxb_skip,
        .rxb_rd_data,
        .rxb_free_valid,
        .rxb_free_vc,
        .tx_clk(clk_tx),
        .tx_rst(rst_freed),
        .freed_count
    );

    // page scheduler and the inflate engines
    logic        reg_valid, reg_ready, reg_first, reg_last;
    logic [63:0] reg_data;

    logic             scan_valid, scan_ready;
    scan_t            scan;
    predicate_t [3:0] scan_predicate;

    logic [LANES-1:0]              pg_valid, pg_ready, pg_first, pg_last;
    descriptor_t [LANES-1:0]       pg_desc;
    logic [LANES-1:0][127:0]       pg_data;
    logic [LANES-1:0][4:0]         pg_bytes;
    logic [LANES-1:0][3:0]         pg_status;

    logic [ENGINES-1:0]            in_valid, in_ready, in_last;
    logic [ENGINES-1:0][31:0]      in_data;
    logic [ENGINES-1:0][2:0]       in_bytes;
    logic [ENGINES-1:0]            out_valid, out_ready, out_last;
    logic [ENGINES-1:0][31:0]      out_data, out_crc, out_size;
    logic [ENGINES-1:0][2:0]       out_bytes;
    logic [ENGINES-1:0][3:0]       out_status;

    // staging: look-ahead pages through the SRAM path
    logic        stage_wr_valid, stage_wr_ready, stage_rd_valid, stage_rd_ready;
    logic        stage_ans_valid, stage_ans_ready, stage_ans_error, stage_abort;
    logic [18:0] stage_wr_addr, stage_rd_addr;
    logic [31:0] stage_wr_data, stage_ans_data;

    page_scheduler #(.ENGINES(ENGINES)) scheduler (
        .clk(clk_dec),
        .rst(rst_scheduler),
        .card_rst(rst_scan_ids),
        .inf_clk(clk_inf),
        .inf_rst(rst_scheduler_inf),
        .inf_peer_rst(rst_inf_peer),
        .link_down(link_down_dec),
        .rxb_slots,
        .rxb_head,
        .rxb_rd_valid,
        .rxb_rd_vc,
        .rxb_rd_row,
        .rxb_skip,
        .rxb_rd_data,
        .rxb_free_valid,
        .rxb_free_vc,
        .scan_valid,
        .scan_ready,
        .scan,
        .scan_predicate,
        .reg_valid,
        .reg_ready,
        .reg_data,
        .reg_first,
        .reg_last,
        .pg_valid,
        .pg_ready,
        .pg_desc,
        .pg_data,
        .pg_bytes,
        .pg_first,
        .pg_last,
        .pg_status,
        .in_valid,
        .in_ready,
        .in_data,
        .in_bytes,
        .in_last,
        .out_valid,
        .out_ready,
        .out_data,
        .out_bytes,
        .out_last,
        .out_status,
        .out_crc,
        .out_size,
        .stage_wr_valid,
        .stage_wr_ready,
        .stage_wr_addr,
        .stage_wr_data,
        .stage_rd_valid,
        .stage_rd_ready,
        .stage_rd_addr,
        .stage_ans_valid,
        .stage_ans_ready,
        .stage_ans_data,
        .stage_ans_error,
        .stage_abort
    );

    for (genvar k = 0; k < ENGINES; k++) begin : inflate
        inflate_engine engine (
            .clk(clk_inf),
            .rst(rst_engine[k]),
            .in_valid(in_valid[k]),
            .in_ready(in_ready[k]),
            .in_data(in_data[k]),
            .in_bytes(in_bytes[k]),
            .in_last(in_last[k]),
            .out_valid(out_valid[k]),
            .out_ready(out_ready[k]),
            .out_data(out_data[k]),
            .out_bytes(out_bytes[k]),
            .out_last(out_last[k]),
            .out_status(out_status[k]),
            .out_crc(out_crc[k]),
            .out_size(out_size[k])
        );
    end

    // scan fork: every consumer takes the scan in the same cycle
    logic [LANES-1:0] lane_scan_ready, predicate_scan_ready;
    logic             pack_scan_ready, scan_all_ready;

    assign scan_all_ready = &(lane_scan_ready | ~scan.active_mask) && &predicate_scan_ready && pack_scan_ready;
    assign scan_ready     = scan_all_ready;

    // lanes and predicates
    logic [LANES-1:0]            lane_row_valid, lane_row_ready, lane_row_end;
    logic [LANES-1:0][3:0][31:0] lane_row_value;
    logic [LANES-1:0][2:0]       lane_row_count;
    logic [LANES-1:0][3:0]       lane_row_failed;
    logic [LANES-1:0][3:0]       lane_status;

    logic [LANES-1:0]                  lookup_valid, lookup_ready, answer_valid, answer_ready, answer_abort;
    logic [LANES-1:0][1:0][18:0]       lookup_addr;
    logic [LANES-1:0][1:0]             lookup_mask, answer_error;
    logic [LANES-1:0][1:0][31:0]       answer_data;
    logic [LANES-1:0]                  dict_valid, dict_ready, dict_last, dict_written, lane_idle;
    logic [LANES-1:0][18:0]            dict_addr;
    logic [LANES-1:0][31:0]            dict_data;

    logic [LANES-1:0]            match_valid, match_ready, match_end;
    logic [LANES-1:0][3:0][31:0] match_value;
    logic [LANES-1:0][2:0]       match_count;
    logic [LANES-1:0][3:0]       match_failed, match_bits;

    for (genvar c = 0; c < LANES; c++) begin : column
        decode_lane lane (
            .clk(clk_dec),
            .rst(rst_lane[c]),
            .scan_valid(scan_valid && scan_all_ready && scan.active_mask[c]),
            .scan_ready(lane_scan_ready[c]),
            .scan_rows(scan.row_count),
            .scan_group(scan.row_group),
            .scan_dict_base(scan.dict_base[c]),
            .pg_valid(pg_valid[c]),
            .pg_ready(pg_ready[c]),
            .pg_desc(pg_desc[c]),
            .pg_data(pg_data[c]),
            .pg_bytes(pg_bytes[c]),
            .pg_first(pg_first[c]),
            .pg_last(pg_last[c]),
            .pg_status(pg_status[c]),
            .row_valid(lane_row_valid[c]),
            .row_ready(lane_row_ready[c]),
            .row_value(lane_row_value[c]),
            .row_count(lane_row_count[c]),
            .row_failed(lane_row_failed[c]),
            .row_end(lane_row_end[c]),
            .lane_status(lane_status[c]),
            .lookup_valid(lookup_valid[c]),
            .lookup_ready(lookup_ready[c]),
            .lookup_addr(lookup_addr[c]),
            .lookup_mask(lookup_mask[c]),
            .answer_valid(answer_valid[c]),
            .answer_ready(answer_ready[c]),
            .answer_data(answer_data[c]),
            .answer_error(answer_error[c]),
            .answer_abort(answer_abort[c]),
            .dict_valid(dict_valid[c]),
            .dict_ready(dict_ready[c]),
            .dict_addr(dict_addr[c]),
            .dict_data(dict_data[c]),
            .dict_last(dict_last[c]),
            .dict_written(dict_written[c]),
            .lane_idle(lane_idle[c])
        );

        predicate_unit predicate (
            .clk(clk_dec),
            .rst(rst_predicate[c]),
            .scan_valid(scan_valid && scan_all_ready),
            .scan_ready(predicate_scan_ready[c]),
            .scan_predicate(scan_predicate[c]),
            .in_valid(lane_row_valid[c]),
            .in_ready(lane_row_ready[c]),
            .in_value(lane_row_value[c]),
            .in_count(lane_row_count[c]),
            .in_failed(lane_row_failed[c]),
            .in_end(lane_row_end[c]),
            .out_valid(match_valid[c]),
            .out_ready(match_ready[c]),
            .out_value(match_value[c]),
            .out_count(match_count[c]),
            .out_failed(match_failed[c]),
            .out_end(match_end[c]),
            .out_match(match_bits[c])
        );
    end

    // combiner, packer and link transmit
    logic        ctl_frame_valid, ctl_frame_ready, ctl_frame_half, ctl_frame_first, ctl_frame_last;
    logic [63:0] ctl_frame_data;
    logic [3:0]  ctl_frame_type;
    logic        sent_offer, sent_take;
    logic        txq_valid, txq_ready, txq_half, txq_first, txq_last, txq_vc;
    logic [63:0] txq_data;
    logic [3:0]  txq_type;

    combine_pack packer (
        .clk(clk_dec),
        .rst(rst_pack),
        .scan_valid(scan_valid && scan_all_ready),
        .scan_ready(pack_scan_ready),
        .scan,
        .row_valid(match_valid),
        .row_ready(match_ready),
        .row_value(match_value),
        .row_count(match_count),
        .row_failed(match_failed),
        .row_end(match_end),
        .row_match(match_bits),
        .lane_status,
        .txq_valid,
        .txq_ready,
        .txq_data,
        .txq_half,
        .txq_first,
        .txq_last,
        .txq_type,
        .txq_vc
    );


    // the transmit clock pair is forwarded edge-aligned from the same edge clock
    link_tx transmit (
        .dec_clk(clk_dec),
        .dec_rst(rst_tx_queue),
        .dec_peer_rst(rst_tx_peer),
        .txq_valid,
        .txq_ready,
        .txq_data,
        .txq_half,
        .txq_first,
        .txq_last,
        .txq_type,
        .txq_vc,
        .ctl_clk(clk_ctl),
        .ctl_rst(rst_tx_ctl),
        .tx_hold,
        .gearing_hold,
        .ctl_frame_valid,
        .ctl_frame_ready,
        .ctl_frame_data,
        .ctl_frame_half,
        .ctl_frame_first,
        .ctl_frame_last,
        .ctl_frame_type,
        .train_request(link_train_request),
        .rx_clk(clk_rx),
        .rx_rst(rst_rx_state),
        .credit_valid,
        .credit_vc,
        .credit,
        .rx_trained(train_done),
        .bridge_waiting,
        .eclk_data(tx_eclk),
        .eclk_clock(tx_eclk),
        .tx_clk(clk_tx),
        .tx_rst(rst_tx),
        .tx_state_rst(rst_tx_state),
        .rx_freed(freed_count),
        .pad_data(tx_data),
        .pad_clock(tx_clk),
        .sent_offer,
        .sent_take
    );

    // control domain: register bus, stream counters and the scan tracker
    logic        snapshot, counter_request, counter_answer;
    logic [6:0]  counter_index;
    logic [31:0] counter_value, crc_errors_ctl, last_status;
    logic        train_failed_ctl, tx_locked_ctl, core_locked_ctl;

    cdc_sync flush_crossing       (.clk(clk_dec), .rst(rst_flush),       .d(rxb_flush_ctl),   .q(rxb_flush_dec));
    cdc_sync #(.WIDTH(3)) status_crossing (
        .clk(clk_ctl), .rst(rst_status_ctl),
        .d({train_failed, tx_locked, core_locked}),
        .q({train_failed_ctl, tx_locked_ctl, core_locked_ctl})
    );

    reg_bus registers (
        .dec_clk(clk_dec),
        .dec_rst(rst_reg_bus_dec),
        .reg_valid,
        .reg_ready,
        .reg_data,
        .reg_first,
        .reg_last,
        .ctl_clk(clk_ctl),
        .ctl_rst(rst_reg_bus),
        .dec_in_reset(dec_in_reset_ctl),
        .request_dec,
        .request_inf,
        .request_sram,
        .request_retrain(link_retrain),
        .request_tx,
        .busy_dec,
        .busy_inf,
        .busy_sram,
        .busy_tx,
        .reset_timed_out,
        .core_locked(core_locked_ctl),
        .tx_locked(tx_locked_ctl),
        .link_up(!link_down_ctl),
        .train_failed(train_failed_ctl),
        .group_open,
        .crc_errors(crc_errors_ctl),
        .recoveries(32'(link_recoveries)),
        .last_status,
        .snapshot,
        .counter_request,
        .counter_index,
        .counter_answer,
        .counter_value,
        .abort_valid,
        .abort_ready,
        .abort_group,
        .abort_rows,
        .ctl_frame_valid,
        .ctl_frame_ready,
        .ctl_frame_data,
        .ctl_frame_half,
        .ctl_frame_first,
        .ctl_frame_last,
        .ctl_frame_type
    );

    scan_track tracker (
        .dec_clk(clk_dec),
        .dec_rst(rst_tracker),
        .scan_start(scan_valid && scan_all_ready),
        .scan_group(scan.row_group),
        .scan_rows(scan.row_count),
        .txq_valid,
        .txq_ready,
        .txq_first,
        .txq_last,
        .txq_type,
        .txq_word(txq_data[31:0]),
        .ctl_clk(clk_ctl),
        .ctl_rst(rst_tracker_ctl),
        .close(group_close),
        .open(group_open),
        .captured_group(group_id),
        .captured_rows(group_rows),
        .captured_status(last_status)
    );

    // stream probes, numbered as in the register map, each in its stream's own clock
    logic [26:0] stream_valid, stream_ready, stream_last;

    assign stream_valid[0] = frame_good;
    assign stream_ready[0] = frame_good;
    assign stream_last[0]  = frame_good;

    for (genvar k = 0; k < ENGINES; k++) begin : engine_probe
        assign stream_valid[1 + k] = in_valid[k];
        assign stream_ready[1 + k] = in_ready[k];
        assign stream_last[1 + k]  = in_last[k];
        assign stream_valid[7 + k] = out_valid[k];
        assign stream_ready[7 + k] = out_ready[k];
        assign stream_last[7 + k]  = out_last[k];
    end

    for (genvar c = 0; c < LANES; c++) begin : column_probe
        assign stream_valid[13 + c] = pg_valid[c];
        assign stream_ready[13 + c] = pg_ready[c];
        assign stream_last[13 + c]  = pg_last[c];
        assign stream_valid[17 + c] = lane_row_valid[c];
        assign stream_ready[17 + c] = lane_row_ready[c];
        assign stream_last[17 + c]  = lane_row_end[c];
        assign stream_valid[21 + c] = match_valid[c];
        assign stream_ready[21 + c] = match_ready[c];
        assign stream_last[21 + c]  = match_end[c];
    end

    assign stream_valid[25] = txq_valid;
    assign stream_ready[25] = txq_ready;
    assign stream_last[25]  = txq_last;
    assign stream_valid[26] = sent_offer;
    assign stream_ready[26] = sent_take;
    assign stream_last[26]  = sent_take;

    stream_counters stream_counts (
        .rx_clk(clk_rx),
        .rx_rst(rst_counters_rx),
        .rx_valid(stream_valid[0]),
        .rx_ready(stream_ready[0]),
        .rx_last(stream_last[0]),
        .rx_dropped(frame_bad),
        .inf_clk(clk_inf),
        .inf_rst(rst_counters_inf),
        .inf_valid(stream_valid[12:1]),
        .inf_ready(stream_ready[12:1]),
        .inf_last(stream_last[12:1]),
        .dec_clk(clk_dec),
        .dec_rst(rst_counters_dec),
        .dec_valid(stream_valid[25:13]),
        .dec_ready(stream_ready[25:13]),
        .dec_last(stream_last[25:13]),
        .tx_clk(clk_tx),
        .tx_rst(rst_counters_tx),
        .tx_valid(stream_valid[26]),
        .tx_ready(stream_ready[26]),
        .tx_last(stream_last[26]),
        .ctl_clk(clk_ctl),
        .ctl_rst(rst_counters),
        .snapshot,
        .counter_request,
        .counter_index,
        .counter_answer,
        .counter_value,
        .crc_errors(crc_errors_ctl)
    );

    // SRAM path: dictionaries, off-chip lookups and staging
    logic [35:0] sram_dq_drive;

    sram_path #(.LANES(LANES)) sram (
        .sram_clk(clk_sram),
        .sram_rst(rst_sram_path),
        .dec_clk(clk_dec),
        .dec_rst(rst_sram_path_dec),
        .scan_valid(scan_valid && scan_all_ready),
        .scan,
        .lanes_idle(lane_idle),
        .lookup_valid,
        .lookup_ready,
        .lookup_addr,
        .lookup_mask,
        .answer_valid,
        .answer_ready,
        .answer_data,
        .answer_error,
        .answer_abort,
        .dict_valid,
        .dict_ready,
        .dict_addr,
        .dict_data,
        .dict_last,
        .dict_written,
        .stage_wr_valid,
        .stage_wr_ready,
        .stage_wr_addr,
        .stage_wr_data,
        .stage_rd_valid,
        .stage_rd_ready,
        .stage_rd_addr,
        .stage_ans_valid,
        .stage_ans_ready,
        .stage_ans_data,
        .stage_ans_error,
        .stage_abort,
        .sram_clk_pin(sram_clk),
        .sram_addr,
        .sram_dq,
        .sram_ce_n,
        .sram_adsc_n,
        .sram_adv_n,
        .sram_oe_n,
        .sram_bwe_n,
        .sram_bw_n,
        .sram_zz,
        .dq_drive(sram_dq_drive)
    );

    // status pins; link up needs a training done since the supervisor's last
    // detection, because train_done stays high while the rx clock is stopped
    logic error_seen;

    always_ff @(posedge clk_ctl) begin
        if (rst_status_ctl) error_seen <= 1'b0;
        else if (train_failed_ctl || crc_errors_ctl != 0) error_seen <= 1'b1;
    end

    assign status = {error_seen, !pack_scan_ready, train_done && train_fresh, core_locked && tx_locked};

endmodule
