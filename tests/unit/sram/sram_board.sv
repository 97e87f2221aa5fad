`timescale 1ps / 1ps

// Traces between the engine's SRAM pins and the part, with the FPGA's own output and input
// delays folded in. The direction of each data bit comes from the drivers at both ends, which
// the testbench passes in, because a delayed two-way wire cannot find it from the net alone.
module sram_board #(
    parameter int T_OUT    = 3000,  // I/O register to pin, clock and data alike (assumed)
    parameter int T_FLIGHT = 500,   // trace, either way (assumed)
    parameter int T_IN     = 1000   // pin to capture register, against the internal clock (assumed)
) (
    input  logic        fpga_clk,
    input  logic [18:0] fpga_addr,
    input  logic        fpga_ce_n,
    input  logic        fpga_adsc_n,
    input  logic        fpga_adv_n,
    input  logic        fpga_oe_n,
    input  logic        fpga_bwe_n,
    input  logic [3:0]  fpga_bw_n,
    input  logic        fpga_zz,
    inout  wire  [35:0] fpga_dq,
    input  logic [35:0] fpga_drive,
    input  logic [35:0] fpga_value,

    output logic        sram_clk,
    output logic [18:0] sram_addr,
    output logic        sram_ce_n,
    output logic        sram_adsc_n,
    output logic        sram_adv_n,
    output logic        sram_oe_n,
    output logic        sram_bwe_n,
    output logic [3:0]  sram_bw_n,
    output logic        sram_zz,
    inout  wire  [35:0] sram_dq,
    input  logic        part_drive,
    input  logic [35:0] part_value
);

    localparam int OUTWARD = T_OUT + T_FLIGHT;
    localparam int INWARD  = T_FLIGHT + T_IN;

    // Each delay is two halves in series, because the outward delay is longer than half a clock
    // period and a single delayed assignment would swallow the clock.
    logic        half_clk, half_ce_n, half_oe_n, half_bwe_n;
    logic [18:0] half_addr;
    logic [3:0]  half_bw_n;

    assign #(OUTWARD / 2) half_clk   = fpga_clk;
    assign #(OUTWARD / 2) half_addr  = fpga_addr;
    assign #(OUTWARD / 2) half_ce_n  = fpga_ce_n;
    assign #(OUTWARD / 2) half_oe_n  = fpga_oe_n;
    assign #(OUTWARD / 2) half_bwe_n = fpga_bwe_n;
    assign #(OUTWARD / 2) half_bw_n  = fpga_bw_n;

    assign #(OUTWARD - OUTWARD / 2) sram_clk   = half_clk;
    assign #(OUTWARD - OUTWARD / 2) sram_addr  = half_addr;
    assign #(OUTWARD - OUTWARD / 2) sram_ce_n  = half_ce_n;
    assign #(OUTWARD - OUTWARD / 2) sram_oe_n  = half_oe_n;
    assign #(OUTWARD - OUTWARD / 2) sram_bwe_n = half_bwe_n;
    assign #(OUTWARD - OUTWARD / 2) sram_bw_n  = half_bw_n;

    // constant pins
    assign sram_adsc_n = fpga_adsc_n;
    assign sram_adv_n  = fpga_adv_n;
    assign sram_zz     = fpga_zz;

    logic [35:0] out_drive, out_value, in_value, half_drive, half_value, half_in_value;
    logic        in_drive, half_in_drive;


    assign #(OUTWARD / 2) half_drive = fpga_drive;
    assign #(OUTWARD / 2) half_value = fpga_value;
    assign #(OUTWARD - OUTWARD / 2) out_drive = half_drive;
    assign #(OUTWARD - OUTWARD / 2) out_value = half_value;
    assign #(INWARD / 2) half_in_drive = part_drive;
    assign #(INWARD / 2) half_in_value = part_value;
    assign #(INWARD - INWARD / 2) in_drive = half_in_drive;
    assign #(INWARD - INWARD / 2) in_value = half_in_value;

    for (genvar i = 0; i < 36; i++) begin : bits
        assign sram_dq[i] = out_drive[i] ? out_value[i] : 1'bz;
        assign fpga_dq[i] = in_drive ? in_value[i] : 1'bz;
    end

endmodule
