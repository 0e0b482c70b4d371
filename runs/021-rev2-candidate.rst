Run 021: release 1.3 candidate, revision 2 as a metal-only ECO on release 1.2
=============================================================================

``make rev2-signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit b73c2f8
placed beside the project's folder (the lock applied), from 06:20 to 07:17 (57 minutes). Its base build
folder was a copy of release run 020's, so ``build/flow/9_final.odb`` was release 1.2's final
database as make rebuilds it: the content keys of every base stage matched, and no base stage ran.
The run applied ``eco/rev2.patch`` in ``build/rev2/tree``, synthesized the patched RTL with the
flow's script, ran the ECO, wrote the views and ran the revision 2 sign-off and the project checks
on the ECO'd folder.

Verdict, as the command printed it::

  ERROR rebuilt      0 of 1 items passed, 0 s
          error run: rebuilt.committed: there is no file views/rev2/sounding_correlator.lef
  PASS  frozen       16 of 16 items passed, 214 s
  PASS  equiv        6 of 6 items passed, 161 s
  PASS  slack        36 of 36 items passed, 313 s
  PASS  crossings    8 of 8 items passed, 461 s
  PASS  gatesim      24 of 24 items passed, 578 s
  PASS  routing      6 of 6 items passed, 837 s
  PASS  mutants      2 of 2 items passed, 904 s
  PASS  drc          3 of 3 items passed, 918 s
  PASS  rtl          6 of 6 items passed, 920 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       5 of 5 items passed, 115 s
  SIGNOFF FAIL sounding_correlator_rev2 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

``rebuilt`` fails as a candidate's does: revision 2 had no committed views yet. The project checks
on ``build/rev2/flow`` printed ``project checks: 19 passed, 0 open, 1 failed committed_views``, the
one failure for the same reason; scan shift through all eight chains, the reset X-check on the
patched RTL, the spare check with the ECO's list, the column layout check and the flat column run
of four copies (every session passing, 94 of 94 pairs at each abutment, setup +15.2 ps at SS and
hold +18.6 ps at FF inside each copy) are among the 19. Then
``scripts/check_views.py`` held the committed models (``views/rev2``, from this run) to this
run's arcs: VIEWS PASS at SS, TT and FF. The run's views and ``runs/signoff.csv`` were committed in
beb3137. Release 1.2's level was not run here; its release run 020 stands for that tree, and the
release run of release 1.3 signs off both levels from a clean build.

The ECO
-------

``scripts/eco_rev2.py`` on ``build/flow/9_final.odb``::

  eco_rev2: 34 spare cells of 10 sets, 34 new signals, 22 taps, 77 changed nets
  metal_eco_hold: 76315 nets held as special with 1482035 shapes, 948611 of their rectangles also as obstructions; 77 nets left to route
  metal eco: global route 1.1 s
  metal eco: detailed route 269.8 s
  metal eco: 0 router markers
  metal_eco_splice: 77 routed nets copied into build/rev2/flow/8_eco.odb

