# Equivalence job

lassign $argv top threads findings
source flow/platform.tcl
set libraries [join [lmap lib $cell_libs(SS) { format '%s' $lib }] {, }]

# Values that the RTL leaves open (x, undriven, full or parallel case) may take any value in the netlist.
set golden_x free
set file [open $findings]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $file

set template [open tools/equivalence.yaml]
puts -nonewline [string map [list TOP $top LIBRARIES $libraries THREADS $threads GOLDEN_X $golden_x] [read $template]]
close $template
