[tasks]
four_edges
three_edges

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal -sv sync_bit.sv clock_gate.sv ingress_fifo.sv ingress_fifo_mutant.sv harness.sv
three_edges: chparam -set CLEAR_EDGES 3 fifo_miter
prep -top fifo_miter

[files]
sync_bit.sv
clock_gate.sv
ingress_fifo.sv
ingress_fifo_mutant.sv
harness.sv
