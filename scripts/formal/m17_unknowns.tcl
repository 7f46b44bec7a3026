# Memories and demultiplexers as cells that xprop encodes
yosys memory_map
yosys bmuxmap
yosys demuxmap
yosys opt_clean

# Every register starts at zero, as in sign-off's own proof, so that the only unknowns are
# the ones the harness drives. Only wires are selected, which leaves those x constants.
yosys setundef -zero -init w:*

# Unknowns in two-valued logic, with the harness inputs known
yosys xprop -formal -assume-def-inputs t:\$assert t:\$assume %u %n
