======================
Unst-BPU specification
======================

Unst-BPU is the conditional branch predictor of one core. It is a TAGE-SC-L predictor that takes one
fetch block per cycle, predicts the two conditional slots of the block and trains on one resolved
block per cycle. The top level ``unst_bpu`` is built flat in ASAP7 with 14 SRAM macros, and the
predictor runs on ``core_clk`` at 1 GHz (1000 ps). The planned size is about 23,000 cells, and
the size figure of the sign-off limits is twice that (46,000), because synthesis settings alone
move the count by half. Sign-off bounds the synthesized count at 1.5 times that figure (69,000).
The plan first estimated 48,000 cells. The first synthesis with ten tagged tables, the largest
count allowed, gave 22,912, because most of the state sits in the macros, so the planned size was
corrected to that count. No logic was added or removed to meet either figure. The block has full
scan, a March C- memory BIST and an IEEE 1149.1 TAP.

This is release 2.1, the 1 GHz speed grade of release 1.2's function with register clock gating
and leakage recovery. Release 2.0 built that grade again from the RTL with new base layers, to
drop into the place of release 1.2, which runs at 850 MHz (1176 ps), with the same outline, pins
and cycles (see `Speed grades`_), and 2.1 drops into 2.0's place in turn (see `Clock gating`_).
Its layout is placed, routed and signed off, and the measured figures of the layout in this
document are those of 2.1's final layout unless they name another release. They come from the run
record *Power of release 2.1*, or, where they are unchanged, from *Closing the 1 GHz grade*.
Release 3.0, in progress, adds the eight-table derivative ``unst_bpu_t8`` beside this grade (see
`Eight-table derivative`_), and its figures are those of its first pass.

A prediction combines ten tagged tables of geometric history length, a bimodal base table, a
statistical corrector with two weight tables and a 16-entry loop predictor. History is updated
speculatively when a block is accepted, and a checkpoint is kept for each block in flight so that a
redirect can restore it. Training reads no table. The old values and rows that training needs
travel with the block in its metadata word, which the fetch unit returns with the update.

The ports, handshakes and registers are given in *Unst-BPU interface*. This document describes the
design behind them. The RTL, the reference model and the testbench follow the rules below bit for
bit.


Sizes and macros
================

The number of tagged tables is the package parameter ``NUM_TAGGED``, 10 in this build, with 8 and 9
also legal. The number of macros ``NUM_MACROS`` is ``NUM_TAGGED + 4``. Below, N stands for
``NUM_TAGGED``, and widths are given for N = 10. At N = 8 and 9 every testbench run passes, and
the workload keeps one fetch and one update per cycle with a response latency of 4 cycles and a
redirect restart of 3, as at N = 10. Synthesis gave 20,723 and 21,709 cells there, against 22,655
at 10, before the BIST register fix of release 1.0. The floorplan is given for N = 10 only. At N = 9 the row would hold twelve two-port macros in
six pairs, and at N = 8 eleven with ``u_tage_t7`` alone at the east end, and neither has been laid
out.

Macros are numbered in one order, which the BIST result bits, the init sweep and all other lists of
macros follow. Indices 0 to N+2 are two-port macros.

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Index
     - Instance
     - Macro
     - Contents
   * - 0 to N-1
     - ``u_tage_t0`` to ``u_tage_t9``
     - fakeregfile_128x64
     - Tagged tables T0 to T(N-1)
   * - N
     - ``u_bimodal``
     - fakeregfile_128x64
     - Bimodal base, 4,096 two-bit counters
   * - N+1
     - ``u_sc_w0``
     - fakeregfile_128x64
     - Corrector weight table 0
   * - N+2
     - ``u_sc_w1``
     - fakeregfile_128x64
     - Corrector weight table 1
   * - N+3
     - ``u_ckpt``
     - fakeram7_64x256
     - History checkpoints

Each macro sits behind a wrapper (``bpu_ram_2p`` or ``bpu_ram_1p``) that holds its BIST multiplexer,
its clock gates and its BIST comparator. Inside the wrapper the macro instance is ``u_macro``.

The two-port macro has a read port (``rclk``, ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]``)
and a write port (``wclk``, ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``).
The single-port macro has ``clk``, ``ce_in``, ``we_in``, ``addr_in[5:0]``, ``wd_in[255:0]`` and
``rd_out[255:0]``. We use behavioural models of our own for both, because the kit's models are stubs.
Enables are active high, and the models behave as follows.

* Two-port read. At a rising ``rclk`` edge with ``ren_in`` = 1, ``rdata_out`` takes
  ``mem[raddr_in]``. A row written on the same edge returns its old contents. Otherwise
  ``rdata_out`` holds.
* Two-port write. At a rising ``wclk`` edge with ``wen_in`` = 1, bit b of ``mem[waddr_in]`` takes
  ``wdata_in[b]`` for each b with ``wmask_in[b]`` = 1.
* Single-port. At a rising ``clk`` edge with ``ce_in`` = 1, a write (``we_in`` = 1) stores
  ``wd_in`` at ``addr_in`` and ``rd_out`` holds, and a read (``we_in`` = 0) loads ``rd_out`` with
  ``mem[addr_in]``.

Read data is registered inside the macro. An address presented in cycle c is captured at the edge
ending c, and its data can be used in cycle c+1.


Pipeline
========

A fetch request is accepted in cycle P0 and answered in P4, four cycles later, and a new request can
be accepted in each cycle. An update is accepted in U0 and its table writes land at the end of U2.
A redirect is an update with ``upd_redirect`` = 1. Its accept cycle is called R0, and it runs through
U1 and U2 for its training like any other update.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Work
   * - P0
     - a
     - ``fetch_req_valid`` and ``fetch_req_ready`` are high. The address is registered, the block
       takes the ring's tail tag, and the acceptance update of the history is made (see `Fixed lag`_).
   * - P1
     - a+1
     - Hashes from the registered address and the folds and path history of this cycle. The read
       addresses of the 13 two-port macros are captured at the edge ending P1. The checkpoint is
       written. The loop table is searched.
   * - P2
     - a+2
     - Macro data arrives. Per table, the slot's entry is selected, its tag compared, and its counter
       and useful bits extracted. Bimodal counters and corrector weights are selected. All registered.
   * - P3
     - a+3
     - Provider and alternate pick, corrector, loop override and metadata, all registered. The loop
       fields of the entry found in P1 are read, and its speculative count is written at the edge
       ending P3.
   * - P4
     - a+4
     - ``fetch_rsp_valid`` is high with ``fetch_rsp_taken``, ``fetch_rsp_ckpt`` (the tag taken in
       P0) and ``fetch_rsp_meta``. The block's history bit is written to ``GH[W]`` at the edge ending
       P4, and W increments.
   * - U0
     - u
     - ``upd_valid`` and ``upd_ready`` are high. The update inputs are registered at the edge ending U0.
   * - U1
     - u+1
     - Ring action and training computation. The loop retired update or allocation, the new
       threshold and the event counters are written at the edge ending U1.
   * - U2
     - u+2
     - Registered write address, data, mask and enable drive the write ports of the two-port macros,
       and the writes land at the edge ending U2.
   * - R0
     - u
     - A redirect is accepted. All predictions in flight are squashed at the edge ending R0, the
       request accepted in R0 included.
   * - R1
     - u+1
     - The redirect's ring action. A valid redirect empties the ring and reads its checkpoint, and
       any other starts the error recovery at the edge ending R1. Both ready outputs are low.
   * - R2
     - u+2
     - A valid redirect restores the history from the checkpoint, and the loop table copies retired
       counts into speculative ones, both at the edge ending R2. Both ready outputs are low.
   * - R3
     - u+3
     - The first request on the new path can be accepted.

For example, a redirect accepted in cycle 20 holds both ready outputs low in cycles 21 and 22, and a
request can be accepted again in cycle 23. The response given in cycle 20 belongs to the block
accepted in cycle 16, and the fetch unit drops it because it sees the same redirect. Requests
accepted in cycles 17 to 20 are never answered.

The squash clears the valid bits of the blocks in P0 to P3, from the live handshake
(``upd_valid``, ``upd_redirect`` and ``upd_ready`` in R0), and no loop speculative write is made at
that edge. The block in P3 therefore does not reach P4, so ``fetch_rsp_valid`` is low in R1, and no
request accepted up to and including R0 is answered after R0. The request accepted in R0 still took a
tag, which the redirect releases with all the others.


History and checkpoints
=======================

Block address
-------------

