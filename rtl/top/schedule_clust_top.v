// schedule-clust top level
module schedule_clust_top #(
    parameter CORES = 12
) (
    input  wire       ref_clk,
    input  wire       rst_n,

    input  wire       rx0_clk_p,
    input  wire [3:0] rx0_data_p,
    input  wire       rx1_clk_p,
    input  wire [3:0] rx1_data_p,
    input  wire       rx2_clk_p,
    input  wire [3:0] rx2_data_p,
    input  wire       rx3_clk_p,
    input  wire [3:0] rx3_data_p,

    output wire       tx0_clk_p,
    output wire [7:0] tx0_data_p,
    output wire       tx1_clk_p,
    output wire [7:0] tx1_data_p,

    input  wire       eth_rxc,
    input  wire       eth_rx_ctl,
    input  wire [3:0] eth_rxd,
    output wire       eth_txc,
    output wire       eth_tx_ctl,
    output wire [3:0] eth_txd,
    output wire       eth_mdc,
    inout  wire       eth_mdio,
    output wire       eth_phy_rst_n
);

    // The distributor always has 24 core ports. Ports of cores that are not
    // built read as busy, so nothing is ever given to them.
    localparam PORTS = 24;

    // clocks and resets
    wire clk_core;
    wire clk_out;
    wire clk_ser;
    wire clk_ser90;
    wire clk_eth;
    wire clk_eth90;
    wire por;
    wire rst_core;
    wire rst_core_root;
    wire rst_out;
    wire rst_ser;
    wire ser_request;
    wire rst_eth;
    wire [3:0] rst_rx_req;
    wire [6:0] soft_reset;

    // Core reset tree. The core reset reaches about 14,000 flip-flops, and as
    // one net the router has to take it through the whole die again every
    // time it rips it up. Each core and decoder and the event unit take a copy
    // of their own, and rst_core serves the small users. Every copy is set at
    // once with the root and released one cycle after it, so the domain still
    // leaves reset in a single cycle. The keep stops yosys merging the copies.
    reg [CORES-1:0] rst_pool;
    reg [3:0]       rst_decoder;
    reg             rst_event;
    reg             rst_rest;
    assign rst_core = rst_rest;

    genvar copy;
    generate
        for (copy = 0; copy < CORES; copy = copy + 1) begin : pool_reset
            (* keep *) always @(posedge clk_core or posedge rst_core_root)
                if (rst_core_root)
                    rst_pool[copy] <= 1'b1;
                else
                    rst_pool[copy] <= 1'b0;
        end

        for (copy = 0; copy < 4; copy = copy + 1) begin : decoder_reset
            (* keep *) always @(posedge clk_core or posedge rst_core_root)
                if (rst_core_root)
                    rst_decoder[copy] <= 1'b1;
                else
                    rst_decoder[copy] <= 1'b0;
        end
    endgenerate

    (* keep *) always @(posedge clk_core or posedge rst_core_root)
        if (rst_core_root)
            rst_event <= 1'b1;
        else
            rst_event <= 1'b0;

    (* keep *) always @(posedge clk_core or posedge rst_core_root)
        if (rst_core_root)
            rst_rest <= 1'b1;
        else
            rst_rest <= 1'b0;

    // receive clock of the PHY on its own global buffer (see clock_reset)
    wire eth_rx_clock;
    DCCA eth_rx_global (.CLKI(eth_rxc), .CE(1'b1), .CLKO(eth_rx_clock));

    clock_reset u_clock_reset (
        .ref_clk    (ref_clk),
        .rst_n_pin  (rst_n),
        .soft_reset (soft_reset),
        .clk_core   (clk_core),
        .clk_out    (clk_out),
        .clk_ser    (clk_ser),
        .clk_ser90  (clk_ser90),
        .clk_eth    (clk_eth),
        .clk_eth90  (clk_eth90),
        .por        (por),
        .rst_core   (rst_core_root),
        .rst_out    (rst_out),
        .rst_ser    (rst_ser),
        .ser_request(ser_request),
        .rst_eth    (rst_eth),
        .rst_rx_req (rst_rx_req)
    );

    // input links
    wire        clk_rx0;
    wire        clk_rx1;
    wire        clk_rx2;
    wire        clk_rx3;
    wire [3:0]  word_valid;
    wire [127:0] word_data;
    wire [3:0]  word_ready;
    wire [3:0]  link_down;
    wire [15:0] link_status;
    wire [15:0] link_lock_report;
    wire [31:0] link_count_pulse;
    wire [39:0] link_fifo_level;
    wire [3:0]  hit_spy_valid;
    wire [127:0] hit_spy_data;

    link_rx #(.LINK(0)) u_link_rx0 (
        .rx_clk_pin (rx0_clk_p),
        .rx_data_pin(rx0_data_p),
        .por        (por),
        .rst_rx_req (rst_rx_req[0]),
        .clk_rx     (clk_rx0),
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .word_valid (word_valid[0]),
        .word_data  (word_data[31:0]),
        .word_ready (word_ready[0]),
        .link_down  (link_down[0]),
        .status     (link_status[3:0]),
        .lock_report(link_lock_report[3:0]),
        .count_pulse(link_count_pulse[7:0]),
        .fifo_level (link_fifo_level[9:0]),
        .spy_valid  (hit_spy_valid[0]),
        .spy_data   (hit_spy_data[31:0])
    );

    link_rx #(.LINK(1)) u_link_rx1 (
        .rx_clk_pin (rx1_clk_p),
        .rx_data_pin(rx1_data_p),
        .por        (por),
        .rst_rx_req (rst_rx_req[1]),
        .clk_rx     (clk_rx1),
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .word_valid (word_valid[1]),
        .word_data  (word_data[63:32]),
        .word_ready (word_ready[1]),
        .link_down  (link_down[1]),
        .status     (link_status[7:4]),
        .lock_report(link_lock_report[7:4]),
        .count_pulse(link_count_pulse[15:8]),
        .fifo_level (link_fifo_level[19:10]),
        .spy_valid  (hit_spy_valid[1]),
        .spy_data   (hit_spy_data[63:32])
    );

    link_rx #(.LINK(2)) u_link_rx2 (
        .rx_clk_pin (rx2_clk_p),
        .rx_data_pin(rx2_data_p),
        .por        (por),
        .rst_rx_req (rst_rx_req[2]),
        .clk_rx     (clk_rx2),
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .word_valid (word_valid[2]),
        .word_data  (word_data[95:64]),
        .word_ready (word_ready[2]),
        .link_down  (link_down[2]),
        .status     (link_status[11:8]),
        .lock_report(link_lock_report[11:8]),
        .count_pulse(link_count_pulse[23:16]),
        .fifo_level (link_fifo_level[29:20]),
        .spy_valid  (hit_spy_valid[2]),
        .spy_data   (hit_spy_data[95:64])
    );

    link_rx #(.LINK(3)) u_link_rx3 (
        .rx_clk_pin (rx3_clk_p),
        .rx_data_pin(rx3_data_p),
        .por        (por),
        .rst_rx_req (rst_rx_req[3]),
        .clk_rx     (clk_rx3),
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .word_valid (word_valid[3]),
        .word_data  (word_data[127:96]),
        .word_ready (word_ready[3]),
        .link_down  (link_down[3]),
        .status     (link_status[15:12]),
        .lock_report(link_lock_report[15:12]),
        .count_pulse(link_count_pulse[31:24]),
        .fifo_level (link_fifo_level[39:30]),
        .spy_valid  (hit_spy_valid[3]),
        .spy_data   (hit_spy_data[127:96])
    );

    // hit decoders
    wire [3:0]   dec_valid;
    wire [135:0] dec_data;
    wire [3:0]   dec_ready;
    wire [3:0]   dec_commit;
    wire [27:0]  decoder_count_pulse;

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : decoder
            hit_decoder #(.LINK(link)) u_hit_decoder (
                .clk         (clk_core),
                .rst         (rst_decoder[link]),
                .word_valid  (word_valid[link]),
                .word_data   (word_data[32*link +: 32]),
                .word_ready  (word_ready[link]),
                .link_down   (link_down[link]),
                .out_valid   (dec_valid[link]),
                .out_data    (dec_data[34*link +: 34]),
                .out_ready   (dec_ready[link]),
                .out_commit  (dec_commit[link]),
                .count_pulse (decoder_count_pulse[7*link +: 7])
            );
        end
    endgenerate

    // distributor, event table and merger
    // Ports of absent cores are driven by the distributor but read by no one.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PORTS-1:0]    core_in_valid;
    wire [PORTS-1:0]    core_in_desc;
    wire [PORTS*32-1:0] core_in_data;
    wire [PORTS-1:0]    core_slot_free;
    wire [PORTS-1:0]    core_idle;
    wire [PORTS-1:0]    core_done_valid;
    wire [PORTS*64-1:0] core_done_desc;
    wire [PORTS-1:0]    core_done_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]          cmd_wr_en;
    wire [71:0]         cmd_wr_data;
    wire [1:0]          cmd_wr_full;
    wire [1:0]          free_rd_en;
    wire [41:0]         free_rd_data;
    wire [1:0]          free_rd_empty;
    wire                out_in_reset;
    // the unit's own pulses are for the unit bench; the registers take the
    // status outputs
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]         event_count_pulse;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [45:0]         event_status_pulse;
    wire [8:0]          event_cluster_add;
    wire [7:0]          event_link_state;
    wire [95:0]         event_last_header;
    wire [7:0]          event_open;
    wire [24:0]         event_oldest;
    wire [24:0]         event_newest;

    event_unit u_event_unit (
        .clk_core        (clk_core),
        .rst_core        (rst_event),
        .dec_valid       (dec_valid),
        .dec_data        (dec_data),
        .dec_ready       (dec_ready),
        .dec_commit      (dec_commit),
        .link_down       (link_down),
        .core_in_valid   (core_in_valid),
        .core_in_desc    (core_in_desc),
        .core_in_data    (core_in_data),
        .core_slot_free  (core_slot_free),
        .core_idle       (core_idle),
        .core_done_valid (core_done_valid),
        .core_done_desc  (core_done_desc),
        .core_done_ready (core_done_ready),
        .cmd_wr_en       (cmd_wr_en),
        .cmd_wr_data     (cmd_wr_data),
        .cmd_wr_full     (cmd_wr_full),
        .free_rd_en      (free_rd_en),
        .free_rd_data    (free_rd_data),
        .free_rd_empty   (free_rd_empty),
        .out_in_reset    (out_in_reset),
        .count_pulse     (event_count_pulse),
        .status_pulse    (event_status_pulse),
        .status_clusters (event_cluster_add),
        .status_link_state (event_link_state),
        .status_last_header (event_last_header),
        .status_open     (event_open),
        .status_oldest   (event_oldest),
        .status_newest   (event_newest)
    );

    // clustering cores
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PORTS*9-1:0]  core_rd_addr;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [PORTS*32-1:0] core_rd_data;
    wire [PORTS*16-1:0] core_done_cycles;

    genvar core;
    generate
        for (core = 0; core < CORES; core = core + 1) begin : pool
            core_unit #(.CORE_ID(core)) u_core_unit (
                .clk_core     (clk_core),
                .rst_core     (rst_pool[core]),
                .in_valid     (core_in_valid[core]),
                .in_desc      (core_in_desc[core]),
                .in_data      (core_in_data[32*core +: 32]),
                .in_slot_free (core_slot_free[core]),
                .in_idle      (core_idle[core]),
                .done_valid   (core_done_valid[core]),
                .done_desc    (core_done_desc[64*core +: 64]),
                .done_cycles  (core_done_cycles[16*core +: 16]),
                .done_ready   (core_done_ready[core]),
                .clk_out      (clk_out),
                .rd_addr      (core_rd_addr[9*core +: 9]),
                .rd_data      (core_rd_data[32*core +: 32])
            );
        end

        for (core = CORES; core < PORTS; core = core + 1) begin : absent
            assign core_slot_free[core]         = 1'b0;
            assign core_idle[core]              = 1'b0;
            assign core_done_valid[core]        = 1'b0;
            assign core_done_desc[64*core +: 64] = 64'd0;
            assign core_done_cycles[16*core +: 16] = 16'd0;
            assign core_rd_data[32*core +: 32]  = 32'd0;
        end
    endgenerate

    // output links
    wire        cluster_spy_link;
    wire        cluster_spy_valid;
    wire [31:0] cluster_spy_data;
    wire [7:0]  output_count_pulse;
    wire [1:0]  output_cut_pulse;
    wire [11:0] output_queue_level;

    output_path u_output_path (
        .por           (por),
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .cmd_wr_en     (cmd_wr_en),
        .cmd_wr_data   (cmd_wr_data),
        .cmd_wr_full   (cmd_wr_full),
        .free_rd_en    (free_rd_en),
        .free_rd_data  (free_rd_data),
        .free_rd_empty (free_rd_empty),
        .out_in_reset  (out_in_reset),
        .clk_out       (clk_out),
        .rst_out       (rst_out),
        .clk_ser       (clk_ser),
        .clk_ser90     (clk_ser90),
        .rst_ser       (rst_ser),
        .ser_request   (ser_request),
        .core_rd_addr  (core_rd_addr),
        .core_rd_data  (core_rd_data),
        .tx0_clk_pin   (tx0_clk_p),
        .tx0_data_pin  (tx0_data_p),
        .tx1_clk_pin   (tx1_clk_p),
        .tx1_data_pin  (tx1_data_p),
        .spy_link      (cluster_spy_link),
        .spy_valid     (cluster_spy_valid),
        .spy_data      (cluster_spy_data),
        .count_pulse   (output_count_pulse),
        .cut_pulse     (output_cut_pulse),
        .queue_level   (output_queue_level)
    );

    // control port status
    wire [5:0]  free_slots;
    reg         module_done;
    reg  [15:0] module_cycles;

    function [5:0] ones(input [PORTS-1:0] bits);
        integer index;
        begin
            ones = 6'd0;
            for (index = 0; index < PORTS; index = index + 1)
                ones = ones + {5'd0, bits[index]};
        end
    endfunction

    // The slot flags are registered before the count, because the cores
    // that drive them sit all over the die.
    reg [PORTS-1:0] slot_free_seen;

    always @(posedge clk_core)
        slot_free_seen <= core_slot_free;

    assign free_slots = ones(slot_free_seen);

    // The module-cycle statistic passes two registers on its way to the
    // control port: one beside each core, which takes the handshake and the
    // count, and one for each band of four cores, which takes the band's
    // choice. The cores sit all over the die, and a single select from the
    // handshakes into the port was the longest core-clock path of the
    // 12-core image. The statistic arrives two cycles later, which no reader
    // can tell. A module finishing on a lower core in the same cycle hides
    // the others, as before.
    localparam BANDS = (PORTS + 3) / 4;

    reg  [PORTS-1:0]      done_seen;
    reg  [PORTS*16-1:0]   cycles_seen;
    reg  [BANDS-1:0]      band_done;
    reg  [BANDS*16-1:0]   band_cycles;
    integer               band;
    integer               member;

    always @(posedge clk_core) begin
        done_seen   <= core_done_valid & core_done_ready;
        cycles_seen <= core_done_cycles;
        for (band = 0; band < BANDS; band = band + 1) begin
            band_done[band] <= 1'b0;
            band_cycles[16*band +: 16] <= 16'd0;
            for (member = 3; member >= 0; member = member - 1)
                if (4 * band + member < PORTS && done_seen[4 * band + member]) begin
                    band_done[band] <= 1'b1;
                    band_cycles[16*band +: 16] <= cycles_seen[16*(4*band + member) +: 16];
                end
        end
    end

    always @(*) begin
        module_done   = 1'b0;
        module_cycles = 16'd0;
        for (band = BANDS - 1; band >= 0; band = band - 1)
            if (band_done[band]) begin
                module_done   = 1'b1;
                module_cycles = band_cycles[16*band +: 16];
            end
    end

    // control port
    control_port #(
        .CORES (CORES)
    ) u_control_port (
        .por                 (por),
        .clk_eth             (clk_eth),
        .clk_eth90           (clk_eth90),
        .rst_eth             (rst_eth),
        .eth_rxc             (eth_rx_clock),
        .eth_rx_ctl          (eth_rx_ctl),
        .eth_rxd             (eth_rxd),
        .eth_txc             (eth_txc),
        .eth_tx_ctl          (eth_tx_ctl),
        .eth_txd             (eth_txd),
        .eth_mdc             (eth_mdc),
        .eth_mdio            (eth_mdio),
        .eth_phy_rst_n       (eth_phy_rst_n),
        .soft_reset          (soft_reset),
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .link_status         (link_status),
        .link_lock_report    (link_lock_report),
        .link_down           (link_down),
        .link_count_pulse    (link_count_pulse),
        .link_fifo_level     (link_fifo_level),
        .decoder_count_pulse (decoder_count_pulse),
        .event_count_pulse   (event_status_pulse),
        .event_cluster_add   (event_cluster_add),
        .event_link_state    (event_link_state),
        .event_last_header   (event_last_header),
        .event_open          (event_open),
        .event_oldest        (event_oldest),
        .event_newest        (event_newest),
        .event_free_slots    (free_slots),
        .event_module_done   (module_done),
        .event_module_cycles (module_cycles),
        .core_idle           (core_idle),
        .clk_out             (clk_out),
        .rst_out             (rst_out),
        .output_count_pulse  (output_count_pulse),
        .output_cut_pulse    (output_cut_pulse),
        .output_queue_level  (output_queue_level),
        .cluster_spy_valid   (cluster_spy_valid),
        .cluster_spy_data    (cluster_spy_data),
        .cluster_spy_link    (cluster_spy_link),
        .clk_rx              ({clk_rx3, clk_rx2, clk_rx1, clk_rx0}),
        .hit_spy_valid       (hit_spy_valid),
        .hit_spy_data        (hit_spy_data)
    );

endmodule
