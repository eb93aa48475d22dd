// Output link sequencer
// The sequencer pops merger commands into a three-entry queue and issues one
// word slot per cycle from its head: a literal word, a read of a core output
// RAM, or nothing. Slots pass a fixed four-stage pipeline that lines literal
// words up with the read data, and an empty slot leaves as a sync word. A read
// that loses arbitration is replayed by the arbiter in the next cycle while the
// sequencer stalls, and the lost slot leaves as a sync word. A copy pushes its
// free entry when its last read is granted, and at most 1,023 words go out
// before a slot is forced empty.
module output_sequencer (
    input  wire             clk,
    input  wire             rst,
    input  wire             run,

    output wire             cmd_rd_en,
    input  wire [35:0]      cmd_rd_data,
    input  wire             cmd_rd_empty,

    output wire             free_wr_en,
    output wire [20:0]      free_wr_data,
    input  wire             free_room,

    output wire             read_request,
    output wire [4:0]       read_core,
    output wire [8:0]       read_addr,
    input  wire             read_grant,
    input  wire             read_lost,
    input  wire [24*32-1:0] core_rd_data,

    output wire [31:0]      word_data,
    output wire             word_valid
);

    localparam [31:0] SYNC_WORD = 32'hF1AC3B5D;
    localparam [3:0]  CMD_SEND   = 4'b0000;
    localparam [3:0]  CMD_COPY   = 4'b0001;
    localparam [3:0]  CMD_BLOCKS = 4'b0010;
    localparam [9:0]  RUN_LIMIT  = 10'd1023;

    localparam [1:0] SLOT_IDLE    = 2'd0;
    localparam [1:0] SLOT_LITERAL = 2'd1;
    localparam [1:0] SLOT_READ    = 2'd2;

    // command queue, three entries of {copy, none, core, last, data}
    // Three entries let a copy and its block list be fetched while the two
    // sends ahead of it go out, so a link does not idle between modules.
    reg [2:0]  queue_valid;
    reg [46:0] queue_slot0;
    reg [46:0] queue_slot1;
    reg [46:0] queue_slot2;

    wire        head_valid = queue_valid[0];
    wire        head_copy  = queue_slot0[46];
    wire        head_none  = queue_slot0[45];
    wire [4:0]  head_core  = queue_slot0[44:40];
    wire [7:0]  head_last  = queue_slot0[39:32];
    wire [31:0] head_data  = queue_slot0[31:0];

    // copy waiting for its block list
    reg        pending_valid;
    reg        pending_none;
    reg [4:0]  pending_core;
    reg [7:0]  pending_last;

    // decode
    wire [3:0] code      = cmd_rd_data[35:32];
    wire [8:0] count     = cmd_rd_data[26:18];
    wire       is_send   = (code == CMD_SEND);
    wire       is_copy   = (code == CMD_COPY);
    wire       is_blocks = (code == CMD_BLOCKS);

    // The FIFO gates rd_en with its own empty flag, so rd_en is left to
    // registers only and stays off the FIFO's read-address path. A lost last
    // read has already left the queue, so in its replay cycle the queue takes
    // one entry less, as if the copy were still at its head.
    reg  issued_last;
    wire ready   = run & ~queue_valid[2] & ~(read_lost & issued_last & queue_valid[1]);
    wire pop     = ready & ~cmd_rd_empty;
    wire enqueue = pop & (is_send | (is_blocks & pending_valid));

    wire [46:0] new_entry = {is_blocks, is_blocks & pending_none,
                             is_blocks ? pending_core : 5'd0,
                             is_blocks ? pending_last : 8'd0,
                             cmd_rd_data[31:0]};

    assign cmd_rd_en = ready;

    // A copy waits here for its block list. Any other entry drops it, and a
    // block list with no copy before it is dropped, as are an unknown code and
    // a copy from a core above 23.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pending_valid <= 1'b0;
            pending_none  <= 1'b0;
            pending_core  <= 5'd0;
            pending_last  <= 8'd0;
        end else if (pop) begin
            pending_valid <= is_copy & (cmd_rd_data[31:27] < 5'd24);
            if (is_copy) begin
                pending_core <= cmd_rd_data[31:27];
                pending_none <= (count == 9'd0);
                // Counts above 256 are clamped to the eight blocks of the list.
                if (count == 9'd0)
                    pending_last <= 8'd0;
                else if (count > 9'd256)
                    pending_last <= 8'd255;
                else
                    pending_last <= count[7:0] - 8'd1;
            end
        end
    end

    // issue
    // The last-word flag, the forced-idle flag and the block number of the
    // current word are kept in registers, so that a read request and its
    // address come straight from flip-flops. The arbiter's answer only
    // arrives as read_lost in the next cycle, which keeps the other link's
    // request out of this link's queue update.
    reg [7:0]  index;
    reg [15:0] block_mask;
    reg [9:0]  run_length;
    reg        force_idle;
    reg        at_last;

    reg  [3:0] block;

    // block number for the next 32 words of a copy
    wire [2:0] next_slot = index[7:5] + 3'd1;
    reg  [3:0] next_block;
    always @(*) begin
        case (next_slot)
            3'd0:    next_block = head_data[3:0];
            3'd1:    next_block = head_data[7:4];
            3'd2:    next_block = head_data[11:8];
            3'd3:    next_block = head_data[15:12];
            3'd4:    next_block = head_data[19:16];
            3'd5:    next_block = head_data[23:20];
            3'd6:    next_block = head_data[27:24];
            default: next_block = head_data[31:28];
        endcase
    end

    wire [15:0] block_bit = 16'd1 << block;
    wire        stall     = read_lost;
    wire        head_send = run & head_valid & ~head_copy & ~stall;
    wire        head_read = run & head_valid & head_copy & ~head_none & ~stall;

    assign read_request = head_read & ~force_idle & ~(at_last & ~free_room);
    assign read_core    = head_core;
    assign read_addr    = {block, index[4:0]};

    wire literal    = head_send & ~force_idle;
    wire read_go    = read_request;
    wire empty_copy = run & head_valid & head_copy & head_none & free_room & ~stall;
    wire consume    = literal | (read_go & at_last) | empty_copy;

    // The return waits for the grant of the last read, so a lost last read
    // pushes it from the held copy in the replay cycle.
    reg [20:0] issued_return;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            issued_last   <= 1'b0;
            issued_return <= 21'd0;
        end else begin
            issued_last   <= read_go & at_last;
            issued_return <= {head_core, block_mask | block_bit};
        end
    end

    assign free_wr_en   = (read_go & at_last & read_grant) | empty_copy | (stall & issued_last);
    assign free_wr_data = stall ? issued_return : {head_core, block_mask | block_bit};

    // last-word flag of whichever entry is head next
    wire second_last = queue_slot1[45] | (queue_slot1[39:32] == 8'd0);
    wire new_last    = new_entry[45] | (new_entry[39:32] == 8'd0);
    wire step_last   = (index + 8'd1 == head_last);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            index      <= 8'd0;
            block_mask <= 16'd0;
            run_length <= 10'd0;
            force_idle <= 1'b0;
            at_last    <= 1'b0;
            block      <= 4'd0;
        end else begin
            if (consume) begin
                index      <= 8'd0;
                block_mask <= 16'd0;
                at_last    <= queue_valid[1] ? second_last : new_last;
                block      <= queue_valid[1] ? queue_slot1[3:0] : new_entry[3:0];
            end else if (~head_valid) begin
                at_last    <= new_last;
                block      <= new_entry[3:0];
            end else if (read_go) begin
                index      <= index + 8'd1;
                block_mask <= block_mask | block_bit;
                at_last    <= step_last;
                if (index[4:0] == 5'd31)
                    block <= next_block;
            end
            // The replayed word starts a new run behind the lost slot.
            if (stall)
                run_length <= 10'd1;
            else
                run_length <= (literal | read_go) ? run_length + 10'd1 : 10'd0;
            force_idle <= (literal | read_go) & (run_length == RUN_LIMIT - 10'd1);
        end
    end

    // queue update
    reg [2:0]  valid_next;
    reg [46:0] slot0_next;
    reg [46:0] slot1_next;
    reg [46:0] slot2_next;

    always @(*) begin
        valid_next = queue_valid;
        slot0_next = queue_slot0;
        slot1_next = queue_slot1;
        slot2_next = queue_slot2;
        if (consume) begin
            valid_next = {1'b0, queue_valid[2:1]};
            slot0_next = queue_slot1;
            slot1_next = queue_slot2;
        end
        if (enqueue) begin
            if (~valid_next[0]) begin
                valid_next[0] = 1'b1;
                slot0_next    = new_entry;
            end else if (~valid_next[1]) begin
                valid_next[1] = 1'b1;
                slot1_next    = new_entry;
            end else begin
                valid_next[2] = 1'b1;
                slot2_next    = new_entry;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_valid <= 3'b000;
            queue_slot0 <= 47'd0;
            queue_slot1 <= 47'd0;
            queue_slot2 <= 47'd0;
        end else begin
            queue_valid <= valid_next;
            queue_slot0 <= slot0_next;
            queue_slot1 <= slot1_next;
            queue_slot2 <= slot2_next;
        end
    end

    // slot pipeline
    // The read address is registered next to the RAM at the end of the issue
    // cycle, the RAM returns data one cycle later and the core registers it
    // once more, so the data is on core_rd_data while the slot is in stage
    // three. In a stall the lost read leaves stage one as an empty slot and
    // the replay takes its place, so its data still arrives in stage three.
    reg [1:0]  stage1_kind;
    reg [31:0] stage1_word;
    reg [4:0]  stage1_core;
    reg [1:0]  stage2_kind;
    reg [31:0] stage2_word;
    reg [4:0]  stage2_core;
    reg [1:0]  stage3_kind;
    reg [31:0] stage3_word;
    reg [23:0] stage3_select;
    reg [31:0] stage4_low;
    reg [31:0] stage4_middle;
    reg [31:0] stage4_high;
    reg [31:0] stage4_literal;
    reg        stage4_valid;

    wire [1:0] slot_kind = literal ? SLOT_LITERAL : (read_go ? SLOT_READ : SLOT_IDLE);

    // Cores are gathered as an AND-OR over a one-hot select in groups of
    // eight, so the core read registers reach across the die into two LUT
    // levels only.
    reg [3*32-1:0] group_word;
    integer group, member;
    always @(*) begin
        group_word = {3*32{1'b0}};
        for (group = 0; group < 3; group = group + 1)
            for (member = 0; member < 8; member = member + 1)
                group_word[32*group +: 32] = group_word[32*group +: 32]
                    | (core_rd_data[32*(8*group+member) +: 32] & {32{stage3_select[8*group+member]}});
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stage1_kind     <= SLOT_IDLE;
            stage1_word     <= 32'd0;
            stage1_core     <= 5'd0;
            stage2_kind     <= SLOT_IDLE;
            stage2_word     <= 32'd0;
            stage2_core     <= 5'd0;
            stage3_kind     <= SLOT_IDLE;
            stage3_word     <= 32'd0;
            stage3_select   <= 24'd0;
            stage4_low      <= 32'd0;
            stage4_middle   <= 32'd0;
            stage4_high     <= 32'd0;
            stage4_literal  <= SYNC_WORD;
            stage4_valid    <= 1'b0;
        end else begin
            stage1_kind <= stall ? SLOT_READ : slot_kind;
            if (~stall) begin
                stage1_word <= head_data;
                stage1_core <= head_core;
            end

            stage2_kind <= stall ? SLOT_IDLE : stage1_kind;
            stage2_word <= stage1_word;
            stage2_core <= stage1_core;

            stage3_kind   <= stage2_kind;
            stage3_word   <= stage2_word;
            stage3_select <= (stage2_kind == SLOT_READ) ? (24'd1 << stage2_core) : 24'd0;

            stage4_low    <= group_word[31:0];
            stage4_middle <= group_word[63:32];
            stage4_high   <= group_word[95:64];
            case (stage3_kind)
                SLOT_LITERAL: stage4_literal <= stage3_word;
                SLOT_READ:    stage4_literal <= 32'd0;
                default:      stage4_literal <= SYNC_WORD;
            endcase
            stage4_valid <= (stage3_kind != SLOT_IDLE);
        end
    end

    assign word_data  = stage4_low | stage4_middle | stage4_high | stage4_literal;
    assign word_valid = stage4_valid;

endmodule
