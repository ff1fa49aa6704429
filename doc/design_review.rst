======================
Unst-BPU design review
======================

The architecture was reviewed before any design work, against the requirements alone, by working
concrete cases through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. Only faults that
could be shown with a failing case were reported. Each was fixed in the architecture, and
DR-1 to DR-14 below are that first round. The fixed architecture was reviewed again in the same
way, and that second review found DR-15 and DR-16, whose fixes are the refinements listed in
*Unst-BPU specification*, section Refinements of the architecture. DR-17 and DR-18 came later from
verification of the frozen RTL, where the specification had left two behaviours open. Their fixes
state what the RTL does, and the RTL is unchanged.

A serious finding makes the block fail, hang or miss a target. A minor one gives a wrong size or a
late prediction. Each finding is covered by a testbench run (named by its ``test`` plusarg) or by a
layout report. Every testbench run passes on the RTL under the sign-off command and, in its gate
simulation, on the synthesized and the final netlist. The layout covers were read from the whole
sign-off run and the layout records named in the README. A cover that does not exist yet is marked
planned.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Block n mispredicts with provider T3 and an allocation in T6. Only hit, counter and useful
       bits reached the metadata, so training had no row or tag for T3 and T6, nor the corrector
       table 1 row, and wrote the wrong rows.
     - serious
     - Each table forwards its row, entry bit and tag to P3. The metadata carries the provider and
       allocation rows, the allocation tag and the corrector table 1 row. The alternate row, first
       listed too, is left out because the alternate is not trained.
     - ``test=workload`` and ``test=random`` seeds 1 and 2, with each table write (row, data under
       the mask, mask) taken from the macro models' write monitor and compared with the model
   * - DR-2
     - With requests in cycles 0, 1 and 4 only, the last block saw block n-2 rather than n-4 as
       stated, and after a restart the first block saw m-1.
     - serious
     - First fixed by stating the rule in cycles. That rule is replaced by the fixed lag of DR-15.
     - ``test=fixed_lag``
   * - DR-3
     - The fetch unit, redirected a cycle earlier, issues the correct target in R0. The redirect
       dropped it silently, and the target queue waited for it forever.
     - serious
     - The fetch unit sees the redirect in R0, and no request accepted up to and including R0 is
       answered.
     - ``test=random`` seeds 1 and 2, checking that a request accepted in R0 is never answered and
       its tag is reused
   * - DR-4
     - BIST starts with 40 blocks in flight. March C- zeroes all checkpoints while the ring,
       pointers, folds and history keep their state. A later redirect restores zeros, and the folds
       stay wrong until reset.
     - serious
     - A BIST start drops the blocks in flight and holds both ports not ready. The end of the run
       initializes the core state as a core reset does. Chip test runs BIST with fetch and retire
       idle.
     - ``test=bist_traffic``, with the traffic after the run compared with a model from reset
   * - DR-5
     - NUM_TAGGED = 8 gives 12 macros, while the BIST register and the sweep were fixed at 14 and
       13 macros.
     - minor
     - Widths follow NUM_TAGGED (NUM_TAGGED + 4 and NUM_TAGGED + 3).
     - ``test=bist``, ``test=bist_fault`` and ``test=tap`` at NUM_TAGGED = 8, 9 and 10, with all
       twelve bench runs at each value, and stuck bits placed in the last tagged table, the bimodal
       table and both corrector tables at 8 and 9 (``make num_tagged``, record *Tagged tables at
       8, 9 and 10*). In the bench's own list, ``test=bist_fault`` (run as ``test=bist_fault+bist_resets+bist_read``) places a stuck bit
       in the bimodal table and in each corrector table, and expects the fail flag at NUM_TAGGED,
       NUM_TAGGED + 1 and NUM_TAGGED + 2 and no other.
   * - DR-6
     - Tags 10 to 25 are live and an update arrives with tag 11. It was ignored, so tag 10 was never
       released, all later updates mismatched, and the ring filled and stopped fetch until reset.
     - serious
     - A plain update releases the oldest tag whatever it carries, and a mismatch only sets the
       error bit. The first rule for redirect tags is replaced by DR-16.
     - ``test=bad_tags``
   * - DR-7
     - The core acknowledges a register read at 3.5 ns, a core reset clears the acknowledge and data
       at 17.6 ns, and the port side's second acknowledge flop still rises at 20 ns with cleared or
       mixed data.
     - serious
     - The core side holds its acknowledge and read data until the request falls, also through a
       core reset, and an access that arrives during a core reset waits for its end.
     - ``test=regport``, with a core reset in each phase of the handshake, and ``test=resets``
   * - DR-8
     - ``core_rst_n`` falls at 0.3 ns and the synchronizer clears ready only at 3.5 ns, so three
       requests are accepted in reset and lost. With the clocks stopped at power-up, ready and
       valid hold random values.
     - serious
     - The handshake outputs are also forced low by their domain's reset pin. The interface gives
       the clock edges needed during reset.
     - ``test=resets``, with each reset alone, in mid-traffic, and an access in the first cycle after
       each reset, and the own four-state reset check on the RTL and the synthesized netlist. That
       check found the outputs unknown for a cycle after a two-edge reset, and they are now also
       gated by the synchronized reset.
   * - DR-9
     - In a tight loop the redirecting block's retired count was written in U2, after the
       retired-to-speculative copy, so the loop exit was predicted one or two iterations late.
     - minor
     - The retired update is made in U1 and the copy in R2, so the copy follows the redirecting
       update's own write.
     - ``test=workload`` and ``test=random`` seeds 1 and 2, with loop exits after a redirect
       compared with the model
   * - DR-10
     - At the fast corner a macro input needs 55 ps of derated hold and 8 ps of uncertainty, 63 ps.
       A 50 ps clock lead set at the slow corner is about 28 ps there, so the path arrives at about
       61 ps. Buffers for 2,136 inputs do not fit the channels.
     - serious
     - The macro clock branch leads by at least 40 ps at the fast corner, and one or two hold cells
       per macro input are budgeted in the channels.
     - Sign-off hold at the fast corner on every macro input (met), and the clock report's macro
       clock lead at both corners (every macro leads by more than 50 ps at the fast corner)
   * - DR-11
     - The channels of a 13-macro row at 53% are about 10.5 um wide. With write registers, BIST
       multiplexers, comparators and hold cells they fill to about 60%, and any growth overflows.
     - serious
     - The channel contents are budgeted, and an L floorplan at the same utilization is the
       fallback above about 65%.
     - Floorplan run record (channel densities 37% to 55%, so the row stays)
   * - DR-12
     - Checkerboard bumps at 50 um give each rail one bump per 5,000 um\ :sup:`2`, which scales to
       about 4% drop at 1.25 times the load, against 3%.
     - serious
     - The M8 and M9 mesh is sized from an early IR run, with sources on the straps under each pad,
       and both loads are computed. Sign-off reads macro views without the kit's placeholder power,
       so macro power is the specification's figure alone.
     - Sign-off ir on both loads (2.38% and 2.29% of the supply, against 2.4%), in the power run
       record
   * - DR-13
     - A capacity reduction on M7 leaves a third of each routing cell free but no track free end to
       end, and the power via stacks on M7 were in no budget.
     - serious
     - Full-height M7 obstruction bands over a third of the width, clear of the via stacks, and a
       check that counts the tracks free end to end.
     - The floorplan check's M7 band item (847 of 2,539 tracks free end to end) and the hand-off's
       abstract check, which routes a wire on each of them in a top
   * - DR-14
     - The 1000 ps placement gate passes a path into a macro pin that fails by 13 ps, because macro
       paths have about 100 ps less.
     - minor
     - The gate is slack at the slow corner with OCV, uncertainty, macro derate and clock lead
       modelled, WNS within 5% of the period (-59 ps).
     - Placement timing report at each trial (placed WNS 0 at the slow corner)
   * - DR-15
     - Blocks A, B, C, D and X accepted in cycles 0 to 4 make X hash the history through A. On the
       next pass over the same path with a three-cycle pause before X, X hashes through D, so its
       rows and tags differ and the trained entry is not found.
     - serious
     - Block n always hashes the history and path bits through block n-4. Newer bits wait outside
       the folds, the pending path bits are saved in the checkpoint, the checkpoint is written in P1,
       and table history is capped at 444 bits.
     - ``test=fixed_lag``
   * - DR-16
     - Tags 0 to 62 are live and block 0 is the oldest, but its redirect arrives with tag 62. The
       redirect restores checkpoint 62 and releases only tag 62, so tags 0 to 61 leak and only two
       blocks can be in flight from then on.
     - serious
     - Updates come in program order, so a valid redirect names the oldest live tag. Any other
       redirect tag sets the error bit and starts the error recovery, and a plain update on an
       empty ring releases nothing and sets the error bit.
     - ``test=bad_tags``
   * - DR-17
     - An update with a tag that is not the oldest is accepted in the cycle before a BIST start
       reaches the core, so it is in U1 in the first held cycle. Whether it released a tag or set
       the error bit was not stated, the reference model judged it as usual, and the bench stopped
       updates before every start. An RTL mutant that sets the error bit for such an update
       survived the mutant run.
     - minor
     - The specification states what the RTL does. An update in U1 in the first held cycle, or
       accepted in it, is dropped whole and only counted, because the run empties the ring and
       rewrites every table. The bench takes the hold at the third ``core_clk`` edge after the start
       request, and the model drops such updates there.
     - ``test=bist_hold``, with one update at each cycle around the start (wrong, dead and oldest
       tags, plain and redirect), the error bit and counters read after the run, and the ring
       filled again. It fails on that mutant.
   * - DR-18
     - After a failing BIST run and a core reset, the TAP's BIST register still showed the fail
       flags with done 0, while the register port read them cleared. Neither view after a reset was
       stated, so a tester could not tell which to trust.
     - minor
     - The specification gives both views after each reset alone in a table. The TAP keeps its
       copy until a new start, and takes it again after ``trst_n`` while done is high. A result
       counts only with done = 1.
     - ``test=bist_resets``, with each reset applied alone after a run with a planted stuck bit
       and again after a clean run. The TAP's BIST register and the BIST and STATUS registers, the
       pass bit included, are read after every reset.

