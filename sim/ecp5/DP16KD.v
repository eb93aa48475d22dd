// ECP5 sysMEM block RAM, simulation model for hand-placed instances.
// The 18 Kbit array is held as 2,048 entries of 9 bits. At 9 bits a port
// addresses one entry with AD[13:3]. At 18 bits it addresses two with AD[13:4],
// AD[0] and AD[1] enabling the low and high entry of a write. The 36-bit mode
// is pseudo dual port: port A writes {DIB, DIA} at ADA[13:5] with ADA[3:0] as
// enables of its four 9-bit lanes, and port B reads at ADB[13:5] onto
// {DOB, DOA}, so the read side of that mode is clocked, enabled, reset and
// registered by CLKB, CEB, RSTB and OCEB. nextpnr times DOA by REGMODE_A and
// DOB by REGMODE_B, so in that mode the two must be equal. Every read goes into the
// port's output latch at the clock edge. With REGMODE "OUTREG" the latch feeds
// an output register, loaded at the next edge of the same clock while OCE is
// high, so data leaves one cycle later than with "NOREG". RST clears the latch
// and the register, at the clock edge with RESETMODE "SYNC" whatever CE and
// OCE are, or at once with "ASYNC". The array starts at zero, as a device
// configured without INITVAL does. Widths 1 to 4, clock inversion and GSR are
// not modeled, and a mode that is not modeled stops the simulation.
`timescale 1ns / 1ps

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter [8*16-1:0] REGMODE_A = "NOREG",
    parameter [8*16-1:0] REGMODE_B = "NOREG",
    parameter [8*16-1:0] RESETMODE = "SYNC",
    parameter [8*16-1:0] WRITEMODE_A = "NORMAL",
    parameter [8*16-1:0] WRITEMODE_B = "NORMAL",
    parameter [8*16-1:0] CSDECODE_A = "0b000",
    parameter [8*16-1:0] CSDECODE_B = "0b000",
    parameter [8*16-1:0] CLKAMUX = "CLKA",
    parameter [8*16-1:0] CLKBMUX = "CLKB",
    // accepted for the cell's interface, and not modeled
    /* verilator lint_off UNUSEDPARAM */
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
    input  wire DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6,
    input  wire ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  wire CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
    input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
    input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6,
    input  wire ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  wire CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
    output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
    output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
    output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

    localparam WIDE = (DATA_WIDTH_A == 36);

    // pins to buses
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // chip selects, "0bxyz" matched against {CS2, CS1, CS0}
    /* verilator lint_off UNUSEDSIGNAL */
    function [2:0] select_code(input [8*16-1:0] text);
        select_code = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire enable_a = CEA & ({CSA2, CSA1, CSA0} == select_code(CSDECODE_A));
    wire enable_b = CEB & ({CSB2, CSB1, CSB0} == select_code(CSDECODE_B));

    // both ports write the one array, each from its own clock
    /* verilator lint_off MULTIDRIVEN */
    reg [8:0] array [0:2047];
    /* verilator lint_on MULTIDRIVEN */
    integer entry;

    initial begin
        for (entry = 0; entry < 2048; entry = entry + 1)
            array[entry] = 9'd0;
        if (!(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
            !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36) ||
            ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36)) ||
            ((DATA_WIDTH_A == 36) && REGMODE_A != REGMODE_B) ||
            !(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") ||
            !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG") ||
            !(RESETMODE == "SYNC" || RESETMODE == "ASYNC") ||
            CLKAMUX != "CLKA" || CLKBMUX != "CLKB") begin
            $display("FAIL DP16KD %m: mode not modeled");
            $finish;
        end
    end

    // entry pairs of the 9 and 18-bit modes, whose low address bits are lane
    // enables or unused
    /* verilator lint_off UNUSEDSIGNAL */
    function [10:0] first_entry(input integer width, input [13:0] address);
        first_entry = (width == 9) ? address[13:3] : {address[13:4], 1'b0};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [17:0] read_word(input integer width, input [10:0] first);
        read_word = (width == 9) ? {9'd0, array[first]} : {array[first | 11'd1], array[first]};
    endfunction

    // What the latch takes in a cycle that writes depends on the write mode.
    function [17:0] write_word(input integer width, input [17:0] data);
        write_word = (width == 9) ? {9'd0, data[8:0]} : data;
    endfunction

    wire [10:0] first_a = first_entry(DATA_WIDTH_A, address_a);
    wire [10:0] first_b = first_entry(DATA_WIDTH_B, address_b);
    wire        lane_a0 = (DATA_WIDTH_A == 9) | address_a[0];
    wire        lane_b0 = (DATA_WIDTH_B == 9) | address_b[0];
    wire        lane_a1 = (DATA_WIDTH_A == 18) & address_a[1];
    wire        lane_b1 = (DATA_WIDTH_B == 18) & address_b[1];

    // output latches and registers, the wide ones for the 36-bit read
    reg [17:0] latch_a;
    reg [17:0] latch_b;
    reg [35:0] latch_wide;
    reg [17:0] register_a;
    reg [17:0] register_b;
    reg [35:0] register_wide;
    integer lane;

    initial begin
        latch_a = 18'd0;
        latch_b = 18'd0;
        latch_wide = 36'd0;
        register_a = 18'd0;
        register_b = 18'd0;
        register_wide = 36'd0;
    end

    wire clear_a = (RESETMODE == "ASYNC") & RSTA;
    wire clear_b = (RESETMODE == "ASYNC") & RSTB;
    wire [35:0] data_wide = {data_b, data_a};

    // port A, which only writes in the 36-bit mode
    always @(posedge CLKA or posedge clear_a) begin
        if (RSTA) begin
            latch_a    <= 18'd0;
            register_a <= 18'd0;
        end else begin
            if (OCEA)
                register_a <= latch_a;
            if (enable_a && WIDE && WEA) begin
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (address_a[lane])
                        array[{address_a[13:5], lane[1:0]}] <= data_wide[9 * lane +: 9];
            end else if (enable_a && !WIDE) begin
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= read_word(DATA_WIDTH_A, first_a);
                else if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= write_word(DATA_WIDTH_A, data_a);
                if (WEA && lane_a0)
                    array[first_a] <= data_a[8:0];
                if (WEA && lane_a1)
                    array[first_a | 11'd1] <= data_a[17:9];
            end
        end
    end

    // port B, which only reads in the 36-bit mode and then drives both halves
    always @(posedge CLKB or posedge clear_b) begin
        if (RSTB) begin
            latch_b       <= 18'd0;
            latch_wide    <= 36'd0;
            register_b    <= 18'd0;
            register_wide <= 36'd0;
        end else begin
            if (OCEB) begin
                register_b    <= latch_b;
                register_wide <= latch_wide;
            end
            if (enable_b && WIDE) begin
                latch_wide <= {array[{address_b[13:5], 2'd3}], array[{address_b[13:5], 2'd2}],
                               array[{address_b[13:5], 2'd1}], array[{address_b[13:5], 2'd0}]};
            end else if (enable_b) begin
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= read_word(DATA_WIDTH_B, first_b);
                else if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= write_word(DATA_WIDTH_B, data_b);
                if (WEB && lane_b0)
                    array[first_b] <= data_b[8:0];
                if (WEB && lane_b1)
                    array[first_b | 11'd1] <= data_b[17:9];
            end
        end
    end

    wire [17:0] out_a = WIDE ? ((REGMODE_B == "OUTREG") ? register_wide[17:0] : latch_wide[17:0]) :
                               ((REGMODE_A == "OUTREG") ? register_a : latch_a);
    wire [17:0] out_b = WIDE ? ((REGMODE_B == "OUTREG") ? register_wide[35:18] : latch_wide[35:18]) :
                               ((REGMODE_B == "OUTREG") ? register_b : latch_b);

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
