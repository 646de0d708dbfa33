R19: all three revisions of the mended RTL, from a clean clone of commit db79ee3
================================================================================

R19 is a clean clone of commit db79ee3 in an empty build folder, started at 19:35 by one ``make signoff THREADS=8``
with an empty home folder and only the tools' variables set, with no lock copy beside it (the sign-offs' lock
check is N/A) and without ``--record`` or ``--release``. It is the first layout of the RTL with the three
stale-patch mends of run M2. Apart from the short ``--only`` sign-off runs named below, nothing else ran on the
machine.

Build
-----

.. list-table::
   :header-rows: 1

   * - Revision and step
     - Time
     - Result
   * - Base: synthesis to views
     - 19:35 to 22:25 (2 h 50 min): detailed route 3,321 s, routed repair 3,898 s, clock tree 627 s, global
       route 1,120 s
     - 63,043 synthesized cells, 70,286 placed (64%), 76,144 cells and 12 macros in the final layout (68%); setup
       +6.1 ps at SS and hold +3.1 ps at FF at 938 ps by the flow's final timing; 0 router markers, 0 antenna
       violations; port registers -28.0 to +36.9 ps from the mean at SS (limit 46.9 ps)
   * - ECO revision: two rounds on a copy of the base
     - 22:25 to 23:30
     - base at 909 ps -22.0 ps on 147 endpoints at SS; after round 1 (54 cells: 50 Vt swaps, 2 resized, 2 added,
       0.07%) +5.2 ps at SS and hold +3.1 ps at FF; round 2 changed nothing
   * - Fix revision: patch and spares on a copy of the ECO revision
     - 23:30 to 00:52
     - 8 registers changed, 22 cells added and 14 removed by the patch, 36 instances touched (0.05%), 702 spare
       cells; setup +4.7 ps at SS and hold +3.0 ps at FF at 909 ps after the spares
   * - Sign-offs
     - base from 22:25, ECO from 23:30, fix from 00:52, in the background (5 cores each)
     - see below

The 14 gates that the fix revision's patch removes are those of ``plan.json`` (key ``dead``): ``_099756_``,
``_099757_``, ``_099759_``, ``_099760_``, ``_099762_``, ``_099763_``, ``_099765_``, ``_099766_``, ``_099768_``,
``_099769_``, ``_099904_``, ``_099905_``, ``_100532_`` and ``_103563_``, the same five first names that a clean
``make signoff`` of db79ee3 on two other machines reported.

Sign-off items found stale and mended
-------------------------------------

The configuration and views at db79ee3 were those of run R17's layout, of the RTL before the M2 mends:

- ``signoff/adrastea_sre_fix.toml``: ``frozen.except`` named the 15 gates that R17's patch removed. Commit 6154be5
  puts R19's 14 names in their place. It was pulled into the clone during the fix build, before the fix
  revision's sign-off started. ``signoff run signoff/adrastea_sre_fix.toml --only frozen`` on R19's fix database
  then passed:

  .. code-block:: text

     PASS  frozen       7 of 7 items passed, 169 s
             pass placement: 0 changes
             pass listed: 0 frozen.except names that match no change
             note: clock_tree: frozen.except allows 108 changes
             note: placement: frozen.except allows 14 changes
     figures: cells_added=724 cells_removed=14 cells_resized=0 cells_moved=0 nets_rerouted=585

- ``views/``: the LEF abstracts that R19 wrote equal the committed ones byte for byte, but every Liberty view
  differs (about 14,000 entries each; ``apb_clk`` to output at SS 73.5 against 82.9 ps in the base's first arc).
  The base's and ECO revision's sign-offs in R19 failed ``rebuilt`` on the three Liberty views
  (``1 of 4 items passed``), and the fix revision's too, since each read the committed views before they were
  replaced. Commits d6ee392 and 0e7c91a commit R19's views; ``signoff run --only rebuilt`` on each configuration,
  each in a folder of its own, then passed 4 of 4 items for all three revisions.

The whole sign-offs of R19 therefore cannot end with the verdicts that ``make signoff`` expects, and the run is
not a sign-off of the commit that holds the new list and views. A clean ``make signoff`` of that commit has not
been run.

Sign-off results
----------------

At 01:23, 2 h 58 min into the base's sign-off, these checks had ended; the others had not:

.. list-table::
   :header-rows: 1

   * - Revision
     - Passed
     - Failed or not applicable
   * - Base
     - placement, size, structure, grid, design, crossings, lvs, parasitics, electrical, corners, slack (39 of 39),
       exceptions, clocks, constrained, sdc
     - rebuilt (committed views stale, above); frozen, lock and antenna N/A
   * - ECO revision
     - placement, size, structure, grid, equiv (6 of 6), design, frozen (6 of 6), lvs
     - rebuilt (as above); lock and antenna N/A
   * - Fix revision
     - size, structure, design, placement, grid, frozen (7 of 7, with the new list), crossings, parasitics,
       electrical, slack (39 of 39), corners, lvs
     - rebuilt (as above); lock and antenna N/A

Sign-off with the committed views and list
------------------------------------------

Commit edfd6d7 returns the RTL and flow to those of db79ee3, so R19's databases are the layout of that tree. Its
three sign-offs were run again on R19's build from a clone of edfd6d7, whose views and ``frozen.except`` list are
R19's, started together at 15:56 on 5 cores each with ``--record``. No ``make`` step ran, so nothing was rebuilt,
and no lock copy stood beside the clone (lock N/A). ``make signoff`` of this commit from an empty build folder has
not been run.

At 19:50, 3 h 54 min in, no check had failed and none of the three had given a verdict. These had ended:

.. list-table::
   :header-rows: 1

   * - Revision
     - Passed
     - Not applicable
   * - Base
     - rebuilt (4 of 4), size, placement, structure, design, grid, equiv (6 of 6), lvs, parasitics, electrical,
       slack (39 of 39), corners, power
     - frozen, lock, antenna
   * - ECO revision
     - rebuilt (4 of 4), size, placement, structure, design, equiv (6 of 6), frozen (6 of 6), lvs, crossings,
       grid, parasitics, electrical, corners, slack (39 of 39)
     - lock, antenna
   * - Fix revision
     - rebuilt (4 of 4), size, placement, structure, design, crossings, frozen (7 of 7), grid, parasitics,
       electrical, corners, slack (39 of 39), lvs
     - lock, antenna

The bench, mutants, coverage and gate-level builds of all three were still compiling, and the remaining checks
had not ended, when the runs were left. The fix revision's equiv had not ended either, so the 'tool:' row of
``signoff/pending`` still gives R17's figures. No verdict of these runs is recorded.
