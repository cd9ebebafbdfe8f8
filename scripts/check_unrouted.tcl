# Run as the Makefile's check-unrouted does, with UNROUTED_DEF in the environment. With UNROUTED_BREAK set, the
# wires of the first routed signal net are taken away first, which the check must then report.
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach view $macro_lefs {
    read_lef $view
}
read_def $::env(UNROUTED_DEF)
set block [ord::get_db_block]

if {[info exists ::env(UNROUTED_BREAK)] && $::env(UNROUTED_BREAK) ne ""} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            puts "wires taken away: [$net getName]"
            odb::dbWire_destroy [$net getWire]
            break
        }
    }
}

# every signal net with two or more pins needs wires
set nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
foreach name [lrange $unrouted 0 19] {
    puts "unrouted: $name"
}
if {$nets == 0} {
    puts "check_unrouted: FAIL, no signal net with two pins in $::env(UNROUTED_DEF)"
    exit 1
}
if {[llength $unrouted]} {
    puts "check_unrouted: FAIL, [llength $unrouted] of $nets signal nets have no wires"
    exit 1
}
puts "check_unrouted: PASS, all $nets signal nets with two or more pins have wires"
