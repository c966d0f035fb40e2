[tasks]
prove
free_start

[options]
prove: mode prove
free_start: mode bmc
free_start: depth 40
multiclock on

[engines]
prove: abc pdr
free_start: smtbmc yices

[script]
read_slang --top map_decoder --single-unit stubs.sv clock_gate.sv dec_output.sv dec_least4.sv dec_halve.sv map_decoder.sv
prep -top map_decoder

[files]
stubs.sv
clock_gate.sv
dec_output.sv
dec_least4.sv
dec_halve.sv
map_decoder.sv
