// Module dispatch to the cores.
// A four-stage pipeline shared by the four links picks a link (S0), builds
// the candidate core vector from the registered core flags and the reserve
// rule (S1), chooses the core (S2), and allocates its output blocks and
// commits (S3). Each link then drives its own dispatch bus: two descriptor
// words and the hits on consecutive cycles. This unit also drops the items
// that no event takes.

module event_dispatch #(
    parameter integer CORES  = 24,
    parameter integer BUDGET = 40
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire [3:0]           dec_valid,
    input  wire [4*34-1:0]      dec_data,
    input  wire [4*4-1:0]       dec_info,
    input  wire [4*4-1:0]       dec_blocks,
    input  wire [3:0]           link_down,
    output wire [3:0]           take,

    input  wire [3:0]           link_is_down,
    input  wire [3:0]           link_inside,
    input  wire [4*4-1:0]       link_tag,
    input  wire [3:0]           link_touched,
    input  wire                 oldest_valid,
    input  wire [3:0]           oldest_tag,

    output wire                 commit_valid,
    output wire [3:0]           commit_tag,
    output wire                 commit_overflow,

    input  wire                 free_valid,
    input  wire [4:0]           free_core,
    input  wire [15:0]          free_blocks,

    output wire [CORES-1:0]     core_in_valid,
    output wire [CORES-1:0]     core_in_desc,
    output wire [CORES*32-1:0]  core_in_data,
    input  wire [CORES-1:0]     core_slot_free,
    input  wire [CORES-1:0]     core_idle,

    output reg  [3:0]           pulse_dropped
);

    // one-hot, so that the take tests one bit
    localparam [4:0] X_IDLE = 5'b00001, X_PREP = 5'b00010, X_DESC1 = 5'b00100, X_HITS = 5'b01000,
                     X_END = 5'b10000;
    integer c2, c3, c4, c7, k0, k1, k2, k3, k4, k5, k6, k7, k8, k9, p4, q5, r6;

    // worst-case cycles of a module in units of 32 cycles
    // The table follows the core's cycle cap of 512 and must be derived again
    // whenever the cap changes, or the queue budget no longer bounds latency.
    function [6:0] units;
        input [8:0] h;
        begin
            case (h)
                9'd0, 9'd1, 9'd2: units = 7'd1;
                9'd3:  units = 7'd2;
                9'd4, 9'd5: units = 7'd3;
                9'd6:  units = 7'd4;
                9'd7:  units = 7'd5;
                9'd8:  units = 7'd6;
                9'd9:  units = 7'd7;
                9'd10: units = 7'd9;
                9'd11: units = 7'd10;
                9'd12: units = 7'd11;
                9'd13: units = 7'd13;
                9'd14: units = 7'd14;
                9'd15: units = 7'd16;
                // capped from 16 hits, (512 + 2h + 3 + 31) / 32 = 17 + (h + 1) / 16
                default: units = 7'd17 + {2'd0, h[8:4]} + {6'd0, h[3:0] == 4'hf};
            endcase
        end
    endfunction

    // Hit count that a module queued behind a running one must stay below,
    // given the units r left in the budget. units(h) <= r holds exactly when
    // h < hit_room(r), so the budget test compares the head's hit count
    // without the units lookup on its path.
    function [9:0] hit_room;
        input [6:0] r;
        begin
            case (r)
                7'd0:  hit_room = 10'd0;
                7'd1:  hit_room = 10'd3;
                7'd2:  hit_room = 10'd4;
                7'd3:  hit_room = 10'd6;
                7'd4:  hit_room = 10'd7;
                7'd5:  hit_room = 10'd8;
                7'd6:  hit_room = 10'd9;
                7'd7, 7'd8: hit_room = 10'd10;
                7'd9:  hit_room = 10'd11;
                7'd10: hit_room = 10'd12;
                7'd11, 7'd12: hit_room = 10'd13;
                7'd13: hit_room = 10'd14;
                7'd14, 7'd15: hit_room = 10'd15;
                7'd16, 7'd17: hit_room = 10'd16;
                // from 18 units, h < 16 (r - 17) + 15
                default: hit_room = (r > 7'd48) ? 10'd512 : {1'b0, r[4:0] - 5'd17, 4'hf};
            endcase
        end
    endfunction

    // set bits of a nibble
    function [2:0] ones4;
        input [3:0] v;
        begin
            ones4 = {&v, (v[0] & v[1]) ^ (v[2] & v[3]) ^ ((v[0] ^ v[1]) & (v[2] ^ v[3])), ^v};
        end
    endfunction

    // set bits of a 24-bit vector, as a tree
    function [4:0] count24;
        input [23:0] v;
        reg [1:0] t1 [0:7];
        reg [2:0] t2 [0:3];
        reg [3:0] t3 [0:1];
        integer b;
        begin
            for (b = 0; b < 8; b = b + 1)
                t1[b] = {1'b0, v[3*b]} + {1'b0, v[3*b+1]} + {1'b0, v[3*b+2]};
            for (b = 0; b < 4; b = b + 1)
                t2[b] = {1'b0, t1[2*b]} + {1'b0, t1[2*b+1]};
            for (b = 0; b < 2; b = b + 1)
                t3[b] = {1'b0, t2[2*b]} + {1'b0, t2[2*b+1]};
            count24 = {1'b0, t3[0]} + {1'b0, t3[1]};
        end
    endfunction

    // stream heads
    wire [3:0]  header, oversized, hit;
    wire [31:0] payload  [0:3];
    wire [8:0]  hits     [0:3];
    wire [3:0]  blocks   [0:3];
    wire [33:0] items    [0:3];
    wire [3:0]  ltag     [0:3];
    wire [6:0]  lunits   [0:3];
    reg  [3:0]  settled;
    reg  [6:0]  units_r  [0:3];
    reg  [3:0]  blocks_r [0:3];
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_head
            assign items[g]     = dec_data[34*g+33:34*g];
            assign header[g]    = dec_info[4*g];
            assign oversized[g] = dec_info[4*g+1];
            assign hit[g]       = dec_info[4*g+2];
            assign payload[g]   = items[g][31:0];
            assign ltag[g]      = link_tag[4*g+3:4*g];
            assign lunits[g]    = units(hits[g]);
            assign hits[g]      = payload[g][29:21];
            assign blocks[g]    = dec_blocks[4*g+3:4*g];
        end
    endgenerate

    // The block count comes from the slice, which works it out on entry, so
    // the fit compares below start at a register.
`ifndef SYNTHESIS
    integer check_link;
    always @(posedge clk) begin
        for (check_link = 0; check_link < 4; check_link = check_link + 1)
            if (!rst && dec_valid[check_link] && blocks[check_link] !=
                ((hits[check_link] == 9'd0) ? 4'd1 : hits[check_link][8:5] + {3'd0, hits[check_link][4:0] != 5'd0}))
                $fatal(1, "dispatch: block count of link %0d differs from its item", check_link);
    end
`endif

    // link and core state
    reg [4:0]  xstep [0:3];
    reg [31:0] xdesc0 [0:3];
    reg [31:0] xlist  [0:3];
    reg [8:0]  xleft [0:3];
    reg [4:0]  xcore [0:3];
    reg [3:0]  inpipe;
    reg [3:0]  bvalid;
    reg [3:0]  bdesc;
    reg [31:0] bdata [0:3];
    reg [CORES-1:0] btarget [0:3];

    reg [CORES-1:0] fit_r    [0:3];
    reg [CORES-1:0] budget_r [0:3];

    reg [CORES-1:0] busy;
    reg [9:0]  room   [0:CORES-1];
    reg [15:0] fmask  [0:CORES-1];
    reg [4:0]  nfree  [0:CORES-1];

    // pipeline registers
    reg        s1_valid;
    reg [1:0]  s1_link;
    reg [3:0]  s1_blocks;
    reg [6:0]  s1_units;
    reg [CORES-1:0] s1_fit;
    reg [CORES-1:0] s1_budget;
    reg [3:0]  s1_tag;
    reg        s1_oldest;

    reg        s2_valid;
    reg [1:0]  s2_link;
    reg [3:0]  s2_blocks;
    reg [6:0]  s2_units;
    reg [3:0]  s2_tag;
    reg [CORES-1:0] s2_vec;

    reg        s3_valid;
    reg [1:0]  s3_link;
    reg [3:0]  s3_blocks;
    reg [6:0]  s3_units;
    reg [3:0]  s3_tag;
    reg [4:0]  s3_core;
    reg [CORES-1:0] s3_hot;
    reg [15:0] s3_mask;
    reg [3:0]  s3_go;

    reg [1:0]  rr;

    // The per-core state and the pending count take a commit one cycle
    // later, from these registers, and S1 treats that core as busy meanwhile.
    reg             c_valid;
    reg [3:0]       c_tag;
    reg             c_overflow;
    reg [4:0]       c_core;
    reg [CORES-1:0] c_hot;
    reg [15:0]      c_alloc;
    reg [63:0]      c_rank;
    reg [3:0]       c_blocks;
    reg [9:0]       c_room;

    // S0: round robin over links with a module header to place. The wish is
    // a cycle old: such a head changes only by its own commit, by a state
    // change or by a loss, and S3 checks all three.
    reg [3:0] want, want_r, is_oldest_r;
    reg       pick_valid;
    reg [1:0] pick;
    reg [3:0] cand;
    reg [3:0] grant;
    reg [1:0] turns;
    always @* begin
        for (k1 = 0; k1 < 4; k1 = k1 + 1)
            want[k1] = settled[k1] && dec_valid[k1] && header[k1] && !oversized[k1] && link_inside[k1]
                      && !link_down[k1] && xstep[k1][0] && !inpipe[k1];
        cand = want_r & ~inpipe;

        // one-hot grant, the first candidate from rr on
        for (k1 = 0; k1 < 4; k1 = k1 + 1) begin
            turns     = k1[1:0] - rr;
            grant[k1] = cand[k1];
            for (k4 = 1; k4 < 4; k4 = k4 + 1)
                if (k4[1:0] <= turns)
                    grant[k1] = grant[k1] && !cand[k1[1:0] - k4[1:0]];
        end
        pick_valid = |cand;
        pick       = {grant[3] || grant[2], grant[3] || grant[1]};
    end

    // the picked link's fields, as an AND-OR of the grant
    reg [CORES-1:0] pick_fit, pick_budget;
    reg [3:0]       pick_blocks, pick_tag;
    reg [6:0]       pick_units;
    reg             pick_oldest;
    always @* begin
        pick_fit    = {CORES{1'b0}};
        pick_budget = {CORES{1'b0}};
        pick_blocks = 4'd0;
        pick_tag    = 4'd0;
        pick_units  = 7'd0;
        pick_oldest = 1'b0;
        for (k0 = 0; k0 < 4; k0 = k0 + 1)
            if (grant[k0]) begin
                pick_fit    = pick_fit | fit_r[k0];
                pick_budget = pick_budget | budget_r[k0];
                pick_blocks = pick_blocks | blocks_r[k0];
                pick_tag    = pick_tag | ltag[k0];
                pick_units  = pick_units | units_r[k0];
                pick_oldest = pick_oldest | is_oldest_r[k0];
            end
    end

    // The candidate vectors are registered a cycle ahead and the reserve
    // count two cycles ahead, from the busy flags. A core stops being a
    // reserve only through our own commits: S1 leaves out of the vectors the
    // cores in S3, C and C2, and takes from the count those counted of the
    // cores in S3, C, C2 and C3. A core becomes a reserve when it finishes or
    // blocks return, where a cycle or two of lag only delays a later-event
    // module.
    reg  [CORES-1:0] base_idle, base_queue, base_spare;
    reg  [6:0]       spare_ge;
    reg  [CORES-1:0] spare_snap;
    reg              c2_valid;
    reg  [CORES-1:0] c2_hot;
    // whether the cores in S3, C, C2 and C3 were counted, and the reserve
    // cores in the S2 vector, worked out a cycle ahead
    reg  [2:0]       need_r;
    reg  [CORES-1:0] s2_spare;
    reg  [CORES-1:0] pre_idle, pre_queue, pre_spare;
    reg  [4:0]       pre_count;
    always @* begin
        for (c3 = 0; c3 < CORES; c3 = c3 + 1) begin
            pre_idle[c3]  = core_idle[c3] && !busy[c3];
            pre_queue[c3] = core_slot_free[c3] && !core_idle[c3] && !busy[c3];
            pre_spare[c3] = pre_idle[c3] && nfree[c3] >= 5'd8;
        end
        pre_count = count24(spare_snap);
    end

    // Fit and budget of each link's head module, registered with its size.
    // They are a cycle older than the core state, so a commit in C3 is
    // missed here. That core is already busy in the base vectors.
    always @(posedge clk) begin
        for (k3 = 0; k3 < 4; k3 = k3 + 1)
            for (c4 = 0; c4 < CORES; c4 = c4 + 1) begin
                fit_r[k3][c4]    <= nfree[c4] >= {1'b0, blocks[k3]};
                budget_r[k3][c4] <= {1'b0, hits[k3]} < room[c4];
            end
    end

    // S1: candidate vector
    reg [CORES-1:0] excl, idle_ok, queue_ok, spare, nonres, vec;
    reg             adjust, res1, res2;
    always @* begin
        for (c2 = 0; c2 < CORES; c2 = c2 + 1) begin
            excl[c2]     = (s3_valid && s3_hot[c2]) || (c_valid && c_hot[c2]) || (c2_valid && c2_hot[c2]);
            idle_ok[c2]  = base_idle[c2] && !excl[c2] && s1_fit[c2];
            queue_ok[c2] = base_queue[c2] && !excl[c2] && s1_fit[c2] && s1_budget[c2];
            spare[c2]    = base_spare[c2] && !excl[c2];
        end
        nonres = idle_ok & ~spare;

        // reserve cores left: the count less those excluded now, and less one
        // if the request in S2 may still take a reserve core
        adjust = s2_valid && |(s2_spare & ~(s3_valid ? s3_hot : {CORES{1'b0}}));
        res1   = adjust ? spare_ge[need_r + 3'd1] : spare_ge[need_r];
        res2   = adjust ? spare_ge[need_r + 3'd2] : spare_ge[need_r + 3'd1];

        if (s1_oldest)
            vec = |idle_ok ? idle_ok : queue_ok;
        else if (!res1)
            vec = {CORES{1'b0}};
        else if (|nonres)
            vec = nonres;
        else if (res2 && |idle_ok)
            vec = idle_ok;
        else
            vec = queue_ok;
    end

    // S2: lowest core left after the one in S3
    wire [CORES-1:0] left = s2_vec & ~(s3_valid ? s3_hot : {CORES{1'b0}});
    wire [CORES-1:0] hot  = left & (~left + 1'b1);
    reg  [4:0]  hot_index;
    reg  [15:0] hot_mask;
    always @* begin
        hot_index = 5'd0;
        hot_mask  = 16'd0;
        for (c3 = 0; c3 < CORES; c3 = c3 + 1)
            if (hot[c3]) begin
                hot_index = hot_index | c3[4:0];
                hot_mask  = hot_mask | fmask[c3];
            end
    end

    // S3: lowest free blocks, and the commit
    // A block's rank is the free blocks below it in its own nibble plus those
    // of the whole nibbles below. Separate running counts per block were
    // shared by synthesis into one long chain through the ranks.
    reg [2:0]  nibble [0:3];
    reg [3:0]  below  [0:3];
    reg [3:0]  rank   [0:15];
    reg [15:0] alloc;
    always @* begin
        for (p4 = 0; p4 < 4; p4 = p4 + 1)
            nibble[p4] = ones4(s3_mask[4*p4 +: 4]);
        below[0] = 4'd0;
        below[1] = {1'b0, nibble[0]};
        below[2] = {1'b0, nibble[0]} + {1'b0, nibble[1]};
        below[3] = {1'b0, nibble[0]} + {1'b0, nibble[1]} + {1'b0, nibble[2]};
        for (p4 = 0; p4 < 16; p4 = p4 + 1) begin
            rank[p4]  = below[p4 / 4] + {1'b0, ones4(s3_mask[4*(p4/4) +: 4] & ~(4'hf << (p4 % 4)))};
            alloc[p4] = s3_mask[p4] && rank[p4] < s3_blocks;
        end
    end

    // the block list, built in the cycle after the commit from its blocks and
    // sent a cycle later; unused entries repeat block 0, so the OR of all
    // eight is the allocation
    reg [3:0]  arank [0:15];
    reg [31:0] list;
    reg [3:0]  entry [0:7];
    reg [7:0]  found;
    always @* begin
        // the blocks taken are the first free ones, so their ranks are those
        // counted at the commit
        for (q5 = 0; q5 < 16; q5 = q5 + 1)
            arank[q5] = c_rank[4*q5 +: 4];
        for (r6 = 0; r6 < 8; r6 = r6 + 1) begin
            entry[r6] = 4'd0;
            found[r6] = 1'b0;
            for (q5 = 0; q5 < 16; q5 = q5 + 1)
                if (c_alloc[q5] && arank[q5] == r6[3:0]) begin
                    entry[r6] = entry[r6] | q5[3:0];
                    found[r6] = 1'b1;
                end
        end
        for (r6 = 0; r6 < 8; r6 = r6 + 1)
            list[4*r6 +: 4] = found[r6] ? entry[r6] : entry[0];
    end

    wire [33:0] s3_item  = items[s3_link];
    // Bits of the header that the descriptor does not carry are folded into
    // a wire named unused_, which Verilator's UNUSED check leaves alone.
    wire        unused_item = &{1'b0, s3_item[33:32], s3_item[20:12]};
    wire        unused_info = &{1'b0, dec_info[15], dec_info[11], dec_info[7], dec_info[3]};
    // the link state was checked in S2; a change the engine applied since
    // then cancels the commit, and the head item must still be there
    reg [3:0] commit_k;
    always @* begin
        for (k9 = 0; k9 < 4; k9 = k9 + 1)
            commit_k[k9] = s3_go[k9] && !link_touched[k9] && !link_down[k9] && dec_valid[k9] && header[k9];
    end
    wire        commit   = |commit_k;
    wire [31:0] desc0    = {s3_tag, s3_link, s3_item[31], s3_item[30], s3_item[11:0], 3'd0, s3_item[29:21]};

    assign commit_valid    = c_valid;
    assign commit_tag      = c_tag;
    assign commit_overflow = c_overflow;

    // stream handshakes: commit, hits, drops
    reg [3:0] take_r;
    reg [3:0] unwanted;
    reg [3:0] drop;
    always @* begin
        for (k5 = 0; k5 < 4; k5 = k5 + 1) begin
            // a module header is never taken while link_down is high, because
            // the decoder may withdraw it on the down edge
            unwanted[k5] = dec_valid[k5] && xstep[k5][0]
                           && (header[k5] ? !link_down[k5] && (link_is_down[k5] || !link_inside[k5] || oversized[k5])
                                          : link_is_down[k5] || hit[k5]);
            drop[k5]   = unwanted[k5] && !commit_k[k5];
            take_r[k5] = unwanted[k5] || xstep[k5][3] || commit_k[k5];
        end
    end
    assign take = take_r;

    // pipeline
    always @(posedge clk) begin
        if (rst) begin
            settled    <= 4'd0;
            want_r     <= 4'd0;
            is_oldest_r <= 4'd0;
            for (k2 = 0; k2 < 4; k2 = k2 + 1) begin
                units_r[k2]  <= 7'd0;
                blocks_r[k2] <= 4'd0;
            end
            base_idle  <= {CORES{1'b0}};
            base_queue <= {CORES{1'b0}};
            base_spare <= {CORES{1'b0}};
            spare_ge   <= 7'd0;
            spare_snap <= {CORES{1'b0}};
            c2_valid   <= 1'b0;
            c2_hot     <= {CORES{1'b0}};
            need_r     <= 3'd0;
            s2_spare   <= {CORES{1'b0}};
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s3_go    <= 4'd0;
            inpipe   <= 4'd0;
            rr       <= 2'd0;
        end else begin
            // a head item offered for a cycle and not taken is still there,
            // so its registered size belongs to it
            want_r <= want;
            // a link changes event only by taking a header, a cycle before
            // its next module header can be wished for
            for (k2 = 0; k2 < 4; k2 = k2 + 1)
                is_oldest_r[k2] <= oldest_valid && ltag[k2] == oldest_tag;
            for (k2 = 0; k2 < 4; k2 = k2 + 1) begin
                settled[k2]  <= dec_valid[k2] && !take_r[k2];
                units_r[k2]  <= lunits[k2];
                blocks_r[k2] <= blocks[k2];
            end

            base_idle  <= pre_idle;
            base_queue <= pre_queue;
            base_spare <= pre_spare;
            // spare_ge[i]: more than i reserve cores
            spare_snap <= pre_spare;
            spare_ge   <= {pre_count > 5'd6, pre_count > 5'd5, pre_count > 5'd4, pre_count > 5'd3,
                           pre_count > 5'd2, pre_count > 5'd1, pre_count > 5'd0};
            // spare_ge[i]: more than i reserve cores; index 7 never needed
            c2_valid   <= c_valid;
            c2_hot     <= c_hot;
            // counted cores that will be in S3, C, C2 and C3 next cycle
            need_r     <= {2'd0, s2_valid && |left && |(hot & spare_snap)}
                          + {2'd0, s3_valid && |(s3_hot & spare_snap)}
                          + {2'd0, c_valid && |(c_hot & spare_snap)}
                          + {2'd0, c2_valid && |(c2_hot & spare_snap)};
            s2_spare   <= vec & pre_spare;

            // The S1 fields are loaded on every cycle and read only with
            // s1_valid, which keeps pick_valid off their enables.
            s1_valid  <= pick_valid;
            s1_link   <= pick;
            s1_blocks <= pick_blocks;
            s1_units  <= pick_units;
            s1_fit    <= pick_fit;
            s1_budget <= pick_budget;
            s1_tag    <= pick_tag;
            s1_oldest <= pick_oldest;
            if (pick_valid)
                rr <= pick + 2'd1;

            s2_valid  <= s1_valid;
            s2_link   <= s1_link;
            s2_blocks <= s1_blocks;
            s2_units  <= s1_units;
            s2_tag    <= s1_tag;
            s2_vec    <= s1_valid ? vec : {CORES{1'b0}};

            s3_valid  <= s2_valid && |left;
            s3_link   <= s2_link;
            s3_blocks <= s2_blocks;
            s3_units  <= s2_units;
            s3_tag    <= s2_tag;
            s3_core   <= hot_index;
            s3_hot    <= hot;
            s3_mask   <= hot_mask;
            for (k6 = 0; k6 < 4; k6 = k6 + 1)
                s3_go[k6] <= s2_valid && |left && s2_link == k6[1:0] && link_inside[k6] && ltag[k6] == s2_tag;

            // a request leaves at S3, or at S2 when no core is left
            for (k6 = 0; k6 < 4; k6 = k6 + 1)
                if (grant[k6])
                    inpipe[k6] <= 1'b1;
                else if ((s3_valid && s3_link == k6[1:0]) || (s2_valid && s2_link == k6[1:0] && !(|left)))
                    inpipe[k6] <= 1'b0;
        end
    end

    // cores: blocks, busy, units of the running module; returned blocks pass
    // a register beside the dispatch, are counted, and are applied a cycle
    // later
    // The return register is there because the merger is placed far from
    // the dispatch, and the count behind the long hop was one of the longest
    // core-clock paths. A block comes back one cycle later, which only delays
    // its reuse.
    reg       r_valid;
    reg [4:0] r_core;
    reg [15:0] r_blocks;
    reg       f_valid;
    reg [4:0] f_core;
    reg [15:0] f_blocks;
    reg [4:0] f_count;

    always @(posedge clk) begin
        if (rst) begin
            busy     <= {CORES{1'b0}};
            c_valid  <= 1'b0;
            r_valid  <= 1'b0;
            r_core   <= 5'd0;
            r_blocks <= 16'd0;
            f_valid  <= 1'b0;
            f_core   <= 5'd0;
            f_blocks <= 16'd0;
            f_count  <= 5'd0;
            for (c7 = 0; c7 < CORES; c7 = c7 + 1) begin
                fmask[c7] <= 16'hffff;
                nfree[c7] <= 5'd16;
                room[c7]  <= 10'd0;
            end
        end else begin
            c_valid  <= commit;
            r_valid  <= free_valid;
            r_core   <= free_core;
            r_blocks <= free_blocks;
            f_valid  <= r_valid;
            f_core   <= r_core;
            f_blocks <= r_blocks;
            f_count  <= count24({8'd0, r_blocks});
            // Loaded every cycle and read only with c_valid, to keep these
            // registers off the fanout of the commit decision.
            c_tag      <= s3_tag;
            c_overflow <= s3_item[31];
            c_core     <= s3_core;
            c_hot      <= s3_hot;
            c_alloc    <= alloc;
            for (c7 = 0; c7 < 16; c7 = c7 + 1)
                c_rank[4*c7 +: 4] <= rank[c7];
            c_blocks   <= s3_blocks;
            c_room     <= hit_room(BUDGET[6:0] - s3_units);
            for (c7 = 0; c7 < CORES; c7 = c7 + 1) begin
                nfree[c7] <= nfree[c7]
                             - ((c_valid && c_core == c7[4:0]) ? {1'b0, c_blocks} : 5'd0)
                             + ((f_valid && f_core == c7[4:0]) ? f_count : 5'd0);
                fmask[c7] <= (fmask[c7] & ~((c_valid && c_core == c7[4:0]) ? c_alloc : 16'd0))
                             | ((f_valid && f_core == c7[4:0]) ? f_blocks : 16'd0);
                if (c_valid && c_core == c7[4:0]) begin
                    busy[c7] <= 1'b1;
                    room[c7] <= c_room;
                end
            end
            for (k7 = 0; k7 < 4; k7 = k7 + 1)
                if (xstep[k7][4])
                    busy[xcore[k7]] <= 1'b0;
        end
    end

    // transfers and dispatch buses
    always @(posedge clk) begin
        pulse_dropped <= drop;
        if (rst) begin
            bvalid <= 4'd0;
            bdesc  <= 4'd0;
            for (k8 = 0; k8 < 4; k8 = k8 + 1) begin
                xstep[k8]  <= X_IDLE;
                xleft[k8]  <= 9'd0;
                xdesc0[k8] <= 32'd0;
                xlist[k8]  <= 32'd0;
                xcore[k8]  <= 5'd0;
                bdata[k8]   <= 32'd0;
                btarget[k8] <= {CORES{1'b0}};
            end
        end else begin
            for (k8 = 0; k8 < 4; k8 = k8 + 1) begin
                case (xstep[k8])
                    X_IDLE: begin
                        // the module's fields are loaded while idle, and only the step waits on the commit
                        bvalid[k8] <= 1'b0;
                        xleft[k8]  <= s3_item[29:21];
                        xcore[k8]  <= s3_core;
                        xdesc0[k8] <= desc0;
                        if (commit_k[k8])
                            xstep[k8] <= X_PREP;
                    end
                    X_PREP: begin
                        xlist[k8]   <= list;
                        bvalid[k8]  <= 1'b1;
                        bdesc[k8]   <= 1'b1;
                        bdata[k8]   <= xdesc0[k8];
                        btarget[k8] <= c_hot;
                        xstep[k8]   <= X_DESC1;
                    end
                    X_DESC1: begin
                        bvalid[k8] <= 1'b1;
                        bdesc[k8]  <= 1'b1;
                        bdata[k8]  <= xlist[k8];
                        xstep[k8]  <= (xleft[k8] == 9'd0) ? X_END : X_HITS;
                    end
                    X_HITS: begin
                        // the decoder owes a hit every cycle; a gap would reach the core
                        bvalid[k8] <= dec_valid[k8];
                        bdesc[k8]  <= 1'b0;
                        bdata[k8]  <= {11'd0, payload[k8][20:0]};
                        if (dec_valid[k8]) begin
                            xleft[k8] <= xleft[k8] - 9'd1;
                            if (xleft[k8] == 9'd1)
                                xstep[k8] <= X_END;
                        end
                    end
                    default: begin
                        bvalid[k8]  <= 1'b0;
                        btarget[k8] <= {CORES{1'b0}};
                        xstep[k8]   <= X_IDLE;
                    end
                endcase
            end
        end
    end

    // core ports
    generate
        for (g = 0; g < CORES; g = g + 1) begin : g_port
            assign core_in_valid[g] = |{bvalid[3] && btarget[3][g], bvalid[2] && btarget[2][g],
                                        bvalid[1] && btarget[1][g], bvalid[0] && btarget[0][g]};
            assign core_in_desc[g]  = |{bdesc[3] && btarget[3][g], bdesc[2] && btarget[2][g],
                                        bdesc[1] && btarget[1][g], bdesc[0] && btarget[0][g]};
            assign core_in_data[32*g+31:32*g] = (bdata[3] & {32{btarget[3][g]}}) | (bdata[2] & {32{btarget[2][g]}})
                                              | (bdata[1] & {32{btarget[1][g]}}) | (bdata[0] & {32{btarget[0][g]}});
        end
    endgenerate

endmodule
