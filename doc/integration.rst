Integration notes
=================

The chip places four copies of ``sounding_correlator``, one per FDX RF port,
in a column. Every copy is the same macro, placed unmirrored at a pitch of
268.920 um (the block's height), with the south edge of copy k abutting the
north edge of copy k + 1. Nothing in a copy
depends on its place in the column: its copy number comes from the ring hop
count and its copy id and chain-head setting from its registers. A chip
variant stamps the full-rate derivative ``sounding_correlator_u6`` in the same
way (Derivative sounding_correlator_u6).

Outline and pins
----------------

The macro is an L: the bounding box minus a notch at the southeast corner,
40% of the width by 35% of the height, which holds the port's echo-canceller
coefficient store. The bounding box is 163.728 um wide and 268.920 um tall.
The notch takes everything east of x = 98.226 um and south of y = 94.230 um,
which is the 40% and 35% snapped to the placement sites and rows. The L keeps
37,858 um2 of the box. The LEF abstract declares the L with OVERLAP
rectangles and has no pin or obstruction in the notch.

The north and south edges carry the ring, the timing broadcast and the
results chain in one band near x = 76 to 94 um, inside the western 60% of the
edge. Every north pin has its south twin at exactly the same x and on the same
layer (M5), so abutting copies connect pin to pin. The order and positions are
in ``floorplan/pin_order.tsv``, which is also the hand-off pin-order file. The
west edge carries the subcarrier input, the scan ports, the resets and the two
clocks (on M6 at mid-height).

The table below is generated from the pin-order file by
``scripts/pin_table.py`` (``make pin-table``). A position is the pin's centre
along its edge, measured from the west edge for north and south pins and from
the south edge for west pins. A bus starts with bit 0 at the first position.
Each M4 and M5 pin is 0.024 um wide (one minimum width), each M6 pin
0.048 um, and every pin reaches 0.48 um into the block. West pins sit on
the nearest M4 track, so their steps differ by up to one track.

.. pin table begin

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - layer
     - position (um)
     - pitch (um)
   * - ``timing_in[15:0]``
     - north
     - M5
     - 75.996 to 78.876
     - 0.192
   * - ``result_in_ready``
     - north
     - M5
     - 79.068
     -
   * - ``result_in_valid``
     - north
     - M5
     - 79.260
     -
   * - ``result_in_first``
     - north
     - M5
     - 79.452
     -
   * - ``result_in_last``
     - north
     - M5
     - 79.644
     -
   * - ``result_in_data[63:0]``
     - north
     - M5
     - 79.836 to 91.932
     - 0.192
   * - ``ring_in_start``
     - north
     - M5
     - 92.124
     -
   * - ``ring_in_valid``
     - north
     - M5
     - 92.316
     -
   * - ``ring_in_data[7:0]``
     - north
     - M5
     - 92.508 to 93.852
     - 0.192
   * - ``timing_out[15:0]``
     - south
     - M5
     - 75.996 to 78.876
     - 0.192
   * - ``result_out_ready``
     - south
     - M5
     - 79.068
     -
   * - ``result_out_valid``
     - south
     - M5
     - 79.260
     -
   * - ``result_out_first``
     - south
     - M5
     - 79.452
     -
   * - ``result_out_last``
     - south
     - M5
     - 79.644
     -
   * - ``result_out_data[63:0]``
     - south
     - M5
     - 79.836 to 91.932
     - 0.192
   * - ``ring_out_start``
     - south
     - M5
     - 92.124
     -
   * - ``ring_out_valid``
     - south
     - M5
     - 92.316
     -
   * - ``ring_out_data[7:0]``
     - south
     - M5
     - 92.508 to 93.852
     - 0.192
   * - ``scan_in[7:0]``
     - west
     - M4
     - 3.996 to 11.004
     - about 1.00
   * - ``scan_out[7:0]``
     - west
     - M4
     - 12.012 to 19.020
     - about 1.00
   * - ``scan_en``
     - west
     - M4
     - 19.980
     -
   * - ``test_mode``
     - west
     - M4
     - 20.988
     -
   * - ``sc_valid``
     - west
     - M4
     - 30.012
     -
   * - ``sc_symbol_start``
     - west
     - M4
     - 31.212
     -
   * - ``sc_channel[2:0]``
     - west
     - M4
     - 32.412 to 34.812
     - 1.200
   * - ``sc_index[10:0]``
     - west
     - M4
     - 36.012 to 48.012
     - 1.200
   * - ``sc_i[15:0]``
     - west
     - M4
     - 49.212 to 67.212
     - 1.200
   * - ``sc_q[15:0]``
     - west
     - M4
     - 68.412 to 86.412
     - 1.200
   * - ``core_rst_n``
     - west
     - M6
     - 132.624
     -
   * - ``core_clk``
     - west
     - M6
     - 133.584
     -
   * - ``ring_clk``
     - west
     - M6
     - 134.608
     -
   * - ``ring_rst_n``
     - west
     - M6
     - 135.568
     -

.. pin table end

.. list-table::
   :header-rows: 1

   * - connection
     - from
     - to
   * - ring
     - controller, then ``ring_out_*`` of copy k
     - ``ring_in_*`` of copy 0, then of copy k + 1; the last copy's
       ``ring_out_*`` returns to the controller
   * - timing broadcast
     - timing source, then ``timing_out`` of copy k
     - ``timing_in`` of copy 0, then of copy k + 1
   * - results chain
     - ``result_out_*`` of copy k
     - ``result_in_*`` of copy k + 1; the last copy's ``result_out_*`` goes to
       the packet sink, and copy 0's ``result_in_valid`` is tied low
   * - ready
     - ``result_in_ready`` of copy k + 1
     - ``result_out_ready`` of copy k

Copy 0 is configured as chain head (CONTROL.head = 1). Copy k is reached on
the ring with hop count k.

Timing at the boundary
----------------------

Every north and south port has a budget of 423 ps on ``core_clk`` at each
side, counted from the mean clock arrival at the block's registers, and ring
ports 4.0 ns on ``ring_clk``. The budgets by mode, each a maximum delay
outside the block with a minimum of 0, are:

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ports and budget
     - held by case analysis
   * - functional
     - ``core_clk`` 941 ps, ``ring_clk`` 10 ns
     - ``sc_*`` 376 ps; north and south ports, ``core_rst_n``,
       ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en`` and ``test_mode``
       423 ps on ``core_clk``; ``ring_rst_n`` 423 ps, ring ports,
       ``scan_in[7]`` and ``scan_out[7]`` 4.0 ns on ``ring_clk``
     - ``scan_en`` and ``test_mode`` at 0
   * - scan shift
     - both at 10 ns
     - every port 4.0 ns on the clock of its functional interface
     - ``scan_en``, ``test_mode`` and both resets at 1

The reset pins are also bounded to one core period from the pin to the first
synchronizer stage, with no hold check, and the paths between the two clocks
are bounded to one core period each way. Every port but the results chain's
handshake is registered next to its pin, so two abutting copies meet the
941 ps period with the chip's clock arriving at both with the same latency.
``result_out_valid`` and ``result_in_ready`` are decoded from each side's
count and reset, so their paths cross logic in both copies, and the column
timing below times them flat. The chip's clock tree must deliver ``core_clk``
and ``ring_clk`` to the four copies within 20 ps of each other, the skew that
the column timing assumes.
In release 1.1 (runs 017 and 018) the block's own insertion from the ``core_clk`` pin to its
registers is 293.5 ps on average and 324.8 ps at most at SS, 228.2 and 255.2 ps
at TT, and 193.8 and 218.4 ps at FF (``make clock-report STAGE=9_final``), with
62.3, 53.2 and 47.5 ps of skew between the registers; in release 1.0 (run 016) it
was 289.5 and 313.2 ps at SS, 229.8 and 249.1 ps at TT, and 199.4 and 216.2 ps
at FF, with 41.0, 32.6 and 30.1 ps of skew. The mean, which the port budgets
count from, moved by +4.0, -1.6 and -5.6 ps; the latest register by +11.6, +6.1
and +2.2 ps.

The block keeps a timing margin of its own for the chip's flat run: the ECO
stage on the routed block asks for 15 ps of setup at SS and 15 ps of hold at
FF (the specification's 10 ps, and 5 ps that a later metal-only ECO may
take), by threshold-voltage swaps only (no wire moves), and times the port
budgets as sign-off does. A flat run times a copy with the chip's clock, its
neighbours' loads and its own wires together, and can read hold inside a copy
a few picoseconds worse than the block alone. The column timing below reads
no path inside a copy worse than the block alone, with each copy's clock pins
driven as in the block's constraints. In release 1.1 sign-off
reads +11.6 ps of setup at SS and +17.8 ps of hold at FF, in func and shift
(release 1.0: +14.4 and +10.9 ps); the worst hold is between two registers of
the leakage scheduler (``g_unit[4].split[0]`` to ``split[1]``).

Against release 1.0's views, the boundary arcs of release 1.1's views
(``scripts/compare_views.py`` on the committed Liberty files, the range over the
ports, clock to output at 2.88 fF) are:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` clock to output, release 1.0 (ps)
     - release 1.1 (ps)
     - ``core_clk`` input hold, release 1.0 (ps)
     - release 1.1 (ps)
     - ``core_clk`` input setup, release 1.0 (ps)
     - release 1.1 (ps)
   * - SS
     - 357.6 to 663.8
     - 355.9 to 678.4
     - 39.4 to 172.2
     - 55.5 to 172.1
     - -170.5 to 142.8
     - -166.7 to 142.9
   * - TT
     - 277.8 to 508.5
     - 271.9 to 513.0
     - 32.3 to 136.1
     - 39.0 to 133.6
     - -147.4 to 104.8
     - -139.8 to 113.5
   * - FF
     - 235.7 to 434.7
     - 226.8 to 420.1
     - 34.0 to 121.7
     - 31.9 to 117.2
     - -136.2 to 84.4
     - -123.9 to 100.4

The earliest clock to output at FF, which the neighbouring copy's hold rests
on, is 8.9 ps earlier than in release 1.0 (226.8 against 235.7 ps), and the
latest at SS 14.6 ps later. A chip balanced against release 1.0's views should
be timed again with release 1.1's.

The committed views are now those of release 1.2: made by its candidate run
019 and rebuilt the same by its release run 020, which signed them off
(``[[rebuilt]]`` 5 of 5). Against release 1.1's views their
boundary arcs moved as follows (``scripts/compare_views.py``, ranges over the
ports in ps):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` clock to output, release 1.1
     - run 019
     - ``core_clk`` input hold, release 1.1
     - run 019
     - ``core_clk`` input setup, release 1.1
     - run 019
   * - SS
     - 355.9 to 678.4
     - 341.9 to 661.6
     - 55.5 to 172.1
     - 33.6 to 158.5
     - -166.7 to 142.9
     - -179.1 to 124.2
   * - TT
     - 271.9 to 513.0
     - 261.9 to 500.6
     - 39.0 to 133.6
     - 28.1 to 127.6
     - -139.8 to 113.5
     - -149.6 to 85.6
   * - FF
     - 226.8 to 420.1
     - 218.5 to 414.9
     - 31.9 to 117.2
     - 29.2 to 115.1
     - -123.9 to 100.4
     - -133.7 to 68.9

The earliest clock to output at FF is 8.3 ps earlier than in release 1.1, and
the block's insertion at SS is 317.5 ps at most and 291.4 ps on average
(``make clock-branches STAGE=9_final``), with 44.5 ps of skew between the
registers. ``ring_clk`` arcs moved by up to 41 ps, within its 10 ns period.

The base layers carry 79 spare sets (a scan flop, NAND2, NOR2, two
inverters, AOI22, buffer and two tie cells each, named ``spare_*``), so a late
functional fix can be made in metal alone. They are in the netlist and the
SPEF like any cell, the spare flops are on the scan chains, and they change
no port or pin. The design plan describes them under Spare cells.

The timing broadcast takes exactly three core cycles through each copy, so
copy k sees a command 3k cycles after copy 0. The results chain adds two
cycles per copy at the least.

Clocks and resets
-----------------

``core_clk`` (1.0625 GHz) and ``ring_clk`` (100 MHz) are asynchronous. Both
reset pins are active low and synchronized inside the block, assertion and
release alike. A reset must last at least four cycles of its own clock, with
that clock running. A copy's core may be reset alone while the others run,
and the chain recovers as the interface document describes. In scan test,
``test_mode`` = 1 bypasses the synchronizers and the reset pins must then be
driven as synchronous inputs.

Power
-----

The block's grid has M1 and M2 rails, M5 and M6 straps and M7 stripes, with
the block's supply pins on M7. The chip's M8 straps are assumed horizontal,
1.6 um wide, with VDD and VSS alternating every 21.6 um, and join the block's
M7 stripes of the same net where they cross. The static drop analysis of the
block feeds each net only at those crossings. The requirements give the block
2% of the supply, and the chip's own drop in M8 and M9 adds to it, so the
chip's grid needs its own share of the budget. Fed that way, the block's own
drop in release 1.2 is 1.05% (7.35 mV) on VDD and 1.34% (9.40 mV) on VSS at
40.5 mW at TT (release run 020; release 1.1: 0.99% and 1.33% at 40.7 mW;
release 1.0: 1.30% and 1.40% at 43.8 mW).

For the chip's power budget, one copy takes 40.70 mW at TT, the average over
the whole workload run (26,210 ns; sign-off's power check), and four copies
162.8 mW. Of one copy's 40.70 mW, 19.60 mW are the SRAMs' estimates below and
21.09 mW the cells: 4.84 mW the clock tree, 7.09 mW the registers, 7.33 mW the
logic, 1.49 mW the repair buffers and 0.30 mW the hold cells (``make
power-groups``). Release 1.0 took 43.77 mW a copy, 175.1 mW for four. Release 1.2
(runs 019 and 020, the same databases) takes 40.51 mW a copy, 162.1 mW for
four, of which 0.11 mW are the spare cells.

The memory power in every analysis is the specification's estimate: 4 mW for
each 2048 x 39 RAM and 1.5 mW for each 64 x 64 register file.

Each supply pin is the set of its net's M7 stripes, 0.544 um wide and 10.8 um
apart, with the VSS stripe 0.896 um west of each VDD stripe. The block keeps
M8 and above free for the chip.

.. list-table::
   :header-rows: 1

   * - pin
     - stripes
     - x of the first stripe's west edge (um)
     - y (um)
   * - ``VDD``
     - 9 over the full height, 6 above the notch
     - 3.704
     - 1.071 to 267.849, or 94.302 to 267.849 above the notch
   * - ``VSS``
     - 9 over the full height, 6 above the notch
     - 2.808
     - 1.071 to 267.849, or 94.302 to 267.849 above the notch

Stamped column
--------------

Copy 0, the chain head, sits at the top, and the connections of the table
above run down the column. Each copy's south pins meet the north pins of the
copy below, so between copies the chip draws no wire. At the top the chip
drives copy 0's north pins (ring controller, timing source, and
``result_in_valid`` tied low), and at the bottom the last copy's south pins go
back to the ring controller and on to the packet sink.

``make check-column-layout`` stamps four copies of the final GDS in a column
and checks the abutments. The kit's KLayout deck reaches about 1 um, so it
runs on 2 um windows either side of each abutment line and on the same
windows at the single block's edges, and the rule classes and counts of the
two are compared. A whole-column run of the deck was estimated at about 20
CPU-hours and was not made. On the GDS of run 016 the check found:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - abutment pins
     - 282 of 282 pin pairs meet (94 at each of the 3 lines, M5, twin names,
       same x), in drawn metal as well as on the pin layer, and no other
       shape of a copy reaches into another
   * - notches
     - empty in every copy, on every layer
   * - supply stripes
     - VDD 15 and VSS 15 in every copy at the same x as in the copies beside
       it; a full-height stripe stops 1.071 um short of each edge, so it
       meets its continuation in the next copy only through the chip's grid
   * - M8 straps
     - with 1.6 um straps every 21.6 um, every stripe of every copy is
       crossed at least 3 times, at any phase of the chip's grid
   * - KLayout deck
     - no rule class at the abutments beyond those at the block's own edges,
       and no class with more markers

The check fails on purpose on a copy with one south pin moved by 0.48 um and
on a copy with one M7 stripe shifted (``make check-column-layout-faults``).
The pin shapes are drawn on the metal layer as well as marked on the pin
layer, because the router's wire to a north or south pin ends 0.42 to 0.46 um
inside the edge. Without them the twins of abutted copies met only on the pin
layer, with 0.888 um of no drawn metal between them, and the check's "drawn
pins" item fails, as it did on the GDS of run 014.

Column timing
-------------

``make column-timing`` times the four copies flat in OpenSTA, from the final
netlist and SPEF. A column top holds four instances of the netlist, ``copy0``
at the top to ``copy3``, and the SPEF is read under each instance. At every
abutment the twins of the pin-order file (a north pin and the south pin at the
same layer and position) are joined, and the port directions decide which
copy drives. The ring, the timing broadcast and the results chain run south,
and ``result_in_ready`` of copy k + 1 drives ``result_out_ready`` of copy k.
The run counts the joined pairs on the linked column and needs all 94 at each
of the three abutments. The pins meet without a wire, so each joined net is
read as the two copies' extracted halves linked with no resistance, and a
driver sees the wire and the load of the copy beside it. Copy 0's north pins,
the last copy's south pins and the west pins of every copy become the
column's own ports, and copy 0's ``result_in_valid`` is held at 0.

The column's own ports keep the budgets of Timing at the boundary, each
counted from the mean clock arrival in its own copy, with the block's port
driver and load, its derates and its crossing constraints. Each session loads
one corner, and SS and FF are timed in the functional and the scan shift
mode. In shift, ``scan_en`` and ``test_mode`` are held at 1 while the port
budgets are set, as in the block's constraints, and are then freed, as in the
flow's stage check, because OpenSTA passes no clock edge through a clock gate
whose scan enable is held at 1. Paths that start at these two pins are not
timed, since they are static while shifting.

The run assumes that the chip delivers ``core_clk`` and ``ring_clk`` to the
clock pins of the four copies within 20 ps of each other, each pin driven as
in the block's constraints. The chip's insertion up to the pins is common to
every path here and is taken as 0. Each copy's clock pins are timed as clocks
of their own with the block's waveforms, so paths between copies are
synchronous, and the 20 ps is added to the block's uncertainty on every path
between copies (48 ps of setup and 28 ps of hold on ``core_clk``). The copies
share no point of their own trees, so on such a path each tree, about 290 ps
at SS, carries the full derate. Port budgets inside a copy are unchanged,
because they count from that copy's own registers.

The run fails on fewer than 94 joined pairs at an abutment, a missing netlist
or SPEF, an unclocked or unconstrained endpoint, a driver with loads and no
extracted wire, and any negative slack. ``make check-column-timing-faults``
runs it with the SPEF missing, with one pair between copies 1 and 2 left open,
with the two halves of every joined net read apart, and with 400 ps of skew
between copies, and each run must fail for its own reason. The run does not count the broadcast's three registers. Every copy is
the same netlist, and the project's broadcast check holds that count on it.

On release 1.2's databases (release run 020, ``make signoff`` on a clean
clone) every session passes. The paths between copies read the same at all
three abutments, so each group is given once. Slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - paths
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - functional
     - inside copies 0 to 2
     - +15.3
     - +46.0
     - +233.5
     - +18.6
   * - functional
     - inside copy 3
     - +15.3
     - +46.0
     - +218.3
     - +18.6
   * - functional
     - results chain, copy k to k + 1
     - +68.5
     - +167.6
     - +412.0
     - +64.4
   * - functional
     - ready, copy k + 1 to k
     - +70.9
     - +223.6
     - +380.1
     - +108.6
   * - functional
     - ring, copy k to k + 1
     - +8,859.8
     - +286.8
     - +9,203.4
     - +164.7
   * - functional
     - timing broadcast, copy k to k + 1
     - +558.2
     - +132.4
     - +721.8
     - +49.8
   * - scan shift
     - inside every copy
     - +533.3
     - +41.3
     - +721.2
     - +18.6
   * - scan shift
     - results chain
     - +9,127.5
     - +167.6
     - +9,471.0
     - +64.4
   * - scan shift
     - ready
     - +9,129.9
     - +223.6
     - +9,439.5
     - +108.6
   * - scan shift
     - ring
     - +8,859.8
     - +286.8
     - +9,203.6
     - +164.7
   * - scan shift
     - timing broadcast
     - +9,617.2
     - +132.4
     - +9,780.8
     - +49.8