The hashes start from a 32-bit value A of the block address, folded from the 46 bits above the
word offset::

   A[31:0] = fetch_req_addr[33:2] ^ {18'b0, fetch_req_addr[47:34]}

At update the same function is applied to ``upd_addr``.

History state
-------------

The global history ``GH[0..511]`` is a circular buffer of one bit per block, in flops. Three 9-bit
pointers run over it.

* S is the sequence number of the next block. Block n gets seq(n) = S on acceptance, and S then
  increments.
* W is the write pointer. A block's history bit is written to ``GH[seq]`` at its P4, and W
  increments on each valid P4.
* F is the fold pointer, the sequence number of the newest block whose bit is in the folds. After the
  acceptance update of block n, F = seq(n) - 4 = S - 5.

The history bit of a block is ``h = taken[0] | taken[1]`` of its final prediction
(``fetch_rsp_taken``). At a redirect the resolved bit ``h = |(upd_taken & upd_br_valid)`` replaces
it. Pointer arithmetic and ``GH`` indices are modulo 512.

The path history P[15:0] holds one path bit per block, and the pending queue Q[3:0] holds the path
bits of the four newest blocks, newest in Q[0]. The path bit of a block is ``pb = A[0] ^ A[3]``.

Folds
-----

A fold of length L and width W (here W is a fold width, not the pointer) compresses the newest L
folded history bits into W bits::

   F(L, W) = XOR over j = 0 .. L-1 of (h_j << (j mod W))

Here h_0 is the newest folded bit ``GH[F]``, h_1 is ``GH[F-1]``, and so on. When a new bit b enters,
the fold is updated in place, with h_(L-1) the bit that leaves::

   new = rotl_W(old, 1) ^ b ^ (h_(L-1) << (L mod W))

Each tagged table i keeps an index fold IF_i = F(L_i, 8) and a tag fold TF_i = F(L_i, 11). The
corrector keeps SF = F(12, 7) for its table 1.

As an example, take L = 5 and W = 3, so that fold bit 0 is h_0 ^ h_3, bit 1 is h_1 ^ h_4 and bit 2
is h_2. With the history 1, 0, 1, 1, 1 (newest first) the fold is 3'b110. A new bit b = 0 enters and
the bit h_4 = 1 leaves. Rotating 3'b110 left gives 3'b101, b changes nothing, and the leaving bit at
position 5 mod 3 = 2 gives 3'b001. The new history 0, 1, 0, 1, 1 folds directly to 3'b001 as well.

Fixed lag
---------

Block n's hashes always use the history bits and path bits of blocks up to n-4, and no newer ones,
whatever the timing of requests (gaps, stalls or restarts). Blocks n-3 to n-1 are not visible to
block n. One program path therefore always gives one set of rows and tags.

The acceptance update of block n makes this true. At the edge ending its P0:

* F increments to seq(n) - 4. Each fold takes in b = ``GH[seq(n)-4]`` and drops
  h = ``GH[seq(n)-4-L]``. Block n-4's P4 is in this cycle or earlier. When it is in this cycle, its
  bit is taken from the P4 register, because the write to ``GH`` lands at the same edge.
* P takes {P[14:0], Q[3]}, and Q takes {Q[2:0], pb(n)}.
* S increments.

In block n's P1 cycle the folds, P and Q are therefore the state after n's acceptance update.
The path bits of blocks n-3 to n wait in Q outside the hashes.

For example, blocks A, B, C, D and X are accepted with sequence numbers 100 to 104. If they are
accepted in cycles 0 to 4, X hashes the history through A (F = 100). If the fetch unit pauses for
three cycles before X on a later pass over the same path, X still hashes the history through A,
while B, C and D have written their bits to ``GH`` and wait outside the folds.

Reset puts ``GH``, S, W, the folds, P and Q to zero and F to 507 (S - 5), so the first block after
reset takes in ``GH[508]``. Blocks before reset count as zero bits.

Checkpoints
-----------

In block n's P1 cycle the checkpoint macro is written at the row given by the block's tag, with the
history state of that same cycle. This is the state that the block's P1 uses, so a redirect to
block n can restore it directly.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bits
     - Field
     - Contents
   * - [8:0]
     - seq
     - seq(n)
   * - [24:9]
     - P
     - Path history
   * - [28:25]
     - Q
     - Pending path bits
   * - [35:29]
     - SF
     - Corrector table 1 fold
   * - [36+19i +: 8]
     - IF_i
     - Index fold of table i, i = 0 to N-1
   * - [36+19i+8 +: 11]
     - TF_i
     - Tag fold of table i
   * - [255:226]
     - zero
     - Unused for N = 10

Because the write is made in P1, it cannot meet the checkpoint read of a redirect. The read is in
R1, and the only block that could be in P1 then was accepted in R0 and has been squashed.

Checkpoint ring
---------------

Tags come from a ring of 64, with a head (the oldest live tag), a tail (the next tag to give) and a
count from 0 to 64 of tags given and not yet released. Reset sets head, tail and count to zero. A
block accepted in P0 takes the tail tag, and the tail and count increment. When the count reaches
64, ``fetch_req_ready`` falls (*Unst-BPU interface*, section Fetch handshake).

Updates arrive in program order, so the tag of a correct update is always the head. The ring action
is made in U1.

* A plain update (``upd_redirect`` = 0) with a count above zero releases the head (head increments,
  count decrements) and sets the sticky protocol error bit if ``upd_ckpt`` was not the old head. With
  a count of zero it releases nothing and sets the error bit. The count is the one before this
  cycle's acceptance, so on an empty ring a block accepted in the same cycle does not count, and
  it keeps its tag.
* A redirect is valid when the count is above zero and ``upd_ckpt`` is the head, both as they are in
  R1, after R0's acceptance has been counted. Any other redirect sets the error bit and starts the
  error recovery.

No ring action is made in a cycle in which BIST holds the core, so an update whose U1 falls in the
first held cycle releases nothing and is not judged (see `Start of a run`_).

A valid redirect empties the ring in R1 (head = tail = ``upd_ckpt`` + 1, count = 0) and reads its
checkpoint, whose address is captured at the edge ending R1. At the edge ending R2, S and W become
seq + 1 and F becomes seq - 4, P, Q, SF and all IF_i and TF_i are loaded from the checkpoint, and
``GH[seq]`` takes the resolved bit.

The error recovery resets the ring (head = tail = count = 0), S, W, F, ``GH``, the folds, P, Q and
the whole loop table (all entries invalid) at the edge ending R1, so the block goes on from a clean
history without a reset. The tables and the threshold keep their contents, and the update's
training proceeds normally in U1 and U2.


Tables and memories
===================

History lengths
---------------

The tagged tables use geometric history lengths, shortest first, capped at 444.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - N
     - L_0 to L_(N-1)
   * - 10
     - 5, 8, 14, 22, 37, 60, 99, 163, 268, 444
   * - 9
     - 5, 8, 14, 22, 37, 60, 99, 163, 444
   * - 8
     - 5, 8, 14, 22, 37, 60, 163, 444

The cap comes from the buffer size. A redirect can go back over 64 blocks in flight, and the four
pending bits sit between the folds and the newest block, so the oldest bit that a fold must still
drop after a restore is intact only while 64 + 4 + L <= 512.

Tagged tables
-------------

A row of a tagged table holds four 16-bit entries, entry j at bits [16j+15:16j].

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - [15:13]
     - ctr
     - 3-bit unsigned counter, predicts taken when ctr[2] = 1
   * - [12:11]
     - u
     - 2-bit useful counter
   * - [10:0]
     - tag
     - Partial tag

The hashes of a block use its A and the folds and P of its P1 cycle. For table i, Pm_i is P masked to
its low min(L_i, 16) bits::

   H_i[7:0]    = A[7:0] ^ A[15:8] ^ IF_i ^ Pm_i[7:0] ^ Pm_i[15:8]
   row_i       = H_i[6:0]
   e_i         = H_i[7]
   tag_i[10:0] = A[10:0] ^ A[21:11] ^ TF_i

Slot s of a block uses entry 2s + e_i of row row_i in table i. Rows are per block, so the two slots
always use one row of a table.

Other tables
------------

The bimodal table is read at row A[6:0]. Slot s uses the 2-bit counter at column
c_s = {A[10:7], s}, bits [2c+1:2c] of the row, so a row holds 32 counters.

A corrector row holds ten 6-bit signed weights, weight k at bits [6k+5:6k], with bits 63:60 unused.
Table 0 is read at row A[6:0] ^ A[13:7] and table 1 at row A[6:0] ^ SF.

The loop table is in flops (see `Loop predictor`_) and is searched with the loop tag
LT[9:0] = A[9:0] ^ A[19:10].


Provider, alternate and allocation
==================================

The pick is made per slot s in P3. Table indices count from 0 (T0 has the shortest history), while
the values of prov, alt and alloc count from 1, with 0 meaning the bimodal table (or none).

* hit_i is 1 when the entry's tag equals tag_i.
* prov is 1 + the largest i with hit_i, or 0 with no hit.
* alt is 1 + the largest i below prov-1 with hit_i, or 0 when there is none (also when prov = 0).
* bim is the slot's bimodal counter, which predicts taken when bim[1] = 1.
* prov_pred = ctr_prov[2], and alt_pred is bim[1] when alt = 0 and ctr_alt[2] otherwise.
* use_alt is 1 when prov is not 0, ctr_prov is 3 or 4, and u_prov = 0.
* tage_pred is bim[1] when prov = 0, alt_pred when use_alt = 1, and prov_pred otherwise.

For example, with hits in T2 and T5, prov = 6 and alt = 3. If T5's counter is 4 with u = 0, the
slot takes T2's prediction.

The allocation candidate is the table that training will claim if the slot mispredicts. It is the
smallest table index j >= prov (a table longer than the provider's) whose slot entry has u = 0. The
useful bits are read whether or not the entry hits.

* If such a table exists, alloc = j+1 and alloc_free = 1.
* Otherwise, if prov < N, alloc = prov+1 (the next longer table), alloc_free = 0, and alloc_u is the
  u of that table's slot entry.
* If prov = N, alloc = 0 and alloc_free = 0.

alloc_row, alloc_e and alloc_tag are that table's row_j, e_j and tag_j for this block, and alloc_u is
the u of its slot entry. When alloc = 0 all four are 0.

The candidate is chosen and carried in the metadata whatever CONTROL[3] (``alloc_disable``) is.
The bit acts only when the update is trained (see `Training`_).


Statistical corrector
=====================

The corrector checks the tagged prediction of each slot s against a sum of two weights and the
provider's counter.

* The class cls is 4 when prov = 0. Otherwise it follows ctr_prov: 3 or 4 give 0, 2 or 5 give 1,
  1 or 6 give 2, and 0 or 7 give 3.
* The slot uses weight k = 5s + cls of each table, w0 from table 0 and w1 from table 1.
* The centred counter c is 2*bim - 3 when prov = 0 and 2*ctr_prov - 7 otherwise.
* sum = w0 + w1 + 2c, signed, in the range -78 to 76, and sc_pred = (sum >= 0).
* override = sc_enable and sc_pred differs from tage_pred and abs(sum) >= THETA, with THETA the
  8-bit threshold as it is in cycle P3.
* pred_sc is sc_pred when override = 1 and tage_pred otherwise.

``sc_enable`` and ``loop_enable`` are bits of the CONTROL register.


Loop predictor
==============

The loop table has 16 entries in flops. An entry holds valid, slot, tag[9:0], trip[9:0], spec[9:0],
ret[9:0] and conf[1:0]. spec counts the iterations predicted so far and ret the iterations retired.
Reset leaves all entries invalid.

* In P1 an entry matches slot s when it is valid, its slot is s and its tag equals LT. When several
  match, the lowest index wins. The hit index is registered through P2 to P3.
* In P3, on a hit, spec, trip and conf of that index are read in cycle a+3. Then
  loop_valid = loop_enable and hit and conf = 3, and loop_pred = (spec < trip).
* The final direction of the slot, final_s, is loop_pred when loop_valid = 1 and pred_sc otherwise.
* At the edge ending P3, on a hit whatever conf is, spec becomes spec+1 (saturating at 1023) when
  final_s = 1 and 0 otherwise.

The fields are read in P3, not P1, so that two blocks of one loop in consecutive cycles see each
other's speculative counts. The P3 read takes whatever entry is at the registered index then.

Retired counts are trained in U1 (see `Training`_). At the edge ending R2 of a valid redirect each
valid entry copies ret into spec. The redirecting update's retired update has already landed at
the edge ending R1, so the copy includes it. The order of loop writes that land at one edge is given
in *Unst-BPU interface*, section Where requests meet.


Training
========

Training is computed in U1 for each slot s with ``upd_br_valid[s]`` = 1, with t = ``upd_taken[s]``
and the fields of ``upd_meta``. From prov, prov_ctr, prov_u, alt, alt_ctr and bim, U1 derives
prov_pred, alt_pred, use_alt and tage_pred as in P3, and from w0, w1 and cls it derives c, sum and
sc_pred. The tables are written in U2 and the threshold at the end of U1.

1. Provider. With prov not 0, entry 2s+prov_e of row prov_row in table prov-1 gets
   ctr' = min(ctr+1, 7) when t = 1 and max(ctr-1, 0) when t = 0. If prov_pred differs from
   alt_pred, u' = min(u+1, 3) when prov_pred = t and max(u-1, 0) otherwise, else u' = u. The write
   covers the ctr and u fields (entry bits [15:11]). With prov = 0 the bimodal counter is trained
   instead, at the row and column recomputed from ``upd_addr``, with a saturating 2-bit step
   towards t.
2. Allocation. If tage_pred differs from t and alloc is not 0, table alloc-1 is written at row
   alloc_row, entry 2s+alloc_e. With alloc_free = 1 the whole entry is written with tag = alloc_tag,
   ctr = 4 when t = 1 and 3 when t = 0, and u = 0. With alloc_free = 0 only the u field is written,
   with max(alloc_u - 1, 0). While ``alloc_disable`` is 1, the alloc field of each slot is read as 0
   at the output of the U1 register that holds ``upd_meta``, so this step writes nothing. No entry
   is claimed and no u is decayed.
3. Corrector weights. If sc_enable = 1 and either sc_pred differs from t or abs(sum) < THETA, then
   w0' and w1' are w0 and w1 plus 1 when t = 1 or minus 1 when t = 0, saturating at -32 and 31.
   Weight 5s+cls is written in table 0 at the row recomputed from ``upd_addr``
   (A[6:0] ^ A[13:7]) and in table 1 at sc1_row. Otherwise nothing is written. THETA is the value in
   cycle U1.
4. Threshold. For each trained slot, d_s is 0 unless sc_enable = 1 and sc_pred differs from
   tage_pred, and then d_s is -1 when sc_pred = t and +1 otherwise.
   THETA' = clamp(THETA + d_0 + d_1, 0, 255), written at the edge ending U1. The reset value of
   THETA is 16.

The useful bits age only through step 2. A failed allocation takes one from the u of the next longer
table's entry, so entries that have stopped being useful are claimed in time. There is no periodic
reset of the useful bits, so while ``alloc_disable`` is 1 they do not age at all. Steps 1, 3 and 4
and the loop table, its own allocation included, train the same with the bit at 1 or 0.

All writes of one update to one table go to one row, because rows are per block, and to different
entries, so they are merged into one write with one mask. A table with nothing to write gets
``wen_in`` = 0.

The loop table is trained in U1 for each slot s with ``upd_br_valid[s]`` = 1, with LT from
``upd_addr`` and the search of P1.

* On a hit with t = 1, ret becomes ret+1 (saturating at 1023).
* On a hit with t = 0, if ret equals trip, conf becomes min(conf+1, 3), otherwise trip takes ret and
  conf becomes 0. In both cases ret becomes 0.
* Without a hit, if final_s from the metadata differs from t, an entry is allocated at the
  round-robin victim pointer V (4 bits, reset 0, incremented per allocation). It gets valid = 1,
  slot = s, tag = LT, and zero trip, spec, ret and conf. An update allocates at most once, slot 0
  first.


Metadata
========

``fetch_rsp_meta`` carries per slot s the fields below at offset o = 68s, then the corrector table 1
row of the block. The fetch unit returns it unchanged as ``upd_meta``. The alternate provider is not
trained, so its row is not carried. 143 of the 192 bits are used.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Bits
     - Field
     - Contents
   * - [o+3:o]
     - prov
     - Provider, 0 for the bimodal table
   * - [o+6:o+4]
     - prov_ctr
     - Provider counter, 0 when prov = 0
   * - [o+8:o+7]
     - prov_u
     - Provider useful bits, 0 when prov = 0
   * - [o+15:o+9]
     - prov_row
     - Row of the provider table, 0 when prov = 0
   * - [o+16]
     - prov_e
     - Entry bit of the provider table, 0 when prov = 0
   * - [o+20:o+17]
     - alt
     - Alternate, 0 for the bimodal table
   * - [o+23:o+21]
     - alt_ctr
     - Alternate counter, 0 when alt = 0
   * - [o+25:o+24]
     - bim
     - Bimodal counter of the slot
   * - [o+29:o+26]
     - alloc
     - Allocation candidate, 0 for none
   * - [o+30]
     - alloc_free
     - The candidate entry has u = 0
   * - [o+32:o+31]
     - alloc_u
     - u of the candidate entry
   * - [o+39:o+33]
     - alloc_row
     - Row of the candidate table
   * - [o+40]
     - alloc_e
     - Entry bit of the candidate table
   * - [o+51:o+41]
     - alloc_tag
     - Tag of the block in the candidate table
   * - [o+57:o+52]
     - w0
     - Corrector table 0 weight
   * - [o+63:o+58]
     - w1
     - Corrector table 1 weight
   * - [o+66:o+64]
     - cls
     - Corrector class
   * - [o+67]
     - final_s
     - Final direction of the slot
   * - [142:136]
     - sc1_row
     - Corrector table 1 row of the block
   * - [191:143]
     - reserved
     - Driven 0, ignored at update

Only the bimodal and corrector table 0 rows are recomputed from ``upd_addr`` at update, because
they depend on the address alone.


Init sweep
==========

After a core reset the init sweep writes zeros with an all-ones mask to rows 0 to 127 of each
two-port macro, one row per cycle for 128 cycles, and both ports stay not ready until it ends. A
zero entry is a strongly not-taken counter with u = 0 and tag 0, and a zero weight is neutral, so no
prediction depends on power-up contents. The checkpoint macro is not swept, because a row is written
at a block's P1 before a redirect to that block can read it.


Memory BIST
===========

The BIST controller runs March C- at speed on ``core_clk``:

   up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)

Words are all zeros or all ones. One address sequencer drives all two-port macros, with writes on
the write port and reads on the read port. In an element that reads and writes, address a is read in
one cycle and written in the next, while address a+1 is read. Each element therefore takes
128 + 1 = 129 cycles, and the two-port run takes 6 x 129 = 774 cycles. The checkpoint macro has its
own sequencer over 64 rows, one operation per cycle, and takes 64 x 10 = 640 cycles in parallel. A
run is done when both sequencers have finished, about 780 ``core_clk`` cycles (0.78 us) after the
start reaches the core. The last element leaves all words zero.

Each macro has a comparator, which checks all read bits against the expected value in the cycle the
data is valid, and a sticky fail flag. The flags are cleared when a run starts. The done status is
cleared when a run starts and set when it ends, and the fail flags then hold that run's result.

A run starts from the TAP. The start squashes all blocks in flight and holds both ports not ready
for the whole run. When the run ends, the core state is initialized as after a core reset (ring,
S, W, F, ``GH``, folds, P, Q, loop table and THETA), and the init sweep runs again before the ready
outputs rise. No checkpoint written before the run can therefore be restored after it. The protocol
error bit, the CONTROL register and the register-port counters are not changed by BIST.

Start of a run
--------------

The controller sets its running flag at the third rising edge of ``core_clk`` after the TAP raises
the start request, two edges for the synchronizer and one for the flag, and the core is held from
then on. A first synchronizer stage that resolves late adds one edge. We call the cycle after that
edge the first held cycle. The ready outputs are registered,
so they still show in that cycle what was computed before the hold, and a request or an update can
be accepted in it. The response of the block in P4 is still given. From the next cycle both ready
outputs and ``fetch_rsp_valid`` are low.

The hold clears the ring, the history, the loop table, THETA and the U2 write registers at the edge
that ends the first held cycle. In that cycle the BIST multiplexers already own the macro ports, and
the ring action, training and loop update of the update in U1 are gated off. The updates around the
start therefore fare as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Update accepted in
     - Ring action and error bit
     - Table and loop writes
   * - Three or more cycles before the first held cycle
     - As usual
     - As usual
   * - Two cycles before the first held cycle (U1 in the last cycle before the hold)
     - As usual, so a wrong tag sets the error bit
     - The table writes are lost, because they are due at the end of the first held cycle. The
       loop update lands and is cleared with the loop table.
   * - The cycle before the first held cycle (U1 in the first held cycle)
     - None. No tag is released, the error bit is not set and a redirect starts no restore or
       recovery, whatever the tag.
     - None
   * - The first held cycle
     - None
     - None

In short, an update caught by the hold is dropped whole and is not judged for protocol errors.
The run empties the ring and rewrites every word of every macro, so such an update has nothing left
to release or train, and a tag judged against a ring that is being emptied would say nothing about
the retire side. The UPDATES and REDIRECTS counters still count every accepted update, dropped or
not. The error bit after the run shows only errors found before the hold. An update for a block
from before the run that arrives after it is judged by the ring rules as usual, against the tags of
the blocks accepted since the run.

A request accepted in the first held cycle takes no tag and is never answered. The block in P1 in
that cycle loses its checkpoint write, which no redirect can ask for after the run.


Test access port
================

The TAP follows IEEE 1149.1 on ``tck`` with the asynchronous reset ``trst_n``. The instruction
register has 4 bits and captures 4'b0101. Test-Logic-Reset selects IDCODE.

.. begin tap table

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Instruction
     - Code
     - DR bits
     - Data register
   * - IDCODE
     - 4'b0001
     - 32
     - Captures the IDCODE below (32'h2B5D_0001 at N = 10, 32'h2B5D_2001 at N = 8), or
       32'h1B5D_0001 in releases 1.0 and 1.1
   * - BIST
     - 4'b1000
     - ``NUM_MACROS`` + 2 (16 at N = 10, 14 at N = 8)
     - Captures {fail[N+3:0], running, done}, with done at bit 0, running at bit 1 and the fail flag
       of macro k at bit 2+k. Update-DR with bit 0 = 1 starts a run, and is ignored while one
       is running or while the previous start is still being acknowledged.
   * - BYPASS
     - 4'b1111
     - 1
     - Captures 0

.. end tap table

Any other code selects BYPASS. The IDCODE holds version 2, a part number, and bit 0 = 1, with
the manufacturer field 0 until chip integration sets it. Releases 1.0 and 1.1 hold version 1, so a
tester tells them from 1.2 by bits [31:28]. Release 2.0 keeps the IDCODE of 1.2, because it names
the function and its revision, not the speed grade.

The part number names the table count, so that a tester tells the ten-table block from the
eight-table derivative. It is 16'hB5D0 plus the number of tagged tables left out of ten:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - N
     - Part number
     - IDCODE
     - ID register
   * - 10
     - 16'hB5D0
     - 32'h2B5D_0001
     - 0x4250_0A02
   * - 9
     - 16'hB5D1
     - 32'h2B5D_1001
     - 0x4250_0902
   * - 8
     - 16'hB5D2
     - 32'h2B5D_2001
     - 0x4250_0802

So IDCODE = {4'h2, 16'hB5D0 + (10 - N), 11'h000, 1'b1}, and the ID register's configuration byte
is N itself (see `Register map`_). At N = 10 both are the values of release 2.1.

The start crosses into ``core_clk`` as a request level through a two-flop synchronizer, and the
controller starts on its rising edge. The synchronized request is echoed back to ``tck`` through
another two-flop synchronizer, and the request falls when the echo arrives. A TAP reset only lowers
the request, so it never starts a run. A ``trst_n`` that falls within one ``core_clk`` cycle of the
``tck`` edge that leaves Update-DR may or may not cancel the run, and a later one leaves it running. A start given while the core is in reset is acknowledged and
dropped (`Starts around a core reset`_). Done crosses back through a two-flop synchronizer. The fail
flags are taken into the ``tck`` domain when the synchronized done rises, and the register's done
bit is set on that same edge, so a read with done = 1 always carries the finished run's flags. A
start clears the copy and the done bit together, and done then reads 0 until the new run's flags are
taken, even while the synchronized done of the previous run is still high. Capturing the
synchronized done itself would read done = 1 with the flags still cleared for one ``tck`` cycle at
the end of a run, and for up to two cycles after a start, which on a failing part reads as a pass.

Starts around a core reset
--------------------------

A start given while ``core_rst_n`` is low is acknowledged and dropped at every phase of ``tck``
against ``core_clk``. The start synchronizer and the edge detector behind it have no reset, so they
follow the request through a core reset. The controller is armed only after the reset. Two flops
(``start_armed``) are cleared by the synchronized core reset and shift in ones after it, and a
rising edge of the synchronized request starts a run only while ``start_armed[1]`` is set.

Call e0 the last ``core_clk`` edge at which the core's flops are still reset. It is the second edge
after ``core_rst_n`` rises, or the third when the first stage of the reset synchronizer resolves
late. e1 and e2 are the two edges after it. The outcome of a start then depends only on the edge at
which the synchronized request rises.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Synchronized request rises at
     - Outcome
   * - e0 or earlier
     - Dropped. The controller is not armed when the edge detector sees the rise.
   * - e1
     - Dropped. ``start_armed`` is still 2'b01 in the cycle after e1.
   * - e2 or later
     - A run starts at the next edge.

The request rises at the ``tck`` edge that leaves Update-DR and reaches the synchronizer's output
two ``core_clk`` edges later, or three when its first stage resolves late. A request that rises
while ``core_rst_n`` is low therefore arrives at e1 at the latest and is always dropped. One that
rises in roughly the first three ``core_clk`` cycles after ``core_rst_n`` rises may be dropped or
run, depending on the phase. From the fourth cycle after the rise on, it always runs, so a wait of
four cycles (4 ns at 1000 ps) is always enough. That is well under one ``tck`` cycle, and a start
given one ``tck`` cycle or more after the release always runs.

For example, with ``core_rst_n`` rising 0.3 ns after a ``core_clk`` edge E at 1000 ps, e0 is
E + 2 ns, or E + 3 ns. A request that rises 0.2 ns before the pin reaches the synchronizer's output
at E + 2 ns or E + 3 ns and is dropped whichever stage resolves late. One that rises at E + 1.5 ns
reaches it at E + 3 ns or E + 4 ns and may go either way. One that rises at E + 4.5 ns reaches it
at E + 6 ns or later, after e2 in every case, and starts a run.

Release 1.2 had no arming flops. A synchronized request that rose on e0 showed its edge in the cycle
after e0, when the controller had just left reset, and started a run, while one that rose earlier
was seen during the reset and dropped. A start given during a reset therefore ran or was dropped
depending on where ``tck`` fell against ``core_clk``. At 1000 ps the testbench's ``test=bist``,
which gives a start during a core reset and releases the pin about one core cycle later, started a
run at ``tck`` phases 0.8, 9.8 and 10.8 ns on that RTL (run record *Testbench at the 1 GHz core
clock*). Release 2.0 drops such a start at every phase, and the bench gives it at 0.8, 2.7, 9.8 and
10.8 ns. A late synchronizer stage cannot happen in a simulation without delays, so the late cases
above come from the RTL alone, and no test gives a start inside the window after the release.

BIST results after a reset
--------------------------

A run's result can be read in two places. The TAP's BIST register captures its own copy of the fail
flags in the ``tck`` domain, with running read live through its synchronizer and done set when the
flags are taken and cleared when the synchronized done falls. The
register port reads the core's own fail flags, done and running. The two views part after a reset,
because each reset reaches only its own domain. The table gives both views after each reset
applied alone, and after a core reset followed by ``trst_n``, starting from a finished run whose
fail flags are F.

.. begin bist reset table

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Reset applied alone
     - TAP BIST register (fail, running, done)
     - Register port BIST and STATUS
   * - ``core_rst_n``
     - F, 0, 0
     - Reset values (fail flags, done, running and pass 0)
   * - ``port_rst_n``
     - F, 0, 1, unchanged
     - F with done 1, unchanged
   * - ``trst_n``
     - F, 0, 1, cleared and taken again at the third or fourth ``tck`` edge after the release
     - F with done 1, unchanged
   * - Test-Logic-Reset through ``tap_tms``
     - F, 0, 1, unchanged
     - F with done 1, unchanged
   * - ``core_rst_n``, then ``trst_n``
     - 0, 0, 0
     - Reset values

.. end bist reset table

A core reset clears the core's fail flags and done, so the register port reads the reset values.
It does not reach the TAP, whose copy of F stays until a new start, so a tester can still see what
the last run found after the system has reset the core. Done reads 0 there, and a result counts only
with done = 1. The port reset touches neither the core nor the TAP.
``trst_n`` clears the TAP's copy, its done bit and its edge detector on done at once. These result
flops are released through a two-flop reset synchronizer on ``tck``, whose output rises at the
second ``tck`` edge after ``trst_n`` rises, or the third when its first stage resolves late, so all
of them leave reset together at the next edge. The core's done is still high, so that edge sees done
rise again and takes F once more. The register therefore reads as before long before an instruction
load can select it again, and it is cleared for good only when done is low, as after a core reset.
Test-Logic-Reset reached through ``tap_tms`` only selects IDCODE and leaves the copy as it is.


Register map
============

The register port is on ``port_clk`` at the pins, and the registers themselves are in ``core_clk``.
The handshake is given in *Unst-BPU interface*, section Register port handshake, and the
registers are the following.

.. include:: interface.rst
   :start-after: .. begin register table
   :end-before: .. end register table

The ID register reads {16'h4250, N, 8'h02}: the block code, the tagged-table count of the build
as its configuration byte, and the revision. The ten-table block reads 0x4250_0A02 and the
eight-table derivative 0x4250_0802, so software tells them apart by bits [15:8].

The CONTROL bits are held in one ``core_clk`` register of the core side of the port
(``u_regport_core``), where ``alloc_disable`` sits beside ``sc_enable`` and ``loop_enable``. A
CONTROL write loads the three bits from bits 0, 1 and 3 of the command data that the pin side holds
(``u_regport_port.cmd_wdata``) in the core cycle that makes the access, and a core reset sets them
to their reset values. ``alloc_disable`` gates the allocation field at the output of the U1
register (see `Training`_).


Clocks, modes and resets
========================

The three clocks are asynchronous to each other. ``core_clk`` runs the predictor, the BIST controller
and the registers, ``port_clk`` the pin side of the register port, and ``tck`` the TAP.

.. begin mode table

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - ``port_clk``
     - ``tck``
   * - func
     - 0
     - 0
     - 1000 ps
     - 10 ns
     - 20 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
     - 20 ns
   * - capture
     - 1
     - 0
     - 1000 ps
     - 10 ns
     - 20 ns

.. end mode table

BIST runs in func mode. In shift the test controller drives ``core_clk`` and ``port_clk`` from one
source, so the two are timed together there and the lockup paths are checked.

Each domain has its own active-low reset pin, asynchronous at the pin: ``core_rst_n``,
``port_rst_n`` and ``trst_n``. The scan flops of ASAP7 have no reset pin, so the ``core_clk`` and
``port_clk`` domains use synchronous resets from a two-flop synchronizer each, and only the TAP flops
use ``trst_n`` asynchronously. The TAP's BIST result flops are released through a reset synchronizer
on ``tck`` (see `BIST results after a reset`_), and the other TAP flops directly, because with
``tap_tms`` high each of them keeps its reset value at the first edge. Because the synchronized reset arrives two cycles late, the handshake
outputs of each domain are also gated by the raw pin and fall at once. They are gated by the
synchronized reset as well, so they stay low until the registers behind them have been cleared,
even when the pin was low for only two edges.

A reset of one domain leaves the other two running.

* ``core_rst_n`` alone resets all ``core_clk`` flops. Blocks in flight are lost, history, ring, loop
  table and threshold return to their reset values, the registers return to theirs (the error bit,
  the counters and the BIST status included), and a BIST run in progress stops. The init sweep runs
  after the reset. A register access that reaches the core during the reset waits for its end, and
  one that was answered before it keeps its acknowledge and read data until the request falls.
* ``port_rst_n`` alone resets the pin side of the register port. An access in progress is abandoned
  at the pins, and the core side drops its acknowledge when it sees the request fall. The registers
  and the predictor are not affected.
* ``trst_n`` alone puts the TAP in Test-Logic-Reset with IDCODE selected. The core and a BIST run in
  progress are not affected, and the result of a finished run can still be read afterwards.

What the TAP and the register port show of a BIST result after each of these resets is given in
`BIST results after a reset`_.


Scan
====

Each ``core_clk`` and ``port_clk`` flop is on one of 24 scan chains, inserted after synthesis. The
TAP flops stay off the chains, so that scan does not disturb the test access port. The RTL ties
``scan_out`` to 0 and leaves ``scan_in`` unread.

Chain lengths are balanced to within one flop and stitched in placement order, and no chain's wire
is longer than 1.5 times the mean. A lockup latch is placed wherever a chain passes between
``core_clk`` and ``port_clk``. The scan flops of ASAP7 have only an inverted output, so the chains
invert, and the scan definition gives each chain's polarity.

With ``test_mode`` = 1 the reset synchronizers are bypassed and the raw reset pins reach the logic.
``scan_en`` drives the test enable of the clock gates. Each macro clock pin has a clock gate of its
own: ``rclk`` is enabled by the read enable, ``wclk`` by the write enable and the single-port ``clk`` by
``ce_in``.


Clock gating
============

Most ``core_clk`` registers take their clock in every cycle. The groups that take a new value in
few cycles are clocked through a clock gate of their own (``bpu_clock_gate``, the ASAP7 ICG). A
gate's enable is the OR of the conditions of every branch of the RTL that assigns the group, so it
is on in every cycle in which the group can change. The flops keep their hold multiplexers, so an
enable that is on in a cycle where nothing changes costs power and nothing else. The test enable of
every gate is ``scan_en``. In shift mode every gate passes the clock, and in capture mode the gates
work as in func.

The groups were chosen from the enable duty of every register group at the workload, measured on
release 2.0 (run record *Power of release 2.1*, section Measurement of 2.0). A group is gated when
it holds at least 8 flops and takes a new value in under half of the workload's cycles, and when
its RTL does not assign it in every cycle. The loop table is gated by entry and all 16 entries
have a gate, because which entry is busy follows the program.

.. list-table::
   :header-rows: 1
   :widths: 26 10 24 40

   * - Group
     - Flops
     - Gate
     - Enable terms
   * - History slice s (``gh[16s+15:16s]``, s = 0 to 31)
     - 16 each
     - ``u_history.g_slice[s].u_gate``
     - reset, ``clear`` (BIST hold or the dead-tag recovery), ``restore_q`` (the R2 write of the
       resolved bit, whose restored seq can be in any slice), and ``rsp_valid`` with
       ``write_ptr[8:4]`` = s (the P4 write)
   * - Loop entry k (valid, slot, tag, trip, spec, ret, conf; k = 0 to 15)
     - 44 each
     - ``u_loop.g_entry[k].u_gate``
     - reset, ``clear``, the allocation at entry k, the retired update of entry k, the R2 copy
       when entry k is valid, and the P3 count of either slot at index k
   * - U2 write registers of tagged table i (row, data, mask; i = 0 to 9)
     - 51 each
     - ``u_update.g_tage_q[i].u_gate``
     - the init sweep (``sweep_write``) and a provider or allocation write of either slot into
       table i (``tage_en[i]``)
   * - U2 write registers of the bimodal table
     - 43
     - ``u_update.u_bim_gate``
     - the init sweep and a bimodal write of either slot (``bim_en``)
   * - U2 write registers of the corrector tables
     - 60
     - ``u_update.u_sc_gate``
     - the init sweep and a weight write of either slot (``sc_en``)
   * - Redirect count
     - 32
     - ``u_regport_core.u_redirect_gate``
     - reset and a taken redirect (``redirect_accept``)

These are 61 gates over 1,861 flops. The flop counts are those of the synthesized netlist, which
drops the tagged tables' data bits that are always written as zero. An enable is made from flops
of the block through a few gates and never from a port. The gate is clocked ahead of its flops by
the part of the tree below it, so its enable has that much less time than a flop's data input.
The gates are nodes of the ``core_clk`` tree, and the tree is balanced over the gated and
ungated registers to one skew target (`Clock trees`_).

The registers that the RTL assigns in every cycle stay ungated, even where their value seldom
changes: the register port's read data, which is cleared in every cycle without a request, the
threshold and the loop table's P2 and P3 indexes. The BIST controller's counters, the
``port_clk`` and the ``tck`` registers would save a few microwatts each and are not gated.

The P3 count of the loop table is written whatever a redirect accepted in the same cycle (R0)
does. The count then changes in R0, where 2.0 left it, but the R2 copy of a valid redirect, the
clear of a dead-tag recovery or the clear of a BIST hold that starts in R1 overwrites every entry
that a P3 count can reach before any block reads it, so the ports see no change. This takes the update handshake off the count flops and off
their gates' enables.

Each RAM wrapper holds its own copy of the BIST select (``bist_active``), loaded from the
controller's next state of ``running``, so that the copy equals ``u_mbist.running`` in every cycle
and the ports pass to BIST at the same edge at which the core is held. A copy loaded from
``running`` itself would still give the ports to the core in the first held cycle, where a
training write in U1 reaches a table. The copies take the fanout of about 2,000 multiplexer
selects off the controller's flop.


Floorplan and clocking
======================

The rules below are those of release 2.0, and the figures of the layout are those of 2.0's final
layout. Where a figure of release 1.2 is given for comparison, it is that of 1.1's base layers,
built for 850 MHz.

Die size
--------

The die is a rectangle near 1.6:1 with the long edge north. It was sized for release 1.1 from the
synthesized netlist at a starting utilization of 53% (cells and macros over the core area), with
every flop counted at the area of its scan twin, and a margin of 1.08 um (four rows, twenty sites)
surrounds the core.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 13 two-port macros, 8.36 x 33.6 um each
     - 3,652 um\ :sup:`2`
   * - Checkpoint macro, 33.25 x 46.8 um
     - 1,556 um\ :sup:`2`
   * - Cells of the synthesized netlist, scan flops included
     - 3,304 um\ :sup:`2`
   * - Total placed
     - 8,512 um\ :sup:`2`
   * - Core at 53%
     - 16,060 um\ :sup:`2`

The core comes to 160.326 by 100.170 um and the die to 162.486 by 102.330 um (1.59:1), or
16,627 um\ :sup:`2` against the limit of 16,700 um\ :sup:`2` that the outline at 53% sets. The
plan's first estimate of 48,000 cells gave a die of 182 by 114 um, and the corrected size of
about 23,000 cells gives this one. After the spare cells, the clock trees, timing repair and hold
cells the final layout of release 2.0 holds 27,591 cells besides macros, taps and fill
(3,767.5 um\ :sup:`2`), 540 of them spares, and the placed cells and taps take 56.4% of the core.
Release 1.2 held 27,358 cells (3,741 um\ :sup:`2`), 464 of them spares, at 56.3%.

From release 2.0 the die and core are fixed inputs of the floorplan and are no longer derived from
the netlist. A netlist built for a 15% shorter period moves by more than the 0.5 points of
utilization that the floorplan check allowed until then, and a die derived from it would move the
pins, the M7 bands and the bump alignment. The floorplan check compares the outline, the pins and their order on each edge,
the M7 bands and the supply mesh with those of release 1.1. The starting utilization is then a
result, which the floorplan reports against 53%. Area recovery off the critical paths holds it
near 53%, and growth beyond 55% must be explained in the run record of the layout. Release 2.0
starts at 53.2% and reaches 55% after detailed placement and 56.4% in the final layout. The
growth is the clock trees' buffers and the hold repairs, 1,847 cells and 183 um\ :sup:`2` (run
record *Closing the 1 GHz grade*, section Final figures against 1.2).

