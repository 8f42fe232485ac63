# Bad spare cell settings: a 60 um grid and no denser regions

set SPARE_PITCH 60.0
set SPARE_REGIONS {}
