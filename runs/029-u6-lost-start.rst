Run 029: the derivative with a packet owed for every newest start
=================================================================

The derivative ``sounding_correlator_u6`` laid out again with revision 2's
change of the owed-packet queue (run record 028), which it takes from
``eco/rev2.patch`` with the bench cases. Built stage by stage in the
project's folder from the flow inputs of commit 8923fab: ``make u6-grt
NUM_THREADS=4`` beside revision 2's flow, then ``make u6-gds NUM_THREADS=8``
once revision 2's detailed route had finished. The first sign-off run failed
``clocks``; the new flow stage ``8_clock`` (below, flow inputs of commit
b3ac78e) then ran on the routed database by ``make u6-gds NUM_THREADS=8``. Views by ``make u6-views
VIEWS_RUN=029``, committed as ``views/u6`` before the sign-off run, which was
``make u6-signoff-run SIGNOFF_ARGS=--record NUM_THREADS=6``.

The derivative's patches apply to the new ``eco/rev2.patch`` without offset or
fuzz. Its bench passes the new cases, and its planted faults, with
``newest_start_lost`` added, all fail the bench: ``faults`` 9 of 9.

.. image:: 029-units.png

Clock slew
----------

The first sign-off run of the routed database ended::

   FAIL  clocks       14 of 16 items passed, 886 s
           fail slew/func/TT: 63.471 ps (at most 60), u_channel_accumulator.u_bank_2.stage3_address[2]$_DFF_P_/CLK; 5 of 8425 pins over
   SIGNOFF FAIL sounding_correlator_u6 (not signed off): 29 passed; failed: clocks

Run 027 had passed this limit by 0.7 ps. The five pins hang on one net of
bank 2's gated clock, ``clknet_4_9_0_u_channel_accumulator.u_bank_2.gated_clk``:
a BUFx24 SLVT at (77.3, 268.6) drives nine address flops at x = 31 to 33 um,
between the bank 0 and bank 1 RAMs, and a balancing load beside itself. The
router had laid the 45 um run on M2 (49.3 um of wire) and M3 (30.0 um), so
the wire, not the driver, set the slew. The tree stage sizes only the leaf
buffers, and this one was already the largest.

The flow now has a stage between the ECO stage and the final stage
(``make clock-slew``, ``flow/clock_slew.tcl``): it extracts the routed
database, lists every clock net with a register pin over 55 ps at TT, and lays
those nets again by the metal-only ECO route (``flow/metal_eco.tcl``, every
other wire held as a special wire), with M2 and M3 made 95% full to the
global router so that the long run goes higher and only the pin access stays
low. A first trial with M2 and M3 closed to the net (a lowest routing layer of
M4) could not reach the pins (DRT-0255). A build with no such net copies the
database; revision 2's database of run 028 has none (``make rev2-clock-slew``:
0 nets over 55 ps).

