module stream_counters #(
    parameter int FAST_WIDTH = 9,
    parameter int SLOW_WIDTH = 8,
    parameter int ACK_LIMIT = 16
) (
    // stream 0 and the frames that the receive link dropped
    input  logic        rx_clk,
    input  logic        rx_rst,
    input  logic        rx_valid,
    input  logic        rx_ready,
    input  logic        rx_last,
    input  logic        rx_dropped,

    // streams 1 to 12
    input  logic        inf_clk,
    input  logic        inf_rst,
    input  logic [11:0] inf_valid,
    input  logic [11:0] inf_ready,
    input  logic [11:0] inf_last,

    // streams 13 to 25
    input  logic        dec_clk,
    input  logic        dec_rst,
    input  logic [12:0] dec_valid,
    input  logic [12:0] dec_ready,
    input  logic [12:0] dec_last,

    // stream 26
    input  logic        tx_clk,
    input  logic        tx_rst,
    input  logic        tx_valid,
    input  logic        tx_ready,
    input  logic        tx_last,

    input  logic        ctl_clk,
    input  logic        ctl_rst,
    input  logic        snapshot,
    input  logic        counter_request,
    input  logic [6:0]  counter_index,
    output logic        counter_answer,
    output logic [31:0] counter_value,
    output logic [31:0] crc_errors
);

    localparam int COUNTERS = 109;
    localparam int DROPS    = 108;

    // counter k of stream s is 4s + k, and the drop count follows the streams
    logic [3:0]                        request, done, done_ctl;
    logic [4:0][FAST_WIDTH-1:0]        rx_held;
    logic [47:0][SLOW_WIDTH-1:0]       inf_held;
    logic [51:0][SLOW_WIDTH-1:0]       dec_held;
    logic [3:0][FAST_WIDTH-1:0]        tx_held;

    stream_tally #(.STREAMS(1), .EVENTS(1), .WIDTH(FAST_WIDTH)) rx_tally (
        .clk(rx_clk), .rst(rx_rst),
        .stream_valid(rx_valid), .stream_ready(rx_ready), .stream_last(rx_last), .event_pulse(rx_dropped),
        .capture_request(request[0]), .capture_done(done[0]), .held(rx_held)
    );

    stream_tally #(.STREAMS(12), .WIDTH(SLOW_WIDTH)) inf_tally (
        .clk(inf_clk), .rst(inf_rst),
        .stream_valid(inf_valid), .stream_ready(inf_ready), .stream_last(inf_last), .event_pulse(1'b0),
        .capture_request(request[1]), .capture_done(done[1]), .held(inf_held)
    );

    stream_tally #(.STREAMS(13), .WIDTH(SLOW_WIDTH)) dec_tally (
        .clk(dec_clk), .rst(dec_rst),
        .stream_valid(dec_valid), .stream_ready(dec_ready), .stream_last(dec_last), .event_pulse(1'b0),
        .capture_request(request[2]), .capture_done(done[2]), .held(dec_held)
    );

    stream_tally #(.STREAMS(1), .WIDTH(FAST_WIDTH)) tx_tally (
        .clk(tx_clk), .rst(tx_rst),
        .stream_valid(tx_valid), .stream_ready(tx_ready), .stream_last(tx_last), .event_pulse(1'b0),
        .capture_request(request[3]), .capture_done(done[3]), .held(tx_held)
    );

    cdc_sync #(.WIDTH(4)) done_crossing (.clk(ctl_clk), .rst(ctl_rst), .d(done), .q(done_ctl));

    // held states in walk order, each domain's counters together: rx with
    // its drop count, inf, dec, tx
    logic [COUNTERS-1:0][FAST_WIDTH-1:0] held;

    for (genvar k = 0; k < COUNTERS; k++) begin : order
        if (k < 5) begin : rx_slot
            assign held[k] = rx_held[k];
        end else if (k < 53) begin : inf_slot
            assign held[k] = FAST_WIDTH'(inf_held[k-5]);
        end else if (k < 105) begin : dec_slot
            assign held[k] = FAST_WIDTH'(dec_held[k-53]);
        end else begin : tx_slot
            assign held[k] = tx_held[k-105];
        end
    end

    function automatic logic [6:0] first_slot(logic [1:0] domain);
        case (domain)
            2'd0:    return 7'd0;
            2'd1:    return 7'd5;
            2'd2:    return 7'd53;
            default: return 7'd105;
        endcase
    endfunction

    function automatic logic [6:0] last_slot(logic [1:0] domain);
        case (domain)
            2'd0:    return 7'd4;
            2'd1:    return 7'd52;
            2'd2:    return 7'd104;
            default: return 7'd108;
        endcase
    endfunction

    function automatic logic [1:0] domain_of(logic [6:0] slot);
        if (slot < 7'd5)        return 2'd0;
        else if (slot < 7'd53)  return 2'd1;
        else if (slot < 7'd105) return 2'd2;
        else                    return 2'd3;
    endfunction

    function automatic logic [6:0] address_of(logic [6:0] slot);
        if (slot < 7'd4)       return slot;
        else if (slot == 7'd4) return 7'(DROPS);
        else                   return slot - 7'd1;
    endfunction

    // first domain of a mask at or above a domain, 4 for none
    function automatic logic [2:0] next_domain(logic [3:0] mask, int from);
        for (int d = 3; d >= 0; d--) if (d >= from && mask[d]) next_domain = 3'(d);
        if ((mask >> from) == 4'd0) next_domain = 3'd4;
    endfunction

    function automatic logic [FAST_WIDTH-1:0] tally_taps(int width);
        case (width)
            8:       return FAST_WIDTH'(8'b1011_1000);
            9:       return FAST_WIDTH'(9'b1_0001_0000);
            10:      return FAST_WIDTH'(10'b10_0100_0000);
            default: return '0;
        endcase
    endfunction

    // sequence position of every state, fast widths at {1, state} and slow
    // ones at {0, state}
    logic [FAST_WIDTH-1:0] position_rom [2**(FAST_WIDTH+1)];

    initial begin
        logic [FAST_WIDTH-1:0] state;
        for (int i = 0; i < 2**(FAST_WIDTH+1); i++) position_rom[i] = '0;
        state = '0;
        for (int k = 0; k < 2**FAST_WIDTH - 1; k++) begin
            position_rom[{1'b1, state}] = FAST_WIDTH'(k);
            state = {state[FAST_WIDTH-2:0], ~^(state & tally_taps(FAST_WIDTH))};
        end
        state = '0;
        for (int k = 0; k < 2**SLOW_WIDTH - 1; k++) begin
            position_rom[{1'b0, state}] = FAST_WIDTH'(k);
            state = FAST_WIDTH'({state[SLOW_WIDTH-2:0], ~^(state[SLOW_WIDTH-1:0] & SLOW_WIDTH'(tally_taps(SLOW_WIDTH)))});
        end
    end

    // count and the low bits of the last position seen, per counter; the
    // ninth position bit of the nine fast counters is kept in flip-flops
    (* no_rw_check *) logic [39:0] count_ram [128];

    // fold rounds: capture, wait for the domains, walk their counters
    typedef enum logic [1:0] {
        REQUEST,
        WAIT,
        WALK,
        DRAIN
    } round_t;

    round_t     round;
    logic [3:0] walked, cleared, walk_mask, late;
    logic [4:0] wait_count;
    logic [6:0] walk_index;
    logic [1:0] walk_domain, drain_count;
    logic [2:0] first_domain, following_domain;
    logic       snapshot_pending, snapshot_round;

    assign late             = ~walked & ~(done_ctl ^ request);
    assign walk_domain      = domain_of(walk_index);
    assign first_domain     = next_domain(~walked & ~(done_ctl ^ request), 0);
    assign following_domain = next_domain(walk_mask, int'(walk_domain) + 1);

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            round            <= REQUEST;
            request          <= '0;
            walked           <= '1;
            walk_mask        <= '0;
            wait_count       <= '0;
            walk_index       <= '0;
            drain_count      <= '0;
            snapshot_pending <= 1'b0;
            snapshot_round   <= 1'b0;
        end else begin
            if (snapshot) snapshot_pending <= 1'b1;

            case (round)
                // A domain that answered after its wait ended is walked at
                // once, without a new capture, so that its next capture
                // follows within about one round. A domain that has not
                // answered keeps its request, so its state is never captured
                // twice before it is walked.
                REQUEST: begin
                    if (late != 4'd0) begin
                        walk_mask  <= late;
                        walk_index <= first_slot(first_domain[1:0]);
                        round      <= WALK;
                    end else begin
                        for (int d = 0; d < 4; d++) begin
                            if (done_ctl[d] == request[d]) begin
                                request[d] <= !request[d];
                                walked[d]  <= 1'b0;
                            end
                        end
                        snapshot_round <= snapshot_pending;
                        if (!snapshot) snapshot_pending <= 1'b0;
                        wait_count <= '0;
                        round      <= WAIT;
                    end
                end

                WAIT: begin
                    wait_count <= wait_count + 1'b1;
                    if (done_ctl == request || wait_count == 5'(ACK_LIMIT - 1)) begin
                        walk_mask  <= late;
                        walk_index <= first_slot(first_domain[1:0]);
                        if (late == 4'd0) begin
                            snapshot_round <= 1'b0;
                            round          <= REQUEST;
                        end else begin
                            round <= WALK;
                        end
                    end
                end

                WALK: begin
                    walk_index <= walk_index + 1'b1;
                    if (walk_index == last_slot(walk_domain)) begin
                        walk_index <= first_slot(following_domain[1:0]);
                        if (following_domain[2]) begin
                            drain_count <= '0;
                            round       <= DRAIN;
                        end
                    end
                end

                DRAIN: begin
                    drain_count <= drain_count + 1'b1;
                    if (drain_count == 2'd3) begin
                        walked         <= walked | walk_mask;
                        snapshot_round <= 1'b0;
                        round          <= REQUEST;
                    end
                end

                default: round <= REQUEST;
            endcase
        end
    end

    // walk pipeline: select the held state, look up its position and read the
    // counter, take the distance from the last position, add and write back
    logic [FAST_WIDTH-1:0] captured_state, position, position_c, last;
    logic [6:0]            index_a, index_b, index_c;
    logic [3:0]            fast_a, fast_b, fast_c;
    logic                  fold_a, fold_b, fold_c, clear_a, clear_b, clear_c;
    logic [39:0]           counter_q;
    logic [31:0]           counter_c;
    logic [FAST_WIDTH:0]   distance;
    logic [FAST_WIDTH-1:0] step;
    logic [8:0]            last_high;
    logic [31:0]           total;

    // fast counters 0 to 8 are rx slots 0 to 4 and tx slots 105 to 108
    function automatic logic [3:0] fast_of(logic [6:0] slot);
        if (slot < 7'd5)         return 4'(slot);
        else if (slot >= 7'd105) return 4'(slot - 7'd100);
        else                     return 4'hF;
    endfunction

    always_ff @(posedge ctl_clk) begin
        captured_state <= held[walk_index];
        index_a        <= address_of(walk_index);
        fast_a         <= fast_of(walk_index);
        fold_a         <= round == WALK;
        clear_a        <= !cleared[walk_domain];
        index_b        <= index_a;
        fast_b         <= fast_a;
        fold_b         <= fold_a;
        clear_b        <= clear_a;
        position       <= position_rom[{fast_a != 4'hF, captured_state}];
        index_c        <= index_b;
        fast_c         <= fast_b;
        fold_c         <= fold_b;
        clear_c        <= clear_b;
        position_c     <= position;
        counter_c      <= counter_q[39:8];
        step           <= distance[FAST_WIDTH] ? distance[FAST_WIDTH-1:0] + (fast_b != 4'hF ? 9'd511 : 9'd255)
                                               : distance[FAST_WIDTH-1:0];
    end

    // positions count modulo the sequence length, 511 or 255
    assign last     = clear_b ? '0 : {fast_b != 4'hF && last_high[fast_b], counter_q[7:0]};
    assign distance = {1'b0, position} - {1'b0, last};

    // Register reads come from a copy of the shadows of their own, so that a
    // read never waits for the walk, only for a snapshot round to finish.
    logic        read_pending, read_now, read_b;
    logic [6:0]  read_index;
    logic [31:0] shadow_q;

    (* no_rw_check *) logic [31:0] shadows [128];

    assign read_now = read_pending && !snapshot_pending && !snapshot_round;

    always_ff @(posedge ctl_clk) begin
        counter_q <= count_ram[index_a];
        shadow_q  <= shadows[read_index];
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            read_pending   <= 1'b0;
            read_b         <= 1'b0;
            counter_answer <= 1'b0;
        end else begin
            if (counter_request) begin
                read_pending <= 1'b1;
                read_index   <= counter_index;
            end else if (read_now) begin
                read_pending <= 1'b0;
            end
            read_b         <= read_now;
            counter_answer <= read_b;
        end
    end

    always_ff @(posedge ctl_clk) if (read_b) counter_value <= shadow_q;

    // after the card reset each domain's first walk writes its counts afresh
    assign total = (clear_c ? 32'd0 : counter_c) + 32'(step);

    always_ff @(posedge ctl_clk) begin
        if (fold_c) count_ram[index_c] <= {total, position_c[7:0]};
        if (fold_c && (snapshot_round || clear_c)) shadows[index_c] <= snapshot_round ? total : 32'd0;
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) last_high <= '0;
        else if (fold_c && fast_c != 4'hF) last_high[fast_c] <= position_c[8];
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            cleared    <= '0;
            crc_errors <= '0;
        end else begin
            if (round == DRAIN && drain_count == 2'd3) cleared <= cleared | walk_mask;
            if (fold_c && index_c == 7'(DROPS)) crc_errors <= total;
        end
    end

endmodule
