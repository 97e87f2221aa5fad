`timescale 1ps / 1ps

// behavioural model for simulation only; the register powers up set
module FD1S3AY #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  CK,
    output reg Q
);

    initial Q = 1'b1;

    always @(posedge CK) Q <= D;

endmodule
