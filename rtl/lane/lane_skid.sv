module lane_skid #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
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
    logic [1:0]       full;

    assign in_ready  = !rst && !full[wr_slot];
    assign out_valid = full[rd_slot];
    assign out_data  = rd_slot ? slot1 : slot0;

    always_ff @(posedge clk) begin
        if (in_valid && in_ready && !wr_slot) slot0 <= in_data;
        if (in_valid && in_ready && wr_slot) slot1 <= in_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wr_slot <= 1'b0;
            rd_slot <= 1'b0;
            full    <= '0;
        end else begin
            if (in_valid && in_ready) wr_slot <= !wr_slot;
            if (out_valid && out_ready) rd_slot <= !rd_slot;
            if (in_valid && in_ready) full[wr_slot] <= 1'b1;
            if (out_valid && out_ready) full[rd_slot] <= 1'b0;
        end
    end

endmodule
