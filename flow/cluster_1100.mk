# 1.1 GHz GRADE OF THE CLUSTER
# The released cluster's settings, with the values below in their place. flow/settings.py writes
# the whole file into the grade's build folder. The die follows the grade's tile as in release 1.1.
BASE = flow/cluster.mk

# DESIGN
# The copy of the RTL with the grade's patches (make grade-sources)
DESIGN = designs/cluster_1100.json

# CONSTRAINTS
# The period of clk, in ps, that the constraints take as an environment variable
SDC_VARS = CLK_PERIOD=909

# ROUTING
# Flat timing counts the configuration inputs 12.6 ps later than this flow does, and found
# xb_cfg_in_valid into u_cfg_decoder.packet at -7.0 ps where the flow had +5.6 ps. The routed
# cluster is mended for setup below 25 ps, up to 25 ps.
ECO_SETUP_FLOOR = 25
ECO_SETUP_MARGIN = 25
