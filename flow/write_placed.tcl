# Placed design as DEF, for the early sign-off and the floorplan check
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
