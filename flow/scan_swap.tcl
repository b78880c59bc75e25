# SCAN FLOP SWAP
# The router's database can't swap masters whose pins differ, so a new scan
# flop takes the old flop's nets and name.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[string match $::env(SCAN_EXCLUDE) $name]} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

puts "Scan swap: $swapped flops swapped, [llength $kept] synchroniser first stages kept plain"
foreach name $kept {
    puts "  kept $name"
}
