# ===========================================================================
# eco_verdict.tcl : ECO result against its input, mode by mode
# ===========================================================================

# usage: tclsh flow/eco_verdict.tcl LOG_DIR MODE...
#
# Reads the status line of each mode on the stage's input
# (8_eco_input_MODE.log) and on its result (8_eco_check_MODE.log). The
# result fails where it has more signal pins over their limits than the
# input, any pin of a clock net over its limit, or a worst slack below both
# zero and the input's. In run S11 the stage's clock-net split left three
# clock pins at 1.24 ns of slew, fewer than the four its input had over the
# limit, and the verdict, which then counted signal pins alone, passed.

if {$argc < 2} {
    puts "eco verdict: FAIL, usage: eco_verdict.tcl LOG_DIR MODE..."
    exit 1
}
set log_dir [lindex $argv 0]
set modes   [lrange $argv 1 end]

proc status_of {file mode} {
    if {![file readable $file]} { return "" }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set pattern [string cat {(?n)^eco } $mode { before: (\d+) pins over the slew limit, (\d+) over the capacitance limit,}\
        { (\d+) of them on signal nets, (\d+) on clock nets, setup ss (\S+), hold ss (\S+) ff (\S+)$}]
    set lines [regexp -all -inline $pattern $text]
    if {[llength $lines] == 0} { return "" }
    lassign [lrange $lines end-7 end] line slew cap signal clock setup hold_ss hold_ff
    return [dict create line $line signal $signal clock $clock setup $setup {hold ss} $hold_ss {hold ff} $hold_ff]
}

# A slack of "none" means that no path of the kind exists.
proc worse {after before} {
    if {$after eq "none"} { return 0 }
    if {![string is double -strict $after]} { return 1 }
    set floor [expr {($before eq "none" || ![string is double -strict $before]) ? 0.0 : min($before, 0.0)}]
    return [expr {$after < $floor}]
}

set failures {}
foreach mode $modes {
    set input  [status_of [file join $log_dir 8_eco_input_$mode.log] $mode]
    set result [status_of [file join $log_dir 8_eco_check_$mode.log] $mode]
    if {$input eq "" || $result eq ""} {
        lappend failures "$mode: no status line for the [expr {$input eq "" ? "input" : "result"}]"
        continue
    }
    set found {}
    if {[dict get $result signal] > [dict get $input signal]} {
        lappend found "[dict get $result signal] signal pins over their limits against [dict get $input signal]"
    }
    if {[dict get $result clock] > 0} {
        lappend found "[dict get $result clock] clock-net pins over their limits"
    }
    foreach kind {setup {hold ss} {hold ff}} {
        if {[worse [dict get $result $kind] [dict get $input $kind]]} {
            lappend found "$kind [dict get $result $kind] ns against [dict get $input $kind]"
        }
    }
    if {[llength $found]} {
        lappend failures "$mode: [join $found {, }]"
    } else {
        puts "eco verdict $mode: no worse than the input ([dict get $result signal] signal pins over,\
            [dict get $result clock] clock-net pins over, setup ss\
            [dict get $result setup], hold ss [dict get $result {hold ss}] ff [dict get $result {hold ff}])"
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "eco verdict: FAIL, $failure" }
    exit 1
}
puts "eco verdict: PASS"
