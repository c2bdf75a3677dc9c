# ---------------------------------------------------------------------------
# release.tcl
# Placement regions dropped before legalization
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts common.tcl]
open_stage

# The regions of guides.tcl steer global placement only.  The legalizer
# keeps every cell that is not a member out of a region, and repair after
# global placement adds such cells inside them: the banks' tie cells and
# the buffers on the read-modify-write paths.  Legalized with the regions
# in place these moved up to 730 um, out of the channels, so the regions
# are removed and each cell is legalized where it stands.
set block [ord::get_db_block]
set groups  0
set regions 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
    incr groups
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr regions
}

set report [open $out_dir/reports/release.rpt w]
puts $report [format "%-24s %d" groups_removed $groups]
puts $report [format "%-24s %d" regions_removed $regions]
close $report
fail_on [llength [$block getRegions]] "regions left after the release"

estimate_parasitics -placement
save_stage release
check_margin release
