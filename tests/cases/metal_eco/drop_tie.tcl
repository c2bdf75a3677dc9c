# ---------------------------------------------------------------------------
# drop_tie.tcl
# ECO result with one spare tie cell taken out
# ---------------------------------------------------------------------------

source $::env(FLOW_TECH)
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# A tie cell that the change left without load, else the first one
set ties {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c[0-9]+_tie(lo|hi)_[0-9]+$} [$inst getName]]} { lappend ties $inst }
}
if {![llength $ties]} {
    puts "Error: the database holds no spare tie cell"
    exit 1
}
set victim [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties] 0]
foreach inst $ties {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set victim $inst
        break
    }
}

puts "dropped [$victim getName] [[$victim getMaster] getName] at [$victim getLocation]"
$victim setDoNotTouch 0
foreach iterm [$victim getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $victim
write_def $::env(FLOW_OUT)/final.def
