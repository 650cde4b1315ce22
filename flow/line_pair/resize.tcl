# line_pair placement repair limits

# Split every net of more than 32 loads ahead of placement repair. Without
# a limit the repair left one BUFx10 driving 109 loads, whose slew at FF
# read up to 326.8 ps against the 320 ps limit once routed. Split after
# routing, by the ECO stage, the same nets cost 28.7 ps of setup.
set_max_fanout $::env(LINE_PAIR_MAX_FANOUT) [current_design]
puts "resize: max fanout $::env(LINE_PAIR_MAX_FANOUT)"
