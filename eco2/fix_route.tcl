# Metal fix: route the listed nets in Metal1 to Metal4 with every other wire held
#
# Route list, one net a line, names as in the DEF ('#' starts a comment):
#   route NET             NET has no wires in the edited DEF and is routed whole
#   branch NET ANCHOR     NET keeps its wires, and the pins they do not reach are joined to ANCHOR
#                         (INST/PIN, on NET and reached by its wires) by a new branch, routed here
#                         as the net NET_eco2_branch and appended to NET by eco2/splice.py

set edited_def $::env(FIX_ROUTE_DEF)
set route_list $::env(FIX_ROUTE_LIST)
set scratch_def $::env(FIX_ROUTE_OUT)
set reports [file join [file dirname $scratch_def] reports]
file mkdir $reports
set bottom_layer Metal2
set top_layer Metal4

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $edited_def
set block [ord::get_db_block]

# Route list
set routed {}
set branches {}
set file [open $route_list]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0} {
        continue
    }
    lassign $words kind name anchor
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "fix route: no net $name in $edited_def"
    }
    if {$kind eq "route" && [llength $words] == 2} {
        if {[$net getWire] ne "NULL"} {
            error "fix route: $name is to be routed whole but has wires in $edited_def"
        }
        dict set routed $name $net
    } elseif {$kind eq "branch" && [llength $words] == 3} {
        if {[$net getWire] eq "NULL"} {
            error "fix route: $name is to get a branch but has no wires in $edited_def"
        }
        dict set branches $name $anchor
    } else {
        error "fix route: cannot read '$line' in $route_list"
    }
}
if {[dict size $routed] + [dict size $branches] == 0} {
    error "fix route: $route_list lists no net"
}

# Shapes and pins
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc pin_shapes {iterm} {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $shapes
}

# Metal layers and box of a wire shape or special box; a via counts on
# both of its metal layers
proc shape_layers {shape} {
    set box [$shape getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $rect]
    }
    return [list [list [[$shape getTechLayer] getName]] $rect]
}

proc box_via {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return $via
}

proc box_layers {box} {
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box isVia]} {
        set via [box_via $box]
        return [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $rect]
    }
    return [list [list [[$box getTechLayer] getName]] $rect]
}

# Held shapes on an anchor pin as the branch net's own wire, which the
# router builds on and does not take as a blockage
proc anchor_wire {net boxes} {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach box $boxes {
        if {[$box isVia]} {
            set via [box_via $box]
            lassign [$box getViaXY] x y
            $encoder newPath [$via getBottomLayer] ROUTED
            $encoder addPoint $x $y
            if {[$box getTechVia] ne "NULL"} {
                $encoder addTechVia $via
            } else {
                $encoder addVia $via
            }
        } else {
            set layer [$box getTechLayer]
            set half [expr {[$layer getWidth] / 2}]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            $encoder newPath $layer ROUTED
            if {$x1 - $x0 >= $y1 - $y0} {
                set y [expr {($y0 + $y1) / 2}]
                $encoder addPoint [expr {$x0 + $half}] $y
                $encoder addPoint [expr {$x1 - $half}] $y
            } else {
                set x [expr {($x0 + $x1) / 2}]
                $encoder addPoint $x [expr {$y0 + $half}]
                $encoder addPoint $x [expr {$y1 - $half}]
            }
        }
    }
    $encoder end
}

proc touches {shape_layers pins} {
    lassign $shape_layers layers rect
    foreach {layer pin} $pins {
        if {$layer in $layers && [overlaps $rect $pin]} {
            return 1
        }
    }
    return 0
}

# Pin shapes of the listed nets
set listed_pins {}
foreach net [concat [dict values $routed] [lmap name [dict keys $branches] {$block findNet $name}]] {
    foreach iterm [$net getITerms] {
        dict set listed_pins [$iterm getName] [pin_shapes $iterm]
    }
}

# Hold every other net
# Each wire shape becomes a special box of exactly the same rectangle, so
# that the router neither moves it nor extends its ends, and the net is
# made special so that it is not routed. A held shape on a pin of a listed
# net means that the edit left a wire on a pin that was cut free, and
# stops the run.
set held 0
set held_shapes 0
set held_nets {}
set strays {}
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $routed $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set near {}
    set bbox [$wire getBBox]
    set wire_rect [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    dict for {pin shapes} $listed_pins {
        if {[[$block findITerm $pin] getNet] eq $net} {
            continue
        }
        foreach {layer rect} $shapes {
            if {[overlaps $wire_rect $rect]} {
                dict set near $pin $shapes
                break
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[dict size $near] > 0} {
            set covered [shape_layers $shape]
            dict for {pin shapes} $near {
                if {[touches $covered $shapes]} {
                    lappend strays "$name on $pin"
                }
            }
        }
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
if {[llength $strays] > 0} {
    error "fix route: held wires touch pins of listed nets: [lsort -unique $strays]"
}
puts "fix route: held $held nets with $held_shapes shapes"

# Spacing of the clock nets' rule
# Held as special wiring, a clock net no longer shows the router its
# non-default rule's wider spacing, so each of its wires near the fix gets a
# blockage as much wider as that rule's spacing exceeds the layer's. The
# blockages live in this session alone; the splice takes only the listed
# nets.
set reach 150000
set window {}
dict for {pin shapes} $listed_pins {
    foreach {layer rect} $shapes {
        lassign $rect x0 y0 x1 y1
        if {$window eq {}} {
            set window [list $x0 $y0 $x1 $y1]
        } else {
            lassign $window wx0 wy0 wx1 wy1
            set window [list [expr {min($wx0, $x0)}] [expr {min($wy0, $y0)}] [expr {max($wx1, $x1)}] [expr {max($wy1, $y1)}]]
        }
    }
}
lassign $window wx0 wy0 wx1 wy1
set window [list [expr {$wx0 - $reach}] [expr {$wy0 - $reach}] [expr {$wx1 + $reach}] [expr {$wy1 + $reach}]]
set blockages 0
foreach net $held_nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || ![overlaps $window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                continue
            }
            set layer [$box getTechLayer]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                continue
            }
            set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            if {$extra <= 0} {
                continue
            }
            odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
            incr blockages
        }
    }
}
puts "fix route: $blockages blockages keep the clock rule's spacing"

