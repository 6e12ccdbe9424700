# Paihia-PEC narrow revision settings

# The narrow die width (NARROW_DIE_WIDTH) follows from the base's in flow/settings.tcl: the base
# width less the east strip's share, rounded down to a whole multiple of this grid, the least
# common multiple of the 0.054 um site and the 0.048 um vertical pin pitch.
set NARROW_WIDTH_GRID $EAST_STRIP_GRID
set NARROW_UTILIZATION_MAX 0.56
