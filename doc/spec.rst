.. ===========================================================================
.. spec.rst : FINIAL-CMV block specification
.. ===========================================================================

=========================================
FINIAL-CMV Chimera Marker Replay Verifier
=========================================

1. Overview
===========

FINIAL-CMV checks the Chimera markers of the GPS L1C pilot for up to twelve
tracked channels. At each armed epoch it captures 1 ms of front-end samples
into a snapshot memory. A verify run then replays that snapshot once for each
channel in four parallel replay lanes. Each lane wipes off the carrier,
applies the pilot code with its BOC(1,1) subcarrier, and correlates marker
chips and non-marker chips in separate I/Q accumulators. Marker chip positions
and values come from an AES-128 keystream in counter mode, under the fast key
that the host loads. A shared statistic unit projects the marker correlation
onto the prompt correlation of the tracking loop and compares it with a
threshold.

The block is one flat level, ``finial_cmv``, in sky130hd with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The register-transfer design is
SystemVerilog. Ports and registers are listed in the interface description
(doc/interface.rst); this document gives the function, the clocks and resets,
the memories and the physical plan.

The main figures are given in the table below.

=============================  ======================================
Item                           Value
=============================  ======================================
Core clock                     75 MHz (13.333 ns)
Front-end clock                65.472 MHz, both edges (15.273 ns)
Front-end sample rate          65.472 MS/s, 4-bit I and 4-bit Q
Snapshot                       1 ms, 16,368 samples, 2,046 words
Channels                       12
Replay lanes (``LANES``)       4 (accepted range 4 to 7)
Verify time, 12 channels       ceil(12 / LANES) passes, at most
                               2,150 cycles a pass
Memories                       9 x 512 x 32 single-port use
=============================  ======================================

2. Data flow
============

2.1 Front-end capture
---------------------

The front end drives four data lanes ``fe_data[3:0]`` and the forwarded clock
``fe_clk``. One complex sample is carried per ``fe_clk`` period. The 4-bit I
value is presented around the rising edge and the 4-bit Q value around the
following falling edge, one bit per lane (lane k carries bit k). Both values
are two's complement, -8 to 7.

``fe_capture`` captures I on the rising edge and Q on the falling edge. The
falling-edge flops are retimed to the rising edge, so that each rising edge
delivers one sample pair ``x[n] = (I, Q)`` to the decimator. Sample pair
``x[n]`` consists of the I bits captured at a rising edge and the Q bits
captured at the falling edge that follows it.

Sample numbering starts when the front-end logic leaves reset. ``fe_rst_n``
is released through a two-flop synchronizer. ``x[0]`` is the pair whose I
bits are captured at the first rising edge at which the synchronizer output
is high, and ``n`` counts up by one at every rising edge after that. When
``fe_rst_n`` rises between two rising edges, that is the third rising edge
after it.

2.2 Decimation filter
---------------------

``fe_decimator`` is an 8-tap FIR filter decimating by 4, applied to I and Q
separately. The coefficients are symmetric:

.. math::

   h = [1, 3, 6, 8, 8, 6, 3, 1]

Output sample ``m`` is

.. math::

   y[m] = \sum_{k=0}^{7} h[k] \, x[4m + k]

The result lies between -288 and 252 and is kept exactly (10-bit two's
complement). The output rate is 16.368 MS/s, sixteen samples per chip of the
1.023 MHz code.

2.3 Requantization and packing
------------------------------

``fe_packer`` requantizes each filtered value to two bits, sign and
magnitude, with a threshold of 40:

=====================  ===========  ==================
Filtered value ``y``   Code (s, m)  Value
=====================  ===========  ==================
y >= 40                (0, 1)       +3
0 <= y < 40            (0, 0)       +1
-40 < y < 0            (1, 0)       -1
y <= -40               (1, 1)       -3
=====================  ===========  ==================

A sample is a 4-bit nibble ``{I_s, I_m, Q_s, Q_m}`` (bit 3 to bit 0). Eight
samples form one 32-bit word, sample ``j`` in bits ``[4j+3:4j]``, so that
sample 0 is the least significant nibble.

Packing runs only during a capture and restarts at the epoch sample, so that
sample 0 of word 0 of every snapshot is the epoch sample (section 2.4). A
capture is exactly 2,046 words.

2.4 Epoch and snapshot tag
--------------------------

The time base pulses ``epoch`` (high for at least one ``core_clk`` cycle,
synchronous to ``core_clk``). The block reacts to its rising edge. When the
block is armed, capture is enabled, the front end is ready and a bank is free,
the core accepts the epoch and toggles the epoch signal to the front end.

The front end passes the toggle through a two-flop synchronizer. Let ``x[n_e]``
be the sample whose I bits are captured at the first rising edge at which the
synchronizer output shows the new value. The epoch sample is the first
decimated output whose filter window starts at or after ``n_e``:

.. math::

   m_e = \lceil n_e / 4 \rceil, \qquad \varphi = 4 m_e - n_e \in \{0, 1, 2, 3\}

