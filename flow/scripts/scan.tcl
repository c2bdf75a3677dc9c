# ---------------------------------------------------------------------------
# scan.tcl
# Swap of every flop for its scan twin
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [$block findNet $scan(enable_port)]
if {$enable eq "NULL"} {
    puts "Error: no net for scan enable port $scan(enable_port)"
    exit 1
}

# The twin keeps name, pins and nets.  Scan enable joins the port, and
# scan data takes the functional data net until the chains are stitched
# by location, so both arms of the scan mux agree.
proc swap_flop {inst master} {
    global block enable
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable
    [$twin findITerm SCD] connect [[$twin findITerm D] getNet]
}

set swapped 0
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    foreach {pattern twin} $scan(twins) {
        if {[string match $pattern $from]} {
            swap_flop $inst [$db findMaster $twin]
            incr swapped
            break
        }
    }
}

# No plain flop is left
set left 0
foreach inst [$block getInsts] {
    foreach {pattern twin} $scan(twins) {
        if {[string match $pattern [[$inst getMaster] getName]]} { incr left }
    }
}
fail_on $left "flops without a scan twin"

# The swap re-creates every flop and the timer drops each exception that
# named one, so the constraints are read again for the margin check
read_constraints $sdc(free_ports)
check_supplies scan pins

set report [open $out_dir/reports/scan.swap.rpt w]
puts $report [format "%-24s %d" flops_swapped $swapped]
close $report

save_stage scan
check_margin scan registers