Macros and channels
-------------------

The 13 two-port macros stand in one row along the south edge, with their pins facing a logic
channel. Adjacent macros are mirrored in pairs that share one channel. The west macro of a pair is
flipped (MY, pins east) and the east one is not (R0, pins west). The bimodal table is in the
middle with one corrector table on each side, and the tagged tables run outward from them,
shortest history nearest the middle, even indices west and odd ones east. From west to east the
row is ``u_tage_t8``, ``u_tage_t6``, ``u_tage_t4``, ``u_tage_t2``, ``u_tage_t0``, ``u_sc_w0``,
``u_bimodal``, ``u_sc_w1``, ``u_tage_t1``, ``u_tage_t3``, ``u_tage_t5``, ``u_tage_t7`` and
``u_tage_t9``. The thirteenth macro, ``u_tage_t9``, faces west into a channel of its own at the
east end.

Each macro takes 8.37 um, its width rounded up to whole sites, so the row leaves
160.326 - 13 x 8.37 = 51.5 um for six pair channels and the lone one. A pair channel is 7.68 um
wide and the lone channel 4.17 um. The keep-out of 0.54 um on each pin face leaves 6.60 um of rows
in a pair channel.

Every pin edge of the row stands at one phase of the vertical M3 and M5 tracks. Their pitches (36
and 48 nm) repeat with the 54 nm site every 0.432 um, and the pin edges of R0 macros sit at
0.378 um of that period and those of MY macros at 0.044 um. At other phases the router put vias on
the macros' 24 nm M4 pin stubs, next to the macros' own M4 supply stripes, and left spacing faults
along the pin edge. Snapping an edge moves its macro by up to 0.43 um, which the channels give up.
The row stands at y = 1.104 um, a multiple of the M4 pitch, so the pins also sit on M4 tracks.

