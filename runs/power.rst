Power and static IR on both loads
=================================

The specification judges static IR at the higher of two loads: sustained prediction and update,
or BIST on all macros. The macro power is the specification's figure alone (2.0 mW for each
two-port macro and 3.0 mW for the checkpoint macro, 29.0 mW in all), because sign-off reads macro
views whose placeholder power the build removes. Both loads were run by sign-off's power and ir
checks on the same routed layout, with the bumps of ``signoff/bumps.toml`` (VDD and VSS in a
checkerboard on a 50 um pitch, fed on the M9 straps under each 16 um pad)::

    signoff run signoff/unst_bpu.toml --out build/signoff/unst_bpu -j 8
    signoff run signoff/unst_bpu.toml --only power,ir -D load=test=bist \
        -D window_start=bist_start_ns -D window_end=bist_end_ns --out build/signoff_runs/power_bist -j 4

The workload window is the measuring window of ``test=workload`` (fetch and update every cycle,
3,528 ns). The BIST window runs from the start request to the done bit of ``test=bist``
(2,040 ns).

=============================  ===========  =========  ==========  ============  ============
Load                           Total (mW)   Macros     Logic       IR drop (mV)  IR drop (%)
=============================  ===========  =========  ==========  ============  ============
Prediction and update          36.62        29.04      7.58        14.99         2.38
BIST on all macros             34.36        29.00      5.36        14.42         2.29
=============================  ===========  =========  ==========  ============  ============

Sustained traffic is the higher load, so it is the configuration's ``[power]`` workload. Its drop
of 2.38% meets the limit of 2.4% at the load itself (3% at 1.25 times the load, since static
drop scales with current) with little to spare. The drop is set by the 29 mW of the macros in the
south row, between two rows of bumps 50 um apart. A stronger M8 and M9 mesh, or a bump reading
denser than the checkerboard, is the lever if the logic grows.

These figures come from the layout before the scan chains were changed to begin and end on
core_clk flops. That change moves no power strap and adds two latches, and the whole sign-off run
of record repeats the workload load.
