# Run as the Makefile's views target does, with the VIEWS_ variables below in the environment.
source scripts/views_common.tcl

set lef_file [setting VIEWS_LEF]
read_layout
write_abstract_lef -bloat_occupied_layers $lef_file

# Metal1 to Metal5 are closed over the whole block. TopMetal1 holds only the supply straps, which are the
# block's pins, so its blockage goes: a top reaches the straps from TopMetal2.
set channel [open $lef_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set dropping [expr {$layer eq "TopMetal1"}]
    }
    if {$in_obstruction && $dropping} continue
    lappend kept $line
}
set channel [open $lef_file w]
puts $channel [join $kept \n]
close $channel
puts "wrote $lef_file, [expr {[llength $lines] - [llength $kept]}] lines of TopMetal1 blockage left out"
