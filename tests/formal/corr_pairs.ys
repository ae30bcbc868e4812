# ===========================================================================
# corr_pairs.ys : mutant chain beside chain 2, temporal induction
# ===========================================================================

plugin -i slang
read_slang --top corr_pairs_miter --ignore-timing -I . bft_corr.sv bft_corr_chain.sv bft_corr_lane.sv bft_corr_chain_mut.sv bft_corr_lane_mut.sv ../corr_pairs_miter.sv
prep -top corr_pairs_miter
flatten
memory_map

# Chains 0, 1 and 3 are cut at their outputs, which the field control then
# reads as free values. That covers every behaviour of those chains.
cutpoint w:u_frozen.g_chain?0?.u_chain.complete w:u_frozen.g_chain?0?.u_chain.collision w:u_frozen.g_chain?0?.u_chain.drain_entry
cutpoint w:u_frozen.g_chain?1?.u_chain.complete w:u_frozen.g_chain?1?.u_chain.collision w:u_frozen.g_chain?1?.u_chain.drain_entry
cutpoint w:u_frozen.g_chain?3?.u_chain.complete w:u_frozen.g_chain?3?.u_chain.collision w:u_frozen.g_chain?3?.u_chain.drain_entry
opt_clean
async2sync
dffunmap
stat

# The base case starts from the power-up state, in which the reset is held
# and the mutant chain equals the frozen one. The induction step starts from
# any state that meets every assertion.
sat -tempinduct -prove-asserts -set-assumes -maxsteps 3 -verify
