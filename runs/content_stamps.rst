Layout stages on content stamps
===============================

Every layout step now depends on a content stamp (scripts/stamp.mk) instead of the dates of its inputs: the stages
from the floorplan to detailed routing, the extraction of the routed layout, the ECO with sign-off's tables, the
final stage, the GDS, the three pictures, the clock and hold reports, the CI placement check and every session of
the hand-off views. A stamp holds a hash of the files that the step reads and of its settings, which are the version
of the tool that runs it and the clk_core period. It is checked again only when an input is newer than its last
check or when the settings or the list of inputs change, and it is rewritten only when the hash changes. Synthesis
and equivalence use the same stamps. Checks run under ``make -n`` too, so a dry run on a built tree shows nothing to
do.

The runs below were made at 840f855 with three threads.

Databases from the same inputs
------------------------------

A stage hashes the previous stage's database itself, because the layout tool writes the same database from the same
inputs byte for byte, whatever the thread count and the build folder. We made each stage again from the stored
database before it and compared with ``cmp``.

.. list-table::
   :header-rows: 1

   * - Files made again
     - Compared with
     - Result
   * - 2_1_floorplan to 4_1_cts, odb and DEF
     - a build of the same commit at six threads
     - equal
   * - 5_1_groute, 5_2_route, 5_3_eco and 6_final odb, final DEF and netlist
     - the release 1.3 base build, eight threads
     - equal
   * - Final picture, unit and congestion pictures
     - the release 1.3 base build
     - equal
   * - SPEF of the routed layout at ss
     - the release 1.3 base build
     - equal but for the ``*DATE`` line
   * - GDS
     - the release 1.3 base build
     - differs in its header dates

A SPEF is therefore hashed without its ``*DATE`` line. The GDS is read only by the views' copy of it, and it is
written again only when its own stamp changes, so its dates cause no stage to run.

Live test
---------

