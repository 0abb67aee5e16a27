# Fill, final database, DEF and GDS

source flow/common.tcl
open_stage eco
set block [ord::get_db_block]

# Threshold-voltage swaps that flow/vt_swap.tcl chose, applied to the ECO's own wires
set db [ord::get_db]
set channel [open $build_dir/vt_swap.txt]
set swaps 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    # Names keep their backslashes, so the line is not read as a Tcl list.
    regexp {^\s*(\S+)\s+(\S+)} $line -> name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        error "finish: cannot give $name the master $master_name"
    }
    incr swaps
}
close $channel
puts "finish: $swaps cells given another threshold-voltage flavour"

# Wire ends across short segments
# A routed wire can end in a segment shorter than half its width whose end point has an
# extension of 0. KLayout joins such a wire into one path while streaming the DEF, and
# that path ends at the short segment with no extension, so the 6 nm that the segment
# before it covered past its end are lost (sign-off's lvs found 4 M2 shapes missing on
# run 8). Such an end point gets the extension that the union of the two segments has.
# Returns the numbers of the lines that were changed.
proc mend_short_ends {def_file half_widths via_layers} {
    set channel [open $def_file]
    set lines [split [read $channel] \n]
    close $channel
    set section 0
    set routed 0
    set layer ""
    set path {}
    set mended {}
    set expect ""
    set point {}
    set last {0 0}
    set index -1
    foreach line $lines {
        incr index
        if {!$section} {
            if {[string match "NETS *" $line]} { set section 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        set tokens [regexp -all -inline {\S+} $line]
        set position -1
        foreach token $tokens {
            incr position
            if {!$routed} {
                if {$token eq "ROUTED"} { set routed 1; set expect layer }
                continue
            }
            if {$expect eq "layer"} { set layer $token; set expect ""; set path {}; continue }
            if {$expect eq "rect"} {
                if {$token eq ")"} { set expect "" }
                continue
            }
            if {$expect eq "point"} {
                if {$token ne ")"} { lappend point [list $token $index $position]; continue }
                set expect ""
                lassign $point xs ys es
                set x [expr {[lindex $xs 0] eq "*" ? [lindex $last 0] : [lindex $xs 0]}]
                set y [expr {[lindex $ys 0] eq "*" ? [lindex $last 1] : [lindex $ys 0]}]
                set entry [list $x $y [expr {$es eq "" ? "" : [lindex $es 0]}] \
                    [expr {$es eq "" ? "" : [lrange $es 1 2]}]]
                if {[llength $path] && [lrange [lindex $path end] 0 1] eq [list $x $y]
                        && [lindex $path end 2] eq ""} {
                    lset path end $entry
                } else {
                    lappend path $entry
                }
                set last [list $x $y]
                continue
            }
            switch -- $token {
                ( { set expect point; set point {} }
                NEW { mend_path; set expect layer }
                ; - + { mend_path; set routed 0 }
                TAPER {}
                RECT {
                    # A patch, given relative to the last point, which stays the current one
                    mend_path
                    set expect rect
                    set path [list [list {*}$last "" ""]]
                }
                default {
                    if {![dict exists $via_layers $token]} {
                        error "unexpected $token in the routing of line [expr {$index + 1}]"
                    }
                    mend_path
                    set pair [dict get $via_layers $token]
                    set layer [lindex $pair [expr {[lindex $pair 0] eq $layer}]]
                    set path [list [list {*}$last "" ""]]
                }
            }
        }
    }
    set channel [open $def_file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    return $mended
}

# Checks both ends of the path on one layer collected so far, and sets the extension
# where an end point of extension 0 lies less than half the width from a point in line
# with the rest.
proc mend_path {} {
    upvar path path layer layer lines lines half_widths half_widths mended mended
    if {[llength $path] >= 3 && [dict exists $half_widths $layer]} {
        set half [dict get $half_widths $layer]
        foreach ends {{0 1 2} {end end-1 end-2}} {
            lassign $ends a b c
            lassign [lindex $path $a] xa ya ea where
            lassign [lindex $path $b] xb yb eb
            lassign [lindex $path $c] xc yc
            if {$ea ne "0" || $eb ne ""} continue
            if {$ya == $yb && $yb == $yc} {
                set d [expr {abs($xb - $xa)}]
                set beyond [expr {($xa - $xb) * ($xb - $xc) > 0}]
            } elseif {$xa == $xb && $xb == $xc} {
                set d [expr {abs($yb - $ya)}]
                set beyond [expr {($ya - $yb) * ($yb - $yc) > 0}]
            } else continue
            if {!$beyond || $d >= $half} continue
            lassign $where line position
            set tokens [regexp -all -inline {\S+} [lindex $lines $line]]
            lset tokens $position [expr {$half - $d}]
            regexp {^\s*} [lindex $lines $line] indent
            lset lines $line "$indent[join $tokens]"
            lappend mended [expr {$line + 1}]
        }
    }
    set path {}
}

# Fill
# Every gap left in the rows gets a filler of the flavour beside it, and the taps stay
# where they are. Decap cells are left out because cells with metal placed after routing
# can break spacing to wires.
set fillers {}
foreach {vt tag} $vt_suffix { lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }
filler_placement $fillers
global_connect
check_placement

save_stage final
write_def $build_dir/final.def

set tech [ord::get_db_tech]
if {[$block getDefUnits] != [$tech getDbUnitsPerMicron]} {
    error "the DEF's units differ from the database's, in which the widths are read"
}
set half_widths {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set half_widths [$layer getName] [expr {[$layer getWidth] / 2}] }
}
set via_layers {}
foreach via [concat [$tech getVias] [$block getVias]] {
    dict set via_layers [$via getName] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set mended_lines [mend_short_ends $build_dir/final.def $half_widths $via_layers]
puts "finish: [llength $mended_lines] wire ends across short segments given their extension"

# GDS
# KLayout reads the DEF with the platform's technology file and layer map, and the cells
# stay instances of the platform's cell layouts. Its LEF paths are made absolute, because
# relative ones count from the DEF's folder and the vias would be lost without an error.
set channel [open $platform_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_list {}
foreach lef [lef_files] { append lef_list "<lef-files>[file normalize $lef]</lef-files>" }
regsub {<lef-files>.*?</lef-files>} $technology [string map {& \\& \\ \\\\} $lef_list] technology
set channel [open $build_dir/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

set cell_layouts {}
foreach {vt tag} $vt_suffix { lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }

# The SRAMs have no layout in the platform and stay empty cells, which sign-off reads
# as black boxes.
set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=[file normalize $build_dir/final.def] \
    -rd in_files=[join $cell_layouts " "] \
    -rd seal_file= \
    -rd layer_map= \
    -rd tech_file=[file normalize $build_dir/klayout.lyt] \
    -rd out_file=[file normalize $build_dir/final.gds] \
    -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/logs/stream.log 2>@1

set channel [open $build_dir/logs/stream.log]
set stream_log [read $channel]
close $channel
# KLayout reports a missing via or cell only as a warning. The unit warning is expected,
# because the DEF has 1000 units to the micron and the platform's layout 4000. The note
# that a wire was joined into one path because of a short end segment is expected only
# where a wire end was mended above; anywhere else it fails the stage. KLayout names the
# line on which the wire's last point ends, which is the mended line or the one after.
set problems {}
foreach line [split $stream_log \n] {
    if {![regexp {ERROR|[Ww]arning} $line]} continue
    if {[regexp {DEF UNITS does not match|GDS_ALLOW_EMPTY} $line]} continue
    if {[regexp {Joining path \(or parts of it\) because of short-edged.*line=(\d+)} $line -> number]
            && ($number in $mended_lines || $number - 1 in $mended_lines)} continue
    lappend problems $line
}
if {[llength $problems]} { error "GDS stream:\n[join $problems \n]" }
puts "finish: [file size $build_dir/final.gds] bytes of GDS"
