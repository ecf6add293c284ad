# ----------------------------------------------------------------------------
# pdn.tcl  Tile power grid with M7 block pins
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M7 straps are the tile's supply pins, which the top level reaches
# from its M8 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 2.700
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart and the deck wants 45, so the cuts of
# 32 nm go on a pitch of 78 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grids
# The SRAMs' VDD and VSS are M4 rows across the whole macro, reached by
# vias from M5 straps. The drop analysis feeds each SRAM's current in at
# its centre, from where it runs along an M4 row at 5 ohm/um to the nearest
# strap. The core grid's 5.4 um pitch left 1.4 um of row at the chunk SRAM
# (2.2% drop), so each SRAM gets its own straps on a 1.08 um pitch with one
# VDD and VSS pair astride its centre line. The halo is two pitches wide,
# so the offset holds whether it counts from the macro or from the halo.
proc sram_grid { name cell } {
  set master [[ord::get_db] findMaster $cell]
  set dbu [[ord::get_db_block] getDefUnits]
  set centre [expr { [$master getWidth] / 2.0 / $dbu }]
  set pitch 1.08
  set offset [expr { fmod($centre - 0.096, $pitch) }]
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cell \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
                $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
  add_pdn_stripe -grid $name -layer M5 -width 0.120 -spacing 0.072 -pitch $pitch -offset $offset
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}
sram_grid line_srams  fakeram_256x128
sram_grid chunk_srams fakeregfile_64x64
