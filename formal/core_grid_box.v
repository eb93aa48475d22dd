// Blackbox of core_grid for formal/equiv.sh: the engine is proven with the
// grid as a shared box, because yosys does not prove through its carry cells.
// The ports are those of rtl/core/core_grid.v.
(* blackbox *)
module core_grid (
    input  wire         clk,
    input  wire         rst,
    input  wire [7:0]   load_column_hot,
    input  wire [10:0]  load_row_pair,
    input  wire         load_row_odd,
    input  wire         load_write,
    output wire         load_occupied,
    input  wire         seed_enable,
    input  wire         seed_readout,
    input  wire         block_next,
    input  wire         pick_next,
    input  wire         prepare_early,
    input  wire         prepare_on_empty,
    input  wire         cap_due,
    input  wire         held_any,
    input  wire [22:0]  edge_right,
    input  wire [7:0]   edge_above,
    input  wire [7:0]   edge_below,
    output wire         select_empty,
    output wire         block_exit,
    output wire         found,
    output wire         read_valid,
    output wire [2:0]   read_column,
    output wire [4:0]   read_row,
    output wire [38:0]  read_touch
);
endmodule
