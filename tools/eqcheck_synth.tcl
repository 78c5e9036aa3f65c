lassign $argv hints_dir
set argv [lrange $argv 1 end]

# The flow's own script runs unchanged, with its inner stages and hints written beside it.
rename synthesize synthesize_as_flow
proc synthesize {args} {
    synthesize_as_flow {*}$args -stages $::hints_dir
}
source tools/synth.tcl

write_hints $hints_dir
