// Three-entry head buffer in front of a block RAM read port
module core_fetch #(
    parameter WIDTH = 22
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             fill,
    input  wire [WIDTH-1:0] fill_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output reg  [1:0]       count
);

    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg [WIDTH-1:0] entry2;

    assign head = entry0;

    always @(posedge clk) begin
        if (rst)
            count <= 2'd0;
        else
            count <= count - {1'b0, pop} + {1'b0, fill};
    end

    // Each slot takes its neighbor on a pop and the fill where the queue ends.
    // The slots are reset only so that they can share logic tiles with count.
    always @(posedge clk) begin
        if (rst) begin
            entry0 <= {WIDTH{1'b0}};
            entry1 <= {WIDTH{1'b0}};
            entry2 <= {WIDTH{1'b0}};
        end else if (pop) begin
            entry0 <= (count >= 2'd2) ? entry1 : fill_data;
            entry1 <= (count == 2'd3) ? entry2 : fill_data;
            entry2 <= fill_data;
        end else begin
            if (count == 2'd0) entry0 <= fill_data;
            if (count <= 2'd1) entry1 <= fill_data;
            if (count <= 2'd2) entry2 <= fill_data;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && pop && count == 2'd0)
            $fatal(1, "core_fetch: pop from an empty head buffer");
        if (!rst && fill && !pop && count == 2'd3)
            $fatal(1, "core_fetch: fill into a full head buffer");
    end
`endif

endmodule
