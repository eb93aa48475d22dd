// ECP5 slice flip-flop, netlist simulation model
// The flop starts at its set or reset value, as the device does after
// configuration. Only the modes that synth_ecp5 writes are accepted.
`timescale 1ns / 1ps

module TRELLIS_FF #(
    // GSR has no effect, because the model has no global reset net
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED",
    /* verilator lint_on UNUSEDPARAM */
    parameter [8*16-1:0] CEMUX = "1",
    parameter [8*16-1:0] CLKMUX = "CLK",
    parameter [8*16-1:0] LSRMUX = "LSR",
    parameter [8*16-1:0] SRMODE = "LSR_OVER_CE",
    parameter [8*16-1:0] REGSET = "RESET"
) (
    input  wire CLK,
    input  wire LSR,
    input  wire CE,
    input  wire DI,
    output reg  Q
);

    localparam VALUE = (REGSET == "SET") ? 1'b1 : 1'b0;

    wire clock  = (CLKMUX == "INV") ? ~CLK : CLK;
    wire enable = (CEMUX == "1") ? 1'b1 : (CEMUX == "0") ? 1'b0 : (CEMUX == "INV") ? ~CE : CE;
    wire reset  = (LSRMUX == "INV") ? ~LSR : LSR;
    wire clear  = (SRMODE == "ASYNC") & reset;

    initial begin
        Q = VALUE;
        if ((CLKMUX != "CLK" && CLKMUX != "INV") || (LSRMUX != "LSR" && LSRMUX != "INV")
            || (SRMODE != "ASYNC" && SRMODE != "LSR_OVER_CE")
            || (CEMUX != "CE" && CEMUX != "INV" && CEMUX != "1" && CEMUX != "0")) begin
            $display("FAIL TRELLIS_FF %m: mode not modeled");
            $finish;
        end
    end

    always @(posedge clock or posedge clear)
        if (reset)
            Q <= VALUE;
        else if (enable)
            Q <= DI;

endmodule
