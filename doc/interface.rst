PRU Interface Specification
===========================

This document gives what is seen at the PRU's ports and registers, fully enough to verify the block from. Number
formats and the covariance function are in the PRU Specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 75 MHz (90 MHz in the 90 MHz grade)
   * - ``clk_rx``
     - in
     - 1
     -
     - Receive clock from the downconverter, 50 MHz, with its data
   * - ``clk_fab``
     - in
     - 1
     -
     - AHB fabric clock, 60 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 20 MHz, used only when ``test_mode`` is 1
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_fab_n``
     - in
     - 1 each
     - asynchronous
     - Active-low resets of the core, receive and fabric domains
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every flip-flop and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable; also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - Scan chains (``scan_out`` is 0 in the RTL; chains are stitched in the layout)
   * - ``rx_h_i``, ``rx_h_q``, ``rx_v_i``, ``rx_v_q``
     - in
     - 14 each
     - ``clk_rx``
     - H and V samples, 14-bit signed
   * - ``rx_valid``
     - in
     - 1
     - ``clk_rx``
     - A sample is present
   * - ``rx_burst``
     - in
     - 1
     - ``clk_rx``
     - High for the burst of a pulse
   * - ``rx_dwell``
     - in
     - 1
     - ``clk_rx``
     - With the first burst sample of a pulse: the pulse is the first of a dwell
   * - ``mo_data``
     - out
     - 192
     - ``clk_core``
     - Finished sums of one gate: hh, vv, hv_re, hv_im, r1_re, r1_im from bit 0 upwards, 32 bits each
   * - ``mo_gate``
     - out
     - 9
     - ``clk_core``
     - Gate index of ``mo_data``
   * - ``mo_valid``, ``mo_ready``
     - out, in
     - 1 each
     - ``clk_core``
     - Handshake: a word moves at a rising edge where both are 1
   * - ``ahb_*``
     - 
     - 
     - ``clk_fab``
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready`` in; ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp`` out

Both speed grades of the PRU (PRU Specification, section Pipeline) have the ports, protocols and registers of this
document. Where the 90 MHz grade differs at the ports, section Speed grades says so.

Receive input
-------------

Every rising edge of ``clk_rx`` with ``rx_valid`` high delivers one sample of each channel. The receiver cannot
stall, so the PRU has no backpressure here.

A pulse is a burst followed by its gate samples:

* The burst is the run of samples with ``rx_burst`` high. ``rx_burst`` is a level: it rises with the first burst
  sample, stays high (``rx_valid`` may drop inside the burst) and falls after the last. The PRU tags the last burst
  sample at the first ``clk_rx`` edge at which ``rx_burst`` is low, so the burst closes without waiting for the next
  sample.
* ``rx_dwell`` is read with the first burst sample only; when high, the pulse starts a new dwell.
* The gate samples are the samples with ``rx_burst`` low that follow, gate 0 first.
* The pulse ends when the next burst starts.

Rules and what happens when they are broken:

.. list-table::
   :header-rows: 1

   * - Rule
     - If broken
   * - A burst has 4 to 128 samples
     - Fewer than 4: the pulse is invalid, its gates are dropped, PULSE_ERROR counts it. More than 128: the first 128
       are used and PULSE_ERROR counts the pulse.
   * - A pulse has at most G = GATES + 1 gate samples
     - Samples beyond G are dropped and counted in GATE_EXCESS.
   * - A dwell has at most 128 pulses
     - Further pulses are dropped until the next dwell starts, and each is counted in PULSE_ERROR.
   * - Gate samples follow a valid burst
     - Gate samples with no valid burst before them (after reset, after an invalid burst, or while pulses are ignored
       until a dwell start) are dropped and counted in GATE_EXCESS.
   * - The first gate sample comes at least 0.5 us after the last burst sample (the receive window)
     - Up to 12 gate samples at 50 MHz may follow the burst directly; they wait in the input FIFO. Beyond that the
       FIFO overflows: samples are dropped and counted in RX_OVERFLOW, and the sums of those gates are wrong. An
       overflow that drops a burst's last sample leaves the burst open. A gate sample kept after it then drops the
       pulse, and otherwise the next burst joins the open burst, so its ``rx_dwell`` is lost and a dwell that it
       starts merges with the one before. This holds for a burst of more than 128 samples too.
   * - Gates lie GATE_SPACING ``clk_rx`` cycles apart, gate 0 GATE_DELAY cycles after the last burst sample
     - The data path is unaffected; the correction phase is then wrong for the gates that break it.
   * - After a pulse that ends with a flush of N finished gates above the gate count (PRU Specification, section
       Dwell and pulse rules), the next pulse's first burst sample comes at least N + 40 ``clk_core`` cycles after
       this pulse's last gate sample
     - The sequencer takes nothing from the input FIFO during the flush, so the next burst waits there and may
       overflow it, with the outcomes given for the receive window.

