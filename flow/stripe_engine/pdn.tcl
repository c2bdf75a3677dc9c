# ---------------------------------------------------------------------------
# pdn.tcl
# Stripe engine power grid
# ---------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================
# Rails on Metal1 reach the TopMetal1 straps through via stacks.  The
# TopMetal1 straps are the supply pins that the top joins from TopMetal2.
# Metal5 carries supply over the SRAMs only, because straps across the
# rails left the VSS rails without vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $grid(rail_width) -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $grid(tm1_width) -pitch $grid(tm1_pitch) -offset $grid(tm1_offset) -snap_to_grid \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ===========================================================================
# SRAM grid
# ===========================================================================
# The SRAMs' supply pins run upright on Metal4: Metal5 straps cross them
# and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $grid(sram_cells) -halo $floorplan(halo) -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width $grid(sram_m5_width) -pitch $grid(sram_m5_pitch) \
    -offset $grid(sram_m5_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
