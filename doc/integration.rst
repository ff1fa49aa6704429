===========================
Unst-BPU integration notes
===========================

Unst-BPU is delivered as one flat hard block, ``unst_bpu``, placed once per core. The fetch unit
connects on the north edge, the retire side on the east edge, and chip test and the register
requester on the west edge, with ``core_clk`` and ``core_rst_n`` at the middle of the south edge.
These notes cover what chip integration and chip test need beyond the port list in
*Unst-BPU interface*.

This is release 2.1, the 1 GHz speed grade of release 1.2's function with register clock gating
and its leakage recovered, made to take the place of release 2.0 in the chip (see `Drop-in for
release 2.0`_), as 2.0 took 1.2's (see `Drop-in for release 1.2`_). Its layout is placed, routed
and signed off, and the measured figures below are those of 2.1's final layout unless they name
another release.

Release 3.0 adds a second block beside this one, ``unst_bpu_t8``, with eight tagged tables in place
of ten. It is laid out to GDS and run through sign-off, but not yet released. What differs for it
is given in `The eight-table derivative`_, and the rest of these notes describe the ten-table
block.


Clocks and resets
=================

The block takes three asynchronous clocks: ``core_clk`` at 1 GHz (1000 ps), ``port_clk`` at
100 MHz and ``tck`` at 50 MHz. Only the period of ``core_clk`` in functional use and in scan capture
differs from release 1.2, which runs it at 850 MHz (1176 ps). It has one active-low reset per
domain, each asynchronous at the pin, and the resets may be asserted and released in any order.

``core_clk`` and ``port_clk`` must keep running while their resets are low, for the number of edges
given in *Unst-BPU interface*, section Resets, because both domains reset through synchronizers. The
handshake outputs are forced low by the reset pins themselves, and then by the synchronized resets
until the registers behind them are cleared, so they are safe while the clocks are still stopped at
power-up. After ``core_rst_n`` rises, the block clears its tables, and fetch and update
become ready at the 131st or 132nd rising edge of ``core_clk`` (0.13 us at 1,000 ps), as given in
*Unst-BPU interface*, section Resets.

The static IR limit of the block covers its own grid from the bumps down. Drop in the package and
the chip's bump connections comes on top of it.


Drop-in for release 2.0
=======================

Release 2.1 changes nothing at the pins. Its outline, pins and their order, M7 bands, supply
straps, bump alignment, clocks, port budgets, function, cycles, register map, ID register and
IDCODE are those of release 2.0, and so of 1.2, so it drops into 2.0's place with no change to
the top. The abstract of 2.1 equals 1.1's in size, signal pins, supply pins and M7 openings
(``abstract_release_check``). Inside, 61 clock gates stop the clock of registers that hold, and
most cells are RVT, so the block draws less power:

===========================  ==============  ==============  ==============  ==============
Power (mW), SS, 1 GHz        2.0 workload    2.1 workload    2.0 BIST        2.1 BIST
===========================  ==============  ==============  ==============  ==============
Total                        43.587          40.956          40.673          38.718
Macros                       34.277          34.277          34.212          34.212
Standard cells               9.310           6.679           6.461           4.507
Leakage                      0.416           0.177           0.431           0.176
===========================  ==============  ==============  ==============  ==============

The figures are sign-off's power check on each release's final layout, with the macros at the
specification's figures (run record *Power of release 2.1*). The macro power is the same, so the
saving lies in the standard cells alone. The top should budget the block's power from these
figures, and its IR drop from the table under `Placement under the bump array`_.

Outputs that come with a valid bit are defined only while it is high. In 2.1 the directions on
``fetch_rsp_taken`` in the two cycles after R1 of a redirect, while ``fetch_rsp_valid`` is low, can
differ from 2.0's, because the loop table's speculative counts are no longer held back in R0
(*Unst-BPU interface*, section Fetch handshake). A top that reads them only with the valid bit,
as the interface asks, sees no difference.


Drop-in for release 1.2
=======================

Release 2.0 is built again from the RTL with new base layers, and it takes the place of release 1.2
in the chip floorplan with no change to the top's floorplan. The following stay exactly as in 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As in release 1.2
   * - Outline
     - Die of 162.486 by 102.330 um, the same width and height
   * - Pins
     - Every signal pin with its name, direction, layer, shape and place, and the order of the pins
       along each edge (*Unst-BPU interface*, section Pin order)
   * - M7 bands
     - The 16 bands kept free from the south edge to the north edge, at the same places, with at
       least the same free tracks (847 of 2,539 in 1.2 and in 2.0)
   * - Supply
     - The M8 and M9 straps at the same pitch, so the alignment under the bump array below holds
   * - Function
     - Ports, cycles, register map and port budgets in ps

Obstructions inside the block may differ outside the M7 bands, so the top reads 2.0's own abstract
rather than 1.2's. The abstract blocks every layer that the block uses over the whole die, the
threshold-voltage implant layers included, so a layer can appear in or drop out of the obstructions
of 2.0 with the cells and wires that use it. The openings of the M7 obstruction over the bands must
stay as in 1.2. In the abstract of 2.0's final layout all 31 obstruction rectangles equal those of
1.1's abstract, which 1.2 keeps, and so do the size, the 638 signal pins, the two supply pins and
the 16 M7 openings (``abstract_release_check``, see `Checks of the views`_). The port budgets stay
in ps, so the top's share of each path to and from the block is the same as with 1.2, and only the
top's own paths must meet the shorter period.

The block's ID register (0x4250_0A02) and IDCODE (32'h2B5D_0001) stay those of release 1.2,
because they name the function and its revision, not the speed grade. Software and a tester
therefore see both grades alike, and the chip tells them apart by its own identity and test
program.


Placement under the bump array
==============================

