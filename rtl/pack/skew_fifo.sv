module skew_fifo #(
    parameter int WIDTH = 8,
    parameter int BLOCK_WIDTH = 0,
    parameter int DEPTH_LOG2 = 4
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

    localparam int FAST_WIDTH = WIDTH - BLOCK_WIDTH;

    logic [DEPTH_LOG2:0]   write_pointer, read_pointer;
    logic [DEPTH_LOG2-1:0] write_address, read_address;
    logic                  full, empty, write, load;

    assign full          = (write_pointer ^ read_pointer) == {1'b1, {DEPTH_LOG2{1'b0}}};
    assign empty         = write_pointer == read_pointer;
    assign in_ready      = !full && !rst;
    assign write         = in_valid && in_ready;
    assign load          = !empty && (!out_valid || out_ready);
    assign write_address = write_pointer[DEPTH_LOG2-1:0];
    assign read_address  = read_pointer[DEPTH_LOG2-1:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            out_valid     <= 1'b0;
        end else begin
            if (write) write_pointer <= write_pointer + 1'b1;
            if (load) read_pointer <= read_pointer + 1'b1;
            if (!out_valid || out_ready) out_valid <= !empty;
        end
    end

    // low bits in block RAM, whose read register is the output register. A write never
    // meets a read of the same entry, so the RAM is built without a bypass.
    if (BLOCK_WIDTH > 0) begin : g_block
        (* ram_style = "block", no_rw_check *) logic [BLOCK_WIDTH-1:0] mem [1 << DEPTH_LOG2];
        logic [BLOCK_WIDTH-1:0] read_data;

        always_ff @(posedge clk) begin
            if (write) mem[write_address] <= in_data[BLOCK_WIDTH-1:0];
        end

        always_ff @(posedge clk) begin
            if (load) read_data <= mem[read_address];
        end

        assign out_data[BLOCK_WIDTH-1:0] = read_data;
    end

    // high bits in distributed RAM with an output register
    if (FAST_WIDTH > 0) begin : g_fast
        (* ram_style = "distributed" *) logic [FAST_WIDTH-1:0] mem [1 << DEPTH_LOG2];
        logic [FAST_WIDTH-1:0] read_data;

        always_ff @(posedge clk) begin
            if (write) mem[write_address] <= in_data[WIDTH-1:BLOCK_WIDTH];
        end

        always_ff @(posedge clk) begin
            if (load) read_data <= mem[read_address];
        end

        assign out_data[WIDTH-1:BLOCK_WIDTH] = read_data;
    end

endmodule
