Rebuilding release 1.3: dry runs on 10fca63
============================================

Release 1.3 is rebuilt from commit 10fca63, which builds the layouts of the release commit 4ddaca0 and writes the
corrected hand-off views. Its own committed limits and bench serve the rebuild, and no lock folder stands beside the
clone, because the lock now holds revision B's bench. This record shows that make reads the four commands of the
README's section Rebuilding release 1.3 on such a clone. No layout was built and no whole sign-off run was judged.

Setup
-----

A fresh clone of the repository, checked out at 10fca63, in a scratch folder with no lock folder beside it. Each
command ran as ``make -n COMMAND SIGNOFF_FLAGS=--release THREADS=2 PNR_THREADS=2``, with its output and errors kept
apart. The lock check of each configuration was run on the same clone with
``signoff run -j 2 signoff/NAME.toml --only lock --out OUT``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Lines printed
     - make's exit
     - Where the dry run stops
   * - ``make signoff``
     - 281
     - 2
     - The layout's timing ECO stage needs ``build/signoff-eco/report.json``
   * - ``make GRADE=90 signoff``
     - 281
     - 2
     - The same, in ``build/pru_90/``
   * - ``make signoff-eco1``
     - 280
     - 2
     - The same as ``make signoff``
   * - ``make GRADE=90 signoff-eco1``
     - 280
     - 2
     - The same, in ``build/pru_90/``

make read the Makefile and every file that it includes for each command and grade, and printed synthesis, every
layout stage through detailed routing, the extraction of the routed layout at ss and ff, and the repair pass's
sign-off run. The dry run then stops at the recursive make of the final stages. That make needs the repair pass's
report, which only the sign-off run of the line before writes, and a dry run does not run it. Every stop is this one,
so the four commands parse and reach the sign-off command as the release runs did.

The lock check was not applicable in all four configurations (``N/A lock``, nothing compared), as the section
Rebuilding release 1.3 expects. A run of that check alone ends in SIGNOFF FAIL, because a run that judges nothing
fails.

Excerpts
--------

Lines 2 to 6 of the output, the four lines from the repair pass's ``rm -rf`` on, and the errors, as printed by
``sed -n '2,6p' OUT; grep -A3 '^rm -rf build.*signoff-eco$' OUT; cat ERR``. The first line of each output is the
synthesis settings' stamp, which names the tools' versions, so it is left out here.

