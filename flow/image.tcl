foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(IN)

# The grid hides the cells at this scale, so the picture shows supply nets off
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)
