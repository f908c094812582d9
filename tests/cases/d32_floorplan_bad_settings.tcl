# Settings of the 32-die derivative with the descriptor queue turned and the PHY pins on the south edge

source d32/settings.tcl
dict set macro_kinds descriptor_queue [lreplace [dict get $macro_kinds descriptor_queue] 3 3 R0]
dict set pin_edges phy_* south