Measured at the ports, ``x[n_e]`` is the sample whose I half is captured at
the third rising edge of ``fe_clk`` after the first ``core_clk`` rising edge
that samples ``epoch`` high. When an ``fe_clk`` edge lies within about 0.5 ns
of that ``core_clk`` edge, ``n_e`` can be one later or earlier. The tag ``(m_e mod 2^30, phi)`` is passed to
the core with the snapshot and can be read in ``SNAPSHOT_TAG``. The replay
lanes correct their starting code and carrier phase by ``phi`` (section 3.4),
because sample 0 lies ``phi`` front-end samples after the epoch.

2.5 Sample FIFO
---------------

``sample_fifo`` is an eight-word asynchronous FIFO of 32-bit words, written on
``fe_clk`` and read on ``core_clk``, with Gray-coded pointers passed through
two-flop synchronizers. For every capture the front end writes one tag word,
``{m_e[29:0], phi[1:0]}``, followed by the 2,046 sample words. At 2.046 Mwords/s
one word arrives every 36.7 core cycles, so the FIFO never fills while the
core is running.

2.6 Snapshot writer
-------------------

``snapshot_writer`` keeps the tag word with the write bank and stores the
2,046 words into that bank, word ``w`` at macro ``w / 512`` of the bank,
row ``w mod 512``. When the last word is written the bank holds a valid
snapshot, becomes the newest snapshot, and ``IRQ_STATUS.snapshot_done`` is
set. ``SNAPSHOT_TAG`` then shows its tag.

Two banks, A and B, of four macros each hold snapshots. A capture always goes
to the bank that does not hold the newest snapshot, overwriting an older one.
If that bank is being replayed at the epoch, the epoch is not accepted and
``IRQ_STATUS.overrun`` is set. A snapshot stays valid after it is verified, so
the host can verify it again with other settings.

A capture that is cut short (capture disabled, a front-end reset, or the
front end no longer ready) is aborted. The bank is then invalid and
``IRQ_STATUS.lost`` is set. When the capture enable is cleared, the front end
still sends the rest of the capture's 2,047 words, and the core discards
them. Until they have passed (at most 1 ms), an armed epoch is flagged
``lost``. A reset of either domain ends the discard. An armed epoch that
finds the front end not ready also sets ``lost``.

2.7 Snapshot reader and broadcast
---------------------------------

During a replay pass ``snapshot_reader`` reads one word per cycle from the
replay bank, words 0 to 2,045 in order. Read data of the macros arrives after
the falling edge of the clock, so each bank has a 4:1 read mux and a capture
register beside its macros, with half a cycle (6.67 ns) from the falling edge
to that register. A second register, the broadcast register, drives the word
to every lane.

3. Marker verification
======================

3.1 Channel table
-----------------

The channel table is one 512 x 32 macro. Words 0 to 383 hold twelve 32-word
code windows, words 384 to 503 hold twelve 10-word channel records, and words
504 to 511 are unused. The layout of a record is given in the interface
description, section 4.

The code window of channel ``c`` (words ``32c`` to ``32c + 31``) holds 1,024
pilot code chips. Window chip ``k`` is bit ``k mod 32`` of word
``32c + k / 32``. Window chip 0 is the chip ``c0`` named in the channel
record, and window chip ``k`` is absolute chip

.. math::

   g(k) = (c_0 + k) \bmod 10230

of code period ``P + \lfloor (c_0 + k) / 10230 \rfloor`` (modulo 2^32), where
``P`` is the code-period count of the record. A code bit of 1 stands for a chip of -1.

3.2 Marker keystream
--------------------

Markers come from AES-128 (FIPS 197) in counter mode under the 128-bit fast
key ``KEY0`` to ``KEY3``. ``KEY0[31:24]`` is key byte 0 and ``KEY3[7:0]`` key
byte 15. For channel PRN ``p``, code period ``P`` and block index ``b`` the
counter block is, byte 0 first:

============  ======================================
Bytes         Content
============  ======================================
0             PRN ``p``
1 to 4        code period ``P``, most significant first
5 to 6        block index ``b``, most significant first
7 to 10       ``EPOCH_DATA``, most significant first
11 to 15      0
============  ======================================

The code period of 10,230 chips is divided into segments of 16 chips. Segment
``s`` (0 to 639) covers chips ``16s`` to ``16s + 15``. The last segment, 639,
covers only chips 10,224 to 10,229. Segment ``s`` takes byte ``s mod 16`` of
the keystream block ``b = s / 16`` (0 to 39). Bits 3 to 0 of that byte give the
marker position ``q`` and bit 4 the marker chip value ``v`` (1 stands for -1);
bits 7 to 5 are unused. The segment has exactly one marker chip, at chip
``16s + q``, except that segment 639 has none when ``q >= 6``.

A marker chip replaces the pilot code chip. Adjacent chips can both be markers
(position 15 of one segment and position 0 of the next).

