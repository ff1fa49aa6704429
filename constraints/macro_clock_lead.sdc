# Macro clock lead, read by the layout flow before the clock tree exists and never at sign-off

# The macro clock gates and the macro clock pins hang on a branch of their own that leads the
# register clock pins, so the macros' input hold is met mostly by skew. Until the tree is built the
# lead is modelled as a negative latency on those pins, and on the clock pins of their gates, whose
# enables are checked against that earlier edge. The figures were read off the first routed tree at
# 1000 ps at the slow corner, against the mean arrival of the core_clk registers. make clock_report
# prints that branch: on the same tree the pins lead by 117.3 to 133.4 ps (mean 128.5) and the
# gates by 173.4 to 185.6 ps (mean 181.0), and on the final tree by 106.8 to 122.4 ps (mean 117.6)
# and 161.7 to 174.6 ps (mean 170.0).
set macro_lead 125
set gate_lead 178
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram7_64x256" *]
set macro_clock_pins [get_pins -of_objects $macros -filter "is_clock"]
set_clock_latency [expr {-$macro_lead}] $macro_clock_pins
set macro_gates [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $macro_clock_pins] -filter "direction == output"]]
set_clock_latency [expr {-$gate_lead}] [get_pins -of_objects $macro_gates -filter "is_clock"]