The input FIFO never stalls the writer. When it is full, a sample is dropped and RX_OVERFLOW counts it.

Moment output
-------------

During the first pulse of a dwell the PRU sends, for every gate of the finished dwell, one word on ``mo_data`` with
the gate's index on ``mo_gate``, in increasing gate order. Gates of the finished dwell above the new dwell's gate count
follow after the pulse's last gate. ``mo_valid`` stays high until ``mo_ready`` takes the word. ``mo_data`` and
``mo_gate`` are defined only while ``mo_valid`` is high: the output register has no reset, so they are unknown from
power-up until the first word, and a core reset leaves the last word on them.

The output FIFO holds 4 words: an output register, which drives ``mo_data``, ``mo_gate`` and ``mo_valid`` straight
from flip-flops, and 3 words behind it. A finished word cannot be read again once its gate has been overwritten, so a word that
meets a full FIFO, with no word leaving at the same edge, is dropped and counted in MO_DROP. In a first pulse whose
gates arrive in every core cycle, one word stands in the FIFO while ``mo_ready`` is high. ``mo_ready`` may then be low
for at most 3 consecutive rising edges of ``clk_core`` without loss; the fourth consecutive low edge drops one word,
and every further low edge one more. At the 50 MHz receive rate (two gates in three core cycles) 4 consecutive low
edges never lose a word. After a stall the FIFO drains only as fast as gates arrive more slowly than one a cycle.

Registers
---------

The registers are 32 bits wide and take 32-bit accesses only (``ahb_hsize`` = 2) at word-aligned addresses. The slave
has no wait states. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5052_5502
     - Block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0x0
     - [0] ACQUIRE: the tracker reloads its state from the first pulse of every dwell; [1] CORR_BYPASS: the dwell runs
       without the H-V correction (section Correction bypass)
   * - 0x008
     - GATES
     - RW
     - 0x1FF
     - [8:0] gates per pulse minus one
   * - 0x00C
     - GATE_DELAY
     - RW
     - 25
     - [11:0] ``clk_rx`` cycles from the last burst sample to gate 0
   * - 0x010
     - GATE_SPACING
     - RW
     - 1
     - [7:0] ``clk_rx`` cycles from one gate to the next
   * - 0x014
     - K1
     - RW
     - 0x8000
     - [15:0] phase gain, K1 / 2^16
   * - 0x018
     - K2
     - RW
     - 0x199A
     - [15:0] drift gain, K2 / 2^16
   * - 0x01C
     - STATUS
     - RO
     - 0x1
     - [0] CFG_BUSY: a configuration set is on its way to the core; [1] CORE_RESET: the core domain is in reset;
       [2] RX_RESET: the receive domain is in reset
   * - 0x020
     - RX_OVERFLOW
     - RO
     - 0
     - [15:0] receive samples dropped at a full input FIFO
   * - 0x024
     - MO_DROP
     - RO
     - 0
     - [15:0] finished words lost (full output FIFO, or never sent before a new dwell)
   * - 0x028
     - GATE_EXCESS
     - RO
     - 0
     - [15:0] gate samples read from the input FIFO and not used (beyond G, with no valid burst before them, or in
       a dropped or ignored pulse)
   * - 0x02C
     - PULSE_ERROR
     - RO
     - 0
     - [15:0] bursts of fewer than 4 or more than 128 samples, and pulses beyond 128 in a dwell (pulses ignored
       while waiting for a dwell start and pulses cut by a reset are not counted, but a burst that carries ``rx_dwell``
       counts as any other, also while pulses are ignored)
   * - 0x030
     - TRACK_X1
     - RO
     - 0
     - Tracker state x1 after the last valid pulse
   * - 0x034
     - TRACK_X2
     - RO
     - 0
     - Tracker state x2 after the last valid pulse
   * - 0x038
     - DWELL
     - RO
     - 0
     - [15:0] dwells started since the core reset (stops at 0xFFFF); [23:16] pulses of the finished dwell now being
       sent (saturates at 255)

Release 1.3's base layouts and every earlier release read ID 0x5052_5501, and their CTRL[1] reads 0 and ignores writes.

