module sram_core
    import sambar_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic                        sram_clk,
    input  logic                        sram_rst,
    input  logic                        dec_clk,
    input  logic                        dec_rst,

    input  logic                        scan_valid,
    input  scan_t                       scan,
    input  logic [LANES-1:0]            lanes_idle,

    input  logic [LANES-1:0]            lookup_valid,
    output logic [LANES-1:0]            lookup_ready,
    input  logic [LANES-1:0][1:0][18:0] lookup_addr,
    input  logic [LANES-1:0][1:0]       lookup_mask,
    output logic [LANES-1:0]            answer_valid,
    input  logic [LANES-1:0]            answer_ready,
    output logic [LANES-1:0][1:0][31:0] answer_data,
    output logic [LANES-1:0][1:0]       answer_error,
    output logic [LANES-1:0]            answer_abort,

    input  logic [LANES-1:0]            dict_valid,
    output logic [LANES-1:0]            dict_ready,
    input  logic [LANES-1:0][18:0]      dict_addr,
    input  logic [LANES-1:0][31:0]      dict_data,
    input  logic [LANES-1:0]            dict_last,
    output logic [LANES-1:0]            dict_written,

    input  logic                        stage_wr_valid,
    output logic                        stage_wr_ready,
    input  logic [18:0]                 stage_wr_addr,
    input  logic [31:0]                 stage_wr_data,
    input  logic                        stage_rd_valid,
    output logic                        stage_rd_ready,
    input  logic [18:0]                 stage_rd_addr,
    output logic                        stage_ans_valid,
    input  logic                        stage_ans_ready,
    output logic [31:0]                 stage_ans_data,
    output logic                        stage_ans_error,
    output logic                        stage_abort,

    output logic                        cmd_access,
    output logic                        cmd_write,
    output logic                        cmd_oe_n,
    output logic [18:0]                 cmd_addr,
    output logic [35:0]                 cmd_data,
    input  logic [35:0]                 capture
);

    localparam int WRITERS = LANES + 1;

    logic unused_scan;
    assign unused_scan = &{1'b0, scan};

    // Both sides of every crossing are reset when either domain is, so the dec side of this unit
    // sees an sram reset as its own. The lanes and the scheduler then lose every outstanding read.
    always_ff @(posedge dec_clk) begin
        answer_abort <= {LANES{dec_rst}};
        stage_abort  <= dec_rst;
    end

    // lookups, one request and one answer FIFO a lane
    logic [LANES-1:0]            request_valid, request_pop, answer_push;
    logic [LANES-1:0][1:0][18:0] request_addr;
    logic [LANES-1:0][1:0]       request_mask;
    logic [LANES-1:0][4:0]       request_level, answer_level;
    logic [1:0][31:0]            read_data;
    logic [1:0]                  read_error;

    for (genvar l = 0; l < LANES; l++) begin : lane
        logic [4:0] unused_level;

        always_ff @(posedge dec_clk) begin
            if (dec_rst) lookup_ready[l] <= 1'b0;
            else lookup_ready[l] <= request_level[l] + 5'(lookup_valid[l] && lookup_ready[l]) < 5'd16;
        end

        sram_fifo #(.WIDTH(40), .DEPTH_LOG2(4), .REGISTERED(0)) requests (
            .wr_clk   (dec_clk),
            .wr_rst   (dec_rst),
            .wr_valid (lookup_valid[l] && lookup_ready[l]),
            .wr_data  ({lookup_mask[l], lookup_addr[l]}),
            .wr_level (request_level[l]),
            .rd_clk   (sram_clk),
            .rd_rst   (sram_rst),
            .rd_valid (request_valid[l]),
            .rd_ready (request_pop[l]),
            .rd_data  ({request_mask[l], request_addr[l]})
        );

        sram_fifo #(.WIDTH(66), .DEPTH_LOG2(4), .REGISTERED(1)) answers (
            .wr_clk   (sram_clk),
            .wr_rst   (sram_rst),
            .wr_valid (answer_push[l]),
            .wr_data  ({read_error, read_data}),
            .wr_level (answer_level[l]),
            .rd_clk   (dec_clk),
            .rd_rst   (dec_rst),
            .rd_valid (answer_valid[l]),
            .rd_ready (answer_ready[l]),
            .rd_data  ({answer_error[l], answer_data[l]})
        );
    end

    // Staged reads carry the count of staged writes taken before them, so that a read never
    // overtakes the write of its word in the write FIFO.
    logic        stage_valid, stage_pop, stage_push;
    logic [18:0] stage_addr;
    logic [7:0]  stage_stamp, stage_writes;
    logic [4:0]  stage_request_level, stage_answer_level;

    always_ff @(posedge dec_clk) begin
        if (dec_rst) stage_rd_ready <= 1'b0;
        else stage_rd_ready <= stage_request_level + 5'(stage_rd_valid && stage_rd_ready) < 5'd16;
    end

    sram_fifo #(.WIDTH(27), .DEPTH_LOG2(4), .REGISTERED(0)) stage_requests (
        .wr_clk   (dec_clk),
        .wr_rst   (dec_rst),
        .wr_valid (stage_rd_valid && stage_rd_ready),
        .wr_data  ({stage_writes + 8'(stage_wr_valid && stage_wr_ready), stage_rd_addr}),
        .wr_level (stage_request_level),
        .rd_clk   (sram_clk),
        .rd_rst   (sram_rst),
        .rd_valid (stage_valid),
        .rd_ready (stage_pop),
        .rd_data  ({stage_stamp, stage_addr})
    );

    sram_fifo #(.WIDTH(33), .DEPTH_LOG2(4), .REGISTERED(1)) stage_answers (
        .wr_clk   (sram_clk),
        .wr_rst   (sram_rst),
        .wr_valid (stage_push),
        .wr_data  ({read_error[0], read_data[0]}),
        .wr_level (stage_answer_level),
        .rd_clk   (dec_clk),
        .rd_rst   (dec_rst),
        .rd_valid (stage_ans_valid),
        .rd_ready (stage_ans_ready),
        .rd_data  ({stage_ans_error, stage_ans_data})
    );

    // Writes of a new scan wait until every lane has been idle since the scan began, because the
    // scan may place a dictionary where a lane of the previous scan still reads.
    logic             write_hold;
    logic [LANES-1:0] idle_seen;

    always_ff @(posedge dec_clk) begin
        if (dec_rst) begin
            write_hold <= 1'b0;
            idle_seen  <= '0;
        end else if (scan_valid) begin
            write_hold <= 1'b1;
            idle_seen  <= lanes_idle;
        end else begin
            idle_seen <= idle_seen | lanes_idle;
            if (&idle_seen) write_hold <= 1'b0;
        end
    end

    // dictionary and staging writes share one FIFO, granted a cycle ahead so that every ready
    // comes from a register
    logic [WRITERS-1:0] writer_valid, grant, move;
    logic [2:0]         last_writer;
    logic [4:0]         write_level;
    logic [54:0]        write_entry;

    assign writer_valid = {stage_wr_valid, dict_valid};
    assign move         = writer_valid & grant;
    assign dict_ready     = grant[LANES-1:0];
    assign stage_wr_ready = grant[LANES];

    always_comb begin
        write_entry = '0;
        for (int w = 0; w < LANES; w++)
            if (grant[w]) write_entry |= {1'b0, 2'(w), dict_last[w], dict_addr[w], dict_data[w]};
        if (grant[LANES]) write_entry |= {1'b1, 2'd0, 1'b0, stage_wr_addr, stage_wr_data};
    end

    always_ff @(posedge dec_clk) begin
        if (dec_rst) begin
            grant       <= '0;
            last_writer <= '0;
        end else begin
            logic [2:0] pick;
            logic       found;
            pick  = last_writer;
            found = 1'b0;
            for (int offset = WRITERS; offset >= 1; offset--) begin
                logic [3:0] writer;
                writer = {1'b0, last_writer} + 4'(offset);
                if (writer >= 4'(WRITERS)) writer = writer - 4'(WRITERS);
                if (writer_valid[writer[2:0]]) begin
                    pick  = writer[2:0];
                    found = 1'b1;
                end
            end
            grant <= '0;
            if (found && !write_hold && !scan_valid &&
                write_level + 5'(|move) < 5'd16) begin
                grant[pick] <= 1'b1;
                last_writer <= pick;
            end

            // With no writer waiting the staging port is granted ahead, so that a staged word is
            // taken in the cycle it arrives rather than a cycle later.
            if (!found && !write_hold && !scan_valid && write_level + 5'(|move) < 5'd16)
                grant[LANES] <= 1'b1;
        end
    end

    always_ff @(posedge dec_clk) begin
        if (dec_rst) stage_writes <= '0;
        else if (stage_wr_valid && stage_wr_ready) stage_writes <= stage_writes + 8'd1;
    end

    logic        write_valid, write_pop, write_last, write_stage;
    logic [1:0]  write_lane;
    logic [18:0] write_addr;
    logic [31:0] write_data;
    logic [LANES-1:0] written;

    sram_fifo #(.WIDTH(55), .DEPTH_LOG2(4), .REGISTERED(0)) writes (
        .wr_clk   (dec_clk),
        .wr_rst   (dec_rst),
        .wr_valid (|move),
        .wr_data  (write_entry),
        .wr_level (write_level),
        .rd_clk   (sram_clk),
        .rd_rst   (sram_rst),
        .rd_valid (write_valid),
        .rd_ready (write_pop),
        .rd_data  ({write_stage, write_lane, write_last, write_addr, write_data})
    );

    // a toggle per lane for each dictionary whose last word has been written
    logic [LANES-1:0] written_dec, written_seen;

    cdc_sync #(.WIDTH(LANES)) written_crossing (.clk(dec_clk), .rst(dec_rst), .d(written), .q(written_dec));

    always_ff @(posedge dec_clk) begin
        if (dec_rst) begin
            written_seen <= '0;
            dict_written <= '0;
        end else begin
            written_seen <= written_dec;
            dict_written <= written_dec ^ written_seen;
        end
    end

    // controller
    sram_ctrl #(.LANES(LANES)) control (
        .clk          (sram_clk),
        .rst          (sram_rst),
        .lookup_valid (request_valid),
        .lookup_pop   (request_pop),
        .lookup_addr  (request_addr),
        .lookup_mask  (request_mask),
        .answer_level (answer_level),
        .answer_push  (answer_push),
        .stage_valid  (stage_valid),
        .stage_pop    (stage_pop),
        .stage_addr   (stage_addr),
        .stage_stamp  (stage_stamp),
        .stage_level  (stage_answer_level),
        .stage_push   (stage_push),
        .answer_data  (read_data),
        .answer_error (read_error),
        .write_valid  (write_valid),
        .write_pop    (write_pop),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .write_last   (write_last),
        .write_stage  (write_stage),
        .write_lane   (write_lane),
        .written      (written),
        .cmd_access   (cmd_access),
        .cmd_write    (cmd_write),
        .cmd_oe_n     (cmd_oe_n),
        .cmd_addr     (cmd_addr),
        .cmd_data     (cmd_data),
        .capture      (capture)
    );

endmodule
