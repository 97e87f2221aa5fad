module lane_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  in_valid,
    output logic                  in_ready,
    input  logic [WIDTH-1:0]      in_data,
    output logic                  out_valid,
    input  logic                  out_ready,
    output logic [WIDTH-1:0]      out_data,
    output logic [DEPTH_LOG2:0]   level
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    // The read is asynchronous, so the memory stays in LUT RAM. In a block RAM the read would
    // start with 4.1 ns of clock to output inside the reader's pop loop.
    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];
    logic [DEPTH_LOG2:0] wr_ptr, rd_ptr;

    assign level     = wr_ptr - rd_ptr;
    assign in_ready  = wr_ptr[DEPTH_LOG2] == rd_ptr[DEPTH_LOG2] ||
                       wr_ptr[DEPTH_LOG2-1:0] != rd_ptr[DEPTH_LOG2-1:0];
    assign out_valid = wr_ptr != rd_ptr;
    assign out_data  = mem[rd_ptr[DEPTH_LOG2-1:0]];

    always_ff @(posedge clk) begin
        if (in_valid && in_ready) mem[wr_ptr[DEPTH_LOG2-1:0]] <= in_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wr_ptr <= '0;
            rd_ptr <= '0;
        end else begin
            if (in_valid && in_ready) wr_ptr <= wr_ptr + 1'b1;
            if (out_valid && out_ready) rd_ptr <= rd_ptr + 1'b1;
        end
    end

endmodule
