# Turns the AND2 that loads bit 4 of the command's starting LBA in u_cmd into an OR2, a single changed
# gate in the top's netlist. The sustained workload writes a new LBA with every block, so bit 4 moves.
s/^(\s*)sg13g2_and2_1 (\\u_cmd\/_5314_ )/$1sg13g2_or2_1 $2/;
