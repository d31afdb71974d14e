# Named by the change: the ring's rewind at a refused slot and its overrun bound
u_sample_ring.write_count_q[*]
u_sample_ring.slot_base_q[*]

# The slot limit, the drop of a refused slot and its LATE count
u_slot_control.next_slot_q[*]
u_slot_control.sample_slot_q[*]
u_slot_control.outputs_pending_q[*]
u_slot_control.in_flight_q[*]
u_slot_control.late_count_q[*]
u_slot_control.overrun_count_q[*]

# A refused slot gives the output scheduler no last chip, so it takes no deadline
u_output_scheduler.deadline[*]
u_output_scheduler.deadline_count[*]
u_output_scheduler.write_pointer[*]

# The row generator's bound on the samples ahead, which reaches every register that an issued read moves
u_row_generator.block1_q[*]
u_row_generator.issue_active_q
u_row_generator.issue_branch_q
u_row_generator.issue_chip_q[*]
u_row_generator.issue_element_q[*]
u_row_generator.issue_group_q[*]
u_row_generator.occupancy_q[*]
u_row_generator.read_valid_q[0]
u_row_generator.resp_address_q[*]
u_sample_ring.ring_address_q[*]
u_sample_ring.ring_enable_q[*]
u_response_builder.memory_enable_q
