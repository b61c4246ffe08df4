# The placed top, with its lanes, reference SRAMs, keep-out and pins, for the documents.
foreach lef $::env(TOP_PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# The supply mesh covers the whole die, so it is left out of the picture.
save_image -width 1300 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(TOP_PICTURE_PNG)
