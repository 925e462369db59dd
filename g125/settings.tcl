# 1.25 GHz grade (make G125=1): release 1.5's narrow settings, outline and spare map, then the grade's own values.
# core_clk's period comes from LZE_CORE_PERIOD_NS (0.800 ns) as in every grade.
source narrow/settings.tcl

# Hold repair rule (g125/stage.tcl)
# A net whose worst setup slack at the slow corner is under hold_setup_floor ps carries no hold cell. A BUFx2 hold
# cell takes about 30 ps at the slow corner, and the router takes another 15 to 20 ps from a path estimated on
# placement, so the floor is 50 ps. Ends that still miss hold get a BUFx2 at the last pin of their path that is
# over the floor, up to four rounds, aiming at 5 ps of hold slack.
set hold_setup_floor 50
set hold_branch_cell BUFx2_ASAP7_75t_R
set hold_branch_margin 5
set hold_branch_rounds 4
