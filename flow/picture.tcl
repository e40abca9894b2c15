read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells, clock nets and supplies, without signal wires and fill
save_image -width 1200 -display_option {Nets/Signal false} -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE)
