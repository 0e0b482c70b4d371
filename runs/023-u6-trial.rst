Run 023: the derivative's trial synthesis, outline, placement and global route
==============================================================================

``sounding_correlator_u6`` built stage by stage in the project's folder (commit 4a332a4 for the
flow's inputs, ``NUM_THREADS=4`` for synthesis and floorplan, 8 from global placement on):
``make u6-tree``, ``make u6-synth``, ``make u6-floorplan`` with a placeholder outline, then
``scripts/derive_outline.py`` on the floorplan stage's ``reports/outline.txt``, ``make
u6-floorplan`` again on the derived outline, ``make u6-power-sources``, ``make u6-place`` and
``make u6-grt``. The tree is release 1.2's sources with ``eco/rev2.patch`` and
``derivative/u6/01-six-units.patch`` and ``02-operand-pointer-copies.patch``; the pointer copies
went in before this synthesis, as the plan says. Synthesis took 76 s, placement (global placement,
spares, stitching, repair) 10.4 minutes, the tree and global route 9.6 minutes.

Trial synthesis
---------------

``flow/synth.tcl`` gave 74,818 cells and 20,713.0 um2 with macros (release 1.2 in run 001's
table: 68,842 cells, 19,789.8 um2). The eight pointer copies survive as 24 flops
(``oldest_copy[0]`` to ``[23]``). By unit (``scripts/unit_cells.py --synth``)::

  unit                              release 1.2   derivative
  leakage_engine.mac_unit                19,255       23,106   (3,851 a unit)
  correlator_array.lanes                 15,700       15,700
  leakage_engine.operand_crossbar         4,446        5,968
  channel_accumulator.bank                5,413        5,413
  results_readout                         4,688        4,682
  reference_generator                     3,503        3,502
  channel_accumulator                     2,781        2,780
  window_control                          2,727        2,730
  leakage_engine.operand_buffer           2,512        2,627
  ring_node                               2,347        2,344
  leakage_engine                          1,546        1,942
  results_chain                           1,503        1,503
  leakage_engine.leakage_scheduler        1,159        1,308
  ingest                                    991          942
  others                                    271          271
  total                                  68,842       74,818

Release 1.2 placed 76,414 cells (taps and fill aside) from 68,827 synthesized, 1.110 times. At
that ratio the derivative places about 83,000, 1.3% over the planned 82,000; the first full pass
gives the measured count.

Outline
-------

The floorplan stage counts 9,307.2 um2 of cells (ties included) and 11,565.4 um2 of macros. The
rule of the plan (the L's bounding box at release 1.2's 1.642 height to width, the notch 40% of
the width by 35% of the height, on the site and row grid, 53% of the L filled) gives, in
``flow/u6/outline.mk``:

==========================  ======================  ======================
figure                      release 1.2             derivative (trial)
==========================  ======================  ======================
die                         163.728 x 268.920 um    166.968 x 274.320 um
box                         44,030 um2              45,802.7 um2
notch                       65.502 x 94.230 um      66.798 x 96.120 um
L area                      37,857.5 um2            39,382.0 um2
starting utilization        52.7% (53% at 1.0)      53.0%
==========================  ======================  ======================

The same script on release 1.2's own figures gives 163.188 x 268.110 um, three rows and ten sites
short of the frozen outline, whose cells were then release 1.0's.

The macros stand as planned (``scripts/floorplan.py`` unchanged): strips A, B and C in the
north-west, the channel between A and B, and the six register files above the notch in two
columns of three (x 121.1 and 157.5 um, rows at y 100.4, 130.6 and 160.7 um). Placement put 86
spare sets (80.2 um2, 2 on ``ring_clk``), and the chains came out at 1,152 or 1,153 flops on
``core_clk`` and 334 on ``ring_clk``. ``runs/023-units.png`` shows the placed cells by unit and
``runs/023-5_place.png`` the layout.

Placement
---------

