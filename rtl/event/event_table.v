// Event engine and event table.
// The engine keeps the state of each input link and the 16-entry table of
// open events, and does one operation per cycle: a restart entry, a link
// change (loss, return, loss of sync) or one step of an event header or
// trailer at the head of a decoded stream. The dispatch and merger sides
// update their own fields of the table (pending, overflow, cap, dropped,
// sent) in parallel.

module event_table #(
    parameter [23:0]  SKEW    = 24'd2,
    parameter [23:0]  WINDOW  = 24'd2,
    parameter integer SILENCE = 8192
) (
    input  wire              clk,
    input  wire              rst,

    // stream heads
    input  wire [3:0]        dec_valid,
    input  wire [4*34-1:0]   dec_data,
    input  wire [3:0]        dec_event,
    input  wire [3:0]        link_down,
    output wire [3:0]        take,

    // link state for dispatch
    output wire [3:0]        link_is_down,
    output wire [3:0]        link_inside,
    output wire [4*4-1:0]    link_tag,
    output reg  [3:0]        link_touched,

    // dispatch commit
    input  wire              commit_valid,
    input  wire [3:0]        commit_tag,
    input  wire              commit_overflow,

    // merger updates
    input  wire              pop_valid,
    input  wire [3:0]        pop_tag,
    input  wire              pop_cap,
    input  wire [1:0]        pass_valid,
    input  wire [2*4-1:0]    pass_tag,
    input  wire [1:0]        mark_valid,
    input  wire [2*4-1:0]    mark_tag,

    // table for the merger
    output reg  [23:0]       newest,
    output reg               newest_valid,
    output wire [15:0]       ent_open,
    output wire [16*4-1:0]   ent_member,
    output wire [16*4-1:0]   ent_done,
    output wire [16*4-1:0]   ent_error,
    output wire [15:0]       ent_skipped,
    output wire [15:0]       ent_overflow,
    output wire [15:0]       ent_cap,
    output wire [15:0]       ent_dropped,
    output wire [15:0]       ent_idle,
    output wire              restart_load,
    output wire [23:0]       restart_number,

    output reg  [3:0]        pulse_refused,
    output reg  [3:0]        pulse_dropped,
    output reg  [3:0]        pulse_sync,
    output reg               pulse_open,

    // control port status
    output reg  [3:0]        pulse_header,
    output reg  [3:0]        pulse_skip,
    output reg  [3:0]        pulse_error_share,
    output reg  [3:0]        pulse_old,
    output reg  [3:0]        pulse_far,
    output reg  [3:0]        pulse_rejoin,
    output reg               pulse_closed,
    output reg               pulse_error_event,
    output reg               pulse_drop_event,
    output reg  [7:0]        status_link_state,
    output wire [4*24-1:0]   status_last_header,
    output reg  [7:0]        status_open,
    output reg  [24:0]       status_oldest,
    output reg  [24:0]       status_newest
);

    localparam [1:0] DOWN = 2'd0, FRESH = 2'd1, LIVE = 2'd2;
    integer i2, k1, k4, k5, k7, k8, t4, t5, t6;
    localparam [23:0] JOIN = SKEW + 24'd1;

    // d >= k for a signed difference d and a small constant k, without a
    // second carry chain
    function ge_small;
        input [23:0] d;
        input [4:0]  k;
        begin
            ge_small = !d[23] && (|d[22:5] || d[4:0] >= k);
        end
    endfunction

    function [4:0] ones16;
        input [15:0] v;
        integer b;
        begin
            ones16 = 5'd0;
            for (b = 0; b < 16; b = b + 1)
                ones16 = ones16 + {4'd0, v[b]};
        end
    endfunction

    localparam integer TW = $clog2(SILENCE);

    // link state
    reg [1:0]  st     [0:3];
    reg [23:0] pos    [0:3];
    reg [3:0]  in_event;
    reg [3:0]  joined;
    reg [3:0]  jumped;
    reg [3:0]  opened_here;
    reg [3:0]  rejoining;
    reg [3:0]  unsynced;
    reg [23:0] reference;
    reg [TW-1:0] quiet [0:3];
    reg        restart;
    reg [1:0]  rr;

    // table
    reg [15:0] t_open;
    reg [3:0]  t_member [0:15];
    reg [3:0]  t_done   [0:15];
    reg [3:0]  t_error  [0:15];
    reg [15:0] t_skipped;
    reg [15:0] t_overflow;
    reg [15:0] t_cap;
    reg [15:0] t_dropped;
    reg [8:0]  t_pending [0:15];
    reg [1:0]  t_sent   [0:15];

    wire [33:0] items [0:3];
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_out
            assign ent_member[4*g+3:4*g] = t_member[g];
            assign ent_done[4*g+3:4*g]   = t_done[g];
            assign ent_error[4*g+3:4*g]  = t_error[g];
            // a commit in flight counts already
            assign ent_idle[g]           = t_pending[g] == 9'd0 && !(commit_valid && commit_tag == g);
        end
        for (g = 0; g < 4; g = g + 1) begin : g_item
            assign items[g] = dec_data[34*g+33:34*g];
        end
        for (g = 0; g < 4; g = g + 1) begin : g_link
            assign link_is_down[g]       = st[g] == DOWN;
            assign link_inside[g]        = st[g] == LIVE && in_event[g];
            assign link_tag[4*g+3:4*g]   = pos[g][3:0] - 4'd1;
        end
    endgenerate
    assign ent_open     = t_open;
    assign ent_skipped  = t_skipped;
    assign ent_overflow = t_overflow;
    assign ent_cap      = t_cap;
    assign ent_dropped  = t_dropped;

    // members of a newly opened event: pos at or before newest + 1
    reg [3:0]  members;
    reg [23:0] lead [0:3];
    reg [23:0] lag  [0:3];
    always @* begin
        for (k5 = 0; k5 < 4; k5 = k5 + 1) begin
            lead[k5]    = newest - pos[k5];
            lag[k5]     = reference - pos[k5];
            members[k5] = st[k5] == LIVE && (!lead[k5][23] || &lead[k5]);
        end
    end

    // per-link conditions from the registered state
    reg [3:0]  behind;
    reg [3:0]  waiting;
    reg [3:0]  silent;
    reg [3:0]  loss, back, unsync, change;
    reg        any_joined;

    always @* begin
        any_joined = 1'b0;
        for (k1 = 0; k1 < 4; k1 = k1 + 1) begin
            // reference - pos >= SKEW means more than SKEW events behind the reference
            behind[k1]  = newest_valid && ge_small(lag[k1], SKEW[4:0]);
            waiting[k1] = in_event[k1] || (newest_valid && !lead[k1][23]);
            silent[k1]  = quiet[k1] == TW'(SILENCE - 1);
            loss[k1]    = link_down[k1] && st[k1] != DOWN;
            back[k1]    = !link_down[k1] && st[k1] == DOWN;
            unsync[k1]  = st[k1] == LIVE && (behind[k1] || silent[k1]);
            change[k1]  = loss[k1] || back[k1] || unsync[k1];
            if (st[k1] == LIVE && joined[k1])
                any_joined = 1'b1;
        end
    end

    wire restart_enter = !restart && !any_joined;

    // The engine takes six cycles per operation and never overlaps them:
    // select and latch, compare, decide, prepare the table bits, apply,
    // settle. Only the apply cycle changes link or event state, so no step
    // sees a half-done operation, and select reads flags registered after
    // the last apply.
    localparam [2:0] E_SELECT = 3'd0, E_COMPARE = 3'd1, E_DECIDE = 3'd2, E_PREPARE = 3'd3,
                     E_APPLY = 3'd4, E_SETTLE = 3'd5;
    localparam [1:0] K_RESTART = 2'd0, K_CHANGE = 2'd1, K_ITEM = 2'd2;
    localparam [1:0] C_LOSS = 2'd0, C_BACK = 2'd1, C_UNSYNC = 2'd2;
    reg [2:0]  phase;
    reg [3:0]  change_r;
    reg [3:0]  loss_r, back_r;
    reg        restart_r;
    reg [1:0]  e_kind;
    reg [1:0]  e_link;
    reg [1:0]  e_change;
    reg [33:0] e_item;

    reg        do_change;
    reg [1:0]  change_link;
    reg        do_item;
    reg [1:0]  item_link;
    reg [1:0]  idx;

    // The links whose head item the select may pick, registered. An item
    // stays at its head until the table takes it, and the take and every
    // change of st fall in the apply cycle, so in the select cycle these
    // flags are those of the settle cycle or later and a set flag is never
    // stale. An item that reaches its head in the select cycle itself is
    // picked a cycle later. The slices sit beside their decoders, and the
    // select no longer decodes their heads in the cycle that it picks.
    reg [3:0] pickable;
    always @(posedge clk) begin
        if (rst)
            pickable <= 4'd0;
        else
            pickable <= dec_valid & dec_event & ~link_is_down;
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && phase == E_SELECT && (pickable & ~(dec_valid & dec_event & ~link_is_down)) != 4'd0)
            $fatal(1, "event table: a registered pick flag is set for a link with no event item to pick");
    end
`endif

    always @* begin
        do_change   = 1'b0;
        change_link = 2'd0;
        for (i2 = 3; i2 >= 0; i2 = i2 - 1)
            if (change_r[i2]) begin
                do_change   = 1'b1;
                change_link = i2[1:0];
            end

        do_item   = 1'b0;
        item_link = 2'd0;
        for (i2 = 3; i2 >= 0; i2 = i2 - 1) begin
            idx = rr + i2[1:0];
            if (pickable[idx]) begin
                do_item   = 1'b1;
                item_link = idx;
            end
        end
    end

    // the item step
    // reserved header bits and the sign-only use of back_by go to unused_
    // wires, which Verilator's UNUSED check leaves alone
    wire        unused_item = &{1'b0, e_item[29:24]};
    wire        is_header = e_item[33:32] == 2'b00;
    wire        restored  = e_item[31];
    wire        mismatched = e_item[30];
    wire [23:0] number    = e_item[23:0];
    wire [23:0] ipos      = pos[e_link];
    wire [23:0] back_by   = number - ipos;
    wire        unused_back = &{1'b0, back_by[22:0]};
    wire [23:0] next_num  = newest + 24'd1;
    wire [3:0]  next_tag  = next_num[3:0];
    wire        table_empty = t_open == 16'd0;
    reg         pos_opened, too_old, far_behind, too_far, past_reference, at_pos, next_free;
    wire [23:0] ahead_by  = number - reference;
    reg  [3:0]  c_next_tag, c_members;

    localparam [3:0] OP_NONE = 4'd0, OP_ACCEPT = 4'd1, OP_REFUSE = 4'd2, OP_DROP = 4'd3,
                     OP_CLOSE = 4'd4, OP_ENTER = 4'd5, OP_SKIP = 4'd6, OP_OPEN = 4'd7,
                     OP_UNSYNC = 4'd8, OP_RESTART = 4'd9;
    reg [3:0] op;
    reg       old_header, far_header;
    reg [3:0] e_op;
    reg       e_old, e_far;
    reg       e_takes;
    reg       e_error_set;
    reg [3:0] e_error_tag;
    reg       e_moves_reference;
    reg [23:0] e_number, e_number_next, e_pos_next, e_join, e_newest_next;

    always @* begin
        op         = OP_NONE;
        old_header = 1'b0;
        far_header = 1'b0;
        if (st[e_link] == FRESH) begin
            if (!is_header)
                op = OP_DROP;
            else if (restart && table_empty && !restored)
                op = OP_RESTART;
            else
                op = OP_REFUSE;
        end else if (!is_header) begin
            op = in_event[e_link] ? OP_ACCEPT : OP_DROP;
        end else if (in_event[e_link]) begin
            op = OP_CLOSE;
        end else if (restored && !joined[e_link]) begin
            op = OP_REFUSE;
        end else if (too_old) begin
            op         = far_behind ? OP_UNSYNC : OP_REFUSE;
            old_header = 1'b1;
        end else if (pos_opened) begin
            op = at_pos ? OP_ENTER : OP_SKIP;
        end else if (too_far) begin
            op         = OP_UNSYNC;
            far_header = 1'b1;
        end else if (restored) begin
            op = OP_REFUSE;
        end else if (next_free) begin
            op = OP_OPEN;
        end
    end

    wire takes_item   = op == OP_ACCEPT || op == OP_DROP || op == OP_REFUSE || op == OP_UNSYNC
                        || op == OP_ENTER || op == OP_RESTART;

    // An item the operation takes must not have been withdrawn since it was
    // latched. The decoder withdraws only on a loss, so a withdrawal in the
    // apply cycle itself discards the item anyway and needs no check.
    reg  gone;
    wire apply_any    = phase == E_APPLY;
    wire apply_reset  = apply_any && e_kind == K_RESTART;
    wire apply_change = apply_any && e_kind == K_CHANGE;
    wire apply_item   = apply_any && e_kind == K_ITEM && !(e_takes && gone);

    // the take is prepared a cycle ahead, one-hot, and is high in the apply cycle only
    reg [3:0] a_take;
    assign take = gone ? 4'd0 : a_take;

    // the merger starts both output links at the restart event on the same edge
    assign restart_load   = apply_item && e_op == OP_RESTART;
    assign restart_number = e_number;

    wire [3:0] close_tag = ipos[3:0] - 4'd1;
    wire [3:0] skip_tag  = ipos[3:0];

    reg [3:0] fresh_mask;
    always @* begin
        for (k7 = 0; k7 < 4; k7 = k7 + 1)
            fresh_mask[k7] = st[k7] == FRESH;
    end

    // Every table bit the operation sets is worked out in the decide cycle.
    // Nothing but the engine changes done, error or member in between, and an
    // entry that leaves the table meanwhile is input-closed already.
    reg [3:0]  d_close;
    reg [15:0] d_done  [0:3];
    reg [15:0] d_error [0:3];
    reg [15:0] d_skip, d_open;
    reg [3:0]  d_member;
    always @* begin
        for (k4 = 0; k4 < 4; k4 = k4 + 1)
            case (e_kind)
                K_RESTART: d_close[k4] = st[k4] == LIVE;
                K_CHANGE:  d_close[k4] = e_link == k4[1:0] && st[k4] == LIVE && e_change != C_BACK;
                default:   d_close[k4] = e_op == OP_UNSYNC && e_link == k4[1:0];
            endcase
        d_skip   = 16'd0;
        d_open   = 16'd0;
        d_member = (e_op == OP_RESTART) ? fresh_mask : c_members;
        for (k4 = 0; k4 < 4; k4 = k4 + 1)
            for (t4 = 0; t4 < 16; t4 = t4 + 1) begin
                d_done[k4][t4]  = t_open[t4] && t_member[t4][k4] && d_close[k4];
                d_error[k4][t4] = t_open[t4] && t_member[t4][k4] && !t_done[t4][k4] && d_close[k4];
            end
        if (e_kind == K_ITEM) begin
            case (e_op)
                OP_ACCEPT, OP_CLOSE:
                    d_done[e_link][close_tag] = 1'b1;
                OP_SKIP: begin
                    d_done[e_link][skip_tag] = 1'b1;
                    d_skip[skip_tag]         = 1'b1;
                end
                OP_OPEN:
                    d_open[c_next_tag] = 1'b1;
                OP_RESTART:
                    d_open[number[3:0]] = 1'b1;
                default: ;
            endcase
            if (e_error_set)
                d_error[e_link][e_error_tag] = 1'b1;
        end
    end

    reg [15:0] a_done  [0:3];
    reg [15:0] a_error [0:3];
    reg [15:0] a_skip, a_open;
    reg [3:0]  a_member;
    wire apply_en = apply_reset || apply_change || apply_item;

    // one adder per entry: +1 for a commit, -1 for a pop, 0 for both
    reg [8:0] pending_step [0:15];
    always @* begin
        for (t5 = 0; t5 < 16; t5 = t5 + 1) begin
            pending_step[t5] = 9'd0;
            if (commit_valid && commit_tag == t5[3:0] && !(pop_valid && pop_tag == t5[3:0]))
                pending_step[t5] = 9'd1;
            if (pop_valid && pop_tag == t5[3:0] && !(commit_valid && commit_tag == t5[3:0]))
                pending_step[t5] = 9'h1ff;
        end
    end

    // table
    always @(posedge clk) begin
        if (rst) begin
            t_open    <= 16'd0;
            t_skipped <= 16'd0;
            t_overflow <= 16'd0;
            t_cap     <= 16'd0;
            t_dropped <= 16'd0;
            for (t6 = 0; t6 < 16; t6 = t6 + 1) begin
                t_member[t6]  <= 4'd0;
                t_done[t6]    <= 4'd0;
                t_error[t6]   <= 4'd0;
                t_pending[t6] <= 9'd0;
                t_sent[t6]    <= 2'd0;
            end
        end else begin
            for (t6 = 0; t6 < 16; t6 = t6 + 1) begin
                // engine: shares closed, events skipped or opened
                if (apply_en) begin
                    t_done[t6]  <= t_done[t6]  | {a_done[3][t6], a_done[2][t6], a_done[1][t6], a_done[0][t6]};
                    t_error[t6] <= t_error[t6] | {a_error[3][t6], a_error[2][t6], a_error[1][t6], a_error[0][t6]};
                    if (a_skip[t6])
                        t_skipped[t6] <= 1'b1;
                    if (a_open[t6]) begin
                        t_open[t6]   <= 1'b1;
                        t_member[t6] <= a_member;
                        t_done[t6]   <= 4'd0;
                        t_error[t6]  <= 4'd0;
                    end
                end

                // counts from dispatch and merger
                t_pending[t6] <= t_pending[t6] + pending_step[t6];
                if (commit_valid && commit_tag == t6[3:0] && commit_overflow)
                    t_overflow[t6] <= 1'b1;
                if (pop_valid && pop_tag == t6[3:0] && pop_cap)
                    t_cap[t6] <= 1'b1;
                if ((mark_valid[0] && mark_tag[3:0] == t6[3:0]) || (mark_valid[1] && mark_tag[7:4] == t6[3:0]))
                    t_dropped[t6] <= 1'b1;

                // both output links past the event: it leaves the table
                if (t_open[t6]) begin
                    if ((t_sent[t6] | {pass_valid[1] && pass_tag[7:4] == t6[3:0],
                                      pass_valid[0] && pass_tag[3:0] == t6[3:0]}) == 2'b11) begin
                        t_open[t6]     <= 1'b0;
                        t_sent[t6]     <= 2'b00;
                        t_member[t6]   <= 4'd0;
                        t_done[t6]     <= 4'd0;
                        t_error[t6]    <= 4'd0;
                        t_skipped[t6]  <= 1'b0;
                        t_overflow[t6] <= 1'b0;
                        t_cap[t6]      <= 1'b0;
                        t_dropped[t6]  <= 1'b0;
                    end else begin
                        t_sent[t6] <= t_sent[t6] | {pass_valid[1] && pass_tag[7:4] == t6[3:0],
                                                  pass_valid[0] && pass_tag[3:0] == t6[3:0]};
                    end
                end
            end

        end
    end


    // links and engine
    always @(posedge clk) begin
        pulse_refused <= 4'd0;
        pulse_dropped <= 4'd0;
        pulse_sync    <= 4'd0;
        pulse_open    <= 1'b0;
        pulse_header  <= 4'd0;
        pulse_skip    <= 4'd0;
        pulse_old     <= 4'd0;
        pulse_far     <= 4'd0;
        pulse_rejoin  <= 4'd0;
        link_touched  <= apply_reset ? 4'hf : (apply_change || apply_item) ? (4'd1 << e_link) : 4'd0;

        if (rst) begin
            for (k8 = 0; k8 < 4; k8 = k8 + 1) begin
                st[k8]    <= link_down[k8] ? DOWN : FRESH;
                pos[k8]   <= 24'd0;
                quiet[k8] <= {TW{1'b0}};
            end
            in_event       <= 4'd0;
            joined         <= 4'd0;
            restart        <= 1'b1;
            newest         <= 24'd0;
            newest_valid   <= 1'b0;
            rr             <= 2'd0;
            phase          <= E_SELECT;
            change_r       <= 4'd0;
            loss_r         <= 4'd0;
            back_r         <= 4'd0;
            restart_r      <= 1'b0;
            e_kind         <= K_RESTART;
            e_link         <= 2'd0;
            e_change       <= C_LOSS;
            e_item         <= 34'd0;
            e_op           <= OP_NONE;
            e_old          <= 1'b0;
            e_far          <= 1'b0;
            e_takes        <= 1'b0;
            e_error_set    <= 1'b0;
            e_error_tag    <= 4'd0;
            e_moves_reference <= 1'b0;
            past_reference <= 1'b0;
            jumped         <= 4'd0;
            opened_here    <= 4'd0;
            rejoining      <= 4'd0;
            unsynced       <= 4'd0;
            reference      <= 24'd0;
            gone           <= 1'b0;
            pos_opened     <= 1'b0;
            too_old        <= 1'b0;
            far_behind     <= 1'b0;
            too_far        <= 1'b0;
            at_pos         <= 1'b0;
            next_free      <= 1'b0;
            c_next_tag     <= 4'd0;
            c_members      <= 4'd0;
            e_number       <= 24'd0;
            e_number_next  <= 24'd0;
            e_pos_next     <= 24'd0;
            e_join         <= 24'd0;
            e_newest_next  <= 24'd0;
            a_skip         <= 16'd0;
            a_open         <= 16'd0;
            a_member       <= 4'd0;
            a_take         <= 4'd0;
            for (k8 = 0; k8 < 4; k8 = k8 + 1) begin
                a_done[k8]  <= 16'd0;
                a_error[k8] <= 16'd0;
            end
        end else begin
            // A loss of sync restarts the timer here, so that every element
            // of quiet has one assignment per cycle. Verilator 5.032 does not
            // always let the later of two writes to one array element win.
            for (k8 = 0; k8 < 4; k8 = k8 + 1) begin
                if (e_link == k8[1:0] && ((apply_change && e_change == C_UNSYNC)
                                          || (apply_item && e_op == OP_UNSYNC)))
                    quiet[k8] <= {TW{1'b0}};
                else if (st[k8] == LIVE && waiting[k8] && !dec_valid[k8] && !silent[k8])
                    quiet[k8] <= quiet[k8] + 1'b1;
                else if (!(st[k8] == LIVE && waiting[k8] && !dec_valid[k8]))
                    quiet[k8] <= {TW{1'b0}};
            end

            // the header being taken has skipped or opened an event
            for (k8 = 0; k8 < 4; k8 = k8 + 1) begin
                if (apply_reset || (e_link == k8[1:0] && (apply_change || (apply_item && e_takes)))) begin
                    jumped[k8]      <= 1'b0;
                    opened_here[k8] <= 1'b0;
                end else if (e_link == k8[1:0] && apply_item) begin
                    if (e_op == OP_SKIP)
                        jumped[k8] <= 1'b1;
                    if (e_op == OP_OPEN)
                        opened_here[k8] <= 1'b1;
                end
            end

            gone <= phase != E_SELECT && (gone || link_down[e_link] || !dec_valid[e_link]);
            a_take <= 4'd0;

            case (phase)
                E_SELECT: begin
                    e_item <= items[item_link];
                    if (restart_r) begin
                        e_kind <= K_RESTART;
                        phase  <= E_COMPARE;
                    end else if (do_change) begin
                        e_kind   <= K_CHANGE;
                        e_link   <= change_link;
                        e_change <= loss_r[change_link] ? C_LOSS : back_r[change_link] ? C_BACK : C_UNSYNC;
                        phase    <= E_COMPARE;
                    end else if (do_item) begin
                        e_kind <= K_ITEM;
                        e_link <= item_link;
                        rr     <= item_link + 2'd1;
                        phase  <= E_COMPARE;
                    end
                end
                E_COMPARE: begin
                    pos_opened <= newest_valid && !lead[e_link][23];
                    too_old    <= back_by[23];
                    far_behind <= ge_small(reference - number, SKEW[4:0] + 5'd1);
                    too_far    <= ge_small(ahead_by, WINDOW[4:0] + 5'd1);
                    past_reference <= ge_small(ahead_by, 5'd1);
                    at_pos     <= number == ipos;
                    next_free  <= !t_open[next_tag];
                    c_next_tag <= next_tag;
                    c_members  <= members;
                    phase      <= E_DECIDE;
                end
                E_PREPARE: begin
                    for (k8 = 0; k8 < 4; k8 = k8 + 1) begin
                        a_done[k8]  <= d_done[k8];
                        a_error[k8] <= d_error[k8];
                    end
                    a_skip        <= d_skip;
                    a_open        <= d_open;
                    a_member      <= d_member;
                    a_take        <= (e_kind == K_ITEM && e_takes) ? (4'd1 << e_link) : 4'd0;
                    phase         <= E_APPLY;
                end
                E_DECIDE: begin
                    e_op          <= op;
                    e_old         <= old_header;
                    e_far         <= far_header;
                    e_takes       <= takes_item;
                    // A skip, and a trailer that was restored or named another
                    // event, close the share with an error. The target is
                    // registered here so that prepare reads no pos multiplexer.
                    e_error_set   <= op == OP_SKIP || (op == OP_ACCEPT && (restored || mismatched));
                    e_error_tag   <= is_header ? ipos[3:0] : ipos[3:0] - 4'd1;
                    // A header that skips and opens the event it enters, or
                    // a restored one, leaves the reference alone. An entry
                    // after skipping events that other headers opened moves
                    // it, or an event missing on every link would leave the
                    // reference behind.
                    e_moves_reference <= past_reference && !restored
                                         && !(jumped[e_link] && opened_here[e_link]);
                    e_number      <= number;
                    e_number_next <= number + 24'd1;
                    e_pos_next    <= ipos + 24'd1;
                    e_join        <= newest + JOIN;
                    e_newest_next <= next_num;
                    phase         <= E_PREPARE;
                end
                E_APPLY:
                    phase <= E_SETTLE;
                default:
                    phase <= E_SELECT;
            endcase
            change_r  <= change;
            loss_r    <= loss;
            back_r    <= back;
            restart_r <= restart_enter;

            if (apply_reset) begin
                restart   <= 1'b1;
                rejoining <= 4'd0;
                unsynced  <= 4'd0;
                for (k8 = 0; k8 < 4; k8 = k8 + 1)
                    if (st[k8] == LIVE) begin
                        st[k8]       <= FRESH;
                        in_event[k8] <= 1'b0;
                        joined[k8]   <= 1'b0;
                    end
            end

            if (apply_change) begin
                case (e_change)
                    C_LOSS: begin
                        st[e_link]        <= DOWN;
                        in_event[e_link]  <= 1'b0;
                        joined[e_link]    <= 1'b0;
                        rejoining[e_link] <= 1'b0;
                        unsynced[e_link]  <= 1'b0;
                    end
                    C_BACK: begin
                        st[e_link]        <= restart ? FRESH : LIVE;
                        pos[e_link]       <= e_join;
                        in_event[e_link]  <= 1'b0;
                        joined[e_link]    <= 1'b0;
                        rejoining[e_link] <= !restart;
                        unsynced[e_link]  <= 1'b0;
                    end
                    default: begin
                        pos[e_link]        <= e_join;
                        in_event[e_link]   <= 1'b0;
                        joined[e_link]     <= 1'b0;
                        pulse_sync[e_link] <= 1'b1;
                        rejoining[e_link]  <= 1'b1;
                        unsynced[e_link]   <= 1'b1;
                    end
                endcase
            end

            if (apply_item) begin
                case (e_op)
                    OP_ACCEPT, OP_CLOSE:
                        in_event[e_link] <= 1'b0;
                    OP_DROP:
                        pulse_dropped[e_link] <= 1'b1;
                    OP_REFUSE: begin
                        pulse_refused[e_link] <= 1'b1;
                        pulse_old[e_link]     <= e_old;
                    end
                    OP_UNSYNC: begin
                        pulse_refused[e_link] <= 1'b1;
                        pulse_sync[e_link]    <= 1'b1;
                        pulse_old[e_link]     <= e_old;
                        pulse_far[e_link]     <= e_far;
                        pos[e_link]           <= e_join;
                        joined[e_link]        <= 1'b0;
                        rejoining[e_link]     <= 1'b1;
                        unsynced[e_link]      <= 1'b1;
                    end
                    OP_ENTER: begin
                        in_event[e_link]     <= 1'b1;
                        joined[e_link]       <= 1'b1;
                        pos[e_link]          <= e_number_next;
                        pulse_header[e_link] <= 1'b1;
                        pulse_rejoin[e_link] <= rejoining[e_link];
                        rejoining[e_link]    <= 1'b0;
                        unsynced[e_link]     <= 1'b0;
                        if (e_moves_reference)
                            reference <= e_number;
                    end
                    OP_SKIP: begin
                        pos[e_link]        <= e_pos_next;
                        pulse_skip[e_link] <= 1'b1;
                    end
                    OP_OPEN: begin
                        newest     <= e_newest_next;
                        pulse_open <= 1'b1;
                    end
                    OP_RESTART: begin
                        // one write per link, as for quiet above
                        for (k8 = 0; k8 < 4; k8 = k8 + 1)
                            if (e_link == k8[1:0]) begin
                                st[k8]       <= LIVE;
                                pos[k8]      <= e_number_next;
                                in_event[k8] <= 1'b1;
                                joined[k8]   <= 1'b1;
                            end else if (st[k8] == FRESH) begin
                                st[k8]       <= LIVE;
                                pos[k8]      <= e_number;
                                in_event[k8] <= 1'b0;
                                joined[k8]   <= 1'b0;
                            end
                        newest           <= e_number;
                        reference        <= e_number;
                        newest_valid     <= 1'b1;
                        restart          <= 1'b0;
                        pulse_open       <= 1'b1;
                        pulse_header[e_link] <= 1'b1;
                        rejoining        <= 4'd0;
                        unsynced         <= 4'd0;
                    end
                    default: ;
                endcase
            end
        end
    end


    // control port status
    // Every status output is a flop, and nothing here feeds back into the
    // engine or the table, so none of their paths grows.

    // Error shares, skips excepted. A loss closes up to 16 at once, so the
    // count is kept in a backlog and paid out one pulse per cycle. The ones
    // of a_error are counted in the apply cycle and added in the next, which
    // keeps the count and the add in separate cycles.
    reg       error_applied;
    reg [4:0] error_ones    [0:3];
    reg [5:0] error_backlog [0:3];
    integer   k9;
    always @(posedge clk) begin
        if (rst)
            error_applied <= 1'b0;
        else
            error_applied <= apply_en && !(e_kind == K_ITEM && e_op == OP_SKIP);

        for (k9 = 0; k9 < 4; k9 = k9 + 1) begin
            error_ones[k9] <= ones16(a_error[k9]);
            if (rst) begin
                error_backlog[k9]     <= 6'd0;
                pulse_error_share[k9] <= 1'b0;
            end else begin
                error_backlog[k9]     <= error_backlog[k9] + (error_applied ? {1'b0, error_ones[k9]} : 6'd0)
                                         - {5'd0, error_backlog[k9] != 6'd0};
                pulse_error_share[k9] <= error_backlog[k9] != 6'd0;
            end
        end
    end

    // events leaving the table: link 0's pass or link 1's, whichever comes
    // second; both can retire an event in one cycle
    wire [3:0] pass0 = pass_tag[3:0];
    wire [3:0] pass1 = pass_tag[7:4];
    wire leave0 = pass_valid[0] && t_open[pass0] && (t_sent[pass0][1] || (pass_valid[1] && pass1 == pass0));
    wire leave1 = pass_valid[1] && t_open[pass1] && t_sent[pass1][0];
    reg  [1:0] left, left_error, left_dropped;
    reg  [2:0] closed_backlog, error_backlog_events, drop_backlog;
    always @(posedge clk) begin
        if (rst) begin
            left                 <= 2'd0;
            left_error           <= 2'd0;
            left_dropped         <= 2'd0;
            closed_backlog       <= 3'd0;
            error_backlog_events <= 3'd0;
            drop_backlog         <= 3'd0;
            pulse_closed         <= 1'b0;
            pulse_error_event    <= 1'b0;
            pulse_drop_event     <= 1'b0;
        end else begin
            left         <= {leave1, leave0};
            left_error   <= {leave1 && t_error[pass1] != 4'd0, leave0 && t_error[pass0] != 4'd0};
            left_dropped <= {leave1 && t_dropped[pass1], leave0 && t_dropped[pass0]};
            closed_backlog       <= closed_backlog + {2'd0, left[0]} + {2'd0, left[1]}
                                    - {2'd0, closed_backlog != 3'd0};
            error_backlog_events <= error_backlog_events + {2'd0, left_error[0]} + {2'd0, left_error[1]}
                                    - {2'd0, error_backlog_events != 3'd0};
            drop_backlog         <= drop_backlog + {2'd0, left_dropped[0]} + {2'd0, left_dropped[1]}
                                    - {2'd0, drop_backlog != 3'd0};
            pulse_closed         <= closed_backlog != 3'd0;
            pulse_error_event    <= error_backlog_events != 3'd0;
            pulse_drop_event     <= drop_backlog != 3'd0;
        end
    end

    // link state codes and last entered headers
    reg [23:0] last_header [0:3];
    integer    k10;
    always @(posedge clk) begin
        for (k10 = 0; k10 < 4; k10 = k10 + 1) begin
            if (rst)
                last_header[k10] <= 24'd0;
            else if (apply_item && e_link == k10[1:0] && (e_op == OP_ENTER || e_op == OP_RESTART))
                last_header[k10] <= e_number;

            if (rst)
                status_link_state[2*k10 +: 2] <= 2'd0;
            else if (st[k10] == DOWN)
                status_link_state[2*k10 +: 2] <= 2'd1;
            else if (st[k10] == FRESH || (rejoining[k10] && !unsynced[k10]))
                status_link_state[2*k10 +: 2] <= 2'd3;
            else if (rejoining[k10])
                status_link_state[2*k10 +: 2] <= 2'd2;
            else
                status_link_state[2*k10 +: 2] <= 2'd0;
        end
    end
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_last
            assign status_last_header[24*g +: 24] = last_header[g];
        end
    endgenerate

    // The open events are a run ending at the newest, so the oldest is
    // newest - open + 1. The count and the newest are sampled together.
    reg [4:0]  open_count;
    reg [23:0] newest_seen;
    reg        newest_seen_valid;
    always @(posedge clk) begin
        if (rst) begin
            open_count        <= 5'd0;
            newest_seen       <= 24'd0;
            newest_seen_valid <= 1'b0;
            status_open       <= 8'd0;
            status_oldest     <= 25'd0;
            status_newest     <= 25'd0;
        end else begin
            open_count        <= ones16(t_open);
            newest_seen       <= newest;
            newest_seen_valid <= newest_valid;
            status_open       <= {3'd0, open_count};
            status_oldest     <= {open_count != 5'd0, newest_seen - {19'd0, open_count} + 24'd1};
            status_newest     <= {newest_seen_valid, newest_seen};
        end
    end

endmodule
