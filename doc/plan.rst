Sounding correlator design plan
===============================

The sounding correlator is the part of a DOCSIS 4.0 CMTS receiver that
measures, during a sounding window, how every upstream transmitter of one FDX
RF port is received and how much each leaks into the others. It despreads the
probe symbols of 16 simultaneous transmitters, sums a channel estimate for
every modem and pair of subcarrier groups, and forms the 16 x 16 leakage
matrix. It is hardened once, as the ASAP7 macro ``sounding_correlator``, and
the chip stamps four identical copies in a column, one per RF port. The
copies pass the register ring, the timing broadcast and the results chain
from north to south.

The ports, registers, packets and every rule that verification needs are in
the Sounding correlator interface document. This plan derives the sizes and
margins, describes the units and memories, and gives the floorplan and
clocking. A full-rate derivative with six MAC units, ``sounding_correlator_u6``,
is a macro of its own and is planned in the last section.

Clocks and budgets
------------------

The core clock is 1.0625 GHz, a period of 941.2 ps. The register ring runs on
its own 100 MHz clock. The two are asynchronous and meet only in the ring
node's four-phase crossings and the reset synchronizers.

.. list-table:: Timing targets (SS, 0.63 V, 100 C, 5% OCV)
   :header-rows: 1

   * - item
     - value
     - what is left inside the block
   * - core period
     - 941.2 ps
     - 913 ps after the 28 ps setup uncertainty
   * - ``sc_*`` input delay
     - 376 ps
     - 537 ps to the pin registers
   * - north and south ports, input and output
     - 423 ps
     - 490 ps from pin to register and from register to pin
   * - ring ports
     - 4.0 ns on the 10 ns ring clock
     - 5.7 ns after 300 ps uncertainty
   * - core insertion delay
     - at most 350 ps
     - about 290 um from the clock pin to the farthest RAM
   * - hold uncertainty
     - 8 ps
     - at SS and FF

The north and south budgets are equal, so a register at each pin makes a
copy-to-copy path of 423 + 423 = 846 ps of wire and logic, which two abutting
copies meet with a register at each side. Port delays count from the mean
clock arrival at the registers, which is what an abutting twin sees.

The timing broadcast passes through exactly three registers, one near the
north pins, one in the middle of the pin band and one near the south pins.
A command therefore takes three cycles through every copy, and the copies
below see it 3, 6 and 9 cycles after the top one.

Data rates
----------

Each of the six 96 MHz channels has 1,920 active subcarriers, 11,520 in all.
The demodulator sends at most 16 subcarriers in any 29 cycles, which is 586
M subcarriers/s at 1,062.5 MHz, above the 576 M/s that the channels need.

A group is 16 subcarriers of one channel, so a channel symbol has 120 groups
and 60 pairs of groups. The lanes take one subcarrier per cycle and finish a
group in 16 cycles at the earliest, and in 29 cycles at the demodulator's
sustained limit.

The leakage engine forms 16 x 17 / 2 = 136 conjugate products per group. With
U MAC units, each issuing one product per cycle, it needs 136 / U cycles per
group:

.. list-table:: Leakage schedule by number of MAC units
   :header-rows: 1

   * - U
     - cycles per group
     - throughput (M subcarriers/s)
     - owned pairs per unit, floor(136 / U)
     - split pairs r = 136 mod U
     - split pairs per unit, r / gcd(r, U)
     - words per bank
   * - 5
     - 27.2
     - 625
     - 27
     - 1
     - 1
     - 28
   * - 6
     - 22.67
     - 750
     - 22
     - 4
     - 2
     - 24
   * - 7
     - 19.43
     - 875
     - 19
     - 3
     - 3
     - 22

The block is built with U = 5 (see Sizing), so the engine keeps up with one
group every 27.2 cycles and has 6% in hand against the 29 cycles of the
demodulator's limit. U = 6 gives 22.67 cycles and 750 M/s, which the
derivative uses (Derivative with six MAC units). Split
job s of engine group g goes to unit (r x g + s) mod U. Unit u can therefore
only ever take the split pairs s with s = u mod gcd(r, U), and it keeps one
partial word for each of them. Over U groups every unit does the same work.
Because every product is rounded before it is summed, adding the partial
words at readout gives exactly the sum that one unit would have formed.

Word widths
-----------

