// ECP5 16 x 4 distributed RAM, netlist simulation model
// Asynchronous read, write on the clock edge while WRE is asserted.
`timescale 1ns / 1ps

module TRELLIS_DPR16X4 #(
    parameter [63:0] INITVAL = 64'h0000000000000000,
    parameter [8*16-1:0] WCKMUX = "WCK",
    parameter [8*16-1:0] WREMUX = "WRE"
) (
    input  wire [3:0] DI,
    input  wire [3:0] WAD,
    input  wire       WRE,
    input  wire       WCK,
    input  wire [3:0] RAD,
    output wire [3:0] DO
);

    reg [3:0] memory [0:15];
    integer word;

    initial
        for (word = 0; word < 16; word = word + 1)
            memory[word] = INITVAL[4*word +: 4];

    wire clock  = (WCKMUX == "INV") ? ~WCK : WCK;
    wire enable = (WREMUX == "1") ? 1'b1 : (WREMUX == "0") ? 1'b0 : (WREMUX == "INV") ? ~WRE : WRE;

    always @(posedge clock)
        if (enable)
            memory[WAD] <= DI;

    assign DO = memory[RAD];

endmodule
