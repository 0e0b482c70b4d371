Run 027: the derivative with revision 2's corrections
=====================================================

The derivative ``sounding_correlator_u6`` laid out again with the five
corrections of revision 2 (run record 026), which it takes from
``eco/rev2.patch`` with its bench cases. Built stage by stage in the project's
folder by ``make u6-grt`` and ``make u6-gds NUM_THREADS=8`` from the flow
inputs of commit 1b0eeb8 (its detailed route after revision 2's, one at a
time), views by ``make u6-views VIEWS_RUN=027``, committed as ``views/u6``
before the sign-off run, ``signoff run signoff/sounding_correlator_u6.toml
--record -j 6`` (after ``make u6-macro-views``; a first start without the
SRAM views in the derivative's folder stopped with errors in crossings, power
and parasitics and was ended).

The derivative's patches apply to the new ``eco/rev2.patch`` without offset or
fuzz; ``01-six-units.patch`` now also sets the claim of 750 M/s, since the
block's design.json claims its own 625. The five fault patches of the
corrections (``tests/faults/u6_*``) and the three earlier ones each fail the
bench: ``faults`` 8 of 8 (481 s at ``-j 2`` beside revision 2's detailed
route).

.. image:: 027-units.png

Stage figures at SS (setup) and FF (hold), from the flow's summaries, with
the first full pass (run 024) beside them:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, run 027
     - hold at FF, run 027
     - cells, run 027
     - run 024
   * - synthesis
     -
     -
     - 74,786
     - 74,802 cells
   * - placed
     - +2.9 ps
     - -13.6 ps (before hold repair)
     - 74,047
     - +4.2 ps in trial run 023
   * - clock tree, repaired
     - +1.0 ps
     - +23.4 ps
     - 82,244
     -
   * - global route
     - +13.3 ps
     - +24.7 ps
     - 82,382, no overflow
     -
   * - final, after the ECO stage (8 swaps)
     - +29.7 ps
     - +15.1 ps
     -
     - +16.4 and +15.4 ps at sign-off

Global route used 31.7% of M2, 48.0% of M3 and 20.3% overall, with no
overflow. Detailed route took 2,843 s at 8 threads and peaked at 27.84 GB
(28.0 GB in run 024). Setup endpoints at SS by class after routing (``make
u6-path-classes STAGE=9_final``), 2,967 endpoints, none under 10 ps::

   worst_ps  under  paths  start -> end
       28.9      0     42  result_out_ready -> u_results_chain.out_data
       29.9      0     70  u_leakage_engine.g_mac[*].u_mac_unit.stored_word -> u_leakage_engine.g_mac[*].u_mac_unit.u_leakage_ram.u_macro
       36.0      0     25  u_leakage_engine.g_mac[*].u_mac_unit.second_q -> u_leakage_engine.g_mac[*].u_mac_unit.q_by_q_high

The units lie as in run 024, MAC unit 0 beside the notch's west edge
included. The pointer copies' class into the MAC operand registers is not
among the worst three.

Sign-off
--------

The sign-off run (about 32 minutes at ``-j 6`` beside revision 2's project
checks) ended::

   PASS  faults       8 of 8 items passed, 382 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sounding_correlator_u6: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 024
     - run 027
   * - setup at SS, func / shift
     - +16.4 / +708.0 ps
     - +28.9 / +707.2 ps
   * - hold at FF / SS
     - +15.4 / +40.7 ps
     - +15.1 / +37.4 ps
   * - power at TT, workload run
     - 42.71 mW
     - 42.77 mW (21.11 mW SRAM estimates)
   * - cell area
     - 10,544.0 um2
     - 10,569.5 um2
   * - placed and synthesized cells
     - 82,184 and 74,802
     - 82,382 and 74,777
   * - IR drop, worst rail
     - 1.553%
     - 1.550% (10.85 mV)
   * - clock slew, port skew, data slew
     -
     - 59.3 ps (limit 60), 18.5 ps, 304 ps (limit 320)
   * - lines, branches, mutants
     - 100%, 99.4%, 29 of 30
     - 100%, 99.4%, 29 of 30 (survivor 26)

The clock slew at TT is 0.7 ps under its limit, the nearest margin of this
run.

The project checks (``make u6-project-checks NUM_THREADS=4``, beside CI)
gave ``project checks: 21 passed, 0 open, 0 failed``. The skew at the
registers reads 43.9 ps at SS (45.1 ps in run 024, when the ``clock_skew``
check failed and stood in ``signoff/pending``); insertion is 332.9, 265.0 and
232.2 ps at SS, TT and FF. The column layout (282 of 282 twin pins meet), the
flat column timing at SS and FF in func and shift (94 pairs at each
abutment), the spares (86 sets, 21.5 um at worst), utilization 56.60% of the
L, SLVT 1.08%, the scan shift and the broadcast pass as well. The pending row
of the skew is removed with this record.

Not run or not checked
----------------------

- No ``make signoff`` of a clean checkout and no ``--release`` run.
- The derivative's limits still carry no outline, power or area goal.
- The open items of run 026 on the corrections (the status handshake under a
  short core reset, a start lost at the chain head) hold here too.
