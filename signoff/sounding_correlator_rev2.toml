name = "sounding_correlator_rev2"
include = ["signoff/sounding_correlator.limits.toml", "signoff/power_sources.toml"]
design = "build/rev2/design.json"

# Revision 2 is a metal-only ECO on release 1.2's final database. Its RTL, model, bench and vectors
# are release 1.2's with eco/rev2.patch applied, in build/rev2/tree (make rev2-tree).
[files]
synth = "build/rev2/flow/1_synth.v"
odb = "build/rev2/flow/9_final.odb"
gds = "build/rev2/flow/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM views without power, as for release 1.2 (make macro-views)
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]
lib = { slow = "build/flow/views/fakeram7_2048x39.lib", typical = "build/flow/views/fakeram7_2048x39.lib", fast = "build/flow/views/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { slow = "build/flow/views/fakeregfile_64x64.lib", typical = "build/flow/views/fakeregfile_64x64.lib", fast = "build/flow/views/fakeregfile_64x64.lib" }

# Crossings of release 1.2
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each clocked into its domain by a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_commit_sender.request", "u_ring_node.u_status_receiver.acknowledge", "u_window_control.u_config_receiver.acknowledge", "u_window_control.u_status_sender.request"]
reason = "request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
reason = "core reset, clocked into the ring domain by a two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_seeds", "u_ring_node.config_codes", "u_ring_node.config_inject_mode", "u_ring_node.config_inject_bank", "u_ring_node.config_copy_id", "u_ring_node.config_head"]
reason = "configuration held under the four-phase configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_window_control.status_word"]
reason = "status held under the four-phase status handshake"

# window_missed of the status word is held by a spare flop that the ECO wires in (eco/rev2_gates.tsv,
# slot status), on the same handshake as the rest of the word.
[[crossing]]
scheme = "qualified"
from = ["spare_52_flop"]
reason = "status word bit window_missed, held by the core from its request until the acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement; the RTL ties scan_out low"

# Hand-off views of revision 2, committed under views/rev2
[[rebuilt]]
committed = "views/rev2/sounding_correlator.lef"
built = "build/rev2/flow/views/sounding_correlator.lef"

[[rebuilt]]
committed = "views/rev2/sounding_correlator_ss.lib"
built = "build/rev2/flow/views/sounding_correlator_ss.lib"

[[rebuilt]]
committed = "views/rev2/sounding_correlator_tt.lib"
built = "build/rev2/flow/views/sounding_correlator_tt.lib"

[[rebuilt]]
committed = "views/rev2/sounding_correlator_ff.lib"
built = "build/rev2/flow/views/sounding_correlator_ff.lib"

[[rebuilt]]
committed = "views/rev2/pin_order.tsv"
built = "build/rev2/flow/views/pin_order.tsv"

# Masks that the ECO leaves unchanged, as settled in the design plan (section "Revision 2 on spare
# cells"): V4 and M5 to M9 with the vias between them. The ECO changes M1 (via landings) to M4.
[frozen]
start = "build/flow/9_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 2 is a metal-only ECO on release 1.2's final database: cells, fill, pins, outline and clock tree stay, and the spares are wired in on M1 to M4 alone"

# Metal-only change: spare cells are wired in, and no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan's count: 34 new nets, 22 tapped nets, the tie nets of the used spares and the nets
# rerouted to free spare pins (design plan, "Revision 2 on spare cells")
[[goal]]
figure = "nets_rerouted"
max = 77

# Revision 2's own RTL faults, each planted in build/rev2/tree/rtl
[[fault]]
patch = "tests/faults/rev2_missed_no_drop_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev2_missed_no_lost_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev2_missed_no_take_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev2_missed_ring_copy_ring_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev2_old_revision.patch"
fails = "bench"
