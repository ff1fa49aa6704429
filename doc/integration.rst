===========================
Unst-BPU integration notes
===========================

Unst-BPU is delivered as one flat hard block, ``unst_bpu``, placed once per core. The fetch unit
connects on the north edge, the retire side on the east edge, and chip test and the register
requester on the west edge, with ``core_clk`` and ``core_rst_n`` at the middle of the south edge.
These notes cover what chip integration and chip test need beyond the port list in
*Unst-BPU interface*.


Clocks and resets
=================

The block takes three asynchronous clocks: ``core_clk`` at 850 MHz, ``port_clk`` at 100 MHz and
``tck`` at 50 MHz. It has one active-low reset per domain, each asynchronous at the pin, and the
resets may be asserted and released in any order.

``core_clk`` and ``port_clk`` must keep running while their resets are low, for the number of edges
given in *Unst-BPU interface*, section Resets, because both domains reset through synchronizers. The
handshake outputs are forced low by the reset pins themselves, and then by the synchronized resets
until the registers behind them are cleared, so they are safe while the clocks are still stopped at
power-up. After ``core_rst_n`` rises, the block clears its tables for about
130 ``core_clk`` cycles (0.15 us) before fetch and update become ready.

The static IR limit of the block covers its own grid from the bumps down. Drop in the package and
the chip's bump connections comes on top of it.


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
Centred (signed off)           (31.2, 26.2)                 1.82% (VSS)
Moved 25 um in x               (56.2, 26.2)                 1.67% (VDD)
Moved 25 um in y               (31.2, 51.2)                 1.55% (VDD)
Moved 25 um in x and y         (6.2, 1.2)                   1.28% (VDD)
Moved -25 um in x              (6.2, 26.2)                  1.58% (VDD)
Moved -25 um in y              (31.2, 1.2)                  1.44% (VSS)
Moved 25 um in x, -25 in y     (6.2, 51.2)                  1.35% (VSS)
=============================  ===========================  ===================

The limit is 2.4% at the higher load. A move of -25 um gives the bump places of +25 um with VDD and
VSS exchanged, so the table covers both colourings of every half-pitch alignment. No other offset
has been run, so the rule is binding: a placement at another alignment needs its own IR run
(``make bumps_shifted`` shows how the feed points are made for a moved array).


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
such a block finds an empty ring and only sets the protocol error bit. An update accepted as a BIST
run starts is dropped without setting it (*Unst-BPU interface*, section Where requests meet).


Register port
=============

The register port is a four-phase request and acknowledge on ``port_clk``, given in full in
*Unst-BPU interface*, section Register port handshake. A requester on ``port_clk`` can drive it
directly. An access takes about five ``port_clk`` cycles to be acknowledged, because the request and
acknowledge each cross two synchronizers. The CONTROL bits should be set once after reset, with fetch
and retire idle.


Running BIST from chip test
===========================

Chip test runs BIST through the TAP with the fetch and retire sides idle. A run drops all blocks in
flight and leaves the ring empty, so traffic must not be in progress. When the run ends, the core
initializes its state and sweeps its tables, and fetch and update become ready again about 130
``core_clk`` cycles later. The result can also be read from the BIST register of the register port.

The TAP instructions and data registers are the following.

.. include:: specification.rst
   :start-after: .. begin tap table
   :end-before: .. end tap table

A BIST run goes as follows. Instruction and data registers shift least significant bit first.

1. Reset the TAP with ``trst_n``, or with five ``tck`` cycles with ``tap_tms`` high. IDCODE is then
   selected, and a DR scan of 32 bits can check it.
2. Shift the BIST instruction into the IR (``tap_tdi`` 0, 0, 0, 1). The IR shifts out 1, 0, 1, 0
   meanwhile.
3. Scan the BIST data register with bit 0 = 1 and the other bits 0, and pass Update-DR. The run
   starts.
4. Wait at least 1 us (50 ``tck`` cycles). The run takes about 780 ``core_clk`` cycles.
5. Scan the BIST data register with all bits 0 and read it. Repeat until done (bit 0) is 1 and
   running (bit 1) is 0. Poll with bit 0 = 0, because an Update-DR with bit 0 = 1 after a finished
   run starts a new one.
6. The run passed when all fail bits (bit 2+k for macro k) are 0.

