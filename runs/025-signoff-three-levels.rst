Run 025: make signoff of three levels, release 1.2 and revision 2
=================================================================

``make signoff NUM_THREADS=8`` on a fresh clone beside the project's folder, with an empty build
folder, started at 15:37. The clone held commit 1341da5 with the uncommitted scripts of the
landing commit 4478a88 copied in (project checks, memory records, make signoff of three levels;
no file that a stage key of release 1.2 or revision 2 lists). The levels run one after another:
release 1.2, revision 2, then the derivative.

Release 1.2
-----------

Flow from 15:37 to 16:37, sign-off run to 16:51, project checks to 17:17::

  SIGNOFF PASS sounding_correlator: 30 passed; not applicable: frozen, antenna, levels, faults
  project checks: 21 passed, 0 open, 0 failed

The 21 project checks are release 1.2's 20 and the new ``clock_skew`` (44.5 ps at SS). The
final database, DEF, netlist and synthesized netlist are byte for byte those of run 022
(``sha256sum``). The GDS differs in 834 bytes, all within its first 2 MB, where the stream's
structure records carry their dates; it was not compared further.

Peak memory by stage (``make memory-report``)::

  stage            commands  seconds  peak_gb
  1_synth.v               1      123     0.32
  2_floorplan.odb         3       19     0.65
  4_gplace.odb            3      567     1.24
  5_place.odb             1       53     1.19
  6_1_cts.odb             1      132     2.15
  6_cts.odb               2      240     1.53
  7_1_grt.odb             2      226     2.22
  7_route.odb             1     1963    26.66
  8_eco.odb               2      139     3.24
  9_final.odb             1      115     3.50

Revision 2 and the derivative
-----------------------------

Revision 2 followed: synthesis of the patched RTL, the metal-only ECO on this run's release 1.2
database (the ECO's database written at 17:24), views, sign-off run to 17:43, project checks to
18:11::

  SIGNOFF PASS sounding_correlator_rev2: 32 passed; not applicable: antenna, levels
  project checks: 21 passed, 0 open, 0 failed

Revision 2's final database, DEF, netlist and synthesized netlist are byte for byte run 022's;
its SPEF differs only in its ``*DATE`` line. Its memory report holds synthesis alone (0.33 GB):
the ECO's own steps are not yet timed.

The derivative's level started at 18:11. Its flow and sign-off were still running when this
work landed, so this record has no result for it, and the run was stopped at the landing so that
CI had the machine. The derivative's first full pass is run 024, made stage by stage in the
project's folder.
