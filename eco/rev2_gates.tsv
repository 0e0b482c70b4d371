# Revision 2 on spare cells, one row a spare pin. A slot is one spare set, which the ECO script
# picks by place (eco/rev2_slots.tsv), and kind names a cell of the set. An inv is an inverter,
# a NAND2 with B left high or a NOR2 with B left low, whichever of them the set can reach.
# Signals: net:QUERY (found by its function, see the queries in scripts/eco_rev2.py),
# qn:REGISTER (the QN net of a register of release 1.2), d:REGISTER (the net on its D pin
# before the ECO, whose D pin moves to the gate named in the moves table at the end),
# new:NAME (a gate's output; a flop's output is its QN net), lo (the set's tie-low net).
# Pins that no row names stay on their ties.
slot	kind	pin	signal	output
# dropped_start, near the window start decision
drop	nand2	A	qn:u_window_control.owed_count[1]	new:count_low_nonzero
drop	nand2	B	qn:u_window_control.owed_count[0]
drop	nor2	A	new:count_low_nonzero	new:queue_full
drop	nor2	B	qn:u_window_control.owed_count[2]
drop	aoi22	A1	new:queue_full	new:room
drop	aoi22	B1	net:core_reset
drop	inv	A	new:room	new:no_room
start	nand2	A	net:start_seen	new:no_dropped_start
start	nand2	B	net:new_dropped
start	nor2	A	new:no_dropped_start	new:dropped_start_next
start	nor2	B	new:no_room
drop	flop	D	new:dropped_start_next	new:dropped_start_n
# window_missed, beside the status word
missed	nor2	A	net:core_reset	new:missed_keep
missed	nor2	B	net:config_take
missed	inv	A	new:missed_keep	new:missed_clear
missed	inv	A	new:lost_or_dropped_far	new:no_lost_or_dropped
missed	aoi22	A1	new:missed_clear	new:window_missed_next
missed	aoi22	B1	new:window_missed_n
missed	aoi22	B2	new:no_lost_or_dropped
missed	flop	D	new:window_missed_next	new:window_missed_n
# status_word[10], beside the status word
status	inv	A	net:status_busy	new:status_idle
status	aoi22	A1	net:status_busy	new:status_missed_next
status	aoi22	A2	new:status_missed_n
status	aoi22	B1	new:status_idle
status	aoi22	B2	new:window_missed_n
status	flop	D	new:status_missed_next	new:status_missed_n
# ring copy of the bit, cleared while the core is in reset
ring	inv	A	net:status_take	new:ring_no_take
ring	aoi22	A1	net:status_take	new:ring_missed_hold
ring	aoi22	A2	new:status_missed_n
ring	aoi22	B1	new:ring_no_take
ring	aoi22	B2	new:ring_missed_n
ring	inv	A	new:ring_missed_hold	new:ring_missed_hold_n
ring	nor2	A	new:ring_missed_hold_n	new:ring_missed_next
ring	nor2	B	net:core_in_reset
ring	flop	D	new:ring_missed_next	new:ring_missed_n
# STATUS bit 4 into the read snapshot
read	nor2	A	net:status_select_n	new:status_missed_bit
read	nor2	B	new:ring_missed_n
read	aoi22	A1	d:u_ring_node.read_snapshot[4]	new:snapshot4_n
read	aoi22	B1	net:at_address
read	aoi22	B2	new:status_missed_bit
read	inv	A	new:snapshot4_n	new:snapshot4_next
read	inv	A	new:id_select	new:id_select_n
read	nand2	A	new:snapshot1_old_n	new:snapshot1_next
read	nand2	B	new:id_select_n
# revision 2 in the ID read
id	nand2	A	net:byte_high_zero	new:not_id
id	nand2	B	net:byte_low_zero
id	nor2	A	net:at_address_n	new:id_select
id	nor2	B	new:not_id
id	inv	A	d:u_ring_node.read_snapshot[0]	new:snapshot0_old_n
id	aoi22	A1	new:snapshot0_old_n	new:snapshot0_next
id	aoi22	B1	new:id_select
id	inv	A	d:u_ring_node.read_snapshot[1]	new:snapshot1_old_n
# the lost or dropped start, carried from the start decision to window_missed
start	aoi22	A1	qn:u_window_control.window_lost	new:lost_or_dropped
start	aoi22	A2	new:dropped_start_n
start	aoi22	B1	lo
hop1	buf	A	new:lost_or_dropped	new:lost_or_dropped_hop1
hop2	buf	A	new:lost_or_dropped_hop1	new:lost_or_dropped_hop2
hop3	buf	A	new:lost_or_dropped_hop2	new:lost_or_dropped_far
# read snapshot bits that move to the new gates
move	D	u_ring_node.read_snapshot[0]	new:snapshot0_next
move	D	u_ring_node.read_snapshot[1]	new:snapshot1_next
move	D	u_ring_node.read_snapshot[4]	new:snapshot4_next
