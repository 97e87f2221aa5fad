module page_fifo #(
    parameter int WIDTH = 139,
    parameter int STOP  = 12,
    parameter bit BLOCK = 1'b1
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             push,
    input  logic [WIDTH-1:0] push_beat,
    output logic             full,
    output logic             stop,
    output logic [4:0]       count,
    output logic             idle,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_beat
);

    // Sixteen beats of ram, whose read register is the output. The ready of the sink reaches
    // only the read pointer, the read enable and the level flags, so every flag that the
    // scheduler reads is a register. A pushed beat waits a cycle in a stage register before
    // its ram write, which keeps the late push off the ram's write enables. In block ram the
    // beat costs four DP16KD and no logic cells, in distributed ram 35 DPR16X4.
    logic [WIDTH-1:0] staged;
    logic             stage_valid;
    logic [3:0]       write_pointer, read_pointer;
    logic [4:0]       level, held;
    logic             take, grow, shrink;

    // held counts the staged beat with those in the ram, and the flags are picked from
    // compares on it, so a late push or take only selects among them
    assign take   = level != 5'd0 && (!out_valid || out_ready);
    assign count  = held;
    assign grow   = push && !take;
    assign shrink = take && !push;

    always_ff @(posedge clk) staged <= push_beat;

    if (BLOCK) begin : block_ram
        // the read never meets the write of its own entry, so the bypass that synthesis would
        // build around a block ram's read and write of one address is left out
        (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [16];

        always_ff @(posedge clk) begin
            if (stage_valid) mem[write_pointer] <= staged;
            if (take) out_beat <= mem[read_pointer];
        end
    end else begin : distributed_ram
        logic [WIDTH-1:0] mem [16];

        always_ff @(posedge clk) begin
            if (stage_valid) mem[write_pointer] <= staged;
            if (take) out_beat <= mem[read_pointer];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid   <= 1'b0;
            write_pointer <= '0;
            read_pointer  <= '0;
            level         <= '0;
            held          <= '0;
            out_valid     <= 1'b0;
            full          <= 1'b0;
            stop          <= 1'b0;
            idle          <= 1'b1;
        end else begin
            stage_valid <= push;
            if (stage_valid) write_pointer <= write_pointer + 4'd1;
            if (take) read_pointer <= read_pointer + 4'd1;
            level <= level + 5'(stage_valid) - 5'(take);
            if (grow) begin
                held <= held + 5'd1;
                full <= held == 5'd15;
                stop <= held >= 5'(STOP - 1);
            end
            if (shrink) begin
                held <= held - 5'd1;
                full <= 1'b0;
                stop <= held >= 5'(STOP + 1);
            end
            out_valid <= take || (out_valid && !out_ready);
            idle      <= !push && held == 5'd0 && !(out_valid && !out_ready);
        end
    end

endmodule
