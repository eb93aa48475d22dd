// Counter bank: many 32-bit counters of one clock held in RAM
// Each counter has a free-running LFSR prescaler in fabric, and one counter a
// cycle is sampled round-robin and folded into its RAM word, which keeps the
// value and the prescaler position seen at the last sample. A read steals the
// sample slot of one cycle, and the answer is the value at the start of that
// cycle. A group clear reloads its prescalers at once, and each RAM word of
// the group counts as zero until the round-robin has sampled it again.
module control_counter_bank #(
    // An LFSR of PRESCALE_BITS = K counts up to 2^K - 2 increments between two
    // samples of its counter. Steals are at least eight cycles apart, so two
    // samples of one counter are at most G cycles apart, G the largest value
    // with G <= COUNTERS + ceil((G - 1) / 8), and 2^K - 2 must be at least G.
    parameter COUNTERS      = 12,
    parameter INDEX_BITS    = 4,
    parameter PRESCALE_BITS = 4,
    parameter GROUPS        = 1,
    // first index of each group, group g in bits 8g+7..8g, in rising order
    parameter [8*GROUPS-1:0] GROUP_FIRST = 0,
    parameter [COUNTERS-1:0] SATURATE = 0,
    parameter REQUESTERS    = 1,
    // group of the counters that each requester reads, requester r in bits
    // 8r+7..8r
    parameter [8*REQUESTERS-1:0] REQUESTER_GROUP = 0,
    // words in block RAM (1) or in distributed RAM (0); a block RAM output
    // arrives 4.3 ns into the cycle on grade 8 and 5.1 ns on grade 7, which
    // leaves too little of a 133 MHz cycle
    parameter BLOCK_RAM = 1
) (
    input  wire                             clk,
    input  wire                             rst,

    input  wire [GROUPS-1:0]                group_reset,
    input  wire [GROUPS-1:0]                group_clear,
    input  wire [COUNTERS-1:0]              step,

    input  wire [REQUESTERS-1:0]            request,
    input  wire [REQUESTERS*INDEX_BITS-1:0] request_index,
    output wire [REQUESTERS-1:0]            grant,
    output reg  [REQUESTERS-1:0]            answer,
    output reg  [31:0]                      result
);

    localparam K      = PRESCALE_BITS;
    localparam N      = COUNTERS;
    localparam HIGH   = (N + 7) / 8;
    localparam WORD   = 33 + K;
    localparam TAP_A  = K - 1;
    localparam TAP_B  = (K == 5) ? 2 : K - 2;

    localparam [INDEX_BITS-1:0] LAST = N - 1;

    // offsets of the steal window below zero, in INDEX_BITS+1 bits
    localparam [INDEX_BITS:0] OFFSET_MINUS_4 = (1 << (INDEX_BITS + 1)) - 4;
    localparam [INDEX_BITS:0] OFFSET_MINUS_3 = (1 << (INDEX_BITS + 1)) - 3;
    localparam [INDEX_BITS:0] OFFSET_MINUS_2 = (1 << (INDEX_BITS + 1)) - 2;
    localparam [INDEX_BITS:0] OFFSET_MINUS_1 = (1 << (INDEX_BITS + 1)) - 1;
    localparam [INDEX_BITS:0] OFFSET_MINUS_N = (1 << (INDEX_BITS + 1)) - N;

    function integer group_of(input integer index);
        integer g;
        begin
            group_of = 0;
            for (g = 1; g < GROUPS; g = g + 1)
                if (index >= GROUP_FIRST[8*g +: 8])
                    group_of = g;
        end
    endfunction

    // ------------------------------------------------------------------
    // group clears
    // A group's reset and the first cycle after it count as a clear, so the
    // prescalers, which have no reset of their own, are loaded before any
    // sample of theirs can be used. The step kept by a clear in that first
    // cycle is valid, the ones captured during the reset are not.

    wire [GROUPS-1:0] fresh;
    wire [GROUPS-1:0] kept_valid;
    wire [GROUPS-1:0] clear = group_clear | fresh;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            reg first;
            reg valid;

            always @(posedge clk or posedge group_reset[g]) begin
                if (group_reset[g]) begin
                    first <= 1'b1;
                    valid <= 1'b0;
                end else begin
                    first <= 1'b0;
                    if (clear[g])
                        valid <= 1'b1;
                end
            end

            assign fresh[g]      = first;
            assign kept_valid[g] = valid;
        end
    endgenerate

    // ------------------------------------------------------------------
    // sample plan
    // The plan registers say which counter is sampled in this cycle, with the
    // index already decoded into low and high select lines for the mux.
    // "next" is the round-robin index that the next plain cycle will take.

    reg                         plan_steal;
    reg  [INDEX_BITS-1:0]       plan_index;
    reg  [REQUESTERS-1:0]       plan_requester;
    reg  [7:0]                  plan_low;
    reg  [HIGH-1:0]             plan_high;
    reg  [INDEX_BITS-1:0]       next;
    reg  [GROUPS-1:0]           plan_group;
    reg  [GROUPS-1:0]           next_group;
    reg  [2:0]                  cooldown;

    reg                         candidate_valid;
    reg  [REQUESTERS-1:0]       candidate;
    reg  [INDEX_BITS-1:0]       candidate_index;
    reg  [GROUPS-1:0]           candidate_group;

    // lowest-numbered request first, registered
    function [REQUESTERS+INDEX_BITS:0] first_request(input [REQUESTERS-1:0] requests,
                                                      input [REQUESTERS*INDEX_BITS-1:0] indices);
        integer r;
        begin
            first_request = {(REQUESTERS+INDEX_BITS+1){1'b0}};
            for (r = REQUESTERS - 1; r >= 0; r = r - 1)
                if (requests[r])
                    first_request = {1'b1, {{(REQUESTERS-1){1'b0}}, 1'b1} << r,
                                     indices[INDEX_BITS*r +: INDEX_BITS]};
        end
    endfunction

    wire [REQUESTERS+INDEX_BITS:0] pick = first_request(request, request_index);

    function [GROUPS-1:0] group_of_requester(input [REQUESTERS-1:0] requesters);
        integer r;
        begin
            group_of_requester = {GROUPS{1'b0}};
            for (r = 0; r < REQUESTERS; r = r + 1)
                if (requesters[r])
                    group_of_requester = group_of_requester |
                                         ({{(GROUPS-1){1'b0}}, 1'b1} << REQUESTER_GROUP[8*r +: 8]);
        end
    endfunction

    // A steal must keep four cycles from every other sample of its counter,
    // because a sample's RAM write lands five edges after it. The four plain
    // samples before a steal and the four after it are next-4 to next+3, so
    // the candidate waits while its distance from next is in that window.
    // The window is judged a cycle ahead, from the request that becomes the
    // candidate and from this cycle's next, and registered, to keep the
    // subtractor out of the steal path. Next can move on by one meanwhile,
    // so the window reaches one place further up, to next+4.
    // Each requester's window is worked out from its own index beside the
    // priority choice, which then only selects one of them, so the request
    // from a far end does not reach the subtractor.
    function window(input [INDEX_BITS-1:0] index, input [INDEX_BITS-1:0] from);
        reg [INDEX_BITS:0] offset;
        begin
            offset = {1'b0, index} - {1'b0, from};
            window = (offset == OFFSET_MINUS_4) || (offset == OFFSET_MINUS_3) || (offset == OFFSET_MINUS_2) ||
                     (offset == OFFSET_MINUS_1) || (offset == 0) || (offset == 1) || (offset == 2) ||
                     (offset == 3) || (offset == 4) ||
                     (offset == N - 4) || (offset == N - 3) || (offset == N - 2) || (offset == N - 1) ||
                     (offset == OFFSET_MINUS_N) || (offset == OFFSET_MINUS_N + 1) ||
                     (offset == OFFSET_MINUS_N + 2) || (offset == OFFSET_MINUS_N + 3) ||
                     (offset == OFFSET_MINUS_N + 4);
        end
    endfunction

    wire [REQUESTERS-1:0] near_each;

    genvar requester;
    generate
        for (requester = 0; requester < REQUESTERS; requester = requester + 1) begin : windows
            assign near_each[requester] = window(request_index[INDEX_BITS*requester +: INDEX_BITS], next);
        end
    endgenerate

    // A single requester's window is taken as it is, so the request, which
    // only says whether there is a candidate, stays out of this path.
    wire near_ahead = (REQUESTERS == 1) ? near_each[0] : |(pick[INDEX_BITS +: REQUESTERS] & near_each);
    reg near;

    wire steal = candidate_valid & (|(candidate & request)) & (cooldown == 3'd0) & ~near;

    wire [INDEX_BITS-1:0] sample_next  = steal ? candidate_index : next;
    wire [INDEX_BITS-1:0] next_advance = (next == LAST) ? {INDEX_BITS{1'b0}} : next + 1'b1;

    function [GROUPS-1:0] group_after(input [INDEX_BITS-1:0] index, input [GROUPS-1:0] current);
        integer q;
        begin
            group_after = current;
            if (index == {INDEX_BITS{1'b0}})
                group_after = {{(GROUPS-1){1'b0}}, 1'b1};
            for (q = 1; q < GROUPS; q = q + 1)
                if ({{(8-INDEX_BITS){1'b0}}, index} == GROUP_FIRST[8*q +: 8])
                    group_after = {{(GROUPS-1){1'b0}}, 1'b1} << q;
        end
    endfunction

    wire [GROUPS-1:0] next_group_advance = group_after(next_advance, next_group);

    integer line;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            plan_steal      <= 1'b0;
            plan_index      <= {INDEX_BITS{1'b0}};
            plan_requester  <= {REQUESTERS{1'b0}};
            plan_low        <= 8'd1;
            plan_high       <= {{(HIGH-1){1'b0}}, 1'b1};
            next            <= {{(INDEX_BITS-1){1'b0}}, 1'b1};
            plan_group      <= {{(GROUPS-1){1'b0}}, 1'b1};
            next_group      <= {{(GROUPS-1){1'b0}}, 1'b1};
            candidate_group <= {GROUPS{1'b0}};
            cooldown        <= 3'd0;
            near            <= 1'b1;
            candidate_valid <= 1'b0;
            candidate       <= {REQUESTERS{1'b0}};
            candidate_index <= {INDEX_BITS{1'b0}};
        end else begin
            candidate_valid <= pick[REQUESTERS+INDEX_BITS];
            near            <= near_ahead;
            candidate       <= pick[INDEX_BITS +: REQUESTERS];
            candidate_index <= pick[INDEX_BITS-1:0];
            candidate_group <= group_of_requester(pick[INDEX_BITS +: REQUESTERS]);

            plan_steal     <= steal;
            plan_index     <= sample_next;
            plan_requester <= steal ? candidate : {REQUESTERS{1'b0}};
            plan_group     <= steal ? candidate_group : next_group;
            for (line = 0; line < 8; line = line + 1)
                plan_low[line] <= (sample_next[2:0] == line[2:0]);
            for (line = 0; line < HIGH; line = line + 1)
                plan_high[line] <= ((sample_next >> 3) == line[INDEX_BITS-1:0]);
            if (!steal) begin
                next       <= next_advance;
                next_group <= next_group_advance;
            end
            cooldown <= steal ? 3'd7 : (cooldown != 3'd0) ? cooldown - 3'd1 : 3'd0;
        end
    end

    assign grant = plan_requester;

    // ------------------------------------------------------------------
    // prescalers
    // Each is a K-bit LFSR with XNOR feedback stepped by its own increment,
    // so it costs one LUT, and a clear loads the all-zero state. The bit
    // "kept" holds the increment of the clear cycle, which the load drops.

    // The sample mux is an AND-OR chain through each group of eight behind
    // its low select line, and then through the groups behind the high lines.
    genvar i;
    generate
        for (i = 0; i < N; i = i + 1) begin : prescaler
            localparam G = group_of(i);

            reg  [K-1:0] lfsr;
            reg          kept;
            wire [K:0]   term = {kept, lfsr} & {(K+1){plan_low[i % 8]}};
            wire [K:0]   low_link;
            // only the last counter of each group of eight carries the chain
            /* verilator lint_off UNUSEDSIGNAL */
            wire [K:0]   high_link;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                if (clear[G])
                    lfsr <= {K{1'b0}};
                else if (step[i])
                    lfsr <= {lfsr[K-2:0], ~(lfsr[TAP_A] ^ lfsr[TAP_B])};
                if (clear[G])
                    kept <= step[i];
            end

            if (i % 8 == 0) begin : head
                assign low_link = term;
            end else begin : tail
                assign low_link = prescaler[i-1].low_link | term;
            end

            if (i % 8 != 7 && i != N - 1) begin : middle
                assign high_link = {(K+1){1'b0}};
            end else if (i < 8) begin : first
                assign high_link = low_link & {(K+1){plan_high[i / 8]}};
            end else begin : later
                assign high_link = prescaler[(i / 8) * 8 - 1].high_link |
                                   (low_link & {(K+1){plan_high[i / 8]}});
            end
        end
    endgenerate

    wire [K:0] sample = prescaler[N-1].high_link;

    // ------------------------------------------------------------------
    // sweep after a clear
    // After a clear of group g the round-robin owes it one pass, from the
    // counter that it samples next up to "last", the one before. While the
    // pass runs, the counters from next to last have not been sampled since
    // the clear, and their RAM words are read as zero.
    wire [INDEX_BITS-1:0]        previous = (next == {INDEX_BITS{1'b0}}) ? LAST : next - 1'b1;
    wire [INDEX_BITS*GROUPS-1:0] sweep_last;
    wire [GROUPS-1:0]            sweeping;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : sweep
            reg [INDEX_BITS-1:0] last;
            reg                  running;

            always @(posedge clk or posedge group_reset[g]) begin
                if (group_reset[g]) begin
                    last    <= {INDEX_BITS{1'b0}};
                    running <= 1'b1;
                end else if (clear[g]) begin
                    last    <= previous;
                    running <= 1'b1;
                end else if (!plan_steal && plan_index == last) begin
                    running <= 1'b0;
                end
            end

            assign sweep_last[INDEX_BITS*g +: INDEX_BITS] = last;
            assign sweeping[g] = running;
        end
    endgenerate

    reg [INDEX_BITS-1:0] plan_last;
    reg                  plan_sweeping;
    reg                  plan_fresh;
    reg                  plan_kept_valid;
    integer              group_index;

    always @(*) begin
        plan_last       = {INDEX_BITS{1'b0}};
        plan_sweeping   = 1'b0;
        plan_fresh      = 1'b0;
        plan_kept_valid = 1'b0;
        for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin
            plan_last       = plan_last | (sweep_last[INDEX_BITS*group_index +: INDEX_BITS] &
                                           {INDEX_BITS{plan_group[group_index]}});
            plan_sweeping   = plan_sweeping | (sweeping[group_index] & plan_group[group_index]);
            plan_fresh      = plan_fresh | (fresh[group_index] & plan_group[group_index]);
            plan_kept_valid = plan_kept_valid | (kept_valid[group_index] & plan_group[group_index]);
        end
    end

    // a stolen counter is still owed if it lies from next to last, cyclically
    wire owed_from_next = (plan_index >= next);
    wire owed_to_last   = (plan_index <= plan_last);
    wire owed_wraps     = (next > plan_last);

    // ------------------------------------------------------------------
    // pipeline
    // 1: sample and RAM read, 2: position and word, 3: both registered, 4:
    // distance, 5: sum and write. A word written at the end of stage 5 is read
    // by a sample five or more cycles later, which the steal rule above keeps.

    reg                  valid1, valid2, valid3, valid4;
    reg [REQUESTERS-1:0] answer1, answer2, answer3, answer4;
    reg [INDEX_BITS-1:0] index1, index2, index3, index4;
    reg [K-1:0]          lfsr1;
    reg                  kept1, kind1;
    reg                  fresh1, sweeping1, steal1;
    reg                  from_next1, to_last1, wraps1;
    reg [WORD-1:0]       word1;
    reg [WORD-1:0]       word2;
    reg [WORD-1:0]       word3;
    reg [K-1:0]          position3, position4;
    reg                  carry2, carry3, kind2, kind3, kind4;
    reg [K:0]            delta4;
    reg [31:0]           value4;
    reg                  saturated4;

    wire [32:0] sum          = {1'b0, value4} + {{(32-K){1'b0}}, delta4};
    wire        saturate_now = saturated4 | (kind4 & sum[32]);

    generate
        if (BLOCK_RAM) begin : block_words
            (* no_rw_check, ram_style = "block" *) reg [WORD-1:0] words [0:N-1];

            always @(posedge clk) begin
                if (valid4)
                    words[index4] <= {saturate_now, position4, sum[31:0]};
                word1 <= words[plan_index];
            end
        end else begin : logic_words
            (* no_rw_check, ram_style = "distributed" *) reg [WORD-1:0] words [0:N-1];

            always @(posedge clk) begin
                if (valid4)
                    words[index4] <= {saturate_now, position4, sum[31:0]};
                word1 <= words[plan_index];
            end
        end
    endgenerate

    // position of each LFSR state, counted from the all-zero state
    // The 128-entry table of the largest bank goes to a block RAM, whose late
    // output is why stage 3 only registers.
    function [K-1:0] table_entry(input [K-1:0] state);
        integer     n;
        reg [K-1:0] walk;
        begin
            table_entry = {K{1'b0}};
            walk = {K{1'b0}};
            for (n = 0; n < (1 << K) - 1; n = n + 1) begin
                if (walk == state)
                    table_entry = n[K-1:0];
                walk = {walk[K-2:0], ~(walk[TAP_A] ^ walk[TAP_B])};
            end
        end
    endfunction

    wire [K-1:0] position_read;

    generate
        if (K >= 7) begin : block_table
            (* ram_style = "block" *) reg [K-1:0] positions [0:(1<<K)-1];
            reg [K-1:0] position_word;
            integer     n;

            initial
                for (n = 0; n < (1 << K); n = n + 1)
                    positions[n] = table_entry(n[K-1:0]);

            always @(posedge clk)
                position_word <= positions[lfsr1];

            assign position_read = position_word;
        end else begin : logic_table
            reg [K-1:0] positions [0:(1<<K)-1];
            reg [K-1:0] position_word;
            integer     n;

            initial
                for (n = 0; n < (1 << K); n = n + 1)
                    positions[n] = table_entry(n[K-1:0]);

            always @(posedge clk)
                position_word <= positions[lfsr1];

            assign position_read = position_word;
        end
    endgenerate

    // positions count modulo 2^K - 1, so a borrow takes one more off
    wire [K:0] difference = {1'b0, position3} - {1'b0, word3[32 +: K]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid1  <= 1'b0;
            valid2  <= 1'b0;
            valid3  <= 1'b0;
            valid4  <= 1'b0;
            answer1 <= {REQUESTERS{1'b0}};
            answer2 <= {REQUESTERS{1'b0}};
            answer3 <= {REQUESTERS{1'b0}};
            answer4 <= {REQUESTERS{1'b0}};
            answer  <= {REQUESTERS{1'b0}};
        end else begin
            valid1  <= 1'b1;
            valid2  <= valid1;
            valid3  <= valid2;
            valid4  <= valid3;
            answer1 <= plan_requester;
            answer2 <= answer1;
            answer3 <= answer2;
            answer4 <= answer3;
            answer  <= answer4;
        end
    end

    // the words of counters still to be swept read as zero
    // The sweep compares are registered on their own and combined in stage
    // 2, because the compares and the combination did not fit one eth cycle.
    // A group in reset, or in its first cycle after, has no sweep bounds yet
    // and owes everything.
    wire owed1    = wraps1 ? (from_next1 | to_last1) : (from_next1 & to_last1);
    wire cleared1 = fresh1 | (sweeping1 & (~steal1 | owed1));

    always @(posedge clk) begin
        index1     <= plan_index;
        lfsr1      <= sample[K-1:0];
        kept1      <= sample[K] & plan_kept_valid;
        fresh1     <= plan_fresh;
        sweeping1  <= plan_sweeping;
        steal1     <= plan_steal;
        from_next1 <= owed_from_next;
        to_last1   <= owed_to_last;
        wraps1     <= owed_wraps;
        kind1      <= SATURATE[plan_index];

        index2 <= index1;
        kind2  <= kind1;
        carry2 <= kept1 & cleared1;
        if (cleared1)
            word2 <= {WORD{1'b0}};
        else
            word2 <= word1;

        index3    <= index2;
        kind3     <= kind2;
        carry3    <= carry2;
        word3     <= word2;
        position3 <= position_read;

        index4     <= index3;
        kind4      <= kind3;
        position4  <= position3;
        delta4     <= {1'b0, difference[K-1:0]} - {{K{1'b0}}, difference[K]} + {{K{1'b0}}, carry3};
        value4     <= word3[31:0];
        saturated4 <= word3[WORD-1];

        if (saturate_now)
            result <= 32'hFFFFFFFF;
        else
            result <= sum[31:0];
    end

endmodule
