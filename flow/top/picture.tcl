# ----------------------------------------------------------------------------
# picture.tcl  Top level layout drawn by unit
# ----------------------------------------------------------------------------
set stage [expr { [info exists ::env(TOP_PICTURE_STAGE)] ? $::env(TOP_PICTURE_STAGE) : "3_place" }]
read_db $::env(RESULTS_DIR)/$stage.odb
set def_file $::env(OBJECTS_DIR)/$stage.def
write_def $def_file

set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
exec $::env(PYTHON_EXE) $::env(TOP_HOOKS)/picture.py $def_file $::env(REPORTS_DIR)/$stage.png \
  {*}$lefs 2>@ stderr
utl::info FLW 302 "Picture written to $::env(REPORTS_DIR)/$stage.png"
