// Level synchronizer
module sync_bit #(
    parameter STAGES = 2,
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire arst,
    input  wire d,
    output wire q
);

    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    // Each synchronizer keeps its own flops. Without the keep, synthesis
    // merges synchronizers of the same signal in the same domain, and the one
    // that is left drives every user, wherever on the die they are.
    (* keep *)
    always @(posedge clk or posedge arst) begin
        if (arst)
            chain <= {STAGES{RESET_VALUE}};
        else
            chain <= {chain[STAGES-2:0], d};
    end

    assign q = chain[STAGES-1];

endmodule
