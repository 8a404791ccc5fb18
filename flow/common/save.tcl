# Database, DEF and figures at the end of a stage
write_db $build/$stage.odb
write_def $build/$stage.def

source flow/common/summary.tcl
