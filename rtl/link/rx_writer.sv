module rx_writer (
    input  logic             clk,
    input  logic             rst,

    input  logic             stop,
    output logic             stop_done,
    input  logic             framing,
    input  logic [7:0]       next_seq_back,

    input  logic             header_valid,
    input  logic             header_ok,
    input  logic             header_idle,
    input  logic [3:0]       header_vc,
    input  logic [7:0]       header_seq,
    input  logic [5:0]       header_length,
    input  logic             header_first,
    input  logic             header_last,
    input  logic [15:0]      header_tag,

    input  logic             payload_valid,
    input  logic [4:0]       payload_index,
    input  logic [63:0]      payload_data,

    input  logic             end_valid,
    input  logic             end_data,
    input  logic             end_idle,

    output logic             ram_write_low,
    output logic             ram_write_high,
    output logic [9:0]       ram_address,
    output logic [63:0]      ram_data,

    output logic [8:0]       meta_write,
    output logic [8:0][3:0]  meta_address,
    output logic [24:0]      meta_data,

    output logic [8:0][4:0]  commit_gray,
    input  logic [8:0][4:0]  released,
    output logic [8:0][11:0] freed,

    output logic             gap_seen,
    output logic             overflow,
    output logic             protocol_error
);

    import sambar_pkg::*;

    localparam int VCS = NUM_RX_VCS;

    function automatic logic [4:0] capacity(int vc);
        return vc == 0 ? 5'd16 : 5'd6;
    endfunction

    function automatic logic [5:0] slot_base(logic [3:0] vc);
        logic [5:0] base;
        base = '0;
        for (int v = 1; v < VCS; v++) if (vc == 4'(v)) base = 6'(16 + 6 * (v - 1));
        return base;
    endfunction

    function automatic logic [3:0] advance(int vc, logic [3:0] index);
        return 5'(index) == capacity(vc) - 1'b1 ? 4'd0 : 4'(short_sum(8'(index), 8'd0, 1'b1));
    endfunction

    function automatic logic [4:0] to_gray(logic [4:0] b);
        return 5'(gray_of(12'(b)));
    endfunction

    // per-VC state, kept through a reset of the framer
    logic [VCS-1:0][7:0] last;
    logic [VCS-1:0][3:0] tail, tail_after, tail_now, tail_after_now;
    logic [VCS-1:0][4:0] free;
    logic [VCS-1:0][4:0] commit;
    logic [VCS-1:0][4:0] released_last, released_delta;
    logic [VCS-1:0][7:0] idle_last;
    logic [VCS-1:0][3:0] idle_spare;
    logic [VCS-1:0]      idle_gap, idle_wanted;
    logic                commit_data, commit_idle;

    // a commit is decided in one cycle and applied in the next, so reads in the
    // cycle between see the planned values; only the last sequence number is
    // taken at the decision, because the header needs it without a bypass
    logic [VCS-1:0]      plan_take, plan_two, plan_data, plan_idle, applied_one, applied_two;

    always_comb begin
        for (int v = 0; v < VCS; v++) begin
            tail_now[v]       = !plan_take[v] ? tail[v] :
                                plan_two[v]   ? advance(v, tail_after[v]) : tail_after[v];
            tail_after_now[v] = !plan_take[v] ? tail_after[v] :
                                plan_two[v]   ? advance(v, advance(v, tail_after[v])) : advance(v, tail_after[v]);
        end
    end

    // room as the writer sees it: flags of the last cycle, less the slots taken
    // by the commit applied then or being applied now; releases show a cycle late
    logic [VCS-1:0] room_one_q, room_two_q, room_three_q, room_four_q;
    logic [VCS-1:0] room_one, room_two, less_one, less_two;

    always_comb begin
        for (int v = 0; v < VCS; v++) begin
            less_two[v] = plan_two[v] || applied_two[v];
            less_one[v] = (plan_take[v] && !plan_two[v]) || applied_one[v];
            room_one[v] = less_two[v] ? room_three_q[v] : less_one[v] ? room_two_q[v] : room_one_q[v];
            room_two[v] = less_two[v] ? room_four_q[v]  : less_one[v] ? room_three_q[v] : room_two_q[v];
        end
    end

    // sequence check on the word that may be the next header, against each value
    // that the commit decided in this cycle may leave
    logic [VCS-1:0] match_kept, match_idle, seq_match;
    logic           match_data;

    always_ff @(posedge clk) begin
        match_data <= next_seq_back == header_seq;
        for (int v = 0; v < VCS; v++) begin
            match_kept[v] <= next_seq_back == last[v];
            match_idle[v] <= next_seq_back == idle_last[v];
        end
    end

    always_comb begin
        for (int v = 0; v < VCS; v++)
            seq_match[v] = plan_data[v] ? match_data : plan_idle[v] ? match_idle[v] : match_kept[v];
    end

    // header evaluation, done for every VC at once so that no VC select lies
    // between the header and these registers; the frame's own VC picks the
    // results in the cycles after
    logic [VCS-1:0]      vc_gap, frame_gap_vc, frame_store_vc, frame_inside_vc;
    logic [VCS-1:0][7:0] vc_lost;
    logic [VCS-1:0][3:0] frame_lost_vc;
    logic [VCS-1:0][3:0] frame_position_vc;
    logic [VCS-1:0]      frame_vc;
    logic                frame_accept, frame_gap, frame_store;
    logic [5:0]          frame_base;
    logic [3:0]          frame_position, frame_lost;

    // the frames lost ahead of a data frame must be fewer than the VC has
    // slots, else the frame is a protocol error and is dropped
    function automatic logic within_credits(int vc, logic [7:0] lost);
        return vc == 0 ? lost[7:4] == 0 : lost[7:3] == 0 && lost[2:0] < 3'd6;
    endfunction

    always_comb begin
        for (int v = 0; v < VCS; v++) begin
            vc_gap[v]  = header_ok && !header_idle && !seq_match[v];
            vc_lost[v] = header_seq + ~last[v];
        end
    end

    always_ff @(posedge clk) begin
        if (header_valid) begin
            frame_accept <= header_ok && !stop;
            for (int v = 0; v < VCS; v++) begin
                frame_vc[v]          <= header_vc == 4'(v);
                frame_gap_vc[v]      <= vc_gap[v];
                frame_store_vc[v]    <= header_ok && !header_idle && !stop && (vc_gap[v] ? room_two[v] : room_one[v]);
                frame_lost_vc[v]     <= vc_lost[v][3:0];
                frame_inside_vc[v]   <= within_credits(v, vc_lost[v]);
                frame_position_vc[v] <= vc_gap[v] ? tail_after_now[v] : tail_now[v];
            end
            frame_base <= slot_base(header_vc);
        end
    end

    assign frame_gap   = (frame_vc & frame_gap_vc) != '0;
    assign frame_store = (frame_vc & frame_store_vc) != '0;

    // the frame's own slot position and lost count, picked a cycle after the
    // header; the partition base is added on the way to the RAM, so one sum
    // serves every VC. Gaps within the credits lose at most 15 frames, so the
    // spare counts fit in four bits
    logic [3:0] position_chosen, lost_chosen, spare_chosen;

    always_comb begin
        position_chosen = '0;
        lost_chosen     = '0;
        for (int v = 0; v < VCS; v++) begin
            position_chosen |= frame_vc[v] ? frame_position_vc[v] : 4'd0;
            lost_chosen     |= frame_vc[v] ? frame_lost_vc[v] : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        frame_position <= position_chosen;
        frame_lost     <= lost_chosen;
    end

    assign spare_chosen = 4'(short_difference(8'(frame_lost), 8'd1));

    // payload into the slot, one cycle behind the framer; a frame that passes
    // its CRC is committed later
    logic        write_valid;
    logic [4:0]  write_index;

    always_ff @(posedge clk) begin
        write_valid <= payload_valid && !header_idle;
        write_index <= payload_index;
        ram_data    <= payload_data;
    end

    // the frame's store flag, registered once more for the RAM write enables; it
    // is a cycle late only in the cycle after a header, which never holds payload
    logic write_store;

    always_ff @(posedge clk) write_store <= frame_store;

    assign ram_write_low  = write_valid && write_store && !write_index[0];
    assign ram_write_high = write_valid && write_store && write_index[0];
    assign ram_address    = {6'(short_sum(8'(frame_base), 8'(frame_position), 1'b0)), write_index[4:1]};

    // idle frame payload, compared with the last sequence numbers as it arrives;
    // the lost frames of a VC are the payload's sequence number less the last,
    // and the spare count is one less, the credits freed ahead of the marker
    logic [VCS-1:0][7:0] idle_reported;
    logic [24:0]         idle_meta;

    always_comb begin
        for (int v = 0; v < VCS; v++) idle_reported[v] = payload_data[8 * (v % 8) +: 8];
    end

    // vc 0's marker word, with the count that word 0 left and the last scan id from word 1
    always_ff @(posedge clk) begin
        if (payload_valid && header_idle && payload_index == 5'd1)
            idle_meta <= {1'b1, 1'b1, {1'b0, idle_spare[0]} + 5'd1, 2'b00, payload_data[31:16]};
    end

    always_ff @(posedge clk) begin
        if (payload_valid && header_idle) begin
            for (int v = 0; v < VCS; v++) begin
                if (payload_index == 5'(v / 8)) begin
                    idle_last[v]   <= idle_reported[v];
                    idle_spare[v]  <= 4'(idle_reported[v] + ~last[v]);
                    idle_gap[v]    <= idle_reported[v] != last[v];
                    idle_wanted[v] <= within_credits(v, idle_reported[v] + ~last[v]);
                end
            end
        end
    end

    // commit decision
    logic        data_inside;
    logic [24:0] frame_meta;

    assign commit_data = end_data;
    assign commit_idle = end_idle && frame_accept;
    assign frame_meta  = {1'b0, header_length, header_first, header_last, header_tag};
    assign data_inside = (frame_vc & frame_inside_vc) != '0;

    logic [VCS-1:0]      take_data, take_idle, idle_marker;

    always_comb begin
        for (int v = 0; v < VCS; v++) begin
            // a gap that finds no free slot is left for a later idle frame; the
            // room flags need no correction here, because an idle frame ends at
            // least four cycles after the commit before it
            idle_marker[v] = idle_wanted[v] && room_one_q[v];
            take_data[v]   = commit_data && frame_vc[v] && frame_store_vc[v] && frame_inside_vc[v];
            take_idle[v]   = commit_idle && idle_marker[v];
        end
    end

    // commit, one cycle after the decision; the frame of a gap goes in the slot
    // after its marker, one cycle after the marker
    logic           plan_marker;
    logic [3:0]     plan_vc;
    logic [24:0]    plan_meta;
    logic           pending;
    logic [3:0]     pending_vc;
    logic [3:0]     pending_address;
    logic [24:0]    pending_meta;
    logic [VCS-1:0] commit_step;
    logic [VCS-1:0][4:0] commit_next;
    logic [VCS-1:0][3:0] extra;

    // A marker holds the number of frames lost in bits 22:18, and one that an idle frame wrote
    // also the idle frame's last scan id in bits 15:0, flagged by bit 23. The control channel
    // reads both on vc 0 only, because an idle frame writes one marker word for every vc. The
    // count of a data frame's gap is taken as the marker is written, because a frame without
    // payload can commit before its registered count has settled.
    logic        plan_named;
    logic [24:0] marker_meta;

    assign marker_meta = plan_named ? idle_meta : {2'b10, 1'b0, frame_lost, 18'd0};

    always_comb begin
        for (int v = 0; v < VCS; v++) commit_next[v] = 5'(short_sum(8'(commit[v]), 8'd0, 1'b1));
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int v = 0; v < VCS; v++) begin
                last[v]           <= '1;
                tail[v]           <= '0;
                tail_after[v]     <= 4'd1;
                free[v]           <= capacity(v);
                commit[v]         <= '0;
                commit_gray[v]    <= '0;
                freed[v]          <= '0;
                released_last[v]  <= '0;
                released_delta[v] <= '0;
            end
            plan_take      <= '0;
            plan_two       <= '0;
            plan_data      <= '0;
            plan_idle      <= '0;
            plan_named     <= 1'b0;
            applied_one    <= '0;
            applied_two    <= '0;
            room_one_q     <= '0;
            room_two_q     <= '0;
            room_three_q   <= '0;
            room_four_q    <= '0;
            pending        <= 1'b0;
            meta_write     <= '0;
            commit_step    <= '0;
            extra          <= '0;
            gap_seen       <= 1'b0;
            overflow       <= 1'b0;
            protocol_error <= 1'b0;
            stop_done      <= 1'b0;
        end else begin
            // decision
            plan_data   <= take_data;
            plan_idle   <= take_idle;
            plan_named  <= take_idle != '0;
            plan_take   <= take_data | take_idle;
            plan_two    <= take_data & frame_gap_vc;
            plan_marker <= commit_idle || frame_gap;
            plan_vc     <= header_vc;
            plan_meta   <= frame_meta;
            for (int v = 0; v < VCS; v++) begin
                if (take_data[v])      last[v] <= header_seq;
                else if (take_idle[v]) last[v] <= idle_last[v];
            end

            overflow       <= commit_data && frame_accept && !frame_store;
            protocol_error <= (commit_data && frame_store && !data_inside) ||
                              (commit_idle && (idle_gap & ~idle_wanted) != '0);

            // stopped once no accepted frame is still to be committed
            stop_done <= stop && (stop_done || (!(framing && frame_accept) && !header_valid && !end_valid &&
                                                plan_take == '0 && !pending && commit_step == '0));

            // application; a marker is counted as a gap once it is planned
            gap_seen    <= plan_two != '0 || plan_idle != '0;
            applied_one <= plan_take & ~plan_two;
            applied_two <= plan_two;

            // a gap of N frames frees N - 1 here and one more when its marker is released
            for (int v = 0; v < VCS; v++)
                extra[v] <= plan_two[v]  ? spare_chosen :
                            plan_idle[v] ? idle_spare[v] : '0;
            meta_write  <= plan_take;
            commit_step <= plan_take;
            pending     <= 1'b0;
            meta_data   <= plan_marker ? marker_meta : plan_meta;

            // the frame behind a marker was written at its own position, which is
            // the slot after the marker
            if (plan_two != '0) begin
                pending         <= 1'b1;
                pending_vc      <= plan_vc;
                pending_address <= frame_position;
                pending_meta    <= plan_meta;
            end

            if (pending) begin
                meta_write[pending_vc]   <= 1'b1;
                meta_address[pending_vc] <= pending_address;
                meta_data                <= pending_meta;
                commit_step[pending_vc]  <= 1'b1;
            end

            for (int v = 0; v < VCS; v++) begin
                if (plan_take[v]) meta_address[v] <= tail[v];
                tail[v]       <= tail_now[v];
                tail_after[v] <= tail_after_now[v];

                free[v]         <= free[v] + released_delta[v] - (plan_two[v] ? 5'd2 : 5'(plan_take[v]));
                room_one_q[v]   <= free[v] > 5'd0;
                room_two_q[v]   <= free[v] > 5'd1;
                room_three_q[v] <= free[v] > 5'd2;
                room_four_q[v]  <= free[v] > 5'd3;

                if (commit_step[v]) begin
                    commit[v]      <= commit_next[v];
                    commit_gray[v] <= to_gray(commit_next[v]);
                end

                // a release delta is at most 16 and a spare count at most 15, so the
                // two are summed in five bits ahead of the 12-bit count
                released_last[v]  <= released[v];
                released_delta[v] <= released[v] - released_last[v];
                freed[v]          <= freed[v] + 12'(5'(short_sum(8'(released_delta[v]), 8'(extra[v]), 1'b0)));
            end
        end
    end

endmodule
