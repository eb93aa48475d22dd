// Ethernet transmit: ARP replies and register replies in completion order
// The 50 header bytes of a frame are selected one by one from the frame's
// fields, the operations of a register reply follow from the reply store, and
// the frame is padded to 60 bytes before its FCS. Each part of the frame is
// counted down on its own, so no byte needs a compare of its position. A frame is reported sent
// once its inter-frame gap has passed, so actions waiting for the reply start
// only after it has left the pins.
module control_mac_tx #(
    parameter [47:0] MAC_ADDRESS = 48'h025343000001,
    parameter [31:0] IP_ADDRESS  = 32'hC0A80A32,
    parameter [15:0] UDP_PORT    = 16'd50100
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        arp_valid,
    input  wire [47:0] arp_mac,
    input  wire [47:0] arp_sender_mac,
    input  wire [31:0] arp_sender_ip,
    output reg         arp_take,

    input  wire        reply_valid,
    input  wire        reply_header_only,
    input  wire        reply_slot,
    input  wire [47:0] reply_mac,
    input  wire [31:0] reply_ip,
    input  wire [15:0] reply_port,
    input  wire [7:0]  reply_flags,
    input  wire [15:0] reply_sequence,
    input  wire [7:0]  reply_count,
    input  wire        reply_reset_eth,
    input  wire        reply_reset_phy,
    output reg         reply_take,

    input  wire        store_write,
    input  wire [8:0]  store_address,
    input  wire [31:0] store_data,

    output wire        slot_busy,
    output wire        busy_slot,

    output reg         tx_enable,
    output reg  [7:0]  tx_byte,

    output reg         sent_pulse,
    output reg         arp_sent_pulse,
    output reg         reset_eth_start,
    output reg         reset_phy_start
);

    localparam [3:0] IDLE       = 4'd0;
    localparam [3:0] TAKE       = 4'd11;
    localparam [3:0] PREPARE    = 4'd1;
    localparam [3:0] SUM        = 4'd2;
    localparam [3:0] FOLD       = 4'd3;
    localparam [3:0] LOAD       = 4'd4;
    localparam [3:0] PREAMBLE   = 4'd5;
    localparam [3:0] HEADER     = 4'd6;
    localparam [3:0] OPERATIONS = 4'd7;
    localparam [3:0] PAD        = 4'd8;
    localparam [3:0] FCS        = 4'd9;
    localparam [3:0] GAP        = 4'd10;

    // header words that do not change: version and length, don't-fragment,
    // TTL and protocol, our address, and the 36 bytes of a reply without
    // operations
    localparam [19:0] FIXED_SUM = 20'h4500 + 20'h4000 + 20'h4011 + 20'd36 +
                                  {4'd0, IP_ADDRESS[31:16]} + {4'd0, IP_ADDRESS[15:0]};

    // completion order
    reg arp_last;
    reg reply_last;
    reg reply_first;

    wire arp_rise   = arp_valid & ~arp_last;
    wire reply_rise = reply_valid & ~reply_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            arp_last    <= 1'b0;
            reply_last  <= 1'b0;
            reply_first <= 1'b0;
        end else begin
            arp_last   <= arp_valid;
            reply_last <= reply_valid;
            if (arp_rise && reply_rise)
                reply_first <= 1'b0;
            else if (reply_rise && !arp_valid)
                reply_first <= 1'b1;
            else if (arp_rise && !reply_valid)
                reply_first <= 1'b0;
        end
    end

    wire choose_arp = arp_valid & (~reply_valid | ~reply_first);

    // frame state
    reg [3:0]   state;
    reg         is_arp;
    reg         header_only;
    reg         slot;
    reg [47:0]  mac;
    reg [47:0]  sender_mac;
    reg [31:0]  ip;
    reg [15:0]  port;
    reg [7:0]   flags;
    reg [15:0]  sequence_number;
    reg [7:0]   count;
    reg         reset_eth;
    reg         reset_phy;
    reg [15:0]  ip_total;
    reg [15:0]  udp_length;
    reg [3:0]   pad_length;
    reg [15:0]  checksum;
    reg [5:0]   header_position;
    reg [7:0]   header_lane;
    reg [11:0]  left;
    reg [9:0]   operation_byte;
    reg [9:0]   ahead_byte;
    reg [31:0]  crc;

    // header checksum, three cycles
    reg [19:0] sum_fixed;
    reg [19:0] sum_address;
    reg [19:0] sum_total;

    wire [16:0] header_fold  = {1'b0, sum_total[15:0]} + {13'd0, sum_total[19:16]};
    wire [15:0] header_total = header_fold[15:0] + {15'd0, header_fold[16]};

    // reply store
    // The store is read two bytes ahead, because its word comes through the
    // block RAM's output register, and ahead_byte counts those two bytes in
    // front of operation_byte so that the RAM address comes from flops. The
    // engine never builds in the slot that is being sent, so a read and a
    // write of one address never meet.
    wire [7:0]  ahead_word = ahead_byte[9:2];
    wire [31:0] store_word;

    control_block_ram #(.ADDRESS_BITS(9)) store (
        .clk_write    (clk),
        .write_enable (store_write),
        .write_address(store_address),
        .write_data   (store_data),
        .clk_read     (clk),
        .read_address ({slot, ahead_word}),
        .read_data    (store_word)
    );

    wire [4:0] lane_shift = {~operation_byte[1:0], 3'b000};
    wire [7:0] store_byte = store_word[lane_shift +: 8];

    // header bytes
    // The ARP reply is 42 bytes, followed here by 8 zero bytes, and is padded
    // like a reply without operations. Each group of eight positions picks its
    // byte into a register by the low bits of the position, and the next cycle
    // only chooses the group, so no path goes through the whole header.
    reg [55:0] header_groups;
    reg [2:0] header_high;

    // header_lane is header_position[2:0] as a one-hot register, so the
    // byte choice needs no decode of the counter. The bytes are listed from
    // position 0.
    function [7:0] pick(input [7:0] lane, input [63:0] bytes);
        integer position;
        begin
            pick = 8'd0;
            for (position = 0; position < 8; position = position + 1)
                pick = pick | ({8{lane[position]}} & bytes[8 * (7 - position) +: 8]);
        end
    endfunction

    always @(posedge clk) begin
        header_high <= header_position[5:3];
        header_groups[0 +: 8] <= pick(header_lane, {
            mac[47:40], mac[39:32], mac[31:24], mac[23:16], mac[15:8], mac[7:0], MAC_ADDRESS[47:40],
            MAC_ADDRESS[39:32]});
        header_groups[8 +: 8] <= pick(header_lane, {
            MAC_ADDRESS[31:24], MAC_ADDRESS[23:16], MAC_ADDRESS[15:8], MAC_ADDRESS[7:0], 8'h08,
            is_arp ? 8'h06 : 8'd0, is_arp ? 8'd0 : 8'h45, is_arp ? 8'h01 : 8'd0});
        header_groups[16 +: 8] <= pick(header_lane, {
            is_arp ? 8'h08 : ip_total[15:8], is_arp ? 8'd0 : ip_total[7:0], is_arp ? 8'h06 : 8'd0,
            is_arp ? 8'h04 : 8'd0, is_arp ? 8'd0 : 8'h40, is_arp ? 8'h02 : 8'd0,
            is_arp ? MAC_ADDRESS[47:40] : 8'd64, is_arp ? MAC_ADDRESS[39:32] : 8'd17});
        header_groups[24 +: 8] <= pick(header_lane, {
            is_arp ? MAC_ADDRESS[31:24] : checksum[15:8],
            is_arp ? MAC_ADDRESS[23:16] : checksum[7:0],
            is_arp ? MAC_ADDRESS[15:8] : IP_ADDRESS[31:24],
            is_arp ? MAC_ADDRESS[7:0] : IP_ADDRESS[23:16],
            is_arp ? IP_ADDRESS[31:24] : IP_ADDRESS[15:8],
            is_arp ? IP_ADDRESS[23:16] : IP_ADDRESS[7:0], is_arp ? IP_ADDRESS[15:8] : ip[31:24],
            is_arp ? IP_ADDRESS[7:0] : ip[23:16]});
        header_groups[32 +: 8] <= pick(header_lane, {
            is_arp ? sender_mac[47:40] : ip[15:8], is_arp ? sender_mac[39:32] : ip[7:0],
            is_arp ? sender_mac[31:24] : UDP_PORT[15:8], is_arp ? sender_mac[23:16] : UDP_PORT[7:0],
            is_arp ? sender_mac[15:8] : port[15:8], is_arp ? sender_mac[7:0] : port[7:0],
            is_arp ? ip[31:24] : udp_length[15:8], is_arp ? ip[23:16] : udp_length[7:0]});
        header_groups[40 +: 8] <= pick(header_lane, {
            is_arp ? ip[15:8] : 8'd0, is_arp ? ip[7:0] : 8'd0, is_arp ? 8'd0 : 8'h53,
            is_arp ? 8'd0 : 8'h43, is_arp ? 8'd0 : 8'h01, is_arp ? 8'd0 : flags,
            is_arp ? 8'd0 : sequence_number[15:8], is_arp ? 8'd0 : sequence_number[7:0]});
        header_groups[48 +: 8] <= pick(header_lane, {8'd0, is_arp ? 8'd0 : count, 48'd0});
    end

    wire [7:0] header_ahead = header_groups[8*header_high +: 8];

    // output stage, which keeps the CRC, so that the byte select and the CRC
    // step are in separate cycles
    localparam [1:0] KIND_PREAMBLE = 2'd0;
    localparam [1:0] KIND_SFD      = 2'd1;
    localparam [1:0] KIND_DATA     = 2'd2;
    localparam [1:0] KIND_FCS      = 2'd3;

    reg         stage_valid;
    reg  [1:0]  stage_kind;
    reg  [7:0]  stage_byte;
    reg  [1:0]  stage_fcs;
    wire [31:0] crc_next;

    control_crc32 crc_step (.crc(crc), .data(stage_byte), .next(crc_next));

    wire [31:0] fcs      = ~crc;
    wire [7:0]  fcs_byte = fcs[8*stage_fcs +: 8];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tx_enable <= 1'b0;
            tx_byte   <= 8'd0;
        end else begin
            tx_enable <= stage_valid;
            if (!stage_valid)
                tx_byte <= 8'd0;
            else case (stage_kind)
                KIND_PREAMBLE: tx_byte <= 8'h55;
                KIND_SFD:      tx_byte <= 8'hD5;
                KIND_DATA:     tx_byte <= stage_byte;
                default:       tx_byte <= fcs_byte;
            endcase
        end
    end

    // After the header the frame goes on with the operations, the padding to
    // 60 bytes or the FCS, whichever comes first. Both choices are made before
    // the frame starts.
    // Each part is counted down from its length less two, so that its last
    // byte is the one at which left turns negative and the end of a part is a
    // single flop, left[11].
    reg [3:0]  after_header;
    reg [3:0]  after_data;
    reg [11:0] header_next_left;
    reg [11:0] data_next_left;
    wire       part_end = left[11];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= IDLE;
            is_arp          <= 1'b0;
            header_only     <= 1'b0;
            slot            <= 1'b0;
            mac             <= 48'd0;
            sender_mac      <= 48'd0;
            ip              <= 32'd0;
            port            <= 16'd0;
            flags           <= 8'd0;
            sequence_number <= 16'd0;
            count           <= 8'd0;
            reset_eth       <= 1'b0;
            reset_phy       <= 1'b0;
            ip_total        <= 16'd0;
            udp_length      <= 16'd0;
            pad_length      <= 4'd0;
            after_header     <= FCS;
            after_data       <= FCS;
            header_next_left <= 12'd0;
            data_next_left   <= 12'd0;
            checksum        <= 16'd0;
            sum_fixed       <= 20'd0;
            sum_address     <= 20'd0;
            sum_total       <= 20'd0;
            header_position <= 6'd0;
            header_lane     <= 8'd1;
            operation_byte  <= 10'd0;
            ahead_byte      <= 10'd2;
            crc             <= 32'hFFFFFFFF;
            stage_valid     <= 1'b0;
            stage_kind      <= KIND_PREAMBLE;
            stage_byte      <= 8'd0;
            stage_fcs       <= 2'd0;
            arp_take        <= 1'b0;
            reply_take      <= 1'b0;
            sent_pulse      <= 1'b0;
            arp_sent_pulse  <= 1'b0;
            reset_eth_start <= 1'b0;
            reset_phy_start <= 1'b0;
        end else begin
            arp_take        <= 1'b0;
            reply_take      <= 1'b0;
            sent_pulse      <= 1'b0;
            arp_sent_pulse  <= 1'b0;
            reset_eth_start <= 1'b0;
            reset_phy_start <= 1'b0;
            stage_valid     <= 1'b0;

            if (stage_valid && stage_kind == KIND_DATA)
                crc <= crc_next;

            case (state)
                // the choice is registered before the fields are taken
                IDLE:
                    if (!arp_take && !reply_take && (arp_valid || reply_valid)) begin
                        state  <= TAKE;
                        is_arp <= choose_arp;
                    end

                TAKE: begin
                    state <= PREPARE;
                    if (is_arp) begin
                        arp_take    <= 1'b1;
                        header_only <= 1'b1;
                        mac         <= arp_mac;
                        sender_mac  <= arp_sender_mac;
                        ip          <= arp_sender_ip;
                        count       <= 8'd0;
                        reset_eth   <= 1'b0;
                        reset_phy   <= 1'b0;
                    end else begin
                        reply_take      <= 1'b1;
                        header_only     <= reply_header_only;
                        slot            <= reply_slot;
                        mac             <= reply_mac;
                        ip              <= reply_ip;
                        port            <= reply_port;
                        flags           <= reply_flags;
                        sequence_number <= reply_sequence;
                        count           <= reply_header_only ? 8'd0 : reply_count;
                        reset_eth       <= reply_reset_eth;
                        reset_phy       <= reply_reset_phy;
                    end
                end

                // the ARP reply is 42 bytes, and its header ends in 8 zero
                // bytes, so it is padded like a reply without operations
                PREPARE: begin
                    state       <= SUM;
                    sum_fixed   <= FIXED_SUM + {9'd0, count, 3'b000};
                    sum_address <= {4'd0, ip[31:16]} + {4'd0, ip[15:0]};
                    ip_total    <= 16'd36 + {5'd0, count, 3'b000};
                    udp_length  <= 16'd16 + {5'd0, count, 3'b000};
                    pad_length  <= (count == 8'd0) ? 4'd10 : (count == 8'd1) ? 4'd2 : 4'd0;
                end

                SUM: begin
                    state            <= FOLD;
                    sum_total        <= sum_fixed + sum_address;
                    after_header     <= (count != 8'd0) ? OPERATIONS : (pad_length != 4'd0) ? PAD : FCS;
                    after_data       <= (pad_length != 4'd0) ? PAD : FCS;
                    header_next_left <= (count != 8'd0) ? {1'b0, count, 3'b000} - 12'd2 :
                                        (pad_length != 4'd0) ? {8'd0, pad_length} - 12'd2 : 12'd2;
                    data_next_left   <= (pad_length != 4'd0) ? {8'd0, pad_length} - 12'd2 : 12'd2;
                end

                FOLD: begin
                    state    <= LOAD;
                    checksum <= ~header_total;
                end

                LOAD: begin
                    state          <= PREAMBLE;
                    operation_byte <= 10'd0;
                    ahead_byte     <= 10'd2;
                    crc            <= 32'hFFFFFFFF;
                    header_position <= 6'd0;
                    header_lane     <= 8'd1;
                end

                // the header byte is selected a cycle ahead, so the position
                // leads by one from the SFD on
                PREAMBLE: begin
                    stage_valid <= 1'b1;
                    stage_kind  <= part_end ? KIND_SFD : KIND_PREAMBLE;
                    if (part_end) begin
                        state           <= HEADER;
                        header_position <= 6'd1;
                        header_lane     <= 8'd2;
                    end
                end

                HEADER: begin
                    stage_valid <= 1'b1;
                    stage_kind  <= KIND_DATA;
                    stage_byte      <= header_ahead;
                    header_position <= header_position + 6'd1;
                    header_lane     <= {header_lane[6:0], header_lane[7]};
                    if (part_end)
                        state <= after_header;
                end

                OPERATIONS: begin
                    stage_valid    <= 1'b1;
                    stage_kind     <= KIND_DATA;
                    stage_byte     <= store_byte;
                    operation_byte <= operation_byte + 10'd1;
                    ahead_byte     <= ahead_byte + 10'd1;
                    if (part_end)
                        state <= after_data;
                end

                PAD: begin
                    stage_valid <= 1'b1;
                    stage_kind  <= KIND_DATA;
                    stage_byte  <= 8'd0;
                    if (part_end)
                        state <= FCS;
                end

                FCS: begin
                    stage_valid <= 1'b1;
                    stage_kind  <= KIND_FCS;
                    stage_fcs   <= 2'd2 - left[1:0];
                    if (part_end)
                        state <= GAP;
                end

                // one cycle for the last FCS byte, then 12 idle cycles
                default: begin
                    if (part_end) begin
                        state           <= IDLE;
                        sent_pulse      <= 1'b1;
                        arp_sent_pulse  <= is_arp;
                        reset_eth_start <= reset_eth;
                        reset_phy_start <= reset_phy;
                    end
                end
            endcase
        end
    end

    // Part length counter
    // Every sending state counts left down and reloads it from left_load when
    // it turns negative, and left stays at the preamble length outside them,
    // so no state decode sits in front of the counter. left_load is the
    // length to load at the end of the current part, decoded from the state
    // a cycle late. That is safe because every part is at least two cycles
    // long and left never starts a part negative.
    reg        sending;
    reg [11:0] left_load;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sending   <= 1'b0;
            left      <= 12'd6;
            left_load <= 12'd48;
        end else begin
            if (!sending)
                left <= 12'd6;
            else if (part_end)
                left <= left_load;
            else
                left <= left - 12'd1;

            if (state == LOAD)
                sending <= 1'b1;
            else if (state == GAP && part_end)
                sending <= 1'b0;

            case (state)
                HEADER:     left_load <= header_next_left;
                OPERATIONS: left_load <= data_next_left;
                PAD:        left_load <= 12'd2;
                FCS:        left_load <= 12'd11;
                default:    left_load <= 12'd48;
            endcase
        end
    end

    assign slot_busy = (state != IDLE) & ~header_only;
    assign busy_slot = slot;

endmodule
