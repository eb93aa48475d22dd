// Input slice of one decoded stream.
// Two entries, a head and a skid register, with a ready that depends on
// registered state only, so no event-unit decision reaches the decoder in the
// cycle it is made. A module header and the hits behind it carry a tag until
// the event unit takes the header, and the take goes back to the decoder as a
// registered commit. On a rising link_down the tagged entries are dropped, as
// the decoder withdraws its own. The item flags that the take decision reads,
// and a module header's block count, are decoded on entry and travel with the
// item.

module event_slice (
    input  wire        clk,
    input  wire        rst,
    input  wire        link_down,
    input  wire        in_valid,
    input  wire [33:0] in_data,
    output wire        in_ready,
    output reg         commit,
    output reg         commit_overflow,
    output reg         taken_hit,
    output wire        out_valid,
    output wire [33:0] out_data,
    output wire [3:0]  out_info,
    output wire [3:0]  out_blocks,
    input  wire        out_take
);

    reg        head_valid, skid_valid;
    reg [33:0] head, skid;
    reg [3:0]  head_info, skid_info;
    reg [3:0]  head_blocks, skid_blocks;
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
    assign out_info  = head_info;
    assign out_blocks = head_blocks;

    // item flags: event header or trailer, hit, oversized module header, module header
    wire       in_header = in_data[33:32] == 2'd1;
    wire       in_hit    = in_data[33:32] == 2'd2;
    wire [3:0] in_info   = {in_data[33] == in_data[32], in_hit, in_header && in_data[29:21] > 9'd256, in_header};

    // output blocks of a module header, 32 hits each and at least one
    wire [8:0] in_hits   = in_data[29:21];
    wire [3:0] in_blocks = (in_hits == 9'd0) ? 4'd1 : in_hits[8:5] + {3'd0, in_hits[4:0] != 5'd0};

    wire push      = in_valid && ready;
    wire edge_down = link_down && !down_last;

    // The next state is worked out twice, for a take and for none, and the
    // take only selects, to keep it one LUT from every register here. With
    // the head empty both halves agree.
    wire given_if = head_valid && head_tag;
    wire tag_open = in_hit && open;

    // taken, or head empty
    wire head_valid_t = skid_valid || push;
    wire head_tag_t   = skid_valid ? skid_tag && !given_if : in_header || (tag_open && !given_if);
    wire skid_tag_t   = skid_tag && !given_if;
    wire head_keep_t  = head_valid_t && !(edge_down && head_tag_t);
    wire open_t       = !edge_down && ((push && in_header) || (open && !given_if));

    // not taken
    wire head_valid_k = head_valid || head_valid_t;
    wire head_tag_k   = head_valid ? head_tag : head_tag_t;
    wire skid_valid_k = head_valid && (skid_valid || push);
    wire skid_tag_k   = head_valid ? (push ? in_header || tag_open : skid_tag) : skid_tag_t;
    wire head_keep_k  = head_valid_k && !(edge_down && head_tag_k);
    wire skid_keep_k  = skid_valid_k && !(edge_down && (head_tag_k || skid_tag_k));
    wire open_k       = !edge_down && ((push && in_header) || open);

    // Tagged entries always sit behind the untagged ones, so a down edge
    // keeps a prefix. A tagged header is never taken while link_down is high.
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
            commit_overflow <= 1'b0;
            taken_hit  <= 1'b0;
        end else begin
            down_last  <= link_down;
            commit     <= out_take && given_if;
            commit_overflow <= out_take && given_if && head[31];
            taken_hit  <= out_take && head_valid && head_info[2];
            ready      <= out_take || !skid_valid_k;
            skid_valid <= !out_take && skid_keep_k;
            head_valid <= out_take ? head_keep_t : head_keep_k;
            head_tag   <= out_take ? head_tag_t : head_tag_k;
            skid_tag   <= out_take ? skid_tag_t : skid_tag_k;
            open       <= out_take ? open_t : open_k;
        end
    end

    // The skid entry is written on every push. A push finds it empty, and
    // with a take or an empty head the item goes to the head as well.
    always @(posedge clk) begin
        if (out_take || !head_valid) begin
            if (skid_valid) begin
                head        <= skid;
                head_info   <= skid_info;
                head_blocks <= skid_blocks;
            end else if (push) begin
                head        <= in_data;
                head_info   <= in_info;
                head_blocks <= in_blocks;
            end
        end
        if (push) begin
            skid        <= in_data;
            skid_info   <= in_info;
            skid_blocks <= in_blocks;
        end
    end

endmodule
