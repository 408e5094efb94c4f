package require json

# The RTL in the order that design.json gives, then any further files named on the command line.
lassign $argv design
set channel [open $design r]
set files [dict get [json::json2dict [read $channel]] files]
close $channel
if {[llength $files] == 0} {
  puts stderr "$design lists no files"
  exit 2
}
foreach path [concat $files [lrange $argv 1 end]] {
  if {![file readable $path]} {
    puts stderr "cannot read $path"
    exit 2
  }
  puts $path
}
