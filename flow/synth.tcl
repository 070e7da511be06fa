yosys -import

set top    $::env(TOP)
set out    $::env(OUT)
set files  [split [string trim [read [open $::env(FILELIST)]]] "\n"]

# READ
read_slang {*}$files --top $top
hierarchy -top $top

# SYNTHESIS
synth_ecp5 -nowidelut -top $top -json $out/$top.json

# REPORTS
tee -q -o $out/stat.txt stat