.. code-block:: text

   make -n signoff SIGNOFF_FLAGS=--release THREADS=2 PNR_THREADS=2
   test -n "pru" || { echo "synthesis: design.json names no top module"; exit 1; }
   test -n "13.333" || { echo "synthesis: CORE_PERIOD_NS is not set, so the constraints have no clk_core period"; exit 1; }
   rm -rf build/syn/stages build/syn/reports
   mkdir -p build/syn/reports
   echo "synthesis: build/syn/synth.log"
   rm -rf build/signoff-eco
   signoff run -j 2 signoff/pru.toml --only slack,electrical --out build/signoff-eco > build/signoff-eco.log 2>&1
   test -f build/signoff-eco/report.json || { tail -n 30 build/signoff-eco.log; exit 1; }
   grep -E "^(PASS|FAIL|ERROR) " build/signoff-eco.log
   make[1]: *** No rule to make target 'build/signoff-eco/report.json', needed by 'build/pnr/5_3_eco.odb'.  Stop.
   make: *** [Makefile:177: signoff] Error 2

   make -n GRADE=90 signoff SIGNOFF_FLAGS=--release THREADS=2 PNR_THREADS=2
   test -n "pru" || { echo "synthesis: design_90.json names no top module"; exit 1; }
   test -n "11.111" || { echo "synthesis: CORE_PERIOD_NS is not set, so the constraints have no clk_core period"; exit 1; }
   rm -rf build/pru_90/syn/stages build/pru_90/syn/reports
   mkdir -p build/pru_90/syn/reports
   echo "synthesis: build/pru_90/syn/synth.log"
   rm -rf build/pru_90/signoff-eco
   signoff run -j 2 signoff/pru_90.toml --only slack,electrical --out build/pru_90/signoff-eco > build/pru_90/signoff-eco.log 2>&1
   test -f build/pru_90/signoff-eco/report.json || { tail -n 30 build/pru_90/signoff-eco.log; exit 1; }
   grep -E "^(PASS|FAIL|ERROR) " build/pru_90/signoff-eco.log
   make[1]: *** No rule to make target 'build/pru_90/signoff-eco/report.json', needed by 'build/pru_90/pnr/5_3_eco.odb'.  Stop.
   make: *** [Makefile:177: signoff] Error 2

   make -n signoff-eco1 SIGNOFF_FLAGS=--release THREADS=2 PNR_THREADS=2
   test -n "pru" || { echo "synthesis: design.json names no top module"; exit 1; }
   test -n "13.333" || { echo "synthesis: CORE_PERIOD_NS is not set, so the constraints have no clk_core period"; exit 1; }
   rm -rf build/syn/stages build/syn/reports
   mkdir -p build/syn/reports
   echo "synthesis: build/syn/synth.log"
   rm -rf build/signoff-eco
   signoff run -j 2 signoff/pru.toml --only slack,electrical --out build/signoff-eco > build/signoff-eco.log 2>&1
   test -f build/signoff-eco/report.json || { tail -n 30 build/signoff-eco.log; exit 1; }
   make finish ECO_SIGNOFF=build/signoff-eco
   make[1]: *** No rule to make target 'build/signoff-eco/report.json', needed by 'build/pnr/5_3_eco.odb'.  Stop.
   make: *** [Makefile:490: signoff-eco1] Error 2

   make -n GRADE=90 signoff-eco1 SIGNOFF_FLAGS=--release THREADS=2 PNR_THREADS=2
   test -n "pru" || { echo "synthesis: design_90.json names no top module"; exit 1; }
   test -n "11.111" || { echo "synthesis: CORE_PERIOD_NS is not set, so the constraints have no clk_core period"; exit 1; }
   rm -rf build/pru_90/syn/stages build/pru_90/syn/reports
   mkdir -p build/pru_90/syn/reports
   echo "synthesis: build/pru_90/syn/synth.log"
   rm -rf build/pru_90/signoff-eco
   signoff run -j 2 signoff/pru_90.toml --only slack,electrical --out build/pru_90/signoff-eco > build/pru_90/signoff-eco.log 2>&1
   test -f build/pru_90/signoff-eco/report.json || { tail -n 30 build/pru_90/signoff-eco.log; exit 1; }
   make finish ECO_SIGNOFF=build/pru_90/signoff-eco
   make[1]: *** No rule to make target 'build/pru_90/signoff-eco/report.json', needed by 'build/pru_90/pnr/5_3_eco.odb'.  Stop.
   make: *** [Makefile:490: signoff-eco1] Error 2

A dry run that goes further
---------------------------

A dry run of these targets must not be given a stand-in for the repair pass's report. At 10fca63 the whole sign-off
run shares a recipe line with the own checks' make, and make -n runs every line that calls make, so it starts the
whole run. A stand-in was tried once on this clone, and the four dry runs then started four whole ``--release``
runs on an unbuilt layout. Each ended in SIGNOFF FAIL at the first check that needs a layout. For ``pru`` and
``pru_90`` lock was not applicable and design, bench, coverage and mutants passed. The ECO configurations failed
design, since their patched sources had not been made. Those runs judged nothing of the release and are not counted.
The head's ``make signoff`` and ``make ECO=NAME signoff-eco`` keep the whole run on a line of its own, so that a dry
run prints it without starting it.

Not run
-------

The rebuild itself: the four layouts and their whole sign-off runs take about an hour each, and the release 1.3
record already holds the release runs of 4ddaca0 with the same layouts.
