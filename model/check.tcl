#!/usr/bin/env tclsh
# usage: tclsh model/check.tcl ?-const NAME VALUE? ?-case PATCH? MODEL.m NAME

proc fail {message} {
  puts stderr "model check failed: $message"
  exit 1
}

set build [expr {[info exists env(MODEL_BUILD)] ? $env(MODEL_BUILD) : "build/model"}]
set threads [expr {[info exists env(MODEL_THREADS)] ? $env(MODEL_THREADS) : 4}]
set limit [expr {[info exists env(MODEL_TIMEOUT)] ? $env(MODEL_TIMEOUT) : 300}]

set constants {}
set patch ""
while {[string match -* [lindex $argv 0]]} {
  switch -- [lindex $argv 0] {
    -const {
      lappend constants [lindex $argv 1] [lindex $argv 2]
      set argv [lrange $argv 3 end]
    }
    -case {
      set patch [lindex $argv 1]
      set argv [lrange $argv 2 end]
    }
    default {
      fail "unknown option [lindex $argv 0]"
    }
  }
}
if {[llength $argv] != 2} {
  fail "usage: check.tcl ?-const NAME VALUE? ?-case PATCH? MODEL.m NAME"
}
lassign $argv source name

foreach tool {rumur cc timeout patch} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool not found"
  }
}
if {![file readable $source]} {
  fail "$source not readable"
}
file mkdir $build

# model text, patched and with constants set
set model [file join $build $name.m]
set expect ""
if {$patch ne ""} {
  if {![file readable $patch]} {
    fail "$patch not readable"
  }
  set handle [open $patch]
  set text [read $handle]
  close $handle
  if {![regexp -line {^expect: (.+)$} $text -> expect]} {
    fail "$patch has no expect: line"
  }
  set rejects [file join [file normalize $build] $name.rej]
  if {[catch {exec patch --silent --output=- --reject-file=$rejects $source $patch} text]} {
    fail "$patch does not apply to $source (see $rejects)"
  }
  append text "\n"
} else {
  set handle [open $source]
  set text [read $handle]
  close $handle
}
foreach {constant value} $constants {
  if {![regsub -line "^(\\s*$constant:\\s*)\[0-9\]+;" $text "\\1$value;" text]} {
    fail "constant $constant not found in $source"
  }
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# generate, compile, run
set program [file join $build $name]
set log [file join $build $name.log]
if {[catch {exec rumur --threads $threads --pack-state off --output $program.c $model 2>@1} result]} {
  fail "rumur: $result"
}
if {[catch {exec cc -O2 -mcx16 -o $program $program.c -lpthread 2>@1} result]} {
  fail "cc: $result"
}
set start [clock milliseconds]
set status 0
if {[catch {exec timeout $limit $program > $log 2>@1} result options]} {
  set code [lindex [dict get $options -errorcode] 0]
  if {$code eq "CHILDSTATUS"} {
    set status [lindex [dict get $options -errorcode] 2]
  } else {
    fail "$program: $result"
  }
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$status == 124} {
  fail "$name did not finish within $limit s"
}

set handle [open $log]
set output [read $handle]
close $handle
if {![regexp {(\d+) states, (\d+) rules fired} $output -> states rules] || $states == 0} {
  fail "$name: no states explored (see $log)"
}

# verdict
set summary [format "%s: %s states, %s rules, %.0f s" $name $states $rules $seconds]
if {$expect eq ""} {
  if {$status != 0 || ![regexp -line {^\s*No error found\.$} $output]} {
    regexp -line {^\s*(.*(failed|deadlock).*)$} $output -> reason
    fail "$name found an error: [expr {[info exists reason] ? $reason : "see $log"}]"
  }
  puts "$summary, no error"
} else {
  if {$status == 0 || ![regexp -line {^\s*1 error\(s\) found\.$} $output]} {
    fail "$name was expected to fail with \"$expect\" but did not"
  }
  if {[string first $expect $output] < 0} {
    fail "$name failed, but not with \"$expect\" (see $log)"
  }
  puts "$summary, failed as expected: $expect"
}