A channel must stay below 65% full, counted as the area of the cells placed in it over the area
of its rows, or the floorplan becomes an L with the bimodal, corrector and checkpoint macros on the
east edge. On the filled design, hold cells included, every channel is below that, so the row
stands. The densities below are those that the floorplan check gives on the filled layout of 2.0.
In release 1.2 they ranged from 37% to 55%.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Channel
     - Width
     - Density
   * - ``u_tage_t8``, ``u_tage_t6``
     - 7.68 um
     - 44%
   * - ``u_tage_t4``, ``u_tage_t2``
     - 7.68 um
     - 46%
   * - ``u_tage_t0``, ``u_sc_w0``
     - 7.68 um
     - 46%
   * - ``u_bimodal``, ``u_sc_w1``
     - 7.68 um
     - 39%
   * - ``u_tage_t1``, ``u_tage_t3``
     - 7.68 um
     - 45%
   * - ``u_tage_t5``, ``u_tage_t7``
     - 7.68 um
     - 43%
   * - ``u_tage_t7``, ``u_tage_t9``
     - 4.17 um
     - 50%

The checkpoint macro stands at the east edge of the core with its pins facing west. A strip of
rows 5.4 um high separates it from the row (it spans y = 40.13 to 86.93 um), so the channels below
it stay open to the north. The history buffer, folds, pointers and ring sit beside it, close to the
update pins that carry ``upd_redirect`` and ``upd_ckpt``. The fetch registers line the north edge,
which leaves them 14.3 um above the checkpoint macro. The register port, TAP, BIST controller and
scan ports are on the west.