The DEF and netlist are byte for byte those of the trial below, which ran the same script on the
same database at the same thread count. Sets, cells and distances are in the design plan
(Revision 2 on spare cells). Sign-off's frozen figures: 0 cells added, removed, resized or moved,
77 nets rerouted (the plan's 77: 30 new nets, 4 spare flop outputs, 17 tie nets, 20 tapped nets and
6 nets rerouted to free a spare pin). The held masks V4 and M5 to M9 are unchanged; M1 changes
where the new V1 vias land. Equivalence with the patched RTL's synthesis and the RTL check pass
with the spare flops in the netlist under their spare names; the only new crossing entry is the
status flop ``spare_52_flop`` under the status handshake.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 020)
     - revision 2 (run 021)
   * - setup, func, SS / TT / FF (ps)
     - +15.27 / +160.37 / +218.42
     - +15.20 / +160.23 / +218.40
   * - hold, func, SS / TT / FF (ps)
     - +44.99 / +33.31 / +18.62
     - +44.80 / +33.44 / +18.58
   * - setup and hold in shift at SS (ps)
     - +711.22 / +44.99
     - +711.22 / +44.80
   * - power at TT, whole workload run
     - 40.513 mW
     - 40.515 mW
   * - cell area
     - 9,846.4 um2
     - 9,846.4 um2
   * - IR drop, worst rail
     - 1.343% (9.401 mV)
     - 1.343% (9.401 mV)
   * - skew at the registers, SS / TT / FF
     - 44.5 / 37.1 / 33.1 ps
     - 44.4 / 37.0 / 33.1 ps
   * - clock insertion at SS, latest register
     - 317.5 ps
     - 317.5 ps
   * - wire length
     - 486,219 um
     - 487,229 um
   * - bench, coverage, mutants
     - 15 runs; 100% lines, 99.4% branches; 29 of 30, 20 of 20
     - 12 runs with ``missed``; 100% lines, 99.4% branches; 29 of 30, 20 of 20
   * - cells added, removed, resized, moved; nets rerouted
     - (none)
     - 0, 0, 0, 0; 77
   * - masks changed
     - (none)
     - M1 (V1 enclosures), V1, M2, V2, M3, V3, M4

The worst setup path at SS is still the MAC unit's ``second_i[4]`` input, 0.07 ps worse, and the
worst hold at FF ``saved_carry[36]``, 0.04 ps worse, both untouched by the ECO: the whole design was
extracted again, and the freed nets were rerouted beside them.

Trial on a scratch copy
-----------------------

Before the candidate, the ECO ran on a copy of run 020's final database in scratch folders, and
was judged by sign-off's ``--only`` groups with their own ``--out``. Four attempts:

- The first gate list put ``window_missed`` beside the start decision, near (85, 220) um, and
  tapped the nearest copy of ``config_take`` 176.6 um away: the take fans out only near the status
  word. ``window_missed`` moved beside the status word, and the lost-or-dropped signal now travels
  the 230 um through three spare buffers.
- The first route (9 min) left 2 router markers: a spare NAND2's output under the held M2 of
  ``clknet_leaf_83_core_clk_regs``. The script now takes a set only if every pin it connects has
  an M2 access point clear of held wires, where needed by rerouting the plain signal nets in the
  way (never a clock net), and an inverter may be a NAND2 or NOR2 with its other input left tied.
- The second route was clean, but sign-off's frozen check failed on M5: a net rerouted to free a
  pin had a V4 via to M5. Such a net is now refused, and so is a tap on a net routed above M4.
- The third trial: structure, slack (36 of 36), electrical (13 of 13), routing (6 of 6), equiv and
  rtl (6 of 6 each) passed; frozen passed but M1 (new V1 vias land on M1, so M1 left the held
  list); crossings wanted an entry for ``spare_52_flop`` to ``spare_34_flop`` (added as a
  qualified crossing); goals gave 0 cells added, removed, resized and moved and 77 nets rerouted.

Slack of every endpoint before and after the ECO (``make rev2-spread``, each database with its own
SPEF, func mode), with the fan-out of every changed existing net as a class of its own::

  setup_ss fan-out: 662 endpoints, worst after 18.57 ps at u_results_chain.result_out_data[30]$_DFF_P_/D, largest loss -99.96 ps at u_ring_node.read_snapshot[1]$_DFF_P_/D (9030.64 to 8930.68), largest gain +2.49 ps, 0 under 10 ps
  setup_ss other: 16098 endpoints, worst after 15.20 ps at u_leakage_engine.g_mac[0].u_mac_unit.second_i[4]$_DFF_P_/D, largest loss -7.24 ps at u_leakage_engine.u_operand_buffer.g_slot[0].estimates[301]$_DFF_P_/D (697.35 to 690.11), largest gain +0.84 ps, 0 under 10 ps
  setup_ss new: 4 endpoints, worst after 321.87 ps at spare_2_flop/D, 0 under 10 ps
  hold_ff fan-out: 661 endpoints, worst after 21.29 ps at u_results_readout.header[56]$_DFF_P_/D, largest loss -0.92 ps at spare_52_flop/SI (38.94 to 38.02), largest gain +44.74 ps, 0 under 10 ps
  hold_ff other: 16090 endpoints, worst after 18.58 ps at u_leakage_engine.saved_carry[36]$_DFF_P_/D, largest loss -0.34 ps at u_window_control.entry_released[1]$_DFF_P_/SI (38.96 to 38.62), largest gain +3.93 ps, 0 under 10 ps
  hold_ff new: 4 endpoints, worst after 35.28 ps at spare_52_flop/D, 0 under 10 ps

