==================
Unst-BPU interface
==================

Unst-BPU meets the fetch unit on its north edge, the retire side on its east edge, and chip test and
the register requester on its west edge. The fetch and update interfaces run on ``core_clk``, the
register port on ``port_clk`` and the TAP on ``tck``. This document gives what is seen at the ports
and registers. The design behind them is in *Unst-BPU specification*.

The ten-table block ``unst_bpu`` and the eight-table derivative ``unst_bpu_t8`` of release 3.0
have the same ports with the same widths, edges and order. Where a register or a width follows the
number of tagged tables, both values are given.


Ports
=====

Each data input and output is registered next to its pin. Budgets count from the mean clock
arrival at the port registers. An input budget is the time after the clock edge at which the input
arrives, and an output budget is the time before the next edge by which the output is needed. The
budgets of the fetch and update ports are the same in ps at 1 GHz as they were at 850 MHz in
release 1.2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 20 46

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south
     - Predictor clock, 1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - south
     - Reset of the ``core_clk`` domain, active low
   * - ``port_clk``
     - in
     - 1
     - west
     - Register port clock, 100 MHz
   * - ``port_rst_n``
     - in
     - 1
     - west
     - Reset of the ``port_clk`` domain, active low
   * - ``tck``
     - in
     - 1
     - west
     - TAP clock, 50 MHz
   * - ``trst_n``
     - in
     - 1
     - west
     - TAP reset, active low

The three clocks are asynchronous to each other. The resets are asynchronous at the pins. Each
reset pin also reaches its domain's handshake outputs through one gate, so that path has no clock.

Fetch
-----

All fetch ports are on the north edge and clocked by ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``fetch_req_valid``
     - in
     - 1
     - 470 ps
     - Request valid
   * - ``fetch_req_addr``
     - in
     - 48
     - 470 ps
     - Fetch-block address
   * - ``fetch_req_ready``
     - out
     - 1
     - 530 ps
     - Request can be accepted
   * - ``fetch_rsp_valid``
     - out
     - 1
     - 530 ps
     - Response valid
   * - ``fetch_rsp_taken``
     - out
     - 2
     - 530 ps
     - Predicted direction of slot 0 and slot 1
   * - ``fetch_rsp_ckpt``
     - out
     - 6
     - 530 ps
     - Checkpoint tag of the block
   * - ``fetch_rsp_meta``
     - out
     - 192
     - 530 ps
     - Metadata of the block, returned at update. 143 of the bits are used in either block.

Update
------

All update ports are on the east edge and clocked by ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``upd_valid``
     - in
     - 1
     - 650 ps
     - Update valid
   * - ``upd_addr``
     - in
     - 48
     - 650 ps
     - Fetch-block address of the block
   * - ``upd_meta``
     - in
     - 192
     - 650 ps
     - ``fetch_rsp_meta`` of the block, unchanged
   * - ``upd_ckpt``
     - in
     - 6
     - 650 ps
     - ``fetch_rsp_ckpt`` of the block
   * - ``upd_br_valid``
     - in
     - 2
     - 650 ps
     - Slot holds a conditional branch
   * - ``upd_taken``
     - in
     - 2
     - 650 ps
     - Resolved direction per slot
   * - ``upd_redirect``
     - in
     - 1
     - 650 ps
     - The block was mispredicted and fetch restarts after it
   * - ``upd_ready``
     - out
     - 1
     - 650 ps
     - Update can be accepted

Register port
-------------

All register port pins are on the west edge and clocked by ``port_clk``, with a budget of 40% of
the period (4.0 ns) for inputs and outputs.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``rp_req``
     - in
     - 1
     - Request
   * - ``rp_we``
     - in
     - 1
     - Write (1) or read (0)
   * - ``rp_addr``
     - in
     - 8
     - Byte address
   * - ``rp_wdata``
     - in
     - 32
     - Write data
   * - ``rp_ack``
     - out
     - 1
     - Acknowledge
   * - ``rp_rdata``
     - out
     - 32
     - Read data, valid while ``rp_ack`` is high

Test access port
----------------

The TAP pins are on the west edge and clocked by ``tck``, with a budget of 40% of the period
(8.0 ns) for inputs and outputs.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``tap_tms``
     - in
     - 1
     - Test mode select, sampled on the rising edge
   * - ``tap_tdi``
     - in
     - 1
     - Test data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - Test data out. It changes on the falling edge of ``tck`` and is 0 outside Shift-IR and
       Shift-DR.

Scan
----

