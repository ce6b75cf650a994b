.. ===========================================================================
.. design_review.rst : review findings on the plan and their coverage
.. ===========================================================================

=========================
FINIAL-CMV Design Review
=========================

1. Scope
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults shown by a failing case were kept. A
second review of the plan found cases S1 to S5, and a review of the changed
floorplan (unturned bank macros) found cases U1 to U7. Each finding below gives the
failing case, its severity, the fix now in the specification, and the
testbench run or flow run that covers it. Bench runs are named by their
plusargs (``test=workload`` and so on).

2. Findings
===========

The findings of the first review are listed in the table below.

====  ========  ==========================================  ==========================================  =====================================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  =====================================
R1    serious   Load, stream and write-back in sequence     Passes overlap: next-pass markers behind    ``test=workload`` (verify_cycles,
                take about 4,308 cycles for two passes,     a pass bit, shadow records, result          verify_passes, lanes) and the locked
                over 4,300                                  registers; statistic and write-back of      goal cycles_per_pass
                                                            pass k during pass k+1 (spec section 4)
R2    serious   Choosing LANES by cell count can give 4 or  Not adopted as proposed, because the        Locked goals cycles_per_pass and
                5 lanes and 3 passes, failing a fixed       requirement accepts 4 to 7 lanes. The       channels_before_last_pass; the trial
                4,300-cycle goal                            goals state the requirement's own formula   synthesis record in runs/
R3    serious   With only the FIFO head, a cycle spanning   Compare against the first two entries,      ``test=markers`` (adjacent markers at
                two adjacent marker chips files the second  pop up to two a cycle (spec 3.3)            a word boundary)
                as non-marker
R4    serious   Front-end pins at the west centre lie       Front-end pins and logic in the band above  CI floorplan check (pin sides,
                about 270 um behind bank A                  bank A                                      capture-flop distance)
R5    serious   Turned SRAMs' met4 ring bars run parallel   Macro grid with a met5 strap over each      CI unconnected-supply check; sign-off
                to met5 and no strap reaches them           met4 bar, joined in the channels            grid and macros checks
R6    serious   Root to bank A's clock corner is about      Scripted clkbuf_16 trunk, no gate on SRAM   Trial tree insertion measured at ss
                2.5 mm; any detour passes 3.0 ns            clocks or bank capture registers            by the project's clock report
R7    serious   A reset of one domain alone leaves the      Link hold handshake on the crossing         ``test=fe_reset``,
                FIFO and epoch toggle inconsistent and can  registers, fe_ready level, epoch accepted   ``test=core_reset``,
                complete a snapshot with a phantom word     only while fe_ready is seen (spec 5.3)      ``test=both_resets``
R8    serious   A host holding reg_req across a core reset  reg_ack and reg_rdata outside the core      ``test=core_reset`` (reset in every
                has a stale request taken as new            reset (spec 5.3, superseded by S5)          phase of a read and a write)
R9    minor     A self-test error on every word adds        One count on the first word of the next     ``test=phases`` (self-test on
                2,046 counts, a multiple of 3               pass, self-clearing (spec 3.4)              capture 1)
R10   minor     A window across the 10,230-chip period      Code-period count in each record; partial   ``test=markers`` (window across the
                takes markers from the wrong period         segment 639 defined (spec 3.1, 3.2)         wrap)
R11   minor     The epoch tag resolves only one decimated   Tag carries the 2-bit decimation phase;     ``test=phases`` (four captures, all
                sample                                      lanes correct by it (spec 2.4, 3.3)         four phases)
R12   minor     Doppler can put the last samples in chip    Samples past the window are not             ``test=markers`` (window end reached)
                1,024                                       accumulated (spec 3.3)
R13   minor     An asynchronous reset can change macro      Macro input registers have no asynchronous  ``test=core_reset`` (reset during
                inputs inside the setup and hold window     reset and go idle at the first edge         write-back and host table access)
R14   minor     Key and epoch data read live mix old and    Run copies taken at the start command       ``test=run_writes``
                new words
R15   minor     dout0 drives at most 27.6 fF, about 150 um  Repeaters within 150 um of each pin         Sign-off electrical check
R16   minor     Unused-port tie pins face the die edge      At least 10 um of routing margin there      Sign-off routing check
R17   minor     The scan clock mux delays a falling edge    Matched-edge cells in the capture branch;   Capture report at ss and ff
                about 0.2 ns more than a rising one         spread reported per edge and overall
====  ========  ==========================================  ==========================================  =====================================

