# Stage set-up

set FLOW_DIR [file dirname [file normalize [info script]]]
set BUILD_DIR $::env(FLOW_BUILD)
source $FLOW_DIR/settings/common.tcl
source $FLOW_DIR/checks.tcl

proc read_libraries {{corners {}}} {
  global TECH_LEF CELL_LEFS MACRO_LEF SLOW_LIBS
  read_lef $TECH_LEF
  foreach lef $CELL_LEFS {
    read_lef $lef
  }
  read_lef $MACRO_LEF
  if {$corners eq {}} {
    foreach lib $SLOW_LIBS {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::[string toupper $corner]_LIBS] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  global PLATFORM_DIR CLOCK_WIRE_LAYER DONT_USE
  read_checked_sdc $::env(FLOW_SDC)
  source $PLATFORM_DIR/setRC.tcl
  set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
  set_dont_use $DONT_USE
}

proc read_stage {name {corners {}}} {
  global BUILD_DIR
  read_libraries $corners
  read_db $BUILD_DIR/$name.odb
}

proc write_stage {name} {
  global BUILD_DIR
  write_db $BUILD_DIR/$name.odb
  write_def $BUILD_DIR/$name.def
  puts "stage $name written"
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set_thread_count $THREADS

# Repair hold with delay cells alone. A delay cell gives two to three times
# the delay of the smallest buffer for a little more area, so an end takes
# one or two cells where a chain of buffers took five to nine. The buffers
# are barred for the step and the delay cells barred again after it.
proc repair_hold_with_delay_cells {args} {
  global DONT_USE HOLD_DELAY_CELLS HOLD_BARRED_BUFFERS
  set_dont_use [get_lib_cells $HOLD_BARRED_BUFFERS]
  unset_dont_use [get_lib_cells $HOLD_DELAY_CELLS]
  repair_timing -hold {*}$args
  unset_dont_use [get_lib_cells $HOLD_BARRED_BUFFERS]
  set_dont_use $DONT_USE
}
