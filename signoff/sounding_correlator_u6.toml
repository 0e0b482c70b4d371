name = "sounding_correlator_u6"
include = ["signoff/sounding_correlator_u6.limits.toml", "signoff/power_sources_u6.toml"]
design = "build/u6/design.json"

# The derivative with six MAC units: release 1.2's sources, eco/rev2.patch and the derivative's
# changes (derivative/u6), in build/u6/tree (make u6-tree); its own flow in build/u6/flow.
[files]
synth = "build/u6/flow/1_synth.v"
odb = "build/u6/flow/9_final.odb"
gds = "build/u6/flow/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAM views are read without their power, so that each instance counts at the
# specification's estimate alone (make macro-views).
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]
lib = { slow = "build/u6/flow/views/fakeram7_2048x39.lib", typical = "build/u6/flow/views/fakeram7_2048x39.lib", fast = "build/u6/flow/views/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { slow = "build/u6/flow/views/fakeregfile_64x64.lib", typical = "build/u6/flow/views/fakeregfile_64x64.lib", fast = "build/u6/flow/views/fakeregfile_64x64.lib" }

# Test mode bypasses the reset synchronizers, so the reset entry holds in functional mode only.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each clocked into its domain by a two-flop reset synchronizer"

# Four-phase handshakes between the ring node and the core: each request and acknowledge
# enters the other domain through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_commit_sender.request", "u_ring_node.u_status_receiver.acknowledge", "u_window_control.u_config_receiver.acknowledge", "u_window_control.u_status_sender.request"]
reason = "request and acknowledge of the configuration and status handshakes"

# The ring node holds its reset while the core is in reset, from the core's synchronized reset.
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
reason = "core reset, clocked into the ring domain by a two-flop reset synchronizer"

# Configuration words are held by the ring node from its request until the acknowledge, and the
# core takes them only on its synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_seeds", "u_ring_node.config_codes", "u_ring_node.config_inject_mode", "u_ring_node.config_inject_bank", "u_ring_node.config_copy_id", "u_ring_node.config_head"]
reason = "configuration held under the four-phase configuration handshake"

# The status word is held by the core from its request until the acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_window_control.status_word"]
reason = "status held under the four-phase status handshake"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement; the RTL ties scan_out low"

# Hand-off views of the derivative, committed under views/u6
[[rebuilt]]
committed = "views/u6/sounding_correlator_u6.lef"
built = "build/u6/flow/views/sounding_correlator_u6.lef"

[[rebuilt]]
committed = "views/u6/sounding_correlator_u6_ss.lib"
built = "build/u6/flow/views/sounding_correlator_u6_ss.lib"

[[rebuilt]]
committed = "views/u6/sounding_correlator_u6_tt.lib"
built = "build/u6/flow/views/sounding_correlator_u6_tt.lib"

[[rebuilt]]
committed = "views/u6/sounding_correlator_u6_ff.lib"
built = "build/u6/flow/views/sounding_correlator_u6_ff.lib"

[[rebuilt]]
committed = "views/u6/pin_order.tsv"
built = "build/u6/flow/views/pin_order.tsv"

# The derivative's own RTL faults, each planted in build/u6/tree/rtl
[[fault]]
patch = "tests/faults/u6_five_units.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/u6_pointer_copy_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/u6_pointer_copy_wrong_event.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/u6_release_before_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/u6_starts_ignored_before_notice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/u6_empty_at_end.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/u6_commit_cleared_with_request.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/u6_assertion_across_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/u6_newest_start_lost.patch"
fails = "bench"
