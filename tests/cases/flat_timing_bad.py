"""Slows u_link1's release strobe input by a chain of delay cells in the top's netlist and SPEF."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_tree_bad import bad_copies

if __name__ == "__main__":
    bad_copies(sys.argv[1:], "rel_strobe", 16)
