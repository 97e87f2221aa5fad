module scan_track
    import sambar_pkg::*;
(
    input  logic        dec_clk,
    input  logic        dec_rst,
    input  logic        scan_start,
    input  logic [15:0] scan_group,
    input  logic [31:0] scan_rows,
    input  logic        txq_valid,
    input  logic        txq_ready,
    input  logic        txq_first,
    input  logic        txq_last,
    input  logic [3:0]  txq_type,
    input  logic [31:0] txq_word,

    input  logic        ctl_clk,
    input  logic        ctl_rst,
    input  logic        close,
    output logic        open,
    output logic [15:0] captured_group,
    output logic [31:0] captured_rows,
    output logic [31:0] captured_status
);

    // dec side: the scan's fields and the committed status word, each held
    // until the next event and announced by a toggle
    logic        start_toggle, end_toggle, status_frame;
    logic [15:0] group_held;
    logic [31:0] rows_held, status_word, status_held;

    always_ff @(posedge dec_clk) begin
        if (scan_start) begin
            group_held <= scan_group;
            rows_held  <= scan_rows;
        end
        if (txq_valid && txq_ready && txq_first) status_word <= txq_word;
        if (txq_valid && txq_ready && txq_last && (txq_first ? txq_type == TX_TYPE_STATUS : status_frame))
            status_held <= txq_first ? txq_word : status_word;
    end

    // a status frame counts once its last beat is in the queue, since a frame
    // cut by a dec reset is dropped there
    always_ff @(posedge dec_clk) begin
        if (dec_rst) begin
            start_toggle <= 1'b0;
            end_toggle   <= 1'b0;
            status_frame <= 1'b0;
        end else begin
            if (scan_start) start_toggle <= !start_toggle;
            if (txq_valid && txq_ready) begin
                if (txq_first) status_frame <= txq_type == TX_TYPE_STATUS;
                if (txq_last && (txq_first ? txq_type == TX_TYPE_STATUS : status_frame)) end_toggle <= !end_toggle;
            end
        end
    end

    // ctl side; a row group is open while the scans started outnumber the
    // status frames committed and the row groups that a dec reset closed.
    // Parity suffices because a scan starts only after the previous status
    // frame, and it tolerates the two toggles arriving in either order.
    logic start_seen, end_seen, start_last, end_last, closed;

    cdc_sync start_crossing (.clk(ctl_clk), .rst(ctl_rst), .d(start_toggle), .q(start_seen));
    cdc_sync end_crossing (.clk(ctl_clk), .rst(ctl_rst), .d(end_toggle), .q(end_seen));

    assign open = start_seen ^ end_seen ^ closed;

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            start_last <= 1'b0;
            end_last   <= 1'b0;
            closed     <= 1'b0;
        end else begin
            start_last <= start_seen;
            end_last   <= end_seen;
            if (close && open) closed <= !closed;
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            captured_group  <= '0;
            captured_rows   <= '0;
            captured_status <= '0;
        end else begin
            if (start_seen != start_last) begin
                captured_group <= group_held;
                captured_rows  <= rows_held;
            end
            if (end_seen != end_last) captured_status <= status_held;
            else if (close && open) captured_status <= {4'd0, 4'hF, 4'd0, ST_RESET, captured_group};
        end
    end

endmodule
