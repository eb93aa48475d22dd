// Eth-domain registers, counters and timed resets
// SOFT_RESET, the eth reset pulse and the PHY reset are cleared only by por,
// because an eth reset must leave them as they are. The pulses start when the
// transmitter reports that the reply of the request that asked for them has
// left.
module control_eth_registers #(
    parameter [47:0] MAC_ADDRESS      = 48'h025343000001,
    parameter [31:0] IP_ADDRESS       = 32'hC0A80A32,
    parameter [15:0] UDP_PORT         = 16'd50100,
    parameter [31:0] BUILD_ID         = 32'd0,
    parameter [7:0]  SPEED_GRADE      = 8'd8,
    parameter [7:0]  CORES            = 8'd24,
    parameter [11:0] CYCLE_CAP        = 12'd512,
    parameter [8:0]  MODULE_HITS      = 9'd256,
    parameter [20:0] PHY_RESET_CYCLES = 21'd1250000
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          por,

    input  wire          access,
    input  wire          write,
    input  wire [7:0]    address,
    // no register uses bits 31 to 27
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]   write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg           read_done,
    output reg  [2:0]    read_status,
    output reg  [31:0]   read_data,
    output wire          reset_eth_written,
    output wire          reset_phy_written,

    output wire [6:0]    soft_reset,
    input  wire          reset_eth_start,
    input  wire          reset_phy_start,
    output reg           eth_phy_rst_n,

    input  wire [5:0]    domain_in_reset,
    input  wire [3:0]    clock_running,
    input  wire [5:0]    domain_blocked,

    output wire          mdio_start,
    input  wire          mdio_running,
    input  wire [15:0]   mdio_read_data,

    input  wire          executed,
    input  wire [15:0]   last_sequence,

    input  wire          frame_pulse,
    input  wire [5:0]    drop_pulse,
    input  wire          arp_sent_pulse,
    input  wire          request_pulse,
    input  wire          repeat_pulse,
    input  wire          sequence_error_pulse,
    input  wire          operation_error_pulse,
    input  wire          timeout_pulse,
    input  wire          sent_pulse,

    output reg  [4:0]    spy_arm,
    output reg  [4:0]    spy_freeze,
    output wire [5*2-1:0]  spy_trigger,
    output wire [5*11-1:0] spy_post,
    output wire [5*24-1:0] spy_event,
    output wire          spy_link,
    input  wire [5*2-1:0]  spy_state,
    input  wire [4:0]    spy_wrapped,
    input  wire [5*11-1:0] spy_gray,
    input  wire [4:0]    spy_arm_pending,
    input  wire [4:0]    spy_freeze_pending,
    input  wire [4:0]    spy_clock_stopped,
    input  wire [4:0]    spy_in_reset,
    output wire [4:0]    spy_busy
);

    localparam [2:0] STATUS_DONE      = 3'd0;
    localparam [2:0] STATUS_NONE      = 3'd1;
    localparam [2:0] STATUS_READ_ONLY = 3'd2;
    localparam [2:0] STATUS_BUSY      = 3'd6;

    localparam [7:0] ID_ADDRESS        = 8'h00;
    localparam [7:0] VERSION_ADDRESS   = 8'h01;
    localparam [7:0] BUILD_ADDRESS     = 8'h02;
    localparam [7:0] LIMITS_ADDRESS    = 8'h03;
    localparam [7:0] SOFT_ADDRESS      = 8'h04;
    localparam [7:0] DOMAIN_ADDRESS    = 8'h05;
    localparam [7:0] PHY_ADDRESS       = 8'h06;
    localparam [7:0] MDIO_COMMAND      = 8'h07;
    localparam [7:0] MDIO_STATUS       = 8'h08;
    localparam [7:0] MAC_HIGH_ADDRESS  = 8'h09;
    localparam [7:0] MAC_LOW_ADDRESS   = 8'h0A;
    localparam [7:0] IP_ADDRESS_REG    = 8'h0B;
    localparam [7:0] PORT_ADDRESS      = 8'h0C;
    localparam [7:0] SEQUENCE_ADDRESS  = 8'h0D;
    localparam [7:0] CLEAR_ADDRESS     = 8'h0F;

    // write decode, a cycle ahead
    // The engine puts the address on the bus a cycle before it starts the
    // access, so the targets and the status are decoded from it into registers
    // and the access cycle only gates them.
    reg [2:0] status_decode;
    reg [2:0] status_early;
    reg       target_soft;
    reg       target_phy;
    reg       target_mdio;
    reg       target_clear;
    reg       target_counter;
    reg [4:0] target_control;
    reg [4:0] target_event;

    // write_early is a write that the decode found allowed, so the access
    // cycle adds only the MDIO busy check, which can change at any time.
    reg        write_early;
    wire [2:0] status = (target_mdio && write && mdio_running) ? STATUS_BUSY : status_early;
    wire       write_ok = access & write_early & ~(target_mdio & mdio_running);

    // soft resets and the eth pulse
    reg [5:0] hold;
    reg       eth_pending;
    reg [8:0] eth_pulse;

    always @(posedge clk or posedge por) begin
        if (por) begin
            hold        <= 6'd0;
            eth_pending <= 1'b0;
            eth_pulse   <= 9'd0;
        end else begin
            if (write_ok && target_soft) begin
                hold <= write_data[5:0];
                if (write_data[6])
                    eth_pending <= 1'b1;
            end
            if (reset_eth_start) begin
                eth_pending <= 1'b0;
                eth_pulse   <= 9'd256;
            end else if (eth_pulse != 9'd0) begin
                eth_pulse <= eth_pulse - 9'd1;
            end
        end
    end

    reg eth_pulse_out;

    always @(posedge clk or posedge por) begin
        if (por)
            eth_pulse_out <= 1'b0;
        else
            eth_pulse_out <= reset_eth_start | (eth_pulse > 9'd1);
    end

    assign soft_reset        = {eth_pulse_out, hold};
    assign reset_eth_written = write_ok & target_soft & write_data[6];

    // PHY reset, low through por and for PHY_RESET_CYCLES after it or a request
    // phy_done is phy_timer == 0 kept as a register, so that the start, which
    // comes from the far side of the transmitter, meets only one gate on its
    // way to the timer's enables.
    reg        phy_pending;
    reg [20:0] phy_timer;
    reg        phy_done;

    always @(posedge clk or posedge por) begin
        if (por) begin
            phy_pending   <= 1'b0;
            phy_timer     <= PHY_RESET_CYCLES;
            phy_done      <= (PHY_RESET_CYCLES == 0);
            eth_phy_rst_n <= 1'b0;
        end else begin
            if (write_ok && target_phy && write_data[0])
                phy_pending <= 1'b1;
            if (reset_phy_start) begin
                phy_pending <= 1'b0;
                phy_timer   <= PHY_RESET_CYCLES;
                phy_done    <= (PHY_RESET_CYCLES == 0);
            end else if (!phy_done) begin
                phy_timer <= phy_timer - 21'd1;
                phy_done  <= (phy_timer == 21'd1);
            end
            eth_phy_rst_n <= phy_done & ~reset_phy_start;
        end
    end

    assign reset_phy_written = write_ok & target_phy & write_data[0];

    // MDIO command
    assign mdio_start = write_ok & target_mdio;

    // counters, 0x10 to 0x1D in address order, in a counter bank
    wire clear = write_ok & target_clear & write_data[0];
    wire [13:0] steps = {sent_pulse, timeout_pulse, operation_error_pulse, sequence_error_pulse,
                         repeat_pulse, request_pulse, arp_sent_pulse, drop_pulse, frame_pulse};

    // The bank is asked from the cycle after the access, through counter_wait
    // alone, so that the bus start does not run on into the bank's steal.
    reg         counter_wait;
    wire        counter_read = access & ~write & target_counter;
    wire        counter_grant;
    wire        counter_answer;
    wire [31:0] counter_value;

    // wrap: RX_FRAMES, ARP_REPLIES, REQUESTS, TX_FRAMES
    // 14 counters: samples at most 14 + 2 = 16 cycles apart, 2^5 - 2 = 30
    control_counter_bank #(
        .COUNTERS     (14),
        .INDEX_BITS   (4),
        .PRESCALE_BITS(5),
        .GROUPS       (1),
        .GROUP_FIRST  (8'd0),
        .SATURATE     (14'h1E7E),
        .REQUESTERS   (1),
        .BLOCK_RAM    (0)
    ) bank (
        .clk          (clk),
        .rst          (rst),
        .group_reset  (rst),
        .group_clear  (clear),
        .step         (steps),
        .request      (counter_wait),
        .request_index(address[3:0]),
        .grant        (counter_grant),
        .answer       (counter_answer),
        .result       (counter_value)
    );

    always @(posedge clk or posedge rst) begin
        if (rst)
            counter_wait <= 1'b0;
        else if (counter_grant)
            counter_wait <= 1'b0;
        else if (counter_read)
            counter_wait <= 1'b1;
    end

    // spy control, three registers per spy from 0x20
    wire [2:0] spy_index  = address[4:2];
    // The ranges are matched bit by bit, because yosys makes a range compare
    // into a carry chain, which was the deepest part of the decode.
    wire       spy_space  = (address[7:4] == 4'h2) | (address[7:2] == 6'b001100);
    wire [1:0] spy_offset = address[1:0];
    reg        link;

    wire [5*32-1:0] control_value;
    wire [5*32-1:0] event_value;
    wire [5*32-1:0] status_value;

    genvar spy;
    generate
        for (spy = 0; spy < 5; spy = spy + 1) begin : control
            reg [1:0]  trigger;
            reg [10:0] post;
            reg [23:0] trigger_event;

            wire write_control = write_ok & target_control[spy];

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    trigger       <= 2'd0;
                    post          <= 11'd0;
                    trigger_event <= 24'd0;
                end else begin
                    if (write_control) begin
                        trigger <= write_data[5:4];
                        post    <= write_data[26:16];
                    end
                    if (write_ok && target_event[spy])
                        trigger_event <= write_data[23:0];
                end
            end

            // the strobes follow the fields by a cycle, so the spy takes the
            // settings of this write
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    spy_arm[spy]    <= 1'b0;
                    spy_freeze[spy] <= 1'b0;
                end else begin
                    spy_arm[spy]    <= write_control & write_data[0];
                    spy_freeze[spy] <= write_control & write_data[1] & ~write_data[0];
                end
            end

            assign spy_trigger[2*spy +: 2] = trigger;
            assign spy_post[11*spy +: 11]  = post;
            assign spy_event[24*spy +: 24] = trigger_event;

            // A window read must wait while the spy runs or an arm is on its
            // way, unless the capture clock has stopped. The flag is a cycle
            // old, which is safe because an arm is written at least eight
            // cycles before the next access starts.
            reg busy;

            always @(posedge clk or posedge rst) begin
                if (rst)
                    busy <= 1'b0;
                else
                    busy <= ~spy_clock_stopped[spy] &
                            ((spy_state[2*spy +: 2] == 2'd1) | (spy_state[2*spy +: 2] == 2'd2) |
                             spy_arm_pending[spy] | spy_arm[spy]);
            end

            assign spy_busy[spy] = busy;

            assign control_value[32*spy +: 32] = {5'd0, post, 7'd0, (spy == 4) ? link : 1'b0, 2'd0,
                                                  trigger, 2'd0,
                                                  spy_freeze_pending[spy] | spy_freeze[spy],
                                                  spy_arm_pending[spy] | spy_arm[spy]};
            assign event_value[32*spy +: 32]   = {8'd0, trigger_event};
            assign status_value[32*spy +: 32]  = {5'd0, spy_gray[11*spy +: 11], 11'd0,
                                                  spy_in_reset[spy], spy_clock_stopped[spy],
                                                  spy_wrapped[spy], spy_state[2*spy +: 2]};
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst)
            link <= 1'b0;
        else if (write_ok && target_control[4])
            link <= write_data[8];
    end

    assign spy_link = link;

    // One select line per spy register, decoded a cycle ahead like the write
    // targets, so the read is an AND-OR of the fields. The write address stays
    // in Gray code up to the last read stage.
    reg [14:0] spy_select;
    reg [31:0] spy_selected;
    integer    spy_source;

    always @(*) begin
        spy_selected = 32'd0;
        for (spy_source = 0; spy_source < 5; spy_source = spy_source + 1)
            spy_selected = spy_selected |
                           (control_value[32*spy_source +: 32] & {32{spy_select[3*spy_source]}}) |
                           (event_value[32*spy_source +: 32] & {32{spy_select[3*spy_source + 1]}}) |
                           (status_value[32*spy_source +: 32] & {32{spy_select[3*spy_source + 2]}});
    end

    // read and write decode
    wire [31:0] domain_status = {10'd0, domain_blocked, 4'd0, clock_running, 2'd0, domain_in_reset};

    // read decode
    // The address is decoded into registers in the cycle before the access,
    // like the write targets: the status, the constant registers' word and
    // one select line per variable register. The access cycle then takes an
    // AND-OR of the variable values, so no path runs from the address through
    // the whole register map.
    // Both checks are a choice by the high nibble among terms of the low one.
    // The nibble terms are kept as LUT outputs, because abc otherwise shares
    // them with the rest of the decode, which left the status seven LUTs deep.
    wire       counter_space = (address[7:4] == 4'h1) & (address[3:1] != 3'b111);
    wire       spy_register  = spy_space & (spy_offset != 2'd3);
    wire [3:0] low           = address[3:0];

    (* keep *) wire [3:0] high_space   = {address[7:4] == 4'h3, address[7:4] == 4'h2,
                                          address[7:4] == 4'h1, address[7:4] == 4'h0};
    (* keep *) wire [3:0] low_valid    = {(low[3:2] == 2'd0) & (low[1:0] != 2'd3), low[1:0] != 2'd3,
                                          low[3:1] != 3'b111, low != 4'hE};
    (* keep *) wire [3:0] low_writable = {(low[3:2] == 2'd0) & ~low[1], ~low[1], 1'b0,
                                          (low == SOFT_ADDRESS[3:0]) | (low == PHY_ADDRESS[3:0]) |
                                          (low == MDIO_COMMAND[3:0]) | (low == CLEAR_ADDRESS[3:0])};

    wire valid_address = |(high_space & low_valid);
    wire writable      = |(high_space & low_writable);
    wire read_only     = |(high_space & low_valid & ~low_writable);

    always @(*) begin
        if (!valid_address)
            status_decode = STATUS_NONE;
        else if (write && read_only)
            status_decode = STATUS_READ_ONLY;
        else
            status_decode = STATUS_DONE;
    end

    reg [31:0] constant_word;

    always @(*) begin
        case (address)
            ID_ADDRESS:       constant_word = 32'h53434C55;
            VERSION_ADDRESS:  constant_word = {16'd1, SPEED_GRADE, CORES};
            BUILD_ADDRESS:    constant_word = BUILD_ID;
            LIMITS_ADDRESS:   constant_word = {4'd0, CYCLE_CAP, 7'd0, MODULE_HITS};
            MAC_HIGH_ADDRESS: constant_word = {16'd0, MAC_ADDRESS[47:32]};
            MAC_LOW_ADDRESS:  constant_word = MAC_ADDRESS[31:0];
            IP_ADDRESS_REG:   constant_word = IP_ADDRESS;
            PORT_ADDRESS:     constant_word = {16'd0, UDP_PORT};
            default:          constant_word = 32'd0;
        endcase
    end

    reg [31:0] fixed_constant;
    reg        select_soft;
    reg        select_domain;
    reg        select_phy;
    reg        select_mdio;
    reg        select_sequence;
    reg        select_spy;
    reg        select_gray;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fixed_constant  <= 32'd0;
            select_soft     <= 1'b0;
            select_domain   <= 1'b0;
            select_phy      <= 1'b0;
            select_mdio     <= 1'b0;
            select_sequence <= 1'b0;
            select_spy      <= 1'b0;
            select_gray     <= 1'b0;
        end else begin
            fixed_constant  <= constant_word;
            select_soft     <= (address == SOFT_ADDRESS);
            select_domain   <= (address == DOMAIN_ADDRESS);
            select_phy      <= (address == PHY_ADDRESS);
            select_mdio     <= (address == MDIO_STATUS);
            select_sequence <= (address == SEQUENCE_ADDRESS);
            select_spy      <= spy_register;
            select_gray     <= spy_register & (spy_offset == 2'd2);
        end
    end

    wire [31:0] fixed_data = fixed_constant |
                             ({25'd0, eth_pending | eth_pulse_out, hold} & {32{select_soft}}) |
                             (domain_status & {32{select_domain}}) |
                             ({31'd0, phy_pending | ~eth_phy_rst_n} & {32{select_phy}}) |
                             ({mdio_running, 15'd0, mdio_read_data} & {32{select_mdio}}) |
                             ({15'd0, executed, last_sequence} & {32{select_sequence}});

    integer spy_target;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            status_early   <= STATUS_NONE;
            write_early    <= 1'b0;
            target_soft    <= 1'b0;
            target_phy     <= 1'b0;
            target_mdio    <= 1'b0;
            target_clear   <= 1'b0;
            target_counter <= 1'b0;
            target_control <= 5'd0;
            target_event   <= 5'd0;
            spy_select     <= 15'd0;
        end else begin
            status_early <= status_decode;
            write_early  <= write & valid_address & writable;
            target_soft  <= (address == SOFT_ADDRESS);
            target_phy   <= (address == PHY_ADDRESS);
            target_mdio  <= (address == MDIO_COMMAND);
            target_clear <= (address == CLEAR_ADDRESS);
            target_counter <= counter_space;
            for (spy_target = 0; spy_target < 5; spy_target = spy_target + 1) begin
                target_control[spy_target] <= spy_space && (spy_index == spy_target[2:0]) && (spy_offset == 2'd0);
                target_event[spy_target]   <= spy_space && (spy_index == spy_target[2:0]) && (spy_offset == 2'd1);
                spy_select[3*spy_target]     <= spy_space && (spy_index == spy_target[2:0]) && (spy_offset == 2'd0);
                spy_select[3*spy_target + 1] <= spy_space && (spy_index == spy_target[2:0]) && (spy_offset == 2'd1);
                spy_select[3*spy_target + 2] <= spy_space && (spy_index == spy_target[2:0]) && (spy_offset == 2'd2);
            end
        end
    end

    // read, in two registered stages
    // The first stage takes every value in the cycle of the access, and with
    // it the choice of source as one-hot lines. The second stage only ORs the
    // chosen words, to keep the path from the bus address short. A counter
    // read is answered instead by the bank, a few cycles later, with the value
    // at the start of the cycle in which the bank sampled it.
    reg        stage_valid;
    reg [2:0]  stage_status;
    reg        stage_use_fixed;
    reg        stage_use_spy;
    reg        stage_use_binary;
    reg [31:0] stage_fixed;
    reg [31:0] stage_spy;
    reg [10:0] binary;
    integer    bit_index;

    wire stage_take = access & ~counter_read & (status == STATUS_DONE);

    // each bit its own XOR tree, since a chain of ten XORs was the deepest
    // path of the read
    always @(*) begin
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1)
            binary[bit_index] = ^(stage_spy[26:16] >> bit_index);
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_valid      <= 1'b0;
            stage_status     <= STATUS_DONE;
            stage_use_fixed  <= 1'b0;
            stage_use_spy    <= 1'b0;
            stage_use_binary <= 1'b0;
            stage_fixed      <= 32'd0;
            stage_spy        <= 32'd0;
            read_done        <= 1'b0;
            read_status      <= STATUS_DONE;
        end else begin
            stage_valid      <= access & ~counter_read;
            stage_status     <= status;
            stage_use_fixed  <= stage_take & ~select_spy;
            stage_use_spy    <= stage_take & select_spy;
            stage_use_binary <= stage_take & select_gray;
            stage_fixed      <= fixed_data;
            stage_spy        <= spy_selected;

            read_done <= stage_valid | counter_answer;
            if (counter_answer)
                read_status <= STATUS_DONE;
            else
                read_status <= stage_status;
        end
    end

    wire [31:0] spy_word = {stage_spy[31:27], stage_use_binary ? binary : stage_spy[26:16],
                            stage_spy[15:0]};

    // The read data is zero except in the cycle of read_done, so the bus
    // needs no gate for it.
    always @(posedge clk) begin
        if (counter_answer)
            read_data <= counter_value;
        else
            read_data <= (stage_fixed & {32{stage_use_fixed}}) | (spy_word & {32{stage_use_spy}});
    end

endmodule
