module lane_skid #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             hold,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    // two entries in registers, so that neither ready depends on the other side in the same cycle
    logic [WIDTH-1:0] slot0, slot1;
    logic             wr_slot, rd_slot;
    logic [1:0]       full, full_next;
    logic             push, pop, wr_next;

    assign push      = in_valid && in_ready;
    assign pop       = out_valid && out_ready;
    assign out_valid = full[rd_slot];
    assign out_data  = rd_slot ? slot1 : slot0;
    assign wr_next   = wr_slot ^ push;

    always_comb begin
        full_next = full;
        if (push) full_next[wr_slot] = 1'b1;
        if (pop)  full_next[rd_slot] = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (push && !wr_slot) slot0 <= in_data;
        if (push && wr_slot) slot1 <= in_data;
    end

    // in_ready is the registered room of the next write slot, low through reset and while hold
    always_ff @(posedge clk) begin
        if (rst) begin
            wr_slot  <= 1'b0;
            rd_slot  <= 1'b0;
            full     <= '0;
            in_ready <= 1'b0;
        end else begin
            wr_slot  <= wr_next;
            rd_slot  <= rd_slot ^ pop;
            full     <= full_next;
            in_ready <= !full_next[wr_next] && !hold;
        end
    end

endmodule
