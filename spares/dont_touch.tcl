# Instances marked dont_touch in a saved layout
set layout $::env(SPARES_LAYOUT)
set output $::env(SPARES_DONT_TOUCH)
read_db $layout
set file [open $output w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $file "dont_touch [$inst getName]"
        incr count
    }
}
puts $file "end $count"
close $file
puts "dont_touch: $count instances in $layout"
