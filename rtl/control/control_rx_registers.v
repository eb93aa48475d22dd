// Registers of one receive link, kept in the core domain
// The receiver hands its events to the core domain, so its counters are kept
// there in the core counter bank, but they are reached through the receive
// domain's relay and cleared by that domain's own reset as the core domain
// reports it.
module control_rx_registers #(
    // bank index of WORDS, the first counter of this block
    parameter BANK_BASE = 82
) (
    input  wire        clk,
    input  wire        por,
    input  wire        take,
    input  wire        write,
    input  wire [7:0]  address,
    // only bit 0 of RX_CLEAR is used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [2:0]  status,
    output reg  [31:0] read_data,
    output wire        late,
    output wire [6:0]  bank_index,

    // only the reset state is used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  link_status,
    /* verilator lint_on UNUSEDSIGNAL */
    // {offset, locked}, both zero while unlocked
    input  wire [3:0]  lock_report,
    // count_pulse[7] counts words discarded at the FIFO head after a loss,
    // which has no register in this block
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  count_pulse,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [9:0]  fifo_level,
    output wire [6:0]  count_step,
    output wire        clear
);

    localparam [2:0] STATUS_DONE      = 3'd0;
    localparam [2:0] STATUS_NONE      = 3'd1;
    localparam [2:0] STATUS_READ_ONLY = 3'd2;

    wire rx_in_reset = link_status[3];

    wire low_block   = (address[7:4] == 4'h0);
    wire counter     = low_block & (address[3:0] != 4'h0) & (address[3:0] != 4'h1) & (address[3:0] <= 4'h8);
    wire clear_write = take & write & (address == 8'h01) & write_data[0];

    // counters at offsets 0x02 to 0x08, in the bank from BANK_BASE
    assign clear      = clear_write | rx_in_reset;
    assign count_step = count_pulse[6:0];
    assign late       = counter & ~write;
    localparam [31:0] BASE = BANK_BASE;

    // offsets 2 to 8 give BASE to BASE+6, with offset 8 wrapping in 3 bits
    wire [2:0] slot = address[2:0] - 3'd2;

    assign bank_index = BASE[6:0] + {4'd0, slot};

    reg lock_lost;

    always @(posedge clk or posedge por) begin
        if (por)
            lock_lost <= 1'b0;
        else if (clear)
            lock_lost <= count_pulse[3];
        else if (count_pulse[3])
            lock_lost <= 1'b1;
    end

    // crossing FIFO high-water mark, which takes the current level on a clear
    reg [9:0] high_water;

    always @(posedge clk or posedge por) begin
        if (por)
            high_water <= 10'd0;
        else if (clear || fifo_level > high_water)
            high_water <= fifo_level;
    end

    // read and write decode
    always @(*) begin
        status    = STATUS_DONE;
        read_data = 32'd0;
        if (address == 8'h00)
            read_data = {23'd0, lock_lost, 4'd0, lock_report};
        else if (address == 8'h09)
            read_data = {22'd0, high_water};
        // RX_CLEAR reads as zero
        else if (!(low_block && address[3:0] == 4'h1) && !counter)
            status = STATUS_NONE;
        if (write && status == STATUS_DONE && address != 8'h01)
            status = STATUS_READ_ONLY;
        if (status != STATUS_DONE)
            read_data = 32'd0;
    end

endmodule
