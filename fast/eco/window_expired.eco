# ===========================================================================
# window_expired.eco : REALIGN bit 6 built on the 1 GHz top's spare cells
# ===========================================================================

# Read by scripts/eco_spares.py. A signal is a gate's output, qn(REGISTER)
# (the inverted output of a register of the patched RTL, a bound spare flop
# for a new register), net(NAME) (an existing net, found by its function
# below) or pin(INSTANCE/PIN) (the net on a pin of the base layout). Each
# gate names its spare type and is bound to the nearest free spare of it,
# nearest to the register or net driver that it names (at=) or else to the
# pins that it reads.

# ---------------------------------------------------------------------------
# New registers and their spare flops
# ---------------------------------------------------------------------------

# Each takes the named gate's output at D.
flop u_block_realigner.channel[0].started_since_lock col0_started_d at=u_block_realigner.rx_valid_q[0]
flop u_block_realigner.channel[1].started_since_lock col1_started_d at=u_block_realigner.rx_valid_q[1]
flop u_block_realigner.channel[2].started_since_lock col2_started_d at=u_block_realigner.rx_valid_q[2]
flop u_block_realigner.channel[3].started_since_lock col3_started_d at=u_block_realigner.rx_valid_q[3]
flop u_top_registers.window_expired regs_sticky_d at=u_block_realigner.drop
flop u_top_registers.u_status_snapshot.held[54] regs_held_d at=u_top_registers.u_status_snapshot.valid

# ---------------------------------------------------------------------------
# Existing nets
# ---------------------------------------------------------------------------

# Each function is of register outputs and ports of the base. The net that
# carries it gains a load and keeps its wiring. Of several such nets (a net
# and its buffered copies), the one with the most setup slack in the base
# is taken, and of those the one nearest to the spare.
net core_reset_n u_core_reset.stage2 | test_mode
net waiting    !u_block_realigner.state[0] & !u_block_realigner.state[1]
net all_locked u_block_realigner.rx_locked_q[0] & u_block_realigner.rx_locked_q[1] & u_block_realigner.rx_locked_q[2] & u_block_realigner.rx_locked_q[3]
net match      !u_block_realigner.state[0] & !u_block_realigner.state[1]
               & u_block_realigner.channel[0].start_pending & u_block_realigner.channel[1].start_pending
               & u_block_realigner.channel[2].start_pending & u_block_realigner.channel[3].start_pending
               & u_block_realigner.rx_locked_q[0] & u_block_realigner.rx_locked_q[1]
               & u_block_realigner.rx_locked_q[2] & u_block_realigner.rx_locked_q[3]
               & !(u_block_realigner.rx_valid_q[0] & u_block_realigner.rx_start_q[0])
               & !(u_block_realigner.rx_valid_q[1] & u_block_realigner.rx_start_q[1])
               & !(u_block_realigner.rx_valid_q[2] & u_block_realigner.rx_start_q[2])
               & !(u_block_realigner.rx_valid_q[3] & u_block_realigner.rx_start_q[3])
net capture    u_top_registers.u_handshake_reset.core_alive & u_top_registers.u_handshake_reset.u_ring_alive_sync.stage2
               & (u_top_registers.u_status_snapshot.u_handshake.request_seen ^ u_top_registers.u_status_snapshot.u_handshake.acknowledge_toggle)
net capture_n  !(u_top_registers.u_handshake_reset.core_alive & u_top_registers.u_handshake_reset.u_ring_alive_sync.stage2
               & (u_top_registers.u_status_snapshot.u_handshake.request_seen ^ u_top_registers.u_status_snapshot.u_handshake.acknowledge_toggle))

# A read served at this node, and REALIGN's address (0x020) with a valid
# snapshot
net served_read u_ring_node.frame_valid & !u_ring_node.frame[46] & !u_ring_node.frame[47]
               & !(u_ring_node.frame[42] ^ u_ring_node.node_number[0])
               & !(u_ring_node.frame[43] ^ u_ring_node.node_number[1])
               & !(u_ring_node.frame[44] ^ u_ring_node.node_number[2])
