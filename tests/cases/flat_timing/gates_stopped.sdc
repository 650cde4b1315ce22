# Shift mode with every clock gate stopped, which the flat timing check must fail

# The registers behind the gates are left without a clock, as the
# platform's clock gate model left them before the check read its mended
# copy.
source [file join [file dirname [info script]] .. .. .. constraints txenc.shift.sdc]
set_disable_timing -from CLK -to GCLK [get_cells -hierarchical -filter "ref_name =~ ICG*"]
