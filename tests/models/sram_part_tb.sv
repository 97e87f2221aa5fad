`timescale 1ps / 1ps

module sram_part_tb;

    localparam int HALF_PS = 3333;

    logic        clk = 1'b0;
    logic        sram_clk;
    logic [18:0] sram_addr = '0;
    wire  [35:0] sram_dq;
    logic        sram_ce_n = 1'b1, sram_adsc_n = 1'b1, sram_adv_n = 1'b1, sram_oe_n = 1'b1;
    logic        sram_bwe_n = 1'b1, sram_zz = 1'b0;
    logic [3:0]  sram_bw_n = '1;

    logic        dq_drive = 1'b0;
    logic [35:0] dq_out = '0;

    string fault;
    bit    aligned_clock;

    initial begin
        if (!$value$plusargs("fault=%s", fault)) fault = "none";
        aligned_clock = fault == "hold";
    end

    always #(HALF_PS) clk = !clk;

    // the part's clock rises in the middle of the controller's cycle, unless the hold fault aligns it
    assign sram_clk = aligned_clock ? clk : !clk;
    assign sram_dq = dq_drive ? dq_out : 'z;

    sram_part #(.ERROR_LIMIT(100)) part (.*);

    int errors = 0;

    function automatic logic [35:0] with_parity(logic [31:0] data);
        logic [35:0] word;
        word[31:0] = data;
        for (int j = 0; j < 4; j++) word[32 + j] = ^data[8 * j +: 8];
        return word;
    endfunction

    // controller cycles, each one clock
    task automatic idle_cycle();
        @(posedge clk);
        sram_adsc_n <= 1'b0;
        sram_ce_n <= 1'b1;
        sram_bwe_n <= 1'b1;
        sram_bw_n <= '1;
        dq_drive <= 1'b0;
    endtask

    task automatic suspend_cycle();
        @(posedge clk);
        sram_adsc_n <= 1'b1;
        sram_bwe_n <= 1'b1;
        sram_bw_n <= '1;
        dq_drive <= 1'b0;
    endtask

    task automatic write_cycle(logic [18:0] address, logic [35:0] data, logic [3:0] lanes);
        @(posedge clk);
        sram_adsc_n <= 1'b0;
        sram_ce_n <= 1'b0;
        sram_addr <= address;
        sram_bwe_n <= 1'b0;
        sram_bw_n <= ~lanes;
        sram_oe_n <= 1'b1;
        dq_drive <= 1'b1;
        dq_out <= data;
        if (fault == "setup") begin
            #(HALF_PS - 500);
            sram_addr <= address ^ 19'h1;
        end
    endtask

    // reads are checked on the part's second clock after the address
    logic [35:0] read_expect [$];
    bit          read_pending [$];

    task automatic read_cycle(logic [18:0] address, logic [35:0] expect_word);
        @(posedge clk);
        sram_adsc_n <= 1'b0;
        sram_ce_n <= 1'b0;
        sram_addr <= address;
        sram_bwe_n <= 1'b1;
        sram_bw_n <= '1;
        sram_oe_n <= 1'b0;
        dq_drive <= fault == "drive";
        dq_out <= 36'h5_a5a5_a5a5;
        read_expect.push_back(expect_word);
    endtask

    bit [1:0] read_stage = '0;
    logic [35:0] expect_stage [2];
    int reads_checked = 0;

    always @(posedge sram_clk) begin
        if (read_stage[1]) begin
            reads_checked++;
            if (sram_dq !== expect_stage[1]) begin
                errors++;
                $display("ERROR %0t ps: read %09h, expected %09h", $time, sram_dq, expect_stage[1]);
            end
        end
        read_stage = {read_stage[0], !sram_adsc_n && !sram_ce_n && sram_bwe_n};
        expect_stage[1] = expect_stage[0];
        if (!sram_adsc_n && !sram_ce_n && sram_bwe_n) begin
            if (read_expect.size() == 0) begin
                errors++;
                $display("ERROR %0t ps: read command without an expected word", $time);
            end else expect_stage[0] = read_expect.pop_front();
        end
    end

    initial begin
        logic [35:0] flipped, merged;
        repeat (4) @(posedge clk);
        for (int i = 0; i < 8; i++) idle_cycle();

        // a run of writes, two idle cycles, a run of reads
        for (int i = 0; i < 16; i++) write_cycle(19'(i * 4099), with_parity(32'h1234_0000 + i * 32'h0101_0101), 4'hf);
        write_cycle(19'h7ffff, with_parity(32'hdead_beef), 4'hf);
        write_cycle(19'h00100, with_parity(32'h5555_aaaa), 4'hf);
        read_cycle(19'h7ffff, with_parity(32'hdead_beef));
        for (int i = 0; i < 16; i++) read_cycle(19'(i * 4099), with_parity(32'h1234_0000 + i * 32'h0101_0101));

        // read to write turnaround
        if (fault == "turnaround") begin
            idle_cycle();
        end else if (fault == "suspend") begin
            suspend_cycle();
            suspend_cycle();
        end else begin
            idle_cycle();
            idle_cycle();
        end
        write_cycle(19'h00100, 36'h0_0000_00ff, 4'h1);
        merged = with_parity(32'h5555_aaaa);
        merged[32] = 1'b0;
        merged[7:0] = 8'hff;
        read_cycle(19'h00100, merged);

        // parity flip asked for on the command line
        if (fault == "none" && $test$plusargs("sram_flip_parity")) begin
            idle_cycle();
            idle_cycle();
            write_cycle(19'h00200, with_parity(32'h0000_0001), 4'hf);
            flipped = with_parity(32'h0000_0001);
            flipped[32] = !flipped[32];
            read_cycle(19'h00200, flipped);
        end

        if (fault == "unwritten") read_cycle(19'h00300, '0);
        if (fault == "adv") begin
            @(posedge clk);
            sram_adv_n <= 1'b0;
        end
        for (int i = 0; i < 6; i++) idle_cycle();
        repeat (4) @(posedge clk);

        $display("%0d reads checked, %0d reads, %0d writes, %0d turnarounds, model errors %0d, testbench errors %0d",
                 reads_checked, part.reads, part.writes, part.turnarounds, part.errors, errors);
        if (errors == 0 && part.errors == 0) $display("RESULT PASS");
        else $display("RESULT FAIL");
        $finish;
    end

endmodule
