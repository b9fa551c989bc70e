# Picture of the placed layout
source flow/settings.tcl

read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -width 800 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/TopMetal1 false} \
    $::env(FLOW_PICTURE)
