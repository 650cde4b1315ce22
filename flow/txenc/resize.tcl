# txenc repair after placement

source [file join [file dirname [info script]] test_mode.tcl]

# Split long nets every 100 um
# The column's and channels' nets run up to 340 um, and sign-off read up to
# 392 ps of slew at SS on 29 of their drivers where the flow's estimate had
# passed. Repeaters at a fixed spacing give their slew room before timing
# repair and routing see them.
repair_design -max_wire_length 100 -slew_margin 10
