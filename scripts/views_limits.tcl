# Tables of the sign-off configuration and its locked limits ([[timing.port]],
# [[timing.clock]], [[allow]]), read line by line. Every value used here
# stands on one line, as a string, a number or an array of either.
proc toml_value {text} {
  set text [string trim $text]
  if {[regexp {^"([^"]*)"} $text -> value]} { return $value }
  if {[string index $text 0] eq "\["} {
    set values {}
    foreach {match quoted number} [regexp -all -inline {"([^"]*)"|([-+0-9.eE]+)} [string range $text 0 [string last "\]" $text]]] {
      lappend values [expr {$quoted ne "" ? $quoted : $number}]
    }
    return $values
  }
  if {[regexp {^([-+0-9.eE]+)} $text -> value]} { return $value }
  return $text
}

proc toml_tables {file table} {
  if {![file isfile $file]} { error "no configuration at $file" }
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set tables {}
  set current ""
  foreach line $lines {
    if {[regexp {^\s*\[\[([^\]]+)\]\]} $line -> name]} {
      if {$current ne ""} { lappend tables $entry }
      set current [expr {$name eq $table ? $name : ""}]
      set entry {}
    } elseif {[regexp {^\s*\[([^\]]+)\]} $line]} {
      if {$current ne ""} { lappend tables $entry }
      set current ""
    } elseif {$current ne "" && [regexp {^\s*([A-Za-z_]+)\s*=\s*(.*)$} $line -> key text]} {
      dict set entry $key [toml_value $text]
    }
  }
  if {$current ne ""} { lappend tables $entry }
  if {![llength $tables]} { error "$file has no \[\[$table\]\]" }
  return $tables
}

# The first entry of the mode whose name matches binds, as in sign-off.
proc toml_match {tables name mode} {
  foreach entry $tables {
    set modes [expr {[dict exists $entry modes] ? [dict get $entry modes] : $mode}]
    if {$mode in $modes && [string match [dict get $entry name] $name]} { return $entry }
  }
  error "no entry for $name in mode $mode"
}