Inside every copy the worst setup and the worst hold at FF are the block's
own paths at sign-off's figures: +15.3 ps of setup at SS in functional mode,
from the operand buffer's ``following[1]`` into
``g_mac[0].u_mac_unit.second_i[4]``, and +18.6 ps of hold at FF in both
modes, from ``g_mac[4].u_mac_unit.stored_word[35]`` to ``saved_carry[36]``.
Copies 0 to 2 read +233.5 to +233.8 ps of setup at FF (copy 0 +233.5) and
copy 3 +218.3 ps, because copy 3's ``result_out_ready`` is a column port with
the block's 423 ps budget, while in copies 0 to 2 the copy below drives that
pin.

Hold at SS differs from sign-off's +45.0 ps on one path, from the column port
``scan_in[2]`` into ``estimate[11]`` of correlator lane 0 of group 3: +46.0 ps
in functional mode and +41.3 ps in shift. The input budget of a port counts
from a reference register whose arrival lies at the tree's mean. The column
run chooses that register again in each session, from one corner and, in
shift, with the clock gates passing edges, while the final SDC that sign-off
reads names ``u_reference_generator.gen_channel[2].state[179]`` (252.1 ps at
SS), chosen with SS and FF loaded together. In shift at SS the column run's
register, ``u_window_control.seeds[112]``, arrives 3.7 ps earlier, and the
path loses those 3.7 ps. The path starts at a column port, which the chip's
scan drives, so the difference lies in the budget, not between copies; no
path between copies or from a register inside a copy reads worse than
sign-off's figures.

