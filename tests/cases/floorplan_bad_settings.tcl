# Layout settings with the read staging macros turned and the PHY pins on the south edge

source flow/settings.tcl
dict set macro_kinds read_staging [lreplace [dict get $macro_kinds read_staging] 3 3 R0]
dict set pin_edges phy_* south