.. list-table::
   :header-rows: 1

   * - quantity
     - range
     - width
   * - lane sum, 16 x (-32,768) x (-1)
     - -524,288 to +524,288
     - 21 bits
   * - estimate, bits 19:10 rounded and saturated
     - -512 to 511
     - 10 bits
   * - conjugate product, 2 x (-512) x (-512)
     - -523,264 to +524,288
     - 21 bits
   * - rounded product, floor((p + 8) / 16)
     - -32,704 to +32,768
     - 17 bits
   * - leakage sum, 32 symbols x 720 groups x 32,768
     - up to 7.5 x 10^8
     - 32 bits, no overflow
   * - channel sum, 32 symbols x 2 groups x estimate
     - -32,768 to 32,704
     - 16 bits, exactly

The 16-bit channel sums are the reason a channel stops after 32 symbols.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - words used
     - size (um)
     - power estimate
   * - channel sums
     - ``fakeram7_2048x39`` (1RW)
     - 3
     - 1,920 of 2,048
     - 20.33 x 166.6
     - 4 mW each
   * - leakage sums
     - ``fakeregfile_64x64`` (1R1W)
     - U = 5
     - 2 x 28 of 64
     - 8.36 x 28.0
     - 1.5 mW each

The 5,760 channel entries (6 channels x 60 pairs x 16 modems) are striped over
the three 2048 x 39 banks: entry e lies in bank e mod 3 at address e div 3.
The 16 updates of a group then split 6, 5 and 5 over the banks, and the two
entries of a channel word always lie in different banks, so the readout sends
one word per cycle. Each update is a read and a write of a single-port bank,
so a bank spends at most 12 port cycles on a group, which arrives at most
every 16 cycles. Each word holds 16-bit I and Q and 7 SECDED check bits.

Each MAC unit owns one 64 x 64 register file, split into two banks of 32 words
that swap at every accepted window start. The read-add-write closes in one
cycle: the read data arrives about 218 ps after the clock (240 ps with the
10% derate for a typical-only view), a 32-bit add follows, and the write data
must be stable before the next edge. The same word is touched again only in
the next group, at least 16 cycles later.

Both memories are typical-only views, so their paths carry a 10% derate and
every figure that rests on them is an estimate. All memories sit behind the
wrappers ``accumulator_ram`` and ``leakage_ram``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ingest``
     - pin registers, framing, order and rate checks, window join per channel
   * - ``reference_generator``
     - one 12-bit LFSR per channel and transmitter, 1,152 bits, and the Walsh cover
   * - ``correlator_array``
     - 16 ``correlator_lane`` units summing one subcarrier per cycle
   * - ``channel_accumulator``
     - three ``accumulator_bank`` units, read-add-write with SECDED and written flags
   * - ``leakage_engine``
     - ``operand_buffer``, ``leakage_scheduler``, ``operand_crossbar`` and U ``mac_unit`` units
   * - ``results_readout``
     - reads the leakage and channel sums into the packet
   * - ``results_chain``
     - skid buffers, forwarding and ordering of packets on the chain
   * - ``window_control``
     - window state, owed packets, configuration
   * - ``timing_relay``
     - the three broadcast registers
   * - ``ring_node``
     - the ring byte pipeline, registers and crossings to the core

Data flows from the west pins through ingest and the reference generator to
the lanes. At the end of each group the 16 estimates go both to the channel
accumulator and to the operand buffer of the leakage engine. The buffer has
three slots of 16 estimates, so the lanes can fill one while the units read
two. At the window end, once both engines are idle, the readout sends the
header, the 136 leakage words and the 2,880 channel words.

Clocks, resets and scan
-----------------------

Each reset pin enters a two-stage synchronizer in its own domain. The
assertion is clocked as well as the release, so a reset that starts between
edges never makes a handshake output of a running neighbour change
asynchronously. Every functional flip-flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous one. In scan test,
``test_mode`` bypasses the synchronizers.

The ring configuration crosses to the core by a four-phase request and
acknowledge. The ring registers hold the data while the request is high, so
the core samples a stable bus once its synchronized request rises. A ring
reset clears them one ring edge after it drops the request, so a core that
takes the set as it leaves its own reset, while its synchronized request is
still up, finds the committed set. Status
crosses back by the same scheme. The reset state of each domain reaches the
other through a synchronizer. Both crossings are bounded in the constraints
by a maximum delay of one core period with the hold check removed.

