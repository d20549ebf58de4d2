# ANTENNAS
# The kit's technology LEF states no antenna rules and the macro abstracts no gate areas, so this repair and
# check find nothing on ASAP7. They stay so that a kit or abstract with rules is repaired before detailed routing.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
