ECO 1 function sign-off
=======================

ECO 1 adds CTRL[1] CORR_BYPASS and changes the ID, as the PRU Interface Specification (section ECO 1) states. Its
RTL, reference model and bench are the frozen ones with the patches of ``eco/eco1`` applied by ``make
eco1-sources``. We ran the function checks of sign-off (lock, design, bench, coverage and mutants) on both ECO
configurations, and the same checks on both base configurations, whose bench carries only the fix of its own race.
The layouts of the ECO are not built yet, so nothing past these checks was run.

Each run had its own output folder and six jobs, for example::

    signoff run signoff/pru_eco1.toml -j 6 --only lock,design,bench,coverage,mutants --out OUT

Results
-------

The first ECO runs used the bench patch as it stood. One mutant in the new logic survived in both grades, so the
bench patch gained a case (below) and both ECO configurations were run again. The base runs used the checkout's RTL
and bench.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict of the run
     - Bench runs
     - Coverage, lines / branches (%)
     - Mutants caught, all / control
     - Gate rate, burst latency
   * - ``pru_eco1``, first bench patch
     - PARTIAL, 5 passed
     - 9 of 9 (15 items)
     - 99.843 / 99.621 (634 of 635, 263 of 264)
     - 30 of 30, 16 of 20
     - 100%, 26 cycles
   * - ``pru_eco1``, bench patch with the new case
     - PARTIAL, 5 passed
     - 9 of 9 (15 items)
     - 99.843 / 99.621 (634 of 635, 263 of 264)
     - 30 of 30, 17 of 20
     - 100%, 26 cycles
   * - ``pru_90_eco1``, first bench patch
     - PARTIAL, 5 passed
     - 9 of 9 (15 items)
     - 99.860 / 99.628 (712 of 713, 268 of 269)
     - 30 of 30, 15 of 20
     - 100%, 27 cycles
   * - ``pru_90_eco1``, bench patch with the new case
     - PARTIAL, 5 passed
     - 9 of 9 (15 items)
     - 99.860 / 99.628 (712 of 713, 268 of 269)
     - 30 of 30, 16 of 20
     - 100%, 27 cycles
   * - ``pru``, base
     - PARTIAL, 5 passed
     - 9 of 9 (15 items)
     - 99.838 / 99.598 (616 of 617, 248 of 249)
     - 30 of 30, 16 of 20
     - 100%, 26 cycles
   * - ``pru_90``, base
     - PARTIAL, 5 passed
     - 9 of 9 (15 items)
     - 99.856 / 99.606 (694 of 695, 253 of 254)
     - 30 of 30, 16 of 20
     - 100%, 27 cycles

Every run passed lock (3 items), design (14), bench (15), coverage (3) and mutants (2), and ended in SIGNOFF PARTIAL
because ``--only`` leaves the other checks out. In every run the one point that coverage misses is the default item
of the configuration write decode in the register slave, which no accepted write reaches. Each draw set aside three mutants by rule
(the rotator's sum valid and the previous-H read flag without reset, and a clock gate's test pin held low) and
counted one control mutant as proved equivalent by sign-off (the output valid flop stuck at 1). The extra case
lengthens run test=config from 289 to 336 us at 75 MHz and from 274 to 321 us at 90 MHz, and its words checked from
426 to 1242. The simulation of all nine runs took 10.4 to 14.0 s in these runs.

Coverage of the new logic
-------------------------

We read the coverage data of each run for every line that the RTL patch adds. Every branch of the patch is taken,
both arms of both forcing multiplexers included. Counts are over all nine runs at 75 MHz, and the 90 MHz runs give
the same picture.

.. list-table::
   :header-rows: 1

   * - Unit
     - New branch
     - Taken
     - Runs
   * - Register slave
     - CTRL[1] reset; CTRL write; no write
     - 1910; 92; 248,445
     - all nine
   * - Register slave
     - send copy loads at a send; holds
     - 376; 250,026
     - all nine
   * - Register slave
     - CTRL read-back of both bits
     - 2569
     - all nine
   * - Configuration crossing
     - pending bit reset; capture; hold
     - 959; 365; 311,146
     - all nine
   * - Sequencer
     - active bit reset; load at a dwell start; hold
     - 959; 505; 311,006
     - all nine
   * - Sequencer
     - gate spacing loaded as zero; loaded from the pending set
     - 22; 483
     - config and workload; all nine
   * - Tracker
     - distance loaded as zero; computed
     - 32; 799
     - config and workload; all nine

The ID is a constant with no branch of its own. Its read is checked in every run that checks the registers.

Mutants in the new logic
------------------------

The sign-off draw takes 3 of its 50 mutants from the patched lines in each grade. Two are caught in both grades.
The third survived the first bench patch.

.. list-table::
   :header-rows: 1

   * - Mutant (75 / 90 MHz)
     - Change
     - First bench patch
     - With the new case
   * - 5 / 8
     - ``write_q`` stuck at 0 in the CTRL[1] write enable
     - caught (test=workload)
     - caught
   * - 22 / 27
     - ``index_q == REG_CTRL`` inverted in the CTRL[1] write enable
     - caught
     - caught
   * - 91 / 91
     - send copy's enable stuck at 1, so the copy follows CTRL[1] at every ``clk_fab`` edge
     - survived
     - caught (test=config)

