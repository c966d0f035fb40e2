[tasks]
idle
every_state

[options]
idle: mode prove
every_state: mode bmc
every_state: depth 20

[engines]
idle: abc pdr
every_state: smtbmc yices

[script]
read -formal -sv sequencer.sv sequencer_mutant.sv miter.sv
prep -top miter

[files]
sequencer.sv
sequencer_mutant.sv
miter.sv
