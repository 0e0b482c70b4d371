Run 020: release run of release 1.2, verdict SIGNOFF PASS
=========================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of commit bde6c01 placed
beside the project's folder (the lock applied, with the limits of release 1.1, which release 1.2
keeps), with an empty build folder, from 02:58 to 04:27 (89 minutes, the GDS at 03:47): synthesis
to GDS, the views, the sign-off command with the release bars (nothing may be open;
``signoff/pending`` is empty) and the committed views held to the built ones, and the project
checks. The sign-off command was version 1.6d, as in run 019.

Verdict, as the command printed it::

  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 73 s
  PASS  structure    6 of 6 items passed, 37 s
  PASS  slack        36 of 36 items passed, 258 s
  PASS  power        4 of 4 items passed, 310 s
  PASS  clocks       16 of 16 items passed, 496 s
  PASS  drc          3 of 3 items passed, 736 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS sounding_correlator: 30 passed; not applicable: frozen, antenna, levels, faults
  project checks: 20 passed, 0 open, 0 failed

The 20 project checks are ``vt_share``, ``broadcast``, ``scan_shift``, ``column``,
``reset_xcheck``, ``spares``, ``floorplan``, ``utilization``, ``utilization_faults``,
``lef_pins``, ``clock_insertion``, ``clock_branches``, ``clock_branches_faults``, ``views``,
``views_faults``, ``committed_views``, ``column_layout``, ``column_layout_faults``,
``column_timing`` and ``column_timing_faults``.

Same databases as run 019
-------------------------

Every database from synthesis to the final one (``1_synth.v``, ``2_floorplan``, ``3_scan``,
``4_gplace``, ``4_2_spares``, ``5_place``, ``6_cts``, ``7_0_leaves``, ``7_1_grt``, ``7_route``,
``8_eco`` and ``9_final``, with the final DEF and netlist) is byte for byte that of run 019's
build (compared with ``cmp``). The final GDS and SPEF differ only in their dates: the SPEF
beyond its date line is the same, and the GDS's records are the same once the dates of its
library and structure headers are left out (a record-by-record hash). The sign-off figures of
``report.json`` equal run 019's in every entry except the RTL simulation's wall time (1.45 s
against 1.31 s). So the worst paths, the before-and-after table against run 018
(``runs/019-compare.rst``), the correlation tables, the trial ECO and the pictures are those of
run record 019: power 40.51 mW at TT over the whole workload run, 9,846.4 um2 of cells (73.7 of it
spare cells), setup +15.3 ps at SS, hold +18.6 ps at FF in func and shift, IR drop 1.34%,
insertion 317.5 / 247.5 / 210.5 ps and skew at the registers 44.5 / 37.1 / 33.1 ps at SS / TT /
FF. ``runs/signoff.csv`` is run 019's, and the record check held this run to it (16 of 16).

Release checks
--------------

``rebuilt``: 5 of 5: the committed LEF, pin order and Liberty models at SS, TT and FF (from run
019) equal the ones this run built. ``make check-committed-views``::

  ss: sounding_correlator_ss, 808 arcs in the view, 808 in the block, 808 compared
       closest to its limit: timing_in[2] setup core_clk rise rise -0.0 ps against 5.0 allowed
  tt: sounding_correlator_tt, 808 arcs in the view, 808 in the block, 808 compared
  ff: sounding_correlator_ff, 808 arcs in the view, 808 in the block, 808 compared
       closest to its limit: timing_out[11] clock_to_output core_clk rise rise -0.6 ps against 5.0 allowed
  VIEWS PASS (ss, tt, ff)

Against release 1.1's views, the LEF and the pin order are the same beyond their first line (run
record 019); the integration notes compare the Liberty arcs with release 1.1's.

``make check-spares`` on ``9_final`` (excerpt)::

  inv     158 spares, distance median   8.5 um, 99th percentile  16.4, worst  19.4 um
  buf      79 spares, distance median   9.3 um, 99th percentile  17.5, worst  20.6 um
  tielo    79 spares, distance median   9.3 um, 99th percentile  17.7, worst  21.7 um
  spare sets 79, 711 cells, 73.7 um2
  SPARES PASS: 0 failed

