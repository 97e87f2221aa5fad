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
    logic [4:0]       level;
    logic             take, grow, shrink;

    // the flags are picked from compares on the registered level, so a late push or take only
    // selects among them
    assign take   = level != 5'd0 && (!out_valid || out_ready);
    assign grow   = push && !take;
    assign shrink = take && !push;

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
            if (grow) begin
                level <= level + 5'd1;
                full  <= level == 5'd15;
                stop  <= level >= 5'(STOP - 1);
            end
            if (shrink) begin
                level <= level - 5'd1;
                full  <= 1'b0;
                stop  <= level >= 5'(STOP + 1);
            end
            out_valid <= take || (out_valid && !out_ready);
            idle      <= !push && level == 5'd0 && !(out_valid && !out_ready);
        end
    end

endmodule
