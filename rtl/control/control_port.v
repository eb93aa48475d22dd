// Gigabit Ethernet control port
// RGMII frames pass through our MAC, ARP responder and IPv4/UDP checks into a
// register protocol engine, which runs each request's reads and writes on the
// register bus and sends the reply. The bus reaches the eth registers and the
// spy windows directly and every other domain through a toggle bridge, with a
// time-out that blocks a domain whose clock has stopped. Counters and spy
// capture sit in the domain that produces their events.
module control_port #(
    parameter [47:0] MAC_ADDRESS      = 48'h025343000001,
    parameter [31:0] IP_ADDRESS       = 32'hC0A80A32,
    parameter [31:0] BUILD_ID         = 32'd0,
    parameter [7:0]  SPEED_GRADE      = 8'd8,
    parameter [7:0]  CORES            = 8'd24,
    parameter [20:0] PHY_RESET_CYCLES = 21'd1250000
) (
    input  wire         por,

    // eth
    input  wire         clk_eth,
    input  wire         clk_eth90,
    // The eth reset is also sampled as the elastic FIFO's read-side level.
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_eth,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         eth_rxc,
    input  wire         eth_rx_ctl,
    input  wire [3:0]   eth_rxd,
    output wire         eth_txc,
    output wire         eth_tx_ctl,
    output wire [3:0]   eth_txd,
    output wire         eth_mdc,
    inout  wire         eth_mdio,
    output wire         eth_phy_rst_n,
    output wire [6:0]   soft_reset,

    // core
    input  wire         clk_core,
    // The core reset is also sampled by its bridge.
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_core,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [15:0]  link_status,
    input  wire [15:0]  link_lock_report,
    input  wire [3:0]   link_down,
    input  wire [31:0]  link_count_pulse,
    input  wire [39:0]  link_fifo_level,
    input  wire [27:0]  decoder_count_pulse,
    input  wire [45:0]  event_count_pulse,
    input  wire [8:0]   event_cluster_add,
    input  wire [7:0]   event_link_state,
    input  wire [95:0]  event_last_header,
    input  wire [7:0]   event_open,
    input  wire [24:0]  event_oldest,
    input  wire [24:0]  event_newest,
    input  wire [5:0]   event_free_slots,
    input  wire         event_module_done,
    input  wire [15:0]  event_module_cycles,
    input  wire [23:0]  core_idle,

    // out
    input  wire         clk_out,
    // The out reset is also sampled by its bridge and the cluster spy.
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_out,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [7:0]   output_count_pulse,
    input  wire [1:0]   output_cut_pulse,
    input  wire [11:0]  output_queue_level,
    input  wire         cluster_spy_valid,
    input  wire [31:0]  cluster_spy_data,
    output wire         cluster_spy_link,

    // rx0 to rx3
    input  wire [3:0]   clk_rx,
    input  wire [3:0]   hit_spy_valid,
    input  wire [127:0] hit_spy_data
);

    localparam [15:0] UDP_PORT = 16'd50100;

    // ------------------------------------------------------------------
    // power-on reset in each clock

    wire por_eth;
    wire por_core;
    wire por_out;

    reset_sync eth_power  (.clk(clk_eth),  .arst(por), .rst(por_eth));
    reset_sync core_power (.clk(clk_core), .arst(por), .rst(por_core));
    reset_sync out_power  (.clk(clk_out),  .arst(por), .rst(por_out));

    // ------------------------------------------------------------------
    // core-domain inputs
    // Every status input from the data path is registered once on entry. The
    // registers and counters then see it a cycle late, which changes no count,
    // and the long route from the event unit and the decoders ends at a flop
    // instead of running on into the counter bank's grant.

    reg [15:0] link_status_q;
    reg [15:0] link_lock_report_q;
    reg [3:0]  link_down_q;
    reg [31:0] link_count_pulse_q;
    reg [39:0] link_fifo_level_q;
    reg [27:0] decoder_count_pulse_q;
    reg [45:0] event_count_pulse_q;
    reg [8:0]  event_cluster_add_q;
    reg        event_module_done_q;
    reg [7:0]  event_link_state_q;
    reg [95:0] event_last_header_q;
    reg [7:0]  event_open_q;
    reg [24:0] event_oldest_q;
    reg [24:0] event_newest_q;
    reg [5:0]  event_free_slots_q;
    reg [15:0] event_module_cycles_q;
    reg [23:0] core_idle_q;

    always @(posedge clk_core or posedge por_core) begin
        if (por_core) begin
            link_count_pulse_q    <= 32'd0;
            decoder_count_pulse_q <= 28'd0;
            event_count_pulse_q   <= 46'd0;
            event_cluster_add_q   <= 9'd0;
            event_module_done_q   <= 1'b0;
        end else begin
            link_count_pulse_q    <= link_count_pulse;
            decoder_count_pulse_q <= decoder_count_pulse;
            event_count_pulse_q   <= event_count_pulse;
            event_cluster_add_q   <= event_cluster_add;
            event_module_done_q   <= event_module_done;
        end
    end

    always @(posedge clk_core) begin
        link_status_q         <= link_status;
        link_lock_report_q    <= link_lock_report;
        link_fifo_level_q     <= link_fifo_level;
        link_down_q           <= link_down;
        event_link_state_q    <= event_link_state;
        event_last_header_q   <= event_last_header;
        event_open_q          <= event_open;
        event_oldest_q        <= event_oldest;
        event_newest_q        <= event_newest;
        event_free_slots_q    <= event_free_slots;
        event_module_cycles_q <= event_module_cycles;
        core_idle_q           <= core_idle;
    end

    // ------------------------------------------------------------------
    // receive domains
    // rst_rx is made exactly as the receiver makes its own domain reset, from
    // por and the domain's soft-reset bit in its own clock.

    wire [3:0] por_rx;
    wire [3:0] rst_rx;
    wire [3:0] rx_activity;
    wire [3:0] relay_forward;
    wire [3:0] relay_refuse;

    // core counter bank: requester 0 is the core block, 1 to 4 the rx blocks
    // wrap: per link EVENT_HEADERS, MODULES and HITS, EVENTS_OPENED,
    // EVENTS_CLOSED, SPLIT_MODULES, and WORDS and SYNC_WORDS of each rx block
    localparam [109:0] CORE_SATURATE = ~(110'h3 << 82 | 110'h3 << 89 | 110'h3 << 96 | 110'h3 << 103 |
                                         110'h1 << 80 | 110'h3 << 76 |
                                         110'h7 << 66 | 110'h7 << 47 | 110'h7 << 28 | 110'h7 << 9);

    wire [109:0] bank_step;
    wire [4:0]   bank_clear;
    wire [4:0]   bank_request;
    wire [34:0]  bank_index;
    wire [4:0]   bank_grant;
    wire [4:0]   bank_answer;
    wire [31:0]  bank_result;

    wire [5:0]      bridge_request;
    wire [5:0]      bridge_write;
    wire [6*8-1:0]  bridge_address;
    wire [6*32-1:0] bridge_data;
    wire [5:0]      bridge_acknowledge;
    wire [6*3-1:0]  bridge_status;
    wire [6*32-1:0] bridge_read_data;

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : rx
            reg [2:0] activity;

            reset_sync power (.clk(clk_rx[link]), .arst(por), .rst(por_rx[link]));
            reset_sync domain_reset (.clk(clk_rx[link]), .arst(por | soft_reset[link]), .rst(rst_rx[link]));

            always @(posedge clk_rx[link] or posedge por_rx[link]) begin
                if (por_rx[link])
                    activity <= 3'd0;
                else
                    activity <= activity + 3'd1;
            end

            assign rx_activity[link] = activity[2];

            control_bridge_relay relay (
                .clk    (clk_rx[link]),
                .por    (por_rx[link]),
                .rst    (rst_rx[link]),
                .request(bridge_request[link]),
                .forward(relay_forward[link]),
                .refuse (relay_refuse[link])
            );

            wire        offer;
            wire        take;
            wire        late;
            wire [2:0]  file_status;
            wire [31:0] file_data;

            control_bridge_far far (
                .clk        (clk_core),
                .por        (por_core),
                .rst        (1'b0),
                .request    (relay_forward[link]),
                .refuse     (relay_refuse[link]),
                .offer      (offer),
                .ready      (~late | bank_grant[link + 1]),
                .take       (take),
                .late       (late),
                .file_status(file_status),
                .file_data  (file_data),
                .late_done  (bank_answer[link + 1]),
                .late_data  (bank_result),
                .acknowledge(bridge_acknowledge[link]),
                .status     (bridge_status[3*link +: 3]),
                .data       (bridge_read_data[32*link +: 32])
            );

            control_rx_registers #(
                .BANK_BASE(82 + 7 * link)
            ) registers (
                .clk        (clk_core),
                .por        (por_core),
                .take       (take),
                .write      (bridge_write[link]),
                .address    (bridge_address[8*link +: 8]),
                .write_data (bridge_data[32*link +: 32]),
                .status     (file_status),
                .read_data  (file_data),
                .late       (late),
                .bank_index (bank_index[7*(link + 1) +: 7]),
                .link_status(link_status_q[4*link +: 4]),
                .lock_report(link_lock_report_q[4*link +: 4]),
                .count_pulse(link_count_pulse_q[8*link +: 8]),
                .fifo_level (link_fifo_level_q[10*link +: 10]),
                .count_step (bank_step[82 + 7*link +: 7]),
                .clear      (bank_clear[link + 1])
            );

            assign bank_request[link + 1] = offer & late;
        end
    endgenerate

    // ------------------------------------------------------------------
    // core counter bank
    // The counters of the core block and of the four receive-link blocks share
    // one bank in clk_core. Group 0 is the core block, cleared by the core
    // reset, and groups 1 to 4 are the receive links, cleared only by por.

    // 110 counters: samples at most 110 + 16 = 126 cycles apart, 2^7 - 2 = 126
    control_counter_bank #(
        .COUNTERS     (110),
        .INDEX_BITS   (7),
        .PRESCALE_BITS(7),
        .GROUPS       (5),
        .GROUP_FIRST  ({8'd103, 8'd96, 8'd89, 8'd82, 8'd0}),
        .SATURATE       (CORE_SATURATE),
        .REQUESTERS     (5),
        .REQUESTER_GROUP({8'd4, 8'd3, 8'd2, 8'd1, 8'd0})
    ) core_bank (
        .clk          (clk_core),
        .rst          (por_core),
        .group_reset  ({{4{por_core}}, rst_core}),
        .group_clear  (bank_clear),
        .step         (bank_step),
        .request      (bank_request),
        .request_index(bank_index),
        .grant        (bank_grant),
        .answer       (bank_answer),
        .result       (bank_result)
    );

    // ------------------------------------------------------------------
    // core and out bridges

    wire        core_offer;
    wire        core_take;
    wire        core_late;
    wire [2:0]  core_file_status;
    wire [31:0] core_file_data;

    control_bridge_far core_far (
        .clk        (clk_core),
        .por        (por_core),
        .rst        (rst_core),
        .request    (bridge_request[4]),
        .refuse     (1'b0),
        .offer      (core_offer),
        .ready      (~core_late | bank_grant[0]),
        .take       (core_take),
        .late       (core_late),
        .file_status(core_file_status),
        .file_data  (core_file_data),
        .late_done  (bank_answer[0]),
        .late_data  (bank_result),
        .acknowledge(bridge_acknowledge[4]),
        .status     (bridge_status[12 +: 3]),
        .data       (bridge_read_data[128 +: 32])
    );

    assign bank_request[0] = core_offer & core_late;

    control_core_registers #(
        .CORES(CORES)
    ) core_registers (
        .clk                (clk_core),
        .rst                (rst_core),
        .take               (core_take),
        .write              (bridge_write[4]),
        .address            (bridge_address[32 +: 8]),
        .write_data         (bridge_data[128 +: 32]),
        .status             (core_file_status),
        .read_data          (core_file_data),
        .late               (core_late),
        .bank_index         (bank_index[0 +: 7]),
        .count_step         (bank_step[0 +: 82]),
        .clear              (bank_clear[0]),
        .link_status        (link_status_q),
        .link_down          (link_down_q),
        .rx_activity        (rx_activity),
        .decoder_count_pulse(decoder_count_pulse_q),
        .event_count_pulse  (event_count_pulse_q),
        .event_cluster_add  (event_cluster_add_q),
        .event_link_state   (event_link_state_q),
        .event_last_header  (event_last_header_q),
        .event_open         (event_open_q),
        .event_oldest       (event_oldest_q),
        .event_newest       (event_newest_q),
        .event_free_slots   (event_free_slots_q),
        .event_module_done  (event_module_done_q),
        .event_module_cycles(event_module_cycles_q),
        .core_idle          (core_idle_q)
    );

    wire        out_offer;
    wire        out_ready;
    wire        out_take;
    wire        out_late;
    wire [2:0]  out_file_status;
    wire [31:0] out_file_data;
    wire        out_late_done;
    wire [31:0] out_late_data;

    control_bridge_far out_far (
        .clk        (clk_out),
        .por        (por_out),
        .rst        (rst_out),
        .request    (bridge_request[5]),
        .refuse     (1'b0),
        .offer      (out_offer),
        .ready      (out_ready),
        .take       (out_take),
        .late       (out_late),
        .file_status(out_file_status),
        .file_data  (out_file_data),
        .late_done  (out_late_done),
        .late_data  (out_late_data),
        .acknowledge(bridge_acknowledge[5]),
        .status     (bridge_status[15 +: 3]),
        .data       (bridge_read_data[160 +: 32])
    );

    control_out_registers out_registers (
        .clk        (clk_out),
        .rst        (rst_out),
        .por        (por_out),
        .take       (out_take),
        .write      (bridge_write[5]),
        .address    (bridge_address[40 +: 8]),
        .write_data (bridge_data[160 +: 32]),
        .status     (out_file_status),
        .read_data  (out_file_data),
        .late       (out_late),
        .offer      (out_offer),
        .ready      (out_ready),
        .late_done  (out_late_done),
        .late_data  (out_late_data),
        .count_pulse(output_count_pulse),
        .cut_pulse  (output_cut_pulse),
        .queue_level(output_queue_level)
    );

    // ------------------------------------------------------------------
    // domain state seen from eth

    wire [3:0] rx_reset_seen;
    wire [3:0] clock_lost_seen;
    wire       core_reset_seen;
    wire       out_reset_seen;

    generate
        for (link = 0; link < 4; link = link + 1) begin : seen
            sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) rx_reset_sync (
                .clk(clk_eth), .arst(por_eth), .d(rst_rx[link]), .q(rx_reset_seen[link]));
            sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) clock_lost_sync (
                .clk(clk_eth), .arst(por_eth), .d(link_status[4*link + 2]), .q(clock_lost_seen[link]));
        end
    endgenerate

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) core_reset_sync (
        .clk(clk_eth), .arst(por_eth), .d(rst_core), .q(core_reset_seen));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) out_reset_sync (
        .clk(clk_eth), .arst(por_eth), .d(rst_out), .q(out_reset_seen));

    wire [5:0] domain_in_reset = {out_reset_seen, core_reset_seen, rx_reset_seen} | soft_reset[5:0];
    wire [5:0] domain_blocked;

    // ------------------------------------------------------------------
    // spies

    wire [4:0]      spy_arm;
    wire [4:0]      spy_freeze;
    wire [5*2-1:0]  spy_trigger;
    wire [5*11-1:0] spy_post;
    wire [5*24-1:0] spy_event;
    wire            spy_link;
    wire [4:0]      spy_arm_pending;
    wire [4:0]      spy_freeze_pending;
    wire [5*2-1:0]  spy_state;
    wire [4:0]      spy_wrapped;
    wire [5*11-1:0] spy_write_gray;
    wire [10:0]     spy_read_address;
    wire [4:0]      spy_read_load;
    wire [5*32-1:0] spy_read_data;
    wire [4:0]      spy_busy;

    wire [4:0] spy_clock           = {clk_out, clk_rx};
    wire [4:0] spy_por             = {por_out, por_rx};
    wire [4:0] spy_rst             = {rst_out, rst_rx};
    wire [4:0] spy_valid           = {cluster_spy_valid, hit_spy_valid};
    wire [159:0] spy_data          = {cluster_spy_data, hit_spy_data};
    wire [4:0] spy_lock            = {1'b1, link_status[13], link_status[9], link_status[5], link_status[1]};
    wire [4:0] spy_clock_stopped   = {1'b0, clock_lost_seen};
    wire [4:0] spy_in_reset        = {out_reset_seen, rx_reset_seen};
    // hit spies have no link select
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] spy_link_select;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar spy;
    generate
        for (spy = 0; spy < 5; spy = spy + 1) begin : spies
            control_spy #(.HIT(spy < 4)) buffer (
                .clk_eth       (clk_eth),
                .por_eth       (por_eth),
                .arm           (spy_arm[spy]),
                .freeze        (spy_freeze[spy]),
                .trigger       (spy_trigger[2*spy +: 2]),
                .post_count    (spy_post[11*spy +: 11]),
                .trigger_event (spy_event[24*spy +: 24]),
                .link          (spy_link),
                .arm_pending   (spy_arm_pending[spy]),
                .freeze_pending(spy_freeze_pending[spy]),
                .state         (spy_state[2*spy +: 2]),
                .wrapped       (spy_wrapped[spy]),
                .write_gray    (spy_write_gray[11*spy +: 11]),
                .read_address  (spy_read_address),
                .read_load     (spy_read_load[spy]),
                .read_data     (spy_read_data[32*spy +: 32]),
                .clk_capture   (spy_clock[spy]),
                .por_capture   (spy_por[spy]),
                .rst_capture   (spy_rst[spy]),
                .capture_valid (spy_valid[spy]),
                .capture_data  (spy_data[32*spy +: 32]),
                .lock          (spy_lock[spy]),
                .capture_link  (spy_link_select[spy])
            );
        end
    endgenerate

    assign cluster_spy_link = spy_link_select[4];

    // ------------------------------------------------------------------
    // MAC, protocol engine and bus

    wire       rx_valid;
    wire       rx_end;
    wire       rx_error;
    wire [7:0] rx_byte;
    wire       rx_sfd;
    wire       rx_preamble;

    control_rgmii_rx rgmii_rx (
        .por          (por),
        .eth_rxc      (eth_rxc),
        .eth_rx_ctl   (eth_rx_ctl),
        .eth_rxd      (eth_rxd),
        .clk_eth      (clk_eth),
        .rst_eth      (rst_eth),
        .byte_valid   (rx_valid),
        .byte_end     (rx_end),
        .byte_error   (rx_error),
        .byte_data    (rx_byte),
        .byte_sfd     (rx_sfd),
        .byte_preamble(rx_preamble)
    );

    wire        request_valid;
    wire [47:0] request_mac;
    wire [31:0] request_ip;
    wire [15:0] request_port;
    wire [7:0]  request_flags;
    wire [15:0] request_sequence;
    wire [7:0]  request_count;
    wire        request_done;
    wire [7:0]  operation_address;
    wire [31:0] operation_data;
    wire        arp_valid;
    wire [47:0] arp_mac;
    wire [47:0] arp_sender_mac;
    wire [31:0] arp_sender_ip;
    wire        arp_take;
    wire        frame_pulse;
    wire [5:0]  drop_pulse;

    control_mac_rx #(
        .MAC_ADDRESS(MAC_ADDRESS),
        .IP_ADDRESS (IP_ADDRESS),
        .UDP_PORT   (UDP_PORT)
    ) mac_rx (
        .clk              (clk_eth),
        .rst              (rst_eth),
        .arriving_valid   (rx_valid),
        .arriving_end     (rx_end),
        .arriving_error   (rx_error),
        .arriving_data    (rx_byte),
        .arriving_sfd     (rx_sfd),
        .arriving_preamble(rx_preamble),
        .request_valid    (request_valid),
        .request_mac      (request_mac),
        .request_ip       (request_ip),
        .request_port     (request_port),
        .request_flags    (request_flags),
        .request_sequence (request_sequence),
        .request_count    (request_count),
        .request_done     (request_done),
        .operation_address(operation_address),
        .operation_data   (operation_data),
        .arp_valid        (arp_valid),
        .arp_mac          (arp_mac),
        .arp_sender_mac   (arp_sender_mac),
        .arp_sender_ip    (arp_sender_ip),
        .arp_take         (arp_take),
        .frame_pulse      (frame_pulse),
        .drop_pulse       (drop_pulse)
    );

    wire        bus_start;
    wire        bus_write;
    // the bus takes its page from the operation word a cycle earlier
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] bus_address;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        bus_address_load;
    wire [7:0]  register_address;
    wire [31:0] bus_data;
    wire        bus_done;
    wire [2:0]  bus_status;
    wire [31:0] bus_read_data;
    wire        reset_eth_written;
    wire        reset_phy_written;
    wire        store_write;
    wire [8:0]  store_address;
    wire [31:0] store_data;
    wire        reply_valid;
    wire        reply_header_only;
    wire        reply_slot;
    wire [47:0] reply_mac;
    wire [31:0] reply_ip;
    wire [15:0] reply_port;
    wire [7:0]  reply_flags;
    wire [15:0] reply_sequence;
    wire [7:0]  reply_count;
    wire        reply_reset_eth;
    wire        reply_reset_phy;
    wire        reply_take;
    wire        slot_busy;
    wire        busy_slot;
    wire        executed;
    wire [15:0] last_sequence;
    wire        request_pulse;
    wire        repeat_pulse;
    wire        sequence_error_pulse;
    wire        operation_error_pulse;
    wire        timeout_pulse;

    control_executor executor (
        .clk                  (clk_eth),
        .rst                  (rst_eth),
        .request_valid        (request_valid),
        .request_mac          (request_mac),
        .request_ip           (request_ip),
        .request_port         (request_port),
        .request_flags        (request_flags),
        .request_sequence     (request_sequence),
        .request_count        (request_count),
        .request_done         (request_done),
        .operation_address    (operation_address),
        .operation_data       (operation_data),
        .bus_start            (bus_start),
        .bus_write            (bus_write),
        .bus_address          (bus_address),
        .bus_address_load     (bus_address_load),
        .register_address     (register_address),
        .bus_data             (bus_data),
        .bus_done             (bus_done),
        .bus_status           (bus_status),
        .bus_read_data        (bus_read_data),
        .reset_eth_written    (reset_eth_written),
        .reset_phy_written    (reset_phy_written),
        .store_write          (store_write),
        .store_address        (store_address),
        .store_data           (store_data),
        .reply_valid          (reply_valid),
        .reply_header_only    (reply_header_only),
        .reply_slot           (reply_slot),
        .reply_mac            (reply_mac),
        .reply_ip             (reply_ip),
        .reply_port           (reply_port),
        .reply_flags          (reply_flags),
        .reply_sequence       (reply_sequence),
        .reply_count          (reply_count),
        .reply_reset_eth      (reply_reset_eth),
        .reply_reset_phy      (reply_reset_phy),
        .reply_take           (reply_take),
        .slot_busy            (slot_busy),
        .busy_slot            (busy_slot),
        .executed             (executed),
        .last_sequence        (last_sequence),
        .request_pulse        (request_pulse),
        .repeat_pulse         (repeat_pulse),
        .sequence_error_pulse (sequence_error_pulse),
        .operation_error_pulse(operation_error_pulse),
        .timeout_pulse        (timeout_pulse)
    );

    wire        eth_access;
    wire        eth_write;
    wire [31:0] eth_write_data;
    wire        eth_done;
    wire [2:0]  eth_status;
    wire [31:0] eth_read_data;

    control_bus bus (
        .clk               (clk_eth),
        .rst               (rst_eth),
        .por               (por_eth),
        .start             (bus_start),
        .write             (bus_write),
        .address           (bus_address[10:0]),
        .address_ahead     (operation_data[15:6]),
        .address_load      (bus_address_load),
        .write_data        (bus_data),
        .done              (bus_done),
        .status            (bus_status),
        .read_data         (bus_read_data),
        .eth_access        (eth_access),
        .eth_write         (eth_write),
        .eth_write_data    (eth_write_data),
        .eth_done          (eth_done),
        .eth_status        (eth_status),
        .eth_read_data     (eth_read_data),
        .spy_busy          (spy_busy),
        .spy_address       (spy_read_address),
        .spy_load          (spy_read_load),
        .spy_data          (spy_read_data),
        .domain_in_reset   (domain_in_reset),
        .domain_blocked    (domain_blocked),
        .bridge_request    (bridge_request),
        .bridge_write      (bridge_write),
        .bridge_address    (bridge_address),
        .bridge_data       (bridge_data),
        .bridge_acknowledge(bridge_acknowledge),
        .bridge_status     (bridge_status),
        .bridge_read_data  (bridge_read_data)
    );

    wire        tx_enable;
    wire [7:0]  tx_byte;
    wire        sent_pulse;
    wire        arp_sent_pulse;
    wire        reset_eth_start;
    wire        reset_phy_start;

    control_mac_tx #(
        .MAC_ADDRESS(MAC_ADDRESS),
        .IP_ADDRESS (IP_ADDRESS),
        .UDP_PORT   (UDP_PORT)
    ) mac_tx (
        .clk              (clk_eth),
        .rst              (rst_eth),
        .arp_valid        (arp_valid),
        .arp_mac          (arp_mac),
        .arp_sender_mac   (arp_sender_mac),
        .arp_sender_ip    (arp_sender_ip),
        .arp_take         (arp_take),
        .reply_valid      (reply_valid),
        .reply_header_only(reply_header_only),
        .reply_slot       (reply_slot),
        .reply_mac        (reply_mac),
        .reply_ip         (reply_ip),
        .reply_port       (reply_port),
        .reply_flags      (reply_flags),
        .reply_sequence   (reply_sequence),
        .reply_count      (reply_count),
        .reply_reset_eth  (reply_reset_eth),
        .reply_reset_phy  (reply_reset_phy),
        .reply_take       (reply_take),
        .store_write      (store_write),
        .store_address    (store_address),
        .store_data       (store_data),
        .slot_busy        (slot_busy),
        .busy_slot        (busy_slot),
        .tx_enable        (tx_enable),
        .tx_byte          (tx_byte),
        .sent_pulse       (sent_pulse),
        .arp_sent_pulse   (arp_sent_pulse),
        .reset_eth_start  (reset_eth_start),
        .reset_phy_start  (reset_phy_start)
    );

    control_rgmii_tx rgmii_tx (
        .clk_eth   (clk_eth),
        .clk_eth90 (clk_eth90),
        .tx_enable (tx_enable),
        .tx_byte   (tx_byte),
        .eth_txc   (eth_txc),
        .eth_tx_ctl(eth_tx_ctl),
        .eth_txd   (eth_txd)
    );

    // ------------------------------------------------------------------
    // management

    wire        mdio_start;
    wire        mdio_running;
    wire [15:0] mdio_read_data;
    wire        mdio_out;
    wire        mdio_enable;

    control_mdio mdio (
        .clk         (clk_eth),
        .rst         (rst_eth),
        .start       (mdio_start),
        .operation   (eth_write_data[29:28]),
        .phy_address (eth_write_data[25:21]),
        .phy_register(eth_write_data[20:16]),
        .write_data  (eth_write_data[15:0]),
        .running     (mdio_running),
        .read_data   (mdio_read_data),
        .mdc         (eth_mdc),
        .mdio_out    (mdio_out),
        .mdio_enable (mdio_enable),
        .mdio_in     (eth_mdio)
    );

    assign eth_mdio = mdio_enable ? mdio_out : 1'bz;

    control_eth_registers #(
        .MAC_ADDRESS     (MAC_ADDRESS),
        .IP_ADDRESS      (IP_ADDRESS),
        .UDP_PORT        (UDP_PORT),
        .BUILD_ID        (BUILD_ID),
        .SPEED_GRADE     (SPEED_GRADE),
        .CORES           (CORES),
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
    ) registers (
        .clk                  (clk_eth),
        .rst                  (rst_eth),
        .por                  (por_eth),
        .access               (eth_access),
        .write                (eth_write),
        .address              (register_address),
        .write_data           (eth_write_data),
        .read_done            (eth_done),
        .read_status          (eth_status),
        .read_data            (eth_read_data),
        .reset_eth_written    (reset_eth_written),
        .reset_phy_written    (reset_phy_written),
        .soft_reset           (soft_reset),
        .reset_eth_start      (reset_eth_start),
        .reset_phy_start      (reset_phy_start),
        .eth_phy_rst_n        (eth_phy_rst_n),
        .domain_in_reset      (domain_in_reset),
        .clock_running        (~clock_lost_seen),
        .domain_blocked       (domain_blocked),
        .mdio_start           (mdio_start),
        .mdio_running         (mdio_running),
        .mdio_read_data       (mdio_read_data),
        .executed             (executed),
        .last_sequence        (last_sequence),
        .frame_pulse          (frame_pulse),
        .drop_pulse           (drop_pulse),
        .arp_sent_pulse       (arp_sent_pulse),
        .request_pulse        (request_pulse),
        .repeat_pulse         (repeat_pulse),
        .sequence_error_pulse (sequence_error_pulse),
        .operation_error_pulse(operation_error_pulse),
        .timeout_pulse        (timeout_pulse),
        .sent_pulse           (sent_pulse),
        .spy_arm              (spy_arm),
        .spy_freeze           (spy_freeze),
        .spy_trigger          (spy_trigger),
        .spy_post             (spy_post),
        .spy_event            (spy_event),
        .spy_link             (spy_link),
        .spy_state            (spy_state),
        .spy_wrapped          (spy_wrapped),
        .spy_gray             (spy_write_gray),
        .spy_arm_pending      (spy_arm_pending),
        .spy_freeze_pending   (spy_freeze_pending),
        .spy_clock_stopped    (spy_clock_stopped),
        .spy_in_reset         (spy_in_reset),
        .spy_busy             (spy_busy)
    );

endmodule
