Run 014: make signoff from a clean clone with the lock applied, verdict SIGNOFF PASS
=====================================================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 47cabd2 placed
beside the project's folder, so that the sign-off command found the locked limits and compared
them, with an empty build folder. It ran from 06:06 to 07:45 (99 minutes, the GDS at 07:15):
synthesis to GDS, the views, the sign-off command and the project checks.

Verdict, as the command printed it::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sounding_correlator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  project checks: 12 passed, 0 open, 0 failed

What changed against run 013
----------------------------

- The locked limits were copied in: the throughput goal for the five MAC units built
  (625 M/s), a die-area goal of at most 44,030 um2, and 77,000 planned cells. The stale
  throughput row left ``signoff/pending``, which is now empty.
- The floorplan stage takes the frozen outline as fixed numbers from ``flow/config.mk``
  (die 163.728 x 268.920 um, core inset 1.08 um, notch corner at 98.226, 94.230 um) instead
  of deriving it from the synthesized area. The floorplan check holds the placed design to
  those numbers; its new planted fault, the outline one site wider, fails five of its items
  (die, core inset, notch corner, notch blockage and notch obstructions).

The floorplan database, and every database after it up to the routed one, is byte for byte
that of run 013, and so are the sign-off figures: ``runs/signoff.csv`` was written again with
no change. Only the GDS header's time stamp differs.

Figures
-------

=============================  =================================================
item                           figure
=============================  =================================================
setup, func SS                 +15.1 ps, u_operand_buffer.following[0] to
                               g_mac[3].u_mac_unit.second_i[3]
setup, shift SS                +714 ps
hold, func and shift FF        +9.7 ps, sc_index[6] to u_ingest.pin_index[6]
hold, func TT                  +18.6 ps, sc_q[1] to u_ingest.pin_q[1]
hold, func SS                  +30.9 ps, sc_index[5] to u_ingest.pin_index[5]
clock insertion, registers     312.5 ps at most at SS, 250.1 at TT, 218.7 at FF
skew at the registers          82.7 ps at SS, 70.3 at TT, 64.3 at FF
clock slew, TT                 41.6 ps against 60
port skew, core_clk            38.4 ps at SS, 32.8 at TT, 29.9 at FF against 47.05
data slew, SS                  318 ps against 320 (place4726/A)
IR drop                        1.27% (8.88 mV) VDD, 1.41% (9.88 mV) VSS, against 2%
power, TT                      43.59 mW
die area                       44,030 um2 (goal at most 44,030)
throughput                     625 M subcarriers/s (goal at least 625)
cells                          77,012 placed (taps and fill aside), 68,827 synthesized
utilization over the L         56.95% with taps (make check-utilization)
DRC, routing, LVS              0 markers, 0 violations, clean
mutants                        28 of 30 caught; survivors 20 and 26
coverage                       100% of lines, 99.4% of branches
=============================  =================================================

The worst paths at SS and FF are those of run 013, given in its record, since the routed
database is the same. Run 014 is the signed-off fallback: the margin work of run 015 starts
from it. Its layout picture, ``runs/014-9_final.png``, equals run 013's.

Not checked here: no chip-level flat run exists, so the hold that a flat run loses inside a
copy is not measured; the SRAM timing rests on typical-only models, so every figure that
depends on it is an estimate.
