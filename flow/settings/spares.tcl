# Spare cell settings

# Islands stand on a square grid over the rows. Every register must lie
# within the reach of an island, as Manhattan distance from the register's
# centre to the island's centre, which is the length of an ECO wire to it.
set SPARE_PITCH 20.0
set SPARE_REACH 20.0

# A grid point whose nearest free rows lie farther than the snap limit is
# dropped, and an island closer than the gap to another is not added.
set SPARE_SNAP_LIMIT 10.0
set SPARE_MIN_GAP 5.0
set SPARE_ISLAND_ROWS 2

# Denser islands over these hierarchies: instance prefix, pitch and the
# number of the hierarchy's cells a square of the pitch must hold to take
# an island.
set SPARE_REGIONS {
  u_control.           16.0 40
  u_control.u_regport.  6.0 10
  u_issue.u_queue.     14.0 40
}

# registers, by master
set SPARE_REGISTER_MASTERS {^(SDF|DFF)}

# Each island holds this mix: name, master, count and the level its inputs
# are tied to. NAND2 inputs are tied high and all others low, so that a NAND2
# or NOR2 with one input moved is an inverter at once. LVT keeps the SLVT
# share as it is and gives a fix on a fast path a fast gate. The flop is RVT,
# because it carries no dont_touch and the clock tree stage's repair turns
# an unclocked LVT flop into RVT.
set SPARE_MIX {
  nand2 NAND2x1_ASAP7_75t_L 2 high
  nor2  NOR2x1_ASAP7_75t_L  2 low
  inv   INVx2_ASAP7_75t_L   2 low
  buf   BUFx2_ASAP7_75t_L   1 low
  aoi22 AOI22x1_ASAP7_75t_L 1 low
  oai22 OAI22x1_ASAP7_75t_L 1 low
  xor2  XOR2x1_ASAP7_75t_L  1 low
  ao22  AO22x1_ASAP7_75t_L  1 low
  flop  SDFHx1_ASAP7_75t_R  1 low
}
set SPARE_TIE_HIGH TIEHIx1_ASAP7_75t_L
set SPARE_TIE_LOW TIELOx1_ASAP7_75t_L

# share of all cells, in percent
set SPARE_SHARE_MIN 1.0
set SPARE_SHARE_MAX 2.0
