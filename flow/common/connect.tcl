# ============================================================================
# connect.tcl : supply pins of cells added during placement
# ============================================================================

# Port buffers and repair buffers come without supply connections, which the
# stock flow makes only at the final report
global_connect
