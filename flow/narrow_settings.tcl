# Paihia-PEC narrow revision settings

# Outline, sizes in um. The width is the base's less the east strip, rounded down to a
# whole multiple of the 0.054 um site and the 0.048 um vertical pin pitch.
set NARROW_DIE_WIDTH 190.08
set NARROW_WIDTH_GRID 0.432
set NARROW_UTILIZATION_MAX 0.56
