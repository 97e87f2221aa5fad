module page_scheduler
    import sambar_pkg::*;
#(
    parameter int ENGINES = 6,
    parameter bit STAGING = 1'b1
) (
    input  logic clk,
    input  logic rst,
    input  logic card_rst,
    input  logic inf_clk,
    input  logic inf_rst,
    input  logic inf_peer_rst,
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

    output logic [ENGINES-1:0]       in_valid,
    input  logic [ENGINES-1:0]       in_ready,
    output logic [ENGINES-1:0][31:0] in_data,
    output logic [ENGINES-1:0][2:0]  in_bytes,
    output logic [ENGINES-1:0]       in_last,
    input  logic [ENGINES-1:0]       out_valid,
    output logic [ENGINES-1:0]       out_ready,
    input  logic [ENGINES-1:0][31:0] out_data,
    input  logic [ENGINES-1:0][2:0]  out_bytes,
    input  logic [ENGINES-1:0]       out_last,
    input  logic [ENGINES-1:0][3:0]  out_status,
    input  logic [ENGINES-1:0][31:0] out_crc,
    input  logic [ENGINES-1:0][31:0] out_size,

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

    logic inf_down, dec_down;
    logic dec_side_rst, inf_side_rst;

    logic [ENGINES-1:0]       feed_valid, feed_ready, result_valid, result_ready;
    logic [ENGINES-1:0][35:0] feed_data;
    logic [ENGINES-1:0][9:0]  feed_level;
    logic [ENGINES-1:0][39:0] result_data;

    // both sides of every engine fifo reset together, whichever domain is reset. The inf hold
    // arrives already synchronized.
    assign inf_down = inf_peer_rst;

    cdc_sync #(.RESET_VALUE(1'b1)) dec_reset_crossing (
        .clk(inf_clk), .rst(inf_rst), .d(rst), .q(dec_down)
    );

    always_ff @(posedge clk) dec_side_rst <= rst || inf_down;
    always_ff @(posedge inf_clk) inf_side_rst <= inf_rst || dec_down;

    sched_core #(.ENGINES(ENGINES), .STAGING(STAGING)) core (
        .clk, .rst, .card_rst, .inf_down, .link_down,
        .rxb_slots, .rxb_head, .rxb_rd_valid, .rxb_rd_vc, .rxb_rd_row, .rxb_skip, .rxb_rd_data,
        .rxb_free_valid, .rxb_free_vc,
        .scan_valid, .scan_ready, .scan, .scan_predicate,
        .reg_valid, .reg_ready, .reg_data, .reg_first, .reg_last,
        .pg_valid, .pg_ready, .pg_desc, .pg_data, .pg_bytes, .pg_first, .pg_last, .pg_status,
        .feed_valid, .feed_ready, .feed_data, .feed_level,
        .result_valid, .result_ready, .result_data,
        .stage_wr_valid, .stage_wr_ready, .stage_wr_addr, .stage_wr_data,
        .stage_rd_valid, .stage_rd_ready, .stage_rd_addr,
        .stage_ans_valid, .stage_ans_ready, .stage_ans_data, .stage_ans_error, .stage_abort
    );

    // the result fifos of the home engines take a block ram each, the shared engines' stay in
    // distributed ram
    for (genvar e = 0; e < ENGINES; e++) begin : engine
        engine_port #(.RESULT_BLOCK(e < 4)) port (
            .dec_clk(clk), .dec_rst(dec_side_rst), .inf_clk, .inf_rst(inf_side_rst),
            .feed_valid(feed_valid[e]), .feed_ready(feed_ready[e]),
            .feed_data(feed_data[e]), .feed_level(feed_level[e]),
            .result_valid(result_valid[e]), .result_ready(result_ready[e]),
            .result_data(result_data[e]),
            .in_valid(in_valid[e]), .in_ready(in_ready[e]), .in_data(in_data[e]),
            .in_bytes(in_bytes[e]), .in_last(in_last[e]),
            .out_valid(out_valid[e]), .out_ready(out_ready[e]), .out_data(out_data[e]),
            .out_bytes(out_bytes[e]), .out_last(out_last[e]), .out_status(out_status[e]),
            .out_crc(out_crc[e]), .out_size(out_size[e])
        );
    end

endmodule
