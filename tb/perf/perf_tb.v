// Full-rate bench of schedule_clust_top with throughput, latency and fill monitors
`timescale 1ps/1fs

module perf_tb;

  // board reference and reset
  reg ref_clk = 1'b0;
  always #20000 ref_clk = ~ref_clk;
  reg rst_n = 1'b0;

  // control port held idle
  reg eth_rxc = 1'b0;
  always #4000 eth_rxc = ~eth_rxc;
  wire eth_mdio;
  pullup (eth_mdio);
  wire eth_txc, eth_tx_ctl, eth_mdc, eth_phy_rst_n;
  wire [3:0] eth_txd;

  // input links at the offsets of the top-level bench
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
    .eth_rxc(eth_rxc), .eth_rx_ctl(1'b0), .eth_rxd(4'd0),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_phy_rst_n(eth_phy_rst_n));

  integer errors = 0;

  task report(input string text);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime / 1000.0, text);
    end
  endtask

  integer sender_log;
  integer core_log;
  initial begin
    sender_log = $fopen("sender_times.txt", "w");
    core_log = $fopen("cores.txt", "w");
  end

  // last hit of every event as it leaves each sender
  real last_hit_ns [0:3];
  integer hits_sent [0:3];

  task note_sent(input integer link, input [31:0] word);
    real now;
    begin
      now = $realtime / 1000.0;
      if (!word[31]) begin
        last_hit_ns[link] = now;
        hits_sent[link] = hits_sent[link] + 1;
      end else if (word[31:28] == 4'h8) begin
        $fdisplay(sender_log, "header %0d %06x %0.3f", link, word[23:0], now);
      end else if (word[31:28] == 4'hB) begin
        $fdisplay(sender_log, "trailer %0d %06x %0.3f %0.3f %0d", link, word[23:0], now,
                  last_hit_ns[link], hits_sent[link]);
      end
    end
  endtask

  initial
    for (int k = 0; k < 4; k++) begin
      last_hit_ns[k] = 0.0;
      hits_sent[k] = 0;
    end

  always @(sent0) if (sent0 > 0) note_sent(0, sender0.words[sent0 - 1]);
  always @(sent1) if (sent1 > 0) note_sent(1, sender1.words[sent1 - 1]);
  always @(sent2) if (sent2 > 0) note_sent(2, sender2.words[sent2 - 1]);
  always @(sent3) if (sent3 > 0) note_sent(3, sender3.words[sent3 - 1]);

  // module writes and done handshakes of every core
  reg [23:0] second_descriptor = 24'd0;

  always @(posedge dut.clk_core) begin
    if (dut.rst_core !== 1'b0) second_descriptor = 24'd0;
    else for (int c = 0; c < 24; c++) begin
      if (dut.core_in_valid[c] && dut.core_in_desc[c]) begin
        if (!second_descriptor[c])
          $fdisplay(core_log, "in %0d %0.3f %08x", c, $realtime / 1000.0, dut.core_in_data[32*c +: 32]);
        second_descriptor[c] = !second_descriptor[c];
      end
      if (dut.core_done_valid[c] && dut.core_done_ready[c])
        $fdisplay(core_log, "done %0d %0.3f %016x %0d", c, $realtime / 1000.0,
                  dut.core_done_desc[64*c +: 64], dut.core_done_cycles[16*c +: 16]);
    end
  end

  // FIFO fill, write-side level and true level
  integer crossing_peak [0:3];
  integer crossing_true [0:3];
  integer command_peak [0:1];
  integer free_peak [0:1];
  integer phase_peak [0:1];

  initial
    for (int k = 0; k < 4; k++) begin
      crossing_peak[k] = 0;
      crossing_true[k] = 0;
      if (k < 2) begin
        command_peak[k] = 0;
        free_peak[k] = 0;
        phase_peak[k] = 0;
      end
    end

  function integer larger(input integer a, input integer b);
    larger = a > b ? a : b;
  endfunction

  always @(posedge dut.clk_rx0) begin
    crossing_peak[0] = larger(crossing_peak[0], dut.u_link_rx0.crossing.wr_level);
    crossing_true[0] = larger(crossing_true[0], 10'(dut.u_link_rx0.crossing.wr_bin - dut.u_link_rx0.crossing.rd_bin));
  end
  always @(posedge dut.clk_rx1) begin
    crossing_peak[1] = larger(crossing_peak[1], dut.u_link_rx1.crossing.wr_level);
    crossing_true[1] = larger(crossing_true[1], 10'(dut.u_link_rx1.crossing.wr_bin - dut.u_link_rx1.crossing.rd_bin));
  end
  always @(posedge dut.clk_rx2) begin
    crossing_peak[2] = larger(crossing_peak[2], dut.u_link_rx2.crossing.wr_level);
    crossing_true[2] = larger(crossing_true[2], 10'(dut.u_link_rx2.crossing.wr_bin - dut.u_link_rx2.crossing.rd_bin));
  end
  always @(posedge dut.clk_rx3) begin
    crossing_peak[3] = larger(crossing_peak[3], dut.u_link_rx3.crossing.wr_level);
    crossing_true[3] = larger(crossing_true[3], 10'(dut.u_link_rx3.crossing.wr_bin - dut.u_link_rx3.crossing.rd_bin));
  end

  // a command offered while its FIFO is full is not taken
  integer command_refused [0:1];
  initial begin
    command_refused[0] = 0;
    command_refused[1] = 0;
  end

  always @(posedge dut.clk_core) begin
    command_peak[0] = larger(command_peak[0], dut.u_output_path.output_link[0].u_cmd_fifo.wr_level);
    command_peak[1] = larger(command_peak[1], dut.u_output_path.output_link[1].u_cmd_fifo.wr_level);
    for (int j = 0; j < 2; j++)
      if (start && dut.cmd_wr_en[j] === 1'b1 && dut.cmd_wr_full[j] === 1'b1) command_refused[j]++;
  end

  always @(posedge dut.clk_out) begin
    free_peak[0] = larger(free_peak[0], dut.u_output_path.output_link[0].u_free_fifo.wr_level);
    free_peak[1] = larger(free_peak[1], dut.u_output_path.output_link[1].u_free_fifo.wr_level);
    phase_peak[0] = larger(phase_peak[0], dut.u_output_path.output_link[0].u_serializer.u_phase_fifo.wr_used);
    phase_peak[1] = larger(phase_peak[1], dut.u_output_path.output_link[1].u_serializer.u_phase_fifo.wr_used);
  end

  // pulse counters of the links, decoders and event unit, and link-down cycles
  integer link_pulses [0:31];
  integer decoder_pulses [0:27];
  integer event_pulses [0:15];
  integer output_pulses [0:7];
  integer down_cycles [0:3];

  initial begin
    for (int k = 0; k < 32; k++) link_pulses[k] = 0;
    for (int k = 0; k < 28; k++) decoder_pulses[k] = 0;
    for (int k = 0; k < 16; k++) event_pulses[k] = 0;
    for (int k = 0; k < 8; k++) output_pulses[k] = 0;
    for (int k = 0; k < 4; k++) down_cycles[k] = 0;
  end

  real first_drop_ns = 0.0;

  always @(posedge dut.clk_core)
    if (start) begin
      for (int k = 0; k < 4; k++)
        if (dut.link_count_pulse[8*k+6] === 1'b1 && first_drop_ns == 0.0) first_drop_ns = $realtime / 1000.0;
      for (int k = 0; k < 32; k++) if (dut.link_count_pulse[k] === 1'b1) link_pulses[k]++;
      for (int k = 0; k < 28; k++) if (dut.decoder_count_pulse[k] === 1'b1) decoder_pulses[k]++;
      for (int k = 0; k < 16; k++) if (dut.event_count_pulse[k] === 1'b1) event_pulses[k]++;
      for (int k = 0; k < 4; k++) if (dut.link_down[k] !== 1'b0) down_cycles[k]++;
    end

  always @(posedge dut.clk_out)
    if (start)
      for (int k = 0; k < 8; k++) if (dut.output_count_pulse[k] === 1'b1) output_pulses[k]++;

  // dispatch and pool monitor
  // It reads internal names of the dispatch and the decoders, so it is built
  // only with MONITOR=1 (tb/perf/run.sh), and a rename never breaks the run.
`ifdef DISPATCH_MONITOR
  // Every core cycle after the start puts each link into one class below,
  // from what its decoder and dispatch bus did in that cycle. A module header
  // whose request found no core is charged to that cause until it commits, so
  // its retries count as waiting. Nothing here drives the design.
  localparam integer CLASSES = 21;
  localparam integer HIT = 0, DESCRIPTOR = 1, GAP = 2, COMMIT = 3, SETTLE = 4, WISH = 5, PICKED = 6,
                     OTHER_PICKED = 7, PIPELINE = 8, NO_CORE = 9, BLOCKS_SHORT = 10, BUDGET = 11,
                     RESERVE_KEPT = 12, TAKEN_AHEAD = 13, NOT_WANTED = 14, EVENT_ITEM = 15,
                     ENTRY_WAITING = 16, ARRIVING = 17, FIFO_EMPTY = 18, OTHER = 19,
                     NO_RESERVE = 20;
  localparam [4:0] STEP_IDLE = 5'b00001, STEP_HITS = 5'b01000;

  // counts per phase (0 before the first crossing FIFO drop, 1 after)
  integer stall_cycles [0:1][0:3][0:CLASSES-1];
  integer stall_idle   [0:1][0:3][0:CLASSES-1];
  integer stall_any    [0:1][0:3][0:CLASSES-1];
  integer request_fail [0:1][0:3][0:CLASSES-1];
  integer input_valid  [0:1][0:3];
  integer input_buffer [0:1][0:3];
  integer input_queue  [0:1][0:3];
  integer buffers_held [0:1][0:3];
  integer monitor_cycles [0:1];
  integer idle_core_sum [0:1];
  integer waiting_cause [0:3];  // -1 while not waiting
  integer s1_reason = NO_CORE;

  // pool: receiving with nothing else to do, clustering or holding a result,
  // idle reserve core, idle with fewer than 8 free blocks; and cycles with
  // 0, 1, 2 or more idle cores
  integer pool_state [0:1][0:3];
  integer idle_histogram [0:1][0:3];
  reg [23:0] first_transfer = 24'd0;

  initial begin
    for (int p = 0; p < 2; p++) begin
      monitor_cycles[p] = 0;
      idle_core_sum[p] = 0;
      for (int n = 0; n < 4; n++) begin
        pool_state[p][n] = 0;
        idle_histogram[p][n] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        input_valid[p][k] = 0;
        input_buffer[p][k] = 0;
        input_queue[p][k] = 0;
        buffers_held[p][k] = 0;
        for (int n = 0; n < CLASSES; n++) begin
          stall_cycles[p][k][n] = 0;
          stall_idle[p][k][n] = 0;
          stall_any[p][k][n] = 0;
          request_fail[p][k][n] = 0;
        end
      end
    end
    for (int k = 0; k < 4; k++) waiting_cause[k] = -1;
  end

  function integer ones(input [23:0] vector);
    ones = 0;
    for (int b = 0; b < 24; b++) ones = ones + vector[b];
  endfunction

  // decoder state of each link
  reg [3:0] decoder_entry, decoder_word, decoder_held_buffer, decoder_held_queue;
  integer decoder_buffers [0:3];
  generate
    for (genvar k = 0; k < 4; k++) begin : decoder_probe
      always @* begin
        decoder_entry[k] = dut.decoder[k].u_hit_decoder.queue_nonempty;
        decoder_word[k] = dut.decoder[k].u_hit_decoder.word_valid;
        decoder_held_buffer[k] = dut.decoder[k].u_hit_decoder.word_valid
                                 && dut.decoder[k].u_hit_decoder.open_module
                                 && dut.decoder[k].u_hit_decoder.busy[dut.decoder[k].u_hit_decoder.open_target]
                                 && !dut.decoder[k].u_hit_decoder.link_down;
        decoder_held_queue[k] = dut.decoder[k].u_hit_decoder.word_valid
                                && !dut.decoder[k].u_hit_decoder.word_ready && !decoder_held_buffer[k];
        decoder_buffers[k] = ones({20'd0, dut.decoder[k].u_hit_decoder.busy});
      end
    end
  endgenerate

  // why the request in S1 gets no core, or TAKEN_AHEAD if it has candidates
  function integer s1_cause;
    reg [23:0] free_idle, free_queue;
    begin
      free_idle = dut.u_event_unit.u_dispatch.base_idle & ~dut.u_event_unit.u_dispatch.excl;
      free_queue = dut.u_event_unit.u_dispatch.base_queue & ~dut.u_event_unit.u_dispatch.excl;
      if (dut.u_event_unit.u_dispatch.vec != 24'd0)
        s1_cause = TAKEN_AHEAD;
      else if (!dut.u_event_unit.u_dispatch.s1_oldest && dut.u_event_unit.u_dispatch.idle_ok != 24'd0)
        s1_cause = RESERVE_KEPT;
      else if (!dut.u_event_unit.u_dispatch.s1_oldest && !dut.u_event_unit.u_dispatch.res1
               && dut.u_event_unit.u_dispatch.queue_ok != 24'd0)
        s1_cause = NO_RESERVE;
      else if (free_idle != 24'd0)
        s1_cause = BLOCKS_SHORT;
      else if ((free_queue & dut.u_event_unit.u_dispatch.s1_fit) != 24'd0)
        s1_cause = BUDGET;
      else if (free_queue != 24'd0)
        s1_cause = BLOCKS_SHORT;
      else
        s1_cause = NO_CORE;
    end
  endfunction

  function integer link_class(input integer k);
    reg [4:0] step;
    reg [1:0] kind;
    begin
      step = dut.u_event_unit.u_dispatch.xstep[k];
      kind = dut.dec_data[34*k+32 +: 2];
      if (step == STEP_HITS)
        link_class = dut.dec_valid[k] ? HIT : GAP;
      else if (step != STEP_IDLE)
        link_class = DESCRIPTOR;
      else if (!dut.dec_valid[k])
        link_class = decoder_entry[k] ? ENTRY_WAITING : decoder_word[k] ? ARRIVING : FIFO_EMPTY;
      else if (kind == 2'd0 || kind == 2'd3)
        link_class = EVENT_ITEM;
      else if (kind != 2'd1)
        link_class = OTHER;
      else if (dut.u_event_unit.u_dispatch.commit_k[k])
        link_class = COMMIT;
      else if (waiting_cause[k] >= 0)
        link_class = waiting_cause[k];
      else if (dut.u_event_unit.u_dispatch.inpipe[k])
        link_class = PIPELINE;
      else if (!dut.u_event_unit.u_dispatch.settled[k])
        link_class = SETTLE;
      else if (!dut.u_event_unit.u_dispatch.want[k])
        link_class = NOT_WANTED;
      else if (!dut.u_event_unit.u_dispatch.want_r[k])
        link_class = WISH;
      else if (dut.u_event_unit.u_dispatch.pick_valid && dut.u_event_unit.u_dispatch.pick == k[1:0])
        link_class = PICKED;
      else
        link_class = OTHER_PICKED;
    end
  endfunction

  // engine starts, for a pool of 12 cores
  wire [23:0] core_started;
  generate
    for (genvar c = 0; c < 24; c++) begin : start_probe
      if (c < 12) begin : built
        assign core_started[c] = dut.pool[c].u_core_unit.module_start;
      end else begin : absent
        assign core_started[c] = 1'b0;
      end
    end
  endgenerate

  initial
    if (dut.CORES != 12) $fatal(1, "the dispatch monitor expects a pool of 12 cores");

  always @(posedge dut.clk_core)
    if (start && dut.rst_core === 1'b0) begin
      int phase, idle, state;
      phase = first_drop_ns == 0.0 ? 0 : 1;
      idle = ones(dut.core_idle & ~dut.u_event_unit.u_dispatch.busy);
      monitor_cycles[phase]++;
      idle_core_sum[phase] += idle;
      idle_histogram[phase][idle > 3 ? 3 : idle]++;

      // pool, with a transfer into an idle core marked from its commit until
      // the core starts the module or the transfer ends
      for (int c = 0; c < dut.CORES; c++) begin
        if (dut.u_event_unit.u_dispatch.c_valid && dut.u_event_unit.u_dispatch.c_core == c[4:0])
          first_transfer[c] = dut.core_idle[c];
        else if (!dut.u_event_unit.u_dispatch.busy[c] || core_started[c])
          first_transfer[c] = 1'b0;
        if (first_transfer[c])
          pool_state[phase][0]++;
        else if (!dut.core_idle[c] || dut.u_event_unit.u_dispatch.busy[c])
          pool_state[phase][1]++;
        else if (dut.u_event_unit.u_dispatch.pre_spare[c])
          pool_state[phase][2]++;
        else
          pool_state[phase][3]++;
      end

      // S2 sees the request that S1 saw a cycle ago
      if (dut.u_event_unit.u_dispatch.s2_valid && dut.u_event_unit.u_dispatch.left == 24'd0) begin
        waiting_cause[dut.u_event_unit.u_dispatch.s2_link] = s1_reason;
        request_fail[phase][dut.u_event_unit.u_dispatch.s2_link][s1_reason]++;
      end
      if (dut.u_event_unit.u_dispatch.s1_valid) s1_reason = s1_cause();

      // links
      for (int k = 0; k < 4; k++) begin
        state = link_class(k);
        stall_cycles[phase][k][state]++;
        stall_idle[phase][k][state] += idle;
        if (idle > 0) stall_any[phase][k][state]++;
        if (decoder_word[k]) input_valid[phase][k]++;
        if (decoder_held_buffer[k]) input_buffer[phase][k]++;
        if (decoder_held_queue[k]) input_queue[phase][k]++;
        buffers_held[phase][k] += decoder_buffers[k];
        if (dut.u_event_unit.u_dispatch.commit_k[k]) waiting_cause[k] = -1;
      end
    end

  task write_stalls;
    integer fd;
    begin
      fd = $fopen("dispatch_stalls.txt", "w");
      for (int p = 0; p < 2; p++) begin
        $fdisplay(fd, "cycles %0d %0d %0d", p, monitor_cycles[p], idle_core_sum[p]);
        $fdisplay(fd, "pool %0d %0d %0d %0d %0d %0d %0d %0d %0d", p, pool_state[p][0], pool_state[p][1],
                  pool_state[p][2], pool_state[p][3], idle_histogram[p][0], idle_histogram[p][1],
                  idle_histogram[p][2], idle_histogram[p][3]);
        for (int k = 0; k < 4; k++) begin
          $fdisplay(fd, "input %0d %0d %0d %0d %0d %0d", p, k, input_valid[p][k], input_buffer[p][k],
                    input_queue[p][k], buffers_held[p][k]);
          for (int n = 0; n < CLASSES; n++)
            $fdisplay(fd, "class %0d %0d %0d %0d %0d %0d %0d", p, k, n, stall_cycles[p][k][n],
                      stall_idle[p][k][n], stall_any[p][k][n], request_fail[p][k][n]);
        end
      end
      $fclose(fd);
    end
  endtask
`endif

  // words expected on the two links, to end the run early
  integer expected_words = 0;
  reg input_ok = 1'b1;

  task read_case;
    string path, line, token;
    integer fd, status;
    begin
      for (int k = 0; k < 4; k++)
        if (!$value$plusargs($sformatf("link%0d=%%s", k), path)) begin
          $display("ERROR +link%0d= is required", k);
          input_ok = 1'b0;
        end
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
          token = "";
          status = $fgets(line, fd);
          if (status > 0) status = $sscanf(line, "%s", token);
          if (token == "event") expected_words = expected_words + 4;
          else if (token == "module" || token == "cluster") expected_words = expected_words + 1;
        end
        if (fd != 0) $fclose(fd);
      end
      if (expected_words == 0) begin
        $display("ERROR no words expected");
        input_ok = 1'b0;
      end
    end
  endtask

  // run
  real start_ns, quiet_ns, max_ns, last_ns, progress_ns;
  integer captured, summary, quiet_value, max_value;

  initial begin
    if (!$value$plusargs("quiet_ns=%d", quiet_value)) quiet_value = 40000;
    if (!$value$plusargs("max_us=%d", max_value)) max_value = 0;
    quiet_ns = quiet_value;
    read_case;
    if (!input_ok) begin
      $display("FAIL perf_tb: case files missing or malformed");
      $finish;
    end
    #1000000;
    rst_n = 1'b1;
    wait (dut.u_clock_reset.por === 1'b0);
    $display("INFO power-on reset released at %0.3f ns", $realtime / 1000.0);
    #4000000;
    start = 1'b1;
    start_ns = $realtime / 1000.0;
    $display("INFO links start at %0.3f ns", start_ns);

    #100000;
    max_ns = max_value > 0 ? max_value * 1000.0
                           : start_ns + 200000.0 + 22.0 * sender0.word_count;
    progress_ns = 0.0;
    while ((finished | stopped) !== 4'b1111 && $realtime < max_ns * 1000.0) begin
      #100000;
      if ($realtime / 1000.0 - progress_ns >= 250000.0) begin
        progress_ns = $realtime / 1000.0;
        $display("INFO %0.0f us: %0d words sent on link 0, %0d words captured", progress_ns / 1000.0,
                 sent0, receiver0.words + receiver1.words);
      end
    end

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
    if ($realtime >= max_ns * 1000.0) report("time-out");

    if (finished !== 4'b1111) report("a sender did not finish");
    if (receiver0.locks == 0 || receiver1.locks == 0) report("an output link never locked");
    if (receiver0.framing_errors + receiver1.framing_errors != 0)
      report("an output link went more than 1,023 words without a sync word");
    if (receiver0.edge_errors + receiver1.edge_errors != 0)
      report("an output word started on a falling edge of the forwarded clock");
    if (receiver0.unknown_words + receiver1.unknown_words != 0) report("unknown bits in captured words");
    if (receiver0.words + receiver1.words != expected_words)
      report($sformatf("%0d words captured, %0d expected", receiver0.words + receiver1.words,
                       expected_words));

`ifdef DISPATCH_MONITOR
    write_stalls;
`endif
    summary = $fopen("perf_summary.txt", "w");
    $fdisplay(summary, "errors %0d", errors);
    $fdisplay(summary, "cores %0d", dut.CORES);
    $fdisplay(summary, "start_ns %0.3f", start_ns);
    $fdisplay(summary, "end_ns %0.3f", $realtime / 1000.0);
    $fdisplay(summary, "expected_words %0d", expected_words);
    $fdisplay(summary, "captured %0d %0d", receiver0.words, receiver1.words);
    $fdisplay(summary, "syncs %0d %0d", receiver0.syncs, receiver1.syncs);
    $fdisplay(summary, "hits_sent %0d %0d %0d %0d", hits_sent[0], hits_sent[1], hits_sent[2], hits_sent[3]);
    $fdisplay(summary, "crossing_level %0d %0d %0d %0d", crossing_peak[0], crossing_peak[1],
              crossing_peak[2], crossing_peak[3]);
    $fdisplay(summary, "crossing_true %0d %0d %0d %0d", crossing_true[0], crossing_true[1],
              crossing_true[2], crossing_true[3]);
    $fdisplay(summary, "command_level %0d %0d", command_peak[0], command_peak[1]);
    $fdisplay(summary, "command_refused %0d %0d", command_refused[0], command_refused[1]);
    $fdisplay(summary, "free_level %0d %0d", free_peak[0], free_peak[1]);
    $fdisplay(summary, "phase_level %0d %0d", phase_peak[0], phase_peak[1]);
    $fdisplay(summary, "overflow_sticky %0d %0d %0d %0d", dut.link_status[0], dut.link_status[4],
              dut.link_status[8], dut.link_status[12]);
    $fdisplay(summary, "first_drop_ns %0.3f", first_drop_ns);
    $fdisplay(summary, "down_cycles %0d %0d %0d %0d", down_cycles[0], down_cycles[1], down_cycles[2],
              down_cycles[3]);
    for (int k = 0; k < 4; k++)
      $fdisplay(summary, "link_pulses %0d %0d %0d %0d %0d %0d %0d %0d %0d", k, link_pulses[8*k],
                link_pulses[8*k+1], link_pulses[8*k+2], link_pulses[8*k+3], link_pulses[8*k+4],
                link_pulses[8*k+5], link_pulses[8*k+6], link_pulses[8*k+7]);
    for (int k = 0; k < 4; k++)
      $fdisplay(summary, "decoder_pulses %0d %0d %0d %0d %0d %0d %0d %0d", k, decoder_pulses[7*k],
                decoder_pulses[7*k+1], decoder_pulses[7*k+2], decoder_pulses[7*k+3],
                decoder_pulses[7*k+4], decoder_pulses[7*k+5], decoder_pulses[7*k+6]);
    $fwrite(summary, "event_pulses");
    for (int k = 0; k < 16; k++) $fwrite(summary, " %0d", event_pulses[k]);
    $fwrite(summary, "\noutput_pulses");
    for (int k = 0; k < 8; k++) $fwrite(summary, " %0d", output_pulses[k]);
    $fwrite(summary, "\n");
    $fclose(summary);
    $fclose(sender_log);
    $fclose(core_log);

    if (errors == 0)
      $display("PASS perf_tb: %0d and %0d words captured, %0d expected", receiver0.words,
               receiver1.words, expected_words);
    else
      $display("FAIL perf_tb: %0d errors, %0d and %0d words captured, %0d expected", errors,
               receiver0.words, receiver1.words, expected_words);
    $finish;
  end

  initial
    if ($test$plusargs("dump")) begin
      $dumpfile("perf_tb.vcd");
      $dumpvars(0, perf_tb);
    end

endmodule