# Branches
# The pins that the held wires do not reach move to a net of their own with
# the anchor, and only that net is routed. The router takes held metal on a
# pin of a net that it routes as a blockage, even the net's own, and then
# finds no way into the pin (DRT-0073). The held shapes on the anchor pin
# therefore become the branch net's regular wire, which the router builds
# on, and the splice leaves out the copy of them that the scratch DEF then
# holds. The other held wires move to the branch net as special wires, so
# that no other net's metal covers the anchor. The original net keeps its
# other pins under them: the router reports these overlaps of fixed shapes
# (Short and Min Area on the pins' layer) and cannot change them, and it
# warns that the original net is open (DRT-9828), as it is here.
foreach {name anchor} $branches {
    set net [$block findNet $name]
    set anchor_term [$block findITerm $anchor]
    if {$anchor_term eq "NULL" || [$anchor_term getNet] ne $net} {
        error "fix route: anchor $anchor is not a pin of $name"
    }
    set anchor_shapes [pin_shapes $anchor_term]

    # Pins reached by the held wires
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lappend boxes $box [box_layers $box]
        }
    }
    set loose {}
    set anchor_reached 0
    foreach iterm [$net getITerms] {
        set pins [pin_shapes $iterm]
        set reached 0
        foreach {box covered} $boxes {
            if {[touches $covered $pins]} {
                set reached 1
                break
            }
        }
        if {$iterm eq $anchor_term} {
            set anchor_reached $reached
        } elseif {!$reached} {
            lappend loose $iterm
        }
    }
    if {!$anchor_reached} {
        error "fix route: the wires of $name do not reach its anchor $anchor"
    }
    if {[llength $loose] == 0} {
        error "fix route: the wires of $name reach every pin, so it needs no branch"
    }

    # Branch net
    set branch [odb::dbNet_create $block ${name}_eco2_branch]
    $branch setSigType SIGNAL
    foreach iterm [concat [list $anchor_term] $loose] {
        set inst [$iterm getInst]
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $branch
        $inst setDoNotTouch $keep
    }
    set moved [odb::dbSWire_create $branch ROUTED]
    set on_anchor {}
    foreach {box covered} $boxes {
        if {[touches $covered $anchor_shapes]} {
            lappend on_anchor $box
        } elseif {[$box isVia]} {
            lassign [$box getViaXY] x y
            odb::dbSBox_create $moved [box_via $box] $x $y NONE
        } else {
            odb::dbSBox_create $moved [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    anchor_wire $branch $on_anchor
    $net destroySWires
    lappend held_nets $branch
    puts "fix route: branch of $name from $anchor to [lmap iterm $loose {$iterm getName}],\
        [llength $on_anchor] held shapes on the anchor kept as its wire"
    dict set routed [$branch getName] $branch
}

# Route
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/fix_route_violations.rpt -verbose 1

# Violations left
# Those between a branch net and its original net, or of either alone, are
# the overlaps of held wires with the original net's pins (see Branches).
# Those that touch no routed net lie between held wires and the clock rule's
# blockages, which this session alone has: the final stage checks the layout
# without the blockages. Any other stops the run.
set artefacts 0
set held_only 0
set real {}
set violations $reports/fix_route_violations.rpt
if {[file exists $violations]} {
    set file [open $violations]
    set text [read $file]
    close $file
    foreach {all kind sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        set known 0
        if {[llength [regexp -all -inline {net:\S+} $sources]] == [llength $sources]} {
            foreach {name anchor} $branches {
                set pair [list net:$name net:${name}_eco2_branch]
                set known 1
                foreach source $sources {
                    if {$source ni $pair} {
                        set known 0
                    }
                }
                if {$known} {
                    break
                }
            }
        }
        set touches_routed 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            if {[dict exists $routed [string range $source 4 end]]} {
                set touches_routed 1
            }
        }
        if {$known} {
            incr artefacts
        } elseif {!$touches_routed} {
            incr held_only
        } else {
            lappend real "$kind ($sources) $box"
        }
    }
}
puts "fix route: [llength $real] violations left, $artefacts overlaps of held wires on branch pins,\
    and $held_only between held wires and blockages"
if {[llength $real] > 0} {
    error "fix route: violations left: [join [lrange $real 0 9] {; }]"
}

# Every listed net must come out routed
foreach {name net} $routed {
    if {[$net getWire] eq "NULL"} {
        error "fix route: $name was not routed"
    }
}

# Scratch DEF
# Some held shapes are patches with an odd width, which a special wire in
# DEF cannot express (ODB-0465). The splice takes only the listed nets from
# this DEF, so the held wires are dropped before it is written.
foreach net $held_nets {
    $net destroySWires
}
write_def $scratch_def
