// Event table, module distributor and event merger.
// Each link's decoded stream opens or joins events in a 16-entry table and
// hands its complete modules to idle cores, with the output blocks they need.
// Finished modules wait in a done store by event, and the merger sends the
// oldest open event to the two output links, each module to the link with
// fewer blocks queued, then closes the event with a trailer on both links.
module event_unit (
    input  wire              clk_core,
    input  wire              rst_core,
    input  wire [3:0]        dec_valid,
    input  wire [4*34-1:0]   dec_data,
    output wire [3:0]        dec_ready,
    input  wire [3:0]        link_down,
    output reg  [23:0]       core_in_valid,
    output reg  [23:0]       core_in_desc,
    output reg  [24*32-1:0]  core_in_data,
    input  wire [23:0]       core_slot_free,
    input  wire [23:0]       core_idle,
    input  wire [23:0]       core_done_valid,
    input  wire [24*64-1:0]  core_done_desc,
    output wire [23:0]       core_done_ready,
    output reg  [1:0]        cmd_wr_en,
    output reg  [2*36-1:0]   cmd_wr_data,
    input  wire [1:0]        cmd_wr_full,
    output wire [1:0]        free_rd_en,
    input  wire [2*21-1:0]   free_rd_data,
    input  wire [1:0]        free_rd_empty,
    input  wire              out_in_reset,
    output reg  [15:0]       count_pulse
);

    localparam CORES  = 24;
    localparam EVENTS = 16;
    localparam SKEW   = 8;
    localparam WINDOW = 8;
    localparam JOIN   = 2;

    // out-domain reset handled as a restart of the event side
    reg  out_reset_seen;
    wire restart = rst_core | (out_in_reset & ~out_reset_seen);

    always @(posedge clk_core) begin
        if (rst_core)
            out_reset_seen <= 1'b0;
        else
            out_reset_seen <= out_in_reset;
    end

    // ------------------------------------------------------------------
    // event table

    reg [EVENTS-1:0] entry_valid;
    reg [23:0]       entry_number   [0:EVENTS-1];
    reg [3:0]        entry_member   [0:EVENTS-1];
    reg [3:0]        entry_trailed  [0:EVENTS-1];
    reg [3:0]        entry_error    [0:EVENTS-1];
    reg [EVENTS-1:0] entry_skipped;
    reg [EVENTS-1:0] entry_overflow;
    reg [EVENTS-1:0] entry_cap;
    reg [7:0]        entry_dispatched [0:EVENTS-1];
    reg [7:0]        entry_completed  [0:EVENTS-1];
    reg [3:0]        oldest_tag;
    reg [3:0]        next_tag;
    reg [23:0]       newest_number;

    wire table_empty = (entry_valid == {EVENTS{1'b0}});
    wire table_full  = entry_valid[next_tag];

    function [23:0] serial_diff(input [23:0] a, input [23:0] b);
        serial_diff = a - b;
    endfunction

    // age of a tag relative to the oldest open entry
    function [3:0] age_of(input [3:0] tag, input [3:0] oldest);
        age_of = tag - oldest;
    endfunction

    // link state
    reg [3:0]  link_live;
    reg [3:0]  link_desync;
    reg [23:0] join_number [0:3];
    reg [3:0]  down_seen;

    // ------------------------------------------------------------------
    // per-link stream handling

    localparam L_IDLE     = 3'd0;
    localparam L_REQUEST  = 3'd1;
    localparam L_DESC0    = 3'd2;
    localparam L_DESC1    = 3'd3;
    localparam L_STREAM   = 3'd4;
    localparam L_DROP     = 3'd5;

    reg [2:0]  link_state [0:3];
    reg [3:0]  link_current_valid;
    reg [3:0]  link_current_tag [0:3];
    reg [3:0]  link_dropping;
    reg [8:0]  link_hits_left [0:3];
    reg [4:0]  link_core [0:3];
    reg [31:0] link_desc0 [0:3];
    reg [31:0] link_desc1 [0:3];

    wire [1:0]  item_kind    [0:3];
    wire [31:0] item_payload [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : item_split
            assign item_kind[g]    = dec_data[34*g+33 -: 2];
            assign item_payload[g] = dec_data[34*g+31 -: 32];
        end
    endgenerate

    // table operation requests, one granted per cycle
    reg [3:0] table_request;
    reg [1:0] table_turn;
    reg [1:0] table_grant;
    reg       table_grant_valid;

    always @(*) begin
        table_grant_valid = 1'b0;
        table_grant = table_turn;
        if (table_request[table_turn]) begin
            table_grant_valid = 1'b1;
            table_grant = table_turn;
        end else if (table_request[table_turn + 2'd1]) begin
            table_grant_valid = 1'b1;
            table_grant = table_turn + 2'd1;
        end else if (table_request[table_turn + 2'd2]) begin
            table_grant_valid = 1'b1;
            table_grant = table_turn + 2'd2;
        end else if (table_request[table_turn + 2'd3]) begin
            table_grant_valid = 1'b1;
            table_grant = table_turn + 2'd3;
        end
    end

    integer k;
    integer link_index;

    always @(*) begin
        for (link_index = 0; link_index < 4; link_index = link_index + 1)
            table_request[link_index] = (link_state[link_index] == L_IDLE) && dec_valid[link_index] &&
                                        (item_kind[link_index] == 2'd0 || item_kind[link_index] == 2'd3);
    end

    // header resolution for the granted link
    reg [23:0] header_number;
    reg        header_match;
    reg [3:0]  header_match_tag;
    reg [23:0] header_ahead;
    reg        header_opens;
    reg        header_drop;

    always @(*) begin
        header_number = item_payload[table_grant][23:0];
        header_match = 1'b0;
        header_match_tag = 4'd0;
        for (k = 0; k < EVENTS; k = k + 1)
            if (entry_valid[k] && entry_number[k] == header_number) begin
                header_match = 1'b1;
                header_match_tag = k[3:0];
            end
        header_ahead = serial_diff(header_number, newest_number);
        header_opens = 1'b0;
        header_drop = 1'b0;
        if (header_match) begin
            header_drop = !entry_member[header_match_tag][table_grant] ||
                          entry_trailed[header_match_tag][table_grant];
        end else if (table_empty && newest_number == 24'hFFFFFF && !link_desync[table_grant]) begin
            header_opens = 1'b1;
        end else if (!header_ahead[23] && header_ahead != 24'd0 && header_ahead <= WINDOW) begin
            header_opens = 1'b1;
        end else begin
            header_drop = 1'b1;
        end
    end

    wire header_stall = (table_grant_valid && item_kind[table_grant] == 2'd0 && header_opens && table_full);

    // membership of an event opened now
    reg [3:0] open_members;

    reg [23:0] join_distance [0:3];

    always @(*) begin
        for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
            join_distance[link_index] = serial_diff(header_number, join_number[link_index]);
            open_members[link_index] = link_live[link_index] &&
                (!link_desync[link_index] || !join_distance[link_index][23]);
        end
    end

    // how far each open event lags the newest
    reg [23:0] entry_lag [0:EVENTS-1];
    reg [EVENTS-1:0] entry_too_old;

    always @(*)
        for (k = 0; k < EVENTS; k = k + 1) begin
            entry_lag[k] = serial_diff(newest_number, entry_number[k]);
            entry_too_old[k] = entry_valid[k] && !entry_lag[k][23] && entry_lag[k] > SKEW;
        end

    // ------------------------------------------------------------------
    // allocator: one module granted a core per cycle

    reg [15:0] free_mask  [0:CORES-1];
    reg [4:0]  free_count [0:CORES-1];
    reg [23:0] core_receiving;
    // A core frees an input slot 16 cycles before it raises the module's done,
    // so up to three of its modules can be outstanding: one whose done is
    // still coming and one in each slot.
    reg [15:0] slot_mask  [0:4*CORES-1];
    reg [2:0]  slot_write [0:CORES-1];
    reg [2:0]  slot_read  [0:CORES-1];

    // The allocator is pipelined: a pick cycle chooses the link and the core
    // from registered state, list cycles take the lowest free blocks of that
    // core two at a time, a commit cycle updates the tables, and a settle
    // cycle lets the registered counts catch up before the next pick.
    localparam A_PICK   = 2'd0;
    localparam A_LIST   = 2'd1;
    localparam A_COMMIT = 2'd2;
    localparam A_SETTLE = 2'd3;

    reg [1:0]  alloc_phase;
    reg [3:0]  alloc_request;
    reg [1:0]  alloc_turn;
    reg [1:0]  pick_link;
    reg        pick_valid;
    reg [3:0]  pick_need;
    reg [23:0] alloc_fit;
    reg [23:0] alloc_roomy;
    reg [23:0] alloc_queue;
    reg [4:0]  pick_core;
    reg        pick_found;
    reg        pick_oldest;
    reg [4:0]  roomy_count;
    reg [23:0] roomy_seen;
    reg [4:0]  roomy_sum;

    always @(*) begin
        for (link_index = 0; link_index < 4; link_index = link_index + 1)
            alloc_request[link_index] = (link_state[link_index] == L_REQUEST) && dec_valid[link_index] &&
                                        !link_down[link_index] && link_current_valid[link_index];
        pick_valid = 1'b0;
        pick_link = alloc_turn;
        if (alloc_request[alloc_turn]) begin
            pick_valid = 1'b1; pick_link = alloc_turn;
        end else if (alloc_request[alloc_turn + 2'd1]) begin
            pick_valid = 1'b1; pick_link = alloc_turn + 2'd1;
        end else if (alloc_request[alloc_turn + 2'd2]) begin
            pick_valid = 1'b1; pick_link = alloc_turn + 2'd2;
        end else if (alloc_request[alloc_turn + 2'd3]) begin
            pick_valid = 1'b1; pick_link = alloc_turn + 2'd3;
        end
        pick_need = used_of(link_desc0[pick_link][8:0]);
        pick_oldest = (link_current_tag[pick_link] == oldest_tag);
        roomy_sum = 5'd0;
        for (k = 0; k < CORES; k = k + 1) begin
            alloc_fit[k] = core_idle[k] && core_slot_free[k] && !core_receiving[k] &&
                           (free_count[k] >= {1'b0, pick_need});
            alloc_roomy[k] = core_idle[k] && !core_receiving[k] && (free_count[k] >= 5'd8);
            alloc_queue[k] = !core_idle[k] && core_slot_free[k] && !core_receiving[k] &&
                             (free_count[k] >= {1'b0, pick_need});
            roomy_sum = roomy_sum + {4'd0, alloc_roomy[k]};
        end
        pick_core = 5'd0;
        pick_found = 1'b0;
        for (k = CORES - 1; k >= 0; k = k - 1)
            if (alloc_fit[k]) begin
                pick_core = k[4:0];
                pick_found = 1'b1;
            end
        // one roomy idle core stays for the oldest event
        if (!pick_oldest && !(roomy_count >= 5'd2 ||
                              (roomy_count == 5'd1 && !roomy_seen[pick_core])))
            pick_found = 1'b0;

        // With no idle core to take, a module of at most 64 hits waits in the
        // second slot of a busy core rather than hold its link back.
        if (!pick_found && link_desc0[pick_link][8:0] <= 9'd64)
            for (k = CORES - 1; k >= 0; k = k - 1)
                if (alloc_queue[k]) begin
                    pick_core = k[4:0];
                    pick_found = 1'b1;
                end
    end

    // roomy cores, one cycle behind
    always @(posedge clk_core) begin
        roomy_count <= roomy_sum;
        roomy_seen  <= alloc_roomy;
    end

    // chosen module, block list built two blocks a cycle
    reg [1:0]  alloc_link;
    reg [4:0]  alloc_core;
    reg [3:0]  alloc_need;
    reg [31:0] alloc_list;
    reg [15:0] alloc_mask;
    reg [15:0] alloc_work;
    reg [3:0]  list_fill;
    reg [3:0]  first_block;
    reg [3:0]  second_block;
    reg        first_found;
    reg        second_found;
    reg [15:0] work_after_first;

    always @(*) begin
        first_found = 1'b0;
        first_block = 4'd0;
        for (k = 15; k >= 0; k = k - 1)
            if (alloc_work[k]) begin
                first_found = 1'b1;
                first_block = k[3:0];
            end
        work_after_first = alloc_work & ~(16'd1 << first_block);
        second_found = 1'b0;
        second_block = 4'd0;
        for (k = 15; k >= 0; k = k - 1)
            if (work_after_first[k]) begin
                second_found = 1'b1;
                second_block = k[3:0];
            end
    end

    always @(posedge clk_core) begin
        if (rst_core || restart) begin
            alloc_phase <= A_PICK;
        end else begin
            case (alloc_phase)
                A_PICK:
                    if (pick_valid && pick_found) begin
                        alloc_link  <= pick_link;
                        alloc_core  <= pick_core;
                        alloc_need  <= pick_need;
                        alloc_work  <= free_mask[pick_core];
                        alloc_list  <= 32'd0;
                        alloc_mask  <= 16'd0;
                        list_fill   <= 4'd0;
                        alloc_phase <= A_LIST;
                    end
                A_LIST: begin
                    if (list_fill < alloc_need && first_found) begin
                        alloc_list[4*list_fill +: 4] <= first_block;
                        alloc_mask[first_block] <= 1'b1;
                    end
                    if (list_fill + 4'd1 < alloc_need && second_found) begin
                        alloc_list[4*(list_fill + 4'd1) +: 4] <= second_block;
                        alloc_mask[second_block] <= 1'b1;
                    end
                    alloc_work <= work_after_first & ~(16'd1 << second_block);
                    list_fill <= list_fill + 4'd2;
                    if (list_fill + 4'd2 >= alloc_need)
                        alloc_phase <= A_COMMIT;
                end
                A_COMMIT: alloc_phase <= A_SETTLE;
                default:  alloc_phase <= A_PICK;
            endcase
        end
    end

    // The link must still want the core when the tables are updated.
    wire alloc_grant = (alloc_phase == A_COMMIT) && !restart && (link_state[alloc_link] == L_REQUEST) &&
                       dec_valid[alloc_link] && !link_down[alloc_link] && link_current_valid[alloc_link];


    // ------------------------------------------------------------------
    // done store: 128 records per event, read by the merger

    reg  [4:0]  done_pick;
    reg         done_take;

    always @(*) begin
        done_take = 1'b0;
        done_pick = 5'd0;
        for (k = CORES - 1; k >= 0; k = k - 1)
            if (core_done_valid[k]) begin
                done_take = 1'b1;
                done_pick = k[4:0];
            end
    end

    assign core_done_ready = (done_take && !restart) ? (24'd1 << done_pick) : 24'd0;

    wire [63:0] done_record = core_done_desc[64*done_pick +: 64];
    wire [3:0]  done_tag = done_record[31:28];
    wire [8:0]  done_clusters = done_record[8:0];
    wire [3:0]  done_used = used_of(done_clusters);

    reg [15:0] done_used_mask;

    always @(*) begin
        done_used_mask = 16'd0;
        for (k = 0; k < 8; k = k + 1)
            if (k[3:0] < done_used)
                done_used_mask[done_record[32+4*k +: 4]] = 1'b1;
    end

    reg [68:0] store [0:EVENTS*128-1];
    reg [7:0]  store_write [0:EVENTS-1];
    reg [7:0]  store_read  [0:EVENTS-1];
    wire       done_keep = done_take && entry_valid[done_tag] && store_write[done_tag] != 8'd128;

    always @(posedge clk_core) begin
        if (done_keep && !restart)
            store[{done_tag, store_write[done_tag][6:0]}] <= {done_pick, done_record};
    end

    // ------------------------------------------------------------------
    // merger

    localparam M_IDLE    = 3'd0;
    localparam M_READ    = 3'd1;
    localparam M_WAIT    = 3'd2;
    localparam M_HEADER  = 3'd3;
    localparam M_MODULE  = 3'd4;
    localparam M_COPY    = 3'd5;
    localparam M_BLOCKS  = 3'd6;
    localparam M_CLOSE   = 3'd7;

    reg [2:0]  merge_state;
    /* verilator lint_off UNUSEDSIGNAL */
    // the tag, split and spare bits of a done record are not sent
    reg [63:0] merge_record;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [4:0]  merge_core;
    reg        merge_link;
    reg [1:0]  header_sent;
    reg [7:0]  modules_on [0:1];
    reg [1:0]  close_link_done;
    reg [15:0] queued_blocks [0:1];
    reg [68:0] store_word;

    always @(posedge clk_core)
        store_word <= store[{oldest_tag, store_read[oldest_tag][6:0]}];

    wire oldest_open   = entry_valid[oldest_tag];
    wire oldest_ready  = oldest_open && store_read[oldest_tag] != store_write[oldest_tag];
    wire oldest_closed = oldest_open &&
                         ((entry_trailed[oldest_tag] & entry_member[oldest_tag]) == entry_member[oldest_tag]) &&
                         entry_dispatched[oldest_tag] == entry_completed[oldest_tag] &&
                         store_read[oldest_tag] == store_write[oldest_tag];

    wire [31:0] event_header_word = {4'h8, 4'h0, entry_number[oldest_tag]};
    wire [31:0] module_header_word = {4'h9, merge_record[27:26], merge_record[25], merge_record[11],
                                      merge_record[24], 2'b00, merge_record[8:0], merge_record[23:12]};
    wire [31:0] trailer_word [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : trailer
            assign trailer_word[g] = {4'hB, entry_member[oldest_tag], entry_error[oldest_tag],
                                      entry_overflow[oldest_tag], entry_skipped[oldest_tag],
                                      entry_cap[oldest_tag], 1'b0, modules_on[g],
                                      entry_number[oldest_tag][7:0]};
        end
    endgenerate

    wire output_choice = (queued_blocks[1] < queued_blocks[0]);

    // free FIFOs are drained whenever they hold an entry
    assign free_rd_en = ~free_rd_empty & {2{~restart}};

    // blocks held by modules still in each core
    reg [15:0] held_mask [0:CORES-1];

    reg [2:0] outstanding;
    reg [1:0] second;
    reg [1:0] third;

    always @(*)
        for (k = 0; k < CORES; k = k + 1) begin
            outstanding = slot_write[k] - slot_read[k];
            second = slot_read[k][1:0] + 2'd1;
            third  = slot_read[k][1:0] + 2'd2;
            held_mask[k] = (outstanding > 3'd0 ? slot_mask[4*k + {30'd0, slot_read[k][1:0]}] : 16'd0) |
                           (outstanding > 3'd1 ? slot_mask[4*k + {30'd0, second}] : 16'd0) |
                           (outstanding > 3'd2 ? slot_mask[4*k + {30'd0, third}] : 16'd0);
        end

    // blocks coming back this cycle, per core
    reg [15:0] block_back [0:CORES-1];
    reg [15:0] queued_add [0:1];
    reg [15:0] queued_sub [0:1];

    always @(*) begin
        for (k = 0; k < CORES; k = k + 1) begin
            block_back[k] = 16'd0;
            if (done_take && done_pick == k[4:0])
                block_back[k] = done_keep ? (slot_mask[4*k + {30'd0, slot_read[k][1:0]}] & ~done_used_mask)
                                          : slot_mask[4*k + {30'd0, slot_read[k][1:0]}];
            if (!free_rd_empty[0] && free_rd_data[20:16] == k[4:0])
                block_back[k] = block_back[k] | free_rd_data[15:0];
            if (!free_rd_empty[1] && free_rd_data[41:37] == k[4:0])
                block_back[k] = block_back[k] | free_rd_data[36:21];
        end
        for (k = 0; k < 2; k = k + 1) begin
            queued_add[k] = (merge_state == M_BLOCKS && merge_link == k[0] && !cmd_wr_full[k])
                            ? {12'd0, used_of(merge_record[8:0])} : 16'd0;
            queued_sub[k] = free_rd_empty[k] ? 16'd0 : {11'd0, popcount(free_rd_data[21*k +: 16])};
        end
    end

    // ------------------------------------------------------------------
    // sequential state

    integer i;
    integer lane;


    always @(posedge clk_core) begin
        count_pulse <= 16'd0;

        if (restart) begin
            // A core reset clears everything. A reset of the out domain drops
            // every open event, because the output side has dropped its
            // commands, and restarts each lane at its next event header.
            // Tags keep counting, so a late done of a dropped event never
            // lands in a new one, and module streams already started finish
            // so that no core is left waiting for hits.
            entry_valid    <= {EVENTS{1'b0}};
            oldest_tag     <= rst_core ? 4'd0 : next_tag;
            if (rst_core) begin
                next_tag      <= 4'd0;
                newest_number <= 24'hFFFFFF;
                down_seen     <= 4'hF;
                link_desync   <= 4'd0;
                core_receiving <= 24'd0;
            end
            link_current_valid <= 4'd0;
            link_dropping  <= 4'd0;
            table_turn     <= 2'd0;
            alloc_turn     <= 2'd0;
            merge_state    <= M_IDLE;
            header_sent    <= 2'b00;
            modules_on[0]  <= 8'd0;
            modules_on[1]  <= 8'd0;
            close_link_done <= 2'b00;
            queued_blocks[0] <= 16'd0;
            queued_blocks[1] <= 16'd0;
            for (lane = 0; lane < 4; lane = lane + 1)
                if (rst_core)
                    link_state[lane] <= L_IDLE;
                else
                    case (link_state[lane])
                        L_DESC0: link_state[lane] <= L_DESC1;
                        L_DESC1: begin
                            if (link_hits_left[lane] == 9'd0) begin
                                link_state[lane] <= L_IDLE;
                                core_receiving[link_core[lane]] <= 1'b0;
                            end else begin
                                link_state[lane] <= L_STREAM;
                            end
                        end
                        L_STREAM: begin
                            if (dec_valid[lane]) begin
                                link_hits_left[lane] <= link_hits_left[lane] - 9'd1;
                                if (link_hits_left[lane] == 9'd1) begin
                                    link_state[lane] <= L_IDLE;
                                    core_receiving[link_core[lane]] <= 1'b0;
                                end
                            end
                        end
                        default: link_state[lane] <= L_IDLE;
                    endcase
            // Blocks of modules still in a core stay taken, everything else is
            // free again because the output side has dropped its copies.
            for (i = 0; i < CORES; i = i + 1) begin
                if (rst_core) begin
                    free_mask[i]  <= 16'hFFFF;
                    free_count[i] <= 5'd16;
                    slot_write[i] <= 3'd0;
                    slot_read[i]  <= 3'd0;
                end else begin
                    free_mask[i]  <= ~held_mask[i];
                    free_count[i] <= 5'd16 - popcount(held_mask[i]);
                end
            end
        end else begin

            // lane liveness and loss closure
            for (lane = 0; lane < 4; lane = lane + 1) begin
                link_live[lane] <= !link_down[lane];
                if (link_down[lane] && !down_seen[lane]) begin
                    down_seen[lane] <= 1'b1;
                    link_desync[lane] <= 1'b1;
                    count_pulse[8 + lane] <= 1'b1;
                end
                if (!link_down[lane] && down_seen[lane]) begin
                    down_seen[lane] <= 1'b0;
                    join_number[lane] <= newest_number + JOIN;
                end
                if (link_down[lane]) begin
                    link_current_valid[lane] <= 1'b0;
                    for (i = 0; i < EVENTS; i = i + 1)
                        if (entry_valid[i] && entry_member[i][lane] && !entry_trailed[i][lane]) begin
                            entry_trailed[i][lane] <= 1'b1;
                            entry_error[i][lane]   <= 1'b1;
                        end
                end
                // skew limit
                for (i = 0; i < EVENTS; i = i + 1)
                    if (entry_too_old[i] && entry_member[i][lane] && !entry_trailed[i][lane]) begin
                        entry_trailed[i][lane] <= 1'b1;
                        entry_error[i][lane]   <= 1'b1;
                        link_desync[lane]      <= 1'b1;
                        join_number[lane]      <= newest_number + JOIN;
                        link_current_valid[lane] <= 1'b0;
                    end
            end

            // header and trailer items
            if (header_stall)
                table_turn <= table_grant + 2'd1;
            if (table_grant_valid && !header_stall) begin
                table_turn <= table_grant + 2'd1;
                if (item_kind[table_grant] == 2'd3) begin
                    if (link_current_valid[table_grant]) begin
                        entry_trailed[link_current_tag[table_grant]][table_grant] <= 1'b1;
                        if (item_payload[table_grant][31])
                            entry_error[link_current_tag[table_grant]][table_grant] <= 1'b1;
                    end
                    link_current_valid[table_grant] <= 1'b0;
                    link_dropping[table_grant] <= 1'b0;
                end else if (header_drop) begin
                    link_current_valid[table_grant] <= 1'b0;
                    link_dropping[table_grant] <= 1'b1;
                    count_pulse[4 + table_grant] <= 1'b1;
                end else begin
                    link_dropping[table_grant] <= 1'b0;
                    link_current_valid[table_grant] <= 1'b1;
                    if (header_opens) begin
                        entry_valid[next_tag]      <= 1'b1;
                        entry_number[next_tag]     <= header_number;
                        entry_member[next_tag]     <= open_members | (4'd1 << table_grant);
                        entry_trailed[next_tag]    <= 4'd0;
                        entry_error[next_tag]      <= 4'd0;
                        entry_skipped[next_tag]    <= 1'b0;
                        entry_overflow[next_tag]   <= 1'b0;
                        entry_cap[next_tag]        <= 1'b0;
                        entry_dispatched[next_tag] <= 8'd0;
                        entry_completed[next_tag]  <= 8'd0;
                        store_write[next_tag]      <= 8'd0;
                        store_read[next_tag]       <= 8'd0;
                        next_tag                   <= next_tag + 4'd1;
                        newest_number              <= header_number;
                        link_current_tag[table_grant] <= next_tag;
                        count_pulse[0] <= 1'b1;
                        for (lane = 0; lane < 4; lane = lane + 1)
                            if (open_members[lane] || table_grant == lane[1:0])
                                link_desync[lane] <= 1'b0;
                    end else begin
                        link_current_tag[table_grant] <= header_match_tag;
                    end
                    // skipped events close for this lane
                    for (i = 0; i < EVENTS; i = i + 1)
                        if (entry_valid[i] && entry_member[i][table_grant] && !entry_trailed[i][table_grant] &&
                            age_of(i[3:0], oldest_tag) <
                            age_of(header_opens ? next_tag : header_match_tag, oldest_tag)) begin
                            entry_trailed[i][table_grant] <= 1'b1;
                            entry_skipped[i] <= 1'b1;
                            count_pulse[12] <= 1'b1;
                        end
                end
            end

            // module streams
            for (lane = 0; lane < 4; lane = lane + 1) begin
                case (link_state[lane])
                    L_IDLE: begin
                        if (dec_valid[lane] && item_kind[lane] == 2'd1) begin
                            link_hits_left[lane] <= item_payload[lane][29:21];
                            link_desc0[lane] <= {link_current_tag[lane], lane[1:0], item_payload[lane][31],
                                                 item_payload[lane][30], item_payload[lane][11:0], 3'b000,
                                                 item_payload[lane][29:21]};
                            if (link_current_valid[lane] && !link_dropping[lane] && !link_down[lane])
                                link_state[lane] <= L_REQUEST;
                            else begin
                                link_state[lane] <= (item_payload[lane][29:21] == 9'd0) ? L_IDLE : L_DROP;
                                count_pulse[4 + lane] <= 1'b1;
                            end
                        end else if (dec_valid[lane] && item_kind[lane] == 2'd2) begin
                            count_pulse[4 + lane] <= 1'b1;
                        end
                    end
                    L_REQUEST: begin
                        // The decoder withdraws a module it has not given on a
                        // down edge, so the request is dropped with it.
                        if (!dec_valid[lane] || link_down[lane] || !link_current_valid[lane])
                            link_state[lane] <= L_IDLE;
                    end
                    L_DESC0: link_state[lane] <= L_DESC1;
                    L_DESC1: begin
                        if (link_hits_left[lane] == 9'd0) begin
                            link_state[lane] <= L_IDLE;
                            core_receiving[link_core[lane]] <= 1'b0;
                        end else begin
                            link_state[lane] <= L_STREAM;
                        end
                    end
                    L_STREAM: begin
                        if (dec_valid[lane]) begin
                            link_hits_left[lane] <= link_hits_left[lane] - 9'd1;
                            if (link_hits_left[lane] == 9'd1) begin
                                link_state[lane] <= L_IDLE;
                                core_receiving[link_core[lane]] <= 1'b0;
                            end
                        end
                    end
                    L_DROP: begin
                        if (dec_valid[lane]) begin
                            link_hits_left[lane] <= link_hits_left[lane] - 9'd1;
                            if (link_hits_left[lane] == 9'd1)
                                link_state[lane] <= L_IDLE;
                        end
                    end
                    default: link_state[lane] <= L_IDLE;
                endcase
            end

            // allocation
            if (alloc_grant) begin
                alloc_turn <= alloc_link + 2'd1;
                link_state[alloc_link] <= L_DESC0;
                link_core[alloc_link] <= alloc_core;
                link_desc1[alloc_link] <= alloc_list;
                core_receiving[alloc_core] <= 1'b1;
                slot_mask[4*alloc_core + {30'd0, slot_write[alloc_core][1:0]}] <= alloc_mask;
                slot_write[alloc_core] <= slot_write[alloc_core] + 3'd1;
                entry_dispatched[link_current_tag[alloc_link]] <=
                    entry_dispatched[link_current_tag[alloc_link]] + 8'd1;
                count_pulse[2] <= 1'b1;
            end

            // done records
            if (done_take) begin
                slot_read[done_pick] <= slot_read[done_pick] + 3'd1;
                count_pulse[3] <= 1'b1;
                if (done_keep) begin
                    store_write[done_tag] <= store_write[done_tag] + 8'd1;
                    entry_completed[done_tag] <= entry_completed[done_tag] + 8'd1;
                    if (done_record[25]) entry_overflow[done_tag] <= 1'b1;
                    if (done_record[11]) entry_cap[done_tag] <= 1'b1;
                end else begin
                    count_pulse[14] <= 1'b1;
                end
            end

            // block returns: surplus at done, copies from the free FIFOs
            for (i = 0; i < CORES; i = i + 1)
                if (block_back[i] != 16'd0 || (alloc_grant && alloc_core == i[4:0])) begin
                    free_mask[i]  <= (free_mask[i] & ~((alloc_grant && alloc_core == i[4:0]) ? alloc_mask : 16'd0))
                                     | block_back[i];
                    free_count[i] <= free_count[i]
                                     - ((alloc_grant && alloc_core == i[4:0]) ? {1'b0, alloc_need} : 5'd0)
                                     + popcount(block_back[i]);
                end
            queued_blocks[0] <= queued_blocks[0] + queued_add[0] - queued_sub[0];
            queued_blocks[1] <= queued_blocks[1] + queued_add[1] - queued_sub[1];

            // merger
            case (merge_state)
                M_IDLE: begin
                    if (oldest_ready)
                        merge_state <= M_READ;
                    else if (oldest_closed) begin
                        merge_state <= M_CLOSE;
                        close_link_done <= 2'b00;
                    end
                end
                M_READ: merge_state <= M_WAIT;
                M_WAIT: begin
                    merge_record <= store_word[63:0];
                    merge_core <= store_word[68:64];
                    merge_link <= output_choice;
                    store_read[oldest_tag] <= store_read[oldest_tag] + 8'd1;
                    merge_state <= header_sent[output_choice] ? M_MODULE : M_HEADER;
                end
                M_HEADER: if (!cmd_wr_full[merge_link]) begin
                    header_sent[merge_link] <= 1'b1;
                    merge_state <= M_MODULE;
                end
                M_MODULE: if (!cmd_wr_full[merge_link]) begin
                    modules_on[merge_link] <= modules_on[merge_link] + 8'd1;
                    merge_state <= M_COPY;
                end
                M_COPY: if (!cmd_wr_full[merge_link]) begin
                    merge_state <= M_BLOCKS;
                end
                M_BLOCKS: if (!cmd_wr_full[merge_link]) begin
                    merge_state <= M_IDLE;
                end
                M_CLOSE: begin
                    for (lane = 0; lane < 2; lane = lane + 1)
                        if (!close_link_done[lane] && !cmd_wr_full[lane]) begin
                            if (!header_sent[lane])
                                header_sent[lane] <= 1'b1;
                            else
                                close_link_done[lane] <= 1'b1;
                        end
                    if (close_link_done == 2'b11) begin
                        entry_valid[oldest_tag] <= 1'b0;
                        oldest_tag <= oldest_tag + 4'd1;
                        header_sent <= 2'b00;
                        modules_on[0] <= 8'd0;
                        modules_on[1] <= 8'd0;
                        merge_state <= M_IDLE;
                        count_pulse[1] <= 1'b1;
                    end
                end
                default: merge_state <= M_IDLE;
            endcase
        end
    end

    function [4:0] popcount(input [15:0] bits);
        integer position;
        begin
            popcount = 5'd0;
            for (position = 0; position < 16; position = position + 1)
                popcount = popcount + {4'd0, bits[position]};
        end
    endfunction

    // blocks of 32 words for a count of words, at least one
    function [3:0] used_of(input [8:0] words);
        /* verilator lint_off UNUSEDSIGNAL */
        reg [9:0] rounded;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            rounded = {1'b0, words} + 10'd31;
            used_of = (words == 9'd0) ? 4'd1 : rounded[8:5];
        end
    endfunction

    // merger commands
    // A command is written in the cycle in which the merger sees room, so a
    // write never lands on a FIFO that filled in the cycle before.
    integer out_link;

    always @(*) begin
        cmd_wr_en = 2'b00;
        cmd_wr_data = {72{1'b0}};
        out_link = 0;
        if (!restart)
            case (merge_state)
                M_HEADER: begin
                    cmd_wr_en[merge_link] = !cmd_wr_full[merge_link];
                    cmd_wr_data[36*merge_link +: 36] = {4'h0, event_header_word};
                end
                M_MODULE: begin
                    cmd_wr_en[merge_link] = !cmd_wr_full[merge_link];
                    cmd_wr_data[36*merge_link +: 36] = {4'h0, module_header_word};
                end
                M_COPY: begin
                    cmd_wr_en[merge_link] = !cmd_wr_full[merge_link];
                    cmd_wr_data[36*merge_link +: 36] = {4'h1, merge_core, merge_record[8:0], 18'd0};
                end
                M_BLOCKS: begin
                    cmd_wr_en[merge_link] = !cmd_wr_full[merge_link];
                    cmd_wr_data[36*merge_link +: 36] = {4'h2, merge_record[63:32]};
                end
                M_CLOSE:
                    for (out_link = 0; out_link < 2; out_link = out_link + 1)
                        if (!close_link_done[out_link] && !cmd_wr_full[out_link]) begin
                            cmd_wr_en[out_link] = 1'b1;
                            cmd_wr_data[36*out_link +: 36] = header_sent[out_link] ?
                                {4'h0, trailer_word[out_link]} : {4'h0, event_header_word};
                        end
                default: ;
            endcase
    end

    // ------------------------------------------------------------------
    // core input buses

    reg [3:0] ready;

    always @(*)
        for (link_index = 0; link_index < 4; link_index = link_index + 1)
            case (link_state[link_index])
                L_IDLE:
                    if (item_kind[link_index] == 2'd0 || item_kind[link_index] == 2'd3)
                        ready[link_index] = !restart && table_grant_valid &&
                                            table_grant == link_index[1:0] && !header_stall;
                    else if (item_kind[link_index] == 2'd1)
                        ready[link_index] = !restart && !(link_current_valid[link_index] &&
                                            !link_dropping[link_index] && !link_down[link_index]);
                    else
                        ready[link_index] = !restart;
                L_DESC0, L_STREAM, L_DROP:
                    ready[link_index] = 1'b1;
                default:
                    ready[link_index] = 1'b0;
            endcase

    assign dec_ready = ready & {4{~rst_core}};

    integer c;
    integer bus;

    always @(posedge clk_core) begin
        for (c = 0; c < CORES; c = c + 1) begin
            core_in_valid[c] <= 1'b0;
            core_in_desc[c]  <= 1'b0;
            core_in_data[32*c +: 32] <= 32'd0;
            for (bus = 0; bus < 4; bus = bus + 1)
                if (link_core[bus] == c[4:0] && !rst_core) begin
                    if (link_state[bus] == L_DESC0) begin
                        core_in_valid[c] <= 1'b1;
                        core_in_desc[c]  <= 1'b1;
                        core_in_data[32*c +: 32] <= link_desc0[bus];
                    end else if (link_state[bus] == L_DESC1) begin
                        core_in_valid[c] <= 1'b1;
                        core_in_desc[c]  <= 1'b1;
                        core_in_data[32*c +: 32] <= link_desc1[bus];
                    end else if (link_state[bus] == L_STREAM && dec_valid[bus]) begin
                        core_in_valid[c] <= 1'b1;
                        core_in_data[32*c +: 32] <= {11'd0, item_payload[bus][20:0]};
                    end
                end
        end
    end

endmodule