net realign_unread !(u_top_registers.u_status_snapshot.valid
               & !u_ring_node.frame[32] & !u_ring_node.frame[33] & !u_ring_node.frame[34] & !u_ring_node.frame[35]
               & !u_ring_node.frame[36] & u_ring_node.frame[37] & !u_ring_node.frame[38] & !u_ring_node.frame[39]
               & !u_ring_node.frame[40] & !u_ring_node.frame[41])

# ---------------------------------------------------------------------------
# Each realigner column
# ---------------------------------------------------------------------------

repeat c 0 1 2 3

# New start at the realigner's input, and block start delivered since the
# channel locked, by the column's input registers. The input registers'
# outputs that travel to the age registers are buffered where they start.
gate col${c}_start_copy buf A=qn(u_block_realigner.rx_start_q[${c}]) at=u_block_realigner.rx_start_q[${c}]
gate col${c}_valid_copy buf A=qn(u_block_realigner.rx_valid_q[${c}]) at=u_block_realigner.rx_valid_q[${c}]
gate col${c}_new_start nor2 A=qn(u_block_realigner.rx_valid_q[${c}]) B=col${c}_start_copy at=u_block_realigner.rx_valid_q[${c}]
gate col${c}_new_start_n inv A=col${c}_new_start at=u_block_realigner.rx_valid_q[${c}]
gate col${c}_started_or_new nand2 A=col${c}_new_start_n B=qn(u_block_realigner.channel[${c}].started_since_lock) at=u_block_realigner.rx_valid_q[${c}]
gate col${c}_started_reset_n nand2 A=col${c}_started_or_new B=net(core_reset_n) at=u_block_realigner.rx_valid_q[${c}]
gate col${c}_started_d nor2 A=qn(u_block_realigner.rx_locked_q[${c}]) B=col${c}_started_reset_n at=u_block_realigner.rx_valid_q[${c}]

# Pending start at the window's end (age 120), with no new start
gate col${c}_age_65 nor2 A=qn(u_block_realigner.channel[${c}].age[6]) B=qn(u_block_realigner.channel[${c}].age[5]) at=u_block_realigner.channel[${c}].start_pending
gate col${c}_age_43 nor2 A=qn(u_block_realigner.channel[${c}].age[4]) B=qn(u_block_realigner.channel[${c}].age[3]) at=u_block_realigner.channel[${c}].start_pending
gate col${c}_age_high_n nand2 A=col${c}_age_65 B=col${c}_age_43 at=u_block_realigner.channel[${c}].start_pending
gate col${c}_age_21_n nand2 A=qn(u_block_realigner.channel[${c}].age[2]) B=qn(u_block_realigner.channel[${c}].age[1]) at=u_block_realigner.channel[${c}].start_pending
gate col${c}_age_high_21 nor2 A=col${c}_age_high_n B=col${c}_age_21_n at=u_block_realigner.channel[${c}].start_pending
gate col${c}_window_n nand2 A=col${c}_age_high_21 B=qn(u_block_realigner.channel[${c}].age[0]) at=u_block_realigner.channel[${c}].start_pending
gate col${c}_pending_window nor2 A=col${c}_window_n B=qn(u_block_realigner.channel[${c}].start_pending) at=u_block_realigner.channel[${c}].start_pending

end

# ---------------------------------------------------------------------------
# Expiry terms, and columns joined in pairs
# ---------------------------------------------------------------------------

