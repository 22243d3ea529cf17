yosys -import

set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} { lappend sources $line }
}
close $list

# the device cells come in as empty modules, which read_slang keeps as black boxes
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang -D SYNTHESIS --empty-blackboxes --top uws_top $cells {*}$sources
hierarchy -check -top uws_top

# wide muxes cost more delay than LUT4 trees on the solver's paths
# Flip-flop outputs are kept before LUT mapping, which would otherwise rename a register that
# feeds only logic, so the crossing check can find every synchronizer stage by name.
set out build
if {[info exists ::env(B)]} { set out $::env(B) }

synth_ecp5 -top uws_top -nowidelut -run begin:map_luts
setattr -set keep 1 t:TRELLIS_FF {%co:+[Q]} w:* %i
synth_ecp5 -top uws_top -nowidelut -run map_luts: -json $out/synth/uws_top.json

tee -o $out/synth/stat.txt stat
