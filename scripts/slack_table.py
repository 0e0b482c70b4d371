"""Endpoint slack tables of flow/metal_eco_slack.tcl: pin, then slack in ps or 'untimed'."""
import pathlib


def read_slack_table(path, fail):
    """{pin: slack in ps, or None if untimed}; fail(message) on a missing or unreadable table"""
    path = pathlib.Path(path)
    if not path.exists():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "pin\tslack_ps":
        fail(f"{path} has no header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path} line {number} cannot be read: {line}")
        pin = fields[0].replace("\\", "")
        if fields[1] == "untimed":
            table[pin] = None
            continue
        try:
            table[pin] = float(fields[1])
        except ValueError:
            fail(f"{path} line {number} cannot be read: {line}")
    if not any(value is not None for value in table.values()):
        fail(f"{path} has no timed endpoint")
    return table
