Run 017: release 1.1 candidate, power and area recovery, goals met
==================================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit c7e1473 placed
beside the project's folder (the lock applied, with the limits of release 1.1), with an empty
build folder, from 16:47 to 18:30 (103 minutes, the GDS at about 17:50): synthesis to GDS, the views, the sign-off command
and the project checks.

Verdict, as the command printed it::

  FAIL  rebuilt      2 of 5 items passed, 0 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        36 of 36 items passed, 435 s
  PASS  power        4 of 4 items passed, 503 s
  PASS  clocks       16 of 16 items passed, 797 s
  PASS  drc          3 of 3 items passed, 1007 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL sounding_correlator (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
  project checks: 16 passed, 0 open, 1 failed committed_views

Both failures are the expected ones of a candidate: ``rebuilt`` and the project's
``committed_views`` hold the committed views, still release 1.0's, to this run's (896, 906 and 963
Liberty entries differ at SS, TT and FF; the LEF and the pin order are equal). Every goal
passed: power 40.70 mW against 41.5, cells 9,784.9 um2 against 9,900, setup +11.6 ps and hold
+17.8 ps against 10 ps each. This run's views (LEF, Liberty at SS, TT and FF, pin order) and
``runs/signoff.csv`` were then committed (7b3ea28), and ``make check-committed-views`` passed on
them in this run's build folder (VIEWS PASS at SS, TT and FF). The release run is run 018.

Causes and fixes
----------------

Every change was judged at global route on release 1.0's placement (run 016's ``5_place.odb``;
the stages up to placement are unchanged, so this run rebuilt the same placement), with a power
estimate at TT from run 016's workload activity (``make power-estimate``, which gives each pin
of the stage the activity of the pin of the same name and each added buffer that of the first
annotated pin upstream of it). On run 016's own databases the estimate read 24.43 mW of cells
at global route and 24.10 mW on the routed design with its SPEF, against sign-off's 24.27 mW.

Clock tree. Run 016's tree had 613 BUFx24 leaves and levels for leaves of 10 to 30 fF; 4.6 of
its 7.0 mW were internal power. Trials at global route (insertion from ``make clock-branches
STAGE=7_1_grt``; run 016's from run record 015, whose databases it repeats):

.. list-table::
   :header-rows: 1

   * - trial
     - clock tree and pads, mW
     - cells, mW (estimate)
     - cells, um2
     - pads
     - insertion at SS, grt (ps)
   * - run 016
     - 7.29 + 0.60
     - 24.43
     - 10,086
     - 82
     - 336.4
   * - BUFx8 leaves, HB hold cells
     - 5.23 + 0.28
     - 21.79
     - 10,080
     - 37
     - not read
   * - the same, hold cells sized to the margin
     - 5.23 + 0.28
     - 21.73
     - 9,813
     - 37
     - not read
   * - and levels BUFx8 or BUFx12
     - 4.79 + 0.23
     - 21.23
     - 9,783
     - 32
     - 349.0
   * - and 5 leaves sized up at global route (this run)
     - 4.81 + 0.23
     - 21.25
     - 9,785
     - 32
     - 349.0

With smaller leaves the branches come out closer together, so the padding that balances the
free tree against the gated ones takes 32 buffers instead of 82 (the same rule: a subtree more
than 30 ps ahead of the latest sink is shifted whole while its latest sink stays 22 ps clear).
BUFx8 leaves of 24 registers read up to 61 ps of clock slew at TT at global route, on a leaf
spread over 75 um; the global-route stage now takes each leaf whose clock pins read more than
56 ps at SS one size up (``flow/clock_leaves.tcl``): 8 resizes on 5 leaves in this run.

Hold. With the platform's don't-use list, hold repair used BUFx2 only. With the kit's
HB1xp67 to HB4xp67 free for hold repair alone, the repair picks HB4xp67 (the best delay per
area, 31 ps at FF for 0.102 um2), and most links need less: after each hold repair, each hold
cell now takes the smallest HB cell that keeps the margin through it (``flow/hold_cells.tcl``).
Of the 6,792 HB4xp67 that the tree stage placed, 5,912 became HB1xp67.

Hold correlation by class. ``make hold-correlation`` on run 016's databases (global route
against the routed design with its SPEF, at FF, for endpoints that global route left within
15 ps of its 25 ps margin)::

  window_ps  class          endpoints  worst_ps  p1_ps  p5_ps  median_ps  worst_routed_ps
  24-30      D                    506      -7.8   -6.9   -3.9       -0.2             21.1
  24-30      SI other leaf        165     -18.8   -5.2   -3.6        0.3             10.9
  24-30      SI same leaf        2394      -5.5   -3.1   -2.0       -0.8             21.2
  24-30      SRAM                 214      -7.0   -6.3   -3.9       -1.0             19.2
  30-40      D                   2249     -11.7   -7.5   -5.8       -1.4             20.8
  30-40      SI other leaf        253     -21.4  -13.0   -6.9       -0.5             13.3
  30-40      SI same leaf        4846      -9.0   -4.2   -2.4       -0.9             25.6
  30-40      SRAM                 289     -10.7   -7.2   -4.5       -0.9             19.7

