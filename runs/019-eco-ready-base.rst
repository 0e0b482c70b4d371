Run 019: release 1.2 candidate, spare cells, the placement estimate matched, skew at its cause
==============================================================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 192b004 placed
beside the project's folder (the lock applied, with the limits of release 1.1, which release 1.2
keeps), with an empty build folder, from 00:25 to 02:01 (96 minutes, the GDS at 01:22): synthesis
to GDS, the views, the sign-off command and the project checks. A first attempt on commit cc6c5e7
was stopped in the tree stage when the skew change below came in; it produced nothing that is
used here.

Verdict, as the command printed it::

  FAIL  rebuilt      2 of 5 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 62 s
  PASS  structure    6 of 6 items passed, 27 s
  PASS  slack        36 of 36 items passed, 244 s
  PASS  power        4 of 4 items passed, 252 s
  PASS  clocks       16 of 16 items passed, 442 s
  PASS  drc          3 of 3 items passed, 600 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL sounding_correlator (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
  project checks: 19 passed, 0 open, 1 failed committed_views

Both failures are the expected ones of a candidate: ``rebuilt`` and the project's
``committed_views`` hold the committed views, still release 1.1's, to this run's. The LEF and the
pin order equal release 1.1's beyond their first line. Every goal passed: power 40.51 mW against
41.5, cells 9,846.4 um2 against 9,900, setup +15.3 ps and hold +18.6 ps against 10 ps each. This
run's views and ``runs/signoff.csv`` were then committed with their first lines naming run 019,
and ``scripts/check_views.py`` holds the committed models to this run's arcs (VIEWS PASS at SS,
TT and FF). The release run, ``--release`` on a clean clone of that commit, is still to be made.
The two new project checks, ``make check-spares`` and ``make column-timing`` with their planted
faults, are among the 19 that passed.

Spare cells
-----------

79 sets of nine cells (711 cells, 73.7 um2, 0.105 mW at TT) stand on the final database, 59 placed
by density and 20 more for cover of every cell and port within 20 um (``scripts/spare_cells.py``).
Of the 79 flops, 77 hang on ``core_clk`` leaves and 2 on ``ring_clk`` ones; they lengthen the core
chains to 1,105 and 1,106 flops and the ring chain to 333. ``make check-spares`` on the final
database::

  flop     79 spares, distance median   9.2 um, 99th percentile  17.3, worst  20.1 um
  nand2    79 spares, distance median   9.2 um, 99th percentile  17.4, worst  20.8 um
  inv     158 spares, distance median   8.5 um, 99th percentile  16.4, worst  19.4 um
  tiehi    79 spares, distance median   9.2 um, 99th percentile  17.6, worst  21.6 um
  spare sets 79, 711 cells, 73.7 um2
  SPARES PASS: 0 failed

Every set is whole and unchanged, every input on its tie cell, every flop on a leaf, on
``scan_en`` and on a chain. The check was seen to fail on each planted fault of
``make check-spares-faults`` (in CI on the placed design): the sets north of y = 134 um and west
of x = 82 um removed (10 of 79 in a clean-clone CI run of this tree; on a development build 9 sets,
which left 3,439 cells over 25 um from a spare flop and cut three chains), one NAND2 input untied, one spare buffer resized, one spare flop taken off its clock and one taken off its chain.
Sign-off's structure and equivalence checks raised nothing on the spares (no entry was needed).
An earlier build named each tie net like its tie cell; OpenSTA then read SPEF nodes of those nets
as cell pins and Yosys refused the netlist, so the nets are now ``spare_<set>_lo`` and ``_hi``.

The map of the sets over the units is ``runs/019-spares.png``.

Trial metal-only ECO
--------------------

``make eco-trial`` on a copy of this run's final database, in a scratch build folder, wired three
spare buffers and two spare inverter pairs (sets 42, 76, 21, 9 and 36) into five data nets, cut at
one load each (``tests/cases/eco/trial_edits.tsv``). The changed nets were routed in a session of
their own from a DEF in which every other net was a special net with its wires as special wires,
and held shapes within 3 um of a changed net were also obstructions; their wires were then spliced
into the patched database. Results:

- Router: global route 0.7 s, detailed route 88.6 s, no router marker, no stop (no DRT-0206, no
  DRT-1231).
- Held wires: every untouched net's wires equal the start's, shape by shape in the database and as
  text in the DEF. All cells keep their master and place.
