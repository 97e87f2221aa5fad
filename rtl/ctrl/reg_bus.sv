module reg_bus
    import sambar_pkg::*;
#(
    parameter int STREAMS = 27
) (
    input  logic        dec_clk,
    input  logic        dec_rst,
    input  logic        reg_valid,
    output logic        reg_ready,
    input  logic [63:0] reg_data,
    input  logic        reg_first,
    input  logic        reg_last,

    input  logic        ctl_clk,
    input  logic        ctl_rst,
    input  logic        dec_in_reset,

    // CONTROL and the reset controller
    output logic        request_dec,
    output logic        request_inf,
    output logic        request_sram,
    output logic        request_retrain,
    input  logic        busy_dec,
    input  logic        busy_inf,
    input  logic        busy_sram,
    input  logic        reset_timed_out,

    // STATUS and the plain registers
    input  logic        core_locked,
    input  logic        tx_locked,
    input  logic        link_up,
    input  logic        train_failed,
    input  logic        group_open,
    input  logic [31:0] crc_errors,
    input  logic [31:0] recoveries,
    input  logic [31:0] last_status,

    // stream counters
    output logic        snapshot,
    output logic        counter_request,
    output logic [6:0]  counter_index,
    input  logic        counter_answer,
    input  logic [31:0] counter_value,

    // status frame of a row group that a dec reset closed
    input  logic        abort_valid,
    output logic        abort_ready,
    input  logic [15:0] abort_group,
    input  logic [31:0] abort_rows,

    // replies through the transmit link's ctl frame port
    output logic        ctl_frame_valid,
    input  logic        ctl_frame_ready,
    output logic [63:0] ctl_frame_data,
    output logic        ctl_frame_half,
    output logic        ctl_frame_first,
    output logic        ctl_frame_last,
    output logic [3:0]  ctl_frame_type
);

    localparam logic [15:0] ADDR_ID          = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL     = 16'h0002;
    localparam logic [15:0] ADDR_STATUS      = 16'h0003;
    localparam logic [15:0] ADDR_CRC_ERRORS  = 16'h0004;
    localparam logic [15:0] ADDR_RECOVERIES  = 16'h0005;
    localparam logic [15:0] ADDR_LAST_STATUS = 16'h0006;
    localparam logic [15:0] ADDR_SNAPSHOT    = 16'h0007;
    localparam logic [31:0] ID_VALUE         = 32'h5346_4345;

    // dec side: word 0 of each message is kept, the rest of the frame is taken
    // and dropped
    logic        held;
    logic [48:0] held_message;
    logic        fifo_wr_ready;

    always_ff @(posedge dec_clk) begin
        if (reg_valid && reg_ready && reg_first)
            held_message <= {reg_data[7:0] == OP_REG_READ, reg_data[23:8], reg_data[63:32]};
    end

    always_ff @(posedge dec_clk) begin
        if (dec_rst) begin
            held      <= 1'b0;
            reg_ready <= 1'b0;
        end else begin
            if (reg_valid && reg_ready && reg_first) held <= 1'b1;
            else if (fifo_wr_ready) held <= 1'b0;
            reg_ready <= !(reg_valid && reg_ready && reg_first) && !(held && !fifo_wr_ready);
        end
    end

    // message FIFO, its ctl side reset with dec as well
    logic        fifo_rd_rst, message_valid, message_take;
    logic [48:0] message;

    always_ff @(posedge ctl_clk) fifo_rd_rst <= ctl_rst || dec_in_reset;

    async_fifo #(.WIDTH(49), .DEPTH_LOG2(4)) messages (
        .wr_clk(dec_clk),
        .wr_rst(dec_rst),
        .wr_valid(held),
        .wr_ready(fifo_wr_ready),
        .wr_data(held_message),
        .wr_level(),
        .rd_clk(ctl_clk),
        .rd_rst(fifo_rd_rst),
        .rd_valid(message_valid),
        .rd_ready(message_take),
        .rd_data(message)
    );

    // status inputs from other clocks
    logic core_locked_ctl, tx_locked_ctl, train_failed_ctl;

    cdc_sync #(.WIDTH(3)) status_crossing (
        .clk(ctl_clk), .rst(ctl_rst),
        .d({core_locked, tx_locked, train_failed}),
        .q({core_locked_ctl, tx_locked_ctl, train_failed_ctl})
    );

    // execution, one message at a time
    typedef enum logic [2:0] {
        IDLE,
        EXECUTE,
        COUNTER_WAIT,
        REPLY,
        ABORT_FIRST,
        ABORT_LAST
    } state_t;

    state_t      state;
    logic        is_read;
    logic [15:0] address;
    logic [31:0] write_data, read_value;
    logic        counter_address;

    assign message_take    = state == IDLE && !abort_valid;
    assign abort_ready     = state == ABORT_LAST && ctl_frame_ready;
    assign counter_address = address[15:8] == 8'h01 && address[7:0] < 8'(4 * STREAMS);

    always_comb begin
        case (address)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_CONTROL:     read_value = {29'd0, busy_sram, busy_inf, busy_dec};
            ADDR_STATUS:      read_value = {26'd0, reset_timed_out, group_open, train_failed_ctl, link_up,
                                            tx_locked_ctl, core_locked_ctl};
            ADDR_CRC_ERRORS:  read_value = crc_errors;
            ADDR_RECOVERIES:  read_value = recoveries;
            ADDR_LAST_STATUS: read_value = last_status;
            default:          read_value = '0;
        endcase
    end

    always_ff @(posedge ctl_clk) begin
        if (state == IDLE && message_valid) {is_read, address, write_data} <= message;
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            state           <= IDLE;
            request_dec     <= 1'b0;
            request_inf     <= 1'b0;
            request_sram    <= 1'b0;
            request_retrain <= 1'b0;
            snapshot        <= 1'b0;
            counter_request <= 1'b0;
            ctl_frame_valid <= 1'b0;
        end else begin
            request_dec     <= 1'b0;
            request_inf     <= 1'b0;
            request_sram    <= 1'b0;
            request_retrain <= 1'b0;
            snapshot        <= 1'b0;
            counter_request <= 1'b0;

            case (state)
                IDLE: begin
                    if (abort_valid) begin
                        ctl_frame_valid <= 1'b1;
                        state           <= ABORT_FIRST;
                    end else if (message_valid) begin
                        state <= EXECUTE;
                    end
                end

                EXECUTE: begin
                    if (!is_read) begin
                        if (address == ADDR_CONTROL) begin
                            request_dec     <= write_data[0];
                            request_inf     <= write_data[1];
                            request_sram    <= write_data[2];
                            request_retrain <= write_data[3];
                        end
                        snapshot <= address == ADDR_SNAPSHOT;
                        state    <= IDLE;
                    end else if (counter_address) begin
                        counter_request <= 1'b1;
                        state           <= COUNTER_WAIT;
                    end else begin
                        ctl_frame_valid <= 1'b1;
                        state           <= REPLY;
                    end
                end

                COUNTER_WAIT: if (counter_answer) begin
                    ctl_frame_valid <= 1'b1;
                    state           <= REPLY;
                end

                REPLY: if (ctl_frame_ready) begin
                    ctl_frame_valid <= 1'b0;
                    state           <= IDLE;
                end

                ABORT_FIRST: if (ctl_frame_ready) state <= ABORT_LAST;

                ABORT_LAST: if (ctl_frame_ready) begin
                    ctl_frame_valid <= 1'b0;
                    state           <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    assign counter_index = 7'(address[7:0]);

    // frame beats: a reply is one beat, a status frame two
    always_ff @(posedge ctl_clk) begin
        case (state)
            IDLE: begin
                ctl_frame_data  <= {abort_rows, 4'd0, 4'hF, 4'd0, ST_RESET, abort_group};
                ctl_frame_first <= 1'b1;
                ctl_frame_last  <= 1'b0;
                ctl_frame_type  <= TX_TYPE_STATUS;
            end
            EXECUTE: begin
                ctl_frame_data  <= {read_value, 16'd0, address};
                ctl_frame_first <= 1'b1;
                ctl_frame_last  <= 1'b1;
                ctl_frame_type  <= TX_TYPE_REGREPLY;
            end
            COUNTER_WAIT: ctl_frame_data[63:32] <= counter_value;
            ABORT_FIRST: if (ctl_frame_ready) begin
                ctl_frame_data  <= '0;
                ctl_frame_first <= 1'b0;
                ctl_frame_last  <= 1'b1;
            end
            default: ;
        endcase
    end

    assign ctl_frame_half = 1'b0;

endmodule
