module rx_train #(
    parameter int SETTLE_CYCLES = 8,
    parameter int SAMPLE_CYCLES = 32,
    parameter int MIN_EYE_TAPS = 16
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             start,
    output logic             done,
    output logic             failed,
    output logic [15:0][6:0] tap,

    input  logic [15:0][3:0] nibble,
    output logic             delay_load,
    output logic [15:0]      delay_move,

    output logic             word_valid,
    output logic [63:0]      word
);

    localparam int TAPS = 128;
    localparam int WAIT_BITS = $clog2(SETTLE_CYCLES + SAMPLE_CYCLES + 1);

    typedef enum logic [3:0] {
        S_LOAD,
        S_SETTLE,
        S_SAMPLE,
        S_RECORD,
        S_STEP,
        S_CENTRE,
        S_CENTRE_STEP,
        S_CENTRE_GAP,
        S_PHASE,
        S_SELECT,
        S_VERIFY,
        S_DONE,
        S_FAIL
    } state_t;

    state_t               state;
    logic [WAIT_BITS-1:0] wait_count;
    logic [6:0]           step;
    logic [3:0]           pair;
    logic                 toggle;

    // nibble history per pair, newest nibble on top, earliest bit at bit 0
    logic [15:0][3:0]  nibble_q;
    logic [15:0][15:0] history;

    always_ff @(posedge clk) begin
        nibble_q <= nibble;
        toggle <= rst ? 1'b0 : !toggle;
    end

    // per-pair logic is generated, not looped, to keep the pair index constant where a bit
    // range of the pair is selected, because Icarus rejects a variable index there
    for (genvar p = 0; p < 16; p++) begin : pair_history
        always_ff @(posedge clk) history[p] <= {nibble_q[p], history[p][15:4]};
    end

    // a pair is clean while its pattern repeats every eight bits
    logic [15:0] clean, clean_all;

    for (genvar p = 0; p < 16; p++) begin : pair_clean
        always_ff @(posedge clk) clean[p] <= history[p][15:8] == history[p][7:0];
    end

    // eye bookkeeping, one pair every two cycles: read, then update
    logic [6:0] run_start [16];
    logic [7:0] run_length [16];
    logic [6:0] best_start [16];
    logic [7:0] best_length [16];

    logic       update, record_clean, record_run_zero, better;
    logic [6:0] record_run_start, record_best_start, run_start_next;
    logic [7:0] record_run_length, record_best_length, run_length_next;

    assign run_length_next = record_clean ? record_run_length + 1'b1 : 8'd0;
    assign run_start_next  = record_run_zero ? step : record_run_start;
    assign better          = record_clean && record_run_length >= record_best_length;

    always_ff @(posedge clk) begin
        if (state == S_RECORD) begin
            if (!update) begin
                record_clean       <= clean_all[pair];
                record_run_start   <= step == 0 ? 7'd0 : run_start[pair];
                record_run_length  <= step == 0 ? 8'd0 : run_length[pair];
                record_run_zero    <= step == 0 || run_length[pair] == 8'd0;
                record_best_start  <= step == 0 ? 7'd0 : best_start[pair];
                record_best_length <= step == 0 ? 8'd0 : best_length[pair];
            end else begin
                run_length[pair]  <= run_length_next;
                run_start[pair]   <= run_start_next;
                best_length[pair] <= better ? run_length_next : record_best_length;
                best_start[pair]  <= better ? run_start_next : record_best_start;
            end
        end
    end

    // bit and word alignment: a slip of 4a + b bits selects bits b to b + 3 of a
    // pair's two newest nibbles, then delays them by a nibbles, in two registered stages
    logic [15:0][3:0] slip;
    logic [15:0][3:0] shifted, shifted_one, shifted_two;
    logic [15:0][3:0] aligned;
    logic [3:0]       aligned_last;
    logic [15:0][2:0] phase;
    logic [15:0]      phase_found;
    logic             all_found;
    logic [2:0]       phase_reference;

    for (genvar p = 0; p < 16; p++) begin : pair_align
        always_ff @(posedge clk) begin
            case (slip[p][1:0])
                2'd0:    shifted[p] <= history[p][15:12];
                2'd1:    shifted[p] <= history[p][14:11];
                2'd2:    shifted[p] <= history[p][13:10];
                default: shifted[p] <= history[p][12:9];
            endcase
            shifted_one[p] <= shifted[p];
            shifted_two[p] <= shifted_one[p];
        end

        always_comb begin
            case (slip[p][3:2])
                2'd0:    aligned[p] = shifted[p];
                2'd1:    aligned[p] = shifted_one[p];
                default: aligned[p] = shifted_two[p];
            endcase
        end
    end

    // pair p carries bit 16k + p in bit time k
    logic [15:0][3:0] aligned_q;

    logic        mismatch;
    logic [15:0] differs;

    always_ff @(posedge clk) begin
        aligned_q    <= aligned;
        aligned_last <= aligned_q[0];
        differs[0]   <= !(aligned_q[0] == 4'h7 && aligned_last == 4'h1) &&
                        !(aligned_q[0] == 4'h1 && aligned_last == 4'h7);
        for (int p = 1; p < 16; p++) differs[p] <= aligned_q[p] != aligned_q[0];
        mismatch <= differs != '0;
    end

    for (genvar p = 0; p < 16; p++) begin : pair_word
        for (genvar k = 0; k < 4; k++) begin : bit_time
            assign word[16*k + p] = aligned_q[p][k];
        end
    end

    // the phase search ends at least 16 cycles before this is read
    always_ff @(posedge clk) all_found <= phase_found == '1;

    function automatic logic [3:0] select_slip(logic [2:0] own, logic [2:0] reference);
        logic [2:0] offset;
        offset = own - reference;
        return {offset[2], offset} + {2'b01, reference[1:0]};
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            state      <= S_LOAD;
            wait_count <= '0;
            step       <= '0;
            pair       <= '0;
            update     <= 1'b0;
            slip       <= '0;
            delay_load <= 1'b1;
            delay_move <= '0;
            done       <= 1'b0;
            failed     <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            delay_move <= '0;
            wait_count <= wait_count + 1'b1;

            case (state)
                S_LOAD: begin
                    delay_load <= 1'b1;
                    step       <= '0;
                    pair       <= '0;
                    if (wait_count == 3) begin
                        delay_load <= 1'b0;
                        wait_count <= '0;
                        state      <= S_SETTLE;
                    end
                end

                // eye scan, all pairs at once
                S_SETTLE: begin
                    clean_all <= '1;
                    if (wait_count == WAIT_BITS'(SETTLE_CYCLES - 1)) begin
                        wait_count <= '0;
                        state      <= S_SAMPLE;
                    end
                end

                S_SAMPLE: begin
                    update    <= 1'b0;
                    clean_all <= clean_all & clean;
                    if (wait_count == WAIT_BITS'(SAMPLE_CYCLES - 1)) state <= S_RECORD;
                end

                S_RECORD: begin
                    update <= !update;
                    if (update) begin
                        pair <= pair + 1'b1;
                        if (pair == 15) begin
                            if (step == 7'(TAPS - 1)) state <= S_CENTRE;
                            else                      state <= S_STEP;
                        end
                    end
                end

                S_STEP: begin
                    delay_move <= '1;
                    step       <= step + 1'b1;
                    wait_count <= '0;
                    state      <= S_SETTLE;
                end

                // centre every pair in its widest eye
                S_CENTRE: begin
                    delay_load <= 1'b1;
                    tap        <= {best_start[pair] + 7'(best_length[pair] >> 1), tap[15:1]};
                    if (best_length[pair] < 8'(MIN_EYE_TAPS)) state <= S_FAIL;
                    pair <= pair + 1'b1;
                    step <= tap[1];
                    if (pair == 15 && best_length[pair] >= 8'(MIN_EYE_TAPS)) begin
                        delay_load <= 1'b0;
                        state      <= S_CENTRE_STEP;
                    end
                end

                // one pair at a time, so a single count serves all sixteen; the taps
                // rotate, and step counts down the moves of the pair at the bottom
                S_CENTRE_STEP: begin
                    if (step != 0) begin
                        delay_move[pair] <= 1'b1;
                        state            <= S_CENTRE_GAP;
                    end else begin
                        tap  <= {tap[0], tap[15:1]};
                        pair <= pair + 1'b1;
                        step <= tap[1];
                        if (pair == 15) state <= S_PHASE;
                    end
                    wait_count  <= '0;
                    phase_found <= '0;
                    for (int p = 0; p < 16; p++) slip[p] <= '0;
                end

                S_CENTRE_GAP: begin
                    step  <= step - 1'b1;
                    state <= S_CENTRE_STEP;
                end

                // try the slips 0 to 7 on all pairs and keep the one that shows 0x7 on odd cycles
                S_PHASE: begin
                    if (wait_count == WAIT_BITS'(SETTLE_CYCLES - 1)) begin
                        for (int p = 0; p < 16; p++) begin
                            if (aligned_q[p] == (toggle ? 4'h7 : 4'h1)) begin
                                phase[p]       <= slip[0][2:0];
                                phase_found[p] <= 1'b1;
                            end
                            slip[p] <= slip[0] + 1'b1;
                        end
                        wait_count <= '0;
                        if (slip[0] == 4'd7) state <= S_SELECT;
                    end
                end

                // pair 0 is the reference, so every pair must arrive within four bit times of it
                S_SELECT: begin
                    if (pair == 0) phase_reference <= phase[0];
                    phase <= {phase[0], phase[15:1]};
                    slip  <= {select_slip(phase[0], pair == 0 ? phase[0] : phase_reference), slip[15:1]};
                    pair  <= pair + 1'b1;
                    if (pair == 15) begin
                        wait_count <= '0;
                        if (all_found) state <= S_VERIFY;
                        else           state <= S_FAIL;
                    end
                end

                S_VERIFY: begin
                    if (wait_count >= WAIT_BITS'(SETTLE_CYCLES - 1)) begin
                        if (mismatch) state <= S_FAIL;
                    end
                    if (wait_count == WAIT_BITS'(SAMPLE_CYCLES - 1)) state <= S_DONE;
                end

                S_DONE: begin
                    done       <= 1'b1;
                    word_valid <= 1'b1;
                end

                S_FAIL: begin
                    failed <= 1'b1;
                end

                default: state <= S_FAIL;
            endcase

            if (start) begin
                state      <= S_LOAD;
                wait_count <= '0;
                done       <= 1'b0;
                failed     <= 1'b0;
                word_valid <= 1'b0;
            end
        end
    end

endmodule