The loss has one cause in every class: the global-routing estimate puts more capacitance on
every net than the extraction of the routed wires finds. On the worst link of run 016 (a scan
link from ``u_channel_accumulator.written[173]`` on the ungated tree to
``u_leakage_engine.u_operand_buffer.g_slot[0].estimates[144]`` on the operand buffer's gated
tree, +34.7 ps at global route, +13.3 ps routed) the clock nets read 20 to 40% less
capacitance routed (16.7 against 12.0 fF at the port's entry buffer, 11.0 against 7.8 fF at a
level-2 buffer), and the launching register's output net 9.2 against 14.4 fF:

- the launch clock arrived 20.8 ps earlier routed (200.9 against 180.1 ps), through seven
  buffers of the ungated tree;
- the capture clock arrived 15.4 ps earlier (227.1 against 211.7 ps), through the gated tree;
- the data took 12.9 ps less (65.6 against 52.7 ps), and the sharper edge at the scan input
  asked 2.9 ps more hold time.

Inside one leaf the two clock paths shrink together and only the data's share is lost, up to
9 ps. Between leaves of different branches the launch and capture paths shrink by different
amounts, up to 21 ps lost in all. Narrowing the loss at its cause means bringing the flow's
wire capacitance down to the extraction's, which moves every setup and hold figure of the flow
at once; that was not tried in this release. The margin was set by class instead: 25 ps for data
inputs, SRAM inputs and scan links inside a leaf, whose worst loss was 12 ps, and 7 ps more of
hold uncertainty at the clock pins of the 451 registers that capture a scan link from another
leaf (32 ps in all, for a worst loss of 21 ps). A lower margin for the scan links inside a leaf
(worst loss 9 ps) could not be set apart from the data inputs of the same registers by a clock
pin's uncertainty, and was not taken.

Scan links between leaves: the chains are stitched along the clock leaves (``scan_stitch.py
--by-leaf``), so only 451 of the 7,997 scan flops take their scan input from another leaf. The
other links need hold cells of their own: on one leaf, a scan flop's clock-to-output at FF
(31.9 ps on ``u_channel_accumulator.bank_read_address[5]``) less its scan input's hold time
(7.3 ps) and the clock's 8 ps of uncertainty leaves +15.9 ps against the 25 ps margin, and one
HB1xp67 (11 ps) closes it. A margin under 16 ps would need no cell there, but the class loses up
to 9 ps by the routed design, so it would end under the 10 ps that sign-off must keep.

Repair buffers. The 2,634 ``place*`` buffers of run 016 (long-wire, slew and fanout repair at
placement and global route) drive 178 nets of over 100 um, 574 of 50 to 100 um, 892 of 16 loads
or more and 990 short nets of few loads. Their 1.21 mW of switching power is in the wires and
pins they drive, which would stay with their drivers if they went; no buffer was removed, and
whether each of the 990 short ones is still needed was not checked.

Clock gating of the 2,085 ungated registers, an RTL change after the freeze, was not taken: the
flow changes alone meet the power goal.

