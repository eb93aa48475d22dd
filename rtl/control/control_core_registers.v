// Core-domain registers: per-link state and counters, events and pool
// The address is held stable from before the request toggle arrives, so it is
// decoded a cycle ahead into registers and the take cycle only selects. The
// event counters live in the core counter bank, and a read of one is answered
// late by the bank.
module control_core_registers #(
    parameter [7:0] CORES = 8'd24
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         take,
    input  wire         write,
    input  wire [7:0]   address,
    // only bit 0 of CORE_CLEAR is used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [2:0]   status,
    output reg  [31:0]  read_data,
    output wire         late,
    output reg  [6:0]   bank_index,
    output reg  [81:0]  count_step,
    output wire         clear,

    // the overflow bits are not shown in this block
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  link_status,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]   link_down,
    input  wire [3:0]   rx_activity,
    input  wire [27:0]  decoder_count_pulse,
    input  wire [45:0]  event_count_pulse,
    input  wire [8:0]   event_cluster_add,
    input  wire [7:0]   event_link_state,
    input  wire [95:0]  event_last_header,
    input  wire [7:0]   event_open,
    input  wire [24:0]  event_oldest,
    input  wire [24:0]  event_newest,
    input  wire [5:0]   event_free_slots,
    input  wire         event_module_done,
    input  wire [15:0]  event_module_cycles,
    input  wire [23:0]  core_idle
);

    localparam [2:0] STATUS_DONE      = 3'd0;
    localparam [2:0] STATUS_NONE      = 3'd1;
    localparam [2:0] STATUS_READ_ONLY = 3'd2;

    // address decode, one cycle ahead
    localparam [3:0] KIND_NONE       = 4'd0;
    localparam [3:0] KIND_COUNTER    = 4'd1;
    localparam [3:0] KIND_LINK_STATE = 4'd2;
    localparam [3:0] KIND_RATE       = 4'd3;
    localparam [3:0] KIND_CLEAR      = 4'd4;
    localparam [3:0] KIND_OPEN       = 4'd5;
    localparam [3:0] KIND_OLDEST     = 4'd6;
    localparam [3:0] KIND_NEWEST     = 4'd7;
    localparam [3:0] KIND_POOL       = 4'd8;
    localparam [3:0] KIND_BUSY       = 4'd9;
    localparam [3:0] KIND_LONGEST    = 4'd10;
    localparam [3:0] KIND_CLUSTERS   = 4'd11;

    reg [3:0] kind_next;
    reg [6:0] index_next;

    wire [4:0] link_offset = address[4:0];
    wire [6:0] link_base   = (address[6:5] == 2'd0) ? 7'd0 :
                             (address[6:5] == 2'd1) ? 7'd19 :
                             (address[6:5] == 2'd2) ? 7'd38 : 7'd57;

    always @(*) begin
        kind_next  = KIND_NONE;
        index_next = 7'd0;
        if (!address[7]) begin
            if (link_offset == 5'h00)
                kind_next = KIND_LINK_STATE;
            else if (link_offset == 5'h01)
                kind_next = KIND_RATE;
            else if (link_offset <= 5'h14) begin
                kind_next  = KIND_COUNTER;
                index_next = link_base + {2'd0, link_offset} - 7'd2;
            end
        end else begin
            case (address[6:0])
                7'h00: kind_next = KIND_CLEAR;
                7'h01, 7'h02, 7'h03: begin
                    kind_next  = KIND_COUNTER;
                    index_next = 7'd75 + address[6:0];
                end
                7'h04: kind_next = KIND_OPEN;
                7'h05: kind_next = KIND_OLDEST;
                7'h06: kind_next = KIND_NEWEST;
                7'h07: kind_next = KIND_POOL;
                7'h08: kind_next = KIND_BUSY;
                7'h09, 7'h0A: begin
                    kind_next  = KIND_COUNTER;
                    index_next = 7'd70 + address[6:0];
                end
                7'h0B: kind_next = KIND_CLUSTERS;
                7'h0C: kind_next = KIND_LONGEST;
                7'h0D: begin
                    kind_next  = KIND_COUNTER;
                    index_next = 7'd68 + address[6:0];
                end
                default: kind_next = KIND_NONE;
            endcase
        end
    end

    reg [3:0] kind;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            kind       <= KIND_NONE;
            bank_index <= 7'd0;
        end else begin
            kind       <= kind_next;
            bank_index <= index_next;
        end
    end

    assign late = (kind == KIND_COUNTER) & ~write;

    assign clear = take & write & (kind == KIND_CLEAR) & write_data[0];

    // link edges
    reg [3:0] clock_lost_last;
    reg [3:0] down_last;

    wire [3:0] clock_lost = {link_status[14], link_status[10], link_status[6], link_status[2]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            clock_lost_last <= 4'hF;
            down_last       <= 4'hF;
        end else begin
            clock_lost_last <= clock_lost;
            down_last       <= link_down;
        end
    end

    // counter steps
    // Per link k, index 19k + 0 to 18 in address order from offset 0x02.
    // Then 76 to 78 events opened, closed and in error, 79 cap modules, 80
    // split modules and 81 out-reset drops. CLUSTERS adds a count and sits
    // apart.
    integer link;

    always @(*) begin
        for (link = 0; link < 4; link = link + 1) begin
            count_step[19*link]           = clock_lost[link] & ~clock_lost_last[link];
            count_step[19*link + 1]       = link_down[link] & ~down_last[link];
            count_step[19*link + 2 +: 7]  = decoder_count_pulse[7*link +: 7];
            count_step[19*link + 9 +: 10] = event_count_pulse[10*link +: 10];
        end
        count_step[76 +: 6] = event_count_pulse[40 +: 6];
    end

    // CLUSTERS adds a count each cycle, so it stays a counter of its own
    wire [31:0] clusters;

    control_counter #(.SATURATE(0), .STEP_BITS(9)) cluster_count (
        .clk(clk), .rst(rst), .clear(clear), .step(event_cluster_add), .value(clusters));

    // clock rate
    // Each receive domain flips rx_activity every 4 of its cycles. Changes are
    // counted over 8,000 core cycles (100 us), so four times the count is the
    // rate in units of 10 kHz.
    wire [3:0]  activity_seen;
    reg  [3:0]  activity_last;
    reg  [12:0] window;
    wire [63:0] rates;

    wire window_end = (window == 13'd7999);

    genvar rx;
    generate
        for (rx = 0; rx < 4; rx = rx + 1) begin : activity
            reg [13:0] changes;
            reg [15:0] rate;

            sync_bit #(.STAGES(2)) activity_sync (
                .clk(clk), .arst(rst), .d(rx_activity[rx]), .q(activity_seen[rx]));

            wire change = activity_seen[rx] ^ activity_last[rx];

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    changes <= 14'd0;
                    rate    <= 16'd0;
                end else if (window_end) begin
                    changes <= {13'd0, change};
                    rate    <= {changes, 2'b00};
                end else if (change) begin
                    changes <= changes + 14'd1;
                end
            end

            assign rates[16*rx +: 16] = rate;
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            activity_last <= 4'd0;
            window        <= 13'd0;
        end else begin
            activity_last <= activity_seen;
            window        <= window_end ? 13'd0 : window + 13'd1;
        end
    end

    // levels and marks
    // After a reset the marks take the current level for three cycles,
    // because the idle count passes the port's input register and idle_now
    // and is valid only in the third.
    reg [2:0]  fresh;
    reg [4:0]  idle_now;
    reg [23:0] busy;

    // ports of cores that are not built read as neither idle nor busy
    localparam [23:0] BUILT = (CORES >= 8'd24) ? 24'hFFFFFF : ((24'd1 << CORES) - 24'd1);
    reg [7:0]  open_most;
    reg [4:0]  idle_fewest;
    reg [5:0]  slots_fewest;
    reg [15:0] longest;

    integer core;
    reg [4:0] idle_sum;

    always @(*) begin
        idle_sum = 5'd0;
        for (core = 0; core < 24; core = core + 1)
            idle_sum = idle_sum + {4'd0, core_idle[core]};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh        <= 3'b111;
            idle_now     <= 5'd0;
            busy         <= 24'd0;
            open_most    <= 8'd0;
            idle_fewest  <= 5'd0;
            slots_fewest <= 6'd0;
            longest      <= 16'd0;
        end else begin
            fresh    <= {fresh[1:0], 1'b0};
            idle_now <= idle_sum;
            busy     <= ~core_idle & BUILT;

            if (fresh[2] || clear || event_open > open_most)
                open_most <= event_open;
            if (fresh[2] || clear || idle_now < idle_fewest)
                idle_fewest <= idle_now;
            if (fresh[2] || clear || event_free_slots < slots_fewest)
                slots_fewest <= event_free_slots;
            if (clear)
                longest <= event_module_done ? event_module_cycles : 16'd0;
            else if (event_module_done && event_module_cycles > longest)
                longest <= event_module_cycles;
        end
    end

    // read and write
    // The registered kind and link are expanded into one select line per
    // source, so the read data is a plain AND-OR of the sources.
    localparam SELECT_CLUSTERS = 0;
    localparam SELECT_OPEN     = 1;
    localparam SELECT_OLDEST   = 2;
    localparam SELECT_NEWEST   = 3;
    localparam SELECT_POOL     = 4;
    localparam SELECT_BUSY     = 5;
    localparam SELECT_LONGEST  = 6;
    localparam SELECT_STATE    = 7;
    localparam SELECT_RATE     = 11;

    reg [14:0] select;
    integer    select_link;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            select <= 15'd0;
        end else begin
            select[SELECT_CLUSTERS] <= (kind_next == KIND_CLUSTERS);
            select[SELECT_OPEN]     <= (kind_next == KIND_OPEN);
            select[SELECT_OLDEST]   <= (kind_next == KIND_OLDEST);
            select[SELECT_NEWEST]   <= (kind_next == KIND_NEWEST);
            select[SELECT_POOL]     <= (kind_next == KIND_POOL);
            select[SELECT_BUSY]     <= (kind_next == KIND_BUSY);
            select[SELECT_LONGEST]  <= (kind_next == KIND_LONGEST);
            for (select_link = 0; select_link < 4; select_link = select_link + 1) begin
                select[SELECT_STATE + select_link] <= (kind_next == KIND_LINK_STATE) &&
                                                      (address[6:5] == select_link[1:0]);
                select[SELECT_RATE + select_link]  <= (kind_next == KIND_RATE) &&
                                                      (address[6:5] == select_link[1:0]);
            end
        end
    end

    reg [31:0] selected;
    integer    source_link;

    always @(*) begin
        selected = (clusters & {32{select[SELECT_CLUSTERS]}}) |
                   ({16'd0, open_most, event_open} & {32{select[SELECT_OPEN]}}) |
                   ({event_oldest[24], 7'd0, event_oldest[23:0]} & {32{select[SELECT_OLDEST]}}) |
                   ({event_newest[24], 7'd0, event_newest[23:0]} & {32{select[SELECT_NEWEST]}}) |
                   ({2'd0, slots_fewest, 2'd0, event_free_slots, 3'd0, idle_fewest, 3'd0, idle_now} &
                    {32{select[SELECT_POOL]}}) |
                   ({8'd0, busy} & {32{select[SELECT_BUSY]}}) |
                   ({16'd0, longest} & {32{select[SELECT_LONGEST]}});
        for (source_link = 0; source_link < 4; source_link = source_link + 1)
            selected = selected |
                       ({event_last_header[24*source_link +: 24], 1'b0, link_status[4*source_link + 3],
                         link_status[4*source_link + 1], ~link_status[4*source_link + 2], 2'b00,
                         event_link_state[2*source_link +: 2]} & {32{select[SELECT_STATE + source_link]}}) |
                       ({16'd0, rates[16*source_link +: 16]} & {32{select[SELECT_RATE + source_link]}});
    end

    always @(*) begin
        status = (kind == KIND_NONE) ? STATUS_NONE :
                 (write && kind != KIND_CLEAR) ? STATUS_READ_ONLY : STATUS_DONE;
        read_data = (status == STATUS_DONE) ? selected : 32'd0;
    end

endmodule
