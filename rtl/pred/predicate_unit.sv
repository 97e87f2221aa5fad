module predicate_unit
    import sambar_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 scan_valid,
    output logic                 scan_ready,
    input  predicate_t           scan_predicate,

    input  logic                 in_valid,
    output logic                 in_ready,
    input  logic [3:0][31:0]     in_value,
    input  logic [2:0]           in_count,
    input  logic [3:0]           in_failed,
    input  logic                 in_end,

    output logic                 out_valid,
    input  logic                 out_ready,
    output logic [3:0][31:0]     out_value,
    output logic [2:0]           out_count,
    output logic [3:0]           out_failed,
    output logic                 out_end,
    output logic [3:0]           out_match
);

    // configuration
    logic [31:0]      lower_key, upper_key;
    logic             sign_flip, lower_enable, upper_enable, set_enable;
    logic [7:0]       set_mask;
    logic [7:0][31:0] set_value;

    // signed bounds compare as unsigned once the sign bits are inverted
    always_ff @(posedge clk) begin
        if (scan_valid && scan_ready) begin
            sign_flip    <= scan_predicate.signed_compare;
            lower_key    <= scan_predicate.lower ^ {scan_predicate.signed_compare, 31'd0};
            upper_key    <= scan_predicate.upper ^ {scan_predicate.signed_compare, 31'd0};
            lower_enable <= scan_predicate.lower_enable;
            upper_enable <= scan_predicate.upper_enable;
            set_enable   <= scan_predicate.set_enable;
            for (int k = 0; k < 8; k++) set_mask[k] <= 4'(k) < scan_predicate.set_size;
            set_value    <= {scan_predicate.set7, scan_predicate.set6, scan_predicate.set5,
                             scan_predicate.set4, scan_predicate.set3, scan_predicate.set2,
                             scan_predicate.set1, scan_predicate.set0};
        end
    end

    // pipeline control
    logic compare_valid;
    logic compare_advance, output_advance;

    assign output_advance  = !out_valid || out_ready;
    assign compare_advance = !compare_valid || output_advance;
    assign in_ready        = compare_advance && !rst;
    assign scan_ready      = !compare_valid && !out_valid && !rst;

    // compare stage
    logic [3:0][31:0] compare_value;
    logic [2:0]       compare_count;
    logic [3:0]       compare_failed;
    logic             compare_end;
    logic [3:0]       above_lower, below_upper;
    logic [7:0]       set_equal [4];

    always_ff @(posedge clk) begin
        if (rst) begin
            compare_valid <= 1'b0;
        end else if (compare_advance) begin
            compare_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (compare_advance && in_valid) begin
            compare_value  <= in_value;
            compare_count  <= in_count;
            compare_failed <= in_failed;
            compare_end    <= in_end;
            for (int i = 0; i < 4; i++) begin
                // strict less-than maps to a bare carry chain, without an equality term
                above_lower[i] <= !((in_value[i] ^ {sign_flip, 31'd0}) < lower_key);
                below_upper[i] <= !(upper_key < (in_value[i] ^ {sign_flip, 31'd0}));
                for (int k = 0; k < 8; k++) set_equal[i][k] <= in_value[i] == set_value[k];
            end
        end
    end

    // reduce stage
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (output_advance) begin
            out_valid <= compare_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (output_advance && compare_valid) begin
            out_value  <= compare_value;
            out_count  <= compare_count;
            out_failed <= compare_failed;
            out_end    <= compare_end;
            for (int i = 0; i < 4; i++) begin
                out_match[i] <= (!lower_enable || above_lower[i])
                             && (!upper_enable || below_upper[i])
                             && (!set_enable || |(set_equal[i] & set_mask))
                             && 3'(i) < compare_count;
            end
        end
    end

endmodule
