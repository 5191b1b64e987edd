# A top database that has lost u_stream3: read IN_DB, write OUT_DB. The cell count, skew and flat
# timing scripts must each fail on it.
read_db $::env(IN_DB)
set block [ord::get_db_block]
odb::dbInst_destroy [$block findInst u_stream3]
write_db $::env(OUT_DB)
