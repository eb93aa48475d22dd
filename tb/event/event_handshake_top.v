// Four hit decoders and the event unit, for out-of-context timing of their handshake
module event_handshake_top #(
    parameter integer CORES = 12
) (
    input  wire              clk_core,
    input  wire              rst_core,
    input  wire [3:0]        word_valid,
    input  wire [4*32-1:0]   word_data,
    output wire [3:0]        word_ready,
    input  wire [3:0]        link_down,
    output wire [23:0]       core_in_valid,
    output wire [23:0]       core_in_desc,
    output wire [24*32-1:0]  core_in_data,
    input  wire [23:0]       core_slot_free,
    input  wire [23:0]       core_idle,
    input  wire [23:0]       core_done_valid,
    input  wire [24*64-1:0]  core_done_desc,
    output wire [23:0]       core_done_ready,
    output wire [1:0]        cmd_wr_en,
    output wire [2*36-1:0]   cmd_wr_data,
    input  wire [1:0]        cmd_wr_full,
    output wire [1:0]        free_rd_en,
    input  wire [2*21-1:0]   free_rd_data,
    input  wire [1:0]        free_rd_empty,
    input  wire              out_in_reset,
    output wire [4*7-1:0]    decoder_count_pulse,
    output wire [15:0]       event_count_pulse
);

    wire [3:0]   dec_valid;
    wire [135:0] dec_data;
    wire [3:0]   dec_ready;
    wire [3:0]   dec_commit;

    // ports past the 12-core pool of the full image are tied off
    wire [23:0]      slot_free, idle, done_valid;
    wire [24*64-1:0] done_desc;
    assign slot_free  = core_slot_free & {{(24-CORES){1'b0}}, {CORES{1'b1}}};
    assign idle       = core_idle & {{(24-CORES){1'b0}}, {CORES{1'b1}}};
    assign done_valid = core_done_valid & {{(24-CORES){1'b0}}, {CORES{1'b1}}};
    assign done_desc  = core_done_desc & {{(24-CORES)*64{1'b0}}, {CORES*64{1'b1}}};

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : decoder
            hit_decoder #(.LINK(link)) u_hit_decoder (
                .clk         (clk_core),
                .rst         (rst_core),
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

    event_unit u_event_unit (
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .dec_valid       (dec_valid),
        .dec_data        (dec_data),
        .dec_ready       (dec_ready),
        .dec_commit      (dec_commit),
        .link_down       (link_down),
        .core_in_valid   (core_in_valid),
        .core_in_desc    (core_in_desc),
        .core_in_data    (core_in_data),
        .core_slot_free  (slot_free),
        .core_idle       (idle),
        .core_done_valid (done_valid),
        .core_done_desc  (done_desc),
        .core_done_ready (core_done_ready),
        .cmd_wr_en       (cmd_wr_en),
        .cmd_wr_data     (cmd_wr_data),
        .cmd_wr_full     (cmd_wr_full),
        .free_rd_en      (free_rd_en),
        .free_rd_data    (free_rd_data),
        .free_rd_empty   (free_rd_empty),
        .out_in_reset    (out_in_reset),
        .count_pulse     (event_count_pulse)
    );

endmodule