Between copies the tightest paths are the handshakes of the results chain.
``result_out_valid`` and ``result_in_ready`` are decoded from each side's
count and reset, and the receiving side gates its registers with them, so a
valid or ready path crosses logic in both copies. At SS the valid path keeps
+68.5 ps from ``out_count[0]`` of copy k into ``in_data`` of copy k + 1, and
the ready path +70.9 ps from the reset synchronizer of copy k + 1 into
``result_out_data`` of copy k. The budgets alone would not show this, because
each side may take 490 ps of the 913 ps left after the setup uncertainty. The
worst hold between copies is the broadcast's +49.8 ps at FF. Beyond the 20 ps
assumed, the column therefore keeps about 50 ps of skew between copies in
hand for setup and for hold. The joined nets are short.
``result_out_valid``, for example, had 0.18 fF of wire from one copy's output
buffer to the next copy's input hold buffer in release 1.1, against the 10 fF
that the block's constraints put on each output.

Each session takes about 2 minutes and 3.2 GB with 4 threads, and the four
sessions about 7.5 minutes.

On release 1.1's databases, rebuilt from commit 4326ac6, every session passed
as well: +11.6 ps of setup at SS and +17.8 ps of hold at FF inside every copy
(its sign-off figures), and between copies +95.0 ps of setup on the valid
path and +50.6 ps on the ready path at SS, and +51.6 ps of hold on the
broadcast at FF.