The block's static drop is signed off with the chip's 50 um bump array centred on the die, VDD and
VSS in a checkerboard: bump centres at x = 31.2, 81.2 and 131.2 um and y = 26.2 and 76.2 um from
the block's origin, with VDD at (31.2, 26.2), (131.2, 26.2) and (81.2, 76.2). Each instance must be
placed so that the array meets it at this alignment, or at one of the moved alignments below,
which were also run. Each instance's bumps must feed its M9 straps through pads of 16 um.

=============================  ===========================  ===================
Array against the block        VDD bump at                  Worst drop
=============================  ===========================  ===================
Centred (signed off)           (31.2, 26.2)                 2.08% (VSS)
Moved 25 um in x               (56.2, 26.2)                 1.93% (VDD)
Moved 25 um in y               (31.2, 51.2)                 1.78% (VDD)
Moved 25 um in x and y         (6.2, 1.2)                   1.51% (VSS)
Moved -25 um in x              (6.2, 26.2)                  1.86% (VDD)
Moved -25 um in y              (31.2, 1.2)                  1.66% (VSS)
Moved 25 um in x, -25 in y     (6.2, 51.2)                  1.55% (VSS)
=============================  ===========================  ===================

The drops are those of 2.1's final layout at 1 GHz under the workload, the higher of the two
loads, with the macro power scaled by 1000/850. The centred figure comes from the sign-off run of
record, and the moved arrays were run on the same layout with their own feed points (run record
*Power of release 2.1*, section Static IR). The limit is 2.4% at the higher load. Under BIST
the centred array reads 2.03%. On 2.0's layout the same alignments read 1.69% to 2.13%. On release 1.1's layout, whose cells and supply grid release 1.2
keeps, the same alignments read 1.22% to 1.81% at 850 MHz (*Power and static IR on both loads*).

A move of -25 um gives the bump places of +25 um with VDD and VSS exchanged, so the table covers
both colourings of every half-pitch alignment. No other offset has been run, so the rule is
binding: a placement at another alignment needs its own IR run (``make bumps_shifted`` shows how
the feed points are made for a moved array).


Fetch and retire at a redirect
==============================

A redirect is the update of a mispredicted block with ``upd_redirect`` = 1. The cycle in which it
is accepted is R0, and the fetch unit must see that same handshake (``upd_valid``, ``upd_redirect``
and ``upd_ready``) in R0.

The fetch unit must do the following.

* Drop the response given in R0, which belongs to the old path.
* Treat each request accepted up to and including R0 as cancelled. None of them is answered, and
  their target queue slots can be freed.
* Offer the first request of the new path from R1 on. It is accepted in R3 at the earliest.

The retire side must do the following.

* Send one update per answered block, in program order, with the block's address, metadata and
  tag.
* Send the mispredicted block's update as the redirect. Since all older blocks have been updated by
  then, its tag is the oldest live tag, which is the only tag a redirect may carry.
* Send no update for the blocks answered after the mispredicted one on the old path. The redirect
  releases their tags.
* Expect ``upd_ready`` low in R1 and R2.

The same applies after a BIST run or a core reset, which drop all blocks in flight. An update for
such a block trains like any update and is judged by the ring rules (*Unst-BPU specification*,
section Checkpoint ring). On the empty ring it releases no tag and sets the protocol error bit.
Once fetch has restarted the ring is not empty, so it releases the oldest live tag and sets the
bit unless its tag happens to be that one. An update accepted as a BIST
run starts is dropped without setting it (*Unst-BPU interface*, section Where requests meet).


Register port
=============

The register port is a four-phase request and acknowledge on ``port_clk``, given in full in
*Unst-BPU interface*, section Register port handshake. A requester on ``port_clk`` can drive it
directly. An access takes about five ``port_clk`` cycles to be acknowledged, because the request and
acknowledge each cross two synchronizers. Bits 0, 1 and 3 of CONTROL should be set once after
reset, with fetch and retire idle. A write that only clears the error bit (bit 2 set, the others
kept) may be made at any time.

CONTROL[3] (``alloc_disable``) came with release 1.2 and is kept in 2.0. While it is 1 the tagged
tables allocate no entries and their useful bits do not age (*Unst-BPU specification*, section
Training). It resets to 0, so software written for the register map of 1.0, which writes bit 3 as 0
(for example CONTROL = 0x7 to clear the error bit), keeps the behaviour of 1.0. In releases 1.0 and
1.1 the bit reads 0 and ignores writes. Software that must run on every release can tell 1.0 and
1.1 from the later releases by the revision in ID[7:0] (*Unst-BPU interface*, section Registers).
Releases 1.2 and 2.0 read the same revision and behave alike.


Chip test
=========

The block has full scan over its ``core_clk`` and ``port_clk`` flops, a March C- memory BIST over
its 14 macros (12 in the eight-table derivative), and an IEEE 1149.1 TAP on ``tck`` that starts
BIST and reads its result. The TAP flops are not on the scan chains. BIST runs with the block in
functional mode, while scan has two modes of its own, shift and capture.

Pins in each mode
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Pin
     - Functional
     - BIST
     - Scan shift
     - Scan capture
   * - ``test_mode``
     - 0
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 1
     - 0
   * - ``core_rst_n``
     - 1, low to reset
     - 1
     - 1, steady
     - Set by the pattern, steady near each pulse
   * - ``port_rst_n``
     - 1, low to reset
     - 1
     - 1, steady
     - Set by the pattern, steady near each pulse
   * - ``trst_n``
     - 0, or 1 for TAP access
     - 1
     - 0
     - 0
   * - ``tap_tms``
     - 1 while ``trst_n`` rises
     - TAP sequence
     - 1
     - 1
   * - ``core_clk``
     - 1,000 ps
     - 1,000 ps
     - 10 ns, one source with ``port_clk``
     - Pulses at 1,000 ps
   * - ``port_clk``
     - 10 ns
     - 10 ns
     - 10 ns, one source with ``core_clk``
     - 10 ns, unrelated to ``core_clk``
   * - ``tck``
     - 20 ns
     - 20 ns
     - 20 ns or stopped
     - 20 ns or stopped

