# swap: passes
# expected: swapped INVxp33_ASAP7_75t_L INVxp67_ASAP7_75t_L 1
# expected: swapped NAND2xp33_ASAP7_75t_L NAND2xp5_ASAP7_75t_L 1
# expected: swapped AOI21xp33_ASAP7_75t_L AOI21xp5_ASAP7_75t_L 1
# expected: swapped OAI21xp33_ASAP7_75t_SL OAI21xp5_ASAP7_75t_SL 1
# expected: swapped SDFHx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_L 2
# expected: swapped ICGx1_ASAP7_75t_SL ICGx1_ASAP7_75t_L 1
# expected: swapped DLLx1_ASAP7_75t_SL DLLx1_ASAP7_75t_L 1
# expected: swapped total 8
# expected: banned left 0
# a copy of the frozen database with a few cells of each banned kind in place of their
# allowed twins; the swap must bring back the twin of each
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set plants {
  INVxp67_ASAP7_75t_L INVxp33_ASAP7_75t_L 1
  NAND2xp5_ASAP7_75t_L NAND2xp33_ASAP7_75t_L 1
  AOI21xp5_ASAP7_75t_L AOI21xp33_ASAP7_75t_L 1
  OAI21xp5_ASAP7_75t_SL OAI21xp33_ASAP7_75t_SL 1
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL 2
  ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL 1
  DLLx1_ASAP7_75t_L DLLx1_ASAP7_75t_SL 1
}
foreach {allowed banned count} $plants {
  set master [$db findMaster $banned]
  set planted 0
  foreach inst [$block getInsts] {
    if {$planted == $count} break
    if {[[$inst getMaster] getName] ne $allowed} continue
    if {![$inst swapMaster $master]} {
      error "case: [$inst getName] did not take $banned"
    }
    puts "case: [$inst getName] $allowed to $banned"
    incr planted
  }
  if {$planted != $count} {
    error "case: only $planted instances of $allowed found"
  }
}
write_db $::env(ECO_OUTPUT)