- Function: every cut load reaches its old driver through exactly one spare buffer or two spare
  inverters (the project's own check, seen to fail on an inverter pair left odd).
- Sign-off on a scratch configuration, ``--only frozen,slack,routing`` with its own ``--out``, and
  ``[frozen]`` keeping ``base_layers``, ``ports``, ``pins`` and ``clock_tree``: PARTIAL with frozen 4
  of 4, slack 36 of 36 and routing 6 of 6 passed.
- Slack spread on untouched endpoints (14 endpoints in the fan-out of the changed nets left out):
  setup at SS lost 5.43 ps at most, on an endpoint with 640 ps of slack, 1.13 ps at most on the 203
  endpoints under 60 ps and 0.14 ps on those under 30 ps; the worst setup went from +15.27 to
  +15.13 ps. Hold at FF lost 0.35 ps at most; the worst went from +18.62 to +18.35 ps.

The spare edits' detours are long (21 to 88 um), because the trial takes only spares whose pins have
a free M2 track over them; 84 of the 462 buffer and inverter pins of a development build had none,
since the router's pin access does not see held wires. The ECO stage keeps 15 ps of setup and hold
(10 ps and 5 ps for such a reroute), and after the trial the base still has +15.13 and +18.35 ps.

Clock tree and skew
-------------------

Every leaf starts as a BUFx8 and is sized on a global-routing estimate in the tree stage, and the
padding balances the branches on that estimate after the sizing: 459 leaves are BUFx8, 2 BUFx12,
1 BUFx16f and 2 BUFx24 (release 1.1: 176 BUFx24 at the gated trees' ends), with 71 padding
buffers. The tree stage also moved 27 registers that stood more than 40 um from their leaf's buffer
to a nearer leaf of the same tree; in a development build one spare flop 62 um from its leaf had
been the latest register, 5 ps after the next.

Balancing on an estimate cannot reach the skew target. On a development build's final database,
the arrival error per register of the global-routing estimate against extraction had 6.2 ps of
standard deviation and 31 ps from first to last, and that of the placement estimate 6.7 and 32 ps;
global route read 43.9 ps of skew where extraction read 62.5. The ECO stage therefore takes early
subtrees from SLVT to LVT on the extraction, the highest buffer whose registers all arrive more than
40 ps ahead of the latest, one round at a time, keeping a swap only if setup, hold and the clock
slew stay. In this run::

  routed: setup -2.7 ps at SS, hold 18.1 ps at FF
  setup round 0: 20 swaps, setup 15.3 ps, hold 18.1 ps
  skew round 0: registers 268.7 to 317.5 ps at SS
  skew round 0: 14 of 14 buffers to LVT, setup 15.3 ps at SS, hold 18.6 ps at FF
  skew round 1: registers 272.9 to 317.5 ps at SS
  eco: 36 swaps (0 for hold, 16 for skew); setup -2.7 -> 15.3 ps at SS, hold 18.1 -> 18.6 ps at FF

``make clock-branches STAGE=9_final``: skew at the registers 44.5 ps at SS (target 45), 37.1 ps
at TT and 33.1 ps at FF; insertion at most 317.5, 247.5 and 210.5 ps; clock slew at most 52.3 ps
at TT (limit 60).

Wire estimate
-------------

``make wire-correlation`` on release 1.1's databases (``runs/019-wire-estimate.txt``) found that
the flow's per-layer values give 1.008 of the extracted capacitance on the routed wires and that
global route's 17% excess is its pin part (0.31 um of M2 and a via per pin, 15% of its
capacitance) and the clock trunk's sparse wiring, which no layer value follows. Layer values fitted
to take the pin part in brought the excess to 7% but moved the worst setup change from global route
to the routed design from -14.8 to -41.4 ps and the hold tails by 3 ps at most, so the flow took
only the placement estimate's values (``flow/wire_rc.tcl``: signal 42.24 ohm/um and 0.1697 fF/um,
clock trunk 25.10 ohm/um and 0.1275 fF/um, in place of the platform's signal values and M5 for
clocks). On this run's databases the placement estimate reads 0.996 of the extracted capacitance
and global route 1.168.