Routing layers and power
------------------------

Signals route on M2 to M7 and clocks on M4 to M7. M1 holds the cell pins and rails, and M8 and M9
carry power. A third of the M7 tracks is kept free from the south edge to the north edge for the
core's routes over the block. M7 runs vertically at a 64 nm pitch, and 847 of the die's 2,539
tracks are covered by full-height routing obstructions in 16 evenly spaced bands of about
3.3 um. A capacity reduction would not do, because it leaves a third of each routing cell free
but no track free end to end. The project's own floorplan check counts the tracks that are free
end to end, and finds 847. The abstract opens each band by the wide spacing of M7 (0.072 um)
more on either side, so a top's router can use every one of those tracks.

The power grid has these layers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Supply wires
   * - M1, M2
     - Rails along the cell rows, 0.018 um
   * - M5
     - Straps of 0.12 um at a 5.4 um pitch over the core, and at a 2.16 um pitch over the
       macros, where they take the macros' M4 supply pins
   * - M6
     - Straps of 0.288 um at a 5.4 um pitch
   * - M7
     - One pair of 0.544 um straps in the middle of each of the 15 gaps between the bands,
       carrying the vias from M6 to M8
   * - M8
     - Straps of 2.0 um, the layer's widest, at a 6.0 um pitch, VDD and VSS alternating
   * - M9
     - Straps of 3.0 um at an 8.0 um pitch, VDD and VSS alternating

The M9 straps are the block's supply pins. The vias from M6 to M7 and from M8 to M9 are set at cut
pitches of 0.078 and 0.114 um, because the default via arrays break the kit's cut spacing. Long M8
and M9 edges need 1 um of spacing, so the mesh is made of a few wide straps. Most of the static
drop is taken in this mesh between the bumps and the macro row, which draws 30.7 mW in the south of
the die (26 mW at 850 MHz), so the straps are as wide as the rules allow on M8 and as wide on M9 as
still leaves two straps of each net under every bump pad (see the record *Closure with margin*).

