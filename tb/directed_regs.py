# -----------------------------------------------------------------------------
# directed_regs.py : directed top-level register, reset and trace cases
# -----------------------------------------------------------------------------
"""Cases for tb/gen_directed.py. cases() receives that module, so the cases
use its Builder and traffic helpers."""


def cases(g):
    return []