3.3 Replay lane arithmetic
--------------------------

Each lane replays one channel over the whole snapshot, eight samples per
cycle. The channel record gives the integer chip ``c0``, the chip fraction
``f`` and code rate ``R`` (both in units of 2^-16 chip, ``R`` per sample), the
carrier phase ``theta`` and carrier rate ``C`` (units of 2^-32 cycle, ``C``
per sample, two's complement).

For snapshot sample ``n = 8w + j`` (word ``w``, sample ``j``), with the tag
phase ``phi``:

.. math::

   F_0 = f + \lfloor \varphi R / 4 \rfloor, \qquad
   \mathrm{cp}(n) = F_0 + n R, \qquad
   k(n) = \lfloor \mathrm{cp}(n) / 2^{16} \rfloor, \qquad
   h(n) = \mathrm{bit}_{15}(\mathrm{cp}(n))

.. math::

   \theta_0 = (\theta + \lfloor \varphi C / 4 \rfloor) \bmod 2^{32}, \qquad
   \theta(n) = (\theta_0 + n C) \bmod 2^{32}, \qquad
   p(n) = \theta(n)[31:29]

``R`` and ``f`` are unsigned. ``F_0`` can exceed 2^16, so that sample 0 can
already lie in window chip 1. ``k(n)`` is the window chip of the sample and
``h(n)`` its half-chip. The
floor of ``phi C / 4`` is taken on the signed product. Sines and cosines come
from an eight-entry table, with ``p`` in steps of 45 degrees and the values at
the middle of each step:

===  ===  ===  ===  ===  ===  ===  ===  ===
p    0    1    2    3    4    5    6    7
===  ===  ===  ===  ===  ===  ===  ===  ===
cos  2    1    -1   -2   -2   -1   1    2
sin  1    2    2    1    -1   -2   -2   -1
===  ===  ===  ===  ===  ===  ===  ===  ===

With sample values ``I, Q`` in {-3, -1, 1, 3}, the wiped-off sample is

.. math::

   I' = I \cos p + Q \sin p, \qquad Q' = Q \cos p - I \sin p

The replica sign is ``s = s_c s_b``. ``s_c`` is -1 when the chip value is 1
(the marker value ``v`` for a marker chip, the code bit otherwise) and ``s_b``
is -1 in the second half of the chip (``h = 1``), the BOC(1,1) subcarrier.
BOC(6,1) chips of the pilot are treated as BOC(1,1).

A sample with ``k(n) >= 1024`` lies past the window and is not accumulated.
Every other sample adds ``s I'`` and ``s Q'`` to the marker accumulators
``MI, MQ`` when chip ``k(n)`` is a marker chip, and to the non-marker
accumulators ``NI, NQ`` otherwise.

Each accumulator is 20 bits, two's complement. ``|I'|`` and ``|Q'|`` are at
most 9, so 16,368 samples reach at most 147,312, within the 19 bits that a
20-bit signed register holds, and no accumulator can overflow in a pass. The
code rate of a tracked channel lies between 4,000 and 4,200 (nominal 4,096),
so a 1,024-chip window holds at most 66 marker chips of at most 17 samples, and
``|MI|`` and ``|MQ|`` stay below 10,100. The marker values are saturated to 16
bits where they are stored or multiplied. ``R`` must not exceed 4,200. A
channel with a higher rate has undefined results.

3.4 Residue check
-----------------

Each accumulator carries a 2-bit mod-3 residue, the residue code of arithmetic
described in Crisan, "Control of processing operations in digital measurement
systems", chapter 4. Each addend's residue is computed from the addend, the
residues of the eight addends of a cycle are summed mod 3, and the sum is added
to the accumulator's residue mod 3. At the end of the pass the residue of the
accumulator value (the residue of the signed value, 0 to 2) is compared with
the carried residue. A mismatch in any of a channel's four accumulators sets
that channel's fault flag. The fault flag is also set when the lane reaches a
chip before its markers or its code word have arrived, and on every pass with
``R`` above 9,362, where the eight samples of a word can span three chips.

The residue self-test bit ``CTRL.residue_test`` adds one count to lane 0's
``MI`` on the first word of the next pass that starts after it is set, without
updating the residue, and then clears itself. That channel's fault flag is then
set and its ``MI`` exceeds the model by one. The statistic and the stored
marker value use the changed ``MI``. A count added on every word would
add 2,046, a multiple of 3, and go unseen.

3.5 Statistic
-------------

``stat_unit`` has one 16 x 16 signed multiplier with two pipeline stages. For
each channel it forms the projection

.. math::

   P = \mathrm{sat}_{16}(MI) \cdot I_p + \mathrm{sat}_{16}(MQ) \cdot Q_p

where ``I_p, Q_p`` are the prompt correlations of the channel record. ``P`` is
kept to 33 bits. The channel's alarm flag is set when ``P < T``, where ``T`` is
``THRESHOLD`` sign-extended. An authentic signal gives a large positive ``P``.

3.6 Results
-----------

At the end of its pass each lane copies its accumulators, residues and fault
flag into a result register. The statistic and the write-back of the four
result words (interface description, section 4) run during the next pass, or
after the last pass. ``ALARM`` and ``FAULT`` collect the channels' flags. Bits of channels that
are not in the run are 0.

4. Verify run and throughput
============================

``CMD.start`` starts a verify run on the newest valid snapshot. At the start
the key, ``EPOCH_DATA``, ``THRESHOLD`` and ``CHANNEL_MASK`` are copied into run
registers, so that host writes during the run change
only the staged values. The bank being replayed is protected from captures
until the run ends.

The enabled channels are taken in ascending order, ``LANES`` to a pass; lane
``i`` of a pass gets the ``i``-th channel of that pass. With all twelve
enabled, ``ceil(12 / LANES)`` passes run. ``PASSES`` reports the passes of the
last completed run and ``ID.lanes`` the lane count.

A pass streams the 2,046 words once past all lanes. Passes overlap:

- During pass ``k`` the sequencer loads the records of pass ``k + 1`` into
  shadow registers of the lanes, and the marker generator fills each lane's
  next-pass marker queue, which holds 10 markers, for pass ``k + 1``.
- A pass starts only when every lane's markers are known for at least its
  next 128 chips (or up to the end of its window). A window that starts in
  the second half of a keystream block or near the end of a code period can
  therefore wait for a second block.
- At the end of a pass each lane moves its results into its result register,
  so the statistic and write-back of pass ``k`` run during pass ``k + 1``.

At pass start the next-pass queue becomes the lane's current queue, which
holds 16 markers and asks for more once it holds 10 or fewer. The marker
generator serves the lanes in turn, those of the current pass first. A lane
advances at most 8 x 4,200 / 65,536, about 0.51 chip a cycle, and one that
asks for markers waits at most for two blocks of its own, each behind one
block of every other lane and two blocks already in flight, about
(2 x ``LANES`` + 4) x 11 cycles (198 cycles or 102 chips with seven lanes).
That is less than the 128 chips known at pass start and the 135 chips or
more that 10 queued markers cover (16 x 10 - 15, less 10 where the 6-chip
last segment of a code period is among them), so these sizes hold for every
``LANES`` from 4 to 7 with ``R`` up to 4,200.

The AES core takes 11 cycles a block, and a lane needs at most two blocks
before its first pass. Passes follow each other every 2,047 cycles (2,046
words and one idle cycle), and after the last pass the statistic takes 5
cycles a lane. A run with any channel mask therefore ends (``verify_done``)
at most 27 x ``LANES`` + 2,047 x ``PASSES`` + 40 cycles after the cycle that
takes ``CMD.start``. The longest runs of the pass-timing bench
(``make pass_timing``, 168 runs for each lane count, run W2 of the run
table) are listed below, in cycles from that cycle. The bench also fails
where a lane comes within 26 chips of the end of its known markers, the
128 chips less the wait above.

=========  ========  ======  ================  =====  =====
``LANES``  Channels  Passes  First pass start  Run    Bound
=========  ========  ======  ================  =====  =====
4          1         1       43                2,102  2,195
4          12        3       109               6,277  6,289
7          1         1       44                2,103  2,276
7          7         1       172               2,261  2,276
7          12        2       172               4,298  4,323
=========  ========  ======  ================  =====  =====

With the four lanes of this design twelve channels thus take about 2,092
cycles a pass, and 2,149 with seven lanes. The goal holds the cycles per pass
to 2,150 and the passes to ceil(12 / LANES).

Completion sets ``IRQ_STATUS.verify_done`` and clears ``STATUS.busy``.
``CMD.start`` while busy or with no valid snapshot is ignored.

5. Clocks, modes and resets
===========================

5.1 Clocks
----------

The clocks are named as in the constraints.

==========  =============  ===========  ===========================  =======================
Clock       Source         Period (ns)  Uncertainty setup/hold (ns)  Use
==========  =============  ===========  ===========================  =======================
core_clk    port core_clk  13.333       0.4 / 0.05                   all core units
fe_clk      port fe_clk    15.273       0.3 / 0.05                   capture, filter, packer
fe_vclk     virtual        15.273       0.3 / 0.05                   launch of fe_data
scan_clk    port scan_clk  40.0         0.4 / 0.05                   scan shift
==========  =============  ===========  ===========================  =======================

The ``fe_clk`` period is written as 15.273 ns, slightly shorter than
1 / 65.472 MHz, so that the constraints are never easier than the requirement.

5.2 Modes
---------

In the functional mode (``func``) ``scan_mode`` and ``scan_en`` are 0. In the
scan shift mode (``shift``) both are 1, ``scan_clk`` reaches every register
through the clock muxes at the roots of the two trees, and every reset
synchronizer passes its port straight through.

5.3 Resets
----------

``core_rst_n`` and ``fe_rst_n`` are asynchronous, active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own domain.
Each must be held low for at least 16 periods of ``core_clk`` and 16 periods of
``fe_clk``, with both clocks running. That covers the crossing handshake below
(at most 4 core and 4 front-end periods), the release synchronizers, and the
register-port synchronizer.

A reset of one domain alone has the following effect.

==================================  =================================  ==================================
Item                                ``core_rst_n`` alone               ``fe_rst_n`` alone
==================================  =================================  ==================================
Registers, run state, bank flags    cleared                            kept
Capture in progress                 aborted, bank invalid              aborted, ``lost`` set
Verify run in progress              aborted                            continues
Sample FIFO                         emptied on both sides              emptied on both sides
Front-end filter and packer         keep running, capture aborted      cleared, refilled after release
``reg_ack``, ``reg_rdata``          held (see below)                   unaffected
Table and snapshot memories         contents kept                      contents kept
==================================  =================================  ==================================

The crossing registers are emptied by a handshake rather than by either reset
directly. A domain that enters reset, or sees the other domain enter reset
through a two-flop synchronizer, raises a link hold. The core side holds its
read pointer, its copy of the write pointer and the epoch receiver at zero
while ``core_rst_n`` is low or the synchronized ``fe_rst_n`` is low. The front
end holds its write pointer and its copy of the read pointer at zero only once
it sees the core's link hold through its own synchronizer. In this way the
write pointer seen by the core never jumps while the core is running, and no
stale word can complete a snapshot. The epoch toggle is never cleared; the
receiver tracks it without reacting while the link is held, so that neither
reset can produce a false epoch. The crossing registers are cleared directly
only while both resets are low.

The capture enable lives in the core and reaches the front end as a level.
``fe_ready`` is high when the front end is out of reset, the filter has
received its first eight samples since reset, the front end sees the capture
enable, and the link is not held. The core accepts an armed epoch only while
it sees ``fe_ready``. After a front-end reset the enable is therefore seen
again without host action.

No port accepts a transfer while the logic behind it is in reset. ``reg_ack``
and ``reg_rdata`` and the request synchronizer are cleared only while both
resets are low. During a core reset an acknowledgement already given stays
high until the synchronized ``reg_req`` falls, and no new acknowledgement
rises. A request that is still high and not acknowledged when the reset ends
is then served in full. The host never sees ``reg_ack`` fall while it holds
``reg_req`` high.

6. Memories
===========

All nine memories are ``sky130_sram_2kbyte_1rw1r_32x512_8``, instantiated only
in the wrapper ``sram_512x32``. Only port 0 is used; port 1 is tied inactive,
because a bank is either filled or replayed, never both at once.

==================  =====  ===================================  =========================================
Memory              Count  Contents                             Port 0 traffic
==================  =====  ===================================  =========================================
Snapshot bank A     4      snapshot words 0 to 2,047            one write per 36.7 cycles while filling,
                                                                one read per cycle while replaying
Snapshot bank B     4      the other snapshot                   as bank A
Channel table       1      code windows, records, results       host, pass load, code fetch, write-back
==================  =====  ===================================  =========================================

The registers that drive a macro's inputs have no asynchronous reset, so that a
core reset never changes ``csb0``, ``web0``, ``addr0`` or ``din0`` inside the
macro's setup and hold window. They return to idle at the first clock edge in
reset. ``dout0`` can drive only 27.6 fF, so each read bit is buffered within
about 150 um of its pin.

The channel table port is shared by lane code fetch (about one word per 64
cycles a lane), pass load and write-back, and host access, in that order of
priority. The outcome of each collision is given in the interface
description, section 5.

7. Clock-domain crossings
=========================

The crossings below are the only ones in the design. Every crossing path is
bounded by ``set_max_delay`` of at most 13.333 ns with ``-ignore_clock_latency``
and by ``set_false_path -hold``.

================  ==============  ==============================  ===========================================
From              To              Signal                          Scheme
================  ==============  ==============================  ===========================================
fe_clk            core_clk        sample words                    FIFO, Gray write pointer, two-flop synchronizer
core_clk          fe_clk          FIFO read pointer               Gray, two-flop synchronizer
core_clk          fe_clk          epoch toggle                    toggle, two-flop synchronizer
core_clk          fe_clk          capture enable                  level, two-flop synchronizer
core_clk          fe_clk          link hold                       level, two-flop synchronizer
fe_clk            core_clk        ``fe_ready``                    level, two-flop synchronizer
fe_clk            core_clk        tag word                        through the FIFO
``fe_rst_n``      core_clk        front-end reset seen            level, two-flop synchronizer
``reg_req``       core_clk        request                         two-flop synchronizer
``reg_addr``      core_clk        address and data                held from ``reg_req`` until ``reg_ack``
core_clk          outside         ``reg_ack``, ``reg_rdata``      registered, ``reg_rdata`` before ``reg_ack``
================  ==============  ==============================  ===========================================

8. Test
=======

Every flip-flop is a scan flip-flop on one of eight chains. Chain 0 holds the
``fe_clk`` domain, and chains 1 to 7 hold the ``core_clk`` registers,
stitched by placement and balanced within 10%. Within a chain the
falling-edge flops come first, after one rising-edge flop at the head: the
tester drives ``scan_in`` against the rising edge of ``scan_clk``, and a
falling-edge head would leave the wire from the south edge half a period.
The step from that head to the first falling-edge flop passes a bit within
one period, so such a chain shifts in one cycle fewer than it has flops;
the scan shift check reads each chain's cycle count from its trace.
No chain ends on the first stage of a synchronizer. Clock gates
(``sky130_fd_sc_hd__sdlclkp`` in the wrapper ``clock_gate``) take ``scan_en``
on their test enable. The scan ports exist in the register-transfer design
from the start, with ``scan_out`` tied low until insertion.

8.1 Reset tests
---------------

The runs of the top-level bench (tb/finial_cmv_tb.sv) below cover the resets
of section 5.3, each reset held for its minimum length of 16 ``fe_clk``
periods (244.4 ns, 18.3 ``core_clk`` periods).

=====================================  ============  ==================================================
Case                                   Run           Stimulus and check
=====================================  ============  ==================================================
Core reset alone, in traffic           core_reset    in each phase and half cycle of a register access,
                                                     in a capture, in a run: registers cleared, capture
                                                     and run aborted, ``reg_ack`` held
Front-end reset alone, in traffic      fe_reset      in a capture, in a verify run, in each half cycle
                                                     of a register access: ``lost``, run completes with
                                                     the model's results, registers and port kept
Request in first cycle after a reset   core_reset,   a read and a write raised within 5 ns of each
                                       fe_reset,     reset's release; a request raised during the
                                       both_resets   reset is served in full after it
Minimum length, each alone             core_reset,   every pulse alone at the minimum, from power-up on
                                       fe_reset
Minimum length, both together          both_resets   together, and the core reset 4 ``fe_clk`` periods
                                                     before to 4 after the other, in half periods
Random start state                     all three     power-up from the simulator's state: core reset
                                                     then front-end reset alone (core_reset), the
                                                     reverse (fe_reset), both (both_resets), then reset
                                                     values and a capture; run_bench.sh with RUN_ARGS
                                                     ``+verilator+rand+reset+2 +verilator+seed+N`` or
                                                     ``+verilator+rand+reset+1``; in both_resets six
                                                     random states of the bench's own, each ended by a
                                                     reset of random kind
Sample FIFO word transfer              all three     reset in each of 40 core cycles, 300 to 339 into a
                                                     capture; a later capture matches the model
Epoch toggle transfer                  all three     reset 0.5 ns to 7.5 ``fe_clk`` periods after the
                                                     epoch, in half periods; no false epoch, and a
                                                     later capture has the predicted tag
Link-hold handshake                    both_resets   the two resets apart as above, 400 to 416 cycles
                                                     into a capture
Register-port synchronizer             all three     reset 0 to 8.5 cycles after ``reg_req`` rises, in
                                                     half cycles, for a read and for a write
=====================================  ============  ==================================================

The bench cannot see clock gates. The unit bench tests/unit/top/run_gates.sh
runs top-level tests and checks that each unit clock stops while its unit is
idle: the lane and statistic clocks while ``busy`` is low, the marker clock
while ``busy`` is low and no keystream block is in flight.

In scan mode (section 5.2) a reset port acts on its domain's registers with
``scan_clk`` stopped, so that a tester sets the state without clock edges.
The unit bench tests/unit/capture/run_scan_reset.sh holds two copies of the
``fe_clk`` front end (reset synchronizer, capture, filter, packer) with
``scan_mode`` high and ``scan_en`` low, resets one with two clock edges
inside the pulse and the other with none, 32 times after random traffic,
and checks that the pushed words, the filled flag and the sample count
agree in every cycle after each reset.

Mutants that no run catches are examined by unit-level proofs in
tests/formal, each a miter of the unit against its mutated copy with every
clock and reset free, together with a control mutant that must fail.

9. Units and pipeline
=====================

The units are listed in data-flow order with their clock, the plan's estimate
and the synthesized count. One lane with its marker FIFO is about 15% of the
synthesized block, so ``LANES`` moves the size most. It was set from the
first synthesis to the count in the range 4 to 7 that comes nearest 38,000
synthesized cells. Every count synthesized well above that (84,666 cells with
four lanes, 113,372 with six), so ``LANES`` is 4 (the trial synthesis record
in runs/ gives each count). The synthesized counts are those of the flow's
synthesized netlist of the frozen RTL, taken from the units report of the
floorplan stage and rounded. The six capture units share one instance
(``u_capture``, 4,077 cells) and are given by module from the synthesis
statistics of the same netlist.

=================  ==================  ===================================================  ==========  ===========
Unit               Clock               Function                                             Plan        Synthesized
=================  ==================  ===================================================  ==========  ===========
fe_capture         fe_clk              DDR capture, rising and falling flops, retiming      100         20
fe_decimator       fe_clk              4:1 decimating FIR on I and Q                        1,800       1,370
fe_packer          fe_clk              requantization, packing, epoch tag                   300         460
sample_fifo        fe_clk / core_clk   8-word asynchronous FIFO, Gray pointers              600         1,630
link_control       fe_clk / core_clk   link hold handshake, crossing resets                 50          40
snapshot_writer    core_clk            epoch acceptance, 2,046-word store, bank flags       300         550
snapshot_reader    core_clk            bank macro inputs, 4:1 read mux and capture          900         1,310
                                       register per bank, broadcast register
marker_gen         core_clk            AES-128 counter mode, one round a cycle, markers     9,500       18,060
marker_fifo        core_clk            per-lane marker chips in chip order                  350 each    2,270 each
replay_lane        core_clk            carrier and code phases, wipe-off, four              3,300 each  9,790 each
                                       accumulators with mod-3 residues
stat_unit          core_clk            16 x 16 multiplier, projection, threshold            1,500       3,030
reg_port           core_clk            four-phase handshake, registers, interrupt           1,200       1,450
sequencer          core_clk            passes, table arbitration, write-back                800         3,770
others             core_clk / fe_clk   clock gates and muxes, reset synchronizers,          not listed  80
                                       SRAM wrappers, top-level cells
Total                                                                                       31,650      80,031
=================  ==================  ===================================================  ==========  ===========

The corrected planned size of the four-lane design is about 76,000 cells,
against the requirements' estimate of about 38,000, and the current RTL
synthesizes to 80,031. The four lanes with their marker FIFOs take 48,252 of
these cells against the plan's 14,600, and the marker generator 18,062
against 9,500. A marker FIFO takes about 2,270 cells, most of them in its 26
entries of 11 bits and their read multiplexers.

Of a lane's 9,796 cells (Trial synthesis and lane count, section Cells of
one lane), the eight
exact 32-bit carrier phases take 2,624, the adder trees with their mod-3
residues 2,723 and the code phase with its window lookup 1,354, and 647 of
its 777 registers load under an enable. The plan's 3,300 cells a lane became
about 9,800 because the synthesis settings chosen for speed at the slow corner
leave out the ripple-adder map and the enable flops, so these adders and the
enable muxes are built from many small NAND, inverter and OAI cells.

