// Unit testbench of hit_decoder
`timescale 1ps/1ps

module decoder_tb;

  localparam MAX_WORDS = 1 << 18;
  localparam MAX_ITEMS = 1 << 18;
  localparam MAX_CONTROLS = 256;
  localparam MAX_ERRORS_SHOWN = 20;
  localparam CORE_HALF = 6250;

  localparam ACTION_DRAIN = 0;
  localparam ACTION_HOLD = 1;
  localparam ACTION_RELEASE = 2;
  localparam ACTION_DOWN = 3;
  localparam ACTION_UP = 4;
  localparam ACTION_RESET = 5;

  reg clk = 1'b0;
  initial begin
    #1700;
    forever #CORE_HALF clk = ~clk;
  end

  reg rst = 1'b1;
  reg word_valid = 1'b0;
  reg [31:0] word_data = 32'd0;
  reg link_down = 1'b0;
  reg out_ready = 1'b0;
  wire word_ready, out_valid;
  wire [33:0] out_data;
  wire [6:0] count_pulse;
  wire dec_valid, dec_ready, dec_commit;
  wire [33:0] dec_data;

  hit_decoder dut (
    .clk(clk), .rst(rst),
    .word_valid(word_valid), .word_data(word_data), .word_ready(word_ready),
    .link_down(link_down),
    .out_valid(dec_valid), .out_data(dec_data), .out_ready(dec_ready),
    .out_commit(dec_commit),
    .count_pulse(count_pulse));

  // The event unit's input slice sits between the decoder and the bench, so
  // the commit and withdraw rules are those of the top level. The bench takes
  // items from the slice and never takes a module header while link_down is
  // high, as the event unit does.
  wire take = out_ready && !(link_down && out_data[33:32] == 2'd1);

  event_slice slice (
    .clk(clk), .rst(rst), .link_down(link_down),
    .in_valid(dec_valid), .in_data(dec_data), .in_ready(dec_ready),
    .commit(dec_commit),
    .out_valid(out_valid), .out_data(out_data), .out_take(take));

  // random source
  reg [31:0] random_state;

  task draw(output integer value, input integer limit);
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      value = (limit <= 1) ? 0 : (random_state % limit);
    end
  endtask

  // error reporting
  integer errors = 0;
  string case_name;

  task report(input string text);
    begin
      errors = errors + 1;
      if (errors <= MAX_ERRORS_SHOWN)
        $display("ERROR %0t ps: %s", $time, text);
    end
  endtask

  // case data
  reg [31:0] in_word [0:MAX_WORDS-1];
  reg [35:0] expect_item [0:MAX_ITEMS-1];
  integer expect_count_value [0:6];
  integer control_index [0:MAX_CONTROLS-1];
  integer control_action [0:MAX_CONTROLS-1];
  integer word_count = 0;
  integer item_count = 0;
  integer control_count = 0;
  reg input_ok = 1'b0;

  task read_lines(input string path, input integer kind, output integer count, output integer ok);
    integer fd, status, line_number, tokens;
    string line, first_token, second_token, third_token, fourth_token, last_token;
    reg [35:0] value;
    reg [7:0] first;
    integer number;
    begin
      ok = 1;
      count = 0;
      line_number = 0;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("ERROR cannot open %s", path);
        ok = 0;
      end else begin
        while (!$feof(fd)) begin
          line = "";
          status = $fgets(line, fd);
          line_number = line_number + 1;
          first_token = "";
          second_token = "";
          third_token = "";
          fourth_token = "";
          tokens = 0;
          // count the tokens found, because a short line makes Verilator return -1
          if (status > 0) begin
            status = $sscanf(line, "%s %s %s %s", first_token, second_token, third_token, fourth_token);
            tokens = (first_token.len() > 0) + (second_token.len() > 0) + (third_token.len() > 0)
                     + (fourth_token.len() > 0);
          end
          first = (first_token.len() > 0) ? first_token[0] : 8'd0;
          if (tokens >= 1 && first != "/" && first != "#") begin
            value = 36'd0;
            number = 0;
            case (kind)
              0: begin
                if (first_token.len() != 8 || $sscanf(first_token, "%h", value) != 1) ok = 0;
                else if (count < MAX_WORDS) in_word[count] = value[31:0];
              end
              1: begin
                if (first_token.len() != 9 || $sscanf(first_token, "%h", value) != 1
                    || value[35:32] > 4'd3) ok = 0;
                else if (count < MAX_ITEMS) expect_item[count] = value;
              end
              2: begin
                if (tokens == 4) last_token = fourth_token;
                else if (tokens == 3) last_token = third_token;
                else last_token = second_token;
                if (tokens < 2 || $sscanf(last_token, "%d", number) != 1) ok = 0;
                else if (count < 7) expect_count_value[count] = number;
              end
              default: begin
                if (tokens < 2 || $sscanf(first_token, "%d", number) != 1) ok = 0;
                else if (count < MAX_CONTROLS) begin
                  control_index[count] = number;
                  if (second_token == "drain") control_action[count] = ACTION_DRAIN;
                  else if (second_token == "hold") control_action[count] = ACTION_HOLD;
                  else if (second_token == "release") control_action[count] = ACTION_RELEASE;
                  else if (second_token == "down") control_action[count] = ACTION_DOWN;
                  else if (second_token == "up") control_action[count] = ACTION_UP;
                  else if (second_token == "reset") control_action[count] = ACTION_RESET;
                  else ok = 0;
                end
              end
            endcase
            if (ok == 0) begin
              $display("ERROR %s line %0d: cannot read '%s'", path, line_number, line);
              $fclose(fd);
              fd = 0;
            end
            count = count + 1;
          end
          if (fd == 0) break;
        end
        if (fd != 0) $fclose(fd);
      end
    end
  endtask

  string in_path, expect_path, counts_path, control_path;
  integer seed_value, status_a, status_b, status_c, status_d, counter_lines;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    random_state = 32'h2545f491 ^ seed_value;
    if (random_state == 0) random_state = 32'h1;
    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("expect=%s", expect_path)
        || !$value$plusargs("counts=%s", counts_path)) begin
      $display("ERROR +in=, +expect= and +counts= are required");
    end else begin
      read_lines(in_path, 0, word_count, status_a);
      read_lines(expect_path, 1, item_count, status_b);
      read_lines(counts_path, 2, counter_lines, status_c);
      status_d = 1;
      if ($value$plusargs("control=%s", control_path))
        read_lines(control_path, 3, control_count, status_d);
      input_ok = status_a != 0 && status_b != 0 && status_c != 0 && status_d != 0;
      if (input_ok && counter_lines != 7) begin
        $display("ERROR %s has %0d counters, 7 expected", counts_path, counter_lines);
        input_ok = 1'b0;
      end
      if (input_ok && (word_count > MAX_WORDS || item_count > MAX_ITEMS
                       || control_count > MAX_CONTROLS)) begin
        $display("ERROR case too large for the testbench arrays");
        input_ok = 1'b0;
      end
      if (input_ok && word_count == 0) begin
        $display("ERROR no input words");
        input_ok = 1'b0;
      end
    end
  end

  // clock edges in reset
  integer reset_edges = 0;
  always @(posedge clk)
    reset_edges <= rst ? reset_edges + 1 : 0;

  // output side and counters, half a cycle before the edge
  integer received = 0;
  integer count_total [0:6];
  integer ready_draw, stall_left = 0, bit_index;
  integer quiet_cycles = 0;
  reg hold_output = 1'b0;
  time last_progress = 0;

  initial
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
      count_total[bit_index] = 0;

  always @(negedge clk) begin
    #1;
    if (rst) begin
      draw(ready_draw, 2);
      out_ready = ready_draw[0];
      if (reset_edges > 0) begin
        if (word_ready !== 1'b0) report("word_ready not low in reset");
        if (dec_valid !== 1'b0) report("out_valid not low in reset");
        if (count_pulse !== 7'd0) report("count_pulse not zero in reset");
      end
    end else begin
      if (hold_output) begin
        out_ready = 1'b0;
      end else if (stall_left > 0) begin
        stall_left = stall_left - 1;
        out_ready = 1'b0;
      end else begin
        draw(ready_draw, 16);
        if (ready_draw == 0) draw(stall_left, 40);
        out_ready = ready_draw > 3;
      end

      if (out_valid === 1'b1) begin
        quiet_cycles = 0;
        if (out_ready && !(link_down && out_data[33:32] == 2'd1)) begin
          if (received >= item_count)
            report($sformatf("item %0d %h beyond the %0d expected", received, out_data, item_count));
          else if (out_data !== {expect_item[received][33:32], expect_item[received][31:0]})
            report($sformatf("item %0d: kind %0d payload %h, expected kind %0d payload %h",
                             received, out_data[33:32], out_data[31:0],
                             expect_item[received][33:32], expect_item[received][31:0]));
          received = received + 1;
          last_progress = $time;
        end
      end else begin
        quiet_cycles = quiet_cycles + 1;
        if (out_valid !== 1'b0) report("out_valid unknown out of reset");
      end

      if ((^count_pulse) === 1'bx) report("count_pulse unknown out of reset");
      for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
        if (count_pulse[bit_index] === 1'b1)
          count_total[bit_index] = count_total[bit_index] + 1;
    end
  end

  // input side
  integer word_index, control_next, gap, junk;
  reg feeder_finished = 1'b0;
  reg first_after_reset = 1'b0;

  task wait_quiet(input integer cycles);
    integer waited;
    begin
      waited = 0;
      while (quiet_cycles < cycles && waited < 100000) begin
        @(negedge clk);
        waited = waited + 1;
      end
    end
  endtask

  task run_action(input integer action);
    begin
      case (action)
        ACTION_DRAIN: wait_quiet(64);
        ACTION_HOLD: hold_output = 1'b1;
        ACTION_RELEASE: hold_output = 1'b0;
        ACTION_DOWN: begin
          repeat (16) @(negedge clk);
          link_down = 1'b1;
          repeat (2) @(negedge clk);
        end
        ACTION_UP: begin
          link_down = 1'b0;
          repeat (2) @(negedge clk);
        end
        default: begin
          repeat (8) @(negedge clk);
          rst = 1'b1;
          repeat (4) begin
            draw(junk, 2);
            word_valid = junk[0];
            draw(junk, 32'h7fffffff);
            word_data = junk;
            @(negedge clk);
          end
          rst = 1'b0;
          word_valid = 1'b0;
          first_after_reset = 1'b1;
        end
      endcase
    end
  endtask

  initial begin
    #1;
    if (input_ok) begin
      // junk offered in reset must not be taken
      repeat (10) begin
        @(negedge clk);
        draw(junk, 2);
        word_valid = junk[0];
        draw(junk, 32'h7fffffff);
        word_data = junk;
      end
      @(negedge clk);
      rst = 1'b0;
      word_valid = 1'b0;
      word_index = 0;
      control_next = 0;

      // the first word is offered in the first cycle after the reset
      if (control_count == 0 || control_index[0] != 0) begin
        word_valid = 1'b1;
        word_data = in_word[0];
        #1;
        if (word_ready !== 1'b1) report("word_ready low in the first cycle after reset");
        while (word_ready !== 1'b1) begin
          @(negedge clk);
          #1;
        end
        last_progress = $time;
        @(negedge clk);
        word_valid = 1'b0;
        word_index = 1;
      end

      while (word_index <= word_count) begin
        while (control_next < control_count && control_index[control_next] == word_index) begin
          word_valid = 1'b0;
          run_action(control_action[control_next]);
          control_next = control_next + 1;
        end
        if (word_index < word_count) begin
          draw(gap, 3);
          if (gap == 0 && !first_after_reset) begin
            draw(gap, 12);
            word_valid = 1'b0;
            repeat (gap) @(negedge clk);
          end
          word_valid = 1'b1;
          word_data = in_word[word_index];
          #1;
          if (first_after_reset && word_ready !== 1'b1)
            report("word_ready low in the first cycle after reset");
          first_after_reset = 1'b0;
          while (word_ready !== 1'b1) begin
            @(negedge clk);
            #1;
          end
          last_progress = $time;
          @(negedge clk);
          word_valid = 1'b0;
          draw(junk, 32'h7fffffff);
          word_data = junk;
        end
        word_index = word_index + 1;
      end
      word_valid = 1'b0;
      feeder_finished = 1'b1;
    end
  end

  // end of run and watchdog
  integer k;
  reg counts_ok;

  initial begin
    #2;
    if (!input_ok) begin
      $display("FAIL decoder_tb %s: case files missing or malformed", case_name);
      $finish;
    end else begin
      while (!(feeder_finished && quiet_cycles >= 500) && $time - last_progress < 200000 * 2 * CORE_HALF)
        @(negedge clk);
      if (!feeder_finished || quiet_cycles < 500)
        report($sformatf("time-out after word %0d of %0d, %0d items received",
                         word_index, word_count, received));
      if (received != item_count)
        report($sformatf("%0d items received, %0d expected", received, item_count));
      counts_ok = 1'b1;
      for (k = 0; k < 7; k = k + 1)
        if (count_total[k] != expect_count_value[k]) begin
          report($sformatf("count_pulse[%0d]: %0d pulses, expected %0d", k, count_total[k],
                           expect_count_value[k]));
          counts_ok = 1'b0;
        end
      if (received == 0) report("no items compared");
      if (errors == 0)
        $display("PASS decoder_tb %s: %0d words in, %0d items and 7 counters compared",
                 case_name, word_count, received);
      else
        $display("FAIL decoder_tb %s: %0d errors, %0d of %0d items received",
                 case_name, errors, received, item_count);
      $finish;
    end
  end

  // waveforms on request
  initial
    if ($test$plusargs("dump")) begin
      $dumpfile("decoder_tb.vcd");
      $dumpvars(0, decoder_tb);
    end

endmodule
