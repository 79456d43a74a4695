rtl/bodhran_mow.sv
rtl/mow_bin_index.sv
rtl/mow_bounds.sv
rtl/mow_clkrst.sv
rtl/mow_clock_gate.sv
rtl/mow_commit.sv
rtl/mow_commit_append.sv
rtl/mow_commit_carry.sv
rtl/mow_commit_decide.sv
rtl/mow_commit_retire.sv
rtl/mow_commit_slice.sv
rtl/mow_commit_writer.sv
rtl/mow_compact.sv
rtl/mow_compact_buffer.sv
rtl/mow_compact_packer.sv
rtl/mow_compact_prefix.sv
rtl/mow_compact_table.sv
rtl/mow_gather.sv
rtl/mow_gather_fifo.sv
rtl/mow_gather_request.sv
rtl/mow_ingress.sv
rtl/mow_ingress_mask.sv
rtl/mow_ingress_slot_table.sv
rtl/mow_read_stage.sv
rtl/mow_regs.sv
rtl/mow_reset_copy.sv
rtl/mow_reset_sync.sv
rtl/mow_ring_node.sv
rtl/mow_skid.sv
rtl/mow_sync.sv
rtl/mow_tail_cache.sv
rtl/mow_triangle_bank.sv
rtl/mow_vertex_slot.sv
rtl/mow_write_stage.sv
rtl/sram_128x64.sv
rtl/sram_256x32.sv
rtl/sram_64x256.sv