In shift the tester drives ``core_clk`` and ``port_clk`` from one 100 MHz source. The shift
constraints give both a period of 10,000 ps with coincident rising edges and time them together,
so a chain can pass between the two clocks through its lockup latches. ``scan_in``, ``scan_en``
and ``scan_out`` are timed on ``core_clk`` with the budgets of *Unst-BPU interface*, section Scan.

Capture runs ``core_clk`` at speed, with its pulses 1,000 ps apart. ``port_clk`` is not tested at
speed. The capture constraints keep its functional period of 10 ns and treat it as asynchronous to
``core_clk``, as in functional mode, so a path between the two clocks is bounded only by one
``core_clk`` period and has no hold check. A pattern must therefore not launch on one of the two
clocks and capture on the other, which is simplest to ensure by pulsing only one of them in each
capture. How ``scan_en`` changes between shift and capture is given in `Scan enable timing`_.

With ``test_mode`` = 1 the reset synchronizers are bypassed, and ``core_rst_n`` and ``port_rst_n``
reach every flop of their domain directly, as a synchronous reset. Their paths are timed for setup
within one period of their clock and have no hold check in shift or capture, so a reset pin must
not change near a shift or capture edge. They are held at 1 through shift, and a pattern may set
them for its capture.

``trst_n`` is held low through scan, with ``tap_tms`` at 1. The TAP then stays in
Test-Logic-Reset, cannot start a BIST run and drives ``tap_tdo`` low.

Scan overwrites the core's BIST flags, and ``trst_n`` clears the TAP's copy of them, so a BIST
result must be read before scan begins. After scan the flops hold pattern data. Before functional
use or a BIST run, ``test_mode`` and ``scan_en`` go to 0 and both domains are reset with their
clocks running, as given in `Clocks and resets`_.

Scan enable timing
------------------

``scan_en`` is a ``core_clk`` input with the budget of *Unst-BPU interface*, section Scan, so the
tester may change it from 0 to 4.0 ns after a ``core_clk`` edge at the registers. The shift
constraints leave it free, and sign-off times both of its transitions at the shift period into the
scan enable pins of all 3,669 scan flops and 27 clock gates. The fall is checked at the edge one
shift period after the last shift edge, and the rise at the edge one shift period after the last
capture pulse. The first capture pulse must therefore come at least 10 ns after the last shift
edge, and the next shift edge at least 10 ns after the last capture pulse.

The shift constraints also time the functional input of every scan flop at the shift period,
across ``core_clk`` and ``port_clk`` as well, because the two come from one source while shifting.
This covers the launch at the last shift edge, which both clocks share, into the first capture
pulse of either clock when that pulse comes at least 10 ns later. The hold of the paths between
the two clocks would matter only if both pulsed together in a capture, which the tester avoids as
given above. It was met with 31 ps to spare at the fast corner on the layout of release 1.0
(*Scan enable timing in shift mode*, section Paths between the two clocks). On 2.0 the paths
between the two clocks were not reported apart, but no hold path of shift mode has less than
+13.9 ps at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``scan_en`` (ps)
     - Slow, 1.1
     - Fast, 1.1
     - Slow, 2.0
     - Fast, 2.0
   * - Delay from the pin to the scan flops, least and most
     - 227.6 to 433.5
     - 113.8 to 230.8
     - 243.8 to 513.6
     - 116.5 to 266.4
   * - Delay from the pin to the clock gates, least and most
     - 44.1 to 228.9
     - 24.8 to 128.3
     - 47.1 to 257.9
     - 26.1 to 142.2
   * - Spread over all enable pins (3,692 in 1.1, 3,696 in 2.0)
     - 389.4
     - 206.0
     - 466.5
     - 240.3
   * - Setup slack with the change 4.0 ns after the edge
     - 5,437.0
     - 5,681.8
     - 5,358.7
     - 5,638.1
   * - Hold slack with the change at the edge
     - 172.1
     - 80.1
     - 184.7
     - 81.5
   * - Steady before the next edge at the block's ``core_clk`` pin
     - 280.0
     - 152.5
     - 362.3
     - 198.0
   * - Steady after an edge at the block's ``core_clk`` pin
     - 68.7
     - 62.2
     - 52.3
     - 59.7

The delays carry the sign-off derates, 0.95 on the least and 1.05 on the most. The slacks count
from the clock arrival at the registers, as the budget does, so at the slow corner 2.0 would take
``scan_en`` up to 9.3 ns after an edge (9.4 ns on 1.1). The last two rows give the window around
each edge at the block's own ``core_clk`` pin, with the clock uncertainty of 35 ps for setup and
8 ps for hold. The chip's routes of ``core_clk`` and ``scan_en`` to the block come on top of them.

The figures of each release come from its sign-off run of record, the slacks from its shift timing
and the delays and the window from ``make scan_enable_report``, which reads them in OpenSTA on that
run's extraction (run record *Scan enable timing in shift mode* for 1.1). The slacks of 2.0 are the worst over
the scan enable pins of its 3,669 scan flops in the shift timing of its whole sign-off run of
record. Its clock gates have more, 5,452.3 and 5,688.5 ps of setup and 203.0 and 109.0 ps of hold.
Shift timing does not depend on the functional period, and the slacks of 2.0 stay
within 79 ps of those of 1.1.

Scan chains
-----------

The 24 chains run from ``scan_in[c]`` to ``scan_out[c]`` and are balanced to within one flop.
Each chain begins and ends on ``core_clk`` flops, and a chain that holds ``port_clk`` flops takes
them as one stretch with a lockup latch at each change of clock. The two stages of a synchronizer
are neighbours on their chain, first stage first.

The ASAP7 scan flops have only an inverted output, so each flop inverts the data it passes on, and
a chain's output is its input inverted once per flop. The ports, length, end flops, lockup
latches, clock stretches and output polarity of each chain are given in the *Unst-BPU scan chains*
table. The order of the flops is in the scan definition of the hand-off (``unst_bpu.scandef``),
from which the pattern generator must read it. In the final layout of 2.0 the chains hold 3,669
scan flops. Chains 0 to 20 have 153 flops and are inverted, and chains 21 to 23 have 152 and are
true. Chains 14 to 23 each take a stretch of ``port_clk`` flops between two lockup latches, 20
latches in all.

