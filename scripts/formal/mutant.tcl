# Writes the mutated copy of one module beside the sources, and any more options of mutants.py
exec python3 mutants.py [lindex $argv 0] . --rtl . --module {*}[lrange $argv 1 end]
