source $::env(FLOW_SETTINGS)
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set stage $::env(FLOW_STAGE)
set abstract $::env(FLOW_ABSTRACT)

read_db $results/$stage.odb

# Every layer in use is blocked over the whole die
set raw $results/$stage.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

# Pin access
# A signal pin keeps a gap of its layer's minimum spacing in the blockage,
# since no wire of another net can lie that close to the pin.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set clearances {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend clearances --clearance [$layer getName]=[expr {double([$layer getSpacing]) / $dbu}]
  }
}
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/abstract_lef.py --raw $raw --out $abstract \
  --stage $stage {*}$clearances >@ stdout 2>@ stderr
file delete $raw
