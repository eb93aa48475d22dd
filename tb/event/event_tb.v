// Unit testbench of event_unit, one case per run (+case=NAME)
`timescale 1ns/1ps

module event_tb;

    localparam integer PORTS = 24;
    localparam integer QMAX  = 32768;
    localparam integer KEYS  = 1 << 18;

    reg clk = 1'b0;
    always #6.25 clk = ~clk;

    reg  rst = 1'b1;
    integer now = 0;
    always @(posedge clk) now <= now + 1;
    integer reset_cycles = 0;
    always @(posedge clk) reset_cycles <= rst ? reset_cycles + 1 : 0;

    integer errors = 0;
    task fail(input [8*72-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", now, what);
        end
    endtask

    // xorshift, so a seed gives the same stimulus in both simulators
    reg [31:0] state = 32'h2545F491;
    function integer random_below(input integer limit);
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            random_below = (limit <= 1) ? 0 : (state[30:0] % limit);
        end
    endfunction

    // unit under test
    wire [3:0]          dec_valid;
    wire [4*34-1:0]     dec_data;
    wire [3:0]          dec_ready;
    wire [3:0]          dec_commit;
    reg  [3:0]          link_down = 4'd0;
    wire [PORTS-1:0]    core_in_valid, core_in_desc;
    wire [PORTS*32-1:0] core_in_data;
    reg  [PORTS-1:0]    core_slot_free = {PORTS{1'b0}};
    reg  [PORTS-1:0]    core_idle = {PORTS{1'b0}};
    reg  [PORTS-1:0]    core_done_valid = {PORTS{1'b0}};
    reg  [PORTS*64-1:0] core_done_desc = {PORTS*64{1'b0}};
    wire [PORTS-1:0]    core_done_ready;
    wire [1:0]          cmd_wr_en;
    wire [2*36-1:0]     cmd_wr_data;
    reg  [1:0]          cmd_wr_full;
    wire [1:0]          free_rd_en;
    reg  [2*21-1:0]     free_rd_data;
    reg  [1:0]          free_rd_empty;
    reg                 out_in_reset = 1'b0;
    wire [15:0]         count_pulse;

    event_unit dut (
        .clk_core        (clk),
        .rst_core        (rst),
        .dec_valid       (dec_valid),
        .dec_data        (dec_data),
        .dec_ready       (dec_ready),
        .dec_commit      (dec_commit),
        .link_down       (link_down),
        .core_in_valid   (core_in_valid),
        .core_in_desc    (core_in_desc),
        .core_in_data    (core_in_data),
        .core_slot_free  (core_slot_free),
        .core_idle       (core_idle),
        .core_done_valid (core_done_valid),
        .core_done_desc  (core_done_desc),
        .core_done_ready (core_done_ready),
        .cmd_wr_en       (cmd_wr_en),
        .cmd_wr_data     (cmd_wr_data),
        .cmd_wr_full     (cmd_wr_full),
        .free_rd_en      (free_rd_en),
        .free_rd_data    (free_rd_data),
        .free_rd_empty   (free_rd_empty),
        .out_in_reset    (out_in_reset),
        .count_pulse     (count_pulse)
    );

    // case settings
    reg  [PORTS-1:0] held = {PORTS{1'b0}};
    integer slowness [0:PORTS-1];
    integer jitter       = 8;
    integer cluster_mode = 0;
    integer cmd_depth    = 16;
    integer out_idle     = 0;
    integer keep_stale   = 0;
    integer check_reserve = 1;
    integer release_at   = 0;
    integer pace         = 0;
    integer late_delay   = 40;

    // decoded streams
    reg  [33:0] items      [0:4*QMAX-1];
    integer     ready_at   [0:4*QMAX-1];
    integer     item_event [0:4*QMAX-1];
    reg         lost       [0:4*QMAX-1];
    integer     queued [0:3];
    integer     taken  [0:3];
    integer     owed   [0:3];
    // The decoder model offers at pushed and the unit takes at taken, from
    // its input slice. The header of a module that is not yet committed sits
    // at open_at, and a down edge moves pushed back to it, because the slice
    // and the decoder both drop the module then.
    integer     pushed [0:3];
    integer     open_at [0:3];
    integer     push_owed [0:3];
    reg         skipped [0:4*QMAX-1];
    reg  [3:0]  down_seen = 4'd0;
    integer     commits [0:3];
    // a case can raise link_down a set number of cycles after the unit takes
    // a link's next module header, and see what the slice held at the edge
    integer     down_after [0:3];
    integer     down_take_at [0:3];
    integer     down_lag [0:3];
    reg  [3:0]  edge_open = 4'd0;
    reg  [3:0]  edge_hit = 4'd0;
    reg  [3:0]  edge_full = 4'd0;
    reg  [3:0]  resync = 4'd0;

    // Every port that the bench drives is a register written with a
    // nonblocking assignment at the clock edge for the next cycle, so the
    // unit never samples a value that the bench changes in the same edge.
    // Registering the stream heads also keeps Icarus from elaborating a
    // combinational read of the item array, which it does very slowly.
    reg  [3:0]       offer = 4'd0;
    reg  [4*34-1:0]  offer_data = {4*34{1'b0}};
    reg  [1:0]       cmd_full_next = 2'b00;
    reg  [1:0]       free_empty_next = 2'b11;
    reg  [2*21-1:0]  free_data_next = {2*21{1'b0}};
    // the decoder offers nothing in reset
    assign dec_valid = offer & ~{4{rst}};
    assign dec_data  = offer_data;

    // the unit's own take, behind the input slices
    wire [3:0]      item_valid = dut.item_valid;
    wire [4*34-1:0] item_data  = dut.item_data;
    wire [3:0]      item_take  = dut.item_take;

    // module keys and what happened to each module
    // want: 0 must not be sent, 1 must be sent once, 2 either
    reg  [1:0]  want      [0:KEYS-1];
    reg  [1:0]  sent      [0:KEYS-1];
    reg         finished  [0:KEYS-1];
    reg  [31:0] done_list [0:KEYS-1];
    reg  [4:0]  done_core [0:KEYS-1];
    reg  [8:0]  done_count[0:KEYS-1];
    reg         done_cap  [0:KEYS-1];
    reg  [2:0]  done_flags[0:KEYS-1];

    function integer key_of(input integer link, input integer number, input integer id);
        key_of = (link % 4) * 65536 + (number % 256) * 256 + (id % 256);
    endfunction

    // per event, by number modulo 256
    integer     dispatched [0:255];
    reg         overflow_seen [0:255];
    reg         cap_seen [0:255];
    reg  [31:0] trailer_word [0:511];
    reg         trailer_seen [0:511];
    reg         exempt [0:255];
    integer     trailers [0:1];
    integer     last_trailer_at [0:255];

    // stimulus
    task put(input integer link, input [33:0] item, input integer number, input reg gone);
        integer at;
        begin
            at = QMAX * link + queued[link];
            items[at]      = item;
            ready_at[at]   = release_at;
            item_event[at] = number;
            lost[at]       = gone;
            queued[link]   = queued[link] + 1;
        end
    endtask

    task header(input integer link, input integer number, input reg restored);
        put(link, {2'd0, restored, 7'd0, number[23:0]}, number, 1'b0);
    endtask

    task trailer(input integer link, input integer number);
        put(link, {2'd3, 8'd0, number[23:0]}, number, 1'b0);
    endtask

    // id is the module ID; hits carry their index, the ID and the link
    task module_on(input integer link, input integer number, input integer id, input integer hits,
                   input reg overflow, input integer wanted);
        integer h;
        begin
            put(link, {2'd1, overflow, 1'b0, hits[8:0], 9'd0, id[11:0]}, number, 1'b0);
            for (h = 0; h < hits; h = h + 1)
                put(link, {2'd2, 11'd0, h[8:0], id[7:0], link[3:0]}, number, 1'b0);
            want[key_of(link, number, id)] = wanted[1:0];
        end
    endtask

    // hits: a count, or -1 for 1 to 32, -2 for a mix up to 256
    function integer pick_hits(input integer hits);
        integer r;
        begin
            if (hits >= 0) begin
                pick_hits = hits;
            end else if (hits == -1) begin
                pick_hits = 1 + random_below(32);
            end else begin
                r = random_below(16);
                pick_hits = (r == 0) ? 256 : (r == 1) ? 0 : (r < 5) ? 33 + random_below(100) : 1 + random_below(32);
            end
        end
    endfunction

    task event_on(input integer link, input integer number, input integer modules, input integer hits,
                  input integer wanted);
        integer m;
        begin
            header(link, number, 1'b0);
            for (m = 0; m < modules; m = m + 1) begin
                module_on(link, number, m, pick_hits(hits), random_below(8) == 0, wanted);
                if (pace > 0)
                    release_at = release_at + pace;
            end
            trailer(link, number);
        end
    endtask

    // cores
    integer     slots     [0:PORTS-1];
    integer     step      [0:PORTS-1];
    integer     left      [0:PORTS-1];
    reg         running   [0:PORTS-1];
    integer     run_left  [0:PORTS-1];
    reg  [31:0] slot_desc [0:2*PORTS-1];
    reg  [31:0] slot_list [0:2*PORTS-1];
    integer     slot_key  [0:2*PORTS-1];
    reg  [15:0] owned     [0:PORTS-1];
    reg  [63:0] done_q    [0:16*PORTS-1];
    integer     done_at   [0:16*PORTS-1];
    integer     done_n    [0:PORTS-1];
    integer     arrived   [0:PORTS-1];

    // output links
    reg  [35:0] cmd_q     [0:31];
    integer     cmd_n     [0:1];
    integer     busy_until[0:1];
    reg  [4:0]  copy_core [0:1];
    reg  [8:0]  copy_count[0:1];
    reg         copy_wait [0:1];
    reg  [15:0] copy_mask [0:1];
    reg  [20:0] ret_q     [0:63];
    integer     ret_at    [0:63];
    integer     ret_n     [0:1];
    reg  [20:0] free_q    [0:31];
    integer     free_n    [0:1];
    reg  [20:0] late_q    [0:63];
    integer     late_at   [0:63];
    integer     late_n;
    integer     late_given;
    integer     reset_fell;

    // command stream seen at the write side
    integer     wstate   [0:1];
    integer     wevent   [0:1];
    integer     wmodules [0:1];
    integer     wkey     [0:1];
    integer     wcur     [0:1];
    reg         wknown   [0:1];
    reg         started;

    // dispatch records: the module header a link gave last, and the
    // reserve cores seen then
    integer          take_at    [0:3];
    integer          take_event [0:3];
    reg  [11:0]      take_id    [0:3];
    reg  [8:0]       take_hits  [0:3];
    reg              take_flag  [0:3];
    reg  [PORTS-1:0] take_spare [0:3];
    reg              take_later [0:3];
    integer          take_key   [0:3];
    integer          placed_at  [0:3];

    // monitors
    integer pulses [0:15];
    integer header_wait [0:3];
    integer header_wait_max [0:3];
    integer down_at [0:3];
    integer closure_max;
    integer push_pop_meet;
    integer first_header_take;
    integer reset_release;
    integer commands_after_reset;

    function [15:0] mask_of(input [31:0] list, input integer entries);
        integer b;
        begin
            mask_of = 16'd0;
            for (b = 0; b < 8; b = b + 1)
                if (b < entries)
                    mask_of = mask_of | (16'd1 << list[4*b +: 4]);
        end
    endfunction

    function integer blocks_for(input integer count);
        blocks_for = (count == 0) ? 1 : (count + 31) / 32;
    endfunction

    function integer ones(input [15:0] v);
        integer b;
        begin
            ones = 0;
            for (b = 0; b < 16; b = b + 1)
                ones = ones + v[b];
        end
    endfunction

    function integer clusters_of(input integer hits);
        case (cluster_mode)
            1:       clusters_of = (hits > 0) ? 1 : 0;
            2:       clusters_of = hits;
            default: clusters_of = (hits + 1) / 2;
        endcase
    endfunction

    // reserve cores as the bench sees them: idle, live, eight free blocks
    function [PORTS-1:0] spare_cores(input integer dummy);
        integer c;
        begin
            spare_cores = {PORTS{1'b0}};
            for (c = 0; c < PORTS; c = c + 1)
                spare_cores[c] = !held[c] && slots[c] == 0 && !running[c] && step[c] == 0
                                 && ones(owned[c]) <= 8 && dummy >= 0;
        end
    endfunction

    function integer oldest_event(input integer dummy);
        oldest_event = (wcur[0] <= wcur[1] || dummy < 0) ? wcur[0] : wcur[1];
    endfunction

    // +trace prints every engine operation and every event header and trailer
    reg trace = 1'b0;
    always @(posedge clk)
        if (trace && dut.u_table.apply_any && !rst)
            $display("TRACE %0d engine kind %0d op %0d link %0d item %h newest %0d", now, dut.u_table.e_kind,
                     dut.u_table.e_op, dut.u_table.e_link, dut.u_table.e_item, dut.newest);

    // the bench state, in one block so that its parts see each other in order
    integer c, j, k, i, s, n, key, number;
    reg [31:0] word;
    reg [35:0] cmd;
    reg [15:0] mask;
    reg [PORTS-1:0] left_spare;
    reg [1:0]  buses;
    always @(posedge clk) begin
        // count pulses, header waits and closure after a loss
        for (i = 0; i < 16; i = i + 1)
            if (count_pulse[i])
                pulses[i] = pulses[i] + 1;
        for (k = 0; k < 4; k = k + 1) begin
            if (item_valid[k] && !item_take[k] && item_data[34*k+33 -: 2] == 2'd1 && !rst) begin
                header_wait[k] = header_wait[k] + 1;
                if (header_wait[k] > header_wait_max[k])
                    header_wait_max[k] = header_wait[k];
            end else begin
                header_wait[k] = 0;
            end
            if (down_at[k] >= 0) begin
                n = 0;
                for (i = 0; i < 16; i = i + 1)
                    if (dut.ent_open[i] && dut.ent_member[4*i+k] && !dut.ent_done[4*i+k])
                        n = 1;
                if (n == 0) begin
                    if (now - down_at[k] > closure_max)
                        closure_max = now - down_at[k];
                    down_at[k] = -1;
                end
            end
        end
        if (dut.u_merger.load_valid && dut.u_merger.want_r)
            push_pop_meet = push_pop_meet + 1;
        if (dut.restart_load) begin
            wknown[0] = 1'b0;
            wknown[1] = 1'b0;
            wcur[0]   = dut.restart_number;
            wcur[1]   = dut.restart_number;
            started   = 1'b1;
        end
        // dec_ready is a register and falls in the second cycle of a reset
        if (rst && (|(dec_valid & dec_ready) || |core_in_valid || |core_done_ready || |cmd_wr_en || |free_rd_en))
            fail("a port took a transfer in reset");
        if (rst && reset_cycles > 0 && |dec_ready)
            fail("dec_ready high in reset");

        // decoder model: commits, pushes into the slice, and the withdraw
        for (k = 0; k < 4; k = k + 1) begin
            if (dec_commit[k]) begin
                if (open_at[k] < 0)
                    fail("commit without a module header in the slice");
                open_at[k] = -1;
                commits[k] = commits[k] + 1;
            end
            i = QMAX * k + pushed[k];
            if (dec_valid[k] && dec_ready[k]) begin
                if (items[i][33:32] == 2'd1) begin
                    open_at[k]   = pushed[k];
                    push_owed[k] = items[i][29:21];
                end else if (items[i][33:32] == 2'd2 && push_owed[k] > 0) begin
                    push_owed[k] = push_owed[k] - 1;
                end
                pushed[k] = pushed[k] + 1;
            end else if (pushed[k] < queued[k] && link_down[k] && down_seen[k] && lost[i]
                         && !(open_at[k] < 0 && push_owed[k] > 0)) begin
                skipped[i] = 1'b1;
                pushed[k] = pushed[k] + 1;
            end
            if (link_down[k] && !down_seen[k]) begin
                edge_open[k] = open_at[k] >= 0;
                edge_hit[k]  = item_valid[k] && item_data[34*k+33 -: 2] == 2'd2;
                edge_full[k] = dut.item_valid[k] && !dut.dec_ready[k];
            end
            if (link_down[k] && !down_seen[k] && open_at[k] >= 0) begin
                pushed[k]    = open_at[k];
                open_at[k]   = -1;
                push_owed[k] = 0;
            end
            down_seen[k] = link_down[k];
        end

        // streams: take, skip lost items while down, resync after a reset
        for (k = 0; k < 4; k = k + 1) begin
            while (taken[k] < pushed[k] && skipped[QMAX * k + taken[k]])
                taken[k] = taken[k] + 1;
            i = QMAX * k + taken[k];
            if (item_valid[k] && item_take[k]) begin
                if (item_data[34*k +: 34] !== items[i])
                    fail("the slice gave an item out of order");
                if (items[i][33:32] == 2'd1) begin
                    if (down_after[k] > 0 && down_take_at[k] == -1)
                        down_take_at[k] = now;
                    owed[k]       = items[i][29:21];
                    take_at[k]    = now;
                    take_event[k] = item_event[i];
                    take_id[k]    = items[i][11:0];
                    take_hits[k]  = items[i][29:21];
                    take_flag[k]  = items[i][31];
                    take_key[k]   = key_of(k, item_event[i], items[i][11:0]);
                    take_spare[k] = spare_cores(0);
                    take_later[k] = started && item_event[i] > oldest_event(0);
                end else if (items[i][33:32] == 2'd2 && owed[k] > 0) begin
                    owed[k] = owed[k] - 1;
                end
                if (items[i][33:32] == 2'd0 && first_header_take < 0 && reset_release >= 0)
                    first_header_take = now - reset_release;
                taken[k] = taken[k] + 1;
            end else if (resync[k]) begin
                // what the slice held is gone with the reset
                while (taken[k] < queued[k] && items[QMAX * k + taken[k]][33:32] != 2'd0)
                    taken[k] = taken[k] + 1;
                pushed[k]    = taken[k];
                open_at[k]   = -1;
                push_owed[k] = 0;
                resync[k] = 1'b0;
            end
        end

        // core ports
        for (c = 0; c < PORTS; c = c + 1) begin
            buses = 2'd0;
            for (k = 0; k < 4; k = k + 1)
                if (dut.u_dispatch.bvalid[k] && dut.u_dispatch.btarget[k][c])
                    buses = buses + 2'd1;
            if (buses > 2'd1)
                fail("two dispatch buses on one core port");
            word = core_in_data[32*c +: 32];
            s = 2 * c + slots[c] - 1;
            if (core_in_valid[c]) begin
                if (held[c])
                    fail("module written to a core that reads as busy");
                if (core_in_desc[c] && step[c] == 0) begin
                    if (slots[c] == 2)
                        fail("module written into a full core");
                    slots[c] = slots[c] + 1;
                    s = 2 * c + slots[c] - 1;
                    slot_desc[s] = word;
                    step[c] = 1;
                    k = word[27:26];
                    number = take_event[k];
                    slot_key[s] = take_key[k];
                    if (word[31:28] != number[3:0] || word[23:12] != take_id[k] || word[8:0] != take_hits[k]
                        || word[25] != take_flag[k] || word[24] || word[11:9] != 3'd0)
                    begin
                        if (trace)
                            $display("TRACE desc0 %h link %0d event %0d id %0d hits %0d flag %0d", word, k, number,
                                     take_id[k], take_hits[k], take_flag[k]);
                        fail("descriptor word 0 differs from the module header");
                    end
                    if (want[take_key[k]] == 2'd0)
                        fail("module dispatched that no event should take");
                    dispatched[number % 256] = dispatched[number % 256] + 1;
                    if (word[25])
                        overflow_seen[number % 256] = 1'b1;
                    if (word[8:0] == 9'd256)
                        cap_seen[number % 256] = 1'b1;
                    placed_at[k] = now;
                    // a later event leaves a reserve core behind
                    left_spare = take_spare[k];
                    for (i = 0; i < PORTS; i = i + 1)
                        if (arrived[i] >= take_at[k])
                            left_spare[i] = 1'b0;
                    left_spare[c] = 1'b0;
                    if (check_reserve && take_later[k] && left_spare == {PORTS{1'b0}})
                        fail("a later event took the last reserve core");
                    arrived[c] = now;
                end else if (core_in_desc[c] && step[c] == 1) begin
                    slot_list[s] = word;
                    n = blocks_for(slot_desc[s][8:0]);
                    mask = mask_of(word, n);
                    if (ones(mask) != n)
                        fail("block listed twice");
                    for (i = n; i < 8; i = i + 1)
                        if (word[4*i +: 4] != word[3:0])
                            fail("unused list entry is not entry 0");
                    if (owned[c] & mask)
                        fail("block given while a module still owns it");
                    owned[c] = owned[c] | mask;
                    left[c] = slot_desc[s][8:0];
                    step[c] = (left[c] == 0) ? 0 : 2;
                end else if (!core_in_desc[c] && step[c] == 2) begin
                    if (word[31:21] != 11'd0 || word[20:12] != slot_desc[s][8:0] - left[c]
                        || word[11:4] != slot_desc[s][19:12] || word[3:0] != {2'd0, slot_desc[s][27:26]})
                        fail("hit word out of order or from another module");
                    left[c] = left[c] - 1;
                    if (left[c] == 0)
                        step[c] = 0;
                end else begin
                    fail("unexpected word on a core port");
                end
            end else if (step[c] != 0) begin
                fail("gap in a module on a core port");
            end

            // cluster the oldest slot once it is whole
            s = 2 * c;
            if (!running[c] && slots[c] > 0 && !(slots[c] == 1 && step[c] != 0)) begin
                running[c]  = 1'b1;
                run_left[c] = 2 + slot_desc[s][8:0] * slowness[c] + random_below(jitter + 1);
            end else if (running[c]) begin
                run_left[c] = run_left[c] - 1;
                if (run_left[c] <= 0 && done_n[c] < 16) begin
                    n = clusters_of(slot_desc[s][8:0]);
                    key = slot_key[s];
                    done_q[16*c + done_n[c]]  = {slot_list[s], slot_desc[s][31:12], slot_desc[s][8:0] == 9'd256,
                                                 2'b00, n[8:0]};
                    done_at[16*c + done_n[c]] = now + 1 + random_below(32);
                    done_n[c] = done_n[c] + 1;
                    done_list[key]  = slot_list[s];
                    done_core[key]  = c;
                    done_count[key] = n;
                    done_cap[key]   = slot_desc[s][8:0] == 9'd256;
                    done_flags[key] = {slot_desc[s][25], slot_desc[s][8:0] == 9'd256, slot_desc[s][24]};
                    finished[key]   = 1'b1;
                    slot_desc[s] = slot_desc[s + 1];
                    slot_list[s] = slot_list[s + 1];
                    slot_key[s]  = slot_key[s + 1];
                    slots[c]   = slots[c] - 1;
                    running[c] = 1'b0;
                end
            end

            // completions
            if (core_done_valid[c] && core_done_ready[c]) begin
                for (i = 0; i < 15; i = i + 1) begin
                    done_q[16*c + i]  = done_q[16*c + i + 1];
                    done_at[16*c + i] = done_at[16*c + i + 1];
                end
                done_n[c] = done_n[c] - 1;
            end
            core_done_valid[c] <= done_n[c] > 0 && done_at[16*c] <= now + 1;
            core_done_desc[64*c +: 64] <= done_q[16*c];
            core_slot_free[c] <= !held[c] && slots[c] < 2;
            core_idle[c] <= !held[c] && slots[c] == 0 && !running[c];
        end

        // blocks given back by the unit
        if (dut.free_valid) begin
            if ((owned[dut.free_core] & dut.free_blocks) != dut.free_blocks)
                fail("blocks freed that the core does not own");
            for (j = 0; j < 2; j = j + 1)
                if (copy_wait[j] && copy_core[j] == dut.free_core && (copy_mask[j] & dut.free_blocks) != 16'd0)
                    fail("blocks freed while the output side still copies them");
            owned[dut.free_core] = owned[dut.free_core] & ~dut.free_blocks;
        end

        // command stream
        for (j = 0; j < 2; j = j + 1) begin
            if (cmd_wr_en[j]) begin
                cmd = cmd_wr_data[36*j +: 36];
                commands_after_reset = commands_after_reset + 1;
                if (cmd_n[j] >= cmd_depth)
                    fail("command written into a full FIFO");
                if (out_in_reset)
                    fail("command written while the output side is in reset");
                case ({cmd[35:32], cmd[31:28]})
                    8'h08: begin
                        if (wstate[j] != 0)
                            fail("event header inside an event");
                        if (wknown[j] && $signed(cmd[23:0] - wevent[j][23:0]) <= 0)
                            fail("events out of order on an output link");
                        if (trace)
                            $display("TRACE %0d link %0d header %0d", now, j, cmd[23:0]);
                        wevent[j]   = cmd[23:0];
                        wcur[j]     = cmd[23:0];
                        wknown[j]   = 1'b1;
                        wmodules[j] = 0;
                        wstate[j]   = 1;
                    end
                    8'h09: begin
                        key = key_of(cmd[27:26], wevent[j], cmd[11:0]);
                        if (wstate[j] != 1)
                            fail("module header outside an event");
                        if (want[key] == 2'd0 || !finished[key]) begin
                            $display("INFO link %0d event %0d module %0d of input %0d", j, wevent[j], cmd[11:0], cmd[27:26]);
                            fail("module sent that this event does not hold");
                        end
                        sent[key] = sent[key] + 2'd1;
                        if (sent[key] > 2'd1)
                            fail("module sent twice");
                        if (cmd[20:12] != done_count[key] || cmd[25] != done_flags[key][2]
                            || cmd[24] != done_flags[key][1] || cmd[23] != done_flags[key][0])
                            fail("module header fields differ from the core's");
                        wkey[j]     = key;
                        wmodules[j] = wmodules[j] + 1;
                        wstate[j]   = 2;
                    end
                    8'h0B: begin
                        if (wstate[j] != 1)
                            fail("event trailer outside an event");
                        if (cmd[7:0] != wevent[j][7:0] || cmd[15:8] != wmodules[j][7:0])
                            fail("event trailer number or module count");
                        if (cmd[19] != overflow_seen[wevent[j] % 256] || cmd[17] != cap_seen[wevent[j] % 256])
                            fail("event trailer overflow or cap flag");
                        if (trace)
                            $display("TRACE %0d link %0d trailer %h", now, j, cmd[31:0]);
                        i = 256 * j + wevent[j] % 256;
                        trailer_word[i] = cmd[31:0];
                        trailer_seen[i] = 1'b1;
                        i = 256 * (1 - j) + wevent[j] % 256;
                        if (trailer_seen[i] && trailer_word[i][27:16] != cmd[27:16])
                            fail("output links disagree on an event trailer");
                        if (trailer_seen[i] && !exempt[wevent[j] % 256]
                            && trailer_word[i][15:8] + cmd[15:8] != dispatched[wevent[j] % 256])
                            fail("event sent in part");
                        last_trailer_at[wevent[j] % 256] = now;
                        trailers[j] = trailers[j] + 1;
                        wcur[j]   = wevent[j] + 1;
                        wstate[j] = 0;
                    end
                    default: begin
                        if (cmd[35:32] == 4'b0001 && wstate[j] == 2) begin
                            if (cmd[31:27] != done_core[wkey[j]] || cmd[26:18] != done_count[wkey[j]] || cmd[17:0] != 18'd0)
                                fail("copy command differs from the module");
                            wstate[j] = 3;
                        end else if (cmd[35:32] == 4'b0010 && wstate[j] == 3) begin
                            if (cmd[31:0] != done_list[wkey[j]])
                                fail("block list differs from the module's");
                            wstate[j] = 1;
                        end else begin
                            fail("command out of sequence");
                        end
                    end
                endcase
                if (cmd_n[j] < 16) begin
                    cmd_q[16*j + cmd_n[j]] = cmd;
                    cmd_n[j] = cmd_n[j] + 1;
                end
            end

            // free FIFO read side
            if (free_rd_en[j]) begin
                if (free_n[j] == 0)
                    fail("free FIFO read while empty");
                if (out_in_reset)
                    fail("free FIFO read while the output side is in reset");
                for (i = 0; i < 15; i = i + 1)
                    free_q[16*j + i] = free_q[16*j + i + 1];
                if (free_n[j] > 0)
                    free_n[j] = free_n[j] - 1;
            end

            // sequencer: commands in order, a copy takes its words at 100 MHz
            if (out_in_reset) begin
                cmd_n[j] = 0;
                copy_wait[j] = 1'b0;
            end else if (now >= busy_until[j] && copy_wait[j]) begin
                // the copy is done: its return crosses to the core side
                if (ret_n[j] + free_n[j] < 15) begin
                    ret_q[32*j + ret_n[j]]  = {copy_core[j], copy_mask[j]};
                    ret_at[32*j + ret_n[j]] = now + 3 + random_below(4);
                    ret_n[j] = ret_n[j] + 1;
                    copy_wait[j] = 1'b0;
                end
            end else if (now >= busy_until[j] && cmd_n[j] > 0 && random_below(100) >= out_idle) begin
                cmd = cmd_q[16*j];
                for (i = 0; i < 15; i = i + 1)
                    cmd_q[16*j + i] = cmd_q[16*j + i + 1];
                cmd_n[j] = cmd_n[j] - 1;
                if (cmd[35:32] == 4'b0001) begin
                    copy_core[j]  = cmd[31:27];
                    copy_count[j] = cmd[26:18];
                end else if (cmd[35:32] == 4'b0010) begin
                    // the copy reads, and returns, list entries 0 to max(1, ceil(count / 32)) - 1
                    mask = mask_of(cmd[31:0], blocks_for(copy_count[j]));
                    if ((owned[copy_core[j]] & mask) != mask)
                        fail("copy reads blocks that the core does not own");
                    copy_mask[j] = mask;
                    copy_wait[j] = 1'b1;
                    busy_until[j] = now + (copy_count[j] * 4 + 4) / 5;
                end
            end

            // returns reach the free FIFO
            if (ret_n[j] > 0 && ret_at[32*j] <= now && free_n[j] < 16 && !out_in_reset) begin
                free_q[16*j + free_n[j]] = ret_q[32*j];
                free_n[j] = free_n[j] + 1;
                for (i = 0; i < 31; i = i + 1) begin
                    ret_q[32*j + i]  = ret_q[32*j + i + 1];
                    ret_at[32*j + i] = ret_at[32*j + i + 1];
                end
                ret_n[j] = ret_n[j] - 1;
            end
        end

        // late returns of copies that an output reset cut short
        if (late_n > 0 && !out_in_reset && reset_fell >= 0 && now >= late_at[0] && free_n[0] < 16) begin
            free_q[free_n[0]] = late_q[0];
            free_n[0] = free_n[0] + 1;
            late_given = late_given + 1;
            for (i = 0; i < 63; i = i + 1) begin
                late_q[i]  = late_q[i + 1];
                late_at[i] = late_at[i + 1];
            end
            late_n = late_n - 1;
        end

        // ports for the next cycle; a rising link_down withdraws an offered
        // item one cycle late, which the decoder rules allow
        for (k = 0; k < 4; k = k + 1) begin
            offer[k] <= pushed[k] < queued[k] && now + 1 >= ready_at[QMAX * k + pushed[k]] && !resync[k]
                        && (!link_down[k] || (open_at[k] < 0 && push_owed[k] > 0));
            offer_data[34*k +: 34] <= items[QMAX * k + pushed[k]];
        end
        for (j = 0; j < 2; j = j + 1) begin
            cmd_full_next[j]          <= cmd_n[j] >= cmd_depth;
            free_empty_next[j]        <= free_n[j] == 0;
            free_data_next[21*j +: 21] <= free_q[16*j];
        end

        if (rst) begin
            for (c = 0; c < PORTS; c = c + 1) begin
                slots[c] = 0; step[c] = 0; running[c] = 1'b0; done_n[c] = 0; owned[c] = 16'd0;
                core_done_valid[c] <= 1'b0;
                core_slot_free[c]  <= 1'b0;
                core_idle[c]       <= 1'b0;
            end
            for (k = 0; k < 4; k = k + 1)
                owed[k] = 0;
            started = 1'b0;
        end
    end

    always @(negedge clk)
        for (k = 0; k < 4; k = k + 1)
            if (down_take_at[k] >= 0 && now - down_take_at[k] >= down_after[k]) begin
                link_down[k]    = 1'b1;
                down_at[k]      = now;
                down_lag[k]     = now - down_take_at[k];
                down_take_at[k] = -2;
            end

    always @* begin
        cmd_wr_full   = cmd_full_next | {2{out_in_reset}};
        free_rd_empty = free_empty_next | {2{out_in_reset}};
        free_rd_data  = free_data_next;
    end

    // case control
    task tick(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task clear_all;
        integer x;
        begin
            for (x = 0; x < KEYS; x = x + 1) begin
                want[x] = 2'd0; sent[x] = 2'd0; finished[x] = 1'b0;
            end
            for (x = 0; x < 256; x = x + 1) begin
                dispatched[x] = 0; overflow_seen[x] = 1'b0; cap_seen[x] = 1'b0; exempt[x] = 1'b0;
                last_trailer_at[x] = -1;
            end
            for (x = 0; x < 512; x = x + 1)
                trailer_seen[x] = 1'b0;
            for (x = 0; x < 4 * QMAX; x = x + 1) begin
                lost[x] = 1'b0;
                skipped[x] = 1'b0;
            end
            for (x = 0; x < 4; x = x + 1) begin
                queued[x] = 0; taken[x] = 0; owed[x] = 0; take_at[x] = 0; take_later[x] = 1'b0;
                pushed[x] = 0; open_at[x] = -1; push_owed[x] = 0; commits[x] = 0;
                down_after[x] = 0; down_take_at[x] = -1; down_lag[x] = -1;
                header_wait[x] = 0; header_wait_max[x] = 0; down_at[x] = -1; take_event[x] = 0;
                take_key[x] = 0; take_id[x] = 12'd0; take_hits[x] = 9'd0; take_flag[x] = 1'b0;
                placed_at[x] = -1;
                take_spare[x] = {PORTS{1'b0}};
            end
            for (x = 0; x < PORTS; x = x + 1) begin
                slowness[x] = 3; slots[x] = 0; step[x] = 0; running[x] = 1'b0; done_n[x] = 0;
                owned[x] = 16'd0; arrived[x] = -100; left[x] = 0; run_left[x] = 0;
            end
            for (x = 0; x < 2; x = x + 1) begin
                cmd_n[x] = 0; busy_until[x] = 0; copy_wait[x] = 1'b0; ret_n[x] = 0; free_n[x] = 0;
                copy_mask[x] = 16'd0;
                wstate[x] = 0; wevent[x] = 0; wmodules[x] = 0; wcur[x] = 0; wknown[x] = 1'b0;
                trailers[x] = 0; copy_core[x] = 5'd0; copy_count[x] = 9'd0; wkey[x] = 0;
            end
            for (x = 0; x < 16; x = x + 1)
                pulses[x] = 0;
            started = 1'b0;
            late_n = 0; late_given = 0; reset_fell = -1; closure_max = 0; push_pop_meet = 0;
            first_header_take = -1; reset_release = -1; commands_after_reset = 0;
        end
    endtask

    task start;
        begin
            rst = 1'b1;
            tick(8);
            rst = 1'b0;
            release_at = now + 4;
        end
    endtask

    // everything given, every core and output link empty, the table empty
    function quiet(input integer dummy);
        integer x;
        begin
            quiet = dummy >= 0;
            for (x = 0; x < 4; x = x + 1)
                if (taken[x] < queued[x] && !link_down[x])
                    quiet = 1'b0;
            for (x = 0; x < PORTS; x = x + 1)
                if (slots[x] != 0 || running[x] || done_n[x] != 0)
                    quiet = 1'b0;
            for (x = 0; x < 2; x = x + 1)
                if (cmd_n[x] != 0 || copy_wait[x] || ret_n[x] != 0 || free_n[x] != 0)
                    quiet = 1'b0;
            if (late_n != 0 || dut.ent_open != 16'd0)
                quiet = 1'b0;
        end
    endfunction

    task drain(input integer limit);
        integer t;
        begin
            t = 0;
            while (t < limit && !quiet(0)) begin
                tick(1);
                t = t + 1;
            end
            if (t >= limit)
                fail("did not drain");
            tick(600);
        end
    endtask

    // common checks at the end of a case
    task finish_checks;
        integer x, missing, extra;
        begin
            missing = 0;
            extra = 0;
            for (x = 0; x < KEYS; x = x + 1) begin
                if (want[x] == 2'd1 && sent[x] != 2'd1) begin
                    if (missing == 0)
                        $display("INFO first missing module: link %0d event %0d module %0d", x / 65536, (x / 256) % 256, x % 256);
                    missing = missing + 1;
                end
                if (want[x] == 2'd0 && sent[x] != 2'd0)
                    extra = extra + 1;
            end
            if (missing != 0)
                fail("modules never sent");
            if (extra != 0)
                fail("modules sent that should not be");
            for (x = 0; x < PORTS; x = x + 1)
                if (owned[x] != 16'd0 || dut.u_dispatch.fmask[x] != 16'hffff)
                    fail("blocks not given back");
            for (x = 0; x < 256; x = x + 1)
                if (trailer_seen[x] != trailer_seen[256 + x] && !exempt[x])
                    fail("an event trailer on one output link only");
            $display("INFO trailers %0d and %0d, missing %0d, pulses %0d %0d %0d %0d / %0d %0d %0d %0d / %0d %0d %0d %0d / %0d %0d %0d %0d",
                     trailers[0], trailers[1], missing,
                     pulses[0], pulses[1], pulses[2], pulses[3], pulses[4], pulses[5], pulses[6], pulses[7],
                     pulses[8], pulses[9], pulses[10], pulses[11], pulses[12], pulses[13], pulses[14], pulses[15]);
        end
    endtask

    function [31:0] trailer_of(input integer link, input integer number);
        trailer_of = trailer_seen[256 * link + number % 256] ? trailer_word[256 * link + number % 256] : 32'd0;
    endfunction

    task expect_true(input reg condition, input [8*72-1:0] what);
        if (!condition)
            fail(what);
    endtask

    // wait until a link has given this many items
    task wait_taken(input integer link, input integer count);
        while (taken[link] < count)
            tick(1);
    endtask

    // index of the next item of a link, so a case can refer to it later
    function integer mark(input integer link);
        mark = queued[link];
    endfunction

    task lose_from(input integer link, input integer first);
        integer x;
        for (x = first; x < queued[link]; x = x + 1)
            lost[QMAX * link + x] = 1'b1;
    endtask

    task lose_range(input integer link, input integer first, input integer last);
        integer x;
        for (x = first; x < last; x = x + 1)
            lost[QMAX * link + x] = 1'b1;
    endtask

    task output_reset(input integer cycles);
        integer x;
        begin
            // copies cut short may still return later, in order
            if (keep_stale) begin
                for (x = 0; x < ret_n[0] && late_n < 64; x = x + 1) begin
                    late_q[late_n] = ret_q[x];
                    late_n = late_n + 1;
                end
                if (copy_wait[0] && late_n < 64) begin
                    late_q[late_n] = {copy_core[0], copy_mask[0]};
                    late_n = late_n + 1;
                end
                for (x = 0; x < free_n[0] && late_n < 64; x = x + 1) begin
                    late_q[late_n] = free_q[x];
                    late_n = late_n + 1;
                end
            end
            ret_n[0] = 0; ret_n[1] = 0; free_n[0] = 0; free_n[1] = 0;
            out_in_reset = 1'b1;
            for (x = 0; x < 2; x = x + 1)
                wstate[x] = 0;
            tick(cycles);
            out_in_reset = 1'b0;
            reset_fell = now;
            for (x = 0; x < late_n; x = x + 1)
                late_at[x] = now + late_delay + 40 * x;
        end
    endtask

    // cases
    integer e, m, q, x, y, t0, join_event, base, longest;
    string  case_name;

    function integer field(input [31:0] word_in, input integer high, input integer low);
        field = (word_in >> low) & ((1 << (high - low + 1)) - 1);
    endfunction

    // a slow output side with a short command FIFO
    task normal_events;
        begin
            cmd_depth = 4;
            out_idle = 30;
            start;
            for (e = 100; e < 130; e = e + 1) begin
                release_at = now + 4 + (e - 100) * 800;
                for (q = 0; q < 4; q = q + 1)
                    event_on(q, e, 1 + random_below(4), (e % 7 == 0 && q == 0) ? 256 : -1, 1);
            end
            drain(400000);
            expect_true(trailers[0] == 30 && trailers[1] == 30, "thirty events on each output link");
            for (e = 100; e < 130; e = e + 1)
                expect_true(field(trailer_of(0, e), 31, 20) == 12'hBF0, "every link a member, no error");
            expect_true(pulses[12] == 30, "thirty events opened");
        end
    endtask

    // one cluster per module leaves its later blocks unread
    task copy_returns_read_blocks;
        begin
            cluster_mode = 1;
            start;
            for (e = 0; e < 24; e = e + 1) begin
                release_at = now + 4 + e * 600;
                for (q = 0; q < 4; q = q + 1)
                    event_on(q, e, 2 + random_below(3), -2, 1);
            end
            drain(400000);
            expect_true(trailers[0] == 24 && trailers[1] == 24, "every event on both links");
        end
    endtask

    task pool_of_twelve;
        begin
            held = {12'hfff, 12'h000};
            start;
            for (e = 0; e < 40; e = e + 1) begin
                release_at = now + 4 + e * 500;
                for (q = 0; q < 4; q = q + 1)
                    event_on(q, e, 1 + random_below(4), -2, 1);
            end
            drain(600000);
            expect_true(trailers[0] == 40 && trailers[1] == 40, "every event on both links");
        end
    endtask

    task skip_and_jump;
        begin
            start;
            for (e = 0; e < 8; e = e + 1)
                for (q = 0; q < 4; q = q + 1)
                    if (!(q == 2 && e == 3) && !(q == 3 && (e == 5 || e == 6)))
                        event_on(q, e, 2, 8, 1);
            drain(200000);
            expect_true(field(trailer_of(0, 3), 27, 20) == 8'hF4 && field(trailer_of(0, 3), 18, 18) == 1,
                        "link 2 skipped event 3");
            expect_true(field(trailer_of(0, 5), 27, 20) == 8'hF8 && field(trailer_of(0, 5), 18, 18) == 1,
                        "link 3 skipped event 5");
            expect_true(field(trailer_of(0, 6), 27, 20) == 8'hF8, "link 3 skipped event 6");
            expect_true(field(trailer_of(0, 7), 27, 20) == 8'hF0 && field(trailer_of(0, 7), 18, 18) == 0,
                        "event 7 whole");
        end
    endtask

    // link 0 sends 1,100 in place of 101
    task one_wrong_header;
        begin
            start;
            for (e = 100; e < 112; e = e + 1) begin
                release_at = now + 4 + (e - 100) * 400;
                for (q = 0; q < 4; q = q + 1)
                    if (q == 0 && e == 101) begin
                        header(0, 1100, 1'b0);
                        module_on(0, 1100, 77, 4, 1'b0, 0);
                        trailer(0, 1100);
                    end else begin
                        event_on(q, e, 1, 4, (q == 0 && e > 101 && e < 105) ? 2 : 1);
                    end
            end
            drain(200000);
            for (e = 100; e < 112; e = e + 1)
                expect_true(field(trailer_of(0, e), 23, 21) == 0, "no error for links 1 to 3");
            for (e = 101; e < 103; e = e + 1)
                expect_true(field(trailer_of(0, e), 24, 24) == 0 || field(trailer_of(0, e), 20, 20) == 1,
                            "link 0 no member or closed with an error");
            for (e = 105; e < 112; e = e + 1)
                expect_true(field(trailer_of(0, e), 27, 20) == 8'hF0, "link 0 a member again by event 105");
            expect_true(pulses[8] == 1 && pulses[9] + pulses[10] + pulses[11] == 0, "one loss of sync, on link 0");
        end
    endtask

    // link 0 sends 103 in place of 101, one past the window, and later 109
    // in place of 108, the widest jump that is taken
    task upset_at_window_edge;
        begin
            start;
            for (e = 100; e < 116; e = e + 1)
                for (q = 0; q < 4; q = q + 1) begin
                    release_at = now + 4 + (e - 100) * 400 - ((q == 0 && (e == 101 || e == 108)) ? 100 : 0);
                    if (q == 0 && e == 101) begin
                        header(0, 103, 1'b0);
                        module_on(0, 103, 90, 4, 1'b0, 0);
                        trailer(0, 103);
                    end else if (q == 0 && e == 108) begin
                        header(0, 109, 1'b0);
                        module_on(0, 109, 91, 4, 1'b0, 2);
                        trailer(0, 109);
                    end else begin
                        event_on(q, e, 1, 4, (q == 0 && ((e > 101 && e < 104) || e == 109)) ? 2 : 1);
                    end
                end
            drain(200000);
            for (e = 100; e < 116; e = e + 1)
                expect_true(field(trailer_of(0, e), 23, 21) == 0, "no error for links 1 to 3");
            expect_true(field(trailer_of(0, 101), 24, 24) == 0 || field(trailer_of(0, 101), 20, 20) == 1,
                        "link 0 out of 101 or closing it with an error");
            expect_true(field(trailer_of(0, 108), 27, 20) == 8'hF1, "link 0 skips 108");
            expect_true(pulses[8] == 1 && pulses[9] + pulses[10] + pulses[11] == 0,
                        "one loss of sync, on link 0");
        end
    endtask

    // link 2 lost after event 11, back at 14 as its sender moves on
    task link_loss_and_return;
        begin
            start;
            for (e = 10; e < 30; e = e + 1) begin
                release_at = now + 4 + (e - 10) * 400;
                if (e == 12)
                    base = mark(2);
                if (e == 14)
                    lose_range(2, base, mark(2));
                for (q = 0; q < 4; q = q + 1)
                    event_on(q, e, 2, 16, (q == 2 && e >= 12 && e < 20) ? 2 : 1);
            end
            wait_taken(2, base);
            tick(2);
            link_down[2] = 1'b1;
            down_at[2] = now;
            tick(900);
            link_down[2] = 1'b0;
            drain(300000);
            for (e = 12; e < 14; e = e + 1)
                expect_true(field(trailer_of(0, e), 26, 26) == 0 || field(trailer_of(0, e), 22, 22) == 1,
                            "lost link closed with an error");
            for (e = 10; e < 30; e = e + 1)
                expect_true((field(trailer_of(0, e), 23, 20) & 4'b1011) == 0, "no other link touched");
            expect_true(field(trailer_of(0, 20), 27, 24) == 4'hF, "link 2 back by event 20");
            expect_true(closure_max <= 30, "lost link closed within 30 cycles");
        end
    endtask

    // headers of link 3 arrive 16 cycles late, and its framing is lost for 10 us
    task trailing_link_rejoins;
        begin
            start;
            for (e = 0; e < 40; e = e + 1) begin
                release_at = now + 4 + e * 300;
                for (q = 0; q < 3; q = q + 1)
                    event_on(q, e, 2, 12, 1);
                release_at = release_at + 16;
                if (e == 8)
                    base = mark(3);
                event_on(3, e, 2, 12, (e >= 8) ? 2 : 1);
                if (e == 10)
                    lose_range(3, base, mark(3));
            end
            wait_taken(3, base);
            tick(1);
            link_down[3] = 1'b1;
            tick(800);
            link_down[3] = 1'b0;
            tick(30);
            join_event = dut.u_table.pos[3];
            $display("INFO link 3 back, joins at event %0d", join_event);
            for (e = join_event; e < 40; e = e + 1)
                for (m = 0; m < 2; m = m + 1)
                    want[key_of(3, e, m)] = 2'd1;
            drain(300000);
            for (e = join_event; e < 40; e = e + 1)
                expect_true(field(trailer_of(0, e), 27, 20) == 8'hF0, "link 3 a member from the join event on");
            expect_true(join_event > 10 && join_event < 20, "join event just past the newest");
        end
    endtask

    // links 1 to 3 never send
    task silent_member;
        begin
            start;
            event_on(0, 0, 1, 4, 1);
            drain(30000);
            expect_true(field(trailer_of(0, 0), 27, 20) == 8'hFE, "members 1111, errors 1110");
            expect_true(field(trailer_of(1, 0), 27, 20) == 8'hFE, "the same on both output links");
            expect_true(pulses[9] == 1 && pulses[10] == 1 && pulses[11] == 1 && pulses[8] == 0,
                        "one loss of sync on each silent link");
        end
    endtask

    // link 0 comes back inside a module during a restart, and its decoder
    // restores a stale header
    task restored_header_in_restart;
        begin
            link_down = 4'b1110;
            start;
            // event 5 stays in the table while its module is clustered
            header(0, 5, 1'b0);
            module_on(0, 5, 0, 256, 1'b0, 1);
            header(0, 100, 1'b0);
            module_on(0, 100, 1, 4, 1'b0, 0);
            trailer(0, 100);
            header(0, 10, 1'b0);
            module_on(0, 10, 2, 4, 1'b0, 0);
            trailer(0, 10);
            header(0, 11, 1'b0);
            module_on(0, 11, 3, 4, 1'b0, 0);
            base = mark(0);
            module_on(0, 11, 4, 4, 1'b0, 0);
            trailer(0, 11);
            header(0, 12, 1'b0);
            lose_range(0, base, mark(0));
            // after the return: a restored 11 and the rest of event 12's module
            header(0, 11, 1'b1);
            module_on(0, 11, 5, 6, 1'b0, 0);
            put(0, {2'd3, 1'b1, 7'd0, 24'd11}, 11, 1'b0);
            wait_taken(0, base);
            tick(1);
            link_down[0] = 1'b1;
            tick(160);
            link_down[0] = 1'b0;
            while (dut.ent_open != 16'd0)
                tick(1);
            tick(40);
            link_down[1] = 1'b0;
            tick(20);
            release_at = now;
            for (e = 11; e < 13; e = e + 1)
                event_on(1, e, 1, 4, 1);
            release_at = now + 200;
            for (e = 13; e < 15; e = e + 1)
                for (q = 0; q < 2; q = q + 1)
                    event_on(q, e, 1, 4, 1);
            drain(100000);
            expect_true(field(trailer_of(0, 11), 27, 24) == 4'b0011, "link 1 opens 11 with link 0 a member");
            expect_true(field(trailer_of(0, 11), 20, 20) == 1 && field(trailer_of(0, 11), 18, 18) == 1,
                        "link 0 closes 11 with error and skipped");
            expect_true(field(trailer_of(0, 13), 27, 20) == 8'h30, "link 0 enters 13");
            expect_true(pulses[0] >= 3, "headers of link 0 refused");
        end
    endtask

    // an upset in the first header after a restart
    task header_far_behind;
        begin
            start;
            base = now + 4;
            header(0, 1000, 1'b0);
            module_on(0, 1000, 0, 4, 1'b0, 2);
            trailer(0, 1000);
            for (e = 10; e < 30; e = e + 1)
                for (q = 0; q < 4; q = q + 1) begin
                    release_at = base + 40 + (e - 10) * 300;
                    if (q > 0 || e > 10)
                        event_on(q, e, 1, 4, (e < 16) ? 2 : 1);
                end
            drain(200000);
            for (e = 16; e < 30; e = e + 1)
                expect_true(field(trailer_of(0, e), 27, 20) == 8'hF0, "every link back in step by event 16");
            expect_true(pulses[9] == 1 && pulses[10] == 1 && pulses[11] == 1,
                        "each other link loses sync on its first header");
        end
    endtask

    // link 0 holds event 1 with one 256-hit module while links 1 to 3 run
    // ahead at full rate
    task reserve_core_kept;
        begin
            for (x = 0; x < PORTS; x = x + 1)
                slowness[x] = 10;
            start;
            base = now + 4;
            release_at = base;
            header(0, 1, 1'b0);
            release_at = base + 200;
            module_on(0, 1, 0, 256, 1'b0, 1);
            trailer(0, 1);
            for (e = 2; e < 9; e = e + 1) begin
                release_at = base + (e - 1) * 700;
                event_on(0, e, 1, 8, 1);
            end
            pace = 66;
            for (e = 1; e < 9; e = e + 1)
                for (q = 1; q < 4; q = q + 1) begin
                    release_at = base + (e - 1) * 700;
                    event_on(q, e, 10, 32, 1);
                end
            drain(300000);
            $display("INFO longest module header wait %0d %0d %0d %0d", header_wait_max[0], header_wait_max[1],
                     header_wait_max[2], header_wait_max[3]);
            expect_true(header_wait_max[0] <= 40, "the oldest event's module placed at once");
            expect_true(header_wait_max[1] <= 70 && header_wait_max[2] <= 70 && header_wait_max[3] <= 70,
                        "links 1 to 3 wait at most a transfer and 30 cycles");
        end
    endtask

    // only core 0 takes modules, and links 0 and 1 offer at once
    // Two 64-hit modules come to 42 units, over the queue budget, so the
    // second cannot wait in core 0's free slot.
    task two_links_one_core;
        begin
            held = ~24'd1;
            start;
            for (q = 0; q < 4; q = q + 1) begin
                release_at = now + 4;
                header(q, 7, 1'b0);
                if (q < 2) begin
                    release_at = now + 100;
                    module_on(q, 7, 0, 64, 1'b0, 1);
                end
                trailer(q, 7);
            end
            while (!core_done_valid[0])
                tick(1);
            t0 = now;
            drain(20000);
            $display("INFO modules placed at %0d and %0d, first done at %0d", placed_at[0], placed_at[1], t0);
            expect_true(placed_at[0] > 0 && placed_at[1] > 0, "both modules placed");
            expect_true(placed_at[0] > t0 - 40 || placed_at[1] > t0 - 40, "the second module waits for core 0");
            expect_true(field(trailer_of(0, 7), 27, 20) == 8'hF0, "event 7 whole");
        end
    endtask

    // as above with 62-hit modules, 40 units together, which is exactly the
    // queue budget
    task pair_within_budget;
        begin
            held = ~24'd1;
            start;
            for (q = 0; q < 4; q = q + 1) begin
                release_at = now + 4;
                header(q, 7, 1'b0);
                if (q < 2) begin
                    release_at = now + 100;
                    module_on(q, 7, 0, 62, 1'b0, 1);
                end
                trailer(q, 7);
            end
            while (!core_done_valid[0])
                tick(1);
            t0 = now;
            drain(20000);
            $display("INFO modules placed at %0d and %0d, first done at %0d", placed_at[0], placed_at[1], t0);
            expect_true(placed_at[0] > 0 && placed_at[1] > 0, "both modules placed");
            expect_true(placed_at[0] < t0 - 40 && placed_at[1] < t0 - 40, "the second module queues on core 0");
            expect_true(field(trailer_of(0, 7), 27, 20) == 8'hF0, "event 7 whole");
        end
    endtask

    // event 1 stays oldest while links 0 and 1 offer event 2 a cycle apart
    // and cores 0 and 1 are the only idle ones
    task reserve_counted_across_pipeline;
        begin
            held = ~24'd3;
            slowness[0] = 100;
            slowness[1] = 100;
            start;
            release_at = now + 4;
            for (q = 0; q < 2; q = q + 1)
                event_on(q, 1, 0, 0, 1);
            release_at = now + 2000;
            for (q = 2; q < 4; q = q + 1)
                event_on(q, 1, 0, 0, 1);
            for (q = 0; q < 2; q = q + 1) begin
                release_at = now + 4;
                header(q, 2, 1'b0);
                release_at = now + 200 + q;
                module_on(q, 2, 0, 64, 1'b0, 1);
                trailer(q, 2);
            end
            for (q = 2; q < 4; q = q + 1) begin
                release_at = now + 2000;
                event_on(q, 2, 0, 0, 1);
            end
            tick(600);
            expect_true((placed_at[0] > 0) != (placed_at[1] > 0), "one module placed, one waiting");
            expect_true(core_idle[0] || core_idle[1], "an idle core remains");
            drain(40000);
            expect_true(placed_at[0] > 0 && placed_at[1] > 0, "both placed once event 1 closes");
        end
    endtask

    // as above, with core 2 running a small module with a free slot
    task no_starvation_from_reserve_count;
        begin
            held = ~24'd4;
            slowness[2] = 400;
            start;
            release_at = now + 4;
            header(3, 1, 1'b0);
            module_on(3, 1, 0, 8, 1'b0, 1);
            release_at = now + 5000;
            trailer(3, 1);
            release_at = now + 4;
            for (q = 0; q < 2; q = q + 1)
                event_on(q, 1, 0, 0, 1);
            release_at = now + 5000;
            event_on(2, 1, 0, 0, 1);
            for (q = 0; q < 2; q = q + 1) begin
                release_at = now + 4;
                header(q, 2, 1'b0);
                release_at = now + 300 + q;
                module_on(q, 2, 0, 8, 1'b0, 1);
                trailer(q, 2);
            end
            for (q = 2; q < 4; q = q + 1) begin
                release_at = now + 5000;
                event_on(q, 2, 0, 0, 1);
            end
            tick(100);
            held = ~24'd7;
            tick(400);
            $display("INFO event 2 modules placed at %0d and %0d", placed_at[0], placed_at[1]);
            expect_true(placed_at[0] > 0 && placed_at[1] > 0, "both event 2 modules placed");
            expect_true(slots[2] == 2, "one of them queued on core 2");
            expect_true(placed_at[0] - placed_at[1] <= 20 && placed_at[1] - placed_at[0] <= 20,
                        "placed within 20 cycles of each other");
            drain(40000);
        end
    endtask

    // cores finish in bursts while the output links pop
    task push_against_pop;
        begin
            jitter = 0;
            for (x = 0; x < PORTS; x = x + 1)
                slowness[x] = 1;
            start;
            for (e = 0; e < 30; e = e + 1) begin
                release_at = now + 4 + e * 260;
                for (q = 0; q < 4; q = q + 1)
                    event_on(q, e, 3 + (e + q) % 4, 1 + (e * 7 + q) % 6, 1);
            end
            drain(200000);
            $display("INFO a push and a pop wanted together in %0d cycles", push_pop_meet);
            expect_true(push_pop_meet > 0, "a push and a pop wanted in the same cycle");
            expect_true(trailers[0] == 30 && trailers[1] == 30, "every event on both links");
        end
    endtask

    // output reset with a return waiting in the free FIFO and a copy running
    task stale_free_entry_after_output_reset;
        begin
            keep_stale = 1;
            late_delay = 300;
            check_reserve = 0;
            cluster_mode = 2;
            start;
            for (e = 0; e < 30; e = e + 1) begin
                release_at = now + 4 + e * 400;
                for (q = 0; q < 4; q = q + 1)
                    event_on(q, e, 2, 20, 2);
            end
            tick(3000);
            while (!(free_n[0] > 0 && copy_wait[0]))
                tick(1);
            output_reset(80);
            t0 = now;
            while (dut.u_merger.drain || dut.u_merger.hold != 0)
                tick(1);
            y = now - t0;
            for (e = 0; e <= dut.newest; e = e + 1)
                if (!trailer_seen[e % 256] || !trailer_seen[256 + e % 256])
                    exempt[e % 256] = 1'b1;
            for (e = dut.newest + 1; e < 30; e = e + 1)
                for (q = 0; q < 4; q = q + 1)
                    for (m = 0; m < 2; m = m + 1)
                        want[key_of(q, e, m)] = 2'd1;
            drain(300000);
            $display("INFO %0d late returns, hold-off over %0d cycles after the reset", late_given, y);
            expect_true(pulses[13] == late_given && late_given > 0, "each late return dropped and counted");
            expect_true(trailers[0] == trailers[1], "both output links drop the same events");
        end
    endtask

    // link 2 stops in an event while every core is busy
    task link_loss_under_full_pool;
        begin
            for (x = 0; x < PORTS; x = x + 1)
                slowness[x] = 24;
            start;
            for (e = 0; e < 16; e = e + 1) begin
                release_at = now + 4 + e * 400;
                if (e == 6)
                    base = mark(2);
                for (q = 0; q < 4; q = q + 1)
                    event_on(q, e, 4, 24, (q == 2 && e >= 6) ? 2 : 1);
                if (e == 7)
                    lose_range(2, base + 3, mark(2));
            end
            // inside event 6 of link 2, once every core is busy but the reserve
            wait_taken(2, base + 3);
            t0 = now;
            while (ones(core_idle[15:0]) + ones({8'd0, core_idle[23:16]}) > 1 && now - t0 < 3000)
                tick(1);
            expect_true(taken[2] < base + 3 + 3 * 26, "link 2 still inside event 6");
            link_down[2] = 1'b1;
            down_at[2] = now;
            y = 0;
            for (x = 0; x < PORTS; x = x + 1)
                y = y + core_idle[x];
            tick(400);
            link_down[2] = 1'b0;
            tick(30);
            join_event = dut.u_table.pos[2];
            for (e = join_event; e < 16; e = e + 1)
                for (m = 0; m < 4; m = m + 1)
                    want[key_of(2, e, m)] = 2'd1;
            drain(400000);
            $display("INFO %0d idle cores at the loss, link 2 closed %0d cycles after its down flag, joins at event %0d",
                     y, closure_max, join_event);
            expect_true(y <= 1, "every core busy but the reserve at the loss");
            expect_true(pulses[8] + pulses[9] + pulses[11] == 0, "links 0, 1 and 3 in sync");
            expect_true(closure_max <= 30, "every event waiting on link 2 closed within 30 cycles");
            expect_true(field(trailer_of(0, 6), 22, 22) == 1, "error bit 2 in the trailer of the open event");
            for (e = 6; e < join_event; e = e + 1)
                expect_true(field(trailer_of(0, e), 26, 26) == 0 || field(trailer_of(0, e), 22, 22) == 1,
                            "link 2 closed with an error where it was a member");
            for (e = 0; e < 16; e = e + 1)
                expect_true((field(trailer_of(0, e), 23, 20) & 4'b1011) == 0, "no other link touched");
            expect_true(join_event < 16, "link 2 joins again within the run");
        end
    endtask

    // core reset in traffic, with an event header waiting at the release
    task core_reset_in_traffic;
        begin
            check_reserve = 0;
            start;
            for (e = 0; e < 30; e = e + 1) begin
                release_at = now + 4 + e * 300;
                for (q = 0; q < 4; q = q + 1)
                    event_on(q, e, 2, 20, 2);
            end
            tick(4000);
            rst = 1'b1;
            resync = 4'hf;
            for (x = 0; x < 2; x = x + 1) begin
                wstate[x] = 0; wknown[x] = 1'b0; cmd_n[x] = 0; copy_wait[x] = 1'b0; ret_n[x] = 0; free_n[x] = 0;
            end
            out_in_reset = 1'b1;
            tick(2);
            for (q = 0; q < 4; q = q + 1)
                if (ready_at[QMAX * q + taken[q]] > now)
                    ready_at[QMAX * q + taken[q]] = now;
            tick(8);
            rst = 1'b0;
            reset_release = now;
            commands_after_reset = 0;
            tick(20);
            out_in_reset = 1'b0;
            tick(480);
            expect_true(commands_after_reset == 0, "no command in the first 500 cycles");
            t0 = dut.newest;
            for (e = 0; e < 30; e = e + 1)
                exempt[e % 256] = e <= t0 + 1;
            for (e = t0 + 2; e < 30; e = e + 1)
                for (q = 0; q < 4; q = q + 1)
                    for (m = 0; m < 2; m = m + 1)
                        want[key_of(q, e, m)] = 2'd1;
            drain(300000);
            $display("INFO first event header taken %0d cycles after the reset, restart near event %0d",
                     first_header_take, t0);
            expect_true(first_header_take >= 0 && first_header_take <= 7, "an event header taken by the seventh cycle");
            for (e = t0 + 2; e < 30; e = e + 1)
                expect_true(field(trailer_of(0, e), 27, 20) == 8'hF0, "events after the restart whole");
        end
    endtask

    task output_reset_in_traffic;
        begin
            check_reserve = 0;
            start;
            for (e = 0; e < 40; e = e + 1) begin
                release_at = now + 4 + e * 300;
                for (q = 0; q < 4; q = q + 1)
                    event_on(q, e, 2, 20, 2);
            end
            tick(3000);
            output_reset(40);
            while (dut.u_merger.drain || dut.u_merger.hold != 0)
                tick(1);
            for (e = 0; e <= dut.newest; e = e + 1)
                exempt[e % 256] = 1'b1;
            for (e = dut.newest + 1; e < 40; e = e + 1)
                for (q = 0; q < 4; q = q + 1)
                    for (m = 0; m < 2; m = m + 1)
                        want[key_of(q, e, m)] = 2'd1;
            drain(300000);
            expect_true(trailers[0] == trailers[1], "both output links drop the same events");
            expect_true(pulses[12] == 40, "every event opened");
        end
    endtask

    // full rate with 32-hit modules and one 256-hit module per event on link 0
    task full_pool_later_modules;
        begin
            for (x = 0; x < PORTS; x = x + 1)
                slowness[x] = 10;
            start;
            base = now + 4;
            pace = 66;
            for (e = 0; e < 12; e = e + 1)
                for (q = 0; q < 4; q = q + 1) begin
                    release_at = base + e * 800;
                    event_on(q, e, (q == 0) ? 1 : 12, (q == 0) ? 256 : 32, 1);
                end
            drain(300000);
            longest = 0;
            for (e = 0; e < 12; e = e + 1)
                if (last_trailer_at[e] - (base + e * 800) > longest)
                    longest = last_trailer_at[e] - (base + e * 800);
            $display("INFO longest module header wait %0d %0d %0d %0d, event release to its last trailer %0d cycles",
                     header_wait_max[0], header_wait_max[1], header_wait_max[2], header_wait_max[3], longest);
            expect_true(trailers[0] == 12 && trailers[1] == 12, "every event on both links");
            expect_true(longest < 4000, "every event out within 50 us of its release");
        end
    endtask

    // Link 2's module header waits in the slice, with a hit behind it, while
    // every core reads as busy, and link 2 goes down. The slice drops both,
    // no commit comes back, and the module never reaches a core.
    task down_with_header_in_slice;
        begin
            held = {PORTS{1'b1}};
            start;
            for (e = 0; e < 12; e = e + 1) begin
                release_at = (e == 0) ? now + 4 : now + 600 + 300 * e;
                for (q = 0; q < 4; q = q + 1)
                    if (q == 2 && e == 0) begin
                        header(2, 0, 1'b0);
                        base = mark(2);
                        module_on(2, 0, 0, 8, 1'b0, 0);
                        lose_range(2, base, mark(2));
                        trailer(2, 0);
                    end else begin
                        event_on(q, e, 1, 8, (q == 2) ? 2 : 1);
                    end
            end
            t0 = 0;
            while ((taken[2] != base || pushed[2] < base + 2) && t0 < 2000) begin
                tick(1);
                t0 = t0 + 1;
            end
            expect_true(taken[2] == base && pushed[2] >= base + 2, "module header and a hit in the slice");
            link_down[2] = 1'b1;
            down_at[2] = now;
            tick(40);
            held = {PORTS{1'b0}};
            tick(200);
            link_down[2] = 1'b0;
            drain(300000);
            $display("INFO at the edge: module open %0d, slice full %0d, commits on link 2 %0d",
                     edge_open[2], edge_full[2], commits[2]);
            expect_true(edge_open[2] && edge_full[2], "the uncommitted module filled the slice at the edge");
            expect_true(skipped[QMAX * 2 + base], "the module header dropped, not taken");
            expect_true(field(trailer_of(0, 0), 22, 22) == 1, "link 2 closed event 0 with an error");
            for (e = 0; e < 12; e = e + 1)
                expect_true((field(trailer_of(0, e), 23, 20) & 4'b1011) == 0, "no other link touched");
        end
    endtask

    // The unit takes link 1's module header in the cycle before its down
    // flag. The commit reaches the decoder in the edge cycle, so nothing is
    // withdrawn and the whole module goes to its core without a gap.
    task header_taken_before_down;
        begin
            start;
            for (e = 0; e < 12; e = e + 1) begin
                release_at = now + 4 + 300 * e;
                for (q = 0; q < 4; q = q + 1)
                    if (q == 1 && e == 0) begin
                        header(1, 0, 1'b0);
                        module_on(1, 0, 0, 24, 1'b0, 1);
                        module_on(1, 0, 1, 24, 1'b0, 2);
                        trailer(1, 0);
                    end else begin
                        event_on(q, e, 2, 16, (q == 1) ? 2 : 1);
                    end
            end
            down_after[1] = 1;
            while (!link_down[1])
                tick(1);
            tick(300);
            link_down[1] = 1'b0;
            drain(300000);
            $display("INFO at the edge: module open %0d, down flag %0d cycle after the take", edge_open[1], down_lag[1]);
            expect_true(!edge_open[1], "the take seen through the commit at the edge");
            expect_true(down_lag[1] == 1, "down flag in the cycle after the take");
            expect_true(field(trailer_of(0, 0), 21, 21) == 1, "link 1 closed event 0 with an error");
            for (e = 0; e < 12; e = e + 1)
                expect_true((field(trailer_of(0, e), 23, 20) & 4'b1101) == 0, "no other link touched");
        end
    endtask

    // Link 3's down flag comes two cycles after the take of its module
    // header, while the slice holds hits of that module. They stay, and the
    // module goes to its core whole.
    task hits_in_slice_at_down;
        begin
            start;
            for (e = 0; e < 12; e = e + 1) begin
                release_at = now + 4 + 300 * e;
                for (q = 0; q < 4; q = q + 1)
                    if (q == 3 && e == 0) begin
                        header(3, 0, 1'b0);
                        module_on(3, 0, 0, 20, 1'b0, 1);
                        module_on(3, 0, 1, 20, 1'b0, 2);
                        trailer(3, 0);
                    end else begin
                        event_on(q, e, 2, 16, (q == 3) ? 2 : 1);
                    end
            end
            down_after[3] = 2;
            while (!link_down[3])
                tick(1);
            tick(300);
            link_down[3] = 1'b0;
            drain(300000);
            $display("INFO at the edge: module open %0d, hit at the slice head %0d, slice full %0d",
                     edge_open[3], edge_hit[3], edge_full[3]);
            expect_true(!edge_open[3] && edge_hit[3] && edge_full[3], "two hits of the taken module in the slice");
            expect_true(field(trailer_of(0, 0), 23, 23) == 1, "link 3 closed event 0 with an error");
            for (e = 0; e < 12; e = e + 1)
                expect_true((field(trailer_of(0, e), 23, 20) & 4'b0111) == 0, "no other link touched");
        end
    endtask

    task run_case;
        begin
            if (case_name == "normal_events")                            normal_events;
            else if (case_name == "copy_returns_read_blocks")            copy_returns_read_blocks;
            else if (case_name == "pool_of_twelve")                      pool_of_twelve;
            else if (case_name == "skip_and_jump")                       skip_and_jump;
            else if (case_name == "one_wrong_header")                    one_wrong_header;
            else if (case_name == "upset_at_window_edge")                upset_at_window_edge;
            else if (case_name == "link_loss_and_return")                link_loss_and_return;
            else if (case_name == "trailing_link_rejoins")               trailing_link_rejoins;
            else if (case_name == "silent_member")                       silent_member;
            else if (case_name == "restored_header_in_restart")          restored_header_in_restart;
            else if (case_name == "header_far_behind")                   header_far_behind;
            else if (case_name == "reserve_core_kept")                   reserve_core_kept;
            else if (case_name == "two_links_one_core")                  two_links_one_core;
            else if (case_name == "pair_within_budget")                  pair_within_budget;
            else if (case_name == "reserve_counted_across_pipeline")     reserve_counted_across_pipeline;
            else if (case_name == "no_starvation_from_reserve_count")    no_starvation_from_reserve_count;
            else if (case_name == "push_against_pop")                    push_against_pop;
            else if (case_name == "stale_free_entry_after_output_reset") stale_free_entry_after_output_reset;
            else if (case_name == "link_loss_under_full_pool")           link_loss_under_full_pool;
            else if (case_name == "core_reset_in_traffic")               core_reset_in_traffic;
            else if (case_name == "output_reset_in_traffic")             output_reset_in_traffic;
            else if (case_name == "full_pool_later_modules")             full_pool_later_modules;
            else if (case_name == "down_with_header_in_slice")           down_with_header_in_slice;
            else if (case_name == "header_taken_before_down")            header_taken_before_down;
            else if (case_name == "hits_in_slice_at_down")               hits_in_slice_at_down;
            else begin
                $display("FAIL %0s: no such case", case_name);
                $finish;
            end
        end
    endtask

    initial begin
        clear_all;
        if (!$value$plusargs("case=%s", case_name))
            case_name = "";
        if ($value$plusargs("seed=%d", x))
            state = state ^ x;
        trace = $test$plusargs("trace");
        tick(2);
        run_case;
        finish_checks;
        if (errors == 0)
            $display("PASS %0s", case_name);
        else
            $display("FAIL %0s: %0d errors", case_name, errors);
        $finish;
    end

    initial begin
        #(12.5 * 2000000);
        $display("FAIL %0s: time-out", case_name);
        $finish;
    end

endmodule
