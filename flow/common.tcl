set_thread_count $::env(THREADS)

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# A setting of the form "key=a,b key=c" as a dictionary of lists.
proc env_dict {name} {
  set result [dict create]
  foreach entry [env_list $name] {
    lassign [split $entry =] key values
    dict set result $key [split $values ,]
  }
  return $result
}

# The platform's tracks, with M6 moved 4 nm up (offset 20 nm in place of
# 16 nm). M4 (48 nm pitch, offset 12 nm) and M6 (64 nm pitch) then agree
# modulo 8 nm, which a tile turned by 180 degrees needs to keep its chain pins
# on both layers on the top's tracks. With the platform's grid the rotated
# row's M6 pins sat 24 nm off track and the top's router could not close on
# them.
proc make_level_tracks {} {
  set block [ord::get_db_block]
  foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
  }
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
}

# LEGALIZATION
# Where hard blockages close the channels between macros, a repeater placed
# over a macro or a cell at a channel's edge can be farther from a free site
# than the legalizer's default reach, and legalization fails (DPL-0036). Such
# a level gives the reach in um (LEGALIZE_REACH_UM, x and y).
if {[env_value LEGALIZE_REACH_UM ""] ne "" && [info commands detailed_placement] ne ""} {
  rename detailed_placement detailed_placement_default
  proc detailed_placement {args} {
    detailed_placement_default -max_displacement $::env(LEGALIZE_REACH_UM) {*}$args
  }
}

# Spare cells (flow/spares.tcl) carry this prefix. No repair, tree or ECO
# step may resize, move or remove one.
proc is_spare_name {name} {
  return [string match spare_g* $name]
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) [env_list MACRO_LEFS]] {
    read_lef $lef
  }
}

# Both corners stay loaded, so that later stages can repair hold at FF. Reports
# name the scene they read. The kit's FF and SS libraries differ in a few arcs
# of cells that the flow never uses, and some carry timing groups on outputs.
proc read_timing {} {
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners ss ff
  foreach lib [concat $::env(LIBS_SS) [env_list MACRO_LIBS_SS]] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(LIBS_FF) [env_list MACRO_LIBS_FF]] {
    read_liberty -corner ff $lib
  }
}

proc restrict_cells {} {
  foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells $pattern]
  }
}

proc read_checkpoint {odb} {
  read_db $odb
  read_timing
  restrict_cells
}

# The flow leaves the scan enable free, so that shift paths get hold repair in
# the same session as functional ones. Its setup is dropped here, because the
# enable only has to settle within the 5 ns shift cycle, which sign-off times
# in the shift mode.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  foreach port [env_list FREE_PORTS] {
    unset_case_analysis [get_ports $port]
    set_false_path -setup -from [get_ports $port]
  }
  read_wire_models
}

proc read_wire_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc report_stage {name} {
  set file $::env(LEVEL_DIR)/reports/$name.txt
  file mkdir [file dirname $file]
  set handle [open $file w]
  set cells [get_cells *]
  set counts [dict create R 0 L 0 SL 0]
  foreach cell $cells {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [expr {max(1, [dict get $counts R] + [dict get $counts L] + [dict get $counts SL])}]
  puts $handle "instances [llength $cells]"
  dict for {flavour number} $counts {
    puts $handle [format "vt_%-3s %6d %5.1f%%" $flavour $number [expr {100.0 * $number / $total}]]
  }
  set slow [sta::find_scene ss]
  puts $handle "setup_wns_ss [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
  puts $handle "setup_tns_ss [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
  set fast [sta::find_scene ff]
  puts $handle "hold_wns_ff [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]"
  close $handle
}
