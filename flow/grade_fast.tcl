# Fast grade: core_clk at 0.869 ns (make GRADE=fast). flow/settings.tcl reads this file last, so each value
# here replaces the released one for the grade's stages alone.

# Hold delay from the west and east input ports goes on the branches whose registers need it: a net that
# leads on to more than four registers gets none (out_tready drives about 100 through the output skid buffer,
# raw_tvalid about 40 through the raw skid buffer).
set hold_branch_reach 4
# Scan links between two clock leaves aim at 15 ps more hold slack than the flow's margin.
set scan_cross_leaf_hold_margin 15
# Scan chains are reordered by clock leaf after the tree, so that few links cross leaves at all.
set scan_order_by_leaf 1

# Timing ECO on the routed database (flow/route_eco.tcl): a round runs while a slew or capacitance limit is
# broken or slack is under the floors, three rounds at most. Repair aims at 10 ps of setup and 5 ps of hold
# slack (the SRAM and scan margins of the hold repair on top), and keeps 10% of the electrical limits in hand
# for the wires that routing adds.
set route_eco_rounds 3
set route_eco_setup_floor 5
set route_eco_hold_floor 5
set route_eco_setup_margin 10
set route_eco_hold_margin 5
set route_eco_electrical_margin 10
