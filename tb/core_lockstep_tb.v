// Lockstep comparison of a reference core_unit (ref_core_unit) with the one in the tree
`timescale 1ps/1ps
module lockstep_tb;
  reg clk = 0, clk_out = 0;
  always #5000 clk = ~clk;
  always #4001 clk_out = ~clk_out;

  reg rst = 1, in_valid = 0, in_desc = 0, done_ready = 0;
  reg [31:0] in_data = 0;
  reg [8:0] rd_addr = 0;
  wire a_free, a_idle, a_done, b_free, b_idle, b_done;
  wire [63:0] a_desc, b_desc;
  wire [15:0] a_cyc, b_cyc;
  wire [31:0] a_rd, b_rd;

  ref_core_unit a (.clk_core(clk), .rst_core(rst), .in_valid(in_valid), .in_desc(in_desc), .in_data(in_data),
    .in_slot_free(a_free), .in_idle(a_idle), .done_valid(a_done), .done_desc(a_desc), .done_cycles(a_cyc),
    .done_ready(done_ready), .clk_out(clk_out), .rd_addr(rd_addr), .rd_data(a_rd));
  core_unit b (.clk_core(clk), .rst_core(rst), .in_valid(in_valid), .in_desc(in_desc), .in_data(in_data),
    .in_slot_free(b_free), .in_idle(b_idle), .done_valid(b_done), .done_desc(b_desc), .done_cycles(b_cyc),
    .done_ready(done_ready), .clk_out(clk_out), .rd_addr(rd_addr), .rd_data(b_rd));

`ifdef SMALL_CAP
  defparam a.u_engine.CAP = `SMALL_CAP;
  defparam b.u_engine.CAP = `SMALL_CAP;
