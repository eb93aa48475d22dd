// Hit decoder of one input link.
// Each word is checked and either dropped, turned into an item queue entry, or
// written as a hit into the module buffer being filled. Four buffers are used
// in turn, so later modules keep filling while an earlier one drains. The
// drain side walks the item queue in order and sends each entry's module
// (header, then the merged LIFO and FIFO hits), its event trailer and its
// event header.
module hit_decoder #(
    // LINK only names the instance in the top level, because the decoded
    // stream carries no link field.
    /* verilator lint_off UNUSEDPARAM */
    parameter LINK = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        word_valid,
    input  wire [31:0] word_data,
    output wire        word_ready,
    input  wire        link_down,
    output wire        out_valid,
    output wire [33:0] out_data,
    input  wire        out_ready,
    input  wire        out_commit,
    output reg  [6:0]  count_pulse
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] EVENT  = 2'd1;
    localparam [1:0] MODULE = 2'd2;

    localparam [1:0] KIND_EVENT_HEADER  = 2'd0;
    localparam [1:0] KIND_MODULE_HEADER = 2'd1;
    localparam [1:0] KIND_HIT           = 2'd2;
    localparam [1:0] KIND_EVENT_TRAILER = 2'd3;

    wire [31:0] word = word_data;

    // Word decode
    wire [8:0]  hit_row    = word[30:22];
    wire [7:0]  hit_column = word[21:14];
    wire [6:0]  hit_double = word[21:15];
    wire        hit_lower  = hit_row < 9'd164;
    wire [20:0] hit_item   = word[30:10];

    wire is_hit = !word[31] && hit_row <= 9'd327 && hit_column <= 8'd143 &&
                  word[9:0] == 10'd0;
    wire is_event_header   = word[31:28] == 4'b1000;
    wire is_module_header  = word[31:28] == 4'b1001;
    wire is_module_trailer = word[31:28] == 4'b1010;
    wire is_event_trailer  = word[31:28] == 4'b1011;
    wire is_malformed = !(is_hit || is_event_header || is_module_header ||
                          is_module_trailer || is_event_trailer);

    // Decoder state
    reg  [1:0]  state;
    reg         have_event;
    reg  [23:0] event_number;
    reg  [11:0] module_id;
    reg  [1:0]  fill_buffer;
    reg  [8:0]  kept;
    reg  [8:0]  lifo_count;
    reg  [8:0]  fifo_count;
    reg         overflow;
    reg         lower_seen;
    reg         upper_seen;
    reg  [6:0]  lower_last;
    reg  [6:0]  upper_last;

    wire in_idle   = state == IDLE;
    wire in_module = state == MODULE;
    wire [23:0] next_event = event_number + 24'd1;

    // Word actions
    wire close_module   = in_module && (is_event_header || is_module_header ||
                                        is_module_trailer || is_event_trailer);
    wire open_module    = is_module_header && (!in_idle || have_event);
    wire restore_header = is_module_header && in_idle && have_event;
    wire push_trailer   = (is_event_header || is_event_trailer) && !in_idle;
    wire push_header    = is_event_header || restore_header;
    wire push_entry     = close_module || push_trailer || push_header;
    wire [1:0] open_target = in_module ? fill_buffer + 2'd1 : fill_buffer;

    wire context_drop = (is_hit && !in_module) ||
                        (is_module_trailer && !in_module) ||
                        (is_event_trailer && in_idle) ||
                        (is_module_header && in_idle && !have_event);
    wire event_mismatch = is_event_trailer && !in_idle && word[23:0] != event_number;
    wire mismatch = (is_module_trailer && in_module && word[11:0] != module_id) || event_mismatch;
    wire [1:0] restored_new = {1'b0, close_module && !is_module_trailer} +
                              {1'b0, is_event_header && !in_idle} +
                              {1'b0, restore_header};

    // Order check and cap
    wire out_of_order = hit_lower ?
        (upper_seen || (lower_seen && hit_double > lower_last)) :
        (upper_seen && hit_double < upper_last);
    wire hit_pass = is_hit && in_module && !out_of_order;
    wire hit_keep = hit_pass && !kept[8];
    wire hit_over = hit_pass && kept[8];

    // Back-pressure
    // A word waits only for what it needs. A module header waits for a free
    // buffer and an entry waits for room in the item queue. Both depend on the
    // type nibble alone, so word_ready never waits on the hit checks. A word is
    // decoded in the cycle it is taken, so link_down applies to exactly the
    // words taken while it is high.
    wire        queue_full;
    reg  [3:0]  busy;
    wire        blocked = !link_down &&
                          ((push_entry && queue_full) || (open_module && busy[open_target]));
    assign      word_ready = !rst && !blocked;
    wire        word_take = word_valid && word_ready;
    wire        act = word_take && !link_down;
    wire        word_down = word_take && link_down;

    reg         link_down_last;
    wire        down_edge = link_down && !link_down_last;

    always @(posedge clk) begin
        if (rst)
            link_down_last <= 1'b0;
        else
            link_down_last <= link_down;
    end

    // State machine
    always @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            have_event   <= 1'b0;
            event_number <= 24'd0;
            module_id    <= 12'd0;
            fill_buffer  <= 2'd0;
            kept         <= 9'd0;
            lifo_count   <= 9'd0;
            fifo_count   <= 9'd0;
            overflow     <= 1'b0;
            lower_seen   <= 1'b0;
            upper_seen   <= 1'b0;
            lower_last   <= 7'd0;
            upper_last   <= 7'd0;
        end else if (down_edge) begin
            state <= IDLE;
        end else if (act) begin
            if (close_module)
                fill_buffer <= fill_buffer + 2'd1;

            if (is_event_header) begin
                state        <= EVENT;
                have_event   <= 1'b1;
                event_number <= word[23:0];
            end

            if (open_module) begin
                state      <= MODULE;
                module_id  <= word[11:0];
                kept       <= 9'd0;
                lifo_count <= 9'd0;
                fifo_count <= 9'd0;
                overflow   <= 1'b0;
                lower_seen <= 1'b0;
                upper_seen <= 1'b0;
                if (restore_header)
                    event_number <= next_event;
            end

            if (is_module_trailer && in_module)
                state <= EVENT;

            if (is_event_trailer && !in_idle)
                state <= IDLE;

            if (hit_pass) begin
                if (hit_lower) begin
                    lower_seen <= 1'b1;
                    lower_last <= hit_double;
                end else begin
                    upper_seen <= 1'b1;
                    upper_last <= hit_double;
                end
            end
            if (hit_keep) begin
                kept <= kept + 9'd1;
                if (hit_lower)
                    lifo_count <= lifo_count + 9'd1;
                else
                    fifo_count <= fifo_count + 9'd1;
            end
            if (hit_over)
                overflow <= 1'b1;
        end
    end

    // Module buffers
    // Buffer b lives in pair b[0], slot b[1], so consecutive modules alternate
    // between the two pairs and the next module reads ahead on its own RAM port
    // while the current one drains.
    reg  [3:0]  full;
    reg  [3:0]  discarded;
    reg  [1:0]  read_slot;
    reg  [1:0]  drain_buffer;
    wire [3:0]  buffer_free;
    wire        module_finish;
    wire        given_now;

    wire [3:0]  fill_select  = 4'b0001 << fill_buffer;
    wire [3:0]  open_select  = act && open_module ? 4'b0001 << open_target : 4'b0000;
    wire [3:0]  close_select = act && close_module ? fill_select : 4'b0000;
    wire [3:0]  drain_select = 4'b0001 << drain_buffer;
    wire [3:0]  filling      = busy & ~full;
    wire [3:0]  buffer_clear = buffer_free | (down_edge ? filling : 4'b0000);
    reg  [1:0]  read_clear;
    wire [3:0]  kept_module  = given_now ? drain_select : 4'b0000;

    // The buffer flags are written as logic on the data input. With the
    // free as a branch to zero, synthesis merged it with rst into a sync
    // reset of each buffer's own, so module_finish reached the flags through
    // an LSR net that no other flip-flop could share a tile with.
    integer i;
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (rst) begin
                busy[i]      <= 1'b0;
                full[i]      <= 1'b0;
                discarded[i] <= 1'b0;
            end else if (down_edge) begin
                busy[i]      <= busy[i] && !filling[i] && !buffer_free[i];
                full[i]      <= full[i] && !buffer_free[i];
                discarded[i] <= (discarded[i] || (full[i] && !kept_module[i])) && !buffer_free[i];
            end else begin
                busy[i]      <= (busy[i] || open_select[i]) && !buffer_free[i];
                full[i]      <= ((full[i] && !open_select[i]) || close_select[i]) && !buffer_free[i];
                discarded[i] <= discarded[i] && !open_select[i] && !buffer_free[i];
            end
        end
    end

    // The read state of a pair is cleared one cycle after its read slot is
    // freed or discarded, which keeps the clear off the drain decision path.
    always @(posedge clk) begin
        if (rst) begin
            read_slot  <= 2'b00;
            read_clear <= 2'b00;
        end else begin
            if (module_finish)
                read_slot[drain_buffer[0]] <= !read_slot[drain_buffer[0]];
            read_clear[0] <= buffer_clear[{read_slot[0], 1'b0}];
            read_clear[1] <= buffer_clear[{read_slot[1], 1'b1}];
        end
    end

    // Info per buffer is {one hit, no hit, hit count, overflow, trailer
    // restored, module ID}. The two count flags are formed at the close, so
    // the drain never compares the count.
    reg  [24:0] module_info [0:3];

    always @(posedge clk) begin
        if (act && close_module)
            module_info[fill_buffer] <= {kept == 9'd1, kept == 9'd0, kept, overflow,
                                         !is_module_trailer, module_id};
    end

    wire [41:0] lifo_head;
    wire [41:0] fifo_head;
    wire [1:0]  lifo_valid;
    wire [1:0]  fifo_valid;
    wire [1:0]  lifo_more;
    wire [1:0]  fifo_more;
    wire [1:0]  lifo_pop;
    wire [1:0]  fifo_pop;
    wire [1:0]  loaded;
    wire [7:0]  write_address = hit_lower ? lifo_count[7:0] : fifo_count[7:0];

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : pair
            wire       pair_bit    = p == 1;
            wire [1:0] read_buffer = {read_slot[p], pair_bit};

            hit_decoder_buffer store (
                .clk(clk), .rst(rst),
                .clear(read_clear[p]),
                .write(act && hit_keep && fill_buffer[0] == pair_bit),
                .write_slot(fill_buffer[1]), .write_lifo(hit_lower),
                .write_address(write_address), .write_hit(hit_item),
                .close(act && close_module && fill_buffer[0] == pair_bit),
                .close_slot(fill_buffer[1]),
                .close_lifo(lifo_count), .close_fifo(fifo_count),
                .read_slot(read_slot[p]),
                .drain(full[read_buffer] && !discarded[read_buffer]),
                .loaded(loaded[p]),
                .lifo_pop(lifo_pop[p]), .lifo_head(lifo_head[21*p +: 21]),
                .lifo_valid(lifo_valid[p]), .lifo_more(lifo_more[p]),
                .fifo_pop(fifo_pop[p]), .fifo_head(fifo_head[21*p +: 21]),
                .fifo_valid(fifo_valid[p]), .fifo_more(fifo_more[p]));
        end
    endgenerate

    // Down discard walk
    // Held hits are the kept hits of every module not yet given. A down edge
    // adds them to the walk, and the walk pauses in the edge cycle and in any
    // cycle in which a dropped word already pulses the down counter.
    wire [8:0]  drain_count;
    wire        commit = out_commit;
    reg  [10:0] held_hits;
    reg  [10:0] walk_left;
    wire        walk_pulse = !word_down && !down_edge && walk_left != 11'd0;

    // both sums are formed ahead and commit only picks one
    wire [10:0] held_given = held_hits - {2'b00, drain_count};
    wire [10:0] held_step  = {10'd0, act && hit_keep};
    wire [10:0] held_next  = commit ? held_given + held_step : held_hits + held_step;
    wire [10:0] walk_added = commit ? walk_left + held_given : walk_left + held_hits;

    always @(posedge clk) begin
        if (rst) begin
            held_hits <= 11'd0;
            walk_left <= 11'd0;
        end else begin
            held_hits <= down_edge ? 11'd0 : held_next;
            if (down_edge)
                walk_left <= walk_added;
            else if (walk_pulse)
                walk_left <= walk_left - 11'd1;
        end
    end

    // Item queue
    // An entry has up to three parts (module, trailer, header), which go out
    // in that order. One word makes at most one entry. The parts are kept in
    // their own table and the rest is {trailer restored, trailer mismatched,
    // header restored, header event}.
    reg  [26:0] queue_ram [0:15];
    reg  [2:0]  queue_parts [0:15];
    reg  [3:0]  queue_write;
    reg  [3:0]  queue_read;
    reg  [3:0]  queue_behind;
    reg  [4:0]  queue_fill;
    reg         queue_nonempty;
    wire        queue_push = act && push_entry;
    wire        queue_pop;
    wire [23:0] header_event = is_event_header ? word[23:0] : next_event;
    wire [2:0]  push_parts = {close_module, push_trailer, push_header};

    assign queue_full = queue_fill[4];

    // The parts table is read one entry behind the head, so the sequencer
    // can load the next entry's parts into registers.
    always @(posedge clk) begin
        if (queue_push) begin
            queue_ram[queue_write]   <= {is_event_header, event_mismatch, restore_header, header_event};
            queue_parts[queue_write] <= push_parts;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write    <= 4'd0;
            queue_read     <= 4'd0;
            queue_behind   <= 4'd1;
            queue_fill     <= 5'd0;
            queue_nonempty <= 1'b0;
        end else begin
            queue_nonempty <= queue_push || queue_fill > 5'd1 || (queue_fill[0] && !queue_pop);
            if (queue_push)
                queue_write <= queue_write + 4'd1;
            if (queue_pop) begin
                queue_read   <= queue_behind;
                queue_behind <= queue_behind + 4'd1;
            end
            if (queue_push && !queue_pop)
                queue_fill <= queue_fill + 5'd1;
            else if (queue_pop && !queue_push)
                queue_fill <= queue_fill - 5'd1;
        end
    end

    wire [26:0] entry = queue_ram[queue_read];
    wire        entry_trailer_restored = entry[26];
    wire        entry_trailer_mismatched = entry[25];
    wire        entry_header_restored = entry[24];
    wire [23:0] entry_event   = entry[23:0];

    // Head parts
    // The head entry's {module, trailer, header} bits are registered. After
    // a pop they come from the entry behind it, or from the word being
    // pushed when that entry is written in the same cycle.
    reg  [2:0]  head_parts;
    wire [2:0]  behind_parts = queue_fill[4:1] != 4'd0 ? queue_parts[queue_behind] : push_parts;
    wire        entry_trailer = head_parts[1];
    wire        entry_header  = head_parts[0];

    always @(posedge clk) begin
        if (rst)
            head_parts <= 3'b000;
        else if (queue_pop)
            head_parts <= behind_parts;
        else if (!queue_nonempty)
            head_parts <= push_parts;
    end

    // Drain sequencer
    // A module is given once the event unit has taken its header, which it
    // reports a cycle later on out_commit. Until then its items in the output
    // buffer are tagged, and a down edge withdraws them. The event unit takes
    // no header while link_down is high, so the commit seen in the edge cycle
    // covers every take. The module is only finished after it is given, so
    // nothing else queues behind a tagged item.
    reg         module_done;
    reg         trailer_done;
    reg         at_module;
    reg         at_trailer;
    reg         at_header;
    reg         header_sent;
    reg         given;
    reg  [8:0]  hits_left;
    reg         no_hit_left;
    reg         one_hit_left;
    reg  [23:0] last_event;
    wire        emit_space;

    wire [24:0] drain_info = module_info[drain_buffer];
    wire        drain_pair = drain_buffer[0];
    assign      drain_count = drain_info[22:14];
    assign      given_now   = given || commit;

    // Merge by double column, ties to the LIFO
    wire [20:0] lifo_top   = drain_pair ? lifo_head[41:21] : lifo_head[20:0];
    wire [20:0] fifo_top   = drain_pair ? fifo_head[41:21] : fifo_head[20:0];
    wire        lifo_ahead = lifo_more[drain_pair];
    wire        fifo_ahead = fifo_more[drain_pair];
    wire        hit_ready  = loaded[drain_pair] &&
                             (!lifo_ahead || lifo_valid[drain_pair]) &&
                             (!fifo_ahead || fifo_valid[drain_pair]);
    wire        take_lifo  = lifo_ahead &&
                             (!fifo_ahead || lifo_top[11:5] <= fifo_top[11:5]);
    wire [20:0] merged_hit = take_lifo ? lifo_top : fifo_top;

    // No item of an ungiven module is pushed in the cycle of a down edge,
    // because that edge withdraws them.
    wire skip_module  = at_module && discarded[drain_buffer];
    wire send_module  = at_module && !discarded[drain_buffer] && !header_sent &&
                        emit_space && !down_edge;
    wire send_hit     = at_module && header_sent && !no_hit_left &&
                        emit_space && hit_ready && (given_now || !down_edge);
    wire send_trailer = at_trailer && emit_space;
    wire send_header  = at_header && emit_space;
    wire withdraw     = down_edge && header_sent && !given && !commit;

    // The last hit is sent in the cycle its module finishes. This term is
    // send_hit with one hit left and the module given, written out so that
    // the finish never waits for the count compare or the down edge.
    wire last_hit = at_module && header_sent && one_hit_left && emit_space && hit_ready;

    assign module_finish = skip_module || (given_now && (no_hit_left || last_hit));
    wire entry_finish  = (module_finish && !entry_trailer && !entry_header) ||
                         (send_trailer && !entry_header) || send_header;
    assign queue_pop = entry_finish;

    assign buffer_free = module_finish ? drain_select : 4'b0000;
    assign lifo_pop = send_hit && take_lifo ? (drain_pair ? 2'b10 : 2'b01) : 2'b00;
    assign fifo_pop = send_hit && !take_lifo ? (drain_pair ? 2'b10 : 2'b01) : 2'b00;

    always @(posedge clk) begin
        if (rst) begin
            drain_buffer <= 2'd0;
            module_done  <= 1'b0;
            trailer_done <= 1'b0;
            header_sent  <= 1'b0;
            given        <= 1'b0;
            hits_left    <= 9'd0;
            no_hit_left  <= 1'b1;
            one_hit_left <= 1'b0;
            last_event   <= 24'd0;
        end else begin
            if (send_module) begin
                hits_left    <= drain_count;
                no_hit_left  <= drain_info[23];
                one_hit_left <= drain_info[24];
            end
            if (send_hit) begin
                hits_left    <= hits_left - 9'd1;
                no_hit_left  <= one_hit_left;
                one_hit_left <= hits_left == 9'd2;
            end
            if (module_finish)
                drain_buffer <= drain_buffer + 2'd1;

            // The clears below are written as logic, not as branches to a
            // constant, so that synthesis keeps module_finish and
            // entry_finish on the data inputs. As branches they became sync
            // resets merged with rst, and the finish logic then reached these
            // flip-flops through a shared LSR net.
            header_sent  <= (header_sent || send_module) && !withdraw && !module_finish;
            given        <= (given || commit) && !module_finish;

            if (send_header)
                last_event <= entry_event;

            module_done  <= (module_done || module_finish) && !entry_finish;
            trailer_done <= (trailer_done || send_trailer) && !entry_finish;
        end
    end

    // Part registers
    // at_module, at_trailer and at_header say which part of the head entry
    // is being sent. They are formed for the next cycle, both for the entry
    // behind the head and for the head as it stands, and entry_finish only
    // picks one, so the finish decision never passes through the queue.
    wire       present_popped = queue_push || queue_fill[4:1] != 4'd0;
    wire       present_held   = queue_push || queue_nonempty;
    wire [2:0] parts_held     = queue_nonempty ? head_parts : push_parts;
    wire       module_held    = present_held && parts_held[2] && !(module_done || module_finish);
    wire       trailer_held   = present_held && !module_held && parts_held[1] &&
                                !(trailer_done || send_trailer);

    always @(posedge clk) begin
        if (rst) begin
            at_module  <= 1'b0;
            at_trailer <= 1'b0;
            at_header  <= 1'b0;
        end else if (entry_finish) begin
            at_module  <= present_popped && behind_parts[2];
            at_trailer <= present_popped && !behind_parts[2] && behind_parts[1];
            at_header  <= present_popped && behind_parts == 3'b001;
        end else begin
            at_module  <= module_held;
            at_trailer <= trailer_held;
            at_header  <= present_held && !module_held && !trailer_held && parts_held[0];
        end
    end

    // Output buffer
    // The data and tag are chosen by the part being sent alone, because they
    // only matter in a cycle that pushes.
    reg  [33:0] emit_data;
    wire        emit = send_module || send_hit || send_trailer || send_header;

    always @(*) begin
        if (at_module && !header_sent)
            emit_data = {KIND_MODULE_HEADER, drain_info[13], drain_info[12],
                         drain_count, 9'd0, drain_info[11:0]};
        else if (at_module)
            emit_data = {KIND_HIT, 11'd0, merged_hit};
        else if (at_trailer)
            emit_data = {KIND_EVENT_TRAILER, entry_trailer_restored, entry_trailer_mismatched,
                         6'd0, last_event};
        else
            emit_data = {KIND_EVENT_HEADER, entry_header_restored, 7'd0, entry_event};
    end

    hit_decoder_output output_stage (
        .clk(clk), .rst(rst),
        .push(emit), .push_tag(at_module && !(header_sent && given)),
        .push_data(emit_data), .space(emit_space),
        .withdraw(withdraw), .commit(commit),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data));

    // Counter pulses
    // An event header inside a module restores two words, so the second
    // restore pulse is carried to the next cycle. The carry is never more than
    // one, because it is always spent before the next module opens.
    reg        restore_carry;
    wire [1:0] restore_total = (act ? restored_new : 2'd0) + {1'b0, restore_carry};
    wire       restore_pulse = restore_total != 2'd0;

    always @(posedge clk) begin
        if (rst) begin
            restore_carry <= 1'b0;
            count_pulse   <= 7'd0;
        end else begin
            restore_carry <= restore_total[1];
            count_pulse   <= {word_down || walk_pulse,
                              act && context_drop,
                              act && mismatch,
                              restore_pulse,
                              act && hit_over,
                              act && is_hit && in_module && out_of_order,
                              act && is_malformed};
        end
    end

endmodule
