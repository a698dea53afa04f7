SRAM read-data hold after the rising clk1 edge
==============================================

The Liberty view of sky130_sram_2kbyte_1rw1r_32x512_8 gives ``dout1`` only falling-edge arcs from ``clk1``, so the
time for which ``dout1`` keeps the previous word after the rising edge of the next selected read is never timed.
Every read capture of the PRU (``read_q`` in the lanes, ``previous_q`` in the previous-H store) takes ``dout1`` at
that rising edge. We estimate the hold from the kit's transistor netlist at ff, 1.95 V, -40 C, with a deck written by
``scripts/sram_hold/hold_deck.py`` and waveforms read by ``scripts/sram_hold/read_hold.py``. Every figure here is an
estimate.

Set-up
------

- Netlist: the kit's SPICE netlist of the macro, included by its path. It holds devices only, with no layout
  parasitics.
- Models: the combined sky130 library, section ``ff`` (``tt`` and ``ss`` for the other corners), which also holds the
  SRAM cells' devices.
- Array: the generator keeps the two rows that are read, 0 and 127, and drops the other 16,128 bitcells of the
  array; the replica and dummy cells, the periphery and port 0 stay. The reduced macro has 19,202 devices. A run of
  the full netlist had not finished after 50 minutes and was stopped, and the reduced one, started from an operating
  point, had not reached its transient after 20.
- Start: the transient starts from the initial conditions (``uic``), with the two words on the storage nodes of the
  kept rows. The first read settles the periphery, and the hold is measured at the second and third reads.
- ``clk1``: 6 ns period, 50% duty, linear ramps of 30 ps. The period is shorter than either grade's clock, to keep
  the run at about 35 minutes; a shorter high phase can only bring the next events nearer.
- Reads: back-to-back selected reads of 0x5A5AA5A5 at address 0x000, 0xA5A5A5A5 at 0x1FF, and the first word again.
  Bits 31 to 16 change on every read, bits 15 to 0 keep their value.
- Load: 0.0017 pF on every ``dout1`` bit (the Liberty's smallest index, the worst case for hold), and 0.0069 pF.
- Hold: the time from the 50% point of the rising ``clk1`` edge to the first move of a bit by 10% of the supply away
  from the previous word's level, bits that keep their value included. The reader fails on a missing column, an
  unparsed line, a run that ends early, a clock edge off its place, or a word that is not read back before the next
  edge. It failed as meant on a waveform file cut at 14.7 ns, on one with a renamed column, and on a deck of another
  corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner, load
     - Hold after the rising edge
     - Bit
     - New word valid after the falling edge
     - Run time
   * - ff, 0.0017 pF
     - 3.010 ns
     - ``dout1[0]``, 1 kept at 1
     - 2.135 ns
     - 2,186 s
   * - ff, 0.0069 pF
     - 3.065 ns
     - ``dout1[0]``, 1 kept at 1
     - 2.160 ns
     - 2,076 s
   * - ss, 0.0017 pF
     - no figure
     -
     -
     - 2,068 s

At ff the port's precharge starts 0.55 ns and the sense enable falls 0.82 ns after the rising edge. The word stays on
``dout1`` while the enable is high. After it falls, every bit at 1 droops slowly, and the first crosses 90% of the
supply 3.01 ns after the edge, whether it keeps its value or not. A bit at 0 leaves only when the next word arrives.
Lines from the reader (ff, 0.0017 pF)::

    read bit old new  depart ns  valid ns
       1   0   1   1      3.010     2.115
       1  16   0   1      4.140     2.135
       1  17   1   0      3.010     1.270
       2  16   1   0      3.305     1.300
    hold (earliest departure after rising clk1) 3.010 ns: read 1, dout1[0] 1->1

At ss the 3 ns low phase of the 6 ns clock was too short: the sense enable never rose, the outputs followed the
bitlines, and the precharge took them 1.38 ns after the rising edge. That run does not describe the macro at the
grades' clocks and gives no figure. tt was not run.

The flow and sign-off take 3.0 ns at every corner, the ff figure rounded down, since ff is the fastest corner.

Open
----

- The reduced array was not checked against the full netlist. Whether the bitline capacitance of the dropped rows
  speeds or slows the droop is not known.
- The new word comes 2.1 ns after the falling edge at ff in this netlist, where the kit's typical view gives 0.383 ns
  at every corner. The read paths' setup is timed with the view's figure, so their slack at ss rests on it.

Commands
--------

::

    python3 scripts/sram_hold/hold_deck.py BUILD/ff17.sp --corner ff --load 0.0017 --period 6 --uic --threads 4 --waves BUILD/ff17.dat
    python3 scripts/sram_hold/hold_deck.py BUILD/ff69.sp --corner ff --load 0.0069 --period 6 --uic --threads 4 --waves BUILD/ff69.dat
    python3 scripts/sram_hold/hold_deck.py BUILD/ss17.sp --corner ss --load 0.0017 --period 6 --uic --threads 4 --waves BUILD/ss17.dat
    cd BUILD && ngspice -b ff17.sp > ff17.log
    python3 scripts/sram_hold/read_hold.py BUILD/ff17.sp BUILD/ff17.dat
