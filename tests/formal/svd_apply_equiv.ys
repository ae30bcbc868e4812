# ===========================================================================
# svd_apply_equiv.ys : frozen and mutant apply unit, signal by signal
# ===========================================================================

plugin -i slang
read_slang --top bft_svd_apply --top MUTANT --ignore-timing rtl/bft_svd_mult.sv rtl/bft_svd_apply.sv rtl/MUTANT.sv
proc

# both units stay, neither is the top
setattr -mod -unset top *
flatten
memory_map
opt_clean

# Every signal of the same name is paired apart from sum_p_q, the changed
# register. The result is proved from the pairs two cycles back, through
# sum_p_q, and every pair in the cycle after its inputs were equal, which
# from one power-up state holds in every cycle.
equiv_make -blacklist svd_apply_equiv.skip bft_svd_apply MUTANT equiv
equiv_simple -seq 2
equiv_induct
tee -o svd_apply_equiv.status equiv_status -assert
