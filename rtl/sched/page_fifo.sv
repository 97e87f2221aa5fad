module page_fifo #(
    parameter int WIDTH = 139,
    parameter int STOP  = 12
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             push,
    input  logic [WIDTH-1:0] push_beat,
    output logic             full,
    output logic             stop,
    output logic             idle,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_beat
);

    // sixteen beats of distributed ram behind the output register. The ready of the sink
    // reaches only the read pointer, the output register and the level flags, so every flag
    // that the scheduler reads is a register.
    logic [WIDTH-1:0] mem [16];
    logic [3:0]       write_pointer, read_pointer;
    logic [4:0]       level, level_next;
    logic             take, valid_next;

    assign take       = level != 5'd0 && (!out_valid || out_ready);
    assign valid_next = take || (out_valid && !out_ready);
    assign level_next = level + 5'(push) - 5'(take);

    always_ff @(posedge clk) begin
        if (push) mem[write_pointer] <= push_beat;
        if (take) out_beat <= mem[read_pointer];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            level         <= '0;
            out_valid     <= 1'b0;
            full          <= 1'b0;
            stop          <= 1'b0;
            idle          <= 1'b1;
        end else begin
            if (push) write_pointer <= write_pointer + 4'd1;
            if (take) read_pointer <= read_pointer + 4'd1;
            level     <= level_next;
            out_valid <= valid_next;
            full      <= level_next == 5'd16;
            stop      <= level_next >= 5'(STOP);
            idle      <= level_next == 5'd0 && !valid_next;
        end
    end

endmodule