From release 1.1 the chains also hold spare flops, at least one on every chain (42 in the
layouts of 1.1, 1.2 and 2.0, ``spare_c00_flop`` to ``spare_c37_flop`` on ``core_clk`` and
``spare_p0_flop`` to ``spare_p3_flop`` on ``port_clk``). They shift like the others, and their D
pin is tied low, so a capture always loads 0 into them. The pattern generator reads them from the
scan definition like any other flop.

In release 2.0 CONTROL[3] and bit 3 of the command data are ordinary flops of the register port,
built from the RTL, and the chains and their order come from 2.0's own layout. Patterns are
generated from each release's own netlist and scan definition, and those of 1.2 do not fit 2.0.

Test access port
----------------

The instruction register has 4 bits and captures 4'b0101 in Capture-IR, so the first four bits on
``tap_tdo`` in Shift-IR are 1, 0, 1 and 0. Test-Logic-Reset, reached through ``trst_n`` or through
five ``tck`` cycles with ``tap_tms`` high, selects IDCODE. All registers shift least significant
bit first. ``tap_tms`` and ``tap_tdi`` are sampled on the rising edge of ``tck``, and ``tap_tdo``
changes on the falling edge.

.. include:: specification.rst
   :start-after: .. begin tap table
   :end-before: .. end tap table

Any code other than those of IDCODE and BIST selects BYPASS. The IDCODE value holds the fields
below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Bits
     - Field
     - Value
   * - [31:28]
     - Version
     - 4'h2, or 4'h1 in releases 1.0 and 1.1
   * - [27:12]
     - Part number
     - 16'hB5D0, or 16'hB5D2 in the eight-table derivative
   * - [11:1]
     - Manufacturer identity
     - 11'h000
   * - [0]
     - Fixed
     - 1

The manufacturer identity is the JEDEC code of the company that makes the chip, so it is not
known to the block and is 0 in this build. Chip integration provides the code. It is set in the
RTL package constant ``TAP_IDCODE`` and needs a new build of the block.

From Test-Logic-Reset the IDCODE is read with ``tap_tms`` at 0, 1, 0 and 0 into Shift-DR, then 0
(31 times) and 1 while its 32 bits shift out, and 1 and 0 through Update-DR back to
Run-Test/Idle. With the manufacturer identity at 0 the read is one of the following, and a tester
tells 1.0 and 1.1 from the later releases by the version in the last four bits. The two speed grades
read the same.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Release
     - ``tap_tdo``, first bit first
     - Value
   * - 1.2 and 2.0
     - 1000 0000 0000 0000 1011 1010 1101 0100
     - 32'h2B5D_0001
   * - 1.0 and 1.1
     - 1000 0000 0000 0000 1011 1010 1101 1000
     - 32'h1B5D_0001

``tap_tdo`` has no enable. It is driven 0 outside Shift-IR and Shift-DR, so the TAPs of several
cores can be chained directly, while a shared TDO line needs a multiplexer.

BIST register
-------------

The BIST instruction selects a data register of ``NUM_MACROS`` + 2 bits, 16 in the ten-table block
and 14 in the eight-table derivative.
Capture-DR loads it as below. Update-DR with bit 0 = 1 starts a run, unless one is running, the
previous start is still being acknowledged or the core is in reset or has just left it (`Running
BIST`_), and the other bits are ignored at Update-DR.

.. list-table::
   :header-rows: 1
   :widths: 12 12 64 12

   * - Bit
     - Name
     - Captured value
     - Reset
   * - 0
     - done
     - 1 once the fail flags of a finished run are taken, on the same ``tck`` edge. Cleared by a
       start and when the core's done falls after a core reset
     - 0
   * - 1
     - running
     - 1 while a run is in progress, read from the core through a two-flop synchronizer
     - 0
   * - 2 to 15
     - fail
     - Bit 2+k is the fail flag of macro k in the last run, taken from the core when done rises
     - 0

After power-up the register reads 16'h0000 until the first run ends. In the ten-table block the
fail bits belong to the macros as follows, with the instance names of the final netlist. Bit k of
the BIST register of the register port belongs to the same macro k.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Bit
     - Macro
     - Instance
     - Cell
   * - 2
     - 0
     - ``u_core.u_tage_t0.u_macro``
     - fakeregfile_128x64
   * - 3
     - 1
     - ``u_core.u_tage_t1.u_macro``
     - fakeregfile_128x64
   * - 4
     - 2
     - ``u_core.u_tage_t2.u_macro``
     - fakeregfile_128x64
   * - 5
     - 3
     - ``u_core.u_tage_t3.u_macro``
     - fakeregfile_128x64
   * - 6
     - 4
     - ``u_core.u_tage_t4.u_macro``
     - fakeregfile_128x64
   * - 7
     - 5
     - ``u_core.u_tage_t5.u_macro``
     - fakeregfile_128x64
   * - 8
     - 6
     - ``u_core.u_tage_t6.u_macro``
     - fakeregfile_128x64
   * - 9
     - 7
     - ``u_core.u_tage_t7.u_macro``
     - fakeregfile_128x64
   * - 10
     - 8
     - ``u_core.g_tage_t8.u_tage_t8.u_macro``
     - fakeregfile_128x64
   * - 11
     - 9
     - ``u_core.g_tage_t9.u_tage_t9.u_macro``
     - fakeregfile_128x64
   * - 12
     - 10
     - ``u_core.u_bimodal.u_macro``
     - fakeregfile_128x64
   * - 13
     - 11
     - ``u_core.u_sc_w0.u_macro``
     - fakeregfile_128x64
   * - 14
     - 12
     - ``u_core.u_sc_w1.u_macro``
     - fakeregfile_128x64
   * - 15
     - 13
     - ``u_core.u_ckpt.u_macro``
     - fakeram7_64x256

