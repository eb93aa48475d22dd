// ECP5 block RAM, netlist simulation model
// The array is 2,048 words of 9 bits. An 18-bit word n is {word 2n+1, word 2n}
// and a 36-bit word n is words 4n to 4n+3, low word first, which is also how
// each 20-bit group of INITVAL holds an 18-bit word. Only the 9, 18 and 36-bit
// widths are modeled. At 36 bits, port A writes {DIB, DIA} and port B reads
// {DOB, DOA}, and the low address bits are byte enables, as they are at 18
// bits. With REGMODE "OUTREG" a port's latch feeds an output register loaded
// on the port's clock while its OCE is high (OCEB and REGMODE_B for the
// 36-bit read, where both REGMODEs must agree).
`timescale 1ns / 1ps

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter [8*16-1:0] REGMODE_A = "NOREG",
    parameter [8*16-1:0] REGMODE_B = "NOREG",
    parameter [8*16-1:0] RESETMODE = "SYNC",
    // the output latches are only cleared in the model, so the release mode has no effect
    /* verilator lint_off UNUSEDPARAM */
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter GSR = "ENABLED",
    /* verilator lint_on UNUSEDPARAM */
    parameter [8*16-1:0] WRITEMODE_A = "NORMAL",
    parameter [8*16-1:0] WRITEMODE_B = "NORMAL",
    parameter [8*16-1:0] CSDECODE_A = "0b000",
    parameter [8*16-1:0] CSDECODE_B = "0b000",
    parameter [8*16-1:0] CLKAMUX = "CLKA",
    parameter [8*16-1:0] CLKBMUX = "CLKB",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6,
    input  wire DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13,
    input  wire DIA14, DIA15, DIA16, DIA17,
    input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6,
    input  wire ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  wire CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
    input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6,
    input  wire DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13,
    input  wire DIB14, DIB15, DIB16, DIB17,
    input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6,
    input  wire ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  wire CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
    output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6,
    output wire DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13,
    output wire DOA14, DOA15, DOA16, DOA17,
    output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6,
    output wire DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13,
    output wire DOB14, DOB15, DOB16,
    output wire DOB17
);

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    // ADB2 only selects a byte at 36 bits, where port B does not write
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [17:0] doa;
    reg  [17:0] dob;
    reg  [17:0] wide_low;
    reg  [17:0] doa_reg;
    reg  [17:0] dob_reg;
    reg  [17:0] wide_low_reg;

    // at 36 bits the low half of a read leaves on DOA
    wire outreg_a = (REGMODE_A == "OUTREG");
    wire outreg_b = (REGMODE_B == "OUTREG");
    wire [17:0] doa_latch = (DATA_WIDTH_B == 36) ? wide_low : doa;
    wire [17:0] doa_held = (DATA_WIDTH_B == 36) ? wide_low_reg : doa_reg;
    wire [17:0] doa_pins = outreg_a ? doa_held : doa_latch;
    wire [17:0] dob_pins = outreg_b ? dob_reg : dob;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa_pins;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob_pins;

    // both ports write the one array, each on its own clock
    /* verilator lint_off MULTIDRIVEN */
    reg [8:0] memory [0:2047];
    /* verilator lint_on MULTIDRIVEN */
    wire [20479:0] initial_bits = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    integer word;
    integer lane;

    // only the three digits of "0bxyz" matter
    /* verilator lint_off UNUSEDSIGNAL */
    function [2:0] decode(input [8*16-1:0] text);
        decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function legal_width(input integer width);
        legal_width = (width == 9) || (width == 18) || (width == 36);
    endfunction

    initial begin
        doa = 18'd0;
        dob = 18'd0;
        wide_low = 18'd0;
        doa_reg = 18'd0;
        dob_reg = 18'd0;
        wide_low_reg = 18'd0;
        for (word = 0; word < 2048; word = word + 1)
            memory[word] = initial_bits[20 * (word / 2) + 9 * (word % 2) +: 9];
        if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B)
            || !(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG")
            || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG")
            || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
            || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36)
            || (DATA_WIDTH_A == 36 && REGMODE_A != REGMODE_B)) begin
            $display("FAIL DP16KD %m: mode not modeled");
            $finish;
        end
    end

    // chip selects
    wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
    wire clear_a = (RESETMODE == "ASYNC") & RSTA;
    wire clear_b = (RESETMODE == "ASYNC") & RSTB;

    // The 36-bit port A only writes and port B only reads. Both use
    // nonblocking writes, so a read at the same edge sees the old word.
    wire wide = (DATA_WIDTH_A == 36);
    wire [35:0] wide_data = {dib, dia};

    // output registers, which take the latch as it was before the edge
    always @(posedge CLKA or posedge clear_a)
        if (RSTA)
            doa_reg <= 18'd0;
        else if (OCEA)
            doa_reg <= doa;

    always @(posedge CLKB or posedge clear_b)
        if (RSTB) begin
            dob_reg <= 18'd0;
            wide_low_reg <= 18'd0;
        end else if (OCEB) begin
            dob_reg <= dob;
            wide_low_reg <= wide_low;
        end

    // port A
    always @(posedge CLKA or posedge clear_a)
        if (RSTA) begin
            doa <= 18'd0;
        end else if (CEA && select_a) begin
            if (wide) begin
                if (WEA)
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (ada[lane]) memory[{ada[13:5], lane[1:0]}] <= wide_data[9*lane +: 9];
            end else if (DATA_WIDTH_A == 18) begin
                if (WEA) begin
                    if (ada[0]) memory[{ada[13:4], 1'b0}] <= dia[8:0];
                    if (ada[1]) memory[{ada[13:4], 1'b1}] <= dia[17:9];
                end
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    doa <= {memory[{ada[13:4], 1'b1}], memory[{ada[13:4], 1'b0}]};
                else if (WRITEMODE_A == "WRITETHROUGH")
                    doa <= dia;
            end else begin
                if (WEA) memory[ada[13:3]] <= dia[8:0];
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    doa <= {9'd0, memory[ada[13:3]]};
                else if (WRITEMODE_A == "WRITETHROUGH")
                    doa <= {9'd0, dia[8:0]};
            end
        end

    // port B
    always @(posedge CLKB or posedge clear_b)
        if (RSTB) begin
            dob <= 18'd0;
            wide_low <= 18'd0;
        end else if (CEB && select_b) begin
            if (wide) begin
                {dob, wide_low} <= {memory[{adb[13:5], 2'd3}], memory[{adb[13:5], 2'd2}],
                               memory[{adb[13:5], 2'd1}], memory[{adb[13:5], 2'd0}]};
            end else if (DATA_WIDTH_B == 18) begin
                if (WEB) begin
                    if (adb[0]) memory[{adb[13:4], 1'b0}] <= dib[8:0];
                    if (adb[1]) memory[{adb[13:4], 1'b1}] <= dib[17:9];
                end
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    dob <= {memory[{adb[13:4], 1'b1}], memory[{adb[13:4], 1'b0}]};
                else if (WRITEMODE_B == "WRITETHROUGH")
                    dob <= dib;
            end else begin
                if (WEB) memory[adb[13:3]] <= dib[8:0];
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    dob <= {9'd0, memory[adb[13:3]]};
                else if (WRITEMODE_B == "WRITETHROUGH")
                    dob <= {9'd0, dib[8:0]};
            end
        end

endmodule
