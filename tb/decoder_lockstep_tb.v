// Lockstep comparison of a reference hit_decoder (ref_hit_decoder) with the one in the tree
`timescale 1ps/1ps
module decoder_lockstep_tb;
  reg clk = 1'b0;
  always #5000 clk = ~clk;

  reg rst = 1'b1;
  reg word_valid = 1'b0;
  reg [31:0] word_data = 32'd0;
  reg link_down = 1'b0;
  reg take = 1'b0;

  // With +late_output=1 the decoder in the tree may give its items later than
  // the reference, so each side gets its own word handshake and take, and the
  // bench compares what each side delivers as a sequence.
  integer late;
  reg a_pending = 1'b0, b_pending = 1'b0;
  wire a_word_valid = late ? a_pending : word_valid;
  wire b_word_valid = late ? b_pending : word_valid;

  wire a_word_ready, b_word_ready, a_valid, b_valid, a_ready, b_ready, a_commit, b_commit;
  wire [33:0] a_data, b_data;
  wire [6:0] a_pulse, b_pulse;
  wire a_slice_valid, b_slice_valid;
  wire [33:0] a_slice_data, b_slice_data;

  ref_hit_decoder a (
    .clk(clk), .rst(rst), .word_valid(a_word_valid), .word_data(word_data), .word_ready(a_word_ready),
    .link_down(link_down), .out_valid(a_valid), .out_data(a_data), .out_ready(a_ready),
    .out_commit(a_commit), .count_pulse(a_pulse));
  hit_decoder b (
    .clk(clk), .rst(rst), .word_valid(b_word_valid), .word_data(word_data), .word_ready(b_word_ready),
    .link_down(link_down), .out_valid(b_valid), .out_data(b_data), .out_ready(b_ready),
    .out_commit(b_commit), .count_pulse(b_pulse));

  // Each decoder has its own event slice, and the bench takes from both at
  // once, never a module header while link_down is high. In the late mode a
  // side that has taken more items than the other waits for it.
  reg a_turn = 1'b1, b_turn = 1'b1;
  wire slice_take = take && !(link_down && a_slice_data[33:32] == 2'd1);
  wire a_take = late ? take && a_turn && !(link_down && a_slice_data[33:32] == 2'd1) : slice_take;
  wire b_take = late ? take && b_turn && !(link_down && b_slice_data[33:32] == 2'd1) : slice_take;

  event_slice a_slice (
    .clk(clk), .rst(rst), .link_down(link_down),
    .in_valid(a_valid), .in_data(a_data), .in_ready(a_ready), .commit(a_commit),
    .commit_overflow(), .taken_hit(), .out_info(),
    .out_valid(a_slice_valid), .out_data(a_slice_data), .out_take(a_take));
  event_slice b_slice (
    .clk(clk), .rst(rst), .link_down(link_down),
    .in_valid(b_valid), .in_data(b_data), .in_ready(b_ready), .commit(b_commit),
    .commit_overflow(), .taken_hit(), .out_info(),
    .out_valid(b_slice_valid), .out_data(b_slice_data), .out_take(b_take));

  reg [31:0] random_state;
  function [31:0] draw(input integer limit);
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      draw = (limit <= 1) ? 0 : random_state % limit;
    end
  endfunction

  integer errors = 0;
  integer items = 0, upper_items = 0, words = 0, downs = 0, resets = 0, pulses = 0, cycle = 0;

  // compare every output of both sides before each edge
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (!late && (a_word_ready !== b_word_ready || a_valid !== b_valid || a_pulse !== b_pulse ||
        a_commit !== b_commit || (a_valid && a_data !== b_data) ||
        a_slice_valid !== b_slice_valid || (a_slice_valid && a_slice_data !== b_slice_data))) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("ERROR cycle %0d: ready %b/%b valid %b/%b data %h/%h pulse %h/%h commit %b/%b",
                 cycle, a_word_ready, b_word_ready, a_valid, b_valid, a_data, b_data,
                 a_pulse, b_pulse, a_commit, b_commit);
    end
    if (!rst && a_valid && a_ready) begin
      items = items + 1;
      if (a_data[33:32] == 2'd2 && a_data[20:12] >= 9'd164) upper_items = upper_items + 1;
    end
    if (a_pulse != 7'd0) pulses = pulses + 1;
  end

  // Late mode
  // Every item taken from either slice is compared in order, each counter bit
  // is compared by its total, and word_ready must agree while it depends on
  // rst and link_down alone.
  reg [33:0] a_items [0:63];
  reg [33:0] b_items [0:63];
  integer a_taken = 0, b_taken = 0, checked = 0, bit_index;
  integer a_bits [0:6];
  integer b_bits [0:6];
  integer a_waits = 0, b_waits = 0, a_last = 0, b_last = 0;

  initial begin
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
      a_bits[bit_index] = 0;
      b_bits[bit_index] = 0;
    end
  end

  always @(negedge clk) begin
    if (late) begin
      if ((rst || link_down) && a_word_ready !== b_word_ready) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR cycle %0d: word_ready %b/%b with rst %b link_down %b",
                   cycle, a_word_ready, b_word_ready, rst, link_down);
      end
      if (a_pending && !a_word_ready) a_waits = a_waits + 1;
      if (b_pending && !b_word_ready) b_waits = b_waits + 1;
      for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
        a_bits[bit_index] = a_bits[bit_index] + a_pulse[bit_index];
        b_bits[bit_index] = b_bits[bit_index] + b_pulse[bit_index];
      end

      if (!rst && a_slice_valid && a_take) begin
        a_items[a_taken % 64] = a_slice_data;
        a_taken = a_taken + 1;
        a_last = cycle;
      end
      if (!rst && b_slice_valid && b_take) begin
        b_items[b_taken % 64] = b_slice_data;
        b_taken = b_taken + 1;
        b_last = cycle;
      end
      while (checked < a_taken && checked < b_taken) begin
        if (a_items[checked % 64] !== b_items[checked % 64]) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("ERROR cycle %0d: item %0d is %h/%h", cycle, checked,
                     a_items[checked % 64], b_items[checked % 64]);
        end
        checked = checked + 1;
      end
    end
  end

  // A down edge or a reset decides by what each side has delivered, so in
  // the late mode both sides must have taken the same number of items first.
  task align;
    integer wait_cycles;
    begin
      wait_cycles = 0;
      while (late && a_taken != b_taken) begin
        @(posedge clk);
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 20000) begin
          $display("ERROR cycle %0d: taken items stay at %0d/%0d", cycle, a_taken, b_taken);
          $display("LOCKSTEP FAIL: stuck");
          $finish;
        end
      end
    end
  endtask

  // cases of the sequencer seen in the tree's decoder
  integer pops_behind = 0, pops_pushed = 0, last_hits = 0, skips = 0, withdraws = 0;
  always @(negedge clk) begin
    if (!rst) begin
      if (b.queue_pop && b.queue_fill > 5'd1) pops_behind = pops_behind + 1;
      if (b.queue_pop && b.queue_fill == 5'd1 && b.queue_push) pops_pushed = pops_pushed + 1;
      if (b.last_hit && b.module_finish) last_hits = last_hits + 1;
      if (b.skip_module) skips = skips + 1;
      if (b.withdraw) withdraws = withdraws + 1;
    end
  end

  // word source
  // Mostly well-formed events of random modules, with a few upsets, stalls,
  // link-down pulses and resets mixed in.
  reg [23:0] event_number = 24'd1;
  reg [11:0] module_id = 12'd0;
  reg [8:0] row;
  reg [7:0] column;
  reg [3:0] tot;
  integer seed, target, hits, k, kind, ready_bias, burst;

  reg a_sent, b_sent;

  task send(input [31:0] value);
    begin
      word_data = value;
      if (late) begin
        a_pending = 1'b1;
        b_pending = 1'b1;
        while (a_pending || b_pending) begin
          @(negedge clk);
          a_sent = a_pending && a_word_ready;
          b_sent = b_pending && b_word_ready;
          @(posedge clk);
          #1;
          if (a_sent) a_pending = 1'b0;
          if (b_sent) b_pending = 1'b0;
        end
      end else begin
        word_valid = 1'b1;
        @(negedge clk);
        while (!a_word_ready) @(negedge clk);
        @(posedge clk);
        #1;
        word_valid = 1'b0;
      end
      words = words + 1;
      if (draw(6) == 0) begin
        repeat (draw(4)) @(posedge clk);
        #1;
      end
    end
  endtask

  task send_hit(input integer index, input integer count);
    begin
      // lower rows with falling double columns, then upper rows with rising
      if (index < count / 2) begin
        row = draw(164);
        column = 143 - (index * 140 / (count + 1)) - (draw(20) == 0);
      end else begin
        row = 164 + draw(164);
        column = (index * 140 / (count + 1)) + (draw(20) == 0);
      end
      if (draw(40) == 0) row = draw(400);
      if (draw(60) == 0) column = draw(256);
      tot = draw(16);
      send({1'b0, row, column, tot, draw(50) == 0 ? 10'd1 : 10'd0});
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("events=%d", target)) target = 300;
    if (!$value$plusargs("late_output=%d", late)) late = 0;
    random_state = 32'h1234567 ^ seed;
    if (random_state == 0) random_state = 1;
    ready_bias = 12;
    repeat (6) @(posedge clk);
    #1 rst = 1'b0;
    for (k = 0; k < target; k = k + 1) begin
      if (draw(20) != 0) send({4'b1000, 4'd0, event_number});
      repeat (draw(5)) begin
        module_id = draw(4096);
        kind = draw(10);
        hits = kind == 0 ? 0 : kind == 1 ? 1 : kind == 2 ? 256 + draw(20) : kind == 3 ? 2 : draw(60);
        if (draw(25) != 0) send({4'b1001, 16'd0, module_id});
        for (burst = 0; burst < hits; burst = burst + 1)
          send_hit(burst, hits);
        if (draw(20) != 0) send({4'b1010, 16'd0, draw(30) == 0 ? module_id ^ 12'h1 : module_id});
        if (draw(50) == 0) send(draw(32'h7fffffff) | 32'h80000000);
      end
      if (draw(15) != 0) send({4'b1011, 4'd0, draw(30) == 0 ? event_number + 24'd3 : event_number});
      event_number = event_number + 1;
      if (draw(25) == 0) begin
        repeat (draw(30)) @(posedge clk);
        align;
        #1 link_down = 1'b1;
        downs = downs + 1;
        repeat (1 + draw(20)) begin
          if (draw(2) == 0) send({draw(2) == 0, draw(32'h7fffffff)} & 32'hffffffff);
          else @(posedge clk);
        end
        #1 link_down = 1'b0;
      end
      if (draw(60) == 0) begin
        repeat (draw(40)) @(posedge clk);

        // a restore pulse carried into the reset would be lost on one side only
        if (late) repeat (2) @(posedge clk);
        align;
        #1 rst = 1'b1;
        resets = resets + 1;
        repeat (1 + draw(4)) @(posedge clk);
        #1 rst = 1'b0;
      end
      if (draw(10) == 0) ready_bias = 2 + draw(15);
    end
    word_valid = 1'b0;
    repeat (3000) @(posedge clk);
    $display("events %0d, words %0d, items %0d (%0d hits of rows 164 to 327), pulse cycles %0d, link downs %0d, resets %0d, cycles %0d",
             target, words, items, upper_items, pulses, downs, resets, cycle);
    $display("pops from behind the head %0d, pops with a push into the next entry %0d, last hits %0d, skipped modules %0d, withdraws %0d",
             pops_behind, pops_pushed, last_hits, skips, withdraws);
    if (late) begin
      $display("taken %0d/%0d items, last in cycle %0d/%0d, word waits %0d/%0d cycles",
               a_taken, b_taken, a_last, b_last, a_waits, b_waits);
      if (a_taken != b_taken) begin
        errors = errors + 1;
        $display("ERROR: %0d/%0d items taken", a_taken, b_taken);
      end
      for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
        if (a_bits[bit_index] != b_bits[bit_index]) begin
          errors = errors + 1;
          $display("ERROR: count_pulse[%0d] pulses %0d/%0d", bit_index, a_bits[bit_index], b_bits[bit_index]);
        end
    end
    if (errors == 0 && items > 0) $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL: %0d mismatched cycles", errors);
    $finish;
  end

  // watchdog
  integer idle = 0;
  always @(posedge clk) begin
    idle = ((a_word_valid && !a_word_ready) || (b_word_valid && !b_word_ready)) ? idle + 1 : 0;
    if (idle > 20000) begin
      $display("ERROR cycle %0d: word %h waits for 20000 cycles", cycle, word_data);
      $display("busy %b full %b disc %b drain %0d fill %0d qfill %0d valid %b sv %b take %b down %b hs %b given %b hl %0d",
        a.busy, a.full, a.discarded, a.drain_buffer, a.fill_buffer, a.queue_fill, a_valid, a_slice_valid, take,
        link_down, a.header_sent, a.given, a.hits_left);
      $display("LOCKSTEP FAIL: stuck");
      $finish;
    end
  end

  // taker, with stalls of random length
  integer stall = 0;
  always @(posedge clk) begin
    #2;
    if (stall > 0) begin
      stall = stall - 1;
      take = 1'b0;
    end else begin
      take = draw(16) < ready_bias;
      if (draw(64) == 0) stall = draw(300);
    end
    a_turn = a_taken <= b_taken;
    b_turn = b_taken <= a_taken;
  end
endmodule
