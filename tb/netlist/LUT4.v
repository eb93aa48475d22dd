// ECP5 four-input lookup table, netlist simulation model
module LUT4 #(
    parameter [15:0] INIT = 16'h0000
) (
    input  wire A,
    input  wire B,
    input  wire C,
    input  wire D,
    output wire Z
);

    assign Z = INIT[{D, C, B, A}];

endmodule
