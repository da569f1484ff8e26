# Timing checks of a timed Poppy run

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh timing_checks.tcl LOG REPORT SCOPE ASYNCHRONOUS"
    exit 2
}
lassign $argv log_file report_file scope asynchronous_file
set errors 0
proc fail {message} {
    global errors
    puts "timing_checks: FAIL $message"
    incr errors
}

# Read the run's log
if {![file exists $log_file]} {
    puts "timing_checks: FAIL no log $log_file"
    exit 1
}
set handle [open $log_file r]
set log [read $handle]
close $handle

# Require every cell, path, wire and check of the SDF file to be annotated
set summaries [regexp -all -inline -line {^\[sdf\] .*$} $log]
if {[llength $summaries] != 1} {
    fail "[llength $summaries] SDF summaries in $log_file, one expected"
    set summaries {""}
}
set summary [lindex $summaries 0]
set patterns {
    cells {cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)} {$a == $b && $c == 0 && $d == 0}
    paths {IOPATH (\d+) \((\d+) applied\)} {$a == $b}
    wires {INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)} {$a == $b && $c == 0}
    checks {TIMINGCHECK (\d+) \((\d+) applied\)} {$a == $b}
    syntax {skipped constructs (\d+); parse errors (\d+)} {$a == 0 && $b == 0}
    macros {macro shells: (\d+)/(\d+) matched} {$a == $b}
}
foreach {field pattern condition} $patterns {
    set a 0
    set b 0
    set c 0
    set d 0
    if {![regexp $pattern $summary whole a b c d]} {
        fail "no $field count in the SDF summary"
    } elseif {![expr $condition]} {
        fail "SDF annotation incomplete: $whole"
    } else {
        set annotated($field) $a
    }
}
if {$errors == 0} {
    puts "timing_checks: SDF annotated on $annotated(cells) cells and $annotated(macros) macro models:\
        $annotated(paths) paths, $annotated(wires) wires, $annotated(checks) checks"
}

# Find where counting starts and how many checks fired
if {[regexp {timing checks count from ([0-9.]+) ns} $log -> start]} {
    set start_ps [expr {round($start * 1000.0)}]
} else {
    fail "the bench never said when timing checks start to count"
    set start_ps 0
}
if {![regexp {\[tchk\] timing checks \([^)]*unit 1ps\): (\d+) violation} $log -> fired]} {
    fail "no timing check count in 1 ps units in $log_file"
    set fired -1
}

# Read the flops that capture asynchronous data by design
set asynchronous {}
if {$asynchronous_file ne "-"} {
    set handle [open $asynchronous_file r]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] ne ""} {
            dict set asynchronous [string trim $line] 1
        }
    }
    close $handle
}

# Sort each fired check
if {![file exists $report_file]} {
    fail "no timing check report $report_file"
    exit 1
}
set handle [open $report_file r]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"} {
    fail "unexpected header in $report_file: [lindex $lines 0]"
}
set before 0
set at_crossings {}
set violations {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields time instance cell check reference event limit short
    if {[llength $fields] != 8 || ![string is integer -strict $time] || ![string match $scope.* $instance]} {
        fail "unparsed line in $report_file: $line"
        continue
    }
    set instance [string range $instance [string length $scope.] end]
    set row [format "%12.3f ns  %-60s %-18s %-9s short by %s ps" [expr {$time / 1000.0}] $instance $cell $check $short]
    if {$time < $start_ps} {
        incr before
    } elseif {[dict exists $asynchronous $instance]} {
        lappend at_crossings $row
    } else {
        lappend violations $row
    }
}
set rows [expr {[llength $lines] - 1}]
if {$fired >= 0 && $rows != $fired} {
    fail "$report_file lists $rows checks against $fired in the log"
}

# Report
puts "timing_checks: $rows checks fired, $before before the reset release, [llength $at_crossings] at\
    asynchronous captures, [llength $violations] violations"
foreach row [lrange $at_crossings 0 9] {
    puts "timing_checks: asynchronous $row"
}
foreach row [lrange $violations 0 19] {
    puts "timing_checks: violation $row"
}
if {[llength $violations] > 20} {
    puts "timing_checks: [expr {[llength $violations] - 20}] more violations in $report_file"
}
if {[llength $violations] > 0} {
    fail "[llength $violations] timing checks fired after the reset release"
}
if {$errors > 0} {
    exit 1
}
puts "timing_checks: PASS, no timing check fired after the reset release outside asynchronous captures"
