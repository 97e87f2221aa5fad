module link_tx #(
    parameter int INITIAL_CREDIT = 8,
    parameter int IDLE_INTERVAL = 64
) (
    input  logic             dec_clk,
    input  logic             dec_rst,
    input  logic             dec_peer_rst,
    input  logic             txq_valid,
    output logic             txq_ready,
    input  logic [63:0]      txq_data,
    input  logic             txq_half,
    input  logic             txq_first,
    input  logic             txq_last,
    input  logic [3:0]       txq_type,
    input  logic             txq_vc,

    input  logic             ctl_clk,
    input  logic             ctl_rst,
    input  logic             tx_hold,
    input  logic             ctl_frame_valid,
    output logic             ctl_frame_ready,
    input  logic [63:0]      ctl_frame_data,
    input  logic             ctl_frame_half,
    input  logic             ctl_frame_first,
    input  logic             ctl_frame_last,
    input  logic [3:0]       ctl_frame_type,
    input  logic             train_request,

    input  logic             rx_clk,
    input  logic             rx_rst,
    input  logic             credit_valid,
    input  logic [3:0]       credit_vc,
    input  logic [11:0]      credit,
    input  logic             rx_trained,
    input  logic             bridge_waiting,

    input  logic             eclk_data,
    input  logic             eclk_clock,
    output logic             tx_clk,
    input  logic             tx_rst,
    input  logic [8:0][11:0] rx_freed,

    output logic [7:0]       pad_data,
    output logic             pad_clock,
    output logic             sent_offer,
    output logic             sent_take
);

    // the ctl side of the transmit link restarts with the tx side
    logic control_rst;

    always_ff @(posedge ctl_clk or posedge tx_hold) begin
        if (tx_hold) control_rst <= 1'b1;
        else         control_rst <= ctl_rst;
    end

    logic [31:0] tx_word;

    tx_core #(.INITIAL_CREDIT(INITIAL_CREDIT), .IDLE_INTERVAL(IDLE_INTERVAL)) core (
        .dec_clk, .dec_rst, .dec_peer_rst,
        .txq_valid, .txq_ready, .txq_data, .txq_half, .txq_first, .txq_last, .txq_type, .txq_vc,
        .ctl_clk, .ctl_rst(control_rst),
        .ctl_frame_valid, .ctl_frame_ready, .ctl_frame_data, .ctl_frame_half, .ctl_frame_first,
        .ctl_frame_last, .ctl_frame_type, .train_request,
        .rx_clk, .rx_rst, .credit_valid, .credit_vc, .credit, .rx_trained, .bridge_waiting,
        .tx_clk, .tx_rst, .rx_freed,
        .tx_word, .sent_offer, .sent_take
    );

    tx_phy phy (
        .ctl_clk, .tx_hold, .eclk_data, .eclk_clock, .tx_clk,
        .tx_word, .pad_data, .pad_clock
    );

endmodule
