#!/usr/bin/env tclsh
# Seven-layer ASAP7 platform from the installed kit: tclsh derive_stack.tcl ?KIT? ?OUT?

set kit [file normalize [expr {[llength $argv] > 0 ? [lindex $argv 0] : "$env(FLOW_HOME)/platforms/asap7"}]]
set out [file normalize [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/platform/asap7_m7"}]]
set top_layer M7

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split [string trimright $text \n] \n]
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

if {![file isdirectory $kit]} {
    puts stderr "derive_stack: no kit at $kit"
    exit 1
}
set work $out.new
file delete -force $work
file mkdir $work

# Technology LEF: top-level blocks
set tech_lef [glob -tails -directory $kit/lef *_tech_*.lef]
if {[llength $tech_lef] != 1} {
    puts stderr "derive_stack: expected one technology LEF in $kit/lef, found: $tech_lef"
    exit 1
}
set lef [read_lines $kit/lef/$tech_lef]
set blocks {}
set open_name ""
for {set index 0} {$index < [llength $lef]} {incr index} {
    set line [lindex $lef $index]
    if {$open_name ne ""} {
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $open_name} {
            lappend blocks [list $open_kind $open_name $first $index]
            set open_name ""
        }
    } elseif {[regexp {^(LAYER|VIA|VIARULE|SITE|MACRO|NONDEFAULTRULE)\s+(\S+)} $line -> open_kind open_name]} {
        set first $index
    } elseif {[regexp {^\s*(UNITS|PROPERTYDEFINITIONS)\s*$} $line -> open_kind]} {
        set open_name $open_kind
        set first $index
    }
}
if {$open_name ne ""} {
    puts stderr "derive_stack: block $open_name in $tech_lef has no END"
    exit 1
}

# Layers above the top layer
# The stack ends at M7, so every routing and cut layer above it goes: M8, M9, V7
# and V8, and also V9 and Pad. Those two only land on M9. A LEF cut layer joins
# the layers next to it in the file, so a V9 left behind would become a cut from
# M7 to Pad with M9's rules, and the RC rules number their metals in that order
# too. Nothing else changes.
set routing {}
set removed {}
set removed_metals 0
set above 0
foreach block $blocks {
    lassign $block kind name first last
    if {$kind ne "LAYER"} continue
    set type ""
    foreach line [lrange $lef $first $last] {
        if {[regexp {^\s*TYPE\s+(\S+)} $line -> type]} break
    }
    if {$type ni {ROUTING CUT}} continue
    if {$above} {
        lappend removed $name
        if {$type eq "ROUTING"} { incr removed_metals }
    } elseif {$type eq "ROUTING"} {
        lappend routing $name
    }
    if {$name eq $top_layer} { set above 1 }
}
foreach name {M8 M9 V7 V8} {
    if {$name ni $removed} {
        puts stderr "derive_stack: $name is not above $top_layer in $tech_lef"
        exit 1
    }
}

# Technology LEF: drop layers and the vias that use them
set drop {}
set dropped_vias {}
foreach block $blocks {
    lassign $block kind name first last
    set gone 0
    if {$kind eq "LAYER"} {
        set gone [expr {$name in $removed}]
    } elseif {$kind in {VIA VIARULE}} {
        foreach line [lrange $lef $first $last] {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} {
                set gone 1
                lappend dropped_vias $name
                break
            }
        }
    }
    if {!$gone} continue
    for {set index $first} {$index <= $last} {incr index} { dict set drop $index 1 }
    while {$index < [llength $lef] && [string trim [lindex $lef $index]] eq ""} {
        dict set drop $index 1
        incr index
    }
}
set kept {}
for {set index 0} {$index < [llength $lef]} {incr index} {
    if {![dict exists $drop $index]} { lappend kept [lindex $lef $index] }
}
file mkdir $work/lef
write_lines $work/lef/$tech_lef $kept

