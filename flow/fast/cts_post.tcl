# After the clock tree: the compact derivative's hook at the grade's period

# flow/compact/cts_post.tcl balances the chain registers against the clock's mean, runs release 1.0's hook
# (SRAM clock buffers, long leaves, gated branches, repair) and repairs again with scan_en timed. Each
# reads the block's constraints again by name, and flow/ercolano.sdc keeps a period that is already set.
set ::clk_period 833
source $::env(ERCOLANO_ROOT)/flow/compact/cts_post.tcl
