u_slot_control.committed_enable_q
u_slot_control.disable_pending_q
u_slot_control.next_slot_q[*]
u_slot_control.in_flight_q[*]
u_response_builder.state_q[*]
u_response_builder.word_count_q[*]
u_response_builder.phase_q
u_response_builder.build_code_q[*]
u_response_builder.output_q[*]
u_response_builder.tap_q[*]
u_response_builder.result_address_q[*]
u_slot_control.engine_start_q
u_response_builder.read_valid_q[*]
u_response_builder.result_pending_q
u_response_builder.read_first_q[*]
u_response_builder.read_last_q[*]
u_response_builder.read_negative_q[*]
u_response_builder.read_turns_q[*]