On the derivative the stage rerouted that one net in 38 s of detailed route
with no router marker. It now runs 44.6 um on M6, 3.3 um on M5 and 23.1 um on
M2 and M3. The worst clock pin slew at TT read by the flow's own extraction
fell from 63.5 ps to 44.4 ps (a pin of the operand buffer's slot 1), and the
rerouted net's pins read under 40 ps. A trial of the same route on a database written
after extraction had lost the router's patches (98,651 fewer shapes held), so
the stage removes the wires in a session of its own
(``scripts/unroute_nets.py``). Setup at SS went from +27.2 to +27.4 ps and hold
at FF from +15.6 to +15.0 ps in the flow's final summary.

The first ``make u6-gds`` after the stage stopped with the final database
written but the GDS left from before (make had judged the DEF before the final
stage rewrote it); a second ``make u6-gds`` streamed it. The sign-off run read
the new GDS.

Layout
------

Stage figures at SS (setup) and FF (hold), from the flow's summaries:

.. list-table::
   :header-rows: 1

   * - stage
     - run 027
     - run 029
   * - placed, setup / hold before repair
     - +2.9 / -13.6 ps
     - +2.6 / -12.8 ps
   * - clock tree, repaired
     - +1.0 / +23.4 ps
     - +3.1 / +23.4 ps
   * - global route
     - +13.3 / +24.7 ps, no overflow
     - +11.7 / +25.1 ps, no overflow
   * - after the ECO stage
     - +29.7 / +15.1 ps (8 swaps)
     - +27.2 / +15.6 ps (4 swaps)
   * - final, after the clock stage
     -
     - +27.4 / +15.0 ps

Global route used 31.8% of M2, 47.6% of M3 and 20.3% overall with no
overflow. Detailed route took 2,277 s at 8 threads and peaked at 27.96 GB.
Setup endpoints at SS by class after routing (``make u6-path-classes
STAGE=9_final``), 2,969 endpoints, none under 10 ps::

   worst_ps  under  paths  start -> end
       26.8      0    128  result_in_valid -> u_results_chain.in_data
       32.4      0      1  result_out_ready -> u_results_chain.result_out_last
       41.3      0      1  u_core_reset_sync.second_stage -> result_out_valid

Sign-off
--------

The sign-off run of the database with the rerouted net (about 40 minutes at
``-j 6``, with the project checks beside it) ended::

   PASS  faults       9 of 9 items passed, 369 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sounding_correlator_u6: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 027
     - run 029, first sign-off run
     - run 029
   * - setup at SS, func / shift
     - +28.9 / +707.2 ps
     - +26.3 ps
     - +26.8 / +707.0 ps
   * - hold at FF / SS
     - +15.1 / +37.4 ps
     - +15.6 ps
     - +15.0 / +18.0 ps
   * - clock slew at TT (limit 60 ps)
     - 59.3 ps
     - 63.5 ps, 5 pins over
     - 44.4 ps
   * - power at TT, workload run
     - 42.77 mW
     - 42.79 mW
     - 42.79 mW
   * - cell area
     - 10,569.5 um2
     - 10,552.8 um2
     - 10,552.8 um2
   * - IR drop, worst rail
     - 1.550%
     -
     - 1.552% (10.9 mV, VDD)
   * - port skew at SS, data slew
     - 18.5 ps, 304 ps
     -
     - 15.5 ps, 245 ps
   * - lines, branches, mutants
     - 100%, 99.4%, 29 of 30
     -
     - 100% (902), 99.4% (354 of 356), 29 of 30 (survivor 26)

Hold at FF is now worst from a bank 2 address flop on the rerouted net into
its RAM's address pin: the shorter clock wire launches it earlier.
The project checks (``make u6-project-checks NUM_THREADS=4``, beside the
sign-off run) gave ``project checks: 20 passed, 0 open, 1 failed spares``.
The spares check traces each spare flop's scan enable back through buffers to
``scan_en`` and gave up after 30 buffers; three spare flops sit behind 32 and
33 of the scan enable's BUFx24 repeaters, so the trace, not the netlist,
failed. Its bound now only stops a loop (200), and ``make u6-check-spares
SPARE_STAGE=9_final`` passes (86 sets, every placed cell within 21.6 um of
each kind), ``make u6-check-spares-faults`` catches its eight faults, and
``make rev2-check-spares SPARE_STAGE=9_final`` passes again. The other twenty
checks were not run again: among them insertion 326.5, 256.7 and 221.4 ps at
SS, TT and FF, skew at the registers 42.0 ps at SS, utilization 56.56% of the
L, SLVT 1.00%, the column layout and the flat column timing at SS and FF.

Not run or not checked
----------------------

- No ``make signoff`` of a clean checkout and no ``--release`` run.
- The derivative's limits still carry no outline, power or area goal.
- The spares check has no planted fault for a scan enable that does not come
  from ``scan_en``.
- The status handshake item of run record 026 stays open and not simulated.
