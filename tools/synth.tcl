# Koshi-IEX synthesis

# read the words
array set setting {out build/synth depth {} sdc constraints/flow.sdc rtl {} threads 8 stages {}}
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value] || ![info exists setting($key)]} {
        error "synth: unknown word '$word'"
    }
    set setting($key) $value
}
set out $setting(out)
file mkdir $out
puts "synth: output in $out"

# Return the list under a top-level key of a JSON file, or nothing.
proc json_list {file key} {
    set text [read [set channel [open $file]]]
    close $channel
    set depth 0
    set quoted 0
    set start -1
    for {set index 0} {$index < [string length $text]} {incr index} {
        set char [string index $text $index]
        if {$quoted} {
            if {$char eq "\\"} { incr index } elseif {$char eq "\""} { set quoted 0 }
            continue
        }
        switch -- $char {
            "\"" {
                set quoted 1
                if {$depth == 1 && [string range $text $index [expr {$index + [string length $key] + 1}]] eq "\"$key\""} {
                    set start $index
                }
            }
            "\{" - "\[" { incr depth }
            "\}" - "\]" {
                incr depth -1
                if {$start >= 0 && $depth == 1 && $char eq "\]"} {
                    set body [string range $text $start $index]
                    regexp {\[(.*)\]} $body -> items
                    return [regexp -all -inline {[^",\s]+} $items]
                }
            }
        }
    }
    return {}
}

# pick the sources
set includes {}
if {$setting(rtl) ne ""} {
    set sources $setting(rtl)
} elseif {[file exists design.json]} {
    set sources [json_list design.json files]
    set includes [json_list design.json inc]
    puts "synth: [llength $sources] sources from design.json"
} else {
    set sources [concat rtl/koshi_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/koshi_pkg.sv]]]
    puts "synth: [llength $sources] sources from rtl/"
}

# read the slow libraries of three thresholds, macro last
set platform /opt/orfs/flow/platforms/asap7
if {[info exists env(FLOW_HOME)]} { set platform $env(FLOW_HOME)/platforms/asap7 }
set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef]

# bar cells
# The platform bars the weakest sizes. Every flop must be DFFHQNx1 to x3,
# which the layout swaps one for one with SDFHx1 to x3 (both QN only), so
# other flops, latches, scan flops and free clock gates are barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}

# set rules
set_thread_count $setting(threads)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read the design
set read_options [list -top koshi_iex]
foreach folder $includes { lappend read_options -include $folder }
if {$setting(depth) ne ""} {
    lappend read_options -parameter DEPTH=$setting(depth)
    puts "synth: DEPTH=$setting(depth)"
}
read_rtl {*}$read_options $sources

# read the constraints
read_sdc -read_dir /opt/signoff $setting(sdc)

# keep the instantiated clock gates
set gates {}
foreach cell [get_cells -hierarchical *] {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell ne "" && [string match ICG* [get_name $library_cell]]} { lappend gates $cell }
}
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

# build the netlist
set build_options {}
if {$setting(stages) ne ""} { lappend build_options -stages $setting(stages) }
synthesize {*}$build_options

# write the netlist
write_netlist $out/koshi_iex.v
puts "synth: wrote $out/koshi_iex.v"

# report results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt

# report both one-cycle loops
puts "synth: wakeup and select loop"
report_checks -from {u_issue.u_queue.*} -to {u_issue.u_queue.entry_ready* u_issue.u_queue.entry_delay*} > $out/wakeup_loop.rpt
puts "synth: ALU and bypass loop"
report_checks -from {u_execute.*result_data*} -to {u_execute.*result_data*} > $out/alu_loop.rpt

# count cells by kind and threshold
array set count {all 0 flop 0 buffer 0 gate 0 macro 0 R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr count(all)
    if {[get_property $cell is_macro]} {
        incr count(macro)
    } elseif {[string match DFF* $name]} {
        incr count(flop)
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr count(buffer)
    } elseif {[string match ICG* $name]} {
        incr count(gate)
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { incr count($vt) }
}
set logic [expr {$count(all) - $count(flop) - $count(buffer) - $count(gate) - $count(macro)}]
set cells [expr {$count(all) - $count(macro)}]
set channel [open $out/counts.rpt w]
puts $channel [format "%-24s %8s" "kind" "cells"]
foreach {label value} [list "standard cells" $cells "logic cells" $logic "flops" $count(flop) \
        "buffers and inverters" $count(buffer) "clock gates" $count(gate) "macros" $count(macro)] {
    puts $channel [format "%-24s %8d" $label $value]
}
puts $channel ""
foreach {vt label} {R RVT L LVT SL SLVT} {
    puts $channel [format "%-24s %8d %6.1f%%" $label $count($vt) [expr {100.0 * $count($vt) / max(1, $cells)}]]
}
close $channel
puts "synth: $cells cells ($logic logic, $count(flop) flops, $count(buffer) buffers and inverters)"
puts "synth: SLVT [format %.1f [expr {100.0 * $count(SL) / max(1, $cells)}]]% of cells"
