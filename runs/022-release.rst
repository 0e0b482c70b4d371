Run 022: release run of release 1.3, both levels
================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of commit bf49429 placed
beside the project's folder (the lock applied), with an empty build folder, from 07:06 to
09:37 (150 minutes). It built release 1.2 from RTL to GDS (GDS at 08:04), signed it off and ran its project
checks, then applied ``eco/rev2.patch``, synthesized the patched RTL, ran the ECO (GDS at 08:51),
wrote revision 2's views, signed off ``sounding_correlator_rev2`` and ran the project checks on
the ECO'd folder. A CI run of 9e2ee02 (17 steps, 4 threads) shared the machine from 07:17 to 07:36.

Verdicts, as the command printed them::

  SIGNOFF PASS sounding_correlator: 30 passed; not applicable: frozen, antenna, levels, faults
  project checks: 20 passed, 0 open, 0 failed
  SIGNOFF PASS sounding_correlator_rev2: 32 passed; not applicable: antenna, levels
  project checks: 20 passed, 0 open, 0 failed

On both levels ``rebuilt`` passed 5 of 5 and ``record`` 16 of 16; revision 2's ``frozen`` passed
16 of 16, its goals 11 of 11 (no cell added, removed, resized or moved, 77 nets rerouted against
at most 77) and its faults 5 of 5. ``signoff/pending`` is empty.

Release 1.2's final DEF and netlist are byte for byte run 020's, and revision 2's are byte for
byte candidate run 021's; revision 2's LEF, Liberty models and pin order equal the committed
``views/rev2`` files. The ECO's router took 264.7 s of detailed route with 0 markers. The figures
equal run 021's (power 40.515 mW, setup +15.20 ps at SS, hold +18.58 ps at FF, IR drop 1.343%),
so the before-and-after table, the new paths, the slack spread, the worst paths and the pictures
of run record 021 stand for this run. Revision 2's project checks ran on ``build/rev2/flow`` with
the patched RTL, ``views/rev2`` and the ECO's list of used spares; ``committed_views``, which failed
in the candidate for want of committed views, passed here. Data slew stays 297.2 ps at SS on the same
net as in release 1.2, and the clock figures equal run 021's.
