# picture of a finished layout, read from its DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells, clock nets and macros, without fill, signal wires and routing grid
save_image -width $::env(WIDTH) \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE)
