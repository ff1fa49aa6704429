Tagged tables at 8, 9 and 10
============================

The specification allows 8, 9 or 10 tagged tables (``NUM_TAGGED`` in ``bpu_pkg``) at the same
throughput, and the released build has 10. We ran the testbench and synthesis on copies of the RTL
at all three values with one make target, so that the three rows below come from the same method.
Every bench run passes at every value, the throughput and latency figures do not move, and the
block shrinks by about 950 cells for each table left out.

Method
------

``scripts/num_tagged.mk`` copies ``rtl/`` into ``build/num_tagged/N/rtl`` and changes the value of
``NUM_TAGGED`` in the copy of ``bpu_pkg.sv``, and nothing else. It stops if the package does not
set the value on exactly one line, or if a constraint file names a tagged table that the copy does
not have. It then runs all twelve bench runs of ``design.json`` in the simulator (with the macro
models and the kit's cell models, at the first clock's period) and synthesizes the copy with the
same script, cell libraries, macro views and constraints as ``make synth``. Each folder keeps the
logs, the netlist and its reports, a ``summary.txt`` with the lines quoted here and a
``commit.txt``. The runs were made on commit 0acde82 with the make include and its line in the
``Makefile`` added and not yet committed, in a clean clone of that commit
(``build/num_tagged/tree``), so that no other edit took part::

    make views
    make num_tagged NUM_TAGGED_RUN=8
    make num_tagged NUM_TAGGED_RUN=9
    make num_tagged NUM_TAGGED_RUN=10

Each run takes about half a minute on four threads, most of it in synthesis. The same target in
the work tree, which then held other uncommitted edits with the testbench among them, gave the
same summaries.

The testbench follows the package. It takes ``bpu_pkg::NUM_TAGGED`` for the reference model, the
macro numbering, the BIST register width and the sweep, and the model picks the history lengths of
the specification for each value. Neither constraint file names a macro instance, and the macro
clock lead finds the macros by cell name, so the committed constraints were used unchanged at 8
and 9. Synthesis gave the same single constraint warning at all three values, the one that the
released synthesis gives.

Results
-------

===  ==========  =========  ==========  ================  ======  ======  ==========  ===========
N    Bench runs  Fetch (%)  Update (%)  Latency (cycles)  Macros  Cells   Area (um2)  Logic (um2)
===  ==========  =========  ==========  ================  ======  ======  ==========  ===========
8    12 of 12    100        100         4 / 3             12      20,735  7,335.1     2,790.6
9    12 of 12    100        100         4 / 3             13      21,722  7,734.3     2,914.6
10   12 of 12    100        100         4 / 3             14      22,669  8,124.7     3,029.9
===  ==========  =========  ==========  ================  ======  ======  ==========  ===========

The rates and latencies are those of ``test=workload`` (seed 1), the same figures that sign-off
reads as ``bench_fetch_rate_pct``, ``bench_update_rate_pct``, ``bench_response_latency_max`` and
``bench_redirect_restart_max``. Latency is the longest response latency and then the longest
redirect restart. The bench runs include ``test=random`` (seed 1), ``test=bist``, ``test=bist_fault``
and ``test=tap`` at each value. Cells and area are the synthesis report's totals, which count the
macros, and logic is the area without them. Without the macros the cells are 20,723, 21,709 and
22,655, and the last is the released figure. The netlist at 10 is identical to the one that
``make synth`` gives for the release. By the synthesis estimate of the layout every value meets
the 1176 ps clock, with 1 to 3 ps to spare.

From the summary at 8::

    num_tagged 8: RTL copy in build/num_tagged/8/rtl, package lines changed: 1
    num_tagged 8: test=bist: PASS
    num_tagged 8: test=bist_fault: PASS
    num_tagged 8: test=bist: FIGURE bist_end_ns 2773
    num_tagged 8: test=bist_fault: INFO stuck bit in u_tage_t6 row 93 bit 41 flagged as macro 6
    num_tagged 8: synthesis cells 20735
    num_tagged 8: synthesis macros 12, macro area 4544.479
    num_tagged 8: PASS, 12 bench runs and the synthesis

BIST passes at every value, and the stuck bit of ``test=bist_fault`` in ``u_tage_t6`` is flagged as
macro 6, with the checkpoint macro's stuck bit flagged at N+3. The BIST run ends 80 ns earlier for
each table left out (2,773, 2,853 and 2,933 ns), because the testbench shifts a shorter BIST
register through the TAP. Since the default fault sits in a table that every value has, we also
placed it in the macros whose numbers move with N, with ``test=workload`` (seed 1) as the fifth
run::

    make num_tagged NUM_TAGGED_RUN=8 NUM_TAGGED_DIR=build/num_tagged/8_faults \
        NUM_TAGGED_TESTS="test=bist_fault,stuck_instance=u_tage_t7,stuck_row=93,stuck_bit=41,stuck_value=0 \
        test=bist_fault,stuck_instance=u_bimodal,stuck_row=93,stuck_bit=41,stuck_value=0 \
        test=bist_fault,stuck_instance=u_sc_w0,stuck_row=93,stuck_bit=41,stuck_value=0 \
        test=bist_fault,stuck_instance=u_sc_w1,stuck_row=93,stuck_bit=41,stuck_value=0 \
        test=workload,seed=1"