The first review did not check the metadata map field by field, logic power, the actual bump positions on
the die, clock tree skew, the SLVT share, or the read-during-write behaviour of real macros, which
the kit's views do not state.

Releases 1.1 and 1.2
--------------------

The plan for the releases after 1.0 (spare cells in the base layers in 1.1, then the control bit
``alloc_disable`` as a metal-only change in 1.2) was reviewed in the same way against the
requirements and the released design. DR-19 to DR-22 are that review. Their fixes are in the plan,
and their covers come from releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - The new bit was ``alloc_enable``, reset 1. Software written to the 1.0 register map writes
       CONTROL = 0x7 to clear the error bit, which sets it to 0, and the tagged tables silently
       stop allocating until the next core reset.
     - serious
     - The bit is ``alloc_disable``, reset 0, so a write of 0 keeps the behaviour of 1.0.
     - ``test=controls+alloc_disable``: writes 0x3 and 0x7 after reset and requires claims and
       decays, then 0xB and requires none while every other training goes on, and sees a core reset
       clear the bit. It passes on the 1.2 RTL and, in the gate simulation of the 1.2 sign-off, on
       both netlists, and fails on the RTL of 1.1 (*Release 1.2 change record*). The random runs
       set the bit for part of each run (``+alloc_toggle=1``)
   * - DR-20
     - The plan counted one gate per slot on the allocation write, but synthesis keeps no net that
       carries it alone, and its terms are shared with provider and threshold training, so a gate
       there also stops that training and fails equivalence. The read decode, the hold mux, the
       reset, the inverter and the buffers of a 150 um net were not counted.
     - serious
     - The change gates at register boundaries (the U1 allocation field reads as zero), about 25
       cells in all, and is mapped as a dry run on the 1.1 netlist and spare table before 1.1 is
       released.
     - The dry run on the final 1.1 layout (``make dry_run``, run record *Dry run of CONTROL[3]
       alloc_disable and the 1.2 identity*): 27 spares with the identity bits and the hold delay,
       all within reach. Sign-off equiv and rtl of 1.2 pass register by register, the two new
       registers carrying the spares' names
   * - DR-21
     - The spare flops that take the command bit and the control bit keep their cluster names, so
       the ``port_clk`` to ``core_clk`` crossing that they form is unlisted and the crossings check
       fails.
     - serious
     - The change's sign-off configuration names those flops in its crossing entries.
     - Sign-off crossings of 1.2, with an entry from ``spare_p1_flop`` to ``spare_c30_flop``: 18
       of 18 items pass
   * - DR-22
     - Routed databases are not committed, and the frozen check of 1.2 compares with a rebuild of
       1.1. A rebuild at another thread count, or with hold cells moved by other parasitics,
       differs from the released 1.1, and the new metal would not fit that base.
     - serious
     - Every layout stage runs at a fixed thread count, a digest of the base layers of 1.1 is
       committed at its release, and the change's build stops unless the rebuilt 1.1 matches it.
     - The base-layer check in ``make signoff``, seen to fail on a base with one cell moved, and
       the release run of 1.1 from a clean checkout. The 1.2 build starts only after that check
       passes on the rebuilt 1.1, and the release run of 1.2 from a clean checkout
       (*Release 1.2*)

