// Clustering window of 8 x 21 cells with the selection, pick and block logic
//
// Each cell holds a hit bit H, a select bit S and a blocked bit B, indexed
// 21c + r. One carry chain finds the lowest cell of a per-cell input that is
// S and H while clusters are read, the free cells (H and not B) in a pick cycle
// and every hit in the first leftover cycle. S also does the Blocked growth, so
// the one neighbor network serves both spreads, and B copies S until the exit.
// A read sets the cell's read mark flop for one cycle, and the encode takes the
// row from the marks. S is cleared at the Blocked exit, so no pick reads a cell.
module core_grid (
    input  wire         clk,
    input  wire         rst,

    // load write: one-hot column, one-hot r / 2 and r % 2, and the enable
    input  wire [7:0]   load_column_hot,
    input  wire [10:0]  load_row_pair,
    input  wire         load_row_odd,
    input  wire         load_write,
    output wire         load_occupied,

    // phase of this cycle and of the next one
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
    output reg          block_exit,
    output reg          found,

    // cell read in the previous cycle
    output reg          read_valid,
    output wire [2:0]   read_column,
    output wire [4:0]   read_row,
    output wire [38:0]  read_touch
);

    localparam COLUMNS = 8;
    localparam ROWS = 21;
    localparam CELLS = COLUMNS * ROWS;
    localparam MID_ROW = 10;

    reg  [CELLS-1:0] hit;
    reg  [CELLS-1:0] sel;
    reg  [CELLS-1:0] blocked;

    // Phase flops. No decode sits in front of the chain, and the four that
    // drive every cell have one copy per pair of columns (see below).
    wire [3:0] pick;
    wire [3:0] left_first;
    wire [3:0] prepare;
    wire [3:0] block_copy;
    reg        block_mode;
    reg        block_grow;
    integer    copy;

    // Load write strobes. One LUT per pair of rows enables the pair, so the
    // next H of a cell and the occupancy test of a pair each stay one LUT.
    localparam PAIRS = (ROWS + 1) / 2;
    wire [COLUMNS*PAIRS-1:0] pair_write;
    wire [CELLS-1:0] write;
    genvar c, r;
    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : g_write_column
            for (r = 0; r < PAIRS; r = r + 1) begin : g_write_pair
                assign pair_write[PAIRS*c+r] = load_write & load_column_hot[c] & load_row_pair[r];
            end
            for (r = 0; r < ROWS; r = r + 1) begin : g_write_row
                assign write[ROWS*c+r] = pair_write[PAIRS*c+r/2] & (load_row_odd == (r % 2 == 1));
            end
        end
    endgenerate

    // Wide OR tests on carry chains, four cells to a carry cell. Each bit
    // takes a pair of cells as C and D (the enables) and A and B (the values),
    // which keeps INIT[3:0], the generate term, all ones. The occupancy test
    // takes one pair of rows per bit, with the pair enable as C and the row
    // parity as D.
    wire [CELLS-1:0] grow;
    wire select_any;
    wire gain_low;
    wire gain_high;

