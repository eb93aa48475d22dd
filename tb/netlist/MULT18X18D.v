// ECP5 18 x 18 multiplier, netlist simulation model
// Only the combinational mode is modeled, with every input and output
// register bypassed and the operands taken from A and B.
module MULT18X18D #(
    parameter [8*16-1:0] REG_INPUTA_CLK = "NONE",
    parameter [8*16-1:0] REG_INPUTB_CLK = "NONE",
    parameter [8*16-1:0] REG_INPUTC_CLK = "NONE",
    parameter [8*16-1:0] REG_PIPELINE_CLK = "NONE",
    parameter [8*16-1:0] REG_OUTPUT_CLK = "NONE",
    parameter [8*16-1:0] SOURCEB_MODE = "B_SHIFT",
    parameter [8*16-1:0] MULT_BYPASS = "DISABLED"
) (
    input  wire A0, A1, A2, A3, A4, A5, A6, A7, A8,
    input  wire A9, A10, A11, A12, A13, A14, A15, A16, A17,
    input  wire B0, B1, B2, B3, B4, B5, B6, B7, B8,
    input  wire B9, B10, B11, B12, B13, B14, B15, B16, B17,
    // C is only a register input and is not used without the registers
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire C0, C1, C2, C3, C4, C5, C6, C7, C8,
    input  wire C9, C10, C11, C12, C13, C14, C15, C16, C17,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    output wire P0, P1, P2, P3, P4, P5, P6, P7, P8,
    output wire P9, P10, P11, P12, P13, P14, P15, P16, P17,
    output wire P18, P19, P20, P21, P22, P23, P24, P25, P26,
    output wire P27, P28, P29, P30, P31, P32, P33, P34, P35,
    output wire SIGNEDP
);

    initial
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
            || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED"
            || SOURCEB_MODE != "B_SHIFT") begin
            $display("FAIL MULT18X18D %m: mode not modeled");
            $finish;
        end

    // the shift-chain inputs are not modeled
    always @(SOURCEA or SOURCEB)
        if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0)
            $display("ERROR MULT18X18D %m: SOURCEA or SOURCEB raised, which is not modeled");

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // Each operand is signed when its SIGNED input is high.
    wire [35:0] a_wide = {{18{SIGNEDA & a[17]}}, a};
    wire [35:0] b_wide = {{18{SIGNEDB & b[17]}}, b};
    wire [35:0] product = a_wide * b_wide;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
    assign SIGNEDP = SIGNEDA | SIGNEDB;

endmodule