The largest losses sit on the ring's read snapshot, whose 10 ns period leaves over 8.9 ns. The
worst core endpoint in the fan-out keeps 18.57 ps (18.79 before), every endpoint keeps the locked
10 ps at SS and FF, and the design plan's tap estimates (20 ps at most on a core net) bound every
core loss seen.

New paths
---------

.. list-table::
   :header-rows: 1

   * - endpoint
     - register
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``spare_2_flop/D``
     - ``dropped_start``
     - +321.9
     - +54.7
   * - ``spare_58_flop/D``
     - ``window_missed`` (through the three buffers)
     - +356.3
     - +41.1
   * - ``spare_52_flop/D``
     - ``status_word[10]``
     - +676.7
     - +35.3
   * - ``spare_34_flop/D``
     - ``status_value[10]`` (ring; the crossing bounded to one core period)
     - +736.4
     - +41.0
   * - ``u_ring_node.read_snapshot[0]``, ``[1]``, ``[4]`` D
     - the read path (ring)
     - +9,018.7, +8,930.7, +8,968.9
     - +80.1, +96.4, +53.3

Spares after the ECO
--------------------

``make check-spares`` with the ECO's list, against release 1.2's final database: the 34 listed
cells are the ones changed, no other spare changed, every set stays whole, clocked and chained. The
reach of the 45 free sets' cells (worst distance from a placed cell) is now 35.3 um for an AOI22
(1,209 cells beyond 25 um), 32.8 um for a NOR2, 27.2 um for a buffer and 26.9 um for an inverter;
ties are unchanged at 21.7 um. A later ECO near the window control's start decision or the ring
node would go farther.

``runs/021-eco.png`` shows the ECO'd layout by unit, faded, with the 10 used sets in red, the free
sets in black and the wires of the 77 changed nets in blue (``make rev2-picture``). The long blue
run from the north-east to the south-west is the lost-or-dropped hop; the dense part in the
south-west is the ring node with the configuration and reset nets that it taps.

Bench
-----

Revision 2's bench is release 1.2's with the ``missed`` run added (12 runs, the bench's limit).
Expectations of existing runs changed only where revision 2 changes them:

- ``tb/sounding_correlator_tb_ring.svh`` line 10: ``ID_VALUE`` 0x5C0D_0501 to 0x5C0D_0502.
- ``tests/cases/vectors/resets.stim`` line 454: the ID read, 0x5c0d0501 to 0x5c0d0502.
- ``tests/cases/vectors/windows.stim`` line 1607: STATUS 0x1004 to 0x1014, because start 15 is
  dropped inside window 14 and no commit follows before that read.

No ``.exp`` file moved, and the workload run and its FIGURE line are unchanged (625 M/s). The five
planted faults each failed the bench (``faults`` 5 of 5): the set from a dropped start removed,
the set from a lost start removed, the clear on the taking removed, the ring copy cleared by the
ring reset instead of the core reset, and revision 1's ID.

Not checked here
----------------

- The ring-copy fault is caught only on its core-reset side, by a read one ring cycle after
  ``core_in_reset`` falls; a copy cleared by a ring reset cannot be seen at the ports, since the
  core's status request is already waiting when the ring leaves reset.
- Inside the window around the taking, which of set and clear wins is not pinned by the
  specification; the RTL gives the clear.
- The full-word STATUS checks of the ``missed`` run take it that a lost start updates the last
  window number seen, as the RTL and the model do; the specification does not say so.
