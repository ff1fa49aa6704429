# Unst-BPU 1 GHz speed grade sign-off, flat block
include = ["signoff/unst_bpu_1g.limits.toml", "signoff/unst_bpu.shared.toml", "$bumps"]
name = "unst_bpu_1g"
design = "design.json"

# The two loads of the IR target: sustained prediction and update, or BIST on all macros. The
# workload run is the higher of the two; -D load=test=bist -D window_start=bist_start_ns
# -D window_end=bist_end_ns gives the other. The bump feed points are those of the block's
# placement rule under the chip's bump array; -D bumps=build/bumps/shift_x.toml (or shift_y,
# shift_xy, from make bumps_shifted) moves the array by half a pitch. -D def=build/pnr/detail_place.def
# points the layout checks at the placed design.
[vars]
bumps = "signoff/unst_bpu_1g.bumps.toml"
def = "build/pnr/final.def"
load = "test=workload,seed=1"
window_start = "workload_start_ns"
window_end = "workload_end_ns"

[power]
workload = "$load"
from_ns = "$window_start"
to_ns = "$window_end"

[files]
synth = "build/syn/unst_bpu.v"
def = "$def"
gds = "build/pnr/final.gds"

# Macros, read through views whose placeholder power is removed, so that their power is the
# specification's figure alone
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/views/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "build/views/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]
