"""Which placed cells belong to the shell and which to the engine."""

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "PDPW16KD")


def is_shell(name, cell_type):
    """Shell logic, and every I/O, clock and PLL cell wherever synthesis named it."""
    return name.startswith("shell.") or cell_type not in LOGIC_TYPES


def is_engine(name, cell_type):
    return not is_shell(name, cell_type)
