set hook_dir [file dirname [info script]]
source [file join $hook_dir clock_pins.tcl]
source [file join $hook_dir .. spare_cells.tcl]
source [file join $hook_dir .. port_buffers.tcl]
