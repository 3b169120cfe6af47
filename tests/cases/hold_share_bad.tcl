# Copies CHECK_DB to BAD_DB with delay cells named as hold repair names them, a fifth of the cell area

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set area [expr {$area + [$master getWidth] * double([$master getHeight])}] }
}
set count [expr {int(ceil($area / 5 / ([$delay getWidth] * double([$delay getHeight]))))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $delay hold[expr {900000 + $i}]
}
puts "added $count delay cells"
write_db $::env(BAD_DB)
