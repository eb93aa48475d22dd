// 32-bit block RAM read through the cells' output register, two cycles
// yosys never maps a register onto DP16KD's output register, and without it
// the data leaves the cell 5.05 ns after the clock on grade 7, so the cells are
// placed here by hand. ADDRESS_BITS 11 gives 2,048 words in four 9-bit cells,
// and 9 gives 512 words in one 36-bit cell.
module control_block_ram #(
    parameter ADDRESS_BITS = 11
) (
    input  wire                    clk_write,
    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [31:0]             write_data,
    input  wire                    clk_read,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output wire [31:0]             read_data
);

    // the upper data lanes and the port A outputs are left unused
    /* verilator lint_off UNUSEDSIGNAL */
    genvar lane;
    generate
        if (ADDRESS_BITS == 11) begin : narrow
            for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
                wire [17:0] data_a = {10'd0, write_data[8 * lane +: 8]};
                wire [17:0] data_b = 18'd0;
                wire [13:0] address_a = {write_address, 3'd0};
                wire [13:0] address_b = {read_address, 3'd0};
                wire        write_a = write_enable;
                wire [17:0] out_a;
                wire [17:0] out_b;

                DP16KD #(
                    .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
                    .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
                    .RESETMODE("SYNC"), .GSR("DISABLED")
                ) memory (
                    .DIA0(data_a[0]), .DIA1(data_a[1]), .DIA2(data_a[2]), .DIA3(data_a[3]),
                    .DIA4(data_a[4]), .DIA5(data_a[5]), .DIA6(data_a[6]), .DIA7(data_a[7]),
                    .DIA8(data_a[8]), .DIA9(data_a[9]), .DIA10(data_a[10]), .DIA11(data_a[11]),
                    .DIA12(data_a[12]), .DIA13(data_a[13]), .DIA14(data_a[14]), .DIA15(data_a[15]),
                    .DIA16(data_a[16]), .DIA17(data_a[17]),
                    .DIB0(data_b[0]), .DIB1(data_b[1]), .DIB2(data_b[2]), .DIB3(data_b[3]),
                    .DIB4(data_b[4]), .DIB5(data_b[5]), .DIB6(data_b[6]), .DIB7(data_b[7]),
                    .DIB8(data_b[8]), .DIB9(data_b[9]), .DIB10(data_b[10]), .DIB11(data_b[11]),
                    .DIB12(data_b[12]), .DIB13(data_b[13]), .DIB14(data_b[14]), .DIB15(data_b[15]),
                    .DIB16(data_b[16]), .DIB17(data_b[17]),
                    .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]),
                    .ADA3(address_a[3]), .ADA4(address_a[4]), .ADA5(address_a[5]),
                    .ADA6(address_a[6]), .ADA7(address_a[7]), .ADA8(address_a[8]),
                    .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]),
                    .ADA12(address_a[12]), .ADA13(address_a[13]),
                    .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]),
                    .ADB3(address_b[3]), .ADB4(address_b[4]), .ADB5(address_b[5]),
                    .ADB6(address_b[6]), .ADB7(address_b[7]), .ADB8(address_b[8]),
                    .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]),
                    .ADB12(address_b[12]), .ADB13(address_b[13]),
                    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk_write), .WEA(write_a), .RSTA(1'b0),
                    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk_read), .WEB(1'b0), .RSTB(1'b0),
                    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                    .DOA0(out_a[0]), .DOA1(out_a[1]), .DOA2(out_a[2]), .DOA3(out_a[3]),
                    .DOA4(out_a[4]), .DOA5(out_a[5]), .DOA6(out_a[6]), .DOA7(out_a[7]),
                    .DOA8(out_a[8]), .DOA9(out_a[9]), .DOA10(out_a[10]), .DOA11(out_a[11]),
                    .DOA12(out_a[12]), .DOA13(out_a[13]), .DOA14(out_a[14]), .DOA15(out_a[15]),
                    .DOA16(out_a[16]), .DOA17(out_a[17]),
                    .DOB0(out_b[0]), .DOB1(out_b[1]), .DOB2(out_b[2]), .DOB3(out_b[3]),
                    .DOB4(out_b[4]), .DOB5(out_b[5]), .DOB6(out_b[6]), .DOB7(out_b[7]),
                    .DOB8(out_b[8]), .DOB9(out_b[9]), .DOB10(out_b[10]), .DOB11(out_b[11]),
                    .DOB12(out_b[12]), .DOB13(out_b[13]), .DOB14(out_b[14]), .DOB15(out_b[15]),
                    .DOB16(out_b[16]), .DOB17(out_b[17])
                );

                assign read_data[8 * lane +: 8] = out_b[7:0];
            end
        end else begin : wide
            // The 36-bit write takes its enable on the four lane bits of ADA.
            wire [17:0] data_a = write_data[17:0];
            wire [17:0] data_b = {4'd0, write_data[31:18]};
            wire [13:0] address_a = {write_address, 1'b0, {4{write_enable}}};
            wire [13:0] address_b = {read_address, 5'd0};
            wire        write_a = 1'b1;
            wire [17:0] out_a;
            wire [17:0] out_b;

            DP16KD #(
                .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
                .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"), .GSR("DISABLED")
            ) memory (
                .DIA0(data_a[0]), .DIA1(data_a[1]), .DIA2(data_a[2]), .DIA3(data_a[3]),
                .DIA4(data_a[4]), .DIA5(data_a[5]), .DIA6(data_a[6]), .DIA7(data_a[7]),
                .DIA8(data_a[8]), .DIA9(data_a[9]), .DIA10(data_a[10]), .DIA11(data_a[11]),
                .DIA12(data_a[12]), .DIA13(data_a[13]), .DIA14(data_a[14]), .DIA15(data_a[15]),
                .DIA16(data_a[16]), .DIA17(data_a[17]),
                .DIB0(data_b[0]), .DIB1(data_b[1]), .DIB2(data_b[2]), .DIB3(data_b[3]),
                .DIB4(data_b[4]), .DIB5(data_b[5]), .DIB6(data_b[6]), .DIB7(data_b[7]),
                .DIB8(data_b[8]), .DIB9(data_b[9]), .DIB10(data_b[10]), .DIB11(data_b[11]),
                .DIB12(data_b[12]), .DIB13(data_b[13]), .DIB14(data_b[14]), .DIB15(data_b[15]),
                .DIB16(data_b[16]), .DIB17(data_b[17]),
                .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]),
                .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]),
                .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]),
                .ADA11(address_a[11]), .ADA12(address_a[12]), .ADA13(address_a[13]),
                .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]),
                .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]),
                .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]),
                .ADB11(address_b[11]), .ADB12(address_b[12]), .ADB13(address_b[13]),
                .CEA(1'b1), .OCEA(1'b1), .CLKA(clk_write), .WEA(write_a), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .CEB(1'b1), .OCEB(1'b1), .CLKB(clk_read), .WEB(1'b0), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .DOA0(out_a[0]), .DOA1(out_a[1]), .DOA2(out_a[2]), .DOA3(out_a[3]),
                .DOA4(out_a[4]), .DOA5(out_a[5]), .DOA6(out_a[6]), .DOA7(out_a[7]),
                .DOA8(out_a[8]), .DOA9(out_a[9]), .DOA10(out_a[10]), .DOA11(out_a[11]),
                .DOA12(out_a[12]), .DOA13(out_a[13]), .DOA14(out_a[14]), .DOA15(out_a[15]),
                .DOA16(out_a[16]), .DOA17(out_a[17]),
                .DOB0(out_b[0]), .DOB1(out_b[1]), .DOB2(out_b[2]), .DOB3(out_b[3]),
                .DOB4(out_b[4]), .DOB5(out_b[5]), .DOB6(out_b[6]), .DOB7(out_b[7]),
                .DOB8(out_b[8]), .DOB9(out_b[9]), .DOB10(out_b[10]), .DOB11(out_b[11]),
                .DOB12(out_b[12]), .DOB13(out_b[13]), .DOB14(out_b[14]), .DOB15(out_b[15]),
                .DOB16(out_b[16]), .DOB17(out_b[17])
            );

            assign read_data = {out_b[13:0], out_a};
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
