set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
add_global_connection -net VSS_PLL -inst_pattern {^u_pll$} -pin_pattern {^VSS_PLL$} -ground
global_connect

# the pll pair is a domain of its own over the macro's north half,
# where its bumps land beside its pins
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set pll_x0 [$pll_box xMin]
set pll_x1 [$pll_box xMax]
set pll_y1 [$pll_box yMax]
set pll_ym [expr {([$pll_box yMin] + $pll_y1) / 2}]
set pll_region [odb::dbRegion_create $block pll_supply]
odb::dbBox_create $pll_region $pll_x0 $pll_ym $pll_x1 $pll_y1

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PLL -region pll_supply -power VDD_PLL -ground VSS_PLL

# core grid: rails, m5 and m6 straps over rows and srams, m8 and m9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# m8: two straps of each net in every 5.4 um, all between the m6 pairs. the m6 pads of their stacks
# down to m5 are as tall as the strap is wide, and the deck allows 0.64 um of m6 across its run.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.6 -pitch 2.7 -offset 1.46 -starts_with POWER
# m9: four straps of each net under every bump's 16 um pad, on the 40 um bump grid with vdd and vss
# 20 um apart. the generator drops a strap of 2 um that stands 2 um or less from one of its net.
foreach offset {2.5 7.0 11.5 16.0} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 40.0 -offset $offset -nets VDD
  add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 40.0 -offset [expr {$offset + 20.0}] -nets VSS
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the generator's own cut pitch breaks the deck's via spacing on V6 and V8, hence 0.08 and 0.114.
# the stacks' m7 pads are shorter than 0.64 um, so the deck holds their width to no even multiple of
# 32 nm: two columns of cuts make them 0.112 um wide, where three made 0.192.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# srams: their m4 supply pins up to the m5 straps
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeregfile_128x64} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

# pll pair: m8 straps across its m7 pins, m9 over them, big via arrays
define_pdn_grid -name pll -voltage_domains PLL -pins {M9}
add_pdn_stripe -grid pll -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -starts_with POWER
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -starts_with POWER
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name pll_pins -macro -instances {^u_pll$} -voltage_domains PLL -grid_over_pg_pins
add_pdn_connect -grid pll_pins -layers {M7 M8} -cut_pitch 0.08

pdngen

foreach net {VDD VSS VDD_PLL VSS_PLL} {
  check_power_grid -net $net -floorplanning
}
