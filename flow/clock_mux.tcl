# Clock root multiplexers

# Synthesis maps each root multiplexer to a product of three sums, the third
# being the consensus of the two clocks. The clock then reaches the root on
# two pins of different delay, and the timer takes the fast pin for every
# launch and the slow one for every capture, which costs each hold and setup
# check about 20 ps at FF that no common-path credit returns. The select is
# static in every mode, so the consensus term guards against nothing: each
# multiplexer is rebuilt as the product of its two select terms.
set block [ord::get_db_block]
foreach {port other} {clk test_clk reg_clk test_clk} {
  set mux [clock_mux $port $other]
  set name [$mux getName]
  set master [[$mux getMaster] getName]
  if {![string match OA222x* $master]} {
    error "clock root $name of $port is a $master, not a product of three sums"
  }
  set clock_nets [list [[$block findBTerm $port] getNet] [[$block findBTerm $other] getNet]]

  # keep the two terms that hold the select
  set nets {}
  set consensus ""
  foreach term {A B C} {
    set first [[$mux findITerm ${term}1] getNet]
    set second [[$mux findITerm ${term}2] getNet]
    if {[lsearch -exact $clock_nets $first] >= 0 && [lsearch -exact $clock_nets $second] >= 0} {
      set consensus $term
    } else {
      lappend nets $first $second
    }
  }
  if {$consensus eq "" || [llength $nets] != 4} {
    error "clock root $name of $port has no consensus term of $port and $other"
  }
  set output [[$mux findITerm Y] getNet]

  # put the new cell in its place
  odb::dbInst_destroy $mux
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $ROOT_MUX_CELL] $name]
  foreach pin {A1 A2 B1 B2} net $nets {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm Y] connect $output
  puts "clock root: $name of $port rebuilt as $ROOT_MUX_CELL, consensus term $consensus dropped"
}
