rtl/common/nic_pkg.sv
rtl/engine/engine_pkg.sv
rtl/engine/matcher/matcher_pkg.sv
rtl/engine/completion_unit.sv
rtl/engine/copy_channel.sv
rtl/engine/dma_registers.sv
rtl/engine/dma_writer.sv
rtl/engine/engine_top.sv
rtl/engine/fifo_block.sv
rtl/engine/fifo_small.sv
rtl/engine/host_channel.sv
rtl/engine/matcher/oldest_tree.sv
rtl/engine/matcher/posted_bank.sv
rtl/engine/matcher/tag_matcher.sv
rtl/engine/matcher/unexpected_bank.sv
rtl/engine/memory_read_arbiter.sv
rtl/engine/memory_write_arbiter.sv
rtl/engine/queue_pair_engine.sv
rtl/engine/receive_channel.sv
rtl/engine/send_channel.sv
rtl/engine/send_reader.sv
rtl/engine/stream_register.sv
