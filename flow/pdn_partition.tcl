add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1 and M2, M5 straps across them and M6 straps as the partition's pins, where the top's M7 straps land.
# a 5.4 um pitch puts a strap pair over every 20 rows, so a bank row at about 3 W/mm2 drops well under the
# partition's share.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run on M4 across the macro, joined by the M5 straps over it
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend sram_masters [$master getName]
    }
  }
}
if {[llength $sram_masters]} {
  # M5 straps that only graze a macro's edge find no room for a via there; the ones across it connect
  suppress_message PDN 110
  define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_masters -halo {1 1 1 1}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen
