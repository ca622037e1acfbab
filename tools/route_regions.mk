# ====================================================================
# route_regions.mk : the router's tightest area, read from its log
# ====================================================================
# laypnr's global router names its tightest area in a GRT-9011 line,
# which the region measure sets beside its own hottest windows. The last
# such line of the log is taken, as "X0 Y0 X1 Y1 PERCENT" in um; an
# empty result makes the measure stop.
router-tightest = $(shell sed -n 's/.*GRT-9011\] Tightest area (\([0-9.]*\), \([0-9.]*\)) (\([0-9.]*\), \([0-9.]*\)) um: \([0-9]*\)%.*/\1 \2 \3 \4 \5/p' $(1) | tail -1)
