module stream_tally #(
    parameter int STREAMS = 1,
    parameter int EVENTS = 0,
    parameter int WIDTH = 8,
    localparam int COUNTERS = 4 * STREAMS + EVENTS
) (
    input  logic                             clk,
    input  logic                             rst,
    input  logic [STREAMS-1:0]               stream_valid,
    input  logic [STREAMS-1:0]               stream_ready,
    input  logic [STREAMS-1:0]               stream_last,
    input  logic [(EVENTS > 0 ? EVENTS : 1)-1:0] event_pulse,

    input  logic                             capture_request,
    output logic                             capture_done,
    output logic [COUNTERS-1:0][WIDTH-1:0]   held
);

    // maximal-length feedback taps with xnor, so that the all-zero state counts
    localparam logic [WIDTH-1:0] TAPS = WIDTH == 8  ? WIDTH'(8'b1011_1000) :
                                        WIDTH == 9  ? WIDTH'(9'b1_0001_0000) :
                                        WIDTH == 10 ? WIDTH'(10'b10_0100_0000) : '0;

    // the stream wires come from across the chip, so they are registered first
    logic [STREAMS-1:0] valid_q, ready_q, last_q;
    logic [COUNTERS-1:0] counted;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= '0;
            ready_q <= '0;
            last_q  <= '0;
        end else begin
            valid_q <= stream_valid;
            ready_q <= stream_ready;
            last_q  <= stream_last;
        end
    end

    for (genvar s = 0; s < STREAMS; s++) begin : stream
        assign counted[4*s]     = valid_q[s];
        assign counted[4*s + 1] = ready_q[s];
        assign counted[4*s + 2] = valid_q[s] && ready_q[s];
        assign counted[4*s + 3] = valid_q[s] && ready_q[s] && last_q[s];
    end

    if (EVENTS > 0) begin : extra
        logic [EVENTS-1:0] event_q;

        always_ff @(posedge clk) begin
            if (rst) event_q <= '0;
            else     event_q <= event_pulse[EVENTS-1:0];
        end

        assign counted[COUNTERS-1:4*STREAMS] = event_q;
    end

    // capture on each request toggle
    logic request_seen, request_last, capture;

    cdc_sync request_crossing (.clk, .rst, .d(capture_request), .q(request_seen));

    assign capture = request_seen != request_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_last <= 1'b0;
            capture_done <= 1'b0;
        end else begin
            request_last <= request_seen;
            capture_done <= request_seen;
        end
    end

    // Each counter is a shift register with xnor feedback, one logic cell
    // instead of a carry chain, and its state stands for its position in the
    // sequence from zero. ctl keeps the position it saw last.
    for (genvar k = 0; k < COUNTERS; k++) begin : counter
        logic [WIDTH-1:0] state;

        always_ff @(posedge clk) begin
            if (rst)             state <= '0;
            else if (counted[k]) state <= {state[WIDTH-2:0], ~^(state & TAPS)};
        end

        always_ff @(posedge clk) begin
            if (capture) held[k] <= state;
        end
    end

endmodule
