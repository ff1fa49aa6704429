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
