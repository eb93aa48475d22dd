// Two-entry output buffer of the hit decoder.
// Items of a module whose header has not yet been taken carry a tag. They are
// always the newest entries, so a withdraw drops them from the tail. The tags
// clear when the event unit reports the take of the tagged header (commit).
module hit_decoder_output (
    input  wire        clk,
    input  wire        rst,
    input  wire        push,
    input  wire        push_tag,
    input  wire [33:0] push_data,
    output wire        space,
    input  wire        withdraw,
    input  wire        commit,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [33:0] out_data
);

    reg [33:0] slot0;
    reg [33:0] slot1;
    reg        tag0;
    reg        tag1;
    reg        read_index;
    reg        write_index;
    reg [1:0]  fill;

    // Space counts registered state only, so out_ready never reaches the
    // sequencer. Only the output is gated in reset, which keeps the reset net
    // off the sequencer's paths.
    assign space     = fill != 2'd2;
    assign out_valid = !rst && fill != 2'd0;
    assign out_data  = read_index ? slot1 : slot0;

    wire head_tag = read_index ? tag1 : tag0;
    wire pop      = out_valid && out_ready;

    // Withdraw
    // A tagged item that leaves in the withdraw cycle is dropped by the
    // event unit's input slice, so only the tagged items left here count.
    wire       drop    = withdraw && !commit;
    wire [1:0] removed = drop ? {1'b0, tag0} + {1'b0, tag1} - {1'b0, pop && head_tag} : 2'd0;
    wire       slot    = write_index ^ removed[0];
    wire       new_tag = push_tag && !commit;

    always @(posedge clk) begin
        if (push && !slot)
            slot0 <= push_data;
        if (push && slot)
            slot1 <= push_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            tag0        <= 1'b0;
            tag1        <= 1'b0;
            read_index  <= 1'b0;
            write_index <= 1'b0;
            fill        <= 2'd0;
        end else begin
            read_index  <= read_index ^ pop;
            write_index <= slot ^ push;
            fill        <= fill + {1'b0, push} - {1'b0, pop} - removed;

            if (commit || drop) begin
                tag0 <= 1'b0;
                tag1 <= 1'b0;
            end else if (pop) begin
                if (read_index)
                    tag1 <= 1'b0;
                else
                    tag0 <= 1'b0;
            end
            if (push && !slot)
                tag0 <= new_tag;
            if (push && slot)
                tag1 <= new_tag;
        end
    end

endmodule
