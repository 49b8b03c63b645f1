# Picture of the rehearsed change: the changed nets highlighted over the cells and the
# routing near the spare group that made it, from the changed tile's database

set out $::env(REHEARSAL_OUT)
read_db $out/changed.odb
gui::show "source eco/rehearsal/change_image_view.tcl" false
