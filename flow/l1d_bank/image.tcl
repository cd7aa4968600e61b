# l1d_bank picture

foreach lef $::env(BANK_LEFS) {
    read_lef $lef
}
read_def $::env(BANK_DEF)

# Leave out the rails and supply straps, which would hide the cells
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    $::env(BANK_IMAGE)