The counters are 16 bits and stop at 0xFFFF. Each is cleared only by the reset of the domain that counts it
(RX_OVERFLOW by ``rst_rx_n``, the others by ``rst_core_n``).

A change of the core's status (MO_DROP to DWELL) reaches the register slave within 296.7 ns (22.25 ``clk_core``
cycles), counted from the ``clk_core`` edge at which the value changes to the ``clk_fab`` edge that samples the address
phase of the first read that returns it. This bound holds at any phase of the two clocks. It is made of five
crossings of up to one ``clk_core`` period each (66.7 ns), three ``clk_fab`` and two ``clk_core`` waits for a first
sampling edge (76.7 ns), and six ``clk_fab`` and four ``clk_core`` edges through the synchronizers and handshake
steps (153.3 ns). A new RX_OVERFLOW count shows within 63.3 ns of the ``clk_rx`` edge at which it changes, at the
latest at the fourth ``clk_fab`` edge after it. The count changes at the edge that would have written the dropped
sample, which is the second ``clk_rx`` edge after a gate sample's own edge, and for a burst sample the edge after the
first later edge with a sample or with ``rx_burst`` low. The PRU Specification derives both bounds (section Status
crossing).

An access to an address outside the table, a write to a read-only register, or a size other than 32 bits gets the
two-cycle ERROR response and changes nothing.

Configuration
-------------

A write to CTRL, GATES, GATE_DELAY, GATE_SPACING, K1 or K2 takes effect in the register at once (read-back shows the
new value) and sends the whole configuration set to the core. The core holds the last set it received and loads it at
the start of the next dwell, so a dwell never runs with a mix of old and new values. Writes that come while a set is on
its way are gathered into one further send. A dwell whose last burst sample comes 300 ns or more after the end of the
data phase of the last write runs with the new set. An earlier one runs with the new set or with a set that the
registers held before it.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Each must stay low for at
least 100 ns (five ``clk_rx`` cycles), so that it reaches every synchronizer that takes it in the other domains.
Resets may be asserted alone or together, in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it does
   * - ``rst_core_n``
     - Clears the core: sequencer, tracker (it acquires again), pipelines, output FIFO (words in it are lost) and the
       core's counters. Clears the input FIFO on both sides. The SRAMs keep their contents but hold no dwell: Fin is
       zero, so the first dwell after the reset sends nothing. The core returns to the reset configuration; the
       register slave then sends its current set again, which loads at the first dwell start.
       ``mo_valid`` is low from the reset on.
   * - ``rst_rx_n``
     - Clears the input FIFO on both sides and RX_OVERFLOW. The core drops the pulse in progress and ignores pulses until
       one carries ``rx_dwell``; the sums of the dwell in progress stay and are sent at that dwell start. A burst whose
       first ``clk_rx`` edge with ``rx_burst`` low lies more than 1 ``clk_rx`` cycle plus 4 ``clk_core`` cycles
       before the reset keeps its tracker update and dwell start, and the reset cuts only its gates. For a burst
       nearer the reset either outcome may occur.
   * - ``rst_fab_n``
     - Clears the registers to their reset values and sends that set to the core, where it loads at the next dwell
       start. The core and receive domains go on.

No port accepts a transfer while the logic behind it is in reset:

* Receive: no sample is delivered to the core, and none is counted, while either ``rst_rx_n`` or ``rst_core_n`` is low.
  In the first two ``clk_rx`` edges after ``rst_core_n`` falls, a sample may still enter the FIFO and one overflow may
  still be counted; the clear removes that sample, and it is never delivered. The first sample taken after a reset is
  the one at the later of the third ``clk_rx`` edge after ``rst_rx_n`` rises, and the second ``clk_rx`` edge after the
  third ``clk_core`` edge after ``rst_core_n`` rises. The first sample taken with ``rx_burst`` high after a reset
  opens a burst, and its ``rx_dwell`` is read.
* Moment output: ``mo_valid`` is low while ``rst_core_n`` is low, from the first ``clk_core`` edge of the reset.
* AHB: ``ahb_hreadyout`` is low while ``rst_fab_n`` is low, from the first ``clk_fab`` edge of the reset, so a transfer
  to the PRU waits. The slave samples ``ahb_hready`` at the third ``clk_fab`` edge after the release. If it is low (a
  transfer was waiting on the PRU), the slave ends that transfer with the two-cycle ERROR response, whose cycles the
  master samples at the fourth and fifth edges; otherwise it is ready at once. An IDLE transfer that selects the PRU
  and whose data phase meets the reset is treated in the same way. It waits through the reset and ends with the ERROR
  response, where AHB-Lite would give an IDLE a zero-wait OKAY. Transfers whose address phase is sampled at the first
  or second ``clk_fab`` edge after the release also get ERROR; from the third edge on, transfers are served normally.
  When the PRU is not selected, the bus ignores its response.

