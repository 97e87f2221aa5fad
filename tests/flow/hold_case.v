module hold_case (
    input  wire clk,
    input  wire d,
    output wire q
);

    // the launching register's clock comes three LUTs late, so the capture edge
    // arrives first and the path fails hold
    wire c1, c2, clk_late;
    LUT4 #(.INIT(16'haaaa)) delay1 (.A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(c1));
    LUT4 #(.INIT(16'haaaa)) delay2 (.A(c1), .B(1'b0), .C(1'b0), .D(1'b0), .Z(c2));
    LUT4 #(.INIT(16'haaaa)) delay3 (.A(c2), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_late));

    reg launch, capture;

    always @(posedge clk_late) launch <= d;
    always @(posedge clk) capture <= launch;

    assign q = capture;

endmodule
