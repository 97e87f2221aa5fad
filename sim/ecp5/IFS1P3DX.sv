`timescale 1ps / 1ps

// behavioural model for simulation only
module IFS1P3DX (
    input  CD,
    input  D,
    input  SP,
    input  SCLK,
    output Q
);

    reg q;

    always @(posedge SCLK or posedge CD) begin
        if (CD)      q <= 1'b0;
        else if (SP) q <= D;
    end

    assign Q = q;

endmodule