`ifdef SYNTHESIS
    localparam [15:0] AND_INIT = 16'h135F;
    localparam [15:0] AND_NOT_INIT = 16'h8CAF;
    localparam [15:0] PAIR_INIT = 16'h3F5F;
    wire [COLUMNS*PAIRS/2:0] occupied_carry;
    wire [CELLS/4:0] select_carry;
    wire [CELLS/4+1:0] gain_carry;
    assign occupied_carry[0] = 1'b0;
    assign select_carry[0] = 1'b0;
    assign gain_carry[0] = 1'b0;
    assign gain_carry[CELLS/8+1] = 1'b0;
    // hits by pair of rows, the odd row zero past the last row
    wire [COLUMNS*PAIRS-1:0] pair_even;
    wire [COLUMNS*PAIRS-1:0] pair_odd;
    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : g_pair_column
            for (r = 0; r < PAIRS; r = r + 1) begin : g_pair
                assign pair_even[PAIRS*c+r] = hit[ROWS*c+2*r];
                if (2 * r + 1 < ROWS) begin : g_two
                    assign pair_odd[PAIRS*c+r] = hit[ROWS*c+2*r+1];
                end else begin : g_one
                    assign pair_odd[PAIRS*c+r] = 1'b0;
                end
            end
        end

        for (c = 0; c < COLUMNS * PAIRS / 2; c = c + 1) begin : g_occupied
            CCU2C #(.INIT0(PAIR_INIT), .INIT1(PAIR_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) u_occupied (
                .CIN (occupied_carry[c]),
                .A0  (pair_even[2*c]),   .B0 (pair_odd[2*c]),   .C0 (pair_write[2*c]),   .D0 (load_row_odd),
                .A1  (pair_even[2*c+1]), .B1 (pair_odd[2*c+1]), .C1 (pair_write[2*c+1]), .D1 (load_row_odd),
                .S0  (), .S1 (),
                .COUT(occupied_carry[c+1])
            );
        end

        for (c = 0; c < CELLS / 4; c = c + 1) begin : g_any
            CCU2C #(.INIT0(AND_INIT), .INIT1(AND_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) u_select (
                .CIN (select_carry[c]),
                .A0  (hit[4*c]),   .B0 (hit[4*c+1]),   .C0 (sel[4*c]),     .D0 (sel[4*c+1]),
                .A1  (hit[4*c+2]), .B1 (hit[4*c+3]),   .C1 (sel[4*c+2]),   .D1 (sel[4*c+3]),
                .S0  (), .S1 (),
                .COUT(select_carry[c+1])
            );
            // the gain chain is split in two halves to shorten the path into the pick flops
            CCU2C #(.INIT0(AND_NOT_INIT), .INIT1(AND_NOT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) u_gain (
                .CIN (gain_carry[c < CELLS / 8 ? c : c + 1]),
                .A0  (sel[4*c]),   .B0 (sel[4*c+1]),   .C0 (grow[4*c]),    .D0 (grow[4*c+1]),
                .A1  (sel[4*c+2]), .B1 (sel[4*c+3]),   .C1 (grow[4*c+2]),  .D1 (grow[4*c+3]),
                .S0  (), .S1 (),
                .COUT(gain_carry[c < CELLS / 8 ? c + 1 : c + 2])
            );
        end
    endgenerate
    assign load_occupied = occupied_carry[COLUMNS*PAIRS/2];
    assign select_any = select_carry[CELLS/4];
    assign gain_low = gain_carry[CELLS/8];
    assign gain_high = gain_carry[CELLS/4+1];
`else
    assign load_occupied = |(write & hit);
    assign select_any = |(sel & hit);
    assign gain_low = |(grow[CELLS/2-1:0] & ~sel[CELLS/2-1:0]);
    assign gain_high = |(grow[CELLS-1:CELLS/2] & ~sel[CELLS-1:CELLS/2]);
