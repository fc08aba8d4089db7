# Picture of a metal-only change: the used spares and the changed nets
# highlighted over the layout, unused spares in a second colour, signal
# wiring hidden. Runs in openroad -gui (highlights need the GUI; with
# QT_QPA_PLATFORM=offscreen no display is needed).
#   PICTURE_DEF, CHANGE_OBJECTS (lines "inst NAME", "net NAME" and
#   "register SPARE NAME"),
#   PICTURE_PNG, PICTURE_AREA (x0 y0 x1 y1 in um), PICTURE_RESOLUTION
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc fail {message} {
    puts "change-picture: FAIL $message"
    exit 1
}

set used [dict create]
set nets {}
set listing [open $::env(CHANGE_OBJECTS)]
while {[gets $listing line] >= 0} {
    if {![regexp {^(inst|net|register) (.+)$} $line -> kind name]} { fail "unparsed line: $line" }
    if {$kind eq "register"} continue
    if {$kind eq "inst"} {
        if {[$block findInst $name] eq "NULL"} { fail "no instance $name" }
        dict set used $name 1
    } else {
        if {[$block findNet $name] eq "NULL"} { fail "no net $name" }
        lappend nets $name
    }
}
close $listing
if {[dict size $used] == 0 || [llength $nets] == 0} { fail "no used spare or no changed net listed" }

# unused spares in group 1, used spares in group 0, changed nets in group 2
set unused 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $used $name]} continue
    if {![string match spare_* $name] || [string match spare_*_tie_* $name]} continue
    gui::highlight_inst $name 1
    incr unused
}
dict for {name _} $used { gui::highlight_inst $name 0 }
foreach name $nets { gui::highlight_net $name 2 }
puts "change-picture: [dict size $used] used spares, $unused unused, [llength $nets] changed nets"
gui::fit
file delete -force $::env(PICTURE_PNG)
save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} { fail "no picture written" }
puts "change-picture: wrote $::env(PICTURE_PNG)"
exit
