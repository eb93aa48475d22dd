// Event unit: input slices, event table, module dispatch and event-order merger.

module event_unit (
    input  wire              clk_core,
    input  wire              rst_core,
    input  wire [3:0]        dec_valid,
    input  wire [4*34-1:0]   dec_data,
    output wire [3:0]        dec_ready,
    output wire [3:0]        dec_commit,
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
    output wire [15:0]       count_pulse,

    // control port status
    output wire [45:0]       status_pulse,
    output wire [8:0]        status_clusters,
    output wire [7:0]        status_link_state,
    output wire [4*24-1:0]   status_last_header,
    output wire [7:0]        status_open,
    output wire [24:0]       status_oldest,
    output wire [24:0]       status_newest
);

    wire [3:0]     table_take, dispatch_take;
    wire [3:0]     link_is_down, link_inside;
    wire [15:0]    link_tag;
    wire [3:0]     link_touched;
    wire           commit_valid, commit_overflow;
    wire [3:0]     commit_tag;
    wire           pop_valid, pop_cap;
    wire [3:0]     pop_tag;
    wire [1:0]     pass_valid, mark_valid;
    wire [7:0]     pass_tag, mark_tag;
    wire [23:0]    newest, restart_number;
    wire           newest_valid, restart_load;
    wire [15:0]    ent_open, ent_skipped, ent_overflow, ent_cap, ent_dropped, ent_idle;
    wire [63:0]    ent_member, ent_done, ent_error;
    wire           free_valid;
    wire [4:0]     free_core;
    wire [15:0]    free_blocks;
    wire           oldest_valid;
    wire [3:0]     oldest_tag;
    wire [3:0]     pulse_refused, pulse_table_drop, pulse_dispatch_drop, pulse_sync;
    wire           pulse_open, pulse_stale;
    wire [1:0]     pulse_error;
    wire [3:0]     pulse_header, pulse_skip, pulse_error_share, pulse_old, pulse_far, pulse_rejoin;
    wire           pulse_closed, pulse_error_event, pulse_drop_event, pulse_cap, pulse_split;
    wire [3:0]     commit_overflow_k, taken_hit;

    // input slices
    wire [3:0]     item_valid;
    wire [4*34-1:0] item_data;
    wire [4*4-1:0] item_info;
    wire [4*4-1:0] item_blocks;
    wire [3:0]     item_event = {item_info[15], item_info[11], item_info[7], item_info[3]};
    wire [3:0]     item_take = table_take | dispatch_take;

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_slice
            event_slice u_slice (
                .clk       (clk_core),
                .rst       (rst_core),
                .link_down (link_down[link]),
                .in_valid  (dec_valid[link]),
                .in_data   (dec_data[34*link +: 34]),
                .in_ready  (dec_ready[link]),
                .commit    (dec_commit[link]),
                .commit_overflow (commit_overflow_k[link]),
                .taken_hit (taken_hit[link]),
                .out_valid (item_valid[link]),
                .out_data  (item_data[34*link +: 34]),
                .out_info  (item_info[4*link +: 4]),
                .out_blocks (item_blocks[4*link +: 4]),
                .out_take  (item_take[link])
            );
        end
    endgenerate

    event_table u_table (
        .clk             (clk_core),
        .rst             (rst_core),
        .dec_valid       (item_valid),
        .dec_data        (item_data),
        .dec_event       (item_event),
        .link_down       (link_down),
        .take            (table_take),
        .link_is_down    (link_is_down),
        .link_inside     (link_inside),
        .link_tag        (link_tag),
        .link_touched    (link_touched),
        .commit_valid    (commit_valid),
        .commit_tag      (commit_tag),
        .commit_overflow (commit_overflow),
        .pop_valid       (pop_valid),
        .pop_tag         (pop_tag),
        .pop_cap         (pop_cap),
        .pass_valid      (pass_valid),
        .pass_tag        (pass_tag),
        .mark_valid      (mark_valid),
        .mark_tag        (mark_tag),
        .newest          (newest),
        .newest_valid    (newest_valid),
        .ent_open        (ent_open),
        .ent_member      (ent_member),
        .ent_done        (ent_done),
        .ent_error       (ent_error),
        .ent_skipped     (ent_skipped),
        .ent_overflow    (ent_overflow),
        .ent_cap         (ent_cap),
        .ent_dropped     (ent_dropped),
        .ent_idle        (ent_idle),
        .restart_load    (restart_load),
        .restart_number  (restart_number),
        .pulse_refused   (pulse_refused),
        .pulse_dropped   (pulse_table_drop),
        .pulse_sync      (pulse_sync),
        .pulse_open      (pulse_open),
        .pulse_header    (pulse_header),
        .pulse_skip      (pulse_skip),
        .pulse_error_share (pulse_error_share),
        .pulse_old       (pulse_old),
        .pulse_far       (pulse_far),
        .pulse_rejoin    (pulse_rejoin),
        .pulse_closed    (pulse_closed),
        .pulse_error_event (pulse_error_event),
        .pulse_drop_event (pulse_drop_event),
        .status_link_state (status_link_state),
        .status_last_header (status_last_header),
        .status_open     (status_open),
        .status_oldest   (status_oldest),
        .status_newest   (status_newest)
    );

    event_dispatch u_dispatch (
        .clk             (clk_core),
        .rst             (rst_core),
        .dec_valid       (item_valid),
        .dec_data        (item_data),
        .dec_info        (item_info),
        .dec_blocks      (item_blocks),
        .link_down       (link_down),
        .take            (dispatch_take),
        .link_is_down    (link_is_down),
        .link_inside     (link_inside),
        .link_tag        (link_tag),
        .link_touched    (link_touched),
        .oldest_valid    (oldest_valid),
        .oldest_tag      (oldest_tag),
        .commit_valid    (commit_valid),
        .commit_tag      (commit_tag),
        .commit_overflow (commit_overflow),
        .free_valid      (free_valid),
        .free_core       (free_core),
        .free_blocks     (free_blocks),
        .core_in_valid   (core_in_valid),
        .core_in_desc    (core_in_desc),
        .core_in_data    (core_in_data),
        .core_slot_free  (core_slot_free),
        .core_idle       (core_idle),
        .pulse_dropped   (pulse_dispatch_drop)
    );

    event_merger u_merger (
        .clk             (clk_core),
        .rst             (rst_core),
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
        .newest          (newest),
        .newest_valid    (newest_valid),
        .ent_open        (ent_open),
        .ent_member      (ent_member),
        .ent_done        (ent_done),
        .ent_error       (ent_error),
        .ent_skipped     (ent_skipped),
        .ent_overflow    (ent_overflow),
        .ent_cap         (ent_cap),
        .ent_dropped     (ent_dropped),
        .ent_idle        (ent_idle),
        .restart_load    (restart_load),
        .restart_number  (restart_number),
        .pop_valid       (pop_valid),
        .pop_tag         (pop_tag),
        .pop_cap         (pop_cap),
        .pass_valid      (pass_valid),
        .pass_tag        (pass_tag),
        .mark_valid      (mark_valid),
        .mark_tag        (mark_tag),
        .free_valid      (free_valid),
        .free_core       (free_core),
        .free_blocks     (free_blocks),
        .oldest_valid    (oldest_valid),
        .oldest_tag      (oldest_tag),
        .pulse_stale     (pulse_stale),
        .pulse_error     (pulse_error),
        .status_clusters (status_clusters),
        .pulse_cap       (pulse_cap),
        .pulse_split     (pulse_split)
    );

    assign count_pulse = {pulse_error, pulse_stale, pulse_open, pulse_sync,
                          pulse_table_drop | pulse_dispatch_drop, pulse_refused};

    // dispatched modules and hits
    // The slice reports every module header and hit that leaves it, and the
    // dispatch's drop pulse of the same cycle removes those dropped.
    reg [3:0] pulse_module, pulse_hit, pulse_overflow;
    always @(posedge clk_core) begin
        if (rst_core) begin
            pulse_module   <= 4'd0;
            pulse_hit      <= 4'd0;
            pulse_overflow <= 4'd0;
        end else begin
            pulse_module   <= dec_commit & ~pulse_dispatch_drop;
            pulse_hit      <= taken_hit & ~pulse_dispatch_drop;
            pulse_overflow <= commit_overflow_k & ~pulse_dispatch_drop;
        end
    end

    // control port order: ten pulses per link, then the event pulses
    genvar pulse_link;
    generate
        for (pulse_link = 0; pulse_link < 4; pulse_link = pulse_link + 1) begin : g_status
            assign status_pulse[10*pulse_link +: 10] = {
                pulse_rejoin[pulse_link], pulse_sync[pulse_link], pulse_far[pulse_link],
                pulse_old[pulse_link], pulse_error_share[pulse_link], pulse_skip[pulse_link],
                pulse_overflow[pulse_link], pulse_hit[pulse_link], pulse_module[pulse_link],
                pulse_header[pulse_link]};
        end
    endgenerate

    assign status_pulse[40 +: 6] = {pulse_drop_event, pulse_split, pulse_cap, pulse_error_event,
                                    pulse_closed, pulse_open};

endmodule
