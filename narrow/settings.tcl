# Narrow layouts (make NARROW=1): the fast grade's settings, then the narrow outline
source flow/grade_fast.tcl

# Outline
# The row's height of release 1.1's outline. The core width, in whole sites of 0.054 um, is set from the base's
# utilization at the start of placement, 57% for the gated base (5,087 sites). The die must stay within 282.5 um,
# so the core within 278.18 um. macros.py spreads the width over the logic columns and writer channels, and the
# pins follow the edges.
set frozen_core {274.698 188.46}

# Spare field
# Group places depend on the width, so the narrow layouts have their own map, made from the narrow floorplan by
# scripts/spare_map.py at the released design distance of 22.5 um. It must be made again after a change of
# frozen_core.
set spare_map narrow/spare_map.tcl
