// Small memories and arithmetic in the shapes that the top-level netlist uses
module netlist_shapes (
    input  wire        clk,

    input  wire        wide_write,
    input  wire [8:0]  wide_write_address,
    input  wire [35:0] wide_write_data,
    input  wire        wide_read,
    input  wire [8:0]  wide_read_address,
    output reg  [35:0] wide_read_data,

    input  wire        narrow_write,
    input  wire [10:0] narrow_address,
    input  wire [8:0]  narrow_write_data,
    input  wire [10:0] narrow_read_address,
    output reg  [8:0]  narrow_old_data,
    output reg  [8:0]  narrow_read_data,

    input  wire [9:0]  table_address,
    output reg  [9:0]  table_data,

    input  wire        small_write,
    input  wire [3:0]  small_write_address,
    input  wire [3:0]  small_write_data,
    input  wire [3:0]  small_read_address,
    output wire [3:0]  small_read_data,

    input  wire [17:0] factor_a,
    input  wire [17:0] factor_b,
    output wire [35:0] product,

    input  wire [15:0] addend_a,
    input  wire [15:0] addend_b,
    input  wire        count_reset,
    output reg  [16:0] sum,
    output reg  [11:0] count
);

    integer index;

    // 512 x 36, one write port and one read port
    (* ram_style = "block" *) reg [35:0] wide [0:511];
    initial for (index = 0; index < 512; index = index + 1) wide[index] = 36'd0;

    always @(posedge clk) begin
        if (wide_write)
            wide[wide_write_address] <= wide_write_data;
        if (wide_read)
            wide_read_data <= wide[wide_read_address];
    end

    // 2048 x 9, read before write on the write port
    (* ram_style = "block" *) reg [8:0] narrow [0:2047];
    initial for (index = 0; index < 2048; index = index + 1) narrow[index] = 9'd0;

    always @(posedge clk) begin
        if (narrow_write)
            narrow[narrow_address] <= narrow_write_data;
        narrow_old_data  <= narrow[narrow_address];
        narrow_read_data <= narrow[narrow_read_address];
    end

    // 1024 x 10 table with contents
    (* ram_style = "block" *) reg [9:0] contents [0:1023];
    initial for (index = 0; index < 1024; index = index + 1)
        contents[index] = (index * 7919 + 3) & 10'h3ff;

    always @(posedge clk)
        table_data <= contents[table_address];

    // 16 x 4 distributed RAM
    reg [3:0] distributed [0:15];
    initial for (index = 0; index < 16; index = index + 1) distributed[index] = 4'd0;

    always @(posedge clk)
        if (small_write)
            distributed[small_write_address] <= small_write_data;

    assign small_read_data = distributed[small_read_address];

    // multiplier, adder and counter
    assign product = factor_a * factor_b;

    always @(posedge clk) begin
        sum <= addend_a + addend_b;
        if (count_reset)
            count <= 12'd0;
        else
            count <= count - {11'd0, addend_a[0]};
    end

endmodule
