# ===========================================================================
# lane_equiv.ys : frozen and mutant lane, signal by signal
# ===========================================================================

plugin -i slang
read_slang --top bft_corr_lane --top bft_corr_lane_mut -G MUTANT=1 --ignore-timing bft_corr_lane.sv bft_corr_lane_mut.sv
proc

# both units stay, neither is the top
setattr -mod -unset top *
flatten
memory_map
opt_clean

# Every signal of the same name is paired, apart from those listed in
# lane_equiv.skip, as in corr_equiv.ys.
equiv_make -blacklist ../lane_equiv.skip bft_corr_lane bft_corr_lane_mut equiv
equiv_simple
equiv_induct
tee -o lane_equiv.status equiv_status -assert