Hand-off views
--------------

The views are built from the final database and the files written with it,
and land in ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``sounding_correlator.gds``
     - copy of the final GDS
   * - netlist
     - ``sounding_correlator.v``
     - copy of the final netlist, without fill, decap and tap cells
   * - parasitics
     - ``sounding_correlator.spef``
     - copy of the final extraction, one file for every corner
   * - constraints
     - ``sounding_correlator.sdc``
     - copy of the final SDC, written from the functional constraints
   * - pin order
     - ``pin_order.tsv``
     - copy of the committed pin-order file
   * - abstract
     - ``sounding_correlator.lef``
     - the final database, by ``scripts/write_lef.py``
   * - timing models
     - ``sounding_correlator_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the final database and SPEF, by ``write_timing_model``

The abstract, the three timing models and the pin order are also committed
under ``views/`` from the release run. Each opens with a comment line that
names its generator and the run, and sign-off holds each to the one that
``make views`` has just built (``[[rebuilt]]`` in the sign-off
configuration). ``make check-committed-views`` holds the committed models to
the block's own arcs as ``make check-views`` does the built ones.

The chip's flat timing run of the four copies uses the netlist and the SPEF,
as the design plan says under Flat timing. The Liberty views serve early
planning.

The views leave out the following, and the chip must allow for it:

