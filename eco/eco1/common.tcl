# NAMES
# The database escapes the brackets of flattened names, and the patch and the
# logs write them plain.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc microns {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

# CELLS OF THE PATCH
proc patch_cells {patch_file} {
    set block [ord::get_db_block]
    set cells {}
    set file [open $patch_file]
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] kind name
        if {$kind in {cell flop}} {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "patch: $name is not in the database"
            }
            dict set cells [$inst getName] $inst
        }
    }
    close $file
    return $cells
}

# ROOM AND LEGALISATION
# Fillers within a few microns of the given cells go, so that they find free
# sites near where they stand. Every other cell is locked while the given ones
# are legalised, and no cell of the start may move. The gaps are filled again
# after routing.
proc legalise {cells} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set margin_x [expr {3 * $units}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set windows {}
    dict for {name inst} $cells {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        lappend windows [list [expr {$x - $margin_x}] [expr {$y - 2 * $row_height}] \
            [expr {$x + [$master getWidth] + $margin_x}] [expr {$y + [$master getHeight] + 2 * $row_height}]]
    }
    set fillers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr fillers
                break
            }
        }
    }
    puts "Legalise: $fillers fillers removed around [dict size $cells] cells"

    set status {}
    set places {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]]} {
            continue
        }
        dict set status [$inst getId] [$inst getPlacementStatus]
        dict set places [$inst getId] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set rough {}
    dict for {name inst} $cells {
        dict set rough $name [$inst getLocation]
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
        set id [$inst getId]
        if {[dict exists $status $id]} {
            $inst setPlacementStatus [dict get $status $id]
            if {[dict get $places $id] ne [$inst getLocation]} {
                incr moved
            }
        }
    }
    check_placement
    if {$moved > 0} {
        error "legalise: $moved cells of the start moved"
    }
    dict for {name inst} $cells {
        lassign [dict get $rough $name] x0 y0
        lassign [$inst getLocation] x y
        puts "  [plain_name $name] [[$inst getMaster] getName] at ([microns $x], [microns $y]) [$inst getOrient],\
            [microns [expr {abs($x - $x0) + abs($y - $y0)}]] um from where it stood"
    }
}

# Wires of the nets on the given cells go, so that routing takes up exactly
# the nets without wires.
proc unroute_cells {cells} {
    set ripped 0
    dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr ripped
            }
        }
    }
    return $ripped
}
