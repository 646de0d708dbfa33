R18: a release run of commit 0f6e50d, stopped in the ECO revision
=================================================================

R18 is a clean clone of commit 0f6e50d in an empty build folder, started at 06:20 by one ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` with an empty home folder, only the tools' variables set, and a copy of the
specification's lock beside the clone (``signoff lock``: ``LOCK PASS``). It ran on a machine new to the project, and
for most of its time beside bench builds, bench runs and two placements of other RTL, with a load of 9 to 13 on 15
cores. It gave no verdict, and release 1.2 was not made.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Base: synthesis to views
     - 06:20 to 09:48 (3 h 28 min)
     - Detailed route 4,388 s and routed repair 4,340 s, against 2 h 08 min for the whole build in R17
   * - Base sign-off with the release bars, in the background
     - from 09:48
     - lock, rebuilt, size, placement, structure, design, grid, lvs and crossings passed before the stop
   * - ECO revision
     - from 09:48
     - base timing done, first round running at the stop

The rebuilt LEF and the SS, TT and FF Liberty views of the base equal the committed ones under
``views/adrastea_sre`` byte for byte (``cmp``), as the sign-off's ``rebuilt`` check also found. R17's stage logs
were on another machine and were not compared.

The run was stopped at 10:18. At the pace of its base build, the base and ECO sign-offs, the fix build and the fix
sign-off would have ended after the working day, and the bench and unit-test work on the mended RTL needed the
cores. The fix revision was not built and no own check ran. A release run of the final design must start at the
beginning of a working day on a machine kept for it.
