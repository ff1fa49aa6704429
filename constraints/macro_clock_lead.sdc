# Macro clock lead, read by the layout flow before the clock tree exists and never at sign-off

# The macro clock pins hang on a branch of their own that leads the register clock pins by about
# 70 ps at the slow corner, so the macros' input hold is met mostly by skew. Until the tree is built
# the lead is modelled as a negative latency on those pins.
set macro_lead 70
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram7_64x256" *]
set_clock_latency [expr {-$macro_lead}] [get_pins -of_objects $macros -filter "is_clock"]
