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

![floorplan by unit](runs/016-units.png)

The picture shows the final layout of the release run with each cell coloured
by its unit (`scripts/render_units.py`, `make unit-picture`). Subcarriers enter
on the west edge into ingest, the reference generator and the 16 correlator
lanes in the south-west. The channel accumulator's three RAMs stand in the
north-west, and the operand buffer, the MAC units and their register files
fill the east half above the notch. The results chain, the ring and the timing
broadcast leave through the pin band at x = 76 to 94 um on the north and south
edges.

The specification is in `doc/`: the design plan, the interface, the review
table and the integration notes. Run records are in `runs/` (`runs/table.csv`
lists every decisive run).

## Targets

Figures from the release run, run 016 (see "Release 1.0"), whose sign-off
figures equal those of run 015 (`runs/015-margins.rst`, `runs/signoff.csv`).

| target (the specification's) | measured | run | met |
|---|---|---|---|
| core clock 1.0625 GHz, setup at SS and FF, func and shift | +14.4 ps at SS (func), +718 ps in shift | 016, sign-off slack | yes |
| hold at SS and FF, func and shift | +10.9 ps at FF (func and shift), +24.7 ps at TT, +30.3 ps at SS | 016, sign-off slack | yes |
| clock insertion at most 350 ps at every corner | 313.2 ps at SS, 249.1 at TT, 216.2 at FF | 016, `make clock-report STAGE=9_final` | yes |
| clock skew at the registers (no limit) | 41.0 ps at SS, 32.6 at TT, 30.1 at FF | 016, `make clock-branches STAGE=9_final` | -- |
| clock slew at most 60 ps (TT) | 44.4 ps, 0 of 8,011 clock pins over | 016, sign-off clocks | yes |
| port skew within the budget (47.05 ps) | 12.9 ps at SS, 11.1 at TT, 11.7 at FF | 016, sign-off clocks | yes |
| slew at most 320 ps | 268.2 ps at SS, 0 pins over | 016, sign-off electrical | yes |
| about 77,000 placed cells and eight SRAM macros at MAC_UNITS = 5 (the plan's Sizing section) | 77,020 placed cells (taps and fill aside), 68,827 synthesized; eight macros | 016, sign-off size | yes |
| throughput 16 x U / 136 subcarriers a cycle, 625 M/s at MAC_UNITS = 5 | 625 M/s | 016, sign-off goals (bench capacity run) | yes |
| outline frozen at 163.728 x 268.920 um (44,030 um2), 53% starting utilization | 44,030 um2; 52.7% at the floorplan, 56.98% with scan, tree, repair and taps | 016, sign-off goals, `make check-floorplan`, `make check-utilization` | yes |
| routing clean, DRC, LVS | router markers 0, opens and shorts 0, DRC 0, LVS clean | 016, sign-off routing, drc, lvs | yes |
| static IR drop at most 2% per rail, fed at the M8 strap crossings | 1.30% (9.07 mV) VDD, 1.40% (9.79 mV) VSS at 43.8 mW | 016, sign-off ir | yes |
| SLVT at most 28% of cells | 0.9% | 016, vt_share check | yes |
| bench, coverage 90% of lines and branches | every bench run passes; 100% lines, 99.4% branches | 016, sign-off bench, coverage | yes |
| mutants, 26 of 30 and 14 of 20 in control logic | 29 of 30 and 20 of 20; survivor 26 listed below | 016, sign-off mutants | yes |
| equivalence, RTL against layout, gate-level bench | pass | 016, sign-off equiv, rtl, gatesim | yes |
| clock-domain crossings | 7 of 7 | 016, sign-off crossings | yes |
| Liberty views within 5 ps or 2% of block STA, built and committed | pass, 808 arcs at each of SS, TT and FF | 016, `make check-views`, `make check-committed-views` | yes |
| four copies stamp in a column | 282 of 282 twin pins meet in drawn metal; notches empty; stripes aligned; no new DRC class at the abutments | 016, `make check-column-layout` | yes |
| timing broadcast, north pin to south pin, 3 cycles | 3 flops on every bit, and 3 cycles in every copy | 016, broadcast check, column test | yes |
| scan: eight chains, shift through every chain | 7 x 1,095/1,096 core, 331 ring flops; shift passes on 9_final | 016, `tests/scan/run.sh 9_final` | yes |

## Release 1.0

Release 1.0 is the tree of commit 57108f0. Its release run, run 016
(`runs/016-release.rst`), was
`make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` on a fresh clone of commit
57108f0 placed beside the project's folder (so the locked limits were
compared), with an empty build folder: synthesis to GDS, the views, the
sign-off command, the project checks (the stamped-column check among them)
and the check of the committed views. Verdict: SIGNOFF PASS, 29 checks
passed (lock, rebuilt and goals among them); 17 project checks passed. The commits
after 57108f0 change only documents, run records, CI and the recorded figures.

Delivered:

| view | where |
|---|---|
| LEF abstract | `views/sounding_correlator.lef` (committed) |
| Liberty at SS, TT and FF | `views/sounding_correlator_{ss,tt,ff}.lib` (committed) |
| pin order | `views/pin_order.tsv` (committed) |
| GDS, netlist, SPEF, SDC | `build/flow/views/` after `make views` (build products, not committed) |

Each committed view opens with a line naming its generator and run 015, the run
it was taken from; the sign-off command holds each to the one just built
(`[[rebuilt]]`). The integration notes in `doc/` give the outline and
stamping pitch, the pins, the port budgets, power and the column check.

The `signoff` command is a tool the project needs: it is the project's
sign-off, and only its verdict SIGNOFF PASS signs the design off.

Open items, each with its reason:

- The worst setup path at SS (+14.4 ps) still starts at the operand buffer's
  slot pointer, which drives about 190 loads through four buffers into every
  MAC unit's operand multiplexers. The RTL change for it was tried in two
  forms after the freeze and not taken, because each raised the clock
  insertion at SS toward or past 350 ps at global route (run record 015).
- Mutant 26 (reset value 1 on accumulator bank 1's third-stage read flag)
  survives: it changes nothing that reaches a port, and the bench may not
  reach inside the design (the plan's Verification section). Mutant 20 is
  caught since run 015 by test-mode reset pulses between rising edges.
- No chip-level flat run of the four copies exists, so the hold that such a
  run loses inside a copy is not measured; the block keeps +10.9 ps at FF.
- The SRAMs have typical-only timing models, so every figure that rests on
  their timing, and the memory power, is an estimate.
- The stamped-column check runs the kit's KLayout deck on 2 um windows at the
  abutment lines and at the block's own edges, not over the whole column
  (estimated at about 20 CPU-hours).
- In plain RTL simulation from all-ones or random starts, two RTL assertions
  (in the leakage engine and the readout) fail at time 0; sign-off's RTL runs
  start from zeros and its gate-level runs leave the assertions out, so no
  sign-off check sees it.
- `duplicates` lists repeated port lists and generate blocks in the RTL and
  the testbenches; they are left as they are.

## Work items

Done:

- Trial netlist: every unit and the eight macros at full size, the bench,
  mutants, coverage, and the flow to global placement in CI.
- Second review of the plan: its five findings fixed (review table in `doc/`).
- First full pass: scan, clock tree, routing, fill and GDS, the ECO stage,
  whole sign-off runs from `make signoff` of a clean checkout (runs 012 and
  013), the views through make, coverage in CI, and the RTL freeze.
- Closure: run 014, SIGNOFF PASS with the locked limits; run 015, the
  margins at their causes (skew 82.7 to 41.0 ps, data slew 318 to 268 ps,
  hold at FF 9.7 to 10.9 ps), SIGNOFF PASS.
- Hand-off and release 1.0: the stamped-column check, the committed views,
  the integration notes, mutant 20's test and the release run 016 (SIGNOFF PASS).

Open: the items under "Release 1.0" above.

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
11,331 um2 of SRAMs, the floorplan stage of runs 013 to 016). After scan, the
clock tree, repair and taps, cells, taps and macros take 56.98% of the L
(run 016, `make check-utilization`); that is the final figure, not the outline's
basis.

## How to run

The project needs the EDA tools on PATH (Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS signs
the design off.

    bash .ci/run                 # the test command: lock, model, bench, coverage and mutants, flow to global placement
    make gds                     # synthesis to the final database and GDS (build/flow), about 60 minutes on 8 threads (run 015)
    make views                   # GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order
    make check-column-layout     # four copies of the final GDS stamped in a column
    make unit-picture            # the layout picture by unit (build/flow/reports/units.png)
    make signoff                 # all of the above, the sign-off command and the project checks (86 min, run 015)
    python3 -m pytest tests/test_model.py
    tests/column/run.sh          # four copies in a column

`build/` holds every generated file and is not committed.
