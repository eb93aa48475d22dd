// Tristate buffer left in the netlist for eth_mdio
module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule
