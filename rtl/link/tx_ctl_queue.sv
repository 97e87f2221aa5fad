module tx_ctl_queue (
    input  logic         ctl_clk,
    input  logic         ctl_rst,
    input  logic         ctl_frame_valid,
    output logic         ctl_frame_ready,
    input  logic [63:0]  ctl_frame_data,
    input  logic         ctl_frame_half,
    input  logic         ctl_frame_first,
    input  logic         ctl_frame_last,
    input  logic [3:0]   ctl_frame_type,

    input  logic         tx_clk,
    input  logic         tx_rst,
    output logic         frame_valid,
    input  logic         frame_taken,
    output logic [3:0]   frame_type,
    output logic [2:0]   frame_length,
    output logic [127:0] frame_payload
);

    // ctl side: one frame of up to four words, held until tx has copied it
    logic [127:0] hold_payload;
    logic [3:0]   hold_type;
    logic [2:0]   hold_length;
    logic [1:0]   beats;
    logic         hold_full, request, acknowledge_ctl;
    logic         accept, full_next, dropping;

    // after a reset the beats up to the next first beat belong to a frame already lost
    assign accept    = ctl_frame_valid && ctl_frame_ready && (ctl_frame_first || !dropping);
    assign full_next = accept && ctl_frame_last || hold_full && request != acknowledge_ctl;

    // beats past the second are not stored
    always_ff @(posedge ctl_clk) begin
        if (accept && beats == 2'd0) hold_payload[63:0]   <= ctl_frame_data;
        if (accept && beats == 2'd1) hold_payload[127:64] <= ctl_frame_data;
        if (accept && ctl_frame_first) hold_type <= ctl_frame_type;
        if (accept && ctl_frame_last) begin
            hold_length <= beats == 2'd0 ? (ctl_frame_half ? 3'd1 : 3'd2) :
                           beats == 2'd1 ? (ctl_frame_half ? 3'd3 : 3'd4) : 3'd4;
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            beats           <= '0;
            hold_full       <= 1'b0;
            request         <= 1'b0;
            ctl_frame_ready <= 1'b0;
            dropping        <= 1'b1;
        end else begin
            if (accept) dropping <= 1'b0;
            if (accept) beats <= ctl_frame_last ? 2'd0 : beats == 2'd2 ? 2'd2 : beats + 1'b1;
            if (accept && ctl_frame_last) request <= !request;
            hold_full       <= full_next;
            ctl_frame_ready <= !full_next;
        end
    end

    logic request_tx, acknowledge;

    cdc_sync request_crossing (.clk(tx_clk), .rst(tx_rst), .d(request), .q(request_tx));
    cdc_sync acknowledge_crossing (.clk(ctl_clk), .rst(ctl_rst), .d(acknowledge), .q(acknowledge_ctl));

    // tx side: the copy is taken only when the last one has gone, and the
    // acknowledge frees the ctl side for the next frame
    logic [134:0] captured;

    assign {frame_type, frame_length, frame_payload} = captured;

    always_ff @(posedge tx_clk) begin
        if (request_tx != acknowledge && !frame_valid) captured <= {hold_type, hold_length, hold_payload};
    end

    always_ff @(posedge tx_clk) begin
        if (tx_rst) begin
            acknowledge <= 1'b0;
            frame_valid <= 1'b0;
        end else if (request_tx != acknowledge && !frame_valid) begin
            acknowledge <= request_tx;
            frame_valid <= 1'b1;
        end else if (frame_taken) begin
            frame_valid <= 1'b0;
        end
    end

endmodule