A lane's pipeline runs from the broadcast register through the eight sample
phases (base phase plus registered multiples of the rates), the sine and
cosine table and wipe-off with the chip and subcarrier signs, the marker
select against the first two FIFO entries, two 8-input adder trees per
accumulator class, and the accumulate and residue update. The AES round and
its key-schedule step take one cycle each block round (11 cycles a block).

10. Floorplan
=============

10.1 Outline
------------

The block is a rectangle of 1.2:1, width to height, at 46% starting
utilization, where utilization is the standard-cell area of the synthesized
netlist plus the macro area, over the core area. Each macro is 683.1 x
416.54 um, so the nine macros take 2.561 mm2. With the planned 0.45 mm2 of
cells the core is about 6.55 mm2, 2.80 mm wide and 2.34 mm tall. The outline
is computed by the floorplan script from the synthesized netlist and is fixed
at RTL freeze (flow/outline.tcl).

The outline is that of the netlist of the RTL frozen at commit 311aa52, at
46.02% starting utilization, and is listed below. After freeze, an RTL change
needs a reason from a report, a review or a failing test. The current RTL
(commit 47099b5) starts at 46.47% on the same outline (0.490 mm2 of cells).

=========================  ========================  ====================
Item                       Size                      Area
=========================  ========================  ====================
Die                        2,837.28 x 2,363.68 um    6.706 mm2
Core                       2,809.68 x 2,336.48 um    6.565 mm2
Core margin                13.8 um (x), 13.6 um (y)  n/a
Starting utilization       46.02%                    0.460 mm2 of cells
=========================  ========================  ====================