Review of release 1.1
---------------------

Release 1.1 was read from what landed, with no flow run. Its points are the following, with their
state after release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Point
     - State
     - Cover
   * - The dry run judges setup at the slow corner only, so the hold, shift and capture timing of
       the change, and the hold cells that the new flops may need, are first judged by the
       change's own sign-off.
     - closed
     - The first sign-off trial of 1.2 found 2.8 ps of hold at the fast corner into the new
       ``port_clk`` flop, under the layout's own 10 ps. A spare buffer now delays that path, which
       has 22.0 ps, and every mode meets setup and hold at both corners (*Release 1.2 change
       record*).
   * - A metal revision that leaves the IDCODE version and the ID register as they were cannot be
       told apart by test or software.
     - closed
     - The ID register's low byte reads 0x02 and the IDCODE version 2 in 1.2, made in spares. The
       testbench reads the IDCODE in ``test=tap`` and the ID register in its register checks, on
       the RTL and, in the gate simulation of the 1.2 sign-off, on both netlists.
   * - The spare tie cells drive up to 23 inputs each, which only a change of the base layers can
       lower.
     - open
     - 1.2 changes no base layer. Its spares took 53 inputs off their ties.
   * - Which of the die's windows the sign-off DRC drew was not worked out.
     - worked out for 1.2
     - The windows of the 1.2 sign-off run are read back from the cut GDS files, and the record
       gives how much of the change lies in them (*Release 1.2 change record*).

