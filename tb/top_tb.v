// Top-level testbench of schedule_clust_top
`timescale 1ps/1fs

module top_tb;

  localparam MAX_RESETS = 16;

  // board reference and reset
  reg ref_clk = 1'b0;
  always #20000 ref_clk = ~ref_clk;
  reg rst_n = 1'b0;

  // control port, idle unless the case sends requests
  wire eth_rxc, eth_rx_ctl;
  wire [3:0] eth_rxd;
  wire eth_mdio;
  pullup (eth_mdio);
  wire eth_txc, eth_tx_ctl, eth_mdc, eth_phy_rst_n;
  wire [3:0] eth_txd;

  rgmii_host host (.eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
                   .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd));

  // input links at their own offsets, bit time 0 on either edge
  reg start = 1'b0;
  wire [3:0] rx_clk;
  wire [3:0] rx0_data, rx1_data, rx2_data, rx3_data;
  wire [31:0] sent0, sent1, sent2, sent3;
  wire [3:0] finished, stopped;

  link_sender #(.LINK(0), .LANES(4), .WORDS_ARG("link0"), .PPM(-150.0), .DRIFT_PPM(20.0),
                .DRIFT_PERIOD_NS(17000.0), .START_PS(0.0), .FIRST_FALLING(0))
    sender0 (.start(start), .clk_p(rx_clk[0]), .data_p(rx0_data), .sent(sent0),
             .finished(finished[0]), .clock_stopped(stopped[0]));
  link_sender #(.LINK(1), .LANES(4), .WORDS_ARG("link1"), .PPM(-50.0), .DRIFT_PPM(20.0),
                .DRIFT_PERIOD_NS(23000.0), .START_PS(830.0), .FIRST_FALLING(1))
    sender1 (.start(start), .clk_p(rx_clk[1]), .data_p(rx1_data), .sent(sent1),
             .finished(finished[1]), .clock_stopped(stopped[1]));
  link_sender #(.LINK(2), .LANES(4), .WORDS_ARG("link2"), .PPM(70.0), .DRIFT_PPM(20.0),
                .DRIFT_PERIOD_NS(29000.0), .START_PS(1490.0), .FIRST_FALLING(0))
    sender2 (.start(start), .clk_p(rx_clk[2]), .data_p(rx2_data), .sent(sent2),
             .finished(finished[2]), .clock_stopped(stopped[2]));
  link_sender #(.LINK(3), .LANES(4), .WORDS_ARG("link3"), .PPM(200.0), .DRIFT_PPM(20.0),
                .DRIFT_PERIOD_NS(31000.0), .START_PS(2170.0), .FIRST_FALLING(1))
    sender3 (.start(start), .clk_p(rx_clk[3]), .data_p(rx3_data), .sent(sent3),
             .finished(finished[3]), .clock_stopped(stopped[3]));

  // output links
  wire tx0_clk, tx1_clk;
  wire [7:0] tx0_data, tx1_data;

  link_receiver #(.LINK(0), .LANES(8), .MAX_RUN(1023), .FIRST_RISING(1),
                  .CAPTURE("capture_tx0.txt"))
    receiver0 (.clk_p(tx0_clk), .data_p(tx0_data));
  link_receiver #(.LINK(1), .LANES(8), .MAX_RUN(1023), .FIRST_RISING(1),
                  .CAPTURE("capture_tx1.txt"))
    receiver1 (.clk_p(tx1_clk), .data_p(tx1_data));

  schedule_clust_top dut (
    .ref_clk(ref_clk), .rst_n(rst_n),
    .rx0_clk_p(rx_clk[0]), .rx0_data_p(rx0_data),
    .rx1_clk_p(rx_clk[1]), .rx1_data_p(rx1_data),
    .rx2_clk_p(rx_clk[2]), .rx2_data_p(rx2_data),
    .rx3_clk_p(rx_clk[3]), .rx3_data_p(rx3_data),
    .tx0_clk_p(tx0_clk), .tx0_data_p(tx0_data),
    .tx1_clk_p(tx1_clk), .tx1_data_p(tx1_data),
    .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_phy_rst_n(eth_phy_rst_n));

  integer errors = 0;
  string case_name;

  task report(input string text);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime / 1000.0, text);
    end
  endtask

  // case files
  integer expected_words = 0;
  integer expected_events = 0;
  reg register_requests = 1'b0;
  integer reset_count = 0;
  integer reset_bit [0:MAX_RESETS-1];
  integer reset_word [0:MAX_RESETS-1];
  real reset_ns [0:MAX_RESETS-1];
  reg input_ok = 1'b1;

  task read_case;
    string path, line, first_token, second_token, third_token, fourth_token;
    integer fd, status, link, word_index;
    real amount;
    begin
      for (link = 0; link < 4; link = link + 1)
        if (!$value$plusargs($sformatf("link%0d=%%s", link), path)) begin
          $display("ERROR +link%0d= is required", link);
          input_ok = 1'b0;
        end else begin
          fd = $fopen(path, "r");
          if (fd == 0) begin
            $display("ERROR cannot open %s", path);
            input_ok = 1'b0;
          end else $fclose(fd);
        end

      // words expected on the two links, to end the run early
      if (!$value$plusargs("expect=%s", path)) begin
        $display("ERROR +expect= is required");
        input_ok = 1'b0;
      end else begin
        fd = $fopen(path, "r");
        if (fd == 0) begin
          $display("ERROR cannot open %s", path);
          input_ok = 1'b0;
        end
        while (fd != 0 && !$feof(fd)) begin
          line = "";
          first_token = "";
          status = $fgets(line, fd);
          if (status > 0) status = $sscanf(line, "%s", first_token);
          if (first_token == "event") begin
            expected_words = expected_words + 4;
            expected_events = expected_events + 1;
          end
          else if (first_token == "module" || first_token == "cluster")
            expected_words = expected_words + 1;
        end
        if (fd != 0) $fclose(fd);
      end

      // domain resets: reset <domain> <word of link 0> <ns>
      if ($value$plusargs("control=%s", path)) begin
        fd = $fopen(path, "r");
        if (fd == 0) begin
          $display("ERROR cannot open %s", path);
          input_ok = 1'b0;
        end
        while (fd != 0 && !$feof(fd)) begin
          line = "";
          first_token = "";
          second_token = "";
          third_token = "";
          fourth_token = "";
          status = $fgets(line, fd);
          if (status > 0)
            status = $sscanf(line, "%s %s %s %s", first_token, second_token, third_token, fourth_token);
          if (first_token == "requests") register_requests = 1'b1;
          if (first_token == "reset" && reset_count < MAX_RESETS) begin
            reset_bit[reset_count] = -1;
            if (second_token == "rx0") reset_bit[reset_count] = 0;
            if (second_token == "rx1") reset_bit[reset_count] = 1;
            if (second_token == "rx2") reset_bit[reset_count] = 2;
            if (second_token == "rx3") reset_bit[reset_count] = 3;
            if (second_token == "core") reset_bit[reset_count] = 4;
            if (second_token == "out") reset_bit[reset_count] = 5;
            if (second_token == "eth") reset_bit[reset_count] = 6;
            word_index = 0;
            amount = 0.0;
            status = $sscanf(third_token, "%d", word_index);
            status = $sscanf(fourth_token, "%f", amount);
            reset_word[reset_count] = word_index;
            reset_ns[reset_count] = amount;
            if (reset_bit[reset_count] < 0 || amount <= 0.0) begin
              $display("ERROR bad reset line '%s'", line);
              input_ok = 1'b0;
            end else reset_count = reset_count + 1;
          end
        end
        if (fd != 0) $fclose(fd);
      end
    end
  endtask

  // domain resets through the soft-reset input of the clock and reset unit
  reg [6:0] soft_value = 7'd0;
  integer r;

  task automatic apply_soft(input integer bit_index, input integer value);
    begin
      soft_value[bit_index] = value[0];
      if (soft_value != 7'd0) force dut.u_clock_reset.soft_reset = soft_value;
      else release dut.u_clock_reset.soft_reset;
    end
  endtask

  integer reset_log = 0;

  // resets may overlap, so each call keeps its own variables
  task automatic run_reset(input integer index);
    real reset_start_ns;
    begin
      wait (sent0 >= reset_word[index]);
      reset_start_ns = $realtime / 1000.0;
      $display("INFO reset of soft-reset bit %0d for %0.1f ns at %0.3f ns",
               reset_bit[index], reset_ns[index], $realtime / 1000.0);
      apply_soft(reset_bit[index], 1);
      #(reset_ns[index] * 1000.0);
      apply_soft(reset_bit[index], 0);
      $display("INFO reset of soft-reset bit %0d released at %0.3f ns", reset_bit[index],
               $realtime / 1000.0);
      if (reset_log == 0) reset_log = $fopen("resets.txt", "w");
      $fdisplay(reset_log, "reset %0d %0.3f %0.3f", reset_bit[index], reset_start_ns,
                $realtime / 1000.0);
      $fflush(reset_log);
    end
  endtask

  generate
    genvar g;
    for (g = 0; g < MAX_RESETS; g = g + 1) begin : resets
      initial begin
        wait (start === 1'b1);
        #1;
        if (g < reset_count) run_reset(g);
      end
    end
  endgenerate

  // unknown outputs once the power-on reset is over
  reg checking_outputs = 1'b0;
  integer unknown_outputs = 0;

  always @(posedge ref_clk)
    if (checking_outputs
        && ((^{tx0_clk, tx0_data, tx1_clk, tx1_data}) === 1'bx
            || (^{eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_phy_rst_n}) === 1'bx)) begin
      if (unknown_outputs == 0) report("unknown level on an output pin");
      unknown_outputs = unknown_outputs + 1;
    end

  function integer max_words(input integer a, input integer b, input integer c, input integer d);
    begin
      max_words = a;
      if (b > max_words) max_words = b;
      if (c > max_words) max_words = c;
      if (d > max_words) max_words = d;
    end
  endfunction

  // register requests on the control port
  localparam [31:0] SYNC = 32'hF1AC3B5D;

  reg traffic_done = 1'b0;
  reg requests_done = 1'b0;
  integer link_words [0:3];
  integer link0_data_count = 0;
  reg [31:0] link0_data [0:65535];
  integer link1_data_count = 0;
  reg [31:0] link1_data [0:65535];

  // data words of each link file, as the receivers pass them on
  task count_link_words;
    integer i;
    begin
      for (i = 0; i < 4; i = i + 1) link_words[i] = 0;
      for (i = 0; i < sender0.word_count; i = i + 1)
        if (sender0.words[i] !== SYNC) begin
          if (link0_data_count < 65536) link0_data[link0_data_count] = sender0.words[i];
          link0_data_count = link0_data_count + 1;
        end
      link_words[0] = link0_data_count;
      for (i = 0; i < sender1.word_count; i = i + 1)
        if (sender1.words[i] !== SYNC) begin
          if (link1_data_count < 65536) link1_data[link1_data_count] = sender1.words[i];
          link1_data_count = link1_data_count + 1;
        end
      link_words[1] = link1_data_count;
      for (i = 0; i < sender2.word_count; i = i + 1)
        if (sender2.words[i] !== SYNC) link_words[2] = link_words[2] + 1;
      for (i = 0; i < sender3.word_count; i = i + 1)
        if (sender3.words[i] !== SYNC) link_words[3] = link_words[3] + 1;
    end
  endtask

  integer spy_first, spy_address, operation_errors, trigger_index;

  task run_requests;
    integer i, j;
    reg match;
    begin
      // the senders read their files as they start
      wait (sender0.loaded && sender1.loaded && sender2.loaded && sender3.loaded);
      count_link_words;
      if (eth_phy_rst_n !== 1'b0) report("eth_phy_rst_n not low in the 10 ms after the power-on reset");

      host.arp(20);

      // identification, a write read back, and refused accesses
      host.clear_ops;
      host.read_op(16'h0000, 3'd0, 32'h53434C55);
      host.read_masked(16'h0001, 3'd0, 32'h00010800, 32'hFFFFFF00);
      host.write_op(16'h0029, 32'h00ABCDEF, 3'd0);
      host.read_op(16'h0029, 3'd0, 32'h00ABCDEF);
      host.write_op(16'h0000, 32'h00000001, 3'd2);
      host.read_op(16'h000E, 3'd1, 32'd0);
      host.read_masked(16'h0100, 3'd0, 32'h00000001, 32'h00000001);
      host.read_masked(16'h0200, 3'd0, 32'h00000030, 32'h00000070);
      host.read_op(16'h000D, 3'd0, {16'h0001, host.sequence_next});
      host.transact("identification", 20);
      host.repeat_last("a repeat of the identification request", 20);
      operation_errors = 2;

      // malformed frames get no reply
      host.clear_ops;
      host.read_op(16'h0000, 3'd0, 32'h53434C55);
      host.send_bad_fcs;
      host.expect_silence("a request with a bad FCS", 5);
      host.send_bad_magic;
      host.expect_silence("a request with a bad magic number", 5);

      // hit spy 0 armed with no trigger, busy while it captures, then frozen,
      // and hit spy 1 armed for the header of the last event and four words
      host.clear_ops;
      host.write_op(16'h0020, 32'h00000001, 3'd0);
      host.write_op(16'h0025, 32'h00000003, 3'd0);
      host.write_op(16'h0024, 32'h00040011, 3'd0);
      host.read_op(16'h1000, 3'd6, 32'd0);
      host.transact("spy 0 arm", 20);
      operation_errors = operation_errors + 1;
      #3000000;
      host.clear_ops;
      host.write_op(16'h0020, 32'h00000002, 3'd0);
      host.transact("spy 0 freeze", 20);
      #200000;
      host.clear_ops;
      host.read_masked(16'h0022, 3'd0, 32'h00000003, 32'h0000001F);
      for (i = 0; i < 8; i = i + 1) host.read_any(16'h1000 + i[15:0], 3'd0);
      host.transact("spy 0 status and first words", 20);

      // the window must hold link 0's data words in file order
      spy_address = (host.reply_data(0) >> 16) & 32'h7FF;
      spy_first = -1;
      for (j = 0; j + 8 <= link0_data_count && j < 65536 - 8 && spy_first < 0; j = j + 1) begin
        match = 1'b1;
        for (i = 0; i < 8; i = i + 1)
          if (host.reply_data(1 + i) !== link0_data[j + i]) match = 1'b0;
        if (match) spy_first = j;
      end
      if (spy_address < 8) report($sformatf("spy 0 froze after %0d words", spy_address));
      else if (spy_first < 0) report("spy 0 words are not a run of link 0's data words");
      else begin
        host.clear_ops;
        for (i = spy_address - 3; i < spy_address; i = i + 1)
          host.read_op(16'h1000 + i[15:0], 3'd0, link0_data[spy_first + i]);
        host.transact("spy 0 last words", 20);
      end

      // MDIO read with no PHY on the line, and a second command while it runs
      host.clear_ops;
      host.write_op(16'h0007, 32'h20221000, 3'd0);
      host.read_masked(16'h0008, 3'd0, 32'h80000000, 32'h80000000);
      host.write_op(16'h0007, 32'h20221000, 3'd6);
      host.transact("MDIO read", 20);
      operation_errors = operation_errors + 1;
      #34000000;
      host.clear_ops;
      host.read_op(16'h0008, 3'd0, 32'h0000FFFF);
      host.transact("MDIO result", 20);
      host.out_of_order("a request out of order", 20);

      // spy 1 frozen by its trigger
      wait (traffic_done === 1'b1);
      trigger_index = -1;
      for (i = 0; i < link1_data_count && i < 65536 - 4; i = i + 1)
        if (link1_data[i] === 32'h80000003 && trigger_index < 0) trigger_index = i;
      if (trigger_index < 0) report("no header of event 3 on link 1 for the spy trigger");
      host.clear_ops;
      host.read_masked(16'h0026, 3'd0, 32'h00000003, 32'h0000001B);
      host.transact("spy 1 status", 20);
      spy_address = (host.reply_data(0) >> 16) & 32'h7FF;
      host.clear_ops;
      for (i = 0; i < 5; i = i + 1)
        host.read_op(16'h1800 + ((spy_address - 5 + i) & 32'h7FF), 3'd0,
                     link1_data[trigger_index + i]);
      host.transact("spy 1 trigger and the words after it", 20);

      // counters once the links are done
      host.clear_ops;
      for (i = 0; i < 4; i = i + 1) host.read_op(16'h0102 + 16'h0040 * i[15:0], 3'd0, link_words[i]);
      host.read_op(16'h0104, 3'd0, 32'd1);
      host.read_op(16'h0105, 3'd0, 32'd0);
      host.read_op(16'h0281, 3'd0, expected_events);
      host.read_op(16'h0310, 3'd0, receiver0.words);
      host.read_op(16'h0318, 3'd0, receiver1.words);
      host.read_op(16'h0313, 3'd0, expected_events);
      host.read_op(16'h031B, 3'd0, expected_events);
      host.transact("counters after the traffic", 20);

      // rx3 held in reset answers status 3 and is not reached, rx2 goes on
      host.clear_ops;
      host.write_op(16'h0004, 32'h00000008, 3'd0);
      host.read_op(16'h01C2, 3'd3, 32'd0);
      host.write_op(16'h01C1, 32'h00000001, 3'd3);
      host.read_op(16'h0182, 3'd0, link_words[2]);
      host.transact("rx3 held in reset", 20);
      operation_errors = operation_errors + 2;
      #1000000;
      host.clear_ops;
      host.read_masked(16'h0005, 3'd0, 32'h00000008, 32'h003F003F);
      host.read_op(16'h01C2, 3'd3, 32'd0);
      host.write_op(16'h0004, 32'h00000000, 3'd0);
      host.transact("rx3 reset reported", 20);
      operation_errors = operation_errors + 1;

      // rx3 back, and the port's own counters
      #5000000;
      host.clear_ops;
      host.read_masked(16'h01C0, 3'd0, 32'h00000001, 32'h00000001);
      host.read_op(16'h01C2, 3'd0, 32'd0);
      host.read_masked(16'h0005, 3'd0, 32'h00000F00, 32'h003F0F3F);
      host.read_op(16'h0010, 3'd0, host.frames_sent + 1);
      host.read_op(16'h0011, 3'd0, 32'd0);
      host.read_op(16'h0012, 3'd0, 32'd1);
      host.read_op(16'h0013, 3'd0, 32'd0);
      host.read_op(16'h0014, 3'd0, 32'd0);
      host.read_op(16'h0015, 3'd0, 32'd1);
      host.read_op(16'h0016, 3'd0, 32'd0);
      host.read_op(16'h0017, 3'd0, 32'd1);
      host.read_op(16'h0018, 3'd0, host.requests_sent + 1);
      host.read_op(16'h0019, 3'd0, 32'd1);
      host.read_op(16'h001A, 3'd0, 32'd1);
      host.read_op(16'h001B, 3'd0, operation_errors);
      host.read_op(16'h001C, 3'd0, 32'd0);
      host.read_op(16'h001D, 3'd0, host.captured);
      host.transact("rx3 released and port counters", 20);
    end
  endtask

  initial begin
    wait (start === 1'b1);
    if (register_requests) run_requests;
    requests_done = 1'b1;
  end

  // run
  real lock_wait_ns, quiet_ns, max_ns, last_ns;
  integer lock_wait_value, quiet_value, max_value, seed_value, captured;
  integer summary;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("lock_wait_ns=%d", lock_wait_value)) lock_wait_value = 4000;
    if (!$value$plusargs("quiet_ns=%d", quiet_value)) quiet_value = 40000;
    if (!$value$plusargs("max_us=%d", max_value)) max_value = 0;
    lock_wait_ns = lock_wait_value;
    quiet_ns = quiet_value;
    max_ns = max_value * 1000.0;
    read_case;
    if (!input_ok) begin
      $display("FAIL top_tb %s: case files missing or malformed", case_name);
      $finish;
    end else begin
      #1000000;
      rst_n = 1'b1;

      // the links send only sync words until every domain is out of reset
      wait (dut.u_clock_reset.por === 1'b0);
      $display("INFO power-on reset released at %0.3f ns", $realtime / 1000.0);
      #2000000;
      checking_outputs = 1'b1;
      #(lock_wait_ns * 1000.0 - 2000000.0);
      start = 1'b1;
      $display("INFO links start at %0.3f ns", $realtime / 1000.0);

      // unless given, the time limit follows the longest link file, read by now
      #100000;
      if (max_value == 0)
        max_ns = $realtime / 1000.0 + 200000.0 + 22.0 * max_words(sender0.word_count, sender1.word_count,
                                                                  sender2.word_count, sender3.word_count);

      while ((finished | stopped) !== 4'b1111 && $realtime < max_ns * 1000.0) #100000;

      // then until every expected word is in, or the links stay quiet
      last_ns = $realtime / 1000.0;
      captured = -1;
      while ($realtime < max_ns * 1000.0 && $realtime / 1000.0 - last_ns < quiet_ns
             && receiver0.words + receiver1.words < expected_words) begin
        if (receiver0.words + receiver1.words != captured) begin
          captured = receiver0.words + receiver1.words;
          last_ns = $realtime / 1000.0;
        end
        #100000;
      end
      if (receiver0.words + receiver1.words >= expected_words) #2000000;
      traffic_done = 1'b1;
      while (!requests_done && $realtime < max_ns * 1000.0) #100000;
      if ($realtime >= max_ns * 1000.0) report("time-out");

      if (finished !== 4'b1111 && stopped == 4'b0000) report("a sender did not finish");
      if (receiver0.locks == 0 || receiver1.locks == 0) report("an output link never locked");
      if (receiver0.framing_errors + receiver1.framing_errors != 0)
        report("an output link went more than 1,023 words without a sync word");
      if (receiver0.edge_errors + receiver1.edge_errors != 0)
        report("an output word started on a falling edge of the forwarded clock");
      if (receiver0.unknown_words + receiver1.unknown_words != 0)
        report("unknown bits in captured words");
      if (receiver0.words + receiver1.words == 0) report("no words captured");
      if (host.errors != 0) report($sformatf("%0d errors on the control port", host.errors));
      if (host.captured != host.consumed)
        report("a frame on the RGMII transmit pins that no request asked for");

      summary = $fopen("tb_summary.txt", "w");
      $fdisplay(summary, "errors %0d", errors);
      $fdisplay(summary, "expected_words %0d", expected_words);
      $fdisplay(summary, "captured %0d %0d", receiver0.words, receiver1.words);
      $fdisplay(summary, "syncs %0d %0d", receiver0.syncs, receiver1.syncs);
      $fdisplay(summary, "unknown_outputs %0d", unknown_outputs);
      $fdisplay(summary, "control_replies %0d", host.consumed);
      $fclose(summary);

      if (errors == 0)
        $display("PASS top_tb %s: %0d and %0d words captured, %0d expected", case_name,
                 receiver0.words, receiver1.words, expected_words);
      else
        $display("FAIL top_tb %s: %0d errors, %0d and %0d words captured, %0d expected",
                 case_name, errors, receiver0.words, receiver1.words, expected_words);
      $finish;
    end
  end

  // waveforms on request
  initial
    if ($test$plusargs("dump")) begin
      $dumpfile("top_tb.vcd");
      $dumpvars(0, top_tb);
    end

endmodule
