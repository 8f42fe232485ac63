# Fault: a net that the edit list touched loses its wires after routing
set broken [[ord::get_db_block] findNet eco1_read_17]
odb::dbWire_destroy [$broken getWire]