- The SRAMs have typical-only timing models, so they carry a 10% derate at
  every corner, and every figure that rests on their timing is an estimate.
- The flat run of the four copies (see Column timing) takes the chip's clock
  at the copies' pins to within 20 ps and has no wire between copies. A chip
  tree with more skew between copies than that run leaves in hand, or any
  wire or buffer between them, must be timed again in the chip's own run.
- The models leave out the derates and the port loads, and their setup and
  hold arcs are not derated by the chip's cell derate (see Timing models).
- The memory power is the specification's estimate, not a characterized
  figure.

Abstract
~~~~~~~~

The abstract is a CLASS BLOCK macro whose SIZE is the bounding box. The L is
given by two OVERLAP rectangles, the full-height western part and the part
above the notch. Each routing layer from M1 to M7 is obstructed over the L,
and each pin is kept clear by its layer's spacing so that the chip router can
reach it. Along the north and south band the clearances of neighbouring pins
meet, so M5 is open there to 0.552 um from the edge. Every signal pin has its
real shape and layer, and the supply pins are the M7 stripes.

The kit's technology LEF has its overlap layer commented out. OpenROAD then
warns about the unknown layer and drops the outline rectangles, so the
abstract writes them last, after the routing obstructions, which are read in
full. A chip technology LEF should declare ``LAYER OVERLAP`` with ``TYPE
OVERLAP`` for the L to be seen.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that loads one corner only, reads
the final database, reads the SPEF for that corner and then calls
``write_timing_model``. With several corners loaded, the fast model would take
the slow clock-to-output time and hide hold problems.

