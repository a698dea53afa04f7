PRU Specification
=================

The PRU is the polarimetric phase-referencing and covariance unit of the weather radar's signal processor. It sits
between the receiver's digital downconverter and the moment estimator. The two magnetrons (H and V) fire with
independent random start phases and slightly different frequencies. For every pulse the PRU measures each
transmitter's burst, coheres every range gate of each channel to its own burst phase, removes from V the phase that the
H-V frequency difference accumulates between the burst and the gate, and accumulates six covariance terms for each of
up to 512 gates over a dwell of up to 128 pulses. The finished sums of a dwell leave on the moment output while the
first pulse of the next dwell overwrites them.

The block is one level, ``pru``, on sky130hd, with seven 512 x 32 SRAM macros. It comes in two speed grades with the
same function, ports and registers: the released grade at 75 MHz and a 90 MHz grade. The 90 MHz grade is built with the
macro ``PRU_GRADE_90`` defined and differs only in its pipeline (section Pipeline). The ports, registers, resets
and the rules that a user must keep are in the PRU Interface Specification. This document gives the function, the
number formats of every stage and the pipeline, so that a bit-exact model can be written from it.

Data flow
---------

All datapath units run on ``clk_core`` and take one gate of both channels per cycle during a pulse.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input FIFO
     - ``pru_rx_fifo``
     - 16 x 59-bit dual-clock FIFO from ``clk_rx`` to ``clk_core``, with the last-burst-sample tag
   * - Sequencer
     - ``pru_seq``
     - Pulse and dwell state, gate counter, overwrite frontier, flush of surplus finished gates, clock-gate enables
   * - Burst analyzer
     - ``pru_burst``
     - Burst sums and lag-1 sums of both channels, four vectoring CORDICs
   * - Tracker
     - ``pru_tracker``
     - Two-state steady-state Kalman filter on the H-V frequency difference; NCO start phase and step
   * - Correction NCO
     - ``pru_corr_nco``
     - 24-bit correction phase accumulator stepped once a gate; phase to phasor table for V
   * - Cohering rotators
     - ``pru_rotator`` (H and V)
     - Rotation of each channel by the conjugate of its phasor, rounded to 12 bits
   * - Previous-H store
     - ``pru_prev_h``
     - SRAM 7, the previous pulse's cohered H of every gate
   * - Covariance lanes
     - ``pru_lane`` (six)
     - Product, read capture, first-pulse select, 32-bit add and write-back, one SRAM each
   * - Output stage
     - ``pru_out``
     - 4-word FIFO of finished words (201 bits), valid/ready
   * - Register slave
     - ``pru_ahb_regs``
     - AHB-Lite slave on ``clk_fab``, configuration and status crossings

Signal model
------------