Bumps sit on a 50 um grid over the block, VDD and VSS alternating in a checkerboard, which is the
stricter reading of a 50 um pitch. The grid is centred on the die with as few bumps as that pitch
allows, which gives three columns (x = 31.2, 81.2 and 131.2 um) and two rows (y = 26.2 and
76.2 um), three bumps for each rail. A bump's pad is 16 um square and feeds each M9 strap of its
net under it at one point, two or three straps a bump and seven or eight feed points a rail. These
points are the sign-off's power sources, written from the final layout by ``make bumps``. The
chip's bump array is fixed at the top, so this alignment is a placement rule for each instance of
the block, stated in *Unst-BPU integration notes*.

Static IR is limited to 3% of the supply per rail at 1.25 times the higher of two loads (sustained
prediction and update, or BIST on all macros). Static drop scales with current, so this is 2.4% at
the load itself, 15.1 mV of the 0.63 V supply at the slow corner. Macro power is dynamic, so it is
scaled with the clock from the 850 MHz figures of 2.0 mW per two-port macro and 3.0 mW for the
checkpoint macro. At 1 GHz that gives 2.36 and 3.53 mW, 34.2 mW in all (29.0 mW at 850 MHz). The
kit's macro views carry placeholder clock-pin energies of about 2.7 mW per clock pin at 1 GHz, which
would add to that figure, so sign-off reads macro views with the power tables removed and the
timing unchanged, made at build time by a committed script. Both loads are computed from the full
layout.

The final layout of release 2.0 draws 43.6 mW at the workload and 40.7 mW at BIST, and its worst
static drop is 2.13% at the workload and 2.07% at BIST, both on VSS at ``u_tage_t9``, the east end
of the macro row (run record *Closing the 1 GHz grade*, sections Final figures against 1.2 and
Static IR). That is under the limit of 2.4% by 0.27 points, so the grid of 1.1 is kept as it is.
With the bump array moved by half a pitch, the worst drop of each of the six alignments lies
between 1.69% and 2.01%. At 850 MHz release 1.2 read 1.81% at the workload on 1.1's layout
(*Power and static IR on both loads*).

Macro clock lead
----------------

The macro views give a 50 ps input hold, 55 ps with the 10% macro derate, and the hold uncertainty
is 8 ps, so a macro input needs 63 ps of hold at the fast corner. The shortest path into a macro
pin, from a register's clock to the pin, is about 33 ps there. With no lead that misses by 30 ps on
each of the 2,136 macro inputs, too many to fix with buffers in the channels.

Every macro clock pin must therefore lead the mean clock arrival of the registers that launch into
it by at least 40 ps at the fast corner, which gives 33 + 40 = 73 ps against 63 ps. The lead is
taken from the setup time of paths into a macro pin and added to paths from the macro read data.
The clock report prints the lead of every macro clock pin at both corners.

Until the tree is built, the layout flow models the lead as a negative clock latency on the macro
clock pins and on the clock pins of their gates, which stand on the leading branch too. In 2.1 the
model is 109 ps and 162 ps, written by ``make macro_lead_sdc`` from the clock report of a built
tree, against the mean arrival of the ``core_clk`` registers at the slow corner. On 2.1's final
layout the macro clock pins lead by 99.3 to 116.8 ps (mean 110.8) and the gates by 154.6 to
168.9 ps (mean 163.4). The tree builder adds its delay buffers in steps of about 11 ps, so the
built lead and the model can stand a step or two apart, and ``make macro_lead_check`` holds them
within 25 ps (run record *Power of release 2.1*, section Macro clock lead). The clock tree stage
removes the model before it builds the tree, and sign-off times the built tree alone. Release 2.0
modelled 125 and 178 ps, read by hand, and release 1.2 70 ps at the macro pins alone.

Clock trees
-----------

Each macro clock pin has a clock gate of its own in the RAM wrapper (``u_read_gate``,
``u_write_gate`` or ``u_clock_gate``), 27 in all, and the lead is built on the gates' clock
inputs. The gates leave ``core_clk`` before the register trees are built and hang on a branch of
their own from the ``core_clk`` port. A root buffer at the port feeds one buffer for each channel
of the row, and each of these drives the gates of its channel's macros. Gates within 12 um of each
other along the row share a buffer, so the checkpoint macro's gate shares the buffer of
``u_tage_t5``, and ``u_tage_t7`` has one of its own, eight in all. A macro clock pin loads 25 fF,
which the wrapper's ICGx1 drives with a 230 ps edge at the slow corner, so the gates are sized up
to ICGx5, which gave a 54 ps edge there on the layout of release 1.0 (*Clock trees and the macro
clock lead*). The edge at the macro clock pins was not measured again on 2.0.

The register trees of ``core_clk``, ``port_clk`` and ``tck`` are built by the tree builder with a
skew bound of 30 ps. The macro branch is about as deep as the ``core_clk`` register tree, so that
tree starts behind delay buffers (BUFx4f) at the port. They are added one at a time until every
macro clock pin leads its launching registers by at least 50 ps at the fast corner on the placed
wires, which leaves 10 ps for routing.

In shift mode ``port_clk`` and ``core_clk`` come from one source and are timed together, so the
``port_clk`` tree also starts behind delay buffers. They are added until the mean arrival at its
registers is within 10 ps of that of ``core_clk`` at the slow corner. The ``tck`` tree has none,
since shift mode keeps ``tck`` apart.

The register gates of `Clock gating`_ are nodes of the ``core_clk`` register tree, which the tree
builder balances over the gated and ungated registers to the same bound. The clock report on the
final layout of release 2.1, on extracted wires, gives these figures (run record *Power of release
2.1*, section Clock tree). The lead is taken over the mean arrival of each macro's launching
registers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Slow corner
     - Fast corner
   * - Macro clock lead
     - 96.8 to 120.3 ps
     - 52.9 to 65.8 ps
   * - ``core_clk`` mean insertion, skew over all 3,627 registers
     - 254.6 ps, 16.7 ps
     - 147.4 ps, 12.4 ps
   * - the same over the 1,861 gated registers
     - 256.6 ps, 16.7 ps
     - 148.1 ps, 12.4 ps
   * - Register gate lead over its registers
     - 51.3 to 80.6 ps
     - 28.9 to 45.7 ps
   * - ``port_clk`` mean insertion, skew
     - 258.0 ps, 1.0 ps
     - 148.3 ps, 1.2 ps
   * - ``tck`` mean insertion, skew
     - 71.1 ps, 1.2 ps
     - 41.9 ps, 1.5 ps

The smallest lead is the checkpoint macro's (96.8 ps at the slow corner, 52.9 ps at the fast one),
as in 2.0. The lead at the slow corner is about 1.8 times that at the fast one, because the fast
corner's delays are a little over half of the slow corner's. In release 2.0 the lead was 106.6 to
123.2 ps at the slow corner and 60.0 to 72.6 ps at the fast one, with a skew of 7.3 ps over
registers that were all ungated.

Scan chains in the layout
-------------------------

The flops are swapped for their scan twins after the floorplan and stitched after a first global
placement. Each of the 24 chains takes a horizontal stripe of 152 or 153 flops, and the stripes go
to the chains in the order of their ``scan_in`` pins on the west edge. A chain runs out along the
lower half of its stripe and back along the upper half, so both its ends are on the west.

The scan ports are timed on ``core_clk``. A ``port_clk`` flop at the head of a chain would miss
hold in shift mode, and one at its tail would drive ``scan_out`` from the wrong clock, which sign-off
reads as an unsynchronized crossing in the functional modes. So every chain begins and ends on
``core_clk`` flops, and a chain that holds ``port_clk`` flops takes them as one stretch between two
``core_clk`` flops, at the point of the ``core_clk`` order where the stretch adds the least wire.
A lockup latch (DLLx1), open while the launching clock is low, sits at each change of clock, 20 in
all on ten chains. The two stages of each synchronizer stay together, first stage first, so a
chain leaves a first stage only into its own second stage. Within these rules the flops follow
placement order, which in the final layout of 2.0 gives a mean chain wire of 432 um and a longest
of 1.15 times the mean (426 um and 1.17 in release 1.2). The 3,669 scan flops make chains of 152
and 153 flops (*Unst-BPU scan chains*). The spare flops (`Spare cells`_) are stitched like the
others, and each chain's stripe keeps one place for a ``core_clk`` spare, which the stitch assigns
to the stripes in height order with the least total distance, so every chain holds at least one.
In the final layout of 2.0 each chain holds 1 to 6 of the 38 ``core_clk`` spares.

Spare cells
-----------

Release 1.0 had no spare cells, so any later logic fix would have cost every mask. Release 1.1
puts spare gates and flops into the base layers, so that a fix can be made in the metal layers
alone, and keeps the RTL, synthesis and the floorplan as they were. The spares are placed by a
layout stage of their own after the first global placement, into space that would otherwise hold
fill, so the starting utilization is computed on the synthesized netlist alone.

The spares stand in clusters on a lattice over the core. The core is split into 8 by 5 tiles of
about 20 um, and each tile's centre is a cluster point. A point that falls on a macro or its halo
moves to the nearest row, which puts two clusters into every channel of the macro row, and a moved
point within half a pitch of another cluster is dropped, which leaves 38 clusters. The stage stops
if any row site lies more than 15 um in a straight line from a cluster's centre, so the figure
holds for every legal placement of the logic. In the final layout of release 2.0 the farthest
logic cell lies 14.23 um from its nearest cluster (20.01 um as a route runs), and in that of
release 1.2 it lay 14.2 um (20.1 um) away (*Unst-BPU spare cells*, section Distances).

Each cluster holds one each of INVx1, BUFx4f, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1,
AO22x1 and XOR2x1, one SDFHx1 scan flop and its TIELOx1 tie cells, all LVT. The kit has no MUX2, so
the AO22 serves for one, and the buffer is x4 because a fix takes it to repeat a long net. The 380
gates came to 1.68% of the 22,607 cells synthesized for release 1.1, and come to 1.66% of the
22,936 synthesized for 2.0. The plan asked for about 1%. A lattice of 7 by
4 tiles would give 27 clusters and 1.19%, but would leave row sites up to 17.0 um from a cluster, so
we keep the 15 um reach and the larger share. Four more ``port_clk`` scan flops, each with its own
tie cell, stand beside the register port's pin registers on the west edge. In the final layout
of 2.0 three of them lie within 0.6 um of their nearest pin register and ``spare_p1_flop`` lies
3.29 um from its own.

