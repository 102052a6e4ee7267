read_db $::env(BUILD_DIR)/final.odb
save_image -resolution 0.2 $::env(PICTURE)
