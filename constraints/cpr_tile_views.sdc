# Liberty views of the tile: functional timing with scan_en free, so that the views keep the shift paths too
set cpr_mode views
source constraints/cpr_tile.sdc
