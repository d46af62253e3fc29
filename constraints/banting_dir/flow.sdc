source [file join [file dirname [info script]] timing.sdc]

# SCAN ENABLE
# The flow leaves scan_en free so that repair sees the shift paths. It changes
# only in shift mode, whose period is 10 ns with 3 ns of input delay, and it is
# held at 0 in functional mode, so its paths are bounded here at 3 ns rather
# than at the core period. Sign-off times it in each mode from func.sdc and
# shift.sdc, which do not read this file.
set_max_delay 3000 -from [get_ports scan_en]
