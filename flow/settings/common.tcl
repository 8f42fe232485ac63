# Common settings

set DESIGN koshi_iex
set PLATFORM_DIR $::env(PLATFORM_DIR)
# Threads are pinned so that runs repeat; FLOW_THREADS sets another count
# for a trial beside other runs.
set THREADS 8
if {[info exists ::env(FLOW_THREADS)]} {
  set THREADS $::env(FLOW_THREADS)
}

# kit files
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set CELL_LEFS [list \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set MACRO_MASTER fakeregfile_64x64
set MACRO_LEF $PLATFORM_DIR/lef/$MACRO_MASTER.lef

# slow corner, macro view last
set LIB_DIR $PLATFORM_DIR/lib/NLDM
set SLOW_LIBS {}
foreach vt {RVT LVT SLVT} {
  lappend SLOW_LIBS \
    $LIB_DIR/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $LIB_DIR/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend SLOW_LIBS $LIB_DIR/$MACRO_MASTER.lib

# fast corner, and the macro's typical view in both
set FAST_LIBS [string map {_SS_ _FF_} $SLOW_LIBS]

# cells kept out of repair
set DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* SDFL*}

# signal layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLOCK_LAYER M4
set CLOCK_WIRE_LAYER M5

# supply
set POWER_NET VDD
set GROUND_NET VSS
set SITE asap7sc7p5t
set TAP_MASTER TAPCELL_ASAP7_75t_R

# hold repair: delay cells only, in RVT for the most delay per cell
set HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set HOLD_BARRED_BUFFERS {BUF*_ASAP7_75t_*}

# The outline's own settings, flow/outlines/OUTLINE.tcl, where OUTLINE is
# a (the main layout) or b; OUTLINE_SETTINGS names another file for a trial.
set OUTLINE a
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  set OUTLINE $::env(OUTLINE)
}
set OUTLINE_FILE [file join [file dirname [file normalize [info script]]] .. outlines $OUTLINE.tcl]
if {[info exists ::env(OUTLINE_SETTINGS)] && $::env(OUTLINE_SETTINGS) ne ""} {
  set OUTLINE_FILE $::env(OUTLINE_SETTINGS)
}
if {![file exists $OUTLINE_FILE]} {
  error "no settings for outline $OUTLINE: $OUTLINE_FILE"
}
source $OUTLINE_FILE
