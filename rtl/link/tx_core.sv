module tx_core #(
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

    input  logic             tx_clk,
    input  logic             tx_rst,
    input  logic [8:0][11:0] rx_freed,
    output logic [31:0]      tx_word,
    output logic             sent_offer,
    output logic             sent_take
);

    logic        frame_valid, frame_ready, frame_vc;
    logic [3:0]  frame_type;
    logic [6:0]  frame_length;
    logic        word_valid, word_ready;
    logic [31:0] word_data;
    logic [4:0]  word_count;
    logic [1:0]  can_send, frame_sent;

    tx_queue queue (
        .dec_clk, .dec_rst, .dec_peer_rst,
        .txq_valid, .txq_ready, .txq_data, .txq_half, .txq_first, .txq_last, .txq_type, .txq_vc,
        .tx_clk, .tx_rst,
        .frame_valid, .frame_ready, .frame_type, .frame_vc, .frame_length,
        .word_valid, .word_ready, .word_data, .word_count
    );

    logic         control_valid, control_taken;
    logic [3:0]   control_type;
    logic [2:0]   control_length;
    logic [127:0] control_payload;

    tx_ctl_queue control_queue (
        .ctl_clk, .ctl_rst,
        .ctl_frame_valid, .ctl_frame_ready, .ctl_frame_data, .ctl_frame_half, .ctl_frame_first,
        .ctl_frame_last, .ctl_frame_type,
        .tx_clk, .tx_rst,
        .frame_valid(control_valid), .frame_taken(control_taken), .frame_type(control_type),
        .frame_length(control_length), .frame_payload(control_payload)
    );

    tx_credit #(.INITIAL_CREDIT(INITIAL_CREDIT)) credits (
        .rx_clk, .rx_rst, .credit_valid, .credit_vc, .credit,
        .tx_clk, .tx_rst, .frame_sent, .can_send
    );

    // training request from the link supervisor, as a toggle
    logic request_toggle, request_toggle_tx, request_seen;

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst)            request_toggle <= 1'b0;
        else if (train_request) request_toggle <= !request_toggle;
    end

    cdc_sync request_crossing (.clk(tx_clk), .rst(tx_rst), .d(request_toggle), .q(request_toggle_tx));

    // the pattern is sent from tx reset until the receiver first trains, and a
    // link-up frame after every completed training and then every 1,024 cycles
    // until the bridge's first good frame
    logic       trained_tx, trained_seen, ever_trained, waiting_tx;
    logic [9:0] repeat_timer;

    cdc_sync #(.WIDTH(2)) trained_crossing (
        .clk(tx_clk), .rst(tx_rst), .d({rx_trained, bridge_waiting}), .q({trained_tx, waiting_tx})
    );

    always_ff @(posedge tx_clk) begin
        if (tx_rst) begin
            request_seen <= 1'b0;
            trained_seen <= 1'b0;
            repeat_timer <= 10'd1;
            ever_trained <= 1'b0;
        end else begin
            request_seen <= request_toggle_tx;
            trained_seen <= trained_tx;
            repeat_timer <= waiting_tx ? repeat_timer + 1'b1 : 10'd1;
            if (trained_tx) ever_trained <= 1'b1;
        end
    end

    tx_framer #(.IDLE_INTERVAL(IDLE_INTERVAL)) framer (
        .clk(tx_clk), .rst(tx_rst),
        .frame_valid, .frame_ready, .frame_type, .frame_vc, .frame_length,
        .word_valid, .word_ready, .word_data, .word_count,
        .ctl_valid(control_valid), .ctl_taken(control_taken), .ctl_type(control_type),
        .ctl_length(control_length), .ctl_payload(control_payload),
        .can_send, .frame_sent,
        .rx_freed,
        .train_pattern(!ever_trained),
        .train_request(request_toggle_tx != request_seen),
        .link_up(trained_tx && !trained_seen || waiting_tx && repeat_timer == '0),
        .tx_word
    );

    // every frame that the framer takes from either queue, for the stream counters
    assign sent_offer = frame_valid || control_valid;
    assign sent_take  = frame_ready || control_taken;

endmodule
