.. ===========================================================================
.. interface.rst : ports, registers and access rules
.. ===========================================================================

==============================
FINIAL-CMV Interface
==============================

1. Ports
========

The ports are listed by interface. Every input is driven by
``sky130_fd_sc_hd__buf_4`` (the clocks by ``clkbuf_8``) and every output sees
20 fF.

=====================  =====  =====  =========  ===========================================
Port                   Dir    Width  Edge       Function
=====================  =====  =====  =========  ===========================================
fe_clk                 in     1      west       forwarded front-end clock, both edges used
fe_data                in     4      west       I on the rising edge, Q on the falling edge
fe_rst_n               in     1      west       front-end reset, active low
core_clk               in     1      north      core clock, 75 MHz
core_rst_n             in     1      north      core reset, active low
reg_req                in     1      north      register request (asynchronous)
reg_we                 in     1      north      1 for a write
reg_addr               in     10     north      word address
reg_wdata              in     32     north      write data
reg_ack                out    1      north      acknowledge
reg_rdata              out    32     north      read data, valid while reg_ack is high
epoch                  in     1      north      epoch strobe, rising edge, core_clk
irq                    out    1      north      interrupt, active high, level
status_busy            out    1      north      a verify run is in progress
status_ready           out    1      north      a valid snapshot is held
status_alarm           out    1      north      some channel of the last run is in alarm
status_overrun         out    1      north      ``IRQ_STATUS.overrun``
scan_clk               in     1      south      scan shift clock, 25 MHz
scan_mode              in     1      south      1 in scan shift
scan_en                in     1      south      scan shift enable
scan_in                in     8      south      chain inputs
scan_out               out    8      south      chain outputs
=====================  =====  =====  =========  ===========================================

``fe_data`` is valid from 1.6 ns before to 1.6 ns after each ``fe_clk`` edge
at the block pins. ``epoch`` arrives 6.0 ns after the ``core_clk`` edge, and
``irq`` and the status outputs must be valid 5.3 ns before it.

2. Register port
================

The register port is a four-phase request and acknowledge handshake:

1. The host drives ``reg_addr``, ``reg_we`` and, for a write, ``reg_wdata``,
   then raises ``reg_req``. These stay stable until ``reg_ack`` is seen high.
2. The block passes ``reg_req`` through a two-flop synchronizer, performs the
   access, drives ``reg_rdata`` (reads; 0 for writes) and raises ``reg_ack``.
3. The host drops ``reg_req``. The block drops ``reg_ack`` once it sees
   ``reg_req`` low. ``reg_rdata`` holds its value until the next access.

``reg_ack`` rises two core cycles after the synchronized ``reg_req`` rises,
one cycle later for a table write and four cycles later for a table read when
the table port is free. An access to the channel table waits for the table
port (section 5). ``reg_ack`` falls one cycle after the synchronized
``reg_req`` falls. The host must not raise ``reg_req`` again before it sees
``reg_ack`` low. The interface-timing bench (``make interface_timing``)
checks these latencies, the bounds below and the wait of section 5 with four
and seven lanes; its figures are those of run W3 in the run table.

The block's registers change ``reg_rdata`` one cycle before ``reg_ack``
rises. At the pins both outputs are bounded only to one core period without
clock latency, so ``reg_rdata`` is stable no later than ``reg_ack`` rises,
but not a cycle earlier.

During a core reset ``reg_ack`` does not rise, and an acknowledgement given
before the reset stays high until the synchronized ``reg_req`` falls. A
request that is high and not yet acknowledged when the core reset ends is
served in full after the release. A write whose acknowledgement was lost to
the reset may have taken effect already, and takes effect again.

3. Register map
===============

Addresses are word addresses on ``reg_addr``. Addresses 0x000 to 0x1FF reach
the channel table directly. Unlisted addresses read 0 and ignore writes.
Unlisted bits of a register read 0 and ignore writes. In the channel table the
block ignores unlisted bits of the host words and writes them 0 in record
word 6. Reset values apply at a core reset.

