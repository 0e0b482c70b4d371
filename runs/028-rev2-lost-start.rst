Run 028: revision 2 with a packet owed for every newest start
===============================================================

Revision 2 with the change of the owed-packet queue, built stage by stage in
the project's folder by ``make rev2-gds NUM_THREADS=8`` from the flow inputs
of commit 8923fab (tree of ``make rev2-tree``; the later commits of this run
change the bench, the model's header order and documents, not the RTL), views
by ``make rev2-views VIEWS_RUN=028``, committed as ``views/rev2`` before the
sign-off run, which was ``make rev2-signoff-run SIGNOFF_ARGS=--record
NUM_THREADS=4``.

Cause and change
----------------

A copy that saw a window start with four packets already owed gave no packet
for it. A copy below that answered the same start, its queue emptied by its
own core reset or by a notice from above, then had no release that would
ever come: its packet waited for the upper copy's next packet of a later
window, and after the last window of a sounding for the next sounding. In
the meantime the next start found its packet unsent and was answered
``dropped``.

Now the start takes the place of the newest owed ``dropped`` or
``not_configured`` packet (queue entry 3, or entry 2 when entry 3 is the data
packet; at most one data packet is owed and the packet being sent is entry
0), and that older start is the one lost. The newest start that a copy has
seen thus always has its packet owed or sent, so the packet that takes a lost
window's place is the next one from that copy and is later than the lost
window, which releases every copy below by the existing rule. The change is
in ``window_control.sv`` (a give-up index and a queue shift that skips the
given-up entry) and, to match, in the model. The ``lost`` flag and
``window_missed`` keep their meaning.

Tests
-----

Each case runs in revision 2's ``chain`` or ``missed`` run and was seen to
fail alone on the tree before the change (built from commit 9034920):

.. list-table::
   :header-rows: 1

   * - case
     - before the change
     - after
   * - start 24 with 20 (data) and 21 to 23 (dropped) owed, existing case
       moved to the new rule (chain)
     - 23 sent where 24 is expected
     - pass
   * - start 74 with four owed, existing case moved to the new rule (missed)
     - 73 sent where 74 is expected
     - pass
   * - start 65 with four ``not_configured`` packets owed, the bench as the
       copy above sending 61, 62, 63 and 65 (chain)
     - 64 sent where 65 is expected
     - pass
   * - start 70 accepted after a commit with four ``not_configured`` packets
       owed (chain)
     - STATUS without ``window_open``, 69 sent
     - pass
   * - start 38 with the data packet of 37 newest owed; the copy above sends
       34, 35, 36 and 38 and never 37 (chain)
     - 36 sent, then the copy waits for a packet of 37
     - 37 (data) and 38 after upstream 38, nothing before it

The new planted fault ``newest_start_lost`` (the start lost itself, as
before) fails the bench on both levels: ``faults`` 11 of 11 here.

Layout
------

.. image:: 028-units.png

Stage figures at SS (setup) and FF (hold), from the flow's summaries:

.. list-table::
   :header-rows: 1

   * - stage
     - run 026
     - run 028
   * - placed, setup / hold before repair
     - +2.6 / -13.0 ps
     - +8.3 / -13.2 ps
   * - clock tree, repaired
     - +1.8 / +23.2 ps
     - +1.8 / +23.4 ps
   * - global route
     - +12.9 / +25.0 ps, no overflow
     - +19.2 / +25.0 ps, no overflow
   * - final
     - +23.0 / +16.1 ps (18 swaps in the ECO stage)
     - +20.5 / +15.7 ps (no swap)

Global route used 30.6% of M2, 46.4% of M3 and 19.5% overall with no
overflow. Detailed route took 2,222 s at 8 threads and peaked at 26.57 GB,
beside the derivative's stages up to global route at 4 threads; synthesis to
GDS took 72 minutes. Setup endpoints at SS by class after routing (``make
rev2-path-classes STAGE=9_final``), 2,968 endpoints, none under 10 ps::

   worst_ps  under  paths  start -> end
       20.5      0     50  u_leakage_engine.u_operand_buffer.following -> u_leakage_engine.g_mac[*].u_mac_unit.second_i
       25.4      0     50  u_leakage_engine.u_operand_buffer.following -> u_leakage_engine.g_mac[*].u_mac_unit.first_i
       32.7      0     50  u_leakage_engine.u_operand_buffer.following -> u_leakage_engine.g_mac[*].u_mac_unit.first_q
       42.5      0     24  u_results_chain.out_count -> u_window_control.entry_window

The worst class is the operand buffer's slot pointer, as before. The owed
queue, which the shift now feeds through one more mux level, is reached at
+42.5 ps (+58.9 ps in run 026).

Sign-off
--------

The sign-off run (about 60 minutes at ``-j 4`` beside the derivative's
detailed route) ended::

   PASS  faults       11 of 11 items passed, 371 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sounding_correlator_rev2: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 026
     - run 028
   * - setup at SS, func / shift
     - +23.0 / +714.1 ps
     - +20.5 / +730.9 ps
   * - hold at FF / SS
     - +16.1 / +48.8 ps
     - +16.0 / +28.1 ps
   * - power at TT, workload run
     - 40.647 mW
     - 40.669 mW
   * - cell area
     - 9,851.8 um2
     - 9,850.8 um2
   * - placed and synthesized cells
     - 76,228 and 68,631
     - 76,140 and 68,700
   * - IR drop, worst rail
     - 1.36% (9.49 mV)
     - 1.35% (9.43 mV, VSS)
   * - clock slew, port skew at SS, data slew
     - 49.9 ps, 17.7 ps, 278 ps
     - 43.0 ps, 14.6 ps, 273.8 ps
   * - lines, branches, mutants
     - 100%, 99.4%, 29 of 30
     - 100% (889), 99.4% (351 of 353), 29 of 30 (survivor 26)
   * - clock insertion at SS / TT / FF (project)
     - 322.1 / 253.4 / 216.9 ps
     - 316.2 / 246.7 / 213.2 ps
   * - skew at the registers at SS (project)
     - 41.9 ps
     - 37.9 ps
   * - utilization of the L (project)
     - 56.36%
     - 56.36%

The project checks (``make rev2-project-checks NUM_THREADS=4``) gave
``project checks: 21 passed, 0 open, 0 failed``: among them the column layout,
the flat column timing at SS and FF in func and shift (+115.4 ps setup on the
results chain between copies at SS), the spares (84 sets, every placed cell
within 21.0 um of each kind), the views against the block's arcs at three
corners, SLVT 1.02%, the scan shift through eight chains and the broadcast's
three flops. The LEF and the pin order equal release 1.2's beyond their
first line.

Not run or not checked
----------------------

- No ``make signoff`` of a clean checkout and no ``--release`` run: the
  figures come from a stage-by-stage build in the project's folder.
- The bench checks how many headers carry ``lost``, not which one.
- A copy-below case on its own (a copy with fewer than four packets owed,
  released by the upper copy's packet of the later window) cannot fail on the
  tree before the change, since the release rule of a copy below did not
  change; the cases fail there because the copy itself owes four packets.
- The status handshake item of run record 026 stays open and not simulated.
