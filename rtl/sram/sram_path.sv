module sram_path
    import sambar_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic                        sram_clk,
    input  logic                        sram_rst,
    input  logic                        dec_clk,
    input  logic                        dec_rst,

    input  logic                        scan_valid,
    input  scan_t                       scan,
    input  logic [LANES-1:0]            lanes_idle,

    input  logic [LANES-1:0]            lookup_valid,
    output logic [LANES-1:0]            lookup_ready,
    input  logic [LANES-1:0][1:0][18:0] lookup_addr,
    input  logic [LANES-1:0][1:0]       lookup_mask,
    output logic [LANES-1:0]            answer_valid,
    input  logic [LANES-1:0]            answer_ready,
    output logic [LANES-1:0][1:0][31:0] answer_data,
    output logic [LANES-1:0][1:0]       answer_error,
    output logic [LANES-1:0]            answer_abort,

    input  logic [LANES-1:0]            dict_valid,
    output logic [LANES-1:0]            dict_ready,
    input  logic [LANES-1:0][18:0]      dict_addr,
    input  logic [LANES-1:0][31:0]      dict_data,
    input  logic [LANES-1:0]            dict_last,
    output logic [LANES-1:0]            dict_written,

    input  logic                        stage_wr_valid,
    output logic                        stage_wr_ready,
    input  logic [18:0]                 stage_wr_addr,
    input  logic [31:0]                 stage_wr_data,
    input  logic                        stage_rd_valid,
    output logic                        stage_rd_ready,
    input  logic [18:0]                 stage_rd_addr,
    output logic                        stage_ans_valid,
    input  logic                        stage_ans_ready,
    output logic [31:0]                 stage_ans_data,
    output logic                        stage_ans_error,
    output logic                        stage_abort,

    output logic                        sram_clk_pin,
    output logic [18:0]                 sram_addr,
    inout  wire  [35:0]                 sram_dq,
    output logic                        sram_ce_n,
    output logic                        sram_adsc_n,
    output logic                        sram_adv_n,
    output logic                        sram_oe_n,
    output logic                        sram_bwe_n,
    output logic [3:0]                  sram_bw_n,
    output logic                        sram_zz,
    output logic [35:0]                 dq_drive
);

    // the core is everything but the pins, so that it can be placed out of context
    logic        cmd_access, cmd_write, cmd_oe_n;
    logic [18:0] cmd_addr;
    logic [35:0] cmd_data, capture;

    sram_core #(.LANES(LANES)) core (
        .sram_clk        (sram_clk),
        .sram_rst        (sram_rst),
        .dec_clk         (dec_clk),
        .dec_rst         (dec_rst),
        .scan_valid      (scan_valid),
        .scan            (scan),
        .lanes_idle      (lanes_idle),
        .lookup_valid    (lookup_valid),
        .lookup_ready    (lookup_ready),
        .lookup_addr     (lookup_addr),
        .lookup_mask     (lookup_mask),
        .answer_valid    (answer_valid),
        .answer_ready    (answer_ready),
        .answer_data     (answer_data),
        .answer_error    (answer_error),
        .answer_abort    (answer_abort),
        .dict_valid      (dict_valid),
        .dict_ready      (dict_ready),
        .dict_addr       (dict_addr),
        .dict_data       (dict_data),
        .dict_last       (dict_last),
        .dict_written    (dict_written),
        .stage_wr_valid  (stage_wr_valid),
        .stage_wr_ready  (stage_wr_ready),
        .stage_wr_addr   (stage_wr_addr),
        .stage_wr_data   (stage_wr_data),
        .stage_rd_valid  (stage_rd_valid),
        .stage_rd_ready  (stage_rd_ready),
        .stage_rd_addr   (stage_rd_addr),
        .stage_ans_valid (stage_ans_valid),
        .stage_ans_ready (stage_ans_ready),
        .stage_ans_data  (stage_ans_data),
        .stage_ans_error (stage_ans_error),
        .stage_abort     (stage_abort),
        .cmd_access      (cmd_access),
        .cmd_write       (cmd_write),
        .cmd_oe_n        (cmd_oe_n),
        .cmd_addr        (cmd_addr),
        .cmd_data        (cmd_data),
        .capture         (capture)
    );

    sram_io pins (
        .clk         (sram_clk),
        .rst         (sram_rst),
        .cmd_access  (cmd_access),
        .cmd_write   (cmd_write),
        .cmd_oe_n    (cmd_oe_n),
        .cmd_addr    (cmd_addr),
        .cmd_data    (cmd_data),
        .capture     (capture),
        .dq_drive    (dq_drive),
        .sram_clk    (sram_clk_pin),
        .sram_addr   (sram_addr),
        .sram_dq     (sram_dq),
        .sram_ce_n   (sram_ce_n),
        .sram_adsc_n (sram_adsc_n),
        .sram_adv_n  (sram_adv_n),
        .sram_oe_n   (sram_oe_n),
        .sram_bwe_n  (sram_bwe_n),
        .sram_bw_n   (sram_bw_n),
        .sram_zz     (sram_zz)
    );

endmodule