=======  ============  ====  ==========  =================================================
Address  Name          Type  Reset       Contents
=======  ============  ====  ==========  =================================================
0x000    TABLE         RW    (memory)    channel table words 0 to 511 (section 4)
0x200    ID            RO    0xC3F00C04  [31:16] 0xC3F0, [15:8] channels (12), [7:0] lanes
0x201    CTRL          RW    0           [0] capture_enable, [1] auto_start,
                                         [2] residue_test (clears itself)
0x202    CMD           WO    0           [0] arm, [1] start; reads 0
0x203    STATUS        RO    0           [0] busy, [1] ready, [2] alarm, [3] overrun,
                                         [4] fe_ready, [5] armed, [6] capturing, [7] fault
0x204    IRQ_STATUS    W1C   0           [0] snapshot_done, [1] verify_done,
                                         [2] overrun, [3] lost
0x205    IRQ_ENABLE    RW    0           [3:0] enables for ``IRQ_STATUS``
0x206    CHANNEL_MASK  RW    0x00000FFF  [11:0] channels taken by a verify run
0x207    THRESHOLD     RW    0           alarm threshold ``T``, two's complement
0x208    EPOCH_DATA    RW    0           counter-block bytes 7 to 10
0x209    PASSES        RO    0           [3:0] passes of the last completed run
0x20A    ALARM         RO    0           [11:0] alarm flag of each channel of the last
                                         completed run
0x20B    FAULT         RO    0           [11:0] fault flag of each channel of the last
                                         completed run
0x20C    SNAPSHOT_TAG  RO    0           [31:2] ``m_e`` mod 2^30, [1:0] ``phi``,
                                         of the newest valid snapshot
0x210    KEY0          WO    0           key bytes 0 to 3, byte 0 in [31:24]; reads 0
0x211    KEY1          WO    0           key bytes 4 to 7
0x212    KEY2          WO    0           key bytes 8 to 11
0x213    KEY3          WO    0           key bytes 12 to 15
=======  ============  ====  ==========  =================================================

Bits [7:0] of ID give ``LANES``, 4 in this design.

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. ``status_busy``
equals ``STATUS.busy``, ``status_ready`` ``STATUS.ready``, ``status_alarm``
``STATUS.alarm`` (``ALARM`` not zero) and ``status_overrun``
``IRQ_STATUS.overrun``. The outputs are registered.

Field meanings:

- ``CTRL.capture_enable`` lets the front end deliver captures. Clearing it
  during a capture aborts the capture (``lost``).
- ``CTRL.auto_start`` starts a verify run at each ``snapshot_done``, with the
  rules of ``CMD.start``.
- ``CTRL.residue_test`` adds one count to lane 0's ``MI`` in the next pass
  that starts (specification, section 3.4), then clears itself. Writing 0
  before that pass starts withdraws it.
- ``CMD.arm`` arms the capture of the next epoch. Each arm covers exactly one
  epoch, which is captured, or flagged ``lost`` or ``overrun``.
- ``CMD.start`` starts a verify run on the newest valid snapshot. It is ignored
  while a run is in progress or when no valid snapshot is held.
  When ``arm`` and ``start`` are written together both take effect.
- ``STATUS.ready`` is 1 while a valid snapshot is held.
- ``STATUS.fe_ready`` is the front end's ready level as seen by the core.
- ``STATUS.armed`` is set by ``CMD.arm`` and stays set until an epoch
  consumes the arm.
- ``STATUS.capturing`` is 1 from the core edge that accepts the epoch until
  ``snapshot_done`` or the abort.
- ``STATUS.fault`` is 1 while ``FAULT`` is not zero.
- ``PASSES``, ``ALARM`` and ``FAULT`` hold the last completed run. They change
  together when ``STATUS.busy`` falls.

An epoch, or a register write counted from the rise of ``reg_req``, shows in
``STATUS`` and on ``irq`` and the status outputs within 8 core cycles.
``snapshot_done`` follows the capture of the I half of the snapshot's last
sample within 48 ``fe_clk`` plus 48 ``core_clk`` periods. ``fe_ready`` follows
its cause (a write of ``CTRL.capture_enable``, counted from the rise of
``reg_req``, or an edge of ``fe_rst_n``) within 10 ``fe_clk`` plus 14
``core_clk`` periods.

