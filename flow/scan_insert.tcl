# Scan flops: every flop becomes its scan twin, with SCE on scan_en
# The router's tools have no scan commands, so this edits the database. Masters differ in
# their pins, so each flop is rebuilt under its own name. Until the chains are stitched
# after global placement, each SCD reads the flop's own Q.

set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "scan_en has no net" }

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins $master]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_en
    if {![dict exists $pins Q]} {
        set q [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm Q] connect $q
    }
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *gcp* [$master getName]]} continue
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]} {
        puts "flop without a scan twin: [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "scan flops: $swapped swapped, $plain left plain"
if {$plain} { error "$plain flops have no scan twin" }
