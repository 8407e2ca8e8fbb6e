# ============================================================================
# s2_m18_fma.ys : mutant 18 of the seed-2 draw against the true FMA
# ============================================================================
# bash tests/proofs/run_proof.sh tests/faults/bench/s2_m18.patch tests/proofs/s2_m18_fma.ys
#
# The mutant shifts an addend far above the product by 77 places in place
# of 73. Both shifts leave the addend window at zero, and the sticky bit
# differs only when the significand's ones all lie in bits 3:0, which a
# normal addend (bit 23 set) or a flushed one (all zero) never has. The
# mutant sits in the logic in front of one pipeline register. The wire that
# it changes and the shifter output are left unmatched, every other signal
# of the FMA is matched by name, and equiv_induct proves them all equal for
# every state and input. No input is constrained.

read_slang gold/rtl/nsv_fma.sv --top nsv_fma
prep -top nsv_fma
rename nsv_fma gold
design -stash gold

read_slang gate/rtl/nsv_fma.sv --top nsv_fma
prep -top nsv_fma
rename nsv_fma gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
rename -hide gold/alignment_shift gold/addend_shifted gate/alignment_shift gate/addend_shifted
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
