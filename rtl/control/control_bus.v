// Register bus, eth side
// Each access is decoded to the eth registers, a spy window or one of the six
// bridges. Before a bridge is used the domain is checked: blocked gives
// status 5 at once and in reset gives status 3 at once, and only then is the
// access forwarded. A receive-link block is reached through its own domain,
// whatever the core domain is doing.
module control_bus (
    input  wire          clk,
    input  wire          rst,
    input  wire          por,

    input  wire          start,
    input  wire          write,
    input  wire [10:0]   address,
    input  wire [15:6]   address_ahead,
    input  wire          address_load,
    input  wire [31:0]   write_data,
    output reg           done,
    output reg  [2:0]    status,
    // read_data has no reset and is not cleared, since the engine uses it
    // only with done and status 0, and writes zero for any other status
    output reg  [31:0]   read_data,

    output wire          eth_access,
    output wire          eth_write,
    output wire [31:0]   eth_write_data,
    input  wire          eth_done,
    input  wire [2:0]    eth_status,
    input  wire [31:0]   eth_read_data,

    input  wire [4:0]    spy_busy,
    output reg  [10:0]   spy_address,
    output wire [4:0]    spy_load,
    input  wire [5*32-1:0] spy_data,

    input  wire [5:0]    domain_in_reset,
    output wire [5:0]    domain_blocked,

    // bridge ends, rx0 to rx3 then core and out
    output wire [5:0]    bridge_request,
    output wire [5:0]    bridge_write,
    output wire [6*8-1:0] bridge_address,
    output wire [6*32-1:0] bridge_data,
    input  wire [5:0]    bridge_acknowledge,
    input  wire [6*3-1:0] bridge_status,
    input  wire [6*32-1:0] bridge_read_data
);

    localparam [2:0] STATUS_DONE      = 3'd0;
    localparam [2:0] STATUS_NONE      = 3'd1;
    localparam [2:0] STATUS_READ_ONLY = 3'd2;
    localparam [2:0] STATUS_IN_RESET  = 3'd3;
    localparam [2:0] STATUS_BLOCKED   = 3'd5;
    localparam [2:0] STATUS_BUSY      = 3'd6;

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] SPY      = 3'd1;
    localparam [2:0] SPY_WAIT = 3'd2;
    localparam [2:0] SPY_OUT  = 3'd3;
    localparam [2:0] BRIDGE   = 3'd4;
    localparam [2:0] ETH      = 3'd5;
    localparam [2:0] SPY_HOLD = 3'd6;

    // decode, two cycles ahead
    // The engine puts the address on the bus a cycle before it starts the
    // access, and the page decode below is registered from the operation word
    // in the same edge (address_ahead with address_load), so the decode of
    // the next cycle only combines registers and the start only uses it.
    // The domains' blocked and in-reset levels are registered and taken into
    // the decode too, so they are two cycles old at the start. Neither can
    // begin in that time: a block begins only with a time-out of the previous
    // access, and a soft reset with its write, both at least six cycles
    // earlier. A block that ends in that time is seen two cycles later, as if
    // the late acknowledge had come two cycles later.
    wire [4:0] spy_block = address_ahead[15:11];
    wire       rx_space  = (address_ahead[15:8] == 8'h01);
    reg        eth_next;
    reg [4:0]  spy_next;
    reg [5:0]  domain_next;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            eth_next    <= 1'b1;
            spy_next    <= 5'd0;
            domain_next <= 6'd0;
        end else if (address_load) begin
            eth_next    <= (address_ahead[15:8] == 8'h00);
            spy_next    <= {spy_block == 5'd6, spy_block == 5'd5, spy_block == 5'd4,
                            spy_block == 5'd3, spy_block == 5'd2};
            domain_next <= {address_ahead[15:8] == 8'h03, address_ahead[15:8] == 8'h02,
                            {4{rx_space}} & (4'd1 << address_ahead[7:6])};
        end
    end

    reg        to_eth;
    reg        to_spy;
    reg        to_bridge;
    reg [4:0]  spy_hit;
    reg        spy_writing;
    reg [5:0]  domain;
    reg        domain_stopped;
    reg        domain_resetting;
    reg [5:0]  bridge_open;
    reg [5:0]  blocked_seen;
    reg [5:0]  reset_seen;

    // The busy flag of the addressed spy is taken with the decode as well, so
    // it is two cycles old at the start. That is safe because an arm is
    // written at least eight cycles before the next access starts.
    reg        spy_held;

    always @(posedge clk) begin
        blocked_seen <= domain_blocked;
        reset_seen   <= domain_in_reset;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            to_eth           <= 1'b0;
            to_spy           <= 1'b0;
            to_bridge        <= 1'b0;
            spy_hit          <= 5'd0;
            spy_writing      <= 1'b0;
            domain           <= 6'd0;
            domain_stopped   <= 1'b0;
            domain_resetting <= 1'b0;
            bridge_open      <= 6'd0;
            spy_held         <= 1'b0;
        end else begin
            to_eth           <= eth_next;
            to_spy           <= |spy_next;
            to_bridge        <= |domain_next;
            spy_hit          <= spy_next;
            spy_writing      <= |spy_next & write;
            domain           <= domain_next;
            domain_stopped   <= |(domain_next & blocked_seen);
            domain_resetting <= |(domain_next & reset_seen);
            bridge_open      <= domain_next & ~blocked_seen & ~reset_seen;
            spy_held         <= |(spy_next & spy_busy);
        end
    end

    // outcome of a start
    // An access runs on the eth registers, a spy or a bridge, or ends at once
    // with quick_status. Each is one gate of registered flags, and the write
    // bit is taken with the decode too, because it comes from the far side of
    // the engine.
    wire       run_bridge   = to_bridge & ~domain_stopped & ~domain_resetting;
    wire       run_spy      = to_spy & ~spy_writing & ~spy_held;
    wire       quick        = ~to_eth & ~run_bridge & ~run_spy;
    wire [2:0] quick_status = to_bridge ? (domain_stopped ? STATUS_BLOCKED : STATUS_IN_RESET) :
                              to_spy    ? (spy_writing ? STATUS_READ_ONLY : STATUS_BUSY) : STATUS_NONE;

    assign eth_access     = start & to_eth;
    assign eth_write      = write;
    assign eth_write_data = write_data;

    // bridges
    wire [5:0]      near_start;
    wire [5:0]      near_done;
    wire [6*3-1:0]  near_status;

    // One access runs at a time, so the bridges share its time-out counter,
    // which counts from the cycle after a start. It is cleared only by por,
    // like the near ends.
    reg  [7:0]      timer;
    wire            expire = (timer == 8'd255);

    always @(posedge clk or posedge por) begin
        if (por)
            timer <= 8'd0;
        else if (|near_start)
            timer <= 8'd0;
        else
            timer <= timer + 8'd1;
    end

    genvar index;
    generate
        for (index = 0; index < 6; index = index + 1) begin : bridge
            control_bridge_near #(.ADDRESS_BITS(8)) near (
                .clk         (clk),
                .por         (por),
                .start       (near_start[index]),
                .write       (write),
                .address     ((index < 4) ? {2'b00, address[5:0]} : address[7:0]),
                .write_data  (write_data),
                .expire      (expire),
                .done        (near_done[index]),
                .status      (near_status[3*index +: 3]),
                .blocked     (domain_blocked[index]),
                .request     (bridge_request[index]),
                .held_write  (bridge_write[index]),
                .held_address(bridge_address[8*index +: 8]),
                .held_data   (bridge_data[32*index +: 32]),
                .acknowledge (bridge_acknowledge[index]),
                .far_status  (bridge_status[3*index +: 3])
            );

            assign near_start[index] = start & bridge_open[index];
        end
    endgenerate

    // access sequence
    // The selected spy and bridge are kept one-hot, so the read data of every
    // source meets in one AND-OR.
    reg [2:0] state;
    reg [4:0] spy_selected;
    reg [5:0] bridge_selected;

    wire       bridge_done   = |(near_done & bridge_selected);
    reg  [2:0] selected_status;
    integer    status_index;

    always @(*) begin
        selected_status = 3'd0;
        for (status_index = 0; status_index < 6; status_index = status_index + 1)
            selected_status = selected_status | (near_status[3*status_index +: 3] &
                                             {3{bridge_selected[status_index]}});
    end

    // Each source is gathered in every cycle of its wait, through registered
    // one-hot capture lines, and the last cycle's word is kept. A spy's word
    // is zero outside the cycle after its load, and the eth registers' word is
    // zero outside their answer, so neither needs a capture line here.
    assign spy_load = spy_selected & {5{state == SPY_HOLD}};

    reg        eth_capture;
    reg [4:0]  spy_capture;
    reg [5:0]  bridge_capture;
    reg [31:0] gathered;
    integer    source;

    always @(*) begin
        gathered = eth_read_data;
        for (source = 0; source < 5; source = source + 1)
            gathered = gathered | spy_data[32*source +: 32];
        for (source = 0; source < 6; source = source + 1)
            gathered = gathered | (bridge_read_data[32*source +: 32] & {32{bridge_capture[source]}});
    end

    wire capture = eth_capture | (|spy_capture) | (|bridge_capture);

    always @(posedge clk) begin
        if (capture)
            read_data <= gathered;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= IDLE;
            spy_selected    <= 5'd0;
            bridge_selected <= 6'd0;
            spy_address     <= 11'd0;
            done            <= 1'b0;
            status          <= STATUS_DONE;
            eth_capture     <= 1'b0;
            spy_capture     <= 5'd0;
            bridge_capture  <= 6'd0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE:
                    if (start) begin
                        if (to_bridge)
                            bridge_selected <= domain;
                        if (to_spy) begin
                            spy_selected <= spy_hit;
                            spy_address  <= address[10:0];
                        end
                        if (to_eth) begin
                            state       <= ETH;
                            eth_capture <= 1'b1;
                        end
                        if (run_bridge) begin
                            state          <= BRIDGE;
                            bridge_capture <= domain;
                        end
                        if (run_spy)
                            state <= SPY;
                        if (quick) begin
                            done   <= 1'b1;
                            status <= quick_status;
                        end
                    end

                // the eth registers answer after two stages, a counter later
                ETH:
                    if (eth_done) begin
                        state       <= IDLE;
                        done        <= 1'b1;
                        status      <= eth_status;
                        eth_capture <= 1'b0;
                    end

                // the spy RAM takes the address on this edge, and its word
                // passes three registers
                SPY:
                    state <= SPY_WAIT;

                SPY_WAIT:
                    state <= SPY_HOLD;

                SPY_HOLD: begin
                    state       <= SPY_OUT;
                    spy_capture <= spy_selected;
                end

                SPY_OUT: begin
                    state       <= IDLE;
                    done        <= 1'b1;
                    status      <= STATUS_DONE;
                    spy_capture <= 5'd0;
                end

                // a time-out or a refusal answers zero data
                BRIDGE:
                    if (bridge_done) begin
                        state          <= IDLE;
                        done           <= 1'b1;
                        status         <= selected_status;
                        bridge_capture <= 6'd0;
                    end

                default:
                    state <= IDLE;
            endcase
        end
    end

endmodule
