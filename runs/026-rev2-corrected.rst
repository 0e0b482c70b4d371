Run 026: revision 2 corrected, laid out in full
===============================================

Revision 2 with the five corrections of its faults at the ports (results-chain
releases, starts answered while the reset notice waits, the ``empty`` flag,
the commit's data through a ring reset, and assertions across a short reset),
built stage by stage in the project's folder by ``make rev2-gds
NUM_THREADS=8`` from the flow inputs of commit 1b0eeb8 (tree of ``make
rev2-tree``), views by ``make rev2-views VIEWS_RUN=026``, committed as
``views/rev2`` before the sign-off run, which was ``signoff run
signoff/sounding_correlator_rev2.toml --record -j 4``.

The corrections cannot be carried by spare cells (the release rule adds an
8-bit register with a comparator, and the readout a wait), so revision 2 is no
longer a metal-only ECO on release 1.2's database: it is laid out by the
block's own flow settings (``flow/config.mk``), with release 1.2's outline,
pins, macros and constraints. Its LEF and pin order equal release 1.2's
beyond their first line.

Faults and their tests
----------------------

Each case runs in one of revision 2's twelve bench runs and was seen to fail
on the tree before the corrections (build/rev2/tree of commit 8e7bd73):

.. list-table::
   :header-rows: 1

   * - case
     - run
     - before the corrections
     - after
   * - upstream packet of window w forwarded 2 and 1 cycles before the start
       of w; an older packet of the same number must not count
     - chain
     - own packet not sent within 600 cycles (d = 2 and 1); d = 0 passed
     - pass
   * - start in the first and second cycle out of reset, while the notice
       waits; the window-59 check now expects an answer
     - chain
     - no packet for the start
     - pass
   * - one-cycle window after a window with a joined channel
     - chain
     - 3,017 words of zeros for an empty window
     - pass
   * - only symbol start in the cycle of the window end (found while
       writing the tests)
     - chain
     - an empty header for a window that a channel joined
     - pass
   * - commit waiting for a core in reset, met by a ring reset, core out of
       reset -1 to 2 cycles after the clear
     - missed
     - STATUS 0x0000_0004 with head 0 and copy id 0 (offsets 0 and 1)
     - committed set (offsets -1 to 1) or none (offset 2)
   * - core reset of 4 and 5 cycles during the leakage words
     - reset_edges
     - assertion at ``leakage_engine.sv`` line 185, simulation stopped
     - pass

The five ``[[fault]]`` patches that undo one correction each
(``tests/faults/rev2_*``, written by ``tests/faults/mend_faults.py``) each
fail the bench, and so do revision 2's five earlier faults: ``faults`` 10 of
10 (575 s at ``-j 2`` beside two flow runs). The bench's twelve runs take
3.0 s of simulation, against 2.5 s before.

Layout
------

.. image:: 026-units.png

Stage figures at SS (setup) and FF (hold), from the flow's summaries; run 022
is release 1.3's revision 2 (release 1.2's layout with the ECO):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold at FF
     - cells
   * - synthesis
     -
     -
     - 68,631 (68,827 in run 022, with the spare sets' logic)
   * - placed
     - +2.6 ps
     - -13.0 ps (before hold repair)
     - 68,396
   * - clock tree, repaired
     - +1.8 ps
     - +23.2 ps
     - 76,070
   * - global route
     - +12.9 ps
     - +25.0 ps
     - 76,228, no overflow
   * - final, after the ECO stage (18 swaps)
     - +23.0 ps
     - +16.1 ps
     -

Global route used 30.4% of M2, 45.8% of M3 and 19.5% overall, with no
overflow on any layer. Detailed route took 2,646 s at 8 threads and peaked at
26.74 GB; the whole flow from synthesis to GDS took about 80 minutes beside
the derivative's first stages. Setup endpoints at SS by class after routing
(``make rev2-path-classes STAGE=9_final``), 2,967 endpoints, none under 10 ps::

   worst_ps  under  paths  start -> end
       23.0      0     50  u_leakage_engine.u_operand_buffer.following -> u_leakage_engine.g_mac[*].u_mac_unit.second_i
       32.2      0     50  u_leakage_engine.u_operand_buffer.following -> u_leakage_engine.g_mac[*].u_mac_unit.first_i
       37.2      0     86  u_leakage_engine.g_mac[*].u_mac_unit.update_i -> u_leakage_engine.g_mac[*].u_mac_unit.u_leakage_ram.u_macro
       58.9      0     24  u_results_chain.out_count -> u_window_control.entry_window

The worst class is the operand buffer's slot pointer into the MAC operand
registers, as in every release of the block (review row F1). The owed
queue of the window control, which the release rule feeds, is reached at
+58.9 ps at worst.

Sign-off
--------

The sign-off run (about 44 minutes at ``-j 4`` beside the derivative's detailed
route) ended::

   PASS  faults       10 of 10 items passed, 474 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sounding_correlator_rev2: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, run 022 (ECO)
     - run 026 (full layout)
   * - setup at SS, func / shift
     - +15.2 / +711.2 ps
     - +23.0 / +714.1 ps
   * - hold at FF / SS
     - +18.6 / +44.8 ps
     - +16.1 / +48.8 ps
   * - power at TT, workload run
     - 40.515 mW
     - 40.647 mW (19.60 mW SRAM estimates)
   * - cell area
     - 9,846.4 um2
     - 9,851.8 um2
   * - placed and synthesized cells
     - 76,414 and 68,831
     - 76,228 and 68,631
   * - IR drop, worst rail
     - 1.34% (9.40 mV)
     - 1.36% (9.49 mV)
   * - clock insertion at SS / TT / FF (project)
     - 317.5 / 247.5 / 210.5 ps
     - 322.1 / 253.4 / 216.9 ps
   * - skew at the registers at SS (project)
     - 44.4 ps
     - 41.9 ps
   * - clock slew, port skew, data slew
     - 52.3 ps, 16.2 ps, 297.2 ps
     - 49.9 ps, 17.7 ps, 278 ps
   * - utilization of the L (project)
     - 56.34% (release 1.2)
     - 56.36%
   * - lines, branches, mutants
     - 100%, 99.4%, 29 of 30
     - 100%, 99.4%, 29 of 30 (survivor 26)

The project checks (``make rev2-project-checks NUM_THREADS=4``) gave
``project checks: 21 passed, 0 open, 0 failed``: among them the column layout
(282 of 282 twin pins meet), the flat column timing at SS and FF in func and
shift (94 pairs at each abutment), the spares (80 sets, every placed cell
within 22.5 um of each kind), the views against the block's arcs at three
corners, SLVT 1.04%, the scan shift through eight chains and the broadcast's
three flops.

Not run or not checked
----------------------

- No ``make signoff`` of a clean checkout and no ``--release`` run: the
  figures come from stage-by-stage builds in the project's folder.
- The status handshake has the commit's cause in the other direction and was
  not mended: a core reset lets the status word change while the ring may
  still see the request from before the reset, and a core reset shorter than
  a ring cycle can pass the ring's synchronizer unseen. A STATUS read around
  such a reset may show a word that mixes bits from before and after it. Not
  simulated.
- A start that the chain head loses with four packets owed gives the copy
  below no release until the head's next packet, of a later window; the
  interface states it, and it is not changed.
- Release 1.2 keeps the five faults; its tree and bench are locked.
- The bench's 4th case (a channel whose only symbol start comes in the end's
  cycle) does not compare the framing count, which the interface leaves open
  for the rest of that group.
