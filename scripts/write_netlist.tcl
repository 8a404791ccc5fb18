# Gate-level netlist of a stage's database
read_db $::env(NETLIST_DB)

# Fill, tap and decap cells have no logic and no simulation model.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]] \
        || [string match {DECAP*} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