10.2 Placement of macros and units
----------------------------------

The arrangement follows the data flow.

- The two snapshot banks stand along the south edge as two quads, bank A at
  the south-west and bank B at the south-east. Each quad has two columns of
  two unturned macros, 1,379 um wide and 955 um tall. In each column the
  lower macro's data edge faces up and the upper one's down, onto a
  horizontal data channel of 122 um between the rows (bank B: MX below, R0
  above; bank A mirrored in y: R180 below, MY above). Both columns of a quad
  keep the same orientation, so that bit ``i`` of the two columns lies 696 um
  apart for every bit. Each bank's read mux, capture register and input
  registers sit in its data channel, so that no snapshot read wire is longer
  than about 0.4 mm.
- Bank A's west column stands at the west core edge and bank B's east column
  at the east core edge. The columns of a quad are 12.88 um apart, and the
  quads 51.52 um apart. The port 0 control pins (on a short edge, within
  185 um of the data edge) of every bank macro face one of these three gaps,
  and only port 1 tie pins face the die edges. The middle gap carries the
  core_clk trunk to both data channels and the scan ports, and keeps rows for
  the trunk stages. Every net between a data channel and the logic above
  passes through a gap or a die margin, because the macros obstruct met1 to
  met4. Per bank about 46 nets enter (write data, address, selects) and 32
  leave (the capture register), against about 170 vertical tracks in the
  middle gap, 40 in each narrow gap and 45 in each die margin.
