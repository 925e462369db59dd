# Flow settings by stage, read by every stage script

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set sram_master fakeram_256x128

# Floorplan
# Utilization counts cells and taps over the core outside the SRAMs, at the start of placement.
set target_utilization 0.57
set aspect_ratio 1.5
# Core width and height in um, frozen at RTL freeze from the base's area at 57% (5,229 sites by 698 rows).
# Both revisions are built in this outline.
set frozen_core {282.366 188.46}
set core_margin 2.16
# Halos keep the rows off the SRAM pin edges and off the channel side
set sram_halo_x 0.5
set sram_halo_y 0.54
set writer_to_logic 0.846
set tap_distance 25

# Layers
# Signals may use M1 to M7; the router starts at M2 because M1 holds the cell pins and rails.
set signal_layers M2-M7

# Placement
set place_density 0.68
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Clock tree and repair
# The tree's buffers and gates are SLVT, since the leaf levels under the clock gates take most of the
# insertion delay. They are about 1% of the cells.
set clock_vt SL
# Setup repair works to this margin on estimated wires. The bound multiply of the range coder ends about
# 20 ps above it once routed and extracted.
set setup_margin 20
set hold_margin 15
# The SRAM takes 50 ps of hold on every input and its clock arrives late, from a buffer below its lane's
# gate. Hold repair gives its inputs this much more margin than the registers' inputs.
set sram_hold_margin 20
# Where hold repair may put delay: 0 leaves it free (flow/constraints.tcl tells the two settings)
set hold_branch_reach 0
set scan_cross_leaf_hold_margin 0
# 1 reorders each scan chain by clock leaf after the tree (flow/scan_leaf_order.tcl)
set scan_order_by_leaf 0

# Spare field (make SPARES=1, the spare layouts of the fast grade): groups of spare gates at the places of
# flow/spare_map.tcl, built by the floorplan stage. Every group has its own tie cells. Plain groups take one of
# the three extras in turn, dense groups take all three, and some groups hold two spare flops on core_clk.
set spare_field [expr {[info exists ::env(LZE_SPARES)] && $::env(LZE_SPARES) eq "1"}]
set spare_prefix spare_
set spare_ties {TIEHIx1 TIELOx1}
set spare_plain {NAND2x1 NOR2x1 AND2x2 OR2x2 INVx1 INVx1}
set spare_extras {{AOI22x1 OAI22x1} {XOR2x1 XNOR2x1} {BUFx2 BUFx4}}
set spare_flop DFFHQNx1
set spare_vt R

# Speed grade
# A grade's own settings file, named by LZE_GRADE_SETTINGS (make GRADE=...), sets its values over the ones
# above. Without it every stage keeps the values above, which are the released ones.
if {[info exists ::env(LZE_GRADE_SETTINGS)] && $::env(LZE_GRADE_SETTINGS) ne ""} {
    source $::env(LZE_GRADE_SETTINGS)
}