The findings of the second review are listed in the table below.

====  ========  ==========================================  ==========================================  =====================================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  =====================================
S1    serious   Six channels starting at chip 10,229 need   A pass starts only when every lane's        ``test=markers`` (six channels at chip
                a second keystream block before chip 1;     markers cover its next 128 chips or its     10,229, one at a block's last chip);
                the stream starts first and misses markers  window (spec section 4); worst case about   verify_cycles of ``test=workload``
                silently                                    4,281 cycles with six lanes
S2    serious   Lanes correct the decimation phase but not  Packing restarts at the epoch sample, so    Every capture; ``test=phases``
                the epoch's sample position in the word;    sample 0 of word 0 is the epoch sample
                an authentic signal can fail                (spec 2.3, 2.4)
S3    serious   A front-end reset while armed clears the    Capture enable kept in the core domain and  ``test=fe_reset`` (front-end reset
                capture enable; the next epoch is accepted  passed as a level; fe_ready only once the   while armed, then a capture that
                and the writer waits forever                front end sees it again (spec 5.3)          completes)
S4    serious   fe_rst_n clears FIFO pointers that the      The front-end write pointer is held until   ``test=fe_reset`` (swept over a FIFO
                running core samples; a stale word can      the core has seen the reset and holds its   transfer and the epoch toggle)
                complete a snapshot                         own side (link hold, spec 5.3)
S5    serious   A core reset withdraws reg_ack while req    reg_ack and reg_rdata outside the core      ``test=core_reset``
                is high; a fast host's next write can be    reset; an ack given stays until req falls;
                taken as already acknowledged               no new ack during reset (spec 5.3)
====  ========  ==========================================  ==========================================  =====================================

The bank macros were turned 90 degrees in the first floorplan. Their met4
data pins then ran across met4's preferred direction, and the first detailed
route left 739 violations, 698 of them at those pins (run R4). The macros now
stand unturned (specification section 10.2), and the review of that change
found the cases listed in the table below.

====  ========  ==========================================  ==========================================  =====================================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  =====================================
U1    serious   With both quads in one orientation, bank    Bank A mirrored in y; both taps stand       scripts/clock_report.tcl on the
                A's tap lies 1,057 um west of the trunk     374 um either side of the trunk, and the    routed layout (3.0 ns at ss)
                and its far clock pin 3.38 mm from the      far pins of both quads 2.7 mm from the
                root; the 3.0 ns cap fails                  root
U2    serious   Every net between a data channel and the    Track budget given in section 10.2 (about   Global-route congestion check of the
                logic passes a gap or a die margin; the     78 nets a bank against about 340 vertical   route stage, which stops on overflow
                plan counts none                            tracks over all gaps and margins)           away from a macro edge
U3    minor     A 150 um dout0 wire on met3 alone is about  The limit is the 27.6 fF load; the flow's   Sign-off electrical check
                32 fF, over the 27.6 fF limit               repair holds each dout0 net to it           (capacitance)
U4    minor     addr0 and wmask0 have a 0.04 ns slew limit  The pins are held to the SDC's limit and    Sign-off timing check, with the
                that no cell meets                          listed as macro pins in sign-off            macro pins listed
U5    minor     Bank A's west column faced its live         Bank A mirrored in y (U1); only port 1      scripts/check_floorplan.tcl (bank_a,
                control pins, clk0 among them, onto the     tie pins face the die edges                 tie_margin)
                13.8 um die margin
U6    minor     addr1[8:7] lie on the data edge and the     Tie cells are placed beside each pin by     Sign-off DRC and LVS on the routed
                lower row's clk1 and addr1[1:0] face the    the flow's tie repair; the south margin     layout
                south margin                                keeps 13.6 um
U7    minor     The block takes the whole 3% drop, and      The locked limit of 3% per rail is this     Sign-off IR-drop check
                the channel rows are fed only through       level's; the met5 pairs at 27.2 um cross
                long met1 rails                             the channels too (four pairs each)
====  ========  ==========================================  ==========================================  =====================================

The runs of the changed floorplan (runs/README.rst, R5 and S3) exercised
each case. The core_clk insertion at ss was 2.874 ns on the routed layout
(U1), global routing left no overflow (U2), the sign-off electrical check
failed on slew and capacitance at nets of the sequencer and of lane 3
but at no dout0 net (U3), timing passed with the macro pins listed (U4),
the floorplan check passed bank_a and tie_margin (U5), DRC and LVS were
clean (U6), and the static drop was 0.23% (U7, an estimate).

