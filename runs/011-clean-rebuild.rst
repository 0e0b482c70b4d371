Run 011: make signoff from a clean checkout
===========================================

``make signoff NUM_THREADS=8`` on a fresh clone of commit 44b7b3d, with an empty build folder:
synthesis to GDS, the views, the sign-off command and the project checks, in 80 minutes
(21:30 to 22:50; detailed routing about 40 minutes, clean after four optimization passes).

What changed against run 009
----------------------------

- Scan enable is freed from case analysis for port buffering and design repair in placement,
  and gets a fanout tree (261 buffers in 23 nets); it is held at 0 again before setup repair.
  A trial that left it free through setup repair read -1.4 ns on the SE pins.
- Leaf clusters of 24 registers within 50 um (32 within 80 before). A delay buffer removed
  after the tree had left a register on a level-3 trunk net: the global router then treats the
  trunk as a leaf, routes it on M2 and M3, and the 13 leaf buffers below it saw up to 217 ps.
  The tree stage now moves any register on such a net to a buffer of its own (none was needed
  in this run).
- Hold margin 25 ps at the tree and at global route (8,898 and 166 hold buffers).
- West M4 pins and north/south M5 pins are one minimum width (0.024 um) across.

Stage figures (flow's own STA; SS setup, FF hold)
--------------------------------------------------

=========  ==========  =========  ======  =======================
stage      setup ps    hold ps    cells   note
=========  ==========  =========  ======  =======================
place      +10.4       -13.4 *    67,544  * ideal clocks
cts        +7.2        +19.4      77,222
grt        +1.5        +18.5      77,391  overflow 0 (19.4% used)
final      -4.7        +0.7       --      extracted, fill counted
=========  ==========  =========  ======  =======================

Global-route usage by layer: M2 30.1%, M3 46.0%, M4 6.2%, M5 15.8%, M6 3.5%, M7 3.8%.
Worst clock-pin slew at TT on global-route parasitics: 53.2 ps (224.5 ps on run 009's database).

Sign-off (verdict SIGNOFF FAIL: 22 passed; failed drc, slack, clocks, record; open electrical, goals)
-----------------------------------------------------------------------------------------------------

- drc, clocks, and hold in slack failed only because their pending rows had nothing left to
  hold: M4.W.3, clock slew, port skew and hold at FF and TT all pass. The rows are removed.
- slack: setup -4.7 ps at SS, one endpoint of 16,579::

    u_leakage_engine.u_operand_buffer.following[1]$_DFF_P_/QN to
    u_leakage_engine.g_mac[4].u_mac_unit.first_i[4]$_DFF_P_/D

- hold: +0.7 ps at FF, on a scan-in path between two gated trees
  (u_channel_accumulator.written[173] to u_operand_buffer.g_slot[0].estimates[144]).
- electrical: slew 333.9 and 332.0 ps against 320 at SS on the inputs of place4705 and place4744,
  each fed over a long wire by a BUFx2 (place4706, place4745). The SE pins pass.
- record: cell area 10,101 um2 and power 41.98 mW moved from run 009's figures; recorded again
  with ``--only size,placement,power --record``.
- Project checks: floorplan failed because it counted fill on the final database (0.949), and
  is fixed to leave fill out; clock insertion 352.9 ps at SS (274.9 TT, 230.8 FF) against 350
  stands in the pending list; the others passed.

The picture is ``runs/011-9_final.png``.
