# Copies the top CHECK_DB to BAD_DB with a 10 um TopMetal2 strap 3 um beside a wide one over 100 um

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set net [$block findNet VDD]
set strap ""
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox getDY] > 5000 && [$sbox getDX] > 200000} { set strap $sbox; break }
  }
  if {$strap ne ""} break
}
if {$strap eq ""} { error "no wide TopMetal2 strap on VDD" }
set swire [odb::dbSWire_create $net ROUTED]
set y [expr {[$strap yMax] + 3000}]
odb::dbSBox_create $swire $layer [$strap xMin] $y [expr {[$strap xMin] + 100000}] [expr {$y + 10000}] STRIPE
puts "added a strap at y [expr {$y / 1000.0}] um"
write_db $::env(BAD_DB)