Clock gates (``clock_gate``, an ICG cell) sit at each group of four lanes and
at the lanes' estimate copy, at each channel's chip registers in the reference
generator, at each operand slot, at each MAC unit with its RAM, at each
accumulator bank and at the readout, with the scan enable on their test input.
The gates of the operand slots, the MAC units, the accumulator banks and the
readout are forced on while the core is in reset, so that their registers take
it. The gates of the lanes, the estimate copy and the chip registers are not,
because the registers behind them have no reset.

Scan uses eight chains of SDFH flip-flops: chains 0 to 6 on ``core_clk`` and
chain 7 on ``ring_clk``. The synchronizer flops stay out of the chains.

Spare cells
-----------

A late functional fix must be possible in metal alone, so the base layers
carry spare cells from the start. They are grouped in sets, and a set holds
what a typical fix of a few gates needs:

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - inputs held by
   * - ``SDFHx1``
     - state bit, scan flop like every other register
     - ``TIELOx1`` (D only)
   * - ``NAND2x1``
     - two-input NAND
     - ``TIEHIx1``
   * - ``NOR2x1``
     - two-input NOR
     - ``TIELOx1``
   * - two ``INVx1``
     - inverters
     - ``TIELOx1``
   * - ``AOI22x1``
     - complex gate (and-or-invert)
     - ``TIEHIx1``
   * - ``BUFx2``
     - buffer
     - ``TIELOx1``
   * - ``TIELOx1``, ``TIEHIx1``
     - tie cells, also constants for a fix
     - --

Every cell is LVT, the base library's threshold, and named
``spare_<set>_<kind>``. Gate inputs are held by the set's tie cells and never
by the rails, so that a fix only cuts and adds metal. Gate outputs have no
net. Gates and tie cells are dont_touch, so that repair neither resizes,
buffers nor removes them.