Running BIST
------------

Chip test runs BIST through the TAP in functional mode, with ``core_clk`` at speed, the core out
of reset, and the fetch and retire sides idle. A run drops all blocks in flight and leaves the ring
empty, so traffic must not be in progress. When the run ends, the core initializes its state and
sweeps its tables, and fetch and update become ready again about 130 ``core_clk`` cycles later.

The ``tck`` edge that leaves Update-DR and starts the run must come at least four ``core_clk``
cycles after ``core_rst_n`` rises (4 ns at 1,000 ps). One ``tck`` cycle covers this at either speed
grade, and the sequence below, begun after the release, always does. A start given while
``core_rst_n`` is low is dropped. One given after the rise but sooner than that may be dropped or
run, depending on where ``tck`` falls against ``core_clk``, so a test program must rely on neither.
A dropped start is still acknowledged, and it clears the TAP's copy of the fail flags, so the
register reads 16'h0000 and the next start is taken as usual. The edge-by-edge account is in
*Unst-BPU specification*, section Starts around a core reset.

Release 1.2 dropped a start given during a core reset at some phases of ``tck`` and ran it at
others. Release 2.0 drops it at every phase, and the outcome depends on the phase only for a start
given in roughly the first three ``core_clk`` cycles after the release. A program that waits as
above gets a run from both.

The start request rises at the ``tck`` edge that leaves Update-DR. The controller starts at the
third ``core_clk`` edge after it (two edges for the synchronizer and one for the running flag), or
the fourth when the first synchronizer stage resolves late. March C- then takes 6 x 129 = 774
cycles on the two-port macros, while the checkpoint macro's 640 cycles run alongside, and the last
read is compared two cycles later. Done therefore rises at the 779th ``core_clk`` edge after the
start request, or the 780th, at most 780 ns later at 1,000 ps. It reaches the TAP through two
``tck`` flops, and the fail flags and the register's done bit are taken one ``tck`` edge later.

With ``tck`` at 50 MHz, 780 ns is exactly 39 ``tck`` cycles, so done reaches the first ``tck`` flop
at the 39th edge after the start request or at the 40th, depending on the phase of ``tck``. The
first read that shows done = 1 then follows 39 or 40 cycles in Run-Test/Idle between the start and
the read, and a wait of 41 cycles covers a late synchronizer as well. In simulation at 1,000 ps
the first read with done = 1 followed 39 cycles, and at 1,176 ps (release 1.2) 46 cycles, so a wait
of 47 cycles serves both grades (run record *Testbench at the 1 GHz core clock*).

A run is started and read as follows, from Test-Logic-Reset. The ``tap_tms`` and ``tap_tdi`` bits
are listed in the order of the rising ``tck`` edges that sample them, and the ``tap_tdo`` bits in
the order in which the tester samples them on the same edges.

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 18 18

   * - Step
     - TAP states entered
     - ``tap_tms``
     - ``tap_tdi``
     - ``tap_tdo``
   * - Reset
     - Test-Logic-Reset
     - 1 while ``trst_n`` rises, or 1 for five cycles
     - Any
     - 0
   * - Idle
     - Run-Test/Idle
     - 0
     - Any
     - 0
   * - Load BIST
     - Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR
     - 1, 1, 0, 0
     - Any
     - 0
   * -
     - Shift-IR (4 bits), then Exit1-IR
     - 0, 0, 0, 1
     - 0, 0, 0, 1
     - 1, 0, 1, 0
   * -
     - Update-IR, Run-Test/Idle
     - 1, 0
     - Any
     - 0
   * - Start
     - Select-DR-Scan, Capture-DR, Shift-DR
     - 1, 0, 0
     - Any
     - 0
   * -
     - Shift-DR (16 bits), then Exit1-DR
     - 0 (15 times), 1
     - 1, then 0 (15 times)
     - The register before the run
   * -
     - Update-DR, Run-Test/Idle. The start request rises at the second edge.
     - 1, 0
     - Any
     - 0
   * - Wait
     - Run-Test/Idle
     - 0 (41 times or more)
     - Any
     - 0
   * - Read
     - Select-DR-Scan, Capture-DR, Shift-DR
     - 1, 0, 0
     - Any
     - 0
   * -
     - Shift-DR (16 bits), then Exit1-DR
     - 0 (15 times), 1
     - 0 (16 times)
     - done, running, fail bits 2 to 15
   * -
     - Update-DR, Run-Test/Idle
     - 1, 0
     - Any
     - 0

The read is repeated until it shows done = 1 and running = 0, which it does at once when
``core_clk`` runs at 1,000 ps. A slower ``core_clk`` lengthens the run in proportion. Each poll
shifts in 0 as bit 0, because an Update-DR with bit 0 = 1 after a finished run starts a new one.

A read with done = 1 always carries the finished run's fail bits, whenever it is taken. From a
start until then, done reads 0, even when the read follows the start at once and the last run's
done is still passing through the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Read
     - ``tap_tdo``, first bit first
     - Value
   * - Before any run
     - 0000 0000 0000 0000
     - 16'h0000
   * - During a run
     - 0100 0000 0000 0000
     - 16'h0002
   * - Run passed
     - 1000 0000 0000 0000
     - 16'h0001
   * - Run failed in ``u_tage_t6`` alone
     - 1000 0000 1000 0000
     - 16'h0101

A run passed when the last read is 16'h0001. The same result can be read from the BIST and STATUS
registers of the register port (*Unst-BPU interface*, section Registers).

The result is read only with done = 1, and before any reset of the core. A core reset clears
done and the register port's view, while the TAP keeps the fail bits of the last run with done = 0
until the next start or the next ``trst_n``. What each view shows after ``core_rst_n``,
``port_rst_n``, ``trst_n`` or a Test-Logic-Reset through ``tap_tms`` is given in
*Unst-BPU specification*, section BIST results after a reset.


