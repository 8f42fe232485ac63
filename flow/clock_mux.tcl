# Clock root multiplexers

# Synthesis maps each root multiplexer to a product of three sums, the third
# being the consensus of the two clocks, which keeps a change of test_mode
# from pulsing the root. The constraints time the clock through the select
# terms alone and so name each multiplexer: it takes the name of its
# wrapper, and its consensus term must sit on the C pins. It becomes SLVT,
# like the tree below it.
set block [ord::get_db_block]
foreach {port other name} {clk test_clk u_clock.u_clk_mux.u_cell reg_clk test_clk u_clock.u_reg_clk_mux.u_cell} {
  set mux [clock_mux $port $other]
  set master [[$mux getMaster] getName]
  if {![string match OA222x* $master]} {
    error "clock root [$mux getName] of $port is a $master, not a product of three sums"
  }
  set clock_nets [list [[$block findBTerm $port] getNet] [[$block findBTerm $other] getNet]]
  foreach pin {C1 C2} {
    if {[lsearch -exact $clock_nets [[$mux findITerm $pin] getNet]] < 0} {
      error "clock root [$mux getName] of $port has no consensus term on its C pins"
    }
  }
  $mux swapMaster [[ord::get_db] findMaster $ROOT_MUX_CELL]
  puts "clock root: [$mux getName] of $port named $name, $ROOT_MUX_CELL"
  $mux rename $name
}