The spare flop is a sink of the clock tree from the start and sits on a scan
chain. Its SE is on ``scan_en`` and its clock on the clock of the registers
around it (``ring_clk`` where most of the nearest registers are the ring
node's, ``core_clk`` elsewhere). Only D is tied. A fix that uses it rewires D
and adds a load on QN, touches no clock net and leaves the flop scan-testable.
The flop is not dont_touch, because the tree builder cannot connect a
dont_touch sink.

Sets are created after global placement and legalized with the rest of the
logic (``scripts/spare_cells.py``). Their number follows the logic: one set
for about 1,150 cells, placed by k-means over the cells' positions, so dense
regions get more, and then more sets wherever a cell or a port is still over
20 um (Manhattan) from a set. Ports count because the place stage puts a
buffer beside each. Each set stands on a cell's position, so none lands in
the notch or over a macro, and the strips beside the SRAM columns and the pin
bands are covered like the rest. The 20 um leave room for the cells that the
tree and repair add later and for the spread of a set, about 4.4 um wide,
when it is legalized. The tie nets are named ``spare_<set>_lo`` and
``spare_<set>_hi``, apart from their cells, because a SPEF node of a net that
shares a cell's name reads as a pin of that cell.

The scan stitcher skips ``spare_*`` when it removes single-load tie cells and
unloaded buffers. Every later step that could remove, resize or rewire a cell
(repair, the tree's clean-up, the ECO stage's swaps) goes through OpenDB, which
refuses to destroy, resize or disconnect a dont_touch cell (ODB-0362, ODB-0368
and ODB-0370), and ``make check-spares`` on the final database sees any set
that changed, the spare flops' masters included.

``make check-spares`` holds the result: for every placed cell the Manhattan
distance to the nearest spare of each kind is at most 25 um, every set is
whole, unchanged and tied, and every spare flop is on a clock leaf, on
``scan_en`` and on a chain.

A metal-only fix takes the nearest free spares of the kinds it needs,
disconnects their inputs from the tie nets, connects them and their outputs
to the changed nets, and routes only those nets with every other wire held.
It can neither add cells nor swap a threshold voltage, so the base keeps a
timing margin of 10 ps plus the slack spread that such a reroute causes.

Revision 2
----------

Revision 2 of the function (ID revision 2, STATUS bit 4 ``window_missed``, and
the corrections of revision 1 that the interface lists) is one patch on
release 1.2's sources, ``eco/rev2.patch``, which ``make rev2-tree`` applies to
a copy in ``build/rev2/tree``. The checked-in RTL, bench and vectors stay
release 1.2's. Revision 2 is laid out by the block's own flow settings (the
same outline, pins, macros and constraints) from the patched RTL, in
``build/rev2/flow`` (``make rev2-gds``).

``window_missed`` is set from registers one core cycle after the start:
``window_lost`` is registered already, and ``dropped_start`` registers the
dropped case. The status bit crosses to the ring as the rest of the status word
does, under the four-phase handshake.

The release rule of the results chain keeps, beside the owed queue, the latest
upstream packet forwarded since the copy last saw a start (an 8-bit window
number and a valid flag). A start takes its release from it, from an upstream
packet that finishes in the same cycle, or later from the queue's own
comparison. Starts are answered while the reset notice waits, so the notice
flag of the results chain is gone. ``data_empty`` is taken one cycle after the
window end, once the join counts have been cleared by the window's begin and
have counted the subcarriers of the end's cycle, and the readout waits that
cycle. The ring node clears its register file one ring edge after a ring reset
drops the commit request.

Release 1.3 made revision 2 on release 1.2's final database as a metal-only
ECO of 34 spare cells (release run 022). Its scripts (``flow/eco_rev2.mk``,
``scripts/eco_rev2.py``, ``flow/metal_eco*.tcl``, ``eco/rev2_gates.tsv`` and
``eco/rev2_slots.tsv``) stay in the tree but outside the build and CI. They run
at commit 8e7bd73, against the revision 2 of that commit.

Sizing
------

The requirements plan about 50,000 placed cells and let the number of MAC
units (5 to 7) set the size. The first synthesis, with U = 6, gave 74,702
cells, and its first placement with scan flops and design repair 77,039
(run 001). A MAC unit with its share of the crossbar and buffer is worth about
4,500 placed cells, so U = 5 comes nearest to 50,000 and U = 7 goes further
away. The block is therefore built with U = 5: eight memories, 80
subcarriers in every 136 cycles, 625 M subcarriers/s, above the 586 M/s that
the demodulator can send.

The size estimate at U = 5 is therefore about **77,000 placed cells and
eight SRAM macros** (77,012 placed cells in runs 013 and 014, with scan, the
clock tree and repair, taps and fill aside; 68,827 synthesized). The per-unit tables filed
with run 001 (``runs/001-synthesis-units.tsv`` and
``runs/001-placement-units.tsv``, written by ``scripts/unit_cells.py``) were
made at U = 5 and are given below. The count went beyond the first estimate
mostly in the MAC units (3,851 synthesized and 5,185 placed cells each,
against 3,300 planned) and in the correlator lanes (about 1,000 each, 16,000
for the array against 7,000 planned). The accumulator banks, the readout,
the results chain and 5,248 tap cells, which the first estimate left out,
add most of the rest.

.. list-table:: Cells by unit at U = 5, synthesized and placed (run 001's tables), against the first estimate
   :header-rows: 1

   * - unit
     - planned
     - synthesized
     - placed
   * - MAC units (5)
     - 16,500
     - 19,255
     - 25,924
   * - correlator lanes (16)
     - 7,000 (array)
     - 15,700
     - 15,995
   * - accumulator banks (3)
     - 4,500 (accumulator)
     - 5,413
     - 5,394
   * - channel accumulator
     - (with the banks)
     - 2,781
     - 2,660
   * - taps
     - --
     - --
     - 5,248
   * - results readout
     - 1,500
     - 4,688
     - 3,750
   * - operand crossbar
     - 7,000 (with the scheduler)
     - 4,446
     - (with the MAC units)
   * - reference generator
     - 3,000
     - 3,503
     - 3,389
   * - window control
     - --
     - 2,727
     - 2,771
   * - results chain
     - 1,000
     - 1,503
     - 2,647
   * - ring node
     - 2,500
     - 2,347
     - 2,274
   * - leakage engine (top of the unit)
     - --
     - 1,546
     - 1,680
   * - operand buffer
     - 1,500
     - 2,512
     - 1,564
   * - leakage scheduler
     - (with the crossbar)
     - 1,159
     - 889
   * - ingest
     - 1,200
     - 991
     - 940
   * - ports, correlator array top, timing relay, synchronizers
     - 100 (relay)
     - 271
     - 502
   * - total
     - about 50,000 (at U = 6)
     - 68,842
     - 75,627

Placed cells are counted with the unit of the first register or macro that
their output reaches, so repair buffers count with what they feed, and the
crossbar's gates with the MAC units' operand registers.

Flat timing
-----------

The block has one level. Sign-off times the whole routed layout flat, with
the SRAMs by their Liberty views, so no path inside the block crosses a
boundary that a timing model would stand in for. The chip's flat run of the
four copies uses the block's netlist and SPEF, and the Liberty views serve
only its early planning. ``make column-timing`` makes that run for the column
alone: four copies of the final netlist, each with its SPEF, joined at the
abutments and timed at SS and FF in both modes, with the chip's clock
assumption of the integration notes (Column timing).

Verification
------------

Resets, test mode and held configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reset_edges`` run takes a core reset through both of its edges, first
in functional mode and then with ``test_mode`` at 1. In functional mode
``result_in_ready`` falls on the second edge after the pin. In test mode it
must fall before the next edge, and the reset notice must leave two cycles
sooner after the release than it did in functional mode. With ``test_mode``
at 1 and both pins high the core must keep running, so STATUS is read without
``core_in_reset`` first. A ring reset in test mode is asserted while a packet
passes the copy. It must drop ``ring_out_valid`` at once and clear the ring
registers, which are read back in the first ring cycle after the release.

Across each core release the same run leaves a symbol start of channel 0 on
the ``sc_*`` pins with ``sc_valid`` low, and then sends 16 subcarriers of
channel 1 in the first cycles out of reset. Channel 1 has had no symbol
start, so every one of them is discarded without a count, and the next header
must show no framing or rate event. A pin register that came out of reset
valid would take the parked start, have it cut by the first real subcarrier
and push the sixteenth over the rate limit.

The ``chain`` run writes new seeds and codes to the ring after a commit and
checks that the next window is still summed with the committed set. It then
commits the new set in the middle of an open window. That window must finish
with the old set, and the window after it must use the new one.

The missed window bit
~~~~~~~~~~~~~~~~~~~~~

The ``missed`` run of revision 2's bench (in ``eco/rev2.patch``) checks its ID and every way that STATUS bit 4
(``window_missed``) can change. Dropped starts set it, both in an open window
and with the own packet of a closed window still held. A commit clears it, and
a start that finds four packets owed sets it again. It must survive a ring
reset, read in the first ring cycle after the release. Around the taking of a
configuration the run computes E from its own ring timing (the COMMIT write's
seventh byte is sampled at ring edge 7 of the packet, so E is edge 8) and
places a dropped start on the last core edge at or before E, on the first edge
3 core cycles after E or later, and on the first edge after E. The last one may
leave either value, which must then hold on two reads.

Around a core reset the run moves one STATUS read across the release in steps
of a ring cycle. Every read must give 0x0000_0001 or 0x0000_0002, and the
sweep must see both. A ring copy of the status word that is not cleared by the
core reset shows in the read that samples the register one ring cycle after
``core_in_reset`` falls, before the first status handshake has brought a fresh
word. The same copy cleared by a ring reset cannot be seen at the ports,
because the core's request is already waiting when the ring leaves reset and
the copy is refreshed before the first read can sample it.


Known gaps
~~~~~~~~~~

Two mutants of the sign-off draw change nothing that a zero-delay simulation
of the normal bench can see at the ports.

The first inverts the clock into the gate of one operand slot. That slot then
loads on the falling edge, half a cycle early. A slot is written only while it
is empty, and the units read it only after its full flag has risen on the
next rising edge, so every read sees the same data as before. We catch it
with the test-mode reset pulses of the bench (every vector run but the
workload): with ``test_mode`` at 1 the core reset acts on the logic
directly, so a pulse that covers a falling clock edge and no rising one must
change no register. With the mutant, slot 1 reloads on that falling edge, and
in the ``capacity`` run, where two groups overlap in the buffer, the leakage
words come out wrong. Pulses are left out of cycles with result traffic, so
falling-edge faults in the results path are not exercised while packets flow.

The second gives the third-stage read flag of one channel bank a reset value
of 1, so that bank offers an entry during reset and in the first cycle after
it, and its gated clock fires once more. The only reader is the channel
readout register, which enters the packet buffer only with its own valid.
That valid is reset too and stays low for at least five cycles after the
reset, so the stray entry never reaches a port; the extra clock pulse reloads
registers that are written again before use and clocks the RAM with its
enable low. Output traces of all bench runs, from zeros, ones and random
starts, were the same with and without it. The bench may not reach inside the
design, so this mutant stays a survivor.

Derivative with six MAC units
-----------------------------

The full-rate derivative ``sounding_correlator_u6`` is the block with six MAC
units, built as a macro of its own for a chip variant that stamps four copies
of it in a column. It takes one group every 136 / 6 = 22.67 core cycles, so it
runs 750 M subcarriers/s, and it carries revision 2 of the function with ID
0x5C0D_0602. Release 1.2 and revision 2 do not change.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything a neighbour, the chip or the controller deals with is the block's:
the clocks, modes and resets, the ports and their names, the port budgets,
the uncertainties and corners, the packet, the ring protocol and the timing
broadcast. The figures that belong to the derivative are these:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 and revision 2
     - derivative
   * - MAC units
     - 5
     - 6
   * - ``fakeregfile_64x64`` register files
     - 5 (eight macros in all)
     - 6 (nine macros in all)
   * - operand crossbar
     - 16 estimates of two slots to 10 ports
     - 16 estimates of two slots to 12 ports
   * - pairs a unit owns
     - 27
     - 22
   * - split jobs a group
     - 1
     - 4
   * - words a bank
     - 28 (27 owned, 1 partial)
     - 24 (22 owned, 2 partial)
   * - throughput
     - 625 M subcarriers/s
     - 750 M subcarriers/s
   * - capacity run rate, subcarriers per 136 cycles
     - 16 x 5 = 80
     - 16 x 6 = 96
   * - ID
     - 0x5C0D_0502 (revision 2)
     - 0x5C0D_0602 (revision 2)
   * - planned placed cells
     - about 77,000
     - 82,000

The derivative is signed off as its own level, ``sounding_correlator_u6``,
with its own locked limits. They keep the block's clocks (``core_clk`` at
0.941 ns, ``ring_clk`` at 10 ns), modes (func and shift), port budgets,
uncertainties, power measurement at TT over the workload run, 2% static drop
and signals on M1 to M7. Its goals are a throughput of at least 750 M/s and
at least 10 ps of setup and of hold. There is no outline goal yet, because the
die area is added at the derivative's RTL freeze.

Sources
~~~~~~~

The derivative has no checked-in RTL of its own. ``make u6-tree`` copies release 1.2's
sources to ``build/u6/tree``, applies ``eco/rev2.patch`` exactly as it stands
and then the patches in ``derivative/u6`` in order, and makes the vectors
again with the tree's model. A patch that needs an offset or fuzz stops the
build, because it was made against another tree.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``01-six-units``
     - top renamed ``sounding_correlator_u6`` with ``MAC_UNITS`` defaulting
       to 6, the model's ``MAC_UNITS`` set to 6, the top and flow
       configuration in ``design.json``
   * - ``02-operand-pointer-copies``
     - eight copies of the operand buffer's oldest-slot pointer, each
       selecting 40 of the 320 bits of both slot multiplexers
   * - ``03-bench``
     - the bench's DUT name, the ID it expects, and the lines that
       ``MAC_UNITS`` moves

We rename the top rather than wrap it. A wrapper would leave a five-unit
``sounding_correlator`` in the tree, and the column test and reset check,
which instantiate the top by name, would pass on it. It would also prefix
every hierarchical name. With the rename, the hierarchical names, the
crossing entries and the constraints are the block's.

The checked-in tree, ``eco/rev2.patch``, the model and ``tests/test_model.py``
do not change. Turning the model's ``MAC_UNITS`` into a setting would move
lines that the revision 2 patch patches, and ``make rev2-tree`` refuses any
offset, so the derivative's own patch sets the value after revision 2's has
applied.

Split jobs at six units
~~~~~~~~~~~~~~~~~~~~~~~

With six units, 6 x 22 = 132 pairs of a group are owned and r = 136 mod 6 = 4
are split. Split job s of engine group g goes to unit (4g + s) mod 6. Because
gcd(4, 6) = 2, unit u only ever takes the split pairs s with s = u mod 2, two
of them, so each bank holds 22 owned and 2 partial words. The first three
groups go like this:

.. list-table::
   :header-rows: 1

   * - group
     - s = 0
     - s = 1
     - s = 2
     - s = 3
   * - 0
     - unit 0
     - unit 1
     - unit 2
     - unit 3
   * - 1
     - unit 4
     - unit 5
     - unit 0
     - unit 1
   * - 2
     - unit 2
     - unit 3
     - unit 4
     - unit 5

After these three groups every unit has formed 3 x 22 + 2 = 68 products, and
the pattern repeats. The readout adds the partial words as it does in the
block, so the leakage sums are exactly those of one unit per pair.

Operand crossbar and pointer copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar brings the 16 estimates of the current and the next slot to two
operand ports of every unit, 12 ports at six units against 10. The path from
the operand buffer's slot pointer into the MAC units' operand registers was
the worst setup class of the block at SS (+14.4 ps in run 015, +15.3 ps in
release 1.2). One pointer register drives the selects of both 320-bit slot
multiplexers through a buffer tree, and with 12 ports we expect this class to
fail first.

Run 015 measured two RTL fixes at five units, both at global route:

.. list-table::
   :header-rows: 1

   * - fix
     - class slack gained
     - cells added
     - insertion at SS
   * - a pointer copy for each unit, which selects its own operands
     - about +100 ps
     - 2,600
     - 366.9 ps
   * - eight pointer copies, each driving 40 bits of the shared slot
       multiplexers
     - +130 ps
     - 138
     - 347.8 ps

The copy per unit breaks the 350 ps insertion limit, so the derivative takes
the eight copies (``02-operand-pointer-copies``), and the trial synthesis
below already has them. Each copy turns from its own state and not from the
master pointer, because synthesis would otherwise merge the copies back into
one register. An assertion in the RTL holds every copy equal to the master
pointer.

Trial synthesis
~~~~~~~~~~~~~~~

Run 023 synthesized the derivative with the flow's own script
(``flow/synth.tcl``): 74,818 cells and 20,713.0 um2 with macros, against
68,842 cells and 19,789.8 um2 for release 1.2.

.. list-table:: Synthesized cells by unit
   :header-rows: 1

   * - unit
     - release 1.2
     - derivative
     - change
   * - MAC units
     - 19,255 (5)
     - 23,106 (6)
     - +3,851
   * - correlator lanes
     - 15,700
     - 15,700
     - 0
   * - operand crossbar
     - 4,446
     - 5,968
     - +1,522
   * - accumulator banks
     - 5,413
     - 5,413
     - 0
   * - results readout
     - 4,688
     - 4,682
     - -6
   * - reference generator
     - 3,503
     - 3,502
     - -1
   * - channel accumulator
     - 2,781
     - 2,780
     - -1
   * - window control
     - 2,727
     - 2,730
     - +3
   * - operand buffer
     - 2,512
     - 2,627
     - +115
   * - ring node
     - 2,347
     - 2,344
     - -3
   * - leakage engine (top of the unit)
     - 1,546
     - 1,942
     - +396
   * - results chain
     - 1,503
     - 1,503
     - 0
   * - leakage scheduler
     - 1,159
     - 1,308
     - +149
   * - ingest
     - 991
     - 942
     - -49
   * - ports, correlator array top, timing relay, synchronizers
     - 271
     - 271
     - 0
   * - total
     - 68,842
     - 74,818
     - +5,976

A MAC unit stays at 3,851 cells. The crossbar grows by about a third for a
fifth more ports, and the operand buffer's 115 new cells are the pointer
copies. Release 1.2 placed 76,414 cells from 68,827 synthesized, a factor of
1.110, which puts the derivative at about 83,000 placed cells, within 10% of
the 82,000 planned.

Outline
~~~~~~~

The outline follows the rule that the block's was frozen by. The L's bounding
box keeps the block's ratio of height to width (268.920 / 163.728 = 1.642).
The notch is 40% of the width by 35% of the height at the south-east corner.
Die and notch lie on the site (0.054 um) and row (0.270 um) grid with a core
inset of 1.08 um. The box is the one whose L the synthesized cells and the
nine macros fill to 53%.

``scripts/derive_outline.py`` applies the rule to the floorplan stage's areas,
9,307.2 um2 of cells after tie cells and 11,565.4 um2 of macros, and writes
``flow/u6/outline.mk``:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - derivative
   * - die (bounding box)
     - 163.728 x 268.920 um
     - 166.968 x 274.320 um
   * - box area
     - 44,030 um2
     - 45,802.7 um2
   * - notch, x to the east edge and y from 0
     - from x = 98.226 um, to y = 94.230 um
     - from x = 100.170 um, to y = 96.120 um
   * - notch size
     - 65.502 x 94.230 um
     - 66.798 x 96.120 um
   * - L area
     - 37,858 um2
     - 39,382.0 um2
   * - starting utilization
     - 53%
     - 0.5300

The outline was frozen with the derivative's RTL (RTL freeze below).

Floorplan
~~~~~~~~~

``scripts/floorplan.py`` places the nine macros without change to the script.
The accumulator strips stand in the north-west as in the block, with the
pipeline channel between A and B. The six register files stand above the notch
in two columns of three, and each MAC unit sits west of its RAM. The crossbar
and the operand buffer sit at the inner corner of the L.

.. list-table::
   :header-rows: 1

   * - macros
     - x (um)
     - y (um)
   * - strip A
     - 1.080 to 21.410
     - 106.608 to 273.208
   * - strip B
     - 35.424 to 55.754
     - 106.608 to 273.208
   * - strip C
     - 55.754 to 76.084
     - 106.608 to 273.208
   * - register files, west column
     - 121.122 to 129.482
     - rows at 100.416, 130.576 and 160.736, each 28 um tall
   * - register files, east column
     - 157.518 to 165.878
     - rows at 100.416, 130.576 and 160.736, each 28 um tall

The north and south pins keep release 1.2's order and x positions (76 to
94 um from the west edge), inside the western 60% of the 166.968 um edge, so
twin pins still meet when copies abut. The clock, reset, subcarrier and scan
pins are on the west edge. The power grid, taps, blockages over the notch and
spare cells are placed as in release 1.2.

