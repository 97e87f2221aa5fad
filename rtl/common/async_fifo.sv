module async_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             wr_clk,
    input  logic             wr_rst,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,
    output logic [DEPTH_LOG2:0] wr_level,

    input  logic             rd_clk,
    input  logic             rd_rst,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data
);

    import sambar_pkg::*;

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int POINTER_BITS = DEPTH_LOG2 + 1;

    function automatic logic [DEPTH_LOG2:0] to_gray(logic [DEPTH_LOG2:0] b);
        return POINTER_BITS'(gray_of(12'(b)));
    endfunction

    function automatic logic [DEPTH_LOG2:0] from_gray(logic [DEPTH_LOG2:0] g);
        return POINTER_BITS'(count_of(12'(g)));
    endfunction

    logic [WIDTH-1:0] mem [DEPTH];

    // write side
    logic [DEPTH_LOG2:0] wr_ptr, wr_ptr_gray, rd_ptr_gray_wr, rd_ptr_wr;
    logic [DEPTH_LOG2:0] rd_ptr, rd_ptr_gray, wr_ptr_gray_rd;

    assign rd_ptr_wr = from_gray(rd_ptr_gray_wr);
    assign wr_level  = wr_ptr - rd_ptr_wr;
    assign wr_ready  = !wr_rst && !wr_level[DEPTH_LOG2];

    always_ff @(posedge wr_clk) begin
        if (wr_valid && wr_ready) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk) begin
        if (wr_rst) begin
            wr_ptr      <= '0;
            wr_ptr_gray <= '0;
        end else if (wr_valid && wr_ready) begin
            wr_ptr      <= wr_ptr + 1'b1;
            wr_ptr_gray <= to_gray(wr_ptr + 1'b1);
        end
    end

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_ptr_crossing (
        .clk(wr_clk), .rst(wr_rst), .d(rd_ptr_gray), .q(rd_ptr_gray_wr)
    );

    // read side
    logic [DEPTH_LOG2:0] rd_next;
    logic                mem_pending;
    logic [WIDTH-1:0]    mem_q;
    logic                fetch;

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_ptr_crossing (
        .clk(rd_clk), .rst(rd_rst), .d(wr_ptr_gray), .q(wr_ptr_gray_rd)
    );

    // one word in the RAM read register, one in the output register
    assign fetch   = (to_gray(rd_next) != wr_ptr_gray_rd) && (!mem_pending || !rd_valid || rd_ready);

    always_ff @(posedge rd_clk) begin
        if (fetch) mem_q <= mem[rd_next[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_next     <= '0;
            rd_ptr      <= '0;
            rd_ptr_gray <= '0;
            mem_pending <= 1'b0;
            rd_valid    <= 1'b0;
        end else begin
            if (rd_valid && rd_ready) begin
                rd_ptr      <= rd_ptr + 1'b1;
                rd_ptr_gray <= to_gray(rd_ptr + 1'b1);
            end
            if (!rd_valid || rd_ready) begin
                rd_valid <= mem_pending;
                if (mem_pending) rd_data <= mem_q;
            end
            if (fetch) begin
                rd_next     <= rd_next + 1'b1;
                mem_pending <= 1'b1;
            end else if (!rd_valid || rd_ready) begin
                mem_pending <= 1'b0;
            end
        end
    end

endmodule