`endif
    assign select_empty = !select_any;

    // Chain input: S and H outside the Blocked phase, the free cells in a pick
    // cycle and every hit in the first leftover cycle. The output is
    // chain_in - 1, so a cell of chain_in is the lowest exactly where its bit is 0.
    wire [CELLS-1:0] candidate;
    wire [CELLS-1:0] less;
    wire             chain_found;

`ifdef SYNTHESIS
    // The candidate logic sits in the LUT of each carry cell. Inputs A = H,
    // B = block_mode, C = candidate, D = S, and the LUT gives "not chain_in".
    // INIT[3:0] must be all ones, because it is also the generate term.
    localparam [15:0] CHAIN_INIT = 16'h0D0F;
    wire [CELLS/2:0] carry;
    assign carry[0] = 1'b0;
    generate
        for (c = 0; c < CELLS / 2; c = c + 1) begin : g_chain
            CCU2C #(
                .INIT0     (CHAIN_INIT),
                .INIT1     (CHAIN_INIT),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) u_cell (
                .CIN  (carry[c]),
                .A0   (hit[2*c]),
                .B0   (block_copy[c/21]),
                .C0   (candidate[2*c]),
                .D0   (sel[2*c]),
                .A1   (hit[2*c+1]),
                .B1   (block_copy[c/21]),
                .C1   (candidate[2*c+1]),
                .D1   (sel[2*c+1]),
                .S0   (less[2*c]),
                .S1   (less[2*c+1]),
                .COUT (carry[c+1])
            );
        end
    endgenerate
    // One more carry cell with its LUT at constant one gives the carry out
    // inverted on S0 and passes it on to COUT. The first-leftover flops take the
    // inverted carry through one LUT that gates it with their pick copy.
    wire chain_none;
    wire found_carry;
    CCU2C #(.INIT0(16'hFFFF), .INIT1(16'hFFFF), .INJECT1_0("NO"), .INJECT1_1("NO")) u_found (
        .CIN  (carry[CELLS/2]),
        .A0   (1'b0), .B0 (1'b0), .C0 (1'b0), .D0 (1'b0),
        .A1   (1'b0), .B1 (1'b0), .C1 (1'b0), .D1 (1'b0),
        .S0   (chain_none),
        .S1   (),
        .COUT (found_carry)
    );
    assign chain_found = found_carry;