The scan pins are on the west edge. ``scan_in``, ``scan_out`` and ``scan_en`` are timed on
``core_clk`` and take 40% of the shift period (4.0 ns). Every chain begins and ends on a ``core_clk``
flop, and its ``port_clk`` stretch is shifted by ``port_clk`` from the same source.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - Test mode, static within a mode
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 24
     - Chain inputs
   * - ``scan_out``
     - out
     - 24
     - Chain outputs


Fetch handshake
===============

A request is accepted in a cycle in which ``fetch_req_valid`` and ``fetch_req_ready`` are both high,
and one request can be accepted per cycle. A request offered while ready is low is not taken, and the
predictor does not need it to be held.

``fetch_req_ready`` is a registered output, computed for the next cycle. It is high when the core is
out of reset, the init sweep is done, no BIST run is in progress, the block is not in R1 or R2 of a
redirect, and fewer than 64 tags are live. A request accepted in cycle c that makes the 64th live tag
makes ready low from cycle c+1.

The response of a block accepted in cycle a is given in cycle a+4, with ``fetch_rsp_valid`` high for
that one cycle. Responses come in acceptance order. The response has no ready, because the fetch
target queue reserves a slot for each request it issues. A block accepted before or in the cycle of
a redirect gets no response after that cycle (see `Where requests meet`_), and a BIST start or a core
reset drops all blocks in flight.

``fetch_rsp_taken[s]`` is the direction of slot s. ``fetch_rsp_ckpt`` is the tag that identifies the
block until its update. ``fetch_rsp_meta`` is opaque to the fetch unit, and its map is given in
*Unst-BPU specification*, section Metadata.

``fetch_rsp_taken``, ``fetch_rsp_ckpt`` and ``fetch_rsp_meta`` are defined only in a cycle with
``fetch_rsp_valid`` high. In other cycles they carry whatever the empty or squashed stage before
them holds. In release 2.1 the directions of those cycles can differ from release 2.0's in the two
cycles after R1 of a redirect, because the loop table's speculative counts are no longer held back
in R0 (*Unst-BPU specification*, section Clock gating).


Update handshake
================

An update is accepted in a cycle in which ``upd_valid`` and ``upd_ready`` are both high, one per
cycle. ``upd_ready`` is a registered output. It is high when the core is out of reset, the init
sweep is done, no BIST run is in progress, and the block is not in R1 or R2 of a redirect. Because
it is registered, it is still high in the first cycle of a BIST hold, and an update accepted around
the start of a run may be dropped (see `Where requests meet`_).

Each answered block gets one update, in program order, unless a redirect of an older block has
cancelled it. The update carries the block's ``fetch_req_addr``, ``fetch_rsp_meta`` and
``fetch_rsp_ckpt``. ``upd_br_valid[s]`` says whether slot s held a conditional branch, and
``upd_taken[s]`` gives its resolved direction. A slot with ``upd_br_valid[s]`` = 0 is not trained.

A redirect (``upd_redirect`` = 1) is the update of a mispredicted block after which fetch restarts.
Because updates come in program order, its tag is the oldest live tag. The fetch unit sees the same
redirect handshake in the same cycle, R0. Both ready outputs are low in R1 and R2, and a request can
be accepted again from R3. The tags and the protocol error bit follow the ring rules in
*Unst-BPU specification*, section Checkpoint ring.


Register port handshake
=======================

The register port uses a four-phase request and acknowledge.

1. The requester raises ``rp_req`` with ``rp_we``, ``rp_addr`` and ``rp_wdata`` stable, and keeps
   them stable until it drops ``rp_req``.
2. ``rp_ack`` rises. For a read, ``rp_rdata`` is valid from then until ``rp_ack`` falls. For a
   write, ``rp_rdata`` reads 0.
3. The requester drops ``rp_req``.
4. ``rp_ack`` falls. The next request may be raised only after ``rp_ack`` is low.

The pins are registered on ``port_clk``. The request crosses into ``core_clk`` through a two-flop
synchronizer, the access is made in one core cycle, and the acknowledge crosses back through a
two-flop synchronizer. ``rp_ack`` therefore rises about five ``port_clk`` cycles after ``rp_req``,
and falls about two cycles after ``rp_req`` falls. The core side holds its acknowledge and read data
until it sees the request fall, also while the core is in reset.

Register accesses are served during the init sweep and during a BIST run. The bits of CONTROL are
quasi-static and must be changed only while fetch and update are idle.


Where requests meet
===================

