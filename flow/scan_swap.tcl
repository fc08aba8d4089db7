# every flop is replaced by its scan twin under the same name, since the
# twin's extra pins stop a plain master swap. Scan data and test enable stay
# open until the chains and the enable tree are built after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} { error "no scan twin $twin for [$inst getName]" }
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $links { [$scan_inst findITerm $pin] connect $net }
    incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"