The constraints are the functional ones as signed off, read through a views
file in ``constraints/`` that leaves every port undriven.
``write_timing_model`` would otherwise add the port driver's delay to each
arc, the clock port's included, and the chip would add its own driver on top.
The model also leaves out the derates and the port loads, which the chip
applies itself.

Setup and hold are single values against the rising edge of the port's
clock, taken at an ideal input slew. Clock to output is a table over the load
on the pin, and OpenSTA adds the pin's own capacitance to the chip's load when
it reads it. Clock to output is the late arrival at the model's corner, so it
is optimistic for hold at the neighbouring copy by the spread between the
block's early and late paths. That spread is largest on ``result_out_valid``
and ``result_in_ready``, which the synchronized core reset gates: up to
198.5 ps at SS on ``result_in_ready`` in the final layout of run 016. Each clock pin carries the block's insertion
delay as clock tree path arcs. With an ideal clock, OpenSTA subtracts that
delay from every clock-to-output arc, so the chip should time the views with
propagated clocks.

Revision 2
----------

Revision 2 of the function reads ID 0x5C0D_0502, gives STATUS bit 4
``window_missed`` and corrects five behaviours of revision 1 (interface
document, Registers). It is laid out by the block's own flow settings, so its
outline, pins, pin order, power grid and abstract are release 1.2's and the
chip's floorplan, column and power grid take it unchanged. The chip takes its
GDS, netlist, SPEF and SDC from ``build/rev2/flow/views`` (``make
rev2-views``), and its committed LEF, Liberty models and pin order from
``views/rev2``. Its cells and wires are its own, so its boundary arcs are those
of ``views/rev2``, not release 1.2's, and the chip times it with them.

