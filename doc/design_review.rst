Design review
=============

Findings R1 to R12 come from the review of the plan before design work,
cases S1 to S5 from a second review of the plan, F1 from the first
whole-block sign-off runs after the RTL freeze, P1 to P5 from the review
of the plan for release 1.1 (power and area recovery), L1 to L5 from the
review of the plan for release 1.2 (spare cells, the wire estimate, skew and
the column timed flat), M1 to M5 from the review of the plan for release
1.3 (revision 2 as a metal-only ECO), and D1 to D5 from the review of the plan
for the derivative ``sounding_correlator_u6`` (six MAC units). Each row gives the failing
case, its severity, the fix taken into the specification, and the test or run
that covers it. Where the
covering test does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Copies drop windows at different times because the lower copies stay
       busy longer. A copy then waits for an upstream packet that never
       comes, and the chain below it stops. An idle port or a core reset of
       one copy does the same.
     - high
     - Window numbers come from the broadcast. Every copy sends exactly one
       packet for each window start it sees (header only with a flag when
       the window was dropped, empty or not configured), and sends after the
       upstream packet of the same or a later window.
     - column test; bench runs ``windows`` and ``chain``
   * - R2
     - Configuration crossed by a toggle loads reset defaults into the core
       after a ring reset, mixes codes within a window after a mid-window
       commit, and a status read during a core reset never completes.
     - medium
     - Four-phase request and acknowledge reset to "no request" on both
       sides; the core takes a set on a rising request and applies it at the
       next accepted start; reset states are synchronized across; status
       reads during a core reset answer a fixed value with a flag; the core
       asks for a reload after its reset.
     - bench runs ``ring`` and ``resets``
   * - R3
     - A handshake output of a synchronously reset flop stays high after
       reset asserts, so the upstream copy retires a word that is then lost.
       A unit behind a closed clock gate keeps its state through reset.
     - medium
     - Handshake outputs are low while their domain is in reset, and every
       clock gate is forced on during reset. S1 changed how reset asserts.
     - bench run ``chain``; four-state reset simulation
   * - R4
     - A framing error cuts a channel's first symbol, so pairs keep the last
       window's sums; split leakage words start dirty; power-up contents give
       false SECDED errors.
     - medium
     - A written flag per channel and pair, cleared at window start, makes
       the first update write; unwritten pairs read as zero; the readout
       writes zero behind every leakage word; a 64-cycle clear runs after
       reset.
     - bench runs ``framing`` and ``windows``; model tests
   * - R5
     - With one LFSR per transmitter, channels interleaved at group
       boundaries are despread with the wrong chips.
     - medium
     - One LFSR per channel and transmitter (1,152 bits); the pair sum is a
       read-add-write per group with entries striped over three banks.
     - bench run ``interleave``
   * - R6
     - Channel words that hold two entries of one single-port bank need two
       reads, which doubles the packet time.
     - medium
     - Entries are striped by e mod 3, so the two entries of a word lie in
       different banks and a word leaves every cycle.
     - bench run ``chain`` (3,016 words on consecutive cycles)
   * - R7
     - The capacity run exceeds the 16-in-29 rate, so a rate check that
       discards or counts overrun hides the real capacity.
     - medium
     - A rate breach has its own count and the subcarrier is still taken;
       overrun means a group lost with all operand slots full.
     - bench run ``capacity``
   * - R8
     - Sixteen subcarriers of -32,768 with chip -1 wrap a 20-bit sum; the
       largest product needs 21 bits.
     - low
     - Lane sums in 21 bits, rounded and saturated to 10; products formed
       in 21 bits before rounding to 17.
     - bench run ``fullscale``; model tests
   * - R9
     - The block takes the whole 2% drop from ideal feed points while the
       chip's own grid drops on top.
     - medium
     - The limit stays. Drop is analysed with feed points only where the M7
       stripes cross the chip's M8 straps, and the integration notes state
       the assumed straps and that the chip's drop adds.
     - sign-off ``ir``, fed only at the strap crossings (passes)
   * - R10
     - The macro views charge clock-pin energy that differs from the stated
       4 mW and 1.5 mW estimates.
     - medium
     - Macro power equals the stated estimates in the flow and in sign-off;
       RAM clocks are gated with their units; several M7 stripes are joined
       by M6 over the RAM columns.
     - sign-off ``power`` and ``ir`` (both pass)
   * - R11
     - The first synthesis count leaves out hold buffers, scan and the tree,
       so MAC_UNITS chosen from it is wrong.
     - medium
     - MAC_UNITS is set from the first placement with scan flops and repair,
       and looked at again after the first clock tree; the write mask of the
       register files is tied.
     - run records 001, 006 and 008
   * - R12
     - Six 28 um RAMs do not fit in one column above the notch; the clock
       root of the first drawing falls inside a strip; clock pins behind a
       strip cannot be reached.
     - low
     - Two RAM columns of three, each MAC unit beside its RAM; clock pins on
       M6 over the west strip, root in the pin band.
     - floorplan run and placed-design check
   * - S1
     - A reset gated asynchronously onto the handshake outputs changes them
       inside the setup window of a neighbouring copy that keeps running,
       which can lose or repeat a word there.
     - high
     - Reset assertion is clocked into each domain as well as its release,
       and the same clocked reset drives the logic and the handshake outputs.
     - bench run ``chain`` (reset between edges); column test
   * - S2
     - A core reset in mid-packet leaves the copies below inside a packet
       with no way to find the next header.
     - high
     - A first-word bit beside ``last``. After reset a copy discards upstream
       words until a first word; a first word inside an open packet closes
       it with one zero word marked last.
     - bench run ``chain``
   * - S3
     - A copy that is in reset at a window start owes no packet, so the
       copies below it wait for ever.
     - high
     - After each core reset a copy sends a reset notice without waiting;
       downstream it releases every window started so far. The timing relay
       is not reset.
     - column test (mid-window core reset of one copy)
   * - S4
     - A window that starts just after a core reset runs with reset-value
       seeds and codes and a clear that has not finished, and its packet
       looks valid.
     - medium
     - Starts are answered with ``not_configured`` header-only packets until
       a configuration has been taken and the clear has finished.
     - bench runs ``windows`` and ``resets``
   * - S5
     - "The next symbol start" can be read globally or per channel, which
       gives a channel 66 additions instead of 64.
     - medium
     - Each channel joins at its own first symbol start after the command
       and counts its 32 symbols from there.
     - bench runs ``interleave`` and ``windows``; model tests
   * - F1
     - The worst setup path of the block (run 013, +15.1 ps at SS) starts at
       the operand buffer's oldest-slot pointer, which selects the current
       and next estimates for every MAC unit: about 190 loads behind four
       buffers, 0.48 ns of the 1.11 ns arrival, into MAC unit 3's operand
       register.
     - medium
     - Open. An RTL change after the freeze (a copy of the pointer for each
       MAC unit, each unit selecting its operands from the three slots) took
       the class from +13.3 to +110 ps at global route, but added 3,500
       cells and raised the clock insertion at SS to 367 ps at global route
       (334 ps before), so it was not taken (run 015's record).
     - the class's slack at global route (run 015's record)
   * - P1
     - Power is measured over the whole workload run. A measurement over a
       window of it (the busy part, or an idle stretch) would read another
       figure, and a goal met on a window says nothing about the chip's
       budget.
     - medium
     - The limits lock the measurement: mode ``func``, the workload run, TT,
       no window, as for release 1.0. The flow's estimate at global route
       (``make power-estimate``) uses the same run's activity.
     - the release run's ``workload_ns`` (26,210 ns in runs 016, 017 and 018)
   * - P2
     - ``[[rebuilt]]`` holds the committed views to the built ones, and the
       committed views are release 1.0's. A recovery run moves the clock
       arcs, so its views cannot match them.
     - medium
     - A candidate run with ``--record`` builds the views; they are committed
       with ``runs/signoff.csv``, and the release run, with ``--release`` on
       that commit, must rebuild the same databases and pass ``rebuilt``.
     - runs 017 (candidate) and 018 (release)
   * - P3
     - Hold margins in the flow were one figure for every path, set from the
       worst class. Recovery that lowers them without the correlation by class
       can leave hold under 10 ps at sign-off in one mode.
     - high
     - ``make hold-correlation`` reads hold at FF by class at global route
       and on the routed design. The margin stays 25 ps, with 7 ps more on
       scan links between clock leaves, the class that lost up to 21 ps;
       hold cells are sized down to that margin. Hold at FF is read in both
       modes.
     - ``make hold-correlation`` on runs 016 and 017 (run record 017); sign-off
       hold at FF in func and shift, +17.8 ps in runs 017 and 018
   * - P4
     - The goals rest on a what-if on release 1.0's tree-stage database
       (BUFx24 leaves as BUFx8: 21.46 mW of cells; upper levels as BUFx12
       as well: 21.00 mW), which redid no timing.
     - medium
     - Each change was judged at global route by a power estimate from the
       workload run's activity, with timing, insertion and slew, before the
       full run; the full run's power by group is recorded.
     - run record 017: 21.23 mW of cells estimated at global route, 21.09 mW
       at sign-off (40.70 mW in all)
   * - P5
     - Until the goals are met, main holds a design that fails them, and a
       reader could take that for a regression of release 1.0.
     - low
     - The goals' rows stood in ``signoff/pending`` with release 1.0's
       figures from the commit that copied the limits in, so main read
       SIGNOFF OPEN on the goals alone; the rows go when a recorded run
       meets them.
     - commit 033e177 (rows in), c7e1473 (rows out), run 017
   * - L1
     - A plain spare flop fails the floorplan check's rule that only
       synchronizers stay plain flops. An ``SDFHx1`` spare is stitched by the
       scan stitcher, so its output cannot stay unused, and a tied SE makes the
       chain load D in shift. The stitcher also removes single-load tie cells
       and unloaded buffers, which would take spares.
     - high
     - Spare flops are ``SDFHx1`` with SE on ``scan_en``, stitched onto the
       chains, with only D tied. The stitcher skips ``spare_*``, and OpenDB
       refuses to remove, resize or rewire the dont_touch gates and ties.
     - ``make check-spares`` (ties, tree, chain) on the final database of
       runs 019 and 020 and in CI on the placed design, with five planted
       faults; scan shift on ``9_final`` and the floorplan check in runs 019
       and 020
   * - L2
     - A metal-only ECO can neither swap a threshold nor add cells, but
       release 1.1 reached +11.6 ps of setup only through 180 SLVT swaps, and
       an incremental reroute moved slack by up to 7 ps in earlier runs.
     - high
     - The ECO stage keeps 15 ps of setup and hold (10 ps and 5 ps for a
       reroute), and a trial metal-only ECO on the candidate measures the
       spread with every untouched wire held.
     - run record 019: trial on run 019's final database, worst setup
       +15.27 to +15.13 ps, hold +18.62 to +18.35 ps, largest loss on an
       untouched endpoint under 60 ps of slack 1.13 ps; release run 020:
       setup +15.3 ps at SS and hold +18.6 ps at FF, each at least 10 ps
       plus that spread
   * - L3
     - With ``scan_en`` at 1, OpenSTA passes no edge through the clock gates,
       so a column run in shift leaves most registers and the SRAMs unclocked
       and still passes.
     - medium
     - In shift, ``scan_en`` and ``test_mode`` are freed once the port
       budgets are set, and the run fails on any unclocked or unconstrained
       endpoint. The chip's clock assumption (both clocks within 20 ps at the
       four copies) is stated in the integration notes and used in the run.
     - ``make column-timing`` and ``make check-column-timing-faults`` in the
       project checks of runs 019 and 020
   * - L4
     - "South outputs to north inputs" leaves the ready wire, which runs
       north, open at every abutment.
     - medium
     - The twin pairs are joined by direction from the pin order, so
       ``result_in_ready`` of copy k + 1 drives ``result_out_ready`` of copy
       k, and the run needs 94 joined pairs at each abutment.
     - ``make column-timing`` (94 of 94 at each abutment in runs 019 and
       020) and its fault with one pair left open
   * - L5
     - Matching the estimate removes pessimism that the slew repair and the
       power estimate relied on, and the hold-correlation windows sit at the
       old margin.
     - medium
     - The placement estimate was matched and the global-route estimate kept
       (its excess is the estimator's pin part). Slew and capacitance margins,
       the hold margins by class and the power estimate's correlation were
       read again on the candidate.
     - run record 019: hold correlation (25 ps covers every class), slew
       297.2 ps routed against 320, power estimate 0.13 mW above sign-off;
       sign-off electrical and power in runs 019 and 020 (run record 020
       traces the 297.2 ps to one net)
   * - M1
     - Sign-off's mutant draw follows each expression's text, so a patch of a
       few lines keeps release 1.2's draw, and a bench that never checks the
       clear on the taking of a configuration still passes ``mutants``.
     - medium
     - The new logic's faults are ``[[fault]]`` entries of the ECO's sign-off
       configuration, each of which must fail ``bench``: the set from a
       dropped start removed, the set from a lost start removed, the clear on
       the taking removed, the ring copy cleared by the ring reset instead of
       a core reset, and the old revision value.
     - ``faults`` of ``sounding_correlator_rev2`` in CI at every landing
       (step ``rev2_bench``), in runs 021 and 022 (5 of 5), in run 026
       (10 of 10 with the corrections' five) and in run 028 (11 of 11 with
       the corrections' six)
   * - M2
     - A ring-side copy cleared by the ring reset keeps bit 4 through a core
       reset, since ``status_value`` clears only on ``core_in_reset``, and a
       read between its fall and the first status take after the reset
       returns 0x0000_0012 for 0x0000_0002.
     - medium
     - Each new register clears as the register beside it: the core ones from
       the core's synchronized reset, the ring copy from ``core_in_reset``.
     - revision 2's ``missed`` run: STATUS read swept across the end of a core
       reset with the bit set before it, one ring cycle a step (the
       ``missed_ring_copy_ring_reset`` fault fails it)
   * - M3
     - The core cycle in which a configuration is taken comes out of a
       synchronizer, so a bench from the specification cannot aim a drop at
       it, and a "same cycle" test passes whatever the RTL gives.
     - low
     - The interface gives a window of core cycles after the ring edge at
       which COMMIT.busy rises, in which either value may result, and fixed
       outcomes outside it.
     - revision 2's ``missed`` run: drops at or before that edge read 0, 3
       core cycles after it or later read 1, and one inside the window must
       read 0 or 1 and hold
   * - M4
     - A tap adds wire and pin load to an existing driver: a 21 to 88 um
       branch is 3.6 to 14.9 fF, about 18 to 75 ps on an x1 driver at SS,
       against 5.3 ps of headroom above the 10 ps goal. The trial's spread
       left out the changed nets' fan-out and was judged by ``slack``, which
       passes at 0 ps.
     - high
     - Only nets whose endpoints keep 10 ps after the added delay are tapped;
       the plan lists each with its base slack and estimated loss, and the
       trial is judged by goals and electrical too, with the fan-out counted.
     - release 1.3's design plan, section Revision 2 on spare cells (every
       core tap has 185 ps or more at SS); run record 021: trial spread with 662 fan-out endpoints
       (worst after the ECO +18.57 ps at SS, +21.29 ps at FF), frozen, slack,
       electrical and goals in candidate run 021 and release run 022
   * - M5
     - CI as first written ran only lock, design and bench on the new level,
       so a patch whose tests leave the new logic uncovered or unkilled passes
       CI and is found only in ``make signoff``.
     - medium
     - CI runs coverage, mutants and the faults on the new level and
       ``--early`` on both levels; the locked base's coverage and mutants run
       in ``make signoff``.
     - CI on each landing: revision 2's bench and faults (step
       ``rev2_bench``) and its early sign-off (``rev2_early``); coverage and
       mutants on the derivative, which carries revision 2's logic (step
       ``u6_coverage``); revision 2's own coverage and mutants in ``make
       signoff``
   * - D1
     - The RTL fix for the operand buffer's class competes with the 350 ps
       insertion limit. At five units a pointer copy for each unit read
       366.9 ps at SS at global route and eight copies 347.8 ps (run 015),
       and the derivative adds a sixth gated unit on a taller die. A freeze
       at -47 ps of placed setup cannot reach +10 ps, because the block never
       gained more than a few picoseconds after placement.
     - high
     - The eight-copy form goes into the derivative's change before the trial
       synthesis. The RTL freezes only with placed setup of at least +10 ps
       at SS (or within 5% of the period, with the class and its cause
       named), insertion within 350 ps and skew within 45 ps at global route.
     - runs 023 (placed setup +4.2 ps with its classes named; insertion
       335.1 ps and skew 40.3 ps at global route) and 024 (first full pass)
   * - D2
     - Detailed routing of the block peaked at 26.9 GB at eight threads (run
       008). Both flows side by side need about 54 GB on a machine of 48 GB
       without swap.
     - high
     - The derivative runs after the block's levels, or only stages that fit
       overlap. Each stage's peak memory is recorded.
     - run 024 (detailed route 28.0 GB at eight threads); run 025 (levels
       one after another, release 1.2's route 26.66 GB; its derivative level
       did not finish); runs 026 and 027 (revision 2 and the derivative side
       by side to global route, their detailed routes one after the other at
       26.74 and 27.84 GB); runs 028 and 029 the same way (26.57 and 27.96
       GB); a complete ``make signoff`` of three levels: open
   * - D3
     - Making the checked-in model take ``MAC_UNITS`` as a setting moves lines
       that ``eco/rev2.patch`` patches, and ``make rev2-tree`` refuses any
       offset.
     - medium
     - The model, its tests and the revision 2 patch stay byte for byte. The
       derivative's change, applied after revision 2's, sets ``MAC_UNITS`` in
       the model.
     - CI's revision 2 steps; ``make u6-tree`` applies ``eco/rev2.patch``
       without offset or fuzz; run 025, release 1.2's and revision 2's
       databases byte for byte run 022's
   * - D4
     - A wrapper top leaves ``sounding_correlator`` at five units, and the
       column test and the reset check instantiate it by name, so both pass
       on a five-unit design. A wrapper also prefixes the hierarchical names
       in the crossing entries.
     - medium
     - The top is renamed ``sounding_correlator_u6`` with ``MAC_UNITS``
       defaulting to 6. Each test takes its top from the tree's
       ``design.json``, and the column test reads ID 0x5C0D_0602 in every
       copy.
     - the column test and the reset check on the derivative (run 024's
       project checks), each seen to fail once on a five-unit copy of the
       derivative's tree (run record 024)
   * - D5
     - CI places release 1.2, whose layout must not change, and never the
       derivative.
     - medium
     - CI's flow through global placement, and the floorplan and spare
       checks with their planted faults, move to the derivative.
     - CI on each landing (``make u6-ci-flow``)
