.. ===========================================================================
.. integration.rst : integration datasheet of the finial_cmv block
.. ===========================================================================

==============================
FINIAL-CMV Integration Notes
==============================

1. Overview
===========

FINIAL-CMV is the Chimera marker replay verifier of an authenticated GPS L1C
receiver. It captures 1 ms of front-end samples at an armed epoch and checks
the marker correlation of up to twelve tracked channels against their prompt
correlation. The host reaches it through an asynchronous register port, and
the time base sends it the epoch strobe. Its function, clocks and physical
plan are given in the specification and its ports and registers in the
interface description.

The block is one flat hard macro, ``finial_cmv``, in sky130hd with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. Its outline is given
below (specification, section 10.1).

=========================  ========================================
Item                       Value
=========================  ========================================
Die                        2,837.28 x 2,363.68 um (6.706 mm2)
Signal pins                met2 on the north and south edges, met3
                           on the west edge, none on the east edge
Signal routing inside      met1 to met4
Supply pins                VDD and VSS straps on met5 (section 5)
Supply                     1.8 V, one domain
=========================  ========================================

The hand-off views are written from the final layout by ``make views``
(rules in flow/views.mk) into the ``views`` folder of the build folder, and
``make check_views`` checks them. ``make signoff`` builds and checks them
as part of the sign-off run.

=================================  ================================================
View                               Contents
=================================  ================================================
``finial_cmv.gds``                 final layout with fill
``finial_cmv.lef``                 abstract: signal pins with the antenna gate and
                                   diffusion areas of their nets, met5 supply pins
                                   over every strap, met1 to met4 obstructed over
                                   the block
``finial_cmv.v``                   netlist without supplies, physical-only cells
                                   left out
``finial_cmv_pg.v``                the same netlist with supply connections
``finial_cmv_{ss,tt,ff}.spef``     extracted parasitics of each corner
``finial_cmv_{ss,tt,ff}.lib``      timing model of each corner, from its
                                   parasitics and the functional-mode constraints
``finial_cmv_{func,shift}.sdc``    constraints of each mode as read on the final
                                   layout (write_sdc), every port budget against
                                   its reference register clock pin
=================================  ================================================

The SRAMs have typical-only timing and power views. Every figure that rests
on them, in these views and in this document, is an estimate.

.. include:: integration_tables.rst
   :start-after: .. run-start
   :end-before: .. run-end

2. Pins
=======

