package sambar_pkg;

    // link framing
    localparam logic [7:0]  SOF          = 8'hA7;
    localparam logic [63:0] RX_FILLER    = 64'hBCBC_BCBC_BCBC_BCBC;
    localparam logic [31:0] TX_FILLER    = 32'hBCBC_BCBC;
    localparam logic [7:0]  TRAIN_BYTE   = 8'b0001_0111;

    // the training pattern as it arrives in received words, bit k of every pair in bits 16k+15:16k
    localparam logic [63:0] RX_TRAIN_LOW  = {{16{TRAIN_BYTE[3]}}, {16{TRAIN_BYTE[2]}}, {16{TRAIN_BYTE[1]}}, {16{TRAIN_BYTE[0]}}};
    localparam logic [63:0] RX_TRAIN_HIGH = {{16{TRAIN_BYTE[7]}}, {16{TRAIN_BYTE[6]}}, {16{TRAIN_BYTE[5]}}, {16{TRAIN_BYTE[4]}}};
    localparam int          RX_MAX_WORDS = 32;
    localparam int          TX_MAX_WORDS = 64;
    localparam int          NUM_RX_VCS   = 9;
    localparam int          NUM_TX_VCS   = 2;

    localparam logic [3:0] RX_TYPE_DATA = 4'd0;
    localparam logic [3:0] RX_TYPE_IDLE = 4'd1;

    localparam logic [3:0] TX_TYPE_RESULT   = 4'd0;
    localparam logic [3:0] TX_TYPE_IDLE     = 4'd1;
    localparam logic [3:0] TX_TYPE_STATUS   = 4'd2;
    localparam logic [3:0] TX_TYPE_REGREPLY = 4'd3;
    localparam logic [3:0] TX_TYPE_TRAINREQ = 4'd4;
    localparam logic [3:0] TX_TYPE_LINKUP   = 4'd5;

    // control opcodes on VC 0
    localparam logic [7:0] OP_REG_WRITE = 8'd1;
    localparam logic [7:0] OP_REG_READ  = 8'd2;
    localparam logic [7:0] OP_SCAN      = 8'd3;

    // page status
    localparam logic [3:0] ST_GOOD         = 4'd0;
    localparam logic [3:0] ST_SEQ_GAP      = 4'd1;
    localparam logic [3:0] ST_LINK_DOWN    = 4'd2;
    localparam logic [3:0] ST_BAD_DEFLATE  = 4'd3;
    localparam logic [3:0] ST_CRC          = 4'd4;
    localparam logic [3:0] ST_ISIZE        = 4'd5;
    localparam logic [3:0] ST_PARITY       = 4'd6;
    localparam logic [3:0] ST_DESCRIPTOR   = 4'd7;
    localparam logic [3:0] ST_MISSING      = 4'd8;
    localparam logic [3:0] ST_RESET        = 4'd9;
    localparam logic [3:0] ST_BAD_BODY     = 4'd10;

    // descriptor encodings
    localparam logic [3:0] ENC_BITPACKED = 4'd0;
    localparam logic [3:0] ENC_HYBRID    = 4'd1;
    localparam logic [3:0] ENC_DICT_IDX  = 4'd2;

    typedef struct packed {
        // word 3
        logic [15:0] zero3;
        logic [15:0] row_group;
        logic [31:0] crc;
        // word 2
        logic [31:0] raw_bytes;
        logic [31:0] link_bytes;
        // word 1
        logic [31:0] first_row;
        logic [31:0] value_count;
        // word 0
        logic [15:0] page_index;
        logic [15:0] tag;
        logic [13:0] zero0;
        logic [5:0]  width;
        logic        dict_sram;
        logic        last_page;
        logic        deflate;
        logic        msb_first;
        logic [3:0]  encoding;
        logic [3:0]  kind;
    } descriptor_t;

    typedef struct packed {
        logic [31:0] set7, set6, set5, set4, set3, set2, set1, set0;
        logic [3:0]  set_size;
        logic        set_enable;
        logic        upper_enable;
        logic        lower_enable;
        logic        signed_compare;
        logic [31:0] upper;
        logic [31:0] lower;
    } predicate_t;

    typedef struct packed {
        logic [18:0] staging_size;
        logic [18:0] staging_base;
        logic [3:0][18:0] dict_base;
        logic [15:0] truth_table;
        logic [1:0]  value_width;
        logic        values_mode;
        logic [31:0] row_count;
        logic [15:0] row_group;
        logic [3:0]  output_mask;
        logic [3:0]  active_mask;
    } scan_t;

    // CRC-32 of IEEE 802.3 and zlib, reflected, one byte at a time
    function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
        logic [31:0] c;
        c = crc ^ {24'd0, data};
        for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
        return c;
    endfunction

    // Gray code of counts up to 12 bits; narrower counts are zero-extended and the
    // result is truncated
    function automatic logic [11:0] gray_of(logic [11:0] count);
        return count ^ (count >> 1);
    endfunction

    // each bit is the xor of the gray bits above it, written flat so that it maps
    // to a balanced tree rather than a chain
    function automatic logic [11:0] count_of(logic [11:0] gray);
        logic [11:0] count;
        for (int i = 0; i < 12; i++) count[i] = ^(gray >> i);
        return count;
    endfunction

    // short sums and compares, written as gates so that synthesis maps them to LUTs:
    // a carry chain under about ten bits takes more logic cells than the LUTs it
    // replaces. Narrower operands are zero-extended and the result truncated.
    function automatic logic [7:0] short_sum(logic [7:0] a, logic [7:0] b, logic carry_in);
        logic [7:0] generate_bits, propagate_bits;
        generate_bits  = {a[6:0] & b[6:0], carry_in};
        propagate_bits = {a[6:0] ^ b[6:0], 1'b0};
        // prefix carries in three steps, so that the sum stays three LUTs deep
        for (int span = 1; span < 8; span *= 2) begin
            for (int i = 7; i >= span; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
            end
        end
        return a ^ b ^ generate_bits;
    endfunction

    function automatic logic [7:0] short_difference(logic [7:0] a, logic [7:0] b);
        return short_sum(a, ~b, 1'b1);
    endfunction

    function automatic logic short_less(logic [7:0] a, logic [7:0] b);
        logic [7:0] below, equal;
        below = ~a & b;
        equal = ~(a ^ b);
        // each group takes its upper half's verdict unless that half is equal
        for (int span = 1; span < 8; span *= 2) begin
            for (int i = 0; i < 8 - span; i++) begin
                below[i] = below[i+span] | (equal[i+span] & below[i]);
                equal[i] = equal[i+span] & equal[i];
            end
        end
        return below[0];
    endfunction

endpackage
