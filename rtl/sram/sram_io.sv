module sram_io (
    input  logic        clk,
    input  logic        rst,

    input  logic        cmd_access,
    input  logic        cmd_write,
    input  logic        cmd_oe_n,
    input  logic [18:0] cmd_addr,
    input  logic [35:0] cmd_data,
    output logic [35:0] capture,
    output logic [35:0] dq_drive,

    output logic        sram_clk,
    output logic [18:0] sram_addr,
    inout  wire  [35:0] sram_dq,
    output logic        sram_ce_n,
    output logic        sram_adsc_n,
    output logic        sram_adv_n,
    output logic        sram_oe_n,
    output logic        sram_bwe_n,
    output logic [3:0]  sram_bw_n,
    output logic        sram_zz
);

    // The SRAM clock is the sram clock inverted, so that the part samples each command half a
    // cycle after the I/O registers launch it. It keeps running through a reset, because a cut
    // clock pulse would reach the part while it may be selected.
    ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

    // address and controls
    for (genvar i = 0; i < 19; i++) begin : address
        OFS1P3DX register (.SCLK(clk), .SP(1'b1), .CD(rst), .D(cmd_addr[i]), .Q(sram_addr[i]));
    end

    OFS1P3BX chip_enable    (.SCLK(clk), .SP(1'b1), .PD(rst), .D(!cmd_access), .Q(sram_ce_n));
    OFS1P3BX output_enable  (.SCLK(clk), .SP(1'b1), .PD(rst), .D(cmd_oe_n), .Q(sram_oe_n));
    OFS1P3BX write_enable   (.SCLK(clk), .SP(1'b1), .PD(rst), .D(!(cmd_access && cmd_write)), .Q(sram_bwe_n));

    for (genvar i = 0; i < 4; i++) begin : byte_write
        OFS1P3BX register (.SCLK(clk), .SP(1'b1), .PD(rst), .D(!(cmd_access && cmd_write)), .Q(sram_bw_n[i]));
    end

    // Every cycle strobes an address, so an idle cycle is a deselect. A cycle without the strobe
    // would repeat the last access, and a repeated read keeps the part driving the bus.
    assign sram_adsc_n = 1'b0;
    assign sram_adv_n  = 1'b1;
    assign sram_zz     = 1'b0;

    // data: output, output enable and capture registers of each pin. dq_drive shows which pins
    // the engine drives, for the testbench's board model, and is left open in the design.
    for (genvar i = 0; i < 36; i++) begin : data
        logic drive_data, release_pin, pin_in;

        OFS1P3DX data_out (.SCLK(clk), .SP(1'b1), .CD(rst), .D(cmd_data[i]), .Q(drive_data));
        OFS1P3BX tristate (.SCLK(clk), .SP(1'b1), .PD(rst), .D(!(cmd_access && cmd_write)), .Q(release_pin));
        BB       pad      (.I(drive_data), .T(release_pin), .O(pin_in), .B(sram_dq[i]));
        IFS1P3DX data_in  (.SCLK(clk), .SP(1'b1), .CD(rst), .D(pin_in), .Q(capture[i]));

        assign dq_drive[i] = !release_pin;
    end

endmodule