Release 2.0
-----------

The plan for release 2.0, the 1 GHz speed grade of 1.2's function built again from the RTL with new
base layers, was reviewed in the same way against the requirements and release 1.2. DR-23 to DR-27
are that review. Their fixes are in the plan, and the last column gives the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - The testbench reads the BIST register after 40 to 52 ``tck`` cycles in Run-Test/Idle, a
       window fixed for 1176 ps. At 1000 ps a run ends after about 39 ``tck`` cycles, so the reads
       no longer bracket its end and ``test=bist_read`` fails with the RTL's cycles unchanged.
     - serious
     - The read window is derived from the core period. The bench must pass at 1176 and 1000 ps on
       1.2's function, and the testbench is locked for 2.0 only after that change.
     - The bench at both periods (run record *Testbench at the 1 GHz core clock*), and the locked
       testbench passing on 2.0's RTL at 1000 ps and in ``make bench_1176``
   * - DR-24
     - The port budgets stay in ps, so a path bounded by one loses the whole 176.5 ps by which the
       period shrinks. The path from the reset pin that forces ``upd_ready`` low had +172.5 ps in
       capture on 1.1 and comes to about -4 ps at 1 GHz. ``fetch_req_valid`` to the fold pointer
       spends 470 ps outside the block and 415 ps in logic before any wire.
     - serious
     - The baseline lists every path bounded by a port budget with its slack in 1.x less 176.5 ps,
       and the closure plan treats these paths as a class of their own.
     - The port table of the baseline and the placed against signed-off table of the layout of
       record (run record *Closing the 1 GHz grade*). At sign-off the update inputs have +21.8 ps
       and the reset into the handshake outputs +118.8 ps in func and +77.6 ps in capture
   * - DR-25
     - The flow derived the die from the netlist at 53%, and the floorplan check held the starting
       utilization at 53% within 0.5 points. A netlist rebuilt for a 15% shorter period moves by
       more than that, and a die derived from it would move the pins, the M7 bands and the bumps.
     - serious
     - The outline is a fixed input of the floorplan, checked against 1.1's abstract. The starting
       utilization is reported against 53% and held there by area recovery off the critical paths,
       and growth beyond 55% is explained in the run record.
     - The floorplan check against 1.1's outline, in CI and on the final layout. The starting
       utilization is 53.2% and the placed one 55%
   * - DR-26
     - At exactly 1, 10 and 20 ns the bench's three clocks lock in phase for a whole run, so the
       late cases of the BIST start and done synchronizers and of the register port handshake are
       never simulated. At 1176 ps the clocks drifted against each other.
     - serious
     - A ``port_clk`` phase option beside the one for ``tck``, and bench runs that sweep both
       phases at 1000 ps.
     - The bench runs of the two phases (run record *Testbench at the 1 GHz core clock*), and
       ``test=bist`` at ``tck`` phases 0.8, 9.8 and 10.8 ns beside the default
   * - DR-27
     - Once the main line moves to 2.0, nothing committed would show a broken rebuild of 1.1 or
       1.2. Their netlists and DEFs are not committed, and 1.1's base-layer digest leaves out the
       twelve masks that 1.2 changed.
     - serious
     - A digest of 1.2's results, made at 1.2's commit, is committed with its generator, and
       ``make signoff`` rebuilds 1.1 and 1.2 from that commit and compares them with it.
     - ``make release_rebuild``, passed from a clean clone after the main line moved, and seen to
       fail on a changed file and on a clone without the history (run record *Rebuild of releases
       1.1 and 1.2*)

