ECO 1 forcing point
===================

ECO 1 adds CTRL[1] CORR_BYPASS. In a dwell that runs with it set, the correction phase must be zero at every gate of
every pulse while the tracker runs as before. The bit travels like ACQUIRE, from the register through the send set
and the core's pending set into the active set, and then forces the correction at one point of the datapath. The
change will be wired with spare cells in metal, so we chose that point by the cells it takes and by the setup slack
of the paths it lengthens, on release 1.2.1's layouts of both grades, before the spare cells of the base were placed.

Run
---

``scripts/eco_slack.tcl`` reads a final DEF with its parasitics at ss, the slow library and the functional
constraints, and prints the worst setup path to or through the pins of each point, with the centre of their cells.
The layouts are release 1.2.1's (commit 2b6357e rebuilt, final DEF ca427a49 for the 75 MHz grade and d71847a6 for
the 90 MHz grade, as in the release records), with ss parasitics extracted from each final DEF by
``flow/extract.tcl``. Command, per grade::

    CORE_PERIOD_NS=11.111 ECO_SLACK_DEF=build/pru_90/pnr/final/pru.def ECO_SLACK_SPEF=pru_90_ss.spef \
    ECO_SLACK_REPORT=pru_90.txt ECO_SLACK_DETAIL=distance_d,spacing_d \
    openroad -exit -no_init -no_splash scripts/eco_slack.tcl

The design's worst setup slack in these sessions is +0.969 ns (75 MHz) and +0.622 ns (90 MHz), the release records'
sign-off figures, so the sessions time as sign-off does.

Candidates
----------

A forced operand is cut with one AND2 a bit, whose other input is the inverted bypass bit. The slack column is the
worst path that the AND2 would lengthen. An AND2 at ss takes about 0.2 ns into a few femtofarads, so a point needs
well over 0.3 ns once the wire to a spare cell is counted.

.. list-table::
   :header-rows: 1

   * - Point
     - Gates
     - Correction exactly zero, tracker unchanged
     - Slack 75 MHz (ns)
     - Slack 90 MHz (ns)
   * - (a) NCO start and step registers of the tracker, at their D pins
     - 48 AND2, 1 inverter, buffers for 48 loads
     - yes, start and step are zero
     - +1.764 start, +2.419 step
     - +0.796 start, +1.549 step
   * - (b) the tracker's distance register at its D pins (14 bits), and the gate spacing of the active set at its D
       pins (8 bits)
     - 22 AND2, 2 inverters
     - yes, both products are zero, so start and step are zero
     - +1.113 distance, +11.251 spacing
     - +0.763 distance, +8.844 spacing
   * - (b') as (b), with the spacing forced at the active register's output
     - 22 AND2, 1 inverter
     - yes
     - +1.113 distance, +1.209 spacing
     - +0.763 distance, +0.865 spacing
   * - (c) the per-gate correction in the NCO
     - 75 MHz: 24 AND2 on the accumulator's operand of the V phase add. 90 MHz: 48 AND2, since the accumulator
       already holds theta_V and must keep it (start operand of the V start add, step operand of the loop)
     - yes, but only with 24 or 48 gates: the V phasor index itself carries theta_V and the rounding step, so
       forcing the 12 index bits would need a 12-bit increment of theta_V (about 35 gates) instead
     - +1.250 (phase add), +0.980 on the accumulator loop itself
     - +0.823 start operand, +4.709 step operand

The phasor width is 12 in both grades, so the index that the plan counted at about 10 gates is 12 bits wide. Point
(c) also puts the gates on paths that run once a gate, and in the 75 MHz grade next to the accumulator loop, which
cannot borrow skew.

Choice
------

We chose (b). It takes the fewest gates for an exact zero, in the same RTL for both grades, and it leaves the
tracker's state, TRACK_X1, TRACK_X2 and acquisition as they are, since the distance and the spacing feed only the
NCO start and step products. The spacing is cut where the active set loads it from the pending set, on a path with
more than 8 ns to spare, so its AND2 gates take the pending bit. The distance is cut at its register in the
tracker, where the active bit arrives. Its tightest bits are the top five, whose D paths run from the active gate
delay through the distance add:

.. code-block:: text

   bit    75 MHz slack  place (um)    90 MHz slack  place (um)
   13         +1.389    (280, 488)        +1.008    (308, 657)
   12         +1.113    (278, 494)        +1.010    (309, 641)
   11         +1.464    (290, 491)        +1.217    (290, 632)
   10         +1.814    (297, 496)        +0.763    (297, 635)
    9         +2.627    (300, 499)        +1.278    (308, 646)
   0-8    +3.8 or more                  +2.0 or more

Each of these AND2 gates must therefore stand beside its distance flip-flop, within a few tens of microns, while the
inverted bypass bit that feeds them has most of a period to spare. In the 75 MHz grade the distance flip-flops stand
in two groups, bits 1 to 4 and 9 to 13 near (300, 500) and bits 0 and 5 to 8 near (325, 650).