# In the base, channel 3's start register stands 88 um from its valid
# register and 144 um from its age registers, so its copy is buffered again
# at the valid register. Channel 0's started flag stands 68 um from the
# realigner's control, where the pair gate of columns 0 and 1 is; columns
# 2 and 3 are joined at their valid registers, and their term buffered
# there for the 55 um to the control.
gate col3_start_relay buf A=col3_start_copy at=u_block_realigner.rx_valid_q[3]
gate col0_expiring_n oai22 A1=col0_valid_copy A2=col0_start_copy B1=col0_pending_window B2=col0_pending_window at=u_block_realigner.channel[0].start_pending
gate col1_expiring_n oai22 A1=col1_valid_copy A2=col1_start_copy B1=col1_pending_window B2=col1_pending_window at=u_block_realigner.channel[1].start_pending
gate col2_expiring_n oai22 A1=col2_valid_copy A2=col2_start_copy B1=col2_pending_window B2=col2_pending_window at=u_block_realigner.channel[2].start_pending
gate col3_expiring_n oai22 A1=col3_valid_copy A2=col3_start_relay B1=col3_pending_window B2=col3_pending_window at=u_block_realigner.channel[3].start_pending
gate col0_started_copy buf A=qn(u_block_realigner.channel[0].started_since_lock) at=u_block_realigner.rx_valid_q[0]
gate col0_any_01 nand2 A=col1_expiring_n B=col0_expiring_n at=u_block_realigner.drop
gate col0_all_01 nor2 A=qn(u_block_realigner.channel[1].started_since_lock) B=col0_started_copy at=u_block_realigner.drop
gate col2_any_23 nand2 A=col3_expiring_n B=col2_expiring_n at=u_block_realigner.drop
gate col2_all_23 nor2 A=qn(u_block_realigner.channel[3].started_since_lock) B=qn(u_block_realigner.channel[2].started_since_lock) at=u_block_realigner.rx_valid_q[3]
gate col2_all_23_copy buf A=col2_all_23 at=u_block_realigner.rx_valid_q[3]

# ---------------------------------------------------------------------------
# Sticky flag and snapshot bit
# ---------------------------------------------------------------------------

# The sticky flag's next state, reset_n & (set | held & !capture), with
# the late terms (all locked, match and the columns' OR) two or three gates
# from its D: (any & waiting & all_locked & !match & R) | H, where R is
# reset_n & all started & !drop and H is reset_n & held & !capture. The
# realigner's own WAIT, all-locked and match nets lie on its critical paths
# to the read pointers, so each is tapped by one buffer at its driver.
gate regs_some_idle nand2 A=col0_all_01 B=col2_all_23_copy at=u_block_realigner.drop
gate regs_resting_n nand2 A=net(core_reset_n) B=qn(u_block_realigner.drop) at=u_block_realigner.drop
gate regs_ready nor2 A=regs_some_idle B=regs_resting_n at=u_block_realigner.drop
gate regs_ready_n inv A=regs_ready at=u_block_realigner.drop
gate regs_waiting_copy buf A=net(waiting) at=net(waiting)
gate regs_locked_copy buf A=net(all_locked) at=net(all_locked)
gate regs_match_copy buf A=net(match) at=net(match)
gate regs_wait_locked_n nand2 A=regs_waiting_copy B=regs_locked_copy at=u_block_realigner.drop
gate regs_no_match nor2 A=regs_wait_locked_n B=regs_match_copy at=u_block_realigner.drop
gate regs_no_expiry oai22 A1=col0_any_01 A2=col2_any_23 B1=regs_no_match B2=regs_no_match at=u_block_realigner.drop
gate regs_kept nor2 A=qn(u_top_registers.window_expired) B=net(capture) at=u_block_realigner.drop
gate regs_sticky_copy buf A=qn(u_top_registers.window_expired) at=u_block_realigner.drop
gate regs_kept_n nand2 A=regs_kept B=net(core_reset_n) at=u_block_realigner.drop
gate regs_sticky_d oai22 A1=regs_no_expiry A2=regs_ready_n B1=regs_kept_n B2=regs_kept_n at=u_block_realigner.drop
gate regs_held_d aoi22 A1=net(capture) A2=regs_sticky_copy B1=net(capture_n) B2=qn(u_top_registers.u_status_snapshot.held[54]) at=u_top_registers.u_status_snapshot.valid

# ---------------------------------------------------------------------------
# Read data bit 6
# ---------------------------------------------------------------------------

# The ring node's output register takes bit 6 of a REALIGN read. Its old
# next state is 0 there, so the new bit is ORed in.
gate regs_read_bit nor2 A=net(realign_unread) B=qn(u_top_registers.u_status_snapshot.held[54]) at=u_top_registers.u_status_snapshot.valid
gate regs_read_n aoi22 A1=net(served_read) A2=regs_read_bit B1=pin(u_ring_node.out_data[6]/D) B2=pin(u_ring_node.out_data[6]/D) at=u_top_registers.u_status_snapshot.valid
gate regs_read inv A=regs_read_n at=u_top_registers.u_status_snapshot.valid
endpoint u_ring_node.out_data[6]/D regs_read
