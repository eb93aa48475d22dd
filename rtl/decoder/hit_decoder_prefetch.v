// Three-entry read-ahead queue behind a block RAM read port
module hit_decoder_prefetch #(
    parameter WIDTH = 21
) (
    input  wire             clk,
    input  wire             clear,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             valid,
    output reg  [1:0]       fill
);

    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;
    reg [WIDTH-1:0] slot2;
    reg [1:0]       read_index;
    reg [1:0]       write_index;

    assign valid = fill != 2'd0;
    assign head  = read_index == 2'd0 ? slot0 :
                   read_index == 2'd1 ? slot1 : slot2;

    // The slots are cleared with the indices although nothing reads them
    // empty. A flip-flop without the clear cannot share a logic tile with
    // the index flops, and in the full image the placer put such slots
    // tens of tiles from the queue.
    always @(posedge clk) begin
        if (clear) begin
            slot0 <= {WIDTH{1'b0}};
            slot1 <= {WIDTH{1'b0}};
            slot2 <= {WIDTH{1'b0}};
        end else begin
            if (push && write_index == 2'd0)
                slot0 <= push_data;
            if (push && write_index == 2'd1)
                slot1 <= push_data;
            if (push && write_index == 2'd2)
                slot2 <= push_data;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            read_index  <= 2'd0;
            write_index <= 2'd0;
            fill        <= 2'd0;
        end else begin
            if (push)
                write_index <= write_index == 2'd2 ? 2'd0 : write_index + 2'd1;
            if (pop)
                read_index <= read_index == 2'd2 ? 2'd0 : read_index + 2'd1;
            if (push && !pop)
                fill <= fill + 2'd1;
            else if (pop && !push)
                fill <= fill - 2'd1;
        end
    end

endmodule
