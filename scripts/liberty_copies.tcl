# Register libraries for timing with held clock gates

# The clock gate's Liberty passes a rising clock edge only under a condition
# on its enables, so a gate whose enable is held by case analysis would leave
# its registers untimed. The sign-off times them, so a run-time copy of each
# register library without that condition is read in its place. The kit's
# files are left as they are.
proc gate_free_libs {libs work_dir} {
  file mkdir $work_dir
  set result {}
  set removed 0
  foreach lib $libs {
    if {![string match *_SEQ_* [file tail $lib]]} {
      lappend result $lib
      continue
    }
    set source [open $lib]
    set text [read $source]
    close $source
    incr removed [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    set copy $work_dir/[file tail $lib]
    set sink [open $copy w]
    puts -nonewline $sink $text
    close $sink
    lappend result $copy
  }
  if {!$removed} { error "gate_free_libs: no clock gate condition found in [join $libs {, }]" }
  return $result
}
