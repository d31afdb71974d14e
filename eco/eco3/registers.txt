# Named by the change
u_slot_control.late_count_q[*]
u_slot_control.overrun_count_q[*]
u_slot_control.early_count_q[*]
u_slot_control.window_late_count_q[*]
u_slot_control.response_slot_q[*]
u_slot_control.outputs_pending_q[*]
u_response_builder.state_q[*]
u_response_builder.word_count_q[*]
u_output_scheduler.drop_pending[*]

# The row generator adds 704 to block1_q, whose six low bits therefore keep their next state
u_row_generator.block1_q[6]
u_row_generator.block1_q[7]
u_row_generator.block1_q[8]
u_row_generator.block1_q[9]
u_row_generator.block1_q[10]
u_row_generator.block1_q[11]

# Found by the cross-check: the response builder refuses estimate words while its slot is dropped
u_response_builder.phase_q
u_response_builder.build_code_q[*]
u_response_builder.output_q[*]
u_response_builder.tap_q[*]
u_response_builder.result_address_q[*]
u_response_builder.result_pending_q
u_response_builder.read_valid_q[*]
u_response_builder.read_first_q[*]
u_response_builder.read_last_q[*]
u_response_builder.read_negative_q[*]
u_response_builder.read_turns_q[*]
u_response_builder.memory_address_q[*]
u_response_builder.memory_write_data_q[*]
u_response_builder.memory_write_enable_q
u_response_builder.memory_enable_q
u_response_builder.memory_lower_q
u_response_builder.memory_upper_q

# Found by the cross-check: a refused first estimate word starts no slot and closes no estimate window
u_slot_control.next_slot_q[*]
u_slot_control.in_flight_q[*]
u_slot_control.descriptor_k_minus_1_q[*]
u_slot_control.descriptor_codes_q[*]
u_slot_control.descriptor_scramble_q[*]
u_slot_control.window_active_q
