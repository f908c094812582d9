# Layout settings of the 32-die derivative, on top of the 16-die block's

source flow/settings.tcl

# Macros
# With 16 entries for each of 32 dies the descriptor queue holds 512
# descriptors, so all six macros are 512x32 and the kinds differ only by the
# clocks of their ports. Rows, orientations, halo and gap stay as they are.
dict set macro_kinds descriptor_queue {RM_IHPSG13_2P_512x32_c2_bm_bist core_clk core_clk MX}

# Placement guides
# A unit held in a region takes its registers, found by the unit's name, and
# their fan-in. The scheduler's box sits at the middle of the die contexts,
# as a first placement puts them, and the contexts are left free around it.
# The register file's box stands at the east end, clear of the array. Boxes
# are sized from their cells at guide_density, and guide_channel stays free
# between each box and the macro halos.
set guide_array u_die_ctx
set guide_units {
    scheduler u_sched
    registers u_regs
}
set guide_density 0.50
set guide_channel 12.0

# Placement
# With the register file at the east end, a density of 0.62 left 21 tracks
# of overflow in the context array, 0.55 left one and 0.50 two, so the
# cells are spread a little further than in the 16-die block.
set place_density 0.55

# Every cell keeps a site free on each side. Without it the global route
# left one to three tracks of horizontal overflow in the context array's
# east half, on its own logic between the scheduler's box and the sequencer.
# Padding only the contexts' registers left two, since that logic has no
# unit in its names.
set place_padding {* 1}

# Timing repair
# The slow corner's wires carry 1.12 times the rules' capacitance at
# sign-off and 0.88 at the fast corner, which the extracted views take too.
# The estimates before routing can't take a factor by corner.
set wire_capacitance_scale {slow 1.12 fast 0.88}
# Sign-off read the first routed layout up to 0.667 ns slower than the nominal extraction.
set setup_margin 0.7

# Routing
# At 32 dies the context array's buses run east and west across a strip of
# about 1,400 um. With the flow's shares kept back, the global route left
# about 380 tracks of horizontal overflow there, on edges that all had free
# tracks, and a placement density of 0.55 instead of 0.62 did not change it.
# Metal3 and Metal5, the horizontal layers, keep back less. That left 42
# tracks on Metal2 at the east end of the descriptor queue pair, where the
# descriptors turn north into the array, so Metal2 gives up a little of its
# pin access.
dict set route_adjustments Metal2 0.55
dict set route_adjustments Metal3 0.25
dict set route_adjustments Metal5 0.05

# The straps' via stacks take horizontal tracks at every strap column. With
# Metal3 at 0.30 and Metal5 at 0.10, a first netlist with the bug fixes of
# release 1.3.1 left 13 edges over the adjusted capacity at two such
# columns inside the scheduler's box, so both layers keep back a little
# less (above).

# With every cell padded the horizontal overflow went, and the last tracks
# short were vertical, on Metal2 and Metal4 beside the east end of the
# program staging pair, where the north edge's ports come down past the
# macro. Metal4 is under a third used, so it keeps back a little less, and
# the guide stage keeps a strip there free of cells for Metal2.
dict set route_adjustments Metal4 0.10

# Detailed routing starts only from a global route without overflow
set route_overflow_limit 0

# Constant nets
# The inverted test_mode net of release 1.3.1 runs 1,600 um from an
# sg13g2_inv_1 in the middle of the strip, and sign-off read 2.525 ns of
# slew on it against 2.507. Case analysis hides it from the timer, so the
# hold stage repairs it on the routed wires with the case analysis lifted.
set constant_net_ports {test_mode}
