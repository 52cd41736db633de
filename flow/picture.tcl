foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(RESULT_DIR)/4_place.def
save_image -resolution 0.25 $::env(RESULT_DIR)/4_place.png
