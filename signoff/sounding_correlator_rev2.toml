name = "sounding_correlator_rev2"
include = ["signoff/sounding_correlator.limits.toml", "signoff/power_sources.toml"]
design = "build/rev2/design.json"

# Revision 2: release 1.2's RTL, model, bench and vectors with eco/rev2.patch applied, in
# build/rev2/tree (make rev2-tree), laid out by the block's own flow in build/rev2/flow.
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

# Test mode bypasses the reset synchronizers, so the reset entry holds in functional mode only.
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

# The status word includes revision 2's window_missed bit.
[[crossing]]
scheme = "qualified"
from = ["u_window_control.status_word"]
reason = "status held under the four-phase status handshake"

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

[[fault]]
patch = "tests/faults/rev2_release_before_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev2_starts_ignored_before_notice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev2_empty_at_end.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev2_commit_cleared_with_request.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev2_assertion_across_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev2_newest_start_lost.patch"
fails = "bench"