Every gate input and every spare flop's D is tied low by a tie cell of its cluster, and the gate
outputs are left open. From release 2.0 a tie cell drives at most 8 inputs. A cluster stands in
three rows, and each row has a tie cell of its own for the 7 or 8 inputs in that row, so the 23
inputs of a cluster are spread over three ties. In releases 1.1 and 1.2 a cluster had one tie cell,
which drove all 23. Gates, tie cells and tie nets are ``dont_touch``. The flops are not,
because the clock tree builder must drive them: a cluster flop takes ``core_clk`` and a port flop
``port_clk`` from the tree, and the flops are stitched into the scan chains in placement order.
Every spare is fixed in place. Instances are named by cluster and kind (``spare_c05_nand2``,
``spare_c05_flop``), and a cluster's tie cells are numbered from the top row down
(``spare_c05_tielo_0`` to ``spare_c05_tielo_2``). *Unst-BPU spare cells* lists each with its cell,
place, orientation and clock domain. That table is generated from the final layout, and the
hand-off checks keep it equal to the layout.

The spares stage writes a table of what it placed, and every later stage (scan stitch, detailed
placement, clock trees and their repair, global and detailed routing, the timing ECO and fill)
compares the database with it before saving and stops if a spare is missing, has another master,
moved or turned, or is wired differently.

The grid of release 1.1 was sized against the first change planned for it, the ``alloc_disable``
bit of CONTROL, which release 1.2 then made in the metal layers alone. A dry run mapped that change
onto the netlist and spare table of 1.1's final layout, cell by cell, and judged each spare by its
distance, the slew of its nets and the estimated setup slack of the paths through it. The run
record *Dry run of CONTROL[3] alloc_disable and the 1.2 identity* gives the result.

Rebuilding the layout
---------------------

Routed databases are not kept, so an older release is rebuilt from its commit when it is needed.
Every layout stage runs at a fixed thread count (four), and a rebuild from a clean checkout repeats
the final DEF byte for byte.

Release 1.2 added CONTROL[3] (``alloc_disable``) and a revision of its own in the ID register and
the IDCODE to the layout of release 1.1, in the metal layers alone, and no cell was added, moved,
resized or removed. Its build started from a rebuild of 1.1 and stopped unless that rebuild equalled
1.1's base-layer digest, SHA-256 sums by row and by band of every component with its master,
orientation and place, the rows and pins, and the shapes on M1, M8 and M9. The run records *Dry run
of CONTROL[3] alloc_disable and the 1.2 identity* and *Release 1.2 change record* give how it was
made. Release 2.0 builds the same function from the RTL with new base layers.

Releases 1.1, 1.2, 2.0 and 2.1 stay buildable from the repository's history. ``make
release_rebuild`` exports the commit of release 1.2 into the build tree and rebuilds 1.1 and 1.2
there, exports the commits of 2.0 and 2.1 and rebuilds each there, and compares the synthesized
and final netlists, the DEFs and every GDS layer with a digest of each release's results. Each
digest was made while the main line was still that release and is committed with its generator.
``make signoff`` runs the rebuild after the sign-off of both levels, and ``make record_check``
holds each level built from the current tree to the digest of its own run of record
(``flow/base/unst_bpu_1g.record.digest`` and ``flow/base/unst_bpu_t8.record.digest``).

Timing budget
-------------

At the slow corner the period is 1000 ps less 35 ps of setup uncertainty, 965 ps, with 5% OCV on
cells and nets and 10% on the macros, whose views are typical only. A path that ends at a macro pin
also loses the macro clock lead, 125 ps as the flow models it before the tree, and the derated
55 ps setup, so it has 785 ps. A path that starts at a macro gains the lead, and its 218 ps read,
240 ps derated, ends 115 ps after the edge. The estimates below are the planned logic delays with
OCV added, the same as for 1176 ps, so they are estimates only. The plan took a lead of 70 ps,
which left 840 ps into the macros and put the read data 170 ps after the edge. The built lead is
106.6 to 123.2 ps at the slow corner (see `Clock trees`_), so P1 and U2 have up to 18 ps more
than the table shows, and P2 and R2 up to 18 ps less. The last column gives the worst setup slack
of the stage's paths on the signed-off layout of 2.0 (run record *Closing the 1 GHz grade*,
section Placed against signed-off slack).

.. list-table::
   :header-rows: 1
   :widths: 8 38 12 14 12 16

   * - Stage
     - Path
     - Available
     - Estimate
     - Margin
     - Signed off
   * - P0
     - Fold, path and pointer update at acceptance, from registers
     - 965 ps
     - 473 ps
     - 492 ps
     - +153.2 ps
   * - P1
     - Hash to macro read address
     - 785 ps
     - 473 ps
     - 312 ps
     - +148.3 ps
   * - P2
     - Macro read, entry select, tag compare
     - 965 ps
     - 115 + 296 ps
     - 554 ps
     - +143.6 ps
   * - P3
     - Pick, loop override, corrector sum and threshold, metadata
     - 965 ps
     - 840 ps
     - 125 ps
     - +147.3 ps
   * - R2
     - Checkpoint read to restored folds
     - 965 ps
     - 115 + 454 ps
     - 396 ps
     - +140.5 ps
   * - U2
     - Write registers to macro pins
     - 785 ps
     - 315 ps
     - 470 ps
     - +162.9 ps

P3 is the critical stage of the plan. The first synthesis, made at 1176 ps with ideal clocks and no
wire load (*Synthesis at the slow corner*), found longer paths than these estimates. Less the
176.5 ps by which the period shrinks, its slacks leave three paths short before any wire: U2 from
the BIST select ``u_mbist.running`` to the macros' write data (-43.5 ps), the U1 loop table update
from ``upd_valid`` (-17.5 ps), and P1 from ``u_mbist.running`` to the macros' read enables
(-4.5 ps). The baseline at 1000 ps, the closure plan and the closure itself are in the run record
*Closing the 1 GHz grade*. On the signed-off layout the write port has +162.9 ps and the read
addresses +148.3 ps, while the update inputs into the loop table, at +21.8 ps, are the worst
paths of the block (see below).

Some paths start at an input pin and end inside the block, so they have only what the port budget
leaves (*Unst-BPU interface*, section Ports). The budgets stay in ps from release 1.2, so these
paths take the whole cut of the period.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path
     - Input at
     - Left at 1176 ps
     - Left at 1000 ps
   * - ``fetch_req_valid`` to the acceptance enables of the history, ring and fetch registers in P0
     - 470 ps
     - 671 ps
     - 495 ps
   * - ``upd_valid`` and ``upd_redirect`` to the squash of the blocks in flight and the ready
       registers in R0
     - 650 ps
     - 491 ps
     - 315 ps

The times left are after the setup uncertainty. Without it an update input leaves 350 ps inside
the block, against 526 ps at 1176 ps. The path from ``fetch_req_valid`` to the fold pointer has
415 ps of logic, and its slack at the first synthesis, 249 ps before any wire, comes to 72.5 ps at
1000 ps. The path from ``core_rst_n`` through its gate to ``upd_ready`` is bounded by the period
as well. It had 172.5 ps to spare in capture on release 1.1, which would have come to about -4 ps
at 1000 ps on that layout.

On the signed-off layout of 2.0 the fetch request inputs have +58.7 ps in func, and the update
inputs +21.8 ps in func and capture alike. All 20 worst setup paths of the block run from
``upd_valid`` or ``upd_redirect`` into the loop table's speculative counts (``loop_spec``), every
cell on them SLVT, so a later change to the loop table or the update port should take the port
off these flops first. The reset path to the handshake outputs has +118.8 ps in func and +77.6 ps
in capture (run record *Closing the 1 GHz grade*, sections Placed against signed-off slack and
Update inputs, reset forcing and macro inputs).

Synthesis and the layout's repairs may use SLVT cells where a path needs them, up to 28% of the
cells. Release 1.2 used 0.01%, and the final netlist of 2.0 uses 5.56% (1,535 of 27,591 cells),
nearly all on the paths from the update inputs and the fold update.

The gate after placement is slack, not delay. WNS at the slow corner, with scan flops, clock gates,
OCV, uncertainty, the macro derate and the macro clock lead modelled, must be within 5% of the period
(-50 ps). A path that misses it is moved in the RTL before layout work goes on. The layout of
record of 2.0 had +24.8 ps after detailed placement.

Speed grades
============

Release 2.0 is the 1 GHz speed grade of release 1.2's function. It is built again with new base
layers from 1.2's RTL, changed only in the BIST start, and it drops into 1.2's place on the chip.
Everything that the fetch unit, the retire side, software and the chip's floorplan see stays as in
1.2:

* Function and cycles. The ports, the register map with CONTROL[3], the pipeline from P0 to P4, the
  restart three cycles after a redirect, one block per cycle on each side, and the fixed lag of the
  history.
* Identity. The ID register reads 0x4250_0A02 and the IDCODE 32'h2B5D_0001, as in 1.2.
* Outline. The die of 162.486 by 102.330 um (at most 16,700 um\ :sup:`2`), the pins with their
  order and places, the 16 free M7 bands, the alignment under the bump array and the pitch of the
  supply mesh. Obstructions inside the block may differ.
* Constraints other than the core period. ``core_clk`` in shift (10 ns), ``port_clk`` (10 ns) and
  ``tck`` (20 ns), the uncertainty of 35 ps for setup and 8 ps for hold, 5% OCV, the 10% macro
  derate, the SS and FF corners, and every port budget.

What differs is the following.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 2.0
   * - ``core_clk`` in func and capture
     - 1176 ps (850 MHz)
     - 1000 ps (1 GHz)
   * - Time left inside the block after an update input
     - 526 ps
     - 350 ps
   * - Macro power, two-port and checkpoint macro
     - 2.0 and 3.0 mW
     - 2.36 and 3.53 mW
   * - Worst setup slack at SS, func and capture
     - +110.0 ps
     - +21.8 ps
   * - Worst hold slack at FF, every mode
     - +13.8 ps
     - +13.9 ps
   * - SLVT share of the final netlist
     - at most 28% of cells (0.01% used)
     - at most 28% of cells (5.56% used)
   * - Power at the workload
     - 36.8 mW
     - 43.6 mW
   * - Static IR, workload and BIST
     - 1.81% and 1.75%, on 1.1's layout
     - 2.13% and 2.07%
   * - Macro clock lead modelled before the tree
     - 70 ps at the macro pins, none at their gates
     - 125 ps at the macro pins, 178 ps at their gates
   * - Macro clock lead as built, over the launching registers
     - 100 to 119 ps at SS, 53 to 66 ps at FF
     - 106.6 to 123.2 ps at SS, 60.0 to 72.6 ps at FF
   * - Tie cells of a spare cluster
     - one, driving all 23 inputs
     - three, one in each row
   * - Inputs per tie cell
     - up to 23 on the spare ties
     - at most 8
   * - Die and core
     - derived from 1.1's netlist at 53%
     - fixed at 1.1's, with the starting utilization reported against 53% (53.2%) and growth
       beyond 55% explained (56.4% in the final layout)
   * - BIST start given while ``core_rst_n`` is low
     - dropped or run, depending on the phase of ``tck``
     - dropped at every phase (`Starts around a core reset`_)