A pulse delivers, on both channels at once, first the burst (the transmitters' own pulses, sampled by the receiver)
and then the gate samples. The burst analyzer measures, for channel c in {H, V}, the burst phase theta_c and the
per-sample phase advance alpha_c, which is the transmitter's frequency offset from the receiver's local oscillator.
The echo of channel c at a gate that lies k receive samples after the burst's centre carries the phase
theta_c + alpha_c * k on top of the target's own phase. The H rotator removes theta_H. The V rotator removes theta_V
and the correction (alpha_V - alpha_H) * k, so that both channels keep the same residual alpha_H * k, which cancels
in the cross-covariance and in the lag-1 term. With exact measurements the correction equals the phase that the
frequency difference accumulates from the burst's centre to each gate.

The start phases theta_V - theta_H are uniform over a turn from pulse to pulse and carry nothing to track. The
tracker therefore measures only wrap(alpha_V - alpha_H), in which both start phases cancel, and smooths it over
pulses with a two-state filter: the differential phase step per receive sample, and its drift per pulse.

Number formats
--------------

Phases are fractions of a turn in two's complement, wrapping modulo one turn. A 24-bit phase has a step of 2^-24
turn. All shifts are arithmetic (towards minus infinity) and all additions wrap modulo their width unless stated.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Receive samples I, Q
     - 14-bit signed
   * - Burst sum S_c (each part)
     - 21-bit signed, exact
   * - Burst lag-1 sum L_c (each part)
     - 36-bit signed, exact
   * - Burst length N
     - 8-bit unsigned, 4 to 128
   * - Phases theta_c, alpha_c, NCO phase, rotator phase
     - 24-bit, turns
   * - Tracker states x1, x2
     - 32-bit signed, 2^-32 turn per receive sample
   * - Gains K1, K2
     - 16-bit unsigned, value K / 2^16
   * - Phasor parts
     - PHASOR_WIDTH-bit signed
   * - Cohered samples
     - 12-bit signed
   * - Products and sums
     - 32-bit two's complement

Burst analyzer
~~~~~~~~~~~~~~

For each channel the analyzer takes the burst samples s[n] = I[n] + jQ[n], n = 0 to N - 1, in the order received, and
forms

* S = sum of s[n] over n = 0 to N - 1,
* L = sum of s[n] * conj(s[n - 1]) over n = 1 to N - 1, where the real part of each term is
  I[n] I[n-1] + Q[n] Q[n-1] and the imaginary part Q[n] I[n-1] - I[n] Q[n-1].

Only the first 128 samples of a burst are used. A longer burst still ends at its last sample, the one with the
last-burst tag: the sequencer reads the samples after the 128th as they arrive and discards them, and the dwell start,
the configuration load and the wait for the tracker all come at the tagged sample. A burst of fewer than 4 samples
makes the pulse invalid (PRU Interface Specification, section Receive input).

Four vectoring CORDICs then give theta_c = angle(S_c) and alpha_c = angle(L_c). Each CORDIC works on 28-bit signed
x and y and a 24-bit angle z:

1. Input: for S, x_in = Re(S) * 2^4 and y_in = Im(S) * 2^4. For L, x_in = Re(L) >> 10 and y_in = Im(L) >> 10.
2. Pre-rotation: if x_in < 0 then x = -x_in, y = -y_in, z = 2^23 (half a turn); otherwise x = x_in, y = y_in, z = 0.
3. Sixteen iterations, i = 0 to 15. If y >= 0: x' = x + (y >> i), y' = y - (x >> i), z' = z + a_i.
   Otherwise: x' = x - (y >> i), y' = y + (x >> i), z' = z - a_i. Both x' and y' use the old x and y.
4. The result is z modulo 2^24.

The constants are a_i = round(2^24 * atan(2^-i) / (2 * pi)), rounded to nearest:

.. list-table::
   :header-rows: 1

   * - i
     - a_i
     - i
     - a_i
   * - 0
     - 2097152
     - 8
     - 10430
   * - 1
     - 1238021
     - 9
     - 5215
   * - 2
     - 654136
     - 10
     - 2608
   * - 3
     - 332050
     - 11
     - 1304
   * - 4
     - 166669
     - 12
     - 652
   * - 5
     - 83416
     - 13
     - 326
   * - 6
     - 41718
     - 14
     - 163
   * - 7
     - 20860
     - 15
     - 81

The CORDIC gain (about 1.647) and the pre-rotation keep |x| and |y| below 2^27, so 28 bits never overflow.

Tracker
~~~~~~~

Once a pulse for every valid pulse, with K1, K2, GATE_DELAY, GATE_SPACING and CORR_BYPASS from the active
configuration:

1. Measurement: z = (alpha_V - alpha_H) modulo 2^24, as a 24-bit signed value; Z = z * 2^8 (32-bit).
2. Acquisition: on the first valid pulse after a core reset, and on the first pulse of every dwell when CTRL.ACQUIRE
   is 1, x1 = Z and x2 = 0.
3. Otherwise: p = x1 + x2; e = Z - p; x1 = p + ((K1 * e) >> 16); x2 = x2 + ((K2 * e) >> 16). All values are 32-bit and
   wrap; the products are exact (48 bits) before the shift.
4. NCO start phase: c0 = (x1 * D2) >> 9, modulo 2^24, with D2 = 2 * GATE_DELAY + N - 1 (the number of half samples from
   the burst's centre to gate 0; N is the number of burst samples used).
5. NCO step: s = (x1 * GATE_SPACING) >> 8, modulo 2^24.

x1 and x2 use the new values of step 3 in steps 4 and 5. The states are kept from pulse to pulse and across dwells.

In a dwell whose active configuration has CORR_BYPASS set, D2 and GATE_SPACING count as zero in steps 4 and 5, so
c0 = 0 and s = 0, and every gate of the dwell has a correction of zero. The V rotator then removes theta_V alone, as
the H rotator removes theta_H. Steps 1 to 3 run as in any other dwell, so the states go on tracking, and the first
dwell after the bypass is cleared is corrected from them with no new acquisition.

Correction NCO
~~~~~~~~~~~~~~

The correction phase of gate 0 is c0, and that of gate g + 1 is (corr(g) + s) modulo 2^24: a 24-bit add that closes in
one cycle. The V rotator's phase for gate g is (theta_V + corr(g)) modulo 2^24, and the H rotator's phase is theta_H
for every gate of the pulse.

Phasor table
~~~~~~~~~~~~

With W = PHASOR_WIDTH, a 24-bit phase phi gives the table index idx = ((phi + 2^(23 - W)) >> (24 - W)) modulo 2^W. The
quadrant q is the top two bits of idx and k the lower W - 2 bits. The quarter-wave table holds 2^(W - 2) entries

* C_k = round(A * cos(2 * pi * k / 2^W)), S_k = round(A * sin(2 * pi * k / 2^W)), rounded to nearest,
* A = floor(2^(W - 1) / sqrt(2)) - 1, that is 89, 180, 361, 723 and 1447 for W = 8 to 12.

The phasor (P_re, P_im) is (C_k, S_k) for q = 0, (-S_k, C_k) for q = 1, (-C_k, -S_k) for q = 2 and (S_k, -C_k) for q = 3.

The gain A / 2^(W - 1) lies just under 1/sqrt(2). It keeps the largest rotated sample, a full-scale sample
(|I| = |Q| = 8192) at any phase, inside 12 bits after rounding, so the rotators need no saturation. For W = 10 the
worst case is 11585.2 * 361.52 = 4,188,284, below the 4,193,280 at which the rounded result would reach 2048.

Cohering rotators
~~~~~~~~~~~~~~~~~

Each rotator multiplies the sample by the conjugate of its phasor and rounds:

* re = (I * P_re + Q * P_im + 2^W) >> (W + 1)
* im = (Q * P_re - I * P_im + 2^W) >> (W + 1)

The results are 12-bit signed and, by the gain above, never overflow. The cohered samples are H = (h_i, h_q) and
V = (v_i, v_q).

Covariance lanes
~~~~~~~~~~~~~~~~

For gate g of pulse p, with P = the previous pulse's cohered H of the same gate (zero where the rule below says so):

.. list-table::
   :header-rows: 1

   * - Lane
     - SRAM word
     - Product
   * - hh
     - power H
     - h_i^2 + h_q^2
   * - vv
     - power V
     - v_i^2 + v_q^2
   * - hv_re
     - cross H-V, real
     - h_i v_i + h_q v_q
   * - hv_im
     - cross H-V, imaginary
     - h_q v_i - h_i v_q
   * - r1_re
     - lag-1 of H, real
     - h_i p_i + h_q p_q
   * - r1_im
     - lag-1 of H, imaginary
     - h_q p_i - h_i p_q

Every product fits 24 bits, and 128 of them fit 31 bits (2^23 * 2^7 = 2^30), so the 32-bit sums never saturate or
wrap in a dwell of at most 128 pulses. On a gate's first pulse of a dwell the lane writes the product alone; on later
pulses it writes the read word plus the product.

The previous-H SRAM holds {8'b0, h_q, h_i} for every gate that the last valid pulse reached (bits 11:0 are h_i, bits
23:12 are h_q; the top byte is not written). The lag-1 lanes use P = 0 for gate g when g is at or above the number of
gates that the preceding valid pulse of the same dwell reached. That count is zero on the first pulse of every dwell
and after a FIFO reset, so each dwell's lag-1 sums have one term fewer than its pulses, and a gate that the previous
pulse did not reach never pairs with an older pulse.

Dwell and pulse rules
---------------------

The sequencer keeps, besides the active gate count G (GATES + 1 from the active configuration):

* the frontier F, the lowest gate not yet overwritten in the current dwell,
* the finished count Fin, the number of gates below which the SRAMs hold the finished dwell's sums and have not been
  sent yet (zero after a core reset, because the memories then hold no dwell),
* the reach R, the number of gates that the preceding valid pulse of the dwell reached.

A pulse is valid when its burst has at least 4 samples, the core is not ignoring pulses, and the dwell has had fewer
than 128 pulses. A dwell starts at the last sample of a valid burst whose first sample carries ``rx_dwell``; a burst
that carries ``rx_dwell`` but is too short starts nothing, and the core then ignores pulses until a valid dwell start,
so that two dwells never merge. At the start of a dwell the configuration loads, Fin
takes the old dwell's F (gates from F up to the old Fin that were never sent are counted in MO_DROP and lost), F and R
become zero, and the pulse count becomes one.

For every gate sample g of a valid pulse (g < G):

* if g >= F (first-pulse path): the lanes write the product alone; if g < Fin, the read word is the finished sum of
  gate g and goes to the output; F becomes g + 1;
* otherwise (accumulate path): the lanes write the read word plus the product.

When gate G - 1 of a pulse has been taken and Fin > G, the sequencer reads gates G to Fin - 1 (the flush), one a cycle,
and sends them; no lane writes during the flush. Fin then drops to F, so that every finished gate is sent once.

A pulse that ends early (its next burst starts, or a FIFO reset) keeps F where it got to: the next pulse of the dwell
takes the first-pulse path from F upwards, and sends any finished gates there. R becomes the number of gates the
pulse reached.

R changes only at the end of a valid pulse; an invalid or dropped pulse in between leaves it alone. The flush reads
only the SRAMs, so it runs to its end through a FIFO reset.

After a FIFO reset (``rst_rx_n`` or ``rst_core_n``) the pulse in progress is dropped, and pulses are ignored until
one carries ``rx_dwell``. This keeps a receive reset that hides a dwell's first pulse from merging two dwells.

After a core reset the first dwell sends nothing, because Fin is zero.

Pipeline
--------

Cycles are ``clk_core`` cycles. The depths below are fixed by the RTL and stated here for the testbench.

Burst-to-gate latency
~~~~~~~~~~~~~~~~~~~~~

The latency is counted from the cycle in which the last burst sample (the entry with the last-burst tag) leaves the
input FIFO to the rising edge at which the cohered samples of gate 0 stand in the rotators' output registers (the first
corrected gate). The limit is 36 cycles, because the receive window opens 0.5 us (37.5 cycles at 75 MHz) after the
burst. Edge 1 ends the cycle in which the last burst sample leaves the FIFO.

.. list-table::
   :header-rows: 1

   * - Stage
     - 75 MHz cycles
     - 75 MHz edges
     - 90 MHz cycles
     - 90 MHz edges
   * - Sequencer sample register, then the last sample into the integrators (75 MHz: its multiply-accumulate;
       90 MHz: the sums and its registered lag-1 term)
     - 2
     - 1 to 2
     - 2
     - 1 to 2
   * - CORDIC: load (90 MHz: with the last lag-1 term added) and pre-rotation, 16 iterations at two a cycle
     - 9
     - 3 to 11
     - 9
     - 3 to 11
   * - Measurement and innovation
     - 2
     - 12 to 13
     - 2
     - 12 to 13
   * - Gain multiplies (75 MHz: partial products, then their sum; 90 MHz: byte partial products, their pair sums,
       then the gains)
     - 2
     - 14 to 15
     - 3
     - 14 to 16
   * - State update, NCO start phase and step
     - 3
     - 16 to 18
     - 3
     - 17 to 19
   * - Gate 0: sequencer gate register, NCO phase, rounded table index
     - 3
     - 19 to 21
     - 3
     - 20 to 22
   * - Phasor table
     - 2
     - 22 to 23
     - 2
     - 23 to 24
   * - Rotator multiply (90 MHz: partial products), sum, round
     - 3
     - 24 to 26
     - 3
     - 25 to 27
   * - Total (limit 36)
     - 26
     -
     - 27
     -

The cycles to spare (10 at 75 MHz, 9 at 90 MHz) stay unused. Only one burst is in flight: after the last sample of a valid burst the sequencer
takes nothing more from the FIFO (no gate and no sample of the next burst) until the tracker's results are final, and
it takes gate 0 in that same cycle. The active configuration changes only at a dwell start, so it never changes while
the tracker works.

For the latency figure measured at the ports, counted from the first ``clk_rx`` edge with ``rx_burst`` low, the input
FIFO counts as 1 ``clk_rx`` cycle plus 3 ``clk_core`` cycles, which end where the latency's first cycle begins. The
last burst sample is written into the FIFO at the next ``clk_rx`` edge, and ``rx_valid`` may be low between that
sample and the fall of ``rx_burst``. The depth after the rotators (first corrected gate to ``mo_valid`` of that gate
in a first pulse) is 3 cycles. Both depths are the same in the two grades.

Burst analyzer and tracker in the 90 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function of both units is the same in both grades, bit for bit. Only their pipelines differ.

In the 75 MHz grade each lag-1 term is multiplied and added to L in the cycle in which its sample arrives. In the
90 MHz grade the term of sample n is registered in that cycle and added to L in the cycle of sample n + 1, so that
the accumulator loop is an add alone. The first sample of a burst clears the registered term. The term of the last
sample is added into the CORDIC input in the cycle in which the CORDICs load, so the integrators still close one edge
after the last sample and the CORDICs still load at the next edge. The burst sums S are unchanged.

Each CORDIC of the 90 MHz grade forms both angle sums of iteration 2c + 1, z + a and z - a, ahead of the sign of y,
which then picks one. Each CORDIC also takes its own copy of the one-hot iteration pair. Neither changes the
iterations or the cycles.

The tracker of the 90 MHz grade takes one cycle more for its gains. K is split into bytes, so that each partial
product is 8 by 16 bits:

* K * e_high = K_upper * e_high * 2^8 + K_lower * e_high,
* (K * e_low) >> 16 = (K_upper * e_low + ((K_lower * e_low) >> 8)) >> 8,

where K_upper and K_lower are bits 15:8 and 7:0 of K. The partial products, their pair sums and the gains take one
cycle each. Both are exact, so (K * e) >> 16 is unchanged.

In the 90 MHz grade PULSE_ERROR and DWELL[15:0] count one rising edge after their event, which the sequencer
registers first. DWELL[23:16] still loads at the dwell start itself, so for one cycle a status set may hold the new
pulse count beside the old dwell count.

The wait for the tracker is shorter in time in the 90 MHz grade. From the last burst sample at the FIFO's write side
to final results it is 2 ``clk_rx`` cycles plus 22 ``clk_core`` cycles, 40 + 22 * 11.111 = 284 ns, against
40 + 21 * 13.333 = 320 ns in the 75 MHz grade. The results are therefore final well inside the receive window of
0.5 us, which is the shortest time from the last sample of one burst to the first gate sample and so to the next
burst. The burst analyzer and tracker hold one pulse at a time, as in the 75 MHz grade, and fewer samples wait in the
input FIFO than at 75 MHz, so the rule of up to 12 gate samples directly behind the burst holds. The burst path
between the last gate of one pulse and the first gate of the next is one cycle longer than at 75 MHz.

Reset check, 90 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The 90 MHz grade adds nine registers that ``rst_core_n`` clears to 0: the tracker's step flag of the gains'
pair sums, the sequencer's registered PULSE_ERROR and dwell start events, and each lane's write-back enable
``write4_q``. The first ``rst_core_n`` row of the reset table then holds 315 bits in place of 306, and the register
list 194 registers (673 bits) in place of 185 (664 bits). The lag-1 term registers and the CORDICs' copies of the iteration pair have no reset.
They count with the burst integrators and CORDIC datapaths among the data registers that are not watched.

Gate datapath of the 90 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate path of the 90 MHz grade has the depth of the released grade: gate 0 stands in the rotators' output registers
7 edges after the sequencer's gate register, and each finished word reaches the output FIFO at the same edge. We cut
its stages differently, so that each stage holds at most one partial multiply or one sum:

* NCO. The accumulator starts from c0 + theta_V + 2^(23 - W) in place of c0, so the V table index is the top W bits
  of the accumulator and no add follows the loop. The start value is registered in every cycle from the tracker's
  results, which stand still from ``corr_valid`` until the next burst, and gate 0 loads the accumulator two edges
  after ``corr_valid``. The accumulator's add is a 24-bit parallel-prefix (Kogge-Stone) adder and closes in one cycle.
  The indexes are those of section Phasor table, bit for bit.
* Rotators. Each phasor part is split into a signed upper and an unsigned lower half of W/2 bits. The product stage
  registers the eight partial products of a sample, and the sum stage adds four of them for each part of the result.
  Rounding is unchanged.
* Lanes. Each lane registers its operands at edge 1, so the cohered samples reach all six lanes through one register
  before any multiply. The product takes three stages (operands, partial products, product). The read word, or zero
  on the first-pulse path, is registered beside the product as the base, and the base plus the product is the sum.
  The read keeps its edges, so the finished word and ``mo_valid`` keep theirs.
* Output FIFO. The buffer behind the output register has four physical entries for its 3 words. Every word that
  reaches the FIFO is written into the entry that the write pointer names, which is always free, and the pointer moves
  only when the word is kept. No buffer enable then depends on ``mo_ready``. The count, the drop rule and the ports
  are those of the released grade.
* MO_DROP. The output stage registers the lost count of a dwell start before it adds it, so MO_DROP takes that count
  one cycle later than in the released grade.

Lane read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

Let edge 0 be the rising edge at which gate g's cohered samples stand in the rotator output registers. The
previous-H store is the same in both grades.

.. list-table::
   :header-rows: 1

   * - Edge
     - Lanes, 75 MHz
     - Lanes, 90 MHz
     - Previous-H store
   * - -1
     -
     -
     - read address g latched by SRAM 7 (port 1)
   * - 0
     - cohered samples; read address g at the pins
     - cohered samples; read address g at the pins
     - previous H of gate g captured
   * - 1
     - SRAM latches read address g (port 1); first product stage
     - SRAM latches read address g (port 1); operands registered
     - SRAM 7 latches write address g and the cohered H (port 0)
   * - 2
     - read word captured (data came after the falling edge); product complete
     - read word captured (data came after the falling edge); partial products
     -
   * - 3
     - sum registered; finished word written into the output FIFO; ``mo_valid`` rises
     - product complete; base registered; finished word written into the output FIFO; ``mo_valid`` rises
     -
   * - 4
     - SRAM latches write address g and the sum (port 0)
     - sum registered
     -
   * - 5
     -
     - SRAM latches write address g and the sum (port 0)
     -

Within a pulse a read and a write never meet on one address: the write of gate g meets the read of gate g + 3 (edge 4)
at 75 MHz and of gate g + 4 (edge 5) at 90 MHz. Between pulses the burst path (at least 20 cycles) separates the last
write of one pulse from the first read of the next, with at least 16 cycles to spare at 90 MHz. The two ports of a
macro are never used on one address in one cycle.

SRAM port clocks
~~~~~~~~~~~~~~~~

The SRAM wrapper (``pru_sram``) gives each port of its macro a clock gate of its own, a latch-based sdlclkp_4 behind
``pru_clock_gate``. The write gate (``u_write_gate``) drives ``clk0`` and the read gate (``u_read_gate``) drives
``clk1``. Each gate is enabled by its port's select (``csb0`` or ``csb1`` low), so a port takes the rising edge at
which it latches a selected access and no other edge of ``clk_core``. The gate latches its enable while the clock is
low, so the select of an access stands in the cycle before the edge at which the macro latches the access (table
below, with the edges of section Lane read-modify-write).

.. list-table::
   :header-rows: 1

   * - Unit
     - Write port (``clk0``) enabled for
     - Read port (``clk1``) enabled for
   * - Lanes, 75 MHz
     - a gate with the write bit, at edge 4
     - a gate on the accumulate path, or on the first-pulse path with a finished word to send, and every flush
       read, at edge 1
   * - Lanes, 90 MHz
     - a gate with the write bit, at edge 5
     - as at 75 MHz, at edge 1
   * - Previous-H store
     - a gate with the write bit, at edge 1
     - a gate below the reach R, at edge -1

Between pulses, and on the first pulse of a dwell for gates with nothing to send, no read is selected, so the read
ports take no edge. No write is selected between pulses or during a flush.

A lane uses a read word only at the rising edge after its selected read (edge 2), as the base of the accumulate path
or as the finished word. The macro drives the word after the falling edge and keeps it into the rising edge of its
next selected read, which is also the capture edge. After that edge the word holds on ``dout1`` until the sense
enable falls, then droops, and its first bit leaves it 3.01 ns after the edge at ff (estimate from the kit's
transistor netlist, run record SRAM read-data hold after the rising clk1 edge). The capture therefore meets hold when
that hold covers the macro pin's early offset, the capture register's later clock and its hold time. The kit's
timing view has no arc for it, so every timing step and sign-off read a copy of the view with a rising-edge arc from
``clk1`` to ``dout1`` of 3.0 ns at every corner. The -0.12 ns offset is kept. On the 75 MHz layout of commit 90e1833 and
the 90 MHz layout of commit f32b7f6 the least hold slack of a read capture at ff is 2.488 ns (``u_lane_vv.read_q[6]``)
and 2.490 ns (``u_lane_vv.read_q[24]``), timed in OpenROAD on the final DEF and its extraction, so any macro hold above
about 0.24 ns meets it in either grade (with a 0.1 ns arc the 75 MHz capture misses by 0.122 ns).
In a cycle after an unselected read a lane's capture register may take a word held from an earlier read, and no
result uses it, so the gated edges change no result. The previous-H store captures only in the cycle after its
selected read.

In shift mode (``scan_en`` = 1) both gates are open, as is every other clock gate of the design, and every macro pin
takes every edge of ``scan_clk``. Case analysis cannot stop a latch-based gate's output in the timer, so the macro
pins are timed in shift mode whether the gates pass the clock or not. Keeping the gates open makes that timing the
real case, with no macro input left without a clock. The selects then follow the shifted flops, so a scan load can
write the memories, and their contents after a scan load are undefined.

A core reset clears the valid and write flags that every select comes from. While ``rst_core_n`` is low every enable
is therefore 0, and each gate holds its macro clock pin low from the next falling edge of ``clk_core`` until the
first selected access after the reset. The reset check watches the 14 enables and the 14 macro clock pins
(section Reset check).

Status crossing
---------------

The core side (``pru_cfg_cdc``) hands the status set to the register slave by a four-phase handshake, which is the
same in both grades. Each step below happens at a rising edge of the clock named.

#. ``clk_core``: with the request low and the synchronized acknowledge low, the core loads a snapshot of all seven
   status values and raises the request.
#. ``clk_fab``: the request passes two synchronizer stages, and at the next edge the slave takes the snapshot into
   its status registers and raises the acknowledge.
#. ``clk_core``: the acknowledge passes two stages, and the core drops the request at the next edge.
#. ``clk_fab``: the low request passes two stages, and the slave drops the acknowledge at the next edge.
#. ``clk_core``: the low acknowledge passes two stages, and the next edge is step 1 again.

A read whose address phase is sampled at the edge of step 2, or later, returns the new set. A value that changes at
the edge of step 1 misses that snapshot, so the longest wait is one whole round trip and the next step 2. That path
has five crossings, three into ``clk_fab`` and two into ``clk_core``. Each one takes

* the crossing delay D, at most one ``clk_core`` period, because the functional constraints put a
  ``set_max_delay`` of the core period on every path between the clocks (section CROSSINGS of the constraints),
* up to one period of the receiving clock until its first stage samples the new level, and
* two more edges of the receiving clock, for the second stage and for the edge that acts on it.

The bound is therefore 5 D + 3 (Tf + 2 Tf) + 2 (Tc + 2 Tc) = 5 D + 9 Tf + 6 Tc, with Tc the ``clk_core`` and Tf the
``clk_fab`` period.

.. list-table::
   :header-rows: 1

   * - Term
     - 75 MHz
     - 90 MHz
   * - Tc, and D at its limit
     - 13.333 ns
     - 11.111 ns
   * - Five crossing delays, 5 D
     - 66.665 ns
     - 55.555 ns
   * - Waits for a first sampling edge, 3 Tf + 2 Tc
     - 76.664 ns
     - 72.220 ns
   * - Second stages and acting edges, 6 Tf + 4 Tc
     - 153.328 ns
     - 144.440 ns
   * - Bound
     - 296.657 ns (22.25 cycles)
     - 272.215 ns (24.50 cycles)

The snapshot adds nothing to this. It is launched with the request and is held until the acknowledge has come back and
fallen, and the slave takes it at least two ``clk_fab`` periods after the request rose. That leaves 2 Tf - D beyond
the crossing bound (20.0 ns at 75 MHz and 22.2 ns at 90 MHz).

The bound takes every wait at its longest, so it holds at any phase and any ratio of the two clocks at their stated
periods. At those periods the clocks stand close to 5:4 (75 MHz) or 3:2 (90 MHz), so the waits of one round trip are
tied to each other and the measured worst stays below the bound. The status bound test (tests/status_bound) drives
the core side and the slave with both clock periods, steps the ``clk_core`` phase over one whole period in 2,000
points, and reads TRACK_X1 in every ``clk_fab`` cycle. It runs with every crossing delayed by 0, by half of D and by D
less 1 ps, once in the running handshake and once from a core reset, and fails when any change takes longer than the
bound. Its worst delays are these:

.. list-table::
   :header-rows: 1

   * - Crossing delay
     - 75 MHz
     - 90 MHz
   * - 0
     - 209.992 ns (15.75 cycles)
     - 194.440 ns (17.50 cycles)
   * - D / 2
     - 233.323 ns (17.50 cycles)
     - 222.211 ns (20.00 cycles)
   * - D
     - 263.317 ns (19.75 cycles)
     - 261.097 ns (23.50 cycles)

The longest cases start from a core reset, after which the handshake takes its first round trip at any phase.
A tighter bound would need a tighter delay limit on the request and acknowledge, because the crossing delays make up a
fifth of it.

The receive overflow count takes one crossing from ``clk_rx`` (also bounded by D), three ``clk_fab`` stages, and the
read whose address phase is sampled at the third stage's edge. Its bound is D + 3 Tf, 63.331 ns at 75 MHz and 61.109
ns at 90 MHz, and the same test reaches 63.329 ns and 61.107 ns with the ``clk_rx`` phase stepped over one period. D
is shorter than a ``clk_fab`` period in both grades, so that read is at the latest the fourth ``clk_fab`` edge after
the ``clk_rx`` edge at which the count changed.

Sizing
------

PHASOR_WIDTH sets both phasor tables and the rotators' multiplier widths, and moves the cell count most. It is set at
the first synthesis to come nearest 39,000 cells. The first synthesis of the whole design at W = 10 gave 33,925
cells (5,899 registers, 0.340 mm2 of standard cells). The burst-to-gate units alone, synthesized at each width, grow by
about 1,170 cells from 10 to 11 and 2,150 from 10 to 12, because the tables and the rotator multipliers widen. No width
in the range reaches 39,000, so W = 12 (about 36,100 cells) is the nearest, and the RTL's default is 12.

Floorplan and clocking
----------------------

The floorplan, clock tree and skew schedule are derived in the PRU Integration Notes.

Testbench
---------

The testbench checks the moment words and every register against its reference model in nine runs. It also holds
the design to three rules that the moment words and registers would show late or not at all.

* SRAM writes. The testbench's SRAM model counts the writes of each instance. Every lane and the previous-H store
  write their SRAM once for each gate taken (a gate sample within the gate count of a valid pulse) and at no other
  time. A gate taken within 1 us before a reset may be cut by it, so after a reset the count may fall short by that
  many gates, never more.
* Status through a core reset. While ``rst_core_n`` is low, the status registers keep a set taken before the reset.
  The resets run asserts the core reset at every half cycle over 16 cycles of the status handshake and reads DWELL
  until the release.
* Configuration with the fabric in reset. A core reset returns the core to the reset configuration also while
  ``rst_fab_n`` holds the register slave, so a dwell that starts then runs with the reset set, not with the last set
  that the slave sent.

Five mutants of the RTL change nothing at the block's ports that the PRU Interface Specification fixes, and are
proved instead of tested. Each proof compares the mutated module with the RTL as it stands, from a start of zeros, with
clocks and asynchronous resets free to change at any time. Each proof must also find the difference in a control
mutant that does change the ports, and CI runs all of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proved
   * - The register slave's status capture enabled while its acknowledge is high
     - Every port of the slave equal, for every core side that changes the status set only after its request was low
       at two ``clk_fab`` edges. The core side meets this, because it loads a set only once its synchronized
       acknowledge is low, and not during a core reset.
   * - The core side's status request flop without reset
     - Every port of the core side equal, except ``status_req`` from the fall of ``rst_core_n`` to the next rising
       edge of ``clk_core``. The flop's reset value is also its next value in reset.
   * - The sequencer's burst sample valid flop without reset
     - Every port of the sequencer equal, except ``smp_valid`` from the fall of ``rst_core_n`` to the next rising
       edge of ``clk_core``, for every reset that spans a rising edge. The burst analyzer then takes one more sample
       in its integrators, which the first sample of the next burst overwrites.
   * - The sequencer's sample register clocked in every cycle
     - Every port of the sequencer equal, except the sample outputs where no unit takes them: ``smp_data`` while
       ``smp_valid`` is low, and ``gate_data`` of entries that are not written (flush entries and idle cycles). That
       the lanes and the previous-H store write only entries with the write bit is tested by the SRAM write count.
   * - The sequencer's active CORR_BYPASS flop without reset
     - Every port of the sequencer equal, and ``corr_bypass`` equal whenever the burst analyzer's angle valid is
       high. After a core reset the sequencer ignores every burst until one carries ``rx_dwell``, so the first valid
       burst end is a dwell start, which loads the bit. The tracker reads the bit only into its distance register,
       whose clock gate opens on the angle valid, and that comes only after a valid burst end.

The five proofs hold on the 90 MHz grade's RTL too (``prove.py --design design_90.json``, which reads the RTL with the
grade's defines). The grade's written-out prefix adders (the burst and lag-1 sums, the CORDIC angle sums, the
tracker's state update and the NCO accumulator) are proved equal to a plain add of the same width for every operand
(tests/grade_90/prefix_adders.py), each proof with a control that drops the top carry term and must be found
different.

Reset check
-----------

The four-state reset check runs the RTL and the final netlist in the simulator from a state in which every flop is
unknown. The clocks run at their frequencies, every other input is held idle and known, and the resets are asserted
for their shortest length of 100 ns (PRU Interface Specification, section Resets): all three from power-up, then
each alone, then all three together, 2 us apart. The check fails when

* a watched output, register or SRAM clock pin is unknown at a rising clock edge after the first reset has lasted
  its length,
* at the end of a reset, a register or SRAM clock pin that this reset clears does not hold the value in the tables
  below,
* ``mo_valid`` is not 0 at the end of a core reset, or ``ahb_hreadyout`` is not 0 at the end of a fabric reset,
* the register list does not match the design.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Bits
     - Watched
   * - ``scan_out``
     - 8
     - Yes. The last flop of every chain has a reset.
   * - ``mo_valid``, ``ahb_hreadyout``, ``ahb_hresp``
     - 3
     - Yes
   * - ``ahb_hrdata``
     - 32
     - Yes. It is 0 outside the data phase of a read.
   * - ``mo_data``, ``mo_gate``
     - 201
     - No. They hold no word from power-up until the first word is sent, and a core reset leaves the last word on
       them. They are defined only while ``mo_valid`` is 1, so ``mo_valid`` is watched for them.

The watched registers are those with an asynchronous reset, and the synchronizer that carries the core's reset state
into the receive domain. A register that another domain's reset also clears, through a synchronizer, must hold its
value at the end of that reset too, because the shortest reset spans every such synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers
     - Bits
     - Value
     - Also cleared by
   * - ``rst_core_n``
     - Reset synchronizer, sequencer state, gate and pulse counts, stream valid flags and gate tag, burst length and
       CORDIC sequence, tracker step flags and states x1 and x2, gate pipeline valid flags, output FIFO control, core
       counters (MO_DROP, GATE_EXCESS, PULSE_ERROR, DWELL)
     - 306
     - 0, but 1 for ``hunting_q`` (pulses are ignored until a dwell start)
     - ``rst_rx_n`` for ``hunting_q``
   * - ``rst_core_n``
     - Active configuration and pending configuration set, CORR_BYPASS included
     - 126
     - The reset values of the registers (PRU Interface Specification, section Registers), with G = 512
     -
   * - ``rst_core_n``
     - Configuration and status handshake, core side (synchronizers, acknowledge, request, reset state)
     - 7
     - 0, but 1 for the acknowledge synchronizer and the reset state
     -
   * - ``rst_core_n``
     - Input FIFO, core side (read pointers, write pointer synchronizers, receive reset synchronizer, reset state)
     - 28
     - 0, but 1 for the receive reset synchronizer and the reset state
     - ``rst_rx_n``, all but the reset state
   * - ``rst_rx_n``
     - Reset synchronizer, input FIFO receive side (port and stage flags, write pointers, read pointer
       synchronizers, reset state), RX_OVERFLOW count and its Gray copy
     - 64
     - 0, but 1 for the reset state
     - ``rst_core_n`` for the stage valid flag, write pointers and read pointer synchronizers
   * - None
     - Core reset state synchronizer in the receive domain
     - 2
     - 1
     - ``rst_core_n``
   * - ``rst_fab_n``
     - Reset synchronizer, slave response state, configuration registers
     - 71
     - The reset values of the registers, and 1 for the wake flag
     -
   * - ``rst_fab_n``
     - Configuration and status handshake, fabric side (reset state, acknowledge and request synchronizers,
       request, pending and valid flags, RX_OVERFLOW synchronizers)
     - 60
     - 0, but 1 for the reset state and configuration acknowledge synchronizers and the pending flag
     - ``rst_core_n`` and ``rst_rx_n`` for their reset state synchronizers, ``rst_core_n`` for the pending flag,
       ``rst_rx_n`` for the RX_OVERFLOW synchronizers

These 185 registers (664 bits) are listed in scripts/reset_xcheck/registers.txt, and the 90 MHz grade's in
registers_90.txt (section Reset check, 90 MHz grade). Data registers that no reset clears are not watched, because each is used only under a valid flag, enable or request that is watched:

* receive port and stage data, and the 16 input FIFO entries,
* the sequencer's sample register and previous-H address pipeline,
* burst integrators and CORDIC datapaths,
* tracker datapath (measurement, innovation, gains, NCO start and step, held burst phases),
* NCO phase, phase indexes and gate tag stages,
* rotator datapaths, previous-H capture, lane operands, products, read captures, bases, sums and lane tag stages,
* the V start phase of the 90 MHz grade's NCO,
* output FIFO words and the output register (``mo_data``, ``mo_gate``), and the lost count of the 90 MHz grade's
  output stage,
* the status snapshot, the status registers of the slave, the configuration send register with its CORR_BYPASS
  copy, and the slave's address register.

Before each run the list is matched to the design. On the RTL the check takes the flops from an elaboration of the
sources, and on the netlist the flop instances, which keep the register name and bit that synthesis gives them.
Every listed bit must be found exactly once, every flop with an asynchronous reset or set must be listed, and a
listed bit that is not found reads as unknown.

The SRAM clocks are watched at cell pins, because they are not registers. Each port's clock gate is enabled by the
port's select, and a core reset clears the valid flags that every select comes from, so each gate closes and holds
its macro clock pin low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pins
     - Count
     - Value
   * - ``rst_core_n``
     - Enable (GATE) of the write and read port clock gates in the seven SRAM wrappers
     - 14
     - 0
   * - ``rst_core_n``
     - ``clk0`` and ``clk1`` of the seven SRAM macros
     - 14
     - 0

Both grades use the pin list scripts/reset_xcheck/pins.txt. On the RTL and on the netlist, every clock pin of every
SRAM macro must be listed, and so must the enable of each clock gate that drives one, directly or through the clock
tree's buffers and pads.
