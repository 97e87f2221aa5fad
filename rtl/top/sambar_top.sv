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
    logic rst_ctl, rst_sram, rst_dec, rst_inf, rst_tx, rst_rx, rst_rx_state;
    logic sram_hold, dec_hold, inf_hold, tx_hold, rx_hold;

    reset_sync ctl_reset (.clk(clk_ctl), .rst_async(!core_locked || !bridge_rst_n), .rst(rst_ctl));

    reset_ctrl resets (
        .ctl_clk(clk_ctl),
        .ctl_rst(rst_ctl),
        .tx_locked,
        .request_sram(1'b0),
        .request_dec(1'b0),
        .request_inf(1'b0),
        .request_rx(1'b0),
        .sram_hold,
        .dec_hold,
        .inf_hold,
        .tx_hold,
        .rx_hold
    );

    reset_sync sram_reset (.clk(clk_sram), .rst_async(sram_hold), .rst(rst_sram));
    reset_sync dec_reset  (.clk(clk_dec),  .rst_async(dec_hold),  .rst(rst_dec));
    reset_sync inf_reset  (.clk(clk_inf),  .rst_async(inf_hold),  .rst(rst_inf));
    reset_sync tx_reset   (.clk(clk_tx),   .rst_async(tx_hold),   .rst(rst_tx));
    reset_sync rx_reset   (.clk(clk_rx),   .rst_async(rx_hold),   .rst(rst_rx));

    // credit counts and sequence numbers restart only with the whole engine
    reset_sync rx_state_reset (.clk(clk_rx), .rst_async(!core_locked || !bridge_rst_n), .rst(rst_rx_state));

    // link receive
    logic                 train_done, train_failed;
    logic                 credit_valid;
    logic [3:0]           credit_vc;
    logic [11:0]          credit;
    logic [8:0][4:0]      rxb_slots;
    logic [8:0][24:0]     rxb_head;
    logic                 rxb_rd_valid, rxb_free_valid;
    logic [3:0]           rxb_rd_vc, rxb_rd_row, rxb_free_vc;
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
        .writer_stop(1'b0),
        .writer_stopped(),
        .protocol_errors(),
        .credit_valid,
        .credit_vc,
        .credit,
        .frame_good(),
        .frame_bad(),
        .crc_errors,
        .header_errors(),
        .overflows(),
        .gaps(),
        .heartbeat(),
        .dec_clk(clk_dec),
        .dec_rst(rst_dec),
        .rxb_flush(1'b0),
        .rxb_flush_done(),
        .rxb_slots,
        .rxb_head,
        .rxb_rd_valid,
        .rxb_rd_vc,
        .rxb_rd_row,
        .rxb_rd_data,
        .rxb_free_valid,
        .rxb_free_vc,
        .tx_clk(clk_tx),
        .tx_rst(rst_tx),
        .freed_count
    );

    // page scheduler and the inflate engines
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

    // the inf reset reaches the scheduler's dec side through two flops
    logic inf_peer_rst_dec;

    cdc_sync #(.RESET_VALUE(1'b1)) inf_hold_crossing (
        .clk(clk_dec), .rst(rst_dec), .d(rst_inf), .q(inf_peer_rst_dec)
    );

    // Register messages are dropped until the register bus is built. Staging stays off until the
    // SRAM unit answers the staging ports.
    page_scheduler #(.ENGINES(ENGINES), .STAGING(1'b0)) scheduler (
        .clk(clk_dec),
        .rst(rst_dec),
        .inf_clk(clk_inf),
        .inf_rst(rst_inf),
        .inf_peer_rst(inf_peer_rst_dec),
        .link_down(1'b0),
        .rxb_slots,
        .rxb_head,
        .rxb_rd_valid,
        .rxb_rd_vc,
        .rxb_rd_row,
        .rxb_rd_data,
        .rxb_free_valid,
        .rxb_free_vc,
        .scan_valid,
        .scan_ready,
        .scan,
        .scan_predicate,
        .reg_valid(),
        .reg_ready(1'b1),
        .reg_data(),
        .reg_first(),
        .reg_last(),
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
        .stage_wr_valid(),
        .stage_wr_ready(1'b0),
        .stage_wr_addr(),
        .stage_wr_data(),
        .stage_rd_valid(),
        .stage_rd_ready(1'b0),
        .stage_rd_addr(),
        .stage_ans_valid(1'b0),
        .stage_ans_ready(),
        .stage_ans_data('0),
        .stage_ans_error(1'b0),
        .stage_abort(1'b0)
    );

    for (genvar k = 0; k < ENGINES; k++) begin : inflate
        inflate_engine engine (
            .clk(clk_inf),
            .rst(rst_inf),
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

    logic [LANES-1:0]            match_valid, match_ready, match_end;
    logic [LANES-1:0][3:0][31:0] match_value;
    logic [LANES-1:0][2:0]       match_count;
    logic [LANES-1:0][3:0]       match_failed, match_bits;

    for (genvar c = 0; c < LANES; c++) begin : column
        decode_lane lane (
            .clk(clk_dec),
            .rst(rst_dec),
            .scan_valid(scan_valid && scan_all_ready && scan.active_mask[c]),
            .scan_ready(lane_scan_ready[c]),
            .scan_rows(scan.row_count),
            .scan_group(scan.row_group),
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
            .lookup_valid(),
            .lookup_ready(1'b0),
            .lookup_addr(),
            .lookup_mask(),
            .answer_valid(1'b0),
            .answer_ready(),
            .answer_data('0),
            .answer_error('0)
        );

        predicate_unit predicate (
            .clk(clk_dec),
            .rst(rst_dec),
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
    logic        txq_valid, txq_ready, txq_half, txq_first, txq_last, txq_vc;
    logic [63:0] txq_data;
    logic [3:0]  txq_type;

    combine_pack packer (
        .clk(clk_dec),
        .rst(rst_dec),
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

    logic train_done_tx, train_done_seen, link_up_request;

    cdc_sync link_up_crossing (.clk(clk_tx), .rst(rst_tx), .d(train_done), .q(train_done_tx));

    // one link-up frame per completed training
    always_ff @(posedge clk_tx) begin
        if (rst_tx) train_done_seen <= 1'b0;
        else        train_done_seen <= train_done_tx;
    end

    assign link_up_request = train_done_tx && !train_done_seen;

    // the transmit clock pair is forwarded edge-aligned from the same edge clock
    link_tx transmit (
        .dec_clk(clk_dec),
        .dec_rst(rst_dec),
        .txq_valid,
        .txq_ready,
        .txq_data,
        .txq_half,
        .txq_first,
        .txq_last,
        .txq_type,
        .txq_vc,
        .rx_clk(clk_rx),
        .rx_rst(rst_rx_state),
        .credit_valid,
        .credit_vc,
        .credit,
        .eclk_data(tx_eclk),
        .eclk_clock(tx_eclk),
        .eclk_stop(1'b0),
        .phy_rst(tx_hold),
        .tx_clk(clk_tx),
        .tx_rst(rst_tx),
        .rx_freed(freed_count),
        .train_pattern(!train_done_tx),
        .train_request(1'b0),
        .link_up(link_up_request),
        .pad_data(tx_data),
        .pad_clock(tx_clk)
    );

    // SRAM port, idle until the SRAM controller is built
    ODDRX1F sram_clock_out (.SCLK(clk_sram), .RST(rst_sram), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

    assign sram_addr   = '0;
    assign sram_dq     = 'z;
    assign sram_ce_n   = 1'b1;
    assign sram_adsc_n = 1'b1;
    assign sram_adv_n  = 1'b1;
    assign sram_oe_n   = 1'b1;
    assign sram_bwe_n  = 1'b1;
    assign sram_bw_n   = '1;
    assign sram_zz     = 1'b0;

    // status pins
    logic error_seen;

    always_ff @(posedge clk_rx) begin
        if (rst_rx_state) error_seen <= 1'b0;
        else if (train_failed || crc_errors != 0) error_seen <= 1'b1;
    end

    assign status = {error_seen, !pack_scan_ready, train_done, core_locked && tx_locked};

endmodule
