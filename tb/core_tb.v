// Unit testbench of core_unit
`timescale 1ps/1ps

module core_tb;

  localparam MAX_WORDS = 1 << 18;
  localparam MAX_RECORDS = 1 << 18;
  localparam MAX_MODULES = 1 << 14;
  localparam MAX_ERRORS_SHOWN = 20;

  // clk_out runs 200 ppm slow so that its phase against clk_core keeps moving
  localparam CORE_HALF = 6250;
  localparam OUT_HALF = 5001;

  reg clk_core = 1'b0;
  reg clk_out = 1'b0;
  initial begin
    #1700;
    forever #CORE_HALF clk_core = ~clk_core;
  end
  initial begin
    #3100;
    forever #OUT_HALF clk_out = ~clk_out;
  end

  reg rst_core = 1'b1;
  reg in_valid = 1'b0;
  reg in_desc = 1'b0;
  reg [31:0] in_data = 32'd0;
  reg done_ready = 1'b0;
  reg [8:0] rd_addr = 9'd0;
  wire in_slot_free, in_idle, done_valid;
  wire [63:0] done_desc;
  wire [15:0] done_cycles;
  wire [31:0] rd_data;

  core_unit #(.CORE_ID(0)) dut (
    .clk_core(clk_core), .rst_core(rst_core),
    .in_valid(in_valid), .in_desc(in_desc), .in_data(in_data),
    .in_slot_free(in_slot_free), .in_idle(in_idle),
    .done_valid(done_valid), .done_desc(done_desc), .done_cycles(done_cycles),
    .done_ready(done_ready),
    .clk_out(clk_out), .rd_addr(rd_addr), .rd_data(rd_data));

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
  reg [32:0] in_word [0:MAX_WORDS-1];
  reg [35:0] expect_record [0:MAX_RECORDS-1];
  integer word_count = 0;
  integer record_count = 0;
  integer module_count = 0;
  integer module_first [0:MAX_MODULES-1];
  integer module_hits [0:MAX_MODULES-1];
  reg [15:0] module_blocks [0:MAX_MODULES-1];
  integer expect_first [0:MAX_MODULES-1];
  integer expect_clusters [0:MAX_MODULES-1];
  reg [31:0] expect_desc [0:MAX_MODULES-1];
  reg [15:0] expect_cycles [0:MAX_MODULES-1];
  integer max_expect_cycles = 0;

  // module state
  reg module_written [0:MAX_MODULES-1];
  reg module_done [0:MAX_MODULES-1];
  reg module_lost [0:MAX_MODULES-1];
  integer read_queue [0:MAX_MODULES-1];
  integer read_head = 0;
  integer read_tail = 0;
  reg [15:0] held_blocks = 16'd0;
  integer next_done = 0;
  integer modules_checked = 0;
  integer modules_lost = 0;
  integer words_compared = 0;
  integer resets_done = 0;
  reg hold_done = 1'b0;
  reg driver_finished = 1'b0;
  reg input_ok = 1'b0;
  time last_progress = 0;

  // file reading
  task read_hex_file(input string path, input integer digits, input integer is_expect,
                     output integer count, output integer ok);
    integer fd, status, line_number;
    string line, token;
    reg [35:0] value;
    reg [7:0] first;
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
          token = "";
          if (status > 0) status = $sscanf(line, "%s", token);
          first = (token.len() > 0) ? token[0] : 8'd0;
          if (status == 1 && first != "/" && first != "#") begin
            value = 36'd0;
            if (token.len() != digits || $sscanf(token, "%h", value) != 1) begin
              $display("ERROR %s line %0d: expected %0d hex digits, got '%s'",
                       path, line_number, digits, token);
              ok = 0;
            end else if (is_expect) begin
              if (count < MAX_RECORDS) expect_record[count] = value;
              count = count + 1;
            end else begin
              if (count < MAX_WORDS) in_word[count] = value[32:0];
              count = count + 1;
            end
          end
        end
        $fclose(fd);
      end
    end
  endtask

  function [3:0] block_of(input [31:0] list, input integer index);
    block_of = list[4 * index +: 4];
  endfunction

  task parse_case(output integer ok);
    integer i, m, hits, blocks, clusters;
    reg [3:0] kind;
    begin
      ok = 1;

      // modules from the input words
      i = 0;
      m = 0;
      while (ok && i < word_count) begin
        if (i + 1 >= word_count || !in_word[i][32] || !in_word[i + 1][32]) begin
          $display("ERROR in.hex word %0d: a module must start with two descriptor words", i);
          ok = 0;
        end else begin
          module_first[m] = i;
          hits = 0;
          i = i + 2;
          while (i < word_count && !in_word[i][32]) begin
            hits = hits + 1;
            i = i + 1;
          end
          module_hits[m] = hits;
          if (in_word[module_first[m]][8:0] != hits) begin
            $display("ERROR in.hex module %0d: hit count %0d in descriptor, %0d hit words",
                     m, in_word[module_first[m]][8:0], hits);
            ok = 0;
          end
          blocks = (hits == 0) ? 1 : (hits + 31) / 32;
          module_blocks[m] = 16'd0;
          for (clusters = 0; clusters < blocks; clusters = clusters + 1)
            module_blocks[m][block_of(in_word[module_first[m] + 1][31:0], clusters)] = 1'b1;
          m = m + 1;
        end
      end
      module_count = m;

      // expectation grouped per module
      i = 0;
      m = 0;
      while (ok && i < record_count) begin
        expect_first[m] = i;
        clusters = 0;
        while (i < record_count && expect_record[i][35:32] == 4'd0) begin
          clusters = clusters + 1;
          i = i + 1;
        end
        if (i + 1 >= record_count || expect_record[i][35:32] != 4'd1
            || expect_record[i + 1][35:32] != 4'd2) begin
          $display("ERROR expect.hex record %0d: clusters must be followed by a type 1 and a type 2 record", i);
          ok = 0;
        end else begin
          expect_clusters[m] = clusters;
          expect_desc[m] = expect_record[i][31:0];
          expect_cycles[m] = expect_record[i + 1][15:0];
          if (expect_record[i + 1][15:0] > max_expect_cycles)
            max_expect_cycles = expect_record[i + 1][15:0];
          i = i + 2;
          m = m + 1;
        end
      end
      if (ok && m != module_count) begin
        $display("ERROR expect.hex has %0d modules, in.hex has %0d", m, module_count);
        ok = 0;
      end
      if (ok && module_count == 0) begin
        $display("ERROR no modules in the case");
        ok = 0;
      end
    end
  endtask

  // load the case
  string in_path, expect_path;
  integer seed_value;
  integer reset_test;
  integer status_words, status_records;

  initial begin
    for (status_words = 0; status_words < MAX_MODULES; status_words = status_words + 1) begin
      module_written[status_words] = 1'b0;
      module_done[status_words] = 1'b0;
      module_lost[status_words] = 1'b0;
    end
    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("reset_test=%d", reset_test)) reset_test = 0;
    random_state = 32'h9e3779b9 ^ seed_value;
    if (random_state == 0) random_state = 32'h1;
    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("expect=%s", expect_path)) begin
      $display("ERROR +in= and +expect= are required");
      input_ok = 1'b0;
    end else begin
      read_hex_file(in_path, 9, 0, word_count, status_words);
      read_hex_file(expect_path, 9, 1, record_count, status_records);
      input_ok = status_words && status_records;
      if (word_count > MAX_WORDS || record_count > MAX_RECORDS) begin
        $display("ERROR case too large for the testbench arrays");
        input_ok = 1'b0;
      end
      if (input_ok) begin
        parse_case(status_words);
        input_ok = status_words;
      end
    end
  end

  // core clock edges in reset
  integer reset_edges = 0;
  always @(posedge clk_core)
    reset_edges <= rst_core ? reset_edges + 1 : 0;

  // write one module
  task write_words(input integer m, input integer stop_after);
    integer i;
    begin
      module_written[m] = 1'b1;
      held_blocks = held_blocks | module_blocks[m];
      for (i = 0; i < 2 + module_hits[m] && i < stop_after; i = i + 1) begin
        in_valid = 1'b1;
        in_desc = in_word[module_first[m] + i][32];
        in_data = in_word[module_first[m] + i][31:0];
        last_progress = $time;
        @(negedge clk_core);
      end
      idle_input;
    end
  endtask

  task idle_input;
    integer junk;
    begin
      in_valid = 1'b0;
      draw(junk, 2);
      in_desc = junk[0];
      draw(junk, 32'h7fffffff);
      in_data = junk;
    end
  endtask

  // core reset with junk on the input
  task apply_reset(input integer min_cycles);
    integer i, junk;
    begin
      rst_core = 1'b1;
      resets_done = resets_done + 1;
      for (i = 0; i < MAX_MODULES; i = i + 1)
        if (i < module_count && module_written[i] && !module_done[i] && !module_lost[i]) begin
          module_lost[i] = 1'b1;
          modules_lost = modules_lost + 1;
          held_blocks = held_blocks & ~module_blocks[i];
        end
      while (next_done < module_count && (module_lost[next_done] || module_done[next_done]))
        next_done = next_done + 1;
      i = 0;
      while (i < min_cycles || read_head != read_tail) begin
        draw(junk, 2);
        in_valid = junk[0];
        draw(junk, 2);
        in_desc = junk[0];
        draw(junk, 32'h7fffffff);
        in_data = junk;
        @(negedge clk_core);
        i = i + 1;
      end
      rst_core = 1'b0;
      idle_input;
      hold_done = 1'b0;
      last_progress = $time;
      #1;
      if (in_slot_free !== 1'b1) report("in_slot_free low in the first cycle after reset");
    end
  endtask

  // driver
  integer m, gap, wait_cycles, phase;

  task wait_for_done(input integer count);
    integer cycles;
    begin
      cycles = 0;
      while (next_done < count && cycles < max_expect_cycles + 20000) begin
        @(negedge clk_core);
        cycles = cycles + 1;
      end
    end
  endtask

  initial begin
    #1;
    if (input_ok) begin
      in_valid = 1'b0;
      @(negedge clk_core);
      apply_reset(8);
      resets_done = 0;
      m = 0;
      phase = 0;
      while (m < module_count) begin
        draw(gap, 4);
        if (gap == 0) draw(gap, 40); else gap = 0;
        repeat (gap) @(negedge clk_core);
        while (in_slot_free !== 1'b1 || (held_blocks & module_blocks[m]) != 16'd0)
          @(negedge clk_core);

        if (reset_test != 0 && m % 2 == 1 && m + 1 < module_count && phase < 3) begin
          wait_for_done(m);
          if (phase == 0) begin
            // reset while the module is being written
            write_words(m, 2 + module_hits[m] / 2);
          end else if (phase == 1) begin
            // reset while the module is being clustered
            write_words(m, 2 + module_hits[m]);
            draw(wait_cycles, expect_cycles[m] / 2 + 1);
            repeat (wait_cycles) @(negedge clk_core);
          end else begin
            // reset while its done is held back
            hold_done = 1'b1;
            write_words(m, 2 + module_hits[m]);
            wait_cycles = 0;
            while (done_valid !== 1'b1 && wait_cycles < max_expect_cycles + 4096) begin
              @(negedge clk_core);
              wait_cycles = wait_cycles + 1;
            end
            repeat (3) @(negedge clk_core);
          end
          draw(wait_cycles, 6);
          apply_reset(1 + wait_cycles);
          // the next module starts in the first cycle out of reset
          write_words(m + 1, 2 + module_hits[m + 1]);
          wait_for_done(m + 2);
          phase = phase + 1;
          m = m + 2;
        end else begin
          write_words(m, 2 + module_hits[m]);
          m = m + 1;
        end
      end
      driver_finished = 1'b1;
    end
  end

  // done handshake, checked half a cycle before the edge that takes it
  integer ready_draw, stall_left = 0;

  always @(negedge clk_core) begin
    #1;
    if (rst_core) begin
      draw(ready_draw, 2);
      done_ready = ready_draw[0];
      if (reset_edges > 0 && done_valid !== 1'b0)
        report("done_valid not low in reset");
      if (reset_edges > 0 && in_slot_free !== 1'b0)
        report("in_slot_free not low in reset");
    end else begin
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        done_ready = 1'b0;
      end else begin
        draw(ready_draw, 16);
        if (ready_draw == 0) draw(stall_left, 60);
        done_ready = !hold_done && ready_draw > 4;
      end
      if (done_valid === 1'b1 && done_ready)
        accept_done;
      else if (done_valid !== 1'b0 && done_valid !== 1'b1 && reset_edges == 0 && input_ok)
        report("done_valid unknown out of reset");
    end
  end

  task accept_done;
    integer k;
    begin
      last_progress = $time;
      k = next_done;
      if (k >= module_count || !module_written[k]) begin
        report($sformatf("done with no module outstanding (desc %h)", done_desc));
      end else begin
        module_done[k] = 1'b1;
        if (done_desc[63:32] !== in_word[module_first[k] + 1][31:0])
          report($sformatf("module %0d: done_desc[63:32] %h, block list %h",
                           k, done_desc[63:32], in_word[module_first[k] + 1][31:0]));
        if (done_desc[31:0] !== expect_desc[k])
          report($sformatf("module %0d: done_desc[31:0] %h, expected %h",
                           k, done_desc[31:0], expect_desc[k]));
        if (done_cycles !== expect_cycles[k])
          report($sformatf("module %0d: done_cycles %0d, expected %0d",
                           k, done_cycles, expect_cycles[k]));
        words_compared = words_compared + 2;
        read_queue[read_tail] = k;
        read_tail = read_tail + 1;
        next_done = k + 1;
        while (next_done < module_count && module_lost[next_done])
          next_done = next_done + 1;
      end
    end
  endtask

  // read-back on clk_out
  integer read_module, read_index;
  reg [31:0] read_list;

  initial begin
    forever begin
      @(negedge clk_out);
      if (read_head != read_tail) begin
        read_module = read_queue[read_head];
        read_list = in_word[module_first[read_module] + 1][31:0];
        repeat (2) @(negedge clk_out);
        // rd_data follows rd_addr by two clk_out cycles
        for (read_index = 0; read_index <= expect_clusters[read_module] + 1;
             read_index = read_index + 1) begin
          if (read_index > 1) begin
            if (rd_data !== expect_record[expect_first[read_module] + read_index - 2][31:0])
              report($sformatf("module %0d cluster %0d: read %h, expected %h",
                               read_module, read_index - 2, rd_data,
                               expect_record[expect_first[read_module] + read_index - 2][31:0]));
            words_compared = words_compared + 1;
          end
          if (read_index < expect_clusters[read_module])
            rd_addr = {block_of(read_list, read_index >> 5), read_index[4:0]};
          @(negedge clk_out);
        end
        held_blocks = held_blocks & ~module_blocks[read_module];
        modules_checked = modules_checked + 1;
        read_head = read_head + 1;
        last_progress = $time;
      end
    end
  end

  // end of run and watchdog
  integer quiet;
  time limit;

  initial begin
    #2;
    if (!input_ok) begin
      $display("FAIL core_tb %s: case files missing or malformed", case_name);
      $finish;
    end else begin
      limit = (max_expect_cycles + 20000) * 2 * CORE_HALF;
      while (!(driver_finished && read_head == read_tail && next_done >= module_count)
             && $time - last_progress < limit)
        @(negedge clk_core);
      if ($time - last_progress >= limit) begin
        report($sformatf("time-out, %0d of %0d modules done", next_done, module_count));
      end else begin
        for (quiet = 0; quiet < 300; quiet = quiet + 1) begin
          @(negedge clk_core);
          if (done_valid !== 1'b0) report("done_valid after the last module");
        end
        if (in_idle !== 1'b1) report("in_idle not high after the last module");
        if (in_slot_free !== 1'b1) report("in_slot_free not high after the last module");
      end
      if (words_compared == 0) report("no words compared");
      if (reset_test != 0 && resets_done == 0) report("case too short for a reset in mid-module");
      if (errors == 0)
        $display("PASS core_tb %s: %0d modules, %0d checked, %0d lost in %0d resets, %0d words compared",
                 case_name, module_count, modules_checked, modules_lost, resets_done, words_compared);
      else
        $display("FAIL core_tb %s: %0d errors, %0d modules, %0d checked, %0d words compared",
                 case_name, errors, module_count, modules_checked, words_compared);
      $finish;
    end
  end

  // waveforms on request
  initial
    if ($test$plusargs("dump")) begin
      $dumpfile("core_tb.vcd");
      $dumpvars(0, core_tb);
    end

endmodule