Release 2.1
-----------

The plan for release 2.1, release 2.0 with register clock gates, the registered BIST select copies,
the update inputs taken off the loop table's counts and leakage recovery after routing, was
reviewed in the same way against the requirements, the RTL and records of 2.0 and the locked
testbench. DR-28 to DR-31 are that review, each shown with a line of the locked testbench. No fault
was shown in taking the update inputs off the counts or in the threshold swap.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - A copy of ``u_mbist.running`` registered from ``running`` is still 0 in the first held
       cycle, where ``running`` is already 1. An update whose U1 falls in the last cycle before the
       hold has ``tage_en_q`` and ``bim_en_q`` set, so the provider and bimodal writes land at that
       edge (``test=bist_hold``, "BIST write 0 differs"), and a P1 block in that cycle writes the
       checkpoint macro.
     - serious
     - Each copy is loaded from the controller's next state of ``running``, so that it equals
       ``running`` in every cycle.
     - ``test=bist_hold`` in the locked testbench, and the check of equal loads, which holds each
       copy equal to 2.0's ``running`` in every cycle of every bench line (run record *Power of
       release 2.1*)
   * - DR-29
     - History slices enabled by the write pointer alone miss the R2 write of the resolved bit at
       ``restored_seq``, made while ``write_ptr`` is old and ``rsp_valid`` is 0. GH keeps the
       predicted bit, and the fourth block after the restart folds it in, so its rows and tags
       differ from the model.
     - serious
     - Every slice's enable holds ``restore_q``, a flop, beside the pointer write, the clear and
       the reset.
     - The enable assertions on 2.0's and 2.1's RTL over every bench line, seen to fail with
       ``restore_q`` removed, and the check of equal loads, seen to fail with ``restore_q`` taken
       out of the slices' gate enable
   * - DR-30
     - The U2 write registers have no reset and load only in training and in the init sweep
       (``sweep_write``). An enable of training, reset or hold loads row 0 once and holds it, so
       the sweep writes row 0 128 times and leaves rows 1 to 127 as they powered up
       (``check_sweep`` after a core reset and after BIST).
     - serious
     - A gate's enable is the OR of every branch that assigns its group in 2.0's RTL, here with
       ``sweep_write``. Each proposed enable was checked on 2.0's RTL, over every locked bench
       line, with an assertion that the group never changes while its enable is low.
     - The enable assertions, seen to fail with ``sweep_write`` removed, and the sweep checks of
       the locked testbench
   * - DR-31
     - The dead-tag ``recover`` clears the history and the loop table through ``clear = hold ||
       recover``, which is neither the reset nor the BIST hold. Slices and entries not otherwise
       enabled keep stale bits, so the folds restart over stale history and P1 hits stale loop
       entries (``test=bad_tags``, the strict cycles after the recovery).
     - serious
     - The history and loop enables hold the RTL's ``clear``, ``recover`` included.
     - ``test=bad_tags`` in the locked testbench, and the enable assertions, seen to fail with
       ``hold`` in place of ``clear``

Review of release 1.2
---------------------