Mutant 91 changes what the core receives only when CTRL[1] changes after a send has begun and before the core has
taken it. The core then takes the send set from the start of the send with the newer bit, a mix that the PRU
Interface Specification (section Configuration) rules out. A write alone cannot show it within the specification,
because a dwell that starts within about 20 core cycles of a write may run with either set. A fabric reset shows it
exactly: it clears CTRL[1] at once, and when it falls just after the core has seen the request, the mutant's copy
takes the cleared bit before the core captures the set. A dwell that starts during the reset then runs corrected
with the newly sent GATE_DELAY, where the specification gives the set that the core last received, which has
CORR_BYPASS set.

The new case in test=config settles CORR_BYPASS and a gate count, writes a new GATE_DELAY, asserts the fabric reset 0
to 45 ns after the write in steps of 3 ns (16 sends), starts a dwell inside each reset and checks its words as a
bypassed dwell at the next dwell start. The model takes the reset set only after that dwell has started. It adds
lines only. With the patched bench, mutant 91 fails run test=config in both grades, and also at core periods of
10.0, 11.111, 12.0, 12.5, 13.0, 13.333 and 14.0 ns on the 75 MHz RTL, where the same build with no mutant on passes:

.. code-block:: text

   ERROR 309255.452 ns: gate 0 lane vv: expected 250409, got 250786
   ERROR 309255.452 ns: gate 0 lane hv_re: expected 255627, got 272679
   ...
   333681.753 ns: checkpoint fabric reset in each phase of a send with CORR_BYPASS: 1242 words so far, 863 errors
   BENCH FAIL

Survivors
---------

After the new case, the survivors of both ECO draws are the control mutants that survive the base draws too:

.. list-table::
   :header-rows: 1

   * - Mutant
     - 75 MHz ECO
     - 90 MHz ECO
     - 75 MHz base
     - 90 MHz base
     - Proof
   * - status capture, ``!status_ack_q`` stuck at 1
     - 96
     - 95
     - 95
     - 94
     - ``status_capture``
   * - ``u_cfg_cdc.status_req_q`` without reset
     - 100
     - 99
     - 99
     - 98
     - ``status_request``
   * - sample register's clock gate enable stuck at 1
     - 108
     - 107
     - 107
     - 106
     - ``sample_gate``
   * - ``u_seq.smp_valid_q`` without reset
     - not drawn
     - 110
     - 110
     - 109
     - ``sample_valid``

The project's prover (tests/mutants/prove.py) proves each of them equivalent on the base RTL. ECO 1 adds ports to
the three modules concerned, so ``eco/eco1/tests.patch`` connects the new ports in those miters and compares the new
outputs, and ``make eco1-prove`` runs the patched prover on the patched RTL. All four prove equal in both grades,
and each control, a change known to matter, is found different.

The sequencer's active CORR_BYPASS bit without its reset is not in either draw, and no bench run catches it. It is
equivalent at the PRU's ports: after a core reset the sequencer ignores every burst until one carries ``rx_dwell``,
so the first valid burst end after the reset is a dwell start, which loads the bit from the pending set. The tracker
reads the bit only into its distance register, whose clock gate opens on the burst analyzer's angle valid, and that
comes only after a valid burst end. The new miter ``bypass_active`` holds the sequencer against its mutant, with the
burst analyzer that times the read, and proves every output equal and the bit equal whenever the angle valid is
high. Its control, which loads the bit at every valid burst end instead of at a dwell start, is found different.

.. code-block:: text

   make eco1-prove
   PASS  bypass_active mutant: proved (32 s)
   PASS  bypass_active control: differs (8 s)
   10 passed, 0 failed

   make GRADE=90 eco1-prove
   PASS  bypass_active mutant: proved (22 s)
   PASS  bypass_active control: differs (14 s)
   10 passed, 0 failed

A second draw
-------------

To see more of the new logic drawn, we ran the 75 MHz ECO configuration's mutants once more with ``--seed 2`` (lock,
design, bench and mutants, with the patched bench). That draw took none of its 50 mutants from the patched lines. It
caught 27 of 30, with one proved equivalent and two set aside, and 19 of 20 in control logic. Its four survivors lie
in logic that ECO 1 leaves as it is:

* 3: ``!fifo_clear`` stuck at 1 in the sequencer's FIFO read enable
* 10: ``u_cfg_cdc.status_snapshot_q[125]`` stuck at 0
* 22: ``u_tracker.partial_valid_q`` without reset
* 108 (control): the synchronized configuration acknowledge stuck at 0 in the send condition

They are listed here and were not answered, because they belong to the frozen base's bench and not to ECO 1's
patches. The sign-off draws, with the default seed, do not hold them.

Not run
-------

* The second draw on the 90 MHz grade, and further draws, which a review may add. The sign-off draws decide.
* Gate-level simulation, equivalence and every layout check of the ECO configurations, because the ECO's
  synthesized netlist and layout were not part of these runs. The scan flush through the ECO's flip-flops waits for
  its layout too.
* No whole sign-off run of any configuration. These runs judge the function alone.
* The bench patch with the new case was not run on the base RTL, which it is not written for.
* The survivors of the second draw were not answered (above).
