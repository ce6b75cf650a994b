.. ===========================================================================
.. README.rst : run table and run records
.. ===========================================================================

====================
FINIAL-CMV Run Table
====================

1. Runs
=======

Each run that decided something is listed below with the stage it reached.
Timing is at ss (1.60 V, 100 C) with 5% OCV and the specification's
uncertainty, from the flow's own report (flow/timing_report.tcl), unless the
row names a sign-off run. Hold is given at ss and ff in ns. Area is the
standard-cell area without the macros.

=====  =========  ================  =============  ========  ========  ==============  ========  =====  ==========
Run    Commit     Stage reached     Build          WNS (ns)  TNS (ns)  Hold ss/ff      Overflow  DRC    Area (mm2)
=====  =========  ================  =============  ========  ========  ==============  ========  =====  ==========
S1     0168b7b    synthesis x4      build/lanes_N  n/a       n/a       n/a             n/a       n/a    0.505
                  (LANES 4 to 7)                                                                        to 0.752
P1     6bc7261    placement         build/flow     -0.619    -28.884   0.361 / 0.104   n/a       n/a    0.505
P2     b28a5f2    placement         build/flow     0.000     0.000     0.362 / 0.101   n/a       n/a    0.459
T2     b28a5f2    trial clock tree  build/flow     n/a       n/a       n/a             n/a       n/a    0.459
T3     e01fd44    trial clock tree  build/j        0.000     0.000     0.371 / 0.109   n/a       n/a    n/a
C2     d13ffe7    clock tree and    build/run1     0.000     0.000     0.28 / 0.051    n/a       n/a    n/a
                  repair
R2     d13ffe7    global route      build/run1     n/a       n/a       n/a             44        n/a    n/a
R3     5e88558    global route and  build/be_test  -0.284    -0.284    0.355 / 0.075   42        n/a    n/a
                  repair
R4     4078a93    detailed route,   build/be_test  -0.533    -0.647    0.294 / 0.057   42        739    n/a
                  8 iterations
F1     d13ffe7    function checks   build/signoff  n/a       n/a       n/a             n/a       n/a    n/a
=====  =========  ================  =============  ========  ========  ==============  ========  =====  ==========

2. Records
==========

2.1 S1, lane count
------------------

The trial synthesis record (trial_synthesis.rst) gives the cell counts for
four to seven lanes. Every count lay far above the planned 38,000 cells, so
``LANES`` is 4.

2.2 P1 and P2, placement
------------------------

P1 placed the first four-lane netlist (the RTL of commit 6bc7261, synthesized
with ``-noabc``) on the outline frozen from it
(2,837.28 x 2,363.68 um die, 46.00% starting utilization). The report gave

.. code-block:: text

   setup ss: WNS -0.619 ns, TNS -28.884 ns, 173 of 15417 endpoints failing; hold: ss 0.361 ff 0.104
   gen_lane[1].u_marker_fifo  -0.619  u_marker_gen/walk_segment[1] -> gen_lane[1].u_marker_fifo/current_entry[3][0]

The marker generator's segment walk fed the byte mux and the chip adder
straight into every lane's marker queue. The RTL was changed to keep the byte
multiplexer and the chip adder off the push path, and lane pops to select
among precomputed counts. Synthesis also kept Yosys's ABC pass. P2 then met
timing at placement:

.. code-block:: text

   setup ss: WNS 0.000 ns, TNS 0.000 ns, 0 of 15427 endpoints failing; hold: ss 0.362 ff 0.101
   gen_lane[3].u_lane   0.437  gen_lane[3].u_marker_fifo/head[0] -> gen_lane[3].u_lane/s1_value_base
   u_capture            0.576  fe_data[3] -> u_capture/u_fe_capture/fall_data[3]
   u_marker_gen         0.639  u_marker_gen/u_aes/round_key[9] -> u_marker_gen/u_aes/state[19]

The floorplan check (scripts/check_floorplan.tcl) passed all 17 checks on P2:
utilization, macro orientation and halos, pin sides, capture flops at most
20.4 um from their pins, 6,726 scan flops on chains of 586 and 877 to 878.
The picture below shows the placement density of P2.

.. image:: images/placed.png

2.3 T2, trial clock tree
------------------------

The core_clk tree is built by script: an inverter trunk of clkinv_16 stages
from the mux at the north midpoint, a bisection tree below each root and
balancing stages. The stock tree builder gave 4.7 to 6.0 ns of insertion and
1.3 to 1.4 ns of skew on the same placement. scripts/clock_report.tcl gave

.. code-block:: text

   clock core_clk: 6149 sinks, insertion 3.004 ns (late), skew 0.450 ns at ss
   FAIL core_clk insertion delay 3.004 ns exceeds 3.0 ns
   clock fe_clk: 586 sinks, insertion 2.487 ns (late), skew 0.498 ns at ss

The latest sinks lie in the sequencer. The capture report on the same tree
(scripts/capture_report.sh, placement parasitics) failed at ss with hold of
-0.36 to -0.70 ns on the eight capture paths, because the fe_clk branch to the
capture flops takes 2.3 to 2.6 ns against 0.26 ns for the data. The matched
capture branch of the specification (section 11) is the fix; it is not built
yet. Both misses stand in signoff/pending.

2.4 T3, matched capture branch and scan-chain tails
---------------------------------------------------

T3 rebuilt placement and the trial tree with three fixes. The eight capture
flops now hang on the fe_clk mux through a chain of clkbuf_1 stages and a
clkbuf_4, and each fe_data lane gets the same cells after its port buffer, so
that data and clock track across corners. The chain length puts the capture
clock at the mean of the fe_clk tree. The core_clk logic root next to the mux
became a clkbuf_16 with a clkbuf_16 on each top branch, and balancing stages
are added only to groups at least 0.8 of a stage early. Each scan chain now
ends on a flop with an asynchronous reset.