Hand-off views
==============

``make handoff`` builds the views below from the final layout into ``build/handoff/``, fails if any
is missing or empty, and then runs the check of each view and each check's runs on bad inputs.
Each file is also a make target of its own, and a view is rebuilt only when the content of one of
its inputs changes.

The views to hand off are those of release 2.0, built from the final layout that the sign-off run
of record signed off, with ``core_clk`` at 1000 ps in the func and capture constraints and models.
``make handoff`` passed on that layout with every check below, and each check failed on its
faulty inputs in the same run. The figures in this section are those of that run unless the text
names another layout. The abstract matches 1.2's as given in `Drop-in for release 1.2`_.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Contents
   * - GDS
     - ``unst_bpu.gds``
     - Final layout of ``unst_bpu`` with the kit's cell and macro layouts merged.
   * - Netlist
     - ``unst_bpu.v``
     - Routed Verilog netlist with the scan chains stitched, without taps and fillers.
   * - LEF abstract
     - ``unst_bpu.lef``
     - Outline, signal pins on their edges in the pin order of *Unst-BPU interface*, section Pin
       order (M5 on the north and south edges, M4 on the east and west), and VDD and VSS on the
       20 M9 straps of each net. M1 to M6, M8 and M9 are blocked over the whole die, and M7
       between the 16 bands only.
   * - SPEF
     - ``unst_bpu_slow.spef``, ``unst_bpu_typical.spef``, ``unst_bpu_fast.spef``
     - Parasitics of the final layout from the extraction that sign-off uses, with the kit's via
       resistances. The kit has one set of rules, so the three files hold the same values.
   * - SDC
     - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``
     - Constraints of each mode, read alone, with every port budget against a named register
       clock pin. ``sdc/<mode>.reference`` gives that pin's clock latency at each corner.
   * - Liberty timing models
     - ``unst_bpu_<mode>_<corner>.lib`` for func, shift and capture at slow, typical and fast
     - Interface timing of the block in each mode, one model a mode and corner, library
       ``unst_bpu_<mode>_<corner>``, cell ``unst_bpu``.
   * - Scan definition
     - ``unst_bpu.scandef``
     - The 24 chains with their order, lockup latches included. The *Unst-BPU scan chains* table
       is generated from it.

Constraints
-----------

The hand-off SDC of a mode is the block's own SDC with its port budgets written out. The block
times its ports from the clock arrival at its registers, so each port delay names one register
clock pin (``-reference_pin``) for its clock, the register whose latency lies nearest the mean of
all the clock's registers at the slow, typical and fast corners together. The block is timed with
propagated clocks on its own netlist and SPEF. A timer built on OpenSTA must read the kit's SEQ
libraries without the clock-arc condition ``(ENA) + (!ENA * SE)`` of the ICG cell, because OpenSTA
passes no rising edge through a clock gate whose enable or test enable is held at 1, and in shift
the registers behind the macros' clock gates would otherwise go untimed.
``flow/handoff/checks/sdc_liberty.tcl`` writes such copies.

Timing models
-------------

Each model was written in a session that loaded only its own corner, because with several corners
loaded the fast model takes the slow corner's clock-to-output delays. The models come from each
mode's SDC without ``set_driving_cell``, since a driving cell would be counted into every arc and
the top would time its own driver twice. A model's delay arcs hold the block's delays without the
OCV derate, while its setup and hold arcs come from derated paths. The top therefore applies the
block's 0.95 and 1.05 ``-cell_delay`` derates to the ``unst_bpu`` cell and no ``-cell_check``
derate. Left underated, the top would read up to 27.1 ps too optimistic at the slow corner on the
layout of 2.0, as the context check finds (28 ps on the layout of release 1.0).

The port budgets of the block go into the top on virtual twins of each clock, with the same
waveform and uncertainty. Inputs count from one twin (``core_clk_budget``) whose early and late
source latency are the reference register's early and late clock arrival at that corner. Outputs
count from a second twin (``core_clk_out_budget``) with the two swapped, because the sign-off
timer takes the reference pin's late arrival for an output's setup check and its early arrival
for its hold check. Every exception that names the clock also names both twins. The reference
pins and their arrivals on the final layout of 2.0, from the hand-off SDC and the context check
in OpenSTA, are the following (ps, early and late), those of release 2.1. They are the same in all
three modes. The pins are chosen again on each layout, so the top must take them from the SDC of
the release that it reads. Since 2.1 each pin is the register whose early and late arrivals lie
nearest their means, because behind the register clock gates two registers with the same midpoint
differed by 1 ps in their late arrival.

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - Clock
     - Reference pin
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - ``u_core.u_update.tage_data_q[220]$_DFFE_PP_/CLK``
     - 222.6, 261.9
     - 164.1, 191.8
     - 131.0, 152.3
   * - ``port_clk``
     - ``u_regport_port.rdata_q[21]$_DFFE_PP_/CLK``
     - 233.5, 269.7
     - 171.6, 197.5
     - 135.7, 155.4
   * - ``tck``
     - ``u_tap.bist_dr[2]$_DFFE_PN0P_/CLK``
     - 48.8, 58.4
     - 37.8, 45.1
     - 31.7, 37.7

The context check writes such a top's constraints for each mode and corner
(``checks/context/<mode>_<corner>/context.sdc`` under the hand-off folder), and a top can start from
them. OpenSTA gives no reconvergence credit at the ports, so on 2.0's layout the top's timing of
the model matched the block's flat timing within 0.2 ps wherever the top could be the more
optimistic. On 2.1's layout every model does so within 0.89 ps (func at the fast corner, on
``rp_ack``), and within 0.24 ps in shift and capture. A few checks come out lower in the top, up
to 14.8 ps at the slow corner on the resets to the handshake outputs in shift and capture
(``port_rst_n`` to ``rp_ack``), 5.1 ps on the hold bound of ``fetch_req_valid`` and 4.2 ps on the
setup of ``tap_tdi``, because the model writer takes the inputs of a gate that carry one signal as
switching together.

