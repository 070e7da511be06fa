yosys -import

set top    $::env(TOP)
set out    $::env(OUT)
set files  [split [string trim [read [open $::env(FILELIST)]]] "\n"]

# READ
set cells  [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang -v $cells {*}$files --top $top
hierarchy -top $top

# SYNTHESIS
synth_ecp5 -nowidelut -top $top -json $out/$top.json

# REPORTS
tee -q -o $out/stat.txt stat
