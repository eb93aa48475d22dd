// Clause 22 management frames on MDC and MDIO
// One frame is 64 MDC cycles of 64 eth cycles each. We change MDIO just after
// MDC falls and take read data before MDC rises, from the synchronized pin.
// Sampling at phase 32 takes the pin as it was in phase 30, one eth cycle
// clear of the rising edge, because the PHY may change its output at once.
module control_mdio (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [1:0]  operation,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  phy_register,
    input  wire [15:0] write_data,
    output wire        running,
    output reg  [15:0] read_data,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_enable,
    input  wire        mdio_in
);

    localparam [1:0] OPERATION_WRITE = 2'd1;
    localparam [1:0] OPERATION_READ  = 2'd2;

    reg        busy;
    reg        reading;
    reg [5:0]  bit_count;
    reg [5:0]  phase;
    reg [1:0]  held_operation;
    reg [9:0]  held_address;
    reg [15:0] held_data;
    reg [15:0] shift_in;
    wire       mdio_seen;

    sync_bit #(.STAGES(2)) mdio_sync (
        .clk(clk), .arst(rst), .d(mdio_in), .q(mdio_seen));

    wire valid_operation = (operation == OPERATION_WRITE) | (operation == OPERATION_READ);

    // bit n of the frame: preamble, start, operation, addresses, turnaround,
    // data, taken from the held fields rather than from a loaded shift register
    wire [31:0] tail = {2'b01, held_operation, held_address,
                        reading ? 18'd0 : {2'b10, held_data}};
    wire        frame_bit = ~bit_count[5] | tail[~bit_count[4:0]];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy        <= 1'b0;
            reading     <= 1'b0;
            bit_count   <= 6'd0;
            phase       <= 6'd0;
            held_operation <= 2'd0;
            held_address   <= 10'd0;
            held_data      <= 16'd0;
            shift_in    <= 16'd0;
            read_data   <= 16'd0;
            mdc         <= 1'b0;
            mdio_out    <= 1'b1;
            mdio_enable <= 1'b0;
        end else if (!busy) begin
            mdc         <= 1'b0;
            mdio_enable <= 1'b0;
            if (start && valid_operation) begin
                busy      <= 1'b1;
                reading   <= (operation == OPERATION_READ);
                held_operation <= operation;
                held_address   <= {phy_address, phy_register};
                held_data      <= write_data;
                bit_count <= 6'd0;
                phase     <= 6'd0;
            end
        end else begin
            phase <= phase + 6'd1;
            mdc   <= (phase >= 6'd31) && (phase != 6'd63);

            if (phase == 6'd0) begin
                mdio_out    <= frame_bit;
                mdio_enable <= !(reading && bit_count >= 6'd46);
            end

            if (phase == 6'd32 && reading && bit_count >= 6'd48)
                shift_in <= {shift_in[14:0], mdio_seen};

            if (phase == 6'd63) begin
                bit_count <= bit_count + 6'd1;
                if (bit_count == 6'd63) begin
                    busy        <= 1'b0;
                    mdio_enable <= 1'b0;
                    if (reading)
                        read_data <= shift_in;
                end
            end
        end
    end

    assign running = busy;

endmodule
