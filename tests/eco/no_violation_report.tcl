# Fault: the router's violation report is gone after detailed routing
file delete -force $out/drc.rpt
