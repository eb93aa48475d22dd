// Output latency probe for the top-level testbench, bound into top_tb
`timescale 1ps/1fs

module output_latency_probe;

  integer log_file = 0;
  initial begin
    log_file = $fopen("output_latency.txt", "w");
    if (log_file == 0) $display("ERROR probe: cannot write output_latency.txt");
  end

  // command FIFO writes, at the core edge that writes them
  always @(posedge top_tb.dut.u_output_path.clk_core) begin
    if (top_tb.dut.u_output_path.output_link[0].u_cmd_fifo.write)
      $fdisplay(log_file, "command 0 %09x %0.3f",
                top_tb.dut.u_output_path.output_link[0].u_cmd_fifo.wr_data, $realtime / 1000.0);
    if (top_tb.dut.u_output_path.output_link[1].u_cmd_fifo.write)
      $fdisplay(log_file, "command 1 %09x %0.3f",
                top_tb.dut.u_output_path.output_link[1].u_cmd_fifo.wr_data, $realtime / 1000.0);
  end

  // sequencer steps, at the out edge that ends the cycle
  always @(posedge top_tb.dut.u_output_path.clk_out) begin
    if (top_tb.dut.u_output_path.output_link[0].u_sequencer.pop
        && top_tb.dut.u_output_path.output_link[0].u_sequencer.is_blocks)
      $fdisplay(log_file, "blocks 0 %0.3f", $realtime / 1000.0);
    if (top_tb.dut.u_output_path.output_link[1].u_sequencer.pop
        && top_tb.dut.u_output_path.output_link[1].u_sequencer.is_blocks)
      $fdisplay(log_file, "blocks 1 %0.3f", $realtime / 1000.0);
    if (top_tb.dut.u_output_path.output_link[0].u_sequencer.read_go
        && top_tb.dut.u_output_path.output_link[0].u_sequencer.index == 8'd0)
      $fdisplay(log_file, "issue 0 %0.3f", $realtime / 1000.0);
    if (top_tb.dut.u_output_path.output_link[1].u_sequencer.read_go
        && top_tb.dut.u_output_path.output_link[1].u_sequencer.index == 8'd0)
      $fdisplay(log_file, "issue 1 %0.3f", $realtime / 1000.0);
    if (top_tb.dut.u_output_path.read_lost[0])
      $fdisplay(log_file, "lost 0 %0.3f", $realtime / 1000.0);
    if (top_tb.dut.u_output_path.read_lost[1])
      $fdisplay(log_file, "lost 1 %0.3f", $realtime / 1000.0);
  end

  // phase FIFO, from the write edge to the edge that loads the word register
  real write_time0 [0:7];
  real write_time1 [0:7];
  real phase_min [0:1];
  real phase_max [0:1];
  initial begin
    phase_min[0] = 1.0e9;
    phase_min[1] = 1.0e9;
    phase_max[0] = 0.0;
    phase_max[1] = 0.0;
  end

  always @(posedge top_tb.dut.u_output_path.clk_out) begin
    if (top_tb.dut.u_output_path.output_link[0].u_serializer.u_phase_fifo.write)
      write_time0[top_tb.dut.u_output_path.output_link[0].u_serializer.u_phase_fifo.wr_bin[2:0]] = $realtime;
    if (top_tb.dut.u_output_path.output_link[1].u_serializer.u_phase_fifo.write)
      write_time1[top_tb.dut.u_output_path.output_link[1].u_serializer.u_phase_fifo.wr_bin[2:0]] = $realtime;
  end

  always @(posedge top_tb.dut.u_output_path.clk_ser) begin : phase_read
    real wait_ns;
    if (top_tb.dut.u_output_path.output_link[0].u_serializer.u_phase_fifo.read
        && !top_tb.dut.u_output_path.output_link[0].u_serializer.link_reset) begin
      wait_ns = ($realtime - write_time0[top_tb.dut.u_output_path.output_link[0].u_serializer.u_phase_fifo.rd_bin[2:0]]) / 1000.0;
      if (wait_ns < phase_min[0]) phase_min[0] = wait_ns;
      if (wait_ns > phase_max[0]) phase_max[0] = wait_ns;
    end
    if (top_tb.dut.u_output_path.output_link[1].u_serializer.u_phase_fifo.read
        && !top_tb.dut.u_output_path.output_link[1].u_serializer.link_reset) begin
      wait_ns = ($realtime - write_time1[top_tb.dut.u_output_path.output_link[1].u_serializer.u_phase_fifo.rd_bin[2:0]]) / 1000.0;
      if (wait_ns < phase_min[1]) phase_min[1] = wait_ns;
      if (wait_ns > phase_max[1]) phase_max[1] = wait_ns;
    end
  end

  final begin
    if (log_file != 0) begin
      $fdisplay(log_file, "phase 0 %0.3f %0.3f", phase_min[0], phase_max[0]);
      $fdisplay(log_file, "phase 1 %0.3f %0.3f", phase_min[1], phase_max[1]);
      $fclose(log_file);
    end
  end

endmodule

// Icarus has no bind, so the probe is Verilator only. Under Icarus no log is
// written and tb/probe/output_latency.py fails on the missing file.
`ifdef VERILATOR
bind top_tb output_latency_probe output_latency_probe ();
`endif
