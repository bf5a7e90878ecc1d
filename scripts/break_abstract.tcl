lassign $argv fault source target

set stream [open $source]
set lines [split [read $stream] "\n"]
close $stream

switch $fault {
  pin_moved {
    # ld_req_valid slides 0.576 um (six M4 tracks) north along the east edge
    set pin ""
    set moved 0
    set lines [lmap line $lines {
      if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      } elseif {$pin eq "ld_req_valid" && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> lead x1 y1 x2 y2]} {
        set line [format "%s%.11g %.11g %.11g %.11g ;" $lead $x1 [expr {$y1 + 0.576}] $x2 [expr {$y2 + 0.576}]]
        incr moved
      }
      set line
    }]
    if {!$moved} { error "no shape of ld_req_valid in $source" }
  }
  track_blocked {
    # the gap between the two M7 obstructions nearest the middle of the block
    # closed, which covers the reserved track in it
    regexp {SIZE (\S+) BY (\S+)} [lsearch -inline -regexp $lines {^  SIZE }] -> width height
    set section ""
    set strips {}
    set obstructions [lsearch -exact $lines "  OBS"]
    set index 0
    foreach line $lines {
      if {$index > $obstructions && [regexp {^    LAYER (\S+)[^;]*;} $line -> layer]} {
        set section $layer
      } elseif {$section eq "M7" && [regexp {^\s+RECT\s+(\S+) \S+ (\S+) \S+ ;$} $line -> x1 x2]} {
        lappend strips [list $x1 $x2 $index]
      }
      incr index
    }
    set strips [lsort -real -index 0 $strips]
    set middle [lsearch -real -sorted -bisect -index 0 $strips [expr {$width / 2}]]
    if {$middle < 0 || $middle + 1 >= [llength $strips]} { error "no M7 obstruction near the middle of $source" }
    lassign [lindex $strips $middle] x1 x2 at
    set next [lindex $strips [expr {$middle + 1}] 0]
    set lines [linsert $lines [expr {$at + 1}] [format "     RECT  %.11g 0 %.11g %.11g ;" $x2 $next $height]]
  }
  default { error "fault $fault is not pin_moved or track_blocked" }
}

set stream [open $target w]
puts -nonewline $stream [join $lines "\n"]
close $stream
