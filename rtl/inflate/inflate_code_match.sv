module inflate_code_match #(
    parameter int          ADDR_BITS  = 11,
    parameter int          RANK_BITS  = 8,
    parameter bit          NARROW     = 1'b1,
    parameter bit          FROM_LIMIT = 1'b0,
    parameter logic [15:1] DOWN       = '0,
    parameter bit          SPLIT      = 1'b1,
    parameter int          SPLIT_BITS = 5
) (
    input  logic [15:0]                  peek,
    input  logic [15:1][15:0]            limit,
    input  logic [15:1][ADDR_BITS-1:0]   region,
    // a bank built without SPLIT ignores its split inputs, and one built with FROM_LIMIT its
    // offsets
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:1][RANK_BITS-1:0]   offset,
    input  logic [15:1][15:0]            split_limit,
    input  logic [15:1][SPLIT_BITS-1:0]  split_offset,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                         valid,
    output logic [15:1]                  hit,
    output logic [ADDR_BITS-1:0]         addr,
    output logic                         below_split,
    output logic [SPLIT_BITS-1:0]        split_addr
);

    // the first stream bit is the most significant code bit
    logic [14:0] reversed;
    always_comb for (int i = 0; i < 15; i++) reversed[14 - i] = peek[i];

    logic [15:0] below;
    logic [15:1] lower;
    logic [15:1][ADDR_BITS-1:0] candidate;
    logic [15:1][SPLIT_BITS-1:0] split_candidate;

    assign below[0] = 1'b0;

    // The rank of a code within its length is the code minus the first code of that length,
    // kept to the bits that the region of the length holds. A region filled downward takes
    // the rank inverted. A bank without FROM_LIMIT adds an offset after the select and gives a
    // canonical index, which is below 2 ** l for a code of length l, so the narrow sum is
    // exact. With FROM_LIMIT the first code of a length is twice the limit of the length
    // below, so the rank needs no offset register.
    for (genvar l = 1; l <= 15; l++) begin : g_length
        localparam int WIDTH = (NARROW && l < RANK_BITS) ? l : RANK_BITS;
        localparam int SPLIT_WIDTH = (l < SPLIT_BITS) ? l : SPLIT_BITS;
        logic [l-1:0] code;
        logic [WIDTH-1:0] rank;
        logic [WIDTH-1:0] slot;

        assign code = reversed[14 -: l];
        assign below[l] = {1'b0, code} < limit[l][l:0];
        assign hit[l] = below[l] && !below[l-1];

        if (FROM_LIMIT && l == 1) begin : g_first
            assign rank = WIDTH'(code);
        end else if (FROM_LIMIT) begin : g_limit
            assign rank = WIDTH'(code) - {limit[l-1][WIDTH-2:0], 1'b0};
        end else begin : g_offset
            assign rank = WIDTH'(code);
        end
        assign slot = DOWN[l] ? ~rank : rank;
        assign candidate[l] = region[l] | ADDR_BITS'(slot);

        if (SPLIT) begin : g_split
            logic [SPLIT_WIDTH-1:0] split_rank;
            assign lower[l] = {1'b0, code} < split_limit[l][l:0];
            assign split_rank = code[SPLIT_WIDTH-1:0];
            assign split_candidate[l] = SPLIT_BITS'(split_rank);
        end else begin : g_whole
            assign lower[l] = 1'b1;
            assign split_candidate[l] = '0;
        end
    end

    // One-hot select of the matching length. Offsets are selected beside the code and added
    // once, after the select, rather than in one adder per length.
    logic [ADDR_BITS-1:0]  addr_code, addr_offset;
    logic [SPLIT_BITS-1:0] split_code, split_add;

    always_comb begin
        addr_code   = '0;
        addr_offset = '0;
        split_code  = '0;
        split_add   = '0;
        below_split = 1'b0;
        for (int l = 1; l <= 15; l++) begin
            addr_code |= {ADDR_BITS{hit[l]}} & candidate[l];
            if (!FROM_LIMIT) addr_offset |= {ADDR_BITS{hit[l]}} & ADDR_BITS'(offset[l]);
            split_code |= {SPLIT_BITS{hit[l]}} & split_candidate[l];
            split_add |= {SPLIT_BITS{hit[l]}} & split_offset[l];
            below_split |= hit[l] && lower[l];
        end
        addr       = addr_code + addr_offset;
        split_addr = split_code + split_add;
    end

    assign valid = below[15];

endmodule