The cases below are those in which two requests meet on one address, entry or resource, or in which
a request arrives at an unusual time. A cycle name refers to the stages of
*Unst-BPU specification*, section Pipeline. The first held cycle of a BIST run follows the third
rising edge of ``core_clk`` after the TAP raises the start request, which it does at the rising
``tck`` edge that leaves Update-DR (*Unst-BPU specification*, section Start of a run).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A training write (U2) and a prediction read (P1) of one row of one table in one cycle
     - The read returns the old row, and the next read sees the write.
   * - The threshold written at the end of U1 and used by a block in P3 in the same cycle
     - The block uses the old threshold.
   * - A loop entry with a P3 speculative write and a U1 retired update at one edge
     - Both land, because they write different fields.
   * - A loop entry with a P3 speculative write and a U1 allocation at one edge
     - The allocation wins.
   * - One slot's retired update in U1 on the entry that the other slot's allocation replaces in the
       same U1
     - The allocation wins.
   * - A loop entry replaced by a U1 allocation between a block's P1 search and its P3 read
     - The block reads and writes the new entry at its registered index.
   * - The error recovery of a redirect and the same update's U1 loop write at the end of R1
     - The recovery wins, and the loop table is left empty.
   * - A plain update releasing a tag in the cycle in which a request takes one
     - Both apply, and the live count is unchanged.
   * - A request accepted in R0
     - It takes a tag and is not answered. The redirect releases its tag.
   * - A response given in R0
     - It is given, and the fetch unit drops it.
   * - A plain update whose tag is not the oldest live tag
     - The oldest live tag is released all the same, the protocol error bit is set, and the update
       trains normally.
   * - A plain update when no tag is live
     - No tag is released, the error bit is set, and the update trains normally. A block accepted
       in the same cycle does not count as live and keeps its tag.
   * - A redirect whose tag is not live (a dead tag)
     - The error bit is set, the ring, history and loop table return to their reset state at the end
       of R1, and the update trains normally. Ready is low in R1 and R2 as for any redirect.
   * - A redirect whose tag is live but not the oldest
     - As for a dead tag.
   * - A redirect when no tag is live except that of the request accepted in R0, naming that tag
     - It is taken as valid and restores a checkpoint row that was not written for that block. A
       correct retire side cannot send it, because that block is not answered.
   * - A BIST start while blocks are in flight
     - Blocks in flight are dropped. The response in the first held cycle is still given and none
       after it, and both ready outputs are low from the next cycle for the run and the init sweep
       after it. The ring is then empty, and an update of a block from before the run is judged by the
       ring rules against the tags of the blocks accepted since, as the rows above give.
   * - An update accepted in the cycle before the first held cycle, or in the first held cycle
     - It is counted in UPDATES (and REDIRECTS) and then dropped whole. It releases no tag, writes no
       table and leaves the protocol error bit as it is, whatever its tag, and a redirect starts no
       restore or recovery.
   * - An update accepted two cycles before the first held cycle
     - Its ring action and error check are made as usual. Its table writes are lost, which changes
       nothing, because the run rewrites every word.
   * - A request accepted in the first held cycle
     - It takes no tag and is not answered.
   * - A register write to CONTROL that changes bit 0, 1 or 3 while fetch or update is active
     - Not allowed. The first block to see the new value is not defined. A write that sets bit 2
       and keeps bits 0, 1 and 3 as they are may be made at any time.
   * - An error and an error clear in the same cycle
     - The error bit stays set.

A register access across a core reset completes with the data of the register read before the reset
if the core answered it before the reset. Otherwise the access waits, and is made in the first cycle
after the core's synchronized reset ends, with post-reset values. A write answered before the reset
is undone by the reset. The acknowledge does not carry data read during the reset.

A register access across a port reset is abandoned at the pins, and ``rp_ack`` falls with
``port_rst_n``. The access may or may not have been made in the core. A request raised after the
port reset is served once the core has dropped its acknowledge of the old one, so a write can be
repeated safely.


Resets
======

