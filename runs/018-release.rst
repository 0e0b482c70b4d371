Run 018: release run of release 1.1, verdict SIGNOFF PASS
=========================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of commit 7b3ea28 placed
beside the project's folder (the lock of release 1.1 applied), with an empty build folder, from
18:33 to 20:22 (108 minutes, the GDS at 19:45): synthesis to GDS, the views, the sign-off command
with the release bars (nothing may be open; ``signoff/pending`` is empty) and the committed views
held to the built ones, and the project checks, which include the stamped-column check and the
check of the committed views.

Verdict, as the command printed it::

  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        36 of 36 items passed, 375 s
  PASS  power        4 of 4 items passed, 652 s
  PASS  clocks       16 of 16 items passed, 685 s
  PASS  drc          3 of 3 items passed, 967 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS sounding_correlator: 30 passed; not applicable: frozen, antenna, levels, faults
  project checks: 17 passed, 0 open, 0 failed

Every database from the placement to the final one (``5_place``, ``6_cts``, ``7_1_grt``,
``7_route``, ``8_eco`` and ``9_final``, with the final DEF and netlist) is byte for byte that of
run 017, so the sign-off figures, the worst paths, the before-and-after table against run 016
and the pictures are those of run record 017: power 40.70 mW at TT over the whole workload run
(26,210 ns), 9,784.9 um2 of cells, setup +11.6 ps at SS, hold +17.8 ps at FF in func and shift,
insertion at most 324.8 / 255.2 / 218.4 ps at SS / TT / FF, skew 62.3 / 53.2 / 47.5 ps.
``runs/signoff.csv`` is run 017's, and the record check held this run to it.

Release checks
--------------

``make check-column-layout`` on this run's GDS::

  ok    abutment pins: 282 of 282 pin pairs meet (94 at each of 3 abutments, same layer, twin names, same x)
  ok    drawn pins: drawn metal of every abutment pin reaches its edge
  ok    abutment shapes: no shape or black box of a copy reaches into another copy, and only the pin pairs touch across the abutment lines
  ok    notches: the 4 notches hold no shape of any layer and no black box (fakeram7_2048x39, fakeregfile_64x64) of any copy
  ok    M8 crossings: 1.600 um straps every 21.600 um, the first VDD strap 10.800 um above the column's south edge; at any phase of the grid every stripe has at least 3 crossings
  ok    drc: 40 rules broken in the block's edge windows, 40 at the abutments, 0 new, 0 with more markers
  COLUMN LAYOUT PASS (10 checks)
  fault pin_moved: caught (abutment pins)
  fault stripe_shifted: caught (supply stripes)

The 40 rule classes are those of the deck on 2 um windows cut at the same places in the block
and in the column, as in release 1.0; they are not the block's sign-off DRC result, which is 0
markers.

``rebuilt``: 5 of 5: the committed LEF, pin order and Liberty models at SS, TT and FF (from run 017) equal the ones this run built. ``make check-committed-views``: VIEWS PASS at SS, TT and FF, every arc of the committed models within 5 ps or 2% of block STA.

Pictures: ``runs/018-9_final.png`` (layout) and ``runs/018-units.png`` (cells by unit), the same
databases as run 017's pictures.

Not checked: no chip-level flat run of the four copies; SRAM timing from typical-only models, so
every figure that rests on it is an estimate; mutant 26 survives (the plan's Verification
section); the column deck runs on windows at the abutment lines only.
