// Ethernet receive: frame checks, two request slots and ARP requests
// Bytes after the SFD are checked as they pass: CRC, both checksums and the
// reserved bits of the operations, while the first 50 bytes are kept for the
// field checks, which take three cycles after the end mark. A register request writes its operations into a
// slot that was free at its first operation byte, and is committed only if
// every check passes.
// An ARP request needs no slot, only the one pending ARP reply.
module control_mac_rx #(
    parameter [47:0] MAC_ADDRESS = 48'h025343000001,
    parameter [31:0] IP_ADDRESS  = 32'hC0A80A32,
    parameter [15:0] UDP_PORT    = 16'd50100
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        arriving_valid,
    input  wire        arriving_end,
    input  wire        arriving_error,
    input  wire [7:0]  arriving_data,
    input  wire        arriving_sfd,
    input  wire        arriving_preamble,

    output wire        request_valid,
    output wire [47:0] request_mac,
    output wire [31:0] request_ip,
    output wire [15:0] request_port,
    output wire [7:0]  request_flags,
    output wire [15:0] request_sequence,
    output wire [7:0]  request_count,
    input  wire        request_done,
    input  wire [7:0]  operation_address,
    output wire [31:0] operation_data,

    output reg         arp_valid,
    output reg  [47:0] arp_mac,
    output reg  [47:0] arp_sender_mac,
    output reg  [31:0] arp_sender_ip,
    input  wire        arp_take,

    output reg         frame_pulse,
    output reg  [5:0]  drop_pulse
);

    // The bytes are registered once more on arrival, because the elastic FIFO
    // sits next to the pins and its byte fans out all over this block.
    reg       byte_valid;
    reg       byte_end;
    reg       byte_error;
    reg [7:0] byte_data;
    reg       byte_sfd;
    reg       byte_preamble;
    reg       byte_low_zero;
    reg [2:0] byte_small;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            byte_valid    <= 1'b0;
            byte_end      <= 1'b0;
            byte_error    <= 1'b0;
            byte_data     <= 8'd0;
            byte_sfd      <= 1'b0;
            byte_preamble <= 1'b0;
            byte_low_zero <= 1'b1;
            byte_small    <= 3'd0;
        end else begin
            byte_valid    <= arriving_valid;
            byte_end      <= arriving_end;
            byte_error    <= arriving_error;
            byte_data     <= arriving_data;
            byte_sfd      <= arriving_sfd;
            byte_preamble <= arriving_preamble;
            byte_low_zero <= (arriving_data[6:0] == 7'd0);
            byte_small    <= {arriving_data == 8'd8, arriving_data == 8'd7, arriving_data == 8'd6};
        end
    end

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] PREAMBLE  = 2'd1;
    localparam [1:0] FRAME     = 2'd2;
    localparam [1:0] JUNK      = 2'd3;

    localparam DROP_SIZE     = 0;
    localparam DROP_FCS      = 1;
    localparam DROP_OTHER    = 2;
    localparam DROP_HEADER   = 3;
    localparam DROP_PROTOCOL = 4;
    localparam DROP_BUSY     = 5;

    reg [1:0]   state;
    reg [10:0]  index;
    reg [31:0]  crc;
    reg [399:0] head;
    reg [7:0]   previous;
    reg [19:0]  ip_sum;
    reg [27:0]  udp_sum;
    reg [15:0]  udp_length;
    reg [12:0]  udp_operations;
    reg [2:0]   operation_phase;
    reg [23:0]  operation_word;
    reg         reserved_bad;
    reg         receive_error;
    reg         too_long;
    reg         slot_ok;
    reg         write_slot;

    // slots
    reg [1:0]   committed;
    reg         head_slot;

    wire data_byte = byte_valid & ~byte_end;
    wire end_mark  = byte_valid & byte_end;
    wire in_frame  = (state == FRAME) & data_byte;

    wire [31:0] crc_next;

    control_crc32 crc_step (.crc(crc), .data(byte_data), .next(crc_next));

    // position flags
    // The flags of a byte are decoded from its index one byte ahead and
    // registered, so the checksum adders see no index compare.
    localparam FLAG_IP     = 0;
    localparam FLAG_PSEUDO = 1;
    localparam FLAG_LENGTH = 2;
    localparam FLAG_UDP    = 3;
    localparam FLAG_TAIL   = 4;
    localparam FLAG_HEAD   = 5;
    localparam FLAG_PICK   = 6;
    localparam FLAG_STORE  = 7;
    localparam FLAG_EARLY  = 8;

    // flags of the byte after the one at index, with the constants moved by
    // one instead of an adder in the path
    function [8:0] rule_flags(input [10:0] at);
        begin
            rule_flags[FLAG_IP]     = ~at[0] & (at >= 11'd14) & (at <= 11'd32);
            rule_flags[FLAG_PSEUDO] = ~at[0] & (at >= 11'd26) & (at <= 11'd32);
            rule_flags[FLAG_LENGTH] = (at == 11'd38);
            rule_flags[FLAG_UDP]    = ~at[0] & (at >= 11'd34);
            rule_flags[FLAG_TAIL]   = (at >= 11'd39);
            rule_flags[FLAG_HEAD]   = (at < 11'd49);
            rule_flags[FLAG_PICK]   = (at == 11'd48);
            rule_flags[FLAG_STORE]  = (at >= 11'd49);
            rule_flags[FLAG_EARLY]  = (at < 11'd38);
        end
    endfunction

    // The flags of the byte after next are looked up in a table of the first
    // 64 positions, made from the rules at elaboration, so they cost no carry
    // chains. Beyond them only the parity changes, until the index wraps from
    // 2047 to 0.
    function [64*9-1:0] rule_table(input [10:0] shift);
        integer n;
        begin
            rule_table = {64*9{1'b0}};
            for (n = 0; n < 64; n = n + 1)
                rule_table[9*n +: 9] = rule_flags(n[10:0] + shift);
        end
    endfunction

    localparam [64*9-1:0] LATER_TABLE = rule_table(11'd1);

    function [8:0] later_flags(input [10:0] at);
        begin
            if (at[10:6] == 5'd0)
                later_flags = LATER_TABLE[9*at[5:0] +: 9];
            else if (&at)
                later_flags = rule_flags(11'd0);
            else
                later_flags = rule_flags({5'd1, 5'd0, ~at[0]});
        end
    endfunction

    // flags of bytes 0 and 1
    localparam [8:0] FIRST_FLAGS  = 9'b1_0010_0000;
    localparam [8:0] SECOND_FLAGS = rule_flags(11'd0);

    // flags_next belongs to the byte after the one being taken, so it is a
    // register too and the UDP selects below start from flops.
    reg [8:0] flags_now;
    reg [8:0] flags_next;

    // checksum words
    // udp_left counts the UDP bytes from byte 40 on once the length is known at
    // byte 39, so no byte needs a compare against the UDP end.
    // udp_inside and the UDP addend's selects belong to the byte being taken
    // and are set one byte ahead from the count that udp_left will have then.
    wire [15:0] word        = {previous, byte_data};
    reg         previous_zero;
    reg  [15:0] udp_left;
    reg         udp_inside;
    reg         add_word;
    reg         add_double;
    reg         add_last;
    reg  [10:0] store_index;

    // udp_empty, udp_one and udp_two are udp_left at 0, 1 and 2, kept beside
    // it so that neither the step nor the flags below pass the subtractor or
    // a compare of the count.
    reg         udp_empty;
    reg         udp_one;
    reg         udp_two;
    wire        udp_step      = flags_now[FLAG_TAIL] & ~udp_empty;
    wire [15:0] udp_left_less = udp_step ? udp_left - 16'd1 : udp_left;
    wire [15:0] udp_left_next = flags_now[FLAG_LENGTH] ? word - 16'd6 : udp_left_less;

    // At the length byte the count is compared through the length itself, so
    // the new byte does not pass the subtractor on its way to the flags.
    // The compares of the length with 6, 7 and 8 come from flags taken as
    // the bytes arrive.
    wire udp_left_zero = flags_now[FLAG_LENGTH] ? (previous_zero & byte_small[0]) :
                         udp_step ? udp_one : udp_empty;
    wire udp_left_one  = flags_now[FLAG_LENGTH] ? (previous_zero & byte_small[1]) :
                         udp_step ? udp_two : udp_one;
    wire udp_left_two  = flags_now[FLAG_LENGTH] ? (previous_zero & byte_small[2]) :
                         udp_step ? (udp_left == 16'd3) : udp_two;

    // The IPv4 header sums ten words and the UDP sum at most 760, so 20 and
    // 28 bits hold them before the fold.
    wire [19:0] ip_add  = flags_now[FLAG_IP] ? {4'd0, word} : 20'd0;
    // The UDP addend is the word (pseudo-header and UDP bytes), twice the word
    // (the length, which the pseudo-header repeats) or a last odd byte. Its
    // selects are one-hot registers.
    wire [16:0] udp_add = ({1'd0, word} & {17{add_word}}) |
                          ({word, 1'b0} & {17{add_double}}) |
                          ({1'd0, byte_data, 8'd0} & {17{add_last}});

    wire       inside_next = flags_now[FLAG_EARLY] | ~udp_left_zero;
    wire       last_next   = index[0] & ~flags_now[FLAG_EARLY] & udp_left_one;

    // byte path
    reg         ending;
    reg         end_damaged;
    reg         size_bad;
    reg         room_short;
    reg  [16:0] field_reach;
    reg         framed;
    reg         ip_good;
    reg         udp_good;

    // checksum folds, taken at the end mark
    // The end-around carry needs no second add: a fold with bit 16 set is at
    // most 0x10FFE, so the folded sum is 0xFFFF exactly when the fold is.
    wire [16:0] ip_fold   = {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
    wire [16:0] udp_fold  = {1'b0, udp_sum[15:0]} + {5'd0, udp_sum[27:16]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= IDLE;
            index           <= 11'd0;
            crc             <= 32'hFFFFFFFF;
            previous        <= 8'd0;
            previous_zero   <= 1'b1;
            ip_sum          <= 20'd0;
            udp_length      <= 16'd0;
            udp_operations  <= 13'h1FFE;
            udp_left        <= 16'd0;
            udp_empty       <= 1'b1;
            udp_one         <= 1'b0;
            udp_two         <= 1'b0;
            udp_inside      <= 1'b1;
            add_word        <= 1'b0;
            add_double      <= 1'b0;
            add_last        <= 1'b0;
            operation_phase <= 3'd0;
            operation_word  <= 24'd0;
            store_index     <= 11'd0;
            flags_now       <= 9'd0;
            flags_next      <= 9'd0;
            reserved_bad    <= 1'b0;
            receive_error   <= 1'b0;
            too_long        <= 1'b0;
            slot_ok         <= 1'b0;
            write_slot      <= 1'b0;
            ending          <= 1'b0;
            end_damaged     <= 1'b0;
            size_bad        <= 1'b1;
            room_short      <= 1'b0;
            framed          <= 1'b0;
            ip_good         <= 1'b0;
            udp_good        <= 1'b0;
        end else begin
            ending <= 1'b0;
            if (end_mark) begin
                ip_good    <= (ip_fold == 17'h0FFFF);
                udp_good   <= (udp_fold == 17'h0FFFF);
                room_short <= (field_reach > {6'd0, index});
            end

            case (state)
                IDLE, PREAMBLE:
                    if (data_byte) begin
                        if (byte_sfd) begin
                            state           <= FRAME;
                            index           <= 11'd0;
                            crc             <= 32'hFFFFFFFF;
                            ip_sum          <= 20'd0;
                            udp_length      <= 16'd0;
                            udp_operations  <= 13'h1FFE;
                            udp_left        <= 16'd0;
                            udp_empty       <= 1'b1;
                            udp_one         <= 1'b0;
                            udp_two         <= 1'b0;
                            udp_inside      <= 1'b1;
                            add_word        <= 1'b0;
                            add_double      <= 1'b0;
                            add_last        <= 1'b0;
                            operation_phase <= 3'd0;
                            store_index     <= 11'd0;
                            flags_now       <= FIRST_FLAGS;
                            flags_next      <= SECOND_FLAGS;
                            too_long        <= 1'b0;
                            reserved_bad    <= 1'b0;
                            receive_error   <= byte_error;
                        end else if (byte_preamble) begin
                            state <= PREAMBLE;
                        end else begin
                            state <= JUNK;
                        end
                    end else if (end_mark && state == PREAMBLE) begin
                        state        <= IDLE;
                        ending       <= 1'b1;
                        framed       <= 1'b0;
                        end_damaged  <= byte_error;
                        size_bad     <= 1'b1;
                    end
                JUNK:
                    if (end_mark) begin
                        state        <= IDLE;
                        ending       <= 1'b1;
                        framed       <= 1'b0;
                        end_damaged  <= byte_error;
                        size_bad     <= 1'b1;
                    end
                default:
                    if (end_mark) begin
                        state        <= IDLE;
                        ending       <= 1'b1;
                        framed       <= 1'b1;
                        end_damaged  <= byte_error;
                        size_bad     <= too_long | (index < 11'd64) | (index > 11'd1518);
                    end else if (data_byte) begin
                        index         <= index + 11'd1;
                        flags_now     <= flags_next;
                        flags_next    <= later_flags(index);
                        if (index == 11'd1518)
                            too_long <= 1'b1;
                        crc           <= crc_next;
                        previous      <= byte_data;
                        previous_zero <= byte_low_zero & ~byte_data[7];
                        receive_error <= receive_error | byte_error;
                        // The slot is picked just before the first operation
                        // byte, long after the previous frame was committed.
                        if (flags_now[FLAG_PICK]) begin
                            write_slot <= committed[head_slot] ? ~head_slot : head_slot;
                            slot_ok    <= ~(committed[0] & committed[1]);
                        end
                        ip_sum  <= ip_sum + ip_add;
                        if (flags_now[FLAG_LENGTH]) begin
                            udp_length     <= word;
                            udp_operations <= word[15:3] - 13'd2;
                        end
                        udp_left   <= udp_left_next;
                        udp_empty  <= udp_left_zero;
                        udp_one    <= udp_left_one;
                        udp_two    <= udp_left_two;
                        udp_inside <= inside_next;
                        add_word   <= flags_next[FLAG_PSEUDO] |
                                      (~flags_next[FLAG_LENGTH] & flags_next[FLAG_UDP] & inside_next);
                        add_double <= ~flags_next[FLAG_PSEUDO] & flags_next[FLAG_LENGTH];
                        add_last   <= ~flags_next[FLAG_PSEUDO] & ~flags_next[FLAG_LENGTH] &
                                      ~(flags_next[FLAG_UDP] & inside_next) & last_next;
                        if (flags_now[FLAG_STORE]) begin
                            if (store_index != 11'h7FF)
                                store_index <= store_index + 11'd1;
                            operation_phase <= operation_phase + 3'd1;
                            operation_word  <= {operation_word[15:0], byte_data};
                            if (udp_inside &&
                                ((operation_phase == 3'd0 && !byte_low_zero) ||
                                 (operation_phase == 3'd1 && !(byte_low_zero && !byte_data[7]))))
                                reserved_bad <= 1'b1;
                        end
                    end
            endcase
        end
    end

    // UDP sum
    // The addend is registered before it is added, so the 28-bit carry chain
    // starts at flip-flops. The sum then lags the bytes by a cycle, which the
    // end mark never sees: the FCS follows the last UDP byte, and a UDP length
    // that reaches past the IPv4 packet or the frame fails the header check
    // with or without the sum.
    reg [16:0] udp_addend;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            udp_addend <= 17'd0;
            udp_sum    <= 28'd0;
        end else begin
            udp_addend <= (state == FRAME && data_byte) ? udp_add : 17'd0;
            if ((state == IDLE || state == PREAMBLE) && data_byte && byte_sfd)
                udp_sum <= 28'd17;
            else
                udp_sum <= udp_sum + {11'd0, udp_addend};
        end
    end

    // kept header bytes
    // The header shifts a cycle after its byte is taken, from a registered
    // enable, because the enable drives 400 flip-flops and did not meet
    // 167 MHz on grade 7 through the frame state. The kept bytes end at
    // byte 49, and a frame shorter than 64 bytes fails its size check first,
    // so the delay is never seen.
    reg       head_take;
    reg [7:0] head_byte;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head_take <= 1'b0;
            head_byte <= 8'd0;
            head      <= 400'd0;
        end else begin
            head_take <= (state == FRAME) & data_byte & flags_now[FLAG_HEAD];
            head_byte <= byte_data;
            if (head_take)
                head <= {head[391:0], head_byte};
        end
    end

    // operation store, two slots of 256 words
    // A frame writes only into a slot that the engine does not read, so a read
    // and a write of one address never meet. The engine gets a word two
    // cycles after its address, through the RAM's output register.
    // store_index counts operation bytes, and a frame longer than 128
    // operations writes nothing past its slot.
    wire store_write = in_frame & slot_ok & flags_now[FLAG_STORE] & (store_index[1:0] == 2'd3) &
                       ~store_index[10];

    control_block_ram #(.ADDRESS_BITS(9)) store (
        .clk_write    (clk),
        .write_enable (store_write),
        .write_address({write_slot, store_index[9:2]}),
        .write_data   ({operation_word, byte_data}),
        .clk_read     (clk),
        .read_address ({head_slot, operation_address}),
        .read_data    (operation_data)
    );

    // field checks, in the order of the drop counters
    function [7:0] field(input [399:0] bytes, input integer position);
        field = bytes[8*(49 - position) +: 8];
    endfunction

    wire [47:0] destination = {field(head, 0), field(head, 1), field(head, 2),
                               field(head, 3), field(head, 4), field(head, 5)};
    wire [47:0] source      = {field(head, 6), field(head, 7), field(head, 8),
                               field(head, 9), field(head, 10), field(head, 11)};
    wire [15:0] ether_type  = {field(head, 12), field(head, 13)};
    wire [15:0] total       = {field(head, 16), field(head, 17)};
    wire [13:0] fragment    = {head[8*(49 - 20) +: 6], field(head, 21)};
    wire [31:0] source_ip   = {field(head, 26), field(head, 27), field(head, 28), field(head, 29)};
    wire [31:0] target_ip   = {field(head, 30), field(head, 31), field(head, 32), field(head, 33)};
    wire [15:0] source_port = {field(head, 34), field(head, 35)};
    wire [15:0] target_port = {field(head, 36), field(head, 37)};
    wire [15:0] udp_check   = {field(head, 40), field(head, 41)};
    wire [15:0] magic       = {field(head, 42), field(head, 43)};
    wire [7:0]  version     = field(head, 44);
    wire [7:0]  flags       = field(head, 45);
    wire [15:0] sequence_number = {field(head, 46), field(head, 47)};
    wire [15:0] count       = {field(head, 48), field(head, 49)};

    wire [47:0] arp_sha     = {field(head, 22), field(head, 23), field(head, 24),
                               field(head, 25), field(head, 26), field(head, 27)};
    wire [31:0] arp_spa     = {field(head, 28), field(head, 29), field(head, 30), field(head, 31)};
    wire [31:0] arp_tpa     = {field(head, 38), field(head, 39), field(head, 40), field(head, 41)};

    wire        is_arp = (ether_type == 16'h0806);
    wire        is_ip  = (ether_type == 16'h0800);
    wire        ours   = (destination == MAC_ADDRESS);
    wire        broadcast = (destination == 48'hFFFFFFFFFFFF);
    wire        arp_request = ({field(head, 14), field(head, 15)} == 16'h0001) &
                              ({field(head, 16), field(head, 17)} == 16'h0800) &
                              (field(head, 18) == 8'd6) & (field(head, 19) == 8'd4) &
                              ({field(head, 20), field(head, 21)} == 16'h0001) &
                              (arp_tpa == IP_ADDRESS);

    // end of frame, stage 0: field compares
    // They are registered in every cycle, and the end mark's cycle leaves
    // them as the frame had them, since no byte moves the head then.
    reg        field_arp;
    reg        field_ip;
    reg        field_address;
    reg        field_arp_request;
    reg        field_udp_target;
    reg        field_shape;
    reg        field_udp_zero;
    reg        field_protocol;
    reg        field_fcs;
    reg [16:0] field_udp_room;
    reg        field_udp_long;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            field_arp         <= 1'b0;
            field_ip          <= 1'b0;
            field_address     <= 1'b0;
            field_arp_request <= 1'b0;
            field_udp_target  <= 1'b0;
            field_shape       <= 1'b0;
            field_udp_zero    <= 1'b0;
            field_protocol    <= 1'b0;
            field_fcs         <= 1'b0;
            field_reach       <= 17'd0;
            field_udp_room    <= 17'd0;
            field_udp_long    <= 1'b0;
        end else begin
            field_arp         <= is_arp;
            field_ip          <= is_ip;
            field_address     <= is_arp ? (ours | broadcast) : ours;
            field_arp_request <= arp_request;
            field_udp_target  <= (field(head, 23) == 8'd17) & (target_ip == IP_ADDRESS) &
                                 (target_port == UDP_PORT);
            field_shape       <= (field(head, 14) == 8'h45) & (fragment == 14'd0) & (total >= 16'd28) &
                                 (udp_length >= 16'd8);
            field_udp_zero    <= (udp_check == 16'd0);
            // The length check uses the operation count that the UDP length
            // implies, (length - 16) / 8, worked out when the length arrived.
            field_protocol    <= (udp_length[2:0] == 3'd0) & (udp_operations == count[12:0]) &
                                 (count[15:13] == 3'd0) &
                                 (magic == 16'h5343) & (version == 8'd1) & ((flags & 8'hFD) == 8'd0) &
                                 (count != 16'd0) & (count <= 16'd128);
            field_fcs         <= (crc == 32'hDEBB20E3);
            // These three settle from header fields long before the end
            // mark of any frame of 64 bytes or more, and a shorter frame
            // fails the size check first.
            field_reach       <= {1'b0, total} + 17'd18;
            field_udp_room    <= {1'b0, total} - 17'd20;
            field_udp_long    <= ({1'b0, udp_length} > field_udp_room);
        end
    end

    // end of frame, stage 1: each check on its own
    // The outcome is registered here too, so that stage 2 takes a slot or
    // the ARP reply from one register rather than from the six checks.
    wire [5:0] checks;

    assign checks[DROP_SIZE] = ~framed | end_damaged | receive_error | size_bad;

    assign checks[DROP_FCS] = ~field_fcs;

    assign checks[DROP_OTHER] = ~field_address | (field_arp ? ~field_arp_request :
                                                  field_ip  ? ~field_udp_target : 1'b1);

    assign checks[DROP_HEADER] = ~field_arp &
                                 (~field_shape | room_short | ~ip_good | field_udp_long |
                                  (~field_udp_zero & ~udp_good));

    assign checks[DROP_PROTOCOL] = ~field_arp & (~field_protocol | reserved_bad);

    assign checks[DROP_BUSY] = field_arp ? arp_valid : ~slot_ok;

    reg [5:0] failed;
    reg       evaluate;
    reg       take_slot;
    reg       take_arp;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            failed    <= 6'd0;
            evaluate  <= 1'b0;
            take_slot <= 1'b0;
            take_arp  <= 1'b0;
        end else begin
            evaluate  <= ending;
            failed    <= checks;
            take_slot <= ending & ~field_arp & (checks == 6'd0);
            take_arp  <= ending & field_arp & (checks == 6'd0);
        end
    end

    // end of frame, stage 2: count, drop or take
    wire [5:0] first_failure = failed & ~(failed - 6'd1);

    // slot fields
    reg [47:0] slot_mac      [0:1];
    reg [31:0] slot_ip       [0:1];
    reg [15:0] slot_port     [0:1];
    reg [7:0]  slot_flags    [0:1];
    reg [15:0] slot_sequence [0:1];
    reg [7:0]  slot_count    [0:1];

    always @(posedge clk) begin
        if (take_slot) begin
            slot_mac[write_slot]      <= source;
            slot_ip[write_slot]       <= source_ip;
            slot_port[write_slot]     <= source_port;
            slot_flags[write_slot]    <= flags;
            slot_sequence[write_slot] <= sequence_number;
            slot_count[write_slot]    <= count[7:0];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            committed      <= 2'b00;
            head_slot      <= 1'b0;
            arp_valid      <= 1'b0;
            arp_mac        <= 48'd0;
            arp_sender_mac <= 48'd0;
            arp_sender_ip  <= 32'd0;
            frame_pulse    <= 1'b0;
            drop_pulse     <= 6'd0;
        end else begin
            frame_pulse <= evaluate;
            drop_pulse  <= evaluate ? first_failure : 6'd0;

            if (request_done) begin
                committed[head_slot] <= 1'b0;
                head_slot            <= ~head_slot;
            end
            if (take_slot) begin
                committed[write_slot] <= 1'b1;
                if (!committed[head_slot])
                    head_slot <= write_slot;
            end

            if (arp_take)
                arp_valid <= 1'b0;
            if (take_arp) begin
                arp_valid      <= 1'b1;
                arp_mac        <= source;
                arp_sender_mac <= arp_sha;
                arp_sender_ip  <= arp_spa;
            end
        end
    end

    assign request_valid    = committed[head_slot];
    assign request_mac      = slot_mac[head_slot];
    assign request_ip       = slot_ip[head_slot];
    assign request_port     = slot_port[head_slot];
    assign request_flags    = slot_flags[head_slot];
    assign request_sequence = slot_sequence[head_slot];
    assign request_count    = slot_count[head_slot];

endmodule
