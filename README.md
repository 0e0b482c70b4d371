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

![floorplan by unit](runs/028-units.png)

The picture shows the final layout of revision 2 as corrected (run 028; release
1.2's is `runs/019-units.png`) with each cell coloured by its unit
(`scripts/render_units.py`, `make rev2-unit-picture`). Subcarriers enter on the
west edge into ingest, the reference generator and the 16 correlator lanes in
the south-west. The channel accumulator's three RAMs stand in the north-west,
and the operand buffer, the MAC units and their register files fill the east
half above the notch. The results chain, the ring and the timing broadcast
leave through the pin band at x = 76 to 94 um on the north and south edges.

The specification is in `doc/`: the design plan, the interface, the review
table and the integration notes. Run records are in `runs/` (`runs/table.csv`
lists every decisive run).

## Targets

Figures of revision 2 as corrected (level `sounding_correlator_rev2`), from run
028 (`runs/028-rev2-lost-start.rst`): its full layout built stage by stage in
the project's folder from the flow inputs of commit 8923fab, SIGNOFF PASS on
the `--record` run with its views committed, and the project checks
(`make rev2-project-checks`). It is not a release run: no `make signoff` of a
clean checkout has been run on it. The flow's clock stage, added after it,
finds no clock net over its target on this database (`make
rev2-clock-slew`), so a rebuild passes it unchanged. Release 1.3's figures
(run 022) are in its section.

| target (the specification's, or the project's where marked) | measured | run | met |
|---|---|---|---|
| core clock 1.0625 GHz, setup at SS and FF, func and shift, at least 10 ps | +20.5 ps at SS (func), +730.9 ps in shift | 028, sign-off slack and goals | yes |
| hold at SS and FF, func and shift, at least 10 ps at FF | +16.0 ps at FF (func and shift), +28.1 ps at SS | 028, sign-off slack and goals | yes |
| power at most 41.5 mW at TT, whole workload run | 40.67 mW (19.60 mW of it the SRAM estimates) | 028, sign-off power and goals | yes |
| cell area at most 9,900 um2 | 9,850.8 um2 (the spare sets included) | 028, sign-off placement and goals | yes |
| clock insertion at most 350 ps at every corner | 316.2 ps at SS, 246.7 at TT, 213.2 at FF | 028, `make rev2-clock-report STAGE=9_final` | yes |
| clock skew at the registers at most 45 ps at SS (project) | 37.9 ps at SS, 31.7 at TT, 32.4 at FF | 028, `make rev2-clock-branches STAGE=9_final` | yes |
| clock slew at most 60 ps (TT) | 43.0 ps | 028, sign-off clocks | yes |
| port skew within the budget (47.05 ps) | 14.6 ps at SS | 028, sign-off clocks | yes |
| slew at most 320 ps | 274 ps at SS | 028, sign-off electrical | yes |
| about 77,000 placed cells and eight SRAM macros at MAC_UNITS = 5 (the plan's Sizing section) | 76,140 placed cells (taps and fill aside, the spare sets among them), 68,700 synthesized; eight macros | 028, sign-off size | yes |
| throughput 16 x U / 136 subcarriers a cycle, 625 M/s at MAC_UNITS = 5 | 625 M/s | 028, sign-off goals (bench capacity run) | yes |
| outline frozen at 163.728 x 268.920 um (44,030 um2), 53% starting utilization | 44,030 um2; 56.36% of the L after routing | 028, sign-off goals, `make check-floorplan`, `make check-utilization` | yes |
| routing clean, DRC, LVS | router markers 0, DRC 0, LVS clean | 028, sign-off routing, drc, lvs | yes |
| static IR drop at most 2% per rail, fed at the M8 strap crossings | 1.35% (9.43 mV, VSS) at 40.7 mW | 028, sign-off ir | yes |
| SLVT at most 28% of cells | 1.02% | 028, vt_share check | yes |
| bench, coverage 90% of lines and branches | every bench run passes (12 runs, the corrections' cases among them); 100% lines, 99.4% branches | 028, sign-off bench, coverage | yes |
| mutants, 26 of 30 and 14 of 20 in control logic | 29 of 30 and 20 of 20; survivor 26 as before | 028, sign-off mutants | yes |
| planted faults (project's [[fault]] entries) | 11 of 11 fail the bench (revision 2's five and the corrections' six) | 028, sign-off faults | yes |
| equivalence, RTL against layout, gate-level bench | pass | 028, sign-off equiv, rtl, gatesim | yes |
| clock-domain crossings | 7 of 7 | 028, sign-off crossings | yes |
| Liberty views within 5 ps or 2% of block STA, built and committed | pass at SS, TT and FF (`views/rev2` committed from run 028) | 028, `make rev2-check-views`, `rebuilt` 5 of 5 | yes |
| four copies stamp in a column | 282 of 282 twin pins meet in drawn metal; notches empty; stripes aligned | 028, column_layout check | yes |
| four copies timed flat (project) | every session passes at SS and FF, func and shift; 94 of 94 pairs at each abutment | 028, column_timing check | yes |
| spare cells within 25 um of every placed cell, kept whole, tied, clocked and chained (project) | 84 sets; 21.0 um at worst (NOR2 and TIELO) | 028, spares check | yes |
| timing broadcast, north pin to south pin, 3 cycles | 3 flops on every bit, and 3 cycles in every copy | 028, broadcast check, column test | yes |
| scan: eight chains, shift through every chain | shift passes on 9_final | 028, scan_shift check | yes |

## Derivative sounding_correlator_u6 (in progress)

`sounding_correlator_u6` is the full-rate derivative for a chip variant that
stamps four copies in a column: the block with six MAC units and six register
files (nine SRAM macros), one group every 22.67 core cycles, 750 M
subcarriers/s, and revision 2 of the function with ID 0x5C0D_0602. Ports,
pins and their order, clocks, modes, budgets, packets, the ring and the timing
broadcast are the block's. It is a level of its own with its own locked
limits (`signoff/sounding_correlator_u6.limits.toml`) and configuration
(`signoff/sounding_correlator_u6.toml`). Its sources are release 1.2's tree
with `eco/rev2.patch` and the patches in `derivative/u6` applied in
`build/u6/tree` (`make u6-tree`): the top renamed with six units, eight copies
of the operand buffer's slot pointer, and the bench's DUT name and ID. Its
flow runs in `build/u6/flow` with `flow/u6/config.mk`; every flow target of
the block runs for it as `make u6-TARGET`. The design plan (Derivative with
six MAC units), the interface and the integration notes describe it.

Its current layout is run 029 (`runs/029-u6-lost-start.rst`), with revision
2's six corrections (section "Revision 2, corrected"), built stage by stage in
the project's folder from the flow inputs of commit 8923fab, its clock stage
from those of commit b3ac78e, views committed from it: SIGNOFF PASS on
`sounding_correlator_u6` with every check (30 passed, `rebuilt` 5 of 5,
`faults` 9 of 9, on the `--record` run that wrote its rows of
`runs/signoff.csv`). Its first sign-off run failed the clock slew at TT
(63.5 ps against 60 on five pins of one gated-clock net laid on M2 and M3),
which the flow's new clock stage (`make clock-slew`, between the ECO and final
stages) mends by rerouting such nets higher up. The first full pass was run 024
(`runs/024-u6-first-pass.rst`; trial synthesis, outline, placement and global
route in run 023, `runs/023-u6-trial.rst`).

| figure | derivative, run 029 | run 024 | limit or goal |
|---|---|---|---|
| setup at SS, func / shift | +26.8 / +707.0 ps | +16.4 / +708.0 ps | at least 10 ps |
| hold at FF / SS | +15.0 / +18.0 ps | +15.4 / +40.7 ps | at least 10 ps at FF |
| throughput, bench capacity run | 750 M/s | 750 M/s | at least 750 M/s |
| power at TT, workload run | 42.79 mW (21.11 mW of it SRAM estimates) | 42.71 mW | none yet |
| cell area | 10,552.8 um2 | 10,544.0 um2 | none yet |
| placed and synthesized cells | 82,024 and 74,729 | 82,184 and 74,802 | about 82,000 planned |
| die | 166.968 x 274.320 um, 45,802.7 um2; L of 39,382.0 um2 at 53.0% | the same | frozen with the RTL, none yet |
| utilization of the L, final (project) | 56.56% (cells, taps and macros) | 56.54% | 52% to 58% |
| clock insertion at SS / TT / FF (project) | 326.5 / 256.7 / 221.4 ps | 326.1 / 256.0 / 219.5 ps | at most 350 ps |
| skew at the registers at SS (project) | 42.0 ps | 45.1 ps | at most 45 ps |
| clock slew at TT | 44.4 ps (63.5 ps before the clock stage) | | at most 60 ps |
| static IR drop | 1.552% (10.9 mV) | 1.553% | at most 2% |
| router markers, DRC | 0, 0 | 0, 0 | 0 |
| lines, branches, mutants | 100%, 99.4%, 29 of 30 (survivor 26 as in the block) | the same | 90%, 90% |
| detailed route peak memory | 27.96 GB at 8 threads | 28.0 GB | 48 GB machine |

The RTL is frozen by the plan's rule (placed setup +4.2 ps at SS, within 5%
of the period, with its two classes and their causes named in run 024;
insertion 335.1 ps and skew 40.3 ps at global route in run 023), and so is the
outline above. The corrections of runs 026 and 028 changed its RTL after the
freeze, each for a failing test. The derivative's limits have no outline, power or
area goal yet; they are to be added from these figures.

How to build it: `make u6-tree`, `make u6-gds` (synthesis to GDS, about 60
minutes at 8 threads), `make u6-views VIEWS_RUN=N`, `make u6-signoff` (sign-off
run and project checks). `make signoff` signs off release 1.2, revision 2 and
then the derivative, one after another.

Open items of the derivative:

- The derivative's skew at the registers read 45.1 ps at SS in run 024, over
  the project's 45 ps; run 029 reads 42.0 ps and its project check passes.
  The margin is 3.0 ps.
- The clock stage lists nets from the flow's own extraction at TT against
  55 ps; sign-off read the same 63.5 ps before it. After a stage is added
  ahead of the final stage, the first `make u6-gds` stopped once without
  streaming the GDS again (make had judged the DEF before the final stage
  rewrote it); a second call streamed it.
- Runs 024, 027 and 029 were built stage by stage in the project's folder, not by
  `make signoff` from a clean checkout. Run 025
  (`runs/025-signoff-three-levels.rst`), `make signoff` on a clean clone, gave
  SIGNOFF PASS on release 1.2 (30 checks) and on revision 2 as release 1.3's
  ECO (32 checks), and its derivative level was stopped unfinished, so the
  first complete `make signoff` of three levels (review row D2) is still to
  come.
- The derivative's limits carry no outline, power or cell-area goal yet; run
  029 gives 45,802.7 um2, 42.79 mW and 10,552.8 um2 to set them from.
- The derivative's bench and vectors are not locked; its bench is release 1.2's
  with `eco/rev2.patch` and three changed lines, and its vectors are made at
  build time by the tree's model.
- Icarus cannot compile the pointer copies' packed array, so the reset check
  simulates a copy of `operand_buffer.sv` with the same logic in unpacked
  arrays.
- Mutant 26 survives on the derivative as on the block, and two branches of
  `results_readout.sv` (lines 92 and 93) are not reached (99.4% of branches).
- The first memory wrapper of the stages split continued recipe lines and
  stopped run 024's GDS stage once; the stage was run again by hand with the
  plain shell, and the wrapper now times the tool commands alone.
- A pending row keyed for the project's checks (`checks:LEVEL:NAME`) is read
  by `scripts/project_checks.sh`; whether `--release` bars such a row has not
  been tried.
- Revision 2 and the derivative now share one set of level rules
  (`flow/levels.mk`), the design.json writer among them.

## Revision 2, corrected (runs 028 and 029)

Revision 2 of the block (level `sounding_correlator_rev2`, ID 0x5C0D_0502)
and the derivative (`sounding_correlator_u6`, ID 0x5C0D_0602) carry six
corrections of faults seen at their ports, each with a case in the revision's
own bench that fails without it (run records 026 and 028):

- an upstream packet of window w that passes in the cycles just before the
  copy sees the start of w now releases the copy's own packet for w, and an
  older packet of the same number does not;
- window starts that come while the reset notice waits are answered, so the
  copy below gets a packet for every start that it sees;
- a window that ends in the cycle after its start, or whose only joining
  channel joins in the cycle of the end, gets the right `empty` flag;
- a ring reset clears the commit's data one ring edge after dropping the
  request, so a core that leaves its own reset on the stale request takes the
  committed set, never a cleared one;
- the leakage engine's and the MAC units' assertions no longer compare across
  a legal short core reset;
- a window start that finds four packets owed takes the place of the newest
  owed `dropped` or `not_configured` packet, and that older start is the one
  lost, so the newest start always has a packet and a copy below that
  answered a start lost above is released by the packet that took its place.

The interface states the resulting rules (Windows, Results chain, Registers,
Requests that meet). The change is in `eco/rev2.patch`, which the derivative's
tree carries too; `tests/faults/mend_faults.py` writes a fault patch for each
correction, and both levels list them under `[[fault]]`. The spare cells
cannot carry the corrections, so revision 2 is laid out in full by the
block's own flow settings, with release 1.2's outline, pins, macros and
constraints (`make rev2-gds`, build/rev2/flow). Runs 026 and 027 laid out the
first five; runs 028 and 029 carry all six. Release 1.2, whose tree and
bench are locked, keeps the faults; it stays a level of its own.

| figure | revision 2, run 028 | release 1.3, run 022 | derivative, run 029 |
|---|---|---|---|
| layout | full, the block's flow settings | release 1.2's with a metal-only ECO | full, the derivative's settings |
| setup at SS / hold at FF | +20.5 / +16.0 ps | +15.2 / +18.6 ps | +26.8 / +15.0 ps |
| power at TT | 40.67 mW | 40.51 mW | 42.79 mW |
| cell area | 9,850.8 um2 | 9,846.4 um2 | 10,552.8 um2 |
| bench, planted faults | 16 of 16, 11 of 11 | 16 of 16, 5 of 5 | 16 of 16, 9 of 9 |
| verdict | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 30 checks |
| project checks | 21 passed | 21 passed | 20 passed; spares passed alone once its trace bound was raised |

Open items of the corrections:

- A start that finds four packets owed now loses an older `dropped` or
  `not_configured` packet, so the gap a host sees is at that older window.
  The bench counts the headers that carry `lost`, not which one does.
- The status handshake has the commit's cause in the other direction: a core
  reset lets the status word change while the ring may still see the request
  from before the reset, and a core reset shorter than a ring cycle can pass
  the ring's synchronizer unseen, so a STATUS read around such a reset may
  show a word that mixes bits from before and after it. Found by reading the
  RTL; not mended and not simulated.
- Release 1.2 keeps the five faults, since its tree and bench are locked, and
  a column should not mix it with revision 2 (integration notes, Revision 2).
- The IDs stay 0x5C0D_0502 and 0x5C0D_0602, so software cannot tell a
  corrected copy from a release 1.3 one by the ID.
- Neither level has had a `make signoff` of a clean checkout or a
  `--release` run with the corrections; runs 028 and 029 were built stage by
  stage in the project's folder.
- The model still refuses to write a window start before the reset notice
  has left (its stimulus rule), so the vectors do not reach the starts that
  the corrected copy now answers; the bench's own cases do.

## Release 1.3

Release 1.3 (commit bf49429) carried revision 2 of the function before its
corrections, made as a metal-only ECO on release 1.2's final database: ID reads 0x5C0D_0502 and STATUS bit 4 is
`window_missed`, set by a dropped or lost window start and cleared by the
taking of a configuration or a core reset (the interface's Registers section).
Ports, pins, packets, the results chain, the timing broadcast and the
throughput are release 1.2's. The checked-in RTL, bench, vectors, flow and
`signoff/sounding_correlator.toml` stay release 1.2's, so `make` rebuilds its
database exactly; the change of RTL, model, bench and vectors is
`eco/rev2.patch`, which `make rev2-tree` applies to a copy in `build/rev2/tree`.
`scripts/eco_rev2.py` finds the nets that it taps by their function and the
spares by place and pin access, wires 34 spare cells of 10 sets into the
database (`eco/rev2_gates.tsv`, `eco/rev2_slots.tsv`), and routes the 77 changed
nets on M2 to M4 with every other wire held; the flow's final stage then writes
the ECO'd database, netlist, SPEF and SDC in `build/rev2/flow`. The design plan
of that commit gives the logic, the spares, the tapped nets with their slack,
and the masks (section Revision 2 on spare cells). Its sign-off was
`signoff/sounding_correlator_rev2.toml` (level `sounding_correlator_rev2`),
with the same locked limits, a `[frozen]` table from release 1.2's final
database (cells, ports, pins, pin order, outline, clock tree, and the masks V4
and M5 to M9), goals of no cell added, removed, moved or resized and at most 77
nets rerouted, and five planted RTL faults that the bench must catch.

Release 1.3 is the tree of commit bf49429. Its release run, run 022
(`runs/022-release.rst`), was `make signoff NUM_THREADS=8
SIGNOFF_ARGS=--release` on a fresh clone beside the project's folder with an
empty build folder: SIGNOFF PASS on `sounding_correlator` (30 checks) and on
`sounding_correlator_rev2` (32 checks, `frozen` 16 of 16, goals 11 of 11,
faults 5 of 5), with nothing open, and the project checks pass on both.

Candidate run 021 (`runs/021-rev2-candidate.rst`), `make rev2-signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record` on a clean clone of b73c2f8 whose base
build was release run 020's (the content keys left every base stage as it
was): sign-off 30 checks passed, `rebuilt` failed as a candidate's does (no
committed views of revision 2 yet); its views and `runs/signoff.csv` were then
committed (beb3137).

| figure | release 1.2 (run 020) | revision 2 (run 021) |
|---|---|---|
| setup at SS, func / shift | +15.27 / +711.2 ps | +15.20 / +711.2 ps |
| hold at FF / at SS | +18.62 / +45.0 ps | +18.58 / +44.8 ps |
| power at TT, whole workload run | 40.513 mW | 40.515 mW |
| cell area | 9,846.4 um2 | 9,846.4 um2 |
| IR drop, worst rail | 1.34% (9.40 mV) | 1.34% (9.40 mV) |
| cells added, removed, moved, resized | | 0, 0, 0, 0 |
| nets rerouted | | 77 (30 new) |
| masks changed | | M1 (V1 enclosures), V1, M2, V2, M3, V3, M4 |
| spares used | | 34 cells of 10 sets (4 flops, 30 gates) |
| ECO router | | 270 s detailed route, 0 markers |

Release 1.3's ECO ran in the build up to commit 8e7bd73: there, `make
rev2-tree rev2-synth rev2-eco rev2-views` after `make gds` rebuilt it. Its
scripts (`flow/eco_rev2.mk`, `scripts/eco_rev2.py`, `flow/metal_eco*.tcl`,
`eco/rev2_gates.tsv`, `eco/rev2_slots.tsv`) stay in the tree, outside the
build and CI, since revision 2 is now laid out in full (section "Revision 2,
corrected").

Release 1.3 delivered revision 2's LEF abstract, Liberty models at SS, TT and
FF and pin order from run 021 under `views/rev2`. Their LEF and pin order
equalled release 1.2's beyond the first line, and their Liberty arcs moved by
0.6 ps at most from release 1.2's. The corrected revision 2 replaces them with
views of its own layout.

Open items of release 1.3, each with its reason:

- The spares left after the ECO reach less far: a free AOI22 is up to 35.3 um
  from a placed cell (1,209 cells beyond 25 um), a NOR2 32.8 um, a buffer
  27.2 um, an inverter 26.9 um (run record 021). `make check-spares` reports
  this reach on the ECO'd database but holds the 25 um only over all spares.
- The bench catches the fault of a ring copy cleared by the ring reset only on
  its core-reset side; a ring reset alone cannot show it at the ports.
- Inside the window around the taking of a configuration, which of set and
  clear wins is not pinned by the specification (the RTL gives the clear), and
  the ``missed`` run's full STATUS words take it that a lost start updates the
  last window number seen, which the specification does not state.
- Revision 2's bench lives in `build/rev2/tree`, outside the lock, and make
  points its two vector-file paths at that tree's copy of the vectors.
- The project's `lef_pins` check reads the abstract just built; the committed
  `views/rev2` LEF is held by sign-off's `rebuilt` alone.
- `duplicates` on release 1.3's additions lists the fan-out walk of
  `scripts/eco_rev2.py` beside the cone walk of `scripts/metal_eco_edit.py`,
  the same-shaped summary loops of the two spread scripts (their table reader
  is now shared in `scripts/slack_table.py`), and the usual argument and
  database set-up lines; they are left as they are.

## Release 1.2

Release 1.2 is the tree of commit bde6c01: a base ready for a metal-only
functional ECO, with release 1.1's open causes taken at their source. The
function, RTL, bench, pins, outline and locked limits are release 1.1's. Its
candidate run 019 (`runs/019-eco-ready-base.rst`, `--record` on a clean clone
of 192b004) made the views that bde6c01 commits; its release run, run 020
(`runs/020-release.rst`), was `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`
on a fresh clone of bde6c01 placed beside the project's folder, with an empty
build folder, in 89 minutes. Verdict: SIGNOFF PASS, 30 checks passed (lock,
rebuilt 5 of 5, goals 6 of 6 and record 16 of 16 among them), with nothing
open; 20 project checks passed, spares, column timing, the column layout check
and the check of the committed views among them. Every database equals run
019's. The commits after bde6c01 change only documents and run records.

| figure | release 1.1 (run 018) | release 1.2 (run 020) |
|---|---|---|
| power at TT, whole workload run | 40.70 mW | 40.51 mW |
| cell area | 9,784.9 um2 | 9,846.4 um2 |
| spare cells | none | 79 sets, 711 cells, 73.7 um2, 0.11 mW |
| setup at SS / hold at FF | +11.6 / +17.8 ps | +15.3 / +18.6 ps |
| skew at the registers at SS | 62.3 ps | 44.5 ps |
| clock insertion at SS, latest register | 324.8 ps | 317.5 ps |
| clock leaves | 176 of 453 still BUFx24 | 459 BUFx8, 2 BUFx12, 1 BUFx16f, 2 BUFx24 |
| data slew at SS | 256.1 ps | 297.2 ps |
| IR drop, worst rail | 1.33% | 1.34% |
| four copies timed flat | no such run | every session passes, 94 of 94 pairs at each abutment |

How:

- Spare cells: sets of a scan flop, NAND2, NOR2, two inverters, AOI22, a buffer
  and two tie cells, placed after global placement by density and by cover
  (`scripts/spare_cells.py`, the plan's Spare cells section) and held by
  `make check-spares`, in CI on the placed design and in `make signoff` on the
  final one, with five planted faults.
- A trial metal-only ECO on run 019's final database (`make eco-trial`,
  `flow/eco_trial.mk`) wired three spare buffers and two inverter pairs into
  five nets, routed them in 89 s with every other wire held, and passed
  sign-off's frozen, slack and routing checks; untouched endpoints under 60 ps
  lost 1.13 ps at most. The ECO stage keeps 15 ps of setup and hold for such
  a change.
- Wire estimate: the placement estimate is matched to extraction
  (`flow/wire_rc.tcl`, `make wire-correlation`); the global-route estimate
  keeps the platform's layer values, because its excess is the estimator's pin
  part, which no layer value follows (`runs/019-wire-estimate.txt`).
- Clock tree: every leaf sized on a global-routing estimate and the branches
  balanced after the sizing; far registers moved to a nearer leaf; the ECO
  stage takes early subtrees from SLVT to LVT on the extraction.
- Column timing: `make column-timing` times four copies flat with the chip's
  clock assumption of the integration notes, which give its figures.

Delivered: the LEF abstract, the Liberty models at SS, TT and FF and the pin
order under `views/`, each opening with a line naming run 019, held by
sign-off to the ones run 020 built (`[[rebuilt]]`). The LEF and the pin order
are release 1.1's apart from that line; the integration notes compare the
Liberty arcs with release 1.1's.

Open items, each with its reason:

- Data slew rose from 256.1 to 297.2 ps (limit 320) on one net: a 94 um M3
  wire from an INVx1 that runs beside a neighbour, extracted at 19.0 fF
  against about 14.5 fF estimated; global route read 229.4 ps there, under the
  repair's 240 ps target, and the next pin reads 244.1 ps routed (run record
  020). The repair's 25% margin covers it; no flow change was made for it.
- 283 more repair buffers than release 1.1 come from the timing-driven global
  placement under the matched placement estimate, whose higher wire
  resistance splits more long wires (run record 020: 2,637 with the platform's
  values, 2,918 with the matched ones); their need was not checked one by one.
- The trial ECO reaches only spares with a free M2 track over their pins, so
  its detours are long (up to 88 um).
- The 7 ps of extra hold margin on scan links between clock leaves is no
  longer needed by run 019's hold correlation; it was kept.
- In the column run, hold at SS in shift from the column port `scan_in[2]`
  reads +41.3 ps against sign-off's +45.0 ps, because the column run chooses
  the port budgets' reference register again (integration notes, Column
  timing).
- The worst setup path at SS still starts at the operand buffer's slot
  pointer (review row F1).
- Mutant 26 survives; SRAM timing and power are typical-only estimates; the
  column check runs the deck on windows only; two RTL assertions fail at time
  0 from non-zero starts in plain RTL simulation (as in release 1.1).
- `duplicates` lists the RTL and testbench repetitions of earlier releases.
  Of release 1.2's additions it lists the clock tracing of
  `scripts/spare_cells.py`, repeated from `scripts/scan_stitch.py`, and the
  usual argument and database set-up lines of the new scripts; they are left
  as they are, since a shared module would change the scan stage's inputs
  after run 019.

## Release 1.1

Release 1.1 is the tree of commit 7b3ea28: power and area recovery at the same
clock, outline, pins and function as release 1.0. Its release run, run 018
(`runs/018-release.rst`), was `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`
on a fresh clone of 7b3ea28 placed beside the project's folder (the locked
limits of release 1.1 compared), with an empty build folder. Verdict:
SIGNOFF PASS, 30 checks passed (lock, rebuilt 5 of 5, goals 6 of 6 and record among
them), with nothing open; 17 project checks passed, the column check and the
check of the committed views among them. Every database equals run 017's. The commits after 7b3ea28 change documents and run records, one
comment in `flow/cts.tcl`, and the report script `flow/hold_slacks.tcl`, which
now takes its path classes from `flow/hold_cells.tcl` (its table on run 017 is
byte for byte the same); no stage's product changes.

| figure | release 1.0 (run 016) | release 1.1 (run 018) |
|---|---|---|
| power at TT, whole workload run | 43.77 mW | 40.70 mW |
| of it, clock tree and padding | 7.61 mW | 4.84 mW |
| of it, hold cells | 0.62 mW | 0.30 mW |
| cell area | 10,086.4 um2 | 9,784.9 um2 |
| hold cells | 8,579 BUFx2, 625.4 um2 | 6,898 HB1xp67 to HB4xp67, 426.1 um2 |
| placed cells | 77,020 | 75,292 |
| setup at SS / hold at FF | +14.4 / +10.9 ps | +11.6 / +17.8 ps |
| clock insertion at SS, latest register | 313.2 ps | 324.8 ps |

How: the clock tree's leaves and levels are sized to their loads (BUFx8 and
BUFx12 in place of BUFx24, with a leaf taken one size up at global route where
its clock slew needs it); hold repair uses the kit's HB delay cells, each sized
down to the margin; the hold margin has a class of its own for scan links
between clock leaves, from the measured correlation between global route and
the routed design. The RTL is unchanged. Run record 017 has the causes, the
trials and the before-and-after table; review rows P1 to P5 are in the review
table.

Delivered: the LEF abstract, the Liberty models at SS, TT and FF and the pin
order in the tree of 7b3ea28 (`views/` now holds release 1.2's
views), each opening with a line naming run 017, held by
sign-off to the ones just built (`[[rebuilt]]`). The LEF and the pin order are
release 1.0's apart from that line; the Liberty models moved (the integration
notes compare their boundary arcs with release 1.0's).

Open items, each with its reason:

- 176 of the 453 clock leaves are still BUFx24, at the ends of the gated trees
  that the tree builder builds without sink clusters. Sizing them is the next
  step of the recovery; the goals are met without it.
- Skew at the registers rose from 41.0 to 62.3 ps at SS: the padding balances
  the branches on the tree stage's estimate, before the global-route stage
  sizes leaves up. No limit binds it; setup gave 2.8 ps of it back.
- The flow's wire capacitance at global route reads 20 to 40% above the
  extraction, which is the loss of hold from global route to the routed design
  (run record 017). The margins are set by class instead of at that cause.
- The worst setup path at SS (+11.6 ps) still starts at the operand buffer's
  slot pointer (review row F1).
- The 990 short repair buffers of few loads were not checked one by one for
  need.
- Mutant 26 survives, as in release 1.0 (below).
- No chip-level flat run (`make column-timing` came with release 1.2); SRAM
  timing and power from typical-only models and estimates; the column check
  runs the deck on windows only (as in release 1.0).
- In plain RTL simulation from all-ones or random starts, two RTL assertions
  fail at time 0 (as in release 1.0).
- `duplicates` lists repeated port lists and generate blocks in the RTL and
  the testbenches and one pair of same-shape loops in
  `scripts/check_column_layout.py`; they are left as they are. It finds no
  repetition that release 1.1's changes add.

## Release 1.0

Release 1.0 is the tree of commit 57108f0, signed off against the limits of its
day (before release 1.1's power and area goals). Its release run, run 016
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

Release 1.0's views are those of the tree of 57108f0 (`views/` now holds those
of release 1.2, run 019). Each opened with a line naming its generator and run 015, the run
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

- Release 1.1, power and area recovery: run 017 met the power and cell-area
  goals (40.70 mW, 9,784.9 um2) with every other check passing; its views were
  committed, and release run 018 signed them off.

- Release 1.2, an ECO-ready base: spare cells, the placement estimate matched
  to extraction, skew at its cause, the column timed flat; candidate run 019
  met every goal and its views were committed, and release run 020 signed
  them off.

- Release 1.3, revision 2 as a metal-only ECO on release 1.2: the interface,
  the plan, `eco/rev2.patch`, the ECO script and its own sign-off; candidate
  run 021 passed every check but `rebuilt`, its views were committed, and
  release run 022 signed off both levels.

- The derivative sounding_correlator_u6 (in progress): its specification,
  sources, trial synthesis and outline (run 023), and its first full pass with
  SIGNOFF PASS and the RTL frozen (run 024); closure and its release follow.

- Revision 2 corrected: five faults at the ports mended in revision 2 and the
  derivative, each with a bench case that fails without it and a planted
  fault; revision 2 laid out in full by the block's flow (run 026) and the
  derivative again (run 027), both SIGNOFF PASS; revision 2's planted faults
  back in CI; the interface's gaps and false sentences closed.

- A start lost above no longer leaves the copies below without a release: a
  start that finds four packets owed takes the place of the newest owed
  `dropped` or `not_configured` packet, in both levels, with bench cases and a planted fault; revision 2
  laid out again (run 028) and the derivative (run 029, with a new flow stage
  that reroutes a clock net over the slew target higher up), both SIGNOFF
  PASS. The interface states from which `timing_in` edge a start counts after
  a core reset. The interface's list of what revision 2 corrects, and the
  integration notes, name the four-owed rule as the fifth correction seen at
  the ports.

Open: the items under "Derivative sounding_correlator_u6", "Revision 2,
corrected", "Release 1.3" and "Release 1.2" above.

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
clock tree, repair and taps, cells, taps and macros take 56.34% of the L
in release 1.2 (run 020, `make check-utilization`; 56.18% in release 1.1, run
017; 56.98% in release 1.0, run 016); that is the final figure, not the
outline's basis.

## How to run

The project needs the EDA tools on PATH (Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS signs
the design off.

    bash .ci/run                 # the test command: lock, model, benches of the three levels, revision 2's planted faults, early sign-off of release 1.2 and revision 2 on their netlists, the derivative's flow to global placement with its floorplan, spare, broadcast, SLVT and scan checks and early sign-off, its coverage, mutants and faults (28 minutes on commit b3ac78e)
    make gds                     # synthesis to the final database and GDS (build/flow), about 49 minutes on 8 threads (run 020)
    make views                   # GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order
    make check-column-layout     # four copies of the final GDS stamped in a column
    make unit-picture            # the layout picture by unit (build/flow/reports/units.png)
    make signoff                 # release 1.2, revision 2 and the derivative, one after another: flow, views, sign-off and project checks of each
    make memory-report           # peak memory and time of each stage of a build folder (B=...)
    make u6-tree                 # the derivative's sources: release 1.2, eco/rev2.patch and derivative/u6/*.patch, in build/u6/tree
    make u6-gds                  # the derivative from synthesis to GDS in build/u6/flow (any flow target: make u6-TARGET)
    make u6-signoff              # the derivative's views, sign-off (signoff/sounding_correlator_u6.toml) and project checks
    make path-classes STAGE=5_place   # setup paths at SS by class (u6-path-classes for the derivative)
    make power-estimate STAGE=7_1_grt ACTIVITY=...   # power by group at TT from a workload run's activity, before routing
    make hold-correlation        # hold at FF by path class, global route against the routed design
    make check-spares            # spare sets whole, tied, clocked and chained, and near every cell (SPARE_STAGE=9_final)
    make column-timing           # four copies of the final netlist and SPEF timed flat at SS and FF, func and shift
    make wire-correlation        # the flow's wire estimates against the extraction, by layer and net class
    make eco-trial               # trial metal-only ECO on a copy of the final database (flow/eco_trial.mk)
    make spare-picture           # spare sets over the units (build/flow/reports/spares.png)
    make rev2-tree               # release 1.2's sources with eco/rev2.patch applied, in build/rev2/tree
    make rev2-gds                # revision 2 from synthesis to GDS in build/rev2/flow (any flow target: make rev2-TARGET)
    make rev2-views              # revision 2's views (build/rev2/flow/views)
    make rev2-signoff            # revision 2's sign-off (signoff/sounding_correlator_rev2.toml) and its project checks
    make clock-slew              # the stage between the ECO and final stages: clock nets over 55 ps at TT rerouted higher (u6-clock-slew, rev2-clock-slew)
    python3 -m pytest tests/test_model.py
    tests/column/run.sh          # four copies in a column

`build/` holds every generated file and is not committed.
