// Register bridge, domain side
// A request is offered to the register file from the first cycle that its
// synchronized toggle differs from the acknowledge, and the file takes it in a
// cycle of its choosing. Most registers answer in the take cycle. A counter
// read answers a few cycles later from its counter bank, and the answer is
// held with the acknowledge toggle until the next request.
module control_bridge_far (
    input  wire        clk,
    input  wire        por,
    // The domain reset is also sampled here, so that an access offered in
    // reset is refused.
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        request,
    input  wire        refuse,
    output wire        offer,
    input  wire        ready,
    output wire        take,
    input  wire        late,
    input  wire [2:0]  file_status,
    input  wire [31:0] file_data,
    input  wire        late_done,
    input  wire [31:0] late_data,
    output reg         acknowledge,
    output reg  [2:0]  status,
    output reg  [31:0] data
);

    localparam [2:0] STATUS_DONE     = 3'd0;
    localparam [2:0] STATUS_IN_RESET = 3'd3;

    wire request_seen;
    reg  waiting;

    sync_bit #(.STAGES(2)) request_sync (
        .clk(clk), .arst(por), .d(request), .q(request_seen));

    wire pending = (request_seen != acknowledge) & ~waiting;

    assign offer = pending & ~rst & ~refuse;
    assign take  = offer & ready;

    always @(posedge clk or posedge por) begin
        if (por) begin
            acknowledge <= 1'b0;
            waiting     <= 1'b0;
            status      <= STATUS_DONE;
        end else if (pending && (rst || refuse)) begin
            acknowledge <= request_seen;
            status      <= STATUS_IN_RESET;
        end else if (take && !late) begin
            acknowledge <= request_seen;
            status      <= file_status;
        end else if (take) begin
            waiting <= 1'b1;
        end else if (waiting && late_done) begin
            acknowledge <= request_seen;
            waiting     <= 1'b0;
            status      <= STATUS_DONE;
        end
    end

    // The data has no reset, because eth reads it only after an acknowledge,
    // and the refusal's zero then goes through the flop's own clear.
    always @(posedge clk) begin
        if (pending && (rst || refuse))
            data <= 32'd0;
        else if (take && !late)
            data <= file_data;
        else if (waiting && late_done)
            data <= late_data;
    end

endmodule
