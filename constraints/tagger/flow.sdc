source constraints/tagger/func.sdc

# SCAN ENABLE
# Left free in the flow: an ICG whose test enable is held passes no clock edge in OpenSTA,
# so with the enable held the shift paths behind the clock gates would get no hold repair.
unset_case_analysis [get_ports scan_en]

# The enable is constant in both sign-off modes, so its own transitions are timed in
# neither. Its setup is left out here, so that repair and timing-driven placement do not
# chase a 5,000-pin net that no mode times.
set_false_path -setup -from [get_ports scan_en]
