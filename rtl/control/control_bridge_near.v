// Register bridge, eth side
// An access flips the request toggle with its address and data held, and ends
// when the acknowledge toggle comes back in step or when the bus reports 256
// cycles gone. The far end holds its read data until the next request, so the
// bus takes it from there. A
// time-out leaves the toggles out of step, and the domain counts as blocked
// until the late acknowledge brings them back, which no newer access waits
// for. Everything here is cleared only by por, so an eth reset keeps it.
module control_bridge_near #(
    parameter ADDRESS_BITS = 8
) (
    input  wire                    clk,
    input  wire                    por,

    input  wire                    start,
    input  wire                    write,
    input  wire [ADDRESS_BITS-1:0] address,
    input  wire [31:0]             write_data,
    input  wire                    expire,
    output reg                     done,
    output reg  [2:0]              status,
    output wire                    blocked,

    output reg                     request,
    output reg                     held_write,
    output reg  [ADDRESS_BITS-1:0] held_address,
    output reg  [31:0]             held_data,
    input  wire                    acknowledge,
    input  wire [2:0]              far_status
);

    localparam [2:0] STATUS_TIMEOUT = 3'd4;

    wire acknowledge_seen;
    reg  waiting;

    sync_bit #(.STAGES(2)) acknowledge_sync (
        .clk(clk), .arst(por), .d(acknowledge), .q(acknowledge_seen));

    wire in_step = (acknowledge_seen == request);

    always @(posedge clk or posedge por) begin
        if (por) begin
            request      <= 1'b0;
            held_write   <= 1'b0;
            held_address <= {ADDRESS_BITS{1'b0}};
            held_data    <= 32'd0;
            waiting      <= 1'b0;
            done         <= 1'b0;
            status       <= 3'd0;
        end else begin
            done <= 1'b0;

            if (start && !waiting) begin
                request      <= ~request;
                held_write   <= write;
                held_address <= address;
                held_data    <= write_data;
                waiting      <= 1'b1;
            end else if (waiting) begin
                if (in_step) begin
                    waiting <= 1'b0;
                    done    <= 1'b1;
                    status  <= far_status;
                end else if (expire) begin
                    waiting <= 1'b0;
                    done    <= 1'b1;
                    status  <= STATUS_TIMEOUT;
                end
            end
        end
    end

    assign blocked = ~waiting & ~in_step;

endmodule
