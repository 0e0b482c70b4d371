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

![routed layout](runs/014-9_final.png)

The specification is in `doc/`: the design plan, the interface, the review
table and the integration notes. Run records are in `runs/` (`runs/table.csv`
lists every decisive run).

## Status

The design is **signed off** at commit 47cabd2: the sign-off command gave
SIGNOFF PASS (28 checks passed, the locked limits compared) in run 014, a
`make signoff` of a fresh clone beside the project's folder with an empty
build folder (synthesis to GDS, the views, the sign-off command with
`--record` and the project checks, 99 minutes on 8 threads; run record
`runs/014-signoff-pass.rst`, figures in `runs/signoff.csv`). Every project
check passed and `signoff/pending` is empty.

The commits after 47cabd2 change the clock tree (subtree padding), the slew
repair at global route and the ECO stage's port timing, for run 015, and add
the release checks; they are not signed off until a run on them is
recorded. The figures below are run 014's.

| target (the specification's) | measured | run | met |
|---|---|---|---|
| core clock 1.0625 GHz, setup at SS and FF, func and shift | +15.1 ps at SS (func), +714 ps in shift | 014, sign-off slack | yes |
| hold at SS and FF, func and shift | +9.7 ps at FF (func and shift, an input-port path), +18.6 ps at TT, +30.9 ps at SS; +11.8 ps at FF between registers (flow STA) | 014, sign-off slack | yes |
| clock insertion at most 350 ps at every corner | 312.5 ps at SS, 250.1 at TT, 218.7 at FF | 014, `make clock-report STAGE=9_final` | yes |
| clock slew at most 60 ps (TT) | 41.6 ps, 0 of 8,011 clock pins over | 014, sign-off clocks | yes |
| port skew within the budget (47.05 ps) | 29.9 ps at FF, 38.4 ps at SS | 014, sign-off clocks | yes |
| slew at most 320 ps | 318 ps at SS, 0 pins over | 014, sign-off electrical | yes |
| about 77,000 placed cells and eight SRAM macros at MAC_UNITS = 5 (the plan's Sizing section: 50,000 and nine macros at first) | 77,012 placed cells with scan, tree and repair (taps and fill aside); eight macros | 014 | yes |
| throughput 16 x U / 136 subcarriers a cycle: 625 M/s at MAC_UNITS = 5 | 625 M/s | 014, sign-off goals (bench capacity run) | yes |
| routing clean, DRC, LVS | router markers 0, opens and shorts 0, DRC 0, LVS clean | 014, sign-off routing, drc, lvs | yes |
| static IR drop at most 2% per rail, fed at the M8 strap crossings | 1.27% (8.88 mV) VDD, 1.41% VSS at 43.6 mW | 014, sign-off ir | yes |
| SLVT at most 28% of cells | 0.8% | 014, vt_share check | yes |
| bench, coverage 90% of lines and branches | every bench run passes; 100% lines, 99.4% branches | 014, sign-off bench, coverage | yes |
| mutants | 28 of 30 caught; survivors 20 and 26 listed in the plan | 014, sign-off mutants | yes (bar 26 of 30) |
| equivalence, RTL against layout, gate-level bench | pass | 014, sign-off equiv, rtl, gatesim | yes |
| clock-domain crossings | 7 of 7 | 014, sign-off crossings | yes |
| Liberty views within 5 ps or 2% of block STA | pass, 808 arcs at each of SS, TT and FF | 014, `make check-views` | yes |
| timing broadcast, north pin to south pin, 3 cycles | 3 flops on every bit, and 3 cycles in every copy | 014, broadcast check, column test | yes |
| scan: eight chains, shift through every chain | 7 x 1,095/1,096 core, 331 ring flops; shift passes on 9_final | 014, `tests/scan/run.sh 9_final` | yes |

## Work items

Done:

- Trial netlist: every unit and the eight macros at full size, the bench,
  mutants, coverage, and the flow to global placement in CI.
- Second review of the plan: its five findings fixed (review table in `doc/`).
- First full pass: scan, clock tree, routing, fill and GDS, the ECO stage on
  the routed database, a whole sign-off run in both modes at every corner from
  `make signoff` of a clean checkout (runs 012 and 013), the hand-off views
  through make, coverage in CI, and the RTL freeze.
- Sign-off pass: run 014, SIGNOFF PASS from a clean clone with the lock
  applied, the outline frozen as fixed numbers.

Open: the margin work of run 015 and the release items, under "Open items"
below.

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

- Margins (run 015, on the commits after 47cabd2): the data slew of 318 ps
  against 320 grows between global and detailed route on three long wires;
  skew at the registers is 82.7 ps at SS; the worst setup path at SS
  (+15.1 ps) is set by the fanout of the operand buffer's slot pointer; the
  ECO stage read hold at FF on the `sc_index` inputs 1.5 ps higher than
  sign-off, because it read the constraints before the parasitics. The fixes
  are in the flow and not yet signed off.
- A chip's flat run may read hold inside a copy a few picoseconds worse than
  the block alone; no chip-level run exists here to measure it. A hold-buffer
  ECO with incremental routing was tried and dropped (run record 013).
- Mutants 20 and 26 survive in run 014. A bench test added after it catches
  mutant 20 through the ports; mutant 26 changes nothing that reaches a port
  (the plan's Verification section).
- Release items: the stamped-column layout check, the committed views, the
  integration notes and the release run.
- `duplicates` lists repeated port lists and generate blocks in the RTL and
  the testbenches; they are left as they are.

## How to run

The project needs the EDA tools on PATH (Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS signs
the design off.

    bash .ci/run                 # the test command: lock, model, bench, coverage and mutants, flow to global placement
    make gds                     # synthesis to the final database and GDS (build/flow), about 70 minutes on 8 threads (run 014)
    make views                   # GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order
    make signoff                 # all of the above, the sign-off command and the project checks (99 min, run 014)
    python3 -m pytest tests/test_model.py
    tests/column/run.sh          # four copies in a column

`build/` holds every generated file and is not committed.
