# md5 of the DEF and the global-route guides of one database (STAGE_DB), the content that a
# layout stage hands on, in an order that does not depend on the session

if {![info exists ::env(STAGE_DB)] || ![file isfile $::env(STAGE_DB)]} { error "no database: set STAGE_DB" }
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
close [file tempfile path .def]
write_def $path

set guides {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [$net getName] [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
}
set file [open $path a]
puts $file [join [lsort $guides] \n]
close $file
set sum [lindex [exec md5sum $path] 0]
file delete $path
puts "digest $sum [file tail $::env(STAGE_DB)]"
