# Legalisation of the global placement for CI, without sizing or timing repair

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_ci_legal.odb
