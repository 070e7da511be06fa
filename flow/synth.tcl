yosys -import

set top    $::env(TOP)
set out    $::env(OUT)
set files  [split [string trim [read [open $::env(FILELIST)]]] "\n"]

# READ
set cells  [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang -v $cells --keep-hierarchy {*}$files --top $top
hierarchy -top $top

# UNITS
# Each unit of flow/units.csv keeps its own hierarchy through synthesis, so the report counts
# it alone. Every instance is its own module here, named after its type and path.
set units [lrange [split [string trim [read [open flow/units.csv]]] "\n"] 1 end]
foreach line $units {
  set module [lindex [split $line ,] 0]
  if {$module ne $top} {
    setattr -mod -set keep_hierarchy 1 "$module\$*"
  }
}

# SYNTHESIS
synth_ecp5 -nowidelut -top $top

# REPORTS
tee -q -o $out/stat.txt stat

# NETLIST
# Flattened after the report, so every cell of a unit carries the unit's instance path.
setattr -mod -unset keep_hierarchy *
flatten
opt_clean
write_json $out/$top.json
