# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the top level
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -pitch 5.40  -offset 0.300 -spacing 0.072
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 5.40  -offset 0.513 -spacing 0.096

# M6 and M8 run parallel, so short M7 straps join them in the top's own
# areas. M7 is a signal layer here, hence the wide pitch.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.80 -offset 2.000 -spacing 4.856
add_pdn_stripe -grid top -layer M8 -width 1.600 -pitch 10.80 -offset 2.000 -spacing 3.800
add_pdn_stripe -grid top -layer M9 -width 1.600 -pitch 21.60 -offset 4.000 -spacing 9.200

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches above M6 keep the via arrays at the deck's cut spacing, which
# pdngen's default arrays break (V6 and V7 45 nm, V8 57 nm)
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice tiles
# ----------------------------------------------------------------------------
# The strip's first row starts one halo above the tiles, so a full halo on
# the north side would strip the vias off that row's lower rail and leave it
# fed only from the west region. Half a halo there keeps its vias.
set halo  $::env(TILE_HALO)
set north [expr { $halo / 2 }]
define_pdn_grid -name tile -macro -cells csirx_slice -voltage_domains CORE \
  -halo [list $halo $halo $halo $north]

add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.078
