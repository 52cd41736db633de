foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(RESULT_DIR)/4_place.def
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(RESULT_DIR)/4_place.png
