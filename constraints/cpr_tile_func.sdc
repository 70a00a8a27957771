set cpr_mode func
source constraints/cpr_tile.sdc