Release 1.2 was read from its records and what landed, with no flow run. Its open points are the
following, with their state in the plan for 2.0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Point
     - State
     - Cover
   * - The change's RTL and testbench were patches on copies of 1.1's, and its two registers
       carried the names of the spare flops that held them.
     - closed
     - The RTL and testbench of 2.0 hold the change directly. CONTROL[3] is
       ``u_regport_core.alloc_disable``, written from ``u_regport_port.cmd_wdata[3]``. The bench
       lines of 1.2 came with them, so ``test=controls+alloc_disable`` and both random runs with
       ``+alloc_toggle=1`` still cover DR-19.
   * - The spare tie cells drive up to 23 inputs each, which only a change of the base layers can
       lower.
     - closed in 2.0
     - 2.0's clusters have a tie cell in each row, and no tie cell drives more than 8 inputs. A
       check stops every layout stage over that (``make tie_check``).
   * - The BIST read timing was simulated at the nominal clocks and a range of ``tck`` phases,
       and a late synchronizer was worked out, not simulated.
     - planned
     - DR-23 and DR-26.
   * - The IR runs with the bump array moved, and the BIST load, were made on 1.1's layout only.
     - closed in 2.0
     - Both loads and the six moved arrays were run on 2.0's layout, every one under 2.2% (run
       record *Closing the 1 GHz grade*).
   * - More than half of the change's wire lay outside every window that the sign-off DRC judged.
     - open for 1.2
     - 2.0 does not carry that metal, and its own layout is judged by its own sign-off.

Review of the first step of release 2.0
---------------------------------------

The first step of 2.0 (commit ca04d8a) was read from what landed, with one run of the locked
testbench in a clean clone at 1000 ps. Its points and their state at release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Point
     - State
     - Cover
   * - A BIST start given while the core is in reset was dropped or run depending on the phase
       of ``tck`` against ``core_clk`` (``test=bist`` failed at phases 0.8, 9.8 and 10.8 ns).
     - closed
     - The controller is armed only from the third edge after the reset ends, so such a start is
       dropped at every phase (*Unst-BPU specification*, section Starts around a core reset).
       ``test=bist`` runs at the three phases and the default, passes, and fails at the three
       phases on the RTL of ca04d8a.
   * - The update inputs into ``loop_spec`` met at placement only with every cell SLVT.
     - open, met
     - Sign-off leaves them +21.8 ps, over the plan's bar of +20 ps, so the RTL keeps them. They
       are the 20 worst paths of the block and have nothing left to give.
   * - IR by the project's own solve was 2.31% before a clock tree existed.
     - closed
     - Sign-off reads 2.13% at the workload and 2.07% at BIST on the routed layout, and at most
       2.01% at the six moved bump arrays, so the grid is unchanged.
   * - The flow's macro clock lead gave the macro clock gates no early clock.
     - closed, one group open
     - The lead is modelled from the first routed tree, 125 ps at the macro pins and 178 ps at the
       gates, and the clock report prints the branch (final means 117.6 and 170.0 ps). Placement
       now judges the checkpoint inputs within 8 ps and the gate enables 33 ps pessimistically,
       but the write ports 69 ps optimistically, because the repair behind the tree rebuilds the
       fan-out of ``u_mbist.running``.
   * - Global route overflowed by one track on two edges over the ``drop_q`` selection.
     - closed
     - The selection's cells are padded by one site each side. On ca04d8a's netlist that alone
       clears the overflow (108% to 100% at the tightest area).
   * - The spare stage left 38 tie cells over the fanout of 8.
     - closed
     - Three tie cells a cluster and a tie check after every stage.
   * - The spare table, scan chain table and hand-off views were still 1.2's, the abstract's
       comparison did not let inner obstructions differ, and the notes gave a 41-cycle BIST wait
       where the bench measured 39.
     - closed
     - Both tables are written from 2.0's layout, the comparison holds the outline, pins and M7
       openings and names the obstructions that differ, and the integration notes give the
       measured 39 cycles beside the 41-cycle wait that covers a late synchronizer.
   * - The testbench's default period, without ``+period_ns``, is still 1176 ps.
     - open
     - The testbench is locked for 2.0. Sign-off passes the period to every run, so only runs
       made by hand are affected.

Review of release 2.0
---------------------

