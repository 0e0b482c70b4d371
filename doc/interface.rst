Sounding correlator interface
=============================

The sounding correlator takes the subcarriers of one FDX RF port during a
sounding window, despreads the probe symbols of 16 transmitters, and sends one
results packet per window down a chain that runs through every copy on the
chip. Configuration arrives over a byte-wide register ring. This document
states what is seen at the ports and registers, fully enough to verify the
block from it. Sizes and derivations are in the design plan.

Numbers in this document use ``MAC_UNITS`` = U = 5, the value of the hardened block,
unless stated. The derivative ``sounding_correlator_u6`` differs only as its own
section at the end says. Bit 0 is the
least significant bit. All arithmetic is two's complement.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 1.0625 GHz core clock (941.2 ps)
   * - ``ring_clk``
     - in
     - 100 MHz ring clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous at the pin

Each reset pin passes through a two-stage synchronizer in its own domain, for
assertion as well as release. The block therefore enters reset on the second
rising edge of its clock after the pin falls and leaves it on the second
rising edge after the pin rises. A reset pulse must be at least 4 cycles of its
own clock, with that clock running. Every handshake output of a domain
(``result_in_ready``, ``result_out_valid``, ``ring_out_valid``) is low while
that domain is in reset, and it changes only on its own clock edge, so a
neighbouring copy that keeps running never sees an asynchronous change.
While ``test_mode`` is 1 the synchronizers are bypassed and the reset pins act
directly on the logic.

Subcarrier input
----------------

The demodulator sends at most one subcarrier per cycle on the west edge. There
is no ready signal. A subcarrier is presented in the cycle in which
``sc_valid`` is 1.

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - description
   * - ``sc_valid``
     - 1
     - a subcarrier is present
   * - ``sc_i``, ``sc_q``
     - 16 each
     - in-phase and quadrature value, two's complement
   * - ``sc_symbol_start``
     - 1
     - first subcarrier of a probe symbol of this channel
   * - ``sc_channel``
     - 3
     - channel, 0 to 5
   * - ``sc_index``
     - 11
     - subcarrier index within the channel, 0 to 1919

Groups and symbols
~~~~~~~~~~~~~~~~~~

Each channel has 1,920 subcarrier indexes, which form 120 groups of 16
(group g holds indexes 16g to 16g + 15). A probe symbol of a channel begins
with a subcarrier that has ``sc_symbol_start`` set and an index that is a
multiple of 16. Inside a symbol the subcarriers of a channel arrive group by
group in increasing index order. A group is 16 subcarriers of one channel with
consecutive indexes, and no subcarrier of any other channel may arrive between
the first and the last of them. Channels may therefore interleave only at group
boundaries. A symbol start that is discarded neither starts a symbol nor joins the
channel to a window. A symbol may leave groups out (excluded subcarriers), but the
groups that it contains arrive in increasing order. A symbol ends when the
next symbol start of the same channel arrives.

The subcarriers of a channel are judged one at a time, in arrival order.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - framing count
   * - ``sc_channel`` above 5 or ``sc_index`` above 1919
     - subcarrier discarded, and any open group is cut (next row)
     - +1, and +1 for a group it cuts (next row)
   * - a subcarrier arrives while a group of another channel is open, or a
       subcarrier of the open group's channel is not the next index, or has
       ``sc_symbol_start`` set
     - the open group is cut and discarded, and its channel is dropped until
       its next symbol start; the arriving subcarrier is then judged by the
       other rows
     - +1 for the cut
   * - symbol start with an index that is not a multiple of 16
     - subcarrier discarded, channel dropped
     - +1
   * - a channel in a symbol (not dropped), no group open for it, no symbol
       start, and the index is not a multiple of 16 or not above the last
       index of the symbol
     - subcarrier discarded, channel dropped
     - +1
   * - a channel that is dropped, or has had no symbol start since reset,
       sends a subcarrier without symbol start
     - subcarrier discarded
     - 0
   * - anything else
     - subcarrier taken
     - 0

A group that is open when the window closes is discarded without a count.

Rate
~~~~