Software tells the revisions apart on the ring by ID bits 7:0: 0x01 for
revision 1, 0x02 for revision 2. Revision 1 reads 0 in STATUS bit 4, so a
controller that reads the bit must check the ID first. A column should hold
one revision: a revision 2 copy below a revision 1 copy still waits for a
later window where the copy above ignored a start while its reset notice
waited, or lost one with four packets owed.

Rebuilding and checking
-----------------------

``make views`` rebuilds the views. It reads
``build/flow/9_final.odb`` with the GDS, netlist, SPEF and SDC written beside
it, and remakes only what is older than its inputs. The final files are
targets of the flow, so a change upstream runs the flow again first. To take
them as they stand, each is named with ``-o``, for example ``make views -o
build/flow/9_final.odb``. The abstract must pass the pin check of
``scripts/check_lef_pins.py`` before it replaces the old one.

.. list-table::
   :header-rows: 1

   * - target
     - holds
     - fails on purpose with
   * - ``make check-lef``
     - the abstract's twins, its western 60% band and its empty notch, and
       every pin and routing obstruction read back by OpenROAD with the
       kit's technology LEF
     - the pin check's five planted faults, applied to the abstract: a twin
       moved, pins moved east, a pin and an obstruction in the notch, and a
       pin missing
   * - ``make check-views``
     - every setup, hold and clock-to-output arc of each model within 5 ps
       or 2% of the block's own timing with the same SDC and SPEF, at SS, TT
       and FF
     - ``make check-views-faults``: one arc of each kind moved by 10 ps, a
       fast model written with the slow corner loaded too, one written with
       the port drivers, and a view cut short
   * - ``make check-utilization``
     - placed cells and macros over the L between 52% and 58%, against the
       planned 53%
     - ``make check-utilization-faults``: a fifth of the cells removed, and a
       notch twice as tall

The block's own timing for ``check-views`` is taken with the derates removed,
as in the models, and the derated figures are written beside it. The gap
between the two is what on-chip variation adds inside the block. The chip's
cell derate on a model's clock-to-output arc covers that gap, but setup and
hold constraints are not derated, so a chip timed with the views misses up to
32.2 ps of setup and 22.8 ps of hold margin at SS (run 016).

The utilization band starts under 53% because the outline is rounded up from
the synthesized area. Scan flops, taps, port buffers, repair and the clock
tree only add area afterwards. Fill and decap cells are not counted.

The checks were run by ``make signoff`` in run 016 on the final database of
the routed block, with the views built from it.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - planted faults
   * - ``make check-lef``
     - pass, 260 pins and 352 routing obstructions read back
     - 5 of 5 fail
   * - ``make check-views``
     - pass, 808 arcs at each of SS, TT and FF
     - 6 of 6 fail
   * - ``make check-utilization``
     - pass, 56.98% (cells alone 27.05%) over the L of 37,858 um2
     - 2 of 2 fail
   * - ``make check-committed-views``
     - pass, the committed models against the block's 808 arcs a corner
     - as ``make check-views``
   * - ``make check-column-layout``
     - pass, see Stamped column
     - 2 of 2 fail

