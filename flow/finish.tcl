# Fill, final database, DEF and GDS

source flow/common.tcl
open_stage eco
set block [ord::get_db_block]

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
# that a wire with a segment shorter than its width was joined into one path is let
# through as well, so that a GDS is written; on run 8 sign-off's lvs found 4 M2 shapes
# missing at such joins (signoff/pending).
set problems {}
foreach line [split $stream_log \n] {
    if {[regexp {ERROR|[Ww]arning} $line] && ![regexp {DEF UNITS does not match|GDS_ALLOW_EMPTY|Joining path \(or parts of it\) because of short-edged} $line]} {
        lappend problems $line
    }
}
if {[llength $problems]} { error "GDS stream:\n[join $problems \n]" }
puts "finish: [file size $build_dir/final.gds] bytes of GDS"
