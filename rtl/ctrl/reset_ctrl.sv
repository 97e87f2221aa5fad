module reset_ctrl #(
    parameter int HOLD_CYCLES = 16,
    parameter int SETTLE_CYCLES = 16,
    parameter int WAIT_LIMIT = 256
) (
    input  logic        ctl_clk,
    input  logic        ctl_rst,
    input  logic        tx_locked,

    // single-domain requests, one-cycle pulses
    input  logic        request_sram,
    input  logic        request_dec,
    input  logic        request_inf,
    input  logic        request_rx,
    output logic        busy_sram,
    output logic        busy_dec,
    output logic        busy_inf,
    output logic        busy_rx,
    output logic        timed_out,

    output logic        sram_hold,
    output logic        dec_hold,
    output logic        inf_hold,
    output logic        tx_hold,
    output logic        rx_hold,
    output logic        dec_in_reset,

    // receive writer stop and partition flush for a dec reset
    input  logic        link_stop,
    output logic        writer_stop,
    input  logic        writer_stopped,
    output logic        rxb_flush,
    input  logic        rxb_flush_done,

    // row group in progress, and its status frame when a dec reset ends it
    input  logic        group_open,
    input  logic [15:0] group_id,
    input  logic [31:0] group_rows,
    output logic        group_close,
    output logic        abort_valid,
    input  logic        abort_ready,
    output logic [15:0] abort_group,
    output logic [31:0] abort_rows
);

    typedef enum logic [1:0] {
        CORE_WAIT,
        TX_WAIT,
        RX_WAIT,
        RUNNING
    } phase_t;

    typedef enum logic [2:0] {
        IDLE,
        STOP,
        HOLD,
        FLUSH,
        SETTLE,
        UNSTOP
    } step_t;

    typedef enum logic [1:0] {
        DOMAIN_RX,
        DOMAIN_DEC,
        DOMAIN_INF,
        DOMAIN_SRAM
    } domain_t;

    phase_t     phase;
    logic [4:0] delay;
    logic       tx_locked_ctl, stopped, flushed;

    cdc_sync tx_lock_crossing (.clk(ctl_clk), .rst(ctl_rst), .d(tx_locked), .q(tx_locked_ctl));
    cdc_sync stop_crossing (.clk(ctl_clk), .rst(ctl_rst), .d(writer_stopped), .q(stopped));
    cdc_sync flush_crossing (.clk(ctl_clk), .rst(ctl_rst), .d(rxb_flush_done), .q(flushed));

    // power-on release order: ctl, then sram, dec and inf, then tx, then rx
    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            phase <= CORE_WAIT;
            delay <= '0;
        end else begin
            delay <= delay + 1'b1;
            case (phase)
                CORE_WAIT: if (&delay) begin
                    phase <= TX_WAIT;
                    delay <= '0;
                end
                TX_WAIT: if (!tx_locked_ctl) begin
                    delay <= '0;
                end else if (&delay) begin
                    phase <= RX_WAIT;
                    delay <= '0;
                end
                RX_WAIT: if (&delay) begin
                    phase <= RUNNING;
                end
                default: delay <= '0;
            endcase
        end
    end

    // pending requests
    logic       pending_rx, pending_dec, pending_inf, pending_sram;
    step_t      step;
    domain_t    domain;
    logic [8:0] count;
    logic       count_done, wait_over, start;
    domain_t    next_domain;

    assign count_done = count == 9'd0;
    assign wait_over  = count == 9'(WAIT_LIMIT - 1);
    assign start      = phase == RUNNING && step == IDLE &&
                        (pending_rx || pending_dec || pending_inf || pending_sram);

    always_comb begin
        if (pending_rx)       next_domain = DOMAIN_RX;
        else if (pending_dec) next_domain = DOMAIN_DEC;
        else if (pending_inf) next_domain = DOMAIN_INF;
        else                  next_domain = DOMAIN_SRAM;
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            pending_rx   <= 1'b0;
            pending_dec  <= 1'b0;
            pending_inf  <= 1'b0;
            pending_sram <= 1'b0;
        end else begin
            // a dec sequence also serves an inf request that waited for it
            if (start) begin
                case (next_domain)
                    DOMAIN_RX:   pending_rx <= 1'b0;
                    DOMAIN_DEC: begin
                        pending_dec <= 1'b0;
                        pending_inf <= 1'b0;
                    end
                    DOMAIN_INF:  pending_inf <= 1'b0;
                    default:     pending_sram <= 1'b0;
                endcase
            end
            if (request_rx)   pending_rx   <= 1'b1;
            if (request_dec)  pending_dec  <= 1'b1;
            if (request_inf)  pending_inf  <= 1'b1;
            if (request_sram) pending_sram <= 1'b1;
        end
    end

    // one sequence at a time
    logic hold_now, stop_now;

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            step        <= IDLE;
            domain      <= DOMAIN_RX;
            count       <= '0;
            hold_now    <= 1'b0;
            stop_now    <= 1'b0;
            rxb_flush   <= 1'b0;
            group_close <= 1'b0;
            timed_out   <= 1'b0;
        end else begin
            group_close <= 1'b0;
            case (step)
                IDLE: if (start) begin
                    domain <= next_domain;
                    count  <= '0;
                    if (next_domain == DOMAIN_DEC) begin
                        stop_now <= 1'b1;
                        step     <= STOP;
                    end else begin
                        hold_now <= 1'b1;
                        count    <= 9'(HOLD_CYCLES - 1);
                        step     <= HOLD;
                    end
                end

                // a stopped rx clock never acknowledges, so the wait is bounded
                STOP: begin
                    count <= count + 1'b1;
                    if (stopped || wait_over) begin
                        if (!stopped) timed_out <= 1'b1;
                        hold_now <= 1'b1;
                        count    <= 9'(HOLD_CYCLES - 1);
                        step     <= HOLD;
                    end
                end

                HOLD: begin
                    count <= count - 1'b1;
                    if (count_done) begin
                        if (domain == DOMAIN_DEC) begin
                            group_close <= group_open;
                            rxb_flush   <= 1'b1;
                            step        <= FLUSH;
                        end else begin
                            hold_now <= 1'b0;
                            count    <= 9'(SETTLE_CYCLES - 1);
                            step     <= SETTLE;
                        end
                    end
                end

                FLUSH: begin
                    count <= count + 1'b1;
                    if (flushed || wait_over) begin
                        if (!flushed) timed_out <= 1'b1;
                        rxb_flush <= 1'b0;
                        hold_now  <= 1'b0;
                        count     <= 9'(SETTLE_CYCLES - 1);
                        step      <= SETTLE;
                    end
                end

                SETTLE: begin
                    count <= count - 1'b1;
                    if (count_done) begin
                        stop_now <= 1'b0;
                        if (domain == DOMAIN_DEC) step <= UNSTOP;
                        else                      step <= IDLE;
                    end
                end

                // both acknowledges return low before the next sequence
                UNSTOP: begin
                    count <= count + 1'b1;
                    if ((!stopped || link_stop) && !flushed || wait_over) begin
                        if (wait_over) timed_out <= 1'b1;
                        step <= IDLE;
                    end
                end

                default: step <= IDLE;
            endcase
        end
    end

    // status frame of the row group that the dec reset ended
    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            abort_valid <= 1'b0;
        end else if (group_close) begin
            abort_valid <= 1'b1;
            abort_group <= group_id;
            abort_rows  <= group_rows;
        end else if (abort_ready) begin
            abort_valid <= 1'b0;
        end
    end

    // dec_in_reset follows dec_hold for logic in ctl, since the hold itself
    // is an asynchronous reset
    logic hold_dec, hold_inf, hold_sram, hold_rx;

    assign hold_dec  = hold_now && domain == DOMAIN_DEC;
    assign hold_inf  = hold_now && (domain == DOMAIN_INF || domain == DOMAIN_DEC);
    assign hold_sram = hold_now && domain == DOMAIN_SRAM;
    assign hold_rx   = hold_now && domain == DOMAIN_RX;

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            sram_hold   <= 1'b1;
            dec_hold    <= 1'b1;
            inf_hold    <= 1'b1;
            tx_hold     <= 1'b1;
            rx_hold     <= 1'b1;
            dec_in_reset <= 1'b1;
            writer_stop <= 1'b0;
            busy_rx     <= 1'b0;
            busy_dec    <= 1'b0;
            busy_inf    <= 1'b0;
            busy_sram   <= 1'b0;
        end else begin
            sram_hold   <= phase == CORE_WAIT || hold_sram;
            dec_hold    <= phase == CORE_WAIT || hold_dec;
            inf_hold    <= phase == CORE_WAIT || hold_inf;
            tx_hold     <= phase == CORE_WAIT || phase == TX_WAIT;
            rx_hold     <= phase != RUNNING || hold_rx;
            dec_in_reset <= phase == CORE_WAIT || hold_dec;
            writer_stop <= stop_now || link_stop;
            busy_rx     <= pending_rx || request_rx || step != IDLE && domain == DOMAIN_RX;
            busy_dec    <= pending_dec || request_dec || step != IDLE && domain == DOMAIN_DEC;
            busy_inf    <= pending_inf || request_inf ||
                           step != IDLE && (domain == DOMAIN_INF || domain == DOMAIN_DEC);
            busy_sram   <= pending_sram || request_sram || step != IDLE && domain == DOMAIN_SRAM;
        end
    end

endmodule
