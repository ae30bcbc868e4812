# ===========================================================================
# corr_equiv.ys : frozen and mutant correlator, signal by signal
# ===========================================================================

plugin -i slang
read_slang --top bft_corr --top bft_corr_mut -G TAPS=2 --ignore-timing bft_corr.sv bft_corr_chain.sv bft_corr_lane.sv bft_corr_mut.sv bft_corr_chain_mut.sv bft_corr_lane_mut.sv
proc

# both units stay, neither is the top
setattr -mod -unset top *
flatten
memory_map
opt_clean

# Every signal of the same name is paired, apart from those listed in
# corr_equiv.skip. Each pair is proved equal in the cycle after its inputs
# were equal, which from one power-up state holds in every cycle.
equiv_make -blacklist ../corr_equiv.skip bft_corr bft_corr_mut equiv
equiv_simple
equiv_induct
tee -o corr_equiv.status equiv_status -assert
