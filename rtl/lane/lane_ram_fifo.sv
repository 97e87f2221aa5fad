module lane_ram_fifo #(
    parameter int WIDTH = 36,
    parameter int DEPTH_LOG2 = 9
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  in_valid,
    input  logic [WIDTH-1:0]      in_data,
    output logic                  out_valid,
    input  logic                  out_ready,
    output logic [WIDTH-1:0]      out_data,
    output logic [DEPTH_LOG2:0]   level
);

    logic [WIDTH-1:0]      mem [1 << DEPTH_LOG2];
    logic [WIDTH-1:0]      ram_data;
    logic [DEPTH_LOG2:0]   wr_ptr, rd_ptr, written, rd_next;
    logic                  ram_valid, take, head_ready, head_in_ready, bypass;

    // an entry shows one cycle after its write, because a read on the writing edge returns old data
    assign ram_valid = written != rd_ptr;
    assign take      = ram_valid && head_ready;
    assign rd_next   = rd_ptr + {{DEPTH_LOG2{1'b0}}, take};
    // entries already in the head registers have left the block RAM and are not counted
    assign level     = wr_ptr - rd_ptr;

    always_ff @(posedge clk) begin
        if (in_valid && !bypass) mem[wr_ptr[DEPTH_LOG2-1:0]] <= in_data;
        ram_data <= mem[rd_next[DEPTH_LOG2-1:0]];
    end

    // the block RAM output is slow and its address must not wait for the reader, so the head
    // entries wait in a register pair whose ready is a register
    assign head_ready = head_in_ready;

    // an entry written while the block RAM holds none goes straight to the head registers,
    // which saves the write and read cycles
    assign bypass = in_valid && wr_ptr == rd_ptr && head_in_ready;

    lane_skid #(.WIDTH(WIDTH)) head (
        .clk       (clk),
        .rst       (rst),
        .hold      (1'b0),
        .in_valid  (take || bypass),
        .in_ready  (head_in_ready),
        .in_data   (bypass ? in_data : ram_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            wr_ptr    <= '0;
            rd_ptr    <= '0;
            written   <= '0;
        end else begin
            if (in_valid && !bypass) wr_ptr <= wr_ptr + 1'b1;
            written <= wr_ptr;
            rd_ptr  <= rd_next;
        end
    end

endmodule
