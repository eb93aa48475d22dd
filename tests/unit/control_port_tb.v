// Testbench for control_port: RGMII frames in and out, register protocol, bridges, spies, resets
`timescale 1ns / 1ps

module control_port_tb;

    localparam [47:0] PORT_MAC  = 48'h025343000001;
    localparam [31:0] PORT_IP   = 32'hC0A80A32;
    localparam [15:0] PORT_UDP  = 16'd50100;
    localparam [47:0] HOST_MAC  = 48'h020000000010;
    localparam [31:0] HOST_IP   = 32'hC0A80A01;
    localparam [15:0] HOST_UDP  = 16'd40000;
    localparam        PHY_RESET = 3000;

    integer errors = 0;
    integer checks = 0;

    task fail(input [8*96-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("ERROR at %0t ns: %0s", $time, what);
        end
    endtask

    task check(input condition, input [8*96-1:0] what);
        begin
            checks = checks + 1;
            if (!condition)
                fail(what);
        end
    endtask

    // ------------------------------------------------------------------
    // clocks
    // The PHY clock runs 100 ppm slow against clk_eth, and the receive clocks
    // are a little apart from each other, so no two clocks keep a phase.

    reg       clk_eth   = 1'b0;
    reg       clk_eth90 = 1'b0;
    reg       phy_clock = 1'b0;
    reg       clk_core  = 1'b0;
    reg       clk_out   = 1'b0;
    reg [3:0] clk_rx    = 4'd0;
    reg [3:0] rx_running = 4'hF;

    always #4.0 clk_eth = ~clk_eth;

    initial begin
        #2.0;
        forever #4.0 clk_eth90 = ~clk_eth90;
    end

    // +phy_phase moves the PHY clock against clk_eth
    real phy_phase;

    initial begin
        if (!$value$plusargs("phy_phase=%f", phy_phase))
            phy_phase = 1.3;
        #(phy_phase);
        forever #4.0004 phy_clock = ~phy_clock;
    end

    // the PHY's receive clock delay puts the RXC edges 2 ns after the data edges
    wire eth_rxc;
    assign #2.0 eth_rxc = phy_clock;

    initial begin
        #0.7;
        forever #6.25 clk_core = ~clk_core;
    end

    initial begin
        #2.9;
        forever #5.0 clk_out = ~clk_out;
    end

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : receive_clock
            initial begin
                #(1.1 + 0.9 * link);
                forever begin
                    #(5.0 + 0.0003 * link);
                    if (rx_running[link])
                        clk_rx[link] = ~clk_rx[link];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // resets, made as the clock and reset unit makes them

    reg        por = 1'b1;
    wire [6:0] soft_reset;
    wire       rst_core;
    wire       rst_out;
    wire       rst_eth;

    reset_sync core_reset (.clk(clk_core), .arst(por | soft_reset[4]), .rst(rst_core));
    reset_sync out_reset  (.clk(clk_out),  .arst(por | soft_reset[5]), .rst(rst_out));
    reset_sync eth_reset  (.clk(clk_eth),  .arst(por | soft_reset[6]), .rst(rst_eth));

    initial begin
        #300;
        por = 1'b0;
    end

    // ------------------------------------------------------------------
    // the other units, as far as the control port sees them

    wire [3:0]  rx_reset;
    wire [3:0]  rx_reset_core;
    reg  [3:0]  clock_lost = 4'd0;
    reg  [3:0]  locked     = 4'hF;
    wire [15:0] link_status;
    wire [15:0] link_lock_report;
    wire [3:0]  link_down;

    generate
        for (link = 0; link < 4; link = link + 1) begin : receiver
            reg [1:0] seen;

            reset_sync rx_domain (.clk(clk_rx[link]), .arst(por | soft_reset[link]), .rst(rx_reset[link]));

            always @(posedge clk_core or posedge por) begin
                if (por)
                    seen <= 2'b11;
                else
                    seen <= {seen[0], rx_reset[link]};
            end

            assign rx_reset_core[link]   = seen[1];
            assign link_status[4*link +: 4] = {rx_reset_core[link], clock_lost[link], locked[link], 1'b0};
            assign link_lock_report[4*link +: 4] = {3'd0, locked[link]};
            assign link_down[link]       = rx_reset_core[link] | clock_lost[link] | ~locked[link];
        end
    endgenerate

    reg [31:0]  link_count_pulse    = 32'd0;
    reg [27:0]  decoder_count_pulse = 28'd0;
    reg [45:0]  event_count_pulse   = 46'd0;
    reg [7:0]   output_count_pulse  = 8'd0;

    task pulse_link(input integer index, input integer times);
        integer n;
        begin
            for (n = 0; n < times; n = n + 1) begin
                @(posedge clk_core) #0.1 link_count_pulse[index] = 1'b1;
                @(posedge clk_core) #0.1 link_count_pulse[index] = 1'b0;
            end
        end
    endtask

    task pulse_decoder(input integer index, input integer times);
        integer n;
        begin
            for (n = 0; n < times; n = n + 1) begin
                @(posedge clk_core) #0.1 decoder_count_pulse[index] = 1'b1;
                @(posedge clk_core) #0.1 decoder_count_pulse[index] = 1'b0;
            end
        end
    endtask

    task pulse_event(input integer index, input integer times);
        integer n;
        begin
            for (n = 0; n < times; n = n + 1) begin
                @(posedge clk_core) #0.1 event_count_pulse[index] = 1'b1;
                @(posedge clk_core) #0.1 event_count_pulse[index] = 1'b0;
            end
        end
    endtask

    task pulse_output(input integer index, input integer times);
        integer n;
        begin
            for (n = 0; n < times; n = n + 1) begin
                @(posedge clk_out) #0.1 output_count_pulse[index] = 1'b1;
                @(posedge clk_out) #0.1 output_count_pulse[index] = 1'b0;
            end
        end
    endtask

    // hit words on link 0 and 1, cluster words on the output side
    reg  [3:0]   hit_valid = 4'd0;
    reg  [127:0] hit_data  = 128'd0;
    reg  [30:0]  hit_count [0:1];
    reg          insert_header = 1'b0;
    reg  [31:0]  after_trigger [0:7];
    integer      after_count = -1;

    initial begin
        hit_count[0] = 31'd1;
        hit_count[1] = 31'h100000;
    end

    // link 0 sends a word in three of every four cycles
    reg [1:0] hit_phase = 2'd0;

    always @(posedge clk_rx[0]) begin
        #0.1;
        hit_phase = hit_phase + 2'd1;
        hit_valid[0] = (hit_phase != 2'd0);
        if (hit_valid[0]) begin
            if (insert_header) begin
                hit_data[31:0] = 32'h80000ABC;
                insert_header  = 1'b0;
                after_count    = 0;
            end else begin
                hit_data[31:0] = {1'b0, hit_count[0]};
                hit_count[0]   = hit_count[0] + 31'd1;
                if (after_count >= 0 && after_count < 8) begin
                    after_trigger[after_count] = hit_data[31:0];
                    after_count = after_count + 1;
                end
            end
        end
    end

    always @(posedge clk_rx[1]) begin
        #0.1;
        hit_valid[1] = 1'b1;
        hit_data[63:32] = {1'b0, hit_count[1]};
        hit_count[1] = hit_count[1] + 31'd1;
    end

    reg         cluster_valid = 1'b0;
    reg  [31:0] cluster_data  = 32'd0;
    reg  [27:0] cluster_count = 28'd1;
    reg         insert_trailer = 1'b0;
    reg  [31:0] after_error [0:3];
    integer     after_error_count = -1;

    always @(posedge clk_out) begin
        #0.1;
        cluster_valid = ~cluster_valid;
        if (cluster_valid) begin
            if (insert_trailer) begin
                cluster_data      = 32'hB0100005;
                insert_trailer    = 1'b0;
                after_error_count = 0;
            end else begin
                cluster_data  = {4'b0001, cluster_count};
                cluster_count = cluster_count + 28'd1;
                if (after_error_count >= 0 && after_error_count < 4) begin
                    after_error[after_error_count] = cluster_data;
                    after_error_count = after_error_count + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // device under test

    wire       eth_txc;
    wire       eth_tx_ctl;
    wire [3:0] eth_txd;
    wire       eth_mdc;
    wire       eth_mdio;
    wire       eth_phy_rst_n;
    wire       cluster_spy_link;
    reg        rx_ctl = 1'b0;
    reg  [3:0] rxd    = 4'd0;

    pullup (eth_mdio);

    control_port #(
        .PHY_RESET_CYCLES(PHY_RESET)
    ) dut (
        .por                (por),
        .clk_eth            (clk_eth),
        .clk_eth90          (clk_eth90),
        .rst_eth            (rst_eth),
        .eth_rxc            (eth_rxc),
        .eth_rx_ctl         (rx_ctl),
        .eth_rxd            (rxd),
        .eth_txc            (eth_txc),
        .eth_tx_ctl         (eth_tx_ctl),
        .eth_txd            (eth_txd),
        .eth_mdc            (eth_mdc),
        .eth_mdio           (eth_mdio),
        .eth_phy_rst_n      (eth_phy_rst_n),
        .soft_reset         (soft_reset),
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .link_status        (link_status),
        .link_lock_report   (link_lock_report),
        .link_down          (link_down),
        .link_count_pulse   (link_count_pulse),
        .link_fifo_level    (40'd0),
        .decoder_count_pulse(decoder_count_pulse),
        .event_count_pulse  (event_count_pulse),
        .event_cluster_add  (9'd0),
        .event_link_state   (8'd0),
        .event_last_header  (96'd0),
        .event_open         (8'd0),
        .event_oldest       (25'd0),
        .event_newest       (25'd0),
        .event_free_slots   (6'd48),
        .event_module_done  (1'b0),
        .event_module_cycles(16'd0),
        .core_idle          (24'hFFFFFF),
        .clk_out            (clk_out),
        .rst_out            (rst_out),
        .output_count_pulse (output_count_pulse),
        .output_cut_pulse   (2'd0),
        .output_queue_level (12'd0),
        .cluster_spy_valid  (cluster_valid),
        .cluster_spy_data   (cluster_data),
        .cluster_spy_link   (cluster_spy_link),
        .clk_rx             (clk_rx),
        .hit_spy_valid      (hit_valid),
        .hit_spy_data       (hit_data)
    );

    // ------------------------------------------------------------------
    // CRC and checksums

    function [31:0] crc_step(input [31:0] crc, input [7:0] data);
        integer i;
        begin
            crc_step = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_step = (crc_step[0] ^ data[i]) ? (crc_step >> 1) ^ 32'hEDB88320 : crc_step >> 1;
        end
    endfunction

    reg [7:0] frame [0:2047];
    integer   frame_length;

    function [31:0] frame_crc(input integer length);
        integer i;
        begin
            frame_crc = 32'hFFFFFFFF;
            for (i = 0; i < length; i = i + 1)
                frame_crc = crc_step(frame_crc, frame[i]);
            frame_crc = ~frame_crc;
        end
    endfunction

    function [15:0] ones_sum(input [31:0] sum);
        begin
            sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
            sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
            ones_sum = sum[15:0];
        end
    endfunction

    // ------------------------------------------------------------------
    // frame building

    task put8(input integer at, input [7:0] value);
        frame[at] = value;
    endtask

    task put16(input integer at, input [15:0] value);
        begin
            frame[at]     = value[15:8];
            frame[at + 1] = value[7:0];
        end
    endtask

    task put32(input integer at, input [31:0] value);
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    task put48(input integer at, input [47:0] value);
        begin
            put16(at, value[47:32]);
            put32(at + 2, value[31:0]);
        end
    endtask

    // register operations of the next request and what its reply must hold
    reg          op_write   [0:127];
    reg  [15:0]  op_address [0:127];
    reg  [31:0]  op_data    [0:127];
    reg  [2:0]   op_status  [0:127];
    reg  [31:0]  op_result  [0:127];
    reg          op_care    [0:127];
    integer      op_count;

    task clear_ops;
        op_count = 0;
    endtask

    task add_op(input write, input [15:0] address, input [31:0] data,
                input [2:0] status, input [31:0] result, input care);
        begin
            op_write[op_count]   = write;
            op_address[op_count] = address;
            op_data[op_count]    = data;
            op_status[op_count]  = status;
            op_result[op_count]  = result;
            op_care[op_count]    = care;
            op_count = op_count + 1;
        end
    endtask

    task read_op(input [15:0] address, input [2:0] status, input [31:0] result);
        add_op(1'b0, address, 32'd0, status, result, 1'b1);
    endtask

    task read_any(input [15:0] address, input [2:0] status);
        add_op(1'b0, address, 32'd0, status, 32'd0, 1'b0);
    endtask

    task write_op(input [15:0] address, input [31:0] data, input [2:0] status);
        add_op(1'b1, address, data, status, data, 1'b1);
    endtask

    // IPv4 and UDP around a payload already at byte 42
    task wrap_udp(input [47:0] destination_mac, input [47:0] source_mac,
                  input [31:0] source_ip, input [31:0] destination_ip,
                  input [15:0] source_port, input [15:0] destination_port,
                  input integer payload, input udp_checksum, input [15:0] flags_fragment);
        integer   i;
        reg [31:0] sum;
        begin
            put48(0, destination_mac);
            put48(6, source_mac);
            put16(12, 16'h0800);
            put8(14, 8'h45);
            put8(15, 8'h00);
            put16(16, 16'd28 + payload[15:0]);
            put16(18, 16'h1234);
            put16(20, flags_fragment);
            put8(22, 8'd64);
            put8(23, 8'd17);
            put16(24, 16'h0000);
            put32(26, source_ip);
            put32(30, destination_ip);
            sum = 32'd0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {16'd0, frame[i], frame[i + 1]};
            put16(24, ~ones_sum(sum));
            put16(34, source_port);
            put16(36, destination_port);
            put16(38, 16'd8 + payload[15:0]);
            put16(40, 16'h0000);
            if (udp_checksum) begin
                sum = {16'd0, source_ip[31:16]} + {16'd0, source_ip[15:0]} +
                      {16'd0, destination_ip[31:16]} + {16'd0, destination_ip[15:0]} +
                      32'd17 + 32'd8 + payload;
                for (i = 34; i < 42 + payload; i = i + 2)
                    sum = sum + {16'd0, frame[i], (i + 1 < 42 + payload) ? frame[i + 1] : 8'd0};
                put16(40, ~ones_sum(sum));
            end
            frame_length = 42 + payload;
        end
    endtask

    // a register request from the host
    task build_request(input [15:0] source_port, input [7:0] flags, input [15:0] sequence_number,
                       input udp_checksum);
        integer i;
        begin
            put16(42, 16'h5343);
            put8(44, 8'd1);
            put8(45, flags);
            put16(46, sequence_number);
            put16(48, op_count[15:0]);
            for (i = 0; i < op_count; i = i + 1) begin
                put8(50 + 8 * i, {op_write[i], 7'd0});
                put8(51 + 8 * i, 8'd0);
                put16(52 + 8 * i, op_address[i]);
                put32(54 + 8 * i, op_write[i] ? op_data[i] : 32'd0);
            end
            wrap_udp(PORT_MAC, HOST_MAC, HOST_IP, PORT_IP, source_port, PORT_UDP,
                     8 + 8 * op_count, udp_checksum, 16'h4000);
            pad_frame;
        end
    endtask

    task build_arp_request(input [47:0] destination, input [31:0] target);
        integer i;
        begin
            put48(0, destination);
            put48(6, HOST_MAC);
            put16(12, 16'h0806);
            put16(14, 16'h0001);
            put16(16, 16'h0800);
            put8(18, 8'd6);
            put8(19, 8'd4);
            put16(20, 16'h0001);
            put48(22, HOST_MAC);
            put32(28, HOST_IP);
            put48(32, 48'd0);
            put32(38, target);
            frame_length = 42;
            for (i = 42; i < 60; i = i + 1)
                frame[i] = 8'd0;
            frame_length = 60;
        end
    endtask

    task pad_frame;
        begin
            while (frame_length < 60) begin
                frame[frame_length] = 8'd0;
                frame_length = frame_length + 1;
            end
        end
    endtask

    task add_fcs;
        reg [31:0] fcs;
        begin
            fcs = frame_crc(frame_length);
            put8(frame_length,     fcs[7:0]);
            put8(frame_length + 1, fcs[15:8]);
            put8(frame_length + 2, fcs[23:16]);
            put8(frame_length + 3, fcs[31:24]);
            frame_length = frame_length + 4;
        end
    endtask

    // ------------------------------------------------------------------
    // RGMII receive pins: a queue of {DV, ER, byte}, one entry per PHY clock

    reg [9:0] line [0:65535];
    integer   line_head = 0;
    integer   line_tail = 0;

    task send_frame(input integer error_at);
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1) begin
                line[line_tail % 65536] = {2'b10, 8'h55};
                line_tail = line_tail + 1;
            end
            line[line_tail % 65536] = {2'b10, 8'hD5};
            line_tail = line_tail + 1;
            for (i = 0; i < frame_length; i = i + 1) begin
                line[line_tail % 65536] = {1'b1, i == error_at, frame[i]};
                line_tail = line_tail + 1;
            end
            for (i = 0; i < 12; i = i + 1) begin
                line[line_tail % 65536] = 10'd0;
                line_tail = line_tail + 1;
            end
        end
    endtask

    reg [9:0] line_now = 10'd0;

    always @(posedge phy_clock) begin
        if (line_head < line_tail) begin
            line_now  = line[line_head % 65536];
            line_head = line_head + 1;
        end else begin
            line_now = 10'd0;
        end
        rx_ctl = line_now[9];
        rxd    = line_now[3:0];
    end

    always @(negedge phy_clock) begin
        rx_ctl = line_now[9] ^ line_now[8];
        rxd    = line_now[7:4];
    end

    task wait_line_idle;
        begin
            while (line_head < line_tail)
                @(posedge phy_clock);
        end
    endtask

    // ------------------------------------------------------------------
    // RGMII transmit pins: every frame is taken on both TXC edges

    reg [7:0] capture [0:65535];
    integer   capture_start  [0:255];
    integer   capture_length [0:255];
    integer   captured = 0;
    integer   consumed = 0;
    integer   capture_fill = 0;
    integer   capture_bytes = 0;
    reg       tx_active = 1'b0;
    reg [3:0] low_nibble;
    reg       low_enable;
    time      last_frame_end = 0;

    always @(posedge eth_txc) begin
        low_nibble = eth_txd;
        low_enable = eth_tx_ctl;
    end

    always @(negedge eth_txc) begin
        if (low_enable !== eth_tx_ctl && !por)
            fail("TX_CTL changed between the two halves of a cycle");
        if (low_enable === 1'b1) begin
            if (!tx_active) begin
                tx_active     = 1'b1;
                capture_bytes = 0;
                capture_start[captured % 256] = capture_fill;
            end
            capture[(capture_fill + capture_bytes) % 65536] = {eth_txd, low_nibble};
            capture_bytes = capture_bytes + 1;
        end else if (tx_active) begin
            tx_active = 1'b0;
            capture_length[captured % 256] = capture_bytes;
            capture_fill = capture_fill + capture_bytes;
            captured = captured + 1;
            last_frame_end = $time;
        end
    end

    // expected frame, with a mask of bytes whose value is free
    reg [7:0] expected [0:2047];
    reg       expected_care [0:2047];
    integer   expected_length;
    integer   reply_base;

    task expect_begin;
        integer i;
        begin
            for (i = 0; i < 2048; i = i + 1)
                expected_care[i] = 1'b1;
        end
    endtask

    task build_reply(input [15:0] destination_port, input [7:0] flags, input [15:0] sequence_number,
                     input integer operations);
        integer i;
        integer n;
        begin
            expect_begin;
            n = operations;
            put16(42, 16'h5343);
            put8(44, 8'd1);
            put8(45, flags);
            put16(46, sequence_number);
            put16(48, n[15:0]);
            for (i = 0; i < n; i = i + 1) begin
                put8(50 + 8 * i, {op_write[i], 7'd0});
                put8(51 + 8 * i, {5'd0, op_status[i]});
                put16(52 + 8 * i, op_address[i]);
                put32(54 + 8 * i, op_result[i]);
                if (!op_care[i]) begin
                    expected_care[54 + 8 * i] = 1'b0;
                    expected_care[55 + 8 * i] = 1'b0;
                    expected_care[56 + 8 * i] = 1'b0;
                    expected_care[57 + 8 * i] = 1'b0;
                end
            end
            // the reply has identification 0, don't-fragment and TTL 64
            put48(0, HOST_MAC);
            put48(6, PORT_MAC);
            put16(12, 16'h0800);
            put8(14, 8'h45);
            put8(15, 8'h00);
            put16(16, 16'd36 + 8 * n);
            put16(18, 16'h0000);
            put16(20, 16'h4000);
            put8(22, 8'd64);
            put8(23, 8'd17);
            put16(24, 16'h0000);
            put32(26, PORT_IP);
            put32(30, HOST_IP);
            begin : header_checksum
                reg [31:0] sum;
                sum = 32'd0;
                for (i = 14; i < 34; i = i + 2)
                    sum = sum + {16'd0, frame[i], frame[i + 1]};
                put16(24, ~ones_sum(sum));
            end
            put16(34, PORT_UDP);
            put16(36, destination_port);
            put16(38, 16'd16 + 8 * n);
            put16(40, 16'h0000);
            frame_length = 50 + 8 * n;
            pad_frame;
            for (i = 0; i < frame_length; i = i + 1)
                expected[i] = frame[i];
            expected_length = frame_length;
        end
    endtask

    task build_arp_reply;
        integer i;
        begin
            expect_begin;
            put48(0, HOST_MAC);
            put48(6, PORT_MAC);
            put16(12, 16'h0806);
            put16(14, 16'h0001);
            put16(16, 16'h0800);
            put8(18, 8'd6);
            put8(19, 8'd4);
            put16(20, 16'h0002);
            put48(22, PORT_MAC);
            put32(28, PORT_IP);
            put48(32, HOST_MAC);
            put32(38, HOST_IP);
            for (i = 42; i < 60; i = i + 1)
                frame[i] = 8'd0;
            frame_length = 60;
            for (i = 0; i < frame_length; i = i + 1)
                expected[i] = frame[i];
            expected_length = frame_length;
        end
    endtask

    // wait for the next frame on the pins and compare it byte for byte
    task expect_frame(input [8*48-1:0] name, input integer timeout_us);
        integer    i;
        integer    start;
        integer    length;
        reg [31:0] crc;
        reg        mismatch;
        time       limit;
        begin
            limit = $time + timeout_us * 1000;
            while (captured <= consumed && $time < limit)
                #100;
            checks = checks + 1;
            if (captured <= consumed) begin
                fail({"no reply: ", name});
            end else begin
                start  = capture_start[consumed % 256];
                length = capture_length[consumed % 256];
                reply_base = start + 8;
                consumed = consumed + 1;
                mismatch = 1'b0;
                for (i = 0; i < 7; i = i + 1)
                    if (capture[(start + i) % 65536] !== 8'h55)
                        mismatch = 1'b1;
                if (capture[(start + 7) % 65536] !== 8'hD5)
                    mismatch = 1'b1;
                if (mismatch)
                    fail({"bad preamble: ", name});
                if (length != expected_length + 12) begin
                    $display("  %0s: %0d bytes on the pins, expected %0d", name, length, expected_length + 12);
                    fail({"wrong length: ", name});
                end else begin
                    crc = 32'hFFFFFFFF;
                    for (i = 0; i < expected_length + 4; i = i + 1)
                        crc = crc_step(crc, capture[(start + 8 + i) % 65536]);
                    if (crc !== 32'hDEBB20E3)
                        fail({"bad FCS: ", name});
                    for (i = 0; i < expected_length; i = i + 1)
                        if (expected_care[i] && capture[(start + 8 + i) % 65536] !== expected[i]) begin
                            if (!mismatch)
                                $display("  %0s: byte %0d is %h, expected %h", name, i,
                                         capture[(start + 8 + i) % 65536], expected[i]);
                            mismatch = 1'b1;
                        end
                    if (mismatch)
                        fail({"reply differs: ", name});
                end
            end
        end
    endtask

    // data field of operation i of the last reply taken
    function [31:0] reply_data(input integer i);
        integer at;
        begin
            at = reply_base + 54 + 8 * i;
            reply_data = {capture[at % 65536], capture[(at + 1) % 65536],
                          capture[(at + 2) % 65536], capture[(at + 3) % 65536]};
        end
    endfunction

    task expect_silence(input [8*48-1:0] name, input integer time_us);
        begin
            #(time_us * 1000);
            checks = checks + 1;
            if (captured > consumed) begin
                fail({"unexpected frame: ", name});
                consumed = captured;
            end
        end
    endtask

    // one request and its reply
    reg [15:0] sequence_next = 16'h0100;

    task transact(input [8*48-1:0] name, input [7:0] flags, input udp_checksum, input integer timeout_us);
        begin
            build_request(HOST_UDP, flags, sequence_next, udp_checksum);
            add_fcs;
            send_frame(-1);
            build_reply(HOST_UDP, flags | 8'h01, sequence_next, op_count);
            expect_frame(name, timeout_us);
            sequence_next = sequence_next + 16'd1;
        end
    endtask

    // ------------------------------------------------------------------
    // PHY management model: answers every read with 0x1234 + its register

    reg        mdio_drive = 1'b0;
    reg        mdio_bit   = 1'b1;
    integer    mdio_index = 0;
    time       mdc_last   = 0;
    reg [15:0] mdio_head  = 16'd0;
    reg [15:0] mdio_reply = 16'd0;
    integer    mdio_frames = 0;

    assign eth_mdio = mdio_drive ? mdio_bit : 1'bz;

    always @(posedge eth_mdc) begin
        if ($time - mdc_last > 1000)
            mdio_index = 0;
        mdc_last = $time;
        if (mdio_index >= 32 && mdio_index < 46)
            mdio_head = {mdio_head[14:0], eth_mdio};
        if (mdio_index == 45)
            mdio_reply = 16'h1234 + {11'd0, mdio_head[4:0]};
        mdio_index = mdio_index + 1;
        #10;
        if (mdio_index == 47 && mdio_head[11:10] == 2'b10) begin
            mdio_drive = 1'b1;
            mdio_bit   = 1'b0;
        end else if (mdio_index >= 48 && mdio_index < 64 && mdio_drive) begin
            mdio_bit   = mdio_reply[63 - mdio_index];
        end else if (mdio_index >= 64) begin
            mdio_drive = 1'b0;
            mdio_frames = mdio_frames + 1;
        end
    end

    // ------------------------------------------------------------------
    // outputs never unknown once out of power-on reset

    always @(posedge clk_eth) begin
        if (!por && !rst_eth &&
            ((^{eth_tx_ctl, eth_txd, eth_mdc, eth_phy_rst_n, soft_reset, cluster_spy_link}) === 1'bx))
            fail("unknown control output");
    end

    // ------------------------------------------------------------------
    // counter banks
    // The bench counts the cycles of clk_core and clk_out and notes the cycle
    // in which each bridge takes an access, so a counter read can be checked
    // against the count at the start of its take cycle.

    integer core_cycle = 0;
    integer out_cycle  = 0;

    always @(posedge clk_core) core_cycle = core_cycle + 1;
    always @(posedge clk_out)  out_cycle  = out_cycle + 1;

    // takes per bridge: 0 to 3 the rx blocks, 4 core, 5 out
    integer take_cycle [0:5][0:255];
    integer take_count [0:5];
    reg     note_takes = 1'b0;

    task forget_takes;
        integer n;
        for (n = 0; n < 6; n = n + 1)
            take_count[n] = 0;
    endtask

    task note_take(input integer bridge, input integer cycle);
        begin
            if (take_count[bridge] < 256)
                take_cycle[bridge][take_count[bridge]] = cycle;
            take_count[bridge] = take_count[bridge] + 1;
        end
    endtask

    always @(posedge clk_core) begin
        #0.2;
        if (note_takes) begin
            if (dut.core_take)      note_take(4, core_cycle);
            if (dut.rx[0].take)     note_take(0, core_cycle);
            if (dut.rx[1].take)     note_take(1, core_cycle);
            if (dut.rx[2].take)     note_take(2, core_cycle);
            if (dut.rx[3].take)     note_take(3, core_cycle);
        end
    end

    always @(posedge clk_out) begin
        #0.2;
        if (note_takes && dut.out_take)
            note_take(5, out_cycle);
    end

    // bridge of a register address
    function integer bridge_of(input [15:0] address);
        bridge_of = (address[15:8] == 8'h01) ? address[7:6] : (address[15:8] == 8'h02) ? 4 : 5;
    endfunction

    // Pulse one input bit in exactly the cycle in which the next access of a
    // bridge is taken: 0 a decoder bit, 1 a receiver bit, 2 an output bit.
    reg     watch_core = 1'b0;
    reg     watch_rx   = 1'b0;
    reg     watch_out  = 1'b0;
    integer watch_bit  = 0;

    always @(posedge clk_core) begin
        #0.2;
        if (watch_core && dut.core_take) begin
            watch_core = 1'b0;
            decoder_count_pulse[watch_bit] = 1'b1;
            @(posedge clk_core) #0.1 decoder_count_pulse[watch_bit] = 1'b0;
        end else if (watch_rx && dut.rx[0].take) begin
            watch_rx = 1'b0;
            link_count_pulse[watch_bit] = 1'b1;
            @(posedge clk_core) #0.1 link_count_pulse[watch_bit] = 1'b0;
        end
    end

    always @(posedge clk_out) begin
        #0.2;
        if (watch_out && dut.out_take) begin
            watch_out = 1'b0;
            output_count_pulse[watch_bit] = 1'b1;
            @(posedge clk_out) #0.1 output_count_pulse[watch_bit] = 1'b0;
        end
    end

    // position of an LFSR state, counted from zero as the banks count it
    function integer lfsr_position(input integer bits, input [6:0] state);
        integer    n;
        reg [6:0]  walk;
        reg [6:0]  mask;
        begin
            mask = (7'd1 << bits) - 7'd1;
            walk = 7'd0;
            lfsr_position = -1;
            for (n = 0; n < (1 << bits) - 1; n = n + 1) begin
                if (walk == (state & mask))
                    lfsr_position = n;
                if (bits == 7)
                    walk = {walk[5:0], ~(walk[6] ^ walk[5])};
                else
                    walk = {2'b00, walk[3:0], ~(walk[4] ^ walk[2])} & mask;
            end
        end
    endfunction

    // Load a counter's RAM word behind the bench's back, so that saturation
    // and wrap can be reached. The word is written twice, six cycles apart,
    // so a sample in flight at the first write cannot undo it. The counter
    // must be quiet and swept.
    task load_core_counter(input integer index, input [31:0] value);
        reg [6:0] state;
        integer   round;
        begin
            for (round = 0; round < 2; round = round + 1) begin
                @(posedge clk_core) #0.3;
                case (index)
                    2:       state = dut.core_bank.prescaler[2].lfsr;
                    default: state = dut.core_bank.prescaler[9].lfsr;
                endcase
                dut.core_bank.block_words.words[index] = {1'b0, lfsr_position(7, state), value};
                repeat (5) @(posedge clk_core);
            end
        end
    endtask

    task load_eth_counter(input integer index, input [31:0] value);
        reg [6:0] state;
        integer   round;
        begin
            for (round = 0; round < 2; round = round + 1) begin
                @(posedge clk_eth) #0.3;
                case (index)
                    0:       state = {2'b00, dut.registers.bank.prescaler[0].lfsr};
                    default: state = {2'b00, dut.registers.bank.prescaler[2].lfsr};
                endcase
                dut.registers.bank.logic_words.words[index] = {1'b0, lfsr_position(5, state), value};
                repeat (5) @(posedge clk_eth);
            end
        end
    endtask

    // compare the reads of the last reply with the counts at their takes,
    // for counters that have counted every cycle from core cycle core_start
    // and out cycle out_start up to the given stops; a core-domain pulse is
    // registered on entry, so it counts from the cycle after it arrives
    integer core_start;
    integer core_stop;
    integer out_start;
    integer out_stop;

    task check_counts(input [8*48-1:0] name);
        integer n;
        integer bridge;
        integer seen [0:5];
        integer cycle;
        integer expected;
        begin
            for (n = 0; n < 6; n = n + 1)
                seen[n] = 0;
            for (n = 0; n < op_count; n = n + 1) begin
                bridge = bridge_of(op_address[n]);
                cycle  = take_cycle[bridge][seen[bridge]];
                seen[bridge] = seen[bridge] + 1;
                if (bridge == 5)
                    expected = ((cycle < out_stop) ? cycle : out_stop) - out_start;
                else
                    expected = ((cycle - 1 < core_stop) ? cycle - 1 : core_stop) - core_start;
                checks = checks + 1;
                if (reply_data(n) !== expected) begin
                    $display("  %0s: %h reads %0d, expected %0d", name, op_address[n], reply_data(n), expected);
                    fail({"count at the take: ", name});
                end
            end
            for (n = 0; n < 6; n = n + 1)
                check(seen[n] == take_count[n], "one take per counter read");
        end
    endtask

    // every counter that counts an input pulse, in the core, rx and out blocks
    task add_counted_reads;
        integer link;
        integer offset;
        begin
            clear_ops;
            for (link = 0; link < 4; link = link + 1)
                for (offset = 4; offset <= 20; offset = offset + 1)
                    read_any(16'h0200 + 16'h20 * link + offset, 3'd0);
            read_any(16'h0281, 3'd0);
            read_any(16'h0282, 3'd0);
            read_any(16'h0283, 3'd0);
            read_any(16'h0289, 3'd0);
            read_any(16'h028A, 3'd0);
            read_any(16'h028D, 3'd0);
            for (link = 0; link < 4; link = link + 1)
                for (offset = 2; offset <= 8; offset = offset + 1)
                    read_any(16'h0100 + 16'h40 * link + offset, 3'd0);
            for (link = 0; link < 2; link = link + 1)
                for (offset = 0; offset < 4; offset = offset + 1)
                    read_any(16'h0310 + 16'h8 * link + offset, 3'd0);
        end
    endtask

    // ------------------------------------------------------------------
    // test sequence

    integer    i;
    integer    cut_first;
    integer    cut_last;
    reg [31:0] status_word;
    reg [10:0] frozen_at;
    time       sent_at;

    initial begin
        $timeformat(-9, 1, "", 12);

        // the bench's own CRC against the usual check value
        begin : crc_self_test
            reg [31:0] crc;
            reg [8*9-1:0] text;
            text = "123456789";
            crc = 32'hFFFFFFFF;
            for (i = 8; i >= 0; i = i - 1)
                crc = crc_step(crc, text[8*i +: 8]);
            check(~crc == 32'hCBF43926, "bench CRC check value");
        end

        wait (!por);
        #2000;

        // PHY reset from power-on
        check(eth_phy_rst_n === 1'b0, "PHY reset low after power-on");
        #(PHY_RESET * 8 + 200);
        check(eth_phy_rst_n === 1'b1, "PHY reset released after its time");

        // ARP
        build_arp_request(48'hFFFFFFFFFFFF, PORT_IP);
        add_fcs;
        send_frame(-1);
        build_arp_reply;
        expect_frame("ARP reply", 20);

        // ARP for another address is dropped
        build_arp_request(48'hFFFFFFFFFFFF, PORT_IP + 32'd1);
        add_fcs;
        send_frame(-1);
        expect_silence("ARP for another address", 10);

        // first request after power-on, whatever its number
        clear_ops;
        read_op(16'h0000, 3'd0, 32'h53434C55);
        read_op(16'h0001, 3'd0, 32'h00010818);
        read_op(16'h000A, 3'd0, 32'h43000001);
        read_op(16'h000B, 3'd0, PORT_IP);
        read_op(16'h000C, 3'd0, 32'd50100);
        write_op(16'h0021, 32'h00000ABC, 3'd0);
        read_op(16'h0021, 3'd0, 32'h00000ABC);
        write_op(16'h0000, 32'h00000005, 3'd2);
        read_op(16'h000E, 3'd1, 32'd0);
        read_op(16'h0400, 3'd1, 32'd0);
        read_op(16'h000D, 3'd0, 32'h00010100);
        read_op(16'h0110, 3'd1, 32'd0);
        read_op(16'h0205, 3'd0, 32'd0);
        write_op(16'h0205, 32'd1, 3'd2);
        transact("first request", 8'h00, 1'b0, 50);

        // the same number again gets the stored reply at its own source port
        sequence_next = 16'h0100;
        build_request(16'd40001, 8'h00, 16'h0100, 1'b1);
        add_fcs;
        send_frame(-1);
        build_reply(16'd40001, 8'h01, 16'h0100, op_count);
        expect_frame("duplicate", 50);
        sequence_next = 16'h0101;

        // a bad FCS is dropped
        clear_ops;
        write_op(16'h0021, 32'h00000DEF, 3'd0);
        build_request(HOST_UDP, 8'h00, 16'h0101, 1'b0);
        add_fcs;
        frame[frame_length - 1] = frame[frame_length - 1] ^ 8'h40;
        send_frame(-1);
        expect_silence("bad FCS", 20);

        // out of order
        build_request(HOST_UDP, 8'h00, 16'h0105, 1'b0);
        add_fcs;
        send_frame(-1);
        clear_ops;
        build_reply(HOST_UDP, 8'h05, 16'h0101, 0);
        expect_frame("out of order", 20);

        // bad frames of each other kind
        clear_ops;
        read_op(16'h0000, 3'd0, 32'h53434C55);
        build_request(HOST_UDP, 8'h00, 16'h0101, 1'b0);
        frame[42] = 8'h54;
        add_fcs;
        send_frame(-1);
        build_request(HOST_UDP, 8'h00, 16'h0101, 1'b0);
        frame[33] = 8'h33;
        add_fcs;
        send_frame(-1);
        build_request(HOST_UDP, 8'h00, 16'h0101, 1'b0);
        frame[25] = frame[25] ^ 8'h01;
        add_fcs;
        send_frame(-1);
        build_request(HOST_UDP, 8'h00, 16'h0101, 1'b0);
        add_fcs;
        send_frame(30);
        build_request(HOST_UDP, 8'h00, 16'h0101, 1'b0);
        frame_length = 40;
        add_fcs;
        send_frame(-1);
        build_request(HOST_UDP, 8'h00, 16'h0101, 1'b0);
        frame[51] = 8'h01;
        add_fcs;
        send_frame(-1);
        // longer than 1,518 bytes with its FCS
        build_request(HOST_UDP, 8'h00, 16'h0101, 1'b0);
        while (frame_length < 1530) begin
            frame[frame_length] = 8'd0;
            frame_length = frame_length + 1;
        end
        add_fcs;
        send_frame(-1);
        // one byte too many, with a correct UDP checksum over the odd length
        build_request(HOST_UDP, 8'h00, 16'h0101, 1'b0);
        frame[58] = 8'hA5;
        wrap_udp(PORT_MAC, HOST_MAC, HOST_IP, PORT_IP, HOST_UDP, PORT_UDP, 17, 1'b1, 16'h4000);
        pad_frame;
        add_fcs;
        send_frame(-1);
        expect_silence("bad frames", 20);

        // counters of every domain
        pulse_link(0, 5);
        pulse_link(8 + 0, 4);
        pulse_decoder(0, 3);
        pulse_event(10 + 0, 2);
        pulse_output(0, 7);
        pulse_output(4 + 3, 2);
        clear_ops;
        read_op(16'h0010, 3'd0, 32'd15);
        read_op(16'h0011, 3'd0, 32'd3);
        read_op(16'h0012, 3'd0, 32'd1);
        read_op(16'h0013, 3'd0, 32'd2);
        read_op(16'h0014, 3'd0, 32'd1);
        read_op(16'h0015, 3'd0, 32'd3);
        read_op(16'h0016, 3'd0, 32'd0);
        read_op(16'h0017, 3'd0, 32'd1);
        read_op(16'h0018, 3'd0, 32'd2);
        read_op(16'h0019, 3'd0, 32'd1);
        read_op(16'h001A, 3'd0, 32'd1);
        read_op(16'h001B, 3'd0, 32'd5);
        read_op(16'h001D, 3'd0, 32'd4);
        read_op(16'h0021, 3'd0, 32'h00000ABC);
        read_op(16'h0102, 3'd0, 32'd5);
        read_op(16'h0142, 3'd0, 32'd4);
        read_op(16'h0204, 3'd0, 32'd3);
        read_op(16'h022B, 3'd0, 32'd2);
        read_op(16'h0310, 3'd0, 32'd7);
        read_op(16'h031B, 3'd0, 32'd2);
        write_op(16'h0101, 32'd1, 3'd0);
        read_op(16'h0102, 3'd0, 32'd0);
        read_op(16'h0142, 3'd0, 32'd4);
        write_op(16'h0300, 32'd1, 3'd0);
        read_op(16'h0310, 3'd0, 32'd0);
        read_op(16'h0287, 3'd0, 32'h30301818);
        read_any(16'h0314, 3'd0);
        transact("counters", 8'h00, 1'b1, 50);
        check(reply_data(26) > 32'd0 && reply_data(26) < 32'd1000, "sync words counted since OUT_CLEAR");

        // the largest request, 128 operations, and its 1,078-byte reply
        clear_ops;
        for (i = 0; i < 64; i = i + 1) begin
            write_op(16'h0029, 32'h00A50000 + i, 3'd0);
            read_op(16'h0029, 3'd0, 32'h00A50000 + i);
        end
        transact("128 operations", 8'h00, 1'b1, 80);
        check(capture_length[(consumed - 1) % 256] == 1078 + 8, "128-operation reply of 1,078 bytes");

        // the receive clock rate over one 100 us window
        while ($time < 210000)
            #1000;
        clear_ops;
        read_any(16'h0201, 3'd0);
        read_any(16'h0221, 3'd0);
        transact("clock rate", 8'h00, 1'b0, 50);
        check(reply_data(0) >= 32'd9996 && reply_data(0) <= 32'd10004, "rx0 clock rate near 10,000");
        check(reply_data(1) >= 32'd9996 && reply_data(1) <= 32'd10004, "rx1 clock rate near 10,000");

        // hit spy 0: arm on event 0xABC with four words after it
        clear_ops;
        write_op(16'h0020, 32'h00040011, 3'd0);
        write_op(16'h0024, 32'h00000001, 3'd0);
        read_op(16'h1800, 3'd6, 32'd0);
        transact("arm spies 0 and 1", 8'h00, 1'b0, 50);
        #3000;
        insert_header = 1'b1;
        #2000;
        clear_ops;
        read_any(16'h0022, 3'd0);
        write_op(16'h0024, 32'h00000002, 3'd0);
        transact("spy 0 status", 8'h00, 1'b0, 50);
        status_word = reply_data(0);
        check(status_word[1:0] == 2'd3, "spy 0 frozen after its trigger");
        check(status_word[2] == 1'b0, "spy 0 not wrapped");
        frozen_at = status_word[26:16];
        clear_ops;
        read_op(16'h1000 + frozen_at - 11'd5, 3'd0, 32'h80000ABC);
        for (i = 0; i < 4; i = i + 1)
            read_op(16'h1000 + frozen_at - 11'd4 + i, 3'd0, after_trigger[i]);
        read_any(16'h0026, 3'd0);
        read_any(16'h1800, 3'd0);
        read_any(16'h1801, 3'd0);
        transact("spy 0 window", 8'h00, 1'b0, 50);
        check((reply_data(5) & 32'h3) == 32'h3, "spy 1 frozen by its freeze bit");
        check(reply_data(7) == reply_data(6) + 32'd1, "spy 1 holds consecutive words");

        // cluster spy: output link 1, trigger on an error trailer, two words after
        clear_ops;
        write_op(16'h0030, 32'h00020121, 3'd0);
        transact("arm spy 4", 8'h00, 1'b0, 50);
        #1000;
        check(cluster_spy_link === 1'b1, "cluster spy link select taken at the arm");
        insert_trailer = 1'b1;
        #1000;
        clear_ops;
        read_any(16'h0032, 3'd0);
        transact("spy 4 status", 8'h00, 1'b0, 50);
        status_word = reply_data(0);
        check(status_word[1:0] == 2'd3, "spy 4 frozen after its trigger");
        frozen_at = status_word[26:16];
        clear_ops;
        read_op(16'h3000 + frozen_at - 11'd3, 3'd0, 32'hB0100005);
        read_op(16'h3000 + frozen_at - 11'd2, 3'd0, after_error[0]);
        read_op(16'h3000 + frozen_at - 11'd1, 3'd0, after_error[1]);
        write_op(16'h3000, 32'd0, 3'd2);
        transact("spy 4 window", 8'h00, 1'b0, 50);

        // a receive domain held in reset answers status 3 and loses its counts
        clear_ops;
        write_op(16'h0004, 32'h00000002, 3'd0);
        read_op(16'h0142, 3'd3, 32'd0);
        write_op(16'h0141, 32'd1, 3'd3);
        read_any(16'h0005, 3'd0);
        write_op(16'h0004, 32'h00000000, 3'd0);
        transact("rx1 held in reset", 8'h00, 1'b0, 50);
        status_word = reply_data(3);
        check(status_word[1] == 1'b1, "DOMAIN_STATUS shows rx1 in reset");
        clear_ops;
        read_op(16'h0142, 3'd0, 32'd0);
        read_op(16'h0005, 3'd0, 32'h00000F00);
        transact("rx1 released", 8'h00, 1'b0, 50);

        // the core domain held in reset: its block answers status 3 and its
        // counters clear, while the receive-link counters kept there survive
        pulse_link(0, 3);
        clear_ops;
        write_op(16'h0004, 32'h00000010, 3'd0);
        read_op(16'h0204, 3'd3, 32'd0);
        read_op(16'h0102, 3'd0, 32'd3);
        write_op(16'h0004, 32'h00000000, 3'd0);
        transact("core held in reset", 8'h00, 1'b0, 50);
        clear_ops;
        read_op(16'h0204, 3'd0, 32'd0);
        read_op(16'h0102, 3'd0, 32'd3);
        read_op(16'h0005, 3'd0, 32'h00000F00);
        transact("core released", 8'h00, 1'b0, 50);

        // MDIO read, and a second command while it runs
        clear_ops;
        write_op(16'h0007, 32'h20221000, 3'd0);
        read_op(16'h0008, 3'd0, 32'h80000000);
        write_op(16'h0007, 32'h20221000, 3'd6);
        transact("MDIO read", 8'h00, 1'b0, 50);
        #40000;
        clear_ops;
        read_op(16'h0008, 3'd0, 32'h00001236);
        transact("MDIO result", 8'h00, 1'b0, 50);
        check(mdio_frames == 1, "one management frame on the pins");

        // stopped receive clock: a time-out, then blocked, the rest still works
        pulse_link(16 + 0, 6);
        #200;
        rx_running[2] = 1'b0;
        #400;
        clock_lost[2] = 1'b1;
        #200;
        clear_ops;
        write_op(16'h0181, 32'd1, 3'd4);
        read_op(16'h0182, 3'd5, 32'd0);
        read_op(16'h0142, 3'd0, 32'd0);
        read_op(16'h0005, 3'd0, 32'h00040B00);
        read_op(16'h001C, 3'd0, 32'd1);
        build_request(HOST_UDP, 8'h00, sequence_next, 1'b0);
        add_fcs;
        sent_at = $time;
        send_frame(-1);
        build_reply(HOST_UDP, 8'h01, sequence_next, op_count);
        sequence_next = sequence_next + 16'd1;

        // two more requests behind it: one is held, the third is dropped
        clear_ops;
        read_op(16'h0016, 3'd0, 32'd1);
        build_request(HOST_UDP, 8'h00, sequence_next, 1'b0);
        add_fcs;
        send_frame(-1);
        send_frame(-1);
        expect_frame("time-out", 20);
        check($time - sent_at > 2048 && $time - sent_at < 6000, "time-out after 2.048 us");
        build_reply(HOST_UDP, 8'h01, sequence_next, op_count);
        expect_frame("held request", 20);
        sequence_next = sequence_next + 16'd1;
        expect_silence("third request", 10);

        // eth reset alone, requested while rx2 is blocked; the request in the
        // first cycle after it runs whatever its number
        clear_ops;
        write_op(16'h0004, 32'h00000040, 3'd0);
        read_op(16'h0004, 3'd0, 32'h00000040);
        transact("eth reset", 8'h00, 1'b0, 50);
        wait (rst_eth === 1'b1);
        check($time - last_frame_end < 1000, "eth reset starts after the reply");
        @(negedge rst_eth);
        clear_ops;
        read_op(16'h000D, 3'd0, 32'h00017777);
        read_op(16'h0005, 3'd0, 32'h00040B00);
        read_op(16'h0010, 3'd0, 32'd1);
        read_op(16'h0004, 3'd0, 32'h00000000);
        sequence_next = 16'h7777;
        transact("first request after the eth reset", 8'h00, 1'b0, 50);

        // the clock returns: the timed-out clear is carried out and rx2 is free
        rx_running[2] = 1'b1;
        #400;
        clock_lost[2] = 1'b0;
        #200;
        clear_ops;
        read_op(16'h0005, 3'd0, 32'h00000F00);
        read_op(16'h0182, 3'd0, 32'd0);
        read_op(16'h001C, 3'd0, 32'd0);
        transact("rx2 back", 8'h00, 1'b0, 50);

        // restart flag runs any number
        clear_ops;
        read_op(16'h000D, 3'd0, 32'h00011000);
        sequence_next = 16'h1000;
        transact("restart", 8'h02, 1'b0, 50);

        // PHY reset after the reply
        clear_ops;
        write_op(16'h0006, 32'd1, 3'd0);
        read_op(16'h0006, 3'd0, 32'd1);
        transact("PHY reset", 8'h00, 1'b0, 50);
        #300;
        check(eth_phy_rst_n === 1'b0, "PHY reset low after the reply");
        #(PHY_RESET * 8);
        check(eth_phy_rst_n === 1'b1, "PHY reset released again");

        // ARP while a request waits on a time-out: answered first
        rx_running[3] = 1'b0;
        clock_lost[3] = 1'b1;
        clear_ops;
        read_op(16'h01C2, 3'd4, 32'd0);
        build_request(HOST_UDP, 8'h00, sequence_next, 1'b0);
        add_fcs;
        send_frame(-1);
        build_arp_request(PORT_MAC, PORT_IP);
        add_fcs;
        send_frame(-1);
        build_arp_reply;
        expect_frame("ARP during a request", 20);
        clear_ops;
        read_op(16'h01C2, 3'd4, 32'd0);
        build_reply(HOST_UDP, 8'h01, sequence_next, 1);
        expect_frame("request after the ARP", 20);
        sequence_next = sequence_next + 16'd1;

        // a soft reset of the blocked rx3: blocked wins, the returning clock
        // ends the block, and the late access is refused without effect
        clear_ops;
        write_op(16'h0004, 32'h00000008, 3'd0);
        read_op(16'h01C2, 3'd5, 32'd0);
        read_op(16'h0005, 3'd0, 32'h00080708);
        transact("rx3 blocked and held", 8'h00, 1'b0, 50);
        rx_running[3] = 1'b1;
        #400;
        clock_lost[3] = 1'b0;
        #600;
        clear_ops;
        read_op(16'h0005, 3'd0, 32'h00000F08);
        read_op(16'h01C2, 3'd3, 32'd0);
        write_op(16'h0004, 32'h00000000, 3'd0);
        transact("rx3 unblocked in reset", 8'h00, 1'b0, 50);
        clear_ops;
        read_op(16'h01C2, 3'd0, 32'd0);
        read_op(16'h0005, 3'd0, 32'h00000F00);
        transact("rx3 released", 8'h00, 1'b0, 50);

        // counter banks: a clear and an increment in one cycle
        clear_ops;
        read_op(16'h0205, 3'd0, 32'd0);
        transact("out-of-order count before the clear", 8'h00, 1'b0, 50);
        watch_bit  = 1;
        watch_core = 1'b1;
        clear_ops;
        write_op(16'h0280, 32'd1, 3'd0);
        transact("core clear with an increment", 8'h00, 1'b0, 50);
        check(!watch_core, "core clear taken");
        watch_bit = 1;
        watch_rx  = 1'b1;
        clear_ops;
        write_op(16'h0101, 32'd1, 3'd0);
        transact("rx0 clear with an increment", 8'h00, 1'b0, 50);
        check(!watch_rx, "rx0 clear taken");
        watch_bit = 1;
        watch_out = 1'b1;
        clear_ops;
        write_op(16'h0300, 32'd1, 3'd0);
        transact("out clear with an increment", 8'h00, 1'b0, 50);
        check(!watch_out, "out clear taken");
        clear_ops;
        read_op(16'h0205, 3'd0, 32'd1);
        read_op(16'h0103, 3'd0, 32'd1);
        read_op(16'h0311, 3'd0, 32'd1);
        transact("counters read 1 after clear and increment", 8'h00, 1'b0, 50);

        // a read and an increment in one cycle: the read sees the count before
        watch_bit  = 1;
        watch_core = 1'b1;
        clear_ops;
        read_op(16'h0205, 3'd0, 32'd1);
        transact("read with an increment", 8'h00, 1'b0, 50);
        check(!watch_core, "core read taken");
        watch_bit = 1;
        watch_out = 1'b1;
        clear_ops;
        read_op(16'h0311, 3'd0, 32'd1);
        transact("out read with an increment", 8'h00, 1'b0, 50);
        check(!watch_out, "out read taken");
        clear_ops;
        read_op(16'h0205, 3'd0, 32'd2);
        read_op(16'h0311, 3'd0, 32'd2);
        transact("the increments show in the next read", 8'h00, 1'b0, 50);

        // saturation and wrap, from words loaded near the top
        #3000;
        load_core_counter(2, 32'hFFFFFFFD);
        load_core_counter(9, 32'hFFFFFFFD);
        pulse_decoder(0, 5);
        pulse_event(0, 5);
        clear_ops;
        read_op(16'h0204, 3'd0, 32'hFFFFFFFF);
        read_op(16'h020B, 3'd0, 32'h00000002);
        transact("core sat counter stops, wrap counter wraps", 8'h00, 1'b0, 50);
        pulse_decoder(0, 3);
        clear_ops;
        read_op(16'h0204, 3'd0, 32'hFFFFFFFF);
        transact("saturated counter stays", 8'h00, 1'b0, 50);
        load_eth_counter(0, 32'hFFFFFFFE);
        load_eth_counter(2, 32'hFFFFFFFE);
        clear_ops;
        write_op(16'h0021, 32'h00000DEF, 3'd0);
        for (i = 0; i < 3; i = i + 1) begin
            build_request(HOST_UDP, 8'h00, sequence_next, 1'b0);
            add_fcs;
            frame[frame_length - 1] = frame[frame_length - 1] ^ 8'h40;
            send_frame(-1);
        end
        expect_silence("three bad FCS", 20);
        clear_ops;
        read_op(16'h0012, 3'd0, 32'hFFFFFFFF);
        read_op(16'h0010, 3'd0, 32'h00000002);
        transact("eth sat counter stops, wrap counter wraps", 8'h00, 1'b0, 50);
        clear_ops;
        write_op(16'h0280, 32'd1, 3'd0);
        transact("core clear after saturation", 8'h00, 1'b0, 50);
        clear_ops;
        read_op(16'h0204, 3'd0, 32'd0);
        read_op(16'h020B, 3'd0, 32'd0);
        transact("a clear ends the saturation", 8'h00, 1'b0, 50);

        // every counted input of the core, rx and out blocks at once, for
        // 20,000 core cycles, with reads of all of them while they count
        clear_ops;
        write_op(16'h0280, 32'd1, 3'd0);
        write_op(16'h0101, 32'd1, 3'd0);
        write_op(16'h0141, 32'd1, 3'd0);
        write_op(16'h0181, 32'd1, 3'd0);
        write_op(16'h01C1, 32'd1, 3'd0);
        write_op(16'h0300, 32'd1, 3'd0);
        transact("clear before the full load", 8'h00, 1'b0, 50);
        core_stop = 32'h7FFFFFFF;
        out_stop  = 32'h7FFFFFFF;
        fork
            begin
                @(posedge clk_core) #0.1;
                core_start = core_cycle;
                link_count_pulse    = {32{1'b1}};
                decoder_count_pulse = {28{1'b1}};
                event_count_pulse   = {46{1'b1}};
            end
            begin
                @(posedge clk_out) #0.1;
                out_start = out_cycle;
                output_count_pulse = 8'hFF;
            end
        join
        #20000;
        for (i = 0; i < 2; i = i + 1) begin
            forget_takes;
            note_takes = 1'b1;
            add_counted_reads;
            transact("every counter while all count", 8'h00, 1'b0, 100);
            note_takes = 1'b0;
            check_counts("every counter while all count");
            #50000;
        end
        while (core_cycle < core_start + 20000)
            @(posedge clk_core);
        fork
            begin
                @(posedge clk_core) #0.1;
                core_stop = core_cycle;
                link_count_pulse    = 32'd0;
                decoder_count_pulse = 28'd0;
                event_count_pulse   = 46'd0;
            end
            begin
                @(posedge clk_out) #0.1;
                out_stop = out_cycle;
                output_count_pulse = 8'd0;
            end
        join
        #2000;
        forget_takes;
        note_takes = 1'b1;
        add_counted_reads;
        transact("every counter after the full load", 8'h00, 1'b0, 100);
        note_takes = 1'b0;
        check_counts("every counter after the full load");

        // eth reset with bytes queued in the elastic FIFO: a frame that
        // starts as the reply leaves is cut by the reset, and nothing of it
        // may reach the MAC afterwards
        clear_ops;
        write_op(16'h0004, 32'h00000040, 3'd0);
        build_request(HOST_UDP, 8'h00, sequence_next, 1'b0);
        add_fcs;
        send_frame(-1);
        wait (tx_active === 1'b1);
        clear_ops;
        for (i = 0; i < 16; i = i + 1)
            read_op(16'h0000, 3'd0, 32'h53434C55);
        build_request(HOST_UDP, 8'h00, sequence_next + 16'd1, 1'b0);
        add_fcs;
        cut_first = line_tail;
        send_frame(-1);
        cut_last = line_tail - 12;
        clear_ops;
        write_op(16'h0004, 32'h00000040, 3'd0);
        build_reply(HOST_UDP, 8'h01, sequence_next, op_count);
        expect_frame("eth reset with a frame coming in", 50);
        wait (rst_eth === 1'b1);
        check(line_head > cut_first + 8 && line_head < cut_last, "frame coming in as the eth reset starts");
        // The request waits 1 us, because one sent in the first cycle after
        // a reset that cut a frame is dropped (top case control_eth_reset_cut,
        // a known miss).
        @(negedge rst_eth);
        #1000;
        clear_ops;
        read_op(16'h000D, 3'd0, 32'h00015555);
        read_op(16'h0010, 3'd0, 32'd1);
        for (i = 16'h0011; i <= 16'h0016; i = i + 1)
            read_op(i[15:0], 3'd0, 32'd0);
        read_op(16'h0018, 3'd0, 32'd1);
        sequence_next = 16'h5555;
        transact("request after the reset that cut a frame", 8'h00, 1'b0, 50);

        #5000;
        if (errors == 0 && checks > 40)
            $display("PASS control_port_tb (%0d checks)", checks);
        else
            $display("FAIL control_port_tb: %0d errors in %0d checks", errors, checks);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL control_port_tb: time limit");
        $finish;
    end

endmodule