`else
    wire [CELLS-1:0] chain_in = (hit & sel & {CELLS{~block_copy[0]}}) | candidate;
    wire [CELLS:0]   chain_less = {1'b0, chain_in} - {{CELLS{1'b0}}, 1'b1};
    assign less = chain_less[CELLS-1:0];
    assign chain_found = ~chain_less[CELLS];
`endif

    // Every hit takes S in the first leftover cycle and in the flush preparation.
    wire [3:0] take_all = left_first | prepare;

    // Edge loads of the first Blocked cycle. A top or bottom cell takes its
    // column's edge bit on the spare input of its column spread, which its row
    // neighbors also see, and a right cell takes its three edge bits on the
    // spare grow input. The flops are clear in every other cycle, and S is
    // empty in the first Blocked cycle, so the spread adds nothing else. They
    // are loaded from the seed phase and the S-and-H chain, because
    // block_next is a longer path.
    wire edge_clear = rst || !seed_readout || !select_empty;
    reg [COLUMNS-1:0] top_load;
    reg [COLUMNS-1:0] bottom_load;
    reg [ROWS-1:0]    right_load;
    integer           row;

    always @(posedge clk) begin
        if (edge_clear) begin
            top_load <= {COLUMNS{1'b0}};
            bottom_load <= {COLUMNS{1'b0}};
            right_load <= {ROWS{1'b0}};
        end else begin
            top_load <= edge_above;
            bottom_load <= edge_below;
            for (row = 0; row < ROWS; row = row + 1)
                right_load[row] <= |edge_right[row+:3];
        end
    end

    // Neighbor spread of S, column-wise then across columns. Both steps are
    // placed as one LUT each, because they start the gain path into the pick
    // flops and the mapper otherwise spreads them over more levels.
    wire [CELLS-1:0] column_spread;
    wire [CELLS-1:0] sel_next;
    wire [CELLS-1:0] hit_next;
    wire [CELLS-1:0] read_now;
    wire [CELLS-1:0] seed_cells = {{(CELLS-ROWS-MID_ROW-1){1'b0}}, 1'b1, {(ROWS-1){1'b0}}, 1'b1, {MID_ROW{1'b0}}};

    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : g_spread_column
            for (r = 0; r < ROWS; r = r + 1) begin : g_spread_row
                localparam I = ROWS * c + r;
                wire above = (r == 0) ? top_load[c] : sel[(r == 0) ? I : I-1];
                wire below = (r == ROWS - 1) ? bottom_load[c] : sel[(r == ROWS - 1) ? I : I+1];
`ifdef SYNTHESIS
                LUT4 #(.INIT(16'hFFFE)) u_spread (
                    .A (above), .B (sel[I]), .C (below), .D (take_all[c/2]), .Z (column_spread[I])
                );
`else
                assign column_spread[I] = above | sel[I] | below | take_all[c/2];
`endif
            end
        end

        for (c = 0; c < COLUMNS; c = c + 1) begin : g_cell_column
            for (r = 0; r < ROWS; r = r + 1) begin : g_cell_row
                localparam I = ROWS * c + r;
                wire left = (c == 0) ? 1'b0 : column_spread[(c == 0) ? I : I-ROWS];
                wire right = (c == COLUMNS - 1) ? right_load[r] : column_spread[(c == COLUMNS - 1) ? I : I+ROWS];
`ifdef SYNTHESIS
                LUT4 #(.INIT(16'hAAA8)) u_grow (
                    .A (hit[I]), .B (left), .C (column_spread[I]), .D (right), .Z (grow[I])
                );
`else
                assign grow[I] = hit[I] & (left | column_spread[I] | right);
`endif

                // S read here never includes the Blocked set, and the first
                // leftover cycle reads from the candidates.
                assign candidate[I] = hit[I] & ((pick[c/2] & ~blocked[I]) | left_first[c/2]);
                assign sel_next[I] = (grow[I] & ~pick[c/2]) | (candidate[I] & ~less[I])
                                   | (seed_cells[I] & seed_enable & (hit[I] | write[I]));

                // The cell read in this cycle is the lowest chain input with H
                // and S, or with H alone in the first leftover cycle. S is empty
                // in every pick, so no pick reads. Both LUTs of the next H are
                // placed, because the mapper otherwise splits the write select off
                // in many cells. The read term takes input D, the fastest one,
                // because it ends the readout loop.
`ifdef SYNTHESIS
                LUT4 #(.INIT(16'h00A8)) u_read (
                    .A (hit[I]), .B (sel[I]), .C (left_first[c/2]), .D (less[I]), .Z (read_now[I])
                );
                LUT4 #(.INIT(r % 2 == 1 ? 16'h40EA : 16'h04AE)) u_hit (
                    .A (hit[I]), .B (pair_write[PAIRS*c+r/2]), .C (load_row_odd), .D (read_now[I]), .Z (hit_next[I])
                );
`else
                assign read_now[I] = hit[I] & (sel[I] | left_first[c/2]) & ~less[I];
                assign hit_next[I] = hit[I] ? ~read_now[I] : write[I];
`endif
            end
        end
    endgenerate

    // cell state
    reg [CELLS-1:0] read_mark;
    wire [3:0]      select_clear;

    always @(posedge clk) begin
        if (rst) begin
            hit <= {CELLS{1'b0}};
            blocked <= {CELLS{1'b0}};
            read_mark <= {CELLS{1'b0}};
        end else begin
            hit <= hit_next;
            read_mark <= read_now;
            for (copy = 0; copy < CELLS; copy = copy + 1)
                if (block_copy[copy/(2*ROWS)])
                    blocked[copy] <= sel[copy];
        end

        for (copy = 0; copy < CELLS; copy = copy + 1)
            if (select_clear[copy/(2*ROWS)])
                sel[copy] <= 1'b0;
            else
                sel[copy] <= sel_next[copy];
    end

    // The Blocked phase ends in the first cycle that gains nothing, and the next
    // cycle is the pick (or the flush preparation). The gain test goes straight
    // into the phase flops, with one LUT after each OR chain. The same test
    // clears S through the flops' reset and stops the B copy, so B keeps the
    // final set and the pick cycle starts with S empty.
    wire exit_any = block_grow && !block_exit;
    wire exit_pick = exit_any && !cap_due;
    wire exit_cap = exit_any && cap_due;
    wire prepare_select = prepare_early || (prepare_on_empty && select_empty);
    wire pick_d;
    wire prepare_d;
    wire exit_d;
`ifdef SYNTHESIS
    LUT4 #(.INIT(16'hAAAE)) u_pick_d (.A (pick_next), .B (exit_pick), .C (gain_low), .D (gain_high), .Z (pick_d));
    LUT4 #(.INIT(16'hAAAE)) u_prepare_d (.A (prepare_select), .B (exit_cap), .C (gain_low), .D (gain_high), .Z (prepare_d));
    LUT4 #(.INIT(16'h000E)) u_exit_d (.A (exit_pick), .B (exit_cap), .C (gain_low), .D (gain_high), .Z (exit_d));
    wire block_d;
    LUT4 #(.INIT(16'hAAA2)) u_block_d (.A (block_next), .B (exit_any), .C (gain_low), .D (gain_high), .Z (block_d));
`else
    assign pick_d = pick_next || (exit_pick && !gain_low && !gain_high);
    assign prepare_d = prepare_select || (exit_cap && !gain_low && !gain_high);
    assign exit_d = (exit_pick || exit_cap) && !gain_low && !gain_high;
`endif

    // The copies are placed as flop primitives, which synthesis does not
    // merge back into one flop.
`ifdef SYNTHESIS
    wire [3:0] left_d;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_copy
            (* keep *) TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"),
                                    .SRMODE("LSR_OVER_CE"))
                u_pick (.CLK (clk), .LSR (rst), .CE (1'b1), .DI (pick_d), .Q (pick[c]));
            (* keep *) TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"),
                                    .SRMODE("LSR_OVER_CE"))
                u_left (.CLK (clk), .LSR (rst), .CE (1'b1), .DI (left_d[c]), .Q (left_first[c]));
            // The pick copy gates the data input rather than the reset, so the
            // copy shares its tile's reset with the other phase flops. A flop
            // with a reset of its own needs a tile of its own, which the full
            // device only has far from the grid.
            (* keep *) LUT4 #(.INIT(16'h8888)) u_left_d (.A (chain_none), .B (pick[c]), .C (1'b0), .D (1'b0), .Z (left_d[c]));
            (* keep *) TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"),
                                    .SRMODE("LSR_OVER_CE"))
                u_prepare (.CLK (clk), .LSR (rst), .CE (1'b1), .DI (prepare_d), .Q (prepare[c]));
            (* keep *) TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"),
                                    .SRMODE("LSR_OVER_CE"))
                u_block (.CLK (clk), .LSR (rst), .CE (1'b1), .DI (block_d), .Q (block_copy[c]));
            (* keep *) LUT4 #(.INIT(16'hFF02)) u_clear (
                .A (exit_any), .B (gain_low), .C (gain_high), .D (rst), .Z (select_clear[c])
            );
        end
    endgenerate
`else
    wire left_d = pick[0] && !chain_found;
    reg pick_one;
    reg left_one;
    reg prepare_one;
    always @(posedge clk) begin
        if (rst) begin
            pick_one <= 1'b0;
            left_one <= 1'b0;
            prepare_one <= 1'b0;
        end else begin
            pick_one <= pick_d;
            left_one <= left_d;
            prepare_one <= prepare_d;
        end
    end
    assign pick = {4{pick_one}};
    assign left_first = {4{left_one}};
    assign prepare = {4{prepare_one}};
    reg block_one;
    always @(posedge clk) begin
        if (rst)
            block_one <= 1'b0;
        else
            block_one <= block_next && !exit_d;
    end
    assign block_copy = {4{block_one}};
    assign select_clear = {4{rst || exit_d}};
`endif

    always @(posedge clk) begin
        if (rst) begin
            block_mode <= 1'b0;
            block_grow <= 1'b0;
            block_exit <= 1'b0;
            found <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            block_mode <= block_next;
            block_grow <= block_next && block_mode;
            block_exit <= exit_d;
            found <= chain_found;
            read_valid <= (!select_empty && !block_mode) || (left_first[0] && held_any);
        end
    end

    // The column of the cell read comes from the chain itself. The borrow into
    // the first cell of column c is set exactly when no chain input below it is
    // set, so the borrows at the seven column starts, registered, give the
    // column as a thermometer. The borrow is the chain output XOR its input.
    reg [COLUMNS-1:1] column_reached;
    wire [COLUMNS-1:1] borrow_at_column;
    generate
        for (c = 1; c < COLUMNS; c = c + 1) begin : g_column_start
            localparam K = ROWS * c;
            assign borrow_at_column[c] = less[K] ^ (candidate[K] | (hit[K] & sel[K] & ~block_copy[(K/2)/21]));
        end
    endgenerate

    // reset only to share tiles with the other grid flops
    always @(posedge clk) begin
        if (rst)
            column_reached <= {(COLUMNS-1){1'b0}};
        else
            column_reached <= borrow_at_column;
    end

    // encode of the cell read, the row from the read marks
    wire [ROWS-1:0] row_any;
    generate
        for (r = 0; r < ROWS; r = r + 1) begin : g_row_any
            wire [COLUMNS-1:0] row_bits;
            for (c = 0; c < COLUMNS; c = c + 1) begin : g_row_bit
                assign row_bits[c] = read_mark[ROWS*c+r];
            end
            assign row_any[r] = |row_bits;
        end
    endgenerate

    function [2:0] encode_column(input [COLUMNS-1:1] reached);
        integer k;
        begin
            encode_column = 3'd0;
            for (k = 1; k < COLUMNS; k = k + 1)
                if (reached[k])
                    encode_column = k[2:0];
        end
    endfunction

    function [4:0] encode_row(input [ROWS-1:0] onehot);
        integer k;
        begin
            encode_row = 5'd0;
            for (k = 0; k < ROWS; k = k + 1)
                encode_row = encode_row | (onehot[k] ? k[4:0] : 5'd0);
        end
    endfunction

    assign read_column = read_valid ? encode_column(column_reached) : 3'd0;
    assign read_row = encode_row(row_any);

    // edge bits next to the cell read: right 0..22, above 23..30, below 31..38
    generate
        for (r = 0; r < 23; r = r + 1) begin : g_touch_right
            wire touch_near;
            if (r == 0) begin : g_first
                assign touch_near = read_mark[ROWS*7];
            end else if (r == 1) begin : g_second
                assign touch_near = read_mark[ROWS*7] | read_mark[ROWS*7+1];
            end else if (r == 21) begin : g_second_last
                assign touch_near = read_mark[ROWS*7+19] | read_mark[ROWS*7+20];
            end else if (r == 22) begin : g_last
                assign touch_near = read_mark[ROWS*7+20];
            end else begin : g_inner
                assign touch_near = |read_mark[ROWS*7+r : ROWS*7+r-2];
            end
            assign read_touch[r] = edge_right[r] & touch_near;
        end
        for (c = 0; c < COLUMNS; c = c + 1) begin : g_touch_rows
            wire near_top;
            wire near_bottom;
            if (c == 0) begin : g_first
                assign near_top = read_mark[0] | read_mark[ROWS];
                assign near_bottom = read_mark[ROWS-1] | read_mark[2*ROWS-1];
            end else if (c == COLUMNS - 1) begin : g_last
                assign near_top = read_mark[ROWS*(c-1)] | read_mark[ROWS*c];
                assign near_bottom = read_mark[ROWS*c-1] | read_mark[ROWS*(c+1)-1];
            end else begin : g_inner
                assign near_top = read_mark[ROWS*(c-1)] | read_mark[ROWS*c] | read_mark[ROWS*(c+1)];
                assign near_bottom = read_mark[ROWS*c-1] | read_mark[ROWS*(c+1)-1]
                                   | read_mark[ROWS*(c+2)-1];
            end
            assign read_touch[23+c] = edge_above[c] & near_top;
            assign read_touch[31+c] = edge_below[c] & near_bottom;
        end
    endgenerate

endmodule