No routed build of the folded RTL was on the machine when the test ran, so we copied the release 1.3 base build
(``cp -a`` of its pnr and syn folders and of the ECO input tables) into a build folder of our own. Its stages were
made by the same flow scripts as at 840f855, and the rows above show its routed stages made again equal to it. Its
netlist comes from the release 1.3 RTL, so every make below marked the netlist old (``make -o .../syn/pru.v``),
which keeps synthesis of the folded RTL out of the test. ``M`` stands for ``make BUILD=... THREADS=3 PNR_THREADS=3
-o .../syn/pru.v`` and ``E`` for ``ECO_SIGNOFF=.../signoff-eco``.

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - ``M STAMP_ADOPT=1 finish E``
     - 19 stamps written for the files that stand, no stage run, 8.5 s
   * - ``M -n finish E`` and ``M -n finish``
     - ``make: Nothing to be done for 'finish'.``
   * - ``touch flow/route.tcl flow/settings.tcl``, then ``M finish E``
     - checks of the settings sections, global and detailed route and the unit picture, no stage run, 3.3 s;
       every database and log kept its date from the copied build
   * - ``M -n finish E``
     - ``make: Nothing to be done for 'finish'.``
   * - one byte added to a comment of flow/finish.tcl (``# FILL`` to ``# FILL.``), then ``M finish E``
     - ``stamp: .../6_final.stamp changed (flow/finish.tcl)``, the final stage alone (5.1 s of 8.7 s); its database,
       DEF and netlist equal to the copied build's, so the GDS and the pictures were not made again
   * - flow/finish.tcl restored, then ``M finish E``
     - the final stage once more, 8.6 s
   * - ``M -n finish`` without ECO_SIGNOFF
     - ``make: Nothing to be done for 'finish'.``
   * - ``M -n -o final/pru.def -o 6_final.odb -o final/pru.v finish``
     - ``make: Nothing to be done for 'finish'.``

A first version had each stage's DEF in a group with its database. make remakes a whole group when ``-o`` names
only part of it, so ``make -o`` on the final database and DEF then made the final stage again. The groups are back as
they were before the stamps, and the DEFs and the spare-cell records are inputs of the steps that read them.

Inputs against what the step reads
----------------------------------

scripts/stamp_reads.py removes one step's stamp, makes the step again with the layout tool, OpenROAD, KLayout and the
Python of the pictures under ``strace``, and fails on any file of the checkout, the build or the kit that the step's
sessions read and its stamp does not cover. A settings section covers the settings file, and a stamp among the inputs
covers its own inputs. It was run on every step, for example::

   scripts/stamp_reads.py BUILD/pnr/stamps/6_final.stamp TRACES -- M BUILD/pnr/6_final.odb E
   scripts/stamp_reads.py --with BUILD/pnr/stamps/5_3_eco_signoff.stamp BUILD/pnr/stamps/5_3_eco.stamp TRACES -- \
      M BUILD/pnr/5_3_eco.odb E

.. list-table::
   :header-rows: 1

   * - Steps
     - Files read, all covered
   * - 2_1_floorplan, 2_2_pdn, 2_3_scan_swap, 3_1_gpl, 3_2_scan, 3_3_place, 4_1_cts
     - 14, 13, 14, 15, 14, 17, 18
   * - CI placement check, placement picture
     - 15, 6
   * - 5_1_groute, 5_2_route, extraction at ss and ff
     - 15, 15, 7, 7
   * - 5_3_eco with sign-off's tables, 6_final, GDS
     - 36, 15, 9
   * - Final, unit and spare pictures, clock report, hold-buffer share
     - 6, 8, 7, 14, 5
   * - Views: Liberty at tt, shift SDC at ss, reference sessions func at ss and shift at ff
     - 16, 15, 14, 14

The stages were made again unchanged, so nothing after them ran. The view sessions were checked on an earlier copy of
the same build, before the DEF and spare-record inputs were settled, with the view input lists as they stand.

The check fails on a bad input. With flow/units.tcl taken out of the final stage's input list::

     NOT COVERED              flow/units.tcl
   stamp_reads: .../6_final.stamp covers 14 of the 15 files that the step read

The date rule's own prerequisites of the final stage, checked the same way, miss nine of the fifteen files:
flow/units.tcl, the kit's LEFs, Liberty and RC script, and the spare-cell records. The check's first run on the
detailed placement also failed, on the two spare-cell records that global placement writes into reports/, which then
became inputs. The other
reads that the date rules missed and the stamps now hold are flow/units.tcl for every stage, the view sessions'
flow/setup.tcl, units.tcl, spares.tcl, SPEF and constraints, and the kit.

What stays on dates
-------------------

- The clock report on the layout's own extraction (``make clock-parasitics``) extracts a corner again when the final
  DEF is newer than its SPEF. It serves copies of a build that hold only the final layout, for the planted faults,
  where a stamp would have make redo the flow for the files that the copy leaves out.
- ECO 1's rules in the Makefile (patched sources, layout, GDS and picture) still follow dates, because ECO 1 leaves
  the head with this release. Its layout checks the base's final DEF against the base record's checksum first.
- The own checks and the other phony targets run every time, as before; the layout files that they need are stamped.
- The settings sections: a stage depends on its own sections while its scripts read the whole settings file, as
  before. The check traces files, not Tcl variables, so a variable read from another section is not caught by it.

Notes
-----

- ``make -n`` runs the checks, which may write stamps, their markers and the settings sections. After a change it
  shows the steps whose inputs changed, but not the steps after them, since it cannot tell whether their inputs will
  change.
- A change of a step's input list or of a tool version makes the step again once.
- The thread count is not a setting; the results above are the same at three, six and eight threads.
- Without ECO_SIGNOFF the ECO stage neither depends on nor reads the tables of an earlier sign-off run, as before.
- From an empty build folder, synthesis, the CI placement with its checks, equivalence of the placed netlist
  (``Verdict: EQUIVALENT``) and the floorplan check (30 passed, 0 failed) ran as before, and ``make -n`` of the same
  targets then showed nothing to do. ``make GRADE=90 -n finish`` on an empty folder lists every stage.
- Not run: a whole flow from an empty folder through routing and the views, the early and whole sign-off runs, and
  the live test on the 90 MHz grade.