Release 2.0 (commit 8fd70f1) was read from what landed, with no flow run. Its points and their
state at release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Point
     - State
     - Cover
   * - The 20 worst paths were ``upd_valid`` and ``upd_redirect`` into ``loop_spec``, nine SLVT
       cells each, 1.8 ps over the closure plan's bar, and they held 62% of the SLVT cells.
     - closed
     - The P3 count is no longer cancelled by a redirect in R0, so the handshake does not reach the
       count flops. The update input group signs off at +36.3 ps, and the SLVT cells fell from
       1,535 to 99 before leakage recovery and 51 after it (run record *Power of release 2.1*).
   * - Placement judged the write-port group 69 ps better than sign-off, because the repair behind
       the tree rebuilt the 2,000-load fan-out of ``u_mbist.running``.
     - closed, not measured
     - Each RAM wrapper holds its own select copy (DR-28), so that fan-out is gone. The leakage
       stage now spends slack in every group, so placement reads every group better than sign-off,
       and the write-port group's estimate was not measured against a sign-off before the stage.
       The group signs off at +183.7 ps.
   * - The macro clock lead in the constraints was read by hand from an earlier tree.
     - closed, one weakness
     - ``make macro_lead_sdc`` writes it from the clock report of a built tree (109/162 ps), and
       ``make macro_lead_check`` holds it within 25 ps of the current tree. The tree builder's delay
       buffers move the built lead in steps of about 11 ps, so it is not held closer.
   * - None of the 3,669 core flops was clock gated, and the logic drew 9.4 mW of the 43.6 mW.
     - closed
     - 61 gates over 1,861 flops, chosen from the measured duty. The block draws 40.956 mW at the
       workload, the standard cells 6.679 mW.
   * - 93.7% of the cells were LVT, with no leakage recovery after routing.
     - closed
     - The leakage stage leaves 73.0% RVT, 26.9% LVT and 0.18% SLVT, and leakage fell from 0.416 to
       0.177 mW at the workload, with the wires and placement unchanged (``make leakage_check``).
   * - The metal-change stage saved its layout without the spare audit and the tie check.
     - closed
     - The stage audits both and stops on each of three bad inputs (run record *Dry run of a
       metal-only change on the base layers of 2.1*).
   * - A BIST start given in the first three ``core_clk`` cycles after the core reset may be dropped
       or run, and no test gives a start inside that window.
     - open
     - Unchanged in 2.1, listed in the README.
   * - The testbench's default period is still 1176 ps.
     - open
     - The testbench stays locked for 2.1. Sign-off passes the period to every run.

Review of release 2.1
---------------------

Release 2.1 (commit e8aa7da) was read from what landed, with no flow run. Its release run gave
SIGNOFF PASS under the release bars, with 29 checks passed and 23 of 23 record items equal. The own
checks and the base-layer check passed, the rebuilds of the earlier releases equalled their
digests, and every hand-off check passed and failed on its bad inputs (run record *Release 2.1*).
The block draws 40.956 mW at the workload against the goal of 42.2 mW. Its points and their state
at the first step of release 3.0:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Point
     - State
     - Cover
   * - The gated registers' skew at SS is 16.7 ps, against 6.5 ps for the ungated ones, under the
       tree builder's bound of 30 ps.
     - noted
     - Within the bound, so 2.1 keeps it. It is noted for a later grade (run record *Power of
       release 2.1*, section Clock tree).
   * - The loop table's P3 count is no longer cancelled by a redirect in R0, so it changes in R0,
       where 2.0 left it.
     - accepted
     - The R2 copy of a valid redirect, the clear of a dead-tag recovery or the clear of a BIST
       hold overwrites every entry that such a count can reach before a block reads it, so the
       ports see no change while ``fetch_rsp_valid`` is high (*Unst-BPU specification*, section
       Clock gating). The change takes the update handshake off the count flops.
   * - The release record quoted a sign-off line of the first candidate's run that named the
       lock's folder by a relative path.
     - closed
     - The line is replaced by the statement that that run was made without the grade's locked
       limits beside it (run record *Release 2.1*, section Sign-off of 1deb54a).
   * - The timing models are written by a timer that leaves out the edge of an input held
       constant by case analysis, which the sign-off timer carries into the gate that it enters.
     - open
     - The repeater on ``test_mode`` mends the one place found, and the context check holds every
       port of every model within 2 ps, but a later layout can bring such a place back.
   * - The macro clock lead model is held to the built tree within 25 ps, not closer.
     - open
     - The tree builder's delay buffers move the built lead in steps of about 11 ps.
   * - Whether the select copies closed 2.0's gap of 69 ps in the write-port group was not
       measured before the leakage stage spent the slack.
     - open
     - The group signs off at +183.7 ps.
   * - Coverage leaves out 8 hold arms, those of the gated U2 write registers and the redirect
       count.
     - open
     - They have no clock edge, with that reason in the configuration.
   * - The enable duty was measured at the workload only.
     - open
     - The gates' enables were checked over every bench line, but the saving under other programs
       was not measured.
   * - A BIST start given in the first three ``core_clk`` cycles after ``core_rst_n`` rises may be
       dropped or run, and no test gives a start inside that window.
     - open
     - Unchanged since 2.0.
   * - The testbench's default period without ``+period_ns`` is still 1176 ps.
     - open
     - Sign-off passes the period to every run.

The points marked open are listed in the README among the open items of 2.1.

