module inflate_window_bank (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [12:0] write_addr,
    input  logic [7:0]  write_data,
    input  logic        read_enable,
    input  logic [12:0] read_addr,
    output logic [7:0]  read_data
);

    // Four 8192 x 2 slices, one block RAM each, so no output mux follows the RAMs. The copy
    // unit never uses a byte read on the edge that writes it, so a collision is left undefined
    // and no bypass is built.
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        (* no_rw_check *) logic [1:0] mem [8192];

        always_ff @(posedge clk) begin
            if (write_enable) mem[write_addr] <= write_data[2*slice +: 2];
        end

        always_ff @(posedge clk) begin
            if (read_enable) read_data[2*slice +: 2] <= mem[read_addr];
        end
    end

endmodule
