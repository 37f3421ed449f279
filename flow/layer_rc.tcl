# Layer and via parasitics
# The platform's table gives each via a tenth of the resistance that the technology LEF
# states, and set_layer_rc writes that into the database, so the flow's own extraction
# read long nets with many vias faster than sign-off's extraction did (the worst setup
# paths of run f60 by 0.11 to 0.22 ns). The cut layers get the LEF's resistance back
# after the platform's table: in kohm for the estimates, and in ohm in the database,
# which the extraction reads.
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
if {[info exists ::env(TECH_LEF)]} {
    set tech_lef $::env(TECH_LEF)
} else {
    set tech_lef $platform_dir/lef/sg13g2_tech.lef
}
source $platform_dir/setRC.tcl
set tech [ord::get_db_tech]

set lef [open $tech_lef]
set layer ""
set cut 0
set vias 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        [$tech findLayer $layer] setResistance $ohms
        incr vias
        set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        set cut 0
    }
}
close $lef
if {$vias == 0} { error "no via resistance found in $tech_lef" }
