`timescale 1ps / 1ps

// behavioural model for simulation only
module OFS1P3BX (
    input  PD,
    input  D,
    input  SP,
    input  SCLK,
    output Q
);

    reg q;

    always @(posedge SCLK or posedge PD) begin
        if (PD)      q <= 1'b1;
        else if (SP) q <= D;
    end

    assign Q = q;

endmodule
