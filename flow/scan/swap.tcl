# Replaces each plain flop by the scan flop of the same drive and threshold, in place and under the same name. SE
# joins the scan enable net, and SI stays open until the chains are stitched. Instances that match a pattern of
# exclude (the reset synchronizers) keep their flops.
proc swap_scan_flops {scan_enable exclude} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set excluded 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            continue
        }
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "swap_scan_flops: no scan flop SDFHx${drive}_ASAP7_75t_$vt for $name"
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        incr swapped
    }
    puts "swap_scan_flops: $swapped flops now scan flops"
    return $swapped
}