Risks
~~~~~

.. list-table::
   :header-rows: 1

   * - risk
     - limit
     - notes
   * - clock insertion
     - at most 350 ps at every corner
     - The eight-copy fix read 347.8 ps at SS at global route with five
       units, and the derivative adds a sixth gated unit on a taller die.
       Checked at global route before the RTL freeze.
   * - skew at the registers
     - at most 45 ps at SS
     - Checked at global route before the RTL freeze.
   * - power
     - about 43 mW at TT
     - An estimate: release 1.2's 40.5 mW, the sixth register file's 1.5 mW
       and a unit's clock and leakage.
   * - static drop
     - within 2%
     - The grid keeps release 1.2's pitch and offsets.
   * - detailed routing memory
     - the machine's 48 GB, without swap
     - The block peaked at 26.9 GB at eight threads (run 008) and the
       derivative at 28.0 GB (run 024), so both flows side by side would need
       about 55 GB. ``make signoff`` runs the derivative after the block's two
       levels and records each stage's peak memory.

RTL freeze
~~~~~~~~~~

The derivative's RTL freezes on its first full pass when three figures hold:

* placed setup at SS of at least +10 ps, or, for a class that cannot reach it
  by an RTL change, within 5% of the period with the class and its cause named
  in the record
* insertion at SS within 350 ps at global route
* skew at the registers within 45 ps at SS at global route

