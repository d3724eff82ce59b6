# Clock gate views for the hand-off timing

source [file join [file dirname [info script]] common.tcl]
set handoff_dir [flow_path HANDOFF_DIR [file dirname $pnr_dir]/handoff]
set liberty_dir $handoff_dir/work/liberty
file mkdir $liberty_dir

# Drop the condition on the clock gates' clock arc
# The kit's ICG cells pass their clock only under a condition on ENA and SE,
# and the timer then passes no rising edge while SE is held at 1, which
# leaves every gated register untimed in scan shift. Sign-off times the arc
# without the condition, so the hand-off reads copies that do the same.
set condition {when : "(ENA) + (!ENA * SE)";}
foreach corner {SS TT FF} {
  foreach path [liberty_files $corner] {
    if {[file extension $path] ne ".lib"} {
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {[string first $condition $text] < 0} {
      continue
    }
    set count 0
    set arc ""
    set lines {}
    foreach line [split $text \n] {
      set words [string trim $line]
      if {[string match "timing ()*" $words] || [string match "internal_power ()*" $words]} {
        set arc ""
      }
      regexp {^timing_type : (\w+);} $words -> arc
      if {$words eq $condition && [string match combinational* $arc]} {
        regsub {when.*$} $line {} line
        incr count
      }
      lappend lines $line
    }
    set file [open $liberty_dir/[file tail $path] w]
    puts -nonewline $file [join $lines \n]
    close $file
    puts "handoff: [file tail $path] with $count clock gate conditions dropped"
  }
}