- The channel table stands at the north edge beside the register-port pins,
  with its capture register at its data edge.
- The replay lanes occupy the band above the two quads, around
  the broadcast register. marker_gen and the marker FIFOs lie west of the
  lanes, and stat_unit, sequencer and reg_port north of them near the table.
- The front-end pins and logic lie on the west edge in the band above bank A,
  between about 1.6 and 2.0 mm up, with the eight capture flops within about
  50 um of their pins.

Macros keep a 10 um halo and sit on the placement grid, and no row reaches
into a halo. Where unused-port tie pins face the die edge, at least 10 um of
routing margin is left. The macros stand unturned because the data pins of a
turned macro are met4 stubs across the preferred direction of met4, which the
detailed router could not reach cleanly (698 of 739 violations of the first
routed layout lay at those pins). Pins are placed by script on met2 and met3,
on the edges given in the interface description.

11. Clock trees
===============

``core_clk`` enters at the midpoint of the north edge, passes its scan clock
mux and feeds one tree over the logic and all nine macro clock pins. From the
north midpoint to the far clock corner of a bank quad is about 2.5 mm. The
mux, four clkbuf_16 stages of the trunk, a unit gate and a leaf buffer give
about 2.8 ns at ss and 2.9 ns with the 5% derate, inside the 3.0 ns cap only
if the trunk runs straight. The trunk is therefore built by script from the
root down the middle gap and along each data channel to a tap at the centre
of the quad's four macro clock pins, and to the logic regions. One
clkbuf_16 behind the mux drives the roots and the unit clock gates. Unit
clock gates sit beside it at the heads of their branches, and each drives its
unit through a clkinv_16 and one clkbuf_16 for each top driver of the unit's
tree, so that no single wire runs over a whole unit. Nothing gates the macro
clock pins or the bank capture registers (those use a data enable). Skew is held to 0.6 ns over every
register and macro clock pin, and the macros are balanced with the registers
so that snapshot reads and writes do not depend on skew between a macro and
its neighbours.

