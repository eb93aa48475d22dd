// Testbench for link_rx: sender at a frequency offset, lock, loss and resets
`timescale 1ns / 1ps

module link_rx_tb;

    localparam [31:0] SYNC = 32'hF1AC3B5D;
    localparam MAX_WORDS = 65536;

    // check modes of the word checker
    localparam CHECK_IN_ORDER = 0;
    localparam CHECK_RESYNC   = 1;
    localparam CHECK_GARBAGE  = 2;

    // ------------------------------------------------------------------
    // settings

    real    ppm;
    integer start_offset;
    integer seed;
    real    bit_time;
    reg     verbose;

    initial begin
        if (!$value$plusargs("ppm=%f", ppm))
            ppm = 300.0;
        if (!$value$plusargs("offset=%d", start_offset))
            start_offset = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        bit_time = 2.5 / (1.0 + ppm * 1.0e-6);
        verbose = $test$plusargs("verbose");
    end

    // ------------------------------------------------------------------
    // core clock, power-on and core reset

    // The resets rise just after time 0, so that every simulator sees an edge.
    reg clk_core = 1'b0;
    reg por = 1'b0;
    reg core_reset_request = 1'b0;
    reg rst_rx_req = 1'b0;
    wire rst_core;

    always #6.25 clk_core = ~clk_core;

    reset_sync core_reset (.clk(clk_core), .arst(por | core_reset_request), .rst(rst_core));

    // ------------------------------------------------------------------
    // sender: four lanes DDR, clock edge in the middle of each bit

    reg        rx_clk = 1'b0;
    reg  [3:0] rx_data = 4'd0;

    reg  [31:0] sent [0:MAX_WORDS-1];
    integer     sent_count = 0;
    reg         traffic = 1'b0;
    integer     sync_every = 127;
    integer     fixed_spacing = 0;
    real        marked_sync_time = -1.0;
    integer     since_sync = 0;
    integer     next_sync = 1;
    reg         clock_running = 1'b1;
    reg         slip_request = 1'b0;
    integer     jump_request = 0;
    real        last_sync_time = 0.0;
    real        last_edge_time = 0.0;
    integer     syncs_sent = 0;
    integer     slots_sent = 0;

    reg  [31:0] current;
    integer     position;
    reg  [31:0] random_bits;

    task next_word;
        begin
            slots_sent = slots_sent + 1;
            if (!traffic || since_sync + 1 >= next_sync) begin
                current = SYNC;
                since_sync = 0;
                next_sync = fixed_spacing > 0 ? fixed_spacing : 1 + ($urandom % sync_every);
                syncs_sent = syncs_sent + 1;
                if (marked_sync_time == 0.0)
                    marked_sync_time = $realtime;
            end else begin
                random_bits = $urandom;
                current = {1'b0, random_bits[30:28], sent_count[15:0], random_bits[11:0]};
                sent[sent_count] = current;
                sent_count = sent_count + 1;
                since_sync = since_sync + 1;
            end
        end
    endtask

    initial begin : sender
        integer skip;
        integer step;
        reg     word_damaged;
        word_damaged = 1'b0;
        current = SYNC;
        position = start_offset % 8;
        #3.7;
        forever begin
            if (clock_running) begin
                rx_data = current[31 - 4 * position -: 4];
                #(bit_time / 2.0);
                rx_clk = ~rx_clk;
                last_edge_time = $realtime;
                #(bit_time / 2.0);
                skip = 1;
                if (slip_request) begin
                    skip = 2;
                    slip_request = 1'b0;
                end
                skip = skip + jump_request;
                jump_request = 0;
                // every step after the first passes a nibble that is never
                // sent, and a sync word that loses one is no aligned sync
                for (step = 1; step <= skip; step = step + 1) begin
                    if (step > 1)
                        word_damaged = 1'b1;
                    if (position == 7) begin
                        if (current == SYNC && !word_damaged)
                            last_sync_time = $realtime;
                        position = 0;
                        word_damaged = 1'b0;
                        next_word;
                    end else begin
                        position = position + 1;
                    end
                end
            end else begin
                #(bit_time);
            end
        end
    end

    // ------------------------------------------------------------------
    // unit under test

    wire        clk_rx;
    wire        word_valid;
    wire [31:0] word_data;
    reg         word_ready = 1'b1;
    wire        link_down;
    wire [3:0]  status;
    wire [3:0]  lock_report;
    wire [7:0]  count_pulse;
    wire        spy_valid;
    wire [31:0] spy_data;

    link_rx #(.LINK(1)) dut (
        .rx_clk_pin (rx_clk),
        .rx_data_pin(rx_data),
        .por        (por),
        .rst_rx_req (rst_rx_req),
        .clk_rx     (clk_rx),
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_ready (word_ready),
        .link_down  (link_down),
        .status     (status),
        .lock_report(lock_report),
        .count_pulse(count_pulse),
        .spy_valid  (spy_valid),
        .spy_data   (spy_data)
    );

    // ------------------------------------------------------------------
    // checker

    integer errors = 0;
    integer check_mode = CHECK_RESYNC;
    integer floor_index = 0;
    integer expected = 0;
    reg     allow_skip = 1'b0;
    integer skipped = 0;
    integer delivered = 0;
    integer taken_while_down = 0;
    integer counts [0:7];
    integer spy_words = 0;
    integer link_ups = 0;
    integer link_downs = 0;
    reg     down_last = 1'b1;
    real    down_time = 0.0;
    real    up_time = 0.0;
    integer ready_percent = 100;

    integer index;
    initial
        for (index = 0; index < 8; index = index + 1)
            counts[index] = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("ERROR at %0.1f ns: %0s", $realtime, what);
        end
    endtask

    task check_word(input [31:0] word);
        integer at;
        begin
            at = word[27:12];
            if (word == SYNC)
                fail("sync word delivered");
            else if (check_mode == CHECK_GARBAGE) begin
            end else if (at >= sent_count || sent[at] !== word) begin
                $display("       word %h does not match a sent word", word);
                fail("unknown word delivered");
            end else if (check_mode == CHECK_RESYNC) begin
                if (at < floor_index) begin
                    $display("       word %0d delivered, floor %0d", at, floor_index);
                    fail("word from before the new lock delivered");
                end
                expected = at + 1;
                check_mode = CHECK_IN_ORDER;
            end else if (at == expected) begin
                expected = expected + 1;
            end else if (allow_skip && at > expected) begin
                skipped = skipped + at - expected;
                expected = at + 1;
            end else begin
                $display("       word %0d delivered, %0d expected", at, expected);
                fail("word out of order, replayed or lost");
            end
        end
    endtask

    always @(posedge clk_core) begin
        word_ready <= ($urandom % 100) < ready_percent;
        if (word_valid && word_ready) begin
            if (rst_core)
                fail("word taken during core reset");
            if (link_down)
                taken_while_down = taken_while_down + 1;
            else begin
                delivered = delivered + 1;
                check_word(word_data);
            end
        end
        for (index = 0; index < 8; index = index + 1)
            if (count_pulse[index])
                counts[index] = counts[index] + 1;
        if (link_down && !down_last) begin
            if (verbose)
                $display("link down at %0.1f ns, status %b", $realtime, status);
            link_downs = link_downs + 1;
            down_time = $realtime;
        end
        if (!link_down && down_last) begin
            if (verbose)
                $display("link up at %0.1f ns", $realtime);
            link_ups = link_ups + 1;
            up_time = $realtime;
        end
        down_last <= link_down;
    end

    always @(posedge clk_rx)
        if (spy_valid)
            spy_words = spy_words + 1;

    // ------------------------------------------------------------------
    // helpers

    task wait_up(input real limit, input [8*64-1:0] what);
        real started;
        begin
            started = $realtime;
            while (link_down && $realtime - started < limit)
                @(posedge clk_core);
            if (link_down)
                fail(what);
        end
    endtask

    task wait_down(input real limit, input [8*64-1:0] what);
        real started;
        begin
            started = $realtime;
            while (!link_down && $realtime - started < limit)
                @(posedge clk_core);
            if (!link_down)
                fail(what);
        end
    endtask

    task wait_slots(input integer slots);
        integer target;
        begin
            target = slots_sent + slots;
            while (slots_sent < target)
                #(bit_time);
        end
    endtask

    // the sender goes idle, and the reader takes what is left
    task drain;
        integer quiet;
        begin
            traffic = 1'b0;
            quiet = 0;
            while (quiet < 100) begin
                @(posedge clk_core);
                quiet = word_valid ? 0 : quiet + 1;
            end
            traffic = 1'b1;
        end
    endtask

    task expect_count(input integer bit_index, input integer base, input integer wanted,
                      input [8*40-1:0] what);
        begin
            if (counts[bit_index] - base != wanted) begin
                $display("       %0s: %0d pulses, %0d expected", what, counts[bit_index] - base, wanted);
                fail("event count");
            end
        end
    endtask

    // ------------------------------------------------------------------
    // scenario

    integer mark [0:7];
    integer slots_before;
    integer spy_before;
    integer skipped_before;
    integer delivered_before;
    real    started;
    real    detect;
    real    stopped_at;
    integer first_random;

    task snapshot;
        begin
            for (index = 0; index < 8; index = index + 1)
                mark[index] = counts[index];
            slots_before = slots_sent;
            spy_before = spy_words;
            skipped_before = skipped;
            delivered_before = delivered;
        end
    endtask

    initial begin
        $display("link_rx_tb: ppm %0.1f, start offset %0d, seed %0d", ppm, start_offset, seed);
        first_random = $urandom(seed);

        // power-on with idle filler
        #1;
        por = 1'b1;
        core_reset_request = 1'b1;
        #199;
        por = 1'b0;
        started = $realtime;
        #100;
        core_reset_request = 1'b0;
        wait_up(1500.0, "no lock within 1.5 us of power-on on idle filler");
        $display("lock after power-on: %0.1f ns", $realtime - started);
        if (status !== 4'b0010)
            fail("status after lock is not {0, 0, 1, 0}");

        // idle: every locked slot is a sync word
        snapshot;
        #2000;
        $display("sync words over 2 us of idle filler: %0d", counts[1] - mark[1]);
        if (counts[1] - mark[1] < 96 || counts[1] - mark[1] > 102)
            fail("sync word count over 2 us of idle filler");
        expect_count(0, mark[0], 0, "words written on idle filler");

        // traffic with the sparsest legal sync spacing and a slow reader
        check_mode = CHECK_RESYNC;
        floor_index = sent_count;
        traffic = 1'b1;
        ready_percent = 70;
        snapshot;
        wait_slots(3000);
        drain;
        if (delivered - delivered_before < 2800)
            fail("too few words delivered in traffic");
        if (counts[0] - mark[0] != spy_words - spy_before)
            fail("spy tap and written word count differ");
        if ((counts[0] + counts[1] + counts[6]) - (mark[0] + mark[1] + mark[6]) <
            slots_sent - slots_before - 4)
            fail("locked slots are not all counted as words, syncs or drops");
        expect_count(5, mark[5], 0, "sync gaps in legal traffic");
        expect_count(3, mark[3], 0, "lock losses in legal traffic");

        // overflow: the reader stops for 800 words
        snapshot;
        allow_skip = 1'b1;
        ready_percent = 0;
        wait_slots(900);
        ready_percent = 100;
        drain;
        allow_skip = 1'b0;
        if (skipped - skipped_before == 0)
            fail("no word dropped while the reader was stopped");
        if (counts[6] - mark[6] != skipped - skipped_before) begin
            $display("       %0d drops counted, %0d words missing", counts[6] - mark[6], skipped - skipped_before);
            fail("drop count");
        end
        if (status[0] !== 1'b1)
            fail("overflow_sticky not set");
        $display("overflow: %0d words dropped and counted", skipped - skipped_before);

        // framing loss: the sender slips one bit time
        snapshot;
        sync_every = 16;
        #500;
        slip_request = 1'b1;
        #(bit_time * 2.0);
        stopped_at = last_sync_time;
        check_mode = CHECK_GARBAGE;
        floor_index = sent_count;
        wait_down(6000.0, "framing loss not detected");
        detect = $realtime - stopped_at;
        $display("framing loss detected %0.1f ns after the last aligned sync word", detect);
        if (detect < 5120.0 * (1.0 - ppm * 1.0e-6) - 25.0 || detect > 5120.0 + 200.0)
            fail("framing loss detection time outside 5.12 us + 0.2 us");
        check_mode = CHECK_RESYNC;
        wait_up(1500.0, "no relock after the slip");
        expect_count(3, mark[3], 1, "lock losses on a slip");
        expect_count(5, mark[5], 1, "sync gaps on a slip");
        if (counts[4] - mark[4] == 0)
            fail("no misaligned sync word counted after the slip");
        if (taken_while_down > link_downs)
            fail("more than one word per down edge taken while down");
        wait_slots(500);
        drain;

        // clock loss with words still queued
        snapshot;
        ready_percent = 0;
        wait_slots(100);
        wait (rx_clk == 1'b0);
        clock_running = 1'b0;
        stopped_at = last_edge_time;
        wait (status[2] == 1'b1);
        detect = $realtime - stopped_at;
        $display("clock loss detected %0.1f ns after the last edge", detect);
        if (detect < 380.0 || detect > 500.0)
            fail("clock loss detection time outside 380 to 500 ns");
        @(posedge clk_core);
        @(posedge clk_core);
        if (!link_down)
            fail("link not down on clock loss");
        ready_percent = 100;
        #3000;
        if (counts[7] - mark[7] == 0)
            fail("no stale word discarded on clock loss");
        check_mode = CHECK_RESYNC;
        floor_index = sent_count;
        jump_request = 3;
        clock_running = 1'b1;
        started = $realtime;
        wait (status[2] == 1'b0);
        wait_up(2000.0, "no relock after the clock returned");
        $display("link up %0.1f ns after the clock returned", $realtime - started);
        expect_count(3, mark[3], 1, "lock losses on a clock loss");
        wait_slots(500);
        drain;

        // receive-domain reset alone, in traffic
        snapshot;
        rst_rx_req = 1'b1;
        started = $realtime;
        wait (status[3] == 1'b1);
        if ($realtime - started > 40.0)
            fail("receive reset not reported within 40 ns");
        @(posedge clk_core);
        @(posedge clk_core);
        if (!link_down)
            fail("link not down in receive reset");
        #2000;
        check_mode = CHECK_RESYNC;
        floor_index = sent_count;
        rst_rx_req = 1'b0;
        wait_up(2000.0, "no relock after the receive reset");
        expect_count(3, mark[3], 1, "lock losses on a receive reset");
        wait_slots(500);
        drain;

        // lock rule: syncs 129 slots apart (a run of 128 without one) never
        // lock, and 128 apart lock on the fourth
        rst_rx_req = 1'b1;
        fixed_spacing = 1000000;
        #2000;
        check_mode = CHECK_RESYNC;
        floor_index = sent_count;
        rst_rx_req = 1'b0;
        #3000;
        fixed_spacing = 129;
        next_sync = since_sync + 1;
        wait_slots(129 * 6);
        if (!link_down)
            fail("locked on syncs 129 slots apart");
        mark[0] = syncs_sent;
        wait (syncs_sent != mark[0]);
        fixed_spacing = 128;
        marked_sync_time = 0.0;
        check_mode = CHECK_RESYNC;
        floor_index = sent_count;
        wait_up(12000.0, "no lock on syncs 128 slots apart");
        detect = $realtime - marked_sync_time;
        $display("lock %0.1f ns after the first of four syncs 128 slots apart", detect);
        if (detect < 7680.0 * (1.0 - ppm * 1.0e-6) || detect > 7680.0 + 200.0)
            fail("lock not on the fourth sync word");
        fixed_spacing = 0;
        wait_slots(500);
        drain;

        // core reset alone, in traffic
        snapshot;
        core_reset_request = 1'b1;
        #1000;
        check_mode = CHECK_RESYNC;
        floor_index = expected;
        core_reset_request = 1'b0;
        wait_slots(500);
        drain;
        if (link_down)
            fail("link went down on a core reset");

        // summary
        traffic = 1'b0;
        #1000;
        $display("words delivered %0d, dropped %0d, link ups %0d, downs %0d",
                 delivered, skipped, link_ups, link_downs);
        $display("counts: words %0d sync %0d gain %0d loss %0d misaligned %0d gap %0d drop %0d stale %0d",
                 counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]);
        if (counts[2] != link_ups)
            fail("lock gains differ from link ups");
        if (errors == 0)
            $display("PASS link_rx_tb");
        else
            $display("FAIL link_rx_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #400000;
        fail("time-out");
        $display("FAIL link_rx_tb: %0d errors", errors);
        $finish;
    end

endmodule
