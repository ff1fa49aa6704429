Power and static IR on both loads
=================================

The specification judges static IR at the higher of two loads: sustained prediction and update,
or BIST on all macros. The macro power is the specification's figure alone (2.0 mW for each
two-port macro and 3.0 mW for the checkpoint macro, 29.0 mW in all), because sign-off reads macro
views whose placeholder power the build removes. The limit is 2.4% of the 0.63 V supply
(15.1 mV), and we aim at 2.16% or less to leave a tenth of it for what the package and the chip's
bump connections add.

All figures below come from sign-off's power and ir checks on the final layout (M8 straps of 2 um
on a 6 um pitch, M9 straps of 3 um on an 8 um pitch, placement density target 0.45), the layout of
the run of record, with the bumps of ``signoff/bumps.toml`` or of ``make bumps_shifted``::

    signoff run signoff/unst_bpu.toml --only power,ir -D load=test=bist \
        -D window_start=bist_start_ns -D window_end=bist_end_ns --out build/signoff_runs/ir_bist -j 4
    signoff run signoff/unst_bpu.toml --only power,ir -D bumps=build/bumps/shift_x.toml \
        --out build/signoff_runs/ir_shift_x -j 4

The workload window is the measuring window of ``test=workload`` (fetch and update every cycle,
3,528 ns). The BIST window runs from the start request to the done bit of ``test=bist``
(2,040 ns). The workload load was also run in the whole sign-off run of record, and the BIST load
was run again on commit 8627a25, with the bench of the run of record, and gave the same figures.

Both loads
----------

Bumps centred on the die, three of each rail, which is the placement rule of the block:

=============================  ===========  =========  ==========  ===================  ===================
Load                           Total (mW)   Macros     Logic       VDD drop             VSS drop
=============================  ===========  =========  ==========  ===================  ===================
Prediction and update          36.71        29.04      7.67        1.68% (10.6 mV)      1.82% (11.5 mV)
BIST on all macros             34.38        29.00      5.38        1.47% (9.3 mV)       1.76% (11.1 mV)
=============================  ===========  =========  ==========  ===================  ===================

Sustained traffic is the higher load, and its worst drop is 1.82% on VSS, at ``u_tage_t9`` in the
south-east corner, which meets both the limit and the aim. The layout before the mesh was widened
read 2.38% (VSS) and 1.83% (VDD) on the same load, and 2.29% on BIST (the record *Closure with
margin* gives the breakdown by layer).

Bump array moved against the block
----------------------------------

The chip's bump array is fixed at the top, and each instance of the block lies somewhere under it.
Sign-off assumes the array centred on the die. With the array moved by half a pitch (25 um) the
bumps fall on other places, and bumps at the die edge overhang it. A pad that overhangs still
feeds each strap under the part that lies over the die.

=============================  ============  ============  ===================  ===================
Array against the block        VDD bumps     VSS bumps     VDD drop             VSS drop
=============================  ============  ============  ===================  ===================
Centred (placement rule)       3             3             1.68% (10.6 mV)      1.82% (11.5 mV)
Moved 25 um in x               4             4             1.67% (10.5 mV)      1.53% (9.6 mV)
Moved 25 um in y               4             5             1.55% (9.8 mV)       1.16% (7.3 mV)
Moved 25 um in x and y         6             6             1.28% (8.1 mV)       1.20% (7.6 mV)
Moved -25 um in x              4             4             1.58% (10.0 mV)      1.38% (8.7 mV)
Moved -25 um in y              5             4             1.32% (8.4 mV)       1.44% (9.1 mV)
Moved 25 um in x, -25 in y     6             6             1.31% (8.3 mV)       1.35% (8.5 mV)
=============================  ============  ============  ===================  ===================

A move of -25 um puts the bumps where a move of +25 um does, with VDD and VSS exchanged, so the
six moves cover both colourings of each half-pitch position. Every moved array reads lower than the
centred one, because each puts more bumps over the die. The centred array, which has the fewest, is
the worst of the seven, so the limit holds at all of them, with 0.58% to spare at worst. Offsets
other than whole and half pitches were not run, so the placement rule in *Unst-BPU integration
notes* stays binding for them.

On the layout of release 1.0
----------------------------

The BIST register fix of release 1.0 changed the placement, so the BIST load and the six moved
arrays were run again on the layout of the first release run, in the clone of commit 9761671
after ``make signoff SIGNOFF_FLAGS=--release``, with the commands above and ``make bumps_shifted``.
The final DEF of that run is byte-identical to that of release 1.0 (``release.rst``). The centred
workload figures are those of the release run itself.

=============================  ============  ============  ===================  ===================
Load and array                 VDD bumps     VSS bumps     VDD drop             VSS drop
=============================  ============  ============  ===================  ===================
Workload, centred              3             3             1.52% (9.6 mV)       1.81% (11.4 mV)
BIST (34.37 mW), centred       3             3             1.44% (9.1 mV)       1.75% (11.0 mV)
Workload, 25 um in x           4             4             1.69% (10.7 mV)      1.52% (9.6 mV)
Workload, 25 um in y           4             5             1.54% (9.7 mV)       1.23% (7.8 mV)
Workload, 25 um in x and y     6             6             1.28% (8.1 mV)       1.31% (8.3 mV)
Workload, -25 um in x          4             4             1.57% (9.9 mV)       1.54% (9.7 mV)
Workload, -25 um in y          5             4             1.19% (7.5 mV)       1.43% (9.0 mV)
Workload, 25 in x, -25 in y    6             6             1.32% (8.3 mV)       1.34% (8.5 mV)
=============================  ============  ============  ===================  ===================

The centred array is again the worst of the seven, at 1.81% on VSS, and the highest moved figure is
1.69% on VDD with the array 25 um east. Every figure meets the limit of 2.4% and the aim of 2.16%.
The layer breakdown of *Closure with margin* was not run again on this layout.

On the layout of release 1.1
----------------------------

The spare cells of release 1.1 changed the placement again, so the BIST load and the six moved
arrays were run on the layout of the run of record of 1.1 (commit efba92a, ``signoff.rst``) with the
commands above and ``make bumps_shifted``, each in a folder of its own under
``build/signoff_runs/``. The centred workload figures are those of the run of record, which the
release run of 1.1 repeats. The spares add 0.1 mW to the workload.

=============================  ============  ============  ===================  ===================
Load and array                 VDD bumps     VSS bumps     VDD drop             VSS drop
=============================  ============  ============  ===================  ===================
Workload, centred              3             3             1.55% (9.7 mV)       1.81% (11.4 mV)
BIST (34.49 mW), centred       3             3             1.47% (9.2 mV)       1.75% (11.1 mV)
Workload, 25 um in x           4             4             1.70% (10.7 mV)      1.52% (9.6 mV)
Workload, 25 um in y           4             5             1.54% (9.7 mV)       1.21% (7.6 mV)
Workload, 25 um in x and y     6             6             1.21% (7.6 mV)       1.22% (7.7 mV)
Workload, -25 um in x          4             4             1.57% (9.9 mV)       1.43% (9.0 mV)
Workload, -25 um in y          5             4             1.22% (7.7 mV)       1.43% (9.0 mV)
Workload, 25 in x, -25 in y    6             6             1.33% (8.3 mV)       1.35% (8.5 mV)
=============================  ============  ============  ===================  ===================

The centred array is again the worst of the seven, at 1.81% on VSS, and the highest moved figure is
1.70% on VDD with the array 25 um east. Every figure meets the limit of 2.4% and the aim of 2.16%.
