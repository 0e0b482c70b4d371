Run 012: make signoff from a clean checkout, verdict SIGNOFF OPEN
=================================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit c8d72db, with
an empty build folder, from 23:13 to 00:40 (87 minutes, the GDS at 00:11): synthesis to GDS, the views, the
sign-off command and the project checks. Detailed routing was clean after four optimization
passes. The figures went to ``runs/signoff.csv``.

Verdict: SIGNOFF OPEN, 26 checks passed, goals open (throughput 625 M/s against the 750 of
U = 6, the one row in the pending list), nothing failed. Every project check passed.

What changed against run 011
----------------------------

- Global-route repair with 20% slew and capacitance margins and 10 ps of setup margin.
- The ECO stage swaps LVT cells for their SLVT twins on the routed database (same footprint and
  pin shapes, so no wire moves), on paths under 2 ps of setup slack at SS and at the drivers of
  nets over their slew limit, and undoes a swap that lowers hold at FF. Here it made one swap
  (place4727, BUFx3, for slew). On run 011's routed database it made 25 and took setup from
  -4.7 to +8.0 ps.
- The clock tree is built of SLVT buffers.
- The floorplan check leaves fill out of its utilization.

Stage figures (flow's own STA; SS setup, FF hold)
--------------------------------------------------

=========  ==========  =========  ======  ====================================
stage      setup ps    hold ps    cells   note
=========  ==========  =========  ======  ====================================
place      +10.4       -13.4 *    67,544  * ideal clocks; scan_en tree of 261
cts        +4.2        +20.7      76,735  8,412 hold buffers
grt        +13.3       +19.8      77,012  overflow 0 (19.4% used); 261 hold buffers
eco        +4.8        +3.4       --      extracted; 1 swap
=========  ==========  =========  ======  ====================================

Global-route usage by layer: M2 30.1%, M3 46.0%, M4 6.2%, M5 15.8%, M6 3.5%, M7 3.6%. No
tile overflowed on any layer, before or after the repair, so the router wrote no congestion
report (``-congestion_report_file`` is written only for overflow).
Design area at the final stage 21,559 um2 (standard cells, taps and SRAMs); 56.95% of the L
(``make check-utilization``).

Sign-off figures
----------------

=============================  =================================================
item                           figure
=============================  =================================================
setup, func SS                 +4.8 ps, u_operand_buffer.following[2] to
                               g_mac[3].u_mac_unit.first_i[0]
setup, shift SS                +714 ps
hold, func and shift FF        +3.4 ps, u_channel_accumulator.written[173] to
                               u_operand_buffer.g_slot[0].estimates[144] (SI)
hold, func TT                  +13.7 ps (same path)
clock slew, TT                 41.6 ps against 60 (0 of 8,011 pins over)
port skew, FF, core_clk        30.5 ps against 47.05
data slew, SS                  318 ps against 320 (place4726/A)
IR drop, VDD                   1.27% (8.88 mV) against 2%
power, TT                      43.61 mW
DRC, routing, LVS              0 markers, 0 violations, clean
mutants                        28 of 30 caught; survivors 20 and 26
coverage                       100% of lines, 99.4% of branches
=============================  =================================================

Clock insertion (project check, ``make clock-report STAGE=9_final``), registers of core_clk:
312.5 ps at SS, 250.1 at TT, 218.0 at FF (352.9, 274.9 and 230.8 in run 011 with LVT buffers).
SRAM clock pins 304.2 / 243.5 / 212.4 ps. Skew at the registers 82.7 ps at SS.

Before and after
----------------

=============================  ===============  ===============  ===============
sign-off item                  run 009          run 011          run 012
=============================  ===============  ===============  ===============
verdict                        FAIL, 23 passed  FAIL, 22 passed  OPEN, 26 passed
setup, func SS                 +1.6 ps          -4.7 ps          +4.8 ps
hold, FF                       -6.9 ps          +0.7 ps          +3.4 ps
clock slew, TT                 189.6 ps         pass             41.6 ps
port skew, FF                  50.0 ps          pass             30.5 ps
SE pin slew                    294.7 ns         pass             pass
data slew, SS                  pass             333.9 ps         318 ps
DRC M4.W.3                     16               0                0
insertion, SS (project)        366.1 ps         352.9 ps         312.5 ps
=============================  ===============  ===============  ===============

The picture is ``runs/012-9_final.png``.
