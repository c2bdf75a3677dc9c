# ---------------------------------------------------------------------------
# pdn.tcl
# Power grid of the level
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage

source [file join [file dirname $::env(FLOW_SETTINGS)] pdn.tcl]
pdngen

# ===========================================================================
# Thinned via stacks
# ===========================================================================
# Inside grid(thin_box) a strap keeps the stacks down to one rail of its
# net in grid(thin_keep), staggered from one strap of the net to the next,
# so that each rail still meets every grid(thin_keep)-th strap.  A stack
# there takes four or five tracks from the horizontal gcell edges across
# it.
if {[info exists grid(thin_box)]} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $grid(thin_box) {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_y [[$block getCoreArea] yMin]
    set removed 0
    foreach name {VDD VSS} {
        set stacks {}
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
                if {[$box isVia]} {
                    set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getBottomLayer] : [[$box getBlockVia] getBottomLayer]}]
                    if {[$layer getName] eq "TopMetal1"} continue
                } elseif {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
                    continue
                }
                dict lappend stacks $x,$y $box
            }
        }
        dict for {key boxes} $stacks {
            if {![llength [lmap box $boxes {expr {[$box isVia] ? 1 : [continue]}}]]} { dict unset stacks $key }
        }
        set straps [lsort -integer -unique [lmap key [dict keys $stacks] {lindex [split $key ,] 0}]]
        dict for {key boxes} $stacks {
            lassign [split $key ,] x y
            set strap [lsearch -exact $straps $x]
            set rail  [expr {round(double($y - $core_y) / $row_height) / 2}]
            if {($strap + $rail) % $grid(thin_keep) == 0} continue
            foreach box $boxes { odb::dbSBox_destroy $box }
            incr removed
        }
    }
    puts "pdn: $removed via stacks removed inside the thinned box"
    if {!$removed} {
        puts "Error: no via stack found inside grid(thin_box)"
        exit 1
    }
}

check_supplies pdn

save_stage pdn
check_margin pdn registers
