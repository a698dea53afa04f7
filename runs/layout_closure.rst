Layout closure after the RTL freeze
===================================

The layout of the RTL freeze (97f159a) passed sign-off with three weak spots: global routing left 38 tracks over
the adjusted capacity in the spine west of the cross lanes, the SRAM address and mask pins reached 0.044 to
0.052 ns at ss against their 0.04 ns limit, and the latest SRAM clock pin at ff sat 0.009 ns inside its offset band.
These notes record how each was traced and what was changed. The trials ran the flow from the floorplan to global
or detailed routing on the working tree between 6b958ff and 3aa472c, with 8 threads; every stage repeats exactly at
that count.

Congestion in the spine
-----------------------

The congestion report of 97f159a put every marker in the channels beside the previous-H SRAM and at their east
mouth, on nets of the burst analyzer's CORDICs, the sequencer and the correction NCO. The registers by unit showed
why: the burst analyzer, which the floorplan plan puts in the west region beside the receive FIFO that feeds it, sat
in the spine between x = 977 and 1473 um, so that its inputs from the FIFO and its outputs to the tracker crossed the
two channels beside that SRAM twice.

Synthesis names only the registers, so each remaining cell is given the unit of the nearest named cell through nets
of up to 20 pins (flow/units.tcl). Global placement then holds the burst analyzer's 12,436 cells (101,520 um2) in a
guide over the north of the west region, x 15 to 440 um and y 1,200 to 1,871 um, and the guide is removed before
legalization. The remaining overflow lay on the correction NCO's and the rotators' own nets, which are dense in pins,
and at the mouths of the channels beside the previous-H SRAM. The NCO and rotators are padded by one site in global
placement, and soft blockages keep cells off a 40 um strip west of the SRAM's column and off the first vertical
channel across the spine.

The router writes its congestion report only where overflow is left. An earlier gate read a stale report from the
run before, so the route stage now removes the report before routing, routes the whole design once more after the
repair on the global routes, and judges the router's own total. With that measure each change was taken back in turn:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Overflow, tracks
   * - As at 97f159a (reported by the old gate, worst 2 on an edge)
     - 38
   * - Burst analyzer guide alone
     - 9
   * - Guide and soft blockages, no padding (placement routability-driven)
     - 21
   * - Guide and padding, no soft blockages (placement routability-driven)
     - 13
   * - Guide, padding and soft blockages, placement routability-driven
     - 0
   * - Guide, padding and soft blockages (kept)
     - 0

A guide that also held the rotators and NCO east of the previous-H SRAM gave 46 tracks, and a placement density of
0.30 in place of 0.35 gave 27, so neither was kept. The overflow gate is now zero tracks. Setup at ss on the global
routes went from +0.786 to +0.939 ns on the release layout.

Moving the burst analyzer made a scan region of its flops alone, which has no flop with a reset to end a chain on,
and put two synchronizer first stages before lockup latches, which sign-off's crossing check failed. Scan stitching
now trades such flops between regions and within a tree.

The pictures (runs/units.png and runs/congestion.png, from ``make finish``) show the cells by unit and the congestion
map of a global route with the flow's settings, both on the globally routed layout.

SRAM address and mask pins
--------------------------

The kit's view limits these pins to 0.04 ns, measured from 10 to 90%, while the cells' tables run from 20 to 80%, so
the timer scales a driver's transition by 4/3 at the pins. At 97f159a each pin had a clkinv_16 within 24.2 um, driven
by a buf_12 in the next row. On that layout with sign-off's parasitics at ss the driver output was 0.030 ns rising and
0.035 ns falling (20 to 80%), with its own input at up to 0.110 ns, because a buffer's rising output is slow into the
inverter's 38 fF input. The pre-driver was the cause, and replacing it in the 97f159a database gave these worst pin
transitions at ss (the new short nets without parasitics):

.. list-table::
   :header-rows: 1

   * - Ahead of the clkinv_16
     - Worst pin, ns
   * - buf_12 (97f159a)
     - 0.0463
   * - buf_16
     - 0.0455
   * - bufbuf_16
     - 0.0438
   * - clkbuf_16
     - 0.0470
   * - clkinv_4, clkinv_16
     - 0.0391
   * - clkinv_8, clkinv_16
     - 0.0384
   * - clkinv_16, clkinv_16
     - 0.0383

Routed with clkinv_8 and clkinv_16 ahead of the driver, the worst pin came to 0.0399 ns at ss in the flow's own
timing, because the clkinv_8's 17 fF input on the shared address nets slowed them to 0.6 to 0.7 ns. A buf_4 ahead of
the pair takes each chain off the shared net and brought the routed worst to 0.0394 ns at ss and 0.0194 ns at ff.
Sign-off's electrical check then found no SRAM pin over the view's limit at any corner, so the pins are held to the
kit's 0.04 ns like every other pin and the exception is gone. On the release layout, with sign-off's parasitics, the
worst pin is 0.0388 ns at ss, 0.0252 ns at tt and 0.0191 ns at ff (u_prev_h's addr1[8] at each corner). The timer
takes set_max_transition on the design, ports and clocks only (STA-0100 on pins), so the constraints carry no pin
list.

SRAM clock offsets
------------------

The offset of the SRAM clock pins is built by taking them off the tree above its last levels and padding each pin
to its aim, so it scales with the cells, about four times from ff to ss. The tree step aims each pin at the target
plus an allowance for what routing takes off (0.06 ns at ss, 0.02 ns at ff) and keeps, for each pin, the tree net
and pad cell with the smallest miss over the corners. The best misses were 0.05 to 0.09 ns, so the pins of one corner
end up 0.08 to 0.1 ns apart. The routed layouts gave, in ns against the mean register arrival:

.. list-table::
   :header-rows: 1

   * - Target
     - Layout
     - ss (min to max)
     - tt
     - ff
     - Latest pin inside the band
   * - -0.15
     - 97f159a
     - -0.220 to -0.144
     - -0.115 to -0.049
     - -0.083 to -0.009
     - 0.009 at ff
   * - -0.12
     - 9729522 (trial sign-off)
     - -0.204 to -0.082
     - -0.108 to -0.021
     - -0.070 to +0.007
     - 0.023 at ff
   * - -0.09
     - 424b368 (record trial)
     - -0.173 to -0.064
     - -0.077 to +0.038
     - -0.051 to +0.050
     - 0.010 at ff, 0.022 at tt

The earliest pin at ss always kept over 0.06 ns inside the band. Moving the target did not move the pins apart from
it, because the tree step re-aims every pin at the new target at every corner, so the latest pin at ff follows the
target. -0.12 ns gave the widest margin and is kept. It stays 0.007 ns short of the 0.03 ns aimed at; closing that
needs a narrower spread of the pins within a corner (finer pad cells, or the pins hung lower in the tree, where
the wire takes a larger share of the offset and the cells a smaller one), which was not tried.
