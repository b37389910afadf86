# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the spine between the core's west edge and the engines
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]
set spine_right [$core_box xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cfar_engine"} {
        set spine_right [expr {min($spine_right, [[$inst getBBox] xMin])}]
    }
}
set spine_width [expr {($spine_right - [$core_box xMin]) / double($microns)}]

# Space the spine straps so that each turned SRAM is crossed at least twice
set strap_pitch 40.0
set strap_count [expr {int(($spine_width - 10.0) / $strap_pitch)}]
puts "pdn: spine $spine_width um wide, $strap_count TopMetal1 strap pairs"

# Core grid
# TopMetal2 carries power only. Its straps are wider than 5 um, so the space
# between neighbours stays well above the 5 um of TM2.bR.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset 10.0 \
    -number_of_straps $strap_count
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 60.0 -spacing 20.0 -offset 20.0 \
    -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMs in the spine
# Turned R90 or R270, their Metal4 supply pins run east to west under the
# TopMetal1 straps.
define_pdn_grid -name spine_sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -grid_over_boundary
add_pdn_connect -grid spine_sram -layers {Metal4 TopMetal1}

# Engines
# Each engine's supply pins are its own TopMetal1 straps, joined from TopMetal2.
define_pdn_grid -name engine -macro -cells cfar_engine -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}