``make column-timing`` (four copies flat, 20 ps between copies as the chip's clock assumption),
worst slack inside each copy and on the paths between copies, in ps (excerpt of
``column_timing_summary.txt``; every abutment gives the same figures)::

  corner mode   paths             place           setup      hold
  ss     func   inside            each copy       +15.3     +46.0
  ss     func   results chain     copy k to k+1   +68.5    +167.6
  ss     func   ready             copy k+1 to k   +70.9    +223.6
  ss     func   timing broadcast  copy k to k+1  +558.2    +132.4
  ff     func   inside            copy 0         +233.5     +18.6
  ff     func   inside            copies 1, 2    +233.8     +18.6
  ff     func   inside            copy 3         +218.3     +18.6
  ff     func   timing broadcast  copy k to k+1  +721.8     +49.8
  ss     shift  inside            each copy      +533.3     +41.3
  ff     shift  inside            each copy      +721.2     +18.6

Setup and hold inside each copy equal the block's own sign-off figures (+15.3 ps at SS,
+18.6 ps at FF); 94 of 94 pairs are joined at each abutment. Its four planted faults (the SPEF
missing, one pair of the middle abutment left open, the two halves of each joined net read apart,
and 400 ps of skew between copies) were each caught for its own reason.

``make check-column-layout`` on this run's GDS: COLUMN LAYOUT PASS (10 checks), 282 of 282 pin
pairs meet, notches empty, supply stripes aligned, no new DRC class at the abutments (deck on 20
windows at the abutment lines and the block's edges); its two planted faults were caught.

``make check-utilization``: 56.34% of the L (cells 9,999.3 um2 with taps, macros 11,331.3 um2),
held to 52% to 58%.

Two open items of run 019, traced on its build
----------------------------------------------

Both were read on run 019's databases, which are this run's; neither changes a file of the flow.

Data slew (297.2 ps at SS on ``place3235/A``, limit 320; release 1.1 256.1 ps). The pin is the
only one above 245 ps: the next is 244.1 ps (``estimates[225]`` D pins of the operand buffer), and
1,081 pins lie above 200 ps routed against 1,225 at global route. Its net ``_063524_`` is a
two-pin net from an INVx1 at (77.4, 216.3) um to the repair buffer ``place3235`` at (77.3, 115.3),
laid by global route on M3 for its whole 94 um, and routed there. Global route's estimate (the
stage's own 7_1_grt database routed again at its 0.25 adjustment) gives 229.4 ps at the pin, under
the repair's 240 ps target, so neither repair saw it. The extraction gives the net 19.0 fF, of
which 7.9 fF is coupling to one neighbour that runs beside it on M3, against about 14.5 fF from
the estimate's M3 value (0.154 fF/um); its resistance, 2,935 ohm on the M3 run (31 ohm/um), is
below the estimate's 36 ohm/um. So the rise is one net with a long parallel neighbour, not a
shift of the slew distribution; it lies inside the repair's 25% margin (+30% on this net leaves
23 ps to the limit).

Repair buffers (2,917 ``place*`` buffers against 2,634 in release 1.1). They are not made by the
placement stage's ``repair_design`` (281 buffers, and 21 more at global route) but by the
timing-driven global placement, which runs a virtual electrical repair on the placement estimate
and keeps its buffers: 2,918 ``place*`` cells stand in ``4_1_gplace`` already. Global placement
was run again from run 019's ``3_scan`` database with the platform's wire values alone, as in
release 1.1 (a scratch script at 4 threads): it kept 2,637 such buffers, release 1.1's count at
the same stage, against 2,918 with the matched values. In its last timing-driven round the
platform's values found 134 long wires and buffered 169 nets with 268 buffers; the matched ones
151 long wires, 190 nets and 305 buffers. The matched signal resistance (0.0422 against 0.0323
kohm/um) shortens the longest wire that meets the slew target, so more wires are split. The need
of each buffer was not checked one by one; the cell-area and power goals are met with them.

Pictures: ``runs/019-9_final.png`` (layout), ``runs/019-units.png`` (cells by unit) and
``runs/019-spares.png`` (spare sets over the units), made from the same databases.

Not checked: SRAM timing comes from typical-only models, so every figure that rests on it is an
estimate; mutant 26 survives (the plan's Verification section); the column deck runs on windows
at the abutment lines only; the worst setup path still starts at the operand buffer's slot
pointer (review row F1).