We ask for the setup margin at placement because a class that is short there
is costly to mend later. The block's own runs do not settle how much placement
understates the result: run 015 placed at +10.4 ps and signed off at +14.4 ps,
while release 1.2, with the placement estimate matched to extraction, placed
at +1.1 ps and signed off at +15.2 ps.

The derivative's RTL froze with its first full pass (runs 023 and 024):

* Placed setup at SS was +4.2 ps, within 5% of the period. Two classes were
  under 10 ps. The ``result_out_valid`` output (+4.2 ps) is two gates after
  ``out_count`` and then wire to the south pin band under the 423 ps output
  budget. The master slot pointer into the results chain's data (+8.4 ps)
  runs 23 levels through the slot-full flags, the scheduler and the readout.
  Neither can be shortened in the RTL without changing the ports' timing, and
  both read over 35 ps with the final parasitics.
* At global route, insertion at SS was 335.1 ps and skew at the registers
  40.3 ps.

The first full pass signed off with setup +16.4 ps at SS and hold +15.4 ps at
FF, 42.7 mW at TT on the workload run and 10,544 um2 of cells (run 024).

The frozen outline is the trial outline above: a die of 166.968 x 274.320 um
(45,802.7 um2), the core inset by 1.08 um, the notch from x = 100.170 um to
the east edge and from the south edge to y = 96.120 um, and an L of
39,382.0 um2 at 53.0% starting utilization. Its die area becomes a goal of the
derivative's limits.
