# Antenna repair after global route

# Repair antennas below the limit by the margin
set margin $::env(ANTENNA_RATIO_MARGIN)
puts "antennas: repair with a ratio margin of $margin%"
repair_antennas -iterations 5 -ratio_margin $margin

# Check the diodes' places and what is left
check_placement -verbose
set left [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "antennas: $left violations left after global route"