Results against run 016
-----------------------

.. Generated by scripts/compare_runs.py from the sign-off reports and flow reports of runs 016 and 017.

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - run 017
     - change
   * - power at TT, whole workload run (mW)
     - 43.77
     - 40.70
     - -3.07
   * -  clock tree (mW)
     - 7.04
     - 4.62
     - -2.42
   * -  clock pads (mW)
     - 0.57
     - 0.21
     - -0.36
   * -  registers (mW)
     - 7.08
     - 7.09
     - +0.01
   * -  clock gates (mW)
     - 0.04
     - 0.04
     - +0.00
   * -  logic (mW)
     - 7.31
     - 7.33
     - +0.02
   * -  repair buffers (mW)
     - 1.48
     - 1.49
     - +0.00
   * -  hold cells (mW)
     - 0.62
     - 0.30
     - -0.32
   * -  port buffers (mW)
     - 0.02
     - 0.02
     - +0.00
   * -  SRAM estimates (mW)
     - 19.60
     - 19.60
     - +0.00
   * - cell area (um2)
     - 10,086.4
     - 9,784.9
     - -301.5
   * -  clock tree and pads (um2)
     - 268.4
     - 177.0
     - -91.4
   * -  hold cells (um2)
     - 625.4
     - 426.1
     - -199.3
   * -  repair buffers (um2)
     - 346.0
     - 346.9
     - +0.9
   * - placed cells
     - 77,020
     - 75,292
     - -1,728
   * -  hold cells
     - 8,579
     - 6,898
     - -1,681
   * -  clock tree buffers
     - 614
     - 614
     - +0
   * -  clock pads
     - 82
     - 32
     - -50
   * - utilization of the core (%)
     - 50.05
     - 49.35
     - -0.70
   * - setup, func, SS (ps)
     - 14.4
     - 11.6
     - -2.9
   * - hold, func, SS (ps)
     - 30.3
     - 34.4
     - +4.1
   * - setup, func, FF (ps)
     - 192.4
     - 181.8
     - -10.6
   * - hold, func, FF (ps)
     - 10.9
     - 17.8
     - +6.9
   * - setup, shift, SS (ps)
     - 717.8
     - 714.8
     - -3.0
   * - hold, shift, SS (ps)
     - 30.3
     - 34.4
     - +4.1
   * - setup, shift, FF (ps)
     - 825.3
     - 824.6
     - -0.7
   * - hold, shift, FF (ps)
     - 10.9
     - 17.8
     - +6.9
   * - insertion at SS, registers, max (ps)
     - 313.2
     - 324.8
     - +11.6
   * - skew at SS, registers (ps)
     - 41.0
     - 62.3
     - +21.3
   * - insertion at TT, registers, max (ps)
     - 249.1
     - 255.2
     - +6.1
   * - skew at TT, registers (ps)
     - 32.6
     - 53.2
     - +20.6
   * - insertion at FF, registers, max (ps)
     - 216.2
     - 218.4
     - +2.2
   * - skew at FF, registers (ps)
     - 30.1
     - 47.5
     - +17.4
   * - port skew (ps)
     - 12.9
     - 19.3
     - +6.3
   * - clock slew at TT (ps)
     - 44.4
     - 45.8
     - +1.4
   * - data slew at SS, func (ps)
     - 268.2
     - 256.1
     - -12.1
   * - IR drop, worst rail (%)
     - 1.40
     - 1.33
     - -0.07
   * - workload run (ns)
     - 26,210
     - 26,210
     - +0
   * - hold cells ending at D (count, um2)
     - 272, 19.8
     - 68, 6.0
     - -204, -13.8
   * - hold cells ending at SI (count, um2)
     - 5,845, 426.1
     - 5,616, 336.4
     - -229, -89.7
   * - hold cells ending at SI+other (count, um2)
     - 907, 66.1
     - 562, 35.9
     - -345, -30.2
   * - hold cells ending at SRAM (count, um2)
     - 222, 16.2
     - 78, 5.5
     - -144, -10.7
   * - hold cells ending at other (count, um2)
     - 1,333, 97.2
     - 574, 42.3
     - -759, -54.9

