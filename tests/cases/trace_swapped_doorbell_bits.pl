# Swaps the drivers of db_value[0] and db_value[1] in an IHP netlist, which the sustained workload
# shows at its first doorbell with an odd value.
s/\bdb_value\[0\]/db_value[swap]/g;
s/\bdb_value\[1\]/db_value[0]/g;
s/\bdb_value\[swap\]/db_value[1]/g;
