# Blend tile abstract

source $::env(FLOW_SETTINGS)
set open_database $::env(VIEW_DATABASE)
source flow/common/setup.tcl

# Write the abstract
# Every layer that the tile uses is blocked over its whole area, and the supply pins are the
# M6 straps, where the top joins them from M7.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
