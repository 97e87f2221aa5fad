module link_tx #(
    parameter int INITIAL_CREDIT = 8,
    parameter int IDLE_INTERVAL = 64
) (
    input  logic             dec_clk,
    input  logic             dec_rst,
    input  logic             txq_valid,
    output logic             txq_ready,
    input  logic [63:0]      txq_data,
    input  logic             txq_half,
    input  logic             txq_first,
    input  logic             txq_last,
    input  logic [3:0]       txq_type,
    input  logic             txq_vc,

    input  logic             rx_clk,
    input  logic             rx_rst,
    input  logic             credit_valid,
    input  logic [3:0]       credit_vc,
    input  logic [11:0]      credit,

    input  logic             ctl_clk,
    input  logic             tx_hold,
    input  logic             eclk_data,
    input  logic             eclk_clock,
    output logic             tx_clk,
    input  logic             tx_rst,
    input  logic [8:0][11:0] rx_freed,
    input  logic             train_pattern,
    input  logic             train_request,
    input  logic             link_up,

    output logic [7:0]       pad_data,
    output logic             pad_clock
);

    logic [31:0] tx_word;

    tx_core #(.INITIAL_CREDIT(INITIAL_CREDIT), .IDLE_INTERVAL(IDLE_INTERVAL)) core (
        .dec_clk, .dec_rst,
        .txq_valid, .txq_ready, .txq_data, .txq_half, .txq_first, .txq_last, .txq_type, .txq_vc,
        .rx_clk, .rx_rst, .credit_valid, .credit_vc, .credit,
        .tx_clk, .tx_rst, .rx_freed, .train_pattern, .train_request, .link_up,
        .tx_word
    );

    tx_phy phy (
        .ctl_clk, .tx_hold, .eclk_data, .eclk_clock, .tx_clk,
        .tx_word, .pad_data, .pad_clock
    );

endmodule
