# swap: fails
# expected: failed AOI222xp33_ASAP7_75t_L has no allowed cell of the same function, pins and site
# expected: banned left 1
# a banned cell that no allowed cell can stand in for: the swap must stop on it
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster AOI222xp33_ASAP7_75t_L] case_banned_aoi222]
puts "case: [$inst getName] added"
write_db $::env(ECO_OUTPUT)
