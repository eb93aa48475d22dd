// Output link serializer
// Words cross from the out clock through the phase FIFO and leave on eight
// x1 DDR lanes, half a word per serializer cycle. Whenever the FIFO has no
// word at a word boundary, a reset of the out side included, a sync word goes
// out instead.
module output_serializer (
    input  wire        por,

    input  wire        clk_out,
    input  wire        out_reset,
    input  wire [31:0] word_data,
    output wire        word_full,

    input  wire        clk_ser,
    input  wire        clk_ser90,
    input  wire        ser_reset,

    output wire        tx_clk_pin,
    output wire [7:0]  tx_data_pin
);

    localparam [31:0] SYNC_WORD = 32'hF1AC3B5D;

    // link reset
    // ser_reset comes from this link's own synchronizer (output_path) and
    // passes one more flop, which is cleared by por like the link's other
    // ser flip-flops, so that it can share their logic tiles. The keep stops
    // synthesis from merging the two links' flops back into one.
    reg link_reset;

    (* keep *)
    always @(posedge clk_ser or posedge por) begin
        if (por)
            link_reset <= 1'b1;
        else
            link_reset <= ser_reset;
    end

    // phase FIFO
    wire        ser_empty;
    wire [31:0] ser_word;
    reg         second_half;

    output_phase_fifo #(.WIDTH(32), .DEPTH_LOG2(3)) u_phase_fifo (
        .por      (por),
        .wr_clk   (clk_out),
        .wr_rst   (out_reset),
        .wr_en    (1'b1),
        .wr_data  (word_data),
        .wr_full  (word_full),
        .rd_clk   (clk_ser),
        .rd_rst   (link_reset),
        .rd_en    (~second_half),
        .rd_data  (ser_word),
        .rd_empty (ser_empty)
    );

    // word phase
    // The word phase and the lanes run through a ser reset and send sync
    // words during it, so a receiver never sees the reset as data.
    reg [31:0] word;

    always @(posedge clk_ser or posedge por) begin
        if (por) begin
            second_half <= 1'b0;
            word        <= SYNC_WORD;
        end else begin
            second_half <= ~second_half;
            if (~second_half)
                word <= (ser_empty | link_reset) ? SYNC_WORD : ser_word;
        end
    end

    // lane registers
    // Bit time t of the word goes out on lane k as bit 24 - 8t + k, rising
    // edge first, so the first half of a word is bit times 0 and 1.
    reg [7:0] rise_bits;
    reg [7:0] fall_bits;

    always @(posedge clk_ser or posedge por) begin
        if (por) begin
            rise_bits <= 8'd0;
            fall_bits <= 8'd0;
        end else if (second_half) begin
            rise_bits <= word[31:24];
            fall_bits <= word[23:16];
        end else begin
            rise_bits <= word[15:8];
            fall_bits <= word[7:0];
        end
    end

    // output cells
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : data_cell
            ODDRX1F u_oddr (
                .SCLK (clk_ser),
                .RST  (1'b0),
                .D0   (rise_bits[lane]),
                .D1   (fall_bits[lane]),
                .Q    (tx_data_pin[lane])
            );
        end
    endgenerate

    // The forwarded clock runs through every domain reset and stops only
    // during power-on.
    ODDRX1F u_clock_cell (
        .SCLK (clk_ser90),
        .RST  (por),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (tx_clk_pin)
    );

endmodule