At 8, ``u_tage_t7``, ``u_bimodal``, ``u_sc_w0`` and ``u_sc_w1`` were flagged as macros 7 to 10. The
same run at 9, with ``u_tage_t8`` as the last table, flagged them as macros 8 to 11. These
placements are not in the bench's own list of runs.

Failing inputs
--------------

``make num_tagged_failures`` runs the target on five bad inputs, each in a folder of its own under
``build/num_tagged/failures``, and passes only if each run fails with its own line::

    num_tagged: NUM_TAGGED_RUN=7 is not one of 8 9 10  FAIL
    num_tagged: build/num_tagged/failures/expression_pkg.sv sets NUM_TAGGED on 0 lines, not on one  FAIL
    num_tagged: build/num_tagged/failures/twice_pkg.sv sets NUM_TAGGED on 2 lines, not on one  FAIL
    num_tagged: the constraints name table 9, which NUM_TAGGED=9 leaves out  FAIL
    num_tagged 9: test=bist_fault,stuck_instance=u_tage_t9: FAIL, exit 1, BENCH FAIL no macro named u_tage_t9 (at 208.402 ns)

The package with no match sets the value as ``5 * 2``. The one with two matches repeats the line.
The constraint case adds a line that names ``u_tage_t9``. A tree without the macro views and one
outside git were also seen to stop before any copy was made. The check that the copy sets the new
value on exactly one line has not been seen to fail, because the substitution cannot produce
another result once the source has exactly one match.

Runs by the define
------------------

The package now takes ``NUM_TAGGED`` from the define ``BPU_NUM_TAGGED``, so the target no longer
copies the RTL. It runs the bench lines on ``rtl/`` with the define given to the simulator, and
passes the same define to synthesis. The checks of the package copy went with the copy, and so did
the two bad inputs that tested them. The target now also stops when the level already sets the
define, because the simulator takes the level's defines as well. These runs were made on commit
47b7833 with the make include changed and not yet committed. From the summary at 8::

    num_tagged 8: RTL of rtl/ with BPU_NUM_TAGGED=8
    num_tagged 8: test=workload,seed=1: PASS
    num_tagged 8: test=bad_tags+fixed_lag+tap,seed=6: PASS
    num_tagged 8: test=bist_fault+bist_resets+bist_read+bist_traffic+bist_hold,seed=5: INFO stuck bit in u_bimodal row 127 bit 63 flagged as macro 8
    num_tagged 8: synthesis cells 21069
    num_tagged 8: synthesis macros 12, macro area 4544.479
    num_tagged 8: PASS, 12 bench runs and the synthesis

The runs at 9 and 10 passed as well, with 22,117 and 23,161 cells. These counts come from the
current RTL and differ from the table above. The netlist at 10 is identical to the one that
``make synth`` gives without the define. ``make num_tagged_failures`` gave::

    check_failures: NUM_TAGGED of 7: num_tagged: NUM_TAGGED_RUN=7 is not one of 8 9 10 FAIL  PASS
    check_failures: the eight-table level at 9 tables: num_tagged: LEVEL=unst_bpu_t8 sets BPU_NUM_TAGGED=8 already FAIL  PASS
    check_failures: constraints on table 9 at 9 tables: num_tagged: the constraints name table 9, which NUM_TAGGED=9 leaves out FAIL  PASS
    check_failures: stuck bit in table 9 at 9 tables: num_tagged 9: test=bist_fault,stuck_instance=u_tage_t9: FAIL, exit 1, BENCH FAIL no macro named u_tage_t9 (at 182.250 ns)  PASS
    num_tagged_failures: PASS, every bad input failed the run

Not run
-------

At 8 and 9 we ran neither layout (floorplan, placement, clock tree, routing) nor any sign-off
check, and no equivalence check, gate-level simulation, mutants, coverage, scan flush, four-state
reset check, power or IR. The synthesis figures are estimates without a layout. The floorplan
script and its check take the tables by instance name and were not tried at 8 or 9. At 8 the
two-port row holds 11 macros with ``u_tage_t7`` alone at the east end, and at 9 it holds 12 in six
pairs, which no floorplan run has covered.
