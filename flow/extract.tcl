source flow/setup.tcl
# PARASITIC EXTRACTION
# Both corners of a routed database, with the max and min rules that sign-off uses, written as SPEF. This runs in
# a session of its own, which saves no database: extraction orders each net's wires in the database it reads, and
# the detailed router, started on a database so ordered, stopped on wires that it read as non-orthogonal
# (DRT-1010, run 070).
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
# EXTRACT_CORNERS may add the typical corner (rules nom) for the own checks.
set corners {slow max fast min}
if {[info exists ::env(EXTRACT_CORNERS)] && $::env(EXTRACT_CORNERS) ne ""} { set corners $::env(EXTRACT_CORNERS) }
foreach {corner rules} $corners {
  extract_parasitics -ext_model_file $rcx_rules.$rules.calibre
  write_spef $::env(EXTRACT_SPEF)_$corner.spef
}
