// Unknown-level monitor for the top-level testbench, run in Icarus beside top_tb.
// Every domain is watched from SETTLE of its own cycles after its reset is
// released, and again after every later reset. Control pins and the valid,
// ready, full and empty flags of the main handshakes must never read X or Z
// there. The verdict is printed when the run ends.
`timescale 1ps/1fs

module four_state_monitor;

    localparam SETTLE = 16;
    localparam DOMAINS = 8;

    integer errors = 0;
    integer samples [0:DOMAINS-1];
    integer since [0:DOMAINS-1];
    reg     [DOMAINS-1:0] armed = {DOMAINS{1'b0}};
    reg     [DOMAINS-1:0] ever_armed = {DOMAINS{1'b0}};
    string  domain_name [0:DOMAINS-1];

    // activity seen while armed, so a stalled run cannot pass
    reg rx_written = 1'b0;
    reg dispatched = 1'b0;
    reg completed = 1'b0;
    reg commanded = 1'b0;
    reg sent = 1'b0;

    integer index;

    initial begin
        domain_name[0] = "rx0";
        domain_name[1] = "rx1";
        domain_name[2] = "rx2";
        domain_name[3] = "rx3";
        domain_name[4] = "core";
        domain_name[5] = "out";
        domain_name[6] = "ser";
        domain_name[7] = "eth";
        for (index = 0; index < DOMAINS; index = index + 1) begin
            samples[index] = 0;
            since[index] = 0;
        end
    end

    task automatic look(input integer domain, input string name, input [127:0] value);
        begin
            samples[domain] = samples[domain] + 1;
            if ((^value) === 1'bx) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("ERROR %0.3f ns: %s is unknown (%h), %0d or more %s cycles after its reset",
                             $realtime / 1000.0, name, value, since[domain], domain_name[domain]);
            end
        end
    endtask

    // Count cycles since each reset was released. A reset at X counts as
    // asserted, so a domain whose reset never resolves is never armed.
    task automatic settle(input integer domain, input reset);
        begin
            if (reset !== 1'b0) begin
                since[domain] = 0;
                armed[domain] = 1'b0;
            end else if (since[domain] < SETTLE) begin
                since[domain] = since[domain] + 1;
                if (since[domain] == SETTLE) begin
                    armed[domain] = 1'b1;
                    if (!ever_armed[domain])
                        $display("INFO four_state: %s checked from %0.3f ns",
                                 domain_name[domain], $realtime / 1000.0);
                    ever_armed[domain] = 1'b1;
                end
            end
        end
    endtask

    // receive domains
    always @(posedge top_tb.dut.u_link_rx0.clk_rx) settle(0, top_tb.dut.u_link_rx0.rst_rx);
    always @(posedge top_tb.dut.u_link_rx1.clk_rx) settle(1, top_tb.dut.u_link_rx1.rst_rx);
    always @(posedge top_tb.dut.u_link_rx2.clk_rx) settle(2, top_tb.dut.u_link_rx2.rst_rx);
    always @(posedge top_tb.dut.u_link_rx3.clk_rx) settle(3, top_tb.dut.u_link_rx3.rst_rx);

    always @(negedge top_tb.dut.u_link_rx0.clk_rx)
        if (armed[0]) begin
            look(0, "rx0 write_valid", top_tb.dut.u_link_rx0.write_valid);
            look(0, "rx0 wr_full", top_tb.dut.u_link_rx0.wr_full);
            if (top_tb.dut.u_link_rx0.write_valid === 1'b1) rx_written = 1'b1;
        end
    always @(negedge top_tb.dut.u_link_rx1.clk_rx)
        if (armed[1]) begin
            look(1, "rx1 write_valid", top_tb.dut.u_link_rx1.write_valid);
            look(1, "rx1 wr_full", top_tb.dut.u_link_rx1.wr_full);
        end
    always @(negedge top_tb.dut.u_link_rx2.clk_rx)
        if (armed[2]) begin
            look(2, "rx2 write_valid", top_tb.dut.u_link_rx2.write_valid);
            look(2, "rx2 wr_full", top_tb.dut.u_link_rx2.wr_full);
        end
    always @(negedge top_tb.dut.u_link_rx3.clk_rx)
        if (armed[3]) begin
            look(3, "rx3 write_valid", top_tb.dut.u_link_rx3.write_valid);
            look(3, "rx3 wr_full", top_tb.dut.u_link_rx3.wr_full);
        end

    // core domain
    always @(posedge top_tb.dut.clk_core) settle(4, top_tb.dut.rst_core);

    always @(negedge top_tb.dut.clk_core)
        if (armed[4]) begin
            look(4, "word_valid", top_tb.dut.word_valid);
            look(4, "word_ready", top_tb.dut.word_ready);
            look(4, "link_down", top_tb.dut.link_down);
            look(4, "dec_valid", top_tb.dut.dec_valid);
            look(4, "dec_ready", top_tb.dut.dec_ready);
            look(4, "core_in_valid", top_tb.dut.core_in_valid);
            look(4, "core_in_desc", top_tb.dut.core_in_desc);
            look(4, "core_slot_free", top_tb.dut.core_slot_free);
            look(4, "core_idle", top_tb.dut.core_idle);
            look(4, "core_done_valid", top_tb.dut.core_done_valid);
            look(4, "core_done_ready", top_tb.dut.core_done_ready);
            look(4, "cmd_wr_en", top_tb.dut.cmd_wr_en);
            look(4, "cmd_wr_full", top_tb.dut.cmd_wr_full);
            look(4, "free_rd_en", top_tb.dut.free_rd_en);
            look(4, "free_rd_empty", top_tb.dut.free_rd_empty);
            look(4, "out_in_reset", top_tb.dut.out_in_reset);
            look(4, "module_done", top_tb.dut.module_done);
            if (|top_tb.dut.core_in_valid === 1'b1) dispatched = 1'b1;
            if (|(top_tb.dut.core_done_valid & top_tb.dut.core_done_ready) === 1'b1) completed = 1'b1;
            if (|top_tb.dut.cmd_wr_en === 1'b1) commanded = 1'b1;
        end

    // out domain
    always @(posedge top_tb.dut.clk_out) settle(5, top_tb.dut.rst_out);

    always @(negedge top_tb.dut.clk_out)
        if (armed[5]) begin
            look(5, "out cmd_rd_en", top_tb.dut.u_output_path.cmd_rd_en);
            look(5, "out cmd_rd_empty", top_tb.dut.u_output_path.cmd_rd_empty);
            look(5, "out free_push", top_tb.dut.u_output_path.free_push);
            look(5, "out free_room", top_tb.dut.u_output_path.free_room);
            look(5, "out read_request", top_tb.dut.u_output_path.read_request);
            look(5, "out read_grant", top_tb.dut.u_output_path.read_grant);
            look(5, "out word_valid", top_tb.dut.u_output_path.word_valid);
            look(5, "out link_full", top_tb.dut.u_output_path.link_full);
            look(5, "cluster spy_valid", top_tb.dut.cluster_spy_valid);
            if (|top_tb.dut.u_output_path.word_valid === 1'b1) sent = 1'b1;
        end

    // Output pins change on both edges of the serializer clocks, so they are
    // sampled 0.6 ns after each clk_ser edge, clear of the 1.25 ns clk_ser90 edges.
    always @(posedge top_tb.dut.clk_ser) settle(6, top_tb.dut.rst_ser);

    always @(top_tb.dut.clk_ser)
        if (armed[6]) begin
            #600;
            look(6, "tx0_clk_p", top_tb.tx0_clk);
            look(6, "tx0_data_p", top_tb.tx0_data);
            look(6, "tx1_clk_p", top_tb.tx1_clk);
            look(6, "tx1_data_p", top_tb.tx1_data);
        end

    // Ethernet domain and its pins, sampled 1 ns after each clk_eth edge
    always @(posedge top_tb.dut.clk_eth) settle(7, top_tb.dut.rst_eth);

    always @(top_tb.dut.clk_eth)
        if (armed[7]) begin
            #1000;
            look(7, "eth_txc", top_tb.eth_txc);
            look(7, "eth_tx_ctl", top_tb.eth_tx_ctl);
            look(7, "eth_txd", top_tb.eth_txd);
            look(7, "eth_mdc", top_tb.eth_mdc);
            look(7, "eth_mdio", top_tb.eth_mdio);
            look(7, "eth_phy_rst_n", top_tb.eth_phy_rst_n);
            look(7, "mdio_enable", top_tb.dut.u_control_port.mdio_enable);
            look(7, "tx_enable", top_tb.dut.u_control_port.tx_enable);
            look(7, "rx_valid", top_tb.dut.u_control_port.rx_valid);
            look(7, "request_valid", top_tb.dut.u_control_port.request_valid);
            look(7, "reply_valid", top_tb.dut.u_control_port.reply_valid);
            look(7, "arp_valid", top_tb.dut.u_control_port.arp_valid);
            look(7, "soft_reset", top_tb.dut.soft_reset);
        end

    // verdict
    final begin
        for (index = 0; index < DOMAINS; index = index + 1)
            if (!ever_armed[index] || samples[index] == 0) begin
                errors = errors + 1;
                $display("ERROR %s was never checked, its reset did not settle to 0", domain_name[index]);
            end
        if (!(rx_written && dispatched && completed && commanded && sent)) begin
            errors = errors + 1;
            $display("ERROR no traffic while checked: rx %0d, dispatch %0d, done %0d, command %0d, out %0d",
                     rx_written, dispatched, completed, commanded, sent);
        end
        if (errors == 0)
            $display("PASS four_state: %0d core, %0d out, %0d ser and %0d eth samples, no unknown control level",
                     samples[4], samples[5], samples[6], samples[7]);
        else
            $display("FAIL four_state: %0d errors", errors);
    end

endmodule