The figures before (T2) and after (T3), at ss with placement parasitics, are
compared below.

=====================================  ===============  ===============
Figure                                 T2               T3
=====================================  ===============  ===============
core_clk insertion, skew (ns)          3.004, 0.450     2.925, 0.524
fe_clk skew (ns)                       0.498            0.450
Capture worst hold ss / ff (ns)        -0.70 / +0.63    +0.97 / +1.34
Capture data-minus-clock rise / fall   -2.03 / -2.32    -0.26 / -0.56
Capture spread ss / ff (ns)            0.31 / 0.14      0.32 / 0.11
reset_xsim on the placed netlist       fail             pass
=====================================  ===============  ===============

.. code-block:: text

   capture_report ss: PASS, 8 paths, worst setup 0.922, hold 0.966, spread 0.319 ns, insertion fe_clk 2.028/2.177/2.399, core_clk 2.468/2.674/3.065
   capture_report ff: PASS, 8 paths, worst setup 1.205, hold 1.337, spread 0.108 ns
   reset_xsim: PASS, every control output and reg_rdata known from 244.4 ns of both resets over 100 core cycles
   scan_shift: PASS, 8 chains of 586 to 878 flops shift 64 bits each, core chains within 0.11%

The capture report's own core_clk insertion (3.065 ns) disagrees with the
clock report (2.925 ns), because the two scripts estimate clock wires
differently. The matched capture cells are not yet protected from later
resizing. Both points are open.

2.5 C2 and R2, clock tree with repair and global route
------------------------------------------------------

C2 repaired the tree stage at both corners with 50 ps margins and kept setup
and hold met (WNS 0.000 ns, hold 0.28 ns at ss and 0.051 ns at ff). R2's
global route left 44 overflows, all at the 60 um gap between the two rows of
each bank quad, which ends 0.2 um below a 6.9 um gcell boundary:

.. code-block:: text

   congestion: overflow 40 in gcells cut by a macro edge, 4 elsewhere
   Error: route.tcl, 66 global route overflows away from the macro edges

The stage stops on overflow away from a macro edge, so detailed routing did
not start.

R3 took the placement of P2 through the trial tree of T3, the clock-tree
stage and global routing with lower layer adjustments (0.30, 0.25, 0.10 and
0.10 on met1 to met4). All 42 overflows then lay in gcells cut by a macro edge
at the row gaps, which the detailed router reaches from the gap. The clock-tree
and routing scripts ran from the working tree and were committed afterwards.
Timing at global route before repair was far off:

.. code-block:: text

   setup ss: WNS -8.797 ns, TNS -30.693 ns, 40 of 15427 endpoints failing; hold: ss 0.28 ff -0.148

Repair at global route left one path:

.. code-block:: text

   setup ss: WNS -0.284 ns, TNS -0.284 ns, 1 of 15427 endpoints failing; hold: ss 0.355 ff 0.075
   u_reader  -0.284  u_bank_a1/u_macro/dout0[21] -> u_reader/capture_a[21]

That is the half-cycle snapshot read from a macro's read data to its bank
capture register, a known risk of the plan. The same run showed that the
resizer skips nets under case analysis, so that one buffer drove the 6,733
scan-enable pins with 168 ns of slew. The clock-tree stage now builds buffer
trees on ``scan_en`` and ``scan_mode`` (commit ebfa166), and the route was
restarted from it. Its detailed routing had not finished when this record
was written.

2.6 R4, detailed route on turned macros
---------------------------------------

R4 took the repaired global route of R3 through detailed routing, stopped
after eight iterations (27 minutes on 8 threads), and extracted both
corners. The router converged to 739 violations and stayed there:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 773.
   [INFO DRT-0199]   Number of violations = 746.
   [INFO DRT-0199]   Number of violations = 739.

The router's report holds 373 metal spacing, 284 non-sufficient metal and 82
short violations, 628 of them on met4 and 96 on met3. Of the 739, 698 lie
within 3 um of the data edge of a turned bank macro (x = 430.34, 550.16,
2,286.72 and 2,406.72 um) and the other 41 at other macro edges. Turned 90
degrees, the macro's met4 data pins become horizontal stubs across met4's
preferred direction, and every wire that ends on one leaves a notch or a
spacing fault. A further 18 ECO rounds of the router on the same database
moved between 741 and 842 violations. Extracted timing showed the
half-cycle read paths again:

.. code-block:: text

   setup ss: WNS -0.533 ns, TNS -0.647 ns, 2 of 15470 endpoints failing; hold: ss 0.294 ff 0.057
   u_bank_a1/u_macro/dout0[21] -> u_reader/capture_a[21]   -0.533 (2.2 ns of repeaters between the columns)

The bank macros now stand unturned, the lower row mirrored, with their data
edges facing a horizontal data channel (specification section 10.2). Their
met4 pins then run along met4's direction, and the bit wires between the two
columns of a quad shrink from up to 2 mm to 696 um.

2.7 F1, sign-off of the function
--------------------------------

``signoff run signoff/finial_cmv.toml --only lock,design,bench,coverage,mutants``
on commit d13ffe7 passed all five checks: the nine bench runs, 90% line and
branch coverage, and the mutants (26 of 30 caught over all modules, 20 of 20
in control logic in the draw of the strengthened bench). The workload run gave

.. code-block:: text

   figures: bench_verify_cycles=6224 bench_verify_passes=3 bench_lanes=4

that is 2,075 cycles a pass against the goal of 2,150.

3. Not run
==========

No detailed route, GDS, extraction, full sign-off run, IR-drop estimate, DRC or
LVS has been run yet, and the capture report has not been run on a routed
layout.