Read the fail bits only with done = 1. A core reset after the run clears done and the BIST register
of the register port, but the TAP keeps the fail bits of the last run, with done = 0, until the next
start or the next ``trst_n``. Both views after each reset are given in *Unst-BPU specification*,
section BIST results after a reset.

``tap_tdo`` has no enable. It is driven 0 outside Shift-IR and Shift-DR, so the TAPs of several
cores can be chained directly, while a shared TDO line needs a multiplexer. The manufacturer field of
IDCODE is 0 in this build. Chip integration provides its code, which is a package constant of the
RTL and needs a new build of the block.


Scan
====

The block has 24 scan chains over all ``core_clk`` and ``port_clk`` flops, balanced to within one
flop. The TAP flops are not on the chains. The settings per mode are the following.

.. include:: specification.rst
   :start-after: .. begin mode table
   :end-before: .. end mode table

In shift, ``core_clk`` and ``port_clk`` must come from one source at 100 MHz. Capture runs
``core_clk`` at speed. ``test_mode`` bypasses the reset synchronizers, so the reset pins act
directly on the logic in capture and are controlled by the patterns. We recommend holding
``trst_n`` low through scan, so that the TAP stays in Test-Logic-Reset and cannot start a BIST run.

The ASAP7 scan flops have only an inverted output, so each flop inverts the data it passes on, and a
chain's output is the input inverted once per flop. The scan definition gives the order and
polarity of each chain, and the pattern generator must read it from there. Lockup latches sit
wherever a chain passes between ``core_clk`` and ``port_clk``.


Hand-off views
==============

``make handoff`` builds the views below from the final layout into ``build/handoff/``, and then
fails if any of them is missing or empty. ``make handoff_check`` runs that last check alone. Each
file is also a make target of its own, so ``make build/handoff/unst_bpu.lef`` writes the abstract
alone.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Contents
   * - GDS
     - ``unst_bpu.gds``
     - Final layout of ``unst_bpu`` with the kit's cell and macro layouts merged, as streamed by
       ``make gds``.
   * - Netlist
     - ``unst_bpu.v``
     - Routed Verilog netlist with the scan chains stitched, without taps and fillers.
   * - LEF abstract
     - ``unst_bpu.lef``
     - Outline, signal pins on their edges in the pin order of *Unst-BPU interface*, section Pin
       order (M5 on the north and south edges, M4 on the east and west), and VDD and VSS on the
       M9 straps. Every layer in use is blocked over the whole die, except M7, which is blocked
       only between the 16 bands.
   * - Liberty timing models
     - ``unst_bpu_slow.lib``, ``unst_bpu_typical.lib``, ``unst_bpu_fast.lib``
     - Interface timing of the block in functional mode, one model for each corner, on the
       extracted wires.
   * - SPEF
     - ``unst_bpu_slow.spef``, ``unst_bpu_typical.spef``, ``unst_bpu_fast.spef``
     - Parasitics extracted from the final layout.
   * - SDC
     - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``, ``sdc/func_no_drivers.sdc``
     - Constraints of the block for each mode, and the functional ones without the port drivers,
       from which the timing models are written.
   * - Scan definition
     - ``unst_bpu.scandef``
     - The 24 chains with their ports, order and polarity, lockup latches included.

The M7 bands are open one wire spacing wider on either side than the block's own obstructions,
so a route of the top can use every track inside a band, 846 tracks from the south edge to the
north edge. No metal of the block lies in that margin, and the abstract is not written if any
does.

Each timing model is written in a session that loads only its own corner, because with several
corners loaded the fast model takes the slow corner's clock-to-output delays. The models come from
the constraints without ``set_driving_cell``, since the model would otherwise count the driving
cell into every arc, and the top would then time its own driver twice. They keep the block's OCV
derates and the 10% derate of the typical-only macro views. Exceptions given with ``-to`` or
``-through`` are left out of the models. A reset pin therefore has setup and hold checks against
its clock in the models, where the block's own constraints bound it by one period and check no
hold.

The kit has one set of extraction rules, so the three SPEF files hold the same parasitics under
each corner's name. The SDC files source the sign-off command's SDC helper, which sets the port
budgets against the mean clock arrival at the block's registers.

These notes are the BIST and TAP notes for chip test. The register map is given in
*Unst-BPU interface*, section Registers.
