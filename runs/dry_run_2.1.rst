Dry run of a metal-only change on the base layers of 2.1
========================================================

Release 2.1 has new base layers, so a later fix in metal must start from 2.1's own layout, digest
and spare table. We ran the base-layer digest and check, the dry run, the metal change with the
spare audit and tie check that the stage now makes, and the mask comparison on the final layout of
commit a3423e4, the first with the ECO stage's repeater on ``test_mode`` (``final.def`` SHA-256
prefix ``5c1924568cbd``, ``final.v`` ``3a7fd8583244``). The whole sign-off run of record was
made on a later commit with the same layout flow, and its layout is byte-identical to this one.
The first dry run on 2.1's base, on the layout of commit f4ce046 before the repeater
(``final.def`` ``b42a7e07e1bf``), gave the same spares, distances and verdicts, a least slack of
386 ps where this one gives 392 ps, and a worst hold of +13.55 ps where this one gives +13.60 ps. The change is the
example of 2.0 (STATUS[5] ``update_seen``), in ``flow/eco_plan/example_2.1.eco``, and is not
planned for any release.

Base-layer digest
-----------------

``make base_digest`` wrote ``flow/base/unst_bpu_1g.digest`` from the final DEF, and ``make
base_check`` passed on it, and failed on each of its three bad inputs (a gate moved a site, an M8
strap moved a track, an unreadable DEF)::

    base_check: PASS, 443 groups equal to flow/base/unst_bpu_1g.digest, 258241 cells, 2398 shapes on M1, M8 and M9

Of 2.0's digest only 371 of the 372 cell rows differ. Against the digest of f4ce046's layout 11
cell rows differ: the repeater's, and those of ten cells to which the leakage stage gave the other
threshold twin and of fillers that follow their neighbours' threshold. No other cell moved. The pins, the macro places, the rails and the M8 and
M9 straps have 2.0's sums, which are 1.1's.

The example change
------------------

::

    make dry_run eco_layout eco_masks DRY_RUN_CHANGE=flow/eco_plan/example_2.1.eco
    dry_run: PASS, 5 spares within reach, 6 function checks hold, 17 pins in build/eco/plan/connections.tsv, build/eco_plan/dry_run.rst

The dry run took the same five spares of cluster c22 beside the register port as on 2.0, each pin
within 4.4 um of what it connects to (the cap is 30 um). The least slack left is 392 ps, into
``u_regport_core.rdata[5]/D``, 357 ps above the margin.

The metal-change stage routed the change and audited the spares and the tie cells before it saved
the layout::

    metal_change: 17 pins moved, 13 nets changed, 4 of them new
    metal_change: 0 routing violations, 0 wiring faults
    metal_change: 13 nets routed again, 4 other nets moved
    spares: 5 taken by the change (spare_c22_flop, spare_c22_nand2, spare_c22_ao22, spare_c22_and2, spare_c22_aoi21), each in its place with every input driven
    spares: 535 of 535 in place after the metal change
    ties: 246 tie cells after the metal change, at most 8 loads, on spare_c00_tielo_1
    eco_netlist: PASS, 28285 instances with the masters of build/pnr/final.v, exactly the 17 pins of build/eco/plan/connections.tsv changed, 4 new nets declared, build/eco/final.v
    mask_compare: PASS, 12 of 42 layers changed, all of them signal routing: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7

The stage's own timing reads a worst setup of +29.06 ps (+30.03 ps on the final layout) and a
worst hold of +13.60 ps (unchanged), on its own extraction. The stage's bad inputs (a taken spare's input left open, every taken input put
on one tie, a spare no longer fixed) each stopped it before it saved, on 2.1's base::

    check_failures: an input of a taken spare left open: spares: A of spare_c22_and2 is open after the change  PASS
    check_failures: every taken input on one tie: ties: spare_c22_tielo_1 drives 18 loads, over 8  PASS
    check_failures: a spare of the start layout no longer fixed: spares: spare_c05_nand2 is PLACED, not fixed  PASS

Not run
-------

The changed layout was not signed off.