Power by group comes from ``make power-groups`` on sign-off's own ``power/instances.tsv`` of each
run (TT, the whole workload run); the SRAM figure is sign-off's macro power (the specification's
estimates). Insertion and skew come from ``make clock-report STAGE=9_final``, port skew, clock
slew, slack and IR drop from sign-off.

What moved, and why:

- Clock tree: 2.78 mW less (pads included), 91 um2 less. Of the 453 leaves, 241 are BUFx8, 34
  BUFx12 and 2 BUFx16f; 176 are still BUFx24. Those are the last level of the gated trees, which
  the tree builder builds without sink clusters (its log gives 0 leaf buffers for 13 of its nets)
  and with BUFx24 cells; 58 more BUFx24 drive levels (the 26 roots among them). Sizing those 176
  leaves is the next step of the recovery and was not taken in this release. The padding took
  32 BUFx8 instead of 82.
- Hold cells: 6,898 cells of 426.1 um2 (6,071 HB1xp67) against 8,579 BUFx2 of 625.4 um2, and
  0.30 mW against 0.62.
- Registers, logic and repair buffers are within 0.02 mW and 1 um2 of run 016's: the stages up
  to placement are the same, and so is their repair.
- Setup at SS fell from +14.4 to +11.6 ps. The routed design read -11.8 ps before the ECO
  (global route: +11.5 ps), and the ECO's 180 swaps to SLVT took it to +11.6 ps. The worst path
  is the class of the review table's F1: ``u_leakage_engine.u_operand_buffer.following[1]`` to
  ``u_leakage_engine.g_mac[4].u_mac_unit.first_i[4]``.
- Hold at FF rose from +10.9 to +17.8 ps, in func and shift alike, on
  ``u_leakage_engine.u_leakage_scheduler.g_unit[4].split[0]`` to ``split[1]``.
- Skew at the registers rose from 41.0 to 62.3 ps at SS. By branch (``make clock-branches
  STAGE=9_final``, SS): the free branch spreads over 273.7 to 324.8 ps (51.1 ps, against 272.1 to
  313.2 in run 016), and the gated trees of MAC units 3 and 1 now arrive first, at 262.5 and
  270.8 ps (289.2 and 277.6 ps in run 016). The padding balances the branches on the tree
  stage's placement estimate, before the global-route stage takes leaves one size up; one of the
  five resized leaves lies in MAC unit 3's tree. The specification sets no limit on this skew;
  port skew (19.3 ps against 47.05) and insertion (324.8 ps against 350) keep theirs. Balancing
  after the leaf sizing was not tried.
- Data slew fell from 268.2 to 256.1 ps.

