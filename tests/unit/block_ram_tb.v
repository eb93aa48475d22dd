// Block RAM model check: read latency with and without the output register
`timescale 1ns / 1ps

module block_ram_tb;

    integer errors = 0;
    integer checks = 0;
    integer seed = 1;
    integer cycle;
    integer index;

    reg clk_write = 1'b0;
    reg clk_read = 1'b0;

    // ------------------------------------------------------------------
    // stimulus, shared by every instance

    reg        write_enable = 1'b0;
    reg [10:0] write_address = 11'd0;
    reg [35:0] write_data = 36'd0;
    reg [3:0]  write_lanes = 4'd0;
    reg [10:0] read_address = 11'd0;
    reg        read_enable = 1'b1;
    reg        output_enable = 1'b1;

    // ------------------------------------------------------------------
    // 2,048 x 9 on two clocks, as in the spies

    wire [17:0] narrow_out [0:1];

    genvar registered;
    generate
        for (registered = 0; registered < 2; registered = registered + 1) begin : narrow
            DP16KD #(
                .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
                .REGMODE_A("NOREG"), .REGMODE_B(registered ? "OUTREG" : "NOREG"),
                .RESETMODE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")
            ) ram (
                .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]),
                .DIA3(write_data[3]), .DIA4(write_data[4]), .DIA5(write_data[5]),
                .DIA6(write_data[6]), .DIA7(write_data[7]), .DIA8(write_data[8]),
                .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0),
                .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
                .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0),
                .ADA3(write_address[0]), .ADA4(write_address[1]), .ADA5(write_address[2]),
                .ADA6(write_address[3]), .ADA7(write_address[4]), .ADA8(write_address[5]),
                .ADA9(write_address[6]), .ADA10(write_address[7]), .ADA11(write_address[8]),
                .ADA12(write_address[9]), .ADA13(write_address[10]),
                .CEA(1'b1), .OCEA(1'b1), .CLKA(clk_write), .WEA(write_enable),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .RSTA(1'b0),
                .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0),
                .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0),
                .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0),
                .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
                .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0),
                .ADB3(read_address[0]), .ADB4(read_address[1]), .ADB5(read_address[2]),
                .ADB6(read_address[3]), .ADB7(read_address[4]), .ADB8(read_address[5]),
                .ADB9(read_address[6]), .ADB10(read_address[7]), .ADB11(read_address[8]),
                .ADB12(read_address[9]), .ADB13(read_address[10]),
                .CEB(read_enable), .OCEB(output_enable), .CLKB(clk_read), .WEB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0), .RSTB(1'b0),
                .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
                .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
                .DOB0(narrow_out[registered][0]), .DOB1(narrow_out[registered][1]),
                .DOB2(narrow_out[registered][2]), .DOB3(narrow_out[registered][3]),
                .DOB4(narrow_out[registered][4]), .DOB5(narrow_out[registered][5]),
                .DOB6(narrow_out[registered][6]), .DOB7(narrow_out[registered][7]),
                .DOB8(narrow_out[registered][8]), .DOB9(narrow_out[registered][9]),
                .DOB10(narrow_out[registered][10]), .DOB11(narrow_out[registered][11]),
                .DOB12(narrow_out[registered][12]), .DOB13(narrow_out[registered][13]),
                .DOB14(narrow_out[registered][14]), .DOB15(narrow_out[registered][15]),
                .DOB16(narrow_out[registered][16]), .DOB17(narrow_out[registered][17])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // 512 x 36 on one clock with lane enables, as in the MAC slots

    wire [35:0] wide_out [0:1];

    generate
        for (registered = 0; registered < 2; registered = registered + 1) begin : wide
            DP16KD #(
                .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
                .REGMODE_A(registered ? "OUTREG" : "NOREG"), .REGMODE_B(registered ? "OUTREG" : "NOREG"),
                .RESETMODE("SYNC")
            ) ram (
                .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]),
                .DIA3(write_data[3]), .DIA4(write_data[4]), .DIA5(write_data[5]),
                .DIA6(write_data[6]), .DIA7(write_data[7]), .DIA8(write_data[8]),
                .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
                .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]),
                .DIA15(write_data[15]), .DIA16(write_data[16]), .DIA17(write_data[17]),
                .ADA0(write_lanes[0]), .ADA1(write_lanes[1]), .ADA2(write_lanes[2]),
                .ADA3(write_lanes[3]), .ADA4(1'b0),
                .ADA5(write_address[0]), .ADA6(write_address[1]), .ADA7(write_address[2]),
                .ADA8(write_address[3]), .ADA9(write_address[4]), .ADA10(write_address[5]),
                .ADA11(write_address[6]), .ADA12(write_address[7]), .ADA13(write_address[8]),
                .CEA(1'b1), .OCEA(1'b1), .CLKA(clk_write), .WEA(write_enable),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .RSTA(1'b0),
                .DIB0(write_data[18]), .DIB1(write_data[19]), .DIB2(write_data[20]),
                .DIB3(write_data[21]), .DIB4(write_data[22]), .DIB5(write_data[23]),
                .DIB6(write_data[24]), .DIB7(write_data[25]), .DIB8(write_data[26]),
                .DIB9(write_data[27]), .DIB10(write_data[28]), .DIB11(write_data[29]),
                .DIB12(write_data[30]), .DIB13(write_data[31]), .DIB14(write_data[32]),
                .DIB15(write_data[33]), .DIB16(write_data[34]), .DIB17(write_data[35]),
                .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
                .ADB5(read_address[0]), .ADB6(read_address[1]), .ADB7(read_address[2]),
                .ADB8(read_address[3]), .ADB9(read_address[4]), .ADB10(read_address[5]),
                .ADB11(read_address[6]), .ADB12(read_address[7]), .ADB13(read_address[8]),
                .CEB(read_enable), .OCEB(output_enable), .CLKB(clk_write), .WEB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0), .RSTB(1'b0),
                .DOA0(wide_out[registered][0]), .DOA1(wide_out[registered][1]),
                .DOA2(wide_out[registered][2]), .DOA3(wide_out[registered][3]),
                .DOA4(wide_out[registered][4]), .DOA5(wide_out[registered][5]),
                .DOA6(wide_out[registered][6]), .DOA7(wide_out[registered][7]),
                .DOA8(wide_out[registered][8]), .DOA9(wide_out[registered][9]),
                .DOA10(wide_out[registered][10]), .DOA11(wide_out[registered][11]),
                .DOA12(wide_out[registered][12]), .DOA13(wide_out[registered][13]),
                .DOA14(wide_out[registered][14]), .DOA15(wide_out[registered][15]),
                .DOA16(wide_out[registered][16]), .DOA17(wide_out[registered][17]),
                .DOB0(wide_out[registered][18]), .DOB1(wide_out[registered][19]),
                .DOB2(wide_out[registered][20]), .DOB3(wide_out[registered][21]),
                .DOB4(wide_out[registered][22]), .DOB5(wide_out[registered][23]),
                .DOB6(wide_out[registered][24]), .DOB7(wide_out[registered][25]),
                .DOB8(wide_out[registered][26]), .DOB9(wide_out[registered][27]),
                .DOB10(wide_out[registered][28]), .DOB11(wide_out[registered][29]),
                .DOB12(wide_out[registered][30]), .DOB13(wide_out[registered][31]),
                .DOB14(wide_out[registered][32]), .DOB15(wide_out[registered][33]),
                .DOB16(wide_out[registered][34]), .DOB17(wide_out[registered][35])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // expected contents and outputs

    reg [8:0]  narrow_memory [0:2047];
    reg [35:0] wide_memory [0:511];
    reg [8:0]  narrow_latch = 9'd0;
    reg [8:0]  narrow_register = 9'd0;
    reg [35:0] wide_latch = 36'd0;
    reg [35:0] wide_register = 36'd0;
    integer lane;

    initial begin
        for (index = 0; index < 2048; index = index + 1)
            narrow_memory[index] = 9'd0;
        for (index = 0; index < 512; index = index + 1)
            wide_memory[index] = 36'd0;
    end

    task expect_equal(input [35:0] seen, input [35:0] wanted, input [8*40-1:0] what);
        begin
            checks = checks + 1;
            if (seen !== wanted) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR at %0.1f ns: %0s is %h, expected %h", $realtime, what, seen, wanted);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // one clock: random writes, reads and enables, the wide RAMs only

    task wide_cycle;
        begin
            write_enable  = $random(seed);
            write_address = $random(seed) & 11'h1FF;
            write_data    = {$random(seed), $random(seed)};
            write_lanes   = $random(seed);
            read_address  = $random(seed) & 11'h1FF;
            // a read of the word written at the same edge is not defined
            if (write_enable && read_address == write_address)
                read_address = (read_address + 11'd1) & 11'h1FF;
            read_enable   = ($random(seed) & 7) != 0;
            output_enable = ($random(seed) & 7) != 0;
            #5 clk_write = 1'b1;
            if (output_enable)
                wide_register = wide_latch;
            if (read_enable)
                wide_latch = wide_memory[read_address[8:0]];
            if (write_enable)
                narrow_memory[write_address] = write_data[8:0];
            if (write_enable)
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (write_lanes[lane])
                        wide_memory[write_address[8:0]][9 * lane +: 9] = write_data[9 * lane +: 9];
            #1;
            expect_equal(wide_out[0], wide_latch, "36-bit NOREG read");
            expect_equal(wide_out[1], wide_register, "36-bit OUTREG read");
            #4 clk_write = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------
    // two clocks: fill on the write clock, then read back on the other

    task narrow_fill(input integer count);
        begin
            read_enable = 1'b1;
            output_enable = 1'b1;
            for (index = 0; index < count; index = index + 1) begin
                write_enable  = 1'b1;
                write_address = $random(seed);
                write_data    = {27'd0, $random(seed) & 9'h1FF};
                #5 clk_write = 1'b1;
                narrow_memory[write_address] = write_data[8:0];
                #5 clk_write = 1'b0;
            end
            write_enable = 1'b0;
        end
    endtask

    task narrow_read(input integer count);
        begin
            for (index = 0; index < count; index = index + 1) begin
                read_address  = $random(seed);
                read_enable   = ($random(seed) & 7) != 0;
                output_enable = ($random(seed) & 7) != 0;
                #4 clk_read = 1'b1;
                if (output_enable)
                    narrow_register = narrow_latch;
                if (read_enable)
                    narrow_latch = narrow_memory[read_address];
                #1;
                expect_equal({18'd0, narrow_out[0]}, {27'd0, narrow_latch}, "9-bit NOREG read");
                expect_equal({18'd0, narrow_out[1]}, {27'd0, narrow_register}, "9-bit OUTREG read");
                #3 clk_read = 1'b0;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (cycle = 0; cycle < 4000; cycle = cycle + 1)
            wide_cycle;
        narrow_fill(3000);
        narrow_read(3000);
        if (errors == 0)
            $display("PASS block_ram_tb: %0d checks", checks);
        else
            $display("FAIL block_ram_tb: %0d of %0d checks wrong", errors, checks);
        $finish;
    end

endmodule
