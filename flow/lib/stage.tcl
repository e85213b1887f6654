# Flow stage, skipped when its stamp matches the hash of its inputs
# tclsh flow/lib/stage.tcl STAMP -out FILE... -in FILE... -- COMMAND...

set stamp [lindex $argv 0]
set outputs {}
set inputs {}
set command {}
set list outputs
foreach word [lrange $argv 1 end] {
    if {$list eq "command"} {
        lappend command $word
        continue
    }
    switch -- $word {
        -out { set list outputs }
        -in { set list inputs }
        -- { set list command }
        default { lappend $list $word }
    }
}
set name [file rootname [file tail $stamp]]

# Hash of the inputs
set manifest [list command $command]
lappend manifest yosys [exec yosys -V]
lappend manifest openroad [exec openroad -version 2>@1]
foreach file $inputs {
    if {![file isfile $file]} {
        puts stderr "$name: input $file is missing"
        exit 1
    }
    lappend manifest $file [lindex [exec sha256sum $file] 0]
}
set hash [lindex [exec sha256sum << [join $manifest \n]] 0]

set current 1
if {![file exists $stamp]} {
    set current 0
} else {
    set handle [open $stamp]
    set old [string trim [read $handle]]
    close $handle
    if {$old ne $hash} {
        set current 0
    }
}
foreach file $outputs {
    if {![file exists $file]} {
        set current 0
    }
}
if {$current} {
    puts "$name: up to date"
    exit 0
}

# Run
file delete $stamp
set log_dir [file join [file dirname $stamp] logs]
file mkdir $log_dir
set log [file join $log_dir $name.log]
puts "$name: running, log in $log"
set start [clock seconds]
if {[catch {exec {*}$command >& $log} message]} {
    puts stderr "$name: failed after [expr {[clock seconds] - $start}] s"
    puts stderr [exec tail -n 25 $log]
    exit 1
}
foreach file $outputs {
    if {![file exists $file]} {
        puts stderr "$name: the command left no $file"
        exit 1
    }
}
set handle [open $stamp w]
puts $handle $hash
close $handle
puts "$name: done in [expr {[clock seconds] - $start}] s"