Derivative sounding_correlator_u6
---------------------------------

The derivative is the block with six MAC units and revision 2 of the
function, built as a macro of its own. It runs 750 M subcarriers/s and reads
ID 0x5C0D_0602 (interface document, Derivative with six MAC units). The chip
variant stamps four copies of it in a column as the chip does with the block,
unmirrored, with the south edge of copy k abutting the north edge of copy
k + 1, at a pitch of the derivative's height.

What stays the block's
~~~~~~~~~~~~~~~~~~~~~~

The clocks, modes, resets, ports and pin names, port budgets, uncertainties,
corners, packets, ring protocol and timing broadcast are the block's. The
connection table under Outline and pins, Timing at the boundary, Clocks and
resets, and the chip's clock assumption of 20 ps between copies therefore hold
for a column of derivatives unchanged. The derivative has no wrapper, so its
hierarchical names, crossing entries and constraints are the block's as well.

Outline
~~~~~~~

The outline is derived from the derivative's trial synthesis by the rule that
the block's was frozen by (design plan, Derivative with six MAC units), and
was frozen with the derivative's RTL after its first full pass. The chip
variant's column takes its pitch, 274.320 um, from it.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - derivative
   * - bounding box
     - 163.728 x 268.920 um
     - 166.968 x 274.320 um
   * - notch, east of x and south of y
     - x = 98.226 um, y = 94.230 um
     - x = 100.170 um, y = 96.120 um
   * - L area
     - 37,858 um2
     - 39,382.0 um2
   * - macros
     - 8
     - 9

The notch is 40% of the width by 35% of the height, as in the block, and is
1.296 um wider and 1.890 um taller than the block's.

Pins and supply
~~~~~~~~~~~~~~~

The north and south pins keep release 1.2's order, layer (M5) and x
positions, 75.996 to 93.852 um from the west edge as in the pin table above.
They lie inside the western 60% of the 166.968 um edge, so twin pins still
meet at each abutment. The clocks, resets, subcarrier input and scan ports
stay on the west edge, and their positions are in the derivative's pin-order
file.

The supply stripes keep the block's pitch (10.8 um) and offsets from the west
edge (the first VSS stripe at 2.808 um and the first VDD stripe at 3.704 um),
so the chip's M8 straps cross them as they cross the block's. The static drop
limit stays 2%. One copy takes 42.7 mW at TT on the workload run (run 024),
about 171 mW for four, and 21.1 mW of a copy are the memory estimates (three
2048 x 39 RAMs at 4 mW and six register files at 1.5 mW). Its own static drop
at the strap crossings is 1.55%.

Views
~~~~~

The derivative's LEF, its Liberty models at SS, TT and FF and its pin order
are committed under ``views/u6`` from its first full pass (run 024). Its sign-off
configuration holds each to the one just built (``[[rebuilt]]``), as the
block's does. The GDS, netlist, SPEF and SDC are taken from
``build/u6/flow/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed under ``views/u6``
   * - abstract
     - ``sounding_correlator_u6.lef``
     - yes
   * - timing models
     - ``sounding_correlator_u6_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - yes
   * - pin order
     - ``pin_order.tsv``
     - yes
   * - layout, netlist, parasitics, constraints
     - ``sounding_correlator_u6.gds``, ``.v``, ``.spef``, ``.sdc``
     - no

The block's views under ``views`` and revision 2's under ``views/rev2`` do not
change.

Building
~~~~~~~~

The derivative's sources are release 1.2's with ``eco/rev2.patch`` and the
patches in ``derivative/u6`` applied in a tree of their own, and its flow runs
in a build folder of its own with ``flow/u6/config.mk``. Any flow target of
the block can be run for the derivative with the prefix ``u6-``.

::

    make u6-tree      # build/u6/tree: patched sources and the vectors made again
    make u6-gds       # synthesis to the final database and GDS in build/u6/flow
    make u6-views     # hand-off views in build/u6/flow/views

Sign-off treats the derivative as its own level, ``sounding_correlator_u6``
(``signoff/sounding_correlator_u6.toml``), with its own locked limits. The
block's detailed routing peaked at 26.9 GB at eight threads (run 008) and the
derivative's at 28.0 GB (run 024), so ``make signoff`` runs the derivative
after the block's two levels and not beside them. The flat column timing and the column layout check are made on
four copies of the derivative (``make u6-column-timing`` and ``make
u6-check-column-layout``).
