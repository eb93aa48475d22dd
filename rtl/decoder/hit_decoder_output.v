// Output stage of the hit decoder, an entry register in front of a two-entry
// buffer. Every push lands in the entry register, which moves into the buffer
// whenever the buffer holds fewer than two items. Items of a module whose
// header has not yet been taken carry a tag. They are always the newest, so a
// withdraw drops them from the tail, and the event unit's report of the take
// (commit) clears every tag.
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

    // The slots are placed by the event unit that reads them, often far from
    // the merge. The entry register lets the push stay next to the merge, so
    // the long hop to the slots starts at a flip-flop.
    reg        entry_valid;
    reg        entry_tag;
    reg [33:0] entry_data;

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
    assign space     = !entry_valid || fill != 2'd2;
    assign out_valid = !rst && fill != 2'd0;
    assign out_data  = read_index ? slot1 : slot0;

    // The stage's own pop leaves the reset out: in a reset cycle every
    // register below is cleared whatever pop is, and outside reset pop equals
    // the take that the event unit sees. This keeps the reset net, which
    // comes from the decoder's reset copy, off the slot and tag enables.
    wire head_tag = read_index ? tag1 : tag0;
    wire pop      = fill != 2'd0 && out_ready;

    // Withdraw
    // A tagged item that leaves in the withdraw cycle is dropped by the
    // event unit's input slice, so only the tagged items left here count.
    // A tagged entry register is dropped whether or not it could move.
    wire       drop       = withdraw && !commit;
    wire [1:0] removed    = drop ? {1'b0, tag0} + {1'b0, tag1} - {1'b0, pop && head_tag} : 2'd0;
    wire       entry_drop = drop && entry_tag;
    wire       move       = entry_valid && !entry_drop && fill != 2'd2;
    wire       slot       = write_index ^ removed[0];
    wire       new_tag    = push_tag && !commit;
    wire       move_tag   = entry_tag && !commit;

    // Data
    // The data registers take the reset as well, only so that they can share
    // logic tiles with the stage's other flip-flops (see the read-ahead queue).
    always @(posedge clk) begin
        if (rst) begin
            entry_data <= 34'd0;
            slot0      <= 34'd0;
            slot1      <= 34'd0;
        end else begin
            if (push)
                entry_data <= push_data;
            if (move && !slot)
                slot0 <= entry_data;
            if (move && slot)
                slot1 <= entry_data;
        end
    end

    // Entry register state
    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 1'b0;
            entry_tag   <= 1'b0;
        end else begin
            entry_valid <= push || (entry_valid && !move && !entry_drop);
            entry_tag   <= push ? new_tag : entry_tag && !move && !commit && !drop;
        end
    end

    // Slot state
    always @(posedge clk) begin
        if (rst) begin
            tag0        <= 1'b0;
            tag1        <= 1'b0;
            read_index  <= 1'b0;
            write_index <= 1'b0;
            fill        <= 2'd0;
        end else begin
            read_index  <= read_index ^ pop;
            write_index <= slot ^ move;
            fill        <= fill + {1'b0, move} - {1'b0, pop} - removed;

            if (commit || drop) begin
                tag0 <= 1'b0;
                tag1 <= 1'b0;
            end else if (pop) begin
                if (read_index)
                    tag1 <= 1'b0;
                else
                    tag0 <= 1'b0;
            end
            if (move && !slot)
                tag0 <= move_tag;
            if (move && slot)
                tag1 <= move_tag;
        end
    end

`ifndef SYNTHESIS
    wire tail_tag = read_index ? tag0 : tag1;

    always @(posedge clk) begin
        if (!rst && push && entry_valid && !move && !entry_drop)
            $fatal(1, "hit_decoder_output: push over a held entry register");
        if (!rst && push && new_tag && drop)
            $fatal(1, "hit_decoder_output: tagged push in a withdraw cycle");
        if (!rst && entry_valid && !entry_tag && (tag0 || tag1))
            $fatal(1, "hit_decoder_output: untagged entry register behind a tagged slot");
        if (!rst && fill == 2'd2 && head_tag && !tail_tag)
            $fatal(1, "hit_decoder_output: untagged slot behind a tagged one");
    end
`endif

endmodule