Each clock must run during its domain's reset, for at least 2 rising edges of ``core_clk`` while
``core_rst_n`` is low and 2 of ``port_clk`` while ``port_rst_n`` is low. These edges fill the reset
synchronizer, whose zeros then reach the logic over the edges after the pin rises. Meanwhile the pin
forces the domain's handshake outputs low. ``trst_n`` needs no ``tck`` edges. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Ports
   * - ``core_rst_n``
     - ``fetch_req_ready``, ``fetch_rsp_valid`` and ``upd_ready`` fall with the pin. After the pin
       rises they stay low for the 2 cycles of the synchronizer and the 128 cycles of the init sweep,
       and ``fetch_req_ready`` and ``upd_ready`` rise together at the 131st rising edge of
       ``core_clk`` after the pin rises, or at the 132nd when the synchronizer's first stage
       resolves late. A request or update offered in that first ready cycle is accepted, and the first
       response follows four cycles after the first request. Register accesses resume after the 2
       synchronizer cycles, without waiting for the sweep.
   * - ``port_rst_n``
     - ``rp_ack`` falls with the pin. After the pin rises the port side takes 2 ``port_clk`` cycles
       to leave reset, and a request raised in the first cycle after the reset is served after them.
       The fetch and update ports are not affected.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset with IDCODE selected and ``tap_tdo`` low. ``tap_tms`` must be
       high while ``trst_n`` rises. The first state change is on the first rising ``tck`` edge with
       ``tap_tms`` low.

The result of a finished BIST run is seen in the TAP's BIST register and in the BIST and STATUS
registers. Each reset reaches only its own domain, so the two views can differ afterwards, as
below (F stands for the run's fail flags). Only a TAP register read with done = 1 gives a result.

.. include:: specification.rst
   :start-after: .. begin bist reset table
   :end-before: .. end bist reset table


Registers
=========

Registers are 32 bits wide at byte addresses. Unlisted addresses, including those that are not a
multiple of 4, read 0 and ignore writes. Bits not listed read 0. Writes to read-only registers are
ignored. The reset values are those after a core reset.

.. begin register table

.. list-table::
   :header-rows: 1
   :widths: 9 12 11 8 10 50

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - [7:0]
     - RO
     - 0x02
     - Revision, 0x02 from release 1.2, so that the register reads 0x4250_0A02 in the ten-table
       block and 0x4250_0802 in the derivative. Releases 1.0 and 1.1 read 0x01 (0x4250_0A01), and
       software tells them from 1.2 by this byte. Release 2.0, the 1 GHz grade of 1.2's function,
       reads 0x02 as well.
   * -
     -
     - [15:8]
     - RO
     - N
     - Configuration, the number of tagged tables ``NUM_TAGGED``: 0x0A for the ten-table block,
       0x08 for the eight-table derivative ``unst_bpu_t8``.
   * -
     -
     - [31:16]
     - RO
     - 0x4250
     - Block code
   * - 0x04
     - STATUS
     - [0]
     - RO
     - 0
     - Protocol error, sticky. Set by a plain update with a wrong tag or on an empty ring, and by a
       redirect that is not valid.
   * -
     -
     - [1]
     - RO
     - 1
     - Init sweep running
   * -
     -
     - [2]
     - RO
     - 0
     - BIST running
   * -
     -
     - [3]
     - RO
     - 0
     - BIST done, a run has completed since reset. Cleared while a new run is in progress.
   * -
     -
     - [4]
     - RO
     - 0
     - BIST pass, done with no fail flag
   * - 0x08
     - CONTROL
     - [0]
     - RW
     - 1
     - ``sc_enable``, corrector override and training
   * -
     -
     - [1]
     - RW
     - 1
     - ``loop_enable``, loop override
   * -
     -
     - [2]
     - W
     - 0
     - Error clear. Writing 1 clears the protocol error bit. Reads 0.
   * -
     -
     - [3]
     - RW
     - 0
     - ``alloc_disable``. While it is 1, training allocates no tagged entry and decays no useful
       bit. Releases 1.0 and 1.1 read 0 and ignore writes.
   * - 0x0C
     - BIST
     - [N+3:0]
     - RO
     - 0
     - Fail flags of the last run, bit k for macro k. They take bits [13:0] in the ten-table
       block and [11:0] in the derivative, where bits 12 to 15 read 0.
   * -
     -
     - [16]
     - RO
     - 0
     - Done, as STATUS[3]
   * -
     -
     - [17]
     - RO
     - 0
     - Running, as STATUS[2]
   * - 0x10
     - UPDATES
     - [31:0]
     - RO
     - 0
     - Updates accepted since reset, redirects included, wrapping
   * - 0x14
     - REDIRECTS
     - [31:0]
     - RO
     - 0
     - Redirects accepted since reset, valid or not, wrapping

.. end register table

N is ``NUM_TAGGED``, and the macro numbering is given in *Unst-BPU specification*, section Sizes and
macros. BIST changes none of these registers except the BIST status bits.


Pin order
=========

The order of the pins on each edge is given by the generated table included below. It holds for
both blocks, which place the pins at different points along the edges (*Unst-BPU integration
notes*, section The eight-table derivative).

.. include:: pin_order.rst
