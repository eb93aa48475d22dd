// Netlist cell models against a second description of the same cells
// REF_ modules are the synthesis tool's simulation library, renamed by
// run_cells_check.sh. That library has no MULT18X18D or DP16KD, so the
// multiplier is checked against the product of its operands and the block
// RAM by shapes_tb.v.
`timescale 1ns / 1ps

module cells_check_tb;

    localparam CYCLES = 20000;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer errors = 0;
    integer compared = 0;
    integer seed = 1;

    task automatic check(input string name, input [71:0] ours, input [71:0] theirs);
        begin
            compared = compared + 1;
            if (ours !== theirs) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("ERROR %0t: %s model %h, reference %h", $time, name, ours, theirs);
            end
        end
    endtask

    // random stimulus, changed just after each rising edge
    reg [63:0] random_a = 64'd0;
    reg [63:0] random_b = 64'd0;
    reg [63:0] random_c = 64'd0;
    reg        lsr = 1'b1;
    reg        warm = 1'b0;

    always @(posedge clk) begin
        #1;
        random_a = {$urandom(seed), $urandom(seed)};
        random_b = {$urandom, $urandom};
        random_c = {$urandom, $urandom};
        lsr = warm ? ($urandom % 8 == 0) : 1'b1;
    end

    // LUT4 with several tables
    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : lut
            localparam [15:0] TABLE = (16'h6ac3 * (g + 3)) ^ (16'h1f2e << g);
            wire ours, theirs;
            LUT4 #(.INIT(TABLE)) model (.A(random_a[4*g]), .B(random_a[4*g+1]), .C(random_a[4*g+2]),
                                        .D(random_a[4*g+3]), .Z(ours));
            REF_LUT4 #(.INIT(TABLE)) reference (.A(random_a[4*g]), .B(random_a[4*g+1]), .C(random_a[4*g+2]),
                                                .D(random_a[4*g+3]), .Z(theirs));
            always @(negedge clk) check("LUT4", ours, theirs);
        end
    endgenerate

    // CCU2C chains, with the adder table and others
    generate
        for (g = 0; g < 4; g = g + 1) begin : carry
            localparam [15:0] TABLE0 = (g == 0) ? 16'h96aa : (g == 1) ? 16'h6996 : 16'h5a3c ^ (16'h0f0f * g);
            localparam [15:0] TABLE1 = (g == 0) ? 16'h96aa : (g == 1) ? 16'h9966 : 16'hc3a5 ^ (16'h3333 * g);
            wire [2:0] ours, theirs;
            CCU2C #(.INIT0(TABLE0), .INIT1(TABLE1), .INJECT1_0("NO"), .INJECT1_1("NO")) model (
                .CIN(random_b[g]), .A0(random_b[8*g+4]), .B0(random_b[8*g+5]), .C0(random_b[8*g+6]),
                .D0(random_b[8*g+7]), .A1(random_b[8*g+8]), .B1(random_b[8*g+9]), .C1(random_b[8*g+10]),
                .D1(random_b[8*g+11]), .S0(ours[0]), .S1(ours[1]), .COUT(ours[2]));
            REF_CCU2C #(.INIT0(TABLE0), .INIT1(TABLE1), .INJECT1_0("NO"), .INJECT1_1("NO")) reference (
                .CIN(random_b[g]), .A0(random_b[8*g+4]), .B0(random_b[8*g+5]), .C0(random_b[8*g+6]),
                .D0(random_b[8*g+7]), .A1(random_b[8*g+8]), .B1(random_b[8*g+9]), .C1(random_b[8*g+10]),
                .D1(random_b[8*g+11]), .S0(theirs[0]), .S1(theirs[1]), .COUT(theirs[2]));
            always @(negedge clk) check("CCU2C", ours, theirs);
        end
    endgenerate

    // TRELLIS_FF in every mode the netlist uses
    generate
        for (g = 0; g < 12; g = g + 1) begin : flop
            localparam CE_MODE = (g % 3 == 0) ? "CE" : (g % 3 == 1) ? "1" : "INV";
            localparam SR_MODE = ((g / 3) % 2 == 0) ? "ASYNC" : "LSR_OVER_CE";
            localparam SET_MODE = (g / 6 == 0) ? "RESET" : "SET";
            wire ours, theirs;
            // the asynchronous reset moves between edges
            wire reset = lsr & (g % 2 == 0 ? 1'b1 : random_c[g]);
            TRELLIS_FF #(.GSR("DISABLED"), .CEMUX(CE_MODE), .CLKMUX("CLK"), .LSRMUX("LSR"),
                         .REGSET(SET_MODE), .SRMODE(SR_MODE)) model (
                .CLK(clk), .LSR(reset), .CE(random_c[g + 16]), .DI(random_c[g + 32]), .Q(ours));
            REF_TRELLIS_FF #(.GSR("DISABLED"), .CEMUX(CE_MODE), .CLKMUX("CLK"), .LSRMUX("LSR"),
                             .REGSET(SET_MODE), .SRMODE(SR_MODE)) reference (
                .CLK(clk), .LSR(reset), .CE(random_c[g + 16]), .DI(random_c[g + 32]), .M(1'b0),
                .Q(theirs));
            always @(negedge clk) if (warm) check("TRELLIS_FF", ours, theirs);
        end
    endgenerate

    // TRELLIS_DPR16X4
    wire [3:0] dpr_ours, dpr_theirs;
    TRELLIS_DPR16X4 #(.INITVAL(64'h0123456789abcdef), .WCKMUX("WCK"), .WREMUX("WRE")) dpr_model (
        .DI(random_a[35:32]), .WAD(random_a[39:36]), .WRE(random_a[40]), .WCK(clk),
        .RAD(random_a[47:44]), .DO(dpr_ours));
    REF_TRELLIS_DPR16X4 #(.INITVAL(64'h0123456789abcdef), .WCKMUX("WCK"), .WREMUX("WRE")) dpr_reference (
        .DI(random_a[35:32]), .WAD(random_a[39:36]), .WRE(random_a[40]), .WCK(clk),
        .RAD(random_a[47:44]), .DO(dpr_theirs));
    always @(negedge clk) check("TRELLIS_DPR16X4", dpr_ours, dpr_theirs);

    // MULT18X18D against the product of its operands
    wire [17:0] factor_a = random_a[63:46];
    wire [17:0] factor_b = random_b[63:46];
    wire        signed_a = random_c[62];
    wire        signed_b = random_c[63];
    wire [35:0] product;

    MULT18X18D multiplier (
        .A0(factor_a[0]), .A1(factor_a[1]), .A2(factor_a[2]), .A3(factor_a[3]), .A4(factor_a[4]),
        .A5(factor_a[5]), .A6(factor_a[6]), .A7(factor_a[7]), .A8(factor_a[8]), .A9(factor_a[9]),
        .A10(factor_a[10]), .A11(factor_a[11]), .A12(factor_a[12]), .A13(factor_a[13]),
        .A14(factor_a[14]), .A15(factor_a[15]), .A16(factor_a[16]), .A17(factor_a[17]),
        .B0(factor_b[0]), .B1(factor_b[1]), .B2(factor_b[2]), .B3(factor_b[3]), .B4(factor_b[4]),
        .B5(factor_b[5]), .B6(factor_b[6]), .B7(factor_b[7]), .B8(factor_b[8]), .B9(factor_b[9]),
        .B10(factor_b[10]), .B11(factor_b[11]), .B12(factor_b[12]), .B13(factor_b[13]),
        .B14(factor_b[14]), .B15(factor_b[15]), .B16(factor_b[16]), .B17(factor_b[17]),
        .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0),
        .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0),
        .C15(1'b0), .C16(1'b0), .C17(1'b0),
        .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]),
        .P5(product[5]), .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]),
        .P10(product[10]), .P11(product[11]), .P12(product[12]), .P13(product[13]),
        .P14(product[14]), .P15(product[15]), .P16(product[16]), .P17(product[17]),
        .P18(product[18]), .P19(product[19]), .P20(product[20]), .P21(product[21]),
        .P22(product[22]), .P23(product[23]), .P24(product[24]), .P25(product[25]),
        .P26(product[26]), .P27(product[27]), .P28(product[28]), .P29(product[29]),
        .P30(product[30]), .P31(product[31]), .P32(product[32]), .P33(product[33]),
        .P34(product[34]), .P35(product[35]), .SIGNEDP());

    wire signed [35:0] operand_a = signed_a ? {{18{factor_a[17]}}, factor_a} : {18'd0, factor_a};
    wire signed [35:0] operand_b = signed_b ? {{18{factor_b[17]}}, factor_b} : {18'd0, factor_b};
    wire signed [35:0] signed_product = operand_a * operand_b;
    wire        [35:0] expected = signed_product;

    always @(negedge clk) check("MULT18X18D", product, expected);

    // run
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        repeat (4) @(posedge clk);
        warm = 1'b1;
        repeat (CYCLES) @(posedge clk);
        if (errors == 0 && compared > 0)
            $display("PASS cells_check_tb: %0d comparisons", compared);
        else
            $display("FAIL cells_check_tb: %0d of %0d comparisons differ", errors, compared);
        $finish;
    end

endmodule
