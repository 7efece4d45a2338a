set mode shift
source constraints/lomond_pcp.sdc
