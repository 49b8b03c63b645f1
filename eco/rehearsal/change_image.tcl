# Picture of the rehearsed change, from the changed tile's database

read_db $::env(METAL_OUT)/changed.odb
gui::show "source eco/metal/change_view.tcl" false
