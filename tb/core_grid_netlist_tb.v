// Random cycles of core_grid against its own synthesized netlist, carry cells included
`timescale 1ns/1ps
module core_grid_netlist_tb;
  reg clk = 0; always #5 clk = ~clk;
  reg rst = 1;
  reg [7:0] ch; reg [10:0] rp; reg ro; reg lw;
  reg seed_enable, seed_readout, block_grow, block_next, pick_next, prepare_next, prepare_empty, cap_due, held_any;
  reg [22:0] er; reg [7:0] ea, eb;
  wire [52:0] oa, ob;
  core_grid a (.clk(clk), .rst(rst), .load_column_hot(ch), .load_row_pair(rp), .load_row_odd(ro), .load_write(lw), .load_occupied(oa[0]),
    .seed_enable(seed_enable), .seed_readout(seed_readout), .block_next(block_next), .pick_next(pick_next),
    .prepare_early(prepare_next), .prepare_on_empty(prepare_empty), .cap_due(cap_due), .held_any(held_any), .edge_right(er), .edge_above(ea), .edge_below(eb),
    .select_empty(oa[1]), .block_exit(oa[2]), .found(oa[3]), .read_valid(oa[4]), .read_column(oa[7:5]), .read_row(oa[12:8]), .read_touch(oa[51:13]));
  gate_grid b (.clk(clk), .rst(rst), .load_column_hot(ch), .load_row_pair(rp), .load_row_odd(ro), .load_write(lw), .load_occupied(ob[0]),
    .seed_enable(seed_enable), .seed_readout(seed_readout), .block_next(block_next), .pick_next(pick_next),
    .prepare_early(prepare_next), .prepare_on_empty(prepare_empty), .cap_due(cap_due), .held_any(held_any), .edge_right(er), .edge_above(ea), .edge_below(eb),
    .select_empty(ob[1]), .block_exit(ob[2]), .found(ob[3]), .read_valid(ob[4]), .read_column(ob[7:5]), .read_row(ob[12:8]), .read_touch(ob[51:13]));
  assign oa[52] = 0; assign ob[52] = 0;
  integer i, errors = 0, mode = 0, pa, pb, n_read = 0, n_found = 0, n_exit = 0, n_occ = 0, n_nonempty = 0;
  initial begin
    {ch, rp, ro, lw, seed_enable, seed_readout, block_grow, block_next, pick_next, prepare_next, cap_due, held_any, er, ea, eb} = 0;
    repeat (3) @(negedge clk);
    rst = 0;
    for (i = 0; i < 20000; i = i + 1) begin
      if (i % 97 == 0) mode = $urandom % 4;
      // mode 0 loads, the others drive the phase inputs at random with varying density
      ch = 8'd1 << ($urandom % 8);
      ro = $urandom % 2;
      rp = 11'd1 << ($urandom % 11); if (rp[10]) ro = 0; lw = (mode == 0) && ($urandom % 5 != 0);
      seed_enable = ($urandom % 40) == 0;
      seed_readout = ($urandom % 30) == 0;
      block_grow = (mode == 2) ? ($urandom % 4 != 0) : ($urandom % 6 == 0);
      block_next = (mode == 2) ? ($urandom % 3 != 0) : ($urandom % 5 == 0);
      pick_next = ($urandom % ((mode == 3) ? 3 : 12)) == 0;
      prepare_next = ($urandom % 50) == 0;
      prepare_empty = ($urandom % 8) == 0;
      cap_due = ($urandom % 4) == 0;
      held_any = $urandom % 2;
      er = $urandom; ea = $urandom; eb = $urandom;
      if ($urandom % 3 == 0) begin er = 0; ea = 0; eb = 0; end
      if (i % 5000 == 4999) rst = 1; else rst = 0;
      @(negedge clk);
      n_read = n_read + oa[4]; n_found = n_found + oa[3]; n_exit = n_exit + oa[2]; n_occ = n_occ + oa[0]; n_nonempty = n_nonempty + !oa[1];
      if (oa !== ob) begin
        errors = errors + 1;
        if (errors < 10) $display("cycle %0d: rtl %h netlist %h", i, oa, ob);
      end
    end
    $display("gridcheck: %0d cycles, %0d mismatches, reads %0d found %0d exits %0d occupied %0d nonempty %0d", i, errors, n_read, n_found, n_exit, n_occ, n_nonempty);
    if (errors == 0) $display("GRIDCHECK PASS"); else $display("GRIDCHECK FAIL");
    $finish;
  end
endmodule
