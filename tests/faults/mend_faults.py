"""Writes tests/faults/LEVEL_*.patch for the six corrections of revision 2: each patch undoes one
of them in build/LEVEL/tree (LEVEL rev2 or u6; make rev2-tree or u6-tree first).

    python3 tests/faults/mend_faults.py rev2 tests/faults
"""
import difflib, pathlib, sys
level = sys.argv[1]
tree = pathlib.Path(f"build/{level}/tree")
out = pathlib.Path(sys.argv[2])

def edit(name, pairs):
    text = (tree / name).read_text()
    new = text
    for old, rep in pairs:
        assert new.count(old) == 1, (name, old)
        new = new.replace(old, rep)
    return name, text, new

faults = {
  "release_before_start": ("deliberate test bug: an upstream packet forwarded before the start no longer releases it", [
    edit("rtl/window_control.sv", [("assign new_released = early_released || (upstream_done", "assign new_released = (upstream_done")])]),
  "starts_ignored_before_notice": ("deliberate test bug: window starts ignored until the reset notice has left, as in release 1.2", [
    edit("rtl/window_control.sv", [("  assign start_seen = command_start;", "  logic notice_waits;\n\n  always_ff @(posedge clk) begin\n    if (reset)\n      notice_waits <= 1'b1;\n    else if (packet_done_any)\n      notice_waits <= 1'b0;\n  end\n\n  assign start_seen = command_start && !notice_waits;"),
                                   ("  input  logic         packet_sent,\n", "  input  logic         packet_sent,\n  input  logic         packet_done_any,\n")]),
    edit("rtl/sounding_correlator.sv", [("    .packet_sent         (packet_sent),\n", "    .packet_sent         (packet_sent),\n    .packet_done_any     (result_out_valid && result_out_ready),\n")])]),
  "empty_at_end": ("deliberate test bug: data_empty latched in the cycle of the end, from join counts that may still be the last window's", [
    edit("rtl/window_control.sv", [("      if (window_close)\n        data_empty <= !any_joined;", "      if (close_now)\n        data_empty <= !any_joined;")])]),
  "commit_cleared_with_request": ("deliberate test bug: a ring reset clears the commit's data on the edge that drops the request", [
    edit("rtl/ring_node.sv", [("    if (reset && reset_held) begin", "    if (reset) begin")])]),
  "newest_start_lost": ("deliberate test bug: a start that finds four packets owed is lost itself and gives up no older one", [
    edit("rtl/window_control.sv", [("  assign start_accepted = start_seen && ready_for_data", "  assign start_accepted = start_seen && !queue_full && ready_for_data"),
                                   ("  assign give_up = start_seen && queue_full;", "  assign give_up = 1'b0;"),
                                   ("      owed_count <= push_index + 3'(start_seen);", "      owed_count <= push_index + 3'(start_seen && !queue_full);"),
                                   ("      if (start_seen && push_index == 3'(i)) begin", "      if (start_seen && !queue_full && push_index == 3'(i)) begin")])]),
  "assertion_across_reset": ("deliberate test bug: the read-latency assertion compares across a reset", [
    edit("rtl/leakage_engine.sv", [("disable iff (reset || |reset_history) leakage_read_valid", "disable iff (reset) leakage_read_valid")])]),
}
for fault, (title, files) in faults.items():
    lines = [f"{title} (written by tests/faults/mend_faults.py)\n"]
    for name, text, new in files:
        path = f"build/{level}/tree/{name}"
        lines += difflib.unified_diff(text.splitlines(True), new.splitlines(True), f"a/{path}", f"b/{path}", n=3)
    (out / f"{level}_{fault}.patch").write_text("".join(lines))
    print(out / f"{level}_{fault}.patch")
