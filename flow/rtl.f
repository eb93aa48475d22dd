// synthesizable sources, in dependency order
rtl/common/sync_bit.v
rtl/common/reset_sync.v
rtl/common/async_fifo.v
rtl/decoder/hit_decoder_prefetch.v
rtl/decoder/hit_decoder_buffer.v
rtl/decoder/hit_decoder_output.v
rtl/decoder/hit_decoder.v
rtl/core/core_fetch.v
rtl/core/core_grid.v
rtl/core/core_centroid.v
rtl/core/core_engine.v
rtl/core/core_unit.v
rtl/output/output_phase_fifo.v
rtl/output/output_serializer.v
rtl/output/output_sequencer.v
rtl/output/output_path.v
rtl/link/link_rx.v
rtl/top/clock_reset.v
rtl/event/event_table.v
rtl/event/event_dispatch.v
rtl/event/event_merger.v
rtl/event/event_unit.v
rtl/top/schedule_clust_top.v