The figures of 2.0 are those of the sign-off of its final layout, which passed every check, and of
the own checks on that layout (run record *Closing the 1 GHz grade*, section Closure). The BIST
load's IR was run on the same layout on its own. Those of 1.2 come from its release run at 850 MHz (run record *Closing the 1 GHz
grade*, section Final figures against 1.2). The release run of 2.0 from a clean checkout is
recorded in *Release 2.0*.

The ID register and the IDCODE name the function and its revision, not the speed grade, so both
grades read the same through the register port and the TAP. The chip tells the grades apart by
its own identity and test program.


Release 2.1 is the same grade with register clock gating and leakage recovery, and it drops into
2.0's place with the same pins, cycles, outline, clocks and budgets. What differs from 2.0 is the
following (run record *Power of release 2.1*, section Final figures against 2.0).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.0
     - Release 2.1
   * - Power at the workload
     - 43.6 mW
     - 41.0 mW, against the goal of 42.2 mW
   * - Clock gated registers
     - none
     - 1,861 of 3,627 ``core_clk`` registers, behind 61 gates
   * - Threshold mix of the final netlist
     - 93.7% LVT, 5.56% SLVT
     - 26.9% LVT, 73.0% RVT, 0.18% SLVT
   * - Worst setup slack at SS, func and capture
     - +21.8 ps
     - +36.3 ps
   * - Worst hold slack at FF, every mode
     - +13.9 ps
     - +13.5 ps
   * - Macro clock lead modelled before the tree
     - 125 and 178 ps, read by hand
     - 109 and 162 ps, written from a built tree
   * - Update handshake into the loop table's counts
     - through the squash of a redirect in R0
     - none

Eight-table derivative
======================

Release 3.0 adds a derivative block with eight tagged tables, ``unst_bpu_t8``, for a floorplan slot
that needs less area, beside the ten-table 1 GHz grade. It is the same RTL and testbench with
``NUM_TAGGED`` = 8, which its design description passes to every tool as the define
``BPU_NUM_TAGGED``. The package's default stays 10, so a build without the define is the ten-table
grade, and that grade's netlists and layout stay those of release 2.1. The derivative keeps the
ports and their widths, the pipeline and every cycle at the ports, the register map, the clock
gating, the clocks, budgets and corners of the ten-table grade. It has its own outline, floorplan,
base layers and sign-off configuration. It is built and signed off as ``unst_bpu``, because the
testbench and sign-off's gate-level runs instantiate that module, and its hand-off views will be
renamed to ``unst_bpu_t8`` by a script when it is released.

What follows from N = 8:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Ten-table grade
     - Derivative
   * - Two-port macros, with the checkpoint macro
     - 13, 14 in all
     - 11 (``u_tage_t0`` to ``u_tage_t7``, then ``u_bimodal`` = 8, ``u_sc_w0`` = 9, ``u_sc_w1`` =
       10), 12 in all with ``u_ckpt`` = 11
   * - History lengths of the tagged tables
     - 5, 8, 14, 22, 37, 60, 99, 163, 268, 444
     - 5, 8, 14, 22, 37, 60, 163, 444
   * - BIST data register
     - 16 bits
     - 14 bits
   * - ID register, IDCODE
     - 0x4250_0A02, 32'h2B5D_0001
     - 0x4250_0802, 32'h2B5D_2001
   * - Synthesized cells at 1000 ps
     - 23,161
     - 21,069
   * - Power goal at the workload
     - 42.2 mW
     - 36.2 mW (eleven macros at 2.36 mW, the checkpoint macro at 3.53 mW, and 2.1's 6.7 mW of
       standard cells)

Outline of the derivative
-------------------------

The derivative's die is derived as the ten-table one was (`Die size`_), from its own synthesized
netlist at 1000 ps with every flop counted at the area of its scan twin, at a starting
utilization of 53%, a core near 1.6:1 on whole sites and rows and the margin of 1.08 um.
``make outline LEVEL=unst_bpu_t8`` writes the figures, and from then on the outline is a fixed
input of the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 11 two-port macros, 8.36 x 33.6 um each
     - 3,090 um\ :sup:`2`
   * - Checkpoint macro, 33.25 x 46.8 um
     - 1,556 um\ :sup:`2`
   * - Cells of the synthesized netlist (21,069), scan flops included
     - 3,070 um\ :sup:`2`
   * - Total placed
     - 7,716 um\ :sup:`2`
   * - Core at 53%
     - 14,559 um\ :sup:`2`

The core comes to 152.604 by 95.310 um (2,826 sites by 353 rows, 1.60:1) and the die to 154.764 by
97.470 um (1.59:1), 15,085 um\ :sup:`2` against 16,627 um\ :sup:`2` for the ten-table grade. The
floorplan check reads a starting utilization of 53.0%.

Floorplan of the derivative
---------------------------

The floorplan script is the ten-table grade's, and it finds the macros by query. The eleven
two-port macros stand in one row on the south edge with the bimodal table in the middle, a
corrector table on each side and the tagged tables outward by history length. With an odd count one
macro stands alone and faces a channel of its own, half as wide. It goes to the end that keeps the
bimodal table the west macro of its pair, so the pairs around the middle are the ten-table row's.
At eight tables that is the west end, and the row from west to east is ``u_tage_t6`` (alone,
facing east), ``u_tage_t4`` and ``u_tage_t2``, ``u_tage_t0`` and ``u_sc_w0``, ``u_bimodal`` and
``u_sc_w1``, ``u_tage_t1`` and ``u_tage_t3``, ``u_tage_t5`` and ``u_tage_t7``.

At the ten-table grade's channel widths (7.68 um a pair, 4.17 um alone) the row would leave about
18 um of the core's width free. Every pair channel holds the same logic, two tables' hash, compare,
P2 and write registers, BIST multiplexers and comparators, so the free width is shared evenly. Each
pair channel is 10.53 um wide (up to 0.43 um more where a pin edge is snapped to the track phase)
and the lone one 5.24 um. Two uneven shares were placed beside it. One in proportion to the cell
area that the even share had placed in each channel gave ``u_tage_t0`` and ``u_sc_w0`` 12.0 um,
but the placer filled that channel to the same 44%, and ``u_tage_t1`` then stood nearer the middle
than ``u_tage_t0``. One that put the free width into the east channels under the checkpoint macro
moved density from the east to the west channels and raised the lone channel to 47%. The even share
gave the best slack after placement and keeps the order by history length (run record *First pass
of the eight-table derivative*, section Floorplan).

The checkpoint macro stands at the east edge, 5.4 um above the row, pins west, as in the ten-table
grade. The pins keep the ten-table grade's edges and order at new places: 251 on the north edge
(about 0.60 um apart), 253 on the east and 132 on the west above the row, and ``core_rst_n`` and
``core_clk`` in the channel nearest the middle of the south edge. The M7 bands are laid out again
on the new width: 16 bands keep 806 of the 2,418 tracks free end to end. The supply mesh has the
ten-table grade's layers, widths and pitches. The bump array is centred on the die, with three
columns (x = 27.4, 77.4 and 127.4 um) and two rows (y = 23.7 and 73.7 um), three bumps a rail and
15 feed points.

The derivative's own macro clock lead model, written from the clock report of its first tree,
is 105 ps at the 23 macro clock pins and 158 ps at their gates. Its first full pass signed off
with every check of the sign-off command: setup +39.3 ps at SS, hold +14.1 ps at FF, 35.6 mW at the
workload against its goal of 36.2 mW, and a static drop of 2.01% at the workload and 1.94% at BIST
(run record *First pass of the eight-table derivative*). The final layout holds 25,918 cells, and
every channel of the row is at most 50% full.

Refinements of the architecture
===============================

This specification follows *Unst-BPU architecture* and the fixes of *Unst-BPU design review*, and
refines the architecture in five places.

Fixed lag instead of a window in cycles
   The architecture hashed block n with each history bit whose P4 had ended before n's P1, so the
   window moved with fetch timing. Blocks A, B, C, D and X accepted in cycles 0 to 4 make X hash the
   history through A, but on the next pass over the same path with a three-cycle pause before X,
   X hashes through D. Its rows and tags then differ and the trained entry is not found. The design
   now always hashes block n with the history and path bits through block n-4, keeps newer bits
   pending outside the folds, saves the pending path bits in the checkpoint, and caps table history
   at 444 bits. This is DR-15 in *Unst-BPU design review*.

Redirect tags
   The architecture let a redirect with a live tag restore that checkpoint and release it with
   every younger tag. With tags 0 to 62 live and block 0 the oldest, a redirect carrying tag 62
   restored checkpoint 62 and released only tag 62, so tags 0 to 61 leaked and only two blocks could
   then be in flight. Because updates come in program order, a valid redirect always names the
   oldest live tag. Any other redirect tag now goes to the error recovery, and a plain update on an
   empty ring releases nothing and sets the error bit. This is DR-16.

Checkpoint written at P1
   The architecture wrote the checkpoint at P4. With the fixed lag, the checkpoint content is the
   state that the block's P1 uses, so it is written in P1. The single-port checkpoint macro then
   cannot meet a write in the redirect's read cycle.

Loop table timing
   The loop table is searched in P1, its fields are read and the speculative count written in P3, the
   retired update is made in U1, and the retired-to-speculative copy in R2. The copy follows the
   redirecting update's U1 write, as DR-9 requires, without the bypass that the architecture
   planned for writes in U2.

Metadata without the alternate row
   The alternate provider is not trained, so its row is not in the metadata, although DR-1 listed
   it. The metadata carries the provider and allocation rows and tags and the corrector table 1 row,
   143 of the 192 bits.


RTL freeze
==========

The RTL was frozen at commit eb302f0, after the layout, the sign-off runs and the own checks had
called for their last changes (the BIST start acknowledge and the handshake outputs' gating by the
synchronized reset). It changed once since, at commit 2219ec7, after a simulation showed that a
read of the BIST register could pair done with cleared fail flags (`Test access port`_). The bench
run ``test=bist_read``, added with the change, fails on the earlier TAP. Releases 1.0 and 1.1
carry that RTL, and 1.1 changes only the layout. Release 1.2 adds CONTROL[3] and its own identity
to it, on the layout of 1.1 changed in metal only (`Rebuilding the layout`_). Release 2.0 carries
1.2's RTL, with CONTROL[3] and the identity written into the RTL itself, and starts with no change
for timing. A later RTL change, one for timing at 1 GHz included, needs a reason from a report, a
review finding or a failing test. The first such change arms the BIST start only after a core reset,
because ``test=bist`` started a run from a start given during the reset at three ``tck`` phases
(`Starts around a core reset`_). It stayed the only one, because every path group of the routed
layout met the closure plan's bar of +20 ps and no change for timing was needed (run record
*Closing the 1 GHz grade*, section Update inputs, reset forcing and macro inputs). Release 2.1 changes the RTL
for power alone, with the register clock gates, the BIST select copies and the loop table's P3
count (`Clock gating`_), each answering the duty measurement or the report that the run record
*Power of release 2.1* gives, and keeps every cycle at the ports.
