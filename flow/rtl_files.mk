RTL_COMMON := rtl/rdx_pkg.sv rtl/rdx_hash_pkg.sv rtl/rdx_clock_gate.sv

RTL_GROUP := rtl/rdx_fifo_ram.sv rtl/rdx_bank_ram.sv rtl/rdx_ingress_fifo.sv rtl/rdx_write_window.sv \
  rtl/rdx_priority_encoder.sv rtl/rdx_partition_state.sv rtl/rdx_read_scheduler.sv \
  rtl/rdx_egress_register.sv rtl/rdx_group.sv

RTL_SPLITTER := rtl/rdx_splitter_west_port.sv rtl/rdx_splitter_config.sv rtl/rdx_splitter_hash_lane.sv \
  rtl/rdx_splitter_hash_stage.sv rtl/rdx_splitter_west_buffer.sv rtl/rdx_splitter_distribution.sv \
  rtl/rdx_splitter_dispatch.sv rtl/rdx_splitter_word_queue.sv rtl/rdx_splitter_link_port.sv rtl/rdx_splitter.sv

RTL_TOP := rtl/rdx_reset_sync.sv rtl/rdx_merge_valid_copy.sv rtl/rdx_merge_queue.sv rtl/rdx_merge_arbiter.sv rtl/rdx_merge.sv rtl/fritzlar_rdx.sv

RTL_rdx_group := $(RTL_COMMON) $(RTL_GROUP)
RTL_rdx_splitter := $(RTL_COMMON) $(RTL_SPLITTER)
RTL_fritzlar_rdx := $(RTL_COMMON) $(RTL_GROUP) $(RTL_SPLITTER) $(RTL_TOP)