4. Channel table
================

The table holds twelve code windows and twelve channel records.

==============  ==========================================================
Words           Contents
==============  ==========================================================
32c to 32c+31   code window of channel ``c``, window chip ``k`` in bit
                ``k mod 32`` of word ``32c + k / 32``, 1 for a -1 chip
384 + 10c + i   word ``i`` of the record of channel ``c``, below
504 to 511      unused
==============  ==========================================================

A channel record has ten words. Words 0 to 5 are written by the host, words
6 to 9 by the block at the end of a verify run.

====  =======  ================================================================
Word  Access   Contents
====  =======  ================================================================
0     host     [13:0] window start chip ``c0`` (0 to 10,229), [23:16] PRN
1     host     code period count ``P``
2     host     [15:0] code rate ``R``, [31:16] chip fraction ``f`` (2^-16 chip).
               ``R`` must not exceed 4,200. A channel with a higher rate has
               undefined results
3     host     carrier phase ``theta`` (2^-32 cycle)
4     host     carrier rate ``C`` (2^-32 cycle per sample, two's complement)
5     host     [15:0] prompt I, [31:16] prompt Q (two's complement)
6     block    [0] done, [1] fault, [2] alarm, [31:16] ``P[32:17]``
7     block    [15:0] sat16(``MI``), [31:16] sat16(``MQ``)
8     block    ``NI``, sign-extended
9     block    ``NQ``, sign-extended
====  =======  ================================================================

The block writes words 6 to 9 only for the channels of the run, and leaves
the host words untouched.

5. Collisions and ordering
==========================

Where requests meet on one address or resource the outcome is as follows.

================================================  =====================================================
Case                                              Outcome
================================================  =====================================================
Host access and lane code fetch on the table      code fetch first; the host access waits, at most
                                                  about 16 cycles
Host access and pass load or write-back           pass load and write-back first; the host waits,
                                                  at most about 56 cycles from ``reg_req`` to
                                                  ``reg_ack`` with four or seven lanes
Host writes a record or window of a channel in    the run uses the word as read at its pass load;
the current run                                   whether that is before or after the host write is
                                                  free, word by word. Avoid it
Host reads result words during a run              old or new value, word by word; all new after
                                                  ``verify_done``
Host writes KEY, EPOCH_DATA, THRESHOLD or         only the staged value changes; the run uses the
CHANNEL_MASK during a run                         values copied at ``CMD.start``
``CTRL.residue_test`` written during a run        applies to the next pass that starts
Epoch while armed, front end not ready            epoch dropped, ``lost`` set, arm consumed
Epoch while armed, capture bank being replayed    epoch dropped, ``overrun`` set, arm consumed
Epoch while a capture is in progress              ignored; an arm written during the capture stays
                                                  for the next epoch
Epoch between the last word and                   ignored; the arm stays
``snapshot_done``
Epoch while armed, front end not ready and        epoch dropped, ``lost`` set (not ``overrun``)
capture bank being replayed
Epoch while armed, before the rest of a capture   epoch dropped, ``lost`` set, arm consumed; a
aborted by clearing ``capture_enable`` has        reset of either domain ends the discard
passed (at most 1 ms)
``CMD.arm`` while armed                           no further effect; one epoch is covered
Epoch while not armed                             ignored
``CMD.start`` while busy or with no snapshot       ignored
``CMD.start`` with ``CHANNEL_MASK`` 0             no pass runs; ``verify_done`` is set at once,
                                                  and ``PASSES``, ``ALARM`` and ``FAULT`` read 0
Capture completes during a run                    the new snapshot becomes the newest; the run
                                                  continues on its own bank
``IRQ_STATUS`` write-one-to-clear and a new       the new event wins; the bit stays set
event in the same cycle
``core_rst_n`` during a handshake                 see section 2
================================================  =====================================================
