// Dual-clock FIFO with Gray-code pointers.
// The pointers and their synchronizers are cleared only by por, so a reset of
// one side never moves a pointer that the other side is still using. While
// either side is in reset both ports are blocked: the read side keeps taking
// the synchronized write pointer (dropping what is queued), and the write side
// stays blocked until it has seen the read side unblocked, so nothing written
// after the write side is released can be flushed.
module async_fifo #(
    parameter WIDTH = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  por,

    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output wire                  wr_full,
    output wire [DEPTH_LOG2:0]   wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_en,
    output wire [WIDTH-1:0]      rd_data,
    output wire                  rd_empty,
    output wire [DEPTH_LOG2:0]   rd_level
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    function [DEPTH_LOG2:0] to_gray(input [DEPTH_LOG2:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [DEPTH_LOG2:0] from_gray(input [DEPTH_LOG2:0] gray);
        integer i;
        begin
            from_gray[DEPTH_LOG2] = gray[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ gray[i];
        end
    endfunction

    // block handshake
    wire rd_sees_wr_rst;
    wire wr_sees_rd_block;
    reg  rd_block;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_wr_rst (
        .clk(rd_clk), .arst(por), .d(wr_rst), .q(rd_sees_wr_rst));

    always @(posedge rd_clk or posedge por) begin
        if (por)
            rd_block <= 1'b1;
        else
            rd_block <= rd_rst | rd_sees_wr_rst;
    end

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_rd_block (
        .clk(wr_clk), .arst(por), .d(rd_block), .q(wr_sees_rd_block));

    wire wr_block = wr_rst | wr_sees_rd_block;

    // write side
    reg  [DEPTH_LOG2:0] wr_bin;
    reg  [DEPTH_LOG2:0] wr_gray;
    wire [DEPTH_LOG2:0] rd_gray_at_wr;

    reg  [DEPTH_LOG2:0] rd_bin_at_wr;
    wire [DEPTH_LOG2:0] wr_used = wr_bin - rd_bin_at_wr;
    wire full_raw = (wr_bin == {~rd_bin_at_wr[DEPTH_LOG2], rd_bin_at_wr[DEPTH_LOG2-1:0]});

    always @(posedge wr_clk or posedge por) begin
        if (por)
            rd_bin_at_wr <= {(DEPTH_LOG2+1){1'b0}};
        else
            rd_bin_at_wr <= from_gray(rd_gray_at_wr);
    end
    wire write = wr_en & ~full_raw & ~wr_block;

    always @(posedge wr_clk) begin
        if (write)
            memory[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always @(posedge wr_clk or posedge por) begin
        if (por) begin
            wr_bin  <= {(DEPTH_LOG2+1){1'b0}};
            wr_gray <= {(DEPTH_LOG2+1){1'b0}};
        end else if (write) begin
            wr_bin  <= wr_bin + 1'b1;
            wr_gray <= to_gray(wr_bin + 1'b1);
        end
    end

    assign wr_full  = full_raw | wr_block;
    assign wr_level = wr_used;

    // read side
    reg  [DEPTH_LOG2:0] rd_bin;
    reg  [DEPTH_LOG2:0] rd_gray;
    wire [DEPTH_LOG2:0] wr_gray_at_rd;

    reg  [DEPTH_LOG2:0] wr_bin_at_rd;
    wire [DEPTH_LOG2:0] rd_used = wr_bin_at_rd - rd_bin;
    wire empty_raw = (wr_bin_at_rd == rd_bin);

    always @(posedge rd_clk or posedge por) begin
        if (por)
            wr_bin_at_rd <= {(DEPTH_LOG2+1){1'b0}};
        else
            wr_bin_at_rd <= from_gray(wr_gray_at_rd);
    end
    wire rd_closed = rd_block | rd_rst;
    wire read = rd_en & ~empty_raw & ~rd_closed;
    wire [DEPTH_LOG2:0] rd_next = rd_closed ? wr_bin_at_rd : rd_bin + {{DEPTH_LOG2{1'b0}}, read};

    always @(posedge rd_clk or posedge por) begin
        if (por) begin
            rd_bin  <= {(DEPTH_LOG2+1){1'b0}};
            rd_gray <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            rd_bin  <= rd_next;
            rd_gray <= to_gray(rd_next);
        end
    end

    // first-word fall-through read port
    // The RAM is read at the next pointer on every edge, so rd_data always
    // holds the word at rd_bin. A word becomes visible three read edges after
    // its write, by which time the re-read has picked it up.
    reg [WIDTH-1:0] rd_word;

    always @(posedge rd_clk)
        rd_word <= memory[rd_next[DEPTH_LOG2-1:0]];

    assign rd_data  = rd_word;
    assign rd_empty = empty_raw | rd_closed;
    assign rd_level = rd_closed ? {(DEPTH_LOG2+1){1'b0}} : rd_used;

    // pointer synchronizers
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index <= DEPTH_LOG2; bit_index = bit_index + 1) begin : pointer_sync
            sync_bit #(.STAGES(2)) sync_rd_gray (
                .clk(wr_clk), .arst(por), .d(rd_gray[bit_index]), .q(rd_gray_at_wr[bit_index]));
            sync_bit #(.STAGES(2)) sync_wr_gray (
                .clk(rd_clk), .arst(por), .d(wr_gray[bit_index]), .q(wr_gray_at_rd[bit_index]));
        end
    endgenerate

endmodule
