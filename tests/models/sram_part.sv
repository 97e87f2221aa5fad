`timescale 1ps / 1ps

// 512K x 36 pipelined synchronous burst SRAM with single-cycle deselect, as seen at its pins.
// There is no ADSP or GW pin, so every access starts with sram_adsc_n. The burst counter is
// not modelled because the engine holds sram_adv_n high.
module sram_part #(
    // every figure below is assumed, taken as those of a 200 MHz speed grade run at 150 MHz
    parameter int T_CYCLE_MIN = 5000,  // clock period
    parameter int T_HIGH_MIN  = 2000,  // clock high and low times
    parameter int T_SETUP     = 1400,  // address, control and write data before the clock
    parameter int T_HOLD      = 400,   // the same after the clock
    parameter int T_CO        = 3000,  // clock to read data valid
    parameter int T_OH        = 1300,  // read data held after the next clock
    parameter int T_CLZ       = 1300,  // clock to output driven
    parameter int T_CHZ       = 3000,  // clock to output released
    parameter int T_OEV       = 3000,  // oe_n low to read data valid
    parameter int T_OELZ      = 0,     // oe_n low to output driven
    parameter int T_OEHZ      = 3000,  // oe_n high to output released
    parameter int ERROR_LIMIT = 1      // the simulation stops at this many errors
) (
    input  logic        sram_clk,
    input  logic [18:0] sram_addr,
    inout  wire  [35:0] sram_dq,
    input  logic        sram_ce_n,
    input  logic        sram_adsc_n,
    input  logic        sram_adv_n,
    input  logic        sram_oe_n,
    input  logic        sram_bwe_n,
    input  logic [3:0]  sram_bw_n,
    input  logic        sram_zz
);

    localparam int WORDS = 1 << 19;

    // storage, byte j is dq[8j+7:8j] with its parity bit dq[32+j]
    logic [35:0] memory [WORDS];
    logic [3:0]  written [WORDS];
    int          flip_address [8];
    logic [3:0]  flip_lanes [8];
    int          flip_count = 0;

    int errors = 0;
    int reads = 0, writes = 0, deselects = 0, turnarounds = 0;

    function automatic void fail(string message);
        errors++;
        $display("ERROR %0t ps: sram_part: %s", $time, message);
        if (errors >= ERROR_LIMIT) $fatal(1, "sram_part: %0d errors", errors);
    endfunction

    // Icarus Verilog 13 gives $isunknown of a concatenation as 1, so a reduction is used instead
    function automatic bit unknown(logic [63:0] value);
        return (^value) === 1'bx;
    endfunction

    function automatic logic [35:0] lane_bits(logic [3:0] lanes);
        logic [35:0] bits;
        for (int j = 0; j < 4; j++) begin
            bits[8 * j +: 8] = {8{lanes[j]}};
            bits[32 + j] = lanes[j];
        end
        return bits;
    endfunction

    // parity flips for parity-error cases
    task automatic flip_parity(input int address, input int lane);
        if (written[address][lane] !== 1'b1) fail($sformatf("parity flip at %05h lane %0d, never written", address, lane));
        memory[address][32 + lane] = !memory[address][32 + lane];
        $display("note %0t ps: sram_part: parity bit of lane %0d at %05h flipped", $time, lane, address);
    endtask

    task automatic flip_parity_after_write(input int address, input int lane);
        if (flip_count == 8) $fatal(1, "sram_part: more than 8 parity flips");
        flip_address[flip_count] = address;
        flip_lanes[flip_count] = 4'b0001 << lane;
        flip_count++;
    endtask

    initial begin
        int address, lane;
        for (int a = 0; a < WORDS; a++) written[a] = 4'b0000;
        if ($value$plusargs("sram_flip_parity=%h", address)) begin
            if (!$value$plusargs("sram_flip_lane=%d", lane)) lane = 0;
            flip_parity_after_write(address, lane);
            $display("note: sram_part flips parity bit %0d of word %05h after every write to it", lane, address);
        end
    end

    // output drive, from the clock side and from oe_n
    bit          core_drive = 1'b0, core_valid = 1'b0;
    logic [35:0] core_data = '0;
    int          core_generation = 0;
    bit          oe_drive = 1'b0, oe_valid = 1'b0;
    int          oe_generation = 0;

    wire         driving = core_drive && oe_drive;

    // setup and hold against sram_clk
    realtime addr_change = -1.0e9, ce_change = -1.0e9, adsc_change = -1.0e9, adv_change = -1.0e9;
    realtime bwe_change = -1.0e9, bw_change = -1.0e9, dq_change = -1.0e9;
    realtime last_edge = -1.0e9, last_fall = -1.0e9;
    bit      edge_used_addr = 1'b0, edge_used_bw = 1'b0, edge_used_dq = 1'b0, edge_known = 1'b0;
    bit      armed = 1'b0;

    function automatic void hold_check(string name, bit used);
        if (armed && used && $realtime - last_edge < T_HOLD)
            fail($sformatf("%s changed %0.0f ps after the clock, hold is %0d ps", name, $realtime - last_edge, T_HOLD));
    endfunction

    always @(sram_addr)   begin addr_change = $realtime; hold_check("sram_addr", edge_used_addr); end
    always @(sram_ce_n)   begin ce_change = $realtime; hold_check("sram_ce_n", edge_used_addr); end
    always @(sram_adsc_n) begin adsc_change = $realtime; hold_check("sram_adsc_n", edge_known); end
    always @(sram_adv_n)  begin adv_change = $realtime; hold_check("sram_adv_n", edge_known); end
    always @(sram_bwe_n)  begin bwe_change = $realtime; hold_check("sram_bwe_n", edge_known); end
    always @(sram_bw_n)   begin bw_change = $realtime; hold_check("sram_bw_n", edge_used_bw); end
    always @(sram_dq)     begin dq_change = $realtime; if (!driving) hold_check("sram_dq write data", edge_used_dq); end

    function automatic void setup_check(string name, realtime changed);
        if ($realtime - changed < T_SETUP)
            fail($sformatf("%s changed %0.0f ps before the clock, setup is %0d ps", name, $realtime - changed, T_SETUP));
    endfunction

    // output pipeline: the register loaded at each clock and the bus it drives
    bit          selected = 1'b0;
    logic [18:0] burst_addr = '0;
    bit          stage_valid = 1'b0;
    logic [35:0] stage_data = '0;
    bit          last_was_read = 1'b0, last_was_write = 1'b0;

    // outside its valid window the bus carries the inverted word, so a sample there fails parity
    wire  [35:0] drive_value = core_valid && oe_valid ? core_data : ~core_data;

    assign sram_dq = driving ? drive_value : 'z;

    realtime drive_start = -1.0e9, drive_end = -1.0e9;

    bit driving_before = 1'b0;

    always @(driving) begin
        if (driving && !driving_before) drive_start = $realtime;
        if (!driving && driving_before) drive_end = $realtime;
        driving_before = driving;
    end

    // another driver on the bus while the part drives it
    always @(sram_dq or driving or drive_value) begin
        #0;
        if (driving && sram_dq !== drive_value)
            fail($sformatf("bus contention: the part drives %09h and the bus reads %09h", drive_value, sram_dq));
    end

    always @(sram_oe_n) begin
        int generation;
        generation = ++oe_generation;
        if (sram_oe_n === 1'b0) begin
            fork
                begin #(T_OELZ); if (generation == oe_generation) oe_drive = 1'b1; end
                begin #(T_OEV); if (generation == oe_generation) oe_valid = 1'b1; end
            join_none
        end else begin
            oe_valid = 1'b0;
            fork
                begin #(T_OEHZ); if (generation == oe_generation) oe_drive = 1'b0; end
            join_none
        end
    end

    task automatic load_output(bit valid, logic [35:0] data);
        int generation;
        bit was_valid;
        generation = ++core_generation;
        was_valid = core_drive;
        fork
            begin
                #(T_OH);
                if (generation == core_generation) core_valid = 1'b0;
            end
            begin
                if (valid) begin
                    #(T_CLZ);
                    if (generation == core_generation) core_drive = 1'b1;
                end
            end
            begin
                if (valid) begin
                    #(T_CO);
                    if (generation == core_generation) begin
                        core_data = data;
                        core_valid = 1'b1;
                    end
                end else if (was_valid) begin
                    #(T_CHZ);
                    if (generation == core_generation) core_drive = 1'b0;
                end
            end
        join_none
    endtask

    // clock checks
    // a short clock pulse is harmless while the part is deselected and sees no strobe
    bit edge_active = 1'b0;

    always @(negedge sram_clk) begin
        if (armed && edge_active && $realtime - last_edge < T_HIGH_MIN)
            fail($sformatf("clock high for %0.0f ps, at least %0d needed", $realtime - last_edge, T_HIGH_MIN));
        last_fall = $realtime;
    end

    // commands
    always @(posedge sram_clk) begin
        bit known, write, read;
        logic [3:0] lanes;
        logic [35:0] data, mask;

        known = !unknown({sram_adsc_n, sram_adv_n, sram_bwe_n, sram_zz})
                && (sram_adsc_n || !unknown(sram_ce_n));

        if (armed) begin
            if (!known) fail($sformatf("unknown control pins adsc_n %b adv_n %b bwe_n %b zz %b ce_n %b",
                                       sram_adsc_n, sram_adv_n, sram_bwe_n, sram_zz, sram_ce_n));
            if ((selected || sram_adsc_n === 1'b0) && $realtime - last_edge < T_CYCLE_MIN)
                fail($sformatf("clock period %0.0f ps, at least %0d needed", $realtime - last_edge, T_CYCLE_MIN));
            if ((selected || sram_adsc_n === 1'b0) && $realtime - last_fall < T_HIGH_MIN)
                fail($sformatf("clock low for %0.0f ps, at least %0d needed", $realtime - last_fall, T_HIGH_MIN));
            if (sram_zz !== 1'b0) fail("sram_zz is not held low");
            if (sram_adv_n !== 1'b1) fail("sram_adv_n is not held high, burst advance is not used");
            setup_check("sram_adsc_n", adsc_change);
            setup_check("sram_adv_n", adv_change);
            setup_check("sram_bwe_n", bwe_change);
        end

        // decode: a strobe starts an access or deselects, otherwise a selected part repeats its address
        write = 1'b0;
        read = 1'b0;
        lanes = sram_bwe_n === 1'b0 ? ~sram_bw_n : 4'b0000;
        if (armed && known) begin
            if (sram_adsc_n === 1'b0) begin
                setup_check("sram_ce_n", ce_change);
                if (sram_ce_n === 1'b0) begin
                    setup_check("sram_addr", addr_change);
                    if (unknown(sram_addr)) fail("unknown address with sram_adsc_n low");
                    selected = 1'b1;
                    burst_addr = sram_addr;
                end else begin
                    selected = 1'b0;
                    deselects++;
                end
            end
            if (selected) begin
                if (sram_bwe_n === 1'b0) setup_check("sram_bw_n", bw_change);
                if (unknown(lanes)) fail("unknown byte write selects");
                write = lanes != 4'b0000;
                read = !write;
            end
        end

        // write data is taken at the same clock as its address
        if (write) begin
            setup_check("sram_dq write data", dq_change);
            if (driving || drive_end > $realtime - T_SETUP)
                fail($sformatf("bus contention: write at %05h while the part drives the bus or released it %0.0f ps ago",
                               burst_addr, $realtime - drive_end));
            mask = lane_bits(lanes);
            data = sram_dq;
            if (unknown(data & mask)) fail($sformatf("write at %05h with unknown data %09h", burst_addr, data));
            memory[burst_addr] = (memory[burst_addr] & ~mask) | (data & mask);
            written[burst_addr] = written[burst_addr] | lanes;
            for (int f = 0; f < flip_count; f++)
                if (flip_address[f] == int'(burst_addr)) memory[burst_addr][35:32] = memory[burst_addr][35:32] ^ flip_lanes[f];
            writes++;
            if (last_was_read) turnarounds++;
            fork
                begin
                    realtime write_time;
                    write_time = $realtime;
                    #(T_HOLD);
                    if (driving || drive_start > write_time) fail("bus contention: the part drives the bus inside the hold of a write");
                end
            join_none
        end

        if (read) begin
            if (written[burst_addr] != 4'b1111)
                fail($sformatf("read of %05h, written lanes %04b", burst_addr, written[burst_addr]));
            reads++;
            if (last_was_write) turnarounds++;
        end
        if (write || read) begin
            last_was_read = read;
            last_was_write = write;
        end

        // the output register takes the previous clock's read
        load_output(stage_valid, stage_data);
        stage_valid = read;
        stage_data = memory[burst_addr];

        // checks start at the clock after the first one with known controls
        if (known && $realtime > 0) armed = 1'b1;
        edge_known = armed;
        edge_active = selected || sram_adsc_n === 1'b0;
        edge_used_addr = armed && sram_adsc_n === 1'b0;
        edge_used_bw = armed && sram_bwe_n === 1'b0;
        edge_used_dq = write;
        last_edge = $realtime;
    end

    final begin
        if (errors != 0) $display("ERROR sram_part: %0d errors", errors);
    end

endmodule
