foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(IN)

# The grid hides the cells at this scale, so the picture shows supply nets off. A close-up of part of
# the core leaves out the fill and decap cells too.
set options [list -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if { [info exists ::env(AREA)] } {
  lappend options -area $::env(AREA) -resolution $::env(RESOLUTION) -display_option {{Instances/Physical/Fill cell} false}
}
save_image {*}$options $::env(OUT)