The timer of the model writer leaves out the edge of an input held constant by case analysis,
where OpenSTA carries it into the gate's output edge. In the first build of 2.1 the functional
mode's ``test_mode``, which enters the core reset synchronizer's bypass gates 117 um from its port
buffer, had a 101 ps edge there at the slow corner, and OpenSTA's flat timing of
``fetch_req_ready``, ``fetch_rsp_valid`` and ``upd_ready`` was up to 3.7 ps later than the models.
The release's layout gives those two gates a repeater of their own, and the models and the flat
timing then agree. A top timed in another tool may read such constant edges either way.

The reset pins
--------------

The models cannot carry the block's reset exceptions, so ``core_rst_n``, ``port_rst_n`` and
``trst_n`` appear as ordinary setup and hold checks against ``core_clk``, ``port_clk`` and ``tck``.
The block bounds each reset by one period of its clock, without clock latency, and checks no hold
on it. The top should do the same:

* Cut the hold arcs with ``set_false_path -hold`` from the reset source to the model pin. They
  stand for the reset synchronizer's first stage or, in shift and capture, for a reset that the
  tester holds still around every edge.
* Bound the setup arc by one period less the reference register's early latency at that corner
  (table above), which matches the block's own bound within 2.1 ps on 2.0's layout. In shift and
  capture, where the resets bypass their synchronizers, the arc covers every register of the
  domain.
* Take the arcs from ``core_rst_n`` and ``port_rst_n`` to ``fetch_req_ready``, ``fetch_rsp_valid``,
  ``upd_ready`` and ``rp_ack`` as they stand. They are combinational, and the block bounds them
  by one period.

``test_mode`` has no arcs in any model, because every mode holds it by case analysis, and
``scan_en`` has none in the func and capture models. The shift models give ``scan_en`` setup and
hold arcs against ``core_clk`` and ``port_clk``, since it reaches the scan flops of both clocks. The
top takes them as they stand, with ``scan_en`` timed as in `Scan enable timing`_.

Abstract
--------

The M7 bands are open in the abstract by 0.072 um more than the block's obstructions on either
side. The kit spaces a wire from an obstruction by the obstruction's width, so a top's route on a
band's outer track needs that spacing. No metal of the block lies in that margin, and the
abstract is not written if any does. A top can then use every track inside a band, 847 of the
2,539 M7 tracks, from the south edge to the north edge. The abstract has no SYMMETRY statement.
Mirrored about the y axis, the M7 bands and the M5 pins cannot both sit on the top's tracks, so
the block should be placed as drawn.

Checks of the views
-------------------

Each view has a check of its own, run by ``make handoff`` on the final layout. Each check was
also run on a faulty copy of its input and failed there, in the same run.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - What it compares
     - Faulty inputs that it failed on
   * - ``abstract_check``
     - Size, every signal pin's name, direction, layer and rectangle, the supply straps, the
       obstructions and the M7 bands and free tracks, against the final DEF. The abstract is then
       placed as drawn and mirrored in a top built from the kit, a wire is checked on every M7
       track over it, a net is routed across a band and one to ``core_clk``, and supply vias are
       dropped on the straps.
     - A pin moved by one track, a pin's direction flipped, a band closed, the bands opened by
       the minimum spacing
   * - ``abstract_release_check``
     - Size, every pin with its direction, use and shapes, the supply pins and the M7 openings,
       against the abstract written from release 1.1's layout, which ``make release_rebuild``
       builds. Obstructions inside the outline may differ, and each layer that differs is listed
       with its rectangles.
     - A pin moved by one track, a band closed, the outline one site wider. An M2 obstruction cut
       short passes, with the difference listed.
   * - ``sdc_check``
     - Each mode's SDC read alone in a clean OpenSTA session a corner, with the kit's libraries,
       the macro views, the netlist and its SPEF, with no warning. Its worst setup, hold, output
       and recovery slacks must lie within 1 ps of the sign-off run's, and its reference pins'
       arrivals within 1 ps of those of sign-off's own choice.
     - An SDC that sources the budget helper, a reference pin missing from the netlist, the
       register farthest from the mean as reference
   * - ``context_check``
     - Each model in a top with the block's budgets, against the flat timing of the netlist on
       its SPEF in the same mode and corner, both in OpenSTA, port by port: arrival, required
       time, setup and hold slack and each reset's bound. A figure of the top may not be more
       optimistic by over 2 ps. Figures that are more pessimistic are listed.
     - The fast model against slow flat timing
   * - ``chain_table_check``
     - The committed *Unst-BPU scan chains* table against one generated from the scan
       definition and the final database, with 24 chains, every scan flop on one chain, and a
       lockup latch at every change of clock.
     - A scan definition with chain 5 one flop short

The register map is given in *Unst-BPU interface*, section Registers.


The eight-table derivative
==========================

Release 3.0 adds ``unst_bpu_t8``, a block with eight tagged tables in place of ten, for a floorplan
slot that needs less area. It is built from the same RTL and testbench with ``NUM_TAGGED`` = 8,
selected by the define ``BPU_NUM_TAGGED=8``, and keeps the ten-table block's ports with their
widths, edges and pin order. ``fetch_rsp_meta`` and ``upd_meta`` stay 192 bits wide, and 143 of them
are used in either block. The cycles, register map, clocks, modes, port budgets, clock uncertainty,
corners and the pins in each test mode are also those of the ten-table block.

