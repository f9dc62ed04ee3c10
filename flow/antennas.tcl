# antenna repair with margin
# The SRAM inputs carry the gate area of the run-time LEF copy, so their nets are repaired too.
# A margin of 30% keeps the repaired nets clear after detailed routing moves their wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
