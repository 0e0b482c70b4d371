Run 015: margins at their causes, verdict SIGNOFF PASS
======================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 9807bd4 placed
beside the project's folder (the lock applied), with an empty build folder, from 07:27 to 08:53
(86 minutes): synthesis to GDS, the views, the sign-off command and the project checks.

Verdict, as the command printed it::

  PASS  slack        36 of 36 items passed, 384 s
  PASS  clocks       16 of 16 items passed, 574 s
  PASS  electrical   13 of 13 items passed, 384 s
  PASS  mutants      2 of 2 items passed, 816 s
  SIGNOFF PASS sounding_correlator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  project checks: 12 passed, 0 open, 0 failed

Each change was judged at global route against run 014 before the run. The run's hand-off
views (LEF, Liberty at SS, TT and FF, pin order) were committed from it (commit 57108f0).

Causes and fixes
----------------

Clock skew at the registers (82.7 ps at SS in run 014). A report by branch
(``make clock-branches``, ``flow/clock_branches.tcl``) on run 013's final
database split the registers into the free branch (2,085 registers, 229.8 to
301.1 ps at SS), 23 gated groups (5,587 registers, 269.3 to 312.5 ps) and the
SRAM clock pins (281.8 to 304.3 ps). The free branch came first: its
registers sit seven cells down on short nets, while every gated stage drives a
longer net (the gate tree's 70 to 104 um nets, the ICG, a 96 um level-1 net).
The free branch also spread by 71 ps on its own, from level-3 nets of 83 to
130 um to 9 to 13 leaf buffers, and one free leaf sat behind a long-wire
buffer of repair. The tree script now pads early subtrees after the tree is
built: each subtree whose earliest register is more than 30 ps ahead of the
block's latest sink gets a BUFx8 (SLVT) ahead of its top cell, as high in the
tree as it can go, timed again after each round.

Data slew (318 ps against 320 in run 014). Global route read 217.8 ps on
``place4726/A``, a 186 um wire from a BUFx3, and after detailed routing it
was 333.7 ps (the ECO's SLVT swap of the driver brought it to 318). The
router had taken 53 um of it on M3 with jogs where global route planned M5;
two more wires of the same family grew by 39% and 40%, while nets whose slew
is set by their fanout grew by 11%. Global-route repair now splits wires over
150 um and repairs slew to 25% under the limit (it was 20%).

Port timing in the ECO stage (hold at FF on ``sc_index``, 11.2 ps in the ECO
against 9.7 ps at sign-off). The port budgets count from the mean clock
arrival, and the SDC picks its reference pin when it is read. The ECO stage
read the SDC before the extracted parasitics, so the pin it picked was
another. Read again after the SPEF (and the SPEF after it), the ECO stage
reads 9.73 ps, as sign-off does. Global route and the final stage now do the
same, so the flow's hold repair at global route aims at the same budgets.

Worst setup class. The path from the operand buffer's slot pointer into the MAC units'
operand registers still leads at SS (+14.4 ps, ``following[2]`` into MAC unit 2), because the
RTL change for it was not taken; see "Tried and not taken" below. The next 50 paths of run 013
at SS were read for other classes set by one register's fanout. The results-chain data
registers are reached from the ``result_out_ready`` input (fanout 48 behind four buffers) and
from ``u_ingest.window_open`` through twenty levels of logic with 70 ps of clock skew against
them; ``group_valid`` reaches the accumulator's ``request_read`` through 29 loads and ten levels
of logic. None is one register's fanout tree of the pointer's kind, so none got an RTL change.
At global route the results-chain class rose from +24.0 to +31.0 ps with the balanced tree,
and the ``request_read`` class fell from +28.7 to +20.1 ps.

Before and after
----------------

Sign-off figures, except where a row names the flow's own report.

=====================================  ======================  ======================
figure                                 run 014                 run 015
=====================================  ======================  ======================
setup, func SS                         +15.1 ps                +14.4 ps
setup, func TT / FF                    +139.7 / +190.1 ps      +141.8 / +192.4 ps
hold, func FF                          +9.7 ps (input port)    +10.9 ps (register)
hold, func TT / SS                     +18.6 / +30.9 ps        +24.7 / +30.3 ps
data slew, SS                          318 ps (place4726/A)    268.2 ps (place2826/A)
skew at the registers SS / TT / FF     82.7 / 70.3 / 64.3 ps   41.0 / 32.6 / 30.1 ps
insertion max SS / TT / FF             312.5 / 250.1 / 218.7   313.2 / 249.1 / 216.2
insertion mean SS / TT / FF            280.9 / 223.7 / 194.7   289.5 / 229.8 / 199.4
port skew, core_clk SS / TT / FF       38.4 / 32.8 / 29.9 ps   12.9 / 11.1 / 11.7 ps
clock slew, TT                         41.6 ps                 44.4 ps
IR drop VDD / VSS                      1.27% / 1.41%           1.30% / 1.40%
power, TT                              43.59 mW                43.77 mW
placed cells (taps and fill aside)     77,012                  77,020
cell area (sign-off)                   10,074.6 um2            10,086.4 um2
utilization over the L, with taps      56.95%                  56.98%
mutants caught                         28 of 30                29 of 30 (20 caught)
=====================================  ======================  ======================

Insertion and skew are the project's clock report (``make clock-report STAGE=9_final`` and
``make clock-branches STAGE=9_final``, registers of ``core_clk``). The tree got 82 padding
buffers (BUFx8, SLVT). Stage figures of the flow's own STA (SS setup, FF hold):

=========  ==========  =========  ======  ==========================================
stage      setup ps    hold ps    cells   note
=========  ==========  =========  ======  ==========================================
place      +10.4       -13.4 *    67,544  * ideal clocks; as run 014
cts        +1.5        +24.6      76,838  82 padding buffers; 8,434 hold buffers
grt        +19.0       +25.0      77,020  overflow 0; 36 buffers in 25 nets for slew
route      +3.3        +10.9      --      extracted, ECO stage's STA; 0 DRC violations
eco        +14.4       +10.9      --      6 swaps, none for hold
=========  ==========  =========  ======  ==========================================

Setup lost 15.7 ps from global to detailed route (run 014: 8.5 ps); the ECO's six SLVT swaps
took it back to +14.4 ps. Global-route usage: M2 30.1%, M3 46.0%, M4 6.2%, M5 16.0%,
M6 3.5%, M7 3.4%, no tile overflowed, so no congestion map was written.

Worst paths
-----------

Setup at SS (sign-off, func; ns), the data part::

  Startpoint: u_leakage_engine.u_operand_buffer.following[2]$_DFF_P_
  Endpoint: u_leakage_engine.g_mac[2].u_mac_unit.second_i[1]$_DFF_P_
  Fanout       Cap      Slew     Delay      Time   Description
                    0.0331    0.0088    0.3006 ^ u_leakage_engine.u_operand_buffer.following[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    1.9056    0.0371    0.0727    0.3733 ^ u_leakage_engine.u_operand_buffer.following[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    21   29.2455    0.0693    0.0335    0.4068 ^ place5248/Y (BUFx5_ASAP7_75t_SL)
    68   53.6733    0.1114    0.0992    0.5060 ^ place5247/Y (BUFx6f_ASAP7_75t_SL)
    45   33.3889    0.1326    0.1095    0.6155 ^ place5243/Y (BUFx3_ASAP7_75t_SL)
    83   60.2134    0.1410    0.0863    0.7018 ^ place5241/Y (BUFx6f_ASAP7_75t_L)
     1    1.4616    0.0262    0.1423    0.8441 ^ _108349_/Y (OA222x2_ASAP7_75t_L)
     2   12.7180    0.0630    0.0314    0.8754 v _108350_/Y (INVx2_ASAP7_75t_L)
     9   11.3274    0.0590    0.0606    0.9361 v place3155/Y (BUFx2_ASAP7_75t_L)
     1    0.5707    0.0175    0.0485    0.9845 v _111236_/Y (AO22x1_ASAP7_75t_L)
     1    0.6594    0.0187    0.0363    1.0208 v _111237_/Y (AO221x1_ASAP7_75t_L)
     1    0.7897    0.0188    0.0453    1.0662 v _111238_/Y (OR4x1_ASAP7_75t_L)
     1    4.9282    0.0557    0.0674    1.1336 v _111239_/Y (OR4x1_ASAP7_75t_L)
                    0.0558    0.0019    1.1355 v u_leakage_engine.g_mac[2].u_mac_unit.second_i[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.1355   data arrival time
    ...
                                        1.1500   data required time
                                        0.0144   slack (MET)

Hold at FF (sign-off, func; ns), a scan input between registers::

  Startpoint: u_channel_accumulator.u_bank_0.stage1_address[6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_results_chain.in_data[0][78]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min
  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    4.6957    0.0180    0.0076    0.0076 ^ core_clk (in)
       2   12.0456    0.0107    0.0153    0.0229 ^ clkentry_core_clk5833/Y (BUFx24_ASAP7_75t_SL)
       2   12.4226    0.0117    0.0221    0.0451 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
       3   28.1497    0.0145    0.0194    0.0645 ^ clkbuf_1_1_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
       4   23.0448    0.0159    0.0288    0.0932 ^ clkbuf_leaf_1_core_clk/Y (BUFx24_ASAP7_75t_SL)
       1    2.4458    0.0075    0.0201    0.1133 ^ u_channel_accumulator.u_bank_0.u_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
       2   12.3792    0.0107    0.0140    0.1274 ^ clkbuf_0_u_channel_accumulator.u_bank_0.gated_clk/Y (BUFx24_ASAP7_75t_SL)
       9   29.8490    0.0135    0.0196    0.1470 ^ clkbuf_1_1_0_u_channel_accumulator.u_bank_0.gated_clk/Y (BUFx24_ASAP7_75t_SL)
      15    9.9864    0.0128    0.0308    0.1778 ^ clkbuf_4_10_0_u_channel_accumulator.u_bank_0.gated_clk/Y (BUFx24_ASAP7_75t_SL)
                      0.0159    0.0033    0.1811 ^ u_channel_accumulator.u_bank_0.stage1_address[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2    7.7883    0.0462    0.0452    0.2263 v u_channel_accumulator.u_bank_0.stage1_address[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                      0.0473    0.0037    0.2300 v u_results_chain.in_data[0][78]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                          0.2300   data arrival time
    ...
                      0.0189    0.0026    0.2095 ^ u_results_chain.in_data[0][78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                0.0080    0.2175   clock uncertainty
                               -0.0037    0.2138   clock reconvergence pessimism
                                0.0053    0.2191   library hold time
                                          0.2191   data required time
  -------------------------------------------------------------------------------------
                                          0.2191   data required time
                                         -0.2300   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0109   slack (MET)

Tried and not taken
-------------------

An RTL change after the freeze for the pointer's class, in two forms, each judged at global
route with this run's flow:

- A copy of the pointer for each MAC unit, with each unit selecting its operands from the
  three slots itself (48-way one-hot selects). The class rose from +13.3 to +110 ps at global
  route, but synthesis gave 2,600 more cells (71,433), the placement changed around the
  operand column, and the tree's insertion at SS rose to 366.9 ps at global route (334.0 ps in
  run 014) with 98 ps of skew; with the padding it read 401 ps. Over the 350 ps limit, so it was
  not taken.
- Eight copies of the pointer, each selecting 40 bits of the shared slot multiplexers: the
  class rose to +145 ps at global route with 138 more cells and 39.2 ps of skew, but insertion
  read 347.8 ps at SS at global route (336.4 in this run), and the worst setup fell to +11.9 ps
  on a clock-gating check of accumulator bank 1. With no full run left to prove it, it was not
  taken into the release.

Neither form is on main; the frozen RTL stands.

Not checked
-----------

No chip-level flat run exists, so the hold that a flat run loses inside a copy is not
measured; the block keeps 10.9 ps at FF. SRAM timing rests on typical-only models, so every
figure that depends on it is an estimate. Clock power of the padding buffers was not
separated from the clock power as a whole. The layout picture (``runs/015-9_final.png``) and
the picture of cells by unit (``runs/015-units.png``) come from this run's final database.
