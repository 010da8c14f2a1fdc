read_db $::env(SPARE_LIST_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach inst [$block getInsts] {
    if {![string match spare* [$inst getName]]} continue
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> module]} {
        error "spare_list: [$inst getName] has no module in its name"
    }
    lassign [$inst getLocation] x y
    set ties {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net == "NULL" ? "-" : [$net getName]}]
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend ties "[$mterm getName]>$net_name"
        } else {
            lappend ties "[$mterm getName]=$net_name"
        }
    }
    lappend rows [list [$inst getName] [[$inst getMaster] getName] $module \
        [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] [$inst getOrient] [join $ties ,]]
}
if {[llength $rows] == 0} {
    error "spare_list: the database holds no spare cells"
}

set channel [open $::env(SPARE_LIST_FILE) w]
puts $channel "# instance cell module x_um y_um orientation pins (input=tie net, output>net or - when open)"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $channel [join $row " "]
}
close $channel
puts "spare list: [llength $rows] cells"
