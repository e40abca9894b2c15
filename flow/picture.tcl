read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells, clock nets and supplies, without signal wires and fill
set width 1200
if { [info exists ::env(IMAGE_WIDTH)] } {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Signal false} -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE)
