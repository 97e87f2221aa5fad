module reset_copy_case (
    input  logic       clk,
    input  logic       rst_root,
    input  logic [7:0] d,
    output logic [7:0] q
);

    logic [7:0] unit_rst;

    for (genvar i = 0; i < 8; i++) begin : unit
`ifdef INFERRED
        (* reset_copy, keep *) logic copy_q;

        always_ff @(posedge clk) copy_q <= rst_root;

        assign unit_rst[i] = copy_q;
`else
        reset_copy copy (.clk, .rst_in(rst_root), .rst(unit_rst[i]));
`endif

        always_ff @(posedge clk) begin
            if (unit_rst[i]) q[i] <= 1'b0;
            else             q[i] <= q[i] ^ d[i];
        end
    end

endmodule
