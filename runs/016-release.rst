Run 016: release run of release 1.0, verdict SIGNOFF PASS
=========================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 57108f0 placed
beside the project's folder (the lock applied), with an empty build folder, from 08:53 to 10:27
(94 minutes, the GDS at 09:54): synthesis to GDS, the views, the sign-off command with the
committed views held to the built ones, and the project checks, which include the
stamped-column check and the check of the committed views.

Verdict, as the command printed it::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  slack        36 of 36 items passed, 282 s
  PASS  drc          3 of 3 items passed, 852 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS sounding_correlator: 29 passed; not applicable: frozen, antenna, levels, faults, record
  project checks: 17 passed, 0 open, 0 failed

What changed against run 015
----------------------------

- The GDS stream draws the M4 to M6 pin shapes on the metal layer as well as on the pin layer,
  so twin pins of abutted copies meet in drawn metal (the column check's "drawn pins" item
  failed on run 014's GDS, where the wires ended 0.424 and 0.464 um short of the edges).
- The committed views (from run 015) are named under ``[[rebuilt]]``; the project checks gained
  the column layout check and its faults, the clock-branch report and its faults, and the
  committed-view check.

Every database up to the final one is byte for byte that of run 015, and so are the sign-off
figures (``runs/signoff.csv`` was written again with no change). The figures, the worst paths
and the before-and-after table are therefore those of run record 015: setup +14.4 ps at SS,
hold +10.9 ps at FF, data slew 268.2 ps, skew 41.0 / 32.6 / 30.1 ps and insertion at most
313.2 / 249.1 / 216.2 ps at SS / TT / FF.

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
and in the column; they are not the block's sign-off DRC result, which is 0 markers. The deck
was not run over the whole column (estimated at about 20 CPU-hours).

``rebuilt``: the LEF and the pin order equal the built ones, and the three Liberty models
differ from them in 0 entries. ``make check-committed-views``: 808 arcs at each of SS, TT and
FF within 5 ps or 2% of block STA.

Pictures: ``runs/016-9_final.png`` (layout) and ``runs/016-units.png`` (cells by unit), both
equal to run 015's.

Not checked: no chip-level flat run of the four copies; SRAM timing from typical-only models, so
every figure that rests on it is an estimate; mutant 26 survives (the plan's Verification
section).
