Run 024: the derivative's first full pass
=========================================

``sounding_correlator_u6`` from run 023's global route to GDS in the project's folder, at
``NUM_THREADS=8``: ``make u6-route``, ``u6-eco``, ``u6-final``, ``u6-gds``, then ``make u6-views
VIEWS_RUN=024`` and ``make u6-signoff-run`` (every check). The flow's inputs were those of commit
4a332a4; the checks' scripts were being made to take the derivative at the same time and are
those of the landing commit. The GDS stage first stopped on a shell setting for the memory
records that split continued recipe lines; it was run again with the plain shell, and the
records now wrap only the tool commands. ``make u6-views`` stopped once on the LEF writer, which
held each pin shape to one of the L's two rectangles: one VSS stripe on M7 (x 100.008 to 100.552
um) stands above the notch across its west edge at x = 100.170 um, inside the L but in neither
rectangle. The writer now holds a shape to the box less the notch, and was seen to fail on a pin
shape placed in the notch.

Verdict
-------

The first sign-off run, as the command printed it (17 minutes)::

  ERROR rebuilt      0 of 1 items passed, 0 s
  PASS  lock         3 of 3 items passed
  PASS  size, structure, placement, crossings, grid, design, coverage, equiv, bench, lvs,
        macros, parasitics, electrical, slack (36 of 36), corners, power, gatesim, exceptions,
        clocks (16 of 16), constrained, sdc, routing, ir, drc, rtl, mutants, goals (3 of 3),
        faults (3 of 3)
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL sounding_correlator_u6 (not signed off): 29 passed; failed: rebuilt, record;
  not applicable: frozen, antenna, levels

Both failures are those of a first pass: there were no committed views to hold the built ones to
and no row in ``runs/signoff.csv``. The views of this run were then committed under ``views/u6``
and the sign-off run was made again with ``--record`` on the same databases; its verdict is below
under "Record run".

Record run
----------

With ``views/u6`` committed, ``make u6-signoff-run VIEWS_RUN=024 SIGNOFF_ARGS=--record`` on the
same databases (16 minutes) gave::

  PASS  rebuilt      5 of 5 items passed, 0 s
  SIGNOFF PASS sounding_correlator_u6: 30 passed; not applicable: frozen, antenna, levels, record

with the same figures, which it wrote to ``runs/signoff.csv`` (14 rows of
``sounding_correlator_u6``). Every limit and goal of the derivative's locked file passes on this
first pass, so signoff/pending gains no sign-off row; the project's own misses are listed under
"Project checks".

Figures
-------

