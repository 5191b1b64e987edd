# A partition database with one buffer that no stage of the flow names: read IN_DB, write OUT_DB. The cell
# count script must fail on it.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] spare_buffer]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED
write_db $::env(OUT_DB)
