# ==========================================================================
# spares.py  Naming rule of the spare cells
# ==========================================================================

import re

SPARE_CELL = re.compile(r"^spare_c\d{2}_")
SPARE_TIE_NET = re.compile(r"^spare_c\d{2}_(low|high)_\d+$")


def is_spare(name):
    return SPARE_CELL.match(name.lstrip("\\")) is not None


def is_idle_spare(name, input_nets):
    """A spare that no fix has joined: every input still on a tie net of its cluster."""
    if not is_spare(name) or input_nets is None:
        return False
    return all(net is not None and SPARE_TIE_NET.match(net.lstrip("\\")) for net in input_nets)
