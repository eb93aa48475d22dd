// ECP5 two-bit carry cell, netlist simulation model
// Each half's LUT4 gives the propagate term and the lower LUT2 of the same
// INIT (inputs A and B) the generate term. Only INJECT1 = "NO" is modeled.
module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter [8*16-1:0] INJECT1_0 = "YES",
    parameter [8*16-1:0] INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0,
    input  wire B0,
    input  wire C0,
    input  wire D0,
    input  wire A1,
    input  wire B1,
    input  wire C1,
    input  wire D1,
    output wire S0,
    output wire S1,
    output wire COUT
);

    initial
        if (INJECT1_0 != "NO" || INJECT1_1 != "NO") begin
            $display("FAIL CCU2C %m: INJECT1 = YES is not modeled");
            $finish;
        end

    // low bit
    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire generate0  = INIT0[{2'b00, B0, A0}];
    wire carry0     = propagate0 ? CIN : generate0;

    // high bit
    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate1  = INIT1[{2'b00, B1, A1}];

    assign S0   = propagate0 ^ CIN;
    assign S1   = propagate1 ^ carry0;
    assign COUT = propagate1 ? carry0 : generate1;

endmodule