# RC rules: metals are numbered by routing order
set rules [read_lines $kit/rcx_patterns.rules]
set top_level [llength $routing]
set total_levels [expr {$top_level + $removed_metals}]
set kept {}
set keep 1
set dropped_sections 0
foreach line $rules {
    if {[regexp {^LayerCount\s+(\d+)} $line -> count]} {
        if {$count != $total_levels} {
            puts stderr "derive_stack: the RC rules count $count metals, the technology LEF $total_levels"
            exit 1
        }
        lappend kept "LayerCount $top_level"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> metal section]} {
        set levels [regexp -all -inline {\d+} $section]
        set keep [expr {$metal <= $top_level && [tcl::mathfunc::max 0 {*}$levels] <= $top_level}]
        if {!$keep} { incr dropped_sections }
    } elseif {[string match "END DensityModel*" $line]} {
        set keep 1
    }
    if {$keep} { lappend kept $line }
}
write_lines $work/rcx_patterns.rules $kept

# Layer RC for the flow
set kept [lmap line [read_lines $kit/setRC.tcl] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $removed} continue
    set line
}]
write_lines $work/setRC.tcl $kept

# Routing tracks
file mkdir $work/openRoad
set kept [lmap line [read_lines $kit/openRoad/make_tracks.tcl] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} continue
    set line
}]
write_lines $work/openRoad/make_tracks.tcl $kept

# KLayout technology: layer map, connections, symbols
file mkdir $work/KLayout
set gds_numbers {}
set kept {}
foreach line [read_lines $kit/KLayout/asap7.lyt] {
    if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>\s*)$} $line -> head entries tail] && $entries ne ""} {
        set left {}
        foreach entry [split $entries ";"] {
            if {[regexp {^'([A-Za-z0-9_]+)(?:\.\w+)?\s*:\s*(\d+)/\d+'$} $entry -> layer number] && $layer in $removed} {
                dict set gds_numbers $number $layer
                continue
            }
            lappend left $entry
        }
        set line "$head[join $left ";"]$tail"
    } elseif {[regexp {^\s*<(connection|symbols)>} $line]} {
        set named 0
        foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
            if {$word in $removed} { set named 1 }
        }
        if {$named} continue
    }
    lappend kept $line
}
write_lines $work/KLayout/asap7.lyt $kept

# KLayout layer properties of the removed GDS layers
set lyp [read_lines $kit/KLayout/asap7.lyp]
set kept {}
set entry {}
set dropped_properties 0
foreach line $lyp {
    if {[regexp {^ <properties>\s*$} $line]} {
        set entry [list $line]
        continue
    }
    if {[llength $entry]} {
        lappend entry $line
        if {[regexp {^ </properties>\s*$} $line]} {
            set gone 0
            foreach inner $entry {
                if {[regexp {<source>(\d+)/\d+} $inner -> number] && [dict exists $gds_numbers $number]} { set gone 1 }
            }
            if {$gone} { incr dropped_properties } else { lappend kept {*}$entry }
            set entry {}
        }
        continue
    }
    lappend kept $line
}
write_lines $work/KLayout/asap7.lyp $kept

# Everything else is linked. The OpenLane set-up is left out, as our flow does
# not read it and it keeps a layer list of its own.
set derived {lef KLayout openRoad rcx_patterns.rules setRC.tcl}
foreach path [glob -directory $kit *] {
    set name [file tail $path]
    if {$name in $derived || $name eq "openlane"} continue
    file link -symbolic $work/$name $path
}
foreach folder {lef KLayout openRoad} {
    foreach path [glob -nocomplain -directory $kit/$folder *] {
        set name [file tail $path]
        if {![file exists $work/$folder/$name]} { file link -symbolic $work/$folder/$name $path }
    }
}

# Swap in the new platform whole
file delete -force $out
file rename $work $out
set summary [list \
    "layers removed: $removed" \
    "vias and via rules removed: $dropped_vias" \
    "GDS layers removed: [lsort -integer [dict keys $gds_numbers]]" \
    "RC rule sections removed: $dropped_sections" \
    "layer properties removed: $dropped_properties" \
    "routing layers: $routing"]
write_lines $out/STACK $summary
puts "derive_stack: $out"
foreach line $summary { puts "  $line" }
