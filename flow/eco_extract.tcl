# ============================================================================
# eco_extract.tcl
# Extraction of a routed database, in a session of its own
# ============================================================================

# extract_parasitics orders every net's wire again as a tree from its
# driver: on 6_final of clean-5 net17791's wire went from 91 shapes to 16,
# its patches gone, and 1,236 nets came out with a turn into a point with a
# wire extension, which the router's reader of odb wires joins into one
# diagonal segment (DRT-1010). A detailed route in the same session then read
# every net so (1.5 million violations after its first pass, eco-23). The
# ECO round therefore extracts its input database here and reads only the
# SPEF files; its own database keeps the router's wires.
#
# EXTRACT_DB names the database in the build folder, EXTRACT_PREFIX the
# SPEF files' path without corner and suffix.

source flow/common.tcl
source flow/eco_lib.tcl
set ::clock_tree_built 1

eco_load_corners $::env(EXTRACT_DB)
eco_extract_corners $::env(EXTRACT_PREFIX)
