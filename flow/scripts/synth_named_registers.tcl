# ORFS synthesis with every flop named after its own register

# ORFS names the flops after the wires they drive (renames -wire) just before mapping them.
# A flop that opt_dff rebuilt while folding a reset or an enable into it has a private name by
# then, and would take whichever alias of its output sorts first (u_lane0.y for
# u_lane0.y_s1_q). It keeps the hdlname of its register, so that name is put back first.
proc fhtx_restore_register_names {} {
  set types {}
  foreach line [split [tee -q -s result.string stat] "\n"] {
    if {[regexp {^\s*\d+\s+(\$_\w*DFF\w*_)\s*$} $line -> type]} { lappend types $type }
  }

  set restored 0
  foreach type [lsort -unique $types] {
    foreach path [split [string trim [tee -q -s result.string select -list t:$type n:\$* %i]] "\n"] {
      if {$path eq ""} continue
      set slash [string first "/" $path]
      set module [string range $path 0 [expr {$slash - 1}]]
      set cell [string range $path [expr {$slash + 1}] end]
      if {![rtlil::has_attr $module $cell hdlname]} continue
      set register [regsub {\$_\w+_$} [rtlil::get_attr -string $module $cell hdlname] ""]
      set name "[string map {" " .} $register]$type"
      if {![catch {rtlil::has_attr $module $name src}]} continue
      yosys cd $module
      yosys rename $cell $name
      yosys cd ..
      incr restored
    }
  }
  puts "Restored the register names of $restored flops"
}

# The canonicalize hook keeps every flop, so that opt_merge leaves equal registers apart. A flop
# whose value reaches no output port and no macro input serves no function, so it loses that keep
# here, on the flat design, and the opt -purge that follows renames removes it with its logic.
# Which flops are live is found on a copy: with no keep on any flop, opt_clean removes every flop
# bit whose value reaches no output port and no cell of the libraries (macros and clock gates),
# loops of dead flops included, and the flops that survive it are the live ones.
proc fhtx_drop_dead_flops {} {
  set live [file join $::env(OBJECTS_DIR) live_flops.txt]
  set all [llength [split [string trim [tee -q -s result.string select -list t:\$_*DFF*]] "\n"]]
  yosys design -save fhtx_whole
  yosys setattr -unset keep t:\$_*DFF*
  yosys opt_clean
  yosys select -write $live t:\$_*DFF*
  yosys design -load fhtx_whole
  yosys select -set fhtx_live -read $live
  set dead [string trim [tee -q -s result.string select -list t:\$_*DFF* @fhtx_live %d]]
  set count 0
  if {$dead ne ""} {
    set count [llength [split $dead "\n"]]
    yosys setattr -unset keep t:\$_*DFF* @fhtx_live %d
  }
  yosys select -clear
  puts "Dropped the keep of $count of $all flops, whose value reaches no output port and no macro input"
}

# Takes the place of ORFS's renames command, since yosys -import leaves a command that
# already exists alone.
proc renames {args} {
  if {[lindex $args 0] eq "-wire"} {
    fhtx_drop_dead_flops
    fhtx_restore_register_names
  }
  yosys rename {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