Release 3.0
-----------

The plan for release 3.0, a derivative block with eight tagged tables (``unst_bpu_t8``) built from
the same RTL, testbench and flow beside the ten-table grade, was reviewed in the same way against
the requirements, the plan, the RTL, testbench, flow and records of 2.1 and the locked limits. The
review showed that the metadata (143 of 192 bits) and the checkpoint row (188 of 256 bits) fit at
eight tables, that every width of the RTL and the testbench and the macro numbering follow
``NUM_TAGGED``, and that no constraint names a table. It recomputed the outline (a core of about
152.9 by 95.6 um, with about 18 um of its width left over beside the macro row), the pin pitch on
the shortened edges (0.61 um on the north edge and 0.23 um on the east), the M7 bands (813 of 2,437
tracks free) and the bumps, and found no fault in them. The outline derived from the derivative's
first synthesized netlist has a core of 152.604 by 95.310 um, and its first layout keeps 806 of
2,418 M7 tracks free.

DR-32 to DR-35 are that review. DR-32 concerns the function, DR-33 the interfaces, and DR-34 and
DR-35 the budgets. DR-35 is rated moderate, because it costs CI time and leaves every target of the
block as it is.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - The plan gives the derivative its own identity (configuration byte 0x08 and a new IDCODE
       part number), but the testbench fixed ``BPU_ID`` = 32'h4250_0A02 and ``IDCODE`` =
       32'h2B5D_0001 as constants. ``check_all_registers`` reads the ID register in 23 places,
       ``test_workload`` among them, and ``tap_expect_idcode`` compares the IDCODE, so at eight
       tables at least 8 of the 12 bench lines fail and the power and throughput goals have no
       figure.
     - serious
     - The testbench computes both expected values from ``NUM_TAGGED`` by the specification's
       rule, written in the testbench and not read from the RTL.
     - The bench at ten and at eight tables, all 12 lines passing at both (run record *Testbench
       for the eight-table derivative*), and ``make identity_failures``, which shows the identity
       checks failing at eight on an RTL that keeps the ten-table identity
   * - DR-33
     - Sign-off simulates the netlists with the top ``unst_bpu`` and looks for that cell in the
       GDS, so a derivative built as ``unst_bpu_t8`` could not be signed off, and the library
       names of the two blocks' timing models would clash.
     - serious
     - The derivative is signed off as ``unst_bpu``. One scripted rename writes its delivered
       views, which are checked: the GDS layer by layer, the netlist by equivalence, one name in
       every view and library, TAP and BIST simulation on the delivered netlist, and no cell name
       shared between the two blocks' GDS except library cells and macros.
     - Open. It is to be covered by the hand-off checks of 3.0, the next step, which are not
       written yet.
   * - DR-34
     - The macro clock lead constraint and the bump feed points were written at one path from one
       build's layout, so a derivative build would have rewritten the ten-table grade's inputs.
     - serious
     - Every file generated from one level's layout and read back sits at a path of its level:
       the macro clock lead (``macro_clock_lead.sdc`` under ``constraints/unst_bpu_1g/`` and
       ``constraints/unst_bpu_t8/``), the bump feed points
       (``signoff/unst_bpu_1g.bumps.toml`` and ``signoff/unst_bpu_t8.bumps.toml``), the outline
       and pin reference (``flow/base/outline_1.1.tsv`` and
       ``flow/base/unst_bpu_t8.outline.tsv``), the base digest (``flow/base/unst_bpu_1g.digest``
       and ``flow/base/unst_bpu_t8.digest``), and the chain and spare tables (under
       ``doc/unst_bpu_1g/`` and ``doc/unst_bpu_t8/``).
     - ``make grade_check`` held the ten-table grade built from the tree to 2.1's digest (46 of 46
       items equal from a clean clone of 59be293) until the layouts of both levels changed with the
       mends of 3.0. ``make record_check`` now holds each level to its own run of record.
   * - DR-35
     - CI of 2.1 took 979 s and its mutant check 1,100 s in release runs. Adding the derivative in
       series would take 1,700 to 1,900 s against the 20 minutes of CI, and ``scripts/ci.sh``
       knew one configuration.
     - moderate
     - CI runs both levels side by side and records its measured time. If both cannot fit,
       mutants and coverage run in CI for the derivative alone, and ``make signoff`` runs them
       for both.
     - CI in a fresh clone: both levels side by side with their mutants and coverage, 20 steps
       passed in 606 s on commit 037dcc9 (862 s on 546308c)
