# ============================================================================
# feed_keep.tcl : one feed register per lane, one reset copy per group
# ============================================================================

# The eight lanes' copies of a feed register share their input, and synthesis
# would keep one copy for all eight lanes (opt_merge across registers, wreduce
# across the bits of one register). A keep on the variable does not stop
# either. The copies are split into single-bit registers here and the keep is
# set on each cell, because every copy is placed beside its own lane.
yosys proc
yosys techmap spg_top/w:feed_* %ci1 spg_top/t:\$*dff* %i
yosys setattr -set keep 1 spg_top/w:feed_* %ci1 spg_top/t:\$_*DFF* %i

# The core reset's copies (rst_copy_*) share their input in the same way, and
# each one is placed by its own group of loads.
yosys techmap spg_top/w:rst_copy_* %ci1 spg_top/t:\$*dff* %i
yosys setattr -set keep 1 spg_top/w:rst_copy_* %ci1 spg_top/t:\$_*DFF* %i
