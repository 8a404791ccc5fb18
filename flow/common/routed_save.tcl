# Antenna check, then the routed stage's database, DEF and extracted timing.
# The database is saved first, because extraction drops the router's patches.
check_antennas -report_file $build/$stage.antenna.rpt

write_db $build/$stage.odb
write_def $build/$stage.def
source flow/common/extract.tcl
source flow/common/report.tcl
source flow/common/summary.tcl