``fe_clk`` enters on the west edge between the ``fe_data`` pins, passes its own
scan clock mux and feeds a small tree with skew within 0.5 ns. The data paths
of the eight capture flops are built from the same buffer types, in the same
count, as their clock branch, so that data-minus-clock arrival tracks across
corners. The target is about -0.2 ns at every corner, the centre of the 1.6 /
1.6 ns window, with at most 0.4 ns of spread across the eight capture paths.
The scan clock mux passes a falling edge about 0.2 ns later than a rising one
at ss, so the capture branch uses matched-edge cells where it can, and the
capture report gives the spread per edge and over all eight paths. The
falling-edge capture flops come about 0.3 ns after the rising ones, so the
rising ones are aimed at the tree's earliest sink and the falling ones land
inside the tree's spread.

Register clock pins must see at most 150 ps of slew at tt. On the routed
layouts a leaf's worst pin read 0.64 to 0.71 times its placement estimate at
ss, so every register leaf is built to at most 0.18 ns at ss on placement
estimates, which aims at 130 ps at tt. A leaf over that takes a clkinv_16,
or a second driver for the far half of its sinks. The macro clock nets run
up to 700 um from their tap to the far pair of a quad and took antenna
diodes beside those macros, so the last stage ahead of a quad is doubled,
one copy between the two clock pins of each column, and their slew at the
macro pins is checked on the extracted layout as well.

In the scan shift mode ``scan_clk`` reaches both trees through their muxes
from the south edge. The ``fe_clk`` tree is about 0.7 ns shorter below its
mux than the ``core_clk`` tree, so ``clkbuf_16`` stages ahead of the
``fe_clk`` mux's scan input align the two trees, and the ``scan_clk`` wires
are held fixed while the functional repairs run, which would otherwise add
repeaters to them. ``scan_clk`` skew is held to 0.6 ns over every sink of
both trees.

12. Power grid
==============

The grid has met1 followpins, met4 vertical straps and met5 horizontal
straps, and met5 carries no signal. Each macro's ring has met4 bars on its
short sides and met3 bars on its long sides, with met4 obstructed over the
met3 bars. Every macro stands unturned, so its met4 bars run upright and
every met5 strap that crosses the macro lands on them through a macro grid.
For the static drop the met5 straps are fed at their ends on the
west and east edges, where the chip grid joins them, and each macro adds 6 mW.
The limit is 3% of the supply per rail. The macros have no characterized
power, so every drop figure is an estimate.
