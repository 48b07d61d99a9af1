# Antenna repair after global routing

# Repair with a margin, since the detailed route makes some wires longer than their guides
repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_1_grt_antennas.rpt]
