# ============================================================================
# extraction.tcl  Extraction of the routed wires
# ============================================================================
# The technology LEF gives the cut layers no resistance, so an extraction
# from it alone treats every via as a short. Each cut layer takes the via
# resistance of the platform's RC file (kilohm there, ohm here) before
# extraction, and V9, which that file leaves out, takes V8's value.

proc platform_via_resistances {rc_file} {
    set ohms {}
    set channel [open $rc_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            dict set ohms $layer [expr {$kilohms * 1000.0}]
        }
    }
    close $channel
    if {![dict exists $ohms V8]} {
        error "extraction: no resistance for V8 in $rc_file"
    }
    dict set ohms V9 [dict get $ohms V8]
    return $ohms
}

proc set_via_resistances {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [platform_via_resistances $::env(PLATFORM_DIR)/setRC.tcl] {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "extraction: the technology has no layer $layer"
        }
        $cut setResistance $ohms
    }
}

# The layout tool's own extraction read a long ring input path 14 ps faster
# than sign-off, whose OpenRCX reduces the RC network differently. The
# routed block therefore goes as DEF to OpenRCX with the same rules.
proc extract_routed {file_name} {
    set stem [file rootname $file_name]
    set ::env(EXTRACT_DEF)  $stem.extract.def
    set ::env(EXTRACT_SPEF) $file_name
    file delete -force $file_name
    write_def $::env(EXTRACT_DEF)
    exec {*}$::env(EXTRACTION_COMMAND) flow/scripts/rcx.tcl > $stem.extract.log 2>@1
    file delete $::env(EXTRACT_DEF)
    if {![file exists $file_name] || ![regexp {RCX-0443} [read_file $stem.extract.log]]} {
        error "extraction: no parasitics in $file_name, see $stem.extract.log"
    }
}

proc read_file {file_name} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    return $text
}
