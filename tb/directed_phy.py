# -----------------------------------------------------------------------------
# directed_phy.py : directed top-level PHY management and flow-control cases
# -----------------------------------------------------------------------------
"""Cases for tb/gen_directed.py. cases() receives that module, so the cases
use its Builder and traffic helpers."""


def cases(g):
    return []
