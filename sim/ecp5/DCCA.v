// ECP5 global clock buffer with clock enable, simulation model.
// CLKO follows CLKI while CE is high and is held low while CE is low.
`timescale 1ns / 1ps

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule
