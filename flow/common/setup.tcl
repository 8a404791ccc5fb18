# Kit, corners and block settings for every stage
set design $::env(DESIGN)
set build build/$design
if {[info exists ::env(LAYOUT_BUILD)]} {
  set build $::env(LAYOUT_BUILD)
}
set platform $::env(FLOW_HOME)/platforms/asap7
# Threads are pinned for repeatable runs, fewer where runs share the machine.
set threads 8
if {[info exists ::env(LAYOUT_THREADS)]} {
  set threads $::env(LAYOUT_THREADS)
}
set_thread_count $threads

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeregfile_128x64}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Slow corner for setup, fast corner for hold. A timing view is written in a
# session with its one corner alone, because with several loaded every view gets
# the slow clock-to-output.
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [dict filter {slow SS typical TT fast FF} key $::env(VIEW_CORNER)]
}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz AO_%sVT_%s_nldm_211120.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  # The macros have a typical view only, which serves every corner.
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# Fillers aside
proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$area / double($dbu * $dbu)}
}

source flow/$design/setup.tcl

# Steps with the layout tool's own options, where the tool layer gives them
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
