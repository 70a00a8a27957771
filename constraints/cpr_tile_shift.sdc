set cpr_mode shift
source constraints/cpr_tile.sdc
