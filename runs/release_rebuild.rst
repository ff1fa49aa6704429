Rebuild of releases 1.1 and 1.2
===============================

Main now holds the 1 GHz grade, so releases 1.1 and 1.2 are no longer built from its files. They
stay buildable from the repository's own history: ``make release_rebuild`` exports release 1.2's
commit (1020255) into ``build/release_1.2/src`` with ``git archive``, runs that tree's own make
file for the layout of 1.1 and the 1.2 change on it, and compares the results with the committed
digest ``flow/base/release_1.2.digest``. ``make signoff`` runs it after the 1 GHz grade's own
sign-off. The sign-off of 1.1 and 1.2 is on record (*Release 1.2*) and is not repeated.

The digest
----------

The digest holds 92 SHA-256 sums, for 1.1 and for 1.2: the synthesized netlist, the final netlist
and the final DEF, each hashed whole, and every layer of the final GDS. None of the netlists or
DEFs holds a date. A GDS layer is hashed on its flattened and merged shapes and its texts, so the
dates in the GDS headers are left out and two files that draw the same masks hash alike. The
generator is ``flow/scripts/release_digest.py``, run by ``make release_digest``.

It was written on commit 1189e0b, while main was still release 1.2, from a build of that tree with
an empty build folder (``make layout eco_synth eco_layout eco_gds``, 464 s on 4 threads). That
build is the one of 1.2's records:

=======================  ================  ==============================================
Result                   SHA-256 prefix    Equal to
=======================  ================  ==============================================
1.1 final DEF            ``ea1de5ab63b6``  the prefix in *Release 1.2 change record*
1.1 final netlist        ``385da7e1834f``  the prefix in *Release 1.2 change record*
1.2 final DEF            ``19c43cb6d186``  the release run of 1.2
1.2 final netlist        ``89e25b068a34``  the release run of 1.2
1.1 synthesized netlist  ``c259d7b20f84``  the release run of 1.2
1.2 synthesized netlist  ``8fb216fc094c``  the release run of 1.2
=======================  ================  ==============================================

The last four were compared with the files that the release run of 1.2 left in its build folder on
this machine. The rebuilt 1.1 layout also passed 1.1's base-layer check on the way, as that tree's
1.2 build requires::

    base_check: PASS, 443 groups equal to flow/base/unst_bpu.digest, 260205 cells, 2398 shapes on M1, M8 and M9

The rebuild after main moved
----------------------------

From a fresh clone of main at e593323, after the 1.2 patches had been folded in and the sign-off
configuration renamed, with an empty build folder::

    start 2026-12-21T04:06:00Z at e593323d16ddfd0187e58b6a09dfd1e54a3e2968
    release_export: release 1.2 (10202559f3fcd9a35f65634f6039939b7ae84ab6) into build/release_1.2/src
    release_rebuild: building 1.1 and 1.2 in build/release_1.2/src
    release_digest: PASS, 92 items equal to flow/base/release_1.2.digest
    release_rebuild exit 0 after 751 s

The same target had passed once before in the working tree, on the commit that added the digest
(215baba, 687 s).

Bad inputs
----------

``make release_failures`` ran in the same clone right after, and both runs failed as they must::

    release_failures: the 1.2 DEF with one cell moved a site: release_digest: 1.2 final_def file: d6857e083ba2 against 19c43cb6d186  FAIL  PASS
    release_failures: the export in a clone of depth 1: release_export: commit 10202559f3fcd9a35f65634f6039939b7ae84ab6 of release 1.2 is not in this repository's history  FAIL  PASS
    release_failures exit 0 after 207 s, 2026-12-21T04:21:58Z

The first copies the rebuilt results and moves one cell of the 1.2 DEF by a site, and the check
must name that file alone. The second makes a clone of depth 1, which holds main's last commit
only, and the export must stop there before it builds anything.

Release 2.0
-----------

