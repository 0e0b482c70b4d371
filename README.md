# Sounding correlator

`sounding_correlator` is the upstream sounding correlator of one FDX RF port of
a DOCSIS 4.0 CMTS receiver, hardened as an ASAP7 macro at 1.0625 GHz. During a
sounding window it despreads the probe symbols of 16 transmitters on six
96 MHz channels, sums a channel estimate for every modem and pair of groups,
forms the 16 x 16 leakage matrix with five complex MAC units, and sends one
3,017-word packet per window down a results chain. The chip stamps four
identical copies in a column; the register ring, a timing broadcast and the
results chain run from copy to copy through twin pins on the north and south
edges.

![routed layout](runs/013-9_final.png)

The specification is in `doc/`: the design plan, the interface, the review
table and the integration notes. Run records are in `runs/` (`runs/table.csv`
lists every decisive run).

## Status

The design is **not signed off**: the verdict of the sign-off command is
SIGNOFF OPEN. Every check passes except one goal, the throughput of
MAC_UNITS = 6, which is open in `signoff/pending` because the block was sized
at MAC_UNITS = 5 (625 M/s). Only SIGNOFF PASS signs the design off.

Figures come from run 013: `make signoff` on a fresh clone of commit fc4c259
with an empty build folder (synthesis to GDS, the views, the sign-off command
with `--record` and the project checks, 94 minutes on 8 threads; run record
`runs/013-eco-margins.rst`, figures in `runs/signoff.csv`). The commits after
fc4c259 change only documents, run records and the recorded figures.
Verdict: SIGNOFF OPEN, 26 checks passed, goals open, nothing failed; every
project check passed.

