Runs
====

Each row is one run of the layout flow that decided something. Slacks are in ns at the slow corner for setup and at
the fast corner for hold, from the flow's own timing at its last stage, or from sign-off where the row says so.
Overflow is in tracks over the adjusted global-routing capacity; DRC is the router's violation count after detailed
routing, or the kit deck where sign-off ran it. Area is standard-cell area in um2 without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - First placement, PHASOR_WIDTH 10
     - 75c927b
     - global route
     - +0.327
     - 0
     - not run
     - 5
     - not run
     - 340,823 (synthesis)
   * - First tree trials (runs/clock_insertion.rst)
     - 6f6aab2 to 23ee43c
     - detailed route
     - -0.59 (no repair after routing)
     - not recorded
     - +0.08
     - not recorded
     - 0
     - not recorded
   * - First flow to GDS, PHASOR_WIDTH 10, sign-off of 11 groups
     - acd11f8
     - GDS
     - +0.719 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 5
     - 0, deck clean
     - 469,838
   * - PHASOR_WIDTH 12, overflow gate at 20 tracks
     - eb7cd02
     - global route, rejected
     - +0.974
     - 0
     - +0.101
     - 53
     - not run
     - 472,777
   * - First whole sign-off (runs/first_signoff.rst)
     - de79e8c
     - GDS, SIGNOFF FAIL
     - +1.016 (sign-off)
     - 0
     - +0.004 (sign-off)
     - 53
     - 0, deck clean
     - 473,520
   * - Clock leaves of 16 registers, SIGNOFF PASS (runs/final_signoff.rst)
     - 97f159a
     - GDS
     - +0.764 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 38
     - 0, deck clean
     - 489,974
   * - Burst analyzer guide, padding, channel-mouth blockages, SRAM driver chains (runs/layout_closure.rst)
     - 06e842a
     - detailed route
     - +0.842
     - 0
     - +0.098
     - 0
     - 0
     - 488,283
   * - First sign-off of the closure layout, stopped in DRC
     - 6ee1d17
     - GDS, sign-off without DRC
     - +0.977 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 0
     - not run
     - 488,283
   * - Trial sign-off, SRAM clock target -0.12 ns, all checks but the record passed
     - 9729522
     - GDS
     - +0.971 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 0
     - 0, deck clean
     - 489,504
   * - Record trial, SRAM clock target -0.09 ns, SIGNOFF PASS with --record
     - 424b368
     - GDS
     - +0.953 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 0
     - 0, deck clean
     - 488,883
   * - Record run of the release layout, SRAM clock target -0.12 ns, SIGNOFF PASS with --record
     - d5b3dd7
     - GDS
     - +0.971 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 0
     - 0, deck clean
     - 489,504
   * - Release 1.0, SIGNOFF PASS with --release (runs/release_1.0.rst)
     - 88de183
     - GDS
     - +0.971 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 0
     - 0, deck clean
     - 489,505
   * - scan_clk branches balanced, antenna repair ahead of the judged global route (sign-off slack and electrical
       only)
     - 794f471
     - GDS
     - +1.000 (sign-off)
     - 0
     - +0.056 (sign-off, shift)
     - 0
     - 0
     - 490,698
   * - Sign-off's extraction in the ECO stage, SRAM clock pads swapped (sign-off slack and electrical only)
     - 24d4c31
     - GDS
     - +1.000 (sign-off)
     - 0
     - +0.056 (sign-off, shift)
     - 0
     - 0
     - 490,707
   * - Record run of the release 1.1 layout, SIGNOFF PASS with --record
     - 4900348
     - GDS
     - +1.000 (sign-off)
     - 0
     - +0.056 (sign-off, shift)
     - 0
     - 0, deck clean
     - 490,707
   * - Release 1.1, SIGNOFF PASS with --release (runs/release_1.1.rst)
     - b92af7d
     - GDS
     - +1.000 (sign-off)
     - 0
     - +0.056 (sign-off, shift)
     - 0
     - 0, deck clean
     - 490,707
   * - 90 MHz budget: release 1.1's routed layout timed at 11.111 ns (runs/grade_90_budget.rst)
     - 974a280
     - timing only
     - -1.222 (706 endpoints)
     - not recorded
     - not run
     - as release 1.1
     - as release 1.1
     - 490,707
   * - First layout of the whole 90 MHz grade RTL, sign-off slack, electrical, clocks and sdc
     - 3429ad9 to 2076807
     - GDS
     - -0.486 placed, +0.437 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - 560,989
   * - Record run of the 75 MHz grade, SIGNOFF PASS with --record, release 1.1's DEF
     - 2076807
     - GDS
     - +1.000 (sign-off)
     - 0
     - +0.056 (sign-off, shift)
     - 0
     - 0, deck clean
     - 490,707
   * - Record run of the 90 MHz grade, SIGNOFF OPEN with --record (the locked testbench's reset run)
     - b317871
     - GDS
     - +0.437 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0, deck clean
     - 560,989
   * - Release 1.2, 75 MHz SIGNOFF PASS and 90 MHz SIGNOFF FAIL (the four pending bench items) with --release (runs/release_1.2.rst)
     - c51cfa1
     - GDS
     - +1.000 and +0.437 (sign-off)
     - 0
     - +0.056 and +0.048 (sign-off)
     - 0
     - 0, deck clean
     - 490,707 and 560,989
   * - Release 1.2.1 attempt, 75 MHz grade with the scan_clk balance aimed at the latest tree, stopped
     - 64663ed
     - global route
     - not reached
     - not reached
     - not reached
     - 1
     - not run
     - not reached
   * - Record run of the 75 MHz grade, synchronizer stages kept together, SIGNOFF PASS with --record
     - 75937e6
     - GDS
     - +0.969 (sign-off)
     - 0
     - +0.017 (sign-off, shift)
     - 0
     - 0, deck clean
     - 489,015
   * - Record run of the 90 MHz grade, receive clock mux moved, SIGNOFF PASS with --record
     - 8b97bb5
     - GDS
     - +0.622 (sign-off)
     - 0
     - +0.061 (sign-off)
     - 0
     - 0, deck clean
     - 563,083
   * - Release 1.2.1, both grades SIGNOFF PASS with --release (runs/release_1.2.1.rst)
     - 2b6357e
     - GDS
     - +0.969 and +0.622 (sign-off)
     - 0
     - +0.017 and +0.061 (sign-off)
     - 0
     - 0, deck clean
     - 489,015 and 563,083
   * - Route room of release 1.2.1's layouts rebuilt (runs/release_1.3.rst): overflow at a 2% further capacity cut
     - 2b6357e
     - global route
     - +0.937 and +0.592
     - 0
     - +0.103 and +0.114
     - 2 and 1 at a 2% cut
     - not run
     - 489,015 and 563,071
   * - Base of release 1.3, 90 MHz, spares and routing room, SIGNOFF PASS with --record (runs/release_1.3.rst)
     - a7c3eec
     - GDS
     - +0.703 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0, deck clean
     - 563,612 and 5,105 of spares
   * - Base of release 1.3, 75 MHz, spares and routing room, SIGNOFF PASS with --record (runs/release_1.3.rst)
     - 394feb8
     - GDS
     - +0.777 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0, deck clean
     - 486,110 and 4,472 of spares
   * - ECO 1 on the 90 MHz base record's build, sign-off's frozen, equiv, rtl, structure, crossings, antenna, slack, electrical and clocks
     - 8626548
     - GDS
     - +0.702 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0
     - 44 spare cells taken, no cell added
   * - ECO 1 on the 90 MHz base, SIGNOFF PASS with --record (make GRADE=90 signoff-eco1; runs/release_1.3.rst)
     - a09ee0d
     - GDS
     - +0.702 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0, deck clean
     - 563,612 and 5,105 of spares, 44 of them taken, no cell added
   * - ECO 1 on the 75 MHz base, SIGNOFF PASS with --record (make signoff-eco1; runs/release_1.3.rst)
     - ce191f8
     - GDS
     - +0.646 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0, deck clean
     - 486,110 and 4,472 of spares, 44 of them taken, no cell added
   * - Release 1.3, 75 MHz base, SIGNOFF PASS with --release (runs/release_1.3.rst)
     - 4ddaca0
     - GDS
     - +0.777 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0, deck clean
     - 486,110 and 4,472 of spares
   * - Release 1.3, 90 MHz base, SIGNOFF PASS with --release (runs/release_1.3.rst)
     - 4ddaca0
     - GDS
     - +0.703 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0, deck clean
     - 563,612 and 5,105 of spares
   * - Release 1.3, ECO 1 on the 75 MHz base, SIGNOFF PASS with --release (runs/release_1.3.rst)
     - 4ddaca0
     - GDS
     - +0.646 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0, deck clean
     - 44 spare cells taken, no cell added
   * - Release 1.3, ECO 1 on the 90 MHz base, SIGNOFF PASS with --release (runs/release_1.3.rst)
     - 4ddaca0
     - GDS
     - +0.702 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0, deck clean
     - 44 spare cells taken, no cell added
   * - Revision B, fold alone, 75 MHz, sign-off's power and timing only (runs/release_1.4.rst)
     - 2edf83c
     - GDS
     - +0.994 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 2
     - 0, deck not run
     - 490,378 and 3,181 of spares
   * - Revision B, fold alone, 90 MHz, sign-off's power and timing only (runs/release_1.4.rst)
     - 2edf83c
     - GDS
     - +0.506 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0, deck not run
     - 573,219 and 3,810 of spares
   * - Revision B record, 75 MHz, macro clock gates and sized leaves, SIGNOFF PASS with --record (runs/release_1.4.rst)
     - 544a9e8
     - GDS
     - +0.538 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0, deck clean
     - 475,018 and 3,177 of spares
   * - Revision B record, 90 MHz, macro clock gates and sized leaves, SIGNOFF PASS with --record, superseded by 336a7a7 (runs/release_1.4.rst)
     - 544a9e8
     - GDS
     - +0.636 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0, deck clean
     - 547,664 and 3,810 of spares
   * - Release 1.4, 75 MHz, SIGNOFF PASS with --release, the record's final DEF (runs/release_1.4.rst)
     - 5af360c
     - GDS
     - +0.538 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0, deck clean
     - 475,018 and 3,177 of spares
   * - Revision B record, 90 MHz, synchronizer stages held and the first column's mouth corner blocked, SIGNOFF PASS with --record (runs/release_1.4.rst)
     - 336a7a7
     - GDS
     - +0.337 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0, deck clean
     - 548,691 and 3,802 of spares
   * - Release 1.4, 90 MHz, SIGNOFF PASS with --release, the record's final DEF (runs/release_1.4.rst)
     - 5ba3c41
     - GDS
     - +0.337 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0, deck clean
     - 548,691 and 3,802 of spares
   * - Release 1.4, 75 MHz, SIGNOFF PASS with --release on the release commit, the record's final DEF (runs/release_1.4.rst)
     - 5ba3c41
     - GDS
     - +0.538 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0, deck clean
     - 475,018 and 3,177 of spares
   * - 75 MHz trial, unused early taps removed and the burst analyzer's guide grown south to 1130 um: route room 6%, but the clock report put the analyzer's registers 0.152 ns late at ss (tolerance 0.15); taken back in 3748e78
     - 6ab5cc3
     - GDS
     - +0.887 (sign-off)
     - 0
     - +0.018 (sign-off)
     - 0
     - 0
     - 479,471 and 3,216 of spares
   * - 75 MHz trial, unused early taps removed alone: route room 3%
     - 6ab5cc3 with the guide at 1200 um
     - global route
     - +0.516
     - 0
     - +0.101
     - 0
     - not run
     - 473,181 and 3,177 of spares
   * - 75 MHz trial, unused early taps removed and the burst analyzer's cells padded by a site either side in global placement
     - 6ab5cc3 with the guide at 1200 um
     - global route
     - +0.687
     - 0
     - +0.102
     - 1
     - not run
     - 476,487 and 3,184 of spares
   * - 75 MHz trial, unused early taps removed and the burst analyzer's guide at 1170 um: the flow's global route kept 2 tracks of overflow and stopped
     - 6ab5cc3 with the guide at 1170 um
     - global route
     - not kept
     - not kept
     - not kept
     - 2
     - not run
     - not kept
   * - 75 MHz trial, unused early taps removed and a soft keep-out over the burst analyzer's north-east rows (270 to 320 um, 1730 to 1800 um): placement found no free column for a synchronizer's stages and stopped
     - 6ab5cc3 with the keep-out
     - placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Release 1.4, 90 MHz, SIGNOFF PASS with --release on the release commit with the views timed in OpenROAD, the record's final DEF (runs/release_1.4.rst)
     - 986793e
     - GDS
     - +0.337 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0, deck clean
     - 548,691 and 3,802 of spares
   * - Release 1.4, 75 MHz, SIGNOFF PASS with --release on the release commit with the views timed in OpenROAD, the record's final DEF (runs/release_1.4.rst)
     - 986793e
     - GDS
     - +0.538 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0, deck clean
     - 475,018 and 3,177 of spares
