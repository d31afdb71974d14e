lib/zfeq_sram_1p_256x48.sv
lib/zfeq_sram_1p_256x64.sv
lib/zfeq_sram_2p_256x32.sv
lib/zfeq_clock_gate.sv
lib/zfeq_sync.sv
lib/zfeq_reset_sync.sv
core/zfeq_sample_ring.sv
core/zfeq_response_builder.sv
core/zfeq_row_generator.sv
core/zfeq_vectoring.sv
core/zfeq_rotation_lane.sv
core/zfeq_retire_buffer.sv
core/zfeq_pending_bank.sv
core/zfeq_givens_control.sv
core/zfeq_reciprocal.sv
core/zfeq_substitution_datapath.sv
core/zfeq_back_substitution.sv
core/zfeq_output_scheduler.sv
core/zfeq_slot_control.sv
core/zfeq_core.sv
