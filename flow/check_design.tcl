# Constraints, macros and supplies of a placed database, in one mode

source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
open_stage $stage
set block [ord::get_db_block]
set failures {}

# Constraints
# read_mode_sdc stops on a name that matches nothing.
read_mode_sdc $mode
utl::teeStringBegin
set setup_problems [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks]
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
    lappend failures "check_setup in mode $mode:\n$messages"
}

# Macros
# Each lies inside the core on the manufacturing grid, fixed, in an orientation that its
# LEF allows, and clear of every other macro.
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set macros [find_macros]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
    set master [$inst getMaster]
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    if {[$inst getOrient] ni $allowed} { lappend failures "macro $name has orientation [$inst getOrient], LEF allows $allowed" }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$box xMax] > [$them xMin]
            && [$box yMin] < [$them yMax] && [$box yMax] > [$them yMin]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies
# Every supply pin is on its net, each net reaches the grid and has block pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid of $net: $message" }
    if {![llength [[$block findNet $net] getBTerms]]} { lappend failures "$net has no block pin" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "check_design: [llength $failures] failures in mode $mode on $stage.odb"
}
puts "check_design: mode $mode on $stage.odb passed"
