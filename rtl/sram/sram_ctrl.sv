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

    // the command register, the I/O register, three cycles to the capture register and one
    // more into the fabric
    localparam int CAPTURE_DELAY = 6;

    function automatic logic [35:0] with_parity(logic [31:0] data);
        return {^data[31:24], ^data[23:16], ^data[15:8], ^data[7:0], data};
    endfunction

    // answer room, one cycle old, so one entry is kept back for a start in that cycle
    logic [SOURCES-1:0]      room;
    logic [SOURCES-1:0][3:0] in_flight;
    logic [SOURCES-1:0][4:0] level;

    always_comb begin
        for (int s = 0; s < LANES; s++) level[s] = answer_level[s];
        level[STAGE] = stage_level;
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SOURCES; s++)
            room[s] <= !rst && ({1'b0, level[s]} + {2'd0, in_flight[s]}) < 6'(ANSWER_DEPTH - 1);
    end

    // staged writes performed, against the stamp of the staged read
    logic [7:0] stage_writes;
    logic       stage_waits;

    assign stage_waits = 8'(stage_writes - stage_stamp) >= 8'd128;

    logic [SOURCES-1:0] ready_source;

    always_comb begin
        for (int s = 0; s < LANES; s++) ready_source[s] = lookup_valid[s] && room[s];
        ready_source[STAGE] = stage_valid && room[STAGE] && !stage_waits;
    end

    // round robin over the read sources
    logic [2:0] last_grant, pick;

    always_comb begin
        pick = last_grant;
        for (int offset = SOURCES; offset >= 1; offset--) begin
            logic [3:0] source;
            source = {1'b0, last_grant} + 4'(offset);
            if (source >= 4'(SOURCES)) source = source - 4'(SOURCES);
            if (ready_source[source[2:0]]) pick = source[2:0];
        end
    end

    // bus state
    typedef enum logic {M_READ, M_WRITE} mode_t;

    mode_t      mode;
    logic [1:0] turn;
    logic [4:0] write_age, write_run;
    logic       locked;
    logic [2:0] locked_source;
    logic       any_read, write_due;

    assign any_read  = |ready_source;
    assign write_due = write_valid && (!any_read || write_age >= 5'(WRITE_WAIT - 1));

    // one command a cycle
    typedef enum logic [1:0] {DO_IDLE, DO_READ, DO_SECOND, DO_WRITE} action_t;

    action_t    action;
    logic [1:0] first_mask;
    logic [2:0] read_source;
    logic       read_slot, read_last;
    logic [18:0] read_addr;

    always_comb begin
        action = DO_IDLE;
        if (turn != '0)                                                 action = DO_IDLE;
        else if (locked)                                                action = DO_SECOND;
        else if (mode == M_READ && !write_due && any_read)              action = DO_READ;
        else if (mode == M_WRITE && write_valid &&
                 !(any_read && write_run >= 5'(WRITE_RUN - 1)))         action = DO_WRITE;

        read_source = locked ? locked_source : pick;
        first_mask  = read_source == 3'(STAGE) ? 2'b01 : lookup_mask[read_source[1:0]];
        read_slot   = locked || !first_mask[0];
        read_last   = locked || !(first_mask[0] && first_mask[1]);
        read_addr   = read_source == 3'(STAGE) ? stage_addr : lookup_addr[read_source[1:0]][read_slot];
    end

    always_comb begin
        lookup_pop = '0;
        for (int s = 0; s < LANES; s++)
            lookup_pop[s] = (action == DO_READ || action == DO_SECOND) && read_last && read_source == 3'(s);
        stage_pop = action == DO_READ && read_source == 3'(STAGE);
        write_pop = action == DO_WRITE;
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
            write_run     <= '0;
            locked        <= 1'b0;
            last_grant    <= '0;
            cmd_access    <= 1'b0;
            cmd_write     <= 1'b0;
            cmd_oe_n      <= 1'b0;
            written       <= '0;
            stage_writes  <= '0;
            for (int i = 0; i < CAPTURE_DELAY; i++) tags[i] <= '0;
        end else begin
            if (turn != '0) turn <= turn - 2'd1;

            // a write waits for at most WRITE_WAIT cycles of reads before the bus turns
            if (mode == M_READ && write_valid && action == DO_READ) write_age <= write_age + 5'd1;
            else if (mode == M_WRITE)                                write_age <= '0;

            case (action)
                DO_READ: begin
                    last_grant    <= pick;
                    locked        <= !read_last;
                    locked_source <= pick;
                end
                DO_SECOND: locked <= 1'b0;
                DO_WRITE:  write_run <= write_run + 5'd1;
                default: begin
                    if (turn == '0 && !locked) begin
                        if (mode == M_READ && write_due) begin
                            mode <= M_WRITE;
                            turn <= 2'(READ_TURN - 1);
                        end else if (mode == M_WRITE && any_read) begin
                            mode      <= M_READ;
                            turn      <= 2'(WRITE_TURN - 1);
                            write_run <= '0;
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

            if (action == DO_WRITE && write_last && !write_stage) written[write_lane] <= !written[write_lane];
            if (action == DO_WRITE && write_stage) stage_writes <= stage_writes + 8'd1;

            tags[0] <= '{read: action == DO_READ || action == DO_SECOND, source: read_source, slot: read_slot,
                         last: read_last};
            for (int i = 1; i < CAPTURE_DELAY; i++) tags[i] <= tags[i-1];
        end
    end

    always_ff @(posedge clk) begin
        cmd_addr <= action == DO_WRITE ? write_addr : read_addr;
        cmd_data <= with_parity(write_data);
    end

    // pairs in flight per source, from the start of the first read to the answer's write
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
                in_flight[s] <= in_flight[s] + 4'(action == DO_READ && pick == 3'(s))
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
