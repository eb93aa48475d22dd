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
rtl/event/event_slice.v
rtl/event/event_unit.v
rtl/control/control_block_ram.v
rtl/control/control_crc32.v
rtl/control/control_counter.v
rtl/control/control_counter_bank.v
rtl/control/control_rgmii_rx.v
rtl/control/control_rgmii_tx.v
rtl/control/control_mac_rx.v
rtl/control/control_mac_tx.v
rtl/control/control_mdio.v
rtl/control/control_bridge_near.v
rtl/control/control_bridge_far.v
rtl/control/control_bridge_relay.v
rtl/control/control_bus.v
rtl/control/control_spy.v
rtl/control/control_executor.v
rtl/control/control_eth_registers.v
rtl/control/control_rx_registers.v
rtl/control/control_core_registers.v
rtl/control/control_out_registers.v
rtl/control/control_port.v
rtl/top/schedule_clust_top.v
