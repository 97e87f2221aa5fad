module sram_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 4,
    // 1: valid and data leave from registers; 0: straight from the pointers and the RAM
    parameter bit REGISTERED = 1
) (
    input  logic                wr_clk,
    input  logic                wr_rst,
    input  logic                wr_valid,
    input  logic [WIDTH-1:0]    wr_data,
    output logic [DEPTH_LOG2:0] wr_level,

    input  logic                rd_clk,
    input  logic                rd_rst,
    output logic                rd_valid,
    input  logic                rd_ready,
    output logic [WIDTH-1:0]    rd_data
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

    // Both sides are reset together, but each one's reset starts up to a cycle of its own clock
    // after the other's. A side therefore stops at once and clears its pointer only in the fourth
    // cycle of its reset, when the other side has stopped too and cannot take the cleared
    // pointer for new entries.
    logic [2:0] wr_resetting, rd_resetting;
    logic       wr_clear, rd_clear;

    always_ff @(posedge wr_clk) wr_resetting <= {wr_resetting[1:0], wr_rst};
    always_ff @(posedge rd_clk) rd_resetting <= {rd_resetting[1:0], rd_rst};

    assign wr_clear = wr_rst && &wr_resetting;
    assign rd_clear = rd_rst && &rd_resetting;

    // write side; the writer keeps to the level, so a full FIFO is never written
    logic [DEPTH_LOG2:0] wr_ptr, wr_ptr_gray, rd_ptr_gray_wr;
    logic [DEPTH_LOG2:0] rd_ptr, rd_ptr_gray, wr_ptr_gray_rd;

    assign wr_level = wr_ptr - from_gray(rd_ptr_gray_wr);

    always_ff @(posedge wr_clk) begin
        if (wr_valid && !wr_rst) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_ptr      <= '0;
            wr_ptr_gray <= '0;
        end else if (wr_valid && !wr_rst) begin
            wr_ptr      <= wr_ptr + 1'b1;
            wr_ptr_gray <= to_gray(wr_ptr + 1'b1);
        end
    end

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_ptr_crossing (
        .clk(wr_clk), .rst(wr_clear), .d(rd_ptr_gray), .q(rd_ptr_gray_wr)
    );

    // read side
    logic             filled, take;
    logic [WIDTH-1:0] head;

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_ptr_crossing (
        .clk(rd_clk), .rst(rd_clear), .d(wr_ptr_gray), .q(wr_ptr_gray_rd)
    );

    assign filled = rd_ptr_gray != wr_ptr_gray_rd;
    assign head   = mem[rd_ptr[DEPTH_LOG2-1:0]];

    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_ptr      <= '0;
            rd_ptr_gray <= '0;
        end else if (take) begin
            rd_ptr      <= rd_ptr + 1'b1;
            rd_ptr_gray <= to_gray(rd_ptr + 1'b1);
        end
    end

    if (REGISTERED) begin : registered
        always_ff @(posedge rd_clk) begin
            if (rd_rst) rd_valid <= 1'b0;
            else if (!rd_valid || rd_ready) rd_valid <= filled;
        end

        always_ff @(posedge rd_clk) begin
            if (take) rd_data <= head;
        end

        assign take = filled && !rd_rst && (!rd_valid || rd_ready);
    end else begin : direct
        assign rd_valid = filled && !rd_rst;
        assign rd_data  = head;
        assign take     = rd_valid && rd_ready;
    end

endmodule
