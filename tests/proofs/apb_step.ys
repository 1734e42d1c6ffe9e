# ============================================================================
# apb_step.ys: one-cycle equivalence of the APB slave and mutant
# ============================================================================

build:

# Original, with every flop turned into a state input and a next-state output
read_verilog -sv tests/proofs/kvc_proof_cells.v
read_slang -j 1 --single-unit --ignore-assertions --top kvc_apb rtl/kvc_pkg.sv rtl/kvc_sync.sv rtl/kvc_clock_gate.sv rtl/kvc_apb.sv
hierarchy -top kvc_apb
proc
flatten
expose -evert-dff t:$dff
opt_clean
select -assert-none t:$*dff* t:$*latch*
rename kvc_apb gold
design -stash gold

# Mutant, the same way
read_verilog -sv tests/proofs/kvc_proof_cells.v
read_slang -j 1 --single-unit --ignore-assertions --top kvc_apb rtl/kvc_pkg.sv rtl/kvc_sync.sv rtl/kvc_clock_gate.sv build/proofs/kvc_apb_mutant.sv
hierarchy -top kvc_apb
proc
flatten
expose -evert-dff t:$dff
opt_clean
select -assert-none t:$*dff* t:$*latch*
rename kvc_apb gate

# Shared state and inputs, every output and next state compared
design -copy-from gold -as gold gold
miter -equiv -flatten gold gate miter
hierarchy -top miter

prove:

# Equal in every state that the offer rule allows, and in every core reset
sat -verify -prove trigger 0 -set-def-inputs -set in_seq_req_valid.q 0 miter
sat -verify -prove trigger 0 -set-def-inputs -set in_seq_req_ready 1 miter
sat -verify -prove trigger 0 -set-def-inputs -set in_core_rst 1 miter
