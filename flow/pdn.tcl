# Power grid: the platform's M1, M2, M5 and M6 grid, topped by M7 straps
# that are the block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, and the kit's deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro supply pins are M4 bars under the M5 straps.
set wide_macros [lsearch -all -inline -not $macro_masters fakeram7_64x21]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $wide_macros \
  -orient {R0 MY} -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# The 64x21 banks are 5.5 um wide, so the core pitch puts one strap of each
# net across their M4 bars, and the whole bank current goes through it. They
# get their own M5 straps at a fifth of that pitch, tied to the M6 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_64x21 \
  -orient {R0 MY} -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Every supply pin on its net, and each net in one piece
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  utl::error FLW 130 "[llength $floating] supply pins are on no net: [lrange $floating 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.txt
}