Setup at SS with ideal clocks, the flow's placement report: +4.2 ps worst, 0 total negative;
hold at FF -12.5 ps before the tree (release 1.2: +1.1 ps and -13.5 ps). 73,980 cells, SLVT
0.1%. The worst endpoints by class (``make u6-path-classes STAGE=5_place``, the worst path into
each of the 2,966 worst endpoints)::

  worst_ps  under 10  paths  start -> end
       4.2         1      1  u_results_chain.out_count -> result_out_valid
       8.4        16     64  u_leakage_engine.u_operand_buffer.following -> u_results_chain.out_data
       8.7        11     64  u_leakage_engine.u_operand_buffer.following -> u_results_chain.result_out_data
      10.4         0      1  u_leakage_engine.u_operand_buffer.following -> u_results_chain.out_last
      32.4         0      1  u_core_reset_sync.second_stage -> result_in_ready
      40.8         0      1  u_correlator_array.group_valid -> u_channel_accumulator.request_read
      78.6         0     22  g_mac[*].u_mac_unit.i_by_q_low -> g_mac[*].u_mac_unit.update_q
     106.3         0    128  u_leakage_engine.u_operand_buffer.following -> u_results_chain.in_data

The class that the pointer copies were made for, the slot pointer into the MAC units' operand
registers (release 1.2's worst, +3.6 ps at its placement), is no longer among them: the
worst path from any pointer copy lies beyond the 2,966 endpoints read. ``following`` in these
names is the master pointer's bit 2 (Yosys names a flop after one of the wires it drives). It
reaches the results chain through the slot-full flags, the scheduler and the readout, 23 levels.

Two classes stay under the locked 10 ps at placement, 28 endpoints in all:

- ``result_out_valid`` (+4.2 ps) is an output port with 490 ps left inside after the 423 ps
  budget. Its logic is two gates after ``out_count``; the rest is wire and buffers from the
  results chain to the south pin band. Release 1.2 placed it at +4.4 ps and signed off with
  it over 10 ps once the tree was in and the budget counted from the mean clock arrival.
- The master pointer into the results chain's data (+8.4 ps). Release 1.2's equivalent, from
  ``group_valid``, placed at +14.8 ps.

Both are within 5% of the period (47 ps) and neither is set by logic depth alone, so no RTL change
was made for them in this run. Whether placement reaches 10 ps for them is left to the first full
pass.

Global route
------------

No overflow (M3 at 47.7%, M2 at 31.3%), 668,843 um of wire, 82,184 cells with the tree and
7,156 hold cells (release 1.2: 6,900). The flow's report: setup +1.4 ps at SS, hold +25.0 ps at FF
(release 1.2: +12.0 and +25.0). By class at global route's estimate::

  worst_ps  under 10  paths  start -> end
      -1.9        49     64  result_out_ready -> u_results_chain.result_out_data
      10.4         0     36  g_mac[*].u_mac_unit.first_q -> g_mac[*].u_mac_unit.q_by_i_low
      13.9         0      1  u_correlator_array.group_valid -> u_channel_accumulator.request_read
      40.9         0     63  result_out_ready -> u_results_chain.out_data

With the tree in, the leading class is the ``result_out_ready`` input into the chain's output
registers. The input sits in the south pin band and the chain's registers lie in the north half
(``runs/023-units.png``), so the wire runs the height of a die that is 5.4 um taller. Release
1.2's results-chain class read +31.0 ps at global route (run 015).

Clock tree at global route (``make u6-clock-report STAGE=7_1_grt``)::

  core_clk ss registers sinks 8083 insertion_max_ps 335.1 mean_ps 311.0 skew_ps 40.3
  core_clk ss macros    sinks 15   insertion_max_ps 324.4 mean_ps 314.2 skew_ps 17.1
  core_clk tt registers sinks 8083 insertion_max_ps 271.6 skew_ps 45.5
  core_clk ff registers sinks 8083 insertion_max_ps 238.8 skew_ps 49.8
  ring_clk ss registers sinks 342  insertion_max_ps 182.1 skew_ps 8.7

Insertion is within 350 ps at every corner (335.1 ps at SS) and skew at the registers within 45 ps
at SS (40.3 ps). Skew at TT and FF is above 45 ps; the limit is set at SS.

Not checked in this run
-----------------------

The floorplan, spare and stage checks ran later on this placement (CI's steps of the derivative).
Hold was read only from the flow's reports. The eight-copy assertion is an RTL assertion, which
synthesis ignores; the bench runs it.