While ``rst_core_n`` alone is low, the status registers keep the set that they took from the core before the reset.
A core reset returns the core to the reset configuration even while ``rst_fab_n`` holds the register slave, so a
dwell that starts before the slave sends again runs with the reset values. The core offers a new status set only
after its request was seen low at two ``clk_fab`` edges, and it keeps the set unchanged while the slave takes it.

After ``rst_fab_n`` the status registers (MO_DROP to DWELL) read 0 until the first status set arrives from the core,
and that set may be as old as the reset. From 320 ns after the release (300 ns in the 90 MHz grade), every change
shows within the status bound of section Registers again. Counted at the ``clk_fab`` edge that samples a read's
address phase, RX_OVERFLOW reads 0 for the first 4 ``clk_fab`` edges after the release and while RX_RESET is 1, and
STATUS.CORE_RESET and STATUS.RX_RESET read 1 for the first 3. The first read that the slave serves, at the third edge,
therefore returns 0x7 from STATUS. STATUS.CFG_BUSY is 1 from a configuration write or a reset until the core has taken
the set, and it reads 1 whenever STATUS.CORE_RESET reads 1.

STATUS.CORE_RESET and STATUS.RX_RESET follow their reset ports, counted in the same way. Each bit reads 1 within 47 ns
after its port falls, and 0 within 3 cycles of its own domain's clock plus 47 ns after the port rises.

Outputs are defined from the first edge of their own clock after power-up; before it, a flip-flop that powers up at a
random value and is held in reset by an asynchronous reset that was low from the start may still show that value in
simulation.

Speed grades
------------

The 90 MHz grade differs from the 75 MHz grade only in the following, and keeps every other rule of this document.

* ``clk_core`` runs at up to 90 MHz.
* The moment output keeps its 4 words and its stall rule: 3 consecutive low edges of ``mo_ready`` lose nothing in a
  first pulse with a gate in every core cycle, and the fourth drops one word. At the 50 MHz receive rate fewer gates
  arrive per core cycle than at 75 MHz, so 4 consecutive low edges still never lose a word.
* MO_DROP takes the words lost at a dwell start (gates never sent before the new dwell) one ``clk_core`` cycle later
  than in the 75 MHz grade. Words dropped at a full output FIFO are counted as in the 75 MHz grade.
* PULSE_ERROR and DWELL[15:0] count one ``clk_core`` cycle after their event, so for one cycle a status set may hold
  the new pulse count of DWELL[23:16] beside the old dwell count.
* A change of the core's status reaches the register slave within 272.2 ns (24.5 ``clk_core`` cycles): 55.6 ns of
  crossings, 72.2 ns of waits for a first sampling edge and 144.4 ns of further edges. The handshake also waits on
  ``clk_fab``, whose period stays 16.666 ns, so the bound is shorter in ns but longer in ``clk_core`` cycles than in
  the 75 MHz grade. A new RX_OVERFLOW count shows within 61.1 ns, at the latest at the fourth ``clk_fab`` edge.

Correction bypass
-----------------

CORR_BYPASS turns the H-V correction off for whole dwells, for a calibration tone injected into both channels or a
radar with one transmitter working, without a reset of the tracker. It belongs to the configuration set, like
ACQUIRE: a write shows in the register at once, sends the whole set to the core, and the bit takes effect at the
start of the next dwell (section Configuration). In a dwell that runs with CORR_BYPASS set, the correction phase
corr(g) is zero at every gate of every pulse, so the V rotator's phase is theta_V, as the H rotator's is theta_H (PRU
Specification, section Tracker). The tracker runs in that dwell as in any other: it takes every valid pulse, acquires
as ACQUIRE and the core reset say, and TRACK_X1 and TRACK_X2 read its state. A dwell that starts after CORR_BYPASS is
cleared is corrected from the state tracked through the bypassed dwells, with no reset and no new acquisition.

The resets treat CORR_BYPASS as the rest of the set: ``rst_fab_n`` clears it and sends the cleared set to the core,
and ``rst_core_n`` returns the core to CORR_BYPASS = 0 with the rest of the reset configuration, until the set that the
slave sends again loads at a dwell start.
