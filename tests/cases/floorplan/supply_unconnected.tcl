# expected: supply pins are on no net
# a cell added after the supplies were connected, as a repair step without global_connect leaves it
set block [ord::get_db_block]
set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] added_buffer]
$cell setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$cell setPlacementStatus PLACED