Release 2.0 (commit 8fd70f1) replaced 1.2 on main and is held to a digest of its own,
``flow/base/release_2.0.digest``. ``make release_rebuild`` now also exports 8fd70f1 into
``build/release_2.0/src``, runs ``make synth layout`` in that tree and compares the results with
this digest. The two releases are built and checked in turn, and the target fails if either
check fails. ``make release_rebuild_1.2`` and ``make release_rebuild_2.0`` rebuild one release.

The digest holds 46 sums: 2.0's synthesized netlist, final netlist and final DEF, and the top cell
and 42 layers of its GDS, the same layers as 1.1's. ``make release_digest_2.0`` wrote it from the
build folder of 2.0's release run (*Release 2.0*), after that build was found equal to the prefixes
on record:

=====================  ================  ===============================================
Result                 SHA-256 prefix    Equal to
=====================  ================  ===============================================
Final DEF              ``944ebc4ddbdf``  *Release 2.0* and *Closing the 1 GHz grade*
Final netlist          ``92e466c992f2``  *Dry run of a metal-only change on the base
                                         layers of 2.0*
Spare table            ``636a46252d0b``  the same dry run (not in the digest)
Synthesized netlist    ``d9698499a321``  no record names it
=====================  ================  ===============================================

The rebuild ran with the release rules of the commit that adds this section, on top of 84c4ceb,
with ``make release_rebuild_2.0``, which is the 2.0 half of ``make release_rebuild``, into an
empty folder::

    start 2026-12-21T11:39:16Z at 84c4ceb10f644e5f80473ebb0b8da823886bde0d
    release_export: release 2.0 (8fd70f18134130a92f0a988b83238848dce57360) into build/release_2.0/src
    release_rebuild: building 2.0 in build/release_2.0/src
    release_digest: PASS, 46 items equal to flow/base/release_2.0.digest
    release_rebuild_2.0 exit 0 after 291 s, 2026-12-21T11:44:07Z

The build took 198 s (synthesis 21 s, then the layout at 4 threads and the GDS stream) and the
comparison 93 s. All 46 items were equal, and the rebuilt files give the same four prefixes as the
table.

The 1.2 half was not rebuilt. Its check ran against the rebuild of 1.2 that 2.0's release run had
left (``release_digest: PASS, 92 items equal to flow/base/release_1.2.digest``, 202 s), and the
digest written again from that build is byte-identical with the committed one. ``make -n
release_rebuild`` printed the commands of both halves without building anything. The released trees
now get the ``-n`` of a dry run. The rebuild line calls make, so it runs even under ``-n``, and
until now a dry run built release 1.2's tree for real.

Then ``make release_changed_failure_2.0 release_history_failure`` failed as it must (119 s)::

    release_failures: the 2.0 DEF with one cell moved a site: release_digest: 2.0 final_def file: ff3665b06627 against 944ebc4ddbdf  FAIL  PASS
    release_failures: the export in a clone of depth 1: release_export: commit 10202559f3fcd9a35f65634f6039939b7ae84ab6 of release 1.2 is not in this repository's history  FAIL  PASS
    release_failures: the export in a clone of depth 1: release_export: commit 8fd70f18134130a92f0a988b83238848dce57360 of release 2.0 is not in this repository's history  FAIL  PASS

The first moves the same clock gate as for 1.2 by one site in the rebuilt 2.0 DEF. The clone of
depth 1 now tries both exports, with the working tree's release rules. The 1.2 DEF case was not run,
since no rebuild of 1.2 stands in ``build/release_1.2``.

Release 2.1
-----------

Release 2.1 (commit e8aa7da) replaced 2.0 on main and is held to the digest
``flow/base/release_2.1.digest``, which ``make release_digest_2.1`` wrote from the build folder of
2.1's release run (*Release 2.1*). It holds the same 46 items as 2.0's. ``make release_rebuild`` now
also exports e8aa7da into ``build/release_2.1/src``, runs ``make synth layout`` in that tree and
compares the results with this digest. The three releases are built and checked in turn, and the
target fails if any check fails. ``make release_rebuild_2.1`` rebuilds 2.1 alone. One set of
rules, given the release, now writes the export, rebuild, check, digest and bad DEF targets of both
2.0 and 2.1, and the bad DEF of 1.2 uses the same recipe.