| target (the specification's) | measured | run | met |
|---|---|---|---|
| core clock 1.0625 GHz, setup at SS and FF, func and shift | +15.1 ps at SS (func), +714 ps in shift | 013, sign-off slack | yes |
| hold at SS and FF, func and shift | +9.7 ps at FF (func and shift, an input-port path), +18.6 ps at TT, +30.9 ps at SS; +11.8 ps at FF between registers (flow STA) | 013, sign-off slack | yes |
| clock insertion at most 350 ps at every corner | 312.5 ps at SS, 250.1 at TT, 218.7 at FF | 013, `make clock-report STAGE=9_final` | yes |
| clock slew at most 60 ps (TT) | 41.6 ps, 0 of 8,011 clock pins over | 013, sign-off clocks | yes |
| port skew within the budget (47.05 ps) | 29.9 ps at FF, 38.4 ps at SS | 013, sign-off clocks | yes |
| slew at most 320 ps | 318 ps at SS, 0 pins over | 013, sign-off electrical | yes |
| about 77,000 placed cells and eight SRAM macros at MAC_UNITS = 5 (the plan's Sizing section: 50,000 and nine macros at first) | 77,012 cells with scan, tree and repair at global route; eight macros | 013 | yes |
| throughput 750 M subcarriers/s (MAC_UNITS = 6) | 625 M/s at MAC_UNITS = 5 | 013, sign-off goals (bench capacity run) | no, goal follows U |
| routing clean, DRC, LVS | router markers 0, opens and shorts 0, DRC 0, LVS clean | 013, sign-off routing, drc, lvs | yes |
| static IR drop at most 2% per rail, fed at the M8 strap crossings | 1.27% (8.88 mV) VDD, 1.41% VSS at 43.6 mW | 013, sign-off ir | yes |
| SLVT at most 28% of cells | 0.8% | 013, vt_share check | yes |
| bench, coverage 90% of lines and branches | every bench run passes; 100% lines, 99.4% branches | 013, sign-off bench, coverage | yes |
| mutants | 28 of 30 caught; survivors 20 and 26 listed in the plan | 013, sign-off mutants | yes |
| equivalence, RTL against layout, gate-level bench | pass | 013, sign-off equiv, rtl, gatesim | yes |
| clock-domain crossings | 7 of 7 | 013, sign-off crossings | yes |
| Liberty views within 5 ps or 2% of block STA | pass, 808 arcs at each of SS, TT and FF | 013, `make check-views` | yes |
| timing broadcast, north pin to south pin, 3 cycles | 3 flops on every bit, and 3 cycles in every copy | 013, broadcast check, column test | yes |
| scan: eight chains, shift through every chain | 7 x 1,095/1,096 core, 331 ring flops; shift passes on 9_final | 013, `tests/scan/run.sh 9_final` | yes |

## Work items

Done:

- Trial netlist: every unit and the eight macros at full size, the bench,
  mutants, coverage, and the flow to global placement in CI.
- Second review of the plan: its five findings fixed (review table in `doc/`).
- First full pass: scan, clock tree, routing, fill and GDS, the ECO stage on
  the routed database, a whole sign-off run in both modes at every corner from
  `make signoff` of a clean checkout (runs 012 and 013), the hand-off views
  through make, coverage in CI, and the RTL freeze.

Open: the items under "Open items" below.

The RTL is **frozen** (see "RTL freeze" below). After the freeze an RTL
change needs a reason from a report, a review or a failing test.

## RTL freeze

The outline is frozen with the RTL: a die of 163.728 x 268.920 um
(44,030 um2), the core inset by 1.08 um on every side, and the notch from
x = 98.226 um to the east edge and from the south edge up to y = 94.230 um,
which leaves an L of 37,858 um2. `flow/config.mk` holds these numbers, the
floorplan stage takes them as they stand, and the floorplan check holds the
placed design to them (`make check-floorplan`, seen to fail on an outline
shifted by one site). The outline was sized from the synthesized netlist and
its macros at the specification's 53% starting utilization, rounded up to the
site and row grid: they take 52.7% of the L (8,608 um2 of cells and
11,331 um2 of SRAMs, run 013's floorplan stage). After scan, the clock tree,
repair and taps, cells, taps and macros take 56.95% of the L (run 013,
`make check-utilization`); that is the final figure, not the outline's
basis.

## Open items

- Throughput goal: 625 M/s against 750 (the one row in `signoff/pending`),
  because MAC_UNITS = 5 was set by the sizing rule. The goal for U = 5 is 625.
- Margins: the ECO stage keeps 10 ps of setup at SS and of hold at FF by
  threshold-voltage swaps (37 on data paths, 5 on clock cells). Sign-off
  reads +15.1 ps of setup and +9.7 ps of hold at FF, the hold on input-port
  paths whose capture registers sit under the clock branch that the ECO
  slowed. The ECO stage's own timing read those paths at 11.8 ps or more, so
  the two differ by about 2 ps on the port budgets; the cause was not looked
  into. A chip's flat run may read hold inside a copy a few picoseconds worse than the
  block alone; no chip-level run exists here to measure it. A hold-buffer ECO
  with incremental routing was tried and dropped (run record 013).
- The whole sign-off runs 012 and 013 were made in clones outside the
  project's folder, where the command found no lock to compare (its lock
  check reads "not applicable"). CI runs `signoff lock` and the lock check,
  which compare it wherever the checkout has one. From the project's own
  folder, `signoff run --only lock` passed on the tree of this record.
- Mutants 20 and 26 survive; the reasons are in the plan's Verification
  section.
- `duplicates` lists repeated port lists and generate blocks in the RTL and
  the testbenches; they are left as they are.
- Clock skew at the registers is 82.7 ps at SS (the tree balances gated and
  free branches coarsely); no limit of the specification is missed by it.

## How to run

The project needs the EDA tools on PATH (Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS signs
the design off.

    bash .ci/run                 # the test command: lock, model, bench, coverage and mutants, flow to global placement
    make gds                     # synthesis to the final database and GDS (build/flow), about an hour on 8 threads (run 013)
    make views                   # GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order
    make signoff                 # all of the above, the sign-off command and the project checks (94 min, run 013)
    python3 -m pytest tests/test_model.py
    tests/column/run.sh          # four copies in a column

`build/` holds every generated file and is not committed.