The demodulator may send at most 16 subcarriers in any 29 consecutive cycles.
A subcarrier that makes 17 or more within the last 29 cycles (itself included)
is a rate breach: it adds one to the rate count and is still taken. Every
cycle with ``sc_valid`` set counts toward the rate, whether or not the
subcarrier is taken. The block
keeps up with any legal input, and also with up to 16 x U subcarriers in every
136 cycles (see Throughput).

Timing broadcast
----------------

A 16-bit command bus passes from ``timing_in`` on the north edge to
``timing_out`` on the south edge through exactly three registers, so the
copy below sees every command three cycles later. The three registers are not
reset, and the copy forwards commands while its core is in reset. The bus
carries at most one command per cycle and is 0 when idle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:14
     - command: 00 none, 01 window start, 10 window end, 11 reserved (ignored)
   * - 13:8
     - reserved, sent as 0
   * - 7:0
     - window number (start only; ignored for end)

The source numbers windows in increasing order modulo 256, and never has more
than 127 windows outstanding, so window numbers compare by serial arithmetic
(w1 is later than w0 when (w1 - w0) mod 256 is 1 to 127).

A command that is on ``timing_in`` in cycle t applies to subcarriers that are
presented on ``sc_*`` in cycle t + 4 or later, and to none presented in cycle
t or earlier. For subcarriers in cycles t + 1 to t + 3 the outcome is free.

Windows
-------

A window start is accepted when the copy is idle (no window open and no own
data packet waiting or being sent), has received a configuration since its
last core reset, and has finished its post-reset clear. An accepted start
opens the window and applies the pending configuration (seeds, codes,
injection). Each channel joins the window at its own first symbol start after
the command, and takes part in that symbol and the next 31, 32 symbols in all.
At its 33rd symbol start the channel stops adding to the window. A channel
that never joins contributes nothing. A window end closes the open window.
A window end when no window is open is ignored.

A window start that is not accepted still owes a packet. Every window start
that a copy sees gives exactly one packet from it, unless a later start takes
its place:

