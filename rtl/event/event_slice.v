// Input slice of one decoded stream.
// Two entries, a head and a skid register, with a ready that depends on
// registered state only, so no event-unit decision reaches the decoder in the
// cycle it is made. A module header and the hits behind it carry a tag until
// the event unit takes the header, and the take goes back to the decoder as a
// registered commit. On a rising link_down the tagged entries are dropped, as
// the decoder withdraws its own.

module event_slice (
    input  wire        clk,
    input  wire        rst,
    input  wire        link_down,
    input  wire        in_valid,
    input  wire [33:0] in_data,
    output wire        in_ready,
    output reg         commit,
    output wire        out_valid,
    output wire [33:0] out_data,
    input  wire        out_take
);

    reg        head_valid, skid_valid;
    reg [33:0] head, skid;
    reg        head_tag, skid_tag;
    reg        open;
    reg        down_last;
    reg        ready;

    // ready is the skid register's empty flag, held low in reset. After a
    // down edge that drops the skid entry it stays low for one more cycle,
    // which keeps the edge off the ready path.
    assign in_ready  = ready;
    assign out_valid = head_valid;
    assign out_data  = head;

    wire push = in_valid && ready;
    wire pop  = head_valid && out_take;
    wire edge_down = link_down && !down_last;

    // a header taken now clears every tag, including that of a hit arriving
    wire given    = pop && head_tag;
    wire tag_in   = in_data[33:32] == 2'd1 || (in_data[33:32] == 2'd2 && open && !given);
    wire move     = pop || !head_valid;

    // next state before the down edge
    reg        head_valid_next, skid_valid_next, head_tag_next, skid_tag_next;
    always @* begin
        head_valid_next = head_valid;
        skid_valid_next = skid_valid;
        head_tag_next   = head_tag && !given;
        skid_tag_next   = skid_tag && !given;
        if (move) begin
            if (skid_valid) begin
                head_valid_next = 1'b1;
                head_tag_next   = skid_tag && !given;
                skid_valid_next = 1'b0;
            end else begin
                head_valid_next = push;
                head_tag_next   = tag_in;
            end
        end else if (push) begin
            skid_valid_next = 1'b1;
            skid_tag_next   = tag_in;
        end
    end

    always @(posedge clk) begin
        if (move) begin
            if (skid_valid)
                head <= skid;
            else if (push)
                head <= in_data;
        end else if (push) begin
            skid <= in_data;
        end
    end

    // Tagged entries always sit behind the untagged ones, so a down edge
    // keeps a prefix. A tagged header is never taken while link_down is high.
    wire skid_keep = skid_valid_next && !(edge_down && (head_tag_next || skid_tag_next));

    always @(posedge clk) begin
        if (rst) begin
            ready      <= 1'b0;
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            head_tag   <= 1'b0;
            skid_tag   <= 1'b0;
            open       <= 1'b0;
            down_last  <= 1'b0;
            commit     <= 1'b0;
        end else begin
            down_last <= link_down;
            commit    <= given;
            ready     <= !skid_valid_next;
            skid_valid <= skid_keep;
            head_tag  <= head_tag_next;
            skid_tag  <= skid_tag_next;
            if (edge_down) begin
                head_valid <= head_valid_next && !head_tag_next;
                open       <= 1'b0;
            end else begin
                head_valid <= head_valid_next;
                if (given)
                    open <= 1'b0;
                if (push && in_data[33:32] == 2'd1)
                    open <= 1'b1;
            end
        end
    end

endmodule
