# Routed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Draw the whole die small enough to keep beside the documents
save_image -width $::env(PICTURE_WIDTH) $::env(OUT_PNG)
