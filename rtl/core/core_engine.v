// Pass sequencer of the clustering core
//
// A module is clustered in passes. Each pass places the window on the first hit
// of the merged source (old spill and leftover queues by double column, then the
// input slot), loads hits one per cycle, reads out the seed cluster, blocks what
// touches the edges, reads every other cluster, and writes the rest to the
// leftover queue. Every phase costs exactly the cycles of its rule, T counts them,
// and at the check points T >= CAP turns the module into a flush of single hits.
// Cells that are read go down a six-stage pipeline (R1 select, R2 encode, R3 ToT
// store, R4 weight, R5 and R6 products and sums) that ends in one record per cluster.
module core_engine #(
    parameter CAP = 512
) (
    input  wire        clk,
    input  wire        rst,

    // next module in the input slots
    input  wire        module_ready,
    input  wire        module_ready_copy,
    input  wire        module_slot,
    input  wire [8:0]  module_hits,
    output reg         module_start,
    output wire        module_end,
    output reg  [15:0] module_cycles,
    output reg         module_cap,

    // input slot read port, data one cycle after the address
    output wire [8:0]  slot_address,
    input  wire [20:0] slot_data,

    // records to the centroid unit
    output reg         record_valid,
    output reg  [1:0]  record_kind,
    output reg  [9:0]  record_origin_row,
    output reg  [7:0]  record_origin_column,
    output reg  [7:0]  record_count,
    output reg  [11:0] record_weight,
    output reg  [15:0] record_row_sum,
    output reg  [14:0] record_column_sum,
    output reg         record_split
);

    localparam KIND_CLUSTER = 2'd0;
    localparam KIND_SINGLE = 2'd1;
    localparam KIND_END = 2'd2;

    localparam GUARD = 10;

    // phases
    localparam ST_IDLE = 4'd0;
    localparam ST_START1 = 4'd1;
    localparam ST_START2 = 4'd2;
    localparam ST_LOAD = 4'd3;
    localparam ST_SEED = 4'd4;
    localparam ST_BLOCK1 = 4'd5;
    localparam ST_BLOCK = 4'd6;
    localparam ST_PICK = 4'd7;
    localparam ST_READ = 4'd8;
    localparam ST_LEFT = 4'd9;
    localparam ST_PREP = 4'd10;
    localparam ST_FLUSH = 4'd11;
    localparam ST_PICKED = 4'd12;

    localparam SRC_LEFT = 2'd0;
    localparam SRC_SPILL = 2'd1;
    localparam SRC_INPUT = 2'd2;

    reg [3:0] state;
    reg [3:0] state_next;
    reg [7:0] cells_held;
    reg       first_load;
    // T including the current cycle. After the last check below the cap a
    // module runs at most a Start, a load of 256 hits and a flush of 256 hits,
    // so T stays below CAP + 516.
    localparam COUNT_BITS = $clog2(CAP + 516);
    localparam [COUNT_BITS-1:0] CAP_LAST = CAP - 1;
    reg [COUNT_BITS-1:0] cycle_count;
    reg       slot;
    reg [8:0] hits_total;

    // cap_due always equals cycle_count >= CAP. It is a flop set as the count
    // passes CAP - 1, because a compare in front of the check points would add
    // a level to the phase and grid logic that it steers.
    reg       cap_due;

    // The Blocked phase ends in the first cycle that gains nothing, but the
    // 168-cell gain test is too slow to steer the phase in that cycle. The grid
    // registers it instead, and the BLOCK state then does the pick (or the flush
    // preparation) itself in the following cycle, so the cycle count is unchanged.
    wire block_exit;
    wire block_next;
    wire pick_next;
    wire prepare_early;
    wire prepare_on_empty;
    reg  block_cap;
    wire preparing = (state == ST_PREP) || (block_exit && block_cap);

    // grid
    wire        occupied;
    wire        select_empty;
    wire        found;
    wire        read_valid;
    wire [2:0]  read_column;
    wire [4:0]  read_row;
    wire [38:0] read_touch;
    wire        seed_enable;
    reg  [7:0]  load_column_hot;
    reg  [10:0] load_row_pair;
    reg         load_write;
    reg         load_row_odd;
    reg  [22:0] edge_right;
    reg  [7:0]  edge_above;
    reg  [7:0]  edge_below;

    core_grid u_grid (
        .clk             (clk),
        .rst             (rst),
        .load_column_hot (load_column_hot),
        .load_row_pair   (load_row_pair),
        .load_row_odd    (load_row_odd),
        .load_write      (load_write),
        .load_occupied   (occupied),
        .seed_enable     (seed_enable),
        .seed_readout    ((state == ST_SEED) && !cap_due),
        .block_next      (block_next),
        .pick_next       (pick_next),
        .prepare_early   (prepare_early),
        .prepare_on_empty(prepare_on_empty),
        .cap_due         (cap_due),
        .held_any        (cells_held != 8'd0),
        .edge_right      (edge_right),
        .edge_above      (edge_above),
        .edge_below      (edge_below),
        .select_empty    (select_empty),
        .block_exit      (block_exit),
        .found           (found),
        .read_valid      (read_valid),
        .read_column     (read_column),
        .read_row        (read_row),
        .read_touch      (read_touch)
    );

    // window origin, current and previous pass
    reg signed [9:0] origin_row;
    reg [7:0]        origin_column;
    reg [8:0]        guard_column;
    reg signed [9:0] last_origin_row;
    reg [3:0]        last_origin_column;
    reg [38:0]       touched;
    reg              seed_done;
    reg [38:0]       marks;
    reg [38:0]       last_marks;

    // queue counts
    reg [8:0] spill_count;
    reg [8:0] spill_old;
    reg [8:0] left_count;
    reg [8:0] input_left;
    reg [8:0] items_left;
    // items_left == 0 and == 1, kept as flops so that the start test does not
    // wait for the count's compares
    reg       items_none;
    reg       items_one;

    // head buffers: {mark, tot[3:0], column[7:0], row[8:0]}
    wire [21:0] spill_head;
    wire [21:0] left_head;
    wire [20:0] input_head;
    wire [1:0]  spill_buffered;
    wire [1:0]  left_buffered;
    wire [1:0]  input_buffered;

    // ---------------------------------------------------------------
    // load, stage A: merge the heads and consume one

    // the merge reads flops that say a count is not zero
    reg  spill_any;
    reg  spill_ready;
    reg  left_ready;
    reg  input_ready;
    wire left_first = (left_head[16:10] <= spill_head[16:10]) || !spill_ready;
    wire input_inside = first_load || ({1'b0, input_head[16:9]} < guard_column);

    wire loading = (state == ST_LOAD);
    wire take_left = loading && left_ready && left_first;
    wire take_spill = loading && spill_ready && !(left_ready && left_first);
    wire take_input = loading && !left_ready && !spill_ready && input_ready && input_inside;
    wire load_stop = loading && !take_left && !take_spill && !take_input;
    assign seed_enable = load_stop && !cap_due;

    wire [21:0] take_head = take_left ? left_head
                          : take_spill ? spill_head
                          : {1'b0, input_head};

    // window tests as plain bit tests, to keep them off the carry chains
    function beyond_row20(input [4:0] row);
        begin
            beyond_row20 = row[4] && (row[3] || (row[2] && (row[1] || row[0])));
        end
    endfunction

    function beyond_row21(input [4:1] row);
        begin
            beyond_row21 = row[4] && (row[3] || (row[2] && row[1]));
        end
    endfunction

    // Position of each head in the window, worked out before the merge picks one.
    // A consumed hit lies in window columns 0 to 9, so four bits of the column
    // difference are enough, and rows -317 to 337 fit ten.
    function [14:0] place(input [8:0] row, input [3:0] column, input signed [9:0] base_row,
                          input [3:0] base_column);
        reg [9:0] rel_row;
        reg [3:0] rel_column;
        reg       in_window;
        begin
            rel_row = {1'b0, row} - base_row;
            rel_column = column - base_column;
            in_window = !rel_column[3] && (rel_row[9:5] == 5'd0) && !beyond_row20(rel_row[4:0]);
            place = {in_window, rel_column, rel_row};
        end
    endfunction

    wire [14:0] left_place = place(left_head[8:0], left_head[12:9], origin_row, origin_column[3:0]);
    wire [14:0] spill_place = place(spill_head[8:0], spill_head[12:9], origin_row, origin_column[3:0]);
    wire [14:0] input_place = place(input_head[8:0], input_head[12:9], origin_row, origin_column[3:0]);
    wire [14:0] first_place = {1'b1, 3'd0, take_head[9], 10'd10};
    wire [14:0] take_place = first_load ? first_place
                           : take_left ? left_place
                           : take_spill ? spill_place
                           : input_place;

    // load, stage B: grid write and occupancy
    reg               lb_valid;
    reg [21:0]        lb_hit;
    reg               lb_from_spill;
    reg               lb_inside;
    reg [3:0]         lb_column;
    reg [9:0]         lb_row;

    // the cell is decoded in stage A so that the occupancy test starts from flops
    wire       take_any = take_left || take_spill || take_input;
    wire       take_inside = take_any && take_place[14];
    wire [2:0] take_column = take_place[12:10];
    wire [4:0] take_row = take_place[4:0];

    // The decode is not gated. The write enable is a flop of its own, which
    // keeps the window test off the 19 decode flops. Each decode bit is a
    // compare rather than a bit of a shift, because synthesis turns the shift
    // into a synchronous reset of each flop, each on a net of its own, and a
    // logic tile has one reset net for all its flops.
    //
    // For the same reason the data flops of the load and readout pipelines take
    // the core reset, although nothing reads them before they are written. A
    // flop without it cannot share a tile with the engine's control flops, and
    // in the full image the placer put such flops tens of tiles away.
    integer hot;
    always @(posedge clk) begin
        if (rst) begin
            load_write <= 1'b0;
            load_column_hot <= 8'd0;
            load_row_pair <= 11'd0;
            load_row_odd <= 1'b0;
        end else begin
            load_write <= take_inside;
            for (hot = 0; hot < 8; hot = hot + 1)
                load_column_hot[hot] <= take_column == hot[2:0];
            for (hot = 0; hot < 11; hot = hot + 1)
                load_row_pair[hot] <= take_row[4:1] == hot[3:0];
            load_row_odd <= take_row[0];
        end
    end

    // rows -1 to 21, the reach of the right edge vector
    function edge_rows(input [9:0] row);
        begin
            edge_rows = (row == 10'h3FF) || (row[9:5] == 5'd0 && !beyond_row21(row[4:1]));
        end
    endfunction

    // previous pass marks, looked up for old spill entries
    function mark_lookup(input [8:0] row, input [3:0] column, input signed [9:0] base_row,
                         input [3:0] base_column, input [38:0] set);
        reg [9:0] rel_row;
        reg [3:0] rel_column;
        reg [4:0] right_bit;
        begin
            rel_row = {1'b0, row} - base_row;
            rel_column = column - base_column;
            right_bit = rel_row[4:0] + 5'd1;
            mark_lookup = 1'b0;
            if (rel_column == 4'd8 && edge_rows(rel_row))
                mark_lookup = set[{1'b0, right_bit[4:0]}];
            else if (!rel_column[3] && rel_row == 10'h3FF)
                mark_lookup = set[6'd23 + {3'd0, rel_column[2:0]}];
            else if (!rel_column[3] && rel_row == 10'd21)
                mark_lookup = set[6'd31 + {3'd0, rel_column[2:0]}];
        end
    endfunction

    // load, stage C: ToT store or spill queue, edge vectors
    reg               lc_valid;
    reg [21:0]        lc_hit;
    reg               lc_inside;
    reg               lc_occupied;
    reg [3:0]         lc_column;
    reg [9:0]         lc_row;

    wire lc_write_cell = lc_valid && lc_inside && !lc_occupied;
    wire lc_spill = lc_valid && !lc_write_cell;

    always @(posedge clk) begin
        if (rst) begin
            lb_valid <= 1'b0;
            lc_valid <= 1'b0;
            lb_hit <= 22'd0;
            lb_from_spill <= 1'b0;
            {lb_inside, lb_column, lb_row} <= 15'd0;
            lc_hit <= 22'd0;
            lc_inside <= 1'b0;
            lc_occupied <= 1'b0;
            lc_column <= 4'd0;
            lc_row <= 10'd0;
        end else begin
            lb_valid <= take_left || take_spill || take_input;
            lc_valid <= lb_valid;
            lb_hit <= take_head;
            lb_from_spill <= take_spill;
            {lb_inside, lb_column, lb_row} <= take_place;
            lc_hit <= {lb_hit[21] | (lb_from_spill & mark_lookup(lb_hit[8:0], lb_hit[12:9], last_origin_row,
                                                                 last_origin_column, last_marks)),
                       lb_hit[20:0]};
            lc_inside <= lb_inside;
            lc_occupied <= occupied;
            lc_column <= lb_column;
            lc_row <= lb_row;
        end
    end

    // ---------------------------------------------------------------
    // circular buffer: spill ring at 0..255, leftover ring at 256..511

    (* no_rw_check *) reg [21:0] ring [0:511];
    reg  [7:0]  spill_write_pointer;
    reg  [7:0]  spill_fetch_pointer;
    reg  [7:0]  spill_old_end;
    reg  [7:0]  left_write_pointer;
    reg  [7:0]  left_fetch_pointer;
    reg         ring_write;
    reg  [8:0]  ring_write_address;
    reg  [21:0] ring_write_data;
    reg  [8:0]  ring_read_address;
    reg  [21:0] ring_read_data;
    reg  [21:0] ring_forward_data;
    reg         ring_forward;
    reg         spill_fill;
    reg         left_fill;
    reg         popped_left;
    reg         popped_spill;

    // R3 leftover write, filled in below
    wire        left_write;
    wire [21:0] left_write_data;

    always @(*) begin
        ring_write = lc_spill || left_write;
        ring_write_address = lc_spill ? {1'b0, spill_write_pointer} : {1'b1, left_write_pointer};
        ring_write_data = lc_spill ? lc_hit : left_write_data;
    end

    always @(posedge clk) begin
        if (ring_write)
            ring[ring_write_address] <= ring_write_data;
        ring_read_data <= ring[ring_read_address];
    end

    // fetch choice: refill what the merge just took, otherwise top up the leftover
    // buffer first and then the spill buffer
    wire left_room = ({1'b0, left_buffered} + {2'b00, left_fill}) <= 3'd2;
    wire spill_room = ({1'b0, spill_buffered} + {2'b00, spill_fill}) <= 3'd2;
    wire left_pending = (left_fetch_pointer != left_write_pointer) || left_write;
    wire spill_pending = loading ? (spill_fetch_pointer != spill_old_end)
                                 : ((spill_fetch_pointer != spill_write_pointer) || lc_spill);
    wire fetch_left = (popped_left && left_pending)
                    || (!(popped_spill && spill_pending) && left_room && left_pending);
    wire fetch_spill = !fetch_left && spill_pending && ((popped_spill && loading) || spill_room);

    always @(*) begin
        ring_read_address = fetch_left ? {1'b1, left_fetch_pointer} : {1'b0, spill_fetch_pointer};
    end

    always @(posedge clk) begin
        if (rst) begin
            spill_fill <= 1'b0;
            left_fill <= 1'b0;
            ring_forward <= 1'b0;
            spill_write_pointer <= 8'd0;
            spill_fetch_pointer <= 8'd0;
            left_write_pointer <= 8'd0;
            left_fetch_pointer <= 8'd0;
            popped_left <= 1'b0;
            popped_spill <= 1'b0;
        end else begin
            spill_fill <= fetch_spill;
            left_fill <= fetch_left;
            // a fetch of the entry written in the same cycle takes the write data
            ring_forward <= ring_write && (ring_write_address == ring_read_address)
                            && (fetch_left || fetch_spill);
            if (lc_spill)
                spill_write_pointer <= spill_write_pointer + 8'd1;
            if (left_write)
                left_write_pointer <= left_write_pointer + 8'd1;
            if (fetch_spill)
                spill_fetch_pointer <= spill_fetch_pointer + 8'd1;
            if (fetch_left)
                left_fetch_pointer <= left_fetch_pointer + 8'd1;
            popped_left <= take_left;
            popped_spill <= take_spill;
        end
        if (rst)
            ring_forward_data <= 22'd0;
        else
            ring_forward_data <= ring_write_data;
    end

    wire [21:0] ring_fill_data = ring_forward ? ring_forward_data : ring_read_data;

    // R3 pops of flushed queue entries, filled in below
    wire flush_pop_left;
    wire flush_pop_spill;
    wire flush_pop_input;

    core_fetch #(.WIDTH(22)) u_left_head (
        .clk       (clk),
        .rst       (rst),
        .fill      (left_fill),
        .fill_data (ring_fill_data),
        .pop       (take_left || flush_pop_left),
        .head      (left_head),
        .count     (left_buffered)
    );

    core_fetch #(.WIDTH(22)) u_spill_head (
        .clk       (clk),
        .rst       (rst),
        .fill      (spill_fill),
        .fill_data (ring_fill_data),
        .pop       (take_spill || flush_pop_spill),
        .head      (spill_head),
        .count     (spill_buffered)
    );

    // input slot, fetched ahead within the module
    reg  [8:0] input_fetch_pointer;
    reg        input_fill;
    wire       input_room = ({1'b0, input_buffered} + {2'b00, input_fill}) <= 3'd2;
    reg        fetch_more;
    wire       fetch_input = input_room && fetch_more && (state != ST_IDLE);
    wire [8:0] input_fetch_next = input_fetch_pointer + 9'd1;

    assign slot_address = {slot, input_fetch_pointer[7:0]};

    always @(posedge clk) begin
        if (rst)
            input_fill <= 1'b0;
        else
            input_fill <= fetch_input;
    end

    core_fetch #(.WIDTH(21)) u_input_head (
        .clk       (clk),
        .rst       (rst),
        .fill      (input_fill),
        .fill_data (slot_data),
        .pop       (take_input || flush_pop_input),
        .head      (input_head),
        .count     (input_buffered)
    );

    // ---------------------------------------------------------------
    // ToT store, written by the load and read at R2

    // a read (R2) and a write (load stage C) never fall in the same cycle
    (* ram_style = "block", no_rw_check *) reg [4:0] tot_store [0:255];
    reg  [4:0] tot_read;
    wire [7:0] tot_read_address = {read_column, read_row};

    always @(posedge clk) begin
        if (lc_write_cell)
            tot_store[{lc_column[2:0], lc_row[4:0]}] <= {lc_hit[21], lc_hit[20:17]};
        tot_read <= tot_store[tot_read_address];
    end

    // readout pipeline state read by the sequencing below
    localparam MODE_SEED = 2'd0;
    localparam MODE_OTHER = 2'd1;
    localparam MODE_LEFT = 2'd2;
    localparam MODE_FLUSH = 2'd3;

    reg        r2_end;
    reg        r2_queue;
    reg [1:0]  r2_source;
    reg        r2_module_end;
    reg [1:0]  r2_mode;
    wire       r2_seed_read = read_valid && (r2_mode == MODE_SEED);

    // ---------------------------------------------------------------
    // phase sequencing

    // The cycle after a pick reads the cluster it found, or else it is the
    // first leftover cycle.
    wire picked_cluster = (state == ST_PICKED) && found;
    wire picked_none = (state == ST_PICKED) && !found;
    wire reading = (state == ST_SEED) || (state == ST_READ) || picked_cluster;

    // The grid registers these three, so they are decoded straight from the
    // state rather than from state_next, which is a longer path.
    assign block_next = ((state == ST_SEED) && select_empty && !cap_due) || (state == ST_BLOCK1)
                      || ((state == ST_BLOCK) && !block_exit);
    assign pick_next = ((state == ST_READ) || picked_cluster) && select_empty && !cap_due;
    assign prepare_early = cap_due && (load_stop || (picked_none && cells_held == 8'd0));
    assign prepare_on_empty = cap_due && (reading || state == ST_LEFT);
    wire cluster_end = reading && select_empty;
    wire source_empty = !spill_any && !left_ready && !input_ready;
    // The flush reads the cells first. No load write is in flight by then, so
    // the cells not yet read are the held count less the read of the last cycle.
    wire flush_queue = (state == ST_FLUSH) && (cells_held[7:1] == 7'd0) && (cells_held[0] == read_valid);
    wire [1:0] flush_source = left_ready ? SRC_LEFT : spill_any ? SRC_SPILL : SRC_INPUT;
    wire last_cycle = ((state == ST_START2) && source_empty)
                    || (preparing && items_none)
                    || ((state == ST_FLUSH) && items_one);
    wire start_possible = (state == ST_IDLE) || last_cycle;
    wire begin_module = module_ready && start_possible;
    // The start flag for the core unit is formed again from a second ready
    // flop, so that the start test that steers the engine's resets has no load
    // out at the unit's slot and done-queue flops.
    wire begin_copy = module_ready_copy && start_possible;

    always @(*) begin
        state_next = state;
        case (state)
            ST_IDLE:   state_next = ST_IDLE;
            ST_START1: state_next = ST_START2;
            ST_START2: state_next = ST_LOAD;
            ST_LOAD:   if (load_stop) state_next = cap_due ? ST_PREP : ST_SEED;
            ST_SEED:   if (select_empty) state_next = cap_due ? ST_PREP : ST_BLOCK1;
            ST_BLOCK1: state_next = ST_BLOCK;
            ST_BLOCK:  if (block_exit) state_next = block_cap ? ST_FLUSH : ST_PICKED;
            ST_PICK:   state_next = ST_PICKED;
            ST_READ:   if (select_empty) state_next = cap_due ? ST_PREP : ST_PICK;
            ST_PICKED:
                if (found)
                    state_next = select_empty ? (cap_due ? ST_PREP : ST_PICK) : ST_READ;
                else if (cells_held == 8'd0)
                    state_next = cap_due ? ST_PREP : ST_START1;
                else
                    state_next = ST_LEFT;
            ST_LEFT:   if (select_empty) state_next = cap_due ? ST_PREP : ST_START1;
            ST_PREP:   state_next = ST_FLUSH;
            default:   state_next = state;
        endcase
        if (last_cycle)
            state_next = ST_IDLE;
        if (begin_module)
            state_next = ST_START1;
    end

    // The end of a module, its T and its cap flag reach the core unit a cycle
    // after the last cycle, from flops of their own. The unit's slot and done
    // queue flops sit near the dispatch bus, and a cycle count or end test that
    // also fed them was placed out there, away from the engine's resets.
    // The end flop is kept apart from end_marker, which has the same input.
    reg end_copy;

    (* keep *)
    always @(posedge clk) begin
        if (rst)
            end_copy <= 1'b0;
        else
            end_copy <= last_cycle;
    end

    always @(posedge clk) begin
        if (rst) begin
            module_cycles <= 16'd0;
            module_cap <= 1'b0;
        end else begin
            module_cycles <= {{(16-COUNT_BITS){1'b0}}, cycle_count};
            module_cap <= preparing || (state == ST_FLUSH);
        end
    end

    assign module_end = end_copy;

    // the end marker enters R1 in the cycle after the last one, which never reads
    reg        end_marker;

    always @(posedge clk) begin
        if (rst) begin
            state <= ST_IDLE;
            module_start <= 1'b0;
        end else begin
            state <= state_next;
            module_start <= begin_copy;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (rst)
            end_marker <= 1'b0;
        else
            end_marker <= last_cycle;
    end

    // module and pass bookkeeping
    always @(posedge clk) begin
        if (rst) begin
            first_load <= 1'b0;
            cycle_count <= {COUNT_BITS{1'b0}};
            cap_due <= (CAP == 0);
            slot <= 1'b0;
            hits_total <= 9'd0;
            input_fetch_pointer <= 9'd0;
            fetch_more <= 1'b0;
        end else begin
            if (begin_module) begin
                cycle_count <= {{(COUNT_BITS-1){1'b0}}, 1'b1};
                cap_due <= (CAP <= 1);
                slot <= module_slot;
                hits_total <= module_hits;
                input_fetch_pointer <= 9'd0;
                fetch_more <= (module_hits != 9'd0);
            end else begin
                if (state != ST_IDLE) begin
                    cycle_count <= cycle_count + 1'b1;
                    if (cycle_count == CAP_LAST)
                        cap_due <= 1'b1;
                end
                if (fetch_input) begin
                    input_fetch_pointer <= input_fetch_next;
                    fetch_more <= (input_fetch_next != hits_total);
                end
            end
            if (state == ST_START2)
                first_load <= 1'b1;
            else if (loading)
                first_load <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            block_cap <= 1'b0;
        else
            block_cap <= cap_due;
    end

    // origin, marks and edge vectors
    wire [8:0] first_row = take_head[8:0];
    // Edge bits set by a spill. Right bit k stands for window row k - 1, and
    // the bits are set by their enables like the touched vector below.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] spill_row_hot = 32'd1 << lc_row[4:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  spill_column_hot = 8'd1 << lc_column[2:0];
    wire        right_spill = lc_spill && lc_column == 4'd8 && edge_rows(lc_row);
    wire        above_spill = lc_spill && !lc_column[3] && lc_row == 10'h3FF;
    wire        below_spill = lc_spill && !lc_column[3] && lc_row == 10'd21;
    wire [22:0] right_set = {23{right_spill}} & {spill_row_hot[21:0], spill_row_hot[31]};
    wire [7:0]  above_set = {8{above_spill}} & spill_column_hot;
    wire [7:0]  below_set = {8{below_spill}} & spill_column_hot;

    // Every read of the pass sets the edge bits it touches, and the mark set is
    // a copy taken in the cycle after the seed readout ends, before any other
    // read reaches R2. The bits are set by their enables and cleared by the
    // synchronous reset, so none of them needs a LUT.
    integer bit_index;
    always @(posedge clk) begin
        if (rst || begin_module || state == ST_START1) begin
            touched <= 39'd0;
        end else begin
            for (bit_index = 0; bit_index < 39; bit_index = bit_index + 1)
                if (read_touch[bit_index])
                    touched[bit_index] <= 1'b1;
        end

        if (rst)
            seed_done <= 1'b0;
        else
            seed_done <= (state == ST_SEED) && select_empty;

        if (rst || begin_module) begin
            marks <= 39'd0;
            last_marks <= 39'd0;
        end else begin
            if (seed_done)
                marks <= touched;
            if (state == ST_START1)
                last_marks <= marks;
        end

        if (rst) begin
            last_origin_row <= 10'sd0;
            last_origin_column <= 4'd0;
            origin_row <= 10'sd0;
            origin_column <= 8'd0;
            guard_column <= 9'd0;
        end else begin
            if (state == ST_START1) begin
                last_origin_row <= origin_row;
                last_origin_column <= origin_column[3:0];
            end
            if (loading && first_load) begin
                origin_row <= $signed({1'b0, first_row}) - 10'sd10;
                origin_column <= {take_head[16:10], 1'b0};
                guard_column <= {1'b0, take_head[16:10], 1'b0} + GUARD;
            end
        end

        if (rst || state == ST_START1) begin
            edge_right <= 23'd0;
            edge_above <= 8'd0;
            edge_below <= 8'd0;
        end else begin
            for (bit_index = 0; bit_index < 23; bit_index = bit_index + 1)
                if (right_set[bit_index])
                    edge_right[bit_index] <= 1'b1;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                if (above_set[bit_index])
                    edge_above[bit_index] <= 1'b1;
                if (below_set[bit_index])
                    edge_below[bit_index] <= 1'b1;
            end
        end
    end

    // Counts are updated from the registered read flag a cycle after the read,
    // so that nothing waits for the end of the selection chain. They are only
    // looked at in cycles where the last read is at least a cycle old.
    wire left_read = read_valid && (r2_mode == MODE_LEFT);
    wire cluster_read = read_valid && (r2_mode == MODE_SEED || r2_mode == MODE_OTHER);
    wire queue_item = flush_queue;
    wire take_queue_left = take_left || (queue_item && flush_source == SRC_LEFT);
    wire take_queue_spill = take_spill || (queue_item && flush_source == SRC_SPILL);
    wire take_queue_input = take_input || (queue_item && flush_source == SRC_INPUT);

    // up and down by one on a single adder
    function [8:0] step(input up, input down);
        begin
            step = {{8{down & ~up}}, up ^ down};
        end
    endfunction

    // Whether a count is non-zero after a step of at most one, without waiting
    // for the adder. The flags equal count != 0 in every cycle.
    function nonzero_after(input [8:0] count, input up, input down);
        begin
            nonzero_after = (count[8:1] != 8'd0) || (count[0] && !(down && !up)) || (up && !down);
        end
    endfunction

    wire [8:0] spill_count_next = spill_count + step(lc_spill, take_queue_spill);
    wire [8:0] spill_old_next = (state == ST_START1) ? spill_count : spill_old - {8'd0, take_spill};
    wire [8:0] left_count_next = left_count + step(left_read, take_queue_left);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] held_step = step(lc_write_cell, read_valid);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0] input_left_next = begin_module ? module_hits : input_left - {8'd0, take_queue_input};
    // the flush emits one hit in each of its cycles
    wire       item_step = cluster_read || state == ST_FLUSH;

    always @(posedge clk) begin
        if (rst) begin
            spill_count <= 9'd0;
            spill_old <= 9'd0;
            left_count <= 9'd0;
            input_left <= 9'd0;
            spill_any <= 1'b0;
            spill_ready <= 1'b0;
            left_ready <= 1'b0;
            input_ready <= 1'b0;
            items_left <= 9'd0;
            items_none <= 1'b1;
            items_one <= 1'b0;
            cells_held <= 8'd0;
            spill_old_end <= 8'd0;
        end else begin
            spill_count <= spill_count_next;
            spill_old <= spill_old_next;
            left_count <= left_count_next;
            input_left <= input_left_next;
            spill_any <= nonzero_after(spill_count, lc_spill, take_queue_spill);
            spill_ready <= (state == ST_START1) ? spill_any : nonzero_after(spill_old, 1'b0, take_spill);
            left_ready <= nonzero_after(left_count, left_read, take_queue_left);
            input_ready <= begin_module ? (module_hits != 9'd0) : nonzero_after(input_left, 1'b0, take_queue_input);
            if (state == ST_START1)
                spill_old_end <= spill_write_pointer;
            cells_held <= cells_held + held_step[7:0];
            if (begin_module) begin
                items_left <= module_hits;
                items_none <= (module_hits == 9'd0);
                items_one <= (module_hits == 9'd1);
            end else begin
                items_left <= items_left - {8'd0, item_step};
                if (item_step) begin
                    items_none <= items_one;
                    items_one <= (items_left == 9'd2);
                end
            end
        end
    end

    // ---------------------------------------------------------------
    // readout pipeline

    // R2

    // The mode bits are formed as gates, not as a select of constants, which
    // synthesis would turn into a reset net of their own.
    wire mode_seed = (state == ST_SEED);
    wire mode_other = (state == ST_READ) || picked_cluster;
    wire mode_left = (state == ST_LEFT) || picked_none;

    always @(posedge clk) begin
        if (rst) begin
            r2_end <= 1'b0;
            r2_queue <= 1'b0;
            r2_module_end <= 1'b0;
        end else begin
            r2_end <= cluster_end;
            r2_queue <= queue_item;
            r2_module_end <= end_marker;
        end
        if (rst) begin
            r2_source <= SRC_LEFT;
            r2_mode <= MODE_SEED;
        end else begin
            r2_source <= flush_source;
            r2_mode <= {!mode_seed && !mode_other, !mode_seed && (mode_other || !mode_left)};
        end
    end

    // R3
    reg        r3_read;
    reg        r3_end;
    reg        r3_queue;
    reg [1:0]  r3_source;
    reg        r3_module_end;
    reg [1:0]  r3_mode;
    reg [2:0]  r3_column;
    reg [4:0]  r3_row;
    reg [9:0]  r3_abs_row;
    reg [7:0]  r3_abs_column;
    reg        r3_touch;

    // With no cell read, the position is zero and the sum is the origin, which
    // is what a cluster end carries down the pipeline.
    wire [9:0] r2_abs_row = origin_row + {5'd0, read_row};

    always @(posedge clk) begin
        if (rst) begin
            r3_read <= 1'b0;
            r3_end <= 1'b0;
            r3_queue <= 1'b0;
            r3_module_end <= 1'b0;
        end else begin
            r3_read <= read_valid;
            r3_end <= r2_end;
            r3_queue <= r2_queue;
            r3_module_end <= r2_module_end;
        end
        if (rst) begin
            r3_source <= SRC_LEFT;
            r3_mode <= MODE_SEED;
            r3_column <= 3'd0;
            r3_row <= 5'd0;
            r3_abs_row <= 10'd0;
            r3_abs_column <= 8'd0;
            r3_touch <= 1'b0;
        end else begin
            r3_source <= r2_source;
            r3_mode <= r2_mode;
            r3_column <= read_column;
            r3_row <= read_row;
            r3_abs_row <= r2_abs_row;
            r3_abs_column <= origin_column + {5'd0, read_column};
            r3_touch <= r2_seed_read && (read_touch != 39'd0);
        end
    end

    assign left_write = r3_read && (r3_mode == MODE_LEFT);
    assign left_write_data = {tot_read, r3_abs_column, r3_abs_row[8:0]};
    assign flush_pop_left = r3_queue && (r3_source == SRC_LEFT);
    assign flush_pop_spill = r3_queue && (r3_source == SRC_SPILL);
    assign flush_pop_input = r3_queue && (r3_source == SRC_INPUT);

    wire        queue_mark = (r3_source == SRC_LEFT) ? left_head[21]
                           : (r3_source == SRC_SPILL) ? spill_head[21] : 1'b0;
    wire [16:0] queue_place = (r3_source == SRC_LEFT) ? left_head[16:0]
                            : (r3_source == SRC_SPILL) ? spill_head[16:0] : input_head[16:0];

    // R4
    reg        r4_accumulate;
    reg        r4_single;
    reg        r4_end;
    reg        r4_module_end;
    reg [4:0]  r4_weight;
    reg [2:0]  r4_column;
    reg [4:0]  r4_row;
    reg        r4_split;
    reg [9:0]  r4_place_row;
    reg [7:0]  r4_place_column;

    always @(posedge clk) begin
        if (rst) begin
            r4_accumulate <= 1'b0;
            r4_single <= 1'b0;
            r4_end <= 1'b0;
            r4_module_end <= 1'b0;
        end else begin
            r4_accumulate <= r3_read && (r3_mode == MODE_SEED || r3_mode == MODE_OTHER);
            r4_single <= (r3_read && r3_mode == MODE_FLUSH) || r3_queue;
            r4_end <= r3_end;
            r4_module_end <= r3_module_end;
        end
        if (rst) begin
            r4_weight <= 5'd0;
            r4_column <= 3'd0;
            r4_row <= 5'd0;
            r4_split <= 1'b0;
            r4_place_row <= 10'd0;
            r4_place_column <= 8'd0;
        end else begin
            r4_weight <= {1'b0, tot_read[3:0]} + 5'd1;
            r4_column <= r3_column;
            r4_row <= r3_row;
            r4_split <= r3_queue ? queue_mark : (tot_read[4] | r3_touch);
            r4_place_row <= {r3_abs_row[9] & !r3_queue, r3_queue ? queue_place[8:0] : r3_abs_row[8:0]};
            r4_place_column <= r3_queue ? queue_place[16:9] : r3_abs_column;
        end
    end

    // R5 and R6. One multiplier forms both weighted positions at once, w c in
    // bits 15..9 and w r in bits 8..0, since w r stays below 2^9.
    reg        r5_accumulate;
    reg        r5_single;
    reg        r5_end;
    reg        r5_module_end;
    reg [4:0]  r5_weight;
    reg [2:0]  r5_column;
    reg [4:0]  r5_row;
    reg        r5_split;
    reg [9:0]  r5_place_row;
    reg [7:0]  r5_place_column;

    always @(posedge clk) begin
        if (rst) begin
            r5_accumulate <= 1'b0;
            r5_single <= 1'b0;
            r5_end <= 1'b0;
            r5_module_end <= 1'b0;
        end else begin
            r5_accumulate <= r4_accumulate;
            r5_single <= r4_single;
            r5_end <= r4_end;
            r5_module_end <= r4_module_end;
        end
        if (rst) begin
            r5_weight <= 5'd0;
            r5_column <= 3'd0;
            r5_row <= 5'd0;
            r5_split <= 1'b0;
            r5_place_row <= 10'd0;
            r5_place_column <= 8'd0;
        end else begin
            r5_weight <= r4_weight;
            r5_column <= r4_column;
            r5_row <= r4_row;
            r5_split <= r4_split;
            r5_place_row <= r4_place_row;
            r5_place_column <= r4_place_column;
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] r5_product = r5_weight * {r5_column, 4'd0, r5_row};
    /* verilator lint_on UNUSEDSIGNAL */

    reg        r6_accumulate;
    reg        r6_single;
    reg        r6_end;
    reg        r6_module_end;
    reg [4:0]  r6_weight;
    reg [8:0]  r6_row_product;
    reg [6:0]  r6_column_product;
    reg        r6_split;
    reg [9:0]  r6_place_row;
    reg [7:0]  r6_place_column;

    always @(posedge clk) begin
        if (rst) begin
            r6_accumulate <= 1'b0;
            r6_single <= 1'b0;
            r6_end <= 1'b0;
            r6_module_end <= 1'b0;
        end else begin
            r6_accumulate <= r5_accumulate;
            r6_single <= r5_single;
            r6_end <= r5_end;
            r6_module_end <= r5_module_end;
        end
        if (rst) begin
            r6_weight <= 5'd0;
            r6_row_product <= 9'd0;
            r6_column_product <= 7'd0;
            r6_split <= 1'b0;
            r6_place_row <= 10'd0;
            r6_place_column <= 8'd0;
        end else begin
            r6_weight <= r5_weight;
            r6_row_product <= r5_product[8:0];
            r6_column_product <= r5_product[15:9];
            r6_split <= r5_split;
            r6_place_row <= r5_place_row;
            r6_place_column <= r5_place_column;
        end
    end

    // cluster sums
    reg [7:0]  sum_count;
    reg [11:0] sum_weight;
    reg [15:0] sum_row;
    reg [14:0] sum_column;
    reg        sum_split;

    always @(posedge clk) begin
        if (rst || r6_end) begin
            sum_count <= 8'd0;
            sum_weight <= 12'd0;
            sum_row <= 16'd0;
            sum_column <= 15'd0;
            sum_split <= 1'b0;
        end else if (r6_accumulate) begin
            sum_count <= sum_count + 8'd1;
            sum_weight <= sum_weight + {7'd0, r6_weight};
            sum_row <= sum_row + {7'd0, r6_row_product};
            sum_column <= sum_column + {8'd0, r6_column_product};
            sum_split <= sum_split | r6_split;
        end
    end


    // records
    always @(posedge clk) begin
        if (rst) begin
            record_valid <= 1'b0;
            record_kind <= KIND_CLUSTER;
            record_origin_row <= 10'd0;
            record_origin_column <= 8'd0;
            record_count <= 8'd0;
            record_weight <= 12'd0;
            record_row_sum <= 16'd0;
            record_column_sum <= 15'd0;
            record_split <= 1'b0;
        end else begin
            record_valid <= r6_end || r6_single || r6_module_end;
            record_kind <= r6_end ? KIND_CLUSTER : r6_single ? KIND_SINGLE : KIND_END;
            record_origin_row <= r6_place_row;
            record_origin_column <= r6_place_column;
            record_count <= {sum_count[7:1] & {7{!r6_single}}, sum_count[0] | r6_single};
            record_weight <= sum_weight;
            record_row_sum <= sum_row;
            record_column_sum <= sum_column;
            record_split <= r6_single ? r6_split : sum_split;
        end
    end

`ifndef SYNTHESIS
    // simulation checks of the rules the load relies on
    reg [255:0] written;
    always @(posedge clk) begin
        if (rst || state == ST_START1)
            written <= 256'd0;
        else if (lc_write_cell)
            written[{lc_column[2:0], lc_row[4:0]}] <= 1'b1;

        if (!rst && lb_valid && (lb_hit[16:9] < origin_column || lb_hit[16:9] > origin_column + 8'd9))
            $fatal(1, "core_engine: loaded hit (row %0d, column %0d) lies left of origin column %0d",
                   lb_hit[8:0], lb_hit[16:9], origin_column);
        if (!rst && lc_write_cell && written[{lc_column[2:0], lc_row[4:0]}])
            $fatal(1, "core_engine: cell (%0d, %0d) written twice in one load", lc_column, lc_row);
        if (!rst && (take_left || take_spill) && {1'b0, take_head[16:9]} >= guard_column && !first_load)
            $fatal(1, "core_engine: load would stop on a queue entry");
        if (!rst && lc_spill && left_write)
            $fatal(1, "core_engine: spill and leftover writes in one cycle");
        if (!rst && state == ST_FLUSH && ((cells_held != {7'd0, read_valid}) != !select_empty))
            $fatal(1, "core_engine: flush cell count and selection disagree");
        if (!rst && cluster_read && (preparing || state == ST_FLUSH))
            $fatal(1, "core_engine: cluster read counted in the flush");
        if (!rst && begin_copy != begin_module)
            $fatal(1, "core_engine: start copy differs from the start test");
        if (!rst && (items_none != (items_left == 9'd0) || items_one != (items_left == 9'd1)))
            $fatal(1, "core_engine: item flags differ from the item count");
        if (!rst && read_valid && r2_mode == MODE_OTHER && read_touch != 39'd0)
            $fatal(1, "core_engine: cluster next to an edge hit outside the seed readout");
    end
`endif

endmodule
