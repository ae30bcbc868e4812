# ===========================================================================
# cap_equiv.ys : frozen and mutant capacity unit, register by register
# ===========================================================================

plugin -i slang
read_slang --top bft_cap --top bft_cap_mutant --ignore-timing rtl/bft_cap.sv rtl/bft_cap_mutant.sv
proc

# both units stay, neither is the top
setattr -mod -unset top *
flatten
memory_map
opt_clean

# Every signal of the same name is paired apart from those in the skip
# list. From one power-up state, each pair is equal in every cycle.
equiv_make -blacklist SKIP bft_cap bft_cap_mutant equiv
equiv_simple -seq 2
equiv_induct
tee -o cap_equiv.status equiv_status -assert