The derivative is laid out to GDS and run through a whole sign-off, but it is not released. Until
its release it is built and signed off under the module name ``unst_bpu``, and none of its views
is handed off. Its hand-off views come with its release, renamed to ``unst_bpu_t8``, together with
the checks of the renamed views. The figures below are those of its first full layout, built from
commit c4cc91c. Its measured power and static drop come from its whole sign-off run and are not
given here. Its power goal at the workload is at most 36.2 mW (eleven two-port macros at
2.36 mW, the checkpoint macro at 3.53 mW, and 2.1's 6.7 mW of standard cells).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Ten-table block
     - Eight-table derivative
   * - ID register
     - 0x4250_0A02
     - 0x4250_0802
   * - IDCODE
     - 32'h2B5D_0001, part number 16'hB5D0
     - 32'h2B5D_2001, part number 16'hB5D2
   * - Macros under BIST
     - 14, numbered 0 to 13
     - 12, numbered 0 to 11 (below)
   * - TAP BIST data register
     - 16 bits
     - 14 bits, {fail[11:0], running, done}
   * - Init sweep
     - 13 two-port macros
     - 11 two-port macros
   * - Die
     - 162.486 by 102.330 um
     - 154.764 by 97.470 um (15,085 um\ :sup:`2`, 1.588:1)
   * - Core, 1.08 um inside the die
     - 160.326 by 100.170 um
     - 152.604 by 95.310 um
   * - M7 tracks free end to end in 16 bands
     - 847 of 2,539
     - 806 of 2,418
   * - M8 and M9 straps of each net, same widths and pitches
     - 17 and 20
     - 16 and 19
   * - Scan
     - 3,683 flops on 24 chains of 153 to 154, 20 lockup latches
     - 3,433 flops on 24 chains of 143 to 144, 16 lockup latches
   * - Spare cells
     - 540
     - 512

The ten-table figures of the scan chains and spare cells are those of 2.1's final layout, as its
generated tables give them. Patterns for the derivative are generated from its own netlist and scan
definition, which come with its hand-off views. The derivative's die and core were derived from its
first synthesized netlist (21,069 cells) at a starting utilization of 53% (*Unst-BPU specification*,
section Eight-table derivative), and they are fixed inputs of its floorplan from then on.

Identity
--------

The configuration byte of the ID register is the number of tagged tables, and the IDCODE part
number is 16'hB5D0 plus the number of tables left out of ten (*Unst-BPU specification*, section
Test access port). Software and a tester therefore tell the two blocks apart. The IDCODE is read
with the sequence of `Test access port`_, and with the manufacturer identity at 0 it reads as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Block
     - ``tap_tdo``, first bit first
     - Value
   * - Ten-table
     - 1000 0000 0000 0000 1011 1010 1101 0100
     - 32'h2B5D_0001
   * - Eight-table
     - 1000 0000 0000 0100 1011 1010 1101 0100
     - 32'h2B5D_2001

BIST
----

The derivative numbers its macros in the same order as the ten-table block, with the two missing
tagged tables left out, so the fail bits from the bimodal table on move down by two. BIST covers
all twelve macros, and the init sweep the eleven two-port macros.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Bit
     - Macro
     - Instance
     - Cell
   * - 2 to 9
     - 0 to 7
     - ``u_core.u_tage_t0.u_macro`` to ``u_core.u_tage_t7.u_macro``
     - fakeregfile_128x64
   * - 10
     - 8
     - ``u_core.u_bimodal.u_macro``
     - fakeregfile_128x64
   * - 11
     - 9
     - ``u_core.u_sc_w0.u_macro``
     - fakeregfile_128x64
   * - 12
     - 10
     - ``u_core.u_sc_w1.u_macro``
     - fakeregfile_128x64
   * - 13
     - 11
     - ``u_core.u_ckpt.u_macro``
     - fakeram7_64x256

A run is started and read as in `Running BIST`_, with every Shift-DR of 14 bits: ``tap_tms`` at 0
13 times and then 1, and for the start ``tap_tdi`` at 1 and then 0 13 times. A program written for
the ten-table block's 16 bits would shift its start bit out of the register and start no run. The
run takes as many ``core_clk`` cycles as in the ten-table block, so the wait of 41 ``tck`` cycles
serves as well. The reads of the derivative are the following.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Read
     - ``tap_tdo``, first bit first
     - Value
   * - Before any run
     - 0000 0000 0000 00
     - 14'h0000
   * - During a run
     - 0100 0000 0000 00
     - 14'h0002
   * - Run passed
     - 1000 0000 0000 00
     - 14'h0001
   * - Run failed in ``u_bimodal`` alone
     - 1000 0000 0010 00
     - 14'h0401

In the BIST register of the register port the fail flags take bits 0 to 11, bits 12 to 15 read 0,
and done and running stay at bits 16 and 17.

Pins, bands and bumps
---------------------

Each edge carries the pins of the ten-table block in the same order, at new places. The table
gives the centres of the first and last pin of each edge, counted from the west end of the north
and south edges and from the south end of the east and west edges, from the outline reference of
the derivative's final layout (``flow/base/unst_bpu_t8.outline.tsv``) and that of release 1.1.

==========  ======  =====  ====================  ====================
Edge        Pins    Layer  Ten-table (um)        Derivative (um)
==========  ======  =====  ====================  ====================
North       251     M5     2.316 to 160.188      2.316 to 152.460
East        253     M4     36.828 to 100.188     36.828 to 95.340
West        132     M4     36.924 to 100.092     36.924 to 95.244
South       2       M5     86.748 and 87.756     83.532 and 84.540
==========  ======  =====  ====================  ====================

``core_rst_n`` and ``core_clk`` stand in the channel of the macro row nearest the middle of the
south edge. The 16 M7 bands are laid out again on the narrower die, and they keep 806 tracks free
from the south edge to the north edge.

The derivative's sign-off judges its static drop under the rule of `Placement under the bump
array`_, with the positions of its own die. The chip's 50 um array is centred on the die, VDD and VSS in a
checkerboard, with bump centres at x = 27.4, 77.4 and 127.4 um and y = 23.7 and 73.7 um from the
block's origin, and VDD at (27.4, 23.7), (127.4, 23.7) and (77.4, 73.7). The six bumps, three a
rail, feed the M9 straps at 15 points, 8 for VDD and 7 for VSS, through pads of 16 um. No moved
array has been run on the derivative, so each instance is placed with the array at this alignment.
