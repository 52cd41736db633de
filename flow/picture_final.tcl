foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(RESULT_DIR)/final.def
save_image -resolution 0.37 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