Every input is assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` (the
clocks by a ``clkbuf_8``) and every output to see 20 fF (interface
description, section 1). A budget is the maximum and minimum input or
output delay that the constraints of the block leave to the top. In the clock
column, "mean arrival" marks a budget counted from the clock's mean arrival
at the block's registers (section 2.2), and "none" an asynchronous port.

.. include:: integration_tables.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

2.1 Front-end data
------------------

``fe_data`` is valid from 1.6 ns before to 1.6 ns after each ``fe_clk`` edge
at the block pins, I around the rising edge and Q around the falling edge.
The constraints time it against ``fe_vclk``, a virtual clock of the
``fe_clk`` period that stands for the launch in the front end, with an input
delay from both edges of at most half a period less 1.6 ns (6.0365 ns) and
at least 1.6 ns. A bit captured at a rising ``fe_clk`` edge is launched by
the falling ``fe_vclk`` edge half a period earlier, and the reverse.

The window holds at the block pins, so the top routes ``fe_clk`` and the four
``fe_data`` lanes from the front-end interface to the pins with matched
delay. ``fe_clk`` enters between ``fe_data[1]`` and ``fe_data[2]``.

2.2 Core clock ports
--------------------

``epoch`` has an input delay of at most 6.0 ns and at least 0.0 ns, and
``irq`` and the four status outputs an output delay of at most 5.3 ns and at
least 0.0 ns, all against ``core_clk``. The scan ports idle in the functional
mode and are held to the general budgets of the table.

These budgets count from the mean arrival of the clock at the block's
registers, not from its pin. The block's own constraints source a procedure
of the sign-off tool (``at_mean_arrival``) which, once the clock tree is
built, names as reference pin of every such delay the register clock pin
whose arrival lies nearest the layout's mean. The SDC views hold the result:
plain SDC with that pin named after ``-reference_pin``, which the top reads
without the tool. Seen from the ``core_clk`` pin, ``epoch`` may therefore arrive up
to 6.0 ns plus that mean insertion delay after the clock edge. The tool
takes each register's arrival midway between its early and late arrival, so
its mean lies about 5% below the late mean of section 3.2.

2.3 Register port
-----------------

The register port is an asynchronous four-phase handshake, described in the
interface description, section 2. ``reg_req`` passes a two-flop synchronizer,
and ``reg_we``, ``reg_addr`` and ``reg_wdata`` must be held from the rise of
``reg_req`` until ``reg_ack`` is seen high. The top needs no timing relation
between these ports and ``core_clk``. Inside the block each of their paths is
bounded to one core period without clock latency and has no hold check. The
block's registers change ``reg_rdata`` one core cycle before ``reg_ack``
rises, but at the pins these bounds only make ``reg_rdata`` stable no later
than ``reg_ack`` rises.

2.4 Scan shift mode
-------------------

In the scan shift mode every data port is timed against ``scan_clk`` with the
budgets of the second table above. ``core_clk`` and ``fe_clk`` are not used
in that mode.

3. Clocks
=========

The block has three clocks, listed in the specification, section 5.1.
``core_clk`` runs at 75 MHz (13.333 ns) and enters at the midpoint of the
north edge. ``fe_clk`` is the forwarded front-end clock at 65.472 MHz, timed
at 15.273 ns, with both edges used. ``scan_clk`` runs at 25 MHz in the scan
shift mode only and reaches both trees through the clock muxes at their
roots. ``core_clk`` and ``fe_clk`` are asynchronous to each other. Every
crossing between them passes a synchronizer or the Gray-coded sample FIFO
inside the block (specification, section 7).

3.1 Front-end capture
---------------------

The eight capture flops lie within about 50 um of their pins. Each
``fe_data`` lane passes the same buffer types, in the same count, as the
capture branch of ``fe_clk``, so that the data-minus-clock arrival tracks
across corners. The target is about -0.2 ns, the centre of the 1.6 / 1.6 ns
window, with a limit on the spread over the eight paths. The scan clock
mux passes a falling edge later than a rising one, which sets the falling
edge's paths apart from the rising edge's.

.. include:: integration_tables.rst
   :start-after: .. capture-start
   :end-before: .. capture-end

3.2 Insertion delays
--------------------

The top distributes ``core_clk`` to this block, the correlator bank and the
time base. For their balancing, the block is a sink whose registers and SRAM
clock pins lie one insertion delay behind its ``core_clk`` pin. The
``epoch`` path from the time base and the paths from ``irq`` and the status
outputs count from the block's mean arrival (section 2.2), so the clock
arrival at the time base's registers is balanced against that mean.
``fe_clk`` is balanced against nothing at the top, because its window is
defined at the block pins (section 2.1).

.. include:: integration_tables.rst
   :start-after: .. insertion-start
   :end-before: .. insertion-end

The nine SRAM clock pins among the sinks are timed with the load of the
macros' typical-only view, so their latencies are estimates.

4. Resets
=========

``core_rst_n`` and ``fe_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain (specification, section 5.3). Each must be held low for at least 16
periods of ``core_clk`` and 16 periods of ``fe_clk`` with both clocks
running, which is 244.4 ns at the nominal periods. In the scan shift mode the
synchronizers pass both ports straight through.

A reset of one domain alone has the effect below. The block empties the
crossing between the domains by a handshake, so that neither reset can
produce a false epoch or a stale snapshot word.

==================================  =================================  ==================================
Item                                ``core_rst_n`` alone               ``fe_rst_n`` alone
==================================  =================================  ==================================
Registers, run state, bank flags    cleared                            kept
Capture in progress                 aborted, bank invalid              aborted, ``IRQ_STATUS.lost`` set
Verify run in progress              aborted                            continues
Sample FIFO                         emptied                            emptied
Front-end filter and packer         keep running                       cleared, refilled after release
``reg_ack``, ``reg_rdata``          held                               unaffected
Table and snapshot memories         kept                               kept
==================================  =================================  ==================================

During a core reset an acknowledgement already given stays high until the
synchronized ``reg_req`` falls, and no new one rises. A request still high and
not acknowledged at the release is then served in full. After a front-end
reset the front end sees the capture enable again without host action.

5. Power
========

The block has one supply, VDD and VSS at 1.8 V. Its grid has met1 rails,
upright met4 straps and horizontal met5 straps in pairs, VDD below VSS, and
met5 carries no signal. The met5 straps are the block's supply pins. The top
joins them at their ends on the west and east edges, where its own grid
continues them, and may use met5 between them.

.. include:: integration_tables.rst
   :start-after: .. power-start
   :end-before: .. power-end

The macros have no characterized power. The sign-off power analysis takes
the SRAMs' typical-only Liberty and adds the power stated for each macro in
the specification, section 12, so the power and every drop figure above are
estimates.

6. Scan
=======

Every flip-flop is a scan flip-flop on one of eight chains. Chain 0 holds the
``fe_clk`` registers and chains 1 to 7 the ``core_clk`` registers, balanced
within 10% (specification, section 8). A chain that holds falling-edge
flops starts on one rising-edge flop and then takes its falling-edge flops,
so it shifts in one cycle fewer than it has flops; the scan table gives
both counts. In the shift mode ``scan_mode`` and ``scan_en`` are both high,
``scan_clk`` reaches every register through the clock muxes at the tree
roots, every clock gate is open and every reset synchronizer passes its port
straight through.

.. include:: integration_tables.rst
   :start-after: .. scan-start
   :end-before: .. scan-end

In the functional mode ``scan_mode`` and ``scan_en`` must be held low. The
constraints cover only the functional and the scan shift mode, and no other
combination of the two ports is timed.
