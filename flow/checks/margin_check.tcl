set check margin_check

proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

foreach name {MARGIN_LEVEL MARGIN_PREFIX MARGIN_CONFIG MARGIN_REPORTS MARGIN_RESULTS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set level $::env(MARGIN_LEVEL)
set prefix $::env(MARGIN_PREFIX)
if {![file readable $::env(MARGIN_CONFIG)]} {
    fail "$::env(MARGIN_CONFIG) is missing"
}
puts "level       $level"
puts "settings    $::env(MARGIN_CONFIG)"
puts "reports     $::env(MARGIN_REPORTS)"

# FLOORS
# The last assignment of each floor in the level's flow settings
set floors {}
set config [open $::env(MARGIN_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp "^\\s*(?:export\\s+)?(${prefix}_MARGIN_(PLACE|CTS|GRT)_PS)\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> name stage value]} {
        if {![string is double -strict $value]} {
            fail "$name is not a number: $line"
        }
        dict set floors $stage $value
    }
}
close $config

# STAGES
# Each stage's summary is written by the flow's timing report at SS. It must
# be newer than the stage's database and name the same floor.
set failures {}
puts [format "%-7s %-9s %10s %10s %10s  %s" stage database "floor ps" "WNS ps" "TNS ps" result]
foreach {stage database} {PLACE 3_place CTS 4_cts GRT 5_1_grt} {
    set label [string tolower $stage]
    set name ${prefix}_MARGIN_${stage}_PS
    set summary [file join $::env(MARGIN_REPORTS) ${database}_slow_summary.rpt]
    set odb [file join $::env(MARGIN_RESULTS) $database.odb]
    if {![dict exists $floors $stage]} {
        lappend failures "$label: $name is not set in $::env(MARGIN_CONFIG)"
        puts [format "%-7s %-9s %10s %10s %10s  %s" $label $database - - - "no floor"]
        continue
    }
    set floor [dict get $floors $stage]
    if {![file readable $odb]} {
        lappend failures "$label: $odb is missing"
        puts [format "%-7s %-9s %10s %10s %10s  %s" $label $database $floor - - "no database"]
        continue
    }
    if {![file readable $summary]} {
        lappend failures "$label: $summary is missing"
        puts [format "%-7s %-9s %10s %10s %10s  %s" $label $database $floor - - "no report"]
        continue
    }
    if {[file mtime $summary] < [file mtime $odb]} {
        lappend failures "$label: $summary is older than $odb"
        puts [format "%-7s %-9s %10s %10s %10s  %s" $label $database $floor - - "stale report"]
        continue
    }
    set wns ""
    set reported_floor ""
    set file [open $summary]
    foreach line [split [read $file] "\n"] {
        if {[regexp "^${database}_slow max: WNS (\\S+) ps, TNS (\\S+) ps$" $line -> wns tns]} continue
        if {[regexp "^$label margin (\\S+) ps: (met|missed)$" $line -> reported_floor]} continue
        if {[regexp {^clock (slice pins|spine registers|both levels)[: ]} $line]} continue
        if {[string trim $line] ne ""} {
            lappend failures "$label: unparsed line in $summary: $line"
        }
    }
    close $file
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
        lappend failures "$label: no WNS line in $summary"
        puts [format "%-7s %-9s %10s %10s %10s  %s" $label $database $floor - - "no WNS"]
        continue
    }
    if {![string is double -strict $reported_floor] || $reported_floor != $floor} {
        lappend failures "$label: $summary was written against floor '$reported_floor', the settings give $floor"
    }
    set result [expr {$wns >= $floor ? "met" : "missed"}]
    if {$result eq "missed"} {
        lappend failures [format "%s: WNS %.1f ps misses the floor of %s ps" $label $wns $floor]
    }
    puts [format "%-7s %-9s %10s %10.1f %10.1f  %s" $label $database $floor $wns $tns $result]
}

# RESULT
foreach failure $failures {
    puts "FAIL $level $failure"
}
if {[llength $failures] > 0} {
    puts "FAIL margin_check $level"
    exit 1
}
puts "PASS margin_check $level"