Clock arrival at the registers by branch, at SS (``make clock-branches STAGE=9_final``; the
earliest and latest register of each branch, in the order of this run's earliest):

.. list-table::
   :header-rows: 1

   * - branch (clock gate), SS
     - registers
     - run 016, ps
     - run 017, ps
   * - ``ring_clk``, ungated
     - 339
     - 148.2 to 156.0
     - 146.7 to 154.3
   * - ``g_mac[3].u_mac_unit.u_clock_gate``
     - 279
     - 289.2 to 305.7
     - 262.5 to 274.9
   * - ``g_mac[1].u_mac_unit.u_clock_gate``
     - 279
     - 277.6 to 301.3
     - 270.8 to 284.8
   * - ``core_clk``, ungated
     - 2085
     - 272.1 to 313.2
     - 273.7 to 324.8
   * - ``g_mac[4].u_mac_unit.u_clock_gate``
     - 279
     - 276.9 to 296.6
     - 276.0 to 291.7
   * - ``g_mac[0].u_mac_unit.u_clock_gate``
     - 279
     - 280.4 to 287.7
     - 280.2 to 286.1
   * - ``corr.gen_group[2].u_gate``
     - 176
     - 288.2 to 295.6
     - 285.6 to 292.5
   * - ``acc.u_bank_2.u_gate``
     - 160
     - 295.6 to 303.8
     - 285.8 to 309.2
   * - ``corr.gen_group[3].u_gate``
     - 176
     - 289.0 to 299.2
     - 286.7 to 295.1
   * - ``acc.u_bank_0.u_gate``
     - 160
     - 280.8 to 301.2
     - 287.9 to 307.4
   * - ``g_mac[2].u_mac_unit.u_clock_gate``
     - 279
     - 278.7 to 291.6
     - 289.3 to 303.1
   * - ``u_results_readout.u_clock_gate``
     - 576
     - 283.9 to 299.8
     - 289.7 to 302.3
   * - ``refgen.gen_channel[4].u_gate``
     - 192
     - 272.3 to 296.8
     - 290.7 to 297.1
   * - ``acc.u_bank_1.u_gate``
     - 160
     - 283.7 to 294.3
     - 290.8 to 300.3
   * - ``corr.gen_group[1].u_gate``
     - 176
     - 289.1 to 296.7
     - 291.0 to 298.1
   * - ``refgen.gen_channel[5].u_gate``
     - 192
     - 276.6 to 299.7
     - 291.2 to 297.5
   * - ``refgen.gen_channel[3].u_gate``
     - 192
     - 275.5 to 286.3
     - 291.7 to 296.4
   * - ``refgen.gen_channel[2].u_gate``
     - 192
     - 274.1 to 297.7
     - 291.7 to 299.6
   * - ``corr.u_estimate_gate``
     - 320
     - 290.5 to 302.1
     - 291.8 to 302.8
   * - ``opbuf.g_slot[0].u_clock_gate``
     - 320
     - 287.2 to 313.1
     - 293.2 to 314.7
   * - ``refgen.gen_channel[0].u_gate``
     - 192
     - 279.3 to 286.4
     - 296.5 to 304.7
   * - ``refgen.gen_channel[1].u_gate``
     - 192
     - 279.3 to 287.0
     - 297.2 to 305.9
   * - ``opbuf.g_slot[1].u_clock_gate``
     - 320
     - 287.5 to 305.7
     - 297.7 to 323.2
   * - ``opbuf.g_slot[2].u_clock_gate``
     - 320
     - 286.4 to 310.1
     - 297.9 to 321.4
   * - ``corr.gen_group[0].u_gate``
     - 176
     - 276.2 to 290.1
     - 299.2 to 313.3


Hold correlation of this run (``make hold-correlation``, the same windows)::

  window_ps  class          endpoints  worst_ps  p1_ps  p5_ps  median_ps  worst_routed_ps
  24-30      D                    369      -6.9   -5.9   -4.8       -1.3             19.5
  24-30      SI same leaf        2001      -5.7   -3.3   -2.2       -1.0             21.7
  24-30      SRAM                 188      -7.1   -7.0   -4.1       -1.1             20.3
  30-40      D                   2266     -21.1   -8.8   -6.8       -1.7             17.8
  30-40      SI other leaf        122     -14.6  -10.5   -5.5       -0.8             21.9
  30-40      SI same leaf        5158     -10.9   -4.2   -2.7       -1.2             22.1
  30-40      SRAM                 286     -11.4   -8.8   -4.8       -0.2             24.2

Scan links between leaves now start at 32 ps at global route and end at +21.9 ps at worst. One
data input lost 21.1 ps and ended at +17.8 ps, the block's worst hold.

Worst paths (sign-off, ``timing/func``):

- setup at SS, +11.6 ps: ``u_leakage_engine.u_operand_buffer.following[1]`` to
  ``u_leakage_engine.g_mac[4].u_mac_unit.first_i[4]`` (the slot pointer's fanout, F1);
- hold at FF, +17.8 ps in func and in shift: ``u_leakage_engine.u_leakage_scheduler.g_unit[4].split[0]``
  to ``split[1]``.

Pictures: ``runs/017-9_final.png`` (layout) and ``runs/017-units.png`` (cells by unit).

Not checked: no chip-level flat run; SRAM timing from typical-only models, so the SRAM power and
every figure that rests on their timing are estimates; mutant 26 survives (the plan's
Verification section). The power estimate at global route uses run 016's activity by pin name,
so a cell that the flow renamed or added takes the activity of its upstream pin, not its own.
