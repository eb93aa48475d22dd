// Out-domain registers: counters and queue marks of both output links
// The twelve counters sit in a counter bank of their own, so a read of one is
// answered a few cycles after its take.
module control_out_registers (
    input  wire        clk,
    input  wire        rst,
    input  wire        por,
    input  wire        take,
    input  wire        write,
    input  wire [7:0]  address,
    // only bit 0 of OUT_CLEAR is used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [2:0]  status,
    output reg  [31:0] read_data,
    output wire        late,
    input  wire        offer,
    output wire        ready,
    output wire        late_done,
    output wire [31:0] late_data,

    input  wire [7:0]  count_pulse,
    input  wire [1:0]  cut_pulse,
    input  wire [11:0] queue_level
);

    localparam [2:0] STATUS_DONE      = 3'd0;
    localparam [2:0] STATUS_NONE      = 3'd1;
    localparam [2:0] STATUS_READ_ONLY = 3'd2;

    wire clear = take & write & (address == 8'h00) & write_data[0];

    wire       link_select = address[3];
    wire [2:0] offset      = address[2:0];
    wire       in_link     = (address[7:4] == 4'h1) & (offset != 3'd7);
    wire       counter     = in_link & (offset != 3'd5);

    // six counters per link, in address order with the mark left out:
    // words, clusters, modules, events, sync words, cut events
    // Each out cycle puts one word on each link, so a cycle without a word
    // pulse is a sync word.
    wire [1:0]  sync_pulse = ~{count_pulse[4], count_pulse[0]};
    wire [11:0] steps = {cut_pulse[1], sync_pulse[1], count_pulse[7:4],
                         cut_pulse[0], sync_pulse[0], count_pulse[3:0]};
    wire [3:0]  slot  = {1'b0, offset} - ((offset >= 3'd6) ? 4'd1 : 4'd0);

    wire [3:0] bank_index = link_select ? slot + 4'd6 : slot;

    wire ready_counter;

    assign late  = counter & ~write;
    assign ready = ~late | ready_counter;

    // 12 counters: samples at most 12 + 2 = 14 cycles apart, 2^4 - 2 = 14
    control_counter_bank #(
        .COUNTERS     (12),
        .INDEX_BITS   (4),
        .PRESCALE_BITS(4),
        .GROUPS       (1),
        .GROUP_FIRST  (8'd0),
        .SATURATE     (12'b1000_0010_0000),
        .REQUESTERS   (1),
        .BLOCK_RAM    (0)
    ) bank (
        .clk          (clk),
        .rst          (por),
        .group_reset  (rst),
        .group_clear  (clear),
        .step         (steps),
        .request      (offer & late),
        .request_index(bank_index),
        .grant        (ready_counter),
        .answer       (late_done),
        .result       (late_data)
    );

    // queue high-water marks
    reg        fresh;
    reg [11:0] queue_high;
    integer    link;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh      <= 1'b1;
            queue_high <= 12'd0;
        end else begin
            fresh <= 1'b0;
            for (link = 0; link < 2; link = link + 1)
                if (fresh || clear || queue_level[6*link +: 6] > queue_high[6*link +: 6])
                    queue_high[6*link +: 6] <= queue_level[6*link +: 6];
        end
    end

    // read and write
    always @(*) begin
        status    = STATUS_DONE;
        read_data = 32'd0;
        if (in_link && offset == 3'd5)
            read_data = {26'd0, queue_high[6*link_select +: 6]};
        else if (address != 8'h00 && !counter)
            status = STATUS_NONE;
        if (write && status == STATUS_DONE && address != 8'h00)
            status = STATUS_READ_ONLY;
        if (status != STATUS_DONE)
            read_data = 32'd0;
    end

endmodule