.. list-table::
   :header-rows: 1

   * - state at the start
     - packet
   * - idle, configured, clear done
     - data packet, sent after the window end (header only with flag
       ``empty`` if no channel joined)
   * - not configured since core reset, or post-reset clear not done
     - header only, flag ``not_configured``
   * - a window open, or the own data packet not yet sent
     - header only, flag ``dropped``
   * - four packets already owed (the open window's own packet included)
     - as in the rows above, in place of the newest owed ``dropped`` or
       ``not_configured`` packet, whose start then gives none (it is lost);
       flag ``lost`` is set in the next header formed after the loss, as the
       counts are

Packets leave in the order of their window starts. An own packet counts as
sent once its last word is in the copy's two-word output buffer, so up to two
of its words may still wait for ``result_out_ready``.

Estimates and sums
------------------

Reference chips
~~~~~~~~~~~~~~~

Transmitter t (0 to 15) has a 12-bit seed and a 4-bit Walsh code from the
configuration. For each channel and transmitter there is a 12-bit linear
feedback shift register s[11:0] with the polynomial x^12 + x^9 + x^8 + x^5 + 1.
At every taken symbol start of channel c, the register of (c, t) is loaded
with seed t. For each taken subcarrier of the channel, in order, the chip bit
is s[11] XOR w, where w is the parity of (code t AND (index mod 16)), the
Walsh-16 row of the code in natural Hadamard order. After the subcarrier the
register advances to {s[10:0], s[11] ^ s[8] ^ s[7] ^ s[4]}. The sequence
restarts at every symbol start, and skipped groups do not advance it. A seed
of 0 gives a constant register.

Chip bit 0 stands for +1 and chip bit 1 for -1.

Lane estimate
~~~~~~~~~~~~~

For each taken group of a channel that is in the window, lane t forms

    S = sum over the 16 subcarriers k of chip(t, k) x x(k)

separately for I and Q, exactly in 21 bits. The estimate keeps bits 19:10
rounded half up and saturated: e = clamp(floor((S + 512) / 1024), -512, 511).
For example 16 x (-32,768) with chip -1 gives S = 524,288 and e = 511.

Channel sums
~~~~~~~~~~~~

Entry e = channel x 960 + (group div 2) x 16 + t holds the 16-bit I and Q sums
of estimate t over both groups of the pair and over the window's symbols.
The first update of a channel and pair in a window writes the estimate, later
updates add it with saturation to -32,768 and 32,767. A pair that no group
reached reads as zero. With at most 32 symbols, saturation is reached only
after an uncorrectable memory error.

Leakage sums
~~~~~~~~~~~~

For each taken group, every pair (i, j) with i <= j of the 16 estimates gives
the product p = e_i x conj(e_j):

    p_I = I_i x I_j + Q_i x Q_j
    p_Q = Q_i x I_j - I_i x Q_j

formed exactly in 21 bits and rounded half up to 17 bits as
floor((p + 8) / 16). The 136 pairs accumulate these in 32-bit I and Q words,
which cannot overflow within a window. The diagonal (i = j) is the power of
estimate i, with p_Q = 0.

Overrun
~~~~~~~

A taken group whose estimates find all three operand slots of the leakage
engine full is lost to the leakage sums only. It still enters the channel
sums, and it adds one to the overrun count. At any input rate within the
demodulator limit, or at 16 x U subcarriers per 136 cycles, no group is lost.

Results chain
-------------

.. list-table::
   :header-rows: 1

   * - north port
     - south port
     - bits
     - description
   * - ``result_in_data``
     - ``result_out_data``
     - 64
     - packet word
   * - ``result_in_valid``
     - ``result_out_valid``
     - 1
     - word present
   * - ``result_in_first``
     - ``result_out_first``
     - 1
     - first word of a packet (the header)
   * - ``result_in_last``
     - ``result_out_last``
     - 1
     - last word of a packet
   * - ``result_in_ready`` (out)
     - ``result_out_ready`` (in)
     - 1
     - receiver takes the word

A word moves in every cycle in which valid and ready are both 1. A sender
keeps valid, data, first and last unchanged until the word is taken.
``result_out_valid`` never depends combinationally on ``result_out_ready``,
and ``result_in_ready`` never depends combinationally on ``result_in_valid``.

The copy forwards every packet from the copy above and sends its own. Packets
are never interleaved. A copy sends its own packet for window w only when one
of these holds:

* it is configured as chain head (CONTROL.head);
* it has forwarded in full an upstream packet with a window number equal to or
  later than w, in or after the cycle in which it saw the window start before
  w (since its core reset, if w is the first start it saw);
* it has forwarded an upstream reset notice in or after the cycle in which it
  saw the start of w.

An upstream packet of w can pass a few cycles before the copy sees the start
of w, because a copy further up sees the start earlier by 3 cycles a copy and
forwards a packet in 2. It then counts, while an older packet with the same
number, from before the start before w, never does. A notice counts from the
cycle in which the copy forwards it, not from the one in which ``result_in``
takes it. A packet cut above releases nothing. Every start that a copy sees
gives a packet from it unless it is lost, and a copy that was in reset at a
start has its notice forwarded below no earlier than the cycle in which the
copy below sees that start. A start that the copy above lost is released by
that copy's packet for the start that took its place, which is later and comes
next, since the newest start that a copy has seen always has its packet owed
or sent (Windows). The packet being sent and the data packet, empty or not,
are never the ones lost.

Between packets, an own packet that may be sent goes ahead of the next
upstream packet. Once the header of a data packet has left, its remaining
3,016 words leave on consecutive cycles while ``result_out_ready`` is 1.

After its core reset ends, a copy discards upstream words until one with
``result_in_first`` set, and sends a reset notice before anything else,
without waiting for the copy above. Window starts that it sees while the
notice waits are answered as usual, and their packets follow the notice. If a
word with ``result_in_first`` set arrives while an upstream
packet is still open (no ``last`` seen), the open packet was cut above. The
copy then closes it with one extra word of zero with ``last`` set, and
forwards the new packet after it. A cut packet is recognised by its length.

A window start that passes a copy while a reset notice from the copy above is
on its way to it, or waits in the copy behind the copy's own packet, can let
the copy send its packet for that window ahead of the upper copy's packet.
Every packet still arrives exactly once.

Packets
-------

A data packet is 3,017 words: the header, 136 leakage words and 2,880 channel
words. A header-only packet is one word with ``first`` and ``last`` both set
and the ``header_only`` flag set. The reset notice is such a packet.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - copy id (CONTROL.copy_id)
   * - 59:52
     - window number (0 in a reset notice)
   * - 51
     - ``lost``: a window start was lost because four packets were owed (set
       in the next header formed after the loss, as the counts are)
   * - 50
     - ``uncorrectable``: the uncorrectable count is not 0
   * - 49
     - ``overrun``: the overrun count is not 0
   * - 48
     - ``reset``: reset notice after a core reset
   * - 47
     - ``not_configured``
   * - 46
     - ``empty``: the window closed with no channel joined
   * - 45
     - ``dropped``
   * - 44
     - ``header_only``
   * - 43:32
     - framing count, saturating at 4,095
   * - 31:16
     - rate count, saturating at 65,535
   * - 15:8
     - overrun count, saturating at 255
   * - 7:4
     - corrected memory errors, saturating at 15
   * - 3:0
     - uncorrectable memory errors, saturating at 15

Every count covers the events from the forming of the copy's previous header
to the forming of this one, and is cleared when a header is formed. Every
header, header-only ones included, is formed in the cycle in which the copy
starts the packet: the packet heads the owed packets and may be sent, the copy
is between packets on ``result_out``, and for a data packet the window has
closed and its last group has been summed. Events in that cycle count in the
next header. A data packet's header can leave much later than it is formed,
while ``result_out_ready`` is low, and memory errors found while its words are
read count in the next packet. A reset clears the counts.

Leakage words
~~~~~~~~~~~~~

Words 1 to 136 hold the pairs (i, j), i <= j, in row order: (0, 0), (0, 1), ...
(0, 15), (1, 1), ... (15, 15). Bits 63:32 are the I sum and bits 31:0 the Q
sum.

Channel words
~~~~~~~~~~~~~

Words 137 to 3,016 hold two consecutive entries each: word 137 + k holds
entries 2k and 2k + 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - I of entry 2k
   * - 47:32
     - Q of entry 2k
   * - 31:16
     - I of entry 2k + 1
   * - 15:0
     - Q of entry 2k + 1

Memory errors
~~~~~~~~~~~~~

Channel entries are stored with a SECDED code over 32 data bits (I in bits
31:16, Q in bits 15:0 of the stored word, check bits in 38:32). A single-bit
error is corrected and counted as corrected. A double-bit error is counted as
uncorrectable and the stored data bits are used as read. A write after a
read-add-write stores a fresh code word. Entries that no group reached in the
window are not read for the packet and give no error.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - north port
     - south port
     - bits
     - description
   * - ``ring_in_data``
     - ``ring_out_data``
     - 8
     - byte
   * - ``ring_in_valid``
     - ``ring_out_valid``
     - 1
     - byte present
   * - ``ring_in_start``
     - ``ring_out_start``
     - 1
     - first byte of a packet

The ring runs on ``ring_clk`` through every copy and back to the controller.
Each copy passes every byte on after exactly 2 ring cycles, changed as below.
There is no flow control. A packet is 7 bytes on consecutive cycles:

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - hop count
     - hop count as received
   * - 1
     - opcode: 0x01 read, 0x02 write
     - opcode with bit 7 set; bit 6 ``busy`` (write refused); bit 5
       ``core_in_reset``
   * - 2
     - register address
     - register address
   * - 3 to 6
     - write data, most significant byte first
     - register value after the access, most significant byte first

A request with a hop count above 0 passes with the count less one. A request
with a hop count of 0 is for this copy, which replaces it with its response in
place. A response, or any opcode other than 0x01 and 0x02, passes unchanged.
A request that is cut short (a byte without valid, or a new start, before its
seventh byte) is not carried out. The copy numbers follow from their places on
the ring, so every copy is identical.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - read
     - 0x5C0D_0502
     - 31:16 0x5C0D, 15:8 MAC_UNITS, 7:0 revision: 2 (revision 1 read 0x5C0D_0501)
   * - 0x01
     - CONTROL
     - read, write
     - 0
     - 0 ``head``; 7:4 ``copy_id``
   * - 0x02
     - INJECT
     - read, write
     - 0
     - 1:0 mode (0 none, 1 single, 2 double, 3 none); 3:2 bank (0 to 2; 3 none)
   * - 0x03
     - COMMIT
     - read, write
     - 0
     - 0 ``busy``; writing 1 to bit 0 sends the configuration to the core
   * - 0x04
     - STATUS
     - read
     - 0x0000_0002
     - 0 ``core_in_reset``; 1 ``reload``; 2 ``configured``; 3 ``window_open``;
       4 ``window_missed`` (revision 2; revision 1 read 0 here); 15:8 number of
       the last window start seen
   * - 0x10 to 0x1F
     - SEED0 to SEED15
     - read, write
     - 0
     - 11:0 seed of transmitter (address - 0x10)
   * - 0x20 to 0x2F
     - CODE0 to CODE15
     - read, write
     - 0
     - 3:0 Walsh code of transmitter (address - 0x20)

Other addresses read as 0 and ignore writes. Unused bits read as 0.

Configuration is CONTROL, INJECT, the seeds and the codes. Writing 1 to
COMMIT sends the whole set to the core through a four-phase request and
acknowledge. COMMIT.busy is 1 from that write until the core has taken the
set and the handshake has returned to rest. The core takes CONTROL at once
and holds seeds, codes and INJECT until the next accepted window start.

STATUS comes from the core through a second four-phase handshake. A status
round takes 6 ring cycles, and the core's word waits up to 3 ring cycles for
the ring to take it, so with both domains running a read shows the core as it
was at most 9 ring cycles before the ring edge that takes the request's address
byte. While the core is in reset, STATUS reads as 0x0000_0001
and every response has ``core_in_reset`` set. ``reload`` is 1 from a core
reset until the core has taken a configuration, and ``configured`` is its
inverse.

Revision 2 of the function differs from revision 1 in the ID value and in STATUS bit 4, and
it corrects five behaviours of revision 1: an upstream packet that passes just before the copy
sees a start now releases the copy's packet for it (Results chain); window starts that come
while the reset notice waits are answered; a window that ends in the cycle after its start, or
whose only joining channel joins in the cycle of the end, gets the right ``empty`` flag; a
commit met by a ring reset never leaves the core with a set that nobody committed (Requests
that meet); and a window start that finds four packets owed takes the place of the newest owed
``dropped`` or ``not_configured`` packet, so the copy below always gets a release (Windows).
Ports, pins, packets, the timing broadcast and the throughput are the same. A
controller tells the revisions apart by ID bits 7:0.

``window_missed`` (revision 2) becomes 1 when the core answers a window start with a
``dropped`` header-only packet, or finds four packets owed, so that an earlier start is lost
(the last two rows of the table in Windows). It stays 1 until the core next takes a configuration
from a commit, or until a core reset. It reaches STATUS through the status handshake like the
other bits, and can follow the window number of its start by one status update, because the
core moves the number one core cycle before the bit. While the core is in reset STATUS reads
0x0000_0001 (bit 4 is 0), and the bit is 0 from the core reset until a window start sets it
again. A ring reset alone keeps it, as it keeps the other STATUS bits.

The core takes a configuration through a synchronizer, so the core cycle of the taking is not
fixed at the ports. Let E be the rising edge of ``ring_clk`` that follows the one which samples
the seventh byte of a COMMIT write that sends a configuration (the edge at which COMMIT.busy
becomes 1). For a window start that is dropped or finds four packets owed, with its command on ``timing_in`` at a
rising edge of ``core_clk``:

.. list-table::
   :header-rows: 1

   * - edge of the command
     - ``window_missed`` once the configuration is taken
   * - at or before E
     - 0, unless a later start sets it again
   * - more than E and less than 3 core cycles after E
     - either value
   * - 3 core cycles after E or later
     - 1

Any other window start does not change the bit. The same window holds for every
part of the set, which the core takes in one core cycle: CONTROL, the pending seeds, codes and
INJECT, and ``configured``.

INJECT arms, at every accepted window start, one corrupted write: the first
write of a channel entry into the chosen bank (bank = entry mod 3) in that
window stores bit 0 inverted (single) or bits 0 and 1 inverted (double).
Within a group, each bank writes its entries in increasing entry order, so the
corrupted entry is the lowest entry of that bank in the window's first group.
The pending set stays until the next commit, so INJECT arms again at every
accepted start until a commit changes it.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to a configuration register or to COMMIT while COMMIT.busy is 1
     - refused, response ``busy`` set, register unchanged
   * - commit while the core is in reset
     - COMMIT.busy stays 1 until the core leaves reset and takes the set
   * - commit while a window is open
     - CONTROL applies at once; the rest waits for the next accepted start
   * - ring reset during a commit
     - the handshake returns to rest and the core keeps the set it had; a
       core that leaves its own reset while its synchronized request is still
       up (up to 2 core cycles after the ring edge that drops the request)
       takes the committed set, never a cleared one
   * - core reset during a commit
     - the core leaves reset with the committed set if the request is still
       up, else with none; STATUS shows which once COMMIT.busy reads 0
   * - write to ID, STATUS or another address while COMMIT.busy is 1
     - ignored, never refused
   * - window start while a window is open or its packet is unsent
     - ``dropped`` header-only packet (Windows)
   * - own packet and upstream packet both ready
     - own packet first, at a packet boundary (Results chain)
   * - INJECT armed and no write reaches the bank in the window
     - nothing is corrupted; the arming ends with the window

Reset of one domain alone
-------------------------

A core reset alone clears the core: no window is open, no packet is owed, the
core forgets its configuration (CONTROL included, so the copy is not chain
head and has copy id 0 until its next commit), and the counts clear. ``result_in_ready`` and ``result_out_valid`` are low while it lasts.
Afterwards the core clears the leakage memories in 64 cycles, discards
upstream words until a first word, sends a reset notice, and answers window
starts with ``not_configured`` until it has taken a new configuration. A
window start on ``timing_in`` up to 64 core cycles after the core leaves reset
is answered ``not_configured``. A window start taken on ``timing_in`` at the
edge on which the core leaves reset is seen, and one taken earlier is not.
STATUS shows ``reload``. The timing broadcast keeps passing through.

A ring reset alone clears the ring registers and any request in flight.
``ring_out_valid`` is low while it lasts, and bytes that arrive meanwhile are
lost. The core keeps its configuration, its window and its packets.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - description
   * - ``scan_en``
     - 1
     - shift enable; 0 in functional mode
   * - ``test_mode``
     - 1
     - 1 in scan test: bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - 8
     - chain inputs; chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - 8
     - chain outputs; 0 until the chains are stitched

Throughput
----------

The leakage engine takes one group per 136 / U cycles on average, which is
16 x U / 136 subcarriers per cycle, or 625 M subcarriers per second for U = 5
at 1,062.5 MHz (750 M for U = 6).

Derivative with six MAC units
-----------------------------

``sounding_correlator_u6`` is the block with ``MAC_UNITS`` = 6 and revision 2
of the function. Its pins and their names, clocks, resets, the subcarrier
input rules, the timing broadcast, windows, packets, the results chain, the
ring protocol and every register but ID are exactly those of revision 2. At
the ports and registers it differs in the following alone:

.. list-table::
   :header-rows: 1

   * - item
     - revision 2 (U = 5)
     - derivative (U = 6)
   * - ID reset value
     - 0x5C0D_0502
     - 0x5C0D_0602 (bits 15:8 ``MAC_UNITS`` = 6, bits 7:0 revision 2)
   * - throughput, one group per 136 / U cycles
     - 625 M subcarriers/s
     - 750 M subcarriers/s
   * - rate kept up with and never overrun (Rate, Overrun)
     - 16 x 5 = 80 subcarriers in every 136 cycles
     - 16 x 6 = 96 subcarriers in every 136 cycles

The derivative's bench runs the capacity run at 96 subcarriers in every 136
cycles. A controller tells the derivative from the block by ID bits 15:8, and
STATUS bit 4 (``window_missed``) behaves as revision 2's under Registers. The
outline, views and power of the macro are its own, and the integration notes
give them (Derivative sounding_correlator_u6).

The leakage sums do not depend on how the pairs are spread over the units,
because every product is rounded before it is summed. Where no group is lost
to overrun, the leakage and channel words of a window are therefore the same
as revision 2 would send for the same input.