The rebuild ran with the release rules of the commit that adds this section, on top of df593e5,
into an empty folder::

    start 2026-12-21T19:25:41Z at df593e527095461e2cda3ee4acd4c083a772f3d6
    release_export: release 2.1 (e8aa7daf2a6c93bd2fbca18a95a0f282d42d9229) into build/release_2.1/src
    release_rebuild: building 2.1 in build/release_2.1/src
    release_digest: PASS, 46 items equal to flow/base/release_2.1.digest
    release_rebuild_2.1 exit 0 after 400 s, 2026-12-21T19:32:21Z

The build took 272 s (synthesis 22 s, then the layout at 4 threads and the GDS stream) and the
comparison 127 s. The rebuilt synthesized netlist, final netlist and final DEF give the prefixes of
2.1's records, ``033d8bc8ec56``, ``3a7fd8583244`` and ``5c1924568cbd``.

Then ``make release_changed_failure_2.1`` (120 s) and ``make release_history_failure`` (1 s) failed
as they must, on 9006991, which main had reached in the meantime::

    release_failures: the 2.1 DEF with one cell moved a site: release_digest: 2.1 final_def file: bf686187f338 against 5c1924568cbd  FAIL  PASS
    release_failures: the export in a clone of depth 1: release_export: commit 10202559f3fcd9a35f65634f6039939b7ae84ab6 of release 1.2 is not in this repository's history  FAIL  PASS
    release_failures: the export in a clone of depth 1: release_export: commit 8fd70f18134130a92f0a988b83238848dce57360 of release 2.0 is not in this repository's history  FAIL  PASS
    release_failures: the export in a clone of depth 1: release_export: commit e8aa7daf2a6c93bd2fbca18a95a0f282d42d9229 of release 2.1 is not in this repository's history  FAIL  PASS

The first moves the same clock gate as for 1.2 and 2.0 by one site in the rebuilt 2.1 DEF, and the
final DEF is the one item of 46 that the check fails. The clone of depth 1 now tries all three
exports.

Since the rules of 1.2 and 2.0 had changed as well, the whole ``make release_rebuild`` and ``make
release_failures`` ran next on the same commit, in the same build folder::

    release_digest: PASS, 92 items equal to flow/base/release_1.2.digest
    release_digest: PASS, 46 items equal to flow/base/release_2.0.digest
    release_digest: PASS, 46 items equal to flow/base/release_2.1.digest
    release_rebuild exit 0 after 1166 s, 2026-12-21T19:54:12Z
    release_failures: the 1.2 DEF with one cell moved a site: release_digest: 1.2 final_def file: d6857e083ba2 against 19c43cb6d186  FAIL  PASS
    release_failures: the 2.0 DEF with one cell moved a site: release_digest: 2.0 final_def file: ff3665b06627 against 944ebc4ddbdf  FAIL  PASS
    release_failures: the 2.1 DEF with one cell moved a site: release_digest: 2.1 final_def file: bf686187f338 against 5c1924568cbd  FAIL  PASS
    release_failures exit 0 after 397 s, 2026-12-21T20:00:49Z

Releases 1.2 and 2.0 were exported and built from empty folders (703 s and 327 s with their
checks). The 2.1 tree found its build up to date, so only its check ran again (133 s). The three
export lines of the clone of depth 1 were as above.

What this does not cover
------------------------

* The rebuild is compared with the digest only. Sign-off is not run on it, and its hand-off views
  are not written (``make -C build/release_1.2/src signoff handoff`` would do both, as 1.2's release
  run did).
* The GDS layers are compared as masks. A change of cell structure that draws the same shapes, or a
  changed GDS header, passes.
* The tree is built with the tools installed now. A later tool version that changes a result will
  fail the comparison, which is what the check is for, and the digest then tells which results
  moved.
