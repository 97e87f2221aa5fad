module lane_payload (
    input  logic         clk,
    input  logic         rst,

    input  logic         seg_valid,
    output logic         seg_room,
    input  logic [127:0] seg_data,
    input  logic [3:0]   seg_start,
    input  logic [4:0]   seg_length,
    input  logic         seg_close,
    input  logic [3:0]   seg_status,

    output logic         pay_valid,
    input  logic         pay_ready,
    output logic [127:0] pay_data,
    output logic [4:0]   pay_bytes,
    output logic         pay_last,
    output logic [3:0]   pay_status,
    output logic [4:0]   pay_level,
    output logic [4:0]   lasts_queued
);

    // write position, where held marks a full slot that may still turn out to be its page's last
    logic [4:0] slot, committed, read_slot;
    logic [3:0] slot_next;
    logic [3:0] fill;
    logic       held;

    // each lane is its own RAM, so that a segment can cross into the next slot
    logic [3:0]   rotate;
    logic [127:0] rotated;
    logic [15:0]  lane_write;
    logic [3:0]   lane_slot [16];

    assign rotate    = fill - seg_start;
    assign slot_next = slot[3:0] + 4'd1;

    // lanes written, seg_length of them from fill on
    logic [15:0] span_mask, after_fill;

    always_comb begin
        span_mask  = '0;
        after_fill = '0;
        for (int i = 0; i < 16; i++) begin
            if (seg_length == 5'(i)) span_mask = 16'((32'd1 << i) - 1);
            if (fill == 4'(i))       after_fill = 16'hFFFF << i;
        end
        if (seg_length[4]) span_mask = 16'hFFFF;
        rotated    = seg_data;
        lane_write = span_mask;
        for (int k = 0; k < 4; k++) begin
            if (rotate[k]) rotated = 128'({rotated, rotated} >> (128 - (8 << k)));
            if (fill[k])   lane_write = 16'({lane_write, lane_write} >> (16 - (1 << k)));
        end
        if (!seg_valid) lane_write = '0;
        for (int i = 0; i < 16; i++) lane_slot[i] = after_fill[i] ? slot[3:0] : slot_next;
    end

    for (genvar i = 0; i < 16; i++) begin : lanes
        logic [7:0] memory [16];

        always_ff @(posedge clk) begin
            if (lane_write[i]) memory[lane_slot[i]] <= rotated[8*i +: 8];
        end

        assign pay_data[8*i +: 8] = memory[read_slot[3:0]];
    end

    // page ends, in page order
    logic [4:0] end_slot, end_bytes;
    logic [3:0] end_status;
    logic [4:0] total;
    logic [4:0] close_slot, close_bytes;
    logic       end_valid, end_push;

    assign total    = {1'b0, fill} + seg_length;
    assign end_push = seg_valid && seg_close;

    always_comb begin
        logic [4:0] after;
        after = slot + {4'd0, total[4]};
        if (total[3:0] != '0) begin
            close_slot  = after;
            close_bytes = {1'b0, total[3:0]};
        end else if (seg_length != '0 || held) begin
            close_slot  = after - 5'd1;
            close_bytes = 5'd16;
        end else begin
            close_slot  = after;
            close_bytes = 5'd0;
        end
    end

    // Slots and page ends are shown to the reader a few cycles after they are written, so that a
    // page's end marker, which takes longer through the run FIFO, reaches the issuer first.
    localparam int DELAY = 2;

    logic [4:0]  shown;
    logic [4:0]  shown_delay [DELAY];
    logic        end_delay_valid [DELAY];
    logic [13:0] end_delay [DELAY];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int d = 0; d < DELAY; d++) begin
                shown_delay[d]     <= '0;
                end_delay_valid[d] <= 1'b0;
            end
        end else begin
            shown_delay[0]     <= committed;
            end_delay_valid[0] <= end_push;
            for (int d = 1; d < DELAY; d++) begin
                shown_delay[d]     <= shown_delay[d-1];
                end_delay_valid[d] <= end_delay_valid[d-1];
            end
        end
        end_delay[0] <= {close_slot, close_bytes, seg_status};
        for (int d = 1; d < DELAY; d++) end_delay[d] <= end_delay[d-1];
    end

    assign shown = shown_delay[DELAY-1];

    lane_fifo #(.WIDTH(14), .DEPTH_LOG2(4)) ends (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (end_delay_valid[DELAY-1]),
        .in_ready  (),
        .in_data   (end_delay[DELAY-1]),
        .out_valid (end_valid),
        .out_ready (pay_valid && pay_ready && pay_last),
        .out_data  ({end_slot, end_bytes, end_status}),
        .level     (lasts_queued)
    );

    // Room is judged on the position after the segment being written, because a page's last
    // segment can move it two slots and the parser sees room a cycle late. The level is compared
    // with one threshold for each advance so that the compares do not wait for the adder.
    logic [4:0] level;
    logic       advance, advance_two;

    assign level       = slot - read_slot;
    assign advance     = seg_valid && (total[4] || (seg_close && !(held && seg_length == '0)));
    assign advance_two = seg_valid && seg_close && total[4] && total[3:0] != '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot      <= '0;
            fill      <= '0;
            held      <= 1'b0;
            committed <= '0;
            read_slot <= '0;
            seg_room  <= 1'b0;
        end else begin
            if (seg_valid) begin
                if (seg_close) begin
                    slot      <= close_slot + 5'd1;
                    fill      <= '0;
                    held      <= 1'b0;
                    committed <= close_slot + 5'd1;
                end else if (seg_length != '0) begin
                    slot      <= slot + {4'd0, total[4]};
                    fill      <= total[3:0];
                    held      <= total[3:0] == '0;
                    committed <= slot + {4'd0, total[4]} - {4'd0, total[3:0] == '0};
                end
            end
            if (pay_valid && pay_ready) read_slot <= read_slot + 5'd1;
            seg_room <= advance_two ? level < 5'd10 : advance ? level < 5'd11 : level < 5'd12;
        end
    end

    assign pay_valid  = shown != read_slot;
    assign pay_level  = shown - read_slot;
    assign pay_last   = end_valid && end_slot == read_slot;
    assign pay_bytes  = pay_last ? end_bytes : 5'd16;
    assign pay_status = end_status;

endmodule
