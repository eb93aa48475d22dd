// Input link receiver.
// The forwarded clock runs the edge clock and, divided by 2, the receive domain,
// and each lane's x2 input cell gives four bit times per receive cycle. The
// framer looks for the sync word at all eight bit-time offsets, locks after four
// at one offset and writes every other word at that offset into the crossing
// FIFO, marking the first word of each lock. In the core domain a monitor
// watches the receive clock, restarts the input cells after a clock loss or a
// receive-domain reset, and the read side discards words from before the lock.
module link_rx #(
    parameter LINK = 0
) (
    input  wire        rx_clk_pin,
    input  wire [3:0]  rx_data_pin,
    input  wire        por,
    input  wire        rst_rx_req,
    output wire        clk_rx,
    input  wire        clk_core,
    // The crossing FIFO takes each side's reset as a synchronous level as well,
    // and the event pulses are gated with it.
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_core,
    /* verilator lint_on SYNCASYNCNET */
    output wire        word_valid,
    output wire [31:0] word_data,
    input  wire        word_ready,
    output wire        link_down,
    output wire [3:0]  status,
    output wire [3:0]  lock_report,
    output wire [7:0]  count_pulse,
    output reg  [9:0]  fifo_level,
    output wire        spy_valid,
    output wire [31:0] spy_data
);

    localparam [31:0] SYNC = 32'hF1AC3B5D;

    // Links 1 and 3 take edge clock 1 of their bank, because CLKDIV_x0 only takes
    // edge clock 0 and the other link of the side uses it. The attribute tells
    // the place-and-route script which index to use.
    // The linter does not see attributes, so EDGE_CLOCK looks unused to it.
    /* verilator lint_off UNUSEDPARAM */
    localparam EDGE_CLOCK = LINK % 2;
    /* verilator lint_on UNUSEDPARAM */

    // ------------------------------------------------------------------
    // clocks and input cells

    wire eclk;
    wire gear_stop;
    wire gear_reset;

    ECLKSYNCB edge_sync (
        .ECLKI(rx_clk_pin),
        .STOP (gear_stop),
        .ECLKO(eclk)
    );

    (* eclk_index = EDGE_CLOCK *)
    CLKDIVF #(
        .DIV("2.0")
    ) divider (
        .CLKI   (eclk),
        .RST    (gear_reset),
        .ALIGNWD(1'b0),
        .CDIVX  (clk_rx)
    );

    // captured[15:12] is the earliest bit time, each nibble is {lane3..lane0}
    wire [15:0] captured;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : input_lane
            wire delayed;
            wire [3:0] bits;

            // The fixed ECLK_CENTERED delay balances the data path against the
            // edge-clock insertion, so the sender's centering holds at the flops.
            DELAYG #(
                .DEL_MODE("ECLK_CENTERED")
            ) balance (
                .A(rx_data_pin[lane]),
                .Z(delayed)
            );

            IDDRX2F capture (
                .D      (delayed),
                .SCLK   (clk_rx),
                .ECLK   (eclk),
                .RST    (gear_reset),
                .ALIGNWD(1'b0),
                .Q0     (bits[3]),
                .Q1     (bits[2]),
                .Q2     (bits[1]),
                .Q3     (bits[0])
            );

            assign captured[12 + lane] = bits[3];
            assign captured[8 + lane]  = bits[2];
            assign captured[4 + lane]  = bits[1];
            assign captured[lane]      = bits[0];
        end
    endgenerate

    // ------------------------------------------------------------------
    // receive-domain resets

    // rst_rx is the domain reset. rx_por clears only the activity counter, the
    // handshake flop and the event toggles, which must keep running through a
    // soft reset of the domain. The crossing FIFO also takes rst_rx as a level.
    /* verilator lint_off SYNCASYNCNET */
    wire rst_rx;
    /* verilator lint_on SYNCASYNCNET */
    wire rx_por;

    reset_sync rx_reset (.clk(clk_rx), .arst(por | rst_rx_req), .rst(rst_rx));
    reset_sync rx_power (.clk(clk_rx), .arst(por), .rst(rx_por));

    // ------------------------------------------------------------------
    // clock activity and the restart handshake, receive side

    reg [2:0] activity;
    reg       hold_ack;
    wire      hold_rx;
    wire      hold_core;

    always @(posedge clk_rx or posedge rx_por) begin
        if (rx_por)
            activity <= 3'd0;
        else
            activity <= activity + 3'd1;
    end

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) hold_to_rx (
        .clk(clk_rx), .arst(por), .d(hold_core), .q(hold_rx));

    always @(posedge clk_rx or posedge rx_por) begin
        if (rx_por)
            hold_ack <= 1'b0;
        else
            hold_ack <= hold_rx;
    end

    // ------------------------------------------------------------------
    // word alignment

    // eleven bit times, oldest in the top nibble
    reg  [15:0] captured_q;
    reg  [43:0] history;
    reg  [43:0] aligned;
    reg  [3:0]  matched;
    reg         phase;

    function [31:0] window(input [43:0] bits, input [1:0] start);
        case (start)
            2'd0: window = bits[43:12];
            2'd1: window = bits[39:8];
            2'd2: window = bits[35:4];
            default: window = bits[31:0];
        endcase
    endfunction

    always @(posedge clk_rx) begin
        captured_q <= captured;
        history    <= {history[27:0], captured_q};
        aligned    <= history;
    end

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            matched <= 4'b0000;
            phase   <= 1'b0;
        end else begin
            matched[0] <= (window(history, 2'd0) == SYNC);
            matched[1] <= (window(history, 2'd1) == SYNC);
            matched[2] <= (window(history, 2'd2) == SYNC);
            matched[3] <= (window(history, 2'd3) == SYNC);
            phase      <= ~phase;
        end
    end

    // framer
    // An offset is {phase, window}. count is the run of sync words at the
    // candidate offset while hunting, and gap the run of slots without one.
    reg        locked;
    reg        offset_phase;
    reg [1:0]  offset_start;
    reg [2:0]  count;
    reg [8:0]  gap;
    reg        first_pending;
    reg        lock_parity;
    reg [2:0]  lock_offset;
    reg        misaligned_seen;
    reg        write_valid;
    reg        write_first;
    reg        write_parity;
    reg [31:0] write_word;

    reg        words_toggle;
    reg        sync_toggle;
    reg        gain_toggle;
    reg        misaligned_toggle;
    reg        gap_toggle;
    reg        drop_toggle;
    reg        full_toggle;

    wire       wr_full;
    // only the top bit of the level is used, as the full flag without the block
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] wr_level;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [3:0] offset_mask = 4'b0001 << offset_start;
    wire       at_offset   = (phase == offset_phase);
    wire       offset_sync = at_offset & |(matched & offset_mask);
    wire       other_sync  = at_offset ? |(matched & ~offset_mask) : |matched;
    wire       any_sync    = |matched;
    wire [1:0] lowest_sync = matched[0] ? 2'd0 : matched[1] ? 2'd1 : matched[2] ? 2'd2 : 2'd3;

    wire       accepted = write_valid & ~wr_full;
    wire       dropped  = write_valid & wr_full;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            locked          <= 1'b0;
            offset_phase    <= 1'b0;
            offset_start    <= 2'd0;
            count           <= 3'd0;
            gap             <= 9'd0;
            first_pending   <= 1'b0;
            misaligned_seen <= 1'b0;
            write_valid     <= 1'b0;
            write_first     <= 1'b0;
            write_parity    <= 1'b0;
            write_word      <= 32'd0;
        end else begin
            write_valid <= 1'b0;

            if (accepted && write_first)
                first_pending <= 1'b0;

            if (hold_rx) begin
                locked          <= 1'b0;
                count           <= 3'd0;
                gap             <= 9'd0;
                misaligned_seen <= 1'b0;
            end else if (!locked) begin
                if (count != 3'd0 && offset_sync) begin
                    count <= count + 3'd1;
                    gap   <= 9'd0;
                    if (count == 3'd3) begin
                        locked        <= 1'b1;
                        first_pending <= 1'b1;
                    end
                end else if (count == 3'd0 ? any_sync : other_sync) begin
                    offset_phase <= phase;
                    offset_start <= lowest_sync;
                    count        <= 3'd1;
                    gap          <= 9'd0;
                end else if (count != 3'd0 && at_offset) begin
                    if (gap == 9'd127)
                        count <= 3'd0;
                    gap <= gap + 9'd1;
                end
            end else begin
                if (!at_offset)
                    misaligned_seen <= other_sync;
                else begin
                    misaligned_seen <= 1'b0;
                    if (offset_sync) begin
                        gap <= 9'd0;
                    end else begin
                        write_valid  <= 1'b1;
                        write_first  <= first_pending;
                        write_parity <= lock_parity;
                        write_word   <= window(aligned, offset_start);
                        gap          <= gap + 9'd1;
                        if (gap == 9'd255) begin
                            locked <= 1'b0;
                            count  <= 3'd0;
                        end
                    end
                end
            end
        end
    end

    // receiver events, one toggle each, at most one change per slot
    // lock_parity flips with every lock, so a marked word from an older lock can
    // be told from the first word of the current one. lock_offset is loaded on
    // the same edge and left alone until the next lock, so the core side can
    // read it once it sees the lock. It counts from the first bit time of a
    // phase-0 capture, while the history starts one bit time later, hence the 1.
    always @(posedge clk_rx or posedge rx_por) begin
        if (rx_por) begin
            lock_parity       <= 1'b0;
            lock_offset       <= 3'd0;
            words_toggle      <= 1'b0;
            sync_toggle       <= 1'b0;
            gain_toggle       <= 1'b0;
            misaligned_toggle <= 1'b0;
            gap_toggle        <= 1'b0;
            drop_toggle       <= 1'b0;
            full_toggle       <= 1'b0;
        end else begin
            if (accepted)
                words_toggle <= ~words_toggle;
            if (dropped)
                drop_toggle <= ~drop_toggle;
            if (dropped && wr_level[9])
                full_toggle <= ~full_toggle;
            if (locked && !hold_rx && offset_sync)
                sync_toggle <= ~sync_toggle;
            if (!locked && !hold_rx && count == 3'd3 && offset_sync) begin
                gain_toggle <= ~gain_toggle;
                lock_parity <= ~lock_parity;
                lock_offset <= {offset_phase, offset_start} + 3'd1;
            end
            if (locked && !hold_rx && at_offset && (misaligned_seen || other_sync))
                misaligned_toggle <= ~misaligned_toggle;
            if (locked && !hold_rx && at_offset && !offset_sync && gap == 9'd127)
                gap_toggle <= ~gap_toggle;
        end
    end

    assign spy_valid = write_valid;
    assign spy_data  = write_word;

    // ------------------------------------------------------------------
    // crossing FIFO

    wire [33:0] head;
    wire        head_empty;
    wire        read;
    wire [9:0]  read_level;

    async_fifo #(
        .WIDTH     (34),
        .DEPTH_LOG2(9)
    ) crossing (
        .por     (por),
        .wr_clk  (clk_rx),
        .wr_rst  (rst_rx),
        .wr_en   (write_valid),
        .wr_data ({write_parity, write_first, write_word}),
        .wr_full (wr_full),
        .wr_level(wr_level),
        .rd_clk  (clk_core),
        .rd_rst  (rst_core),
        .rd_en   (read),
        .rd_data (head),
        .rd_empty(head_empty),
        .rd_level(read_level)
    );

    // level for the control port's high-water mark
    always @(posedge clk_core)
        fifo_level <= read_level;

    // ------------------------------------------------------------------
    // core side: status levels and events

    wire activity_core;
    wire locked_core;
    wire parity_core;
    wire rx_reset_core;
    wire ack_core;

    sync_bit #(.STAGES(2)) activity_to_core (
        .clk(clk_core), .arst(por), .d(activity[2]), .q(activity_core));
    sync_bit #(.STAGES(2)) locked_to_core (
        .clk(clk_core), .arst(por), .d(locked), .q(locked_core));
    sync_bit #(.STAGES(2)) parity_to_core (
        .clk(clk_core), .arst(por), .d(lock_parity), .q(parity_core));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) rx_reset_to_core (
        .clk(clk_core), .arst(por), .d(rst_rx), .q(rx_reset_core));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) ack_to_core (
        .clk(clk_core), .arst(por), .d(hold_ack), .q(ack_core));

    wire [2:0] offset_core;

    genvar offset_bit;
    generate
        for (offset_bit = 0; offset_bit < 3; offset_bit = offset_bit + 1) begin : lock_offset_sync
            sync_bit #(.STAGES(2)) offset_to_core (
                .clk(clk_core), .arst(por), .d(lock_offset[offset_bit]), .q(offset_core[offset_bit]));
        end
    endgenerate

    wire [6:0] event_toggle = {full_toggle, drop_toggle, gap_toggle, misaligned_toggle,
                               gain_toggle, sync_toggle, words_toggle};
    wire [6:0] event_core;
    reg  [6:0] event_last;
    reg        locked_last;

    genvar event_index;
    generate
        for (event_index = 0; event_index < 7; event_index = event_index + 1) begin : event_sync
            sync_bit #(.STAGES(2)) toggle_to_core (
                .clk(clk_core), .arst(por), .d(event_toggle[event_index]), .q(event_core[event_index]));
        end
    endgenerate

    always @(posedge clk_core or posedge por) begin
        if (por) begin
            event_last  <= 7'd0;
            locked_last <= 1'b0;
        end else begin
            event_last  <= event_core;
            locked_last <= locked_core;
        end
    end

    // A loss is taken from the falling lock level, so that a reset of the
    // receive domain counts as well.
    wire [6:0] event_pulse = event_core ^ event_last;
    wire       lock_lost   = locked_last & ~locked_core;

    // lock and offset for the status register
    // The offset bits leave the receiver on the edge that sets locked, but may
    // reach their synchronizers up to a core period later than the lock bit. So
    // the offset is taken two cycles after the lock level arrives, and it cannot
    // change before a new lock, which needs four sync words after this one is
    // lost. Both read zero while unlocked.
    reg       lock_waited;
    reg       report_locked;
    reg [2:0] report_offset;

    always @(posedge clk_core or posedge por) begin
        if (por) begin
            lock_waited   <= 1'b0;
            report_locked <= 1'b0;
            report_offset <= 3'd0;
        end else if (!locked_core) begin
            lock_waited   <= 1'b0;
            report_locked <= 1'b0;
            report_offset <= 3'd0;
        end else begin
            lock_waited <= locked_last;
            if (lock_waited && !report_locked) begin
                report_locked <= 1'b1;
                report_offset <= offset_core;
            end
        end
    end

    assign lock_report = {report_offset, report_locked};

    // ------------------------------------------------------------------
    // clock monitor and input-cell restart

    localparam [2:0] RUN     = 3'd0;
    localparam [2:0] WAIT    = 3'd1;
    localparam [2:0] RESET   = 3'd2;
    localparam [2:0] STOP    = 3'd3;
    localparam [2:0] RELEASE = 3'd4;
    localparam [2:0] START   = 3'd5;
    localparam [2:0] ACK     = 3'd6;
    localparam [2:0] CLEAR   = 3'd7;

    reg [2:0] restart;
    reg [2:0] step;
    reg       activity_last;
    reg [5:0] idle;
    reg       clock_lost;
    reg       down;

    // The receive clock stops on purpose from RESET to START, so the monitor
    // does not count idle cycles there.
    wire restarting = (restart == RESET) | (restart == STOP) |
                      (restart == RELEASE) | (restart == START);
    wire active     = activity_core ^ activity_last;
    wire trouble    = clock_lost | rx_reset_core;

    always @(posedge clk_core or posedge por) begin
        if (por) begin
            activity_last <= 1'b0;
            idle          <= 6'd32;
            clock_lost    <= 1'b1;
        end else begin
            activity_last <= activity_core;
            if (active) begin
                idle       <= 6'd0;
                clock_lost <= 1'b0;
            end else if (restarting) begin
                idle <= 6'd0;
            end else if (idle != 6'd32) begin
                idle <= idle + 6'd1;
                if (idle == 6'd31)
                    clock_lost <= 1'b1;
            end
        end
    end

    // The restart resets the divider and the input cells with the edge clock
    // running, stops it, releases them and starts it again. The framer may hunt
    // once it has acknowledged the hold.
    always @(posedge clk_core or posedge por) begin
        if (por) begin
            restart <= WAIT;
            step    <= 3'd0;
        end else begin
            step <= step + 3'd1;
            case (restart)
                RUN:
                    if (trouble)
                        restart <= WAIT;
                WAIT: begin
                    step <= 3'd0;
                    if (!trouble)
                        restart <= RESET;
                end
                RESET:
                    if (step == 3'd7)
                        restart <= STOP;
                STOP:
                    if (step == 3'd7)
                        restart <= RELEASE;
                RELEASE:
                    if (step == 3'd7)
                        restart <= START;
                START:
                    if (step == 3'd7)
                        restart <= ACK;
                ACK:
                    if (trouble)
                        restart <= WAIT;
                    else if (ack_core)
                        restart <= CLEAR;
                default:
                    if (trouble)
                        restart <= WAIT;
                    else if (!ack_core)
                        restart <= RUN;
            endcase
        end
    end

    // These reach the clock cells and a synchronizer in clk_rx, so they come
    // from flip-flops; a decode of the state could glitch as it changes.
    reg gear_reset_core;
    reg gear_stop_core;
    reg hold_request;

    always @(posedge clk_core or posedge por) begin
        if (por) begin
            gear_reset_core <= 1'b0;
            gear_stop_core  <= 1'b0;
            hold_request    <= 1'b1;
        end else begin
            gear_reset_core <= (restart == RESET) | (restart == STOP);
            gear_stop_core  <= (restart == STOP) | (restart == RELEASE);
            hold_request    <= (restart != RUN) & (restart != CLEAR);
        end
    end

    assign gear_reset = gear_reset_core;
    assign gear_stop  = gear_stop_core;
    assign hold_core  = hold_request;

    always @(posedge clk_core or posedge por) begin
        if (por)
            down <= 1'b1;
        else
            down <= trouble | (restart != RUN) | ~locked_core;
    end

    assign link_down = down;

    // ------------------------------------------------------------------
    // core side: read port

    // A register after the FIFO holds the head word, so that the discard
    // decision below never waits on the block RAM output.
    reg        held_valid;
    reg [33:0] held;
    reg        fresh_wait;
    reg        down_last;
    reg        overflow_sticky;

    // When the link goes down, the words still queued are from before the next
    // lock. They are discarded until the marked first word of the current lock
    // (same parity as the receiver's lock) is held, and that word waits until the
    // link is up. A core reset flushes the FIFO itself, so it starts with nothing
    // to discard.
    wire held_first   = held[32];
    wire held_current = held_first & (held[33] == parity_core);
    wire stale        = fresh_wait & held_valid & (~held_first | (~down & ~held_current));
    wire taken        = word_valid & word_ready;
    wire leaving      = taken | stale;

    assign word_valid = held_valid & (~fresh_wait | (held_current & ~down));
    assign word_data  = held[31:0];
    // The FIFO can still give a word in the first edge of a core reset. The held
    // register is in reset then and the FIFO flushes anyway, so nothing comes out.
    assign read       = ~head_empty & (~held_valid | leaving);

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            held_valid      <= 1'b0;
            held            <= 34'd0;
            fresh_wait      <= 1'b0;
            down_last       <= 1'b1;
            overflow_sticky <= 1'b0;
        end else begin
            if (read) begin
                held_valid <= 1'b1;
                held       <= head;
            end else if (leaving) begin
                held_valid <= 1'b0;
            end
            down_last <= down;
            if (down && !down_last)
                fresh_wait <= 1'b1;
            else if (taken)
                fresh_wait <= 1'b0;
            if (event_pulse[6])
                overflow_sticky <= 1'b1;
        end
    end

    assign status      = {rx_reset_core, clock_lost, locked_core, overflow_sticky};
    assign count_pulse = rst_core ? 8'd0 : {stale, event_pulse[5:3], lock_lost, event_pulse[2:0]};

endmodule
