# ----------------------------------------------------------------------------
# picture.tcl  Placed top level drawn by unit
# ----------------------------------------------------------------------------
read_db $::env(RESULTS_DIR)/3_place.odb
set def_file $::env(OBJECTS_DIR)/3_place.def
write_def $def_file

set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
exec $::env(PYTHON_EXE) $::env(TOP_HOOKS)/picture.py $def_file $::env(REPORTS_DIR)/3_place.png \
  {*}$lefs 2>@ stderr
utl::info FLW 302 "Picture written to $::env(REPORTS_DIR)/3_place.png"
