module sram_ctrl #(
    parameter int LANES        = 4,
    parameter int ANSWER_DEPTH = 16,
    parameter int READ_TURN    = 3,
    parameter int WRITE_TURN   = 1,
    parameter int WRITE_WAIT   = 16,
    parameter int WRITE_RUN    = 16
) (
    input  logic                        clk,
    input  logic                        rst,

    input  logic [LANES-1:0]            lookup_valid,
    output logic [LANES-1:0]            lookup_pop,
    input  logic [LANES-1:0][1:0][18:0] lookup_addr,
    input  logic [LANES-1:0][1:0]       lookup_mask,
    input  logic [LANES-1:0][4:0]       answer_level,
    output logic [LANES-1:0]            answer_push,

    input  logic                        stage_valid,
    output logic                        stage_pop,
    input  logic [18:0]                 stage_addr,
    input  logic [7:0]                  stage_stamp,
    input  logic [4:0]                  stage_level,
    output logic                        stage_push,

    output logic [1:0][31:0]            answer_data,
    output logic [1:0]                  answer_error,

    input  logic                        write_valid,
    output logic                        write_pop,
    input  logic [18:0]                 write_addr,
    input  logic [31:0]                 write_data,
    input  logic                        write_last,
    input  logic                        write_stage,
    input  logic [1:0]                  write_lane,
    output logic [LANES-1:0]            written,

    output logic                        cmd_access,
    output logic                        cmd_write,
    output logic                        cmd_oe_n,
    output logic [18:0]                 cmd_addr,
    output logic [35:0]                 cmd_data,
    input  logic [35:0]                 capture
);

    localparam int SOURCES = LANES + 1;
    localparam int STAGE   = LANES;
    localparam int LANE_BITS = $clog2(LANES);

    // the command register, the I/O register, three cycles to the capture register and one
    // more into the fabric
    localparam int CAPTURE_DELAY = 6;

    function automatic logic [35:0] with_parity(logic [31:0] data);
        return {^data[31:24], ^data[23:16], ^data[15:8], ^data[7:0], data};
    endfunction

    typedef enum logic {M_READ, M_WRITE} mode_t;

    mode_t      mode;
    logic [1:0] turn;
    logic [4:0] write_age, write_run;
    logic       locked;

    // Each lane's next request waits in a head register, loaded from its FIFO while the head
    // is empty, so that the FIFOs' read side never waits for the arbiter's choice.
    logic [SOURCES-1:0] head_valid, head_done, head_pair, head_late;
    logic [LANES-1:0]   lane_valid, lane_pair, lane_late;
    logic [18:0]        head_start [LANES];
    logic [18:0]        head_second [LANES];

    // Staged reads wait in a queue of two, refilled while a slot is free, so that one staged
    // read a cycle can be granted while the next one is loaded behind it.
    logic [1:0]  stage_slot_valid, stage_slot_waits;
    logic [18:0] stage_slot_addr [2];
    logic [7:0]  stage_slot_stamp [2];
    logic        stage_fill, stage_head;

    // staged reads are single
    assign head_valid = {stage_slot_valid[stage_head], lane_valid};
    assign head_pair  = {1'b0, lane_pair};
    assign head_late  = {1'b0, lane_late};

    always_comb begin
        for (int s = 0; s < LANES; s++) lookup_pop[s] = lookup_valid[s] && !lane_valid[s];
        stage_pop = stage_valid && !(&stage_slot_valid);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lane_valid <= '0;
        end else begin
            for (int s = 0; s < LANES; s++)
                if (lookup_pop[s]) lane_valid[s] <= 1'b1;
                else if (head_done[s]) lane_valid[s] <= 1'b0;
        end
    end

    // a slot is filled only while it is free, and the head slot empties only while it is full,
    // so the two never meet in one slot
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_slot_valid <= '0;
            stage_fill       <= 1'b0;
            stage_head       <= 1'b0;
        end else begin
            if (stage_pop) begin
                stage_slot_valid[stage_fill] <= 1'b1;
                stage_fill <= !stage_fill;
            end
            if (head_done[STAGE]) begin
                stage_slot_valid[stage_head] <= 1'b0;
                stage_head <= !stage_head;
            end
        end
    end

    // a head keeps its first read's address and slot and whether a second read follows
    for (genvar s = 0; s < LANES; s++) begin : head
        always_ff @(posedge clk) begin
            if (lookup_pop[s]) begin
                head_start[s]  <= lookup_mask[s][0] ? lookup_addr[s][0] : lookup_addr[s][1];
                head_second[s] <= lookup_addr[s][1];
                lane_pair[s]   <= lookup_mask[s] == 2'b11;
                lane_late[s]   <= !lookup_mask[s][0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_pop) begin
            stage_slot_addr[stage_fill]  <= stage_addr;
            stage_slot_stamp[stage_fill] <= stage_stamp;
        end
    end

    // Answer room from the FIFO levels of two cycles ago and the pairs in flight of one cycle
    // ago. A level only falls in that time and one grant a cycle can be missed, so one entry is
    // kept back.
    logic [SOURCES-1:0]      room;
    logic [SOURCES-1:0][3:0] in_flight;
    logic [SOURCES-1:0][4:0] level;

    always_ff @(posedge clk) begin
        for (int s = 0; s < LANES; s++) level[s] <= answer_level[s];
        level[STAGE] <= stage_level;
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SOURCES; s++)
            room[s] <= !rst && ({1'b0, level[s]} + {2'd0, in_flight[s]}) < 6'(ANSWER_DEPTH - 1);
    end

    // Staged writes performed, against the stamp of each queued staged read. The comparison is a
    // cycle old, which can only hold a read a cycle longer. A slot being filled is compared with
    // the stamp arriving from the FIFO.
    logic [7:0] stage_writes;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            logic [7:0] stamp;
            stamp = stage_pop && stage_fill == 1'(i) ? stage_stamp : stage_slot_stamp[i];
            stage_slot_waits[i] <= rst || 8'(stage_writes - stamp) >= 8'd128;
        end
    end

    logic [SOURCES-1:0] ready_source;

    always_comb begin
        for (int s = 0; s < LANES; s++) ready_source[s] = head_valid[s] && room[s];
        ready_source[STAGE] = head_valid[STAGE] && room[STAGE] && !stage_slot_waits[stage_head];
    end

    // The next source to grant is chosen a cycle ahead and kept until it is granted, so that the
    // grant only selects the chosen head. A lane's head that its FIFO refills in this cycle is a
    // candidate already, which lets one lane's pairs follow each other without a gap. A choice
    // whose head is not ready when its turn comes is made again.
    logic [LANES-1:0]   filled;
    logic [SOURCES-1:0] candidate, above, pick_hot, pick_next;
    logic [2:0]         pick, pick_index;
    logic               pick_ready, repick;

    always_ff @(posedge clk) filled <= lookup_valid;

    always_comb begin
        candidate = ready_source;
        for (int s = 0; s < LANES; s++) candidate[s] = ready_source[s] || (!head_valid[s] && filled[s] && room[s]);

        // round robin: the first candidate after the current choice, else the first candidate
        for (int s = 0; s < SOURCES; s++) above[s] = candidate[s] && 3'(s) > pick;
        pick_index = '0;
        for (int s = SOURCES - 1; s >= 0; s--) if (candidate[s]) pick_index = 3'(s);
        if (above != '0)
            for (int s = SOURCES - 1; s >= 0; s--) if (above[s]) pick_index = 3'(s);
        pick_next = '0;
        pick_next[pick_index] = candidate != '0;

        pick_ready = (pick_hot & ready_source) != '0;
    end

    // The granted request waits in a register of its own for the bus, so that the choice among
    // the sources and the command to the pins are a cycle apart.
    logic        grant_valid, grant_pair, grant_late, grant_free, granting;
    logic [2:0]  grant_source;
    logic [18:0] grant_first, grant_second;

    // one command a cycle
    typedef enum logic [1:0] {DO_IDLE, DO_READ, DO_SECOND, DO_WRITE} action_t;

    action_t     action;
    logic        any_read, write_due;
    logic        read_slot, read_last;
    logic [18:0] read_addr;

    // The write FIFO's head waits in registers too, and the bus looks only at registered
    // requests. Its choice of access reaches only the write FIFO's read pointer.
    logic        wr_head_valid, wr_head_last, wr_head_stage, wr_head_done;
    logic [1:0]  wr_head_lane;
    logic [18:0] wr_head_addr;
    logic [35:0] wr_head_data;

    // The head is refilled in the cycle its write is made, so that a run of writes has no gaps.
    assign write_pop = write_valid && (!wr_head_valid || wr_head_done);

    always_ff @(posedge clk) begin
        if (rst) wr_head_valid <= 1'b0;
        else if (write_pop) wr_head_valid <= 1'b1;
        else if (wr_head_done) wr_head_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (write_pop) begin
            wr_head_addr  <= write_addr;
            wr_head_data  <= with_parity(write_data);
            wr_head_last  <= write_last;
            wr_head_stage <= write_stage;
            wr_head_lane  <= write_lane;
        end
    end

    logic write_waited, run_full;

    assign any_read  = grant_valid;
    assign write_due = wr_head_valid && (!any_read || write_waited);

    always_comb begin
        action = DO_IDLE;
        if (turn != '0)                                                 action = DO_IDLE;
        else if (locked)                                                action = DO_SECOND;
        else if (mode == M_READ && !write_due && grant_valid)           action = DO_READ;
        else if (mode == M_WRITE && wr_head_valid && !(any_read && run_full)) action = DO_WRITE;

        read_slot  = locked || grant_late;
        read_last  = locked || !grant_pair;
        read_addr  = locked ? grant_second : grant_first;
        grant_free = !grant_valid || action == DO_SECOND || (action == DO_READ && !grant_pair);
        granting   = grant_free && pick_ready;
        repick     = granting || !pick_ready;
        for (int s = 0; s < SOURCES; s++) head_done[s] = granting && pick_hot[s];
        wr_head_done = action == DO_WRITE;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            grant_valid <= 1'b0;
            pick_hot    <= '0;
            pick        <= '0;
        end else begin
            if (grant_free) grant_valid <= granting;
            if (repick) begin
                pick_hot <= pick_next;
                if (candidate != '0) pick <= pick_index;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (granting) begin
            grant_source <= pick;
            if (pick == 3'(STAGE)) begin
                grant_first  <= stage_slot_addr[stage_head];
                grant_second <= stage_slot_addr[stage_head];
            end else begin
                grant_first  <= head_start[LANE_BITS'(pick)];
                grant_second <= head_second[LANE_BITS'(pick)];
            end
            grant_pair   <= head_pair[pick];
            grant_late   <= head_late[pick];
        end
    end

    // read tags travel beside the command until the captured word is in the fabric
    typedef struct packed {
        logic       read;
        logic [2:0] source;
        logic       slot;
        logic       last;
    } tag_t;

    tag_t tags [CAPTURE_DELAY];

    always_ff @(posedge clk) begin
        if (rst) begin
            mode          <= M_READ;
            turn          <= '0;
            write_age     <= '0;
            write_waited  <= 1'b0;
            write_run     <= '0;
            run_full      <= 1'b0;
            locked        <= 1'b0;
            cmd_access    <= 1'b0;
            cmd_write     <= 1'b0;
            cmd_oe_n      <= 1'b0;
            written       <= '0;
            stage_writes  <= '0;
            for (int i = 0; i < CAPTURE_DELAY; i++) tags[i] <= '0;
        end else begin
            if (turn != '0) turn <= turn - 2'd1;

            // a write waits for at most WRITE_WAIT reads before the bus turns
            if (mode == M_READ && wr_head_valid && action == DO_READ) begin
                write_age    <= write_age + 5'd1;
                write_waited <= write_age >= 5'(WRITE_WAIT - 1);
            end else if (mode == M_WRITE) begin
                write_age    <= '0;
                write_waited <= 1'b0;
            end

            case (action)
                DO_READ:   locked <= grant_pair;
                DO_SECOND: locked <= 1'b0;
                DO_WRITE: begin
                    write_run <= write_run + 5'd1;
                    run_full  <= write_run >= 5'(WRITE_RUN - 1);
                end
                default: begin
                    if (turn == '0 && !locked) begin
                        if (mode == M_READ && write_due) begin
                            mode <= M_WRITE;
                            turn <= 2'(READ_TURN - 1);
                        end else if (mode == M_WRITE && any_read) begin
                            mode      <= M_READ;
                            turn      <= 2'(WRITE_TURN - 1);
                            write_run <= '0;
                            run_full  <= 1'b0;
                        end
                    end
                end
            endcase

            // the outputs are released from the last idle cycle before a write run, after the
            // last read word has been captured
            cmd_access <= action != DO_IDLE;
            cmd_write  <= action == DO_WRITE;
            if (mode == M_WRITE) cmd_oe_n <= turn <= 2'd1 && !(action == DO_IDLE && turn == '0 && !locked && any_read);
            else                 cmd_oe_n <= 1'b0;

            if (action == DO_WRITE && wr_head_last && !wr_head_stage) written[wr_head_lane] <= !written[wr_head_lane];
            if (action == DO_WRITE && wr_head_stage) stage_writes <= stage_writes + 8'd1;

            tags[0] <= {action == DO_READ || action == DO_SECOND, grant_source, read_slot, read_last};
            for (int i = 1; i < CAPTURE_DELAY; i++) tags[i] <= tags[i-1];
        end
    end

    always_ff @(posedge clk) begin
        cmd_addr <= action == DO_WRITE ? wr_head_addr : read_addr;
        cmd_data <= wr_head_data;
    end

    // pairs in flight per source, from the grant to the answer's write
    tag_t        done;
    logic [35:0] word;
    logic [31:0] first_data;
    logic        first_error, word_error;

    assign done = tags[CAPTURE_DELAY-1];

    always_ff @(posedge clk) begin
        word <= capture;
    end

    assign word_error = with_parity(word[31:0]) != word;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight <= '0;
        end else begin
            for (int s = 0; s < SOURCES; s++)
                in_flight[s] <= in_flight[s] + 4'(head_done[s])
                                             - 4'(done.read && done.last && done.source == 3'(s));
        end
    end

    always_ff @(posedge clk) begin
        if (done.read && !done.last) begin
            first_data  <= word[31:0];
            first_error <= word_error;
        end
    end

    // a pair of one lookup has only the slot that its mask names
    always_comb begin
        answer_data[0]  = done.slot ? first_data : word[31:0];
        answer_error[0] = done.slot ? first_error : word_error;
        answer_data[1]  = word[31:0];
        answer_error[1] = word_error;
        answer_push     = '0;
        for (int s = 0; s < LANES; s++) answer_push[s] = done.read && done.last && done.source == 3'(s);
        stage_push = done.read && done.source == 3'(STAGE);
    end

endmodule
