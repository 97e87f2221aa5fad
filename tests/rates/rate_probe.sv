`timescale 1ps / 1ps

// bound into sambar_top: counts handshakes and clock cycles of the design itself
module rate_probe #(
    parameter int LANES   = 4,
    parameter int ENGINES = 6
) (
    input logic                         clk_dec,
    input logic                         clk_inf,
    input logic [LANES-1:0]             pg_valid,
    input logic [LANES-1:0]             pg_ready,
    input logic [LANES-1:0][4:0]        pg_bytes,
    input logic [LANES-1:0]             pg_last,
    input logic [LANES-1:0][3:0]        pg_status,
    input logic [LANES-1:0]             row_valid,
    input logic [LANES-1:0]             row_ready,
    input logic [LANES-1:0][2:0]        row_count,
    input logic [LANES-1:0]             row_end,
    input logic [ENGINES-1:0]           in_valid,
    input logic [ENGINES-1:0]           in_ready,
    input logic [ENGINES-1:0][2:0]      in_bytes,
    input logic [ENGINES-1:0]           out_valid,
    input logic [ENGINES-1:0]           out_ready,
    input logic [ENGINES-1:0][2:0]      out_bytes,
    input logic [ENGINES-1:0]           out_last,
    input logic                         txq_valid,
    input logic                         txq_ready,
    input logic                         txq_first,
    input logic                         txq_last,
    input logic                         txq_half,
    input logic [3:0]                   txq_type,
    input logic [15:0]                  crc_errors,
    input logic [15:0]                  gaps
);

    // credit hold of the bridge, whose cycles are left out of the rates
    realtime hold_from = 0, hold_until = 0;

    initial begin
        int from_us, length_us;
        if ($value$plusargs("tx_hold_from_us=%d", from_us) && $value$plusargs("tx_hold_us=%d", length_us)) begin
            hold_from = from_us * 1.0e6;
            hold_until = (from_us + length_us) * 1.0e6;
        end
    end

    function automatic bit held();
        return $realtime >= hold_from && $realtime < hold_until;
    endfunction

    // dec side
    longint dec_cycles = 0, free_cycles = 0;
    realtime free_time = 0, last_edge = 0;
    longint first_page_free = -1, last_row_free = -1;
    realtime first_page_time = 0, last_row_time = 0, first_page_free_time = 0, last_row_free_time = 0;
    longint held_cycles = 0;
    longint page_bytes [LANES], free_bytes [LANES], pages [LANES], bad_pages [LANES];
    longint rows [LANES], free_rows [LANES], row_beats [LANES], first_row_free [LANES], last_row_free_of [LANES];
    longint row_stalled [LANES], page_waiting [LANES], open_cycles [LANES];
    realtime first_row_time [LANES];
    bit     group_open [LANES];
    longint result_bytes = 0, free_result_bytes = 0, result_frames = 0, txq_stalled = 0, txq_beats = 0;
    bit     result_frame = 1'b0;

    initial
        for (int c = 0; c < LANES; c++) begin
            page_bytes[c] = 0; free_bytes[c] = 0; pages[c] = 0; bad_pages[c] = 0; rows[c] = 0;
            free_rows[c] = 0; row_beats[c] = 0; first_row_free[c] = -1; last_row_free_of[c] = -1;
            row_stalled[c] = 0; page_waiting[c] = 0; open_cycles[c] = 0; group_open[c] = 1'b0;
        end

    always @(posedge clk_dec) begin
        bit free;
        free = !held();
        dec_cycles++;
        if (free) begin
            free_cycles++;
            if (last_edge != 0) free_time += $realtime - last_edge;
        end else held_cycles++;
        last_edge = $realtime;
        begin
            for (int c = 0; c < LANES; c++) begin
                if (pg_valid[c] && pg_ready[c]) begin
                    if (first_page_free < 0) begin
                        first_page_free = free_cycles;
                        first_page_free_time = free_time;
                        first_page_time = $realtime;
                    end
                    page_bytes[c] += pg_bytes[c];
                    if (free) free_bytes[c] += pg_bytes[c];
                    group_open[c] = 1'b1;
                    if (pg_last[c]) begin
                        pages[c]++;
                        if (pg_status[c] != 0) bad_pages[c]++;
                    end
                end
                if (group_open[c]) begin
                    open_cycles[c]++;
                    if (!pg_valid[c]) page_waiting[c]++;
                end
                if (row_valid[c] && !row_ready[c]) row_stalled[c]++;
                if (row_valid[c] && row_ready[c]) begin
                    if (first_row_free[c] < 0) begin
                        first_row_free[c] = free_cycles;
                        first_row_time[c] = $realtime;
                    end
                    last_row_free_of[c] = free_cycles;
                    rows[c] += row_count[c];
                    if (free) free_rows[c] += row_count[c];
                    row_beats[c]++;
                    if (row_end[c]) begin
                        group_open[c] = 1'b0;
                        last_row_free = free_cycles;
                        last_row_free_time = free_time;
                        last_row_time = $realtime;
                    end
                end
            end
            if (txq_valid && !txq_ready) txq_stalled++;
            if (txq_valid && txq_ready) begin
                txq_beats++;
                if (txq_first) result_frame = txq_type == 4'd0;
                if (result_frame) begin
                    result_bytes += (txq_half ? 4 : 8) - (txq_first ? 8 : 0);
                    if (free) free_result_bytes += (txq_half ? 4 : 8) - (txq_first ? 8 : 0);
                    if (txq_last) result_frames++;
                end
            end
        end
    end

    // inf side: an engine is busy from its first input beat to its last output beat
    longint inf_cycles = 0;
    longint engine_bytes [ENGINES], engine_in_bytes [ENGINES], engine_pages [ENGINES];
    longint engine_free_bytes = 0;
    longint engine_busy [ENGINES], engine_blocked [ENGINES];
    bit     engine_active [ENGINES];

    initial
        for (int k = 0; k < ENGINES; k++) begin
            engine_bytes[k] = 0; engine_in_bytes[k] = 0; engine_pages[k] = 0;
            engine_busy[k] = 0; engine_blocked[k] = 0; engine_active[k] = 1'b0;
        end

    always @(posedge clk_inf) begin
        inf_cycles++;
        for (int k = 0; k < ENGINES; k++) begin
            if (in_valid[k] && in_ready[k]) begin
                engine_active[k] = 1'b1;
                engine_in_bytes[k] += in_bytes[k];
            end
            if (engine_active[k]) begin
                engine_busy[k]++;
                if (out_valid[k] && !out_ready[k]) engine_blocked[k]++;
            end
            if (out_valid[k] && out_ready[k]) begin
                engine_bytes[k] += out_bytes[k];
                if (!held()) engine_free_bytes += out_bytes[k];
                if (out_last[k]) begin
                    engine_pages[k]++;
                    engine_active[k] = 1'b0;
                end
            end
        end
    end

    final begin
        longint all_bytes, all_rows, engine_all;
        real ns, lane_cycles;
        ns = (last_row_free_time - first_page_free_time) / 1000.0;
        all_bytes = 0;
        all_rows = 0;
        engine_all = 0;
        for (int c = 0; c < LANES; c++) all_bytes += free_bytes[c];
        for (int k = 0; k < ENGINES; k++) engine_all += engine_bytes[k];
        $display("probe first_page_us %0.1f", first_page_time / 1.0e6);
        $display("probe first_row_us %0.1f", first_row_time[0] / 1.0e6);
        $display("probe window_us %0.1f", (last_row_time - first_page_time) / 1.0e6);
        $display("probe held_us %0.1f", (last_row_time - first_page_time) / 1.0e6 - ns / 1000.0);
        $display("probe window_free_dec_cycles %0d", last_row_free - first_page_free + 1);
        $display("probe page_bytes %0d", page_bytes[0] + page_bytes[1] + page_bytes[2] + page_bytes[3]);
        $display("probe page_rate_mb_s %0.1f", ns > 0 ? all_bytes / ns * 1000.0 : 0.0);
        for (int c = 0; c < LANES; c++) begin
            lane_cycles = real'(last_row_free_of[c] - first_row_free[c] + 1);
            $display("probe lane%0d pages %0d bad_pages %0d page_bytes %0d rows %0d row_beats %0d free_rows %0d free_cycles %0.0f values_per_cycle %0.4f row_stalled %0d page_waiting %0d open_cycles %0d",
                     c + 1, pages[c], bad_pages[c], page_bytes[c], rows[c], row_beats[c], free_rows[c], lane_cycles,
                     free_rows[c] > 0 ? free_rows[c] / lane_cycles : 0.0, row_stalled[c], page_waiting[c], open_cycles[c]);
        end
        for (int k = 0; k < ENGINES; k++)
            $display("probe engine%0d pages %0d in_bytes %0d out_bytes %0d busy_cycles %0d blocked_cycles %0d bytes_per_busy_cycle %0.4f bytes_per_unblocked_cycle %0.4f",
                     k + 1, engine_pages[k], engine_in_bytes[k], engine_bytes[k], engine_busy[k], engine_blocked[k],
                     engine_busy[k] > 0 ? real'(engine_bytes[k]) / engine_busy[k] : 0.0,
                     engine_busy[k] - engine_blocked[k] > 0 ? real'(engine_bytes[k]) / (engine_busy[k] - engine_blocked[k]) : 0.0);
        $display("probe inflated_bytes %0d", engine_all);
        $display("probe inflated_rate_mb_s %0.1f", ns > 0 ? engine_free_bytes / ns * 1000.0 : 0.0);
        $display("probe results bytes %0d frames %0d txq_beats %0d txq_stalled_cycles %0d",
                 result_bytes, result_frames, txq_beats, txq_stalled);
        $display("probe result_rate_mb_s %0.1f", ns > 0 ? free_result_bytes / ns * 1000.0 : 0.0);
        $display("probe link crc_errors %0d gaps %0d", crc_errors, gaps);
    end

endmodule

bind sambar_top rate_probe probe (
    .clk_dec(clk_dec),
    .clk_inf(clk_inf),
    .pg_valid(pg_valid),
    .pg_ready(pg_ready),
    .pg_bytes(pg_bytes),
    .pg_last(pg_last),
    .pg_status(pg_status),
    .row_valid(lane_row_valid),
    .row_ready(lane_row_ready),
    .row_count(lane_row_count),
    .row_end(lane_row_end),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_bytes(in_bytes),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .txq_valid(txq_valid),
    .txq_ready(txq_ready),
    .txq_first(txq_first),
    .txq_last(txq_last),
    .txq_half(txq_half),
    .txq_type(txq_type),
    .crc_errors(crc_errors),
    .gaps(receive.gaps)
);
