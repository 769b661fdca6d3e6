# =============================================================================
# hard_sites.py : nextpnr --run script listing the block RAM and multiplier
# sites of the device, for flow/floorplan.py optimize
# =============================================================================
# usage: nextpnr-ecp5 --85k --package CABGA554 --json ANY_NETLIST
#          --lpf-allow-unconstrained --run flow/hard_sites.py
# writes the file that the environment variable HARD_SITES names
import os

with open(os.environ["HARD_SITES"], "w") as handle:
    for bel in ctx.getBels():  # noqa: F821 (ctx is nextpnr's)
        kind = ctx.getBelType(bel)  # noqa: F821
        if kind in ("DP16KD", "MULT18X18D"):
            handle.write("%s %s\n" % (kind, bel))
