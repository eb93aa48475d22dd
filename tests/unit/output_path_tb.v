// Run from the repository root with Icarus: iverilog -g2012 -o build/output/output_path_tb.vvp tests/unit/output_path_tb.v rtl/output/*.v rtl/common/*.v sim/ecp5/ODDRX1F.v && vvp -n build/output/output_path_tb.vvp
// or with Verilator: verilator --binary --timing --no-sched-zero-delay -Wno-WIDTH -Wno-INITIALDLY --top-module output_path_tb -Mdir build/output/output_path_tb_obj tests/unit/output_path_tb.v rtl/output/*.v rtl/common/*.v sim/ecp5/ODDRX1F.v && build/output/output_path_tb_obj/Voutput_path_tb
`timescale 1ps / 1ps

module output_path_tb;

    localparam [31:0] SYNC_WORD   = 32'hF1AC3B5D;
    localparam        EXPECT_SIZE = 1 << 17;
    localparam        SERIAL_SIZE = 1 << 20;
    localparam        MODULE_SIZE = 1 << 14;
    localparam        QUEUE_SIZE  = 64;
    localparam        FREE_SIZE   = 1 << 10;

    localparam MODE_RANDOM   = 0;
    localparam MODE_ONE_CORE = 1;
    localparam MODE_SPLIT    = 2;

    localparam KIND_SEND   = 0;
    localparam KIND_COPY   = 1;
    localparam KIND_BLOCKS = 2;
    localparam KIND_BAD    = 3;

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at %0t ns: %0s", $time / 1000, what);
        end
    endtask

    // clocks
    // clk_out and clk_ser come from one PLL, so their rising edges line up.
    // clk_core runs slightly below 80 MHz to drift against them, and drops
    // to 4 MHz for one reset case.
    reg clk_core  = 1'b0;
    reg clk_out   = 1'b0;
    reg clk_ser   = 1'b0;
    reg clk_ser90 = 1'b0;

    integer core_half_period = 6257;

    initial begin
        #1700;
        forever #(core_half_period) clk_core = ~clk_core;
    end

    initial begin
        forever begin
            #2500 clk_ser = ~clk_ser;
            if (clk_ser)
                clk_out = ~clk_out;
        end
    end

    initial begin
        #1250;
        forever #2500 clk_ser90 = ~clk_ser90;
    end

    // resets
    // rst_ser follows rst_out through a reset_sync, as in the clock and reset
    // unit. ser_alone resets the ser side by itself.
    reg  por       = 1'b1;
    reg  rst_core  = 1'b1;
    reg  rst_out   = 1'b1;
    reg  ser_alone = 1'b0;
    wire rst_ser;

    reset_sync #(.STAGES(3)) u_ser_reset (
        .clk(clk_ser), .arst(rst_out | ser_alone | por), .rst(rst_ser));

    // device under test
    reg  [1:0]       cmd_wr_en = 2'b00;
    reg  [2*36-1:0]  cmd_wr_data = {2*36{1'b0}};
    wire [1:0]       cmd_wr_full;
    reg  [1:0]       free_rd_en = 2'b00;
    wire [2*21-1:0]  free_rd_data;
    wire [1:0]       free_rd_empty;
    wire             out_in_reset;
    wire [24*9-1:0]  core_rd_addr;
    reg  [24*32-1:0] core_rd_data;
    wire             tx0_clk_pin;
    wire [7:0]       tx0_data_pin;
    wire             tx1_clk_pin;
    wire [7:0]       tx1_data_pin;
    wire             spy_valid;
    wire [31:0]      spy_data;
    wire [7:0]       count_pulse;
    wire [1:0]       cut_pulse;
    wire [11:0]      queue_level;

    output_path dut (
        .por           (por),
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .cmd_wr_en     (cmd_wr_en),
        .cmd_wr_data   (cmd_wr_data),
        .cmd_wr_full   (cmd_wr_full),
        .free_rd_en    (free_rd_en),
        .free_rd_data  (free_rd_data),
        .free_rd_empty (free_rd_empty),
        .out_in_reset  (out_in_reset),
        .clk_out       (clk_out),
        .rst_out       (rst_out),
        .clk_ser       (clk_ser),
        .clk_ser90     (clk_ser90),
        .rst_ser       (rst_ser),
        .ser_request   (rst_out | ser_alone | por),
        .core_rd_addr  (core_rd_addr),
        .core_rd_data  (core_rd_data),
        .tx0_clk_pin   (tx0_clk_pin),
        .tx0_data_pin  (tx0_data_pin),
        .tx1_clk_pin   (tx1_clk_pin),
        .tx1_data_pin  (tx1_data_pin),
        .spy_link      (1'b0),
        .spy_valid     (spy_valid),
        .spy_data      (spy_data),
        .count_pulse   (count_pulse),
        .cut_pulse     (cut_pulse),
        .queue_level   (queue_level)
    );

    // core output RAMs
    // Synchronous read with the core's read register behind it: the RAM is
    // read at the end of the cycle after the address is set, and the word is
    // on core_rd_data one cycle later.
    reg [31:0]       ram [0:24*512-1];
    reg [24*32-1:0]  ram_read;
    integer ram_core;

    always @(posedge clk_out) begin
        for (ram_core = 0; ram_core < 24; ram_core = ram_core + 1)
            ram_read[32*ram_core +: 32] <= ram[512*ram_core + core_rd_addr[9*ram_core +: 9]];
        core_rd_data <= ram_read;
    end

    // random numbers, one generator for the core side
    reg [31:0] random_state = 32'h2545F491;

    function [31:0] random_below(input [31:0] limit);
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            random_below = random_state % limit;
        end
    endfunction

    // word values
    // Every word carries a serial number in bits 19..0, so a word on a pin or
    // on the spy can be traced back to its command. Serial 0 marks poison.
    function [31:0] data_word(input [19:0] serial);
        data_word = {4'h0, 8'hC5, serial};
    endfunction

    function [31:0] poison_word(input [3:0] block_number);
        poison_word = {4'h0, 8'hDD, 16'h0, block_number};
    endfunction

    // scenario settings
    integer   mode          = MODE_RANDOM;
    reg [1:0] generate_on   = 2'b00;
    integer   write_percent = 70;
    integer   read_percent  = 80;
    reg [1:0] inject_bad    = 2'b00;
    integer   epoch         = 1;
    integer   purge_epoch   = 0;

    // core side state
    reg [35:0] queue_entry  [0:2*QUEUE_SIZE-1];
    reg [1:0]  queue_kind   [0:2*QUEUE_SIZE-1];
    reg [13:0] queue_module [0:2*QUEUE_SIZE-1];
    integer    queue_head   [0:1];
    integer    queue_tail   [0:1];

    reg [4:0]  module_core   [0:MODULE_SIZE-1];
    reg [8:0]  module_count  [0:MODULE_SIZE-1];
    reg [15:0] module_mask   [0:MODULE_SIZE-1];
    reg [19:0] module_serial [0:MODULE_SIZE-1];
    integer    module_next = 0;

    reg [31:0] expect_word  [0:2*EXPECT_SIZE-1];
    reg [15:0] expect_epoch [0:2*EXPECT_SIZE-1];
    integer    expect_head  [0:1];
    integer    expect_tail  [0:1];

    reg [20:0] free_expect [0:2*FREE_SIZE-1];
    integer    free_head   [0:1];
    integer    free_tail   [0:1];

    reg [1:0]  serial_link  [0:SERIAL_SIZE-1];
    reg [19:0] serial_order [0:SERIAL_SIZE-1];
    integer    serial_next = 1;

    reg [15:0] block_free [0:23];

    integer event_state  [0:1];
    integer modules_left [0:1];

    reg     out_in_reset_last = 1'b1;
    reg     await_handshake   = 1'b0;
    reg     handshake_rose    = 1'b0;
    reg [1:0] write_now       = 2'b00;
    integer rises             = 0;
    integer first_cycle_writes = 0;
    integer copies_written    = 0;
    integer returns_read      = 0;

    integer index;
    initial begin
        for (index = 0; index < 24*512; index = index + 1)
            ram[index] = poison_word(4'hF);
        for (index = 0; index < SERIAL_SIZE; index = index + 1)
            serial_link[index] = 2'd0;
        for (index = 0; index < 24; index = index + 1)
            block_free[index] = 16'hFFFF;
        for (index = 0; index < 2; index = index + 1) begin
            queue_head[index]   = 0;
            queue_tail[index]   = 0;
            expect_head[index]  = 0;
            expect_tail[index]  = 0;
            free_head[index]    = 0;
            free_tail[index]    = 0;
            event_state[index]  = 0;
            modules_left[index] = 0;
        end
    end

    task push_entry(input integer link, input [35:0] entry, input integer kind, input integer module_id);
        integer slot;
        begin
            slot = QUEUE_SIZE * link + queue_tail[link] % QUEUE_SIZE;
            queue_entry[slot]  = entry;
            queue_kind[slot]   = kind[1:0];
            queue_module[slot] = module_id[13:0];
            queue_tail[link]   = queue_tail[link] + 1;
        end
    endtask

    task expect_sent(input integer link, input [31:0] word);
        integer slot;
        begin
            if (expect_tail[link] >= EXPECT_SIZE)
                fail("expected word list full");
            else begin
                slot = EXPECT_SIZE * link + expect_tail[link];
                expect_word[slot]  = word;
                expect_epoch[slot] = epoch[15:0];
                serial_link[word[19:0]]  = link[1:0] + 2'd1;
                serial_order[word[19:0]] = expect_tail[link][19:0];
                expect_tail[link] = expect_tail[link] + 1;
            end
        end
    endtask

    function [19:0] take_serials(input integer count);
        begin
            take_serials = serial_next[19:0];
            serial_next  = serial_next + count;
        end
    endfunction

    // Allocate blocks for a module of count words on core, fill its RAM
    // words and queue its header, copy and block list.
    reg with_header = 1'b1;

    task queue_module_on(input integer link, input integer core, input integer count,
                         input integer count_field, input [15:0] allowed, output reg done);
        integer needed, found, block_number, entry, word_index;
        reg [31:0] block_list;
        reg [15:0] mask;
        reg [19:0] first;
        begin
            needed = (count == 0) ? 1 : (count + 31) / 32;
            found  = 0;
            mask   = 16'd0;
            block_list = 32'd0;
            for (block_number = 0; block_number < 16; block_number = block_number + 1)
                if (found < needed && block_free[core][block_number] && allowed[block_number]) begin
                    mask[block_number] = 1'b1;
                    block_list[4*found +: 4] = block_number[3:0];
                    found = found + 1;
                end
            done = (found == needed);
            if (done) begin
                for (entry = needed; entry < 8; entry = entry + 1)
                    block_list[4*entry +: 4] = random_below(16);
                block_free[core] = block_free[core] & ~mask;
                first = take_serials(count);
                for (word_index = 0; word_index < count; word_index = word_index + 1)
                    ram[512*core + 32*block_list[4*(word_index/32) +: 4] + word_index % 32]
                        = data_word(first + word_index[19:0]);
                module_core[module_next]   = core[4:0];
                module_count[module_next]  = count[8:0];
                module_mask[module_next]   = mask;
                module_serial[module_next] = first;
                if (with_header)
                    push_entry(link, {4'b0000, 4'h9, 8'h00, take_serials(1)}, KIND_SEND, 0);
                push_entry(link, {4'b0001, core[4:0], count_field[8:0], 18'd0}, KIND_COPY, module_next);
                push_entry(link, {4'b0010, block_list}, KIND_BLOCKS, module_next);
                module_next = (module_next + 1) % MODULE_SIZE;
            end
        end
    endtask

    task generate_for(input integer link);
        integer core, count, tries;
        reg done;
        begin
            if (queue_tail[link] - queue_head[link] <= QUEUE_SIZE - 8) begin
                if (inject_bad[link]) begin
                    // orphan block list, unknown code, a copy cut short by a
                    // send, then a copy whose count is above 256
                    push_entry(link, {4'b0010, 32'h01234567}, KIND_BAD, 0);
                    push_entry(link, {4'b1111, 32'h0}, KIND_BAD, 0);
                    push_entry(link, {4'b0001, 5'd3, 9'd5, 18'd0}, KIND_BAD, 0);
                    push_entry(link, {4'b0000, 4'h9, 8'h00, take_serials(1)}, KIND_SEND, 0);
                    queue_module_on(link, 20 + link, 256, 300, 16'hFFFF, done);
                    if (!done)
                        fail("no blocks for the clamped copy");
                    inject_bad[link] = 1'b0;
                end else if (event_state[link] == 0) begin
                    push_entry(link, {4'b0000, 4'h8, 8'h00, take_serials(1)}, KIND_SEND, 0);
                    modules_left[link] = 1 + random_below(4);
                    event_state[link]  = 1;
                end else if (modules_left[link] == 0) begin
                    push_entry(link, {4'b0000, 4'hB, 8'h00, take_serials(1)}, KIND_SEND, 0);
                    event_state[link] = 0;
                end else begin
                    done = 1'b0;
                    if (mode == MODE_ONE_CORE) begin
                        // Each link keeps to its own half of core 7, so
                        // neither can hold all of its blocks.
                        queue_module_on(link, 7, 256, 256, link ? 16'hFF00 : 16'h00FF, done);
                    end else if (mode == MODE_SPLIT) begin
                        core = 12 * link + random_below(12);
                        queue_module_on(link, core, 256, 256, 16'hFFFF, done);
                    end else begin
                        case (random_below(4))
                            0:       count = random_below(4);
                            1:       count = 4 + random_below(37);
                            2:       count = 41 + random_below(88);
                            default: count = 129 + random_below(128);
                        endcase
                        for (tries = 0; tries < 4 && !done; tries = tries + 1) begin
                            core = random_below(24);
                            queue_module_on(link, core, count, count, 16'hFFFF, done);
                        end
                    end
                    if (done)
                        modules_left[link] = modules_left[link] - 1;
                end
            end
        end
    endtask

    task accept_entry(input integer link);
        integer slot, module_id, word_index;
        begin
            slot      = QUEUE_SIZE * link + queue_head[link] % QUEUE_SIZE;
            module_id = queue_module[slot];
            if (queue_kind[slot] == KIND_SEND)
                expect_sent(link, queue_entry[slot][31:0]);
            if (queue_kind[slot] == KIND_BLOCKS) begin
                for (word_index = 0; word_index < module_count[module_id]; word_index = word_index + 1)
                    expect_sent(link, data_word(module_serial[module_id] + word_index[19:0]));
                free_expect[FREE_SIZE * link + free_tail[link] % FREE_SIZE] =
                    {module_core[module_id], module_mask[module_id]};
                free_tail[link] = free_tail[link] + 1;
                copies_written  = copies_written + 1;
            end
            queue_head[link] = queue_head[link] + 1;
        end
    endtask

    task take_return(input integer link, input [20:0] entry);
        integer block_number, word_index;
        reg [4:0] core;
        begin
            core = entry[20:16];
            if (free_head[link] == free_tail[link])
                fail("block return with no copy outstanding");
            else if (free_expect[FREE_SIZE * link + free_head[link] % FREE_SIZE] != entry)
                fail("block return does not match the copy");
            else
                free_head[link] = free_head[link] + 1;
            returns_read = returns_read + 1;

            // Poison the blocks at once, so a late read shows on the pins.
            for (block_number = 0; block_number < 16; block_number = block_number + 1)
                if (entry[block_number]) begin
                    if (block_free[core][block_number])
                        fail("block returned twice");
                    for (word_index = 0; word_index < 32; word_index = word_index + 1)
                        ram[512*core + 32*block_number + word_index] = poison_word(block_number[3:0]);
                    block_free[core][block_number] = 1'b1;
                end
        end
    endtask

    // Every copy not yet returned is taken back, and the queued commands are
    // abandoned. Each link then starts again with an event header.
    task take_everything_back;
        integer link, core;
        begin
            for (link = 0; link < 2; link = link + 1) begin
                queue_head[link]  = queue_tail[link];
                free_head[link]   = free_tail[link];
                event_state[link] = 0;
            end
            for (core = 0; core < 24; core = core + 1)
                block_free[core] = 16'hFFFF;
            epoch = epoch + 1;
        end
    endtask

    // core side
    integer link;
    reg     core_in_reset = 1'b1;
    always @(posedge clk_core) begin
        if (out_in_reset && !out_in_reset_last) begin
            take_everything_back;
            rises = rises + 1;
            handshake_rose = 1'b1;
        end
        if (!out_in_reset && out_in_reset_last) begin
            write_now = 2'b11;
            if (handshake_rose)
                await_handshake = 1'b0;
        end
        out_in_reset_last = out_in_reset;

        if (rst_core) begin
            cmd_wr_en  <= 2'b00;
            free_rd_en <= 2'b00;
            if (!por && !core_in_reset)
                take_everything_back;
            core_in_reset = 1'b1;
        end else begin
            core_in_reset = 1'b0;
            if (out_in_reset && (cmd_wr_full != 2'b11 || free_rd_empty != 2'b11))
                fail("a core side port open while out_in_reset is high");

            for (link = 0; link < 2; link = link + 1) begin
                // The first open cycle after a reset must take a command.
                if (write_now[link] && !cmd_wr_full[link] && !out_in_reset) begin
                    if (queue_head[link] != queue_tail[link]) begin
                        if (!cmd_wr_en[link])
                            fail("nothing presented in the first open cycle");
                        else
                            first_cycle_writes = first_cycle_writes + 1;
                    end
                    write_now[link] = 1'b0;
                end
                if (cmd_wr_en[link] && !cmd_wr_full[link]) begin
                    if (await_handshake)
                        fail("command taken after a core reset before the handshake");
                    accept_entry(link);
                end
                if (free_rd_en[link] && !free_rd_empty[link])
                    take_return(link, free_rd_data[21*link +: 21]);
            end

            for (link = 0; link < 2; link = link + 1) begin
                if (generate_on[link])
                    generate_for(link);
                if (queue_head[link] != queue_tail[link]
                        && (write_now[link] || random_below(100) < write_percent)) begin
                    cmd_wr_en[link] <= 1'b1;
                    cmd_wr_data[36*link +: 36] <= queue_entry[QUEUE_SIZE * link + queue_head[link] % QUEUE_SIZE];
                end else begin
                    cmd_wr_en[link] <= 1'b0;
                end
                free_rd_en[link] <= (random_below(100) < read_percent);
            end
            if (serial_next > SERIAL_SIZE - 1024)
                fail("serial numbers used up");
        end
    end

    // lane receivers
    // Each receiver samples its lanes on both edges of the forwarded clock,
    // aligns on a sync word whose bit time 0 came on a rising edge, and then
    // takes a word every four bit times.
    reg [31:0] rx_shift       [0:1];
    reg [3:0]  rx_edges       [0:1];
    reg        rx_aligned     [0:1];
    integer    rx_phase       [0:1];
    integer    rx_since_sync  [0:1];
    integer    rx_longest_run [0:1];
    integer    rx_data        [0:1];
    integer    rx_sync        [0:1];
    integer    rx_clusters    [0:1];
    integer    rx_modules     [0:1];
    integer    rx_trailers    [0:1];
    integer    rx_realigned   [0:1];

    initial begin
        for (index = 0; index < 2; index = index + 1) begin
            rx_shift[index]       = 32'd0;
            rx_edges[index]       = 4'd0;
            rx_aligned[index]     = 1'b0;
            rx_phase[index]       = 0;
            rx_since_sync[index]  = 0;
            rx_longest_run[index] = 0;
            rx_data[index]        = 0;
            rx_sync[index]        = 0;
            rx_clusters[index]    = 0;
            rx_modules[index]     = 0;
            rx_trailers[index]    = 0;
            rx_realigned[index]   = 0;
        end
    end

    task check_word(input integer link, input [31:0] word);
        integer slot;
        reg matched;
        begin
            slot = EXPECT_SIZE * link + expect_head[link];
            while (expect_head[link] < expect_tail[link] && expect_epoch[slot] < purge_epoch) begin
                expect_head[link] = expect_head[link] + 1;
                slot = slot + 1;
            end
            matched = 1'b0;
            if (expect_head[link] < expect_tail[link] && expect_word[slot] == word)
                matched = 1'b1;
            else if (expect_head[link] < expect_tail[link] && expect_epoch[slot] < epoch) begin
                while (expect_head[link] < expect_tail[link] && expect_epoch[slot] < epoch) begin
                    expect_head[link] = expect_head[link] + 1;
                    slot = slot + 1;
                end
                matched = (expect_head[link] < expect_tail[link] && expect_word[slot] == word);
            end
            if (matched)
                expect_head[link] = expect_head[link] + 1;
            else begin
                $display("  link %0d got %h, expected %h", link, word,
                         (expect_head[link] < expect_tail[link]) ? expect_word[slot] : 32'hxxxxxxxx);
                fail("word on the lanes out of order or unknown");
            end
        end
    endtask

    task receive(input integer link, input rising, input [7:0] lanes);
        reg [31:0] word;
        begin
            rx_shift[link] = {rx_shift[link][23:0], lanes};
            rx_edges[link] = {rx_edges[link][2:0], rising};
            // A ser reset cuts the word under way and restarts the word
            // phase, so the receiver hunts again.
            if (rst_ser) begin
                if (rx_aligned[link])
                    rx_realigned[link] = rx_realigned[link] + 1;
                rx_aligned[link] = 1'b0;
            end else if (!rx_aligned[link]) begin
                if (rx_shift[link] == SYNC_WORD) begin
                    if (!rx_edges[link][3])
                        fail("sync word with bit time 0 on a falling edge");
                    rx_aligned[link]    = 1'b1;
                    rx_phase[link]      = 0;
                    rx_since_sync[link] = 0;
                    rx_sync[link]       = rx_sync[link] + 1;
                end
            end else begin
                rx_phase[link] = rx_phase[link] + 1;
                if (rx_phase[link] == 4) begin
                    rx_phase[link] = 0;
                    word = rx_shift[link];
                    if (!rx_edges[link][3])
                        fail("word with bit time 0 on a falling edge");
                    if (word == SYNC_WORD) begin
                        rx_sync[link]       = rx_sync[link] + 1;
                        rx_since_sync[link] = 0;
                    end else begin
                        rx_data[link]       = rx_data[link] + 1;
                        rx_since_sync[link] = rx_since_sync[link] + 1;
                        if (rx_since_sync[link] > rx_longest_run[link])
                            rx_longest_run[link] = rx_since_sync[link];
                        if (rx_since_sync[link] > 1023)
                            fail("more than 1,023 words without a sync word");
                        if (!word[31])
                            rx_clusters[link] = rx_clusters[link] + 1;
                        if (word[31:28] == 4'h9)
                            rx_modules[link] = rx_modules[link] + 1;
                        if (word[31:28] == 4'hB)
                            rx_trailers[link] = rx_trailers[link] + 1;
                        check_word(link, word);
                    end
                end
            end
        end
    endtask

    always @(posedge tx0_clk_pin) receive(0, 1'b1, tx0_data_pin);
    always @(negedge tx0_clk_pin) receive(0, 1'b0, tx0_data_pin);
    always @(posedge tx1_clk_pin) receive(1, 1'b1, tx1_data_pin);
    always @(negedge tx1_clk_pin) receive(1, 1'b0, tx1_data_pin);

    // out side monitors
    integer count_words    [0:1];
    integer count_clusters [0:1];
    integer count_modules  [0:1];
    integer count_trailers [0:1];
    integer losses         [0:1];
    reg     lost_last      [0:1];
    integer conflicts   = 0;
    integer spy_words   = 0;
    integer spy_last    [0:1];
    integer monitor_link;
    integer spy_order;
    reg [19:0] spy_serial;

    initial begin
        for (index = 0; index < 2; index = index + 1) begin
            count_words[index]    = 0;
            count_clusters[index] = 0;
            count_modules[index]  = 0;
            count_trailers[index] = 0;
            losses[index]         = 0;
            lost_last[index]      = 1'b0;
            spy_last[index]       = -1;
        end
    end

    always @(posedge clk_out) begin
        if (!por) begin
            for (monitor_link = 0; monitor_link < 2; monitor_link = monitor_link + 1) begin
                if (count_pulse[4*monitor_link])
                    count_words[monitor_link] = count_words[monitor_link] + 1;
                if (count_pulse[4*monitor_link+1])
                    count_clusters[monitor_link] = count_clusters[monitor_link] + 1;
                if (count_pulse[4*monitor_link+2])
                    count_modules[monitor_link] = count_modules[monitor_link] + 1;
                if (count_pulse[4*monitor_link+3])
                    count_trailers[monitor_link] = count_trailers[monitor_link] + 1;

                // A link never loses two arbitrations in a row.
                if (dut.read_request[monitor_link] && !dut.read_grant[monitor_link]) begin
                    if (lost_last[monitor_link])
                        fail("a link lost two read arbitrations in a row");
                    losses[monitor_link] = losses[monitor_link] + 1;
                    lost_last[monitor_link] = 1'b1;
                end else begin
                    lost_last[monitor_link] = 1'b0;
                end
            end
            if (dut.read_grant == 2'b11 && dut.read_core[4:0] == dut.read_core[9:5])
                fail("both links granted the same core");
            if (dut.read_request == 2'b11 && dut.read_core[4:0] == dut.read_core[9:5])
                conflicts = conflicts + 1;

            // Every spy word is a word given to a link, in that link's order.
            if (spy_valid) begin
                spy_serial = spy_data[19:0];
                if (serial_link[spy_serial] == 2'd0)
                    fail("spy word never given to a link");
                else begin
                    monitor_link = serial_link[spy_serial] - 1;
                    spy_order = serial_order[spy_serial];
                    if (spy_order <= spy_last[monitor_link])
                        fail("spy words out of order");
                    spy_last[monitor_link] = spy_order;
                    spy_words = spy_words + 1;
                end
            end
        end
    end

    // scenario
    task wait_out(input integer cycles);
        repeat (cycles) @(posedge clk_out);
    endtask

    task drain(input integer limit_us);
        integer waited;
        begin
            generate_on = 2'b00;
            waited = 0;
            while (waited < limit_us * 100 &&
                   (queue_head[0] != queue_tail[0] || queue_head[1] != queue_tail[1]
                    || free_head[0] != free_tail[0] || free_head[1] != free_tail[1])) begin
                wait_out(1);
                waited = waited + 1;
            end
            wait_out(200);
            check_word_lists_empty;
        end
    endtask

    task check_word_lists_empty;
        integer which;
        begin
            for (which = 0; which < 2; which = which + 1) begin
                while (expect_head[which] < expect_tail[which]
                       && expect_epoch[EXPECT_SIZE * which + expect_head[which]] < purge_epoch)
                    expect_head[which] = expect_head[which] + 1;
                if (queue_head[which] != queue_tail[which])
                    fail("commands left unwritten at a drain");
                if (free_head[which] != free_tail[which])
                    fail("copies never returned");
                if (expect_head[which] != expect_tail[which]) begin
                    $display("  link %0d: %0d words never arrived", which,
                             expect_tail[which] - expect_head[which]);
                    fail("words never arrived");
                end
            end
        end
    endtask

    // Wait for the core side to see out_in_reset rise and fall, then give
    // the lanes time to drain and stop accepting words from before.
    task finish_reset(input integer rises_before);
        integer waited;
        begin
            waited = 0;
            while ((rises == rises_before || out_in_reset) && waited < 100000) begin
                wait_out(1);
                waited = waited + 1;
            end
            if (waited >= 100000)
                fail("out_in_reset handshake never completed");
            wait_out(100);
            purge_epoch = epoch;
        end
    endtask

    task wait_for_copy(input integer link);
        integer waited;
        begin
            waited = 0;
            while (!(dut.read_request[link] && dut.read_grant[link]) && waited < 10000) begin
                wait_out(1);
                waited = waited + 1;
            end
            if (waited >= 10000)
                fail("no copy under way to reset into");
        end
    endtask

    integer round;
    integer short_count;
    integer free_top;
    reg     watch_free = 1'b0;
    integer mark_conflicts;
    integer mark_losses [0:1];
    integer last_losses [0:1];
    integer meeting;
    integer lost_now;
    integer lost_before = -1;
    reg [1:0] placed;
    integer mark_data [0:1];
    integer mark_sync [0:1];
    integer spy_mark;
    integer rises_mark;
    integer which_link;
    integer reset_count = 0;

    // highest free FIFO level of link 0 while the core side reads none
    always @(posedge clk_out)
        if (watch_free && dut.free_wr_level[4:0] > free_top)
            free_top = dut.free_wr_level[4:0];

    task mark_counts;
        begin
            for (which_link = 0; which_link < 2; which_link = which_link + 1) begin
                mark_data[which_link] = rx_data[which_link];
                mark_sync[which_link] = rx_sync[which_link];
            end
        end
    endtask

    initial begin
        // power-on
        #150000;
        if (tx0_clk_pin !== 1'b0 || tx1_clk_pin !== 1'b0 || tx0_data_pin !== 8'd0 || tx1_data_pin !== 8'd0)
            fail("output pins not low during power-on");
        #50000;
        por = 1'b0;
        @(posedge clk_core);
        rst_core <= 1'b0;
        @(posedge clk_out);
        rst_out <= 1'b0;
        wait_out(200);
        if (^{cmd_wr_full, free_rd_empty, out_in_reset, spy_valid, count_pulse, core_rd_addr,
              tx0_clk_pin, tx0_data_pin, tx1_clk_pin, tx1_data_pin} === 1'bx)
            fail("unknown control output after reset");
        if (out_in_reset)
            fail("out_in_reset still high after power-on");

        // random traffic with stalls on both sides
        $display("random traffic");
        mode = MODE_RANDOM;
        generate_on = 2'b11;
        wait_out(4000);
        inject_bad = 2'b11;
        wait_out(4000);

        // both links copying from core 7
        $display("one core for both links");
        drain(100);
        mode = MODE_ONE_CORE;
        write_percent = 100;
        read_percent  = 100;
        generate_on   = 2'b11;
        wait_out(500);
        mark_counts;
        wait_out(3000);
        for (which_link = 0; which_link < 2; which_link = which_link + 1)
            $display("  link %0d: %0d words and %0d sync words in 3000 cycles, %0d arbitrations lost",
                     which_link, rx_data[which_link] - mark_data[which_link],
                     rx_sync[which_link] - mark_sync[which_link], losses[which_link]);
        if (losses[0] == 0 || losses[1] == 0)
            fail("no read conflict with both links on one core");
        for (which_link = 0; which_link < 2; which_link = which_link + 1)
            if (rx_data[which_link] - mark_data[which_link] < 1000)
                fail("a link starved on a core read by both");

        // full rate on separate cores
        $display("full rate");
        drain(100);
        mode = MODE_SPLIT;
        generate_on = 2'b11;
        wait_out(1000);
        mark_counts;
        wait_out(8192);
        for (which_link = 0; which_link < 2; which_link = which_link + 1) begin
            $display("  link %0d: %0d words and %0d sync words in 8192 cycles, longest run %0d",
                     which_link, rx_data[which_link] - mark_data[which_link],
                     rx_sync[which_link] - mark_sync[which_link], rx_longest_run[which_link]);
            if (rx_sync[which_link] - mark_sync[which_link] > 10)
                fail("link below 100 M words/s on free cores");
        end

        // one link alone, so the spy must see every word
        $display("spy");
        drain(100);
        mode = MODE_RANDOM;
        write_percent = 70;
        read_percent  = 80;
        spy_mark = spy_words;
        mark_counts;
        generate_on = 2'b01;
        wait_out(4000);
        drain(100);
        if (spy_words - spy_mark != rx_data[0] - mark_data[0] || rx_data[1] != mark_data[1])
            fail("spy missed words of a single busy link");

        // counters against the receivers, before any reset drops words
        for (which_link = 0; which_link < 2; which_link = which_link + 1) begin
            if (count_words[which_link] != rx_data[which_link]
                    || count_clusters[which_link] != rx_clusters[which_link]
                    || count_modules[which_link] != rx_modules[which_link]
                    || count_trailers[which_link] != rx_trailers[which_link]) begin
                $display("  link %0d pulses %0d %0d %0d %0d, received %0d %0d %0d %0d", which_link,
                         count_words[which_link], count_clusters[which_link],
                         count_modules[which_link], count_trailers[which_link],
                         rx_data[which_link], rx_clusters[which_link],
                         rx_modules[which_link], rx_trailers[which_link]);
                fail("count pulses differ from the words received");
            end
        end
        if (copies_written != returns_read)
            fail("copies and returns differ");
        $display("  %0d copies, %0d words on link 0, %0d on link 1, %0d spy words",
                 copies_written, rx_data[0], rx_data[1], spy_words);

        // one-word copies of one core that meet afresh on both links, so
        // that the priority bit gives the first read to each link in turn
        $display("meeting reads");
        drain(100);
        write_percent = 100;
        read_percent  = 100;
        mark_conflicts = conflicts;
        mark_losses[0] = losses[0];
        mark_losses[1] = losses[1];
        for (meeting = 0; meeting < 8; meeting = meeting + 1) begin
            @(negedge clk_core);
            queue_module_on(0, 9, 1, 1, 16'h00FF, placed[0]);
            queue_module_on(1, 9, 1, 1, 16'hFF00, placed[1]);
            if (placed != 2'b11)
                fail("no blocks for the meeting reads");
            last_losses[0] = losses[0];
            last_losses[1] = losses[1];
            drain(20);
            lost_now = (losses[1] > last_losses[1]) ? 1 : (losses[0] > last_losses[0]) ? 0 : -1;
            if (meeting > 0 && lost_now >= 0 && lost_now == lost_before)
                fail("the same link lost two meetings of new reads in a row");
            lost_before = lost_now;
        end
        $display("  %0d conflicts in 8 meetings, %0d lost by link 0, %0d by link 1",
                 conflicts - mark_conflicts, losses[0] - mark_losses[0], losses[1] - mark_losses[1]);
        if (conflicts - mark_conflicts != 8 || losses[0] - mark_losses[0] != 4 || losses[1] - mark_losses[1] != 4)
            fail("the meeting reads were not shared four and four");

        // Short copies with no header between them while the core side reads
        // no returns. Two-word copies alternate with one-word and then with
        // zero-word copies, so that the last reads come two and three cycles
        // apart and a return is still held in its register when link 0 sees
        // a level of 14. With link 0 alone no read is lost, so the room check
        // must stop the free FIFO at 15, and every return must arrive once
        // the returns are read again.
        $display("free FIFO full");
        for (round = 0; round < 2; round = round + 1) begin
            drain(100);
            with_header = 1'b0;
            read_percent = 0;
            free_top = 0;
            watch_free = 1'b1;
            for (meeting = 0; meeting < 30; meeting = meeting + 1) begin
                short_count = (meeting % 2) ? 1 - round : 2;
                queue_module_on(0, 10 + meeting % 2, short_count, short_count, 16'hFFFF, placed[0]);
                if (!placed[0])
                    fail("no blocks for the short copies");
            end
            wait_out(2000);
            watch_free = 1'b0;
            $display("  round %0d: free FIFO of link 0 at most %0d with its returns unread", round, free_top);
            if (free_top != 15)
                fail("free FIFO not stopped at 15 entries");
            with_header = 1'b1;
            read_percent = 100;
            drain(100);
        end

        // out domain reset in mid-traffic
        $display("out reset");
        mode = MODE_RANDOM;
        write_percent = 100;
        generate_on = 2'b11;
        wait_out(2000);
        wait_for_copy(0);
        rises_mark = rises;
        rst_out <= 1'b1;
        wait_out(4);
        rst_out <= 1'b0;
        reset_count = reset_count + 1;
        finish_reset(rises_mark);
        wait_out(3000);

        // core domain reset, one core cycle long
        $display("core reset");
        wait_for_copy(1);
        rises_mark = rises;
        @(posedge clk_core);
        await_handshake = 1'b1;
        handshake_rose  = 1'b0;
        rst_core <= 1'b1;
        @(posedge clk_core);
        rst_core <= 1'b0;
        reset_count = reset_count + 1;
        finish_reset(rises_mark);
        if (await_handshake)
            fail("no out_in_reset pulse after the core reset");
        wait_out(3000);

        // ser side reset alone, one ser cycle long
        $display("ser reset");
        wait_for_copy(0);
        rises_mark = rises;
        @(posedge clk_ser);
        ser_alone <= 1'b1;
        @(posedge clk_ser);
        ser_alone <= 1'b0;
        reset_count = reset_count + 1;
        finish_reset(rises_mark);
        wait_out(3000);

        // an out reset while the handshake settles, and another in the first
        // open cycle, before the core side has seen out_in_reset fall
        $display("repeated out resets");
        wait_for_copy(1);
        rises_mark = rises;
        rst_out <= 1'b1;
        wait_out(3);
        rst_out <= 1'b0;
        while (dut.handshake != 2'd2)
            wait_out(1);
        wait_out(2);
        rst_out <= 1'b1;
        wait_out(3);
        rst_out <= 1'b0;
        while (dut.handshake != 2'd3)
            wait_out(1);
        rst_out <= 1'b1;
        wait_out(3);
        rst_out <= 1'b0;
        reset_count = reset_count + 1;
        finish_reset(rises_mark + 1);
        wait_out(3000);

        // out reset with a slow core clock, so the core side answers late
        $display("out reset, slow core clock");
        core_half_period = 125003;
        wait_out(2000);
        wait_for_copy(0);
        rises_mark = rises;
        rst_out <= 1'b1;
        wait_out(4);
        rst_out <= 1'b0;
        reset_count = reset_count + 1;
        finish_reset(rises_mark);
        wait_out(3000);
        core_half_period = 6257;
        wait_out(1000);

        $display("drain");
        drain(200);
        for (which_link = 0; which_link < 24; which_link = which_link + 1)
            if (block_free[which_link] != 16'hFFFF)
                fail("blocks left out after the final drain");
        if (first_cycle_writes < 2 * reset_count)
            fail("a link missed the first open cycle after a reset");

        $display("%0d copies, %0d returns, %0d resets, %0d handshakes, %0d first-cycle writes, %0d conflicts",
                 copies_written, returns_read, reset_count, rises, first_cycle_writes, conflicts);
        $display("words received %0d and %0d, realignments %0d and %0d, longest runs %0d and %0d",
                 rx_data[0], rx_data[1], rx_realigned[0], rx_realigned[1],
                 rx_longest_run[0], rx_longest_run[1]);
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL with %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #20000000000;
        $fatal(1, "FAIL: watchdog");
    end

endmodule