`endif

  reg [31:0] rs;
  integer seed, modules_target, errors = 0, modules_done = 0, words_checked = 0, clusters_total = 0;
  integer capped = 0, splitted = 0, write_skew = 0, resets = 0, max_cycles = 0;
  function [31:0] rnd(input integer limit);
    begin
      rs = rs ^ (rs << 13); rs = rs ^ (rs >> 17); rs = rs ^ (rs << 5);
      rnd = (limit <= 1) ? 0 : rs % limit;
    end
  endfunction

  task fail(input [8*200-1:0] text);
    begin
      errors = errors + 1;
      if (errors < 20) $display("ERROR %0t: %0s", $time, text);
      if (errors > 50) $finish;
    end
  endtask

  // port comparison every cycle
  // With +late_end the core under test frees a slot one cycle after the
  // reference, so its free and idle flags may read low where the reference's
  // read high, for one cycle at a time and never the other way round.
  reg free_late = 0, idle_late = 0;
  always @(negedge clk) begin
    if (a_free !== b_free && !($test$plusargs("late_end") && a_free === 1'b1 && b_free === 1'b0 && !free_late))
      fail("in_slot_free differs");
    if (a_idle !== b_idle && !($test$plusargs("late_end") && a_idle === 1'b1 && b_idle === 1'b0 && !idle_late))
      fail("in_idle differs");
    free_late = (a_free === 1'b1 && b_free === 1'b0);
    idle_late = (a_idle === 1'b1 && b_idle === 1'b0);
    if (a_done !== b_done) fail("done_valid differs");
    if (a_done === 1'b1 && (a_desc !== b_desc || a_cyc !== b_cyc)) begin
      $display("  desc %h / %h cycles %0d / %0d", a_desc, b_desc, a_cyc, b_cyc);
      fail("done record differs");
    end
  end

  // output RAM write stream, compared in order, with cycles of write skew counted
  reg [40:0] stream_a [0:65535];
  reg [40:0] stream_b [0:65535];
  integer na = 0, nb = 0, ca = 0;
  always @(posedge clk) begin
    if (!rst && a.ram_write) begin stream_a[na[15:0]] = {a.block, a.word_index[4:0], a.word}; na = na + 1; end
    if (!rst && b.ram_write) begin stream_b[nb[15:0]] = {b.block, b.word_index[4:0], b.word}; nb = nb + 1; end
    if (a.ram_write !== b.ram_write) write_skew = write_skew + 1;
    while (ca < na && ca < nb) begin
      if (stream_a[ca[15:0]] !== stream_b[ca[15:0]]) begin
        $display("  write %0d: %h / %h", ca, stream_a[ca[15:0]], stream_b[ca[15:0]]);
        fail("output word differs");
      end
      ca = ca + 1;
    end
  end

  // the read port must agree in every cycle, because the write timing is unchanged
  always @(negedge clk_out)
    if (!rst && a_rd !== b_rd) fail("read port differs");

  // module generator
  reg [20:0] hits [0:511];
  integer nh;
  task make_module;
    integer kind, i, j, k, n, r0, c0, dc, tmp, rr, cc, w, lo, hi;
    reg [20:0] t;
    begin
      kind = rnd(10);
      n = (kind == 0) ? 0 : (kind < 4) ? 1 + rnd(20) : (kind < 7) ? 1 + rnd(120) : 1 + rnd(256);
      nh = 0;
      // a few blobs, lines or noise, optionally crowded near an edge
      while (nh < n) begin
        k = rnd(8);
        r0 = (rnd(4) == 0) ? rnd(6) : (rnd(4) == 0) ? 322 + rnd(6) : rnd(328);
        c0 = (rnd(5) == 0) ? 136 + rnd(8) : rnd(144);
        if (k == 0) w = 1;
        else if (k < 4) w = 1 + rnd(8);
        else if (k < 6) w = 5 + rnd(40);
        else w = 20 + rnd(100);
        for (j = 0; j < w && nh < n; j = j + 1) begin
          if (k == 6) begin rr = r0 + rnd(3) - 1 + (j % 30) - 15; cc = c0 + rnd(2); end
          else if (k == 7) begin rr = r0 + rnd(5) - 2; cc = c0 + rnd(16) - 8; end
          else begin
            dc = 1 + w / 8;
            rr = r0 + rnd(2 * dc + 3) - dc - 1; cc = c0 + rnd(dc + 2) - dc / 2;
          end
          if (rr < 0) rr = 0;
          if (rr > 327) rr = 327;
          if (cc < 0) cc = 0;
          if (cc > 143) cc = 143;
          tmp = rnd(16);
          hits[nh] = {rr[8:0], cc[7:0], tmp[3:0]};
          nh = nh + 1;
        end
        if (rnd(6) == 0) begin   // pure noise
          for (j = 0; j < 10 && nh < n; j = j + 1) begin
            rr = rnd(328); cc = rnd(144); tmp = rnd(16);
            hits[nh] = {rr[8:0], cc[7:0], tmp[3:0]};
            nh = nh + 1;
          end
        end
      end
      // drop most duplicate pixels, keep a few
      for (i = 0; i < nh; i = i + 1)
        for (j = i + 1; j < nh; j = j + 1)
          if (hits[i][20:4] == hits[j][20:4] && rnd(8) != 0) begin
            rr = rnd(328); cc = rnd(144); tmp = rnd(16);
            hits[j] = {rr[8:0], cc[7:0], tmp[3:0]};
          end
      // ascending double column, shuffled inside
      for (i = 0; i < nh; i = i + 1) begin
        k = i + rnd(nh - i);
        t = hits[i]; hits[i] = hits[k]; hits[k] = t;
      end
      for (i = 1; i < nh; i = i + 1) begin
        t = hits[i];
        j = i - 1;
        while (j >= 0 && hits[j][11:5] > t[11:5]) begin
          hits[j + 1] = hits[j];
          j = j - 1;
        end
        hits[j + 1] = t;
      end
    end
  endtask

  // block pool
  reg [15:0] block_used = 0;
  reg [31:0] block_list_q [0:255];
  integer qh = 0, qt = 0;
  integer nblocks_q [0:255];

  task take_blocks(input integer n, output reg [31:0] list, output reg ok);
    integer i, got;
    reg [15:0] trial;
    begin
      trial = block_used; got = 0; list = 0;
      for (i = 0; i < 16; i = i + 1)
        if (got < n && !trial[i]) begin
          trial[i] = 1; list[4 * got +: 4] = i; got = got + 1;
        end
      ok = (got == n);
      if (ok) block_used = trial;
    end
  endtask

  // done handshake, and the output RAM words of each finished module compared
  integer k2, ready_mode = 0;
  reg [31:0] dl;
  always @(negedge clk) begin
    if (rst) done_ready = 0;
    else begin
      if (rnd(50) == 0) ready_mode = rnd(3);
      done_ready = (ready_mode == 0) ? 1 : (ready_mode == 1) ? (rnd(3) != 0) : (rnd(12) == 0);
      if (a_done === 1'b1 && done_ready) begin
        modules_done = modules_done + 1;
        clusters_total = clusters_total + a_desc[8:0];
        if (a_desc[11]) capped = capped + 1;
        if (a_desc[10]) splitted = splitted + 1;
        if (a_cyc > max_cycles) max_cycles = a_cyc;
        dl = a_desc[63:32];
        for (k2 = 0; k2 < a_desc[8:0]; k2 = k2 + 1) begin
          if (a.out_ram[{dl[4 * (k2 >> 5) +: 4], k2[4:0]}] !== b.out_ram[{dl[4 * (k2 >> 5) +: 4], k2[4:0]}])
            fail("output RAM differs");
          words_checked = words_checked + 1;
        end
        // free this module's blocks
        dl = block_list_q[qh[7:0]];
        for (k2 = 0; k2 < 8; k2 = k2 + 1)
          if (k2 < nblocks_q[qh[7:0]]) block_used[dl[4 * k2 +: 4]] = 0;
        qh = qh + 1;
      end
    end
  end
  // random read addresses on clk_out
  always @(negedge clk_out) begin
    rd_addr <= rnd(512);
  end

  // driver
  integer m, i, g, nb_needed;
  reg [31:0] list;
  reg ok;
  reg [31:0] tmpw;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("modules=%d", modules_target)) modules_target = 300;
    rs = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    repeat (3) void'(rnd(2));
    repeat (5) @(negedge clk);
    rst = 0;
    m = 0;
    while (m < modules_target) begin
      make_module;
      nb_needed = (nh == 0) ? 1 : (nh + 31) / 32;
      ok = 0;
      g = 0;
      while (!ok || b_free !== 1'b1) begin
        @(negedge clk);
        if (!ok) take_blocks(nb_needed, list, ok);
        g = g + 1;
        if (g > 200000) begin fail("stuck"); $finish; end
      end
      g = rnd(4) == 0 ? rnd(300) : rnd(3);
      repeat (g) @(negedge clk);
      block_list_q[qt[7:0]] = list; nblocks_q[qt[7:0]] = nb_needed; qt = qt + 1;
      in_valid = 1; in_desc = 1;
      tmpw = rnd(1 << 20);
      in_data = {tmpw[19:0], 3'd0, nh[8:0]};
      @(negedge clk);
      in_data = list;
      @(negedge clk);
      in_desc = 0;
      for (i = 0; i < nh; i = i + 1) begin
        in_data = {11'd0, hits[i]};
        @(negedge clk);
      end
      in_valid = 0; in_data = 0;
      m = m + 1;
      // occasional reset in mid traffic
      if ($test$plusargs("resets") && rnd(25) == 0) begin
        repeat (rnd(3000)) @(negedge clk);
        rst = 1;
        repeat (1 + rnd(4)) @(negedge clk);
        rst = 0;
        resets = resets + 1;
        block_used = 0; qh = qt; na = 0; nb = 0; ca = 0;
      end
    end
    g = 0;
    while ((qh != qt) && g < 400000) begin @(negedge clk); g = g + 1; end
    repeat (50) @(negedge clk);
    if (na != nb) fail("write counts differ");
    $display("modules %0d done %0d clusters %0d words %0d capped %0d split %0d max T %0d resets %0d write skew cycles %0d",
             m, modules_done, clusters_total, words_checked, capped, splitted, max_cycles, resets, write_skew);
    if (errors == 0 && qh == qt) $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL errors %0d", errors);
    $finish;
  end
endmodule