==========================================  ======================  ======================
figure (sign-off's, except where named)     release 1.3, run 022    derivative, run 024
==========================================  ======================  ======================
setup, func SS                              +15.2 ps                +16.4 ps
setup, shift SS                             +711.2 ps               +708.0 ps
hold, func FF / TT / SS                     +18.6 / - / +44.8 ps    +15.4 / +29.1 / +40.7 ps
throughput (bench capacity run)             625 M/s                 750 M/s
power at TT, workload run                   40.515 mW               42.709 mW
  of it SRAM estimates                      19.61 mW                21.11 mW
  clock                                     -                       5.00 mW
cell area                                   9,846.4 um2             10,544.0 um2
die area                                    44,030 um2              45,802.7 um2
placed cells                                76,414                  82,184
synthesized cells                           68,827                  74,802
static IR drop                              1.343%                  1.553% (10.87 mV)
clock latency (sign-off), skew              -                       279.8 ps, 43.4 ps
clock slew (TT)                             52.3 ps                 43.7 ps
port skew                                   16.2 ps                 10.9 ps
router markers, DRC                         0, 0                    0, 0
lines, branches                             100%, 99.4%             100%, 99.4%
mutants                                     29 of 30                29 of 30 (survivor 26)
==========================================  ======================  ======================

Placed cells are 82,184 against the 82,000 planned (0.2% over). Synthesis here gives 74,802 cells
against run 023's 74,818: sign-off counts after its own mapping of the netlist.

Clock tree (``make u6-clock-report STAGE=9_final``, the final SPEF)::

  core_clk ss registers sinks 8083 insertion_max_ps 326.1 mean_ps 299.9 skew_ps 45.1
  core_clk ss macros    sinks 15   insertion_max_ps 311.1 mean_ps 303.7 skew_ps 16.9
  core_clk tt registers sinks 8083 insertion_max_ps 256.0 skew_ps 39.0
  core_clk ff registers sinks 8083 insertion_max_ps 219.5 skew_ps 36.6
  ring_clk ss registers sinks 342  insertion_max_ps 156.3 skew_ps 11.2

Insertion is within 350 ps at every corner. The project's skew figure at SS, the spread of the
registers' arrivals, reads 45.1 ps after routing, 0.1 ps over the 45 ps that the project holds
(40.3 ps at global route, run 023); sign-off's own skew figure is 43.4 ps. The miss is listed in
signoff/pending under the project check's key.

Worst paths at SS with the final SPEF (``make u6-path-classes STAGE=9_final``)::

  endpoints 2966, under 10 ps: 0
  worst_ps  under  paths  start -> end
      16.4      0     64  result_out_ready -> u_results_chain.result_out_data
      35.2      0      1  u_results_chain.out_count -> result_out_valid
      36.1      0     36  g_mac[*].u_mac_unit.first_q -> g_mac[*].u_mac_unit.q_by_i_low
      38.6      0      2  u_leakage_scheduler.clear_done -> g_mac[*].u_mac_unit.u_clock_gate.u_cell
      38.7      0     64  u_operand_buffer.following -> u_results_chain.out_data

The leading class is the ``result_out_ready`` input into the chain's output registers. On the
worst path (flow's final report, +15.3 ps) the input carries a hold cell of 76 ps
(``HB4xp67``) ahead of its input buffer, because the input's minimum budget is 0 ps against a
clock that arrives 300 ps late at the chain; the rest is a fanout of 21 across the die to the
chain in the north half. The pointer class that the copies were made for is not in the list.

Congestion and utilization: global route had no overflow (run 023: M3 47.7%, M2 31.3%); the
router finished with 0 violations. Utilization of the L and the project checks follow under
"Project checks".

Power by group at TT on the workload run, from sign-off's instance table (``make
u6-power-groups``), cells only; the nine SRAMs add their 21.11 mW of estimates::

  group            cells    area_um2  total_mw
  clock tree         632     132.8     4.280
  clock pads          93      16.3     0.572
  registers        8,330   3,035.3     7.236
  clock gates         24       7.3     0.036
  logic           60,588   6,383.9     7.359
  repair buffers   3,474     389.1     1.665
  hold cells       7,265     447.9     0.310
  port buffers       245      18.0     0.021
  spare cells        774      80.2     0.114
  all (no SRAMs)                      21.709

Static drop at the chip's strap crossings (``signoff/power_sources_u6.toml``, 93 VDD and 82 VSS
points): 1.553%, 10.87 mV, within the 2% limit. ``runs/024-9_final.png`` is the final layout and
``runs/024-units.png`` its cells by unit.

Project checks
--------------

``make u6-project-checks VIEWS_RUN=024`` (28 minutes at 4 threads, with the checks' scripts of
the landing commit 4478a88, then uncommitted)::

  pass  vt_share, broadcast, scan_shift, column, reset_xcheck, spares, floorplan,
        utilization, utilization_faults, lef_pins, clock_insertion
  FAIL  clock_skew (45.1 ps over 45 ps)
  pass  clock_branches, clock_branches_faults, views, views_faults, committed_views,
        column_layout, column_layout_faults, column_timing, column_timing_faults
  project checks: 20 passed, 0 open, 1 failed clock_skew

The skew check was new in this landing and has its own planted faults (a late register, a
missing report line). After the run its key was entered in signoff/pending
(``checks:sounding_correlator_u6:clock_skew``), which makes it open on this level alone. The
flat column timing joined 94 of 94 pairs at each abutment and passed every session at SS and FF,
func and shift; the column layout check found the twin pins met, the notches empty, the stripes
aligned and no new DRC class at the abutments. Cells, taps and macros take 56.54% of the L on
the final database (release 1.2: 56.34%), against the check's 52% to 58%.

