// The shapes module against its own synthesized netlist, on the cell models
`timescale 1ns / 1ps

module shapes_tb;

    localparam CYCLES = 20000;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer errors = 0;
    integer compared = 0;
    integer seed = 1;

    // Addresses come from a small range so that reads meet written words.
    reg        wide_write = 1'b0;
    reg [8:0]  wide_write_address = 9'd0;
    reg [35:0] wide_write_data = 36'd0;
    reg        wide_read = 1'b0;
    reg [8:0]  wide_read_address = 9'd0;
    reg        narrow_write = 1'b0;
    reg [10:0] narrow_address = 11'd0;
    reg [8:0]  narrow_write_data = 9'd0;
    reg [10:0] narrow_read_address = 11'd0;
    reg [9:0]  table_address = 10'd0;
    reg        small_write = 1'b0;
    reg [3:0]  small_write_address = 4'd0;
    reg [3:0]  small_write_data = 4'd0;
    reg [3:0]  small_read_address = 4'd0;
    reg [17:0] factor_a = 18'd0;
    reg [17:0] factor_b = 18'd0;
    reg [15:0] addend_a = 16'd0;
    reg [15:0] addend_b = 16'd0;
    reg        count_reset = 1'b1;
    reg        warm = 1'b0;

    always @(posedge clk) begin
        #1;
        wide_write = $urandom(seed) % 2;
        wide_write_address = $urandom % 24;
        wide_write_data = {$urandom, $urandom};
        wide_read = $urandom % 4 != 0;
        wide_read_address = $urandom % 24;
        narrow_write = $urandom % 2;
        narrow_address = $urandom % 24;
        narrow_write_data = $urandom;
        narrow_read_address = $urandom % 24;
        table_address = $urandom;
        small_write = $urandom % 2;
        small_write_address = $urandom;
        small_write_data = $urandom;
        small_read_address = $urandom;
        factor_a = $urandom;
        factor_b = $urandom;
        addend_a = $urandom;
        addend_b = $urandom;
        count_reset = !warm || ($urandom % 500 == 0);
    end

    wire [35:0] wide_rtl, wide_mapped;
    wire [8:0]  old_rtl, old_mapped, narrow_rtl, narrow_mapped;
    wire [9:0]  table_rtl, table_mapped;
    wire [3:0]  small_rtl, small_mapped;
    wire [35:0] product_rtl, product_mapped;
    wire [16:0] sum_rtl, sum_mapped;
    wire [11:0] count_rtl, count_mapped;

    netlist_shapes rtl (
        .clk(clk), .wide_write(wide_write), .wide_write_address(wide_write_address),
        .wide_write_data(wide_write_data), .wide_read(wide_read), .wide_read_address(wide_read_address),
        .wide_read_data(wide_rtl), .narrow_write(narrow_write), .narrow_address(narrow_address),
        .narrow_write_data(narrow_write_data), .narrow_read_address(narrow_read_address),
        .narrow_old_data(old_rtl), .narrow_read_data(narrow_rtl), .table_address(table_address),
        .table_data(table_rtl), .small_write(small_write), .small_write_address(small_write_address),
        .small_write_data(small_write_data), .small_read_address(small_read_address),
        .small_read_data(small_rtl), .factor_a(factor_a), .factor_b(factor_b), .product(product_rtl),
        .addend_a(addend_a), .addend_b(addend_b), .count_reset(count_reset), .sum(sum_rtl),
        .count(count_rtl));

    netlist_shapes_mapped mapped (
        .clk(clk), .wide_write(wide_write), .wide_write_address(wide_write_address),
        .wide_write_data(wide_write_data), .wide_read(wide_read), .wide_read_address(wide_read_address),
        .wide_read_data(wide_mapped), .narrow_write(narrow_write), .narrow_address(narrow_address),
        .narrow_write_data(narrow_write_data), .narrow_read_address(narrow_read_address),
        .narrow_old_data(old_mapped), .narrow_read_data(narrow_mapped), .table_address(table_address),
        .table_data(table_mapped), .small_write(small_write), .small_write_address(small_write_address),
        .small_write_data(small_write_data), .small_read_address(small_read_address),
        .small_read_data(small_mapped), .factor_a(factor_a), .factor_b(factor_b), .product(product_mapped),
        .addend_a(addend_a), .addend_b(addend_b), .count_reset(count_reset), .sum(sum_mapped),
        .count(count_mapped));

    task automatic check(input string name, input [35:0] rtl_value, input [35:0] mapped_value);
        begin
            compared = compared + 1;
            if (rtl_value !== mapped_value) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("ERROR %0t: %s RTL %h, netlist %h", $time, name, rtl_value, mapped_value);
            end
        end
    endtask

    always @(negedge clk)
        if (warm) begin
            check("wide read", wide_rtl, wide_mapped);
            check("narrow old word", old_rtl, old_mapped);
            check("narrow read", narrow_rtl, narrow_mapped);
            check("table", table_rtl, table_mapped);
            check("distributed RAM", small_rtl, small_mapped);
            check("product", product_rtl, product_mapped);
            check("sum", sum_rtl, sum_mapped);
            check("count", count_rtl, count_mapped);
        end

    // run
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        repeat (4) @(posedge clk);
        warm = 1'b1;
        repeat (CYCLES) @(posedge clk);
        if (errors == 0 && compared > 0)
            $display("PASS shapes_tb: %0d comparisons", compared);
        else
            $display("FAIL shapes_tb: %0d of %0d comparisons differ", errors, compared);
        $finish;
    end

endmodule
