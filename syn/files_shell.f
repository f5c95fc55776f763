rtl/common/nic_pkg.sv
rtl/shell/link/link_phy_pkg.sv
rtl/shell/host/host_pkg.sv
rtl/shell/sdram/sdram_pkg.sv
rtl/common/crc32_d16.sv
rtl/common/reset_sync.sv
rtl/common/reset_in_step.sv
rtl/common/sync_level.sv
rtl/common/sync_pulse.sv
rtl/common/cdc_handshake.sv
rtl/common/cdc_fifo.sv
rtl/shell/host/host_engine_channel.sv
rtl/shell/host/host_executor.sv
rtl/shell/host/host_frame_store.sv
rtl/shell/host/host_mac_rx.sv
rtl/shell/host/host_mac_tx.sv
rtl/shell/host/host_mdio.sv
rtl/shell/host/host_port.sv
rtl/shell/host/host_registers.sv
rtl/shell/host/host_response_sender.sv
rtl/shell/link/link_phy.sv
rtl/shell/link/link_phy_deframe.sv
rtl/shell/link/link_phy_elastic.sv
rtl/shell/link/link_phy_lane.sv
rtl/shell/link/link_phy_receive.sv
rtl/shell/link/link_phy_transmit.sv
rtl/shell/link/link_port.sv
rtl/shell/sdram/sdram_controller.sv
rtl/shell/sdram/sdram_engine_port.sv
rtl/shell/sdram/sdram_pins.sv
rtl/shell/sdram/sdram_read_buffer.sv
rtl/shell/sdram/sdram_registers.sv
rtl/shell/sdram/sdram_scheduler.sv
rtl/shell/sdram/sdram_write_buffer.sv
rtl/shell/link/link_layer_ram.sv
rtl/shell/link/link_layer_queue.sv
rtl/shell/link/link_layer.sv
rtl/shell/clock_reset.sv
rtl/shell/register_interconnect.sv
rtl/shell/shell_top.sv
