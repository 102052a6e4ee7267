read_db $::env(BUILD_DIR)/6_place.odb
save_image -resolution 0.2 $::env(PICTURE)