Bench and project tests of the derivative
-----------------------------------------

The derivative's bench is revision 2's with three lines changed by ``derivative/u6/03-bench.patch``:
the header comment and the DUT's module name in ``tb/sounding_correlator_tb.sv`` (lines 3 and 45,
``sounding_correlator`` to ``sounding_correlator_u6``) and ``ID_VALUE`` in
``tb/sounding_correlator_tb_ring.svh`` (line 10, 0x5C0D_0502 to 0x5C0D_0602). No other bench line
depends on the number of units: the capacity run's rate (96 subcarriers in 136 cycles) comes from
the vectors that the tree's model makes, and the bench holds no split schedule or bank depth. The
bench keeps its 12 runs; all pass in 28 s with 750 M/s.

The column test, the reset check and the scan test now take their top from the tree's
``design.json`` and the expected ID from the model that it names; the column test reads the ID
of each of the four copies (it read none before), and the reset check reads the top's ID. On a
copy of the derivative's tree with ``MAC_UNITS`` defaulting to 5:

- ``tests/column/run.sh --rtl`` on it: COLUMN FAIL, ``ID of copy N is 5c0d0502, expected
  5c0d0602`` for each copy; every packet still matched, so only the ID check caught it;
- ``tests/reset_xcheck/run.sh --rtl`` on it: FAIL, ``id reads 5c0d0502, the model's ID is
  5c0d0602``;
- on release 1.2 and revision 2 both tests pass as before, reading 5c0d0501 and 5c0d0502.

Icarus cannot compile the pointer copies' packed array in ``operand_buffer.sv``, so the reset
check simulates a copy of that one file with the slots and copies unpacked (the same logic);
release 1.2 and revision 2 are untouched by it. The three planted faults of the derivative's
configuration (the top back to five units; one pointer copy that never turns; one that turns on
an accepted group) each fail the bench (``faults`` 3 of 3); with the RTL assertion removed in a
scratch copy, each pointer fault still failed 9 of 12 runs on packet data.

Memory and time
---------------

Peak resident size and wall time of each stage, from GNU time around each make call (the
stages before routing are in run 023, whose stages were not measured this way)::

  stage              peak      wall
  detailed route     28.0 GB   29 min 27 s
  ECO                 3.4 GB    2 min 2 s
  final               3.7 GB    2 min 0 s
  GDS                 0.4 GB    4 s
  views               1.9 GB    1 min 34 s
  sign-off run       10.7 GB   16 min 54 s

The derivative's detailed route took 28.0 GB, against the block's 26.9 GB (run 008), so two
routes side by side would need about 55 GB of the machine's 48. ``make signoff`` runs the levels
one after another, and its stages now record their peaks (``make memory-report``).

RTL freeze
----------

By the rule of the design plan (Derivative with six MAC units, RTL freeze), the RTL is frozen
with this run:

- Placed setup at SS was +4.2 ps (run 023), within 5% of the period (47 ps). The two classes
  under 10 ps at placement and their causes: the ``result_out_valid`` output port (+4.2 ps),
  two gates after ``out_count`` and then wire to the south pin band under the 423 ps output
  budget; and the master slot pointer into the results chain's data (+8.4 ps), 23 levels through
  the slot-full flags, the scheduler and the readout. Neither is set by logic that an RTL change
  can shorten without changing the ports' timing, and both read over 35 ps after routing.
- Insertion at SS was 335.1 ps and skew at the registers 40.3 ps at global route (run 023).

The frozen outline is run 023's: a die of 166.968 x 274.320 um (45,802.7 um2), the core inset
by 1.08 um, the notch from x = 100.170 um to the east edge and from the south edge to
y = 96.120 um, an L of 39,382.0 um2 and 53.0% starting utilization.

Not checked
-----------

Hold inside a copy under flat timing of four copies is in the project checks below. The SRAM
figures rest on typical-only models, so paths and power that touch them are estimates. The DRC
deck ran on 96 of 476 windows, as for the block. The release 1.2 and revision 2 levels were not
run in this record; see the README for the run that checks them.
