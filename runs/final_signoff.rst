Final sign-off run
==================

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 97f159a, from the RTL
to GDS, in 19 min 44 s wall. The first pass of timing and electrical checks on the routed layout passed, so the ECO
stage had nothing to repair (0 cells added, moved or resized). The whole run then gave SIGNOFF PASS, and every own
check passed. runs/signoff.csv holds the figures that the run recorded. Paths into and out of the SRAM macros rest on
their typical-only timing view (with a 10% derate), so their slack, the SRAM clock offsets and the macro power are
estimates.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  bench        15 of 15 items passed, 32 s
   PASS  crossings    10 of 10 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  corners      12 of 12 items passed, 115 s
   PASS  slack        45 of 45 items passed, 115 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  placement    4 of 4 items passed, 130 s
   PASS  macros       7 of 7 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  constrained  19 of 19 items passed, 251 s
   PASS  clocks       16 of 16 items passed, 251 s
   PASS  exceptions   3 of 3 items passed, 253 s
   PASS  sdc          25 of 25 items passed, 254 s
   PASS  power        6 of 6 items passed, 257 s
   PASS  gatesim      18 of 18 items passed, 272 s
   PASS  routing      6 of 6 items passed, 294 s
   PASS  rtl          7 of 7 items passed, 351 s
   PASS  ir           2 of 2 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 401 s
   PASS  lvs          10 of 10 items passed, 598 s
   PASS  drc          3 of 3 items passed, 993 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the same layout:

.. code-block:: text

   scan_flush: PASSED (8 chains, 742 or 743 flops each)
   reset_xcheck: PASSED (RTL), reset_xcheck: PASSED (final netlist)
   clock_report: every clock and scheduled group met at ss, tt, ff
   hold_area: 346 hold buffers and 8 other delay cells, 2979.1 um2 of 489973.7 um2 standard-cell area (0.61%, limit 8%)
   floorplan check: 29 passed, 0 failed

Clock report on sign-off's parasitics (ns):

.. code-block:: text

   clock      corner  insertion    limit     skew    limit   spread  result
   clk_core   ss          2.680     3.00    0.363     0.60    0.363  met
   clk_core   tt          1.533     3.00    0.238     0.60    0.238  met
   clk_core   ff          1.063     3.00    0.183     0.60    0.183  met
   clk_fab    ss          2.306     3.50    0.130     0.60    0.130  met
   clk_fab    tt          1.355     3.50    0.080     0.60    0.080  met
   clk_fab    ff          0.950     3.50    0.059     0.60    0.059  met
   clk_rx     ss          2.562     3.50    0.184     0.60    0.184  met
   clk_rx     tt          1.452     3.50    0.126     0.60    0.126  met
   clk_rx     ff          0.992     3.50    0.090     0.60    0.090  met
   scan_clk   ss          2.889     3.50    0.363     0.60    0.539  met
   scan_clk   tt          1.651     3.50    0.238     0.60    0.293  met
   scan_clk   ff          1.112     3.50    0.183     0.60    0.191  met

Skew schedule as achieved after routing (offsets in ns from the clock's register mean):

.. code-block:: text

   group            clock      target  corner    mean     min     max  pins  result
   sram_clocks      clk_core   -0.150  ss      -0.187  -0.220  -0.144    14  met
   sram_clocks      clk_core   -0.150  tt      -0.082  -0.115  -0.049    14  met
   sram_clocks      clk_core   -0.150  ff      -0.050  -0.083  -0.009    14  met
   correction_loop  clk_core    0.000  ss      -0.043  -0.174   0.083   258  met
   correction_loop  clk_core    0.000  tt      -0.039  -0.113   0.047   258  met
   correction_loop  clk_core    0.000  ff      -0.032  -0.083   0.026   258  met
   tracker_loop     clk_core    0.000  ss       0.054  -0.063   0.170   490  met
   tracker_loop     clk_core    0.000  tt       0.027  -0.050   0.098   490  met
   tracker_loop     clk_core    0.000  ff       0.013  -0.043   0.059   490  met
   burst_loop       clk_core    0.000  ss      -0.049  -0.177   0.073   623  met
   burst_loop       clk_core    0.000  tt      -0.045  -0.114   0.032   623  met
   burst_loop       clk_core    0.000  ff      -0.038  -0.084   0.015   623  met
   core_ports       clk_core    0.000  ss       0.043  -0.132   0.160   209  met
   core_ports       clk_core    0.000  tt       0.038  -0.095   0.119   209  met
   core_ports       clk_core    0.000  ff       0.034  -0.074   0.096   209  met
   fabric_ports     clk_fab     0.000  ss      -0.004  -0.074   0.056   228  met
   fabric_ports     clk_fab     0.000  tt      -0.002  -0.036   0.043   228  met
   fabric_ports     clk_fab     0.000  ff      -0.002  -0.027   0.032   228  met
   receive_ports    clk_rx      0.000  ss       0.015  -0.063   0.095    59  met
   receive_ports    clk_rx      0.000  tt       0.027  -0.015   0.070    59  met
   receive_ports    clk_rx      0.000  ff       0.023  -0.005   0.051    59  met

Notes of the run that matter for the hand-off:

* mutants: 28 of 30 general and 16 of 20 control mutants caught; the six survivors (two status handshake
  conditions, a never-reset request flop, the configuration capture held on, the sample clock gate held on, and the
  vv lane writing in every cycle, which rewrites words that a first pulse overwrites before any read) change no port
  behaviour that the specification fixes, as far as the bench's analysis goes; they are listed, not proved.
* drc: the kit deck found nothing; the SRAM macros are black boxes to it, and density was not checked.
* clocks: sign-off's own clock_skew_ns figure (0.744 ns) counts the scheduled SRAM offsets and the spread between the
  shift-mode mux trees, which the requirements' skew limit leaves out; the clock report above applies the limit.
