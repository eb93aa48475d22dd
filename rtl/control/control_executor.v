// Register protocol engine
// The request at the head of the receive slots is checked against the
// sequence state. A new request runs its operations one at a time on the
// register bus and builds its reply in the reply slot that does not hold the
// stored reply, which it then becomes. A duplicate sends the stored reply to
// the new source, and any other number gets a header-only sequence error.
module control_executor (
    input  wire        clk,
    input  wire        rst,

    input  wire        request_valid,
    input  wire [47:0] request_mac,
    input  wire [31:0] request_ip,
    input  wire [15:0] request_port,
    input  wire [7:0]  request_flags,
    input  wire [15:0] request_sequence,
    input  wire [7:0]  request_count,
    output reg         request_done,
    output reg  [7:0]  operation_address,
    input  wire [31:0] operation_data,

    output reg         bus_start,
    output reg         bus_write,
    output reg  [15:0] bus_address,
    output reg         bus_address_load,
    // A copy of the low address byte for the eth registers alone, whose
    // decode is deep and sits apart from the bus.
    (* keep *)
    output reg  [7:0]  register_address,
    output reg  [31:0] bus_data,
    input  wire        bus_done,
    input  wire [2:0]  bus_status,
    input  wire [31:0] bus_read_data,
    input  wire        reset_eth_written,
    input  wire        reset_phy_written,

    output reg         store_write,
    output reg  [8:0]  store_address,
    output reg  [31:0] store_data,

    output reg         reply_valid,
    output reg         reply_header_only,
    output reg         reply_slot,
    output reg  [47:0] reply_mac,
    output reg  [31:0] reply_ip,
    output reg  [15:0] reply_port,
    output reg  [7:0]  reply_flags,
    output reg  [15:0] reply_sequence,
    output reg  [7:0]  reply_count,
    output reg         reply_reset_eth,
    output reg         reply_reset_phy,
    input  wire        reply_take,
    input  wire        slot_busy,
    input  wire        busy_slot,

    output reg         executed,
    output reg  [15:0] last_sequence,

    output reg         request_pulse,
    output reg         repeat_pulse,
    output reg         sequence_error_pulse,
    output reg         operation_error_pulse,
    output reg         timeout_pulse
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] DECIDE  = 3'd1;
    localparam [2:0] READ    = 3'd2;
    localparam [2:0] HEADER  = 3'd3;
    localparam [2:0] ACCESS  = 3'd4;
    localparam [2:0] WAIT    = 3'd5;
    localparam [2:0] ANSWER  = 3'd6;
    localparam [2:0] FINISH  = 3'd7;

    localparam [2:0] STATUS_TIMEOUT = 3'd4;

    reg [2:0]  state;
    reg [6:0]  operation;
    reg        stored_slot;
    reg [7:0]  stored_flags;
    reg [15:0] stored_sequence;
    reg [7:0]  stored_count;
    reg        reset_eth_seen;
    reg        reset_phy_seen;

    reg [15:0] expected_sequence;
    reg        in_order;
    reg        duplicate;

    wire build_slot = ~stored_slot;

    // A slot can only become free while a request waits to start, because
    // the transmitter takes a new slot only from a queued reply, so this
    // registered copy is safe to use a cycle late.
    reg build_free;

    always @(posedge clk or posedge rst) begin
        if (rst)
            build_free <= 1'b0;
        else
            build_free <= ~(slot_busy & (busy_slot == build_slot));
    end

    // The last-operation compare is registered, since operation and the
    // count settle at least four cycles before ANSWER uses it.
    reg last_operation;

    always @(posedge clk or posedge rst) begin
        if (rst)
            last_operation <= 1'b0;
        else
            last_operation <= ({1'b0, operation} + 8'd1 == request_count);
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state                 <= IDLE;
            operation             <= 7'd0;
            operation_address     <= 8'd0;
            stored_slot           <= 1'b0;
            stored_flags          <= 8'd0;
            stored_sequence       <= 16'd0;
            stored_count          <= 8'd0;
            reset_eth_seen        <= 1'b0;
            reset_phy_seen        <= 1'b0;
            request_done          <= 1'b0;
            bus_start             <= 1'b0;
            bus_write             <= 1'b0;
            bus_address           <= 16'd0;
            bus_address_load      <= 1'b0;
            register_address      <= 8'd0;
            bus_data              <= 32'd0;
            store_write           <= 1'b0;
            store_address         <= 9'd0;
            store_data            <= 32'd0;
            reply_valid           <= 1'b0;
            reply_header_only     <= 1'b0;
            reply_slot            <= 1'b0;
            reply_mac             <= 48'd0;
            reply_ip              <= 32'd0;
            reply_port            <= 16'd0;
            reply_flags           <= 8'd0;
            reply_sequence        <= 16'd0;
            reply_count           <= 8'd0;
            reply_reset_eth       <= 1'b0;
            reply_reset_phy       <= 1'b0;
            executed              <= 1'b0;
            last_sequence         <= 16'd0;
            expected_sequence     <= 16'd1;
            in_order              <= 1'b0;
            duplicate             <= 1'b0;
            request_pulse         <= 1'b0;
            repeat_pulse          <= 1'b0;
            sequence_error_pulse  <= 1'b0;
            operation_error_pulse <= 1'b0;
            timeout_pulse         <= 1'b0;
        end else begin
            request_done          <= 1'b0;
            bus_start             <= 1'b0;
            bus_address_load      <= 1'b0;
            store_write           <= 1'b0;
            request_pulse         <= 1'b0;
            repeat_pulse          <= 1'b0;
            sequence_error_pulse  <= 1'b0;
            operation_error_pulse <= 1'b0;
            timeout_pulse         <= 1'b0;

            if (reply_take)
                reply_valid <= 1'b0;
            if (reset_eth_written)
                reset_eth_seen <= 1'b1;
            if (reset_phy_written)
                reset_phy_seen <= 1'b1;

            case (state)
                // A request starts only with the reply channel free, so its
                // reply, stored or not, can always be queued. The sequence is
                // compared here and acted on in the next cycle.
                IDLE:
                    if (request_valid && !reply_valid && !request_done) begin
                        state      <= DECIDE;
                        operation_address <= 8'd0;
                        in_order   <= ~executed | request_flags[1] | (request_sequence == expected_sequence);
                        duplicate  <= executed & (request_sequence == last_sequence);
                        reply_mac  <= request_mac;
                        reply_ip   <= request_ip;
                        reply_port <= request_port;
                    end

                DECIDE:
                    if (in_order) begin
                        if (build_free) begin
                            state             <= READ;
                            operation         <= 7'd0;
                            operation_address <= 8'd1;
                            executed          <= 1'b1;
                            last_sequence     <= request_sequence;
                            expected_sequence <= request_sequence + 16'd1;
                            reset_eth_seen    <= 1'b0;
                            reset_phy_seen    <= 1'b0;
                            request_pulse     <= 1'b1;
                        end
                    end else if (duplicate) begin
                        state             <= IDLE;
                        reply_valid       <= 1'b1;
                        reply_header_only <= 1'b0;
                        reply_slot        <= stored_slot;
                        reply_flags       <= stored_flags;
                        reply_sequence    <= stored_sequence;
                        reply_count       <= stored_count;
                        reply_reset_eth   <= 1'b0;
                        reply_reset_phy   <= 1'b0;
                        request_done      <= 1'b1;
                        repeat_pulse      <= 1'b1;
                    end else begin
                        state                <= IDLE;
                        reply_valid          <= 1'b1;
                        reply_header_only    <= 1'b1;
                        reply_flags          <= 8'h05;
                        reply_sequence       <= expected_sequence;
                        reply_count          <= 8'd0;
                        reply_reset_eth      <= 1'b0;
                        reply_reset_phy      <= 1'b0;
                        request_done         <= 1'b1;
                        sequence_error_pulse <= 1'b1;
                    end

                // The operation store answers two cycles after the address,
                // so each word is asked for a cycle before READ and HEADER,
                // the first in DECIDE or ANSWER and the second in READ.
                READ: begin
                    state            <= HEADER;
                    bus_address_load <= 1'b1;
                end

                // The address goes on the bus a cycle before the access
                // starts, so the eth registers can decode it ahead.
                HEADER: begin
                    state       <= ACCESS;
                    bus_write   <= operation_data[31];
                    bus_address <= operation_data[15:0];
                    register_address <= operation_data[7:0];
                end

                ACCESS: begin
                    state     <= WAIT;
                    bus_start <= 1'b1;
                    bus_data  <= operation_data;
                    operation_address <= {operation + 7'd1, 1'b0};
                end

                WAIT:
                    if (bus_done) begin
                        state         <= ANSWER;
                        store_write   <= 1'b1;
                        store_address <= {build_slot, operation, 1'b0};
                        store_data    <= {bus_write, 7'd0, 5'd0, bus_status, bus_address};
                        operation_error_pulse <= (bus_status != 3'd0);
                        timeout_pulse         <= (bus_status == STATUS_TIMEOUT);
                    end

                // the bus holds its status and read data until the next access
                ANSWER: begin
                    store_write   <= 1'b1;
                    store_address <= {build_slot, operation, 1'b1};
                    store_data    <= bus_write ? bus_data :
                                     (bus_status == 3'd0) ? bus_read_data : 32'd0;
                    operation_address[0] <= 1'b1;
                    if (last_operation) begin
                        state <= FINISH;
                    end else begin
                        state     <= READ;
                        operation <= operation + 7'd1;
                    end
                end

                FINISH: begin
                    state             <= IDLE;
                    reply_valid       <= 1'b1;
                    reply_header_only <= 1'b0;
                    reply_slot        <= build_slot;
                    reply_flags       <= request_flags | 8'h01;
                    reply_sequence    <= request_sequence;
                    reply_count       <= request_count;
                    reply_reset_eth   <= reset_eth_seen | reset_eth_written;
                    reply_reset_phy   <= reset_phy_seen | reset_phy_written;
                    stored_slot       <= build_slot;
                    stored_flags      <= request_flags | 8'h01;
                    stored_sequence   <= request_sequence;
                    stored_count      <= request_count;
                    request_done      <= 1'b1;
                end

                default:
                    state <= IDLE;
            endcase
        end
    end

endmodule
