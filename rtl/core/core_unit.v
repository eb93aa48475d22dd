// Clustering core with its input slots, centroid unit and output RAM
//
// The distributor writes whole modules into two input slots. The engine takes
// them in order, starting each once its first hit is in, and its records pass
// through the centroid unit into the output RAM at the module's blocks. Each
// started module holds one entry of a two-entry done queue, so a third module
// waits to start until the oldest done has been taken.
module core_unit #(
    parameter CORE_ID = 0
) (
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        in_valid,
    input  wire        in_desc,
    input  wire [31:0] in_data,
    output wire        in_slot_free,
    output wire        in_idle,
    output wire        done_valid,
    output wire [63:0] done_desc,
    output wire [15:0] done_cycles,
    input  wire        done_ready,
    input  wire        clk_out,
    input  wire [8:0]  rd_addr,
    output wire [31:0] rd_data
);

    // ---------------------------------------------------------------
    // input slots

    // The slot and done-queue tables and the registered hit count take the
    // core reset as well, only so that they can share logic tiles with the
    // control flops. The slot RAM, the descriptor ring and the output RAM
    // stay without one, because a reset would keep them out of RAM.

    reg  [1:0]  slot_used;
    reg  [1:0]  slot_ready;
    // Two-entry tables are kept in flops, which are cheaper to read than a
    // distributed RAM.
    (* ram_style = "logic" *) reg [8:0]  slot_hits [0:1];
    (* ram_style = "logic" *) reg [31:0] slot_desc1 [0:1];
    reg         write_slot;
    reg         start_slot;
    reg         free_slot;
    reg  [1:0]  write_phase;
    reg  [8:0]  write_hits;
    reg  [7:0]  write_index;

    localparam WRITE_IDLE = 2'd0;
    localparam WRITE_DESC1 = 2'd1;
    localparam WRITE_HITS = 2'd2;

    (* no_rw_check *) reg [20:0] slot_ram [0:511];
    reg  [20:0] slot_read;
    wire [8:0]  slot_address;
    wire        slot_write = in_valid && !in_desc && (write_phase == WRITE_HITS);

    always @(posedge clk_core) begin
        if (slot_write)
            slot_ram[{write_slot, write_index}] <= {in_data[3:0], in_data[11:4], in_data[20:12]};
        slot_read <= slot_ram[slot_address];
    end

    // Word 0 of the descriptor goes into a ring of four records, written in
    // module order and read at the head of the done queue. At most four modules
    // are between their first word and their done handshake, two in the slots
    // and two done records.
    reg  [19:0] desc_ring [0:3];
    reg  [1:0]  desc_write;
    reg  [1:0]  desc_done;

    always @(posedge clk_core) begin
        if (in_valid && in_desc && write_phase == WRITE_IDLE)
            desc_ring[desc_write] <= in_data[31:12];
    end

    wire        module_start;
    wire        module_end;
    wire [15:0] module_cycles;
    wire        module_cap;

    always @(posedge clk_core) begin
        if (rst_core) begin
            slot_used <= 2'b00;
            slot_ready <= 2'b00;
            write_slot <= 1'b0;
            start_slot <= 1'b0;
            free_slot <= 1'b0;
            write_phase <= WRITE_IDLE;
            write_hits <= 9'd0;
            write_index <= 8'd0;
            desc_write <= 2'd0;
            slot_hits[0] <= 9'd0;
            slot_hits[1] <= 9'd0;
            slot_desc1[0] <= 32'd0;
            slot_desc1[1] <= 32'd0;
        end else begin
            case (write_phase)
                WRITE_IDLE:
                    if (in_valid && in_desc) begin
                        slot_used[write_slot] <= 1'b1;
                        slot_hits[write_slot] <= in_data[8:0];
                        write_hits <= in_data[8:0];
                        write_phase <= WRITE_DESC1;
                    end
                WRITE_DESC1:
                    if (in_valid) begin
                        slot_desc1[write_slot] <= in_data;
                        desc_write <= desc_write + 2'd1;
                        write_index <= 8'd0;
                        if (write_hits == 9'd0) begin
                            slot_ready[write_slot] <= 1'b1;
                            write_slot <= ~write_slot;
                            write_phase <= WRITE_IDLE;
                        end else begin
                            write_phase <= WRITE_HITS;
                        end
                    end
                default:
                    if (slot_write) begin
                        write_index <= write_index + 8'd1;
                        // Ready from the first hit, so a module can start
                        // while the rest is still arriving. The engine fetches
                        // at most one hit a cycle from the cycle after the
                        // start, and the hits come on consecutive cycles, so
                        // every read finds its hit written.
                        if (write_index == 8'd0)
                            slot_ready[write_slot] <= 1'b1;
                        if ({1'b0, write_index} + 9'd1 == write_hits) begin
                            write_slot <= ~write_slot;
                            write_phase <= WRITE_IDLE;
                        end
                    end
            endcase

            if (module_start)
                start_slot <= ~start_slot;

            // a slot is free again a cycle after its module's last cycle
            if (module_end) begin
                slot_used[free_slot] <= 1'b0;
                slot_ready[free_slot] <= 1'b0;
                free_slot <= ~free_slot;
            end
        end
    end

    // ---------------------------------------------------------------
    // done queue, one entry per started module

    reg  [1:0]  queue_count;
    reg         queue_start;
    reg         queue_write;
    reg         queue_done;
    reg  [1:0]  entry_complete;
    reg  [31:0] entry_desc1 [0:1];
    reg  [8:0]  entry_words [0:1];
    reg  [1:0]  entry_split;
    reg  [1:0]  entry_cap;
    (* ram_style = "logic" *) reg [15:0] entry_cycles [0:1];

    wire handshake = done_valid && done_ready;

    // registered module ready
    // The engine's start test takes module_ready from a flop of its own, set
    // from the next values of the slot and queue flops. Taken straight from
    // those flops, which sit near the dispatch bus, the test ran from the
    // engine out to them and back within one cycle. A slot's ready bit
    // reaches module_ready one cycle after it is set, so that the dispatch
    // bus, which comes from across the die, stays out of the flop's input.
    // Its clear by module_end still counts at once.
    wire [1:0] slot_ready_next = module_end ? slot_ready & ~(2'b01 << free_slot) : slot_ready;
    wire       start_slot_next = start_slot ^ module_start;
    wire [1:0] queue_count_next = queue_count + {1'b0, module_start} - {1'b0, handshake};
    // two flops with one input, kept apart for the engine's two start tests
    wire       ready_next = slot_ready_next[start_slot_next] && (queue_count_next != 2'd2);
    reg        module_ready;
    reg        module_ready_copy;

    (* keep *)
    always @(posedge clk_core) begin
        if (rst_core)
            module_ready <= 1'b0;
        else
            module_ready <= ready_next;
    end

    (* keep *)
    always @(posedge clk_core) begin
        if (rst_core)
            module_ready_copy <= 1'b0;
        else
            module_ready_copy <= ready_next;
    end

    // The hit count and slot of the next module come from flops of their own
    // too. Taken from the slot table's read multiplexer, the engine's start
    // selects for its input, fetch and item counts sat beside the slot flops,
    // and the start test went out to them and back within one cycle. A slot's
    // hit count is written with its descriptor, and its ready bit is set no
    // earlier than the next cycle, so the count is in the table at least a
    // cycle before module_ready can rise for it. The slot copy is kept apart
    // from start_slot, which synthesis would merge it with.
    wire [8:0] start_hits_next = slot_hits[start_slot_next];
    reg  [8:0] module_hits;
    reg        module_slot;

    always @(posedge clk_core) begin
        if (rst_core)
            module_hits <= 9'd0;
        else
            module_hits <= start_hits_next;
    end

    (* keep *)
    always @(posedge clk_core) begin
        if (rst_core)
            module_slot <= 1'b0;
        else
            module_slot <= start_slot_next;
    end

`ifndef SYNTHESIS
    wire      ready_set = ((write_phase == WRITE_DESC1) && in_valid && (write_hits == 9'd0))
                        || (slot_write && (write_index == 8'd0));
    reg [1:0] ready_set_last;

    always @(posedge clk_core)
        ready_set_last <= {1'b0, ready_set} << write_slot;

    always @(posedge clk_core) begin
        if (!rst_core && module_ready !=
            (slot_ready[start_slot] && !ready_set_last[start_slot] && (queue_count != 2'd2)))
            $fatal(1, "core %0d: registered module_ready differs from the slot and queue flops", CORE_ID);
        if (!rst_core && module_slot != start_slot)
            $fatal(1, "core %0d: module_slot copy differs from start_slot", CORE_ID);
        if (!rst_core && module_ready && module_hits !== slot_hits[start_slot])
            $fatal(1, "core %0d: registered module_hits differs from the slot table", CORE_ID);
    end
`endif

    // ---------------------------------------------------------------
    // engine and centroid unit

    wire        record_valid;
    wire [1:0]  record_kind;
    wire [9:0]  record_origin_row;
    wire [7:0]  record_origin_column;
    wire [7:0]  record_count;
    wire [11:0] record_weight;
    wire [15:0] record_row_sum;
    wire [14:0] record_column_sum;
    wire        record_split;

    core_engine u_engine (
        .clk                  (clk_core),
        .rst                  (rst_core),
        .module_ready         (module_ready),
        .module_ready_copy    (module_ready_copy),
        .module_slot          (module_slot),
        .module_hits          (module_hits),
        .module_start         (module_start),
        .module_end           (module_end),
        .module_cycles        (module_cycles),
        .module_cap           (module_cap),
        .slot_address         (slot_address),
        .slot_data            (slot_read),
        .record_valid         (record_valid),
        .record_kind          (record_kind),
        .record_origin_row    (record_origin_row),
        .record_origin_column (record_origin_column),
        .record_count         (record_count),
        .record_weight        (record_weight),
        .record_row_sum       (record_row_sum),
        .record_column_sum    (record_column_sum),
        .record_split         (record_split)
    );

    wire        word_valid;
    wire        word_end;
    wire [31:0] word;

    core_centroid u_centroid (
        .clk              (clk_core),
        .rst              (rst_core),
        .in_valid         (record_valid),
        .in_kind          (record_kind),
        .in_origin_row    (record_origin_row),
        .in_origin_column (record_origin_column),
        .in_count         (record_count),
        .in_weight        (record_weight),
        .in_row_sum       (record_row_sum),
        .in_column_sum    (record_column_sum),
        .in_split         (record_split),
        .out_valid        (word_valid),
        .out_end          (word_end),
        .out_word         (word)
    );

    // ---------------------------------------------------------------
    // output RAM writer

    reg  [8:0]  word_index;
    reg         word_split;
    wire [31:0] block_list = entry_desc1[queue_write];
    wire [3:0]  block = block_list[{word_index[7:5], 2'b00} +: 4];
    wire        ram_write = word_valid && !word_end;

    (* no_rw_check *) reg [31:0] out_ram [0:511];
    reg  [31:0] out_read;
    reg  [31:0] out_word;

    always @(posedge clk_core) begin
        if (ram_write)
            out_ram[{block, word_index[4:0]}] <= word;
    end

    // The read data is registered once more beside the RAM, so the route to
    // the output sequencer starts at a flop and not at the block RAM's 5 ns
    // clock-to-output. rd_data follows rd_addr by two clk_out cycles.
    always @(posedge clk_out) begin
        out_read <= out_ram[rd_addr];
        out_word <= out_read;
    end

    assign rd_data = out_word;

    always @(posedge clk_core) begin
        if (rst_core) begin
            queue_count <= 2'd0;
            queue_start <= 1'b0;
            queue_write <= 1'b0;
            queue_done <= 1'b0;
            entry_complete <= 2'b00;
            word_index <= 9'd0;
            word_split <= 1'b0;
            desc_done <= 2'd0;
            entry_desc1[0] <= 32'd0;
            entry_desc1[1] <= 32'd0;
            entry_words[0] <= 9'd0;
            entry_words[1] <= 9'd0;
            entry_split <= 2'b00;
            entry_cap <= 2'b00;
            entry_cycles[0] <= 16'd0;
            entry_cycles[1] <= 16'd0;
        end else begin
            queue_count <= queue_count + {1'b0, module_start} - {1'b0, handshake};

            if (module_start) begin
                entry_desc1[queue_start] <= slot_desc1[start_slot];
                queue_start <= ~queue_start;
            end

            // T and the cap flag come a cycle after the module's last cycle, long
            // before its last words are written. The next module starts in the
            // last cycle at the earliest, so queue_start has not moved yet.
            if (module_end) begin
                entry_cycles[~queue_start] <= module_cycles;
                entry_cap[~queue_start] <= module_cap;
            end

            if (ram_write) begin
                word_index <= word_index + 9'd1;
                word_split <= word_split | word[30];
            end else if (word_valid) begin
                entry_words[queue_write] <= word_index;
                entry_split[queue_write] <= word_split;
                entry_complete[queue_write] <= 1'b1;
                queue_write <= ~queue_write;
                word_index <= 9'd0;
                word_split <= 1'b0;
            end

            if (handshake) begin
                entry_complete[queue_done] <= 1'b0;
                queue_done <= ~queue_done;
                desc_done <= desc_done + 2'd1;
            end
        end
    end

    // ---------------------------------------------------------------
    // ports, held low while the core is in reset

    assign in_slot_free = !rst_core && (slot_used != 2'b11);
    assign in_idle = !rst_core && (slot_used == 2'b00) && (queue_count != 2'd2);
    assign done_valid = !rst_core && entry_complete[queue_done];
    assign done_desc = {entry_desc1[queue_done], desc_ring[desc_done], entry_cap[queue_done],
                        entry_split[queue_done], 1'b0, entry_words[queue_done]};
    assign done_cycles = entry_cycles[queue_done];

`ifndef SYNTHESIS
    always @(posedge clk_core) begin
        if (!rst_core && in_valid && in_desc && write_phase == WRITE_IDLE && in_data[8:0] > 9'd256)
            $fatal(1, "core %0d: module of %0d hits does not fit an input slot", CORE_ID, in_data[8:0]);
        if (!rst_core && in_valid && in_desc && write_phase == WRITE_IDLE && slot_used == 2'b11)
            $fatal(1, "core %0d: module written with no free input slot", CORE_ID);
        if (!rst_core && in_valid && write_phase == WRITE_IDLE && !in_desc)
            $fatal(1, "core %0d: hit word outside a module", CORE_ID);
        if (!rst_core && in_valid && in_desc && write_phase == WRITE_HITS)
            $fatal(1, "core %0d: descriptor word inside a module's hits", CORE_ID);
        if (!rst_core && !in_valid && write_phase == WRITE_HITS)
            $fatal(1, "core %0d: gap in a module's hits", CORE_ID);
        if (!rst_core && module_start && queue_count == 2'd2)
            $fatal(1, "core %0d: module started with a full done queue", CORE_ID);
        if (!rst_core && word_valid && entry_complete[queue_write])
            $fatal(1, "core %0d: words for a module whose done is still queued", CORE_ID);
    end
`endif

endmodule