Hold correlation of this run (``make hold-correlation``; change from global route to the routed
design, ps)::

  window_ps  class          endpoints  worst   p1     p5   median  worst_routed
  24-30      D                   407    -8.7   -6.2   -4.4   -1.1     18.6
  24-30      SI same leaf       2067    -4.8   -3.2   -2.3   -1.0     22.3
  24-30      SRAM                191    -5.7   -5.1   -4.2   -0.5     20.8
  30-40      D                  2203   -13.8   -9.4   -4.7   -1.6     20.2
  30-40      SI other leaf       125   -11.2   -9.7   -5.0   -0.8     25.4
  30-40      SI same leaf       5160    -9.9   -4.8   -2.8   -1.2     24.0
  30-40      SRAM                294    -9.8   -8.0   -4.7   -0.4     21.7

Ten ps and the worst loss of each class give 24 ps for data inputs, 20 for scan links inside a
leaf, 21 for scan links between leaves and 20 for SRAM inputs (release 1.1's run 016 gave 32, 21,
25 and 22). The flow's 25 ps covers every class, so the margins were kept; the 7 ps more at the 459
registers that capture a scan link from another leaf is no longer needed by this table and was not
taken out in this run.

Setup at SS, global route against the routed design before the ECO stage (``make
wire-correlation``, ``timing_correlation.tsv``): data endpoints under 60 ps at global route changed
by -34.0 ps at worst and -18.5 ps at the median; the worst, the slot pointer's path (review row
F1), went from +12.0 to -2.7 ps and the ECO stage's 20 SLVT swaps took it to +15.3 ps. Data slew:
236.8 ps at most at global route, 297.2 ps routed (limit 320, release 1.1 256.1), on
``place3235/A``; the routed to global-route ratio is 0.946 at the median, 1.155 at p99 and 2.18 at
most, so the repair's 25% slew margin stays and the 20% capacitance margin as well.

Power estimate at global route (``make power-estimate STAGE=7_1_grt`` with release 1.1's workload
activity): 21.03 mW of cells, against 20.90 mW at sign-off (40.51 mW less the SRAM estimates),
0.13 mW above (release 1.1: 0.18 mW).

Repair buffers (``scripts/repair_buffers.py``): 2,917 ``place*`` buffers in this run against
2,634 in release 1.1, of which 132 drive nets over 100 um, 664 nets of 50 to 100 um, 955 nets of
16 loads or more and 1,166 short nets of few loads (release 1.1: 178, 575, 891 and 990). The matched
placement estimate carries 30% more resistance per um than the platform's signal value, and repair
at placement buffers more; none of the short ones was checked one by one.

Results against run 018
-----------------------

Generated by ``scripts/compare_runs.py`` from the sign-off and flow reports of release 1.1
rebuilt from 4326ac6 (its sign-off figures equal run 018's: power 40.699 mW, cells 9,784.9 um2,
setup +11.563 ps, hold +17.785 ps) and of this run. Power by group comes from ``make power-groups``
on sign-off's ``power/instances.tsv``, insertion and skew from ``make clock-report STAGE=9_final``.

.. include:: 019-compare.rst

Worst paths (sign-off, ``timing/func``): setup at SS +15.3 ps from
``u_leakage_engine.u_operand_buffer.following[1]`` to ``g_mac[0].u_mac_unit.second_i[4]``, the
class of review row F1; hold at FF +18.6 ps from ``g_mac[4].u_mac_unit.stored_word[35]`` to
``u_leakage_engine.saved_carry[36]``.

Column timing (``make column-timing``, this run's netlist and SPEF, four copies, every session
passes): inside every copy setup +15.3 ps at SS and hold +18.6 ps at FF, the block's own figures;
between copies at SS setup +68.5 ps on the results chain and +70.9 ps on its ready, +558.2 ps on
the timing broadcast, and at FF hold +49.8 ps on the broadcast and +64.4 ps on the results chain;
94 of 94 pairs joined at each abutment.

Pictures: ``runs/019-9_final.png`` (layout), ``runs/019-units.png`` (cells by unit) and
``runs/019-spares.png`` (spare sets over the units).

Not checked or left open:

- The release run (``--release`` on a clean clone of the commit with this run's views) was not
  made in this session.
- The global-route estimate keeps its pin part; its layer values were not taken, so the hold
  margins rest on the class table above rather than on a matched estimate.
- Data slew rose from 256.1 to 297.2 ps (limit 320), and the repair buffers by 283; the cause
  was not traced beyond the placement estimate's higher resistance.
- The trial ECO's spares are far from their nets (up to 88 um of detour) because of the free-M2
  filter; spares under held M2 wires cannot be reached without moving those wires.
- The 7 ps of extra hold margin on scan links between leaves could go by this run's table; it was
  kept.
- SRAM timing and power remain typical-only estimates; the column's DRC deck runs on windows only.
